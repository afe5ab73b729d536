.. ----------------------------------------------------------------------------
.. pd_power_estimate.rst  Workload power estimate and its calibration
.. ----------------------------------------------------------------------------

==============================================
Run record: workload power estimate of a stage
==============================================

1. Method
=========

Sign-off measures workload power on the final layout only. Release 2.1
judges each layout trial at placement or after the tree, so the flow has
its own estimate: ``make power-estimate STAGE=place|cts|final
PERIOD=8.333|7.5``. It writes ``build/jota_erb/reports/
power_estimate_STAGE_PERIOD.rpt``, its log and a table of the power of
every instance beside it.

The activity comes from the RTL. The locked bench runs test=workload
with bench seed 1 and simulator seed 1 at the given core period, as
sign-off runs it, with the design traced from the end of reset
(``scripts/power_trace.sv``, bound into the bench by
``scripts/power_activity.sh``). ``scripts/power_activity.py`` turns the
trace into transitions per second and duty for every bit in the design's
scope. The bench build is cached by the content of the RTL, the bench,
the model and the kit's cell and SRAM models; a period's run takes
about 15 s, the build about 3 minutes.

``scripts/power_estimate.tcl`` reads the stage's DEF with the typical
Liberty of the cells and SRAMs, the functional constraints at the
period, and placement-estimated parasitics (the flow's typical SPEF at
the final stage). It gives the traced activity to:

- every register output, mapped by name (``u_ackq.ack_count_q[45]``
  from ``u_ackq.ack_count_q[45]$_DFF_PP0_``);
- every signal pin of the ten SRAMs;
- every input port but the clocks, which carry their clocks;
- every clock gate's enable, as set out below.

Spare flops, whose inputs are tied, take no transitions. A lockup latch
takes the activity of the chain register before it, through buffers and
inverter pairs. The combinational logic takes what the timer propagates
from these sources.

The timer gives a clock gate's output D(CLK) P(GATE) + D(GATE) P(CLK).
The second term counts enable edges that the gate's latch holds back.
The enable pin therefore takes its traced duty and no transitions, so
that the gated clock and the tree below it carry the enable duty times
the clock's rate. The report checks this against the gated clocks in the
trace: 2.557·10^8 transitions/s in both at 8.333 ns, and 2.647·10^8 in
both at 7.5 ns.

The estimate fails on a missing or unreadable activity table, a row it
cannot read, a reader or timer error, registers without activity above
0.5% of all registers, or a clock gate, SRAM pin or input port without
activity. ``make selftest-power`` runs four bad inputs against it; each
was caught on release 2.0's tree database::

    SELFTEST power activity_missing: caught
    SELFTEST power row_cut: caught
    SELFTEST power registers_renamed: caught
        power_estimate: FAIL 2119 of 10597 registers (20.00 %) have no activity, over the limit of 0.50 %
    SELFTEST power def_truncated: caught

2. Calibration on release 2.0
=============================

The estimate ran on release 2.0's databases (build of run so_r20, read
only) and is compared with the sign-off figures of runs so_r20
(8.333 ns) and so_r20_133 (7.5 ns). The activity run reproduces the
sign-off's workload run: 21,457 core cycles, 3,347 eth_tx and 4,308
eth_rx words, window 137.736 ns to 178,818.471 ns. Every one of the
10,597 registers, 142 gate enables, 3,700 SRAM pins and 155 input ports
got its activity.

The table below gives each estimate in mW, with its difference from the
sign-off figure.

======  =========  ===============  ===============  ===============  ===============  ===============
Period  Stage      Total            Clock            Sequential       Combinational    Macro
======  =========  ===============  ===============  ===============  ===============  ===============
8.333   sign-off   42.56            12.89            27.87            1.08             0.72
8.333   place      31.45 (-11.11)   0.25 (-12.64)    27.96 (+0.09)    2.53 (+1.45)     0.71 (-0.01)
8.333   cts        44.56 (+1.99)    13.80 (+0.91)    27.49 (-0.38)    2.56 (+1.48)     0.71 (-0.01)
8.333   final      43.85 (+1.29)    13.13 (+0.24)    27.48 (-0.39)    2.54 (+1.46)     0.71 (-0.01)
7.5     sign-off   46.88            14.19            30.81            1.14             0.73
7.5     final      48.30 (+1.42)    14.44 (+0.25)    30.44 (-0.38)    2.69 (+1.55)     0.73 (-0.01)
======  =========  ===============  ===============  ===============  ===============  ===============

The databases are ``4_4_repair_timing.def`` (place), ``6_cts.def``
(cts) and ``final/jota_erb.def`` with ``final/jota_erb.typ.spef``
(final). The relative errors by kind follow.

=========  ======  ======  ==========  =============  ======
Stage      Total   Clock   Sequential  Combinational  Macro
=========  ======  ======  ==========  =============  ======
place      -26.1%  -98.1%  +0.3%       +133.5%        -1.3%
cts        +4.7%   +7.1%   -1.4%       +136.3%        -1.3%
final      +3.0%   +1.8%   -1.4%       +134.3%        -1.3%
=========  ======  ======  ==========  =============  ======

Instance by instance on the final database, the 1,781 tree cells give
12.79 mW against sign-off's 12.59 mW and the 142 gates 0.228 mW against
0.235 mW. The seven largest register units (u_retx, u_ackq, u_txsend,
u_rxparse, u_reorder, u_encap, u_regs; 23.1 mW in sign-off) lie within
3.5% each. The SRAM read registers (u_window -8.5%, u_txflow -10.8%)
and the four stream FIFOs (-31.6% to +29.9%, 0.34 to 0.43 mW each in
sign-off) differ more.

3. Offsets
==========

A trial's sign-off figure is expected at its estimate minus the offset
below (release 2.0, 8.333 ns).

=========  ===========  ===========  =================
Stage      Total        Clock        Combinational
=========  ===========  ===========  =================
place      -11.11 mW    -12.64 mW    +1.45 mW
cts        +1.99 mW     +0.91 mW     +1.48 mW
final      +1.29 mW     +0.24 mW     +1.46 mW
=========  ===========  ===========  =================

The tree estimate is the one to judge a trial by. At placement no tree
exists, and the clock offset of release 2.0 stands for its own tree; a
tree with gates placed at their groups will differ.

4. Limits
=========

- Combinational power is 2.3 times sign-off's, because the timer
  propagates transitions through the logic by probability, while sign-off
  counts them in a gate-level simulation without delays. It is 1.5 mW
  high at both periods.
- The clock tree at the tree stage is 7.1% high with placement-estimated
  wires; the final stage with the flow's extraction is 1.8% high.
- The clock gates' enable pins carry no transitions, so their own
  internal power at the enable is left out; the 142 gates still come
  within 3.1% of sign-off.
- The stream FIFOs and the SRAM read registers differ from sign-off by
  8% to 32% per unit, in both directions; the cause was not analysed.
- The RTL trace has no delays, as sign-off's simulation has none, so
  glitch power is out of both.
- Only release 2.0 was calibrated. The 7.5 ns grade was calibrated at
  the final stage only, and no place or tree estimate was run at 7.5 ns.
- Two runs of the target side by side race on the bench build's content
  file; the target is run one at a time.

5. Timer
========

The estimate runs in OpenROAD from the stage's DEF. The layout tool's
own power engine gives the clock pin of a scan flop half the energy that
sign-off counts: on release 2.0's tree, an idle ungated register
(``u_ackq.ack_count_q[45]``) costs 2.43 µW there and 5.02 µW in
OpenROAD, against 5.15 µW in so_r20's per-instance power. With that
engine the tree estimate was 31.47 mW (sequential 15.09 mW). Sign-off
thus prices a clocked register at about 5.1 µW at 120 MHz, twice the
21.4 fJ a cycle of the cell's conditional tables.

6. The compact derivative
=========================

The target takes ``LEVEL``: at ``LEVEL=jota_erb_compact`` the bench
build carries the level's defines (``ERB_RING_1024``) and ring macro
model (the 1024x32), the activity lives in build/power-jota_erb_compact,
and a DEF is read with the 1024x32's LEF. At ``jota_erb`` the build and
its inputs are as before: the tree estimate at 8.333 ns on the release
build's ``6_cts.def``, run again at ``da2dd08`` with a fresh bench build,
gave a report and an instance table byte-equal to those of make signoff
at ``ee2112a``.

Runs est_c22 (commit ``da2dd08``, read only on the release build of
``ee2112a``): ``make LEVEL=jota_erb_compact power-estimate STAGE=final``
and then ``STAGE=cts``, both at 8.333 ns. Every one of the 10,466
registers (10,338 from the trace, 124 spares, 4 lockups) and 273 gate
enables got its activity; the gated-clock check read 8.886·10^8
transitions/s against 8.888·10^8 in the trace (-0.02%). Against the
sign-off figures of so_c22, in mW:

=========  ===============  ===============  ===============  ===============  ===============
Stage      Total            Clock            Sequential       Combinational    Macro
=========  ===============  ===============  ===============  ===============  ===============
sign-off   14.95            6.04             7.21             0.99             0.71
cts        16.78 (+1.83)    6.57 (+0.53)     7.07 (-0.14)     2.44 (+1.45)     0.70 (-0.01)
final      16.27 (+1.32)    6.14 (+0.10)     7.04 (-0.17)     2.40 (+1.41)     0.70 (-0.01)
=========  ===============  ===============  ===============  ===============  ===============

The combinational excess is release 2.0's (+1.46 mW at the final stage,
section 2) and the tree's at the tree stage is of the same kind
(+0.53 mW, 8.8%). Release 2.1's own tree estimate of jota_erb at
8.333 ns, in make signoff at ``ee2112a``, reads 18.02 mW against
so_r22's 16.16 mW (+1.86 mW), the same offset as the derivative's
(+1.83 mW). No place-stage estimate of the derivative was run.
