# ----------------------------------------------------------------------------
# ci_place_checks.tcl  Placed-design checks run in continuous integration
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply pin. CHECK_DB names the database and
# CHECK_MODE the mode, one mode a session because each mode defines the clocks.

source flow/settings.tcl
set failures 0

proc fail {text} {
    puts "FAIL $text"
    incr ::failures
}

# Database and constraints
load_views
read_db $::env(CHECK_DB)
set mode $::env(CHECK_MODE)
set sdc_log [file join [file dirname $::env(CHECK_DB)] ci_sdc.$mode.log]
sta::redirect_file_begin $sdc_log
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
read_sdc $sdc_dir/jota_erb.$mode.sdc
sta::redirect_file_end
source $platform_dir/setRC.tcl

# Constraints that match nothing
set log [open $sdc_log]
foreach line [split [read $log] "\n"] {
    if {[regexp {(?i)warning|error} $line]} {
        fail "constraints: $line"
    }
}
close $log

# Unconstrained endpoints
# The spare flops' clock pins are tied until a metal-only change clocks
# them, so check_setup lists them as unclocked; only those pins, on a tie
# cell's net, are left out, and counted. Every other line fails.
proc tied_spare_clock {pin} {
    if {![regexp {^(spare_\S+)/CLK$} $pin -> name]} { return 0 }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { return 0 }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set setup_log [file join [file dirname $::env(CHECK_DB)] ci_check_setup.$mode.log]
sta::redirect_file_begin $setup_log
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
sta::redirect_file_end
set log [open $setup_log]
set text [string trim [read $log]]
close $log
set blocks {}
foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} continue
    if {[string match " *" $line] && [llength $blocks]} {
        lset blocks end 1 [concat [lindex $blocks end 1] [list [string trim $line]]]
    } else {
        lappend blocks [list $line {}]
    }
}
set spare_pins 0
set findings {}
foreach block_lines $blocks {
    lassign $block_lines heading pins
    if {[string match "*unclocked register/latch pins*" $heading]} {
        set others {}
        foreach pin $pins {
            if {[tied_spare_clock $pin]} { incr spare_pins } else { lappend others $pin }
        }
        if {![llength $pins] || [llength $others]} {
            lappend findings "[llength $others] unclocked register/latch pins besides tied spare flops"
            foreach pin $others { lappend findings "  $pin" }
        }
        continue
    }
    lappend findings $heading
    foreach pin $pins { lappend findings "  $pin" }
}
foreach line [lrange $findings 0 19] {
    fail "check_setup: $line"
}
puts "check_setup: $spare_pins unclocked clock pins of spare flops (spare_*, tied low) left out"

# Macros
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] lies outside the die"
    }
    if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
}
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

if {$failures > 0} {
    puts "ci_place_checks: $mode $failures failures"
    exit 1
}
puts "ci_place_checks: $mode PASS"
