=====================================================================
Release 2.0: runs so_r20 and so_r20_133
=====================================================================

1. What was run
===============

From a clean checkout of commit c583a53 under /work, with build/ linked
to an empty folder, one ``make signoff`` (2,728 s) did the following:

- synthesis and every layout stage to GDS at 8 threads, aiming at 7.5 ns
  (the layout of trial t12, runs/pd_grade133.rst; the DEF is byte-equal
  to t12's);
- the views: Liberty per mode and corner (each in its own session, shared
  by both grades), SDC views per grade and mode, LEF, netlists, SPEF,
  GDS and its pin labels, and the check of the two grades' SDC views
  (``sdc grades: PASS``);
- the own checks (``make backend-checks``, ``make xcheck``) and the
  routed self tests (``make selftest-routed``: 12 of 12 faults caught,
  119 s);
- the whole sign-off runs of both levels side by side with ``--record``
  at 7 cores each: so_r20 (jota_erb, 120 MHz) and so_r20_133
  (jota_erb_133, 133 MHz).

Then ``make release`` ran the release bars of both levels on the same
build and checkout (runs so_r20_release and so_r20_release_133, section
4). CI (``.ci/run`` from an empty build folder with an empty HOME) ran
at the same commit beside ``make signoff`` and passed in 921 s (run
ci20).

2. Verdicts
===========

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The excerpts with the worst path of each mode, corner and check are
runs/signoff_so_r20.rst and runs/signoff_so_r20_133.rst.

3. Own checks
=============

From the logs of ``make signoff`` at c583a53 (one layout, so one set of
figures; the view check ran at each grade):

- clock report: skew per domain at most 0.455 ns (core_clk, slow, the
  eight B_CLK pins counted as sinks; earliest sink
  ``u_reorder_ram.u_bank0.u_macro/B_CLK``), insertion 1.607 ns on
  core_clk and at most 1.473 ns on the others (fab_clk), core_clk and
  fab_clk 0.048 ns apart (slow), PASS;
- hold buffers: 754 cells, 10,258.6 µm², 0.92% of the standard-cell
  area, PASS;
- scan: 12 chains of 871 to 872 flops, 4 lockup latches, all 12 flushed
  at gate level, PASS;
- view check at 120 MHz and at 133 MHz: largest difference +0.1 ps
  optimistic and -19.3 ps pessimistic at both, PASS;
- port buffers: 288 of 288, at most 12.91 µm, largest port net 5.4 fF,
  PASS;
- spare check: 66 clusters, none in use, reach 229.47 µm (limit
  250 µm), PASS;
- four-state reset check on the RTL and on the final netlist, PASS.

Clock-path slew: the constraints set no slew limit of their own on the
trees (constraints/jota_erb.ports.sdc sets none), so no own slew check
stands beside the sign-off command's, whose electrical check holds
Liberty's slew and capacitance limits on every pin, tree pins included,
at every corner and mode (so_r20 and so_r20_133: 19 of 19 each), and
whose clocks check holds the clock-pin slew at the typical corner to
150 ps (31 of 31 each).

4. Release runs
===============

The release bars of both levels (``make release``), side by side at
7 cores each, on the build of so_r20 and so_r20_133:

Both ran side by side at 7 cores each, in 2,144 s. Each record check
held the figures within 2% of those that its level recorded (21 of 21),
nothing was pending, and every other check passed. Their last lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

5. Before and after
===================

Release 1.2's figures are those of run so_r12_eco1 (level
``jota_erb_eco1``, 120 MHz); its read-path slack is that of
scripts/grade_paths.tcl on its layout (run pd_grade133_r12, which also
gives release 1.2 at 133 MHz). Release 2.0's come from so_r20 and
so_r20_133 and from the own checks above. Slack in ns.

==========================================  ===================  ===================  ===================
Figure                                      1.2 (so_r12_eco1)    2.0 at 120 MHz       2.0 at 133 MHz
==========================================  ===================  ===================  ===================
Setup, func, slow                           +0.865               +0.915               +0.107
Setup, func, typical                        +3.157               +3.042               +2.651
Setup, func, fast                           +3.430               +3.392               +3.000
Setup, shift, slow / typical / fast         +16.723 / +17.582    +16.247 / +17.240    the same as at
                                            / +18.073            / +17.818            120 MHz
Hold, slow, both modes                      +0.212               +0.244               +0.244
Hold, typical, both modes                   +0.144               +0.146               +0.146
Hold, fast, both modes                      +0.036               +0.057               +0.057
Skew, core_clk, slow                        0.252 ns             0.455 ns             (one tree)
Insertion, core_clk, slow                   1.461 ns             1.607 ns             (one tree)
Insertion, other clocks, slow               <= 1.343 ns          <= 1.473 ns          (one tree)
core_clk to fab_clk insertion               0.101 ns             0.048 ns             (one tree)
Read slack, reorder bank 0                  +0.923 (1.2 at 133   +0.936               +0.128
                                            MHz: +0.115)
Read slack, reorder bank 1                  +0.879 (+0.071)      +0.929               +0.121
Read slack, reorder bank 2                  +0.893 (+0.085)      +0.917               +0.109
Read slack, reorder bank 3                  +0.884 (+0.076)      +0.914               +0.106
Read slack, window bank 0                   +0.928 (+0.120)      +1.011               +0.203
Read slack, window bank 1                   +0.923 (+0.115)      +0.952               +0.144
Read slack, window bank 2                   +0.942 (+0.134)      +0.953               +0.145
Read slack, window bank 3                   +0.940 (+0.132)      +0.942               +0.134
Power, workload, typical                    42.6 mW              42.56 mW             46.88 mW
Static IR, VDD / VSS                        0.41% / 0.18%        0.46% / 0.27%        0.52% / 0.30%
Hold buffers                                954 cells, 1.20%     754 cells, 0.92%     (one netlist)
Cells after synthesis                       46,050 (46,165 of    46,116               (one netlist)
                                            the patched RTL)
Scan chains                                 871 to 874 flops,    871 to 872 flops,    (one netlist)
                                            12 flushed           12 flushed
Spares                                      66 clusters, 4 in    66 clusters, none    (one layout)
                                            use, reach 398.49 µm in use, reach
                                                                 229.47 µm
Coverage, lines / branches                  98.9% / 97.5%        98.9% / 97.5%        99.3% / 98.1%
Mutants, all / control                      29 of 30 / 20 of 20  29 of 30 / 20 of 20  29 of 30 / 19 of 20
Throughput, words per 1000 core cycles      951                  951                  951
Cut-through, port to port                   212 ns               212 ns               210 ns
==========================================  ===================  ===================  ===================

Setup at 120 MHz gains 0.050 ns over release 1.2 although its worst
path is now a read path: the stages aimed at 7.5 ns. Hold at the fast
corner gains 0.021 ns. The static drop rises with the current at
133 MHz, as the plan expects (about 0.5% against 3%). The skew of
core_clk rises by the read-port clocks' advance, which the clock report
counts (0.455 ns against 0.6 ns).

6. The 512x32 read paths at 133 MHz
===================================

scripts/grade_paths.tcl on the final database with so_r20_133's
slow-corner SPEF (runs/r20_paths_133.txt; runs/r20_paths_120.txt with
so_r20's). B_CLK and register arrivals are mean clock arrivals at the
slow corner, functional mode.

=============================  ========  ==========  ========  ===========  ============
Macro                          B_CLK     Registers   Ahead     Feed         Worst slack
=============================  ========  ==========  ========  ===========  ============
u_reorder_ram.u_bank0          1.143     1.470       0.327     buf_1,       +0.128
                                                               3 levels up
u_reorder_ram.u_bank1          1.143     1.465       0.322     (the same)   +0.121
u_reorder_ram.u_bank2          1.248     1.533       0.285     buf_8,       +0.109
                                                               2 levels up
u_reorder_ram.u_bank3          1.248     1.502       0.254     (the same)   +0.106
u_window.u_bank0               1.194     1.458       0.264     buf_8,       +0.203
                                                               2 levels up
u_window.u_bank1               1.194     1.450       0.257     (the same)   +0.144
u_window.u_bank2               1.234     1.442       0.208     direct,      +0.145
                                                               1 level up
u_window.u_bank3               1.233     1.438       0.204     (the same)   +0.134
=============================  ========  ==========  ========  ===========  ============

Window banks 2 and 3 sit 0.21 ns ahead, not 0.3 ns: the level-2 tap of
their registers' branch drives 8 pins once window banks 0 and 1 take
their feed there, and a feed from three levels up measured 0.40 to
0.57 ns. The plan derives the margin in section 5.1.

7. Not run
==========

- The kit's extra DRC rules (``decks.extra_rules = false``, as at a
  release of over 10,000 cells).
- No dynamic droop analysis; the decap budget is derived again at
  133 MHz by the plan's charge estimate (doc/plan.rst, section 3.7).
- ``make reset-random``, ``make outage-seeds`` and ``make
  release-wait-check`` were run at both grades on the RTL of this
  release with small seed counts (runs reset_grades, outage_grades,
  latency_grades; testbench description, section 12), not with their
  default counts.
