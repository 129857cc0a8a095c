.. ----------------------------------------------------------------------------
.. release_v10.rst  make signoff from a clean clone of commit ed2d356
.. ----------------------------------------------------------------------------

==============================================================
Release rebuild of commit ed2d356: make signoff, empty folder
==============================================================

The release rebuild is ``make signoff THREADS=12 SIGNOFF_FLAGS=--release``
in a fresh clone of commit ed2d356 with an empty build folder, started on
2026-12-25 at 06:21 and run alone on the machine (15 cores, 47 GB). It is
to rebuild rev A from the RTL to GDS, build rev B on a copy of that
database, write the bump feed points and both pin files again beside
their committed copies, run the whole sign-off of both revisions with
sign-off's release bars (which compare the figures with runs/signoff.csv
and let no item stay open), and then the project's own checks of both.
Nothing is held with ``make -o``.

The rebuild takes longer than one working session: run v10's first
detailed route took 3 h 11 min and its ECO route 3 h 05 min. It was
stopped at 10:23, in the fourth pass of its first detailed route, to end
the working session in time; the route left nothing, and it resumes from
the stages' stamps in the same clone and build folder with that route.

1. Stages reached
-----------------

::

   synthesis to global route   06:21 to 07:10
   first detailed route        07:10 on: 35,799, 7,001 and 5,115 markers
                               after its first three passes, as in run
                               v10; stopped at 10:23 in the fourth pass
                               (2,440 markers at half of it, as in run v10)

2. Equal to run v10 so far
--------------------------

Each result below was compared with run v10's in its own build folder, as
an MD5 sum of the file:

::

   1_2_yosys.v, 1_synth.odb    equal
   2_floorplan.odb             equal
   3_place.odb                 equal
   4_cts.odb                   equal
   5_1_grt.odb                 equal (total wire length 1,419,380 um and
                               85,991 routed nets in both logs)
   scan_chains.json            equal
   1_synth.sdc                 equal apart from the order of the two
                               derate lines of fakeram7_2048x39 and
                               fakeram7_64x256
   stage stamps                synth, synth_sdc, floorplan, place, cts and
                               route equal

3. Not run yet
--------------

The first detailed route again from its start, the ECO on the routed
database (repair, route of every net, swaps and ``eco_final``), the GDS,
rev B, both sign-offs with the release bars and the own checks.
