// ----------------------------------------------------------------------------
// mutant10_macro.sv  Proof model of RM_IHPSG13_2P_1024x32_c2_bm_bist
// ----------------------------------------------------------------------------
// A cycle model of the two-port 1024x32 macro written for the proof of
// sign-off mutant 10 (tests/mutants/mutant10_equiv.sh), in place of the
// kit's model, which the prover does not take. It holds only what the ring
// uses: port A writes, port B reads, one clock for both.
// - Port A: at a rising edge with A_MEN and A_WEN high, the word at A_ADDR
//   takes A_DIN in the bits where A_BM is 1 and keeps the others (A_BM is
//   active high, as in the kit's behavioral model).
// - Port B: at a rising edge with B_MEN and B_REN high, B_DOUT takes the
//   word at B_ADDR; at any other edge B_DOUT holds. B_DOUT changes at no
//   other time.
// - A read of the address that port A writes at the same edge returns an
//   unconstrained value, the whole word, whatever the byte mask (the kit's
//   model does not promise one). The value is an input of the miter, one
//   per bank and cycle, so that the two copies of a bank see the same one.
// - A_DOUT is 0: port A never reads here (A_REN is tied low).
// - The kit's timing (clock-to-DOUT, setup, hold, A_DLY and B_DLY) and its
//   BIST paths are not modelled; the assertions below check that the ring
//   ties the BIST enables, the unused enables and the delay pins as the
//   model assumes.
// The word store is not in this module: with M10_COMMON_STORE the
// miter holds one store per bank (m10_miter.contents0 and contents1),
// written from the original copy's port A, and both copies read it.
// Without it each instance holds its own store, all zero at the start
// (task wrong_select). The miter sets BANK (0 or 1) by defparam.

module RM_IHPSG13_2P_1024x32_c2_bm_bist #(
    parameter int BANK = 0
) (
    input  logic        A_CLK,
    input  logic        A_MEN,
    input  logic        A_WEN,
    input  logic        A_REN,
    input  logic [9:0]  A_ADDR,
    input  logic [31:0] A_DIN,
    input  logic        A_DLY,
    output logic [31:0] A_DOUT,
    input  logic [31:0] A_BM,
    input  logic        A_BIST_CLK,
    input  logic        A_BIST_EN,
    input  logic        A_BIST_MEN,
    input  logic        A_BIST_WEN,
    input  logic        A_BIST_REN,
    input  logic [9:0]  A_BIST_ADDR,
    input  logic [31:0] A_BIST_DIN,
    input  logic [31:0] A_BIST_BM,
    input  logic        B_CLK,
    input  logic        B_MEN,
    input  logic        B_WEN,
    input  logic        B_REN,
    input  logic [9:0]  B_ADDR,
    input  logic [31:0] B_DIN,
    input  logic        B_DLY,
    output logic [31:0] B_DOUT,
    input  logic [31:0] B_BM,
    input  logic        B_BIST_CLK,
    input  logic        B_BIST_EN,
    input  logic        B_BIST_MEN,
    input  logic        B_BIST_WEN,
    input  logic        B_BIST_REN,
    input  logic [9:0]  B_BIST_ADDR,
    input  logic [31:0] B_BIST_DIN,
    input  logic [31:0] B_BIST_BM
);

    logic        port_write;
    logic        port_read;
    logic        collision;
    logic [31:0] stored_word;
    logic [31:0] collision_word;
    logic [31:0] dout_q;

    assign port_write = A_MEN & A_WEN;
    assign port_read  = B_MEN & B_REN;
    assign collision  = port_write & port_read & (A_ADDR == B_ADDR);

    // The store of this bank and the free value of a same-address read
`ifdef M10_COMMON_STORE
    if (BANK == 0) begin : g_bank0
        assign stored_word    = m10_miter.contents0[B_ADDR];
        assign collision_word = m10_miter.collision_data0;
    end else begin : g_bank1
        assign stored_word    = m10_miter.contents1[B_ADDR];
        assign collision_word = m10_miter.collision_data1;
    end
`else
    logic [31:0] contents [1024];
    initial begin
        for (int i = 0; i < 1024; i++)
            contents[i] = 32'd0;
    end
    always_ff @(posedge A_CLK) begin
        if (port_write)
            contents[A_ADDR] <= (contents[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
    end
    assign stored_word = contents[B_ADDR];
    if (BANK == 0) begin : g_bank0
        assign collision_word = m10_miter.collision_data0;
    end else begin : g_bank1
        assign collision_word = m10_miter.collision_data1;
    end
`endif

    // Port B: the output changes only at an edge with a read, and holds
    always_ff @(posedge B_CLK) begin
        if (port_read)
            dout_q <= collision ? collision_word : stored_word;
    end
    assign B_DOUT = dout_q;
    assign A_DOUT = 32'd0;

    // The ring uses the macro as modelled: port A only writes, port B only
    // reads, BIST off, delay pins high
    always @* begin
        assert (!A_REN && !B_WEN);
        assert (!A_BIST_EN && !B_BIST_EN);
        assert (A_DLY && B_DLY);
    end

endmodule
