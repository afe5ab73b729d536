# ----------------------------------------------------------------------------
# clock_tree_report.tcl  Clock tree cells, capacitance and gate places
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
load_design $::env(DESIGN_DB) {typ}
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
set scene "[lindex [backend_modes] 0]_typ"

# Tree
lassign [clock_tree_summary $scene] repeaters sizes gates nets pin_cap wire_cap free_cap
if {!$repeaters} {
    puts "clock tree report: FAIL no tree"
    exit 1
}
puts "clock repeaters: $repeaters ([join $sizes {, }])"
puts [format "clock nets: %d, capacitance at typical %.2f pF (pins %.2f pF, wire %.2f pF), %.2f pF of it ahead of the gates" \
    $nets [expr {$pin_cap + $wire_cap}] $pin_cap $wire_cap $free_cap]

# Power
# The tool's default activity guesses the gated branches' share: a ranking
# of layouts of one netlist, not the workload's figure.
with_output_to_variable text [list report_power -scene $scene]
if {![regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_power]} {
    puts "clock tree report: FAIL no clock group in the power report"
    exit 1
}
puts [format "clock power at typical, default activity: %.1f mW" [expr {$clock_power * 1e3}]]

# Gates
puts [format "clock gates: %d, distance to their groups' centroids largest %.1f um, mean %.1f um (largest at %s)" \
    {*}[gate_centroid_distances]]

# Root cells
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set port [[ord::get_db_block] findBTerm $clock]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
    set masters {}
    foreach iterm [[$port getNet] getITerms] {
        if {![$iterm isOutputSignal]} { lappend masters [[[$iterm getInst] getMaster] getName] }
    }
    puts "root loads of $clock: [join [lsort $masters] {, }]"
}
exit 0
