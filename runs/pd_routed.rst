.. ----------------------------------------------------------------------------
.. pd_routed.rst  Routed, filled and final database at N_TRACK 16
.. ----------------------------------------------------------------------------

===========================================
Run record: routed database at N_TRACK 16
===========================================

1. Run
======

``make backend`` took the netlist of 05:02 (45,003 cells, 10,451
registers) from the floorplan to GDS and views, with the floorplan of
pd_floorplan_tables.rst (pd_padding), global-route reserves of 0.4 on
Metal2, 0.3 on Metal3 and 0.15 above, and the scan constraints of
pd_scan_constraints.rst. Die 2,410.56 x 2,593.08 um, 51.9% at the
floorplan. The route stage ran with ROUTE_ACCEPT_MISS=1, since 23 of
overflow remained at global route. ``make backend-checks`` ran on the final
database.

2. Notch pins
=============

In the first back-end run all 95 router violations were ``rio_*`` pins
touching the notch, which the router takes as an obstruction. The pins on
both inner edges of the notch now stand 0.3 um back from the edge
(``notch_pin_inset``); the floorplan check allows for it::

    overflow 23
    router_violations 0
    antenna_violations 0

3. Remaining overflow
=====================

The 23 overflowing gcells hold one wire over capacity each. Most lie on a
column of TopMetal1 via stacks, where the rails' stacks leave a gcell two
vertical tracks (``V capacity:2 usage:3``), or beside the lower corners of
the receive table. A scratch run with the tables moved 29 um west, so that
neither end meets a strap column, gave 23 again at other gcells, and was
not taken. The detailed router closed every one of them.

4. Figures
==========

The table gives the figures of the run, from the flow's own extraction
(flow), the project's checks (own) and signoff's slack and electrical
groups (signoff, build/pd/so_timing).

==================================  ==========================  =======
Figure                              Value                       Source
==================================  ==========================  =======
Setup WNS, slow, func               +0.586 ns                   flow
Hold WNS, all corners and modes     +0.088 ns                   flow
Hold WNS, typical corner            +0.16 ns                    flow
Setup slack                         +0.625 ns                   signoff
Hold slack                          +0.050 ns                   signoff
Hold buffers                        907 cells, 1.07%            own
Skew, core_clk, slow                0.266 ns                    own
Insertion, core_clk, slow           1.725 ns                    own
core_clk to fab_clk mean insertion  0.157 ns (slow)             own
Chains                              12, 870 to 871, 4 lockups   own
Scan flush                          12 of 12 passed             own
Router violations                   0                           flow
Antenna violations                  0                           flow
==================================  ==========================  =======

5. Failed or unchecked
======================

- signoff ``electrical`` failed ``port_buffers``: 69 ports (``ahb_haddr[0]``
  and others) meet logic with no buffer between. Placement now runs
  ``buffer_ports`` on inputs and outputs (section 6).
- signoff's layout groups (placement, macros, grid, antenna, routing)
  passed on this database, 28 items (build/pd/so_layout_run7).
- Global-route overflow is 23, not 0.
- Static IR, DRC and LVS have not been run here.

6. Port buffers (pd_port_buffers)
=================================

Placement now puts a buffer on every switching data port (127 inputs and
122 outputs) ahead of electrical repair; the scan ports are constant then
and get their buffers at the stitch. The rest of the flow is unchanged.
The table compares the two final databases.

==================================  ================  ================
Figure                              pd_routed         pd_port_buffers
==================================  ================  ================
Global-route overflow               23                7
Router violations                   0                 0
Antenna violations                  0                 0
Setup WNS, slow, func (flow)        +0.586 ns         +0.341 ns
Hold WNS, all scenes (flow)         +0.088 ns         +0.090 ns
Hold WNS, typical (flow)            +0.16 ns          +0.16 ns
Hold buffers                        907, 1.07%        716, 0.84%
Skew, core_clk, slow                0.266 ns          0.226 ns
Insertion, core_clk, slow           1.725 ns          1.651 ns
core_clk to fab_clk, slow           0.157 ns          0.089 ns
Chains, scan flush                  12, 12 passed     12, 12 passed
==================================  ================  ================
