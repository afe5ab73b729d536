# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2:
46,116 standard cells after synthesis and ten SRAM macros on an L-shaped
outline, five clocks, modes func and shift. Release 2.0 is one netlist and
one layout signed off at two grades: level `jota_erb` at the
specification's 120 MHz, and level `jota_erb_133` with core_clk at 7.5 ns
(133.33 MHz) and fab_clk at 15.0 ns (66.67 MHz).

![Routed layout of release 2.0 (run so_r20)](doc/figures/routed_small.png)

## Status

Release 2.0 is the layout and views built at commit `c583a53`: one
netlist, DEF and GDS, signed off at two grades. Level `jota_erb` is the
specification's 120 MHz (signoff/jota_erb.toml, design.json); level
`jota_erb_133` runs core_clk at 7.5 ns and fab_clk at 15.0 ns with every
other clock, port budget and target unchanged (signoff/jota_erb_133.toml,
design_133.json). Each configuration gives its grade's periods as the
mode vars that the constraints read, so every bound that follows a period
is computed from them. The register interface is version 2 (ID
0x4A450002): ECO 1 of release 1.2 is folded into the RTL, and the bench
and model are the locked version-2 bench, run at each level's core
period. Releases 1.0 (`75fa14e`), 1.1 (`acbd4e0`) and 1.2 (`13b7e50`)
stay buildable from their commits (doc/release.rst).

From a clean checkout of `c583a53`, with `build/` linked to an empty
folder, `make signoff` built every stage once, aiming at 7.5 ns, ran
every own check and the routed self tests, and the whole sign-off runs
of both levels side by side with `--record` (runs `so_r20` and
`so_r20_133`, 2,728 s in all):

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

`make release` on the same build (runs `so_r20_release` and
`so_r20_release_133`, side by side, 2,144 s) gave:

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults

CI (`.ci/run` from an empty folder with an empty HOME) passed at
`c583a53` in 921 s, beside `make signoff` (run ci20), and at `10bbfb8`
in 822 s (run ci20b). Later commits add
the records (runs/signoff.csv as `make signoff` wrote it), documents and
pictures of this release, the unit test of mutant 100 and its make
target, and the register unit test's expectation of version 2 (ID
0x4A450002, IRQ bit 6); they change no RTL, constraint, flow stage,
layout check or sign-off configuration.

The figures below come from those runs (worst paths in
runs/signoff_so_r20.rst and runs/signoff_so_r20_133.rst; the run record
is runs/release20.rst). The RTL was frozen at commit `dfe86af`; the
changes since, each with its reason, are listed under "Changes for
release 2.0" and "Changes after the RTL freeze".

## Targets at both grades

The table gives each target of the block specification against the
measured result at each grade. Where the grade changes nothing (one
netlist and one layout), one figure stands for both.

| Target | Limit | 120 MHz (jota_erb) | 133 MHz (jota_erb_133) | Source |
|---|---|---|---|---|
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +0.915 ns (func), +16.247 ns (shift) | +0.107 ns (func), +16.247 ns (shift) | so_r20, so_r20_133 slack |
| 512x32 read paths, slow (design review G-1) | ≥ 0 ns | +0.914 to +1.011 ns | +0.106 to +0.203 ns, B_CLK 0.20 to 0.33 ns ahead of its read registers | scripts/grade_paths.tcl on the final database with each run's SPEF |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.244 / +0.146 / +0.057 ns | the same | so_r20, so_r20_133 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.146 ns | +0.146 ns | so_r20, so_r20_133 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 754 cells, 10,259 µm², 0.92% (unused spare cells left out) | the same | scripts/hold_buffers.tcl in make signoff |
| Skew within each domain, macro clock pins counted | ≤ 0.6 ns | 0.455 ns (core_clk, slow), others ≤ 0.092 ns | the same | scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.607 ns (slow) | the same | scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.473 ns (fab_clk, slow) | the same | scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.048 ns (slow) | the same | scripts/clock_report.tcl |
| Static IR drop per rail | ≤ 3% | 0.46% (VDD), 0.27% (VSS) | 0.52% (VDD), 0.30% (VSS) | so_r20, so_r20_133 ir (234 + 234 TopMetal2 feed points) |
| Power, workload run, typical corner | | 42.56 mW | 46.88 mW | so_r20, so_r20_133 power |
| Scan chains | 12, within 10% | 12 chains of 871 to 872 flops, 4 lockup latches, 12 of 12 flushed | the same | scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | 951 | bench test=saturate at 8.333 ns and at 7.5 ns |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port | the same assertion; 210 ns | bench test=frames |
| AHB-Lite registers | zero wait state | zero wait state | zero wait state | RTL; bench test=registers |
| In-order frame behind another flow's release (design review DR-4) | none stated | worst first word 1,923 ns (230.8 core cycles) in test=stress +seed=2 | 2,263 ns (301.7 core cycles) | bench (testbench description, sections 9 and 12) |
| Coverage, lines / branches | ≥ 90% each | 98.9% / 97.5% | 99.3% / 98.1% | so_r20, so_r20_133 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | 29 of 30 / 19 of 20 (mutant 100 survives at 7.5 ns) | so_r20, so_r20_133 mutants |
| Utilization at the floorplan | 52% | 52.2% in the outline frozen at RTL freeze | the same | make signoff (1_floorplan.log) |
| Outline (die area, locked goal) | ≤ 6,238,400 µm² | 6,238,328 µm² | the same | so_r20, so_r20_133 goals |
| Instances | about 31,000 | 46,116 standard cells after synthesis + 10 macros (N_TRACK 16) | the same | so_r20 (synth_cells) |
| Global-route overflow at the route gate | 0 | 0 (tightest area 104%) | the same | make signoff (7_route.log) |
| Router markers, antennas | 0 | 0, 0 | the same | so_r20 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck; extra rules left out as at a release of over 10,000 cells) | the same | so_r20 drc and lvs |
| Views against the routed block, at the pins and with the constraints' driving cells | own bound 10 ps optimistic, 25 ps pessimistic | 0.1 ps optimistic, 19.3 ps pessimistic | the same, with the 133 MHz SDC views | make view-check in make signoff |
| SDC views of the two grades | equal but for the bounds that follow a period | 11 of 918 func commands differ, each as computed; shift equal | | scripts/sdc_grades.py in make views |
| Port nets (boundary buffers) | one buffer within 25 µm of each data pin (doc/plan.rst, section 2.5) | 288 of 288, at most 12.91 µm; largest port-net capacitance 5.4 fF (slow) | the same | make port-buffers in make signoff |
| Spare cells | every register within 250 µm of a cluster (doc/plan.rst, section 8) | 66 clusters, none in use, 229.47 µm | the same | scripts/spare_check.tcl |
| Decaps | 2.0 nF, derived again at 133 MHz (doc/plan.rst, section 3.7) | 2,000 pF in 60,665 cells | the same | make signoff (7_route.log) |
| Abstract read by a router | every pin reached, no marker, no antenna violation | 588 pins of two copies, 0 markers, 0 antenna violations (release 2.0's final abstract, run trial_r20; the buried-pin and single-gate faults fail it) | the same abstract | make abstract-trial |
| Reset, minimum `rst_n` length | four fab_clk cycles | 66.7 ns; test=reset at 8.333 ns | 60 ns; test=reset at 7.5 ns | bench and gatesim of each level; specification, section 3.2 |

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

N_TRACK is 16. Release 2.0's RTL (register interface version 2)
synthesizes to 46,116 cells (runs so_r20 and so_r20_133; release 1.1's
RTL gave 46,050), about 49% over 31,000. The cause is the register-heavy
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
| `make ci` | the test command: lock, design, bench, coverage and mutants through sign-off for both levels (each bench at its grade's core period, 8.333 ns and 7.5 ns), side by side with the flow through placement at 7.5 ns, the placed-design checks in both modes (port buffers and spare cells among them), the floorplan check, the placed-level self tests, equivalence of the placed netlist to the RTL, the chain report on the stitched placement and the early sign-off of both levels. From an empty build folder it took 921 s (.ci/run at commit `c583a53`, with an empty HOME, passed, beside a run of `make signoff`) and 822 s alone at `10bbfb8` |
| `make signoff` | every stage from synthesis to GDS and the views, the own checks at both grades and the routed self tests, then the whole sign-off runs of both levels side by side with `--record` |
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
| `make gate-proof` | the proof of release 2.1's clock gates against release 2.0's RTL (`c583a53`), unit by unit with each gate read as a load enable, a sequential proof from reset where an enable is registered, and its fault cases: an unreadable commit, a gate enable short of one term, and gate misuse (runs/gate_proof.rst; outside CI) |
| `make lockstep`, `make lockstep-fault` | release 2.1 and release 2.0 side by side under the locked bench, every run at 8.333 ns and 7.5 ns, every output compared at each clock edge; the fault target runs it on an unreadable commit and on the short enable, which it must fail (outside CI) |
| `make mutant100-unit` | the unit test of flow-table commits under traffic on the RTL and on sign-off mutant 100 (tests/mutants/mutant100.patch), at both grades' core periods; it must pass on the first and fail on the second (outside CI) |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content. `.ci/run` links it
to an emptied folder on every run.

## Closed and open

Closed with release 2.0 (each with its run):

- One layout signed off at both grades: SIGNOFF PASS at 120 MHz and at
  133 MHz on the same netlist, DEF and GDS (so_r20, so_r20_133), and the
  release bars of both (so_r20_release, so_r20_release_133).
- ECO 1 folded into the sources: rtl/ holds register interface version 2,
  and the locked version-2 bench passes on it at both grades (19 of 19
  bench items in each run).
- The 512x32 read paths at 7.5 ns (design review G-1): each facing pair's
  read-port clock is fed 0.20 to 0.33 ns ahead of its read registers from
  their own branch; read slack +0.106 to +0.203 ns at 133 MHz; the skew
  report counts the macro clock pins (0.455 ns against 0.6 ns)
  (doc/plan.rst, sections 4.1 and 5.1; runs/pd_grade133.rst).
- Release 1.2 timed at 133 MHz before the first layout at 7.5 ns, its
  paths ranked by capture clock (design review G-2; run pd_grade133_r12:
  no path failed, +0.057 ns worst).
- The minimum reset at each grade derived in the specification (section
  3.2) and run by the locked bench at each grade's period (design review
  G-3).
- Every bound that follows a period computed from the grade's periods,
  and the two grades' SDC views compared (design review G-4;
  scripts/sdc_grades.py with its self test).
- Liberty per corner and mode shared by both grades, each written in a
  session of its own; view check at both grades (design review G-5).
- Global route with no overflow at the route gate, and the tightest area
  down from 110 to 116% in the first trials to 104%, by the flow tables'
  move one channel west (doc/plan.rst, section 2.3).
- Spares back within reach on the new base layers: 229.47 µm against
  250 µm, none in use.
- The decap budget derived again at 133 MHz (doc/plan.rst, section 3.7):
  1.86 nF needed against the 2.0 nF placed.

Closed with releases 1.0 to 1.2: boundary buffers, spare clusters,
decaps, an abstract that a router has read, the power grid derived from
its budget, design review items O-1 and O-2, reset tests of each port
domain, a check for every mutant survivor but mutant 5 (proved
equivalent in function mode), CI from an empty build folder, the hand-off
views with their view check, ECO 1 in metal only, and the cause of the
VDD drop's rise (doc/release.rst, sections 2 to 4).

Open:

- Instance count 46,116 standard cells after synthesis against about
  31,000 (section Sizing).
- Read-port clocks of window banks 2 and 3 sit 0.21 ns ahead, not
  0.3 ns: the tap of their registers' branch that would give it drives
  8 pins already (runs/release20.rst, section 6). Reorder bank 3's read
  registers hang on another branch than its partner's, so their clock
  paths share only the root. Every read path meets 7.5 ns.
- Mutant 100 (``rtl/erb_flowtab.sv:134``) survives the locked bench at
  7.5 ns; its check meets the mutant only in a narrow timing window,
  which the grade moves (testbench description, section 8.4). The unit test
  tests/unit/infra/flowtab_commit_tb.sv (`make mutant100-unit`, added
  after `c583a53`) passes on the RTL and catches the mutant at 8.333 ns
  and 7.5 ns (testbench description, section 8.4); the sign-off figure
  stays 19 of 20 at 133 MHz, since the sign-off command draws the
  mutant through the locked bench.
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
- The decap budget rests on an assumed 84 mV droop allowance; no
  dynamic droop analysis was run.
- The Liberty views cannot hold the `set_max_delay -ignore_clock_latency`
  bounds of `rst_n` and of the scan ports in func (doc/integration.rst,
  section 5.2); their `minimum_period` arcs are those of 120 MHz, the
  larger uncertainty, so pessimistic at 133 MHz by 25 ps (core_clk) and
  50 ps (fab_clk) (runs/views.rst).
- The latency of an in-order frame behind another flow's release has no
  stated limit, and the measured figure is not a bound (1,923 ns at
  8.333 ns, 2,263 ns at 7.5 ns in test=stress +seed=2; up to 4,769 ns
  with other seeds at 8.333 ns).
- Where a SKIP meets packets still leaving a release, the outage run
  checks SYNC_SKIPPED and losses within a bound of 1 to 3 over the model,
  not exactly (testbench description, section 10.6).
- The bench's twelve runs take over the sign-off command's guidance of
  40 s under load (which slows its gate-level and mutant checks, and fails
  nothing).
- Weaknesses of single checks are listed with them: the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.5); the router
  trial leaves out shared nets, chip signals over the block, the MX and
  R180 orientations and chip timing; the version-2 bench runs its RESYNC
  part inside test=peer, cannot tell the quiet time after reset from an
  unsynchronized flow at the ports, sweeps a clear against its event for
  bit 6 only, and some of its checks were not seen to fail
  (runs/eco1_bench.rst).
- `make reset-random`, `make outage-seeds` and `make release-wait-check`
  ran at both grades with small seed counts only (testbench description,
  section 12).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench and reference model (locked: the version-2 bench) |
| tests/ | unit benches, reset and scan tests, mutant proof, fault inputs for the own checks, model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift), reading the grade's periods, and the flow's own |
| flow/ | the layout stages, one Tcl file a stage; flow/grade.tcl names the grade they aim at |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of jota_erb and jota_erb_133 with their mode vars, shared settings, locked limits, feed points |
| design.json, design_133.json | design descriptions of the two levels (their core and fab periods) |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review, release note |
| runs/ | run table, run records, the sign-off record (runs/signoff.csv) |
