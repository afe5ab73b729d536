# ----------------------------------------------------------------------------
# backend.mk  Stages after placement, hand-off views and own checks
# ----------------------------------------------------------------------------

KLAYOUT        ?= klayout
PYTHON_EXE     ?= python3
BACKEND_COMMON := flow/corners.tcl flow/grade.tcl $(LEVEL_FILE) signoff/$(AIM_LEVEL).toml tools/tools.mk $(SDC)
FINAL          := $(BUILD)/final
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS   := $(WINDOW_MASTER) RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNERS   := slow typ fast
VIEW_MODES     := func shift
VIEW_NAMES     := $(foreach mode,$(VIEW_MODES),$(VIEW_CORNERS:%=$(mode).%))
VIEW_SDC_DIR   := $(FINAL)/view_sdc
VIEW_LEVELS    := $(LAYOUT_LEVELS)
SDC_VIEWS      := $(foreach level,$(VIEW_LEVELS),$(VIEW_MODES:%=$(FINAL)/$(level).%.sdc))
TECH_LEF       := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEFS      := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef)
VIEW_CHECK     := $(BUILD)/view_check

.PHONY: backend scan_stitch cts route eco fill final views gds gds-labels sdc-grades backend-checks \
        clock-report clock-tree-report hold-buffers hold-buffers-tree chain-report scan-flush view-check clock-insertion spare-check spares-table

backend: final views gds

# ----------------------------------------------------------------------------
# Restart by content
# ----------------------------------------------------------------------------

$(HASHES)/scan_stitch.sha256: $(BUILD)/4_4_repair_timing.odb FORCE
	$(call hash_inputs,flow/scan_stitch.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/cts.sha256: $(BUILD)/5_scan_stitch.odb FORCE
	$(call hash_inputs,flow/cts.tcl flow/clock_tree.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/route.sha256: $(BUILD)/6_cts.odb FORCE
	$(call hash_inputs,flow/route.tcl flow/settings.tcl flow/clock_tree.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/eco.sha256: $(BUILD)/7_route.odb FORCE
	$(call hash_inputs,flow/eco.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/fill.sha256: $(BUILD)/8_eco.odb FORCE
	$(call hash_inputs,flow/fill.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/final.sha256: $(BUILD)/9_fill.odb FORCE
	$(call hash_inputs,flow/final.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/gds.sha256: $(FINAL)/$(DESIGN).def FORCE
	$(call hash_inputs,flow/gds_merge.py $<,$(shell $(KLAYOUT) -v 2>/dev/null))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(BUILD)/5_scan_stitch.odb: $(HASHES)/scan_stitch.sha256
	STAGE_IN=$(BUILD)/4_4_repair_timing.odb STAGE_OUT=$(BUILD)/5_scan_stitch \
	    $(LAYOUT_RUN) flow/scan_stitch.tcl 2>&1 | tee $(BUILD)/logs/5_scan_stitch.log

$(BUILD)/6_cts.odb: $(HASHES)/cts.sha256
	STAGE_IN=$(BUILD)/5_scan_stitch.odb STAGE_OUT=$(BUILD)/6_cts \
	    $(LAYOUT_RUN) flow/cts.tcl 2>&1 | tee $(BUILD)/logs/6_cts.log

$(BUILD)/7_route.odb: $(HASHES)/route.sha256
	STAGE_IN=$(BUILD)/6_cts.odb STAGE_OUT=$(BUILD)/7_route \
	    $(LAYOUT_RUN) flow/route.tcl 2>&1 | tee $(BUILD)/logs/7_route.log

$(BUILD)/8_eco.odb: $(HASHES)/eco.sha256
	STAGE_IN=$(BUILD)/7_route.odb STAGE_OUT=$(BUILD)/8_eco \
	    $(LAYOUT_RUN) flow/eco.tcl 2>&1 | tee $(BUILD)/logs/8_eco.log

$(BUILD)/9_fill.odb: $(HASHES)/fill.sha256
	STAGE_IN=$(BUILD)/8_eco.odb STAGE_OUT=$(BUILD)/9_fill \
	    $(LAYOUT_RUN) flow/fill.tcl 2>&1 | tee $(BUILD)/logs/9_fill.log

$(FINAL)/$(DESIGN).def: $(HASHES)/final.sha256
	STAGE_IN=$(BUILD)/9_fill.odb FINAL_DIR=$(FINAL) \
	    $(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/10_final.log

# View constraints: the mode constraints without the clock ports' driver
$(VIEW_SDC_DIR)/$(DESIGN).ports.sdc: $(SDC) scripts/view_sdc.sh
	scripts/view_sdc.sh $(VIEW_SDC_DIR) clocks

# One session per corner and mode, after the main session's parasitics.
# Both grades share the Liberty views. Their only arc that follows the
# period is minimum_period, which holds the setup uncertainty (3% of the
# period), so the views are written at the 120 MHz grade: its larger
# uncertainty leaves that arc pessimistic, never optimistic, at 133 MHz.
LIB_LEVEL   := $(word 1,$(LAYOUT_LEVELS))
view_mode   = $(word 1,$(subst ., ,$*))
view_corner = $(word 2,$(subst ., ,$*))
$(VIEW_NAMES:%=$(FINAL)/$(DESIGN).%.lib): $(FINAL)/$(DESIGN).%.lib: $(FINAL)/$(DESIGN).def $(VIEW_SDC_DIR)/$(DESIGN).ports.sdc \
        signoff/$(LIB_LEVEL).toml
	VIEW_LEVEL=$(LIB_LEVEL) VIEW_MODE=$(view_mode) VIEW_CORNER=$(view_corner) \
	    VIEW_SDC=$(VIEW_SDC_DIR)/$(DESIGN).$(view_mode).sdc \
	    STAGE_IN=$(BUILD)/9_fill.odb FINAL_DIR=$(FINAL) \
	    $(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/10_view_$*.log

# Constraints of each grade (a sign-off level), both modes in one session a
# grade, with the level's periods from signoff/LEVEL.toml
$(foreach mode,$(VIEW_MODES),$(FINAL)/%.$(mode).sdc): $(FINAL)/$(DESIGN).def flow/final.tcl flow/corners.tcl \
        flow/grade.tcl signoff/%.toml $(SDC)
	SDC_LEVEL=$* STAGE_IN=$(BUILD)/9_fill.odb FINAL_DIR=$(FINAL) \
	    $(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/10_sdc_$*.log

# Abstract with antenna data and obstructions, from the routed DEF
$(FINAL)/$(DESIGN).lef: $(FINAL)/$(DESIGN).def scripts/abstract_lef.py
	$(PYTHON_EXE) scripts/abstract_lef.py $(FINAL)/$(DESIGN).raw.lef $< $(TECH_LEF) $@ $(CELL_LEFS) \
	    2>&1 | tee $(BUILD)/logs/10_abstract.log

$(FINAL)/$(DESIGN).gds: $(HASHES)/gds.sha256
	$(KLAYOUT) -zz -r flow/gds_merge.py \
	    -rd def=$(FINAL)/$(DESIGN).def -rd out=$@ -rd top=$(DESIGN) \
	    -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd map=$(PLATFORM_DIR)/sg13g2.map \
	    -rd lefs="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_MASTERS:%=$(SRAM_DIR)/lef/%.lef)" \
	    -rd gds="$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(SRAM_MASTERS:%=$(SRAM_DIR)/gds/%.gds)" \
	    2>&1 | grep -v '^Warning: No mapping' | tee $(BUILD)/logs/11_gds.log

scan_stitch: $(BUILD)/5_scan_stitch.odb
cts:         $(BUILD)/6_cts.odb
route:       $(BUILD)/7_route.odb
eco:         $(BUILD)/8_eco.odb
fill:        $(BUILD)/9_fill.odb
final:       $(FINAL)/$(DESIGN).def
views:       $(VIEW_NAMES:%=$(FINAL)/$(DESIGN).%.lib) $(SDC_VIEWS) $(FINAL)/$(DESIGN).lef gds-labels \
             $(if $(word 2,$(VIEW_LEVELS)),sdc-grades)
gds:         $(FINAL)/$(DESIGN).gds

# Every pin of the abstract labelled on its pin layer in the GDS
gds-labels: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).lef
	$(KLAYOUT) -zz -r scripts/check_gds_labels.py -rd gds=$(FINAL)/$(DESIGN).gds \
	    -rd lef=$(FINAL)/$(DESIGN).lef -rd top=$(DESIGN) 2>&1 | tee $(BUILD)/logs/11_gds_labels.log

# The two grades' SDC views agree but for the bounds that follow a period,
# and each such bound has its own grade's value
sdc-grades: $(SDC_VIEWS)
	python3 scripts/sdc_grades.py $(foreach level,$(VIEW_LEVELS),$(level)=$(FINAL)) \
	    2>&1 | tee $(BUILD)/logs/sdc_grades.log

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

backend-checks: clock-report hold-buffers hold-buffers-tree clock-tree-report chain-report scan-flush view-check port-buffers spare-check

clock-report: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb SPEF_DIR=$(FINAL)/parasitics \
	    $(LAYOUT_RUN) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

# Hold-buffer share, and the buffers that each mode needs at the fast
# corner: on the final layout, and on the tree stage's result with
# placement parasitics (the first tree with the gates of release 2.1)
hold-buffers: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb SPEF=$(FINAL)/parasitics/CORNER.spef HOLD_CORNERS="slow typ fast" \
	    $(LAYOUT_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(BUILD)/logs/hold_buffers.log

# Tree cells by size, clock-network capacitance and the gates' distance to
# their groups on the tree stage's result
clock-tree-report: cts
	DESIGN_DB=$(BUILD)/6_cts.odb $(LAYOUT_RUN) scripts/clock_tree_report.tcl 2>&1 | tee $(BUILD)/logs/clock_tree_report.log

hold-buffers-tree: cts
	DESIGN_DB=$(BUILD)/6_cts.odb PARASITICS=placement \
	    $(LAYOUT_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(BUILD)/logs/hold_buffers_tree.log

chain-report: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb $(LAYOUT_RUN) scripts/chain_report.tcl 2>&1 | tee $(BUILD)/logs/chain_report.log

scan-flush: final chain-report
	tests/scan/run_flush.sh $(FINAL)/$(DESIGN).v $(BUILD)/logs/chain_report.log $(BUILD)/scan_flush \
	    2>&1 | tee $(BUILD)/logs/scan_flush.log

spare-check: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb $(LAYOUT_RUN) scripts/spare_check.tcl 2>&1 | tee $(BUILD)/logs/spare_check.log

# Liberty, SDC and LEF views read as the chip reads them, against flat
# timing, at each grade in a folder of its own; both grades run before the
# target fails
view-check: views
	@status=0; for level in $(VIEW_LEVELS); do \
	    { LAYOUT_RUN="$(LAYOUT_RUN)" scripts/view_check.sh flat $$level $(FINAL) $(VIEW_CHECK)/$$level/flat && \
	      scripts/view_check.sh chip $$level $(FINAL) $(FINAL) $(VIEW_CHECK)/$$level/flat $(VIEW_CHECK)/$$level/chip; } \
	        2>&1 | tee $(BUILD)/logs/view_check_$$level.log || status=1; \
	done; \
	exit $$status

# Insertion of the five trees at each corner, for the integration notes
INSERTION_RUN ?= $(notdir $(abspath $(BUILD)))
clock-insertion: final
	@mkdir -p $(BUILD)/clock_insertion doc/generated
	for corner in $(VIEW_CORNERS); do \
	    INSERTION_CORNER=$$corner DESIGN_DB=$(FINAL)/$(DESIGN).odb SPEF=$(FINAL)/$(DESIGN).$$corner.spef \
	    INSERTION_OUT=$(BUILD)/clock_insertion/$$corner.txt $(LAYOUT_RUN) scripts/clock_insertion.tcl \
	        > $(BUILD)/clock_insertion/$$corner.log 2>&1 || { tail -5 $(BUILD)/clock_insertion/$$corner.log; exit 1; }; \
	done
	python3 scripts/clock_insertion.py $(INSERTION_RUN) doc/generated/$(FIGURE_PREFIX)clock_insertion.rst \
	    $(VIEW_CORNERS:%=$(BUILD)/clock_insertion/%.txt)

# Spare clusters with their places and contents, for the integration notes
SPARES_RUN ?= $(notdir $(abspath $(BUILD)))
spares-table: final
	@mkdir -p doc/generated
	python3 scripts/spare_table.py $(SPARES_RUN) $(FINAL)/$(DESIGN).def $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	    doc/generated/$(FIGURE_PREFIX)spares.rst
