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
start = "build/jota_erb/final/jota_erb.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = []
reason = "the spare cells that carry the change get new connections, and the spare flops join the clock trees as new sinks"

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
