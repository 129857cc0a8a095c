# ----------------------------------------------------------------------------
# global_route.tcl  Global route and repair with a bounded hold pass
# ----------------------------------------------------------------------------

# ORFS's own stage, run through its 'run' target, without the hold pass. On
# the line buffers' write data, where the macro clock arrives late, hold and
# setup pull against each other, and the hold pass added buffers for over
# half an hour without lowering the hold TNS, with or without a bound on its
# iterations (run route_ends). Hold is left to an ECO on the routed design.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)

# ============================================================================
# Global route
# ============================================================================

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
  -congestion_iterations 30 -congestion_report_iter_step 5 -verbose

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing

# ============================================================================
# Repair on global-route parasitics
# ============================================================================

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set ::env(SETUP_SLACK_MARGIN) $::env(LCO_GRT_SETUP_MARGIN)
repair_timing_helper -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# ============================================================================
# Results
# ============================================================================

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
