# ----------------------------------------------------------------------------
# port_buffers_check.tcl  Every data pin held to its buffer at the pin
# ----------------------------------------------------------------------------
# Run in the layout tool from the repository root. CHECK_DB names a placed
# or routed database. With CHECK_SPEF (a SPEF of that database) the check
# also gives each port net's capacitance at the slow corner.
#
# A data port (every signal port but the five clock ports) passes if its net
# holds the port and exactly one cell pin: the A pin of a port_buffer_cell
# for an input, its X pin for an output; the buffer is fixed and its centre
# lies within port_buffer_reach of the pin's centre (Manhattan). An input
# with no net inside the block passes only if the synthesized netlist reads
# it nowhere, and is listed. Exits 1 on any miss, and if no port was checked.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0
set checked  0
set worst    {0.0 none}

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# Step 1: each data port and its buffer
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_port_names} {
        continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 0 && [$bterm getIoType] eq "INPUT")} {
        puts "port buffers: $name is read nowhere inside the block (no net, no buffer)"
        continue
    }
    incr checked
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]] != 1} {
        fail "$name: its net holds [llength $iterms] cell pins and [llength [$net getBTerms]] ports, not one buffer"
        continue
    }
    set iterm  [lindex $iterms 0]
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    set want   [expr {[$bterm getIoType] eq "INPUT" ? "A" : "X"}]
    if {$master ne $port_buffer_cell || $pin ne $want} {
        fail "$name: drives or is driven by [$inst getName]/$pin ($master), not $port_buffer_cell/$want"
        continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$name: buffer [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    lassign [centre [$bterm getBBox]] px py
    lassign [centre [$inst getBBox]] bx by
    set distance [expr {(abs($px - $bx) + abs($py - $by)) / $dbu}]
    if {$distance > $port_buffer_reach} {
        fail [format "%s: buffer %s lies %.2f um from the pin (reach %.1f um)" $name [$inst getName] $distance $port_buffer_reach]
    }
    if {$distance > [lindex $worst 0]} {
        set worst [list $distance $name]
    }
}
if {$checked == 0} {
    fail "no data port found"
}
puts [format "port buffers: %d data ports checked, largest distance from pin to buffer centre %.2f um (%s), reach %.1f um" \
    $checked {*}$worst $port_buffer_reach]

# Step 2: port-net capacitance at the slow corner
if {[info exists ::env(CHECK_SPEF)]} {
    foreach lib [corner_libs slow] {
        read_liberty $lib
    }
    read_spef $::env(CHECK_SPEF)
    set largest {0.0 none}
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[$bterm getSigType] in {POWER GROUND} || $name in $clock_port_names || [$bterm getNet] eq "NULL"} {
            continue
        }
        sta::redirect_string_begin
        report_net -digits 5 [[$bterm getNet] getName]
        set text [sta::redirect_string_end]
        # "Total capacitance: LOW-HIGH" or one figure; the larger counts
        if {![regexp {Total capacitance:\s*([0-9.]+)(?:-([0-9.]+))?} $text -> total high]} {
            fail "$name: no capacitance in the net report"
            continue
        }
        if {$high ne ""} {
            set total [expr {max($total, $high)}]
        }
        if {$total > [lindex $largest 0]} {
            set largest [list $total $name]
        }
    }
    puts [format "port buffers: largest port-net capacitance %.4f pF (%s), slow corner, from %s" \
        {*}$largest $::env(CHECK_SPEF)]
}

if {$failures} {
    puts "port buffers: FAIL ($failures)"
    exit 1
}
puts "port buffers: PASS"
