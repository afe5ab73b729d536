# ----------------------------------------------------------------------------
# jota_erb.ports.sdc  Port electrical and timing budgets, both modes
# ----------------------------------------------------------------------------
# Sourced by each mode file after its clocks. Budgets count from the clock
# edge at the clock pin (pin timing), so no reference pin is given.

# Drivers and loads
set clock_ports [get_ports {core_clk fab_clk eth_rx_clk eth_tx_clk rio_clk}]
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

# Ethernet transmit, west edge, eth_tx_clk
set_input_delay  -clock eth_tx_clk -max 5.8 [get_ports eth_tx_tready]
set_input_delay  -clock eth_tx_clk -min 0.4 [get_ports eth_tx_tready]
set_output_delay -clock eth_tx_clk -max 5.8 [get_ports {eth_tx_tdata* eth_tx_tkeep* eth_tx_tlast eth_tx_tvalid}]
set_output_delay -clock eth_tx_clk -min -0.3 [get_ports {eth_tx_tdata* eth_tx_tkeep* eth_tx_tlast eth_tx_tvalid}]

# Ethernet receive, west edge, eth_rx_clk
set_input_delay  -clock eth_rx_clk -max 5.8 [get_ports {eth_rx_tdata* eth_rx_tkeep* eth_rx_tlast eth_rx_tuser eth_rx_tvalid}]
set_input_delay  -clock eth_rx_clk -min 0.4 [get_ports {eth_rx_tdata* eth_rx_tkeep* eth_rx_tlast eth_rx_tuser eth_rx_tvalid}]
set_output_delay -clock eth_rx_clk -max 5.8 [get_ports eth_rx_tready]
set_output_delay -clock eth_rx_clk -min -0.3 [get_ports eth_rx_tready]

# RapidIO receive, notch horizontal edge, rio_clk
set_input_delay  -clock rio_clk -max 4.5 [get_ports {rio_rx_tdata* rio_rx_tkeep* rio_rx_tlast rio_rx_tdest* rio_rx_tvalid}]
set_input_delay  -clock rio_clk -min 0.4 [get_ports {rio_rx_tdata* rio_rx_tkeep* rio_rx_tlast rio_rx_tdest* rio_rx_tvalid}]
set_output_delay -clock rio_clk -max 4.5 [get_ports rio_rx_tready]
set_output_delay -clock rio_clk -min -0.3 [get_ports rio_rx_tready]

# RapidIO transmit, notch vertical edge, rio_clk
set_input_delay  -clock rio_clk -max 4.5 [get_ports rio_tx_tready]
set_input_delay  -clock rio_clk -min 0.4 [get_ports rio_tx_tready]
set_output_delay -clock rio_clk -max 4.5 [get_ports {rio_tx_tdata* rio_tx_tkeep* rio_tx_tlast rio_tx_tuser rio_tx_tid* rio_tx_tvalid}]
set_output_delay -clock rio_clk -min -0.3 [get_ports {rio_tx_tdata* rio_tx_tkeep* rio_tx_tlast rio_tx_tuser rio_tx_tid* rio_tx_tvalid}]

# AHB-Lite slave and interrupt, north edge, fab_clk
set_input_delay  -clock fab_clk -max 9.2 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_input_delay  -clock fab_clk -min 0.4 [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set_output_delay -clock fab_clk -max 8.3 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]
set_output_delay -clock fab_clk -min -0.3 [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp irq}]

# Scan data, north edge, on the core_clk port's clock
set_input_delay  -clock core_clk -max 9.2 [get_ports scan_in*]
set_input_delay  -clock core_clk -min 0.4 [get_ports scan_in*]
set_output_delay -clock core_clk -max 8.3 [get_ports scan_out*]
set_output_delay -clock core_clk -min -0.3 [get_ports scan_out*]

# Reset
# rst_n is asynchronous: assertion reaches the reset synchronizers (and in
# test mode every register) at any time, so it is bounded, not clocked.
set_max_delay $reset_bound_ns -ignore_clock_latency -from [get_ports rst_n]
# Removal after an asynchronous reset is met by the synchronizers, not by the port.
set_false_path -hold -from [get_ports rst_n]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Propagated clocks behind the tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
