// ----------------------------------------------------------------------------
// erb_rst_sync.sv  Reset synchronizer with test-mode bypass
// ----------------------------------------------------------------------------

module erb_rst_sync (
    input  logic clock,
    input  logic reset_in_n,
    input  logic test_mode,
    output logic reset_out_n
);

    logic released;

    // assert asynchronously, release after two flops
    erb_sync2 u_sync (
        .clock    (clock),
        .reset_n  (reset_in_n),
        .data_in  (1'b1),
        .data_out (released)
    );

    // The tester drives reset directly in test_mode, so scan shift and
    // capture never depend on synchronizer state.
    assign reset_out_n = test_mode ? reset_in_n : released;

endmodule
