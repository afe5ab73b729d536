# ----------------------------------------------------------------------------
# grid_tracks.tcl  Routing tracks taken by the supply grid
# ----------------------------------------------------------------------------
# laypnr -exit scripts/grid_tracks.tcl with GRID_DB set to a database of the
# grid stage or later. Within the standard-cell rows, a track counts as taken
# where a wire of the layer's minimum width on it would come closer than the
# minimum spacing to a VDD or VSS shape (rails, via stacks, straps).

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(GRID_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set layers {Metal2 Metal3 Metal4 Metal5}

# Supply shapes by layer
foreach name $layers {
    set shapes($name) {}
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer eq "NULL" || [$layer getName] ni $layers} continue
                    lappend shapes([$layer getName]) [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            } else {
                set name [[$sbox getTechLayer] getName]
                if {$name ni $layers} continue
                lappend shapes($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
            }
        }
    }
}

# Merged intervals of a list of {lo hi}
proc merge {intervals} {
    set merged {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval lo hi
        if {[llength $merged] && $lo <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $hi)}]
        } else {
            lappend merged [list $lo $hi]
        }
    }
    return $merged
}

# Tracks of one grid (offset, pitch) that fall within the intervals
proc tracks_in {intervals offset pitch} {
    set count 0
    foreach interval $intervals {
        lassign $interval lo hi
        set first [expr {int(ceil(double($lo - $offset) / $pitch))}]
        set last  [expr {int(floor(double($hi - $offset) / $pitch))}]
        if {$last >= $first} { incr count [expr {$last - $first + 1}] }
    }
    return $count
}

# Row pieces, and their indices by the row grid's step
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set row_base   [lindex [lsort -integer -index 1 $rows] 0 1]
set row_height [expr {round($row_height * $dbu)}]
set i 0
foreach row $rows {
    dict lappend rows_at [expr {([lindex $row 1] - $row_base) / $row_height}] $i
    incr i
}

puts [format "%-7s %-10s %10s %10s %7s" layer direction taken total share]
foreach name $layers {
    set layer [$tech findLayer $name]
    set grid  [$block findTrackGrid $layer]
    set clearance [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    if {$vertical} {
        set offset [lindex [$grid getGridPatternX 0] 0]
        set pitch  [lindex [$grid getGridPatternX 0] 2]
    } else {
        set offset [lindex [$grid getGridPatternY 0] 0]
        set pitch  [lindex [$grid getGridPatternY 0] 2]
    }

    # Shapes indexed by row: a row meets the shapes that overlap its height
    set by_row [dict create]
    foreach shape $shapes($name) {
        lassign $shape x0 y0 x1 y1
        set k0 [expr {int(floor(double($y0 - $row_base) / $row_height))}]
        set k1 [expr {int(floor(double($y1 - 1 - $row_base) / $row_height))}]
        for {set k $k0} {$k <= $k1} {incr k} {
            if {![dict exists $rows_at $k]} continue
            foreach i [dict get $rows_at $k] {
                lassign [lindex $rows $i] rx0 ry0 rx1 ry1
                if {$x1 > $rx0 && $x0 < $rx1} {
                    dict lappend by_row $i $shape
                }
            }
        }
    }

    # Vertical layers: track crossings of each row; horizontal layers: track
    # length along each row, in database units
    set taken 0
    set total 0
    set i 0
    foreach row $rows {
        lassign $row rx0 ry0 rx1 ry1
        set row_shapes [expr {[dict exists $by_row $i] ? [dict get $by_row $i] : {}}]
        if {$vertical} {
            set intervals {}
            foreach shape $row_shapes {
                lassign $shape x0 y0 x1 y1
                lappend intervals [list [expr {max($rx0, $x0 - $clearance)}] [expr {min($rx1, $x1 + $clearance)}]]
            }
            incr taken [tracks_in [merge $intervals] $offset $pitch]
            incr total [tracks_in [list [list $rx0 $rx1]] $offset $pitch]
        } else {
            set first [expr {int(ceil(double($ry0 - $offset) / $pitch))}]
            set last  [expr {int(floor(double($ry1 - $offset) / $pitch))}]
            for {set t $first} {$t <= $last} {incr t} {
                set y [expr {$offset + $t * $pitch}]
                set intervals {}
                foreach shape $row_shapes {
                    lassign $shape x0 y0 x1 y1
                    if {$y > $y0 - $clearance && $y < $y1 + $clearance} {
                        lappend intervals [list [expr {max($rx0, $x0 - $clearance)}] [expr {min($rx1, $x1 + $clearance)}]]
                    }
                }
                foreach interval [merge $intervals] {
                    incr taken [expr {[lindex $interval 1] - [lindex $interval 0]}]
                }
                incr total [expr {$rx1 - $rx0}]
            }
        }
        incr i
    }
    puts [format "%-7s %-10s %10d %10d %6.1f%%" $name [expr {$vertical ? "vertical" : "horizontal"}] \
        $taken $total [expr {100.0 * $taken / $total}]]
}
