=====================================================================
Jota-ERB integration notes
=====================================================================

1. Block
========

``jota_erb`` is a hard block, one Ethernet-encapsulated RapidIO bridge
port, placed flat in IHP SG13G2. Its outline is an L, a bounding box of
2,405.76 x 2,593.08 µm whose missing south-east quarter is left for the
RapidIO PCS, which must touch the SerDes at the die edge. spec/jota_erb.rst specifies the block, and
doc/interface.rst what is seen at its ports.

1.1 Layouts and the figures here
--------------------------------

Release 2.6 lays both layouts out again on the mended netlist of its
acknowledgment queue (runs so_r26, so_r26_133 and so_c26;
runs/release26.rst), with release 2.5's flow and level settings and, at
the derivative, the flow-enable bank's selects padded
(runs/pd_release26.rst). Outline,
notch, pins and their layers, macro masters and count, clocks, modes and
the views' formats are those of releases 2.1 (``jota_erb``) and 2.2
(``jota_erb_compact``); at the derivative the window pair's channel is
140 µm and its lower macro stands 18.9 µm lower than in release 2.2
(release 2.4). Each figure below names the run that gave it. Runs of
releases 2.1 to 2.5 (so_r21, so_r22, so_c22, trial_r24, drc_extra24,
density22 and the like) were taken on those releases' layouts and were
not taken again on release 2.6's; the sign-off figures of release 2.6's
layouts (timing, power, IR drop, clocks, hold buffers, view check) are
in runs/release26.rst and the README's targets.

2. Instances
============

The chip holds two instances, one per backhaul link. Nothing in the
block depends on which copy it is or on its orientation. Each copy's
MAC address, EtherType and flows come from its own registers. Each
instance needs its own:

- AHB-Lite slave select (``ahb_hsel``) for an 8 KB address window, since
  ``ahb_haddr`` has 13 bits;
- interrupt line (``irq``, active high, level, from a fab_clk flop);
- Ethernet MAC with its ``eth_rx_clk`` and ``eth_tx_clk``;
- RapidIO transport neighbor and PHY with its ``rio_clk``.

``core_clk``, ``fab_clk``, ``rst_n``, ``test_mode`` and ``scan_en`` may be
shared. The timing views hold in every orientation below.

2.1 Orientation
---------------

The notch must hold the RapidIO PCS against the SerDes at the die edge,
so each instance sits in a die corner with its notch on the die edge.
The LEF abstract allows the mirrored placements (``SYMMETRY X Y``). The
block is never rotated by 90 degrees: its SRAMs are placed mirrored
only, and its pin layers follow the routing direction of each edge. The
table gives where each interface lies in each allowed orientation. With
both SerDes on the south side, one instance takes R0 in the die's
south-east corner and the other MY in the south-west corner. MX and
R180 serve a SerDes on the north side.

=============================  ==============  ==============  ==============  ==============
Interface (edge as drawn)      R0              MY              MX              R180
=============================  ==============  ==============  ==============  ==============
Notch (PCS) corner             south-east      south-west      north-east      north-west
Clocks, AHB-Lite, scan, irq    north           north           south           south
Ethernet                       west            east            west            east
RapidIO receive                notch, top      notch, top      notch, bottom   notch, bottom
RapidIO transmit               notch, west     notch, east     notch, west     notch, east
=============================  ==============  ==============  ==============  ==============

Mirroring keeps every pin on its layer (Metal2 on the edges that run
east to west, Metal3 on those that run north to south) and reverses the
pin order along the mirrored edges. The Ethernet transmit group stays in
the upper half of its edge in R0 and MY and moves to the lower half in
MX and R180, with the receive group opposite.

Mirroring about the vertical axis (MY) keeps the supply pins' relation
to the chip's east-west TopMetal2 straps, so the feed points and the IR
result of section 4 hold. Mirroring about the horizontal axis (MX,
R180) moves the straps' phase against the block; section 4 gives the
phase that keeps the analysed feed points.

2.2 Keep-out
------------

The chip routes nothing over the block below TopMetal2. The LEF abstract
obstructs Metal1 to TopMetal1 and Via1 to TopVia1 over the whole L, cut
back only around each pin by the layer's minimum spacing, and from each
notch pin on to the notch's edge, so that the chip's wire reaches it from
the notch. TopVia2 and
TopMetal2 stay free for the chip's supply straps and their vias onto
the block's TopMetal1 pins, and the chip may run TopMetal2 signals there
too. The abstract also gives the L on the OVERLAP layer. The notch is
outside the block: the PCS and the chip's wires to the notch pins use it.
Signal pins touch the outer edges. The notch pins stand 0.3 µm back
from the notch's edges, and the chip's wires reach them from the notch.

3. Pins, clocks and reset
=========================

3.1 Pin sides
-------------

The pins lie on these edges, at a 4.8 µm pitch, on Metal2 along the
north edge and the notch's horizontal edge and on Metal3 along the west
edge and the notch's vertical edge. The pins on the two inner edges of
the notch stand 0.3 µm back from the edge, so that the chip's router does
not take them as touching the notch. The LEF abstract gives every pin's
position.

==============================  ================================================
Interface                       Edge (as drawn)
==============================  ================================================
Clocks, reset, test, scan       north, with eth_tx_clk and eth_rx_clk at the
                                west end and core_clk, fab_clk and rio_clk
                                near the middle of the edge
AHB-Lite slave, irq             north
Ethernet transmit               west, upper half
Ethernet receive                west, lower half
RapidIO receive                 notch, horizontal inner edge
RapidIO transmit                notch, vertical inner edge
==============================  ================================================

3.2 Clocks
----------

The chip supplies five clocks:

- ``core_clk`` and ``fab_clk`` from the chip clock generator, at the
  periods of one of the two grades below. The block times them as one
  synchronous pair, 1:2, with rising edges aligned at its pins. The chip
  must deliver them so, and counts any offset between the two pins in its
  own skew budget.
- ``eth_rx_clk`` and ``eth_tx_clk`` at 78.125 MHz from the MAC, and
  ``rio_clk`` at 78.125 MHz from the RapidIO PHY. Each is asynchronous to
  all others.

One netlist and one layout serve two speed grades, each signed off as a
level of its own. A grade sets the periods of ``core_clk`` and
``fab_clk`` and nothing else: the other clocks, the port budgets, the
scan shift mode and every target are the same at both. The chip reads
the SDC views of the grade whose clocks it delivers, and the same
Liberty, LEF, GDS, netlist and SPEF at either grade (section 5.1). The
table gives the two grades and their SDC views.

=============  ============  =============  ==========================================
Level          core_clk      fab_clk        SDC views (func, shift)
=============  ============  =============  ==========================================
jota_erb       8.333 ns      16.666 ns      ``jota_erb.func.sdc``,
               (120 MHz)     (60 MHz)       ``jota_erb.shift.sdc``
jota_erb_133   7.5 ns        15.0 ns        ``jota_erb_133.func.sdc``,
               (133.33 MHz)  (66.67 MHz)    ``jota_erb_133.shift.sdc``
=============  ============  =============  ==========================================

At 120 MHz the views take ``fab_clk`` at exactly twice the ``core_clk``
period, 16.666 ns (within the block specification's 16.667 ns), so that
a timer sees the 1:2 relation. A chip that delivers the 133 MHz clocks
and reads the 120 MHz views, or the other way round, times every path
into a ``core_clk`` or ``fab_clk`` register of the block against the
wrong period.

Port budgets count from the clock edge at the block's clock pin. The
block's own insertion delay is inside them and inside every arc of the
Liberty views. The block specification limits it to 3.0 ns on core_clk
and 2.7 ns on the other clocks at the slow corner, with 0.6 ns of skew
per domain.

The table gives the insertion of each tree at each corner, measured on
release 2.1's routed block of sign-off run so_r21 with its extracted
parasitics, one corner loaded at a time (``make clock-insertion``,
scripts/clock_insertion.tcl). The trees are the same at both grades.
Min, mean and max are taken over the tree's rising-edge sinks (flop and
SRAM clock pins), each midway between its early and late arrival with
5% OCV; late is the latest late arrival.

.. include:: generated/clock_insertion.rst

The core_clk tree's skew is 0.473 ns at the slow corner against the
block specification's 0.6 ns, with the SRAMs' clock pins and the flops
behind the 273 clock gates counted as sinks (clock_report.log of ``make
signoff`` at 28449cc). Its earliest sinks are read-port clock pins,
which the tree feeds 0.35 to 0.41 ns ahead of the macros' read
registers on purpose (doc/plan.rst, section 4.1). Each clock gate is a
node of the tree; the insertion below is that of the flops behind it.

The chip delivers ``core_clk`` and ``fab_clk`` with their rising edges
aligned at the block's pins. The block balances its two trees behind the
pins to within 0.3 ns of each other (0.136 ns measured at the slow
corner, make signoff at 28449cc), so the chip balances only its own distribution up
to the two pins. A chip register that talks to the block's ports sees
the block's insertion through the views' arcs. The chip's clock tree builder can
take the mean insertions above as the latency of the pins' sinks.

In scan shift the tester's 25 MHz clock drives all five clock pins. Each
pin feeds its own tree, the same tree as in ``func``: no clock is muxed
inside the block, and every clock gate's test enable follows ``scan_en``,
so every register is clocked. The trees' insertions differ by up to
0.81 ns (core_clk's latest sink against eth_tx_clk's earliest, slow
corner, run so_r21), and a lockup latch at
every passage between two trees holds the chain's data for half a test
cycle. The shift views time each pin as a 40 ns clock with its edge at
the pin, so the chip times the offset between the five pins of its test
clock distribution against the views.

3.3 Reset
---------

``rst_n`` is asynchronous and active low, shared by all five domains. It
must stay low for at least four fab_clk periods in both modes (block
specification, section 3.2): 66.7 ns at 120 MHz and 60 ns at 133 MHz. A
domain enters reset as soon as ``rst_n`` falls, without a clock. Each
domain leaves reset at the second or third edge of its own clock after
``rst_n`` rises, and the flow tables are then cleared in 256 core
cycles. The master waits for STATUS.INIT_DONE before it programs the
flow tables. doc/interface.rst, section 5, gives the sequence at the
ports.

core_clk and fab_clk are never stopped separately. A port clock may be
stopped while ``rst_n`` is low, for example ``eth_rx_clk`` while the
link is down. Its domain then stays in reset after ``rst_n`` rises until
the clock gives two edges, while the rest of the block runs. This is the
only case in which one domain is in reset alone (block specification,
section 3.3).

No port accepts a transfer while the logic behind it is in reset. The
ports then hold these values (block specification, section 3.3, and the
reset branches of the RTL):

=============================  ==============================================
Domain in reset                Ports meanwhile
=============================  ==============================================
fab_clk                        ``ahb_hreadyout`` low, ``ahb_hresp`` OKAY,
                               ``ahb_hrdata`` zero, ``irq`` low; an address
                               phase waits and is taken at the first fab_clk
                               edge after the release
core_clk, or the port's own    ``rio_rx_tready`` and ``eth_rx_tready`` low
                               until the flow tables are cleared
eth_tx_clk, rio_clk            ``eth_tx_tvalid`` or ``rio_tx_tvalid`` low
eth_rx_clk alone               no frame received; the far sender times out,
                               replays and, past TRY_LIMIT, gives up
eth_tx_clk alone               the transmit FIFO fills, ``rio_rx_tready``
                               falls once the window or its FIFO is full
rio_clk alone                  no packet enters or leaves; frames behind a
                               stalled cut-through are dropped and recovered
                               by the far sender, acknowledgments still pass
=============================  ==============================================

Both sides of each clock-crossing FIFO are cleared by the same
assertion, so a side that leaves reset late finds the pointers
consistent and the FIFO resumes without loss.

With ``test_mode`` = 1 the block's reset synchronizers are bypassed and
``rst_n`` acts directly, for the tester. The views carry ``rst_n`` as a
recovery and removal arc against each clock. The block bounds the path
from the pin to its synchronizers itself (one ``core_clk`` period in
``func``, 8.333 ns or 7.5 ns by grade, and 40 ns in ``shift``, without
clock latency), and a timing model cannot carry that
form of bound, so the chip times ``rst_n`` as an asynchronous input and
leaves its arcs unchecked (section 5.2).

3.4 Boundary buffers
--------------------

Every data input (``rst_n``, ``test_mode``, ``scan_en`` and ``scan_in``
included) drives exactly one ``sg13g2_buf_4`` inside the block, and every
data output (``scan_out`` included) is driven by exactly one. Each buffer
stands fixed in the first rows behind its pin, its centre at most 25 µm
from the pin's centre (Manhattan), so the net between pin and buffer is
a short stub on the pin's layer (doc/plan.rst, section 2.5). The clock
ports drive their trees. ``ahb_htrans[0]`` is read nowhere and has no
net inside the block.

For the chip this means:

- an input pin loads the chip's net with the buffer's input, 3.46 fF at
  the slow corner, plus the stub; the largest port-net capacitance is
  5.4 fF (``eth_rx_tkeep[1]``, slow corner, port_buffers.log of ``make
  signoff`` at c583a53);
- an output pin drives the chip's net from an ``sg13g2_buf_4`` (up to
  1.2 pF in the slow-corner Liberty);
- the Liberty views' lumped pin capacitance equals the routed stub, so
  the views hold with a chip driver on every input (section 5.2).

4. Power and static IR
======================

The block has two supply nets, VDD and VSS, at 1.2 V nominal (1.08 V to
1.32 V over the corners). The block draws nothing on TopMetal2, which
belongs to the chip. Signals inside the block use Metal1 to Metal5.

4.1 TopMetal1 pins
------------------

The supply pins are vertical TopMetal1 straps, 2 µm wide, which the LEF
abstract gives as the pins VDD and VSS. VDD and VSS each stand at a
192 µm pitch, 96 µm apart, across the whole outline. As drawn (R0), the
VSS straps stand at x = 98.88 + 192 k µm and the VDD straps at
x = 194.88 + 192 k µm (centres, from the block's west edge), so that the
two nearest the notch's inner corner lie 48 µm either side of it. Under
MY the centres mirror to x = W - 98.88 - 192 k and x = W - 194.88 - 192 k,
with W = 2,405.76 µm. A 2 µm pin holds one column of TopVia2 cuts across
its width, five along a 10 µm TopMetal2 strap.

4.2 Chip straps and feed points
-------------------------------

The block's static IR drop is judged under one assumption about the
chip's grid (design review item DR-9). The chip must meet it or repeat
the analysis:

- The chip's TopMetal2 straps run east to west over the block, 10 µm
  wide, with one VDD and one VSS strap in every 100 µm of height.
- Their phase against the block as drawn is VDD centred 25 µm and VSS
  centred 75 µm above each multiple of 100 µm from the block's south
  edge.
- The block is fed only where a TopMetal2 strap crosses a TopMetal1 pin
  of the same net, through a TopVia2 array at that crossing: 234 VDD
  and 234 VSS feed points (signoff/jota_erb.sources.toml, generated by
  ``make power-sources`` from the grid's DEF).
- The drop from those crossings to every cell is within 3% per rail.
  The chip's own drop down to the crossings adds to this and belongs to
  the chip's share of the budget.

Under MY the crossings mirror with the pins and stay the same set.
Under MX or R180 the same crossings need the straps' phase mirrored:
VDD centred 68.08 µm and VSS centred 18.08 µm above each multiple of
100 µm from the placed block's south edge (2,593.08 µm less the drawn
phase). Another phase moves the crossings and needs a new IR run.

The kit's rule TM2.bR binds the chip's straps, since the block draws no
TopMetal2: two TopMetal2 lines must stand at least 5.0 µm apart where
one of them is wider than 5.0 µm and they run side by side for more than
50.0 µm. The values are those of the kit's KLayout deck, rule 5.25
TM2.bR (``TM2_bR`` = 5.0, ``TM2_bR_w`` = 5.0, ``TM2_bR_cr`` = 50.0 in
``libs.tech/klayout/tech/drc/rule_decks/sg13g2_tech_default.json``,
checked by ``beol/5_25_topmetal2.drc``, kit ihp-sg13g2). The deck checks
it only with its recommended rules enabled, so the chip measures it
itself. The plain minimum space is 2.0 µm (TM2.b). The assumed straps
are 10 µm wide and stand 40 µm apart edge to edge, VDD to VSS, and
every other TopMetal2 line the chip runs over the block beside a strap
needs the same 5.0 µm.

4.3 Measured drop
-----------------

The block's share of the chip's drop is what its own static IR run
measures from the crossings. The drop depends on the grade through the
current. The table gives it for the workload run at the typical corner,
from the 234 crossings of each net: 16.16 mW at 120 MHz (run so_r21) and
17.45 mW at 133 MHz (run so_r21_133).

=====  ======================  ======================  =====================
Rail   120 MHz (so_r21)        133 MHz (so_r21_133)    Block's budget
=====  ======================  ======================  =====================
VDD    3.25 mV, 0.271%         3.49 mV, 0.291%         3% (36 mV)
VSS    1.30 mV, 0.109%         1.43 mV, 0.119%         3% (36 mV)
=====  ======================  ======================  =====================

The worst VDD point is the same at both grades, the cell ``_40946_`` at
(992.64, 804.65) µm; the worst VSS point is the spare flop
``spare_65_flop_0`` at (2,363.46, 1,686.18) µm. Release 2.0 dropped
0.46% and 0.52% on VDD (runs so_r20 and so_r20_133); the drop falls
with the workload current, which the clock gates cut by 62%.

The worst VDD point of release 1.1 (run so_r11, 4.91 mV, 0.41%) lay at
the same edge. There the run record of the VDD static drop of release
1.1 (sections 5 to 8) found that the IR solver's model of Metal1
overstates the drop: wherever the supply fingers of two cells across a
rail overlap in x by 5 to 10 nm, the solver passes the rail's current
through a strip of that width, 17 to 38 Ω, and the decaps multiply such
places. That analysis was not repeated on release 2.0's layout, and the
figures above stand as measured.

The block therefore takes under a tenth of the 3% per rail (0.291% on
VDD at 133 MHz); the rest is left to the chip's grid above the
crossings.

The chip's drop from its supply down to the crossings adds to these.
The block's grid is derived in doc/plan.rst, section 3.

4.4 Decoupling
--------------

The block holds 2.7 nF of decap cells (``sg13g2_decap_8`` and
``sg13g2_decap_4``): 100 ``sg13g2_decap_8`` at the pin edge of each SRAM
and the rest where the grid's static drop is worst, 80,942 cells and
2,700.0 pF in all (7_route.log of ``make signoff`` at 28449cc). They keep
the local droop at a ``core_clk`` edge within 84 mV (7% of 1.2 V) while
the chip's grid delivers the mean current at the TopMetal1 pins.

Release 2.1's clock gates cut the mean current to 13.47 mA at 120 MHz
and 14.55 mA at 133 MHz (runs so_r21 and so_r21_133), but not the charge
of an edge at which every gate is open, as in shift or when the traffic
wakes many groups at once: about 296 pC, release 2.0's 283.8 pC with the
gated tree's 13% more capacitance. The chip's grid brings less of that
charge within the 2 ns after the edge, so the block's rails must give
more than in release 2.0. doc/plan.rst, section 10.6, derives 2.65 nF at
120 MHz and 2.60 nF at 133 MHz; the 2.7 nF covers both grades. The
block's own capacitance between the rails (0.56 nF) is still the
estimate from release 1.0. The chip's own supply variation at the feed
points is outside this budget. No dynamic droop analysis was run.

4.5 Workload and idle power
---------------------------

The sign-off's power check gives the block's power at the typical
corner (1.2 V, 25 C) on the bench's workload run, at each grade's
periods. The idle figure counts the same check over 80 to 130 µs of the
workload run at 120 MHz and over 88.4 to 133.4 µs at 133 MHz (6,000 core
cycles each), where the clocks run and no port moves but the sinks'
``tready`` (``make power-idle``, ``make power-idle IDLE_LEVEL=jota_erb_133``).
The 133 MHz figure is run so_idle22_133, the power check alone on release
2.2's build of ``jota_erb`` (byte-equal to release 2.1's layout), 82.6%
of the workload power.

==============  ================  ================  ==========================
Figure          120 MHz (so_r21)  133 MHz           Release 2.0 (so_r20,
                                  (so_r21_133)      so_r20_133)
==============  ================  ================  ==========================
Workload        16.16 mW          17.45 mW          42.56 mW, 46.88 mW
Clock trees     6.51 mW           7.08 mW           12.89 mW, 14.19 mW
Registers       7.84 mW           8.48 mW           27.87 mW, 30.81 mW
Logic           1.10 mW           1.16 mW           1.08 mW, 1.14 mW
SRAMs           0.72 mW           0.73 mW           0.72 mW, 0.73 mW
Idle            13.25 mW          14.41 mW          41.22 mW (so_idle)
==============  ================  ================  ==========================

The goals of the chip's budget are 36.0 mW at 120 MHz and 39.8 mW at
133 MHz. The sign-off's power check charges a clocked scan flop about
twice the clock-pin energy a cycle that the kit's Liberty gives
(doc/plan.rst, section 10.2); a chip-level power analysis with another
tool may read the registers' share lower.

5. Views delivered
==================

5.1 Files
---------

``make views`` builds the views of release 2.0's final layout into
build/jota_erb/final/, and ``make signoff`` builds them before it signs
off both grades. The GDS, the LEF, the netlists, the SPEF and the
Liberty views are one set, shared by both grades. Only the SDC views come
per grade and mode, named after the grade's sign-off level
(section 3.2). The table gives each file.

==============================  ================================================================
File                            Content
==============================  ================================================================
jota_erb.gds                    the full layout, merged with the kit's cells and SRAMs; a
                                text label with each pin's name on the pin's metal at
                                datatype 25, over its pin shape at datatype 2 (checked by
                                ``make gds-labels``)
jota_erb.lef                    abstract: the L on OVERLAP, signal pins on the plan's edges
                                and layers, the TopMetal1 supply pins, obstructions on
                                Metal1 to TopMetal1 and Via1 to TopVia1, antenna data on
                                every signal pin (section 5.3)
jota_erb.MODE.CORNER.lib        timing views, MODE func or shift, CORNER slow, typ or fast,
                                each written in a session of its own corner and mode;
                                shared by both grades
jota_erb.v                      the final netlist, every cell but fill, with scan chains,
                                lockup latches and antenna diodes
jota_erb.sim.v                  the netlist for simulation: no fill, antenna diode, decap
                                or tap cell
jota_erb.CORNER.spef            parasitics of the final layout at slow, typ and fast
jota_erb.MODE.sdc               the constraints of the 120 MHz grade (level jota_erb), MODE
                                func or shift, as the chip reads them: plain commands and
                                numbers, clocks propagated behind the block's trees
jota_erb_133.MODE.sdc           the same at the 133 MHz grade (level jota_erb_133)
==============================  ================================================================

Each grade's two SDC views are written in a session of their own with
the level's periods from its sign-off configuration. Their
``set_driving_cell`` commands name the cell without a library, so that an
analysis with any one corner loaded takes that corner's cell. The two
``func`` views differ in 11 commands: the periods of ``core_clk`` and
``fab_clk``, their setup uncertainty, the six bounds of the crossings
between ``core_clk`` and the three asynchronous clocks, and the bound on
``rst_n``. The ``shift`` views are the same at both grades, since every
clock runs at the 40 ns test cycle. ``make sdc-grades``
(scripts/sdc_grades.py) holds the views to this. Apart from these
commands both grades' views must agree line for line, and each bound
that follows a period must have the value computed from its own grade's
periods:

- setup uncertainty, 3% of the clock's period rounded up to the
  picosecond;
- each crossing's ``set_max_delay``, the smaller period of the pair;
- the bound on ``rst_n``, the ``core_clk`` period of the mode.

A 133 MHz view with the ``core_clk`` to ``eth_tx_clk`` bound typed as
8.333 ns is seen to fail (``make
selftest-sdc_grades-crossing_bound_typed``), although that line reads the
same in both grades' views.

The Liberty views are written from the mode constraints less the
driving cell on the clock ports (scripts/view_sdc.sh filters
``constraints/*.sdc`` into ``view_sdc/``), since a timing model counts the clock
port's driver into every arc. The func and shift views differ in their
clocks and case analysis, so the chip reads the shift views to time scan
at 25 MHz.

The views are written at the 120 MHz grade's periods and serve both
grades. Written at 133 MHz, every setup, hold, clock-to-output, pulse
width and clock tree arc came out the same to 0.01 ps (run views_t1, on
release 2.0's trial layout t1; the comparison was not repeated on the
release layout). The only arc that follows the period is
``minimum_period`` on ``core_clk`` and ``fab_clk`` in ``func``, which
holds the block's setup uncertainty: at 133 MHz it would be 25 ps lower
on ``core_clk`` and 50 ps lower on ``fab_clk``. At the 133 MHz grade
the shared views are therefore pessimistic by that much against a view
of their own grade. At the slow corner the release views give 7.395 ns
on ``core_clk`` and 6.940 ns on ``fab_clk`` (``make signoff`` at
c583a53). The arc follows the layout tool's own timing, whose worst
setup slack at 7.5 ns is +0.134 ns (10_final.log of the same build)
against the sign-off's +0.107 ns (run so_r20_133). The 25 ps
that writing at 120 MHz adds on ``core_clk`` takes up that difference.
The 133 MHz sign-off puts the slowest ``core_clk`` path at 7.393 ns, so
the view's arc is not optimistic, by a margin of 2 ps. The run record of
the hand-off views, section 11, gives the figures.

5.2 View check
--------------

``make view-check`` (scripts/view_check.sh) times the block as the chip
does, as one cell of its Liberty view in OpenSTA with every pin tied to
a top-level port of the same name, under the grade's SDC view. It
compares each data port's worst setup and hold slack, rise and fall
apart, with flat timing of the routed netlist and its SPEF in the layout
tool, under the mode constraints at the grade's periods, at each corner
and mode. It also holds the pin names and directions of the LEF, the six
Liberty views and the netlist to each other. The SDC view holds the same
constraints as written by the layout tool, so the slack difference is
the error of the view's setup, hold or clock-to-output arc. The check
runs at both grades, each in a folder of its own
(build/jota_erb/view_check/LEVEL/), and fails if either grade fails.

The check runs twice at each corner and mode: with no driving cell on
either side ("pins", the arcs at the pins alone), and with the
constraints' ``sg13g2_buf_4`` on every data input ("drivers", as the
chip drives them). Both fail where the view is more than 10 ps
optimistic (a fifth of the block specification's 50 ps hold
uncertainty, since optimism hides a miss at the chip) or more than 25 ps
pessimistic (pessimism only costs the chip margin). A Liberty view with
one setup arc 30 ps short is seen to fail (``make
selftest-view-setup_arc_shifted``), and so are the 133 MHz check's
Liberty views read with the 120 MHz SDC views, 1,616 ps optimistic on
the AHB-Lite ports (run record of the hand-off views, section 8). The
table gives the check of the release views, run by ``make signoff`` at
c583a53 (view_check_jota_erb.log and view_check_jota_erb_133.log). Both
grades pass with the same figures to 0.1 ps.

===========  =========  =============  ==================  ===================================
Mode         Corner     Ports          Pins                Drivers (``sg13g2_buf_4``)
===========  =========  =============  ==================  ===================================
func         slow       262 compared   +0.0 ps, -19.3 ps   +0.1 ps, -19.2 ps
func         typ        262 compared   +0.1 ps, -13.5 ps   +0.1 ps, -13.4 ps
func         fast       262 compared   +0.0 ps, -6.7 ps    +0.0 ps, -6.7 ps
shift        slow       286 compared   +0.0 ps, -19.3 ps   +0.1 ps, -19.2 ps
shift        typ        286 compared   +0.1 ps, -13.5 ps   +0.1 ps, -13.4 ps
shift        fast       286 compared   +0.0 ps, -6.7 ps    +0.0 ps, -6.7 ps
===========  =========  =============  ==================  ===================================

Each cell gives the largest optimism and the largest pessimism (view
less flat). The largest pessimism is at ``ahb_hsize[0]`` setup rise in
every row, 19.3 ps against the bound of 25 ps. The largest optimism is
0.1 ps, at a setup or hold check of an Ethernet port.

Two kinds of port are not compared, and the chip handles them as follows:

- ``scan_en`` and ``test_mode`` are constants in both modes (case
  analysis), and neither side times them.
- Ports bounded by ``set_max_delay -ignore_clock_latency`` carry a bound
  that a timing model cannot hold: the view counts the capturing tree's
  insertion that the bound leaves out. These are ``rst_n`` in both modes,
  and ``scan_in`` and ``scan_out`` in ``func``. The view differs from the
  block's own timing there by up to 0.87 ns on ``rst_n`` (shift) and
  1.43 ns on ``scan_out`` (func), slow corner, at both grades (the same
  logs). The block's sign-off holds these bounds
  itself, ``scan_in`` and ``scan_out`` carry no data in ``func``, and the
  chip times ``rst_n`` as an asynchronous input. In ``shift`` the scan
  ports are clocked and compared.

The Liberty pin carries each input net as one lumped capacitance. Since
each data pin drives one buffer at the pin (section 3.4), the net is a
stub of a few femtofarads, and a chip driver sees the same delay into
the view's pin as into the routed net: the "drivers" rows above stay
within the same bounds as the "pins" rows. In release 1.0 (run
so_clean3), with port nets of up to 0.40 pF, the view was up to 136 ps
optimistic for hold on ``scan_in[0]`` in ``shift`` and 29 ps on
``ahb_hwdata[9]`` in ``func`` (slow corner).

5.3 Antenna data
----------------

The layout tool's abstract carries the pin shapes. scripts/abstract_lef.py
computes the antenna data of every signal pin from the routed DEF and
the cells' LEF, and writes it into the abstract. The ranges given are
those of the release abstract (10_abstract.log of ``make signoff`` at
c583a53):

- ANTENNAGATEAREA on inputs, the gate area of every cell pin on the port
  net (0.315 to 1.451 µm²);
- ANTENNADIFFAREA on outputs, the diffusion area of the net's drivers
  and diodes (1.414 µm² on every output, the diffusion of its
  ``sg13g2_buf_4``);
- ANTENNAPARTIALMETALAREA and ANTENNAPARTIALMETALSIDEAREA per layer,
  the metal the block drew on the port net, wires and via pads merged;
- ANTENNAPARTIALCUTAREA per cut layer.

The chip's antenna check takes each layer's ratio when that layer is
etched, so a gate counts only the metal that reaches it through that
layer and below. The script therefore traces, for each pin, the part of
the port net that the pin reaches through each metal layer and below
(the DEF's wires and vias, and the placed cells' pin shapes), and finds
the layer at which each gate and diffusion joins that part.

On most pins every gate joins on the pin's own layer, through the
buffer's input at the pin. These pins carry one gate area and one
diffusion area for all layers, and the whole net's metal on each layer.

Where a gate joins the pin only on a higher layer, through a bridge that
the block's router put in, the pin carries the LEF 5.8 form
``ANTENNAGATEAREA value LAYER name`` on every metal and cut layer from
that layer up to TopMetal2, with the gate area joined at or below each
layer, and no gate area below it. The diffusion area is given per layer
in the same way. The partial metal and cut areas of such a pin are those
of the part that the pin reaches on each layer. One gate area for all
layers would make the chip's check charge the chip's and the block's
lower metal on the pin's side to a gate that is not yet connected when
that metal is etched.

The table gives the pins with per-layer data on the release layout and,
as history, on the layouts of releases 1.1 and 1.0. On an output, the
driver's diffusion joins above the pin's layer.

==========================  ==========================================  =====================
Layout and run              Pins with per-layer data                    Joining layer
==========================  ==========================================  =====================
Release 2.0, built by       ``core_clk``, ``eth_rx_clk``,               Metal5
make signoff at c583a53     ``eth_tx_clk``, ``rio_clk``
(trial_r20)
Release 1.1, a buffer at    ``core_clk``, ``eth_rx_clk``,               Metal5
each data pin               ``eth_tx_clk``, ``rio_clk``
(trial_layer_gate)
Release 1.0, so_clean3      20 inputs: ``core_clk``, ``eth_rx_clk``,    Metal5; Metal4 on
(trial_layer_gate_r10)      ``eth_tx_clk``, ``rio_clk``,                ``core_clk``,
                            ``ahb_hwdata[9]``, ``[12]``, ``[14]``,      ``eth_tx_tdata[0]``
                            ``scan_in[0]`` to ``[11]``, ``test_mode``;  and ``[6]``
                            28 outputs: ``scan_out[0]`` to ``[11]``,
                            ``eth_tx_tvalid``, ``eth_tx_tkeep[0]`` to
                            ``[3]``, 11 of ``eth_tx_tdata``
==========================  ==========================================  =====================

The abstract router trial (run record of the abstract trial, sections 5
to 7) routes two copies of the abstract and finds no antenna violation on
any of these three. On the release layout, ``eth_tx_clk`` comes closest
to its limit, at a cumulative ratio of 110.8 against 200 on Metal5, and
``rio_clk`` follows at 81.9 (run trial_r20). As history: ``rio_clk``
reached 99.7 on release 1.1 (run trial_layer_gate), and on release 1.0
``scan_in[10]`` and ``scan_in[11]`` reached 186.5 and 186.0 from the
block's own Metal5 bridge (run trial_layer_gate_r10), which left the
chip about 1.5 µm² of Metal5 on each of these pins.

The cumulative ratio that a gate collects on its own side of such a
bridge, below the joining layer, is not given (LEF's ANTENNAMAXAREACAR).
The block's own antenna check holds it, but the chip's check does not
add it to the ratio that it finds from the joining layer up. The
router's check reads ANTENNAMAXAREACAR as a lower bound of a pin's
cumulative ratio, not as an addend, so writing it would not close this.
The generator reports the figure for each pin with per-layer data. On
the release layout it is 110.20 on ``eth_rx_clk``, 1.21 on ``rio_clk``
and 0.34 on ``core_clk`` and ``eth_tx_clk`` (10_abstract.log of ``make
signoff`` at c583a53). Added to the ratio that the chip's check finds
on Metal5 in run trial_r20, the largest sum is 116.65 against 200, on
``eth_rx_clk`` (6.45 + 110.20). As history, release 1.1 gave at most
5.66 (``rio_clk``) and release 1.0 up to 189.37 (``scan_in[7]``, diodes
not counted).

``ahb_htrans[0]`` is connected to nothing inside the block (HTRANS[1]
alone tells a transfer) and carries no antenna data.

5.4 Hand-off figures
--------------------

The block specification asks for two figures at hand-off, and release
2.1 gives them at each grade. Both levels pass sign-off on the one
layout: run so_r21 (level jota_erb) and run so_r21_133 (level
jota_erb_133), both built by ``make signoff`` from a clean checkout of
28449cc. The hold-buffer share belongs to the layout and is the same at
both grades. Hold does not depend on the period, and the two runs give
the same hold slacks. The table gives the figures.

======================  ========================  ========================  ===============================
Figure                  120 MHz (jota_erb)        133 MHz (jota_erb_133)    Run
======================  ========================  ========================  ===============================
Hold buffers, share of  1.19%: 999 cells,         1.19%: 999 cells,         hold_buffers.log of make
standard-cell area      13,375.8 µm² of           13,375.8 µm² of           signoff at 28449cc
(limit 8%)              1,119,767.8 µm²           1,119,767.8 µm²           (scripts/hold_buffers.tcl)
Hold, typical corner,   func +0.150 ns,           func +0.150 ns,           so_r21 and so_r21_133,
func and shift          shift +0.150 ns           shift +0.150 ns           slack check
======================  ========================  ========================  ===============================

Release 2.6's layout gives 1.10% (968 cells, 12,414.1 µm² of
1,130,532.7 µm²; hold_buffers.log of make signoff at b85e93d) and hold
at the typical corner of +0.130 ns in func and in shift, at both grades
(so_r26, so_r26_133).

The share leaves out the 66 spare clusters (1,452 cells, 19,878.6 µm²),
none of which is in use. At the fast corner 341 of the hold cells sit on
paths that need their padding in func and 400 in shift, where every
clock gate is open. Hold at the fast corner is +0.063 ns in both modes
and at both grades, on the path from ``u_txsend.window_read_address[4]``
into ``u_window.u_bank0.u_macro`` (release 2.0's +0.057 ns ran into
reorder bank 1). The worst setup slack at the slow corner in
``func`` is +1.074 ns at 120 MHz (run so_r21) and +0.266 ns at 133 MHz
(run so_r21_133), both on a read path of a 512x32 macro.

Release 2.0's figures (runs so_r20 and so_r20_133) stand in its run
record and release note: hold buffers 0.92%, typical hold +0.146 ns.
Release 1.2's figures, on the layout of ECO 1, stand in the run record
of its sign-off run so_r12_eco1.

The kit ships the SRAMs' fast view at -55 C only, so the fast corner
(1.32 V) combines -40 C cells with -55 C macros. The chip's own analysis
meets the same mismatch.

5.5 Router trial
----------------

``make abstract-trial`` (tests/abstract_trial/) routes two copies of the
abstract in a test top, placed as section 2.1 gives them with both
SerDes on the south side: R0 in the south-east corner and MY in the
south-west corner, each notch on the die edge. TopMetal2 supply straps
lie on the pattern of section 4.2 with a TopVia2 array at each of the
234 + 234 crossings of each copy. Each of the 294 signal pins of each
copy is routed to a top port of its own 20.16 µm in front of it, on
Metal2 to TopMetal2, and the router's antenna check reads the
abstract's antenna values. The trial passes when every pin is reached,
the detailed router's violation report is empty and the antenna check
finds no violation. ``make abstract-trial-fault`` runs it on the
abstract with ``eth_tx_tvalid`` under an obstruction, which it must fail,
and ``make abstract-trial-fault-gate`` on the abstract with one gate area
for all layers (section 5.3), which it must fail on antennas. The run
record of the abstract trial gives every run.

====================  ====================================  =======  =======  ==========
Run                   Abstract                              Markers  Antenna  Result
====================  ====================================  =======  =======  ==========
trial_release         release 1.0 (so_clean3)               190      18       fail
trial_fixed           so_clean3, notch keep-out corrected   0        18       fail
trial_layer_gate_r10  so_clean3, per-layer gate area        0        0        pass
trial_r11             release 1.1 (so_r11)                  0        0        pass
trial_r20 on t1       release 2.0, trial layout t1          0        0        pass
trial_r20             release 2.0 (c583a53, so_r20)         0        0        pass
trial_r21             release 2.1 (28449cc, so_r21)         0        0        pass
trial_r22             release 2.2 (ee2112a, so_r22)         0        0        pass
====================  ====================================  =======  =======  ==========

The release abstract of release 2.1 is the LEF that ``make signoff``
wrote for the layout of 28449cc (built at 0decca1 with byte-equal
DEF), the one that the sign-off runs so_r21 and so_r21_133 read. Its
trial (trial_r21) reaches all 588 pins of the two copies with no open,
no router marker and no antenna violation. Release 2.2's abstract of
``jota_erb``, byte-equal to it, was tried again with both fault cases
(trial_r22, commit ``977eb4f``): the trial passes, the buried pin fails
on two Metal3 shorts at ``eth_tx_tvalid``, and the abstract with one gate
area for all layers fails on four antenna violations, ``core_clk`` and
``eth_tx_clk`` of each copy. Its worst clock pin is ``eth_tx_clk``, at a
cumulative ratio of 177.92 against 200 on Metal5. On release 2.0's
abstract the two fault cases failed as they must: the buried pin with two Metal3 shorts at
``eth_tx_tvalid``, one on each copy, and the abstract with one gate area
for all layers with two antenna violations, at ``rio_clk`` of each copy
(a cumulative ratio of 250.1 against 200 on Metal5, where the per-layer
data gives 81.9). On trial layout t1 the same fault had failed at
``core_clk``.

The earlier rows are history. Release 1.0's abstract left a strip of
obstruction 0.09 µm wide between each notch pin and the notch, and the
router shorted all 190 notch pins of the two copies; the generator now
runs each notch pin's keep-out on to the notch's edge. The same abstract gave nine input pins one gate
area for all layers, though their gates join only on Metal5, and the
router's check reported them; the generator now gives such pins their
gate area per layer (section 5.3).

The global router reports one track of overflow at each notch pin where
the block covers more than about half of the 7.2 µm gcell that holds
the pin (190 in the trial). The detailed router reaches every notch pin
without a marker. Not tried: shared nets, chip signals over the block on
TopMetal2, the MX and R180 orientations, and timing.

5.6 Fill and density
--------------------

The block's GDS holds no metal or active fill; its filler cells fill the
rows only. The sign-off runs leave the kit's density rules out, and the
chip fills every layer. ``scripts/density_report.sh`` runs the sign-off's
drc check with the density rules on a copy of the configuration and lists
what they find. On the release GDS of both layouts (runs density22 and
density22_compact, on the build of ``ee2112a``) the global minimum fails
on Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 800 µm
window minimum on Activ and Metal1 to Metal5; every other rule of the
density deck passes. The global densities, over the bounding box with
the notch included:

==========  ===========  ===============  ===================
Layer       Minimum      jota_erb         jota_erb_compact
==========  ===========  ===============  ===================
Activ       35%          25.96%           26.24%
Metal1      35%          25.01%           25.31%
Metal2      35%          12.93%           12.81%
Metal3      35%          15.60%           15.26%
Metal4      35%          13.86%           13.65%
Metal5      35%          10.43%           10.54%
TopMetal1   25%          1.49%            1.45%
TopMetal2   25%          0%               0%
==========  ===========  ===============  ===================

The 800 x 800 µm window rules (25% on Activ and Metal1 to Metal5) fail
in 8 to 36 windows a layer. The chip's fill must bring each layer to its
minimum. A fill over the block must keep clear of its pins, of its TopMetal1 supply
pins, and of the TopMetal2 straps and vias of the feed points (section
4.2). No fill was inserted or checked here.

6. Scan
=======

The block has 12 scan chains, stitched in the layout:

- ``scan_in[11:0]`` and ``scan_out[11:0]`` on the north edge, one pair per
  chain. In func ``scan_out`` follows the last register of each chain
  and is not to be used.
- ``scan_en`` = 1 shifts every chain. Every clock gate's test enable
  follows it, so all registers are clocked during shift.
- ``test_mode`` = 1 bypasses the reset synchronizers.
- The chains' lengths lie within 10% of each other: 871 or 872
  registers each, 10,461 in all (chain_report.log of ``make signoff`` at
  c583a53). The netlist and the release notes give each chain's length
  and order.
- Lockup latches sit at every passage between clock trees, four in
  release 2.0, so the five clock pins may be driven by one tester clock.

Shift is timed at 25 MHz with the north edge's port budgets (inputs
valid 9.2 ns after the edge, outputs required 8.3 ns before it). The
hand-off covers shift timing. Capture patterns are the chip's.

7. Link and software
====================

7.1 Round trip at full rate
---------------------------

The transmit side keeps every DATA frame in the retransmit window until
a cumulative ACK retires it. ``N_TRACK`` = 16 descriptors bound the
frames in flight. The window's 2,048 words bind later: 16 frames of the
largest packet use 16 x 75 = 1,200 words. The line therefore stays busy
while each frame is retired before 16 frames have been sent after its
start:

    round trip + ACK wait < 16 x T_frame

T_frame is the frame's time on the 2.5 Gb/s line, 3.2 ns a byte, for the
frame (22 bytes of header and the packet, padded by the MAC to 60) and
24 bytes of preamble, frame check and gap. In a steady stream the far
end sends an ACK after THRESHOLD = 4 in-order frames (reset value), so
the ACK wait is 4 x T_frame from the frame's start and the round trip
may take 12 x T_frame. THRESHOLD counts in-order frames of one flow, so
with k flows sent in turn the ACK wait is THRESHOLD x k frames. The
round trip counts from this block's ``eth_tx`` pins to the ACK's
arrival at its ``eth_rx`` pins: both MACs and PHYs, the line, the far
end's parser and its ACK frame waiting behind at most one frame of its
own. The table gives the limit by packet size.

==============  ===========  ===========  ==========================
Packet          Frame        T_frame      Round trip at full rate
==============  ===========  ===========  ==========================
1 to 38 bytes   60 bytes     0.269 µs     under 3.2 µs
64 bytes        86 bytes     0.352 µs     under 4.2 µs
256 bytes       278 bytes    0.966 µs     under 11.6 µs
276 bytes       298 bytes    1.030 µs     under 12.4 µs
==============  ===========  ===========  ==========================

A larger THRESHOLD shortens the allowed round trip by one T_frame each.
In sparse traffic the ACK leaves HOLDOFF = 8 ticks (6.7 µs) after the
first owed frame, and the line is not full anyway.

The receive side holds out-of-order frames in 16 reorder slots, the same
``N_TRACK``. A far end of the same protocol and the same ``N_TRACK`` has
at most 16 frames in flight, so a gap never fills every slot. A far end
with more descriptors can overflow them (SLOT_DROPS), and its sender
then recovers the frame by NAK or timeout.

7.2 Beyond the round trip
-------------------------

A longer round trip loses nothing. The encapsulator waits for a free
descriptor, ``rio_rx_tready`` falls, and the throughput falls to 16
frames per round trip and ACK wait. Two further limits apply at the
reset values (PRESCALE 100, so a tick is 0.833 µs):

- A frame whose ACK has not arrived TIMEOUT = 40 ticks (33.3 µs) after
  its send is replayed (TIMEOUTS, RETRANSMITS). The far end drops the
  copy as a duplicate and acknowledges it again. After TRY_LIMIT = 4
  tries without an ACK the frame is given up (GIVE_UPS, IRQ_STATUS bit
  0) and the far receiver is moved past it by a SKIP, so the packet is
  lost. The round trip with its ACK wait must stay under TIMEOUT for
  the link to carry traffic without replays.
- The round trip must also stay under the quiet time after reset
  (section 7.3, first item).

7.3 Requirements on the far end and the software
------------------------------------------------

The link protocol places these requirements on the far end, the link
and the software:

- The link's round trip, the far end's control-frame queue included,
  must be shorter than the quiet time after reset, SYNC_RETRY x 16
  ticks (3,200 core cycles, 26.7 µs, at the reset values). An answer to
  a frame sent before a reset can otherwise close a SYNC opened after
  it. A larger SYNC_RETRY or PRESCALE, written before the quiet time
  ends, lengthens it (ports and registers, section 4.2).
- The far end runs the same protocol: it answers every SYNC, and every
  SKIP of a flow that it has synchronized, with a REPLY of the same
  sequence. On a flow that it has not synchronized it takes only a SYNC
  and answers DATA and SKIP with RESYNC, and it gives up its frames of a
  flow for which it receives RESYNC (block specification, section 7.9).
- After a reset of either end, the frames that the sender tracks for a
  flow when the RESYNC arrives are given up and counted in the sender's
  GIVE_UPS. When the sender tracks frames at the reset, the first packet
  that it sends after the reset is among them; nothing is lost when the
  flow's SYNC was open at the reset. GIVE_UPS can exceed the packets
  lost by the packets delivered before the reset whose ACK was lost. No
  packet is delivered twice on ``rio_tx``. The RapidIO logical layer
  recovers the lost requests by its response time-out.
- Clearing a TX_FLOW_ENABLE bit gives up the flow's frames in flight,
  counted in GIVE_UPS. To stop a flow with as little loss as the link
  allows, the RapidIO side stops sending on it, and software clears the
  bit at least TRY_LIMIT x TIMEOUT ticks (16,000 core cycles, 133 µs,
  at the reset values) after the flow's last packet. A frame still in
  flight then, for example one whose replays were delayed by NAKs, is
  given up and counted.
- Software changes ETHERTYPE and SRC_MAC only with CONTROL.TX_ENABLE
  and RX_ENABLE clear.

8. Spare cells
==============

The block carries 66 spare clusters for metal-only changes. Each holds
22 cells: two ``sg13g2_sdfrbpq_1``, one cell of each common gate function
(NAND2 and NOR2 twice, AND2, OR2, XOR2, MUX2, AOI21, OAI21), two
inverters, ``sg13g2_buf_1`` and ``sg13g2_buf_4``, and six ties. Together
they take 19,879 µm², 1.75% of the standard-cell area, and every register lies
within 250 µm of a cluster along x plus y (doc/plan.rst, section 8). The
spares are fixed. Their inputs are tied, their outputs are open, and
their flops are held in reset with no clock. They are on no scan chain
and are no sink of any clock tree. Their instances and nets are named
``spare_NN_*``, NN being the cluster, so that a metal-only change can
except them from a comparison with this layout (the sign-off command's
``[frozen]`` table, ``except = ["spare*"]``).

Release 2.0 has new base layers, and none of its 66 clusters is in use.
The table gives the reach, from a register to its nearest unused cluster
along x plus y, for each clock domain (spare_check.log of ``make
signoff`` at c583a53).

===========  =========  ==========  ================
Domain       Registers  Reach (µm)  Limit (µm)
===========  =========  ==========  ================
core_clk     8,218      229.29      250
eth_rx_clk   717        191.31      250
eth_tx_clk   61         193.53      250
fab_clk      554        229.47      250
rio_clk      911        210.21      250
===========  =========  ==========  ================

Release 1.2's ECO 1 used 23 cells of four clusters (spare_23, spare_30,
spare_37 and spare_24) on release 1.1's layout, which left a reach of
about 398 µm around the register file (runs/eco1.rst, section 6). That
change is part of release 2.0's RTL, and its layout uses no spare.

doc/generated/spares.rst lists every cluster with its place and
contents, and the cells in use, from the run named in its first line
(``make spares-table``).

.. include:: generated/spares.rst

9. Compact derivative (release 2.2)
===================================

``jota_erb_compact`` is the same block as ``jota_erb`` at 120 MHz, with
the retransmit window and the reorder buffer each on two two-port
1024x32 macros, in a smaller L that keeps the RapidIO PCS's notch
(specification, section 15; doc/plan.rst, section 11). Sections 1 to 8
hold for it except where this section says otherwise: the ports, pin
sides and layers, clocks, reset, modes, boundary buffers, keep-out,
orientations, scan and spare rules are ``jota_erb``'s. It has no
133 MHz grade.

The derivative's layout figures below come from trial c4, the last
layout trial (runs/pd_compact.rst): its build of ``make
LEVEL=jota_erb_compact`` (stage logs, reports and final DEF) and its
sign-off run so_c4. The release layout is built by ``make signoff`` at
ee2112a (run so_c22) from the same stage inputs. Its final DEF,
netlist, LEF and slow func Liberty view are byte-equal to trial c4's,
and its GDS differs only in the dates of its records. Run so_c22 repeats
every figure of so_c4: the two reports' figures and slacks are equal
(runs/release22.rst, section 1).

9.1 Outline and notch
---------------------

The outline is an L, a bounding box of 2,400.00 x 2,404.08 µm whose
south-east corner is cut out by a notch of 1,202.88 x 1,296.54 µm,
release 2.1's notch size, from x = 1,197.12 to 2,400.00 µm and y = 0 to
1,296.54 µm (DIEAREA of the final DEF). The notch is no longer a quarter
of the box: a PCS that fits release 2.1's notch fits this one.

==================  ==========================  ==========================
Figure              jota_erb (release 2.1)      jota_erb_compact
==================  ==========================  ==========================
Box W x H           2,405.76 x 2,593.08 µm      2,400.00 x 2,404.08 µm
Box area            6,238,328 µm²               5,769,792 µm²
Notch               1,202.88 x 1,296.54 µm      1,202.88 x 1,296.54 µm
Notch inner corner  (1,202.88, 1,296.54) µm     (1,197.12, 1,296.54) µm
L area              4,678,746 µm²               4,210,210 µm²
West arm width      1,202.88 µm                 1,197.12 µm
North arm height    1,296.54 µm                 1,107.54 µm
==================  ==========================  ==========================

The die-area figure of the sign-off is the box, 5,769,792 µm² against
the derivative's goal of at most 5,770,400 µm² (run so_c4). The
orientations and the keep-out of section 2 hold unchanged. Inside, the
window pair stands in the north arm above the notch and the reorder
pair in the west arm's south end (doc/plan.rst, section 11.3).

9.2 Pin positions
-----------------

Every pin group keeps its edge, layer and order from release 2.1, and
each group is centred again on its stretch of edge. The table gives the
pin centres of each group (final DEF of trial c4, µm from the block's
south-west corner as drawn; the north-edge pins stand at y = 2,403.58
and 2,592.58 µm, the notch's horizontal pins at y = 1,297.34 µm, its
vertical pins at x = 1,196.32 and 1,202.08 µm, the west pins at
x = 0.50 µm).

==============================  =======  ======  ========================  ========================
Group (edge)                    Layer    Pins    jota_erb                  jota_erb_compact
==============================  =======  ======  ========================  ========================
eth_tx_clk, eth_rx_clk (north)  Metal2   2       x 67.20 and 72.00         x 67.20 and 72.00
rst_n, test_mode, scan_en,      Metal2   115     x 347.52 to 894.72        x 344.64 to 891.84
scan_in, AHB-Lite, irq,
scan_out (north)
core_clk, fab_clk, rio_clk      Metal2   3       x 1,198.08 to 1,207.68    x 1,192.32 to 1,201.92
(north, at the notch corner's
x)
RapidIO receive (notch,         Metal2   47      x 1,693.92 to 1,914.72    x 1,688.16 to 1,908.96
horizontal edge)
RapidIO transmit (notch,        Metal3   48      y 535.08 to 761.04        y 535.08 to 761.04
vertical edge)
Ethernet receive (west, lower)  Metal3   40      y 554.40 to 741.72        y 554.40 to 741.72
Ethernet transmit (west,        Metal3   39      y 1,853.46 to 2,035.74    y 1,758.96 to 1,941.24
upper)
==============================  =======  ======  ========================  ========================

The groups on the north edge and on the notch's horizontal edge move
2.88 and 5.76 µm west with the narrower west arm; the Ethernet transmit
group moves 94.50 µm south with the shorter north arm. The RapidIO
transmit and Ethernet receive groups stay where they were. Pitch and
layers are those of section 3.1. The floorplan check holds every signal
pin on its edge and the three clock pins at the notch corner's x (on the
derivative's CI placement at 79c2471, whose floorplan DEF is byte-equal
to trial c4's).

9.3 Clocks and insertion
------------------------

The derivative's clocks are ``jota_erb``'s at 120 MHz: core_clk
8.333 ns and fab_clk 16.666 ns, 1:2 with aligned rising edges, and the
port clocks at 78.125 MHz. Its SDC views are
``jota_erb_compact.func.sdc`` and ``jota_erb_compact.shift.sdc``. A
chip that delivers the 133 MHz clocks cannot use the derivative.

The table gives the insertion of each tree at each corner, measured as
in section 3.2 on trial c4's routed block with its extracted parasitics
(``make LEVEL=jota_erb_compact clock-insertion``, generated from trial
c4's final layout; generated again from the release build of ee2112a,
it is the same table).

.. include:: generated/jota_erb_compact_clock_insertion.rst

The core_clk tree's skew is 0.476 ns at the slow corner against the
block specification's 0.6 ns, with the SRAMs' clock pins and the flops
behind the clock gates counted as sinks (8,105 sinks; clock_report.log
of trial c4). Its earliest sinks are the 1024x32 read-port clock pins,
which the tree feeds 0.363 to 0.382 ns ahead of the macros' read
registers at global route (doc/plan.rst, section 11.4). The mean
insertions of core_clk and fab_clk lie 0.119 ns apart at the slow corner,
within the 0.3 ns of section 3.2. In scan shift the trees' insertions
differ by up to 1.21 ns (core_clk's latest sink against eth_tx_clk's
earliest, slow corner; release 2.1: 0.81 ns), and a lockup latch at
each of the four passages between trees holds the chain's data for
half a test cycle.

9.4 Supply pins and feed points
-------------------------------

The supply pins are TopMetal1 straps as in section 4.1, with their phase
taken from the derivative's notch corner at x = 1,197.12 µm (doc/plan.rst,
section 11.5). As drawn (R0), the VSS straps stand at
x = 93.12 + 192 k µm and the VDD straps at x = 189.12 + 192 k µm
(centres, from the block's west edge): k = 0 to 5 over the full height
west of the notch wall and k = 6 to 11 over the north arm east of it.
Under MY the centres mirror to x = W - 93.12 - 192 k and
x = W - 189.12 - 192 k, with W = 2,400.00 µm.

Under the chip's straps of section 4.2 (VDD centred 25 µm and VSS 75 µm
above each multiple of 100 µm from the block's south edge) each net has
210 feed points (signoff/jota_erb_compact.sources.toml, generated by
``make power-sources`` from the derivative's grid DEF; release 2.1: 234):

======================================  ================================  ==========
Where (as drawn)                        Straps and heights                Each net
======================================  ================================  ==========
West arm, y under 1,296.54 µm           6 straps, 13 heights              78
North arm, west of the notch wall       6 straps, 11 heights              66
North arm, east of the notch wall       6 straps, 11 heights              66
======================================  ================================  ==========

VDD feeds at y = 25 to 2,325 µm and VSS feeds at y = 75 to 2,375 µm on
the full-height straps, and at y = 1,325 to 2,325 µm and 1,375 to
2,375 µm on the north-arm straps. Under MX or R180 the same crossings
need the chip's straps at VDD 79.08 µm and VSS 29.08 µm above each
multiple of 100 µm from the placed block's south edge (2,404.08 µm less
the drawn phase). The rule TM2.bR of section 4.2 binds the chip's
straps in the same way.

The static drop from those points on the workload run at the typical
corner is 2.73 mV (0.23%) on VDD, worst at the cell ``_45336_`` at
(19.47, 669.40) µm, and 1.37 mV (0.11%) on VSS, worst at ``_42913_`` at
(1,102.16, 741.21) µm, against 3% (36 mV) per rail (run so_c4).

9.5 Decoupling
--------------

The block holds 2.7 nF of decap cells, as ``jota_erb`` does: 100
``sg13g2_decap_8`` at the pin edge of each of the six SRAMs and the rest
where the grid's static drop is worst, 80,919 cells and 2,700.0 pF in
all, of 114,911 candidates, with three quarters of each 50 µm square's
candidates at most (route log of trial c4). The derivative loses the
charge of 128 read registers at the all-open edge, which puts its need
at about 2.60 nF (doc/plan.rst, section 11.2, an estimate); 2.7 nF
covers it. No dynamic droop analysis was run.

9.6 Workload and idle power
---------------------------

The sign-off's power check gives the block's power at the typical
corner (1.2 V, 25 C) on the bench's workload run at 120 MHz. The idle
figures count the same check over 80 to 130 µs of the workload run, where
the clocks run and no port moves but the sinks' ``tready``
(``make LEVEL=jota_erb_compact power-idle``, signoff/jota_erb_compact_idle.toml).

==============  ======================  ======================  ======================  ======================
Figure          jota_erb_compact,       jota_erb_compact,       jota_erb, workload      jota_erb, idle
                workload (so_c22)       idle (so_cidle22)       (so_r21)                (so_idle21)
==============  ======================  ======================  ======================  ======================
Total           14.95 mW                12.11 mW                16.16 mW                13.25 mW
Clock trees     6.04 mW                 5.78 mW                 6.51 mW                 6.26 mW
Registers       7.21 mW                 5.87 mW                 7.84 mW                 6.55 mW
Logic           0.99 mW                 0.38 mW                 1.10 mW                 0.36 mW
SRAMs           0.71 mW                 0.08 mW                 0.72 mW                 0.08 mW
==============  ======================  ======================  ======================  ======================

The goal of the chip's budget is 36.0 mW at 120 MHz. Leakage is
0.08 mW of each total. The idle run so_cidle22 is the power check alone
on the release build of ``ee2112a`` (492 s on 4 cores). Its quiet window
is jota_erb's: the window search (``make LEVEL=jota_erb_compact
idle-window``) on the derivative's RTL finds the same stretches,
72.89 to 130.27 µs and 150.12 to 178.82 µs. Idle, 81% of the workload
power remains, in the clock trees and in the registers that no gate
stops. The power of each unit, register group and clock gate, workload
and idle, is in runs/power_groups_so_c22.rst and
runs/power_groups_so_cidle22.rst (generated by scripts/power_groups.py).

9.7 Views delivered
-------------------

``make LEVEL=jota_erb_compact views`` builds the derivative's views into
build/jota_erb_compact/final/, and ``make signoff`` builds them beside
``jota_erb``'s before it signs off the three levels. The files are those
of section 5.1, one set at the one grade:

==============================  ================================================================
File                            Content
==============================  ================================================================
jota_erb.gds                    the full layout of the derivative, merged with the kit's cells
                                and SRAMs, with pin labels as in section 5.1
jota_erb.lef                    abstract: the derivative's L on OVERLAP, its pins, the
                                TopMetal1 supply pins, obstructions and antenna data
jota_erb.MODE.CORNER.lib        timing views, MODE func or shift, CORNER slow, typ or fast
jota_erb.v                      the final netlist with scan chains, lockup latches and antenna
                                diodes
jota_erb.sim.v                  the netlist for simulation: no fill, antenna diode, decap or
                                tap cell
jota_erb.CORNER.spef            parasitics of the final layout at slow, typ and fast
jota_erb_compact.MODE.sdc       the constraints at 120 MHz (level jota_erb_compact), MODE func
                                or shift
==============================  ================================================================

The derivative's cell is named ``jota_erb``, and so are its files but
the SDC views: the GDS top cell, the LEF MACRO, the Liberty cell and the
netlist module carry the same name as ``jota_erb``'s views, with
different contents. A chip that uses both layouts needs one of them
under another name: ``make LEVEL=jota_erb_compact views-renamed`` writes
the derivative's views as ``jota_erb_compact.*`` into final/renamed/
(scripts/rename_views.py). It renames the GDS top cell, the LEF macro,
the Liberty libraries and cell, the netlists' module, the SPEF design and
the SDC views' ``current_design``, and checks each file against its
source: the text views differ only on the 22 renamed lines, the old name
is left nowhere, and the GDS with its top cell named back in memory
equals the source in all 356 cells. The layout tool then reads the
renamed abstract, the three func Liberty views and the netlist, linked
as ``jota_erb_compact`` with its 294 ports (scripts/read_renamed_views.tcl).
Run on the release views of so_c22 at commit ``1cf7ea9`` (run
rename_c22): pass; the fault cases, a Liberty view that keeps its old
cell name, a GDS shape moved by 5 nm, and a renamed set whose Liberty
cell is set back, each fail as they must (``make views-renamed-fault``).
The renamed set is not part of make signoff: the sign-off reads the
views under the RTL top's name. The block's ports are the same, so the
chip's instances connect the same way.

The view check of section 5.2 runs on the derivative's views at 120 MHz
(view_check_jota_erb_compact.log of trial c4) and passes: 294 ports in
the netlist and 294 signal pins in the LEF, 262 ports compared in func
and 286 in shift at each corner, a largest optimism of 0.1 ps and a
largest pessimism of 18.3 ps (``ahb_hsize[0]`` setup rise, slow corner),
against 10 ps and 25 ps.

The antenna data is written as in section 5.3 (10_abstract.log of trial
c4): gate area 0.315 to 1.451 µm² on inputs, diffusion area 1.414 µm²
on every output, and per-layer data on four pins whose gates join on
Metal5, ``core_clk``, ``eth_rx_clk``, ``eth_tx_clk`` and ``rio_clk``.
The cumulative ratio that a gate collects below Metal5 on its own side,
which the abstract does not give (section 5.3), is 51.09 on
``eth_rx_clk``, 25.32 on ``rio_clk``, 0.68 on ``core_clk`` and 0.34 on
``eth_tx_clk``.

Each data pin drives or is driven by one ``sg13g2_buf_4`` as in section
3.4: 288 data ports checked, the farthest buffer centre 12.91 µm from
its pin, the largest port-net capacitance 5.3 fF (``eth_rx_tdata[16]``,
slow corner; port_buffers.log of trial c4).

9.8 Hand-off figures
--------------------

==========================  ==================================  ==================================
Figure                      jota_erb_compact, 120 MHz           Run
==========================  ==================================  ==================================
Hold buffers, share of      0.98%: 793 cells, 10,779.4 µm² of   hold_buffers.log of trial c4
standard-cell area          1,100,116.1 µm²                     (scripts/hold_buffers.tcl)
(limit 8%)
Hold, typical corner,       func +0.138 ns, shift +0.138 ns     so_c4, slack check
func and shift
==========================  ==================================  ==================================

Release 2.6's derivative layout gives 1.40% (1,164 cells, 15,516.7 µm²
of 1,108,034.1 µm²; hold_buffers.log of make signoff at b85e93d) and
hold at the typical corner of +0.132 ns (so_c26).

The share leaves out the 62 spare clusters (1,364 cells, 18,673.8 µm²),
none of which is in use. After the tree the share was 0.72% (565
cells). Hold at the fast corner is +0.056 ns in both modes, on the path
from ``u_rxparse.sequence_q[3]`` into ``u_rxflow.u_ram.u_macro``
(A_DIN[3]). The worst setup slack at the slow corner in ``func`` is
+0.255 ns, on the read path of window bank 0's 1024x32 (B_DOUT[4] into
``u_window.u_bank0.read_data[4]``); the four 1024x32 read paths have
+0.255 to +0.297 ns (run so_c4; doc/plan.rst, section 11.4).

9.9 Router trial
----------------

``make LEVEL=jota_erb_compact abstract-trial`` routes two copies of the
derivative's abstract as section 5.5 describes, with the derivative's
notch: R0 in the south-east corner and MY in the south-west corner of a
test top of 4,860.48 x 2,424.24 µm, 48 TopMetal2 straps and a TopVia2
array at each of the 210 + 210 crossings of each copy (840 in all).

==========  ====================================  =====  =====  =======  =======  ======
Run         Abstract                              Pins   Opens  Markers  Antenna  Result
==========  ====================================  =====  =====  =======  =======  ======
trial_c4    jota_erb_compact, trial c4            588    0      0        0        pass
trial_c22   jota_erb_compact, release (so_c22)    588    0      0        0        pass
==========  ====================================  =====  =====  =======  =======  ======

The trial reaches all 588 pins of the two copies with no open, no
router marker and no antenna violation (11,668 µm of wire). The global
router reports 190 tracks of overflow at the notch pins, as in section
5.5. Both fault cases fail as they must (c4_trial_faults.log): the
abstract with ``eth_tx_tvalid`` under an obstruction gives two Metal3
shorts, at ``eth_tx_tvalid`` of each copy, and the abstract with one
gate area for all layers gives two antenna violations, at ``core_clk``
of each copy. On the release abstract of run so_c22 (trial_c22, at
commit ``8b47dce``, read in place from the release build) the trial and
both fault cases give the same results. Not tried: as in section 5.5.

9.10 Scan and spare cells
-------------------------

The derivative has 128 fewer read registers. Its 12 chains hold 861 or
862 registers each, 10,338 in all, with four lockup latches
(chain_report.log of trial c4). It carries 62 spare clusters of the
cells of section 8, 1,364 cells and 18,674 µm², 1.67% of the
standard-cell area, none in use. The reach from a register to its
nearest cluster is (spare_check.log of trial c4):

===========  =========  ==========  ================
Domain       Registers  Reach (µm)  Limit (µm)
===========  =========  ==========  ================
core_clk     8,095      214.83      250
eth_rx_clk   717        186.93      250
eth_tx_clk   61         194.13      250
fab_clk      554        198.99      250
rio_clk      911        198.33      250
===========  =========  ==========  ================

doc/generated/jota_erb_compact_spares.rst lists every cluster with its
place and contents (``make LEVEL=jota_erb_compact spares-table``,
generated from trial c4's final layout).

.. include:: generated/jota_erb_compact_spares.rst
