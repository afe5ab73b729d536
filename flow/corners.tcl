# ----------------------------------------------------------------------------
# corners.tcl  Libraries, modes and scenes of the back-end stages
# ----------------------------------------------------------------------------

set ::platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set ::sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set ::rcx_rules    $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Grade
source [file join [file dirname [info script]] grade.tcl]

# Corners
# The SRAMs are characterized at -55 C for the fast corner, the cells at -40 C.
set ::corners {slow typ fast}
array set ::cell_corner  {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set ::macro_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# The extraction rules are nominal only. Capacitance is scaled by the spread
# of the kit's max and min rule sets, as sign-off does.
array set ::corner_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# Modes
# BACKEND_MODES holds mode=sdc pairs; the first mode is the main one.
proc backend_modes {} {
    set top [[ord::get_db_block] getName]
    set default "func=constraints/$top.func.sdc shift=constraints/$top.shift.sdc"
    set pairs {}
    foreach pair [expr {[info exists ::env(BACKEND_MODES)] ? $::env(BACKEND_MODES) : $default}] {
        lappend pairs {*}[split $pair =]
    }
    return $pairs
}

proc corner_libraries {corner} {
    set files [list $::platform_dir/lib/sg13g2_stdcell_$::cell_corner($corner).lib]
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {![$master isBlock]} continue
            set file $::sram_dir/lib/[$master getName]_$::macro_corner($corner).lib
            if {![file exists $file]} { error "no $corner Liberty for macro [$master getName]" }
            lappend files $file
        }
    }
    return $files
}

# Design loading
# Every mode is timed at every corner: setup and hold repair then see func
# and shift paths together. Scenes are named MODE_CORNER.
proc load_design {db_file {corners ""}} {
    if {$corners eq ""} { set corners $::corners }
    set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 8}]
    read_db $db_file
    foreach corner $corners {
        foreach file [corner_libraries $corner] { read_liberty $file }
    }
    set ::backend_corners $corners
    read_mode_constraints
    foreach {mode sdc} [backend_modes] {
        foreach corner $corners {
            define_scene ${mode}_$corner -mode $mode -liberty [corner_libraries $corner]
        }
    }
    source $::platform_dir/setRC.tcl
    set_extraction_rules_file $::rcx_rules
}

# Constraints are read again after the clock tree, with ::clock_tree_built
# set, so that port budgets follow the tree.
proc read_mode_constraints {} {
    foreach {mode sdc} [backend_modes] {
        read_sdc -mode $mode $sdc
    }
}

# Parasitics
# One extraction, written once per corner with its capacitance scale.
proc extract_corners {folder} {
    file mkdir $folder
    extract_parasitics -ext_model_file $::rcx_rules
    write_spef $folder/nominal.spef
    set text [read [set channel [open $folder/nominal.spef]]]
    close $channel
    foreach corner $::backend_corners {
        set scaled [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $::corner_cap_scale($corner) PF"]
        set channel [open $folder/$corner.spef w]
        puts -nonewline $channel $scaled
        close $channel
        foreach {mode sdc} [backend_modes] {
            read_spef -corner ${mode}_$corner $folder/$corner.spef
        }
    }
}

# Latency of each rising-edge sink, midway between early and late, and the
# late arrival alone; macro clock pins count, clock gates do not.
proc sink_latencies {clock scene} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
        set at [string first $head $text]
        if {$at < 0} continue
        if {[scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} continue
        lappend found [list [get_full_name $pin] [expr {($early + $late) / 2}] $late]
    }
    return $found
}

proc mean_latency {clock scene} {
    set mids [lmap sink [sink_latencies $clock $scene] { lindex $sink 1 }]
    if {![llength $mids]} { return 0.0 }
    expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}
}

# Reports
proc report_scenes {file} {
    set channel [open $file w]
    foreach scene [get_scenes] {
        set name [get_name $scene]
        foreach side {max min} {
            with_output_to_variable text \
                [list report_checks -scenes $name -path_delay $side -format end -group_path_count 1]
            set worst ""
            foreach line [split $text \n] {
                if {[regexp {\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> slack]} {
                    if {$worst eq "" || $slack < $worst} { set worst $slack }
                }
            }
            puts $channel [format "%-12s %-4s worst %s" $name $side $worst]
        }
    }
    puts $channel "setup wns [sta::format_time [sta::worst_slack_cmd max] 3] tns [sta::format_time [sta::total_negative_slack_cmd max] 3]"
    puts $channel "hold  wns [sta::format_time [sta::worst_slack_cmd min] 3] tns [sta::format_time [sta::total_negative_slack_cmd min] 3]"
    close $channel
    puts [exec cat $file]
}

proc save_stage {stem} {
    file mkdir [file dirname $stem]
    write_db $stem.odb
    write_def $stem.def
}
