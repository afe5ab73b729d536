# ----------------------------------------------------------------------------
# route.tcl  Global route, antenna repair and detailed route
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_mode_constraints
set report_dir [file rootname $::env(STAGE_OUT)]_reports
file mkdir $report_dir

# Routing layers
# Global routes use Metal2 to Metal5 and Metal1 serves pin access, so no
# signal reaches TopMetal1, which carries the grid, or TopMetal2, which
# belongs to the chip.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# Metal2 and Metal3 keep the larger reserves for pin access. A reserve of
# 0.65 on Metal2, set for the detailed router's run time, left local
# overflow beside the flow tables, and the router takes seconds here. At
# 0.4, single tracks over on the vertical layers at one gcell or two came
# and went with each netlist and placement, while the detailed router
# closed every layout with no marker; 0.3 matches Metal3
# (runs/pd_table_passage.rst).
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15

# Overflow from the final congestion table of a verbose route
proc routed_overflow {args} {
    with_output_to_variable text { global_route -verbose -allow_congestion {*}$args }
    puts $text
    if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
        error "global route printed no congestion table"
    }
    return $overflow
}

# Congestion map
# Capacity and usage of every gcell on every routing layer, for the picture
# and for finding the cause of an overflow (scripts/congestion_picture.py).
proc write_congestion_map {file} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set grid  [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]
    set channel [open $file w]
    puts $channel "layer,direction,x0,y0,x1,y1,capacity,usage"
    foreach name {Metal2 Metal3 Metal4 Metal5} {
        set layer [[ord::get_db_tech] findLayer $name]
        set direction [string tolower [$layer getDirection]]
        for {set i 0} {$i < [llength $xs] - 1} {incr i} {
            for {set j 0} {$j < [llength $ys] - 1} {incr j} {
                set capacity [$grid getCapacity $layer $i $j]
                set usage    [$grid getUsage $layer $i $j]
                if {$capacity == 0 && $usage == 0} continue
                puts $channel [format "%s,%s,%.2f,%.2f,%.2f,%.2f,%g,%g" $name $direction \
                    [expr {[lindex $xs $i] / double($dbu)}] [expr {[lindex $ys $j] / double($dbu)}] \
                    [expr {[lindex $xs $i+1] / double($dbu)}] [expr {[lindex $ys $j+1] / double($dbu)}] \
                    $capacity $usage]
            }
        }
    }
    close $channel
}

# Global route
set overflow [routed_overflow -congestion_report_file $report_dir/congestion.rpt]

# Repair on global routes
estimate_parasitics -global_routing
report_scenes $report_dir/global_route.txt
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.02
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental -allow_congestion
set overflow [routed_overflow -congestion_report_file $report_dir/congestion_repair.rpt]
write_congestion_map $report_dir/congestion_map.csv
estimate_parasitics -global_routing
report_scenes $report_dir/global_route_repair.txt

# Read-port clock advance on global routes
# The tree stage chose each 512x32 pair's B_CLK feed with placement
# parasitics; a pair under 0.20 ns on global routes has lost the read
# path's margin at 7.5 ns (design review P-2).
source [file join [file dirname [info script]] clock_tree.tcl]
set read_short [check_read_advance $window_master "[lindex [backend_modes] 0]_slow" 0.20 "at global route"]

# Gate before detailed routing
# Detailed routing starts only with no overflow, setup within 5% of the
# shortest period and every read-port advance at its floor;
# ROUTE_ACCEPT_MISS lets a trial run go on, and ROUTE_GLOBAL_ONLY stops a
# trial here.
set setup_gate [expr {[info exists ::env(ROUTE_SETUP_GATE)] ? $::env(ROUTE_SETUP_GATE) : -0.05 * $::CORE_PERIOD_NS}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "global route: overflow %d, setup %.3f ns, hold %.3f ns" $overflow $worst_setup $worst_hold]
if {$overflow > 0 || $worst_setup < $setup_gate || $worst_hold < -0.05 || [llength $read_short]} {
    save_stage [file rootname $::env(STAGE_OUT)]_global
    if {![info exists ::env(ROUTE_ACCEPT_MISS)] || !$::env(ROUTE_ACCEPT_MISS)} {
        error "not ready for detailed routing: overflow $overflow, setup $worst_setup ns, hold $worst_hold ns,\
            read-port advance under 0.20 ns: [expr {[llength $read_short] ? [join $read_short {; }] : "none"}]"
    }
}
if {[info exists ::env(ROUTE_GLOBAL_ONLY)] && $::env(ROUTE_GLOBAL_ONLY)} {
    save_stage [file rootname $::env(STAGE_OUT)]_global
    exit 0
}

# Antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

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

# Detailed route
proc route_markers {file} {
    if {![file exists $file]} { return 0 }
    regexp -all -line {^\s*violation type} [exec cat $file]
}

detailed_route \
    -output_drc $report_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
set markers [route_markers $report_dir/route_drc.rpt]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]

# Long nets can break the antenna rules only once detailed: repair them with
# diodes or bridges, then route the touched nets again.
for {set round 1} {$round <= 3 && ($markers > 0 || $antennas > 0)} {incr round} {
    puts "route round $round: $markers router violations, $antennas antenna violations"
    if {$antennas > 0} {
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_placement
    }
    detailed_route \
        -output_drc $report_dir/route_drc.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer Metal5 \
        -verbose 1
    set markers [route_markers $report_dir/route_drc.rpt]
    set antennas [check_antennas -report_file $report_dir/antenna.rpt]
}

# Checks
# The router's own antenna repair can move a decap to make room for a
# diode, so the decaps are counted again.
set decap_routed 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_capacitance $master]} {
        set decap_routed [expr {$decap_routed + [dict get $decap_capacitance $master]}]
    }
}
set channel [open $report_dir/route_summary.txt w]
puts $channel "overflow $overflow"
puts $channel "router_violations $markers"
puts $channel "antenna_violations $antennas"
puts $channel [format "decap_pf %.1f" $decap_routed]
close $channel
puts [exec cat $report_dir/route_summary.txt]
puts [format "decaps placed after routing: %.3f nF (budget %.3f nF)" [expr {$decap_routed / 1000.0}] $decap_total_nf]

save_stage $::env(STAGE_OUT)
