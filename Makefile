# ----------------------------------------------------------------------------
# Makefile  Build and checks of the jota_erb block
# ----------------------------------------------------------------------------

SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
include tools/tools.mk

# Layout level: jota_erb (release 2.1's layout, signed off at 120 and 133 MHz)
# or jota_erb_compact (the compact derivative). Each builds in build/LEVEL;
# flow/levels/LEVEL.tcl holds what differs between them. DESIGN is the
# RTL's top, which names the files in the level's folder.
LEVEL   ?= jota_erb
LEVEL_FILE := flow/levels/$(LEVEL).tcl
ifeq ($(wildcard $(LEVEL_FILE)),)
$(error no layout level $(LEVEL): $(LEVEL_FILE) is missing)
endif
level_setting = $(strip $(shell sed -n 's/^set ::$(1)[[:space:]]*{*\([^}]*\)}*$$/\1/p' $(LEVEL_FILE)))
AIM_LEVEL      := $(call level_setting,aim_level)
LAYOUT_LEVELS  := $(call level_setting,signoff_levels)
WINDOW_MASTER  := $(call level_setting,window_master)
LEVEL_NOTCH    := $(call level_setting,level_notch)
DESIGN  := jota_erb
BUILD   := build/$(LEVEL)
HASHES  := $(BUILD)/hashes
RTL     := rtl/files.f $(shell cat rtl/files.f 2>/dev/null)
SDC     := $(wildcard constraints/*.sdc)
COMMON  := flow/settings.tcl flow/grade.tcl $(LEVEL_FILE) signoff/$(AIM_LEVEL).toml tools/tools.mk $(SDC)
RTL_DEFINES    := $(call level_setting,rtl_defines)
export LEVEL WINDOW_MASTER RTL_DEFINES

.PHONY: all synth floorplan scan pdn place layout early check-floorplan picture power-sources \
        model bench release ci ci-verify ci-layout ci-place-checks spare-check-placed port-buffers equiv picture-routed \
        signoff signoff-level xcheck xcheck-rtl xcheck-netlist ci-verify-133 reset-random outage-seeds release-wait-check mutant5-equiv abstract-trial abstract-trial-fault \
        abstract-trial-fault-gate clean FORCE

all: backend

# ----------------------------------------------------------------------------
# Restart by content
# ----------------------------------------------------------------------------
# Each stage depends on a hash file that lists the sha256 of its inputs and
# the tool's version. The file is rewritten only when that list changes, so
# a stage reruns when the content of an input changes, not its date.

define hash_inputs
	@mkdir -p $(HASHES)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(HASHES)/synth.sha256: FORCE
	$(call hash_inputs,tools/synth.tcl $(COMMON) $(RTL),$(SYNTH_VERSION))
$(HASHES)/floorplan.sha256: $(BUILD)/synth/$(DESIGN).synth.v FORCE
	$(call hash_inputs,flow/floorplan.tcl $(COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/scan_swap.sha256: $(BUILD)/1_floorplan.odb FORCE
	$(call hash_inputs,flow/scan_swap.tcl $(COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/pdn.sha256: $(BUILD)/2_scan_swap.odb FORCE
	$(call hash_inputs,flow/pdn.tcl $(COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/place.sha256: $(BUILD)/3_pdn.odb FORCE
	$(call hash_inputs,flow/place.tcl flow/port_buffers.tcl flow/spares.tcl flow/clock_tree.tcl $(COMMON) $<,$(LAYOUT_VERSION) seed=$(PLACE_SEED))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/synth/$(DESIGN).synth.v: $(HASHES)/synth.sha256
	@mkdir -p $(BUILD)/logs
	$(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(BUILD)/logs/0_synth.log

$(BUILD)/1_floorplan.odb: $(HASHES)/floorplan.sha256
	$(LAYOUT_RUN) flow/floorplan.tcl 2>&1 | tee $(BUILD)/logs/1_floorplan.log

$(BUILD)/2_scan_swap.odb: $(HASHES)/scan_swap.sha256
	$(LAYOUT_RUN) flow/scan_swap.tcl 2>&1 | tee $(BUILD)/logs/2_scan_swap.log

$(BUILD)/3_pdn.odb: $(HASHES)/pdn.sha256
	$(LAYOUT_RUN) flow/pdn.tcl 2>&1 | tee $(BUILD)/logs/3_pdn.log

$(BUILD)/4_4_repair_timing.odb: $(HASHES)/place.sha256
	$(LAYOUT_RUN) flow/place.tcl 2>&1 | tee $(BUILD)/logs/4_place.log

synth:     $(BUILD)/synth/$(DESIGN).synth.v
floorplan: $(BUILD)/1_floorplan.odb
scan:      $(BUILD)/2_scan_swap.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_4_repair_timing.odb
layout:    place

# ----------------------------------------------------------------------------
# Checks and views
# ----------------------------------------------------------------------------

# Early sign-off on the stitched placement: the functional-mode bounds on the
# scan ports match paths only once the chains exist.
# Every sign-off level of the layout, one after the other: each run empties
# only its own folder.
early: scan_stitch
	status=0; for level in $(LAYOUT_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/5_scan_stitch.def -j $(CI_LIGHT_CORES) \
	        --out build/signoff-early-$$level || status=1; \
	done; exit $$status

check-floorplan: place
	CHECK_DB=$(BUILD)/4_4_repair_timing.odb $(LAYOUT_RUN) scripts/check_floorplan.tcl

# Pictures of jota_erb keep their names; another level's carry its name
FIGURE_PREFIX := $(if $(filter jota_erb,$(LEVEL)),,$(LEVEL)_)

picture: place
	@mkdir -p doc/figures
	STAGE_DEF=$(BUILD)/4_4_repair_timing.def PICTURE=doc/figures/$(FIGURE_PREFIX)placement.png PICTURE_WIDTH=1200 \
	    $(DRAW_RUN) scripts/layout_picture.tcl

picture-routed: final
	@mkdir -p doc/figures
	STAGE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=doc/figures/$(FIGURE_PREFIX)routed.png PICTURE_WIDTH=1200 \
	    $(DRAW_RUN) scripts/layout_picture.tcl
	STAGE_DEF=$(BUILD)/final/$(DESIGN).def PICTURE=doc/figures/$(FIGURE_PREFIX)routed_small.png PICTURE_WIDTH=400 \
	    $(DRAW_RUN) scripts/layout_picture.tcl

# Feed points of the level's grid, for its sign-off configuration
power-sources: pdn
	LAYOUT_DEF=$(BUILD)/3_pdn.def SOURCES_OUT=signoff/$(LEVEL).sources.toml $(DRAW_RUN) scripts/power_sources.tcl

model:
	$(MAKE) -f murphi/model.mk

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# Workload power of a stage's layout (STAGE=place, cts or final) at a core
# period (PERIOD=8.333 or 7.5 ns), from the RTL's activity in the bench's
# workload run. The bench build reruns when the content of the RTL, the
# bench or the kit's models changes; each period's activity follows it.
STAGE  ?= cts
PERIOD ?= 8.333
# jota_erb's activity stays in build/power; another level's in build/power-LEVEL
POWER_DIR   := build/power$(if $(filter jota_erb,$(LEVEL)),,-$(LEVEL))
POWER_BENCH := $(POWER_DIR)/bench
POWER_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/, \
    sg13g2_stdcell/verilog/sg13g2_udp.v sg13g2_stdcell/verilog/sg13g2_stdcell.v \
    $(foreach file,$(WINDOW_MASTER) RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_2P_core_behavioral_bm_bist_ideal RM_IHPSG13_1P_core_behavioral_bm_bist, \
        sg13g2_sram/verilog/$(file).v))
power_def.place := $(BUILD)/4_4_repair_timing.def
power_def.cts   := $(BUILD)/6_cts.def
power_def.final := $(BUILD)/final/$(DESIGN).def
POWER_DEF  ?= $(power_def.$(STAGE))
POWER_SPEF ?= $(BUILD)/final/$(DESIGN).typ.spef
POWER_REPORT ?= $(BUILD)/reports/power_estimate_$(STAGE)_$(PERIOD).rpt

$(HASHES)/power_bench.sha256: FORCE
	$(call hash_inputs,rtl/files.f $(shell cat rtl/files.f) tb/files.f tb/jota_erb_tb.sv model/erb_ref_pkg.sv \
	    scripts/power_trace.sv scripts/power_activity.sh $(POWER_MODELS),$(strip $(shell verilator --version) $(RTL_DEFINES)))

$(POWER_BENCH)/Vjota_erb_tb: $(HASHES)/power_bench.sha256
	scripts/power_activity.sh build $(POWER_BENCH)

$(POWER_DIR)/activity_%/activity.tsv: $(POWER_BENCH)/Vjota_erb_tb scripts/power_activity.py
	scripts/power_activity.sh run $* $(POWER_BENCH) $(POWER_DIR)/activity_$*

.PHONY: power-estimate
power-estimate: $(POWER_DIR)/activity_$(PERIOD)/activity.tsv
	@test -n "$(POWER_DEF)" || { echo "power-estimate: FAIL STAGE $(STAGE) is none of place, cts, final"; exit 1; }
	@mkdir -p $(dir $(POWER_REPORT))
	POWER_DB=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_STAGE=$(STAGE) POWER_ACTIVITY=$< \
	POWER_REPORT=$(POWER_REPORT) POWER_INSTANCES=$(POWER_REPORT:.rpt=.instances.tsv) \
	CORE_PERIOD_NS=$(PERIOD) FAB_PERIOD_NS=$$(python3 -c 'print(f"{2 * $(PERIOD):.3f}")') \
	    $(POWER_RUN) scripts/power_estimate.tcl 2>&1 | tee $(POWER_REPORT:.rpt=.log)

# The bench of each sign-off level of the layout at its grade's core period
bench:
	status=0; for level in $(LAYOUT_LEVELS); do \
	    $(SIGNOFF) run signoff/$$level.toml --only design,bench --out build/signoff-bench-$$level || status=1; \
	done; exit $$status

# Bench version 3 keeps every check of version 2: each check (a fail call of
# the bench, by its message) still stands and is still reached by the runs
# that reached it in release 2.2 (tests/bench_v2_checks.tsv, generated by
# the script's --dump from ee2112a). The table of every version-2 check and
# its place in version 3 is written to build/bench_inventory.rst. The fault
# case renames one check's message in a copy of the bench and must fail.
.PHONY: bench-inventory bench-inventory-fault bench-catches bench-catches-fault
bench-inventory:
	@mkdir -p build
	python3 scripts/bench_inventory.py --old-list tests/bench_v2_checks.tsv --new tb/jota_erb_tb.sv \
	    --rst build/bench_inventory.rst
bench-inventory-fault:
	@python3 scripts/bench_inventory.py --selftest
	@mkdir -p build/faults/bench_inventory
	@sed 's/bench: peer flow %0d has no frame %0d/bench: peer flow %0d lacks frame %0d/' tb/jota_erb_tb.sv \
	    > build/faults/bench_inventory/jota_erb_tb.sv
	@$(EXPECT_FAIL) bench_inventory renamed_check build/faults/bench_inventory/inventory.log \
	    'has no frame %0d": 1 calls in version 2, 0 now' \
	    python3 scripts/bench_inventory.py --new build/faults/bench_inventory/jota_erb_tb.sv

# Each new check of bench version 3 on the bad input it aims at (the
# sign-off's survivors' patches in tests/mutants, the interrupt faults in
# tests/faults/bench), and the runs on the RTL as it is
# (tests/mutants/bench_catches.txt); the fault case adds the RTL as a case
# that must be caught, which must fail
bench-catches:
	tests/mutants/bench_catches.sh
bench-catches-fault:
	@$(EXPECT_FAIL) bench_catches rtl_as_mutant build/bench_catches_fault.log \
	    'NOT AS EXPECTED .want caught' tests/mutants/bench_catches.sh --fault

# Minimum-length resets from random start states, one port clock held
# through each (outside CI)
reset-random:
	tests/reset/run.sh

# The outage run with OUTAGE_SEEDS (1 to 24 by default) as the bench's seed
# (outside CI)
outage-seeds:
	tests/outage/run.sh

# Spare cells fixed at their places, tied, and within reach of every
# register (doc/plan.rst, section 8)
spare-check-placed: place
	DESIGN_DB=$(BUILD)/4_4_repair_timing.odb $(LAYOUT_RUN) scripts/spare_check.tcl 2>&1 | tee $(BUILD)/logs/spare_check_placed.log

# The bench's release-wait count against the receive parser's decisions,
# on the sign-off runs and LATENCY_SEEDS more seeds (outside CI)
release-wait-check:
	tests/latency/check.sh

ci-place-checks: place
	for mode in func shift; do \
	    CHECK_MODE=$$mode CHECK_DB=$(BUILD)/4_4_repair_timing.odb $(LAYOUT_RUN) scripts/ci_place_checks.tcl; \
	done
	CHECK_DB=$(BUILD)/4_4_repair_timing.odb $(LAYOUT_RUN) scripts/port_buffers_check.tcl

# Every data pin held to its buffer at the pin on the final layout, with
# the port nets' capacitance from the slow-corner SPEF
port-buffers: final
	CHECK_DB=$(FINAL)/$(DESIGN).odb CHECK_SPEF=$(FINAL)/$(DESIGN).slow.spef \
	    $(LAYOUT_RUN) scripts/port_buffers_check.tcl 2>&1 | tee $(BUILD)/logs/port_buffers.log

# Equivalence of the placed netlist against the RTL
$(BUILD)/placed/$(DESIGN).placed.v: $(BUILD)/4_4_repair_timing.odb scripts/write_netlist.tcl
	@mkdir -p $(BUILD)/placed
	cp -r $(BUILD)/synth/stages $(BUILD)/placed/
	NETLIST_DB=$< NETLIST_OUT=$@ $(LAYOUT_RUN) scripts/write_netlist.tcl

equiv: $(BUILD)/placed/$(DESIGN).placed.v
	EQUIV_WORK=equiv-$(LEVEL) tools/equiv.sh $<

# Equivalence proof for sign-off mutant 5 (clock-gate edge of one FIFO entry)
mutant5-equiv:
	tests/mutants/mutant5_equiv.sh

# Equivalence proof for sign-off mutant 10 of jota_erb_compact (bank 0 of
# the 1024x32 ring reads at every read)
.PHONY: mutant10-equiv
mutant10-equiv:
	tests/mutants/mutant10_equiv.sh

# Unit test of flow-table commits under traffic, which must pass on the RTL
# and catch sign-off mutant 100 at both grades' core periods (outside CI)
.PHONY: mutant100-unit
mutant100-unit:
	tests/mutants/mutant100_unit.sh

# Unit tests of the ACK queue and the reorder slot checks, which must pass
# on the RTL and catch sign-off mutants 2, 3, 29 and 105 of release 2.1
# at both grades' core periods (90 mutated a term that release 2.4's drain
# no longer has); in make signoff
.PHONY: survivors21-unit
survivors21-unit:
	tests/mutants/survivors21_unit.sh

# The ring memory's two organizations (four 512x32 banks, and two 1024x32
# with the define ERB_RING_1024): the unit test over all 2,048 addresses
# and the lockstep under the locked testbench at 8.333 ns, each with its
# fault case, a copy of the RTL whose 1024x32 organization selects the
# macro on address bit 9 (outside CI)
RING_FAULT_RTL := build/ring_faults/wrong_select_rtl

.PHONY: ring-unit ring-unit-fault lockstep-compact lockstep-compact-fault ring-fault-copy survivors22-unit
ring-unit:
	tests/unit/ring/run.sh

lockstep-compact:
	LOCKSTEP_MODE=compact tests/lockstep/run.sh

ring-fault-copy:
	tests/unit/ring/wrong_select.sh rtl $(RING_FAULT_RTL)

ring-unit-fault: ring-fault-copy
	@$(EXPECT_FAIL) ring_unit wrong_select build/ring_faults/ring_unit.log 'RING DIFFERENCE [1-9]' \
	    env RING_RTL=$(RING_FAULT_RTL) RING_WORK=build/ring_faults/ring_unit tests/unit/ring/run.sh

# Unit tests that catch the mutants the locked bench leaves at the compact
# derivative (run so_compact_verify): mutant 10 by the ring memory unit
# test, mutant 5 by its proof, the rest by release 2.1's tests (outside CI)
survivors22-unit:
	tests/mutants/survivors22_unit.sh

lockstep-compact-fault: ring-fault-copy
	@$(EXPECT_FAIL) lockstep_compact wrong_select build/ring_faults/lockstep_compact.log \
	    'FAIL (LOCKSTEP DIFFERENCE|bench)' \
	    env LOCKSTEP_MODE=compact LOCKSTEP_RTL=$(RING_FAULT_RTL) LOCKSTEP_WORK=build/ring_faults/lockstep_compact \
	    tests/lockstep/run.sh

# Clock gates of release 2.1 against release 2.0 (c583a53): the proof of
# every changed unit with each gate read as a load enable, and its fault
# cases (outside CI). GATE_FAULT_* name the gate enable that the fault
# cases leave short of its last term, and the unit that must then fail.
GATE_PROOF_RTL    ?= rtl
GATE_FAULT_FILE   ?= erb_rxparse.sv
GATE_FAULT_ENABLE ?= (table_rvalid & (owner_stage2_q == OWNER_HEADER)) | (engine_write_request & rmw_open_q)
GATE_FAULT_UNIT   ?= u_rxparse

.PHONY: gate-proof lockstep lockstep-fault
gate-proof:
	@start=$$(date +%s); status=0; \
	PROOF_RTL=$(GATE_PROOF_RTL) tests/proof/run.sh || status=1; \
	tests/proof/selftest.sh $(GATE_PROOF_RTL) $(GATE_FAULT_FILE) '$(GATE_FAULT_ENABLE)' $(GATE_FAULT_UNIT) || status=1; \
	echo "gate-proof: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# Both releases side by side under the locked testbench, every run of its
# list at 8.333 ns and 7.5 ns, every output compared in every cycle
lockstep:
	LOCKSTEP_RTL=$(GATE_PROOF_RTL) tests/lockstep/run.sh

# The lockstep on an unreadable commit and on the enable left short, each
# expected to fail
lockstep-fault:
	@start=$$(date +%s); status=0; \
	tests/lockstep/selftest.sh $(GATE_PROOF_RTL) $(GATE_FAULT_FILE) '$(GATE_FAULT_ENABLE)' || status=1; \
	echo "lockstep-fault: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# The abstract under the router: two copies in a test top, every signal pin
# routed to a port, the chip's TopMetal2 straps (outside CI).
# ABSTRACT_TRIAL_LEF names another abstract, ABSTRACT_TRIAL_NAME the run and
# its folder under build/abstract_trial.
ABSTRACT_TRIAL_LEF  ?= $(BUILD)/final/$(DESIGN).lef
ABSTRACT_TRIAL_NAME ?= trial

abstract-trial:
	LAYOUT_RUN="$(LAYOUT_RUN)" TRIAL_NOTCH="$(LEVEL_NOTCH)" tests/abstract_trial/run.sh $(ABSTRACT_TRIAL_LEF) $(ABSTRACT_TRIAL_NAME)

# The same trial on the abstract with eth_tx_tvalid under an obstruction:
# it must fail at that pin.
abstract-trial-fault:
	@mkdir -p build/abstract_trial
	python3 tests/abstract_trial/bury_pin.py $(ABSTRACT_TRIAL_LEF) \
	    build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_buried.lef eth_tx_tvalid
	@tests/faults/expect_fail.sh abstract_trial pin_buried build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_buried.log \
	    'link[01]_eth_tx_tvalid' \
	    env LAYOUT_RUN="$(LAYOUT_RUN)" TRIAL_NOTCH="$(LEVEL_NOTCH)" tests/abstract_trial/run.sh \
	    build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_buried.lef $(ABSTRACT_TRIAL_NAME)_buried

# The abstract written with one gate area for all layers on the pins whose
# gates join above the pin's layer, as the generator did before: the trial
# must fail on antennas. ABSTRACT_TRIAL_DEF names the routed DEF, beside its
# raw abstract.
ABSTRACT_TRIAL_DEF ?= $(BUILD)/final/$(DESIGN).def

abstract-trial-fault-gate:
	@mkdir -p build/abstract_trial
	$(PYTHON_EXE) tests/abstract_trial/single_gate.py $(ABSTRACT_TRIAL_DEF:.def=.raw.lef) $(ABSTRACT_TRIAL_DEF) \
	    $(TECH_LEF) build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_single_gate.lef $(CELL_LEFS)
	@tests/faults/expect_fail.sh abstract_trial single_gate build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_single_gate.log \
	    'FAIL [0-9]+ antenna violations' \
	    env LAYOUT_RUN="$(LAYOUT_RUN)" TRIAL_NOTCH="$(LEVEL_NOTCH)" tests/abstract_trial/run.sh \
	    build/abstract_trial/$(ABSTRACT_TRIAL_NAME)_single_gate.lef $(ABSTRACT_TRIAL_NAME)_single_gate

# Four-state run after reset, on the RTL and on the level's final netlist
xcheck: final xcheck-rtl xcheck-netlist

xcheck-rtl:
	tools/xcheck.sh rtl

xcheck-netlist: final
	tools/xcheck.sh $(BUILD)/final/$(DESIGN).v

# Whole sign-off of release 2.2: both layouts to GDS side by side (jota_erb,
# which serves the grades jota_erb and jota_erb_133, and jota_erb_compact),
# each with its own checks and self tests, then the sign-off runs of the
# three levels side by side on SIGNOFF_LEVEL_CORES cores each, which write
# their figures to runs/signoff.csv. jota_erb and jota_erb_133 judge the
# same netlist, DEF and GDS. A failing build stops the target; a failing
# check or sign-off run fails it once every level has run.
SIGNOFF_FLAGS ?= --record
SIGNOFF_CORES ?= 12
SIGNOFF_LEVEL_CORES ?= 5
LAYOUTS := jota_erb jota_erb_compact
LEVELS  := jota_erb jota_erb_133 jota_erb_compact

# The proofs read the RTL alone: they run beside the layouts from the start
# (jota_erb's and the ring memory's in two streams) and are waited for at
# the end. The self tests and the power estimates run beside the sign-off
# runs, which start once both layouts and their own checks are done.
signoff:
	@start=$$(date +%s); status=0; mkdir -p build; \
	$(MAKE) --no-print-directory signoff-proofs > build/signoff-proofs.log 2>&1 & proofs=$$!; \
	$(MAKE) --no-print-directory signoff-proofs-compact > build/signoff-proofs-compact.log 2>&1 & proofs_compact=$$!; \
	$(MAKE) -j2 $(LAYOUTS:%=backend-%); \
	for layout in $(LAYOUTS); do \
	    $(MAKE) LEVEL=$$layout backend-checks || status=1; \
	    $(MAKE) LEVEL=$$layout xcheck-netlist || status=1; \
	done; \
	$(MAKE) xcheck-rtl || status=1; \
	$(MAKE) LEVEL=jota_erb_compact xcheck-rtl || status=1; \
	$(MAKE) -j3 signoff-levels SIGNOFF_CORES=$(SIGNOFF_LEVEL_CORES) > build/signoff-levels.log 2>&1 & levels=$$!; \
	$(MAKE) selftest-routed || status=1; \
	$(MAKE) LEVEL=jota_erb_compact selftest-compact || status=1; \
	$(MAKE) signoff-power-estimates || status=1; \
	wait $$proofs || { echo "signoff: the proofs failed, see build/signoff-proofs.log"; status=1; }; \
	tail -n 3 build/signoff-proofs.log; \
	wait $$proofs_compact || { echo "signoff: the ring memory's proofs failed, see build/signoff-proofs-compact.log"; status=1; }; \
	tail -n 3 build/signoff-proofs-compact.log; \
	wait $$levels || status=1; \
	grep -h "^SIGNOFF" $(LEVELS:%=build/signoff-%.log) || status=1; \
	echo "signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo 'every check and run passed, or stands open on signoff/pending (see the SIGNOFF lines)' || echo FAIL)"; \
	exit $$status

# Each layout to GDS with its views, in its own folder
.PHONY: $(LAYOUTS:%=backend-%)
$(LAYOUTS:%=backend-%): backend-%:
	$(MAKE) LEVEL=$* backend

# The clock gates' proofs against release 2.0 and the lockstep runs at both
# grades, with their fault cases, the unit tests that catch the mutants
# the locked bench leaves, and the ring memory's two organizations against
# each other (unit test and lockstep, with their fault cases); make
# signoff runs them beside the layouts, since they read the RTL alone
.PHONY: signoff-proofs signoff-power-estimates
signoff-proofs:
	@status=0; \
	$(MAKE) --no-print-directory gate-proof || status=1; \
	$(MAKE) --no-print-directory lockstep || status=1; \
	$(MAKE) --no-print-directory lockstep-fault || status=1; \
	$(MAKE) --no-print-directory survivors21-unit || status=1; \
	$(MAKE) --no-print-directory mutant100-unit || status=1; \
	$(MAKE) --no-print-directory bench-inventory || status=1; \
	$(MAKE) --no-print-directory bench-inventory-fault || status=1; \
	$(MAKE) --no-print-directory bench-catches || status=1; \
	$(MAKE) --no-print-directory bench-catches-fault || status=1; \
	echo "signoff-proofs: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

.PHONY: signoff-proofs-compact
signoff-proofs-compact:
	@status=0; \
	$(MAKE) --no-print-directory ring-unit || status=1; \
	$(MAKE) --no-print-directory ring-unit-fault || status=1; \
	$(MAKE) --no-print-directory lockstep-compact || status=1; \
	$(MAKE) --no-print-directory lockstep-compact-fault || status=1; \
	$(MAKE) --no-print-directory survivors22-unit || status=1; \
	$(MAKE) --no-print-directory mutant10-equiv || status=1; \
	echo "signoff-proofs-compact: $$([ $$status -eq 0 ] && echo pass || echo FAIL)"; \
	exit $$status

# The flow's own workload power estimate of jota_erb's tree stage at both
# grades (each trial's figure, here on the release layout), and its fault
# cases
signoff-power-estimates:
	@status=0; \
	$(MAKE) --no-print-directory power-estimate STAGE=cts PERIOD=8.333 || status=1; \
	$(MAKE) --no-print-directory power-estimate STAGE=cts PERIOD=7.5 || status=1; \
	$(MAKE) --no-print-directory selftest-power || status=1; \
	exit $$status

.PHONY: signoff-levels $(LEVELS:%=signoff-%) $(LEVELS:%=signoff-release-%) $(LEVELS:%=ci-verify-%)
signoff-levels: $(LEVELS:%=signoff-%)
$(LEVELS:%=signoff-%): signoff-%:
	$(MAKE) signoff-level SIGNOFF_CONFIG=$* SIGNOFF_RUN=signoff-$*

# One level's sign-off run and its excerpt, which is written for a failed
# run too
signoff-level:
	@test -n "$(SIGNOFF_CONFIG)" -a -n "$(SIGNOFF_RUN)"
	@status=0; \
	$(SIGNOFF) run signoff/$(SIGNOFF_CONFIG).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/$(SIGNOFF_RUN) \
	    2>&1 | tee build/$(SIGNOFF_RUN).log || status=1; \
	scripts/signoff_excerpt.py build/$(SIGNOFF_RUN) build/$(SIGNOFF_RUN).log $(SIGNOFF_RUN) \
	    "$$(git rev-parse --short HEAD)" > build/$(SIGNOFF_RUN).excerpt.rst || status=1; \
	exit $$status

# Release bars of the three levels on the build of make signoff, side by
# side: the sign-off command compares the figures with the record that make
# signoff wrote.
release:
	$(MAKE) -j3 $(LEVELS:%=signoff-release-%)

$(LEVELS:%=signoff-release-%): signoff-release-%:
	$(SIGNOFF) run signoff/$*.toml --release -j $(SIGNOFF_LEVEL_CORES) --out build/signoff-release-$* \
	    2>&1 | tee build/signoff-release-$*.log

# Continuous integration, every job side by side:
# - jota_erb: lock, design, bench, coverage and mutants through sign-off;
# - jota_erb_133: design and bench at 7.5 ns (its RTL is jota_erb's, so
#   its coverage and mutants run in make signoff only);
# - jota_erb_compact: design, bench, coverage and mutants (its RTL differs
#   in the ring memory), and the ring memory's unit test;
# - each layout through placement with its placed checks, the floorplan
#   check, equivalence, chains and early sign-off; jota_erb's placed self
#   tests;
# - the clock gates' proof against release 2.0 and the lockstep runs.
# Checks that read only jota_erb's RTL (gate proof, lockstep, placed self
# tests) run once. The two mutant runs bound the wall time: they take
# CI_CORES cores each, the lighter sign-off runs CI_LIGHT_CORES.
CI_CORES ?= 6
CI_LIGHT_CORES ?= 3

ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j8 ci-verify-jota_erb ci-verify-jota_erb_133 ci-verify-jota_erb_compact \
	    ci-layout-jota_erb ci-layout-jota_erb_compact gate-proof lockstep ring-unit \
	    bench-inventory bench-inventory-fault; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	exit $$status

ci-verify-jota_erb ci-verify-jota_erb_compact: ci-verify-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out build/signoff-ci-$*
ci-verify-jota_erb_133:
	$(SIGNOFF) run signoff/jota_erb_133.toml --only lock,design,bench -j $(CI_LIGHT_CORES) --out build/signoff-ci-jota_erb_133

.PHONY: ci-layout-jota_erb ci-layout-jota_erb_compact
ci-layout-jota_erb:
	$(MAKE) LEVEL=jota_erb ci-layout
	$(MAKE) LEVEL=jota_erb selftest-place
	$(MAKE) power-groups-selftest
ci-layout-jota_erb_compact:
	$(MAKE) LEVEL=jota_erb_compact ci-layout
	$(MAKE) LEVEL=jota_erb_compact selftest-floorplan-notch_short

ci-layout:
	$(MAKE) place
	$(MAKE) ci-place-checks
	$(MAKE) spare-check-placed
	$(MAKE) check-floorplan
	$(MAKE) equiv
	$(MAKE) chain-report-stitched
	$(MAKE) early

# The 12 chains on the stitched placement: lengths within 10%, lockup
# latches at every passage between trees
.PHONY: chain-report-stitched
chain-report-stitched: scan_stitch
	DESIGN_DB=$(BUILD)/5_scan_stitch.odb $(LAYOUT_RUN) scripts/chain_report.tcl \
	    2>&1 | tee $(BUILD)/logs/chain_report_stitched.log

# ----------------------------------------------------------------------------
# Power by register group
# ----------------------------------------------------------------------------
# RUN is a sign-off run folder (report.json, power/, activity/, layout/). The
# tables go to build/power_groups/<run folder's name>; GOAL_MW adds the count
# of closed flops that the goal needs, RUN_NAME names the run in the tables.
POWER_GROUPS_OUT = build/power_groups/$(notdir $(abspath $(RUN)))
POWER_FAULTS     := activity_line_garbled flop_without_activity instances_line_short netlist_missing
pattern.activity_line_garbled := activity.tcl:[0-9]+: unparsed line
pattern.flop_without_activity := no activity for pin u_queue
pattern.instances_line_short  := instances.tsv:[0-9]+: unparsed line
pattern.netlist_missing       := final.v: missing

.PHONY: power-groups power-groups-selftest power-idle idle-window
power-groups:
	@test -n "$(RUN)" || { echo "power-groups: FAIL give RUN=<sign-off run folder>"; exit 1; }
	python3 scripts/power_groups.py $(RUN) $(POWER_GROUPS_OUT) --candidates runs/power_candidates.txt \
	    $(if $(GOAL_MW),--goal-mw $(GOAL_MW)) $(if $(RUN_NAME),--run $(RUN_NAME))

# The cut-down run passes; each copy with one bad line or file fails
power-groups-selftest:
	@status=0; \
	python3 scripts/power_groups.py tests/cases/power_groups build/faults/power_groups/good > /dev/null \
	    && echo "SELFTEST power_groups good: passed" || { echo "SELFTEST power_groups good: FAIL"; status=1; }; \
	for case in $(POWER_FAULTS); do \
	    tests/faults/power_groups_fault.sh $$case build/faults/power_groups/$$case; \
	    $(EXPECT_FAIL) power_groups $$case build/faults/power_groups/$$case.log "$(pattern.$$case)" \
	        python3 scripts/power_groups.py build/faults/power_groups/$$case build/faults/power_groups/$$case/out \
	        || status=1; \
	done; exit $$status

# Idle power: the power check alone over the quiet window of the workload
# run that signoff/IDLE_LEVEL_idle.toml names; idle-window finds such windows
# on the sign-off level's RTL at its core period (MODELS is a sign-off run's
# design/models.sv of that level). IDLE_LEVEL is a sign-off level, LEVEL's
# first by default: jota_erb, jota_erb_133 or jota_erb_compact.
IDLE_LEVEL  ?= $(firstword $(LAYOUT_LEVELS))
IDLE_SUFFIX := $(if $(filter jota_erb,$(IDLE_LEVEL)),,-$(IDLE_LEVEL))
IDLE_DESIGN_JSON = $(or $(shell sed -n 's/^design[[:space:]]*=[[:space:]]*"\([^"]*\)".*$$/\1/p' signoff/$(IDLE_LEVEL).toml),design.json)
IDLE_PERIOD = $(shell python3 -c 'import json,sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' $(IDLE_DESIGN_JSON))
power-idle:
	@test -f signoff/$(IDLE_LEVEL)_idle.toml || { echo "power-idle: FAIL no idle configuration signoff/$(IDLE_LEVEL)_idle.toml"; exit 1; }
	set -o pipefail; $(SIGNOFF) run signoff/$(IDLE_LEVEL)_idle.toml --only power -j 4 --out build/signoff-idle$(IDLE_SUFFIX) 2>&1 \
	    | tee build/signoff-idle$(IDLE_SUFFIX).log
	$(MAKE) power-groups RUN=build/signoff-idle$(IDLE_SUFFIX)

idle-window:
	@test -n "$(MODELS)" || { echo "idle-window: FAIL give MODELS=<sign-off run>/design/models.sv"; exit 1; }
	DESIGN_JSON=$(IDLE_DESIGN_JSON) scripts/idle_window.sh . $(MODELS) build/idle_window$(IDLE_SUFFIX) \
	    +test=workload +period_ns=$(IDLE_PERIOD)

# The derivative's views under its own cell name (jota_erb_compact), for a
# chip that reads both layouts: every view renamed and checked against its
# source, then read by the layout tool (outside CI and make signoff; the
# views must exist). RENAME_FINAL names another final folder.
RENAME_FINAL ?= $(FINAL)
RENAME_OUT   ?= $(RENAME_FINAL)/renamed
views-renamed:
	@test "$(LEVEL)" != jota_erb || { echo "views-renamed: FAIL jota_erb's views carry its own name already"; exit 1; }
	$(PYTHON_EXE) scripts/rename_views.py $(RENAME_FINAL) $(DESIGN) $(LEVEL) $(RENAME_OUT)
	RENAMED_DIR=$(RENAME_OUT) RENAMED_CELL=$(LEVEL) $(LAYOUT_RUN) scripts/read_renamed_views.tcl 2>&1 \
	    | tee $(RENAME_OUT)/read.log | grep '^read renamed views'
	@grep -q '^read renamed views: pass' $(RENAME_OUT)/read.log

# Its fault cases: a Liberty view that keeps the old cell name and a GDS
# shape moved, which the rename check must fail, and a renamed set whose
# Liberty cell is set back, which the read must fail
RENAME_FAULTS := build/faults/rename_views
views-renamed-fault: views-renamed
	@status=0; \
	for case in lib_cell_kept gds_shape_moved; do \
	    tests/faults/expect_fail.sh rename_views $$case $(RENAME_FAULTS)/$$case.log \
	        'rename views: FAIL .*(0 lines renamed by .*cell|shapes or instances differ)' \
	        $(PYTHON_EXE) scripts/rename_views.py $(RENAME_FINAL) $(DESIGN) $(LEVEL) $(RENAME_FAULTS)/$$case --fault $$case \
	        || status=1; \
	done; \
	rm -rf $(RENAME_FAULTS)/read_lib_cell_kept; cp -r $(RENAME_OUT) $(RENAME_FAULTS)/read_lib_cell_kept; \
	sed -i 's/^  cell ("$(LEVEL)") {$$/  cell ("$(DESIGN)") {/' $(RENAME_FAULTS)/read_lib_cell_kept/$(LEVEL).func.typ.lib; \
	tests/faults/expect_fail.sh read_renamed_views lib_cell_kept $(RENAME_FAULTS)/read_lib_cell_kept.log \
	    'read renamed views: FAIL no cell $(LEVEL) in library' \
	    env RENAMED_DIR=$(RENAME_FAULTS)/read_lib_cell_kept RENAMED_CELL=$(LEVEL) $(LAYOUT_RUN) scripts/read_renamed_views.tcl \
	    || status=1; \
	exit $$status

# The kit's density rules on the level's final GDS, reported and not judged:
# the block leaves fill to the chip (outside CI and make signoff; about 35
# minutes a layout). density-report-fault reads make signoff's run, which
# left the density rules out, and must fail.
density-report:
	scripts/density_report.sh $(firstword $(LAYOUT_LEVELS)) $(EXTRA_DRC_CORES)

density-report-fault:
	@tests/faults/expect_fail.sh density_report no_density build/faults/density_report.log 'left the density rules out' \
	    scripts/density_report.sh --report build/signoff-$(firstword $(LAYOUT_LEVELS))

# The kit's extra DRC rules on the level's final GDS, the drc check alone on
# a generated copy of the configuration (outside CI and make signoff; about
# 50 minutes a layout on 7 cores)
EXTRA_DRC_CORES ?= 7
extra-drc:
	scripts/extra_drc.sh $(firstword $(LAYOUT_LEVELS)) $(EXTRA_DRC_CORES)

# The judgment on a run that left the extra rules out: it must fail
extra-drc-fault:
	@tests/faults/expect_fail.sh extra_drc main_deck_only build/faults/extra_drc.log 'left the extra rules out' \
	    scripts/extra_drc.sh --judge build/signoff-$(firstword $(LAYOUT_LEVELS))

clean:
	rm -rf $(BUILD)

FORCE:
include flow/backend.mk
include tests/faults/selftest.mk
