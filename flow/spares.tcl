# ----------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters for metal-only changes
# ----------------------------------------------------------------------------
# Sourced by flow/place.tcl before global placement (doc/plan.rst, section 8)

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Cluster contents
# Two rows of cells, abutted: the flops with their ties below, the gates
# with theirs above. Each entry is name, master and the tie of its inputs.
# Every tie drives at most 7 inputs, under the fanout limit of 8.
set spare_rows {
    {
        {flop_0  sg13g2_sdfrbpq_1 lo_0}
        {tielo_0 sg13g2_tielo     {}}
        {flop_1  sg13g2_sdfrbpq_1 lo_1}
        {tielo_1 sg13g2_tielo     {}}
        {tiehi_0 sg13g2_tiehi     {}}
    }
    {
        {nand2_0 sg13g2_nand2_1   hi_0}
        {nand2_1 sg13g2_nand2_1   hi_0}
        {and2_0  sg13g2_and2_1    hi_0}
        {tielo_2 sg13g2_tielo     {}}
        {nor2_0  sg13g2_nor2_1    lo_2}
        {nor2_1  sg13g2_nor2_1    lo_2}
        {a21oi_0 sg13g2_a21oi_1   lo_2}
        {tielo_3 sg13g2_tielo     {}}
        {or2_0   sg13g2_or2_1     lo_3}
        {xor2_0  sg13g2_xor2_1    lo_3}
        {mux2_0  sg13g2_mux2_1    lo_3}
        {tielo_4 sg13g2_tielo     {}}
        {o21ai_0 sg13g2_o21ai_1   lo_4}
        {inv_0   sg13g2_inv_1     lo_4}
        {inv_1   sg13g2_inv_1     lo_4}
        {buf_0   sg13g2_buf_1     lo_4}
        {buf_1   sg13g2_buf_4     lo_4}
    }
}
set tie_output {tielo_0 lo_0 tielo_1 lo_1 tielo_2 lo_2 tielo_3 lo_3 tielo_4 lo_4 tiehi_0 hi_0}

# Footprint
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu  [expr {round($row_height * $dbu)}]
set row_widths {}
foreach cells $spare_rows {
    set width 0
    foreach cell $cells { incr width [[$db findMaster [lindex $cell 1]] getWidth] }
    lappend row_widths $width
}
set cluster_width [tcl::mathfunc::max {*}$row_widths]

# Row segments by height
# cut_rows leaves several rows on one height around the macros.
array set segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [array names segments]]

proc segment_holding {y x0 x1} {
    if {![info exists ::segments($y)]} { return "" }
    foreach segment $::segments($y) {
        lassign $segment low high orient
        if {$x0 >= $low && $x1 <= $high} { return $orient }
    }
    return ""
}

# Taken area
# Placed cells (macros, port buffers) and hard blockages, halos among them;
# partial blockages only guide the placer.
set taken {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc is_free {x0 y0 x1 y1} {
    foreach box $::taken {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 0 }
    }
    return 1
}

# Nearest free place for a cluster centred on (x, y), within reach: the
# lower left corner on the site grid and on a row whose next row is there
# too. Returns {x y} of the corner, or nothing. A site is kept free on
# either side, because a fixed neighbour's padding may reach into it.
proc free_place {x y reach} {
    set width  $::cluster_width
    set height [expr {[llength $::spare_rows] * $::row_dbu}]
    set candidates {}
    foreach row_y $::row_ys {
        set dy [expr {abs($row_y + $height / 2 - $y)}]
        if {$dy > $reach} continue
        set ideal [expr {$x - $width / 2}]
        set origin [lindex $::segments($row_y) 0 0]
        set first [expr {$origin + (($ideal - $reach - $origin) / $::site_dbu) * $::site_dbu}]
        for {set x0 $first} {$x0 <= $ideal + $reach} {incr x0 [expr {4 * $::site_dbu}]} {
            set dx [expr {abs($x0 + $width / 2 - $x)}]
            if {$dx + $dy <= $reach} { lappend candidates [list [expr {$dx + $dy}] $x0 $row_y] }
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x0 y0
        set fits 1
        for {set k 0} {$k < [llength $::spare_rows]} {incr k} {
            if {[segment_holding [expr {$y0 + $k * $::row_dbu}] $x0 [expr {$x0 + $width}]] eq ""} { set fits 0; break }
        }
        if {$fits && [is_free [expr {$x0 - $::site_dbu}] $y0 [expr {$x0 + $width + $::site_dbu}] [expr {$y0 + $height}]]} {
            return [list $x0 $y0]
        }
    }
    return ""
}

# Cluster
# Cells abut from the corner, each in its row's orientation, fixed. Inputs
# go to the cluster's ties, outputs stay open, flops take no clock and stay
# in reset. Gates and ties are also marked do-not-touch so that repair never
# sizes or buffers them; the flops are left free, as the tree builder stops
# at a do-not-touch register.
set clusters {}
proc add_cluster {x0 y0} {
    global block db
    set index [llength $::clusters]
    set prefix [format spare_%02d $index]
    array set net {}
    foreach {tie name} $::tie_output {
        set net($name) [odb::dbNet_create $block ${prefix}_$name]
    }
    for {set k 0} {$k < [llength $::spare_rows]} {incr k} {
        set y [expr {$y0 + $k * $::row_dbu}]
        set orient [segment_holding $y $x0 [expr {$x0 + $::cluster_width}]]
        set x $x0
        foreach cell [lindex $::spare_rows $k] {
            lassign $cell name master_name tie
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${prefix}_$name]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            incr x [$master getWidth]
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {[dict exists $::tie_output $name]} { $iterm connect $net([dict get $::tie_output $name]) }
                    continue
                }
                $iterm connect $net($tie)
            }
            if {![string match *flop* $name]} { $inst setDoNotTouch 1 }
        }
    }
    foreach name [array names net] { $net($name) setDoNotTouch 1 }
    lappend ::taken [list $x0 $y0 [expr {$x0 + $::cluster_width}] [expr {$y0 + [llength $::spare_rows] * $::row_dbu}]]
    lappend ::clusters [list [expr {$x0 + $::cluster_width / 2}] [expr {$y0 + [llength $::spare_rows] * $::row_dbu / 2}]]
}

proc nearest_cluster {x y} {
    set best ""
    foreach cluster $::clusters {
        lassign $cluster cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < $best} { set best $distance }
    }
    return $best
}

# Lattice
# A checkerboard over the core: columns and levels at most spare_pitch
# apart, with the first and last on the core's edges, and a point wherever
# column plus level is even. No point of the core then lies farther than
# spare_pitch from a lattice point, measured along x plus y. A point whose
# free place lies beyond half a pitch (in a macro or the notch) is skipped,
# and the next step fills what that leaves.
set core  [$block getCoreArea]
set pitch [expr {round($spare_pitch * $dbu)}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($pitch)))}]
set levels  [expr {int(ceil(([$core yMax] - [$core yMin]) / double($pitch)))}]
set step_x  [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set step_y  [expr {([$core yMax] - [$core yMin]) / double($levels)}]
for {set column 0} {$column <= $columns} {incr column} {
    for {set level [expr {$column % 2}]} {$level <= $levels} {incr level 2} {
        set x [expr {round([$core xMin] + $column * $step_x)}]
        set y [expr {round([$core yMin] + $level * $step_y)}]
        set place [free_place $x $y [expr {$pitch / 2}]]
        if {$place ne ""} { add_cluster {*}$place }
    }
}
set lattice_count [llength $clusters]

# Gaps
# Probe points on the free sites of every fifth row, 20 um apart. While a
# probe lies farther than the reach less that spacing from every cluster,
# the farthest one gets a cluster at its nearest free place.
set probe_step [expr {round(20.0 * $dbu)}]
set gap_limit  [expr {round(($spare_reach - 20.0) * $dbu)}]
set probes {}
for {set k 0} {$k < [llength $row_ys]} {incr k 5} {
    set y [lindex $row_ys $k]
    foreach segment $segments($y) {
        lassign $segment low high
        for {set x $low} {$x < $high} {incr x $probe_step} {
            if {![is_free $x $y [expr {$x + $site_dbu}] [expr {$y + $row_dbu}]]} continue
            lappend probes [list $x $y [nearest_cluster $x $y]]
        }
    }
}
while 1 {
    set worst [lindex [lsort -integer -decreasing -index 2 $probes] 0]
    lassign $worst x y distance
    if {$distance <= $gap_limit} break
    set place [free_place $x $y $pitch]
    if {$place eq ""} {
        error [format "spares: no free place within a pitch of (%.2f, %.2f) um" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    add_cluster {*}$place
    lassign [lindex $clusters end] cx cy
    set probes [lmap probe $probes {
        lassign $probe x y distance
        list $x $y [expr {min($distance, abs($cx - $x) + abs($cy - $y))}]
    }]
}

# The placer's padding would keep a free site right of every cell, and
# the cells of a cluster abut.
set_placement_padding -instances [get_cells spare_*] -left 0 -right 0
global_connect

# Place list
# The spare check compares every later database with this list.
set channel [open $build_dir/spares.place.txt w]
puts $channel "# instance master x_um y_um orient"
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    if {![string match spare_* [$inst getName]]} continue
    lassign [$inst getLocation] x y
    puts $channel [format "%s %s %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient]]
}
close $channel

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    incr spare_cells
}
puts [format "spares: %d clusters (%d on the lattice, %d in its gaps), %d cells, %.0f um2, cluster %.2f x %.2f um" \
    [llength $clusters] $lattice_count [expr {[llength $clusters] - $lattice_count}] $spare_cells $spare_area \
    [expr {double($cluster_width) / $dbu}] [expr {[llength $spare_rows] * $row_height}]]
