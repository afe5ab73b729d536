.. ----------------------------------------------------------------------------
.. mutants21.rst  Unit tests for release 2.1's surviving mutants
.. ----------------------------------------------------------------------------

=========================================================
Run record: unit tests for release 2.1's mutant survivors
=========================================================

1. Survivors
============

The sign-off's mutants check on release 2.1's RTL (commit ``0decca1``,
run so_mut, ``signoff run signoff/jota_erb.toml --only mutants``) passes
its bars, 26 of 30 over all modules and 18 of 20 in control logic. The
locked bench leaves the survivors below. Each patch in
``tests/mutants/`` makes the sign-off's change on a copy of ``rtl/``. The
exact form was read from the sign-off's mutated netlist of run so_mut.

The following table lists the survivors.

=======  =======  ========================================================
Mutant   Draw     Change (patch)
=======  =======  ========================================================
2        all      slot 2 only: the inverse of the check bit's free, mark,
                  miss-clear and hold value loads whenever the slot-state
                  gate is open and slot 2 is not closed good
3        all      entry 11 only: taking a RESYNC does not clear it
29       all      entry 1 only: the NAK owed reads 0 on every gate-open
                  cycle in which the sender does not select the entry
90       control  the full-queue drain fires on every full-queue cycle
                  without an ACK taken, and not on a dropped ACK
105      control  entry 5's ACK count only: a REPLY taken clears it, an
                  ACK taken leaves it
5        all      clock of one FIFO entry's gate inverted; left to
                  ``make mutant5-equiv``
=======  =======  ========================================================

The sign-off names the mux of mutant 29 by the first line of its body,
``if (send_reply) begin``. In the netlist it is the mux of
``if (send_select[i])``, the input taken when the entry is not selected.
The patch follows the netlist. Each per-instance change is written with
a condition on the generate or loop index (``i == 2``, ``i == 11``,
``i == 1``, ``i == 5``), which gives exactly that instance's change.

2. Reasoning
============

Every one of the five shows at its unit's ports from reset with
``scan_en`` = 0, so no proof of equivalence was attempted.

- Mutant 2: a compare miss on flow C in slot 2 leaves its check set, so
  the release engine rereads EXPECTED of C forever and
  ``query_pending`` stays high for C (Reorder unit, section
  Release-pending). The locked bench seldom holds three slots at once.
- Mutant 3: a RESYNC on entry 11 is offered again after every take. The
  entry is reached only with 12 flows queued at once.
- Mutant 29: entry 1 owing a REPLY and a NAK while the sink is stopped,
  with one more request for its flow, loses the NAK. A lone NAK is taken
  by the sender before any request reaches the entry.
- Mutant 90: with 16 entries in use, an ACK for an unqueued flow drops
  without making the queued ACKs due; a NAK waiting for room makes them
  due instead. An idle request field alone changes nothing, because the
  entry gates stay closed without ``request_valid``.
- Mutant 105: entry 5 counting two ACKs, sending a REPLY, then counting
  two more stays below THRESHOLD 4. The stale count after an ACK taken
  shows only when a request merges into the entry in the take cycle,
  since a freed entry is reallocated with a zero count.

3. Tests
========

The two benches drive one unit each, from its specification (Receive
side, sections Reorder unit and Acknowledgment scheduler), and check the
specified outcome, not a copy of the RTL.

- ``tests/unit/rx/ackq_tb.sv`` (``erb_ackq``, p1 model granting at once,
  control sink with a stop): each kind alone, THRESHOLD and holdoff,
  REPLY before a NAK owed beside it on entry 1, one RESYNC on entry 11,
  an ACK count carried across a REPLY on entry 5 and restarted by the
  ACK taken, and the full queue (idle request field, dropped ACK, a NAK
  that waits without making ACKs due and is taken once the holdoffs free
  the entries).
- ``tests/unit/rx/reorder_check_tb.sv`` (``erb_reorder``, ``N_TRACK`` =
  16, table, ring and RapidIO FIFO models): one compare and no pending
  after a miss in slots 0 to 3, a bad close, parser changes of EXPECTED
  marking slots 1 and 2 for one more compare, a SYNC freeing slot 2, an
  in-order release from slot 2 with its words, keep and EXPECTED + 1,
  and the lowest free slot's ring address at each allocation.

``make survivors21-unit`` (``tests/mutants/survivors21_unit.sh``) builds
both benches in Verilator (``-j 4``), runs them at 8.333 ns and 7.5 ns on
``rtl/`` (each must end in BENCH PASS), then on each mutant, which must
end in BENCH FAIL and name its check. The units have one clock, so the
period changes no cycle. ``--fault`` adds the unchanged RTL as a mutant,
which must be reported MISSED with exit 1.

4. Results
==========

Run ``make survivors21-unit`` on the worktree at ``0decca1`` plus this
change (logs in ``build/survivors21_unit/``): both benches pass at both
periods, and every mutant is caught at both periods, as the table shows.

=======  =================  ================================================
Mutant   Verdict            First failing check (both periods)
=======  =================  ================================================
2        caught             pending after a compare miss: flow 0x13 reads
                            pending 1 (10 errors)
3        caught             one RESYNC per request: 74 RESYNC frames for
                            flow 0x4b
29       caught             NAK owed beside a REPLY: 0 NAK frames for flow
                            0x31
90       caught             queued ACK made due by an ACK dropped on a full
                            queue: 0 ACK frames for each of 16 flows
                            (17 errors)
105      caught             ACK at THRESHOLD counted across a REPLY: 0 ACK
                            frames for flow 0x55 (2 errors)
=======  =================  ================================================

The fault run ``tests/mutants/survivors21_unit.sh --fault`` (logs in
``build/survivors21_unit_fault/``) reports the unchanged RTL as
``SELFTEST mutantnone unit: MISSED`` and exits 1.

5. Open
=======

- The sign-off's own figure stays as drawn: it runs the locked bench,
  which still misses these five. The unit benches are not an
  ``[[extra_bench]]`` of the sign-off, because they drive units, not the
  top.
- The stale ACK count of mutant 105 after an ACK taken shows only when a
  request merges into the entry in the take cycle. The bench does not aim
  at that cycle; the REPLY case catches the mutant.
- The unit benches model p1, the ring and the table port as granting at
  once; arbitration delays are not covered here.
- Not run: the whole sign-off, the locked bench, and any proof (none was
  needed).
