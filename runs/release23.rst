=====================================================================
Release 2.3: runs so_r23, so_r23_133 and so_c23
=====================================================================

1. What was run
===============

From a clean checkout of commit ``9a14615`` under /work, with build/
linked to an empty folder, one ``make signoff`` did the following:

- both layouts from synthesis to GDS side by side, with the views and
  the own checks of each, as in release 2.2 (runs/release22.rst,
  section 1);
- beside the layouts, the two streams of proofs: jota_erb's (gate proof,
  lockstep runs and their fault cases, release 2.1's survivors' unit
  tests, the mutant-100 unit test, and new in this release the bench
  inventory with its fault case and the bench catches with their fault
  case) and the ring memory's (unit test, lockstep of the two
  organizations, their fault cases, the derivative's survivors' unit
  tests, the mutant-10 proof);
- the whole sign-off runs of the three levels side by side with
  ``--record`` at 5 cores each: so_r23 (jota_erb), so_r23_133
  (jota_erb_133) and so_c23 (jota_erb_compact).

The three sign-off runs ended 5,946 s after the start. The proofs
stream of jota_erb then failed at ``make bench-catches``: 42 of its 46
cases were as expected, and 4 were caught but by a line that did not
hold the case's words (section 4). Its fault case, which ran the whole
list again, was still running when a stop aimed at it also ended ``make
signoff`` itself, 6,135 s after the start; nothing else of ``make
signoff`` was left to run. The case list was mended at ``15cfe19``, and
``make bench-catches`` and ``make bench-catches-fault`` were run again
on their own (runs catches23b and catches23_fault, section 4). Then
``make release`` ran the release bars of the three levels on the same
build (section 2).

The release build's layouts equal release 2.2's: the synthesized and
final netlists, final DEF, LEF, slow and fast func Liberty views and the
typical SPEF of both layouts are byte-equal to the release build of
``ee2112a``, and the GDS files are equal with the dates of their library
and structure records zeroed.

2. Verdicts
===========

``make signoff`` (runs so_r23, so_r23_133, so_c23)::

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

signoff/pending is gone: its one row, the derivative's mutant bar,
has nothing under it.

3. Mutants, release 2.2 against release 2.3
===========================================

The draws are those of release 2.2 (the RTL is the same). The bars are
26 of 30 over all modules and 14 of 20 in control logic.

================  =====================  =====================  ===============================  ===========================
Level             Release 2.2 (bench 2)  Release 2.3 (bench 3)  Survivors, release 2.2           Survivors, release 2.3
================  =====================  =====================  ===============================  ===========================
jota_erb          26 of 30, 18 of 20     29 of 30, 20 of 20     2, 3, 5, 29; 90, 105             5 (proved equivalent in
                  (so_r22)               (so_r23)                                                function mode)
jota_erb_133      26 of 30, 17 of 20     29 of 30, 20 of 20     2, 3, 5, 29; 90, 105, 106        5
                  (so_r22_133)           (so_r23_133)
jota_erb_compact  25 of 30 (open),       28 of 30, 20 of 20     2, 3, 5, 10, 29; 90, 104         5, 10 (reads that no
                  18 of 20 (so_c22)      (so_c23)                                                output uses)
================  =====================  =====================  ===============================  ===========================

At jota_erb and jota_erb_133 the run also sets aside mutant 11 (the
reorder ring's read bank without reset), as release 2.2's did. Survivor 5
keeps its proof (``make mutant5-equiv``), survivor 10 its unit test and
proof (``make survivors22-unit``, ``make mutant10-equiv``); both stay in
``make signoff``.

4. Each survivor of version 2 and the check that catches it
===========================================================

The sign-off run's own line is the first ERROR line of
``mutants/runs/N.log`` in each run's folder; the mutant numbers are
those of jota_erb and jota_erb_133 (at jota_erb_compact 104 is
jota_erb's 105 and 105 is jota_erb's 106). The check and its section
are those of the testbench description, section 14.

=======  =========================  ==================  ====================================================================
Mutant   Check (section)            Run (all levels)    Line printed in so_r23 (so_r23_133, so_c23 alike unless said)
=======  =========================  ==================  ====================================================================
2        reorder slots: in-order    test=reorder        ``reorder: flow 164 sequence 300 after the miss of slot 2: in-order
         frame after a compare      (so_r23_133:        frame leaves rio_tx 1184.0 ns after its first word, over the 285.7
         miss cut through (14.3)    test=reorder,       ns cut-through bound; the flow is still release-pending``
                                    seed=6)             (1168.0 ns over 267.4 ns at 7.5 ns)
3        RESYNCs owed by 17 flows,  test=slots          ``eth_tx RESYNC flow 130 sequence 0: asked for by no DATA or SKIP of
         each once (14.1)                               the unsynchronized flow, or after its SYNC was answered``
29       REPLY and NAK owed         test=slots          ``peer flow 2: 0 NAK frames for 19 after eth_tx ran again, expected
         together (14.2)                                1: acknowledgment queue entry 1 owed a REPLY and a NAK together
                                                        while eth_tx was held``
90       queue full, ACK of a flow  test=slots          ``peer flow 33: 0 ACK frames (last 65535) within 951 core cycles of
         with no entry dropped                          an ACK request of flow 99, which has no entry, with all 16
         (14.1)                                         acknowledgment queue entries in use; expected exactly 1 ACK of 18``
105      ACK count across a REPLY   test=slots          ``peer flow 22 (entry 5): 0 ACK frames within 100 cycles of the
         (14.2)                                         fourth in-order frame 205, expected one ACK of it: the REPLY taken
                                                        between the second and third frames restarted the count``
106      RXFLOW commits under       test=registers      ``RXFLOW 101: read 00005a5aa5a53c3c after the commit of
         traffic (14.5)                                 0000a5a55a5ac3c3 to entry fffe5a5aa5a53c3c (disabled idle flow,
                                                        disabling commit, 4 core cycles after rio_tx ran again behind a
                                                        72-byte cut-through ...)``; at 7.5 ns the commit 5 core cycles
                                                        after, ``read fffea5a55a5ac3c3 after the commit of
                                                        fffe5a5aa5a53c3c``
=======  =========================  ==================  ====================================================================

``make bench-catches`` runs each new check on the patch it aims at
(``tests/mutants/*.patch``, the sign-off's change on a copy of rtl/) and on
the IRQ_STATUS faults of tests/faults/bench, at 8.333 ns, 7.5 ns and on
the derivative's RTL, and the runs that carry them on the RTL as it is
(tests/mutants/bench_catches.txt).

Runs of ``make bench-catches`` (46 cases: 13 runs on the RTL, 33 on a
patch):

- r23_bench_catches, inside ``make signoff`` at ``9a14615``: 42 of 46 as
  expected; mutant 106 at 8.333 ns, 7.5 ns and on the derivative's RTL,
  and bit 6 kept through reset in ``+test=sweeps``, were caught, but by
  lines that did not hold the list's words (the words lay past the 400
  characters the script printed, or the sweeps run reports the fault by
  its own line). BENCH_CATCHES FAIL.
- catches23, at ``15cfe19`` with the list and the script mended, beside
  ``make release``: all 46 cases as expected (every patch caught by its
  check's line, every run on the RTL passing), but the script stopped
  with a syntax error before its verdict line, since its file was edited
  while it ran; that run is not counted as a pass.
- catches23_fault (``make bench-catches-fault``): the RTL as a case that
  must be caught is reported not as expected, ``SELFTEST bench_catches
  rtl_as_mutant: caught`` (1,010 s).
- catches23b: at ``15cfe19`` with the script keeping its builds (content-hashed by
  tests/mutants/bench_mutant.sh) instead of emptying them, so that it
  reused catches23's builds: ``BENCH_CATCHES PASS  46 cases as
  expected`` in 257 s; every patch caught by its check's line, every run
  on the RTL passing (runs/bench_catches23b.txt).

5. Version-2 checks in version 3
================================

``make bench-inventory`` (in ``make ci`` and ``make signoff``) finds
each of version 2's 193 checks (fail calls, 186 message texts) in
version 3, reached by the runs that reached it in release 2.2; three
reach more runs, and version 3 adds 66 check texts. runs/bench_v3_checks.rst
(generated by the same script) lists each version-2 check with its
routine and runs in both versions. Its fault case renames one check in
a copy of the bench and must fail (``SELFTEST bench_inventory
renamed_check: caught``, make signoff at ``9a14615``). The script checks
that each check stands and is called from the same runs; what a check
sees inside its routine (loop bounds, flows, cycles) is not compared by
it. One version-2 check's code changed: the SLOT_DROPS check keeps
version 2's condition and text where the model predicts no drop, and
adds the model's count where every slot is held.

6. Coverage
===========

==================  ========================  ========================
Level               Release 2.2 (bench 2)     Release 2.3 (bench 3)
==================  ========================  ========================
jota_erb            99.0% / 96.0% (so_r22)    99.18% / 96.64% (so_r23)
jota_erb_133        99.3% / 96.5%             99.54% / 97.20%
                    (so_r22_133)              (so_r23_133)
jota_erb_compact    99.0% / 96.0% (so_c22)    99.18% / 96.64% (so_c23)
==================  ========================  ========================

Lines / branches, bar 90% each. Gate-level runs (gatesim) pass at every
level on both netlists: 24 of 24 items each.

7. Bench time
=============

CPU seconds of each run as the sign-off's bench check gives them
(``cpu`` line of each run's log) at 8.333 ns. Before: run so_bench_base
(bench version 2 at ``ac6cbf0``, alone). After: run so_r23 (beside the
other two sign-off runs, at 5 cores each).

======================  ==========================  ==========================
Run                     Version 2 (so_bench_base)   Version 3 (so_r23)
======================  ==========================  ==========================
test=workload           2.44 s, 179 µs              2.69 s, 179 µs
test=saturate           3.58 s, 116 µs              4.66 s, 116 µs
test=frames             5.88 s, 429 µs              7.70 s, 429 µs
test=registers          4.54 s, 323 µs              6.94 s, 401 µs
test=reorder            4.31 s, 254 µs              5.12 s, 298 µs
test=reorder,seed=6     3.61 s, 259 µs              5.17 s, 302 µs
test=outage             6.82 s, 465 µs              7.93 s, 465 µs
test=flowwrites         1.84 s, 127 µs              2.22 s, 127 µs
test=peer               6.48 s, 438 µs              7.55 s, 450 µs
test=reset,...          10.65 s, 795 µs             14.00 s, 795 µs
test=stress,seed=2      2.94 s, 202 µs              3.46 s, 202 µs
test=slots              4.02 s, 289 µs              6.94 s, 406 µs
All twelve              57.1 s, 3,876 µs            74.4 s (the command's
                                                    figure), 4,170 µs
======================  ==========================  ==========================

Under the same load as so_r23, version 2's runs took 59.6 s in so_r22
(the command's figure ``rtl_simulation_s``), so version 3 takes 25% more
there: 74.4 s at jota_erb, 74.5 s at jota_erb_133 (68.3 s in so_r22_133)
and 73.3 s at jota_erb_compact (63.1 s in so_c22).

The twelve runs stay over the command's guidance of 40 s, as they were
in release 2.2 (57 s). Two causes:

- simulated time: the new scenarios add 294 µs (7.6%), in the slots,
  registers, reorder and peer runs;
- a cost per simulated step: runs whose simulated time is unchanged
  (frames, reset, outage) take 16% to 31% more CPU. A profile of
  version 2's reset run (run perf_reset23) puts 33.7% of its CPU in the
  simulator's timing scheduler and 19.9% in trigger evaluation; a
  scratch build without the new interrupt tasks ran the reset run about
  15% faster, and one with the 13 new ``wait`` statements turned into
  clock-edge loops about 4.5% faster (the last by hand, with two scratch
  builds run side by side). The cause is not traced further. Part of the
  difference is load: so_r23 ran beside two other sign-off runs.

8. Other runs on version 3
==========================

- Lockstep runs (release 2.1 against release 2.0 under the bench, 24
  runs) and their fault cases, and the lockstep of the two ring
  organizations (12 runs) with its fault case: pass in ``make signoff``
  at ``9a14615``.
- The gate proof and the unit tests do not use the top-level bench:
  pass, as in release 2.2.
- Seed sweeps (run sweeps23, testbench description, section 13.1): reset
  32 of 32 and 16 of 16, outage 48 of 48 and 24 of 24, release wait 48
  of 48 and 24 of 24 runs agree.

9. CI
=====

``.ci/run`` from an empty build folder with an empty HOME at
``14bc19e`` (bench version 3, the same bench, model, RTL and flow as
``9a14615``), alone: passed in 1,353 s, ``make ci`` 1,348 s (run ci24),
against 1,000 s at release 2.2 (run ci23b). The two mutant runs bound it
(1,330 s and 1,346 s of the sign-off's mutants check in their jobs).

10. Open
========

- The bench's twelve runs take about 74 s of CPU against the command's
  guidance of 40 s (section 7).
- The weaknesses of each new check (testbench description, sections
  14.1.7, 14.2.6, 14.3.5, 14.4.6 and 14.5.5), among them: mutant 106's
  catch rests on a few commit timings (4 of 41 commits at 8.333 ns, 2
  at 7.5 ns), and its kept direction never fails on the patch; the ACK
  take sweep alone catches no mutant; three GIVE_UPS checks and the
  model's own check are seen to fail on scratch copies of the bench, not
  on RTL faults.
- The receive side specification disagrees with itself on where a frame
  behind a waiting acknowledgment request stops (section 6: before its
  end; the limits table of section 7: before its word 0); the RTL
  follows section 6, and the bench checks only the frame after it.
