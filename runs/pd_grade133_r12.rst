=====================================================================
Release 1.2 timed at 133 MHz (run pd_grade133_r12)
=====================================================================

1. Purpose
==========

Before the first layout at 7.5 ns, release 1.2's routed layout is timed
under the 133 MHz grade's constraints, and its setup paths are ranked
by capture clock (design review G-2). The ranking names the classes of
paths that release 2.0 reworks and the cause of each.

2. What was run
===============

- Layout: level ``jota_erb_eco1`` of release 1.2, as built by the
  clean-checkout run so_r12 (commit 13b7e50): its final DEF, GDS and
  database.
- Constraints: the mode constraints of commit 13b7e50 with the 133 MHz
  grade's values: core_clk 7.5 ns, fab_clk 15.0 ns, setup uncertainty
  0.225 ns and 0.45 ns, reset bound 7.5 ns. Every other line, port
  budget and crossing bound is unchanged; the crossing bounds follow the
  clocks' periods. These are the values that release 2.0's
  constraints compute for level ``jota_erb_133``.
- Limits: the 133 MHz grade's locked limits; design description at
  7.5 ns and 15.0 ns.
- ``signoff run ... --only timing -j 6`` (run pd_grade133_r12): sign-off's
  own extraction and timing, both modes, three corners.
- ``scripts/grade_paths.tcl`` on the same database with sign-off's
  slow-corner SPEF of that run, once at each grade: worst setup slack,
  failing endpoints and endpoints under 0.1 ns and 0.5 ns per capture
  clock, the ten worst endpoints of each clock, and the read path of
  each 512x32 macro. Its outputs are committed as
  runs/pd_grade133_r12/paths_133.txt and paths_120.txt.

3. Verdict
==========

Sign-off, timing group only, at 133 MHz::

    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       31 of 31 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    figures: period_ns=7.5 setup_slack_ns=0.057052 hold_slack_ns=0.035932
    SIGNOFF PARTIAL jota_erb_133_r12 (not signed off): 8 passed

Release 1.2's layout meets 7.5 ns at the slow corner with +0.057 ns;
no path fails. Hold is the same as at 120 MHz (+0.036 ns at fast), as
no hold check depends on the period here.

4. Paths by capture clock
=========================

Functional mode, slow corner, sign-off's parasitics (run
pd_grade133_r12). Slack in ns.

.. list-table::
   :header-rows: 1

   * - Capture clock
     - Worst at 120 MHz
     - Worst at 133 MHz
     - Loss
     - Failing at 133 MHz
     - Under 0.1 ns
     - Under 0.5 ns
   * - core_clk
     - +0.865
     - +0.057
     - 0.808
     - 0
     - 20
     - 351
   * - fab_clk
     - +1.740
     - +0.124
     - 1.616
     - 0
     - 0
     - 5
   * - asynchronous (recovery)
     - +0.985
     - +0.177
     - 0.808
     - 0
     - 0
     - 2
   * - eth_rx_clk, eth_tx_clk, rio_clk
     - +4.597, +3.839, +4.627
     - the same
     - 0
     - 0
     - 0
     - 0

The losses are those the plan gives: 0.833 ns of period less 0.025 ns
of uncertainty on core_clk, twice that on fab_clk. The 78.125 MHz
clocks do not change.

5. Classes and causes
=====================

- 512x32 read paths (core_clk). Seven of the ten worst core_clk ends
  are read registers behind B_DOUT of the receive reorder banks, at
  +0.071 to +0.085 ns. Clock-to-B_DOUT is most of the period; the tree
  put the macros' clock pins 0.146 to 0.183 ns ahead of their read
  registers, not by design but from the leaf the macros share. Cause:
  the clock schedule. Fix: each B_CLK about 0.3 ns ahead from an
  earlier tap of its branch (design review G-1), built into the tree
  stage.
- Transmit logic of one core cycle (core_clk). The worst end,
  u_encap.header_step[1] from the RapidIO receive FIFO's read pointer
  (+0.057 ns), and u_retx.desc_held[8] (+0.082 ns) are logic depth in
  one core cycle. 351 ends lie under 0.5 ns. Cause: logic depth, met at
  7.5 ns by synthesis and repair aiming at 7.5 ns; no RTL change is
  needed unless a layout at 7.5 ns misses them.
- AHB-Lite read data (fab_clk). Every fab_clk end under 1 ns is a bit of
  ``ahb_hrdata`` launched by ``ahb_haddr`` at 9.2 ns: the address
  decode and read multiplexer of the address phase, +0.124 ns worst.
  Cause: the address phase's share of the period (15.0 ns less 9.2 ns
  of input budget). The paths sit in one place; placement and repair
  aiming at 15.0 ns meet them, as release 1.2 met 16.666 ns by 1.74 ns.
- Reset recovery (asynchronous). The core reset synchronizer's output
  reaches the reorder buffer's write pointer through 37 cells, all but
  one multiplexer repair buffers and inverters (+0.177 ns). Cause: distance and repair, met by repair
  aiming at 7.5 ns.

6. Not run
==========

- The shift mode's setup is not ranked here: its 40 ns test cycle does
  not change with the grade (the timing group above passed in both
  modes).
- No other sign-off group ran on this layout at 133 MHz.
