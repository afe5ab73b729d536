.. ----------------------------------------------------------------------------
.. pd_table_passage.rst  Routing margin at the notch's corner on a new netlist
.. ----------------------------------------------------------------------------

===========================================================
Run record: routing margin at the notch corner, new netlist
===========================================================

1. Failing lines
================

The flow of run pd_band_both_sides ended global routing with overflow 0
on two placements (runs/pd_route_corner.rst), each after one track of
overflow at the first global route. The RTL with the transmit re-enable
rule (design review item O-1) gave a new netlist, and its first back-end
run (trial_o1, 8 threads) stopped at the route gate::

    Metal4   737774   167464   22.70%   0 / 1 / 1
    Tightest area (1065.6, 1353.6) (1094.4, 1382.4) um: 108% of what
    detailed routing can fill; 0.1% of the die is above 100%.
    global route: overflow 1, setup 0.804 ns, hold 0.099 ns

The route stage's congestion report names the gcell edge: vertical,
capacity 21, usage 22, at x = 1,209.6 µm, y = 1,648.8 µm, on nets of the
register bank's commit bus and the flow-table interface.

2. Diagnosis
============

The overflowing gcell lies 5 µm east of the receive table's east end
(x = 1,204.5 µm) at the table's height (y = 1,538.5 to 1,657.2 µm). Both
flow tables ended exactly at x = W/2 (1,202.88 µm), the line along which
the traffic between the notch's corner and the north arm runs north. At
the table's height, the vertical layers Metal2 and Metal4 were full
(14 to 15 of 15 tracks) from the table's end to about x = 1,260 µm,
while the rest of the passage between the table and the window column
(to x = 1,634 µm) ran at 58 to 70% on average. The wires hug the
table's corner, and one more net than the column holds takes it over.

Each fix was judged at the route gate on two placements: the flow's own
and one drawn with the placer's seed set to 2 (``PLACE_SEED=2``, a
variable that the placement stage now reads for such trials).

3. Fixes and runs
=================

- trial_o1b. Both flow tables end one channel (80 µm) west of x = W/2
  (flow/floorplan.tcl), so the traffic along x = W/2 passes the tables'
  ends with a channel to spare. Overflow 1 at the first global route and
  0 at the gate; tightest area 112%.
- trial_o1b_seed2. The same flow, seed 2: overflow 1 at the gate, now at
  the receive table's moved south-east corner (x = 1,123.2 µm,
  y = 1,533.6 µm). The map showed Metal2 and Metal4 full over
  x = 1,123 to 1,253 µm from y = 1,505 to 1,541 µm, at and just below the
  table's south edge, beside the cells of the corner band's top.
- trial_band_s0 and trial_band_s2. The corner band's density limit
  (flow/place.tcl) reaches up to the receive table's back, beside its
  east end. Overflow 1 at the gate with the flow's seed, horizontal, at
  x = 1,065 to 1,137 µm, y = 1,224 to 1,296 µm: below the inner corner,
  west of the notch wall, where the wires from the passage between the
  reorder column and the notch wall turn into the north arm. Seed 2:
  overflow 0 at the gate.
- trial_band2_s0 and trial_band2_s2. The band's limit also covers the
  turn below the corner: from one channel below H/2 and from two
  channels west of x = W/2. Overflow 0 at the first global route and at
  the gate on both placements; the tightest area fell from 108 to 115%
  to 103 to 105%. The detailed router then finished both with no marker
  and no antenna violation.

- clean1_route (final RTL, with the O-2 rule). The first clean-checkout
  run of ``make signoff`` stopped at the gate with overflow 1 after the
  repair (0 at the first global route), vertical, at x = 1,332 µm,
  y = 2,117 µm, among the retransmit tracker's descriptor registers,
  113% in the tightest area. The hot spot had moved away from the corner
  to the densest logic of the north arm.
- clean1_m2 and clean1_m2_s2. The route stage's Metal2 reserve for global
  routing falls from 0.4 to 0.3, as on Metal3 (flow/route.tcl). At 0.4,
  one track over on a vertical layer at one gcell or two came and went
  with each netlist and placement (trial_o1 to trial_band_s2 and
  clean1_route), while the detailed router finished every layout of
  this record and of runs/pd_route_corner.rst with no marker. Overflow 0
  at both global routes on both placements, with the flow's seed and
  seed 2.

- frozen_m2 and frozen_m2_s2. The first whole run of the final RTL from
  a clean checkout (so_clean2) failed its die-area goal and its IR check:
  the floorplan stage had sized the box anew from the grown netlist
  (2,419.20 µm wide), and the feed points no longer lay on the moved
  straps. The stage now keeps the outline frozen at RTL freeze
  (flow/settings.tcl, ``frozen_outline``), at 52.2% utilization. Overflow
  0 at both global routes on both placements.

4. Figures
==========

The table gives each run at the route gate (after the route stage's
repair), slow corner, flow parasitics.

====================  ==========  ===========  ========  =========  ================================
Run                   First GR    Gate         Setup     Hold       Tightest area
====================  ==========  ===========  ========  =========  ================================
trial_o1              1           1            +0.804    +0.099     108%, (1065.6, 1353.6)
trial_o1b             1           0            +0.535    +0.101     112%, (1094.4, 1252.8)
trial_o1b_seed2       1           1            +0.819    +0.096     112%, (1209.6, 1526.4)
trial_band_s0         0           1            +0.671    +0.099     110%, (1094.4, 1238.4)
trial_band_s2         1           0            +0.663    +0.097     114%, (1108.8, 1267.2)
trial_band2_s0        0           0            +0.812    +0.095     104%, (1166.4, 1540.8)
trial_band2_s2        0           0            +0.700    +0.081     105%, (1166.4, 1526.4)
clean1_route          0           1            +0.788    +0.099     113%, (1310.4, 2116.8)
clean1_m2             0           0            +0.777    +0.098     113%, (1324.8, 2116.8)
clean1_m2_s2          0           0            +0.806    +0.075     106%, (763.2, 1843.2)
frozen_m2             0           0            +0.279    +0.098     114%, (1296.0, 2116.8)
frozen_m2_s2          0           0            +0.859    +0.096     101%, (734.4, 1828.8)
====================  ==========  ===========  ========  =========  ================================

Setup and hold are in ns. The runs up to trial_band2_s2 have the netlist
of the RTL with the O-1 rule, the last five that of the final RTL (O-1
and O-2); the clean1 runs had a box sized anew from that netlist, the
frozen runs the frozen outline. The flow of frozen_m2 is the committed
one.

5. Not checked here
===================

- The sign-off groups were not run on these trial layouts. The closing
  run of the final RTL judges the committed flow.
