// ----------------------------------------------------------------------------
// erb_axis_skid.sv  Two-entry skid buffer for a stream slave port
// ----------------------------------------------------------------------------

module erb_axis_skid #(
    parameter int WIDTH = 37
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic             enable,
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             main_valid;
    logic [WIDTH-1:0] main_data;
    logic             skid_valid;
    logic [WIDTH-1:0] skid_data;
    logic             ready_q;
    logic             push;
    logic             main_free;
    logic             skid_valid_next;

    assign push = in_valid & ready_q;
    assign main_free = ~main_valid | out_ready;

    // skid entry fills only while the main entry stalls
    assign skid_valid_next = main_free ? 1'b0 : (skid_valid | push);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            main_valid <= 1'b0;
            skid_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            if (main_free) begin
                main_valid <= skid_valid | push;
            end
            skid_valid <= skid_valid_next;
            ready_q <= enable & ~skid_valid_next;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            main_data <= '0;
            skid_data <= '0;
        end else begin
            if (main_free) begin
                main_data <= skid_valid ? skid_data : in_data;
            end
            if (~main_free & ~skid_valid) begin
                skid_data <= in_data;
            end
        end
    end

    assign in_ready = ready_q;
    assign out_valid = main_valid;
    assign out_data = main_data;

endmodule
