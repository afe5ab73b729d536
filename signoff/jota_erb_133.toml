# ----------------------------------------------------------------------------
# jota_erb_133.toml  Sign-off configuration of the 133 MHz grade
# ----------------------------------------------------------------------------
# The layout of jota_erb (the same netlist, DEF and GDS) at core_clk
# 133.33 MHz and fab_clk 66.67 MHz. Its design description differs from
# jota_erb's only in those two periods, so the bench runs at 7.5 ns.
include = ["signoff/jota_erb_133.limits.toml", "signoff/jota_erb.sources.toml", "signoff/jota_erb.common.toml", "signoff/jota_erb.macros.toml"]
design = "design_133.json"


[files]
synth = "build/jota_erb/synth/jota_erb.synth.v"
def = "build/jota_erb/final/jota_erb.def"
gds = "build/jota_erb/final/jota_erb.gds"

# Modes
# The grade's periods, read by the mode constraints.
[[mode]]
name = "func"
sdc = ["constraints/jota_erb.func.sdc"]
vars = { CORE_PERIOD_NS = "7.5", FAB_PERIOD_NS = "15.0" }

[[mode]]
name = "shift"
sdc = ["constraints/jota_erb.shift.sdc"]
vars = { CORE_PERIOD_NS = "7.5", FAB_PERIOD_NS = "15.0" }
