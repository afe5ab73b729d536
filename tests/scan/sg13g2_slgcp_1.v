// ----------------------------------------------------------------------------
// sg13g2_slgcp_1.v  Clock gate model for gate-level scan simulation
// ----------------------------------------------------------------------------

// Liberty describes this cell by a state table, which the cell models made
// from Liberty leave out.
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latched;

    always @*
        if (!CLK)
            enable_latched = GATE | SCE;

    assign GCLK = CLK & enable_latched;

endmodule
