# ----------------------------------------------------------------------------
# jota_erb.toml  Sign-off configuration of the jota_erb level
# ----------------------------------------------------------------------------
include = ["signoff/jota_erb.limits.toml", "signoff/jota_erb.sources.toml", "signoff/jota_erb.common.toml"]
design = "design.json"

[files]
synth = "build/jota_erb/synth/jota_erb.synth.v"
def = "build/jota_erb/final/jota_erb.def"
gds = "build/jota_erb/final/jota_erb.gds"
