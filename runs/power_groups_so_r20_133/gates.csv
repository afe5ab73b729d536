registers,gate_cells,clock,gates,flops,duty_mean,duty_max,gate_uw,open_mean
"u_rio_rx_fifo.g_entry[*].body[*], u_rio_rx_fifo.g_entry[*].flag[*]",u_rio_rx_fifo.g_entry[*].u_body_gate.u_cell,rio_clk,16,720,0.01076,0.01076,1.26,0.0108
"u_retx.g_entry[*].flow_q[*], u_retx.g_entry[*].seq_q[*], u_retx.g_entry[*].start_q[*], u_retx.g_entry[*].tail_q[*], u_retx.g_entry[*].words_q[*]",u_retx.g_entry[*].u_gate.u_cell,core_clk,16,704,0.00019,0.00021,2.00,0.0002
u_rio_tx_fifo.g_entry[*].body[*],u_rio_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,704,0.00634,0.00635,2.09,0.0063
"u_eth_rx_fifo.g_entry[*].body[*], u_eth_rx_fifo.g_entry[*].flag[*]",u_eth_rx_fifo.g_entry[*].u_body_gate.u_cell,eth_rx_clk,16,608,0.01947,0.01951,1.33,0.0195
"u_eth_tx_fifo.g_entry[*].body[*], u_eth_tx_fifo.g_entry[*].flag[*]",u_eth_tx_fifo.g_entry[*].u_body_gate.u_cell,core_clk,16,592,0.00941,0.00944,2.13,0.0094
u_regs.g_counter[*].count[*],u_regs.g_counter[*].u_gate.u_cell,core_clk,18,576,0.01917,0.18257,2.20,0.0192
"u_reorder.g_slot[*].flow_q[*], u_reorder.g_slot[*].length_q[*], u_reorder.g_slot[*].sequence_q[*]",u_reorder.g_slot[*].u_tag_gate.u_cell,core_clk,16,528,0.00001,0.00004,1.99,0.0000
u_regs.g_flow_enable[*].enable_bits[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,8,256,0.00023,0.00042,1.00,0.0002
u_rio_tx_fifo.g_entry[*].flag[*],u_rio_tx_fifo.g_entry[*].g_flag_gate.u_flag_gate.u_cell,core_clk,16,32,0.00653,0.00669,2.03,0.0065
u_regs.stage_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00542,0.00542,1.03,0.0054
u_regs.stage_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00000,0.00000,0.99,0.0000
u_regs.src_mac_lo[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,32,0.00008,0.00008,1.00,0.0001
u_regs.src_mac_hi[*],u_regs.g_gate[*].g_cell.u_gate.u_cell,fab_clk,1,16,0.00008,0.00008,1.00,0.0001
