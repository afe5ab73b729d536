=====================================================================
Jota-ERB unit interfaces
=====================================================================

This document fixes the module list, the instance names, the frame
format, the register map and the signals between units. Every RTL file
follows it. Where the block specification and this document differ, the
block specification rules and this document is corrected.

1. Conventions
==============

- One module per file, ``rtl/<module>.sv``. Ports are ``logic``; names
  are whole words.
- Core-domain units run on ``core_clk`` with the active-low reset
  ``core_rst_n`` from ``erb_rst_sync``. Registers reset asynchronously.
- A stream bundle is ``<p>_valid``, ``<p>_ready``, ``<p>_data[31:0]``,
  ``<p>_keep[3:0]``, ``<p>_last`` and its side band. A transfer happens
  on a clock edge where valid and ready are both high. Byte lane 0
  (``data[7:0]``) is the first byte on the wire. Only a last word has a
  partial keep, contiguous from lane 0.
- A pulse is high for exactly one core cycle.
- ``N_TRACK`` (16, range 16 to 28) is the number of retransmit
  descriptors and of reorder slots. It is a parameter of ``jota_erb``
  passed down to ``erb_retx`` and ``erb_reorder``. The value 16 is the
  one nearest to 31,000 instances (spec/jota_erb.rst, section 12).

2. Module list and instance names
=================================

The top ``jota_erb`` holds these instances. Names in the second column
are fixed, because the floorplan, constraints and scan scripts find
objects by them.

=================  ==================  ==========================================
Module             Instance            Function
=================  ==================  ==========================================
erb_rst_sync       u_rst_core          core_clk reset synchronizer (also
                   u_rst_fab           fab_clk, eth_rx_clk, eth_tx_clk,
                   u_rst_eth_rx        rio_clk); bypassed in test_mode
                   u_rst_eth_tx
                   u_rst_rio
erb_axis_skid      u_rio_rx_skid       two-entry skid buffer at a stream slave
                   u_eth_rx_skid       port; registered tready
erb_afifo          u_rio_rx_fifo       rio_clk to core_clk
                   u_eth_rx_fifo       eth_rx_clk to core_clk
                   u_eth_tx_fifo       core_clk to eth_tx_clk
                   u_rio_tx_fifo       core_clk to rio_clk, HOLD = 1
erb_axis_out       u_eth_tx_out        master output register, loads on raw
                   u_rio_tx_out        tready
erb_encap          u_encap             encapsulator (write side of window)
erb_retx           u_retx              retransmit tracker and SYNC/SKIP table
erb_txsend         u_txsend            transmit arbiter and frame reader
erb_rxparse        u_rxparse           receive parser, cut-through
erb_ackq           u_ackq              acknowledgment scheduler
erb_reorder        u_reorder           reorder tags, release, output mux
erb_ringram        u_window            retransmit window, 2048 x 32
erb_ringram        u_reorder_ram       reorder buffer, 2048 x 32
erb_flowtab        u_txflow            transmit flow table, 256 x 64
erb_flowtab        u_rxflow            receive flow table, 256 x 64
erb_regs           u_regs              AHB-Lite slave, registers, statistics
=================  ==================  ==========================================

Leaf wrappers:

- ``erb_sram_2p`` wraps one ``RM_IHPSG13_2P_512x32_c2_bm_bist`` as
  ``u_macro``, with its port-B read data registered in the wrapper (no
  logic between DOUT and the flops). ``erb_ringram`` holds four as
  ``u_bank0`` to ``u_bank3``. Macro paths are therefore
  ``u_window.u_bank<k>.u_macro`` and ``u_reorder_ram.u_bank<k>.u_macro``.
- ``erb_sram_1p`` wraps one ``RM_IHPSG13_1P_256x64_c2_bm_bist`` as
  ``u_macro`` with registered read data. Paths: ``u_txflow.u_ram.u_macro``
  and ``u_rxflow.u_ram.u_macro``.
- ``erb_clkgate`` wraps ``sg13g2_slgcp_1`` (pins GATE, SCE, CLK, GCLK),
  with ``test_enable`` tied to ``scan_en``.
- ``erb_sync2`` is a two-flop synchronizer of one bit (first stage
  ``stage1``, second ``stage2``).

Every macro's A_DLY and B_DLY are tied to 1; all BIST inputs are tied to
0 (BIST_EN = 0).

3. Frame format
===============

Bytes are numbered in wire order from 0. Multi-byte fields are sent
most significant byte first. Word k of a frame holds bytes 4k to 4k+3,
byte 4k in lane 0.

======  =====  ==============================================================
Bytes   Bits   Field
======  =====  ==============================================================
0-5     48     destination MAC (transmit flow table, bits 47:0; byte 0 is
               bits 47:40)
6-11    48     source MAC (register SRC_MAC; byte 6 is bits 47:40)
12-13   16     EtherType (register ETHERTYPE)
14      8      version (bits 7:4, value 1) and type (bits 3:0)
15      8      flow
16-17   16     sequence
18-19   16     payload length in bytes (0 to 276; 0 for every frame but DATA)
20-21   16     header check
22-     len    payload (DATA only)
======  =====  ==============================================================

Types:

=====  =======  ================================================================
Code   Name     Sequence field
=====  =======  ================================================================
0      DATA     the frame's own sequence
1      ACK      the highest sequence received in order (expected - 1)
2      NAK      the first missing sequence (expected)
3      SYNC     the sender's sequence from which the receiver must expect
4      SKIP     the sender's oldest sequence still tracked (next if none);
                the receiver only moves forward to it
5      REPLY    answers a SYNC or SKIP; echoes its sequence
6      RESYNC   0; an unsynchronized receive flow asks its sender for a
                SYNC (block specification, section 7.9)
=====  =======  ================================================================

Other codes, or a version other than 1, are header errors.

The header check is the 16-bit ones' complement of the ones' complement
sum of the three big-endian words at bytes 14-15, 16-17 and 18-19. A
receiver adds the four words (14 to 21) in ones' complement arithmetic
and accepts the header when the sum is 0xFFFF.

A DATA frame has ceil((22 + length) / 4) words, at most 75 words for
276 bytes. Control frames (ACK, NAK, SYNC, SKIP, REPLY, RESYNC) have six words,
the last with keep 0011. The MAC pads short frames, so a received frame
can have more words than its length field gives; the parser ignores the
rest. The transmit side never pads.

The payload's first two bytes sit in lanes 2 and 3 of word 5; payload
byte i is frame byte 22 + i. RapidIO word j, lane b is payload byte
4j + b.

4. Receive-side checks
======================

While CONTROL.RX_ENABLE is 0 at a frame's first word, the frame is
popped and dropped, and only RX_WORDS counts it. Otherwise a received
frame is accepted when all of these hold, else it is dropped and
counted as a header error (no ACK is scheduled):

- destination MAC equals SRC_MAC (this port's own address);
- EtherType equals ETHERTYPE;
- version is 1 and type is 0 to 6;
- header check passes;
- DATA, SYNC and SKIP: the flow's receive enable bit is set (receive
  flow table bit 48). ACK, NAK, REPLY and RESYNC belong to this port's transmit
  flows and are accepted whatever the bit;
- DATA: length is 1 to 276 and the frame holds at least 22 + length
  bytes, counted as 4 bytes a word less the lanes left clear in the
  last word's ``eth_rx_tkeep``; other types: length is 0.

A frame with ``eth_rx_tuser`` = 1 on its last word is dropped and counted
as a frame error. An accepted DATA frame of a flow whose SYNCED bit is
clear (every flow after reset) is dropped without an ACK or NAK and
counted in DUPLICATES. A SKIP on such a flow is dropped without a
REPLY, both ask the far sender for a SYNC with RESYNC, and only a SYNC
synchronizes the flow. spec/rx_side.rst, section 3.4, gives the full
decision table.

5. Register map
===============

The AHB-Lite slave decodes ``ahb_haddr[12:0]``; every access is a 32-bit
word (HSIZE = 2). Other sizes and unaligned addresses give an ERROR
response (two-cycle). Unmapped addresses read 0 and ignore writes.

==========  ==============  ====  =========================================
Address     Name            Acc.  Bits
==========  ==============  ====  =========================================
0x000       ID              RO    0x4A450001 (version 1)
0x004       CONTROL         RW    0 TX_ENABLE, 1 RX_ENABLE
0x008       STATUS          RO    0 INIT_DONE (flow tables cleared)
0x00C       ETHERTYPE       RW    15:0, reset 0x88B5
0x010       SRC_MAC_LO      RW    31:0 (MAC bits 31:0), reset 0
0x014       SRC_MAC_HI      RW    15:0 (MAC bits 47:32), reset 0
0x018       ACK_CONFIG      RW    7:0 THRESHOLD (frames, 1 to 255; 0 acts
                                  as 1), reset 4; 31:16 HOLDOFF (ticks),
                                  reset 8
0x01C       TIMER_CONFIG    RW    15:0 PRESCALE (core cycles per tick,
                                  0 acts as 1), reset 100; 23:16 TIMEOUT
                                  (ticks), reset 40; 27:24 TRY_LIMIT
                                  (first send plus timeouts, 0 acts as
                                  1), reset 4; 31:28 SYNC_RETRY (ticks x
                                  16, also the quiet time after reset),
                                  reset 2
0x020       IRQ_STATUS      W1C   see below
0x024       IRQ_ENABLE      RW    same bits; irq = OR of (status & enable)
0x028       STAGE_LO        RW    staging register, bits 31:0
0x02C       STAGE_HI        RW    stored and read back, not used by a
                                  commit
0x030       TX_FLOW_ENABLE  RW    8 registers 0x030 to 0x04C; register k
            0..7                  bit b enables transmit flow 32k + b
0x080+4n    STAT n          RO    32-bit saturating counters, n = 0..17
0x800+8f    TXFLOW f        RW    transmit flow table entry f
                                  (+0 bits 31:0, +4 bits 63:32)
0x1000+8f   RXFLOW f        RW    receive flow table entry f
==========  ==============  ====  =========================================

IRQ_STATUS bits: 0 GIVE_UP, 1 HEADER_ERROR, 2 SLOT_DROP, 3 OVERSIZE_DROP,
4 FRAME_ERROR, 5 DISABLED_DROP.

Flow table access (RW windows):

- A read of either word of an entry reads the table (wait states,
  ``ahb_hreadyout`` low) and returns that half.
- A write to word +0 of an entry is stored in STAGE_LO only.
- A write to word +4 commits the entry: {HWDATA, STAGE_LO} is written
  as one 64-bit word, subject to field ownership.
- Field ownership. Transmit entry: bits 47:0 destination MAC (software),
  63:48 next sequence (unit). Receive entry: bits 47:0 unit state (15:0
  EXPECTED, 16 NAK_SENT, 17 SYNCED, 47:18 reserved and never written by
  hardware), bit 48 ENABLE (software), 63:49 reserved (software,
  stored). A commit writes the software fields always. It
  writes the unit fields only when the flow is disabled (transmit:
  TX_FLOW_ENABLE bit clear; receive: the stored ENABLE bit clear and
  the committed ENABLE bit clear) and the flow has nothing in flight
  (transmit: no valid descriptor of the flow in ``erb_retx``; receive:
  no reorder slot of the flow). Otherwise the unit fields keep their
  values.
- A commit waits (``ahb_hreadyout`` low) while a unit has a
  read-modify-write of that entry open, for at most 32 core cycles of
  wait in the access. A commit that then finds a unit's
  read-modify-write of the entry open, or a unit request for the entry,
  writes the software fields only.
- After reset, hardware clears both tables (256 core cycles). Until
  STATUS.INIT_DONE is set, ``rio_rx_tready`` and ``eth_rx_tready`` stay
  low and table accesses wait.
- While the fab_clk domain is in reset, ``ahb_hreadyout`` is low, so an
  address phase presented then is taken at the first fab_clk edge after
  the domain leaves reset.

Statistics counters (STAT n):

===  ==================  ======================================================
n    Name                Counts
===  ==================  ======================================================
0    TX_FRAMES           DATA frames sent first time
1    TX_WORDS            words sent on eth_tx (all frames)
2    RETRANSMITS         DATA frames sent again (NAK or timeout)
3    TIMEOUTS            descriptor timer expiries
4    TX_NAKS             NAK frames sent
5    TX_ACKS             ACK frames sent
6    RX_NAKS             NAK frames accepted, ignored ones included
7    RX_ACKS             ACK frames accepted, ignored ones included
8    RX_FRAMES           DATA frames accepted (in order or to a slot)
9    RX_WORDS            words popped from the Ethernet receive FIFO
10   HEADER_ERRORS       frames failing a check of section 4
11   DUPLICATES          DATA behind expected, already held in a slot,
                         or of an unsynchronized flow
12   GAPS                gaps detected (NAK scheduled)
13   SLOT_DROPS          DATA ahead of expected dropped for want of a slot
14   GIVE_UPS            descriptors retired at the try limit
15   OVERSIZE_DROPS      RapidIO packets over 276 bytes dropped
16   SYNC_SKIPPED        frames skipped by SYNC or SKIP (sum of the
                         forward jumps; 0 on an unsynchronized flow)
17   FRAME_ERRORS        frames ending with eth_rx_tuser = 1
===  ==================  ======================================================

Counters increment by one per ``stat_event`` pulse, except SYNC_SKIPPED,
which adds ``stat_skip_count``. A write to STAT 0 clears all counters.

Implementation notes (erb_regs, spec/infra.rst section 7):

- A STAT read takes one wait state. A flow-table read takes four and a
  commit five when the table is idle (register bench).
- STAT 18 to 31, 0x050 to 0x07F and 0x1800 to 0x1FFF read 0.
- A read straight after a write to IRQ_STATUS returns the status after
  the clear, with any event of the same cycle set.

6. Signals between units
========================

6.1 Configuration (erb_regs to core units)
------------------------------------------

Held in fab_clk flops, read directly by core_clk logic (synchronous 1:2
crossing, single-cycle paths). All ``cfg_*`` outputs of ``erb_regs``:

=============================  =====  =====================================
Signal                         Width  Meaning
=============================  =====  =====================================
cfg_tx_enable                  1      CONTROL.TX_ENABLE
cfg_rx_enable                  1      CONTROL.RX_ENABLE
cfg_ethertype                  16
cfg_src_mac                    48
cfg_ack_threshold              8
cfg_ack_holdoff                16     ticks
cfg_prescale                   16     core cycles per tick
cfg_timeout                    8      ticks
cfg_try_limit                  4
cfg_sync_retry                 4      ticks x 16
cfg_tx_flow_enable             256
=============================  =====  =====================================

``erb_retx`` generates the tick: a pulse every ``cfg_prescale`` core
cycles, output ``tick``, used by ``erb_ackq`` too.

6.2 Statistics and interrupts (core units to erb_regs)
------------------------------------------------------

Each unit drives its own bits of ``stat_event[17:0]`` (pulses, numbered
as the table in section 5) and ``irq_event[5:0]`` (pulses, IRQ_STATUS
bits). The top ORs them. ``erb_rxparse`` drives ``stat_skip_count[15:0]``
with bit 16 of stat_event.

6.3 Flow table unit port (erb_flowtab)
--------------------------------------

``erb_flowtab`` has two unit ports, ``p0_*`` and ``p1_*``, and the
register port, served one access per core cycle in the order table
clear, p0, p1, register port. ``u_txflow``: p0 = ``erb_encap``, p1 =
``erb_retx`` (read only: the next sequence at a give-up, and the
destination MAC of control frames for ``erb_txsend``). ``u_rxflow``: p0
= ``erb_rxparse`` (its own frame writes and reads, and the reads and
writes of the release engine of ``erb_reorder``), p1 = ``erb_ackq``
(read only, bits 15:0). spec/infra.rst, section 6, specifies the unit
as built.

=================  =====  ===  =============================================
Signal             Width  Dir  Meaning
=================  =====  ===  =============================================
pN_req             1      in   request, held until granted
pN_write           1      in   1 write, 0 read
pN_flow            8      in   entry
pN_wdata           64     in   write data
pN_wmask           64     in   bit write enable (unit writes only its own
                                fields)
pN_grant           1      out  the request is taken this cycle
pN_rvalid          1      out  read data valid (two cycles after grant)
pN_rdata           64     out  read data, valid with pN_rvalid
pN_lock            1      in   a read-modify-write of pN_lock_flow is open
pN_lock_flow       8      in
=================  =====  ===  =============================================

Read timing: request granted at edge 0 (SRAM samples the address), the
SRAM output is registered at edge 1, ``pN_rvalid`` and ``pN_rdata`` are
valid in the cycle after edge 1 (the consumer samples them at edge 2). A
grant can be given every cycle; reads and writes are in order. A write
is done at its grant edge. A read granted in the cycle after a write to
the same entry returns the written data.

Table clear: while ``init_done`` is low the table writes zeros to every
entry and grants nothing. ``init_done`` (output) rises after 256
cycles.

In-flight queries used by the commit rule:
``erb_retx``: input ``busy_query_flow[7:0]``, output ``busy_query_hit``
(combinational, any valid descriptor of that flow).
``erb_reorder``: the same names (any valid slot of that flow).

Implementation notes (erb_flowtab):

- Register port, core_clk: ``reg_req`` (held until ``reg_done``),
  ``reg_write``, ``reg_flow[7:0]``, ``reg_wdata[63:0]``, outputs
  ``reg_done`` (one cycle) and ``reg_rdata[63:0]`` (valid with
  ``reg_done``). Also ``flow_enable[255:0]`` (transmit:
  ``cfg_tx_flow_enable``; receive: 0) and ``busy_query_flow`` out,
  ``busy_query_hit`` in. Parameters ``SOFTWARE_MASK`` and
  ``ENABLE_MASK``.
- A commit reads the entry first. It starts only when no lock and no
  unit read of the entry from the last two cycles is open, and from its
  read to its write no unit access to that entry is granted. A unit
  must raise ``pN_lock`` by the cycle after ``pN_rvalid``.
- The commit's write goes to the first cycle that no unit takes, with
  the mask ``SOFTWARE_MASK``, or all ones when the unit fields may be
  written (the commit rule of section 5). u_txflow: SOFTWARE_MASK
  64'h0000_FFFF_FFFF_FFFF, ENABLE_MASK 0, ``flow_enable`` =
  ``cfg_tx_flow_enable``. u_rxflow: SOFTWARE_MASK 64'hFFFF_0000_0000_0000,
  ENABLE_MASK 64'h0001_0000_0000_0000, ``flow_enable`` = 0.
- ``reg_wait`` counts the cycles in which an access waits for its read
  or for a commit's write. At 32 (``reg_urgent``) the register port's
  read and write are granted ahead of p0 and p1, and a commit's read is
  issued whatever the locks. A commit issued while a lock or a unit
  read in the pipeline covers its entry, or p0 or p1 requests the
  entry, is shared (``commit_shared``): it writes with ``SOFTWARE_MASK``
  alone and holds off no unit access.

6.4 Ring memory (erb_ringram)
-----------------------------

2048 x 32 over four banks; address bits 10:9 select the bank.

==============  =====  ===  ==============================================
Signal          Width  Dir  Meaning
==============  =====  ===  ==============================================
write_enable    1      in   port A write this cycle
write_address   11     in
write_data      32     in
write_mask      4      in   byte enables (lane b writes bits 8b+7:8b)
read_enable     1      in   port B read this cycle
read_address    11     in
read_data       32     out  valid two cycles after read_enable (edge 0
                            address, edge 1 bank registers, bank select
                            mux in the next cycle, sampled at edge 2)
==============  =====  ===  ==============================================

A read and a write of the same address in one cycle return the old
data. Reads can be issued every cycle.

Implementation note: the bank read registers have no reset;
``erb_ringram`` has a ``reset_n`` input for the bank select registers.

6.5 Tracker events from the receive side
----------------------------------------

``erb_rxparse`` to ``erb_retx``, a pulse per accepted ACK, NAK, REPLY or
RESYNC frame:

================  =====  =================================================
rx_ctl_valid      1      pulse
rx_ctl_type       3      1 ACK, 2 NAK, 5 REPLY, 6 RESYNC
rx_ctl_flow       8
rx_ctl_seq        16
================  =====  =================================================

The receive side sends SYNC and SKIP effects to its own state; a SYNC
or SKIP frame, once processed, makes ``erb_rxparse`` ask ``erb_ackq`` for
a REPLY with the same sequence.

6.6 Control frame requests (erb_ackq to erb_txsend)
---------------------------------------------------

================  =====  ===  =============================================
ctl_valid         1      out  a control frame is wanted
ctl_ready         1      in   erb_txsend takes it this cycle
ctl_type          3      out  1 ACK, 2 NAK, 5 REPLY, 6 RESYNC
ctl_flow          8      out
ctl_seq           16     out
================  =====  ===  =============================================

``erb_txsend`` builds the six-word frame with the sequence given; the ACK
sequence is read from the receive flow table by ``erb_ackq`` while the
request waits, so it is at most a few cycles old when sent.

``erb_retx`` presents SYNC and SKIP frames the same way
(``sync_valid``, ``sync_ready``, ``sync_type`` 3 or 4, ``sync_flow``,
``sync_seq``).

6.7 Transmit side (erb_encap, erb_retx, erb_txsend)
---------------------------------------------------

``spec/tx_side.rst`` specifies the three units, their signals and their
timing, and rules where this section is shorter. The rules that bind
the transmit side are these:

- Window space is a ring. A packet's first word is taken only while 75
  words and a descriptor are free (``space_ready``). The commit at
  ``tlast`` takes the frame's actual length, so nothing is returned. A
  dropped packet (oversize or disabled flow) commits nothing and
  consumes no sequence number: the next sequence is written back only
  for an accepted packet, and the table's read after write forwards it
  to a following packet of the same flow.
- SYNC. A flow is unsynchronized after reset, while its
  TX_FLOW_ENABLE bit is clear, and after a RESYNC. Its next commit opens a SYNC entry with
  that frame's sequence. ``erb_retx`` holds 8 entries of SYNC and SKIP
  frames awaiting REPLY, at most one per flow, each resent every
  ``cfg_sync_retry`` x 16 ticks. While a flow's SYNC entry is open, no
  DATA of the flow is sent, new or replayed, and its ACK and NAK frames
  are ignored. When the table is full, a commit that needs an entry
  waits.
- Give-up and SKIP. Only the first send and timeouts count toward
  ``cfg_try_limit``; NAK replays do not. A give-up leaves the flow
  synchronized. It updates the flow's open entry, or makes a SKIP entry
  when the flow has none. A SKIP carries the flow's oldest tracked
  sequence (its next sequence if none), refreshed before every send, and
  closes only on a REPLY that echoes the oldest tracked sequence as it
  stands on arrival and lies past every sequence given up. While a SKIP
  is open, new DATA of the flow is held and replays are sent, and ACK
  and NAK of the flow are honoured.
- Quiet time. For one SYNC resend period after reset (``cfg_sync_retry``
  x 16 ticks, 3,200 core cycles at the reset values) no SYNC or SKIP is
  offered and every ACK, NAK, REPLY and RESYNC event is dropped.
- RESYNC. A RESYNC of a flow with an open SYNC entry is ignored.
  Otherwise it clears the flow's SKIP entry, even while the flow is
  disabled. A synced flow also stops sending, its descriptors are given
  up by the timeout scan within one round (GIVE_UPS, one count each),
  and it is left unsynchronized (``spec/tx_side.rst``, section 3.11).
- Priority in ``erb_txsend``: ACK, NAK, REPLY and RESYNC from ``erb_ackq``, then
  SYNC and SKIP from ``erb_retx``, then replays, then new DATA. Whole
  frames only.
- The destination MAC of control frames comes from the flow's transmit
  table entry, read on p1 of ``u_txflow`` through ``erb_retx``
  (``mac_req``, ``mac_flow``, ``mac_grant``, ``mac_rvalid``,
  ``mac_rdata[47:0]``).
- ``erb_retx`` and ``erb_txsend`` exchange ``frame_*`` (DATA offers),
  ``frame_done`` and ``frame_done_index[4:0]``, so the window space of a
  frame being read is not freed. ``erb_encap`` and ``erb_retx`` exchange
  ``space_*`` and ``commit_*``. ``erb_encap`` reads ``u_rio_rx_fifo`` as
  ``rio_valid``, ``rio_ready``, ``rio_data``, ``rio_keep``, ``rio_last``
  and ``rio_dest``; ``erb_txsend`` writes ``u_eth_tx_fifo`` as
  ``out_valid``, ``out_ready`` (not full), ``out_data``, ``out_keep`` and
  ``out_last``.

6.8 Receive side (erb_rxparse, erb_ackq, erb_reorder)
-----------------------------------------------------

``spec/rx_side.rst`` specifies the three units, the signals between
them, the receive flow table layout and the top connections, and rules
where this section is shorter. The rules that bind the receive side are
these:

- Cut-through latency: the first word of an in-order frame reaches the
  RapidIO FIFO's write side at most 13 core cycles after the frame's
  first word leaves the Ethernet receive FIFO. The assertion
  ``cut_latency_bound`` in ``erb_rxparse`` checks it on every
  cut-through frame and leaves out only cycles in which the parser waits
  for words 1 to 6 from an empty receive FIFO, or in which the write
  side is owned by the cut-through and the RapidIO FIFO is full.
- A cut-through frame writes its words to ``u_rio_tx_fifo`` with the
  HOLD port (section 6.9); its last word is published when the frame's
  status is known. If the cut-through stalls on a full RapidIO FIFO
  while the Ethernet receive FIFO is full, the rest of the frame is
  dropped, the held word is closed with ``tuser`` = 1, the expected
  sequence does not advance, and parsing continues.
- The receive flow entry holds EXPECTED (bits 15:0), NAK_SENT (bit 16)
  and SYNCED (bit 17). The table clear leaves every flow
  unsynchronized. An unsynchronized flow drops DATA without an ACK or
  NAK (counted in DUPLICATES) and SKIP without a REPLY, asks for a SYNC
  with RESYNC (once for DATA, with NAK_SENT as the flag, and for every
  SKIP), and takes only a SYNC.
- SYNC sets expected, frees the flow's slots, sets SYNCED and is
  answered by REPLY. SKIP moves expected forward only (modular, within
  2^15), frees the slots behind it, reruns the compare and is answered
  by REPLY.
- The parser's decision uses the flow's newest expected sequence: a
  release write of the frame's flow between the table read and the
  decision is forwarded to it.
- ``erb_rxparse`` takes ``u_eth_rx_fifo.read_full`` as
  ``eth_rx_fifo_full`` and drives stat bits 8 to 13, 16 and 17;
  ``erb_reorder`` and ``erb_ackq`` have no statistics ports. Port p1 of
  ``u_rxflow`` is read only (``erb_ackq`` ties no write).

6.9 Asynchronous FIFO (erb_afifo)
---------------------------------

Parameters WIDTH, DEPTH (16), HOLD (0 or 1). Entries in flops (behind a
clock gate), Gray pointers through ``erb_sync2``.

====================  =====  ===  =======================================
write_clock           1      in
write_reset_n         1      in
write_valid           1      in
write_ready           1      out  not full (from flops)
write_data            WIDTH  in
write_hold            1      in   HOLD = 1 only: keep this entry
                                  unpublished
write_close           1      in   HOLD = 1 only: publish the held entry
write_close_last      1      in   value written into the held entry's
                                  ``last`` bit (bit WIDTH-1) at close
write_close_user      1      in   value written into its ``user`` bit
                                  (bit WIDTH-2) at close
read_clock            1      in
read_reset_n          1      in
read_valid            1      out
read_ready            1      in
read_data             WIDTH  out
====================  =====  ===  =======================================

With HOLD = 1, a push with ``write_hold`` = 1 leaves that entry
unpublished. The next push publishes it; ``write_close`` publishes it
and overwrites its last and user bits. At most one entry is held. A
push and a close in the same cycle are not allowed.
Entry layout of ``u_rio_tx_fifo``: {last, user, tid[7:0], keep[3:0],
data[31:0]} (46 bits, last at bit 45, user at bit 44).

Implementation notes: ``erb_afifo`` also has ``scan_enable`` (clock-gate
test enable) and ``read_full`` (the full condition seen from the read
side, from flops; ``eth_rx_fifo_full`` of the parser). The published
pointer moves by one entry per cycle, so after a held entry a plain
push is published one cycle late. Storage has no reset.
