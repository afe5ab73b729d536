# ----------------------------------------------------------------------------
# eco1.tcl  ECO 1 in metal only on release 1.1's spare cells
# ----------------------------------------------------------------------------
# STAGE_IN is release 1.1's final database, STAGE_OUT the folder of this
# stage. The gate-level patch and its mapping onto spare cells are derived
# in doc/plan.rst, section 9; this script makes the connections, routes the
# nets that they touch with every other wire held, and writes the database
# whose wiring eco/splice_def.py joins to release 1.1's.

source [file join [file dirname [info script]] .. flow corners.tcl]
set out_dir $::env(STAGE_OUT)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 8}]

read_db $::env(STAGE_IN)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco1: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco1: no net $name" }
    return $net
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1]) / $::dbu}
}

# Loads of a net: input pins of instances
proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}

proc net_center {net} {
    set x 0.0
    set y 0.0
    set count 0
    foreach iterm [$net getITerms] {
        lassign [inst_center [$iterm getInst]] ix iy
        set x [expr {$x + $ix}]
        set y [expr {$y + $iy}]
        incr count
    }
    if {$count == 0} { return "" }
    list [expr {$x / $count}] [expr {$y / $count}]
}

# The register's net on one pin
proc pin_net {inst_name pin} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: no pin $inst_name/$pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "eco1: $inst_name/$pin is open" }
    return $net
}

# ----------------------------------------------------------------------------
# Spare clusters
# ----------------------------------------------------------------------------
# A cluster is named spare_NN_*; it is unused while every input of its
# cells is on one of its own tie nets.

proc cluster_origin {cluster} {
    set flop [find_inst ${cluster}_flop_0]
    inst_center $flop
}

set cluster_cells [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(spare_\d+)_} [$inst getName] -> cluster]} { dict lappend cluster_cells $cluster $inst }
}
set clusters [lsort [dict keys $cluster_cells]]
puts "eco1: [llength $clusters] spare clusters"

proc cluster_unused {cluster} {
    foreach inst [dict get $::cluster_cells $cluster] {
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match ${cluster}_lo_* [$net getName]] && ![string match ${cluster}_hi_* [$net getName]]} {
                return 0
            }
        }
    }
    return 1
}

# The unused cluster nearest to the centre of a group of registers
proc nearest_cluster {anchors taken} {
    set x 0.0
    set y 0.0
    foreach name $anchors {
        lassign [inst_center [find_inst $name]] ix iy
        set x [expr {$x + $ix / [llength $anchors]}]
        set y [expr {$y + $iy / [llength $anchors]}]
    }
    set best ""
    set best_distance 1e30
    foreach cluster $::clusters {
        if {$cluster in $taken || ![cluster_unused $cluster]} continue
        set d [distance [cluster_origin $cluster] [list $x $y]]
        if {$d < $best_distance} {
            set best $cluster
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco1: no unused spare cluster" }
    puts [format "eco1: cluster %s, %.1f um from the centre of %s" $best $best_distance [join $anchors ", "]]
    return $best
}

# ----------------------------------------------------------------------------
# Clock, reset and scan nets of a domain
# ----------------------------------------------------------------------------
# Every net has at most 8 loads, Liberty's fanout limit.

set max_fanout 8

# The leaf net of a clock tree nearest to a point with room for more sinks.
# Some nets named as leaves drive buffers or clock gates of a lower level,
# which arrive up to 0.6 ns early: only a net that clocks registers alone
# is a leaf.
proc register_leaf {net} {
    foreach iterm [net_loads $net] {
        if {[[$iterm getMTerm] getName] ne "CLK" || ![string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc leaf_net {clock point sinks} {
    set best ""
    set best_distance 1e30
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]] || ![register_leaf $net]} continue
        if {[llength [net_loads $net]] + $sinks > $::max_fanout} continue
        set d [distance [net_center $net] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco1: no leaf net of $clock with room" }
    puts [format "eco1: clock %s from %s, %.1f um away" $clock [$best getName] $best_distance]
    return $best
}

# The leaf net of the first of some registers with room for more sinks.
# A register that takes a port's data must be clocked near the other port
# registers' mean arrival, as the leaf of its bit-5 twin is.
proc anchor_leaf {registers sinks} {
    foreach register $registers {
        set net [pin_net $register CLK]
        if {[llength [net_loads $net]] + $sinks <= $::max_fanout} {
            puts "eco1: clock from [$net getName], the leaf of $register"
            return $net
        }
    }
    error "eco1: no leaf of [join $registers {, }] with room for $sinks sinks"
}

# Domain of a register: the clock named in its leaf net
proc register_clock {inst} {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return "" }
    if {[regexp {^clknet_leaf_\d+_(\w+)$} [[$iterm getNet] getName] -> clock]} { return $clock }
    return ""
}

# The driver at the root of a net's buffer tree
proc tree_root {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
}

# Reset nets of the same synchronized reset as a register of the domain
proc reset_nets {register} {
    set root [tree_root [pin_net $register RESET_B]]
    set clock [register_clock [find_inst $register]]
    set nets {}
    foreach net [pin_nets RESET_B $clock] {
        if {[tree_root $net] eq $root} { lappend nets $net }
    }
    puts "eco1: [llength $nets] reset nets of $clock from $root, the reset of $register"
    return $nets
}

# A net whose every load is one pin kind of registers of one clock
proc pin_nets {pin clock} {
    set nets {}
    foreach net [$::block getNets] {
        set loads [net_loads $net]
        if {[llength $loads] == 0 || [string match spare_* [$net getName]]} continue
        set ok 1
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] ne $pin || [register_clock [$iterm getInst]] ne $clock} {
                set ok 0
                break
            }
        }
        if {$ok} { lappend nets $net }
    }
    return $nets
}

proc nearest_with_room {nets point loads what} {
    set best ""
    set best_distance 1e30
    foreach net $nets {
        if {[llength [net_loads $net]] + $loads > $::max_fanout} continue
        set d [distance [net_center $net] $point]
        if {$d < $best_distance} {
            set best $net
            set best_distance $d
        }
    }
    if {$best eq ""} { error "eco1: no $what net with room" }
    puts [format "eco1: %s from %s, %.1f um away" $what [$best getName] $best_distance]
    return $best
}

# The chain link of a clock nearest to a point: register X whose output
# drives the scan input of register Y of the same clock, with no lockup
# latch between them
proc chain_link {clock point} {
    set best ""
    set best_distance 1e30
    foreach inst [$::block getInsts] {
        if {[string match spare_* [$inst getName]] || [register_clock $inst] ne $clock} continue
        set q [$inst findITerm Q]
        if {$q eq "NULL" || [$q getNet] eq "NULL"} continue
        foreach iterm [[$q getNet] getITerms] {
            if {[[$iterm getMTerm] getName] ne "SCD"} continue
            set next [$iterm getInst]
            if {[register_clock $next] ne $clock} continue
            set d [expr {[distance [inst_center $inst] $point] + [distance [inst_center $next] $point]}]
            if {$d < $best_distance} {
                set best [list $inst $next]
                set best_distance $d
            }
        }
    }
    if {$best eq ""} { error "eco1: no chain link of $clock" }
    puts [format "eco1: chain of %s cut between %s and %s" $clock [[lindex $best 0] getName] [[lindex $best 1] getName]]
    return $best
}

# ----------------------------------------------------------------------------
# Connections
# ----------------------------------------------------------------------------
# Every net whose pins change is recorded; it loses its wires below.

set touched [dict create]

proc touch {net} {
    dict set ::touched [$net getName] 1
}

proc connect {inst pin net_name} {
    if {![string match *_p_odb__dbInst $inst]} { set inst [find_inst $inst] }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "eco1: no pin [$inst getName]/$pin" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old isDoNotTouch]} { error "eco1: [$old getName] is dont_touch" }
        touch $old
        $iterm disconnect
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $net_name]
        $net setSigType SIGNAL
    }
    $iterm connect $net
    touch $net
}

# ----------------------------------------------------------------------------
# Clusters of the change
# ----------------------------------------------------------------------------

# A takes the status and enable registers, B the read of bit 6 and
# irq_pending[6], between HRDATA[6] and the driver of the RESYNC event, and
# C the event register beside that driver, so that the long wire to B is
# driven by the register rather than hung on the event's net.
set status_anchor {u_regs.irq_status[5]$_DFF_PP0_ u_regs.irq_enable[5]$_DFFE_PP0P_}
set read_anchor   [list {u_regs.ahb_hrdata[6]$_DFFE_PP0P_} EVENT_DRIVER]

# ----------------------------------------------------------------------------
# Existing nets of the patch
# ----------------------------------------------------------------------------
# Each carries one term of the patch. eco/eco1_nets.txt names them, and
# eco/derive_patch.py checks that each carries its term's function; the
# old next states of the changed registers are the nets on their D pins.

array set net_of {}
set channel [open [file join [file dirname [info script]] eco1_nets.txt]]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} continue
    set net_of([lindex $line 0]) [lindex $line 1]
}
close $channel
set net_of(irq_next_old)   [[pin_net {u_regs.irq$_DFF_PP0_} D] getName]
set net_of(hrdata_0_old)   [[pin_net {u_regs.ahb_hrdata[0]$_DFFE_PP0P_} D] getName]
set net_of(hrdata_1_old)   [[pin_net {u_regs.ahb_hrdata[1]$_DFFE_PP0P_} D] getName]
set net_of(hrdata_6_old)   [[pin_net {u_regs.ahb_hrdata[6]$_DFFE_PP0P_} D] getName]
foreach term [lsort [array names net_of]] {
    find_net $net_of($term)
    puts [format "eco1: %-16s %s" $term $net_of($term)]
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    error "eco1: [$net getName] has no driver"
}

set event_driver [[net_driver [find_net $net_of(event_resync)]] getName]
set read_anchor [lreplace $read_anchor 1 1 $event_driver]
set cluster_a [nearest_cluster $status_anchor {}]
set cluster_b [nearest_cluster $read_anchor [list $cluster_a]]
# C holds a lone core_clk register, whose clock wire runs to a leaf with
# room: C is the cluster with the least sum of the distances to the driver
# and to such a leaf (the nearest cluster to the driver lies 349 um from one).
proc register_leaves {clock sinks} {
    set leaves {}
    foreach net [$::block getNets] {
        if {![string match clknet_leaf_*_$clock [$net getName]] || ![register_leaf $net]} continue
        if {[llength [net_loads $net]] + $sinks > $::max_fanout} continue
        lappend leaves [net_center $net]
    }
    return $leaves
}

proc cluster_near_leaf {driver clock taken} {
    set leaves [register_leaves $clock 1]
    set point [inst_center [find_inst $driver]]
    set best ""
    set best_cost 1e30
    foreach cluster $::clusters {
        if {$cluster in $taken || ![cluster_unused $cluster]} continue
        set origin [cluster_origin $cluster]
        set leaf_distance 1e30
        foreach leaf $leaves { set leaf_distance [expr {min($leaf_distance, [distance $origin $leaf])}] }
        set cost [expr {[distance $origin $point] + $leaf_distance}]
        if {$cost < $best_cost} {
            set best $cluster
            set best_cost $cost
        }
    }
    if {$best eq ""} { error "eco1: no unused spare cluster" }
    puts [format "eco1: cluster %s, %.1f um to %s and a %s leaf with room together" $best $best_cost $driver $clock]
    return $best
}

set cluster_c [cluster_near_leaf $event_driver core_clk [list $cluster_a $cluster_b]]
set irq_driver [[net_driver [find_net $net_of(irq_next_old)]] getName]
set cluster_d [nearest_cluster [list $irq_driver] [list $cluster_a $cluster_b $cluster_c]]

# The spares are dont_touch so that no repair takes them; the two clusters
# are released for the change.
foreach cluster [list $cluster_a $cluster_b $cluster_c $cluster_d] {
    foreach inst [dict get $cluster_cells $cluster] {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 0 }
        }
    }
}

# Domain nets
set point_a [cluster_origin $cluster_a]
set point_b [cluster_origin $cluster_b]
set point_c [cluster_origin $cluster_c]
# Resets come from the tree of the reset that the RTL gives each register:
# u_regs' fab_clk and core_clk resets and u_retx's core_clk reset.
set core_scans  [pin_nets SCE core_clk]
set fab_leaf     [anchor_leaf {{u_regs.irq_enable[5]$_DFFE_PP0P_} {u_regs.irq_status[5]$_DFF_PP0_}} 2]
set fab_reset    [nearest_with_room [reset_nets {u_regs.irq_status[5]$_DFF_PP0_}] $point_a 2 "fab_clk reset"]
set fab_scan     [nearest_with_room [pin_nets SCE fab_clk] $point_a 2 "fab_clk scan enable"]
set pending_leaf  [leaf_net core_clk $point_b 1]
set pending_reset [nearest_with_room [reset_nets {u_regs.irq_pending[5]$_DFF_PP0_}] $point_b 1 "core_clk reset"]
set pending_scan  [nearest_with_room $core_scans $point_b 1 "core_clk scan enable"]
set event_leaf    [leaf_net core_clk $point_c 1]
set event_reset   [nearest_with_room [reset_nets {u_retx.irq_event[0]$_DFF_PP0_}] $point_c 1 "core_clk reset"]
set event_scan    [nearest_with_room $core_scans $point_c 1 "core_clk scan enable"]
lassign [chain_link fab_clk  $point_a] fab_from     fab_to
lassign [chain_link core_clk $point_b] pending_from pending_to
lassign [chain_link core_clk $point_c] event_from   event_to

# ----------------------------------------------------------------------------
# Cluster A: IRQ_STATUS and IRQ_ENABLE bit 6, irq, ID
# ----------------------------------------------------------------------------

set a $cluster_a
set b $cluster_b

# The new registers' outputs take the RTL registers' names, by which the
# equivalence check pairs them.

# irq_status[6] and irq_enable[6], stitched after fab_from
foreach {flop q} [list ${a}_flop_0 {u_regs.irq_status\[6\]} ${a}_flop_1 {u_regs.irq_enable\[6\]}] {
    connect $flop CLK     [$fab_leaf getName]
    connect $flop RESET_B [$fab_reset getName]
    connect $flop SCE     [$fab_scan getName]
    connect $flop Q       $q
}
connect ${a}_flop_0 D   eco1_status_next_6
connect ${a}_flop_0 SCD [[[$fab_from findITerm Q] getNet] getName]
connect ${a}_flop_1 D   eco1_enable_next_6
connect ${a}_flop_1 SCD {u_regs.irq_status\[6\]}

connect $fab_to SCD {u_regs.irq_enable\[6\]}

# irq_enable[6] next: the write of IRQ_ENABLE loads HWDATA[6]
connect ${a}_mux2_0 S  $net_of(write_enable)
connect ${a}_mux2_0 A0 {u_regs.irq_enable\[6\]}
connect ${a}_mux2_0 A1 $net_of(hwdata_6)
connect ${a}_mux2_0 X  eco1_enable_next_6

# irq_status[6] next: (status & ~(write & HWDATA[6])) | pending
connect ${a}_nand2_0 A $net_of(write_status)
connect ${a}_nand2_0 B $net_of(hwdata_6)
connect ${a}_nand2_0 Y eco1_status_keep_6
connect ${a}_and2_0  A {u_regs.irq_status\[6\]}
connect ${a}_and2_0  B eco1_status_keep_6
connect ${a}_and2_0  X eco1_status_kept_6
connect ${a}_or2_0   A eco1_status_kept_6
connect ${a}_or2_0   B {u_regs.irq_pending\[6\]}
connect ${a}_or2_0   X eco1_status_next_6

# irq next: the old OR of bits 0 to 5, or status & enable of bit 6. The
# old next state comes from beside the irq register: cluster D's buffer
# drives its wire to A, which the old driver alone took to a slew of
# 3.29 ns at the slow corner (limit 2.51 ns).
set d $cluster_d
connect ${d}_buf_1   A  $net_of(irq_next_old)
connect ${d}_buf_1   X  eco1_irq_next_old
connect ${a}_a21oi_0 A1 {u_regs.irq_status\[6\]}
connect ${a}_a21oi_0 A2 {u_regs.irq_enable\[6\]}
connect ${a}_a21oi_0 B1 eco1_irq_next_old
connect ${a}_a21oi_0 Y  eco1_irq_next_n
connect ${a}_inv_0   A  eco1_irq_next_n
connect ${a}_inv_0   Y  eco1_irq_next
connect {u_regs.irq$_DFF_PP0_} D eco1_irq_next

# ID: a read of word 0 now returns bit 0 low and bit 1 high
connect ${a}_nor2_0 A  $net_of(read_load_n)
connect ${a}_nor2_0 B  $net_of(select_id_n)
connect ${a}_nor2_0 Y  eco1_read_id
connect ${a}_inv_1  A  $net_of(hrdata_0_old)
connect ${a}_inv_1  Y  eco1_hrdata_0_old_n
connect ${a}_nor2_1 A  eco1_hrdata_0_old_n
connect ${a}_nor2_1 B  eco1_read_id
connect ${a}_nor2_1 Y  eco1_hrdata_0_next
connect {u_regs.ahb_hrdata[0]$_DFFE_PP0P_} D eco1_hrdata_0_next
connect ${a}_xor2_0 A  $net_of(hrdata_1_old)
connect ${a}_xor2_0 B  eco1_read_id
connect ${a}_xor2_0 X  eco1_hrdata_1_next
connect {u_regs.ahb_hrdata[1]$_DFFE_PP0P_} D eco1_hrdata_1_next

# ----------------------------------------------------------------------------
# Cluster B: irq_pending[6], irq_event[6] and the read of bit 6
# ----------------------------------------------------------------------------

# irq_pending[6], stitched after pending_from
set flop ${b}_flop_0
connect $flop CLK     [$pending_leaf getName]
connect $flop RESET_B [$pending_reset getName]
connect $flop SCE     [$pending_scan getName]
connect $flop Q       {u_regs.irq_pending\[6\]}
connect $flop D       eco1_pending_next_6
connect $flop SCD     [[[$pending_from findITerm Q] getNet] getName]
connect $pending_to SCD {u_regs.irq_pending\[6\]}

# ----------------------------------------------------------------------------
# Cluster C: u_retx.irq_event[6], stitched after event_from
# ----------------------------------------------------------------------------

set c $cluster_c
set flop ${c}_flop_0
connect $flop CLK     [$event_leaf getName]
connect $flop RESET_B [$event_reset getName]
connect $flop SCE     [$event_scan getName]
connect $flop Q       {u_retx.irq_event\[6\]}
connect $flop D       $net_of(event_resync)
connect $flop SCD     [[[$event_from findITerm Q] getNet] getName]
connect $event_to SCD {u_retx.irq_event\[6\]}

# irq_pending[6] next: held until a fab edge has sampled it, or the event
connect ${b}_a21oi_0 A1 $net_of(fab_edge_next_n)
connect ${b}_a21oi_0 A2 {u_regs.irq_pending\[6\]}
connect ${b}_a21oi_0 B1 {u_retx.irq_event\[6\]}
connect ${b}_a21oi_0 Y  eco1_pending_next_6_n
connect ${b}_inv_0   A  eco1_pending_next_6_n
connect ${b}_inv_0   Y  eco1_pending_next_6

# HRDATA[6]: IRQ_STATUS or IRQ_ENABLE bit 6 on a read, with the bypass of
# a write to the same register in its data phase
connect ${b}_mux2_0  S  $net_of(write_status)
connect ${b}_mux2_0  A0 {u_regs.irq_status\[6\]}
connect ${b}_mux2_0  A1 eco1_status_next_6
connect ${b}_mux2_0  X  eco1_read_status_6
connect ${b}_nand2_0 A  $net_of(select_status)
connect ${b}_nand2_0 B  eco1_read_status_6
connect ${b}_nand2_0 Y  eco1_read_status_6_n
connect ${b}_nand2_1 A  $net_of(select_enable)
connect ${b}_nand2_1 B  eco1_enable_next_6
connect ${b}_nand2_1 Y  eco1_read_enable_6_n
connect ${b}_and2_0  A  eco1_read_status_6_n
connect ${b}_and2_0  B  eco1_read_enable_6_n
connect ${b}_and2_0  X  eco1_read_none_6
connect ${b}_nor2_0  A  $net_of(read_load_n)
connect ${b}_nor2_0  B  eco1_read_none_6
connect ${b}_nor2_0  Y  eco1_read_bit_6
connect ${b}_or2_0   A  $net_of(hrdata_6_old)
connect ${b}_or2_0   B  eco1_read_bit_6
connect ${b}_or2_0   X  eco1_hrdata_6_next
connect {u_regs.ahb_hrdata[6]$_DFFE_PP0P_} D eco1_hrdata_6_next

# ----------------------------------------------------------------------------
# Touched nets lose their wires
# ----------------------------------------------------------------------------

# Clusters in use, for the spare check
set channel [open $out_dir/clusters.txt w]
puts $channel [lsort [list $a $b $c $d]]
close $channel

# Spare registers and the RTL registers that they now are
set channel [open $out_dir/registers.txt w]
puts $channel "${a}_flop_0 u_regs.irq_status\[6\]\$_DFF_PP0_"
puts $channel "${a}_flop_1 u_regs.irq_enable\[6\]\$_DFFE_PP0P_"
puts $channel "${b}_flop_0 u_regs.irq_pending\[6\]\$_DFF_PP0_"
puts $channel "${c}_flop_0 u_retx.irq_event\[6\]\$_DFF_PP0_"
close $channel

set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set channel [open $out_dir/touched_nets.txt w]
puts $channel [join $touched_names "\n"]
close $channel
puts "eco1: [llength $touched_names] nets touched"
write_def $out_dir/eco1_connect.def

# ----------------------------------------------------------------------------
# Hold every other wire
# ----------------------------------------------------------------------------
# The router reroutes neighbours of a changed net, clock trunks too, whatever
# their wire type. Every other signal net therefore becomes a special net
# whose wires are fixed shapes; only the touched nets are routed.

# A held wire on Metal1 or Metal2 over a pin of a spare cell that the
# change connects would block the pin: such nets are routed again too.
set access_margin [expr {round(0.3 * $dbu)}]
set access_boxes {}
foreach cluster [list $cluster_a $cluster_b $cluster_c $cluster_d] {
    foreach inst [dict get $cluster_cells $cluster] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match eco1_* [$net getName]] && [string match spare_* [$net getName]]} continue
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set box [$iterm getBBox]
            lappend access_boxes [list [expr {[$box xMin] - $access_margin}] [expr {[$box yMin] - $access_margin}] \
                [expr {[$box xMax] + $access_margin}] [expr {[$box yMax] + $access_margin}]]
        }
    }
}
set access_layers {Metal1 Metal2}

proc blocks_access {layer x0 y0 x1 y1} {
    if {[$layer getName] ni $::access_layers} { return 0 }
    foreach box $::access_boxes {
        lassign $box bx0 by0 bx1 by1
        if {$x0 < $bx1 && $x1 > $bx0 && $y0 < $by1 && $y1 > $by0} { return 1 }
    }
    return 0
}

proc via_blocks_access {via x y} {
    if {[string match *dbTechVia $via]} { set boxes [$via getBoxes] } else { set boxes [$via getBoxes] }
    foreach box $boxes {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} continue
        if {[blocks_access $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} { return 1 }
    }
    return 0
}

set freed {}
set held 0
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set blocking 0
    set itr [odb::dbWireShapeItr]
    $itr begin $wire
    while {[$itr next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            if {$via eq "NULL"} { error "eco1: via of no kind on [$net getName]" }
            set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
            lappend boxes [list via $via $x $y]
            if {[via_blocks_access $via $x $y]} { set blocking 1 }
        } else {
            lappend boxes [list rect [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            if {[blocks_access {*}[lrange [lindex $boxes end] 1 end]]} { set blocking 1 }
        }
    }
    odb::dbWire_destroy $wire
    if {$blocking} {
        lappend freed [$net getName]
        touch $net
        continue
    }
    $net setSpecial
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
        if {[lindex $box 0] eq "via"} {
            odb::dbSBox_create $swire [lindex $box 1] [lindex $box 2] [lindex $box 3] NONE
        } else {
            odb::dbSBox_create $swire {*}[lrange $box 1 end] NONE
        }
    }
    incr held
}
puts "eco1: $held nets held as fixed shapes"
puts "eco1: [llength $freed] nets over the spares' pins routed again: [join $freed {, }]"
set channel [open $out_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel

# ----------------------------------------------------------------------------
# Route the touched nets
# ----------------------------------------------------------------------------

set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4-Metal5 0.15
global_route -verbose
detailed_route \
    -output_drc $out_dir/eco1_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer Metal5 \
    -verbose 1
set markers 0
if {[file exists $out_dir/eco1_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type} [exec cat $out_dir/eco1_drc.rpt]]
}
set antennas [check_antennas -report_file $out_dir/eco1_antenna.rpt]
puts "eco1: $markers router violations, $antennas antenna violations"

# The held nets' shapes are dropped again: only the touched nets' wires
# are taken from this database.
foreach net [$block getNets] {
    if {![$net isSpecial] || [dict exists $touched [$net getName]]} continue
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $out_dir/eco1_routed.def
