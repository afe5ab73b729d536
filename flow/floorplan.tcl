# ----------------------------------------------------------------------------
# floorplan.tcl  L-shaped outline, rows, tracks, pins and macros
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_views
read_verilog $build_dir/synth/$design.synth.v
link_design $design
read_sdc $flow_sdc
set_thread_count $thread_count

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

proc snap {value step {origin 0.0} {round floor}} {
    set offset [expr {($value - $origin) / $step}]
    set offset [expr {$round eq "ceil" ? ceil($offset - 1e-9) : floor($offset + 1e-9)}]
    expr {$origin + $offset * $step}
}

# Areas
# Scan insertion swaps every flop for its scan twin after this stage, so the
# outline is sized for the twins. sg13g2_dfrbpq_1 (48.99 um2) becomes
# sg13g2_sdfrbpq_1 (63.50 um2): 14.5 um2 more a flop, which at the first
# synthesis (10,717 flops) is about 160,000 um2, or 18% of the cell area.
foreach {plain scan} $scan_pairs {
    set scan_growth($plain) [expr {[master_area [$db findMaster $scan]] - [master_area [$db findMaster $plain]]}]
}
set cell_area  0.0
set macro_area 0.0
set scan_area  0.0
set flop_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [master_area $master]}]
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[info exists scan_growth([$master getName])]} {
        set scan_area [expr {$scan_area + $scan_growth([$master getName])}]
        incr flop_count
    }
}
set target_core [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
puts [format "floorplan: cells %.0f um2, scan growth %.0f um2 (%d flops), macros %.0f um2, core target %.0f um2" \
    $cell_area $scan_area $flop_count $macro_area $target_core]

# Macros
proc macros_of {master pattern} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Each ring memory is four 512x32 (jota_erb) or two 1024x32 (the compact
# derivative): two face-to-face pairs or one.
set window_rams  [macros_of $window_master u_window.*]
set reorder_rams [macros_of $window_master u_reorder_ram.*]
set tx_table     [macros_of $table_master u_txflow.*]
set rx_table     [macros_of $table_master u_rxflow.*]
set ring_banks   [llength $window_rams]
if {$ring_banks ni {2 4} || [llength $reorder_rams] != $ring_banks || [llength $tx_table] != 1 || [llength $rx_table] != 1} {
    error "floorplan: expected 2 or 4 window macros, as many reorder macros and 2 flow-table macros"
}
set window_lib [$db findMaster $window_master]
set table_lib  [$db findMaster $table_master]
set ram_width    [expr {double([$window_lib getWidth]) / $dbu}]
set ram_height   [expr {double([$window_lib getHeight]) / $dbu}]
set table_width  [expr {double([$table_lib getWidth]) / $dbu}]
set table_height [expr {double([$table_lib getHeight]) / $dbu}]

# Outline
# Die: bounding box W x H with a notch cut out of its south-east corner for
# the RapidIO PCS. The core is the die inset by the margins. For jota_erb
# the notch is the south-east quarter, so the core's area is
# (W - 2 mx)(H - 2 my) - W H / 4, and a square box is taken unless the
# window's column (two face-to-face pairs back to back, or one pair) with
# its halos and the strip of logic along the notch does not fit in the
# north arm. The sizing is printed for comparison only: each level's
# outline stands in its settings.
set margin_x $core_margin
set margin_y [expr {2 * $row_height}]
set sum_margin [expr {$margin_x + $margin_y}]
set side [expr {(2 * $sum_margin + sqrt(4 * $sum_margin ** 2 - 3 * (4 * $margin_x * $margin_y - $target_core))) / 1.5}]
set pairs [expr {$ring_banks / 2}]
# The window pair's channel is the level's window_channel: with the pair
# against the east edge (pairs_on_edges) every wire of the channel leaves
# by its west end.
set window_channel [expr {[info exists ::window_channel] ? $::window_channel : $macro_channel}]
set column_height [expr {$ring_banks * $ram_height + $pairs * $window_channel + ($pairs - 1) * $macro_halo}]
set edge_halo     [expr {$pairs_on_edges ? 0.0 : $macro_halo}]
set arm_height    [expr {$column_height + $edge_halo + $macro_halo + $notch_clearance}]
set height_min    [expr {2 * ($arm_height + 2 * $margin_y)}]
set die_height [expr {max($side, $height_min)}]
set die_width  [expr {($target_core + 2 * $margin_x * ($die_height - 2 * $margin_y)) / (0.75 * $die_height - 2 * $margin_y)}]

# The notch edges sit on the row and site grids of the core.
set die_width  [expr {ceil($die_width / (2 * $site_width)) * 2 * $site_width}]
set die_height [expr {ceil($die_height / (2 * $row_height)) * 2 * $row_height}]

# The outline is the level's: the sizing above is printed for comparison,
# and the die keeps the level's box, whose north arm must still hold the
# window's column.
puts [format "floorplan: this netlist at %.0f%% would size the quarter-notch box %.2f x %.2f um" \
    [expr {100 * $utilization}] $die_width $die_height]
lassign $frozen_outline die_width die_height
lassign $notch_size notch_width notch_height
# half_x and half_y name the notch's inner corner (W/2 and H/2 at jota_erb)
set half_x [expr {$die_width - $notch_width}]
set half_y $notch_height
set arm_min [expr {$arm_height + 2 * $margin_y}]
if {$die_height - $half_y < $arm_min} {
    error "floorplan: the north arm's height [expr {$die_height - $half_y}] um is under the window column's $arm_min um"
}
set core_l_area [expr {($die_width - 2 * $margin_x) * ($die_height - 2 * $margin_y) - $notch_width * $notch_height}]
puts [format "floorplan: die %.2f x %.2f um, notch %.2f x %.2f um, L %.0f um2 (square side %.1f, arm minimum %.1f), L core %.0f um2, utilization %.1f%%" \
    $die_width $die_height $notch_width $notch_height [expr {$die_width * $die_height - $notch_width * $notch_height}] \
    $side $arm_min $core_l_area [expr {100 * ($cell_area + $scan_area + $macro_area) / $core_l_area}]]

set die_polygon [list 0 0  $half_x 0  $half_x $half_y  $die_width $half_y  $die_width $die_height  0 $die_height]
set core_polygon [list \
    $margin_x $margin_y \
    [expr {$half_x - $margin_x}] $margin_y \
    [expr {$half_x - $margin_x}] [expr {$half_y + $margin_y}] \
    [expr {$die_width - $margin_x}] [expr {$half_y + $margin_y}] \
    [expr {$die_width - $margin_x}] [expr {$die_height - $margin_y}] \
    $margin_x [expr {$die_height - $margin_y}]]
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site

# Tracks
# The platform's tracks miss the cells' pin grid: 0.48 um in x and 0.42 um in
# y on Metal1 to Metal5 put every pin on a track.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

# Pins
# Each group is centred on its stretch of edge at a pitch of pin_pitch, on the
# layer's tracks. The router takes the notch, which lies inside the bounding
# box, as an obstruction, and a pin that touches it counts as a short: pins on
# the notch's inner edges stand notch_pin_inset back from the edge.
set pin_pitch 4.8
set pin_depth 1.0

proc ports_like {patterns} {
    set found {}
    foreach pattern $patterns {
        set group {}
        foreach bterm [$::block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name]} {
                regexp {\[(\d+)\]$} $name -> index
                lappend group [list [expr {[info exists index] ? $index : 0}] $name]
                unset -nocomplain index
            }
        }
        foreach entry [lsort -integer -index 0 $group] {
            lappend found [lindex $entry 1]
        }
    }
    return $found
}

# edge: side of the die the pin faces; at, from, to: the edge's line and the
# stretch along it that the group may use.
proc place_group {ports edge at from to {inset 0.0}} {
    set count [llength $ports]
    set span  [expr {($count - 1) * $::pin_pitch}]
    if {$span > $to - $from + 1e-6} {
        error "floorplan: [llength $ports] pins do not fit on $edge between $from and $to"
    }
    set start [expr {($from + $to - $span) / 2}]
    set half_depth [expr {$::pin_depth / 2 + $inset}]
    set i 0
    foreach port $ports {
        set along [expr {$start + $i * $::pin_pitch}]
        switch $edge {
            north { set layer $::io_layer_vertical;   set x [snap $along $::track_pitch_x]; set y [expr {$at - $half_depth}]; set size {0.2 1.0} }
            south { set layer $::io_layer_vertical;   set x [snap $along $::track_pitch_x]; set y [expr {$at + $half_depth}]; set size {0.2 1.0} }
            west  { set layer $::io_layer_horizontal; set y [snap $along $::track_pitch_y]; set x [expr {$at + $half_depth}]; set size {1.0 0.2} }
            east  { set layer $::io_layer_horizontal; set y [snap $along $::track_pitch_y]; set x [expr {$at - $half_depth}]; set size {1.0 0.2} }
        }
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size
        incr i
    }
}

set edge_keep 60.0
set north_clocks_west [ports_like {eth_tx_clk eth_rx_clk}]
set north_clocks_mid  [ports_like {core_clk fab_clk rio_clk}]
set north_signals [ports_like {rst_n test_mode scan_en scan_in* ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready ahb_hreadyout ahb_hrdata* ahb_hresp irq scan_out*}]
set west_upper [ports_like {eth_tx_tdata* eth_tx_tkeep* eth_tx_tlast eth_tx_tvalid eth_tx_tready}]
set west_lower [ports_like {eth_rx_tdata* eth_rx_tkeep* eth_rx_tlast eth_rx_tuser eth_rx_tvalid eth_rx_tready}]
set notch_horizontal [ports_like {rio_rx_tdata* rio_rx_tkeep* rio_rx_tlast rio_rx_tdest* rio_rx_tvalid rio_rx_tready}]
set notch_vertical   [ports_like {rio_tx_tdata* rio_tx_tkeep* rio_tx_tlast rio_tx_tuser rio_tx_tid* rio_tx_tvalid rio_tx_tready}]

# Clock ports: the Ethernet clocks at the west end of the north edge; the
# others at x = W/2, where their trunks run down to the notch's inner corner.
place_group $north_clocks_west north $die_height $edge_keep [expr {$edge_keep + 20}]
place_group $north_clocks_mid  north $die_height [expr {$half_x - 20}] [expr {$half_x + 20}]
place_group $north_signals     north $die_height [expr {$edge_keep + 40}] [expr {$half_x - $edge_keep}]
place_group $west_upper        west  0 [expr {$half_y + $edge_keep}] [expr {$die_height - $edge_keep}]
place_group $west_lower        west  0 $edge_keep [expr {$half_y - $edge_keep}]
place_group $notch_horizontal  south $half_y [expr {$half_x + $edge_keep}] [expr {$die_width - $edge_keep}] $notch_pin_inset
place_group $notch_vertical    east  $half_x $edge_keep [expr {$half_y - $edge_keep}] $notch_pin_inset

set unplaced {}
foreach bterm [$block getBTerms] {
    if {![string match *PLACED* [$bterm getFirstPinPlacementStatus]] && ![string match *FIRM* [$bterm getFirstPinPlacementStatus]]} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# Macro places
# A macro of a column keeps its pin edge (the bottom edge in R0, the top in
# MX) to a channel of macro_channel shared with its partner; a flow table's
# pin edge faces open logic. Other sides keep a halo. Places are snapped to
# the site grid in x and the rows in y.
set core_top   [expr {$die_height - $margin_y}]
set core_right [expr {$die_width - $margin_x}]
set notch_wall [expr {$half_x - $margin_x}]

# Rounding goes away from the neighbour that the gap is kept to: floor for a
# macro placed below or left of it, ceil for one above or right of it.
proc put_macro {inst x y orient x_round y_round} {
    set x [snap $x $::site_width $::margin_x $x_round]
    set y [snap $y $::row_height $::margin_y $y_round]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    return $y
}

# Orientations and gaps up or down a column: each pair faces across its
# channel, and two pairs stand back to back with a halo between them.
if {$ring_banks == 4} {
    set column_orients {R0 MX R0 MX}
    set column_gaps [list $macro_channel $macro_halo $macro_channel 0]
} else {
    set column_orients {R0 MX}
    set column_gaps [list $macro_channel 0]
}

# NE: the retransmit window against the east edge, from the north edge down,
# leaving the strip along the notch edge to the RapidIO receive logic. With
# pairs_on_edges the pinless north and east sides touch the core's edge.
set x [expr {$core_right - $edge_halo - $ram_width}]
set y [expr {$core_top - $edge_halo - $ram_height}]
foreach inst $window_rams orient $column_orients gap [lmap gap $column_gaps {
        expr {$gap == $macro_channel ? $window_channel : $gap}
    }] {
    set placed [put_macro $inst $x $y $orient floor floor]
    set y [expr {$placed - $gap - $ram_height}]
}

# SW: the reorder buffer centred between the west edge and the notch, from
# the south edge up, pins away from the south edge.
set x [expr {($margin_x + $notch_wall - $ram_width) / 2}]
set y [expr {$margin_y + $edge_halo}]
foreach inst $reorder_rams orient [lreverse $column_orients] gap $column_gaps {
    set placed [put_macro $inst $x $y $orient floor ceil]
    set y [expr {$placed + $ram_height + $gap}]
}

# NW: the flow tables follow their users and do not face each other, since
# two pin edges across one channel crowd it with the traffic that passes the
# corner of the L. Both stand against the north-east quadrant with their
# pins down, so that the west side of the north-west quadrant stays one wide
# passage. The receive table stands three channels above the arm's floor:
# every wire between the south-west and the north arm crosses the floor, and
# a table on it narrowed that crossing to the passages at its ends. The band
# under it is also the passage at x = W/2 between the north-east quadrant and
# the rest, which two channels filled on Metal3 and Metal5
# (runs/pd_route_corner.rst). Its pins face that band, toward the parser. The
# transmit table, toward the encapsulator, stands halfway between the
# receive table's back and the north edge, so that the register bank keeps
# the strip under the AHB pins.
# Both tables end two channels short of x = W/2. Ending at W/2, they left
# the traffic that runs north along that line one gcell column beside the
# receive table's east end, which overflowed Metal4 by one track on a
# changed netlist (runs/pd_table_passage.rst). One channel short served
# release 1.1; at 7.5 ns the repaired netlist filled Metal2 and Metal4 over
# the whole height of the table's east halo again and overflowed Metal4 by
# one track at its south-east corner (runs/pd_grade133.rst, trials t0, t3
# and t4). The tables' west ends then align with the reorder column's.
set tables_east [expr {$half_x - 2 * $macro_channel}]
set rx_y [put_macro [lindex $rx_table 0] [expr {$tables_east - $table_width}] [expr {$half_y + 3 * $macro_channel}] R0 floor ceil]
set rx_back [expr {$rx_y + $table_height + $macro_halo}]
set tx_y [expr {($rx_back + $core_top - $macro_halo - $table_height) / 2}]
# A level may place the transmit table higher: tx_table_share is the part of
# the free height between the receive table's back and the north edge that
# lies under the transmit table (a half above).
if {[info exists ::tx_table_share]} {
    set tx_y [expr {$rx_back + $::tx_table_share * ($core_top - $macro_halo - $table_height - $rx_back)}]
}
put_macro [lindex $tx_table 0] [expr {$tables_east - $table_width}] $tx_y R0 floor floor

# Keep-outs
# A hard blockage of macro_halo covers every side of a macro but its pin
# edge, clipped to the core's bounding box (a macro against the core's edge
# has no halo there).
set core_box [$block getCoreArea]
foreach inst [concat $window_rams $reorder_rams $tx_table $rx_table] {
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set x0 [expr {max([$box xMin] - $halo, [$core_box xMin])}]
    set x1 [expr {min([$box xMax] + $halo, [$core_box xMax])}]
    set y0 [expr {max([$box yMin] - $halo, [$core_box yMin])}]
    set y1 [expr {min([$box yMax] + $halo, [$core_box yMax])}]
    if {[$inst getOrient] eq "R0"} {
        set y0 [$box yMin]
    } else {
        set y1 [$box yMax]
    }
    odb::dbBlockage_create $block $x0 $y0 $x1 $y1
}

# Rows
# Rows go from under the macros and from their side halos, so that no short
# row piece is left without a TopMetal1 strap of each net above it. The row
# that touches a macro's top or bottom goes too, or its rail would lie on the
# macro's Metal1 obstruction.
cut_rows -halo_width_x $macro_halo -halo_width_y [expr {$row_height / 2}]

save_stage 1_floorplan
