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
shared. An instance may be placed as drawn (R0) or mirrored about the
vertical axis (MY), so that its notch meets the PCS on either side. The
timing views hold for both.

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

- ``core_clk`` at 120 MHz and ``fab_clk`` at 60 MHz from the chip clock
  generator. The block times them as one synchronous pair, 1:2, with
  rising edges aligned at its pins. The chip must deliver them so, and
  counts any offset between the two pins in its own skew budget.
- ``eth_rx_clk`` and ``eth_tx_clk`` at 78.125 MHz from the MAC, and
  ``rio_clk`` at 78.125 MHz from the RapidIO PHY. Each is asynchronous to
  all others.

Port budgets count from the clock edge at the block's clock pin. The
block's own insertion delay is inside them. It is at most 3.0 ns on
core_clk and 2.7 ns on the other clocks at the slow corner, with 0.6 ns
of skew per domain. The Liberty views give the measured figures.

In scan shift the tester's 25 MHz clock drives all five clock pins.

3.3 Reset
---------

``rst_n`` is asynchronous and active low, shared by all five domains.
It must stay low for at least 66.7 ns, four fab_clk periods
(spec/jota_erb.rst, section 3.2). Each domain leaves
reset two or three edges of its own clock after ``rst_n`` rises, and the
flow tables are then cleared in 256 core cycles. ``ahb_hreadyout`` is
low while the fab_clk domain is in reset, so a transfer that the
AHB-Lite master presents then waits and is taken once the domain leaves
reset. The master waits for STATUS.INIT_DONE before it programs the flow
tables. doc/interface.rst, section 5, gives the sequence.

With ``test_mode`` = 1 the block's reset synchronizers are bypassed and
``rst_n`` acts directly, for the tester.

4. Power and static IR
======================

The block has two supply nets, VDD and VSS, at 1.2 V nominal (1.08 V to
1.32 V over the corners). Its supply pins are vertical TopMetal1
straps, 10 µm wide, VDD and VSS each at a 96 µm pitch and 48 µm apart,
across the whole outline. The block draws nothing on TopMetal2, which
belongs to the chip. Signals inside the
block use Metal1 to Metal5.

The block's static IR drop is judged under one assumption about the
chip's grid. The chip must meet it or repeat the analysis:

- The chip's TopMetal2 straps run east to west over the block, 10 µm
  wide, with one VDD and one VSS strap in every 100 µm of height.
- The block is fed only where a TopMetal2 strap crosses a TopMetal1 pin
  of the same net, through the via stack at that crossing.
- The drop from those crossings to every cell is within 3% per rail.
  The chip's own drop down to the crossings adds to this and belongs to
  the chip's share of the budget.

The straps' phase against the block was taken as VDD centred 25 µm and
VSS centred 75 µm above each multiple of 100 µm from the block's south
edge (as drawn). The two nets' straps are then 40 µm apart edge to edge,
well above the kit's 5 µm spacing for TopMetal2 lines wider than 5 µm
that run side by side for over 50 µm. Another phase moves the
crossings and needs a new IR run.

5. Views delivered
==================

The hand-off holds these views of the final layout, built by the
project's Makefile from a clean checkout:

======================  ================================================================
View                    Content
======================  ================================================================
GDS                     the full layout, merged with the kit's cells and SRAMs
LEF                     abstract: L-shaped outline, pins, TopMetal1 supply pins,
                        obstructions on Metal1 to TopMetal1
Liberty                 timing views at the slow, typical and fast corners, in func
                        and shift
Netlist                 the final Verilog netlist with scan chains and lockup latches
SPEF                    parasitics extracted from the final layout
SDC                     constraints for func and for shift
======================  ================================================================

The release notes give the measured hold-buffer share of standard-cell
area and the hold slack at the typical corner, with the sign-off
result. A figure that rests on an abstract view is marked as an
estimate. The kit ships the SRAMs' fast view at -55 C only, so the
fast corner (1.32 V) combines -40 C cells with -55 C macros. The chip's
own analysis meets the same mismatch.

6. Scan
=======

The block has 12 scan chains, stitched in the layout:

- ``scan_in[11:0]`` and ``scan_out[11:0]`` on the north edge, one pair per
  chain. In func ``scan_out`` follows the last register of each chain
  and is not to be used.
- ``scan_en`` = 1 shifts every chain. Every clock gate's test enable
  follows it, so all registers are clocked during shift.
- ``test_mode`` = 1 bypasses the reset synchronizers.
- The chains' lengths lie within 10% of each other. The netlist and the
  release notes give each chain's length and order.
- Lockup latches sit at every passage between clock trees, so the five
  clock pins may be driven by one tester clock.

Shift is timed at 25 MHz with the north edge's port budgets (inputs
valid 9.2 ns after the edge, outputs required 8.3 ns before it). The
hand-off covers shift timing. Capture patterns are the chip's.

7. Link and software
====================

The link protocol places these requirements on the far end, the link
and the software:

- The link's round trip, the far end's control-frame queue included,
  must be shorter than the quiet time after reset, SYNC_RETRY x 16
  ticks (3,200 core cycles, 26.7 µs, at the reset values). An answer to
  a frame sent before a reset can otherwise close a SYNC opened after
  it. A larger SYNC_RETRY or PRESCALE lengthens the quiet time.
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
