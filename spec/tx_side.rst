=====================================================================
Jota-ERB transmit side
=====================================================================

The transmit direction turns RapidIO packets from ``u_rio_rx_fifo`` into
Ethernet frames for ``u_eth_tx_fifo``. Three units share the work.
``erb_encap`` stores each packet with its 22-byte header in the
retransmit window (``u_window``, port A). ``erb_retx`` owns the window
ring, the descriptors of frames in flight, their timers and the SYNC and
SKIP table. ``erb_txsend`` chooses the next frame and streams it, reading
DATA frames from the window (port B) and building control frames itself.
Every unit runs on ``core_clk`` with the asynchronous active-low reset
``core_rst_n``, and every register is reset.

The frame format, the flow table port, the ring memory port and the
configuration signals are those of the unit interface document, sections
3 and 6.1 to 6.4.

1. Data flow
============

A packet passes these steps:

1. ``erb_encap`` accepts the first word when ``erb_retx`` reports 75
   words of window space and a free descriptor (``space_ready``), and
   starts the flow table lookup at ``tdest``.
2. Payload words go to the window at one word per cycle, realigned by
   two byte lanes, behind six header words.
3. At ``tlast`` the packet is dropped or kept. A kept packet gets its
   header written in six or seven cycles and is committed to
   ``erb_retx`` (flow, sequence, length in words, bytes of the last word).
4. ``erb_retx`` enters the descriptor, advances the window head by the
   frame's length, opens a SYNC entry if the flow needs one, and offers
   the frame to ``erb_txsend``.
5. ``erb_txsend`` reads the frame from the window and pushes it to the
   Ethernet FIFO. An ACK retires the descriptor; a NAK or a timeout
   offers it again.

Port A of the window carries packet N+1 while port B reads packet N, so
both directions of the window run at one word per cycle.

2. Encapsulator (erb_encap)
===========================

2.1 Ports
---------

The ports of ``erb_encap`` are listed below by interface.

=====================  =====  ===  =============================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  =============================================
scan_enable            1      in   test enable of the clock gates
rio_valid              1      in   read side of ``u_rio_rx_fifo``
rio_ready              1      out
rio_data, rio_keep     32, 4  in
rio_last, rio_dest     1, 8   in   ``tdest`` is the flow
cfg_tx_enable          1      in   CONTROL.TX_ENABLE
cfg_tx_flow_enable     256    in   TX_FLOW_ENABLE
cfg_src_mac            48     in
cfg_ethertype          16     in
table_*                            p0 of ``u_txflow`` (unit interface 6.3)
window_write_*                     port A of ``u_window`` (unit interface 6.4)
space_ready            1      in   75 words and a descriptor are free
space_start            11     in   window address of the next frame
commit_valid           1      out  held until commit_ready
commit_ready           1      in
commit_flow            8      out
commit_seq             16     out
commit_words           7      out  frame length in words, 6 to 75
commit_tail            2      out  bytes in the last word, modulo 4
stat_event             18     out  bit 15
irq_event              6      out  bits 3 and 5
=====================  =====  ===  =============================================

2.2 Packet acceptance
---------------------

``rio_ready`` is high in the payload phase, and in the idle phase when
``space_ready`` is high. The first word of a packet fixes the flow and
the window start (``space_start``). The packet is enabled when
``cfg_tx_enable`` and the flow's ``cfg_tx_flow_enable`` bit are set at
its first word. A disabled packet is consumed at full rate without
window writes or table access.

Payload word j (lane b is payload byte 4j + b) is written to frame word
5 + j. The write of word j holds lanes 0 and 1 of word j in lanes 2 and
3, and lanes 2 and 3 of word j - 1 in lanes 0 and 1, so one write per
cycle covers the split. The byte mask is ``{keep[1], keep[0], 1, 1}``,
with lanes 0 and 1 masked off for word 0, whose lanes 0 and 1 are the
header check. Words past j = 68 are not written, because a packet that
long is dropped and its 75 words must not be exceeded.

2.3 Header phase
----------------

A kept packet enters the header phase in the cycle after ``tlast``. One
write is issued per step; the write port registers load at the end of
the step and the window writes one cycle later.

====  =====================================================  ==========
Step  Write                                                  Mask
====  =====================================================  ==========
0     lanes 2 and 3 of the last word into lanes 0 and 1 of   0011
      the next frame word (only if ``keep[2]`` of the last
      word is set)
1     word 0, destination MAC bytes 0 to 3 (waits for the    1111
      lookup)
2     word 1, destination MAC 4 and 5, source MAC 6 and 7    1111
3     word 2, source MAC bytes 8 to 11                       1111
4     word 3, EtherType, version 1 and type DATA, flow       1111
5     word 4, sequence and length                            1111
6     word 5, header check, in the cycle of the commit       0011
====  =====================================================  ==========

The commit is requested from step 6 on and completes when
``commit_ready`` is high. The next packet's first word can be accepted
in the following cycle. A 256-byte packet therefore takes 64 payload
cycles and 7 header cycles, 71 cycles for a 70-word frame.

The header check is a three-stage pipeline (sum of the three fields,
fold of the carries, final fold and inversion). A stage loads in the
cycle after its input changed, through its own clock gate, opened by a
flag registered from the loads of the operands (packet start, lookup
result, packet end). Its operands are stable from the lookup result on,
and step 6 comes at least five cycles after it.

2.4 Flow table access
---------------------

``erb_encap`` makes one request at a time on p0, with the write-back
first and the next lookup second.

- Lookup: a read at the packet's flow, requested in the cycle after the
  first word. The result (destination MAC, bits 47:0, next sequence, bits
  63:48) is captured with ``p0_rvalid``.
- Write-back: after the commit, the sequence plus one is written with
  the mask of bits 63:48.
- Lock: ``table_lock`` is high from the lookup to the write-back grant
  (``table_lock_flow`` is the flow of the open write-back, else that of
  the current packet). A dropped packet releases it at ``tlast``.

Because the next lookup is requested only after the write-back is
granted, the table's in-order read after write forwards the new
sequence to a following packet of the same flow. A dropped packet writes
nothing, so it consumes no sequence number.

2.5 Drops
---------

The drops at ``tlast`` are listed below.

==============================  ===========================================
Condition                       Action
==============================  ===========================================
flow disabled at the first      no frame, no sequence; ``irq_event[5]``
word, or TX_ENABLE clear        (DISABLED_DROP)
more than 276 bytes (a 70th     no frame, no sequence; ``stat_event[15]``
word)                           and ``irq_event[3]`` (OVERSIZE_DROP)
==============================  ===========================================

The descriptor and the window space of a dropped packet were never
committed, so nothing needs to be returned.

2.6 Clock gates
---------------

Besides the header check's three stages (section 2.3), these registers
load behind their own clock gates:

- ``held_upper``, ``payload_address`` and ``word_index``, on ``rio_fire``;
- ``packet_flow``, ``packet_enabled`` and ``packet_start``, on
  ``start_fire``;
- ``length``, ``tail_data`` and ``tail_mask``, on ``end_fire``;
- ``destination_mac`` and ``sequence_number``, on the lookup result
  (``lookup_busy & table_rvalid``);
- ``writeback_flow`` and ``writeback_seq``, on ``commit_fire``;
- the window write port's address, data and mask, on a payload word or
  in the header phase.

The header check's load flags (``raw_load``, ``folded_load``,
``sum_load``) reset to one, so each stage loads in the cycles after
reset.

3. Retransmit tracker (erb_retx)
================================

3.1 Ports
---------

The ports of ``erb_retx`` are listed below by interface. Parameter
``N_TRACK`` (16 to 28; 24 is the module default and the top sets 16) sets the number of descriptors.

=====================  =====  ===  =============================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  =============================================
scan_enable            1      in   test enable of the clock gates
cfg_tx_flow_enable     256    in
cfg_prescale           16     in   core cycles per tick (0 acts as 1)
cfg_timeout            8      in   ticks from a send to its expiry
cfg_try_limit          4      in   sends per descriptor (0 acts as 1)
cfg_sync_retry         4      in   SYNC and SKIP resend period, x 16 ticks
tick                   1      out  pulse every ``cfg_prescale`` cycles
space_*, commit_*                  to and from ``erb_encap`` (section 2.1)
rx_ctl_*                           from ``erb_rxparse`` (unit interface 6.5)
frame_valid            1      out  a DATA frame is offered
frame_ready            1      in   ``erb_txsend`` takes it
frame_index            5      out  descriptor of the frame
frame_start            11     out  window address of frame word 0
frame_words            7      out
frame_tail             2      out
frame_replay           1      out  the frame was sent before
frame_done             1      in   pulse: the last word of a taken frame
                                   has been read
frame_done_index       5      in
sync_*                             SYNC and SKIP requests (unit interface 6.6)
mac_req, mac_flow      1, 8   in   MAC lookup of ``erb_txsend``
mac_grant, mac_rvalid  1, 1   out
mac_rdata              48     out
table_*                            p1 of ``u_txflow``; read only, lock tied low
busy_query_flow        8      in
busy_query_hit         1      out  combinational: a valid descriptor of the
                                   flow
stat_event             18     out  bits 2, 3, 6, 7 and 14
irq_event              6      out  bit 0
=====================  =====  ===  =============================================

3.2 Descriptors
---------------

Each descriptor holds the fields below. The static fields are written
once, at the commit, through one ``erb_clkgate`` per descriptor enabled
by that commit. The dynamic fields sit behind a second gate per
descriptor, opened by the descriptor's commit, its offer while
``frame_ready`` is high, its frame's end, a tick while it is armed, an
event (REPLY on any descriptor, the others on a valid one), a give-up
write while it is marked (``giveup_match``), and the scan on it while
it is expired, or valid with its flow unsynced (``scan_unsynced``).

=========  =====  =======  ==================================================
Field      Bits   Kind     Meaning
=========  =====  =======  ==================================================
flow       8      static
seq        16     static   the frame's sequence
start      11     static   window address of frame word 0
words      7      static   frame length in words
tail       2      static   bytes of the last word, modulo 4
valid      1      dynamic  in flight (cleared by ACK or give-up)
unsent     1      dynamic  not yet sent
held       1      dynamic  its first send waits for the REPLY to the flow's
                           SYNC or SKIP
sync_held  1      dynamic  its replays also wait, for the REPLY to the
                           flow's SYNC
tries      4      dynamic  first send plus timeouts, saturating at 15
timer      8      dynamic  ticks left until expiry
armed      1      dynamic  the timer runs
expired    1      dynamic  waits for the timeout scan
replay     1      dynamic  a replay is requested
sending    2      dynamic  takes by ``erb_txsend`` not yet read out
=========  =====  =======  ==================================================

3.3 Window and descriptor rings
-------------------------------

Descriptors are used in ring order from ``desc_head``; window space is
used in ring order from ``window_head`` (11 bits, wrapping at 2048). The
rules are:

- A commit writes descriptor ``desc_head`` with start ``window_head``,
  then advances ``desc_head`` by one and ``window_head`` by the frame's
  words. Only the words actually used are taken, so the unused part of
  the 75-word reservation is never claimed.
- The oldest descriptor is freed when it is no longer valid and no read
  of its frame is open (``sending`` = 0). Its words return to the window
  in the same cycle, and the oldest pointer moves on by one per cycle.
  A descriptor retired out of order frees nothing until every older one
  is freed.
- ``space_ready`` is registered. It is high when the used words plus a
  waiting commit's words are at most 2048 - 75 = 1973, and the
  descriptors in use plus a waiting commit are fewer than ``N_TRACK``.
  It ignores the freeing of the current cycle, so it errs on the safe
  side by one cycle.

3.4 Commit
----------

``commit_ready`` is high when no give-up or SKIP refresh is in progress,
no RESYNC was in the event stage in this or the previous cycle (section
3.11), and the flow is synced, already has a SYNC table entry, or the
table has a free entry, and when the flow is synced or has no valid
descriptor. These checks are registered. ``commit_flow`` is stable for at least
seven cycles before ``commit_valid`` rises, and the cycle after a give-up
is excluded, so no registered check is stale. An entry that a REPLY
closes in the cycle of the check does not count as open, so a commit in
the next cycle is not held behind an entry that no longer exists. At
the commit:

- if the flow is not synced, a SYNC entry with the frame's sequence is
  written (over the flow's entry if it has one, else into a free entry)
  and the flow becomes synced. The flow has no valid descriptor then,
  because its older descriptors were given up (section 3.6) before the
  commit was allowed. An assertion (``sync_commit_flow_idle``) checks
  this in simulation;
- the descriptor gets ``held`` if the flow got a SYNC entry now, or has
  an open SYNC or SKIP entry whose REPLY does not close it in this cycle;
- the descriptor gets ``sync_held`` if the flow got a SYNC entry now, or
  has an open SYNC entry whose REPLY does not close it in this cycle;
- the flow's open entry takes the sequence after the frame's as the
  flow's next sequence.

A flow is synced from its first committed DATA until reset, until its
``cfg_tx_flow_enable`` bit is clear (the bit is cleared in every cycle
in which the flow is disabled), or until a RESYNC of the flow takes
effect (section 3.11). A give-up leaves the flow synced. A
commit while the flow's bit is clear opens a SYNC entry but leaves the
flow unsynced, so its descriptor is given up by the scan.

3.5 Acknowledgment events
-------------------------

An event from ``erb_rxparse`` is registered first, together with a flag
that the flow has an open SYNC entry. In the next cycle one stage of
logic, fed only from registers, compares it with every descriptor:

- ACK (f, a): every valid, sent descriptor of flow f without
  ``sync_held`` with (a - seq) mod 2^16 < 2^15 is retired.
- NAK (f, s): the valid, sent descriptor of flow f without ``sync_held``
  with sequence s gets a replay request, and its timer stops.
- REPLY (f, s) to a SYNC: the SYNC entry of flow f with sequence s is
  closed.
- REPLY (f, s) to a SKIP: the SKIP entry of flow f with sequence s is
  closed only if s is the flow's oldest tracked sequence (no valid
  descriptor of flow f lies before s, and one has sequence s), or, with
  no valid descriptor of flow f, s equals the entry's next sequence; and
  if (s - beyond) mod 2^16 < 2^15.
- When an entry closes, every descriptor of flow f loses ``held`` and
  ``sync_held``.
- RESYNC (f): section 3.11.

ACK and NAK of a flow with an open SYNC entry are ignored. Every event
that arrives in the quiet time after reset (section 3.10) is dropped,
RESYNC included.
RX_ACKS and RX_NAKS count every ACK and NAK event, ignored or not.

3.6 Timers, timeout scan and give-up
------------------------------------

A send loads the timer with ``cfg_timeout`` and arms it. At every tick an
armed timer counts down; when it is at 1 or 0 it stops and the
descriptor is marked expired. A scan visits one descriptor per cycle in
index order (``N_TRACK`` cycles a round). ``tries`` counts the first send
and every timeout. A NAK replay does not count. An expired descriptor
with ``tries`` below ``cfg_try_limit`` gets a replay request and one more
try (TIMEOUTS). One with ``cfg_try_limit`` tries or more is given up
(TIMEOUTS, GIVE_UPS, ``irq_event[0]``), if the flow has a SYNC table
entry or a free one exists; otherwise it stays expired until a later
round. Without NAKs a descriptor is therefore sent ``cfg_try_limit``
times before it is given up.

The scan also gives up every valid descriptor of a flow that is not
synced, that is of a flow whose ``cfg_tx_flow_enable`` bit was cleared,
or that took a RESYNC (section 3.11), since the commit. Such a descriptor is retired when the scan visits it
and no give-up or refresh is in progress, counted in GIVE_UPS and
``irq_event[0]`` (not in TIMEOUTS), and gets no SKIP and no table
access. Expiry and try count do not matter. The synced bit of the
descriptor that the scan visits next is looked up one cycle ahead
(``scan_unsynced``), from the descriptor's flow and the synced vector,
so the 256-way select stays off the scan's own path. A descriptor
committed in that cycle counts as synced until the next round, and a
flow disabled in that cycle is caught in the next round. The commit
rule of section 3.4 does not depend on the timing, because a SYNC
commit waits until the flow has no valid descriptor.

A give-up takes eight cycles and more, and commits wait meanwhile:

1. Retire the descriptor and keep its sequence as the one given up.
2. Mark the valid descriptors of the flow.
3. Pick the oldest marked descriptor in ring order.
4. Take its sequence.
5. Read the next sequence of the flow on p1 (two more cycles and the
   read itself). With no descriptor marked, it is also the new
   sequence.
6. Write the SYNC table. The flow's open entry takes the new sequence
   and the next sequence and keeps its kind, its ``pending`` bit and its
   resend timer, so its next copy leaves one resend period after the
   last. Without an open entry, a new SKIP entry is made, pending at
   once. A SKIP entry's ``beyond`` becomes the sequence given up plus
   one, if that lies past its value. Every marked descriptor gets
   ``held``.

3.7 SYNC and SKIP table
-----------------------

The table has eight entries, at most one per flow, with the fields
below.

=========  =====  ============================================================
Field      Bits   Meaning
=========  =====  ============================================================
valid      1      waits for its REPLY
skip       1      0 SYNC, 1 SKIP
pending    1      to be sent
stale      1      SKIP only: the sequence must be refreshed before the send
flow       8
seq        16     the sequence sent
beyond     16     SKIP only: the highest sequence given up, plus one
next       16     the flow's next sequence
timer      8      ticks until the next resend
=========  =====  ============================================================

The lowest pending entry that is not stale is offered on ``sync_*``,
except in the quiet time after reset. A send clears ``pending`` and
loads the timer with ``cfg_sync_retry`` x 16. At expiry the entry is
pending again, and a SKIP entry is also stale. A stale entry is
refreshed by the search of the give-up (steps 2 to 4 of section 3.6,
with the entry's next sequence when no descriptor is marked), which
writes the flow's oldest tracked sequence to ``seq``. A give-up has
priority over a refresh. Section 3.5 gives the REPLY that closes an
entry.

A retirement of a descriptor (ACK, give-up or drop) marks its flow's
SKIP entry stale, since the oldest tracked sequence may have moved. An
ACK that retires a descriptor of the flow during a give-up or refresh
search, from its match step to its table write, leaves the entry stale
after the write (``giveup_dirty``). A SKIP entry is therefore offered
only while its ``seq`` is the flow's oldest tracked sequence, or its
next sequence if none, and each copy carries that sequence as it stands
when the arbiter takes it.

3.8 Frame offers
----------------

One DATA frame is offered at a time from registers. Replays without
``sync_held`` come first (lowest descriptor index); otherwise the oldest
unsent descriptor without ``held`` in ring order is offered, so the
frames of one flow leave in sequence order. The offer is recomputed
every cycle and withdrawn for one cycle after a take. ``frame_valid``
also requires the offered descriptor to be still valid and not to have
gained ``held`` (new frame) or ``sync_held`` (replay) since. A first
send increments ``tries``. A take arms the timer, clears ``unsent`` and
``replay`` and increments ``sending``; ``frame_done`` decrements
``sending``.

3.9 Flow table port p1
----------------------

p1 is shared between the give-up read (first) and the MAC lookup of
``erb_txsend``. ``mac_grant`` is p1's grant when no give-up read is
requesting. Read data is routed by a two-stage record of whose read was
granted. p1 never writes and never locks.

3.10 Quiet time after reset
---------------------------

After reset the tracker keeps a quiet time of one SYNC resend period,
``cfg_sync_retry`` x 16 ticks from the first cycle after reset.
``quiet_ticks`` counts the ticks, and the quiet time ends at the tick
that brings the count to ``cfg_sync_retry`` x 16 as it stands then (at
the first tick for 0). A SYNC_RETRY written during the quiet time sets
its length, and one written after it has ended does not reopen it.
During the quiet time no SYNC or SKIP is offered, and every ACK, NAK,
REPLY and RESYNC event is dropped before the event stage. Commits are
accepted, and their DATA is held behind the flow's SYNC entry. An answer
to a frame sent before the reset can therefore not close or retire
anything opened after it, provided that the link's round trip, the far
end's control-frame queue included, is shorter than the quiet time. With
the reset values (SYNC_RETRY 2, PRESCALE 100) the quiet time is 3,200
core cycles, 26.7 us.

3.11 RESYNC (change for O-2)
----------------------------

A RESYNC (f) is sent by the far end while its receive flow f is
unsynchronized, after a reset of that end (block specification, section
7.9). The tracker answers it by giving up the flow's frames and making
the flow unsynced, so that the flow's next commit opens a SYNC with its
sequence (section 3.4). The give-up is that of a flow whose enable bit
was cleared (section 3.6).

The flow's synced bit is registered beside the event. The event stage
then takes RESYNC (f) as follows:

- It is dropped in the quiet time (section 3.10), and ignored if flow f
  has an open SYNC entry in the event cycle.
- Otherwise the flow's SKIP entry, if any, is cleared, whether the flow
  is synced or not. A disabled flow's SKIP entry would otherwise never
  close, because the unsynchronized far end answers each copy with
  another RESYNC.
- If the flow is synced, its synced bit is cleared, and every valid
  descriptor of the flow gets ``held`` and ``sync_held``. From the next
  cycle no frame of the flow is offered, new or replayed, and ACK and
  NAK no longer match the descriptors, since a candidate must not have
  ``sync_held``. A descriptor with ``sending`` above 0 finishes its
  read. The RESYNC is forwarded to the scan's flag of the descriptor it
  visits and of the one it visits next (``scan_unsynced``), so the scan
  round that starts in the event cycle gives up every descriptor of the
  flow (section 3.6; the round is longer only while a give-up or SKIP
  refresh runs). GIVE_UPS and ``irq_event[0]`` count each one, and
  TIMEOUTS none. A RESYNC that finds no descriptor counts nothing.

The registered synced bit is one cycle old. A SYNC opened since then is
caught by the open-entry check of the event cycle. A flow whose bit was
cleared since then, by a disable or by a RESYNC in the cycle before, is
given up again, which changes nothing.

Three orderings must hold:

- ``commit_ready`` is low in the event cycle of any RESYNC and in the
  cycle after it, while the registered commit checks still see the old
  synced bit. A later commit of flow f sees the flow unsynced, waits
  until the scan has given up the flow's descriptors, and opens the
  SYNC. A commit that took effect before is given up with the other
  descriptors.
- A give-up writes its SKIP entry, and sets ``held``, only if its flow is
  synced in the write cycle and takes no RESYNC in that cycle. A
  give-up of flow f in progress when the RESYNC takes effect, or of a
  flow disabled during the search, ends without a table write. A SKIP
  refresh still writes its entry's sequence, which does nothing to a
  cleared entry. A give-up of another flow is not affected.
- A RESYNC and an ACK, NAK or REPLY of flow f reach the event stage in
  arrival order, one a cycle. An ACK or NAK after a RESYNC matches no
  held descriptor, and a REPLY finds no entry, so neither changes
  anything.

Clearing the flow's ``cfg_tx_flow_enable`` bit gives up the flow's frames
in the same way (design review item O-1), except that the bit stays
clear and the flow stays unsynced until it is set again, that its
descriptors are not held, and that its SKIP entry stays until a REPLY
closes it, a RESYNC clears it or the next SYNC commit replaces it.

3.12 Clock gates
----------------

Besides the descriptors' two gates (section 3.2), these registers load
behind clock gates. Where the load condition is deep, the gate opens on
a wider condition and the exact one stays inside. The ring pointers and
counts and the quiet time stay on the free clock: ``oldest_mask`` and
``quiet`` reset to ones, and a gated flop gets no reset edge in a
simulation that starts in reset (section 2 of the infrastructure
specification).

- Event fields (``event_type``, ``event_flow``, ``event_seq``): when the
  parser's fields differ from them.
- Give-up search registers: outside idle, or while a valid descriptor
  is expired or a SKIP entry is stale, which every give-up or refresh
  start needs.
- SYNC and SKIP table flags (``valid``, ``skip``, ``pending``,
  ``stale``): one gate for the table, on a SYNC offer, a tick while an
  entry waits for its resend, a REPLY or RESYNC event, a SYNC commit, a
  give-up write, or a retirement (an ACK event, a give-up start or a
  drop).
- SYNC and SKIP table fields (``flow``, ``seq``, ``beyond``, ``next``):
  one gate per entry, on a SYNC commit to the entry, a commit of its
  flow or any give-up write, whose slot comes from a compare across the
  table.
- SYNC and SKIP resend timer: one gate per entry, on its SYNC offer or
  a tick while it waits for its resend.
- Synced vector: one gate per 32-bit word, on a SYNC commit or a RESYNC
  of a synced flow in the word, or while a synced flow of the word is
  disabled.

4. Transmit arbiter and frame reader (erb_txsend)
=================================================

4.1 Ports
---------

The ports of ``erb_txsend`` are listed below by interface.

=====================  =====  ===  =============================================
Signal                 Width  Dir  Meaning
=====================  =====  ===  =============================================
scan_enable            1      in   test enable of the clock gates
cfg_src_mac            48     in
cfg_ethertype          16     in
ctl_*                              from ``erb_ackq`` (unit interface 6.6)
sync_*                             from ``erb_retx``
frame_*                            from and to ``erb_retx`` (section 3.1)
mac_req, mac_flow      1, 8   out  held until ``mac_grant``
mac_grant, mac_rvalid  1, 1   in
mac_rdata              48     in
window_read_*                      port B of ``u_window`` (unit interface 6.4)
out_valid              1      out  write side of ``u_eth_tx_fifo``
out_ready              1      in   not full
out_data, out_keep     32, 4  out
out_last               1      out
stat_event             18     out  bits 0, 1, 4 and 5
=====================  =====  ===  =============================================

4.2 Frame selection
-------------------

One frame is chosen ahead into a next-frame slot, in the priority order
ACK, NAK, REPLY and RESYNC requests, then SYNC and SKIP, then DATA (replays
before new frames inside ``erb_retx``). The choice is made when the slot
is empty and no frame is streaming, or six or fewer words of the current
frame remain. A later choice lets a control request that arrives during
a long frame go first. An earlier one would not speed anything up.

A control frame's slot is ready when its destination MAC has returned
through ``mac_*`` (the transmit flow table entry of the frame's flow, bits
47:0), at least four cycles after the choice. A DATA slot is ready at
once. When the current frame issues its last word, a ready slot becomes
the current frame, and its first word issues in the next cycle, so
frames follow each other without a gap.

4.3 Issue pipeline
------------------

A word issues when a frame is current and fewer than eight words are
issued but not yet taken by the FIFO. The cycles of one word are
listed below.

=====  =======================================================================
Cycle  Action
=====  =======================================================================
c      issue: the read address or the control word and its keep and last
       are chosen
c+1    ``window_read_enable`` and ``window_read_address`` are driven from
       registers; the bank macro samples them at the end of the cycle
c+2    the ring memory's bank registers load
c+3    the bank select multiplexer drives ``window_read_data``; the word
       is written into the output queue at the end of the cycle
c+4    the word can be taken by the FIFO from the queue head
=====  =======================================================================

Control words travel in a three-stage register pipeline beside the read,
so DATA and control words reach the queue in issue order. The output
queue has eight entries. Issue is allowed only while fewer than eight
words are in flight or queued, so a full Ethernet FIFO never loses a
word. With ``out_ready`` high, four words are in flight and the rate is
one word per cycle.

``frame_done`` is pulsed in the cycle after the last read of a DATA
frame issues, and the window space of the frame cannot be freed before
that read has taken place.

4.4 Control frames
------------------

ACK, NAK, REPLY, RESYNC, SYNC and SKIP frames have six words and length
0. RESYNC has type 6 and sequence 0, and comes from the acknowledgment
scheduler like ACK, NAK and REPLY. The
header check is computed in two register stages while the MAC lookup
runs. Each stage loads through its own clock gate, opened by the
previous stage's load registered a cycle ahead (``check_sum_load``,
``slot_check_load``, both reset to one). The last word has keep 0011.

4.5 Clock gates
---------------

Besides the header check's stages (section 4.4), these registers load
behind clock gates:

- next-frame slot fields (``slot_type`` to ``slot_replay``): on a
  control, SYNC or DATA take; the take chooses the fields inside;
- ``slot_mac``: on the MAC read data of a waiting slot;
- current-frame fields (``current_control``, ``current_type``,
  ``current_flow``, ``current_seq``, ``current_mac``, ``current_check``,
  ``current_tail_keep``, ``current_index``): on ``current_load``;
- control-word pipeline (``stage_data``, ``stage_keep``): stage 0 when
  its input differs from it, stages 1 and 2 in the cycle after the
  stage before changed (``stage_moved``, reset to ones);
- output queue: one gate per entry, open in the cycle it is written.

5. Limits
=========

The limits of the transmit side and their behavior are listed below.

=======================  ====================================================
Limit                    Behavior
=======================  ====================================================
window full              ``space_ready`` low while fewer than 75 words are
                         free; ``rio_ready`` stays low at the next first
                         word
descriptors full         the same, while ``N_TRACK`` descriptors are in use
                         (with 28 descriptors the window is the tighter
                         limit: 28 x 75 > 2048)
SYNC table full          a commit that needs a new entry waits; a give-up
                         that needs one stays expired until an entry frees
oversize                 dropped at ``tlast``, counted, no sequence consumed
sequence wrap            all compares are modulo 2^16 within half the space
                         (2^15), so a flow wraps freely while fewer than
                         2^15 of its frames are in flight (at most 28)
try limit                ``cfg_try_limit`` tries (first send and timeouts),
                         then give-up and SKIP; NAK replays do not count
SYNC resend              a SYNC or SKIP is resent every ``cfg_sync_retry``
                         x 16 ticks until its REPLY; held DATA waits
SKIP sequence            the flow's oldest tracked sequence (next if none),
                         refreshed before every send; an older frame still
                         in flight after a later one gave up keeps the
                         receiver at the gap until it also gives up
sequence window          new DATA of a flow waits while its SKIP is open, so
                         the sender's next sequence stays within
                         ``N_TRACK`` plus the frames in flight of the
                         receiver's expected sequence
reset                    no SYNC and no ACK, NAK, REPLY or RESYNC for one
                         SYNC resend period
RESYNC of a synced flow  every descriptor of the flow held at once and
                         given up by the scan within one round, its SKIP
                         entry cleared, the flow unsynced (section 3.11)
RESYNC, flow unsynced    its SKIP entry cleared, nothing given up
=======================  ====================================================

6. Decisions
============

- Destination MAC of control frames: read from the flow's transmit flow
  table entry through p1, shared with the give-up read inside
  ``erb_retx``. No cache is kept; one read per control frame is at most
  one per six cycles, far below p1's rate.
- DATA of a flow with an unanswered SYNC, new or replayed, is held until
  the REPLY. If it were sent, a resent SYNC (for a lost REPLY, or one
  resent before its REPLY arrived) would move the receiver's expected
  sequence back after it had delivered that DATA, and the DATA would be
  delivered twice. On an in-order link a held frame cannot meet a SYNC
  copy behind it. The cost is one round trip for the first frame after
  reset or enable.
- A give-up leaves the flow synced. A SYNC after a give-up would carry a
  newer sequence than a frame still tracked, and the receiver would jump
  past that frame, which a later ACK would retire undelivered.
- New DATA of a flow with an open SKIP entry is held until the REPLY
  closes it; replays are not held. Each give-up is thus followed by a
  round trip that moves the receiver past it before the flow's next
  sequence advances. Outside give-ups, ACKs retire only what the
  receiver has passed, and at most ``N_TRACK`` descriptors are in use, so
  the distance between the sender's next sequence and the receiver's
  expected sequence stays below ``N_TRACK`` plus the frames in flight,
  far below 2^15. This replaces a confirmed sequence per flow (16 bits
  for 256 flows, about 4,000 flops). The protocol model checks this rule
  (``link``).
- The SKIP sequence is refreshed a few cycles before the send. An ACK in
  between can retire the oldest descriptor, so the SKIP carries an older
  sequence than the oldest tracked one. The sequence only grows, so
  the receiver cannot move past a tracked frame; the REPLY then fails the
  rule of section 3.5 and the entry is resent one period later.
- Only timeouts and the first send count toward the try limit, so a
  stream of NAKs for a frame that is lost again and again cannot give it
  up early.
- A give-up updates an open SYNC entry of the flow with the new oldest
  sequence instead of adding an entry, so there is at most one entry per
  flow and a long outage cannot fill the table.
- A flow's synced bit is cleared in every cycle in which the flow is
  disabled. This has the same effect as clearing it when the enable
  rises, without a second 256-bit register.
- Frames of a flow in flight when its enable is cleared are given up
  by the scan, one per cycle, rather than all in the cycle of the
  disable. Giving them up at once would need the enable bit of every
  descriptor's flow (``N_TRACK`` selects of 256 bits) and a GIVE_UPS
  increment of more than one. The commit of the flow's next SYNC waits
  for the scan instead, so the rule holds for a disable of one cycle.
  Before this rule the flow's old descriptors stayed tracked behind the
  new SYNC, which moved the receiver past them. Since then a sent
  descriptor never meets an open SYNC, so ``sync_held`` is set on
  unsent descriptors, which also have ``held``, and at a RESYNC on
  every descriptor of the flow until the scan gives it up. The replay
  gate on ``sync_held`` stays as the guard of the SYNC rule.
- A RESYNC gives up the flow's descriptors through the same scan, so a
  flow that is unsynced with valid descriptors has one give-up path,
  whether a disable or a RESYNC made it so (design review R3-2). Unlike
  a disable, a RESYNC holds the descriptors at once, so none is sent
  after it and no ACK or NAK retires one that the scan would count.
- The forwarding of the written-back sequence to the next packet of the
  same flow is done by request order on p0 (write-back granted before
  the next lookup) and the flow table's read after write.
- Window space is taken at the commit by the frame's actual length, so
  the unused part of the 75-word reservation is never claimed and
  nothing has to be returned.
- ``erb_retx`` and ``erb_txsend`` exchange ``frame_index``,
  ``frame_done`` and ``frame_done_index``, so that the window space of a
  frame being read cannot be freed and overwritten.

7. Measured figures
===================

The figures below come from the unit synthesis of each module alone at
the slow corner (1.08 V, 125 C) with a clock of 8.333 ns, 0.25 ns
uncertainty and 2.5 ns input and output budgets on every port, and from
the unit bench ``tests/unit/tx/tb_tx.sv``. They are unit estimates
without layout.

============  =====  =========  ==========  ================  ==================
Module        Cells  Registers  Area (um2)  Worst slack (ns)  Path start
============  =====  =========  ==========  ================  ==================
erb_encap     1805   281        27507       +0.71             ``space_ready``
erb_retx, 24  15782  2656       253642      +0.20             ``event_seq``
erb_retx, 16  12647  2107       201507      +0.40             ``giveup_flow``
erb_txsend    2621   711        51807       +2.04             frame word count
============  =====  =========  ==========  ================  ==================

The figures predate release 2.1's clock gates, when ``erb_retx``
included one clock gate per descriptor. Before the SKIP,
SYNC, reset and try-limit rules of sections 3.5 to 3.10 it had 13184
cells at 24 descriptors and 10254 at 16. The bench test ``saturate``
(back-to-back 256-byte packets on four flows, ACK looped back after 30
cycles, ``out_ready`` always high, DATA only) gives 994 words per 1000
core cycles over cycles 3,000 to 11,000. That window still drains the
frames queued behind the first SYNC; the encapsulator's own limit is 70
words in 71 cycles, 986 words per 1000 core cycles. With an ACK request
every 280 cycles the gaps between frames fill and the figure is 1000. No
word gap appears inside a frame in any test.

Every bench test also checks that no DATA of a flow leaves while its
SYNC is unanswered, that no new DATA leaves while its SKIP is
unanswered, that no packet is delivered twice, that no descriptor is
taken for sending after its give-up, and that the packets delivered plus
those skipped by SYNC or SKIP equal the packets accepted, with the
skipped ones plus the given-up ones that were delivered before their
give-up equal to GIVE_UPS. The tests below cover the rules
of sections 3.5 to 3.11, and each fails on the tracker without them.

============  ==============================================================
Test          Case
============  ==============================================================
outage        a frame gives up while a later frame, lost twice, is still
              tracked, and new packets follow before the REPLY
skiphold      new packets are committed but unsent when a frame gives up
syncreplay    a flow is disabled and enabled again while delivered frames
              wait for lost ACKs; they are given up at the disable and
              never replayed, and the new SYNC carries the next sequence
disable       a flow is disabled for two cycles with six frames in flight
              (one lost, two held by the receiver, two taken by the
              arbiter and one unsent); all six are given up with no SKIP,
              the SYNC moves the receiver past them, and the flow resumes
resync        the far ends of two flows deliver three and two frames, lose
              their ACKs and reset; their RESYNCs 15 cycles apart give all
              five up within a scan round (GIVE_UPS and ``irq_event[0]``
              5, no TIMEOUTS, no replay), the next packet opens a SYNC
              with the next sequence, and a RESYNC during that SYNC, or
              of a flow that never sent, changes nothing
reset         reset after traffic, with REPLY, ACK and NAK events from
              before the reset arriving in the quiet time
naktries      three NAKs for a frame lost on every copy
replyedge     the second packet of each of 69 new flows commits at a sweep
              of offsets around the REPLY to the flow's SYNC, one of them
              in the cycle after the REPLY closes the entry
============  ==============================================================
