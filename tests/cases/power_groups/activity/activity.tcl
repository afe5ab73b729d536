set "::so::activity(core_clk)" {2.4e+08 0.5}
set "::so::activity(enable)" {2.4e+06 0.05}
set "::so::activity(data_in)" {1.2e+07 0.5}
set "::so::activity(clkbuf_0_core_clk.A)" {2.4e+08 0.5}
set "::so::activity(clkbuf_0_core_clk.X)" {2.4e+08 0.5}
set "::so::activity(u_fifo.u_gate.u_cell.GATE)" {2.4e+06 0.05}
set "::so::activity(u_fifo.u_gate.u_cell.CLK)" {2.4e+08 0.5}
set "::so::activity(u_fifo.u_gate.u_cell.GCLK)" {1.2e+07 0.025}
set "::so::activity(u_fifo.data_q\[0\]\$_DFF_P_.CLK)" {1.2e+07 0.025}
set "::so::activity(u_fifo.data_q\[0\]\$_DFF_P_.Q)" {3.0e+06 0.5}
set "::so::activity(u_fifo.data_q\[1\]\$_DFF_P_.CLK)" {1.2e+07 0.025}
set "::so::activity(u_fifo.data_q\[1\]\$_DFF_P_.Q)" {3.0e+06 0.5}
set "::so::activity(u_queue.entry_q\[0\]\[0\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[0\]\[0\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[0\]\[1\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[0\]\[1\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[1\]\[0\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[1\]\[0\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[1\]\[1\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[1\]\[1\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[2\]\[0\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[2\]\[0\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[2\]\[1\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[2\]\[1\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[3\]\[0\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[3\]\[0\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_queue.entry_q\[3\]\[1\]\$_DFFE_PP_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_queue.entry_q\[3\]\[1\]\$_DFFE_PP_.Q)" {6.0e+05 0.5}
set "::so::activity(u_count.value_q\[0\]\$_DFF_P_.CLK)" {2.4e+08 0.5}
set "::so::activity(u_count.value_q\[0\]\$_DFF_P_.Q)" {1.2e+08 0.5}
set "::so::activity(spare_00_flop_0.CLK)" {0 0}
set "::so::activity(spare_00_flop_0.Q)" {0 0}
foreach pin [get_pins -hierarchical *] {
    set name [string map {/ .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} { sta::set_power_pin_activity $pin {*}$::so::activity($name) }
}
