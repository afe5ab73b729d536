// ----------------------------------------------------------------------------
// ackq_tb.sv  Acknowledgment scheduler against its specified behaviour
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module ackq_tb;

    localparam logic [2:0] REQUEST_ACK     = 3'd0;
    localparam logic [2:0] REQUEST_ACK_NOW = 3'd1;
    localparam logic [2:0] REQUEST_NAK     = 3'd2;
    localparam logic [2:0] REQUEST_REPLY   = 3'd3;
    localparam logic [2:0] REQUEST_RESYNC  = 3'd4;

    localparam logic [2:0] FRAME_ACK    = 3'd1;
    localparam logic [2:0] FRAME_NAK    = 3'd2;
    localparam logic [2:0] FRAME_REPLY  = 3'd5;
    localparam logic [2:0] FRAME_RESYNC = 3'd6;

    localparam int ENTRIES        = 16;
    localparam int WATCHDOG_CYCLE = 20000;

    function automatic real period_from_plusargs();
        real value;
        value = 8.333;
        void'($value$plusargs("period_ns=%f", value));
        return value;
    endfunction

    typedef struct {
        logic [2:0]  kind;
        logic [7:0]  flow;
        logic [15:0] sequence_number;
        int          cycle;
    } frame_t;

    real         period_ns = period_from_plusargs();
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic [7:0]  threshold = 8'd8;
    logic [15:0] holdoff = 16'hFFFF;
    logic        tick = 1'b0;
    logic        request_valid = 1'b0;
    logic [2:0]  request_kind = REQUEST_ACK;
    logic [7:0]  request_flow = 8'd0;
    logic [15:0] request_sequence = 16'd0;
    logic        table_req;
    logic [7:0]  table_flow;
    logic        table_grant;
    logic        table_rvalid = 1'b0;
    logic [17:0] table_rdata = 18'd0;
    logic        ctl_valid;
    logic        ctl_ready = 1'b1;
    logic [2:0]  ctl_type;
    logic [7:0]  ctl_flow;
    logic [15:0] ctl_seq;
    logic        tick_every_cycle = 1'b0;
    bit          unsynced [256];
    int          cycle = 0;
    int          errors = 0;
    string       case_name = "reset";
    frame_t      frames [$];

    always #(period_ns / 2.0) clock = ~clock;
    always @(posedge clock) cycle <= cycle + 1;

    erb_ackq dut (
        .core_clk (clock), .core_rst_n (reset_n), .scan_enable (1'b0),
        .cfg_ack_threshold (threshold), .cfg_ack_holdoff (holdoff), .tick (tick),
        .request_valid (request_valid), .request_kind (request_kind), .request_flow (request_flow),
        .request_sequence (request_sequence),
        .table_req (table_req), .table_flow (table_flow), .table_grant (table_grant),
        .table_rvalid (table_rvalid), .table_rdata (table_rdata),
        .ctl_valid (ctl_valid), .ctl_ready (ctl_ready), .ctl_type (ctl_type), .ctl_flow (ctl_flow), .ctl_seq (ctl_seq)
    );

    // ------------------------------------------------------------------------
    // Receive table port p1 and the control frame sink
    // ------------------------------------------------------------------------

    // EXPECTED of each flow, so that an ACK's sequence names its flow
    function automatic logic [15:0] expected_of(logic [7:0] flow);
        return 16'h1000 + 16'(flow) * 16'h0011;
    endfunction

    // p1 grants at once and returns the entry in the next cycle: SYNCED
    // (bit 17) is 1 unless the case marks the flow unsynchronized
    assign table_grant = table_req;

    always @(posedge clock) begin
        table_rvalid <= table_req & table_grant;
        table_rdata <= {~unsynced[table_flow], 1'b0, expected_of(table_flow)};
    end

    always @(posedge clock) begin
        if (tick_every_cycle) begin
            tick <= ~tick;
        end else begin
            tick <= 1'b0;
        end
    end

    // Frames are taken in the middle of the cycle, where every input has
    // settled since the drive phase.
    always @(negedge clock) begin
        if (reset_n && ctl_valid && ctl_ready) begin
            frames.push_back('{kind: ctl_type, flow: ctl_flow, sequence_number: ctl_seq, cycle: cycle});
        end
    end

    // ------------------------------------------------------------------------
    // Cycle phases and checks
    // ------------------------------------------------------------------------

    // inputs change 0.5 ns after the edge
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

    function automatic string kind_name(logic [2:0] kind);
        case (kind)
            FRAME_ACK: return "ACK";
            FRAME_NAK: return "NAK";
            FRAME_REPLY: return "REPLY";
            FRAME_RESYNC: return "RESYNC";
            default: return $sformatf("type %0d", kind);
        endcase
    endfunction

    function automatic int count(logic [2:0] kind, logic [7:0] flow);
        int found;
        found = 0;
        foreach (frames[i]) begin
            if (frames[i].kind == kind && frames[i].flow == flow) begin
                found++;
            end
        end
        return found;
    endfunction

    // index of the first frame of a kind and flow, -1 if none
    function automatic int first(logic [2:0] kind, logic [7:0] flow);
        foreach (frames[i]) begin
            if (frames[i].kind == kind && frames[i].flow == flow) begin
                return i;
            end
        end
        return -1;
    endfunction

    // exactly one frame of the kind and flow, with its sequence
    task automatic expect_once(logic [2:0] kind, logic [7:0] flow, logic [15:0] sequence_number, string check);
        int index;
        index = first(kind, flow);
        if (count(kind, flow) != 1) begin
            fail($sformatf("%s: %0d %s frames for flow 0x%02h, 1 expected", check, count(kind, flow), kind_name(kind), flow));
        end else if (frames[index].sequence_number != sequence_number) begin
            fail($sformatf("%s: %s for flow 0x%02h carries 0x%04h, 0x%04h expected", check, kind_name(kind), flow,
                frames[index].sequence_number, sequence_number));
        end
    endtask

    task automatic expect_none(logic [2:0] kind, logic [7:0] flow, string check);
        if (count(kind, flow) != 0) begin
            fail($sformatf("%s: %0d %s frames for flow 0x%02h, none expected", check, count(kind, flow), kind_name(kind), flow));
        end
    endtask

    task automatic expect_no_frames(string check);
        if (frames.size() != 0) begin
            fail($sformatf("%s: %0d frames, the first %s for flow 0x%02h", check, frames.size(),
                kind_name(frames[0].kind), frames[0].flow));
        end
    endtask

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------

    // The queue takes a request in its one valid cycle; the flow field then
    // returns to idle_flow, which the queue must ignore while valid is low.
    task automatic request(logic [2:0] kind, logic [7:0] flow, logic [15:0] sequence_number, logic [7:0] idle_flow);
        drive_phase();
        request_valid = 1'b1;
        request_kind = kind;
        request_flow = flow;
        request_sequence = sequence_number;
        drive_phase();
        request_valid = 1'b0;
        request_kind = REQUEST_ACK;
        request_flow = idle_flow;
        request_sequence = 16'd0;
    endtask

    task automatic start_case(string name, logic [7:0] new_threshold, logic [15:0] new_holdoff);
        case_name = name;
        drive_phase();
        reset_n = 1'b0;
        request_valid = 1'b0;
        request_flow = 8'd0;
        ctl_ready = 1'b1;
        tick_every_cycle = 1'b0;
        threshold = new_threshold;
        holdoff = new_holdoff;
        unsynced = '{default: 1'b0};
        idle(3);
        reset_n = 1'b1;
        idle(3);
        frames.delete();
    endtask

    // ------------------------------------------------------------------------
    // Cases
    // ------------------------------------------------------------------------

    // Each kind alone: an ACK waits for THRESHOLD or the holdoff, ACK now,
    // NAK, REPLY and RESYNC are due at once, an ACK carries EXPECTED - 1.
    task automatic case_kinds();
        start_case("kinds", 8'd2, 16'hFFFF);
        request(REQUEST_ACK, 8'h20, 16'd0, 8'h20);
        idle(60);
        expect_none(FRAME_ACK, 8'h20, "ACK below THRESHOLD");
        request(REQUEST_ACK, 8'h20, 16'd0, 8'h20);
        request(REQUEST_ACK_NOW, 8'h21, 16'd0, 8'h21);
        request(REQUEST_NAK, 8'h22, 16'h1234, 8'h22);
        request(REQUEST_REPLY, 8'h23, 16'h0055, 8'h23);
        request(REQUEST_RESYNC, 8'h24, 16'h7777, 8'h24);
        idle(80);
        expect_once(FRAME_ACK, 8'h20, expected_of(8'h20) - 16'd1, "ACK at THRESHOLD");
        expect_once(FRAME_ACK, 8'h21, expected_of(8'h21) - 16'd1, "ACK now");
        expect_once(FRAME_NAK, 8'h22, 16'h1234, "NAK");
        expect_once(FRAME_REPLY, 8'h23, 16'h0055, "REPLY");
        expect_once(FRAME_RESYNC, 8'h24, 16'h0000, "RESYNC");
        if (frames.size() != 5) begin
            fail($sformatf("kinds: %0d frames, 5 expected", frames.size()));
        end

        // holdoff of 40 ticks at one tick every second cycle
        start_case("holdoff", 8'd8, 16'd40);
        tick_every_cycle = 1'b1;
        request(REQUEST_ACK, 8'h25, 16'd0, 8'h25);
        idle(60);
        expect_none(FRAME_ACK, 8'h25, "ACK before the holdoff ends");
        idle(60);
        expect_once(FRAME_ACK, 8'h25, expected_of(8'h25) - 16'd1, "ACK at the end of the holdoff");
    endtask

    // Entry 1 owes a REPLY and a NAK while the sink is stopped, and a
    // further request merges into it. REPLY goes first and the NAK still
    // follows (sign-off mutant 29).
    task automatic case_reply_then_nak();
        start_case("reply_then_nak", 8'd8, 16'hFFFF);
        ctl_ready = 1'b0;
        request(REQUEST_NAK, 8'h30, 16'h0100, 8'h30);
        request(REQUEST_ACK, 8'h31, 16'd0, 8'h31);
        request(REQUEST_REPLY, 8'h31, 16'h0200, 8'h31);
        request(REQUEST_NAK, 8'h31, 16'h0300, 8'h31);
        request(REQUEST_ACK, 8'h31, 16'd0, 8'h31);
        idle(10);
        expect_no_frames("frame taken while the sink was stopped");
        drive_phase();
        ctl_ready = 1'b1;
        idle(80);
        expect_once(FRAME_NAK, 8'h30, 16'h0100, "NAK of entry 0");
        expect_once(FRAME_REPLY, 8'h31, 16'h0200, "REPLY of entry 1");
        expect_once(FRAME_NAK, 8'h31, 16'h0300, "NAK owed beside a REPLY");
        expect_none(FRAME_ACK, 8'h31, "ACK of entry 1 below THRESHOLD");
        if (first(FRAME_NAK, 8'h31) >= 0 && first(FRAME_NAK, 8'h31) < first(FRAME_REPLY, 8'h31)) begin
            fail("NAK owed beside a REPLY: NAK sent before the REPLY");
        end
    endtask

    // Eleven flows owe ACKs below THRESHOLD, so a RESYNC lands on entry 11
    // and is sent once (sign-off mutant 3).
    task automatic case_resync_entry_11();
        start_case("resync_entry_11", 8'd8, 16'hFFFF);
        for (int flow = 8'h40; flow < 8'h4B; flow++) begin
            request(REQUEST_ACK, 8'(flow), 16'd0, 8'(flow));
        end
        request(REQUEST_RESYNC, 8'h4B, 16'd0, 8'h4B);
        idle(150);
        expect_once(FRAME_RESYNC, 8'h4B, 16'h0000, "one RESYNC per request");
        for (int flow = 8'h40; flow < 8'h4B; flow++) begin
            expect_none(FRAME_ACK, 8'(flow), "ACK below THRESHOLD");
        end
    endtask

    // Entry 5 counts two ACKs, sends a REPLY, then counts two more: the
    // fourth reaches THRESHOLD 4, since a REPLY leaves the count alone
    // (sign-off mutant 105).
    task automatic case_reply_keeps_count();
        int reply_at;
        start_case("reply_keeps_count", 8'd4, 16'hFFFF);
        for (int flow = 8'h50; flow < 8'h55; flow++) begin
            request(REQUEST_ACK, 8'(flow), 16'd0, 8'(flow));
        end
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        request(REQUEST_REPLY, 8'h55, 16'h0777, 8'h55);
        idle(40);
        expect_once(FRAME_REPLY, 8'h55, 16'h0777, "REPLY of entry 5");
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        idle(40);
        expect_none(FRAME_ACK, 8'h55, "ACK below THRESHOLD after a REPLY");
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        idle(40);
        expect_once(FRAME_ACK, 8'h55, expected_of(8'h55) - 16'd1, "ACK at THRESHOLD counted across a REPLY");

        // the ACK sent restarts the count
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        request(REQUEST_ACK, 8'h55, 16'd0, 8'h55);
        idle(40);
        if (count(FRAME_ACK, 8'h55) != 1) begin
            fail($sformatf("count restarted by the ACK sent: %0d ACK frames for flow 0x55, 1 expected", count(FRAME_ACK, 8'h55)));
        end
        for (int flow = 8'h50; flow < 8'h55; flow++) begin
            expect_none(FRAME_ACK, 8'(flow), "ACK below THRESHOLD");
        end
    endtask

    // Sixteen flows owe ACKs below THRESHOLD and no tick runs, so no ACK
    // expires. The queue's flow field is read only with valid, so an idle
    // field naming an unqueued flow changes nothing. An ACK dropped for an
    // unqueued flow makes every queued ACK due (sign-off mutant 90).
    task automatic case_full_queue();
        start_case("full_queue", 8'd8, 16'd100);
        for (int flow = 8'h60; flow < 8'h70; flow++) begin
            request(REQUEST_ACK, 8'(flow), 16'd0, 8'(flow));
        end
        drive_phase();
        request_flow = 8'h80;
        idle(60);
        expect_no_frames("full queue idle with an unqueued flow on the idle request field");
        frames.delete();
        request_flow = 8'h60;
        idle(20);
        request(REQUEST_ACK, 8'h81, 16'd0, 8'h60);
        idle(300);
        for (int flow = 8'h60; flow < 8'h70; flow++) begin
            expect_once(FRAME_ACK, 8'(flow), expected_of(8'(flow)) - 16'd1, "queued ACK made due by an ACK dropped on a full queue");
        end
        expect_none(FRAME_ACK, 8'h81, "ACK dropped on a full queue");

        // Refill, then a NAK for an unqueued flow. It makes every queued
        // ACK due, takes over entry 0, whose ACK is dropped, and is sent
        // (receive side specification, section 6).
        frames.delete();
        for (int flow = 8'h60; flow < 8'h70; flow++) begin
            request(REQUEST_ACK, 8'(flow), 16'd0, 8'(flow));
        end
        idle(20);
        expect_no_frames("ACKs below THRESHOLD with no tick");
        request(REQUEST_NAK, 8'h82, 16'h0999, 8'h61);
        idle(300);
        expect_once(FRAME_NAK, 8'h82, 16'h0999, "NAK that takes over an entry owing only an ACK");
        expect_none(FRAME_ACK, 8'h60, "ACK of the entry taken over by a NAK");
        for (int flow = 8'h61; flow < 8'h70; flow++) begin
            expect_once(FRAME_ACK, 8'(flow), expected_of(8'(flow)) - 16'd1, "queued ACK made due by a NAK on a full queue");
        end
    endtask

    // The sink is stopped, as while eth_tx takes nothing. The sender holds
    // the NAK of flow 0x90. Entry 0 owes a NAK, entry 1 an ACK that is due
    // and is the sender's next pick (the round robin restarts at entry 1),
    // entries 2 to 15 NAKs. A REPLY for an unqueued flow finds no entry it
    // may take over and is dropped in its cycle; so is a RESYNC.
    task automatic case_full_queue_stopped();
        start_case("full_queue_stopped", 8'd8, 16'hFFFF);
        ctl_ready = 1'b0;
        request(REQUEST_NAK, 8'h90, 16'h0190, 8'h90);
        idle(4);
        request(REQUEST_NAK, 8'h91, 16'h0191, 8'h91);
        request(REQUEST_ACK_NOW, 8'hA0, 16'd0, 8'hA0);
        for (int flow = 8'h92; flow < 8'hA0; flow++) begin
            request(REQUEST_NAK, 8'(flow), 16'(flow) + 16'h0100, 8'(flow));
        end
        idle(4);
        request(REQUEST_REPLY, 8'hB0, 16'h0BB0, 8'hB0);
        request(REQUEST_RESYNC, 8'hB1, 16'd0, 8'hB1);
        idle(10);
        expect_no_frames("frame taken while the sink was stopped");
        drive_phase();
        ctl_ready = 1'b1;
        idle(200);
        for (int flow = 8'h90; flow < 8'hA0; flow++) begin
            expect_once(FRAME_NAK, 8'(flow), 16'(flow) + 16'h0100, "NAK queued before the queue was full");
        end
        expect_once(FRAME_ACK, 8'hA0, expected_of(8'hA0) - 16'd1, "ACK of the sender's pick, which no request takes over");
        expect_none(FRAME_REPLY, 8'hB0, "REPLY dropped on a full queue with no entry owing only an ACK but the pick");
        expect_none(FRAME_RESYNC, 8'hB1, "RESYNC dropped on a full queue with no entry owing only an ACK but the pick");
        if (frames.size() != 17) begin
            fail($sformatf("full queue with the sink stopped: %0d frames, 17 expected", frames.size()));
        end

        // Entries 0 to 13 owe NAKs, 14 and 15 ACKs that are not due. The
        // sender holds the NAK of flow 0xC0 and its next pick is entry 1's
        // NAK. A RESYNC for an unqueued flow makes both ACKs due and takes
        // over entry 14. A REPLY then finds entry 15 owing only an ACK and
        // takes it over.
        start_case("full_queue_takeover", 8'd8, 16'hFFFF);
        ctl_ready = 1'b0;
        request(REQUEST_NAK, 8'hC0, 16'h01C0, 8'hC0);
        idle(4);
        for (int flow = 8'hC1; flow < 8'hCF; flow++) begin
            request(REQUEST_NAK, 8'(flow), 16'(flow) + 16'h0100, 8'(flow));
        end
        request(REQUEST_ACK, 8'hD0, 16'd0, 8'hD0);
        request(REQUEST_ACK, 8'hD1, 16'd0, 8'hD1);
        idle(4);
        request(REQUEST_RESYNC, 8'hD2, 16'd0, 8'hD2);
        request(REQUEST_REPLY, 8'hD3, 16'h0DD3, 8'hD3);
        idle(10);
        expect_no_frames("frame taken while the sink was stopped");
        drive_phase();
        ctl_ready = 1'b1;
        idle(200);
        for (int flow = 8'hC0; flow < 8'hCF; flow++) begin
            expect_once(FRAME_NAK, 8'(flow), 16'(flow) + 16'h0100, "NAK queued before the queue was full");
        end
        expect_once(FRAME_RESYNC, 8'hD2, 16'h0000, "RESYNC that takes over an entry owing only an ACK");
        expect_once(FRAME_REPLY, 8'hD3, 16'h0DD3, "REPLY that takes over an entry owing only an ACK");
        expect_none(FRAME_ACK, 8'hD0, "ACK of the entry taken over by a RESYNC");
        expect_none(FRAME_ACK, 8'hD1, "ACK of the entry taken over by a REPLY");
        if (frames.size() != 17) begin
            fail($sformatf("take-over with the sink stopped: %0d frames, 17 expected", frames.size()));
        end
    endtask

    // The sender's pick at each entry p from 1 to 15, with the sink stopped.
    // Entries below p - 1 owe an ACK and a NAK, entry p - 1 a NAK (the
    // sender took the entry's first NAK, so the round robin restarts at p),
    // entry p an ACK that is due, the entries above p NAKs. Entry p is the
    // only one that owes only an ACK, and it is the pick, so a NAK for an
    // unqueued flow is dropped and the ACK is sent (sign-off mutant 3 of
    // release 2.5, the pick of entry 9 not kept). Entry 0 cannot be the
    // pick in this set-up: the round robin would have to restart at 0.
    task automatic case_pick_sweep();
        for (int p = 1; p < ENTRIES; p++) begin
            start_case($sformatf("pick_sweep_%0d", p), 8'd8, 16'hFFFF);
            ctl_ready = 1'b0;
            for (int e = 0; e < p - 1; e++) begin
                request(REQUEST_ACK, 8'(8'h10 + e), 16'd0, 8'(8'h10 + e));
            end
            request(REQUEST_NAK, 8'h3F, 16'h013F, 8'h3F);
            idle(4);
            for (int e = 0; e < p - 1; e++) begin
                request(REQUEST_NAK, 8'(8'h10 + e), 16'(16'h0110 + e), 8'(8'h10 + e));
            end
            request(REQUEST_NAK, 8'h40, 16'h0140, 8'h40);
            request(REQUEST_ACK_NOW, 8'h41, 16'd0, 8'h41);
            for (int e = p + 1; e < ENTRIES; e++) begin
                request(REQUEST_NAK, 8'(8'h50 + e), 16'(16'h0150 + e), 8'(8'h50 + e));
            end
            idle(4);
            request(REQUEST_NAK, 8'h60, 16'h0160, 8'h60);
            idle(10);
            expect_no_frames("frame taken while the sink was stopped");
            drive_phase();
            ctl_ready = 1'b1;
            idle(200);
            expect_once(FRAME_ACK, 8'h41, expected_of(8'h41) - 16'd1, $sformatf("ACK of the sender's pick at entry %0d kept", p));
            expect_none(FRAME_NAK, 8'h60, $sformatf("NAK dropped with only the pick at entry %0d owing only an ACK", p));
            if (frames.size() != 17 + (p - 1)) begin
                fail($sformatf("pick at entry %0d: %0d frames, %0d expected", p, frames.size(), 17 + (p - 1)));
            end
        end
    endtask

    // An ACK owed by a flow that reads SYNCED = 0 when the ACK is built is
    // dropped, since its EXPECTED is not valid (a commit wrote it); the
    // queue then goes on with the next entry. Once the flow reads SYNCED =
    // 1 again its next ACK leaves (ports and registers, section 6.5).
    task automatic case_unsynced_ack();
        start_case("unsynced_ack", 8'd8, 16'hFFFF);
        unsynced[8'h70] = 1'b1;
        request(REQUEST_ACK_NOW, 8'h70, 16'd0, 8'h70);
        request(REQUEST_ACK_NOW, 8'h71, 16'd0, 8'h71);
        request(REQUEST_NAK, 8'h70, 16'h0170, 8'h70);
        idle(80);
        expect_none(FRAME_ACK, 8'h70, "ACK of an unsynchronized flow dropped");
        expect_once(FRAME_NAK, 8'h70, 16'h0170, "NAK of an unsynchronized flow sent");
        expect_once(FRAME_ACK, 8'h71, expected_of(8'h71) - 16'd1, "ACK of the next entry after a drop");
        drive_phase();
        unsynced[8'h70] = 1'b0;
        request(REQUEST_ACK_NOW, 8'h70, 16'd0, 8'h70);
        idle(40);
        expect_once(FRAME_ACK, 8'h70, expected_of(8'h70) - 16'd1, "ACK once the flow reads SYNCED = 1");
        if (frames.size() != 3) begin
            fail($sformatf("unsynced_ack: %0d frames, 3 expected", frames.size()));
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        $display("period %.3f ns", period_ns);
        case_kinds();
        case_reply_then_nak();
        case_resync_entry_11();
        case_reply_keeps_count();
        case_full_queue();
        case_full_queue_stopped();
        case_pick_sweep();
        case_unsynced_ack();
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
