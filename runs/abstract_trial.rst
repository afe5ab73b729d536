.. ----------------------------------------------------------------------------
.. abstract_trial.rst  The block's abstract routed by the router
.. ----------------------------------------------------------------------------

=========================================
Run record: the abstract under the router
=========================================

1. Trial
========

``make abstract-trial`` (tests/abstract_trial/) reads the tech LEF and the
block's abstract, and nothing else, into the router. The test top holds
two copies as the integration notes place them with both SerDes on the
south side (section 2.1): link0 in R0 in the die's south-east corner and
link1 in MY in the south-west corner, each notch on the die edge. A
channel of 60.48 µm separates the two Ethernet edges, and the die reaches
20.16 µm above the north edges. The die is 4,872.0 x 2,613.24 µm.

Each of the 294 signal pins of each copy gets a top port of its own on
the pin's layer, 20.16 µm in front of the pin, where the neighbour's pin
would stand: on the die's north edge, in the channel, or in the notch.
The five pins that the chip may share are not shared, so every net joins
one port to one pin. The chip's supply straps follow the integration
notes, section 4.2: TopMetal2 east to west, 10 µm wide, one VDD and one
VSS strap in every 100 µm, VDD centred 25 µm and VSS 75 µm above each
multiple of 100 µm from the blocks' south edge, special nets with a
TopVia2 array at every crossing of a TopMetal1 supply pin. Signals route
on Metal2 to TopMetal2 in global routing and from Metal1 in detailed
routing, without timing.

The trial passes when every pin is reached (no net without wire, no open
in ``check_wiring``), the detailed router's violation report is empty and
``check_antennas`` finds no violation. The global router's overflow is
reported but not judged. ``make abstract-trial-fault`` writes the
abstract with ``eth_tx_tvalid`` under an obstruction
(tests/abstract_trial/bury_pin.py), runs the trial on it, and passes only
if the trial fails and names that pin. All runs used BACKEND_THREADS=4.

2. Runs
=======

The abstracts under test are:

- release: the abstract of the release run so_clean3, as built by
  ``make views``;
- fixed: the same, written again by the corrected generator
  (section 3.1) from so_clean3's routed DEF and raw abstract; it differs
  from release only in the obstructions along the notch's edges;
- gate_layer: fixed, with the gate area of nine pins given per layer
  (section 3.2), by hand, to test the proposed correction.

The table gives each run. Time is the router's session from reading the
views to the last report.

==================  ============  ====  ======  =======  ========  ========  ===========  ======  =======
Run                 Abstract      Pins  Opens   Markers  Antenna   Overflow  Wire (µm)    Time    Result
==================  ============  ====  ======  =======  ========  ========  ===========  ======  =======
trial_release       release       588   0       190      18        190       11,668       5.5 s   FAIL
trial_fixed         fixed         588   0       0        18        190       11,668       1.2 s   FAIL
trial_gate_layer    gate_layer    588   0       0        0         190       11,668       1.0 s   PASS
trial_fixed_buried  fixed, pin    588   0       2        18        190       11,668       4.3 s   FAIL,
                    buried                                                                         caught
==================  ============  ====  ======  =======  ========  ========  ===========  ======  =======

All runs report 52 TopMetal2 straps and 936 TopVia2 arrays, 234 of each
net on each copy, as the integration notes count them. The wire lies on
Metal2 (6,593 µm) and Metal3 (5,075 µm); no signal used TopMetal2, so the
spacing rule TM2.bR between signals and straps did not arise.

3. Findings
===========

3.1 Notch pins closed by an obstruction strip
---------------------------------------------

In trial_release every notch pin of both copies ended with a short, 94 on
Metal2 along the notch's horizontal edge and 96 on Metal3 along its
vertical edge, and no other pin had one::

    Violations left: 96 Short on Metal3, 94 Short on Metal2.
      4 at ( 500.54 1296.54 ) - ( 515.14 1296.63 ): pins or wires hemmed
      in by obstructions or supply wires
    violation type: Short
        srcs: net:link1_rio_rx_tready inst:u_link1
        bbox = (490.9400, 1296.5400) - (491.1400, 1296.6300) on Layer Metal2

The notch pins stand 0.3 µm back from the notch's edges, and the
generator (scripts/abstract_lef.py) cut the obstructions back from each
pin by the layer's minimum spacing alone (0.21 µm). A strip of
obstruction 0.09 µm wide was left between each pin and the notch, on the
pin's layer, along both inner edges. The chip's wires must reach these
pins from the notch (integration notes, sections 2.2 and 3.1), so each
crossed the strip. Pins on the outer edges touch the outline and had no
strip.

This is a fault of the generator. It now runs each notch pin's keep-out
on to the notch's edge. The abstract written again from so_clean3's
routed DEF and raw abstract has the same pins and antenna data, byte for
byte up to the obstruction section, and trial_fixed ends with no marker.
The release's other views are unchanged, since the generator reads the
routed design and writes only the LEF.

3.2 Antenna violations from the block's own metal
-------------------------------------------------

Nine input pins of each copy fail the antenna check in every run before
trial_gate_layer: ``ahb_hwdata[9]``, ``ahb_hwdata[12]``,
``ahb_hwdata[14]``, ``eth_rx_clk``, ``scan_in[5]``, ``scan_in[9]``,
``scan_in[10]``, ``scan_in[11]`` and ``test_mode``. The top adds only the
20 µm stub on Metal2 or Metal3. The violations lie on Metal3 to Metal5,
where the top has no wire, so the check reads them from the abstract's
partial areas alone. On ``link0_test_mode`` in trial_fixed, Metal4::

    Partial area ratio:  213.24
    Cumulative area ratio:  242.90
    Required ratio:  200.00 (Cumulative area) (VIOLATED)

The abstract gives ``test_mode`` 45.46 µm² of Metal4 against 0.2132 µm²
of gate. The detailed router's antenna cure routed the 18 nets again and
found no cure (``ANT-9401 Inserted 0 jumpers over 0 nets``), since the
metal in question is inside the block. The check reads the abstract's
values pin by pin: it also names ``ahb_htrans[0]``, which carries no
antenna data because it is connected to nothing inside the block
(``ANT-9312``). The block's own check passes on the same nets (so_clean3,
antenna 0), because every one of the nine has a Metal5 bridge that the
block's router put in: below Metal5 the port's side of the net reaches no
cell pin. The connected part of each port net was traced layer by layer
from so_clean3's routed DEF, taking a Via1 cut as a cell pin. On all nine
nets the part connected to the pin through Metal4 and below holds no
Via1, and the gate joins only on Metal5. The abstract gives one gate area
for every layer, as if the gate were connected from Metal1 up, so the
chip's check charges the port side's lower metal to a gate that is not
yet there.

The table gives the traced values of three of the nets (µm², metal on
the layer connected to the pin through that layer).

==================  =========  ==========================  ==========================
Pin                 Gate       Metal4 in the abstract      Metal4 connected to pin
==================  =========  ==========================  ==========================
``test_mode``       0.2132     45.46                       45.30, no cell pin
``scan_in[11]``     0.1092     355.03                      2.92, no cell pin
``ahb_hwdata[9]``   0.1807     153.65                      1.66, no cell pin
==================  =========  ==========================  ==========================

In trial_gate_layer the nine pins carry their gate area per layer
(``ANTENNAGATEAREA ... LAYER Metal5``, and the same for TopMetal1 and
TopMetal2) in place of the plain statement. The router's check reads the
layer form, checks these pins from Metal5 up only, and finds no
violation. The generator is not changed here. The proposed correction
writes, for each pin, the gate area from the lowest layer at which a gate
joins the pin's connected part, and the partial metal of each layer from
that connected part alone. It needs the cells' pin shapes placed from the
DEF to find where each gate joins, and a self test with a bridged port
net.

3.3 Global-route overflow at the notch pins
-------------------------------------------

The global router reports 190 tracks of overflow in every run, one at
each notch pin, with capacity 0 to 2 on the gcell edge into the pin's
gcell::

    Total          4549182          1205            0.03%             3 /  2 / 190
    Tightest area (1195.2, 604.8) (1224.0, 633.6) um: 10% of what
    detailed routing can fill; 0.0% of the die is above 100%.

The overflow is the same with the strip removed, and the detailed router
reaches every notch pin without a marker in trial_fixed. It depends on
how much of the 7.2 µm gcell that holds a notch pin the block covers. Two
runs on the fixed abstract moved the copies in a copy of trial.tcl (by
hand, not in the repository), with the ports moved along:

- trial_fixed_raised: both copies 3.36 µm higher. Overflow 62, all at
  the notch's vertical edges.
- trial_fixed_offset: also link1 3.84 µm east and link0 2.88 µm west.
  Overflow 0, no marker.

The table gives the block's share of the gcell that holds the notch pins,
and whether those pins overflowed.

==================  ======================  ==========================  ==========================
Run                 Horizontal edges        Vertical edge, link1 (MY)   Vertical edge, link0 (R0)
==================  ======================  ==========================  ==========================
trial_fixed         92%, overflow           93%, overflow               60%, overflow
trial_fixed_raised  46%, none               93%, overflow               60%, overflow
trial_fixed_offset  46%, none               40%, none                   20%, none
==================  ======================  ==========================  ==========================

The global router sees no track into a gcell that the block covers to
more than about half, since the obstruction leaves only the pins' narrow
keep-outs there. A chip flow that stops on global-route overflow must
either place each copy so that its notch edges cover less than half of
the gcell that holds the notch pins, or judge this overflow against its
detailed route.

3.4 The fault case
------------------

The first recipe of the fault ended the obstruction at the outline over
``eth_tx_tvalid``. The trial passed on it with no marker (the first run
named trial_fixed_buried, whose folder the second run replaced): the router takes obstructions
over a pin's own shape as part of the pin and entered it at the outline.
The recipe now takes the obstruction 0.21 µm past the pin on every side,
also outside the outline. On fixed it gives two Metal3 shorts, one at
``eth_tx_tvalid`` of each copy, and ``make abstract-trial-fault`` reports
``SELFTEST abstract_trial pin_buried: caught``. On release the same case
gives 196 markers, six of them (Via2 cut shorts and Metal2 shorts) at
``eth_tx_tvalid``, and is caught too.

4. Not covered
==============

- Shared nets. The five pins that the chip may share got their own
  ports. No net runs over a block, and TopMetal2 carried no signal.
- The orientations MX and R180 (a SerDes on the north side).
- An obstruction over a pin that ends at the outline (section 3.4).
- The count of opens (``check_wiring``) and of nets without wire has not
  been seen to fail on its own: the buried pin gave shorts, not an open.
- Timing, and the chip's own antenna cure (diodes at the ports).
- The trial runs outside CI and ``make signoff``. The release abstract
  fails it on antennas until the generator's antenna data is corrected
  (section 3.2).
