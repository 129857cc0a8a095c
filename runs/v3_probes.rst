.. ----------------------------------------------------------------------------
.. v3_probes.rst  Causes of the run v3 sign-off misses
.. ----------------------------------------------------------------------------

===============================
Run v3 probes: causes and fixes
===============================

The whole sign-off of run v3 (runs/v3.rst, section 8) left setup, hold,
skew, port skew, clock pin slew, signal slew and the static drop on VSS
open, and the full ECO's detailed route had been stopped with its cause
unknown. Each class below was traced on run v3's own databases before the
closure run. The experiments wrote only to folders of their own.

1. Detailed route of the full ECO
---------------------------------

On the routed database of run v3 (``5_2_drt.odb``), the wires of 40 nets
were removed, the global route was opened and closed incrementally, and the
detailed router was started with the flow's arguments. Every net still had
the global route's guides (85,709 of 85,737 nets), and the router took the
whole block into its first pass, as the first route had:

::

   probe after read_db: nets 85737, with guides 85709, with wires 85709
   [INFO DRT-0184] Done with 415299 vertical wires in 19 frboxes and 307448 horizontal wires in 10 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:02:31, memory = 21582.24 (MB).
       Completing 20% with 29 violations.
       Completing 30% with 89 violations.
       elapsed time = 00:10:05, memory = 27640.62 (MB).

With the guides of every net that keeps its wires cleared, the same probe
assigned only 184 vertical and 138 horizontal wires. The full ECO was then
run that way on the same database (2,420 nets with changed pins, 2,810 nets
without wires after the repair), and its first pass showed 852,376 markers
at 20% and 32 GB, so it was stopped:

::

   eco: 2420 nets with changed pins, 2810 nets to route, 84051 keep their wires
   [INFO DRT-0184] Done with 19177 vertical wires in 19 frboxes and 15079 horizontal wires in 10 frboxes.
       Completing 20% with 852376 violations.
       elapsed time = 00:11:58, memory = 32207.36 (MB).

A net without guides but with wires is therefore not left alone by the
router. With every guide kept and no cell changed, the first pass costs as
much as a full route but its markers stay few, so ``flow/eco.tcl`` keeps
the guides. Why run v3's own full ECO reached 1.9 million markers with every
guide kept was not found here (runs/v4.rst, section 6, shows the same with
the repair's cell changes). Both probes were stopped during the first pass
to free memory for the closure run.

2. Setup: estimates against extraction
--------------------------------------

``make rc-correlation`` timed the 200 worst core-clock paths of run v3 on
its extracted parasitics and, pin for pin, on the global route's estimates
(``flow/rc_correlation.tcl``, ``scripts/rc_correlation.py``). Of the 99 ps
less slack that extraction gave on average, 93 ps lay in the data path. The
launch and capture clocks both arrived about 80 ps earlier on extraction,
and so nearly cancelled. The arcs that lost most were nets of 50 to 150 um
mostly on M6 and M4, whose extracted load exceeded the estimate by 30 to 45%.

``scripts/rc_fit.py`` fitted capacitance and resistance per um of each layer
to the extracted parasitics of the 16,834 signal nets of 20 um or more,
over their routed lengths by layer. The table gives the fit beside the
platform's settings.

====== ========== ========= ============ ======= ========== ============ =======
Layer  Routed um  Fit fF/um Platform     Ratio   Fit ohm/um Platform     Ratio
====== ========== ========= ============ ======= ========== ============ =======
M2        174,969   0.1883      0.1845    1.02      29.74       46.23     0.64
M3        215,985   0.1568      0.1540    1.02      31.24       36.33     0.86
M4        303,149   0.2226      0.1894    1.18      17.63       20.31     0.87
M5         83,726   0.1644      0.1716    0.96      18.19       19.30     0.94
M6        351,218   0.2105      0.1761    1.20      11.38       11.86     0.96
M7          5,922   0.1643      0.1470    1.12      11.40       12.53     0.91
====== ========== ========= ============ ======= ========== ============ =======

The capacitance fit has a median error of 9.0% per net. ``flow/parasitics.tcl``
now carries the fitted capacitance and keeps the platform's resistance,
which lies above the fit. The same 200 paths on the corrected estimates
compare as follows.

================================= ============ ==========
Extraction less estimate          Platform RC  Fitted C
================================= ============ ==========
Worst slack, estimate              -0.05 ps    -55.7 ps
Slack gap, mean                    -99.2 ps    -54.7 ps
Slack gap, median                  -96.8 ps    -52.8 ps
Slack gap, worst path             -153.7 ps    -97.6 ps
Data path delay, mean              +92.9 ps    +50.3 ps
================================= ============ ==========

The rest of the gap is wire delay: the routed nets are longer than the
global route's and couple more along the channels. The repair after the
tree therefore keeps 30 ps of setup margin and the one at the global route
50 ps, about the median that remains.

3. Static drop on VSS
---------------------

Sign-off's instance voltages, binned at 12.5 um, put the worst VSS drop on
the LRU macros at the band's ends (22.4 mV at LRU bank 1, 20.4 mV at LRU
bank 3, 20.0 mV at LRU bank 0), with cells around them at 16 to 20 mV. VDD
showed the same spots at 15.1 mV. The grid over LRU bank 1 (8.36 x 33.6 um)
had one core M5 strap of each supply, so 44 M4-to-M5 vias and 7 M5-to-M6
vias carried the macro's current for each supply. A macro grid over the
four LRU macros now puts eight M5 straps of each supply across them at a
1.08 um pitch. pdngen on run v3's floorplan gave the counts below.

=========================== ======== =========
Over LRU bank 1, per supply Run v3   New grid
=========================== ======== =========
M5 straps                       1        8
M4-to-M5 vias                  44      352
M5-to-M6 vias                   7       56
=========================== ======== =========

VSS also sits about 6 mV above VDD across the whole block, even directly
under its bumps (least drop 6.5 mV on VSS, 1.2 mV on VDD). Via counts of the
two supplies match on every layer, and the cause of this offset was not
found. The grid change addresses only the local peak.

4. Clock of the south strip
---------------------------

Synthesis gives each enable one clock gate. Eleven gates clock 256 registers
each: the transmit data and install data registers along the strip (x 22 to
482 um), the four victim queue entries (x 71 to 458 um), the four receive
queue entries and the pass-through data. The tree builder built one subtree
below each gate, whose leaves run 50 to 80 um along the strip, for example:

::

   clknet_leaf_0_u_stage.u_install_data.gated_clk   sinks 17 x 22.6..104.0 y 2.4..3.8
   clknet_leaf_14_u_stage.u_tx_data.gated_clk       sinks 14 x 49.1..129.0 y 2.2..3.2
   clknet_leaf_11_u_stage.u_install_data.gated_clk  sinks 16 x 339.6..419.3 y 2.2..2.4

These registers were the latest sinks, and most of the 326 hold misses at FF
were theirs or the line buffers' (victim queue 88, install data 40, transmit
data 35, line buffers 78). ``flow/clock_gates.tcl`` now splits every gate
before the tree into copies that each clock at most 24 registers of one
span, at their centre. Experiment ``exp_icg`` ran the tree stage on run v3's
placed database with the split, the HB delay cells in the hold repair and
the line buffers' added hold margin (``flow/post_cts.tcl``).

=================================== ============ ============
Tree stage on run v3's placement    Run v3       exp_icg
=================================== ============ ============
Clock gates                          11           121
Sinks after balancing (estimate)     619.0-684.1  619.2-656.9
Skew after balancing (estimate)      65.1 ps      37.7 ps
Clock pins over 60 ps at SS          13           8
Setup after repair                   met          +0.8 ps
Hold cells                           7,824        3,807
Hold cell area                       570.4 um2    386.7 um2
=================================== ============ ============

The hold cells of ``exp_icg`` are 3,744 HB4xp67 and 63 BUFx2. 2,622 of them
stand in the south strip (below y = 15 um), on the inputs' paths to their
port registers, and the other 1,185 in the band and channels. Whether the HB
cells' pins route clean is judged by the next detailed route.
