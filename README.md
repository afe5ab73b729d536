# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2
at 120 MHz: 46,050 standard cells after synthesis and ten SRAM macros on
an L-shaped outline, five clocks, modes func and shift. Release 1.2 is
ECO 1, a change of function made in metal only on the spare cells of
release 1.1 (level `jota_erb_eco1`).

![Routed layout of release 1.2 (run so_r12, level jota_erb_eco1)](doc/figures/routed_small.png)

## Status

Release 1.2 is the layout and views of level `jota_erb_eco1` built at
commit `13b7e50`: ECO 1 on release 1.1, in metal only. It adds IRQ_STATUS
bit 6 (RESYNC acted on), its enable and bypass, and ID 0x4A450002
(register interface version 2, doc/interface.rst, section 4). rtl/,
constraints/ and flow/ are those of release 1.1 (commit `acbd4e0`), so
`make` rebuilds release 1.1's database unchanged; the RTL, model and
bench changes are patches in eco/, applied to a copy in the build folder,
and eco/eco1.tcl makes the change on release 1.1's final database:
23 spare cells in four clusters connected, 74 nets rerouted, no cell
added, removed, moved or resized, TopMetal1 and TopMetal2 unchanged
(doc/plan.rst, section 9; runs/eco1.rst). Releases 1.1 (`acbd4e0`) and
1.0 (`75fa14e`) stay buildable from their commits; doc/release.rst gives
all three.

From a clean checkout of `13b7e50`, with `build/` linked to an empty
folder, `make signoff` rebuilt release 1.1 to GDS, applied the ECO, ran
every own check and self test on both layouts and the whole sign-off
runs of both levels with `--record` (runs `so_r12` and `so_r12_eco1`,
side by side, 3,410 s in all):

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

`make release` on the same build (runs `so_r12_release` and
`so_r12_release_eco1`, side by side, 2,658 s) gave:

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_eco1: 31 passed; not applicable: rebuilt, levels, faults

Later commits add the records, documents and pictures; they change no
RTL, constraint, flow or ECO stage, layout check or sign-off
configuration. CI (`.ci/run` from an empty folder with an empty HOME)
passed at `13b7e50` in 843 s (beside `make signoff`) and at `e703aa9`
in 879 s.

The figures below are those of the ECO level, run `so_r12_eco1`
(runs/eco1.rst; worst paths in runs/signoff_so_r12_eco1.rst). The RTL
was frozen at commit `dfe86af`; the changes after the freeze, each with
its reason, are listed under "Changes after the RTL freeze".

The table gives each target of the block specification against the
measured result.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +0.865 ns (func), +16.723 ns (shift) | so_r12_eco1 slack |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.212 / +0.144 / +0.036 ns | so_r12_eco1 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.144 ns (func and shift) | so_r12_eco1 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 1.20% (954 cells, 13,472 µm²; unused spare cells left out) | so_r12, scripts/hold_buffers.tcl on the ECO's layout |
| Skew within each domain | ≤ 0.6 ns | 0.252 ns (core_clk, slow), others ≤ 0.065 ns | so_r12, scripts/clock_report.tcl on the ECO's layout |
| Insertion, core_clk | ≤ 3.0 ns | 1.461 ns (slow) | so_r12, scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.343 ns (eth_rx_clk, slow) | so_r12, scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.101 ns (slow) | so_r12, scripts/clock_report.tcl |
| Static IR drop per rail | ≤ 3% | 0.41% (VDD), 0.18% (VSS) at the chip's 234 + 234 TopMetal2 feed points | so_r12_eco1 ir |
| Scan chains | 12, within 10% | 12 chains of 871 to 874 flops, 4 lockup latches, 12 of 12 flushed; the 4 spare flops in use on chains 5, 6 and 11, 128 unused on none | so_r12, scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | so_r12_eco1 bench (test=saturate) |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port, FIFO crossings included | so_r12_eco1 bench (test=frames) |
| In-order frame behind another flow's release (design review DR-4) | none stated | slot path, not cut through; worst first word 1,923 ns (230.8 core cycles) port to port in test=stress +seed=2 | so_r12_eco1 bench (testbench description, section 9) |
| Coverage, lines / branches | ≥ 90% each | 98.9% / 97.5% | so_r12_eco1 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20; survivor 5 proved equivalent in function mode but idle data (`make mutant5-equiv`) | so_r12_eco1 mutants |
| Utilization at the floorplan | 52% | 52.2% in the outline frozen at RTL freeze | so_r12 (1_floorplan.log) |
| Outline (die area, locked goal) | ≤ 6,238,400 µm² | 6,238,328 µm² | so_r12_eco1 goals |
| Instances | about 31,000 | 46,050 standard cells after synthesis + 10 macros (N_TRACK 16); the patched RTL's synthesis, the ECO's reference, has 46,165 | so_r12 and so_r12_eco1 (synth_cells) |
| Metal-only change (ECO 1 goals) | 0 cells added, removed, moved, resized; nets rerouted ≤ 74 | 0, 0, 0, 0; 74 nets (51 of release 1.1, 23 new); TopMetal1 and TopMetal2 unchanged; 9 masks changed | so_r12_eco1 frozen and goals, make eco-changes |
| Global-route overflow at the route gate | 0 | 0 | so_r12 (release 1.1's route stage) |
| Router markers, antennas | 0 | 0, 0 | so_r12_eco1 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release of over 10,000 cells) | so_r12_eco1 drc and lvs |
| Views against the routed block, at the pins and with the constraints' driving cells | own bound 10 ps optimistic, 25 ps pessimistic | 0.1 ps optimistic, 18.7 ps pessimistic | so_r12, make view-check on the ECO's views |
| Port nets (boundary buffers) | one buffer within 25 µm of each data pin (doc/plan.rst, section 2.5) | 288 of 288, at most 12.91 µm; largest port-net capacitance 5.3 fF (slow) | so_r12, make port-buffers on the ECO's layout |
| Spare cells | every register within 250 µm of a cluster in release 1.1 (doc/plan.rst, section 8) | 66 clusters, 1.75% of cell area; 4 in use by ECO 1 (23 cells); reach to an unused cluster 398.49 µm, stated for the next change | so_r12, scripts/spare_check.tcl |
| Decaps | 2.0 nF (doc/plan.rst, section 3.7) | 2,000 pF in 61,027 cells | so_r12 (7_route.log) |
| Abstract read by a router | every pin reached, no marker, no antenna violation | 588 pins of two copies, 0, 0 (release 1.1's abstract; release 1.2's is the same file) | trial_r11, make abstract-trial |
| Power, workload run, typical corner | | 42.6 mW | so_r12_eco1 power |

## Changes after the RTL freeze

| Commit | Change | Reason |
|---|---|---|
| `0b82d61` | ACK queue counts reset by the reset, not held by it as an enable | sign-off crossings check (runs/freeze.rst, section 5) |
| `6168bf8` | clearing TX_FLOW_ENABLE gives up the flow's frames in flight; the next SYNC waits until none is left | design review item O-1, bench test=reenable failing on the earlier RTL |
| `aa4ae70`, `547bd3b` | RESYNC frame after a reset of the receiving end; the sender gives up the flow and opens a SYNC | design review item O-2, model run link_receiver_reset_unsynchronized (at-most-once), bench test=resync failing on the earlier RTL |
| `2cfec7b` (ECO 1, release 1.2) | IRQ_STATUS bit 6 (RESYNC acted on), IRQ_ENABLE bit 6, ID version 2, as eco/eco1_rtl.patch to a copy; rtl/ is release 1.1's | a far end reset while a flow was idle showed nowhere (doc/interface.rst, section 4.5); the version-2 bench fails on release 1.1's RTL |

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
so_clean3, so_r11 and so_r12), about 49% over 31,000. The cause is the register-heavy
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off for release 1.1 and for ECO 1's patched copy (the patch must apply), side by side with the flow through placement, the placed-design checks in both modes (port buffers and spare cells among them), the floorplan check, the placed-level self tests, equivalence of the placed netlist to the RTL and the early sign-off. It does not build the ECO's layout, which needs the routed release. From an empty build folder it took 843 s (.ci/run at commit `13b7e50`, with an empty HOME, passed, beside a run of `make signoff`; 340 s at release 1.1 without the ECO's jobs) |
| `make signoff` | release 1.1 from synthesis to GDS and its views, its own checks and self tests; then ECO 1: the patched copy and its synthesis, the ECO stage on release 1.1's final database, the ECO's views, own checks and self tests; then the whole sign-off runs of both levels side by side with `--record` |
| `make release` | the release bars of both levels on the build of `make signoff` (`signoff run --release`) |
| `make eco-src`, `make eco-synth` | the patched copy of the sources in build/jota_erb_eco1/src (eco/eco1_*.patch), and its synthesis |
| `make eco-layout`, `make eco-final`, `make eco-views` | the ECO stage (eco/eco1.tcl, eco/splice_def.py, eco/def_to_db.tcl) and the ECO's final database and views in build/jota_erb_eco1/final |
| `make eco-checks` | the own checks on the ECO's layout (clocks, hold buffers, chains and flush, views, port buffers, spares, four-state run) and the mask and rerouted-net counts |
| `make eco-derive` | the changed cones and the reused nets of the patch, by random vectors on both netlists (eco/derive_patch.py) |
| `make eco-picture` | the wiring that the ECO added and removed, doc/figures/eco1_changes.png |
| `make eco-bench-unpatched` | the version-2 bench on release 1.1's RTL, which must fail at a bit-6 check |
| `make selftest-eco` | the fault cases of the ECO's own checks |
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

Closed with release 1.2 (each with its run):

- ECO 1 in metal only: the RESYNC interrupt (IRQ_STATUS bit 6), its
  enable and bypass, and ID version 2, on 23 spare cells of four
  clusters, 74 nets rerouted and every other wire held (doc/plan.rst,
  section 9; runs/eco1.rst). The frozen check finds no cell added,
  removed, moved or resized and TopMetal1, TopVia1 and TopMetal2
  unchanged; equivalence of the ECO's netlist to the patched RTL's
  synthesis passes (so_r12_eco1). The new registers are clocked from
  leaves of their own trees, reset from their RTL resets' trees and
  stitched into chains of their own clocks; hold closes with no buffer.
- The bench of version 2 passes on the patched RTL and fails on release
  1.1's at a bit-6 check and at the ID (runs/eco1_bench.rst).
- The spare cells have carried a change. The spare check on the ECO's
  layout lists the clusters in use and states the reach left.
- The VDD static drop's rise from 0.22% to 0.41% is explained: the IR
  solver's model of Metal1 puts 17 to 38 Ω in series with a rail where
  cell fingers across it overlap by 5 to 10 nm, and the decaps of
  release 1.1 made many more such places; by hand the worst point reads
  2.7 mV (0.22%), and without the decaps the same run reads 0.22%. The
  grid has no fault (runs/pd_vdd_drop.rst).
- The outage bench as changed after release 1.1 has had its whole
  sign-off run (so_r12).

Closed with releases 1.1 and 1.0: boundary buffers, spare clusters,
decaps, an abstract that a router has read, global-route overflow 0 at
the route gate, the power grid derived from its budget, design review
items O-1 and O-2, reset tests of each port domain, a check for every
mutant survivor but mutant 5 (proved equivalent in function mode), CI
from an empty build folder, and the hand-off views with their view check
(doc/release.rst, sections 2 and 3).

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
- The sign-off command's static drop is no close bound of a single rail:
  where the solver's strips sit it reads up to 2.7 times the hand
  figure, and elsewhere about half of it. The block's bound rests on the
  plan's hand design case, 6.1 mV (0.51%), against 3%
  (runs/pd_vdd_drop.rst, section 8). The check passes, so no pending
  row stands for it.
- The decap budget rests on an assumed 84 mV droop allowance; no
  dynamic droop analysis was run.
- ECO 1 changes nine masks (Metal1 to Metal5, Via1 to Via4) against the
  four that it needs, because the flow reroutes each touched net whole
  (runs/eco1.rst, section 5).
- After ECO 1 the reach from a register to its nearest unused spare
  cluster is 398.49 µm on core_clk and 397.35 µm on fab_clk around the
  register file, over the 250 µm of the plan's reach; a next change
  there needs the cluster's sg13g2_buf_4 on both wires (runs/eco1.rst,
  section 6).
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func (doc/integration.rst,
  section 5.2).
- The latency of an in-order frame behind another flow's release has no
  stated limit, and the measured figure is not a bound: seeds 1 to 16 of
  the same tests give up to 4,769 ns (test=stress +seed=13).
- Where a SKIP meets packets still leaving a release, the outage run
  checks SYNC_SKIPPED and losses within a bound of 1 to 3 over the model,
  not exactly (testbench description, section 10.6).
- The bench's twelve runs took 46 to 61 s together under load, over the
  sign-off command's guidance of 40 s (which slows its gate-level and
  mutant checks, and fails nothing).
- Routing margin: the tightest global-route area reads 113% of what
  detailed routing can fill, at x 1,267 to 1,296 µm, y 2,160 to
  2,189 µm (route stage of release 1.1); 0.2% of the die is above 100%,
  and detailed routing ends with no marker.
- Weaknesses of single checks are listed with them: mutant 100's check
  catches it with the run's seed, not every seed, and the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.4 and 8.5); the
  router trial leaves out shared nets, chip signals over the block, the
  MX and R180 orientations and chip timing; the version-2 bench runs its
  RESYNC part inside test=peer (the bench has at most twelve runs), cannot
  tell the quiet time after reset from an unsynchronized flow at the
  ports, sweeps a clear against its event for bit 6 only, and some of its
  checks were not seen to fail (runs/eco1_bench.rst); derive_patch.py's
  match of the reused nets rests on random vectors, and the equivalence
  check is the proof.
- CI does not build the ECO's layout, which needs the routed release;
  `make signoff` does. The ECO has no early sign-off run, since on its
  synthesized netlist the scan ports' bounds match no path before the
  chains are stitched.

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench and reference model |
| tests/ | unit benches, reset and scan tests, mutant proof, fault inputs for the own checks, model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift) and the flow's own |
| flow/ | the layout stages, one Tcl file a stage |
| eco/ | ECO 1: the RTL, model and bench patches, the layout stage on release 1.1's database and its helpers |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of jota_erb and jota_erb_eco1, their shared settings, locked limits, feed points |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review, release note |
| runs/ | run table and run records |
