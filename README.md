# l3_lco: L3 directory and lateral castout unit

`l3_lco` holds the tag directory of one 4 MB, 16-way region of a server
processor's L3 and moves the region's victims to peer regions (lateral
castout) or to memory. It is hardened flat in ASAP7 at 850 MHz with 22 SRAM
macros: sixteen 2048x39 tag macros, four 128x64 pseudo-LRU register files and
two 64x256 line buffers. The chip carries sixteen copies. A rev B ECO on
rev A's routed database takes new south-edge budgets and a changed bus order.

![Placed design, run v4](runs/v4_place.png)

The picture is the globally placed design of run `v4` (RTL commit cbd1f84,
flow commit f5872cd): the tag macros stand as mirrored pairs in the tag
row, the line buffers face the middle of the south band with two LRU macros
beyond each of them, and each way's read registers sit in its pin channel.
The south port registers stand in a thin strip along the south edge, at
their pins.

## Status

The block is **not signed off**. The last whole sign-off ran on the GDS of
run `v4` after its threshold-voltage swap ECO (runs/v4.rst), with the
figures of `runs/signoff.csv`: SIGNOFF FAIL with 25 checks passing. Setup, static drop on both rails,
port skew, clock pin slew, routing, DRC and LVS pass. The ir and clocks
checks failed only on rows of `signoff/pending` that listed run v3's misses,
which no longer occur, and those rows are now removed. Hold misses at every corner (-35.7 ps on
227 endpoints at FF), 2 pins are over the slew limit at SS, and
core-domain skew is 96.2 ps at SS and 106.1 ps at FF against 80 ps.
Every remaining miss is listed in `signoff/pending`.

Run `v4` carries the two RTL changes after freeze of runs/rtl_freeze.rst
(four last-beat holds on the castout-in path, a tag write queue of six
entries) and the flow fixes that the probes of run v3 justified
(runs/v3_probes.rst): wire capacitance fitted to extraction with setup
margins sized from the remaining gap, M5 straps over the LRU macros, clock
gates split by span before the tree, HB delay cells in the hold repair, and
the outline frozen at RTL freeze. Routed setup came out at -5.0 ps before
any ECO (run v3: -102.7 ps). The full ECO, which adds hold cells, repaired
hold on its estimates but its detailed route ran away again (runs/v4.rst,
section 6), so the recorded GDS carries the swap ECO and the hold misses.

Rev B has no database yet, and its ECO scripts are not part of this
commit.

![Routed design, run v4](runs/v4_routed.png)

The second picture is the GDS of run `v4`, M2 to M7 with rails and straps.

Targets against measured results. Function figures come from `make test`,
`make coverage` and `make mutants` on commit 9cd07bd (RTL cbd1f84) and from
the whole sign-off of run v4; layout figures from run `v4` (flow commit
f5872cd, FLOW_ECO swap).

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock setup at SS, placed | within 5% of 1,176 ps (-59 ps) | WNS -60.8 ps, TNS -734.2 ps (func, ideal clock, wire capacitance fitted to extraction; v3 read -34.0 ps on the platform's) | v4, global placement | 1.8 ps beyond |
| Setup, routed | 0 ps | met at SS, TT and FF in both modes (-5.0 ps before the swap ECO) | whole sign-off, v4 | met |
| Hold, routed | 0 ps | -5.1 ps SS (1 endpoint), -14.6 ps TT (25), -35.7 ps FF (227) | whole sign-off, v4 | open |
| Electrical | Liberty and SDC limits | 2 pins over the slew limit at SS (334.5 and 326.3 ps against 320) | whole sign-off, v4 | open |
| Snoop response, uncontended | 7 cycles | 7 | bench, workload | met |
| Directory throughput | 1,000 cycles per 1,000 ops | 999 | bench, workload | met |
| Castout out | 800 cycles per 100 lines | 672 (640 reordered) | bench, workload and workload_reordered | met |
| Castout in | 800 cycles per 100 lines | 621 (606 reordered) | bench, workload and workload_reordered | met |
| Mutants | 85% all, 70% control | 30 of 30, 20 of 20 | `make mutants` | met |
| Coverage | 90% of lines and branches | 99.44% lines (1,601 of 1,610), 98.35% branches (655 of 666) | `make coverage` | met |
| Four-state outputs after reset | none unknown | 0 unknown in 2,638 samples | `make four-state` | met |
| Scan chains | 16 core of nearly equal length, 1 ring | core 678 to 679 flops, ring 126; shift simulation 17 of 17 on the final netlist | floorplan check and `make scan-shift`, v4 | met |
| South port registers | within 10 um, 150 ps of setup slack | least slack 267.2 ps (south_lco_rx_class[0]), routed | `scripts/south_ports.tcl`, v4 | met |
| Core-domain skew | 80 ps | 96.2 ps at SS, 106.1 ps at FF, routed and extracted (v3: 133.3 and 92.2 ps) | `scripts/clock_skew.tcl`, v4 | open |
| Clock pin slew, clock port skew | 60 ps at TT; 58.8 ps | clock pin slew 52.5 ps at TT, port skew 33.2 ps (v3: 63.3 and 79.7 ps) | whole sign-off, v4 | met |
| SLVT share | 35% of cells | 9.4% of 83,374 cells, routed | `make slvt-share`, v4 | met |
| Outline | 2:1, 52% utilization, die at most 135,000 um2 | core 511.488 x 255.960 um (frozen at RTL freeze), 52.42%; die 515.808 x 260.280 um | `make outline`, v4 | met |
| Global routing | no overflow | 0 | v4 | met |
| Detailed routing | no markers | 0 after eight passes | v4 | met |
| DRC, LVS | clean | clean (DRC on the deck's 281 sampled windows of 1,404; 176,061 markers in 17 rules that the stock cells break too are not judged) | whole sign-off, v4 | met |
| Antennas | clean | not applicable: the kit has no antenna rules | whole sign-off | not judged |
| Static IR drop from the bumps | 3% per rail | VDD 1.99%, VSS 2.90% (v3: VSS 3.20%) | whole sign-off, v4 | met, little margin on VSS |
| Power | reported | 111.0 mW, with the bench workload's activity | whole sign-off, v4 | reported |
| Cells | about 67,000 planned | 72,109 after synthesis | synthesis, v4 | reported |

The requirements planned about 50,000 cells. The first synthesis counted
67,114, and the specification's planned size was corrected to about 67,000
then (runs/first_synthesis.rst). The locked limits set the size check's
ceiling at 100,000 cells on purpose, since synthesis settings alone move the
count by half.

Open items that are known now:

- Hold after routing. The repair after the tree leaves 10 ps of margin, and
  the route takes more on the south input port registers and on scan paths
  from the split clock gates' registers, which the routed clock reaches
  first (626 to 642 ps at SS against a mean of 664 ps). The full ECO repairs it
  (396 hold cells on its estimates), but every detailed route tried on a
  routed database after cell changes ran away in its first pass, with or
  without the unchanged nets' guides (runs/v4.rst, section 6). Its cause
  was not found. Routing the whole block again from its guides after the
  repair was not tried.
- Core-domain skew: the split gates' registers arrive 626 to 642 ps at SS
  and the way registers up the channels up to 722 ps. The balancing step
  works on placement estimates.
- Static drop on VSS passes with 0.1% of margin. VSS sits about 6 mV above
  VDD across the block, even under its bumps, and the cause was not found.
- 2,579 of the 3,067 hold cells of the tree's repair stand in the south
  strip, on the paths from the south inputs to their port registers, which
  rev B's pin change crosses.
- The bench takes the directory's answer for a reinstalled line one cycle
  earlier than for an inbound line (tb/README.rst, section 8).
- CI runs the function checks beside the flow through global placement;
  with the larger RTL the placement takes about 12 minutes.
- Flat timing across a hierarchy does not apply: the block is flat.

## Tools

The project needs the machine's `signoff` command (sign-off: only SIGNOFF
PASS is signed off), OpenROAD-flow-scripts with the asap7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog, KLayout, Python 3 and Debian's `rumur` for the protocol models.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff run signoff/l3_lco.toml --only lock,design,bench,coverage,mutants`,
the four-state run in Icarus, the flow through global placement with its
stage checks, the floorplan check and its damaged cases, the damaged cases
of the own checks that a placed design serves, and `signoff run --early` on
the placed database.

`make signoff` rebuilds every result from the RTL to GDS, writes the bump
feed points and the pin files again beside their committed copies, runs the
whole `signoff run signoff/l3_lco.toml` and then the project's own checks:
the scan shift simulation (`make scan-shift`), the four-state run
(`make four-state`), core-domain skew (`make clock-skew`), the SLVT share
(`make slvt-share`), the outline (`make outline`) and the south port
registers (`make south-ports`). An own check that fails passes the target
only while `signoff/pending` lists it under its own name.

The route stage ends with an ECO on the routed database chosen by
`FLOW_ECO`: `swap` (the default, which made the recorded GDS of run v4:
threshold-voltage swaps for setup, chosen on the extracted route and made
without touching a wire), `none`, or `full` (repair with new buffers and
HB delay cells in one session, a detailed route in another, and a check of
every net's wires; its route ran away after the repair's cell changes in
run v4).

Other targets: `make test` (lock, design and bench), `make coverage`,
`make mutants`, `make lint`, `make model` (the two Murphi models, outside
CI), `make formal` (the tag write queue's bound), `make inbound-count` (the
castout-in path counted cycle by cycle), `make views` (hand-off views of a
routed database, doc/integration.rst), `make rc-correlation` (estimates
against extraction on a routed run), and the flow stages `make synth`, `floorplan`, `place`, `cts`, `grt`,
`route`, `final` and `gds`. Each stage reruns when the content of its own
inputs or the stage before it changes.

## Layout

| Folder | Content |
|---|---|
| rtl/ | SystemVerilog of the block, one module per file; rtl/models/ holds the macros' behavioural models |
| tb/ | Self-checking testbench and its reference model |
| model/ | Murphi models of the castout protocol and the directory pipeline |
| flow/ | ORFS configuration, SDC, floorplan, pins, grid, scan, clock and route scripts |
| scripts/ | The project's own checks and their gates |
| signoff/ | Sign-off configuration, the locked limits, bump feed points and the pending list |
| doc/ | Specification, interface specification, design review |
| runs/ | Run records, layout pictures and runs/signoff.csv |
| tests/ | Damaged inputs for the project's own checks, their benches, and leaf-unit benches |
