.. ----------------------------------------------------------------------------
.. pd_scan_constraints.rst  Functional-mode scan constraints
.. ----------------------------------------------------------------------------

==========================================
Run record: functional-mode scan timing
==========================================

1. Cause
========

The first back-end run (N_TRACK 24) ended at -2.678 ns of setup at the slow
corner in ``func``. Every failing end was a scan port. ``scan_in`` carries
a 9.2 ns input delay and ``scan_out`` an 8.3 ns output delay on core_clk
(8.333 ns), as the north edge's budget gives, and with ``scan_en`` held 0
the scan data pins are still timed. A ``scan_out`` path has 0.033 ns for
the tree's insertion, the register and the wire to the north edge.

2. Fix
======

The port delays stay as the limits give them, since sign-off's sdc check
reads them in both modes. In ``func`` the scan ports are bounded instead
by the 40 ns test cycle, ``set_max_delay 40.0 -ignore_clock_latency`` from
``scan_in*`` and to ``scan_out*``, each with its reason in a comment. Hold
checks stay. The shift constraints time both ports at 40 ns.

Two other forms failed the early sign-off run (``constrained``):

- ``set_false_path -setup`` from ``scan_in*`` and to ``scan_out*``. A chain
  can start in another tree than the port's clock (chain 11 starts on
  eth_rx_clk), so the cut removed the bound of an asynchronous crossing::

      fail crossings/func: core_clk to eth_rx_clk: no bound on the paths to
      u_eth_rx_fifo.g_entry[14].body[9]$_DFF_P_/SCD; core_clk to rio_clk: ...

- The same with a cut through the lockup latches' Q pins. The latches sit
  on crossings between asynchronous trees, which must keep their
  ``set_max_delay`` bound. Without the cut the latch paths meet it with
  room (placement estimate, slow corner, after the tree)::

      u_rio_tx_out.data_q[23]$_DFFE_PP0P_/SCD    7.78    1.06    6.73 (MET)
      u_rst_eth_tx.u_sync.stage2$_DFF_PN0_/SCD  12.31    0.78   11.53 (MET)

The early run on the stitched layout of pd_port_buffers
(build/jota_erb/5_scan_stitch.def, build/pd/early) then passes::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed

3. Figures
==========

The table gives the worst setup slack in ``func`` at the slow corner.

====================  ======================  =====================
Run                   Stage                   Worst setup slack
====================  ======================  =====================
backend_first         final (flow)            -2.678 ns
pd_port_buffers       final (flow)            +0.341 ns
pd_port_buffers       signoff slack group     +0.375 ns
====================  ======================  =====================

4. Not checked
==============

The whole sign-off was not run for this record (see runs/signoff.rst).
The early run judges no slack.
