# ----------------------------------------------------------------------------
# scan_stitch.tcl  Scan chains stitched by location and clock domain
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_design $::env(STAGE_IN)

set block [ord::get_db_block]
set db    [ord::get_db]

set lockup_master [$db findMaster sg13g2_dllrq_1]
set tiehi_master  [$db findMaster sg13g2_tiehi]

# Helpers
proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [list cell $iterm] }
    }
    return {none {}}
}

# Clock root of a register: follow the clock net back through clock gates,
# buffers and inverters to its port.
proc clock_root {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "cell"} { return "" }
        set inst [$driver getInst]
        set next ""
        foreach pin {CLK A} {
            if {[set candidate [$inst findITerm $pin]] ne "NULL"} { set next $candidate; break }
        }
        if {$next eq ""} { return "" }
        set iterm $next
    }
    return ""
}

# Removes the tie cells and buffers left driving nothing
proc drop_unloaded {net} {
    if {$net eq "NULL"} return
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} return
        lappend drivers [$iterm getInst]
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set name [[$inst getMaster] getName]
        # the port buffers stay (flow/port_buffers.tcl)
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[string match sg13g2_tie* $name]} {
            odb::dbInst_destroy $inst
        } elseif {[regexp {^sg13g2_(buf|inv)_\d+$} $name]} {
            set input [[$inst findITerm A] getNet]
            odb::dbInst_destroy $inst
            drop_unloaded $input
        }
    }
}

proc output_net {inst pin name} {
    global block
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $iterm connect $net
    }
    return $net
}

proc place_near {inst x y} {
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
}

# The port buffer that flow/port_buffers.tcl put at a scan pin: the one
# instance on the port's net
proc port_buffer_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} { error "scan: [$bterm getName] has no net" }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || ![[[lindex $iterms 0] getInst] isDoNotTouch]} {
        error "scan: [$bterm getName] has no port buffer of its own"
    }
    return [[lindex $iterms 0] getInst]
}

# Hilbert index of a point on a 2^16 grid
proc hilbert_index {x y} {
    set d 0
    for {set s 32768} {$s > 0} {set s [expr {$s / 2}]} {
        set rx [expr {($x & $s) > 0}]
        set ry [expr {($y & $s) > 0}]
        incr d [expr {$s * $s * ((3 * $rx) ^ $ry)}]
        if {$ry == 0} {
            if {$rx == 1} {
                set x [expr {$s - 1 - $x}]
                set y [expr {$s - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $d
}

# Scan ports
set scan_in_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend scan_in_ports [list $index $bterm] }
}
set scan_in_ports [lsort -integer -index 0 $scan_in_ports]
set chain_count [llength $scan_in_ports]
if {$chain_count == 0} { error "no scan_in ports" }
set scan_en_net [[$block findBTerm scan_en] getNet]

# Scan registers by clock domain
set die [$block getDieArea]
set span [expr {max([$die dx], [$die dy])}]
# Spare flops stay off the chains: every pin of theirs is tied until a
# metal-only change takes one into use.
array set domain_flops {}
set unclocked {}
set spare_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SCD] eq "NULL" || [$master findMTerm SCE] eq "NULL"} continue
    if {[string match spare_* [$inst getName]]} { incr spare_flops; continue }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { lappend unclocked [$inst getName]; continue }
    lassign [center $inst] x y
    set key [hilbert_index [expr {int(65535.0 * ($x - [$die xMin]) / $span)}] \
                           [expr {int(65535.0 * ($y - [$die yMin]) / $span)}]]
    lappend domain_flops($root) [list $key $inst]
}
if {[llength $unclocked]} { error "scan registers with no clock port: [lrange $unclocked 0 9]" }

# Each domain in Hilbert order, largest domain first; a synchronizer's
# second stage follows its first, so that no chain ends on a first stage.
set domains [lsort -command {apply {{a b} {
    expr {[llength $::domain_flops($b)] - [llength $::domain_flops($a)]}
}}} [array names domain_flops]]
set order {}
foreach domain $domains {
    set sorted [lmap entry [lsort -integer -index 0 $domain_flops($domain)] { lindex $entry 1 }]
    set names {}
    foreach inst $sorted { dict set names [$inst getName] $inst }
    set placed {}
    foreach inst $sorted {
        set name [$inst getName]
        if {[dict exists $placed $name]} continue
        # A second stage whose first stage comes later waits for it
        if {[regsub {stage2} $name stage1 partner] && [dict exists $names $partner] && ![dict exists $placed $partner]} continue
        dict set placed $name 1
        lappend order [list $domain $inst]
        if {[regsub {stage1} $name stage2 partner] && [dict exists $names $partner] && ![dict exists $placed $partner]} {
            dict set placed $partner 1
            lappend order [list $domain [dict get $names $partner]]
        }
    }
}

# Chain cuts: equal shares, moved one place on where a chain would end on a
# first stage
set total [llength $order]
set cuts {0}
for {set k 1} {$k < $chain_count} {incr k} {
    set cut [expr {($k * $total) / $chain_count}]
    while {$cut < $total && [string match *stage1* [[lindex $order [expr {$cut - 1}] 1] getName]]} { incr cut }
    lappend cuts $cut
}
lappend cuts $total

# Stitch
set lockups 0
set report {}
for {set k 0} {$k < $chain_count} {incr k} {
    set first [lindex $cuts $k]
    set last  [expr {[lindex $cuts [expr {$k + 1}]] - 1}]
    lassign [lindex $scan_in_ports $k] index scan_in
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_out eq "NULL"} { error "no scan_out\[$index\]" }

    # scan input: the port buffer at the pin drives the chain
    set buffer [port_buffer_of $scan_in]
    set source [[$buffer findITerm X] getNet]
    set source_domain ""
    set source_clock ""
    set source_inst $buffer

    for {set i $first} {$i <= $last} {incr i} {
        lassign [lindex $order $i] domain inst
        set scan_data [$inst findITerm SCD]

        # lockup latch on the launching clock, transparent while it is low
        if {$source_domain ne "" && $domain ne $source_domain} {
            set latch [odb::dbInst_create $block $lockup_master scan_lockup_${index}_$i]
            set tie [odb::dbInst_create $block $tiehi_master scan_lockup_tie_${index}_$i]
            set tie_net [odb::dbNet_create $block scan_lockup_high_${index}_$i]
            [$tie findITerm L_HI] connect $tie_net
            [$latch findITerm RESET_B] connect $tie_net
            [$latch findITerm D] connect $source
            [$latch findITerm GATE_N] connect $source_clock
            set source [odb::dbNet_create $block scan_lockup_out_${index}_$i]
            [$latch findITerm Q] connect $source
            lassign [center $source_inst] x0 y0
            lassign [center $inst] x1 y1
            place_near $latch [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            place_near $tie [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
            incr lockups
            lappend report "chain $index: lockup [$latch getName] from $source_domain to $domain"
        }

        set old [$scan_data getNet]
        $scan_data disconnect
        drop_unloaded $old
        $scan_data connect $source
        if {[[$inst findITerm SCE] getNet] eq "NULL"} { [$inst findITerm SCE] connect $scan_en_net }

        set source [output_net $inst Q scan_link_${index}_$i]
        set source_domain $domain
        set source_clock [[$inst findITerm CLK] getNet]
        set source_inst $inst
    }

    # scan output: the chain's end drives the port buffer at the pin, in
    # place of the netlist's tie cell
    set buffer [port_buffer_of $scan_out]
    set tie_net [[$buffer findITerm A] getNet]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    drop_unloaded $tie_net
    [$buffer findITerm A] connect $source
    $buffer setDoNotTouch 1
    lappend report [format "chain %2d: %5d registers, %s .. %s" $index [expr {$last - $first + 1}] \
        [[lindex $order $first 1] getName] [[lindex $order $last 1] getName]]
}
puts [join $report \n]
puts "scan: $total registers in $chain_count chains, $lockups lockup latches; $spare_flops spare registers (spare_*) left out"

# New cells on the supplies
global_connect

# scan_en buffer tree, long chain links
estimate_parasitics -placement
repair_design
detailed_placement
check_placement

file mkdir [file dirname $::env(STAGE_OUT)]
set channel [open [file rootname $::env(STAGE_OUT)].chains.txt w]
puts $channel [join $report \n]
close $channel
save_stage $::env(STAGE_OUT)
