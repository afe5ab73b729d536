.. ----------------------------------------------------------------------------
.. pd_release26.rst  Layout of release 2.6's netlist at both layout levels
.. ----------------------------------------------------------------------------

===============================================================
Run record: routing margin at the flow-enable bank, release 2.6
===============================================================

1. Failing lines
================

Release 2.6 mends one RTL defect of the acknowledgment queue (an ACK of a
receive flow that reads SYNCED = 0 is dropped when it is built): one more
register and a few gates. The first back-end run of the mended RTL with
release 2.5's flow (trials r26_t0 and c26_t0, both layout levels side by
side, 8 threads each, at ``868ddd8``) passed the route gate at jota_erb
and stopped at the derivative's::

    jota_erb:          global route: overflow 0, setup 0.362 ns, hold 0.065 ns
    jota_erb_compact:  global route: overflow 2, setup 0.214 ns, hold 0.097 ns

r26_t0 routed with 0 markers and 0 antenna violations; after the ECO
stage the flow's own timing read setup +0.280 ns and hold +0.071 ns.

2. Diagnosis
============

The two edges over by one track each lie on the horizontal layers at
x = 662.4 µm, y = 1,857.6 to 1,872.0 µm (Metal3, capacity 18, usage 19;
Metal5, capacity 17, usage 18), in the middle of the gap between the two
flow tables. The route stage's congestion report names the nets of both
edges: most are the flow-enable bank's outputs
(``u_regs.g_flow_enable[k].enable_bits[n]``). A TopMetal1 strap runs
at that x; its via stacks down to the rails take horizontal tracks, and
in the congestion map the strap's column reads 2 to 3 more tracks in use
on Metal5 than the gcells beside it (18 against 15 to 16).

Release 2.5's derivative (so_c25) placed the bank's cluster at the east
end of the gap, near the notch's corner, with the gap's horizontal
layers at 56.3% (Metal3) and 53.6% (Metal5). c26_t0 placed it in the
middle of the gap, astride the strap, and the gap's horizontal layers
rose to 65.2% and 62.7%, with 105 and 48 gcells full. In a trial with
the bank's registers padded alone (c26_flops3 below), the 100 x 80 µm
box around the hottest spot held 91 a22oi, 25 nand4 and 21 o21ai gates
against 6 bank registers: the cluster is the selects that read the
bank (256 bits, read by flow index), not the registers.

3. Fixes and runs
=================

Each fix was judged at the route gate, at the derivative alone, 8
threads, on the flow's placement; the one kept also with
``PLACE_SEED=2``. The picture pd_release26_congestion.png (made by
scripts/congestion_picture.py) shows c26_t0, c26_pad3 and c26_pad3_s2.

- c26_gap50. The gap band at 50% instead of 65%. The cluster left the
  gap for the strip under the receive table's south edge: overflow 2 at
  x = 741.6 and 720.0 µm, y = 1,440.0 and 1,461.6 µm. Not kept.
- c26_flops3. The bank's 256 registers padded by three sites on their
  right. Overflow 1 at x = 849.6 µm, y = 1,879.2 µm, the cluster still in
  the gap. Not kept.
- c26_pad3. The bank's registers and every gate that one of them drives
  (1,120 cells, the first gates of the selects) padded by three sites
  (flow/place.tcl, bank_padding_sites in flow/levels/jota_erb_compact.tcl).
  Overflow 0, setup +0.076 ns and hold +0.082 ns at global route; the
  worst read slack at global route +0.076 ns (reorder bank 1, at least
  0 required). Routed with 0 markers and 0 antenna violations; after the
  ECO stage setup +0.075 ns and hold +0.050 ns (flow's own timing). This
  is the committed flow (``acb352a``).
- c26_pad5. The same set padded by five sites. Overflow 1 at
  x = 849.6 µm, y = 1,490.4 µm, under the receive table's south edge.
  Not kept.
- c26_pad3_s2. c26_pad3 with ``PLACE_SEED=2``. Overflow 13, all under
  the receive table's south edge (x = 849.6 to 864.0 µm and 1,029.6 to
  1,051.2 µm, y = 1,476.0 to 1,540.8 µm), where that seed puts the
  selects' cluster. Listed as open (section 4).
- c26_pad3_bands, c26_pad3_bands_s2. c26_pad3 with jota_erb's bands
  under each table's south edge added. The same figures as without them
  on both placements: those bands lie inside the derivative's passage
  and gap bands already. Not kept.
- c26_region, c26_region_s2. c26_pad3 with the 1,120 cells held to a
  region over the gap (an inclusive odb region and group). Overflow 537
  and 468. Not kept.

jota_erb keeps release 2.5's settings; its place stage takes no changed
line, so make signoff's jota_erb layout is r26_t0's.

4. Open
=======

- The derivative's margin at the route gate is thin: with seed 2 the
  selects' cluster lands under the receive table's south edge and
  overflows by 13 tracks. Release 2.4's seed-2 trial overflowed there by
  1 (runs/pd_release24.rst). No trial here holds the cluster in the gap
  without emptying it of other logic.
- jota_erb was not tried with seed 2 on release 2.6's netlist; release
  2.4's seed-2 trial overflowed by one track at x = 669.6 µm,
  y = 1,872.0 µm, the same kind of spot.
