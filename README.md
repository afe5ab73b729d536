# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2
at 120 MHz: 46,050 standard cells after synthesis and ten SRAM macros on
an L-shaped outline, five clocks, modes func and shift.

![Routed layout](doc/figures/routed_small.png)

## Status

Release 1.1 is the layout and views of commit `acbd4e0`; release 1.0 is
those of commit `75fa14e` (doc/release.rst gives both). Release 1.1 is a
base-layer respin on the RTL of release 1.0: one buffer at each data
pin, 66 spare clusters, 2.0 nF of decaps, and an abstract that a router
has read. From a clean checkout of `acbd4e0`, with `build/` linked to an
empty folder, `make signoff` built every stage from synthesis to GDS and
the hand-off views, passed the own checks and their self tests, and the
whole sign-off run (run `so_r11`, `--record`, 2,326 s in all) gave:

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The release bars then ran on the same build (`make release`, run
`so_r11_release`, 1,848 s) and gave `SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults`.
Later commits add the records and documents and change the testbench's
outage run (section "Closed and open"); they change no RTL, constraint,
flow stage or layout check.

The figures below come from run `so_r11` (runs/signoff.rst, section 9;
worst paths in runs/signoff_so_r11.rst). The RTL was frozen at commit
`dfe86af`; the changes after the freeze, each with its reason, are listed
under "Changes after the RTL freeze". Release 1.1 has no RTL change
against release 1.0.

The table gives each target of the block specification against the
measured result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +0.865 ns (func), +16.724 ns (shift) | so_r11 slack |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.234 / +0.145 / +0.037 ns | so_r11 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.145 ns (func and shift) | so_r11 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 1.20% (954 cells, 13,472 µm²; spare cells left out) | so_r11, scripts/hold_buffers.tcl |
| Skew within each domain | ≤ 0.6 ns | 0.252 ns (core_clk, slow), others ≤ 0.065 ns | so_r11, scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.460 ns (slow) | so_r11, scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.343 ns (eth_rx_clk, slow) | so_r11, scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.106 ns (slow) | so_r11, scripts/clock_report.tcl |
| Static IR drop per rail | ≤ 3% | 0.41% (VDD), 0.18% (VSS) at the chip's 234 + 234 TopMetal2 feed points | so_r11 ir |
| Scan chains | 12, within 10% | 12 chains of 871 to 872 flops, 4 lockup latches, 12 of 12 flushed; 132 spare flops on no chain | so_r11, scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | so_r11 bench (test=saturate) |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port, FIFO crossings included | so_r11 bench (test=frames) |
| In-order frame behind another flow's release (design review DR-4) | none stated | slot path, not cut through; worst first word 1,923 ns (230.8 core cycles) port to port in test=stress +seed=2 | so_dr4 bench (testbench description, section 9) |
| Coverage, lines / branches | ≥ 90% each | 98.9% / 97.5% | so_r11 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; survivor 5 proved equivalent in function mode but idle data (`make mutant5-equiv`) | so_r11 mutants |
| Utilization at the floorplan | 52% | 52.2% in the outline frozen at RTL freeze | so_r11 (1_floorplan.log) |
| Outline (die area, locked goal) | ≤ 6,238,400 µm² | 6,238,328 µm² | so_r11 goals |
| Instances | about 31,000 | 46,050 standard cells after synthesis + 10 macros (N_TRACK 16) | so_r11 (synth_cells) |
| Global-route overflow at the route gate | 0 | 0 | so_r11 |
| Router markers, antennas | 0 | 0, 0 | so_r11 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release of over 10,000 cells) | so_r11 drc and lvs |
| Views against the routed block, at the pins and with the constraints' driving cells | own bound 10 ps optimistic, 25 ps pessimistic | 0.1 ps optimistic, 18.7 ps pessimistic | so_r11, make view-check |
| Port nets (boundary buffers) | one buffer within 25 µm of each data pin (doc/plan.rst, section 2.5) | 288 of 288, at most 12.91 µm; largest port-net capacitance 5.3 fF (slow) | so_r11, make port-buffers |
| Spare cells | every register within 250 µm of a cluster (doc/plan.rst, section 8) | 66 clusters, 1.75% of cell area, at most 229.7 µm | so_r11, scripts/spare_check.tcl |
| Decaps | 2.0 nF (doc/plan.rst, section 3.7) | 2,000 pF in 61,027 cells | so_r11 (7_route.log) |
| Abstract read by a router | every pin reached, no marker, no antenna violation | 588 pins of two copies, 0, 0 | trial_r11, make abstract-trial |
| Power, workload run, typical corner | | 42.6 mW | so_r11 power |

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

N_TRACK is 16. The final RTL synthesizes to 46,050 cells (runs
so_clean3 and so_r11), about 49% over 31,000. The cause is the register-heavy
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off, side by side with the flow through placement, the placed-design checks in both modes (port buffers and spare cells among them), the floorplan check, the placed-level self tests, equivalence of the placed netlist to the RTL and the early sign-off. From an empty build folder it took 340 s (.ci/run at commit `f6fad84`, with an empty HOME, passed; 449 s at release 1.0) |
| `make signoff` | every stage from synthesis to GDS and the hand-off views, the own checks and their self tests on the routed design, and the whole sign-off run with `--record` |
| `make release` | the release bars on the build of `make signoff` (`signoff run --release`) |
| `make` or `make backend` | every stage to the final database, GDS and the hand-off views |
| `make views` | Liberty per corner and mode, LEF abstract with antenna data, netlists, SPEF, SDC, GDS pin-label check (doc/integration.rst, section 5) |
| `make view-check` | the Liberty and LEF views read as the chip reads them, against flat timing of the routed block, at the pins and with driving cells |
| `make port-buffers` | every data pin held to one buffer at the pin on the final layout, with the largest port-net capacitance |
| `make spare-check` | every register within the spare reach of a cluster, spares fixed and in place |
| `make spares-table` | the spare clusters of the final layout, with places and contents, written to doc/generated/spares.rst |
| `make clock-insertion` | insertion of the five trees at each corner, written to doc/generated/clock_insertion.rst |
| `make abstract-trial` | two copies of the abstract routed in a test top under the chip's TopMetal2 straps; `make abstract-trial-fault` and `make abstract-trial-fault-gate` run it on an abstract with one pin buried and with one gate area for all layers, which it must fail (outside CI) |
| `scripts/decap_trial.sh` | the kit's DRC deck on a routed layout filled with decaps (outside CI; runs/pd_decap.rst) |
| `make release-wait-check` | the bench's count of in-order frames behind a release against the receive parser's own decisions (outside CI) |
| `make outage-seeds` | the outage run over `OUTAGE_SEEDS` (1 to 24 by default), failing when any seed fails (outside CI) |
| `make model` | the Murphi models of the link protocol (outside CI; needs rumur) |
| `make reset-random` | minimum-length resets from random start states, one port clock held through each (outside CI) |
| `make mutant5-equiv` | the proof that sign-off mutant 5 changes no output in function mode but idle data (outside CI) |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content. `.ci/run` links it
to an emptied folder on every run.

## Closed and open

Closed with release 1.1 (each with its run):

- Boundary buffers: every data pin drives or is driven by one
  `sg13g2_buf_4` fixed at the pin before global placement; port nets
  fell from up to 0.403 pF (`scan_in[0]`, so_clean3) to 5.3 fF, and the
  views hold with the constraints' driving cell on every data input
  within the view check's bounds at every corner and mode (doc/plan.rst,
  section 2.5; runs/pd_boundary.rst; doc/integration.rst, section 5.2).
  The placed-design check in CI holds every port to its buffer and is
  seen to fail on a placement with one buffer moved away.
- Spare cells for metal-only changes: 66 clusters of 22 cells, 1.75% of
  the standard-cell area, every register within 250 µm of a cluster,
  named `spare_*` (doc/plan.rst, section 8; runs/pd_spares.rst; the list
  in doc/integration.rst, section 8). No sign-off check needed an
  `[[allow]]` entry for them.
- Decaps: the trials on release 1.0's layout ran the kit's DRC deck on
  decaps placed after routing and before detailed routing; rule M1.b
  found nothing either way (runs/pd_decap.rst). The flow places 2.0 nF
  before detailed routing, derived in doc/plan.rst, section 3.7.
- The abstract: the notch pins' keep-out reaches the notch's edge, and
  pins whose gates join above the pin's layer carry per-layer antenna
  data. A router trial routes two copies with every pin reached, no
  marker and no antenna violation, and fails on an abstract with one pin
  under an obstruction (doc/integration.rst, section 5.5;
  runs/abstract_trial.rst).
- The 13-cycle bound on the first word holds for cut-through frames
  only. An in-order frame that finds a release of another flow in
  progress takes the slot path (design review item DR-4); every bench
  run prints the worst first-word latency of such frames: 1,923 ns
  (230.8 core cycles) in test=stress +seed=2 (run so_dr4; testbench
  description, section 9).
- The outage run's failures with seeds other than the sign-off seed (6 of
  24) were bench faults: the reference model released held packets at
  once, and one expectation ignored give-ups within one timer tick.
  Seeds 1 to 48 pass on the unchanged RTL (`make outage-seeds`;
  testbench description, section 10). This bench change came after
  commit `acbd4e0`: so_r11 ran the earlier bench; CI (commit f6fad84)
  and `signoff run --only design,bench,gatesim` on so_r11's build (run
  so_r11_tb) passed with the new one.

Closed with release 1.0: global-route overflow 0 at the route gate, the
power grid derived from its budget, design review items O-1 and O-2,
reset tests of each port domain, a check for every mutant survivor but
mutant 5 (proved equivalent in function mode), CI from an empty build
folder, and the hand-off views with their view check (doc/release.rst,
section 2).

Open:

- Instance count 46,050 standard cells after synthesis against about
  31,000 (section Sizing).
- The fast corner times the standard cells at -40 °C and the SRAMs by the
  kit's only fast view, at -55 °C (design review item O-3).
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as at
  a release of over 10,000 cells); the main deck passes.
- TopMetal1 covers about 2% of the area against the technology LEF's
  minimum density of 25%; the kit's main deck does not check it, and
  TopMetal1 fill is left to the chip (runs/pd_grid_budget.rst).
- Static drop on VDD rose from 0.22% (so_clean3) to 0.41% (so_r11), at
  short row pieces west of the receive flow table's halo fed by one
  TopMetal1 strap; the cause is not found (limit 3%; doc/integration.rst,
  section 4.3).
- The decap budget rests on an assumed 84 mV droop allowance; no
  dynamic droop analysis was run.
- No metal-only change has been routed with the spare cells.
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func (doc/integration.rst,
  section 5.2).
- The latency of an in-order frame behind another flow's release has no
  stated limit, and the measured figure is not a bound: seeds 1 to 16 of
  the same tests give up to 4,769 ns (test=stress +seed=13).
- Where a SKIP meets packets still leaving a release, the outage run
  checks SYNC_SKIPPED and losses within a bound of 1 to 3 over the model,
  not exactly (testbench description, section 10.6).
- The bench's twelve runs took 46 to 50 s together under load, over the
  sign-off command's guidance of 40 s (which slows its gate-level and
  mutant checks, and fails nothing).
- Routing margin: the tightest global-route area reads 113% of what
  detailed routing can fill, at x 1,267 to 1,296 µm, y 2,160 to
  2,189 µm (so_r11, route stage; 114% in release 1.0,
  runs/pd_table_passage.rst); 0.2% of the die is above 100%, and
  detailed routing ends with no marker.
- Weaknesses of single checks are listed with them: mutant 100's check
  catches it with the run's seed, not every seed, and the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.4 and 8.5); the
  router trial leaves out shared nets, chip signals over the block, the
  MX and R180 orientations and chip timing.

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
