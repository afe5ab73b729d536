=====================================================================
Jota-ERB design review
=====================================================================

1. Findings
===========

The architecture was reviewed against the block implementation
specification before design work. Each finding below has a failing
case worked through the architecture, the fix taken, and the test or
run that covers it. DR-1 to DR-9 come from the first review. R2-1 to
R2-5 come from a second review of the fixed architecture. Later
findings, from the protocol model and from reviews of the unit
specifications against the architecture, are numbered L-1 on. A finding
is open until its test or run passes.

Bench runs are named as the sign-off command names them
(``test=NAME``). spec/jota_erb.rst is cited as the specification.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 19 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - State
   * - DR-1
     - A 256-byte packet's length is known only at ``tlast``, 64 words
       after the header would have left, so every frame carries a wrong
       length or ``eth_tx`` underruns when ``rio_rx_tvalid`` pauses.
     - high
     - Store and forward through the retransmit window, 75 words
       reserved per packet, header written at ``tlast`` (specification
       7.2).
     - test=frames (largest packets, ``rio_rx`` gaps, no ``eth_tx_tvalid``
       gap in a frame), test=saturate
     - open
   * - DR-2
     - Registered AHB-Lite outputs return the previous read's data and
       drop ``hreadyout`` a cycle late, and a registered ``tready``
       halves a stream port's rate.
     - high
     - AHB outputs loaded at the end of the address phase, wait states
       for core reads, write-then-read bypass, skid buffers at stream
       slaves, masters loading on the raw ``tready``.
     - test=registers, test=workload, test=stress (random stalls on
       every port), signoff slack (port budgets)
     - open
   * - DR-3
     - A slot leaks when a release ends during a slot write, or a
       duplicate takes a second slot, and 65,536 frames later the stale
       slot matches again and releases old data.
     - high
     - Compare rerun at every slot write's end, release-pending rule,
       duplicates dropped, slots behind expected freed at every release
       (specification 7.6).
     - test=reorder (lost DATA, lost NAK, arrivals during a drain,
       sequence wrap with a gap each side, occupancy back to zero),
       test=stress
     - open
   * - DR-4
     - A flow drains a repaired gap while an in-order frame of another
       flow arrives, so two writers interleave words in the RapidIO FIFO
       or the frame waits a whole packet.
     - medium
     - One multiplexer switched between packets. A frame that finds a
       release in progress takes the slot path. The 13-cycle bound is
       the cut-through path's latency. Meeting it for held frames would
       need about 4,000 cells of FIFO and was not taken.
     - test=reorder (two interleaved flows during a drain), the
       parser's latency assertion in every run
     - open
   * - DR-5
     - A one-word packet is ready in about 7 cycles, but the MAC's
       padding puts ``tlast`` and ``tuser`` at word 14, so its status is
       not known within 13 cycles.
     - medium
     - The RapidIO FIFO holds a packet's last word unpublished until the
       frame's status is known, then sets ``tuser``.
     - test=frames (smallest packets, good and with ``eth_rx_tuser``)
     - open
   * - DR-6
     - After a give-up the receiver waits on the lost sequence forever
       and the flow fills every slot. After reset the flow tables hold
       power-up values and frames are dropped as duplicates.
     - high
     - SYNC frame at enable and after reset, and a SKIP after a give-up
       (R2-4). Both tables cleared by hardware before the stream slaves
       are ready.
     - test=outage (outage longer than try limit x timeout, reset in
       mid-traffic), test=reset
     - open
   * - DR-7
     - Software disables a flow while the parser holds a
       read-modify-write of its entry, and the write-back undoes it. A
       MAC written in two halves is sent half new.
     - medium
     - Field ownership with bit-masked unit writes, a 64-bit staging
       register, and commits that wait on an open read-modify-write.
     - test=flowwrites
     - open
   * - DR-8
     - A chain passes from eth_tx_clk flops (insertion about 1.5 ns) to
       core_clk flops (3.0 ns) and misses shift hold by about 1.5 ns at
       the slow corner.
     - high
     - A lockup latch on the launching clock at every passage between
       trees, in either direction.
     - signoff slack (shift hold at slow, typical and fast), scan chain
       flush of the final netlist
     - open
   * - DR-9
     - With no chip grid given, the IR run feeds every TopMetal1 strap,
       reads under 1% and does not test the 3% limit.
     - medium
     - Assumed TopMetal2 straps, 10 µm wide, one VDD and one VSS per
       100 µm, east to west. Sources only at their crossings with the
       block's TopMetal1 pins (doc/integration.rst, section 4).
     - signoff ir with those sources
     - open
   * - R2-1
     - The SYNC after a sender's reset is lost, the receiver still
       acknowledges the old sequences, and those ACKs retire new DATA
       that was never delivered.
     - high
     - A flow's first DATA waits behind a SYNC entry, the SYNC is resent
       until a matching REPLY, and ACK and NAK of the flow are ignored
       meanwhile (specification 7.4).
     - test=peer (SYNC lost after the far end's reset), protocol model
     - open
   * - R2-2
     - An oversized packet is dropped after its sequence was written
       back, so the receiver waits on a sequence that is never sent and
       the flow stops until a give-up.
     - high
     - The next sequence is written back only when a packet is accepted
       at ``tlast``. A dropped packet frees its descriptor and space and
       uses no sequence.
     - test=frames (oversized and disabled-flow packets between good
       ones)
     - open
   * - R2-3
     - ``rio_tx_tready`` stays low, a cut-through stalls, the Ethernet
       receive FIFO fills, and the ACKs behind the frame never reach the
       tracker, so the transmit direction stops too.
     - high
     - On a stall with the Ethernet receive FIFO full, the rest of the
       frame is dropped, the held word is published with ``tuser`` = 1,
       expected does not advance and parsing continues (specification
       8.4).
     - test=peer (``rio_tx`` held while ACKs arrive)
     - open
   * - R2-4
     - A SYNC after a give-up carries the next sequence, so the receiver
       jumps past frames that are still tracked and in flight, and they
       are lost.
     - medium
     - A SKIP carries the oldest sequence still tracked, is retried until
       REPLY, and the receiver only moves expected forward, frees slots
       behind it and reruns the compare.
     - test=outage (one frame given up, later frames delivered),
       test=peer (SKIP over lost packets)
     - open
   * - R2-5
     - Software rewrites a live flow entry and its commit writes an old
       next sequence, so the flow's later frames are dropped as
       duplicates.
     - high
     - A commit writes software fields always, and unit fields only
       while the flow is disabled and has nothing in flight
       (specification 7.7).
     - test=flowwrites (live entries rewritten during traffic)
     - open
   * - L-1
     - A give-up clears the flow's synchronized state, so its next DATA
       turns the open SKIP into a SYNC with the new sequence. The
       receiver jumps past frames still tracked, and later ACKs retire
       them undelivered and uncounted.
     - high
     - A give-up leaves the flow synchronized. The SKIP replaces the
       SYNC, and only reset or a clear TX_FLOW_ENABLE bit opens a SYNC
       (specification 7.4).
     - test=outage (one frame given up while a later one is lost, new
       packets before the REPLY), protocol model
     - open
