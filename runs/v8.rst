.. ----------------------------------------------------------------------------
.. v8.rst  Run v8 of l3_lco: run v7 again, with hold swaps
.. ----------------------------------------------------------------------------

=============
Run v8
=============

Run v8 rebuilds rev A from an empty build folder, since the machine's cache
was empty again at the start of the session. It started with ``make gds``
at 12 threads from commit db1b5cd, the commit of run v7's GDS, so every
stage up to the ECO's route runs the scripts of run v7. The swap stage
runs from commit 4cb1edb or later, which adds a hold repair by
threshold-voltage swaps (section 2).

This record is written while the run goes on and says how far it got.

1. Synthesis to detailed route
------------------------------

Synthesis to the end of the global route took 29 minutes. The balancing
step ended as in runs v4, v6 and v7, and the detailed route's first pass
counted run v7's markers:

::

   Clock balance: sink round 2, 0 groups delayed, 0 groups re-driven, sinks 603.5 to 659.1 ps (skew 55.5)

The detailed route counted run v7's markers in each of its eight passes
(42,025, 9,224, 7,618, 368, 45, 10, 10, 0) and took 1 h 32 min, with a
peak of 31.9 GB.

2. Hold swaps in the swap stage
-------------------------------

Run v7's swap stage left hold at -1.6 ps on its own timing (the extracted
full reroute, both corners), and run v5 lost 2.0 ps between the same
stage (5.8 ps) and the whole sign-off (3.8 ps), so run v7's route would
most likely miss hold in sign-off by about 3.6 ps. The swap stage
(``flow/eco_swap.tcl``) now slows, for each endpoint under 6 ps of hold
(``LCO_ECO_SWAP_HOLD_MARGIN``), the combinational cells of its worst hold
path to a slower flavour of the same cell (SLVT to LVT to RVT, one
outline), the cells with the most setup slack first. A swap stays only if
the endpoint gains, worst setup and hold do not fall, and no pin goes over
its slew or capacitance limit. The swaps join the stage's list, which
``flow/eco_apply.tcl`` makes on the routed database.

It was tried on run v8's clock-tree database with placement estimates and
a margin of 14 ps, to have endpoints to work on:

- The first try swapped a clock repeater. A path's pins run from the
  endpoint back through the launching register into the clock tree, so the
  list now stops at the launching register or an input port, and a cell on
  a clock net is skipped with a warning.
- The second try made 104 swaps on 868 endpoints in under five minutes,
  but worst hold fell from 7.63 to 0.86 ps between accepted swaps. A swap
  and its undo did not give back the first timing (9.84 ps before, 8.59 ps
  after, on one endpoint), since the swap dropped the estimated parasitics
  of the cell's nets. The stage therefore reads its extraction again before
  its last report.

On run v8's detailed route (5_2_drt, extracted as the swap stage extracts
it, both corners loaded), a swap and its undo gave back the first timing
exactly, by the timer's command and by the database's master swap alike,
so with extracted parasitics the stage judges each swap on true figures:

::

   probe cell place25323 BUFx2_ASAP7_75t_L -> BUFx2_ASAP7_75t_R on u_stage.u_ibuf.u_macro/wd_in[175]
   start:    hold -26.539 setup 266.700 | worst setup -4.645 hold -35.699
   rsz slow: hold -22.221 setup 251.003 | worst setup -4.645 hold -35.699
   rsz back: hold -26.539 setup 266.700 | worst setup -4.645 hold -35.699

The whole hold pass on the same database, before the ECO's hold repair
(worst hold -35.7 ps), made 310 swaps in 12 minutes and cleared 129 of
the 401 endpoints under 6 ps; the rest need more delay than a slower
flavour gives, which is the ECO's hold repair's work. Its figures in the
loop and after the extraction was read again were the same (setup
-4.65 ps, hold -35.70 ps, the worst endpoint being one that no swap
reaches).
