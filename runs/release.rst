.. ----------------------------------------------------------------------------
.. release.rst  make signoff from a clean checkout of commit 3c0dba6
.. ----------------------------------------------------------------------------

==========================================
Release run: make signoff, clean checkout
==========================================

The release run is ``make signoff THREADS=12`` in a fresh clone of commit
3c0dba6 with an empty build folder, started at 01:38 and run alone on the
machine (15 cores, 47 GB). It rebuilt rev A from the RTL to GDS, built rev
B on a copy of that database (``make revb-gds``), wrote the bump feed
points and both pin files again beside their committed copies, ran the
whole sign-off of both revisions with ``--record``, and then the project's
own checks of both. Nothing was held with ``make -o`` and no stage was
reused from an earlier build.

1. Stages and times
-------------------

::

   synthesis to global route          01:38 to 02:07  (29 min)
   detailed route, first pass         42,025 markers, 0 at the end
   ECO repair and ECO route (all)     03:38 to 05:27  0 markers after the last pass
   final, GDS                         05:34
   rev B ECO (4 threads)              05:35 to about 06:28
   sign-off, rev A                    about 06:30 to 06:58 (1,465 s)
   sign-off, rev B                    06:58 to 07:21 (1,600 s)
   own checks of both revisions       from 07:21

2. Rev A is run v8h again
--------------------------

Rev A's results of this run match run v8h's, which was built in the
earlier build folder from run v8's route and a second swap stage:

::

   6_final.def   306d62169d3d3b31f702c6becd1b2e0d  both
   6_final.v     b21f2f161b0ea72c7a5d0a2eb6bc7144  both
   6_final.spef  equal apart from its *DATE line
   6_final.sdc   equal apart from the order of the two derate lines of
                 fakeram7_64x256
   6_final.gds   c8b634b43ff8c4f841248a68da156be4  both, with the dates
                 of its 258 BGNLIB and BGNSTR records set to zero

The GDS comparison hashed every record of both files in order, dates
zeroed (a short script run by hand, not committed). The routed picture
``release_routed.png`` (``flow/image_routed.py`` on this run's GDS) is
byte for byte ``v8h_routed.png``.

3. Rev B
--------

The rev B ECO printed the lines of ``revb_v8h.rst`` again: 685 pins
moved, 685 touched nets, 680 wires spliced; the first cut check 190
markers, 178 in the baseline, 12 not found again; south ports least slack
14.54 ps at 588 ps (south_lco_rx_class[1]); the repair 2 cells added,
1 resized, 5 wires put back, 6 touched nets; the repair's cut check 1,102
markers, all in the baseline (PASS). The check of the repair's cut held
45 GB of the machine's 47 GB at its peak (06:19), against about 28 GB
last recorded; it ended.

4. Sign-off
-----------

Rev A, ``signoff run signoff/l3_lco.toml -j 12 --record``: **SIGNOFF
PASS, 29 checks** (release_signoff.txt). Its 23 figures in
``signoff.csv`` are those committed from run v8h, unchanged (setup
+2.353 ps, hold +3.053 ps, 84,204 cells, 111.0 mW).

Rev B, ``signoff run signoff/l3_lco_revb.toml -j 12 --record``:
**SIGNOFF
PASS, 30 checks** (release_revb_signoff.txt; frozen 8 of 8, goals 6 of 6).
Its 24 figures in ``signoff.csv`` are those committed from rev B on run
v8h, unchanged (setup +9.867 ps, hold +6.088 ps, eco_cell_changes 3).
With both configurations run, ``runs/signoff.csv`` in the clean clone
was left byte for byte as committed.

5. Own checks
-------------

Rev A's own checks (``make own-signoff-checks``) ran from 07:21 to about
07:29 and all passed, each through ``scripts/pending_gate.py`` with
``signoff/pending`` empty:

::

   scan_shift: 84226 cells, 10982 scan flops, 1422 shift cycles, 204 s  passed
   four_state: 2638 samples of 14 control bits, 0 unknown                 PASS
   clock_skew_ps slow 62.2, fast 72.6 (flops 10,860 sinks)                passed
   slvt_share_pct 9.3 (7,859 SLVT of 84,204)                              passed
   outline: core 511.488 x 255.960 um, 52.42%, 0 failed                   passed
   south_ports: 1285 ports, worst distance 5.0 um, worst slack 150.4 ps   PASS

Rev B's own checks, the clock diff and ``revb-diff`` followed; the
session's time ran out before they ended, so their results in this run
are not recorded here. On rev B on run v8h, whose database the ECO's same
lines rebuilt, they all passed (``revb_v8h.rst``). ``make signoff`` in the
same clone, whose stages' stamps all hold, runs the two sign-offs and the
own checks again.
