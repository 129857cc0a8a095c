.. ----------------------------------------------------------------------------
.. v9.rst  Layout of the RTL of commit b802d72, rev A
.. ----------------------------------------------------------------------------

==================================================
Run v9: layout of the RTL of commit b802d72, rev A
==================================================

Run v9 builds rev A from an empty build folder with the RTL of commit
b802d72 (which commit 959a235 keeps) and the flow of run v8h unchanged, at
12 threads. Bench and mutation runs at 3 threads
shared the machine until synthesis and placement had ended. The RTL
changes on run v8h's are six mends: an eighth response queue
entry, install beats held behind untaken INSTALLED answers (about 190 flops
and nine 15-bit compares), the REFUSE and cancel races of the castout
tracker (8 flops), the reinstall state, and the drain's held start in the
arbiter. The SDC's shift branch no longer holds ``scan_en``, which changes
sign-off's shift mode only. The flow's own mode is as before, so the flow
times and repairs what it did in run v8h.

1. Stages
---------

::

   synthesis              73,214 cells (72,087 on commit 3c0dba6), 67,339 um2
   floorplan to place     design area 69,229 um2, 53% utilization
   clock tree             slow setup +30.1 ps, hold +11.6 ps; fast hold +3.3 ps
   global route           0 overflow on M2 to M7; setup +48.9 ps, hold -52.1 ps
                          (hold is repaired by the ECO on the extracted route)
   detailed route         42,635 markers after the first pass (release run
                          42,025), then 9,481, 7,503, 285, 25, 2, 2 and 0
                          after eight passes; 3 h 43 min, 34 GB
   detailed route timing  extracted, both corners: setup -24.3 ps (TNS
                          -113.4 ps), hold -40.3 ps, least south port
                          setup slack 246.4 ps (south_lco_rx_class[0]);
                          the ECO's repair is to fix these

Setup at global route is within 1.2 ps of run v8's (+50.1 ps there), and
hold 9 ps worse (-43.0 ps there). The detailed route took 3 h 43 min
against the release run's 91 minutes for the same flow, most of it in its
first three passes (the first alone 57 minutes), with about ten cores busy
throughout. Why it ran so much slower was not found.

2. Early sign-off of the shift mode
-----------------------------------

A placement of the same flow in a variant of its own, with the SDC of
commit fec51b0 and the RTL before the mends, passed ``signoff run --early``: sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3. With ``scan_en`` free in shift the run timed 60,269
endpoints against 49,572 in the release run's whole sign-off, and counted
11 exceptions (12 before, the case analysis on ``scan_en`` in shift being
the one gone).

The skew plan on the extracted route (``clock_plan.log``) found 126.7 ps
of core-domain skew at SS and 129.4 ps at FF, and plans 23 delay buffers
for 73.4 ps and 79.1 ps against the 80 ps limit and the plan's target of
66 ps. Run v8's plan left 62.2 and 72.6 ps, so the fast corner has little
room this time.

3. ECO on the routed database
-----------------------------

The ECO's repair (``5_2_eco_repair.log``) started from the extracted
detailed route at setup -24.32 ps (TNS -113.44 ps) and hold -40.30 ps,
with 15 pins over the 320 ps slew limit. It inserted the skew plan's 23
delay buffers and repaired to +10.29 ps setup and +10.00 ps hold on its
own estimate; 2,926 nets had changed pins. The route of every net then
took about 4 h, with 43,493 markers after the first pass and 0 after the
last (``eco: 0 markers after the detailed route``).

The swap stage first stopped (``Error: eco_swap.tcl, 115 invalid command
name "NULL"``) at the fifth of 13 slew drivers: the timer's full name of
``u_pipe.install_drops[10]$_SDFF_PN0_`` drops the escapes of the database's
name, so ``findInst`` found nothing. Commit d95e6b4 looks drivers up by
their database name, and the stage was run again from the routed database.
On the extraction of the ECO's route it read setup -72.72 ps (TNS
-940.82 ps) and hold -14.19 ps, made 29 setup swaps and 227 hold swaps
(256 in all, one with other pin shapes), and left::

   eco: after the swaps
   worst slack max 2.19
   worst slack min -5.48
   eco: 227 hold swaps, 137 endpoints still under 6 ps

Twelve endpoints stay below 0 ps of hold in the flow's timing, the worst
``u_stage.u_rx_queue.gen_entry[2].u_data.q[97]$_DFF_P_/D`` at -5.48 ps.
39 pins stay over the 320 ps slew limit at SS (17 at FF), and no swap
within a cell's outline clears any of them; the worst is
``u_pipe.decide_same_set_prev$_DFF_P_/D`` at 513.6 ps, then inputs driven
by the repair's wire buffers (BUFx2) and hold buffers (HB4xp67), and a run
of AND inputs ``_0838xx_/A2`` up to 9 ps over. The repair's estimate did
not foresee these wires. Final and GDS were written (``6_final.gds``).

4. Not run yet
--------------

Neither whole sign-off nor the project's own checks have run on this
layout, and the rev B ECO has not run. With 39 pins over the slew limit
and hold below 0 ps in the flow's timing, rev A is expected to fail
sign-off's electrical and slack checks; the slew drivers need sizing
beyond their outline or new buffers in a cut route, and the hold
endpoints another round, before sign-off. ``make signoff`` resumes from
the saved GDS while the build folder stands.

The picture ``v9_routed.png`` is this run's rev A GDS after the ECO
(``flow/image_routed.py``), M2 to M7 with rails and straps.
