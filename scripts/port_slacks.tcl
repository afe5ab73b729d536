# ----------------------------------------------------------------------------
# port_slacks.tcl  Worst slack of every data port, by edge
# ----------------------------------------------------------------------------

# One line a data port: name, direction and the worst setup and hold slack
# of paths through it, rise and fall apart. Clock ports carry no data arcs.
proc write_port_slacks {file} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
    }
    set channel [open $file w]
    set count 0
    foreach {direction ports} [list input [all_inputs] output [all_outputs]] {
        foreach port [lsort -dictionary [lmap port $ports { get_full_name $port }]] {
            if {$port in $clock_ports} continue
            set values {}
            foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
                lappend values [get_property [get_ports $port] $property]
            }
            puts $channel "$port $direction [join $values { }]"
            incr count
        }
    }
    close $channel
    puts "port slacks: $count ports in $file"
}
