// ----------------------------------------------------------------------------
// mutant5_clocks.v  Fixed clock pattern for the sanity tasks of mutant 5
// ----------------------------------------------------------------------------
// Read with read_verilog -formal (read_slang has no global clock). Both
// outputs toggle at every global step, so core_clk and eth_tx_clk run at
// the same frequency and in phase, one cycle every two steps. The sanity
// tasks of tests/mutants/mutant5_equiv.sh (free_inputs, cover_idle) assume
// the miter's clock inputs follow it: a trace found under this pattern is
// a trace of the free-clock miter, and the searched depth buys twice as
// many clock cycles as with free clocks.

module mutant5_clocks (
    output reg write_clock,
    output reg read_clock
);
    initial write_clock = 1'b0;
    initial read_clock  = 1'b0;

    always @($global_clock) begin
        write_clock <= !write_clock;
        read_clock  <= !read_clock;
    end
endmodule
