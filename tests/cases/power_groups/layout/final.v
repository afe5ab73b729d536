module cut_down (core_clk,
    enable,
    data_in);
 input core_clk;
 input enable;
 input data_in;

 wire clknet_0_core_clk;
 wire fifo_clock;
 wire spare_00_lo_0;

 sg13g2_buf_16 clkbuf_0_core_clk (.A(core_clk),
    .X(clknet_0_core_clk));
 sg13g2_slgcp_1 \u_fifo.u_gate.u_cell  (.GATE(enable),
    .SCE(1'b0),
    .CLK(clknet_0_core_clk),
    .GCLK(fifo_clock));
 sg13g2_sdfrbpq_1 \u_fifo.data_q[0]$_DFF_P_  (.Q(\u_fifo.data_q[0] ),
    .CLK(fifo_clock),
    .D(data_in));
 sg13g2_sdfrbpq_1 \u_fifo.data_q[1]$_DFF_P_  (.Q(\u_fifo.data_q[1] ),
    .CLK(fifo_clock),
    .D(data_in));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[0][0]$_DFFE_PP_  (.Q(\u_queue.entry_q[0][0] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[0][0] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[0][1]$_DFFE_PP_  (.Q(\u_queue.entry_q[0][1] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[0][1] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[1][0]$_DFFE_PP_  (.Q(\u_queue.entry_q[1][0] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[1][0] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[1][1]$_DFFE_PP_  (.Q(\u_queue.entry_q[1][1] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[1][1] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[2][0]$_DFFE_PP_  (.Q(\u_queue.entry_q[2][0] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[2][0] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[2][1]$_DFFE_PP_  (.Q(\u_queue.entry_q[2][1] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[2][1] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[3][0]$_DFFE_PP_  (.Q(\u_queue.entry_q[3][0] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[3][0] ));
 sg13g2_sdfrbpq_1 \u_queue.entry_q[3][1]$_DFFE_PP_  (.Q(\u_queue.entry_q[3][1] ),
    .CLK(clknet_0_core_clk),
    .D(\u_queue.entry_q[3][1] ));
 sg13g2_sdfrbpq_1 \u_count.value_q[0]$_DFF_P_  (.Q(\u_count.value_q[0] ),
    .CLK(clknet_0_core_clk),
    .D(data_in));
 sg13g2_tielo spare_00_lo_0 (.L_LO(spare_00_lo_0));
 sg13g2_sdfrbpq_1 spare_00_flop_0 (.CLK(spare_00_lo_0),
    .D(spare_00_lo_0));
endmodule
