# ----------------------------------------------------------------------------
# place.tcl  Global placement, repair, detailed placement
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_stage 3_pdn
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment $signal_layers $routing_adjustment

set report_dir $build_dir/reports
file mkdir $report_dir

proc report_stage {name} {
    set file $::report_dir/$name.txt
    report_wns -digits 3 > $file
    report_tns -digits 3 >> $file
    report_worst_slack -max -digits 3 >> $file
    report_design_area >> $file
}

# Global placement
# Timing-driven, with the ports taken at the latency of the tree to come.
# One free site right of every cell thins the pin clusters of wide selects
# (the flow-enable bits between the flow tables reached 61% local density
# and 110% of the global router's capacity without it).
set_placement_padding -global -right 1
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_stage 4_1_global_place
save_stage 4_1_global_place

# Port buffers
# Every switching data port meets one buffer. The scan ports are constant
# until the chains are stitched, which buffers them then; clock ports get
# their trees.
buffer_ports -inputs -outputs

# Port nets
# Later repairs may hang loads on a port's own net and leave the port with
# no buffer, which sign-off's electrical check fails (rst_n in run
# freeze_ackq); the nets between the ports and their buffers stay as built.
# Clock ports are left to the tree builder and scan ports to the stitch.
set clock_ports {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk}
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || $name in $clock_ports || [string match scan_* $name]} {
        continue
    }
    $net setDoNotTouch 1
}

# Electrical repair
# Slew, capacitance and fanout (8 on IHP), scan_en's 10,000 loads among them.
repair_design
report_stage 4_2_repair_design
save_stage 4_2_repair_design

# Legal placement
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_3_detail_place
save_stage 4_3_detail_place

# Setup repair
# Hold waits for the clock tree; with ideal clocks it means nothing yet.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
estimate_parasitics -placement
report_stage 4_4_repair_timing
save_stage 4_4_repair_timing

# Reports
# The ten worst setup ends of each clock at the slow corner, the worst path
# in full, and the asynchronous group (recovery and removal of resets).
foreach group {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk asynchronous} {
    set file $report_dir/4_place.paths.$group.txt
    report_checks -path_delay max -corner slow -path_group $group -group_path_count 10 \
        -endpoint_path_count 1 -format end -digits 3 > $file
    report_checks -path_delay max -corner slow -path_group $group -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $file
}
report_cell_usage > $report_dir/4_place.cells.txt
report_design_area > $report_dir/4_place.area.txt
