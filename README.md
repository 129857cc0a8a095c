# l3_lco: L3 directory and lateral castout unit

`l3_lco` holds the tag directory of one 4 MB, 16-way region of a server
processor's L3 and moves the region's victims to peer regions (lateral
castout) or to memory. It is hardened flat in ASAP7 at 850 MHz with 22 SRAM
macros: sixteen 2048x39 tag macros, four 128x64 pseudo-LRU register files and
two 64x256 line buffers. The chip carries sixteen copies. A rev B ECO on
rev A's routed database takes new south-edge budgets and a changed bus order.

![Routed design, run v10](runs/v10_routed.png)

The picture is the GDS of rev A from run v10 (runs/v10.rst; the RTL of
commit cff30b8), M2 to M7 with rails and straps: the sixteen tag macros
stand as mirrored pairs in the tag row, the line buffers and LRU register
files in the south band, and the south port registers in a thin strip
along the south edge, at their pins.

## Status

**Both revisions of the present RTL (commit cff30b8) are signed off on run
v10: SIGNOFF PASS for rev A (29 checks) and for rev B (30 checks), and
every own check of both passes.** Rev A's figures in the table come from
run v10's whole sign-off (`signoff run signoff/l3_lco.toml`,
runs/v10_signoff.txt, second run) and its own checks
(runs/v10_own_checks.txt); rev B's from its whole sign-off on the ECO made
on a copy of run v10's database (`signoff run signoff/l3_lco_revb.toml`,
runs/v10_revb_signoff.txt) and its own checks, clock diff and count of
changed cells (runs/v10_revb_own_checks.txt). The figures come from the
build folder of run v10 with the configuration of commit d6a556c; they do
not yet come from `make signoff` on a clean checkout with an empty build
folder (release 1.0, open).

The present RTL differs from that of commit 3c0dba6 in seven points, each
with its bench case (tb/README.rst, section 4):

- A RELEASE from a peer clears its inbound slot from the directory's
  matches in flight, as a slot that finishes its install does, so a demand
  in flight gets no RETRY from a slot that another line has taken
  (`races.release_then_reuse`; Design Specification, section 3.2, rule 5).
- The response queue holds all 8 responses as entries, so an INSTALLED
  answer that waits for its victim read is not overwritten.
- A REFUSE acts on the state that a snoop decided in the cycle before it.
- A reinstall writes the coherence state with the lateral source mark
  alone (state 7 comes back as 11).
- A clean castout refused in the cycle that D cancels it is kept for its
  reinstall, so the line answers RETRY until its install beats are out.
- Install and reinstall beats to a set and way wait until the core has
  taken the INSTALLED response naming it (Interface Specification,
  section 8).
- The age-color drain holds until no eligible old request is left, starts
  at the next flip for any threshold, and bounds every source's wait
  (Design Specification, section 4.3); run `drain` checks the bound.

The function checks pass on commit cff30b8: `make test` (16 items), coverage
99.46% of lines and 98.13% of branches, mutants 100% and 100%, four-state.
Run v10 lays this RTL out on a core of 512.352 x 255.960 um (die 134,479
um2), where the starting utilization is 52.41%. Its ECO on the routed
database (skew edits, repair, the route of every net, swaps and the last
repair, step `eco_final`) ended with 0 router markers and a cut check that
found nothing beyond its baseline.

The SDC leaves `scan_en` free in shift mode, so sign-off times the
registers behind the 11 clock gates, the gates' checks and `scan_en` to its
loads at the test clock: on run v10, setup at SS +574.5 ps and hold at FF
+5.6 ps for rev A, +569.0 ps and +5.4 ps for rev B. Rev A's south-port check reads the extracted SPEF: least setup
slack 197.6 ps against the 150 ps of Design Specification, section 16.2.

Targets against measured results. Function figures come from `make test`,
`make coverage`, `make mutants` and `make four-state` on commit cff30b8 and
from run v10's sign-off; rev A's layout figures from run v10's second
whole sign-off and its own checks, rev B's from the whole sign-off and own
checks of the rev B ECO on run v10.

| Target | Limit | Rev A (run v10) | Rev B (on run v10) | Source | State |
|---|---|---|---|---|---|
| Setup, routed, every corner and mode | 0 ps | +12.2 ps (func SS) | +12.2 ps (func SS) | whole sign-off | met |
| Hold, routed, every corner and mode | 0 ps | +5.6 ps (func and shift FF) | +5.4 ps (func and shift FF) | whole sign-off | met |
| Shift mode with the clock gates open, `scan_en` to its loads | 0 ps setup at SS, hold at FF | setup +574.5 ps at SS, hold +5.6 ps at FF | setup +569.0 ps at SS, hold +5.4 ps at FF | whole sign-off, shift mode | met |
| Slew, capacitance | Liberty and SDC limits | no pin over (worst slew 297.7 ps at FF, 320 ps limit) | no pin over (worst slew 297.7 ps at FF) | whole sign-off, electrical | met |
| South port budget | 470 ps (A), 588 ps (B) | met; port registers within 4.8 um, least slack 197.6 ps at 470 ps on the extracted SPEF (150 ps asked) | met in sign-off at 588 ps; least slack 76.6 ps in the own check, registers up to 62.6 um from the moved pins (not judged) | `scripts/south_ports.tcl`, whole sign-off | met |
| Core-domain skew | 80 ps | 76.3 ps SS, 64.4 ps FF | 76.3 ps SS, 64.4 ps FF (rev A's tree) | `scripts/clock_skew.tcl` | met |
| Clock pin slew, clock port skew | 60 ps at TT; 58.8 ps | 41.4 ps at TT; port skew 31.5 ps SS, 27.3 ps TT, 30.1 ps FF | 41.4 ps at TT; port skew 31.0 ps SS, 27.6 ps TT, 31.0 ps FF | whole sign-off, clocks | met |
| Static IR drop from the bumps | 3% per rail | VDD 2.09%, VSS 1.98% | VDD 2.09%, VSS 1.98% | whole sign-off, ir | met |
| Clock-domain crossings | every crossing listed with its scheme | 9 of 9 (the resets listed in shift mode, scheme other) | 9 of 9 | whole sign-off, crossings | met |
| Rev B changed cells | 3% of the routed cells | not applicable | 0 of 85,826 (sign-off: 2,526 at most in the whole run, now a share of at most 3%, 0 on run v10); frozen 8 of 8 (ports, logic, clock tree, outline, V7 to M9) | `make revb-diff`, sign-off frozen and goals | met |
| Rev B clock diff | empty | not applicable | empty (3,320 clock cells, 11,206 sink pins) | `make revb-clock-diff` | met |
| Snoop response, uncontended | 7 cycles | 7 | same RTL | bench, workload | met |
| Directory throughput | 1,000 cycles per 1,000 ops | 1,000 (998 reordered) | same RTL | bench, workload | met |
| Castout out | 800 cycles per 100 lines | 634 (692 reordered) | same RTL | bench | met |
| Castout in | 800 cycles per 100 lines | 619 (612 reordered) | same RTL | bench | met |
| Mutants | 85% all, 70% control | 100%, 100% | same RTL | `make mutants`, sign-off | met |
| Coverage | 90% of lines and branches | 99.46% lines, 98.13% branches | same RTL | `make coverage`, sign-off | met |
| Four-state outputs after reset | none unknown | 0 unknown | same RTL | `make four-state` | met |
| Scan chains | 16 core, 1 ring, shifting | shift simulation 17 of 17 on the final netlist | 17 of 17 | `make scan-shift` | met |
| SLVT share | 35% of cells | 7.6% of 85,826 cells | 7.6% of 85,826 | `make slvt-share` | met |
| Outline | 2:1, 52% utilization, die at most 135,000 um2 | core 512.352 x 255.960 um, 52.41%; die 516.672 x 260.280 um (134,479 um2) | same outline, PASS | `make outline`, floorplan check | met |
| Routing | no markers, no rule broken | 0 markers after 7 passes (ECO route of every net), eco_final cut route 0, check 0 beyond the baseline; sign-off routing passes | cut route 0 markers; check 0 beyond the baseline (6 markers at the checker's tile edges not found again); sign-off routing passes | run records, whole sign-off | met |
| DRC, LVS | clean | clean (DRC on the deck's 281 sampled windows of 1,404; 163,477 markers in 16 rules that stock blocks break too are not judged); LVS 7 of 7 | clean (281 of 1,404 windows; 163,871 markers in those 16 rules not judged); LVS 7 of 7 | whole sign-off | met |
| Antennas | clean | not applicable: the kit has no antenna rules | same | whole sign-off | not judged |
| Power | reported | 111.4 mW with the bench workload's activity | 111.5 mW | whole sign-off | reported |
| Cells | about 67,000 planned | 72,557 after synthesis, 85,826 placed and routed | 85,826 | flow, sign-off, `make revb-diff` | reported |

The requirements planned about 50,000 cells. The first synthesis counted
67,114, and the specification's planned size was corrected to about 67,000
then (runs/first_synthesis.rst). The locked limits plan 100,000 cells on
purpose, since synthesis settings alone move the count by half; sign-off's
size check allows 1.5 times that and counts 65,572 cells, buffers and ties
aside.

Open items that are known now:

- Release 1.0: the figures above come from run v10's build folder, not
  from `make signoff` on a clean checkout with an empty build folder. Such
  a rebuild takes longer than one working session (the first detailed
  route took 3 h 11 min and the ECO's route of every net 3 h 05 min), so it
  resumes from its stages' stamps. The rebuild of commit ed2d356 with the
  release bars reached global route, equal to run v10 there, and was
  stopped in its first detailed route (runs/release_v10.rst); the rest has
  not run.
- Step `eco_final` repaired 1 slew driver and 1 hold endpoint on run v10;
  on a copy of run v9's database, with 224 touched nets, its cut route was
  stopped at 45 markers in its seventh pass and never finished. How it
  behaves on a larger repair is therefore not known.
- The skew plan's 65.9 ps at SS came out as 76.3 ps after the ECO route
  (limit 80 ps); the ECO's route of every net routes the clock nets again,
  which the plan does not foresee.
- `make lint` stops on 10 unused-signal warnings: the bits of the tracker
  interfaces above 8 entries, the unread address bits and ports that the
  sign-off configuration lists, and `scan_in`, which scan stitching uses.
- The drain bound is checked at the pins for core READs only (run
  `drain`); how long installs, reinstalls and tag writes wait is not
  checked. A hold of install beats to a way that was not asked for would
  only delay them, and no case can catch it, since the specification
  bounds no install beat's latency.
- Rev B's check rounds in full context (`eco/cut_round.tcl`) were not
  needed on run v8h and have never finished: their one try, on run v8h,
  reached 25 GB at a fifth of its first pass. A check that leaves new
  markers after the re-check therefore still stops rev B in practice.
- Rev B's south ports keep 76.6 ps at 588 ps on run v10, with the
  registers at rev A's places, up to 62.6 um from the moved pins.
- The ECO's route is `all` (every net routed again, 3 h 05 min on run
  v10 at 12 threads), not an ECO in fact: check rounds in full context stopped on pins without access point
  (DRT-1231), and each restart cost 45 minutes (runs/v7.rst, section 5).
- The router's check (`drt::check_drc`) reports false markers at its
  tiles' edges; `eco/cut_check.tcl` now checks each new marker again in a
  box of three global-route cells around it. A real marker that the
  router's check finds only across a tile edge would be missed there;
  sign-off's own routing check still judges every GDS.
- Two `make` runs at once in one build folder race on the stages' stamps
  (seen once, with no damage); run one at a time. Rev A's results were
  held with `make -o` while rev B ran on them in the rev B run on run v8h
  (runs/revb_v8h.rst).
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
eco/eco.mk, and every other wire is checked unchanged), or `none`. After the
swaps, step `eco_final` repairs what they leave (slew, then setup and hold
with 5 ps in hand) with new and resized cells, whose nets are routed in a
cut and spliced back as in rev B's steps.

Some parts of the ECO run only when an earlier step calls for them, and
run v10 did not need them; they stay in the build as its fallbacks, and
the stages' stamps hash them. The swap stage's cut route runs only for a
swap that changes pin shapes: run v10's 36 swaps changed none, and it last
ran in the release run of commit 3c0dba6 (runs/release.rst). The release
of nets that a cut route leaves with markers (`eco/release_nets.py`) and
the check rounds in full context (`eco/cut_round.tcl`) run only when a cut
leaves markers after its re-check: neither ran on run v10 or its rev B,
and the rounds have never run to an end (open items below). Rev B's
repair step ran on run v10 and changed no cell, so it routed nothing.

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
