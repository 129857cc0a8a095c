# ----------------------------------------------------------------------------
# south_ports.tcl  South port registers: distance to pins and slack
# ----------------------------------------------------------------------------

# Rev B moves the south budget from 470 to 588 ps, so in rev A each south
# port's registers must sit within 10 um of its pin with 150 ps of setup
# slack (Design Specification, sections 13.2 and 16.2). Rev B itself, with
# SOUTH_PORTS_REVISION=b, must close at its 588 ps budget: slack 0 or more.
# Its pins moved while every register stayed where rev A placed it (no
# cell may move for the clock tree's sake), so its distances are reported
# and not judged.
set revision a
if {[info exists ::env(SOUTH_PORTS_REVISION)]} {
  set revision $::env(SOUTH_PORTS_REVISION)
}
if {$revision eq "a"} {
  set max_distance 10.0
  set min_slack    150.0
} elseif {$revision eq "b"} {
  set max_distance ""
  set min_slack    0.0
  if {![info exists ::env(SOUTH_BUDGET_PS)] || $::env(SOUTH_BUDGET_PS) != 588} {
    puts "FAIL south_ports: rev B is judged at SOUTH_BUDGET_PS=588"
    exit 1
  }
} else {
  puts "FAIL south_ports: SOUTH_PORTS_REVISION is a or b, not '$revision'"
  exit 1
}

foreach name {FLOW_ODB} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL south_ports: no database in $name"
    exit 1
  }
}

# ============================================================================
# Design and timing
# ============================================================================

set lib_dir /opt/orfs/flow/platforms/asap7/lib/NLDM
set libs {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    lappend libs {*}[glob -nocomplain $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_*]
  }
}
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64} {
  lappend libs $lib_dir/$macro.lib
}
if {[llength $libs] != 18} {
  puts "FAIL south_ports: [llength $libs] Liberty files found, 18 expected"
  exit 1
}
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(FLOW_ODB)
if {[info exists ::env(FLOW_DAMAGE)]} {
  puts "south_ports: damage $::env(FLOW_DAMAGE)"
  source $::env(FLOW_DAMAGE)
}

set ::SIGNOFF_MODE func
if {[info exists ::env(FLOW_CLOCK_BUILT)] && $::env(FLOW_CLOCK_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc [file join [file dirname [info script]] .. flow l3_lco.sdc]
source /opt/orfs/flow/platforms/asap7/setRC.tcl
if {[info exists ::env(FLOW_SPEF)]} {
  read_spef $::env(FLOW_SPEF)
} else {
  estimate_parasitics -placement
}

# ============================================================================
# Registers behind each port
# ============================================================================

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Registers reached from a net through combinational cells, in the port's
# direction: loads for an input, drivers for an output.
proc registers_of {net direction} {
  set found {}
  set seen {}
  set front [list $net]
  for {set depth 0} {$depth < 64 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set output [$iterm isOutputSignal]
        if {($direction eq "INPUT") == $output} continue
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
          lappend found $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {[$other getNet] eq "NULL" || [[$other getMTerm] getSigType] in {POWER GROUND}} continue
          if {[$other isOutputSignal] == ($direction eq "INPUT")} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

# ============================================================================
# Ports
# ============================================================================

set block [ord::get_db_block]
set rows {}
set unregistered {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match south_* $name]} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    puts "FAIL south_ports: $name is not placed"
    exit 1
  }
  lassign [centre [lindex [[lindex $pins 0] getBoxes] 0]] px py
  set registers [registers_of [$bterm getNet] [$bterm getIoType]]
  # An input that the logic does not read, or an output that a tie cell
  # drives, has no register to place.
  if {![llength $registers]} {
    lappend unregistered $name
    continue
  }
  set far 0.0
  set far_name ""
  foreach inst $registers {
    if {[[$inst getMaster] isBlock]} continue
    lassign [centre [$inst getBBox]] x y
    set distance [ord::dbu_to_microns [expr {abs($x - $px) + abs($y - $py)}]]
    if {$distance > $far} {
      set far $distance
      set far_name [$inst getName]
    }
  }
  set slack [get_property [get_ports $name] slack_max]
  if {![string is double -strict $slack]} {
    puts "FAIL south_ports: no setup slack on $name ($slack)"
    exit 1
  }
  lappend rows [list $name [llength $registers] $far $slack $far_name]
}
if {![llength $rows]} {
  puts "FAIL south_ports: no south port"
  exit 1
}

# ============================================================================
# Result
# ============================================================================

set distant {}
set tight {}
foreach row $rows {
  if {$max_distance ne "" && [lindex $row 2] > $max_distance} {
    lappend distant $row
  }
  if {[lindex $row 3] < $min_slack} {
    lappend tight $row
  }
}
set by_distance [lsort -real -decreasing -index 2 $rows]
set by_slack    [lsort -real -increasing -index 3 $rows]
if {$max_distance eq ""} {
  puts [format "south_ports: rev %s, %d ports, distances not judged, %d under %.0f ps of slack" \
    $revision [llength $rows] [llength $tight] $min_slack]
} else {
  puts [format "south_ports: rev %s, %d ports, %d with a register beyond %.0f um, %d under %.0f ps of slack" \
    $revision [llength $rows] [llength $distant] $max_distance [llength $tight] $min_slack]
}
puts [format "south_ports_worst_distance_um %.1f (%s)" [lindex $by_distance 0 2] [lindex $by_distance 0 0]]
puts [format "south_ports_worst_slack_ps %.1f (%s)" [lindex $by_slack 0 3] [lindex $by_slack 0 0]]
if {[llength $unregistered]} {
  puts "Ports without a register (unread or constant): [llength $unregistered] ([lrange $unregistered 0 7])"
}
puts "Farthest:"
foreach row [lrange $by_distance 0 9] {
  puts [format "  %-32s %3d registers  %7.1f um  %8.1f ps  %s" {*}$row]
}
puts "Least slack:"
foreach row [lrange $by_slack 0 9] {
  puts [format "  %-32s %3d registers  %7.1f um  %8.1f ps  %s" {*}$row]
}
if {[llength $distant] || [llength $tight]} {
  puts "FAIL south_ports"
  exit 1
}
puts "PASS south_ports"
