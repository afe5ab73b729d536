# ----------------------------------------------------------------------------
# chain_report.tcl  Scan chain lengths, coverage and lockup latches
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_use.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set failures {}

proc fail {text} {
    lappend ::failures $text
}

proc is_flop {master} {
    regexp {^sg13g2_s?df} [$master getName]
}

proc is_scan_flop {master} {
    expr {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"}
}

proc is_lockup {master} {
    expr {[$master getName] eq "sg13g2_dllrq_1"}
}

proc is_repeater {master} {
    regexp {^sg13g2_(buf|inv|dlygate\w*)_\d+$} [$master getName]
}

proc inverts {master} {
    string match sg13g2_inv_* [$master getName]
}

proc repeater_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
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

# Clock port behind a clock pin, through the tree's buffers and the gates
proc clock_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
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

# Port behind a pin, through buffers and inverters
proc port_root {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} { return $driver }
        if {$kind ne "cell"} { return "" }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} { return "" }
        set iterm [$inst findITerm A]
    }
    return ""
}

# Scan loads of a net, through buffers: {kind object inversion}
proc scan_loads {net parity} {
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm $parity]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_flop $master] && $pin eq "SCD"} {
            lappend found [list flop $inst $parity]
        } elseif {[is_lockup $master] && $pin eq "D"} {
            lappend found [list latch $inst $parity]
        } elseif {[is_repeater $master] && $pin eq "A"} {
            set out [repeater_output $inst]
            if {$out ne "NULL"} {
                lappend found {*}[scan_loads $out [expr {$parity ^ [inverts $master]}]]
            }
        }
    }
    return $found
}

# Chains from each scan input
set ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} { lappend ports [list $index $bterm] }
}
if {![llength $ports]} { fail "no scan_in ports" }

array set on_chain {}
set lengths {}
set lockups 0
set passages 0
foreach entry [lsort -integer -index 0 $ports] {
    lassign $entry index bterm
    set net [$bterm getNet]
    set parity 0
    set count 0
    set previous ""
    set previous_root ""
    set latch_root ""
    set end ""
    while {$net ne "NULL"} {
        set loads [scan_loads $net $parity]
        if {[llength $loads] != 1} {
            fail "chain $index: [llength $loads] scan loads after [expr {$previous eq "" ? "scan_in" : [$previous getName]}]"
            break
        }
        lassign [lindex $loads 0] kind object parity
        if {$kind eq "port"} {
            set end [$object getName]
            break
        }
        if {$kind eq "latch"} {
            incr lockups
            set latch_root [clock_root [$object findITerm GATE_N]]
            if {$previous ne "" && $latch_root ne $previous_root} {
                fail "chain $index: lockup [$object getName] on $latch_root after a $previous_root register"
            }
            set reset [[$object findITerm RESET_B] getNet]
            lassign [expr {$reset eq "NULL" ? {none {}} : [net_driver $reset]}] rkind rdriver
            if {$rkind ne "cell" || ![string match sg13g2_tiehi [[[$rdriver getInst] getMaster] getName]]} {
                fail "chain $index: lockup [$object getName] RESET_B is not tied high"
            }
            set net [[$object findITerm Q] getNet]
            continue
        }
        set name [$object getName]
        if {[info exists on_chain($name)]} {
            fail "chain $index: $name is on a chain twice"
            break
        }
        set on_chain($name) $index
        incr count
        set root [clock_root [$object findITerm CLK]]
        if {$previous ne "" && $root ne $previous_root} {
            incr passages
            if {$latch_root ne $previous_root} {
                fail "chain $index: $previous_root to $root at $name without a lockup latch"
            }
        }
        if {[port_root [$object findITerm SCE]] ne "scan_en"} {
            fail "chain $index: $name SCE is not driven from scan_en"
        }
        set previous $object
        set previous_root $root
        set latch_root ""
        set net [[$object findITerm Q] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index: ends at '$end', not scan_out\[$index\]"
    }
    if {$previous ne "" && [string match *stage1* [$previous getName]]} {
        fail "chain $index: ends on synchronizer first stage [$previous getName]"
    }
    if {$parity} { puts "chain $index: inverts between scan_in and scan_out" }
    puts [format "chain %2d: %5d registers, ends at %s" $index $count $end]
    lappend lengths $count
}

# Every flop on a chain
# Unused spare flops (spare_*) are the exception: they must be on none. A
# spare flop that a metal-only change takes into use is a register like any
# other, and must be on one.
set in_use [spares_in_use $block]
set missing {}
set spares 0
set spares_chained {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop $master]} continue
    set name [$inst getName]
    if {[string match spare_* $name] && ![dict exists $in_use $name]} {
        incr spares
        if {[info exists on_chain($name)]} { fail "spare register $name is on chain $on_chain($name)" }
        continue
    }
    if {![info exists on_chain($name)]} {
        lappend missing $name
    } elseif {[string match spare_* $name]} {
        lappend spares_chained "$name (chain $on_chain($name))"
    }
}
if {[llength $missing]} {
    fail "[llength $missing] registers on no chain, such as [lrange $missing 0 4]"
}
puts "spare registers left out of the chains: $spares (spare_*)"
puts "spare registers in use, on chains: [llength $spares_chained][expr {[llength $spares_chained] ? " ([join [lsort $spares_chained] {, }])" : ""}]"

# Balance
if {[llength $lengths]} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set spread [expr {$shortest > 0 ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
    puts [format "chains: %d, %d registers, lengths %d to %d (%.1f%% apart), %d passages between clock trees, %d lockup latches" \
        [llength $lengths] [array size on_chain] $shortest $longest $spread $passages $lockups]
    if {$spread > 10.0} { fail [format "chain lengths %.1f%% apart, over 10%%" $spread] }
}

foreach text $failures { puts "FAIL $text" }
if {[llength $failures]} {
    puts "chain report: FAIL ([llength $failures])"
    exit 1
}
puts "chain report: PASS"
exit 0
