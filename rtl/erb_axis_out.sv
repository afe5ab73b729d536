// ----------------------------------------------------------------------------
// erb_axis_out.sv  Output register for a stream master port
// ----------------------------------------------------------------------------

module erb_axis_out #(
    parameter int WIDTH = 37
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             valid_q;
    logic [WIDTH-1:0] data_q;
    logic             load;

    // loads on the raw port tready, so the port runs one word per cycle
    assign load = ~valid_q | out_ready;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            valid_q <= 1'b0;
            data_q <= '0;
        end else if (load) begin
            valid_q <= in_valid;
            data_q <= in_data;
        end
    end

    assign in_ready = load;
    assign out_valid = valid_q;
    assign out_data = data_q;

endmodule
