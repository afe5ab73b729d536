registers,gate_cells,clock,gates,flops,duty_mean,duty_max,gate_uw,open_mean
"u_rio_rx_fifo.g_entry[*].body[*], u_rio_rx_fifo.g_entry[*].flag[*]",u_rio_rx_fifo.g_entry[*].u_body_gate.u_cell,rio_clk,16,720,0.01049,0.01052,1.26,0.0105
"u_retx.g_entry[*].flow_q[*], u_retx.g_entry[*].seq_q[*], u_retx.g_entry[*].start_q[*], u_retx.g_entry[*].tail_q[*], u_retx.g_entry[*].words_q[*]",u_retx.g_entry[*].u_gate.u_cell,core_clk,16,704,0.00020,0.00023,1.80,0.0002
u_rio_tx_fifo.g_entry[*].body[*],u_rio_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,704,0.00684,0.00685,1.89,0.0068
"u_eth_rx_fifo.g_entry[*].body[*], u_eth_rx_fifo.g_entry[*].flag[*]",u_eth_rx_fifo.g_entry[*].u_body_gate.u_cell,eth_rx_clk,16,608,0.01927,0.01933,1.33,0.0193
"u_eth_tx_fifo.g_entry[*].body[*], u_eth_tx_fifo.g_entry[*].flag[*]",u_eth_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,592,0.00975,0.00979,1.92,0.0097
u_regs.g_counter[*].count[*],u_regs.g_counter[*].u_gate.u_cell,core_clk,18,576,0.02051,0.20078,1.97,0.0205
"u_reorder.g_slot[*].flow_q[*], u_reorder.g_slot[*].length_q[*], u_reorder.g_slot[*].sequence_q[*]",u_reorder.g_slot[*].u_tag_gate.u_cell,core_clk,16,528,0.00000,0.00005,1.79,0.0000
u_regs.g_flow_enable[*].enable_bits[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,8,256,0.00026,0.00047,0.90,0.0003
u_rio_tx_fifo.g_entry[*].flag[*],u_rio_tx_fifo.g_entry[*].g_flag_gate.u_flag_gate.u_cell,core_clk,16,32,0.00704,0.00713,1.84,0.0070
u_regs.stage_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00597,0.00597,0.93,0.0060
u_regs.stage_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,0.89,0.0000
u_regs.src_mac_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00009,0.00009,0.90,0.0001
u_regs.src_mac_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,16,0.00009,0.00009,0.90,0.0001
