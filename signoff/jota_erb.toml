# ----------------------------------------------------------------------------
# jota_erb.toml  Sign-off configuration of the jota_erb level (120 MHz grade)
# ----------------------------------------------------------------------------
# The layout of release 2.0 at the specification's 120 MHz. jota_erb_133
# signs off the same netlist, DEF and GDS at the 133 MHz grade.
include = ["signoff/jota_erb.limits.toml", "signoff/jota_erb.sources.toml", "signoff/jota_erb.common.toml", "signoff/jota_erb.macros.toml"]
design = "design.json"


[files]
synth = "build/jota_erb/synth/jota_erb.synth.v"
def = "build/jota_erb/final/jota_erb.def"
gds = "build/jota_erb/final/jota_erb.gds"

# Modes
# The grade's periods, read by the mode constraints. fab_clk is taken at
# exactly twice core_clk (16.666 ns, within the specification's 16.667 ns),
# so that the timer sees the 1:2 relation.
[[mode]]
name = "func"
sdc = ["constraints/jota_erb.func.sdc"]
vars = { CORE_PERIOD_NS = "8.333", FAB_PERIOD_NS = "16.666" }

[[mode]]
name = "shift"
sdc = ["constraints/jota_erb.shift.sdc"]
vars = { CORE_PERIOD_NS = "8.333", FAB_PERIOD_NS = "16.666" }
