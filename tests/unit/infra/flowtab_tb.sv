// ----------------------------------------------------------------------------
// flowtab_tb.sv  Smoke bench for erb_flowtab arbitration and commits
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module flowtab_tb;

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
    logic         p1_write = 1'b0;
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
    logic [255:0] flow_enable = '0;
    int           errors = 0;
    int           cycle = 0;

    always #4.1665 clock = ~clock;
    always @(posedge clock) cycle <= cycle + 1;

    erb_flowtab #(.SOFTWARE_MASK(64'h0000_FFFF_FFFF_FFFF), .ENABLE_MASK(64'd0)) dut (
        .clock (clock), .reset_n (reset_n), .scan_enable (1'b0), .init_done (init_done),
        .p0_req (p0_req), .p0_write (p0_write), .p0_flow (p0_flow), .p0_wdata (p0_wdata), .p0_wmask (p0_wmask),
        .p0_grant (p0_grant), .p0_rvalid (p0_rvalid), .p0_rdata (p0_rdata), .p0_lock (1'b0), .p0_lock_flow (8'd0),
        .p1_req (p1_req), .p1_write (p1_write), .p1_flow (p1_flow), .p1_wdata (64'd0), .p1_wmask (64'd0),
        .p1_grant (p1_grant), .p1_rvalid (p1_rvalid), .p1_rdata (p1_rdata), .p1_lock (1'b0), .p1_lock_flow (8'd0),
        .reg_req (reg_req), .reg_write (reg_write), .reg_flow (reg_flow), .reg_wdata (reg_wdata),
        .reg_done (reg_done), .reg_rdata (reg_rdata),
        .flow_enable (flow_enable), .busy_query_flow (busy_query_flow), .busy_query_hit (1'b0)
    );

    task automatic check(string what, logic [63:0] seen, logic [63:0] expected);
        if (seen !== expected) begin
            $display("ERROR %s: %h, expected %h", what, seen, expected);
            errors++;
        end
    endtask

    task automatic unit_read(int port, logic [7:0] flow, output logic [63:0] data);
        @(posedge clock);
        #0.5;
        if (port == 0) begin
            p0_req = 1'b1;
            p0_write = 1'b0;
            p0_flow = flow;
            do @(posedge clock); while (!p0_grant);
            #0.5;
            p0_req = 1'b0;
            do @(posedge clock); while (!p0_rvalid);
            data = p0_rdata;
        end else begin
            p1_req = 1'b1;
            p1_flow = flow;
            do @(posedge clock); while (!p1_grant);
            #0.5;
            p1_req = 1'b0;
            do @(posedge clock); while (!p1_rvalid);
            data = p1_rdata;
        end
    endtask

    initial begin
        logic [63:0] data;
        int          start;
        int          grant_cycle;
        int          done_cycle;

        #20;
        reset_n = 1'b1;

        // grants wait for the clear
        @(posedge clock);
        #0.5;
        p0_req = 1'b1;
        p0_flow = 8'd200;
        start = cycle;
        do @(posedge clock); while (!p0_grant);
        #0.5;
        p0_req = 1'b0;
        if (!init_done) begin
            $display("ERROR grant before init_done");
            errors++;
        end
        $display("FIGURE clear_cycles %0d", cycle - start);
        do @(posedge clock); while (!p0_rvalid);
        check("cleared entry", p0_rdata, 64'd0);

        // p0 writes, p1 reads the same entry in the next cycle
        @(posedge clock);
        #0.5;
        p0_req = 1'b1;
        p0_write = 1'b1;
        p0_flow = 8'd17;
        p0_wdata = 64'hAAAA_BBBB_CCCC_DDDD;
        p0_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
        p1_req = 1'b1;
        p1_flow = 8'd17;
        @(posedge clock);
        if (!p0_grant || p1_grant) begin
            $display("ERROR priority");
            errors++;
        end
        #0.5;
        p0_req = 1'b0;
        p0_write = 1'b0;
        @(posedge clock);
        if (!p1_grant) begin
            $display("ERROR p1 not granted");
            errors++;
        end
        #0.5;
        p1_req = 1'b0;
        @(posedge clock);
        @(posedge clock);
        if (!p1_rvalid) begin
            $display("ERROR p1 read latency");
            errors++;
        end
        check("read after write", p1_rdata, 64'hAAAA_BBBB_CCCC_DDDD);

        // masked unit write
        @(posedge clock);
        #0.5;
        p0_req = 1'b1;
        p0_write = 1'b1;
        p0_wdata = 64'h1111_0000_0000_0000;
        p0_wmask = 64'hFFFF_0000_0000_0000;
        do @(posedge clock); while (!p0_grant);
        #0.5;
        p0_req = 1'b0;
        p0_write = 1'b0;
        unit_read(0, 8'd17, data);
        check("masked write", data, 64'h1111_BBBB_CCCC_DDDD);

        // commit of an enabled flow keeps the unit field; p0 on the entry waits
        flow_enable[17] = 1'b1;
        @(posedge clock);
        #0.5;
        reg_req = 1'b1;
        reg_write = 1'b1;
        reg_flow = 8'd17;
        reg_wdata = 64'h9999_1234_5678_9ABC;
        @(posedge clock);
        #0.5;
        p0_req = 1'b1;
        p0_flow = 8'd17;
        p1_req = 1'b1;
        p1_flow = 8'd18;
        grant_cycle = -1;
        done_cycle = -1;
        for (int k = 0; k < 12; k++) begin
            @(posedge clock);
            if (p0_grant && grant_cycle < 0) grant_cycle = cycle;
            if (reg_done && done_cycle < 0) done_cycle = cycle;
            if (p1_grant) begin
                #0.5;
                p1_req = 1'b0;
            end
            if (reg_done) begin
                #0.5;
                reg_req = 1'b0;
            end
        end
        p0_req = 1'b0;
        if (grant_cycle < done_cycle) begin
            $display("ERROR unit granted inside a commit of its entry (%0d, %0d)", grant_cycle, done_cycle);
            errors++;
        end
        unit_read(1, 8'd17, data);
        check("commit with flow enabled", data, 64'h1111_1234_5678_9ABC);

        // commit of a disabled flow writes every field
        flow_enable[17] = 1'b0;
        @(posedge clock);
        #0.5;
        reg_req = 1'b1;
        do @(posedge clock); while (!reg_done);
        #0.5;
        reg_req = 1'b0;
        unit_read(1, 8'd17, data);
        check("commit with flow disabled", data, 64'h9999_1234_5678_9ABC);

        // register read
        @(posedge clock);
        #0.5;
        reg_req = 1'b1;
        reg_write = 1'b0;
        do @(posedge clock); while (!reg_done);
        check("register read", reg_rdata, 64'h9999_1234_5678_9ABC);
        #0.5;
        reg_req = 1'b0;

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #100000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
