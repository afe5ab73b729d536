# ----------------------------------------------------------------------------
# jota_erb.tcl  Layout level jota_erb (release 2.1's layout, both grades)
# ----------------------------------------------------------------------------
# One layout serves the sign-off levels jota_erb (120 MHz) and jota_erb_133
# (133 MHz); the stages aim at the faster grade.

# Sign-off level whose periods the stages aim at
set ::aim_level jota_erb_133

# Sign-off levels that judge this layout, each with its SDC views
set ::signoff_levels {jota_erb jota_erb_133}

# RTL: the ring memories on four two-port 512x32 each (no define)
set ::rtl_defines {}
set ::window_master RM_IHPSG13_2P_512x32_c2_bm_bist

# Outline, fixed at RTL freeze (commit dfe86af): bounding box W x H in um,
# with the south-east quarter cut out for the RapidIO PCS
set ::level_outline {2405.76 2593.08}
set ::level_notch   {1202.88 1296.54}

# Macro pairs keep a halo on every side but their pin edge, also toward the
# core's edge
set ::pairs_on_edges 0
