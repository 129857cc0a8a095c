.. ----------------------------------------------------------------------------
.. README.rst  Table of implementation runs of l3_lco
.. ----------------------------------------------------------------------------

====================
l3_lco Run Records
====================

1. Runs
-------

Each run that decided something has a record in this folder. The table gives
the stage it reached and its main figures at the slow corner. Slack is in ps,
overflow is the global router's, and area is the standard-cell area.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 10 10 10 14

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - trial_placement (commit 4b462a8)
     - global placement
     - -5.5
     - -5.5
     - not run
     - 2.88% of tiles (placer)
     - not run
     - 9,130
   * - placement (commit bc68cca)
     - global placement
     - +45.4
     - 0
     - not run
     - 2.26% of tiles (placer)
     - not run
     - not measured
   * - first_tree (commit 7b98329, RTL 25a5bc1)
     - global route, stopped
     - -47.9 after tree
     - -136.9
     - +12.7
     - did not converge
     - not run
     - not measured
   * - route_449111b (RTL 449111b, flow 0163a07)
     - detailed route, stopped in its second pass
     - -121.9 after tree
     - -1,634.6
     - +8.2
     - 60,939 (M2, M4, M6)
     - 214,704 router markers after the first pass
     - 9,513 at synthesis
   * - route_ends (RTL 449111b, flow 03c4647 to 0457808)
     - GDS after a two-pass detailed route
     - -40.7 at global route; -15.6 placed
     - -139.2 at global route; -58.1 placed
     - -69.6 at global route
     - 0 after 6 passes (probe without passes: 3,108)
     - 12,408 router markers after two passes
     - 9,457 at synthesis
   * - v3 (RTL a6cca89, flow 875fcbe to 2542f3a, swap ECO)
     - GDS and whole sign-off
     - -45.1 routed after the swaps (-102.7 before); +0.04 at global route; -34.0 placed
     - -534 routed after the swaps (-13,034 before); -71.3 placed
     - -19.4 routed (FF)
     - 0
     - 0 router markers after ten passes; sign-off DRC and LVS clean
     - 9,703 at synthesis; 11,241 routed
   * - exp_icg (run v3's placement, tree stage only)
     - clock tree
     - +0.8 after tree
     - 0
     - +10.0
     - not run
     - not run
     - 3,807 hold cells of 387
   * - v4 (RTL cbd1f84, flow f5872cd, swap ECO)
     - GDS and whole sign-off
     - met routed in every corner (-5.0 before the ECO); +50.1 at global route; -60.8 placed
     - 0 routed
     - -35.7 routed (FF)
     - 0
     - 0 router markers after eight passes; sign-off DRC and LVS clean
     - 10,401 at synthesis; 11,685 routed
   * - v5 (run v4's route, full ECO; flow 3dd1aba)
     - GDS and whole sign-off: SIGNOFF PASS
     - +15.1 routed (sign-off); -61.0 after the full reroute, before the swap stage
     - 0 routed
     - +3.8 routed (sign-off)
     - 0
     - 0 router markers after nine passes of the full reroute, 0 in the cut routes; sign-off DRC and LVS clean
     - 11,780 routed
   * - revb (ECO on run v5's database; 3dd1aba)
     - GDS and whole sign-off: SIGNOFF FAIL (routing, drc)
     - +15.1 routed (sign-off)
     - 0
     - +3.8 routed (sign-off)
     - not run (cut route only)
     - 0 router markers in the cut route of 685 nets; sign-off: 43 corner-spacing violations, 33 deck markers
     - 11,780 (no cell changed)
   * - v6 (RTL cbd1f84, flow 64d5bd1; rebuilt, ECO in a cut)
     - ECO route in a cut, running (the route before it repeats run v4)
     - not measured yet
     - not measured yet
     - not measured yet
     - 0
     - 0 router markers after eight passes of the first route; the ECO cut at 62 after seven passes, 20 after a second cut with 49 released nets; check in full context not finished (session ended)
     - not measured yet
   * - v7 (RTL cbd1f84, flow ff790a8 to 48b4972; VSS straps beside VDD, skew ECO in the ECO)
     - GDS; ECO route of every net (0 markers); skew 62.2 ps SS, 72.6 ps FF; no sign-off
     - -4.65 before the ECO, +11.63 on the ECO's estimate
     - -4.91 before the ECO
     - -35.70 before the ECO, +10.00 on the ECO's estimate
     - 0
     - 0 router markers after eight passes of the first route; ECO cut 27 after its second cut; check 256 markers not in the baseline; a round as a cut 503; a round in full context at 4,734 and 1,175 router markers after its first two passes, not finished
     - not measured yet
   * - v8 (RTL cbd1f84, flow db1b5cd; swap stage from 4cb1edb with hold swaps)
     - whole sign-off: SIGNOFF FAIL, slack only (hold); own checks pass; skew 62.2 ps SS, 72.6 ps FF
     - +2.35
     - 0
     - -1.60 (FF), -0.86 (SS), 7 endpoints
     - 0
     - 0 router markers after eight passes, ECO route 0 after 14; sign-off routing and DRC pass
     - 11,770 (sign-off)
   * - v8h (run v8's route, swap stage from 9665728 with register swaps)
     - whole sign-off: SIGNOFF PASS, 29 checks (v8h_signoff.txt); own checks pass
     - +2.35
     - 0
     - +3.05 (SS), +6.0 (FF), +9.0 (TT)
     - 0
     - eco_fix check 0 markers beyond the baseline; sign-off routing and DRC pass
     - 11,770 (sign-off)
   * - revb on v8h (ECO on run v8h's database; ECO scripts fa88207)
     - whole sign-off: SIGNOFF PASS, 30 checks (revb_v8h_signoff.txt); own checks pass
     - +9.87
     - 0
     - +6.09
     - 0
     - cut routes 0 markers; checks 0 beyond the baseline after the re-check (12 not found again); sign-off routing and DRC pass
     - 11,770 (sign-off)
   * - clean rebuild (commit de10e25, empty build folder)
     - detailed route, first pass 42,025 markers as in run v8; stopped (kernel, then by hand) for memory
     - not measured
     - not measured
     - not measured
     - 0 (global route)
     - not reached
     - not measured
   * - release (make signoff, clean checkout of commit 3c0dba6)
     - whole sign-off of both revisions: SIGNOFF PASS, rev A 29 checks, rev B 30 (release_signoff.txt, release_revb_signoff.txt); rev A own checks pass; rev B own checks not ended in the session
     - +2.35 (A), +9.87 (B)
     - 0
     - +3.05 (A), +6.09 (B)
     - 0
     - rev A's DEF and GDS equal run v8h's; ECO route 0 markers; sign-off routing and DRC pass
     - 11,770 (sign-off)
   * - v9 (RTL of commit b802d72; flow of run v8h)
     - GDS after the ECO (route of every net, 0 markers; swap stage after commit d95e6b4); rev B and sign-off not run
     - +2.19 after the swaps (flow's timing); +48.9 at global route
     - 0.00 after the swaps
     - -5.48 after the swaps (12 endpoints below 0); 39 pins over the slew limit
     - 0
     - 0 router markers after the ECO's route; sign-off DRC not run
     - 67,339 at synthesis (73,214 cells)
   * - v10 (RTL of commit cff30b8; outline of commit 2701416; flow 66362af, ECO margins 864fbdd)
     - GDS after the ECO (route of every net, swaps, eco_final); rev A's first whole sign-off 28 passed, crossings failed; with the shift-mode reset entry its second SIGNOFF PASS (29 checks); rev A own checks all pass (v10_signoff.txt, v10_own_checks.txt, v10_routed.png); rev B built, 0 changed cells, its own checks, clock diff and diff pass, SIGNOFF PASS (30 checks; v10_revb_signoff.txt, v10_revb_own_checks.txt, v10_revb_routed.png)
     - +12.2 (sign-off, func SS); +50.2 at global route
     - 0
     - +5.6 (sign-off, FF); shift setup +574.5 at SS
     - 0
     - 0 router markers after the ECO's route (7 passes); eco_final cut check 0 beyond the baseline; sign-off routing, DRC and LVS pass
     - 67,290 at synthesis (72,557 cells); 85,826 cells placed

Run v3's record is ``v3.rst``, the probes of its misses ``v3_probes.rst``,
run v4's record ``v4.rst``, run v5's ``v5.rst`` (its whole sign-off's check
lines in ``v5_signoff.txt``) and rev B's ``revb.rst`` (``revb_signoff.txt``) and, on run v8h,
``revb_v8h.rst`` (``revb_v8h_signoff.txt``, ``revb_v8h_routed.png``), the release run of commit 3c0dba6's ``release.rst`` (``release_signoff.txt``, ``release_revb_signoff.txt``, ``release_routed.png``), run v9's ``v9.rst`` (RTL of commit b802d72) and run v10's ``v10.rst`` (RTL of commit cff30b8) and the release rebuild of commit ed2d356's ``release_v10.rst`` (stopped in its first detailed route). Further records: ``rtl_timing_pass.rst`` (a timing change set aside
for its throughput), ``first_tree.rst``, ``rtl_freeze.rst``,
``route_449111b.rst``, ``v6.rst``, ``v7.rst`` and ``v8.rst`` (the rebuilds; ``v8.rst`` also holds run v8h) and ``ir_vss.rst`` (the cause of VSS's static drop
offset, traced on a copy of rev A).

