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

.PHONY: eco-src eco-synth eco-layout eco-final eco-views eco-checks eco-changes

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
# Layout ECO
# ----------------------------------------------------------------------------
# eco/eco1.tcl connects the spare cells on release 1.1's final database and
# routes the changed nets. The stage restarts when the script, the release's
# database or the ECO's netlist changes by content.

$(ECO_HASHES)/layout.sha256: $(FINAL)/$(DESIGN).def $(ECO_NETLIST) FORCE
	@mkdir -p $(ECO_HASHES)
	$(call hash_inputs,$(wildcard eco/*.tcl) $(BACKEND_COMMON) $(FINAL)/$(DESIGN).odb $(ECO_NETLIST),$(LAYOUT_VERSION))

# The back-end rules of flow/backend.mk take the fill stage's database as
# the final stage's input. In the ECO's build folder that is the ECO's
# database, so the link stands in for it.
$(ECO_BUILD)/eco1.odb: $(ECO_HASHES)/layout.sha256
	@mkdir -p $(ECO_BUILD)/logs
	STAGE_IN=$(FINAL)/$(DESIGN).odb STAGE_OUT=$(ECO_BUILD)/eco1 ECO_NETLIST=$(ECO_NETLIST) \
	    $(LAYOUT_RUN) eco/eco1.tcl 2>&1 | tee $(ECO_BUILD)/logs/eco1.log
	test -f $@
	ln -sfn eco1.odb $(ECO_BUILD)/9_fill.odb

eco-layout: $(ECO_BUILD)/eco1.odb

# ----------------------------------------------------------------------------
# Final views and own checks of the ECO
# ----------------------------------------------------------------------------
# The release's rules serve the ECO in a make of its own with BUILD on the
# ECO's folder. That make never remakes the ECO's database (-o), and the
# spare check counts the clusters in use (SPARE_IN_USE).

ECO_LEVEL := --no-print-directory BUILD=$(ECO_BUILD) SPARE_IN_USE=1 -o $(ECO_BUILD)/9_fill.odb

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

endif
