# ----------------------------------------------------------------------------
# clock_tree.tcl  Clock network queries shared by the stages
# ----------------------------------------------------------------------------

# Cells of the clock network
# Tree buffers and inverters pass the clock on; a clock gate passes it from
# CLK to GCLK. Every other clock pin ends the walk as a sink.
proc clock_repeater {master} {
    regexp {^sg13g2_(buf|inv)_\d+$} [$master getName]
}
proc clock_gate_cell {master} {
    expr {[$master findMTerm GCLK] ne "NULL"}
}
proc iterm_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
    }
    return ""
}
proc iterm_center {iterm} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]
}

# Sinks below a net, through tree buffers but not through gates: a gate
# further down counts as one sink of the group above it.
proc clock_sinks {net} {
    set sinks {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[clock_repeater [$inst getMaster]]} {
                set output [iterm_output $inst]
                if {$output ne ""} { lappend pending [$output getNet] }
                continue
            }
            lappend sinks $iterm
        }
    }
    return $sinks
}

# Clock gates and their groups
# Each entry: gate instance and the sink pins of its gated clock.
proc clock_gate_groups {} {
    set groups {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![clock_gate_cell [$inst getMaster]]} continue
        set output [$inst findITerm GCLK]
        if {[$output getNet] eq "NULL"} continue
        lappend groups [list $inst [clock_sinks [$output getNet]]]
    }
    return $groups
}

proc centroid {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Distance from each gate's centre to its group's centroid, in um:
# count, largest, mean and the gate of the largest.
proc gate_centroid_distances {} {
    set distances {}
    set worst {}
    foreach group [clock_gate_groups] {
        lassign $group gate sinks
        if {![llength $sinks]} continue
        lassign [centroid [lmap sink $sinks { iterm_center $sink }]] x y
        set box [$gate getBBox]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set gate_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set gate_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set distance [expr {hypot($gate_x - $x, $gate_y - $y)}]
        lappend distances $distance
        if {$worst eq "" || $distance > [lindex $worst 0]} { set worst [list $distance [$gate getName]] }
    }
    if {![llength $distances]} { return {0 0.0 0.0 {}} }
    list [llength $distances] [lindex $worst 0] \
        [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}] [lindex $worst 1]
}

# Each gate to the centroid of its group's clock pins. A centroid inside a
# macro or its halo goes to the nearest side of that keep-out; the next
# detailed placement takes the gate to the nearest free site. Returns the
# number of gates moved.
proc center_clock_gates {halo} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set keepouts {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend keepouts [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] sign {-1 -1 1 1} {
            expr {double($value) / $dbu + $sign * $halo}
        }]
    }
    set moved 0
    foreach group [clock_gate_groups] {
        lassign $group gate sinks
        if {![llength $sinks] || [$gate getPlacementStatus] in {FIRM LOCKED COVER}} continue
        lassign [centroid [lmap sink $sinks { iterm_center $sink }]] x y
        foreach keepout $keepouts {
            lassign $keepout x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set sides [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                            [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $sides] 0] gap x y
        }
        set master [$gate getMaster]
        $gate setLocation [expr {round($x * $dbu - [$master getWidth] / 2.0)}] \
                          [expr {round($y * $dbu - [$master getHeight] / 2.0)}]
        $gate setPlacementStatus PLACED
        incr moved
    }
    return $moved
}

# The whole network: every net from the clock ports down to the sinks,
# with the tree buffers and the gates on it.
proc clock_network {} {
    set block [ord::get_db_block]
    set roots {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set port [$block findBTerm [get_full_name $source]]
            if {$port ne "NULL" && [$port getNet] ne "NULL"} { lappend roots [$port getNet] }
        }
    }
    clock_network_below {*}$roots
}
proc clock_network_below {args} {
    set nets {}
    set repeaters {}
    set gates {}
    set pending $args
    array set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[info exists seen([$net getName])]} continue
        set seen([$net getName]) 1
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[clock_repeater $master]} {
                lappend repeaters $inst
            } elseif {[clock_gate_cell $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $inst
            } else {
                continue
            }
            set output [iterm_output $inst]
            if {$output ne ""} { lappend pending [$output getNet] }
        }
    }
    list $nets $repeaters $gates
}

# Proxy for the tree's power: repeaters by master and the clock network's
# capacitance (pins and wire) in pF at the scene given, with the
# parasitics in force, in all and on the nets ahead of every gate, which
# switch in every cycle whatever the workload.
proc clock_tree_summary {scene} {
    lassign [clock_network] nets repeaters gates
    array set count {}
    foreach inst $repeaters { incr count([[$inst getMaster] getName]) }
    array set gated {}
    foreach gate $gates {
        foreach net [lindex [clock_network_below [[$gate findITerm GCLK] getNet]] 0] { set gated([$net getName]) 1 }
    }
    set corner [sta::find_scene $scene]
    set pin_cap 0.0
    set wire_cap 0.0
    set free_cap 0.0
    foreach net $nets {
        set sta_net [get_nets [$net getName]]
        set pin  [$sta_net pin_capacitance $corner max]
        set wire [$sta_net wire_capacitance $corner max]
        set pin_cap  [expr {$pin_cap + $pin}]
        set wire_cap [expr {$wire_cap + $wire}]
        if {![info exists gated([$net getName])]} { set free_cap [expr {$free_cap + $pin + $wire}] }
    }
    set sizes [lmap master [lsort -dictionary [array names count]] { string cat $master " " $count($master) }]
    list [llength $repeaters] $sizes [llength $gates] [llength $nets] \
        [expr {$pin_cap * 1e12}] [expr {$wire_cap * 1e12}] [expr {$free_cap * 1e12}]
}

# Read ports of the two-port macros
# A pair is the macros whose B_CLK pins share one net; its read registers
# are the registers that B_DOUT feeds. The advance is the mean clock
# arrival at the read registers less the mean arrival at B_CLK, at the
# scene given, in ns.
proc clock_arrival {pin_name scene} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin_name]]
    if {![regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "read-port clock advance: no core_clk arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}
proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc read_registers {macros} {
    set block [ord::get_db_block]
    set registers {}
    foreach macro $macros {
        foreach end [get_fanout -from [get_pins $macro/B_DOUT*] -endpoints_only] {
            set register [get_full_name [get_cells -of_objects $end]]
            if {[[$block findInst $register] findITerm CLK] eq "NULL"} continue
            lappend registers $register
        }
    }
    if {![llength $registers]} { error "read-port clock advance: $macros feed no register" }
    return $registers
}
proc read_advance {macros registers scene} {
    expr {[mean [lmap register $registers { clock_arrival $register/CLK $scene }]]
          - [mean [lmap macro $macros { clock_arrival $macro/B_CLK $scene }]]}
}
proc read_port_pairs {master} {
    array set pair {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        lappend pair([[[$inst findITerm B_CLK] getNet] getName]) [$inst getName]
    }
    lmap net [lsort [array names pair]] { set pair($net) }
}

# Advance of every pair, printed; the pairs under the floor are returned
proc check_read_advance {master scene floor label} {
    set short {}
    foreach macros [read_port_pairs $master] {
        set advance [read_advance $macros [read_registers $macros] $scene]
        set status [expr {$advance < $floor ? "under $floor ns" : "ok"}]
        puts [format "read-port clock advance %s: %.3f ns, %s (%s)" $label $advance $status [join $macros {, }]]
        if {$advance < $floor} { lappend short [format "%s %.3f ns" [join $macros {, }] $advance] }
    }
    return $short
}

# Read slack of each two-port macro
# The worst setup slack, in ns, of the paths from a macro's B_CLK through
# B_DOUT to its read registers, at the scene given, as the timer reports
# it: the mode's 5% OCV derate is in (late on B_CLK's clock path and on
# clock-to-B_DOUT, early on the registers' clock path), and so is the
# common-path credit, which gives back the derate on the clock path that
# both share down to the point where they part. The advance alone misses
# that loss: an advance of 0.20 ns on branches that part near the root
# leaves the 1024x32's read path short at 8.333 ns (design review C-1).
proc read_endpoints {macro} {
    set block [ord::get_db_block]
    set endpoints {}
    foreach end [get_fanout -from [get_pins $macro/B_DOUT*] -endpoints_only] {
        set register [get_full_name [get_cells -of_objects $end]]
        if {[[$block findInst $register] findITerm CLK] eq "NULL"} continue
        lappend endpoints $end
    }
    if {![llength $endpoints]} { error "read slack: $macro feeds no register" }
    return $endpoints
}
proc read_path {macro scene} {
    set paths [find_timing_paths -from [get_pins $macro/B_CLK] -through [get_pins $macro/B_DOUT*] \
        -to [read_endpoints $macro] -path_delay max -scenes $scene -group_path_count 1]
    if {[llength $paths] != 1} { error "read slack: [llength $paths] worst read paths of $macro at $scene" }
    return [lindex $paths 0]
}

# Slack of every macro of the master, one line each, and its worst read
# path in full into the report file; the macros under the floor are
# returned
proc check_read_slack {master scene floor label report} {
    if {!$::sta_crpr_enabled} { error "read slack: common-path credit is off in the timer" }
    set macros [lsort [lmap inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        $inst getName
    }]]
    if {![llength $macros]} { error "read slack: no $master in the design" }
    set channel [open $report w]
    puts $channel "Read paths of the $master macros, setup at $scene, $label"
    set short {}
    foreach macro $macros {
        set path [read_path $macro $scene]
        set slack [get_property $path slack]
        set credit [expr {[$path check_crpr] * 1e9}]
        set register [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
        set status [expr {$slack < $floor ? "under $floor ns" : "ok"}]
        set line [format "read slack %s: %+.3f ns, %s (%s; worst at %s, common-path credit %.3f ns, %d read registers)" \
            $label $slack $status $macro $register $credit [llength [read_endpoints $macro]]]
        puts $line
        puts $channel $line
        if {$slack < $floor} { lappend short [format "%s %+.3f ns" $macro $slack] }
    }
    foreach macro $macros {
        with_output_to_variable text [list report_checks -from [get_pins $macro/B_CLK] \
            -through [get_pins $macro/B_DOUT*] -to [read_endpoints $macro] -path_delay max -scenes $scene \
            -format full_clock_expanded -fields {slew capacitance} -digits 4]
        puts $channel "\n$macro\n$text"
    }
    close $channel
    return $short
}
