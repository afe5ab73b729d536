// ----------------------------------------------------------------------------
// afifo_tb.sv  Smoke bench for erb_afifo, both clock ratios, hold rules
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module afifo_tb;

    localparam int WIDTH = 46;

    logic             write_clock = 1'b0;
    logic             read_clock = 1'b0;
    logic             write_reset_n = 1'b0;
    logic             read_reset_n = 1'b0;
    logic             write_valid = 1'b0;
    logic             write_ready;
    logic [WIDTH-1:0] write_data = '0;
    logic             write_hold = 1'b0;
    logic             write_close = 1'b0;
    logic             write_close_last = 1'b0;
    logic             write_close_user = 1'b0;
    logic             read_valid;
    logic             read_ready = 1'b0;
    logic [WIDTH-1:0] read_data;
    logic             read_full;

    real write_period = 4.0;
    real read_period = 8.333;
    int  hold_mode = 1;
    int  read_load = 100;
    int  write_load = 100;
    int  words = 4000;
    int  errors = 0;
    int  popped = 0;
    int  pushed = 0;
    int  read_cycles = 0;
    int  write_cycles = 0;
    int  full_seen = 0;

    // model: entries in order, the last one possibly held
    logic [WIDTH-1:0] model [$];
    bit               model_held = 1'b0;

    erb_afifo #(.WIDTH(WIDTH), .DEPTH(16), .HOLD(1'b1)) dut (
        .scan_enable      (1'b0),
        .write_clock      (write_clock),
        .write_reset_n    (write_reset_n),
        .write_valid      (write_valid),
        .write_ready      (write_ready),
        .write_data       (write_data),
        .write_hold       (write_hold),
        .write_close      (write_close),
        .write_close_last (write_close_last),
        .write_close_user (write_close_user),
        .read_clock       (read_clock),
        .read_reset_n     (read_reset_n),
        .read_valid       (read_valid),
        .read_ready       (read_ready),
        .read_data        (read_data),
        .read_full        (read_full)
    );

    always #(write_period / 2.0) write_clock = ~write_clock;
    always #(read_period / 2.0) read_clock = ~read_clock;

    // writer
    always @(posedge write_clock) begin
        if (write_reset_n) begin
            write_cycles <= write_cycles + 1;
            if (write_valid & write_ready) begin
                if (model_held & (model.size() == 0)) begin
                    $display("ERROR model underflow");
                end
                model.push_back(write_data);
                model_held = write_hold;
                pushed <= pushed + 1;
            end else if (write_close) begin
                model[model.size() - 1][WIDTH-1] = write_close_last;
                model[model.size() - 1][WIDTH-2] = write_close_user;
                model_held = 1'b0;
            end
            #0.1;
            write_close <= 1'b0;
            write_valid <= 1'b0;
            write_hold <= 1'b0;
            if (pushed < words) begin
                if (model_held & ($urandom_range(0, 99) < 30)) begin
                    write_close <= 1'b1;
                    write_close_last <= 1'($urandom);
                    write_close_user <= 1'($urandom);
                end else if ($urandom_range(0, 99) < write_load) begin
                    write_valid <= 1'b1;
                    write_data <= {$urandom, $urandom};
                    write_hold <= (hold_mode != 0) & ($urandom_range(0, 99) < 20);
                end
            end else if (model_held) begin
                write_close <= 1'b1;
            end
        end
    end

    // reader
    always @(posedge read_clock) begin
        if (read_reset_n) begin
            read_cycles <= read_cycles + 1;
            if (read_full) begin
                full_seen <= full_seen + 1;
            end
            if (read_valid & read_ready) begin
                if (model.size() == 0) begin
                    $display("ERROR read with empty model");
                    errors++;
                end else if ((model.size() == 1) & model_held) begin
                    $display("ERROR held entry read before publish");
                    errors++;
                end else begin
                    if (read_data !== model[0]) begin
                        $display("ERROR data %h expected %h", read_data, model[0]);
                        errors++;
                    end
                    void'(model.pop_front());
                end
                popped <= popped + 1;
            end
            #0.1;
            read_ready <= ($urandom_range(0, 99) < read_load);
        end
    end

    initial begin
        int start_read;
        int start_popped;

        void'($value$plusargs("write_period=%f", write_period));
        void'($value$plusargs("read_period=%f", read_period));
        void'($value$plusargs("hold=%d", hold_mode));
        void'($value$plusargs("read_load=%d", read_load));
        void'($value$plusargs("write_load=%d", write_load));
        void'($value$plusargs("words=%d", words));
        #33;
        write_reset_n = 1'b1;
        #17;
        read_reset_n = 1'b1;

        // throughput over a steady window
        wait (popped > 200);
        start_read = read_cycles;
        start_popped = popped;
        wait (popped > 1200);
        $display("FIGURE words_per_read_cycle %0.3f", real'(popped - start_popped) / real'(read_cycles - start_read));

        wait (popped == words);
        repeat (20) @(posedge read_clock);
        if (model.size() != 0) begin
            $display("ERROR %0d entries left in the model", model.size());
            errors++;
        end
        $display("pushed %0d popped %0d read_full cycles %0d", pushed, popped, full_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
