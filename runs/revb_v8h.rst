.. ----------------------------------------------------------------------------
.. revb_v8h.rst  Rev B ECO on run v8h's routed database
.. ----------------------------------------------------------------------------

=======================
Rev B on run v8h
=======================

Rev B (the requirements' Rev B section; its first record, on run v5, is
``revb.rst``) was run again on a copy of run v8h's final database, rev A's
signed-off layout, with ``make revb-gds`` (``eco/eco.mk``, 4 threads). Rev
A's results were held as they were (``make -o`` on rev A's final database,
whose ECO stamp the commits below change). Three faults of the ECO's own
scripts came out on the way, and each was fixed at its cause before the
run that this record ends with (commits de10e25 to 597bd99).

1. Pins and the first cut
-------------------------

::

   revb_pins: 685 pins moved
   revb_pins: farthest cell on a moved pin's net 63.7 um (south_victim_slot[1])
   revb_1: 685 touched nets, their wires removed
   revb_1_pass1.def: detailed route, 490 s, 0 markers
   revb_1: 680 wires spliced, 0 of them of released nets, 0 touched nets unrouted
   cut_check: baseline of 1280 markers over the die, 488 s
   cut_check: 190 markers in (9.101 0.000) (496.147 17.161) um, 178 of them in the baseline
   cut_check: 12 markers not in the baseline
     Metal Spacing M1 1, Metal Spacing M2 2, Lef58EolKeepOut M2 6, Corner Spacing M2 3

With the shape type that ``eco/crop_def.py`` now writes for held wires
(``runs/v8.rst``, section 8), the cut's route found none of rev B on run
v5's corner-spacing misses. The check's 12 new markers stood on two
single nets (a metal spacing and three end-of-line keep-outs each) and on
three pairs of nets, all at y = 3.96 to 3.996 um except the M1 marker at
3.34 um.

The first check round (``revb_1_r1``, 9 nets in full context) reached 25 GB
at a fifth of its router's first pass and was stopped by the kernel beside
a rebuild of rev A whose detailed route held 30 GB; that rebuild's route
was stopped the same way a little later (section 5).

2. The check's tile edges
-------------------------

Sign-off's routing check on the spliced database of that step
(``signoff run signoff/l3_lco_revb.toml -D stage=revb_1_spliced --only
routing``) passed every rule and failed only on the pending row that no
longer had anything to fail under it, so the row left ``signoff/pending``.
Sign-off's help says that the router's bare check reports false markers
at its tiles' edges. A probe checked each of the 12 again in boxes around
it: in a box of 2 um each way none came back, in a box of 5 um each way
(whose lower edge is the die's, so that a tile edge falls again at y =
3.99 um, seven global-route cells of 0.57 um) the 11 at that height came
back. ``eco/cut_check.tcl`` now checks each new marker again in a box of
three global-route cells around it, smaller than one tile, and counts it
only if that check finds it again with the same type, layer and box; on
the same database:

::

   cut_check: 12 markers not in the baseline, 12 of them not found again in a box around them
   cut_check: PASS, 178 markers in the baseline, 12 not found again

The damaged case (a wrong-way M3 wire across a touched net's neighbours)
still fails: 17 new markers, 12 not found again, ``cut_check: FAIL 5
markers``.

3. The repair
-------------

On run v8h the worst setup path (+2.4 ps) and three hold endpoints lie
inside the repair's margins of 5 ps, so rev B's repair (``eco/repair.tcl``)
had work for the first time. Its first attempt stopped the session
(signal 11 in the global router's dirty-net update, called by a pin swap
of the setup repair), since no global route had been started in it; it now
starts one on the copy's routing, as rev A's ECO does. The repair then
resized one cell (an OA211x2 from LVT to RVT), swapped pins on one and
added two hold buffers:

::

   revb_2_cut: before          worst slack max 2.4, min 2.9
   revb_2_cut: after, on the repair's own estimates   worst slack max 9.9, min 6.1
   revb_2_cut: 2 cells added, 1 resized
   revb_2_cut: 11 touched nets, 5 of them only because they lost their wires

The first full run of that repair wrote a GDS in which the five nets of the
resized cell had no wires: the repair took them (a probe showed that the
global router's end alone takes the wires of a cell swapped by
replace_cell; dropping it left the five still without wires), while their
pins kept their shapes, so they were not on the touched list.
``make revb-diff`` caught it (``revb_diff: FAIL 5 untouched nets changed
their wires``). Listed as touched, the five were routed again in the cut
(11 nets, 0 markers, check passed with 1,108 markers in the window, all in
the baseline), and ``eco/revb_diff.tcl`` was made to count the nets of a
resized cell as touched (PASS, 696 touched, 5 of them only on the resized
cell); that change was taken back once the wires could be put back
(below), so the check again asks every net whose pins kept their shapes
to keep its wire exactly.
That GDS's whole sign-off (``-j 12``) failed on slew alone: the resized
cell's input A1, on a 120 um net that the cut had routed again, at 0.365
ns at SS (0.348 TT, 0.339 FF) against 0.32, in both modes; frozen, slack,
lvs, ir and the rest that had run passed, and the run was stopped before
routing, drc and clocks to free memory for the next.

The repair now writes its routed input as DEF before it starts and, after
it, puts back the wire of every net whose pins kept their shapes but lost
its wire (the splice's method: the DEF is read as a second chip and each
wire appended). Any other net that lost its wire is still listed as
touched. On the same copy:

::

   revb_2_cut: 5 wires that the repair took from nets with unchanged pins put back
   revb_2_cut: 6 touched nets, 0 of them only because they lost their wires
   revb_2_cut: 6 wires spliced, 0 of them of released nets, 0 touched nets unrouted

4. Checks against rev A
-----------------------

::

   kind         start   added removed resized   moved
   standard     84204       2       0       1       0
   fill        267669       4       1       3       0
   tap          15196       0       0       0       0
   macro           22       0       0       0       0
   revb_diff_changes 3 (added, resized and moved standard cells)
   revb_diff_nets_touched 691 (686 with a new wire)
   revb_diff_nets_kept 84841
   revb_diff_nets_changed_untouched 0
   revb_diff: PASS

   clock_diff: 3135 clock cells, 11018 sink pins, 0 flops off the clock network
   clock_diff: PASS, clock cells and flop clock drivers unchanged

Rev B's goal on changed cells is now 3% of run v8h's 84,204 standard
cells (2,526); it uses 3.

5. Whole sign-off
-----------------

``signoff run signoff/l3_lco_revb.toml -j 12 --record`` on the final GDS
(ECO scripts of commit fa88207; configuration of the working tree after
fe1f4f5, with rev B's pin file under ``[[rebuilt]]`` and the drc row gone
from ``signoff/pending``), 22 minutes:

::

   PASS  frozen       8 of 8 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  rebuilt      1 of 1 items passed
   SIGNOFF PASS l3_lco_revb: 30 passed; not applicable: antenna, levels, faults, record

Every check line is in ``revb_v8h_signoff.txt``; the figures are
``signoff.csv``'s rows l3_lco_revb: setup +9.9 ps, hold +6.1 ps,
eco_cell_changes 3, power 111.1 mW, cell area 11,770 um2. From its report:
static drop 1.99% on VDD and 1.98% on VSS, port skew of core_clk 18.9 ps
at SS, 20.8 ps at TT and 22.8 ps at FF against 58.8 ps, clock pin slew
51.4 ps at TT against 60 ps.

The run before it, on the same GDS with the drc row still in
``signoff/pending``, ended SIGNOFF FAIL on drc alone: the deck found
nothing under that row ("remove the row"), so rev B on run v5's
corner-spacing misses are gone from the deck as from the router.

6. Own checks and views
-----------------------

``make revb-own-checks`` (rev A's results held with ``make -o``):

::

   south_ports: rev b, 1285 ports, distances not judged, 0 under 0 ps of slack
   south_ports_worst_distance_um 64.2 (south_victim_slot[1])
   south_ports_worst_slack_ps 14.5 (south_lco_rx_class[1])
   slvt_share_pct 9.3            (84,206 cells counted)
   outline: 0 failed
   clock_skew_ps slow 62.2
   clock_skew_ps fast 72.4
   scan_shift: PASS: 17 passed, 0 failed

``make revb-check-cases`` rejected all five damaged inputs: the moved clock
buffer (clock diff), the wrong-way wire (cut check, ``FAIL 5 markers``,
with the re-check of section 2 in place), the two damaged baseline reports
and the net rerouted outside the touched list (revb_diff).

``make views VIEWS_REVISION=b VIEWS_DB=build/flow/results/asap7/l3_lco/revb``
built rev B's views, and their check passed 18 of 18: SDC check at SS
+9.9 ps of setup and +6.4 ps of hold in func, every clock-to-output and
insertion delay falling from SS to TT to FF, each corner's model from a
session of its own. Rev A's views of run v8h passed the same 18.

7. Picture and what was not done
--------------------------------

``revb_v8h_routed.png`` is rev B's GDS (``flow/image_routed.py``). Rev B
was not run from a clean checkout: rev A's results were those of run v8h,
held with ``make -o``. The first step's database comes from the make run
after the check's change (section 2), everything from the repair on from
one later ``make revb-gds`` at 4 threads; earlier tries of the second step
(one of them a sub-make of its check at 2 threads, stopped by the kernel)
left nothing in the final database. The check rounds in full context were
not needed and did not run to an end.
