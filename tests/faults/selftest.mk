# ----------------------------------------------------------------------------
# selftest.mk  Own checks run on bad inputs, each expected to fail
# ----------------------------------------------------------------------------

# Each layout level's cases in a folder of their own
FAULTS       := build/faults/$(LEVEL)
FAULT_PLACE  := $(FAULTS)/place
FAULT_ROUTED := $(FAULTS)/routed
FAULT_RTL    := $(FAULTS)/latency
PLACED_DB    := $(BUILD)/4_4_repair_timing.odb
FINAL_DB     := $(BUILD)/final/$(DESIGN).odb
EXPECT_FAIL  := tests/faults/expect_fail.sh
EXPECT_REPORT := tests/faults/expect_report.sh
KIT_REF      := $(PDK_ROOT)/ihp-sg13g2/libs.ref

# Four processors for the simulator builds, whose job counts are fixed
FAULT_CPUS    = $(shell python3 -c 'import os; print(",".join(str(c) for c in sorted(os.sched_getaffinity(0))[:4]))')

# Cases by check
FLOORPLAN_CASES := macro_rotated pin_moved notch_short
CI_DB_CASES     := macro_unfixed supply_open spare_clock_open
PORT_CASES      := port_buffer_moved
CI_SDC_CASES    := name_unmatched output_unconstrained
SPARE_CASES     := spare_moved spare_cluster_removed
CLOCK_CASES     := fab_clk_tree_weakened
HOLD_CASES      := hold_share_over
CHAIN_CASES     := chain_link_skipped lockup_removed
FLUSH_CASES     := chain_link_skipped
PLACED_FAULTS   := $(FLOORPLAN_CASES) $(CI_DB_CASES) $(PORT_CASES) $(SPARE_CASES)
ROUTED_FAULTS   := $(sort $(CLOCK_CASES) $(HOLD_CASES) $(CHAIN_CASES) $(FLUSH_CASES))
# The far read-port feed leaves the 512x32's read path at 7.5 ns above 0 at
# global route (+0.026 ns), so the route stage's read slack case runs where
# the level's two-port macro is the 1024x32 (runs/pd_read_slack.rst)
ROUTE_READ_CASES := $(if $(filter RM_IHPSG13_2P_1024x32_c2_bm_bist,$(WINDOW_MASTER)),selftest-route-far_feed)

PLACE_CASES  := $(FLOORPLAN_CASES:%=selftest-floorplan-%) $(CI_DB_CASES:%=selftest-ci-%) \
                $(PORT_CASES:%=selftest-port-%) $(SPARE_CASES:%=selftest-spares-%) \
                $(CI_SDC_CASES:%=selftest-ci-%) selftest-latency-cut_through_slowed
ROUTED_CASES := $(CLOCK_CASES:%=selftest-clock-%) $(HOLD_CASES:%=selftest-hold-%) \
                $(CHAIN_CASES:%=selftest-chain-%) $(FLUSH_CASES:%=selftest-flush-%) selftest-tree-feeds_off \
                selftest-tree-far_feed $(ROUTE_READ_CASES) \
                selftest-xcheck-output_floating selftest-view-setup_arc_shifted \
                selftest-abstract-pin_off_edge selftest-abstract-gate_unreached \
                selftest-gds_labels-pin_unlabelled \
                selftest-view_sdc-driver_unmatched selftest-sdc_grades-crossing_bound_typed
CASES.place  := $(PLACE_CASES)
CASES.routed := $(ROUTED_CASES)

.PHONY: selftest-place selftest-routed $(PLACE_CASES) $(ROUTED_CASES)

# What each check must say about its fault
pattern.macro_rotated        := is not rotated
pattern.pin_moved            := is not on its edge
pattern.notch_short          := FAIL  notch [0-9.]+ x 1295\.54 um holds the PCS slot
pattern.macro_unfixed        := is not fixed
pattern.port_buffer_moved    := port_buf_ahb_hwdata_9 lies .* um from the pin
pattern.supply_open          := supply pin .* is unconnected
pattern.name_unmatched       := FAIL constraints: .*not found
pattern.output_unconstrained := FAIL check_setup: .*unconstrained endpoint
pattern.spare_clock_open     := FAIL check_setup: 1 unclocked register/latch pins besides tied spare flops
pattern.spare_moved          := spare spare_[0-9]+_flop_0 is not at its place
pattern.spare_cluster_removed := farther than [0-9.]+ um
pattern.fab_clk_tree_weakened := FAIL .*(fab_clk: (skew|insertion)|fab_clk mean insertion)
pattern.hold_share_over      := ^hold buffers: FAIL share [0-9.]+% over 8.0%
pattern.feeds_off            := read-port clock advance under 0.2
pattern.tree_far_feed        := Error: cts.tcl, [0-9]+ read slack under 0\.10 ns: .*u_reorder_ram\.u_bank[01]\.u_macro
pattern.route_far_feed       := Error: route.tcl, .*read slack under 0 ns: .*u_reorder_ram\.u_bank[01]\.u_macro
pattern.chain_link_skipped   := scan loads after
pattern.lockup_removed       := without a lockup latch
pattern.flush                := shifts through .*FAIL
pattern.latency              := Assertion failed .*cut_latency_bound
pattern.output_floating      := XCHECK unknown control output .*irq z
pattern.pin_off_edge         := abstract: FAIL pin eth_tx_tvalid is on no edge of the plan
pattern.gate_unreached       := abstract: FAIL port core_clk: clkbuf_0_core_clk/A is on the net but not reached from the pin
pattern.pin_unlabelled       := gds labels: FAIL pin irq_renamed has no label
pattern.driver_unmatched     := view_sdc: FAIL no set_driving_cell line on the clock ports
pattern.setup_arc_shifted    := FAIL (pins|drivers) func_typ: view optimistic by 30\.[0-9] ps at eth_rx_tdata\[0\] setup
pattern.crossing_bound_typed := FAIL $(DESIGN)_133 func .*set_max_delay from core_clk to eth_tx_clk is 8\.333 ns, the smaller period of the pair is 7\.5 ns

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
# Every case runs, and the target fails if one of them was missed.

selftest-place selftest-routed: selftest-%:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(CASES.$*) || status=1; \
	echo "selftest-$*: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# ----------------------------------------------------------------------------
# Placed database
# ----------------------------------------------------------------------------

# The cases take the databases present in the build and never rebuild a stage.
require = test -f $(1) || { echo "SELFTEST $(2): MISSED (no $(1))"; exit 1; }

# Database faults
$(PLACED_FAULTS:%=$(FAULT_PLACE)/%.build): $(FAULT_PLACE)/%.build: FORCE
	@$(call require,$(PLACED_DB),$*)
	@mkdir -p $(FAULT_PLACE)/$*
	@FAULT_IN=$(PLACED_DB) FAULT_OUT=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) FAULT_KIND=$* \
	    $(LAYOUT_RUN) tests/faults/placed_fault.tcl > $(FAULT_PLACE)/$*/fault.log 2>&1 \
	    || { echo "SELFTEST $*: MISSED (bad input not built, see $(FAULT_PLACE)/$*/fault.log)"; exit 1; }

$(FLOORPLAN_CASES:%=selftest-floorplan-%): selftest-floorplan-%: $(FAULT_PLACE)/%.build
	@$(EXPECT_FAIL) check_floorplan $* $(FAULT_PLACE)/$*/check.log '$(pattern.$*)' \
	    env CHECK_DB=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) $(LAYOUT_RUN) scripts/check_floorplan.tcl

$(CI_DB_CASES:%=selftest-ci-%): selftest-ci-%: $(FAULT_PLACE)/%.build
	@$(EXPECT_FAIL) ci_place_checks $* $(FAULT_PLACE)/$*/check.log '$(pattern.$*)' \
	    env CHECK_MODE=func CHECK_DB=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) $(LAYOUT_RUN) scripts/ci_place_checks.tcl

$(PORT_CASES:%=selftest-port-%): selftest-port-%: $(FAULT_PLACE)/%.build
	@$(EXPECT_FAIL) port_buffers $* $(FAULT_PLACE)/$*/check.log '$(pattern.$*)' \
	    env CHECK_DB=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) $(LAYOUT_RUN) scripts/port_buffers_check.tcl

# Spare faults, against the good build's place list
$(SPARE_CASES:%=selftest-spares-%): selftest-spares-%: $(FAULT_PLACE)/%.build
	@$(EXPECT_FAIL) spare_check $* $(FAULT_PLACE)/$*/check.log '$(pattern.$*)' \
	    env DESIGN_DB=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) $(LAYOUT_RUN) scripts/spare_check.tcl

# Constraint faults, on a copy of the good database: the check writes its
# logs beside the database it reads.
$(CI_SDC_CASES:%=selftest-ci-%): selftest-ci-%:
	@$(call require,$(PLACED_DB),$*)
	@mkdir -p $(FAULT_PLACE)/$*
	@cp $(PLACED_DB) $(FAULT_PLACE)/$*/
	@tests/faults/sdc_fault.sh $* $(FAULT_PLACE)/$*/constraints > $(FAULT_PLACE)/$*/fault.log 2>&1 \
	    || { echo "SELFTEST ci_place_checks $*: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) ci_place_checks $* $(FAULT_PLACE)/$*/check.log '$(pattern.$*)' \
	    env CHECK_MODE=func CHECK_SDC_DIR=$(FAULT_PLACE)/$*/constraints \
	    CHECK_DB=$(FAULT_PLACE)/$*/$(notdir $(PLACED_DB)) $(LAYOUT_RUN) scripts/ci_place_checks.tcl

# ----------------------------------------------------------------------------
# Cut-through latency assertion
# ----------------------------------------------------------------------------
# The patched copy of the RTL runs one frames bench in Verilator, as sign-off
# runs the bench.

LATENCY_DIR   := $(FAULT_RTL)/cut_through_slowed
LATENCY_MODELS := $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

selftest-latency-cut_through_slowed:
	@rm -rf $(LATENCY_DIR)
	@mkdir -p $(LATENCY_DIR)
	@cp -r rtl $(LATENCY_DIR)/rtl
	@patch -s -p1 -d $(LATENCY_DIR) < tests/faults/cut_through_slowed.patch \
	    || { echo "SELFTEST latency cut_through_slowed: MISSED (patch does not apply)"; exit 1; }
	@{ printf '%s\n' $(LATENCY_MODELS); sed 's|^rtl/|$(LATENCY_DIR)/rtl/|' rtl/files.f; \
	   grep -v '^-f' tb/files.f; } > $(LATENCY_DIR)/files.f
	@taskset -c $(FAULT_CPUS) verilator --binary --timing --assert +define+FUNCTIONAL -j 4 \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD --timescale 1ns/1ps \
	    -f $(LATENCY_DIR)/files.f --top-module jota_erb_tb -Mdir $(LATENCY_DIR)/obj \
	    > $(LATENCY_DIR)/build.log 2>&1 \
	    || { echo "SELFTEST latency cut_through_slowed: MISSED (bench does not build)"; exit 1; }
	@$(EXPECT_FAIL) latency cut_through_slowed $(LATENCY_DIR)/bench.log '$(pattern.latency)' \
	    $(LATENCY_DIR)/obj/Vjota_erb_tb +test=frames

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------

$(patsubst %,$(FAULT_ROUTED)/%.build,$(sort $(ROUTED_FAULTS))): $(FAULT_ROUTED)/%.build: FORCE
	@$(call require,$(FINAL_DB),$*)
	@mkdir -p $(FAULT_ROUTED)/$*
	@FAULT_IN=$(FINAL_DB) FAULT_OUT=$(FAULT_ROUTED)/$*/$(DESIGN).odb FAULT_KIND=$* \
	    FAULT_NETLIST=$(FAULT_ROUTED)/$*/$(DESIGN).v \
	    $(LAYOUT_RUN) tests/faults/routed_fault.tcl > $(FAULT_ROUTED)/$*/fault.log 2>&1 \
	    || { echo "SELFTEST $*: MISSED (bad input not built, see $(FAULT_ROUTED)/$*/fault.log)"; exit 1; }

$(CLOCK_CASES:%=selftest-clock-%): selftest-clock-%: $(FAULT_ROUTED)/%.build
	@$(call require,$(BUILD)/final/parasitics/slow.spef,$*)
	@$(EXPECT_FAIL) clock_report $* $(FAULT_ROUTED)/$*/check.log '$(pattern.$*)' \
	    env BACKEND_THREADS=4 DESIGN_DB=$(FAULT_ROUTED)/$*/$(DESIGN).odb SPEF_DIR=$(BUILD)/final/parasitics \
	    $(LAYOUT_RUN) scripts/clock_report.tcl

$(HOLD_CASES:%=selftest-hold-%): selftest-hold-%: $(FAULT_ROUTED)/%.build
	@$(call require,$(BUILD)/final/parasitics/fast.spef,$*)
	@$(EXPECT_FAIL) hold_buffers $* $(FAULT_ROUTED)/$*/check.log '$(pattern.$*)' \
	    env BACKEND_THREADS=4 DESIGN_DB=$(FAULT_ROUTED)/$*/$(DESIGN).odb SPEF=$(BUILD)/final/parasitics/CORNER.spef \
	    $(LAYOUT_RUN) scripts/hold_buffers.tcl

# The tree stage with the read-port feeds left out: every 512x32 pair keeps
# the tree's own leaf, about 0.1 ns ahead of its read registers.
selftest-tree-feeds_off:
	@$(call require,$(BUILD)/5_scan_stitch.odb,feeds_off)
	@mkdir -p $(FAULTS)/tree/feeds_off
	@$(EXPECT_FAIL) cts feeds_off $(FAULTS)/tree/feeds_off/check.log '$(pattern.feeds_off)' \
	    env BACKEND_THREADS=4 READ_ADVANCE_LEVELS=0 STAGE_IN=$(BUILD)/5_scan_stitch.odb \
	    STAGE_OUT=$(FAULTS)/tree/feeds_off/6_cts $(LAYOUT_RUN) flow/cts.tcl

# The tree stage with reorder bank 0's read-port feed taken from a net that
# meets its read registers' clock path only at the root buffer, 0.20 to
# 0.25 ns ahead of them (design review C-1): the advance floor passes it,
# and the read slack check must fail the stage on that macro.
FAR_FEED := $(FAULTS)/tree/far_feed
selftest-tree-far_feed:
	@$(call require,$(BUILD)/5_scan_stitch.odb,far_feed)
	@mkdir -p $(FAR_FEED)
	@rm -f $(FAR_FEED)/6_cts_short.odb
	@$(EXPECT_FAIL) cts far_feed $(FAR_FEED)/check.log '$(pattern.tree_far_feed)' \
	    env BACKEND_THREADS=4 READ_ADVANCE_FAR_FEED=u_reorder_ram.u_bank0.u_macro STAGE_IN=$(BUILD)/5_scan_stitch.odb \
	    STAGE_OUT=$(FAR_FEED)/6_cts $(LAYOUT_RUN) flow/cts.tcl

# The route stage to global route on the database that the tree stage kept
# from that case, whose read slack is under 0 on reorder bank 0: the check
# at global route must stop it before detailed routing.
selftest-route-far_feed: selftest-tree-far_feed
	@$(call require,$(FAR_FEED)/6_cts_short.odb,far_feed)
	@mkdir -p $(FAULTS)/route/far_feed
	@$(EXPECT_FAIL) route far_feed $(FAULTS)/route/far_feed/check.log '$(pattern.route_far_feed)' \
	    env BACKEND_THREADS=4 ROUTE_GLOBAL_ONLY=1 STAGE_IN=$(FAR_FEED)/6_cts_short.odb \
	    STAGE_OUT=$(FAULTS)/route/far_feed/7_route $(LAYOUT_RUN) flow/route.tcl

$(CHAIN_CASES:%=selftest-chain-%): selftest-chain-%: $(FAULT_ROUTED)/%.build
	@$(EXPECT_FAIL) chain_report $* $(FAULT_ROUTED)/$*/check.log '$(pattern.$*)' \
	    env DESIGN_DB=$(FAULT_ROUTED)/$*/$(DESIGN).odb $(LAYOUT_RUN) scripts/chain_report.tcl

# The bad netlist against the chain lengths of the good database, as the
# flush compares a written netlist with the chains that the layout holds.
$(FLUSH_CASES:%=selftest-flush-%): selftest-flush-%: $(FAULT_ROUTED)/%.build
	@DESIGN_DB=$(FINAL_DB) $(LAYOUT_RUN) scripts/chain_report.tcl > $(FAULT_ROUTED)/$*/good_chains.log 2>&1 \
	    || { echo "SELFTEST scan_flush $*: MISSED (chain report of the good database fails)"; exit 1; }
	@$(EXPECT_FAIL) scan_flush $* $(FAULT_ROUTED)/$*/flush.log '$(pattern.flush)' \
	    taskset -c $(FAULT_CPUS) tests/scan/run_flush.sh $(FAULT_ROUTED)/$*/$(DESIGN).v \
	    $(FAULT_ROUTED)/$*/good_chains.log $(FAULT_ROUTED)/$*/flush

# ----------------------------------------------------------------------------
# Four-state run after reset
# ----------------------------------------------------------------------------

# The final netlist with the driver of irq cut: the output floats after reset.
selftest-xcheck-output_floating:
	@$(call require,build/jota_erb/final/jota_erb.v,xcheck)
	@mkdir -p build/faults/xcheck
	@sed 's/\.X(irq)/.X(irq_cut)/' build/jota_erb/final/jota_erb.v > build/faults/xcheck/bad.v
	@$(EXPECT_FAIL) xcheck output_floating build/faults/xcheck/check.log '$(pattern.output_floating)' \
	    tools/xcheck.sh build/faults/xcheck/bad.v

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# Constraints whose clock driver names its ports under another variable:
# the filter finds nothing to remove and must refuse, not pass them on.
VIEW_SDC_FAULT := $(FAULTS)/view_sdc
selftest-view_sdc-driver_unmatched:
	@rm -rf $(VIEW_SDC_FAULT)
	@mkdir -p $(VIEW_SDC_FAULT)/constraints
	@cp constraints/*.sdc $(VIEW_SDC_FAULT)/constraints/
	@sed -i 's/\$$clock_ports/$$clock_pins/g' $(VIEW_SDC_FAULT)/constraints/$(DESIGN).ports.sdc
	@! cmp -s constraints/$(DESIGN).ports.sdc $(VIEW_SDC_FAULT)/constraints/$(DESIGN).ports.sdc \
	    || { echo "SELFTEST view_sdc driver_unmatched: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) view_sdc driver_unmatched $(VIEW_SDC_FAULT)/check.log '$(pattern.driver_unmatched)' \
	    bash -c 'cd $(VIEW_SDC_FAULT) && $(CURDIR)/scripts/view_sdc.sh out clocks'

# The typical functional view with the setup arc of one input 30 ps short,
# against the flat tables of the good layout at 120 MHz: the view turns
# optimistic.
VIEW_FAULT := $(FAULTS)/view/setup_arc_shifted
selftest-view-setup_arc_shifted:
	@$(call require,$(BUILD)/view_check/$(DESIGN)/flat/flat.pins.func.typ.txt,view)
	@rm -rf $(VIEW_FAULT)
	@mkdir -p $(VIEW_FAULT)/views
	@cp $(BUILD)/final/$(DESIGN).lef $(BUILD)/final/$(DESIGN).*.*.lib $(SDC_VIEWS) $(VIEW_FAULT)/views/
	@tests/faults/view_fault.py $(BUILD)/final/$(DESIGN).func.typ.lib $(VIEW_FAULT)/views/$(DESIGN).func.typ.lib \
	    'eth_rx_tdata[0]' setup_rising -0.030 > $(VIEW_FAULT)/fault.log 2>&1 \
	    || { echo "SELFTEST view_check setup_arc_shifted: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) view_check setup_arc_shifted $(VIEW_FAULT)/check.log '$(pattern.setup_arc_shifted)' \
	    scripts/view_check.sh chip $(DESIGN) $(VIEW_FAULT)/views $(BUILD)/final $(BUILD)/view_check/$(DESIGN)/flat \
	    $(VIEW_FAULT)/chip

# The 133 MHz functional SDC view with the core_clk to eth_tx_clk bound
# typed for 120 MHz (8.333 ns): the grade comparison must refuse it, though
# the line reads the same in both grades' views.
SDC_GRADE_FAULT := $(FAULTS)/sdc_grades
selftest-sdc_grades-crossing_bound_typed:
	@$(call require,$(BUILD)/final/$(DESIGN).func.sdc,sdc_grades)
	@$(call require,$(BUILD)/final/$(DESIGN)_133.func.sdc,sdc_grades)
	@mkdir -p $(FAULTS)
	@tests/faults/sdc_fault.sh crossing_bound_typed $(SDC_GRADE_FAULT) $(BUILD)/final > $(FAULTS)/sdc_grades.log 2>&1 \
	    || { echo "SELFTEST sdc_grades crossing_bound_typed: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) sdc_grades crossing_bound_typed $(SDC_GRADE_FAULT)/check.log '$(pattern.crossing_bound_typed)' \
	    python3 scripts/sdc_grades.py $(DESIGN)=$(BUILD)/final $(DESIGN)_133=$(SDC_GRADE_FAULT)

# ----------------------------------------------------------------------------
# Abstract and GDS labels
# ----------------------------------------------------------------------------

# laypnr's abstract with one west-edge pin drawn on Metal2, the north edge's
# layer: the abstract script must refuse it.
ABSTRACT_FAULT := $(FAULTS)/abstract
selftest-abstract-pin_off_edge:
	@$(call require,$(BUILD)/final/$(DESIGN).raw.lef,abstract)
	@mkdir -p $(ABSTRACT_FAULT)
	@sed '/^  PIN eth_tx_tvalid$$/,/^  END eth_tx_tvalid$$/s/LAYER Metal3/LAYER Metal2/' \
	    $(BUILD)/final/$(DESIGN).raw.lef > $(ABSTRACT_FAULT)/bad.raw.lef
	@! cmp -s $(BUILD)/final/$(DESIGN).raw.lef $(ABSTRACT_FAULT)/bad.raw.lef \
	    || { echo "SELFTEST abstract pin_off_edge: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) abstract pin_off_edge $(ABSTRACT_FAULT)/check.log '$(pattern.pin_off_edge)' \
	    $(PYTHON_EXE) scripts/abstract_lef.py $(ABSTRACT_FAULT)/bad.raw.lef $(BUILD)/final/$(DESIGN).def \
	    $(TECH_LEF) $(ABSTRACT_FAULT)/bad.lef $(CELL_LEFS)

# The routed DEF with the Via1 cuts of core_clk's net taken out: the clock
# root's input is on the net but no longer reached from the pin, and the
# abstract script must refuse to place its gate area on any layer.
selftest-abstract-gate_unreached:
	@$(call require,$(BUILD)/final/$(DESIGN).def,abstract)
	@$(call require,$(BUILD)/final/$(DESIGN).raw.lef,abstract)
	@mkdir -p $(ABSTRACT_FAULT)
	@awk '/^    - core_clk / { net = 1 } net && /Via1_/ { next } { print } net && /;[[:space:]]*$$/ { net = 0 }' \
	    $(BUILD)/final/$(DESIGN).def > $(ABSTRACT_FAULT)/gate_unreached.def
	@! cmp -s $(BUILD)/final/$(DESIGN).def $(ABSTRACT_FAULT)/gate_unreached.def \
	    || { echo "SELFTEST abstract gate_unreached: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) abstract gate_unreached $(ABSTRACT_FAULT)/gate_unreached.log '$(pattern.gate_unreached)' \
	    $(PYTHON_EXE) scripts/abstract_lef.py $(BUILD)/final/$(DESIGN).raw.lef $(ABSTRACT_FAULT)/gate_unreached.def \
	    $(TECH_LEF) $(ABSTRACT_FAULT)/gate_unreached.lef $(CELL_LEFS)

# The abstract with one pin renamed: the GDS has no label for it.
LABEL_FAULT := $(FAULTS)/gds_labels
selftest-gds_labels-pin_unlabelled:
	@$(call require,$(BUILD)/final/$(DESIGN).lef,gds_labels)
	@$(call require,$(BUILD)/final/$(DESIGN).gds,gds_labels)
	@mkdir -p $(LABEL_FAULT)
	@sed 's/^  PIN irq$$/  PIN irq_renamed/; s/^  END irq$$/  END irq_renamed/' \
	    $(BUILD)/final/$(DESIGN).lef > $(LABEL_FAULT)/bad.lef
	@! cmp -s $(BUILD)/final/$(DESIGN).lef $(LABEL_FAULT)/bad.lef \
	    || { echo "SELFTEST gds_labels pin_unlabelled: MISSED (bad input not built)"; exit 1; }
	@$(EXPECT_FAIL) gds_labels pin_unlabelled $(LABEL_FAULT)/check.log '$(pattern.pin_unlabelled)' \
	    $(KLAYOUT) -zz -r scripts/check_gds_labels.py -rd gds=$(BUILD)/final/$(DESIGN).gds \
	    -rd lef=$(LABEL_FAULT)/bad.lef -rd top=$(DESIGN)

# ----------------------------------------------------------------------------
# Power estimate
# ----------------------------------------------------------------------------
# Bad activity tables against the estimate on a stage's DEF (STAGE, PERIOD
# and POWER_DEF as for make power-estimate; outside CI, since the bench
# build takes minutes): a missing table, a row cut short, a table whose
# register rows have lost their names, and a DEF cut short, on which the
# reader stops.
POWER_FAULT := $(FAULTS)/power
POWER_TABLE  = $(POWER_DIR)/activity_$(PERIOD)/activity.tsv
POWER_CASES := selftest-power-activity_missing selftest-power-row_cut selftest-power-registers_renamed \
               selftest-power-def_truncated
pattern.activity_missing  := FAIL POWER_ACTIVITY .* does not exist
pattern.row_cut           := FAIL .* line [0-9]+ not read
pattern.registers_renamed := FAIL [0-9]+ of [0-9]+ registers .* have no activity
pattern.def_truncated     := ^Error: power_estimate.tcl
.PHONY: selftest-power $(POWER_CASES)

selftest-power:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(POWER_CASES) || status=1; \
	echo "selftest-power: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

power_fault_run = POWER_DB=$(POWER_DEF) POWER_SPEF=$(POWER_SPEF) POWER_STAGE=$(STAGE) POWER_ACTIVITY=$(1) \
    POWER_REPORT=$(POWER_FAULT)/$(2).rpt CORE_PERIOD_NS=$(PERIOD) \
    FAB_PERIOD_NS=$$(python3 -c 'print(f"{2 * $(PERIOD):.3f}")') $(POWER_RUN) scripts/power_estimate.tcl

selftest-power-activity_missing:
	@$(call require,$(POWER_DEF),power)
	@mkdir -p $(POWER_FAULT)
	@$(EXPECT_FAIL) power activity_missing $(POWER_FAULT)/activity_missing.log '$(pattern.activity_missing)' \
	    env $(call power_fault_run,$(POWER_FAULT)/none.tsv,activity_missing)

selftest-power-row_cut: $(POWER_TABLE)
	@$(call require,$(POWER_DEF),power)
	@mkdir -p $(POWER_FAULT)
	@awk -F'\t' 'NR == 1000 { print $$1 "\t" $$2 "\t" $$3; next } { print }' $< > $(POWER_FAULT)/row_cut.tsv
	@$(EXPECT_FAIL) power row_cut $(POWER_FAULT)/row_cut.log '$(pattern.row_cut)' \
	    env $(call power_fault_run,$(POWER_FAULT)/row_cut.tsv,row_cut)

# Every register row of u_retx renamed: about a fifth of the registers
selftest-power-registers_renamed: $(POWER_TABLE)
	@$(call require,$(POWER_DEF),power)
	@mkdir -p $(POWER_FAULT)
	@sed 's/^u_retx\./u_retx_old./' $< > $(POWER_FAULT)/registers_renamed.tsv
	@$(EXPECT_FAIL) power registers_renamed $(POWER_FAULT)/registers_renamed.log '$(pattern.registers_renamed)' \
	    env $(call power_fault_run,$(POWER_FAULT)/registers_renamed.tsv,registers_renamed)

selftest-power-def_truncated: $(POWER_TABLE)
	@$(call require,$(POWER_DEF),power)
	@mkdir -p $(POWER_FAULT)
	@head -c 2000000 $(POWER_DEF) > $(POWER_FAULT)/truncated.def
	@$(EXPECT_FAIL) power def_truncated $(POWER_FAULT)/def_truncated.log '$(pattern.def_truncated)' \
	    env $(subst POWER_DB=$(POWER_DEF),POWER_DB=$(POWER_FAULT)/truncated.def,$(call power_fault_run,$<,def_truncated))

# ----------------------------------------------------------------------------
# The compact derivative's own cases
# ----------------------------------------------------------------------------
# The checks that the derivative adds, each on its own bad input, run at
# LEVEL=jota_erb_compact: the notch 1 um short of the PCS slot (design
# review C-3), and the tree and route stages' read slack checks on a far
# read-port feed (design review C-1). The other own checks are the same
# scripts as jota_erb's, whose cases run there.
COMPACT_CASES := selftest-floorplan-notch_short selftest-tree-far_feed selftest-route-far_feed
.PHONY: selftest-compact
selftest-compact:
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(COMPACT_CASES) || status=1; \
	echo "selftest-compact: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status
