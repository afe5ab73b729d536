=====================================================================
Layout at 7.5 ns: trials t0 to t7
=====================================================================

1. Purpose
==========

Release 2.0 is one layout signed off at 120 MHz and at 133 MHz. Its
synthesis, placement, tree and repair aim at 7.5 ns (flow/grade.tcl).
This record gives each layout trial that decided something, failed
ones too: what changed, what the global route and the timing showed,
and what was kept. Run pd_grade133_r12 (release 1.2 timed at 133 MHz)
ranked the paths beforehand.

Every trial is ``make backend`` at 8 threads on the RTL of commit
20a3cfc (ECO 1 folded in). Slack is the flow's own figure (its
extraction, functional and shift modes, three corners) unless a
sign-off run is named. The read-path figures come from
scripts/grade_paths.tcl on the trial's final database and SPEF. The
route gate stops a trial before detailed routing unless global route
shows no overflow, setup within 5% of the core period and hold within
50 ps; trials t0 and t1 ran past it by ``ROUTE_ACCEPT_MISS=1``.

2. Trials
=========

.. list-table::
   :header-rows: 1
   :widths: 6 30 22 22 20

   * - Trial
     - Change
     - Global route
     - Final (flow)
     - Kept
   * - t0
     - None but the grade: the stages aim at 7.5 ns (commit 95a4ceb).
     - overflow 1 (Metal4, one track, at the receive table's
       south-east corner); setup +0.027 ns; tightest area 111% at
       (1180.8, 1540.8)
     - setup +0.023 ns; read paths +0.026 to +0.110 ns with B_CLK
       0.11 to 0.16 ns ahead of the read registers (the tree's own
       macro leaves); fab_clk +0.756 ns
     - the grade
   * - t1 (t2 the same)
     - Each macro leaf's B_CLK pins move to the tap one level up
       whose arrival lies nearest 0.3 ns ahead (commit 541d34a; t2
       after the moves were batched, byte-identical DEF).
     - overflow 0; setup +0.115 ns
     - setup +0.070 ns, hold +0.042 ns; B_CLK 0.22 to 0.25 ns ahead
       (routed); read slack +0.133 to +0.169 ns and core_clk skew
       0.325 ns with the macro pins (sign-off parasitics of run so1);
       whole sign-off runs so1_133 and so1_120 on this layout
     - the move, not its measure: the arrival at the tap's sink pin
       is not the arrival at B_CLK, whose wire and slew (0.22 ns from
       a sg13g2_buf_1) took 0.04 to 0.07 ns back
   * - t3
     - The tap's driver, a sg13g2_buf_1, becomes a sg13g2_buf_4.
     - overflow 1 (Metal4, one track); route gate stopped the trial
     - not routed
     - no
   * - t4
     - The tap driver's size (buf_1, _2, _4) chosen by the advance
       measured at B_CLK.
     - overflow 1 (Metal4 at (1130.4, 1533.6), the receive table's
       south-east corner, 16 of 15 tracks; Metal2 and Metal4 full over
       the table's east halo); setup +0.164 ns
     - not routed; advance 0.25 to 0.28 ns measured at B_CLK
     - no: the advance of a direct tap is bounded by the tree's step
   * - t5
     - Both flow tables two channels short of x = W/2 instead of one,
       to widen the passage at their east ends.
     - overflow 1 (Metal4 at (1036.8, 2052.0), the transmit table's
       south-east corner, where 6 nets of the AHB-Lite read data pass
       a gcell that the macro half covers); tightest area 116% at
       (1195.2, 1857.6), between the tables' heights east of their
       ends; setup +0.154 ns
     - not routed
     - the tables' place
   * - t6
     - The density limit between the tables (65%) reaches east to
       x = W/2: with the tables moved, the flow-enable bank had
       spread east of their ends into the tightest area.
     - overflow 0; tightest area 104% (was 110 to 116% in t0 to t5);
       setup +0.036 ns
     - setup +0.030 ns; B_CLK only 0.18 to 0.26 ns ahead, read slack
       +0.030 ns at two reorder banks: the new tree put their taps
       one short step up
     - the density limit
   * - t7
     - The feed of each macro leaf's B_CLK pins chosen by
       measurement: a tap one to three levels up, direct or through
       one new sg13g2_buf_2, _4 or _8 beside the macros; each
       candidate applied and its mean advance measured at B_CLK; the
       nearest to 0.3 ns kept (commit 3defed0).
     - overflow 0; tightest area 105%; setup +0.072 ns, hold
       +0.102 ns
     - setup +0.174 ns, hold +0.059 ns; B_CLK 0.32 to 0.44 ns ahead
       (routed); read slack +0.179 to +0.383 ns; core_clk skew
       0.483 ns at slow with the macro pins in; worst core_clk path
       u_rxparse.check_ok_q (+0.174 ns)
     - no: feeds on the macros' own branch, which joins the read
       registers' branch only at the root (0.032 ns of reconvergence
       credit on the worst read path); whole sign-off runs so2_133 and
       so2_120 on this layout: every check passed but ``electrical``
       (clkbuf_5_15_0_core_clk drives 9 pins, over the limit of 8) and
       ``record`` (no row for jota_erb_133 yet); setup +0.139 ns,
       hold +0.030 ns at 133 MHz
   * - t8
     - Candidates taken up the branch of the leaf that clocks most of
       a macro's read registers, one macro at a time; the registers'
       arrivals measured again for each candidate.
     - overflow 0; tightest area 106%; setup +0.099 ns
     - setup +0.037 ns (u_retx.desc_held from u_retx.event_seq);
       B_CLK 0.23 to 0.32 ns ahead, read slack +0.094 to +0.274 ns;
       sign-off timing (run so3_133t): setup +0.057 ns, hold
       +0.071 ns, and ``electrical`` failed: two level-2 taps drove 10
       and 11 pins
     - the registers' branch
   * - t9
     - A tap that drives 8 pins takes no other.
     - overflow 0; setup +0.031 ns
     - the second macro of each pair fell back to a direct tap one
       level up: B_CLK 0.19 to 0.40 ns ahead at placement
     - the fanout rule
   * - t10, t11
     - One feed for each facing pair (the tree's shared leaf); t11
       offers a feed kept on a tap to the later pairs.
     - overflow 0; setup +0.033 ns
     - two pairs 0.21 ns ahead at placement, since the level-2 taps
       hold one buffer each; a shared feed beside the first pair gave
       the second 0.15 to 0.18 ns; t11 read slack +0.030 ns at reorder
       bank 2
     - the pairs
   * - t12
     - sg13g2_buf_1 among the feed sizes, so that a tap three levels
       up comes nearer the target (commit bc6ebc7).
     - overflow 0; tightest area 104%; setup +0.111 ns, hold
       +0.105 ns
     - setup +0.134 ns; B_CLK 0.21 to 0.34 ns ahead (routed); read
       slack +0.134 to +0.229 ns
     - yes: the release candidate

3. The release
==============

The clean-checkout run of commit c583a53 (flow of bc6ebc7) rebuilt
trial t12's layout: the final DEF is byte-equal to t12's. Its sign-off
runs so_r20 and so_r20_133 pass at both grades; runs/release20.rst
gives their figures and the eight read paths. The feeds kept, from the
tree stage's log:

===================  ==========================================  ===================
Pair                 Feed                                        Advance at placement
===================  ==========================================  ===================
reorder banks 0, 1   tap three levels up, through sg13g2_buf_1   0.336 ns
reorder banks 2, 3   tap two levels up, through sg13g2_buf_8     0.289 ns
window banks 0, 1    tap two levels up, through sg13g2_buf_8     0.259 ns
window banks 2, 3    tap one level up, direct                    0.208 ns
===================  ==========================================  ===================

Window banks 2 and 3 could not take the level-2 tap of their registers'
branch, which drove 8 pins once banks 0 and 1 took their feed there; a
feed three levels up measured 0.40 to 0.57 ns. Routed, the advances are
0.20 to 0.33 ns.

4. Not tried
============

- A feed shared by two pairs from a buffer placed between them: one
  beside the first pair gave the second 0.15 to 0.18 ns (trial t11).
- Choosing the feeds of all pairs together rather than pair by pair.
- An RTL change: no path asked for one.
