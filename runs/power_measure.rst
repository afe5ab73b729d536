.. ----------------------------------------------------------------------------
.. power_measure.rst  Release 2.0's workload power by register group
.. ----------------------------------------------------------------------------

=====================================================================
Run record: release 2.0's power by register group, and its idle power
=====================================================================

1. Question
===========

Release 2.1 must bring the workload power at the typical corner to at
most 36.0 mW at 120 MHz (42.56 mW in run so_r20) and 39.8 mW at 133 MHz
(46.88 mW in run so_r20_133), by clock gates in the RTL and a tree that
stops below them. The plan's estimate, section "Power recovery (release
2.1)" of the architecture, gives a flop closed in every cycle at most
3.4 µW of saving (2.57 µW at its clock pin, 1.2 µW of tree, less 0.33 µW
of gate) and so asks for at least 1,910 such flops. This record measures
release 2.0 before any RTL change: where the power goes, what a clocked
flop and a gate cost in the sign-off's own figures, which register groups
load in a small share of the workload's cycles, and whether the named
candidate groups reach the goal. It also records the idle power at
120 MHz.

2. Runs and inputs
==================

Release 2.0 is commit c583a53. The following was read or run:

- so_r20 and so_r20_133, release 2.0's whole sign-off runs (both PASS):
  their figures (``report.json``), per-instance power at the typical
  corner (``power/instances.tsv``), the activity of the gate-level
  workload run (``activity/activity.tcl``, test=workload, seed 1, every
  pin annotated) and the final netlist (``layout/final.v``).
- ``make power-groups RUN=<run folder> GOAL_MW=36.0 RUN_NAME=so_r20``
  and the same for so_r20_133 with 39.8 mW. scripts/power_groups.py
  traces every clock port's tree through buffers and gates to the flops,
  folds bit and entry indices of the register names, and writes the
  tables of "Power by register group, run so_r20" and "Power by register
  group, run so_r20_133" beside this record, with a CSV file per table
  (runs/power_groups_so_r20/, runs/power_groups_so_r20_133/). Its self
  test (``make power-groups-selftest``) passes on a cut-down run and
  fails on each of four bad copies (a garbled activity line, a flop
  without activity, a short power line, no netlist).
- The candidate groups are read from the RTL of c583a53 and listed in
  runs/power_candidates.txt.
- so_idle: the power check alone on release 2.0's layout over a quiet
  window of the workload run (section 8), with its tables in "Power by
  register group, run so_idle".

A register group is an instance name with its bit and entry indices
folded (``u_ackq.reply_sequence_q[*]``). Its change share is the Q
transitions of a flop divided by its domain's clock cycles. That share
is a lower bound of the load share: a flop that loads an equal value
does not change. Every saving below that rests on it is an upper bound.

3. Power by kind
================

The sign-off's figures, typical corner, at 120 MHz (so_r20):

.. include:: power_groups_so_r20.rst
   :start-after: .. begin kinds
   :end-before: .. end kinds

and at 133 MHz (so_r20_133):

.. include:: power_groups_so_r20_133.rst
   :start-after: .. begin kinds
   :end-before: .. end kinds

The registers take 65% and the clock trees 30%, as release 1.0's
breakdown in the plan said (27.8 mW and 13.2 mW). The 10,593 flops sum
to 27.86 mW at 120 MHz. Three units draw 39% of the block's power:
u_retx 7.09 mW, u_ackq 6.08 mW and u_txsend 3.50 mW (so_r20, table
"Power by unit" of its excerpt).

4. Cost of a flop and of a gate
===============================

The measured cost, from the flops whose clock is not gated and whose Q
changes in under 1% of the cycles, the domain's tree split evenly over
the sinks below each buffer, and the median closed gate (enable duty
under 10%). At 120 MHz (so_r20):

.. include:: power_groups_so_r20.rst
   :start-after: .. begin costs
   :end-before: .. end costs

The plan's estimate and the measurement of a core_clk flop compare as
follows.

=====================================  ============  =================  =====================
Item                                   Plan (µW)     so_r20 (µW)        so_r20_133 (µW)
=====================================  ============  =================  =====================
Clocked flop, steady data, own power   2.57          4.96               5.52
Its share of the tree                  1.2           2.03               2.25
Closed gate                            2.6           1.82               2.02
Saving of a closed flop, gate of 8     3.4           4.74 to 6.77       5.27 to 7.52
=====================================  ============  =================  =====================

The lower saving counts the flop's own power less an eighth of a gate;
the higher adds its whole tree share, of which only the part below the
gate stops with it.

The measurement does not support 2.57 µW. A flop with steady data
(``u_ackq.reply_sequence_q[11]``, D and Q never toggle, CLK at
2.39981e8 transitions/s) draws 5.144 µW of internal power in so_r20:
21.4 fJ at each clock transition, 42.9 fJ a cycle. The plan took the
21.4 fJ once a cycle. The kit's typical Liberty gives this cell's clock
pin 10.7 to 11.1 fJ at a rise and as much at a fall, at slews up to
0.17 ns, so the sign-off's power analysis charges about twice what the
tables give a cycle. The goal is judged on the sign-off's figure, so this
record uses it. The tree share is also higher than the plan's 1.2 µW.

5. Register groups
==================

The flop power of each group above 0.05 mW at 120 MHz (so_r20), and a
line for the rest. The table at 133 MHz is in "Power by register group,
run so_r20_133". It has the same groups, their change shares differ by
at most 3.7 percentage points (the statistics event registers, since
the ports keep their clocks), and its core_clk groups draw 1.05 to 1.20
times the power below.

.. include:: power_groups_so_r20.rst
   :start-after: .. begin groups
   :end-before: .. end groups

An ungated core_clk flop draws 3.9 to 7.6 µW (4.96 µW in the mean of
those with steady data), and a flop behind one of release 2.0's gates
draws at most 0.41 µW. Of the ungated groups of 8 or more flops, 131
groups with 4,476 flops change in under 5% of the cycles (largest bit).
Gated, they would save at most 20.98 mW of flop power at 120 MHz,
30.04 mW with their tree share.

6. Clock gates of release 2.0
=============================

The 142 gates of release 2.0 (``sg13g2_slgcp_1``), grouped by the
registers behind them, with the share of cycles in which each is open
(GATE pin duty), at 120 MHz:

.. include:: power_groups_so_r20.rst
   :start-after: .. begin gates
   :end-before: .. end gates

The same table is the load share of release 2.1's gated groups when
the script reads a run of release 2.1.

7. Candidate groups and the answer on 1,910 flops
=================================================

The plan's candidates, by name in the RTL of c583a53:

- core_clk copies of configuration carried over the fab_clk crossing:
  none exist in release 2.0. The ``cfg_*`` values reach the core_clk
  units straight from u_regs's fab_clk registers, which the last
  category holds.
- acknowledgment queue's per-entry sequence fields: ``nak_sequence_q``
  and ``reply_sequence_q``, 16 entries of 16 bits each.
- tracker's resync table: ``resync_seq``, ``resync_beyond``,
  ``resync_next``, ``resync_flow`` and ``resync_timer``, 8 entries.
- tracker's 256-bit synchronization vector ``synced``.
- tracker's per-descriptor dynamic fields: ``desc_timer``,
  ``desc_tries`` and ``desc_sending``, 16 descriptors.
- parser's and encapsulator's per-frame header registers: sequence,
  flow, length, expected-sequence, checksum and destination fields (15
  groups in u_rxparse, 11 in u_encap).
- transmit sender's queue entries: ``queue_entry``, 8 entries of 37 bits.
- fab_clk registers loaded only on an AHB-Lite access: the timer, ACK,
  EtherType and table-commit registers and the read data register
  (``ahb_hrdata``).

The 512x32 read registers (G-1) stay ungated and are left out, as is
the free-running prescaler. Sums per category at 120 MHz (so_r20); the
closed flops are flops times (1 - largest change share), and the savings
are upper bounds:

.. include:: power_groups_so_r20.rst
   :start-after: .. begin categories
   :end-before: .. end categories

and at 133 MHz (so_r20_133):

.. include:: power_groups_so_r20_133.rst
   :start-after: .. begin categories
   :end-before: .. end categories

The candidate table of each run, group by group, is in its excerpt.
Every named group changes in under 3% of the cycles. The largest others
found are the acknowledgment queue's holdoff timers and counters
(``ack_timer_q``, 256 flops, 1.30%; ``ack_count_q`` and
``entry_flow_q``, 128 each), the reorder buffer's ``buffer_data_q``
(128), the flow tables' read registers (``u_txflow.u_ram.read_data``
and ``u_rxflow.u_ram.read_data``, 64 each), ``u_regs.table_rdata``
(64), the sender's frame registers (``slot_mac``, ``current_mac``, 48
each) and the receive skid buffers (``skid_data``, 83).

Answer. The named candidates hold 2,330 flops. Gated, they close the
equivalent of at most 2,321 flops in every workload cycle, more than
1,910, and save at most 10.82 mW of flop power at 120 MHz (15.33 mW
with their tree share) against the 6.56 mW needed. At the measured cost
a closed core_clk flop saves 4.74 µW (own power, gate of 8) to 6.77 µW
(with its whole tree share), so the cut needs 1,385 to 970 flops closed
in every cycle at 120 MHz, not 1,910. At 133 MHz it needs 1,343 to 941
against 7.08 mW. The named candidates reach the goal on their own while
their mean load share stays under about 40% (1,385 of 2,321).

The bound holds only as far as each gate's enable follows the change of
its group's value. Several named groups load in every cycle today and
have no enable in the netlist (``synced``, the checksum registers
``check_raw``, ``check_folded`` and ``check_sum``, and ``distance_q``),
so their enable is still to be written. The others were built with one
(column Enable of the groups table).

8. Idle power at 120 MHz
========================

The plan records the power with clocks running and no traffic, at
120 MHz, before and after release 2.1. The locked bench has no idle
test, but its workload run holds a long quiet stretch: after the
traffic the test waits until no port has moved for its quiet time, and
the final checks wait that long again before their register reads. The
window is taken there, and the bench runs as it is.

- The window. ``make idle-window MODELS=<so_r20>/design/models.sv``
  (scripts/idle_window.sh) runs the workload on release 2.0's RTL with a
  probe bound into jota_erb that prints every stretch of 10 µs or more
  in which no port but the clocks and the sinks' tready moves. The
  sinks' tready keep toggling because the bench's random stalls run on
  without a transfer. It found 72.89 to 130.27 µs (57.38 µs) and 150.12
  to 178.82 µs (28.69 µs, to the end of the run). The first stretch,
  less its first 7.1 µs, gives 80.0 to 130.0 µs (6,000 core cycles), so
  that timers armed by the last traffic have run out.
- The configuration. signoff/jota_erb_idle.toml includes
  signoff/jota_erb.toml and adds only ``power.from_ns = 80000.0`` and
  ``power.to_ns = 130000.0``. No file that either level reads changes,
  so both levels' whole runs stay exactly as before; ``signoff
  validate`` passes on it and on signoff/jota_erb.toml.
- The run, so_idle. A clone of c583a53 at /work/wt/meas_r20 with
  release 2.0's build copied in, and the new file beside its
  configuration: ``signoff run signoff/jota_erb_idle.toml --only power
  -j 4 --out build/signoff-idle`` (464 s). The gate-level workload run
  passes with the same 21,457 core cycles as so_r20, and the sign-off
  notes "activity is counted from 80000 to 130000 ns of the run's
  178818". On a checkout of the block, ``make power-idle`` repeats the
  run and writes its tables.

Its report::

    PASS  power        7 of 7 items passed, 464 s
    figures: power_mw=41.216

In the window every clock gate is closed (enable duty 0.00% in each
group) and only eth_tx_tready (2.09e7 transitions/s) and rio_tx_tready
(8.88e6 transitions/s) toggle among the ports ("Power by register group,
run so_idle"). Idle and workload power by kind, typical corner:

==============  ====================  ================  ===========
Kind            Workload, so_r20      Idle, so_idle     Idle share
==============  ====================  ================  ===========
total           42.560 mW             41.216 mW         96.8%
clock           12.889 mW             12.785 mW         99.2%
sequential      27.870 mW             27.988 mW         100.4%
combinational   1.084 mW              0.366 mW          33.8%
macro           0.716 mW              0.077 mW          10.8%
==============  ====================  ================  ===========

Release 2.0 draws 96.8% of its workload power with no traffic. The
clock trees and the ungated flops draw the same whether data moves or
not, which is the power that release 2.1's gates are to remove.

9. Not run, and weaknesses
==========================

- The load share of a group is not measured, only its change share,
  which bounds it from below. The enable duty of the gates that release
  2.1 adds gives the load share on its own run.
- The tree share splits each buffer's power evenly over the sinks below
  it; how much of it a gate stops depends on where the tree places the
  gate, so the savings with the tree share are upper bounds.
- A group's gate count takes one gate a word (the name with its last
  index folded), and one a 16 flops where the name keeps no entry index,
  at the median closed gate's power.
- Release 2.0's power at 133 MHz was read, not rerun. The idle figure is
  at 120 MHz only.
- The idle window's times come from the RTL run. The gate-level run
  matches them: the same core cycle count, every gate closed and no
  port but the sinks' tready moving inside the window. The window would
  move if the bench or its seed changed; release 2.1 keeps every port's
  behaviour cycle for cycle, so the same window serves its idle figure.

9. After the change
===================

The same script on release 2.1's sign-off runs gives the tables "Power
by register group, run so_r21", "run so_r21_133" and "run so_idle21"
beside this record. Release 2.1 draws 16.16 mW at 120 MHz and 17.45 mW
at 133 MHz at the workload, and 13.25 mW idle at 120 MHz (against
42.56, 46.88 and 41.22 mW here); 9,057 of its 10,602 flops sit behind
273 gates, open in 1.4% of the cycles on average (runs/release21.rst).
