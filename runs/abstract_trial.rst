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
  (section 3.2; corrected in section 5).

5. Gate area per layer
======================

5.1 Correction
--------------

The generator (scripts/abstract_lef.py) now traces, for each signal pin,
the part of its port net that the pin reaches through each metal layer
and below: the DEF's wires, via pads and cuts, and the placed cells' pin
shapes from the cells' LEF. A gate or diffusion joins at the lowest layer
at which its cell pin lies in that part. Where every one joins on the
pin's own layer, the pin keeps its earlier data. Otherwise the pin gets
its gate and diffusion area in the LEF 5.8 form ``... LAYER name`` on
every metal and cut layer from the joining layer up to TopMetal2, and
the partial metal and cut areas of the part that the pin reaches on
each layer. The integration notes, section 5.3, give the rule. The
LEF/DEF Language Reference was not at hand on the build machine and was
not read for this change. The script's comments state the model that it
follows, and the router's check read the per-layer form as that model
expects (section 5.4).

Every gate and diffusion on a port net must join the pin's part by
TopMetal1, or the generator fails. ``make
selftest-abstract-gate_unreached`` takes the Via1 cuts off ``core_clk``'s
net in a copy of the routed DEF and is caught::

    SELFTEST abstract gate_unreached: caught
        abstract: FAIL port core_clk: clkbuf_0_core_clk/A is on the net but not reached from the pin

5.2 Runs
--------

Each abstract was written by the command of the ``$(FINAL)/$(DESIGN).lef``
rule in flow/backend.mk from one of two routed DEFs, each with its raw
abstract:

- release 1.1: the layout with one sg13g2_buf_4 at each data pin (flow
  of commit a4ed14d), routed DEF of SHA-256 3821b39e;
- release 1.0: the routed DEF and raw abstract of so_clean3, SHA-256
  585856ad.

``make abstract-trial-fault-gate`` writes the abstract of the same DEF
with one gate and diffusion area for all layers and the whole net's
metal on every pin, and expects the trial to fail on antennas. On both
DEFs this abstract is, byte for byte, the one that the generator wrote
before the correction (compared with ``cmp``). Its runs are therefore the
"before" of each layout. ``make abstract-trial-fault`` (the buried pin
of section 3.4) ran on the release 1.1 abstract too. All runs used
BACKEND_THREADS=4 and give 588 pins, no open and no net without wire,
52 TopMetal2 straps, 936 TopVia2 arrays, global-route overflow 190 and
11,668 µm of wire. The table gives each run.

================================  ============  ===================  =======  ========  ======  ===============
Run                               DEF           Antenna data         Markers  Antenna   Time    Result
================================  ============  ===================  =======  ========  ======  ===============
trial_layer_gate                  release 1.1   per layer on 4 pins  0        0         1.3 s   PASS
trial_layer_gate_single_gate      release 1.1   one gate area        0        4         1.3 s   FAIL, caught
trial_layer_gate_buried           release 1.1   per layer,           2        0         4.4 s   FAIL, caught
                                                pin buried
trial_layer_gate_r10              release 1.0   per layer on 48      0        0         1.1 s   PASS
                                                pins
trial_layer_gate_r10_single_gate  release 1.0   one gate area        0        18        1.5 s   FAIL, caught
================================  ============  ===================  =======  ========  ======  ===============

The release 1.1 fault run fails on ``core_clk`` and ``rio_clk`` of both
copies, and the release 1.0 fault run on the nine pins of section 3.2 of
both copies, as before the correction::

    abstract trial trial_layer_gate_single_gate: FAIL 4 antenna violations
        link0_core_clk
        link0_rio_clk
        link1_core_clk
        link1_rio_clk
    SELFTEST abstract_trial single_gate: caught

5.3 Findings
------------

On release 1.1 the data pins join their buffer on the pin's layer, and
only four clock pins get per-layer data: ``core_clk``, ``rio_clk``,
``eth_rx_clk`` and ``eth_tx_clk``. Their tree roots lie far from the
pin, and the block's router joins each on Metal5 across long Metal4
runs. On ``core_clk`` the pin reaches 2.75 µm² of Metal4 through Metal4
and below, a 13.4 µm stub at the pin (checked by hand against the DEF's
route), while the whole net holds 178.57 µm². The rest lies between two
Metal5 segments and touches neither pin nor gate until Metal5 is etched.
The check on ``link0_rio_clk``, before (trial_layer_gate_single_gate)::

    Layer: Metal4
      Partial area ratio:  313.51
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  320.11
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

and after (trial_layer_gate), where Metal5 is the only layer reported::

    Layer: Metal5
      Partial area ratio:   99.69
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:   99.69
      Required ratio:  200.00 (Cumulative area)

Before the correction, the check took the gate as connected on every
layer, charged each layer's whole-net metal to it and summed the
ratios. After it, the check finds the gate from Metal5 up only. The table gives the worst cumulative ratio of each
pin that failed before, with the limit of 200 on Metal5 (link0 and
link1 agree).

======================  ===========  ==================  ==================
Pin                     DEF          Before              After
======================  ===========  ==================  ==================
``core_clk``            release 1.1  314.74              61.96
``rio_clk``             release 1.1  419.81              99.69
``ahb_hwdata[9]``       release 1.0  1,327.47            105.30
``ahb_hwdata[12]``      release 1.0  380.26              0.76
``ahb_hwdata[14]``      release 1.0  348.24              0.76
``eth_rx_clk``          release 1.0  324.42              131.44
``scan_in[5]``          release 1.0  668.33              48.27
``scan_in[9]``          release 1.0  2,096.66            67.61
``scan_in[10]``         release 1.0  4,341.88            186.49
``scan_in[11]``         release 1.0  3,928.71            186.02
``test_mode``           release 1.0  243.66              0.76
======================  ===========  ==================  ==================

Two of the four release 1.1 clock pins passed before for other reasons.
``eth_rx_clk`` has twice the gate area (1.4508 µm², 127.94 before).
``eth_tx_clk`` reached 388.02, but the earlier data gave its antenna
diode's 2.0154 µm² of diffusion on every layer, which raises the limit
to 40,308. That diode joins the pin on Metal5 too, so the earlier data
was optimistic on Metal2 to Metal4. The diffusion area is now given
per layer with the gate area, and the pin reaches 189.16 against 40,308
on Metal5.

On release 1.0, 48 pins get per-layer data, 39 of them besides the nine
that failed: the other clocks, scan inputs and outputs, and Ethernet
transmit outputs whose drivers join on Metal4 or Metal5.
``scan_in[10]`` and ``scan_in[11]`` remain at 186.5 and 186.0 against
200, from the block's own Metal5 bridge alone.

5.4 The check's reading of the per-layer form
----------------------------------------------

Three runs on copies of the release 1.1 abstract, edited by hand (not in
the repository), show how the router's check reads a gate area given per
layer. Each replaced the plain ``ANTENNAGATEAREA 0.314600 ;`` of the
ordinary pin ``ahb_hwdata[0]`` by the values in the table. The pin's net
has 0.0361 µm² of Via1 cut and 1.93 µm² of Metal2 in the block, and the
top's 20 µm Metal2 stub. The table gives the ratios that the check
reports on ``link0_ahb_hwdata[0]``.

======================  ==============================  ===================  ===================
Run                     Gate area given (µm²)           Via1 (limit 20)      Metal2
======================  ==============================  ===================  ===================
trial_layer_gate_cut    0.001 on Via1                   36.10, violated      6,162.00
trial_layer_gate_cut_A  0.001 on Via1, 0.001 on Metal2  36.10, violated      6,162.00
trial_layer_gate_cut_C  0.002 on Via1, 0.001 on Metal2  18.05                6,162.00
======================  ==============================  ===================  ===================

The check reads a gate area on a cut layer and checks that layer with
it. A layer with a value of its own is checked with that value, and the
values of several layers are not summed. Metal2, with no value of its
own in trial_layer_gate_cut, was checked with Via1's value, while in
trial_layer_gate no layer below Metal5 was checked. The generator lists
every layer from the joining layer up, each with the gate area joined
at or below it, so the check finds a value of its own on every layer
that has a gate.

Two more runs gave ``rio_clk`` an ``ANTENNAMAXAREACAR`` on Metal5 by hand.
With 150 (trial_layer_gate_maxcar) the check reports a cumulative ratio
of 150.00 on Metal5 where it found 99.69; with 50
(trial_layer_gate_maxcar50) it reports 99.69. The check takes the larger
of the two and adds nothing, so the ratio that a gate collects on its
own side below the joining layer cannot be passed to it that way. The
generator reports that ratio instead (at most 5.66 on release 1.1, for
``rio_clk``, in the log of the abstract of trial_layer_gate; up to 189.37
on release 1.0, ``scan_in[7]``, diodes not counted).

5.5 Not covered
---------------

- A gate area on TopVia1 or TopVia2. The check reads one on Via1
  (section 5.4), but no net of the trial has a cut on those layers.
- The cumulative ratio on a gate's own side of a bridge below the
  joining layer is not written, and the chip's check does not add it
  above the joining layer (section 5.4).
- Chip wires on Metal4 and above at a bridged pin. The trial's wires
  are 20 µm stubs on the pin's layer.
- ``make selftest-routed`` as a whole, ``make views`` and ``make
  view-check`` were not run on the new abstract. The GDS label check
  (scripts/check_gds_labels.py) passed on it against the release 1.1
  GDS: 296 pins, 296 labels.

6. Release 2.0, trial layout t1
===============================

6.1 Runs
--------

Run trial_r20 routed the abstract of release 2.0's trial layout t1, a
routed layout at 7.5 ns that is not the release's layout. The abstract
is the one that the view stages wrote from t1's routed DEF (SHA-256
2b554d3a) and raw abstract, LEF SHA-256 af087374. The commands, at
BACKEND_THREADS=4::

    make abstract-trial ABSTRACT_TRIAL_NAME=trial_r20
    make abstract-trial-fault ABSTRACT_TRIAL_NAME=trial_r20
    make abstract-trial-fault-gate ABSTRACT_TRIAL_NAME=trial_r20

All three runs give 588 pins, no open and no net without wire, 52
TopMetal2 straps, 936 TopVia2 arrays, global-route overflow 190 (one
track at each notch pin, as in section 3.3) and 11,668 µm of wire
(6,593 µm on Metal2, 5,074 µm on Metal3). The table gives each run.

============================  ===================  =======  ========  ======  ===============
Run                           Antenna data         Markers  Antenna   Time    Result
============================  ===================  =======  ========  ======  ===============
trial_r20                     per layer on 4 pins  0        0         1.3 s   PASS
trial_r20_buried              per layer,           2        0         3.9 s   FAIL, caught
                              pin buried
trial_r20_single_gate         one gate area        0        2         1.5 s   FAIL, caught
============================  ===================  =======  ========  ======  ===============

6.2 Findings
------------

As on release 1.1, the four clock pins ``core_clk``, ``eth_rx_clk``,
``eth_tx_clk`` and ``rio_clk`` carry their gate area per layer, joining
on Metal5, and every data pin joins its buffer on the pin's layer. The
worst cumulative ratios of those pins in trial_r20, on Metal5 against
200, are 101.46 on ``eth_tx_clk``, 76.75 on ``core_clk``, 14.11 on
``rio_clk`` and 1.23 on ``eth_rx_clk``. No other pin exceeds 23 (the
Ethernet receive data on Metal3).

The buried pin fails on two Metal3 shorts, one at ``eth_tx_tvalid`` of
each copy::

    abstract trial trial_r20_buried: FAIL 2 router markers (build/abstract_trial/trial_r20_buried/route_drc.rpt)
        Short Metal3 net:link1_eth_tx_tvalid
        Short Metal3 net:link0_eth_tx_tvalid
    SELFTEST abstract_trial pin_buried: caught

With one gate area for all layers only ``core_clk`` fails, on both
copies, at a cumulative ratio of 307.39 on Metal5 where the per-layer
data gives 76.75. On release 1.1 the same fault failed on ``core_clk``
and ``rio_clk`` (section 5.2)::

    abstract trial trial_r20_single_gate: FAIL 2 antenna violations (build/abstract_trial/trial_r20_single_gate/antenna.rpt)
        link0_core_clk
        link1_core_clk
    SELFTEST abstract_trial single_gate: caught

6.3 Not covered
---------------

- The release layout of release 2.0. Its abstract is tried again when
  the release run has built it (section 7).
- The points of sections 4 and 5.5 stand: shared nets, the MX and R180
  orientations, timing, chip wires on Metal4 and above at a bridged pin.

7. Release 2.0, release layout
==============================

7.1 Runs
--------

Run trial_r20 was repeated on release 2.0's release abstract, the LEF
that ``make signoff`` wrote in the clean checkout of c583a53 and that
the sign-off runs so_r20 and so_r20_133 read. The run names are those of
section 6, whose folders belonged to t1's build. The abstract's SHA-256
is b8fb86c5, its routed DEF's fa8f74c5 and its raw abstract's 2ca846c7.
The commands, at BACKEND_THREADS=4, with FINAL standing for that build's
``final/`` folder::

    make abstract-trial ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_NAME=trial_r20
    make abstract-trial-fault ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_r20
    make abstract-trial-fault-gate ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_r20

The three targets have no prerequisites, so make rebuilt no layout
stage. All three runs give 588 pins, no open and no net without wire,
52 TopMetal2 straps, 936 TopVia2 arrays, global-route overflow 190 (one
track at each notch pin, as in section 3.3) and 11,668 µm of wire
(6,593 µm on Metal2, 5,074 µm on Metal3), as on t1. The table gives
each run. Time is the router's session from reading the views to the
last report.

============================  ===================  =======  ========  ======  ===============
Run                           Antenna data         Markers  Antenna   Time    Result
============================  ===================  =======  ========  ======  ===============
trial_r20                     per layer on 4 pins  0        0         0.6 s   PASS
trial_r20_buried              per layer,           2        0         3.0 s   FAIL, caught
                              pin buried
trial_r20_single_gate         one gate area        0        2         0.7 s   FAIL, caught
============================  ===================  =======  ========  ======  ===============

7.2 Findings
------------

The release abstract gives per-layer data to the same four clock pins as
t1's, ``core_clk``, ``eth_rx_clk``, ``eth_tx_clk`` and ``rio_clk``, each
joining on Metal5. Every data pin joins its buffer on the pin's layer.
The gate area on inputs runs from 0.3146 to 1.4508 µm², and every
output carries 1.4136 µm² of driver diffusion (the generator's log,
10_abstract.log of the same build). The table gives the worst
cumulative ratio of the four pins on Metal5 against 200 (link0 and
link1 agree), and the ratio that the generator reports on each pin's
gate side below the joining layer, which the chip's check does not add
(section 5.4).

==============  ================  =====================  ==========================
Pin             t1 (section 6)    Release layout         Gate side below Metal5
==============  ================  =====================  ==========================
``eth_tx_clk``  101.46            110.83                 0.34
``rio_clk``     14.11             81.92                  1.21
``core_clk``    76.75             16.98                  0.34
``eth_rx_clk``  1.23              6.45                   110.20
==============  ================  =====================  ==========================

The largest sum of the two is 116.65, on ``eth_rx_clk``. No other pin
exceeds 22.96, the Ethernet receive data on Metal3. The change from
t1 follows the block's own routing of the four clock nets, which was
not traced further.

The buried pin fails on two Metal3 shorts, one at ``eth_tx_tvalid`` of
each copy::

    abstract trial trial_r20_buried: FAIL 2 router markers (build/abstract_trial/trial_r20_buried/route_drc.rpt)
        Short Metal3 net:link1_eth_tx_tvalid
        Short Metal3 net:link0_eth_tx_tvalid
    SELFTEST abstract_trial pin_buried: caught

With one gate area for all layers, ``rio_clk`` fails on both copies,
where on t1 ``core_clk`` failed. The whole port net holds 117.03 µm² of
Metal4, of which the pin reaches 2.92 µm² through Metal4 and below, and
the fault's abstract charges all of it to the gate from Metal1 up::

    Layer: Metal5
      Partial area ratio:   81.92
      Required ratio:    0.00 (Gate area)
      Cumulative area ratio:  250.14
      Required ratio:  200.00 (Cumulative area) (VIOLATED)

    abstract trial trial_r20_single_gate: FAIL 2 antenna violations (build/abstract_trial/trial_r20_single_gate/antenna.rpt)
        link0_rio_clk
        link1_rio_clk
    SELFTEST abstract_trial single_gate: caught

The other three clock pins stay below 200 with one gate area
(``eth_tx_clk`` 143.73, ``core_clk`` 143.06, ``eth_rx_clk`` 121.55), so
the fault case rests on ``rio_clk`` alone on this layout.

7.3 Not covered
---------------

- The points of sections 4 and 5.5 stand: shared nets, the MX and R180
  orientations, timing, chip wires on Metal4 and above at a bridged pin.
- The trial runs outside CI and ``make signoff``. It read the release
  build's abstract in place; the abstract was not rebuilt.

8. Release 2.2, jota_erb's release abstract
===========================================

8.1 Runs
--------

Run trial_r22 routed ``jota_erb``'s abstract of the release build of
``ee2112a`` (the LEF that so_r22 and so_r22_133 read; SHA-256
9a18b2c6, routed DEF ac303876, raw abstract ac775e4d), which is
byte-equal to release 2.1's. The commands, at commit ``977eb4f`` and
BACKEND_THREADS=4, with FINAL standing for that build's ``final/``
folder::

    make abstract-trial ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_r22
    make abstract-trial-fault ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_r22
    make abstract-trial-fault-gate ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_r22

All three give 588 pins, no open and no net without wire, 52 TopMetal2
straps, 936 TopVia2 arrays, global-route overflow 190 (one track at each
notch pin, section 3.3) and 11,668 µm of wire.

============================  ===================  =======  ========  ======  ===============
Run                           Antenna data         Markers  Antenna   Time    Result
============================  ===================  =======  ========  ======  ===============
trial_r22                     per layer            0        0         2.3 s   PASS
trial_r22_buried              per layer,           2        0         5.2 s   FAIL, caught
                              pin buried
trial_r22_single_gate         one gate area        0        4         1.4 s   FAIL, caught
============================  ===================  =======  ========  ======  ===============

8.2 Findings
------------

The worst cumulative ratios of the four clock pins on Metal5 against
200, link0 (antenna.rpt of each run):

==============  ==================  ==================
Pin             Per layer           One gate area
==============  ==================  ==================
``eth_tx_clk``  177.92              345.18
``core_clk``    74.33               327.05
``eth_rx_clk``  10.37               279.11
``rio_clk``     41.00               191.44
==============  ==================  ==================

The buried pin fails on two Metal3 shorts, one at ``eth_tx_tvalid`` of
each copy::

    abstract trial trial_r22_buried: FAIL 2 router markers (build/abstract_trial/trial_r22_buried/route_drc.rpt)
        Short Metal3 net:link1_eth_tx_tvalid
        Short Metal3 net:link0_eth_tx_tvalid
    SELFTEST abstract_trial pin_buried: caught

With one gate area for all layers, ``core_clk`` and ``eth_tx_clk`` fail
on both copies::

    abstract trial trial_r22_single_gate: FAIL 4 antenna violations (build/abstract_trial/trial_r22_single_gate/antenna.rpt)
        link0_core_clk
        link0_eth_tx_clk
        link1_core_clk
        link1_eth_tx_clk
    SELFTEST abstract_trial single_gate: caught

``eth_tx_clk`` holds 11% of margin under the rule with the per-layer data
(177.92 against 200; release 2.0's release abstract: 110.83). The trial's
chip wires are 20 µm stubs; a chip that adds Metal5 on that net near the
pin reads the ratio higher.

8.3 Not covered
---------------

- The points of sections 4 and 5.5 stand.
- The ratio on the gate's own side below the joining layer was not read
  from the generator's log for this abstract.


9. Release 2.2, the derivative's release abstract
=================================================

Run trial_c22 routed ``jota_erb_compact``'s abstract of the release
build of ``ee2112a`` (the LEF that so_c22 read; SHA-256 a0fb8291,
routed DEF e0b6f0eb, raw abstract 842f5f20) with the derivative's notch,
at commit ``8b47dce`` and BACKEND_THREADS=4::

    make LEVEL=jota_erb_compact abstract-trial ABSTRACT_TRIAL_LEF=$FINAL/jota_erb.lef ABSTRACT_TRIAL_DEF=$FINAL/jota_erb.def ABSTRACT_TRIAL_NAME=trial_c22
    make LEVEL=jota_erb_compact abstract-trial-fault (the same arguments)
    make LEVEL=jota_erb_compact abstract-trial-fault-gate (the same arguments)

All three give 588 pins, no open and no net without wire, 48 TopMetal2
straps, 840 TopVia2 arrays, global-route overflow 190 and 11,668 µm of
wire.

============================  ===================  =======  ========  ======  ===============
Run                           Antenna data         Markers  Antenna   Time    Result
============================  ===================  =======  ========  ======  ===============
trial_c22                     per layer            0        0         0.6 s   PASS
trial_c22_buried              per layer,           2        0         3.1 s   FAIL, caught
                              pin buried
trial_c22_single_gate         one gate area        0        2         0.7 s   FAIL, caught
============================  ===================  =======  ========  ======  ===============

The worst cumulative ratios of the four clock pins on Metal5 against
200 with the per-layer data, link0: ``rio_clk`` 127.76, ``eth_tx_clk``
93.65, ``core_clk`` 78.45, ``eth_rx_clk`` 42.78. The buried pin fails on
two Metal3 shorts at ``eth_tx_tvalid``, one on each copy; one gate area
for all layers fails on ``core_clk`` of each copy, as on trial c4's
abstract.
