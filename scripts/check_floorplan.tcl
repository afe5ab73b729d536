# ----------------------------------------------------------------------------
# check_floorplan.tcl  Placed design held to the floorplan targets
# ----------------------------------------------------------------------------
# Run in the layout tool from the repository root, with CHECK_DB naming a
# placed database (default: the last placement stage). Exits 1 on any miss.

source flow/settings.tcl
set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/4_4_repair_timing.odb"}]
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $database

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set failures 0
set checks   0

proc verdict {ok what} {
    incr ::checks
    if {$ok} {
        puts "pass  $what"
    } else {
        puts "FAIL  $what"
        incr ::failures
    }
}

proc um {value} {
    expr {double($value) / $::dbu}
}

# Outline
# The die is an L: its bounding box with a notch cut out of the south-east
# corner. The notch's inner corner is the polygon's one point inside the
# box; half_x and half_y name it (W/2 and H/2 at jota_erb).
set corners {}
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    lappend corners [list [um $x] [um $y]]
}
set half_x 0.0
set half_y 0.0
set inner {}
foreach corner $corners {
    lassign $corner x y
    if {$x > 0.01 && $x < $die_width - 0.01 && $y > 0.01 && $y < $die_height - 0.01} { lappend inner $corner }
}
set box_corners [list [list 0.0 0.0] [list $die_width 0.0] [list $die_width $die_height] [list 0.0 $die_height]]
set on_box 0
foreach corner $corners {
    lassign $corner x y
    foreach box_corner $box_corners {
        lassign $box_corner bx by
        if {abs($x - $bx) < 0.01 && abs($y - $by) < 0.01} { incr on_box }
    }
}
set is_l [expr {[llength $corners] == 6 && [llength $inner] == 1 && $on_box == 3}]
if {$is_l} { lassign [lindex $inner 0] half_x half_y }
set notch_width  [expr {$die_width - $half_x}]
set notch_height $half_y
# The south-east box corner is the one the L leaves out
set south_east_cut [expr {$is_l && [lsearch -exact $corners [list $die_width 0.0]] < 0}]
verdict [expr {$is_l && $south_east_cut}] \
    [format "die is an L with a notch cut out of the south-east corner (%d corners, inner corner %.2f, %.2f um)" \
        [llength $corners] $half_x $half_y]

# The notch is the RapidIO PCS's slot: a PCS that fits jota_erb's notch
# must fit every level's (design review C-3).
lassign $pcs_slot slot_width slot_height
verdict [expr {$notch_width >= $slot_width - 0.001 && $notch_height >= $slot_height - 0.001}] \
    [format "notch %.2f x %.2f um holds the PCS slot of %.2f x %.2f um" $notch_width $notch_height $slot_width $slot_height]
set box_area [expr {$die_width * $die_height}]
set l_area   [expr {$box_area - $notch_width * $notch_height}]
puts [format "      box %.2f x %.2f um = %.0f um2, L %.0f um2" $die_width $die_height $box_area $l_area]

# The core is the die inset by its margins, so the notch takes the same
# width and height out of the core's bounding box.
set core [$block getCoreArea]
set core_area [expr {[um [expr {[$core xMax] - [$core xMin]}]] * [um [expr {[$core yMax] - [$core yMin]}]] - $notch_width * $notch_height}]

# Utilization
set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set used [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$used >= $utilization - 0.005 && $used <= $place_density}] \
    [format "utilization %.1f%% (at least %.0f%%, the outline's target, and at most %.0f%%, the placement density)" \
        [expr {100 * $used}] [expr {100 * $utilization}] [expr {100 * $place_density}]]

# Macros
# Two or four window and reorder macros each (the level's ring memories),
# and the two flow tables
set ring_macros [expr {[llength [lsearch -all -glob [lmap inst $macros { $inst getName }] u_window.*]]}]
verdict [expr {$ring_macros in {2 4} && [llength $macros] == 2 * $ring_macros + 2}] \
    "[expr {2 * $ring_macros + 2}] macros, $ring_macros a ring memory ([llength $macros])"
set macro_quadrant(u_window.*)      {east north}
set macro_quadrant(u_reorder_ram.*) {west south}
set macro_quadrant(u_txflow.*)      {west north}
set macro_quadrant(u_rxflow.*)      {west north}

proc pin_side {inst} {
    expr {[$inst getOrient] eq "R0" ? "south" : "north"}
}

foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    set x0 [um [$box xMin]]; set x1 [um [$box xMax]]
    set y0 [um [$box yMin]]; set y1 [um [$box yMax]]
    verdict [expr {[$inst getOrient] in {R0 MX}}] "$name is not rotated ([$inst getOrient])"
    verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed ([$inst getPlacementStatus])"
    set on_grid [expr {[$box xMin] % round(0.005 * $dbu) == 0 && [$box yMin] % round(0.005 * $dbu) == 0}]
    verdict $on_grid "$name is on the manufacturing grid"
    foreach {pattern sides} [array get macro_quadrant] {
        if {[string match $pattern $name]} {
            lassign $sides east_west north_south
            set in_x [expr {$east_west eq "east" ? $x0 >= $half_x : $x1 <= $half_x}]
            set in_y [expr {$north_south eq "north" ? $y0 >= $half_y : $y1 <= $half_y}]
            verdict [expr {$in_x && $in_y}] "$name lies in the $north_south-$east_west quadrant"
        }
    }
    # Off the notch edges, whose pins feed the RapidIO logic
    set gaps {}
    if {$x1 > $half_x} { lappend gaps [expr {$y0 - $half_y}] }
    if {$y0 < $half_y} { lappend gaps [expr {$half_x - $x1}] }
    if {[llength $gaps]} {
        set gap [tcl::mathfunc::min {*}$gaps]
        verdict [expr {$gap >= $notch_clearance}] [format "%s keeps %.0f um from the notch edges (%.1f)" $name $notch_clearance $gap]
    }
}

# Pairs on the core's edges
# At a level with pairs_on_edges each pair's pinless outer sides touch the
# core's edge: the window pair north and east, the reorder pair south
# (design review C-2).
if {$pairs_on_edges} {
    set core_x1 [um [$core xMax]]; set core_y0 [um [$core yMin]]; set core_y1 [um [$core yMax]]
    set window_top 0.0; set window_east 0.0; set reorder_bottom $die_height
    foreach inst $macros {
        set box [$inst getBBox]
        if {[string match u_window.* [$inst getName]]} {
            set window_top  [expr {max($window_top, [um [$box yMax]])}]
            set window_east [expr {max($window_east, [um [$box xMax]])}]
        }
        if {[string match u_reorder_ram.* [$inst getName]]} {
            set reorder_bottom [expr {min($reorder_bottom, [um [$box yMin]])}]
        }
    }
    # Against means within the grid step that the macro's place is snapped
    # to: a row in y, a site in x, where no row or site fits
    verdict [expr {$core_y1 - $window_top >= 0 && $core_y1 - $window_top < $row_height
                   && $core_x1 - $window_east >= 0 && $core_x1 - $window_east < $site_width}] \
        [format "window pair against the core's north and east edges (%.2f of %.2f, %.2f of %.2f um)" \
            $window_top $core_y1 $window_east $core_x1]
    verdict [expr {$reorder_bottom - $core_y0 >= 0 && $reorder_bottom - $core_y0 < $row_height}] \
        [format "reorder pair against the core's south edge (%.2f of %.2f um)" $reorder_bottom $core_y0]
}

# Pairs and channels
# Macros that overlap in x and stand one above the other either face each
# other across a channel (pin edges toward each other) or stand back to back
# at a halo's distance; a pin edge never faces a macro's back.
foreach a $macros {
    set faced 0
    foreach b $macros {
        if {$a eq $b} continue
        set box_a [$a getBBox]; set box_b [$b getBBox]
        set overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        if {$overlap <= 0 || [$box_b yMin] < [$box_a yMax]} continue
        # b stands above a
        set gap [um [expr {[$box_b yMin] - [$box_a yMax]}]]
        set a_up   [expr {[pin_side $a] eq "north"}]
        set b_down [expr {[pin_side $b] eq "south"}]
        set nearest 1
        foreach c $macros {
            set box_c [$c getBBox]
            if {$c ne $a && $c ne $b && [$box_c yMin] >= [$box_a yMax] && [$box_c yMax] <= [$box_b yMin]
                && min([$box_a xMax], [$box_c xMax]) > max([$box_a xMin], [$box_c xMin])} {
                set nearest 0
            }
        }
        if {!$nearest} continue
        if {$a_up && $b_down} {
            verdict [expr {$gap >= $macro_channel}] [format "%s and %s face each other across %.1f um (at least %.0f)" \
                [$a getName] [$b getName] $gap $macro_channel]
        } elseif {!$a_up && !$b_down} {
            verdict [expr {$gap >= $macro_halo}] [format "%s and %s stand back to back %.1f um apart (at least %.0f)" \
                [$a getName] [$b getName] $gap $macro_halo]
        } else {
            verdict [expr {$gap >= $macro_channel + $macro_halo}] [format "%s and %s: a pin edge faces a back %.1f um away" \
                [$a getName] [$b getName] $gap]
        }
    }
}
# The flow tables face logic, not a partner.
foreach inst $macros {
    if {![string match u_window.* [$inst getName]] && ![string match u_reorder_ram.* [$inst getName]]} continue
    set partner 0
    foreach other $macros {
        if {$other eq $inst} continue
        set box_a [$inst getBBox]; set box_b [$other getBBox]
        set overlap [expr {min([$box_a xMax], [$box_b xMax]) - max([$box_a xMin], [$box_b xMin])}]
        set facing [expr {[pin_side $inst] eq "north" ? [$box_b yMin] >= [$box_a yMax] && [pin_side $other] eq "south"
                                                      : [$box_b yMax] <= [$box_a yMin] && [pin_side $other] eq "north"}]
        if {$overlap > 0 && $facing} {
            set partner 1
        }
    }
    verdict $partner "[$inst getName] faces a partner across a channel"
}

# Keep-outs
# No standard cell lies within a halo of a macro's ends or back.
set intruders 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [expr {round($macro_halo * $dbu)}]
        set x0 [expr {[$box xMin] - $halo}]; set x1 [expr {[$box xMax] + $halo}]
        set y0 [expr {[$box yMin] - $halo}]; set y1 [expr {[$box yMax] + $halo}]
        if {[pin_side $macro] eq "south"} { set y0 [$box yMin] } else { set y1 [$box yMax] }
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            incr intruders
            if {$intruders <= 5} {
                puts "      [$inst getName] lies in the keep-out of [$macro getName]"
            }
        }
    }
}
verdict [expr {$intruders == 0}] "no cell in a macro keep-out ($intruders)"

# Pins
proc pin_box {name} {
    set bterm [$::block findBTerm $name]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc on_edge {name edge} {
    lassign [pin_box $name] x0 y0 x1 y1
    set h $::half_x; set v $::half_y
    switch $edge {
        north      { expr {abs($y1 - $::die_height) < 0.01} }
        west_upper { expr {$x0 < 0.01 && $y0 >= $v} }
        west_lower { expr {$x0 < 0.01 && $y1 <= $v} }
        notch_h    { expr {abs($y0 - $v - $::notch_pin_inset) < 0.01 && $x0 >= $h} }
        notch_v    { expr {abs($x1 - $h + $::notch_pin_inset) < 0.01 && $y1 <= $v} }
    }
}

set edge_of {
    core_clk north fab_clk north rio_clk north eth_tx_clk north eth_rx_clk north
    rst_n north test_mode north scan_en north scan_in* north scan_out* north ahb_* north irq north
    eth_tx_* west_upper eth_rx_* west_lower rio_rx_* notch_h rio_tx_* notch_v
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set wanted ""
    foreach {pattern edge} $edge_of {
        if {[string match $pattern $name]} {
            set wanted $edge
            break
        }
    }
    if {$wanted eq "" || ![on_edge $name $wanted]} {
        puts "      $name is not on its edge ([expr {$wanted eq "" ? "none in the plan" : $wanted}])"
        incr misplaced
    }
}
verdict [expr {$misplaced == 0}] "every signal pin lies on its edge ($misplaced misplaced)"

foreach clock {eth_tx_clk eth_rx_clk} {
    lassign [pin_box $clock] x0
    verdict [expr {$x0 < $die_width / 8}] [format "%s at the west end of the north edge (x %.1f)" $clock $x0]
}
foreach clock {core_clk fab_clk rio_clk} {
    lassign [pin_box $clock] x0
    verdict [expr {abs($x0 - $half_x) <= 50}] [format "%s near x = W/2 (x %.1f, W/2 %.1f)" $clock $x0 $half_x]
}

# Routing layers
verdict [expr {$signal_layers eq "Metal1-Metal5"}] "signal routing layers $signal_layers (Metal1-Metal5)"
set above 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 5} { incr above }
        }
    }
}
verdict [expr {$above == 0}] "no signal pin above Metal5 ($above)"
set top_metal2 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getName] eq "TopMetal2"} { incr top_metal2 }
        }
    }
}
verdict [expr {$top_metal2 == 0}] "no supply shape on TopMetal2, which is the chip's ($top_metal2)"

puts "check_floorplan: $checks checks, $failures failed"
if {$failures} {
    exit 1
}
