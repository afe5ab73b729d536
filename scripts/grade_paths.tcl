# ----------------------------------------------------------------------------
# grade_paths.tcl  Setup paths of one grade at the slow corner, by capture clock
# ----------------------------------------------------------------------------
# Times a routed database in functional mode at the slow corner under the
# grade that CORE_PERIOD_NS and FAB_PERIOD_NS name, with the parasitics of
# GRADE_SPEF (sign-off's extraction), and writes to GRADE_OUT:
# - per capture clock (path group): worst setup slack, failing endpoints,
#   endpoints under 0.1 ns and under 0.5 ns;
# - the ten worst endpoints of each group;
# - the read path of each two-port macro (the level's window master): its B_CLK latency, the mean clock
#   latency of the registers it feeds, and the worst slack from B_DOUT,
#   then that path in full with slews and loads.
# Usage: GRADE_DB=... GRADE_SPEF=... GRADE_OUT=... CORE_PERIOD_NS=7.5
#        FAB_PERIOD_NS=15.0 laypnr -exit scripts/grade_paths.tcl

source [file join [file dirname [info script]] .. flow corners.tcl]
foreach name {GRADE_DB GRADE_SPEF GRADE_OUT} {
    if {![info exists ::env($name)]} { error "grade_paths: $name is not set" }
}
set ::env(BACKEND_MODES) "func=constraints/jota_erb.func.sdc"
load_design $::env(GRADE_DB) slow
set ::clock_tree_built 1
read_mode_constraints
read_spef -corner func_slow $::env(GRADE_SPEF)
set scene func_slow

set out [open $::env(GRADE_OUT) w]
puts $out "grade: core_clk $::CORE_PERIOD_NS ns, fab_clk $::FAB_PERIOD_NS ns; functional mode, slow corner"
puts $out "database: $::env(GRADE_DB)"
puts $out "parasitics: $::env(GRADE_SPEF)"
puts $out ""

# Endpoints of one group with their setup slack
proc group_ends {group} {
    set ends {}
    foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                      -path_group $group -sort_by_slack -scenes $::scene] {
        lappend ends [list [get_full_name [$path pin]] [expr {[$path slack] * 1e9}] \
                          [get_full_name [$path startpoint]]]
    }
    return $ends
}

# By capture clock
puts $out [format "%-14s %10s %8s %8s %8s" group worst_ns failing "<0.1" "<0.5"]
set detail {}
foreach group {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk asynchronous} {
    set ends [group_ends $group]
    if {![llength $ends]} {
        puts $out [format "%-14s %10s" $group "no paths"]
        continue
    }
    set failing 0; set under1 0; set under5 0
    foreach end $ends {
        set slack [lindex $end 1]
        if {$slack < 0} { incr failing }
        if {$slack < 0.1} { incr under1 }
        if {$slack < 0.5} { incr under5 }
    }
    puts $out [format "%-14s %10.3f %8d %8d %8d" $group [lindex $ends 0 1] $failing $under1 $under5]
    lappend detail "worst endpoints captured by $group:"
    foreach end [lrange $ends 0 9] {
        lappend detail [format "  %8.3f  %s  <-  %s" [lindex $end 1] [lindex $end 0] [lindex $end 2]]
    }
}
puts $out ""
puts $out [join $detail \n]
puts $out ""

# Read paths of the level's two-port macros (512x32 or 1024x32)
proc pin_latency {pin} {
    with_output_to_variable text [list report_arrival -scene $::scene -digits 4 $pin]
    if {[regexp {\(core_clk \^\) r\s+([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}
puts $out [format "%-36s %8s %8s %8s %8s" macro B_CLK_ns regs_ns advance worst_ns]
set read_reports {}
foreach inst [get_cells -hierarchical -filter "ref_name == $::window_master"] {
    set name [get_full_name $inst]
    set bclk [pin_latency [get_pins $name/B_CLK]]
    set regs {}
    # Registers whose data pins B_DOUT reaches, by their clock pins
    foreach end [get_fanout -from [get_pins $name/B_DOUT*] -endpoints_only] {
        set reg [get_full_name [get_cells -of_objects $end]]
        set clk_pin [get_pins -quiet $reg/CLK]
        if {[llength $clk_pin]} { lappend regs [pin_latency $clk_pin] }
    }
    set regs [lsearch -all -inline -not $regs ""]
    set mean [expr {[llength $regs] ? [tcl::mathop::+ {*}$regs] / [llength $regs] : 0.0}]
    set worst ""
    foreach path [sta::find_timing_paths -path_delay max -from [get_pins $name/B_CLK] -group_path_count 1 \
                      -endpoint_path_count 1 -scenes $::scene] {
        set worst [expr {[$path slack] * 1e9}]
    }
    if {$worst eq ""} { error "grade_paths: no read path from $name/B_CLK" }
    puts $out [format "%-36s %8.3f %8.3f %8.3f %8.3f" $name $bclk $mean [expr {$mean - $bclk}] $worst]
    lappend read_reports $name
}
# The worst read path of each macro in full, with slews and loads, for the
# margin's derivation (doc/plan.rst, section 5.1)
puts $out ""
foreach name $read_reports {
    with_output_to_variable text {
        report_checks -path_delay max -from [get_pins $name/B_CLK] -scenes $::scene \
            -format full_clock_expanded -fields {slew cap} -digits 3
    }
    puts $out $text
}
close $out
puts [exec cat $::env(GRADE_OUT)]
