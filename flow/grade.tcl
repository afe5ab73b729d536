# ----------------------------------------------------------------------------
# grade.tcl  The grades of the layout and the one the stages aim at
# ----------------------------------------------------------------------------
# The layout of jota_erb serves two grades: level jota_erb at the
# specification's 120 MHz and level jota_erb_133 at 133 MHz; the compact
# derivative's layout serves jota_erb_compact at 120 MHz. Each level's
# periods stand in one place, the mode vars CORE_PERIOD_NS and FAB_PERIOD_NS
# of its sign-off configuration (signoff/LEVEL.toml), which the mode
# constraints read. Synthesis, placement, tree and repair aim at the grade
# that the layout level names (the faster one for jota_erb). The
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

# Layout level
# LEVEL names the layout (jota_erb by default); flow/levels/LEVEL.tcl holds
# what differs between levels: the grade aimed at, the sign-off levels that
# judge the layout, the RTL's defines, the window master and the outline.
set ::layout_level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "jota_erb"}]
source [file join $::grade_root flow levels $::layout_level.tcl]

lassign [grade_periods $::aim_level] aim_core aim_fab
foreach {name period_ns} [list CORE_PERIOD_NS $aim_core FAB_PERIOD_NS $aim_fab] {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $period_ns}]
    }
}
unset aim_core aim_fab
