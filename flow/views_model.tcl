# ----------------------------------------------------------------------------
# views_model.tcl  Liberty timing model of a layout at one mode and corner
# ----------------------------------------------------------------------------

source $::env(VIEWS_OUT)/work/platform.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set work $::env(VIEWS_OUT)/work

suppress_message STA 1212
foreach library $libraries($corner) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_OUT)/l3_lco_$corner.spef
read_sdc $work/model_$mode.sdc

# Clock gates in test
source flow/views_gates.tcl
open_clock_gates $work/model_$mode.sdc

write_timing_model -library_name l3_lco_${mode}_$corner -cell_name l3_lco \
  $::env(VIEWS_OUT)/l3_lco_${mode}_$corner.lib

# ============================================================================
# Clock arrival at the registers
# ============================================================================

# The port budgets count from the mean arrival, which the helper of the
# project's SDC computes.
source /opt/signoff/sdc.tcl
set report [open $work/clock_${mode}_$corner.txt w]
foreach clock {core_clk ring_clk} {
  puts $report [format "mean %s %.1f" $clock [mean_clock_arrival $clock]]
}
close $report
report_clock_latency -clock {core_clk ring_clk} >> $work/clock_${mode}_$corner.txt
