.. ----------------------------------------------------------------------------
.. place_first.rst  First placement of the full netlist
.. ----------------------------------------------------------------------------

==========================================
Run record: first placement, full netlist
==========================================

1. Run
======

The RTL of ``rtl/files.f`` was synthesized at the slow corner and taken
through floorplan, scan swap, power grid and placement by ``make place``.
Timing is at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV and
3% of each period as setup uncertainty, on the flow's constraints, which
leave ``scan_en`` and ``test_mode`` free. The whole run took about one minute
of wall time on 8 threads.

2. Figures
==========

The table gives the figures of the run.

==============================  =====================================
Figure                          Value
==============================  =====================================
Cells after synthesis           47,442 (10,864 registers)
Cells after placement           57,049, of which 10 macros
Standard-cell area, synthesis   882,673 um2
Scan growth (estimate)          157,693 um2
Macro area                      1,391,562 um2
Die                             2453.76 x 2593.08 um, south-east
                                quarter cut out
L core area                     4,685,499 um2
Utilization, floorplan          51.9%
Utilization, placed             53.2%
Worst setup slack, core_clk     +0.853 ns
Worst setup slack, fab_clk      +3.531 ns
Worst setup slack, eth_rx_clk   +5.640 ns
Worst setup slack, eth_tx_clk   +3.759 ns
Worst setup slack, rio_clk      +4.527 ns
Worst recovery slack            +1.449 ns
Floorplan check                 79 checks, 0 failed
==============================  =====================================

The worst ends of each clock follow, from
``build/jota_erb/reports/4_place.paths.*.txt`` (required, arrival, slack in
ns).

core_clk, SRAM read data into its registers (clock-to-DOUT 6.90 ns)::

    u_window.u_bank2.read_data[15]$_DFF_P_/D (sg13g2_sdfrbpq_2)    7.750    6.898    0.853 (MET)
    u_window.u_bank1.read_data[17]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.750    6.897    0.853 (MET)
    u_window.u_bank1.read_data[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)    7.750    6.897    0.854 (MET)

fab_clk, scan enable into the register bank::

    u_regs.timer_config[20]$_DFFE_PP0P_/SCE (sg13g2_sdfrbpq_1)   15.708   12.177    3.531 (MET)
    u_regs.timer_config[26]$_DFFE_PP1P_/SCE (sg13g2_sdfrbpq_2)   15.747   11.997    3.750 (MET)
    u_regs.src_mac_lo[22]$_DFF_PP0_/SCE (sg13g2_sdfrbpq_1)   15.732   11.921    3.810 (MET)

eth_tx_clk, the output register of the Ethernet transmit port::

    u_eth_tx_out.data_q[21]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.023    8.264    3.759 (MET)
    u_eth_tx_out.data_q[18]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.024    8.233    3.792 (MET)
    u_eth_tx_out.data_q[33]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.020    8.215    3.804 (MET)

rio_clk, the output register of the RapidIO transmit port::

    u_rio_tx_out.data_q[26]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.078    7.550    4.527 (MET)
    u_rio_tx_out.data_q[13]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.083    7.539    4.544 (MET)
    u_rio_tx_out.data_q[0]$_DFFE_PP0P_/D (sg13g2_sdfrbpq_1)   12.078    7.531    4.547 (MET)

3. Failed attempts
==================

Two earlier runs of the same stages failed, and each decided a setting.

- With fab_clk at 16.667 ns the timer found no common period with core_clk
  at 8.333 ns (STA-1010) and timed their crossing wrongly. fab_clk is now
  16.666 ns, exactly twice core_clk and within the specification's period.
  Synthesis then met its estimate (0.06 ns to spare) where it had missed
  fab_clk by 1.79 ns.
- With ``test_mode`` timed as a core_clk input, its path through the reset
  multiplexers into every register's reset pin set the worst slack
  (-2.318 ns). The flow's constraints now cut ``test_mode``, which is
  constant in every mode.
- Metal5 straps over the standard-cell rows left rail stretches beside the
  notch without vias in all eight phases of the strap pattern (PDN-0178,
  PDN-0179). Metal5 now carries supply over the SRAMs only.

The table gives the placed slack before and after the first two changes.

==================  ===========  ==========
Figure              Before       After
==================  ===========  ==========
Worst setup slack   -2.318 ns    +0.853 ns
Setup TNS           -2149.3 ns   0.0 ns
==================  ===========  ==========

4. Not run
==========

Clock tree, hold repair, routing and extraction are not part of this run,
so the slacks rest on ideal clocks and placement estimates. The scan chains
are not stitched: each scan input takes its own register's output.
