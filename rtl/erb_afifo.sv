// ----------------------------------------------------------------------------
// erb_afifo.sv  Asynchronous FIFO with Gray pointers
// ----------------------------------------------------------------------------

module erb_afifo #(
    parameter int WIDTH = 37,
    parameter int DEPTH = 16,
    parameter bit HOLD  = 1'b0
) (
    input  logic             scan_enable,

    input  logic             write_clock,
    input  logic             write_reset_n,
    input  logic             write_valid,
    output logic             write_ready,
    input  logic [WIDTH-1:0] write_data,
    input  logic             write_hold,
    input  logic             write_close,
    input  logic             write_close_last,
    input  logic             write_close_user,

    input  logic             read_clock,
    input  logic             read_reset_n,
    output logic             read_valid,
    input  logic             read_ready,
    output logic [WIDTH-1:0] read_data,
    output logic             read_full
);

    localparam int INDEX = $clog2(DEPTH);
    localparam int POINTER = INDEX + 1;
    localparam logic [POINTER-1:0] FULL_FLIP = {2'b11, {(POINTER-2){1'b0}}};

    // ------------------------------------------------------------------------
    // Write side
    // ------------------------------------------------------------------------

    logic [POINTER-1:0] write_pointer;
    logic [POINTER-1:0] write_pointer_next;
    logic [POINTER-1:0] write_gray_next;
    logic [POINTER-1:0] publish_pointer;
    logic [POINTER-1:0] publish_pointer_next;
    logic [POINTER-1:0] publish_target;
    logic [POINTER-1:0] publish_gray;
    logic [POINTER-1:0] read_gray_synced;
    logic               full_q;
    logic               push;
    logic               held;
    logic               held_next;

    assign push = write_valid & ~full_q;
    assign write_ready = ~full_q;
    assign write_pointer_next = write_pointer + POINTER'(push);
    assign write_gray_next = write_pointer_next ^ (write_pointer_next >> 1);

    // held entry
    if (HOLD) begin : g_hold
        always_comb begin
            held_next = held;
            if (push) begin
                held_next = write_hold;
            end else if (write_close) begin
                held_next = 1'b0;
            end
        end
    end else begin : g_no_hold
        assign held_next = 1'b0;
    end

    // The published pointer moves by at most one per cycle, so the Gray
    // code seen by the read side never changes in two bits at once. After
    // a held entry and a plain push in one cycle it catches up a cycle later.
    assign publish_target = write_pointer_next - POINTER'(held_next);
    assign publish_pointer_next = publish_pointer + POINTER'(publish_pointer != publish_target);

    always_ff @(posedge write_clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_pointer <= '0;
            publish_pointer <= '0;
            publish_gray <= '0;
            held <= 1'b0;
            full_q <= 1'b0;
        end else begin
            write_pointer <= write_pointer_next;
            publish_pointer <= publish_pointer_next;
            publish_gray <= publish_pointer_next ^ (publish_pointer_next >> 1);
            held <= held_next;
            full_q <= (write_gray_next == (read_gray_synced ^ FULL_FLIP));
        end
    end

    // ------------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------------

    logic [WIDTH-1:0] entry [DEPTH];
    logic [INDEX-1:0] write_index;
    logic [INDEX-1:0] close_index;
    logic [1:0]       flag_data;

    assign write_index = write_pointer[INDEX-1:0];
    assign close_index = write_index - INDEX'(1);
    assign flag_data = write_close ? {write_close_last, write_close_user} : write_data[WIDTH-1:WIDTH-2];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             body_enable;
        logic             body_clock;
        logic             flag_clock;
        logic [WIDTH-3:0] body;
        logic [1:0]       flag;

        assign body_enable = push & (write_index == INDEX'(i));

        erb_clkgate u_body_gate (
            .clock       (write_clock),
            .enable      (body_enable),
            .test_enable (scan_enable),
            .gated_clock (body_clock)
        );

        // storage has no reset, since read_valid qualifies it
        always_ff @(posedge body_clock) begin
            body <= write_data[WIDTH-3:0];
        end

        // last and user bits have their own gate, since a close rewrites them
        if (HOLD) begin : g_flag_gate
            logic flag_enable;

            assign flag_enable = body_enable | (write_close & held & (close_index == INDEX'(i)));

            erb_clkgate u_flag_gate (
                .clock       (write_clock),
                .enable      (flag_enable),
                .test_enable (scan_enable),
                .gated_clock (flag_clock)
            );
        end else begin : g_flag_shared
            assign flag_clock = body_clock;
        end

        always_ff @(posedge flag_clock) begin
            flag <= flag_data;
        end

        assign entry[i] = {flag, body};
    end

    // ------------------------------------------------------------------------
    // Read side
    // ------------------------------------------------------------------------

    logic [POINTER-1:0] read_pointer;
    logic [POINTER-1:0] read_pointer_next;
    logic [POINTER-1:0] read_gray;
    logic [POINTER-1:0] read_gray_next;
    logic [POINTER-1:0] write_gray_synced;
    logic               valid_q;
    logic               full_seen_q;
    logic               pop;

    assign pop = valid_q & read_ready;
    assign read_pointer_next = read_pointer + POINTER'(pop);
    assign read_gray_next = read_pointer_next ^ (read_pointer_next >> 1);

    always_ff @(posedge read_clock or negedge read_reset_n) begin
        if (!read_reset_n) begin
            read_pointer <= '0;
            read_gray <= '0;
            valid_q <= 1'b0;
            full_seen_q <= 1'b0;
        end else begin
            read_pointer <= read_pointer_next;
            read_gray <= read_gray_next;
            valid_q <= (read_gray_next != write_gray_synced);
            full_seen_q <= (read_gray_next == (write_gray_synced ^ FULL_FLIP));
        end
    end

    assign read_valid = valid_q;
    assign read_full = full_seen_q;
    assign read_data = entry[read_pointer[INDEX-1:0]];

    // ------------------------------------------------------------------------
    // Pointer synchronizers
    // ------------------------------------------------------------------------

    for (genvar b = 0; b < POINTER; b++) begin : g_sync
        erb_sync2 u_write_to_read (
            .clock    (read_clock),
            .reset_n  (read_reset_n),
            .data_in  (publish_gray[b]),
            .data_out (write_gray_synced[b])
        );

        erb_sync2 u_read_to_write (
            .clock    (write_clock),
            .reset_n  (write_reset_n),
            .data_in  (read_gray[b]),
            .data_out (read_gray_synced[b])
        );
    end

    // ------------------------------------------------------------------------
    // Write-side rules
    // ------------------------------------------------------------------------

    a_no_push_with_close : assert property (
        @(posedge write_clock) disable iff (!write_reset_n) !(write_valid & write_ready & write_close));

    a_close_needs_held : assert property (
        @(posedge write_clock) disable iff (!write_reset_n) !(write_close & ~held));

endmodule
