# ----------------------------------------------------------------------------
# placed_fault.tcl  One floorplan or placement fault in a database copy
# ----------------------------------------------------------------------------

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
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
