// ----------------------------------------------------------------------------
// gate_misuse.sv  Clock gate uses that the gate proof must refuse
// ----------------------------------------------------------------------------

// The gated clock also feeds a data input, a falling-edge register sits
// behind the gate, and one register is clocked by logic.
module gate_misuse (
    input  logic clock,
    input  logic enable,
    input  logic scan_enable,
    input  logic [1:0] d,
    output logic [3:0] q
);

    logic gated_clock;
    logic derived_clock;

    erb_clkgate u_gate (
        .clock       (clock),
        .enable      (enable),
        .test_enable (scan_enable),
        .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
        q[0] <= d[0];
    end

    always_ff @(negedge gated_clock) begin
        q[1] <= d[1];
    end

    always_ff @(posedge clock) begin
        q[2] <= gated_clock;
    end

    assign derived_clock = clock & d[0];

    always_ff @(posedge derived_clock) begin
        q[3] <= d[1];
    end

endmodule
