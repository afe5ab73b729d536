# ----------------------------------------------------------------------------
# spare_check.tcl  Spare cells fixed, tied and within reach of every register
# ----------------------------------------------------------------------------

source flow/settings.tcl
source [file join [file dirname [info script]] spare_use.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set list_file [expr {[info exists ::env(SPARE_LIST)] ? $::env(SPARE_LIST) : "$build_dir/spares.place.txt"}]
set failures {}

# A metal-only change takes clusters into use (SPARE_IN_USE names them):
# their cells are listed, a cluster in use that it does not name fails, and
# the reach left for the next change counts only the clusters still unused
# and is stated, not bound. The release layout has none in use.
set named_in_use [expr {[info exists ::env(SPARE_IN_USE)] ? $::env(SPARE_IN_USE) : ""}]
set in_use_allowed [expr {[llength $named_in_use] > 0}]

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    format %.2f [expr {double($value) / $::dbu}]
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

# Place list of the place stage
if {![file exists $list_file]} {
    puts "FAIL no place list $list_file"
    puts "spare check: FAIL (1)"
    exit 1
}
set listed {}
set channel [open $list_file]
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    if {[llength $line] != 5} { fail "place list: unread line '$line'"; continue }
    lassign $line name master x y orient
    dict set listed $name [list $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient]
}
close $channel
if {![dict size $listed]} { fail "place list $list_file names no spare cell" }

# Each spare where the list puts it, fixed
set spares {}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
}
dict for {name entry} $listed {
    lassign $entry master x y orient
    if {![dict exists $spares $name]} { fail "spare $name is missing"; continue }
    set inst [dict get $spares $name]
    lassign [$inst getLocation] at_x at_y
    if {[[$inst getMaster] getName] ne $master} { fail "spare $name is a [[$inst getMaster] getName], listed as $master" }
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        fail "spare $name is not at its place: ([um $at_x], [um $at_y]) [$inst getOrient], listed at ([um $x], [um $y]) $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "spare $name is not fixed ([$inst getPlacementStatus])"
    }
}
dict for {name inst} $spares {
    if {![dict exists $listed $name]} { fail "spare $name is not in the place list" }
}

# Spares in use
set in_use [spares_in_use $block]
set used_clusters {}
dict for {name reason} $in_use {
    dict lappend used_clusters [spare_cluster $name] "[string range $name [string length [spare_cluster $name]_] end] ($reason)"
}
if {$in_use_allowed} {
    foreach cluster [dict keys $used_clusters] {
        if {$cluster ni $named_in_use} { fail "cluster $cluster is in use but not named by the change" }
    }
    foreach cluster $named_in_use {
        if {![dict exists $used_clusters $cluster]} { fail "cluster $cluster is named by the change but not in use" }
    }
}

# Inputs tied to a spare tie cell, outputs open
dict for {name inst} $spares {
    if {$in_use_allowed && [dict exists $in_use $name]} continue
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
        if {[dict exists $in_use $name]} { fail "spare $name: [dict get $in_use $name]" }
        continue
    }
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {[$mterm getIoType] eq "OUTPUT"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                fail "spare $name/[$mterm getName] drives a load"
            }
            continue
        }
        set tie ""
        if {$net ne "NULL"} {
            lassign [net_driver $net] kind driver
            if {$kind eq "cell"} { set tie [$driver getInst] }
        }
        if {$tie eq "" || ![string match spare_* [$tie getName]] || ![string match sg13g2_tie* [[$tie getMaster] getName]]} {
            fail "spare $name/[$mterm getName] is not tied by a spare tie cell"
        }
    }
}

# Clusters: the middle of each spare_NN_* group's cells
array set low_x {}
array set low_y {}
array set high_x {}
array set high_y {}
set spare_area 0.0
dict for {name inst} $spares {
    if {![regexp {^(spare_\d+)_} $name -> cluster]} { fail "spare $name names no cluster"; continue }
    set box [$inst getBBox]
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight]}]
    if {![info exists low_x($cluster)]} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x($cluster) low_y($cluster) high_x($cluster) high_y($cluster)
        continue
    }
    set low_x($cluster)  [expr {min($low_x($cluster), [$box xMin])}]
    set low_y($cluster)  [expr {min($low_y($cluster), [$box yMin])}]
    set high_x($cluster) [expr {max($high_x($cluster), [$box xMax])}]
    set high_y($cluster) [expr {max($high_y($cluster), [$box yMax])}]
}
set centres {}
foreach cluster [lsort [array names low_x]] {
    if {$in_use_allowed && [dict exists $used_clusters $cluster]} continue
    lappend centres [list [expr {($low_x($cluster) + $high_x($cluster)) / 2}] [expr {($low_y($cluster) + $high_y($cluster)) / 2}]]
}

# Reach: the largest distance, along x plus y, from a register of each
# clock domain to the middle of its nearest unused cluster. A spare flop in
# use is a register like any other.
set clock_ports {}
foreach bterm [$block getBTerms] {
    if {[string match *_clk [$bterm getName]]} { lappend clock_ports [$bterm getName] }
}
array set count {}
array set farthest {}
array set farthest_name {}
set unclocked {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sg13g2_s?df} [$master getName]]} continue
    if {[string match spare_* [$inst getName]] && !($in_use_allowed && [dict exists $in_use [$inst getName]])} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} { lappend unclocked [$inst getName]; continue }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    foreach centre $centres {
        lassign $centre cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$nearest eq "" || $distance < $nearest} { set nearest $distance }
    }
    incr count($root)
    if {$nearest eq ""} continue
    if {![info exists farthest($root)] || $nearest > $farthest($root)} {
        set farthest($root) $nearest
        set farthest_name($root) [$inst getName]
    }
}
if {[llength $unclocked]} { fail "[llength $unclocked] registers with no clock port, such as [lrange $unclocked 0 4]" }
if {![llength $centres]} { fail "no unused spare cluster" }
set limit [expr {round($spare_reach * $dbu)}]
set lines {}
set reach_left 0
foreach port [lsort $clock_ports] {
    if {![info exists count($port)]} { fail "$port: no registers found"; continue }
    if {![info exists farthest($port)]} continue
    set reach_left [expr {max($reach_left, $farthest($port))}]
    set status ok
    if {$farthest($port) > $limit && $in_use_allowed} {
        set status "over $spare_reach for the next change"
    } elseif {$farthest($port) > $limit} {
        set status "over $spare_reach"
        fail "$port: register $farthest_name($port) lies [um $farthest($port)] um from its nearest cluster, farther than $spare_reach um"
    }
    lappend lines [format "%-11s %6d %9s  %-s  %s" $port $count($port) [um $farthest($port)] $status $farthest_name($port)]
}

# Area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}

puts [format "spare cells: %d in %d clusters, %.0f um2, %.2f%% of %.0f um2 standard-cell area" \
    [dict size $spares] [array size low_x] [expr {$spare_area / $dbu / $dbu}] \
    [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}] [expr {$cell_area / $dbu / $dbu}]]
puts [format "clusters in use: %d of %d, %d unused" [dict size $used_clusters] [array size low_x] \
    [expr {[array size low_x] - [dict size $used_clusters]}]]
foreach cluster [lsort [dict keys $used_clusters]] {
    puts "  $cluster: [join [dict get $used_clusters $cluster] {, }]"
}
puts [format "%-11s %6s %9s  %s" domain registers "reach um" status]
puts [join $lines \n]
puts [format "reach left for the next change: %s um from a register to its nearest unused cluster (limit %s um)" \
    [um $reach_left] $spare_reach]
foreach text $failures { puts "FAIL $text" }
if {[llength $failures]} {
    puts "spare check: FAIL ([llength $failures])"
    exit 1
}
puts "spare check: PASS (reach limit $spare_reach um)"
exit 0
