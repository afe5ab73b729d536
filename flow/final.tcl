# ----------------------------------------------------------------------------
# final.tcl  Final database, netlist, parasitics and abstract views
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# Timing view of one corner and one mode
# Each view gets a session of its own with one corner and one mode loaded:
# with several corners loaded a view takes the slow corner's delays. The
# constraints are the view copy of the mode's (VIEW_SDC, written by
# scripts/view_sdc.sh), which has no driving cell on the clock ports: the
# timing model would count it into every arc.
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set mode   $::env(VIEW_MODE)
    set ::env(BACKEND_MODES) "$mode=$::env(VIEW_SDC)"
    load_design $::env(STAGE_IN) [list $corner]
    set top [[ord::get_db_block] getName]
    set ::clock_tree_built 1
    read_mode_constraints
    read_spef -corner ${mode}_$corner $final_dir/$top.$corner.spef
    write_timing_model -scene ${mode}_$corner -library_name ${top}_${mode}_$corner -cell_name $top \
        $final_dir/$top.$mode.$corner.lib
    exit
}

load_design $::env(STAGE_IN)
set top [[ord::get_db_block] getName]
set ::clock_tree_built 1
read_mode_constraints

# Database and layout before extraction, which drops the router's patches
write_db  $final_dir/$top.odb
write_def $final_dir/$top.def

# Netlists
# The final netlist leaves out only fill, which has no signal pin. The
# simulation netlist also leaves out every other cell without function
# (antenna diodes, decaps, taps), found by master type and name.
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $final_dir/$top.v
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set type [$master getType]
        if {$type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
            || [regexp {_(fill|decap|tap|antenna)} [$master getName]]} {
            lappend physical_only [$master getName]
        }
    }
}
puts "simulation netlist without: [lsort $physical_only]"
write_verilog -remove_cells $physical_only $final_dir/$top.sim.v

# Constraints as the chip reads them
# One plain file a mode, with the clocks propagated behind the tree and no
# sourced files or variables.
foreach {mode sdc} [backend_modes] {
    write_sdc -mode $mode $final_dir/$top.$mode.sdc
}

# Abstract as laypnr writes it; scripts/abstract_lef.py finishes it
write_abstract_lef -bloat_occupied_layers $final_dir/$top.raw.lef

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
