# ----------------------------------------------------------------------------
# eco.mk  ECO 1 on release 1.1: patched sources and synthesis
# ----------------------------------------------------------------------------

ECO_NAME  := $(DESIGN)_eco1
ECO_BUILD := build/$(ECO_NAME)
ECO_SRC   := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/eco1_*.patch))

.PHONY: eco-src eco-synth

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

$(ECO_BUILD)/synth/$(DESIGN).synth.v: $(ECO_SRC)/.applied tools/synth.tcl $(COMMON)
	@mkdir -p $(ECO_BUILD)/logs
	SYNTH_ROOT=$(ECO_SRC) SYNTH_OUT=$(ECO_BUILD)/synth $(SYNTH_RUN) tools/synth.tcl 2>&1 | tee $(ECO_BUILD)/logs/0_synth.log

eco-synth: $(ECO_BUILD)/synth/$(DESIGN).synth.v
