# l3_lco: L3 directory and lateral castout unit

`l3_lco` holds the tag directory of one 4 MB, 16-way region of a server
processor's L3 and moves the region's victims to peer regions (lateral
castout) or to memory. It is hardened flat in ASAP7 at 850 MHz with 22 SRAM
macros: sixteen 2048x39 tag macros, four 128x64 pseudo-LRU register files and
two 64x256 line buffers. The chip carries sixteen copies. A rev B ECO on
rev A's routed database takes new south-edge budgets and a changed bus order.

![Placed design, run route_ends](runs/route_ends_place.png)

The picture is the globally placed design of run `route_ends` (RTL commit
449111b, flow commit 03c4647, placement density 0.45): the tag macros stand
as mirrored pairs in the tag row, the line buffers face the middle of the
south band with two LRU macros beyond each of them, and each way's read
registers sit in its pin channel. The south port registers stand in a thin
strip along the south edge, at their pins.

## Status

The block is **not signed off**. The RTL is frozen at commit 449111b
(runs/rtl_freeze.rst), with the whole testbench, coverage, mutants and the
four-state run passing. Rev A's run `route_ends` reached global routing
without overflow after a floorplan change (runs/route_ends.rst), and the
netlist checks of sign-off (size, structure, equiv, crossings, rtl, gatesim)
and `--early` pass on its global-routed database. A two-pass detailed
route left 12,408 markers, and fill and the GDS followed, so a routed but
dirty GDS exists. The whole sign-off run has not been made on it, so there
is no runs/signoff.csv yet. A timing-only sign-off run on it fails setup
(-99.5 ps at SS), hold (-43.9 ps at FF) and slew. Rev B has not started.

![Routed design, run route_ends](runs/route_ends_routed.png)

The second picture is the GDS of run `route_ends` after its two-pass route,
M2 to M7 with rails and straps.

Targets against measured results. Function figures come from `make test`,
`make coverage` and `make mutants` on commit b823adc (the RTL of 449111b);
layout figures from run `route_ends` (runs/route_ends.rst, flow commits
03c4647 to 0457808) on that RTL.

| Target | Limit | Measured | Source | State |
|---|---|---|---|---|
| Core clock setup at SS, placed | within 5% of 1,176 ps (-59 ps) | WNS -15.6 ps, TNS -58.1 ps (func, scan flops, ideal clock) | route_ends, global placement | met |
| Core clock setup at SS, after the tree | 0 ps | flow: +1.2 ps SS, +209.8 ps FF (placement parasitics) | route_ends, tree | met before routing |
| Core clock setup and hold, routed | 0 ps | setup -99.5 ps at SS (139 endpoints); hold -22.3 ps SS, -43.9 ps FF (599 endpoints, line buffer write data); slew over 320 ps on 336 pins | partial sign-off run (timing checks) on route_ends' two-pass route | open |
| Hold after the tree, SS and FF | 0 ps | flow: +10.7 ps SS, +10.0 ps FF | route_ends, tree | met before routing |
| Snoop response, uncontended | 7 cycles | 7 | bench, workload | met |
| Directory throughput | 1,000 cycles per 1,000 ops | 999 | bench, workload | met |
| Castout out | 800 cycles per 100 lines | 699 | bench, workload | met |
| Castout in | 800 cycles per 100 lines | 799 | bench, workload | met, no margin |
| Mutants | 85% all, 70% control | 28 of 30, 18 of 20 | `make mutants` | met |
| Coverage | 90% of lines and branches | 99.4% lines, 98.3% branches | `make coverage` | met |
| Four-state outputs after reset | none unknown | 2,638 samples of 14 control bits, 0 unknown | `make four-state` | met |
| Scan chains | 16 core of nearly equal length, 1 ring | core 583 to 584 flops, ring 126 | floorplan check, route_ends | met; shift simulation not run on this netlist |
| South port registers | within 10 um, 150 ps of setup slack | 5 of 1,285 ports beyond 10 um (up to 51.5 um) and under 150 ps (worst -66.7 ps), after the tree | `scripts/south_ports.tcl`, route_ends tree | open |
| Core-domain skew | 80 ps | 248.6 ps at SS, routed and extracted; flops alone 202.1 ps (196.8 ps on the tree with placement parasitics) | `scripts/clock_skew.tcl`, route_ends | open |
| SLVT share | 35% of cells | 9.6% of 71,993 cells, placed | floorplan check | met |
| Outline | 2:1, 52% utilization | core 510.192 x 255.690 um, 52.04% | route_ends, floorplan | met |
| Global routing | no overflow | 0 after 6 negotiation passes | route_ends | met |
| DRC, LVS, antennas | clean | 12,408 router markers after two detailed-routing passes; sign-off DRC and LVS not run | route_ends | open |
| Static IR drop | 3% per rail | flow's own analysis fed from all top straps: 1.57% VDD, 1.83% VSS; from the bumps not run | route_ends, final report | open |
| Cells | about 50,000 planned | 68,187 after synthesis | runs/rtl_freeze.rst | planned size corrected |

Open items that are known now:

- Five south inputs feed control logic of many registers
  (`south_snoop_valid`, `south_lco_rx_valid`, `south_lco_rx_class[1:0]`,
  `south_victim_valid`), so their registers cannot all stand at the pin. They
  need a port register in the RTL. Every other register behind a south pin
  stands within 6.2 um of it.
- Core-domain skew is 248.6 ps against 80 ps (routed, extracted, SS). The
  leaf buffers and macro clock buffers up the tag channels hang on long wires
  from buffers in the band, and the gated queue entries arrive early. On the
  tree's placement estimate, where the run gave 196.8 ps, two other settings
  of the tree builder gave 188.6 and 184.1 ps.
- Hold misses at the line buffers' write data (-69.6 ps at global route):
  the line buffers' clocks arrive late, so hold and setup pull against each
  other there, and the hold pass of repair stalled twice. The global-route
  stage now leaves hold out, for an ECO on the routed design.
- Detailed routing does not converge quickly: 45,416 markers after the first
  pass and 12,408 after the second, mostly M2 end-of-line keep-outs and
  shorts in the middle of the south band, where the cells stand densest. The
  run's route was cut to two passes from make's command line to reach a GDS.
- The whole sign-off run has not been made on the routed GDS.
- The locked limits give a planned size of 100,000 cells where the
  requirements say about 50,000, so the size check allows 150,000 cells
  against the 75,000 that the requirements imply. The synthesized count
  (68,187) is under both.
- The castout-in figure (799 against 800) has no margin.
- CI took 25 minutes at the last landing, above its 20-minute aim.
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
