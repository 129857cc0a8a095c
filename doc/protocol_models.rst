Protocol Models
===============

The lateral castout protocol and the directory pipeline are model-checked in
Murphi before their RTL is written. ``model/lco_messages.m`` holds the
messages between two regions and memory, and ``model/dir_pipeline.m`` holds
stages A to D of one region cycle by cycle. Each model is built at the
smallest size at which requests collide. Rumur generates the verifier, which
is compiled with ``cc -O2 -mcx16 -pthread`` and runs on four threads.
``make -C model run`` builds and runs every model with a limit of 300 s each
and fails on an error, a time-out or a missing tool. ``make -C model faults``
edits a model back to each rejected design of section 6 and requires one of
the checks listed there to fail.

1. Message Model
----------------

Two regions, memory and one snooping agent exchange castout requests,
accepts, refuses, beats, completions and releases in the three credit
classes REQ, RSP and DATA. Every region sends on one link per class with one
credit, and each link delivers in order. Memory always accepts and completes,
and it drops a castout whose beat 0 carries the invalid state, as a region
does. A receiver consumes a request as soon as its RSP link has a credit for
the answer, and it consumes responses and beats at once. It may refuse any
request, which stands for receive disabled as well as a full slot table.
The four beats are collapsed into a first beat, which carries the entry's
current state, and a last beat, which carries the data. A message that its receiver does not expect in its present state fires
an explicit error rule. This covers a response whose line address, source or
phase does not match its entry, so the model shows that the address check of
the specification is never needed outside a reset.

The snooping agent stands for every other requester and for the fabric. It
sends read and invalidating snoops to both regions, takes the line after an
invalidating snoop, writes it back to memory, and fills a region's miss with
it. A region's core can write a line it holds exclusive or modified and can
cancel a castout whose data has not left. A region evicts any line at any
time, to its peer or to memory as the lateral-copy and lateral-source marks
allow.

The model is run at two sizes, which the following table gives. The full size
has two entries, so that a demand holding its reservation can cancel a
castout. The saturated size has one entry and one slot a region, so that two
regions can fill their trackers with castouts to each other.

=========================== ============== ===============
Item                        Full size      Saturated size
=========================== ============== ===============
Regions                     2              2
Lines                       2              2
Ways a region               1              1
Castout entries a region    2              1
Install slots a region      2              1
Credits a class and link    1              1
Fills by the agent          2              unbounded
=========================== ============== ===============

Every copy of a line carries a one-bit data version, which is set while the
copy holds the newest write. A write sets it on the writer and clears it on
every other copy, memory and beats in flight included. The checks below are
evaluated in every state.

======================================================== ==============================================================
Check                                                    Fails when
======================================================== ==============================================================
at most one owner of a line                              two holders are exclusive or modified, or one is and another
                                                         holds the line shared (the agent, a tag, an entry before beat
                                                         0, a slot that holds all four beats)
every valid copy holds the newest data                   a tag, an owning entry, a full slot or the agent holds a
                                                         stale version
memory holds the newest data unless a dirty copy exists  memory is stale and no modified copy exists anywhere
snoop reads stale memory, owner supplies stale data      a snoop completes with a stale version
message arrives in a state that does not expect it       error rule for every unexpected message
castout entry freed while a message names it             an entry frees while a response or a slot still refers to it
install slot freed while a sender still uses it          a slot frees while beats, a release or an accept refer to it
install meets an owned copy                              an install finds its line held exclusive or modified
deadlock                                                 after requests stop, a state other than the drained one has
                                                         no enabled rule
======================================================== ==============================================================

Requests stop in one rule, which is enabled in every state and disables the
agent, evictions and demands from then on. The castouts in flight must then
drain to free entries, free slots and empty links with no help from snoops or
demands. In this mode every rule moves a castout forward, and a line moved
laterally cannot move laterally again, so a stuck state is the only way the
drain can fail.

2. Pipeline Model
-----------------

The pipeline model clocks stages A, L, M, C and D of one region in a single
rule, with one rule instance for each source that the arbiter can grant. It
holds the tag and LRU macros of one set of two ways, four lines that map to
that set, two castout entries, one install slot and a tag write queue of two.
An entry is reserved at A and allocated at D, and every lookup reserves a
queue entry at A. A decided write enters the queue and a forwarding register
at the end of its D, is granted at A, and lands at the end of its M. Its
register is released at the end of the cycle in which it lands, after that
cycle's C has used it. The operation one cycle behind a writer is patched at
the start of its own D. The LRU macro is read at M and written in the cycle
after D, and D applies the updates of the last four cycles. The match of A
covers castout entries and install slots, the victim address registered at D
is compared with the operation in L in the next cycle, and a castout
allocated at D sets the match of the operations in C, M and L.

Peer responses and the data path are events between clocks. Beat 0 can be
granted to an owner entry, an entry can be freed, a castout can be accepted
into the slot, its last beat is held no sooner than four cycles after the
accept, and a slot whose install has been decided sends its install beats and
frees. The arbiter may grant any eligible source in any cycle, which covers
every priority and the age-color drain. A shadow copy of the tags and LRU way
takes every decision at its own D. The checks are listed in the following
table.

====================================================== =================================================================
Check                                                  Fails when
====================================================== =================================================================
operation at D sees a tag other than the decided one   a way of D's view, after forwarding and the patch, differs from
                                                       the shadow
operation at D sees an old LRU way                     D's LRU way differs from the shadow
a set holds one line twice                             two ways of the shadow hold one line
castout lost for lack of an entry                      D allocates a castout with no free entry
snoop answers miss while the tracker holds its line    a snoop misses while an entry or a full slot holds the line
demand allocates a line that the tracker holds         a demand misses while an entry or a full slot holds the line
match names a free entry, or another line              D reads an entry or slot through a stale match bit
reservations match the lookups in flight               a reservation is lost or held twice
tag writes land out of order                           a write lands ahead of an older one
====================================================== =================================================================

Because D chooses its victim from its view and its LRU way, the first three
checks together mean that two misses to one set never choose the same victim.

3. Runs
-------

The figures below are from ``make -C model run`` on a shared 15-core machine
under load, with four verifier threads. Generating and compiling the three
verifiers takes about four minutes more, so the whole run takes about seven.

==================================== =========== ============ ========
Model and size                       States      Rules fired  Time (s)
==================================== =========== ============ ========
``lco_messages``, full size          2,347,786   12,981,719   66
``lco_messages``, saturated size     163,240     710,520      3
``dir_pipeline``                     7,778,000   38,239,634   124
==================================== =========== ============ ========

No check fails on the decided protocol at either size of either model.
``make -C model faults`` takes about twelve minutes, most of it compiling
the fifteen edited verifiers.

4. Rules Settled by the Models
------------------------------

The decisions of the specification leave the rules below open. The models
take them as stated, and the specification carries them.

#. Every region decides a snoop from its tracker, slot and tag state in the
   same cycle. The message model evaluates a snoop at both regions in one
   step, which holds only if the fabric delivers each snoop to every region
   in the same cycle. With skew between regions, a snoop can pass the
   receiver before ownership moves and reach the sender after its
   completion, and both then answer miss. This was not modeled and rests on
   the fabric.
#. The fabric completes a snoop with the owner's data when one region
   answers as owner, even if another answers retry. The owner has already
   given up the line by then.
#. Within a region, a retry (an entry in transit or a slot holding all four
   beats) takes precedence over an owning entry or a tag hit for the same
   line.
#. A read snoop that takes a modified line also writes it to memory, so the
   line becomes shared and clean. The message model lets an exclusive line
   answer as owner and supply its data too, where the block answers
   HIT_CLEAN without data (Interface Specification, section 5.1).
#. An install or reinstall that finds its line already valid in the set
   writes no new way. Both copies are then shared.
#. A cancelled entry answers snoops as the owner until its reinstall is
   decided, and from then on it matches nothing while it waits for its
   response. A cancelled entry that has not sent its request sends none.
#. An entry may be reused while its release is in flight, which relies on
   REQ messages being delivered in order on each link.
#. A demand needs a castout-entry reservation at A even when it cancels, as
   every core request does. Without it, two demands can cancel both entries,
   and the two reinstalls then wait for an entry forever.
#. Install slots join the match at A from the accept, and D reads the slot's
   state in its own cycle. A slot that had joined only once it held all four
   beats could fill between a snoop's A and its D unseen.
#. The last beat of a castout reaches the receiver no sooner than four cycles
   after the accept, which the accept's crossing and four beats ensure. With
   three cycles, a slot accepted just after a demand's A fills before its D.
#. Freeing an entry also clears the victim address registered at D for it.
   Otherwise the operation in L takes a match bit for an entry that is free
   or already reused.
#. The LRU window of four cycles is one more than the model needs with the
   LRU write in the cycle after D. A window of three also passes, and two
   fails.

5. Limits of the Models
-----------------------

The message model has one way a region and one credit a class. In the full
size the agent fills the regions at most twice, for both lines together.
Peer selection, capacity hints and the victim read from the data array are
left out, as are resets, error responses and snoop data on the castout bus,
which the model delivers within the snoop. Beats 1 and 2 are not modeled. A
cancel in the cycle of the beat 0 grant is left to the pipeline model, where
the grant is seen first and the demand is retried.

The pipeline model has one set, so it never exercises the set compare of the
forwarding registers and of the LRU history. Tag states are valid and invalid, and
every snoop invalidates. A state change that keeps the line takes the same
write and forwarding path, so it is left out. Error handling (correctable
write-back and uncorrectable errors), stage O, the response ports and the
coherence states of the tracker are not modeled. Both models stop at the block's
pins, and the testbench covers the rest.

6. Counterexamples
------------------

Each rejected design below was checked by editing a model back to it, and
each gives the counterexample described. With four threads the verifier
stops at the first failing state that any thread meets, so a fault can end on
either of two related checks, and the table gives both. Every counterexample
must become a testbench case of the name given.

.. list-table::
   :header-rows: 1
   :widths: 24 18 30 28

   * - Bench test
     - Model and fault
     - Counterexample
     - Check that fails
   * - ``tb:snoop_retry_in_transit``
     - messages, ``in_transit_miss``
     - The sender answers a snoop as not holding the line once beat 0 has
       left, and the slot is not yet owner. A read snoop then reads memory,
       which is stale, while the modified line is in flight.
     - snoop reads stale memory, or at most one owner of a line
   * - ``tb:snoop_owner_over_retry``
     - messages, ``retry_over_owner``
     - The receiver has installed the line and the sender still waits for
       its completion. An invalidating snoop gets owner from the receiver and
       retry from the sender, and the fabric retries. The modified line is
       gone.
     - memory holds the newest data unless a dirty copy exists, or snoop
       reads stale memory
   * - ``tb:cancel_release_slot``
     - messages, ``no_release``
     - A castout is cancelled after its request and accepted. Without a
       release the entry frees while the peer's slot still names it.
     - castout entry freed while a message names it, or install slot freed
       while a sender still uses it
   * - ``tb:beat0_current_state``
     - messages, ``header_state``
     - An invalidating snoop takes the line from the sender between request
       and beat 0. The receiver installs the state of the request, and two
       owners exist.
     - at most one owner of a line, or every valid copy holds the newest
       data
   * - ``tb:crossed_castouts_full_trackers``
     - saturated messages, ``complete_after_install``
     - Each region's only entry holds a castout to the other, and each
       install waits for an entry. With the completion sent after the
       install, neither entry frees.
     - deadlock
   * - ``tb:cancel_needs_entry_reservation``
     - messages, ``cancel_unreserved``
     - Two demands cancel the castouts in both entries. Each reinstall waits
       for a free entry.
     - deadlock
   * - ``tb:patch_one_behind_writer``
     - pipeline, ``no_patch``
     - Two demands for one line at distance 1. The second reaches D with the
       tag it read before the first one's allocation and would allocate the
       line a second time.
     - operation at D sees a tag other than the decided one
   * - ``tb:forward_until_landed``
     - pipeline, ``forward_until_issue``
     - The forwarding register is released when its write is granted. A
       lookup that read the macro before the write landed sees the old tag.
     - operation at D sees a tag other than the decided one
   * - ``tb:lru_window``
     - pipeline, ``lru_window_2``
     - A demand three cycles behind another to the same set reads the LRU
       way before the first one's update lands, and a window of two cycles
       no longer holds that update.
     - operation at D sees an old LRU way
   * - ``tb:miss_reserves_entry``
     - pipeline, ``miss_unreserved``
     - A demand is granted while every castout entry is busy or reserved.
       Its victim is valid, and D finds no free entry.
     - castout lost for lack of an entry
   * - ``tb:snoop_after_castout_alloc``
     - pipeline, ``no_victim_compare``
     - An operation is in A when D allocates the castout of its line, and
       the castout entry is not yet visible to A. Without the compare in L,
       it misses while the entry holds the line.
     - demand allocates a line, or snoop answers miss, while the tracker
       holds it
   * - ``tb:younger_match_castout``
     - pipeline, ``no_younger_match``
     - A castout allocated at D does not set the match of the operations in
       L, M and C. One of them for the victim's line misses at its own D.
     - demand allocates a line, or snoop answers miss, while the tracker
       holds it
   * - ``tb:accepted_slot_match``
     - pipeline, ``slot_match_held``
     - A slot accepted before a demand's A fills before its D, and the
       demand, which did not match the slot, allocates the line.
     - demand allocates a line, or snoop answers miss, while the tracker
       holds it
   * - ``tb:accept_to_last_beat``
     - pipeline, ``accept_delay_3``
     - A slot accepted just after a demand's A holds all four beats three
       cycles later, before the demand's D.
     - demand allocates a line, or snoop answers miss, while the tracker
       holds it
   * - ``tb:victim_register_free``
     - pipeline, ``victim_kept_on_free``
     - An entry allocated at D frees in the next cycle, and the registered
       victim address still sets its bit in the operation in L.
     - match names a free entry, or another line
