name,figure,value
l3_lco,bench_dir_cycles_per_kop,1000
l3_lco,bench_lco_rx_cycles_per_100_lines,619
l3_lco,bench_lco_tx_cycles_per_100_lines,634
l3_lco,bench_reordered_dir_cycles_per_kop,998
l3_lco,bench_reordered_lco_rx_cycles_per_100_lines,612
l3_lco,bench_reordered_lco_tx_cycles_per_100_lines,692
l3_lco,bench_reordered_snoop_latency_cycles,7
l3_lco,bench_reordered_snoop_latency_loaded_cycles,10
l3_lco,bench_snoop_latency_cycles,7
l3_lco,bench_snoop_latency_loaded_cycles,10
l3_lco,cell_area_um2,12005.6
l3_lco,core_area_um2,131142
l3_lco,die_area_um2,134479
l3_lco,excepted_endpoints,3846
l3_lco,exceptions,11
l3_lco,hold_slack_ns,0.005647
l3_lco,max_delays_ns,11.176
l3_lco,period_ns,1.176
l3_lco,power_mw,111.448
l3_lco,setup_slack_ns,0.012157
l3_lco,synth_cells,72535
l3_lco,timed_endpoints,61659
l3_lco,wire_length_um,1.26238e+06
l3_lco_revb,bench_dir_cycles_per_kop,1000
l3_lco_revb,bench_lco_rx_cycles_per_100_lines,619
l3_lco_revb,bench_lco_tx_cycles_per_100_lines,634
l3_lco_revb,bench_reordered_dir_cycles_per_kop,998
l3_lco_revb,bench_reordered_lco_rx_cycles_per_100_lines,612
l3_lco_revb,bench_reordered_lco_tx_cycles_per_100_lines,692
l3_lco_revb,bench_reordered_snoop_latency_cycles,7
l3_lco_revb,bench_reordered_snoop_latency_loaded_cycles,10
l3_lco_revb,bench_snoop_latency_cycles,7
l3_lco_revb,bench_snoop_latency_loaded_cycles,10
l3_lco_revb,cell_area_um2,12005.6
l3_lco_revb,core_area_um2,131142
l3_lco_revb,die_area_um2,134479
l3_lco_revb,eco_cell_change_share,0
l3_lco_revb,eco_cell_changes,0
l3_lco_revb,excepted_endpoints,3846
l3_lco_revb,exceptions,11
l3_lco_revb,hold_slack_ns,0.005421
l3_lco_revb,max_delays_ns,11.176
l3_lco_revb,period_ns,1.176
l3_lco_revb,power_mw,111.459
l3_lco_revb,setup_slack_ns,0.012158
l3_lco_revb,synth_cells,72535
l3_lco_revb,timed_endpoints,61659
l3_lco_revb,wire_length_um,1.27189e+06
