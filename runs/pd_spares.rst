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

Every run below ran its layout stages with 4 threads
(``BACKEND_THREADS=4``).

- pd_spares. The spares on the flow of release 1.0 (commit 7384ff3),
  from synthesis to GDS and the hand-off views. Synthesis, floorplan,
  scan swap and power grid gave the netlist and grid of so_clean3 byte
  for byte (``cmp`` of the synthesized netlist and of 3_pdn.def).
- pd_spares_control. The place stage of commit 7384ff3, without spares,
  on the same stage 3 database. Its 4_4_repair_timing.def equals that of
  so_clean3 byte for byte.
- pd_spares_pb. The spares on the flow with the boundary buffers (main
  at commit 1817ea3, merged), from synthesis to GDS and the hand-off
  views. This is the committed flow; the plan's figures are this run's.
- pd_spares_pb_control. The place stage of commit 1817ea3, without
  spares, on the stage 3 database of pd_spares_pb.

Each control differs from its run by the spares alone, so every
difference at placement below is theirs. The later stages of so_clean3
ran with 8 threads; the router's and the repairs' results depend on the
count, so final figures against so_clean3 differ by more than the
spares.

The place stage of pd_spares_pb printed::

    port buffers: 288 sg13g2_buf_4 fixed, largest distance from pin to buffer centre 12.91 um (reach 25.0 um)
    spares: 66 clusters (62 on the lattice, 4 in its gaps), 1452 cells, 19879 um2, cluster 40.32 x 7.56 um

Two clusters near the west edge (spare_05 and spare_06) lie elsewhere
than in pd_spares, clear of the boundary buffers; the other 64 lie where
they did.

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
- A fixed neighbour's padding. The boundary buffers are fixed before the
  spares and take the global padding too, so a cluster that abutted one
  on its right would fail the same check. A cluster now keeps a free
  site on either side of every placed cell and hard blockage. The place
  stage of pd_spares, run again with that script, wrote a database equal
  byte for byte to the first.
- The ECO stage set every existing cell LOCKED around its legalization
  and then every LOCKED cell PLACED, which would have left the spares
  (and the macros) unfixed had the stage repaired anything. It now locks
  and releases only the cells that were PLACED. In both runs the stage
  found nothing to repair.

4. Figures
==========

The table gives the layout at placement (4_4_repair_timing.odb), slow
corner with ideal clocks, flow parasitics. Utilization is that of
scripts/check_floorplan.tcl (cells and macros over the L's core).

====================  =================  ==============  ====================  ==============
Figure                pd_spares_control  pd_spares       pd_spares_pb_control  pd_spares_pb
====================  =================  ==============  ====================  ==============
Standard cells        56,174             57,645          55,803                57,274
Standard-cell area    1,070,028 µm²      1,089,117 µm²   1,069,569 µm²         1,088,987 µm²
Spare cells           0                  1,452           0                     1,452
Utilization over L    53.6%              54.0%           53.6%                 54.0%
Setup, worst slack    +0.849 ns          +0.849 ns       +0.852 ns             +0.849 ns
Setup, TNS            0                  0               0                     0
====================  =================  ==============  ====================  ==============

The spares take 19,879 µm², 1.83% of the standard-cell area at
placement, and cost 3 ps of setup at most. The other cells lost 790 µm²
(pd_spares) and 461 µm² (pd_spares_pb) in repair, within the change
that any new placement brings.

The table gives the final layouts. Setup and hold are the sign-off
command's slack group where it ran, else the flow's extraction.

==============================  ===============  ===============  ===============
Figure                          so_clean3        pd_spares        pd_spares_pb
==============================  ===============  ===============  ===============
Threads                         8                4                4
Standard cells                  58,247           59,507           60,227
Standard-cell area              1,115,415 µm²    1,130,892 µm²    1,138,866 µm²
Spare share of that area        0                1.76%            1.75%
Hold buffers (own script)       848, 1.03%       844, 0.98%       954, 1.20%
Global-route overflow           0                0                0
Tightest global-route area      114%             115%             113%
Router and antenna violations   0, 0             0, 0             0, 0
Setup, slow, flow extraction    +0.071 ns        +0.760 ns        +0.814 ns
Hold, flow extraction           +0.091 ns        +0.077 ns        +0.063 ns
Setup, slow, sign-off           +0.144 ns        +0.748 ns        +0.854 ns
Hold, fast, sign-off            +0.047 ns        +0.023 ns        +0.046 ns
Hold, typical, sign-off         +0.107 ns        not read         +0.153 ns
==============================  ===============  ===============  ===============

The hold share leaves the spare cells out of the standard-cell area
(doc/plan.rst, section 8.4); with them in, pd_spares_pb would read
1.18%.

The spare check on the final layout of pd_spares_pb::

    spare cells: 1452 in 66 clusters, 19879 um2, 1.75% of 1138834 um2 standard-cell area
    domain      registers  reach um  status
    core_clk      8216    229.71  ok  u_rxparse.distance_q\[3\]$_DFF_P_
    eth_rx_clk     717    217.59  ok  u_eth_rx_fifo.g_entry\[0\].body\[34\]$_DFF_P_
    eth_tx_clk      61    188.49  ok  u_eth_tx_out.data_q\[8\]$_DFFE_PP0P_
    fab_clk        552    229.65  ok  u_regs.ethertype\[11\]$_DFFE_PP1P_
    rio_clk        911    199.29  ok  u_rio_rx_fifo.g_entry\[12\].body\[25\]$_DFF_P_
    spare check: PASS (reach limit 250.0 um)

5. Own checks
=============

Each was run on the layouts of pd_spares and of pd_spares_pb and passed,
and each says what it leaves out (figures of pd_spares_pb):

====================================  ==========  ==================================================
Check                                 Layout      What it says of the spares
====================================  ==========  ==================================================
scripts/ci_place_checks.tcl           placed      132 unclocked clock pins of spare flops (tied
                                                  low) left out, func and shift
scripts/port_buffers_check.tcl        placed,     nothing: 288 data ports, PASS
                                      final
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

The self tests ran on the layouts of pd_spares_pb: ``make
selftest-place`` caught all eleven cases and ``make selftest-routed``
all eleven. The routed case setup_arc_shifted was first judged missed:
the view check failed on the fault, but its message now names the
driver model (``FAIL pins func_typ: view optimistic by 30.0 ps at
eth_rx_tdata[0] setup rise``) since the boundary buffers were merged,
and the case's pattern did not. The pattern now takes both forms. The
new cases of this change:

- spare_clock_open (ci_place_checks): the first spare flop's clock pin
  taken off its tie, an unclocked pin that no tie explains::

      FAIL check_setup: 1 unclocked register/latch pins besides tied spare flops

- spare_moved (spare check): the first spare flop moved ten sites and
  left PLACED::

      FAIL spare spare_00_flop_0 is not at its place: (14.88, 7.56) R0, listed at (10.08, 7.56) R0

- spare_cluster_removed (spare check): the first cluster whose loss
  leaves a register beyond the reach (spare_02) removed::

      FAIL core_clk: register u_reorder.g_slot\[11\].length_q\[3\]$_DFF_P_ lies 339.09 um from its nearest cluster, farther than 250.0 um

scripts/spare_table.py refuses a layout with no spare
(``FAIL no spare_* component``, on the final DEF of so_clean3) and one
with a spare not FIXED (``FAIL 1 spare cells not FIXED``, on a copy of
pd_spares's final DEF with one FIXED turned into PLACED by ``sed``).

6. Sign-off
===========

``signoff run signoff/jota_erb.toml --only
structure,equiv,rtl,crossings,clocks,constrained,electrical,slack,placement,gatesim
-j 4 --out build/signoff-spares`` on the final layout of pd_spares_pb::

    PASS  structure    7 of 7 items passed, 36 s
    PASS  placement    3 of 3 items passed, 38 s
    PASS  crossings    6 of 6 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 274 s
    PASS  slack        39 of 39 items passed, 276 s
    PASS  rtl          6 of 6 items passed, 627 s
    PASS  constrained  19 of 19 items passed, 701 s
    PASS  clocks       31 of 31 items passed, 701 s
    PASS  gatesim      24 of 24 items passed, 988 s
    figures: die_area_um2=6.2383e+06 core_area_um2=6.1525e+06 cell_area_um2=1.1389e+06 period_ns=8.333 setup_slack_ns=0.85437 hold_slack_ns=0.045842 timed_endpoints=54529
    SIGNOFF PARTIAL jota_erb (not signed off): 10 passed; not run: ...

The same ten groups passed on pd_spares (setup +0.748 ns, hold
+0.023 ns at the fast corner, from ``u_regs.commit_high[1]`` into the
transmit flow table's SRAM, a path that no spare touches; the tree and
the hold repair change with each run).

No check objected to the spares, so signoff/jota_erb.toml has no
[[allow]] for them. The items that could have:

- structure: ``0 unlisted constant outputs``, ``0 unlisted unread
  inputs``, ``0 unlisted undriven nets and pins``. The spare outputs
  have no net, and every spare input is on a tie's net.
- constrained: ``0 register clock pins have no clock`` in both modes and
  ``0 registers are clocked in no mode``. The command takes a clock pin
  tied to a constant as needing no clock, where OpenSTA's
  ``check_setup`` lists it as unclocked. scripts/ci_place_checks.tcl
  therefore leaves out exactly the spare clock pins on a tie's net
  (section 5).
- equiv and rtl compare outputs and macro pins, which no spare reaches.
- clocks: the spare flops are no tree's sinks.

The layout and deck groups, ``signoff run signoff/jota_erb.toml --only
grid,routing,antenna,macros,power,ir,parasitics,corners,drc,lvs -j 3
--out build/signoff-spares-layout``, on the same layout::

    PASS  grid         7 of 7 items passed, 101 s
    PASS  antenna      1 of 1 items passed, 111 s
    PASS  parasitics   3 of 3 items passed, 615 s
    PASS  corners      12 of 12 items passed, 617 s
    PASS  macros       11 of 11 items passed, 1349 s
    PASS  power        7 of 7 items passed, 1508 s
    PASS  drc          3 of 3 items passed, 1605 s
    PASS  routing      6 of 6 items passed, 1681 s
    PASS  lvs          11 of 11 items passed, 1904 s
    PASS  ir           2 of 2 items passed, 1935 s
    figures: wire_length_um=4.6552e+06 power_mw=42.532

The static drop is 2.59 mV (0.22%), and the workload's power 42.5 mW
(so_clean3: 42.8 mW).

The early run of CI (``make early``, on 5_scan_stitch.def) passed on
both runs: ``PASS exceptions 3 of 3``, ``PASS constrained 19 of 19``,
``PASS sdc 24 of 24``.

7. Not run
==========

- The groups lock, design, bench, coverage, mutants, size, frozen, sdc,
  exceptions, rebuilt, levels, goals, faults and record were not run on
  these layouts; sdc and exceptions ran only in the early runs. The
  whole run of release 1.1 judges them.
- ``make ci`` was not run as a whole. Its layout half ran target by
  target on pd_spares_pb (place, ci-place-checks, spare-check-placed,
  check-floorplan, selftest-place, equiv, early); its other half reads
  only the RTL and the bench, which this change leaves alone.
- No metal-only change has been made with the spares yet; the reach and
  the allowance of doc/plan.rst, section 8.2, rest on the Liberty tables
  and the platform's wire estimate, not on a routed change.
