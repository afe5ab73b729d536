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

# Density bands of global placement (flow/place.tcl): regions {x0 y0 x1 y1}
# in um, from the notch's inner corner (nx, ny) and the flow tables' boxes
# rx and tx {x0 y0 x1 y1}. Each scales the placement target by
# crossing_density percent.
proc density_bands {nx ny rx tx} {
    lassign $rx rx_x0 rx_y0 rx_x1 rx_y1
    lassign $tx tx_x0 tx_y0 tx_x1 tx_y1
    set channel $::macro_channel
    set halo    $::macro_halo
    set bands {}
    # The band from one channel below the notch's inner corner to the
    # receive table's back, from two channels west of x = W/2 to one east
    # of it, where the wires between the two arms turn and pass the table's
    # east end (runs/pd_route_corner.rst, runs/pd_table_passage.rst).
    lappend bands [list [expr {$nx - 2 * $channel}] [expr {$ny - $channel}] [expr {$nx + $channel}] [expr {$rx_y1 + $halo}]]
    # The gap between the two flow tables, which holds the flow-enable bank,
    # reaching east to x = W/2: with the tables two channels short of it,
    # the bank spread east of their ends (runs/pd_grade133.rst, trial t5).
    lappend bands [list $rx_x0 [expr {$rx_y1 + $halo}] $nx $tx_y0]
    # Along the transmit table's east end to one halo above its top: the
    # wires that turn round the table's north-east corner overflowed the
    # vertical layers there by 3 tracks in trial i1 (runs/pd_power_tree.rst).
    lappend bands [list $tx_x1 $tx_y0 $nx [expr {$tx_y1 + $halo}]]
    # Under each table's south edge, from two channels west of its east
    # end to that end, one channel deep: the table's pin edge, where the
    # wires that pass the table's south-east corner meet the table's own
    # nets. Trial r24_t0 overflowed Metal3/Metal5 by one track at each
    # table's south-east corner (runs/pd_release24.rst).
    lappend bands [list [expr {$rx_x1 - 2 * $channel}] [expr {$rx_y0 - $channel}] $rx_x1 $rx_y0]
    lappend bands [list [expr {$tx_x1 - 2 * $channel}] [expr {$tx_y0 - $channel}] $tx_x1 $tx_y0]
    return $bands
}

# Read-port feeds of the tree stage (flow/cts.tcl): each pair takes the
# feed with the highest worst slack through its read port, with an advance
# of at most 0.45 ns, as at the derivative. With the advance nearest to
# 0.3 ns, the band above left reorder banks 0 and 1 at +0.089 and +0.075 ns
# after the tree, under the stage's 0.10 ns floor (trial r24_band).
set ::read_feed_choice slack
set ::read_advance_max_ns 0.45
