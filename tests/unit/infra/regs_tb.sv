// ----------------------------------------------------------------------------
// regs_tb.sv  Smoke bench for erb_regs with both flow tables
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module regs_tb;

    logic         core_clk = 1'b0;
    logic         fab_clk = 1'b0;
    logic         rst_n = 1'b0;

    logic         ahb_hsel = 1'b0;
    logic [12:0]  ahb_haddr = '0;
    logic [1:0]   ahb_htrans = 2'b00;
    logic         ahb_hwrite = 1'b0;
    logic [2:0]   ahb_hsize = 3'b010;
    logic [31:0]  ahb_hwdata = '0;
    logic         ahb_hreadyout;
    logic [31:0]  ahb_hrdata;
    logic         ahb_hresp;
    logic         irq;

    logic         cfg_tx_enable;
    logic         cfg_rx_enable;
    logic [15:0]  cfg_ethertype;
    logic [47:0]  cfg_src_mac;
    logic [7:0]   cfg_ack_threshold;
    logic [15:0]  cfg_ack_holdoff;
    logic [15:0]  cfg_prescale;
    logic [7:0]   cfg_timeout;
    logic [3:0]   cfg_try_limit;
    logic [3:0]   cfg_sync_retry;
    logic [255:0] cfg_tx_flow_enable;

    logic [17:0]  stat_event = '0;
    logic [15:0]  stat_skip_count = '0;
    logic [6:0]   irq_event = '0;
    logic         tx_init_done;
    logic         rx_init_done;
    logic         table_write;
    logic [7:0]   table_flow;
    logic [63:0]  table_wdata;
    logic         tx_table_req;
    logic         tx_table_done;
    logic [63:0]  tx_table_rdata;
    logic         rx_table_req;
    logic         rx_table_done;
    logic [63:0]  rx_table_rdata;

    // unit port stubs (core_clk)
    logic         p0_req = 1'b0;
    logic         p0_write = 1'b0;
    logic [7:0]   p0_flow = '0;
    logic [63:0]  p0_wdata = '0;
    logic [63:0]  p0_wmask = '0;
    logic         p0_grant;
    logic         p0_rvalid;
    logic [63:0]  p0_rdata;
    logic         p0_lock = 1'b0;
    logic [7:0]   p0_lock_flow = '0;
    logic         p1_req = 1'b0;
    logic [7:0]   p1_flow = '0;
    logic         p1_grant;
    logic         p1_rvalid;
    logic [63:0]  p1_rdata;
    logic [7:0]   tx_busy_flow;
    logic [7:0]   rx_busy_flow;
    logic         rx_p0_rvalid;
    logic [63:0]  rx_p0_rdata;
    logic         rx_p0_grant;
    logic         rx_p1_grant;
    logic         rx_p1_rvalid;
    logic [63:0]  rx_p1_rdata;

    int errors = 0;

    // core 8.333 ns, fab 1:2 with aligned rising edges
    initial begin
        forever begin
            #4.1665;
            core_clk = ~core_clk;
            if (core_clk) begin
                fab_clk = ~fab_clk;
            end
        end
    end

    logic core_rst_n;
    logic fab_rst_n;

    erb_rst_sync u_rst_core (.clock(core_clk), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(core_rst_n));
    erb_rst_sync u_rst_fab (.clock(fab_clk), .reset_in_n(rst_n), .test_mode(1'b0), .reset_out_n(fab_rst_n));

    erb_regs dut (
        .fab_clock          (fab_clk),
        .fab_reset_n        (fab_rst_n),
        .core_clock         (core_clk),
        .core_reset_n       (core_rst_n),
        .scan_enable        (1'b0),
        .ahb_hsel           (ahb_hsel),
        .ahb_haddr          (ahb_haddr),
        .ahb_htrans         (ahb_htrans),
        .ahb_hwrite         (ahb_hwrite),
        .ahb_hsize          (ahb_hsize),
        .ahb_hwdata         (ahb_hwdata),
        .ahb_hready         (ahb_hreadyout),
        .ahb_hreadyout      (ahb_hreadyout),
        .ahb_hrdata         (ahb_hrdata),
        .ahb_hresp          (ahb_hresp),
        .irq                (irq),
        .cfg_tx_enable      (cfg_tx_enable),
        .cfg_rx_enable      (cfg_rx_enable),
        .cfg_ethertype      (cfg_ethertype),
        .cfg_src_mac        (cfg_src_mac),
        .cfg_ack_threshold  (cfg_ack_threshold),
        .cfg_ack_holdoff    (cfg_ack_holdoff),
        .cfg_prescale       (cfg_prescale),
        .cfg_timeout        (cfg_timeout),
        .cfg_try_limit      (cfg_try_limit),
        .cfg_sync_retry     (cfg_sync_retry),
        .cfg_tx_flow_enable (cfg_tx_flow_enable),
        .stat_event         (stat_event),
        .stat_skip_count    (stat_skip_count),
        .irq_event          (irq_event),
        .tx_init_done       (tx_init_done),
        .rx_init_done       (rx_init_done),
        .table_write        (table_write),
        .table_flow         (table_flow),
        .table_wdata        (table_wdata),
        .tx_table_req       (tx_table_req),
        .tx_table_done      (tx_table_done),
        .tx_table_rdata     (tx_table_rdata),
        .rx_table_req       (rx_table_req),
        .rx_table_done      (rx_table_done),
        .rx_table_rdata     (rx_table_rdata)
    );

    erb_flowtab #(.SOFTWARE_MASK(64'h0000_FFFF_FFFF_FFFF), .ENABLE_MASK(64'd0)) u_txflow (
        .clock (core_clk), .reset_n (core_rst_n), .scan_enable (1'b0), .init_done (tx_init_done),
        .p0_req (p0_req), .p0_write (p0_write), .p0_flow (p0_flow), .p0_wdata (p0_wdata), .p0_wmask (p0_wmask),
        .p0_grant (p0_grant), .p0_rvalid (p0_rvalid), .p0_rdata (p0_rdata), .p0_lock (p0_lock), .p0_lock_flow (p0_lock_flow),
        .p1_req (p1_req), .p1_write (1'b0), .p1_flow (p1_flow), .p1_wdata (64'd0), .p1_wmask (64'd0),
        .p1_grant (p1_grant), .p1_rvalid (p1_rvalid), .p1_rdata (p1_rdata), .p1_lock (1'b0), .p1_lock_flow (8'd0),
        .reg_req (tx_table_req), .reg_write (table_write), .reg_flow (table_flow), .reg_wdata (table_wdata),
        .reg_done (tx_table_done), .reg_rdata (tx_table_rdata),
        .flow_enable (cfg_tx_flow_enable), .busy_query_flow (tx_busy_flow), .busy_query_hit (tx_busy_flow == 8'd7)
    );

    erb_flowtab #(.SOFTWARE_MASK(64'hFFFF_0000_0000_0000), .ENABLE_MASK(64'h0001_0000_0000_0000)) u_rxflow (
        .clock (core_clk), .reset_n (core_rst_n), .scan_enable (1'b0), .init_done (rx_init_done),
        .p0_req (1'b0), .p0_write (1'b0), .p0_flow (8'd0), .p0_wdata (64'd0), .p0_wmask (64'd0),
        .p0_grant (rx_p0_grant), .p0_rvalid (rx_p0_rvalid), .p0_rdata (rx_p0_rdata), .p0_lock (1'b0), .p0_lock_flow (8'd0),
        .p1_req (1'b0), .p1_write (1'b0), .p1_flow (8'd0), .p1_wdata (64'd0), .p1_wmask (64'd0),
        .p1_grant (rx_p1_grant), .p1_rvalid (rx_p1_rvalid), .p1_rdata (rx_p1_rdata), .p1_lock (1'b0), .p1_lock_flow (8'd0),
        .reg_req (rx_table_req), .reg_write (table_write), .reg_flow (table_flow), .reg_wdata (table_wdata),
        .reg_done (rx_table_done), .reg_rdata (rx_table_rdata),
        .flow_enable (256'd0), .busy_query_flow (rx_busy_flow), .busy_query_hit (rx_busy_flow == 8'd9)
    );

    // ------------------------------------------------------------------------
    // Pipelined AHB master
    // ------------------------------------------------------------------------

    typedef struct {
        bit          write;
        logic [12:0] address;
        logic [31:0] data;
        logic [2:0]  size;
        bit          error;
        bit          check;
    } access_t;

    access_t queue [$];
    access_t data_phase;
    bit      data_phase_valid = 1'b0;
    access_t address_phase;
    bit      address_phase_valid = 1'b0;
    int      wait_cycles = 0;
    int      done_count = 0;
    logic [31:0] last_read;

    always @(posedge fab_clk) begin
        if (ahb_hreadyout) begin
            if (data_phase_valid) begin
                if (ahb_hresp != data_phase.error) begin
                    $display("ERROR %0t hresp %0d at %h", $time, ahb_hresp, data_phase.address);
                    errors++;
                end
                if (!data_phase.write) begin
                    last_read = ahb_hrdata;
                    if (data_phase.check && !data_phase.error && ahb_hrdata !== data_phase.data) begin
                        $display("ERROR %0t read %h = %h, expected %h", $time, data_phase.address, ahb_hrdata, data_phase.data);
                        errors++;
                    end
                end
                done_count++;
            end
            data_phase = address_phase;
            data_phase_valid = address_phase_valid;
            address_phase_valid = 1'b0;
            if (queue.size() > 0) begin
                address_phase = queue.pop_front();
                address_phase_valid = 1'b1;
            end
        end else begin
            wait_cycles++;
        end
        #1;
        ahb_hsel = address_phase_valid;
        ahb_htrans = address_phase_valid ? 2'b10 : 2'b00;
        ahb_haddr = address_phase.address;
        ahb_hwrite = address_phase.write;
        ahb_hsize = address_phase.size;
        ahb_hwdata = (data_phase_valid && data_phase.write) ? data_phase.data : 32'hxxxx_xxxx;
    end

    // no transfer is taken while the fab_clk logic is in reset
    always @(posedge fab_clk) begin
        if (!fab_rst_n && ahb_hreadyout !== 1'b0) begin
            $display("ERROR %0t hreadyout high while fab_clk logic is in reset", $time);
            errors++;
        end
    end

    task automatic access(bit write, logic [12:0] address, logic [31:0] data, bit check = 1'b1, logic [2:0] size = 3'b010, bit error = 1'b0);
        access_t item;
        item.write = write;
        item.address = address;
        item.data = data;
        item.size = size;
        item.error = error;
        item.check = check;
        queue.push_back(item);
    endtask

    task automatic drain();
        wait (queue.size() == 0 && !address_phase_valid && !data_phase_valid);
        repeat (2) @(posedge fab_clk);
        #1;
    endtask

    task automatic core_pulse(int bit_index, bit is_irq);
        @(posedge core_clk);
        #0.5;
        if (is_irq) irq_event[bit_index] = 1'b1;
        else stat_event[bit_index] = 1'b1;
        @(posedge core_clk);
        #0.5;
        irq_event = '0;
        stat_event = '0;
    endtask

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        int start_wait;
        int start_time;

        // accesses presented from reset on wait for hreadyout, then complete
        access(1, 13'h010, 32'h1357_9BDF);
        access(0, 13'h010, 32'h1357_9BDF);
        access(0, 13'h000, 32'h4A45_0002);
        #40;
        rst_n = 1'b1;
        drain();

        // reset values, zero wait states
        repeat (4) @(posedge fab_clk);
        start_wait = wait_cycles;
        access(0, 13'h000, 32'h4A45_0002);
        access(0, 13'h00C, 32'h0000_88B5);
        access(0, 13'h018, 32'h0008_0004);
        access(0, 13'h01C, 32'h2428_0064);
        access(0, 13'h004, 32'h0);
        access(0, 13'h07C, 32'h0);
        drain();
        if (wait_cycles != start_wait) begin
            $display("ERROR plain reads took %0d wait states", wait_cycles - start_wait);
            errors++;
        end

        // write then read back to back
        start_wait = wait_cycles;
        access(1, 13'h004, 32'hFFFF_FFFF);
        access(0, 13'h004, 32'h0000_0003);
        access(1, 13'h00C, 32'h1234_ABCD);
        access(0, 13'h00C, 32'h0000_ABCD);
        access(1, 13'h018, 32'hAAAA_BBCC);
        access(0, 13'h018, 32'hAAAA_00CC);
        access(1, 13'h010, 32'h0102_0304);
        access(1, 13'h014, 32'hFFFF_0506);
        access(0, 13'h010, 32'h0102_0304);
        access(0, 13'h014, 32'h0000_0506);
        access(1, 13'h034, 32'h8000_0001);
        access(0, 13'h034, 32'h8000_0001);
        access(1, 13'h000, 32'h1111_1111);
        access(0, 13'h000, 32'h4A45_0002);
        drain();
        if (wait_cycles != start_wait) begin
            $display("ERROR plain writes took %0d wait states", wait_cycles - start_wait);
            errors++;
        end
        if (cfg_tx_enable !== 1'b1 || cfg_rx_enable !== 1'b1 || cfg_ethertype !== 16'hABCD
            || cfg_src_mac !== 48'h0506_0102_0304 || cfg_ack_threshold !== 8'hCC || cfg_ack_holdoff !== 16'hAAAA
            || cfg_tx_flow_enable[32 +: 32] !== 32'h8000_0001) begin
            $display("ERROR configuration outputs");
            errors++;
        end

        // error responses
        access(0, 13'h004, 32'h0, 1, 3'b000, 1'b1);
        access(1, 13'h006, 32'h0, 1, 3'b010, 1'b1);
        access(0, 13'h004, 32'h0000_0003);
        drain();

        // tables wait for init_done
        access(0, 13'h008, 32'h0, 0);
        drain();
        wait (tx_init_done && rx_init_done);
        access(0, 13'h008, 32'h1);
        drain();

        // transmit entry, flow 5 disabled: unit field written
        access(1, 13'h800 + 13'd40, 32'h1122_3344);
        access(1, 13'h800 + 13'd44, 32'hAABB_5566);
        access(0, 13'h800 + 13'd40, 32'h1122_3344);
        access(0, 13'h800 + 13'd44, 32'hAABB_5566);
        // flow 5 enabled: unit field kept
        access(1, 13'h030, 32'h0000_0020);
        access(1, 13'h800 + 13'd40, 32'h5555_6666);
        access(1, 13'h800 + 13'd44, 32'hCCCC_7777);
        access(0, 13'h800 + 13'd44, 32'hAABB_7777);
        access(0, 13'h800 + 13'd40, 32'h5555_6666);
        // flow 7 busy in the tracker: unit field kept
        access(1, 13'h800 + 13'd56, 32'h0);
        access(1, 13'h800 + 13'd60, 32'hDDDD_0001);
        access(0, 13'h800 + 13'd60, 32'h0000_0001);
        drain();

        // receive entry: unit fields 47:0, ENABLE 48
        access(1, 13'h1000 + 13'd24, 32'hDEAD_BEEF);
        access(1, 13'h1000 + 13'd28, 32'h0000_1234);
        access(0, 13'h1000 + 13'd24, 32'hDEAD_BEEF);
        access(0, 13'h1000 + 13'd28, 32'h0000_1234);
        access(1, 13'h1000 + 13'd24, 32'h0);
        access(1, 13'h1000 + 13'd28, 32'h8001_5678);
        access(0, 13'h1000 + 13'd24, 32'hDEAD_BEEF);
        access(0, 13'h1000 + 13'd28, 32'h8001_1234);
        access(1, 13'h1000 + 13'd28, 32'h0000_9999);
        access(0, 13'h1000 + 13'd28, 32'h0000_1234);
        access(1, 13'h1000 + 13'd28, 32'h0000_9999);
        access(0, 13'h1000 + 13'd28, 32'h0000_9999);
        // flow 9 holds a reorder slot
        access(1, 13'h1000 + 13'd76, 32'h0000_4444);
        access(0, 13'h1000 + 13'd76, 32'h0000_0000);
        // write to +0 only stages
        access(1, 13'h1000 + 13'd24, 32'h7777_7777);
        access(0, 13'h028, 32'h7777_7777);
        access(0, 13'h1000 + 13'd24, 32'h0000_0000);
        drain();

        // unit port: write then read the cycle after, priority p0 over p1
        @(posedge core_clk);
        #0.5;
        p0_req = 1'b1;
        p0_write = 1'b1;
        p0_flow = 8'd5;
        p0_wdata = 64'h1357_0000_0000_0000;
        p0_wmask = 64'hFFFF_0000_0000_0000;
        p1_req = 1'b1;
        p1_flow = 8'd5;
        @(posedge core_clk);
        if (!p0_grant || p1_grant) begin
            $display("ERROR p0 not first");
            errors++;
        end
        #0.5;
        p0_write = 1'b0;
        @(posedge core_clk);
        #0.5;
        p0_req = 1'b0;
        wait (p0_rvalid);
        if (p0_rdata !== 64'h1357_7777_5555_6666) begin
            $display("ERROR p0 read after write %h", p0_rdata);
            errors++;
        end
        wait (p1_rvalid);
        #0.5;
        p1_req = 1'b0;
        if (p1_rdata !== 64'h1357_7777_5555_6666) begin
            $display("ERROR p1 read %h", p1_rdata);
            errors++;
        end

        // a commit waits for a unit lock on its entry, and after 32 core
        // cycles of wait goes ahead of it with the software fields alone
        // (ports and registers, sections 4.1 and 4.3): with the lock held
        // for 100 cycles, the commit ends after 32 cycles of wait and
        // before the lock drops
        p0_lock = 1'b1;
        p0_lock_flow = 8'd5;
        start_time = $time;
        access(1, 13'h800 + 13'd44, 32'h0000_2222);
        fork
            begin
                repeat (100) @(posedge core_clk);
                #0.5;
                p0_lock = 1'b0;
            end
        join_none
        drain();
        if ($time - start_time < 32 * 8) begin
            $display("ERROR commit did not wait for the lock");
            errors++;
        end
        if (p0_lock) begin
            wait (!p0_lock);
        end else begin
            $display("ERROR commit waited for the lock beyond 32 cycles of wait");
            errors++;
        end
        access(0, 13'h800 + 13'd44, 32'h1357_2222);
        drain();

        // wait states of single accesses
        // the lock test committed flow 5 with STAGE_LO from the last staging write
        start_wait = wait_cycles;
        access(0, 13'h800 + 13'd40, 32'h7777_7777);
        drain();
        $display("FIGURE table_read_wait_states %0d", wait_cycles - start_wait);
        start_wait = wait_cycles;
        access(1, 13'h800 + 13'd44, 32'h0000_2222);
        drain();
        $display("FIGURE table_commit_wait_states %0d", wait_cycles - start_wait);
        start_wait = wait_cycles;
        access(0, 13'h080, 32'h0, 0);
        drain();
        $display("FIGURE stat_read_wait_states %0d", wait_cycles - start_wait);

        // statistics
        repeat (5) core_pulse(3, 0);
        stat_skip_count = 16'd1000;
        core_pulse(16, 0);
        core_pulse(16, 0);
        access(0, 13'h080 + 13'd12, 32'd5);
        access(0, 13'h080 + 13'd64, 32'd2000);
        access(0, 13'h080 + 13'd68, 32'd0);
        access(1, 13'h080, 32'd0);
        access(0, 13'h080 + 13'd12, 32'd0);
        access(0, 13'h080 + 13'd64, 32'd0);
        drain();

        // interrupts on both core phases, each seen once
        for (int phase = 0; phase < 2; phase++) begin
            @(posedge fab_clk);
            repeat (phase) @(posedge core_clk);
            #0.5;
            irq_event[2] = 1'b1;
            @(posedge core_clk);
            #0.5;
            irq_event = '0;
            repeat (4) @(posedge fab_clk);
            access(0, 13'h020, 32'h4);
            access(1, 13'h024, 32'h4);
            drain();
            if (irq !== 1'b1) begin
                $display("ERROR irq low");
                errors++;
            end
            access(1, 13'h020, 32'h4);
            access(0, 13'h020, 32'h0);
            access(1, 13'h024, 32'h0);
            drain();
            repeat (4) @(posedge fab_clk);
            access(0, 13'h020, 32'h0);
            drain();
            if (irq !== 1'b0) begin
                $display("ERROR irq stuck");
                errors++;
            end
        end

        // back-to-back events on consecutive core cycles
        @(posedge core_clk);
        #0.5;
        irq_event[0] = 1'b1;
        @(posedge core_clk);
        #0.5;
        irq_event[0] = 1'b0;
        irq_event[5] = 1'b1;
        @(posedge core_clk);
        #0.5;
        irq_event = '0;
        repeat (3) @(posedge fab_clk);
        access(0, 13'h020, 32'h21);
        access(1, 13'h020, 32'h3F);
        access(0, 13'h020, 32'h0);
        drain();

        $display("accesses %0d, wait cycles %0d", done_count, wait_cycles);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #400000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
