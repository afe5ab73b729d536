==========================================================================
Compact derivative: floorplan and trials
==========================================================================

Layout trials of level ``jota_erb_compact`` (release 2.2), each judged at
placement, at the tree stage and at global route with its congestion map
before the next. Every trial ran the stages of ``make LEVEL=jota_erb_compact``
at 8 threads from synthesis, with ``ROUTE_GLOBAL_ONLY=1`` for the route stage;
the outline (2,400.00 x 2,404.08 µm, notch 1,202.88 x 1,296.54 µm) and the
macro places of the plan (doc/plan.rst, section 11) hold in every trial.

Figures
=======

All figures are at the slow corner in functional mode with placement
parasitics (tree stage) or global-route parasitics (route stage).

=====  ===================  ========  ===========================  ===========  ==========  =============================
Trial  Change               Overflow  Where                        Setup (ns)   Hold (ns)   Read-port advance (ns)
=====  ===================  ========  ===========================  ===========  ==========  =============================
c0     first floorplan      1         under the receive table's    -0.042       +0.083      0.240, 0.353 (reorder),
                                      east end, Metal3/Metal5                               0.299 (window pair)
c1     band 1 west, feed    16        window channel's west        +0.192       +0.099      0.404, 0.373, 0.363
       by read slack                  mouth (2 tracks), transmit
                                      table's south-east corner
c2     window channel       1         receive table's south-west   +0.142       +0.099      0.352 (window pair),
       120 µm, band 3                 corner, Metal3/Metal5                                 0.352 (reorder pair)
       west and south
c3     band 4 west of the   1         transmit table's south-east  +0.164       +0.096      0.390, 0.384, 0.373
       tables                         corner, Metal3/Metal5
=====  ===================  ========  ===========================  ===========  ==========  =============================

Trial c0: the first floorplan
=============================

- Floorplan: cells 844,728 µm², scan growth 150,058 µm² (10,338 flops),
  macros 1,243,030 µm²; L core 4,128,054 µm², utilization 54.2% with the
  scan twins.
- Placement: worst setup -0.038 ns with ideal clocks, on the window read
  path (u_window.u_bank1.u_macro B_CLK to read_data[19]), as the plan's
  -0.09 ns with a balanced tree foretold.
- Tree: the feed nearest to 0.3 ns of mean advance was kept for each pair
  (release 2.1's rule). After repair the window pair's read registers
  read_data[0] to [3] of both macros stood at -0.029 ns: they sit at the
  channel's west end, and the tree hung them on a leaf of another branch
  (clkbuf_2_2_0 against clkbuf_2_3_0 for the feed), whose clock arrived
  1.474 ns against the pair's B_CLK at 1.491 ns, with 0.038 ns of
  common-path credit (only the root in common). The mean advance of
  0.297 ns hid them.
- Global route: overflow 1 (Metal3/Metal5, 23 of 22 tracks at
  x 950.4-957.6 µm, y 1,497.6-1,504.8 µm, under the receive table's east
  end), setup -0.042 ns on the same read registers.
- Decap-placement trial on c0's tree-stage database
  (scripts/decap_place_trial.tcl, design review C-2): 115,146 candidates
  (3,864.1 pF); the route stage's own placement kept 80,891 cells,
  2,700.0 pF, within the caps; the caps allow 3,042.3 pF, 12.7% over the
  budget. The outline was kept.

Trial c1: band at the passage, feed by read slack
=================================================

- The first density band (the passage between the arms) reaches two
  channels west of the receive table's east end, over c0's overflow.
- The tree stage judges each candidate feed by the pair's worst setup
  slack through its read port (read registers' D pins and the macros'
  read-side inputs), the highest within 0.45 ns of advance
  (flow/levels/jota_erb_compact.tcl, read_feed_choice). Kept: 0.404 and
  0.373 ns on the reorder macros, 0.363 ns on the window pair (worst
  read-port slack +0.225 ns before repair); worst setup after repair
  +0.20 ns.
- Global route: overflow 16. Up to 2 tracks over on Metal3/Metal5 over
  50 µm of the window channel's west mouth (x 1,713.6-1,728.0 µm,
  y 1,958.4-2,008.8 µm): with the pair against the east edge every wire of
  the channel leaves by its west end. One track under the transmit
  table's south-east corner (x 1,029.6-1,036.8 µm, y 1,944-1,965.6 µm).
  Setup +0.192 ns, hold +0.099 ns.

Trial c2: wider window channel, third band
==========================================

- The window pair's channel is 120 µm (window_channel); the north arm
  keeps 42 µm to spare.
- The third band reaches one channel west of the transmit table's east
  end and one channel below the table.
- Global route: overflow 1 (23 of 22 tracks at x 237.6-244.8 µm,
  y 1,533.6-1,540.8 µm, beside the receive table's south-west corner);
  both tables' west ends at 95-100% on the vertical layers. The channel
  mouth and the transmit table's corner are clear. Setup +0.142 ns, hold
  +0.099 ns. Advance 0.352 ns on both pairs (the reorder macros shared one
  feed).

Trial c3: band west of the tables
=================================

- A fourth band covers one channel west of the tables' west ends, from one
  channel below the receive table to one halo above the transmit table.
- Global route: overflow 1 again under the transmit table's south-east
  corner (26 of 25 tracks at x 1,029.6-1,036.8 µm, y 1,958.4-1,965.6 µm),
  inside the third band: the horizontal map shows the gap between the
  tables at 80-100% along the transmit table's east half, and the strip
  above the table, under the AHB pins, under 80%. The tables' west ends
  are clear. Setup +0.164 ns, hold +0.096 ns.
- Cause: the north arm is 197 µm shorter than jota_erb's, and the
  transmit table halfway between the receive table's back and the north
  edge leaves 271 µm between the tables (365 µm at jota_erb) for the
  flow-enable bank and the wires that pass east under the transmit table.
