# ----------------------------------------------------------------------------
# jota_erb_133_idle.toml  Idle power of the 133 MHz grade
# ----------------------------------------------------------------------------
# The jota_erb_133 level as it is, with the power counted over a window of
# the workload run at 7.5 ns in which clocks run and no port but the sinks'
# tready moves (scripts/idle_window.sh finds it). Run with --only power; the
# level's own sign-off is jota_erb_133.toml, which this file leaves unchanged.
include = ["signoff/jota_erb_133.toml"]

# 88.4 to 133.4 us, 6,000 core cycles as at 120 MHz: the quiet stretch after
# the workload's traffic runs from 81.87 to 133.50 us at 7.5 ns, and the
# window starts 871 core cycles into it (852 at 120 MHz, 7.1 us), so that
# every timer the traffic armed has run out
[power]
from_ns = 88400.0
to_ns = 133400.0
