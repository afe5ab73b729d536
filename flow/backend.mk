# ----------------------------------------------------------------------------
# backend.mk  Stages after placement, hand-off views and own checks
# ----------------------------------------------------------------------------

KLAYOUT        ?= klayout
BACKEND_COMMON := flow/corners.tcl tools/tools.mk $(SDC)
FINAL          := $(BUILD)/final
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR       := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MASTERS   := RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
VIEW_CORNERS   := slow typ fast

.PHONY: handoff-sdc
.PHONY: backend scan_stitch cts route eco fill final views gds backend-checks \
        clock-report hold-buffers chain-report scan-flush

backend: final views gds handoff-sdc

# ----------------------------------------------------------------------------
# Restart by content
# ----------------------------------------------------------------------------

$(HASHES)/scan_stitch.sha256: $(BUILD)/4_4_repair_timing.odb FORCE
	$(call hash_inputs,flow/scan_stitch.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/cts.sha256: $(BUILD)/5_scan_stitch.odb FORCE
	$(call hash_inputs,flow/cts.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
$(HASHES)/route.sha256: $(BUILD)/6_cts.odb FORCE
	$(call hash_inputs,flow/route.tcl $(BACKEND_COMMON) $<,$(LAYOUT_VERSION))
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

# One session per corner, after the main session's parasitics
$(FINAL)/$(DESIGN).%.lib: $(FINAL)/$(DESIGN).def
	VIEW_CORNER=$* STAGE_IN=$(BUILD)/9_fill.odb FINAL_DIR=$(FINAL) \
	    $(LAYOUT_RUN) flow/final.tcl 2>&1 | tee $(BUILD)/logs/10_view_$*.log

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
views:       $(VIEW_CORNERS:%=$(FINAL)/$(DESIGN).%.lib)
gds:         $(FINAL)/$(DESIGN).gds

# Hand-off constraints: the two mode SDCs beside the views
handoff-sdc: $(FINAL)/$(DESIGN).def
	cp constraints/$(DESIGN).func.sdc constraints/$(DESIGN).shift.sdc constraints/$(DESIGN).ports.sdc $(FINAL)/

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

backend-checks: clock-report hold-buffers chain-report scan-flush

clock-report: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb SPEF_DIR=$(FINAL)/parasitics \
	    $(LAYOUT_RUN) scripts/clock_report.tcl 2>&1 | tee $(BUILD)/logs/clock_report.log

hold-buffers: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb $(LAYOUT_RUN) scripts/hold_buffers.tcl 2>&1 | tee $(BUILD)/logs/hold_buffers.log

chain-report: final
	DESIGN_DB=$(FINAL)/$(DESIGN).odb $(LAYOUT_RUN) scripts/chain_report.tcl 2>&1 | tee $(BUILD)/logs/chain_report.log

scan-flush: final chain-report
	tests/scan/run_flush.sh $(FINAL)/$(DESIGN).v $(BUILD)/logs/chain_report.log $(BUILD)/scan_flush \
	    2>&1 | tee $(BUILD)/logs/scan_flush.log
