# ----------------------------------------------------------------------------
# jota_erb_compact.tcl  Layout level jota_erb_compact (release 2.2)
# ----------------------------------------------------------------------------
# The compact derivative: 120 MHz only (doc/plan.rst, section "Compact
# derivative"), so the stages aim at its own periods.

set ::aim_level jota_erb_compact
set ::signoff_levels {jota_erb_compact}

# RTL: the define ERB_RING_1024 puts each ring memory on two two-port
# 1024x32, ring address bit 10 selecting the macro
set ::rtl_defines {ERB_RING_1024}
set ::window_master RM_IHPSG13_2P_1024x32_c2_bm_bist

# Outline: the L's own area at most 4,210,800 um2 (90% of jota_erb's) and
# the notch of jota_erb, 1,202.88 x 1,296.54 um, at the south-east corner.
# The north arm holds the window pair (1,107.54 um against 1,296.54 um);
# the west arm's width, 1,197.12 um, follows from the area. The box,
# 2,400.00 x 2,404.08 um, lies on the site pair and row grids.
set ::level_outline {2400.00 2404.08}
set ::level_notch   {1202.88 1296.54}

# Each macro pair stands against the core's edge on its pinless sides with
# no halo there: the window pair north and east, the reorder pair south
# (design review C-2)
set ::pairs_on_edges 1
