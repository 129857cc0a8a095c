# ----------------------------------------------------------------------------
# post_cts.tcl  Macro clocks, skew balancing, built-tree constraints, repair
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

# Skew balancing of the core clock (clock_balance.tcl), then the SDC once
# more, since the port budgets count from the registers' mean arrival,
# which the balancing moves.
source [file join [file dirname [info script]] clock_balance.tcl]
lco_clock_balance::run
source $::env(LCO_SDC_FILE)
estimate_parasitics -placement

set ::env(SETUP_SLACK_MARGIN) $::env(LCO_CTS_SETUP_MARGIN)
repair_timing_helper -setup

# Hold. The line buffers' write data lost 30 ps of hold slack between this
# repair and the routed design in run v3 (at least +10 ps here, -19.4 ps at
# FF in sign-off), so their clock pins take 30 ps more hold uncertainty for
# this repair alone. The kit's hold delay cells, which the platform's *xp*
# pattern bars, are let in for this repair: at the fast corner and a light
# load HB4xp67 adds 34 ps in 0.102 um2, where BUFx2 adds 13 ps in 0.073 um2.
set line_buffer_clocks [get_pins {u_stage.u_ibuf.u_macro/clk u_stage.u_obuf.u_macro/clk}]
set_clock_uncertainty -hold 38 $line_buffer_clocks
set hold_cells [get_lib_cells */HB*xp67_ASAP7_75t_*]
unset_dont_use $hold_cells
repair_timing_helper -hold
set_dont_use $hold_cells
unset_clock_uncertainty -hold $line_buffer_clocks

detailed_placement
check_placement -verbose

source [file join [file dirname [info script]] checks.tcl]
check_constraints cts
report_stage_slack cts
