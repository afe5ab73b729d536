=====================================================================
Jota-ERB receive side
=====================================================================

The receive side takes Ethernet frames from ``u_eth_rx_fifo``, checks
them, and delivers DATA payloads to ``u_rio_tx_fifo`` in sequence order
per flow. Three units do this on ``core_clk``:

- ``erb_rxparse`` (``u_rxparse``) parses every frame, owns port p0 of the
  receive flow table, cuts in-order DATA through to the RapidIO FIFO,
  and hands everything else to the other two units.
- ``erb_reorder`` (``u_reorder``) holds out-of-order DATA in tagged slots
  of the reorder ring, releases them in sequence, and owns the single
  multiplexer in front of the RapidIO FIFO's write side.
- ``erb_ackq`` (``u_ackq``) schedules the ACK, NAK and REPLY frames that
  the receive side owes, and reads port p1 of the receive flow table.

Frame format, checks, statistics and the inter-unit signals to the rest
of the block are those of ``spec/units.rst``. This document adds the
signals between the three units, the receive flow table layout, the
pipeline and the rules at the limits.

1. Connections
==============

1.1 Ports to the rest of the block
----------------------------------

The top connects the three units as follows.

=================================  =========================================
Unit port                          Connection
=================================  =========================================
u_rxparse eth_rx_*                 ``u_eth_rx_fifo`` read side: valid,
                                   ready, data = read_data[31:0], keep =
                                   read_data[35:32], last =
                                   read_data[37], user = read_data[36]
u_rxparse eth_rx_fifo_full         ``u_eth_rx_fifo.read_full`` (core_clk)
u_rxparse table_*                  ``u_rxflow`` p0; p0_wdata = {46'b0,
                                   table_wdata}, p0_wmask = {46'b0,
                                   table_wmask}; table_rdata =
                                   p0_rdata[17:0], table_rdata_enable =
                                   p0_rdata[48]
u_ackq table_*                     ``u_rxflow`` p1; p1_write, p1_wdata,
                                   p1_wmask, p1_lock, p1_lock_flow tied
                                   to 0; table_rdata = p1_rdata[15:0]
u_rxparse rx_ctl_*                 ``u_retx`` rx_ctl_*
u_ackq ctl_*                       ``u_txsend`` ctl_*
u_ackq tick                        ``u_retx`` tick
u_reorder rio_write_*              ``u_rio_tx_fifo`` write side
u_reorder ring_*                   ``u_reorder_ram``
u_reorder busy_query_*             ``u_regs`` receive-side query
u_reorder scan_enable              ``scan_en``
u_rxparse scan_enable              ``scan_en``
u_ackq scan_enable                 ``scan_en``
u_rxparse stat_event, irq_event    ORed with the other units; the parser
                                   drives stat bits 8 to 13, 16 and 17,
                                   and irq bits 1, 2 and 4
=================================  =========================================

The read data layout assumed for ``u_eth_rx_fifo`` is {last, user,
keep[3:0], data[31:0]}, 38 bits.

1.2 Signals between the three units
-----------------------------------

The parser and the reorder unit share the frame fields, the slot path,
the cut-through path, the expected-sequence updates and the release
engine's table access.

======================  =====  ========  ==========================================
Signal                  Width  From      Meaning
======================  =====  ========  ==========================================
frame_flow              8      rxparse   current frame's flow (register)
frame_sequence          16     rxparse   current frame's sequence
frame_length            9      rxparse   current frame's payload bytes
query_held              1      reorder   a valid slot holds (flow, sequence), two
                                         cycles behind the fields
query_pending           1      reorder   the flow is release-pending
slot_available          1      reorder   a free slot exists (register)
slot_open               1      rxparse   pulse, allocate a slot to the frame
slot_write_valid        1      rxparse   payload word for the open slot
slot_write_data         32     rxparse
slot_close              1      rxparse   pulse at the frame's end
slot_close_good         1      rxparse   the slot becomes valid
write_idle              1      reorder   RapidIO write side has no owner
cut_claim               1      rxparse   pulse, take the write side
cut_valid               1      rxparse   cut-through word offered
cut_ready               1      reorder   write side owned and ready
cut_data                46     rxparse   FIFO entry format
cut_close               1      rxparse   publish the held word
cut_close_user          1      rxparse   its user bit
cut_done                1      rxparse   release the write side
update_valid            1      rxparse   pulse at the grant of a parser write of
                                         expected
update_expected         16     rxparse   the new expected sequence
update_free_all         1      rxparse   SYNC, free every slot of the flow
update_moved            1      rxparse   expected changed (SYNC, forward SKIP, cut-
                                         through)
engine_read_request     1      reorder   read expected of engine_flow
engine_write_request    1      reorder   write engine_write_expected
engine_flow             8      reorder
engine_write_expected   16     reorder
engine_read_grant       1      rxparse   the read is taken
engine_read_done        1      rxparse   engine_read_expected is valid
engine_read_expected    16     rxparse
engine_write_grant      1      rxparse   the write is done this cycle
======================  =====  ========  ==========================================

The parser asks ``erb_ackq`` for control frames with a request register.
The queue takes every request in the cycle that it is valid (section 6),
so the interface has no ready.

=======================  =====  ===========================================
Signal                   Width  Meaning
=======================  =====  ===========================================
ack_request_valid        1      one cycle per request
ack_request_kind         3      0 ACK (in-order frame), 1 ACK now
                                (duplicate), 2 NAK, 3 REPLY, 4 RESYNC
ack_request_flow         8
ack_request_sequence     16     NAK and REPLY only
=======================  =====  ===========================================

2. Receive flow table
=====================

Bits 47:0 of a receive flow table entry hold the unit state, written
only by ``erb_rxparse`` through port p0 with a bit mask. The layout
follows.

=======  ==========  ======================================================
Bits     Name        Meaning
=======  ==========  ======================================================
15:0     EXPECTED    next sequence expected in order; an ACK carries
                     EXPECTED - 1
16       NAK_SENT    synchronized flow: a NAK for EXPECTED has been
                     scheduled; cleared with every change of EXPECTED.
                     Unsynchronized flow: a RESYNC has been scheduled
                     for DATA (section 3.7)
17       SYNCED      EXPECTED is valid; set by SYNC, 0 after the table
                     clear
47:18    (reserved)  never written by hardware; 0 after the table clear
48       ENABLE      software; receive enable of the flow
=======  ==========  ======================================================

The table clear after reset gives EXPECTED = 0 and SYNCED = 0 for every
flow, so every receive flow is unsynchronized after reset (section 3.7).
A software commit that writes the unit fields writes SYNCED as given. The
in-order count since the last ACK and the holdoff timer are kept in the
ACK queue entry, not in the table, so port p1 is read only. The
release-pending state is kept in the reorder unit (section 5.4).

Port p0 carries, in priority order: the finishing frame's write, the
next frame's header read, the release engine's write, the release
engine's read. A frame's write is requested in the cycle in which the
frame's end is processed and held in a register if not granted. A
frame's write is always granted before the next frame's read. ``table_lock`` is high from the header read's grant to the
frame's write (or to the frame's end when it writes nothing), with
``table_lock_flow`` = the frame's flow. The release engine writes only
flows that hold a valid slot, so a software commit to unit fields is
already held off by ``busy_query_hit`` during its read-modify-write.

3. Parser
=========

3.1 Pipeline
------------

Word k of a frame is popped into the input register at edge P(k). Words
0 to 4 are taken at once; word 3 waits for the header read's grant. Word
5 and later go through a realignment register (section 3.3). The header
pipeline is as follows, with P(k) = k when the receive FIFO already
holds the frame.

======  =================================================================
Edge    Action
======  =================================================================
P0+1    destination MAC bits 47:16 compared
P1+1    destination MAC bits 15:0 compared
P3+1    flow table read granted (requested from the input register in
        the cycle after P3, and held in a register if not granted);
        EtherType, version, type, flow captured
P4+1    sequence, length, end word and partial header sum captured; the
        reorder unit registers (flow, sequence) at the next edge
P5+1    header check decided
P3+3    table read data (EXPECTED, NAK_SENT, ENABLE) registered
P3+4    sequence flags registered: in order, ahead, behind
P4+3    slot query result registered in the reorder unit
P3+5    decision registered (and ``cut_claim`` or ``slot_open`` pulsed
        in the cycle before)
P6+1    RapidIO word 0 registered from words 5 and 6
======  =================================================================

The decision is taken at the first edge at which the table context, the
flags, the check and the query result of the same frame are all present.
The header check is done without an end-around adder: the four header
words are summed in 18 bits (T), and the ones' complement sum is 0xFFFF
exactly when T[15:0] = 0xFFFF - T[17:16].

3.2 Cut-through latency
-----------------------

With the frame already in the receive FIFO, the decision is registered
at edge 8, RapidIO word 0 at edge 7, and word 0 is pushed into the
RapidIO FIFO at edge 9, 9 cycles after word 0 left the receive FIFO.
At the Ethernet line rate (a word every 1.536 core cycles), word 6
arrives at most 10 cycles after word 0 and the decision at most 11, so
the push comes at most 12 cycles after word 0.

The assertion ``cut_latency_bound`` in ``erb_rxparse`` checks every
cut-through frame: its first push comes at most 13 counted cycles after
the pop of word 0. Only two kinds of cycle are not counted: the parser
wants word 1 to 6 and the receive FIFO is empty, or the write side is
owned by a cut-through and the RapidIO FIFO is full. Cycles lost inside
the design are counted, among them the wait of word 3 for the previous
frame's table write and a p0 grant held off by a software commit.

The frame's table write is requested in its end cycle, so word 3 of the
next frame waits at most one cycle for it when p0 is granted at once.
Frames already queued back to back measure 10 cycles at the ports, and
13 with a commit holding p0 off for up to 3 cycles (section 9).

3.3 Payload realignment
-----------------------

RapidIO word j holds frame bytes 22 + 4j to 25 + 4j, that is lanes 2
and 3 of frame word 5 + j and lanes 0 and 1 of frame word 6 + j. The
last payload byte lies in frame word E = floor((21 + L) / 4) for a
payload of L bytes. When L mod 4 is 1 or 2, the last RapidIO word lies
entirely in lanes 2 and 3 of word E and is emitted in the cycle after
word E; otherwise it is formed with word E. The last word's keep is
0001, 0011, 0111 or 1111 for L mod 4 = 1, 2, 3, 0. Words after E are
MAC padding and are dropped.

3.4 Decision
------------

A frame is classified once, by the first matching row of the following
table. Pending means release-pending (section 5.4); held means that a
valid slot holds the frame's flow and sequence. Ahead and behind are
taken modulo 2^16 on (sequence - EXPECTED): 1 to 2^15 - 1 is ahead,
2^15 and above is behind.

=====================================  ===================  ==============
Condition                              Outcome              Payload
=====================================  ===================  ==============
RX_ENABLE was 0 at word 0              ignored              dropped
check of ``spec/units.rst`` section 4  header error         dropped
fails
DATA, flow unsynchronized              unsynchronized       dropped
DATA, held or behind                   duplicate            dropped
DATA, in order, not pending, write     cut-through          RapidIO FIFO
side idle
DATA, otherwise, a slot free           slot                 reorder slot
DATA, otherwise                        slot drop            dropped
ACK, NAK, REPLY, RESYNC                control              none
SYNC                                   SYNC                 none
SKIP, flow synchronized                SKIP                 none
SKIP, flow unsynchronized              unsynchronized       none
=====================================  ===================  ==============

A DATA frame that is ahead, not pending and finds NAK_SENT clear also
schedules a NAK for EXPECTED (whether it gets a slot or not), so a NAK
is sent once per gap and never for a release-pending flow.

3.5 Frame end
-------------

The frame's end is processed when its last word has been taken, its
decision made, and its payload words all written or pushed. A frame
ending with ``eth_rx_tuser`` = 1 becomes a frame error, and a frame with
fewer words than ceil((22 + L) / 4) a header error, whatever its
decision was. The byte count of a frame is 4 times its word count less
the lanes left clear in the last word's keep. A DATA frame whose last
word lacks the lane of byte 21 + L is therefore short as well. The
actions at the end are listed below.

===============  ======================================  ==================
Outcome          Table write (p0)                        ACK queue request
===============  ======================================  ==================
cut-through      EXPECTED = sequence + 1, NAK_SENT = 0   ACK
slot, slot drop  NAK_SENT = 1 if a NAK is scheduled      NAK (EXPECTED) if
                                                         scheduled
duplicate        none                                    ACK now
unsynchronized   DATA with NAK_SENT = 0: NAK_SENT = 1;   RESYNC for such
                 otherwise none                          DATA and for
                                                         every SKIP
control          none                                    none; ``rx_ctl``
                                                         pulse
SYNC             EXPECTED = sequence, NAK_SENT = 0,      REPLY (sequence),
                 SYNCED = 1                              which clears an
                                                         owed RESYNC
SKIP             EXPECTED = sequence, NAK_SENT = 0,      REPLY (sequence)
                 only if the sequence is ahead
errors, ignored  none                                    none
===============  ======================================  ==================

A cut-through frame publishes its held last word with ``write_close``
(last = 1, user = 1 for any outcome but a good cut-through). A slot
frame closes its slot, good only for a good slot outcome. Every parser
write of EXPECTED (cut-through, SYNC, SKIP) raises ``update_valid`` in
the grant cycle, and the reorder unit applies it (section 5.5). The
statistics are counted at the end, once per frame: RX_FRAMES,
HEADER_ERRORS, DUPLICATES (also every unsynchronized DATA frame), GAPS
(a NAK scheduled), SLOT_DROPS, SYNC_SKIPPED (the forward distance from
the old EXPECTED, 0 when the SYNC or SKIP does not move forward or
finds the flow unsynchronized, and then not pulsed) and FRAME_ERRORS. RX_WORDS counts every pop.

The next frame's words 0 to 2 may be taken while the previous frame
finishes, once that frame is decided and its cut-through, if any, has
pushed its first word. Its word 3 waits for the previous frame's table
write. The ACK queue request of the finished frame is held in its own
register until the frame's table write is granted and the request
register is free, and the following frame's end waits for that.

3.6 Flow context updates
------------------------

The release engine can advance EXPECTED of the frame's flow after the
header read. Every release write granted for the frame's flow while the
frame's read-modify-write is open is forwarded to the frame's context
(also when it falls between the read's grant and its data). The flags
follow the context one cycle later, so no decision is taken in the
grant cycle of such a write or in the cycle after it. The decision
therefore always compares with the newest EXPECTED. The release-pending
state needs no forward: the engine stays on the flow for two cycles
after its write, and ``query_pending`` is one cycle behind, so the flow
reads pending until the flags are current. The parser's own writes
(cut-through, SYNC, SKIP) precede the next frame's read on p0. The
directed case ``release_race`` of the unit bench sweeps the arrival of
the replayed frame across the release in 80 steps.

3.7 Reset and unsynchronized flows
----------------------------------

A reset clears every register of the three units. The table clear
that follows leaves every flow with SYNCED = 0. An unsynchronized flow
takes only a SYNC (change for O-2, block specification, section 7.9):

- DATA is dropped without an ACK or NAK and counted in DUPLICATES. The
  first such frame, found with NAK_SENT = 0, requests a RESYNC and
  writes NAK_SENT = 1. Later DATA requests none.
- SKIP is dropped without a REPLY, counts nothing and requests a RESYNC
  every time. It writes nothing to the table. Requests of a flow merge
  in the ACK queue while one is owed, so SKIP copies that arrive close
  together can give a single RESYNC.
- SYNC sets EXPECTED, SYNCED = 1 and NAK_SENT = 0, frees the flow's
  slots and requests a REPLY, which clears a RESYNC still owed in the
  ACK queue.

A SKIP carries the far sender's oldest tracked sequence, which can be a
packet delivered just before the reset whose ACK was lost. Taken as a
SYNC, as under the earlier rule, it let that packet be delivered twice
(protocol model, section 4.8). The RESYNC makes the far sender give up
its frames of the flow and send a SYNC with its next sequence.

A lost RESYNC is not repeated by later DATA, since NAK_SENT is set. The
far sender's replays reach its try limit, and its SKIP then draws the
next RESYNC, after TRY_LIMIT x TIMEOUT ticks (16,000 core cycles at the
reset values). Each later SKIP copy, one per SYNC resend period (3,200
core cycles), draws another. The flow therefore recovers from a lost
RESYNC within about 19,200 core cycles plus a round trip.

3.8 Clock gates
---------------

The parser's registers below load behind clock gates. Where the load
condition waits on a deep term (the pop's ready, a grant), the gate
opens on a wider condition and the exact one stays inside.

- Input register (``in_data_q``, ``in_keep_q``, ``in_last_q``,
  ``in_user_q``, ``in_index_q``): on ``eth_rx_valid``; the pop loads.
- Word 3 fields (EtherType check, version, type, flow, check word) and
  word 4 fields (sequence, length and its checks, end word, partial
  header sum): each group while its word waits in the input register;
  the word's consume loads.
- Flow context (``context_*``, ``patch_expected_q``): on the header
  read's data, or on a release write request while the frame's
  read-modify-write is open.
- Sequence flags (``distance_q``, ``in_order_q``, ``behind_q``): in the
  cycle after the sequence or the context loaded, through a flag
  registered a cycle ahead (``distance_load``, reset to one).
- Payload realignment (``previous_q``, ``out_data_q``, ``out_keep_q``,
  ``out_last_q``): while word 5 or later waits in the input register,
  or the short tail is pending.
- Release engine's read result (``engine_read_expected_q``): on the
  table read data for the engine.
- ACK queue request fields (``event_*``): on the engine's write request
  or a pending end event; the grant or the pending event loads.
- Frame end registers (``end_event_*``, ``rx_ctl_*``,
  ``stat_skip_count_q``): on ``end_ready``.

4. Cut-through path
===================

The parser claims the RapidIO write side in its decision cycle when
``write_idle`` is high, and the claim wins over the release engine in
that cycle. Every cut-through word is pushed with ``write_hold`` = 1,
so the FIFO always holds the latest word back. The frame's end publishes
it with ``write_close``; ``cut_done`` then frees the write side.

If the RapidIO FIFO is not ready with a cut-through word waiting while
``eth_rx_fifo_full`` is high, the parser gives the frame up in that
cycle: the held word, if any, is closed with user = 1, the waiting word
is dropped, the write side is freed, the rest of the frame is dropped
and EXPECTED is not changed. Parsing then continues, so ACK and NAK
frames behind it reach the tracker however long the RapidIO side
stalls. The sender recovers the frame through the next frame's NAK or
its timeout. Such a frame counts only in RX_WORDS, whatever its
``eth_rx_tuser``.

5. Reorder unit
===============

5.1 Slots
---------

``N_TRACK`` slots (16 to 28; the top sets 16) each own a fixed region of 72
words of the reorder ring, starting at word 72 i. A payload of at most
276 bytes takes at most 69 words. Each slot carries the tags below.

=========  =====  ==========================================================
Tag        Width  Meaning
=========  =====  ==========================================================
valid      1      complete payload held
open       1      being written by the parser
check      1      the slot's flow waits for a release compare
flow       8      behind a clock gate, loaded at allocation
sequence   16     behind a clock gate
length     9      payload bytes, behind a clock gate
=========  =====  ==========================================================

A slot write that ends in error frees the slot at its end, so the error
tag named in the architecture plan (section Units and pipeline) is not
kept. The flow, sequence and length registers of
each slot sit behind one ``erb_clkgate`` (test enable on ``scan_en``)
enabled only in the allocation cycle.

5.2 Allocation and writes
-------------------------

The lowest free slot (neither valid nor open) and its base address are
registered in the cycle after the slot vectors may have changed, which
gives the value of a load in every cycle (section 5.8). ``slot_open``
allocates it, and each ``slot_write_valid`` writes one word on ring
port A with all byte lanes enabled. At ``slot_close`` with good = 1 the slot becomes valid with
check set; with good = 0 it becomes free. Port A is never stalled.

5.3 Release engine
------------------

The release engine works on one flow at a time. Its steps follow.

1. Pick the lowest slot with valid and check set, and take its flow.
2. Read EXPECTED of that flow through the parser's table port.
3. Compare (flow, EXPECTED) with all N tags at once. The compare's
   inputs (engine flow and sequence) and its result are registers.
4. On a miss, clear check on every valid slot of the flow and go back
   to 1. On a hit, wait for the write side to be idle and claim it.
5. Read the slot on ring port B, one word a cycle, into a four-entry
   output buffer (read data is registered as it enters the buffer), and
   push the words into the RapidIO FIFO with ``write_hold`` = 0, the
   last with last = 1 and the keep from the length tag.
6. After the last push, write EXPECTED + 1 through the parser's port;
   the parser queues an ACK for the flow in the same grant cycle.
7. Compare again with EXPECTED + 1 (step 3), without a new read.

The slot being released (steps 5 and 6) is protected from every free.

5.4 Release-pending
-------------------

A flow is release-pending while it has a valid slot with check set, an
open slot, or the release engine works on it. ``query_pending`` gives
this for the current frame's flow. A flow therefore becomes pending
when its frame gets a slot, stays pending through every compare that
hits, and leaves when a compare misses with no slot write of the flow
open. In-order frames of a pending flow take the slot path, so order is
kept however releases and arrivals interleave.

5.5 Expected-sequence changes
-----------------------------

Every change of EXPECTED frees the flow's valid slots behind the new
value, (sequence - EXPECTED) mod 2^16 at or above 2^15, in the next
cycle. A SYNC frees all slots of the flow. Parser changes (cut-through,
SYNC, SKIP) also set check on the flow's remaining slots, so the
compare is rerun. When a SYNC or a forward SKIP hits the flow the engine
works on, the engine's work is cancelled: a compare result is dropped,
and a packet already being released is completed but its step 6 is
skipped and its slot freed. A SKIP that does not move EXPECTED only
sets check.

5.6 Output multiplexer
----------------------

The write side of ``u_rio_tx_fifo`` has one owner at a time: none, the
cut-through path, or the release engine. The owner changes only between
packets. ``write_idle`` is the registered "no owner" state.

5.7 Query for register commits
------------------------------

``busy_query_hit`` is high when any valid or open slot has the flow
``busy_query_flow`` (combinational).

5.8 Clock gates
---------------

Besides the slot tags (section 5.1), the reorder unit's registers below
load behind clock gates:

- slot vectors (valid, open, check): one gate, on a slot open or close,
  a free unit update, a direct free after a resync, or a compare
  result; the per-slot conditions stay inside;
- free pick, its base address and the compare pick: on the slot
  vectors' gate enable registered a cycle ahead (``slot_change_q``,
  reset to one);
- query copies (``query_flow_q``, ``query_sequence_q``): when the
  parser's frame fields differ from them;
- slot write address and index: on ``slot_open`` or ``slot_write_valid``;
- free unit fields: on ``update_valid`` or ``engine_write_grant``;
- engine flow and expected sequence: on a pick in idle, the read data
  in wait, or the write grant in advance;
- compare results: in the compare state; release index, words and keep:
  in the result state; release read address and count: in the claim
  state or on a release read;
- output buffer: one gate per entry, open in the cycle it is written.

6. Acknowledgment scheduler
===========================

``erb_ackq`` holds 16 entries, one per flow at most. An entry carries
the flow, an ACK owed with its in-order count, due flag and holdoff
timer, a NAK owed with its sequence, a REPLY owed with its sequence, and
a RESYNC owed. A request for a queued flow merges into its entry; a
newer NAK or REPLY sequence replaces the older one, and a REPLY request
clears a RESYNC owed.

- ACK: the count rises by 1 (saturating at 255). The first ACK owed
  loads the timer with HOLDOFF ticks. The ACK is due when the count
  reaches THRESHOLD (0 acts as 1) or the timer reaches 0.
- ACK now (duplicate): due at once.
- NAK, REPLY and RESYNC: due at once. A RESYNC is offered with type 6
  and ``ctl_seq`` = 0.

The sender takes due entries in round-robin order, one kind at a time
(REPLY, then RESYNC, then NAK, then ACK), and clears that kind when it takes it. For
an ACK it reads EXPECTED and SYNCED through port p1 and offers
``ctl_seq`` = EXPECTED - 1 from the third cycle after the read's grant.
With SYNCED = 0 it drops the ACK and offers nothing: EXPECTED was then
written by a software commit and is not valid, and the ACK would retire
frames that never reached RapidIO. An ACK request that
arrives after the sender has taken the entry's ACK starts a new one, so
an ACK never goes unsent for a frame counted after the read. An entry
is freed when nothing is owed.

When all 16 entries are in use, a request of any kind for an unqueued
flow makes every queued ACK due, so the queue empties within a few
control frames while ``eth_tx`` runs. The request itself is handled in
its cycle:

- An ACK request is dropped.
- A NAK, REPLY or RESYNC request takes over the lowest-numbered entry
  that owes only an ACK, other than the entry that the sender has
  picked for its next frame. The ACK that the entry owed is dropped.
- A NAK, REPLY or RESYNC request that finds no such entry is dropped.

The queue takes every request in the cycle that it is offered, so the
parser never waits for it, whatever ``eth_tx`` does. While ``eth_tx``
takes no frame, the receive direction goes on, and every in-order
packet leaves ``rio_tx`` whole. A dropped request is recovered as a
control frame lost on the link is:

- ACK: the flow's next in-order frame asks again; if there is none, the
  far sender's timeout replays the frame, which arrives as a duplicate
  and is acknowledged at once.
- NAK: the far sender's timeout replays the missing frame.
- REPLY: the far sender's next copy of its SYNC or SKIP asks again.
- RESYNC: the far sender's SKIP after its try limit asks again (block
  specification, section 7.9.4).

Each entry's fields sit behind a clock gate, opened when the sender
selects the entry, when a request can land on it (the entry is free,
matches the request's flow or owes an ACK), or when its valid bit
differs from its owed bits. Each entry's holdoff timer and expiry flag
sit behind a second gate, opened by the entry's gate enable, a tick
while the timer runs, or an expiry flag that differs from the timer.
The exact conditions stay inside. The control frame fields load
through one gate on the snapshot or the sequence state, and the
expected sequence read from p1 through another, on its read data.

7. Limits
=========

The behaviour at the limits is summarized below.

=========================  ==================================================
Case                       Behaviour
=========================  ==================================================
all slots in use           DATA for the slot path is dropped, SLOT_DROPS
                           and irq 2; a gap still schedules its NAK
ACK queue full             any request for an unqueued flow makes the
                           queued ACKs due; ACK requests are dropped,
                           NAK, REPLY and RESYNC take over an entry that
                           owes only an ACK and is not the sender's
                           pick, or are dropped (section 6)
RapidIO FIFO full          cut-through and release wait; with the Ethernet
                           receive FIFO also full the cut-through frame is
                           given up (section 4)
sequence wrap              all compares are modular; a release frees the
                           flow's slots behind the new EXPECTED, so no
                           slot outlives a wrap
duplicates                 dropped, DUPLICATES, ACK now
corrupt frame              header error or frame error; a cut-through
                           frame is published with user = 1 and EXPECTED
                           is unchanged; a slot frame frees its slot
runt frame                 a frame ending inside the header is a header
                           error; the parser waits for an issued table
                           read before it finishes such a frame
SYNC                       EXPECTED set, all slots of the flow freed, REPLY
SKIP                       EXPECTED moved forward only, slots behind it
                           freed, compare rerun, REPLY; on an
                           unsynchronized flow dropped, RESYNC, no REPLY
unsynchronized flow        DATA dropped, DUPLICATES, no ACK or NAK, one
                           RESYNC while NAK_SENT = 0
reset                      all unit state cleared, every flow
                           unsynchronized (section 3.7)
p0 grant held off          the header read or the frame's write waits in
                           its register; the decision and the next frame
                           wait with it
RX_ENABLE = 0              frames are popped and dropped without a
                           statistic other than RX_WORDS
=========================  ==================================================

8. Decisions
============

The following choices are made where the unit interfaces leave freedom.

- The receive enable bit (ENABLE) is checked for DATA, SYNC and SKIP
  only. ACK, NAK and REPLY concern this port's transmit flows, and a
  flow enabled for transmit only must still retire its frames.
- Release-pending, slot check flags and the engine's state live in the
  reorder unit; EXPECTED and NAK_SENT live in the table, and every table
  write goes through port p0 of the parser, which serializes frame
  writes, release writes and their ACK requests.
- The in-order count and the holdoff timer live in the ACK queue entry.
- A frame's outcome is fixed by one decision; the frame's end can only
  turn it into a frame error or a header error.
- The last word's keep gives the byte count for the length check. The
  length field alone gives the payload, and MAC padding is dropped.
- DATA dropped on an unsynchronized flow is counted in DUPLICATES,
  because those frames are copies that the far sender still tracks and
  later gives up.
- A cut-through frame given up under the full-FIFO rule counts only in
  RX_WORDS, whatever its ``eth_rx_tuser``.
- The slot error tag of the architecture plan is replaced by the open
  tag.
- Word 3 is taken from the receive FIFO without waiting for the table's
  grant, so ``eth_rx_ready`` never depends on the flow table arbiter.

9. Implementation figures
=========================

Each module was synthesized alone at the slow corner (1.08 V, 125 C)
with an 8.333 ns clock and 0.25 ns uncertainty, input and output delays
of 0, and ``N_TRACK`` = 16 as at the top. Slack is the synthesis tool's
estimate of the layout after its area recovery, an estimate for a
module alone. The figures predate release 2.1's clock gates.

============  =====  =========  ===============
Module        Cells  Registers  Slack, estimate
============  =====  =========  ===============
erb_rxparse   2225   381        0.29 ns
erb_ackq      6747   1174       0.03 ns
erb_reorder   5143   907        1.87 ns
============  =====  =========  ===============

The unit bench ``tests/unit/rx/rx_smoke_tb.sv`` connects the three units
to models of the flow table, the ring and the RapidIO FIFO's write side
with its held entry. It runs in order, gap and repair, duplicate, header
check, frame error, SYNC, SKIP, wrap, disabled flow, short frame, a
release drained while another flow arrives, the full-FIFO give-up, the
line rate and back-to-back frames. Directed cases follow, each reported
as ``TEST name PASS``.

- ``release_race``: a release ending across the replayed frame's table
  read and decision, in 80 timing steps.
- ``keep_length``: a 100-byte DATA frame of 121 bytes by its keep.
- ``latency_back_to_back``: short frames queued back to back, then with
  p0 held off for up to 3 cycles at most every 10 cycles.
- ``slot_exhaustion``: 25 frames ahead of a gap for the slots.
- ``ack_queue_full``: 17 flows owing an ACK with the control sink
  stopped, then a NAK that takes over the entry of one flow's ACK, which
  that flow's next in-order frame asks for again.
- ``reset_unsynchronized``: reset in mid-traffic; DATA on an
  unsynchronized flow gives one RESYNC and sets NAK_SENT, each SKIP copy
  gives one RESYNC and no REPLY, the DATA behind a SKIP is dropped, a
  SYNC resynchronizes with no RESYNC after its REPLY, a SYNC cancels a
  RESYNC still owed, two SKIP copies merge into one RESYNC while one is
  owed, and a RESYNC from the far end reaches the tracker on a disabled
  flow.

The bench counts the cut-through latency at the ports as well, with
only the two exclusions of section 3.2. It measures 10 cycles with the
frames queued, 13 with p0 held off, 12 raw cycles at the line rate, and
985 words accepted per 1000 cycles with back-to-back 256-byte payloads.
