.. ----------------------------------------------------------------------------
.. pd_floorplan_tables.rst  Flow-table placement and global-route overflow
.. ----------------------------------------------------------------------------

=================================================
Run record: flow tables and global-route overflow
=================================================

1. Cause
========

The first back-end run (N_TRACK 24) had 1,793 of global-route overflow,
mostly Metal3 in the 82 um channel between ``u_rxflow`` and ``u_txflow``
(x 400 to 1100, y 1400 to 1600 um). The two tables faced each other, so
the pin wiring of both and every wire that passes the corner of the L
shared one channel. All runs below are at N_TRACK 16 (43,402 cells after
synthesis, die 2,366.40 x 2,593.08 um, 51.9% at the floorplan) and are
judged at global route, after the tree and repair, with the setup gate of
flow/route.tcl.

2. Runs
=======

- pd_tables_apart. Both tables R0 (pins down), the receive table against
  the west edge on the arm's floor, the transmit table against the
  north-east quadrant halfway up. Overflow moved to the 40 um gap between
  the receive table's halo and the west edge (x 0 to 200, y 1200 to
  1600 um, 954 of 1,421), where every wire between the south-west and the
  north arm had to pass::

      [INFO GRT-9011] Tightest area (0.0, 1281.6) (28.8, 1310.4) um: 123% of what detailed routing can fill

- pd_receive_centred. The receive table centred over the reorder column:
  643, still in the two passages at its ends. The table on the arm's floor
  narrows the only crossing between the south-west and the north arm.
- pd_tables_east. Both tables right-aligned at x = W/2, the receive table
  two channels (160 um) above the floor, so that the floor is open over its
  whole width and the west side of the north-west quadrant is one passage
  of 390 um: 157, spread over gcells beside macro corners, 1 to 6 each.
- pd_lockup_bound. The same floorplan with the scan constraints of
  pd_scan_constraints.rst: 136. The tightest gcells lie between the
  tables, where the 256 flow-enable registers of ``u_regs`` and their
  select logic reach 61% local cell density.
- pd_padding. One free site right of every cell in global placement, and
  global-route reserves of 0.5 on Metal2 and 0.4 on Metal3 in place of
  0.65 and 0.5: 120, now mostly Metal3 under the transmit table's east
  end, where 657 of the overflowing wire crossings belong to ``u_regs``.
- pd_register_region. ``u_regs`` held by an inclusive region to the strip
  under the AHB-Lite pins, as the plan places it: 11,989 overflow at the
  strip's lower edge beside the transmit table's west end, setup -0.690 ns
  and hold -0.349 ns. Dropped.

3. Figures
==========

The table gives global-route overflow after repair, with the worst setup
and hold slack at that point (placement parasitics on global routes,
slow corner for setup, all corners for hold).

=====================  ==========  ===========  ==========
Run                    Overflow    Setup WNS    Hold WNS
=====================  ==========  ===========  ==========
backend_first (24)     1,793       -2.678 ns    +0.033 ns
pd_tables_apart        1,421       +0.443 ns    +0.096 ns
pd_receive_centred     643         +0.858 ns    +0.097 ns
pd_tables_east         157         +0.752 ns    +0.101 ns
pd_lockup_bound        136         +0.860 ns    +0.100 ns
pd_padding             120         +0.846 ns    +0.102 ns
pd_register_region     11,989      -0.690 ns    -0.349 ns
=====================  ==========  ===========  ==========

Scratch runs on the placement of pd_tables_east (placement and global
route only, build/pd) gave 104 at a density of 0.62, 87 at 0.56, and 22
with reserves of 0.4 on Metal2 and Metal3 after the tree.
