# ----------------------------------------------------------------------------
# extract.tcl  One netlist per proof unit, flattened below the unit
# ----------------------------------------------------------------------------
# Environment: PROOF_JSON (elaborated release), PROOF_UNITS (units.py's
# list), PROOF_COLUMN (2 for release 2.0's module names, 3 for 2.1's),
# PROOF_OUT (folder for INSTANCE.json).
yosys -import

read_json $::env(PROOF_JSON)
design -save release

set handle [open $::env(PROOF_UNITS)]
set units [split [string trim [read $handle]] "\n"]
close $handle

foreach line $units {
    if {$line eq ""} continue
    set instance [lindex $line 0]
    set module [lindex $line [expr {$::env(PROOF_COLUMN) - 1}]]
    design -load release
    hierarchy -top $module

    # The top keeps its units as instances, which gates.py cuts out
    if {$instance ne "jota_erb"} {
        flatten
    }
    write_json $::env(PROOF_OUT)/$instance.json
}
