# ----------------------------------------------------------------------------
# clock_report.tcl  Clock skew and insertion per domain, mode and corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] spare_use.tcl]
load_design $::env(DESIGN_DB)
set ::clock_tree_built 1
read_mode_constraints

# Limits of the block specification, in ns
set skew_limit 0.6
array set insertion_limit {core_clk 3.0 fab_clk 2.7 eth_rx_clk 2.7 eth_tx_clk 2.7 rio_clk 2.7}
set pair_limit 0.3

# Parasitics
# SPEF_DIR names a folder of CORNER.spef files; without it the routed
# design is extracted here, or estimated from placement with PARASITICS
# set to placement (a check after the tree, not a sign-off figure).
set source extracted
if {[info exists ::env(SPEF_DIR)]} {
    foreach corner $::corners {
        foreach {mode sdc} [backend_modes] {
            read_spef -corner ${mode}_$corner $::env(SPEF_DIR)/$corner.spef
        }
    }
    set source "read from $::env(SPEF_DIR)"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    set source "estimated from placement"
} else {
    extract_corners [file rootname $::env(DESIGN_DB)]_clock_parasitics
}

# Registers hung straight on the clock port: the tree was never built
proc sinks_on_port {clock} {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} { return 0 }
    set count 0
    foreach iterm [[$port getNet] getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK GATE_N A_CLK B_CLK}} { incr count }
    }
    return $count
}

set failures {}
set lines {}
set details {}
array set mean_latency {}
array set sink_seen {}
foreach {mode sdc} [backend_modes] {
    foreach corner $::corners {
        set scene ${mode}_$corner
        foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
            set sinks [sink_latencies $clock $scene]
            foreach sink $sinks { set sink_seen($scene,[lindex $sink 0]) 1 }
            if {![llength $sinks]} {
                lappend failures "$scene $clock: no sinks"
                continue
            }
            set mids  [lmap sink $sinks { lindex $sink 1 }]
            set lates [lmap sink $sinks { lindex $sink 2 }]
            set low  [tcl::mathfunc::min {*}$mids]
            set high [tcl::mathfunc::max {*}$mids]
            set insertion [tcl::mathfunc::max {*}$lates]
            set mean [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}]
            set skew [expr {$high - $low}]
            set mean_latency($scene,$clock) $mean
            set status ok
            if {[sinks_on_port $clock] > 8} {
                set status "no tree"
            } elseif {$skew > $skew_limit} {
                set status "skew over $skew_limit"
            } elseif {[info exists insertion_limit($clock)] && $insertion > $insertion_limit($clock)} {
                set status "insertion over $insertion_limit($clock)"
            }
            if {$status ne "ok"} { lappend failures "$scene $clock: $status" }
            lappend lines [format "%-12s %-11s %6d %7.3f %7.3f %7.3f %7.3f %9.3f  %s" \
                $scene $clock [llength $sinks] $low $high $mean $skew $insertion $status]
            set ranked [lsort -real -index 1 $sinks]
            lappend details "$scene $clock earliest [lindex $ranked 0 0] latest [lindex $ranked end 0]"
        }

        # core_clk and fab_clk leave the generator together
        if {[info exists mean_latency($scene,core_clk)] && [info exists mean_latency($scene,fab_clk)]} {
            set gap [expr {abs($mean_latency($scene,core_clk) - $mean_latency($scene,fab_clk))}]
            set status [expr {$gap > $pair_limit ? "over $pair_limit" : "ok"}]
            if {$status ne "ok"} { lappend failures "$scene core_clk to fab_clk mean insertion $gap ns apart" }
            lappend lines [format "%-12s core_clk - fab_clk mean insertion apart %.3f  %s" $scene $gap $status]
        }
    }
}

# Spare registers take no clock until a metal-only change: they are no
# sinks of any tree, and the figures above leave them out. Those that such
# a change takes into use are new sinks, counted above, and must be sinks
# in every scene.
set in_use [spares_in_use [ord::get_db_block]]
set spare_registers 0
set new_sinks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm CLK] eq "NULL"} continue
    if {![dict exists $in_use [$inst getName]]} {
        incr spare_registers
        continue
    }
    set pin [$inst getName]/CLK
    lappend new_sinks $pin
    foreach {mode sdc} [backend_modes] {
        foreach corner $::corners {
            if {![info exists sink_seen(${mode}_$corner,$pin)]} {
                lappend failures "${mode}_$corner: spare register [$inst getName] is in use but no sink of any clock"
            }
        }
    }
}

puts "parasitics: $source"
puts "spare registers left out (spare_*, clock pins tied low): $spare_registers"
puts "spare registers in use, new sinks: [llength $new_sinks][expr {[llength $new_sinks] ? " ([join [lsort $new_sinks] {, }])" : ""}]"
puts [format "%-12s %-11s %6s %7s %7s %7s %7s %9s  %s" scene clock sinks min max mean skew insertion status]
puts [join $lines \n]
puts [join $details \n]
foreach text $failures { puts "FAIL $text" }
if {[llength $failures]} {
    puts "clock report: FAIL ([llength $failures])"
    exit 1
}
puts "clock report: PASS"
exit 0
