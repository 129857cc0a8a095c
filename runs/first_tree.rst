.. ----------------------------------------------------------------------------
.. first_tree.rst  Scan flops, first clock tree and global route attempt
.. ----------------------------------------------------------------------------

==================================================
Run: first_tree (Scan Flops, Clock Tree, Global Route)
==================================================

The flow of commit 7b98329 took the RTL of commit 25a5bc1 with scan flops
(9,411 swapped before the outline, 17 chains stitched after the placement
without ports) through global placement, repair, the clock tree and into
global routing, with 8 threads. ``first_tree_place_7b98329.png`` is its
globally placed design.

1. Placement
------------

Global placement took 18 minutes. Timed by ``scripts/stage_timing.tcl``
(func, SS, placement parasitics, ideal clock, derates and uncertainty):

==================================  ==================
Figure                              Value
==================================  ==================
Worst setup slack                   +55.9 ps
Total negative slack                0 ps
Worst hold slack                    +16.9 ps
Core                                510.2 x 255.4 um
Starting utilization                52.03%
Placer overflow                     2.72% of tiles
==================================  ==================

The south port check (``scripts/south_ports.tcl``) on the placed design of
run placement found every south port with at least 262.9 ps of setup slack,
but 836 of 1,286 ports with a register more than 10 um from the pin, up to
371 um for ``south_lco_rx_data``. The pin file spreads each wide bus over the
whole south edge, while its queue entries sit beside the line buffers.

2. Clock tree
-------------

The tree builder made 1,213 clock nets; the 26 macro clock pins were moved
onto leaf-level buffers afterwards. The flow's own timing after the tree
reported -309 ps and 7,144 failing endpoints, which the repair could not
reduce. The same database timed in mode ``func`` gave this:

::

   stage_timing func SS: setup -47.9 ps, TNS -136.9 ps, hold 12.7 ps
   u_pipe.alloc_younger$_DFF_P_/D              -47.89 (VIOLATED)
   u_stage.u_victim_queue...u_icg/ENA          -34.99 (VIOLATED)

The difference was ``scan_en``: left free in the flow's mode for hold
repair, it was also timed for setup at the core clock into 9,400 SE pins and
the clock gates' test enables, and repair spent itself there. Sign-off holds
it by case analysis in both modes. The flow's mode now takes the setup of
``scan_en`` and ``scan_mode`` out (``flow/l3_lco.sdc``), with the reason
written there.

Core-domain skew from ``scripts/clock_skew.tcl`` on this tree, placement
parasitics, was 353 ps at SS over flops, gates and macros. The flops alone
spread 112 ps (94 ps at FF). The tag macros came last, about 115 ps after
the flops' mean, because their clock pins sit at the top corner of each
macro, about 100 um from the way registers and from any leaf buffer. Two ways
of tapping each macro buffer higher up the tree were tried on this database
and set aside, because one tree level moved a macro by 50 to 235 ps and
loading upper nets moved the flops as well.

3. Global route
---------------

Global routing did not converge: after the first pass the router ran its
extra overflow iterations at about two minutes each and was stopped at the
ninth. The placed picture shows why. At a density of 0.60 the logic gathered
between the line buffers and into the middle tag channels, and the outer
channels and the corners of the core stayed empty.

4. Changes for the next run
---------------------------

* ``PLACE_DENSITY`` 0.45 in place of 0.60, with a trial at 0.35.
* Setup of ``scan_en`` and ``scan_mode`` out of the flow's repair.
* Every flop under a ``sync_cell`` kept off the chains: synthesis had named
  three second stages after the cell's output (``u_request_sync.q``), and the
  name pattern alone let them onto chains 10 and 16.
* The RTL faults of the three failing bench cases fixed, and the RTL made to
  compile in Icarus.
