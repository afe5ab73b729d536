=====================================================================
Release 2.1: runs so_r21 and so_r21_133
=====================================================================

1. What was run
===============

From a clean checkout of commit 28449cc under /work, with build/ linked
to an empty folder, one ``make signoff`` (4,181 s) did the
following:

- synthesis and every layout stage to GDS at 8 threads, aiming at 7.5 ns,
  with the clock gates moved to their groups' centres after global
  placement, the tree stage's read-advance check, and 2.7 nF of decaps;
- the views: Liberty per mode and corner (each in its own session, shared
  by both grades), SDC views per grade and mode, LEF, netlists, SPEF, GDS
  and its pin labels, and the check of the two grades' SDC views;
- the own checks (``make backend-checks``: clock report, hold buffers on
  the final layout and on the tree stage's result, tree report, chains,
  scan flush, view check at both grades, port buffers, spares; ``make
  xcheck``), the routed self tests (``make selftest-routed``, 230 s,
  PASS) and the tree's workload power estimate at both grades with its
  fault cases;
- beside the layout, ``make signoff-proofs``: the gate proof against
  release 2.0 with its three fault cases, the lockstep runs at both
  grades, the lockstep's two fault cases, and the unit tests of the
  mutant survivors (``make survivors21-unit``, ``make mutant100-unit``);
- the whole sign-off runs of both levels side by side with ``--record``
  at 7 cores each: so_r21 (jota_erb, 120 MHz) and so_r21_133
  (jota_erb_133, 133 MHz).

Then ``make release`` ran the release bars of both levels on the same
build (section 4). ``make power-idle`` (the idle power, section 5),
``make abstract-trial`` (the router trial on the abstract, run
trial_r21), ``make clock-insertion``, ``make spares-table``, the layout
pictures and scripts/grade_paths.tcl ran on the build of the same
layout at 0decca1 (below). CI (``.ci/run`` from an empty build folder
with an empty HOME) ran at the same commit beside ``make signoff`` and
passed in 1,785 s (run ci21), and again alone after the release runs in
1,301 s (run ci21b).

The layout is the one that ``make signoff`` built at commit 0decca1 in
an earlier clean checkout: rtl/, constraints/, flow/, tools/ and
signoff/ are the same at both commits, and every stage's DEF is
byte-equal. That run (so_r21 at 0decca1) failed only its gate proof, on
the reorder buffer's output words (section 7); its sign-off runs passed
with the figures below.

2. Verdicts
===========

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The excerpts with the worst path of each mode, corner and check are
runs/signoff_so_r21.rst and runs/signoff_so_r21_133.rst.

3. Own checks and proofs
========================

From the logs of ``make signoff`` at 28449cc (one layout, so one set of
figures; the view check ran at each grade):

- clock report: core_clk skew 0.473 ns at the slow corner, the eight
  B_CLK pins counted and the flops behind the gates among the 8,245
  core_clk sinks; the other domains at most 0.046 ns; insertion 1.923 ns
  on core_clk and at most 1.696 ns on the others (fab_clk); core_clk and
  fab_clk 0.136 ns apart; PASS;
- hold buffers on the final layout: 999 cells, 13,375.8 µm², 1.19% of
  the standard-cell area; at the fast corner 341 of them sit on paths
  that need their padding in func and 400 in shift; 650 are needed in
  some scene (slow, typical, fast; both modes); PASS;
- hold buffers after the tree stage (placement parasitics, the first
  tree with the gates): 548 cells, 0.69%; 262 needed in func and 301 in
  shift at the fast corner; PASS;
- tree report: 1,934 repeaters (sg13g2_buf_1 55, _2 216, _4 734, _8 788,
  _16 141), clock-network capacitance 99.36 pF at the typical corner,
  20.87 pF of it ahead of the gates;
- read-clock advance per 512x32 pair after the tree's repair: 0.325 to
  0.361 ns (the stage fails under 0.20 ns);
- scan: 12 chains of 872 to 873 flops, 4 lockup latches, all 12 flushed
  at gate level, PASS;
- view check at 120 MHz and at 133 MHz: largest difference +0.1 ps
  optimistic and -17.0 ps pessimistic at both, PASS;
- port buffers: 288 of 288, at most 12.91 µm, largest port net 5.5 fF,
  PASS;
- spare check: 66 clusters, none in use, reach 229.17 µm (limit 250 µm),
  PASS;
- four-state reset check on the RTL and on the final netlist, PASS;
- route stage: overflow 0 at the route gate, setup +0.268 ns and hold
  +0.092 ns at global route at 7.5 ns, 2,700 pF of decaps in 80,942
  cells;
- tree's workload power estimate (runs/pd_power_estimate.rst): 18.02 mW
  at 8.333 ns (clock 7.12 mW) and 19.43 mW at 7.5 ns (clock 7.75 mW),
  1.86 and 1.98 mW over the sign-off figures, as the calibration on
  release 2.0 gave (+1.99 mW);
- gate proof: every gated group of the eight changed units proven, nine
  registered enables proven equal to release 2.0's load condition; the
  unreadable commit, the enable short of one term and the gate misuse
  each fail as they must (runs/gate_proof.rst);
- lockstep: 24 runs (the bench's twelve at 8.333 ns and at 7.5 ns), no
  difference at any port; the unreadable commit and the short enable
  fail as they must;
- unit tests of the mutant survivors: mutants 2, 3, 29, 90, 105 and 100
  (106 in this release's draw) caught at both grades' periods
  (runs/mutants21.rst).

4. Release runs
===============

The release bars of both levels (``make release``), side by side at 7
cores each, on the build of so_r21 and so_r21_133, in 2,560 s. Each
record check held the figures within 2% of those that its level
recorded (21 of 21), and nothing was pending:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Idle power
=============

``make power-idle`` runs the sign-off's power check alone over 80 to
130 µs of the workload run, where no port moves but the clocks and the
sinks' ``tready`` (signoff/jota_erb_idle.toml; runs/power_measure.rst,
section 8). On release 2.1's layout it reads 13.25 mW (run so_idle21:
clock 6.26 mW, registers 6.55 mW, logic 0.36 mW, SRAMs 0.08 mW),
against 41.22 mW for release 2.0 (run so_idle). At idle every gate is
closed but the clock network ahead of the gates, the ungated registers
and the gates' own clock pins still take every edge; the idle power is
82% of the workload power (16.16 mW), where release 2.0's was 97%.

6. Before and after
===================

Release 2.0's figures are those of runs so_r20 and so_r20_133 and of its
own checks (runs/release20.rst); release 2.1's of so_r21 and so_r21_133
and the checks of section 3. Slack in ns; power at the typical corner.

==========================================  ===================  ===================  ===================  ===================
Figure                                      2.0 at 120 MHz       2.1 at 120 MHz       2.0 at 133 MHz       2.1 at 133 MHz
==========================================  ===================  ===================  ===================  ===================
Power, workload                             42.56 mW             16.16 mW             46.88 mW             17.45 mW
Clock power                                 12.89 mW             6.51 mW              14.19 mW             7.08 mW
Sequential power                            27.87 mW             7.84 mW              30.81 mW             8.48 mW
Combinational power                         1.08 mW              1.10 mW              1.14 mW              1.16 mW
SRAM power                                  0.72 mW              0.72 mW              0.73 mW              0.73 mW
Idle power (no target)                      41.22 mW             13.25 mW             not measured         not measured
Flops behind gates                          4,832 of 10,593      9,057 of 10,602      (one netlist)        (one netlist)
                                            (45.6%), 142 gates   (85.4%), 273 gates
Setup, func, slow                           +0.915               +1.074               +0.107               +0.266
Setup, func, typical                        +3.042               +3.329               +2.651               +2.503
Setup, func, fast                           +3.392               +3.557               +3.000               +3.165
Setup, shift, slow / typical / fast         +16.247 / +17.240    +16.102 / +17.202    as at 120 MHz        as at 120 MHz
                                            / +17.818            / +17.824
Hold, slow, func / shift                    +0.244 / +0.244      +0.224 / +0.224      the same             the same
Hold, typical, func / shift                 +0.146 / +0.146      +0.150 / +0.150      the same             the same
Hold, fast, func / shift                    +0.057 / +0.057      +0.063 / +0.063      the same             the same
Skew, core_clk, slow, macro pins in         0.455 ns             0.473 ns             (one tree)           (one tree)
Insertion, core_clk, slow                   1.607 ns             1.923 ns             (one tree)           (one tree)
Insertion, other clocks, slow               <= 1.473 ns          <= 1.696 ns          (one tree)           (one tree)
core_clk to fab_clk insertion               0.048 ns             0.136 ns             (one tree)           (one tree)
Read advance, reorder banks 0 / 1           0.327 / 0.322 ns     0.363 / 0.369 ns     (one tree)           (one tree)
Read advance, reorder banks 2 / 3           0.285 / 0.254 ns     0.347 / 0.354 ns     (one tree)           (one tree)
Read advance, window banks 0 / 1            0.264 / 0.257 ns     0.378 / 0.379 ns     (one tree)           (one tree)
Read advance, window banks 2 / 3            0.208 / 0.204 ns     0.410 / 0.406 ns     (one tree)           (one tree)
Worst read slack (512x32)                   +0.914               +1.074               +0.106               +0.266
Hold buffers, final layout                  754 cells, 0.92%     999 cells, 1.19%     (one netlist)        (one netlist)
Hold buffers needed at fast, func / shift   232 / 253            341 / 400            (one netlist)        (one netlist)
Decaps                                      2,000 pF, 60,665     2,700 pF, 80,942     (one layout)         (one layout)
                                            cells                cells
Static IR, VDD / VSS                        0.46% / 0.27%        0.27% / 0.11%        0.52% / 0.30%        0.29% / 0.12%
Cells after synthesis                       46,116               45,491               (one netlist)        (one netlist)
Scan chains                                 871 to 872 flops,    872 to 873 flops,    (one netlist)        (one netlist)
                                            12 flushed           12 flushed
Spares                                      66 clusters, none    66 clusters, none    (one layout)         (one layout)
                                            in use, 229.47 µm    in use, 229.17 µm
Coverage, lines / branches                  98.9% / 97.5%        99.0% / 96.0%        99.3% / 98.1%        99.3% / 96.5%
Mutants, all / control                      29 of 30 / 20 of 20  26 of 30 / 18 of 20  29 of 30 / 19 of 20  26 of 30 / 17 of 20
Throughput, words per 1000 core cycles      951                  951                  951                  951
Cut-through, port to port                   212 ns               212 ns               210 ns               210 ns
==========================================  ===================  ===================  ===================  ===================

Release 2.0's hold buffers needed at the fast corner are those of the
hold script on so_r20's layout (runs/pd_power_tree.rst, section 3.3);
its read advances are those of runs/release20.rst, section 6. The
mutant draws differ between the releases, since the RTL changed; every
survivor of release 2.1's draws has a unit test that catches it, or a
proof (mutant 5).

Power falls by 62% at 120 MHz and 63% at 133 MHz. The registers fall
from 27.87 to 7.84 mW and the trees from 12.89 to 6.51 mW: the clock
network ahead of the gates, which switches in every cycle, is 20.87 pF
of 99.36 pF. Setup at 7.5 ns gains 0.159 ns over release 2.0: every read
pair sits 0.35 to 0.41 ns ahead, where window banks 2 and 3 had 0.21 ns.
The insertion grows by the gates in the path (1.607 to 1.923 ns), and
the skew by 0.018 ns. The hold cells grow from 0.92% to 1.19%, far under
the 8% limit. The static drop falls with the current.

7. Found on the way
===================

- Trial i1 (the first layout of the merged RTL) overflowed by 3 tracks at
  the transmit table's north-east corner; the third density band of the
  place stage cleared it (trial i2, overflow 0).
- The sign-off's crossings check refused the domain reset at the enable
  of five gates that were open in reset (run so_i3_fn); those five
  groups went back to the free clock (commit 2322eae).
- The reorder buffer's four gated output words, as an unpacked array,
  read as a memory with four write clocks: the sign-off's RTL reading
  stopped on it, and its mutant proofs could not model the design (run
  so_i3_fn: 23 of 30 mutants caught). As a packed array they are
  registers (commit 0decca1; run so_mut: 26 of 30).
- The packed array lays its words in the other order from release 2.0's
  unpacked one, and the gate proof, which pairs flattened bits by name,
  failed u_reorder in frame 0 (make signoff at 0decca1). The RTL was
  first changed to [0:3] (commit 5c78432); that layout overflowed by 2
  tracks at the transmit table's south-east corner and stopped at the
  route gate. The proof now lays out an array written element by element
  in both releases in element order before it pairs them
  (tests/proof/arrays.py, commit 28449cc), and the RTL is 0decca1's
  again.

8. Not run
==========

- The kit's extra DRC rules (``decks.extra_rules = false``, as at a
  release of over 10,000 cells).
- No dynamic droop analysis; the decap total rests on the plan's charge
  estimate (doc/plan.rst, section 10.6).
- Idle power at 133 MHz (no target asks for it).
- ``make reset-random``, ``make outage-seeds`` and ``make
  release-wait-check`` on release 2.1's RTL.
- The router trial's fault targets on release 2.1's abstract.
