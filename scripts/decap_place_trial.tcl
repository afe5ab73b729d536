# ----------------------------------------------------------------------------
# decap_place_trial.tcl  Decap placement trial on a first floorplan
# ----------------------------------------------------------------------------
# Run in the layout tool from the repository root with LEVEL set, TRIAL_IN
# naming a tree-stage database (6_cts.odb) and TRIAL_DIR an output folder.
# It places the level's decap total exactly as the route stage does
# (flow/decaps.tcl): every gap filled with candidates, at most three
# quarters of each 50 um square's candidates kept, 100 decap_8 at each
# SRAM's pin edge and the rest by IR drop. The stage errors out, and so
# does this trial, when the budget does not fit within the squares' caps
# (design review C-2). TRIAL_BUDGET_NF replaces the budget for the trial's
# fault case. The tree stage's database lacks the route stage's repairs and
# antenna diodes, a few hundred cells (release 2.1: 999 hold buffers in
# all), so the trial's room is a little larger than the route stage's.

source flow/settings.tcl
source flow/corners.tcl
load_design $::env(TRIAL_IN)
set report_dir $::env(TRIAL_DIR)
file mkdir $report_dir
if {[info exists ::env(TRIAL_BUDGET_NF)]} {
    set decap_total_nf $::env(TRIAL_BUDGET_NF)
}

# Step 1: the route stage's decap placement
if {[catch {source flow/decaps.tcl} message]} {
    puts "decap trial: FAIL $message"
    exit 1
}

# Step 2: room by square
# Candidates, kept decaps and the share kept in each 50 um square, and the
# room that stays free for the ECO
set candidate_pf 0.0
dict for {name candidate} $candidates {
    set candidate_pf [expr {$candidate_pf + [dict get $decap_capacitance [lindex $candidate 0]]}]
}
set fullest 0.0
dict for {bin count} $taken {
    set fullest [expr {max($fullest, double($count) / [dict get $room $bin])}]
}
# The most that the caps allow: in each square the largest candidates, as
# many as the cap lets the stage keep
set by_bin {}
dict for {name candidate} $candidates {
    lassign $candidate master x y
    dict lappend by_bin [bin_of $x $y] [dict get $decap_capacitance $master]
}
set cap_pf 0.0
dict for {bin values} $by_bin {
    set allowed [expr {int(floor($bin_share * [llength $values] + 1e-9))}]
    foreach value [lrange [lsort -real -decreasing $values] 0 [expr {$allowed - 1}]] {
        set cap_pf [expr {$cap_pf + $value}]
    }
}
set channel [open $report_dir/decap_trial.txt w]
puts $channel [format "level %s, database %s" $layout_level $::env(TRIAL_IN)]
puts $channel [format "budget %.1f pF" [expr {$decap_total_nf * 1000.0}]]
puts $channel [format "candidates %d cells, %.1f pF" [dict size $candidates] $candidate_pf]
puts $channel [format "placed %d cells, %.1f pF" [dict size $kept] $placed]
puts $channel [format "squares with candidates %d, fullest square %.1f%% of its candidates (cap %.0f%%)" \
    [dict size $room] [expr {100 * $fullest}] [expr {100 * $bin_share}]]
puts $channel [format "most the caps allow %.1f pF, %.1f%% over the budget" \
    $cap_pf [expr {100.0 * ($cap_pf / ($decap_total_nf * 1000.0) - 1)}]]
close $channel
puts [exec cat $report_dir/decap_trial.txt]
puts "decap trial: pass"
