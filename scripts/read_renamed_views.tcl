# ----------------------------------------------------------------------------
# read_renamed_views.tcl  The renamed views read as a chip's tools read them
# ----------------------------------------------------------------------------
# RENAMED_DIR holds the views that scripts/rename_views.py wrote under the
# cell name RENAMED_CELL. The layout tool reads the technology LEF, the
# abstract, the three func Liberty views and the netlist; the script fails
# unless each names the cell RENAMED_CELL.

set dir  $::env(RENAMED_DIR)
set cell $::env(RENAMED_CELL)
proc fail {message} { puts "read renamed views: FAIL $message"; exit 1 }

# Abstract: one macro of the new name, with its pins
read_lef $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef $dir/$cell.lef
set master [[ord::get_db] findMaster $cell]
if {$master eq "NULL"} { fail "no LEF macro $cell in $dir/$cell.lef" }
set pins [llength [$master getMTerms]]

# Timing views: the cell in each corner's library
foreach corner {slow typ fast} {
    read_liberty $dir/$cell.func.$corner.lib
    if {[llength [get_lib_cells ${cell}_func_$corner/$cell]] != 1} {
        fail "no cell $cell in library ${cell}_func_$corner"
    }
}

# Netlist: the module of the new name, linked as the top over the kit's
# cell and SRAM abstracts
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef] { read_lef $lef }
read_verilog $dir/$cell.v
if {[catch {link_design $cell} message]} { fail "netlist: $message" }
set ports [llength [get_ports *]]
puts "read renamed views: pass, macro $cell with $pins pins, 3 func libraries, netlist $cell with $ports ports"
