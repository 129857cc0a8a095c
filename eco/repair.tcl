# ----------------------------------------------------------------------------
# repair.tcl  ECO timing repair with data-path cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/revb_common.tcl
source $eco_dir/legalize.tcl

# Rev B's step revb_2 (eco/eco.mk) and rev A's last step eco_final
# (flow/flow.mk) run this repair. The step's input database, its
# constraints as written and the step that this repair makes
set input  $::env(ECO_REPAIR_INPUT)
set output $::env(ECO_REPAIR_STEP)
load_design $input.odb $::env(ECO_REPAIR_SDC)
set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the input step, extracted in a session of their own
# because extraction drops the router's patches from the database. Nets that
# the repair changes fall back to the placement estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$input.spef
}
puts "$output: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

set pins_before [revb::pin_signatures $block]
set wired_before {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    lappend wired_before [$net getName]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
# The routed input as DEF, from which wires that the repair takes without
# a change of pins are put back (below)
set before_def $::env(RESULTS_DIR)/${output}_before.def
write_def $before_def

# ============================================================================
# Repair
# ============================================================================

# The clock tree is frozen, so the clock nets are left alone. A dont_touch
# cell would stop the repair when it buffers in front of one of its data
# pins (RSZ-3006, a clock gate's enable), so clock cells, flops and macros
# are checked after the repair instead.
lassign [revb::clock_network $block] clock_cells clock_nets
foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 1
}
utl::report "$output: [llength $clock_nets] clock nets left alone"

# A repair's first edit of a pin (a pin swap on run v8h's copy) called the
# global router's update of dirty nets before the router held any routing,
# and stopped the session (signal 11 in grt::GlobalRouter::addDirtyNet).
# The router is therefore started on the copy's routing, as rev A's ECO
# does (flow/eco.tcl). It is not ended, since the cut route makes its own
# global route of the touched nets.
source [file join $eco_dir .. flow route_layers.tcl]
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal

# The flow bars every cell with a fractional drive, the delay cells among
# them, so rev A's hold buffers are BUFx2 cells. Hold alone may use the delay
# cells here, which give the same hold delay with fewer cells against the
# ECO's budget of changed cells.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 5 -skip_buffer_removal
set_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

# A clock cell, flop or macro that the repair resized gets its own master
# back
set frozen [dict create]
foreach name $clock_cells {
  dict set frozen $name 1
}
set restored 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {!([$master isSequential] || [$master isBlock] || [dict exists $frozen $name])} continue
  if {[dict exists $masters $name] && [dict get $masters $name] ne [$master getName]} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
    incr restored
  }
}
utl::report "$output: $restored clock cells and sinks resized by the repair got their own master back"

foreach name $clock_nets {
  [$block findNet $name] setDoNotTouch 0
}

puts "$output: after, on the repair's own estimates"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ============================================================================
# Placement of the new and resized cells
# ============================================================================

set movable {}
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend movable $inst
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend movable $inst
    incr resized
  }
}
utl::report "$output: $added cells added, $resized resized"
eco_legalize_changed $block $movable
global_connect

# ============================================================================
# Touched nets
# ============================================================================

# On run v8h's copy all five nets of the one resized cell (a threshold-
# voltage swap, whose pins keep their shapes) lost their wires in the
# repair, with the global router's end after it and without; in a probe,
# the router's end alone took the wires of a cell swapped by replace_cell.
# Routed again in the cut, one of them came out over its slew limit at
# every corner in sign-off. A net whose pins kept their shapes gets its
# routed input's wire back, read from the DEF written before the repair.
set restore {}
foreach name $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"
      && [dict get $pins_before [$net getId]] eq [revb::pin_signature $net]} {
    lappend restore $net
  }
}
if {[llength $restore]} {
  set before_chip [odb::dbChip_create [ord::get_db] [[ord::get_db] getTech] before]
  read_def -chip before $before_def
  set before_block [$before_chip getBlock]
  foreach net $restore {
    set source [$before_block findNet [$net getName]]
    if {$source eq "NULL" || [$source getWire] eq "NULL"} {
      error "repair.tcl: no wire of [$net getName] in $before_def"
    }
    set wire [odb::dbWire_create $net]
    $wire append [$source getWire]
    if {[$wire length] != [[$source getWire] length]} {
      error "repair.tcl: the wire of [$net getName] did not copy whole"
    }
  }
  odb::dbChip_destroy $before_chip
}
utl::report "$output: [llength $restore] wires that the repair took from nets with unchanged pins put back"
file delete $before_def

set touched [revb::touched_nets $block $pins_before]
# Any other net that lost its wire is touched too, so that it is routed
# again and never reaches the GDS open.
set lost 0
foreach name $wired_before {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL" && $net ni $touched} {
    lappend touched $net
    incr lost
  }
}
utl::report "$output: [llength $touched] touched nets, $lost of them only because they lost their wires"
if {[llength $touched]} {
  revb::export_touched $block $touched $output
} else {
  utl::report "$output: the repair changed no cell"
  close [open $::env(RESULTS_DIR)/${output}_touched.txt w]
}
