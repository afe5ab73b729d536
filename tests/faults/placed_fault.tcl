# ----------------------------------------------------------------------------
# placed_fault.tcl  One floorplan or placement fault in a database copy
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
# The notch 1 um short of the PCS slot in height. The database offers no
# polygon outline to a script, so the stage's DEF is read instead, with the
# notch's inner corner and its east end 1 um lower on DIEAREA.
if {$::env(FAULT_KIND) eq "notch_short"} {
    set channel [open [file rootname $::env(FAULT_IN)].def]
    set text [read $channel]
    close $channel
    if {![regexp -line {^DIEAREA (.*) ;$} $text -> points]} {
        puts "FAULT no DIEAREA in [file rootname $::env(FAULT_IN)].def"
        exit 1
    }
    set corners [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $points]
    set ys {}
    foreach {all x y} $corners { lappend ys $y }
    set top [tcl::mathfunc::max {*}$ys]
    set moved {}
    foreach {all x y} $corners {
        if {$y > 0 && $y < $top} { set y [expr {$y - 1000}] }
        lappend moved "( $x $y )"
    }
    regsub -line {^DIEAREA .* ;$} $text "DIEAREA [join $moved { }] ;" text
    file mkdir [file dirname $::env(FAULT_OUT)]
    set bad [file rootname $::env(FAULT_OUT)].def
    set channel [open $bad w]
    puts -nonewline $channel $text
    close $channel
    read_def $bad
    write_db $::env(FAULT_OUT)
    puts "FAULT notch_short: notch 1 um short in height ([join $moved { }])"
    exit 0
}

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set kind  $::env(FAULT_KIND)

# Sorted by name, so that a rerun on the same database makes the same copy
proc first_by_name {objects} {
    lindex [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects] 0
}

set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $macros]} {
    puts "FAULT no macro in $::env(FAULT_IN)"
    exit 1
}
set macro [first_by_name $macros]

switch $kind {
    macro_rotated {
        # Turned a quarter in place; the check must see the orientation
        $macro setPlacementStatus PLACED
        $macro setOrient R90
        $macro setPlacementStatus FIRM
        set what "[$macro getName] rotated to R90"
    }
    pin_moved {
        # An Ethernet receive pin taken from the west edge to the north edge
        set bterm [$block findBTerm {eth_rx_tdata[0]}]
        set bpin  [lindex [$bterm getBPins] 0]
        set box   [lindex [$bpin getBoxes] 0]
        set layer [[ord::get_db_tech] findLayer $io_layer_vertical]
        set width [expr {max([$box getDX], [$box getDY])}]
        set die   [$block getDieArea]
        set x     [expr {([$die xMax] / 4 / 480) * 480}]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer [expr {$x - [$layer getWidth] / 2}] [expr {[$die yMax] - $width}] \
            [expr {$x + [$layer getWidth] / 2}] [$die yMax]
        $bpin setPlacementStatus PLACED
        set what "eth_rx_tdata\[0\] moved to the north edge at x [expr {double($x) / [$block getDbUnitsPerMicron]}] um"
    }
    macro_unfixed {
        $macro setPlacementStatus PLACED
        set what "[$macro getName] left unfixed (PLACED)"
    }
    supply_open {
        set cells [lmap inst [$block getInsts] {
            expr {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] ? [continue] : $inst}
        }]
        set cell [first_by_name $cells]
        set pin ""
        foreach iterm [$cell getITerms] {
            if {[[$iterm getMTerm] getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
                set pin [[$iterm getMTerm] getName]
                $iterm disconnect
                break
            }
        }
        if {$pin eq ""} {
            puts "FAULT [$cell getName] has no connected supply pin"
            exit 1
        }
        set what "[$cell getName]/$pin disconnected"
    }
    spare_moved {
        # The first spare flop ten sites to the right and no longer fixed,
        # as a legalizer would leave it had the flow not fixed it
        set spare [first_by_name [lmap inst [$block getInsts] {
            expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}
        }]]
        if {$spare eq ""} {
            puts "FAULT no spare flop in $::env(FAULT_IN)"
            exit 1
        }
        lassign [$spare getLocation] x y
        $spare setPlacementStatus PLACED
        $spare setLocation [expr {$x + 10 * round($site_width * [$block getDbUnitsPerMicron])}] $y
        set what "[$spare getName] moved ten sites right and left PLACED"
    }
    spare_clock_open {
        # The first spare flop's clock pin taken off its tie: an unclocked
        # register that no tie explains
        set spare [first_by_name [lmap inst [$block getInsts] {
            expr {[string match spare_*_flop_* [$inst getName]] ? $inst : [continue]}
        }]]
        if {$spare eq ""} {
            puts "FAULT no spare flop in $::env(FAULT_IN)"
            exit 1
        }
        set clock_pin [$spare findITerm CLK]
        [$clock_pin getNet] setDoNotTouch 0
        $clock_pin disconnect
        set what "[$spare getName]/CLK disconnected"
    }
    spare_cluster_removed {
        # The first cluster by name whose loss leaves a register beyond the
        # reach: every cell of it is removed.
        set dbu [$block getDbUnitsPerMicron]
        array set box_of {}
        foreach inst [$block getInsts] {
            if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
            set box [$inst getBBox]
            if {![info exists box_of($cluster)]} {
                set box_of($cluster) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                continue
            }
            lassign $box_of($cluster) x0 y0 x1 y1
            set box_of($cluster) [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                                       [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
        }
        set centres {}
        foreach cluster [lsort [array names box_of]] {
            lassign $box_of($cluster) x0 y0 x1 y1
            dict set centres $cluster [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
        set registers {}
        foreach inst [$block getInsts] {
            if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
            set box [$inst getBBox]
            lappend registers [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set chosen ""
        dict for {cluster centre} $centres {
            set others [dict values [dict remove $centres $cluster]]
            foreach {x y} $registers {
                set nearest [tcl::mathfunc::min {*}[lmap other $others {
                    expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}
                }]]
                if {$nearest > $spare_reach * $dbu} { set chosen $cluster; break }
            }
            if {$chosen ne ""} break
        }
        if {$chosen eq ""} {
            puts "FAULT no cluster whose loss leaves a register beyond $spare_reach um"
            exit 1
        }
        foreach net [$block getNets] {
            if {[string match ${chosen}_* [$net getName]]} { $net setDoNotTouch 0 }
        }
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match ${chosen}_* [$inst getName]]} continue
            $inst setDoNotTouch 0
            odb::dbInst_destroy $inst
            incr removed
        }
        set what "$chosen removed ($removed cells)"
    }
    port_buffer_moved {
        # The buffer of ahb_hwdata[9] taken 200 um into the core, still legal
        set buffer [$block findInst port_buf_ahb_hwdata_9]
        if {$buffer eq "NULL"} {
            puts "FAULT no port_buf_ahb_hwdata_9 in $::env(FAULT_IN)"
            exit 1
        }
        lassign [$buffer getLocation] x y
        set step [expr {200 * [$block getDbUnitsPerMicron]}]
        $buffer setPlacementStatus PLACED
        $buffer setLocation $x [expr {$y - $step + $step % round($row_height * [$block getDbUnitsPerMicron])}]
        $buffer setPlacementStatus FIRM
        set what "port_buf_ahb_hwdata_9 moved 200 um south"
    }
    default {
        puts "FAULT unknown kind $kind"
        exit 1
    }
}

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
puts "FAULT $kind: $what"
