.. ----------------------------------------------------------------------------
.. pd_grid_budget.rst  Power grid derived from its budget
.. ----------------------------------------------------------------------------

=========================================
Run record: power grid from its IR budget
=========================================

1. Starting point
=================

The grid of run freeze_ports had Metal1 rails, TopMetal1 straps 10 µm
wide with each net every 96 µm, a via stack as wide as the strap at every
crossing with a rail of its net (24 cuts on each of Via1 to Via4, 11 on
TopVia1), and Metal5 over the SRAMs. Its widths and pitch were not
derived from a budget. The whole sign-off run so_full5 read 0.04% (VDD)
and 0.06% (VSS) of static drop against the block specification's 3%, so
the grid used about a fiftieth of its budget, while its columns closed a
fifth of the vertical tracks. scripts/grid_tracks.tcl, on the grid
stage's database of freeze_ports::

    layer   direction       taken      total   share
    Metal2  vertical       363888    1647322   22.1%
    Metal3  horizontal  170909040 7902403200    2.2%
    Metal4  vertical       363888    1647322   22.1%
    Metal5  horizontal  341818080 7902403200    4.3%

The columns also stood where the wires of the two arms turn the notch's
corner (runs/pd_route_corner.rst).

2. Derivation and fix
=====================

doc/plan.rst, section 3, derives the grid from the power of so_full5
(42.3 mW at 1.2 V) and the current of each via stack in its IR solution
(largest 60.2 µA, largest TopMetal1 segment 209 µA): TopMetal1 straps
2 µm wide, each net every 192 µm and 96 µm from the other, the nearest
two 48 µm either side of x = W/2, stacks as wide as the strap (5 cuts on
each of Via1 to Via4, 1 TopVia1 cut). The design case sums to 6.1 mV
(0.51%). Metal5 over the standard cells has no job in it and stays with
the signals. ``make power-sources`` wrote the feed points of the new
straps into signoff/jota_erb.sources.toml.

3. Runs
=======

- The grid stage of run pd_corner_keepout and every run after it (the
  grid is the same in all of them). check_power_grid passes on both nets
  (PSM-0040); the 128 PDN-0110 warnings between Metal4 and Metal5 over the
  SRAMs are those of the earlier grid too.
- so_pd: ``signoff run signoff/jota_erb.toml --only
  routing,antenna,slack,electrical,ir,grid,clocks --out build/so_pd`` on
  the layout of pd_crossing_density. All seven groups passed.
- so_pd2: the same command (``--out build/so_pd2``) on the layout of
  pd_band_both_sides, the flow as committed. All seven groups passed::

      PASS  antenna      1 of 1 items passed, 137 s
      PASS  grid         7 of 7 items passed, 173 s
      PASS  electrical   19 of 19 items passed, 229 s
      PASS  slack        39 of 39 items passed, 230 s
      PASS  routing      6 of 6 items passed, 474 s
      PASS  clocks       31 of 31 items passed, 480 s
      PASS  ir           2 of 2 items passed, 925 s
      figures: wire_length_um=4.3143e+06 period_ns=8.333
        setup_slack_ns=0.69052 hold_slack_ns=0.078816

4. Figures
==========

The table compares the two grids: so_full5 on layout freeze_ports, so_pd
on pd_crossing_density and so_pd2 on pd_band_both_sides. Currents are the
largest of the static IR solution (``ir/NET.current.csv`` of each run), on
VDD.

==================================  ==============  ==============  ==============
Figure                              so_full5        so_pd           so_pd2
==================================  ==============  ==============  ==============
TopMetal1 strap width, pitch a net  10 µm, 96 µm    2 µm, 192 µm    2 µm, 192 µm
Feed points, VDD / VSS              481 / 494       234 / 234       234 / 234
Vertical tracks taken, Metal2/4     22.1%           2.4%            2.4%
Global-route resource (tracks)      2,764,245       3,067,819       3,067,819
Power, workload run                 42.3 mW         42.4 mW         43.3 mW
Static drop, VDD                    0.51 mV         3.89 mV         4.82 mV
                                    (0.04%)         (0.32%)         (0.40%)
Static drop, VSS                    0.73 mV         2.67 mV         2.08 mV
                                    (0.06%)         (0.22%)         (0.17%)
Largest via-stack current           60.2 µA         124.5 µA        159.0 µA
Largest TopMetal1 segment           209 µA          510 µA          576 µA
Largest Metal1 rail segment         55 µA           110 µA          136 µA
==================================  ==============  ==============  ==============

The worst VDD drop of so_pd and so_pd2 lies at the end of a rail piece
beside the transmit table's halo (x = 368 µm and 377 µm), fed from one
side over 183 µm, as the derivation's rail-end case expects. The largest
stack current of so_pd2 exceeds the design case (120 µA) by a third and
uses 8% of the Via1 to Via4 limit and 11% of TopVia1's.

5. Not checked here
===================

- DRC and LVS of the new grid: the kit's decks were not run on these
  layouts; so_full5 passed them on the earlier grid.
- TopMetal1 density. The technology LEF asks for at least 25% in a
  200 µm window. The straps cover about 2% of the area (the earlier grid
  about 21%). The kit's main deck, which sign-off runs, does not check
  density, and fill on TopMetal1 is left to the chip.
- Current density is not judged by sign-off. The largest currents above
  were read from the IR runs' current files against the technology LEF's
  DCCURRENTDENSITY, for the derivation only.
