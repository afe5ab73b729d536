# ----------------------------------------------------------------------------
# jota_erb_idle.toml  Idle power of the 120 MHz grade
# ----------------------------------------------------------------------------
# The jota_erb level as it is, with the power counted over a window of the
# workload run in which clocks run and no port but the sinks' tready moves
# (scripts/idle_window.sh finds it). Run with --only power; the level's own
# sign-off is jota_erb.toml, which this file leaves unchanged.
include = ["signoff/jota_erb.toml"]

# 80.0 to 130.0 us: the two settling waits after the workload's traffic, less
# their first 7.1 us, so that every timer the traffic armed has run out
[power]
from_ns = 80000.0
to_ns = 130000.0
