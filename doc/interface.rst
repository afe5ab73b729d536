=====================================================================
Jota-ERB ports and registers
=====================================================================

1. Scope
========

This document defines what is seen at the ports and registers of
``jota_erb``. With the frame format of the block specification
(spec/jota_erb.rst, section 5) it is complete enough to verify the block
from its ports. Every figure counts from the clock edge at the clock
pin.

It describes version 2 of the register interface (ID 0x4A450002), the
interface of release 2.0 and of release 1.2. Version 1 (ID 0x4A450001)
is that of releases 1.0 and 1.1, and section 4.4 gives how it differs.
Release 2.0 comes in two grades, 120 MHz (level ``jota_erb``) and 133
MHz (level ``jota_erb_133``), which differ only in the core_clk and
fab_clk periods and so in the minimum reset length in ns. The grade
changes no port, register, budget or rule of this document, and the ID
is 0x4A450002 at both.

2. Ports
========

2.1 Clocks, reset and test
--------------------------

These ports lie on the north edge.

===============  ===  =====  ==========  ============================================================
Port             Dir  Width  Clock       Function
===============  ===  =====  ==========  ============================================================
core_clk         in   1      (clock)     8.333 ns (120 MHz) or 7.5 ns (133 MHz), main clock
fab_clk          in   1      (clock)     16.667 ns or 15.0 ns, 1:2 of core_clk, rising edges aligned
eth_rx_clk       in   1      (clock)     12.8 ns, asynchronous, recovered by the MAC
eth_tx_clk       in   1      (clock)     12.8 ns, asynchronous, MAC reference
rio_clk          in   1      (clock)     12.8 ns, asynchronous, RapidIO PHY
rst_n            in   1      async       reset, active low, at least four fab_clk periods
test_mode        in   1      static      1 bypasses the reset synchronizers, 0 in func
scan_en          in   1      test clock  1 shifts the scan chains, 0 in func
scan_in          in   12     test clock  chain inputs
scan_out         out  12     test clock  chain outputs, no meaning in func
===============  ===  =====  ==========  ============================================================

2.2 AHB-Lite slave
------------------

These ports lie on the north edge and are timed on fab_clk. Inputs are
valid 9.2 ns after the edge and held 0.4 ns. Outputs are valid 8.3 ns
before the next edge and held 0.3 ns.

===============  ===  =====  =========================================================
Port             Dir  Width  Function
===============  ===  =====  =========================================================
ahb_hsel         in   1      slave select
ahb_haddr        in   13     byte address
ahb_htrans       in   2      IDLE 00, BUSY 01, NONSEQ 10, SEQ 11
ahb_hwrite       in   1      1 write, 0 read
ahb_hsize        in   3      must be 010 (32 bits)
ahb_hwdata       in   32     write data, in the data phase
ahb_hready       in   1      the bus's HREADY, high when the previous transfer ends
ahb_hreadyout    out  1      low for wait states, the first ERROR cycle and reset
ahb_hrdata       out  32     read data
ahb_hresp        out  1      0 OKAY, 1 ERROR
irq              out  1      interrupt, active high, level
===============  ===  =====  =========================================================

2.3 Ethernet streams
--------------------

These ports lie on the west edge, transmit in the upper half and
receive in the lower half. Inputs are valid 5.8 ns after the edge of
their clock and held 0.4 ns. Outputs are valid 5.8 ns before the next
edge and held 0.3 ns.

===============  ===  =====  ==========  ================================================
Port             Dir  Width  Clock       Function
===============  ===  =====  ==========  ================================================
eth_tx_tdata     out  32     eth_tx_clk  frame word, lane 0 first on the wire
eth_tx_tkeep     out  4      eth_tx_clk  byte enables, 1111 except on a last word
eth_tx_tlast     out  1      eth_tx_clk  last word of a frame
eth_tx_tvalid    out  1      eth_tx_clk  word valid, never falls inside a frame while
                                         eth_tx_clk is slower than core_clk
eth_tx_tready    in   1      eth_tx_clk  MAC takes the word
eth_rx_tdata     in   32     eth_rx_clk  frame word
eth_rx_tkeep     in   4      eth_rx_clk  byte enables
eth_rx_tlast     in   1      eth_rx_clk  last word of a frame
eth_rx_tuser     in   1      eth_rx_clk  with tlast: the frame ended in error
eth_rx_tvalid    in   1      eth_rx_clk  word valid
eth_rx_tready    out  1      eth_rx_clk  block takes the word
===============  ===  =====  ==========  ================================================

2.4 RapidIO streams
-------------------

These ports lie on the inner edges of the notch, receive on the
horizontal edge and transmit on the vertical edge. Inputs are valid
4.5 ns after the edge of rio_clk and held 0.4 ns. Outputs are valid
4.5 ns before the next edge and held 0.3 ns.

===============  ===  =====  ================================================================
Port             Dir  Width  Function
===============  ===  =====  ================================================================
rio_rx_tdata     in   32     packet word, lane 0 first
rio_rx_tkeep     in   4      byte enables
rio_rx_tlast     in   1      last word of a packet
rio_rx_tdest     in   8      destination ID, the flow, constant within a packet
rio_rx_tvalid    in   1      word valid
rio_rx_tready    out  1      block takes the word
rio_tx_tdata     out  32     packet word
rio_tx_tkeep     out  4      byte enables
rio_tx_tlast     out  1      last word of a packet
rio_tx_tuser     out  1      with tlast: discard the packet, it ended in error
rio_tx_tid       out  8      flow of the packet, constant within a packet
rio_tx_tvalid    out  1      word valid
rio_tx_tready    in   1      neighbor takes the word
===============  ===  =====  ================================================================

Every input is driven by ``sg13g2_buf_4`` and every clock port by
``sg13g2_buf_8``. Every output drives 20 fF. The same budgets hold in
``shift`` against the 40 ns test clock.

3. Stream protocols
===================

3.1 Common rules
----------------

All four stream ports follow AXI4-Stream. A word moves on a rising edge
of the port's clock at which ``tvalid`` and ``tready`` are both high.

- A master holds ``tvalid`` and every payload signal steady from the
  cycle it raises ``tvalid`` until the word moves.
- ``tready`` may rise and fall at any time. A slave port's ``tready``
  comes from a flop, and the block accepts one word per cycle while it
  is high.
- Lane 0 (``tdata[7:0]``, ``tkeep[0]``) is the first byte. Every word but
  the last of a packet or frame has ``tkeep`` = 1111. A last word has
  ``tkeep`` contiguous from lane 0 with lane 0 set (0001, 0011, 0111 or
  1111).
- No output is combinationally dependent on an input.

3.2 rio_rx
----------

A packet is 1 to 276 bytes. Its length is 4 x (words - 1) plus the
number of set ``tkeep`` bits of the last word. ``rio_rx_tdest`` on the
first word selects the flow. A packet longer than 276 bytes is dropped
(section 6.4). The block may hold ``rio_rx_tready`` low for any time
while its window, descriptors or SYNC table are full. It stays low from
reset until the flow tables are cleared.

3.3 eth_tx
----------

Every frame is sent whole, with ``eth_tx_tvalid`` high from its first to
its last word while eth_tx_clk is slower than core_clk. Between frames
``eth_tx_tvalid`` may fall. A DATA frame has ceil((22 + length) / 4)
words and a control frame six, the last with ``tkeep`` = 0011. The
block never pads a frame.

3.4 eth_rx
----------

``eth_rx_tvalid`` may fall inside a frame. ``eth_rx_tuser`` is read only
on the word with ``eth_rx_tlast``. A frame's byte count is 4 per word
less the lanes left clear in the last word's ``eth_rx_tkeep``. A DATA
frame of fewer than 22 + length bytes is a header error. Bytes beyond
22 + length are popped and ignored, so MAC padding is accepted. ``eth_rx_tready``
stays low from reset until the flow tables are cleared. After that it
falls only when the Ethernet receive FIFO is full.

3.5 rio_tx
----------

Each packet leaves whole and in sequence for its flow, with
``rio_tx_tid`` equal to the flow. Packets of different flows never
interleave. ``rio_tx_tuser`` = 1 on a last word tells the neighbor to
discard the packet. The block sets it only for a cut-through packet
whose frame ended in error or was cut short (spec/jota_erb.rst,
sections 8.3 and 8.4). The same packet is delivered again later, whole
and with ``rio_tx_tuser`` = 0, unless its sender gives it up. ``rio_tx_tvalid`` may fall inside a packet
while a cut-through frame's next word has not yet arrived.

4. AHB-Lite slave
=================

4.1 Transfers
-------------

A transfer starts when ``ahb_hsel`` = 1, ``ahb_htrans`` is NONSEQ or SEQ
and ``ahb_hready`` = 1 at the fab_clk edge that ends its address phase.
IDLE and BUSY transfers get a zero-wait OKAY and have no effect.

- ``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` are loaded at the end
  of the address phase from that phase's inputs, so a register read
  completes with zero wait states.
- A read of a statistics counter, or of the unmapped 0x0C8 to 0x0FC,
  takes exactly one wait state.
- A read of a flow-table word takes 4 wait states, and a write to word
  +4 of a flow-table entry 5, while the table has no other user. The
  units are served first, so under traffic both can take longer, but
  from STATUS.INIT_DONE on a read ends within 20 wait states and a
  commit within 21 (``ahb_hreadyout`` low for at most 40 and 42 core
  cycles), whatever the traffic and the link state. The bound follows
  from the table's register port. The request reaches the table 3 core
  cycles after the address phase ends. A read's data is there 2 cycles
  after its issue, and a commit's write follows 3 cycles after its read.
  The table counts the core cycles in which the access waits for its
  read or for a commit's write. After 32 of them the access goes ahead
  of both units, and a commit no longer waits for a unit's
  read-modify-write of its entry (section 4.3). The end of the access
  reaches the bus at the next fab_clk edge, so 32 waited core cycles add
  at most 16 wait states.
- A write to any other register, and a write to word +0 of a flow-table
  entry, take no wait state.
- A transfer with ``ahb_hsize`` other than 010, or with
  ``ahb_haddr[1:0]`` not 00, gets a two-cycle ERROR response: one cycle
  with ``ahb_hreadyout`` = 0 and ``ahb_hresp`` = 1, then one with
  ``ahb_hreadyout`` = 1 and ``ahb_hresp`` = 1. A write that gets ERROR has
  no effect.
- An unmapped address (0x050 to 0x07C, 0x0C8 to 0x7FC, 0x1800 to
  0x1FFC) reads 0 and ignores writes, with OKAY. A write to a read-only
  register is ignored, except the clear of STAT 0.
- A read whose address phase follows a write's address phase to the
  same register returns the value written. For IRQ_STATUS it returns the
  status that the write leaves, so a bit written with 1 reads 0 unless
  its event comes in the same cycle (section 4.4). This holds for every
  bit of IRQ_STATUS and IRQ_ENABLE, bit 6 included.
- ``ahb_hrdata`` is valid only in the cycle that ends a read. It changes
  only in the cycle that ends a read or a commit.
- While the fab_clk domain is in reset, ``ahb_hreadyout`` is 0, so an
  address phase presented then is taken at the first fab_clk edge after
  the domain leaves reset, and completes as after any idle cycle.

4.2 Register summary
--------------------

The table gives every register. Bits not listed read 0 and ignore
writes.

==============  ==============  ====  =====  ===========  ====================================================
Address         Name            Acc.  Bits   Reset        Field
==============  ==============  ====  =====  ===========  ====================================================
0x000           ID              RO    31:0   0x4A450002   identity and version 2
0x004           CONTROL         RW    0      0            TX_ENABLE, new packets are encapsulated
                                      1      0            RX_ENABLE, received frames are accepted
0x008           STATUS          RO    0      0            INIT_DONE, both flow tables cleared
0x00C           ETHERTYPE       RW    15:0   0x88B5       EtherType sent and required
0x010           SRC_MAC_LO      RW    31:0   0            MAC address bits 31:0
0x014           SRC_MAC_HI      RW    15:0   0            MAC address bits 47:32
0x018           ACK_CONFIG      RW    7:0    4            THRESHOLD, in-order frames per ACK, 0 acts as 1
                                      31:16  8            HOLDOFF, ticks before an owed ACK is sent
0x01C           TIMER_CONFIG    RW    15:0   100          PRESCALE, core cycles per tick, 0 acts as 1
                                      23:16  40           TIMEOUT, ticks from a DATA frame's send to replay,
                                                          0 acts as 1
                                      27:24  4            TRY_LIMIT, tries before give-up: the first send
                                                          and each timeout, NAK replays not counted, 0
                                                          acts as 1
                                      31:28  2            SYNC_RETRY, resend period of SYNC and SKIP and
                                                          quiet time after reset, in units of 16 ticks.
                                                          The quiet time ends when the ticks since reset
                                                          reach 16 x the value as it stands, so a write
                                                          during it sets its length, and a write after
                                                          it has ended does not reopen it. 0 gives a period
                                                          and a quiet time of one tick
0x020           IRQ_STATUS      W1C   6:0    0            interrupt causes (section 4.4)
0x024           IRQ_ENABLE      RW    6:0    0            interrupt mask, same bits
0x028           STAGE_LO        RW    31:0   0            bits 31:0 of the next flow-table commit
0x02C           STAGE_HI        RW    31:0   0            stored and read back, not used by a commit
0x030+4k        TX_FLOW_ENABLE  RW    31:0   0            bit b enables transmit flow 32k + b, k = 0 to 7
0x080+4n        STAT n          RO    31:0   0            counter n, n = 0 to 17 (section 4.5)
0x800+8f        TXFLOW f        RW    63:0   0            transmit flow entry f (section 4.3)
0x1000+8f       RXFLOW f        RW    63:0   0            receive flow entry f (section 4.3)
==============  ==============  ====  =====  ===========  ====================================================

4.3 Flow tables
---------------

Each flow table entry is 64 bits, at byte offset +0 (bits 31:0) and +4
(bits 63:32). The fields and their owners are listed below.

=======  =======  =========  ====================================================
Table    Bits     Owner      Field
=======  =======  =========  ====================================================
TXFLOW   47:0     software   destination MAC of the flow's frames
TXFLOW   63:48    unit       next sequence
RXFLOW   15:0     unit       EXPECTED, the next sequence expected in order
RXFLOW   16       unit       NAK_SENT: with SYNCED = 1, a NAK for EXPECTED has
                             been scheduled; with SYNCED = 0, a RESYNC has been
                             scheduled (section 6.2)
RXFLOW   17       unit       SYNCED, EXPECTED is valid; 0 after reset
RXFLOW   47:18    unit       reserved, never written by the unit, 0 after reset
RXFLOW   48       software   ENABLE, the flow's frames are accepted
RXFLOW   63:49    software   reserved, stored and read back
=======  =======  =========  ====================================================

Access follows these rules:

- A read of word +0 or +4 reads the entry from the table, with wait
  states, and returns that half.
- A write to word +0 stores its data in STAGE_LO and does not touch the
  table. STAGE_LO is shared by both tables.
- A write to word +4 commits {HWDATA, STAGE_LO} to the entry in one
  cycle, with wait states. STAGE_HI takes no part in it.
- A commit always writes the software fields. It writes the unit fields
  only while the flow is disabled and has nothing in flight. For TXFLOW
  that means the flow's TX_FLOW_ENABLE bit is clear and no descriptor of
  the flow is valid. For RXFLOW it means the stored and the committed
  ENABLE bits are both clear and no reorder slot holds a frame of the
  flow. Otherwise the unit fields keep their values.
- A commit waits while a unit has a read-modify-write of the entry open.
  After 32 core cycles of wait it goes ahead of the units instead. If a
  unit then has a read-modify-write of the entry open, or requests the
  entry in that cycle, the commit writes the software fields alone,
  whatever the flow's state. No unit writes a software field, so the
  unit's write-back loses nothing of the commit.
- Until STATUS.INIT_DONE is 1, flow-table accesses wait.

To program a flow, software writes +0 and then +4 of the entry. To set
a new starting sequence it first clears the flow's TX_FLOW_ENABLE bit,
which gives up the flow's frames in flight (section 6.1), and repeats
the commit until its unit fields read back as written.

4.4 Interrupt
-------------

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it.
A new event wins over a clear in the same cycle. ``irq`` is high while
any bit of IRQ_STATUS AND IRQ_ENABLE is set. It comes from a fab_clk
flop and follows the status one fab_clk cycle later. An event in either
core_clk cycle of a fab_clk cycle sets its bit at the next fab_clk edge.
The bits are listed below.

===  ==============  ==========================================================
Bit  Name            Set when
===  ==============  ==========================================================
0    GIVE_UP         a descriptor is given up, at the try limit, because its
                     flow's TX_FLOW_ENABLE bit was cleared, or at a received
                     RESYNC (none for a RESYNC that finds no descriptor)
1    HEADER_ERROR    a received frame fails a header check
2    SLOT_DROP       DATA for the slot path is dropped for want of a slot
3    OVERSIZE_DROP   a RapidIO packet over 276 bytes is dropped
4    FRAME_ERROR     a received frame ends with ``eth_rx_tuser`` = 1
5    DISABLED_DROP   a RapidIO packet of a disabled flow is discarded
6    RESYNC          a received RESYNC is acted on: it finds its transmit flow
                     synchronized with no SYNC open (section 6.2), whether or
                     not it gives up descriptors
===  ==============  ==========================================================

A RESYNC that is not acted on, in the quiet time after reset, while its
flow's SYNC is open or while the flow is unsynchronized, leaves bit 6
clear. Bit 6 takes part in resets, the first access after a reset and
the requests of section 7 as bits 0 to 5 do.

Bit 6 and its enable came with version 2 (ID 0x4A450002), in release
1.2, and release 2.0 keeps them at both grades. Version 1 (ID
0x4A450001, releases 1.0 and 1.1) has bits 0 to 5 only: bit 6 of
IRQ_STATUS and of IRQ_ENABLE reads 0 and ignores writes, and a RESYNC
shows only in GIVE_UPS and IRQ_STATUS bit 0, and only when it gives up
descriptors.

4.5 Statistics
--------------

The 18 counters are 32 bits wide and saturate at 0xFFFFFFFF. Each
counts by one per event, except SYNC_SKIPPED, which adds the number of
frames skipped. A write of any value to STAT 0 clears all 18.

===  ===============  ===============================================================
n    Name             Counts
===  ===============  ===============================================================
0    TX_FRAMES        DATA frames sent for the first time
1    TX_WORDS         words sent on eth_tx, all frame types
2    RETRANSMITS      DATA frames sent again after a NAK or a timeout
3    TIMEOUTS         descriptor timer expiries, those ending in a give-up at the try
                      limit included
4    TX_NAKS          NAK frames sent
5    TX_ACKS          ACK frames sent
6    RX_NAKS          NAK frames accepted, also those ignored (SYNC open, quiet time)
7    RX_ACKS          ACK frames accepted, also those ignored (SYNC open, quiet time)
8    RX_FRAMES        DATA frames accepted, cut through or written to a slot
9    RX_WORDS         words popped from the Ethernet receive FIFO
10   HEADER_ERRORS    frames failing a check (spec/jota_erb.rst, section 7.6); a frame
                      that also ends with ``eth_rx_tuser`` = 1 counts only in
                      FRAME_ERRORS
11   DUPLICATES       DATA behind expected, already held in a slot, or of an
                      unsynchronized flow
12   GAPS             gaps detected, a NAK scheduled
13   SLOT_DROPS       DATA for the slot path dropped for want of a slot
14   GIVE_UPS         descriptors given up, at the try limit, because their flow's
                      TX_FLOW_ENABLE bit was cleared, or at a received RESYNC,
                      one count each
15   OVERSIZE_DROPS   RapidIO packets over 276 bytes dropped
16   SYNC_SKIPPED     frames skipped by SYNC or SKIP, the sum of the forward jumps
                      (0 for one that finds the flow unsynchronized)
17   FRAME_ERRORS     frames ending with ``eth_rx_tuser`` = 1
===  ===============  ===============================================================

No counter counts RESYNC frames, sent or received. A received RESYNC
that is acted on sets IRQ_STATUS bit 6 (section 4.4), and the frames it
gives up count in GIVE_UPS. A RESYNC that arrives in the quiet time after
reset is dropped without a count and leaves bit 6 clear.

5. Reset and start-up
=====================

``rst_n`` low for at least four fab_clk periods resets the block: 66.7
ns at 120 MHz and 60 ns at 133 MHz. spec/jota_erb.rst, section 3.2,
derives the figure. The ports then show these values:

- ``rio_rx_tready``, ``eth_rx_tready``, ``eth_tx_tvalid`` and
  ``rio_tx_tvalid`` are 0, the two ``tready`` until the flow tables are
  cleared.
- ``ahb_hreadyout`` is 0, ``ahb_hresp`` is 0 and ``irq`` is 0 while the
  fab_clk domain is in reset.
- ``scan_out`` is 0 in the RTL. In the netlist each bit follows the
  last register of its chain and has no meaning in ``func``.

After ``rst_n`` rises, with all clocks running, start-up follows this
order:

1. Each domain leaves reset at the second rising edge of its clock, or
   the third when ``rst_n`` rises within its synchronizer's recovery
   window.
2. ``ahb_hreadyout`` rises at the first fab_clk edge after the fab_clk
   domain leaves reset. An address phase presented earlier waits for it
   and is then taken. Registers read their reset values then.
3. The flow tables are cleared in 256 core cycles after the core domain
   leaves reset, and STATUS.INIT_DONE reads 1 from then on.
4. ``rio_rx_tready`` rises at the third rio_clk edge after the transmit
   table is cleared, and ``eth_rx_tready`` at the third eth_rx_clk edge
   after the receive table is cleared.

Every flow starts disabled. Software programs the tables and the
enables, then sets CONTROL. A transmit flow's first DATA is preceded by
a SYNC (section 6.1). For one SYNC resend period after reset (16 x
SYNC_RETRY ticks, 3,200 core cycles at the reset values) no SYNC or
SKIP is sent and every ACK, NAK, REPLY and RESYNC received is dropped.
Every receive flow is unsynchronized after reset: its DATA and SKIP are
dropped without an ACK, NAK or REPLY until a SYNC arrives, and it asks
the far sender for the SYNC with RESYNC (section 6.2).

6. Protocol seen at the ports
=============================

6.1 SYNC, SKIP and REPLY
------------------------

A transmit flow is unsynchronized after reset, while its
TX_FLOW_ENABLE bit is clear, and after a RESYNC (section 6.2). Its next
DATA opens a SYNC carrying
that DATA's sequence, sent on ``eth_tx`` and resent every
16 x SYNC_RETRY ticks until a REPLY with the same flow and sequence
arrives on ``eth_rx``. Until the REPLY, no DATA of the flow is sent,
new or replayed, and ACK and NAK frames of the flow are ignored. At
most 8 flows can wait on a SYNC or SKIP at once. A further flow's DATA waits in the encapsulator, which holds
``rio_rx`` until an entry frees.

After a give-up the flow gets a SKIP, resent the same way. Each copy
carries the flow's oldest sequence still tracked when it is sent, or
its next sequence if none. A REPLY closes the SKIP only if it echoes the
oldest sequence tracked when it arrives and that sequence lies past
every sequence given up; otherwise the SKIP is sent again one period
later. If the flow's SYNC or SKIP is still open at the give-up, that one
takes the new sequence instead and keeps its resend time, so its next
copy leaves one period after the last. A give-up opens no SYNC. While
the SKIP is open, no new DATA of the flow is sent, replays go out, and
ACK and NAK of the flow are honoured.

Clearing a flow's TX_FLOW_ENABLE bit gives up its frames in flight,
and those of packets that it takes after the clear. Each is given up
within one scan of the descriptors (16 core cycles with ``N_TRACK`` =
16, longer only while other flows' give-ups or SKIP refreshes run),
counted (GIVE_UPS, IRQ_STATUS bit 0) and followed by no SKIP. Until the
scan reaches a descriptor, it can still be sent, new or replayed. Such a
frame counts in GIVE_UPS and may be delivered. A frame already being
sent on ``eth_tx`` is sent whole. The flow's next DATA after the bit is
set again opens a SYNC with the flow's next sequence, and its commit
waits until the flow has nothing in flight, so the SYNC moves the far
receiver past the frames given up and never past a frame still tracked.

A received SYNC sets the flow's expected sequence, marks the flow
synchronized, frees its slots and is answered by a REPLY with the same
sequence. A received SKIP moves the expected sequence forward only,
frees the slots behind it, releases any slot that is now in sequence,
and is answered by a REPLY. A SYNC or SKIP received again is answered
again. Copies that arrive while the flow's REPLY is still owed share one
REPLY, with the newest copy's sequence.

6.2 RESYNC
----------

RESYNC (type 6, sequence 0, six words) is the change for design review
item O-2. It is sent by the receiving end of a flow whose receive entry
is unsynchronized, which is the case after reset. Such a flow takes only
a SYNC:

- DATA is dropped and counted in DUPLICATES. The first such DATA, found
  with NAK_SENT = 0, schedules a RESYNC of the flow and sets NAK_SENT.
  Later DATA schedules none.
- SKIP is dropped without a REPLY and schedules a RESYNC every time.
- SYNC synchronizes the flow, cancels a RESYNC still owed and is answered
  by a REPLY.

A RESYNC received for a transmit flow that is synchronized and has no
SYNC open is acted on and sets IRQ_STATUS bit 6, also when the flow has
no descriptor. It gives up every descriptor of the flow, sent or not.
None of them is sent again, each counts once in GIVE_UPS, and IRQ_STATUS
bit 0 is set. An open SKIP of the flow is removed, and the flow becomes
unsynchronized, so that its next DATA is preceded by a SYNC with that
DATA's sequence. A RESYNC received during the quiet time after reset or
while the flow's SYNC is open is dropped with no effect. One received
while the flow is unsynchronized gives up nothing and only removes an
open SKIP of the flow (block specification, section 7.9.5). Neither sets
bit 6. The block specification, section 7.9, gives the rule and why it
delivers no packet twice.

6.3 Sequence numbers
--------------------

Sequences are 16 bits and wrap. A comparison of a with s treats a as at
or ahead of s when (a - s) mod 2^16 < 2^15. A packet dropped at the
encapsulator (oversize or disabled) consumes no sequence number, so the
flow's next DATA carries the sequence the dropped packet would have had.

6.4 Transmit outcomes
---------------------

Every accepted packet is sent once as DATA. It is sent again after a
NAK for its sequence or a timeout, until an ACK covers it or its tries
(the first send and each timeout) reach TRY_LIMIT and it is given up. A
given-up packet is lost, counted (GIVE_UPS) and followed by a SKIP. A
packet still tracked when a RESYNC of its flow arrives is given up and
counted (GIVE_UPS) without a SKIP. It may have been delivered before the
far end's reset, and is never sent again. A packet of a flow whose
TX_FLOW_ENABLE bit is cleared while it is in flight is given up and
counted the same way, with no SKIP (section 6.1). An oversized packet
is discarded without a frame (OVERSIZE_DROPS). A packet of a disabled
flow is discarded as DISABLED_DROP whatever its length, and is not
counted in OVERSIZE_DROPS.

6.5 Receive outcomes
--------------------

Every accepted DATA frame's packet is delivered on ``rio_tx`` exactly once
with ``rio_tx_tuser`` = 0, in sequence per flow. Exceptions are a
packet given up by the sender, a packet held in a slot that a SYNC
frees, and a packet dropped for want of a slot and never repaired
because its sender gave up. Each is counted. A cut-through packet that
ends with ``rio_tx_tuser`` = 1 does not count as a delivery. Across a
reset of this end, packets are delivered at most once: the packets that
the far sender tracks when this end's RESYNC arrives are given up and
counted there, and none delivered before the reset is delivered again.

ACK frames are sent after THRESHOLD in-order frames of a flow or
HOLDOFF ticks after the flow's first unacknowledged in-order frame, and
carry EXPECTED - 1. In-order frames count whether they were cut through
or released from a slot. A NAK carries EXPECTED and is sent once per
gap, never while the flow has frames waiting in slots for release. A
duplicate DATA frame makes the flow's ACK due at once. A SYNC or SKIP
is answered by a REPLY with its sequence (section 6.1).

An ACK reads the flow's entry when it leaves. An ACK that a flow owes
when a commit writes the unit fields therefore carries the written
EXPECTED - 1, or is not sent if the flow is unsynchronized (SYNCED = 0)
when it leaves, since its EXPECTED is then not valid. The far sender
recovers the frames that such an ACK would have covered as after a lost
ACK: it replays them, and the RESYNC that a replay draws, or its try
limit, gives them up and counts them in GIVE_UPS, those delivered before
the commit too (section 6.2).

The block owes control frames for at most 16 receive flows at once.
While 16 flows owe one, a further flow's ACK is not sent, and its NAK,
REPLY or RESYNC is sent in place of the ACK of a flow that owes only an
ACK and whose ACK is not the next control frame to be sent, or is not
sent when no such flow is left. This never stops the
receive direction: while ``eth_tx_tready`` is low, frames are still
taken on ``eth_rx`` and in-order packets still leave ``rio_tx`` whole.
A control frame not sent is recovered as one lost on the link is: an
ACK by the flow's next in-order frame or the far sender's timeout, a NAK
by that timeout, a REPLY by the next copy of the SYNC or SKIP, and a
RESYNC by the far sender's SKIP after its try limit (block
specification, section 7.9).

While CONTROL.RX_ENABLE is 0 every received frame is dropped and only
RX_WORDS counts it. DATA of an unsynchronized flow is dropped without
an ACK or NAK and counted in DUPLICATES. The receive entry's ENABLE bit gates DATA, SYNC and
SKIP of the flow. ACK, NAK, REPLY and RESYNC are accepted whatever it is,
because they serve this port's transmit flows. A cut-through frame
given up under the RapidIO backpressure rule counts only in RX_WORDS,
whatever its ``eth_rx_tuser``.

7. Requests that meet
=====================

The table states the outcome wherever two requests can meet on one
address or resource, or that the order is free.

==========================================  ================================================================
Requests                                    Outcome
==========================================  ================================================================
Software commit and a unit's                The unit's read-modify-write finishes first. The commit waits
read-modify-write of one flow entry         with ``ahb_hreadyout`` low, then writes under the ownership rule.
                                            The unit's next read of the entry sees the commit. After 32 core
                                            cycles of wait the commit goes first and writes the software
                                            fields alone (section 4.3). The unit's packet or frame in
                                            progress then uses the software fields that it read before.
Software commit and a unit access           The unit is granted first. The commit waits for a free table
to another entry                            cycle. After 32 core cycles of wait in one access, the commit
                                            goes first. The order between them is otherwise free.
Software read and a unit write of one       The read returns the entry as it is at the read's grant, before
flow entry                                  or after the unit's write. The order is free.
Two writes to +0 before one +4              The last +0 write is committed. STAGE_LO is shared by both
                                            tables.
SYNC and DATA of one flow                   The sender sends no DATA of the flow, new or replayed, between
                                            the SYNC and its REPLY, so on the link every such DATA follows
                                            every copy of the SYNC. The receiver handles frames in arrival
                                            order.
SKIP and DATA of one flow                   The sender sends no new DATA of the flow while the SKIP is open.
                                            The receiver handles frames in arrival order. DATA at or ahead
                                            of the new expected sequence that a slot holds is released
                                            after the SKIP.
ACK, NAK, REPLY or RESYNC for a frame       Dropped if it arrives in the quiet time after reset. The link's
sent before a reset of this end             round trip must be shorter than the quiet time
                                            (doc/integration.rst, section 7).
RESYNC and the SYNC that answers it         The SYNC is sent after every frame given up, so those frames
                                            reach the far end while its flow is unsynchronized and are
                                            dropped. A RESYNC that arrives while the SYNC is open is
                                            ignored. A RESYNC owed when the far end takes the SYNC is
                                            cancelled, so none follows the REPLY.
RESYNC and a commit of the same transmit    The RESYNC goes first. A packet committed before it is given up
flow                                        with the others. A packet committed after it opens the SYNC.
RESYNC and a give-up or SKIP refresh of     The give-up's descriptor is counted once. The give-up writes no
the same flow                               SKIP, and the flow is left unsynchronized.
RESYNC and a DATA frame being read from     The frame is sent whole and counted in GIVE_UPS. The far end
the window                                  drops it as DATA of an unsynchronized flow.
AHB-Lite transfer and the end of the        The transfer waits with ``ahb_hreadyout`` low and is taken at
fab_clk domain's reset                      the first fab_clk edge after the domain leaves reset.
Two releases                                One packet at a time, each whole. Packets of one flow leave in
                                            sequence. The order between flows is free.
A cut-through and a release                 The one holding the RapidIO FIFO's write side keeps it to the
                                            end of its packet. An in-order frame that arrives while a
                                            release holds it goes to a slot and is released after it. A
                                            release that becomes ready during a cut-through waits for the
                                            packet's end.
ACK in the cycle a descriptor is            The ACK retires the descriptor. A replay already being read from
replayed                                    the window finishes as a whole frame, and the receiver drops it
                                            as a duplicate and acknowledges again. Its window space is freed
                                            after the read ends.
NAK and timer expiry of one descriptor      One replay.
in the same cycle
ACK and timer expiry of one descriptor      The ACK retires the descriptor and no replay follows.
NAK for a frame whose replay is being       The frame is sent once more after the current send.
sent
SYNC or forward SKIP while a packet of      The packet is delivered whole. Its advance of the expected
the flow is being released                  sequence is dropped, and the expected sequence takes the
                                            SYNC's or SKIP's value. SYNC_SKIPPED adds the distance from
                                            the expected sequence before that advance, so it also counts
                                            the packet delivered.
SYNC or forward SKIP while a release of     A release advances the expected sequence only after its
the flow is pending                         packet's last word. A slot behind the new value whose release
                                            has not started is freed and its packet is lost, counted in
                                            SYNC_SKIPPED. A slot at or beyond it is released after the
                                            SKIP.
Duplicate DATA arriving while its slot      Dropped as a duplicate in either order. The slot stays valid
is released                                 until the expected sequence has moved past it.
Parser frame write and release write of     The frame's write goes first. The release write follows, and
one receive entry                           a frame whose entry it changes sees the new value.
REPLY in the cycle its SYNC or SKIP is      The entry is removed. A resend already started is sent whole and
resent                                      is answered by another REPLY, which is ignored.
Statistics clear and an increment in        The clear wins. The clear acts for one fab_clk cycle, and events
the same core cycle                         in its two core cycles are not counted.
IRQ_STATUS write of 1 and a new event       The bit stays set. The new event is not lost. This holds for
of that bit in the same cycle               every bit, RESYNC (bit 6) included. A write of 1 with no event
                                            of the bit in its cycle clears the bit.
Write and a read of the same register       The read returns the value written, for IRQ_STATUS the status
in consecutive transfers                    that the write leaves (section 4.1).
TX_ENABLE cleared with packets in flight    A packet is judged by the enables at its first word. Packets
                                            already taken are sent and tracked to the end. Later packets
                                            are discarded (DISABLED_DROP).
TX_FLOW_ENABLE bit cleared with packets     A packet is judged by the enables at its first word. Later
of the flow in flight                       packets of the flow are discarded (DISABLED_DROP). Every frame
                                            of the flow in flight, and every packet already taken, is given
                                            up (GIVE_UPS) with no SKIP, within one scan of the descriptors.
                                            A frame already being sent is sent whole.
TX_FLOW_ENABLE bit set again                The flow's next DATA is preceded by a SYNC with its sequence,
                                            the flow's next one. Its commit waits until the flow's frames
                                            are given up, however briefly the bit was clear, so the SYNC
                                            moves the receiver past those frames only. An ACK, NAK or
                                            REPLY from before the clear retires or closes nothing sent
                                            after it.
RXFLOW ENABLE cleared with slots held       Later DATA, SYNC and SKIP of the flow are header errors. Held
                                            slots stay, and EXPECTED cannot be rewritten, until the flow
                                            is enabled again and a SYNC, a SKIP or the repair of its gap
                                            frees them.
SRC_MAC or ETHERTYPE written under          A frame built between two writes carries the fields as they are
traffic                                     when its header is built. Change them with CONTROL clear.
==========================================  ================================================================
