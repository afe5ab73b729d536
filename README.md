# Jota-ERB

Jota-ERB is the Ethernet-encapsulated RapidIO bridge port of a base-station
interconnect chip. It carries RapidIO logical-layer packets over a 2.5 Gb/s
Ethernet MAC with per-flow sequence numbers, cumulative acknowledgment,
selective retransmission from an 8 KB window and in-order release through an
8 KB reorder buffer. It is one level, `jota_erb`, placed flat in IHP SG13G2:
45,884 standard cells after synthesis and ten SRAM macros on an L-shaped
outline, five clocks, modes func and shift. Release 2.6 mends the
acknowledgment queue so that no ACK retires packets that a software
commit made the receive flow drop, and holds two new layouts of one
source tree, signed off at three levels:

- `jota_erb`, signed off at two grades: level `jota_erb` at the
  specification's 120 MHz and level `jota_erb_133` with core_clk at 7.5 ns
  (133.33 MHz) and fab_clk at 15.0 ns (66.67 MHz); 16.79 mW and 18.16 mW
  at the workload.
- `jota_erb_compact`, a derivative for a smaller slot: the same function,
  ports, pin sides, clocks and modes at 120 MHz, with the retransmit window
  and the reorder buffer each on two two-port 1024x32 macros instead of four
  512x32, in an L of 4,210,210 µm² (10.0% under jota_erb's 4,678,746 µm²)
  with the RapidIO PCS notch kept at 1,202.88 x 1,296.54 µm; six macros,
  45,620 cells after synthesis, 15.49 mW at the workload.

![Routed layout of release 2.6, level jota_erb (run so_r26)](doc/figures/routed_small.png)
![Routed layout of release 2.6, the compact derivative (run so_c26)](doc/figures/jota_erb_compact_routed_small.png)

## Status

Release 2.6 is the two layouts and their views built at commit `b85e93d`.
It mends a defect of release 2.5's RTL that shows at the ports (section
"Changes for release 2.6"): an ACK that a receive flow owed when software
committed its entry with SYNCED = 0 was still sent, carrying the written
EXPECTED - 1, and retired the far sender's frames that had reached the
disabled flow and were dropped, so those packets were lost and counted
nowhere. The acknowledgment queue now drops the ACK of a flow that reads
SYNCED = 0 when the ACK is built; the far sender replays the frames,
gives them up and counts them (ports and registers, section 6.5). The
mend has a check in the top-level bench that fails on the old RTL and
passes on the new (testbench description, section 16). Both layouts are
new runs of the flow on the mended netlist with release 2.5's settings,
except that the derivative pads the flow-enable bank's selects
(runs/pd_release26.rst); no ECO or metal change is part of the build:
the flow's ECO stage (flow/eco.tcl) is a scripted timing repair that
runs on every routed layout. The one patch that the RTL no longer takes,
tests/mutants/mutant90.patch, stays in the tree outside the build and
CI and applies at `66e38aa`. Each level has its configuration
and design description: `jota_erb` (signoff/jota_erb.toml, design.json),
`jota_erb_133` (signoff/jota_erb_133.toml, design_133.json) and
`jota_erb_compact` (signoff/jota_erb_compact.toml, design_compact.json,
which sets the define `ERB_RING_1024` that chooses the ring memories'
organization). The derivative's locked limits are jota_erb's at 120 MHz
with a die-area goal of at most 5,770,400 µm², the bounding box of an L
of at most 4,210,800 µm² plus the notch; it has no 133 MHz grade
(doc/plan.rst, section 11.4). Function is the same at every port of the
three levels: register interface version 2 (ID 0x4A450002). Releases 1.0
(`75fa14e`), 1.1 (`acbd4e0`), 1.2 (`13b7e50`), 2.0 (`c583a53`), 2.1
(`28449cc`), 2.2 (`ee2112a`), 2.3 (`9a14615`), 2.4 (`dadd3b7`) and 2.5
(`6fcc2fc`) stay buildable from their commits (doc/release.rst).

From a clean checkout of `b85e93d` beside the folder that holds the
locked limits, with `build/` linked to an empty folder, `make signoff`
built both layouts side by side, ran every own check of each, the proofs
and unit tests beside them, the routed self tests of both, and the whole
sign-off runs of the three levels side by side with `--record` (runs
`so_r26`, `so_r26_133` and `so_c26`):

    SIGNOFF PASS jota_erb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_133: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS jota_erb_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Each run's lock check passed. make signoff ended after 6,298 s with
every part passed: the proofs and unit tests (gate proof and lockstep
against release 2.0 with the mends of releases 2.4 to 2.6, bench
inventory, bench catches with 81 of 81 cases as expected, survivors'
unit tests, ring memory checks, mutant-10 proof), both layouts' own
checks, the routed self tests of both layouts, among them the
derivative's route-stage far-feed fault case (read slack -0.077 ns at
global route on its fault database), and the power estimates.

`make release` then ran on the same build and checkout, with the
record that make signoff wrote (runs `so_r26_release`,
`so_r26_release_133` and `so_c26_release`, side by side, 3,872 s,
beside the end of make signoff's proofs and the CI run):

    SIGNOFF PASS jota_erb: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_133: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS jota_erb_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults

Each release run's lock check passed, and its record check passed (21 of
21 figures within 2% of runs/signoff.csv, the record that make signoff
wrote).

Mutants caught (release 2.5's figures in brackets): 28 of 30 and 20 of 20
at jota_erb (28, 20) and at jota_erb_133 (28, 20), 27 of 30 and 20 of 20
at jota_erb_compact (27, 20). The survivors are mutant 3 (the sender's
pick of entry 9 not kept, which no port shows; the queue's unit bench
catches it in make survivors21-unit), mutant 5, proved equivalent in
function mode, and at the derivative mutant 10, a read that no output
uses.

CI (`.ci/run` from an empty folder with an empty HOME) passed at
`3de8353` in 1,657 s, `make ci` 1,651 s of it (run ci26), beside make
release; `3de8353` has the RTL, bench, flow and tests of `b85e93d`, and
later commits change documents and run records only. Release 2.4's CI
took 920 s alone (run ci_r24).

The figures below come from those runs (worst paths in
runs/signoff_so_r26.rst, runs/signoff_so_r26_133.rst and
runs/signoff_so_c26.rst; the run record of this release is
runs/release26.rst).

## Targets

The table gives each target of the block specification against the
measured result at each level. jota_erb and jota_erb_133 judge one
netlist and one layout; where the grade changes nothing, one figure stands
for both. Figures named with a run of release 2.4 or earlier were taken
on those layouts and were not taken again on release 2.6's (section
"Closed and open").

| Target | Limit | jota_erb, 120 MHz (so_r26, `b85e93d`) | jota_erb_133, 133 MHz (so_r26_133, `b85e93d`) | jota_erb_compact, 120 MHz (so_c26, `b85e93d`) | Source |
|---|---|---|---|---|---|
| Outline (die area, locked goal) | ≤ 6,238,400 µm² (jota_erb, jota_erb_133); ≤ 5,770,400 µm² (jota_erb_compact) | 6,238,328 µm² (box 2,405.76 x 2,593.08 µm), L 4,678,746 µm² | the same | 5,769,792 µm² (box 2,400.00 x 2,404.08 µm), L 4,210,210 µm² (89.99% of jota_erb's), notch 1,202.88 x 1,296.54 µm | so_r26, so_r26_133, so_c26 goals; scripts/check_floorplan.tcl |
| Utilization at the floorplan | 52% | 52.2% in the outline frozen at RTL freeze | the same | 54.3% | make signoff (1_floorplan.log) |
| Power, workload run, typical corner (locked goal) | ≤ 36.0 mW at 120 MHz, ≤ 39.8 mW at 133 MHz | 16.79 mW | 18.16 mW | 15.49 mW | so_r26, so_r26_133, so_c26 power |
| Power by kind: clock / sequential / combinational / SRAM | | 7.06 / 7.93 / 1.10 / 0.72 mW | 7.70 / 8.58 / 1.16 / 0.74 mW | 6.45 / 7.32 / 1.01 / 0.70 mW | make power-groups on so_r26, so_r26_133, so_c26 |
| Idle power, clocks running, no traffic (no target) | | 13.32 mW over 80-130 µs of the workload run on release 2.4's layout (run idle_r24); not measured on release 2.6's | 14.47 mW over 88.4-133.4 µs (run idle_r24_133, release 2.4) | 12.31 mW over 80-130 µs (run idle_c24, release 2.4) | make power-idle with IDLE_LEVEL, on the rebuild of release 2.4 at `4258fb7` |
| Flops behind clock gates | | 10,617 flops, 273 gates (so_r26) | the same | 10,477 flops, the same 273 gates | scripts/power_groups.py on so_r26, so_c26 |
| Setup, slow corner, 5% OCV, 3% uncertainty | ≥ 0 ns | +1.120 ns (func), +15.977 ns (shift) | +0.312 ns (func), +15.977 ns (shift) | +0.062 ns (func), +16.092 ns (shift) | so_r26, so_r26_133, so_c26 slack |
| Worst setup path, func, slow | | u_rst_core.u_sync.stage2 to u_reorder.owner_q[0] (the reset's recovery, group asynchronous) | the same path | u_reorder_ram.u_bank1.u_macro to u_reorder_ram.u_bank1.read_data[0] | runs/signoff_so_r26*.rst, runs/signoff_so_c26.rst |
| Read path of each two-port macro, slow, OCV and common-path credit (design reviews G-1, C-1) | ≥ +0.10 ns at the tree, ≥ 0 at global route, ≥ 0 signed off | at 7.5 ns: +0.349 to +0.374 ns at the tree, +0.362 to +0.386 ns at global route | the same layout | 1024x32: +0.107 to +0.288 ns at the tree, +0.076 to +0.294 ns at global route | tree and route stage logs of make signoff |
| Hold, slow / typical / fast, both modes, 50 ps uncertainty | ≥ 0 ns | +0.239 / +0.130 / +0.044 ns | the same | +0.204 / +0.132 / +0.055 ns | so_r26, so_r26_133, so_c26 slack |
| Hold at the typical corner (hand-off figure) | ≥ 0 ns | +0.130 ns | +0.130 ns | +0.132 ns | so_r26, so_r26_133, so_c26 slack |
| Hold buffers (hand-off figure) | < 8% of standard-cell area | 968 cells, 12,414 µm², 1.10% (0.68% after the first tree) | the same | 1,164 cells, 15,517 µm², 1.40% (0.96% after the first tree) | scripts/hold_buffers.tcl in make signoff |
| Skew within each domain, macro clock pins counted | ≤ 0.6 ns | 0.573 ns (core_clk, slow), others ≤ 0.085 ns | the same | 0.468 ns (core_clk, slow), others ≤ 0.082 ns | scripts/clock_report.tcl |
| Insertion, core_clk | ≤ 3.0 ns | 1.777 ns (slow) | the same | 2.055 ns (slow) | scripts/clock_report.tcl |
| Insertion, other clocks | ≤ 2.7 ns | ≤ 1.646 ns (fab_clk, slow) | the same | ≤ 1.884 ns (fab_clk, slow) | scripts/clock_report.tcl |
| core_clk and fab_clk insertion apart | ≤ 0.3 ns | 0.081 ns (slow) | the same | 0.128 ns (slow) | scripts/clock_report.tcl |
| Read-port clock advance of each pair (design review P-2) | ≥ 0.20 ns | 0.349 to 0.449 ns after the tree, 0.371 to 0.459 ns at global route | the same | 0.294 to 0.377 ns after the tree, 0.294 to 0.381 ns at global route | tree and route stage logs |
| Static IR drop per rail | ≤ 3% | 0.24% (VDD), 0.13% (VSS) | 0.26% (VDD), 0.14% (VSS) | 0.25% (VDD), 0.14% (VSS) | so_r26, so_r26_133, so_c26 ir |
| Scan chains | 12, within 10% | 12 chains of 873 to 874 flops, 4 lockup latches, 12 of 12 flushed | the same | 12 chains of 862 to 863 flops, 4 lockup latches, 12 of 12 flushed | scripts/chain_report.tcl, tests/scan |
| Throughput | ≥ 950 words per 1000 core cycles | 951 | 951 | 951 | bench test=saturate |
| Cut-through latency | ≤ 13 core cycles | RTL assertion on every cut-through frame; 212 ns port to port | the same assertion; 210 ns | the same assertion; 212 ns | bench test=frames |
| AHB-Lite registers | zero wait state | zero wait state; a flow-table read ends within 20 wait states and a commit within 21 under any traffic (ports and registers, section 4.1) | the same | the same | RTL; bench test=registers, test=flowwrites |
| Receive direction with the acknowledgment queue full and eth_tx stalled (no limit stated) | every in-order packet whole on rio_tx while eth_tx_tready is low | within the bench's bound of 91 to 128 core cycles from the burst's push, eth_rx_tready high throughout a 4,000-cycle stall (receive side specification, section 6) | within 99 to 140 core cycles at 7.5 ns | as jota_erb | bench test=slots, part C (testbench description, section 15.1) |
| The two ring organizations against each other (derivative) | equal at every port | | | ring memory unit test over all 2,048 addresses, read data compared every cycle; lockstep of both organizations' RTL at 8.333 ns without a difference; each fails on the macro select taken from address bit 9 | make ring-unit, make lockstep-compact and their fault targets (runs/rtl_compact.rst) |
| Function against release 2.0 with the mends of releases 2.4 to 2.6, cycle for cycle | equal at every port | every gated group proven equal with each gate read as a load enable; 24 lockstep runs without a difference | the same proof; lockstep at 7.5 ns | the same RTL but the ring memories, compared with jota_erb's by the two checks above | make gate-proof, make lockstep (runs/gate_proof.rst) |
| In-order frame behind another flow's release (design review DR-4) | none stated | worst first word 1,923 ns (230.8 core cycles) in test=stress +seed=2 | 2,263 ns (301.7 core cycles) | 1,923 ns (230.8 core cycles) | so_r26, so_r26_133, so_c26 bench figures |
| Coverage, lines / branches | ≥ 90% each | 99.09% / 96.69% (release 2.5: 99.09% / 96.68%) | 99.44% / 97.02% (99.44% / 97.01%) | 99.09% / 96.69% (99.09% / 96.68%) | so_r26, so_r26_133, so_c26 coverage |
| Mutants caught, all modules / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20; survivors 3 (caught by make survivors21-unit) and 5 (proved equivalent in function mode) | 28 of 30 / 20 of 20 | 27 of 30 / 20 of 20; survivors 3, 5 and 10 (a read that no output uses) | so_r26, so_r26_133, so_c26 mutants; make survivors21-unit, mutant5-equiv, survivors22-unit, mutant10-equiv |
| Bench, twelve runs (sign-off guidance, no target) | 40 s | 53 s (the sign-off's own figure for the twelve runs) | 53 s | 53 s | so_r26, so_r26_133, so_c26 bench |
| Instances | about 31,000 | 45,884 standard cells after synthesis + 10 macros (N_TRACK 16) | the same | 45,620 + 6 macros | so_r26, so_c26 (synth_cells) |
| Global-route overflow at the route gate | 0 | 0 | the same | 0 | make signoff (7_route.log) |
| Router markers, antennas | 0 | 0, 0 | the same | 0, 0 | so_r26, so_c26 routing and antenna |
| DRC, LVS | no marker | pass (kit's main deck, 590 rules; extra rules left out as at a release of over 10,000 cells); the extra rules were run on release 2.4's GDS only (run drc_extra24) | the same | the same (run drc_extra24_compact on release 2.4) | so_r26, so_c26 drc and lvs |
| Views against the routed block, at the pins and with the constraints' driving cells | own bound 10 ps optimistic, 25 ps pessimistic | 0.1 ps optimistic, 13.8 ps pessimistic | the same, with the 133 MHz SDC views | 0.1 ps optimistic, 20.2 ps pessimistic | make view-check in make signoff |
| Port nets (boundary buffers) | one buffer within 25 µm of each data pin | 288 of 288, at most 12.91 µm | the same | 288 of 288, at most 12.91 µm | make port-buffers in make signoff |
| Spare cells | every register within 250 µm of a cluster | 66 clusters, none in use, 228.45 µm | the same | 62 clusters, none in use, 212.85 µm | scripts/spare_check.tcl |
| Decaps | 2.7 nF, a quarter of each 50 µm square's decap room kept free | 2,700 pF | the same | 2,700 pF | route stage log |
| Abstract read by a router | every pin reached, no marker, no antenna violation | run on release 2.4's abstract only (trial_r24: 588 pins, 0 opens, 0 markers, 0 antenna violations) | the same abstract | release 2.4's abstract only (trial_c24; its single-gate-area fault target missed, section "Closed and open") | make abstract-trial, abstract-trial-fault, abstract-trial-fault-gate |
| Reset, minimum `rst_n` length | four fab_clk cycles | 66.7 ns; test=reset at 8.333 ns | 60 ns; test=reset at 7.5 ns | 66.7 ns; test=reset at 8.333 ns | bench and gatesim of each level; specification, section 3.2 |

## Changes for release 2.6

Release 2.6 mends one RTL defect of the acknowledgment queue, lays both
layouts out again on the mended netlist, and corrects the statement of
the full queue's take-over rule. The mend has a check in the top-level
bench that fails on the old RTL (tests/faults/bench/defect_synced_ack.patch
restores it) and passes on the new one (testbench description, section
16). The same mend, as tests/proof/mends/defect_synced_ack.patch, goes
onto release 2.0's copy of the RTL before the gate proof and the
lockstep.

| Commit | Change | Reason |
|---|---|---|
| `868ddd8` | erb_ackq reads SYNCED with EXPECTED on port p1 and drops the ACK of a flow that reads SYNCED = 0 when the ACK is built; the queue's unit bench (case unsynced_ack) and the receive units' bench read bits 17:0 | an ACK that a flow owed when software committed its entry with SYNCED = 0 carried the written EXPECTED - 1 and retired the far sender's frames that had reached the disabled flow and were dropped, so those packets were lost and counted nowhere (ports and registers 4.3 and 6.5; protocol model, section 1) |
| `cd6e320`, `d351d88`, `83c4ed1` | tests/faults/bench/defect_synced_ack.patch restores the old RTL; the reenable run (and so the outage run) owes an ACK across two commits with SYNCED = 0 on a looped flow and checks that no ACK retires an undelivered packet, that GIVE_UPS rises by 6 and that the flow resumes; bench catches rows at 8.333 ns, 7.5 ns and the derivative | the mend's input, each check seen to fail on its bad input |
| `0bd301f`, `a247ca8`, `f109674` | documents: ports and registers 6.5 states what happens to an ACK that a flow owes when a commit writes its unit fields; block specification 7.6 and 7.9.4 and receive side specification, section 6, describe the drop; testbench description, section 16 | stated once, where a user looks for it |
| `acb352a` | jota_erb_compact: the flow-enable bank's registers and the first gates of the selects that read them keep three free sites on their right (flow/place.tcl, bank_padding_sites) | the mended netlist overflowed the derivative's route gate by 2 tracks in the gap between the flow tables, where the selects' cluster sat on a TopMetal1 strap (runs/pd_release26.rst) |
| `3de8353` | signoff/pending and its one row are removed | the derivative's route-stage far-feed fault case is caught on release 2.6's layout (read slack -0.077 ns at global route on the fault database) |
| `2daa9fe` | documents only: ports and registers 6.5, block specification 7.6, 7.9.4 and 8.2, and the receive side specification's limits table name the take-over rule's exception, the entry that the sender has picked for its next frame | those places stated the rule without it, which is false when the picked entry is the only one that owes only an ACK |

## Changes for release 2.5

Release 2.5 mends one RTL defect that release 2.4's mend of the
acknowledgment queue left, and lays both layouts out again on the
mended netlist with the flow and level settings unchanged. The mend
has checks in the top-level bench that fail on the old RTL
(tests/faults/bench/defect_ackq_wait.patch restores it) and pass on the
new one (testbench description, sections 14.1 and 15.1). The same mend,
as tests/proof/mends/defect_ackq_wait.patch, goes onto release 2.0's
copy of the RTL before the gate proof and the lockstep.

| Commit | Change | Reason |
|---|---|---|
| `85b8a33` | erb_ackq: a NAK, REPLY or RESYNC request that finds all 16 entries in use takes over the lowest-numbered entry that owes only an ACK and is not the sender's next pick, dropping that ACK, or is dropped when there is none; the queue takes every request in its cycle, and the request handshake's ready goes from erb_ackq and erb_rxparse; the queue's and the receive units' unit benches follow the rule | with the queue full and eth_tx taking nothing, a waiting request held the next frame's end, so a cut-through packet stopped on rio_tx before its last word and later frames waited in the Ethernet receive FIFO for as long as the MAC held eth_tx_tready low (ports and registers 3.1, 3.4 and 3.5) |
| `7f9fc4c` | tests/faults/bench/defect_ackq_wait.patch restores the old RTL; defect_ackq_drain.patch is rebased on the new erb_ackq | each bench check of the mend is seen to fail on its bad input |
| `8826304`, `0b34a83`, `607cc80` | slots run: part C, the queue full while eth_tx_tready is held low for 4,000 core cycles, a burst of NAK, REPLY and in-order requests, each in-order packet whole on rio_tx within its bound and eth_rx_tready high throughout; part D, one NAK, REPLY or RESYNC request on a full queue of ACKs not due makes the others leave at once; the version-3 and release 2.4 checks of the full queue follow the new rule | the mend's input; the drain patch was no longer caught by its rows' words once a REPLY no longer waits |
| `ba69605` | the queue's unit bench sweeps the sender's pick over entries 1 to 15 with the queue full; make survivors21-unit runs it on tests/mutants/mutant3_r25.patch | release 2.5's sign-off mutant 3 (the pick of entry 9 not kept) survived the top-level bench at every level (so_r25, so_r25_133, so_c25) |
| `5a31cd6` | signoff/pending lists the derivative's route-stage far-feed fault case | the case gave the route stage no bad database on release 2.5's layout (read slack +0.032 ns at global route) and make signoff at `6fcc2fc` failed on it |
| `8534786`, `6fe689e`, `1875b57` | documents: receive side specification, sections 3 and 6, the limits table and section 9; block specification, sections 7.6, 7.9.4 and 8.2; ports and registers, section 6.5; testbench description, sections 14.1 and 15.1 | each states the full queue's rule once, and what a control frame not sent costs |

## Changes for release 2.4

Release 2.4 mends five defects of release 2.3's RTL that show at the
block's ports, and lays both layouts out again on the mended netlist.
Each mend has a check in the top-level bench that fails on the old RTL
(a patch in tests/faults/bench restores each defect) and passes on the
new one (testbench description, section 15). The same mends, as patches
in tests/proof/mends, go onto release 2.0's copy of the RTL before the
gate proof and the lockstep compare it with rtl/.

| Commit | Change | Reason |
|---|---|---|
| `d4c6100`, `4a5d93d`, `02b947c` | erb_ackq: a NAK, REPLY or RESYNC request that finds the acknowledgment queue full makes every queued ACK due, as an ACK request does; slots run: the REPLY to a SYNC and a NAK and REPLY within a bound of control frames, and the in-order packets behind them whole on rio_tx; receive side specification, sections 3.2, 6 and 7, state where the frames behind a waiting request stop, once | the receive direction stopped until a HOLDOFF expired (up to 65,535 ticks), and a cut-through packet's last word waited with it (block specification 8.4; ports and registers 3.5) |
| `4be9c37`, `c86b8de`, `0d4140b`, `9e2ea51` | erb_flowtab: after 32 core cycles of wait the register port goes ahead of the units, and a commit then writes the software fields alone if a unit holds or requests the entry; flowwrites run: both inputs of the defect and every table access of the run held to the bound; ports and registers 4.1 states the bound: a read ends within 20 wait states and a commit within 21 | a commit held ahb_hreadyout low without bound while the encapsulator waited for a SYNC entry, or under a packet stream |
| `c1ff4f8`, `7598640`, `6d9c9e2` | erb_retx: a give-up into an open SYNC or SKIP entry keeps its resend time; a retirement of the flow marks its SKIP entry stale, so each copy carries the sequence that holds when the arbiter takes it; the quiet time after reset counts ticks up to 16 x the current SYNC_RETRY; peer and reset runs: one check each | a second SKIP copy left 474 ns after the first; a copy that waited for eth_tx carried a retired sequence; a SYNC_RETRY written during the quiet time was ignored (block specification 7.4, 7.9.4; ports and registers 4.2, 6.1) |
| `4258fb7` | the tree stage's far-feed trial counts a chain of single buffers below the root as part of the root and passes over a driver with no core_clk arrival (a path that only the fault case takes; the layouts rebuild byte-equal, run rebuild24) | make signoff at `dadd3b7` failed the derivative's far-feed fault case with a Tcl error on the new tree |
| `5840442` | the gate proof and the lockstep apply tests/proof/mends to release 2.0's copy | the mends change function on purpose; every clock gate is still proven a load enable against the mended reference |
| `4b681cd`, `dadd3b7` | the acknowledgment queue's unit bench expects the mended rule; mutant 90's patch leaves make survivors21-unit and make bench-catches | the unit bench checked the old rule; mutant 90 inverted a term that the mended drain no longer has (its patch applies at `66e38aa`) |
| `3c62134` | jota_erb: a density band under each flow table's south edge at its east end, and the read-port feed by worst read slack within 0.45 ns of advance, as at the derivative; jota_erb_compact: the window pair's channel 140 µm instead of 120 µm | the mended netlist overflowed the route gate by 2 tracks at the tables' corners at jota_erb and by 33 at the window channel's mouth at the derivative (runs/pd_release24.rst) |
| `4e41f27` | documents only: ports and registers, block specification, infrastructure units, receive side and integration notes state that ahb_hrdata changes only at the end of a read or a commit, and thirteen port rules that were left open (wait state of 0x0C8 to 0x0FC, one REPLY for copies of a SYNC or SKIP while one is owed, counting of a header error ending in eth_rx_tuser and of a cut-short cut-through frame, DISABLED_DROP whatever the length, eth_tx_tvalid's condition, sends before the disable scan, a SYNC replacing an open entry, THRESHOLD per flow and the throughput run's four flows, resend period and timer from the arbiter's take with at most 31 words ahead, TIMEOUT and SYNC_RETRY at 0, ring order behind a SYNC or SKIP) | ports and registers 4.1 said ahb_hrdata holds its last value outside a read, which a commit breaks; the RTL is unchanged |

## Changes for release 2.3

Release 2.3 changes the top-level bench alone: version 3 (tb/, model/).
RTL, constraints, flow stages, level settings and the three layouts stay
release 2.2's (nothing in rtl/, constraints/, flow/ or design*.json
changes). Each new check was written from the specification, the ports
and registers description and the model, and seen to fail on the patch
of the survivor it aims at (testbench description, section 14).

| Commit | Change | Reason |
|---|---|---|
| `6c3d57a`, `927a434` | slots run: the acknowledgment queue with all 16 entries in use while eth_tx is held, an ACK for a flow with no entry dropped and every queued ACK made due, a NAK that waits for room; RESYNCs owed by 17 flows, each sent once | mutants 90 and 3 survived version 2 at every level |
| `69aa29d`, `b846eaf`, `6d0e1c9` | slots run: a REPLY and a NAK owed together in entries 0 to 5 with eth_tx held and more requests merging; the ACK count carried across a REPLY and restarted by the ACK taken in entries 0 to 7, with a frame swept across the ACK's take; the model's ACK timing (THRESHOLD, HOLDOFF) | mutants 29 and 105 (104 at the derivative) |
| `2f3597a` | reorder runs: slots 0 to 3 each the picked slot of a compare miss while the others are held, the pending state seen through the cut-through bound, NAKs, release times and RXFLOW commits; a SYNC right behind a repair with a release pending | mutant 2; the SYNC check not seen to fail in version 2 |
| `b5e3468`, `f74e536` | registers and peer runs: the clear in an event's cycle swept for IRQ_STATUS bits 0 to 5 as for bit 6; the model predicts a slot drop with every slot held | version 2 swept bit 6 only; five of its checks were not seen to fail |
| `77fc439`, `e51f7d0` | registers run: RXFLOW commits swept over the receive units' table accesses in both directions of the ownership rule | mutant 106 (release 2.0's 100) survived version 2 at 7.5 ns |
| `14bc19e` | the SLOT_DROPS check keeps version 2's text where the model predicts no drop; signoff/pending's row for the derivative's mutant bar goes | every version-2 check kept (make bench-inventory) |
| `ac6cbf0` to `3435b2a` | tests/mutants/bench_mutant.sh, tests/mutants/bench_catches.sh with its case list, scripts/bench_inventory.py with tests/bench_v2_checks.tsv, the IRQ_STATUS faults of tests/faults/bench; make bench-inventory in make ci and make signoff, make bench-catches in make signoff | each new check seen to fail on its bad input at every build; no version-2 check removed |

## Changes for release 2.2

Release 2.2 adds the derivative `jota_erb_compact` and leaves `jota_erb`'s
netlist, DEF and GDS as release 2.1 built them: every change below is
either inactive at `jota_erb` or reads its layout only, and a rebuild of
`jota_erb` gives release 2.1's netlist, DEF and views byte for byte, its
GDS but for the header's date fields (runs/release22.rst).

RTL (one source tree, no unit copied):

| Commit | Change | Reason |
|---|---|---|
| `992316d` | the define `ERB_RING_1024`, set by the derivative's design description, builds each ring memory from two two-port 1024x32 macros behind the same two-port wrapper, ring address bit 10 selecting the macro; without it the ring has release 2.1's four 512x32 (jota_erb's synthesized netlist byte-equal to release 2.1's) | architecture, section "Compact derivative (release 2.2)"; one face-to-face pair of 1024x32 is 851 µm high against 1,079 µm for the column of four 512x32 |

Flow and checks, each with the trial or review item that gave its reason
(trials c0 to c4 in runs/pd_compact.rst):

| Commit | Change | Reason |
|---|---|---|
| `55c0779` | layout levels: `LEVEL` names the layout, flow/levels/LEVEL.tcl holds the grade aimed at, the RTL defines, the two-port master, the outline and notch, the density bands and the read-port feed rule; the stages find the notch's corner from the level and objects by query; each level builds in build/LEVEL | one set of stage scripts for both layouts |
| `55c0779`, `31a3c17` | the derivative's outline 2,400.00 x 2,404.08 µm with the notch kept; the window pair against the north and east core edges, the reorder pair against the south edge, with no halo on those pinless sides | design review C-2: with halos on every side 2.7 nF of decaps does not fit an L 10% smaller; doc/plan.rst, sections 11.2 and 11.3 |
| `31a3c17` | decap placement in flow/decaps.tcl, shared by the route stage and the decap-placement trial (scripts/decap_place_trial.tcl), run on the first floorplan before the outline was fixed | design review C-2: the trial placed 2,700 pF within every 50 µm square's cap, and the caps allow 3,042.3 pF |
| `31a3c17`, `3e5cabe`, `14a0ca7` | the floorplan check holds the notch to the PCS slot of 1,202.88 x 1,296.54 µm, finds it from the die polygon, and checks the pairs on the core's edges; the abstract generator and the router trial take the notch from the outline | design review C-3; a notch 1 µm short fails the check (fault case notch_short at both levels) |
| `ff70c33` | at the derivative the tree stage judges each read-port feed by the pair's worst read-port slack within 0.45 ns of advance (jota_erb keeps the feed nearest 0.3 ns of advance) | trial c0: seven read registers at the window channel's far end, on a branch that parts at the root, were left -0.029 ns by a mean advance of 0.297 ns |
| `ea127aa`, `ddd675c` | the tree stage fails on a two-port macro's worst read slack at slow with OCV and common-path credit under +0.10 ns, the route stage at global route under 0; fault cases with a feed that meets the read registers only at the root | design review C-1 (runs/pd_read_slack.rst) |
| `ff70c33`, `98d9c90`, `e953b0f` | the derivative's density bands derived again from its own global routes: the passage band from two channels west of the receive table's east end, the third band one channel west of and below the transmit table's east end, a fourth west of the tables | overflow of 1 track in c0, 16 in c1, 1 in c2 and 1 in c3, each at the place the band covers (runs/pd_compact.rst) |
| `98d9c90` | the window pair's channel 120 µm at the derivative | trial c1: up to 2 tracks over at the channel's west mouth, the only way out with the pair against the east edge |
| `e953b0f` | the transmit table at 62% of the free height above the receive table at the derivative | trials c1 and c3: one track over under its south-east corner with 271 µm between the tables |
| `ff70c33`, `3f228f0` | make signoff builds both layouts side by side and signs off the three levels side by side; CI runs both placements and both RTLs' mutants side by side | design review C-4 |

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

N_TRACK is 16. Release 2.6's RTL synthesizes to 45,884 cells (runs
so_r26 and so_r26_133; release 2.5's gave 45,871, release 2.4's 45,769,
release 2.1 to 2.3's 45,491, release
2.0's 46,116: the clock gates replace the load-enable multiplexers of
the groups they close), about 48% over 31,000. The cause is the register-heavy parts that do not scale
with N_TRACK: four 16-entry flop FIFOs, eighteen 32-bit statistics
counters, the 256-bit transmit flow-enable and synchronization vectors,
and the 16-entry acknowledgment queue. No function
is cut or padded to reach the figure.

## Outline

jota_erb: a bounding box of 2,405.76 x 2,593.08 µm (6,238,328 µm²) with the
south-east quarter cut out for the RapidIO PCS, 4,678,746 µm² of L. Its
height is set by the column of four window SRAMs, its width by 52%
utilization of the frozen netlist's standard-cell area after scan insertion
plus macro area over the L's core (doc/plan.rst, section 2).

jota_erb_compact: a bounding box of 2,400.00 x 2,404.08 µm (5,769,792 µm²)
with the same notch, 1,202.88 x 1,296.54 µm at the south-east corner,
4,210,210 µm² of L. The north arm (1,107.54 µm) holds the window pair with
its channel, its halo toward the logic and the 120 µm strip along the
notch; the west arm's width (1,197.12 µm) follows from the area
(doc/plan.rst, section 11).

## Build and test

Tools: the machine's `signoff` command is the project's sign-off and is
required; only its verdict SIGNOFF PASS signs the design off. The other
tools of each step and their versions are in tools/README.rst.

| Command | What it does |
|---|---|
| `make ci` | the test command, every job side by side: lock, design, bench, coverage and mutants through sign-off for jota_erb and jota_erb_compact, lock, design and bench for jota_erb_133 (at 7.5 ns; its RTL is jota_erb's, so its coverage and mutants run in make signoff); both layouts through placement with the placed-design checks in both modes, the floorplan check, equivalence of the placed netlist to the RTL, the chain report on the stitched placement and the early sign-off of each level; jota_erb's placed self tests and the power-groups script's self test; the derivative's notch fault case; the gate proof against release 2.0, the lockstep runs and the ring memory unit test. From an empty build folder it took 1,657 s (.ci/run at commit `3de8353` with an empty HOME, beside make release, run ci26; `make ci` 1,651 s); release 2.4's took 920 s alone (run ci_r24) |
| `make signoff` | both layouts from synthesis to GDS and the views, side by side; the own checks of each (hold-buffer share on the tree and on the final layout, clocks, chains and flush, views, port buffers, spares, four-state runs), jota_erb's routed self tests and the derivative's own (notch, read slack at the tree and route stages), the tree's workload power estimate of jota_erb at both grades; beside the layouts, the gate proof, the lockstep runs and their fault cases, the unit tests of the mutant survivors, and the ring memory unit test, the lockstep of the two ring organizations, their fault cases and the mutant-10 proof; the whole sign-off runs of the three levels side by side with `--record` |
| `make release` | the release bars of the three levels on the build of `make signoff` (`signoff run --release`) |
| `make bench`, `make early` | the bench of each sign-off level of the layout (`LEVEL`) at its grade's core period; the early sign-off of those levels on the stitched placement |
| `make` or `make backend` | every stage to the final database, GDS and the hand-off views of one layout: `LEVEL=jota_erb` (the default) or `LEVEL=jota_erb_compact`, in build/LEVEL; every target of this table that reads a layout takes `LEVEL` too |
| `make views` | Liberty per corner and mode (shared by both grades), LEF abstract with antenna data, netlists, SPEF, SDC views per grade and mode, the check that the two grades' SDC views differ only in what follows a period (`make sdc-grades`), GDS pin-label check (doc/integration.rst, section 5) |
| `make view-check` | the Liberty and LEF views read as the chip reads them, against flat timing of the routed block, at the pins and with driving cells, at each grade with its SDC views |
| `scripts/grade_paths.tcl` | setup paths of one grade at the slow corner by capture clock, and the eight 512x32 read paths in full (runs/r20_paths_133.txt, runs/pd_grade133_r12.rst) |
| `make port-buffers` | every data pin held to one buffer at the pin on the final layout, with the largest port-net capacitance |
| `make spare-check` | every register within the spare reach of a cluster, spares fixed and in place |
| `make spares-table` | the spare clusters of the final layout, with places and contents, written to doc/generated/spares.rst |
| `make clock-insertion` | insertion of the five trees at each corner, written to doc/generated/clock_insertion.rst |
| `make abstract-trial` | two copies of the abstract routed in a test top under the chip's TopMetal2 straps; `make abstract-trial-fault` and `make abstract-trial-fault-gate` run it on an abstract with one pin buried and with one gate area for all layers, which it must fail (outside CI) |
| `scripts/decap_trial.sh` | the kit's DRC deck on a routed layout filled with decaps (outside CI; runs/pd_decap.rst) |
| `make release-wait-check` | the bench's count of in-order frames behind a release against the receive parser's own decisions, at each grade of `LEVEL` (outside CI) |
| `make outage-seeds` | the outage run over `OUTAGE_SEEDS` (1 to 24 by default) at each grade of `LEVEL` (`PERIOD_NS` picks one), failing when any seed fails (outside CI) |
| `make model` | the Murphi models of the link protocol (outside CI; needs rumur) |
| `make reset-random` | minimum-length resets from random start states, one port clock held through each, at each grade of `LEVEL` (outside CI) |
| `make mutant5-equiv` | the proof that sign-off mutant 5 changes no output in function mode but idle data (outside CI) |
| `make gate-proof` | the proof of release 2.1's clock gates against release 2.0's RTL (`c583a53`) with the mends of releases 2.4 to 2.6 applied to it (tests/proof/mends), unit by unit with each gate read as a load enable, a sequential proof from reset where an enable is registered, and its fault cases: an unreadable commit, a gate enable short of one term, and gate misuse (runs/gate_proof.rst; in CI and in make signoff) |
| `make lockstep`, `make lockstep-fault` | the RTL and release 2.0 with the mends of releases 2.4 to 2.6 (tests/proof/mends) side by side under the bench (version 3 from release 2.3, with the checks of release 2.4), every run at 8.333 ns and 7.5 ns, every output compared at each clock edge; the fault target runs it on an unreadable commit and on the short enable, which it must fail (lockstep in CI and in make signoff, the fault target in make signoff) |
| `make mutant100-unit` | the unit test of flow-table commits under traffic on the RTL and on sign-off mutant 100 (tests/mutants/mutant100.patch), at both grades' core periods; it must pass on the first and fail on the second (in make signoff) |
| `make survivors21-unit` | unit benches of the acknowledgment queue and the reorder slot checks on the RTL and on the sign-off mutants 2, 3, 29 and 105 of release 2.1 and mutant 3 of release 2.5 (tests/mutants/mutantNN.patch, mutant3_r25.patch; mutant 90's patch applies to release 2.3's RTL at `66e38aa` and runs no more), at both grades' core periods; each must pass on the first and fail on each mutant (runs/mutants21.rst, runs/release25.rst; in make signoff after `ba69605`) |
| `make power-groups RUN=...` | a sign-off run's power by kind, by unit and register group with change shares, and by clock gate with its open share (scripts/power_groups.py; runs/power_measure.rst) |
| `make power-estimate STAGE=place\|cts\|final PERIOD=8.333\|7.5` | the flow's own workload power estimate of a stage of `LEVEL`'s layout, from that level's RTL's workload activity (runs/pd_power_estimate.rst) |
| `make ring-unit`, `make ring-unit-fault` | both ring memory organizations in one simulation, the same random writes, byte masks and reads over all 2,048 addresses, read data and macro enables compared every cycle; the fault target runs it on a copy whose 1024x32 organization takes the macro select from address bit 9, which it must fail (runs/rtl_compact.rst; ring-unit in CI and in make signoff) |
| `make lockstep-compact`, `make lockstep-compact-fault` | the two organizations' RTL side by side under the bench (version 3 from release 2.3), every run of design_compact.json at 8.333 ns, every output compared every cycle; the fault target on the wrong-select copy (in make signoff) |
| `make survivors22-unit` | the unit tests that catch the derivative's survivors of bench version 2: mutant 10 by the ring memory's macro-enable check, mutants 2, 3, 29 and 104 by release 2.1's tests, mutant 5 by its proof (in make signoff) |
| `make mutant10-equiv` | the proof that mutant 10 leaves the ring's read data equal every cycle, on an abstract model of the 1024x32's ports, for one reset with no read during it; tasks that must fail: the wrong select, a read during reset, a second reset (runs/rtl_compact.rst, section 10; in make signoff after `ee2112a`) |
| `scripts/decap_place_trial.tcl` | the route stage's decap placement on a tree-stage database, with the room the 50 µm squares' caps allow (design review C-2; runs/pd_compact.rst) |
| `make selftest-compact` | the derivative's own fault cases: the notch 1 µm short, a far read-port feed at the tree and at global route (in make signoff) |
| `make LEVEL=jota_erb_compact views-renamed`, `views-renamed-fault` | the derivative's views written as `jota_erb_compact.*` with the cell renamed in each (GDS, LEF, Liberty, netlists, SPEF, SDC), each checked against its source and read back by the layout tool; the fault target runs three bad copies, which must fail (outside CI; doc/integration.rst, section 9.7) |
| `make density-report`, `make density-report-fault` | the kit's density rules on `LEVEL`'s final GDS, the sign-off's drc check alone on a generated copy of the configuration, with each failing rule and each layer's global density listed and not judged (scripts/density_report.sh, about 35 minutes a layout); the fault target reads make signoff's run, which left the density rules out, and must fail (outside CI) |
| `make extra-drc`, `make extra-drc-fault` | the kit's main and extra DRC rules on `LEVEL`'s final GDS: the sign-off's drc check alone on a generated copy of the configuration with `decks.extra_rules = true` (scripts/extra_drc.sh, about 50 minutes a layout on 7 cores); the fault target judges make signoff's run, which left the extra rules out, and must fail (outside CI) |
| `make power-idle`, `make idle-window MODELS=...` | the sign-off's power check alone over a quiet window of the workload run (signoff/IDLE_LEVEL_idle.toml), and its power by register group: the idle power of `IDLE_LEVEL` (jota_erb, jota_erb_133 or jota_erb_compact; `LEVEL`'s first sign-off level by default); the window search on that level's RTL at its core period |
| `make bench-inventory`, `make bench-inventory-fault` | every check of bench version 2 (the 193 fail calls of release 2.2's bench, tests/bench_v2_checks.tsv) still in the bench and still reached by the runs that reached it, with the table of each and its place in version 3 written to build/bench_inventory.rst (runs/bench_v3_checks.rst is its copy); the fault target renames one check in a copy of the bench and runs the script's self test (in make ci and make signoff) |
| `make bench-catches`, `make bench-catches-fault` | each new check of bench version 3 on the bad input it aims at (tests/mutants/bench_catches.txt: mutants 2, 3, 29, 105 and 106 at 8.333 ns, 7.5 ns and the derivative's RTL, the IRQ_STATUS faults, the five restored defects of release 2.4 and the one each of releases 2.5 and 2.6 in tests/faults/bench), and the runs that carry them on the RTL, through tests/mutants/bench_mutant.sh; the fault target adds the RTL as a case that must be caught (in make signoff) |
| `tests/mutants/bench_mutant.sh PATCH "PLUSARGS" [PERIOD]` | one top-level bench run on a copy of rtl/ with PATCH applied, at `LEVEL`'s RTL; prints caught, missed or broken (a build error or a crash is never a catch) |

`build/` is a link to a folder outside the checkout, made by hand. Stages
restart from the first whose inputs changed by content. `.ci/run` links it
to an emptied folder on every run.

## Closed and open

Closed with release 2.6 (each with its run):

- No ACK retires packets that a software commit made the receive flow
  drop: an ACK that a flow owes when a commit writes its entry with
  SYNCED = 0 is dropped when it is built, and the far sender gives the
  frames up and counts them in GIVE_UPS (reenable and outage runs;
  so_r26, so_r26_133, so_c26). The check fails on
  tests/faults/bench/defect_synced_ack.patch at 8.333 ns, at 7.5 ns and
  on the derivative's RTL (make bench-catches in make signoff at `b85e93d`: 81 of 81 cases as expected).
- Ports and registers, section 6.5, states once what happens to an ACK
  that a flow owes when a commit writes its unit fields; the block
  specification (sections 7.6, 7.9.4, 8.2), the receive side
  specification (section 6 and the limits table) and the ports and
  registers (section 6.5) name the one exception of the full queue's
  take-over rule, the sender's next pick.
- Both layouts laid out again on the mended netlist: no overflow at the
  route gate (at the derivative with the flow-enable bank's selects
  padded, runs/pd_release26.rst), no router marker or antenna violation,
  SIGNOFF PASS at all three levels with the lock check passing in make
  signoff itself (so_r26, so_r26_133, so_c26).
- The derivative's route-stage far-feed fault case is caught again on
  release 2.6's layout (read slack -0.077 ns at global route on the
  fault database); signoff/pending is removed, no row is left.
- The gate proof and the lockstep against release 2.0 with the mends of
  releases 2.4 to 2.6 pass, with their fault cases caught (make signoff
  at `b85e93d`).

Closed with release 2.5 (each with its run):

- The receive direction never waits for the MAC: with the
  acknowledgment queue full and `eth_tx_tready` held low for 4,000 core
  cycles, every in-order packet leaves `rio_tx` whole within its bound
  and `eth_rx_tready` stays high (slots run, part C; so_r25, so_r25_133,
  so_c25). The check fails on tests/faults/bench/defect_ackq_wait.patch
  at 8.333 ns, at 7.5 ns and on the derivative's RTL (make bench-catches
  in make signoff at `6fcc2fc`: 73 of 73 cases as expected).
- The receive side specification (sections 3 and 6 and the limits
  table), the block specification (sections 7.6, 7.9.4 and 8.2) and the
  ports and registers (section 6.5) state what a NAK, REPLY or RESYNC
  request does when the queue is full, and how each control frame not
  sent is recovered.
- Both layouts laid out again on the mended netlist with the flow and
  level settings of release 2.4: no overflow at the route gate, no router
  marker or antenna violation, SIGNOFF PASS at all three levels (so_r25,
  so_r25_133, so_c25), and the lock check PASS in make release.
- The gate proof and the lockstep against release 2.0 with the mends of
  releases 2.4 and 2.5 pass, with their fault cases caught (make signoff
  at `6fcc2fc`).

Closed with release 2.4 (each with its run):

- The five RTL defects of release 2.3 seen at the ports (section
  "Changes for release 2.4"), each with a check in the top-level bench
  that fails on the patch restoring the defect at 8.333 ns, at 7.5 ns
  and on the derivative's RTL, and passes on the mended RTL (make
  bench-catches inside make signoff at `dadd3b7`: 70 of 70 cases as
  expected; testbench description, section 15).
- The receive side specification stated once where the frames behind a
  waiting acknowledgment request stopped; release 2.5 removes the wait
  (section 6 now gives the take-over rule).
- Ports and registers 4.1 states the flow-table access bound in place of
  "The number is not fixed": a read ends within 20 wait states and a
  commit within 21; a bench-wide monitor holds every ahb_hreadyout low
  stretch of the twelve runs to it.
- Both layouts laid out again on the mended netlist with no overflow at
  the route gate, no router marker or antenna violation, and SIGNOFF
  PASS at all three levels (so_r24, so_r24_133, so_c24).
- The gate proof and the lockstep against release 2.0 with the mends
  applied pass, with their fault cases caught (make signoff at
  `dadd3b7`); the unit benches of the acknowledgment queue and the
  register bank follow the mended rules, each seen to fail on its defect
  patch.
- CI from an empty folder in 920 s (run ci_r24), under the 20-minute aim
  that release 2.3's 1,353 s (run ci24) missed; release 2.3's figure was
  taken on another machine.

Closed with release 2.3 (each with its run):

- The derivative's mutant bar: 28 of 30 over all modules and 20 of 20 in
  control logic with bench version 3 (so_c23), against 25 of 30 and 18
  of 20 with version 2; its `tool:` row left signoff/pending, and all
  three levels were SIGNOFF PASS in make signoff and make release.
- The survivors of bench version 2 that show at the ports: mutants 2,
  3, 29, 90, 105 (104 at the derivative) and 106 are caught by the
  top-level bench at every level that draws them (so_r23, so_r23_133,
  so_c23), each new check seen to fail on its patch (make bench-catches,
  run catches23b; testbench description, section 14).
- Every version-2 check kept, each still reached by its runs
  (make bench-inventory; runs/bench_v3_checks.rst).
- The version-2 bench's weaknesses that the ports can show: the clear in
  an event's cycle swept for every IRQ_STATUS bit; GIVE_UPS over the
  sweep and over the RESYNC during the SYNC, the sweep's end, the model's
  own check and the IRQ_STATUS reads after each reset of the register
  sweep each seen to fail once; the SYNC check behind a pending release
  seen to fail (testbench description, sections 14.3 and 14.4).
- Coverage at or above release 2.2's at every level (99.18% / 96.64%,
  99.54% / 97.20%, 99.18% / 96.64%), gate-level runs passing on every
  level's netlists, seed sweeps on version 3 passing (run sweeps23).

Closed with release 2.2 (each with its run):

- The derivative's die-area goal: a box of 5,769,792 µm² against
  5,770,400 µm², an L of 4,210,210 µm² (10.0% under jota_erb's), the
  notch kept at the PCS slot's 1,202.88 x 1,296.54 µm (so_c22 goals;
  design reviews C-2, C-3).
- Every other target of the derivative at 120 MHz with its sign-off
  check passing (so_c22): power 14.95 mW against 36.0 mW, setup
  +0.255 ns, hold at three corners in both modes, IR drop, clocks, DRC,
  LVS, antennas, coverage, bench; its views checked and its abstract
  routed by the router trial.
- The two ring organizations equal at every port: the ring memory unit
  test and the lockstep of both organizations' RTL, each seen to fail on
  the macro select taken from address bit 9 (runs/rtl_compact.rst).
- The 1024x32 read path: the tree and route stages fail on a macro's
  worst read slack under +0.10 ns and under 0, each seen to fail on a far
  feed (design review C-1; runs/pd_read_slack.rst).
- Decaps at 2.7 nF with the ECO room kept, shown by a placement trial on
  the first floorplan before the outline was fixed (design review C-2).
- The floorplan check holds the notch to the PCS slot, seen to fail on a
  notch 1 µm short, in CI (design review C-3).
- jota_erb and jota_erb_133 unchanged: release 2.1's netlist, DEF,
  abstract and Liberty views rebuilt byte for byte from the new source
  tree (the GDS equal but for the date fields of its header), SIGNOFF PASS
  at both.

Closed after the release build, by runs that read it and change nothing
in it (commits after `ee2112a`; runs/release22.rst, section 9):

- The derivative's views under its own cell name, `jota_erb_compact`,
  for a chip that reads both layouts: `make LEVEL=jota_erb_compact
  views-renamed` renames and checks every view and reads them back (run
  rename_c22 on the release views; its three fault cases caught). The
  views that make signoff builds and signs off keep the RTL top's name,
  `jota_erb`.
- The kit's extra DRC rules on both layouts: 862 rules with the main
  deck, 0 markers on the release GDS of `jota_erb` and of
  `jota_erb_compact` (runs drc_extra22 and drc_extra22_compact; 3,126 s
  and 3,041 s). The sign-off configurations keep them out, as a release
  of over 10,000 cells does.
- Idle power at 133 MHz, 14.41 mW (run so_idle22_133), and the seed
  sweeps at both layout levels (testbench description, section 13).
- The derivative's idle power, 12.11 mW over 80 to 130 µs of the workload
  run (run so_cidle22 on the release build of `ee2112a`), its power by
  unit, register group and clock gate at the workload and idle
  (runs/power_groups_so_c22.rst, runs/power_groups_so_cidle22.rst), and
  the flow's power estimate of its tree and final layout, 16.78 mW and
  16.27 mW against the sign-off's 14.95 mW (run est_c22;
  runs/pd_power_estimate.rst, section 6).
- The router trial with both fault targets on each level's release
  abstract (runs trial_r22 and trial_c22; runs/abstract_trial.rst,
  sections 8 and 9).

Closed with release 2.1: the power goals of both grades with every gated
group proven against release 2.0 (design review P-1 to P-5; doc/release.rst,
section 6).

Closed with releases 1.0 to 2.0: boundary buffers, spare clusters,
decaps, an abstract that a router has read, the power grid derived from
its budget, design review items O-1, O-2 and G-1 to G-5, reset tests of
each port domain, CI from an empty build folder, the hand-off views with
their view check, ECO 1 in metal only and then folded into the RTL, the
cause of the VDD drop's rise, and one layout at two grades
(doc/release.rst, sections 7 to 10).

Open:

- The derivative's survivor 10 (bank 0 of the reorder ring read at every
  read) stays a survivor within the bar: the sign-off's rule that sets
  aside reads that no output uses stops its proof at 26 s of CPU (runs
  so_c_mut, so_c_retry23, so_c23, so_c24). Its stand-ins stay: the ring memory
  unit test's macro-enable check catches it (`make survivors22-unit`),
  and `make mutant10-equiv` proves the ring's read data equal in every
  cycle, but on an abstract model of the macro, for one reset with no
  read during it, and for the reorder buffer's ring only.
- CI covers jota_erb_133's coverage and mutants no longer (its RTL is
  jota_erb's, and make signoff runs them), nor the lockstep of the two
  ring organizations, the derivative's survivor tests and the bench
  catches (make signoff only).
- jota_erb's route-stage far-feed fault case gives no bad database (at
  jota_erb none has reached the route stage's read slack check since
  release 2.1's layout); the derivative's case is caught on release
  2.6's layout, and the tree stage's cases at both levels.
- Release 2.5's mutant 3 (the sender's pick of entry 9 not kept) survives
  the top-level bench at every level: the ports show that one ACK gives
  way, not which entry's. The queue's unit bench catches it (make
  survivors21-unit at `ba69605`, run survivors25), for entries 1 to 15;
  entry 0 cannot be the pick in the unit bench's set-up.
- Weaknesses of the full-queue checks (testbench description, section
  15.1): which flow loses its ACK is not checked at the ports; part C's
  "no ACK on the request flows" and flow 18's REPLY after the hold, part
  D's second-ACK and SYNC-after-RESYNC checks, and the RESYNC check's
  "first 15 each send one" and "at most one per flow" were never seen to
  fail on a bad input; every run uses seed 1 with no random stalls.
- A NAK, REPLY or RESYNC dropped on a full queue is recovered only as one
  lost on the link is: a dropped RESYNC costs the flow about 19,200 core
  cycles plus a round trip (block specification, section 7.9.4). No run
  measures that recovery with the queue full.
- The comment above the register block's access gate (rtl/erb_regs.sv)
  still names statistics and table reads only, while the gate also
  opens in a commit's data phase (infrastructure units, section 7.1,
  states it). The comment is left as it is: release 2.6 changes only
  what its mend needs.
- A software commit that waits for its write holds the receive parser
  off its flow's entry until the write, now at most 32 core cycles; the
  block specification's 13-cycle cut-through budget (section 11.2)
  counts a hold-off of 3 cycles. No run reaches a longer hold-off, and
  the RTL's cut-through assertion holds in every run; the bound is not
  proven for a commit that meets heavy acknowledgment traffic on the
  other unit port.
- The derivative's route gate passes with the flow's placement only:
  with seed 2 the flow-enable bank's selects land under the receive
  table's south edge and overflow by 13 tracks there, with the padding
  of release 2.6 (trial c26_pad3_s2; runs/pd_release26.rst, section 4).
  jota_erb was not tried with seed 2 on release 2.6's netlist.
- CI at `3de8353` took 1,657 s with make release running beside it
  (run ci26); it was not timed alone on release 2.6's tree.
- Two sign-off figures of release 2.6 are close to their limits: the
  skew of core_clk at jota_erb, 0.573 ns at the slow corner with the
  macro clock pins counted, against 0.6 ns (release 2.5: 0.455 ns); and
  the derivative's setup slack, +0.062 ns (so_c26; release 2.5:
  +0.125 ns), on a 1024x32 read path.
- Weaknesses of the check of the release 2.6 mend (testbench
  description, section 16.6): its input, delivery, RESYNC and resume
  checks were not seen to fail on a bad input, since the patch fails
  earlier; it depends on the re-enable coming before the first replay;
  the far sender is the block itself (a looped flow); the receiver
  model's own ACK check also catches the patch; seed 1 only.
- Mutant 90's patch (release 2.2's draw) mutates a term that the mended
  drain no longer has; it runs no more and applies at `66e38aa`.
- Weaknesses of the new checks (testbench description, sections 15.1.6,
  15.2 and 15.3): the first ERROR on the drain patch is always the REPLY
  check, and the packet checks were seen to fail on scratch bench copies
  only; the flow-table bound's other checks were seen to fail on scratch
  copies only; no check of its own reaches the tracker's search race
  (`giveup_dirty`) or a SKIP made stale by a drop; the SKIP sequence test
  depends on the order of a give-up and an ACK; the quiet-time test does
  not write SYNC_RETRY after the quiet time.
- Hand-off runs outside make signoff were not run on release 2.6's
  layouts: idle power, the router trial, the extra DRC rules, the density
  rules and the derivative's renamed views. Their figures name the
  release 2.4 runs (idle_r24, idle_r24_133, idle_c24, trial_r24,
  trial_c24, drc_extra24, drc_extra24_compact) or the release 2.2 runs
  (density, renamed views) they were taken on. On release 2.4's
  derivative abstract the router trial's single-gate-area fault target
  failed (one gate area for all layers on the four clock pins routed
  with no antenna violation); release 2.2's derivative abstract caught it
  (trial_c22). The cause is not traced.
- The route stage keeps the first decap of a 50 µm square whatever its
  cap: a square with a single candidate keeps it (100% of its room). The
  effect is a handful of decaps at both levels; it is release 2.1's stage,
  left as it is.

- Instance count 45,884 standard cells after synthesis (45,620 at the
  derivative; release 2.5: 45,871 and 45,644) against about 31,000
  (section Sizing).
- The sign-off's power check charges a clocked scan flop 21.4 fJ at each
  clock transition, 42.9 fJ a cycle, twice the kit Liberty's clock-pin
  energy a cycle; the layout tool's own power engine gives half
  (doc/plan.rst, section 10.2; runs/power_measure.rst, section 4). The
  goals are judged on the sign-off's figure; the cause was not traced.
- The route gate's margin around the flow tables is thin.
  The release layout routes with no overflow, but a layout of the same
  RTL with the reorder buffer's packed words in the other bit order
  overflowed by 2 tracks at the table's south-east corner (make signoff
  at `5c78432`), the first layout of release 2.1's RTL by 3 at its
  north-east corner before the third density band (trial i1), and the
  first layout of release 2.4's RTL by one track at each table's
  south-east corner before the fourth and fifth bands (trial r24_t0),
  and the first derivative layout of release 2.6's RTL by 2 tracks in
  the gap between the tables before the bank's padding (trial c26_t0).
- Registers that reset to a value other than zero (ETHERTYPE,
  ACK_CONFIG, TIMER_CONFIG, the tracker's quiet time and ring, 137 flops)
  stay ungated: a gate would have to be open in reset for simulation,
  and the sign-off's reset crossing check refuses the domain reset at a
  gate's enable.
- The gate proof covers function mode only (scan_en and test_mode held
  at 0), not the gate cell's own timing, and not the state before the
  first reset. In shift mode every gate is open by its test enable, so
  release 2.0's load enables have no counterpart there; the chain flush
  on the final netlist shows each gated flop shifting, with the gate
  cell's model written from its Liberty state table
  (tests/scan/sg13g2_slgcp_1.v), not proven. The lockstep runs catch
  the short-enable fault only at 7.5 ns, in 2 of 12 runs: the proof, not
  the lockstep, covers every load (runs/gate_proof.rst).
- Bench version 3's new checks have weaknesses of their own, listed
  with each (testbench description, sections 14.1.7, 14.2.6, 14.3.5,
  14.4.6, 14.5.5): mutant 106 is caught by 4 of 41 timed commits at
  8.333 ns and 2 at 7.5 ns, which a change of the receive units' timing
  can move, and the kept direction of the ownership rule never fails on
  its patch; the ACK take sweep catches no mutant by itself; the queue's
  entries and the reorder slots are not visible at the ports and are
  inferred from the specification's allocation rule; three GIVE_UPS
  checks and the model's own check are seen to fail on scratch copies of
  the bench and model only, not on RTL faults.
- The fast corner times the standard cells at -40 °C and the SRAMs by the
  kit's only fast view, at -55 °C (design review item O-3).
- The sign-off runs leave the kit's extra DRC rules out
  (`decks.extra_rules = false`, as a release of over 10,000 cells does);
  they pass with 0 markers on release 2.4's two GDS files only in the
  separate runs drc_extra24 and drc_extra24_compact (`make extra-drc`,
  862 rules, on the rebuild at `4258fb7`, whose GDS equals the release's
  with dates zeroed), which make signoff does not repeat. The density
  rules are not run.
- The block holds no metal or active fill, and fill is left to the chip.
  The kit's density rules, run apart on release 2.2's GDS files (runs
  density22 and density22_compact, `make density-report`), fail the
  minimum on every layer: global density over the bounding box 26.0% on
  Activ, 25.0% on Metal1, 10.4% to 15.6% on Metal2 to Metal5 against
  35%, and 1.5% on TopMetal1 and 0% on TopMetal2 against 25%; no other
  density rule fails (doc/integration.rst, section 5.6). The sign-off
  runs leave the density rules out.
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
  8.333 ns, 2,263 ns at 7.5 ns in test=stress +seed=2; 2,123 ns at
  8.333 ns in the seeded test=reorder +seed=3 of the release-wait sweep).
- Where a SKIP meets packets still leaving a release, the outage run
  checks SYNC_SKIPPED and losses within a bound of 1 to 3 over the model,
  not exactly (testbench description, section 10.6).
- The bench's twelve runs take 53 s at each level by the sign-off's own
  figure (so_r26, so_r26_133, so_c26; release 2.5: 49, 52 and 47 s),
  against its guidance of 40 s; release 2.6's test adds about 0.9 s of
  CPU to the outage run and as much to the reenable run (testbench
  description, section 16.4), which slows its
  gate-level and mutant checks and fails nothing. Release 2.3's 74.4 s
  of CPU (so_r23) was taken on another machine. The simulator's timing
  scheduler takes about a third of a run's CPU (run perf_reset23), and
  the cause of version 3's rise over version 2 is not traced further
  (runs/release23.rst, section 7).
- Weaknesses of single checks are listed with them: the mutant-5 proof
  covers function mode only (tb/README.rst, section 8.5); the router
  trial leaves out shared nets, chip signals over the block, the MX and
  R180 orientations and chip timing, and jota_erb's clock pin
  `eth_tx_clk` reads 177.92 against the antenna limit of 200 in it, with
  20 µm chip stubs (run trial_r22, both fault targets caught);
  the bench runs its RESYNC
  part inside test=peer and cannot tell the quiet time after reset from
  an unsynchronized flow at the ports (runs/eco1_bench.rst); the trial
  power estimate overstates the
  combinational power by about 1.5 mW (runs/pd_power_estimate.rst).
- The seed sweeps (`make reset-random`, `make outage-seeds`, `make
  release-wait-check`) run outside CI and make signoff; on release 2.6's
  RTL (that of `b85e93d`) they passed at both layout levels with the scripts'
  default seeds (run sweeps26): reset 32 of 32 and 16 of 16, outage 48
  of 48 and 24 of 24 (the outage run carries the test of release 2.6's
  mend), release wait 24 of 24 and 12 of 12 runs agree.
  The worst in-order frame behind another flow's release there is
  2,263 ns at 7.5 ns (test=stress +seed=2).

## Repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file (rtl/files.f) |
| tb/, model/ | self-checking testbench (version 3 with the checks of releases 2.4 and 2.5) and reference model; the locked files hold the version-2 bench |
| tests/ | unit benches, reset and scan tests, the clock gates' proof against release 2.0 and the lockstep harness with the mends of releases 2.4 to 2.6 for release 2.0's copy (tests/proof/mends), mutant proof and patches, fault inputs for the own checks (the restored defects of releases 2.4 to 2.6 in tests/faults/bench), model counterexamples |
| murphi/ | protocol models |
| constraints/ | SDC by mode (func, shift), reading the grade's periods, and the flow's own |
| flow/ | the layout stages, one Tcl file a stage; flow/levels/ holds what differs between the two layouts, flow/grade.tcl the grade they aim at |
| scripts/ | own checks and views |
| tools/ | everything that names the synthesis, layout, simulation and equivalence tools |
| signoff/ | sign-off configurations of jota_erb, jota_erb_133 and jota_erb_compact with their mode vars, shared settings, each level's macros, locked limits, feed points of each layout, the idle-power configurations jota_erb_idle, jota_erb_133_idle and jota_erb_compact_idle, and the pending list (signoff/pending) |
| design.json, design_133.json, design_compact.json | design descriptions of the three levels (their core and fab periods; the derivative's define and macros) |
| spec/, doc/ | block specification, unit specifications, plan, integration notes, interface, design review, release note |
| runs/ | run table, run records, the sign-off record (runs/signoff.csv) |
