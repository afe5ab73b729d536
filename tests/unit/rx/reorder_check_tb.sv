// ----------------------------------------------------------------------------
// reorder_check_tb.sv  Reorder slot check flags and release-pending
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module reorder_check_tb;

    localparam int N_TRACK        = 16;
    localparam int SLOT_WORDS     = 72;
    localparam int WATCHDOG_CYCLE = 20000;

    function automatic real period_from_plusargs();
        real value;
        value = 8.333;
        void'($value$plusargs("period_ns=%f", value));
        return value;
    endfunction

    real         period_ns = period_from_plusargs();
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic [7:0]  frame_flow = 8'd0;
    logic [15:0] frame_sequence = 16'd0;
    logic [8:0]  frame_length = 9'd0;
    logic        query_held;
    logic        query_pending;
    logic        slot_available;
    logic        slot_open = 1'b0;
    logic        slot_write_valid = 1'b0;
    logic [31:0] slot_write_data = 32'd0;
    logic        slot_close = 1'b0;
    logic        slot_close_good = 1'b0;
    logic        write_idle;
    logic        cut_ready;
    logic        update_valid = 1'b0;
    logic [15:0] update_expected = 16'd0;
    logic        update_free_all = 1'b0;
    logic        update_moved = 1'b0;
    logic        engine_read_request;
    logic        engine_write_request;
    logic [7:0]  engine_flow;
    logic [15:0] engine_write_expected;
    logic        engine_read_done = 1'b0;
    logic [15:0] engine_read_expected = 16'd0;
    logic        rio_write_valid;
    logic [45:0] rio_write_data;
    logic        rio_write_hold;
    logic        rio_write_close;
    logic        rio_write_close_last;
    logic        rio_write_close_user;
    logic        ring_write_enable;
    logic [10:0] ring_write_address;
    logic [31:0] ring_write_data;
    logic [3:0]  ring_write_mask;
    logic        ring_read_enable;
    logic [10:0] ring_read_address;
    logic [31:0] ring_read_data = 32'd0;
    logic        busy_query_hit;
    logic [15:0] expected [256];
    int          reads [256];
    logic [45:0] pushed [$];
    logic [31:0] ring [N_TRACK * SLOT_WORDS];
    logic [10:0] ring_read_address_q = 11'd0;
    logic [10:0] first_write_address;
    int          cycle = 0;
    int          errors = 0;
    string       case_name = "reset";

    always #(period_ns / 2.0) clock = ~clock;
    always @(posedge clock) cycle <= cycle + 1;

    erb_reorder #(.N_TRACK(N_TRACK)) dut (
        .core_clk (clock), .core_rst_n (reset_n), .scan_enable (1'b0),
        .frame_flow (frame_flow), .frame_sequence (frame_sequence), .frame_length (frame_length),
        .query_held (query_held), .query_pending (query_pending),
        .slot_available (slot_available), .slot_open (slot_open), .slot_write_valid (slot_write_valid),
        .slot_write_data (slot_write_data), .slot_close (slot_close), .slot_close_good (slot_close_good),
        .write_idle (write_idle), .cut_claim (1'b0), .cut_valid (1'b0), .cut_ready (cut_ready),
        .cut_data (46'd0), .cut_close (1'b0), .cut_close_user (1'b0), .cut_done (1'b0),
        .update_valid (update_valid), .update_expected (update_expected), .update_free_all (update_free_all),
        .update_moved (update_moved),
        .engine_read_request (engine_read_request), .engine_write_request (engine_write_request),
        .engine_flow (engine_flow), .engine_write_expected (engine_write_expected),
        .engine_read_grant (engine_read_request), .engine_read_done (engine_read_done),
        .engine_read_expected (engine_read_expected), .engine_write_grant (engine_write_request),
        .rio_write_valid (rio_write_valid), .rio_write_ready (1'b1), .rio_write_data (rio_write_data),
        .rio_write_hold (rio_write_hold), .rio_write_close (rio_write_close),
        .rio_write_close_last (rio_write_close_last), .rio_write_close_user (rio_write_close_user),
        .ring_write_enable (ring_write_enable), .ring_write_address (ring_write_address),
        .ring_write_data (ring_write_data), .ring_write_mask (ring_write_mask),
        .ring_read_enable (ring_read_enable), .ring_read_address (ring_read_address), .ring_read_data (ring_read_data),
        .busy_query_flow (8'd0), .busy_query_hit (busy_query_hit)
    );

    // ------------------------------------------------------------------------
    // Flow table, ring and RapidIO FIFO models
    // ------------------------------------------------------------------------

    // The table port grants at once and returns EXPECTED a cycle later. A
    // release write takes effect at its grant.
    always @(posedge clock) begin
        engine_read_done <= engine_read_request;
        engine_read_expected <= expected[engine_flow];
        if (reset_n && engine_read_request) begin
            reads[engine_flow] <= reads[engine_flow] + 1;
        end
        if (reset_n && engine_write_request) begin
            expected[engine_flow] <= engine_write_expected;
        end
    end

    // ring read data two edges after the read, as the ring wrapper's
    // macro and output register give it
    always @(posedge clock) begin
        if (ring_write_enable) begin
            ring[ring_write_address] <= ring_write_data;
        end
        if (ring_read_enable) begin
            ring_read_address_q <= ring_read_address;
        end
        ring_read_data <= ring[ring_read_address_q];
    end

    always @(negedge clock) begin
        if (reset_n && rio_write_valid) begin
            pushed.push_back(rio_write_data);
        end
    end

    // ------------------------------------------------------------------------
    // Cycle phases and checks
    // ------------------------------------------------------------------------

    task automatic drive_phase();
        @(posedge clock);
        #0.5;
    endtask

    task automatic idle(int cycles);
        repeat (cycles) drive_phase();
    endtask

    task automatic fail(string check);
        $display("ERROR %s: %s (cycle %0d)", case_name, check, cycle);
        errors++;
    endtask

    // release-pending of a flow, read after the query copies have settled
    task automatic pending_of(logic [7:0] flow, output logic pending);
        drive_phase();
        frame_flow = flow;
        frame_sequence = 16'hFFFF;
        idle(3);
        @(negedge clock);
        pending = query_pending;
    endtask

    task automatic expect_pending(logic [7:0] flow, logic wanted, string check);
        logic pending;
        pending_of(flow, pending);
        if (pending !== wanted) begin
            fail($sformatf("%s: flow 0x%02h reads pending %b, %b expected", check, flow, pending, wanted));
        end
    endtask

    task automatic expect_reads(logic [7:0] flow, int wanted, string check);
        if (reads[flow] != wanted) begin
            fail($sformatf("%s: %0d release reads of flow 0x%02h, %0d expected", check, reads[flow], flow, wanted));
        end
    endtask

    // One frame into the lowest free slot: open, one word a cycle, close.
    // The slot's ring region starts at word 72 times its index.
    task automatic put_slot(logic [7:0] flow, logic [15:0] sequence_number, logic [8:0] length, int slot, logic good);
        int words;
        int waited;
        words = (int'(length) + 3) / 4;
        waited = 0;
        @(negedge clock);
        while (!slot_available) begin
            waited++;
            if (waited > 100) begin
                fail("no slot available");
                return;
            end
            @(negedge clock);
        end
        drive_phase();
        frame_flow = flow;
        frame_sequence = sequence_number;
        frame_length = length;
        slot_open = 1'b1;
        drive_phase();
        slot_open = 1'b0;
        for (int word = 0; word < words; word++) begin
            slot_write_valid = 1'b1;
            slot_write_data = {flow, sequence_number[7:0], 16'(word)};
            @(negedge clock);
            if (word == 0) begin
                first_write_address = ring_write_address;
            end
            drive_phase();
        end
        slot_write_valid = 1'b0;
        slot_close = 1'b1;
        slot_close_good = good;
        drive_phase();
        slot_close = 1'b0;
        slot_close_good = 1'b0;
        if (first_write_address != 11'(slot * SLOT_WORDS)) begin
            fail($sformatf("flow 0x%02h written at ring word %0d, slot %0d at %0d expected", flow,
                first_write_address, slot, slot * SLOT_WORDS));
        end
    endtask

    // a parser change of EXPECTED: the table write, then update_valid
    task automatic parser_update(logic [7:0] flow, logic [15:0] new_expected, logic free_all);
        drive_phase();
        expected[flow] = new_expected;
        frame_flow = flow;
        update_valid = 1'b1;
        update_expected = new_expected;
        update_free_all = free_all;
        update_moved = 1'b1;
        drive_phase();
        update_valid = 1'b0;
        update_free_all = 1'b0;
        update_moved = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $display("period %.3f ns", period_ns);
        foreach (expected[flow]) begin
            expected[flow] = 16'd5;
            reads[flow] = 0;
        end
        idle(3);
        reset_n = 1'b1;
        idle(3);

        // Four flows each hold one frame ahead of EXPECTED 5 in slots 0 to
        // 3. Each compare misses once, after which the flow's check is
        // clear and it is not pending; later slot traffic leaves it so.
        // Slot 2 is sign-off mutant 2's.
        case_name = "miss_clears_check";
        for (int slot = 0; slot < 4; slot++) begin
            put_slot(8'(8'h11 + slot), 16'd10, 9'd8, slot, 1'b1);
            idle(30);
            expect_reads(8'(8'h11 + slot), 1, "one compare for a new slot");
            expect_pending(8'(8'h11 + slot), 1'b0, "pending after a compare miss");
        end
        idle(50);
        for (int slot = 0; slot < 4; slot++) begin
            expect_reads(8'(8'h11 + slot), 1, "compare rerun without a change of EXPECTED");
            expect_pending(8'(8'h11 + slot), 1'b0, "pending after other slots' traffic");
        end

        // A bad close frees its slot (slot 4 is taken again next).
        case_name = "bad_close";
        put_slot(8'h19, 16'd10, 9'd8, 4, 1'b0);
        idle(30);
        expect_reads(8'h19, 0, "compare of a slot closed bad");
        expect_pending(8'h19, 1'b0, "pending after a bad close");

        // A parser change of EXPECTED that keeps a slot marks its check, so
        // one more compare runs and misses; flows 0x12 and 0x13 (slots 1
        // and 2) in turn.
        case_name = "parser_update_marks";
        for (int flow = 8'h12; flow <= 8'h13; flow++) begin
            parser_update(8'(flow), 16'd6, 1'b0);
            idle(30);
            expect_reads(8'(flow), 2, "compare after a parser change of EXPECTED");
            expect_pending(8'(flow), 1'b0, "pending after the marked compare missed");
        end
        expect_reads(8'h11, 1, "compare of an unchanged flow");
        expect_reads(8'h14, 1, "compare of an unchanged flow");

        // A SYNC frees every slot of its flow: slot 2 is the lowest free
        // one afterwards and holds the in-order frame of flow 0x15, which
        // is released and advances EXPECTED to 8.
        case_name = "sync_then_release";
        parser_update(8'h13, 16'd40, 1'b1);
        idle(10);
        expect_pending(8'h13, 1'b0, "pending after SYNC");
        expected[8'h15] = 16'd7;
        pushed.delete();
        put_slot(8'h15, 16'd7, 9'd10, 2, 1'b1);
        idle(60);
        expect_reads(8'h15, 1, "one compare before the release");
        if (expected[8'h15] != 16'd8) begin
            fail($sformatf("release: EXPECTED of flow 0x15 is %0d, 8 expected", expected[8'h15]));
        end
        if (pushed.size() != 3) begin
            fail($sformatf("release: %0d words pushed, 3 expected", pushed.size()));
        end else begin
            for (int word = 0; word < 3; word++) begin
                if (pushed[word][31:0] != {8'h15, 8'd7, 16'(word)} || pushed[word][45] != (word == 2)) begin
                    fail($sformatf("release: word %0d is %h", word, pushed[word]));
                end
            end
            if (pushed[2][35:32] != 4'b0011) begin
                fail($sformatf("release: last keep %b, 0011 expected", pushed[2][35:32]));
            end
        end
        expect_pending(8'h15, 1'b0, "pending after the release");
        put_slot(8'h16, 16'd10, 9'd4, 2, 1'b1);
        idle(30);
        expect_pending(8'h16, 1'b0, "pending after a compare miss in the released slot");
        for (int slot = 0; slot < 4; slot++) begin
            if (slot != 2) begin
                expect_pending(8'(8'h11 + slot), 1'b0, "pending after other slots' traffic");
            end
        end

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        wait (cycle == WATCHDOG_CYCLE);
        $display("ERROR watchdog: no end after %0d cycles", WATCHDOG_CYCLE);
        $display("BENCH FAIL: watchdog");
        $finish;
    end

endmodule
