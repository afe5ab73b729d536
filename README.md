# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2:
45,491 standard cells after synthesis and ten SRAM macros on an L-shaped
outline, five clocks, modes func and shift. Release 2.1 is one netlist and
one layout signed off at two grades: level `jota_erb` at the
specification's 120 MHz, and level `jota_erb_133` with core_clk at 7.5 ns
(133.33 MHz) and fab_clk at 15.0 ns (66.67 MHz). It draws 16.16 mW at
120 MHz and 17.45 mW at 133 MHz at the workload, 62% under release 2.0,
with 273 clock gates in front of 85% of its flops.

![Routed layout of release 2.1 (run so_r21)](doc/figures/routed_small.png)

## Status

Release 2.1 is the layout and views built at commit `28449cc`: one
netlist, DEF and GDS, signed off at two grades, as release 2.0 was.
Level `jota_erb` is the specification's 120 MHz (signoff/jota_erb.toml,
design.json); level `jota_erb_133` runs core_clk at 7.5 ns and fab_clk at
15.0 ns (signoff/jota_erb_133.toml, design_133.json). Both levels' locked
limits hold a goal on the workload power: at most 36.0 mW at 120 MHz and
39.8 mW at 133 MHz, 15% under release 2.0. Release 2.1 meets both: clock
gates behind `erb_clkgate` on 131 more register groups (specification,
section 14), each proven equal to release 2.0's RTL with the gate read as
a load enable, and a tree with each gate as a node at its group's
centre. Function is unchanged cycle for cycle: register interface
version 2 (ID 0x4A450002), and the locked version-2 bench and model at
each level's core period. Releases 1.0 (`75fa14e`), 1.1 (`acbd4e0`),
1.2 (`13b7e50`) and 2.0 (`c583a53`) stay buildable from their commits
(doc/release.rst).

From a clean checkout of `28449cc`, with `build/` linked to an empty
folder, `make signoff` built every stage once, aiming at 7.5 ns, ran
every own check, the gate proof, the lockstep runs and the unit tests of
the mutant survivors beside the layout, the routed self tests, and the
whole sign-off runs of both levels side by side with `--record` (runs
`so_r21` and `so_r21_133`, 4,181 s in all):

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`make release` on the same build (runs `so_r21_release` and
`so_r21_release_133`, side by side, 2,560 s) gave:

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (`.ci/run` from an empty folder with an empty HOME) passed at
`28449cc` in 1,301 s alone (run ci21b; 1,785 s beside `make signoff`,
run ci21).

The figures below come from those runs (worst paths in
runs/signoff_so_r21.rst and runs/signoff_so_r21_133.rst; the run record
is runs/release21.rst; release 2.0's power by register group is in
runs/power_measure.rst). The changes since release 2.0, each with its
reason, are listed under "Changes for release 2.1".

## Targets at both grades

The table gives each target of the block specification against the
measured result at each grade. Where the grade changes nothing (one
netlist and one layout), one figure stands for both.

| Target | Limit | 120 MHz (jota_erb) | 133 MHz (jota_erb_133) | Source |
|---|---|---|---|---|
| Power, workload run, typical corner (locked goal) | ≤ 36.0 mW at 120 MHz, ≤ 39.8 mW at 133 MHz | 16.16 mW (release 2.0: 42.56 mW) | 17.45 mW (release 2.0: 46.88 mW) | so_r21, so_r21_133 power |
| Power by kind: clock / sequential / combinational / SRAM | | 6.51 / 7.84 / 1.10 / 0.72 mW | 7.08 / 8.48 / 1.16 / 0.73 mW | so_r21, so_r21_133 power |
| Idle power, clocks running, no traffic (no target) | | 13.25 mW, clock 6.26 mW (release 2.0: 41.22 mW) | not measured | make power-idle (runs so_idle21 at 28449cc's layout, so_idle) |
| Flops behind clock gates | | 9,057 of 10,602 (85.4%), 273 gates open in 1.4% of the cycles on average (release 2.0: 4,832, 45.6%, 142 gates) | the same | scripts/power_groups.py on so_r21 |
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +1.074 ns (func), +16.102 ns (shift) | +0.266 ns (func), +16.102 ns (shift) | so_r21, so_r21_133 slack |
| 512x32 read paths, slow (design review G-1) | ≥ 0 ns | +1.074 to +1.177 ns | +0.266 to +0.369 ns, B_CLK 0.347 to 0.410 ns ahead of its read registers | scripts/grade_paths.tcl on the final database with each run's SPEF |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.224 / +0.150 / +0.063 ns | the same | so_r21, so_r21_133 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.150 ns | +0.150 ns | so_r21, so_r21_133 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 999 cells, 13,376 µm², 1.19% (unused spare cells left out); 400 of them needed in shift and 341 in func at the fast corner; 0.69% after the first tree with gates | the same | scripts/hold_buffers.tcl in make signoff |
| Skew within each domain, macro clock pins counted, at the flops behind the gates | ≤ 0.6 ns | 0.473 ns (core_clk, slow), others ≤ 0.046 ns | the same | scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.923 ns (slow) | the same | scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.696 ns (fab_clk, slow) | the same | scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.136 ns (slow) | the same | scripts/clock_report.tcl |
| Read-port clock advance of each 512x32 pair (design review P-2) | ≥ 0.20 ns | 0.325 to 0.361 ns after the tree's repair, 0.347 to 0.410 ns routed | the same | tree stage log; scripts/grade_paths.tcl |
| Static IR drop per rail | ≤ 3% | 0.27% (VDD), 0.11% (VSS) | 0.29% (VDD), 0.12% (VSS) | so_r21, so_r21_133 ir (234 + 234 TopMetal2 feed points) |
| Scan chains | 12, within 10% | 12 chains of 872 to 873 flops, 4 lockup latches, 12 of 12 flushed | the same | scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | 951 | bench test=saturate at 8.333 ns and at 7.5 ns |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port | the same assertion; 210 ns | bench test=frames |
| AHB-Lite registers | zero wait state | zero wait state | zero wait state | RTL; bench test=registers |
| Function against release 2.0, cycle for cycle | equal at every port | every gated group proven equal with each gate read as a load enable, 9 registered enables proven equal to the old load condition; 24 lockstep runs without a difference | the same proof; lockstep at 7.5 ns | make gate-proof, make lockstep (runs/gate_proof.rst) |
| In-order frame behind another flow's release (design review DR-4) | none stated | worst first word 1,923 ns (230.8 core cycles) in test=stress +seed=2 | 2,263 ns (301.7 core cycles) | bench (testbench description, sections 9 and 12) |
| Coverage, lines / branches | ≥ 90% each | 99.0% / 96.0% | 99.3% / 96.5% | so_r21, so_r21_133 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 26 of 30 / 18 of 20 | 26 of 30 / 17 of 20 | so_r21, so_r21_133 mutants; every survivor but mutant 5 has a unit test that catches it (make survivors21-unit; mutant 106 at 133 MHz is release 2.0's mutant 100, make mutant100-unit), mutant 5 a proof (make mutant5-equiv) |
| Utilization at the floorplan | 52% | 52.1% in the outline frozen at RTL freeze | the same | make signoff (1_floorplan.log) |
| Outline (die area, locked goal) | ≤ 6,238,400 µm² | 6,238,328 µm² | the same | so_r21, so_r21_133 goals |
| Instances | about 31,000 | 45,491 standard cells after synthesis + 10 macros (N_TRACK 16) | the same | so_r21 (synth_cells) |
| Global-route overflow at the route gate | 0 | 0 | the same | make signoff (7_route.log) |
| Router markers, antennas | 0 | 0, 0 | the same | so_r21 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release of over 10,000 cells) | the same | so_r21 drc and lvs |
| Views against the routed block, at the pins and with the constraints' driving cells | own bound 10 ps optimistic, 25 ps pessimistic | 0.1 ps optimistic, 17.0 ps pessimistic | the same, with the 133 MHz SDC views | make view-check in make signoff |
| Port nets (boundary buffers) | one buffer within 25 µm of each data pin (doc/plan.rst, section 2.5) | 288 of 288, at most 12.91 µm; largest port-net capacitance 5.5 fF (slow) | the same | make port-buffers in make signoff |
| Spare cells | every register within 250 µm of a cluster (doc/plan.rst, section 8) | 66 clusters, none in use, 229.17 µm | the same | scripts/spare_check.tcl |
| Decaps | 2.7 nF, derived from the edge at which every gate is open (doc/plan.rst, section 10.6) | 2,700 pF in 80,942 cells | the same | make signoff (7_route.log) |
| Abstract read by a router | every pin reached, no marker, no antenna violation | 588 pins of two copies, 0 markers, 0 antenna violations (release 2.1's final abstract, run trial_r21; the fault targets were last run on release 2.0's abstract) | the same abstract | make abstract-trial |
| Reset, minimum `rst_n` length | four fab_clk cycles | 66.7 ns; test=reset at 8.333 ns | 60 ns; test=reset at 7.5 ns | bench and gatesim of each level; specification, section 3.2 |

## Changes for release 2.1

Release 2.1 cuts the workload power by clock gates in the RTL, with
function unchanged cycle for cycle. Each RTL change, with the report that
gave its reason (runs/power_measure.rst ranks release 2.0's register
groups by power and change share, runs so_r20 and so_r20_133):

| Commit | RTL change | Reason |
|---|---|---|
| `6ddc32b` | acknowledgment queue: one gate per entry (valid, owed bits, count, flow, NAK and REPLY sequence), one per entry timer, control frame fields, read expectation | u_ackq 6.08 mW, its sequence fields 1.32 mW each and its timers 1.32 mW, all changing in under 1.3% of the cycles (power measurement, section 5) |
| `5a71863`, `5f50cc1` | transmit sender: request, frame and output queue registers, control word pipeline; check sums and the pipeline's later stages on load flags registered a cycle ahead | u_txsend.queue_entry 1.36 mW at a change share of 1.1%, stage_data 0.50 mW (power measurement, section 5) |
| `ae8015d`, `0decca1` | reorder buffer: slot vectors, picks (on a flag registered a cycle ahead), engine fields and the output buffer, whose words are a packed array | u_reorder.buffer_data_q 0.59 mW and 13 slot and engine groups of 8 to 16 flops at 0.08 mW each, under 0.1% change (power measurement, section 5); the unpacked array read as a memory with four write clocks (rtl check of run so_i3_fn) |
| `6c0db1d`, `7836613` | tracker: synchronization vector per 32-bit word, SYNC/SKIP table, descriptors' dynamic fields, give-up search, event fields | u_retx 7.09 mW; synced 1.31 mW and the resync table 2.63 mW at under 0.02% change (power measurement, section 5) |
| `8462cf3`, `8d2cb64` | encapsulator: lookup result, write-back, packet fields, payload and window write registers; check sum pipeline on load flags registered a cycle ahead | destination_mac 0.25 mW and 13 header groups at under 4% change |
| `717d6c0`, `8d2cb64` | receive parser: input register, header words, flow context, realignment, request and event registers; distance flags on a load flag registered a cycle ahead | 20 parser groups of 8 to 32 flops at under 5% change |
| `58fc9a1` | registers: read data and access fields, table read data, commit word | fab_clk registers that load only on an AHB-Lite access (plan candidates; power measurement, section 7) |
| `45ee303` | flow tables: clear index and second read-return stage | 16 flops each table that change only at clear or on a new flow |
| `d2c240b`, `2322eae` | registers that reset to a value other than zero (ETHERTYPE, ACK_CONFIG, TIMER_CONFIG, the tracker's quiet time and ring) stay on the free clock | their gates had to be open in reset, and the sign-off's reset crossing check refuses the domain reset at a gate's enable (run so_i3_fn) |

Every gated group is proven equal to release 2.0's RTL with each gate
read as a load enable (`make gate-proof`, runs/gate_proof.rst).

The layout changes, each with its reason:

| Commit | Change | Reason |
|---|---|---|
| `871493a` | each gate moved to the centroid of its group's clock pins after global placement | gates lay 191.5 µm from their groups on average in release 2.0 (runs/pd_power_tree.rst, section 3.1) |
| `2a23e50` | the tree and route stages fail when a 512x32 pair's read-clock advance falls under 0.20 ns | design review P-2 |
| `72bdf57` | a third density band along the transmit table's east end | overflow of 3 tracks at the table's north-east corner with release 2.1's gated leaves (trial i1) |
| `936e4f3`, `cb27f9a` | decap total a variable of the flow, 2.7 nF | design review P-5; plan, section 10.6 |

## Changes for release 2.0

The RTL of release 2.0 is release 1.2's with ECO 1 folded in: the patch
of release 1.2 (IRQ_STATUS and IRQ_ENABLE bit 6, ID 0x4A450002) is part
of rtl/ (commit `20a3cfc`), and tb/ and model/ are the locked version-2
bench. That RTL is release 2.0's baseline. Each later RTL change would
need a path from a report as its reason:

| Commit | RTL change | Reason |
|---|---|---|
| none | none: the baseline meets 7.5 ns | release 1.2's layout timed at 133 MHz failed no path (run pd_grade133_r12, worst +0.057 ns); release 2.0's layout meets both grades |

The layout changes, each with the report that gave its reason:

| Commit | Change | Reason |
|---|---|---|
| `95a4ceb`, `a0dc9db` | every stage aims at 7.5 ns and 15.0 ns; the mode constraints read the grade's periods from the configuration's mode vars and compute every bound from them | the 133 MHz grade (doc/plan.rst, sections 5 and 6); design review G-4 |
| `541d34a` to `bc6ebc7` | each facing pair of 512x32 macros has its read-port clock (B_CLK) fed about 0.3 ns ahead of its read registers from an earlier tap of their branch | design review G-1; read paths at +0.071 ns at 133 MHz in run pd_grade133_r12; trials t1 to t12 (runs/pd_grade133.rst) |
| `3defed0` | flow tables two channels short of x = W/2, the density limit between them to W/2 | global-route overflow of one Metal4 track at the tables' south-east corners in trials t0, t3, t4 and t5 (runs/pd_grade133.rst; doc/plan.rst, section 2.3) |

## Changes after the RTL freeze

| Commit | Change | Reason |
|---|---|---|
| `0b82d61` | ACK queue counts reset by the reset, not held by it as an enable | sign-off crossings check (runs/freeze.rst, section 5) |
| `6168bf8` | clearing TX_FLOW_ENABLE gives up the flow's frames in flight; the next SYNC waits until none is left | design review item O-1, bench test=reenable failing on the earlier RTL |
| `aa4ae70`, `547bd3b` | RESYNC frame after a reset of the receiving end; the sender gives up the flow and opens a SYNC | design review item O-2, model run link_receiver_reset_unsynchronized (at-most-once), bench test=resync failing on the earlier RTL |
| `2cfec7b` (ECO 1, release 1.2), folded into rtl/ by `20a3cfc` (release 2.0) | IRQ_STATUS bit 6 (RESYNC acted on), IRQ_ENABLE bit 6, ID version 2; in release 1.2 a patch to a copy, in release 2.0 part of rtl/ | a far end reset while a flow was idle showed nowhere (doc/interface.rst, section 4.5); the version-2 bench failed on release 1.1's RTL (release 1.2, runs/eco1_bench.rst) |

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

N_TRACK is 16. Release 2.1's RTL synthesizes to 45,491 cells (runs
so_r21 and so_r21_133; release 2.0's RTL gave 46,116: the clock gates
replace the load-enable multiplexers of the groups they close), about
47% over 31,000. The cause is the register-heavy parts that do not scale
with N_TRACK: four 16-entry flop FIFOs, eighteen 32-bit statistics
counters, the 256-bit transmit flow-enable and synchronization vectors,
and the 16-entry acknowledgment queue. No function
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off for both levels (each bench at its grade's core period, 8.333 ns and 7.5 ns), side by side with the flow through placement at 7.5 ns, the placed-design checks in both modes (port buffers and spare cells among them), the floorplan check, the placed-level self tests, the power-groups script's self test, equivalence of the placed netlist to the RTL, the chain report on the stitched placement and the early sign-off of both levels, and with the gate proof against release 2.0 and the lockstep runs at both grades. From an empty build folder it took 1,301 s (.ci/run at commit `28449cc`, with an empty HOME, run ci21b) and 1,785 s beside a run of `make signoff` (run ci21) |
| `make signoff` | every stage from synthesis to GDS and the views, the own checks at both grades (hold-buffer share on the tree and on the final layout, with the cells each mode needs), the routed self tests and the tree's workload power estimate at both grades with its fault cases; beside the layout, the gate proof, the lockstep runs and their fault cases, and the unit tests of the mutant survivors; then the whole sign-off runs of both levels side by side with `--record` |
| `make release` | the release bars of both levels on the build of `make signoff` (`signoff run --release`) |
| `make bench`, `make early` | the bench of each level at its grade's core period; the early sign-off of both levels on the stitched placement |
| `make` or `make backend` | every stage to the final database, GDS and the hand-off views |
| `make views` | Liberty per corner and mode (shared by both grades), LEF abstract with antenna data, netlists, SPEF, SDC views per grade and mode, the check that the two grades' SDC views differ only in what follows a period (`make sdc-grades`), GDS pin-label check (doc/integration.rst, section 5) |
| `make view-check` | the Liberty and LEF views read as the chip reads them, against flat timing of the routed block, at the pins and with driving cells, at each grade with its SDC views |
| `scripts/grade_paths.tcl` | setup paths of one grade at the slow corner by capture clock, and the eight 512x32 read paths in full (runs/r20_paths_133.txt, runs/pd_grade133_r12.rst) |
| `make port-buffers` | every data pin held to one buffer at the pin on the final layout, with the largest port-net capacitance |
| `make spare-check` | every register within the spare reach of a cluster, spares fixed and in place |
| `make spares-table` | the spare clusters of the final layout, with places and contents, written to doc/generated/spares.rst |
| `make clock-insertion` | insertion of the five trees at each corner, written to doc/generated/clock_insertion.rst |
| `make abstract-trial` | two copies of the abstract routed in a test top under the chip's TopMetal2 straps; `make abstract-trial-fault` and `make abstract-trial-fault-gate` run it on an abstract with one pin buried and with one gate area for all layers, which it must fail (outside CI) |
| `scripts/decap_trial.sh` | the kit's DRC deck on a routed layout filled with decaps (outside CI; runs/pd_decap.rst) |
| `make release-wait-check` | the bench's count of in-order frames behind a release against the receive parser's own decisions, at both grades (outside CI) |
| `make outage-seeds` | the outage run over `OUTAGE_SEEDS` (1 to 24 by default) at both grades (`PERIOD_NS` picks one), failing when any seed fails (outside CI) |
| `make model` | the Murphi models of the link protocol (outside CI; needs rumur) |
| `make reset-random` | minimum-length resets from random start states, one port clock held through each, at both grades (outside CI) |
| `make mutant5-equiv` | the proof that sign-off mutant 5 changes no output in function mode but idle data (outside CI) |
| `make gate-proof` | the proof of release 2.1's clock gates against release 2.0's RTL (`c583a53`), unit by unit with each gate read as a load enable, a sequential proof from reset where an enable is registered, and its fault cases: an unreadable commit, a gate enable short of one term, and gate misuse (runs/gate_proof.rst; in CI and in make signoff) |
| `make lockstep`, `make lockstep-fault` | release 2.1 and release 2.0 side by side under the locked bench, every run at 8.333 ns and 7.5 ns, every output compared at each clock edge; the fault target runs it on an unreadable commit and on the short enable, which it must fail (lockstep in CI and in make signoff, the fault target in make signoff) |
| `make mutant100-unit` | the unit test of flow-table commits under traffic on the RTL and on sign-off mutant 100 (tests/mutants/mutant100.patch), at both grades' core periods; it must pass on the first and fail on the second (in make signoff) |
| `make survivors21-unit` | unit benches of the acknowledgment queue and the reorder slot checks on the RTL and on the sign-off mutants 2, 3, 29, 90 and 105 of release 2.1 (tests/mutants/mutantNN.patch), at both grades' core periods; each must pass on the first and fail on each mutant (runs/mutants21.rst; in make signoff) |
| `make power-groups RUN=...` | a sign-off run's power by kind, by unit and register group with change shares, and by clock gate with its open share (scripts/power_groups.py; runs/power_measure.rst) |
| `make power-estimate STAGE=place\|cts\|final PERIOD=8.333\|7.5` | the flow's own workload power estimate of a stage, from the RTL's workload activity (runs/pd_power_estimate.rst) |
| `make power-idle` | the sign-off's power check alone over a quiet window of the workload run (signoff/jota_erb_idle.toml): the idle power at 120 MHz |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content. `.ci/run` links it
to an emptied folder on every run.

## Closed and open

Closed with release 2.1 (each with its run):

- The power goals of both levels: 16.16 mW at 120 MHz against 36.0 mW
  and 17.45 mW at 133 MHz against 39.8 mW (so_r21, so_r21_133), with
  SIGNOFF PASS at both grades on one netlist, DEF and GDS.
- Release 2.0 measured before any RTL change, by kind and by unit and
  register group with change shares, and its idle power (design review
  P-1; runs/power_measure.rst, runs so_r20, so_r20_133, so_idle).
- Function unchanged at every port: a complete proof of every gated group
  against release 2.0's RTL with each gate read as a load enable, the
  nine registered enables proven equal to the old load condition, and
  lockstep runs of both releases at both grades; each fails on an
  unreadable commit and on an enable short of one term (design review
  P-3; runs/gate_proof.rst).
- The tree with gates keeps its 0.2 ns build bound; the stages fail
  under 0.20 ns of read-clock advance, and every pair now sits 0.35 to
  0.41 ns ahead routed, window banks 2 and 3 included, which had 0.21 ns
  in release 2.0 (design review P-2).
- Hold-buffer share in both modes after the first tree with gates (0.69%)
  and on the final layout (1.19%) (design review P-4).
- The decap total derived from the edge at which every gate is open and
  release 2.1's mean current at both grades: 2.7 nF placed (design review
  P-5; doc/plan.rst, section 10.6).
- Every mutant that survives the locked bench has a unit test that
  catches it, or a proof (mutant 5).

Closed with releases 1.0 to 2.0: boundary buffers, spare clusters,
decaps, an abstract that a router has read, the power grid derived from
its budget, design review items O-1, O-2 and G-1 to G-5, reset tests of
each port domain, CI from an empty build folder, the hand-off views with
their view check, ECO 1 in metal only and then folded into the RTL, the
cause of the VDD drop's rise, and one layout at two grades
(doc/release.rst, sections 2 to 5).

Open:

- Instance count 45,491 standard cells after synthesis against about
  31,000 (section Sizing).
- The sign-off's power check charges a clocked scan flop 21.4 fJ at each
  clock transition, 42.9 fJ a cycle, twice the kit Liberty's clock-pin
  energy a cycle; the layout tool's own power engine gives half
  (doc/plan.rst, section 10.2; runs/power_measure.rst, section 4). The
  goals are judged on the sign-off's figure; the cause was not traced.
- The route gate's margin at the transmit flow table's corners is thin.
  The release layout routes with no overflow, but a layout of the same
  RTL with the reorder buffer's packed words in the other bit order
  overflowed by 2 tracks at the table's south-east corner (make signoff
  at `5c78432`), and the first layout of release 2.1's RTL by 3 at its
  north-east corner before the third density band (trial i1).
- Registers that reset to a value other than zero (ETHERTYPE,
  ACK_CONFIG, TIMER_CONFIG, the tracker's quiet time and ring, 137 flops)
  stay ungated: a gate would have to be open in reset for simulation,
  and the sign-off's reset crossing check refuses the domain reset at a
  gate's enable.
- The gate proof covers function mode only (scan_en and test_mode held
  at 0), not the gate cell's own timing, and not the state before the
  first reset. The lockstep runs catch the short-enable fault only at
  7.5 ns, in 2 of 12 runs: the proof, not the lockstep, covers every
  load (runs/gate_proof.rst).
- Mutant 106 (``rtl/erb_flowtab.sv:135``, release 2.0's mutant 100)
  survives the locked bench at 7.5 ns, and mutants 2, 3, 29, 90 and 105
  at both grades; the sign-off figures stay as the locked bench gives
  them (26 of 30 and 18 or 17 of 20), while the unit tests catch each.
- The fast corner times the standard cells at -40 °C and the SRAMs by the
  kit's only fast view, at -55 °C (design review item O-3).
- The kit's extra DRC rules are not run (`decks.extra_rules = false`, as at
  a release of over 10,000 cells); the main deck passes.
- TopMetal1 covers about 2% of the area against the technology LEF's
  minimum density of 25%; the kit's main deck does not check it, and
  TopMetal1 fill is left to the chip (runs/pd_grid_budget.rst).
- The sign-off command's static drop is no close bound of a single rail
  (runs/pd_vdd_drop.rst, section 8); the block's bound rests on the plan's
  hand design case. The check passes at both grades, so no pending row
  stands for it.
- The decap total rests on an assumed 84 mV droop allowance and an
  estimate of the all-open edge's charge (release 2.0's, with the tree's
  13% growth); no dynamic droop analysis was run.
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func (doc/integration.rst,
  section 5.2); their `minimum_period` arcs are those of 120 MHz, the
  larger uncertainty, so pessimistic at 133 MHz by 25 ps (core_clk) and
  50 ps (fab_clk) (runs/views.rst).
- The latency of an in-order frame behind another flow's release has no
  stated limit, and the measured figure is not a bound (1,923 ns at
  8.333 ns, 2,263 ns at 7.5 ns in test=stress +seed=2).
- Where a SKIP meets packets still leaving a release, the outage run
  checks SYNC_SKIPPED and losses within a bound of 1 to 3 over the model,
  not exactly (testbench description, section 10.6).
- The bench's twelve runs take over the sign-off command's guidance of
  40 s under load (which slows its gate-level and mutant checks, and fails
  nothing).
- Weaknesses of single checks are listed with them: the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.5); the router
  trial leaves out shared nets, chip signals over the block, the MX and
  R180 orientations and chip timing, and its fault targets were not run
  again on release 2.1's abstract; the version-2 bench runs its RESYNC
  part inside test=peer, cannot tell the quiet time after reset from an
  unsynchronized flow at the ports, sweeps a clear against its event for
  bit 6 only, and some of its checks were not seen to fail
  (runs/eco1_bench.rst); the trial power estimate overstates the
  combinational power by about 1.5 mW (runs/pd_power_estimate.rst).
- `make reset-random`, `make outage-seeds` and `make release-wait-check`
  were not run again on release 2.1's RTL; release 2.0 ran them at both
  grades with small seed counts only (testbench description, section
  12).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench and reference model (locked: the version-2 bench) |
| tests/ | unit benches, reset and scan tests, the clock gates' proof against release 2.0 and the lockstep harness, mutant proof and patches, fault inputs for the own checks, model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift), reading the grade's periods, and the flow's own |
| flow/ | the layout stages, one Tcl file a stage; flow/grade.tcl names the grade they aim at |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of jota_erb and jota_erb_133 with their mode vars, shared settings, locked limits, feed points, and the idle-power configuration jota_erb_idle |
| design.json, design_133.json | design descriptions of the two levels (their core and fab periods) |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review, release note |
| runs/ | run table, run records, the sign-off record (runs/signoff.csv) |
