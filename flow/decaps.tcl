# ----------------------------------------------------------------------------
# decaps.tcl  Decap placement within each 50 um square's cap
# ----------------------------------------------------------------------------
# Sourced by the route stage after the antenna repair on global routes, and
# by scripts/decap_place_trial.tcl on a tree-stage database of a first
# floorplan. Needs report_dir and decap_total_nf (pF budget = 1000 x nF); leaves the
# kept decaps in the block and sets placed (pF) and candidates.

# Decaps
# Decaps go in before detailed routing, so that the router works round
# their Metal1 and no wire can come within rule M1.b of it. Put into the
# routed rows, they were clean only because the router had left the gaps
# free of Metal1 (runs/pd_decap.rst). The plan's budget (section 3.7) is
# decap_total_nf of flow/settings.tcl: 100 decap_8 at each SRAM's pin
# edge, where its periphery supply pins end, and the rest where the grid's
# IR drop is worst, which is where the clock tree and the densest
# registers draw. Capacitances in pF are those of
# scripts/decap_capacitance.sh at the typical corner.
set decap_capacitance {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_budget [expr {$decap_total_nf * 1000.0}]
set sram_decaps  100
set sram_reach   20.0
set bin_size     50.0
set bin_share    0.75
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Ends of each SRAM's VDD! pins at its pin edge, as points
proc sram_pin_ends {inst} {
    set transform [$inst getTransform]
    set ends {}
    foreach mpin [[[$inst getMaster] findMTerm VDD!] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[$shape yMin] != 0} continue
            set rect [odb::Rect [$shape xMin] 0 [$shape xMax] 0]
            $transform apply $rect
            lappend ends [list [expr {([$rect xMin] + [$rect xMax]) / 2}] [$rect yMin]]
        }
    }
    return $ends
}

# Every gap filled with decaps as candidates
filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
set candidates {}
set macros {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    if {![string match DECAP_* [$inst getName]] || ![dict exists $decap_capacitance $master]} continue
    set box [$inst getBBox]
    dict set candidates [$inst getName] [list $master \
        [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# IR drop at each candidate
# The map only ranks the candidates: the grid is fed over all its straps
# here, with the tool's default activity; the sign-off IR check uses the
# chip's feed points.
analyze_power_grid -net VDD -corner func_typ -source_type STRAPS -voltage_file $report_dir/decap_voltage.csv
set channel [open $report_dir/decap_voltage.csv]
gets $channel
set ranked {}
while {[gets $channel line] >= 0} {
    lassign [split $line ,] name terminal layer x y voltage
    if {[dict exists $candidates $name]} { lappend ranked [list $voltage $name] }
}
close $channel
if {[llength $ranked] != [dict size $candidates]} {
    error "decaps: [llength $ranked] of [dict size $candidates] candidates have a voltage"
}

# Room for the ECO
# A bin of 50 um square takes decaps in at most three quarters of its
# candidates, so that the ECO's hold buffers find sites near their loads.
proc bin_of {x y} {
    set size [expr {round($::bin_size * $::dbu)}]
    return [expr {$x / $size}],[expr {$y / $size}]
}
set room {}
dict for {name candidate} $candidates {
    dict incr room [bin_of {*}[lrange $candidate 1 2]]
}
set taken {}
set kept {}
set placed 0.0
proc keep {name} {
    lassign [dict get $::candidates $name] master x y
    set bin [bin_of $x $y]
    if {[dict exists $::kept $name]} { return 0 }
    if {[dict exists $::taken $bin] && [dict get $::taken $bin] + 1 > $::bin_share * [dict get $::room $bin]} { return 0 }
    dict incr ::taken $bin
    dict set ::kept $name 1
    set ::placed [expr {$::placed + [dict get $::decap_capacitance $master]}]
    return 1
}

# Beside the SRAMs: the decap_8 nearest the VDD! pin ends
set reach [expr {round($sram_reach * $dbu)}]
foreach macro $macros {
    set ends [sram_pin_ends $macro]
    set edge_y [lindex $ends 0 1]
    set xs [lsort -integer [lmap end $ends { lindex $end 0 }]]
    set near {}
    dict for {name candidate} $candidates {
        lassign $candidate master x y
        if {$master ne "sg13g2_decap_8" || $x < [lindex $xs 0] || $x > [lindex $xs end]} continue
        set distance [expr {abs($y - $edge_y)}]
        if {$distance > $reach} continue
        set across [tcl::mathfunc::min {*}[lmap pin_x $xs { expr {abs($x - $pin_x)} }]]
        lappend near [list [expr {$distance + $across}] $name]
    }
    set count 0
    foreach pair [lsort -integer -index 0 $near] {
        if {$count >= $sram_decaps} break
        incr count [keep [lindex $pair 1]]
    }
    puts [format "decaps: %d at the pin edge of %s" $count [$macro getName]]
}

# The rest by IR drop, worst first
foreach pair [lsort -real -index 0 $ranked] {
    if {$placed >= $decap_budget} break
    keep [lindex $pair 1]
}

# Only the kept decaps stay
foreach inst [$block getInsts] {
    if {[string match DECAP_* [$inst getName]] && ![dict exists $kept [$inst getName]]} {
        odb::dbInst_destroy $inst
    }
}
global_connect
check_placement
puts [format "decaps: %d cells, %.1f pF of %d candidates" [dict size $kept] $placed [dict size $candidates]]
if {$placed < $decap_budget} {
    error [format "decaps: %.1f pF placed against a budget of %.1f pF" $placed $decap_budget]
}

