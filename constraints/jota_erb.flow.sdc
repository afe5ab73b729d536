# ----------------------------------------------------------------------------
# jota_erb.flow.sdc  Layout constraints, functional clocks with scan free
# ----------------------------------------------------------------------------
# Placement, tree and repair time the functional clocks with scan_en and
# test_mode free, so shift paths and the test reset also get repaired.

set ::scan_free 1
source [file join [file dirname [info script]] jota_erb.func.sdc]

# Test controls
# scan_en changes only with the tester's slow clock. Timing it as a core_clk
# input gives its tree one core period to settle.
set_input_delay -clock core_clk 0.0 [get_ports scan_en]
# No hold check from a static control.
set_false_path -hold -from [get_ports scan_en]
# test_mode is held constant in every mode of operation and of sign-off; only
# its setting picks the reset path, which rst_n's own bound times.
set_false_path -from [get_ports test_mode]
