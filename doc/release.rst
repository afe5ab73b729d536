.. ----------------------------------------------------------------------------
.. release.rst  Release notes of jota_erb
.. ----------------------------------------------------------------------------

==========================
Jota-ERB release notes
==========================

Release 2.6 is the layouts and views built by ``make signoff`` at commit
``b85e93d``: the acknowledgment queue mended so that no ACK retires
packets that a software commit made the receive flow drop, with a check
in the top-level bench, and both layouts laid out again on the mended
netlist and signed off at all three levels.
Release 2.5 is the layouts and views built by ``make signoff`` at commit
``6fcc2fc``: the acknowledgment queue mended so that the receive
direction never waits for the MAC, with checks in the top-level bench,
and both layouts laid out again on the mended netlist and signed off at
all three levels.
Release 2.4 is the layouts and views built by ``make signoff`` at commit
``dadd3b7``: five RTL defects seen at the ports mended, each with a check
in the top-level bench, and both layouts laid out again on the mended
netlist and signed off at all three levels.
Release 2.3 is release 2.2's layouts and views, built again by ``make
signoff`` at commit ``9a14615`` and signed off at all three levels with
version 3 of the top-level bench, which catches at the ports the
mutants that version 2 left to unit benches.
Release 2.2 is the layouts and views built by ``make signoff`` at
commit ``ee2112a``: release 2.1's levels ``jota_erb`` and
``jota_erb_133`` unchanged, and the derivative level
``jota_erb_compact``, the same function at 120 MHz on two 1024x32
macros per ring in an L 10% smaller with the PCS notch kept.
Release 2.1 is the layout and views of commit ``28449cc``: release 2.0's
block with clock gates on 131 more register groups, one new layout
signed off at 120 MHz (level ``jota_erb``) and at 133 MHz (level
``jota_erb_133``), at 62% less workload power. Release 2.0 is the layout
and views of commit ``c583a53``, signed off at the same two grades.
Release 1.2 is the layout and views of level ``jota_erb_eco1`` at commit
``13b7e50``, ECO 1 on release 1.1 in metal only. Release 1.1 is the
layout and views of commit ``acbd4e0``, release 1.0 those of commit
``75fa14e``. Each builds from a clean checkout of its commit with ``make
signoff`` (section "Rebuilding releases 1.0 to 2.5").

1. Release 2.6
==============

1.1 Release
-----------

Release 2.6 is built by ``make signoff`` at commit ``b85e93d``. It mends
one defect of release 2.5's RTL that shows at the block's ports, and lays
both layouts out again on the mended netlist:

- an ACK that a receive flow owed when software committed its entry
  with SYNCED = 0 was still sent, carrying the written EXPECTED - 1, and
  retired the far sender's frames that had reached the disabled flow
  and were dropped, so those packets were lost and counted nowhere
  (erb_ackq). The sender now reads SYNCED with EXPECTED and drops the
  ACK of a flow that reads SYNCED = 0 when the ACK is built; the far
  sender gives the frames up and counts them (ports and registers,
  section 6.5).

``make signoff`` from a clean checkout of ``b85e93d`` beside the folder
that holds the locked limits, with build/ linked to an empty folder, ran
the three sign-off runs side by side with ``--record`` (so_r26,
so_r26_133, so_c26)::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each run's lock check passed. ``make signoff`` ended after 6,298 s
with every check and run passed; its own checks include the
derivative's route-stage far-feed fault case, caught again
(runs/release26.rst, section 1).

``make release`` on the same build and checkout (so_r26_release,
so_r26_release_133, so_c26_release, side by side, 3,872 s)::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run's lock and record checks passed (record 21 of 21).

1.2 Changed from release 2.5
----------------------------

- RTL: erb_ackq (reads RXFLOW bits 17:0 on port p1 and drops the ACK of
  a flow that reads SYNCED = 0) and jota_erb (the port's width).
- Bench: the reenable run (and so the outage run) owes an ACK across
  two commits with SYNCED = 0 on a looped flow (testbench description,
  section 16). The twelve runs keep their names.
- Faults and proofs: tests/faults/bench/defect_synced_ack.patch restores
  the old RTL; tests/proof/mends/defect_synced_ack.patch carries the
  mend to release 2.0's copy. The queue's unit bench drops the ACK of an
  unsynchronized flow (case unsynced_ack); the receive units' bench reads
  bits 17:0 of its table model on port p1.
- Layout: at the derivative the flow-enable bank's registers and the
  first gates of its selects keep three free sites on their right
  (runs/pd_release26.rst); jota_erb's settings are release 2.5's.
- Documents: ports and registers, section 6.5 (the ACK owed across a
  commit, and the take-over rule's exception); block specification,
  sections 7.6, 7.9.4 and 8.2; receive side specification, section 6
  and the limits table; testbench description, section 16.
- signoff/pending is removed: the derivative's route-stage far-feed
  fault case is caught on release 2.6's layout.

1.3 Figures
-----------

runs/release26.rst, section 3, gives the figures of the three levels
against release 2.5's. The README's targets give every target.

1.4 Open items
--------------

- Release 2.5's open items stand, but the derivative's route-stage
  far-feed fault case, caught again, and the lock check, which passed in
  make signoff itself.
- The derivative passes the route gate with the flow's placement only;
  with seed 2 it overflows by 13 tracks under the receive table
  (runs/pd_release26.rst, section 4).
- The skew of core_clk at jota_erb (0.573 ns against 0.6 ns) and the
  derivative's setup slack (+0.062 ns) are close to their limits.
- The weaknesses of the mend's check (testbench description, section
  16.6).

1.5 Not run
-----------

- On release 2.6's layouts: idle power, the router trial, the extra DRC
  rules, the density rules and the derivative's renamed views.
- The seed sweeps passed on release 2.6's RTL at both layout levels
  (run sweeps26).


2. Release 2.5
==============

2.1 Release
-----------

Release 2.5 is built by ``make signoff`` at commit ``6fcc2fc``. It mends
one defect of release 2.4's RTL that shows at the block's ports, and lays
both layouts out again on the mended netlist with release 2.4's flow and
level settings:

- with the acknowledgment queue full, a NAK, REPLY or RESYNC request
  waited for room, and while ``eth_tx`` took no frame the receive
  direction stopped behind it: a cut-through packet before its last
  word, and later frames in the Ethernet receive FIFO (erb_ackq). Such a
  request now takes over an entry that owes only an ACK, or is dropped,
  and is recovered as a control frame lost on the link is (receive side
  specification, section 6).

``make signoff`` from a clean checkout of ``6fcc2fc`` with build/ linked
to an empty folder ran the three sign-off runs side by side with
``--record`` (so_r25, so_r25_133, so_c25)::

    SIGNOFF PASS jota_erb: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_compact: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check was not applicable because the checkout lay outside the
folder that holds the locked limits. ``make signoff`` ended with FAIL
after 5,107 s on one own check, the derivative's route-stage far-feed
fault case, which no longer gives the route stage a bad database
(signoff/pending; runs/release25.rst, section 1).

``make release`` on the same build, from a second checkout of
``6fcc2fc`` beside the locked limits (so_r25_release,
so_r25_release_133, so_c25_release, side by side, 3,199 s)::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run's lock and record checks passed (record 21 of 21).

2.2 Changed from release 2.4
----------------------------

- RTL: erb_ackq (a NAK, REPLY or RESYNC request on a full queue takes
  over the lowest-numbered entry that owes only an ACK and is not the
  sender's next pick, or is dropped; the queue takes every request in
  its cycle) and erb_rxparse and jota_erb (the request handshake's ready
  removed).
- Bench: the slots run's parts C (the queue full with ``eth_tx_tready``
  held low) and D (one request on a full queue of ACKs not due); the
  version-3 and release 2.4 checks of the full queue follow the new rule
  (testbench description, sections 14.1 and 15.1). The twelve runs keep
  their names.
- Faults and proofs: tests/faults/bench/defect_ackq_wait.patch restores
  the old RTL; defect_ackq_drain.patch is rebased; tests/proof/mends/
  defect_ackq_wait.patch carries the mend to release 2.0's copy. The unit
  benches of the queue and the receive units follow the rule; the
  queue's sweeps the sender's pick (make survivors21-unit, mutant
  3_r25).
- Layout: no setting changed; both layouts are new runs of the flow.
- Documents: receive side specification, sections 3, 6, 7 and 9; block
  specification, sections 7.6, 7.9.4 and 8.2; ports and registers,
  section 6.5; testbench description, sections 14.1 and 15.1.

2.3 Figures
-----------

runs/release25.rst, section 3, gives the figures of the three levels
against release 2.4's. The README's targets give every target.

2.4 Open items
--------------

- Release 2.4's open items stand, but its make signoff failure, which
  release 2.5's build does not repeat.
- The derivative's route-stage far-feed fault case gives no bad database
  on release 2.5's layout (read slack +0.032 ns at global route), so the
  route stage's read slack check has no fault case that reaches it at
  either layout level (signoff/pending).
- Release 2.5's mutant 3 survives the top-level bench; the queue's unit
  bench catches it for entries 1 to 15.
- The weaknesses of the full-queue checks (testbench description,
  section 15.1).

2.5 Not run
-----------

- On release 2.5's layouts: idle power, the router trial, the extra DRC
  rules, the density rules and the derivative's renamed views. The seed
  sweeps passed on release 2.5's RTL at both layout levels (run
  sweeps25).

3. Release 2.4
==============

3.1 Release
-----------

Release 2.4 is built by ``make signoff`` at commit ``dadd3b7``. It mends
five defects of release 2.3's RTL that show at the block's ports, and
lays both layouts out again on the mended netlist:

- a NAK, REPLY or RESYNC request that found the acknowledgment queue
  full stopped the receive direction until a HOLDOFF expired
  (erb_ackq);
- a flow-table commit could hold ``ahb_hreadyout`` low without bound
  (erb_flowtab); a read now ends within 20 wait states and a commit
  within 21 (ports and registers, section 4.1);
- a give-up while the flow's SKIP or SYNC was open sent a new copy at
  once (erb_retx);
- a SKIP copy that waited for ``eth_tx`` carried a sequence already
  retired (erb_retx);
- the quiet time after reset ignored a SYNC_RETRY written during it
  (erb_retx).

``make signoff`` from a clean checkout of ``dadd3b7`` with build/ linked
to an empty folder ran the three sign-off runs side by side with
``--record`` (so_r24, so_r24_133, so_c24)::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It ended with FAIL after 3,878 s on one own check, the derivative's
far-feed fault case of the tree stage, whose trial stopped with a Tcl
error on the new tree; the trial was mended at ``4258fb7`` and the case
then passed on the same layout (run selftest_c24; runs/release24.rst,
section 1).

``make release`` on the same build (so_r24_release, so_r24_release_133,
so_c24_release, side by side, 2,812 s)::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run's record check passed (21 of 21).

3.2 Changed from release 2.3
----------------------------

- RTL: erb_ackq (the full queue drains for a request of any kind),
  erb_flowtab (after 32 core cycles of wait the register port goes ahead
  of the units; a commit then writes the software fields alone if a
  unit holds or requests the entry), erb_retx (a give-up into an open
  entry keeps its resend time; a retirement marks the flow's SKIP entry
  stale; the quiet time counts ticks up to 16 x the current SYNC_RETRY).
- Bench: one check of each mend in the slots, flowwrites, peer and reset
  runs, each seen to fail on the patch in tests/faults/bench that
  restores the defect (testbench description, section 15). The twelve
  runs keep their names.
- Proofs: the gate proof and the lockstep apply tests/proof/mends to
  release 2.0's copy. The unit benches of the acknowledgment queue and
  of the register bank follow the mended rules. Mutant 90's patch runs
  no more (runs/release24.rst, section 5).
- Layout: at jota_erb a density band under each flow table's pin edge
  at its east end and the read-port feed by worst read slack; at
  jota_erb_compact a 140 µm window channel (runs/pd_release24.rst).
- Documents: receive side specification, sections 3.2, 6 and 7; block
  specification, sections 7.4, 7.7, 8.2 and 11.2; ports and registers,
  sections 4.1 to 4.3, 6.1 and 7; integration notes, section 7.3;
  transmit side specification, sections 3.6, 3.7, 3.10 and 3.12;
  infrastructure specification, section 6.3; the unit specifications;
  plan, section 11.

3.3 Figures
-----------

runs/release24.rst, section 3, gives the figures of the three levels
against release 2.3's. The README's targets give every target.

3.4 Open items
--------------

- Release 2.3's open items stand but the receive side specification's
  two places, which section 6 now states once.
- A commit that waits for its write under traffic holds the receive
  parser off its entry for up to 32 core cycles, against the 3 cycles
  that the 13-cycle cut-through budget assumes (block specification,
  section 11.2). No run reaches it; the cut-through assertion holds in
  every run.
- The derivative's 140 µm channel passed the route gate with the flow's
  placement; with seed 2 one track stays over in two gcells under the
  receive table (runs/pd_release24.rst, section 5).
- The extra DRC rules (0 markers, drc_extra24 and
  drc_extra24_compact), idle power (idle_r24, idle_r24_133, idle_c24) and
  the router trial (trial_r24, trial_c24) were run on a rebuild at
  ``4258fb7`` byte-equal to the release; the router trial's
  single-gate-area fault target fails at the derivative, whose abstract
  routes with no antenna violation under that fault.

3.5 Not run
-----------

- The density rules and the derivative's renamed views on release 2.4's
  layouts. The seed sweeps passed on the mended RTL at both layout
  levels (run sweeps24).

4. Release 2.3
==============

4.1 Release
-----------

Release 2.3 is built by ``make signoff`` at commit ``9a14615``. It
changes the top-level bench alone, to version 3, so that the bench
itself catches the mutants of the sign-off's draws that show at the
block's ports. RTL, constraints, flow stages, level settings and the
three layouts are release 2.2's. The release build's synthesized and
final netlists, final DEF, LEF, Liberty views and SPEF of both layouts
are byte-equal to release 2.2's build of ``ee2112a``; its GDS files are
equal with the dates of their library and structure records zeroed.

Version 2 of the bench left these mutants of release 2.2's draws
uncaught, though each shows at the ports from reset with ``scan_en``
low: 2, 3 and 29 of the draw over all modules and 90 and 105 (104 at
``jota_erb_compact``) of the control draw at every level, and 106 at
7.5 ns. At ``jota_erb_compact`` the bar over all modules (26 of 30) was
missed by one, since survivor 10, a read that no output uses, stays
undecided by the command's set-aside analysis.

``make signoff`` from a clean checkout of ``9a14615`` with build/ linked
to an empty folder ran the three sign-off runs side by side with
``--record`` (so_r23, so_r23_133, so_c23), which ended 5,946 s after the
start::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``make release`` on the same build (runs so_r23_release,
so_r23_release_133 and so_c23_release, side by side at 5 cores each,
6,423 s)::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run's record check passed, 21 of 21 figures within 2% of
runs/signoff.csv.

signoff/pending is gone: the derivative's row for its mutant bar had
nothing under it. The record figures are unchanged: ``--record`` wrote
runs/signoff.csv equal to release 2.2's.

4.2 Changed from release 2.2
----------------------------

- tb/jota_erb_tb.sv and model/erb_ref_pkg.sv: bench version 3
  (testbench description, section 14). New scenarios in four runs, no
  new run: the acknowledgment queue full and RESYNCs owed by 17 flows
  (slots), a REPLY and a NAK owed together and the ACK count across a
  REPLY (slots), compare misses in reorder slots 0 to 3 and a SYNC
  behind a pending release (reorder), the clear in an event's cycle for
  every IRQ_STATUS bit (registers, peer), RXFLOW commits swept over the
  receive units' table accesses (registers). The model gains the ACK
  timing of THRESHOLD and HOLDOFF and the slot drop with every slot
  held.
- Own checks: ``make bench-inventory`` (every version-2 check kept and
  reached by its runs; in make ci and make signoff) and ``make
  bench-catches`` (each new check on its bad input; in make signoff),
  each with a fault case; tests/mutants/bench_mutant.sh runs one bench
  run on a mutant's copy of the RTL.
- signoff/pending removed.

4.3 Figures
-----------

==================  =========================  =========================
Level               Mutants, all / control     Coverage, lines / branches
==================  =========================  =========================
jota_erb            29 of 30 / 20 of 20        99.18% / 96.64%
                    (2.2: 26 / 18)             (2.2: 99.0% / 96.0%)
jota_erb_133        29 of 30 / 20 of 20        99.54% / 97.20%
                    (2.2: 26 / 17)             (2.2: 99.3% / 96.5%)
jota_erb_compact    28 of 30 / 20 of 20        99.18% / 96.64%
                    (2.2: 25 / 18)             (2.2: 99.0% / 96.0%)
==================  =========================  =========================

The survivors left are mutant 5 (proved equivalent in function mode,
``make mutant5-equiv``) and, at the derivative, mutant 10 (``make
survivors22-unit``, ``make mutant10-equiv``). Every other figure of the
three levels is release 2.2's (section 5.3). The bench's twelve runs take
74.4 s of CPU in so_r23 against 57.1 s for version 2 (run
so_bench_base). CI from an empty folder took 1,353 s alone at
``14bc19e`` (run ci24). runs/release23.rst gives the before-and-after
tables, each survivor with the check and line that catch it, and the
bench time by run.

4.4 Open items
--------------

- The bench's runs stay over the command's guidance of 40 s (74.4 s),
  and CI over its 20-minute aim (1,353 s).
- Weaknesses of the new checks (testbench description, sections 14.1.7,
  14.2.6, 14.3.5, 14.4.6, 14.5.5); mutant 106 is caught by a few commit
  timings only.
- The receive side specification's sections 6 and 7 disagree on where a
  frame behind a waiting acknowledgment request stops.
- make signoff's bench catches failed on four cases of its list (words,
  not catches) and were rerun on their own after the list was mended
  (runs catches23b, catches23_fault).
- Release 2.2's open items stand (section 5.4), but the derivative's
  mutant bar.

4.5 Not run
-----------

- Unit specifications were not mended.
- The kit's extra DRC rules and density rules were not run again: the
  GDS equals release 2.2's but for dates (runs drc_extra22,
  drc_extra22_compact, density22, density22_compact stand).

5. Release 2.2
==============

5.1 Release
-----------

Release 2.2 is built by ``make signoff`` at commit ``ee2112a``. It
answers the chip's area budget, which asks for a smaller block for each
of its two ports at the same function and speed (specification,
section 15). It holds three levels:

- ``jota_erb`` (120 MHz) and ``jota_erb_133`` (133 MHz): release 2.1's
  RTL, layout and views unchanged. The release build's final DEF,
  netlist, LEF and slow func Liberty view of ``jota_erb`` are byte-equal
  to those of release 2.1's build of ``28449cc`` (build r21c), and its
  GDS differs only in the dates of the library and structure records
  (compared with the dates zeroed, while the release runs went on);
- ``jota_erb_compact`` (120 MHz only): the derivative. The same
  function, ports, pin sides, clocks and modes as ``jota_erb``, with
  the retransmit window and the reorder buffer each on two two-port
  1024x32 macros instead of four 512x32, in an L of 4,210,210 µm²
  (89.99% of release 2.1's 4,678,746 µm²) with the notch kept at
  1,202.88 x 1,296.54 µm; box 2,400.00 x 2,404.08 µm, 5,769,792 µm²
  (release 2.1: 6,238,328 µm²). Its limits are jota_erb's with the
  die-area goal of at most 5,770,400 µm² in place of the old one.

``make signoff`` builds it from a clean checkout of ``ee2112a`` with
build/ linked to an empty folder: both layouts side by side to GDS and
the views, each layout's own checks, the cross checks of netlist and
RTL, the proofs of jota_erb and of the ring memory in two streams
beside the layouts, then the three sign-off runs side by side with
``--record`` (runs so_r22, so_r22_133 and so_c22), with the routed self
tests, the derivative's self tests and the power estimates beside them.
It took 5,236 s, and its last lines were::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jota_erb_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

The derivative stands SIGNOFF OPEN on one row of signoff/pending only:
its mutant bar over all modules, 25 of 30 caught
(83.3% against 85%), with survivor 10 standing as a limit of the
command (``tool:``). Survivor 10 holds read address bit 10 at 0 in
bank 0's read enable of the reorder ring, so that bank 0 reads at every
read; by the reading of
the RTL no port shows it, and the command's rule that sets aside reads
that no output uses stops its proof at its fixed 26 s of CPU. ``make
survivors22-unit`` (the ring memory unit test's macro-enable check
catches it, runs/rtl_compact.rst, section 7) stands in for it, and
``make mutant10-equiv`` proves the ring memory's read data equal every
cycle with the mutant, on an abstract model of the macro's ports, for
one reset with no read during it (runs/rtl_compact.rst, section 10; run
m10_equiv). That target came after ``ee2112a``; it is part of ``make
signoff`` from ``9ee304e`` on. The derivative's sign-off trial so_c4 on trial c4's layout
gave SIGNOFF FAIL on the mutant bar, on the die-area row then still in
signoff/pending (the goal itself passed, and the row left at
``d5e4e1b``) and on the record, which that run did not write.

The release bars then ran on the same build and checkout (``make
release``, the three levels side by side, runs so_r22_release,
so_r22_release_133 and so_c22_release, 3,614 s)::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jota_erb_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may stand open, so the derivative's release run
fails on its one pending row; every other check passed, its record check
among them (21 of 21).

CI from an empty build folder with an empty HOME passed at ``1b1138d``
(ee2112a's build inputs with later records, documents and the mutant-10
proof target) alone in 1,007 s, ``make ci`` 1,002 s of it (run ci22;
release 2.1: 1,301 s). The earlier trial ci22_t1 took 2,662 s under
load beside other runs and did not pass (design review C-4).

5.2 Changed from release 2.1
----------------------------

- Level. ``jota_erb_compact``, signed off at 120 MHz only: at 7.5 ns the
  1024x32's read path is about 0.55 ns short even with 0.35 ns of
  advance (doc/plan.rst, section 11.4).
- RTL. One source tree for both organizations: the define
  ``ERB_RING_1024`` sets the ring memory's bank count at elaboration,
  ring address bit 10 selecting the macro. Without it the synthesized
  netlist is release 2.1's byte for byte (runs/rtl_compact.rst). A unit
  test drives both organizations with the same random writes, masks and
  reads over all 2,048 addresses, and a lockstep run of the two
  organizations' RTL compares every output port every cycle; each is
  seen to fail on a macro select taken from the wrong address bit.
- Floorplan. The window pair against the north and east core edges and
  the reorder pair against the south edge with no halo there (design
  review C-2), the window pair's channel 120 µm, the transmit table at
  62% of the free height above the receive table, four density bands
  derived from trials c0 to c3 (doc/plan.rst, sections 11.3 and 11.6;
  runs/pd_compact.rst). The floorplan check holds the notch to at least
  1,202.88 x 1,296.54 µm (design review C-3).
- Tree and route. The tree and route stages fail on each two-port
  macro's worst read slack at the slow corner with OCV and the
  common-path credit, under +0.10 ns at the tree stage and under 0 at
  global route, beside the 0.20 ns advance floor, at every level
  (design review C-1; runs/pd_read_slack.rst); jota_erb's DEFs stay
  byte-equal. At the derivative each pair's read-port feed is the
  candidate with the highest worst read-port slack within 0.45 ns of
  advance.
- Grid. The derivative's strap phase is taken from its notch corner,
  210 feed points per net (signoff/jota_erb_compact.sources.toml).
- Own checks. The derivative's self tests: the floorplan check on a
  notch 1 µm short, and the tree and route stages on a feed that meets
  one macro's read registers only near the root.
- CI. The derivative's lock check, RTL checks, placement with the
  floorplan check and early sign-off; the two levels' placements run
  side by side.

5.3 Figures
-----------

doc/integration.rst, section 9, gives the derivative's figures for the
chip, and doc/plan.rst, section 11.7, the measured figures against the
plan. They are trial c4's (its build and its sign-off run so_c4), which
the release run so_c22 repeats from the same stage inputs: the release
build's final DEF, netlist, LEF and slow func Liberty view of the
derivative are byte-equal to trial c4's, its GDS differs only in the
dates of its records, and so_c22's figures and slacks equal so_c4's. In
short:

- die area 5,769,792 µm² against the goal of 5,770,400 µm²;
- read slack of the four 1024x32 at sign-off +0.255 to +0.297 ns, the
  worst setup slack of the block at the slow corner +0.255 ns;
- hold-buffer share 0.98%, typical-corner hold +0.138 ns in func and
  shift;
- decaps 2,700.0 pF in 80,919 cells of 114,911 candidates;
- workload power 14.95 mW at the typical corner (goal 36.0 mW), static
  drop 0.23% on VDD and 0.11% on VSS (run so_c4);
- idle power 12.11 mW over 80 to 130 µs of the workload run (run
  so_cidle22, the power check alone on the release build, with the idle
  configuration of commit ``da2dd08``; runs/release22.rst, section 9).

The figures of ``jota_erb`` and ``jota_erb_133`` are release 2.1's
(section 6.3); the release runs so_r22 and so_r22_133 repeat them on the
same layout.

5.4 Open items
--------------

- The derivative's mutant bar over all modules: 25 of 30 against 85%,
  a ``tool:`` row in signoff/pending (section 5.1). The control bar
  passes, 18 of 20. Tried again at signoff 1.6d on the release build
  (run so_c_retry23): the same verdicts. The design and the locked bench stay as they are.
- The derivative's views carry jota_erb's cell and file names (the cell
  ``jota_erb`` in jota_erb.gds, jota_erb.lef, the Liberty views and the
  netlists). ``make LEVEL=jota_erb_compact views-renamed`` (from commit
  ``1cf7ea9``) writes and checks a renamed set for a chip that uses both
  layouts (doc/integration.rst, section 9.7; run rename_c22).

5.5 Not run
-----------

- The kit's extra DRC rules in the sign-off runs, as at every release of
  over 10,000 cells. They ran apart on both release GDS files (runs
  drc_extra22 and drc_extra22_compact, scripts/extra_drc.sh, judged by
  its ``--judge`` of commit ``cbccdb0``): 862 rules with the main deck, 0
  markers.
- A dynamic droop analysis.
- The derivative at 133 MHz, which has no such grade.

6. Release 2.1
==============

6.1 Release
-----------

Release 2.1 of ``jota_erb`` is commit ``28449cc``. It answers the chip's
power budget, which asks each of its two ports for 15% less power at the
same function and speed: the locked limits of both levels hold a goal on
the workload power, at most 36.0 mW at 120 MHz and 39.8 mW at 133 MHz
(release 2.0: 42.56 and 46.88 mW). It is one new layout, signed off at
both grades as release 2.0 was, with the same outline, pin sides, macro
places, grid and layers.

``make signoff`` built it from a clean checkout of ``28449cc`` with
build/ linked to an empty folder: every stage to GDS and the views, the
own checks at both grades and the routed self tests, the gate proof,
the lockstep runs and the survivors' unit tests beside the layout, and
the whole sign-off runs of both levels side by side with ``--record``
(runs so_r21 and so_r21_133, 4,181 s in all). Their verdicts:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (``make
release``, runs so_r21_release and so_r21_release_133,
2,560 s). Their last lines:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed at ``28449cc`` from an empty build folder with an empty HOME
in 1,301 s alone (run ci21b) and in 1,785 s beside ``make signoff``
(run ci21). runs/release21.rst is
the run record; runs/power_measure.rst measures release 2.0 before the
change.

6.2 Changed from release 2.0
----------------------------

- Function. None, cycle for cycle at every port: every gated group is
  proven equal to release 2.0's RTL with each gate read as a load
  enable, the nine enables registered a cycle ahead are proven equal to
  the old load condition, and both RTLs run in lockstep under the locked
  bench at both grades (design review P-3; runs/gate_proof.rst).
- Clock gates. 131 more gates behind ``erb_clkgate`` in the
  acknowledgment queue, the tracker, the transmit sender, the reorder
  buffer, the encapsulator, the parser, the registers and the flow
  tables: 9,057 of 10,602 flops sit behind a gate, open in 1.4% of the
  cycles on average (specification, section 14). Registers that reset
  to a value other than zero stay on the free clock.
- Tree. Each gate is moved to its group's centre after global placement
  and is a node of the tree; the tree keeps its 0.2 ns build bound, and
  the tree and route stages fail under 0.20 ns of read-clock advance.
  Every 512x32 pair now sits 0.35 to 0.41 ns ahead (design review P-2).
- Placement. A third density band along the transmit table's east end
  (overflow at its north-east corner in trial i1).
- Decaps. 2.7 nF, derived from the edge at which every gate is open
  (design review P-5; doc/plan.rst, section 10.6).
- Own checks. Hold-buffer share on the tree and on the final layout with
  the cells each mode needs (design review P-4); the tree's workload
  power estimate at both grades (runs/pd_power_estimate.rst); power by
  register group of any sign-off run (scripts/power_groups.py); idle
  power (``make power-idle``).

6.3 Figures
-----------

runs/release21.rst, section 6, gives the figures of both grades against
release 2.0: power by kind, idle power, gated share, setup and hold at
each corner and mode, skew and insertion, read advance per pair, hold
buffers in both modes, decaps, static drop, cells, chains, spares,
coverage and mutants. The README's target table gives each target at
both grades. Hand-off figures (doc/integration.rst, section 5.4):
hold-buffer share 1.19% and typical-corner hold +0.150 ns at both
grades; power and idle power in section 4.5 there.

6.4 Open items
--------------

The README's "Closed and open" lists them. New with this release:

- The sign-off's power check charges a clocked scan flop about twice
  the clock-pin energy a cycle of the kit's Liberty; the cause was not
  traced.
- The route gate's margin at the transmit table's corners is thin: the
  same RTL with one packed array's words in the other bit order
  overflowed by 2 tracks there.
- 137 flops that reset to values other than zero stay ungated.
- The gate proof covers function mode only; the lockstep runs alone do
  not show that an enable covers every load.
- Mutants 2, 3, 29, 90 and 105 (and 106 at 133 MHz) survive the locked
  bench; unit tests catch each.

6.5 Not run
-----------

- The kit's extra DRC rules, as at every release of over 10,000 cells.
- A dynamic droop analysis.
- The seed sweeps ``make reset-random``, ``make outage-seeds`` and ``make
  release-wait-check`` on release 2.1's RTL.
- The router trial's fault targets on release 2.1's abstract.

7. Release 2.0
==============

7.1 Release
-----------

Release 2.0 of ``jota_erb`` is commit ``c583a53``. It is a faster grade on
new base layers: one netlist, DEF and GDS signed off at the
specification's 120 MHz and at 133 MHz, where core_clk runs at 7.5 ns
and fab_clk at 15.0 ns, still 1:2 and edge-aligned. Every other clock,
mode, port budget and target is the same at both grades. Each level's
sign-off configuration gives its periods as the mode vars that the
constraints read (signoff/jota_erb.toml at 8.333 and 16.666 ns,
signoff/jota_erb_133.toml at 7.5 and 15.0 ns), with a design
description each (design.json, design_133.json); the bench runs at the
level's core period. The layout stages aim at 133 MHz.

The RTL is release 1.2's with ECO 1 folded in: register interface
version 2 (IRQ_STATUS and IRQ_ENABLE bit 6, ID 0x4A450002) is part of
rtl/, and tb/ and model/ are the locked version-2 bench. eco/ and level
``jota_erb_eco1`` are not in this release.

``make signoff`` built it from a clean checkout of ``c583a53`` with build/
linked to an empty folder, at 8 threads a layout stage: every stage to
GDS and the views, the own checks at both grades and 12 routed self
tests, and the whole sign-off runs of both levels side by side with
``--record`` at 7 cores each (runs so_r20 and so_r20_133, 2,728 s in
all). Their verdicts:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (``make
release``, runs so_r20_release and so_r20_release_133, 2,144 s).
Their last lines:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI passed at ``c583a53`` from an empty build folder with an empty HOME in
921 s (run ci20), and at ``10bbfb8`` in 822 s (run ci20b). Commits
after ``c583a53`` add the records, documents and pictures of this
release, the unit test of mutant 100 and the register unit test's
version-2 expectation; they change no RTL, constraint, flow stage,
layout check or sign-off configuration. runs/release20.rst is the run
record.

7.2 Changed from release 1.2
----------------------------

- Function. None against release 1.2: version 2 of the register
  interface, now in rtl/. The grade changes no register.
- Grades. Two levels sign off the one layout. The constraints compute
  every bound that follows a period (setup uncertainty, crossing bounds,
  reset bound) from the grade's periods, and the two grades' SDC views
  are compared line by line (design review G-4). Liberty per corner and
  mode serves both grades; SDC views are per grade and mode
  (doc/integration.rst, section 5; design review G-5).
- Read-port clocks. Each facing pair of 512x32 macros has its B_CLK pins
  fed from an earlier tap of its read registers' branch, directly or
  through one new buffer, 0.20 to 0.33 ns ahead of the registers; read
  slack at 133 MHz is +0.106 to +0.203 ns (design review G-1;
  doc/plan.rst, sections 4.1 and 5.1).
- Floorplan. Both flow tables stand one channel further west (two
  channels short of x = W/2), and the density limit between them reaches
  W/2; the tightest global-route area fell to 104% (doc/plan.rst,
  section 2.3; runs/pd_grade133.rst).
- New base layers: new spares (66 clusters, none in use, reach
  229.47 µm), new decaps (2,000 pF, budget derived again at 133 MHz),
  new chains (871 to 872 flops), hold buffers 0.92%.
- Release 1.2's layout timed at 133 MHz ranked the paths first (run
  pd_grade133_r12; design review G-2). The minimum reset at each grade is
  derived in the specification, section 3.2 (design review G-3).

7.3 Figures
-----------

runs/release20.rst, section 5, gives the figures of both grades against
release 1.2's so_r12_eco1: setup and hold at each corner and mode, skew
and insertion, the read-path slack of the eight 512x32 macros, power,
static drop, hold buffers, cells, chains and spares. The README's
target table gives each target at both grades. Hand-off figures
(doc/integration.rst, section 5.4): hold-buffer share 0.92% and
typical-corner hold +0.146 ns at both grades.

7.4 Open items
--------------

The README's "Closed and open" lists them. New with this release:

- Read-port clocks of window banks 2 and 3 sit 0.21 ns ahead, not
  0.3 ns, since the tap that would give it drives 8 pins already; reorder
  bank 3's clock paths share only the root. Every read path meets
  7.5 ns.
- Mutant 100 survives the locked bench at 7.5 ns (29 of 30 and 19 of 20
  at 133 MHz; the bars are 26 and 14).
- The Liberty views' ``minimum_period`` arcs are those of 120 MHz,
  pessimistic at 133 MHz by 25 ps on core_clk and 50 ps on fab_clk.

7.5 Not run
-----------

- The kit's extra DRC rules, as at every release of over 10,000 cells.
- A dynamic droop analysis.
- The seed sweeps ``make reset-random``, ``make outage-seeds`` and ``make
  release-wait-check`` with their default counts; they ran at both
  grades with small counts.

8. Release 1.2
==============

8.1 Release
-----------

Release 1.2 of ``jota_erb`` is ECO 1 on release 1.1: the layout and
views of level ``jota_erb_eco1`` built at commit ``13b7e50``. It brings
the register interface to version 2 (doc/interface.rst, section 4):
IRQ_STATUS bit 6 (RESYNC), set when a received RESYNC finds its transmit
flow synchronized with no SYNC open, its enable in IRQ_ENABLE, the
bypass of both, and ID 0x4A450002. The change is made in metal only on
release 1.1's spare cells. rtl/, constraints/ and flow/ are release
1.1's, and tb/ and model/ those of commit 2f9211b, so that ``make``
rebuilds release 1.1's database unchanged. The RTL, model and bench
changes are patches in eco/, which ``make eco-src`` applies to a copy in
build/jota_erb_eco1/src.

``make signoff`` built it from a clean checkout of ``13b7e50`` with
build/ linked to an empty folder, at 8 threads a layout stage: release
1.1 to GDS with its own checks and self tests, the patched copy and its
synthesis, the ECO stage on release 1.1's final database, the ECO's
views, its own checks and self tests, and the whole sign-off runs of
both levels side by side with ``--record`` at 7 cores each (runs so_r12
and so_r12_eco1, 3,410 s in all). Their verdicts:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (``make
release``, runs so_r12_release and so_r12_release_eco1, 2,658 s).
Their last lines:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_eco1: 31 passed; not applicable: rebuilt, levels, faults

``make eco-views`` builds release 1.2's views into
build/jota_erb_eco1/final/, with the names of release 1.1's
(doc/integration.rst, section 5.1). The LEF is release 1.1's byte for
byte.

Commits after 13b7e50 add the records and documents of this release, the
ECO picture and the marks of clusters in use in the spare list; they
change no RTL, constraint, flow stage, ECO stage, layout check or
sign-off configuration.

8.2 Changed from release 1.1
----------------------------

- Function. IRQ_STATUS bit 6 and IRQ_ENABLE bit 6, with ``irq``, the
  clear by writing 1 and the bypass as for bits 0 to 5, and ID version 2.
  The bench checks bit 6 at every received RESYNC (the RESYNC part of
  test=peer, the outage run, the reset tests), both outcomes of a clear
  in the event's own cycle, the masked and unmasked ``irq``, the bypass
  and the ID, and fails on release 1.1's RTL (``make
  eco-bench-unpatched``; runs/eco1_bench.rst).
- Layout. 23 spare cells of clusters spare_23, spare_30, spare_37 and
  spare_24 carry the patch; 74 nets are rerouted and every other wire is
  as in release 1.1. No cell is added, removed, moved or resized, fill
  and decaps included, and TopMetal1, TopVia1 and TopMetal2 are
  unchanged (the frozen check). Nine masks change: Metal1 to Metal5 and
  Via1 to Via4, against four that the change needs (doc/plan.rst,
  section 9; runs/eco1.rst, section 5).
- The four new registers are sinks of their domains' trees and sit on
  scan chains 5, 6 and 11, now 871 to 874 flops long.
- Static drop. The VDD figure (0.41%, unchanged) is explained: the IR
  solver's model of Metal1 puts 17 to 38 Ω in series with a rail where
  cell fingers across it overlap by 5 to 10 nm, and release 1.1's decaps
  made many more such places. By hand the worst point reads 2.7 mV
  (0.22%). The grid has no fault to mend (runs/pd_vdd_drop.rst;
  doc/integration.rst, section 4.3).
- The testbench's outage run as changed after release 1.1 has its first
  whole sign-off run in so_r12.

8.3 Figures
-----------

The table gives the figures of release 1.2's run so_r12_eco1 against
release 1.1's so_r11.

====================================  ======================  ====================  ====================
Target                                Limit                   so_r11 (1.1)          so_r12_eco1 (1.2)
====================================  ======================  ====================  ====================
Setup, slow corner, func              ≥ 0 ns                  +0.865 ns             +0.865 ns
Setup, slow corner, shift             ≥ 0 ns                  +16.724 ns            +16.723 ns
Hold, slow / typical / fast           ≥ 0 ns                  +0.234 / +0.145 /     +0.212 / +0.144 /
                                                              +0.037 ns             +0.036 ns
Hold buffers                          < 8% of cell area       1.20% (954 cells)     1.20% (954 cells)
Skew within each domain               ≤ 0.6 ns                0.252 ns (core_clk)   0.252 ns (core_clk)
Insertion, core_clk, slow             ≤ 3.0 ns                1.460 ns              1.461 ns
Insertion, other clocks, slow         ≤ 2.7 ns                1.343 ns              1.343 ns
core_clk and fab_clk apart, slow      ≤ 0.3 ns                0.106 ns              0.101 ns
Static IR drop, VDD / VSS             ≤ 3%                    0.41% / 0.18%         0.41% / 0.18%
Scan chains                           12, within 10%          871 to 872 flops      871 to 874 flops
Throughput                            ≥ 950 words a kcycle    951                   951
Cut-through latency                   ≤ 13 core cycles        asserted; 212 ns      asserted; 212 ns
Coverage, lines / branches            ≥ 90%                   98.9% / 97.5%         98.9% / 97.5%
Mutants, all / control                26 of 30 / 14 of 20     29 of 30 / 20 of 20   29 of 30 / 20 of 20
Router markers, antennas, DRC, LVS    none                    none                  none
Die area (locked goal)                ≤ 6,238,400 µm²         6,238,328 µm²         6,238,328 µm²
Cells added, removed, moved, resized  0 (ECO goals)                                 0, 0, 0, 0
Nets rerouted                         ≤ 74 (ECO goal)                               74
Masks changed                                                                       9 of 34 layers
Power, workload, typical corner                               42.6 mW               42.6 mW
Largest port-net capacitance, slow                            5.3 fF                5.3 fF
View check with driving cells         10 ps opt. 25 ps pess.  +0.1 / -18.7 ps       +0.1 / -18.7 ps
Spare clusters in use / unused                                0 / 66                4 / 62
Reach to an unused cluster                                    229.7 µm              398.49 µm
====================================  ======================  ====================  ====================

Setup is unchanged within 1 ps. The slow corner's worst hold moved by
22 ps on a path that the change does not touch (``ahb_hwdata[23]`` to
``u_regs.timer_config[23]``), whose rerouted neighbours change its
coupling. runs/eco1.rst gives the trials, the clean-checkout run and the
masks and nets; runs/signoff_so_r12_eco1.rst the worst path of each mode,
corner and check.

8.4 Open items
--------------

==================================  ==============================================
Item                                Figure
==================================  ==============================================
Instance count                      46,050 standard cells after synthesis against
                                    about 31,000
Fast corner of the SRAMs            the kit's only fast view is at -55 °C, the
                                    cells' at -40 °C (design review item O-3)
Extra DRC rules of the kit          not run, as at a release of over 10,000 cells
TopMetal1 density                   about 2% against the technology LEF's 25%;
                                    fill left to the chip
Static drop as a bound              the sign-off figure (0.41%) is no close bound
                                    of one rail; the plan's hand case, 0.51%,
                                    bounds the block (runs/pd_vdd_drop.rst)
Decap budget                        an estimate (84 mV droop allowance); no
                                    dynamic droop analysis was run
Masks of ECO 1                      9 changed against the 4 that the change
                                    needs; touched nets are rerouted whole
Spare reach after ECO 1             398.49 µm from a register to its nearest
                                    unused cluster, over the 250 µm reach
In-order frame behind a release     no limit stated; 1,923 ns worst in the
                                    sign-off runs, up to 4,769 ns with other
                                    seeds (section 9.5)
Bench time                          42 to 61 s for the twelve runs, against the
                                    sign-off command's 40 s
Outage run's bounded checks         where a SKIP meets a release, SYNC_SKIPPED
                                    and losses are checked within a bound of
                                    1 to 3 (testbench description, section 10.6)
Mutant 5                            proved in function mode only
==================================  ==============================================

8.5 Not run
-----------

- The kit's extra DRC rules.
- A dynamic droop analysis of the decaps.
- A router trial on release 1.2's abstract, which is release 1.1's file
  byte for byte (trial_r11 stands for it).
- An early sign-off run of the ECO.
- A route that keeps the reused nets' wires and adds only their new
  branches.
- Shift mode in the mutant-5 proof.
- A gate-level simulation with delays: the sign-off command's gate-level
  run and the scan flush run without cell delays.

Rebuilding releases 1.0 to 2.5
==============================

Each earlier release rebuilds from a clean checkout of its own commit,
with the installed tools, in the same way as its release run was made.
The table gives each release's commit, levels and commands, and the
runs that built it.

=======  ===========  =================  ===============================  ====================================
Release  Commit       Levels             Commands, in the checkout        Release runs, time
=======  ===========  =================  ===============================  ====================================
1.0      ``75fa14e``  jota_erb           ``make signoff``, then the       so_clean3 (1,645 s after a first
                                         release bars by hand (below)     invocation of 572 s), so_release
                                                                          (1,287 s)
1.1      ``acbd4e0``  jota_erb           ``make signoff``, then ``make    so_r11 (2,326 s), so_r11_release
                                         release``                        (1,848 s)
1.2      ``13b7e50``  jota_erb,          ``make signoff``, then ``make    so_r12 and so_r12_eco1 (3,410 s),
                      jota_erb_eco1      release``                        so_r12_release and
                                                                          so_r12_release_eco1 (2,658 s)
2.0      ``c583a53``  jota_erb,          ``make signoff``, then ``make    so_r20 and so_r20_133 (2,728 s),
                      jota_erb_133       release``                        so_r20_release and
                                                                          so_r20_release_133 (2,144 s)
2.1      ``28449cc``  jota_erb,          ``make signoff``, then ``make    so_r21 and so_r21_133 (4,181 s),
                      jota_erb_133       release``                        so_r21_release and
                                                                          so_r21_release_133 (2,560 s)
2.2      ``ee2112a``  jota_erb,          ``make signoff``, then ``make    so_r22, so_r22_133 and so_c22
                      jota_erb_133,      release``                        (5,236 s), so_r22_release,
                      jota_erb_compact                                    so_r22_release_133 and
                                                                          so_c22_release (3,614 s)
2.3      ``9a14615``  jota_erb,          ``make signoff``, then ``make    so_r23, so_r23_133 and so_c23
                      jota_erb_133,      release``                        (5,946 s to the sign-off runs'
                      jota_erb_compact                                    end), so_r23_release,
                                                                          so_r23_release_133 and
                                                                          so_c23_release (6,423 s)
2.4      ``dadd3b7``  jota_erb,          ``make signoff``, then ``make    so_r24, so_r24_133 and so_c24
                      jota_erb_133,      release``                        (3,878 s), so_r24_release,
                      jota_erb_compact                                    so_r24_release_133 and
                                                                          so_c24_release (2,812 s)
2.5      ``6fcc2fc``  jota_erb,          ``make signoff``, then ``make    so_r25, so_r25_133 and so_c25
                      jota_erb_133,      release``                        (5,107 s), so_r25_release,
                      jota_erb_compact                                    so_r25_release_133 and
                                                                          so_c25_release (3,199 s)
=======  ===========  =================  ===============================  ====================================

A rebuild needs the following:

- A clean checkout of the commit, with build/ a link to an empty folder
  under /var/cache made by hand (for example ``ln -sfn
  /var/cache/jota_erb/r11 build``). Each release's README says that
  build/ is such a link, and each release run started from an empty one.
- The limits locked at the release's time beside the checkout, since
  the sign-off command's lock check compares the checkout's copies with
  the locked files kept beside it. signoff/jota_erb.limits.toml is the
  same file at the three commits and in release 2.0. Release 1.2 also
  needs the locked limits of level jota_erb_eco1, of which its checkout
  holds the copy (signoff/jota_erb_eco1.limits.toml). Release 2.0's
  locked files do not serve, because they also hold the version-2 bench
  and model, and tb/jota_erb_tb.sv and model/erb_ref_pkg.sv differ from
  them at each of the three commits. Release 2.0 needs the locked files
  of its time: the limits of both levels without the power goals of
  release 2.1 (its checkout holds both copies, signoff/jota_erb.limits.toml
  and signoff/jota_erb_133.limits.toml) and the version-2 bench and model,
  which its tb/ and model/ hold unchanged. Release 2.1 needs the locked
  files of its time in the same way: the limits of both levels with the
  power goals of release 2.1 (its checkout holds both copies) and the
  version-2 bench and model.
- ``make signoff`` writes the record (``--record``, the default of
  SIGNOFF_FLAGS) into runs/signoff.csv of the checkout, and the release
  bars then compare the run's figures with that record. A ``git diff``
  of runs/signoff.csv after ``make signoff`` shows how far the rebuild's
  figures are from those of the release.

Release 1.0's Makefile has no ``release`` target, which came in a later
commit. Its release bars ran, after ``make signoff``, with the command
that the later target holds::

    signoff run signoff/jota_erb.toml --release -j 12 --out build/signoff-release

SIGNOFF_FLAGS may not hold ``--record`` and ``--release`` together: the
sign-off command refuses them in one run, which stopped the first
invocation of so_clean3 before its sign-off run. At release 1.2 ``make
signoff`` builds release 1.1, then ECO 1 on its final database, and runs
the sign-off runs of both levels side by side. ``make release`` then runs
the release bars of both levels, and the ECO level's bars first make the
patched copy of the sources (``make eco-src``), whose design description
they read.

The runs named in the table are recorded in runs/signoff.rst, sections
8 to 10. None of the three was rebuilt again for release 2.0.

9. Release 1.1
==============

9.1 Release
-----------

Release 1.1 of ``jota_erb`` is commit ``acbd4e0`` of this repository: a
base-layer respin of release 1.0 on the same RTL (no RTL, constraint or
locked-limit change against commit 75fa14e) and the same frozen
outline. It adds one buffer at each data pin, 66 spare clusters, 2.0 nF
of decaps, and an abstract that a router has read.

``make signoff`` built it from a clean checkout of that commit with
build/ linked to an empty folder, at 8 threads a layout stage and 12
cores for the sign-off command: every stage to GDS and the views, the
own checks and their self tests, and the whole sign-off run so_r11 with
``--record``, 2,326 s in all (runs/signoff.rst, section 9). Its verdict:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (run
so_r11_release, ``make release``, 1,848 s). Its last line:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make`` builds the same views as release 1.0 (section 10.2) into
build/jota_erb/final/.

Commits after acbd4e0 add the records and documents of this release, and
change the testbench's outage run (section 7.2); they change no RTL,
constraint, flow stage or layout check.

9.2 Changed from release 1.0
----------------------------

- Boundary buffers. Every data pin has one ``sg13g2_buf_4`` of its own,
  fixed before global placement within 25 µm of the pin (12.91 µm at
  most), and every port net is a stub of at most 5.3 fF at the slow
  corner, against 0.403 pF on ``scan_in[0]`` in release 1.0. The view
  check now bounds the views with the constraints' driving cell on every
  data input as it bounds the bare arcs, and passes at every corner and
  mode (largest difference +0.1 ps and -18.6 ps); in release 1.0 the view
  was up to 136 ps optimistic for hold there (doc/plan.rst, section 2.5;
  runs/pd_boundary.rst; doc/integration.rst, sections 3.4 and 5.2).
- Spare cells. 66 clusters of 22 cells (two scan flops with reset, one
  gate of each common function, two buffers, ties), 19,879 µm², 1.75% of
  the standard-cell area; every register lies within 250 µm of a
  cluster (229.7 µm at most). They are fixed, tied, on no scan chain and
  no clock tree, and named ``spare_*`` (doc/plan.rst, section 8;
  runs/pd_spares.rst; doc/integration.rst, section 8, lists each
  cluster).
- Decaps. 2.0 nF of ``sg13g2_decap_8`` and ``sg13g2_decap_4`` (61,027
  cells), placed in the route stage before detailed routing, 100 at each
  SRAM's pin edge and the rest by IR drop, with room kept for the ECO.
  The trials on release 1.0's layout found decaps clean for the kit's
  DRC deck both after routing and before detailed routing (rule M1.b:
  0 markers); the flow places them before detailed routing, where the
  router keeps its Metal1 off them by construction (doc/plan.rst,
  section 3.7; runs/pd_decap.rst).
- Abstract. The notch pins' keep-out runs on to the notch's edge (release
  1.0's abstract left a 0.09 µm strip that shorted all 190 notch pins of
  two copies in a router trial), and pins whose gates join above the
  pin's layer carry their gate and diffusion area per layer. The router
  trial (``make abstract-trial``) routes two copies in a test top with
  every pin reached, no router marker and no antenna violation (run
  trial_r11; doc/integration.rst, section 5.5).
- Testbench. Every run prints the first-word latency of in-order frames
  that wait for another flow's release (section 9.5). After acbd4e0 the
  outage run's reference model follows the block's release timing and
  its expectation allows give-ups within one timer tick: the earlier
  failures with seeds other than the sign-off seed (6 of 24) were bench
  faults, and seeds 1 to 48 now pass (``make outage-seeds``; testbench
  description, section 10).

9.3 Figures
-----------

The table gives the figures of release 1.1's run so_r11 against release
1.0's so_clean3.

====================================  ======================  ====================  ====================
Target                                Limit                   so_clean3 (1.0)       so_r11 (1.1)
====================================  ======================  ====================  ====================
Setup, slow corner, func              ≥ 0 ns                  +0.144 ns             +0.865 ns
Setup, slow corner, shift             ≥ 0 ns                  +16.287 ns            +16.724 ns
Hold, slow / typical / fast           ≥ 0 ns                  +0.204 / +0.107 /     +0.234 / +0.145 /
                                                              +0.047 ns             +0.037 ns
Hold buffers                          < 8% of cell area       1.03% (848 cells)     1.20% (954 cells)
Skew within each domain               ≤ 0.6 ns                0.272 ns              0.252 ns (core_clk)
Insertion, core_clk, slow             ≤ 3.0 ns                1.694 ns              1.460 ns
Insertion, other clocks, slow         ≤ 2.7 ns                1.593 ns              1.343 ns
core_clk and fab_clk apart, slow      ≤ 0.3 ns                0.072 ns              0.106 ns
Static IR drop, VDD / VSS             ≤ 3%                    0.22% / 0.21%         0.41% / 0.18%
Scan chains                           12, within 10%          871 to 872 flops      871 to 872 flops
Throughput                            ≥ 950 words a kcycle    951                   951
Cut-through latency                   ≤ 13 core cycles        asserted; 212 ns      asserted; 212 ns
Coverage, lines / branches            ≥ 90%                   98.9% / 97.5%         98.9% / 97.5%
Mutants, all / control                26 of 30 / 14 of 20     29 of 30 / 20 of 20   29 of 30 / 20 of 20
Global-route overflow at the gate     0                       0                     0
Router markers, antennas, DRC, LVS    none                    none                  none
Die area (locked goal)                ≤ 6,238,400 µm²         6,238,328 µm²         6,238,328 µm²
Power, workload, typical corner                               42.8 mW               42.6 mW
Largest port-net capacitance, slow                            0.403 pF              0.0053 pF
View check with driving cells         10 ps opt. 25 ps pess.  136 ps optimistic     +0.1 / -18.6 ps
Spare cells                                                   none                  1.75% of cell area
Decaps                                                        none                  2.0 nF
Standard-cell area (sign-off)                                 1.115 mm²             1.139 mm²
====================================  ======================  ====================  ====================

Setup at the slow corner moved from +0.144 ns to +0.865 ns with the new
placement (the worst path is now u_rio_rx_fifo.read_pointer[1] to
u_encap.header_step[1]). runs/signoff.rst, section 9, gives the worst
path of each mode, corner and check.

9.4 Open items
--------------

==================================  ==============================================
Item                                Figure
==================================  ==============================================
Instance count                      46,050 standard cells after synthesis against
                                    about 31,000
Fast corner of the SRAMs            the kit's only fast view is at -55 °C, the
                                    cells' at -40 °C (design review item O-3)
Extra DRC rules of the kit          not run, as at a release of over 10,000 cells
TopMetal1 density                   about 2% against the technology LEF's 25%;
                                    fill left to the chip
VDD static drop                     0.41% against 0.22% in release 1.0; the
                                    rise is local to short row pieces west of
                                    the receive table's halo, cause not found
                                    (limit 3%)
Decap budget                        an estimate (84 mV droop allowance); no
                                    dynamic droop analysis was run
In-order frame behind a release     no limit stated; 1,923 ns worst in the
                                    sign-off runs, up to 4,769 ns with other
                                    seeds (section 9.5)
Bench time                          46 to 50 s for the twelve runs under load,
                                    against the sign-off command's 40 s
Outage run's bounded checks         where a SKIP meets a release, SYNC_SKIPPED
                                    and losses are checked within a bound of
                                    1 to 3 (testbench description, section 10.6)
Mutant 5                            proved in function mode only
==================================  ==============================================

9.5 First-word latency of in-order frames (design review item DR-4)
-------------------------------------------------------------------

The 13-cycle bound on an in-order packet's first word holds for frames
that are cut through. An in-order frame whose decision finds the release
engine holding the RapidIO FIFO's write side for another flow goes
through a reorder slot instead (design review item DR-4). It waits for
that release and any release picked ahead of it, and leaves its slot
only after its own last word has arrived. Later in-order frames of its
flow follow it through the slots. The bench measures the first-word
latency of such frames from the Ethernet receive port to the RapidIO
transmit port. The worst in the sign-off runs is 1,923 ns (230.8 core
cycles) in test=stress +seed=2 (run so_dr4), against 212 ns for a
cut-through frame. test=reorder and test=reorder +seed=6 have 17 and 14
such frames, worst 1,376 ns and 1,338 ns. No limit is stated for this
latency, and the figure is not a bound. It grows with the frames that
the release still holds, up to 15 of 276 bytes, and with backpressure on
the RapidIO port; other seeds of the same tests give up to 4,769 ns
(test=stress +seed=13).

9.6 Not run
-----------

- The kit's extra DRC rules.
- A dynamic droop analysis of the decaps.
- A metal-only change routed with the spare cells.
- Shared nets, chip signals over the block on TopMetal2, the MX and R180
  orientations and chip timing in the router trial.
- Shift mode in the mutant-5 proof.
- A gate-level simulation with delays: the sign-off command's gate-level
  run and the scan flush run without cell delays.
- A whole sign-off run with the testbench as changed after acbd4e0. Its
  parts ran: CI ran lock, design, bench, coverage and mutants on it at
  commit f6fad84 (passed), and ``signoff run --only design,bench,gatesim``
  at that commit on so_r11's build (run so_r11_tb) passed, gatesim 24 of
  24 on the synthesized and final netlists.

10. Release 1.0
===============

10.1 Release
------------

Release 1.0 of ``jota_erb`` is commit ``75fa14e`` of this repository:
the Ethernet-encapsulated RapidIO bridge port, one flat level in IHP
SG13G2 at 120 MHz, 46,050 standard cells after synthesis and ten
SRAM macros on the L-shaped outline of 2,405.76 x 2,593.08 µm.

``make signoff`` built it from a clean checkout of that commit with
build/ linked to an empty folder, at 8 threads a layout stage and 12
cores for the sign-off command: every stage to GDS and the views, the
own checks and their ten self tests, and the whole sign-off run
so_clean3 with ``--record``, 37 minutes in all (runs/signoff.rst, section
8.2, which also gives the first invocation that the sign-off command
refused for asking for ``--record`` and ``--release`` together). Its
verdict:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (run
so_release, the command of ``make release``, 1,287 s). Its record check
held the figures within 2% of those so_clean3 recorded, and nothing was
pending. Its last line:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commits after 75fa14e add these records, the documents and the
Makefile's ``release`` target, and change no RTL, constraint, flow stage
or check.

10.2 Delivered
--------------

``make`` builds every view from a clean checkout into
build/jota_erb/final/. The table gives each view (doc/integration.rst,
section 5).

==============================  ==================================================
View                            Content
==============================  ==================================================
jota_erb.gds                    layout with the kit's cells and SRAMs merged, pin
                                labels on every pin
jota_erb.lef                    abstract with antenna data on every signal pin
jota_erb.MODE.CORNER.lib        timing views for func and shift at slow, typ and
                                fast, each from a session of its own
jota_erb.v, jota_erb.sim.v      final netlist; netlist for simulation
jota_erb.CORNER.spef            parasitics at slow, typ and fast
jota_erb.func.sdc,              constraints of both modes as the chip reads
jota_erb.shift.sdc              them
==============================  ==================================================

doc/integration.rst gives placement, clocks, power, reset and link notes
for the chip, and doc/interface.rst what is seen at the ports and
registers.

10.3 Figures
------------

The table gives the figures of the release run so_clean3 against the
block specification's targets.

====================================  ======================  ========================================
Target                                Limit                   so_clean3
====================================  ======================  ========================================
Setup, slow corner, 5% OCV            ≥ 0 ns                  +0.144 ns (func), +16.29 ns (shift)
Hold, slow / typical / fast           ≥ 0 ns                  +0.204 / +0.107 / +0.047 ns
Hold at the typical corner            ≥ 0 ns                  +0.107 ns (func and shift)
Hold buffers                          < 8% of cell area       1.03% (848 cells, 11,534 µm²)
Skew within each domain               ≤ 0.6 ns                0.272 ns (core_clk, slow)
Insertion, core_clk                   ≤ 3.0 ns                1.694 ns (slow)
Insertion, other clocks               ≤ 2.7 ns                1.593 ns (fab_clk, slow)
core_clk and fab_clk apart            ≤ 0.3 ns                0.072 ns (slow)
Static IR drop per rail               ≤ 3%                    0.22% (VDD), 0.21% (VSS)
Scan chains                           12, within 10%          12 of 871 to 872 flops
Throughput                            ≥ 950 words a kcycle    951
Cut-through latency                   ≤ 13 core cycles        asserted on every frame; 212 ns
Coverage, lines / branches            ≥ 90%                   98.9% / 97.5%
Mutants, all / control                26 of 30 / 14 of 20     29 of 30 / 20 of 20
Global-route overflow at the gate     0                       0
Router markers, antennas, DRC, LVS    none                    none
Die area (locked goal)                ≤ 6,238,400 µm²         6,238,328 µm²
Power, workload, typical corner                               42.8 mW
====================================  ======================  ========================================

The worst path of each mode, corner and check is in runs/signoff.rst,
section 8.

10.4 Open items
---------------

The table gives each open item with its figure (README, section
"Closed and open").

==================================  ==============================================
Item                                Figure
==================================  ==============================================
Instance count                      46,050 standard cells against about 31,000
Fast corner of the SRAMs            the kit's only fast view is at -55 °C, the
                                    cells' at -40 °C (design review item O-3)
Extra DRC rules of the kit          not run, as at a release of over 10,000 cells
TopMetal1 density                   about 2% against the technology LEF's 25%;
                                    fill left to the chip
Liberty input pins                  lumped capacitance: a chip driver's delay
                                    into scan_in up to 136 ps long in shift
Bench time                          42 to 62 s for the twelve runs under load,
                                    against the sign-off command's 40 s
Routing margin                      tightest area 114% of detailed-route
                                    capacity; setup +0.144 ns at the slow corner
Mutant 5                            proved in function mode only
==================================  ==============================================

10.5 Not run
------------

- The kit's extra DRC rules.
- A chip-level route or antenna check over the LEF abstract.
- Shift mode in the mutant-5 proof.
- A gate-level simulation with delays: the sign-off command's gate-level
  run and the scan flush run without cell delays.
