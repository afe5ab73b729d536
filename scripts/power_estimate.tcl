# ----------------------------------------------------------------------------
# power_estimate.tcl  Workload power of a placed or routed database
# ----------------------------------------------------------------------------

proc fail {message} {
    puts "power_estimate: FAIL $message"
    exit 1
}

foreach name {POWER_DB POWER_ACTIVITY POWER_STAGE POWER_REPORT CORE_PERIOD_NS FAB_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
}
set stage $::env(POWER_STAGE)
if {$stage ni {place cts final}} { fail "POWER_STAGE $stage is none of place, cts, final" }
foreach name {POWER_DB POWER_ACTIVITY} {
    if {![file readable $::env($name)]} { fail "$name $::env($name) does not exist" }
}
# Largest share of registers left without activity
set missing_limit [expr {[info exists ::env(POWER_MISSING_LIMIT)] ? $::env(POWER_MISSING_LIMIT) : 0.005}]
set ::CORE_PERIOD_NS $::env(CORE_PERIOD_NS)
set ::FAB_PERIOD_NS  $::env(FAB_PERIOD_NS)
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 4}]

# ----------------------------------------------------------------------------
# Activity table
# ----------------------------------------------------------------------------

# Rows: name, transitions in the window, transitions per second, duty.
set channel [open $::env(POWER_ACTIVITY)]
set window ""
set number 0
while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^# window_ps ([0-9]+) ([0-9]+)$} $line -> from to]} {
        set window [list $from $to]
        continue
    }
    if {$line eq "name\ttoggles\trate_per_s\tduty"} continue
    set fields [split $line \t]
    if {[llength $fields] != 4
        || ![string is integer -strict [lindex $fields 1]]
        || ![string is double -strict [lindex $fields 2]]
        || ![string is double -strict [lindex $fields 3]]
        || [lindex $fields 3] < 0 || [lindex $fields 3] > 1} {
        fail "$::env(POWER_ACTIVITY) line $number not read: $line"
    }
    set rate([lindex $fields 0]) [list [lindex $fields 2] [lindex $fields 3]]
}
close $channel
if {$window eq ""} { fail "$::env(POWER_ACTIVITY) gives no window" }
if {![array size rate]} { fail "$::env(POWER_ACTIVITY) holds no signal" }

# ----------------------------------------------------------------------------
# Design and typical views
# ----------------------------------------------------------------------------

set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir     $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# A database (.odb) comes with its views; a DEF takes the technology, cell
# and macro LEF. The macros are the block masters of the design: the
# level's ring macro (WINDOW_MASTER, from flow/levels/LEVEL.tcl through the
# Makefile; jota_erb's by default) and the flow tables' 256x64.
set window_master [expr {[info exists ::env(WINDOW_MASTER)] && $::env(WINDOW_MASTER) ne ""
    ? $::env(WINDOW_MASTER) : "RM_IHPSG13_2P_512x32_c2_bm_bist"}]
set macro_masters [list $window_master RM_IHPSG13_1P_256x64_c2_bm_bist]
if {[file extension $::env(POWER_DB)] eq ".def"} {
    read_lef $platform_dir/lef/sg13g2_tech.lef
    read_lef $platform_dir/lef/sg13g2_stdcell.lef
    foreach master $macro_masters {
        read_lef $sram_dir/lef/$master.lef
    }
    read_def $::env(POWER_DB)
} else {
    read_db $::env(POWER_DB)
}
set block [ord::get_db_block]
read_liberty $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib
set used_masters {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend used_masters [[$inst getMaster] getName] }
}
foreach master [lsort -unique $used_masters] {
    set file $sram_dir/lib/${master}_typ_1p20V_25C.lib
    if {![file exists $file]} { fail "no typical Liberty for macro $master" }
    read_liberty $file
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# Behind the tree the constraints propagate every clock, so that clock
# slews, and with them the tree's internal power, come from the cells.
set ::clock_tree_built [expr {$stage ne "place"}]
read_sdc constraints/jota_erb.func.sdc
source $platform_dir/setRC.tcl

# A routed database takes the flow's own typical extraction (POWER_SPEF);
# earlier ones are estimated from the placement.
if {$stage eq "final"} {
    if {![info exists ::env(POWER_SPEF)] || ![file readable $::env(POWER_SPEF)]} {
        fail "the final stage needs its typical SPEF in POWER_SPEF"
    }
    set parasitics $::env(POWER_SPEF)
    read_spef $::env(POWER_SPEF)
} else {
    set parasitics placement
    estimate_parasitics -placement
}

# Activities are given per core_clk period, which keeps them free of the
# libraries' time unit.
set period_s [expr {$::CORE_PERIOD_NS * 1e-9}]
array set group {}
proc give {pin name} {
    lassign $::rate($name) per_second duty
    set key [format "%.6g %.6f" [expr {$per_second * $::period_s}] $duty]
    lappend ::group($key) $pin
}
proc give_value {pin activity duty} {
    lappend ::group([format "%.6g %.6f" $activity $duty]) $pin
}

# The database escapes brackets in names (g_entry\[3\]); the table and the
# timer's own names do not.
proc plain {name} {
    return [string map {\\ {}} $name]
}
proc find_pin {instance pin} {
    return [get_pins -quiet [string map {[ \\[ ] \\]} $instance]/$pin]
}

# ----------------------------------------------------------------------------
# Register outputs
# ----------------------------------------------------------------------------

# A register keeps its RTL name with the cell type behind it
# (u_ackq.ack_count_q[45]$_DFF_PP0_). Spare flops have their inputs tied
# and take no transitions. A lockup latch passes the chain's last register
# on, which in the functional mode is that register's value a half cycle
# later.
set registers 0
set from_trace 0
set spares 0
set lockups 0
set gates {}
set missing {}
foreach cell [all_registers -cells] {
    set is_register([get_full_name $cell]) 1
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell [$master getName]
    if {[string match sg13g2_slgcp* $cell]} {
        lappend gates [plain [$inst getName]]
        continue
    }
    set name [plain [$inst getName]]
    if {![info exists is_register($name)]} continue
    incr registers
    set q [find_pin $name Q]
    if {$q eq ""} { fail "register $name ($cell) has no pin Q" }
    set base [regsub {\$_[A-Z0-9_]+_$} $name {}]
    if {[info exists rate($base)]} {
        give $q $base
        incr from_trace
    } elseif {[string match spare_* $name]} {
        foreach pin [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]]] {
            give_value $pin 0 0
        }
        incr spares
    } elseif {[string match scan_lockup_* $name]} {
        lappend lockup_latches $name
        incr lockups
    } else {
        lappend missing $name
    }
}

# Lockup latches, once the registers have their rows. Hold buffers and
# inverter pairs may stand between the chain's register and the latch; an
# odd count of inverters turns the duty round.
proc chain_register {pin} {
    set inverted 0
    for {set hop 0} {$hop < 8} {incr hop} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
        if {[llength $driver] != 1} { return {} }
        set cell [get_cells -of_objects $driver]
        set type [get_property $cell ref_name]
        if {[string match sg13g2_inv_* $type]} {
            set inverted [expr {!$inverted}]
        } elseif {![string match sg13g2_buf_* $type] && ![string match sg13g2_dlygate* $type]} {
            return [list [get_full_name $cell] $inverted]
        }
        set pin [get_pins -of_objects $cell -filter "direction==input"]
    }
    return {}
}
foreach name [expr {[info exists lockup_latches] ? $lockup_latches : {}}] {
    lassign [chain_register [find_pin $name D]] driver inverted
    set base [regsub {\$_[A-Z0-9_]+_$} $driver {}]
    if {$driver ne "" && [info exists rate($base)]} {
        lassign $rate($base) per_second duty
        if {$inverted} { set duty [expr {1.0 - $duty}] }
        give_value [find_pin $name Q] [expr {$per_second * $period_s}] $duty
    } else {
        incr lockups -1
        lappend missing $name
    }
}
if {!$registers} { fail "no register found in $::env(POWER_DB)" }
set missing_share [expr {double([llength $missing]) / $registers}]

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------

# The timer gives a gate's output D(CLK) P(GATE) + D(GATE) P(CLK). The
# second term counts enable edges that the gate's latch holds back, so the
# enable pin takes its duty from the trace and no transitions: the gated
# clock and the tree below it then carry the enable duty times the clock's
# rate. The enable pin's own internal power is left out by this.
set gates_from_trace 0
set gate_missing {}
set gated_expected 0.0
set gated_traced 0.0
foreach name $gates {
    set pin [find_pin $name GATE]
    if {[info exists rate($name.GATE)]} {
        lassign $rate($name.GATE) per_second duty
        give_value $pin 0 $duty
        incr gates_from_trace
        # Check of the rule against the traced gated clock
        if {[info exists rate($name.CLK)] && [info exists rate($name.GCLK)]} {
            set gated_expected [expr {$gated_expected + $duty * [lindex $rate($name.CLK) 0]}]
            set gated_traced [expr {$gated_traced + [lindex $rate($name.GCLK) 0]}]
        }
    } else {
        lappend gate_missing $name
    }
}

# ----------------------------------------------------------------------------
# Macro pins and input ports
# ----------------------------------------------------------------------------

# Every signal pin of a macro takes its own row: the macros' internal power
# hangs on enables and addresses whose duty a propagation through the
# logic gets wrong.
set macro_pins 0
set macro_missing {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
        set pin_name [[$iterm getMTerm] getName]
        set name [plain [$inst getName]].$pin_name
        if {[info exists rate($name)]} {
            give [find_pin [plain [$inst getName]] $pin_name] $name
            incr macro_pins
        } else {
            lappend macro_missing $name
        }
    }
}

# Clock ports carry their clocks; scan_en and test_mode are held by the
# constraints.
set port_count 0
set port_missing {}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports -quiet *] {
    if {[get_property $port direction] ne "input"} continue
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    if {[info exists rate($name)]} {
        lassign $rate($name) per_second duty
        set_power_activity -input_ports $port -activity [expr {$per_second * $period_s}] \
            -duty $duty -clock core_clk
        incr port_count
    } else {
        lappend port_missing $name
    }
}

# Pins in groups of equal activity
foreach key [array names group] {
    lassign $key activity duty
    set_power_activity -pins $group($key) -activity $activity -duty $duty -clock core_clk
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

report_power -digits 4
report_activity_annotation

# design_power: total, sequential, combinational, clock, macro, pad; each
# as internal, switching, leakage, total in watts
set figures [sta::design_power [sta::cmd_scene]]
if {[llength $figures] < 24} { fail "the timer gave no power by group: $figures" }
foreach {kind offset} {total 0 sequential 4 combinational 8 clock 12 macro 16 pad 20} {
    lassign [lrange $figures $offset [expr {$offset + 3}]] internal switching leakage sum
    set mw($kind) [expr {$sum * 1e3}]
    if {$kind eq "total"} {
        set mw(internal) [expr {$internal * 1e3}]
        set mw(switching) [expr {$switching * 1e3}]
        set mw(leakage) [expr {$leakage * 1e3}]
    }
}
set parts [expr {$mw(sequential) + $mw(combinational) + $mw(clock) + $mw(macro) + $mw(pad)}]
if {abs($parts - $mw(total)) > 1e-4 * max(1.0, $mw(total))} {
    fail "groups add up to $parts mW, not the total $mw(total) mW"
}

# Power of each instance, for grouping by unit (POWER_INSTANCES)
if {[info exists ::env(POWER_INSTANCES)] && $::env(POWER_INSTANCES) ne ""} {
    set scene [sta::cmd_scene]
    set table [open $::env(POWER_INSTANCES) w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
    foreach cell [get_cells *] {
        puts $table [join [concat [get_full_name $cell] [get_property $cell ref_name] \
            [sta::instance_power $cell $scene]] \t]
    }
    close $table
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

file mkdir [file dirname $::env(POWER_REPORT)]
set out [open $::env(POWER_REPORT) w]
puts $out "# power_estimate: workload power at the typical corner"
puts $out [format "database               %s" $::env(POWER_DB)]
puts $out [format "stage                  %s" $stage]
puts $out [format "parasitics             %s" $parasitics]
puts $out [format "core_period_ns         %s" $::CORE_PERIOD_NS]
puts $out [format "fab_period_ns          %s" $::FAB_PERIOD_NS]
puts $out [format "activity               %s" $::env(POWER_ACTIVITY)]
puts $out [format "window_ns              %.3f %.3f" \
    [expr {[lindex $window 0] / 1e3}] [expr {[lindex $window 1] / 1e3}]]
puts $out [format "registers              %d" $registers]
puts $out [format "registers_from_trace   %d" $from_trace]
puts $out [format "registers_spare        %d" $spares]
puts $out [format "registers_lockup       %d" $lockups]
puts $out [format "registers_missing      %d (%.3f %%, limit %.3f %%)" \
    [llength $missing] [expr {100 * $missing_share}] [expr {100 * $missing_limit}]]
puts $out [format "clock_gates            %d" [llength $gates]]
puts $out [format "clock_gates_from_trace %d" $gates_from_trace]
if {$gated_traced > 0} {
    puts $out [format "gated_clock_check      enable duty x clock rate %.4g /s, traced gated clocks %.4g /s (%+.2f %%)" \
        $gated_expected $gated_traced [expr {100 * ($gated_expected / $gated_traced - 1)}]]
}
puts $out [format "macro_pins             %d (%d without activity)" $macro_pins [llength $macro_missing]]
puts $out [format "input_ports            %d (%d without activity)" $port_count [llength $port_missing]]
foreach {label kind} {power_mw total clock_power_mw clock sequential_power_mw sequential
                      combinational_power_mw combinational macro_power_mw macro pad_power_mw pad
                      internal_power_mw internal switching_power_mw switching leakage_power_mw leakage} {
    puts $out [format "%-22s %.4f" $label $mw($kind)]
}
foreach name [lrange $missing 0 19] {
    puts $out "missing register $name"
}
foreach name [concat $gate_missing $macro_missing $port_missing] {
    puts $out "missing $name"
}
close $out
puts [exec cat $::env(POWER_REPORT)]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

set faults {}
if {$missing_share > $missing_limit} {
    lappend faults [format "%d of %d registers (%.2f %%) have no activity, over the limit of %.2f %%" \
        [llength $missing] $registers [expr {100 * $missing_share}] [expr {100 * $missing_limit}]]
}
if {[llength $gate_missing]} {
    lappend faults "[llength $gate_missing] clock gates have no enable in the trace"
}
if {[llength $macro_missing]} {
    lappend faults "[llength $macro_missing] macro pins have no activity"
}
if {[llength $port_missing]} {
    lappend faults "[llength $port_missing] input ports have no activity"
}
foreach fault $faults {
    puts "power_estimate: FAIL $fault"
}
if {[llength $faults]} { exit 1 }
puts [format "power_estimate: %.2f mW (clock %.2f, sequential %.2f, combinational %.2f, macro %.2f)" \
    $mw(total) $mw(clock) $mw(sequential) $mw(combinational) $mw(macro)]
