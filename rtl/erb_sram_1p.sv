// ----------------------------------------------------------------------------
// erb_sram_1p.sv  Single-port 256x64 macro with registered read data
// ----------------------------------------------------------------------------

module erb_sram_1p (
    input  logic        clock,
    input  logic        enable,
    input  logic        write,
    input  logic [7:0]  address,
    input  logic [63:0] write_data,
    input  logic [63:0] write_mask,
    output logic [63:0] read_data
);

    logic [63:0] dout;

    RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
        .A_CLK       (clock),
        .A_MEN       (enable),
        .A_WEN       (write),
        .A_REN       (~write),
        .A_ADDR      (address),
        .A_DIN       (write_data),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (write_mask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR (8'd0),
        .A_BIST_DIN  (64'd0),
        .A_BIST_BM   (64'd0)
    );

    // no logic between DOUT and these flops
    always_ff @(posedge clock) begin
        read_data <= dout;
    end

endmodule
