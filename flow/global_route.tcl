# ----------------------------------------------------------------------------
# global_route.tcl  Global routing of l3_lco with overflow allowed
# ----------------------------------------------------------------------------

# The middle of the south band overflows (runs first_tree and route_449111b),
# and ORFS's stage ends in incremental routes that stop on it. This stage
# routes once with the overflow allowed, checks antennas and writes the
# database with its guides for the detailed router. Timing is not repaired
# after the tree.
set results $::env(FLOW_RESULTS)
read_db $results/4_cts.odb

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     M7
set ::env(MIN_CLK_ROUTING_LAYER) M2
source /opt/orfs/flow/platforms/asap7/fastroute.tcl

pin_access
global_route -congestion_iterations 0 -allow_congestion -verbose \
  -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt
check_antennas -report_file $::env(FLOW_REPORTS)/grt_antennas.log

write_guides $results/route.guide
write_db $results/5_1_grt.odb
file copy -force $results/4_cts.sdc $results/5_1_grt.sdc
