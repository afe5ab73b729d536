# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2
at 120 MHz: about 44,800 standard cells and ten SRAM macros on an L-shaped
outline, five clocks, modes func and shift.

![Routed layout](doc/figures/routed_small.png)

## Status

The whole sign-off run `so_full5` of the final layout ends in **SIGNOFF
PASS** (runs/signoff.rst), and the project's own checks pass on the same
layout. `make signoff` was not run in one piece from a clean checkout; its
parts ran one by one on the same build (runs/signoff.rst, section 6).

The RTL was frozen at commit `dfe86af` and changed once after that, at
`0b82d61`, for a reason from the sign-off crossings check (runs/freeze.rst,
section 5). The figures below come from the layout of that RTL built by the
flow of commit `f6012ce` (flow run `freeze_ports`, runs/freeze.rst and
runs/signoff.rst) and from the whole sign-off run `so_full5` of that layout
(runs/signoff.rst). What is open is listed under "Open items".

The layout was then rebuilt with the power grid derived from its budget
and the notch corner's routing mended (flow run `pd_band_both_sides`,
runs/pd_grid_budget.rst and runs/pd_route_corner.rst). On that layout
the sign-off groups routing, antenna, slack, electrical, ir, grid and
clocks pass (run `so_pd2`), and so do the own clock, hold-buffer, chain
and scan-flush checks. The table gives those figures from that layout.
The rows marked so_full5 or freeze_ports come from the earlier layout:
DRC, LVS, power, equivalence and the other sign-off groups have not run
on the rebuilt one.

The following table gives each target of the block specification against
the measured result.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +0.691 ns (func), +16.34 ns (shift) | so_pd2 slack |
| Hold, slow / typical / fast, both modes, 50 ps | ≥ 0 ns | +0.187 / +0.156 / +0.079 ns | so_pd2 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.156 ns | so_pd2 slack |
| Hold buffers | < 8% of standard-cell area | 1.11% (930 cells, 12,218 µm²) | pd_band_both_sides, scripts/hold_buffers.tcl |
| Skew within each domain | ≤ 0.6 ns | 0.225 ns (core_clk, slow), others ≤ 0.052 ns | pd_band_both_sides, scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.720 ns (slow) | pd_band_both_sides |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.583 ns (fab_clk, slow) | pd_band_both_sides |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.066 ns (slow) | pd_band_both_sides |
| Static IR drop per rail | ≤ 3% | 0.40% (VDD), 0.17% (VSS) at the chip's TopMetal2 feed points | so_pd2 ir |
| Scan chains | 12, within 10% | 12 chains of 870 to 871 flops, 4 lockup latches, 12 of 12 flushed | pd_band_both_sides, scripts/chain_report.tcl |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | bench test=saturate |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame, live in the four-state simulator (tools/sim.sh) and in the self test; 212 ns port to port, FIFO crossings included | bench test=frames |
| Coverage, lines and branches | ≥ 90% each | pass | so_full5 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | so_mut (tb/README.rst, section 7) |
| Utilization at the floorplan | 52% | 51.9% | freeze_ports |
| Instances | about 31,000 | 44,772 standard cells + 10 macros (N_TRACK 16) | so_full5 (synth_cells) |
| Router markers, antennas | 0 | 0, 0 | pd_band_both_sides, so_pd2 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release) | so_full5 |
| Power, workload run | | 42.3 mW | so_full5 power |
| Global-route overflow before detailed routing | 0 | 0, and 0 with another placer seed | pd_band_both_sides, pd_band_seed |

## Sizing

The plan sizes the design by `N_TRACK`, the number of retransmit descriptors
and reorder slots, within 16 to 28, to come nearest to 31,000 instances.
The synthesis script (tools/synth.tcl) gave these counts at the first
synthesis:

| N_TRACK | Cells | Registers | Area (µm², macros included) |
|---|---|---|---|
| 16 | 43,402 | 10,021 | 2,198,079 |
| 24 | 47,442 | 10,864 | 2,273,906 |
| 28 | 49,779 | 11,284 | 2,313,038 |

N_TRACK is 16. At that value the count misses 31,000 by about 40%. The
cause is the register-heavy parts that do not scale with N_TRACK: four
16-entry flop FIFOs, eighteen 32-bit statistics counters, the 256-bit
transmit flow-enable and synchronization vectors, and the 16-entry
acknowledgment queue. No function is cut or padded to reach the figure.

## Outline

The die is a bounding box of 2,405.76 x 2,593.08 µm (6,238,328 µm²) with the
south-east quarter cut out for the RapidIO PCS, 4,678,746 µm² of L. Its
height is set by the column of four window SRAMs, its width by 52%
utilization of standard-cell area after scan insertion plus macro area over
the L's core (doc/plan.rst, section 2).

## Build and test

Tools: the machine's `signoff` command is the project's sign-off and is
required; only its verdict SIGNOFF PASS signs the design off. The tools of
each step and their versions are in tools/README.rst. `make model` also
needs rumur (Debian package).

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off; the flow through placement; placed-design checks in both modes; floorplan check; self tests of the own checks; equivalence of the placed netlist to the RTL; early sign-off |
| `make signoff` | every stage from synthesis to GDS and views, the own checks and their self tests on the routed design, and the whole sign-off run |
| `make backend` | scan stitch, clock trees, routing, ECO, fill, final database, SPEF, netlists, GDS and `make views` |
| `make views` | the hand-off views (reached from `make signoff` through `make backend`): Liberty per corner and mode, LEF abstract with antenna data, GDS pin-label check; doc/integration.rst, section 5 |
| `make view-check` | the Liberty and LEF views read as the chip reads them, against flat timing of the routed block (part of the checks of `make signoff`) |
| `make clock-insertion` | insertion of the five trees at each corner, written to doc/generated/clock_insertion.rst |
| `make model` | the Murphi models of the link protocol (outside CI) |
| `make reset-random` | minimum-length resets from random start states, one port clock held through each (outside CI, tb/README.rst, section 6.3) |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content.

## Open items

- The rebuilt layout (pd_band_both_sides) has not been through the whole
  sign-off run: DRC, LVS, power, equivalence and the other groups ran last
  on the earlier layout (so_full5).
- Global routing closes with little margin: two placements overflowed by
  one track at the receive table's south-east corner at their first global
  route, which the route stage's repair closed (runs/pd_route_corner.rst).
- Instance count 44,772 against about 31,000 (section Sizing).
- Metal5 straps over the core, asked for by the architecture plan, are
  not built: the grid's budget gives them no job, since Metal5 runs
  parallel to the rails (doc/plan.rst, section 3.5). The grid is Metal1
  rails, TopMetal1 straps and Metal5 over each SRAM.
- TopMetal1 covers about 2% of the area against the technology LEF's
  minimum density of 25%; the kit's main deck does not check it, and
  TopMetal1 fill is left to the chip (runs/pd_grid_budget.rst).
- Protocol items without a rule yet (doc/design_review.rst, O-1 to O-4):
  re-enabling a transmit flow with frames in flight; one packet can be
  delivered twice after a reset of the receiving end.
- One mutant survives the bench (run so_mut): a clock-gate edge of one
  FIFO entry of u_eth_tx_fifo. It can change eth_tx_tdata, eth_tx_tkeep
  and eth_tx_tlast while eth_tx_tvalid is low (a bounded run reaches such
  a difference), which no check of the specified behaviour can see. That it changes nothing else is proved in
  function mode by `make mutant5-equiv` (k-induction with free clocks,
  2 min 18 s at commit 151c5f5); shift mode is not covered
  (tb/README.rst, section 7.4).
- The check for the table commit's evaluation state catches its mutant
  with the run's seed, not with every seed (tb/README.rst, section 7.3).
- The fast corner times the standard cells at -40 °C and the SRAMs by the
  kit's only fast view, at -55 °C.
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func, and they give each
  input net as a lumped capacitance, which makes a chip driver's delay
  into `scan_in` up to 119 ps too long in shift (hold optimistic) and
  into `ahb_hwdata` up to 45 ps in func, slow corner (run
  views_freeze_ports; doc/integration.rst, section 5.2).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench and reference model |
| tests/ | unit benches, scan flush, fault inputs for the own checks, model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | the layout stages, one Tcl file a stage |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, feed points |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review |
| runs/ | run table and run records |
