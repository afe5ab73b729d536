.. ----------------------------------------------------------------------------
.. pd_route_corner.rst  Global-route overflow at the notch's corner
.. ----------------------------------------------------------------------------

=====================================================
Run record: global-route overflow at the notch corner
=====================================================

1. Failing lines
================

The route stage's gate (overflow 0, setup within 5% of the shortest
period) stopped every layout since the RTL freeze, and the back end went
on only under ROUTE_ACCEPT_MISS. Run freeze_ports, from its route log::

    Metal3   696798   154561   22.18%   5 / 0 / 174
    Metal5  1027950   172549   16.79%   2 / 0 / 189
    Total   2764245   593660   21.48%   7 / 7 / 445
    Tightest area (1166.4, 1353.6) (1195.2, 1382.4) um: 121% of what
    detailed routing can fill; 0.4% of the die is above 100%.
    global route: overflow 445, setup 0.532 ns, hold 0.100 ns

All runs below are judged at that gate, after the route stage's repair,
with 8 threads. The route stage now writes its congestion map
(``7_route_reports/congestion_map.csv``: capacity and usage of every
gcell on Metal2 to Metal5, blocked tracks counted as usage), and the
overflow of each layer in the map equals the router's table.

2. Diagnosis
============

The congestion map of freeze_ports puts 422 of the 445 tracks in one
band: x = 1,130 to 1,202 µm, y = 1,282 to 1,461 µm, between the notch's
inner corner (W/2 = 1,202.88 µm, H/2 = 1,296.54 µm) and the receive
table. There Metal3 and Metal5 ran 1 to 3 tracks over capacity in every
gcell, and both stopped at x = W/2. Three things met in that band:

- Two TopMetal1 via-stack columns, VDD at x = 1,138.6 to 1,148.6 µm and
  VSS at 1,186.6 to 1,196.6 µm, against the notch wall. Each 10 µm stack
  closes every vertical track on Metal2 and Metal4 (usage equals
  capacity in each column gcell), so 20 of the band's 72 µm had no
  vertical track, and the nets of the cells under a column could leave
  it only on Metal3.
- Cells at the placement target: 550 cells at 61% density in the band,
  against 40% over all rows.
- The crossing itself. Of the 1,283 nets with Metal3 or Metal5 routes in
  the band, 412 have every pin in it, 571 join it to the areas around it
  and 300 pass through; 21 of these join the south-west arm to the
  north-east quadrant.

scripts/grid_tracks.tcl measured the grid's share over the whole die:
the columns take 22.1% of the vertical track crossings on Metal2 and
Metal4 in the rows (doc/plan.rst, section 3.4). The via-stack size,
pitch and place were then derived from the power budget (doc/plan.rst,
section 3.3), and each later run judged its own map.

3. Runs
=======

- pd_corner_keepout. The derived grid: TopMetal1 straps 2 µm wide, each
  net every 192 µm, the nearest two 48 µm either side of x = W/2, stacks
  as wide as the strap. Also a partial blockage of 40% density over the
  band, set in the floorplan. Overflow 12. The global placer left the
  band at 20%, but the legalizer took the blockage as a hard one and
  emptied it; the cells moved east of x = W/2 (72% there), where the 12
  tracks overflowed. The blockage was dropped from the floorplan.
- pd_grid_budget. The grid alone: overflow 106, all within x = 1,145 to
  1,202 µm, y = 1,289 to 1,454 µm, with the band at 57%. The grid removed
  three quarters of the overflow; the band's own cells held the rest.
- pd_corner_density. The band's partial blockage now guides global
  placement only and goes before legalization: the band ended at 36%.
  Overflow 13, along x = W/2 and at the receive table's south-east
  corner. Metal3 and Metal5 were full in most gcells from x = 1,152 to
  1,224 µm across the band's height: the band is the only passage at
  x = W/2 between the north-east quadrant and the rest below the table,
  and 152 µm of it was not enough.
- pd_table_raised. The receive table three channels (240 µm) above the
  arm's floor. Overflow 0 at the first global route and 1 after the
  route stage's repair, on Metal5 at (763.2, 1,857.6) µm between the two
  flow tables, the tightest area since pd_corner_density.
- pd_table_gap. The transmit table five channels above the receive
  table's back halo, for a wider gap between the tables. Overflow 1, now
  at the mouth of the window channel between banks 2 and 3
  (1,663.2, 1,749.6 µm), where Metal3 and Metal5 were already full in
  freeze_ports. The tightest area stayed between the tables (109%).
  Setup at the gate fell to +0.151 ns. Dropped.
- pd_route_aim. The placer's routability aim at 90% of capacity: its own
  estimate stayed under the aim, no cell was swollen, and the layout was
  that of pd_table_gap. Dropped.
- pd_place_density. A placement target of 0.55 for the whole die:
  overflow 25, along the VDD column at x = 1,730.88 µm where it crosses
  the window channel between banks 2 and 3. Not analysed further;
  dropped.
- pd_crossing_density. The transmit table halfway between the receive
  table's back and the north edge again, the target at 0.62, and a
  second partial blockage over the gap between the tables, both guiding
  global placement only. Overflow 1 at the first global route
  (1,195.2, 1,519.2 µm, the receive table's south-east corner) and 0 at
  the gate.
- pd_crossing_seed. The same flow with the global placer's seed set to 2
  by hand for the trial (scan stitch, trees and route stage run into a
  scratch folder). Overflow 1 at the gate, on Metal2 and Metal4 in the
  gcell row across the receive table's south-east corner (x = 1,202.4 to
  1,252.8 µm, y = 1,533.6 µm). Wires that leave the corner band
  northward pass the table's east end there, and both vertical layers
  were full from x = W/2 to about 1,290 µm at the table's height, beside
  cells at 57% east of x = W/2.
- pd_band_both_sides. The corner band's partial blockage reaches one
  channel east of x = W/2 as well (the cells there fell from 57% to 37%).
  Overflow 1 at the first global route, again at the table's south-east
  corner (1,195.2, 1,533.6 µm), and 0 at the gate. This is the flow as
  committed.
- pd_band_seed. The flow of pd_band_both_sides with the placer's seed set
  to 2 by hand, as for pd_crossing_seed. Overflow 1 at the first global
  route (1,209.6, 1,533.6 µm) and 0 at the gate; the detailed router
  then finished with no marker and no antenna violation.

The route stage runs two global routes after its repair: the
incremental one that closes the repair, and a full one whose table the
gate reads and whose guides the detailed router follows. In
pd_crossing_density, pd_band_both_sides and pd_band_seed the log line
GRT-9010 printed before the full route, and one entry of
``congestion_repair.rpt``, name one gcell edge one track over at the
receive table's south-east corner; the full route's table and the
congestion map read 0. Which of the two routes wrote that report entry
was not established.

4. Figures
==========

The table gives each run at the route gate: overflow after the route
stage's repair, setup at the slow corner and hold over all corners, on
global-route parasitics.

======================  ========  =========  =========  ==============================
Run                     Overflow  Setup      Hold       Tightest area after repair
======================  ========  =========  =========  ==============================
freeze_ports            445       +0.532 ns  +0.100 ns  (1166.4, 1353.6), 121%
pd_corner_keepout       12        +0.725 ns  +0.099 ns  (1209.6, 1411.2), 116%
pd_grid_budget          106       +0.547 ns  +0.076 ns  (1166.4, 1324.8), 115%
pd_corner_density       13        +0.605 ns  +0.084 ns  (720.0, 1828.8), 117%
pd_table_raised         1         +0.610 ns  +0.099 ns  (316.8, 1368.0), 105%
pd_table_gap            1         +0.151 ns  +0.098 ns  (892.8, 1857.6), 109%
pd_place_density        25        +0.568 ns  +0.096 ns  (345.6, 1555.2), 107%
pd_crossing_density     0         +0.522 ns  +0.102 ns  (1080.0, 1238.4), 106%
pd_crossing_seed        1         +0.440 ns  +0.100 ns  (1252.8, 1526.4), 114%
pd_band_both_sides      0         +0.716 ns  +0.098 ns  (892.8, 1238.4), 107%
pd_band_seed            0         +0.670 ns  +0.099 ns  (1094.4, 1267.2), 113%
======================  ========  =========  =========  ==============================

The global-route resource grew from 2,764,245 to 3,067,819 tracks
(11%) with the narrower stacks. doc/figures/route_corner.png shows the
maps of freeze_ports, pd_band_both_sides and pd_band_seed around the
corner, made by scripts/congestion_picture.py from the route stage's
congestion maps.

5. Route gate
=============

Two placements of the committed flow, pd_band_both_sides and
pd_band_seed, end global routing with overflow 0, so ``make signoff``
runs the back end without ROUTE_ACCEPT_MISS and the gate stands as it
was: overflow 0, setup within 5% of the shortest period. A trial may
still set the variable by hand. The records of earlier runs
(runs/freeze.rst, runs/pd_routed.rst, runs/signoff.rst) keep the
variable where those runs used it.

6. Open and not checked here
============================

- The margin is thin. Both placements overflowed by one track at their
  first global route, at the receive table's south-east corner, and the
  route stage's repair closed it. After repair the tightest areas reach
  107% and 113% of what detailed routing can fill.
- The window channel between banks 2 and 3 runs full on Metal3 and
  Metal5 in every run (pd_table_gap overflowed at its mouth).
- pd_table_gap, pd_route_aim, pd_place_density, pd_crossing_seed and the
  trials were judged at the global route only; pd_crossing_density went
  on to GDS and its sign-off groups (so_pd) ran before the band was
  widened.
