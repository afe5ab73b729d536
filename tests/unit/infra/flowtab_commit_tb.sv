// ----------------------------------------------------------------------------
// flowtab_commit_tb.sv  Receive-table commits under traffic to other entries
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module flowtab_commit_tb #(
    parameter int PRINT_LIMIT = 5
);

    localparam logic [63:0] SOFTWARE_MASK = 64'hFFFF_0000_0000_0000;
    localparam logic [63:0] ENABLE_MASK   = 64'h0001_0000_0000_0000;
    localparam int          ENABLE_BIT    = 48;
    localparam int          CASES         = 5;
    localparam int          DONE_LIMIT    = 40;

    function automatic real period_from_plusargs();
        real value;
        value = 8.333;
        void'($value$plusargs("period_ns=%f", value));
        return value;
    endfunction

    real          period_ns = period_from_plusargs();
    logic         clock = 1'b0;
    logic         reset_n = 1'b0;
    logic         init_done;
    logic         p0_req = 1'b0;
    logic         p0_write = 1'b0;
    logic [7:0]   p0_flow = '0;
    logic [63:0]  p0_wdata = '0;
    logic [63:0]  p0_wmask = '0;
    logic         p0_grant;
    logic         p0_rvalid;
    logic [63:0]  p0_rdata;
    logic         p1_req = 1'b0;
    logic [7:0]   p1_flow = '0;
    logic         p1_grant;
    logic         p1_rvalid;
    logic [63:0]  p1_rdata;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [7:0]   reg_flow = '0;
    logic [63:0]  reg_wdata = '0;
    logic         reg_done;
    logic [63:0]  reg_rdata;
    logic [7:0]   busy_query_flow;
    logic [255:0] in_flight = '0;
    int           cycle = 0;
    int           errors = 0;
    int           trials = 0;
    int           waited = 0;
    int           case_trials [CASES];
    int           case_errors [CASES];

    always #(period_ns / 2.0) clock = ~clock;
    always @(posedge clock) cycle <= cycle + 1;

    // the receive table as u_rxflow: parser on p0, scheduler reads on p1
    erb_flowtab #(.SOFTWARE_MASK(SOFTWARE_MASK), .ENABLE_MASK(ENABLE_MASK)) dut (
        .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .init_done (init_done),
        .p0_req (p0_req), .p0_write (p0_write), .p0_flow (p0_flow), .p0_wdata (p0_wdata), .p0_wmask (p0_wmask),
        .p0_grant (p0_grant), .p0_rvalid (p0_rvalid), .p0_rdata (p0_rdata), .p0_lock (1'b0), .p0_lock_flow (8'd0),
        .p1_req (p1_req), .p1_write (1'b0), .p1_flow (p1_flow), .p1_wdata (64'd0), .p1_wmask (64'd0),
        .p1_grant (p1_grant), .p1_rvalid (p1_rvalid), .p1_rdata (p1_rdata), .p1_lock (1'b0), .p1_lock_flow (8'd0),
        .reg_req (reg_req), .reg_write (reg_write), .reg_flow (reg_flow), .reg_wdata (reg_wdata),
        .reg_done (reg_done), .reg_rdata (reg_rdata),
        .flow_enable (256'd0), .busy_query_flow (busy_query_flow), .busy_query_hit (in_flight[busy_query_flow])
    );

    // ------------------------------------------------------------------------
    // Cycle phases
    // ------------------------------------------------------------------------

    // Inputs change 0.5 ns after the edge; outputs are sampled 0.5 ns later.
    task automatic drive_phase();
        @(posedge clock);
        #0.5;
    endtask

    task automatic sample_phase();
        #0.5;
    endtask

    // ------------------------------------------------------------------------
    // Unit accesses
    // ------------------------------------------------------------------------

    // whole entries through p0, to set up each trial
    task automatic unit_write(logic [7:0] flow, logic [63:0] data);
        logic granted;
        granted = 1'b0;
        while (!granted) begin
            drive_phase();
            p0_req = 1'b1;
            p0_write = 1'b1;
            p0_flow = flow;
            p0_wdata = data;
            p0_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
            sample_phase();
            granted = p0_grant;
        end
        drive_phase();
        p0_req = 1'b0;
        p0_write = 1'b0;
    endtask

    task automatic unit_read(logic [7:0] flow, output logic [63:0] data);
        logic granted;
        logic returned;
        granted = 1'b0;
        returned = 1'b0;
        while (!granted) begin
            drive_phase();
            p1_req = 1'b1;
            p1_flow = flow;
            sample_phase();
            granted = p1_grant;
        end
        drive_phase();
        p1_req = 1'b0;
        sample_phase();
        returned = p1_rvalid;
        while (!returned) begin
            drive_phase();
            sample_phase();
            returned = p1_rvalid;
        end
        data = p1_rdata;
    endtask

    // ------------------------------------------------------------------------
    // One commit under traffic
    // ------------------------------------------------------------------------

    // Cycle 0 is the commit's first request cycle. The scheduler reads
    // flow other in cycle ack_at, and the parser reads flow third from
    // parse_at for parse_length cycles; -1 leaves a port idle. Neither
    // touches the committed entry, so the outcome must follow from the
    // entry's own state alone (ports and registers, section 7).
    task automatic commit_trial(int case_index, string case_name, logic [7:0] target, logic [63:0] stored_entry,
                                logic [63:0] committed, bit target_in_flight, logic [7:0] other,
                                logic [63:0] other_data, logic [7:0] third, int ack_at, int parse_at,
                                int parse_length);
        logic [63:0] read_back;
        logic [63:0] expected;
        logic        allowed;
        string       cause;
        string       ack_text;
        string       parse_text;
        int          done_at;

        unit_write(target, stored_entry);
        unit_write(other, other_data);
        unit_write(third, (~other_data & ~ENABLE_MASK) | (other_data & ENABLE_MASK));
        in_flight[target] = target_in_flight;

        // ownership rule, block specification, section 7.7
        allowed = !target_in_flight && !stored_entry[ENABLE_BIT] && !committed[ENABLE_BIT];
        expected = (committed & SOFTWARE_MASK) | ((allowed ? committed : stored_entry) & ~SOFTWARE_MASK);

        done_at = -1;
        for (int k = 0; k < DONE_LIMIT && done_at < 0; k++) begin
            drive_phase();
            reg_req = 1'b1;
            reg_write = 1'b1;
            reg_flow = target;
            reg_wdata = committed;
            p1_req = (k == ack_at);
            p1_flow = other;
            p0_req = (parse_at >= 0) && (k >= parse_at) && (k < parse_at + parse_length);
            p0_write = 1'b0;
            p0_flow = third;
            sample_phase();
            if (reg_done) begin
                done_at = k;
            end
        end
        drive_phase();
        reg_req = 1'b0;
        reg_write = 1'b0;
        p0_req = 1'b0;
        p1_req = 1'b0;
        repeat (3) drive_phase();

        unit_read(target, read_back);
        in_flight[target] = 1'b0;
        trials++;
        case_trials[case_index]++;
        if (done_at > 4) begin
            waited++;
        end

        cause = "";
        if (done_at < 0) begin
            cause = $sformatf("commit not done within %0d cycles", DONE_LIMIT);
        end else if ((read_back & SOFTWARE_MASK) !== (committed & SOFTWARE_MASK)) begin
            cause = "software fields 63:48 not written";
        end else if (allowed && (read_back & ~SOFTWARE_MASK) === (stored_entry & ~SOFTWARE_MASK)) begin
            cause = "unit fields 47:0 not written to a disabled flow with nothing in flight";
        end else if (!allowed && (read_back & ~SOFTWARE_MASK) === (committed & ~SOFTWARE_MASK)) begin
            cause = stored_entry[ENABLE_BIT] ? "unit fields 47:0 overwritten, the live sequence rolled back"
                                       : "unit fields 47:0 overwritten against the ownership rule";
        end else if (read_back !== expected) begin
            cause = "entry neither kept nor written by the ownership rule";
        end

        if (cause != "") begin
            errors++;
            case_errors[case_index]++;
            if (case_errors[case_index] <= PRINT_LIMIT) begin
                ack_text = (ack_at < 0) ? "no scheduler read"
                                        : $sformatf("scheduler read of flow %0d in cycle %0d", other, ack_at);
                parse_text = (parse_at < 0) ? "no parser read"
                                            : $sformatf("parser reads of flow %0d in cycles %0d to %0d", third,
                                                        parse_at, parse_at + parse_length - 1);
                $display("ERROR: RXFLOW %0d: read %h after commit of %h to entry %h (%s; %s, %s, done in cycle %0d): %s (time %.1f ns, core cycle %0d)",
                         target, read_back, committed, stored_entry, case_name, ack_text, parse_text, done_at,
                         cause, $realtime, cycle);
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // Cases and sweep
    // ------------------------------------------------------------------------

    // Each case sets the committed flow's ENABLE bits and reorder state, and
    // the ENABLE bit of the two entries that the units read meanwhile. In
    // the first two cases that bit reverses the outcome, so a decision taken
    // from their read data instead of the committed entry's shows in it.
    task automatic run_case(int case_index, string case_name, bit stored_enable, bit committed_enable,
                            bit target_in_flight, bit other_enable);
        logic [63:0] pattern;
        logic [63:0] stored_entry;
        logic [63:0] committed;
        logic [63:0] other_data;
        logic [7:0]  target;
        int          index;

        index = 0;
        for (int ack_at = -1; ack_at <= 4; ack_at++) begin
            for (int parse_at = -1; parse_at <= 5; parse_at++) begin
                for (int parse_length = 1; parse_length <= 3; parse_length++) begin
                    if (parse_at < 0 && parse_length > 1) begin
                        continue;
                    end
                    target = 8'(case_index * 51 + index);
                    pattern = {16'hA5C3 ^ 16'(index), 16'h3C5A + 16'(index * 7), 16'h9E37 ^ 16'(index * 13),
                               16'h7F4A + 16'(case_index)};
                    stored_entry = pattern & ~ENABLE_MASK;
                    stored_entry[ENABLE_BIT] = stored_enable;
                    committed = ~pattern & ~ENABLE_MASK;
                    committed[ENABLE_BIT] = committed_enable;
                    other_data = {pattern[31:0], pattern[63:32]} & ~ENABLE_MASK;
                    other_data[ENABLE_BIT] = other_enable;
                    commit_trial(case_index, case_name, target, stored_entry, committed, target_in_flight,
                                 8'(target + 8'd85), other_data, 8'(target + 8'd170), ack_at, parse_at,
                                 parse_length);
                    index++;
                end
            end
        end
    endtask

    initial begin
        for (int c = 0; c < CASES; c++) begin
            case_trials[c] = 0;
            case_errors[c] = 0;
        end

        #20;
        reset_n = 1'b1;
        while (!init_done) begin
            drive_phase();
        end

        run_case(0, "disabled idle flow, disabled commit", 1'b0, 1'b0, 1'b0, 1'b1);
        run_case(1, "enabled flow, disabling commit", 1'b1, 1'b0, 1'b0, 1'b0);
        run_case(2, "disabled flow with a frame in flight", 1'b0, 1'b0, 1'b1, 1'b0);
        run_case(3, "disabled idle flow, enabling commit", 1'b0, 1'b1, 1'b0, 1'b0);
        run_case(4, "enabled flow, enabled commit", 1'b1, 1'b1, 1'b0, 1'b0);

        for (int c = 0; c < CASES; c++) begin
            $display("case %0d: %0d trials, %0d errors", c, case_trials[c], case_errors[c]);
        end
        $display("FIGURE commit_trials %0d", trials);
        $display("FIGURE commits_waited %0d", waited);
        $display("period %.3f ns", period_ns);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    always @(posedge clock) begin
        if (cycle > 100000) begin
            $display("BENCH FAIL watchdog at core cycle %0d", cycle);
            $finish;
        end
    end

endmodule
