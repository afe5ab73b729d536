=====================================================================
Jota-ERB infrastructure units
=====================================================================

This document describes the units that connect the ports, memories and
registers of ``jota_erb`` to the protocol units: the reset
synchronizers, the stream port logic, the clock-crossing FIFOs, the SRAM
wrappers, the two flow tables and the register block. The instance
names, entry layouts and unit interfaces are those of spec/units.rst.

1. Top level
============

1.1 Structure
-------------

``jota_erb`` holds only instances, the OR of the units' ``stat_event``
and ``irq_event`` vectors, and the tie of ``scan_out`` to zero. Scan
chains are inserted after placement, so ``scan_in`` has no load in the
RTL. The parameter ``N_TRACK`` (16 at the top) is passed to ``erb_retx``
and ``erb_reorder``.

The four stream paths are built as follows:

==========  ===============  ================  ================  =========
Port        Port logic       FIFO              Entry             Width
==========  ===============  ================  ================  =========
rio_rx      u_rio_rx_skid    u_rio_rx_fifo     {last, tdest,     45
                                               keep, data}
eth_rx      u_eth_rx_skid    u_eth_rx_fifo     {last, user,      38
                                               keep, data}
eth_tx      u_eth_tx_out     u_eth_tx_fifo     {last, keep,      37
                                               data}
rio_tx      u_rio_tx_out     u_rio_tx_fifo     {last, user,      46
                                               tid, keep,
                                               data}
==========  ===============  ================  ================  =========

``u_rio_tx_fifo`` is the only FIFO with HOLD = 1. The parser reads the
keep bits of ``u_eth_rx_fifo`` for its length check.

1.2 Port opening after reset
----------------------------

A stream slave accepts nothing until the flow table behind it is
cleared. ``u_txflow.init_done`` reaches the rio_clk domain through
``u_rio_rx_open_sync`` and enables ``u_rio_rx_skid``.
``u_rxflow.init_done`` reaches the eth_rx_clk domain through
``u_eth_rx_open_sync`` and enables ``u_eth_rx_skid``. Each table is
the one its port's first unit reads, so no gate joins the two signals
before a synchronizer. ``STATUS.INIT_DONE`` is the AND of both.

``rio_rx_tready`` rises at the third rising edge of rio_clk after
``init_done``, and ``eth_rx_tready`` at the third edge of eth_rx_clk:
two synchronizer stages and the skid buffer's ready register. Both
tables finish their clear 256 core cycles after the core domain leaves
reset.

2. Resets
=========

``erb_rst_sync`` holds one ``erb_sync2`` with its data input tied to 1
and its reset pin on ``rst_n``. The domain reset is asserted
asynchronously and released at the second rising edge of the domain's
clock. With ``test_mode`` = 1 a multiplexer passes ``rst_n`` to the
domain directly.

Registers of control state reset asynchronously. FIFO storage and the
SRAM read registers have no reset, since a valid bit qualifies their
contents. A simulation that starts with the reset already low gives a
gated flop no reset edge, and the domain reset reaches only flip-flops,
so registers that reset to a value other than zero stay on the free
clock with load enables. In ``erb_regs`` these are ETHERTYPE, ACK_CONFIG
and TIMER_CONFIG.

3. Stream port logic
====================

3.1 Skid buffer (erb_axis_skid)
-------------------------------

The skid buffer has a main entry and a skid entry. ``in_ready`` is a
register, high while ``enable`` is high and the skid entry is empty
after the current edge. The main entry loads from the skid entry or the
input whenever it is empty or taken. The skid entry loads only while
the main entry is stalled, and holds the word that arrived in the cycle
in which ``in_ready`` was still high. The port runs at one word per
cycle while ``out_ready`` stays high. No input pin reaches an output
pin.

3.2 Output register (erb_axis_out)
----------------------------------

The output register loads when it is empty or when the port's
``tready`` is high. ``in_ready`` is that load condition, so the FIFO's
read pointer follows the raw ``tready``. The path from ``tready``
through the FIFO's pointer logic is timed against the port's input
delay (5.8 ns on eth_tx, 4.5 ns on rio_tx, of 12.8 ns). Every port
output is a flop.

4. Asynchronous FIFO (erb_afifo)
================================

4.1 Pointers
------------

Each side keeps a binary pointer of five bits and its Gray copy in
flops. The Gray pointers cross through one ``erb_sync2`` per bit
(``g_sync[b].u_write_to_read`` and ``g_sync[b].u_read_to_write``).
``write_ready`` is the inverse of a full flag registered from the next
write pointer and the synchronized read pointer. ``read_valid`` is a
not-empty flag registered from the next read pointer and the
synchronized write pointer. ``read_full`` is the full condition seen
from the read side, registered the same way.

4.2 Storage
-----------

Each of the 16 entries has its own ``erb_clkgate`` (``u_body_gate``),
enabled by a push to that entry, so storage flops need no load
multiplexer. With HOLD = 1 the last and user bits of each entry have a
second gate (``u_flag_gate``), so a close rewrites those two bits
alone. The read side selects an entry with a 16-to-1 multiplexer from
its binary pointer. The path from storage to the read side is
asynchronous and is bounded in the constraints like the pointer paths.

4.3 Held entry (HOLD = 1)
-------------------------

The write pointer counts every stored entry, so the full flag includes
a held entry. A second pointer, the published pointer, is the one sent
to the read side. Its target is the write pointer less one while an
entry is held. The published pointer moves toward its target by at most
one entry per write cycle, so its Gray code changes in one bit per
cycle. A plain push that follows a held entry raises the target by two,
and the second entry is then published one cycle late. A close
publishes the held entry and rewrites its last and user bits in the
same cycle.

Two assertions check the write-side rules: a push and a close never
come in one cycle, and a close always has a held entry.

4.4 Rate
--------

Either side moves one entry per cycle at any clock ratio. A pointer
returns through both synchronizers in about eight cycles of the slower
clock, well inside the 16 entries, so the slower side never waits on
pointer latency. The FIFO bench measures the full rate of the slower
side at the four ratios of section 8.

5. SRAM wrappers
================

``erb_sram_2p`` connects port A of ``RM_IHPSG13_2P_512x32_c2_bm_bist``
as the write port (A_MEN = A_WEN = write enable, A_REN = 0) and port B
as the read port (B_MEN = B_REN = read enable, B_WEN = 0). ``erb_sram_1p``
drives the single port of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` with
A_MEN = enable, A_WEN = write and A_REN = not write. Enables are active
high and a bit-mask bit of 1 writes that bit, as the kit's datasheets
state. A_DLY and B_DLY are tied to 1 and every BIST input to 0.

Each wrapper registers DOUT in flops with no logic in front. The
macros hold DOUT between reads, so the flops load in every cycle and
need no enable.

``erb_ringram`` decodes address bits 10:9 into the write and read
enables of ``u_bank0`` to ``u_bank3``. The read bank is registered at
the read edge and again at the next edge, and selects the bank
registers' outputs in the second cycle. Read data is valid two cycles
after ``read_enable``.

6. Flow tables (erb_flowtab)
============================

6.1 Arbitration
---------------

The table serves one access per core cycle in this order: the clear
after reset, port p0, port p1, the register port. A unit request is
granted in the cycle it is presented unless a register commit of the
same entry is open. Read data is valid two cycles after the grant.
A read granted in the cycle after a write to the same entry returns the
written data, since the macro completes the write at its edge.
The flow of the second read-return stage (``stage2_flow``) sits behind a
clock gate that opens when the first stage's flow differs from it.

6.2 Clear
---------

While ``init_done`` is low the table writes zeros to entry
``clear_index`` in every cycle and grants nothing. ``init_done`` rises
after 256 cycles (``FIGURE clear_cycles 256`` in the flow-table bench).
``clear_index`` sits behind a clock gate enabled by ``~init_done``, so it
stops at 0 once the clear ends.

6.3 Register port
-----------------

The register port is a core-domain request held until a one-cycle
``reg_done``. A read is an SRAM read, with ``reg_done`` and
``reg_rdata`` two cycles after it is issued. A commit is a
read-modify-write of the entry:

- It starts only when neither unit holds a lock on the entry and no
  unit read of the entry is still in the two-cycle read pipeline. The
  pipeline stands in for a lock that a unit raises after its read.
- From its read to its write, unit requests for the same entry are not
  granted. Requests for other entries go on.
- With the read data, ``unit_allowed`` is evaluated: the in-flight
  query (``busy_query_hit`` for ``busy_query_flow`` = ``reg_flow``) is
  low, ``flow_enable`` of the entry is low, and the stored and the
  committed bits under ``ENABLE_MASK`` are zero.
- The write goes to the first cycle that no unit takes, with bit mask
  ``SOFTWARE_MASK``, or all ones when ``unit_allowed`` was set.

Every access ends within a fixed number of cycles. ``reg_wait`` counts
the cycles in which the access waits for its read or for a commit's
write, and at 32 the register port is granted ahead of both unit ports,
so a read is done at most 34 cycles after the request and a commit at
most 36. A commit issued at 32 does not wait for the locks. If a lock
or a unit read in the pipeline covers its entry, or a unit requests the
entry in the issue cycle, the commit is shared: it writes with
``SOFTWARE_MASK`` whatever ``unit_allowed`` gives, and holds off no unit
request for its entry. Each unit writes only its own fields, so a unit
read-modify-write that straddles a shared commit loses nothing of it.

The parameters of the two instances are given in the following table.

=========  =======================  =======================  ===================
Instance   SOFTWARE_MASK            ENABLE_MASK              flow_enable
=========  =======================  =======================  ===================
u_txflow   64'h0000_FFFF_FFFF_FFFF  0                        cfg_tx_flow_enable
u_rxflow   64'hFFFF_0000_0000_0000  64'h0001_0000_0000_0000  0
=========  =======================  =======================  ===================

The receive parser writes bits 16:0 of the receive entry and reads bit
48. The acknowledgment scheduler reads bits 15:0 on p1 and never
writes.

7. Registers (erb_regs)
=======================

7.1 AHB-Lite timing
-------------------

An address phase is taken when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high in a cycle in which the slave's own
``ahb_hreadyout`` is high. At the edge that ends it, ``ahb_hrdata``,
``ahb_hreadyout`` and ``ahb_hresp`` are loaded from the live inputs.
``ahb_hrdata`` and the access's own fields (``write_index``,
``stat_index``, ``table_flow``, ``table_half``, ``table_select``,
``table_write``) sit behind one clock gate, opened by a transfer and in
the data phase of a statistics read or of a table read or commit. The
decode stays inside.

``ahb_hreadyout`` resets to 0. It is low from the assertion of
``rst_n`` until the first rising edge of fab_clk after the fab_clk
reset synchronizer releases, at most three fab_clk edges after
``rst_n`` rises. An address phase presented in the first cycle after
reset therefore waits and then completes, because no transfer is taken
while the fab_clk logic is in reset. ``rio_rx_tready`` and
``eth_rx_tready`` obey the same rule (section 1.2), since they stay
low until the flow tables are cleared.
The cost of each kind of access is given in the following table, as
measured by the register bench.

============================  ===========  =====================================
Access                        Wait states  Data phase
============================  ===========  =====================================
read of a plain register      0            read multiplexer at the address phase
write of a plain register     0            register loads at the end of the phase
read of STAT n                1            counter sampled from core_clk flops
read of TXFLOW or RXFLOW      4            table read through the core domain
write of word +4 (commit)     5            table commit through the core domain
write of word +0              0            STAGE_LO loads
size other than 32 bits or    1            ERROR, two cycles
unaligned address
============================  ===========  =====================================

A read in the data phase of a write to the same plain register returns
the value that the write leaves there (masked to the register's bits,
or for IRQ_STATUS the status after the clear and any new event). A
write to word +0 of a table entry is a write to STAGE_LO, so a read of
STAGE_LO that follows it also sees the new value. Unmapped addresses
(0x050 to 0x07F, STAT 18 to 31, 0x1800 to 0x1FFF) read 0. ``htrans[0]``
is not decoded, since NONSEQ and SEQ transfers are treated alike.

7.2 Register storage
--------------------

SRC_MAC_LO, SRC_MAC_HI, STAGE_LO, STAGE_HI and the eight
TX_FLOW_ENABLE registers load through their own clock gates from
``ahb_hwdata``. ETHERTYPE, ACK_CONFIG, TIMER_CONFIG, CONTROL and
IRQ_ENABLE keep load enables; the first three reset to values other than
zero (section 2). The ``cfg_*``
outputs are these flops.

7.3 Crossings with core_clk
---------------------------

All paths between fab_clk and core_clk are single-cycle paths, so a
core-to-fab path has one core period.

- Table access: the fab side holds the flow, the select, the write bit
  and ``{commit_high, STAGE_LO}`` in flops and toggles
  ``table_request``. ``commit_high`` loads ``ahb_hwdata`` through a gate
  opened in the table send phase. The core side raises ``table_active`` while
  ``table_request`` differs from ``table_ack``, requests the table,
  captures ``reg_rdata`` in ``table_rdata`` at ``reg_done`` and
  toggles ``table_ack``. ``table_rdata`` sits behind a core_clk gate
  opened by that capture. The fab side completes the data phase when the
  two toggles agree.
- Interrupt events: ``fab_phase`` toggles in every fab cycle and
  ``phase_seen`` samples it in every core cycle. The two are equal in
  the core cycle that ends at a fab edge. ``irq_pending`` holds each
  event until such an edge, where IRQ_STATUS takes it and the pending
  bit clears. Every event is taken exactly once, on either core phase.
  An event wins over a W1C clear in the same cycle.
- Statistics: 18 counters of 32 bits in core_clk, each behind a clock
  gate enabled by its event or the clear. They saturate at
  0xFFFFFFFF. SYNC_SKIPPED adds ``stat_skip_count``. A write to STAT 0
  raises ``stat_clear`` for one fab cycle, two core cycles.

8. Verification
===============

The smoke benches in tests/unit/infra/ run in Verilator
(tests/unit/infra/run.sh) and in the four-state simulator. The results
of the run of the first version are listed in the following table.

=================  =====================================================  ======
Bench              Cases                                                  Result
=================  =====================================================  ======
afifo_tb           write and read periods 4/8.333, 8.333/4, 12.8/8.333,   16 of
                   8.333/12.8 ns, held entries on and off, reader load    16 pass
                   100% and 30%; model check of order, held entries and
                   close values; throughput 1.000 words per slower cycle
                   where the faster side is never stalled
regs_tb            accesses presented from reset on, ``ahb_hreadyout``    pass
                   low during reset, reset values, zero wait states,
                   write then read bypass, ERROR responses, INIT_DONE,
                   commits under both ownership rules, lock wait,
                   staging, counters and
                   clear, IRQ on both core phases with W1C
flowtab_tb         clear, priority, read after write, masked writes,      pass
                   commit blocking, commits with the flow enabled and
                   disabled, register read
=================  =====================================================  ======

The benches do not test counter saturation (2^32 events), a reset of
one domain alone, or the FIFOs under clock jitter. The top-level
testbench tests a reset of each port domain alone (tb/README.rst,
section 6.1).
