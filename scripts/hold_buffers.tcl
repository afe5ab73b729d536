# ----------------------------------------------------------------------------
# hold_buffers.tcl  Hold-buffer area as a share of standard-cell area
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] spare_use.tcl]
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]
set limit_pct 8.0

# Hold repair names its cells hold<N>, the ECO eco_hold<N>. Fill, taps and
# antenna diodes are no standard-cell area. Spare cells (spare_*) serve no
# function until a metal-only change: they count neither as hold buffers
# nor in the area, which keeps the share on the side of caution. Spares
# that such a change takes into use count in the area.
set in_use [spares_in_use $block]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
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
        incr hold_count
    }
}
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
set cell_area [expr {$cell_area / $dbu2}]
set hold_area [expr {$hold_area / $dbu2}]
set spare_area [expr {$spare_area / $dbu2}]
puts [format "hold buffers: spare cells left out of both figures: %d cells, %.1f um2" $spare_count $spare_area]
puts [format "hold buffers: spare cells in use, counted in the area: %d" [dict size $in_use]]
if {$cell_area <= 0.0} {
    puts "hold buffers: FAIL (no standard cells)"
    exit 1
}
set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 standard-cell area, %.2f%% (limit %.1f%%)" \
    $hold_count $hold_area $cell_area $share $limit_pct]
if {$share > $limit_pct} {
    puts "hold buffers: FAIL"
    exit 1
}
puts "hold buffers: PASS"
exit 0
