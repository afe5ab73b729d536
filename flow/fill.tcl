# ----------------------------------------------------------------------------
# fill.tcl  Filler cells in the routed rows
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
read_db $::env(STAGE_IN)
set report_dir [file rootname $::env(STAGE_OUT)]_reports
file mkdir $report_dir

# Plain fill only: the decaps are placed in the route stage, before
# detailed routing, so that the router keeps its Metal1 off them
# (runs/pd_decap.rst).
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

# Router rules over the filled rows
detailed_route -check_only -output_drc $report_dir/fill_drc.rpt
set markers [regexp -all -line {^\s*violation type} [exec cat $report_dir/fill_drc.rpt]]
puts "fill: $markers router violations"
set channel [open $report_dir/fill_summary.txt w]
puts $channel "router_violations $markers"
close $channel

save_stage $::env(STAGE_OUT)
