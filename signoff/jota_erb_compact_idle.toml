# ----------------------------------------------------------------------------
# jota_erb_compact_idle.toml  Idle power of the compact derivative
# ----------------------------------------------------------------------------
# The jota_erb_compact level as it is, with the power counted over a window
# of the workload run in which clocks run and no port but the sinks' tready
# moves (scripts/idle_window.sh finds it on the derivative's RTL). Run with
# --only power; the level's own sign-off is jota_erb_compact.toml, which
# this file leaves unchanged.
include = ["signoff/jota_erb_compact.toml"]

# 80.0 to 130.0 us, jota_erb's window: every port of the derivative moves
# cycle for cycle as jota_erb's (lockstep of the two ring organizations),
# and the window search on the derivative's RTL finds the same stretches
[power]
from_ns = 80000.0
to_ns = 130000.0
