.. ----------------------------------------------------------------------------
.. release.rst  Release note of jota_erb 1.0
.. ----------------------------------------------------------------------------

==========================
Jota-ERB release 1.0 note
==========================

1. Release
==========

Release 1.0 of ``jota_erb`` is commit ``75fa14e`` of this repository:
the Ethernet-encapsulated RapidIO bridge port, one flat level in IHP
SG13G2 at 120 MHz, 46,050 standard cells after synthesis and ten
SRAM macros on the L-shaped outline of 2,405.76 x 2,593.08 µm.

``make signoff`` built it from a clean checkout of that commit with
build/ linked to an empty folder, at 8 threads a layout stage and 12
cores for the sign-off command: every stage to GDS and the views, the
own checks and their ten self tests, and the whole sign-off run
so_clean3 with ``--record``, 37 minutes in all (runs/signoff.rst, section
8.2, which also gives the first invocation that the sign-off command
refused for asking for ``--record`` and ``--release`` together). Its
verdict:

::

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build and checkout (run
so_release, the command of ``make release``, 1,287 s). Its record check
held the figures within 2% of those so_clean3 recorded, and nothing was
pending. Its last line:

::

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults

The commits after 75fa14e add these records, the documents and the
Makefile's ``release`` target, and change no RTL, constraint, flow stage
or check.

2. Delivered
============

``make`` builds every view from a clean checkout into
build/jota_erb/final/. The table gives each view (doc/integration.rst,
section 5).

==============================  ==================================================
View                            Content
==============================  ==================================================
jota_erb.gds                    layout with the kit's cells and SRAMs merged, pin
                                labels on every pin
jota_erb.lef                    abstract with antenna data on every signal pin
jota_erb.MODE.CORNER.lib        timing views for func and shift at slow, typ and
                                fast, each from a session of its own
jota_erb.v, jota_erb.sim.v      final netlist; netlist for simulation
jota_erb.CORNER.spef            parasitics at slow, typ and fast
jota_erb.func.sdc,              constraints of both modes as the chip reads
jota_erb.shift.sdc              them
==============================  ==================================================

doc/integration.rst gives placement, clocks, power, reset and link notes
for the chip, and doc/interface.rst what is seen at the ports and
registers.

3. Figures
==========

The table gives the figures of the release run so_clean3 against the
block specification's targets.

====================================  ======================  ========================================
Target                                Limit                   so_clean3
====================================  ======================  ========================================
Setup, slow corner, 5% OCV            ≥ 0 ns                  +0.144 ns (func), +16.29 ns (shift)
Hold, slow / typical / fast           ≥ 0 ns                  +0.204 / +0.107 / +0.047 ns
Hold at the typical corner            ≥ 0 ns                  +0.107 ns (func and shift)
Hold buffers                          < 8% of cell area       1.03% (848 cells, 11,534 µm²)
Skew within each domain               ≤ 0.6 ns                0.272 ns (core_clk, slow)
Insertion, core_clk                   ≤ 3.0 ns                1.694 ns (slow)
Insertion, other clocks               ≤ 2.7 ns                1.593 ns (fab_clk, slow)
core_clk and fab_clk apart            ≤ 0.3 ns                0.072 ns (slow)
Static IR drop per rail               ≤ 3%                    0.22% (VDD), 0.21% (VSS)
Scan chains                           12, within 10%          12 of 871 to 872 flops
Throughput                            ≥ 950 words a kcycle    951
Cut-through latency                   ≤ 13 core cycles        asserted on every frame; 212 ns
Coverage, lines / branches            ≥ 90%                   98.9% / 97.5%
Mutants, all / control                26 of 30 / 14 of 20     29 of 30 / 20 of 20
Global-route overflow at the gate     0                       0
Router markers, antennas, DRC, LVS    none                    none
Die area (locked goal)                ≤ 6,238,400 µm²         6,238,328 µm²
Power, workload, typical corner                               42.8 mW
====================================  ======================  ========================================

The worst path of each mode, corner and check is in runs/signoff.rst,
section 8.

4. Open items
=============

The table gives each open item with its figure (README, section
"Closed and open").

==================================  ==============================================
Item                                Figure
==================================  ==============================================
Instance count                      46,050 standard cells against about 31,000
Fast corner of the SRAMs            the kit's only fast view is at -55 °C, the
                                    cells' at -40 °C (design review item O-3)
Extra DRC rules of the kit          not run, as at a release of over 10,000 cells
TopMetal1 density                   about 2% against the technology LEF's 25%;
                                    fill left to the chip
Liberty input pins                  lumped capacitance: a chip driver's delay
                                    into scan_in up to 136 ps long in shift
Bench time                          42 to 62 s for the twelve runs under load,
                                    against the sign-off command's 40 s
Routing margin                      tightest area 114% of detailed-route
                                    capacity; setup +0.144 ns at the slow corner
Mutant 5                            proved in function mode only
==================================  ==============================================

5. Not run
==========

- The kit's extra DRC rules.
- A chip-level route or antenna check over the LEF abstract.
- Shift mode in the mutant-5 proof.
- A gate-level simulation with delays: the sign-off command's gate-level
  run and the scan flush run without cell delays.
