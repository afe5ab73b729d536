.. ----------------------------------------------------------------------------
.. freeze.rst  Layout of the frozen RTL
.. ----------------------------------------------------------------------------

====================================
Run record: layout of the frozen RTL
====================================

1. Run
======

``ROUTE_ACCEPT_MISS=1 make backend`` rebuilt every stage from synthesis
after the RTL freeze (commit dfe86af: the AHB reset fix in erb_regs and the
REPLY edge case in erb_retx). Settings, floorplan and grid are those of
pd_port_buffers. The synthesis gave 45,038 cells (10,451 registers); the
floorplan derived a die of 2,408.64 x 2,593.08 um at 51.9% utilization.
The run took about 7 minutes at 8 threads. ``make backend-checks`` ran on
the final database.

2. Results
==========

The table gives the figures of the run, from the flow's own extraction
(build/jota_erb/final/timing.txt) and the project's checks.

==========================================  =======================
Figure                                      Value
==========================================  =======================
Setup WNS, slow, func                       +0.861 ns
Setup WNS, slow, shift                      +16.60 ns
Hold WNS, slow / typical / fast (func)      +0.23 / +0.14 / +0.06 ns
Hold WNS, slow / typical / fast (shift)     +0.23 / +0.14 / +0.06 ns
Global-route overflow                       30
Router markers                              0
Antenna violations                          0
Hold buffers                                642 cells, 0.74%
Skew, core_clk, slow                        0.269 ns
Insertion, core_clk, slow                   1.474 ns
Insertion, fab_clk, slow                    1.350 ns
core_clk and fab_clk mean insertion apart   0.064 ns
Chains                                      12 of 870 to 871 flops
Scan flush                                  12 of 12 chains
==========================================  =======================

3. Before and after
===================

Against pd_port_buffers, the last run before the freeze:

=====================  ================  =======
Figure                 pd_port_buffers   freeze
=====================  ================  =======
Cells after synthesis  45,003            45,038
Setup WNS (ns)         +0.341            +0.861
Hold WNS (ns)          +0.090            +0.064
Overflow               7                 30
Router markers         0                 0
Hold buffers           716 (0.84%)       642 (0.74%)
=====================  ================  =======

The overflow rose from 7 to 30 with the new netlist. All overflowing gcells
hold one wire over capacity at the TopMetal1 via-stack columns, as in
pd_routed.rst; the detailed router closes them. The route stage's gate
stops at any overflow, so the run went on under ROUTE_ACCEPT_MISS=1, and the
overflow stays open.

4. Not checked here
===================

DRC, LVS, static IR and the sign-off timing of this layout come from the
whole sign-off run (runs/signoff.rst).

5. Second run after the ACK-queue reset fix
===========================================

The sign-off crossings check of the first run's layout failed on
``reset/rst_n``: the ACK queue's counts (``ack_count_q``) were held with
the reset as an enable, so the raw reset reached 128 data pins. Commit
0b82d61 resets them. ``ROUTE_ACCEPT_MISS=1 make backend`` rebuilt every
stage (run freeze_ackq): 44,782 cells after synthesis, die 2,405.76 x
2,593.08 um at 51.9%.

The table compares the two runs.

=========================================  =========  ============
Figure                                     freeze     freeze_ackq
=========================================  =========  ============
Cells after synthesis                      45,038     44,782
Setup WNS, slow, func (ns)                 +0.861     +0.640
Setup WNS, slow, shift (ns)                +16.60     +16.38
Hold WNS, slow / typical / fast (ns)       +0.23 /    +0.25 /
                                           +0.14 /    +0.16 /
                                           +0.06      +0.08
Global-route overflow                      30         452
Router markers                             0          0
Antenna violations                         0          0
Hold buffers                               0.74%      0.80%
Skew, core_clk, slow (ns)                  0.269      0.285
Insertion, core_clk, slow (ns)             1.474      1.496
Insertion, fab_clk, slow (ns)              1.350      1.376
core_clk and fab_clk apart, slow (ns)      0.064      0.072
Chains                                     870-871    870-871
=========================================  =========  ============

The global-route overflow rose from 30 to 452 with a placement that
differs only by the 128 reset flops. Demand is 21% of the routing resource
over the die; the overflow is local. The router names its tightest area::

    Metal3   696798   155385   22.30%   5 / 0 / 186
    Metal5  1027950   171021   16.64%   2 / 0 / 191
    Tightest area (1166.4, 1296.0) (1195.2, 1324.8) um: 121% of what
    detailed routing can fill; 0.4% of the die is above 100%.

That gcell lies at the inner corner of the notch (x = W/2 = 1,202.9 um,
y = H/2 = 1,296.5 um), where the RapidIO receive pins of the horizontal
edge and the transmit pins of the vertical edge meet, and where the trunks
of core_clk, fab_clk and rio_clk come down from the north edge. The
detailed router closed every overflowing gcell with no marker. The cause to
try next is the pin spacing at that corner (a wider keep-out of pins
around the inner corner in flow/floorplan.tcl); it was not run, and the
overflow stays open.

6. Third run after the stitch and port-net fixes
================================================

The sign-off run of freeze_ackq (so_full3) failed on two items:

- crossings, ``reset/rst_n``: the chain ran from
  ``u_rst_eth_rx.u_sync.stage1`` into a lockup latch, because its second
  stage came first in the chain order and the first stage then ended its
  domain's run;
- electrical, ``port_buffers``: repair had hung loads on the net of
  ``rst_n`` itself, beside its port buffer.

The stitch now holds a second stage back until its first stage is placed,
and placement keeps the nets between ports and their buffers (commits
d372800 and f6012ce). ``ROUTE_ACCEPT_MISS=1 make backend`` rebuilt from
placement (run freeze_ports).

The table compares the runs of this record.

=========================================  ============  ============
Figure                                     freeze_ackq   freeze_ports
=========================================  ============  ============
Setup WNS, slow, func (ns)                 +0.640        +0.566
Setup WNS, slow, shift (ns)                +16.38        +16.09
Hold WNS, slow / typical / fast (ns)       +0.25 /       +0.24 /
                                           +0.16 /       +0.14 /
                                           +0.08         +0.09
Global-route overflow                      452           445
Router markers                             0             0
Hold buffers                               0.80%         0.98%
Skew, core_clk, slow (ns)                  0.285         0.311
Insertion, core_clk, slow (ns)             1.496         1.733
Insertion, fab_clk, slow (ns)              1.376         1.559
core_clk and fab_clk apart, slow (ns)      0.072         0.086
Sign-off crossings                         fail          pass
Sign-off electrical                        fail          pass
=========================================  ============  ============

The four-state reset check (tools/xcheck.sh) passes on the final netlist.
