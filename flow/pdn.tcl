# ----------------------------------------------------------------------------
# pdn.tcl  Power grid: Metal1 rails, Metal5 and TopMetal1 straps
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_stage 2_scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal1 straps are the block's supply pins; the chip feeds them from its
# TopMetal2. The rails join them by via stacks wherever a strap crosses, each
# stack as wide as its strap. The straps of the two nets alternate every half
# pitch, and the two nearest the notch's inner corner stand a quarter pitch
# either side of its x (W/2 at jota_erb), so that no stack column stands against the notch
# wall, where the wires of the two arms turn. Metal5 is left to signals over
# the core (doc/plan.rst, section 3).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set half_x [lindex [notch_corner] 0]
set strap_spacing [expr {$strap_tm1_pitch / 2}]
set strap_offset  [expr {fmod($half_x - $strap_tm1_pitch / 4 - $core_x, $strap_spacing)}]
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
    -spacing [expr {$strap_spacing - $strap_tm1_width}] -offset $strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids
# The SRAMs' supply pins run upright on Metal4 (VDD! in the periphery,
# VDDARRAY! over the array, VSS! throughout). Metal5 straps across each macro
# at a pitch well under the shorter VDD! stretch (39 um) reach every pin and
# join the TopMetal1 straps above.
set macro_strap_pitch 16.0
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -voltage_domains CORE \
    -grid_over_boundary -halo [list $macro_halo 0 $macro_halo 0]
add_pdn_stripe -grid sram -layer Metal5 -width $strap_m5_width -pitch $macro_strap_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# Checks
foreach net {VDD VSS} {
    check_power_grid -net $net
}

save_stage 3_pdn
