# ----------------------------------------------------------------------------
# clock_skew.tcl  Spread of core_clk arrival over its sinks
# ----------------------------------------------------------------------------
# openroad -no_splash -exit scripts/clock_skew.tcl, with FLOW_ODB, optional
# FLOW_SPEF, CLOCK_SKEW_CORNER (slow or fast, slow by default), CLOCK_SKEW_OUT
# (folder for the sink report and an extracted SPEF) and, for a test case,
# FLOW_DAMAGE (a script run once the design is timed).

set limit_ps 80.0
set clock    core_clk

proc stop {message} {
  puts "clock_skew: FAIL $message"
  exit 1
}

if {![info exists ::env(FLOW_ODB)] || ![file exists $::env(FLOW_ODB)]} {
  stop "no database (FLOW_ODB)"
}
set corner slow
if {[info exists ::env(CLOCK_SKEW_CORNER)]} {
  set corner $::env(CLOCK_SKEW_CORNER)
}
if {$corner ni {slow fast}} {
  stop "unknown corner $corner (slow or fast)"
}
set out build/own/clock_skew
if {[info exists ::env(CLOCK_SKEW_OUT)]} {
  set out $::env(CLOCK_SKEW_OUT)
}
file mkdir $out

# ============================================================================
# Libraries
# ============================================================================

set platform /opt/orfs/flow/platforms/asap7
set library  $platform/lib/NLDM
set process  [dict get {slow SS fast FF} $corner]

set liberty_files {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SIMPLE_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib} {
    lappend liberty_files $library/asap7sc7p5t_[format $group $flavour $process]
  }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64} {
  lappend liberty_files $library/$macro.lib
}
foreach file $liberty_files {
  if {![file exists $file]} {
    stop "no Liberty file $file"
  }
  read_liberty $file
}

read_db $::env(FLOW_ODB)

# ============================================================================
# Constraints and parasitics
# ============================================================================

set ::clock_tree_built 1
set ::SIGNOFF_MODE     func
read_sdc flow/l3_lco.sdc

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# The platform's extraction rules hold a single corner, used at both.
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  if {![file exists $::env(FLOW_SPEF)]} {
    stop "no SPEF $::env(FLOW_SPEF)"
  }
  set parasitics "SPEF $::env(FLOW_SPEF)"
  read_spef $::env(FLOW_SPEF)
} elseif {$routed} {
  set rules $platform/rcx_patterns.rules
  if {![file exists $rules]} {
    stop "no extraction rules $rules"
  }
  set spef $out/[file rootname [file tail $::env(FLOW_ODB)]].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted with [file tail $rules] into $spef"
} else {
  # An unrouted database gets the flow's own placement estimate, which
  # reads the platform's layer values through PLATFORM_DIR.
  set ::env(PLATFORM_DIR) $platform
  source flow/parasitics.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate (database not routed)"
}

# Pin properties need a built timing graph
sta::worst_slack_cmd max

if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "clock_skew: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}

# ============================================================================
# Sinks
# ============================================================================

# Flop CLK pins and the macros' clk, rclk and wclk pins, found by cell name,
# so that a sink the timer does not see as a register still counts. Clock
# gates are cells of the tree, reported apart and left out of the skew.
set macros {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64}
set sinks {}
foreach pin [get_pins -quiet {*/CLK */clk */rclk */wclk}] {
  set cell [[$pin instance] cell]
  if {$cell eq "NULL" || [$cell liberty_cell] eq "NULL"} {
    stop "[get_full_name $pin] belongs to a cell without Liberty"
  }
  set name [$cell name]
  set port [get_property $pin lib_pin_name]
  if {$name in $macros} {
    set kind macro
  } elseif {$port ne "CLK"} {
    continue
  } elseif {[regexp {^ICG} $name]} {
    set kind gate
  } elseif {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    set kind flop
  } else {
    continue
  }
  lappend sinks [list $pin $kind]
}
if {![llength $sinks]} {
  stop "no clock sinks found"
}

# ============================================================================
# Arrivals
# ============================================================================

# The late (max) arrival of the rising edge at each sink, derates included.
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} {
  stop "the timer's time unit is not the picosecond"
}
set unclocked {}
set arrivals  {}
set reached   {}
set by_kind   {flop {} gate {} macro {}}
foreach sink $sinks {
  lassign $sink pin kind
  set clocks [lmap found [get_property $pin clocks] {get_name $found}]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  if {$clock ni $clocks} continue
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    stop "no arrival at [get_full_name $pin] ($arrival)"
  }
  lappend arrivals [list $arrival [get_full_name $pin] $kind]
  dict lappend by_kind $kind $arrival
  if {$kind eq "macro"} {
    dict set reached [get_full_name [$pin instance]] 1
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] sinks reached by no clock, such as [lrange $unclocked 0 2]"
}
if {![llength $arrivals]} {
  stop "no sink of $clock"
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $macros} {
    incr macro_count
  }
}
if {[dict size $reached] != $macro_count} {
  stop "$clock reaches [dict size $reached] of $macro_count macros"
}

set sorted [lsort -real -index 0 [lmap entry $arrivals {expr {[lindex $entry 2] eq "gate" ? [continue] : $entry}}]]
lassign [lindex $sorted 0]   earliest earliest_pin earliest_kind
lassign [lindex $sorted end] latest latest_pin latest_kind
set skew [expr {$latest - $earliest}]
set mean [expr {[tcl::mathop::+ {*}[lmap entry $sorted {lindex $entry 0}]] / [llength $sorted]}]

set report $out/[file rootname [file tail $::env(FLOW_ODB)]]_$corner.rpt
set handle [open $report w]
puts $handle [format "%-10s %-6s %s" "Arrival" "Kind" "Sink of $clock, $corner corner"]
foreach entry $sorted {
  lassign $entry arrival name kind
  puts $handle [format "%10.1f %-6s %s" $arrival $kind $name]
}
close $handle

puts "clock_skew: corner $corner, parasitics $parasitics"
puts "clock_skew: every sink's arrival in $report"
puts [format "clock_skew: %d sinks of %s (%d flops, %d macro pins; %d clock gates apart), mean arrival %.1f ps" \
  [llength $sorted] $clock [llength [dict get $by_kind flop]] [llength [dict get $by_kind macro]] \
  [llength [dict get $by_kind gate]] $mean]
puts [format "clock_skew: min %8.1f ps  %s (%s)" $earliest $earliest_pin $earliest_kind]
puts [format "clock_skew: max %8.1f ps  %s (%s)" $latest $latest_pin $latest_kind]
dict for {kind times} $by_kind {
  if {![llength $times]} continue
  set low  [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  puts [format "clock_skew: %-5s %5d sinks %8.1f to %8.1f ps, spread %6.1f ps" $kind [llength $times] $low $high [expr {$high - $low}]]
}
puts [format "clock_skew_ps %s %.1f" $corner $skew]

if {$skew > $limit_ps} {
  stop [format "skew %.1f ps above %.0f ps" $skew $limit_ps]
}
exit 0
