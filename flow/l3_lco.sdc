# ----------------------------------------------------------------------------
# l3_lco.sdc  Timing constraints of l3_lco, modes func and shift
# ----------------------------------------------------------------------------

# ============================================================================
# Mode and budgets (ps, fF)
# ============================================================================

# Sign-off names the mode in SIGNOFF_MODE. The implementation flow names none:
# it times func and leaves scan_en and scan_mode free, so that hold repair
# also sees the shift paths.
set mode flow
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "l3_lco.sdc: unknown mode $mode"
}

# Rev B sets SOUTH_BUDGET_PS to 588. Ports without a budget of their own
# (scan data, resets) take the south budget, as the specification's limits do.
set south_budget 470
if {[info exists ::env(SOUTH_BUDGET_PS)]} {
  set south_budget $::env(SOUTH_BUDGET_PS)
}

if {$mode eq "shift"} {
  set core_period   10000
  set ring_period   10000
  set south_budget  5000
  set north_budget  5000
  set ring_budget   5000
} else {
  set core_period   1176
  set ring_period   10000
  set north_budget  529
  set ring_budget   5000
}

# Port query that fails on a pattern that matches nothing
proc ports_of {direction pattern} {
  set found [get_ports -quiet -filter "direction == $direction" $pattern]
  if {![llength $found]} {
    error "l3_lco.sdc: no $direction port matches $pattern"
  }
  return $found
}

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_period [ports_of input core_clk]
create_clock -name ring_clk -period $ring_period [ports_of input ring_clk]

set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode control
# ============================================================================

if {$mode eq "func"} {
  # scan_en and scan_mode are held low in functional operation
  set_case_analysis 0 [ports_of input scan_en]
  # scan_mode is held low outside test, so resets pass their synchronizers
  set_case_analysis 0 [ports_of input scan_mode]
} elseif {$mode eq "shift"} {
  # scan_en stays free in shift. Held at 1, it would stop OpenSTA passing any
  # edge through the clock gates, and leave their registers untimed. Free, it
  # is timed itself, to every SE pin and clock gate, at the test clock.
  # scan_mode is high for the whole test
  set_case_analysis 1 [ports_of input scan_mode]
} else {
  # The flow leaves scan_en free so that hold repair sees the shift paths.
  # It is static in functional operation and switches at the 10 ns shift
  # clock in test, which the shift mode times, so its setup is taken out of
  # the flow's repair at the core clock.
  set_false_path -setup -from [ports_of input scan_en]
  # scan_mode only routes the resets around their synchronizers for test.
  # Left free, it made the flow time core_rst_n into every flop at the core
  # clock (run route_449111b), so the flow holds it low as func does.
  set_case_analysis 0 [ports_of input scan_mode]
}

# ============================================================================
# Drivers, loads and derates
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so they take twice the derate.
foreach macro {fakeram7_2048x39 fakeram7_64x256 fakeregfile_128x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {![llength $cells]} {
    error "l3_lco.sdc: no library cell $macro"
  }
  set_timing_derate -early 0.90 -cell_delay $cells
  set_timing_derate -late  1.10 -cell_delay $cells
}

# ============================================================================
# Port budgets
# ============================================================================

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]

# South edge: data array and fabric stop (core_clk)
set south_in  [ports_of input  south_*]
set south_out [ports_of output south_*]
set_input_delay  {*}$core -max $south_budget $south_in
set_input_delay  {*}$core -min 0             $south_in
set_output_delay {*}$core -max $south_budget $south_out
set_output_delay {*}$core -min 0             $south_out

# North edge: core L2 (core_clk)
set north_in  [ports_of input  north_*]
set north_out [ports_of output north_*]
set_input_delay  {*}$core -max $north_budget $north_in
set_input_delay  {*}$core -min 0             $north_in
set_output_delay {*}$core -max $north_budget $north_out
set_output_delay {*}$core -min 0             $north_out

# West edge: register ring (ring_clk)
set ring_in  [ports_of input  ring_in_*]
set ring_out [ports_of output ring_out_*]
set_input_delay  {*}$ring -max $ring_budget $ring_in
set_input_delay  {*}$ring -min 0            $ring_in
set_output_delay {*}$ring -max $ring_budget $ring_out
set_output_delay {*}$ring -min 0            $ring_out

# West edge: scan. Chains 0 to 15 run on core_clk, chain 16 on ring_clk.
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in  {*}[ports_of input  scan_in\[$chain\]]
  lappend core_scan_out {*}[ports_of output scan_out\[$chain\]]
}
set ring_scan_in  [ports_of input  {scan_in[16]}]
set ring_scan_out [ports_of output {scan_out[16]}]
set scan_control  [concat [ports_of input scan_en] [ports_of input scan_mode]]
set_input_delay  {*}$core -max $south_budget $core_scan_in
set_input_delay  {*}$core -min 0             $core_scan_in
set_output_delay {*}$core -max $south_budget $core_scan_out
set_output_delay {*}$core -min 0             $core_scan_out
set_input_delay  {*}$ring -max $south_budget $ring_scan_in
set_input_delay  {*}$ring -min 0             $ring_scan_in
set_output_delay {*}$ring -max $south_budget $ring_scan_out
set_output_delay {*}$ring -min 0             $ring_scan_out
set_input_delay  {*}$core -max $south_budget $scan_control
set_input_delay  {*}$core -min 0             $scan_control

# West edge: resets. Their bound below ignores clock latency, so the budget
# counts from the clock edge itself rather than from the registers' mean
# arrival, which would add the tree's insertion delay to one end only.
set core_reset [ports_of input core_rst_n]
set ring_reset [ports_of input ring_rst_n]
set_input_delay  -clock core_clk -max $south_budget $core_reset
set_input_delay  -clock core_clk -min 0             $core_reset
set_input_delay  -clock ring_clk -max $south_budget $ring_reset
set_input_delay  -clock ring_clk -min 0             $ring_reset

# ============================================================================
# Resets
# ============================================================================

# core_rst_n is asserted asynchronously into the reset synchronizers of the
# core domain. Its assertion must reach them within one core cycle.
set_max_delay -ignore_clock_latency -from $core_reset $core_period
# Release is retimed by the synchronizer, so the assertion has no hold check.
set_false_path -hold -from $core_reset

# ring_rst_n enters the ring domain's synchronizer in the same way, bounded
# by one core cycle to keep it as tight as the core reset.
set_max_delay -ignore_clock_latency -from $ring_reset $core_period
# Release is retimed by the ring domain's synchronizer.
set_false_path -hold -from $ring_reset

# ============================================================================
# Crossings between core_clk and ring_clk
# ============================================================================

# Register accesses cross by a request and acknowledge handshake through
# two-stage synchronizers, and the data is held until the acknowledge. The
# held data must settle within one core cycle, ahead of the synchronized
# request.
set_max_delay -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk] $core_period
# The clocks are unrelated, so the ring-to-core crossing has no hold check.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The acknowledge and the read data return the same way and are bounded alike.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk] $core_period
# The core-to-ring crossing has no hold check either.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
