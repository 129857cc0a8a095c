.. ----------------------------------------------------------------------------
.. rtl_freeze.rst  RTL freeze of l3_lco rev A
.. ----------------------------------------------------------------------------

=====================
RTL Freeze, Rev A
=====================

The RTL is frozen at commit 449111b. From there on an RTL change needs a
reason from a report, a review or a failing test, given in its run record.

At freeze the whole testbench passes (14 of 14 runs, snoop latency 7 cycles,
999 cycles per 1,000 directory operations, 699 and 799 cycles per 100
castout lines out and in), coverage reaches 99.5% of lines and 98.1% of
branches, and the RTL compiles and runs in Icarus without an unknown control
output after reset. The last changes before freeze fixed the three faults
that new directed tests found, and recoded three constructs for
Icarus without a change of function.

The figures below come from the synthesis and floorplan of run
route_449111b, with scan flops swapped in before the outline is sized.

======================================  ======================
Figure                                  Value
======================================  ======================
Instances after synthesis               68,636
Flops (9,477 scan, 10 synchronizer)     9,487
Standard-cell area                      9,513.4 um2
Macro area (22 macros)                  58,427.4 um2
Core area at 52% utilization            130,655.5 um2
Core                                    510.624 x 255.690 um
Die (2.16 um margin)                    514.944 x 260.010 um
Starting utilization                    52.04%
======================================  ======================

The core's height is set by 52% utilization and the 2:1 aspect, and stays
above the 250.56 um that the tag row and the south band need. Its width is
then rounded to the tag row's site grid, which leaves it 0.756 um short of
twice the height.

Commit 03c4647 changed synthesis but not the RTL. Register arrays are
mapped to flops before Yosys's memory passes, so that every flop keeps its
RTL name for the sign-off rtl check. Nine copies of queue read pointers that
the memory passes had made are gone, and ABC maps the rest a little
differently. The outline is computed from the synthesized area, so it moved
with it. Run route_ends gives the figures below, and its outline replaces the
one above.

======================================  ======================
Figure                                  Value
======================================  ======================
Instances after synthesis               68,187
Standard-cell area                      9,457.1 um2
Core area at 52% utilization            130,547.2 um2
Core                                    510.192 x 255.690 um
Die (2.16 um margin)                    514.512 x 260.010 um
Starting utilization                    52.04%
======================================  ======================

Change after freeze: south port registers
-----------------------------------------

Reason: the south port report of run route_ends (``scripts/south_ports.tcl``
on the tree's database) found five south inputs whose registers could not
stand at their pins. ``south_snoop_valid``, ``south_lco_rx_valid``,
``south_lco_rx_class[1:0]`` and ``south_victim_valid`` drove the write
enables of whole receive queues, 34 to 194 registers up to 51.5 um from the
pin, with as little as -66.7 ps of setup slack against the 150 ps that rev B
needs. Commit a6cca89 gives every south input one port register, taken every
cycle. A snoop that is not granted in its cycle A moves from its port
register into the snoop queue, whose head goes first, so the uncontended
snoop still answers in cycle 7. Victim and castout-in data beats enter their
queues a cycle after the port register.

The bench, coverage and mutants pass on it (the bench's castout figures
became 672 and 795 cycles per 100 lines, from 699 and 799). The global
placement of run v3 holds every south port register within 3.7 um of its
pin, with at least 439 ps of setup slack. Its synthesis gives the figures below, and its outline replaces the one
above.

======================================  ======================
Figure                                  Value
======================================  ======================
Instances after synthesis               69,520
Standard-cell area                      9,702.5 um2
Core area at 52% utilization            131,019.1 um2
Core                                    511.488 x 255.960 um
Die (2.16 um margin)                    515.808 x 260.280 um
Starting utilization                    52.04%
======================================  ======================

Change after freeze: last-beat holds on the castout-in path
-----------------------------------------------------------

Reason: a cycle-by-cycle count of the castout-in path
(``tests/probes/inbound_count.sh``, a probe bound into a separate build of the
bench) found the inbound line buffer's port busy in all 799 cycles that 100
castout-in lines took in the workload run's castout-in phase, with 399 writes
and 400 install reads. Every inbound beat was written once and read once, so
the design sat at exactly 8 cycles per line, which is the limit itself. The
bench's figure of 795 and the 801 of the reordered stream differ only in where
their windows fall. The victim pass-through serves the outbound buffer alone
and gave no cycle on this side.

The line staging now keeps beat 3 of an inbound line in one of four hold
registers (``HOLD_BEATS``) when one is free, and takes its install or
writeback beat from there, so that a held line uses 6 port cycles instead of 8.
A hold is freed when its beat has been read or its slot has been freed. The
Design Specification, section 11.1, gives the bound and the count. The pins
behave as before, except that install beats and castout-in credits can come
sooner.

The testbench gained the run ``workload_reordered``, the stream that gave 801,
and checks in both workload runs that the castout-in figure stays within the
800 cycles that the specification allows. Against the RTL before this change
that check fails on the reordered stream (801 cycles per 100 lines).

===========================================  ==============  ==============
Figure                                       Before          After
===========================================  ==============  ==============
Castout in, workload (cycles per 100 lines)  795             621
Castout in, reordered stream                 801             606
Inbound buffer port cycles per line          8.0             6.0
Castout out, workload                        672             672
Added flops (four 256-bit holds, tags)       0               1,052
===========================================  ==============  ==============

The added flops are counted from the RTL. No synthesis or layout has been run
on this change, so its cell count, area and timing are not known yet.

Change after freeze: tag write queue of six entries
---------------------------------------------------

Reason: the mutation check left the head compare of the tag write queue's
eighth entry alive, because that entry is never valid. A proof by induction
(``make formal``: the arbiter and queue RTL with free inputs, the stages
between them reduced to their reservation timing) showed more than that. With
eight credits the free credits, the reservations in flight and the queued
writes add up to eight, the queue holds at most five writes at the start of a
cycle, and a sixth lands only in a cycle in which the head issues. The seventh
and eighth entries were never written.

The queue now has six entries (``WRITE_DEPTH``) and keeps its eight credits
(``WRITE_CREDITS``), so that every entry is used and the grants and the pins
behave as before. Its round robin counts modulo the depth. The forwarding into
the ways loses the two unused queue entries, which are on the tag write paths
that remain open for setup. A first try with five entries lost an invalidation
in ``tracker.write_queue_full``: the proof had bounded the writes held at the
start of a cycle, and a write that lands while the head issues needs an entry
of its own. The proof now bounds that sum and fails on a queue of five at step
15. The Design Specification, section 3.2, gives the argument.

The bench, coverage and mutants pass on it, with the castout figures unchanged
(621 and 606 cycles per 100 lines in, 672 and 640 out). No synthesis or layout
has been run on this change.
