.. ----------------------------------------------------------------------------
.. v4.rst  Closure run v4 of l3_lco
.. ----------------------------------------------------------------------------

=============
Run v4
=============

Run v4 is the closure run of rev A. It carries the RTL of commit cbd1f84,
with the two changes after freeze of runs/rtl_freeze.rst (last-beat holds on
the castout-in path, a tag write queue of six entries), and every flow fix
that the probes of run v3 justified (runs/v3_probes.rst): the outline frozen
at RTL freeze, M5 straps over the LRU macros, wire capacitance fitted to
extraction, clock gates split by span before the tree, HB delay cells in the
hold repair, setup margins of 30 ps after the tree and 50 ps at the global
route, slew and capacitance margins of 20%, and the full ECO on the routed
database. It ran with ``make gds FLOW_VARIANT=v4 FLOW_ECO=full
FLOW_THREADS=12`` from flow commit f5872cd.

1. Synthesis and floorplan
--------------------------

Synthesis gave 72,109 cells of 10,400.6 um2, against 9,702.5 um2 in run v3.
The derived outline would have grown the die to 518.400 x 261.630 um
(135,630 um2, over the limits' 135,000), so the outline frozen at RTL
freeze now holds: core 511.488 x 255.960 um, starting at 52.57%. The
floorplan check passed all its items (chains of 678 and 679 flops, 9.8%
SLVT at placement), and ``signoff run --early`` on the placed database
passed its five checks.

2. Placement
------------

``scripts/stage_timing.tcl`` on the globally placed database, with the
fitted wire capacitance and an ideal clock, gave setup -60.8 ps (TNS
-734.2 ps) at SS, against -34.0 ps in run v3 on the platform's capacitance.
That is just beyond the 5% of the period (-58.8 ps) that earlier runs held
at this stage; the estimate now reads about 50 ps closer to extraction.

3. Clock tree
-------------

The fifteen clock gates (eleven of line staging, four of the new holds)
were split into 150 copies before the tree. The balancing step gave:

::

   Clock balance: core_clk, 1669 nets, sinks 449.3 to 662.7 ps (0 other loads left alone)
   Clock balance: 101 repeaters, sinks 449.3 to 643.7 ps
   Clock balance: round 1, 394 delay buffers, sinks 572.4 to 630.7 ps (skew 58.3), 20.3 ps a buffer
   Clock balance: round 2, 73 delay buffers, sinks 603.5 to 645.4 ps (skew 41.9), 28.0 ps a buffer
   Clock balance: sink round 1, 0 groups delayed, 2 groups re-driven, sinks 603.5 to 659.1 ps (skew 55.5)
   Clock balance: slew round 1, 8 sinks over 60 ps, 0 groups given a buffer, 8 left, sinks 603.5 to 659.1 ps

The sink round's two re-driven groups made their sinks later, not earlier,
and raised the estimated skew from 41.9 to 55.5 ps. After the repair:

::

   cts slow setup     -2.2 ps  TNS       -4.2 ps  hold     10.2 ps
   cts fast setup    221.0 ps  TNS        0.0 ps  hold     10.0 ps

The hold repair left 3,067 hold cells of 311.6 um2 (3,019 HB4xp67 and 48
BUFx2), of which 2,579 stand in the south strip below y = 15 um, on the
inputs' paths to their port registers. Run v3 had 7,824 BUFx2 of
570.4 um2.

4. Global route
---------------

The global route ended without overflow, and the incremental routes after
its repairs printed no overflow warning. With the
fitted capacitance the repair worked from 242 failing endpoints to +50.06 ps
on its estimates (228 cells resized, 56 buffers), after 202 buffers for 119
slew and 1 capacitance violations. Hold on the same estimates was -43.0 ps
on 343 endpoints: the receive and victim port registers (88 and 75), the
line buffers' write data (79) and a few others. The global route has no
hold repair, so these are left to the ECO.

5. Detailed route
-----------------

The detailed route converged to zero markers in eight passes (42,025, 9,224,
7,618, 368, 45, 10, 10, 0) in 2 h 11 min at 12 threads, with a peak of
33.7 GB. It shared the machine with other work for most of that time; run
v3's route took 94 minutes.

6. ECO on the routed database
-----------------------------

The repair session of the full ECO extracted the routed design and read it
at both corners. The routed design before any repair:

::

   eco: before
   worst slack max -4.99
   worst slack min -35.66
   tns max -5.61

Setup was within 5 ps of its target, against -102.7 ps at the same point of
run v3, and 2 pins were over the slew limit, against 301. The repair put in
11 buffers on 12 nets for slew and 396 hold cells on 341 endpoints.

On its own estimates the repair ended at setup +8.72 ps and hold +5.00 ps,
with 813 nets whose pins changed. Its placed database then went to the
route session, with every net's guides kept. The router again took the
whole block and ran away within its first pass, so it was stopped:

::

   [INFO DRT-0184] Done with 421232 vertical wires in 19 frboxes and 313879 horizontal wires in 10 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:02:01, memory = 25121.12 (MB).
       Completing 20% with 834116 violations.
       elapsed time = 00:05:31, memory = 30342.93 (MB).

Every detailed route tried on a routed database after the repair had
changed cells ran away in the same way: run v3's own full ECO (1.9 million
markers at 30%), the ECO with the unchanged nets' guides cleared (852,376
at 20%) and this one, in a session of its own with every guide kept
(834,116 at 20%). The probe that only removed 40 nets' wires, with no cell
changed, had 89 markers at 30% of the same pass. The cause was not found.
The remaining option, removing every wire and routing the block again from
its guides, costs a full detailed route (over two hours here) and was not
run. The run went on with the threshold-voltage swap ECO, which changes no
wire, so the hold misses of the routed design stay open.

The swap ECO (``FLOW_ECO=swap``) then chose its swaps on the same extracted
design and made them without touching a wire:

::

   eco: before
   worst slack max -4.99
   worst slack min -35.66
   tns max -5.61
   eco: after the swaps
   worst slack max 8.39
   worst slack min -35.66
   tns max 0.00
   eco: 1 swaps written to eco_swaps.txt

7. Whole sign-off
-----------------

``signoff run signoff/l3_lco.toml -j 12 --record`` ran on the GDS of the
swap ECO (about 36 minutes), with the bump feed points and pin files built
again beside their committed copies:

::

   SIGNOFF FAIL l3_lco (not signed off): 25 passed; failed: ir, slack, clocks; open: electrical;
   not applicable: frozen, antenna, levels, faults, record

The ir and clocks checks failed only because ``signoff/pending`` still
listed run v3's misses there (``nothing fails under the pending row ...:
remove the row``). Those rows are now removed. The table compares the two
runs.

============================== ================================ =================================
Item                           Run v3 (swap ECO)                Run v4 (swap ECO)
============================== ================================ =================================
Setup, routed                  -45.1 ps at SS, 25 endpoints     met in every mode and corner
Hold, routed                   -16.0 SS, -15.6 TT, -19.4 FF     -5.1 SS, -14.6 TT, -35.7 FF (227)
Slew over the limit            301 pins at SS                   2 pins at SS (334.5, 326.3 ps)
Port skew                      79.7 ps (limit 58.8)             33.2 ps
Clock pin slew at TT           63.3 ps (limit 60)               52.5 ps
Static drop VDD / VSS          2.16% / 3.20%                    1.99% / 2.90%
Routing, DRC, LVS              clean                            clean
Power                          110.6 mW                         111.0 mW
============================== ================================ =================================

The hold misses at FF are on the south input port registers' data (70, from
``south_lco_rx_data`` and ``south_victim_data``) and on scan paths that
leave the split clock gates' registers (victim queue, transmit data, receive
queue) for the next register of their chain. The split gates' registers are
the earliest sinks of the routed clock.

8. Own checks
-------------

``make own-signoff-checks`` on the same database: scan shift 17 of 17
chains, four-state 0 unknown in 2,638 samples, SLVT 9.4% of 83,374 cells,
outline pass (52.42%), south ports pass (least slack 267.2 ps). Core-domain
skew fails:

::

   clock_skew: 10886 sinks of core_clk (10860 flops, 26 macro pins; 165 clock gates apart), mean arrival 664.1 ps
   clock_skew: min    625.9 ps  u_stage.u_rx_queue.gen_entry[3].u_data.q[33]$_DFF_P_/CLK (flop)
   clock_skew: max    722.1 ps  u_pipe.gen_way[6].u_way.decide_read$_DFF_P_/CLK (flop)
   clock_skew_ps slow 96.2
   clock_skew_ps fast 106.1

Of the 1,954 flops below 642 ps at SS, all but 63 belong to the split gates
(holds 556, victim queue 506, receive queue 447, install data 134, transmit
data 130, pass-through data 118). The 190 flops above 704 ps are way and
write queue registers of the decide stage up the channels. The balancing
step works on placement estimates, on which the same tree read 55.5 ps.

9. Not done
-----------

The full ECO's route, a route of the whole block again from its guides,
and a balancing step calibrated on the routed clock were not run. The views
of doc/integration.rst were built on run v3, not v4.
