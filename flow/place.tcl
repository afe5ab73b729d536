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

# Boundary buffers
# One fixed buffer at each data pin, before the placer sees the netlist.
source flow/port_buffers.tcl

# Spare cells
# Fixed clear of the boundary buffers, so that the placer places every
# other cell around both (flow/spares.tcl).
source flow/spares.tcl

# Density of the crossings
# Two places, filled to the placement target, took their horizontal tracks
# with their own cells' nets (runs/pd_route_corner.rst):
# - the band from one channel below the notch's inner corner to the
#   receive table's back, from two channels west of x = W/2 to one east of
#   it, where the wires between the two arms turn and pass the table's east
#   end; at the table's height both vertical layers filled beside that end,
#   and below the corner the wires from the passage beside the notch wall
#   turn into the north arm (runs/pd_table_passage.rst);
# - the gap between the two flow tables, which holds the flow-enable bank
#   and was the tightest area once the corner was clear.
# A partial blockage over each scales the target by crossing_density
# percent, to near the rows' mean density of 40%. The blockages guide
# global placement only: the legalizer takes them as hard ones and would
# empty both places.
set crossing_density 65
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
# half_x and half_y name the notch's inner corner (W/2 and H/2 at jota_erb)
lassign [notch_corner] half_x half_y
set rx_box [[$block findInst u_rxflow.u_ram.u_macro] getBBox]
set tx_box [[$block findInst u_txflow.u_ram.u_macro] getBBox]
set rx [list [expr {[$rx_box xMin] / double($dbu)}] [expr {[$rx_box yMin] / double($dbu)}] \
             [expr {[$rx_box xMax] / double($dbu)}] [expr {[$rx_box yMax] / double($dbu)}]]
set tx [list [expr {[$tx_box xMin] / double($dbu)}] [expr {[$tx_box yMin] / double($dbu)}] \
             [expr {[$tx_box xMax] / double($dbu)}] [expr {[$tx_box yMax] / double($dbu)}]]
# The level's bands (flow/levels/LEVEL.tcl), from the notch's inner corner
# and the flow tables' boxes in um
set crossings {}
foreach region [density_bands $half_x $half_y $rx $tx] {
    lappend crossings [create_blockage -max_density $crossing_density -region $region]
}

# The flow-enable bank
# A level may give the bank's registers and the first gates of the wide
# selects that read them more free sites on their right
# (bank_padding_sites) than the one that every cell gets, so that the
# selects' pin cluster stays thin wherever the placer puts it.
if {[info exists ::bank_padding_sites]} {
    set bank_names {}
    foreach inst [$block getInsts] {
        if {![string match {u_regs.g_flow_enable*} [$inst getName]]} {
            continue
        }
        dict set bank_names [$inst getName] 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$iterm isOutputSignal]} {
                continue
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    dict set bank_names [[$load getInst] getName] 1
                }
            }
        }
    }
    if {[dict size $bank_names] == 0} {
        error "place.tcl: bank_padding_sites is set, but no cell u_regs.g_flow_enable* was found"
    }
    # brackets in a flat name are literal, not a pattern
    set bank {}
    foreach name [dict keys $bank_names] {
        lappend bank {*}[get_cells [string map {\[ \\\[ \] \\\]} $name]]
    }
    set_placement_padding -instances $bank -right $::bank_padding_sites
    puts "flow-enable bank: [llength $bank] registers and select gates padded with $::bank_padding_sites sites on the right"
}

# PLACE_SEED draws another placement for a trial of the routing margin;
# the flow itself runs with the placer's own seed.
set place_args {}
if {[info exists ::env(PLACE_SEED)]} {
    lappend place_args -random_seed $::env(PLACE_SEED)
}
global_placement -timing_driven -routability_driven -density $place_density {*}$place_args
foreach blockage $crossings {
    odb::dbBlockage_destroy $blockage
}

# Clock gates at their groups' centres
# Each gate is a node of the tree. The placer leaves it beside its enable
# logic, 190 um from its flops on average (release 2.0). Moved here,
# placement and setup repair see the enable wire that it will have.
source [file join [file dirname [info script]] clock_tree.tcl]
puts "clock gates: [center_clock_gates $macro_halo] moved to the centroids of their groups"

estimate_parasitics -placement
report_stage 4_1_global_place
save_stage 4_1_global_place

# Electrical repair
# Slew, capacitance and fanout (8 on IHP), scan_en's 10,000 loads among them.
repair_design
report_stage 4_2_repair_design
save_stage 4_2_repair_design

# Legal placement
detailed_placement
check_placement
puts [format "clock gates after legalization: %d, distance to their groups' centroids largest %.1f um, mean %.1f um (largest at %s)" \
    {*}[gate_centroid_distances]]
estimate_parasitics -placement
report_stage 4_3_detail_place
save_stage 4_3_detail_place

# Setup repair
# Hold waits for the clock tree; with ideal clocks it means nothing yet.
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement
puts [format "clock gates after setup repair: %d, distance to their groups' centroids largest %.1f um, mean %.1f um (largest at %s)" \
    {*}[gate_centroid_distances]]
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
