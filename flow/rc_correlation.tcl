# ----------------------------------------------------------------------------
# rc_correlation.tcl  Worst paths on extracted and estimated parasitics
# ----------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_drt.odb 5_1_grt.sdc
source flow/route_layers.tcl

set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)
set_propagated_clock [all_clocks]

set out $::env(LCO_RC_DIR)
set fields {slew cap input_pins fanout}

# ============================================================================
# Extracted
# ============================================================================

if {$::env(LCO_RC_MODE) eq "extracted"} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_drt.spef
  }
  report_worst_slack -max
  report_checks -path_delay max -corner slow -group_path_count $::env(LCO_RC_PATHS) \
    -endpoint_path_count 1 -fields $fields -digits 2 -format full > $out/extracted.rpt
  write_def $out/routed.def
}

# ============================================================================
# Estimated from the global route
# ============================================================================

# The same paths, pin for pin, on the estimates that the flow's repair sees
if {$::env(LCO_RC_MODE) eq "estimated"} {
  source $::env(LCO_RC_SETTINGS)
  global_route -start_incremental
  estimate_parasitics -global_routing
  report_worst_slack -max
  source $out/through.tcl
}
