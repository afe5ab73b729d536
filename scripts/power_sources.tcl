# ----------------------------------------------------------------------------
# power_sources.tcl  Supply feed points under the chip's TopMetal2 straps
# ----------------------------------------------------------------------------
# openroad -exit scripts/power_sources.tcl with LAYOUT_DEF set; prints the
# power.sources lines of the sign-off configuration.
#
# The chip's TopMetal2 straps run east-west, 10 um wide, one VDD and one VSS
# in every 100 um of height. Their phase against the block is taken as VDD
# centred 25 um and VSS centred 75 um above each multiple of 100 um from the
# die's lower edge. A feed point is the centre of each crossing of such a
# strap with a TopMetal1 pin of the same net that it covers across its width.

source flow/settings.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $::env(LAYOUT_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set phase(VDD) 25.0
set phase(VSS) 75.0
set half_width [expr {$chip_tm2_width / 2}]

foreach net {VDD VSS} {
    set points {}
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL"} {
        error "power_sources: the block has no $net pin"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "TopMetal1"} {
                continue
            }
            set x  [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            set y0 [expr {double([$box yMin]) / $dbu}]
            set y1 [expr {double([$box yMax]) / $dbu}]
            for {set y $phase($net)} {$y < $die_height} {set y [expr {$y + $chip_tm2_pitch}]} {
                if {$y - $half_width >= $y0 && $y + $half_width <= $y1} {
                    lappend points [format {["TopMetal1", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
    if {![llength $points]} {
        error "power_sources: no TopMetal2 strap crosses a $net pin"
    }
    puts stderr "power_sources: [llength $points] $net feed points"
    puts "sources.$net = \[[join $points {, }]\]"
}
