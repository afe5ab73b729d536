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

# The window pair's channel: 120 um against the 80 um of every other
# channel. With the pair against the east edge, all its wires leave the
# channel by the west end, and trial c1 overflowed Metal3/Metal5 there by
# up to 2 tracks over 50 um of the mouth (runs/pd_compact.rst). At 120 um,
# the netlist of release 2.4 overflowed the mouth by up to 2 tracks over
# 130 um (33 in all, trial c24_t0); 140 um cleared it, and the north arm
# keeps 22 um to spare (runs/pd_release24.rst).
set ::window_channel 140.0

# The transmit table stands at 62% of the free height between the receive
# table's back and the north edge rather than halfway. The north arm is
# 197 um shorter than jota_erb's, and halfway left 271 um between the
# tables (365 um at jota_erb) for the flow-enable bank and the wires that
# pass east under the transmit table: trials c1 and c3 overflowed by one
# track under its south-east corner while the strip above it, under the
# AHB pins, stayed under 80% (runs/pd_compact.rst).
set ::tx_table_share 0.62

# Density bands of global placement (flow/place.tcl): regions {x0 y0 x1 y1}
# in um, from the notch's inner corner (nx, ny) and the flow tables' boxes
# rx and tx {x0 y0 x1 y1}. Each scales the placement target by
# crossing_density percent. Derived again from the derivative's own global
# route (runs/pd_compact.rst).
proc density_bands {nx ny rx tx} {
    lassign $rx rx_x0 rx_y0 rx_x1 rx_y1
    lassign $tx tx_x0 tx_y0 tx_x1 tx_y1
    set channel $::macro_channel
    set halo    $::macro_halo
    set bands {}
    # The passage between the arms: from one channel below the notch's
    # inner corner to the receive table's back, from two channels west of
    # the table's east end to one channel east of the corner. Trial c0
    # with jota_erb's band (from two channels west of the corner) overflowed
    # Metal3/Metal5 by one track under the table's east end, where the
    # horizontal wires between the arms pass below it.
    lappend bands [list [expr {$rx_x1 - 2 * $channel}] [expr {$ny - $channel}] [expr {$nx + $channel}] [expr {$rx_y1 + $halo}]]
    # The gap between the two flow tables (the flow-enable bank), to the
    # corner's x
    lappend bands [list $rx_x0 [expr {$rx_y1 + $halo}] $nx $tx_y0]
    # Along the transmit table's east end to one halo above its top, from
    # one channel west of that end and one channel below the table: trial
    # c1 overflowed Metal3/Metal5 by one track under the table's south-east
    # corner, where the north arm is 197 um shorter than jota_erb's and the
    # gap between the tables 94 um narrower
    lappend bands [list [expr {$tx_x1 - $channel}] [expr {$tx_y0 - $channel}] $nx [expr {$tx_y1 + $halo}]]
    # West of the tables' west ends, from one channel below the receive
    # table to one halo above the transmit table: trial c2 overflowed
    # Metal3/Metal5 by one track beside the receive table's south-west
    # corner, and both west ends filled the vertical layers to 95-100%
    lappend bands [list [expr {$rx_x0 - $channel}] [expr {$rx_y0 - $channel}] $rx_x0 [expr {$tx_y1 + $halo}]]
    return $bands
}

# The flow-enable bank's registers and the first gates of the wide selects
# that read them keep three free sites on their right (flow/place.tcl),
# two more than every other cell. With release 2.6's netlist the placer
# put the selects' cluster in the middle of the gap between the tables, on
# a TopMetal1 strap whose via stacks narrow the horizontal layers, and
# Metal3/Metal5 overflowed there by one track each on the bank's nets
# (trial c26_t0). With the padding the route gate passes (trial c26_pad3;
# runs/pd_release26.rst).
set ::bank_padding_sites 3

# Read-port feeds of the tree stage (flow/cts.tcl): the 1024x32's read path
# binds at 8.333 ns (design review C-1), so each pair takes the feed with
# the highest worst slack through its read port, with an advance of at
# most 0.45 ns so that the macro pins stay within the skew target
set ::read_feed_choice slack
set ::read_advance_max_ns 0.45
