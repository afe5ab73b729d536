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
# timing model would count it into every arc. Both grades share the views,
# written at the periods of the level VIEW_LEVEL (flow/backend.mk says why).
if {[info exists ::env(VIEW_CORNER)]} {
    set corner $::env(VIEW_CORNER)
    set mode   $::env(VIEW_MODE)
    lassign [grade_periods $::env(VIEW_LEVEL)] ::CORE_PERIOD_NS ::FAB_PERIOD_NS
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

# Constraints of one grade as the chip reads them
# One session a grade (SDC_LEVEL, a sign-off level), with that level's
# periods from its configuration, writes LEVEL.MODE.sdc for every mode:
# plain commands and numbers, clocks propagated behind the tree, no sourced
# files or variables. Constraints read a second time with other periods may
# keep exceptions of the first reading, hence one session a grade, with the
# tree taken as built before the only reading.
if {[info exists ::env(SDC_LEVEL)]} {
    set level $::env(SDC_LEVEL)
    lassign [grade_periods $level] ::CORE_PERIOD_NS ::FAB_PERIOD_NS
    set ::clock_tree_built 1
    load_design $::env(STAGE_IN)
    foreach {mode sdc} [backend_modes] {
        set file $final_dir/$level.$mode.sdc
        write_sdc -mode $mode $file

        # A driving cell names no library, so that an analysis with any one
        # corner loaded takes the cell of that corner: the writer names the
        # first corner's, which a typical or fast analysis does not load.
        set channel [open $file]
        set text [read $channel]
        close $channel
        set count [regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text]
        if {[regexp -line {^set_driving_cell .*-library } $text]} {
            error "final.tcl: $file: a driving cell still names its library"
        }
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
        puts "constraints of $level (CORE_PERIOD_NS $::CORE_PERIOD_NS, FAB_PERIOD_NS $::FAB_PERIOD_NS)\
            in $file, library taken off $count driving cells"
    }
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

# The constraints of each grade and the timing views are written in
# sessions of their own (above), after the parasitics below.

# Abstract as the layout tool writes it; scripts/abstract_lef.py finishes it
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
