# ----------------------------------------------------------------------------
# revb_repair.tcl  Timing repair of rev B with data-path cells
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
set eco_dir [file dirname [info script]]
source $eco_dir/revb_common.tcl

if {![info exists ::env(SOUTH_BUDGET_PS)] || $::env(SOUTH_BUDGET_PS) != 588} {
  error "revb_repair.tcl: rev B is timed with SOUTH_BUDGET_PS=588"
}

load_design revb_1.odb reva_6_final.sdc
set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]

# Parasitics of the routed pins step, extracted in a session of their own
# because extraction drops the router's patches from the database. Nets that
# the repair changes fall back to the placement estimate.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/revb_1.spef
}
puts "revb_repair: before"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

set pins_before [revb::pin_signatures $block]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# ============================================================================
# Repair
# ============================================================================

# The clock tree is frozen, and the flops and macros keep their masters, so
# every cell of the clock network and every sink is left alone.
lassign [revb::clock_network $block] clock_cells clock_nets
set_dont_touch [get_cells $clock_cells]
set_dont_touch [get_nets $clock_nets]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
utl::report "revb_repair: [llength $clock_cells] clock cells and [llength $clock_nets] clock nets left alone"

repair_design
repair_timing -setup -setup_margin 5 -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 5 -skip_buffer_removal

puts "revb_repair: after, on the repair's own estimates"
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
utl::report "revb_repair: $added cells added, $resized resized"
revb::legalize $block $movable

# ============================================================================
# Touched nets
# ============================================================================

revb::export_touched $block [revb::touched_nets $block $pins_before] revb_2
