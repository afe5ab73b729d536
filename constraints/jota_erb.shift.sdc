# ----------------------------------------------------------------------------
# jota_erb.shift.sdc  Scan shift mode constraints
# ----------------------------------------------------------------------------

# Clocks
# One 25 MHz tester clock drives all five clock ports. Each port gets its own
# clock of the same waveform, so the five trees are timed against each other.
foreach port {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk} {
    create_clock -name $port -period 40.0 [get_ports $port]
}

# Uncertainty: 3% of the period for setup, 50 ps for hold
set_clock_uncertainty -setup 1.200 [all_clocks]
set_clock_uncertainty -hold  0.050 [all_clocks]

# Ports, reset, OCV
set reset_bound_ns 40.0
source [file join [file dirname [info script]] jota_erb.ports.sdc]

# Mode
# Scan shift: scan_en selects the scan data input of every register, and
# test_mode hands every register's reset to rst_n.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
