# ----------------------------------------------------------------------------
# port_buffers.tcl  One buffer at each data pin, fixed before global placement
# ----------------------------------------------------------------------------
# Sourced by flow/place.tcl in its session, after the power grid and before
# global placement. doc/plan.rst, section "Boundary buffers", derives the
# buffer and the distance.
#
# Every data input, scan_in, scan_en, test_mode and rst_n included, drives
# exactly one sg13g2_buf_4 whose input lies within port_buffer_reach of the
# pin; every data output, scan_out included, is driven by exactly one. The
# buffers are FIXED and do-not-touch, and so are the nets between pin and
# buffer: no later placement, repair or scan step moves, sizes or loads them.
# Clock ports keep their trees. An input that the netlist reads nowhere
# (ahb_htrans[0]) has no net inside the block and gets no buffer.
#
# The scan ports are constant until the chains are stitched: scan_in's
# buffer drives a net with no load yet, and scan_out's buffer is driven by
# the netlist's tie cell. flow/scan_stitch.tcl joins the chains to these
# buffers' nets.

set port_buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set pb_block [ord::get_db_block]
set pb_dbu   [$pb_block getDbUnitsPerMicron]

# Step 1: ports to buffer
# Data ports with a net inside the block, in name order so that the places
# repeat from run to run.
proc port_buffer_ports {} {
    set ports {}
    foreach bterm [$::pb_block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $::clock_port_names} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL" || ([$bterm getIoType] eq "INPUT" && [llength [$net getITerms]] == 0
                                && ![string match scan_in* $name])} {
            puts "port buffers: $name has no load inside the block, no buffer"
            continue
        }
        lappend ports $bterm
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $ports
}

# Step 2: a site for each buffer
# The pin's point on the core boundary is found by moving it straight into
# the core. Candidate places are whole sites in rows near that point; the
# nearest free one, by Manhattan distance from the pin to the buffer's
# signal pin at the boundary side, is taken. A place is free if it lies in
# one row, overlaps no instance or blockage, and keeps one free site to each
# side of an earlier buffer (the legalizer's padding).
set pb_taken {}
proc pb_overlaps {x0 y0 x1 y1} {
    foreach box $::pb_taken {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc pb_rows_near {y reach} {
    set found {}
    foreach row [$::pb_block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - $y) <= $reach || abs([$box yMax] - $y) <= $reach} {
            lappend found $row
        }
    }
    return $found
}

# Hard blockages and the instances placed so far (the macros), read once
set pb_fixed {}
foreach blockage [$pb_block getBlockages] {
    if {[$blockage isSoft] || [$blockage getMaxDensity] > 0} { continue }
    set box [$blockage getBBox]
    lappend pb_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach inst [$pb_block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    lappend pb_fixed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc pb_blocked {x0 y0 x1 y1} {
    foreach box $::pb_fixed {
        lassign $box a0 b0 a1 b1
        if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
            return 1
        }
    }
    return 0
}

proc pb_site_for {bterm} {
    set pin_box [$bterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set width  [$::port_buffer_master getWidth]
    set height [$::port_buffer_master getHeight]
    set pad    [expr {round($::site_width * $::pb_dbu)}]
    set reach  [expr {round($::port_buffer_reach * $::pb_dbu)}]
    set best {}
    foreach row [pb_rows_near $py $reach] {
        set rbox  [$row getBBox]
        set site  [[$row getSite] getWidth]
        set y0    [$rbox yMin]
        set orient [$row getOrient]
        # whole sites from the pin's x outwards, within the reach
        set first [expr {max([$rbox xMin], $px - $reach)}]
        set last  [expr {min([$rbox xMax] - $width, $px + $reach)}]
        set first [expr {[$rbox xMin] + (($first - [$rbox xMin] + $site - 1) / $site) * $site}]
        for {set x $first} {$x <= $last} {incr x $site} {
            set cx [expr {$x + $width / 2}]
            set cy [expr {$y0 + $height / 2}]
            set distance [expr {abs($cx - $px) + abs($cy - $py)}]
            if {$distance > $reach} { continue }
            if {$best ne "" && $distance >= [lindex $best 0]} { continue }
            if {[pb_overlaps [expr {$x - $pad}] $y0 [expr {$x + $width + $pad}] [expr {$y0 + $height}]]} { continue }
            if {[pb_blocked $x $y0 [expr {$x + $width}] [expr {$y0 + $height}]]} { continue }
            set best [list $distance $x $y0 $orient]
        }
    }
    return $best
}

# Step 3: insert and fix
# An input's loads move to a new net behind the buffer; an output's driver
# and any reader inside the block move to a new net in front of it. The
# port's own net keeps the port's name, so constraints still find it.
set pb_count 0
set pb_worst 0.0
foreach bterm [port_buffer_ports] {
    set name [$bterm getName]
    set base [string map {[ _ ] ""} $name]
    set net  [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $pb_block $name]
        $bterm connect $net
    }
    if {[llength [$net getBTerms]] != 1} {
        error "port buffers: $name shares its net with another port"
    }
    set place [pb_site_for $bterm]
    if {$place eq ""} {
        error "port buffers: no free site within $port_buffer_reach um of $name"
    }
    lassign $place distance x y orient
    set buffer [odb::dbInst_create $pb_block $port_buffer_master port_buf_$base]
    set inner  [odb::dbNet_create $pb_block port_buf_${base}_net]
    set moved  [$net getITerms]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "INPUT"} {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    }
    $buffer setOrient $orient
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    $buffer setDoNotTouch 1
    $net setDoNotTouch 1
    lappend pb_taken [list $x $y [expr {$x + [$port_buffer_master getWidth]}] [expr {$y + [$port_buffer_master getHeight]}]]
    set pb_worst [expr {max($pb_worst, double($distance) / $pb_dbu)}]
    incr pb_count
}
global_connect
puts [format "port buffers: %d %s fixed, largest distance from pin to buffer centre %.2f um (reach %.1f um)" \
    $pb_count $port_buffer_cell $pb_worst $port_buffer_reach]
