# ----------------------------------------------------------------------------
# grade.tcl  The grades of the layout and the one the stages aim at
# ----------------------------------------------------------------------------
# One layout serves two grades: level jota_erb at the specification's
# 120 MHz and level jota_erb_133 at 133 MHz. Each level's periods stand in
# one place, the mode vars CORE_PERIOD_NS and FAB_PERIOD_NS of its sign-off
# configuration (signoff/LEVEL.toml), which the mode constraints read.
# Synthesis, placement, tree and repair aim at the faster grade. The
# environment may name another grade for a check.

set ::grade_root [file normalize [file join [file dirname [info script]] ..]]

# The periods of a level, from its configuration: {CORE_PERIOD_NS FAB_PERIOD_NS}
proc grade_periods {level} {
    set file [file join $::grade_root signoff $level.toml]
    set text [read [set channel [open $file]]]
    close $channel
    set periods {}
    foreach name {CORE_PERIOD_NS FAB_PERIOD_NS} {
        if {![regexp "\\m$name = \"(\[0-9.\]+)\"" $text -> value]} {
            error "grade.tcl: $file sets no $name"
        }
        lappend periods $value
    }
    return $periods
}

set ::aim_level jota_erb_133
lassign [grade_periods $::aim_level] aim_core aim_fab
foreach {name period_ns} [list CORE_PERIOD_NS $aim_core FAB_PERIOD_NS $aim_fab] {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $period_ns}]
    }
}
unset aim_core aim_fab
