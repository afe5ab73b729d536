# ----------------------------------------------------------------------------
# trial.tcl  Two jota_erb abstracts routed in a test top
# ----------------------------------------------------------------------------

set lef_file   $::env(TRIAL_LEF)
set out_dir    $::env(TRIAL_OUT)
set threads    [expr {[info exists ::env(BACKEND_THREADS)] ? $::env(BACKEND_THREADS) : 4}]
set platform   $::env(FLOW_HOME)/platforms/ihp-sg13g2
set start_time [clock milliseconds]
file mkdir $out_dir

proc elapsed {} {
    format "%.1f s" [expr {([clock milliseconds] - $::start_time) / 1000.0}]
}

# Views
read_lef $platform/lef/sg13g2_tech.lef
read_lef $lef_file
set db     [ord::get_db]
set tech   [$db getTech]
set master [$db findMaster jota_erb]
if {$master eq "NULL" || $master eq ""} {
    error "trial: no MACRO jota_erb in $lef_file"
}
set_thread_count $threads

# ----------------------------------------------------------------------------
# Test top
# ----------------------------------------------------------------------------
# Two copies as the integration notes place them with both SerDes on the
# south side: link0 in R0 in the south-east corner, link1 in MY in the
# south-west corner, each notch on the die edge. Each signal pin gets a top
# port of its own on the pin's layer, 20.16 um in front of the pin (a
# multiple of both track pitches), where the neighbour's pin would stand:
# the north ports on the die's north edge, the Ethernet ports in the
# channel between the copies, the RapidIO ports in each notch.

set chip  [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip abstract_trial]
set dbu   [$block getDbUnitsPerMicron]

set block_width  [$master getWidth]
set block_height [$master getHeight]
set standoff     [expr {round(20.16 * $dbu)}]
set channel      [expr {3 * $standoff}]
set die_width    [expr {2 * $block_width + $channel}]
set die_height   [expr {$block_height + $standoff}]
$block setDieArea  [odb::Rect x 0 0 $die_width $die_height]
$block setCoreArea [odb::Rect x 0 0 $die_width $die_height]

set placements [list \
    link1 MY 0 \
    link0 R0 [expr {$block_width + $channel}]]
foreach {link orient x} $placements {
    set inst [odb::dbInst_create $block $master u_$link]
    $inst setOrient $orient
    $inst setLocation $x 0
    $inst setPlacementStatus FIRM
}

# Tracks as in the block, so that the pins of both copies lie on them
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The side a pin faces follows from its shape in the abstract: on the
# outline's west or north edge, or 0.3 um back from the notch's edges.

# half_width and half_height name the notch's inner corner: W/2 and H/2 at
# jota_erb, or the block's width less the notch's and the notch's height
# from TRIAL_NOTCH (W x H of the notch in um, from the level's settings)
set half_width  [expr {$block_width / 2}]
set half_height [expr {$block_height / 2}]
if {[info exists ::env(TRIAL_NOTCH)] && $::env(TRIAL_NOTCH) ne ""} {
    lassign $::env(TRIAL_NOTCH) notch_width notch_height
    set half_width  [expr {$block_width - round($notch_width * $dbu)}]
    set half_height [expr {round($notch_height * $dbu)}]
}
proc facing {box} {
    lassign $box x0 y0 x1 y1
    if {$y1 == $::block_height}                             { return {0 1} }
    if {$x0 == 0}                                           { return {-1 0} }
    if {$x0 >= $::half_width && $y0 > $::half_height}       { return {0 -1} }
    if {$x1 <= $::half_width && $y1 < $::half_height}       { return {1 0} }
    return {}
}

set pin_count 0
set unplaced {}
foreach {link orient x} $placements {
    set inst [$block findInst u_$link]
    set flip [expr {$orient eq "MY" ? -1 : 1}]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set name  "${link}_[$mterm getName]"
        set mpin  [lindex [$mterm getMPins] 0]
        set shape [lindex [$mpin getGeometry] 0]
        set local [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        set way   [facing $local]
        if {$way eq ""} {
            lappend unplaced [$mterm getName]
            continue
        }
        lassign $way dx dy
        set dx [expr {$dx * $flip}]

        set net   [odb::dbNet_create $block $name]
        [$inst findITerm [$mterm getName]] connect $net
        set bterm [odb::dbBTerm_create $net $name]
        $bterm setIoType [$mterm getIoType]
        $bterm setSigType SIGNAL

        set box [[$inst findITerm [$mterm getName]] getBBox]
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$shape getTechLayer] \
            [expr {[$box xMin] + $dx * $standoff}] [expr {[$box yMin] + $dy * $standoff}] \
            [expr {[$box xMax] + $dx * $standoff}] [expr {[$box yMax] + $dy * $standoff}]
        $bpin setPlacementStatus FIRM
        incr pin_count
    }
}
if {[llength $unplaced] > 0} {
    error "trial: pins on no edge of the plan: $unplaced"
}
puts "trial: [elapsed] test top of [expr {$die_width / double($dbu)}] x [expr {$die_height / double($dbu)}] um, $pin_count signal pins and ports"

# ----------------------------------------------------------------------------
# Chip supply straps
# ----------------------------------------------------------------------------
# The pattern that the integration notes, section 4.2, assume: TopMetal2
# east to west, 10 um wide, a VDD and a VSS strap in every 100 um of
# height, VDD centred 25 um and VSS 75 um above each multiple of 100 um
# from the blocks' south edge, fed into the TopMetal1 supply pins by
# TopVia2 arrays where they cross.

foreach {name type} {VDD POWER VSS GROUND} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name chip -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 40.0 -offset 20.0 \
    -starts_with POWER
define_pdn_grid -name feed -macro -cells jota_erb -voltage_domains CORE -halo 0
add_pdn_connect -grid feed -layers {TopMetal1 TopMetal2}
pdngen -dont_add_pins

set strap_count 0
set feed_count  0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                incr feed_count
            } elseif {[[$sbox getTechLayer] getName] eq "TopMetal2"} {
                incr strap_count
            }
        }
    }
}
puts "trial: [elapsed] $strap_count TopMetal2 straps, $feed_count TopVia2 arrays onto the blocks' pins"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# Every layer of the chip: the abstract's obstructions keep the wires off
# the blocks below TopMetal2.

# The global router's overflow is reported, not judged: the targets are
# those of the detailed route.
set_routing_layers -signal Metal2-TopMetal2
with_output_to_variable text {
    global_route -congestion_report_file $out_dir/congestion.rpt -verbose -allow_congestion
}
puts $text
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $text -> overflow]} {
    error "trial: global route printed no congestion table"
}
puts "trial: [elapsed] global route, overflow $overflow"

detailed_route \
    -output_drc $out_dir/route_drc.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer TopMetal2 \
    -no_timing \
    -verbose 1
puts "trial: [elapsed] detailed route"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# Router markers: the violations left in the router's report, which is
# empty but present after a clean route
if {![file exists $out_dir/route_drc.rpt]} {
    error "trial: the router wrote no violation report"
}
set report [open $out_dir/route_drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $report]]
close $report

# Pins reached: every net wired, and no open by metal
set unwired 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    if {[$net getWire] eq "NULL" || [$net getWire] eq ""} {
        puts "trial: net [$net getName] has no wire"
        incr unwired
    }
}
set opens [check_wiring -verbose]

# Antennas from the LEF's antenna values of the block pins
set antennas [check_antennas -verbose -report_file $out_dir/antenna.rpt]

with_output_to_variable lengths { report_wire_length -summary -detailed_route }
puts $lengths
set wire_length 0.0
foreach {line layer length} [regexp -all -inline -line {^(\w+)\s+([\d.]+)um} $lengths] {
    set wire_length [expr {$wire_length + $length}]
}

write_db  $out_dir/abstract_trial.odb
write_def $out_dir/abstract_trial.def

set summary [open $out_dir/result.txt w]
puts $summary "lef $lef_file"
puts $summary "pins $pin_count"
puts $summary "unwired $unwired"
puts $summary "opens $opens"
puts $summary "markers $markers"
puts $summary "antennas $antennas"
puts $summary "straps $strap_count"
puts $summary "feeds $feed_count"
puts $summary "overflow $overflow"
puts $summary [format "wire_length_um %.0f" $wire_length]
puts $summary "time [elapsed]"
close $summary
puts "trial: [elapsed] $pin_count pins, $unwired unwired, $opens opens, $markers markers, $antennas antenna violations, wire [format %.0f $wire_length] um"
