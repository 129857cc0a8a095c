.. ----------------------------------------------------------------------------
.. v5.rst  Closure run v5 of l3_lco: the full ECO on run v4's route
.. ----------------------------------------------------------------------------

=============
Run v5
=============

Run v5 is run v4 from its detailed route on, with the full ECO in place of
the swap ECO. Synthesis, floorplan, placement, clock tree, global route and
the first detailed route are run v4's own (RTL commit cbd1f84, flow commit
f5872cd); their results were copied into the variant folder, and the
stamps of every stage up to the route equalled v4's, so none of them ran
again. The ECO stages ran with ``make gds FLOW_VARIANT=v5 FLOW_ECO=full
FLOW_THREADS=12`` from flow commit 2090e98 (the repair and its route were
started from the same scripts before that commit; the swaps and the cut
route of section 4 ran again from 2090e98 and cefc12b).

1. Why the route of the changed nets ran away
---------------------------------------------

Runs v3 and v4 showed the same thing three times (runs/v4.rst, section 6):
once the repair had added or changed cells, the detailed route of a routed
database rose to 834,116 to 1.9 million markers within a fifth of its first
pass, while the same route with 40 nets' wires removed and no cell changed
stayed under 100.

The router's source (``FlexDR::main`` and ``FlexDRWorker::canRipup`` in
OpenROAD's drt) shows that a design in which any net has wires is routed in
an incremental mode: in the first three passes only nets without wires are
routed, and a net that keeps its wires may not be ripped up. New and moved
cells need pin access under wires that then cannot move, so their nets are
routed through them, and the markers cannot be cleared before the fourth
pass. With only wires removed, each net finds its own freed tracks. This
explains the difference in kind; the size of the count was not explained
further, and no probe isolated it. The guides were checked: every net that
kept its wires still had exactly its global-route guides (78,707 of 78,707
compared), so stale guides were not the cause.

Two ways follow from this. Every net can be routed again from its guides
after the repair (``LCO_ECO_REROUTE = all`` in ``flow/config.mk``), at the
cost of a full detailed route; or the changed nets can be routed alone in a
cut of the layout in which every other net is a fixed special net, and
spliced back (``eco/eco.mk``, the method of rev B). Run v5 used the first
for the repair's 1,887 nets and the second for the swap stage (section 4).

2. Repair on the extracted route
--------------------------------

``flow/eco.tcl`` extracted run v4's route (-4.99 ps setup, -35.66 ps hold on
the flow's corners) and repaired it with margins of 10 ps for setup and
hold and 10% for slew and capacitance, the hold repair with the HB delay
cells unlocked:

::

   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
   [INFO RSZ-0046] Found 823 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 920 hold buffers.
   [INFO RSZ-0051] Resized 1 instances: 0 up, 0 up match, 0 down, 1 VT
   eco: after the repair, extracted and estimated
   worst slack max 11.73
   worst slack min 10.00
   eco: 1857 nets with changed pins, 1887 nets without wires

The hold repair began at the scan input of a receive port register
(``u_stage.rx_port_data[240]/SI``, -35.7 ps) and went on through the line
buffers' write data (``u_obuf``, ``u_ibuf``) and further scan inputs.
With run v4's 5 ps margin the same repair had put in 396 cells; the 10 ps
margin was chosen because every wire would move in the route after it.

3. Detailed route of every net
------------------------------

``flow/eco_route.tcl`` removed the wires of all 83,744 routed signal nets and
routed the block again from its guides, at 12 threads:

::

   pass        0      1      2     3    4   5   6   7   8
   markers 42,209  9,193  7,303   335   43   7   6   6   0
   eco: 0 markers after the detailed route
   eco: of the nets with unchanged pins, 0 kept their wires and 83746 were rerouted; 0 nets are open

It took 2 h 6 min with a peak of 32.0 GB, as run v4's first route (2 h 11
min, 42,025 markers after the first pass). The wire check of the stage
counts every net as rerouted, as it must in this mode.

4. Swaps, and the cell whose pins changed
-----------------------------------------

Extracted, the new route read:

::

   eco: before
   worst slack max -61.02
   worst slack min 5.80
   tns max -296.82

Hold kept 5.8 of its 10 ps margin. Setup lost 73 ps on 18 endpoints, all
behind one of the new delay cells: ``hold37863`` (HB4xp67) on the path to
``north_req_ready``, which the repair had placed with 11.7 ps of setup
slack on the global router's estimate of its two new nets. The swap
session, restricted to cells of the same footprint, replaced it with a
BUFx4 in SLVT:

::

   hold37863 HB4xp67_ASAP7_75t_R BUFx4_ASAP7_75t_SL
   eco: after the swaps
   worst slack max 15.06
   worst slack min 5.80
   tns max 0.00

The two cells share their outline but not their pin shapes (the BUFx4's
output pin reaches 0.165 um further west, its input 18 nm lower), so the
first GDS of this run carried wires that no longer met that cell's pins
exactly. ``flow/eco_apply.tcl`` now compares every swapped master's pin
shapes, and a swap that changes them sends its nets to the cut route of
``eco/eco.mk`` (step ``eco_fix``). The comparison was seen to fail once on
a bad pair: HB4xp67 against BUFx4 differ, while BUFx4 in RVT and SLVT,
HB4xp67 in RVT and SLVT, and DFFHQNx1 in LVT and RVT compare equal.

5. First whole sign-off, on the GDS after the first cut route
-------------------------------------------------------------

The whole sign-off of that GDS (one swap, two nets in the cut) passed hold
and setup at every corner in both modes; its slack check failed only on the
pending row for hold, under which nothing failed any more. Electrical
failed on two pins, both HB4xp67 cells that the hold repair had added after
its slew repair:

::

   fail slew/func/SS: 2 pins over; worst hold37549/Y 0.3745 ns (at most 0.32), hold37477/Y 0.3476 ns (at most 0.32)

The swap stage now also sizes each driver of a net over its slew limit
within its outline, among the timer's equivalent cells, keeping the one
that clears the limit with setup and hold met (``flow/eco_swap.tcl``). The
stage ran again on the same extracted route:

::

   eco: 2 pins over their slew limit, 2 drivers
   eco: hold37477 HB4xp67_ASAP7_75t_R -> BUFx4_ASAP7_75t_R, 1 pins over
   eco: hold37549 HB4xp67_ASAP7_75t_R -> BUFx4_ASAP7_75t_R, 0 pins over
   eco: after the swaps
   worst slack max 15.06
   worst slack min 5.80
   eco: 3 swaps made, 3 of them with other pin shapes; 85597 wires unchanged
   eco_fix: 6 touched nets, their wires removed
   eco_fix_pass1.def: detailed route, 63 s, 0 markers
   eco_fix: 6 wires spliced, 0 of them of released nets, 0 touched nets unrouted

The root of the two slew misses is the order in ``flow/eco.tcl``: its slew
repair runs before its hold repair. Moving a second slew repair after the
hold repair is the fix at the cause; it was not made in this run, since it
would have cost another full route.

6. Whole sign-off
-----------------

``signoff run signoff/l3_lco.toml -j 9 --record`` on the final GDS, with
``signoff/pending`` holding only the skew row (runs/v5_signoff.txt has
every check line):

::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   SIGNOFF PASS l3_lco: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its figures (runs/signoff.csv): setup +15.1 ps and hold +3.8 ps over every
corner and mode, clock pin slew 51.9 ps at TT, core clock port skew 30.5 ps
at SS (31.9 ps at FF), static drop VDD 1.99% and VSS 2.90%, power 111.0 mW,
cell area 11,780 um2, wire 1.343 m. The first whole sign-off of this run,
on the GDS of section 4 before the slew sizing, had failed only on the two
slew pins and on the pending hold row under which nothing failed.

7. Own checks
-------------

``make own-signoff-checks`` on the final database:

=============== ================================================ ========
Check           Result                                           State
=============== ================================================ ========
scan_shift      17 of 17 on the final netlist (84,327 cells,     pass
                10,982 scan flops, 1,422 shift cycles)
four_state      no control output unknown after reset            pass
clock_skew      94.7 ps at SS (629.0 to 723.7 ps), 100.4 ps at   fail,
                FF (393.4 to 493.7 ps), limit 80 ps              pending
slvt_share      9.3% of 84,305 cells                             pass
outline         aspect, stored and starting utilization 52.42%   pass
south_ports     1,285 ports, registers within 5.0 um, least      pass
                slack 182.5 ps (south_lco_rx_class[1]) at 470 ps
=============== ================================================ ========

The least south port slack fell from 267.2 ps (run v4) to 182.5 ps: the
hold repair's delay cells on the south input paths take it. The tree is run
v4's, so skew is as it was within 2 ps.

8. Not done
-----------

- Core-domain skew stays open (section 7); the tree was not built again.
- ``flow/eco.tcl`` repairs slew before hold; the order is to be changed
  with the next full run (section 5).
- The full reroute costs two hours; the cut route served the swap stage in
  about a minute a pass, and was not tried for the 1,887 nets of the
  repair itself.
