.. ----------------------------------------------------------------------------
.. eco1_bench.rst  Bench of ECO 1 on the patched and the release RTL
.. ----------------------------------------------------------------------------

=================================
Run record: the bench of ECO 1
=================================

1. Change
=========

ECO 1 (release 1.2) brings the register interface to version 2
(Jota-ERB ports and registers, sections 4.2 and 4.4): IRQ_STATUS bit 6,
set when a received RESYNC is acted on, its enable in IRQ_ENABLE bit 6,
the read-after-write bypass of both, and ID 0x4A450002. The reference
model and the testbench for version 2 are the patch eco/eco1_bench.patch,
which ``make eco-src`` applies to the copy of the sources beside the RTL
patch. The testbench description of the patched copy, section 11, gives
what the bench adds: where bit 6 is predicted and checked, the sweep of
a clear against the event's own cycle, and the checks seen to fail.

The runs below were made one after the other on the ECO's work tree,
while other jobs loaded the machine to a load average of 8 to 10 on 15
cores.

2. Commands and results
=======================

The table gives each run.

=================  ==============================================  ==============================================
Run                Command                                         Result
=================  ==============================================  ==============================================
so_eco_bench       ``signoff run signoff/jota_erb_eco1.toml        design and bench PASS, 12 of 12 runs ``BENCH
                   --only lock,design,bench -j 4 --out             PASS``, the runs 50 s in all; lock N/A
                   build/so_eco_bench``
so_base_bench      ``signoff run signoff/jota_erb.toml --only      design and bench PASS, the runs 47 s in all
                   design,bench -j 4 --out build/so_base_bench``
so_eco_mut         ``signoff run signoff/jota_erb_eco1.toml        design, bench, coverage and mutants PASS;
                   --only lock,design,bench,coverage,mutants -j    lock N/A; 1,062 s in all
                   4 --out build/so_eco_mut``
eco_unpatched      ``make eco-bench-unpatched``                    the bench fails on release 1.1's RTL, as
                                                                   expected: 9 runs pass, 3 fail; 209 s
so_eco_bench2      the command of so_eco_bench with ``--out        design and bench PASS on the committed patch
                   build/so_eco_bench_final``                      (commit 20ae926), the runs 59 s in all, each
                                                                   run with the simulated time of so_eco_bench
=================  ==============================================  ==============================================

Each sign-off run ended in ``SIGNOFF PARTIAL``, as every run with
``--only`` does. The lock check was not applicable there, since that
work tree has no locked folder beside it; the locked limits files were
compared by hand (cmp) and are equal to the project's copies. The whole
runs of release 1.2 (runs/eco1.rst) run the lock check.

3. Bench on the ECO's RTL
=========================

Both sign-off runs of the ECO pass the bench. so_eco_mut gave these
lines:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 456 s
   PASS  bench        19 of 19 items passed, 458 s
           note: the runs took 61 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1061 s
           note: survivor 5 (all): ...erb_clkgate.sv:12: u_rio_tx_fifo.g_entry[0].g_flag_gate.u_flag_gate.clock inverted at pin CLK of u_eth_tx_fifo.g_entry[13].u_body_gate.u_cell

The figures of the two sign-off levels are listed below.

=============================  ===================  ===================
Figure                         so_base_bench        so_eco_bench,
                               (release 1.1)        so_eco_mut (ECO 1)
=============================  ===================  ===================
Bench runs passing             12 of 12             12 of 12
Runs, time in all              47 s                 50 s (61 s beside
                                                    coverage)
Simulated time, twelve runs    3,836 µs             3,876 µs
bench_eth_words_per_kcycle     951                  951
bench_cut_through_ns           212                  212
Coverage, lines                not run              98.9% (1,800 of 1,820)
Coverage, branches             not run              97.5% (777 of 797)
Mutants, all modules           not run              29 of 30, one more
                                                    (11) proved equivalent
Mutants, control               not run              20 of 20
=============================  ===================  ===================

The simulated time grows by 40 µs (1.0%): 16 µs in ``+test=peer``, which
carries the RESYNC test with the new clear sweep, 28 µs in
``+test=reset``, 1 µs in ``+test=outage``, and -5 µs in
``+test=registers``, whose traffic takes other random draws. The 3 s
between the sign-off figures is within what the load gives:
``+test=frames`` took 4.3 s in so_base_bench and 6.8 s in so_eco_bench
for the same 429 µs, and so_eco_bench2 took 59 s for the same runs as
so_eco_bench (``+test=peer`` 7.6 s against 4.9 s). All these figures
stay over the 40 s guidance of the design description, as the bench of
release 1.1 did.

The one survivor, mutant 5, is the mutant that ``make mutant5-equiv``
proves equivalent in function mode (testbench description, section
8.5). The draw of this run put no mutant in the logic of bit 6. The
faults of the testbench description, section 11.3, stand in there: each
new check was seen to fail on a scratch copy of the patched RTL with one
fault.

4. Bench on release 1.1's RTL
=============================

``make eco-bench-unpatched`` applies the model and bench patch without
the RTL patch, builds the bench and takes the twelve sign-off runs
(tests/faults/expect_fail.sh judges the result). It printed:

.. code-block:: text

   SELFTEST eco_bench rtl_unpatched: caught
       bench +test=peer: FAIL (exit 0) ERROR: IRQ_STATUS is 0000001, expected 1000001 (time 351599000 ns, core cycle 42188, test peer)
   bench +test=registers: FAIL (exit 0) ERROR: AHB: read 000 returned 4a450001, expected 4a450002 (mask ffffffff) (time 238000 ns, core cycle 28, test registers)
   bench +test=peer: FAIL (exit 0) ERROR: IRQ_STATUS is 0000001, expected 1000001 (time 351599000 ns, core cycle 42188, test peer)
   bench +test=reset +verilator+rand+reset+2 +verilator+seed+5: FAIL (exit 0) ERROR: AHB: read 000 returned 4a450001, expected 4a450002 (mask ffffffff) (time 304000 ns, core cycle 36, test reset)
   9 passed, 3 failed

These lines decide it:

- ``+test=registers`` and ``+test=reset`` fail at their first ID read:
  version 1 reads 0x4A450001.
- ``+test=peer`` reads no ID. It fails at the first check of bit 6 in
  its RESYNC test, part B: the far end's RESYNC gave up the 4 tracked
  frames and set bit 0, and version 1 has no bit 6.
- The other nine runs pass. No RESYNC that is acted on reaches them, so
  bit 6 is clear in both versions there.

The target passes only if the bench fails and a line of the bit 6 check
appears, so a failure at the ID alone would not count.

5. Not run
==========

- gatesim and the layout checks of the ECO level: the ECO's layout does
  not exist yet.
- ``+test=resync`` is not a sign-off run of its own. The design
  description allows twelve runs, and all twelve are taken, so the test
  runs inside ``+test=peer``, after that run's own reset. The copy's
  design description lists the same twelve runs as release 1.1's.
- The lock check, as section 2 gives.
