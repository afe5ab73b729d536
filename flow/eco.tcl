# ----------------------------------------------------------------------------
# eco.tcl  Timing ECO on the routed database from extracted parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_design $::env(STAGE_IN)
set ::clock_tree_built 1
read_mode_constraints
set report_dir [file rootname $::env(STAGE_OUT)]_reports
file mkdir $report_dir
set block [ord::get_db_block]

# Extracted timing
extract_corners $report_dir/parasitics
report_scenes $report_dir/before.txt
set worst_setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set worst_hold  [expr {[sta::worst_slack_cmd min] * 1e9}]
if {$worst_setup >= 0.0 && $worst_hold >= 0.0} {
    puts "eco: nothing to repair"
    save_stage $::env(STAGE_OUT)
    exit
}

# Net signatures: every pin with its cell, master and place
proc net_signatures {block} {
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins [lmap iterm [$net getITerms] {
            set inst [$iterm getInst]
            list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
        }]
        dict set found [$net getName] [lsort $pins]
    }
    return $found
}
set before [net_signatures $block]
set cells_before {}
foreach inst [$block getInsts] { dict set cells_before [$inst getName] 1 }

# Repair
# Hold first, then setup, each leaving the other side as it stands; only new
# and changed cells move in the legalization that follows. The decaps,
# placed before detailed routing, stay: the tool's remove_fillers would
# take them too.
foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
global_route -start_incremental
if {$worst_hold < 0.0} {
    repair_timing -hold -hold_margin 0.02
}
if {$worst_setup < 0.0} {
    repair_timing -setup -setup_margin 0.0 -skip_pin_swap
}
# Fixed cells (macros, spares) keep their own status.
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $cells_before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Nets whose pins changed or moved lose their wires
set touched 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr touched
}
puts "eco: $touched nets rerouted"
global_route -end_incremental

# Route the touched nets
detailed_route \
    -output_drc $report_dir/eco_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/eco_drc.rpt]]
set antennas [check_antennas -report_file $report_dir/antenna.rpt]
puts "eco: $markers router violations, $antennas antenna violations"

# Timing after
save_stage $::env(STAGE_OUT)
extract_corners $report_dir/parasitics
report_scenes $report_dir/after.txt
