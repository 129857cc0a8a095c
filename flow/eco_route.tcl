# ----------------------------------------------------------------------------
# eco_route.tcl  Detailed route and wire check after the repair
# ----------------------------------------------------------------------------

# A session of its own, so that the router does not share memory with the
# repair's timing data (the two together reached 35 GB on run v3).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco_placed.odb 5_1_grt.sdc
source flow/eco_wires.tcl
set block [ord::get_db_block]

# ============================================================================
# Detailed route
# ============================================================================

# With LCO_ECO_REROUTE=all every signal net loses its wires here and is routed
# again from its guides, as in the first detailed route.
if {$::env(LCO_ECO_REROUTE) eq "all"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
  utl::report "eco: wires of all $removed routed signal nets removed"
} elseif {$::env(LCO_ECO_REROUTE) ne "changed"} {
  error "eco: LCO_ECO_REROUTE is all or changed, not '$::env(LCO_ECO_REROUTE)'"
}

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -droute_end_iter 64 -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::report "eco: $markers markers after the detailed route"
if {$markers > 0} {
  error "eco: the detailed route ended with $markers markers"
}

# ============================================================================
# Wire check
# ============================================================================

# No net may be open. Nets whose pins the repair left alone are counted by
# whether the router kept their wires entry for entry.
set open 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    utl::warn FLW 1 "eco: [$net getName] has no wires"
    incr open
  }
}
set kept 0
set rerouted 0
set handle [open $::env(RESULTS_DIR)/eco_wires.txt]
while {[gets $handle line] >= 0} {
  lassign $line name digest
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: net $name of the wire list is gone"
  }
  if {$digest eq ""} continue
  if {[lco_eco::wire_digest $net] eq $digest} {
    incr kept
  } else {
    incr rerouted
  }
}
close $handle
utl::report "eco: of the nets with unchanged pins, $kept kept their wires and $rerouted were rerouted; $open nets are open"
if {$open > 0} {
  error "eco: $open nets are open after the detailed route"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_eco_routed.odb
