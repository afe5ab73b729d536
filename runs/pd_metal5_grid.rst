.. ----------------------------------------------------------------------------
.. pd_metal5_grid.rst  Metal5 straps over the standard-cell rows, retried
.. ----------------------------------------------------------------------------

=============================================
Run record: Metal5 straps over the core rows
=============================================

1. Cause
========

The architecture plan asks for Metal5 horizontal straps over the core as
well as over the SRAMs. The grid generator stops with PDN-0179 when they
are added. It treats a stretch of Metal1 rails whose Metal5 straps are
interrupted beside a macro grid as a channel and tries to repair it with a
strap on the next layer, which must cross the rails. Metal5 runs parallel
to the rails, so no repair strap fits, and the channel stays. The
TopMetal1 via stacks still feed every rail.

2. Attempts
===========

Three attempts were made on the N_TRACK 16 floorplan, each in a scratch
copy of the grid stage (build/pd/pdn):

- Straps over rails of their own net, 16 rows apart, in phases 0, 2 and 5.
  The channels beside the reorder column remain::

      [WARNING PDN-0178] Remaining channel (9.6000, 589.4600) - (1182.9600, 605.0200) on Metal1 for nets: VSS
      [ERROR PDN-0179] Unable to repair all channels.

- Rows cut under every keep-out, and the macro grids split by orientation
  with their halo on the back and the ends. The gaps between macros are then
  covered, but the channels move to the 80 um pin channels::

      [WARNING PDN-0178] Remaining channel (9.6000, 287.0600) - (1173.6000, 302.6200) on Metal1 for nets: VSS

- The same with short straps at rail ends (``-feed_rail_ends``): the same
  six channels.

A macro grid whose halo covers rows is refused (PDN-0008), so the channels
cannot be taken into the macro grids.

3. Decision
===========

The present grid stays: Metal1 rails, TopMetal1 straps joined to every
rail by via stacks every 48 um, and Metal5 straps over the SRAMs only.
Static IR at sign-off, with ``power.sources`` at the TopMetal2 crossings
(scripts/power_sources.tcl), decides whether it is enough for the 3% per
rail limit. That run was not part of this record; the whole sign-off run
so_full5 reads 0.04% on VDD and 0.06% on VSS (runs/signoff.rst).
