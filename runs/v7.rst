.. ----------------------------------------------------------------------------
.. v7.rst  Run v7 of l3_lco: VSS straps beside VDD, skew ECO in the ECO
.. ----------------------------------------------------------------------------

=============
Run v7
=============

Run v7 rebuilds rev A from an empty build folder, since the machine's cache
was empty again at the start of the session. It started with ``make gds
FLOW_THREADS=12`` from flow commit ff790a8 (RTL cbd1f84); the rule fix of
commit a418365 came in after the detailed route (section 3). Against run v6
it changes two things:

- the power grid: on M8 and M9 each VSS strap runs 1.0 um beside its VDD
  strap (``flow/pdn.tcl``; the cause is in runs/ir_vss.rst);
- the skew ECO: ``flow/clock_plan.py`` plans on the extracted arrivals of
  the detailed route, and ``flow/eco.tcl`` makes the plan's edits
  (``flow/clock_edits.tcl``) before its hold, slew and setup repair, so that
  one cut route takes the clock edits and the repair together. The steps
  clock_1 and clock_2 of run v6's flow, each with a cut route of its own,
  are gone.

This record is written while the run goes on and says how far it got.

1. Synthesis to detailed route
------------------------------

The new grid moves only the M8 and M9 straps of VSS and the V7 and V8
arrays under them. On the floorplan the VSS straps lie at
x = 14.01 + 12.5n um on M9 (40 straps) and y = 14.01 + 12.5n um on M8 (20),
each 1.0 um from its VDD strap, which kept its place (41 on M9, 20 on M8).
No signal routes above M7, and every stage up to the detailed route gave
run v4's and run v6's figures: the balancing step ended at
``sinks 603.5 to 659.1 ps (skew 55.5)`` and the detailed route counted the
same markers in each of its eight passes:

::

   [INFO DRT-0199]   Number of violations = 42025.
   [INFO DRT-0199]   Number of violations = 9224.
   [INFO DRT-0199]   Number of violations = 7618.
   [INFO DRT-0199]   Number of violations = 368.
   [INFO DRT-0199]   Number of violations = 45.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 10.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 14:14:13, elapsed time = 01:23:39, memory = 26148.75 (MB), peak = 32588.49 (MB)

This machine was faster than run v6's: synthesis to the end of the global
route took 31 minutes (51 in run v6) and the detailed route 1 h 24 min
(3 h 44 min in run v6, 2 h 11 min in run v4), at the same 12 threads.

2. Skew plan on the detailed route
----------------------------------

The route's extraction (``5_2_drt.spef``) gave the ECO's starting point,
-4.65 ps of setup and -35.70 ps of hold over both corners (run v6: -4.99
and -35.66). The arrivals of every clock cell and sink at SS and FF went to
``flow/clock_plan.py`` with a target of 66 ps:

::

   clock_plan: delay of BUFx4_ASAP7_75t_L 33.6 ps slow, 18.8 ps fast (median of 467 in the tree)
   clock_plan: slow skew 96.3 ps now, 65.5 ps planned (647.4 to 712.9)
   clock_plan: fast skew 106.1 ps now, 65.9 ps planned (412.4 to 478.3)
   clock_plan: 6 delay buffers removed, 32 inserted

The first attempt of this stage stopped: the ECO's rule named the plan in
its prerequisites before the variable that holds the plan's name was set,
so make never built the plan, and ``flow/eco.tcl`` stopped on the missing
file. Commit a418365 sets the name ahead of the rule.

3. ECO: clock edits and repair
------------------------------

``flow/eco.tcl`` made the 38 edits inside the incremental global route,
then repaired slew, hold, setup and slew again:

::

   clock_edits: 6 delay buffers removed
   clock_edits: 32 delay buffers inserted
   eco: after the clock edits, edited nets estimated
   worst slack max -10.37
   worst slack min -34.69
   [INFO RSZ-0038] Inserted 12 buffers in 13 nets.
   [INFO RSZ-0032] Inserted 792 hold buffers.
   [INFO RSZ-0051] Resized 6 instances: 2 up, 0 up match, 0 down, 4 VT
   [INFO RSZ-0034] Found 2 slew violations.
   eco: after the repair, extracted and estimated
   worst slack max 11.63
   worst slack min 10.00
   eco: 1657 nets with changed pins, 1697 nets without wires
   eco: 6 nets removed by the edits

The repair took 5.5 minutes and put in 792 hold cells (920 in run v6 with
the tree as built).

4. The cut and its check
------------------------

The 1,657 changed nets were routed in a cut over the whole die (3,442
window tiles, 82,596 held nets), which ended its seven passes at 69 markers
(19 minutes at 12 threads); the release pass took 56 held nets into a
second cut of 1,713 nets, which ended at 27 markers:

::

   eco_cut_pass1.def: detailed route, 1119 s, 69 markers
   release_nets: 69 markers, 56 fixed nets released
   [INFO DRT-0199]   Number of violations = 931.   (second cut, first pass)
   [INFO DRT-0199]   Number of violations = 27.    (second cut, seventh pass)

The check in full context over the spliced database found 1,355 markers in
201 s. The same check over run v7's detailed route before the ECO, which
the router had finished at 0 markers, found 1,110, in the same box:

::

   cut_check: 1110 markers in (0.000 0.000) (500.228 260.280) um, 588 s   (5_2_drt.odb, 3 threads)
     Lef58EolKeepOut M2 337, M3 232, M4 70, M5 55
     Metal Spacing M2 87, M3 45, M4 6, M5 12
     Corner Spacing M2 55, M3 61, M4 10, M5 4
     Lef58SpacingEndOfLine M2 28, M3 20, M4 20, M5 18
     Min Width M2 12, M3 33, M4 3, M5 2

Every one of the 1,110 lies within 0.06 um of a line of the check's
3.99 um tiling (seven global-route cells of 0.57 um), where the sign-off's
routing check says that a bare ``drt::check_drc`` reports false markers.
The first version of the check counted them all and sent 886 nets, 758 of
them held nets, to the next round. ``eco/cut_check.tcl`` now reads a
baseline, the same check over the whole die on the step's base database,
and counts a marker of the same type, layer and box apart:

::

   cut_check: baseline of 1110 markers over the die, 210 s
   cut_check: 1355 markers in (0.000 0.000) (500.228 260.280) um, 201 s, 1099 of them in the baseline
   cut_check: 256 markers not in the baseline
   cut_check: 366 nets go to eco_cut_r1, 238 of them held nets released

Of the 256 new markers, 200 lie away from the tile lines: 184 corner
spacing on M2, M3 and M4 (the misses that the cut cannot see, as in rev B),
10 shorts, and a few metal spacing and end-of-line markers.

5. Rounds
---------

The first round was routed as a cut of its own, as the flow then did: the
366 nets lost their wires, the cut ended its seven passes at 80 markers
(31 minutes), released 43 held nets into a second cut (69 markers at its
seventh pass), and the check then found 503 new markers, twice the first
count:

::

   eco_cut_r1_pass1.def: detailed route, 1852 s, 80 markers
   release_nets: 80 markers, 43 fixed nets released
   cut_check: 1588 markers in (12.555 0.000) (493.555 155.401) um, 198 s, 1085 of them in the baseline
   cut_check: 503 markers not in the baseline
   cut_check: 515 nets go to eco_cut_r2, 365 of them held nets released

381 of them lie away from the tile lines, 322 of those corner spacing. Each
released net is routed beside new held nets, whose corner spacing the cut
again cannot see, so the rounds as cuts diverge, and the run was stopped
there. A round moves no cell, and runs v3 and v4 had shown that a route in
full context with only wires removed stays small (runs/v5.rst, section 1),
so rounds are now routed in full context (``eco/cut_round.tcl``), where
every other net is a regular routed net.

The first round in full context started from the database that the check
had written (366 nets without wires, 378 counting nets that had none
before). Its first pass stood at 3,807 markers at 80% of the die after 18
minutes, and then stopped:

::

   cut_round: eco_cut_r1, 378 nets without wires
       Completing 80% with 3807 violations.
   [ERROR DRT-1231] Pin u_pipe.gen_way\[5\].u_way.decide_corrected$_DFF_P_/SE does not have access point

The pin is the scan enable of a way flop, on a net that the round had not
touched; the kit's notes in the sign-off's help describe the same stop and
its cure, to remove that net's wires too. The rule of a round now reads the
pin from the log, lists it in ``eco_cut_r1_access.txt`` and runs the round
again, at most four times; ``eco/cut_round.tcl`` removes the wires of the
listed pins' nets (here ``net32653``) and counts them among the round's
rerouted nets for the wire check.

Run again by hand with the pin listed, the round passed that point and
ended its first pass at 4,734 markers in 23 minutes and its second at 1,175
twenty minutes later; its third pass was running when this record was
written:

::

   cut_round: pin u_pipe.gen_way\[5\].u_way.decide_corrected$_DFF_P_/SE without access point, wires of net32653 removed
   cut_round: eco_cut_r1, 379 nets without wires
   [INFO DRT-0199]   Number of violations = 4734.
   [INFO DRT-0199]   Number of violations = 1175.

The count of the first pass is far above the fewer than 100 that run v4's
probe saw with 40 nets' wires removed.

In the next session the round was started again by its make rule, now
with the router's own limit of 64 passes (``CUT_ROUND_ITERATIONS`` in
``eco/eco.mk``; six would have handed 1,175 markers to a second round that
starts over from a full first pass) and with the access list kept when it
is newer than the round's database. It repeated the hand-run round marker
for marker (4,734, then 1,175), and then stopped a second time, early in
its third pass, on another pin of a net that the round had not touched:

::

   [INFO DRT-0199]   Number of violations = 1175.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 10% with 1175 violations.
       Completing 20% with 1167 violations.
       Completing 30% with 1134 violations.
   [ERROR DRT-1231] Pin u_stage.u_install_data.q\[70\]$_DFF_P_/SI does not have access point
   eco: u_stage.u_install_data.q\[70\]$_DFF_P_/SI without access point, round eco_cut_r1 again

The pin is the scan input of an install-data port register in the south
strip. The rule's retry started the round a third time with both pins'
nets (``net32653``, ``net36505``) without wires; its first pass again
stood at 3,813 markers at 80% of the die after 17 minutes. What the two
stops show:

- A round in full context is not small. Each pass works over the whole
  die (22 and 21 minutes for the first two, 30 to 32 GB, as much as the
  first detailed route), so it costs a full route's passes while it keeps
  most wires.
- The router stops on pins of nets that it rips up in its later passes,
  not only on the nets it was given. Its pin access is worked out at the
  start for the pins it must reach, and a net that had wires and is ripped
  up later may have a pin without an access point. Each stop costs the
  first two passes again (45 minutes), and nothing bounds how many there
  are.

The round was stopped in its third start, and the ECO's route set to
``all`` (``flow/config.mk``): every signal net's wires removed after the
repair and routed again from its guides, as in run v5. It is not an ECO in
fact; the cut, its check and the rounds stay in the flow for rev B, whose
rounds meet the same stop.

6. The ECO's route: every net again
-----------------------------------

With ``LCO_ECO_REROUTE = all`` the ECO's make rule ran the repair again
from the detailed route (the same 32 clock edits, 12 slew buffers and 792
hold cells as in section 3) and then ``flow/eco_route.tcl``, which removed
the wires of all 83,833 routed signal nets and routed them from their
guides with the router's own limit of 64 passes. It ended at 0 markers
after 14 passes, in 1 h 32 min at 12 threads (peak 31.6 GB); the first
detailed route had taken 8 passes and 1 h 24 min:

::

   markers per pass, ECO route:   41741 9350 7289 384 40 23 18 17 14 14 6 2 2 0
   markers per pass, first route: 42025 9224 7618 368 45 10 10 0
   eco: 0 markers after the detailed route
   eco: of the nets with unchanged pins, 33258 kept their wires and 50587 were rerouted; 0 nets are open

33,258 nets whose pins the repair left alone came out with the same wires
entry for entry (short nets in the same guides); the other 50,587 moved.

7. Swaps, final and GDS; skew measured
--------------------------------------

The swap stage read -69.96 ps of setup (28 endpoints) and -1.60 ps of hold
on the extracted full reroute, both corners loaded; six threshold-voltage
swaps took setup to +2.35 ps. Hold stays at -1.60 ps on this timing; the
swap stage does not repair hold. One swap changed pin shapes, so its two
nets were routed in a cut (step eco_fix: 0 markers) and checked in full
context against the whole-die baseline of the ECO's route:

::

   eco: 6 swaps made, 1 of them with other pin shapes; 85500 wires unchanged
   cut_check: baseline of 1280 markers over the die, 235 s
   cut_check: 0 markers not in the baseline
   cut_check: PASS, 0 markers in the baseline

Fill, the final report and the GDS followed (6_final.gds). The project's
core-domain skew check (``make clock-skew``) on run v7's final database
and its extraction:

::

   clock_skew_ps slow 62.2
   clock_skew_ps fast 72.6

Both are under the 80 ps limit (run v5: 94.7 and 100.4 ps), so the skew
plan made in the ECO's repair holds after a full reroute. The layout
picture is runs/v7_routed.png (``flow/image_routed.py`` on run v7's GDS).

The whole sign-off was not run on it. It was started behind ``make bumps
FLOW_THREADS=4``, and since every stage's stamp records the thread count,
that make began to rebuild rev A from synthesis; it was stopped after
placement. The build folder's synthesis and placement results are now
those of that partial rebuild, and the stamps name four threads, so the
next ``make`` at 12 threads rebuilds everything. The bump feed points were
then written from run v7's final database directly (``scripts/bumps.tcl``)
and match the committed signoff/bumps.toml.

8. Other checks of this session
-------------------------------

- The floorplan check (``make flow-check``) passed all its items on run
  v7's placed database, with the layers item reading supply straps on M1
  to M9.
- ``.ci/run`` passed on a clone of commit fe82008 with an empty HOME, in
  24 min 12 s at the lowest priority beside the round.
- The cut check's baseline was seen to refuse a missing report, a report
  with a stray line and a marker without its box
  (``tests/cases/cut_check_baseline``, run by hand; the cases join
  ``make revb-check-cases``, which needs rev B's database and did not run).
- The clock edits were tried on run v7's ``4_cts.odb`` before the ECO: a
  plan of one removal and a chain of two insertions in front of a clock
  gate changed the netlist as planned, and a plan that names a clock gate
  for removal was refused. The first try failed on the gate's name, whose
  escaped brackets Tcl's list parsing had dropped; plan lines are now split
  at white space.

9. Not done
-----------

- The whole sign-off of run v7 (rev A), so its setup, hold (-1.60 ps on
  the swap stage's timing), slew, IR drop of the new VSS grid, routing,
  DRC and LVS are not judged.
- Rev B was not run again on run v7.
- The README's table of targets remains run v5's, except core-domain skew,
  which is given for run v7 beside it.
