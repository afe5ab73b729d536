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
# The tree stage chose each two-port pair's B_CLK feed with placement
# parasitics; a pair under 0.20 ns on global routes has lost the read
# path's margin at the aimed period (design review P-2).
source [file join [file dirname [info script]] clock_tree.tcl]
set read_scene "[lindex [backend_modes] 0]_slow"
set read_short [check_read_advance $window_master $read_scene 0.20 "at global route"]

# Read slack on global routes
# Each macro's worst read path at the slow corner with OCV and the
# common-path credit (flow/clock_tree.tcl), on the global routes' parasitics
# after repair; under 0 the read register fails (design review C-1). Its
# read paths go to read_paths.txt.
set read_slack_short [check_read_slack $window_master $read_scene 0 "at global route" $report_dir/read_paths.txt]

# Gate before detailed routing
# Detailed routing starts only with no overflow, setup within 5% of the
# shortest period, every read-port advance at its floor and every read
# slack at 0 or over; ROUTE_ACCEPT_MISS lets a trial run go on, and
# ROUTE_GLOBAL_ONLY stops a trial here.
set setup_gate [expr {[info exists ::env(ROUTE_SETUP_GATE)] ? $::env(ROUTE_SETUP_GATE) : -0.05 * $::CORE_PERIOD_NS}]
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
puts [format "global route: overflow %d, setup %.3f ns, hold %.3f ns" $overflow $worst_setup $worst_hold]
if {$overflow > 0 || $worst_setup < $setup_gate || $worst_hold < -0.05 || [llength $read_short]
    || [llength $read_slack_short]} {
    save_stage [file rootname $::env(STAGE_OUT)]_global
    if {![info exists ::env(ROUTE_ACCEPT_MISS)] || !$::env(ROUTE_ACCEPT_MISS)} {
        error "not ready for detailed routing: overflow $overflow, setup $worst_setup ns, hold $worst_hold ns,\
            read-port advance under 0.20 ns: [expr {[llength $read_short] ? [join $read_short {; }] : "none"}],\
            read slack under 0 ns: [expr {[llength $read_slack_short] ? [join $read_slack_short {; }] : "none"}]"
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
# Placed before detailed routing (flow/decaps.tcl), so that the router
# works round their Metal1.
source [file join [file dirname [info script]] decaps.tcl]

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
