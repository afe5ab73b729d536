# ----------------------------------------------------------------------------
# cts.tcl  Clock trees and timing repair after the tree
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] corners.tcl]
load_design $::env(STAGE_IN)
set report_dir [file rootname $::env(STAGE_OUT)]_reports
file mkdir $report_dir

source [file join [file dirname [info script]] clock_tree.tcl]
set main_mode [lindex [backend_modes] 0]

# Clock gates
# The place stage put each gate at its group's centroid, and setup repair
# moved some since. The builder places every gate again as a node of its
# tree; held in place instead, the tree took inverters and 2.5 mW more
# (runs/pd_power_tree.rst, trial pt4).
puts [format "clock gates before the tree: %d, distance to their groups' centroids largest %.1f um, mean %.1f um (largest at %s)" \
    {*}[gate_centroid_distances]]

# Clock trees
# Liberty's fanout limit of 8 binds clock nets too, so leaf clusters hold
# at most 8 sinks. The skew bound keeps the builder from spending skew on
# timing; routing and extraction added 0.24 ns to the tree's own 0.3 ns
# on core_clk, so the tree aims at a third of the 0.6 ns limit.
# Branches behind the clock gates are balanced through the gates. The
# builder picks its own cells: no forced cell list, root cell, slew aim
# or cluster size gave a tree better in both power and skew (trials pt2
# to pt6 and pg2 to pg6). TREE_ARGS adds options of the builder for a
# trial.
set tree_args [expr {[info exists ::env(TREE_ARGS)] ? $::env(TREE_ARGS) : ""}]
clock_tree_synthesis \
    -sink_clustering_size 8 \
    -max_skew 0.2 \
    -apply_ndr none \
    {*}$tree_args

puts [format "clock gates after the tree: %d, distance to their groups' centroids largest %.1f um, mean %.1f um (largest at %s)" \
    {*}[gate_centroid_distances]]

# Root fanout
# The builder leaves the root net unbounded; the fanout limit holds there
# too, so a root with more than 8 loads gets one buffer per 8 of them.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock [lmap clock [all_clocks] { get_name $clock }] {
    set port [$block findBTerm $clock]
    if {$port eq "NULL"} continue
    set loads [lmap iterm [[$port getNet] getITerms] { list [lindex [$iterm getAvgXY] 1] $iterm }]
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 $loads]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set share [lrange $loads [expr {$group * [llength $loads] / $groups}] \
            [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set pins [lmap entry $share {
            set iterm [lindex $entry 1]
            get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }]
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -buffer_name ${clock}_root_$group -net_name ${clock}_root_$group
    }
    puts "root of $clock: [llength $loads] loads split over $groups buffers"
}

# Port budgets follow the tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement

# Read-port clock advance
# The level's two-port macro (window_master) has the binding read path:
# the 512x32 of jota_erb binds at 7.5 ns, with 6.62 ns of clock-to-B_DOUT
# at the slow corner (doc/plan.rst, section 5.1; design review G-1), and
# the 1024x32 of the derivative at 8.333 ns, with 7.48 ns (doc/plan.rst,
# section "Compact derivative"; design review C-1). With a balanced tree
# the read register has no margin at either, -0.09 ns for the 1024x32.
# Each macro's read-port clock pin (B_CLK) is therefore fed from an
# earlier tap of its read registers' own branch (the registers that
# B_DOUT feeds), about 0.3 ns ahead of their mean arrival. The common
# part of the two clock paths then earns its reconvergence credit; the
# tree's own macro leaves join the registers' branch only near the root
# (trial t7, runs/pd_grade133.rst). A_CLK, the write port, stays on its
# leaf.
#
# The tree hangs the two macros of a facing pair on one leaf, and their
# read registers share the channel between them; the pair's two B_CLK
# pins take one feed. Candidates are the nets one to three buffer levels
# above the leaf that clocks most of the pair's read registers, each
# taken directly or through one new buffer of read_feed_cells beside the
# pair. Liberty's fanout limit of 8 binds clock nets too: a candidate
# that would drive more is left out (trial t8 gave two taps 10 and 11).
# Each candidate is applied and measured, at the slow corner in
# functional mode with placement parasitics: the mean arrival at the read
# registers less the mean arrival at the pair's B_CLK pins. The nearest
# to read_advance_ns is kept.
set read_advance_ns 0.3
set read_advance_levels [expr {[info exists ::env(READ_ADVANCE_LEVELS)] ? $::env(READ_ADVANCE_LEVELS) : 3}]
set read_port_master $::window_master
set read_feed_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set read_fanout_limit 8
set advance_scene "[lindex [backend_modes] 0]_slow"

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}
proc net_loads {net} {
    set count [llength [$net getITerms]]
    if {[net_driver $net] ne ""} { incr count -1 }
    return $count
}
proc connect_read_clocks {macros net} {
    foreach macro $macros {
        set iterm [[[ord::get_db_block] findInst $macro] findITerm B_CLK]
        $iterm disconnect
        $iterm connect $net
    }
}
# The level chooses how a feed is judged (flow/levels/LEVEL.tcl,
# read_feed_choice): by its advance, the nearest to read_advance_ns
# (jota_erb), or by the pair's worst setup slack through its read port, the
# highest among feeds whose advance stays within read_advance_max_ns
# (slack). The read registers of a pair spread along its channel, and the
# tree hangs those at the channel's far end on leaves of another branch:
# at the derivative's first tree their clock came 0.3 ns before the mean of
# the pair's, so a mean advance of 0.297 ns left them -0.029 ns (trial c0,
# runs/pd_compact.rst). The cap keeps the macro pins within the skew
# target of 0.6 ns, which counts them.
set read_feed_choice [expr {[info exists ::read_feed_choice] ? $::read_feed_choice : "advance"}]
set read_advance_max_ns [expr {[info exists ::read_advance_max_ns] ? $::read_advance_max_ns : 0.45}]
set ::last_slack ""
proc pair_slack {macros registers} {
    # Worst setup slack (ns) at the read registers' D pins, which only
    # B_DOUT drives, and at the macros' read-side inputs but B_CLK
    set worst 1e30
    foreach register $registers {
        set slack [get_property [get_pins $register/D] slack_max]
        if {$slack ne "INF" && $slack < $worst} { set worst $slack }
    }
    foreach macro $macros {
        foreach pin [get_pins $macro/B_*] {
            if {[get_property $pin direction] ne "input" || [string match */B_CLK [get_full_name $pin]]} continue
            set slack [get_property $pin slack_max]
            if {$slack ne "INF" && $slack < $worst} { set worst $slack }
        }
    }
    return $worst
}
proc pair_advance {macros registers} {
    set advance [read_advance $macros $registers $::advance_scene]
    if {$::read_feed_choice eq "slack"} {
        set ::last_slack [list $advance [pair_slack $macros $registers]]
        puts [format "read-port feed: advance %.3f ns, worst read-port slack %.3f ns" {*}$::last_slack]
    }
    return $advance
}
proc better {advance best} {
    if {$::read_feed_choice eq "slack"} {
        lassign $::last_slack measured slack
        if {$advance > $::read_advance_max_ns} { return 0 }
        set best_slack [lindex $best 3]
        return [expr {$best_slack eq "" || [lindex $best 0] > $::read_advance_max_ns || $slack > $best_slack}]
    }
    expr {abs($advance - $::read_advance_ns) < abs([lindex $best 0] - $::read_advance_ns)}
}

# Far feed, a trial of the read slack check
# READ_ADVANCE_FAR_FEED names one macro. Its pair's B_CLK pins then join,
# directly, a net of the tree that shares with the clock path of the
# pair's leaf only the root (the port's net, the root buffer's, and any
# chain of single buffers below it), with an advance
# of 0.20 to 0.25 ns: the case of design review C-1, which passes the
# advance floor and must fail the read slack check. The wire to a far net
# takes a share of the advance that its driver's arrival promises, so nets
# are applied and measured in the order of that promise from 0.20 ns up,
# 80 of them, and of those that give 0.20 to 0.25 ns the nearest to
# 0.225 ns is kept.
set far_feed_macro [expr {[info exists ::env(READ_ADVANCE_FAR_FEED)] ? $::env(READ_ADVANCE_FAR_FEED) : ""}]
proc clock_path_up {net} {
    set path [list $net]
    while {[set driver [net_driver $net]] ne ""} {
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
        lappend path $net
    }
    return $path
}
proc far_read_feed {macros registers leaf} {
    set register_path [lmap net [clock_path_up $leaf] { $net getName }]
    # The root: the port's net, the root buffer's, and below it each net
    # that drives one tree buffer alone, a chain that every path of the
    # tree shares. A far net parts right below the root.
    set shared_limit 2
    foreach net [lrange [lreverse [clock_path_up $leaf]] 1 end-1] {
        if {[net_loads $net] != 1} break
        incr shared_limit
    }
    set register_arrival [mean [lmap register $registers { clock_arrival $register/CLK $::advance_scene }]]
    # Nets below the root through tree buffers, with their ranking
    set ranked {}
    set pending [list [lindex [clock_path_up $leaf] end]]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal] || ![clock_repeater [[$iterm getInst] getMaster]]} continue
            set output [iterm_output [$iterm getInst]]
            if {$output ne ""} { lappend pending [$output getNet] }
        }
        set path [lmap up [clock_path_up $net] { $up getName }]
        set common 0
        foreach a [lreverse $path] b [lreverse $register_path] {
            if {$a ne $b} break
            incr common
        }
        if {$common > $shared_limit || [net_loads $net] + [llength $macros] > $::read_fanout_limit} continue
        set driver [net_driver $net]
        if {$driver eq ""} continue
        # A driver that the timer gives no core_clk arrival (its report
        # shows no figure) cannot feed the pair: the net is passed over
        if {[catch {clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] $::advance_scene} \
                driver_arrival]} continue
        set estimate [expr {$register_arrival - $driver_arrival}]
        if {$estimate < 0.20} continue
        lappend ranked [list $estimate $net]
    }
    set best {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 79] {
        set net [lindex $entry 1]
        connect_read_clocks $macros $net
        estimate_parasitics -placement
        set advance [pair_advance $macros $registers]
        puts [format "read-port feed of %s: far net %s direct, advance %.3f ns (%.3f ns at its driver)" \
            [$leaf getName] [$net getName] $advance [lindex $entry 0]]
        if {$advance < 0.20 || $advance > 0.25} continue
        if {$best eq "" || abs($advance - 0.225) < abs([lindex $best 0] - 0.225)} { set best [list $advance $net ""] }
    }
    if {$best eq ""} { error "far read-port feed: no net parting at the root gives [join $macros {, }] 0.20 to 0.25 ns" }
    return $best
}

# Pairs: the macros on each B_CLK leaf of the tree
array set read_pair {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $read_port_master} continue
    lappend read_pair([[[$inst findITerm B_CLK] getNet] getName]) [$inst getName]
}

set feed_index 0
set kept_feeds [dict create]
foreach pair_leaf [lsort [array names read_pair]] {
    set macros $read_pair($pair_leaf)
    # The read registers and the leaf that clocks most of them
    set registers [read_registers $macros]
    array unset leaf_count
    foreach register $registers {
        incr leaf_count([[[[$block findInst $register] findITerm CLK] getNet] getName])
    }
    set leaf_name [lindex [lsort -integer -decreasing -stride 2 -index 1 [array get leaf_count]] 0]
    set start [pair_advance $macros $registers]
    set best [list $start [$block findNet $pair_leaf] "" [lindex $::last_slack 1]]
    # Nets up the registers' branch
    set taps {}
    set tap [$block findNet $leaf_name]
    for {set level 1} {$level <= $read_advance_levels} {incr level} {
        set driver [net_driver $tap]
        if {$driver eq ""} break
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set tap [$input getNet]
        lappend taps $tap
    }
    if {$far_feed_macro in $macros} {
        set best [far_read_feed $macros $registers [$block findNet $leaf_name]]
        set taps {}
    }
    # Beside the pair, between its B_CLK pins
    set xs {}; set ys {}
    foreach macro $macros {
        lassign [[[$block findInst $macro] findITerm B_CLK] getAvgXY] found x y
        lappend xs [expr {double($x) / $dbu}]; lappend ys [expr {double($y) / $dbu}]
    }
    set place [list [mean $xs] [mean $ys]]
    foreach tap $taps {
        set loads [net_loads $tap]
        # A feed that an earlier pair keeps on this tap, shared
        set shared [expr {[dict exists $kept_feeds $tap] ? [dict get $kept_feeds $tap] : {}}]
        foreach feed_net $shared {
            if {[net_loads $feed_net] + [llength $macros] > $read_fanout_limit} continue
            connect_read_clocks $macros $feed_net
            estimate_parasitics -placement
            set advance [pair_advance $macros $registers]
            puts [format "read-port feed of %s: %s through the kept %s, advance %.3f ns" $pair_leaf [$tap getName] \
                [$feed_net getName] $advance]
            if {[better $advance $best]} { set best [list $advance $feed_net "" [lindex $::last_slack 1]] }
        }
        # Direct: every B_CLK of the pair joins the tap
        if {$loads + [llength $macros] <= $read_fanout_limit} {
            connect_read_clocks $macros $tap
            estimate_parasitics -placement
            set advance [pair_advance $macros $registers]
            puts [format "read-port feed of %s: %s direct, advance %.3f ns" $pair_leaf [$tap getName] $advance]
            if {[better $advance $best]} { set best [list $advance $tap "" [lindex $::last_slack 1]] }
        } else {
            puts [format "read-port feed of %s: %s drives %d pins, no direct feed" $pair_leaf [$tap getName] $loads]
        }
        # Through one new buffer, each size in turn: the tap gains one load
        if {$loads + 1 > $read_fanout_limit} {
            puts [format "read-port feed of %s: %s drives %d pins, no buffered feed" $pair_leaf [$tap getName] $loads]
            continue
        }
        connect_read_clocks $macros $tap
        set buffer_name [get_full_name [insert_buffer -buffer_cell [lindex $read_feed_cells 0] \
            -load_pins [lmap macro $macros { get_pins $macro/B_CLK }] -buffer_name read_trial_$feed_index \
            -net_name read_trial_${feed_index}_net -location $place]]
        foreach cell $read_feed_cells {
            replace_cell [get_cells $buffer_name] $cell
            estimate_parasitics -placement
            set advance [pair_advance $macros $registers]
            puts [format "read-port feed of %s: %s through %s, advance %.3f ns" $pair_leaf [$tap getName] $cell $advance]
            if {[better $advance $best]} { set best [list $advance $tap $cell [lindex $::last_slack 1]] }
        }
        # Take the trial buffer out again
        set buffer [$block findInst $buffer_name]
        set feed_net [[$buffer findITerm X] getNet]
        connect_read_clocks $macros $tap
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $feed_net
    }
    # The feed kept
    lassign $best advance tap cell
    connect_read_clocks $macros $tap
    if {$cell ne ""} {
        set buffer [insert_buffer -buffer_cell $cell -load_pins [lmap macro $macros { get_pins $macro/B_CLK }] \
            -buffer_name read_feed_$feed_index -net_name read_feed_${feed_index}_net -location $place]
        dict lappend kept_feeds $tap [[[$block findInst [get_full_name $buffer]] findITerm X] getNet]
    }
    incr feed_index
    estimate_parasitics -placement
    puts [format "read-port feed of %s kept: %s%s, advance %.3f ns (%.3f ns on the tree's leaf; %s; %d read registers, most on %s)" \
        $pair_leaf [$tap getName] [expr {$cell eq "" ? " direct" : " through $cell"}] \
        [pair_advance $macros $registers] $start [join $macros {, }] [llength $registers] $leaf_name]
}

# core_clk and fab_clk leave one generator and are timed together, so their
# mean insertion is matched: the earlier tree gets buffers at its root until
# the two lie within 0.1 ns at the slow corner.
for {set stage 0} {$stage < 12} {incr stage} {
    set core [mean_latency core_clk ${main_mode}_slow]
    set fabric [mean_latency fab_clk ${main_mode}_slow]
    puts [format "insertion core_clk %.3f ns, fab_clk %.3f ns" $core $fabric]
    if {abs($core - $fabric) <= 0.1} break
    set early [expr {$core < $fabric ? "core_clk" : "fab_clk"}]
    set port [$block findBTerm $early]
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [[$port getNet] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${early}_balance_$stage -net_name ${early}_balance_$stage
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement
report_scenes $report_dir/before_repair.txt

# Setup and hold repair in both modes at every corner
# Hold is repaired to 0.1 ns, a reserve for sign-off's own extraction;
# hold buffers cost under 1% of the cell area here.
repair_design
repair_timing -setup -setup_margin 0.05
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 0.1
puts "hold repair: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}] cells"
detailed_placement
check_placement
estimate_parasitics -placement

# Reports
report_scenes $report_dir/after_repair.txt
with_output_to_variable text { report_clock_latency }
set channel [open $report_dir/clock_latency.txt w]
puts $channel $text
close $channel
puts $text

# Tree summary
# Repeaters by size and the clock network's capacitance at the typical
# corner, the measure of clock power that placement parasitics give.
lassign [clock_tree_summary ${main_mode}_typ] repeaters sizes gates nets pin_cap wire_cap free_cap
set channel [open $report_dir/clock_tree.txt w]
puts $channel "clock repeaters: $repeaters ([join $sizes {, }])"
puts $channel "clock gates: $gates"
puts $channel [format "clock nets: %d, capacitance at typical %.2f pF (pins %.2f pF, wire %.2f pF), %.2f pF of it ahead of the gates" \
    $nets [expr {$pin_cap + $wire_cap}] $pin_cap $wire_cap $free_cap]

# The tool's default activity guesses the gated branches' share, so this
# figure ranks trials on one database and is no workload estimate.
with_output_to_variable text [list report_power -scene ${main_mode}_typ]
if {![regexp {\nClock\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> clock_power]} {
    error "tree summary: no clock group in the power report"
}
puts $channel [format "clock power at typical, default activity: %.1f mW" [expr {$clock_power * 1e3}]]
close $channel
puts [exec cat $report_dir/clock_tree.txt]

# Read-port clock advance after repair
# Repair and legalization move cells on both clock paths, so the advance
# is measured again on the stage's result. A pair under 0.20 ns has lost
# the read path's margin at the aimed period (design review P-2).
set read_advance_floor 0.20
set short [check_read_advance $read_port_master $advance_scene $read_advance_floor "after repair"]

# Read slack after repair
# Each macro's worst read path at the slow corner with OCV and the
# common-path credit (flow/clock_tree.tcl), on placement parasitics. Global
# routes and extraction still move it, so the tree stage keeps 0.10 ns in
# hand (design review C-1). Its read paths go to read_paths.txt.
set read_slack_floor 0.10
set slack_short [check_read_slack $read_port_master $advance_scene $read_slack_floor "after repair" \
    $report_dir/read_paths.txt]

if {[llength $short] || [llength $slack_short]} {
    save_stage [file rootname $::env(STAGE_OUT)]_short
    set causes {}
    if {[llength $short]} { lappend causes "read-port clock advance under $read_advance_floor ns: [join $short {; }]" }
    if {[llength $slack_short]} { lappend causes "read slack under $read_slack_floor ns: [join $slack_short {; }]" }
    error [join $causes {; }]
}

save_stage $::env(STAGE_OUT)
