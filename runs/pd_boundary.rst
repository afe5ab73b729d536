.. ----------------------------------------------------------------------------
.. pd_boundary.rst  Boundary buffers: one buffer at each data pin
.. ----------------------------------------------------------------------------

==========================================
Run record: boundary buffers
==========================================

1. Cause
========

In release 1.0 (run so_clean3) the port nets were long. The place stage
buffered the data ports with ``buffer_ports`` after global placement,
and the scan stitch placed its ``scan_in`` and ``scan_out`` buffers
beside the first and last register of each chain, far from the pins.
Hold repair then made some of them delay cells. scripts/port_buffers_check.tcl,
run on so_clean3's final database and slow-corner SPEF
(the build of that run), reads::

    port buffers: 288 data ports checked, largest distance from pin to buffer centre 11.23 um (eth_tx_tready), reach 25.0 um
    port buffers: largest port-net capacitance 0.4032 pF (scan_in[0]), slow corner
    port buffers: FAIL (288)

Every port fails, most for a buffer of another size, the scan ports for
a net that reaches a delay cell and an antenna diode. ``scan_in[0]``'s
net held 0.401 pF of wire to its buffer 2.4 mm from the pin (Manhattan).
The Liberty view carries such a net as one lumped capacitance, and with
the constraints' ``sg13g2_buf_4`` on every data input the view was
optimistic for hold by up to 136 ps (``scan_in[0]``, shift, slow) and
29 ps (``ahb_hwdata[9]``, func, slow) (doc/integration.rst, section 5.2
of release 1.0).

2. Change
=========

flow/port_buffers.tcl places one ``sg13g2_buf_4`` at each data pin in
the place stage's session, before global placement: FIXED, do-not-touch,
its centre within 25 µm of the pin's centre, on the nearest free sites
of the rows behind the pin. The port nets are do-not-touch. The scan
stitch joins the chains to the buffers at the scan pins in place of its
own buffers, and ``buffer_ports`` is gone. doc/plan.rst, section 2.5,
derives the cell and the reach. The view check now bounds the
comparison with driving cells as it bounds the bare arcs.

3. Runs
=======

pd_boundary: the flow of branch commit a4ed14d (boundary buffers on the
flow of release 1.0), from synthesis to GDS and the views, layout stages
at 4 threads. The port-buffer step took under a second.

::

    port buffers: ahb_htrans[0] has no load inside the block, no buffer
    port buffers: 288 sg13g2_buf_4 fixed, largest distance from pin to buffer centre 12.91 um (reach 25.0 um)

===================================  ========================  ========================
Figure                               so_clean3 (release 1.0)   pd_boundary
===================================  ========================  ========================
Data ports with one buffer at pin    0 of 288                  288 of 288
Largest pin-to-buffer distance       (no such buffer)          12.91 µm
Largest port-net capacitance, slow   0.403 pF (scan_in[0])     0.0052 pF
View check, drivers, optimism        136 ps (hold)             0.1 ps
View check, drivers, pessimism       150 ps (setup)            17.4 ps
Setup at placement (flow)            +0.849 ns                 +0.852 ns
Global-route overflow                0                         0
Router markers, antennas             0, 0                      0, 0
===================================  ========================  ========================

The own checks on pd_boundary's final layout passed: clock report, hold
buffers (999 cells, 1.22%), chains (12 of 871 to 872) and their flush,
view check in both comparisons at every corner and mode, port buffers.
The sign-off command's groups slack, electrical, structure, clocks,
constrained, routing, antenna and placement passed on it (``--only``,
run signoff-ports): setup +0.873 ns, hold +0.031 ns.

4. Checks seen to fail
======================

- ``make selftest-port-port_buffer_moved``: the placed database with
  ``port_buf_ahb_hwdata_9`` moved 200 µm south is caught::

      FAIL ahb_hwdata[9]: buffer port_buf_ahb_hwdata_9 lies 205.51 um from the pin (reach 25.0 um)

- The check on so_clean3's database fails on all 288 ports (section 1).

5. Consequence for the abstract
===============================

With a buffer at each data pin, every data input's gate joins the port
net on Metal1, and the abstract router trial on pd_boundary's abstract
(run trial_ports, before the per-layer antenna data) found antenna
violations only at ``core_clk`` and ``rio_clk`` of each copy, whose tree
roots lie far from the pin. The per-layer gate area of the abstract
(doc/integration.rst, section 5.3) closes those (run trial_layer_gate).
