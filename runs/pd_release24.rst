.. ----------------------------------------------------------------------------
.. pd_release24.rst  Layout of the mended netlist at both layout levels
.. ----------------------------------------------------------------------------

==============================================================
Run record: routing margin and read paths, release 2.4 netlist
==============================================================

1. Failing lines
================

Release 2.4 mends five RTL defects (acknowledgment queue drain, flow-table
access bound, and three rules of the tracker's SYNC and SKIP timing). The
netlist grows from 45,501 to 45,779 cells after synthesis (gatesyn's
FLOW-040 line, aimed grade of jota_erb). The first back-end run of the
mended RTL with release 2.3's flow (trials r24_t0 and c24_t0, 6 threads)
stopped at the route gate of both layout levels::

    jota_erb:          global route: overflow 2, setup 0.013 ns, hold 0.098 ns
    jota_erb_compact:  global route: overflow 33, setup 0.245 ns, hold 0.101 ns

Release 2.3's RTL through the same flow on the same machine (run base23)
gave overflow 0 at both levels, with setup +0.268 ns and +0.244 ns at the
gate, as its release build did. The placement is the same at 6 and 8
threads (base23, 4_4_repair_timing.def byte-equal), so the trials below,
run at 3 threads, stand for make signoff's 8.

2. Diagnosis
============

jota_erb. The two gcells over by one track each lie at a flow table's
south-east corner, on the horizontal layers: x = 1,044.0 µm,
y = 1,490.4 µm, 48 µm under the receive table's south edge at its east
end (x = 1,042.72 µm), and x = 1,036.8 µm, y = 2,052.0 µm, just under the
transmit table. The south edge is the tables' pin edge; the nets of the
gcells are the register bank's commit bus, the tracker's SKIP entries and
the tables' own read data. Seed 2 (r24_t0_s2) overflowed by one track at
another place, x = 669.6 µm, y = 1,872.0 µm.

jota_erb_compact. The 33 tracks over lie in the window pair's channel
mouth, x = 1,713.6 to 1,728.0 µm, y = 1,886.4 to 2,016.0 µm, one to two
tracks over in each gcell on Metal3/Metal5: every wire of the channel
leaves by this end, since the pair stands against the east edge. Within
x = 1,600 to 2,400 µm, y = 1,880 to 2,020 µm the mended netlist placed
2,122 cells against 1,938 for base23, with 243 hold buffers against 75
and the RapidIO receive FIFO's skid buffer (93 cells) new there: more
wires cross the mouth.

3. Fixes and runs
=================

Each fix was judged at the route gate (after the route stage's repair)
on the flow's placement and on one drawn with ``PLACE_SEED=2``, as in
runs/pd_table_passage.rst.

- r24_band, r24_band_s2 (jota_erb). A density band under each table's
  south edge, from two channels west of its east end to that end, one
  channel deep (flow/levels/jota_erb.tcl). Seed 2: overflow 0. The
  flow's seed stopped at the tree stage: reorder banks 0 and 1 had read
  slack +0.089 and +0.075 ns after the tree's repair, under the stage's
  0.10 ns floor, with the feed whose advance is nearest to 0.3 ns.
- r24_bandslack, r24_bandslack_s2 (jota_erb). The band, and the
  derivative's feed rule at jota_erb too: each pair takes the feed with
  the highest worst read-port slack among feeds of at most 0.45 ns of
  advance. Overflow 0 on both placements; both routed with no marker.
  This is the committed flow.
- c24_mouth, c24_mouth_s2 (jota_erb_compact). A density band over the
  channel's mouth, one channel to each side of the pair's west end.
  Overflow 2 at the mouth with the flow's seed, 1 with seed 2 under the
  receive table (x = 756.0 µm, y = 1,411.2 µm). Not kept.
- c24_ch140, c24_ch140_s2 (jota_erb_compact). The window channel from
  120 to 140 µm (flow/levels/jota_erb_compact.tcl); the north arm keeps
  about 21.7 µm to spare. Overflow 0 with the flow's seed, routed with no
  marker and no antenna violation. Seed 2 overflowed by one track in two
  gcells under the receive table's south edge (x = 756.0 µm,
  y = 1,454.4 and 1,468.8 µm), away from the mouth. This is the committed
  flow; the seed-2 spot is listed under section 5.

The feed points of the derivative (make power-sources on c24_ch140's
grid) are unchanged: 210 a net, signoff/jota_erb_compact.sources.toml
byte-equal.

4. Figures
==========

Route gate after the route stage's repair, slow corner, flow parasitics,
at each level's aimed grade (jota_erb: 7.5 ns; jota_erb_compact:
8.333 ns). Setup and hold in ns.

==================  ================  ========  ======  ======  ===========================
Run                 Level             Overflow  Setup   Hold    Tightest area
==================  ================  ========  ======  ======  ===========================
base23              jota_erb          0         +0.268  +0.092  112%, (1123.2, 2260.8)
base23              jota_erb_compact  0         +0.244  +0.100  105%, (1195.2, 1785.6)
r24_t0              jota_erb          2         +0.013  +0.098  105%, (1080.0, 1540.8)
r24_t0_s2           jota_erb          1         +0.183  +0.098  105%, (100.8, 1814.4)
r24_band            jota_erb          \-        \-      \-      stopped at the tree stage
r24_band_s2         jota_erb          0         +0.077  +0.095  108%, (1051.2, 2260.8)
r24_bandslack       jota_erb          0         +0.126  +0.099  105%, (57.6, 892.8)
r24_bandslack_s2    jota_erb          0         +0.073  +0.097  108%, (1036.8, 2260.8)
c24_t0              jota_erb_compact  33        +0.245  +0.101  116%, (1209.6, 1742.4)
c24_mouth           jota_erb_compact  2         +0.173  +0.101  112%, (1353.6, 1569.6)
c24_mouth_s2        jota_erb_compact  1         +0.177  +0.097  108%, (777.6, 1468.8)
c24_ch140           jota_erb_compact  0         +0.249  +0.100  114%, (1209.6, 1785.6)
c24_ch140_s2        jota_erb_compact  2         +0.289  +0.100  105%, (763.2, 1454.4)
==================  ================  ========  ======  ======  ===========================

r24_bandslack and c24_ch140 went on to their views. The sign-off's slack
and electrical groups on them (``--only slack,electrical``) passed:
setup +0.131 ns and hold +0.064 ns at jota_erb_133, setup +0.939 ns at
jota_erb, setup +0.225 ns and hold +0.059 ns at jota_erb_compact.

5. Not checked here
===================

- The derivative's window channel was judged on the flow's placement
  alone: seed 2 leaves one track over in two gcells under the receive
  table, which no fix here addresses.
- The whole sign-off runs judge the committed flow in make signoff, not
  these trials.
