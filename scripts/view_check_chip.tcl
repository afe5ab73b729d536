# ----------------------------------------------------------------------------
# view_check_chip.tcl  Port slacks of the block as a Liberty cell
# ----------------------------------------------------------------------------
# Run in OpenSTA, as the chip reads the views: the block is one cell of its
# Liberty view inside a top whose ports carry the same names, timed with the
# grade's SDC view, which holds the flat run's constraints as the layout
# wrote them. The cell library of the corner gives the driving cells.

source [file join [file dirname [info script]] port_slacks.tcl]

read_liberty $::env(CELL_LIB)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WRAPPER)
link_design $::env(WRAPPER_TOP)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)

write_port_slacks $::env(SLACKS_OUT)
