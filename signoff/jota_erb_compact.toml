# ----------------------------------------------------------------------------
# jota_erb_compact.toml  Sign-off configuration of the compact derivative
# ----------------------------------------------------------------------------
# The same function as jota_erb at 120 MHz, with the retransmit window and
# the reorder buffer each on two two-port 1024x32 macros, in a smaller L
# with the RapidIO PCS notch kept. Its design description sets the define
# that selects the ring memories' organization; no other RTL differs.
include = ["signoff/jota_erb_compact.limits.toml", "signoff/jota_erb_compact.sources.toml", "signoff/jota_erb.common.toml", "signoff/jota_erb_compact.macros.toml"]
design = "design_compact.json"


[files]
synth = "build/jota_erb_compact/synth/jota_erb.synth.v"
def = "build/jota_erb_compact/final/jota_erb.def"
gds = "build/jota_erb_compact/final/jota_erb.gds"

# Modes
# fab_clk is taken at exactly twice core_clk, as at jota_erb.
[[mode]]
name = "func"
sdc = ["constraints/jota_erb.func.sdc"]
vars = { CORE_PERIOD_NS = "8.333", FAB_PERIOD_NS = "16.666" }

[[mode]]
name = "shift"
sdc = ["constraints/jota_erb.shift.sdc"]
vars = { CORE_PERIOD_NS = "8.333", FAB_PERIOD_NS = "16.666" }
