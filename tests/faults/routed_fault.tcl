# ----------------------------------------------------------------------------
# routed_fault.tcl  One clock, hold or scan fault in a database copy
# ----------------------------------------------------------------------------

read_db $::env(FAULT_IN)
set block [ord::get_db_block]
set db    [ord::get_db]
set kind  $::env(FAULT_KIND)

# Sorted by name, so that a rerun on the same database makes the same copy
proc by_name {objects} {
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

proc driver_inst {net} {
    if {$net eq "NULL"} { return NULL }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

proc is_scan_flop {inst} {
    set master [$inst getMaster]
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

# Scan flop whose SCD comes straight from the Q of another scan flop
proc scan_predecessor {inst} {
    set driver [driver_inst [[$inst findITerm SCD] getNet]]
    if {$driver eq "NULL" || ![is_scan_flop $driver]} { return NULL }
    if {[[$inst findITerm SCD] getNet] ne [[$driver findITerm Q] getNet]} { return NULL }
    return $driver
}

# Spare flop taken into use beside a register of the chains, as a
# metal-only change would: the register's clock leaf, reset and scan enable,
# its D net as data. The cluster is the first by name whose loss leaves a
# register beyond the spare reach, so that the reach left is over it.
proc take_spare_flop {block chain} {
    source flow/settings.tcl
    set dbu [$block getDbUnitsPerMicron]
    array set box_of {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+)_} [$inst getName] -> cluster]} continue
        set box [$inst getBBox]
        lappend box_of($cluster) [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set centres {}
    foreach cluster [lsort [array names box_of]] {
        set xs [lmap {x y} $box_of($cluster) { set x }]
        set ys [lmap {x y} $box_of($cluster) { set y }]
        dict set centres $cluster [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
                                        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }
    set registers {}
    foreach inst [by_name [$block getInsts]] {
        if {![is_scan_flop $inst] || [string match spare_* [$inst getName]]} continue
        set box [$inst getBBox]
        lappend registers [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    set chosen ""
    dict for {cluster centre} $centres {
        set others [dict values [dict remove $centres $cluster]]
        foreach register $registers {
            lassign $register inst x y
            set nearest [tcl::mathfunc::min {*}[lmap other $others {
                expr {abs([lindex $other 0] - $x) + abs([lindex $other 1] - $y)}
            }]]
            if {$nearest > $spare_reach * $dbu} { set chosen $cluster; break }
        }
        if {$chosen ne ""} break
    }
    if {$chosen eq ""} { return "" }

    # Nearest register whose scan input comes from another register
    lassign [dict get $centres $chosen] cx cy
    set best ""
    foreach register $registers {
        lassign $register inst x y
        if {[scan_predecessor $inst] eq "NULL"} continue
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    set neighbour [lindex $best 0]
    set spare [$block findInst ${chosen}_flop_0]

    # Off the ties, onto the neighbour's nets
    foreach pin {CLK D RESET_B SCE SCD} {
        set iterm [$spare findITerm $pin]
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
            $iterm disconnect
        }
    }
    foreach pin {CLK D RESET_B SCE} {
        set net [[$neighbour findITerm $pin] getNet]
        if {$net ne "NULL"} { [$spare findITerm $pin] connect $net }
    }
    set q [odb::dbNet_create $block ${chosen}_flop_0_q]
    [$spare findITerm Q] connect $q

    # Into the neighbour's chain, or its scan input back on its tie
    if {$chain} {
        set scd [$neighbour findITerm SCD]
        set previous [$scd getNet]
        $scd disconnect
        $scd connect $q
        [$spare findITerm SCD] connect $previous
    } else {
        [$spare findITerm SCD] connect [$block findNet ${chosen}_lo_0]
    }
    return "[$spare getName] on the nets of [$neighbour getName][expr {$chain ? " and before it on its chain" : ", on no chain"}]"
}

switch $kind {
    spare_flop_in_use {
        set what [take_spare_flop $block 1]
        if {$what eq ""} {
            puts "FAULT no cluster whose loss leaves a register beyond the reach"
            exit 1
        }
    }
    spare_flop_unchained {
        set what [take_spare_flop $block 0]
        if {$what eq ""} {
            puts "FAULT no cluster whose loss leaves a register beyond the reach"
            exit 1
        }
    }
    spare_flop_unclocked {
        # A spare flop whose data input is taken from a register's D net
        # while its clock stays tied: in use, but no sink
        set spare [lindex [by_name [lmap inst [$block getInsts] {
            expr {[string match spare_*_flop_0 [$inst getName]] ? $inst : [continue]}
        }]] 0]
        set register [lindex [by_name [lmap inst [$block getInsts] {
            expr {[is_scan_flop $inst] && ![string match spare_* [$inst getName]] ? $inst : [continue]}
        }]] 0]
        set d [$spare findITerm D]
        [$d getNet] setDoNotTouch 0
        $d disconnect
        $d connect [[$register findITerm D] getNet]
        set what "[$spare getName]/D on the D net of [$register getName], its clock still tied"
    }
    fab_clk_tree_weakened {
        # Every buffer of the fab_clk tree down to the clock gates and
        # registers becomes the weakest buffer.
        set weakest [$db findMaster sg13g2_buf_1]
        set nets [list [[$block findBTerm fab_clk] getNet]]
        set resized 0
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "A"} continue
                set inst [$iterm getInst]
                if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
                lappend nets [output_net $inst]
                if {[[$inst getMaster] getName] ne "sg13g2_buf_1"} {
                    $inst swapMaster $weakest
                    incr resized
                }
            }
        }
        if {$resized == 0} {
            puts "FAULT no fab_clk tree buffer found"
            exit 1
        }
        set what "$resized fab_clk tree buffers resized to sg13g2_buf_1"
    }
    hold_share_over {
        # Unplaced delay cells under hold repair's names, 9% of the
        # standard-cell area, as a repair that overran would leave them
        set cell_area 0
        set last 0
        foreach inst [$block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
            set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
            if {[regexp {^hold(\d+)$} [$inst getName] -> number] && $number > $last} { set last $number }
        }
        set delay [$db findMaster sg13g2_dlygate4sd3_1]
        set added 0
        set added_area 0
        while {$added_area < 0.09 * ($cell_area + $added_area)} {
            odb::dbInst_create $block $delay hold[expr {$last + 1 + $added}]
            set added_area [expr {$added_area + [$delay getWidth] * [$delay getHeight]}]
            incr added
        }
        set what "$added sg13g2_dlygate4sd3_1 added as hold[expr {$last + 1}] to hold[expr {$last + $added}]"
    }
    chain_link_skipped {
        # Chain A -> B -> C becomes A -> C, B is left off its chain
        set found ""
        foreach inst [by_name [$block getInsts]] {
            if {![is_scan_flop $inst]} continue
            set middle [scan_predecessor $inst]
            if {$middle eq "NULL"} continue
            set first [scan_predecessor $middle]
            if {$first eq "NULL"} continue
            set found [list $first $middle $inst]
            break
        }
        if {$found eq ""} {
            puts "FAULT no three scan flops linked Q to SCD"
            exit 1
        }
        lassign $found first middle last
        set scd [$last findITerm SCD]
        $scd disconnect
        $scd connect [[$first findITerm Q] getNet]
        set what "[$last getName] SCD taken from [$first getName], skipping [$middle getName]"
    }
    lockup_removed {
        # A lockup latch taken out, its loads moved to its input net
        set latches [lmap inst [$block getInsts] { expr {[string match scan_lockup_* [$inst getName]] ? $inst : [continue]} }]
        if {![llength $latches]} {
            puts "FAULT no lockup latch"
            exit 1
        }
        set latch [lindex [by_name $latches] 0]
        set input [[$latch findITerm D] getNet]
        set moved 0
        foreach iterm [[[$latch findITerm Q] getNet] getITerms] {
            if {[$iterm isOutputSignal]} continue
            $iterm disconnect
            $iterm connect $input
            incr moved
        }
        set name [$latch getName]
        odb::dbInst_destroy $latch
        set what "$name removed, $moved loads moved to its D net"
    }
    default {
        puts "FAULT unknown kind $kind"
        exit 1
    }
}

file mkdir [file dirname $::env(FAULT_OUT)]
write_db $::env(FAULT_OUT)
# Netlist as the final stage writes it
if {[info exists ::env(FAULT_NETLIST)]} {
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $::env(FAULT_NETLIST)
}
puts "FAULT $kind: $what"
