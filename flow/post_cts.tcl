# ----------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, built-tree constraints and repair
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macro_clock.tcl]
lco_macro_clock::attach
global_connect

# Port budgets count from the registers' mean clock arrival, which exists
# only now. ORFS has unset SDC_FILE by this stage, so the path comes under
# a name of its own.
set ::clock_tree_built 1
source $::env(LCO_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] checks.tcl]
check_constraints cts
report_stage_slack cts
