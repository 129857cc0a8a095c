.. ----------------------------------------------------------------------------
.. integration.rst  Hand-off views and integration notes of l3_lco
.. ----------------------------------------------------------------------------

=====================================
L3 Directory and Lateral Castout Unit
=====================================

Integration Notes
=================

1. Design
---------

``l3_lco`` is the directory and lateral castout unit of one L3 region,
hardened flat in ASAP7 for 850 MHz with 22 SRAM macros. The chip places
sixteen copies, each abutting its region's data array and fabric stop on
the south edge and the core's L2 on the north edge, with the register ring
and the test and clock ports on the west edge. The east edge has no pins.

The die is 516.672 x 260.280 um (134,479 um2), with the core at
512.352 x 255.960 um inside it. Two revisions are delivered. Rev A is the
routed database of run v10 (runs/v10.rst), which passes the whole sign-off
and the project's own checks. Rev B is an ECO on a copy of rev A's
database, which moves 685 pins along the south edge, routes their nets
again and times the south ports against a larger budget (Design
Specification, section 17; runs/v10.rst, sections 6 and 7); it passes the
whole sign-off and the project's own checks too. Both revisions have
the same ports, function, cells, clock tree and power grid; they differ in
the south pins' places and the wires of the port nets. Rev B's repair
changed no cell.

The views of both revisions were built from run v10 and its rev B ECO, and
the figures of sections 2.3 to 7 are theirs and those of run v10's whole
sign-off of rev A, unless a section names another run.

2. Views
--------

2.1 Contents
~~~~~~~~~~~~

``make views`` builds one revision's views from its routed database into
``build/views/REV/``. The database folder and the revision are variables,
so that rev B is built with the same rules:

::

   make views VIEWS_REVISION=a VIEWS_DB=<folder of 6_final.odb and 6_final.gds>
   make views VIEWS_REVISION=b VIEWS_DB=<folder of rev B's database> VIEWS_STEM=<its file stem>

Rev B's constraints take the 588 ps south budget. The views are built and
never committed. The folder holds the files below.

======================== ======================================================
File                     Content
======================== ======================================================
l3_lco.gds               Layout as streamed by the flow
l3_lco.lef               Abstract from ``write_abstract_lef``, pins and obstructions
l3_lco.v                 Gate netlist without fill, decap and tap cells
l3_lco_SS.spef,          Parasitics extracted from the routed database, one file
l3_lco_TT.spef,          for each corner
l3_lco_FF.spef
l3_lco_func.sdc,         Constraints of each mode as sign-off reads them
l3_lco_shift.sdc
l3_lco_MODE_CORNER.lib   Timing models, for the modes func and shift at SS, TT
                         and FF (six files)
pins_reva.tcl,           Pin file of the revision as the layout places the pins
pins_revb.tcl
======================== ======================================================

Times are in ps and capacitances in fF, as in the ASAP7 Liberty files. The
macros' cells (``fakeram7_2048x39``, ``fakeram7_64x256`` and
``fakeregfile_128x64``) are empty in the GDS, because the kit has no layout
for them, and must be filled at the top from the macros' own views. The
LEF's obstructions cover M1 to M9 and the threshold-voltage implant layers.

2.2 How the views are made
~~~~~~~~~~~~~~~~~~~~~~~~~~

The GDS is the flow's own, copied. The other views are written in OpenROAD
sessions of their own, at three threads each. The platform has one extraction rules file with a single model, so the
three SPEF files hold the same parasitics. Each mode's SDC is the project's
SDC as sign-off reads it, with the clock tree built, written back by
``write_sdc`` in a session with all three corners loaded. Its port budgets
therefore name the register nearest the mean clock arrival at every corner
(section 4.1).

Each timing model is written by ``write_timing_model`` in a session with
only its own corner's Liberty loaded, since a session with several corners
gives every model the slow corner's clock-to-output. The model's SDC is the
mode's SDC with every ``set_driving_cell`` removed by a script, because the
model would otherwise count the clock port's driver into every arc. A func
model at SS written with the driver had every clock-to-output 18 to 46 ps
longer (39 ps at the median), and the top would count its own driver once
more. The models leave out the SDC's port delays, loads and derates, and carry the
block's clock insertion delay as clock tree path arcs on ``core_clk`` and
``ring_clk``. They list the supplies ``VDD`` and ``VSS`` as inputs without
arcs.

OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1. The shift SDC therefore leaves ``scan_en`` free and holds only
``scan_mode`` at 1, so the clock reaches every register behind the block's
11 clock gates and ``scan_en`` is timed to its loads at the test clock. An
integrator who holds ``scan_en`` at 1 on the port must hold it on the scan
flops' SE pins instead, or the registers behind the gates go unconstrained.

2.3 Checks
~~~~~~~~~~

``make views`` checks every view after it is built, and ``make views-cases``
damages one view at a time in a copy of the folder and requires the check
to reject it for the named reason. The checks are listed below.

========== ======================================================================
View       Check
========== ======================================================================
LEF        Macro of class BLOCK. Every netlist port is a pin of the same
           direction on the die's edge, and the only other pins are the supplies.
Pin file   Every port is placed once, exactly on its LEF pin and layer.
GDS        One top cell ``l3_lco`` of the LEF's size, and a label on every pin.
Netlist    Links in OpenSTA with the SS cells, without a warning.
SPEF       Every net of the netlist with two or more connections is present with
           its capacitance, the units are ns, pF and ohm, and the three corners
           hold the same nets.
SDC        Clocks on ``core_clk`` and ``ring_clk``, a driver, load and minimum and
           maximum delay on every other port not held by case analysis, and a
           clean ``check_setup`` in OpenSTA on the netlist and SS parasitics.
Liberty    Parses in OpenSTA and in the check's own reader. Its pins are the
           netlist's ports and the supplies, its nominal conditions are those of
           its corner's cells, every input has setup and hold arcs to its clock
           (setup only where the SDC removes hold), every output a
           clock-to-output arc, and the clocks have insertion arcs. Ports held by
           case analysis, unread inputs and constant outputs have none. Every
           clock-to-output and insertion delay falls from SS to TT to FF.
========== ======================================================================

On run v10 (rev A) and on its rev B the check passed all 18 items. The
SDC checks' OpenSTA runs gave +12.2 ps of setup and +6.4 ps of hold at SS
in func on rev A, and +12.2 ps and +6.9 ps on rev B, as sign-off gives at
SS; sign-off's worst hold, +5.6 ps (rev A) and +5.4 ps (rev B), is at FF.
The eight damaged cases were each rejected for both revisions: a model
without one input's arcs, a fast model with the slow timing, an abstract
without one pin, a pin file with one pin moved by a track, a GDS without
one label, a netlist with an unknown cell, parasitics without one net, and
an SDC without one output's budget. Sign-off compares each revision's
committed pin file with the one built from its layout (``rebuilt``), and
both agree. Built from rev A's layout under rev B's order, the pin file
differs from the committed rev B file on exactly the 685 pins that the
swap moves (section 3.2).

3. Pins
-------

3.1 Edges
~~~~~~~~~

Pins stand on three edges. Each is 0.250 um deep from the die's edge, and
0.024 um wide on M4 and M5 and 0.032 um wide on M7.
Along the south and north edges the layers alternate by slot, M5 on even
slots and M7 on odd ones. The edges are given below for both revisions.

====== ======== ===== ==================== ======== ===================================
Edge   Layers   Pins  Span (um)            Pitch    Order
====== ======== ===== ==================== ======== ===================================
South  M5, M7   1,292 x 19.980 to 484.752  0.36 um  Byte lanes and narrow group, 3.2
North  M5, M7   79    x 223.932 to 280.092 0.72 um  Requests, then responses, 3.3
West   M4       136   y 3.996 to 55.836    0.384 um Resets and clocks, test, ring, 3.3
East   none     0
====== ======== ===== ==================== ======== ===================================

Positions are snapped to the layer's track (M4 and M5 every 0.048 um from
0.012 um, M7 every 0.064 um from 0.016 um), so a pitch is kept only on
average. The supplies have no edge pins. ``VDD`` and ``VSS`` are the M9
straps over the whole core (section 7).

3.2 South edge
~~~~~~~~~~~~~~

The south edge holds 1,292 slots from west to east. Slots 0 to 511 are
byte lanes 0 to 15 (x 19.980 to 203.984 um), slots 512 to 779 are the narrow
group (x 204.300 to 300.432 um), and slots 780 to 1,291 are lanes 16 to 31
(x 300.780 to 484.752 um). Each lane has 32 slots and holds byte ``k`` of
four data buses, bits ``8k`` to ``8k + 7`` from west to east for each bus.
The order of the buses in each revision is given below.

========= ===================================== =====================================
Revision  Lane ``k``, west to east              Narrow group, west to east
========= ===================================== =====================================
Rev A     ``south_victim_data``,                victim (8), install (19),
          ``south_install_data``,               castout-out (73), castout-in (73),
          ``south_lco_tx_data``,                snoop (63), array (21), hint (10),
          ``south_lco_rx_data``                 ``south_link_ready`` (1)
Rev B     ``south_lco_rx_data``,                castout-in (73), install (19),
          ``south_install_data``,               castout-out (73), victim (8),
          ``south_lco_tx_data``,                snoop (63), array (21), hint (10),
          ``south_victim_data``                 ``south_link_ready`` (1)
========= ===================================== =====================================

Within the narrow group each bus keeps the order of the Interface
Specification's port table (section 3.4), with the bits of a field from 0
upward. The castout-out and castout-in groups are valid, class, cmd, target,
source, id, slot, addr, state, beat and credit. The snoop group is valid,
type, id, addr, credit and the response's valid, id, result and way. The
array group is valid, set, way, slot and credit, and the hint group is the
input's valid, region and level and then the output's valid and level.

In rev B the castout-in and victim buses trade places and each keeps its own
order. The changes against rev A are listed below. The other 607 south
pins, and every north and west pin, stay where they are.

=================================== ====== ============= =====================
Pins                                Count  Move          Layer
=================================== ====== ============= =====================
Castout-in and victim data bytes    512    8.64 um       kept
Castout-in narrow group             73     36.0 um west  follows the new slot
Victim narrow group                 8      59.4 um east  follows the new slot
Install and castout-out narrow      92     23.4 um east  follows the new slot
groups
=================================== ====== ============= =====================

The install and castout-out groups keep their order but move, because the
two groups that trade places differ in size. In the narrow group a pin's
layer follows its slot, so 100 of the 173 moved pins there change between
M5 and M7.

3.3 North and west edges
~~~~~~~~~~~~~~~~~~~~~~~~

The north edge holds, from west to east, ``north_req_valid``,
``north_req_ready``, ``north_req_cmd``, ``north_req_id``, ``north_req_addr``
and ``north_req_state``, then ``north_resp_valid``, ``north_resp_ready``,
``north_resp_id``, ``north_resp_result``, ``north_resp_way`` and
``north_resp_state``, each field from bit 0 upward. The west edge holds,
from south to north, ``core_rst_n``, ``core_clk``, ``ring_clk``,
``ring_rst_n``, ``scan_en``, ``scan_mode``, ``scan_in[0:16]`` (y 6.300 to
12.444 um), ``scan_out[0:16]`` (y 12.828 to 18.972 um), the ``ring_in_*``
fields (valid, response, write, error, hop, addr, data) and the
``ring_out_*`` fields in the same order. The west pins lie inside the south
band, next to the clock entry.

4. Timing at the ports
----------------------

4.1 Budgets
~~~~~~~~~~~

Every port except ``north_resp_ready`` is registered beside its pin. Port
budgets are the SDC's maximum input and output delays, counted from the mean
clock arrival at the block's registers, and every minimum delay is 0. The
SDC gives every input a ``BUFx4_ASAP7_75t_R`` driver and every output a
10 fF load, 35 ps of setup and 8 ps of hold uncertainty, and derates of 5%
(10% on the macros). The budgets of the func mode are given below.

=========================== =========== ============ ============ =================
Ports                       Clock       Rev A (ps)   Rev B (ps)   Counted from
=========================== =========== ============ ============ =================
``south_*``                 core_clk    470          588          mean arrival
``north_*``                 core_clk    529          529          mean arrival
``ring_in_*``,              ring_clk    5,000        5,000        mean arrival
``ring_out_*``
``scan_in[0:15]``,          core_clk    470          588          mean arrival
``scan_out[0:15]``,
``scan_en``, ``scan_mode``
``scan_in[16]``,            ring_clk    470          588          mean arrival
``scan_out[16]``
``core_rst_n``              core_clk    470          588          clock edge
``ring_rst_n``              ring_clk    470          588          clock edge
=========================== =========== ============ ============ =================

In func ``scan_en`` and ``scan_mode`` are held at 0. The resets also have a
maximum delay of 1,176 ps to their synchronizers, which ignores clock
latency, and no hold check. In shift both clocks run at 10 ns, ``scan_mode``
is held at 1, ``scan_en`` is free, and every budget is 5,000 ps.

The SDC views give each budget a reference pin, the register nearest the
mean arrival at all three corners. In both modes the budgets of
``core_clk`` name ``u_install.u_copy_offer.stay_index[1]$_SDFF_PN0_/CLK``
and those of ``ring_clk`` name ``u_ring.u_core_reset_sync.q$_DFF_P_/CLK``
(rev A's views). Sign-off chooses the register at each corner on its own,
so its reference can differ from these by a few ps.

4.2 Clock latency
~~~~~~~~~~~~~~~~~

The neighbours' budgets hold only if their registers are clocked at the
block's mean arrival. The top's tree must therefore deliver the clock to
``core_clk`` and ``ring_clk`` earlier than to the neighbours' registers by
the block's mean arrival. The figures of rev A are given below. The mean
is sign-off's (``clocks``), with the SDC's ``BUFx4_ASAP7_75t_R`` at the
clock port and the derates applied, midway between the early and late
arrivals at the port registers, as the budgets take it. The insertion is
the rev A models' clock tree path from the clock pin to the earliest and
the latest register, without a driver and without derates. Rev B has the
same tree.

======== ====== ============= =============== ===============
Clock    Corner Mean,         Insertion min,  Insertion max,
                sign-off (ps) rise/fall (ps)  rise/fall (ps)
======== ====== ============= =============== ===============
core_clk SS     634.0         574.4 / 630.8   661.7 / 731.8
core_clk TT     488.6         447.8 / 480.6   521.7 / 564.8
core_clk FF     406.0         372.9 / 389.1   444.0 / 474.2
ring_clk SS     117.0         89.8 / 100.6    108.9 / 119.7
ring_clk TT     87.8          68.8 / 73.3     85.6 / 91.3
ring_clk FF     72.2          57.2 / 59.3     72.8 / 76.2
======== ====== ============= =============== ===============

The spread of the core clock's arrival at its flops is the core-domain
skew, 76.3 ps at SS (630.5 to 706.8 ps) and 64.4 ps at FF in the project's
own check, against 80 ps. Sign-off's port skew, the spread of the port registers about
the mean, is at most 31.5 ps at SS, 27.3 ps at TT and 30.1 ps at FF
(limit 58.8 ps).

4.3 Timing models
~~~~~~~~~~~~~~~~~

The worst arcs of the func models of rev A are given below, for each
interface and corner. Setup and hold count from the clock edge at the
block's clock pin and include the insertion delay, which makes the hold
requirements large. Each stays below the earliest insertion at its corner
(section 4.2). Clock-to-output is given at the
models' load point of 11.52 fF.

========== ====== ============ ============ ===================
Interface  Corner Setup (ps)   Hold (ps)    Clock-to-output (ps)
========== ====== ============ ============ ===================
South      SS     -253.8       469.5        848.4
South      TT     -254.3       387.0        640.3
South      FF     -248.9       338.5        526.1
North      SS     -213.0       489.0        1,000.3
North      TT     -182.7       389.8        769.5
North      FF     -154.0       334.7        634.7
Ring       SS     522.1        53.3         258.1
Ring       TT     339.4        45.8         186.4
Ring       FF     239.5        43.7         145.2
Scan       SS     89.3         521.8        1,121.8
Scan       TT     49.7         404.1        887.0
Scan       FF     27.6         339.1        748.6
========== ====== ============ ============ ===================

The figures are those that the views' check prints for each model. The
worst south setup is on ``south_lco_rx_data[228]`` at every corner, the
worst south hold on ``south_lco_rx_cmd[1]``, and the worst south
clock-to-output on ``south_array_valid`` at SS and ``south_link_ready`` at
TT and FF. The worst north setup is on ``north_req_valid`` at SS and on
``north_resp_ready``, the one port that is not registered beside its pin,
at TT and FF; the worst north hold is on ``north_req_cmd[0]`` and the worst
north clock-to-output on ``north_resp_result[2]``. The resets have setup
arcs only, the worst being ``ring_rst_n`` at -99.4 ps (SS), -77.2 ps (TT)
and -63.8 ps (FF).

5. Resets
---------

5.1 Sequence
~~~~~~~~~~~~

Each reset is asserted asynchronously at its pin and released through a
two-stage synchronizer in its own domain. The flops behind the synchronizer
reset synchronously, so each clock must run while its reset is asserted, and
the assertion must span at least one rising edge of that clock. The block
comes out of reset in the steps below.

1. Both clocks run, ``scan_en`` and ``scan_mode`` are low, and
   ``core_rst_n`` and ``ring_rst_n`` are low.
2. ``ring_rst_n`` rises. The ring node leaves reset on the third
   ``ring_clk`` cycle after the rise. A packet that reaches it earlier is
   lost.
3. ``core_rst_n`` rises. Its synchronizer releases the core domain two
   ``core_clk`` cycles later. While the core is in reset, the ring node
   answers every register access to it with ``error`` set.
4. The block writes an invalid entry to every set of every way and clears
   the pseudo-LRU, which takes 2,048 cycles.
5. ``south_link_ready`` and ``north_req_ready`` rise. The block returns its
   receive credits at most one a cycle on each bus: 4 snoop credits,
   4 victim data credits and 4 castout-in credits in each class. The data
   array and the fabric stop return their own credits for array requests,
   install data and castout-out once ``south_link_ready`` is high, and
   every sender counter starts at zero.
6. The registers are at their reset values, with lateral send and receive
   off, and are written over the ring.

The release of each reset is timed as a synchronous input against its
budget (section 4.1), with 692.8 ps of recovery slack at SS in rev A's
sign-off.

5.2 One domain's reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain alone has the effects at the ports given below
(Interface Specification, section 11).

======================== ========================================= =========================================
Ports                    ``core_rst_n`` alone                      ``ring_rst_n`` alone
======================== ========================================= =========================================
``south_link_ready``,    Fall at once and rise after the           No change
``north_req_ready``      initialization walk
Receive credits          Counts restart at zero on both sides, and No change
                         the block returns its credits again
``south_lco_tx_*``,      Every castout and install in flight is    No change
``south_install_*``,     lost. Peers whose castouts were accepted
``south_array_*``        see no COMPLETE, and peers sent a CO_REQ
                         see no further message. The fabric must
                         time them out.
``north_resp_*``,        Requests and snoops in flight get no      No change
``south_snoop_resp_*``   response
``ring_out_*``           The ring node answers accesses to this    The node is cleared. While the reset is
                         node with ``error`` set and forwards      low it drops incoming packets and sends
                         other packets                             none, and an access in progress is lost.
Registers                Back to their reset values                Kept, and the core runs on them
======================== ========================================= =========================================

The neighbour must drop its credit counts for the block to zero when
``south_link_ready`` falls, and stop sending. A region is best reset after
it has been quiesced through the ring, by clearing the lateral enables and
waiting until STATUS shows no busy entry or slot.

6. Scan
-------

The block has full scan with 17 chains, stitched after placement in
placement order. No chain crosses a clock domain, no lockup latch is used,
and every chain is non-inverting from ``scan_in`` to ``scan_out``. The
synchronizer flops and the macros are not on the chains. The chains of
run v10 are listed below.

======== ========== ====================== =======================
Chains   Clock      Ports                  Flops each
======== ========== ====================== =======================
0 to 15  core_clk   ``scan_in[0:15]``,     690, or 691 in chains 3, 7,
                    ``scan_out[0:15]``     11 and 15
16       ring_clk   ``scan_in[16]``,       126
                    ``scan_out[16]``
======== ========== ====================== =======================

The order of each chain is written with the layout in ``scan_chains.json``
beside the routed database. The two test ports set the modes below.

====== ========= =========== =========================================================
Mode   scan_en   scan_mode   Clocks and budgets
====== ========= =========== =========================================================
func   0         0           core_clk 1,176 ps, ring_clk 10 ns, budgets of section 4.1
shift  free      1           Both clocks 10 ns, every port budget 5,000 ps
====== ========= =========== =========================================================

``scan_en`` is also the test enable of every clock gate, so a shift cycle
opens all of them. The shift mode leaves ``scan_en`` free, which times the
shift paths, the capture paths and ``scan_en`` itself at the test clock. ``scan_mode`` high passes each reset pin straight around its
synchronizer, so that the tester drives the resets directly. The chains
shift in simulation on the final netlist (17 of 17 chains in run v10, and
17 of 17 on rev B).

7. Power
--------

The block is fed from the chip's bumps, VDD and VSS alternating on a 50 um
checkerboard. In block coordinates the bumps stand at x = 25 + 50i and
y = 25 + 50j um, VDD where i + j is even, which gives 25 VDD and 25 VSS
bumps over the core. Each bump lands on an M9 strap of its own net, the M9
straps running in VDD and VSS pairs along the bump columns. The sign-off
configuration's feed points sit on those straps, at x = 23.910 + 100k and
73.910 + 100k um for VDD and x = 30.160 + 100k and 80.160 + 100k um for VSS.

The grid has M1 and M2 rails under the cell rows, the platform's M5 and M6
straps, added M7, M8 and M9 straps, and a macro grid that joins the macros'
M4 power pins. Signals use M2 to M7, and M8 and M9 carry only power. The
abstract's ``VDD`` and ``VSS`` pins are the 42 M9 straps of each net, each
1.6 um wide and 256 um long.

Static drop is at most 3% of the supply on each rail, 21 mV at the typical
corner of 0.70 V. That limit is the block's own share, measured from ideal
sources at the bumps, and the chip's package and bump resistance add their
own drop on top of it. Rev A's whole sign-off of run v10 found the
figures below, at 111.4 mW (TT, the bench workload's activity).

===== ============ ========= ===============================================
Rail  Drop         Limit     Worst point
===== ============ ========= ===============================================
VDD   2.09%        3%        ``macro_clock_buffer_6`` (433.8, 77.0 um), 14.6 mV
VSS   1.98%        3%        ``macro_clock_buffer_2`` (92.7, 77.2 um), 13.8 mV
===== ============ ========= ===============================================

Both worst points lie beside the LRU banks at the ends of the band, which
carry M5 straps over the register files. Each VSS strap of M8 and M9 runs
1.0 um beside its VDD strap, so that every bump meets a via stack of its
own net (runs/ir_vss.rst gives the drop of a grid without that).

8. Open items
-------------

Rev A passes the whole sign-off on run v10 (SIGNOFF PASS, 29 checks), and
all its own checks pass. Rev B, made on run v10's database, passes its
whole sign-off (SIGNOFF PASS, 30 checks) and all its own checks, with its
clock diff empty and none of rev A's 85,826 standard cells changed
(runs/v10.rst, sections 5 to 7). Neither figure set comes from ``make
signoff`` on a clean checkout with an empty build folder yet. The items
below are open, each with its figure.

.. list-table::
   :header-rows: 1
   :widths: 26 50 24

   * - Item
     - Figure
     - Run
   * - Clean rebuild
     - neither revision rebuilt by ``make signoff`` from a clean checkout
       with an empty build folder; the figures come from run v10's build
       folder
     - v10, rev B on v10
   * - Hold margin
     - +5.4 ps (rev B) and +5.6 ps (rev A) at FF; flat timing at the top
       may read hold inside a block a few ps worse than the block alone
     - v10, whole sign-offs
   * - Rev B south ports
     - 76.6 ps of setup slack at 588 ps at the least, with the registers
       up to 62.6 um from their moved pins
     - rev B on v10, project check

Setup (+12.2 ps), slew, static drop (VDD 2.09%, VSS 1.98%), port skew
(31.5 ps at SS) and clock pin slew (41.4 ps at TT) pass in run v10. The
block's share of the 3% static drop leaves about 0.9% to the chip's grid.
