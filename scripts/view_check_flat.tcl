# ----------------------------------------------------------------------------
# view_check_flat.tcl  Port slacks of the routed block, flat
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] port_slacks.tcl]

# One corner and one mode, as each view was written, at one grade's periods
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
lassign [grade_periods $::env(VIEW_LEVEL)] ::CORE_PERIOD_NS ::FAB_PERIOD_NS
set ::env(BACKEND_MODES) "$mode=$::env(VIEW_SDC)"
load_design $::env(DESIGN_DB) [list $corner]
set ::clock_tree_built 1
read_mode_constraints
read_spef -corner ${mode}_$corner $::env(SPEF)

write_port_slacks $::env(SLACKS_OUT)

# The constraints as the timer holds them, for the comparison's port classes
write_sdc -mode $mode [file rootname $::env(SLACKS_OUT)].sdc
