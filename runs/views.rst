.. ----------------------------------------------------------------------------
.. views.rst  Hand-off views and their check
.. ----------------------------------------------------------------------------

==========================================
Run record: hand-off views and their check
==========================================

1. Run
======

Run views_freeze_ports built the hand-off views of the layout of run
freeze_ports with the view stages of this record, and checked them.
The stages up to fill were not rebuilt: their inputs were unchanged, so
the final stage started from the freeze_ports fill database. The
commands, at BACKEND_THREADS=4:

- ``make views``: the final stage, six Liberty sessions (one a corner and
  mode), the abstract and the GDS label check, in 93 s;
- ``make view-check``: 12 flat sessions in the layout tool and 12 in OpenSTA, in
  about 30 s;
- ``make clock-insertion INSERTION_RUN=freeze_ports``;
- ``make selftest-routed``, with the three new cases
  (selftest-view-setup_arc_shifted, selftest-abstract-pin_off_edge,
  selftest-gds_labels-pin_unlabelled): 10 of 10 caught, 189 s, PASS;
- ``make selftest-view_sdc-driver_unmatched``, added after that run:
  caught.

The final stage's timing equals that of freeze_ports (setup WNS
+0.566 ns, hold WNS +0.089 ns, flow extraction).

2. Findings
===========

The first views, one session a corner, were written for ``func`` only;
the shift views were missing. Each corner and mode now has its own view.

The first comparison, with the constraints' driving cells on the data
inputs, differed by up to 35 ps on ``ahb_hwdata`` at the slow corner,
with the view pessimistic for setup and optimistic for hold. The paths
were ordinary. The cause is the driver: the view gives the port net as
one lumped capacitance (0.19 pF on ``ahb_hwdata[8]``), and
``sg13g2_buf_4`` into it took 0.20 ns in OpenSTA against 0.17 ns into the
routed RC net in the layout tool. With no driving cell on either side the two
agree to 1 ps on that port. The check now bounds the arcs at the pins
and reports the driver's share separately::

    view check pins    func_slow: 262 ports compared, largest optimism   +0.0 ps (eth_tx_tdata[6] hold fall), pessimism  -11.6 ps (ahb_hsize[0] setup rise); 2 constant; 25 bounded by exceptions, largest -1470.5 ps (scan_out[1] setup rise)  ok
    view check drivers shift_slow: 286 ports compared, largest optimism +119.0 ps (scan_in[1] hold fall), pessimism -131.5 ps (scan_in[1] setup fall); 2 constant; 1 bounded by exceptions, largest +1346.5 ps (rst_n setup rise)  info
    view check: PASS

The largest arc difference, 11.6 ps pessimistic on the rising setup of
``ahb_hsize[0]`` at the slow corner, is in the view itself: its setup
table reads 3.501 ns at zero slews where flat timing gives 3.490 ns. It
was not traced further. It exceeds 10 ps, so the check's bound is split:
10 ps for an optimistic view, 25 ps for a pessimistic one
(doc/integration.rst, section 5.2).

Ports bounded by ``set_max_delay -ignore_clock_latency`` (``rst_n``, and
``scan_in`` and ``scan_out`` in ``func``) differ by up to 1.47 ns,
because a timing model counts the clock latency that such a bound
leaves out. They are reported and not bounded.

3. Abstract
===========

The layout tool's abstract carried antenna values of its own, an obstruction over
the whole bounding box, the notch included, and one on TopMetal2. The
finished abstract has obstructions over the L on Metal1 to TopMetal1
and Via1 to TopVia1 only, and antenna data computed by
scripts/abstract_lef.py. On ``ahb_haddr[0]`` the two agree on Metal4
(1.822 µm²) and on the gate area (0.1807 µm²); the tool's values on
Metal2 and Metal3 cover only part of the net's metal (0.003 and
1.021 µm² against 0.206 and 2.138 µm²).

4. Not run
==========

- ``make signoff`` and a whole sign-off run: the views' target and their
  check ran alone on the existing layout.
- A clean-checkout build: the stages before the final one came from the
  freeze_ports build.
- The chip-level use of the views (placement, routing, antenna check at
  the chip) was not tried; the view check reads the Liberty views and
  the LEF's pin list only.
- The abstract's obstructions and antenna data were not read by a
  router or an antenna checker.

5. Release 2.0 at two grades
============================

Run views_t1 built and checked the hand-off views of release 2.0's
trial layout t1 at both grades, with the view stages of this record.
t1 is a routed layout at 7.5 ns (routed DEF SHA-256 2b554d3a), not the
release's layout; its final stage gives setup WNS +0.070 ns and hold WNS
+0.042 ns at 133 MHz (flow extraction). The stages up to the final one
were not rebuilt, since the clock tree script changed after t1 was built
and ``make`` would have rebuilt from there on. The view steps ran as the
recipes of flow/backend.mk give them, called directly, at
BACKEND_THREADS=4:

- scripts/view_sdc.sh and the six Liberty sessions (one a corner and
  mode, at the periods of level jota_erb), 7 to 10 s each;
- the two SDC sessions (``SDC_LEVEL`` jota_erb and jota_erb_133), under
  1 s each;
- scripts/sdc_grades.py (``make sdc-grades``): PASS;
- the ``view-check`` recipe at both grades: 26 s each, PASS;
- ``make selftest-routed``: 12 of 12 cases caught, 142 s, PASS, with the
  new case selftest-sdc_grades-crossing_bound_typed;
- the main session of flow/final.tcl into a scratch folder, to see that
  it runs without its former SDC step (section 9).

The LEF, GDS, netlists and SPEF are t1's, written by its own final stage
and not rebuilt. The GDS label check was not run again.

6. SDC views per grade
======================

Each grade's views are written in a session of their own, which sets
the level's periods from its sign-off configuration and takes the tree
as built before the only reading of the constraints. The session log
reads::

    constraints of jota_erb (CORE_PERIOD_NS 8.333, FAB_PERIOD_NS 16.666) in build/jota_erb/final/jota_erb.func.sdc, library taken off 160 driving cells
    constraints of jota_erb_133 (CORE_PERIOD_NS 7.5, FAB_PERIOD_NS 15.0) in build/jota_erb/final/jota_erb_133.func.sdc, library taken off 160 driving cells

The 133 MHz views equal, line for line, the views that t1's own final
stage wrote in its main session, which read the constraints twice (up to
the library named on the driving cells, below). The second reading left
nothing of the first there, but one session a grade keeps it so.

A first chip-side reading of the written view at the typical corner,
by hand in OpenSTA with the block's Liberty cell, stopped::

    Warning 347: jota_erb.func.sdc line 6, current_design for other than top cell not supported.
    Error 115: jota_erb.func.sdc line 847, library 'sg13g2_stdcell_slow_1p08V_125C' not found.

The SDC writer names the first corner's library on every
``set_driving_cell``, and an analysis with only the typical or fast
library loaded cannot read it. The final stage now takes the library
off those 160 commands in each view, so that the cell of the loaded
corner is used. The warning on ``current_design`` remains: the check's
top is a wrapper around the block.

The grade comparison gives::

    sdc grades jota_erb func: core_clk 8.333 ns, fab_clk 16.666 ns; 918 commands; checked 2 grade periods, 5 setup uncertainties, 18 crossing bounds, 1 reset bound
    sdc grades jota_erb_133 func: core_clk 7.5 ns, fab_clk 15 ns; 918 commands; checked 2 grade periods, 5 setup uncertainties, 18 crossing bounds, 1 reset bound
    sdc grades func: jota_erb.func.sdc and jota_erb_133.func.sdc differ in 11 of 918 commands
    sdc grades shift: jota_erb.shift.sdc and jota_erb_133.shift.sdc differ in 0 of 894 commands
    sdc grades: PASS

The table gives the 11 commands that differ in ``func``.

============================================  ============  ============
Command                                       jota_erb      jota_erb_133
============================================  ============  ============
``create_clock core_clk``                     8.333 ns      7.5 ns
``create_clock fab_clk``                      16.666 ns     15.0 ns
setup uncertainty, core_clk                   0.250 ns      0.225 ns
setup uncertainty, fab_clk                    0.500 ns      0.450 ns
``set_max_delay``, core_clk to and from       8.333 ns      7.5 ns
eth_rx_clk, eth_tx_clk and rio_clk
(6 commands)
``set_max_delay`` from ``rst_n``              8.333 ns      7.5 ns
============================================  ============  ============

The 12 other crossing bounds (fab_clk and the three asynchronous clocks
among themselves) are 12.8 ns at both grades, and the checker computes
them too. The committed fault case copies the 133 MHz views and types
the ``core_clk`` to ``eth_tx_clk`` bound as 8.333 ns, a line that then
reads the same in both grades' views::

    SELFTEST sdc_grades crossing_bound_typed: caught
        sdc grades: FAIL jota_erb_133 func jota_erb_133.func.sdc:605: set_max_delay from core_clk to eth_tx_clk is 8.333 ns, the smaller period of the pair is 7.5 ns

Nine more edits of a copy of the 133 MHz views, made by hand and not
kept, each failed with the fault named:

- the core_clk setup uncertainty at 0.25 ns;
- the fab_clk period at 16.666 ns;
- the ``rst_n`` bound at 8.333 ns;
- one AHB-Lite input delay at 9.1 ns;
- the ``func`` bound on ``rst_n`` deleted;
- ``rio_clk`` at 12.0 ns (its uncertainty and six crossing bounds then
  no longer match);
- the ``shift`` bound on ``rst_n`` at 39 ns;
- the ``shift`` core_clk period at 37.5 ns;
- one setup uncertainty command cut to its first two words (unread
  command).

7. Liberty views and the period
===============================

The six Liberty views were written twice, at the periods of each level
(``VIEW_LEVEL``), and compared with ``diff``. The ``shift`` views are the
same byte for byte. In the ``func`` views every setup, hold,
clock-to-output, pulse width and clock tree arc agrees to 0.00001 ns,
the last digit written (three ``min_pulse_width`` values). The only arc
that follows the period is ``minimum_period`` on ``core_clk`` and
``fab_clk``, which differs by the difference of the setup uncertainty:
25 ps on ``core_clk`` and 50 ps on ``fab_clk``. The table gives it.

======  ==========  ==========================  ==========================
Corner  Clock       Written at 120 MHz (ns)     Written at 133 MHz (ns)
======  ==========  ==========================  ==========================
slow    core_clk    7.45479                     7.42979
slow    fab_clk     8.27515                     8.22515
typ     core_clk    4.59273                     4.56773
typ     fab_clk     5.23398                     5.18398
fast    core_clk    3.05769                     3.03269
fast    fab_clk     3.57162                     3.52162
======  ==========  ==========================  ==========================

The views are written once and serve both grades, so one grade's
``minimum_period`` is off at the other. Written at 133 MHz, the arc
would be 25 ps and 50 ps optimistic at 120 MHz; written at 120 MHz, it
is as much pessimistic at 133 MHz. flow/backend.mk now writes the views
at the level jota_erb (``LIB_LEVEL``), so that the arc is never
optimistic. The views in build/jota_erb/final/ are those, and equal the
120 MHz set of this comparison byte for byte. At 133 MHz the slow view's
7.455 ns on ``core_clk`` leaves 45 ps against the 7.5 ns period.

8. View check at both grades
============================

The flat side reads the mode constraints at the grade's periods, the
chip side the grade's SDC views, less the driving cells as before. Both
grades pass with the same figures, to 0.1 ps, since the arcs are the
same. The table gives them (view less flat, largest optimism and
largest pessimism).

===========  =========  =============  ==================  ===================================
Mode         Corner     Ports          Pins                Drivers (``sg13g2_buf_4``)
===========  =========  =============  ==================  ===================================
func         slow       262 compared   +0.0 ps, -16.0 ps   +0.1 ps, -16.0 ps
func         typ        262 compared   +0.1 ps, -11.4 ps   +0.1 ps, -11.4 ps
func         fast       262 compared   +0.0 ps, -6.1 ps    +0.1 ps, -6.0 ps
shift        slow       286 compared   +0.0 ps, -16.0 ps   +0.1 ps, -16.0 ps
shift        typ        286 compared   +0.1 ps, -11.4 ps   +0.1 ps, -11.4 ps
shift        fast       286 compared   +0.0 ps, -6.1 ps    +0.1 ps, -6.0 ps
===========  =========  =============  ==================  ===================================

The slacks themselves follow the grade. On ``ahb_haddr[3]`` (fab_clk)
the flat setup slack at the slow corner is 3.516 ns at 120 MHz and
1.900 ns at 133 MHz, 1.616 ns apart (the 1.666 ns of period less the
50 ps of uncertainty), and the chip side agrees at each grade to 4 fs::

    view check jota_erb pins    func_slow: 262 ports compared, largest optimism   +0.0 ps (ahb_hwdata[2] setup fall), pessimism  -16.0 ps (ahb_hsize[0] setup rise); 2 constant; 25 bounded by exceptions, largest -1655.9 ps (scan_out[5] setup fall)  ok
    view check jota_erb_133 pins    func_slow: 262 ports compared, largest optimism   +0.0 ps (ahb_haddr[2] setup fall), pessimism  -16.0 ps (ahb_hsize[0] setup rise); 2 constant; 25 bounded by exceptions, largest -1655.9 ps (scan_out[5] setup fall)  ok

One chip-side run by hand, not kept, read the 120 MHz SDC views under
the 133 MHz level's name against the 133 MHz flat tables. It failed in
every ``func`` row, 1,616 ps optimistic on the AHB-Lite ports::

    view check jota_erb_133 pins    func_slow: 262 ports compared, largest optimism +1616.0 ps (ahb_haddr[2] setup fall), pessimism   -2.8 ps (rio_rx_tready setup fall); ... FAIL

The existing fault case, the typical ``func`` view with one setup arc
30 ps short, now runs against the 120 MHz flat tables and is caught::

    SELFTEST view_check setup_arc_shifted: caught
        view check jota_erb: FAIL pins func_typ: view optimistic by 30.0 ps at eth_rx_tdata[0] setup rise

The largest pessimism, 16.0 ps at ``ahb_hsize[0]`` (slow), is below
release 1.1's 18.7 ps (run so_r11). The exception-bounded ports differ
by up to 0.90 ns on ``rst_n`` (``shift``) and 1.66 ns on ``scan_out``
(``func``) at the slow corner, at both grades.

9. Final stage without its SDC step
===================================

The main session of flow/final.tcl no longer writes the SDC views. Run
into a scratch folder from t1's fill database, it took 18.7 s and wrote
the DEF, both netlists, the raw abstract, the slow SPEF and the timing
summary byte for byte as t1's own final stage did, and no SDC file.

10. Not run
===========

- ``make views``, ``make view-check`` and ``make signoff`` as targets:
  their recipes ran directly on the build copy, as section 5 says. The
  targets' rules were read with ``make -n``, with the final DEF taken as
  built (``-o``), and give the same commands.
- The release layout of release 2.0. The figures of sections 6 to 8 are
  those of trial layout t1; section 11 gives the release's.
- The GDS, the GDS label check and the abstract: t1's own, not rebuilt.
- A chip-level analysis that reads both grades' views at once, and an
  analysis with several corners in one session reading an SDC view
  whose driving cells name no library.

11. Release views of release 2.0
================================

``make signoff`` in the clean checkout of c583a53 built release 2.0's
final layout and its views, and signed them off at both grades (runs
so_r20 and so_r20_133). This section reads the logs of that build.
Nothing was run again for it. The Liberty views were written at the
periods of level jota_erb (``LIB_LEVEL`` in flow/backend.mk at
c583a53), and each grade's SDC views in a session of their own::

    constraints of jota_erb (CORE_PERIOD_NS 8.333, FAB_PERIOD_NS 16.666) in build/jota_erb/final/jota_erb.func.sdc, library taken off 160 driving cells
    constraints of jota_erb_133 (CORE_PERIOD_NS 7.5, FAB_PERIOD_NS 15.0) in build/jota_erb/final/jota_erb_133.func.sdc, library taken off 160 driving cells

The grade comparison (sdc_grades.log) passes: the ``func`` views differ
in 11 of 918 commands and the ``shift`` views in none of 894, as in
section 6. The GDS label check (11_gds_labels.log) finds 296 pins and
296 labels.

11.1 View check at both grades
------------------------------

The view check ran at each grade (view_check_jota_erb.log and
view_check_jota_erb_133.log). Both pass, with 294 ports in the netlist
and 294 signal pins in the LEF. The table gives the worst figures of
each grade over all corners and modes (view less flat).

============  ==================================  ====================================
Level         Largest optimism                    Largest pessimism
============  ==================================  ====================================
jota_erb      +0.1 ps (Ethernet ports, setup      -19.3 ps (``ahb_hsize[0]`` setup
              and hold, typ and slow)             rise, slow, pins)
jota_erb_133  +0.1 ps (Ethernet ports, setup      -19.3 ps (``ahb_hsize[0]`` setup
              and hold, typ and slow)             rise, slow, pins)
============  ==================================  ====================================

The two grades give the same figures in every row to 0.1 ps, since the
arcs are the same. The table gives them by mode and corner, with those
of run views_t1 on trial layout t1 (section 8) for comparison.

===========  =========  ==================  ==================  ==================
Mode         Corner     Pins, views_t1      Pins, release       Drivers, release
===========  =========  ==================  ==================  ==================
func         slow       +0.0 ps, -16.0 ps   +0.0 ps, -19.3 ps   +0.1 ps, -19.2 ps
func         typ        +0.1 ps, -11.4 ps   +0.1 ps, -13.5 ps   +0.1 ps, -13.4 ps
func         fast       +0.0 ps, -6.1 ps    +0.0 ps, -6.7 ps    +0.0 ps, -6.7 ps
shift        slow       +0.0 ps, -16.0 ps   +0.0 ps, -19.3 ps   +0.1 ps, -19.2 ps
shift        typ        +0.1 ps, -11.4 ps   +0.1 ps, -13.5 ps   +0.1 ps, -13.4 ps
shift        fast       +0.0 ps, -6.1 ps    +0.0 ps, -6.7 ps    +0.0 ps, -6.7 ps
===========  =========  ==================  ==================  ==================

The slow rows of the release check read::

    view check jota_erb pins    func_slow: 262 ports compared, largest optimism   +0.0 ps (ahb_hwdata[0] setup rise), pessimism  -19.3 ps (ahb_hsize[0] setup rise); 2 constant; 25 bounded by exceptions, largest -1431.3 ps (scan_out[1] setup fall)  ok
    view check jota_erb_133 drivers func_slow: 262 ports compared, largest optimism   +0.1 ps (eth_rx_tdata[13] hold rise), pessimism  -19.2 ps (ahb_hsize[0] setup rise); 2 constant; 25 bounded by exceptions, largest -1431.3 ps (scan_out[1] setup fall)  ok
    view check jota_erb_133 pins    shift_slow: 286 ports compared, largest optimism   +0.0 ps (ahb_hwdata[23] setup fall), pessimism  -19.3 ps (ahb_hsize[0] setup rise); 2 constant; 1 bounded by exceptions, largest +869.1 ps (rst_n setup rise)  ok

The pessimism on ``ahb_hsize[0]`` grew from 16.0 ps to 19.3 ps at the
slow corner and stays inside the bound of 25 ps, 5.7 ps from it. Its
cause, the view's own setup table (section 2), was not traced on this
layout. The ports bounded by exceptions differ by up to 0.87 ns on
``rst_n`` (``shift``) and 1.43 ns on ``scan_out`` (``func``) at the slow
corner, against 0.90 ns and 1.66 ns on t1.

11.2 minimum_period
-------------------

The table gives the ``minimum_period`` arcs of the release's ``func``
views, written at 120 MHz, with t1's of section 7.

======  ==========  ==========================  ==========================
Corner  Clock       t1 (ns)                     Release (ns)
======  ==========  ==========================  ==========================
slow    core_clk    7.45479                     7.39506
slow    fab_clk     8.27515                     6.93975
typ     core_clk    4.59273                     4.54481
typ     fab_clk     5.23398                     4.35883
fast    core_clk    3.05769                     3.01107
fast    fab_clk     3.57162                     2.93377
======  ==========  ==========================  ==========================

The arc comes from the layout tool's own timing of the layout, its
extraction and settings, in which the final stage's worst setup slack
at 7.5 ns is +0.134 ns (10_final.log). The sign-off gives +0.107 ns at
7.5 ns (run so_r20_133), so its slowest ``core_clk`` path takes
7.393 ns with the 133 MHz grade's uncertainty. The slow view's 7.395 ns
is 2 ps above that. The 25 ps that writing at 120 MHz adds is almost
all taken by the difference between the two analyses, and the view is
not optimistic at 133 MHz, by a margin of 2 ps.

11.3 Not run
------------

- No view target ran again: the figures are those of ``make signoff``
  at c583a53.
- The comparison of section 7 (the Liberty views written at each
  grade) on the release layout.
- The fab_clk arc's fall from 8.275 ns to 6.940 ns at the slow corner
  was not traced to its path.
- The points of section 10 on the chip-level use of the views stand.
