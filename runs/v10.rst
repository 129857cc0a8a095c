.. ----------------------------------------------------------------------------
.. v10.rst  Layout of the RTL of commit cff30b8, rev A
.. ----------------------------------------------------------------------------

===================================================
Run v10: layout of the RTL of commit cff30b8, rev A
===================================================

Run v10 builds rev A from synthesis with the RTL of commit cff30b8 (a
RELEASE clears its slot from the directory's matches in flight) on
the outline of commit 2701416, at 12 threads. The core is two sites wider
in each of the eight tag pair channels (383 sites, 20.682 um), so the core
is 512.352 x 255.960 um and the die 516.672 x 260.280 um (134,479 um2,
against the limit of 135,000). The flow is run v9's, with the full ECO's
repair and route made targets of their own and a last repair after the
swaps (step ``eco_final``, commit 66362af). Bench, coverage and mutation
runs at 2 and 3 threads shared the machine until the detailed route
started.

1. Stages
---------

::

   synthesis              72,557 cells, 67,290 um2 (run v9: 73,214 cells,
                          67,339 um2); 6 min
   outline                cell area 10,307.0 um2, macros 58,427.4 um2,
                          starting utilization 52.41%
   floorplan check        0 failed (start_utilization 52.41%, placed
                          utilization 53.24%, SLVT 7.8% of 77,674 cells)
   global placement       17 min; design area 69,179 um2
   clock tree             slow setup +1.8 ps, hold +10.0 ps; fast hold
                          +10.0 ps (run v9: +30.1, +11.6, +3.3); 16 min
   global route           0 overflow on M2 to M7 (usage 13.97%); setup
                          +50.2 ps, hold -43.15 ps (run v9: +48.9, -52.1);
                          hold is repaired by the ECO on the extracted route
   detailed route         35,799 markers after the first pass (run v9:
                          42,635), then 7,001, 5,115, 194, 12 and 0 after
                          six passes; 3 h 14 min, 32 GB peak
   detailed route timing  extracted, both corners: setup +7.2 ps (TNS 0),
                          hold -33.8 ps, least south port setup slack
                          203.6 ps (south_lco_rx_data[53]) (run v9: -24.3,
                          -40.3, 246.4 ps)
   skew plan              core-domain skew 119.0 ps at SS and 102.4 ps at
                          FF on the extracted route; 8 of the tree's delay
                          buffers out and 24 in, for 65.9 and 65.7 ps
                          planned against the 80 ps limit (run v9: 73.4
                          and 79.1 ps planned)

The ten damaged floorplan and stage cases were all rejected on this
placement (``make flow-check-cases``), and ``make outline`` on it passed
(aspect 2.0017, stored and computed utilization 52.41%).

2. The last repair, tried on run v9
-----------------------------------

Before this run reached it, step ``eco_final`` (``eco/repair.tcl``) ran on
a copy of run v9's swapped database with run v9's final extraction, at 2
threads. It read setup +2.2 ps and hold -5.5 ps, repaired 14 nets over the
slew limit (9 buffers, 4 resized cells), 7 setup endpoints under its 5 ps
margin (7 buffers, 1 resized) and 106 hold endpoints under it (93 hold
buffers), to +5.9 ps setup and +5.0 ps hold on its own estimate; 109 cells
were added, 5 resized, and 224 nets touched. The cut route of those nets
at 3 threads left 605, 161, 100, 52, 45 and 45 router markers after its
first six passes, and was stopped in its seventh and last at 23 GB, since
run v10's detailed route had started beside it and the machine had 1 GB
free.
The splice and the check in full context were not run on it.

3. ECO on the routed database: the repair
-----------------------------------------

The ECO's repair (``5_2_eco_repair.log``, margins of commit 864fbdd:
setup and hold 10 ps, slew and capacitance 20%) started from the
extracted detailed route at setup +7.20 ps and hold -33.78 ps. It made the
skew plan's edits (8 delay buffers out, 24 in; setup +17.06 ps, hold
-38.81 ps with the edited nets estimated), repaired 39 nets over the slew
limit with its margin (46 buffers) and 1,002 hold endpoints (852 hold
buffers, to +10.0 ps on its estimate); setup needed nothing. The 922 new
cells were placed with every other cell locked (largest move 23.8 um), and
1,813 nets have changed pins. The repair ran in about 9 minutes and wrote
``5_2_eco_placed.odb``.

4. ECO on the routed database: route, swaps and the last repair
---------------------------------------------------------------

``make gds`` resumed the build from ``5_2_eco_placed.odb`` at 21:59 and
wrote the GDS at 01:45, at 12 threads, with nothing else running:

::

   ECO route (all)        every signal net's wires removed (85,247) and
                          routed again from the guides: 36,124, 6,935,
                          4,851, 171, 4, 1 and 0 markers after seven
                          passes; 3 h 05 min, 30.8 GB peak; 35,425 nets
                          with unchanged pins kept their wires entry for
                          entry, 49,822 were rerouted, 0 open
                          (run v9: 4 h 00 min, 33.1 GB)
   swap stage             2 pins over the slew limit on 1 driver, which
                          no swap within its outline clears; 50 endpoints
                          under its 6 ps hold margin, 36 swaps (35 scan
                          flops and 1 buffer, LVT to RVT), 1 endpoint left
                          under the margin at +1.50 ps; setup +12.16 ps;
                          no swap changed pin shapes, so no cut route
                          (87,060 wires unchanged); 8 min
   swapped timing         extracted, both corners: setup +12.2 ps, hold
                          +1.5 ps, least south port setup slack 197.6 ps
                          (south_lco_rx_data[228])
   eco_final              1 slew violation (1 cell resized) and 1 hold
                          endpoint under the 5 ps margin (1 hold buffer);
                          setup +12.2 ps, hold +6.1 ps on its estimate;
                          4 touched nets, cut route 65 s, 0 markers, 4
                          wires spliced; check in full context: baseline
                          of 1,173 markers over the die (423 s), 301
                          markers in the windows, all in the baseline
                          (PASS); 15 min
   fill, final, GDS       01:33 to 01:45

The routed picture ``v10_routed.png`` is ``flow/image_routed.py`` on this
run's ``6_final.gds``.

5. Rev A: whole sign-off and own checks
---------------------------------------

``make rebuilt-views`` wrote the bump feed points and both pin files again;
all three equal the committed copies. ``signoff run signoff/l3_lco.toml -j
12 --record`` (01:46 to 02:27, ``v10_signoff.txt``): **SIGNOFF FAIL, 28
checks passed, crossings failed**. Every timing, layout and function check
passed:

::

   setup, func            SS +12.2 ps, TT +236.5 ps, FF +302.1 ps
   hold, func             SS +6.4 ps, TT +10.0 ps, FF +5.6 ps
   shift mode             setup at SS +574.5 ps (scan_en to an SE pin),
                          hold at FF +5.6 ps; 61,659 endpoints timed
   slew, capacitance      0 pins over in both modes at every corner;
                          worst slew 297.7 ps at FF against 320 ps
   clocks                 clock pin slew 41.4 ps at TT (60 ps), core
                          port skew 31.5 ps SS, 27.3 TT, 30.1 FF (58.8 ps)
   IR drop                VDD 2.09%, VSS 1.98% (3%)
   routing, drc, lvs      0 opens, shorts and rule violations; DRC deck
                          clean on its 258 rules; LVS 7 of 7
   size, power            85,826 placed cells, die 134,479 um2, 111.4 mW

Crossings failed in shift mode alone: 1,637 crossings from ``core_rst_n``
and ``ring_rst_n`` had no entry. With ``scan_mode`` high each reset
synchronizer passes its reset pin straight through (Design Specification,
section 12.4), and the shift mode now leaves ``scan_en`` free, which the
crossing search takes as 0, so the reset pins reach the flops' reset logic
there as crossings from an asynchronous input. Run v8h's SDC held
``scan_en`` at 1 in shift mode, which blocked those paths. Both
configurations now list the resets in shift mode (scheme ``other``, with
its reason), and ``signoff run --only crossings`` on the same layout then
passed, 9 of 9 (02:27 to 02:32). The whole sign-off has not been run again
with the entry.

``make own-signoff-checks`` (02:27 to 02:37, ``v10_own_checks.txt``): all
six pass.

::

   scan shift             17 of 17 chains shift (16 on core_clk, 1 on
                          ring_clk), 11,170 scan flops, on the final
                          netlist (85,848 cells)
   four-state             0 unknown in 2,638 samples of 14 control bits
   core-domain skew       76.3 ps at SS, 64.4 ps at FF (80 ps)
   SLVT share             6,502 of 85,826 cells (7.6%)
   outline                aspect 2.0017, starting utilization 52.41%
   south ports            1,285 ports, no register beyond 10 um (4.8 um
                          the farthest), least setup slack 197.6 ps
                          (south_lco_rx_data[228]) on the extracted SPEF,
                          against the 150 ps of Design Specification,
                          section 16.2

The skew plan's 65.9 ps at SS came out as 76.3 ps. The plan was made on the
first detailed route's clock wires, and the ECO's route of every net routed
the clock nets again too; that this is the cause is likely but was not
measured.


6. Rev B on run v10
-------------------

``make revb-rebuilt-views`` (``REVB_THREADS`` 4) started at 02:37 on a
copy of this run's ``6_final.odb``, alone on the machine:

::

   pins                   685 pins moved to rev B's places; the farthest
                          cell on a moved pin's net 64.0 um away
                          (south_victim_slot[3])
   cut route              685 touched nets in a cut of 21,172 components
                          and 21,371 held nets; 0 markers after 658 s;
                          680 wires spliced, 0 nets released
   check in full context  baseline of 1,173 markers over the die (953 s);
                          212 markers in the windows, 206 in the baseline,
                          6 not found again in a box around them (PASS)
   timing                 flow's timing on its own extraction: setup
                          +12.2 ps, hold +5.4 ps; least south port setup
                          slack 76.6 ps at 588 ps (south_lco_rx_data[228];
                          14.5 ps on run v8h)
   repair                 changed no cell (nothing under its margins)
   own checks             scan shift 17 of 17 on rev B's netlist; all pass

The machine's memory use peaked at 28.5 GB (03:00, the check in full
context).

Rev B's GDS was written at 03:32, and its pin file as the layout places it
equals the committed ``flow/pins_revb.tcl``. ``v10_revb_routed.png`` is
``flow/image_routed.py`` on rev B's GDS. ``make revb-diff revb-clock-diff
revb-own-checks`` (03:35 on, ``v10_revb_own_checks.txt``): 0 standard
cells added, resized or moved of 85,826 (PASS); clock diff empty (3,320
clock cells, 11,206 sink pins; PASS); south ports at 588 ps least slack
76.6 ps, registers up to 62.6 um from the moved pins (not judged); SLVT
7.6%; outline PASS; core-domain skew 76.3 ps at SS (rev A's tree).

7. Whole sign-offs with the shift-mode reset entry, and the views
-----------------------------------------------------------------

On 2026-12-25, with the build folder of this run and the configuration of
commit d6a556c, each run alone at 12 threads except for the views beside
it (3 threads):

::

   rev A   signoff run signoff/l3_lco.toml -j 12 --record, 04:31 to 05:17:
           SIGNOFF PASS, 29 checks (v10_signoff.txt, second run); its
           figures equal the first run's, so runs/signoff.csv is unchanged
   rev B   signoff run signoff/l3_lco_revb.toml -j 12 --record, 05:17 to
           06:06: SIGNOFF PASS, 30 checks (v10_revb_signoff.txt)

Rev B's sign-off, against rev A's figures:

::

   setup, func            SS +12.2 ps (A +12.2), TT +222.8, FF +272.5
   hold, func             SS +6.9 ps, TT +10.1 ps, FF +5.4 ps (A +5.6)
   shift mode             setup at SS +569.0 ps (A +574.5), hold at FF
                          +5.4 ps (A +5.6); 61,659 endpoints timed
   slew, capacitance      0 pins over; worst slew 297.7 ps at FF
   clocks                 clock pin slew 41.4 ps at TT; core port skew
                          31.0 ps SS, 27.6 TT, 31.0 FF (58.8 ps)
   IR drop                VDD 2.09%, VSS 1.98%, as rev A
   frozen                 8 of 8: ports, logic, clock tree, outline and
                          layers V7 to M9 unchanged against rev A
   goals                  0 changed cells (at most 2,526)
   routing, drc, lvs      0 opens, shorts and rule violations; DRC on 281
                          of 1,404 windows; LVS 7 of 7
   power                  111.5 mW (A 111.4 mW)

``make views`` built rev A's views beside rev A's sign-off and ``make views
VIEWS_REVISION=b VIEWS_DB=build/flow/results/asap7/l3_lco/revb`` rev B's
beside rev B's, with the databases held by ``make -o`` so that no stage of
the flow was considered. Each check passed 18 of 18; the SDC checks gave
setup +12.2 ps and hold +6.4 ps at SS in func on rev A, and +12.2 ps and
+6.9 ps on rev B. ``make views-cases`` rejected all eight damaged views of
rev A. On rev B it first rejected seven: the case of the moved pin damaged
rev A's pin file by name, which rev B's folder does not hold; the case now
damages the folder's own pin file at that pin's place, and rejects it in
both revisions (8 of 8 each).

Rev B's goal on changed cells was a count against a bound of 2,526, 3% of
run v8h's 84,204 standard cells. It is now the share of rev A's standard
cells, which the goal reckons from rev B's figures as ``placed_cells -
cells_added + cells_removed`` against at most 0.03, and the count stays as
a recorded figure. ``signoff run signoff/l3_lco_revb.toml --only
frozen,size,placement,goals --record`` on this layout gave a share of 0
(the bench goals erred there, since that run measures no bench figure),
and a copy of the configuration under build/ with a goal of at most 85,825
on that denominator failed with 85,826, rev A's count. The whole sign-off
of rev B above ran with the count's bound of 2,526.

Neither revision has been built by ``make signoff`` from a clean checkout
with an empty build folder.
