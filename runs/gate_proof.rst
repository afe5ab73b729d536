.. ----------------------------------------------------------------------------
.. gate_proof.rst  Proof and lockstep of release 2.1's clock gates
.. ----------------------------------------------------------------------------

==================================================
Run record: the clock gates of release 2.1 proved
==================================================

1. Method
=========

Release 2.1 adds clock gates (``erb_clkgate``, cell ``sg13g2_slgcp_1``,
test enable on ``scan_en``) to eight units and keeps every register's
name. ``make gate-proof`` proves the RTL of the working tree against
release 2.0's RTL, which it reads from git at ``c583a53``. The lockstep
simulation of ``make lockstep`` runs on top of the proof.

The proof takes these steps (``tests/proof/``):

1. Both releases are elaborated with their hierarchy, arrays kept as
   registers (``elaborate.tcl``).
2. A unit is each instance of the top whose subtree holds a module whose
   file changed, and the top itself when its file changed. Each unit is
   flattened below itself (``units.py``, ``extract.tcl``).
3. Each unit's inputs that the top drives from ``scan_en`` or
   ``test_mode`` are held at 0 (function mode). Macros and, at the top,
   the units are cut out at their pins. Every gate is removed: the
   registers on its output are clocked by its clock input and load only
   when enable or test enable is high (``gates.py``). The transform fails
   where a gate's output reaches anything but a rising-edge register clock
   pin, where a gate's clock is not a port of the unit, or where a
   register is clocked by anything but a port or a gate.
4. Only ports and registers keep their names. Yosys pairs them by name
   and proves every pair with ``equiv_induct``: every pair equal in one
   cycle gives every pair equal in the next (``equiv.tcl``). A register
   of release 2.0 without a partner fails the unit, and so does a
   register of release 2.1 without a partner that feeds no gate's enable.
   Paired registers must have the same clock and reset. Where both
   releases write an array element by element (``$driver$X[k]``) but lay
   an element at different bits of the flattened net (an unpacked array
   in one, a packed one in the other), both nets are laid out in element
   order first, so that the pairing pairs the same element
   (``arrays.py``, from commit 28449cc).
5. Where a pair stays open, or release 2.1 has registers of its own
   (enables computed a cycle ahead and registered), a miter of both
   releases is proved from reset (``miter_prep.py``, ``miter.tcl``,
   ``aiger.tcl``). Both releases start alike: registers with reset at
   their reset values, registers without reset at free values shared by
   both, and every reset input held asserted in the first two cycles. The
   miter compares every output and every paired register in every cycle.
   ABC's ``bmc3`` searches 32 cycles first, then ``dprove`` (latch
   correspondence and k-step induction) decides. A time-out, a crash or
   an undecided answer fails the unit.

The result lists each unit with the method that decided it, a line per
gated group (the registers behind one gate), and a line per registered
enable.

2. Runs
=======

Release 2.1's RTL was first taken at two commits and merged in the
build folder: ``5f50cc1`` (``erb_ackq``, ``erb_reorder``,
``erb_txsend``) and ``faddce6`` (``erb_encap``, ``erb_flowtab``,
``erb_regs``, ``erb_retx``, ``erb_rxparse``), with ``jota_erb.sv``
merged from both. Section 7 gives the runs on the release RTL. The commands
were ``make gate-proof``, ``make lockstep`` and ``make lockstep-fault``
with ``GATE_PROOF_RTL`` naming that folder, with the scripts of commit
``88c163a``, on 15 cores shared with other jobs (load average 5 to 7).

The table gives each unit's verdict.

=========== ============================ ====== ========== ==========
Unit        Decided by                   Groups Gated bits Registered
                                                           enables
=========== ============================ ====== ========== ==========
u_ackq      register-matched induction       34      1,179          0
u_encap     sequential proof from reset       9        267          3
u_regs      register-matched induction       36      1,165          0
u_reorder   sequential proof from reset      29        893          1
u_retx      register-matched induction       61      2,014          0
u_rxflow    register-matched induction        2         16          0
u_rxparse   sequential proof from reset       9        349          1
u_txflow    register-matched induction        2         16          0
u_txsend    sequential proof from reset      16        639          4
jota_erb    register-matched induction        0          0          0
=========== ============================ ====== ========== ==========

``GATE PROOF PASS``: 198 groups, 6,538 gated register bits, all proven,
and the nine registered enables proven equal to release 2.0's load
conditions (``u_encap``: ``folded_load``, ``raw_load``, ``sum_load``;
``u_reorder``: ``slot_change_q``; ``u_rxparse``: ``distance_load``;
``u_txsend``: ``check_sum_load``, ``slot_check_load``,
``stage_moved[0]``, ``stage_moved[1]``).

The next table gives the groups by gate, with their bits summed over the
instances of a generate loop. Groups marked 2.0 were gated in release 2.0
already and are proved again with the unit.

=========== ================================= ===== ===== ========== ======
Unit        Gate                              Gates Bits  Clock      Result
=========== ================================= ===== ===== ========== ======
u_ackq      g_entry[*].u_entry_gate              16   864 core_clk   proven
u_ackq      g_timer[*].u_timer_gate              16   272 core_clk   proven
u_ackq      u_control_gate                        1    27 core_clk   proven
u_ackq      u_expected_gate                       1    16 core_clk   proven
u_encap     u_end_gate                            1    27 core_clk   proven
u_encap     u_folded_gate                         1    17 core_clk   proven
u_encap     u_lookup_gate                         1    64 core_clk   proven
u_encap     u_raw_gate                            1    18 core_clk   proven
u_encap     u_start_gate                          1    20 core_clk   proven
u_encap     u_sum_gate                            1    16 core_clk   proven
u_encap     u_window_gate                         1    47 core_clk   proven
u_encap     u_word_gate                           1    34 core_clk   proven
u_encap     u_writeback_gate                      1    24 core_clk   proven
u_regs      g_counter[*].u_gate (2.0)            18   576 core_clock proven
u_regs      g_gate[*].g_cell.u_gate (2.0)        12   368 fab_clock  proven
u_regs      u_access_gate                         1    53 fab_clock  proven
u_regs      u_ack_config_gate                     1    24 fab_clock  proven
u_regs      u_commit_gate                         1    32 fab_clock  proven
u_regs      u_ethertype_gate                      1    16 fab_clock  proven
u_regs      u_table_gate                          1    64 core_clock proven
u_regs      u_timer_config_gate                   1    32 fab_clock  proven
u_reorder   g_buffer[*].u_entry_gate              4   132 core_clk   proven
u_reorder   g_slot[*].u_tag_gate (2.0)           16   528 core_clk   proven
u_reorder   u_compare_gate                        1    32 core_clk   proven
u_reorder   u_engine_gate                         1    24 core_clk   proven
u_reorder   u_free_gate                           1    26 core_clk   proven
u_reorder   u_query_gate                          1    24 core_clk   proven
u_reorder   u_read_gate                           1    18 core_clk   proven
u_reorder   u_result_gate                         1    15 core_clk   proven
u_reorder   u_slot_change_gate                    1    31 core_clk   proven
u_reorder   u_slot_state_gate                     1    48 core_clk   proven
u_reorder   u_write_gate                          1    15 core_clk   proven
u_retx      g_dynamic[*].u_dynamic_gate          16   336 core_clk   proven
u_retx      g_entry[*].u_gate (2.0)              16   704 core_clk   proven
u_retx      g_resync[*].u_field_gate              8   448 core_clk   proven
u_retx      g_resync[*].u_timer_gate              8    64 core_clk   proven
u_retx      g_synced[*].u_word_gate               8   256 core_clk   proven
u_retx      u_event_field_gate                    1    27 core_clk   proven
u_retx      u_giveup_gate                         1    82 core_clk   proven
u_retx      u_quiet_gate                          1    10 core_clk   proven
u_retx      u_resync_flag_gate                    1    32 core_clk   proven
u_retx      u_ring_gate                           1    55 core_clk   proven
u_rxflow    u_clear_gate                          1     8 clock      proven
u_rxflow    u_stage2_gate                         1     8 clock      proven
u_rxparse   u_context_gate                        1    35 core_clk   proven
u_rxparse   u_distance_gate                       1    18 core_clk   proven
u_rxparse   u_end_gate                            1    70 core_clk   proven
u_rxparse   u_engine_read_gate                    1    16 core_clk   proven
u_rxparse   u_event_gate                          1    27 core_clk   proven
u_rxparse   u_input_gate                          1    45 core_clk   proven
u_rxparse   u_payload_gate                        1    53 core_clk   proven
u_rxparse   u_word3_gate                          1    33 core_clk   proven
u_rxparse   u_word4_gate                          1    52 core_clk   proven
u_txflow    u_clear_gate                          1     8 clock      proven
u_txflow    u_stage2_gate                         1     8 clock      proven
u_txsend    g_queue[*].u_entry_gate               8   296 core_clk   proven
u_txsend    g_stage[*].u_stage_gate               3   108 core_clk   proven
u_txsend    u_check_sum_gate                      1    17 core_clk   proven
u_txsend    u_current_gate                        1   101 core_clk   proven
u_txsend    u_slot_check_gate                     1    16 core_clk   proven
u_txsend    u_slot_gate                           1    53 core_clk   proven
u_txsend    u_slot_mac_gate                       1    48 core_clk   proven
=========== ================================= ===== ===== ========== ======

Each commit alone gave the same verdicts for its own units:
``tests/proof/run.sh`` on the RTL of ``5f50cc1`` passed in 119 s and on
that of ``faddce6`` in 107 s, two units at a time.

3. Lockstep
===========

``tests/lockstep/jota_erb_lockstep.sv`` takes the place of ``jota_erb``
under the locked testbench. Release 2.1 (top renamed ``jota_erb_new``)
drives the testbench; release 2.0, every module renamed with suffix
``_r20``, sees the same inputs. Every output is compared at each rising
edge of each of the five clocks, from the first edge that sees ``rst_n``
low, and the first difference stops the run. The twelve runs of the
bench's list (design.json) run at 8.333 ns and 7.5 ns in Verilator
(``--binary --timing -j 4``), four at a time.

On the merged RTL all 24 runs passed with no difference
(``LOCKSTEP PASS``).

The reset run starts the registers from random values
(``+verilator+rand+reset+2``), which differ between the two releases.
Two copies of release 2.0 already differ there: at 34,307 ns (8.333 ns)
the last word of a frame on ``eth_tx_tdata`` differs in the byte lanes
that ``eth_tx_tkeep`` marks null (``2eec7c0b`` against ``5fec7c0b``,
``tkeep`` 0111). In that run alone a stream's payload is therefore
compared while its valid is high, and its data in the lanes that tkeep
marks; every other port is compared in every cycle.

4. Fault cases
==============

Each fault case must fail; the table gives what each gave.

======================= =============================================== =====================================
Case                    Input                                           Result
======================= =============================================== =====================================
proof,                  ``PROOF_COMMIT`` a commit that does not exist   caught: release 2.0 cannot be
commit_unreadable                                                       read, no commit 0000...
proof, enable_short     ``u_context_gate`` of ``erb_rxparse`` without   caught: ``u_rxparse`` failed, 33
                        its term ``engine_write_request & rmw_open_q``  bits open after register matching,
                                                                        counterexample from ``bmc3`` in
                                                                        frame 8
proof, gate_misuse      tests/cases/gate_misuse.sv: a gated clock used  caught: all three named
                        as data, a falling-edge register behind a
                        gate, a register clocked by logic
lockstep,               ``LOCKSTEP_COMMIT`` a commit that does not      caught
commit_unreadable       exist
lockstep, enable_short  the same short enable as the proof's            caught at 7.5 ns only: reorder seed 6
                                                                        (``eth_tx_tvalid`` at 157,793 ns) and
                                                                        outage (``rio_tx_tdata`` at
                                                                        122,779 ns); all 12 runs at 8.333 ns
                                                                        pass with no difference
======================= =============================================== =====================================

The lockstep's catch of the short enable rests on two runs at one grade,
which is the weakness of review item P-3; the proof finds it in
seconds. The bench alone was not run on the short enable.

5. Times
========

The table gives the wall time of each target on the merged RTL.

=========================  ===========  ==========================================
Target                     Time         Parts
=========================  ===========  ==========================================
``make gate-proof``        264 s        proof 133 s (elaboration and extraction
                                        9 s, units four at a time, the longest
                                        ``u_reorder`` with 110 s), self tests 131 s
``make lockstep``          311 s        build 160 s, 24 runs four at a time
``make lockstep-fault``    311 s        the lockstep on the short enable; the
                                        unreadable commit fails in 1 s
=========================  ===========  ==========================================

6. Not covered
==============

- Shift mode: the proof holds ``scan_en`` and ``test_mode`` at 0, and the
  lockstep bench never shifts. The scan flush and the sign-off's shift
  timing cover shift mode.
- The gate cell's timing (enable setup against the latch, glitches): the
  proof reads the gate as an ideal load enable sampled at the rising edge.
- Units of more than one clock (``u_regs``) are proved register for
  register; their sequential proof, where one is needed, steps the clocks
  as free inputs, and the reset held for two steps need not include a
  clock edge there.
- The sequential proof starts with reset held for two cycles. Behaviour
  before the first reset, and resets shorter than two cycles, are not
  compared.
- Unchanged units are not proved, and the top is proved with its units cut
  out at their pins.
- The random-start reset run of the lockstep leaves null byte lanes and
  payload while valid is low out of the comparison (section 3).

7. Runs on the release RTL
==========================

On the release's RTL (``make signoff`` at 28449cc, ``make
signoff-proofs`` beside the layout):

- ``make gate-proof``: GATE PROOF PASS in 197 s (383 s with the three
  fault cases, each caught): every unit proven, 193 gated groups and the
  nine registered enables.
- ``make lockstep``: LOCKSTEP PASS, the bench's twelve runs at 8.333 ns
  and at 7.5 ns without a difference, 585 s.
- ``make lockstep-fault``: both fault cases caught.

The runs before it that decided something:

- At 0decca1 the reorder buffer's output words became a packed array
  (``logic [3:0][31:0]``), where release 2.0 had an unpacked one whose
  element 0 lies at the top bits. The pairing by flattened bits paired
  different words, and ``u_reorder`` failed in frame 0 of the
  sequential proof (``make signoff`` at 0decca1). Declaring the array
  ``[0:3]`` (5c78432) proved, but changed the layout; ``arrays.py``
  (28449cc) pairs the words by element instead, and the RTL keeps
  ``[3:0]``.
- A first form of that step renamed the array elements in each release
  alone; it unpaired the arrays that release 2.0 writes whole and 2.1
  element by element (u_ackq and u_retx failed). The step now acts only
  where both releases write element by element and lay them out
  differently.

