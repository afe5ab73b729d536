.. ----------------------------------------------------------------------------
.. pd_vdd_drop.rst  Cause of the VDD static drop of release 1.1
.. ----------------------------------------------------------------------------

==========================================
Run record: VDD static drop of release 1.1
==========================================

1. Question
===========

The static drop on VDD rose from 0.22% (2.61 mV, release 1.0, run
so_clean3) to 0.41% (4.91 mV, release 1.1, run so_r11) against the
specification's 3% per rail. The integration notes, section 4.3, placed
the worst point at short row pieces west of the receive flow table's
halo, with the rail flat from x = 10 to 99 µm, falling 3.5 mV toward the
strap at x = 194 µm and 25 µW drawn, and left the cause open. Release
1.1 added boundary buffers at the west edge, spare clusters and 2.0 nF
of decaps. This record finds the cause.

2. Runs and inputs
==================

The layout is a build of release 1.1 whose final DEF has the same
content hash as that of so_r11. The following was run and read:

- so_ir: ``signoff run signoff/jota_erb.toml --only ir -j 4 --out
  build/so_ir`` (1,223 s). Its report::

      PASS  ir           2 of 2 items passed, 1223 s
      drop/VDD  0.40933 % (at most 3), 4.91 mV at
                u_ackq.ack_timer_q[197]$_DFF_P_ (20.692, 1523.83)
      drop/VSS  0.18233 % (at most 3), 2.19 mV at
                u_retx.desc_sending[13][1]$_DFFE_PP0P_ (1609.38, 2124.66)

  The figures are those of so_r11 to the last digit.
- The voltage and current files of so_ir's ir folder (``VDD.voltage.csv``,
  ``VDD.current.csv``) and its per-instance power (``power/instances.tsv``,
  42.6 mW), and the voltage file and per-instance power of so_clean3
  with its final layout.
- The final database: rows, the Metal1 rails and via stacks of VDD, the
  macros, and every cell with its master and orientation, with the
  Metal1 pin shapes of the kit's cell LEF.
- Three IR trials, ir_base, ir_rail_decaps and ir_no_decaps:
  ``analyze_power_grid -net VDD`` on the final DEF, with so_ir's power
  on every instance, the layer resistances of the technology LEF and VDD
  fed at the 234 feed points of the sign-off's sources (a 2 x 10 µm box
  at each crossing). Each trial changes the database in memory only.
  ir_base reproduces so_ir (4.91 mV, 0.41%, on the same rail). The
  trial scripts stay in the build folder, since they repeat the set-up
  of the sign-off's own IR check.

3. The grid at the worst point
==============================

The worst point lies on the VDD rail at y = 1,523.34 µm, which rows 400
(R0) and 401 (MX) share. That rail is one Metal1 shape, 0.44 µm wide,
from x = 9.6 µm to 1,630.08 µm. The receive flow table's halo does not
cut it:

- The table (``u_rxflow.u_ram.u_macro``) stands at x = 338.40 to
  1,122.88 µm, y = 1,538.46 to 1,657.24 µm. The rows are cut from row
  404 (y = 1,534.68 µm) upward. Their pieces west of the halo run from
  x = 9.6 to 298.08 µm, 11 µm and more above the worst rail.
- Eight via stacks join the rail to the VDD straps at x = 194.88 +
  192 k µm, up to 1,538.88 µm. Each has five cuts on each of Via1 to
  Via4 and one TopVia1 cut, as the grid stage draws them.
- Nothing else feeds x = 9.6 to 194.88 µm. The strap at x = 98.88 µm is
  VSS, the grid has no ring, and Metal5 over the cells carries signals
  only (implementation plan, section 3.5).

The rail's west end is therefore 185.3 µm long and fed from one side,
as on every row along the west edge. That is the rail-end case of the
plan's derivation (implementation plan, section 3.3), not an effect of
the halo. The pieces cut by the halo have the same single stack at
x = 194.88 µm and read 1.39 mV (y = 1,538.46 µm) and 2.87 mV
(y = 1,546.02 µm) at their west ends in so_ir.

4. What release 1.1 put on that rail end
========================================

The table lists the cells of rows 400 and 401 between x = 9.6 and
194.88 µm, with their power in so_ir.

==================================  =======  ==================
Cells                               Count    Power
==================================  =======  ==================
sg13g2_sdfrbpq_1 (u_ackq)           9        44.8 µW
clkbuf_leaf_154_core_clk (buf_4)    1        10.5 µW
Other logic                         19       under 0.1 µW
sg13g2_decap_8, sg13g2_decap_4      43, 8    under 0.1 µW
Fill                                35       0
Boundary buffers, spare cells       0        0
Sum                                 115      55.3 µW (46.1 µA)
==================================  =======  ==================

Of the 55.3 µW, 26.0 µW lies west of x = 100 µm, close to the 25 µW
given in the integration notes. The decaps are release 1.1's. All
61,027 decaps of the block draw 44.5 µW of leakage together.

5. Hand estimate
================

The kit's technology LEF gives Metal1 0.135 Ω/sq, 20 Ω a cut of Via1
to Via4 and 4 Ω a TopVia1 cut, so the rail has 0.307 Ω/µm and a stack
20 Ω. The table sets the estimate beside so_ir.

======================================  ==========  ==========
Part                                    Hand        so_ir
======================================  ==========  ==========
Via stack at x = 194.88 µm, 20 Ω,       1.36 mV     1.37 mV
68.2 µA (so_ir current file)
Rail end, 185.3 µm (56.8 Ω), the        1.33 mV     3.55 mV
46.1 µA drawn where the cells stand
Sum                                     2.7 mV      4.91 mV
                                        (0.22%)     (0.41%)
======================================  ==========  ==========

The feed point at (194.88, 1,525) µm lies 1.7 µm from the rail, so the
strap adds nothing measurable. Even with all 46.1 µA at the far end the
rail would drop only 2.62 mV. The stack agrees with the hand figure,
and the rail reads 2.7 times its own resistance.

6. Where the rail's 3.55 mV comes from
======================================

In so_ir the rail is flat from x = 10 to 128 µm (0.05 mV) and then
rises in four steps, not along its length. The current file shows the
rail's current passing through a strip 5 to 10 nm wide at each step.
Each strip lies where a supply finger of a cell in one row and a finger
of the cell across the rail overlap in x by 5 to 10 nm. The table lists
them, with the resistance of the strip when its current runs along its
height (0.135 Ω/sq times the rise over the width).

=================  ===============================  ======  ==========  =======  =========
Strip x (µm)       Fingers across the rail          Width   Resistance  Current  so_ir step
=================  ===============================  ======  ==========  =======  =========
128.820-128.830    sdfrbpq_1 (row 401), a22oi_1     10 nm   18.5 Ω      34.5 µA  0.65 mV
131.700-131.705    a22oi_1 (row 401), decap_8       5 nm    17.0 Ω      34.5 µA  0.65 mV
137.940-137.945    a22oi_1 (row 400), decap_8       5 nm    17.0 Ω      34.5 µA  0.59 mV
174.425-174.430    decap_8 (row 400), sdfrbpq_1     5 nm    38.3 Ω      38.8 µA  1.50 mV
=================  ===============================  ======  ==========  =======  =========

The four steps make 3.40 mV of the 3.55 mV. The node places of the
current file show that the solver cuts the union
of the rail and the cells' Metal1 pin shapes into upright strips and
joins neighbouring strips at the middle of their shared edge. A strip
that spans a finger above the rail on one side and a finger below it on
the other therefore carries the rail's current up or down its height
through its few nanometres of width. In the metal the rail runs on
under the fingers at its full width, and the strip is 5 to 10 nm of
0.44 µm rail, under 0.01 Ω. The strips and their node places follow
from the cell LEF and the placement, and they match the node
coordinates of the current file.

Fingers that overlap by a few nanometres come from the cells' own
offsets. sg13g2_decap_8 has its VDD fingers at x = 0.185 to 0.445,
1.22 to 2.155 and 2.945 to 3.205 µm, sg13g2_a22oi_1 at 0.18 to 0.45 and
2.44 to 2.70 µm, and the sites are 0.48 µm apart. The table counts
strips of 10 Ω or more in this strip model, under 100 nm wide, over all
rails of the two releases' final layouts.

=====  ========================  =====================  =======================
Net    Release 1.0 (so_clean3)   Release 1.1 (so_r11)   Of these, with a decap
=====  ========================  =====================  =======================
VDD    597                       4,189                  3,567
VSS    285                       3,632                  3,357
=====  ========================  =====================  =======================

7. Trials
=========

The trials take the decaps out of the same database. They draw almost
no static current, so a physical grid would read the same drop without
them. The table gives the results (so_clean3 for comparison).

=========================  =============  ===========  ==============  ==========
Run                        Removed        Worst VDD    Rail end at     Along the
                                          drop         y = 1,523.34    rail
=========================  =============  ===========  ==============  ==========
ir_base (as built)         none           4.91 mV      4.92 mV         3.55 mV
                                          (0.41%)
ir_rail_decaps             6 decaps       4.39 mV      2.28 mV         0.92 mV
                           (4 nW)         (0.37%)
ir_no_decaps               61,027         2.59 mV      2.49 mV         1.10 mV
                           decaps         (0.22%)
                           (44.5 µW)
so_clean3 (release 1.0)    no decaps      2.61 mV      1.57 mV         0.60 mV
                           placed         (0.22%)
=========================  =============  ===========  ==============  ==========

ir_rail_decaps takes out the six decaps whose fingers form such strips
on this rail end, three of them at the steps of section 6. The step at
x = 128.82 µm, between a flop and a logic cell, stays. The rail's drop
along its length falls from 3.55 mV to 0.92 mV, and the
worst point moves to the next rail end with such strips, at
y = 1,561.14 µm (a piece west of the table's halo). With every decap out,
the worst drop is release 1.0's figure.

Over the 165 rail ends between the west edge and the first VDD strap
that draw enough for a hand estimate of 0.2 mV or more, so_ir reads 22
above 1.5 times the hand figure. so_clean3 and ir_no_decaps read none.
Away from such strips the solver reads a rail end lower than a plain
0.44 µm rail (median 0.54 of the hand figure in so_ir, 0.40 in
so_clean3, 0.36 in ir_no_decaps).

8. Cause and fix
================

The rise of the VDD figure is not in the grid or in the current. It
comes from the IR solver's model of Metal1. Where two cells across a
rail have supply fingers that overlap in x by 5 to 10 nm, the solver
puts a strip of 17 to 38 Ω in series with the rail. Release 1.1's decaps
raised the number of such strips on VDD from 597 to 4,189, and on the
rail ends along the west edge, where 185 µm of row draws its whole
current through the rail, one strip costs up to 1.5 mV. Four of them lie
on the rail end at y = 1,523.34 µm. The boundary buffers and the spare
clusters play no part there: the rail end holds none of them.

By hand the drop at that point is 2.7 mV (0.22%), the share of
release 1.0's worst point.
The grid behaves as derived (implementation plan, section 3.3): the
design case takes 3.5 mV for a rail end carrying 119 µA, and this one
carries 46.1 µA. No change to the grid is needed at the next base-layer
respin.

The sign-off figure of 0.41% stands as the block's measured drop and
passes the 3% limit with a wide margin. At such strips it overstates the
drop, and away from them it reads rail ends at about half of a plain
rail's drop or less, so the solver's figure is not a bound at the level
of one rail. The plan's design case, 6.1 mV (0.51%), bounds the block by
hand.

9. Not checked here
===================

- The solver's network was not written out. The strip model rests on
  the node coordinates and currents of the current file and on the
  trials, and the strip count of section 6 uses that model, not the
  solver.
- VSS was not analysed beyond the strip count. Its figure fell from
  0.21% to 0.18%.
- The trials remove the decaps' capacitance as well, which a static
  analysis does not see. No dynamic droop analysis was run.
- Every figure is for the workload run at the typical corner only.
