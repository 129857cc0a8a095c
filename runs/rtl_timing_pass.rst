.. ----------------------------------------------------------------------------
.. rtl_timing_pass.rst  Registered tracker actions, measured and set aside
.. ----------------------------------------------------------------------------

==========================================
Run: Registered Decide-Stage Tracker Actions
==========================================

A further timing change to the RTL of commit 25a5bc1 registered the decide
stage's castout and install tracker actions and moved the victim addresses
into a queue of their own. Its synthesis, run ahead of this record, put the
longest register-to-register path near 800 ps without wires. The change was
applied to the landed RTL and the testbench was run on it with
``signoff run signoff/l3_lco.toml --only lock,design,bench``.

Every run passed, but the added register stage costs throughput on both
castout directions.

=====================================  ==============  =============  ======
Figure                                 Landed RTL      Timing change  Target
=====================================  ==============  =============  ======
bench_snoop_latency_cycles             7               7              7
bench_dir_cycles_per_kop               999             999            1000
bench_lco_tx_cycles_per_100_lines      699             1060           800
bench_lco_rx_cycles_per_100_lines      799             810            800
=====================================  ==============  =============  ======

The change was not merged. The landed RTL already met the period with 45 ps
to spare at global placement (run placement), so the first full pass goes on
with it, and the tracker paths are revisited only if the routed design calls
for it.
