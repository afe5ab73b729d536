# ----------------------------------------------------------------------------
# scan_swap.tcl  Every flop replaced by its scan twin
# ----------------------------------------------------------------------------

source flow/settings.tcl
load_stage 1_floorplan

set db    [ord::get_db]
set block [ord::get_db_block]
array set twin $scan_pairs

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    error "scan_swap: no net scan_en"
}

# Swap
# A scan twin has two pins more, which swapMaster refuses, so each flop is
# made anew under its own name with the same connections. SCE joins scan_en.
# SCD takes the flop's own Q until the chains are stitched after global
# placement: that keeps the pin driven without a tie net of 10,000 loads.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![info exists twin($plain)]} {
        continue
    }
    set name   [$inst getName]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    lassign [$inst getLocation] x y
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster $twin($plain)] $name]
    $scan setOrient $orient
    $scan setLocation $x $y
    $scan setPlacementStatus $status
    foreach {pin net} $pins {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    if {![dict exists $pins Q]} {
        dict set pins Q [odb::dbNet_create $block "${name}_q"]
        [$scan findITerm Q] connect [dict get $pins Q]
    }
    [$scan findITerm SCD] connect [dict get $pins Q]
    incr swapped
}

# Check
foreach inst [$block getInsts] {
    if {[info exists twin([[$inst getMaster] getName])]} {
        incr kept
    }
}
puts "scan_swap: $swapped flops swapped, $kept left"
if {$kept || !$swapped} {
    error "scan_swap: $kept flops left unswapped"
}

save_stage 2_scan_swap
