=====================================================================
Jota-ERB block specification
=====================================================================

1. Design
=========

Jota-ERB is one port of an Ethernet-encapsulated RapidIO bridge. It
carries RapidIO logical-layer packets over a 2.5 Gb/s Ethernet link with
per-flow sequence numbers, hardware acknowledgment and retransmission,
and in-order delivery at the far end. The chip holds two instances, one
per backhaul link. Each instance is the level ``jota_erb``, placed flat
in IHP SG13G2 at 120 MHz, with about 31,000 instances and ten SRAM
macros. The same netlist and layout are also signed off at a 133 MHz
grade, the level ``jota_erb_133`` (section 2).

The block has four 32-bit AXI4-Stream ports and one AHB-Lite slave:

- ``rio_rx`` takes packets from the RapidIO transport neighbor and
  ``eth_tx`` sends them as DATA frames to the MAC.
- ``eth_rx`` takes frames from the MAC and ``rio_tx`` delivers their
  packets to the RapidIO transport neighbor, in sequence per flow.
- The AHB-Lite slave holds configuration, the two flow tables,
  statistics and the interrupt.

A flow is identified by an 8-bit number, the RapidIO destination ID on
``rio_rx_tdest`` and the flow field of the frame. There are 256 flows.
Every DATA frame is kept in a retransmit window until a cumulative ACK
covers it. A negative acknowledgment (NAK) or a timer expiry replays one
frame. The receiver holds frames that arrive ahead of a gap in a reorder
buffer and releases them once the gap is repaired. SYNC and SKIP frames
realign the two ends after a reset, an enable or a give-up. After a
reset of the receiving end, a RESYNC frame asks the far sender for a
SYNC (section 7.9).

Each direction moves one 32-bit word per core cycle, 3.84 Gb/s against
the 2.5 Gb/s line (section 11).

2. Clocks and modes
===================

The block has five clock inputs. The table gives each clock's source,
period at each grade and relation to the others.

============  ===========================  ==========  ==========  ===================================
Clock         Source                       120 MHz     133 MHz     Relation
============  ===========================  ==========  ==========  ===================================
core_clk      chip clock generator         8.333 ns    7.5 ns      main clock
fab_clk       chip clock generator         16.667 ns   15.0 ns     1:2 of core_clk, edge-aligned at
                                                                   the ports, timed synchronously
eth_rx_clk    recovered by the MAC         12.8 ns     12.8 ns     asynchronous to all others
eth_tx_clk    MAC reference                12.8 ns     12.8 ns     asynchronous to all others
rio_clk       RapidIO PHY                  12.8 ns     12.8 ns     asynchronous to all others
============  ===========================  ==========  ==========  ===================================

The 120 MHz grade is the level ``jota_erb`` and the 133 MHz grade the
level ``jota_erb_133``. Both are one netlist and one layout, signed off
at each grade's periods. The grade changes only the core_clk and
fab_clk periods and what follows from them: the setup uncertainty (3%
of each period, 0.225 ns and 0.45 ns at 133 MHz), the bounds derived
from a period in the constraints, and the minimum reset length in ns
(section 3.2). The port clocks, the shift mode, the port budgets
(section 9), the registers and every target of section 13 are the same
at both grades. Targets counted in core cycles (the cut-through bound,
the throughput) hold at both.

The clocks serve these domains:

- core_clk: the encapsulator, tracker, transmit arbiter, receive parser,
  acknowledgment scheduler, reorder buffer, flow tables, statistics and
  the core sides of the four FIFOs.
- fab_clk: the AHB-Lite slave, configuration registers, interrupt status
  and ``irq``.
- eth_rx_clk, eth_tx_clk and rio_clk: the stream ports, their skid
  buffers or output registers, and their FIFO sides.

The block has two modes. In ``func`` the clocks run as in the table with
``scan_en`` = 0 and ``test_mode`` = 0. In ``shift`` a 40 ns (25 MHz) test
clock drives all five clock ports, with ``scan_en`` = 1 and
``test_mode`` = 1. Every flop is a scan flop in one of 12 chains whose
lengths lie within 10% of each other. doc/plan.rst, section 4, gives the
chain order and the lockup latches.

3. Reset
========

3.1 Reset input and synchronizers
---------------------------------

``rst_n`` is the only reset input. It is asynchronous and active low.
Each of the five clock domains has its own synchronizer
(``u_rst_core``, ``u_rst_fab``, ``u_rst_eth_rx``, ``u_rst_eth_tx``,
``u_rst_rio``). A synchronizer asserts its domain's reset as soon as
``rst_n`` falls, without a clock. It releases the reset through two
flops of its own clock, so a domain leaves reset at the second rising
edge of its clock after ``rst_n`` rises, or at the third when ``rst_n``
rises within the flops' recovery window. The domain's registers take
their first new values at the following edge. With ``test_mode`` = 1
the synchronizers are bypassed and ``rst_n`` drives the domain resets
directly, so the tester controls reset.

Every register that holds control state resets asynchronously. Data
registers whose contents are qualified by a reset valid bit (FIFO
storage, SRAM read registers) have no reset. The SRAM macros are not
reset.

3.2 Minimum length
------------------

``rst_n`` must be low for at least four periods of fab_clk, in either
mode. The table gives the figure at each grade and the rising edges of
a 12.8 ns port clock (eth_rx_clk, eth_tx_clk, rio_clk) that a pulse of
that length holds.

=========  ==========  ========  ===============================  ================
Grade      fab_clk     Minimum   Port clock edges in the pulse    core_clk edges
=========  ==========  ========  ===============================  ================
120 MHz    16.667 ns   66.7 ns   at least 5                       at least 8
133 MHz    15.0 ns     60 ns     at least 4                       at least 8
=========  ==========  ========  ===============================  ================

A pulse of length L holds at least floor(L / T) rising edges of a clock
of period T, whatever its phase. The worst phase puts an edge just
before the fall of ``rst_n``. A 60 ns pulse then holds the edges at
12.8, 25.6, 38.4 and 51.2 ns, and the next comes at 64.0 ns, after the
rise. It holds a fifth edge only when the first comes within 8.8 ns of
the fall. The port domains therefore get one edge fewer at 133 MHz
than at 120 MHz (5 x 12.8 ns = 64.0 ns fits in 66.7 ns).

The table below lists every synchronizer and handshake of the three
78.125 MHz domains, as the RTL builds them, with the rising edges of
its own clock that it needs while ``rst_n`` is low. The FIFO pointer
synchronizers are five ``erb_sync2`` each way in every FIFO (a 16-entry
FIFO has 5-bit pointers).

======================  ========================================  ======================================  ======
Element                 Module and instances                      Cleared by                              Edges
======================  ========================================  ======================================  ======
Reset synchronizer      ``erb_rst_sync`` (two ``erb_sync2``       ``rst_n`` itself at the reset pin of    0
                        flops): ``u_rst_eth_rx``,                 both flops, so the domain reset falls
                        ``u_rst_eth_tx``, ``u_rst_rio``           with ``rst_n``
Port-open synchronizer  ``erb_sync2``: ``u_rio_rx_open_sync``,    the domain reset, at both flops         0
                        ``u_eth_rx_open_sync``
FIFO port side          ``erb_afifo`` binary and published        the domain reset                        0
                        pointers, Gray copy, full or valid
                        flag: write side of ``u_rio_rx_fifo``
                        and ``u_eth_rx_fifo``, read side of
                        ``u_eth_tx_fifo`` and ``u_rio_tx_fifo``
Pointer synchronizers   ``erb_sync2``: ``u_write_to_read`` and    the reset of the clock that samples     0
                        ``u_read_to_write`` of the four FIFOs     each row, the port reset in the port
                                                                  domain and the core reset in core
Skid buffer             ``erb_axis_skid`` valid, ready and data   the domain reset                        0
                        registers: ``u_rio_rx_skid``,
                        ``u_eth_rx_skid``
Output register         ``erb_axis_out`` valid and data           the domain reset                        0
                        registers: ``u_eth_tx_out``,
                        ``u_rio_tx_out``
FIFO storage            ``erb_afifo`` entries and their clock     not cleared: an entry is read only      0
                        gates in ``u_rio_rx_fifo`` and            between the cleared pointers, and a
                        ``u_eth_rx_fifo``                         gate opens only on a push, which the
                                                                  cleared skid buffer does not make
======================  ========================================  ======================================  ======

Every register of these domains that holds control state resets
asynchronously, and each domain reset falls with ``rst_n`` because the
synchronizer's own flops take ``rst_n`` at their reset pins. No element
needs a clock edge while ``rst_n`` is low. A crossing needs none either:
both sides of every FIFO and both rows of its pointer synchronizers are
cleared by the same fall of ``rst_n``, so after it every pointer and
every synchronized Gray code is zero and the FIFO is empty, whatever
word was crossing when the pulse began. The register bridge between
fab_clk and core_clk is cleared in the same way. Its request toggle
(``table_request``, fab_clk) and acknowledge toggle (``table_ack``,
core_clk) both reset to 0, so they are equal and no table access is
open, and so do the ``fab_phase`` toggle and its core_clk copy
``phase_seen``. The four edges of the 133 MHz grade, and the five of the
120 MHz grade, are therefore margin rather than need. A port clock that
stops during the pulse (section 3.3) gives its domain fewer edges, down
to none, and the domain is still cleared.

The length covers these needs instead:

- In ``func`` ``rst_n`` drives only the five synchronizers (their
  flops' reset pins and the test-mode selection). Each domain reset stays low from the fall of ``rst_n``
  until the second or third edge of its clock after the rise, so every
  register sees a reset at least as long as the ``rst_n`` pulse. Both
  minimums far exceed the cells' minimum reset pulse width (under 1 ns
  at the slow corner).
- In ``shift`` (``test_mode`` = 1) ``rst_n`` drives the reset trees
  directly, and 60 ns exceeds every tree's insertion and the cells'
  minimum reset pulse width with margin.

Counted in fab_clk cycles, the rule is the same at both grades.

The bench applies resets of exactly this length at each level's core
period (8.333 ns and 7.5 ns). Its run ``test=reset`` starts from a
random state, stops each port clock at a random point of the pulse and
keeps it stopped across the rise of ``rst_n``, so that its domain is in
reset alone, and sweeps the pulse over consecutive core cycles of
transfers across every clock crossing and the register bridge.
``make reset-random`` stops the port clock before the pulse, so that the
domain gets no edge inside it (tb/README.rst, section 6).

What must be cleared after the release is done by hardware. Both flow
tables are written with zeros in 256 core cycles after the core domain
leaves reset (section 7.7). ``STATUS.INIT_DONE`` then rises.
``rio_rx_tready`` rises at the third rio_clk edge after the transmit
table is cleared, and ``eth_rx_tready`` at the third eth_rx_clk edge
after the receive table is cleared. doc/interface.rst, section 5, gives the
resulting times at the ports.

After reset the transmit side keeps a quiet time of one SYNC resend
period (section 7.4), and every receive flow is unsynchronized until the
far sender's SYNC, for which it asks with RESYNC (sections 7.6 and 7.9).

3.3 Domains in reset
--------------------

No port accepts a transfer while the logic behind it is in reset:

- While the core domain or a port's own domain is in reset, and until
  the flow tables are cleared, ``rio_rx_tready`` and ``eth_rx_tready``
  are low. ``eth_tx_tvalid`` and ``rio_tx_tvalid`` are low while their
  domains are in reset and while their FIFOs are empty.
- While the fab_clk domain is in reset, ``ahb_hreadyout`` is low,
  ``ahb_hresp`` is OKAY and ``irq`` is low. An address phase presented
  then is extended by the bus and taken at the first fab_clk edge after
  the domain leaves reset, so a transfer in the first cycle after reset
  completes correctly.

core_clk and fab_clk come from one generator and are not stopped
separately. A port clock can be stopped during reset, for example the
recovered ``eth_rx_clk`` while the link is down. Its domain then stays
in reset after ``rst_n`` rises until its clock gives two edges, while the
rest of the block runs. This is the only case in which one domain is in
reset alone. Its effect is as follows:

- ``eth_rx_clk`` domain in reset: no frame is received. Descriptors time
  out and are replayed, and past the try limit they are given up
  (section 8).
- ``eth_tx_clk`` domain in reset: the transmit FIFO fills (16 entries),
  the transmit arbiter stalls, and ``rio_rx_tready`` falls once the
  window or the RapidIO receive FIFO is full.
- ``rio_clk`` domain in reset: no packet enters, none is delivered. The
  RapidIO transmit FIFO fills, cut-through stalls, and frames beyond the
  stalled one are dropped under the rule of section 8.4, so
  acknowledgments still reach the tracker.

Both sides of each FIFO are cleared by the same assertion, so a side
that leaves reset late finds the other side's pointer consistent with
its own and the FIFO resumes without loss.

4. Ports
========

Ports are grouped by interface and by the edge of the L-shaped outline
on which they lie. doc/interface.rst, section 2, lists every port with
its direction, width, clock and budget.

========================  ====================  ==========  ============================================
Interface                 Edge                  Clock       Ports
========================  ====================  ==========  ============================================
Clocks, reset, test       north                 (none)      core_clk, fab_clk, eth_rx_clk, eth_tx_clk,
                                                            rio_clk, rst_n, test_mode, scan_en,
                                                            scan_in[11:0], scan_out[11:0]
AHB-Lite slave            north                 fab_clk     ahb_hsel, ahb_haddr[12:0], ahb_htrans[1:0],
                                                            ahb_hwrite, ahb_hsize[2:0], ahb_hwdata[31:0],
                                                            ahb_hready, ahb_hreadyout, ahb_hrdata[31:0],
                                                            ahb_hresp
Interrupt                 north                 fab_clk     irq
Ethernet transmit         west, upper half      eth_tx_clk  eth_tx_tdata[31:0], eth_tx_tkeep[3:0],
(master)                                                    eth_tx_tlast, eth_tx_tvalid, eth_tx_tready
Ethernet receive          west, lower half      eth_rx_clk  eth_rx_tdata[31:0], eth_rx_tkeep[3:0],
(slave)                                                     eth_rx_tlast, eth_rx_tuser, eth_rx_tvalid,
                                                            eth_rx_tready
RapidIO receive (slave)   notch, horizontal     rio_clk     rio_rx_tdata[31:0], rio_rx_tkeep[3:0],
                          inner edge                        rio_rx_tlast, rio_rx_tdest[7:0],
                                                            rio_rx_tvalid, rio_rx_tready
RapidIO transmit          notch, vertical       rio_clk     rio_tx_tdata[31:0], rio_tx_tkeep[3:0],
(master)                  inner edge                        rio_tx_tlast, rio_tx_tuser, rio_tx_tid[7:0],
                                                            rio_tx_tvalid, rio_tx_tready
========================  ====================  ==========  ============================================

The block has 294 signal ports and the supply pins VDD and VSS.
``scan_out`` is tied low in the RTL and
driven by the chains after scan insertion.

5. Frame format
===============

5.1 Byte order
--------------

Bytes are numbered in wire order from 0. Word k of a frame or packet
holds bytes 4k to 4k+3, byte 4k in lane 0 (``tdata[7:0]``, ``tkeep[0]``).
Multi-byte fields are sent most significant byte first. Words are
packed. Only a last word has a partial ``tkeep``, always contiguous from
lane 0.

5.2 Header
----------

Every frame starts with a 22-byte header. The table gives each field.

======  ======  =========================================================
Bytes   Bits    Field
======  ======  =========================================================
0-5     47:0    destination MAC, from the flow's transmit entry bits 47:0
                (byte 0 holds bits 47:40)
6-11    47:0    source MAC, from SRC_MAC_HI and SRC_MAC_LO (byte 6 holds
                bits 47:40)
12-13   15:0    EtherType, from ETHERTYPE (reset 0x88B5)
14      7:4     version, always 1
14      3:0     type (table below)
15      7:0     flow
16-17   15:0    sequence
18-19   15:0    payload length in bytes, 1 to 276 for DATA, 0 otherwise
20-21   15:0    header check
22 on   any     payload, DATA only (length bytes)
======  ======  =========================================================

The frame types are listed below with the meaning of their sequence
field.

=====  ======  ==============================================================
Code   Type    Sequence field
=====  ======  ==============================================================
0      DATA    the frame's own sequence
1      ACK     the highest sequence received in order (expected - 1)
2      NAK     the first missing sequence (expected)
3      SYNC    the sequence the receiver must expect next
4      SKIP    the sender's oldest sequence still tracked (its next
               sequence if none)
5      REPLY   the sequence of the SYNC or SKIP that it answers
6      RESYNC  0, ignored by the receiver of the frame (section 7.9)
=====  ======  ==============================================================

Codes 7 to 15 and versions other than 1 are header errors. ACK, NAK,
REPLY and RESYNC travel from the receiving end of a flow to its sender.

5.3 Header check
----------------

The header check is the ones' complement of the 16-bit ones' complement
sum of the three big-endian words at bytes 14-15, 16-17 and 18-19. A
receiver sums the four words at bytes 14 to 21 in ones' complement
arithmetic and accepts the header when the sum is 0xFFFF. For example,
DATA of flow 5 with sequence 1 and length 256 has the words 0x1005,
0x0001 and 0x0100, whose sum is 0x1106, so the check is 0xEEF9. RESYNC
of flow 5 has the words 0x1605, 0x0000 and 0x0000, so its check is
0xE9FA.

5.4 Frame sizes and payload alignment
-------------------------------------

A DATA frame has ceil((22 + length) / 4) words, at most 75 words for the
largest RapidIO packet of 276 bytes. ACK, NAK, SYNC, SKIP, REPLY and
RESYNC frames have six words, the last with ``tkeep`` = 0011. The block
never pads. The MAC pads short frames, so a received frame can be longer
than its length field gives, and the words beyond it are ignored.

Payload byte i is frame byte 22 + i. RapidIO word j, lane b, is payload
byte 4j + b. The payload therefore starts in lanes 2 and 3 of frame
word 5, and both directions realign it by two lanes.

6. Register map
===============

The AHB-Lite slave decodes ``ahb_haddr[12:0]``. Every access is a
32-bit word. The map is summarized below. doc/interface.rst, section 4,
gives every field, its access and its reset value.

==============  ===============  ====  ================================================
Address         Name             Acc.  Content
==============  ===============  ====  ================================================
0x000           ID               RO    0x4A450002 (version 2; 0x4A450001 in 1.0, 1.1)
0x004           CONTROL          RW    TX_ENABLE, RX_ENABLE
0x008           STATUS           RO    INIT_DONE
0x00C           ETHERTYPE        RW    EtherType of every frame
0x010, 0x014    SRC_MAC_LO, _HI  RW    this port's MAC address
0x018           ACK_CONFIG       RW    ACK threshold and holdoff
0x01C           TIMER_CONFIG     RW    tick prescaler, timeout, try limit, SYNC retry
0x020           IRQ_STATUS       W1C   interrupt causes, bit 6 RESYNC from version 2
0x024           IRQ_ENABLE       RW    interrupt mask
0x028, 0x02C    STAGE_LO, _HI    RW    staging register for flow entries
0x030-0x04C     TX_FLOW_ENABLE   RW    one enable bit per transmit flow
0x080-0x0C4     STAT 0 to 17     RO    32-bit saturating counters
0x800-0xFFC     TXFLOW 0 to 255  RW    transmit flow table, 8 bytes per entry
0x1000-0x17FC   RXFLOW 0 to 255  RW    receive flow table, 8 bytes per entry
==============  ===============  ====  ================================================

7. Units
========

7.1 Stream ports and FIFOs
--------------------------

Every stream port runs at one word per cycle of its clock. Every output
comes from a flop, and no combinational path runs from an input to an
output. A slave port (``rio_rx``, ``eth_rx``) has a two-entry skid buffer
with a registered ``tready``. A master port (``eth_tx``, ``rio_tx``) has
an output register that loads on the raw ``tready``.

Each stream port crosses into core_clk through an asynchronous FIFO of
16 entries with Gray pointers (``u_rio_rx_fifo``, ``u_eth_rx_fifo``,
``u_eth_tx_fifo``, ``u_rio_tx_fifo``). The write side of
``u_rio_tx_fifo`` can hold one entry unpublished. The receive path uses
this to keep a cut-through packet's last word until the frame's status
is known, and then publishes it with ``tuser`` set or clear.

7.2 Encapsulator (u_encap)
--------------------------

The encapsulator stores each packet in the retransmit window before it
is sent, because the header's length and check are known only at
``tlast``. For each packet from ``u_rio_rx_fifo`` it does the following:

1. It takes the first word only when the tracker reports 75 free words
   of window and a free descriptor. The packet is enabled if
   CONTROL.TX_ENABLE and the flow's TX_FLOW_ENABLE bit are set at that
   word. A disabled packet is consumed at full rate and discarded
   (IRQ_STATUS bit 5).
2. It reads the transmit flow entry at ``tdest`` (destination MAC and
   next sequence) and locks the entry until its write-back.
3. It writes the payload, realigned by two lanes, behind six header
   words, with byte masks for the split lanes.
4. At ``tlast`` it writes the 22-byte header in seven cycles and commits
   the frame to the tracker, which takes only the words the frame uses.
   Only then is the incremented next sequence written back. The
   write-back is granted before the next packet's lookup, so a
   following packet of the same flow reads the new value.

A packet longer than 276 bytes (a 70th word) is dropped at ``tlast``
(OVERSIZE_DROPS, IRQ_STATUS bit 3). Nothing was committed for it, so it
uses no descriptor, no window space and no sequence number. A 256-byte
packet takes 71 cycles, 64 for the payload and 7 for the header, and
becomes a 70-word frame.

7.3 Retransmit tracker (u_retx)
-------------------------------

The tracker holds ``N_TRACK`` descriptors (16, section 12). Each holds
the frame's flow, sequence, window start and length, and its state:
valid, unsent, held (first send waits for a REPLY), sync held (replays
wait too), try count and timer. Descriptors and window space are used
in ring order. A commit takes the frame's actual length from the
window, so the unused part of the 75-word reservation is never claimed.
Space is freed from the oldest descriptor once it is retired and no
read of its frame is open, so a descriptor retired out of order frees
its space only when every older one is freed.

The tracker acts on these events:

- ACK (f, a) retires, in the cycle after it reaches the tracker, every
  valid, sent descriptor of flow f whose sequence s satisfies
  (a - s) mod 2^16 < 2^15.
- NAK (f, s) requests a replay of the sent descriptor of flow f with
  sequence s, if there is one.
- A sent frame's timer starts when the arbiter takes the frame and
  expires at the TIMEOUT-th tick after that. At the take, at most 31
  words of earlier frames can still wait for ``eth_tx`` ahead of it: 6
  of the frame being issued (section 7.5), 8 in the arbiter's read
  pipeline and queue, 16 in ``u_eth_tx_fifo`` and 1 in the port's output
  register. A scan that visits one descriptor per cycle then requests
  its replay (TIMEOUTS).
- The try count holds the first send and every timeout. NAK replays do
  not count, so a frame lost again and again under NAKs is not given up
  early. An expired descriptor whose try count has reached TRY_LIMIT is
  given up instead of replayed. It is retired and counted (TIMEOUTS,
  GIVE_UPS, IRQ_STATUS bit 0), and its flow gets a SKIP (section 7.4).
  Without NAKs a frame is therefore sent TRY_LIMIT times.
- A descriptor whose flow's TX_FLOW_ENABLE bit has been cleared, or
  whose flow took a RESYNC (section 7.9), since its commit is given up
  when the scan visits it, with no SKIP (section 7.4). It is retired and counted (GIVE_UPS, IRQ_STATUS
  bit 0), but not in TIMEOUTS.

Replays go before new frames. New frames leave in ring order, skipping
those held behind their flow's SYNC or SKIP, so the frames of one flow
leave in sequence order. A tick is one pulse every PRESCALE core
cycles. The tracker generates it and the acknowledgment scheduler uses
it too.

7.4 SYNC and SKIP
-----------------

The tracker keeps a table of 8 entries, at most one per flow, for SYNC
and SKIP frames that await a REPLY. An entry holds flow, kind, the
sequence sent, the highest sequence given up, the flow's next sequence
and a retry timer. Its frame is sent and resent every 16 x SYNC_RETRY
ticks until a REPLY that closes it arrives. The resend period counts
from the arbiter's take of a copy.

- SYNC. A flow is unsynchronized after reset, while its
  TX_FLOW_ENABLE bit is clear, and after a RESYNC (section 7.9). Its
  next committed DATA opens a SYNC entry carrying that DATA's sequence.
  A SYNC opened for a flow that still has an open entry replaces that
  entry. The commit waits while the table is full and while the flow
  still has a valid descriptor. While the SYNC entry is open, no DATA of
  the flow is sent, new or replayed, and ACK and NAK frames of the flow are ignored.
  A REPLY with the same flow and sequence closes the entry. Held DATA
  cannot reach the receiver before a SYNC copy that would move it back,
  so no packet is delivered twice, and no DATA is retired by an
  acknowledgment meant for an older sequence. The cost is one round
  trip for the first frame after reset or enable.
- SKIP. A give-up needs the receiver to move past the lost frame. The
  flow stays synchronized. If it has an open entry, that entry takes the
  new sequence and keeps its kind and its resend time, so that its next
  copy leaves one resend period after the last; otherwise the flow gets
  a SKIP entry, whose first copy is sent at once.
  Each SKIP frame carries the flow's oldest sequence still tracked at
  the time it is sent (its next sequence if none). A REPLY closes the
  SKIP only if it echoes the oldest tracked sequence as it stands on
  arrival and that sequence lies past every sequence given up.
  Otherwise the SKIP is resent one period later. While the SKIP is
  open, new DATA of the flow is held, replays are sent, and ACK and NAK
  of the flow are honoured. The receiver moves its expected sequence
  forward to the SKIP's sequence, never back, so only the frames given
  up are lost. Because new DATA waits for each SKIP's REPLY, the
  sender's next sequence stays within ``N_TRACK`` plus the frames in
  flight of the receiver's expected sequence, far inside the 2^15
  window. A give-up that needs a new entry while the table is full
  waits for a later scan.
- Quiet time after reset. For one SYNC resend period after reset
  (16 x SYNC_RETRY ticks from the first cycle after reset, 3,200 core
  cycles or 26.7 µs at the reset values) no SYNC or SKIP is offered,
  and every received ACK, NAK, REPLY and RESYNC is dropped. The ticks
  are counted from reset and compared with 16 x the SYNC_RETRY value of
  each tick, so a value written during the quiet time sets its length.
  A value written after it has ended does not reopen it. Commits are
  accepted, and their DATA waits behind the SYNC. An answer to a frame
  sent before the reset therefore cannot close or retire anything
  opened after it, provided that the link's round trip, the far end's
  control-frame queue included, is shorter than the quiet time
  (doc/integration.rst, section 7).

- Disable. Clearing a flow's TX_FLOW_ENABLE bit gives up its frames in
  flight. Every valid descriptor of the flow, and every one committed
  while the bit is clear, is given up when the timeout scan visits it,
  within one scan round (``N_TRACK`` core cycles, longer only while
  give-ups or SKIP refreshes of other flows run). Until the scan
  reaches a descriptor, it can still be sent, new or replayed. Such a
  frame counts in GIVE_UPS and may be delivered. Each is counted
  (GIVE_UPS, IRQ_STATUS bit 0), its descriptor and window space are
  freed as after an ACK, and no SKIP is opened for it. A frame already
  being read out is sent whole. The flow is unsynchronized, so its
  next committed DATA opens a SYNC with the flow's next sequence, and
  that commit waits until the flow has no valid descriptor. The SYNC
  therefore never moves the receiver past a frame that is still
  tracked, however briefly the bit was clear. An ACK, NAK or REPLY
  from before the disable retires or closes nothing opened after it,
  because the sequence runs on: such an ACK covers only sequences
  before the SYNC's, a NAK names a sequence no descriptor holds, and a
  REPLY carries an older sequence than the SYNC's, or, for a SKIP
  refreshed to the next sequence, one that the receiver has already
  reached. No quiet time is needed, unlike after reset.

Giving the frames up at the disable, rather than letting the new SYNC
wait until they drain, follows from these rules:

- A disabled flow's new packets are already discarded (section 7.2),
  and a disabled flow now holds no descriptor and no window space
  either, so software can rewrite the next sequence right after the
  disable under the ownership rule of section 7.7.
- Descriptors and window space are shared by all flows in ring order.
  Frames that wait to drain keep them until an ACK or the try limit
  (TRY_LIMIT x TIMEOUT ticks, 16,000 core cycles at the reset values),
  and the encapsulator, which commits in order, would hold every
  flow's packets behind the waiting SYNC.
- The SYNC with the next sequence already moves the receiver past every
  frame given up, so a SKIP would add nothing. The losses are counted
  like those of the try limit, and the receiver counts the frames it
  skipped (SYNC_SKIPPED).

A RESYNC from the far end gives up the flow's frames in the same way as
a disable, leaves the flow unsynchronized, so that its next DATA opens a
SYNC, and removes the flow's SKIP entry (section 7.9).

7.5 Transmit arbiter (u_txsend)
-------------------------------

The arbiter sends whole frames into ``u_eth_tx_fifo`` in this priority
order: ACK, NAK, REPLY and RESYNC from the acknowledgment scheduler, then SYNC
and SKIP from the tracker, then replays, then new DATA. DATA frames are
read from the window on its port B at one word per cycle while the
encapsulator writes the next packet on port A. Control frames are built
from registers, with the destination MAC of the flow's transmit entry.
The next frame is chosen when six or fewer words of the current one
remain, so a control request that arrives during a long frame goes
first. Frames follow each other without a gap, and ``eth_tx_tvalid``
never falls inside a frame while eth_tx_clk is slower than core_clk.

7.6 Receive parser, acknowledgment scheduler and reorder buffer
---------------------------------------------------------------

The parser pops each frame from ``u_eth_rx_fifo``. While
CONTROL.RX_ENABLE is 0 at a frame's first word, the frame is popped and
dropped with no count but RX_WORDS. Otherwise the frame is accepted only
when all of these hold:

- the destination MAC equals SRC_MAC;
- the EtherType equals ETHERTYPE;
- the version is 1 and the type is 0 to 6;
- the header check passes;
- for DATA, SYNC and SKIP, the flow's receive entry has ENABLE (bit 48)
  set (ACK, NAK, REPLY and RESYNC serve this port's transmit flows and
  are accepted whatever the receive enable);
- for DATA, the length is 1 to 276 and the frame holds at least
  22 + length bytes, and for other types the length is 0. The byte
  count is 4 per word less the lanes left clear in the last word's
  ``eth_rx_tkeep``.

A frame that fails a check is dropped and counted (HEADER_ERRORS,
IRQ_STATUS bit 1) with no acknowledgment. A frame that ends with
``eth_rx_tuser`` = 1 is dropped and counted (FRAME_ERRORS, IRQ_STATUS
bit 4). A frame that fails a check and ends with ``eth_rx_tuser`` = 1
counts only in FRAME_ERRORS. The length field gives the payload, and
words beyond it (MAC padding) are dropped.

The receive entry holds the flow's expected sequence e (bits 15:0), a
flag that a NAK for e has been scheduled (bit 16) and SYNCED (bit 17),
which says that e is valid. On an unsynchronized flow bit 16 records
instead that a RESYNC has been scheduled. The table clear after reset
leaves every flow unsynchronized. An accepted frame is classified once, by the first
rule that matches, with ahead meaning (s - e) mod 2^16 in 1 to
2^15 - 1 and behind meaning 2^15 or more:

- DATA of an unsynchronized flow is dropped without an ACK or NAK and
  counted in DUPLICATES. If bit 16 is clear, it schedules a RESYNC and
  sets the bit (section 7.9).
- DATA that a slot already holds, or behind e, is a duplicate. It is
  dropped, counted (DUPLICATES) and acknowledged at once.
- DATA with sequence e, while the flow has no release pending and the
  RapidIO FIFO's write side has no owner, is cut through to
  ``u_rio_tx_fifo`` and e advances at the frame's end.
- Other DATA is written to a free reorder slot, and its flow becomes
  release-pending. With no slot free it is dropped (SLOT_DROPS,
  IRQ_STATUS bit 2). Either way, DATA ahead of e schedules one NAK for e
  per gap (GAPS), and none while the flow is release-pending.
- ACK, NAK, REPLY and RESYNC go to the tracker.
- SYNC sets e to its sequence and SYNCED, clears bit 16, frees every
  slot of the flow, counts the forward distance (SYNC_SKIPPED, 0 on an
  unsynchronized flow), cancels a RESYNC that the flow still owes and is
  answered by a REPLY.
- SKIP on a synchronized flow sets e to its sequence only if that is
  ahead. It frees the slots behind the new e, reruns the reorder
  compare, counts the forward distance and is answered by a REPLY.
- SKIP on an unsynchronized flow is dropped without a REPLY, counts
  nothing and schedules a RESYNC (section 7.9).

The parser decides on the flow's newest e: a release that moves e
between the table read and the decision is forwarded to it, so a
replayed frame is never cut through twice or written to a freed slot.

The acknowledgment scheduler holds 16 entries, one per flow, each owing
any of an ACK, a NAK, a REPLY and a RESYNC. A flow's ACK is due after
THRESHOLD in-order frames, counted from cut-through and release, or
HOLDOFF ticks after the first of them, and a duplicate makes it due at
once. NAK, REPLY and RESYNC are due at once. Due entries are served in
round-robin order, REPLY before RESYNC before NAK before ACK. A REPLY
request clears a RESYNC that the entry owes. An ACK carries e - 1, read
from the receive table when the frame is built; a flow that reads
SYNCED = 0 then sends no ACK, since a commit wrote its e (ports and
registers, section 6.5).

When all 16 entries are in use, a request for a flow with no entry makes
every queued ACK due. An ACK request is dropped. A NAK, REPLY or RESYNC
request takes over an entry that owes only an ACK and is not the
sender's next pick, dropping that ACK, or is dropped when there is none
(receive side specification, section 6).
The scheduler takes every request in its cycle, so the receive
direction never waits for ``eth_tx``. Each dropped request is recovered
as the same control frame lost on the link is: by the flow's next frame,
the far sender's timeout, or its next SYNC or SKIP copy.

The reorder buffer has ``N_TRACK`` slots of 72 words each. Each slot is
tagged valid, open, check, flow, sequence and length. A release engine
takes one flow at a time, reads its e, and compares all tags against
(f, e) at once. A match is released to the RapidIO FIFO at one word per
cycle, e advances and the compare repeats. A miss ends the flow's
release. The compare reruns after every good slot write and every
change of e. A flow stays release-pending while it has a slot that
waits for a compare, an open slot write, or the engine's work. Every
change of e frees the flow's slots that lie behind the new e, so no
stale slot survives a sequence wrap. One multiplexer feeds
``u_rio_tx_fifo`` and changes owner only between packets.

7.7 Flow tables (u_txflow, u_rxflow)
------------------------------------

Each table is one single-port 256x64 SRAM. ``u_txflow`` serves the
encapsulator first, then the tracker, then the registers. ``u_rxflow``
serves the parser first, then the acknowledgment scheduler, then the
registers. Each field is owned either by software or by the unit:

- Transmit entry: bits 47:0 destination MAC (software), 63:48 next
  sequence (unit).
- Receive entry: bits 15:0 expected sequence, bit 16 NAK scheduled and
  bit 17 SYNCED (unit), bits 47:18 reserved (unit, never written), bit
  48 ENABLE (software), bits 63:49 reserved (software, stored).

A unit writes only its own fields, through the macro's bit mask.
Software writes a whole entry in one cycle from the staging register. A
commit always writes the software fields. It writes the unit fields
only while the flow is disabled and has nothing in flight (no valid
descriptor for a transmit entry, no reorder slot for a receive entry).
Otherwise they keep their values, so a commit never rolls back a live
sequence. A commit waits while a unit holds a read-modify-write of the
same entry open, and is itself a read-modify-write that holds off the
units' requests for that entry until its write.

The register port waits for the table at most 32 core cycles in one
access, for its read and a commit's write together. Then it goes ahead
of both units, and a commit issued while a unit holds or requests the
entry writes the software fields alone and holds no unit off. No unit
writes a software field, so nothing of the commit is lost. A flow-table
read therefore ends within 20 wait states and a commit within 21
(ports and registers, section 4.1).

After reset both tables are cleared in 256 core cycles, and
STATUS.INIT_DONE rises.

7.8 Registers and statistics (u_regs)
-------------------------------------

The AHB-Lite slave runs on fab_clk. Configuration is held in fab_clk
flops and read by core_clk logic over the synchronous 1:2 crossing. The
18 statistics counters are 32 bits wide, count in core_clk and saturate
at 0xFFFFFFFF. doc/interface.rst, section 4, defines each counter, the
interrupt and the order of colliding requests.

7.9 Resynchronization after a reset of the receiving end
--------------------------------------------------------

This section is the rule for design review item O-2. It replaces the
earlier rule, under which an unsynchronized receive flow took a SKIP as
a SYNC.

7.9.1 Case
^^^^^^^^^^

A reset of the receiving end clears its receive flow table, so every
receive flow loses its expected sequence. The far sender still tracks
every frame that no ACK has covered, and some of these can have been
delivered just before the reset while their ACK was lost in it. A SKIP
carries the sender's oldest tracked sequence. Taken as a SYNC, it moves
the receiver back onto a packet already delivered, and the packet's
replay is delivered a second time.

7.9.2 Rule
^^^^^^^^^^

RapidIO logical-layer requests are not idempotent, and the logical
layer's response time-out recovers a lost request. A packet lost and
counted is therefore preferred to a packet delivered twice. After a
reset of the receiving end, the frames that the far sender tracks for a
flow are given up and counted, and the flow restarts with a SYNC
that carries the far sender's next sequence:

#. An unsynchronized receive flow takes only a SYNC. It drops DATA and
   SKIP, and sends no ACK, NAK or REPLY for them.
#. It asks the far sender for a SYNC with a RESYNC frame of the flow.
#. The sender gives up every frame of the flow that it tracks and leaves
   the flow unsynchronized. The flow's next DATA then opens a SYNC with
   that DATA's sequence (section 7.4).
#. The receiver takes the SYNC as any SYNC and answers it with a REPLY.

7.9.3 RESYNC frame
^^^^^^^^^^^^^^^^^^

RESYNC is frame type 6. It has the header of section 5.2 with the flow
in byte 15, sequence 0, length 0 and the header check of section 5.3,
and six words like every control frame. The receiver of a RESYNC
ignores its sequence field. RESYNC travels from the receiving end of a
flow to its sender, like ACK, NAK and REPLY, and is accepted whatever
the flow's receive ENABLE bit is.

7.9.4 Receiving end
^^^^^^^^^^^^^^^^^^^

A receive flow is unsynchronized after the table clear that follows
reset, and after a software commit that writes SYNCED = 0. On such a
flow:

- DATA is dropped and counted in DUPLICATES. If the entry's bit 16 is
  clear, the frame schedules a RESYNC and sets the bit. Later DATA
  schedules none.
- SKIP is dropped without a REPLY and counts nothing. Every SKIP
  schedules a RESYNC, whatever bit 16 is.
- SYNC sets e, SYNCED = 1 and bit 16 = 0, and cancels a RESYNC that the
  flow still owes in the acknowledgment scheduler.
- An ACK that the flow still owes is dropped when the scheduler builds
  it (section 7.6).

The acknowledgment scheduler treats a RESYNC as it treats a NAK or a
REPLY. It is due at once. A request for a queued flow merges into the
flow's entry, so a flow owes at most one RESYNC at a time. Within an
entry REPLY goes first, then RESYNC. A RESYNC request that finds all 16
entries in use takes over an entry that owes only an ACK and is not the
sender's next pick, or is dropped when there is none (section 7.6). A dropped RESYNC is recovered as a
lost one is.

The rate of RESYNC frames is bounded without a timer. A flow sends at
most one for its first DATA after the reset and at most one for each
copy of a SKIP. Requests of a flow merge while one is owed, so copies
that arrive close together can give a single RESYNC. The far sender
sends a SKIP copy at most once per resend period of 16 x SYNC_RETRY of
its ticks, so RESYNC frames come no faster than that. The receive side
has no quiet time and sends RESYNC from the first frame after reset.

A lost RESYNC is not repeated by later DATA, since bit 16 is set. The
far sender's replays reach the try limit, and its SKIP then draws the
next RESYNC, after TRY_LIMIT x TIMEOUT ticks (16,000 core cycles at the
reset values), and one more every SKIP resend period (3,200 core
cycles). The flow recovers from a lost RESYNC within about 19,200 core
cycles plus a round trip.

7.9.5 Sending end
^^^^^^^^^^^^^^^^^

The tracker takes a received RESYNC (f) as follows:

- In the quiet time after reset (section 7.4) it is dropped, as ACK, NAK
  and REPLY are.
- If flow f has an open SYNC entry, it is ignored. DATA of the flow
  waits behind the SYNC, so no frame of the flow on the link could be
  delivered before it.
- Otherwise the flow's SKIP entry, if one is open, is removed. This
  holds for an unsynchronized flow too (while its TX_FLOW_ENABLE bit is
  clear), because the far end never answers that SKIP, and the flow's
  next SYNC moves the far end past the frames given up.
- If flow f is also synchronized, none of its descriptors, sent or held,
  is sent again from the cycle after the RESYNC, except a frame whose
  read from the window has already started, which is sent whole. The
  timeout scan gives each one up when it visits it, so all are given up
  within one scan round (``N_TRACK`` core cycles, longer only while a
  give-up or SKIP refresh of another flow runs), and ACK and NAK no
  longer touch them. Each is retired and counted once in GIVE_UPS and
  sets IRQ_STATUS bit 0. TIMEOUTS does not count them, and a RESYNC that
  finds no descriptor counts nothing. The flow becomes unsynchronized
  and keeps its next sequence.
- An unsynchronized flow (after reset, while its TX_FLOW_ENABLE bit is
  clear, or after an earlier RESYNC and before its next commit) loses
  nothing else. Such a flow has no frame on the link that could be
  delivered before its SYNC.

The flow's next committed DATA opens a SYNC entry with that DATA's
sequence, under the rules of section 7.4: the commit waits while the
SYNC table is full, and no DATA of the flow is sent until the REPLY.
A RESYNC needs no SYNC table entry of its own. It gives up the flow's
frames in the same way as clearing the flow's TX_FLOW_ENABLE bit, but it
leaves the bit set.

A packet counted in GIVE_UPS at a RESYNC may have been delivered before
the reset of the far end. It is never delivered after it.

7.9.6 Why no packet is delivered twice
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each direction of the link keeps frame order. The points below follow:

- Every frame given up at the RESYNC left the sender before the SYNC.
  It reaches the receiver ahead of the SYNC, while the flow is
  unsynchronized, and is dropped. A copy that arrives later lies behind
  e and is dropped as a duplicate.
- The SYNC carries a sequence that the sender has never sent before the
  RESYNC, so it never moves the receiver onto a delivered packet.
- DATA of the flow waits behind the SYNC until its REPLY, so no SYNC
  copy can move the receiver back after DATA (protocol model finding
  F1).
- A RESYNC sent before the receiver took the SYNC reaches the sender
  ahead of the REPLY, while the SYNC entry is open or the flow is
  unsynchronized, and is ignored. The SYNC cancels a RESYNC still owed,
  so none follows the REPLY. A late RESYNC would in any case cost
  frames, never a duplicate.
- A REPLY that the receiver sent before its reset reaches the sender
  ahead of every RESYNC, so it cannot close the SYNC opened after it.
  RESYNC, like ACK, NAK and REPLY, is dropped in the sender's own quiet
  time after reset (finding F3).
- After the REPLY the receiver's e equals the sender's next sequence, so
  the bound on their distance of section 7.4 holds (finding F2). The
  SKIP entry is removed, and no REPLY to an old SKIP can close anything
  (finding F4).

The protocol model checks the rule (run
``link_receiver_reset_unsynchronized``, with resets of both ends in run
``link_resets``), and the rule before the fix fails there (run
``link_receiver_reset_skip``, spec/protocol_model.rst, section 4.8).

7.9.7 Cost
^^^^^^^^^^

After a reset of the receiving end, each flow that sends again loses the
frames that its sender tracks when the RESYNC arrives. When the sender
tracks frames at the reset, these include the first DATA sent after it.
Nothing is lost when the flow had its SYNC open at the reset, since the
receiver takes the next SYNC copy, or when only the sending end resets.
The losses are counted at the sender in GIVE_UPS, and every copy dropped
at the receiver counts in its DUPLICATES. The RapidIO logical layer
recovers the requests by its response time-out.

GIVE_UPS at a RESYNC can exceed the packets lost. The packets lost are
at most the frames given up, and the difference is the packets that
were delivered before the reset and whose ACK was lost. No counter
separates the two.

8. Limits and errors
====================

8.1 Transmit side
-----------------

The table gives the behaviour at each transmit limit.

===============================  ================================================  =====================
Condition                        Behaviour                                         Count, interrupt
===============================  ================================================  =====================
No free descriptor               encapsulator waits, ``rio_rx`` backs up            none
Window space under 75 words      encapsulator waits                                none
SYNC table full                  a commit or give-up that needs an entry waits     none
Packet over 276 bytes            dropped, nothing committed, no sequence used      OVERSIZE_DROPS, bit 3
Flow or TX_ENABLE disabled       packet discarded                                  bit 5
NAK for a sequence not held      ignored                                           RX_NAKS
ACK or NAK during a SYNC entry   ignored                                           RX_ACKS or RX_NAKS
DATA during a SYNC entry         new and replayed DATA held until the REPLY        none
New DATA during a SKIP entry     held until the REPLY, replays sent                none
Timer expiry                     frame replayed                                    TIMEOUTS, RETRANSMITS
Try count reaches TRY_LIMIT      descriptor retired, SKIP entry                    GIVE_UPS, bit 0
TX_FLOW_ENABLE bit cleared       the flow's descriptors retired, no SKIP           GIVE_UPS, bit 0
SYNC commit, flow still tracked  the commit waits for the give-ups                 none
RESYNC, flow synchronized        every descriptor of the flow given up within a    GIVE_UPS, bit 0;
                                 scan round, SKIP entry removed, flow              bit 6 (version 2),
                                 unsynchronized                                    also with none given up
RESYNC during a SYNC entry       ignored                                           none
RESYNC, flow unsynchronized      SKIP entry removed if one is open                 none
Quiet time after reset           no SYNC or SKIP sent, ACK, NAK, REPLY and RESYNC  RX_ACKS or RX_NAKS
                                 dropped                                           (none for RESYNC)
Sequence wrap                    modular compare over 2^16, window 2^15            none
Ethernet transmit FIFO full      words wait in the arbiter, frames stay whole      none
RapidIO receive FIFO full        ``rio_rx_tready`` falls                            none
===============================  ================================================  =====================

8.2 Receive side
----------------

The table gives the behaviour at each receive limit.

===============================  ================================================  =====================
Condition                        Behaviour                                         Count, interrupt
===============================  ================================================  =====================
Header check or field fails      frame dropped, no acknowledgment                  HEADER_ERRORS, bit 1
DATA shorter than its length     frame dropped, no acknowledgment                  HEADER_ERRORS, bit 1
DATA, flow unsynchronized        dropped, no acknowledgment, RESYNC if bit 16      DUPLICATES
                                 clear
SKIP, flow unsynchronized        dropped, no REPLY, RESYNC                         none
``eth_rx_tuser`` = 1             frame dropped                                     FRAME_ERRORS, bit 4
Lost DATA (gap)                  later frames go to slots, NAK once per gap        GAPS
Duplicate DATA                   dropped, acknowledged again                       DUPLICATES
All slots full                   frame dropped, sender recovers by NAK or timeout  SLOT_DROPS, bit 2
ACK queue full, ACK owed         request dropped, queued ACKs made due             none
ACK queue full, NAK, REPLY or    queued ACKs made due, the request takes over an   none
RESYNC                           entry that owes only an ACK and is not the
                                 sender's next pick, whose ACK is dropped, or
                                 is dropped when there is none
CONTROL.RX_ENABLE = 0            frame popped and dropped                          RX_WORDS only
Frame ends inside the header     frame dropped                                     HEADER_ERRORS, bit 1
Sequence wrap                    stale slots freed at every change of e            none
RapidIO transmit FIFO full       cut-through and release wait (section 8.4)        none
Ethernet receive FIFO full       ``eth_rx_tready`` falls                            none
SYNC                             e set, slots freed, REPLY                          SYNC_SKIPPED
SKIP                             e moved forward only, slots behind freed, REPLY   SYNC_SKIPPED
===============================  ================================================  =====================

8.3 Errors during cut-through
-----------------------------

A cut-through frame's last RapidIO word is held unpublished until the
frame ends. If the frame ends with ``eth_rx_tuser`` = 1, the word is
published with ``rio_tx_tuser`` = 1 (discard) and e does not advance.
The sender's replay then delivers the packet again.

8.4 RapidIO backpressure
------------------------

If a cut-through stalls on a full RapidIO FIFO while the Ethernet
receive FIFO is also full, the rest of the frame is dropped. The held
last word is published with ``rio_tx_tuser`` = 1, e does not advance, and
parsing continues. The frame counts only in RX_WORDS, whatever its
``eth_rx_tuser``, and the sender recovers it through the next NAK or
its timeout. ACK and NAK frames behind it therefore keep reaching the
tracker however long ``rio_tx_tready`` stays low, and the transmit
direction cannot deadlock on the receive direction.

8.5 Register writes under traffic
---------------------------------

Configuration registers take effect in core_clk one core cycle after
the write's data phase. A frame's header fields are read when its
header is built, so a frame built between the writes of SRC_MAC_LO and
SRC_MAC_HI carries half of each. Software changes ETHERTYPE and SRC_MAC
only with CONTROL.TX_ENABLE and RX_ENABLE clear. Flow-table commits
follow the ownership rule of section 7.7 at any time.

9. Port timing
==============

Port budgets count from the clock edge at the clock pin. The table
gives them for both modes. They are the same at both grades, so the
AHB-Lite inputs keep 9.2 ns and the outputs 8.3 ns of a 15.0 ns fab_clk
period at 133 MHz, and the block keeps the same neighbors at either
grade.

=====================  ===========  ================  ================  ============
Interface              Clock        Input valid       Output required   Hold
=====================  ===========  ================  ================  ============
Ethernet streams       eth_*_clk    5.8 ns after      5.8 ns before     in 0.4 ns,
                                    the edge          the next edge     out 0.3 ns
RapidIO streams        rio_clk      4.5 ns after      4.5 ns before     in 0.4 ns,
                                                      the next edge     out 0.3 ns
AHB-Lite, irq, reset,  fab_clk      9.2 ns after      8.3 ns before     in 0.4 ns,
scan                                                  the next edge     out 0.3 ns
=====================  ===========  ================  ================  ============

Inputs are driven by ``sg13g2_buf_4`` and clock ports by ``sg13g2_buf_8``.
Every output drives 20 fF. doc/plan.rst, section 5, derives the internal
margins that follow from these budgets.

10. Floorplan and power assumptions
===================================

The outline is an L. The south-east quarter of its bounding box belongs
to the RapidIO PCS, which must touch the SerDes at the die edge, and is
cut out of the block. The bounding box is 2,405.76 x 2,593.08 µm, sized
for 52% utilization, and the floorplan measures 51.9% (run
pd_port_buffers). The outline is fixed at RTL freeze. The transmit
direction runs east to west along the north arm and the receive
direction west to east along the west arm. The retransmit window sits
in the north-east quadrant, the reorder buffer in the south-west, and
the flow tables, registers and Ethernet FIFOs in the north-west, with
both flow tables against the north-east quadrant. doc/plan.rst, section
2, derives the outline and places the macros.

Signals route on Metal1 to Metal5. The block's grid uses Metal1 rails
and TopMetal1 vertical straps, which are the block's supply pins, with
Metal5 straps across the SRAMs only (doc/plan.rst, section 3). TopMetal2 belongs to the chip. For
static IR the chip is assumed to run TopMetal2 straps east to west, 10
µm wide, with one VDD and one VSS strap in every 100 µm of height. The block is fed
only where such a strap crosses one of its TopMetal1 pins of the same
net. The static drop is judged from those crossings against 3% per
rail.

11. Throughput and latency
==========================

11.1 Throughput
---------------

Each direction moves one 32-bit word per core cycle, 3.84 Gb/s. Each
stream port moves one word per cycle of its 78.125 MHz clock, 2.5 Gb/s,
equal to the line. The core therefore never limits the line. The margin
of 1.34 Gb/s per direction is what lets a repaired gap drain from the
reorder buffer while new frames continue to arrive, and what lets
replays and control frames share the transmit direction with new data.

The bench run ``test=saturate`` measures it with the four port clocks at
4 ns, so that the core is the slowest part. It sends back-to-back
packets of 256 bytes both ways (70-word frames) on four flows in turn,
with acknowledgments looped back and THRESHOLD 2, so that an ACK is due
every 8 frames, inside the 16 descriptors. It prints
``FIGURE eth_words_per_kcycle N``, the lower of words sent on
``eth_tx`` and words accepted on ``eth_rx`` per 1000 core cycles over
at least 4,000 steady core cycles. The target is at least 950. The
encapsulator needs 71 cycles for a 70-word frame, so the transmit
direction's own ceiling for this traffic is 986. The run measures 951
on the RTL.

11.2 Cut-through latency
------------------------

The first RapidIO word of an in-order DATA frame reaches the write side
of ``u_rio_tx_fifo`` at most 13 core cycles after the frame's first word
leaves ``u_eth_rx_fifo``. The bound holds for every cut-through frame and
is checked by an assertion in the parser on every bench run. A frame
that finds a release holding the RapidIO FIFO's write side takes the
slot path instead (section 7.6), and the bound does not apply to it.

The table derives the path's latency, counting core cycles from the
pop of frame word 0 at edge 0, with the whole frame already in
``u_eth_rx_fifo``. spec/rx_side.rst gives the parser's pipeline in full.

=====  =====================================================================
Edge   Step
=====  =====================================================================
0      word 0 popped
3      word 3 popped, flow (byte 15) known
4      receive flow entry read granted (the parser owns the table's first
       port)
5      word 5 popped, the header check's last word
6      header check decided, receive entry registered, word 6 popped
7      sequence compared with e, first RapidIO word registered from words
       5 and 6
8      decision registered, write side claimed
9      first RapidIO word pushed to ``u_rio_tx_fifo`` with the hold bit
=====  =====================================================================

The path therefore takes 9 cycles, with 4 cycles of margin in the
bound. At the line rate a word arrives every 1.536 core cycles, word 6
arrives at most 10 cycles after word 0, and the push comes at most 12
cycles after it.

The parser's assertion (``cut_latency_bound``) counts the cycles of
every cut-through frame and fails above 13. It leaves out only two
kinds of cycle, which belong to the stimulus and the far side: the
parser waits for words 1 to 6 and the receive FIFO is empty, or the
write side is owned by the cut-through and the RapidIO FIFO is full.
Every wait inside the block is counted, among them word 3 waiting for
the previous frame's table write and a table grant held off by a
software commit, or taken by a register access that has waited 32
cycles (section 7.7). Frames queued back to back take 10 cycles, and 13
with a commit holding the table off for 3 cycles (spec/rx_side.rst,
section 3.2).

11.3 Other latencies
--------------------

A frame waits for its FIFO crossings: two or three cycles of the
destination clock for each Gray pointer synchronizer, and one cycle at
each skid buffer and output register. The transmit direction is store
and forward, so a DATA frame's first word leaves ``eth_tx`` only after
its packet's last word entered ``rio_rx``.

12. Sizing
==========

``N_TRACK`` sets both the number of descriptors and the number of reorder
slots. It may lie between 16 and 28 and is set once, after the first
synthesis, to the value whose instance count comes nearest to 31,000.
The first synthesis, with one script for all three values, gave the
counts below.

=========  ===========
N_TRACK    Cells
=========  ===========
16         43,402
24         47,442
28         49,779
=========  ===========

``N_TRACK`` is therefore 16. The instance count still misses 31,000 by
about 40% at the lowest accepted value. The excess lies in register-heavy
units that do not scale with ``N_TRACK``: four 16-entry flop FIFOs, 18
statistics counters of 32 bits, the 256-bit transmit flow-enable and
synced vectors, the descriptor and slot tags, and the acknowledgment
queue.

The range follows from the memories and the link:

- Reorder buffer: N_TRACK slots of 72 words must fit in 2048 words, so
  N_TRACK is at most 28.
- Window: a packet reserves 75 words, so 2048 words hold 27 packets of
  the largest size. At 28 descriptors the window, not the descriptors,
  limits the largest packets.
- Link: at 2.5 Gb/s a frame of 256 payload bytes (278 bytes plus 24
  bytes of preamble, frame check and gap) takes 0.97 µs on the line.
  16 descriptors keep the line busy while the acknowledgment round trip
  stays under 15.5 µs. With the reset values, an ACK leaves after 4
  frames (3.9 µs) or after 8 ticks (6.7 µs), which leaves over 8 µs for
  the chip and the far end. A longer round trip lowers the throughput
  of a single flow but loses nothing.
- Sequence space: at most 16 frames per flow are in flight, far below
  the 2^15 window of the modular compare.

13. Targets
===========

The table states every target and the check that judges it. The
targets are the same at both grades, and each level's sign-off run
judges them at its own periods (section 2).

==================================  ============================================  ==========================
Target                              Value                                         Judged by
==================================  ============================================  ==========================
Setup, func, slow (1.08 V, 125 C)   slack >= 0 with 5% OCV, uncertainty 3%        signoff slack
                                    of each period
Hold, both modes, slow, typical     slack >= 0, uncertainty 50 ps                 signoff slack
and fast (1.32 V, -40 C)
Hold buffers                        under 8% of standard-cell area                own script
Skew per domain                     0.6 ns                                        own script
Insertion                           core_clk 3.0 ns, others 2.7 ns, core_clk      own script
                                    and fab_clk within 0.3 ns of each other
Static IR drop                      3% per rail, from the TopMetal2 crossings     signoff ir
Utilization                         52% at the start, outline fixed at RTL        own script
                                    freeze
Scan chains                         12 chains within 10% of each other            own script
Instances                           about 31,000 with 10 SRAM macros (missed at   signoff size
                                    N_TRACK 16, section 12)
Throughput                          at least 950 words per 1000 core cycles       test=saturate
Cut-through latency                 13 core cycles                                parser assertion, every
                                                                                  bench run
Port budgets                        section 9                                     signoff sdc and slack
Power, workload, typical corner     at most 36.0 mW at 120 MHz and 39.8 mW at     signoff power
                                    133 MHz (section 14.1)
==================================  ============================================  ==========================

14. Power
=========

14.1 Target
-----------

The chip's power budget asks each of its two ports for 15% less power
than release 2.0 at the same function and speed. Release 2.1 saves the
power with clock gates in the RTL (section 14.2) and a clock tree in
which each gate is a node, so that the tree below a closed gate stops
with it. The target is judged by the sign-off's power check: the final
netlist with its parasitics at the typical corner, on the bench's
workload run (``test=workload``) at the level's own periods. The table
gives the targets.

============  ========  ==========================  ==================
Level         core_clk  Release 2.0                 Target
============  ========  ==========================  ==================
jota_erb      120 MHz   42.56 mW (run so_r20)       at most 36.0 mW
jota_erb_133  133 MHz   46.88 mW (run so_r20_133)   at most 39.8 mW
============  ========  ==========================  ==================

The power with the clocks running and no traffic (idle) is recorded at
120 MHz without a target. It is counted over 80 to 130 µs of the same
workload run, a stretch in which no port moves but the clocks and the
sinks' ``tready``. Release 2.0 draws 41.22 mW there (run so_idle),
96.8% of its workload power in run so_r20.

The gates change no function. A closed gate holds exactly the value
that its flops would have loaded, so every register of release 2.0
keeps its value in every cycle, and the block is unchanged cycle for
cycle at every port:

- register interface version 2 (ID 0x4A450002);
- cut-through within 13 core cycles (section 11.2);
- at least 950 words per 1000 core cycles (section 11.1);
- AHB-Lite registers with zero wait states.

The locked bench and reference model run unchanged at both grades. The
bench alone cannot show that a gate covers every load of its flops, so
each gated group must also be shown equal to release 2.0's RTL (commit
c583a53), with each gate read as a load enable, and by induction where
the enable is registered a cycle ahead.

Release 2.1 gives the following power by kind, from the sign-off's
power check (typical corner, ``test=workload``), against release 2.0
(runs so_r20 and so_r20_133 against so_r21 and so_r21_133).

=============  ===========  ===========  ===========  ===========
Kind           2.0, 120     2.1, 120     2.0, 133     2.1, 133
=============  ===========  ===========  ===========  ===========
total          42.560 mW    16.160 mW    46.880 mW    17.454 mW
clock          12.889 mW    6.507 mW     14.19 mW     7.085 mW
sequential     27.870 mW    7.838 mW     30.81 mW     8.478 mW
combinational  1.084 mW     1.098 mW     1.14 mW      1.157 mW
macro          0.716 mW     0.716 mW     0.73 mW      0.735 mW
=============  ===========  ===========  ===========  ===========

14.2 Clock gates
----------------

Every gate is an ``erb_clkgate`` (cell ``sg13g2_slgcp_1``) with its test
enable on ``scan_en``. The rules are:

- A gate serves a group of at least 8 flops that share a load enable
  and load in a small share of the workload's cycles. Smaller groups
  keep their load-enable multiplexers.
- ``scan_en`` opens every gate, so in ``shift`` every flop takes every
  test clock edge, and the chains cross gated and ungated flops as in
  release 2.0.
- The read registers of the 512x32 macros stay ungated, on the branch
  whose earlier tap clocks their macro's B_CLK. Timers that step in
  every cycle (the tick prescaler) stay ungated.
- An enable follows one of four forms, named in the tables below.
- Registers that reset to a value other than zero stay on the free
  clock with their load enables: ETHERTYPE, ACK_CONFIG and TIMER_CONFIG
  in ``u_regs``, and the quiet time and the descriptor ring in
  ``u_retx``. A gate of theirs would have to be open while the reset is
  asserted, since a simulation that starts with the reset already low
  gives a gated flop no reset edge, and the domain reset reaches only
  flip-flops (section 3; the sign-off's reset crossing check).

The four forms of enable are:

- Exact: the enable is the load condition itself. An inner ``if``
  behind the gate, where one is kept, repeats it or only chooses
  between loads.
- Superset: where the load condition is deep (a priority pick, a grant,
  a take), the gate opens on a shallow condition that covers every load,
  and the exact condition stays as the flops' inner ``if``.
- Input differs from the register: a register that copies a slowly
  changing source in every cycle loads only when the source differs
  from it.
- Registered a cycle ahead: a register that loads in every cycle from
  other registers (a stage of a header sum, the control-word pipeline,
  a sequence compare, a slot pick) changes only in the cycle after one of its inputs loaded. Its
  gate opens on a flag registered from those loads, which also keeps
  their cones off the gate's enable path. The flag resets to one, so the
  first cycle after reset loads as before. Nine such flags exist:
  ``raw_load``, ``folded_load`` and ``sum_load`` in ``u_encap``,
  ``check_sum_load``, ``slot_check_load`` and ``stage_moved[1:0]`` in
  ``u_txsend``, ``slot_change_q`` in ``u_reorder`` and ``distance_load`` in
  ``u_rxparse``.

The following table lists every gated group that release 2.1 adds, one
row per gate instance pattern. Register names drop the suffix ``_q``,
and a list shares the prefix of its first name. Every gate is on
core_clk unless marked fab_clk. Gates and flops are counted in the final
netlist of run so_r21. Open is the share of the clock's cycles in which
a gate's enable is high at the workload, from the sign-off's power check
of run so_r21 (120 MHz, ``test=workload``), given as the mean and the
largest over the group's gates, or as one figure for a single gate.

=========  ===========================  =====  =====  ===============================  =============
Unit       Registers                    Flops  Gates  Enable                           Open (%)
=========  ===========================  =====  =====  ===============================  =============
u_encap    destination_mac,             64     1      exact: lookup_busy &             0.33
           sequence_number                            table_rvalid
u_encap    window_write_address,        47     1      exact: rio_fire | header phase   13.28
           window_write_data,
           window_write_mask
u_encap    held_upper,                  34     1      exact: rio_fire                  10.94
           payload_address, word_index
u_encap    length, tail_data,           27     1      exact: end_fire                  0.33
           tail_mask
u_encap    writeback_flow,              24     1      exact: commit_fire               0.33
           writeback_seq
u_encap    packet_flow,                 20     1      exact: start_fire                0.33
           packet_enabled,
           packet_start
u_encap    check_raw                    18     1      registered a cycle ahead:        1.01
                                                      start_fire, lookup result or
                                                      end_fire (raw_load)
u_encap    check_folded                 17     1      registered a cycle ahead:        1.01
                                                      raw_load (folded_load)
u_encap    check_sum                    16     1      registered a cycle ahead:        1.02
                                                      folded_load (sum_load)
u_retx     resync_flow, resync_seq,     448    8      superset: SYNC commit to the     0.01 / 0.02
           resync_beyond, resync_next,                entry, commit of its flow, any
           per entry                                  give-up write; inner: slot and
                                                      flow match
u_retx     desc_valid, armed, expired,  336    16     superset: commit, offer taken,   5.88 / 6.17
           replay, unsent, held,                      frame end, tick & armed, event,
           sync_held, tries, timer,                   give-up write, scan; inner:
           sending, per descriptor                    each field's condition
u_retx     synced, per 32-bit word      256    8      superset: SYNC commit, RESYNC    0.01 / 0.02
                                                      of a synced flow, or a synced
                                                      flow disabled, in the word;
                                                      inner: per-flow set and clear
u_retx     giveup_flow, match, found,   82     1      superset: search not idle, a     0.00
           index, seq, lost, next,                    valid expired descriptor or a
           entry, refresh                             stale entry; inner: search step
u_retx     resync_timer, per entry      64     8      superset: SYNC offer of the      0.49 / 1.43
                                                      entry, tick while it waits;
                                                      inner: sync_take, timer above 1
u_retx     resync_valid, skip,          32     1      superset: SYNC offer, tick with  2.95
           pending, stale                             an entry waiting, REPLY,
                                                      RESYNC, SYNC commit, give-up
                                                      write; inner: per-entry
                                                      conditions
u_retx     event_type, event_flow,      27     1      input differs from the register  0.75
           event_seq
u_txsend   queue_entry, per entry       296    8      exact: queue_push & write index  1.95 / 1.95
u_txsend   stage_data, stage_keep, per  108    3      stage 0: input differs from the  12.92 / 12.93
           stage                                      register; stages 1 and 2:
                                                      registered a cycle ahead: stage
                                                      before changed (stage_moved)
u_txsend   current_control, type,       101    1      exact: current_load              0.75
           flow, seq, mac, check,
           tail_keep, index
u_txsend   slot_type, flow, seq,        53     1      exact: control_take, sync_take   0.75
           start, words, tail, index,                 or frame_take (inner: which
           replay                                     take)
u_txsend   slot_mac                     48     1      exact: slot_mac_busy &           0.42
                                                      mac_rvalid
u_txsend   check_sum                    17     1      registered a cycle ahead: slot   0.84
                                                      take (check_sum_load)
u_txsend   slot_check                   16     1      registered a cycle ahead:        0.85
                                                      check_sum_load
                                                      (slot_check_load)
u_rxparse  end_event_kind, flow,        70     1      exact: end_ready                 0.75
           sequence; rx_ctl_type,
           flow, seq; stat_skip_count
u_rxparse  previous, out_data,          53     1      superset: word 5 or later in     16.40
           out_keep, out_last                         the input register, or tail
                                                      pending; inner: consume or tail
u_rxparse  sequence, length,            52     1      superset: word 4 in the input    0.75
           length_ok, end_word,                       register; inner: its consume
           tail_short, check_sum
u_rxparse  in_data, in_keep, in_last,   45     1      superset: eth_rx_valid; inner:   20.08
           in_user, in_index                          pop
u_rxparse  context_enable, expected,    35     1      superset: header read data, or   0.76
           nak, synced; patch_expected                engine_write_request &
                                                      rmw_open_q; inner: grant,
                                                      read_done_q
u_rxparse  check_word, ethertype_ok,    33     1      superset: word 3 in the input    0.75
           flow, type, version                        register; inner: its consume
u_rxparse  event_kind, event_flow,      27     1      superset: engine_write_request   0.40
           event_sequence                             or end_event_pending_q; inner:
                                                      grant or pending end event
u_rxparse  distance, in_order, behind   18     1      registered a cycle ahead: word   1.24
                                                      4 consume or context load
                                                      (distance_load)
u_rxparse  engine_read_expected         16     1      exact: table_rvalid for the      0.01
                                                      engine
u_reorder  buffer_data, buffer_last,    132    4      exact: buffer_push & write       0.03 / 0.04
           per entry                                  index
u_reorder  slot_valid, slot_open,       48     1      superset: slot open or close,    0.41
           slot_check                                 free unit, direct free, compare
                                                      result; inner: per-slot
                                                      conditions
u_reorder  compare_hit, compare_flow    32     1      exact: compare state             0.01
u_reorder  free_index, free_base, pick  31     1      registered a cycle ahead: slot   0.51
                                                      state enable (slot_change_q)
u_reorder  free_flow, free_expected,    26     1      exact: update_valid |            0.39
           free_all, free_mark                        engine_write_grant
u_reorder  engine_flow,                 24     1      exact: pick in idle, read done   0.02
           engine_expected                            in wait, write grant in advance
u_reorder  query_flow, query_sequence   24     1      input differs from the register  1.22
u_reorder  read_address, read_count     18     1      exact: claim state |             0.14
                                                      release_read
u_reorder  release_index,               15     1      exact: result state              0.01
           release_words, release_keep
u_reorder  write_address,               15     1      exact: slot_open |               0.14
           writing_index                              slot_write_valid
u_ackq     entry_valid, ack_owed,       864    16     superset: send_select, request   0.42 / 0.60
           ack_due, nak_owed,                         on a free, matching or ACK-
           reply_owed, resync_owed,                   owing entry, or valid differs
           ack_count, entry_flow,                     from the owed bits; inner:
           nak_sequence,                              target
           reply_sequence, per entry
u_ackq     ack_timer, ack_expired, per  272    16     superset: entry enable, tick &   0.65 / 1.98
           entry                                      timer not zero, or expired
                                                      differs from timer zero; inner:
                                                      next state
u_ackq     ctl_flow, ctl_type, ctl_seq  27     1      exact: snapshot | sequence       0.63
                                                      state (inner: snapshot for flow
                                                      and type)
u_ackq     read_expected                16     1      exact: wait state &              0.28
                                                      table_rvalid
u_txflow   clear_index                  8      1      exact: ~init_done                1.28
u_txflow   stage2_flow                  8      1      input differs from the register  2.93
u_rxflow   clear_index                  8      1      exact: ~init_done                1.28
u_rxflow   stage2_flow                  8      1      input differs from the register  3.76
u_regs     table_rdata                  64     1      exact: table_active &            0.82
                                                      table_done
u_regs     ahb_hrdata, write_index,     53     1      superset: transfer, statistics   8.77
           stat_index, table_flow,                    phase or table wait phase;
           table_half, table_select,                  inner: decode
           table_write (fab_clk)
u_regs     commit_high (fab_clk)        32     1      exact: table send phase          1.64
=========  ===========================  =====  =====  ===============================  =============

Release 2.0's gated groups stay as they were. The table lists them in
the same form, with the open share of run so_r21.

=============  =========================  =====  =====  ============================  =============
Unit           Registers                  Flops  Gates  Enable                        Open (%)
=============  =========================  =====  =====  ============================  =============
u_eth_rx_fifo  body, flag, per entry      608    16     exact: push & write index     1.93 / 1.93
               (eth_rx_clk)
u_rio_rx_fifo  body, flag, per entry      720    16     exact: push & write index     1.05 / 1.05
               (rio_clk)
u_eth_tx_fifo  body, flag, per entry      592    16     exact: push & write index     0.97 / 0.98
u_rio_tx_fifo  body, per entry            704    16     exact: push & write index     0.68 / 0.69
u_rio_tx_fifo  flag (last, user), per     32     16     exact: push & write index,    0.70 / 0.71
               entry                                    or close of the held entry
u_retx         flow, seq, start, words,   704    16     exact: desc_load              0.02 / 0.02
               tail, per descriptor
u_reorder      flow, sequence, length,    528    16     exact: slot_open &            0.00 / 0.01
               per slot                                 free_index_q
u_regs         count, per statistics      576    18     exact: stat_event |           2.05 / 20.08
               counter                                  stat_clear
u_regs         src_mac_lo, src_mac_hi,    368    12     exact: write of the register  0.07 / 0.60
               stage_lo, stage_hi,
               g_flow_enable[0:7]
               enable_bits (fab_clk)
=============  =========================  =====  =====  ============================  =============

The flag gates of ``u_rio_tx_fifo`` serve 2 flops each, under the rule's
8, because a close rewrites those two bits alone. They stay as in
release 2.0.

Release 2.1 adds 131 gates in front of 4,225 flops. With release 2.0's
142 gates in front of 4,832 flops, 273 gates close 9,057 flops, 85.4%
of the 10,602 flops in the netlist of run so_r21 (39.9% behind the new
gates, 45.6% behind release 2.0's). The 1,545 flops outside the gates
are the SRAM read registers (384), the stream ports' skid buffers and
output registers (249), the registers that reset to a value other than
zero (137), the FIFO pointers and synchronizers, state and flags that
change often or sit in groups under 8 flops, the tick
prescaler, and 132 spare flops whose clock is tied off.

15. Compact derivative (release 2.2)
====================================

15.1 Level
----------

The chip carries two ports, and a smaller block saves area twice.
Release 2.2 adds the level ``jota_erb_compact``: the function, ports,
pin sides, clocks and modes of ``jota_erb`` at 120 MHz, with the
retransmit window and the reorder buffer each on two two-port 1024x32
macros, in an L at most 90% of ``jota_erb``'s own area. The levels
``jota_erb`` and ``jota_erb_133`` keep their RTL, layout and views, and
one build signs off all three levels. The table compares the two 120 MHz
levels.

======================  =====================================  ====================================
Item                    jota_erb                               jota_erb_compact
======================  =====================================  ====================================
Design description      design.json                            design_compact.json (define
                                                               ``ERB_RING_1024``)
Sign-off configuration  signoff/jota_erb.toml                  signoff/jota_erb_compact.toml
core_clk, fab_clk       8.333 ns, 16.667 ns                    8.333 ns, 16.667 ns
Other grade             133 MHz (``jota_erb_133``)             none
Retransmit window       four RM_IHPSG13_2P_512x32_c2_bm_bist   two RM_IHPSG13_2P_1024x32_c2_bm_bist
Reorder buffer          four RM_IHPSG13_2P_512x32_c2_bm_bist   two RM_IHPSG13_2P_1024x32_c2_bm_bist
Flow tables             two RM_IHPSG13_1P_256x64_c2_bm_bist    the same
SRAM macros             10                                     6
Bounding box            2,405.76 x 2,593.08 µm                 2,400.00 x 2,404.08 µm
Notch                   1,202.88 x 1,296.54 µm, the            1,202.88 x 1,296.54 µm, at
                        south-east quarter                     x = 1,197.12 to 2,400.00 µm,
                                                               y = 0 to 1,296.54 µm
L area                  4,678,746 µm²                          4,210,210 µm² (at most 4,210,800 µm²)
Die-area goal (box)     at most 6,238,400 µm²                  at most 5,770,400 µm²
======================  =====================================  ====================================

15.2 Memories
-------------

Each ring memory (the retransmit window and the reorder buffer) holds
2,048 words of 32 bits on two ``RM_IHPSG13_2P_1024x32_c2_bm_bist``.
Ring address bit 10 selects the macro and bits 9:0 the word. Each ring
has one write port (port A, with the byte mask) and one read port
(port B), as in ``jota_erb``. A_DLY and B_DLY are tied to 1 and the
BIST pins are tied inactive. Each macro's read data is registered by
flops near its output pins with no logic before them, and the macro
select follows a cycle later, so a read takes the same number of core
cycles as in ``jota_erb``. The flow tables are unchanged.

One source tree serves both organizations: the ring memory's macro
count is chosen at elaboration by the level's design description, and
no other RTL differs. Slot regions, window space and every register
field keep their ``jota_erb`` sizes.

15.3 Outline
------------

The outline is an L whose bounding box is 2,400.00 x 2,404.08 µm. The
notch at the south-east corner keeps ``jota_erb``'s size, 1,202.88 x
1,296.54 µm, because it is the RapidIO PCS's slot: a PCS that fits
``jota_erb``'s notch must fit the derivative's. The notch is no longer a
quarter of the box. The west arm is 1,197.12 µm wide and the north arm
1,107.54 µm high. The L's own area is 4,210,210 µm², within 90% of
``jota_erb``'s 4,678,746 µm². The sign-off's die-area figure counts the
bounding box, so the goal is the box: at most 5,770,400 µm². The notch
must never be smaller than 1,202.88 x 1,296.54 µm.

The pin sides and their order are those of section 4, each group
centred on its edge. The quadrants follow section 10: the window pair in
the north arm against the north and east edges above the notch, the
reorder pair at the west arm's south end, and the flow tables at the
corner of the two arms. The power assumptions of section 10 hold: the
chip's TopMetal2 straps east to west, 10 µm wide, one VDD and one VSS in
every 100 µm of height, and feed points only where they cross a
TopMetal1 pin of the same net. doc/plan.rst, section 11, derives the
outline, the macro places and the feed points.

15.4 Grade
----------

The derivative runs at 120 MHz only, with the clocks of section 2's
120 MHz column. The 1024x32's clock-to-B_DOUT at the slow corner is
7.48 ns at 0.1 ns of clock slew and about 10 fF (kit's slow Liberty),
0.86 ns more than the 512x32's. At 7.5 ns the read path is about
0.55 ns short even with 0.35 ns of read-clock advance, so the
derivative has no 133 MHz grade (doc/plan.rst, section 11.4).

15.5 Behaviour
--------------

The derivative's behaviour at every port equals ``jota_erb``'s cycle
for cycle:

- register interface version 2 (ID 0x4A450002), AHB-Lite registers with
  zero wait states;
- cut-through within 13 core cycles (section 11.2);
- at least 950 words per 1000 core cycles (section 11.1);
- the reset rules of section 3, with the 120 MHz minimum length of
  ``rst_n`` (66.7 ns).

The locked bench and reference model run unchanged on the derivative at
8.333 ns. Two more checks cover the memory organization:

- a unit test drives the ring memory in both organizations with the
  same random writes, byte masks and reads over all 2,048 addresses and
  compares the read data in every cycle;
- a lockstep run of the two organizations' RTL over the bench's runs
  compares every output port in every cycle.

Each is seen to fail once, on a macro select taken from the wrong
address bit.

15.6 Targets
------------

The derivative's targets are those of section 13 at 120 MHz, power at
the workload included (at most 36.0 mW, section 14.1), with the
die-area goal of section 15.3 in place of ``jota_erb``'s. Its
utilization is set by that goal rather than by 52% at RTL freeze, and
the floorplan check holds it between 52% and the placement density of
62%. The decap total (2.7 nF) and the room kept free for the ECO (a
quarter of each 50 µm square's decap places) are ``jota_erb``'s.
