# l3_lco: L3 directory and lateral castout unit

`l3_lco` holds the tag directory of one 4 MB, 16-way region of a server
processor's L3 and moves the region's victims to peer regions (lateral
castout) or to memory. It is hardened flat in ASAP7 at 850 MHz with 22 SRAM
macros: sixteen 2048x39 tag macros, four 128x64 pseudo-LRU register files and
two 64x256 line buffers. The chip carries sixteen copies. A rev B ECO on
rev A's routed database takes new south-edge budgets and a changed bus order.

![Placed design, run route_449111b](runs/route_449111b_place.png)

The picture is the globally placed design of run `route_449111b` (RTL
commit 449111b, flow commit 449111b, placement density 0.45): the tag macros
stand as mirrored pairs in the tag row, the line buffers and the four LRU
macros sit in the south band, and each way's read registers sit in its pin
channel. The logic gathers in the middle of the south band, where global
routing overflows.

## Status

The block is **not signed off**. The RTL is frozen at commit 449111b
(runs/rtl_freeze.rst), with the whole testbench, coverage, mutants and the
four-state run passing. Rev A has been taken through scan insertion, the
clock tree and global routing. Global routing overflows in the middle of the
south band, and the first pass of detailed routing ended with 214,704
router markers; the run was stopped in the second pass, so there is no
routed database, no GDS and no whole sign-off run yet. Rev B has not
started.

Targets against measured results. Function figures come from `make test`,
`make coverage` and `make mutants` on commit b823adc (the RTL of 449111b);
layout figures from run `route_449111b` (runs/route_449111b.rst) on that
RTL.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock setup at SS, placed | within 5% of 1,176 ps (-59 ps) | WNS -14.8 ps, TNS -15.5 ps (func, scan flops, ideal clock) | route_449111b, global placement | met |
| Core clock setup at SS, after the tree | 0 ps | WNS -121.9 ps, TNS -1,634.6 ps (func, placement parasitics) | route_449111b, tree | open |
| Core clock setup and hold, routed | 0 ps | not run | | open |
| Hold after the tree, SS and FF | 0 ps | +8.2 ps SS (func); flow: +13.5 ps SS, +10.0 ps FF | route_449111b, tree | met before routing |
| Snoop response, uncontended | 7 cycles | 7 | bench, workload | met |
| Directory throughput | 1,000 cycles per 1,000 ops | 999 | bench, workload | met |
| Castout out | 800 cycles per 100 lines | 699 | bench, workload | met |
| Castout in | 800 cycles per 100 lines | 799 | bench, workload | met, no margin |
| Mutants | 85% all, 70% control | 28 of 30, 18 of 20 | `make mutants` | met |
| Coverage | 90% of lines and branches | 99.4% lines, 98.3% branches | `make coverage` | met |
| Four-state outputs after reset | none unknown | 2,638 samples of 14 control bits, 0 unknown | `make four-state` | met |
| Scan chains | 16 core of nearly equal length, 1 ring | core 584 to 585 flops, ring 126; shift simulation 17 of 17 on the tree's netlist | floorplan check, `make scan-shift` | met before routing |
| South port registers | within 10 um, 150 ps of setup slack | 1,139 of 1,285 ports beyond 10 um; 5 under 150 ps (worst -22.3 ps) | `scripts/south_ports.tcl`, tree | open |
| Core-domain skew | 80 ps | 223.8 ps at SS (placement parasitics); flops alone 178.2 ps | `make clock-skew`, tree | open |
| SLVT share | 35% of cells | 10.2% of 72,235 cells, placed | floorplan check | met |
| Outline | 2:1, 52% utilization | core 510.624 x 255.690 um, 52.04% | runs/rtl_freeze.rst | met |
| Global routing | no overflow | 60,939 overflow, M2, M4 and M6 between x = 200 and 350 um | route_449111b | open |
| DRC, LVS, antennas | clean | antennas: none at global route (ASAP7 has no rules); DRC and LVS not run | route_449111b | open |
| Static IR drop | 3% per rail | not run | | open |
| Cells | about 50,000 planned | 68,636 after synthesis | runs/rtl_freeze.rst | planned size corrected |

Open items that are known now:

- Global routing overflows between x = 200 and 350 um in the south band,
  where the four LRU register files stand among the decide-stage and
  line-staging logic: over the macros only M6 carries horizontal wires. The
  next floorplan must open that column (runs/route_449111b.rst). Detailed
  routing left 214,704 markers after its first pass and was stopped in the
  second.
- Setup after the tree is -121.9 ps on `u_pipe.alloc_addr`. The flow's own
  mode timed the reset bypass behind `scan_mode` at the core period, and
  repair spent itself there. From commit 10f8a09 the flow's mode holds
  `scan_mode` low, which no run has used yet. No repair ran after global
  routing.
- Core-domain skew is 223.8 ps against 80 ps. The tag macros' clock pins sit
  at the far corner of each macro, about 100 um from the way registers, and
  the flops themselves spread 178 ps. Two ways of tapping the macro buffers
  higher up the tree were tried on the first tree and set aside.
- The south port registers are not within 10 um of their pins: each wide
  bus is spread over the whole south edge while its queue entries sit
  beside the line buffers.
- The whole sign-off run has not been made: it needs the routed GDS.
  Parts ran on the tree's database (`-D stage=4_cts`): size, structure,
  crossings, equiv and gatesim pass, and `--early` on the placed database
  passes lock, placement, sdc, constrained and exceptions. Power, drop,
  DRC, LVS, routed timing and the record in runs/signoff.csv are still to
  come.
- The rtl check (final netlist against the RTL) failed on the tree's
  database: 296 RTL registers found no partner, such as
  `u_castout.gen_entry[0].gen_used.request_q[1]`, although the register
  exists by that name; equiv (RTL against the synthesized netlist) and
  gatesim on both netlists pass. The cause has not been found.
- The locked limits give a planned size of 100,000 cells where the
  requirements say about 50,000, so the size check allows 150,000 cells
  against the 75,000 that the requirements imply. The synthesized count
  (68,636) is under both.
- The castout-in figure (799 against 800) has no margin.
- CI takes about 45 minutes, above its 20-minute aim: global placement alone
  takes 14 to 26 minutes, and coverage and mutants run in it.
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

Other targets: `make test` (lock, design and bench), `make coverage`,
`make mutants`, `make lint`, `make model` (the two Murphi models, outside
CI), and the flow stages `make synth`, `floorplan`, `place`, `cts`, `grt`,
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
