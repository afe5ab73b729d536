# ----------------------------------------------------------------------------
# grade.tcl  The grade that the layout stages aim at
# ----------------------------------------------------------------------------
# One layout serves the 120 MHz and the 133 MHz grades. Synthesis,
# placement, tree and repair aim at the faster one: core_clk 7.5 ns and
# fab_clk 15.0 ns, read by the mode constraints as CORE_PERIOD_NS and
# FAB_PERIOD_NS. The environment may name another grade for a check; the
# sign-off configurations set them as mode vars.
foreach {name period_ns} {CORE_PERIOD_NS 7.5 FAB_PERIOD_NS 15.0} {
    if {![info exists ::$name]} {
        set ::$name [expr {[info exists ::env($name)] ? $::env($name) : $period_ns}]
    }
}
