# ----------------------------------------------------------------------------
# jota_erb_eco1.toml  Sign-off configuration of ECO 1 on release 1.1
# ----------------------------------------------------------------------------
include = ["signoff/jota_erb_eco1.limits.toml", "signoff/jota_erb.sources.toml", "signoff/jota_erb.common.toml"]
design = "build/jota_erb_eco1/src/design.json"

[files]
synth = "build/jota_erb_eco1/synth/jota_erb.synth.v"
def = "build/jota_erb_eco1/final/jota_erb.def"
gds = "build/jota_erb_eco1/final/jota_erb.gds"

# Metal-only change on release 1.1's final database
[frozen]
start = "build/jota_erb/final/jota_erb.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["spare_23_flop_0", "spare_23_flop_1", "spare_30_flop_0", "spare_37_flop_0"]
reason = "the four spare registers of ECO 1 (doc/plan.rst, section 9) join the clock trees as new sinks"

# Targets of the ECO
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 74
