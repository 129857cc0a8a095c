.. ----------------------------------------------------------------------------
.. v8.rst  Run v8 of l3_lco: run v7 again, with hold swaps
.. ----------------------------------------------------------------------------

=============
Run v8
=============

Run v8 rebuilds rev A from an empty build folder, since the machine's cache
was empty again at the start of the session. It started with ``make gds``
at 12 threads from commit db1b5cd, the commit of run v7's GDS, so every
stage up to the ECO's route runs the scripts of run v7. The swap stage
runs from commit 4cb1edb or later, which adds a hold repair by
threshold-voltage swaps (section 2).

This record is written while the run goes on and says how far it got.

1. Synthesis to detailed route
------------------------------

Synthesis to the end of the global route took 29 minutes. The balancing
step ended as in runs v4, v6 and v7, and the detailed route's first pass
counted run v7's markers:

::

   Clock balance: sink round 2, 0 groups delayed, 0 groups re-driven, sinks 603.5 to 659.1 ps (skew 55.5)

The detailed route counted run v7's markers in each of its eight passes
(42,025, 9,224, 7,618, 368, 45, 10, 10, 0) and took 1 h 32 min, with a
peak of 31.9 GB.

2. Hold swaps in the swap stage
-------------------------------

Run v7's swap stage left hold at -1.6 ps on its own timing (the extracted
full reroute, both corners), and run v5 lost 2.0 ps between the same
stage (5.8 ps) and the whole sign-off (3.8 ps), so run v7's route would
most likely miss hold in sign-off by about 3.6 ps. The swap stage
(``flow/eco_swap.tcl``) now slows, for each endpoint under 6 ps of hold
(``LCO_ECO_SWAP_HOLD_MARGIN``), the combinational cells of its worst hold
path to a slower flavour of the same cell (SLVT to LVT to RVT, one
outline), the cells with the most setup slack first. A swap stays only if
the endpoint gains, worst setup and hold do not fall, and no pin goes over
its slew or capacitance limit. The swaps join the stage's list, which
``flow/eco_apply.tcl`` makes on the routed database.

It was tried on run v8's clock-tree database with placement estimates and
a margin of 14 ps, to have endpoints to work on:

- The first try swapped a clock repeater. A path's pins run from the
  endpoint back through the launching register into the clock tree, so the
  list now stops at the launching register or an input port, and a cell on
  a clock net is skipped with a warning.
- The second try made 104 swaps on 868 endpoints in under five minutes,
  but worst hold fell from 7.63 to 0.86 ps between accepted swaps. A swap
  and its undo did not give back the first timing (9.84 ps before, 8.59 ps
  after, on one endpoint), since the swap dropped the estimated parasitics
  of the cell's nets. The stage therefore reads its extraction again before
  its last report.

On run v8's detailed route (5_2_drt, extracted as the swap stage extracts
it, both corners loaded), a swap and its undo gave back the first timing
exactly, by the timer's command and by the database's master swap alike,
so with extracted parasitics the stage judges each swap on true figures:

::

   probe cell place25323 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R on u_stage.u_ibuf.u_macro/wd_in[175]
   start:    hold -26.539 setup 266.700 | worst setup -4.645 hold -35.699
   rsz slow: hold -22.221 setup 251.003 | worst setup -4.645 hold -35.699
   rsz back: hold -26.539 setup 266.700 | worst setup -4.645 hold -35.699

The whole hold pass on the same database, before the ECO's hold repair
(worst hold -35.7 ps), made 310 swaps in 12 minutes and cleared 129 of
the 401 endpoints under 6 ps; the rest need more delay than a slower
flavour gives, which is the ECO's hold repair's work. Its figures in the
loop and after the extraction was read again were the same (setup
-4.65 ps, hold -35.70 ps, the worst endpoint being one that no swap
reaches).

3. ECO, swaps and GDS
---------------------

The ECO's repair and its route of every net repeated run v7: 792 hold
buffers on 753 endpoints, 32 clock delay buffers inserted and 6 removed by
the skew plan, then the route of all 83,833 signal nets in 1 h 31 min with
run v7's marker counts in each of its 14 passes (41,741 after the first,
0 after the last; 33,258 nets with unchanged pins kept their wires). The
swap stage read run v7's figures (setup -69.96 ps, hold -1.60 ps) and made
six setup swaps and two hold swaps:

::

   eco: 54 endpoints under 6 ps of hold
   eco: hold _128555_ AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_R, u_stage.u_pass_data.q[152]$_DFF_P_/D 5.70 -> 9.64 ps
   eco: hold _128497_ AO221x2_ASAP7_75t_L -> AO221x2_ASAP7_75t_R, u_stage.u_pass_data.q[162]$_DFF_P_/D 5.96 -> 10.78 ps
   eco: 2 hold swaps, 52 endpoints still under 6 ps
   eco: hold left u_pipe.gen_way[7].u_way.decide_tag[10]$_DFF_P_/SI -1.60 ps
   eco: hold left u_stage.u_victim_queue.gen_entry[1].u_data.q[176]$_DFF_P_/D -0.85 ps

The 52 endpoints left had no combinational cell that a slower flavour
could slow: the worst is a scan shift path from one register's output
straight to the next register's scan input, and the next a path through
one RVT inverter. The cell on the swap list with other pin shapes was cut
routed (step eco_fix), and the check in full context found 0 markers
beyond the ECO route's baseline of 1,280. Fill, the final report and the
GDS followed at 18:27, 4 h from the start.

4. Whole sign-off and own checks
--------------------------------

``signoff run signoff/l3_lco.toml -j 8 --record`` on run v8's GDS (34
minutes, beside the rev B ECO) ended SIGNOFF FAIL with 28 checks passing
and only slack failing, on hold:

::

   FAIL  slack        38 of 42 items passed, 344 s
           fail hold/func/SS: -0.000855 ns (at least 0), u_stage.victim_port_data[176]$_DFF_P_/QN to u_stage.u_victim_queue.gen_entry[1].u_data.q[176]$_DFF_P_/D; 5 of 24053 endpoints miss, by 0.001994 ns in all
           fail hold/func/FF: -0.001596 ns (at least 0), u_pipe.gen_way[7].u_way.decide_tag[9]$_DFF_P_/QN to u_pipe.gen_way[7].u_way.decide_tag[10]$_DFF_P_/SI; 2 of 24053 endpoints miss, by 0.002287 ns in all
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL l3_lco (not signed off): 28 passed; failed: slack

The sign-off's hold figures equal the swap stage's own to the picosecond,
so the 2.0 ps that run v5 lost between the two did not recur. Its other
figures (runs/signoff.csv):

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v5
     - Run v8
     - Limit
   * - Setup, SS
     - +15.1 ps
     - +2.4 ps
     - 0
   * - Hold, worst corner
     - +3.8 ps
     - -1.6 ps (FF, 2 endpoints), -0.9 ps (SS, 5 endpoints)
     - 0
   * - Static drop, VDD / VSS
     - 1.99% / 2.90%
     - 1.99% / 1.98%
     - 3%
   * - Port skew, worst corner
     - 31.9 ps
     - 23.3 ps
     - 58.8 ps
   * - Clock pin slew, TT
     - 51.9 ps
     - 51.4 ps
     - 60 ps
   * - Power
     - 111.0 mW
     - 111.0 mW
     - reported

The VSS straps beside their VDD straps (runs/ir_vss.rst) took the VSS
drop from 2.90% to 1.98%. ``make own-signoff-checks`` on run v8 passed all
six checks: scan shift, four-state, SLVT share, outline, south ports and
core-domain skew, the last at 62.2 ps at SS and 72.6 ps at FF (limit
80 ps), so the clock_skew row leaves signoff/pending. The layout picture
is runs/v8_routed.png.

5. Run v8h: the swap stage with the launching register
------------------------------------------------------

Both paths that failed are ones where no combinational cell can be
slowed: a scan shift path from ``decide_tag[9]``'s output straight to
``decide_tag[10]``'s scan input, and a victim port register through one
RVT inverter into the victim queue. The swap stage now counts the
launching register among the path's cells (its flavours share one layout).
On run v8's final database, the register ``decide_tag[9]`` in RVT took
that endpoint from -1.60 to +6.99 ps.

Run v8h is run v8 with that stage alone run again: run v8's results were
copied to the variant folder, and only the swap stage's stamp changed. (A
first copy also ran the ECO's repair again, since a change to
``eco/cut_round.tcl``, an input of the repair's stamp, had gone in; it was
stopped in its route, the change was taken back, and the folder was copied
anew.) The stage made six setup swaps and 22 hold swaps, most of them
registers from LVT to RVT:

::

   eco: 54 endpoints under 6 ps of hold
   eco: 22 hold swaps, 5 endpoints still under 6 ps
   eco: after the swaps
   worst slack max 2.35
   worst slack min 3.05

All 22 hold swaps were scan registers, SDFHx1 from LVT to RVT; the one
swap with other pin shapes (the HB4xp67 delay cell that becomes a BUFx4 in
SLVT, as in runs v5 and v7) was cut routed, and its check found 0 markers
beyond the baseline. Fill, the final report and the GDS followed at 19:28.
The results of run v8 were then kept as variant ``v8`` and run v8h's took
the ``base`` folder that sign-off reads.

6. Rev B on run v8
------------------

``make revb-gds REVB_THREADS=4`` ran on run v8's final database beside its
sign-off, with the cut now writing held rectangles with a shape type
(section 7). The first make stopped at once, since it was started beside
another make on rev A's stamps (the race noted in the README). Started
alone, its cut route of the 680 port nets took 441 s with 0 markers, and
the router's check in full context found 12 markers beyond the baseline
of rev A's database, where rev B on run v5 had 43 corner-spacing
violations in sign-off:

::

   cut_check: 190 markers in (9.101 0.000) (496.147 17.161) um, 106 s, 178 of them in the baseline
   cut_check: 12 markers not in the baseline
   cut_check: FAIL 12 markers

Three are corner spacing (for example ``south_victim_data[93]`` against
the held net ``net34586`` at 148.559, 3.978 um), three metal spacing and
six end-of-line keep-out, all on touched port nets in the strip. Its first
check round stopped at once, since ``eco/cut_round.tcl`` loads the global
route's SDC, which rev B's folder lacks. A fix that names rev A's final
SDC there was made and taken back in this session (section 5), and rev B
was not run further.

7. Why the cut missed corner spacing
------------------------------------

The cut route writes every held net as rectangles of a special net. The
router's reader turns each such rectangle into a centre line and, with no
shape type given, lengthens it by half its width at each end; the reader
of the database keeps the box as written. So in the cut each held wire was
9 nm longer at each end on M2 and M3, and a new wire's corner that sat
diagonally off a held wire's end was judged by side spacing, which it
met. ``eco/crop_def.py`` now gives each held rectangle a shape type, which
keeps the box exact. ``make cut-corner-case`` routes the check on one held
wire and one routed wire 5 nm off its end: the exact form gives one
corner-spacing marker and the lengthened form none, and the case was seen
to fail when the expected counts were swapped.

8. Not done
-----------

- Rev B was not signed off on run v8; its round's SDC and its 12 markers
  are open.
- The ECO's route is still 'all' (every net routed again), not an ECO in
  fact.
- Run v8 was not rebuilt from a clean checkout with ``make signoff``; its
  swap stage ran from later commits than its other stages, and run v8h is
  run v8's results with that stage run again.

9. Whole sign-off of run v8h
----------------------------

``signoff run signoff/l3_lco.toml -j 12 --record`` on run v8h's GDS took
21 minutes and ended SIGNOFF PASS with 29 checks passing
(runs/v8h_signoff.txt has every check line; runs/signoff.csv its figures).
``make own-signoff-checks`` on the same database passed all six checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run v8
     - Run v8h
     - Limit
   * - Setup, SS
     - +2.4 ps
     - +2.4 ps
     - 0
   * - Hold, SS / TT / FF
     - -0.9 / +4.2 / -1.6 ps
     - +3.1 / +9.0 / +6.0 ps
     - 0
   * - Port skew, core clock, worst corner
     - 23.3 ps
     - 23.3 ps (18.6 at SS, 23.3 at FF)
     - 58.8 ps
   * - Clock pin slew, TT
     - 51.4 ps
     - 51.4 ps
     - 60 ps
   * - Core-domain skew, SS / FF (own check)
     - 62.2 / 72.6 ps
     - 62.2 / 72.6 ps
     - 80 ps
   * - South ports, least slack at 470 ps (own check)
     - passed
     - 150.4 ps
     - 150 ps
   * - SLVT share (own check)
     - 9.3%
     - 9.3%
     - 35%

The register swaps changed neither skew figure at the resolution of the
checks. Rev B has not been redone on run v8h.
