# ----------------------------------------------------------------------------
# decap_trial.tcl  Decap and plain fill in a routed layout
# ----------------------------------------------------------------------------

read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
set report_dir $::env(TRIAL_DIR)

# Fill
# Decaps take every gap of four sites or more, the narrow fill cells the
# rest; fill placement stops at a gap that its cells can't fill exactly. It
# does not look at the routed wires, so a decap's own Metal1 lands under
# whatever Metal1 the router left over that gap.
if {$::env(TRIAL_DECAPS) eq "after_route"} {
    filler_placement -prefix DECAP_ {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
}
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Cell count by master
set counts {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(decap|fill)_} $master]} { dict incr counts $master }
}
set channel [open $report_dir/fill_cells.txt w]
dict for {master count} $counts { puts $channel [format "%-16s %7d" $master $count] }
close $channel
puts [exec cat $report_dir/fill_cells.txt]

# Router rules over the filled rows
detailed_route -check_only -output_drc $report_dir/router_check.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/router_check.rpt]]
puts "decap trial: $markers router violations"

write_def $report_dir/jota_erb.def
