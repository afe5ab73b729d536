# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on release 1.1: sources, layout, views and checks
# ----------------------------------------------------------------------------

ECO_NAME    := $(DESIGN)_eco1
ECO_BUILD   := build/$(ECO_NAME)
ECO_SRC     := $(ECO_BUILD)/src
ECO_HASHES  := $(ECO_BUILD)/hashes
ECO_FINAL   := $(ECO_BUILD)/final
ECO_NETLIST := $(ECO_BUILD)/synth/$(DESIGN).synth.v
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco-src eco-synth eco-layout eco-derive eco-final eco-views eco-checks eco-changes eco-picture eco-bench-unpatched

# The ECO's own make, with BUILD on the ECO's folder (below), takes the
# release's rules alone.
ifneq ($(BUILD),$(ECO_BUILD))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The release's sources stay as they are; the ECO's RTL, model and bench are
# a copy with the patches applied. A patch that does not apply stops make.

$(ECO_SRC)/.applied: $(ECO_PATCHES) $(RTL) design.json $(wildcard model/* tb/*) eco/design_json.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(ECO_SRC) > $(ECO_SRC)/design.json
	touch $@

eco-src: $(ECO_SRC)/.applied

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The netlist is the reference of the equivalence check; the layout ECO
# takes its changed cones from it.

$(ECO_NETLIST): $(ECO_SRC)/.applied tools/synth.tcl $(COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_ROOT=$(ECO_SRC) SYNTH_OUT=$(ECO_BUILD)/synth $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(ECO_BUILD)/logs/0_synth.log

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Layout ECO on release 1.1's final database
# ----------------------------------------------------------------------------
# eco1.tcl connects the spares and routes the touched nets with every other
# wire held; splice_def.py joins their wiring to release 1.1's DEF, and
# def_to_db.tcl makes the database that flow/final.tcl reads. The back-end
# rules of flow/backend.mk take the fill stage's database as the final
# stage's input; in the ECO's build folder the link stands in for it.

ECO_STAGE := $(ECO_BUILD)/eco1
ECO_DB    := $(ECO_BUILD)/eco1.odb

$(ECO_HASHES)/eco1.sha256: $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def FORCE
	@mkdir -p $(ECO_HASHES)
	$(call hash_inputs,eco/eco1.tcl eco/eco1_nets.txt eco/splice_def.py eco/def_to_db.tcl flow/corners.tcl flow/settings.tcl $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def,$(LAYOUT_VERSION))

$(ECO_DB): $(ECO_HASHES)/eco1.sha256
	@mkdir -p $(ECO_BUILD)/logs
	rm -rf $(ECO_STAGE)
	STAGE_IN=$(FINAL)/$(DESIGN).odb STAGE_OUT=$(ECO_STAGE) \
	    $(LAYOUT_RUN) eco/eco1.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco1.log
	python3 eco/splice_def.py $(ECO_STAGE)/eco1_connect.def $(ECO_STAGE)/eco1_routed.def \
	    $(ECO_STAGE)/touched_nets.txt $(ECO_STAGE)/eco1.def 2>&1 | tee -a $(ECO_BUILD)/logs/eco1.log
	IN_DEF=$(ECO_STAGE)/eco1.def OUT_DB=$@ $(LAYOUT_RUN) eco/def_to_db.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco1_db.log
	test -f $@
	ln -sfn eco1.odb $(ECO_BUILD)/9_fill.odb

eco-layout: $(ECO_DB)

# The reused nets carry their terms, and every register of the ECO's final
# netlist has the patched synthesis's next state (random vectors; the
# equivalence check is the proof)
eco-derive: $(ECO_NETLIST) eco-final
	python3 eco/derive_patch.py $(FINAL)/$(DESIGN).v $(ECO_NETLIST) eco/eco1_nets.txt \
	    $(ECO_FINAL)/$(DESIGN).v $(ECO_STAGE)/registers.txt 2>&1 | tee $(ECO_BUILD)/logs/derive_patch.log

# ----------------------------------------------------------------------------
# Final views and own checks of the ECO
# ----------------------------------------------------------------------------
# The release's rules serve the ECO in a make of its own with BUILD on the
# ECO's folder. That make never remakes the ECO's database (-o), and the
# spare check takes the clusters that the ECO stage used (SPARE_IN_USE).

ECO_LEVEL = --no-print-directory BUILD=$(ECO_BUILD) SPARE_IN_USE="$(shell cat $(ECO_STAGE)/clusters.txt 2>/dev/null)" \
    -o $(ECO_BUILD)/9_fill.odb

eco-final: eco-layout
	$(MAKE) $(ECO_LEVEL) final

eco-views: eco-final
	$(MAKE) $(ECO_LEVEL) views gds

# Every check runs; the target fails after the last if one failed.
eco-checks: eco-views
	@status=0; \
	$(MAKE) $(ECO_LEVEL) -k backend-checks xcheck-netlist || status=1; \
	$(MAKE) --no-print-directory eco-changes || status=1; \
	echo "eco-checks: $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Masks and nets that the ECO changed against the release, for the run
# record
eco-changes: eco-views
	$(PYTHON_EXE) scripts/mask_count.py $(FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).gds \
	    $(PLATFORM_DIR)/sg13g2.lyp $(ECO_BUILD)/mask_count.rst 2>&1 | tee $(ECO_BUILD)/logs/mask_count.log
	python3 scripts/nets_rerouted.py $(FINAL)/$(DESIGN).def $(ECO_FINAL)/$(DESIGN).def \
	    $(ECO_BUILD)/nets_rerouted.rst $(ECO_BUILD)/nets_rerouted.txt 2>&1 | tee $(ECO_BUILD)/logs/nets_rerouted.log

# Added wiring by layer, removed wiring in grey and the spare cells in use,
# over the touched nets' area, for the run record
eco-picture: eco-views
	@mkdir -p doc/figures
	$(PYTHON_EXE) scripts/eco_picture.py $(FINAL)/$(DESIGN).gds $(ECO_FINAL)/$(DESIGN).gds \
	    $(ECO_FINAL)/$(DESIGN).def $(ECO_STAGE)/touched_nets.txt doc/figures/eco1_changes.png

# ----------------------------------------------------------------------------
# The ECO's bench on the release's RTL
# ----------------------------------------------------------------------------
# The model and bench patches without the RTL patch, so that the bench meets
# release 1.1's RTL (ID version 1, no IRQ_STATUS bit 6). The bench is built
# from the files of the copy's design.json and the kit's models, and takes
# every run of the sign-off bench. It must fail, and at a check of bit 6, not
# only at the ID.

ECO_UNPATCHED     := $(ECO_BUILD)/unpatched
ECO_BENCH_PATCHES := $(filter-out eco/eco1_rtl.patch,$(ECO_PATCHES))
ECO_BENCH_MODELS   = $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v \
                     $(KIT_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                     $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                     $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                     $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                     $(KIT_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

eco-bench-unpatched:
	rm -rf $(ECO_UNPATCHED)
	mkdir -p $(ECO_UNPATCHED)/src
	cp -r rtl model tb $(ECO_UNPATCHED)/src/
	for patch in $(ECO_BENCH_PATCHES); do \
	    echo "applying $$patch"; \
	    patch -p1 --batch --forward --no-backup-if-mismatch -d $(ECO_UNPATCHED)/src < $$patch || exit 1; \
	done
	python3 eco/design_json.py design.json $(ECO_UNPATCHED)/src > $(ECO_UNPATCHED)/src/design.json
	python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
	    $(ECO_UNPATCHED)/src/design.json > $(ECO_UNPATCHED)/files.f
	taskset -c $(FAULT_CPUS) verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
	    -Wno-TIMESCALEMOD -Wno-UNOPTFLAT -Wno-ZERODLY +define+FUNCTIONAL --timescale 1ns/1ps \
	    --x-initial unique --x-assign unique --top-module jota_erb_tb -Mdir $(ECO_UNPATCHED)/obj \
	    $(ECO_BENCH_MODELS) -f $(ECO_UNPATCHED)/files.f > $(ECO_UNPATCHED)/build.log 2>&1
	@$(EXPECT_FAIL) eco_bench rtl_unpatched $(ECO_UNPATCHED)/bench.log 'IRQ_STATUS is [01]{7}, expected 1[01]{6}' \
	    python3 eco/bench_runs.py $(ECO_UNPATCHED)/src/design.json $(ECO_UNPATCHED)/obj/Vjota_erb_tb $(ECO_UNPATCHED)/runs
	@cat $(ECO_UNPATCHED)/bench.log

endif
