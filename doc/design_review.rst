=====================================================================
Jota-ERB design review
=====================================================================

1. Findings
===========

The architecture was reviewed against the block implementation
specification before design work. Each finding below has a failing
case worked through the architecture, the fix taken, and the test or
run that covers it. DR-1 to DR-9 come from the first review and R2-1 to
R2-5 from the second review of the fixed architecture. L-1 comes from
the review of the unit specifications against the architecture, and
M-1 to M-7 are the findings F1 to F7 of the link protocol model (its
section 4). O-1 to O-4 are points found after the reviews, each with its
state in the table. R3-1 to R3-6 come from the review of the O-2 change
(block specification, section 7.9) against the specification and the
O-1 rule. G-1 to G-5 come from the review of the 133 MHz grade of
release 2.0 (block specification, section 2), which worked the budgets
through at 7.5 ns and 15.0 ns and through one layout serving two grades.
P-1 to P-5 come from the review of the power recovery of release 2.1
(block specification, section 14), which worked the power budget, the
tree, the proofs, hold in shift and the decaps through. C-1 to C-4 come
from the review of the compact derivative of release 2.2 (block
specification, section 15), which worked the 1024x32 read path, the
area budget, the notch and the CI time through.

Bench runs are named as the sign-off command names them
(``test=NAME``), unit tests by bench and test name, and model runs as
``make model`` names them. The block specification is cited as the
specification, and other documents by their titles. The states are:

- passes: every named bench run and sign-off check has passed;
- fixed: the fix is built and its unit tests and model runs are in
  place, with no block-level run named for it;
- open: a named run fails or has not run, or no fix exists.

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
       gap in a frame), test=saturate (951 words per 1000 core cycles)
     - passes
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
     - passes
   * - DR-3
     - A slot leaks when a release ends during a slot write, or a
       duplicate takes a second slot, and 65,536 frames later the stale
       slot matches again and releases old data.
     - high
     - Compare rerun at every slot write's end, release-pending rule,
       duplicates dropped, slots behind expected freed at every change
       of expected (specification 7.6).
     - test=reorder (lost DATA, lost NAK, arrivals during a drain,
       sequence wrap with a gap each side, occupancy back to zero),
       test=reorder +seed=6, test=stress
     - passes (the RTL fault that test=reorder +seed=6 found is fixed)
   * - DR-4
     - A flow drains a repaired gap while an in-order frame of another
       flow arrives, so two writers interleave words in the RapidIO FIFO
       or the frame waits a whole packet.
     - medium
     - One multiplexer switched between packets. A frame that finds a
       release in progress takes the slot path. The 13-cycle bound is
       the cut-through path's latency. Meeting it for held frames would
       need about 4,000 cells of FIFO and was not taken.
     - test=reorder and test=reorder +seed=6 (two interleaved flows
       during a drain), the parser's latency assertion in every run;
       every run prints the first-word latency of the in-order frames
       that wait for another flow's release (testbench description,
       section 9), and ``make release-wait-check`` holds the bench's
       count of such frames to the parser's decisions
     - passes (test=reorder +seed=6 passes since the fix); such frames
       have no latency limit: worst 1,923 ns (230.8 core cycles) in the
       sign-off runs (test=stress +seed=2, run so_dr4)
   * - DR-5
     - A one-word packet is ready in about 7 cycles, but the MAC's
       padding puts ``tlast`` and ``tuser`` at word 14, so its status is
       not known within 13 cycles.
     - medium
     - The RapidIO FIFO holds a packet's last word unpublished until the
       frame's status is known, then sets ``tuser``.
     - test=frames (smallest packets, good and with ``eth_rx_tuser``)
     - passes
   * - DR-6
     - After a give-up the receiver waits on the lost sequence forever
       and the flow fills every slot. After reset the flow tables hold
       power-up values and frames are dropped as duplicates.
     - high
     - SYNC frame at enable and after reset, and a SKIP after a give-up
       (R2-4). Both tables cleared by hardware before the stream slaves
       are ready.
     - test=outage (outage longer than try limit x timeout, reset in
       mid-traffic), test=reset (minimum-length resets)
     - passes (the RTL fault that test=reset found is fixed)
   * - DR-7
     - Software disables a flow while the parser holds a
       read-modify-write of its entry, and the write-back undoes it. A
       MAC written in two halves is sent half new.
     - medium
     - Field ownership with bit-masked unit writes, a 64-bit staging
       register, and commits that wait on an open read-modify-write.
     - test=flowwrites
     - passes
   * - DR-8
     - A chain passes from eth_tx_clk flops (insertion about 1.5 ns) to
       core_clk flops (3.0 ns) and misses shift hold by about 1.5 ns at
       the slow corner.
     - high
     - A lockup latch on the launching clock at every passage between
       trees, in either direction.
     - signoff slack (shift hold at slow, typical and fast), scan chain
       flush of the final netlist (own script, 12 of 12)
     - passes
   * - DR-9
     - With no chip grid given, the IR run feeds every TopMetal1 strap,
       reads under 1% and does not test the 3% limit.
     - medium
     - Assumed TopMetal2 straps, 10 µm wide, one VDD and one VSS per
       100 µm, east to west. Sources only at their crossings with the
       block's TopMetal1 pins (doc/integration.rst, section 4).
     - signoff ir with those sources
     - passes (sign-off ir: 0.04% on VDD, 0.06% on VSS at the feed points, run so_full5)
   * - R2-1
     - The SYNC after a sender's reset is lost, the receiver still
       acknowledges the old sequences, and those ACKs retire new DATA
       that was never delivered.
     - high
     - A flow's first DATA waits behind a SYNC entry, the SYNC is resent
       until a matching REPLY, and ACK and NAK of the flow are ignored
       meanwhile (specification 7.4).
     - test=peer (SYNC lost after the far end's reset), model run link
     - passes
   * - R2-2
     - An oversized packet is dropped after its sequence was written
       back, so the receiver waits on a sequence that is never sent and
       the flow stops until a give-up.
     - high
     - The next sequence is written back only when a packet is accepted
       at ``tlast``. A dropped packet commits nothing and uses no
       sequence.
     - test=frames (oversized and disabled-flow packets between good
       ones)
     - passes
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
     - passes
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
     - passes
   * - R2-5
     - Software rewrites a live flow entry and its commit writes an old
       next sequence, so the flow's later frames are dropped as
       duplicates.
     - high
     - A commit writes software fields always, and unit fields only
       while the flow is disabled and has nothing in flight
       (specification 7.7).
     - test=flowwrites (live entries rewritten during traffic)
     - passes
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
       packets before the REPLY), unit test tests/unit/tx outage
     - passes
   * - M-1
     - F1. DATA is sent while its flow's SYNC is open. A SYNC resent on
       its timer moves the receiver back after DATA 0 was delivered, and
       the replay of DATA 0 is delivered twice.
     - high
     - No DATA of a flow, new or replayed, is sent while its SYNC is
       open (specification 7.4).
     - every unit test of tests/unit/tx (no DATA leaves behind an
       unanswered SYNC; since O-1, syncreplay no longer replays frames
       behind a new SYNC), model runs link_sync_retry (counterexample)
       and link
     - fixed
   * - M-2
     - F2. Give-ups let the sender's next sequence run more than half
       the sequence space past the receiver, and a stale ACK retires a
       frame that never arrived.
     - high
     - New DATA of a flow waits while its SKIP is open. Only the first
       send and timeouts count toward the try limit, so NAKs cannot give
       a frame up early.
     - unit tests tests/unit/tx skiphold and naktries, model runs
       link_window (counterexample) and link
     - fixed
   * - M-3
     - F3. A REPLY to a SYNC sent before a reset closes the SYNC opened
       after it. The new SYNC is lost and the next DATA is retired
       undelivered.
     - high
     - Quiet time of one SYNC resend period after reset, in which no
       SYNC is sent and every ACK, NAK and REPLY is dropped. The link's
       round trip must be shorter (doc/integration.rst, section 7).
     - unit test tests/unit/tx reset, model runs link_reset_reply
       (counterexample) and link
     - fixed
   * - M-4
     - F4. A SKIP carries a sequence that an ACK retires before the SKIP
       arrives. Its REPLY closes it with the receiver still at the gap,
       and the flow's next frames are given up too.
     - high
     - The SKIP sequence is refreshed before every send. The REPLY closes
       the SKIP only if it echoes the current oldest tracked sequence and
       that lies past every sequence given up.
     - unit test tests/unit/tx outage, model runs link_skip_stale
       (counterexample) and link
     - fixed
   * - M-5
     - F5. A receiver reset to expected 0 makes a far sender 2^15 or more
       ahead see its DATA dropped as behind, and ACK 0xFFFF retires it
       undelivered.
     - high
     - Every receive flow is unsynchronized after reset (SYNCED, bit
       17). It drops DATA unacknowledged (DUPLICATES) and takes only a
       SYNC, which it asks the far sender for with RESYNC (specification
       7.6 and 7.9). A SKIP is no longer taken as a SYNC (O-2).
     - unit test tests/unit/rx reset_unsynchronized, model run
       link_receiver_reset (counterexample), test=peer (its resync part)
     - fixed
   * - M-6
     - F6. The parser decides on an expected sequence that a release has
       moved since the table read, and cuts a replayed frame through a
       second time.
     - high
     - A release write of the frame's flow between the table read and the
       decision is forwarded to the decision.
     - unit test tests/unit/rx release_race, model runs
       rxpipe_stale_decision (counterexample) and rxpipe
     - fixed
   * - M-7
     - F7. A stale frame is written to a slot that the release has just
       freed, stays behind expected and, with no further gap, releases
       stale data after a wrap.
     - high
     - The forward of M-6 closes it. The alternative rule set passes
       its own model run.
     - unit test tests/unit/rx release_race, model runs
       rxpipe_stale_slot (counterexample), rxpipe and rxpipe_alternative
     - fixed
   * - O-1
     - A transmit flow is disabled and enabled again with descriptors
       still in flight. The new SYNC moves the receiver past the older
       frames.
     - medium
     - Clearing TX_FLOW_ENABLE gives up the flow's frames in flight:
       the timeout scan retires every descriptor of a flow that is not
       synced, counted in GIVE_UPS with no SKIP, and the commit that
       opens the next SYNC waits until the flow has none
       (specification 7.4).
     - test=outage (its re-enable part, also alone as test=reenable;
       passed in run so_bench, fails on the earlier RTL), unit tests
       tests/unit/tx disable and syncreplay, model runs
       link_reenable_tracked (counterexample) and link
     - passes (whole sign-off run so_clean3)
   * - O-2
     - A packet delivered just before a reset of the receiving end whose
       ACK was lost is delivered once more, because the far sender's
       SKIP carries its oldest tracked sequence.
     - medium
     - An unsynchronized receive flow takes only a SYNC. It drops DATA
       and SKIP and asks for a SYNC with a RESYNC frame (type 6). The
       sender holds every frame of the flow at once, the timeout scan
       gives each up within one round, counted in GIVE_UPS, the SKIP
       entry is removed, and the flow's next commit opens a SYNC with
       its next sequence (specification 7.9).
     - test=peer (its resync part, also alone as test=resync; passed in
       run so_bench, fails on the earlier RTL), unit tests tests/unit/rx
       reset_unsynchronized and tests/unit/tx resync, model runs
       link_receiver_reset_skip (counterexample),
       link_receiver_reset_unsynchronized and link_resets
     - passes (whole sign-off run so_clean3)
   * - O-3
     - The kit ships the SRAMs' fast view at -55 C only, so the fast
       corner combines -40 C cells with -55 C macros.
     - low
     - None in the kit. The macro delays differ by a few percent, toward
       the safe side for hold into the macro (doc/plan.rst, section
       5.1).
     - signoff slack at the fast corner
     - open
   * - O-4
     - Global route left an overflow before detailed routing: 7 in run
       pd_port_buffers, 445 in freeze_ports, at gcells beside TopMetal1
       via-stack columns, the notch's inner corner and the receive
       table's corners; the route gate was passed by hand.
     - low
     - The grid derived from its budget (2 µm straps), the receive table
       raised and both tables one channel west of x = W/2, placement
       density held near the mean in the corner band and between the
       tables, and a Metal2 reserve of 0.3 (runs/pd_route_corner.rst,
       runs/pd_table_passage.rst). The route gate stays at overflow 0.
     - route gate of ``make signoff``; runs frozen_m2 and frozen_m2_s2
       (overflow 0 on two placements) and so_clean3
     - passes
   * - R3-1
     - A transmit flow with an open SKIP entry is disabled while the far
       end resets. The far end answers every SKIP copy with a RESYNC,
       which the sender ignored for an unsynchronized flow, so the entry
       never closed. Eight such entries fill the SYNC table and stop
       every commit and give-up that needs an entry.
     - medium
     - A RESYNC with no open SYNC entry removes the flow's SKIP entry,
       also while the flow is disabled (specification 7.9.5).
     - test=peer (resync part C), model runs link_disabled_resync and
       link_disabled_keeps_skip (counterexample)
     - passes (whole sign-off run so_clean3)
   * - R3-2
     - The O-1 and O-2 changes give up the descriptors of an
       unsynchronized flow in two ways, one by the timeout scan and one
       at once in the event stage with a GIVE_UPS backlog, with different
       timing and counts for one state.
     - medium
     - A RESYNC clears the flow's synced bit, holds its descriptors and
       removes its SKIP entry. The timeout scan of O-1 gives the
       descriptors up within one round, and the commit gate of O-1 holds
       the next SYNC until none is left (specification 7.9.5).
     - test=peer (resync part B), test=outage (re-enable), unit tests
       tests/unit/tx resync and disable
     - passes (whole sign-off run so_clean3)
   * - R3-3
     - A far sender tracks two frames at a reset of the receiving end,
       one of them delivered with its ACK lost. GIVE_UPS rises by 2, one
       packet is lost, and SYNC_SKIPPED adds 0, so no statistic equals
       the loss and the bench's loss check fails.
     - low
     - Specification 7.9.7: the packets lost at a RESYNC are at most the
       frames given up, and the difference is the packets delivered
       whose ACK was lost. The bench takes these losses from the far
       sender's give-ups.
     - test=peer (resync part A: 5 given up, 1 lost, 4 delivered with
       their ACK lost)
     - passes (whole sign-off run so_clean3)
   * - R3-4
     - Two SKIP copies that arrive while the first RESYNC is still owed
       give one RESYNC, not one each as the specification and the test
       case said.
     - low
     - At most one RESYNC per SKIP copy, merged while one is owed
       (specification 7.9.4). The test case accepts one to three
       RESYNC frames for three frames sent back to back.
     - unit test tests/unit/rx reset_unsynchronized, test=peer (resync
       part A)
     - passes (whole sign-off run so_clean3)
   * - R3-5
     - A flow whose SYNC was open at the far end's reset, or a reset of
       the sending end only, loses nothing, against the text "at least
       the first DATA". A RESYNC lost after DATA is not repeated by DATA,
       so the next one follows the far sender's try-limit SKIP, 16,000
       core cycles later at the reset values, not one resend period.
     - low
     - Text of specification 7.9.4 and 7.9.7, doc/integration.rst
       section 7 and spec/rx_side.rst section 3.7: recovery within about
       19,200 core cycles plus a round trip.
     - none (text only; no run loses a RESYNC)
     - fixed (text only)
   * - R3-6
     - The IRQ rule for a RESYNC that gives up nothing is stated two ways;
       a GIVE_UPS backlog loaded by two RESYNCs 15 cycles apart loses
       counts; RXFLOW bit 16 lacks its RESYNC meaning; the quiet-time row
       names RX_ACKS or RX_NAKS for a dropped RESYNC.
     - low
     - IRQ bit 0 and GIVE_UPS count each descriptor given up, nothing for
       a RESYNC that finds none. No backlog: the scan counts one a cycle.
       Text of doc/interface.rst section 4 and specification 8.1.
     - test=peer (resync part C: GIVE_UPS unchanged), unit test
       tests/unit/tx resync (two RESYNCs 15 cycles apart)
     - passes (whole sign-off run so_clean3)
   * - G-1
     - At 7.5 ns the 512x32 read register has +0.003 ns. Clock-to-DOUT
       at slow is 6.62 ns at 0.1 ns of clock slew and about 10 fF on
       DOUT, 6.95 ns with 5% OCV, and the scan flop's setup is 0.32 ns
       with 0.225 ns of uncertainty. At 0.2 ns of clock slew the path
       fails by 0.017 ns.
     - high
     - The tree stage (flow/cts.tcl) feeds each facing pair's read-port
       clock pins (B_CLK) from an earlier tap of their read registers'
       own branch, directly or through one new buffer, whichever
       measures nearest 0.3 ns ahead of the registers, with no tap over
       the fanout limit of 8 (plan, section 4.1; runs/pd_grade133.rst).
       scripts/clock_report.tcl counts the macro clock pins in the skew
       of each domain (0.6 ns). The margin is derived again from the
       extracted load and slews in the plan, section 5.1.
     - signoff slack at slow in func for level jota_erb_133, with the
       eight macros' read paths listed in the run record; the skew
       report with the macro pins in
     - passes (so_r20_133 slack: setup +0.107 ns at slow in func; the
       eight read paths +0.106 to +0.203 ns, runs/release20.rst,
       section 6; skew 0.455 ns with the macro pins in, clock report of
       make signoff at c583a53)
   * - G-2
     - The paths to rework at 133 MHz were to be ranked by one loss of
       0.81 ns, which holds only for core_clk captures. A fab_clk path
       (AHB-Lite decode, register bank) at +1.2 ns at 120 MHz lands at
       -0.42 ns at 66.67 MHz, and wait states are not open to it: the
       registers are zero wait state and the bench is locked.
     - high
     - Release 1.2's routed layout timed under the 133 MHz constraints
       ranks the setup paths by capture clock (runs/pd_grade133_r12.rst).
       No path fails. Worst setup is +0.057 ns on core_clk (SRAM read
       paths and the encapsulator's header) and +0.124 ns on fab_clk
       (AHB-Lite read data from ``ahb_haddr``). The loss per class is
       0.808 ns for core_clk captures and 1.616 ns for fab_clk
       captures.
     - that timing run, recorded with its paths by capture clock before
       the first layout at 7.5 ns (run pd_grade133_r12)
     - passes (run pd_grade133_r12: no path fails on release 1.2's
       layout at 133 MHz)
   * - G-3
     - Four fab_clk cycles are 66.7 ns at 120 MHz and 60 ns at 133 MHz,
       four rising edges of a 12.8 ns clock instead of five, while the
       needs of the 78.125 MHz domains are the same at both grades.
     - low
     - Specification 3.2 derives from the RTL that no synchronizer or
       handshake of those domains needs a clock edge while ``rst_n`` is
       low. Each clears asynchronously with its domain reset, which
       falls with ``rst_n``, so the four edges are margin.
     - test=reset of level jota_erb_133 (minimum-length resets at 7.5
       ns) in its bench and gate-level checks; ``make reset-random`` at
       both grades
     - passes (test=reset in the bench and gatesim checks of so_r20_133
       at 7.5 ns and of so_r20 at 8.333 ns). ``make
       reset-random`` with two start states passed 16 of 16 at 8.333
       ns and 7.5 ns (run reset_grades), and test=reset passed at 7.5
       ns run by hand (run reset_133; testbench description, section
       6.3)
   * - G-4
     - A crossing bound typed as 8.333 ns in the 133 MHz constraints
       lets the Gray pointer bits of ``u_eth_tx_fifo`` and
       ``u_rio_tx_fifo`` skew by more than one 7.5 ns source period.
     - low
     - constraints/jota_erb.func.sdc computes every bound from
       CORE_PERIOD_NS and FAB_PERIOD_NS: each crossing's set_max_delay
       from the periods of its two clocks (get_property period), the
       reset bound as one core period, and the setup uncertainty as 3%
       of each period rounded up to the picosecond.
     - signoff sdc, constrained and crossings of both levels; the SDC
       views of both grades compared for the bounds
     - passes (so_r20 and so_r20_133: sdc, constrained and crossings
       pass at both grades; scripts/sdc_grades.py in make views: the
       func views differ in 11 of 918 commands, each as computed, its
       self test caught a bound typed for 8.333 ns)
   * - G-5
     - The block's arcs (port to register, clock to output) do not
       depend on the period, so Liberty views split by grade would be
       copies of one another. The split that changes arcs is the
       corner.
     - low
     - Liberty per corner and mode, shared by both grades, each corner's
       views written by a run of the layout tool of their own; SDC per
       grade and mode.
     - the view check against the routed block at both grades
     - passes (view check at both grades in make signoff at c583a53:
       +0.1 ps optimistic, -19.3 ps pessimistic at each)
   * - P-1
     - The saving per closed flop is overstated. Every flop is
       ``sg13g2_sdfrbpq_1``, whose clock pin takes about 21.4 fJ a cycle
       with steady data at the typical corner (2.57 µW at 120 MHz); a
       gate costs about 21.8 fJ a cycle. With at most 1.2 µW of tree
       share a closed flop saves about 3.4 µW, so 1,300 flops leave
       38.1 mW against 36.0 mW. The cut is 6.56 mW.
     - serious
     - The estimate is redone (plan, section 10.2): at least 1,910 flops
       closed in every workload cycle by that estimate. Release 2.0 is
       measured by unit and register group before any RTL change, and
       the measurement decides the gated groups (specification, section
       14).
     - the power breakdown of release 2.0 by unit and register group
       with change shares (run record of the power measurement); the
       sign-off power figure of each trial
     - passes (runs/power_measure.rst: release 2.0 by unit and register
       group at both grades, with change shares and the measured cost
       of a flop, 4.96 µW, and a closed gate, 1.82 µW; the candidates
       close 2,321 flop-equivalents; release 2.1 draws 16.16 mW at
       120 MHz and 17.45 mW at 133 MHz in the release runs so_r21 and
       so_r21_133)
   * - P-2
     - A looser tree breaks skew and the read-clock advance. Built to
       0.6 ns, the flops alone spread to about 0.84 ns routed, and fuller
       taps leave the 512x32 B_CLK pins without room for their advance.
     - serious
     - The tree keeps its 0.2 ns build bound and the tap room on the
       read branches; the tree's lever is buffer sizing and gate
       placement only. The tree stage fails when any pair's advance
       falls under 0.20 ns.
     - own skew report with macro pins at each trial; the advance per
       pair in the tree stage's log; sign-off slack at 7.5 ns
     - passes (tree trials pt0 to pt6 and pg1 to pg6 and the release
       layout: core_clk skew with macro pins 0.473 ns on the release
       layout, the advance per pair 0.325 to 0.361 ns after the tree's
       repair and 0.347 to 0.410 ns routed; the tree stage's
       self test without feeds fails at 0.141 to 0.153 ns;
       runs/pd_power_tree.rst, runs/release21.rst)
   * - P-3
     - Lockstep simulation over the locked bench cannot show that a gate
       enable covers every load: an enable that misses a load on a
       branch the bench never takes gives identical ports in every bench
       cycle (mutant 100 survives the bench at 7.5 ns).
     - serious
     - A complete proof per gated group against release 2.0's RTL
       (commit c583a53): equivalence with each gate read as a load
       enable, and induction where an enable is registered a cycle
       ahead; lockstep simulation on top, at both grades.
     - the gate proofs and the lockstep run, each seen to fail once on
       an enable left short of one load
     - passes (``make gate-proof``: every gated group of the eight
       changed units proven, the nine registered enables proven equal
       to the old load condition; ``make lockstep``: 24 runs at 8.333 ns
       and 7.5 ns without a difference; each fails on an unreadable
       commit and on an enable short of one term; runs/gate_proof.rst).
       Bench version 3 of release 2.3 catches mutant 106 (release 2.0's
       mutant 100) at the ports at both grades, by a sweep of RXFLOW
       commits over the receive units' table accesses (testbench
       description, section 14.5)
   * - P-4
     - In shift every gate is open and chains cross core_clk without
       lockup latches. At a 0.6 ns spread a direct hop at the fast
       corner needs about 0.2 ns of padding; at 30% of about 10,460 hops
       that is about 84,000 µm², 7.4% of the standard-cell area, and the
       hold-buffer share passes 8%.
     - serious
     - The 0.2 ns build bound of P-2; the hold-buffer share measured in
       both modes after the first tree with gates.
     - hold-buffer share by mode on that trial and on the final layout;
       sign-off hold in shift at the fast corner
     - passes (hold cells 0.69% of the standard-cell area after the
       first tree with gates and 1.19% on the release layout, with the
       cells each mode needs at the fast corner (400 in shift, 341 in
       func); sign-off hold in shift at the fast corner +0.063 ns;
       runs/pd_power_tree.rst, runs/release21.rst)
   * - P-5
     - Decaps derived from the mean current: an edge at which every gate
       is open still draws release 2.0's 283.8 pC, while the grid's
       share in 2 ns falls to 60.0 pC at 30.0 mA. The rails must give
       223.8 pC, 2.66 nF for 84 mV, 2.10 nF after the block's own
       0.56 nF, above the 2.0 nF placed.
     - minor
     - The decap total is derived from that edge and release 2.1's mean
       current at both grades (plan, section 10.5).
     - the plan's derivation at both grades; the decap total in the
       route stage's log
     - passes (plan, section 10.6: 2.65 nF at 120 MHz and 2.60 nF at
       133 MHz from the all-open edge and the first routed layout's
       mean current, 2.64 and 2.59 nF from the release runs'; the route
       stage places 2.7 nF and prints it)
   * - C-1
     - The 0.20 ns advance floor checks the pair's advance, not what the
       read path gains from it, since each branch below the point where
       B_CLK and the read registers part takes its own 5% derate.
       Release 2.0's reorder bank 3 gained 0.057 ns from 0.254 ns of
       advance (0.033 ns of common-path credit); with the 1024x32's
       7.811 ns late the slack is 8.333 - 0.25 - 0.317 - 7.811 + 0.057 =
       +0.012 ns, and about -0.04 ns at exactly 0.20 ns of advance,
       which the floor passes.
     - serious
     - The tree and route stages also fail on each macro's worst read
       slack at the slow corner with OCV and the common-path credit:
       under +0.10 ns at the tree stage on placement parasitics, under 0
       at global route (plan, section 11.4). The 0.20 ns floor stays.
     - the read-slack check in the tree and route stages, with its
       fault cases: a tree whose feed meets one macro's read registers
       only near the root with 0.20 to 0.25 ns of advance must fail the
       tree stage (``make selftest-tree-far_feed``) and the route stage
       (``make selftest-route-far_feed``); the slow-corner setup report
       listing the read paths of all four 1024x32 macros
     - passes (on the derivative's merged flow the read slack is
       +0.238 to +0.302 ns after the tree and +0.244 to +0.298 ns at
       global route, runs/pd_read_slack.rst, the same in trial c4's
       stage logs; both far-feed cases caught at the derivative, the
       tree stage at -0.073 ns on reorder bank 0, in the derivative's
       self tests on trial c4 and again in ``make signoff`` at ee2112a;
       the release layout's read paths with so_c22's parasitics are
       +0.255 to +0.297 ns, runs/c22_paths_120.txt; plan, section 11.4)
   * - C-2
     - At a 10% smaller L with 40 µm halos on every side, the rows leave
       about 1.40 mm² of free sites, about 80,000 decap cells within
       the ECO room against the 80,942 of 2.7 nF. The channels that go
       with the 512x32 pairs are rows, so they save no area.
     - serious
     - Each ring pair stands against the core's edge on its pinless
       sides with no halo there (window pair north and east, reorder
       pair south): 96,116 µm² more rows, 85,556 decap places within
       the ECO room, 5.7% over the 80,942 cells of 2.7 nF (plan, section
       11.2). The decap total and the ECO room stay.
     - a decap-placement trial on the first floorplan, before the
       outline is fixed, in which the route stage places 2,700 pF
       within every 50 µm square's cap; the die-area goal (at most
       5,770,400 µm²) at sign-off
     - passes (decap trial on trial c0's floorplan: 115,146 candidates,
       3,864.1 pF; 80,891 cells placed for 2,700.0 pF within the caps,
       which allow 3,042.3 pF, 12.7% over; runs/pd_compact.rst. Die-area
       goal met: box 5,769,792 µm², L 4,210,210 µm², goals check of the
       sign-off run so_c4 on trial c4's layout; trial c4's route stage
       placed 80,919 cells, 2,700.0 pF, of 114,911 candidates; the
       release run so_c22 repeats it: goals pass, die area 5,769,792 µm²)
   * - C-3
     - A 10% smaller box with the notch kept a quarter (for example
       2,525.76 x 2,222.64 µm) leaves a notch of 1,262.88 x 1,111.32 µm,
       185 µm too low for a PCS that fills release 2.1's notch
       (1,202.88 x 1,296.54 µm).
     - serious
     - The notch keeps release 2.1's size at the south-east corner; the
       L's own area falls by at least 10% (at most 4,210,800 µm²), and
       the die-area goal is the box this gives, at most 5,770,400 µm²
       (specification, section 15.3). The floorplan check takes the
       notch from the level's settings and holds it to at least
       1,202.88 x 1,296.54 µm.
     - the floorplan check in CI on the derivative's placement, with a
       fault case whose notch is 1 µm short, which it must fail; the
       die-area goal at sign-off
     - passes (the floorplan check holds the notch, 1,202.88 x
       1,296.54 µm, on the derivative's CI placement at 79c2471, whose
       floorplan DEF is byte-equal to trial c4's; the fault case
       ``notch_short`` is caught at both levels with "FAIL  notch
       1202.88 x 1295.54 um holds the PCS slot of 1202.88 x 1296.54 um",
       at jota_erb in CI trial ci22_t1 and at the derivative in its
       self tests on trial c4 and in ``make signoff`` at ee2112a
       (``make selftest-compact``, PASS); die-area goal as in C-2)
   * - C-4
     - CI is already over its 20-minute aim: release 2.1's took 1,301 s
       alone (run ci21b) and 1,785 s beside ``make signoff`` (run
       ci21), before the derivative's synthesis, placement, checks and
       early sign-off are added.
     - minor
     - The two levels' placements run side by side, checks that are
       identical on both levels' RTL run once, and the wall time is
       recorded against the aim.
     - the CI time from an empty build folder, recorded in the run
       table
     - passes (CI from an empty build folder at 1b1138d alone: 1,007 s,
       ``make ci`` 1,002 s, run ci22 in runs/runs.csv, against 1,301 s
       for release 2.1; the two mutant runs at 6 cores each bound it.
       The earlier trial ci22_t1 took 2,662 s under load beside other
       runs and failed on the derivative's floorplan check, since
       mended, and on its mutant bar before its pending row. With bench
       version 3 of release 2.3, whose twelve runs take about 73 s of
       CPU against 57 s, CI from an empty build folder at 14bc19e took
       1,353 s alone, ``make ci`` 1,348 s, run ci24: about 2.5 minutes
       over the 20-minute aim, the mutant runs bounding it)

The bench run ``test=reset`` also checks the reset rules of the
specification (section 3): resets of exactly four fab_clk cycles (66.7
ns at 120 MHz, 60 ns at 133 MHz), and a transfer on every port in the
first cycle after reset. Both bench runs that failed during the review,
``test=reset`` (``ahb_hreadyout`` high while the fab_clk domain was in
reset) and ``test=reorder +seed=6`` (a DATA frame passed over while a
replay was pending), pass since their RTL fixes.

Static IR (DR-9), DRC and LVS are judged by the whole sign-off run
(runs/signoff.rst), where they pass.
