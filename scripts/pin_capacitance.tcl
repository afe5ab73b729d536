# ----------------------------------------------------------------------------
# pin_capacitance.tcl  Input pin capacitance of every connected cell pin
# ----------------------------------------------------------------------------
# laypnr -exit scripts/pin_capacitance.tcl with DESIGN_DB set. Sums the
# typical-corner Liberty capacitance of every signal pin on a net; macro
# pins, which have no standard-cell Liberty here, count as zero and are
# reported.

source flow/settings.tcl
read_db $::env(DESIGN_DB)
read_liberty [lindex [corner_libs typ] 0]
set block [ord::get_db_block]

set capacitance {}
set total 0.0
set pins 0
set unknown 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} continue
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set key $master/[$mterm getName]
        if {![dict exists $capacitance $key]} {
            set lib_pin [get_lib_pins -quiet */$key]
            dict set capacitance $key [expr {$lib_pin eq "" ? "" : [get_property $lib_pin capacitance]}]
        }
        set value [dict get $capacitance $key]
        if {$value eq ""} {
            incr unknown
            continue
        }
        set total [expr {$total + $value}]
        incr pins
    }
}
if {$pins == 0} { error "pin capacitance: no pin with a Liberty capacitance" }
puts [format "pin capacitance: %.1f pF on %d pins; %d pins without Liberty data" $total $pins $unknown]
