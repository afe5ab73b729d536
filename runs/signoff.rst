.. ----------------------------------------------------------------------------
.. signoff.rst  Whole sign-off runs of the routed layouts
.. ----------------------------------------------------------------------------

=======================================
Run record: whole sign-off of jota_erb
=======================================

1. Runs
=======

Whole runs of ``signoff run signoff/jota_erb.toml`` were made on routed
layouts. The table gives each run, its layout and its verdict. Sections 2
to 7 cover the runs up to so_full5; section 8 covers the runs of the final
RTL from a clean checkout.

==========  ==============================  ==========================================
Run         Layout                          Verdict
==========  ==============================  ==========================================
so_full1    pd_port_buffers (RTL before     stopped before its end; bench, gatesim
            the bench fixes)                and crossings failed
so_full3    freeze_ackq                     SIGNOFF FAIL: crossings, electrical
so_full4    freeze_ports, in a separate     SIGNOFF PASS, lock not applicable (no
            work tree                       locked copy beside that tree)
so_full5    freeze_ports                    SIGNOFF PASS
so_clean2   final RTL, clean checkout of    SIGNOFF FAIL: ir, goals (the outline was
            956dd3a                         sized anew from the grown netlist)
so_clean3   final RTL, clean checkout of    SIGNOFF PASS (29 passed), with --record
            75fa14e
so_release  the build of so_clean3          SIGNOFF PASS (30 passed), with --release
==========  ==============================  ==========================================

so_full5 ran in the checkout of commit f6012ce with ``--record``, which
wrote runs/signoff.csv. The kit's extra DRC rules were left out
(``decks.extra_rules = false``), as a release of over 10,000 cells does.

2. Failures and fixes
=====================

so_full3 failed on two items, both mended in the flow
(runs/freeze.rst, section 6)::

    FAIL  electrical   18 of 19 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
    FAIL  crossings    5 of 6 items passed
          fail reset/rst_n: rst_n to u_rst_eth_rx.u_sync.stage1: stage 1 of 2
          (u_rst_eth_rx.u_sync.stage1) must feed one flip-flop of its own clock
          and nothing else, and feeds scan_lockup_11_9838, u_rst_eth_rx.u_sync.stage2

The run before it (so_full2, stopped after its crossings check) failed on
the ACK queue's counts, which the raw reset reached through an enable; the
RTL fix is commit 0b82d61 (runs/freeze.rst, section 5).

3. Verdict of so_full5
======================

The last lines of the run::

    PASS  lvs          11 of 11 items passed, 1365 s
    PASS  drc          3 of 3 items passed, 1484 s
    PASS  goals        2 of 2 items passed, 0 s
    figures: bench_cycles=8029 bench_eth_words_per_kcycle=951 bench_cut_through_ns=212
      synth_cells=44772 die_area_um2=6.2383e+06 core_area_um2=6.1525e+06
      cell_area_um2=1.0973e+06 wire_length_um=4.3432e+06 power_mw=42.276
      period_ns=8.333 setup_slack_ns=0.65638 hold_slack_ns=0.048981
    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Static IR at the 481 VDD and 494 VSS feed points under the chip's
TopMetal2 straps is 0.04% on VDD and 0.06% on VSS (limit 3%).

4. Worst paths
==============

The table gives the worst path of each report of so_full5 (OUT/timing),
by mode, corner and check.

=====  =======  =====  =======  ==========  ==================================================
Mode   Corner   Check  Slack    Group       Path
=====  =======  =====  =======  ==========  ==================================================
func   slow     setup  +0.656   core_clk    u_retx.giveup_flow[2] to u_retx.beyond_later
func   slow     hold   +0.202   eth_rx_clk  eth_rx_tkeep[1] to u_eth_rx_skid.main_data[33]
func   typical  setup  +2.676   core_clk    u_window.u_bank3.read_data[22] to scan_lockup_9_8210
func   typical  hold   +0.120   core_clk    u_rxparse.out_data_q[3] to u_reorder_ram.u_bank3.u_macro
func   fast     setup  +3.219   core_clk    u_window.u_bank3.read_data[22] to scan_lockup_9_8210
func   fast     hold   +0.049   core_clk    u_regs.stage_lo[10] to u_rxflow.u_ram.u_macro
shift  slow     setup  +16.029  rio_clk     scan_lockup_9_8210 to u_rio_tx_out.data_q[1]
shift  slow     hold   +0.202   eth_rx_clk  eth_rx_tkeep[1] to u_eth_rx_skid.main_data[33]
shift  typical  setup  +17.098  rio_clk     scan_lockup_9_8210 to u_rio_tx_out.data_q[1]
shift  typical  hold   +0.120   core_clk    u_rxparse.out_data_q[3] to u_reorder_ram.u_bank3.u_macro
shift  fast     setup  +17.711  rio_clk     scan_lockup_9_8210 to u_rio_tx_out.data_q[1]
shift  fast     hold   +0.049   core_clk    u_regs.stage_lo[10] to u_rxflow.u_ram.u_macro
=====  =======  =====  =======  ==========  ==================================================

Hold is thinnest into the SRAM inputs at the fast corner (+0.049 ns), as
the block specification's known risks foretell.

5. Continuous integration
=========================

``make ci`` ran end to end on the build of this record at commit 6276f2e
and passed: lock, design, bench, coverage and mutants through sign-off,
placed-design checks in both modes, the floorplan check (77 checks), the
seven placed-level self tests, equivalence of the placed netlist to the
RTL, and the early sign-off on the stitched placement. The stages were
already built, so the run does not give CI's time from a clean build.

6. What was not run
===================

- For so_full5, ``make signoff`` was not run in one piece from a clean
  checkout. Its parts ran one by one on the same build: ``make backend``
  (with ROUTE_ACCEPT_MISS=1), ``make backend-checks``, ``tools/xcheck.sh``
  on the RTL and the final netlist, ``make selftest-routed``, and the
  sign-off run. The runs of the final RTL in section 8 ran from a clean
  checkout, with the route gate in force.
- The kit's extra DRC rules, in every run.

7. Partial runs after the grid and routing changes
==================================================

The power grid was derived anew and the notch corner's routing mended
after so_full5 (runs/pd_grid_budget.rst, runs/pd_route_corner.rst). Two
runs of ``signoff run signoff/jota_erb.toml --only
routing,antenna,slack,electrical,ir,grid,clocks`` judged the rebuilt
layouts; every other group was left out.

==========  ===================  ==========================================
Run         Layout               Verdict
==========  ===================  ==========================================
so_pd       pd_crossing_density  SIGNOFF PARTIAL: 7 of 7 groups passed
so_pd2      pd_band_both_sides   SIGNOFF PARTIAL: 7 of 7 groups passed;
                                 setup +0.691 ns, hold +0.079 ns, static
                                 drop 0.40% (VDD), 0.17% (VSS)
==========  ===================  ==========================================

8. Runs of the final RTL from a clean checkout
==============================================

8.1 so_clean2
-------------

``make signoff`` ran from a clean checkout of commit 956dd3a (the RTL
with the O-1 and O-2 rules), with build/ linked to an empty folder, in
40 minutes. Every stage, the own checks and their self tests passed; the
sign-off run failed on two checks::

    ERROR ir           0 of 2 items passed, 1045 s
            error drop/VDD: power.sources: ['TopMetal1', 2306.88, 1325.0] lies on no wire of VDD
    FAIL  goals        1 of 2 items passed, 0 s
            fail die_area_um2: 6.2732e+06 (at most 6.2384e+06)
    SIGNOFF FAIL jota_erb (not signed off): 27 passed; failed: ir, goals

The floorplan stage sized the bounding box from each netlist at 52%, so
the grown netlist (46,050 cells against 44,772) gave a box 2,419.20 µm
wide. That broke the outline fixed at RTL freeze, and the TopMetal1
straps, placed from the notch's corner, moved off the feed points of
signoff/jota_erb.sources.toml. The stage now keeps the frozen outline
(flow/settings.tcl, ``frozen_outline``) and prints the box that the
netlist would size (commit 75fa14e; runs/pd_table_passage.rst).

8.2 so_clean3
-------------

``make signoff`` ran from a clean checkout of commit 75fa14e, with build/
linked to an empty folder. Its first invocation was given
``SIGNOFF_FLAGS="--record --release"``: it built every stage to GDS and
the views (global route overflow 0, 0 router markers, 0 antenna
violations), passed the own checks and their ten self tests, and then
stopped in 572 s at the sign-off command, which refuses the two flags in
one run (``SIGNOFF ERROR: CI and releases compare figures with the
record; write it in a run of your own``). A second ``make signoff`` in the
same checkout, with the default ``--record``, rebuilt nothing (every
stage's input hashes were unchanged), ran the own checks and self tests
again and then the whole sign-off run, in 1,645 s. It wrote
runs/signoff.csv. The Makefile now has a ``release`` target for the
release bars (section 8.3).

The own checks of that build:

- clock report: skew per domain at most 0.272 ns (core_clk, slow),
  insertion 1.694 ns on core_clk and at most 1.593 ns on the others,
  core_clk and fab_clk 0.072 ns apart (slow), PASS;
- hold buffers: 848 cells, 11,534 µm², 1.03% of the standard-cell area,
  PASS;
- scan: 12 chains of 871 to 872 flops, 4 lockup latches, all 12 flushed
  at gate level, PASS;
- view check: largest difference 1.6 ps optimistic and 12.7 ps
  pessimistic (doc/integration.rst, section 5.2), PASS;
- four-state reset check on the RTL and the final netlist, PASS;
- ``make selftest-routed``: 10 of 10 faults caught.

The excerpt below is generated from the run's folder and log.

.. include:: signoff_so_clean3.rst

8.3 Release run
---------------

After so_clean3, the release bars ran on the same build and checkout,
with the command that the Makefile's ``release`` target now holds::

    signoff run signoff/jota_erb.toml --release -j 12 --out build/signoff-release

It took 1,287 s. Its record check compares the run's figures with the
runs/signoff.csv that so_clean3 wrote (18 of 18 within 2%), and every
other check passed as in so_clean3. The last line::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item was pending (the project has no signoff/pending).

8.4 Continuous integration from empty
-------------------------------------

``.ci/run`` empties its build folder and links build/ to it on every run.
On a clean clone of commit a1c0ac5, with an empty HOME, it passed in
449 s: lock, design, bench, coverage and mutants through the sign-off
command side by side with the flow through placement, the placed-design
checks in both modes, the floorplan check, the placed-level self tests,
equivalence of the placed netlist to the RTL (EQUIVALENT) and the early
sign-off. An earlier measurement at commit e283f10 took 569 s.


9. Release 1.1 from a clean checkout
====================================

9.1 so_r11
----------

``make signoff`` ran from a clean checkout of commit acbd4e0 (boundary
buffers, spare cells and decaps on the RTL of release 1.0), with build/
linked to an empty folder, at 8 threads a layout stage and 12 cores for
the sign-off command, in 2,326 s. Every stage ran: global route overflow
0, 0 router markers, 0 antenna violations, 2,000 pF of decaps in 61,027
cells, 288 boundary buffers at most 12.91 µm from their pins, 66 spare
clusters. The own checks and their self tests passed, and the whole
sign-off run with ``--record`` gave::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks of that build:

- clock report: skew per domain at most 0.252 ns (core_clk, slow),
  insertion 1.460 ns on core_clk and at most 1.343 ns on the others,
  core_clk and fab_clk 0.106 ns apart (slow), PASS;
- hold buffers: 954 cells, 13,472 µm², 1.20% of the standard-cell area,
  the 1,452 spare cells left out, PASS;
- scan: 12 chains of 871 to 872 flops, 4 lockup latches, all 12 flushed
  at gate level; 132 spare flops on no chain, PASS;
- view check: largest difference 0.1 ps optimistic and 18.7 ps
  pessimistic, at the pins and with the constraints' driving cells
  (doc/integration.rst, section 5.2), PASS;
- port buffers: 288 of 288 data ports with one buffer, at most 12.91 µm
  from the pin; largest port-net capacitance 5.3 fF (eth_rx_tkeep[2],
  slow), PASS;
- spare check: 66 clusters, 1.75% of the standard-cell area, farthest
  register 229.7 µm from a cluster (core_clk), PASS;
- four-state reset check on the RTL and the final netlist, PASS;
- ``make selftest-routed``: 11 of 11 faults caught.

The abstract of this build passes the router trial (run trial_r11: 588
pins, 0 opens, 0 markers, 0 antenna violations), and the trial's two
fault cases are caught on it.

The excerpt below is generated from the run's folder and log.

.. include:: signoff_so_r11.rst

9.2 Release run
---------------

After so_r11, the release bars ran on the same build and checkout
(``make release``, run so_r11_release) in 1,848 s. Its record check held
the figures within 2% of those so_r11 recorded (21 of 21), nothing was
pending (the project has no signoff/pending), and every other check
passed as in so_r11. Its last line::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults

9.3 Continuous integration from empty
-------------------------------------

On a clean clone of commit f6fad84 (release 1.1's records, with the
testbench's outage run as changed after acbd4e0), with an empty HOME,
``.ci/run`` passed in 340 s (``make ci`` 336 s): lock, design, bench
(19 of 19), coverage and mutants through the sign-off command side by
side with the flow through placement, the placed-design checks in both
modes with the port-buffer and spare checks, the floorplan check, the
placed-level self tests (every case caught, among them
port_buffer_moved, spare_moved, spare_cluster_removed and
spare_clock_open), equivalence of the placed netlist to the RTL
(EQUIVALENT) and the early sign-off.

10. Release 1.2 from a clean checkout
=====================================

10.1 so_r12 and so_r12_eco1
---------------------------

``make signoff`` ran from a clean checkout of commit 13b7e50 (ECO 1 on
release 1.1, with the testbench's outage run as changed after acbd4e0),
with build/ linked to an empty folder, at 8 threads a layout stage, in
3,410 s. It rebuilt release 1.1 and passed its own checks and 11 routed
self tests, built ECO 1 on release 1.1's final database and passed the
ECO's own checks and 8 self tests, and ran the whole sign-off runs of
both levels side by side with ``--record`` at 7 cores each. Their last
lines::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

so_r12 is the first whole sign-off run with the changed outage run; its
figures equal those that so_r11 recorded, so the rows of jota_erb in
runs/signoff.csv are unchanged, and so_r12_eco1 added the rows of
jota_erb_eco1. runs/eco1.rst gives the ECO's trials, figures, masks and
nets.

The own checks of the ECO's layout:

- clock report: skew per domain at most 0.252 ns (core_clk, slow),
  insertion 1.461 ns on core_clk and at most 1.343 ns on the others,
  core_clk and fab_clk 0.101 ns apart (slow), the four spare flops in use
  as new sinks, PASS;
- hold buffers: 954 cells, 13,472 µm², 1.20% of the standard-cell area,
  the 23 spare cells in use counted in it, PASS;
- scan: 12 chains of 871 to 874 flops, 4 lockup latches, the four spare
  flops in use on chains 5, 6 and 11, all 12 flushed at gate level, PASS;
- view check: largest difference 0.1 ps optimistic and 18.7 ps
  pessimistic, PASS;
- port buffers: 288 of 288, at most 12.91 µm, largest port net 5.3 fF,
  PASS;
- spare check: 4 of 66 clusters in use, reach left for the next change
  398.49 µm, PASS;
- four-state reset check on the ECO's final netlist, PASS;
- ``make selftest-eco``: 8 of 8 faults caught.

.. include:: signoff_so_r12_eco1.rst

.. include:: signoff_so_r12.rst

10.2 Release runs
-----------------

After so_r12 and so_r12_eco1, ``make release`` ran the release bars of
both levels on the same build and checkout, side by side at 7 cores each
(runs so_r12_release and so_r12_release_eco1), in 2,658 s. Each record
check held the figures within 2% of those that its level recorded (21 of
21), nothing was pending, and every other check passed. Their last
lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_eco1: 31 passed; not applicable: rebuilt, levels, faults

10.3 Continuous integration from empty
--------------------------------------

On a clean clone of commit 13b7e50 with an empty HOME, ``.ci/run``
passed in 843 s, beside the run of section 10.1: lock, design, bench,
coverage and mutants of both levels through the sign-off command (the
ECO's patch applied to its copy), the flow through placement with its
checks and self tests, equivalence of the placed netlist and the early
sign-off.

11. Release 2.0 from a clean checkout
=====================================

11.1 so_r20 and so_r20_133
--------------------------

``make signoff`` ran from a clean checkout of commit c583a53 (ECO 1
folded into the RTL, the layout aiming at 7.5 ns), with build/ linked to
an empty folder, at 8 threads a layout stage, in 2,728 s. It built every
stage once, passed its own checks at both grades and 12 routed self
tests, and ran the whole sign-off runs of both levels side by side with
``--record`` at 7 cores each: jota_erb at 120 MHz (so_r20) and
jota_erb_133 at 133 MHz (so_r20_133), on the same netlist, DEF and GDS.
Their last lines::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

so_r20 renewed the rows of jota_erb in runs/signoff.csv, and so_r20_133
added those of jota_erb_133; the rows of jota_erb_eco1 left the file
with that level. runs/release20.rst gives the own checks, the figures
against release 1.2 and the read paths.

.. include:: signoff_so_r20_133.rst

.. include:: signoff_so_r20.rst

11.2 Release runs
-----------------

Both ran side by side at 7 cores each, in 2,144 s. Each record check
held the figures within 2% of those that its level recorded (21 of 21),
nothing was pending, and every other check passed. Their last lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

12. Release 2.1 from a clean checkout
=====================================

12.1 so_r21 and so_r21_133
--------------------------

``make signoff`` ran from a clean checkout of commit 28449cc (release
2.1's clock gates, the layout aiming at 7.5 ns), with build/ linked to an
empty folder, at 8 threads a layout stage, in 4,181 s. It built
every stage once, passed its own checks at both grades, the routed self
tests, the gate proof, the lockstep runs and the survivors' unit tests,
and ran the whole sign-off runs of both levels side by side with
``--record`` at 7 cores each: jota_erb at 120 MHz (so_r21) and
jota_erb_133 at 133 MHz (so_r21_133), on the same netlist, DEF and GDS.
Their last lines::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

so_r21 and so_r21_133 renewed the rows of both levels in
runs/signoff.csv. runs/release21.rst gives the own checks, the figures
against release 2.0 and the read paths. The same layout, built at
0decca1 with byte-equal DEF, had passed both whole runs before, with
the same figures (runs.csv, r21_0decca1).

.. include:: signoff_so_r21_133.rst

.. include:: signoff_so_r21.rst

12.2 Release runs
-----------------

Both ran side by side at 7 cores each, in 2,560 s. Each record check
held the figures within 2% of those that its level recorded (21 of 21),
nothing was pending, and every other check passed. Their last lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

13. Release 2.2 from a clean checkout
=====================================

13.1 so_r22, so_r22_133 and so_c22
----------------------------------

``make signoff`` ran from a clean checkout of commit ee2112a with build/
linked to an empty folder, at 8 threads a layout stage, in 5,236 s. It
built both layouts side by side, passed the own checks of each, the
routed self tests of jota_erb and the derivative's own, the proofs of
both streams beside the layouts, and ran the whole sign-off runs of the
three levels side by side with ``--record`` at 5 cores each: jota_erb
at 120 MHz (so_r22) and jota_erb_133 at 133 MHz (so_r22_133) on release
2.1's netlist, DEF and GDS, and jota_erb_compact at 120 MHz (so_c22) on
the derivative's. Their last lines::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF OPEN jota_erb_compact (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record

so_r22 and so_r22_133 repeated so_r21's and so_r21_133's figures, and
left their rows of runs/signoff.csv unchanged; so_c22 added the
derivative's rows. so_c22 stands open on the one row of signoff/pending,
the mutant bar (25 of 30 against 26 of 30; runs/release22.rst, section
5.4). runs/release22.rst gives the own checks, the proofs and the
derivative against release 2.1.

.. include:: signoff_so_c22.rst

.. include:: signoff_so_r22_133.rst

.. include:: signoff_so_r22.rst

13.2 Release runs
-----------------

``make release`` ran the release bars of the three levels side by side
at 5 cores each on the build of ``make signoff``, in 3,614 s. Each record
check held its level's figures within 2% of those that ``make signoff``
recorded (21 of 21 at each level). Their last lines::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF FAIL jota_erb_compact (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

At a release nothing may stand open: the derivative's run fails on the
one row of signoff/pending, the mutant bar (25 of 30 against 26 of 30,
runs/release22.rst, section 5.4), and passes every other check.
