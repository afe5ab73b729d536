=====================================================================
Release 2.2: runs so_r22, so_r22_133 and so_c22
=====================================================================

1. What was run
===============

From a clean checkout of commit ee2112a under /work, with build/ linked
to an empty folder, one ``make signoff`` (5,236 s) did the
following:

- both layouts from synthesis to GDS side by side, each at 8 threads in
  its own folder: ``jota_erb`` (aiming at 7.5 ns) and
  ``jota_erb_compact`` (aiming at 8.333 ns), with the views of each;
- the own checks of each layout (``make backend-checks``: clock report,
  hold buffers on the final layout and on the tree stage's result, tree
  report, chains and scan flush, view check, port buffers, spares), the
  four-state runs of both RTLs and both final netlists;
- jota_erb's routed self tests (``make selftest-routed``) and the
  derivative's own (``make selftest-compact``: the notch 1 µm short, a
  far read-port feed at the tree and route stages), and jota_erb's tree
  workload power estimate at both grades with its fault cases;
- beside the layouts, from the start, two streams of proofs: jota_erb's
  (gate proof against release 2.0 with its fault cases, lockstep runs at
  both grades and their fault cases, the unit tests of release 2.1's
  mutant survivors) and the ring memory's (unit test and its fault case,
  lockstep of the two organizations and its fault case, the unit tests of
  the derivative's survivors);
- the whole sign-off runs of the three levels side by side with
  ``--record`` at 5 cores each: so_r22 (jota_erb, 120 MHz), so_r22_133
  (jota_erb_133, 133 MHz) and so_c22 (jota_erb_compact, 120 MHz).

Then ``make release`` ran the release bars of the three levels on the
same build (section 6). scripts/grade_paths.tcl (runs/c22_paths_120.txt)
ran on the derivative's final database with so_c22's slow-corner SPEF.
``make mutant10-equiv`` was added after ee2112a and ran at a958452 (make signoff runs it from 9ee304e on)
(run m10_equiv, runs/rtl_compact.rst, section 10). CI ran as section 7
says.

The derivative's layout is byte-equal to trial c4's (runs/pd_compact.rst):
the release build's final DEF, netlist, abstract and slow Liberty view
equal c4's, whose sign-off trial so_c4 gave the same figures. jota_erb's
synthesized netlist, placement, tree, routed and final DEF, netlist,
abstract and Liberty views equal release 2.1's build of 28449cc byte for
byte; its GDS equals release 2.1's but for the date fields of the GDS
header.

2. Verdicts
===========

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jota_erb_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

so_c22 is open on the one row of signoff/pending: the mutant bar, 25 of
30 against 26 of 30 (section 5.4). The excerpts with the worst path of
each mode, corner and check are runs/signoff_so_r22.rst,
runs/signoff_so_r22_133.rst and runs/signoff_so_c22.rst.

3. Area budget against the layout
=================================

The plan (doc/plan.rst, sections 11.2 and 11.3) against the derivative's
layout (floorplan and route stage logs of ``make signoff``; so_c22):

=========================================  ====================  ====================
Item                                       Plan                  Layout
=========================================  ====================  ====================
Core of the L                              4,128,054 µm²         4,128,054 µm²
Macros, halos and cut rows                 1,504,369 µm²         1,502,734 µm²
Rows for standard cells                    2,623,685 µm²         2,625,320 µm²
Standard cells (cell_area_um2)             1,131,572 µm²         1,118,806 µm²
Decap places (route stage's candidates)    114,075               114,911
Decaps placed, 2.7 nF                      80,942 cells          80,919 cells, 2,700.0 pF
Room the caps allow (trial c0)             85,556 places         3,042.3 pF, 12.7% over
L                                          4,210,210 µm²         4,210,210 µm²
Box (die_area_um2)                         5,769,792 µm²         5,769,792 µm²
=========================================  ====================  ====================

The layout's row area is the floorplan's placeable rows; macros, halos and
cut rows are the core less those rows. The cells come in under the plan
because the plan took so_r21's cell area less the read registers only;
the tree and the ring's bank select shrink too.

4. The derivative against release 2.1 at 120 MHz
================================================

jota_erb is run so_r21 (release 2.1; so_r22 gives the same figures on the
same layout), jota_erb_compact is run so_c22; both at the 120 MHz grade.

==========================================  ================================  ================================
Figure                                      jota_erb (release 2.1)            jota_erb_compact
==========================================  ================================  ================================
Box                                         2,405.76 x 2,593.08 µm,           2,400.00 x 2,404.08 µm,
                                            6,238,328 µm²                     5,769,792 µm²
L area                                      4,678,746 µm²                     4,210,210 µm² (-10.0%)
Notch                                       1,202.88 x 1,296.54 µm            the same
Utilization at the floorplan                52.1%                             54.2%
Placeable rows                              2.754 mm² (so_r21's floorplan)    2.625 mm²
Cells after synthesis                       45,491                            45,332
Placed cells (placed_cells)                 59,739                            57,934
Standard-cell area                          1,139,674 µm²                     1,118,806 µm²
Macros                                      8 x 512x32 + 2 x 256x64,          4 x 1024x32 + 2 x 256x64,
                                            1,391,562 µm²                     1,243,030 µm²
Decaps                                      80,942 cells, 2,700 pF, by IR     80,919 cells, 2,700 pF, by IR
                                            drop, 100 at each SRAM's pin      drop, 100 at each SRAM's pin
                                            edge                              edge
Global-route overflow                       0                                 0 (trials: 1, 16, 1, 1, 0)
Wire length                                 4,661 mm                          4,392 mm
Setup, slow, func / shift                   +1.074 / +16.101 ns               +0.255 / +16.630 ns
Setup, typical, func / shift                +3.329 / +17.202 ns               +3.172 / +17.468 ns
Setup, fast, func / shift                   +3.557 / +17.824 ns               +3.459 / +17.933 ns
Hold, slow, func / shift                    +0.224 / +0.224 ns                +0.205 / +0.205 ns
Hold, typical, func / shift                 +0.150 / +0.150 ns                +0.138 / +0.138 ns
Hold, fast, func / shift                    +0.063 / +0.063 ns                +0.056 / +0.056 ns
Read slack per macro (slow, signed off)     +1.074 to +1.177 ns (eight        reorder +0.297 / +0.256 ns,
                                            512x32)                           window +0.255 / +0.295 ns
Read-clock advance per macro, routed        0.347 to 0.410 ns                 reorder 0.390 / 0.377 ns,
                                                                              window 0.380 / 0.382 ns
core_clk skew / insertion (slow)            0.473 / 1.923 ns                  0.476 / 1.853 ns
Other clocks' insertion (slow)              ≤ 1.696 ns                        ≤ 1.691 ns
core_clk and fab_clk apart                  0.136 ns                          0.119 ns
Hold buffers, final                         999 cells, 1.19%                  793 cells, 0.98%
Power, workload, typical                    16.16 mW                          14.95 mW
  clock / sequential                        6.51 / 7.84 mW                    6.04 / 7.21 mW
  combinational / SRAM / leakage            1.10 / 0.72 / 0.08 mW             0.99 / 0.71 / 0.08 mW
Power, idle (80 to 130 µs), typical         13.25 mW (so_idle21)              12.11 mW (so_cidle22)
IR drop VDD / VSS                           0.27% / 0.11%                     0.23% / 0.11%
Feed points per net                         234                               210
CI from an empty folder                     1,301 s alone (ci21b)             1,007 s alone (ci22)
==========================================  ================================  ================================

The derivative's read paths are the binding ones at 8.333 ns, as the plan
foretold (doc/plan.rst, section 11.4): +0.255 ns against jota_erb's
+1.074 ns at the same grade. The power falls by 1.21 mW: 128 read
registers and their clock leaves fewer, and 10% less wire.

5. Own checks and proofs
========================

5.1 Derivative (make signoff at ee2112a)
----------------------------------------

- Floorplan check: the notch 1,202.88 x 1,296.54 µm holds the PCS slot,
  the window pair against the north and east core edges and the reorder
  pair against the south edge within one site or row, 52 of 52 checks;
  the notch 1 µm short fails it (``make selftest-compact``).
- Read slack after the tree: +0.279 / +0.238 ns (reorder), +0.241 /
  +0.302 ns (window), floor +0.10 ns; at global route +0.290 / +0.244 /
  +0.245 / +0.298 ns, floor 0; the far feed fails both stages
  (``make selftest-compact``; runs/pd_read_slack.rst).
- Clock report, hold buffers, chains (12 of 861 to 862 flops, 4 lockup
  latches, 12 of 12 flushed), view check (0.1 ps optimistic, 18.3 ps
  pessimistic), port buffers (288 of 288 within 12.91 µm), spares (62
  clusters, 214.83 µm), four-state runs: pass.
- Router trial on the derivative's abstract: 588 pins of two copies, 0
  opens, 0 markers, 0 antenna violations; the buried pin and the single
  gate area fail it as they must (run trial_c4 on the byte-equal
  abstract).

5.2 jota_erb (make signoff at ee2112a)
--------------------------------------

The own checks and self tests of release 2.1 on its unchanged layout:
hold buffers 999 cells, 1.19% on the final layout and 548 cells, 0.69%
after the first tree; clock report, chains, scan flush, view check at
both grades, SDC views of both grades (11 of 918 func commands differ, as
computed), port buffers, spares and four-state runs pass;
``make selftest-routed`` 970 s, PASS, with the new read-slack fault case
at the tree stage (caught); the tree's workload power estimate at both
grades with its four fault cases (caught). so_r22 and so_r22_133 repeat
so_r21's and so_r21_133's figures to the last digit recorded, and left
jota_erb's rows of runs/signoff.csv unchanged.

5.3 Proofs
----------

jota_erb's stream (``make signoff-proofs``, pass): the gate proof
against release 2.0 (327 s) with its three fault cases caught, the
lockstep runs at both grades (24 of 24, 398 s) and their two fault cases
caught (442 s), release 2.1's survivors' unit tests (mutants 2, 3, 29, 90
and 105 caught) and the mutant-100 unit test (caught).

The ring memory's stream (``make signoff-proofs-compact``, pass): the
ring memory unit test (RING PASS) and its wrong-select fault case
(caught: 84,518 errors, 27,675 of them read-data differences between the
organizations), the lockstep of the two organizations (12 of 12 runs at
8.333 ns, 428 s) and its wrong-select fault case (caught), and the
derivative's survivors' unit tests (mutant 10 caught by the macro-enable
check, 18,093 enable errors and no data difference; mutants 2, 3, 29, 90
and 104 by release 2.1's tests; mutant 5 by its proof).

5.4 Mutants of the derivative
-----------------------------

The locked bench catches 25 of 30 drawn over all modules (bar 26) and 18
of 20 in control logic (bar 14). The survivors: 2, 3, 29, 90 and 104
(release 2.1's 2, 3, 29, 90 and 105 by their notes; release 2.1's unit
tests catch each), 5 (its proof, ``make mutant5-equiv``) and 10, new:
bank 0 of the reorder buffer's ring read at every read. Mutant 10 changes
only read data that no output uses. The sign-off's rule that sets such
reads aside runs an ABC pdr proof under a fixed 26 s of CPU, which did not
decide it at patience 3 (so_compact_verify, so_c4) or 10 (so_c_mut). The
row in signoff/pending starts with ``tool:``. The ring memory unit test's
macro-enable check catches the mutant (``make survivors22-unit``), and
``make mutant10-equiv`` proves the ring's read data equal every cycle on
an abstract macro model, for one reset with no read during it.

6. Release runs
===============

``make release`` ran the release bars of the three levels side by side
at 5 cores each on the build of ``make signoff``, in 3,614 s. Each record
check held its level's figures within 2% of those that ``make signoff``
recorded (21 of 21 at each level). Their last lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jota_erb_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may stand open: the derivative's run fails on the
one row of signoff/pending, the mutant bar (25 of 30 against 26 of 30,
section 5.4), and passes every other check.

7. CI
=====

``.ci/run`` from an empty build folder with an empty HOME ran at commit
1b1138d (ee2112a's RTL, flow and configuration, with the later records,
documents, the mutant-10 proof target and make signoff's message) alone
on the machine, and passed in 1,007 s; ``make ci`` took 1,002 s of it
(run ci22). Release 2.1's took 1,301 s alone (run ci21b). Its jobs ran
side by side: the mutants of jota_erb (26 of 30 and 18 of 20, pass) and
of the derivative (25 of 30, open on its pending row; 18 of 20) at 6
cores each, ending at 999 s and 977 s; jota_erb_133's design and bench;
both placements with their checks and early sign-off of the three
levels; jota_erb's placed self tests (220 s); the derivative's notch
fault case; the gate proof, the lockstep runs and the ring memory unit
test. The earlier trials ci22_t1 (2,662 s under load, failed on two
faults since mended) and ci22_t2 (stopped beside make signoff) are in
runs/runs.csv.

8. Not run
==========

- The router trial again on so_c22's abstract (byte-equal to trial c4's,
  on which it ran).
- The derivative at 7.5 ns (no such grade).

9. Runs on the release build after the release
==============================================

These runs read the release build of ``ee2112a`` and change nothing in
it; the layout, views and sign-off runs above stand.

- so_c_retry23: the derivative's mutant check again at signoff 1.6d
  (``signoff run signoff/jota_erb_compact.toml --only mutants -j 8``,
  676 s). The same draw and the same verdicts: 25 of 30 (2 others proved
  equivalent) and 18 of 20. The set-aside proof of mutant 10 stopped as
  before (``mutants/proofs/spread10.log``, last frame 32 at 18.7 s), so
  the row in signoff/pending stands.
- so_cidle22: the derivative's idle power, the power check alone over 80
  to 130 µs of the workload run (signoff/jota_erb_compact_idle.toml,
  commit ``da2dd08``; 492 s): PASS, 12.111 mW (clock 5.782, sequential
  5.870, combinational 0.381, SRAM 0.077 mW), 81% of the workload's
  14.953 mW. The window search on the derivative's RTL
  (``make LEVEL=jota_erb_compact idle-window``) found jota_erb's
  stretches, 72.89 to 130.27 µs and 150.12 to 178.82 µs; without the
  level's define against the derivative's models its bench build fails
  (the 512x32 model is missing).
- Power by register group of so_c22 and so_cidle22
  (runs/power_groups_so_c22.rst, runs/power_groups_so_cidle22.rst).
- est_c22: the flow's power estimate of the derivative at 8.333 ns, tree
  16.78 mW and final 16.27 mW against sign-off's 14.95 mW
  (runs/pd_power_estimate.rst, section 6).
- so_idle22_133: idle power at 133 MHz, the power check alone on
  ``jota_erb``'s release build over 88.4 to 133.4 µs at 7.5 ns
  (signoff/jota_erb_133_idle.toml; the window search at 7.5 ns found the
  quiet stretches 81.87 to 133.50 µs and 151.36 to 177.18 µs; 568 s):
  PASS, 14.408 mW (clock 6.831, sequential 7.138, combinational 0.352,
  SRAM 0.086 mW), 82.6% of so_r22_133's 17.45 mW
  (runs/power_groups_so_idle22_133.rst).
- trial_r22: the router trial and both fault targets on ``jota_erb``'s
  release abstract (runs/abstract_trial.rst, section 8).
- The seed sweeps at both layout levels, commit ``977eb4f``: reset
  32 of 32 and 16 of 16, outage 48 of 48 and 24 of 24, release wait
  48 of 48 and 24 of 24 runs agree (testbench description, section 13).
- drc_extra22 and drc_extra22_compact: the kit's extra DRC rules on both
  release GDS files, ``scripts/extra_drc.sh LEVEL 7`` (the sign-off's drc
  check alone on a generated copy of the configuration with
  ``decks.extra_rules = true``), the two side by side. Each ran 862
  KLayout rules (the main deck alone: 590) with 0 markers, the database
  and GDS equal; 3,126 s at ``jota_erb`` and 3,041 s at the derivative.
  The runs used the script's first form, whose configuration and run
  steps are those of ``cbccdb0``; its last test then only looked for the
  word "extra" in the log. The judgment of ``cbccdb0``, which reads each
  run's report.json, was applied to both run folders afterwards
  (``scripts/extra_drc.sh --judge``). Excerpt (the sign-off's lines, then
  the judgment)::

      PASS  drc          3 of 3 items passed, 3126 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
              note: density was not checked
      extra drc: pass, 862 KLayout rules, 0 markers
      PASS  drc          3 of 3 items passed, 3041 s
              note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
              note: density was not checked
      extra drc: pass, 862 KLayout rules, 0 markers

  The judgment fails on make signoff's runs so_r22 and so_c22, which
  left the extra rules out (``make extra-drc-fault``: ``SELFTEST
  extra_drc main_deck_only: caught`` on each).
- ci23: ``.ci/run`` from an empty build folder with ``HOME`` empty, alone
  on the machine, at ``ccd2b4d`` (this section's scripts and
  configurations): passed in 958 s, ``make ci`` 954 s. The trial before
  it, ci23_t1, ran under ``env -i`` and failed within a minute: that
  cleared the machine's PDK_ROOT and FLOW_HOME, which .ci/run does not
  set (the ring unit test, the lockstep and both syntheses stopped on
  them).
- trial_c22: the router trial and both fault targets on the derivative's
  release abstract (runs/abstract_trial.rst, section 9): pass, both
  caught.
- rename_c22: ``make LEVEL=jota_erb_compact views-renamed-fault
  RENAME_FINAL=<release build>/jota_erb_compact/final`` at ``1cf7ea9``
  (71 s): 15 views written as ``jota_erb_compact.*`` with 22 renamed
  lines, the GDS equal to its source in all 356 cells with the top cell
  named back; the layout tool read the macro (296 pins), three func
  libraries and the netlist (294 ports). The three fault cases were
  caught::

      SELFTEST rename_views lib_cell_kept: caught
      SELFTEST rename_views gds_shape_moved: caught
      SELFTEST read_renamed_views lib_cell_kept: caught
- density22 and density22_compact: the kit's density rules on both
  release GDS files, the drc check alone with ``decks.density = true`` on
  a generated copy of the configuration (side by side on 7 cores each;
  2,097 s and 1,992 s). SIGNOFF FAIL on drc, as expected of a block
  without fill: the minimum global density fails on Activ, Metal1 to
  Metal5, TopMetal1 and TopMetal2, and the 800 µm window minimum on Activ
  and Metal1 to Metal5 (8 to 36 windows a layer); no other rule fails.
  The copy of the configuration was made by hand with the same edit that
  scripts/density_report.sh (commit ``f8cc7b1``) makes, and the
  script's ``--report`` read both run folders (doc/integration.rst,
  section 5.6, gives the densities). Its report fails on make signoff's
  runs, which leave the density rules out (``make density-report-fault``:
  caught).
- ci23b: ``.ci/run`` again at ``74fa20a``, the head with every script of
  this section, from an empty build folder with ``HOME`` empty, alone:
  passed in 1,000 s, ``make ci`` 994 s.

