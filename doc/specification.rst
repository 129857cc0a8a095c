.. ----------------------------------------------------------------------------
.. specification.rst  Design, floorplan and clocking of l3_lco
.. ----------------------------------------------------------------------------

=====================================
L3 Directory and Lateral Castout Unit
=====================================

Design Specification
====================

1. Design
---------

The block ``l3_lco`` holds the tag directory of one L3 region and moves the
region's victims to peer regions or to memory. A region is 4 MB, 16-way, with
128-byte lines in 2,048 sets. The chip has 16 regions and one copy of the
block in each. The block is hardened flat in ASAP7 at 850 MHz, with about
67,000 standard cells and 22 SRAM macros.

The directory pipeline takes one operation per cycle, either a lookup or a tag
write. A lookup reads the set in all 16 ways, corrects each entry, compares
the 16 tags and chooses a victim by pseudo-LRU. Core requests enter on the
north edge. Snoops, castouts from peers and the data array's interfaces enter
on the south edge, which abuts the region's data array and fabric stop. A
victim that leaves the region is held in a castout entry, and the entry stays
a coherent transaction until the receiver completes it. Snoops and demands
that meet the line in the meantime are answered from the entry. The register
ring enters on the west edge on its own clock.

Rev A is signed off at the present south budgets. Rev B is an ECO on rev A's
routed database, which tightens the south budgets and swaps two buses along
the south edge (section 17). What is seen at the ports and registers, and the
outcome wherever requests meet, is given in the Interface Specification. This
document gives the structure behind it.

2. Units
--------

The RTL has one module per file, and each unit is built at full size from the
first synthesis. The units are listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Unit
     - Instances
     - Function
   * - ``l3_lco``
     - 1
     - Top level. Connects the units and holds the reset synchronizers.
   * - ``dir_arbiter``
     - 1
     - Grants one directory operation per cycle (section 4)
   * - ``dir_pipeline``
     - 1
     - Stages A to D, the tag write queue of six writes with its eight
       credits, the forwarding registers and the init walker (section 3)
   * - ``dir_way``
     - 16
     - Read register, forwarding select, correction, tag compare and
       victim-address compares of one way, placed in that way's macro channel
   * - ``plru_tree``
     - 1
     - Victim choice and update of the pseudo-LRU (section 5)
   * - ``castout_tracker``
     - 1
     - ``TRACKER_ENTRIES`` outbound castouts, each also an outbound buffer
       slot (section 7)
   * - ``install_tracker``
     - 1
     - 16 inbound slots, each from ACCEPT until its line has been installed
   * - ``peer_select``
     - 1
     - Target region from peer capacity hints and the accept history
       (Interface Specification, section 6.2)
   * - ``line_stage``
     - 1
     - The two line buffers, the four last-beat holds, beat sequencing,
       credits and pass-through (section 11)
   * - ``ring_node``
     - 1
     - Register ring node (ring domain) and the register bank (core domain)
   * - ``sram_tag``, ``sram_lru``, ``sram_line``
     - 16, 4, 2
     - Macro wrappers (section 10)
   * - ``clock_gate``, ``sync_cell``, ``reset_sync``
     - as used
     - Clock gate, two-stage synchronizer and reset synchronizer wrappers

``TRACKER_ENTRIES`` was planned at 16 and may be set from 8 to 16 after the
first synthesis. It is also the number of outstanding castouts. The first
synthesis of the flow gave 76,694 cells (10,316 flops) at 16 entries and
67,114 cells (9,418 flops) at 8, both above the plan's 50,000, so the
parameter is set to 8 and the planned size is corrected to about 67,000
cells. The 256-bit beat registers of the port and staging paths (about 2,800
flops) are most of the difference.

3. Directory pipeline
---------------------

3.1 Stages
~~~~~~~~~~

One directory operation issues every cycle. The tag macros are single-ported,
so a tag write takes an issue slot of its own and travels down L and M like a
lookup, with the write enable of one way. Every stage ends in a register. The
table gives each stage with the cycle in which an uncontended snoop occupies
it, where cycle 0 is the cycle in which the snoop is valid at the south pins.

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Stage
     - Snoop cycle
     - Work
   * - P (port)
     - 0
     - Snoop port register beside its pins, taken every cycle. A snoop not
       granted in its cycle A moves on into the 4-entry snoop queue, whose
       head goes ahead of the port register.
   * - A (arbitrate)
     - 1
     - Grant and reservations (section 4). Match of the granted line address
       against all castout entries and install slots.
   * - L (launch)
     - 2
     - Set, enables and write data registered for all 16 tag macros and the
       read of one LRU macro. Compare with the victim of the last allocation
       (rule 4).
   * - M (macro)
     - 3
     - Macro access. Read data registered beside each macro's read pins.
       Compare with the victim of the last allocation (rule 4).
   * - C (correct)
     - 4
     - Per way: forwarding, correction, tag compare, state decode and the
       victim-address compares
   * - D (decide)
     - 5
     - Hit way, victim, new state, tracker and slot updates, response, tag
       write queued, LRU update
   * - O (output)
     - 6
     - Response register beside its pins. The snoop response is valid at the
       pins in cycle 7.

Cycle 7 is the last cycle of the fabric's response window, so no stage may be
added between P and O. The match against castout entries stays in A, in the
cycle in which the snoop leaves its port register, because an entry allocated
at D in one cycle must be visible to the operation granted in the next.

3.2 Ordering rules
~~~~~~~~~~~~~~~~~~

Operations are ordered by their grant at A. Each operation must see the set,
the trackers and the pseudo-LRU as left by every operation granted before it,
although an older operation decides in D after younger ones have read the
macros. The rules below provide this, and they are the only stalls and
bypasses of the pipeline.

1. Reservations. Every grant other than a queued write takes one of the
   eight credits of the tag write queue, and a core request or install also
   reserves a castout entry for its victim. The reservations are taken at A
   and returned at D when they are not used, and a queued write returns its
   credit when it is granted. The arbiter grants only operations whose
   reservations can be taken (section 4.2). The queue holds six writes, as
   derived below.

2. Tag forwarding. A tag write decided at D is held in a forwarding register
   from the next cycle until every operation that read the macro before the
   write landed has left C. In C each operation compares its set with the held
   writes and takes the youngest matching write in place of that way's read
   data. The operation exactly one cycle behind the writer is in C while the
   writer is in D. It is patched at the start of its own D instead, where the
   written way's compare is redone from the written entry. No path therefore
   runs from D's decision back to the channels within one cycle.

3. LRU updates. The LRU macros sit beside D. Before D chooses a victim, it
   applies to the word that it has read the updates made by D to the same set
   in the previous four cycles, oldest first.

4. Castout visibility. A castout allocated at D sets the match of every
   younger operation whose line address equals the victim's. The two
   operations granted in the two cycles after the allocating one are in M and
   L while it is in C, and C compares each way's tag with their addresses, so
   D only selects the chosen way's results. The next two operations are then
   still being granted or not yet granted. D therefore registers the victim's
   line address, and in the following cycle the operations then in M and L
   compare their own addresses with it and set their match. Operations
   granted later see the entry at A. The compare in L closes the case in
   which a snoop is granted in the cycle its line's castout is allocated
   (Design Review, S2).

5. Tracker state. D reads a matched entry's or slot's state as it is in that
   cycle. Peer responses and data departures change that state directly.
   D's own changes reach the trackers in the next cycle, and a response used
   in that cycle acts on the state with them applied. Freeing an entry or a
   slot clears its bit in every match in flight, whether a slot is freed at
   the end of its install or writeback or by a RELEASE, and an entry is
   freed only after its pending buffer reads have finished.

6. Snoops ahead of writes. Snoops are granted ahead of queued tag writes,
   which rule 2 makes safe. A snoop waits for a grant only in the cases that
   section 4.3 counts as contention.

7. Tag errors. Correction, write-back and the disabling of a way follow
   section 9.

The tag write queue needs fewer entries than it has credits, because a credit
is also held while its operation is in flight. A lookup's credit is taken at A
and reaches the queue as a write six cycles later, at the end of the cycle
after D, or is counted free again a cycle after that. When no credit is free,
only the queue's head can be granted, so it issues, and the credit that it
returns goes to the next waiting lookup. Lookups and queued writes then take
turns, and at least two credits are always free or held in flight outside the
queue. The free credits, the reservations in flight and the queued writes add
up to eight in every cycle, so at most five writes are held at the start of a
cycle. A sixth can land in a cycle in which the head issues, because a landing
write takes an entry that was free at the start of the cycle. The queue
therefore has six entries, every one of which is used, and a write never lands
on a full queue.

The bound was also proved on the RTL of the arbiter and the queue, with every
other input free and the stages between them reduced to when a lookup decides
and whether it writes. Induction over 20 cycles holds the count of eight, a
queue of at most six writes including the one landing, and no write landing on
a full queue. A cover trace fills the sixth entry 16 cycles after reset. A
queue of five entries fails the same proof.

3.3 Cancel and reinstall
~~~~~~~~~~~~~~~~~~~~~~~~

A demand that matches a castout entry whose first beat has not been granted to
the castout-out bus cancels the castout at D and gets RETRY. Beat 0 is not
granted in a cycle in which D holds an operation that matches the entry, so a
cancel and the departure of the data never fall in one cycle. For the same
reason a REFUSE drops a clean line only in a cycle in which D holds no such
operation, and a cancel applied meanwhile keeps it for its reinstall. Once all
four victim beats are in the outbound buffer and the entry has no request
outstanding, the castout tracker requests a reinstall, which the arbiter
treats as an install. No request is outstanding once the response to the
entry's CO_REQ has arrived and any RELEASE that the entry owes has been sent.
The reinstall chooses a victim at D, writes the tag with the entry's current
coherence state and the lateral source qualifier, and sends the four beats
from the outbound buffer on ``south_install``. A reinstall whose entry has
reached state I installs nothing.

Until the reinstall passes D, snoops that match the cancelled entry are
answered from it as from any entry whose data has not left. From then on,
snoops and demands that match it get RETRY, because the tag and the entry
would otherwise both answer for the line. The RETRY covers those decided at D
up to the cycle in which the fourth install beat is granted to
``south_install``, two cycles before that beat is presented. The entry is
freed when the reinstall's beats have been read and the response to its
request, if one was sent, has arrived (section 7.3).

3.4 Initialization
~~~~~~~~~~~~~~~~~~

The tag macros power up with random contents. About 69% of random words are
uncorrectable (section 9), so they would soon disable every way, and some of
the rest would give false hits. After every core reset an init walker
therefore writes one set per cycle, sets 0 to 2,047, with an invalid entry
(state 0 and tag 0, with its correct check bits) in all 16 ways at once, and
it clears all LRU words. The walker drives the macros directly at L, because
nothing else is issued while it runs. ``south_link_ready`` and
``north_req_ready`` rise, and the receive credits are returned, only after it
has finished (Interface Specification, section 11). The same walk also removes
the stale tags that a core reset alone would leave behind.

3.5 Install and victim read order
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An install that evicts a victim whose data must leave uses one set and way of
the data array twice, first for the victim read and then for the install
beats, and the two travel on separate channels. The first install beat for
that set and way is therefore held until the victim read has been issued on
``south_array``. The data array's side of the
rule is given in the Interface Specification, section 8. The data of a core
INSTALL is written by the core and not seen by the block, which relies on that
data reaching the array before the array serves a later read of that set and
way.

The core writes that data only after taking the INSTALLED response, and the
way can meanwhile be invalidated or evicted and chosen by a castout install or
reinstall. The response queue therefore compares each install and reinstall
that places a line, in the cycle after its decide stage, with the set and way
of every INSTALLED response that it still holds, the pin register included. A
match holds the install beats of that slot or entry until the core has taken
every matching response. No later response can name the set and way while
those beats are pending, because the way is busy and a demand for its line
gets RETRY. A held response waits only for earlier victim reads and for
``north_resp_ready``, never for an install beat, so the hold cannot deadlock.

4. Arbiter
----------

4.1 Sources and classes
~~~~~~~~~~~~~~~~~~~~~~~

The arbiter sees the head of each source and grants one per cycle into A. The
sources are grouped in four classes, and a higher class is served first.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - Source
     - Class
     - Eligible when it can reserve
   * - Snoop (snoop queue head)
     - 1, snoop
     - A tag write queue credit
   * - Install (owner slots in turn)
     - 2, fabric
     - A castout entry and a tag write queue credit
   * - Reinstall (castout tracker)
     - 2, fabric
     - A castout entry and a tag write queue credit
   * - Tag write (write queue head)
     - 3, write
     - Always eligible
   * - Core request (oldest waiting)
     - 4, core
     - A castout entry, a tag write queue credit and a place in the response
       queue

The order follows the Rotary Rule of S. S. Mukherjee et al., "A Comparative
Study of Arbitration Algorithms for the Alpha 21364 Pipelined Router" (ASPLOS
X, 2002), section 3.4. Snoops and incoming castouts are already on the fabric
and go ahead of core requests, which create new castouts. Snoops are served
ahead of installs as well, because the fabric's response window leaves them no
cycle to lose. Between install and reinstall the least-recently-granted source
wins, as the same section does among the network ports, and after a reset the
install is taken as the least recently granted. With a single output, the
issue slot, a grant is final in the cycle it is made and no matching between
inputs and outputs is needed, unlike the multi-output arbiters compared by
D. Popa, G. Post and L. Noirie, "A Fast Hierarchical Arbitration Scheme for
Multi-Tb/s Packet Switches with Shared Memory Switching" (Bell Labs Technical
Journal, 2009), section "The Packet Switch Arbitration: Distributed Versus
Centralized Schemes".

Owner slots are granted in turn by slot number. The lowest-numbered owner
slot above the one granted last goes first, else the lowest, and the turn
starts at slot 0 after a reset.

4.2 Eligibility
~~~~~~~~~~~~~~~

A source that cannot take its reservations is not eligible. It is passed over
by the class order and by the drain, and holds no other source back. A demand
cancels a castout only after it has reserved a castout entry itself, so the
entries can never all be cancelled ones that wait for their reinstalls. A
waiting reinstall therefore gets an entry as castouts complete.

4.3 Age-color drain
~~~~~~~~~~~~~~~~~~~

The age color flips every age period (register AGE, 64 cycles after reset,
and 256 cycles for a period of 0). The period counts only cycles without a
drain, and a new period takes effect at once, even when the count has passed
it. When the color flips, every source that holds a waiting request marks
that request old, and the mark is cleared when the source is granted. A drain
starts in the cycle after the number of eligible old requests exceeds the
drain threshold (register AGE, 0 after reset), or in the cycle after a flip at
which an eligible request is still old from an earlier flip. During a drain
only eligible old requests are granted, in class order and then least recently
granted, and the drain ends in the first cycle in which no eligible old request
is left. The colors come from the anti-starvation scheme that the same section
of Mukherjee et al. names without detail, so the period, threshold and
eligibility rules are this design's own.

A source whose request is eligible in every cycle is granted within P + 9
cycles of the request reaching the head of the source with a threshold of 0,
and within 2P + 8 cycles with any other threshold, where P is the age period
in cycles. Each source holds at most one old request and none is marked during
a drain, so every drain cycle grants an old request of a different source. The
request is marked at a flip at most P + 3 cycles after reaching the head (P - 1
cycles of the timer and at most four drain cycles for the other sources). A
drain that starts after that flip includes the request, holds until the
request is granted and grants it in its first five cycles, because at most
four other old requests go first. With a threshold of 0 the first drain cycle
is the second after the flip, because the mark and the start are both
registered, which gives P + 9. With any other threshold the next flip, P
cycles later, starts a drain in the cycle after it at the latest, which gives
2P + 8.

A snoop is contended when it waits for the drain, for a full tag write queue,
or behind an older snoop that was contended. Only an uncontended snoop
is held to the response time of section 3.1.

5. Pseudo-LRU
-------------

5.1 Storage
~~~~~~~~~~~

Each set has a 15-bit tree. The four LRU macros hold 128 words of 64 bits, and
each word holds the trees of four sets. Set ``s`` is in macro ``s[1:0]``, word
``s[8:2]``, field ``k = s[10:9]``, with tree bit ``i`` at word bit
``16k + i``. Bit ``16k + 15`` is unused and written 0. An update writes only
its own field through the bit mask.

5.2 Tree
~~~~~~~~

Node 0 is the root, and the children of node ``n`` are nodes ``2n + 1`` and
``2n + 2``. A node's bit is 0 when the victim walk goes to its lower-numbered
half and 1 when it goes to the upper half. Way ``w`` (bits ``w[3:0]``) passes
node ``n(d) = 2^d - 1 + (w >> (4 - d))`` at depth ``d`` (0 to 3), where bit
``w[3 - d]`` selects its half. The nodes split the ways as follows.

===== ===== ================ ================
Node  Depth Ways on 0 side   Ways on 1 side
===== ===== ================ ================
0     0     0 to 7           8 to 15
1     1     0 to 3           4 to 7
2     1     8 to 11          12 to 15
3     2     0, 1             2, 3
4     2     4, 5             6, 7
5     2     8, 9             10, 11
6     2     12, 13           14, 15
7     3     0                1
8     3     2                3
9     3     4                5
10    3     6                7
11    3     8                9
12    3     10               11
13    3     12               13
14    3     14               15
===== ===== ================ ================

5.3 Update
~~~~~~~~~~

An access to way ``w`` sets each node on its path to point away from it, so
the bit of node ``n(d)`` becomes the inverse of ``w[3 - d]`` at each depth. The
accesses that update the tree are a READ hit, an INSTALL hit and each install
into a chosen way (core INSTALL, castout install and reinstall). Snoops,
PROBE, READ_EXCL, tag write-backs and the init walker's writes leave it
unchanged, and the walker clears all trees to 0.

5.4 Victim choice
~~~~~~~~~~~~~~~~~

The candidates are the ways that are neither disabled, nor reported
uncorrectable by this lookup, nor busy. A way is busy while an older operation
has chosen it and the data array has not yet been given the matching work,
which is until its victim read has been issued on ``south_array`` and, for a
castout install or reinstall, until its fourth install beat has been
presented on ``south_install``. An install beat also waits for the core to
take any INSTALLED response that names its set and way (section 3.5), and the
way stays busy meanwhile. If a candidate way is invalid, the
lowest-numbered invalid candidate is the victim. Otherwise the walk starts at
the root and follows each node's bit, except that it takes the other child
when the subtree that the bit points to holds no candidate. With all bits 0
and no way excluded the victim is way 0. When no candidate is left, a core
INSTALL gets RETRY and an install or reinstall is issued again later.

6. Line state
-------------

The 4-bit line state, its coherence values and its two qualifiers are
encoded as in the Interface Specification, section 2.2. The state is
written at D, and a downgrade to S keeps the qualifiers. A castout install
writes the coherence state carried by beat 0 with the lateral copy qualifier,
a reinstall writes the entry's current coherence state with the lateral source
qualifier, and a core INSTALL writes ``north_req_state`` as given. A castout
install can find its line already in the set only as a shared copy, and then
it rewrites that way and chooses no victim.

7. Lateral castout protocol
---------------------------

7.1 Two phases and three classes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A castout is sent in two phases. The sender first sends CO_REQ with the line
address, the entry's current state and the entry number. The receiver answers
with ACCEPT, which reserves one of its inbound slots, or with REFUSE, taking
its requests in arrival order (Interface Specification, section 6.3).
Only an accepted castout sends its four beats, so a refused line is not read
from the data array again. After REFUSE a modified line is sent to memory with
a new CO_REQ, and a clean line is dropped. Memory (target 16) always accepts
and completes. The messages and their fields are listed in the Interface
Specification, section 6.1.

Requests, responses and data beats travel in three credit classes (REQ, RSP
and DATA) on one physical bus in each direction. On ``south_lco_tx`` the block
sends one message or beat per cycle, with responses first, then data beats,
then requests, and a class without credit is skipped. A receiver always
consumes REQ and RSP messages, because its decision needs only a free inbound
slot and a response changes only the entry that it names. A DATA beat always
has a place, because its slot was reserved by the ACCEPT. No region therefore
waits on another region's tracker. A castout entry is freed by the receiver's
COMPLETE, which the receiver sends when it holds all four beats and before it
installs the line, or by memory's. An install may wait for a castout entry of
its own region, but never in a cycle of waits that runs through another
region.

7.2 Ownership
~~~~~~~~~~~~~

Ownership passes at one event, the receiver's slot holding all four beats. The
sender's entry answers as the owner while its data has not left, which is
until beat 0 is granted to the castout-out bus. From then until COMPLETE
arrives it answers RETRY, with neither ownership nor data, and the fabric
repeats the snoop. An accepted slot that does not yet hold four beats is not
the owner and ignores snoops. Once it holds four beats it answers RETRY to
snoops and demands granted at A up to the cycle in which its fourth install
beat is presented on ``south_install``, so those decided at D up to four
cycles later still get RETRY. The directory answers for the line after that.
A modified line in transit is therefore not discarded by a snoop (Design
Review, S1).

A snoop on an owner entry changes the entry's state (Interface Specification,
section 8), and beat 0 carries the entry's state as it is when the beat is
sent. The receiver installs from that state, not from the state in CO_REQ, and
a beat-0 state of I makes it drop the line and still send COMPLETE (Design
Review, S4). A line that was accepted but cannot be installed, because every
way of its set is disabled, is sent by the receiver to memory if it is
modified and dropped otherwise.

7.3 Cancel and release
~~~~~~~~~~~~~~~~~~~~~~

A cancelled entry that has already sent CO_REQ stays allocated until the
response arrives. On ACCEPT it sends RELEASE with the receiver's slot, which
frees that slot, and on REFUSE it sends nothing. A cancelled entry that has not
yet sent CO_REQ does not send it (Design Review, S5).

An entry that a snoop makes invalid before it has sent CO_REQ sends none and
is freed once its victim beats are in. One that has already sent CO_REQ goes
on, and beat 0 carries I.

7.4 Responses matched by address
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each response and each RELEASE carries the line address as well as the entry
or slot that it names. A message whose address differs from that entry's or
slot's line is dropped, so a late response can never free or start a reused
entry.

8. Protocol models
------------------

The castout messages and the directory pipeline are model-checked in Murphi
for ownership, data, order and deadlock (``make model``). The message model
is ``lco_messages`` and the pipeline model is ``dir_pipeline``.

.. include:: protocol_models.rst

9. Tag errors
-------------

Each way's entry is checked with the SEC-DED (39,32) code of the Interface
Specification, section 2.3. The syndrome is the XOR of the stored and
recomputed check bits 5 to 0, and the overall parity is the XOR of all 39
bits. The decode outcomes cover all 128 combinations as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 40 10 34

   * - Outcome
     - Syndrome and overall parity
     - Cases
     - Action
   * - Clean
     - Syndrome 0, parity correct
     - 1
     - None
   * - Corrected
     - Parity wrong and syndrome 1 to 38 (the flipped position), or parity
       wrong and syndrome 0 (check bit 6)
     - 39
     - Corrected in flight, counted, written back
   * - Uncorrectable
     - Parity correct and syndrome not 0, or parity wrong and syndrome 39
       to 63
     - 88
     - Counted, way disabled

A corrected way is written back through the tag write queue when the operation
queues no other tag write. When several ways are corrected, the
lowest-numbered one is written back. An uncorrectable way sets its bit in
WAY_DISABLE at D, is treated as a miss and is excluded from the victim choice
of the same operation. The results seen at the ports are given in the
Interface Specification, section 9. ECC_COUNT counts every way in error that a
lookup finds. Each counter takes one count per cycle, so the counts of a lookup
with several errors are added over the following cycles.
An error in read data that forwarding replaces is ignored. An install or
reinstall that gets ERROR is issued again, with the failing way now disabled,
until it finds a way or every way of its set is disabled (section 7.2).

10. Memories
------------

The block uses three macro types of the platform. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 22 8 16 38

   * - Use
     - Macro
     - Count
     - Size (um)
     - Organization
   * - Tag, one way each
     - ``fakeram7_2048x39``
     - 16
     - 20.33 x 166.60
     - One set per word: 28-bit tag, 4-bit state, 7 check bits
   * - Pseudo-LRU
     - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.60
     - One read and one write port, four sets of 15 bits per word, bit-mask
       writes (section 5.1)
   * - Line buffers
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.80
     - Single port, 16 lines of four 256-bit beats, word address
       {slot, beat}. One outbound, one inbound.

The macros are abstract views with typical-only Liberty files. Each figure
that rests on them is an estimate and carries a 10% derate. The platform ships
no usable model for the register file or for ``fakeram7_64x256``, so each
wrapper carries its own behavioral model, which matches the LEF pins.

11. Line staging
----------------

A line is four 256-bit beats. Each line buffer is single-ported, and writing
and then reading each beat takes 8 port cycles per line, which is the whole
port at the target rate of one line every eight cycles in each direction.

On the outbound side each victim beat from ``south_victim`` is written to the
entry's slot, and the copy stays there for snoop data and cancels until
COMPLETE. A victim beat whose castout has already been accepted, and which
finds a DATA credit and the bus free, also passes straight to ``south_lco_tx``
in the cycle it is written, so it is not read back. The port cycles saved in
this way carry snoop data (SNOOP_DATA) and reinstalls. A refused line sent on
to memory is read from the buffer and not from the data array.

On the inbound side the install is decided only after the slot holds all four
beats, because ownership and the beat-0 state are needed first. Beats 0 to 2
are therefore written to the buffer and read once, for the install or for the
writeback of a modified line that no way can take. Beat 3 is kept in one of
four hold registers beside the buffer when one is free, and its install or
writeback beat is taken from there, so it uses no port cycle. When every hold
is in use, beat 3 is written and read like the others. A hold is freed when its
beat has been read, or when its slot is freed without a read (a beat-0 state
of I, or a clean line that no way can take). Both buffers are scheduled so that
the port does not idle while a read or a write waits.

11.1 Castout-in bound
~~~~~~~~~~~~~~~~~~~~~

A castout-in line uses each resource on its path as listed below. The bound is
the resource with the most cycles per line.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Resource
     - Per cycle
     - Cycles per line, beat 3 in the buffer
     - Cycles per line, beat 3 held
   * - Castout-in bus (CO_REQ and four beats)
     - 1 message
     - 5
     - 5
   * - Directory issue slot (install lookup)
     - 1 operation
     - 1
     - 1
   * - ``south_install`` (four install beats)
     - 1 beat
     - 4
     - 4
   * - Inbound buffer port (a write and a read per stored beat)
     - 1 access
     - 8
     - 6

Without the holds the inbound port allows exactly one line every 8 cycles,
which is the limit of 800 cycles per 100 lines with no margin. With beat 3 held
the bound is 6 cycles per line, or 600 cycles per 100 lines. The victim
pass-through serves only the outbound buffer and saves nothing on this side.

The count below was taken cycle by cycle in simulation, over 100 lines of the
castout-in phase of the bench's workload run after the first 20. The peers
keep requests coming while every inbound slot is held, so the block refuses
some of them, and each refused CO_REQ is sent again.

=========================================== ============= ===============
Event per 100 lines                         Without holds With four holds
=========================================== ============= ===============
REQ messages in (CO_REQ and RELEASE)        400           208
ACCEPT sent                                 101           107
REFUSE sent                                 298           94
DATA beats in                               399           400
REQ credits returned                        399           208
DATA credits returned                       400           400
Install lookups granted                     100           100
Buffer writes                               399           300
Buffer install reads                        400           300
Beats held, and install beats from a hold   0, 0          100, 100
Victim pass-throughs                        0             0
Buffer port cycles                          799           600
Cycles                                      799           621
Cycles in which a second request waited     533           107
=========================================== ============= ===============

Without holds the port was busy in every cycle of the window, and in two of
three cycles a second request waited for it. With four holds every line's
beat 3 was held. A beat 3 stayed in its hold for 18 cycles on average, from
its arrival through the slot's ownership, the install lookup from A to D and
the reads of beats 0 to 2. At one line every 6 cycles three holds are in use
at once, and the fourth covers the spread. With two holds only 38 lines of 100
found one free (732 cycles), and with three 61 (700 cycles).

12. Clocks, resets and test
---------------------------

12.1 Clock domains
~~~~~~~~~~~~~~~~~~

``core_clk`` clocks everything except the ring node's packet side, which runs
on ``ring_clk``. The two clocks are asynchronous. A register access crosses
from the ring domain to the core domain by a four-phase request and
acknowledge handshake. Address and data are held steady while the request is
high, and only the request and acknowledge pass through two-stage
``sync_cell`` synchronizers. The held data is constrained by a maximum delay
of one period of the receiving clock in place of a false path. The core reset
reaches the ring domain through a synchronizer as well.

12.2 Resets
~~~~~~~~~~~

Each reset is asserted asynchronously at its pin and released through a
``reset_sync`` in its own domain. The flops behind it reset synchronously,
because the ASAP7 scan flops have no asynchronous reset, so the clock must run
while a reset is asserted.

A core reset alone clears the core domain, runs the init walker of
section 3.4 and restarts all credit counts from zero on both sides. A ring
reset alone clears the ring node, and the core keeps running on its register
settings. While ``ring_rst_n`` is low the node drops incoming packets and
sends none. The core side finishes a handshake that it has begun, so a
register write can take effect although its response is lost. What the
neighbours and peers see is given in the Interface Specification, section 11.

12.3 Clock gating
~~~~~~~~~~~~~~~~~

Clock gates are ICG cells instantiated through ``clock_gate``. Each gate's
enable includes its domain's reset, because a flop behind a closed gate would
otherwise keep its state through a synchronous reset. The test enable of every
gate is ``scan_en``.

12.4 Scan and modes
~~~~~~~~~~~~~~~~~~~

The block has full scan, with 16 core chains of nearly equal length and one
ring chain. No chain crosses a clock domain, and the core tree is balanced
within the skew limit of section 14, so no lockup latches are used. The chains
are stitched after placement in placement order. Synchronizer and reset
synchronizer flops are not scanned, and no chain ends on the first stage of a
synchronizer.

Every other flop is an ASAP7 scan flop (SDFH), which has only an inverted
output. Each flop's QN feeds the next flop's SI, so the bit inverts once per
flop along a chain. A chain of odd length ends on an inverter at its
``scan_out`` pin and a chain of even length on a buffer, so that every chain
is non-inverting from ``scan_in`` to ``scan_out``. The order of each chain is
written with the layout in ``scan_chains.json``. With ``scan_mode`` high each ``reset_sync`` passes its reset pin
straight through. The macros have no test logic and are not on the chains.

The two timing modes are set by case analysis. In ``func`` both ``scan_en``
and ``scan_mode`` are 0. In ``shift`` ``scan_mode`` is 1 and both clocks run
at 10 ns. ``scan_en`` is left free there, since OpenSTA passes no clock
through a clock gate whose test enable is held at 1. The shift and capture
paths, the clock gates and ``scan_en`` to every load are then timed at the
test clock.

13. Floorplan
-------------

13.1 Outline
~~~~~~~~~~~~

The core is a rectangle twice as wide as it is high, sized for 52%
utilization of cells and macros over the core. The sizes are derived below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Tag macros
     - 16 x 20.33 x 166.60 = 54,191.6 um2
   * - LRU macros
     - 4 x 8.36 x 33.60 = 1,123.6 um2
   * - Line buffers
     - 2 x 33.25 x 46.80 = 3,112.2 um2
   * - Macro area
     - 58,427.4 um2
   * - Cell area, first synthesis at 8 entries
     - 67,114 cells, 8,056 um2
   * - Core area at 52%
     - (58,427 + 8,056) / 0.52 = about 127,850 um2
   * - Core outline (width = 2 x height)
     - about 506 x 253 um
   * - Die
     - The core with about 2 um on each side

The macro arrangement gives the same outline. The tag row is 166.6 um high
and needs 474.3 um of width (section 13.2), and the bands below and above it
take the remaining height. The flow computes the outline from the synthesized area
in the same way, and the outline is frozen at RTL freeze.

13.2 Bands
~~~~~~~~~~

The core is divided into horizontal bands, listed from south to north.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Band
     - y (um)
     - Contents
   * - South port strip
     - 0 to 14
     - All south port registers, in pin order, each within 10 um of its pin.
       Each input pin drives one port register, taken every cycle, and the
       queues are written from the port registers.
   * - South band
     - 14 to 80
     - Outbound line buffer centred near x = 125 um (MY, pins facing east)
       and inbound line buffer near x = 375 um (R0, pins facing west). The
       arbiter, the trackers, stage D and the line staging between them. Two
       LRU macros beyond the back of each line buffer, under the tag row,
       each pair facing a shared channel. Ring node, synchronizers, reset
       synchronizers and the clock entry at the west end.
   * - Tag row
     - 82.1 to 248.7
     - 16 tag macros in 8 pairs, with ways 2p and 2p + 1 in pair p from west
       to east. The west macro of a pair is MY and the east one R0, so both
       face a shared pin channel 16 um wide (never under 15 um, so that its
       rows get taps). Pairs stand back to back with a 3 um gap that holds
       no cells.
   * - North band
     - 248.7 to 255.7
     - North port registers and the core response registers

The tag macros have their pins on M4 along one long edge, with the read data
in the lower 40% and the address, enables and clock near the top. The read
pins therefore face the south band. The row is 8 x (2 x 20.33 + 16) + 7 x 3 =
474.3 um wide and is centred, which leaves about 12 um at each end. Each
channel holds its two ways' read registers, correction and compares, and the
hold buffers of the macro inputs. Only the per-way results go south to D.

Each wide bus spans the whole south edge and converges on one line buffer,
and both buffers face the middle. About 290 staging nets cross each buffer on
M6, and 512 cross the middle of the south band (128 bits of each of the four
wide buses). Together with the per-way results and the logic of stage D,
about 3,400 nets cross the band's centre line, while M2, M4 and M6 give the
band about 2,900 horizontal tracks. That is the main congestion of the block,
and it is judged at global route. Three measures relieve it. The LRU macros
stand beyond the line buffers rather than in the middle, where they blocked
M2 and M4. The north band keeps only the height that its registers need, and
the rest goes to the south band. Global routing holds back a tenth of M4 to
M7 instead of a quarter, so that horizontal wires can climb over the tag row
on M6.

13.3 Pins
~~~~~~~~~

The pins are placed on three edges as follows.

====== ======== ===== ========================================================
Edge   Layers   Pins  Contents
====== ======== ===== ========================================================
South  M5, M7   1,292 Wide buses, snoops, array requests, hints, link ready
North  M5, M7   79    Core requests and responses
West   M4, M6   136   Register ring, clocks, resets, scan
East   none     0
====== ======== ===== ========================================================

The south order is that of the abutting block and is generated by a script
from one table into the committed pin file. The 1,024 data pins form 32 byte
lanes, 0 to 31 from west to east, and lane ``k`` holds byte ``k`` of victim
data, install data, castout-out data and castout-in data, in that order from
west to east. Within a lane each bus's byte keeps the abutting block's bit
order. The 268 narrow pins form one group between lanes 15 and 16, next to
stage D and the snoop response register. Over the 498 um edge the average
pitch is 0.39 um, or 0.77 um on each of the two layers.

In rev B the castout-in bus and the victim data bus trade places within each
byte lane and in the narrow group, and each keeps its own order. Lane ``k``
then holds castout-in, install, castout-out and victim data. The rev B pin
file comes from the same script and table.

14. Clock tree
--------------

The core clock enters on the west edge inside the south band. The tree is
built from LVT cells, with M5 wire parasitics for the clock nets. Its sinks
are about 9,400 flops, the clock gates and the 22 macro clock pins. The macro
clock pins are taken off the separate macro tree and hung on the register
tree, so that macros and flops arrive together. The tag macros' clock pins
sit near the top of the tag row, so the tree climbs each channel. Core-domain
skew is at most 80 ps over every sink, macro clock pins included. The ring
domain has its own small tree at the west end.

The macro clock pins are detached before the tree is built. Afterwards each
macro gets a buffer of the leaf level at its clock pin, driven by the parent
net of the nearest ungated leaf buffer. The register file's ``rclk`` and
``wclk`` share one buffer. Clock gates are cells of the tree and not sinks of
the skew limit.

The tree builder balances the clock gates' branches against the free ones
only coarsely, and the branches up the channels hang on long wires, so the
built tree is balanced once more before timing repair. Late tree buffers
with long input wires get a repeater half way along the wire. Branches whose
sinks all arrive early then get delay buffers in front of their drivers,
from the root down, until every sink lies within 30 ps below the latest.
Sinks that stand apart within one net are delayed or re-driven as a group,
and the far ends of long leaf nets whose clock slew exceeds 60 ps get a
buffer of their own. The balance raises the mean insertion delay by about
100 ps at SS.

Because the port registers arrive at the mean, and the south inputs' minimum
input delay is zero, every south input bit needs hold delay ahead of its
port register (about 7,800 hold buffers).

15. Power grid
--------------

The grid has M1 and M2 rails under the cell rows and the platform's M5 and M6
straps, with added M7, M8 and M9 straps and a macro grid that joins the
macros' M4 power pins. Signals are routed on M2 to M7, and M8 and M9 carry
only power. The block is fed from the chip's bumps, VDD and VSS alternating
on a 50 um checkerboard, and each bump is a source on the M9 strap under it.
M9 straps run in VDD and VSS pairs along the bump columns, so that each bump
lands on a strap of its own net. For the block's own IR run the bumps are
taken at x = 25 + 50i and y = 25 + 50j um, VDD where i + j is even, which
gives 25 VDD and 25 VSS bumps over the core.

Static IR drop is at most 3% of the supply on each rail. At the typical corner
of 0.70 V this is 21 mV on VDD and 21 mV on VSS. Because each bump feeds the
block's own M9 straps, no upper level takes a share of that limit. The macros
are counted at the figures below, which add up to 26.0 mW.

================= ===== ============== =========
Macro             Count Power each     Total
================= ===== ============== =========
Tag               16    1.4 mW         22.4 mW
Line buffer       2     0.8 mW         1.6 mW
LRU               4     0.5 mW         2.0 mW
================= ===== ============== =========

The tag figure assumes that all sixteen are read on each lookup. Cell power
comes from the sustained workload's activity.

16. Timing budgets
------------------

16.1 Stage budget
~~~~~~~~~~~~~~~~~

The worst corner is SS at 0.63 V and 100 C. The budget of one stage is derived
below.

========================================================== =========
Item                                                       ps
========================================================== =========
Core clock period (850 MHz)                                1,176
Setup uncertainty                                          -35
Skew between launch and capture                            -80
Flop setup, about                                          -40
Clock derate, 5% of about 500 ps at launch and at capture  -50
Left for clock to output, logic and wire                   about 970
========================================================== =========

The clock derate counts only the part of the launch and capture clock paths
that they do not share. The 5% data derate applies on top. The tag macro
spends 218 ps from clock to read data, or 240 ps with its 10% derate, so stage
M ends at the read register beside the macro and C starts from that register.
The macro inputs have a 50 ps hold requirement in the abstract view, which the
hold buffers in the channels cover at the fast corner with 8 ps of hold
uncertainty. Setup is repaired with LVT cells first, and SLVT cells stay at or
below 35% of all cells.

16.2 Port budgets
~~~~~~~~~~~~~~~~~

Port budgets are input and output delays counted from the mean clock arrival
at the registers. The time left inside the block is the period less the budget
and the setup uncertainty.

=========================== ======== ============== ===========
Interface                   Budget   Period         Left inside
=========================== ======== ============== ===========
South, rev A                470 ps   1,176 ps       671 ps
South, rev B                588 ps   1,176 ps       553 ps
North                       529 ps   1,176 ps       612 ps
Ring                        5 ns     10 ns          4,965 ps
=========================== ======== ============== ===========

Each port is registered beside its pin except ``north_resp_ready``, whose
path into the response queue must fit in the 612 ps. With zero minimum delays
at the ports, inputs may need hold buffers at the fast corner.

Rev A's south port paths keep at least 150 ps of setup slack at the 470 ps
budget. Rev B tightens that budget by 118 ps, which leaves at least 32 ps for
the longer wires of the swapped pins, so rev B closes without touching a clock
cell.

17. Rev B
---------

The abutting fabric-stop block gains a port and its wires grow longer. Its
revised floorplan awaits approval, so rev A signs off at the present budgets
and both revisions are delivered. Rev B changes two things: the south budgets
tighten as given in section 16.2, and the castout-in and victim data buses
trade places along the south edge as given in section 13.3.

Function, macros, power grid and clock tree are frozen. No clock cell is
added, removed, resized or moved, and every flop stays on its clock buffer. At
most 3% of the standard-cell instances, about 2,000 of 67,000, may be added,
resized or moved. The function does not change, and rev B needs no RTL patch.
Rev A's RTL and scripts stay as they are, so that make rebuilds rev A's
database, and the ECO is a script on that routed database. It moves the pins,
re-routes the nets that reach them and repairs timing with data-path cells
only. A swapped pin within a byte lane moves by at most about one lane width
(12 um), while pins in the narrow group can move further, and their port
registers may be moved next to their new pins within the 3%.

Rev B has its own sign-off configuration with the same limits, a table of
frozen items and its own south budget. The proof is that rev B meets every
target, and that a diff of the clock cells and of the flop-to-buffer
connections against rev A is empty.
