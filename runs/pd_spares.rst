.. ----------------------------------------------------------------------------
.. pd_spares.rst  Spare clusters for metal-only changes
.. ----------------------------------------------------------------------------

==========================================
Run record: spare clusters
==========================================

1. Cause
========

Release 1.0 has no spare cells, so every change of function after it
needs new base layers. Release 1.1 places spare clusters over the rows
before global placement (doc/plan.rst, section 8): 22 cells each, two
scan flops with reset among them, every input tied, every output open,
FIXED on the site grid and named ``spare_NN_*``.

2. Runs
=======

- pd_spares. The flow of this change, from synthesis to GDS and the
  hand-off views, ``BACKEND_THREADS=4 make backend``. Synthesis,
  floorplan, scan swap and power grid reran from the committed scripts
  and gave the netlist and grid of release 1.0 byte for byte
  (``cmp`` of the synthesized netlist and of 3_pdn.def against the build
  of so_clean3).
- pd_spares_control. The place stage of commit 7384ff3, without spares,
  on the same stage 3 database and also with 4 threads. Its
  4_4_repair_timing.def equals that of so_clean3 byte for byte, so every
  difference at placement below is the spares'.

The later stages of pd_spares ran with 4 threads, those of so_clean3
with 8; the router's and the repairs' results depend on the count, so
the final figures of the two runs differ by more than the spares.

The place stage printed::

    spares: 66 clusters (62 on the lattice, 4 in its gaps), 1452 cells, 19879 um2, cluster 40.32 x 7.56 um

3. Faults on the way
====================

- The placement padding. place.tcl keeps one free site right of every
  cell, and check_placement then failed after legalization on every
  abutment inside the clusters::

      [WARNING DPL-0011] Padding check failed (1320).
      [ERROR DPL-0033] detailed placement checks failed during check placement.

  1,320 is 66 clusters times 20 abutments. flow/spares.tcl now gives
  the spare instances a padding of 0, which the legalizer and the check
  take over the global setting.
- A fixed neighbour's padding. The port buffers of another change are
  fixed before the spares and take the global padding too, so a cluster
  that abutted one on its right would fail the same check. A cluster
  now keeps a free site on either side of every placed cell. The place
  stage of pd_spares was run again with that script and wrote a
  database equal byte for byte to the first, so the later stages stand.
- The ECO stage set every existing cell LOCKED around its legalization
  and then every LOCKED cell PLACED, which would have left the spares
  (and the macros) unfixed had the stage repaired anything. It now locks
  and releases only the cells that were PLACED. In pd_spares the stage
  found nothing to repair.

4. Figures
==========

The table gives the layout at placement (4_4_repair_timing.odb), slow
corner with ideal clocks, flow parasitics.

==============================  ==================  ==================
Figure                          pd_spares_control   pd_spares
==============================  ==================  ==================
Standard cells                  56,174              57,645
Standard-cell area              1,070,028 µm²       1,089,117 µm²
Spare cells                     0                   1,452 (19,879 µm²)
Utilization over the L          53.6%               54.0%
Setup, worst slack              +0.849 ns           +0.849 ns
Setup, total negative slack     0                   0
==============================  ==================  ==================

The spares take 1.83% of the standard-cell area at placement. The
other cells lost 790 µm² in repair, within the run-to-run change of a
new placement. Utilization is that of scripts/check_floorplan.tcl (cells
and macros over the L's core).

The final layout of pd_spares, against so_clean3 (8 threads):

==============================  ==================  ==================
Figure                          so_clean3           pd_spares
==============================  ==================  ==================
Standard cells                  58,247              59,507
Standard-cell area              1,115,415 µm²       1,130,892 µm²
Hold buffers (own script)       848, 1.03%          844, 0.98%
Global-route overflow           0                   0
Tightest global-route area      114%                115%
Router and antenna violations   0, 0                0, 0
Setup, slow, flow extraction    +0.071 ns           +0.760 ns
Hold, flow extraction           +0.091 ns           +0.077 ns
Setup, slow, sign-off           +0.144 ns           +0.748 ns
Hold, fast, sign-off            +0.047 ns           +0.023 ns
==============================  ==================  ==================

The hold share of pd_spares leaves the spare cells out of the
standard-cell area (doc/plan.rst, section 8.4); with them in, it would
read 0.97%.

The spare check on the final layout::

    spare cells: 1452 in 66 clusters, 19879 um2, 1.76% of 1130805 um2 standard-cell area
    domain      registers  reach um  status
    core_clk      8216    227.97  ok  u_regs.table_rdata\[44\]$_DFFE_PP0P_
    eth_rx_clk     717    209.73  ok  u_eth_rx_fifo.g_entry\[0\].body\[11\]$_DFF_P_
    eth_tx_clk      61    183.27  ok  u_eth_tx_out.data_q\[34\]$_DFFE_PP0P_
    fab_clk        552    229.41  ok  u_regs.g_flow_enable\[7\].enable_bits\[10\]$_DFF_PP0_
    rio_clk        911    198.39  ok  u_rio_rx_fifo.g_entry\[4\].flag\[0\]$_DFF_P_
    spare check: PASS (reach limit 250.0 um)

5. Own checks
=============

Each was run on the layouts of pd_spares and passed, and each says what
it leaves out:

====================================  ==========  ==================================================
Check                                 Layout      What it says of the spares
====================================  ==========  ==================================================
scripts/ci_place_checks.tcl           placed      132 unclocked clock pins of spare flops left out
                                                  (func and shift)
scripts/check_floorplan.tcl           placed      nothing: 77 checks, 0 failed
scripts/spare_check.tcl               placed,     reach and places as in section 4
                                      final
make equiv (tools/equiv.sh)           placed      132 spare registers left out of every compare
                                                  point; EQUIVALENT
flow/scan_stitch.tcl                  placed      132 spare registers left out
scripts/chain_report.tcl              final       132 spare registers left out of the chains;
                                                  12 chains of 871 to 872
tests/scan (scan flush)               final       132 spare registers shifted by no chain;
                                                  12 of 12 chains flushed
scripts/hold_buffers.tcl              final       1,452 spare cells, 19,878.6 µm², left out of both
                                                  figures
scripts/clock_report.tcl              final       132 spare registers left out
tools/xcheck.sh                       final       1,452 spare cells, driving no output
view check, GDS labels                final       nothing
====================================  ==========  ==================================================

The self tests ran on the same layouts. ``make selftest-place`` caught
all ten cases and ``make selftest-routed`` all ten. The new ones:

- spare_clock_open (ci_place_checks): the first spare flop's clock pin
  taken off its tie, an unclocked pin that no tie explains::

      FAIL check_setup: 1 unclocked register/latch pins besides tied spare flops

- spare_moved: the first spare flop moved ten sites and left PLACED::

      FAIL spare spare_00_flop_0 is not at its place: (14.88, 7.56) R0, listed at (10.08, 7.56) R0

- spare_cluster_removed: the first cluster whose loss leaves a register
  beyond the reach (spare_02) removed::

      FAIL core_clk: register u_reorder.g_slot\[11\].length_q\[3\]$_DFF_P_ lies 339.09 um from its nearest cluster, farther than 250.0 um

scripts/spare_table.py refuses a layout with no spare
(``FAIL no spare_* component``, on the final DEF of so_clean3) and one
with a spare not FIXED (``FAIL 1 spare cells not FIXED``, on a copy of
pd_spares's final DEF with one FIXED turned into PLACED by ``sed``).

6. Sign-off
===========

``signoff run signoff/jota_erb.toml --only
structure,equiv,rtl,crossings,clocks,constrained,electrical,slack,placement,gatesim
-j 4 --out build/signoff-spares`` on the final layout of pd_spares::

    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    3 of 3 items passed, 55 s
    PASS  crossings    6 of 6 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 216 s
    PASS  rtl          6 of 6 items passed, 716 s
    PASS  electrical   19 of 19 items passed, 737 s
    PASS  slack        39 of 39 items passed, 741 s
    PASS  constrained  19 of 19 items passed, 1020 s
    PASS  clocks       31 of 31 items passed, 1020 s
    PASS  gatesim      24 of 24 items passed, 1228 s
    figures: ... cell_area_um2=1.1309e+06 period_ns=8.333 setup_slack_ns=0.74798 hold_slack_ns=0.023034 timed_endpoints=54535
    SIGNOFF PARTIAL jota_erb (not signed off): 10 passed; not run: ...

No check objected to the spares, so signoff/jota_erb.toml has no
[[allow]] for them. The items that could have:

- structure: ``0 unlisted constant outputs``, ``0 unlisted unread
  inputs``, ``0 unlisted undriven nets and pins``. The spare outputs
  have no net, and every spare input is on a tie's net.
- constrained: ``0 register clock pins have no clock`` and ``0 registers
  are clocked in no mode`` in both modes. The command takes a clock pin
  tied to a constant as clocked by none, where OpenSTA's ``check_setup``
  lists it as unclocked. scripts/ci_place_checks.tcl therefore leaves
  out exactly the spare clock pins on a tie's net (section 5).
- equiv and rtl compare outputs and macro pins, which no spare reaches.
- clocks: the spare flops are no tree's sinks.

The early run of CI (``make early``, on 5_scan_stitch.def) passed:
``PASS exceptions 3 of 3``, ``PASS constrained 19 of 19``, ``PASS sdc
24 of 24``.

Hold at the fast corner is +0.023 ns (so_clean3: +0.047 ns), from
``u_regs.commit_high[1]`` into the transmit flow table's SRAM, a path
that no spare touches. The back end of pd_spares ran with 4 threads and
so_clean3 with 8, which changes the tree and the hold repair; the whole
run of release 1.1, with 8 threads, gives the figure that counts.
