# ----------------------------------------------------------------------------
# revb_finish.tcl  Fill and constraints of rev B for the final report
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

if {![info exists ::env(SOUTH_BUDGET_PS)] || $::env(SOUTH_BUDGET_PS) != 588} {
  error "revb_finish.tcl: rev B is timed with SOUTH_BUDGET_PS=588"
}

load_design revb_2.odb reva_6_final.sdc
set ::clock_tree_built 1
estimate_parasitics -placement
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]

# The filler names carry their row and site, so the gaps that no ECO step
# changed get back exactly the fill cells of rev A.
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
