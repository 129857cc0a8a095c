# ----------------------------------------------------------------------------
# revb_route.tcl  Route of the touched nets among fixed shapes
# ----------------------------------------------------------------------------

# Every other net stands in the cut DEF as a special net, whose shapes the
# router may neither move nor rip up, so only the touched nets are routed.
# Touched nets that already have wires keep them through the first passes.
set input  $::env(REVB_ROUTE_IN)
set output $::env(REVB_ROUTE_OUT)

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $input

source [file join [file dirname [info script]] .. flow route_layers.tcl]

set start [clock seconds]
global_route -congestion_iterations 30 \
  -congestion_report_file [file rootname $output]_congestion.rpt
utl::report "[file tail $output]: global route, [expr {[clock seconds] - $start}] s"

set start [clock seconds]
detailed_route -output_drc [file rootname $output]_drc.rpt \
  -droute_end_iter $::env(REVB_DRT_ITERATIONS) -verbose 1
set markers [drt::detailed_route_num_drvs]
utl::report "[file tail $output]: detailed route, [expr {[clock seconds] - $start}] s, $markers markers"

write_def $output
