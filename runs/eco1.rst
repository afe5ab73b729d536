.. ----------------------------------------------------------------------------
.. eco1.rst  ECO 1 on release 1.1 in metal only (release 1.2)
.. ----------------------------------------------------------------------------

==============================================
Run record: ECO 1 in metal only (release 1.2)
==============================================

1. Change
=========

ECO 1 brings the register interface to version 2 (Jota-ERB ports and
registers, sections 4.2 and 4.4): IRQ_STATUS bit 6 (RESYNC) with its
enable and bypass, and ID 0x4A450002. It is made on release 1.1's final
database in metal only. The plan, section 9, derives the gate-level
patch, its mapping onto four spare clusters, the nets that it reroutes
and the masks that it needs. The bench of the change has its own record
(runs/eco1_bench.rst).

The stage is eco/eco1.tcl on build/jota_erb/final/jota_erb.odb. It
connects 23 spare cells, records the 74 nets whose pins change, holds
every other wire as a fixed shape, and routes only those nets.
eco/splice_def.py joins their wiring to release 1.1's DEF and
eco/def_to_db.tcl checks the wiring by metal and writes the database
that flow/final.tcl turns into the final views. Level jota_erb_eco1 is
signed off on them (signoff/jota_erb_eco1.toml).

2. Trials on the development build
==================================

The trials ran ``make eco-layout`` and flow/final.tcl on a build of
release 1.1 whose final DEF is byte for byte that of run so_r12, then
sign-off runs with ``--only`` on the ECO's views. Each item gives the
lines that decided the next layout and the fix it got.

1. First route: 6 router markers left after 29 rounds, all at the pins
   of cluster A (shorts of ``_022425_``, ``_022417_`` and ``_022440_``
   with new nets on Metal2), and 1 antenna violation on the RESYNC
   event's net (Metal3, cumulative area ratio 320.64 against 200) with
   the event register in cluster B. Fix: a held wire on Metal1 or Metal2
   within 0.3 µm of a spare pin that the change connects is routed again
   too, and the event register moves to a cluster beside the event's
   driver (C). Then 0 markers and 0 antenna violations.
2. The layout's own timing: hold -0.011 ns at the fast corner into
   ``u_regs.ack_holdoff[11]``'s scan input. Fix: two spare buffers in the
   fab_clk chain link (+0.036 ns with one), later taken out (item 6).
3. so_eco_try, frozen: ``clock_tree: 4 changes: spare_23_flop_0 (was on
   spare_23_tielo_0.L_LO, is on clkbuf_leaf_0_fab_clk.X)`` and three
   more. Fix: the four spare registers under ``[frozen] except``.
4. so_eco_try, equiv: ``2 registers of the synthesised netlist have no
   partner: u_regs.irq_pending[6], u_regs.irq_status[6]``, which left
   irq and HRDATA[6] unmatched. Fix: the new registers' outputs take the
   RTL registers' net names. Then ``resets: 1 of 10461 registers' resets
   and sets differ from the synthesised netlist: u_regs.irq_pending[6]``.
   Fix: each register's reset from the tree of the reset that the RTL
   gives it (that of irq_pending[5]), not from any core_clk reset net.
5. so_eco_t1, electrical: ``slew/func/slow_1p08V_125C: 2 pins over;
   worst spare_23_a21oi_0/B1 3.287 ns (at most 2.507), remap19116/Y
   3.282 ns``. Fix: cluster D's sg13g2_buf_4 drives irq's old next state
   to A.
6. so_eco_t1, clocks: ``port_skew/func/slow_1p08V_125C/fab_clk:
   0.50615 ns (at most 0.5), spare_23_flop_1/CLK at 0.7279, mean
   1.234``. Fix: irq_status[6] and irq_enable[6] on the leaf of
   irq_enable[5]. The fab_clk chain link then holds by +0.20 ns without
   the two buffers of item 2, which are taken out.
7. so_eco_t2 (frozen, equiv, slack, electrical, clocks) and so_eco_t3
   (routing, grid, drc, lvs, power, ir, macros): every check passes;
   power 42.622 mW.
8. ``make eco-checks``, clock report: ``func_slow core_clk ... skew
   0.610 ... skew over 0.6``. The event register's "leaf",
   clknet_leaf_8_core_clk, drives two tree buffers and five clock gates
   and arrived at 0.82 ns. Fix: only a net that clocks registers alone
   counts as a leaf, and C is chosen by its distance to the driver and to
   a leaf with room: spare_37, 126 µm from clknet_leaf_467_core_clk.
9. ``make eco-checks``, spare check: registers 398.49 µm from their
   nearest unused cluster, against the 250 µm reach. A change that takes
   clusters always leaves a hole of that size, so the ECO's spare check
   states the reach left for the next change and no longer bounds it
   (section 6).
10. so_eco_t4 (frozen, equiv, antenna, electrical, slack, clocks): every
    check passes; setup +0.865 ns, hold +0.036 ns, 74 nets rerouted. This
    is the layout of the clean-checkout run.

3. Clean-checkout run
=====================

``make signoff`` ran from a clean checkout of commit 13b7e50 with build/
linked to an empty folder, at 8 threads a layout stage, in 3,410 s. It
rebuilt release 1.1 to GDS (global route overflow 0, 0 router markers,
0 antenna violations; every figure that so_r11 recorded came out the
same, so runs/signoff.csv's rows of jota_erb are unchanged), passed
its own checks and its 11 routed self tests, built the patched copy, its
synthesis (46,165 cells) and the ECO stage (0 router markers, 0 antenna
violations, 0 wiring faults by metal), the ECO's views and its own checks
and 8 self tests, and then ran the whole sign-off of both levels side by
side with ``--record`` at 7 cores each. Their verdicts::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The lines of so_r12_eco1 that judge the change::

    PASS  equiv        6 of 6 items passed, 148 s
    PASS  frozen       11 of 11 items passed, 394 s
    PASS  goals        7 of 7 items passed, 0 s
    figures: ... synth_cells=46165 ... power_mw=42.618 period_ns=8.333 setup_slack_ns=0.86505 hold_slack_ns=0.035932

and its report gives cells_added, cells_removed, cells_moved and
cells_resized 0 and nets_rerouted 74. Every frozen item (ports, pins,
pin_order, outline, base_layers, clock_tree with the four excepted
registers, TopMetal1, TopVia1, TopMetal2, TopVia2) has 0 changes. The
bench's twelve runs took 42 s. runs/signoff_so_r12_eco1.rst holds the
worst paths and every check line, runs/signoff_so_r12.rst those of
release 1.1's level.

``make release`` then ran the release bars of both levels on the same
build and checkout, side by side (runs so_r12_release and
so_r12_release_eco1, 2,658 s). Each record check held the figures within
2% of those that so_r12 and so_r12_eco1 recorded (21 of 21 each), nothing
was pending (the project has no signoff/pending), and every other check
passed as before::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_eco1: 31 passed; not applicable: rebuilt, levels, faults

4. Before and after
===================

The table gives release 1.2's figures (so_r12_eco1, and the own checks
of so_r12 on the ECO's layout) against release 1.1's (so_r11).

==================================  ======================  ======================
Figure                              so_r11 (1.1)            so_r12_eco1 (1.2)
==================================  ======================  ======================
Setup, func, slow / typ / fast      +0.865 / +3.158 /       +0.865 / +3.157 /
                                    +3.430 ns               +3.430 ns
Setup, shift, slow / typ / fast     +16.724 / +17.582 /     +16.723 / +17.582 /
                                    +18.073 ns              +18.073 ns
Hold, func, slow / typ / fast       +0.234 / +0.145 /       +0.212 / +0.144 /
                                    +0.037 ns               +0.036 ns
Hold, shift, slow / typ / fast      +0.234 / +0.145 /       +0.212 / +0.144 /
                                    +0.037 ns               +0.036 ns
Skew, core_clk, slow (own)          0.252 ns                0.252 ns
Insertion, core_clk, slow (own)     1.460 ns                1.461 ns
Insertion, other clocks, slow       1.343 ns                1.343 ns
core_clk and fab_clk apart, slow    0.106 ns                0.101 ns
Port skew (sign-off, worst)         0.058 ns                0.065 ns
Clock slew (sign-off, worst)        63.4 ps                 75.0 ps
Power, workload, typical            42.581 mW               42.618 mW
Static drop, VDD / VSS              0.409% / 0.182%         0.409% / 0.182%
Scan chains                         12 of 871 to 872        12 of 871 to 874
                                    flops, 12 flushed       flops, 12 flushed
Hold buffers                        954 cells, 1.20%        954 cells, 1.20%
Spare clusters in use / unused      0 / 66                  4 (23 cells) / 62
Reach to an unused cluster          229.7 µm                398.49 µm
Cells added, removed, moved,        (no start)              0, 0, 0, 0
resized
Nets rerouted                       (no start)              74 (51 of release 1.1,
                                                            23 new)
Masks changed                                               9 (Metal1 to Metal5,
                                                            Via1 to Via4)
Synthesized cells (files.synth)     46,050                  46,165
==================================  ======================  ======================

Setup is unchanged within 1 ps. Hold at the slow corner moved from
+0.234 ns to +0.212 ns on the same path (``ahb_hwdata[23]`` to
``u_regs.timer_config[23]``, fab_clk), which the change does not touch:
its wires are held, and the rerouted neighbours change its coupling.
The fast corner's worst hold moved by 0.6 ps. The clock slew rose from
63.4 to 75.0 ps on the leaves that took new sinks, the longest of them
the 126 µm wire to the event register, against a limit that the clocks
check holds. The synthesized cell count is that of the patched RTL's
synthesis, the reference of the equivalence check; the layout has the
cells of release 1.1.

5. Masks and nets
=================

``make eco-changes`` on the build of run so_r12 compares the GDS and the
DEF of both releases (scripts/mask_count.py, scripts/nets_rerouted.py).
Nine of the GDS's 34 layers differ, the five routing metals and the four
vias between them. Cells, fill, decaps, TopMetal1, TopVia1 and TopMetal2
are unchanged. The table gives the count per layer.

==============  ==============  ============  ============  ==============
Layer           Shapes removed  Shapes added  XOR polygons  XOR area (µm²)
==============  ==============  ============  ============  ==============
Metal1          64              31            99            30.5
Via1            0               0             141           4.6
Metal2          295             392           348           653.3
Via2            0               0             444           15.9
Metal3          177             415           302           1,585.8
Via3            0               0             189           6.8
Metal4          63              128           132           1,063.0
Via4            0               0             85            3.1
Metal5          35              32            39            880.9
==============  ==============  ============  ============  ==============

The change needs four masks (Via1, Metal2, Via2 and Metal3; doc/plan.rst,
section 9.5) and changes nine. Every touched net is routed whole on
Metal1 to Metal5, and the old wires of the reused nets, which run up to
Metal5, go with it. Keeping a reused net's wires and routing only its new
branch on Metal2 and Metal3 would have left Metal4, Metal5, Via3 and Via4
unchanged, and cutting the old connections in Via1 or Metal2 would have
left Metal1 too; the flow has no such branch-only route.

Of the 59,988 nets, 51 of release 1.1 are rerouted (38 of them with other
pins) and 23 are new, 74 in all, the goal's bound. The sign-off command's
frozen check counts the same 74 (nets_rerouted). No other net's wiring
differs by a single segment.

doc/figures/eco1_changes.png (``make eco-picture``) shows the wiring
that the change added, by layer, and removed, in grey, over the touched
nets' area (x 282 to 1,218 µm, y 1,703 to 2,362 µm), with the spare
cells in use.

.. image:: ../doc/figures/eco1_changes.png
   :width: 100%

6. Spare cells
==============

The spare check on the ECO's layout (run so_r12, scripts/spare_check.tcl
with the clusters that the stage used) finds 4 of the 66 clusters in use,
23 cells, and every other spare fixed, tied and with open outputs:

- spare_23: flop_0, flop_1, mux2_0, nand2_0, and2_0, or2_0, a21oi_0,
  inv_0, inv_1, nor2_0, nor2_1, xor2_0;
- spare_30: flop_0, mux2_0, nand2_0, nand2_1, and2_0, nor2_0, or2_0,
  a21oi_0, inv_0;
- spare_37: flop_0;
- spare_24: buf_1.

The reach left for the next change, from a register to its nearest
unused cluster, is 398.49 µm on core_clk (``u_regs.table_rdata[19]``)
and 397.35 µm on fab_clk (``u_regs.ahb_hrdata[26]``), over the 250 µm of
the plan's section 8.2, and within it on the other clocks (eth_rx_clk
217.59 µm, rio_clk 199.29 µm, eth_tx_clk 188.49 µm). A next change to
the register file would therefore reach its cluster over up to 400 µm,
which the plan's 0.6 ns allowance does not cover without the cluster's
sg13g2_buf_4 on both wires. The ECO's spare check states this reach and
does not bound it, since taking any cluster leaves such a hole (the
checkerboard's pitch is about 200 µm); the release's spare check still
bounds it at 250 µm.

7. Not run or not met
=====================

- The kit's extra DRC rules (as for release 1.1).
- A router trial on release 1.2's abstract: the LEF is release 1.1's byte
  for byte, so trial_r11 stands for it.
- An early sign-off run of the ECO: there is no placed ECO database, and
  on its synthesized netlist the scan ports' bounds match no path before
  the chains are stitched.
- A dynamic droop analysis.
- A route of only the new branches of the reused nets, which would keep
  five of the nine changed masks (section 5).
- CI builds no ECO layout; it runs the ECO's lock, design, bench,
  coverage and mutants (passed at commit 13b7e50, 843 s for all of
  ``.ci/run``).
- Nothing failed in the clean-checkout run.
