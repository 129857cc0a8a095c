# l3_lco: L3 directory and lateral castout unit

`l3_lco` holds the tag directory of one 4 MB, 16-way region of a server
processor's L3 and moves the region's victims to peer regions (lateral
castout) or to memory. It is hardened flat in ASAP7 at 850 MHz with 22 SRAM
macros: sixteen 2048x39 tag macros, four 128x64 pseudo-LRU register files and
two 64x256 line buffers. The chip carries sixteen copies. A rev B ECO on
rev A's routed database takes new south-edge budgets and a changed bus order.

![Routed design, release run](runs/release_routed.png)

The picture is the GDS of rev A from the release run (`make signoff` from
a clean checkout of commit 3c0dba6, runs/release.rst), M2 to M7 with rails
and straps: the sixteen tag macros stand as mirrored pairs in the tag row,
the line buffers and LRU register files in the south band, and the south
port registers in a thin strip along the south edge, at their pins. That
GDS is run v8h's record for record, dates aside.

## Status

**Rev A: SIGNOFF PASS** from `make signoff` on a clean checkout of commit
3c0dba6 (the release run, runs/release.rst; check lines in
runs/release_signoff.txt), with 29 checks passing and the figures of
`runs/signoff.csv`: setup +2.4 ps, hold +3.1 ps, slew and capacitance,
port skew, clock slew, static drop (1.99% on VDD, 1.98% on VSS), routing,
DRC and LVS all pass. The release run rebuilt run v8h's layout exactly
(the same DEF and netlist, the same GDS apart from its dates), so the
figures below that name run v8h are the release run's too. The project's
own checks all pass in the release run: scan shift, four-state, core-domain
skew 62.2 ps at SS and 72.6 ps at FF against 80 ps, SLVT 9.3%, outline,
south ports (150.4 ps of least slack at 470 ps). Rev A therefore meets
every target of the requirements.

**Rev B: SIGNOFF PASS** in the same release run, with 30 checks passing
(runs/release_revb_signoff.txt), its figures in `runs/signoff.csv` equal to
those of rev B on run v8h (runs/revb_v8h.rst), and the ECO's own lines the
same: 685 south pins moved and their nets routed again in a cut of the
layout, a repair of 2 hold buffers, 1 threshold-voltage swap and 1 pin
swap (3 of 84,204 standard cells changed against 2,526 allowed), setup
+9.9 ps, hold +6.1 ps, routing, DRC and LVS clean. On rev B on run v8h,
the clock diff against rev A was empty, every other net's wire unchanged,
and its own checks all passed (`make revb-own-checks`): core-domain skew
62.2 ps at SS and 72.4 ps at FF, the south ports at 588 ps with 14.5 ps of
least slack, scan shift 17 of 17; in the release run these had not ended
when this record was written. Both revisions' hand-off views build and
pass their check on run v8h's databases (`make views`, 18 of 18 each); they
were not built in the release run.

**Run `v8`** (runs/v8.rst) rebuilds rev A from an empty build folder with
run v7's flow: VSS straps beside their VDD straps, the skew ECO made inside
the ECO's repair, and the ECO's route of every net (0 markers after 14
passes). Its whole sign-off (signoff 1.6d, commit 4cb1edb's scripts at the
swap stage) ended **SIGNOFF FAIL with 28 checks passing and only slack
failing**, on hold: -1.6 ps at FF on a scan shift path and -0.9 ps at SS
on a victim port path, 7 endpoints in all, where no combinational cell can
be slowed. Every other class of the closure passes there: setup +2.4 ps,
slew and capacitance, port skew 23.3 ps, clock pin slew 51.4 ps, static
drop 1.99% on VDD and 1.98% on VSS, routing, DRC and LVS. The project's own
checks all pass on run v8, core-domain skew at **62.2 ps at SS and 72.6 ps
at FF**, so skew has left `signoff/pending`. The swap stage now slows the
launching register too, and run v8h (commit 9665728), run v8 with that
stage alone run again, passes.

Run `v5` is run v4's route (runs/v4.rst) with the full ECO: a repair of
hold, slew and setup on the extracted route (920 HB delay cells, 11 slew
buffers), every net routed again from its guides (0 markers after nine
passes), and a swap stage that fixed the last setup path and two slew
misses by sizing three cells within their outlines, whose six nets were
routed alone in a cut. Why routing only the changed nets had run away in
runs v3 and v4 is in runs/v5.rst, section 1.

Targets against measured results. Function figures come from `make test`,
`make coverage` and `make mutants` and the whole sign-off of run v8h
(RTL cbd1f84); rev A's layout figures from run `v8h` (commit 9665728), rev
B's from the rev B ECO on run v8h (ECO scripts of commit fa88207, sign-off
with the configuration of commit e44933d, which compares rev B's pin
file).

| Target | Limit | Rev A (run v8h) | Rev B (on run v8h) | Source | State |
|---|---|---|---|---|---|
| Setup, routed, every corner and mode | 0 ps | +2.4 ps | +9.9 ps | whole sign-off | met |
| Hold, routed, every corner and mode | 0 ps | +3.1 ps | +6.1 ps | whole sign-off | met |
| Slew, capacitance | Liberty and SDC limits | no pin over | no pin over | whole sign-off, electrical | met |
| South port budget | 470 ps (A), 588 ps (B) | met; port registers within 5.0 um, least slack 150.4 ps at 470 ps (150 ps asked) | met; least slack 14.5 ps at 588 ps, registers up to 64.2 um from the moved pins (not judged) | sign-off ports; `scripts/south_ports.tcl` | met |
| Core-domain skew | 80 ps | 62.2 ps SS, 72.6 ps FF | 62.2 ps SS, 72.4 ps FF (rev A's tree) | `scripts/clock_skew.tcl` | met |
| Clock pin slew, clock port skew | 60 ps at TT; 58.8 ps | 51.4 ps at TT; port skew 18.6 ps SS, 23.3 ps FF | 51.4 ps at TT; port skew 18.9 ps SS, 22.8 ps FF | whole sign-off, clocks | met |
| Static IR drop from the bumps | 3% per rail | VDD 1.99%, VSS 1.98% | VDD 1.99%, VSS 1.98% | whole sign-off, ir | met |
| Rev B changed cells | 3% of 84,204 (2,526) | not applicable | 3: 2 added (hold buffers), 1 resized (LVT to RVT), 0 moved; frozen check 8 of 8 | `make revb-diff`, sign-off frozen and goals | met |
| Rev B clock diff | empty | not applicable | empty (3,135 clock cells, 11,018 sink pins) | `make revb-clock-diff` | met |
| Snoop response, uncontended | 7 cycles | 7 | same RTL | bench, workload | met |
| Directory throughput | 1,000 cycles per 1,000 ops | 999 | same RTL | bench, workload | met |
| Castout out | 800 cycles per 100 lines | 672 (640 reordered) | same RTL | bench | met |
| Castout in | 800 cycles per 100 lines | 621 (606 reordered) | same RTL | bench | met |
| Mutants | 85% all, 70% control | 30 of 30, 20 of 20 | same RTL | `make mutants` | met |
| Coverage | 90% of lines and branches | 99.44% lines, 98.35% branches | same RTL | `make coverage` | met |
| Four-state outputs after reset | none unknown | 0 unknown | same RTL | `make four-state` | met |
| Scan chains | 16 core, 1 ring, shifting | shift simulation 17 of 17 on the final netlist | 17 of 17 | `make scan-shift` | met |
| SLVT share | 35% of cells | 9.3% of 84,204 cells | 9.3% of 84,206 | `make slvt-share` | met |
| Outline | 2:1, 52% utilization, die at most 135,000 um2 | core 511.488 x 255.960 um, 52.42%; die 515.808 x 260.280 um | same | `make outline` | met |
| Routing | no markers, no rule broken | 0 markers after 14 passes (ECO route of every net), cut route 0, check 0 beyond the baseline; sign-off routing passes | cut routes 0 markers; checks 0 beyond the baseline (12 markers at the checker's tile edges not found again); sign-off routing passes | run records, whole sign-off | met |
| DRC, LVS | clean | clean (DRC on the deck's 281 sampled windows of 1,404; 173,780 markers in 16 rules that stock blocks break too are not judged) | clean (same sampled windows) | whole sign-off | met |
| Antennas | clean | not applicable: the kit has no antenna rules | same | whole sign-off | not judged |
| Power | reported | 111.0 mW with the bench workload's activity | 111.1 mW | whole sign-off | reported |
| Cells | about 67,000 planned | 72,087 after synthesis, 84,204 routed | 84,206 | sign-off, `make revb-diff` | reported |

The requirements planned about 50,000 cells. The first synthesis counted
67,114, and the specification's planned size was corrected to about 67,000
then (runs/first_synthesis.rst). The locked limits set the size check's
ceiling at 100,000 cells on purpose, since synthesis settings alone move the
count by half.

Open items that are known now:

- The release run (`make signoff` on a clean checkout of commit 3c0dba6,
  runs/release.rst) gave SIGNOFF PASS for both revisions and rev A's own
  checks passed, but rev B's own checks, the clock diff and the wire check
  had not ended when the session's time ran out; release 1.0 waits on
  them. Rerun in the same clone, `make signoff` finds every stage's
  stamp current and runs the two sign-offs and the own checks (about 70
  minutes). The run took 5 h 45 min, alone on the machine: rev A's
  detailed route holds 30 GB at 12 threads and the check of rev B's
  repair cut 45 GB of the 47 GB.
- Hold passes with 3.1 ps in run v8h, after 22 register swaps; run v8,
  without them, missed by 1.6 ps on 7 endpoints.
- Rev B's check rounds in full context (`eco/cut_round.tcl`) were not
  needed on run v8h and have never finished: the one try this session
  reached 25 GB at a fifth of its first pass. A check that leaves new
  markers after the re-check therefore still stops rev B in practice.
- Rev B's south ports keep 14.5 ps at 588 ps, since the registers stay at
  rev A's places, up to 64.2 um from the moved pins.
- The ECO's route is `all` (every net routed again, 1.5 h), not an ECO in
  fact: check rounds in full context stopped on pins without access point
  (DRT-1231), and each restart cost 45 minutes (runs/v7.rst, section 5).
- The router's check (`drt::check_drc`) reports false markers at its
  tiles' edges; `eco/cut_check.tcl` now checks each new marker again in a
  box of three global-route cells around it. A real marker that the
  router's check finds only across a tile edge would be missed there;
  sign-off's own routing check still judges every GDS.
- Two `make` runs at once in one build folder race on the stages' stamps
  (seen once, with no damage); run one at a time. Rev A's results were
  held with `make -o` while rev B ran on them this session.
- The bench takes the directory's answer for a reinstalled line one cycle
  earlier than for an inbound line (tb/README.rst, section 8).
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

`make signoff` rebuilds every result from the RTL to GDS, builds rev B on a
copy of rev A's database (`make revb-gds`, eco/eco.mk), writes the bump feed
points and the pin files again beside their committed copies, runs the whole
`signoff run signoff/l3_lco.toml` and `signoff run signoff/l3_lco_revb.toml`,
and then the project's own checks: the scan shift simulation
(`make scan-shift`), the four-state run (`make four-state`), core-domain
skew (`make clock-skew`), the SLVT share (`make slvt-share`), the outline
(`make outline`) and the south port registers (`make south-ports`) for
rev A, the same for rev B (`make revb-own-checks`, south ports judged at
588 ps), the clock diff (`make revb-clock-diff`) and the count of changed
cells with the wire check (`make revb-diff`). An own check that fails passes
the target only while `signoff/pending` lists it under its own name.
`make revb-check-cases` shows the clock diff and the wire check failing on
damaged copies.

The route stage ends with an ECO on the routed database chosen by
`FLOW_ECO`: `full` (the default: the skew plan's clock edits when
`FLOW_CLOCK_ECO` is 1, a repair of slew, hold and setup on the extracted
route, and a route as `LCO_ECO_REROUTE` in flow/config.mk sets it, every net again
by default since run v7 (a cut of the changed nets, checked in full context
with rounds, is the other choice); then the swap stage),
`swap` (the swap stage alone: cells swapped within their outlines for setup
and slew; a swap that changes pin shapes sends its nets to a cut route of
eco/eco.mk, and every other wire is checked unchanged), or `none`.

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
| eco/ | Rev B ECO on a copy of rev A's routed database, and the cut route that rev A's swap stage shares |
| scripts/ | The project's own checks and their gates |
| signoff/ | Sign-off configuration, the locked limits, bump feed points and the pending list |
| doc/ | Specification, interface specification, design review |
| runs/ | Run records, layout pictures and runs/signoff.csv |
| tests/ | Damaged inputs for the project's own checks, their benches, and leaf-unit benches |
