.. ----------------------------------------------------------------------------
.. pd_decap.rst  Decap cells after and before detailed routing
.. ----------------------------------------------------------------------------

=========================================
Run record: decap cells and rule M1.b
=========================================

1. Question
===========

Release 1.0 fills its rows with plain fill cells only. The fill stage
said that the kit's decap cells (sg13g2_decap_8, sg13g2_decap_4) break
rule M1.b, Metal1 space 0.18 µm, but no run had shown it. Each decap
carries a VDD and a VSS finger of Metal1 between its rails, and a plain
fill cell has only the rails. Two trials put decaps into the layout of
release 1.0 (run so_clean3, commit 75fa14e) and ran the kit's DRC deck
on the merged GDS:

- decap_after_route: decaps put into the rows of the routed database,
  after the ECO, as the fill stage would.
- decap_route: decaps placed in the route stage before detailed
  routing, the flow's stages after it as they are, plain fill last.

Both use scripts/decap_trial.sh. It fills a routed database (or takes a
finished GDS), merges the GDS with flow/gds_merge.py as the flow does,
runs the kit's main deck (run_drc.py with --disable_extra_rules and
--no_density, four processes; two in the second trial, which ran beside
the sign-off drc check) and lists the markers by rule with the
cells under them (scripts/drc_markers.py). The decks' extra rules and
the density rules are not run, as in sign-off.

Pins. The flow's GDS carries each block pin on its metal's drawing
datatype (0) as well as on the pin datatype (2): 167 Metal2, 127 Metal3
and 24 TopMetal1 pin shapes, none of them missing from datatype 0. The
deck therefore sees the pin metal without a copy of the pin shapes to
another datatype. The sign-off drc check reads the same GDS.

2. Decaps after routing (decap_after_route)
===========================================

Input: build/jota_erb/8_eco.odb of so_clean3, copied into the trial's
folder. Every gap of four sites or more took a decap, the narrower ones
fill_2 and fill_1:

====================  =========
Cell                  Count
====================  =========
sg13g2_decap_8        91,587
sg13g2_decap_4        10,996
sg13g2_fill_2         90,605
sg13g2_fill_1         33,062
====================  =========

That is 3,448 pF of decaps at the typical corner (implementation plan,
section 3.7). The router's check on the filled rows (``detailed_route
-check_only``) found no violation. The deck ran 37 tables in 3,779 s and
failed on one rule::

    Violated rules are : {'metal1_pin_Offgrid'}

scripts/drc_markers.py placed every marker::

    rule metal1_pin_Offgrid: 1024
        at (687.481, 34.200) um of cell RM_IHPSG13_1P_256x64_c2_bm_bist
        at (688.081, 34.200) um of cell RM_IHPSG13_1P_256x64_c2_bm_bist
        ...
        cells under the markers: inside RM_IHPSG13_1P_256x64_c2_bm_bist 1024
    markers: 1024

The table gives the result by rule.

=====================  =======  ======================================  =========================================
Rule                   Count    Where                                   Why
=====================  =======  ======================================  =========================================
metal1_pin_Offgrid     1,024    inside the kit's 1P SRAM layout         pin shapes of the kit's subcell
                                (RM_IHPSG13_1P_256x64_c2_bm_bist),      RM_IHPSG13_1P_BLDRV with vertices off the
                                in the macro's own coordinates          5 nm grid; no decap is involved
M1.b                   0        (none)                                  the router leaves no Metal1 in a gap
=====================  =======  ======================================  =========================================

scripts/offgrid_vertices.py on the kit's SRAM layouts finds exactly
these vertices::

    RM_IHPSG13_1P_256x64_c2_bm_bist 8/2: 10188 shapes, 1024 vertices off the 5 nm grid
        1024 in RM_IHPSG13_1P_BLDRV
    RM_IHPSG13_2P_512x32_c2_bm_bist 8/2: 17032 shapes, 0 vertices off the 5 nm grid

The markers lie in the macro's own cell, the same in the GDS of release
1.0, which the sign-off drc check passed with the kit's macros taken as
black boxes. run_drc.py was not run on release 1.0's own GDS here.

scripts/decap_metal1.py compares the Metal1 of every decap between its
rails with the router's Metal1 in the top cell, rails left out::

    decaps: sg13g2_decap_8 91587, sg13g2_decap_4 10996
    routed Metal1: 49858 polygons (983 rails left out)
    decap Metal1 overlapping routed Metal1: 0
    decap Metal1 under 0.18 um from routed Metal1: 0

The router's Metal1 lies within the cells' pin areas, so no gap of four
sites holds any, and rule M1.b stays clean. No flow stage checks this
after routing. A short between a decap finger and a wire would merge
into one Metal1 shape, which the DRC deck does not flag; LVS would find
it. Whether the router's check of the filled rows would flag such a
short was not tried.

3. Decaps before detailed routing (decap_route)
===============================================

The route stage (flow/route.tcl) places 2,000 pF of decaps after the
gate and the antenna repair and before detailed routing, as the implementation
plan derives (section 3.7). The router then works round their Metal1. The
ECO keeps them: the tool's ``remove_fillers`` had taken every cell of
class CORE SPACER, decaps included, so flow/eco.tcl now removes plain
fill by name. The fill stage adds plain fill after the ECO.

Input: 6_cts.odb of so_clean3. The stages route, eco, fill and final ran
on it with BACKEND_THREADS=4, and the GDS was merged as backend.mk does.
The route stage is repeatable: a second run gave the same DEF.

===============================  ==========================  ==========================
Figure                           so_clean3 (release 1.0)     decap_route
===============================  ==========================  ==========================
Global-route overflow            0                           0
Router markers, antennas         0, 0                        0, 0
Decaps                           none                        51,659 decap_8, 9,277
                                                             decap_4; 2,000 pF
Decaps beside the SRAMs          none                        100 decap_8 at each of 10
Plain fill                       all free sites              51,065 fill_8, 6,130
                                                             fill_4, 16,629 fill_2,
                                                             34,360 fill_1
Setup WNS before the ECO (flow)  +0.071 ns                   -0.018 ns (1 endpoint)
Setup, hold after the ECO        +0.071, +0.091 ns (no ECO)  +0.222, +0.066 ns
(flow)                                                       (1 cell resized)
Router Metal1                    132,615 µm                  75,711 µm
Cell area (sign-off)             1,115,415 µm²               1,115,390 µm²
===============================  ==========================  ==========================

The stage kept 60,937 of 125,195 places where a decap fits. The
router's own antenna repair then took three decap_4 out to make room
for diodes and filled the rest of those gaps with two decap_4, a fill_2
and a fill_1 (FILLER_ANT_1 to 4), so the stage counts the decaps again
after routing: 2,000.0 pF. The decaps take 723,435 µm², and 908,400 µm²
of sites stay for plain fill. The ECO needed one resized cell and no new one, so the room kept
for it was not used in this run.

scripts/decap_metal1.py on the flow's GDS::

    decaps: sg13g2_decap_8 51659, sg13g2_decap_4 9277
    routed Metal1: 44719 polygons (983 rails left out)
    decap Metal1 overlapping routed Metal1: 0
    decap Metal1 under 0.18 um from routed Metal1: 0

``scripts/decap_trial.sh build/jota_erb/final/jota_erb.gds
build/decap_trial/before_route`` (two processes) ran the same 37 tables
in 4,934 s with the same result as the first trial, one rule, all in
the kit's 1P SRAM::

    Violated rules are : {'metal1_pin_Offgrid'}
    rule metal1_pin_Offgrid: 1024
        cells under the markers: inside RM_IHPSG13_1P_256x64_c2_bm_bist 1024
    markers: 1024

=====================  =======  ===============================  ==============================
Rule                   Count    Where                            Why
=====================  =======  ===============================  ==============================
metal1_pin_Offgrid     1,024    inside the kit's 1P SRAM         the kit's SRAM layout
                                                                 (section 2)
M1.b                   0        (none)                           the router kept off the decaps
any other              0        (none)
=====================  =======  ===============================  ==============================

Neither trial breaks rule M1.b, and neither has a marker in the top cell.

4. Sign-off checks on decap_route
=================================

``signoff run signoff/jota_erb.toml --only routing,antenna,placement,ir
-j 4 --out build/signoff-decap-layout`` and, beside the second trial's
DRC, ``--only drc -j 2 --out build/signoff-decap-drc``::

    PASS  placement    3 of 3 items passed, 29 s
    PASS  antenna      1 of 1 items passed, 117 s
    PASS  routing      6 of 6 items passed, 1480 s
            note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    PASS  ir           2 of 2 items passed, 2233 s
            note: static, with ideal supplies: VDD at the 234 points of power.sources; VSS at the 234 points of power.sources
    PASS  drc          3 of 3 items passed, 1781 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked

The drc check found the GDS equal to the database (no shape missing, no
cell different) and ran 590 rules of the kit's deck with no marker. It
takes the kit's SRAMs as black boxes, which is why the off-grid pin
vertices inside the 1P SRAM (section 2) do not count there.

Static IR at the workload's 42.8 mW:

====  ==========================  =============================================
Net   so_clean3                   decap_route
====  ==========================  =============================================
VDD   0.218% (2.61 mV)            0.410% (4.92 mV), decaps at (1164.7, 2059.5)
VSS   0.208% (2.49 mV)            0.227% (2.73 mV)
====  ==========================  =============================================

Both lie far under the 3% limit. The VDD figure rose by up to 3.7 mV
on rail pieces fed from one side: east of the transmit flow table's pin
edge and along the west edge between y = 1,400 and 2,100 µm. The decaps
draw leakage only (at most 0.79 nW each at the typical corner), the
total power is 42.8 mW in both runs, and the via stacks carry 35.05 and
35.07 mA. The IR model's Metal1 network holds 651,269 segments against
329,589, since the decaps' pin shapes enter it. The cause of the rise
is not found.

``--only slack -j 2 --out build/signoff-decap-slack`` on the same
layout::

    PASS  slack        39 of 39 items passed, 343 s
    figures: period_ns=8.333 setup_slack_ns=0.3261 hold_slack_ns=0.042384

The table gives the worst slack against so_clean3's.

=========================  ==============  ==============
Check, func                so_clean3       decap_route
=========================  ==============  ==============
Setup, slow                +0.144 ns       +0.326 ns
Hold, slow                 +0.204 ns       +0.220 ns
Hold, typical              +0.107 ns       +0.104 ns
Hold, fast                 +0.047 ns       +0.042 ns
=========================  ==============  ==============

The worst setup path is the same (u_ackq.ack_timer_q[32] to
u_ackq.ack_expired_q[2]). The worst hold path at the typical and fast
corners is now u_encap.window_write_data[22] into A_DIN[22] of the
window SRAM u_window.u_bank3, where so_clean3 had bit 5 into bank 2
(typical) and u_regs.commit_high[12] into the transmit flow table
(fast). Shift mode gives the same hold figures.

``--only electrical -j 2`` and ``--only lvs -j 1`` on the same layout::

    PASS  electrical   19 of 19 items passed, 326 s
    PASS  lvs          11 of 11 items passed, 1070 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

LVS compared 227,372 instances, the decaps among them, 59,030 nets and
296 ports with no open, short or port fault.

5. Decision
===========

Decaps are clean both ways on this layout. The flow places them before
detailed routing, because the router then keeps its Metal1 off their
fingers by construction, and they are in place for the ECO, whose room
the plan keeps free. Placed after routing, they rest on the router
leaving every gap free of Metal1, which holds here but is checked by no
stage.

6. With boundary buffers and spare cells (decap_spares)
=======================================================

After the merge of the boundary buffers and the spare cells, the same
route stage ran with the eco, fill and final stages of that flow on the
clock-tree database of run pd_spares_pb (BACKEND_THREADS=4). The table
compares it with pd_spares_pb.

================================  ==================  ==================
Figure                            pd_spares_pb        decap_spares
================================  ==================  ==================
Global-route overflow             0                   0
Router markers, antennas          0, 0                0, 0
Decaps                            none                51,571 decap_8,
                                                      9,456 decap_4;
                                                      2,000 pF of 122,668
                                                      places
ECO                               nothing to repair   nothing to repair
Setup, slow (sign-off)            +0.854 ns           +0.865 ns
Hold, typical (sign-off)          +0.153 ns           +0.145 ns
Hold, fast (sign-off)             +0.046 ns           +0.037 ns
Hold buffers (own script)         954, 1.20%          954, 1.20%
================================  ==================  ==================

``signoff run signoff/jota_erb.toml --only placement,antenna,slack -j 4
--out build/signoff-decap-spares``::

    PASS  placement    3 of 3 items passed, 38 s
    PASS  antenna      1 of 1 items passed, 118 s
    PASS  slack        39 of 39 items passed, 248 s

The spare check (reach limit 250 µm), the port-buffer check and the
hold-buffer check pass on its final database, and
scripts/decap_metal1.py finds no overlap and no gap under 0.18 µm. DRC,
LVS, IR and routing were not run on decap_spares.

7. Not run
==========

- run_drc.py on release 1.0's own GDS (the SRAM's markers are shown in
  the kit's SRAM layout instead).
- The decks' extra rules and density rules.
- A dynamic (vector-based) droop analysis; the budget rests on the
  charge estimate of the implementation plan, section 3.7.
- ``make`` from a clean checkout: the stages route to final ran by hand
  with backend.mk's commands, from so_clean3's and pd_spares_pb's
  clock-tree databases. The
  hand-off views, ``make backend-checks`` and the sign-off checks other
  than those of section 4 were not run on decap_route.
- The room kept for the ECO was not exercised: the ECO resized one cell
  and added none.
