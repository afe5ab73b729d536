# ----------------------------------------------------------------------------
# clock_insertion.tcl  Insertion of each clock tree at one corner
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]

# One corner loaded, as the timing views are written
set corner $::env(INSERTION_CORNER)
set ::env(BACKEND_MODES) "func=constraints/jota_erb.func.sdc"
load_design $::env(DESIGN_DB) [list $corner]
set ::clock_tree_built 1
read_mode_constraints
read_spef -corner func_$corner $::env(SPEF)

# Latency of every rising-edge sink, midway between early and late
set channel [open $::env(INSERTION_OUT) w]
foreach clock {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk} {
    set sinks [sink_latencies $clock func_$corner]
    if {![llength $sinks]} {
        puts "clock insertion: FAIL $clock has no sinks at $corner"
        exit 1
    }
    set mids  [lmap sink $sinks { lindex $sink 1 }]
    set lates [lmap sink $sinks { lindex $sink 2 }]
    puts $channel [format "%s %s %d %.3f %.3f %.3f %.3f" $corner $clock [llength $sinks] \
        [tcl::mathfunc::min {*}$mids] [expr {[tcl::mathop::+ {*}$mids] / [llength $mids]}] \
        [tcl::mathfunc::max {*}$mids] [tcl::mathfunc::max {*}$lates]]
}
close $channel
puts "clock insertion: $corner written to $::env(INSERTION_OUT)"
