.. ----------------------------------------------------------------------------
.. route_449111b.rst  First full pass to GDS and whole sign-off
.. ----------------------------------------------------------------------------

================================================
Run: route_449111b (First Full Pass, Rev A)
================================================

The frozen RTL of commit 449111b went through synthesis, scan flops, the
floorplan, placement at a density of 0.45 and the clock tree with 8 threads
(flow of commit 449111b), then global routing by the project's own stage and
detailed routing at 14 threads (flow of commit 0163a07, stages
run by ORFS's make directly so that the earlier stages were kept).

1. Placement
------------

==================================  ==================
Figure                              Value
==================================  ==================
Global placement                    14 minutes
Worst setup slack (func, SS)        -14.8 ps
Total negative slack                -15.5 ps
Worst hold slack                    +12.4 ps
Placer overflow                     2.64% of tiles
Chains                              17, core 584 to 585 flops, ring 126
Floorplan check                     every item passes
==================================  ==================

The worst path runs into ``decide_equal`` of way 15, which the fix for
the install-then-evict fault (the younger operation's compare from a
register) lengthened. It stays inside the 59 ps that placement may miss by.

2. Clock tree
-------------

The tree has 1,225 buffers over 9,355 flops, 11 clock gates and the 26
macro clock pins, and hold repair after it added 4,984 buffers, most on the
macros' data inputs. The flow's mode timed the reset bypass behind
``scan_mode`` (``core_rst_n`` straight to 9,000 flops at the core period):
repair reported -361 ps there and gave up on it.

::

   cts slow setup   -361.4 ps  TNS  -344487.9 ps  hold     13.5 ps
   cts fast setup     -8.2 ps  TNS      -79.9 ps  hold     10.0 ps

Timed in mode ``func`` (``scripts/stage_timing.tcl``, placement
parasitics), the same database gives -121.9 ps and -1,634.6 ps of TNS, all
on ``u_pipe.alloc_addr``. Core-domain skew (``scripts/clock_skew.tcl``,
placement parasitics, SS) is 223.8 ps: flops 462.4 to 640.6 ps, macro
clock pins 543.8 to 686.1 ps, clock gates apart at 270.8 to 370.3 ps.

3. Global route
---------------

Global routing overflowed in the middle of the south band. The map below
adds up the overflow of a pass that was stopped after five of its extra
iterations, in cells of 50 x 25 um (x to the right, y upward). Nearly all of
it is horizontal.

::

     y\x  0    50   100  150  200  250  300  350
   125    0     0     0     6    26   225     0     0
   100    0     0     0     0   489  1114    45     0
    75    0     0     0     5  1175  2595   318     0
    50    0     0    25     0  2749  3419   619     0
    25    0     0    16     1  2094  2870   188     0
     0    0     0     6     0  1972  2722    34     1

The final pass gave this per layer:

::

   Layer  Resource  Demand  Usage   Overflow
   M2     2082293   507556  24.37%  17623
   M4     2005480   483230  24.10%  40378
   M6     2176124   568731  26.14%   2926
   M3, M5, M7 (vertical)    17.7%, 6.0%, 0.3%  12 in all

The vertical layers are nearly free while the horizontal ones overflow
between x = 200 and 350 um, where the four LRU register files stand in the
middle of the south band with the logic of the decide stage and the line
staging packed around them. Over the macros only M5 to M7 are free, so
horizontal traffic across that column has M6 alone. The extra iterations
of the router did not reduce it; at 0.35 density the trial variant
overflowed the same way. The next floorplan must open that column: the LRU
banks moved to the ends of the band or laid along the port strip.

ORFS's global-route stage then failed twice on the overflow (GRT-0116 in the
incremental route after power recovery, and EST-0005 after an allowed
incremental route). The stage was replaced by ``flow/global_route.tcl``: one
pass with the overflow allowed, antenna check, guides and database. No
timing repair runs after the tree's.

4. Detailed route
-----------------

The detailed router started on the guides of section 3. Its progress lines
in the first pass show where the overflow lands:

::

   Completing 20% with 20410 violations.
   Completing 40% with 75520 violations.
   Completing 60% with 110246 violations.
   Completing 80% with 159063 violations.
   Completing 100% with 204356 violations.
   [INFO DRT-0199]   Number of violations = 214704.

The first pass took 68 minutes at 14 threads, most of it in the congested
column. The end-iteration setting counts passes from 0, so a second pass
began, and it was stopped after four minutes. This run therefore produced
no routed database, no GDS and no sign-off run of its own. The tree's
database (``4_cts.odb``) and the global route (``5_1_grt.odb``) are kept,
and the next run starts from the floorplan change of section 6.

5. Checks on the tree's database
--------------------------------

==========================================  =========================================
Check                                       Result
==========================================  =========================================
Scan shift simulation (tree's netlist)      17 of 17 chains, 79,435 cells, 292 s
South port registers                        1,139 of 1,285 ports beyond 10 um
                                            (410.1 um worst), 5 under 150 ps
                                            (worst -22.3 ps, ``south_victim_valid``)
Core-domain skew, SS, placement parasitics  223.8 ps (flops 178.2 ps)
sign-off size, structure, crossings,        pass (``-D stage=4_cts``)
equiv, gatesim
sign-off rtl                                fail: 296 RTL registers without a
                                            partner, cause not found
sign-off early (placed database)            lock, placement, sdc, constrained and
                                            exceptions pass
==========================================  =========================================

Nothing here was judged on a routed database: the whole sign-off run, the
skew on extracted parasitics, drop, DRC and LVS are still to come.

6. Changes for the next run
---------------------------

* The LRU register files out of the middle of the south band, so that
  horizontal wires can cross the column between x = 200 and 350 um below
  M6 (floorplan; the floorplan check's ``lru_banks`` item follows).
* ``scan_mode`` held low in the flow's own mode (commit 10f8a09), so that
  repair after the tree works on the func paths.
* Setup repair after global routing again, once the overflow is gone.
