# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, parasitics and abstract views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Timing view of one corner
# Each corner gets a session of its own: with several loaded, a view takes
# the slow corner's clock-to-output. The clock port's driving cell would be
# counted into every arc, so the view is written without driving cells.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    rename set_driving_cell sdc_set_driving_cell
    proc set_driving_cell {args} {}
    load_design $::env(STAGE_IN) [list $corner]
    set top [[ord::get_db_block] getName]
    set ::clock_tree_built 1
    read_mode_constraints
    foreach {mode sdc} [backend_modes] {
        read_spef -corner ${mode}_$corner $final_dir/$top.$corner.spef
    }
    set main_mode [lindex [backend_modes] 0]
    write_timing_model -scene ${main_mode}_$corner -library_name ${top}_$corner -cell_name $top \
        $final_dir/$top.$corner.lib
    exit
}

load_design $::env(STAGE_IN)
set top [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_mode_constraints

# Database and layout before extraction, which drops the router's patches
write_db  $final_dir/$top.odb
write_def $final_dir/$top.def

# Netlist without fill
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final_dir/$top.v

# Abstract
write_abstract_lef -bloat_occupied_layers $final_dir/$top.lef

# Parasitics and timing at every corner
extract_corners $final_dir/parasitics
foreach corner $::corners {
    file copy -force $final_dir/parasitics/$corner.spef $final_dir/$top.$corner.spef
}
report_scenes $final_dir/timing.txt
with_output_to_variable text { report_clock_latency }
set channel [open $final_dir/clock_latency.txt w]
puts $channel $text
close $channel
