# ----------------------------------------------------------------------------
# tools.mk  Tools that run each step of the flow
# ----------------------------------------------------------------------------

# Synthesis: a Tcl script, run from the repository root
SYNTH_RUN  ?= gatesyn
SYNTH_VERSION = $(shell $(SYNTH_RUN) --version 2>/dev/null | head -1)

# Layout stages: OpenROAD commands in Tcl, one script a stage
LAYOUT_RUN ?= laypnr -exit
LAYOUT_VERSION = $(shell laypnr -version 2>/dev/null | head -1)

# Pictures and feed points: OpenROAD itself, from DEF
DRAW_RUN   ?= QT_QPA_PLATFORM=offscreen openroad -exit

# Power estimate: OpenROAD itself, from DEF. The layout tool's own power
# engine gives a flop's clock pin half the energy that the sign-off's timer
# counts (README.rst, section 5).
POWER_RUN  ?= QT_QPA_PLATFORM=offscreen openroad -exit

# Sign-off
SIGNOFF    ?= signoff

# Simulation and equivalence
SIMULATOR  ?= poppy
EQUIVALENCE ?= eqcheck
