# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold-buffer area share and the paths that need them
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] spare_use.tcl]
source [file join [file dirname [info script]] .. flow clock_tree.tcl]
set limit_pct 8.0

# Timing in both modes at the fast corner
# HOLD_CORNERS adds others (the SRAMs' input holds bind at the slow one).
# PARASITICS=placement estimates them (a check after the tree); SPEF names
# a SPEF of the routed design, with CORNER in its name for each corner;
# without either the design is extracted here.
set hold_corners [expr {[info exists ::env(HOLD_CORNERS)] ? $::env(HOLD_CORNERS) : "fast"}]
load_design $::env(DESIGN_DB) $hold_corners
set ::clock_tree_built 1
read_mode_constraints
set block [ord::get_db_block]
if {[info exists ::env(SPEF)]} {
    foreach corner $hold_corners {
        foreach {mode sdc} [backend_modes] {
            read_spef -corner ${mode}_$corner [string map [list CORNER $corner] $::env(SPEF)]
        }
    }
    set source "read from $::env(SPEF)"
} elseif {[info exists ::env(PARASITICS)] && $::env(PARASITICS) eq "placement"} {
    estimate_parasitics -placement
    set source "estimated from placement"
} else {
    extract_corners [file rootname $::env(DESIGN_DB)]_hold_parasitics
    set source "extracted"
}
puts "hold buffers: parasitics $source"

# Area
# Hold repair names its cells hold<N>, the ECO eco_hold<N>. Fill, taps and
# antenna diodes are no standard-cell area. Spare cells (spare_*) serve no
# function until a metal-only change: they count neither as hold buffers
# nor in the area, which keeps the share on the side of caution. Spares
# that such a change takes into use count in the area.
set in_use [spares_in_use $block]
set cell_area 0.0
set hold_area 0.0
set hold_cells {}
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    if {[regexp {^sg13g2_(fill|decap|antenna)} [$master getName]]} continue
    set area [expr {[$master getWidth] * [$master getHeight]}]
    if {[string match spare_* [$inst getName]] && ![dict exists $in_use [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spare_count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(eco_)?hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        lappend hold_cells $inst
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area [expr {$cell_area / $dbu2}]
set hold_area [expr {$hold_area / $dbu2}]
set spare_area [expr {$spare_area / $dbu2}]
puts [format "hold buffers: spare cells left out of both figures: %d cells, %.1f um2" $spare_count $spare_area]
puts [format "hold buffers: spare cells in use, counted in the area: %d" [dict size $in_use]]

# A layout without a single hold cell means that the repair named them
# otherwise, not that none were needed: every layout of this block has had
# hundreds.
set failures {}
if {$cell_area <= 0.0} { lappend failures "no standard cells" }
if {![llength $hold_cells]} { lappend failures "no cell named hold<N> or eco_hold<N>" }

# Need in each mode and corner
# A buffer sits on a path that needs it in a scene when the worst hold
# path through it, less the delay of every hold cell on that path, would
# miss hold: the path's slack without its padding, loads aside. Repair
# puts chains of cells on one path, so a cell is judged by its path's
# padding and not by its own delay. Hold repair pads to a margin of 0.1 ns
# (the tree and route stages), so buffers that only that margin needs are
# counted apart, as are buffers that no checked path passes in a scene.
# Scan paths have none in func, where scan_en is held low.
set repair_margin 0.1
set scenes {}
foreach {mode sdc} [backend_modes] {
    foreach corner $hold_corners { lappend scenes ${mode}_$corner }
}
set rows {}
array set needed {}
array set margin {}
array set unchecked {}
array set needed_any {}
foreach scene $scenes {
    set needed($scene) 0
    set margin($scene) 0
    set unchecked($scene) 0
}
set unconnected 0
foreach inst $hold_cells {
    set name [$inst getName]
    set output [iterm_output $inst]
    if {$output eq ""} {
        incr unconnected
        continue
    }
    set pin $name/[[$output getMTerm] getName]
    set row [list $name [[$inst getMaster] getName]]
    foreach scene $scenes {
        with_output_to_variable text [list report_checks -through [get_pins $pin] -path_delay min \
            -scenes $scene -format full -digits 4]
        if {[regexp {No paths found} $text]} {
            incr unchecked($scene)
            lappend row - -
            continue
        }
        set padding 0.0
        foreach {line delay} [regexp -all -line -inline {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+[v^]\s+(?:eco_)?hold\d+/[A-Z]+\s} $text] {
            set padding [expr {$padding + $delay}]
        }
        if {![regexp {\s(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack] || $padding <= 0.0} {
            lappend failures "$name in $scene: path report not read"
            lappend row ? ?
            continue
        }
        if {$slack - $padding < 0.0} {
            incr needed($scene)
            set needed_any($name) 1
        } elseif {$slack - $padding < $repair_margin} {
            incr margin($scene)
        }
        lappend row $slack $padding
    }
    lappend rows $row
}

if {$unconnected} { lappend failures "$unconnected hold cells drive nothing" }

# Per-buffer table beside the database
set table [file rootname $::env(DESIGN_DB)]_hold_buffers.txt
set channel [open $table w]
puts $channel [format "%-16s %-22s %s" cell master [join [lmap scene $scenes { format "%9s %9s" "${scene}_slack" "${scene}_padding" }] " "]]
foreach row $rows {
    puts $channel [format "%-16s %-22s %s" [lindex $row 0] [lindex $row 1] \
        [join [lmap {slack delay} [lrange $row 2 end] { format "%9s %9s" $slack $delay }] " "]]
}
close $channel
puts "hold buffers: per-buffer slack and padding of its path in $table"

set share [expr {$cell_area > 0.0 ? 100.0 * $hold_area / $cell_area : 0.0}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    [llength $hold_cells] $hold_area $cell_area $share $limit_pct]
foreach scene $scenes {
    puts [format "hold buffers: %s: %d needed, %d for the repair margin of %.2f ns only, %d on paths that keep the margin without their padding, %d on no checked path" \
        $scene $needed($scene) $margin($scene) $repair_margin \
        [expr {[llength $rows] - $needed($scene) - $margin($scene) - $unchecked($scene)}] $unchecked($scene)]
}
puts [format "hold buffers: needed in some scene: %d of %d" [array size needed_any] [llength $hold_cells]]
if {$share > $limit_pct} { lappend failures [format "share %.2f%% over %.1f%%" $share $limit_pct] }
foreach text $failures { puts "hold buffers: FAIL $text" }
if {[llength $failures]} {
    puts "hold buffers: FAIL"
    exit 1
}
puts "hold buffers: PASS"
exit 0
