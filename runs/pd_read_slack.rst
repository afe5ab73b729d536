=====================================================================
Read slack of the two-port macros at the tree and at global route
=====================================================================

1. Purpose
==========

The tree stage feeds each two-port macro's read clock (B_CLK) ahead of
its read registers and fails when a pair's advance falls under
0.20 ns. The advance is a mean of nominal arrivals, and the 5% OCV
derate still acts on both clock branches below the point where they
part (design review C-1). On the 1024x32 of ``jota_erb_compact``
(clock-to-B_DOUT 7.48 ns at slow, 8.333 ns period) that loss decides
the read path. The tree and route stages therefore also check each
macro's worst read slack:

- tree stage (flow/cts.tcl), after the advance check, on placement
  parasitics: fails under +0.10 ns;
- route stage (flow/route.tcl), at global route after repair, beside
  the advance check and inside the gate before detailed routing: fails
  under 0 ns (``ROUTE_ACCEPT_MISS=1`` lets a trial go on, as before).

The figure is the setup slack of the worst path from the macro's B_CLK
through B_DOUT to its read registers (the registers that B_DOUT feeds),
at scene ``func_slow``, as the timer reports it. It holds the 5% late
and early derates that the mode's constraints set, the 3% uncertainty
and the common-path credit. Each stage prints one line per macro and
writes the worst read path of every macro in full to
``read_paths.txt`` in its report folder (``6_cts_reports``,
``7_route_reports``).

2. What the timer applies
=========================

The stage's own ``report_checks -format full_clock_expanded`` of
reorder bank 0's worst read path (``read_data[16]``, in
``6_cts_reports/read_paths.txt`` of run rs_compact_tree) shows both
terms:

- derate: the net and cell up to ``clkbuf_0_core_clk/X`` take
  0.3164 ns on the launch side and 0.2862 ns on the capture side (ratio
  1.105, that is 1.05/0.95), and the macro's clock-to-B_DOUT is
  7.8071 ns late;
- credit: ``0.1269 clock reconvergence pessimism``, the late less the
  early arrival at ``clkbuf_6_0__f_core_clk/X`` (1.3324 ns against
  1.2055 ns), the last buffer that the feed of B_CLK and the register's
  branch share.

The report's slack, +0.1465 ns, is the +0.146 ns of the stage's line
for that macro. The timer's credit is on (``sta_crpr_enabled`` 1, mode
``same_pin``); the check refuses to run when it is off.

3. Runs
=======

The runs below use the flow of commit ea127aa (the check) or of the
commit that adds this record (the check and the far-feed trial); the
far-feed setting is not set in any but the fault runs, and the stages
build the same databases with or without it. Placement and scan stitch
were rebuilt from synthesis at 31a3c17 for both levels. jota_erb's
``5_scan_stitch.def`` is byte-equal to release 2.1's clean build.

.. list-table::
   :header-rows: 1
   :widths: 16 54 10

   * - Run
     - What
     - Threads
   * - rs_erb
     - ``make cts`` and ``make route`` of ``jota_erb`` (tree stage and
       the whole route stage)
     - 8
   * - rs_compact_tree
     - ``make LEVEL=jota_erb_compact cts``
     - 8
   * - rs_compact_gr
     - the route stage to global route (``ROUTE_GLOBAL_ONLY=1``) on the
       database that rs_compact_tree refused (``6_cts_short.odb``),
       called directly, since make would run the failing tree stage
       again
     - 8
   * - ft_far_erb, ft_far_compact
     - fault cases ``selftest-tree-far_feed`` and
       ``selftest-route-far_feed`` (section 6) at each level
     - 4

4. jota_erb
===========

The stages time ``jota_erb`` at its aimed grade, 7.5 ns (level
``jota_erb_133``). Every macro passes both floors. The table gives the
advance of each macro's pair and the read slack with its common-path
credit (run rs_erb).

====================  ========  =====================  ========  =====================
Macro                 Advance,  Read slack, tree       Advance,  Read slack, global
                      tree                             global    route
                                                       route
====================  ========  =====================  ========  =====================
reorder bank 0        0.325 ns  +0.306 ns (0.112 ns)   0.347 ns  +0.306 ns (0.121 ns)
reorder bank 1        0.325 ns  +0.260 ns (0.112 ns)   0.347 ns  +0.285 ns (0.121 ns)
reorder bank 2        0.329 ns  +0.265 ns (0.094 ns)   0.347 ns  +0.268 ns (0.104 ns)
reorder bank 3        0.329 ns  +0.272 ns (0.094 ns)   0.347 ns  +0.276 ns (0.104 ns)
window bank 0         0.361 ns  +0.350 ns (0.125 ns)   0.374 ns  +0.349 ns (0.137 ns)
window bank 1         0.361 ns  +0.347 ns (0.125 ns)   0.374 ns  +0.344 ns (0.137 ns)
window bank 2         0.360 ns  +0.324 ns (0.105 ns)   0.394 ns  +0.359 ns (0.116 ns)
window bank 3         0.360 ns  +0.324 ns (0.105 ns)   0.394 ns  +0.358 ns (0.116 ns)
====================  ========  =====================  ========  =====================

Global route: overflow 0, setup +0.268 ns, hold +0.092 ns. The check
changes nothing that the stages build: ``6_cts.def`` and
``7_route.def`` of rs_erb are byte-equal to those of release 2.1's
clean build, with the check alone (ea127aa). With the far-feed trial
added, the tree stage ran again and ``6_cts.def`` is still byte-equal;
the route stage's inputs (its scripts and ``6_cts.odb``) were then
unchanged, so make did not run it again.

5. jota_erb_compact
===================

The tree stage fails: the window pair's read slack is -0.027 ns and
-0.025 ns against the +0.10 ns floor, with an advance of 0.297 ns. The
reorder banks pass. Global route on the refused database keeps the
window pair under 0. The table gives the same figures as section 4
(runs rs_compact_tree and rs_compact_gr).

====================  ========  =====================  ========  =====================
Macro                 Advance,  Read slack, tree       Advance,  Read slack, global
                      tree                             global    route
                                                       route
====================  ========  =====================  ========  =====================
reorder bank 0        0.239 ns  +0.146 ns (0.127 ns)   0.242 ns  +0.142 ns (0.134 ns)
reorder bank 1        0.353 ns  +0.244 ns (0.127 ns)   0.357 ns  +0.242 ns (0.134 ns)
window bank 0         0.297 ns  -0.027 ns (0.038 ns)   0.297 ns  -0.042 ns (0.043 ns)
window bank 1         0.297 ns  -0.025 ns (0.038 ns)   0.297 ns  -0.040 ns (0.043 ns)
====================  ========  =====================  ========  =====================

Tree stage: setup -0.027 ns (the window read paths), hold +0.100 ns.
Global route: overflow 0 before repair and 1 after it (one Metal3 track
at (950.4, 1497.6) to (957.6, 1504.8) um), setup -0.042 ns, hold
+0.083 ns. The stage stops there on the overflow and the read slack.

Failing path, window bank 0 (``6_cts_reports/read_paths.txt`` of
rs_compact_tree)::

   1.3096 ^ clkbuf_6_3_0_core_clk/X (sg13g2_buf_1)
   1.4855 ^ read_feed_217481/X (sg13g2_buf_8)
   1.4859 ^ u_window.u_bank0.u_macro/B_CLK
   9.2990 ^ u_window.u_bank0.u_macro/B_DOUT[1]     (7.8131 ns)
   ...
   9.8051 ^ u_window.u_bank0.read_data[1]$_DFF_P_/CLK
            (clkbuf_0 -> clkbuf_2_2_0 -> ... -> clkbuf_leaf_99)
  -0.2500   clock uncertainty
   0.0376   clock reconvergence pessimism
  -0.3201   library setup time
  -0.0266   slack (VIOLATED)

Cause. The pair's feed taps the branch that clocks most of its 64 read
registers (``clknet_6_3_0_core_clk`` through a new ``sg13g2_buf_8``),
and the tap is chosen by the mean advance. The tree builder put seven
of the registers (three of bank 0, four of bank 1) on
``clknet_leaf_99_core_clk``, in a subtree that parts from the feed's at
the root buffer. Those seven registers sit only 0.132 ns behind B_CLK
and share 0.038 ns of credit; registers on leaves 168 to 172 sit
0.216 to 0.234 ns behind it (+0.12 to +0.14 ns), and those on leaves
161 to 167 sit 0.38 ns behind it (+0.30 ns). The mean, 0.297 ns, hides
that spread. The 1024x32's clock-to-B_DOUT on these paths is 7.813 ns
late, the design case's 7.85 ns. Keeping each pair's read registers on
one branch, or choosing the feed by the worst register rather than the
mean, would remove it. Both change the tree stage, and neither was
tried here.

6. Fault cases
==============

Design review C-1 asks for a tree whose feed meets one macro's read
registers only near the root with 0.20 to 0.25 ns of advance. The tree
stage builds it on request: ``READ_ADVANCE_FAR_FEED`` names one macro,
and its pair's B_CLK pins join, directly, a net of the tree that shares
with the registers' clock path only the port's net and the root
buffer's. Nets are applied and measured in the order of their driver's
arrival, 80 of them, and of those with 0.20 to 0.25 ns the nearest to
0.225 ns is kept. The rest of the stage runs unchanged.

``selftest-tree-far_feed`` runs the tree stage with
``READ_ADVANCE_FAR_FEED=u_reorder_ram.u_bank0.u_macro`` and expects the
stage's error to name the read slack floor and reorder bank 0 or its
partner, with no advance failure. ``selftest-route-far_feed`` runs the
route stage to global route on the database that the tree stage kept
from that case (``6_cts_short.odb``) and expects the gate's error to
name a read slack under 0 on the same macros. This database has real
negative read slack that the stages measured. A raised floor on a good
database was the other choice, but it would test only the comparison.
The route case does not show a loss that arises between the tree and
global route.

The figures of each case follow (runs ft_far_compact and ft_far_erb).

====================  ========================================  =====================================
Case                  jota_erb_compact                          jota_erb
====================  ========================================  =====================================
Far net kept          ``clknet_leaf_56_core_clk``, 0.233 ns     ``clknet_leaf_33_core_clk``, 0.233 ns
Tree, advance         0.240 ns, passes 0.20 ns                  0.233 ns, passes 0.20 ns
Tree, read slack      bank 0 -0.054 ns (0.038 ns credit)        bank 0 +0.105 ns, bank 1 +0.059 ns
                                                                (0.034 ns credit)
Tree verdict          caught                                    caught (bank 1)
Global route,         0.242 ns                                  0.212 ns
advance
Global route, read    bank 0 -0.064 ns (0.043 ns credit)        bank 0 +0.050 ns, bank 1 +0.026 ns
slack
Route verdict         caught; overflow 0, setup -0.064 ns       passes, no bad input: the case is
                      against a gate of -0.417 ns, so the read  listed at the 1024x32 levels only
                      checks alone stop it
====================  ========================================  =====================================

At the derivative, reorder bank 0 with its own tap and 0.239 ns of
advance reads +0.146 ns (section 5); fed from the far net with
0.240 ns it reads -0.054 ns. The advance floor passes both.

The self tests printed::

   make LEVEL=jota_erb_compact selftest-route-far_feed
   SELFTEST cts far_feed: caught
       Error: cts.tcl, 376 read slack under 0.10 ns: u_reorder_ram.u_bank0.u_macro -0.054 ns;
       u_window.u_bank0.u_macro -0.027 ns; u_window.u_bank1.u_macro -0.025 ns
   SELFTEST route far_feed: caught
       Error: route.tcl, 120 not ready for detailed routing: overflow 0, setup -0.0637... ns,
       hold 0.0974... ns, read-port advance under 0.20 ns: none, read slack under 0 ns:
       u_reorder_ram.u_bank0.u_macro -0.064 ns; u_window.u_bank0.u_macro -0.036 ns;
       u_window.u_bank1.u_macro -0.035 ns

   make selftest-tree-far_feed
   SELFTEST cts far_feed: caught
       Error: cts.tcl, 376 read slack under 0.10 ns: u_reorder_ram.u_bank1.u_macro +0.059 ns

At the derivative the tree stage fails on the window pair as well, with
or without the fault (section 5). The case's pattern therefore names
the forced macros.

7. Not run or not checked
=========================

- ``ROUTE_GLOBAL_ONLY=1 make LEVEL=jota_erb_compact route``: make runs
  the failing tree stage first, so global route ran directly on the
  refused database (rs_compact_gr).
- The derivative on the later floorplan of 98d9c90 (window channel of
  120 um) was not run.
- No change to the tree's feed choice was tried (section 5).
- Read slack with extracted parasitics at sign-off was not run.
- Of the self tests, only the two new cases ran, not the whole
  ``selftest-routed`` target.
- At jota_erb the far-feed tree case fails by 0.041 ns under the floor
  on bank 1. Its 512x32 at 7.5 ns has about 0.19 ns more margin than
  the 1024x32 at 8.333 ns.
