# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2
at 120 MHz: 46,050 standard cells and ten SRAM macros on an L-shaped
outline, five clocks, modes func and shift.

![Routed layout](doc/figures/routed_small.png)

## Status

Release 1.0 is the layout and views of commit `75fa14e`. From a clean
checkout of that commit, with `build/` linked to an empty folder, `make
signoff` built every stage from synthesis to GDS and the hand-off views
and passed the own checks and their self tests; the whole sign-off run
(run `so_clean3`, `--record`) then gave:

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The first invocation had asked for `--record` and `--release` together,
which the sign-off command refuses, so it stopped before the sign-off run;
a second `make signoff` in the same checkout rebuilt nothing and ran the
checks and the sign-off run (runs/signoff.rst, section 8.2; 37 minutes in
all). The release bars then ran on the same build (`make release`, run
`so_release`, 21 minutes) and gave `SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults`, with no item pending. Later commits add the records, the documents and
the Makefile's `release` target, and change no RTL, constraint, flow
stage or check.

The figures below come from that run (runs/signoff.rst, section 8), and
doc/release.rst is its release note. The RTL was frozen at commit `dfe86af`;
the changes after the freeze, each with its reason, are listed under
"Changes after the RTL freeze".

The table gives each target of the block specification against the
measured result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +0.144 ns (func), +16.29 ns (shift) | so_clean3 slack |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.204 / +0.107 / +0.047 ns | so_clean3 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.107 ns (func and shift) | so_clean3 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 1.03% (848 cells, 11,534 µm²) | so_clean3, scripts/hold_buffers.tcl |
| Skew within each domain | ≤ 0.6 ns | 0.272 ns (core_clk, slow), others ≤ 0.089 ns | so_clean3, scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.694 ns (slow) | so_clean3, scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.593 ns (fab_clk, slow) | so_clean3, scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.072 ns (slow) | so_clean3, scripts/clock_report.tcl |
| Static IR drop per rail | ≤ 3% | 0.22% (VDD), 0.21% (VSS) at the chip's 234 + 234 TopMetal2 feed points | so_clean3 ir |
| Scan chains | 12, within 10% | 12 chains of 871 to 872 flops, 4 lockup latches, 12 of 12 flushed | so_clean3, scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | so_clean3 bench (test=saturate) |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port, FIFO crossings included | so_clean3 bench (test=frames) |
| Coverage, lines / branches | ≥ 90% each | 98.9% / 97.5% | so_clean3 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; survivor 5 proved equivalent in function mode but idle data (`make mutant5-equiv`) | so_clean3 mutants |
| Utilization at the floorplan | 52% | 52.2% in the outline frozen at RTL freeze | so_clean3 (1_floorplan.log) |
| Outline (die area, locked goal) | ≤ 6,238,400 µm² | 6,238,328 µm² | so_clean3 goals |
| Instances | about 31,000 | 46,050 standard cells + 10 macros (N_TRACK 16) | so_clean3 (synth_cells) |
| Global-route overflow at the route gate | 0 | 0, and 0 with another placer seed | so_clean3; frozen_m2_s2 (runs/pd_table_passage.rst) |
| Router markers, antennas | 0 | 0, 0 | so_clean3 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release of over 10,000 cells) | so_clean3 drc and lvs |
| Views against the routed block | own bound 10 ps optimistic, 25 ps pessimistic | 1.6 ps optimistic, 12.7 ps pessimistic | so_clean3, make view-check |
| Power, workload run, typical corner | | 42.8 mW | so_clean3 power |

## Changes after the RTL freeze

| Commit | Change | Reason |
|---|---|---|
| `0b82d61` | ACK queue counts reset by the reset, not held by it as an enable | sign-off crossings check (runs/freeze.rst, section 5) |
| `6168bf8` | clearing TX_FLOW_ENABLE gives up the flow's frames in flight; the next SYNC waits until none is left | design review item O-1, bench test=reenable failing on the earlier RTL |
| `aa4ae70`, `547bd3b` | RESYNC frame after a reset of the receiving end; the sender gives up the flow and opens a SYNC | design review item O-2, model run link_receiver_reset_unsynchronized (at-most-once), bench test=resync failing on the earlier RTL |

The outline stays the one fixed at the freeze: the final netlist fills it
to 52.2% at the floorplan (doc/plan.rst, section 2.1).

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

N_TRACK is 16. The final RTL synthesizes to 46,050 cells (run
so_clean3), about 49% over 31,000. The cause is the register-heavy
parts that do not scale with N_TRACK: four 16-entry flop FIFOs, eighteen
32-bit statistics counters, the 256-bit transmit flow-enable and
synchronization vectors, and the 16-entry acknowledgment queue. No function
is cut or padded to reach the figure.

## Outline

The die is a bounding box of 2,405.76 x 2,593.08 µm (6,238,328 µm²) with the
south-east quarter cut out for the RapidIO PCS, 4,678,746 µm² of L. Its
height is set by the column of four window SRAMs, its width by 52%
utilization of the frozen netlist's standard-cell area after scan insertion
plus macro area over the L's core (doc/plan.rst, section 2).

## Build and test

Tools: the machine's `signoff` command is the project's sign-off and is
required; only its verdict SIGNOFF PASS signs the design off. The other
tools of each step and their versions are in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off, side by side with the flow through placement, the placed-design checks in both modes, the floorplan check, the placed-level self tests, equivalence of the placed netlist to the RTL and the early sign-off. From an empty build folder it took 449 s (.ci/run at commit `a1c0ac5`, passed) |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the own checks and their self tests on the routed design, and the whole sign-off run (`SIGNOFF_FLAGS` adds `--release`) |
| `make` or `make backend` | every stage to the final database, GDS and the hand-off views |
| `make views` | Liberty per corner and mode, LEF abstract with antenna data, netlists, SPEF, SDC, GDS pin-label check (doc/integration.rst, section 5) |
| `make view-check` | the Liberty and LEF views read as the chip reads them, against flat timing of the routed block |
| `make clock-insertion` | insertion of the five trees at each corner, written to doc/generated/clock_insertion.rst |
| `make model` | the Murphi models of the link protocol (outside CI; needs rumur) |
| `make reset-random` | minimum-length resets from random start states, one port clock held through each (outside CI) |
| `make mutant5-equiv` | the proof that sign-off mutant 5 changes no output in function mode but idle data (outside CI) |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content. `.ci/run` links it
to an emptied folder on every run.

## Closed and open

Closed since the last release of the layout (each with its run):

- Global routing ends with overflow 0 at the route gate, on the flow's
  placement and on one with another placer seed, and `make signoff` runs
  with the gate in force (runs/pd_route_corner.rst,
  runs/pd_table_passage.rst).
- The power grid is derived from its budget: TopMetal1 straps 2 µm wide,
  192 µm apart a net, via stacks as wide as the strap; Metal5 over the
  core has no job in that budget and is left to signals (doc/plan.rst,
  section 3).
- Re-enabling a transmit flow with frames in flight (design review item
  O-1) and a reset of the receiving end (O-2, the RESYNC frame) have
  rules in the specification (sections 7.4 and 7.9), RTL, bench, unit
  and model runs; the change of O-2 was reviewed against the
  specification (R3-1 to R3-6 in doc/design_review.rst).
- Resets of each port domain alone in mid-traffic, at minimum length
  from random start states, and in each cycle of a transfer across every
  crossing (bench test=reset, `make reset-random`; tb/README.rst,
  section 6).
- Every survivor of the mutant draws has a check that catches it, but
  mutant 5, which `make mutant5-equiv` proves equivalent in function mode
  except for eth_tx data while eth_tx_tvalid is low (tb/README.rst,
  section 8).
- CI begins with an empty build folder on every run.
- Hand-off views: Liberty per corner and mode, LEF with antenna data,
  netlist for simulation, and a view check against the routed block
  (doc/integration.rst, section 5).

Open:

- Instance count 46,050 standard cells against about 31,000 (section
  Sizing).
- The fast corner times the standard cells at -40 °C and the SRAMs by the
  kit's only fast view, at -55 °C (design review item O-3).
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as at
  a release of over 10,000 cells); the main deck passes.
- TopMetal1 covers about 2% of the area against the technology LEF's
  minimum density of 25%; the kit's main deck does not check it, and
  TopMetal1 fill is left to the chip (runs/pd_grid_budget.rst).
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func, and they give each
  input net as a lumped capacitance, which makes a chip driver's delay
  into `scan_in` up to 136 ps too long in shift (hold optimistic) and
  into `ahb_hwdata` up to 29 ps in func, slow corner (so_clean3;
  doc/integration.rst, section 5.2). No chip router has read the
  abstract yet.
- The bench's twelve runs took 42 to 62 s together under load, over the
  sign-off command's guidance of 40 s (which slows its gate-level and
  mutant checks, and fails nothing).
- Routing margin: the tightest global-route area of the flow's placement
  reads 114% of what detailed routing can fill, among the retransmit
  tracker's registers (runs/pd_table_passage.rst). Setup at the slow
  corner is +0.144 ns.
- Weaknesses of single checks are listed with them: mutant 100's check
  catches it with the run's seed, not every seed, and the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.4 and 8.5).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench and reference model |
| tests/ | unit benches, reset and scan tests, mutant proof, fault inputs for the own checks, model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | the layout stages, one Tcl file a stage |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configuration, locked limits, feed points |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review, release note |
| runs/ | run table and run records |
