=====================================================================
Jota-ERB implementation plan
=====================================================================

1. Design
=========

``jota_erb`` is one Ethernet-encapsulated RapidIO bridge port, placed flat
in IHP SG13G2 at 120 MHz. spec/jota_erb.rst specifies its function,
clocks, reset, ports, limits and targets. This plan adds what the
implementation needs beyond that: the floorplan, the power grid, the
clocking and scan structure, the timing margins that follow from the
port budgets and the SRAMs, and the flow's stages. Areas and counts
are those of the netlist at ``N_TRACK`` = 16 (spec/jota_erb.rst,
section 12). Figures marked as estimates rest on the targets, not on a
layout. Measured figures come from runs/.

2. Floorplan
============

2.1 Outline
-----------

The outline is an L. With a bounding box of W x H, the south-east
quarter (x >= W/2, y < H/2) is cut out of the die polygon for the
RapidIO PCS. The core is the die inset by 9.6 µm at the sides and two
rows (7.56 µm) at the top and bottom.

The outline is sized at 52% utilization of the standard cells after
scan insertion plus the macros. Scan insertion turns each flop into its
scan equivalent, for example ``sg13g2_dfrbpq_1`` (48.99 µm²) into
``sg13g2_sdfrbpq_1`` (63.50 µm²), and that growth is added before the
outline is sized. The table gives the areas of the netlist at
``N_TRACK`` = 16 that the floorplan of run pd_port_buffers was sized
from.

======================================  ==========  ============  =============
Item                                    Count       Each          Area
======================================  ==========  ============  =============
RM_IHPSG13_2P_512x32 (685.49 x 219.77)  8           0.1507 mm²    1.205 mm²
RM_IHPSG13_1P_256x64 (784.48 x 118.78)  2           0.0932 mm²    0.186 mm²
Standard cells after synthesis          44,782                    0.840 mm²
Scan growth                             10,451      14.5 µm²      0.152 mm²
Total                                                             2.384 mm²
======================================  ==========  ============  =============

At 52% the L's core needs 2.384 / 0.52 = 4.58 mm². A square box of that
core would be 2,498 µm a side. The north arm must hold a column of four
512x32 macros in two face-to-face pairs with their channels and halos,
plus a 120 µm strip of logic along the notch edge, which needs 2,588 µm
of height. H is therefore set by the column and W by the area:

- bounding box 2,405.76 x 2,593.08 µm, with edges on the site and row
  grids;
- L core area 4.593 mm², utilization 51.9% at the floorplan.

The outline is fixed at RTL freeze and entered then as a goal on the
die area. The floorplan stage keeps the frozen box (``frozen_outline``
in flow/settings.tcl) and prints the box that the current netlist would
size at 52%. The RTL of the transmit re-enable and RESYNC rules (design
review items O-1 and O-2) synthesizes to 46,050 cells and would size a
box 2,419.20 µm wide; in the frozen box its utilization at the
floorplan is 52.2%.

2.2 Quadrants and data flow
---------------------------

The transmit direction runs east to west along the north arm. RapidIO
packets enter at the notch's horizontal edge and frames leave at the
west edge, upper half. The receive direction runs west to east along
the west arm. Frames enter at the west edge, lower half, and packets
leave at the notch's vertical edge. The quadrants follow:

- North-east: the four retransmit-window SRAMs (``u_window``), the
  encapsulator, the tracker, the transmit arbiter and ``u_rio_rx_fifo``.
- South-west: the four reorder SRAMs (``u_reorder_ram``), the parser, the
  acknowledgment scheduler, the reorder tags and release, and
  ``u_rio_tx_fifo``.
- North-west: the two flow tables, ``u_txflow`` toward the north-east and
  ``u_rxflow`` toward the south-west, ``u_regs`` under the AHB-Lite pins,
  and ``u_eth_tx_fifo`` and ``u_eth_rx_fifo`` by the west edge.

The acknowledgment path crosses the corner of the L twice. The parser
(south-west) sends ACK and NAK events to the tracker (north-east), and
the scheduler sends control-frame requests to the arbiter. Both are
registered at each end, so each crossing gets a full core cycle.

2.3 Macros
----------

Macros are not rotated, only mirrored. Every signal pin of both SRAMs
lies on the south long edge in R0, so a macro faces north when mirrored
(MX). The memories of the window and the reorder buffer are placed in
face-to-face pairs, one R0 above one MX, across a channel of 80 µm that
carries their pin wiring. A hard blockage of 40 µm covers every other
side of each macro. No macro touches the notch's inner edges, where the
RapidIO pins lie, and rows are cut under the macros and their halos.

The macros are placed by script, by master and instance name:

- North-east: the window column against the east edge from the north
  edge down (R0, MX, R0, MX). Its height is
  4 x 219.77 + 2 x 80 + 40 = 1,039 µm, and it leaves a strip of at least
  120 µm along the notch edge for the RapidIO receive logic.
- South-west: the reorder column centred between the west edge and the
  notch, from the south edge up (MX, R0, MX, R0). This leaves strips on
  both sides, toward the Ethernet receive pins and toward the RapidIO
  transmit pins.
- North-west: both flow tables R0 (pins down), right-aligned two
  channels (160 µm) west of x = W/2, next to the north-east quadrant
  (one channel until release 1.2; see below). The receive
  table stands three
  channels (240 µm) above the west arm's floor, with its pins toward the
  parser. The transmit table stands halfway between the receive table's
  back halo and the north edge, toward the encapsulator, so that the
  register bank keeps the strip under the AHB-Lite pins.

The tables do not face each other. In the first back-end run they did,
and the channel between them carried their pin wiring and every wire
that passes the corner of the L: 1,793 of global-route overflow. A
table on the arm's floor narrowed the only crossing between the
south-west and the north arm. With both tables against the north-east
quadrant the west side of the north-west quadrant is one passage of
390 µm, and the overflow fell to 157, then to 7 in run pd_port_buffers
(runs/pd_floorplan_tables.rst, runs/pd_routed.rst). Holding ``u_regs``
to the strip under the AHB-Lite pins by a region raised it to 11,989 and
was dropped.

The band between the notch's inner corner and the receive table is the
passage at x = W/2 between the north-east quadrant and the rest of the
block below the table, and the wires between the two arms turn there.
With the table two channels up, Metal3 and Metal5 filled across that
band once the grid and the band's cells had been dealt with; at three
channels the global route closes with no overflow. Global placement
holds that band and the gap between the two tables near the rows' mean
cell density of 40%, since both filled to the placement target with
cells whose own nets took the routing tracks (runs/pd_route_corner.rst).
The band reaches from one channel below the inner corner to the receive
table's back, and from two channels west of x = W/2 to one east of it.
With the tables ending at x = W/2, the traffic running north along that
line filled both vertical layers beside the receive table's east end,
and the turn below the corner filled on a new netlist; the tables' end
one channel west and the wider band give both placements tried a
global route with no overflow and at most 105% in the tightest area
(runs/pd_table_passage.rst).

Release 2.0 moves both tables one channel further west. Repaired for
7.5 ns, the netlist filled Metal2 and Metal4 over the whole height of
the receive table's east halo again, and global route overflowed Metal4
by one track at the table's south-east corner in three of five trials
(runs/pd_grade133.rst, trials t0, t3 and t4), with the tightest area at
110 to 116%. Two channels short of x = W/2, the tables' west ends align
with the reorder column's. The density limit between the two tables
then reaches east to x = W/2, since the flow-enable bank had spread east
of their new ends (trial t5). With both, global route closes with no
overflow and 104 to 106% in the tightest area (trials t6 to t10).

Each SRAM's read data is registered by flops within about 50 µm of its
output pins, with no logic in between, in the macro's channel.

2.4 Pins
--------

Pins are placed by side, as the block specification (section 4) lists
them. Each group is centred on its stretch of edge at a 4.8 µm pitch,
60 µm clear of the corners, on Metal2 for the north edge and the
notch's horizontal edge and on Metal3 for the west edge and the notch's
vertical edge. The pins on both inner edges of the notch stand 0.3 µm
back from the edge, because the router takes the notch as an
obstruction and counted every pin that touched it as a violation (95 in
the first back-end run, 0 since). ``eth_tx_clk`` and ``eth_rx_clk`` sit at
the west end of the north edge, near their FIFOs. ``core_clk``,
``fab_clk`` and ``rio_clk`` sit within 20 µm of x = W/2, so that their
trunks run straight down to the notch's inner corner, the centre of the
L.

2.5 Boundary buffers
--------------------

Each data pin has one buffer of its own at the pin: every data input
(``scan_in``, ``scan_en``, ``test_mode`` and ``rst_n`` included) drives
exactly one ``sg13g2_buf_4``, and every data output (``scan_out``
included) is driven by exactly one. The clock ports keep their trees.
``ahb_htrans[0]``, which the block reads nowhere, has no net inside the
block and no buffer. flow/port_buffers.tcl places the buffers before
global placement, fixed and do-not-touch, and sets the nets between pin
and buffer do-not-touch, so that no placement, repair, scan or ECO step
moves, sizes or loads them. The scan stitch joins the chains to the
buffers' inner nets.

Why. The chip times the block through its Liberty view, which carries a
port net as one lumped capacitance on the pin. In release 1.0 the port
buffers came from ``buffer_ports`` after global placement, and the scan
stitch put its ``scan_in`` and ``scan_out`` buffers beside the first and
last register of each chain, where hold repair later made them delay cells.
The longest port net, ``scan_in[0]``, held 0.403 pF at the
slow corner in run so_clean3 (0.401 pF of it wire, to its scan buffer,
resized to a delay cell by hold repair, 2.4 mm from the pin, Manhattan).
A chip driver sees that net as resistance and capacitance, the
view as a lumped load, and the view was optimistic for hold by up to
136 ps. A short net makes the two the same.

Cell. ``sg13g2_buf_4`` has 3.46 fF of input capacitance and drives up to
1.2 pF (slow corner Liberty). Its 3.84 µm width with the legalizer's one
free site (0.48 µm) fits the 4.8 µm pin pitch of section 2.4, so the
buffers of a row of pins stand side by side in the first row under the
pins. One cell serves both directions: as an output driver it carries
the specification's 20 fF load and a chip wire of several hundred
micrometres within the slew limit, and the abstract's antenna and
capacitance figures are alike on every pin. ``sg13g2_buf_8`` (6.24 µm)
does not fit the pitch; ``sg13g2_buf_2`` (0.6 pF) leaves less for the
chip's wire.

Reach. The pins lie on the die edge; the rows start 7.56 µm (two rows)
inside the north and south edges and 9.6 µm inside the west and east
edges. On an edge that runs east to west, each buffer sits in the first
row under its pin: 0.5 + 7.56 + 1.89 = 9.95 µm from the pin's centre to
the buffer's. On an edge that runs north to south, pins at 4.8 µm meet
rows of 3.78 µm, so some rows hold two buffers side by side: up to
0.5 + 9.6 + 3.84 + 0.48 + 1.92 = 16.3 µm in x and 1.9 µm in y, 18.2 µm
in all. The bound, ``port_buffer_reach`` = 25 µm (Manhattan, centre to
centre), leaves room for a pin beside a blocked site. At that length a
Metal2 port net has about 63 Ω and 4.2 fF of wire (kit RC of the flow,
2.5 Ω/µm and 0.17 fF/µm), an RC product under 0.3 ps, so the lumped
and the distributed load give the same driver delay to well within the
view check's 10 ps bound.

Checks:

- scripts/port_buffers_check.tcl holds every data port to one buffer
  of the cell within the reach, fixed; ``make ci-place-checks`` runs it on
  the placed design and ``make port-buffers`` on the final one, with the
  largest port-net capacitance from the slow-corner SPEF. A placement
  with ``port_buf_ahb_hwdata_9`` moved 200 µm away is seen to fail
  (``make selftest-port-port_buffer_moved``).
- ``make view-check`` bounds the view with the constraints' driving cell
  on every data input as it bounds the bare arcs (10 ps optimistic,
  25 ps pessimistic), in both modes at every corner.

3. Power grid
=============

3.1 Structure
-------------

The grid has these parts:

- Metal1 rails along the standard-cell rows (3.78 µm pitch, 0.44 µm
  wide).
- TopMetal1 vertical straps, 2 µm wide, VDD and VSS each at a 192 µm
  pitch and 96 µm apart. The two straps nearest the notch's inner corner
  stand 48 µm either side of x = W/2. These straps are the block's
  supply pins.
- A via stack at every crossing of a strap with a rail of its net, as
  wide as the strap: five cuts on each of Via1 to Via4 and one TopVia1
  cut.
- Metal5 horizontal straps, 3 µm wide at a 16 µm pitch, across every
  SRAM. They join the macro's Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!``
  pins to the TopMetal1 straps. The pitch lies well under the shortest
  ``VDD!`` stretch of 39 µm, so every pin is reached.

Over the standard cells Metal5 carries signals only (section 3.5).
Sections 3.2 to 3.4 derive the straps and stacks from the budget.

3.2 Budget
----------

The block specification (section 13) allows a static drop of 3% per
rail, 36 mV at 1.2 V. The workload run of the whole sign-off run
so_full5 draws 42.3 mW at the typical corner, 35.2 mA on each net, of
which 0.7 mW goes to the SRAMs. Over the L's core of 4.593 mm² the mean
is 7.7 mA/mm².

The current is far from even. The static IR solution of so_full5, on
the earlier grid (10 µm straps, each net every 96 µm), gives the current
of every via stack. The table lists them.

==========================  ======================
Via-stack current, VDD      so_full5 (96 µm pitch)
==========================  ======================
Stacks                      4,708
Mean                        7.4 µA
99th percentile             34.3 µA
Largest                     60.2 µA
Largest TopMetal1 segment   209 µA
==========================  ======================

The derivation takes the largest of each, scaled to the new pitch, as
the design case: a stack feeds the rail over one pitch, so its current
grows with the pitch.

3.3 Derivation
--------------

The table gives each part of the path from a feed point to a cell at a
per-net pitch of 192 µm. Resistances and current limits are the kit's
(technology LEF): Metal1 0.135 Ω/sq and 1 mA/µm, TopMetal1 0.021 Ω/sq
and 15 mA/µm, 20 Ω and 0.4 mA per cut of Via1 to Via4, 4 Ω and 1.4 mA
per TopVia1 cut.

==============================  ===============  ============  =========  ================
Part                            Current          Resistance    Drop       Limit used
==============================  ===============  ============  =========  ================
TopMetal1 strap, 50 µm from a   420 µA           0.53 Ω        0.22 mV    1.4%
feed point (2 µm wide)          (2 x 209 µA)
Via stack, 5 cuts a layer,      120 µA           20 Ω          2.4 mV     6% (Via1-4),
1 TopVia1 cut                   (2 x 60.2 µA)                             9% (TopVia1)
Metal1 rail between two         120 µA over      59 Ω          0.88 mV    14%
stacks 192 µm apart             192 µm           (0.307 Ω/µm)
Metal1 rail end beyond the      119 µA over      58 Ω          3.5 mV     27%
last stack, up to 190 µm        190 µm
Sum, strap, stack, rail end                                    6.1 mV     0.51% of 1.2 V
==============================  ===============  ============  =========  ================

The strap's drop counts its whole current over the 50 µm to the nearer
feed point. A rail between two stacks carries an even load, I R / 8. A
row piece that ends at a macro's halo is fed from one side only, over
up to one pitch less the strap, I R / 2; west of the transmit table that
stretch is 183 µm. The sum stacks the largest figure of each part.

The sign-off IR run of the built grid (so_pd2, 43.3 mW, layout
pd_band_both_sides) measures 4.82 mV (0.40%) on VDD and 2.08 mV (0.17%)
on VSS. The worst VDD drop lies at x = 377 µm, y = 2,113 µm, at the end
of a rail piece beside the transmit table's halo. The run's largest
currents are 159 µA in a via stack (8% of the Via1 to Via4 limit, 11% of
TopVia1's), 576 µA in a TopMetal1 segment and 136 µA in a rail segment
(31% of its limit). The stack and strap currents exceed the design case
by up to a third, and the drop stays under the 6.1 mV sum. Each rail uses
under a seventh of its 3% budget.

The budget therefore leaves the widths and pitch free over a wide
range. Other bounds set them:

- Strap width. The chip's TopVia2 at each crossing needs 0.9 µm of cut
  and 0.5 µm of TopMetal1 enclosure on each side, 1.9 µm, and the stack's
  TopVia1 needs 0.42 + 2 x 0.59 = 1.6 µm. Every µm of width widens the
  stack, whose column closes the vertical tracks under it on Metal2 and
  Metal4. The straps are 2 µm wide. Under a 10 µm TopMetal2 strap of the
  chip, a 2 µm crossing still holds five TopVia2 cuts, 50 mA against the
  0.84 mA that a crossing feeds at most (two strap segments of 420 µA).
- Pitch. Every row piece needs a strap of each net over it. The shortest
  pieces, between the reorder column's halos and the west edge or the
  notch wall, are 209 µm long, so the pitch of a net stays under 207 µm.
  The drop grows with the pitch (the stack's in proportion, the rail's
  with its square). The pitch is 192 µm (400 sites), the two nets 96 µm
  apart.
- Stack size. Five cuts a layer fill the 2 µm strap; one cut of each
  layer would carry the current within the limits, with 84 Ω and
  10 mV. The stack's width is the strap's.

3.4 Tracks and the notch's corner
---------------------------------

Each stack column closes its width, plus spacing, to vertical wires on
Metal2 and Metal4 over the full height of the rows, and takes part of
the horizontal tracks of Metal3 and Metal5. scripts/grid_tracks.tcl
counts the tracks that supply shapes take within the rows, on the
database of the grid stage. The table compares the earlier grid (run
freeze_ports) with this one.

======================  ===========  ============  =============
Tracks taken            Direction    freeze_ports  This grid
======================  ===========  ============  =============
Metal2                  vertical     22.1%         2.4%
Metal3                  horizontal   2.2%          0.3%
Metal4                  vertical     22.1%         2.4%
Metal5                  horizontal   4.3%          0.5%
======================  ===========  ============  =============

The wires between the two arms turn at the notch's inner corner. On the
earlier grid a VSS column stood against the notch wall (x = 1,186.6 to
1,196.6 µm) and a VDD column 48 µm west of it, and 422 of the 445
overflowing tracks of run freeze_ports lay on or between them
(runs/pd_route_corner.rst). The straps are therefore placed from
x = W/2: the nearest two stand a quarter pitch either side of it, so
that no column stands against the notch wall, and the one column in the
80 µm band west of the corner takes about 2.6 µm of it.

3.5 Metal5 over the standard cells
----------------------------------

The architecture plan also had Metal5 horizontal straps across the
standard-cell area. The budget gives them no job:

- Metal5 runs parallel to the rails. A Metal5 strap reaches a rail only
  through a Metal1 to Metal5 stack of its own, which closes the same
  vertical tracks on Metal2 and Metal4 as a TopMetal1 stack. It adds no
  path to the rails that the TopMetal1 stacks do not give.
- Its one use would be to feed the rails between TopMetal1 stacks and at
  their ends. The rail drops at most 0.88 mV (0.07%) between stacks and
  3.5 mV (0.29%) at an end, against 36 mV.
- Current between feed points already spreads on TopMetal1, at a fifth
  of Metal5's sheet resistance (0.021 against 0.103 Ω/sq).

Metal5 over the standard cells is therefore left to signals, for which
it is the layer with the most global-route resource (1,080,907 of
3,067,819 in run pd_crossing_density). Straps there also stopped the grid
generator next to the notch (PDN-0179, runs/pd_metal5_grid.rst).

3.6 Feed points and static IR
-----------------------------

TopMetal2 belongs to the chip and the block draws nothing on it. For
static IR the chip is assumed to run TopMetal2 straps east to west, 10
µm wide, with one VDD and one VSS strap in every 100 µm of height, VDD
centred 25 µm and VSS 75 µm above each multiple of 100 µm from the
block's south edge (doc/integration.rst, section 4). The block is fed
only where those straps cross its TopMetal1 pins of the same net: 234
points of each net. A project script lists these crossings, and the
sign-off IR run uses exactly those as its sources.

The block's 3% per rail is its own share of the chip's IR budget. The
drop of the chip's TopMetal2 grid down to the crossings adds to it and
is the chip's. The sign-off IR run so_pd2 measures 0.40% on VDD and 0.17%
on VSS from these feed points (section 3.3).

3.7 Decoupling capacitance
--------------------------

Decap cells between VDD and VSS supply the charge that the block draws
at each core_clk edge faster than the chip's grid can bring it. The
budget follows from that charge and an allowed local droop.

The workload run of so_clean3 draws 42.8 mW at the typical corner. At
1.2 V and 120 MHz that is 297 pC a cycle. The clock trees (13.2 mW) and
the registers (27.8 mW) take 96% of it, 285 pC, and they switch within
about 2 ns of the edge: the core_clk insertion is 1.694 ns at the slow
corner, and a register's clock-to-output follows. The chip's grid
delivers the mean current, 35.6 mA, over those 2 ns too, which is
71 pC. The rest, 214 pC, comes from capacitance on the block's rails.

The slow corner is characterized at 1.08 V, 10% under nominal, so every
drop at a cell must stay within 120 mV. The specification gives the
static drop 3% (36 mV). The plan gives the local droop of one edge the
rest, 84 mV (7%). The chip's own supply variation at the TopMetal2 feed
points is the chip's, as in section 3.6.

The block's own nodes add capacitance. A node that keeps its value is
held at VDD or VSS by its driver, and about half of its capacitance then
lies between the rails. The table gives the figures, all at the typical
corner.

===================================  ===========  ==========================================
Figure                               Value        Source
===================================  ===========  ==========================================
Charge at each edge, from the rails  214 pC       so_clean3 power, as above
Capacitance for 84 mV                2.54 nF      214 pC / 84 mV
Wire capacitance                     673.5 pF     so_clean3 (sign-off parasitics, typical)
Input pin capacitance                499.5 pF     scripts/pin_capacitance.tcl on so_clean3
Switched capacitance a cycle         46.8 pF      so_clean3 switching power, 8.09 mW
Own capacitance between the rails    0.56 nF      half of (673.5 + 499.5 - 46.8) pF
Decap budget                         2.0 nF       2.54 - 0.56 nF, rounded up
===================================  ===========  ==========================================

The own capacitance is an estimate. The SRAMs' internal capacitance and
the n-well junctions are not counted, and both add margin.

At 133 MHz the budget is derived again from release 2.0's workload runs
(typical corner): 42.56 mW at 120 MHz (run so_r20) and 46.88 mW at
133 MHz (run so_r20_133). The charge a cycle barely moves, since the
same work is done each cycle; the chip's grid brings more of it within
the 2 ns after the edge, because its mean current rises with the clock.

===================================  ==========  ==========
Figure                               120 MHz     133 MHz
===================================  ==========  ==========
Charge a cycle, P / (1.2 V x f)      295.6 pC    293.0 pC
Trees and registers (96%)            283.8 pC    281.3 pC
Mean current x 2 ns, from the grid   70.9 pC     78.1 pC
Charge from the block's rails        212.9 pC    203.2 pC
Capacitance for 84 mV                2.53 nF     2.42 nF
Less the own capacitance             1.97 nF     1.86 nF
===================================  ==========  ==========

The 2.0 nF budget covers both grades; the 133 MHz grade needs less. The
core_clk insertion of release 2.0, 1.607 ns at the slow corner (own
clock report of ``make signoff`` at c583a53), keeps the 2 ns window.
Release 2.0's route stage placed 60,665 decap cells, 2,000.0 pF.

The kit gives no capacitance for its decap cells. scripts/decap_capacitance.sh
finds it from the kit's cell netlist (sg13g2_stdcell.spice) and MOS
models (cornerMOSlv.lib), as the small-signal capacitance between VDD
and VSS at 120 MHz. The table gives its results (run at commit 93ba341).

===============  =========  =====================  ==================
Cell             Area       Typical, 1.2 V, 25 C   Slow, 1.08 V, 125 C
===============  =========  =====================  ==================
sg13g2_decap_8   12.70 µm²  35.5 fF                33.8 fF
sg13g2_decap_4   7.26 µm²   17.9 fF                17.1 fF
===============  =========  =====================  ==================

The budget takes the typical figures: 2.0 nF is about 56,300 decap_8,
or 715,000 µm². The route stage places it before detailed routing, in
this order:

1. At each SRAM's pin edge, where the periphery's VDD! pins end: the 100
   decap_8 nearest those pin ends, within 20 µm of the edge (35.5 pF a
   macro). The macros draw 0.7 mW, 1.7% of the block, and 3.3 pF a
   macro would cover their share. The rest is margin for their read and
   write currents, which the Liberty power model averages.
2. The rest by the grid's IR drop, worst first. The IR map ranks every
   gap that a decap fits. Its drop follows the current density, so the
   decaps go first beside the clock buffers and the densest registers.
   The map only ranks: it takes the tool's default activity and feeds
   the grid over all its straps, where the sign-off IR check takes the
   workload and the chip's feed points.

Run decap_route placed 51,659 decap_8 and 9,277 decap_4, 2,000 pF on
723,435 µm² (runs/pd_decap.rst). That takes 60,936 of the 125,195
places where a decap fits, so the decaps spread over the whole core:
every clock buffer has one within the 30 µm square around it. The
ranking decides mainly which areas keep their gaps for plain fill.

Every 50 µm square keeps at least a quarter of its decap room free, so
that the ECO's hold and setup cells find sites beside their loads.
Plain fill takes the gaps left after the ECO.

Placed before detailed routing, the decaps are obstructions that the
router works round, so their Metal1 keeps rule M1.b by construction.
Decaps put into the rows after routing were also clean on release 1.0's
layout, but only because the router left no Metal1 in the gaps, which
no stage checks (runs/pd_decap.rst).

4. Clocking and scan
====================

4.1 Clock trees
---------------

Each clock has its own tree. The table gives the targets at the slow
corner. Run pd_port_buffers measured 0.226 ns of skew and 1.651 ns of
insertion on core_clk, and 0.089 ns between the core_clk and fab_clk
insertions (section 7).

============  =========  ==========  ===================================
Clock         Skew       Insertion   Note
============  =========  ==========  ===================================
core_clk      0.6 ns     3.0 ns      the largest tree, with most of the
                                     10,451 flops and all ten macros
fab_clk       0.6 ns     2.7 ns      within 0.3 ns of core_clk
eth_rx_clk    0.6 ns     2.7 ns
eth_tx_clk    0.6 ns     2.7 ns
rio_clk       0.6 ns     2.7 ns
============  =========  ==========  ===================================

core_clk and fab_clk are edge-aligned at the ports and timed as one
synchronous pair, so their insertions are held within 0.3 ns of each
other. The trunks of core_clk, fab_clk and rio_clk start near x = W/2
and run to the centre of the L. From there the farthest sinks lie about
1.2 mm away in x and 1.3 mm in y, in the north-east and south-west
corners.

Read-port clocks. At 7.5 ns the 512x32 macro's read path leaves no
margin with a balanced tree (section 5.1). Each macro's read-port clock
pin (B_CLK) is scheduled about 0.3 ns ahead of its read registers,
from an earlier tap of the registers' own branch, so that the shared
part of both clock paths earns its reconvergence credit. The tree
hangs the two macros of a facing pair on one leaf of their own, which
joins the registers' branch only near the root; the tree stage moves
the pair's two B_CLK pins. Its candidates are the nets one to three
buffer levels above the leaf that clocks most of the pair's read
registers, each taken directly or through one new buffer
(``sg13g2_buf_1`` to ``_8``) beside the pair, with no tap over the
fanout limit of 8. Each candidate is applied and measured at the slow
corner with placement parasitics; the one nearest 0.3 ns is kept
(flow/cts.tcl; runs/pd_grade133.rst, trials t1 to t12). A_CLK, the
write port, stays on its leaf: its address, data and mask have several
nanoseconds of setup to spare. The skew target of 0.6 ns holds with
the B_CLK pins counted, since scripts/clock_report.tcl takes every
macro clock pin as a sink. The advance is measured again after the
tree stage's repair and on global routes, and either stage fails when
a pair falls under 0.20 ns.

Clock gates are ``sg13g2_slgcp_1`` with their test enable on ``scan_en``.
They gate FIFO storage, the descriptor and slot tag registers, the
statistics and the register banks. Each gate is a node of its clock's
tree: the place stage moves it to the centroid of the clock pins that
it drives after global placement, and the tree builder places it again
with its subtree, balanced through the gate against the free branches.
The builder picks its own cells from ``sg13g2_buf_1`` to ``_16``, since
no forced cell list, root cell, slew aim or cluster size gave a tree
that was better in both power and skew (runs/pd_power_tree.rst).

4.2 Clock crossings
-------------------

Crossings between the asynchronous clocks and core_clk pass only through
the four asynchronous FIFOs and through two-flop synchronizers of single
control bits. Each such path is bounded by a maximum delay of the
smaller period of the pair, without clock latency, and is excluded from
hold: 8.333 ns at 120 MHz and 7.5 ns at 133 MHz for a pair with
core_clk, 12.8 ns between the 78.125 MHz clocks and fab_clk. The mode
constraints compute each bound from the clocks' periods, and the
grade's periods stand in one place, the sign-off configuration's mode
vars (design review G-4). No path ends on a synchronizer's second stage
from another domain, and no logic lies between the two stages.

Paths between fab_clk and core_clk are timed as single-cycle paths of
one core period, with no multicycle exception. The worst case is a
core_clk launch at the edge halfway through a fab_clk period, captured
at the next fab_clk edge one core period later (8.333 ns at 120 MHz,
7.5 ns at 133 MHz).

4.3 Scan
--------

Every flop becomes a scan flop after the floorplan. The chains are
stitched after a first global placement, by clock domain with the
largest domain first and in Hilbert order of location within a domain,
into 12 chains within 10% of each other in length. With the 10,451
flops at ``N_TRACK`` = 16 a chain holds 870 or 871. A synchronizer's
second stage always follows its first, so no chain ends on a first
stage. The spare flops (section 8) stay off the chains.

In ``shift`` one 40 ns test clock drives all five trees, whose
insertions differ by up to 1.5 ns. A lockup latch (``sg13g2_dllrq_1``,
clocked by the launching flop's clock and transparent while it is low)
sits at every passage between two trees, in either direction. The
stitch comes before the trees are built, so the order of their
insertions is not known then, and at 40 ns a latch costs no setup. The
stitch of run pd_routed placed 4 latches.

In ``func`` the scan ports keep the north edge's budgets (9.2 ns in,
8.3 ns out on core_clk), which leave a ``scan_out`` path 0.033 ns.
They are bounded instead by the 40 ns test cycle, with
``set_max_delay 40.0 -ignore_clock_latency`` from ``scan_in`` and to
``scan_out``, and their hold checks stay. A false path there would also
remove the bound of the asynchronous crossings that a chain passes
through its lockup latches (runs/pd_scan_constraints.rst).

5. Timing margins
=================

The block has two grades: the specification's 120 MHz (core_clk
8.333 ns, fab_clk 16.666 ns) and 133 MHz (7.5 ns and 15.0 ns, still
1:2 and edge-aligned). Every other clock, port budget and target is the
same at both. The layout aims at 133 MHz, so this section derives the
margins at both grades and names the binding one. Uncertainty is 3% of
each period: 0.25 and 0.5 ns at 120 MHz, 0.225 and 0.45 ns at 133 MHz.
Measured figures are those of release 2.0's layout with sign-off's
parasitics (runs/r20_paths_133.txt and runs/r20_paths_120.txt, written
by scripts/grade_paths.tcl from run so_r20_133's slow-corner SPEF).

5.1 SRAM read paths
-------------------

The kit's Liberty gives a clock-to-output delay at the slow corner of
6.56 to 6.86 ns for the 512x32 macro and 5.15 to 5.46 ns for the 256x64
macro. Each read register is a scan flop within about 50 µm of its
macro's output pins, with no logic between (section 2.3).

At 120 MHz the first placement, with ideal clocks, measured +0.85 ns on
the 512x32 read paths (runs/place_first.rst), and a tree that clocks the
macro no later than its read registers keeps about that.

At 133 MHz the 512x32 read path binds. The design case: 6.62 ns of
clock-to-B_DOUT at 0.1 ns of clock slew and about 10 fF on B_DOUT,
6.95 ns with 5% OCV; the scan flop's setup of 0.32 ns and 0.225 ns of
uncertainty leave +0.003 ns with a balanced tree, and -0.017 ns at
0.2 ns of clock slew (design review G-1). Each macro's read-port clock
pin (B_CLK) is therefore fed about 0.3 ns ahead of its read registers
(section 4.1).

The margin from the extracted layout, worst read path of each macro at
the slow corner in functional mode:

==============================  ======================  ======================
Item                            120 MHz                 133 MHz
==============================  ======================  ======================
B_CLK slew                      0.050 to 0.179 ns       the same
Load on B_DOUT (extracted)      3 to 6 fF               the same
Clock-to-B_DOUT, 5% late        6.907 to 6.948 ns       the same
Read register setup             0.315 to 0.324 ns       the same
B_CLK ahead of the registers    0.20 to 0.33 ns         the same
Reconvergence credit            0.033 to 0.097 ns       the same
Worst read slack                +0.914 ns               +0.106 ns
Best read slack                 +1.011 ns               +0.203 ns
==============================  ======================  ======================

The figures above are release 2.0's (runs so_r20 and so_r20_133). In
release 2.1 (runs so_r21 and so_r21_133; scripts/grade_paths.tcl,
runs/r21_paths_120.txt and runs/r21_paths_133.txt) every pair's B_CLK
sits 0.347 to 0.410 ns ahead of its read registers, window banks 2 and
3 included, and the read slack is +1.074 to +1.177 ns at 120 MHz and
+0.266 to +0.369 ns at 133 MHz. The text below describes release 2.0's
feeds.

Four pairs of macros take three kinds of feed: a new sg13g2_buf_8 (two
pairs, 0.050 to 0.055 ns of slew at B_CLK), a new sg13g2_buf_1 on a tap
three levels up (0.164 ns), and a tap one level up taken directly
(0.179 ns). The macro's delay is 6.907 ns at the sharp slews and 6.94 to
6.95 ns at the others, about the design case's 6.95 ns at 0.1 ns and
10 fF. The advance is not all margin: the clock paths of B_CLK and of
its registers part at a buffer one to three levels up, and below it
each takes 5% OCV on its own delay, so an advance of 0.25 ns yields
about 0.10 ns on the worst path. Reorder bank 3's read registers hang
on another branch than those of its partner, whose branch the pair's
feed taps, so its two clock paths share only the root (0.033 ns of
reconvergence credit). Without the advance the period would be about
7.6 ns.

The read port's address and enable keep several nanoseconds of setup,
and their hold into the macro becomes easier by the advance. The
256x64 flow tables keep about 1.6 ns at 133 MHz (5.46 ns late of 7.5 ns).

The macros' input hold times at the fast corner reach 0.64 ns, and at
the slow corner 1.38 ns with slow clock slews. Hold buffers on address,
data, mask and enable pins meet them. The kit ships the SRAMs' fast
view at -55 C, not -40 C, so the fast corner combines the -40 C cells
with the -55 C macros. Their delays differ by a few percent, toward the
safe side for hold into the macro.

5.2 Stream ports
----------------

The port budgets count from the clock edge at the pin, so the tree's
insertion adds to every output path and helps every input's setup. The
table derives the margins at the slow corner with 0.4 ns clock-to-output
and 0.8 ns for the output buffer and wire beside the insertion (up to
1.6 ns in release 2.0, against the targets of 2.7 and 3.0 ns).

=====================  =======================  ==============  ==============  =============
Interface              Period                   Output needs    Output allows   Margin
=====================  =======================  ==============  ==============  =============
Ethernet               12.8 ns (both grades)    3.9 ns          6.62 ns         2.7 ns
RapidIO                12.8 ns (both grades)    3.9 ns          7.92 ns         4.0 ns
AHB-Lite, irq          16.666 ns (120 MHz)      3.9 ns          7.87 ns         4.0 ns
AHB-Lite, irq          15.0 ns (133 MHz)        3.9 ns          6.25 ns         2.35 ns
=====================  =======================  ==============  ==============  =============

Output hold is safe, because an output changes no earlier than the
insertion plus clock-to-output after the edge, far more than 0.3 ns.

Input hold sets the input padding. Data may change 0.4 ns after the
edge at the pin, while the capturing flop's clock arrives after the
insertion. Each input path therefore needs a minimum delay of the
insertion less 0.35 ns (0.4 ns of hold less 0.05 ns of uncertainty).
Hold does not depend on the period, so the padding serves both grades.

The padding is then charged to input setup. An Ethernet input arrives at
5.8 ns plus its padding and the skid buffer's logic takes about 0.5 ns,
against a capture at 12.8 ns plus the insertion less 0.38 ns of
uncertainty and the flop's setup: about 6 ns of margin. RapidIO inputs
have more. Measured worst setup on the 78.125 MHz clocks: +4.48 ns
(eth_tx_clk), at both grades.

5.3 AHB-Lite address phase
--------------------------

``ahb_hrdata``, ``ahb_hreadyout`` and ``ahb_hresp`` are loaded at the end of
the address phase from that phase's inputs, and the registers stay zero
wait state at both grades. The decode and read multiplexer must fit
between the input's arrival with its hold padding and the next fab_clk
edge with the tree's insertion. With fab_clk's insertion of about
1.5 ns and about 1.1 ns of hold padding, at the slow corner:

- 120 MHz: 16.666 + 1.5 - 0.5 - 0.32 - 9.2 - 1.1 = 7.0 ns;
- 133 MHz: 15.0 + 1.5 - 0.45 - 0.32 - 9.2 - 1.1 = 5.4 ns, about 4.9 ns
  after 5% OCV on the clock and data paths.

That is some 13 gate levels at the slow corner at 133 MHz. Release
1.2's layout met it by +0.124 ns at 133 MHz (run pd_grade133_r12), with
the decode placed for 16.666 ns. Placed and repaired for 15.0 ns,
release 2.0's worst fab_clk path, ``ahb_haddr`` to the table-access
register ``u_regs.table_flow``, has +1.090 ns at 133 MHz and +2.706 ns
at 120 MHz. The AHB-Lite budgets stay 9.2 ns in and 8.3 ns out, so the
block keeps the same neighbours at either grade.

5.4 Clock crossings
-------------------

The crossings' bounds follow the smaller period of each pair (section
4.2): 8.333 ns or 7.5 ns with core_clk, 12.8 ns between the 78.125 MHz
clocks and fab_clk. The Gray pointers of the four FIFOs are the bits
whose skew the bound holds: at 133 MHz a bound typed for 120 MHz would
let the write pointer of ``u_eth_tx_fifo`` or ``u_rio_tx_fifo`` skew by
more than one 7.5 ns source period (design review G-4). Both grades'
SDC views are compared line by line (scripts/sdc_grades.py): they
differ only in the two periods, the two setup uncertainties, the six
core_clk crossing bounds and the reset bound. core_clk to fab_clk
paths are single-cycle paths of one core period at either grade.

5.5 Reset
---------

Each synchronizer's output is a flop of its own domain, so the release
is timed as an ordinary recovery and removal check within the domain.
``rst_n`` itself reaches only the synchronizers' asynchronous inputs and,
in ``test_mode``, the bypass multiplexers. It is bounded by one core
period. Its minimum length is four fab_clk cycles at each grade,
66.7 ns at 120 MHz and 60 ns at 133 MHz; the specification, section 3.2,
derives that the 78.125 MHz domains need no clock edge while ``rst_n``
is low (design review G-3).

5.6 Why 133 MHz
---------------

The binding path at 133 MHz is the 512x32 read path; the next are
logic paths of one core cycle (u_rxparse, u_retx, u_encap), with 261
core_clk endpoints under 0.5 ns of slack. A faster grade would need:

- at 7.14 ns (140 MHz), about 0.36 ns more advance on every 512x32
  read path, some 0.7 ns in all, which would pass the skew target of
  0.6 ns within core_clk once the macro pins count;
- on fab_clk at 14.28 ns, an address phase of about 4.2 ns after OCV;
- the logic paths of one core cycle, at 0.36 ns less each, logic depth
  taken out of the RTL.

133 MHz is the fastest grade that the read path meets by the clock
schedule alone, within the skew target, with the RTL of release 1.2.

6. Flow
=======

The RTL is SystemVerilog. The flow is synthesis at the slow corner with
the SRAM views, then the team's own Tcl stages, each saving a database
and restarting from the stage whose inputs changed (by content). Every
stage aims at the 133 MHz grade (core_clk 7.5 ns, fab_clk 15.0 ns,
flow/grade.tcl); the one layout is signed off at both grades.

1. Floorplan: the L-shaped die, rows and tracks, pins by side, macros by
   quadrant.
2. Power grid: rails, Metal5 straps, macro connections, TopMetal1 pins.
3. Scan swap: every flop to its scan equivalent.
4. Placement: boundary buffers fixed at the pins (section 2.5), spare
   clusters (section 8), global placement with density bands at the
   crossings, each clock gate moved to its group's centre (section
   10.5), repair of slew and capacitance, detailed placement.
5. Scan stitch: 12 chains by domain and location, with lockup latches,
   from the buffers at the ``scan_in`` pins to those at the ``scan_out``
   pins.
6. Clock trees: the five trees to the targets of section 4.1, each
   clock gate a node, with the read-port clock feeds of the 512x32
   macros; the stage fails under 0.20 ns of read-clock advance.
7. Repair: setup and hold at the slow, typical and fast corners in both
   modes.
8. Global routing, decaps (sections 3.7 and 10.6), detailed routing on Metal1 to
   Metal5.
9. ECO repair if needed, plain fill and final views: GDS, LEF, Liberty,
   netlist, SPEF and SDC.

Repair uses all three corners. Setup is judged at the slow corner with
5% OCV and 3% of the period as uncertainty, and hold at all three with
50 ps, in both modes. Beside the sign-off command, the project's own
scripts measure skew and insertion per domain, the hold-buffer share,
utilization over the L and the chain lengths.

7. Status
=========

Release 2.1 is built at commit 28449cc and signed off from a clean
checkout at both grades: runs so_r21 (jota_erb, 120 MHz) and so_r21_133
(jota_erb_133, 133 MHz) on one netlist, DEF and GDS
(runs/release21.rst). The table gives its figures against the targets
of this plan. "signoff" is the sign-off command's check, "own" the
project's scripts in ``make signoff`` at 28449cc. Release 2.0's figures
stand in runs/release20.rst.

================================  ====================  ==========================  ==============
Figure                            Target                Measured                    Source
================================  ====================  ==========================  ==============
Power, workload, 120 MHz          at most 36.0 mW       16.16 mW                    signoff
Power, workload, 133 MHz          at most 39.8 mW       17.45 mW                    signoff
Setup WNS, slow, func, 120 MHz    >= 0                  +1.074 ns                   signoff
Setup WNS, slow, func, 133 MHz    >= 0                  +0.266 ns                   signoff
512x32 read paths, 133 MHz        >= 0                  +0.266 to +0.369 ns         own (5.1)
Read-clock advance, each pair     at least 0.20 ns      0.347 to 0.410 ns routed    own (4.1)
Hold WNS, all corners and modes   >= 0                  +0.063 ns (both grades)     signoff
Hold WNS, typical                 >= 0                  +0.150 ns (both grades)     signoff
Hold buffers                      under 8% of cells     999 cells, 1.19% (0.69%     own
                                                        after the first tree)
Skew, core_clk, slow, macro pins  0.6 ns                0.473 ns                    own
Insertion, core_clk, slow         3.0 ns                1.923 ns                    own
core_clk to fab_clk insertion     within 0.3 ns         0.136 ns                    own
Scan chains                       12 within 10%         12 of 872 to 873 flops,     own
                                                        all 12 flushed
Utilization, floorplan            52%                   52.1%                       flow
Boundary buffers (section 2.5)    within 25 µm          288, at most 12.91 µm       own
Decaps (section 10.6)             2.7 nF                2,700 pF                    flow
Spare reach (section 8)           250 µm                229.17 µm, none in use      own
Global-route overflow             0                     0                           flow
Router and antenna violations     0                     0 and 0                     signoff
Static IR, VDD / VSS, 120 MHz     3%                    0.27% / 0.11%               signoff
Static IR, VDD / VSS, 133 MHz     3%                    0.29% / 0.12%               signoff
================================  ====================  ==========================  ==============

The fast corner combines -40 C cells with the SRAMs' -55 C view
(section 5.1), so the fast-corner hold into and out of the macros rests
on that mix.

8. Spare cells
==============

8.1 What a change needs
-----------------------

Release 1.0 has no spare cells, so every later change of function needs
new base layers. Release 1.1 places spare clusters over the standard-cell
rows, so that a fix of the kind most often found late can be made in the
metal layers alone. Such a fix changes the next state of one register bit
(a missed condition, a wrong enable) or adds a bit of state (a sticky
flag, a two-flop synchronizer on a crossing that needs one). It needs two
registers of the register's own clock, up to three gates of logic and a
driver for the wire back to the register. Each cluster therefore holds
one cell of every common function, two scan flops with reset and two
buffers:

==================  =====  ===========================================
Cell                Count  Use in a change
==================  =====  ===========================================
sg13g2_sdfrbpq_1    2      a register bit, or a two-flop synchronizer
sg13g2_nand2_1      2      next-state logic
sg13g2_nor2_1       2      next-state logic
sg13g2_and2_1       1      an enable
sg13g2_or2_1        1      a set term
sg13g2_xor2_1       1      a toggle or compare bit
sg13g2_mux2_1       1      a hold or load select
sg13g2_a21oi_1      1      a gated set or clear
sg13g2_o21ai_1      1      a gated set or clear
sg13g2_inv_1        2      polarity
sg13g2_buf_1        1      a short wire
sg13g2_buf_4        1      the wire back to the register (section 8.2)
sg13g2_tielo        5      the low inputs
sg13g2_tiehi        1      the high inputs
==================  =====  ===========================================

A cluster is 22 cells in two abutted rows, 40.32 x 7.56 µm, or
301.2 µm² of cells. The flops hold every input low: D, the scan input
and enable, the clock and the reset, so they stay in reset with no
clock. The NAND2 and AND2 inputs are tied high and every other input
low, so a change finds both constants in the cluster. Each tie drives
at most 7 inputs, under the fanout limit of 8. Outputs are left open.

8.2 Reach
---------

A fix routes two new wires: from the register's neighbourhood into the
cluster, and from the cluster back to the register. Each is about as
long as the distance between them, along x plus y (the reach). The
change may add 0.6 ns to its path at the slow corner, 7% of the
core_clk period. The kit's slow-corner Liberty, at an input slew of
0.174 ns and with 0.173 fF/µm of signal wire (the platform's estimate),
gives for a 250 µm wire:

===================================  ==============  ==============
Wire of 250 µm                       Rise            Fall
===================================  ==============  ==============
sg13g2_nand2_1 driving it            +0.23 ns        +0.33 ns
sg13g2_buf_4 inserted to drive it    +0.25 ns        +0.22 ns
===================================  ==============  ==============

The wire into the cluster hangs on an existing driver, taken as a
1x gate (+0.33 ns at worst), and the cluster's sg13g2_buf_4 drives the
wire back (+0.25 ns at worst, the buffer's own delay included). The sum,
0.58 ns, meets the 0.6 ns allowance, so the reach is 250 µm
(``spare_reach`` in flow/settings.tcl). The wire's own RC delay at that
length is about 11 ps and is left out.

8.3 Number and places
---------------------

flow/spares.tcl places the clusters after the boundary buffers and
before global placement, so that the placer puts every other cell
around both:

1. A checkerboard lattice over the core: columns and levels at most
   ``spare_pitch`` = 200 µm apart, the first and last on the core's
   edges, and a point wherever column plus level is even. No point of
   the core lies farther than 200 µm from a lattice point along x plus
   y.
2. Each lattice point gets a cluster at the nearest place within
   100 µm that lies on two rows, on the site grid, and clear of macros,
   halos, hard blockages and placed cells (the boundary buffers among
   them) by one site, which the padding of a fixed neighbour may take.
   A point in a macro or in the notch gets none.
3. Probe points on every fifth row, 20 µm apart, are measured against
   the clusters. While one lies farther than 230 µm (the reach less the
   probe spacing), the farthest gets a cluster at its nearest free
   place.

The 50 µm between the lattice's 200 µm and the reach is what a cluster
may move from its lattice point, plus the probe spacing. Run
pd_spares_pb placed 62 clusters on the lattice and 4 in its gaps: 66
clusters, 1,452 cells, 19,879 µm², 1.83% of the standard-cell area at
placement and 1.75% in the final layout. The table gives the farthest
register of each domain from its nearest cluster, in the final layout
of that run.

============  =========  ==========
Clock         Registers  Reach
============  =========  ==========
core_clk      8,216      229.7 µm
fab_clk       552        229.7 µm
eth_rx_clk    717        217.6 µm
eth_tx_clk    61         188.5 µm
rio_clk       911        199.3 µm
============  =========  ==========

doc/generated/spares.rst lists every cluster with its place and
contents (``make spares-table`` on the final layout).

8.4 Rules for the flow and the checks
-------------------------------------

Every spare instance and net is named ``spare_NN_*``, NN being the
cluster. The cells are FIXED on the site grid, and the placer's padding
is taken off them so that a cluster's cells abut. Gates, ties and their
nets are marked do-not-touch, so that no repair sizes or buffers them.
The flops are not, because the tree builder stops at a do-not-touch
register. With tied clocks they are no sink of any tree.

- The scan stitch leaves the spare flops out of the chains, and the
  chain report fails if one is on a chain.
- The hold-buffer share leaves the spare cells out of both the hold
  buffers and the standard-cell area.
- The clock report counts them apart: they have no clock.
- ``check_setup`` lists the spare flops' clock pins as unclocked.
  scripts/ci_place_checks.tcl leaves out only those pins, and counts
  them.
- Equivalence compares outputs and macro pins, which no spare drives.
- scripts/spare_check.tcl fails on a spare that is missing, moved,
  not FIXED or not tied by its cluster's ties, on a spare that drives a
  load, and on a register farther than the reach from every cluster.
  It runs on the placed layout in CI and on the final layout in
  ``make signoff``.

A change that takes a spare into use connects its inputs and outputs in
metal, and its clock pin to a leaf net of the register's tree.

9. ECO 1: RESYNC interrupt and ID version 2
===========================================

This section is the plan of release 1.2, kept as its record. Release
2.0 carries the change in its RTL (rtl/erb_regs.sv, rtl/erb_retx.sv,
rtl/jota_erb.sv) on new base layers; eco/, the ECO's make targets and
level ``jota_erb_eco1`` are no longer in the repository, and release
1.2 rebuilds from a checkout of commit 13b7e50 (doc/release.rst). The
commands and files named below are those of that commit.

9.1 The change
--------------

Version 2 of the register file (doc/interface.rst, sections 4.4 and 4.2)
adds IRQ_STATUS bit 6 (RESYNC), its enable, the bypass of both bits and
the ID value 0x4A450002. The change is made in metal only on release
1.1's final database. rtl/, constraints/ and flow/ stay as in release
1.1, so that make rebuilds that database. The RTL, model and testbench
changes are patches in eco/, which ``make eco-src`` applies to a copy in
build/jota_erb_eco1/src.

9.2 Gate-level patch
--------------------

The patch is derived from the synthesis of the patched RTL against
release 1.1's final netlist. eco/derive_patch.py compares every
register's next state in both netlists over 4,096 random vectors, with
the register file's ports and state biased towards reads and writes of
words 0, 8 and 9. It finds four registers added and four whose next
state changed:

- added: ``u_regs.irq_status[6]``, ``u_regs.irq_enable[6]``,
  ``u_regs.irq_pending[6]`` and ``u_retx.irq_event[6]``;
- changed: ``u_regs.irq``, ``u_regs.ahb_hrdata[0]``, ``[1]`` and ``[6]``.

The new next states, in terms of the RTL, are:

==========================  ============================================================
Register                    Next state
==========================  ============================================================
u_retx.irq_event[6]         event_resync (a RESYNC acted on, section 6.2 of the interface)
u_regs.irq_pending[6]       (irq_pending[6] and not fab_edge_next) or irq_event[6]
u_regs.irq_status[6]        (irq_status[6] and not (write_status and HWDATA[6])) or irq_pending[6]
u_regs.irq_enable[6]        write_enable ? HWDATA[6] : irq_enable[6]
u_regs.irq                  old next state or (irq_status[6] and irq_enable[6])
u_regs.ahb_hrdata[0]        old next state and not read_id
u_regs.ahb_hrdata[1]        old next state or read_id (the old value is 0 in a read of ID)
u_regs.ahb_hrdata[6]        old next state or read_load and (select_status and read_status
                            or select_enable and irq_enable next state)
==========================  ============================================================

read_id is read_load and select_id. read_status is the status bit as
read or bypassed: irq_status[6] next state while the previous transfer
writes IRQ_STATUS (write_status), irq_status[6] otherwise. The enable's
bypass is its next state, since select_enable in a write's data phase to
the same word is write_enable. The old next state of each changed
register is the net on its D pin in release 1.1.

Every other term is a net of release 1.1. derive_patch.py matches each
term's function, written from the RTL, against every net of that
netlist; eco/eco1_nets.txt names the net taken for each, and the script
fails if that net does not carry the function:

===================  ==========  ====================================================
Term                 Net         Other nets with the function
===================  ==========  ====================================================
event_resync         _017582_    net7679, net7680, net13782 (its buffered copies)
not fab_edge_next    _022169_    none
write_status         _020989_    none
write_enable         _022322_    none
not read_load        _020921_    net7306
not select_id        _021720_    none
select_status        _021122_    none
select_enable        _021123_    none
HWDATA[6]            net4556     the port, its buffer's net and four buffered copies
===================  ==========  ====================================================

HWDATA[6] is taken behind the hold buffers that its direct register
loads already need (net4556 feeds ``u_regs.src_mac_lo[6]``), so the new
paths from the port meet hold without new cells.

9.3 Mapping onto spare cells
----------------------------

eco/eco1.tcl takes four clusters: A, the unused cluster nearest to
``u_regs.irq_status[5]`` and ``irq_enable[5]``; B, the one nearest to
``u_regs.ahb_hrdata[6]`` and the driver of event_resync; C, the one
with the least sum of its distances to that driver and to a core_clk
leaf with room; D, the one nearest to the driver of irq's old next
state. In release 1.1 they are spare_23, spare_30, spare_37 and
spare_24. The cluster nearest to the event's driver, spare_45, lies
349 µm from any core_clk leaf with room; spare_37 lies 126 µm from one. The table gives each function, the cells that carry it and
its new nets (prefix eco1\_ left out).

=======================  ======================  =====================================
Function                 Spare cells             New nets
=======================  ======================  =====================================
irq_status[6]            A flop_0                u_regs.irq_status[6]
irq_enable[6]            A flop_1                u_regs.irq_enable[6]
irq_pending[6]           B flop_0                u_regs.irq_pending[6]
irq_event[6]             C flop_0                u_retx.irq_event[6]
irq_enable[6] next       A mux2_0                enable_next_6
irq_status[6] next       A nand2_0, and2_0,      status_keep_6, status_kept_6,
                         or2_0                   status_next_6
irq_pending[6] next      B a21oi_0, inv_0        pending_next_6_n, pending_next_6
irq next                 D buf_1, A a21oi_0,     irq_next_old, irq_next_n, irq_next
                         inv_0
read_id                  A nor2_0                read_id
hrdata[0] next           A inv_1, nor2_1         hrdata_0_old_n, hrdata_0_next
hrdata[1] next           A xor2_0                hrdata_1_next
hrdata[6] next           B mux2_0, nand2_0,      read_status_6, read_status_6_n,
                         nand2_1, and2_0,        read_enable_6_n, read_none_6,
                         nor2_0, or2_0           read_bit_6, hrdata_6_next
=======================  ======================  =====================================

That is 23 of the four clusters' 88 cells: 12 in A, 9 in B, 1 in C and
1 in D. D's sg13g2_buf_4 drives the old next state of irq over the
530 µm to A, which its own driver, a 1x NAND3, took to a slew of
3.29 ns at the slow corner against Liberty's 2.51 ns.

The four registers take their clock from a leaf net of their own
domain's tree with room under the fanout limit of 8 (none of them is
behind a clock gate in the RTL). irq_status[6] and irq_enable[6] take
HWDATA[6], so they are port registers, which must be clocked within
0.5 ns of the mean arrival of the port registers: they share the leaf of
``u_regs.irq_enable[5]``. The nearest leaf with room, which the first
layout took, arrived 0.506 ns early. The core_clk registers take the
nearest leaf with room; only a net that clocks registers alone counts
as a leaf, since some nets named as leaves drive buffers and clock gates
of a lower level and arrive up to 0.6 ns early. Resets come from the tree
of the
synchronized reset that the RTL gives them (the one of
``u_regs.irq_status[5]``, ``irq_pending[5]`` or ``u_retx.irq_event[0]``),
and their scan enable from a scan-enable net of the domain. Each is
stitched into a chain of its own clock where the nearest register of that
clock feeds the next one's scan input directly, so no lockup latch is
needed:

- fab_clk: ``u_regs.ack_holdoff[14]``, irq_status[6], irq_enable[6],
  ``u_regs.ack_holdoff[11]``;
- core_clk: ``u_regs.table_rdata[22]``, irq_pending[6],
  ``u_regs.table_rdata[21]``;
- core_clk: ``u_retx.giveup_next[13]``, irq_event[6],
  ``u_retx.giveup_next[12]``.

Hold on the new shift and data paths is met with no buffer. The first
layout, with irq_enable[6] on the nearest fab_clk leaf, missed hold into
``ack_holdoff[11]``'s scan input by 0.011 ns at the fast corner (the
layout's own timing) and needed two spare buffers there. On the leaf of
``irq_enable[5]``, which is 0.5 ns later, that path holds by +0.20 ns.

9.4 Nets rerouted
-----------------

Only the nets whose pins change are routed again, and every other wire
is held as a fixed shape while they are. A held wire on Metal1 or
Metal2 within 0.3 µm of a spare pin that the change connects would
block that pin, so such nets are routed again too. The count, from the
connections above:

=========================================================  =====
Nets                                                       Count
=========================================================  =====
New nets (the registers' outputs and the gates' outputs)   23
Reused nets of section 9.2, which gain a load              9
Old next states of the four changed registers              4
Clock leaves, reset and scan-enable nets                   9
Chain nets that lose the next register's scan input        3
Tie nets of the four clusters that lose loads              13
Nets over the used spares' pins                            13
Total                                                      74
=========================================================  =====

The figure is the ECO configuration's goal on nets_rerouted.

9.5 Masks
---------

Every cell pin is on Metal1, and the cells, fill and decaps stay, so the
change is in the metal and via masks only. A new connection lands on a
pin through Via1 and needs both routing directions between two pins,
Metal2 and Metal3 with Via2. A cut connection (a tie, an old D net) is
made by removing the via on its pin or the Metal2 above it. The fewest
masks that the change needs are therefore four: Via1, Metal2, Via2 and
Metal3. The flow routes each touched net whole on Metal1 to Metal5, so
that the old wires of the reused nets, which run up to Metal5, are taken
away with the rest. Counted from the GDS of both releases, nine masks
changed: Metal1 to Metal5 and Via1 to Via4 (run so_r12; runs/eco1.rst,
section 5). TopMetal1, TopVia1 and TopMetal2 are held by the ECO
configuration and unchanged.

10. Power recovery (release 2.1)
================================

Release 2.1 cuts the workload power at the typical corner by at least
15% at both grades, with function unchanged cycle for cycle. The
specification, section 14, gives the target and the gated groups. This
section derives the budget, the number of flops that must close, and the
decap total; runs/power_measure.rst measures release 2.0 before any RTL
change, and runs/release21.rst gives the result.

10.1 The cut
------------

==========================  ============  ============
Figure                      120 MHz       133 MHz
==========================  ============  ============
Release 2.0 (so_r20)        42.56 mW      46.88 mW
Goal                        36.0 mW       39.8 mW
Cut                         6.56 mW       7.08 mW
==========================  ============  ============

Release 2.0's power at 120 MHz is clock trees 12.89 mW, registers
27.87 mW, combinational logic 1.08 mW and the SRAMs 0.72 mW (so_r20).
The trees and the registers take 96% of it, and both fall only where a
register stops taking clock edges, so the cut comes from clock gates.

10.2 Saving of one closed flop
------------------------------

From the kit's typical Liberty (1.2 V, 25 C), at 0.1 ns of clock slew:

- ``sg13g2_sdfrbpq_1``, data steady: its clock pin takes 10.7 fJ at a
  rise and 10.7 fJ at a fall, 21.4 fJ a cycle: 2.57 µW at 120 MHz.
- ``sg13g2_slgcp_1``: its clock pin takes 7.3 fJ at each edge, 14.6 fJ a
  cycle whether the gate is open or not (1.75 µW); an open gate adds the
  internal energy of its output, about 14.4 fJ a cycle at a light load.
  A closed gate over 8 flops costs 0.22 µW a flop.
- The tree's share: 12.89 mW over 10,593 clock sinks, 1.22 µW a flop
  (so_r20), of which the part below the gate stops with it.

A flop closed in every workload cycle therefore saves at most 2.57 +
1.22 - 0.33 = 3.4 µW by the Liberty figures, taking a gate of 8 flops at
its mean cost, and the cut of 6.56 mW needs at least 1,910 such flops.

The sign-off's power check charges more. A clocked scan flop with steady
data draws 5.14 µW in so_r20 (``u_ackq.reply_sequence_q[11]``): 21.4 fJ
at each clock transition, 42.9 fJ a cycle, twice the Liberty tables'
energy a cycle. Measured on release 2.0 in the sign-off's own figures
(runs/power_measure.rst, section 4), a clocked flop with steady data draws
4.96 µW, its tree share is 2.03 µW and a closed gate 1.82 µW, so a closed
flop saves 4.74 to 6.77 µW and the cut needs 970 to 1,385 flops. The
goal is judged on the sign-off's figure, so the design is sized on the
larger count, 1,910, and the result is measured.

10.3 Flops to close
-------------------

The measurement of release 2.0 (runs/power_measure.rst, section 7)
finds 2,330 flops in the plan's candidate groups that change in under
2% of the workload's cycles, and 131 ungated groups of 8 or more flops,
4,476 flops, that change in under 5%. Release 2.1 adds 131 gates
(specification, section 14.2): 9,057 of its 10,602 flops sit behind a
gate, against 4,832 of 10,593 in release 2.0, and a gate is open in
1.4% of the cycles on average (run so_r21). Ungated are the 512x32 and
256x64 read registers, the stream ports' skid and output registers, the
registers that reset to a value other than zero, the timers that step
every cycle, and groups under 8 flops.

10.4 Enable timing
------------------

A gate sits upstream of its flops, so its clock arrives earlier than
theirs by the insertion below it, and its enable loses that time
against the gate's setup. The RTL keeps each enable shallow: the exact
load condition where it comes from a register or a decoded index, or a
shallow superset with the exact condition kept as the flop's inner
``if``. Nine load flags whose condition comes from a deep cone are
computed a cycle ahead and registered, with the same cycle behaviour,
and each has an induction proof (runs/gate_proof.rst). The first routed
layout met setup at 7.5 ns with +0.135 ns (trial i2, run so_i2 of
jota_erb_133), and the release layout with +0.266 ns (so_r21_133),
against +0.107 ns in release 2.0.

10.5 The tree with gates
------------------------

Each gate is a node of its clock's tree, placed at its group's centre,
so that the subtree below it stops with it (section 4.1). The tree keeps
release 2.0's build bound of 0.2 ns and the read-port feeds of the
512x32 pairs; the tree and route stages fail when a pair's advance falls
under 0.20 ns. The builder's own choice of buffer sizes was kept: of the
forced cell lists, root cells, slew aims and cluster sizes tried, none
gave a tree that was better in both clock power and skew
(runs/pd_power_tree.rst). The gates halve the clock-network
capacitance that switches in every cycle, from 43.4 pF to 21.5 pF at
placement, while the whole network grows from 87.0 pF to 98.7 pF, all
of it behind gates.

10.6 Decoupling capacitance
---------------------------

Gating lowers the mean current but not the charge of an edge at which
every gate is open, as at every edge in shift, where the test enable
opens them all, or where the traffic wakes many groups at once. Section 3.7 derives release 2.0's budget from
its charge a cycle; release 2.1 takes the all-open edge and its own mean
current. The clock part of the edge grows with the tree: release 2.0's
trees drew 89.5 pC a cycle at 120 MHz, and the gated tree has 13% more
capacitance.

===================================  ==========  ==========
Figure                               120 MHz     133 MHz
===================================  ==========  ==========
Release 2.0, trees and registers     283.8 pC    281.3 pC
Tree growth, 13% of the tree part    12.0 pC     12.0 pC
Edge with every gate open            295.8 pC    293.3 pC
Release 2.1 mean current (so_i2)     12.98 mA    14.01 mA
Mean current x 2 ns, from the grid   26.0 pC     28.0 pC
Charge from the block's rails        269.8 pC    265.3 pC
Capacitance for 84 mV                3.21 nF     3.16 nF
Less the own capacitance (0.56 nF)   2.65 nF     2.60 nF
===================================  ==========  ==========

The flow places 2.7 nF (flow/settings.tcl), 0.7 nF more than release
2.0: 80,942 decap cells of 123,410 candidate places in the release
layout. The table's mean current is that of the first routed layout
(runs so_i2 at 120 and 133 MHz), from which the total was set; the
release runs draw 13.47 mA and 14.55 mA (so_r21, so_r21_133), which give
2.64 nF and 2.59 nF, so 2.7 nF covers both grades. The lower
the mean power, the less of the edge the chip's grid brings, so the
budget rises as the power falls: at the 36.0 mW goal the same table
gives 2.25 nF (2.10 nF without the tree growth, as design review P-5
derives it). The core_clk insertion of release 2.1, 1.923 ns at the slow
corner (own clock report in make signoff), keeps the 2 ns window.

10.7 Hold in shift
------------------

In shift every gate is open, and the chains cross gated and ungated
flops. With the 0.2 ns build bound the spread stays near release 2.0's
(core_clk skew 0.473 ns with the macro pins, against 0.455 ns), and the
hold cells stay near 1% of the standard-cell area: 0.69% after the first
tree with gates and 1.19% on the final layout, where 400 of the 999 cells
sit on paths that need them in shift and 341 in func at the fast corner
(scripts/hold_buffers.tcl in make signoff at 28449cc;
runs/pd_power_tree.rst for the trials).

10.8 Result
-----------

Release 2.1 (runs so_r21 and so_r21_133, commit 28449cc) draws 16.16 mW
at 120 MHz and 17.45 mW at 133 MHz, 62% and 63% under release 2.0,
against goals of 36.0 and 39.8 mW: clock 6.51 and 7.08 mW, registers
7.84 and 8.48 mW. The cut is larger than the 1,910-flop estimate gave
because the sign-off charges a clocked flop twice the Liberty energy
(section 10.2) and because 4,225 more flops close, not 1,910.
runs/release21.rst gives the before and after table.

11. Compact derivative (release 2.2)
====================================

Release 2.2 adds the level ``jota_erb_compact``: the function, ports,
pin sides, clocks and modes of ``jota_erb`` at 120 MHz, with the
retransmit window and the reorder buffer each on two two-port 1024x32
macros instead of four 512x32, in an L whose own area is at most 90% of
release 2.1's. The notch keeps release 2.1's size, 1,202.88 x 1,296.54 µm
at the south-east corner, because it is the RapidIO PCS's slot and is no
longer a quarter of the box. The specification, section 15, states the
level. Release 2.1's levels ``jota_erb`` and ``jota_erb_133`` keep their
RTL, layout and views.

This section derives the derivative's area budget, shape, read path,
grid and settings. Figures of release 2.1 come from its release runs
(so_r21 and the build of its ``make signoff``, runs/release21.rst) and
from runs/r21_paths_120.txt and runs/r20_paths_120.txt; figures of the
kit from its files, named where used. Figures measured on the
derivative's layout come from trial c4, the last of the layout trials
c0 to c4 (runs/pd_compact.rst): its build of ``make
LEVEL=jota_erb_compact`` (stage logs and reports) and its sign-off run
so_c4. The release layout is built by ``make signoff`` at ee2112a (run
so_c22) from the same stage inputs; its final DEF, netlist and LEF
are byte-equal to trial c4's, and run so_c22 repeats every figure of
so_c4 (runs/release22.rst, section 1).

11.1 Memories
-------------

The ring memory of each direction keeps 2,048 words of 32 bits, one
write port and one read port. Ring address bit 10 selects the macro and
bits 9:0 the word. The table compares the two organizations (sizes from
the kit's LEF files).

=================================  ==========================  ==========================
Figure                             jota_erb (release 2.1)      jota_erb_compact
=================================  ==========================  ==========================
Ring macro                         RM_IHPSG13_2P_512x32        RM_IHPSG13_2P_1024x32
                                   _c2_bm_bist                 _c2_bm_bist
Size of one macro                  685.49 x 219.77 µm,         685.49 x 385.37 µm,
                                   0.1507 mm²                  0.2642 mm²
Macros per ring, per block         4, 8                        2, 4
Ring macros' area                  1.2052 mm²                  1.0567 mm²
Face-to-face pair, height          519.54 µm                   850.74 µm
Read registers (sg13g2_sdfrbpq_1)  256 (8 x 32)                128 (4 x 32)
Flow tables                        two RM_IHPSG13_1P_256x64,   the same
                                   784.48 x 118.78 µm
All macros                         1.3916 mm²                  1.2430 mm²
=================================  ==========================  ==========================

Both ring macros have their signal pins on the south long edge and their
supply pins upright on Metal4 (``VDD!``, ``VDDARRAY!``, ``VSS!``). The
shortest ``VDD!`` shape is the same in both LEF files (47.05 µm), so the
16 µm pitch of the Metal5 straps across each macro (section 3.1) reaches
every pin of the 1024x32 too.

11.2 Area budget
----------------

The budget follows the floorplan rules of section 2.3 (40 µm halos
toward the logic, 80 µm channels that are rows, rows cut 40 µm beside
each macro and half a row above and below) with the macro places of
section 11.3. Each ring pair stands against the core's edge on its
pinless sides with no halo there: the window pair against the north and
east edges, the reorder pair against the south edge (design review
C-2).

The macros and their halos inside the core take the area below. A halo
beside a macro counts over the macro's height, the channel's ends stay
rows, and a halo below or above a pair counts over the pair's width with
the halos at its ends.

==========================================  ====================================  ==============
Part                                        Computation                           Area
==========================================  ====================================  ==============
Ring macros                                 4 x 685.49 x 385.37 µm                1,056,669 µm²
Flow tables                                 2 x 784.48 x 118.78 µm                186,361 µm²
Window pair, west halo                      40 x (2 x 385.37) µm                  30,830 µm²
Window pair, south halo                     40 x (685.49 + 40) µm                 29,020 µm²
Reorder pair, west and east halos           2 x 40 x (2 x 385.37) µm              61,659 µm²
Reorder pair, north halo                    40 x (685.49 + 2 x 40) µm             30,620 µm²
Flow tables, north, west and east halos     2 x [40 x (784.48 + 80) + 2 x 40 x    88,163 µm²
                                            118.78] µm
Rows cut at the six pin edges               one row (3.78 µm) over each macro     17,811 µm²
                                            and its side halos: 2 x 725.92,
                                            2 x 765.49 and 2 x 864.48 µm
Rows lost to the row grid                   macro edges off the 3.78 µm grid      3,237 µm²
Macros, halos and cut rows                                                        1,504,369 µm²
==========================================  ====================================  ==============

The total comes from counting the rows one by one, as the floorplan
stage cuts them and the halos block them, for the places of section
11.3. The lines above it are the hand sum of that count, and the row
grid line is what the hand sum leaves out (macro edges that fall inside
a row, which the stage cuts whole). The same count for release 2.1's
macro places gives 2.755 mm² of placeable rows, against 2.754 mm² in
the floorplan of run so_r21 (2,987,108 µm² of rows less 233,181 µm²
under the halos, from its floorplan DEF).

The rest of the budget, in the core of the outline of section 11.3:

=============================================  =========================================  ==================
Item                                           Computation or source                      Value
=============================================  =========================================  ==================
Core of the L                                  section 11.3                               4,128,054 µm²
Rows left for standard cells                   4,128,054 - 1,504,369 µm²                  2,623,685 µm²
Standard cells                                 so_r21 cell_area_um2, 1,139,700 µm², less  1,131,572 µm²
                                               128 read registers of 63.50 µm²
Free sites                                     2,623,685 - 1,131,572 µm²                  1,492,113 µm²
Decap places, release 2.1's density            123,410 places on 1,614,228 µm² of free    114,075
                                               sites in so_r21 (one in 13.08 µm²)
Places that may hold a decap (three quarters)  0.75 x 114,075                             85,556
Decaps for 2.7 nF, decap_8 only                2,700 pF / 35.5 fF; 12.70 µm² each         76,057 cells,
                                                                                          965,924 µm²
Decaps for 2.7 nF, release 2.1's mix           80,942 cells of decap_8 and decap_4 for    80,942 cells
                                               2,700 pF in so_r21 (33.4 fF a cell)
Margin                                         85,556 - 80,942 cells                      4,614 cells, 5.7%
=============================================  =========================================  ==================

The cell area is the sign-off's figure ``cell_area_um2`` of run so_r21
(standard cells on the final layout without fill, decaps or taps: the
synthesized logic after scan insertion, the trees, the hold and repair
buffers, the boundary buffers and the spare clusters). The derivative
loses the read registers of four ring macros, 4 x 32 scan flops
(``sg13g2_sdfrbpq_1``, 63.50 µm² in the kit's cell LEF). The bank select
of each ring shrinks from four ways to two and the core_clk tree loses
128 sinks. Neither is taken off, so the cell figure is on the high
side.

Release 2.1's density of decap places is the route stage's candidate
count of run so_r21 ("decaps: 80942 cells, 2700.0 pF of 123410
candidates" in its route log) over its free sites (2,753,928 µm² of
placeable rows less 1,139,700 µm² of cells). The candidates are decap_8
and decap_4 cells in every gap, and the stage keeps at most three
quarters of each 50 µm square's candidates (flow/route.tcl), so the
quarter kept free for the ECO is counted in places, not in area. The
budget is held to release 2.1's mix (80,942 cells), since the gaps of
the derivative's rows will hold about the same share of decap_4.
Counted as decap_8 alone, the margin is 9,499 cells (12.5%).

The same figures with 40 µm halos on every side (the pairs a halo away
from the core's edges) leave 2,527,569 µm² of rows, 1,396,000 µm² of
free sites and about 80,000 decap cells, under the 80,942 of 2.7 nF
(design review C-2). Against the edges the pairs give 96,116 µm² more
rows.

The decap total stays 2.7 nF. The all-open edge of section 10.6 loses
the 128 read registers, which the sign-off charges 42.9 fJ a cycle each
(section 10.2), 35.8 fC at 1.2 V: 4.6 pC of 295.8 pC at 120 MHz. The
same table then gives about 2.60 nF (estimate), and 2.7 nF covers it.

The budget sets the core that the function needs at this shape: the
macros, halos and cut rows (1,504,369 µm²), the cells (1,131,572 µm²)
and enough free sites that three quarters of their places hold 80,942
decaps (107,923 places, 1,411,655 µm²), 4,047,596 µm² in all. The core
of the L is 4,128,054 µm², 80,458 µm² (2.0%) more. With the margins of
9.6 µm in x and 7.56 µm in y the L is 82,156 µm² larger than its core:

- L: 4,210,210 µm², under the goal of 4,210,800 µm² (90% of release
  2.1's 4,678,746 µm² is 4,210,871 µm²), 89.99% of release 2.1's;
- box: the L plus the notch's 1,559,582 µm², 5,769,792 µm², under the
  goal of 5,770,400 µm² (release 2.1: 6,238,328 µm²).

Utilization at the floorplan, by the floorplan stage's sum (synthesized
cells after scan insertion plus macros over the L's core), is about
54.2%: release 2.1's 1,002,659 µm² of cells (850,685 µm² synthesized
and 151,974 µm² of scan growth, floorplan log of so_r21's build) less
8,128 µm² of read registers, plus 1,243,030 µm² of macros, over
4,128,054 µm² (estimate). The floorplan check takes 52% as the least
and the placement density (62%) as the most.

Measured on trial c4's floorplan DEF and stage logs:

- placeable rows: 2,625,320 µm², 2,744,583 µm² of rows (905 rows,
  1,512,667 sites) less 119,263 µm² under the halos, 1,635 µm² (0.06%)
  over the budget's 2,623,685 µm²;
- utilization at the floorplan: 54.2% (floorplan log: cells
  844,728 µm², scan growth 150,058 µm² for 10,338 flops, macros
  1,243,030 µm², L core 4,128,054 µm²);
- decaps: 114,911 candidates, of which the route stage placed 80,919
  cells, 2,700.0 pF, within each 50 µm square's cap (route log). Three
  quarters of the candidates are 86,183 places, 6.5% over the cells
  placed.

The decap-placement trial on trial c0's tree-stage database (design
review C-2, before the outline was fixed) found 115,146 candidates
(3,864.1 pF), placed 80,891 cells for 2,700.0 pF within the caps, and
the caps allow 3,042.3 pF, 12.7% over the budget (runs/pd_compact.rst).

11.3 Shape
----------

The notch is fixed at 1,202.88 x 1,296.54 µm (2,506 sites of 0.48 µm by
343 rows of 3.78 µm), at x = 1,197.12 to 2,400.00 µm and y = 0 to
1,296.54 µm. The core margins are jota_erb's: 9.6 µm (20 sites) at the
west and east edges and along the notch's vertical edge, 7.56 µm (two
rows) at the north and south edges and along the notch's horizontal
edge. The core's notch therefore has the die's notch size, and the core
of the L is (W - 19.2) x (H - 15.12) - 1,202.88 x 1,296.54 µm².

North arm. The window pair stands against the north and east core edges
with a 40 µm halo toward the logic below it, and at least 120 µm of
rows lie between that halo and the notch edge for the RapidIO receive
logic. The pair's channel is 140 µm (``window_channel``), not the 80 µm
of every other channel: with the pair against the east edge every wire
of the channel leaves by its west end. Trial c1 overflowed Metal3/Metal5
there by up to 2 tracks with 80 µm (runs/pd_compact.rst), and the
netlist of release 2.4 by up to 2 tracks over 130 µm of the mouth with
120 µm (trial c24_t0, runs/pd_release24.rst).
The least height of the north arm (core margin, pair, halo, strip, core
margin) is then::

    7.56 + (2 x 385.37 + 140) + 40 + 120 + 7.56 = 1,085.86 µm

or 288 rows (1,088.64 µm) on the row grid; the floorplan log gives an
arm minimum of 1,085.9 µm. The north arm is 293 rows, 1,107.54 µm,
18.9 µm over it. The north arm east of the notch wall, less the pair
with its halos (725.49 x 950.79 µm after the channel's snap to
140.05 µm), holds 1,202.88 x 1,107.54 - 689,789 = 642,449 µm² for the
encapsulator, the tracker, the transmit arbiter and ``u_rio_rx_fifo``,
4.4% less than the 1,202.88 x 1,296.54 - 765.49 x 1,159.08 = 672,318 µm²
beside release 2.1's column of four 512x32 with its halos. The strip
under the pair's halo is 141.44 µm deep, and the lower macro stands
189.00 µm from the notch edge (the floorplan check asks for 120 µm).

West arm. The L's area is a (n + 1,296.54) + 1,202.88 n for a west arm
a wide and a north arm n high. With n = 1,107.54 µm and the goal of
4,210,800 µm²::

    a <= (4,210,800 - 1,202.88 x 1,107.54) / (1,107.54 + 1,296.54)
       = 1,197.37 µm

The west arm is 1,197.12 µm on the site grid (2,494 sites), against
1,202.88 µm in release 2.1.

Box. W = 1,197.12 + 1,202.88 = 2,400.00 µm (5,000 sites) and
H = 1,296.54 + 1,107.54 = 2,404.08 µm (636 rows), so every edge of the
die, the core and the notch lies on the site and row grids:

====================  ==========================  ==========================
Figure                jota_erb (release 2.1)      jota_erb_compact
====================  ==========================  ==========================
Box W x H             2,405.76 x 2,593.08 µm      2,400.00 x 2,404.08 µm
Box area              6,238,328 µm²               5,769,792 µm²
Notch                 1,202.88 x 1,296.54 µm      1,202.88 x 1,296.54 µm
L area                4,678,746 µm²               4,210,210 µm²
Core of the L         4,592,874 µm²               4,128,054 µm²
West arm width        1,202.88 µm                 1,197.12 µm
North arm height      1,296.54 µm                 1,107.54 µm
====================  ==========================  ==========================

Macro places. The floorplan rules of section 2.3 give these places,
lower-left corners snapped to the site grid and the rows as the
floorplan stage snaps them:

- Window pair: R0 at (1,704.48, 2,010.96) µm above MX at (1,704.48,
  1,485.54) µm, against the east core edge (2,390.40 µm) and the north
  core edge (2,396.52 µm), channel 140.05 µm after the snap (140 µm
  set).
- Reorder pair: MX at (255.36, 7.56) µm on the south core edge, below R0
  at (255.36, 476.28) µm, centred between the west core edge and the
  notch wall (9.6 and 1,187.52 µm). The row pieces beside its halos are
  205.76 and 206.67 µm long (release 2.1: 209 µm).
- Flow tables: both R0, their east ends two channels (160 µm) west of
  the notch's inner corner (x = 1,197.12 µm); the receive table three
  channels above the notch's horizontal edge at (252.48, 1,538.46) µm,
  the transmit table at 62% of the free height between the receive
  table's back halo and the north core edge (``tx_table_share``), at
  (252.48, 2,029.86) µm on the row grid. The strip between the tables
  is 332.62 µm deep and the strip under the AHB-Lite pins 207.88 µm
  (release 2.1: 363 and 367 µm). Halfway, as first planned, both were
  about 270 µm, and trials c1 and c3 overflowed by one track under the
  transmit table's south-east corner, where the flow-enable bank and
  the wires that pass east under the table meet, while the strip under
  the pins stayed under 80% (runs/pd_compact.rst).

The data flow and quadrants are those of section 2.2, and every pin
group keeps its side and order, centred on its stretch of edge.

11.4 Read path of the 1024x32
-----------------------------

The derivative runs at 120 MHz only (core_clk 8.333 ns, fab_clk
16.666 ns), and its stages aim at 8.333 ns. Its binding path is the
1024x32's read: B_CLK to B_DOUT of the macro, then a scan flop
(``sg13g2_sdfrbpq_1``) within about 50 µm with no logic between, as in
section 2.3.

The kit's slow Liberty of the macro
(``RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib``, arc B_CLK to
B_DOUT, rise, the larger of rise and fall) gives 7.408 to 7.714 ns over
its table, 0.850 to 0.865 ns more than the 512x32's slow Liberty at
the same point. The table reads both at the slews and loads that the layouts give
(bilinear between the table's points; "late" is with the 5% OCV
derate).

=========================================  ========  ========  ===============
B_CLK slew, load on B_DOUT                 512x32    1024x32   1024x32, late
=========================================  ========  ========  ===============
0.050 ns, 4 fF (release 2.0's reorder      6.578 ns  7.439 ns  7.811 ns
bank 3, runs/r20_paths_120.txt)
0.100 ns, 10 fF (design case, one scan     6.617 ns  7.477 ns  7.850 ns
flop and its wire)
0.163 to 0.179 ns, 3 to 6 fF (release      6.609 to  7.471 to  7.844 to
2.1's feeds, runs/r21_paths_120.txt)       6.621 ns  7.484 ns  7.858 ns
0.200 ns, 10 fF                            6.636 ns  7.499 ns  7.874 ns
=========================================  ========  ========  ===============

The slow Liberty's delays at the 512x32's points match the sign-off's
paths (6.907 ns late for release 2.0's reorder bank 3, 6.941 to
6.950 ns for release 2.1's feeds).

Design case. With a balanced tree at 8.333 ns, with 3% uncertainty
(0.25 ns) and the read register's setup (0.313 to 0.324 ns in the
sign-off paths of release 2.1, 0.32 ns taken)::

    8.333 - 0.25 - 0.32 - 7.850 = -0.087 ns   (0.1 ns of B_CLK slew)
    8.333 - 0.25 - 0.32 - 7.874 = -0.111 ns   (0.2 ns of B_CLK slew)

The read path therefore needs the read-clock advance of release 2.0 at
120 MHz: each pair's B_CLK pins are fed from an earlier tap of their
read registers' own branch (section 4.1).

What the advance gains. The path gains the capture clock's early
arrival at the read register, less B_CLK's late arrival, plus the
common-path credit (the clock reconvergence pessimism removed on the
part common to both clock paths). Below the point where the two paths part,
each branch takes its own 5% derate, so the gain is about
a - 0.05 (B + R), where a is the advance to the earliest read register
and B and R are the delays of the two branches below that point. The
earliest register lies ahead of the pair's mean, which the advance
figure of section 4.1 measures. Release 2.0 and release 2.1 show the
range (120 MHz, slow corner, sign-off parasitics; gain = slack less
8.333 - 0.25 - setup - clock-to-B_DOUT late of the worst read path of
each macro):

=============================  ====================  ====================
Figure                         Release 2.0 (so_r20)  Release 2.1 (so_r21)
=============================  ====================  ====================
Advance of the pair (mean)     0.204 to 0.327 ns     0.347 to 0.410 ns
Common-path credit             0.033 to 0.097 ns     0.107 to 0.140 ns
Gain of the worst read path    0.057 to 0.151 ns     0.264 to 0.354 ns
Same gain on a 1024x32         +0.012 to +0.109 ns   +0.170 to +0.270 ns
(estimate)
=============================  ====================  ====================

The last line puts the 1024x32's late delay, at each path's B_CLK slew
and B_DOUT load, into the release's measured clock paths. The gain
needed is 0.087 ns for zero slack in the design case and 0.187 ns for
the tree stage's floor of +0.10 ns. The advance needed is that gain
plus what the derate and the earliest register take from it. Release
2.1's feeds (a tap one to three levels above the pair's leaf, parting
late) lost 0.038 to 0.086 ns of the pair's advance, so they need about
0.27 ns for the tree stage's floor and 0.17 ns for zero slack. A feed
that parts near the root loses far more: release 2.0's reorder bank 3
lost 0.197 ns of 0.254 ns, and would need about 0.38 ns.

The derivative's tree stage therefore does not keep release 2.1's rule,
the feed nearest to 0.3 ns of mean advance (flow/cts.tcl, release 2.1
reached 0.325 to 0.361 ns after the tree's repair). Trial c0 kept that
rule, and the window pair's read registers read_data[0] to [3] stood at
-0.029 ns after repair: the tree hung them on a leaf of another branch
with only the root in common, and the pair's mean advance of 0.297 ns
hid them (runs/pd_compact.rst). At the derivative each pair takes, of
the candidate feeds with at most 0.45 ns of advance, the one with the
highest worst setup slack through its read port (``read_feed_choice``
``slack``, ``read_advance_max_ns`` 0.45 in the level's settings). The
slack checks below then decide. From release 2.4, jota_erb takes the same
rule: with the nearest-to-0.3 ns rule the placement of the mended netlist
left reorder banks 0 and 1 at +0.089 and +0.075 ns after the tree, under
the 0.10 ns floor (trial r24_band, runs/pd_release24.rst).

Measured on trial c4 (tree stage after repair and global route: the
stages' logs; sign-off: run so_c4, slow corner, func):

==============================  ==========  ==========  ==========
Figure                          Tree stage  Global      Sign-off
                                            route       (so_c4)
==============================  ==========  ==========  ==========
Advance, reorder bank 0         0.367 ns    0.378 ns
Advance, reorder bank 1         0.355 ns    0.363 ns
Advance, window pair            0.380 ns    0.382 ns
Read slack, reorder bank 0      +0.279 ns   +0.290 ns   +0.297 ns
Read slack, reorder bank 1      +0.238 ns   +0.244 ns   +0.256 ns
Read slack, window bank 0       +0.241 ns   +0.245 ns   +0.255 ns
Read slack, window bank 1       +0.302 ns   +0.298 ns   +0.295 ns
==============================  ==========  ==========  ==========

The common-path credit of each macro's worst read path is 0.076 to
0.106 ns at the tree stage and 0.083 to 0.114 ns at global route. The
worst read path at sign-off, window bank 0 (B_DOUT[4] into
read_data[4]), is also the worst setup path of the block at the slow
corner, +0.255 ns. The tree stage's log gives the advance before the
tree's repair: 0.360, 0.355 and 0.381 ns on the kept feeds.

Why the stages check the slack itself (design review C-1). The advance
floor of 0.20 ns (section 4.1) checks the pair's mean advance, not what
the path gains from it. Release 2.0's reorder bank 3 shows the gap: its
read register's clock arrived at 1.334 ns (early) and B_CLK at 1.310 ns
(late), and the two paths had only the root in common, 0.033 ns of
credit, so the path gained 1.334 - 1.310 + 0.033 = 0.057 ns from a pair
advance of 0.254 ns. On a 1024x32 (7.811 ns late at that path's slew and load, setup
0.317 ns)::

    8.333 - 0.25 - 0.317 - 7.811 + 0.057 = +0.012 ns

At exactly 0.20 ns of advance on such a tree the gain falls by
0.054 ns to about 0.003 ns and the slack to about -0.04 ns, while the
floor passes. The tree and route stages therefore also fail on each
macro's worst read slack at the slow corner with OCV and the common-path
credit: under +0.10 ns at the tree stage (placement parasitics) and
under 0 at global route. The 0.20 ns floor stays beside it.

No 133 MHz grade. At 7.5 ns with 0.225 ns of uncertainty, a balanced
tree gives::

    7.5 - 0.225 - 0.32 - 7.850 = -0.895 ns

and 0.35 ns of advance, counted whole as gain, leaves -0.545 ns, about
0.55 ns short. Release 2.1's feeds, which gained 0.264 to 0.354 ns, would
leave -0.54 to -0.64 ns (estimate, as in the table). Closing it needs
about 0.9 ns of gain, so B_CLK would stand more than 0.9 ns ahead of its
registers, and with the macro clock pins counted as sinks the core_clk
skew would pass its 0.6 ns target. The derivative is signed off at
120 MHz only. The 512x32 of release 2.1 has +0.266 to +0.369 ns at
7.5 ns (runs/r21_paths_133.txt), so ``jota_erb_133`` keeps its grade.

The flow tables keep their 256x64 macros, 5.15 to 5.46 ns at slow
(section 5.1), about 2.3 ns of setup to spare at 8.333 ns. The read
port's address and enable keep several nanoseconds of setup, and the
advance eases their hold into the macro, as in section 5.1.

11.5 Grid and feed points
-------------------------

The grid keeps the structure of section 3.1: Metal1 rails, TopMetal1
straps 2 µm wide with each net at a 192 µm pitch and the two nets 96 µm
apart, a via stack at every crossing with a rail of the strap's net, and
Metal5 straps across every SRAM at a 16 µm pitch. The straps are the
block's supply pins, and TopMetal2 stays the chip's.

Strap phase. The two straps nearest the notch's inner corner stand a
quarter pitch (48 µm) either side of it, so that no stack column stands
against the notch wall (section 3.4). Release 2.1's corner lies at
x = W/2; the derivative's lies at x = 1,197.12 µm, 2.88 µm west of W/2,
and the phase is taken from the corner itself. The strap centres, from
the west edge as drawn, are then:

- VSS at x = 93.12 + 192 k µm and VDD at x = 189.12 + 192 k µm
  (release 2.1: 98.88 + 192 k and 194.88 + 192 k);
- west of the notch wall, k = 0 to 5 of each net (VSS 93.12 to
  1,053.12 µm, VDD 189.12 to 1,149.12 µm), over the core's full height
  (y = 7.56 to 2,396.52 µm);
- east of the notch wall, k = 6 to 11 (VSS 1,245.12 to 2,205.12 µm,
  VDD 1,341.12 to 2,301.12 µm), over the north arm (y = 1,304.10 to
  2,396.52 µm).

Every row piece still has a strap of each net over it. The shortest
pieces are those west of the flow tables' halos (x = 9.6 to 212.48 µm,
202.88 µm, under VSS 93.12 and VDD 189.12) and those beside the reorder
pair's halos (205.76 µm under the same two, and 206.67 µm from
x = 980.85 µm to the notch wall under VSS 1,053.12 and VDD 1,149.12).
A rail runs at most 82.5 µm (west) and 88.3 µm (east) beyond the last
stack to the core's edge, under the 190 µm of the design case in
section 3.3.

Feed points. The chip's TopMetal2 straps are assumed as in section 3.6:
east to west, 10 µm wide, VDD centred 25 µm and VSS 75 µm above each
multiple of 100 µm from the block's south edge. A crossing is a feed
point where the 10 µm strap lies within the TopMetal1 strap's length
(scripts/power_sources.tcl). The full-height straps take VDD straps at
y = 25 to 2,325 µm (24) and VSS straps at y = 75 to 2,375 µm (24). The
north-arm straps take VDD at y = 1,325 to 2,325 µm (11) and VSS at
y = 1,375 to 2,375 µm (11). With 6 straps of each net in each group,
each net has 6 x 24 + 6 x 11 = 210 feed points. The table splits them
by arm, the west arm being the part below the notch's horizontal edge
(y < 1,296.54 µm) and the north arm the part above it.

===================  ======================  ======================
Feed points, each    jota_erb (release 2.1,  jota_erb_compact
net                  234 in the sources)     (derived)
===================  ======================  ======================
West arm             6 x 13 = 78             6 x 13 = 78
North arm, west of   6 x 13 = 78             6 x 11 = 66
the notch wall
North arm, east of   6 x 13 = 78             6 x 11 = 66
the notch wall
Total                234                     210
Core area per point  19,628 µm²              19,657 µm²
===================  ======================  ======================

Each feed point serves about the same core area as in release 2.1, and
the workload current falls a little with the 128 read registers. The
list itself is generated by ``make power-sources`` from the derivative's
grid stage (signoff/jota_erb_compact.sources.toml): 210 VDD and 210 VSS
feed points, at the strap centres and heights above. The static drop
from those points, at the typical corner on the workload run of
14.95 mW, is 2.73 mV (0.23%) on VDD and 1.37 mV (0.11%) on VSS, against
3% each (sign-off run so_c4 on trial c4's layout). Under MX
or R180 the same crossings need the chip's straps at VDD 79.08 µm and
VSS 29.08 µm above each multiple of 100 µm from the placed block's
south edge (2,404.08 µm less the drawn phase).

11.6 Level settings
-------------------

The stage scripts are release 2.1's and find objects by query. What
differs between the levels stands in each level's settings, and the
table lists what the stages read from them.

=======================  ===========================  ===========================  ====================
Setting                  jota_erb, jota_erb_133       jota_erb_compact             Read by
=======================  ===========================  ===========================  ====================
Outline (box W x H)      2,405.76 x 2,593.08 µm       2,400.00 x 2,404.08 µm       floorplan, floorplan
                                                                                   check
Notch (size, inner       1,202.88 x 1,296.54 µm at    1,202.88 x 1,296.54 µm at    floorplan, grid,
corner)                  (1,202.88, 1,296.54) µm,     (1,197.12, 1,296.54) µm      place (bands),
                         W/2 and H/2                                               floorplan check
Ring macro master and    RM_IHPSG13_2P_512x32, 4 a    RM_IHPSG13_2P_1024x32, 2 a   synthesis, floorplan,
count                    ring, column of two pairs    ring, one pair, pinless      grid, tree, floorplan
                                                      sides on the core's edges    check
Flow-table master        RM_IHPSG13_1P_256x64         the same                     floorplan, grid
Grade the stages aim at  jota_erb_133: 7.5 ns,        jota_erb_compact: 8.333 ns,  synthesis, place,
                         15.0 ns                      16.666 ns                    tree, repair, route
Read-path checks         advance at least 0.20 ns;    the same                     tree, route
                         read slack at least +0.10
                         ns (tree), 0 (global route)
Read-port feed           highest worst read-port      the same                     tree
                         slack within 0.45 ns of
                         advance (release 2.4;
                         before: nearest to 0.3 ns
                         of mean advance)
Window pair's channel    80 µm, as every channel      140 µm (release 2.2 to 2.3:  floorplan
                                                      120 µm)
Transmit table's place   halfway between the          62% of the free height       floorplan
                         receive table's back halo    above the receive table's
                         and the north core edge      back halo
Density bands            five bands from W/2, H/2     four bands from the notch's  place
                         and the tables (two under    inner corner and the
                         the tables' pin edges since  tables, derived from trials
                         release 2.4)                 c0 to c3
Decap total and ECO      2.7 nF, three quarters of    the same                     route
room                     each 50 µm square
Feed points              signoff/jota_erb.sources     the level's own sources      sign-off ir
                         .toml (234 a net)            file (210 a net, derived)
=======================  ===========================  ===========================  ====================

The floorplan check takes the notch from the same setting, and holds it
to at least 1,202.88 x 1,296.54 µm (design review C-3). The density
bands are taken from the notch's inner corner and the tables (section
2.3), and each trial was judged at global route by its overflow and its
tightest area (runs/pd_compact.rst). Four bands came out of trials c0
to c3, each over the overflow of the trial before:

1. the passage between the arms, from two channels west of the receive
   table's east end to one channel east of the notch's inner corner and
   from one channel below the corner to the receive table's back halo
   (trial c0: one track over under the table's east end);
2. the gap between the two flow tables, to the corner's x;
3. along the transmit table's east end, from one channel west of it and
   one channel below the table to one halo above it (trial c1: one
   track over under the table's south-east corner);
4. west of the tables' west ends, from one channel below the receive
   table to one halo above the transmit table (trial c2: one track over
   beside the receive table's south-west corner).

Trial c3 still overflowed by one track under the transmit table's
south-east corner; trial c4 moved the table to 62% of the free height
(section 11.3). Trial c4's global route has no overflow (0 on every
layer, usage 18.4% to 25.0% on Metal2 to Metal5), and its tightest area
is (1,195.2, 1,785.6) to (1,224.0, 1,814.4) µm, at the notch wall's x
in the north arm, at 105% of what detailed routing can fill, with 0.0%
of the die above 100% (route log of trial c4).

11.7 Figures from the first layout
----------------------------------

The derivative's layout gives the figures below. The measured column
is trial c4's (section 11; its stage logs, floorplan DEF, sources file
and sign-off run so_c4); the release run so_c22 repeats it.

=====================================  ===========================  ========================================
Figure                                 Derived here                 Measured (trial c4)
=====================================  ===========================  ========================================
Placeable rows                         2,623,685 µm² (11.2)         2,625,320 µm² (floorplan DEF)
Utilization at the floorplan           about 54.2% (11.2)           54.2% (floorplan log)
Decap candidates and decaps placed     114,075; 2,700 pF within     114,911; 80,919 cells, 2,700.0 pF
                                       the ECO room (11.2)          within the caps (route log)
Read-clock advance per pair            aim 0.3 ns (11.4)            0.355 to 0.380 ns after the tree's
                                                                    repair, 0.363 to 0.382 ns at global
                                                                    route (11.4)
Read slack per 1024x32, tree stage     at least +0.10 ns (11.4)     +0.238 to +0.302 ns (tree stage),
and global route                                                    +0.244 to +0.298 ns (global route)
Read slack per 1024x32, sign-off       +0.170 to +0.270 ns with     +0.255 to +0.297 ns (so_c4)
                                       release 2.1's feeds (11.4)
Feed points of each net                210 (11.5)                   210 VDD, 210 VSS (sources file)
Static IR drop, VDD and VSS            limit 3% each (release 2.1:  VDD 2.73 mV, 0.23%; VSS 1.37 mV,
                                       0.27% and 0.11%)             0.11% (so_c4)
Global-route overflow, tightest area   0                            0; 105% at (1,195.2, 1,785.6) to
                                                                    (1,224.0, 1,814.4) µm (11.6)
Die area (sign-off figure)             5,769,792 µm² (11.3)         5,769,792 µm², under 5,770,400 µm²
                                                                    (so_c4)
=====================================  ===========================  ========================================
