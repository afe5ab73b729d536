.. ----------------------------------------------------------------------------
.. rtl_compact.rst  RTL and verification of the compact derivative
.. ----------------------------------------------------------------------------

==============================================================
Run record: the ring memories of the compact derivative (2.2)
==============================================================

1. Change
=========

The derivative ``jota_erb_compact`` builds the retransmit window
(``u_window``) and the reorder buffer (``u_reorder_ram``) each on two
two-port 1024x32 macros (``RM_IHPSG13_2P_1024x32_c2_bm_bist``) instead of
four 512x32 (the plan, section "Compact derivative (release 2.2)"). One
source tree serves both levels. The define ``ERB_RING_1024``, which
``design_compact.json`` sets, chooses the organization at elaboration in
two files:

- ``rtl/erb_sram_2p.sv``: the 1024x32 macro and 10-bit word addresses,
  else the 512x32 macro and 9-bit addresses.
- ``rtl/erb_ringram.sv``: two banks ``u_bank0`` and ``u_bank1``, address
  bit 10 selecting the bank and bits 9:0 the word, else release 2.1's
  four banks selected by bits 10:9. The select registers follow the read
  data by one cycle as before, so the read latency stays two cycles.

Both texts lie outside any generate block, so the macros keep the names
``u_window.u_bankN.u_macro`` and ``u_reorder_ram.u_bankN.u_macro``. The
text without the define is release 2.1's, character for character.

The sign-off's design check reads the key ``"defines": ["ERB_RING_1024"]``
as it stands: its Verilator command line of run so_compact_verify carries
``-DERB_RING_1024``, its macro item finds the 1024x32 among the RTL's
macros, and its item ``rtl/tool_switches`` passes (0 places where one
tool reads other code than another). ``design_compact.json`` needed no
fix.

2. Synthesis
============

jota_erb was synthesized with the project's script
(``BACKEND_THREADS=4 gatesyn tools/synth.tcl``, gatesyn 0.19.0) at the
base commit ``04dec1f`` and again at ``992316d`` with the change. Both
netlists are byte-equal to release 2.1's, the netlist of the release
build r21c (``jota_erb/synth/jota_erb.synth.v``; ``cmp`` silent), sha256 ``472ed56e61b6a1f0097e6fd69e5226bc26b4bb63b6d4590b5cd464d58974545c``.

The derivative was synthesized once with a copy of ``tools/synth.tcl``
outside the repository that adds ``-define ERB_RING_1024`` to
``read_rtl`` and reads the 1024x32's LEF and slow Liberty in place of the
512x32's. The flow's own define support is not part of this change. The
table compares the two reports (ideal clocks, wires by fan-out, before
any repair).

=========================  ============  ============  =====================
Figure                     jota_erb      derivative    Difference
=========================  ============  ============  =====================
Cells                      45,501        45,444        -57
Registers                  10,470        10,338        -132 (128 read data
                                                       bits, 4 select bits)
Area, macros included      2,241,931     2,087,371     -154,560 µm²
Worst slack                -3.472 ns     -3.553 ns     -0.081 ns
Total negative slack       -472.1 ns     -900.5 ns
Ring macros                8 x 512x32    4 x 1024x32
=========================  ============  ============  =====================

The derivative elaborates with the four macros at
``u_reorder_ram.u_bank0/1.u_macro`` and ``u_window.u_bank0/1.u_macro``.
The slack figures are synthesis estimates and were not examined here; the
read path of the 1024x32 is the layout's concern (the plan, section
"Compact derivative (release 2.2)").

3. Ring memory unit test
========================

``make ring-unit`` (``tests/unit/ring/run.sh``, bench
``tests/unit/ring/ring_tb.sv``) compiles ``erb_ringram`` and
``erb_sram_2p`` twice, as ``erb_ringram_banks4`` without the define and
as ``erb_ringram_banks2`` with it (the define set at the head of each
copied file and cleared at its end), with the kit's models of both
macros. Both copies see the same inputs at 8.333 ns:

1. every word written whole in ring order, each read back in the next
   cycle;
2. every word written again under a byte mask short of whole;
3. 20,000 cycles of random writes, byte masks and reads over the whole
   ring, one cycle in 16 reading the word being written;
4. a reset in mid-traffic;
5. 20,000 cycles of ring traffic, a read pointer trailing the write
   pointer by a random distance, across the end of the ring;
6. every word read back.

In every cycle the two read data outputs must be equal (RING DIFFERENCE),
each read's data must equal the bench's own copy of the ring two cycles
later (RING DATA, not for a read of the word being written, whose data
the macro leaves open), and each access must enable exactly the macro
that its address selects (RING SELECT, bits 10:9 or bit 10). After a
reset both select registers point at bank 0, whose last read differs
between the organizations, so the comparison resumes with the first read
after the reset; the ring's users take read data only two cycles after
their own read (``read_pipe_valid_q`` in the reorder buffer).

Run ``make ring-unit`` at ``813f50f``: RING PASS in 18 s.

====  ======  ========  ======  ============  ==========================
Seed  Cycles  Compared  Writes  Reads         Reads of the word being
                                checked       written
====  ======  ========  ======  ============  ==========================
1     46,167  46,149    34,376  35,113        1,335
2     46,167  46,149    34,433  35,208        1,211
3     46,167  46,149    34,302  35,300        1,238
====  ======  ========  ======  ============  ==========================

Every seed wrote all 2,048 addresses, wrote all of them under a byte mask,
and read all of them.

4. Lockstep of the two organizations
====================================

``make lockstep-compact`` runs ``tests/lockstep/run.sh`` with
``LOCKSTEP_MODE=compact``. The wrapper
``tests/lockstep/jota_erb_lockstep.sv`` takes the place of ``jota_erb``
under the locked testbench and model (``tb/``, ``model/``, unchanged).
The 1024x32 organization (top ``jota_erb_new``, the define set in its two
files alone) drives the testbench; the 512x32 organization of the same
RTL, every module renamed with suffix ``_ref``, sees the same inputs.
Every output port is compared at each rising edge of each of the five
clocks, from the first edge that sees ``rst_n`` low, with the reset run's
rule of section 3 of the gate proof's record (payload while valid, in the
lanes that tkeep marks, only for the run from random register values).
Every run of the bench's list in ``design_compact.json`` runs at
8.333 ns.

Run ``make lockstep-compact`` at ``992316d`` (scripts of ``031dfbe``):
LOCKSTEP PASS, 12 of 12 runs without a difference, 366 s.

=============================================  =======
Run                                            Result
=============================================  =======
test=workload                                  pass
test=saturate                                  pass
test=frames                                    pass
test=registers                                 pass
test=reorder                                   pass
test=reorder,seed=6                            pass
test=outage                                    pass
test=flowwrites                                pass
test=peer                                      pass
test=reset,verilatorrandreset2,verilatorseed5  pass
test=stress,seed=2                             pass
test=slots                                     pass
=============================================  =======

The mode changes the release lockstep only in names: the reference
modules carry the suffix ``_ref`` instead of ``_r20``, and the messages
name the builds. ``make lockstep`` (release 2.1 against release 2.0 at
8.333 ns and 7.5 ns) at ``84e42ca`` with these scripts gave LOCKSTEP
PASS, 24 of 24 runs, 486 s.

5. Fault cases
==============

``tests/unit/ring/wrong_select.sh`` copies ``rtl/`` and takes the
1024x32 organization's macro select from address bit 9 instead of bit 10
in its three places (write enable, read enable, read select register).
Each word of one half of the ring then shares its place with a word of
the other. Both targets apply ``tests/faults/expect_fail.sh`` to this
copy, and each was seen to fail.

``make ring-unit-fault`` at ``813f50f`` (expects ``RING DIFFERENCE
[1-9]``)::

    SELFTEST ring_unit wrong_select: caught
    seed 1: FAIL exit 1: ERROR cycle 520: RING SELECT write enables 10 of the 1024x32 organization for a write 1 to address 200
        BENCH FAIL: 84518 errors (RING DIFFERENCE 27675, RING DATA 20917, RING SELECT 35926, RING COVERAGE 0)
    seed 2: ... RING DIFFERENCE 28265, RING DATA 21245, RING SELECT 35149
    seed 3: ... RING DIFFERENCE 30159, RING DATA 22848, RING SELECT 34709
    RING FAIL (19 s)

Before the enable check was added, the same copy failed first on the
data comparison: ``ERROR cycle 2061: RING DIFFERENCE read data is
76b05aad in the 1024x32 organization, 51b06638 in the 512x32 organization
(last read address 000)``.

``make lockstep-compact-fault`` with the scripts of ``031dfbe`` (expects
``FAIL (LOCKSTEP DIFFERENCE|bench)``): LOCKSTEP FAIL in 362 s, 10 of 12
runs with a difference, the first in the workload run::

    SELFTEST lockstep_compact wrong_select: caught
    test=workload_p8.333: FAIL LOCKSTEP DIFFERENCE at 33065000: eth_tx_tdata is 7b970098 in the 1024x32 organization, 00000098 in the 512x32 organization
    test=slots_p8.333: FAIL LOCKSTEP DIFFERENCE at 160532000: rio_tx_tdata is f0c01a92 in the 1024x32 organization, 00160002 in the 512x32 organization
    test=peer_p8.333: pass
    test=reset,verilatorrandreset2,verilatorseed5_p8.333: pass

In nine runs the first difference is on ``eth_tx_tdata`` with the low
byte or bytes equal, which fits a frame's last word whose null lanes
keep an aliased word's bytes (``tkeep`` was not recorded). The slots run
differs first on ``rio_tx_tdata``. The runs stop at the first
difference, so whether the locked bench alone fails on this copy was
not seen.

6. Sign-off at the derivative level
===================================

``signoff run signoff/jota_erb_compact.toml --only
lock,design,bench,coverage,mutants -j 4 --out build/so_compact_verify`` at
``992316d`` (run so_compact_verify, 1,668 s, on 15 cores shared with
other jobs) ended in SIGNOFF FAIL on the mutants check. The same run on
jota_erb (run so_jota_verify, ``--out build/so_jota_verify``, at
``031dfbe``) shows release 2.1's figures unchanged.

=============================  ==========================  ==========================
Figure                         so_compact_verify           so_jota_verify
=============================  ==========================  ==========================
lock                           PASS, 3 of 3                PASS, 3 of 3
design                         PASS, 14 of 14              PASS, 14 of 14
bench                          PASS, 19 of 19, 12 runs at  PASS, 19 of 19, 12 runs at
                               8.333 ns                    8.333 ns
Throughput (test=saturate)     951 words/kcycle            951 words/kcycle
Cut-through (test=frames)      212 ns                      212 ns
Workload cycles                8,029                       8,029
Register ID                    0x4A450002 (test=registers  the same
                               reads REG_ID against the
                               model's ID_VALUE)
Line coverage                  98.97%                      98.97%
Branch coverage                95.97%                      95.97%
Mutants, all                   25 of 30, 83.3% (bar 85%):  26 of 30, 86.7% (bar 85%)
                               FAIL
Mutants, control               18 of 20, 90% (bar 70%)     18 of 20, 90% (bar 70%)
Verdict                        SIGNOFF FAIL (mutants)      SIGNOFF PARTIAL, 5 passed
=============================  ==========================  ==========================

7. Survivors
============

The table gives each mutant of run so_compact_verify that survives the
locked bench and the test that catches it. ``make survivors22-unit``
(``tests/mutants/survivors22_unit.sh``) runs them all.

=======  =======  ==========================================  ==============================
Mutant   Draw     Change (sign-off's note)                    Test
=======  =======  ==========================================  ==============================
10       all      ``erb_ringram.sv:35``: read address bit 10  ring memory unit test on
                  stuck at 0 in bank 0's read enable of       ``tests/mutants/
                  ``u_reorder_ram``: bank 0 reads at every    mutant10_compact.patch``:
                  read                                        RING SELECT
2        all      ``erb_reorder.sv:289``, slot check value    release 2.1's mutant 2 test
3        all      ``erb_ackq.sv:167``, entry 11's             release 2.1's mutant 3 test
                  ``resync_owed``
29       all      ``erb_ackq.sv:164``, entry 1's NAK owed     release 2.1's mutant 29 test
90       control  ``erb_ackq.sv:133``, the full-queue drain   release 2.1's mutant 90 test
104      control  ``erb_ackq.sv:165``, entry 5's ACK count    release 2.1's mutant 105 test
5        all      core_clk inverted at the clock gate of      ``make mutant5-equiv``
                  ``u_eth_tx_fifo.g_entry[13]``               (proof, as in release 2.1)
=======  =======  ==========================================  ==============================

Mutants 2, 3, 29, 90 and 5 carry the numbers and notes of the same
mutants of so_jota_verify, which are release 2.1's (run so_mut,
runs/mutants21.rst); 104 is so_jota_verify's 105 with the same note,
numbered one lower in this draw. Their units do not read the
define, so release 2.1's tests and patches apply as they are.

Mutant 10 is new. Its extra read of bank 0 changes the macro's pins and
the data that bank 0 holds at its output. The ring's read data shows bank
0 without a read of bank 0 only after a reset, and the reorder buffer
samples ring read data only two cycles after its own read
(``read_pipe_valid_q``, cleared by the same reset). By this reading of
the RTL no port of the block shows the mutant, so no bench of the top can
catch it; the reading was not proven. The sign-off's analysis for reads
that no output uses did not decide it (``mutants/proofs/spread10.log``:
ABC ``pdr`` under a 26 s CPU limit, last frame logged 24 at 18.6 s), and
the mutant stays a survivor.
The ring memory unit test's enable check catches it: 18,093 RING SELECT
errors and no data error on seed 1 (``read enables 11 of the 1024x32
organization for a read 1 of address 400``).

Run ``make survivors22-unit`` on ``e71963b`` with the mutant 5 step
added: exit 0 in 421 s, every survivor caught::

    rtl        ring memory unit test: RING PASS (24 s)
    mutant10 ring memory unit test: RING FAIL (23 s)
        seed 1: FAIL exit 1: ERROR cycle 1033: RING SELECT read enables 11 of the 1024x32 organization for a read 1 of address 400
        BENCH FAIL: 18093 errors (RING DIFFERENCE 0, RING DATA 0, RING SELECT 18093, RING COVERAGE 0)
    SELFTEST mutant10 unit: caught by the macro enable check
    SELFTEST release 2.1 mutant2 unit: caught by 'pending after a compare miss'
    SELFTEST release 2.1 mutant3 unit: caught by 'one RESYNC per request'
    SELFTEST release 2.1 mutant29 unit: caught by 'NAK owed beside a REPLY'
    SELFTEST release 2.1 mutant90 unit: caught by 'queued ACK made due by an ACK dropped on a full queue'
    SELFTEST release 2.1 mutant105 unit: caught by 'ACK at THRESHOLD counted across a REPLY'
    SELFTEST mutant5 proof: MUTANT5 EQUIVALENT: invariant PASS, prove PASS, free_inputs FAIL as expected, cover_idle reached

``tests/mutants/survivors22_unit.sh --fault`` adds the unchanged RTL as
a mutant; it gave ``SELFTEST mutantnone unit: MISSED`` and exit 1.

In jota_erb's draw the ring memory's mutant is mutant 11 (``read_bank``
of ``u_reorder_ram`` never reset), which the sign-off set aside by its
rule for RAM reads that no output uses and redrew; the bars are release
2.1's of run so_mut (26 of 30, 18 of 20). The five survivors of
so_jota_verify (2, 3, 29, 90, 105) and mutant 5 are release 2.1's.

8. Other runs on this branch
============================

- ``make gate-proof`` at ``e71963b``: GATE PROOF PASS and its three fault
  cases caught, 421 s. The units ``u_window`` and ``u_reorder_ram`` now
  enter the proof, because their files changed since release 2.0; each
  is proven by register-matched induction (132 register bits paired),
  which shows the text without the define equal to release 2.0's ring.
- ``make lockstep`` at ``84e42ca`` with the scripts of ``031dfbe``:
  LOCKSTEP PASS, 24 of 24, 486 s.
- ``make lockstep-fault`` at ``813f50f``: both cases caught, 458 s; the
  short enable fails in reorder seed 6 at 7.5 ns with the message of
  release 2.1's record (``eth_tx_tvalid is 1 in release 2.1, 0 in
  release 2.0`` at 157,793 ns).

9. Open
=======

- The derivative misses the sign-off's mutant bar over all modules by
  one mutant: 25 of 30 caught against 26 (run so_compact_verify). By the
  reading of section 7 mutant 10 cannot be caught at the block's ports,
  and the sign-off's own analysis of such reads runs out of its limit.
  The design and the locked bench stay as they are. The miss stands in ``signoff/pending``
  as a limit of the command (``tool:``) with its figure, and
  ``make survivors22-unit`` stands in for it, with the proof of section
  10 for the ring's ports from one reset.
- The unit test and the lockstep compare the 1024x32 organization with
  the 512x32 one; the 512x32 one was proven against release 2.0 by the
  gate proof, and the 1024x32 one also against the bench's copy of the
  ring in the unit test.
- The unit test models the macros with the kit's functional models, with
  no timing; the read path of the 1024x32 is checked by the layout.
- Not run: the derivative's layout, gate-level simulation, equivalence
  and every sign-off check beyond lock, design, bench, coverage and
  mutants; the locked bench alone on the wrong-select copy; the
  derivative at 7.5 ns (the derivative has no 133 MHz grade).

10. Mutant 10 proof
===================

``make mutant10-equiv`` (``tests/mutants/mutant10_equiv.sh``) proves
with SymbiYosys that ``erb_ringram`` under ``ERB_RING_1024`` with mutant
10 (``tests/mutants/mutant10_compact.patch``, applied to a copy and
renamed ``erb_ringram_m10``) has the same ``read_data`` as the original
in every cycle from reset, for all inputs of the environment below. The
miter ``tests/mutants/mutant10_miter.sv`` drives both copies from the
same inputs and asserts ``read_data`` equal in every cycle.

Proof model of the macro
------------------------

The kit's model of RM_IHPSG13_2P_1024x32_c2_bm_bist is not taken by the
prover; ``tests/mutants/mutant10_macro.sv`` stands in for it. It
assumes:

- one clock for both ports; a write at port A (``A_MEN`` and ``A_WEN``)
  stores ``A_DIN`` in the bits where ``A_BM`` is 1, as the kit's
  behavioral model does;
- ``B_DOUT`` takes the addressed word at a rising edge with ``B_MEN`` and
  ``B_REN``, holds at every other edge and changes at no other time;
- a read of the word that port A writes at the same edge returns an
  unconstrained word, whatever the byte mask, the same in both copies of
  the bank (a free input of the miter per bank and cycle);
- the words start at any value; the two copies of a bank read one word
  store, written from the original copy's port A, and the miter asserts
  that the mutated copy's port A makes the same writes.

The kit's timing (clock-to-DOUT, setup, hold, ``A_DLY`` and ``B_DLY``)
and its BIST paths are not in the model; the model asserts that the ring
ties BIST off, ``A_REN`` and ``B_WEN`` low and the delay pins high.

Environment
-----------

- Every input is free in every cycle.
- One reset, at the start, of any length: ``reset_n`` is low in the first
  cycle and, once high, stays high. The reset is sampled at the clock
  (the prover's ``async2sync``).
- ``read_enable`` is low while ``reset_n`` is low. In jota_erb,
  ``u_reorder_ram``'s read enable is ``release_read`` of ``u_reorder``,
  which needs ``engine_state_q`` at ``ENGINE_RELEASE``; ``core_rst_n``,
  the ring's own reset, holds that register at ``ENGINE_IDLE``. The
  script checks this wiring in ``rtl/jota_erb.sv`` and
  ``rtl/erb_reorder.sv`` before it runs.
- The registers without reset (``erb_sram_2p``'s read data register and
  the model's ``B_DOUT``) start at any value, the same in both copies.

Tasks
-----

The induction invariants of task prove are assertions of the miter, so
each is proven with the claim: both copies' ``read_bank`` agree, both
copies' ``select_bank`` agree, the macro output of the bank that
``read_bank`` names agrees, and the data register of the bank that
``select_bank`` names agrees.

==============  ===================================  ===================  ==========
Task            Miter                                Engine               Result
==============  ===================================  ===================  ==========
prove           mutant 10, common word store,        smtbmc yices,        PASS
                invariants                           k-induction,
                                                     depth 4
wrong_select    copy of ``tests/unit/ring/           smtbmc yices, BMC,   FAIL at
                wrong_select.sh`` (macro select      depth 12             step 3
                from bit 9), each copy its own
                store, all zero at the start
read_select     read enables and ``read_bank`` from  smtbmc yices, BMC,   FAIL at
                bit 9, writes on bit 10, common      depth 8              step 3
                store, task prove's environment
read_in_reset   mutant 10 without the rule that no   smtbmc yices, BMC,   FAIL at
                read happens during reset            depth 8              step 2
reset_again     mutant 10 with reset free to return  smtbmc yices, BMC,   FAIL at
                after the first reset                depth 8              step 3
==============  ===================================  ===================  ==========

Step 0 is the first cycle. The script exits 0 only if prove passes and
each of the other four fails, with one failed assertion, the miter's
``output_equal``; a time-out (900 s a task), a crash or an UNKNOWN
fails it. With a 0.3 s time-out (``MUTANT10_TIMEOUT=0.3``, script of
``0a6f601``) every task ended without a status and the script gave
MUTANT10 NOT PROVED, exit 1. On a copy of ``rtl/`` whose
``release_read`` tests ``engine_state_q != ENGINE_IDLE`` the script
stopped at its wiring check, exit 1 (script of ``c545c5f``).

Run m10_equiv: ``make mutant10-equiv`` at ``a958452``, MUTANT10
EQUIVALENT, exit 0 in 9.7 s wall (7.2 s user). Task prove took 1 s of
process time (induction succeeded at step 3); wrong_select 2 s; the
other three under 1 s each. The wrong_select counterexample writes
address 400 with byte mask 8 during reset, which the fault copy stores
in bank 0 at word 0; a read of address 000 one cycle later returns
80000000 against 00000000. Task prove, run once outside the script
(miter of ``0a6f601``) with the read-select copy in place of mutant 10,
failed in its base case at step 2 (``invariant_read_bank``).

What this leaves open
---------------------

- The proof covers one reset. The task reset_again shows that a reset
  asserted again after a read of bank 1, with no read of bank 0 since,
  sets ``read_bank`` and ``select_bank`` to 0 while the mutated copy's
  bank 0 holds the word it read beside that read, and the ring's
  ``read_data`` then differs until the next read. That the
  reorder buffer never uses this data (``read_pipe_valid_q``, cleared by
  the same reset, section 7) is a reading of the RTL, not proven here.
- The rule that no read happens during reset holds for
  ``u_reorder_ram`` as wired in jota_erb; ``u_window`` shares the module
  but was not drawn for this mutant and is not covered.
- The macro is the proof model above, not the kit's model; the ring
  memory unit test (section 3) runs the kit's models.
- An asynchronous reset between clock edges is modelled at the next
  edge.
