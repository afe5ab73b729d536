# ----------------------------------------------------------------------------
# write_netlist.tcl  Verilog netlist of a stage database
# ----------------------------------------------------------------------------
# NETLIST_DB names the database, NETLIST_OUT the Verilog file.

source flow/settings.tcl
load_views
read_db $::env(NETLIST_DB)

# Fill and tap cells carry no logic
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8} $::env(NETLIST_OUT)
