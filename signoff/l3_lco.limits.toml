# L3 directory and lateral castout block, targets of the specification
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 1.4
macro_mw.fakeram7_64x256 = 0.8
macro_mw.fakeregfile_128x64 = 0.5

# Clocks

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# Port budgets
#
# The south budget stands in the entry for every port that no entry above it
# names, so that a later revision's own file can still tighten it.

[[timing.port]]
name = "north_*"
modes = ["func"]
input_ns = [0.0, 0.529]
output_ns = [0.0, 0.529]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["south_*", "north_*", "ring_in_*", "ring_out_*", "scan_in*", "scan_out*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and snoop response

[[goal]]
figure = "bench_dir_cycles_per_kop"
max = 1000

[[goal]]
figure = "bench_lco_tx_cycles_per_100_lines"
max = 800

[[goal]]
figure = "bench_lco_rx_cycles_per_100_lines"
max = 800

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 7

# Outline at RTL freeze: 52% starting utilization with the south edge twice
# the height gives a die of 515.808 x 260.280 um (134,255 um2)

[[goal]]
figure = "die_area_um2"
max = 135000
