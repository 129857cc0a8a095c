.. ----------------------------------------------------------------------------
.. interface.rst  Ports, registers and ordering rules of l3_lco
.. ----------------------------------------------------------------------------

=====================================
L3 Directory and Lateral Castout Unit
=====================================

Interface Specification
=======================

1. Overview
-----------

The block ``l3_lco`` holds the tag directory of one 4 MB, 16-way L3 region with
128-byte lines and moves victims to peer regions (lateral castout) or to
memory. This document gives what is seen at the ports and in the registers,
fully enough to verify the block from. The pipeline and the floorplan are
described in the specification.

All core-domain ports are sampled and driven on the rising edge of
``core_clk``. Ring ports use ``ring_clk``. Every output is driven from a
register, and every input is captured in a register before it is used, except
``north_resp_ready``, which is used by the response queue in the cycle it is
seen.

2. Addresses and line state
---------------------------

2.1 Address fields
~~~~~~~~~~~~~~~~~~

Core requests carry a 46-bit byte address. Every other interface carries the
39-bit line address (byte address bits 45 to 7). The line address splits as
follows.

========== ========= =================================
Field      Bits      Use
========== ========= =================================
tag        38:11     Compared in all 16 ways
set        10:0      Selects one of 2,048 sets
========== ========= =================================

2.2 State encoding
~~~~~~~~~~~~~~~~~~

The 4-bit line state is stored in the tag entry and appears on
``north_req_state``, ``north_resp_state``, ``south_lco_tx_state`` and
``south_lco_rx_state``. Bits 1 and 0 give the coherence state and bits 3 and
2 are qualifiers.

===== ================ ==============================================================
Bits  Name             Meaning
===== ================ ==============================================================
1:0   coherence        0 invalid (I), 1 shared clean (S), 2 exclusive clean (E),
                       3 modified (M)
2     lateral copy     The line was installed here by a lateral castout from a peer
3     lateral source   The line was reinstalled here after a cancelled castout
===== ================ ==============================================================

A line whose coherence state is I is invalid whatever its qualifiers, and the
block writes the qualifiers of an invalid entry as 0. A line with either
qualifier set is never cast out to a peer. When it is evicted it is written to
memory if it is modified and dropped otherwise.

2.3 Tag entry and check bits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way's macro word is 39 bits: ``{check[6:0], state[3:0], tag[27:0]}``.
The check bits are a SEC-DED code over the 32 data bits ``{state, tag}``.
Check bits 5 to 0 are Hamming parity bits. Data bit ``i`` occupies code
position ``p(i)``, the ``i``-th integer of 3, 5, 6, 7, 9, ... that is not a
power of two, and check bit ``j`` (j = 0 to 5) is the XOR of the data bits
whose position has bit ``j`` set. Check bit 6 is the XOR of all 32 data bits
and check bits 5 to 0.

On a read the syndrome is the XOR of the stored and recomputed check bits 5
to 0, and the parity is the XOR of all 39 stored bits. The outcome follows
from the two, as the table shows.

========== ====== ==========================================================
Syndrome   Parity Outcome
========== ====== ==========================================================
0          even   Clean
0          odd    Single error in check bit 6, corrected
1 to 38    odd    Single error at that code position, corrected
39 to 63   odd    Uncorrectable
non-zero   even   Uncorrectable (double error)
========== ====== ==========================================================

Code positions 1, 2, 4, 8, 16 and 32 hold check bits 0 to 5.

3. Ports
--------

3.1 Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block has two clocks, two resets and a scan interface on its west edge.

================= ===== ===== ===================================================
Port              Dir   Width Description
================= ===== ===== ===================================================
core_clk          in    1     Core clock, 1.176 ns
ring_clk          in    1     Register ring clock, 10 ns, asynchronous to core_clk
core_rst_n        in    1     Core-domain reset, active low, asynchronous assertion
ring_rst_n        in    1     Ring-domain reset, active low, asynchronous assertion
scan_en           in    1     Scan shift enable
scan_mode         in    1     Test mode, passes resets around their synchronizers
scan_in           in    17    Chain inputs: 0 to 15 core domain, 16 ring domain
scan_out          out   17    Chain outputs, same numbering
================= ===== ===== ===================================================

In the RTL ``scan_out`` is tied low. Chains are stitched after placement, and
the last flop of each chain then drives its output.

3.2 Register ring
~~~~~~~~~~~~~~~~~

The ring ports carry one packet per ``ring_clk`` cycle.

================= ===== ===== ===================================================
Port              Dir   Width Description
================= ===== ===== ===================================================
ring_in_valid     in    1     Packet present
ring_in_response  in    1     1 for a response packet, 0 for a request
ring_in_write     in    1     1 for a register write, 0 for a read
ring_in_error     in    1     Response only: the access failed
ring_in_hop       in    4     Request only: nodes still to pass
ring_in_addr      in    8     Register address
ring_in_data      in    32    Write data, or read data in a response
ring_out_*        out   same  Same fields, toward the next node
================= ===== ===== ===================================================

3.3 North: core requests and responses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both directions use valid/ready. A transfer happens in a cycle where valid
and ready are both high.

================= ===== ===== ===================================================
Port              Dir   Width Description
================= ===== ===== ===================================================
north_req_valid   in    1     Request present
north_req_ready   out   1     Block accepts a request this cycle
north_req_cmd     in    2     Command, table 4.1
north_req_id      in    6     Tag returned with the response
north_req_addr    in    46    Byte address
north_req_state   in    4     INSTALL only: state of the line from L2
north_resp_valid  out   1     Response present
north_resp_ready  in    1     Core accepts the response
north_resp_id     out   6     Request's tag
north_resp_result out   3     Result, table 4.2
north_resp_way    out   4     Way of a hit or of the installed line, else 0
north_resp_state  out   4     State of the hit line before the access, else 0
                              (including an INSTALL that misses)
================= ===== ===== ===================================================

3.4 South
~~~~~~~~~

The south ports abut the region's data array and fabric stop. Credit ports
pulse high for one cycle for each credit returned. Every south input is taken
into one port register beside its pin in every cycle, with its valid bit
qualified by ``south_link_ready``. A snoop is used from its port register in
the next cycle, or enters the snoop queue if it is not granted then. A victim
or castout-in data beat enters its receive queue in the cycle after its port
register. Castout-in responses are used from the port register, and
castout-in requests enter the request queue of section 6.3.

======================== ===== ===== ============================================
Port                     Dir   Width Description
======================== ===== ===== ============================================
south_link_ready         out   1     High when the core logic is out of reset and
                                     initialized
south_snoop_valid        in    1     Snoop present (uses one snoop credit)
south_snoop_type         in    2     Snoop type, table 5.1
south_snoop_id           in    6     Tag returned with the response
south_snoop_addr         in    39    Line address
south_snoop_credit       out   1     One snoop credit returned
south_snoop_resp_valid   out   1     Snoop response present (no flow control)
south_snoop_resp_id      out   6     Snoop's tag
south_snoop_resp_result  out   3     Result, table 5.2
south_snoop_resp_way     out   4     Way that supplies the data (HIT_DATA only)
south_array_valid        out   1     Victim read request to the data array
south_array_set          out   11    Set of the victim
south_array_way          out   4     Way of the victim
south_array_slot         out   4     Outbound buffer slot for the data
south_array_credit       in    1     Array request credit returned
south_victim_valid       in    1     Victim data beat
south_victim_slot        in    4     Outbound slot of the beat
south_victim_beat        in    2     Beat index, 0 to 3
south_victim_data        in    256   Beat data
south_victim_credit      out   1     Victim beat credit returned
south_install_valid      out   1     Install data beat to the data array
south_install_set        out   11    Set to write
south_install_way        out   4     Way to write
south_install_beat       out   2     Beat index
south_install_data       out   256   Beat data
south_install_credit     in    1     Install beat credit returned
south_lco_tx_valid       out   1     Castout-out message present
south_lco_tx_class       out   2     Credit class: 0 REQ, 1 RSP, 2 DATA
south_lco_tx_cmd         out   3     Command within the class, table 6.1
south_lco_tx_target      out   5     Destination: region 0 to 15, 16 memory, 31 fabric
south_lco_tx_source      out   4     This region's number
south_lco_tx_id          out   6     Sender's castout entry, or snoop tag
south_lco_tx_slot        out   4     Receiver's inbound slot
south_lco_tx_addr        out   39    Line address
south_lco_tx_state       out   4     Line state
south_lco_tx_beat        out   2     Beat index (DATA)
south_lco_tx_data        out   256   Beat data (DATA)
south_lco_tx_credit      in    3     Credit returned, one bit per class
south_lco_rx_*           in    same  Castout-in message, same fields
south_lco_rx_credit      out   3     Credit returned, one bit per class
south_hint_in_valid      in    1     Capacity hint from a peer
south_hint_in_region     in    4     Peer that sent it
south_hint_in_level      in    2     Peer's capacity level, 0 to 3
south_hint_out_valid     out   1     This region's capacity hint
south_hint_out_level     out   2     This region's capacity level
======================== ===== ===== ============================================

4. Core requests
----------------

4.1 Commands
~~~~~~~~~~~~

The core sends four commands. Each gets exactly one response, in any order
relative to other requests (responses carry ``north_req_id``).

=== ========== ===============================================================
Cmd Name       Action
=== ========== ===============================================================
0   READ       Demand lookup. A hit updates the pseudo-LRU.
1   READ_EXCL  Demand lookup for ownership. A hit invalidates the L3 entry.
2   INSTALL    L2 castout into L3 with ``north_req_state``. A hit rewrites the
               state. A miss chooses a victim, writes the tag and casts the
               victim out.
3   PROBE      Lookup with no change of state or LRU.
=== ========== ===============================================================

4.2 Results
~~~~~~~~~~~

The response reports one of the following results.

=== ========== ===============================================================
Val Name       Meaning
=== ========== ===============================================================
0   MISS       No enabled way holds the line (also an INSTALL of state I that
               misses)
1   HIT        Way and state are given (state before the access)
2   RETRY      The line is in a castout or install in flight; repeat later
3   ERROR      Uncorrectable tag error in the set and no clean hit, or every
               way of the set is disabled
4   INSTALLED  INSTALL done; way is where the line now lives
=== ========== ===============================================================

A demand (READ, READ_EXCL, INSTALL) that matches a castout whose first data
beat has not been granted to ``south_lco_tx`` cancels that castout and gets
RETRY. The line is reinstalled from the outbound buffer with the lateral
source qualifier, and a repeat of the request then hits. PROBE never cancels
and reports RETRY for a line in flight.

An INSTALL that hits rewrites the entry with ``north_req_state`` (state I
invalidates it) and answers INSTALLED with the hit way and the old state. An
INSTALL that misses while every usable way of the set has a victim read or
install beats pending answers RETRY.

For INSTALL that evicts a valid victim, the response is given no earlier than
the cycle in which the victim read is issued on ``south_array``, and the core
writes the new line's data to the data array only after the response.

4.3 Flow control
~~~~~~~~~~~~~~~~

``north_req_ready`` is low while the core is in reset or initializing, while
the block's two-entry request buffer is full, and while the response queue (8
entries) has no place for a further response. The block never drops a
response. With ``north_resp_ready`` held low the block stops accepting
requests once its queue is full.

5. Snoops
---------

5.1 Snoop types
~~~~~~~~~~~~~~~

The fabric sends four snoop types.

=== ========== ===============================================================
Val Name       Effect on a hit
=== ========== ===============================================================
0   READ       M or E becomes S. M supplies data, and E answers HIT_CLEAN
               without data.
1   READ_EXCL  The line is invalidated. M supplies data.
2   KILL       The line is invalidated. No data is supplied.
3   PROBE      No change.
=== ========== ===============================================================

5.2 Results
~~~~~~~~~~~

Every snoop gets exactly one response, in arrival order.

=== ============ =============================================================
Val Name         Meaning
=== ============ =============================================================
0   MISS         The region holds no copy
1   HIT_CLEAN    The region held a clean copy (or KILL/PROBE of any copy)
2   HIT_DATA     Modified line: the data array supplies it from
                 ``south_snoop_resp_way``
3   BUFFER_DATA  Modified line in a castout whose data has not left: the block
                 sends it on ``south_lco_tx`` as SNOOP_DATA with the snoop's id
4   RETRY        The line is in transit between regions; the fabric repeats
                 the snoop
5   ERROR        Uncorrectable tag error in the set and no clean hit
=== ============ =============================================================

5.3 Answers of several regions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fabric combines the answers of all regions to one snoop. An owner answer
(HIT_DATA or BUFFER_DATA) stands over a RETRY from another region, and the
fabric repeats the snoop only when no region answers as owner. A region that
has installed a line from a lateral castout can answer as owner while the
sender still answers RETRY until its COMPLETE arrives. The fabric delivers
each snoop to every region in the same cycle, so that a snoop cannot pass
the receiver before ownership moves and reach the sender after it.

5.4 Response time
~~~~~~~~~~~~~~~~~

A snoop that is valid at the pins in cycle 0 and meets no contention gets its
response valid at the pins in cycle 7. Snoops have the highest priority at
the arbiter, so contention is only the age-color drain, a full tag write
queue, or an earlier snoop still waiting. Snoop credits: the block holds 4
snoops, in its port register and its queue together, and returns one credit
per snoop that is granted.

6. Lateral castout
------------------

6.1 Messages
~~~~~~~~~~~~

Castout-out and castout-in carry the same message set in three credit
classes. A message that is not DATA is one cycle. A DATA message is four
beats, which the block sends in order from beat 0 to beat 3, not necessarily
in consecutive cycles.

===== === ============ ========================================================
Class Cmd Name         Fields used
===== === ============ ========================================================
REQ   0   CO_REQ       target, source, id (sender entry), addr, state
REQ   1   RELEASE      target, source, id, slot, addr
RSP   0   ACCEPT       target (the requester), source, id, slot, addr
RSP   1   REFUSE       target, source, id, addr
RSP   2   COMPLETE     target, source, id, addr
DATA  0   CO_DATA      target, source, id, slot, addr, beat, data; beat 0 also
                       carries the current state
DATA  1   SNOOP_DATA   target 31, id (snoop tag), addr, beat, data
===== === ============ ========================================================

Memory is target 16 and always answers ACCEPT, then COMPLETE after the fourth
beat. Responses from memory carry source 0, which the block ignores.

6.2 Sending a castout
~~~~~~~~~~~~~~~~~~~~~

The block allocates a castout entry (0 to TRACKER_ENTRIES-1, which is also the
outbound buffer slot) when a lookup chooses a valid victim that must leave. It
then issues the victim read on ``south_array``, sends CO_REQ, and after ACCEPT
sends the four beats as CO_DATA, with beat 0 carrying the entry's current
state. COMPLETE frees the entry. After REFUSE a modified line is sent to
memory with a new CO_REQ, and a clean line is dropped. The choice is made
from the entry's state when the REFUSE is used. A snoop that later makes the
line invalid cancels a CO_REQ to memory that has not yet been sent, and one
that makes it clean does not.

The target is chosen as follows, in this order.

#. A line with a lateral qualifier, or with lateral sending disabled: memory
   if modified, else dropped.
#. A peer that is enabled in PEER_MASK, is not this region, and whose last
   capacity hint is above 0. Among those, the highest sum of hint level and
   history count wins, and ties go round-robin.
#. Otherwise memory if modified, else dropped.

Each peer has a history count of 0 to 3, reset to 2, raised by ACCEPT and
lowered by REFUSE, both saturating. The responder is taken from the entry's
target, so the answers of peer 0 count in its history and memory's answers
count in none.

The target is chosen at the decide stage of the lookup that allocates the
entry. A capacity hint counts for choices from the fourth cycle after it is
at the pins, and an ACCEPT or REFUSE from the fifth. A choice of a peer moves
the round-robin for choices from the third cycle after its own.

6.3 Receiving a castout
~~~~~~~~~~~~~~~~~~~~~~~

The fabric delivers a castout-in message only to the region that its target
names, so the block does not read ``south_lco_rx_target``. The block accepts
a CO_REQ when lateral receive is enabled, the source is not this region and
one of its 16 inbound slots is free, and refuses it otherwise. CO_REQ and
RELEASE enter a four-entry request queue and act in arrival order at its
head. An accepted CO_REQ and a RELEASE leave the head at once, and a refused
CO_REQ stays there until its REFUSE has been sent, as RSP credits allow. Each
request's REQ credit is returned when it leaves the queue. Responses are
always consumed.

An accepted slot becomes the owner of the line in the cycle that it holds all
four beats, and then sends COMPLETE. The install goes through the directory,
which chooses a way, writes the tag with the state from beat 0 and the
lateral copy qualifier, and sends the four beats on ``south_install``. A
beat-0 state of I drops the line: COMPLETE is still sent and nothing is
installed. RELEASE frees an accepted slot whose beats have not arrived. The
last beat of an accepted castout arrives no earlier than the fourth cycle
after the ACCEPT leaves the block, which the fabric's latency guarantees.

A slot is busy, for the accept decision, STATUS and the capacity hint, from
the cycle in which it accepts a CO_REQ until a RELEASE frees it, or until its
COMPLETE has been sent and it no longer answers for its line. STATUS and the
hint count busy slots a cycle later.

6.4 Capacity hints
~~~~~~~~~~~~~~~~~~

The block sends its level when it changes and at least every 256 cycles. The
level is 0 with lateral receive disabled or no free slot, 1 with 1 to 3 free
slots, 2 with 4 to 7 and 3 with 8 or more.

7. Credits and link start
-------------------------

Every credited bus has a sender counter that starts at zero. The table gives
the receiver's depth, which is the number of credits it returns when
``south_link_ready`` rises.

=================== ================== ===== ====================================
Bus                 Receiver           Depth Returned by
=================== ================== ===== ====================================
snoop in            block              4     south_snoop_credit
victim data in      block              4     south_victim_credit
castout in, each    block              4     south_lco_rx_credit[class]
class
array requests      data array         --    south_array_credit
install data        data array         --    south_install_credit
castout out, each   fabric stop        --    south_lco_tx_credit[class]
class
=================== ================== ===== ====================================

The block returns initial credits at most one per cycle per bus (per class).

8. Ordering rules
-----------------

The following outcomes hold wherever requests meet on one line, set or
resource. Where a row says the order is free, either order is correct.

============================================ ================================================
Case                                         Outcome
============================================ ================================================
Two operations to one set in flight          Each sees the set as left by every operation
                                             granted before it. Two misses never pick the
                                             same victim.
Snoop and castout entry, data not left       Answered from the entry: READ gives BUFFER_DATA
                                             (M) or HIT_CLEAN and downgrades to S;
                                             READ_EXCL gives BUFFER_DATA (M) or HIT_CLEAN
                                             and sets the entry to I; KILL gives HIT_CLEAN
                                             and sets I. Beat 0 carries the new state.
Snoop, demand or PROBE and entry in state I  The castout entry matches nothing, and the
                                             directory answers as if no entry held the
                                             line
Snoop and castout entry, data left           RETRY until COMPLETE frees the entry
Snoop and a castout allocated in the cycle   The snoop sees the entry (it is granted after the
before, or in the same cycle                 allocating lookup, so it is ordered after it)
Snoop and inbound slot, beats incomplete     The slot is ignored
Snoop and inbound slot, owner                RETRY, ending as for a demand
Demand and castout, data not left            Castout cancelled, RETRY, line reinstalled
Demand and castout, data left                RETRY
Cancel and the grant of beat 0               Cannot meet: beat 0 is not granted in a
                                             cycle in which the decide stage holds an
                                             operation that matches the entry
Demand and inbound slot (any state but free) RETRY for those granted up to the cycle in
                                             which the slot's fourth install beat is
                                             presented on ``south_install``, which are
                                             decided up to four cycles later
Inbound slot whose beat-0 state is I         Matches nothing from the cycle in which it
                                             holds four beats
Castout in for a line that already hits      The hit way is rewritten with the
                                             incoming state and the lateral copy mark
Cancel after CO_REQ was sent                 Entry kept until the response; ACCEPT is
                                             answered with RELEASE; the entry frees
                                             once its line is reinstalled
Response naming a freed or reused entry      Dropped when its address differs
Install victim read and install beats        The victim read is issued before the first
                                             install beat for that set and way. The data
                                             array must perform reads in request order and
                                             finish a read before writing any install beat
                                             presented in the same or a later cycle to that
                                             set and way.
INSTALL data and install beats               An install or reinstall placed in the set and
                                             way of an INSTALLED response not yet taken
                                             presents its beats only after the cycle in
                                             which the core takes that response. The
                                             core's write of the INSTALL's data must be
                                             performed before any install beat to that set
                                             and way presented after that cycle.
Snoop and core request arriving together     Snoop first (Rotary Rule), unless the core
                                             request is old-color and the drain is on
Responses on north to different ids          Order is free
============================================ ================================================

9. Errors
---------

A correctable error in a looked-up way is corrected in flight and counted.
An operation writes at most one tag word, so the corrected word is written
back only by an operation that writes no other word, and with several
corrected ways the lowest is written back first. An
uncorrectable error in an enabled way is counted and sets that way's bit in
WAY_DISABLE. The operation answers ERROR unless another enabled way hits
cleanly, in which case it proceeds as a hit. A disabled way is never looked
up, chosen as a victim or cast out. When all 16 ways are disabled every
request and snoop gets ERROR, also where a castout entry or inbound slot holds
the line, and the entry or slot is left as it is. A castout in that cannot be
installed is written to memory if modified (CO_REQ id 16 plus the slot) and
dropped otherwise.

10. Registers
-------------

Registers are reached over the register ring and live in the core domain.
A request packet with ``hop`` 0 is for this node. The node performs the
access and sends a response packet with the same address and ``write``, the
read data (or the write data), and ``error`` set for an unmapped address, a
busy node or a core domain in reset. A request with ``hop`` above 0 is
forwarded with ``hop`` one lower. Responses are forwarded unchanged. Every
packet passes the node with one ``ring_clk`` of delay.

The registers are listed below. Bits outside the fields read as 0 and ignore
writes.

===== ============ ==== ===========================================================
Addr  Name         Acc  Fields (reset value)
===== ============ ==== ===========================================================
0x00  ID           RO   0x4C330001
0x01  CONTROL      RW   [3:0] region number (0), [4] lateral send enable (0),
                        [5] lateral receive enable (0)
0x02  PEER_MASK    RW   [15:0] peers allowed as targets (0xFFFF)
0x03  WAY_DISABLE  RW   [15:0] disabled ways (0); set by hardware on an
                        uncorrectable error
0x04  ECC_COUNT    RO   [15:0] corrected errors, [31:16] uncorrectable errors,
                        one count for every way in error that a lookup finds,
                        both saturating; a write of any value clears both
0x05  AGE          RW   [7:0] age period in cycles (64), 0 gives 256,
                        [9:8] drain threshold (0)
0x06  STATUS       RO   [0] initialized, [5:1] castout entries busy,
                        [10:6] inbound slots busy (section 6.3)
0x07  ERR_INJECT   RW   [15:0] ways, [21:16] first bit, [27:22] second bit,
                        [28] flip two bits, [29] armed (all 0)
===== ============ ==== ===========================================================

ERR_INJECT serves error tests. While ``armed`` is set, the next tag write
that writes any of the selected ways, other than the initialization, stores
each selected way's word with the first bit (and with ``flip two bits`` also
the second bit) inverted after the check bits are computed. Hardware then
clears ``armed``. Bit numbers count in the 39-bit word of section 2.3. A bit
number above 38 flips nothing, and a bit named twice is flipped once.

11. Resets
----------

A core reset alone (``core_rst_n`` low) clears every core-domain register to
its reset value, drops ``south_link_ready`` and ``north_req_ready``, and loses
every castout and install in flight. No port accepts a transfer while the
core is in reset or initializing. After the reset ends the block writes an
invalid entry with correct check bits to every set of every way and clears
the pseudo-LRU, which takes 2,048 cycles. ``south_link_ready`` and
``north_req_ready`` then rise, and the block returns its receive credits.
While the core is in reset, the ring node answers every register access with
``error`` set.

The neighbour sees ``south_link_ready`` fall and must drop its credit counts
for the block to zero and stop sending. Peers whose castouts to this region
were accepted see no COMPLETE, and peers to which this region had sent CO_REQ
see no further message. The fabric is expected to time these out. The usual
way to reset a region is to quiesce it first through the ring by clearing
the lateral enables and waiting until STATUS shows no busy entry or slot.

A ring reset alone (``ring_rst_n`` low) clears the ring node. The core keeps
running on its current register settings, and a ring access in progress is
lost. The node leaves reset when its reset synchronizer releases it, two
``ring_clk`` cycles after ``ring_rst_n`` rises, and a packet that reaches it
before then is lost. The first cycle after a ring reset ends is therefore the
third ``ring_clk`` cycle after ``ring_rst_n`` rises. Likewise the core reset
ends when ``south_link_ready`` rises.
