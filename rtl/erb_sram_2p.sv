// ----------------------------------------------------------------------------
// erb_sram_2p.sv  Two-port 512x32 or 1024x32 macro, registered read
// ----------------------------------------------------------------------------
// The define ERB_RING_1024, set in the compact derivative's design
// description, selects the 1024x32 macro and a 10-bit word address.
// Without it the wrapper holds the 512x32 macro of release 2.1.

module erb_sram_2p (
    input  logic        clock,
    input  logic        write_enable,
`ifdef ERB_RING_1024
    input  logic [9:0]  write_address,
`else
    input  logic [8:0]  write_address,
`endif
    input  logic [31:0] write_data,
    input  logic [31:0] write_mask,
    input  logic        read_enable,
`ifdef ERB_RING_1024
    input  logic [9:0]  read_address,
`else
    input  logic [8:0]  read_address,
`endif
    output logic [31:0] read_data
);

    logic [31:0] dout;
    logic [31:0] unused_a_dout;

    // port A writes, port B reads; A_DLY and B_DLY must be tied high
`ifdef ERB_RING_1024
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
`else
    RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
`endif
        .A_CLK       (clock),
        .A_MEN       (write_enable),
        .A_WEN       (write_enable),
        .A_REN       (1'b0),
        .A_ADDR      (write_address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (unused_a_dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
`ifdef ERB_RING_1024
        .A_BIST_ADDR (10'd0),
`else
        .A_BIST_ADDR (9'd0),
`endif
        .A_BIST_DIN  (32'd0),
        .A_BIST_BM   (32'd0),
        .B_CLK       (clock),
        .B_MEN       (read_enable),
        .B_WEN       (1'b0),
        .B_REN       (read_enable),
        .B_ADDR      (read_address),
        .B_DIN       (32'd0),
        .B_DLY       (1'b1),
        .B_DOUT      (dout),
        .B_BM        (32'd0),
        .B_BIST_CLK  (1'b0),
        .B_BIST_EN   (1'b0),
        .B_BIST_MEN  (1'b0),
        .B_BIST_WEN  (1'b0),
        .B_BIST_REN  (1'b0),
`ifdef ERB_RING_1024
        .B_BIST_ADDR (10'd0),
`else
        .B_BIST_ADDR (9'd0),
`endif
        .B_BIST_DIN  (32'd0),
        .B_BIST_BM   (32'd0)
    );

    // Clock-to-DOUT is 6.6 ns at slow (7.5 ns for the 1024x32), so the
    // flops load DOUT with no logic in front. DOUT holds between reads,
    // so they load every cycle.
    always_ff @(posedge clock) begin
        read_data <= dout;
    end

endmodule
