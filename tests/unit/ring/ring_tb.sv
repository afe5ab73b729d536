// ----------------------------------------------------------------------------
// ring_tb.sv  Ring memory in both organizations, compared every cycle
// ----------------------------------------------------------------------------

// tests/unit/ring/run.sh compiles erb_ringram twice: the four 512x32 banks
// as erb_ringram_banks4, the two 1024x32 banks (define ERB_RING_1024) as
// erb_ringram_banks2. Both see the same writes, byte masks and reads; their
// read data must be equal in every cycle, and equal to the bench's own copy
// of the ring two cycles after each read. Each access must enable the one
// macro that its address selects.
`timescale 1ns/1ps

module ring_tb;

    localparam int WORDS          = 2048;
    localparam int RANDOM_CYCLES  = 40000;
    localparam int READ_LATENCY   = 2;
    localparam int MAX_REPORTS    = 8;
    localparam int WATCHDOG_CYCLE = 60000;

    function automatic real period_from_plusargs();
        real value;
        value = 8.333;
        void'($value$plusargs("period_ns=%f", value));
        return value;
    endfunction

    function automatic logic [31:0] seed_from_plusargs();
        int value;
        value = 1;
        void'($value$plusargs("seed=%d", value));
        return 32'(value) ^ 32'h9E37_79B9;
    endfunction

    real         period_ns = period_from_plusargs();
    logic        clock = 1'b0;
    logic        reset_n = 1'b0;
    logic        write_enable = 1'b0;
    logic [10:0] write_address = 11'd0;
    logic [31:0] write_data = 32'd0;
    logic [3:0]  write_mask = 4'd0;
    logic        read_enable = 1'b0;
    logic [10:0] read_address = 11'd0;
    logic [31:0] read_data_banks4;
    logic [31:0] read_data_banks2;

    always #(period_ns / 2.0) clock = ~clock;

    erb_ringram_banks4 u_banks4 (
        .clock         (clock),
        .reset_n       (reset_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_banks4)
    );

    erb_ringram_banks2 u_banks2 (
        .clock         (clock),
        .reset_n       (reset_n),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .write_mask    (write_mask),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data_banks2)
    );

    // Random source
    // xorshift32, so that a seed gives the same stimulus in every simulator
    logic [31:0] state = seed_from_plusargs();

    function automatic logic [31:0] next_random();
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        return state;
    endfunction

    // Bench copy of the ring
    logic [31:0] ring [WORDS];
    bit          word_written [WORDS];
    bit          address_written [WORDS];
    bit          address_masked [WORDS];
    bit          address_read [WORDS];

    // read expected after READ_LATENCY cycles: valid, checkable, address, data
    bit          expect_valid [READ_LATENCY];
    bit          expect_known [READ_LATENCY];
    logic [10:0] expect_address [READ_LATENCY];
    logic [31:0] expect_data [READ_LATENCY];

    int  cycle = 0;
    int  errors = 0;
    int  reads_checked = 0;
    int  reads_colliding = 0;
    int  writes = 0;
    int  cycles_compared = 0;
    // After a reset both select registers point at bank 0, whose last read
    // differs between the organizations; the ring's users take read data
    // only after a read, so the comparison resumes with the first one.
    bit  compare_armed = 1'b0;
    logic [10:0] last_read_address = 11'd0;

    // errors by kind: RING DIFFERENCE, RING DATA, RING SELECT, RING COVERAGE
    int  kind_errors [string];

    task automatic report(input string kind, input string text);
        errors++;
        if (kind_errors.exists(kind))
            kind_errors[kind]++;
        else
            kind_errors[kind] = 1;
        if (errors <= MAX_REPORTS)
            $display("ERROR cycle %0d: %s %s", cycle, kind, text);
    endtask

    function automatic int count_of(input string kind);
        return kind_errors.exists(kind) ? kind_errors[kind] : 0;
    endfunction

    // Macro enables
    // Each access enables the one macro that its address selects: bits
    // 10:9 among four, bit 10 between two. Checked on the inputs of the
    // edge just taken, which are still applied.
    task automatic check_selects();
        logic [3:0] banks4_write;
        logic [3:0] banks4_read;
        logic [1:0] banks2_write;
        logic [1:0] banks2_read;
        banks4_write = {u_banks4.u_bank3.write_enable, u_banks4.u_bank2.write_enable,
                        u_banks4.u_bank1.write_enable, u_banks4.u_bank0.write_enable};
        banks4_read = {u_banks4.u_bank3.read_enable, u_banks4.u_bank2.read_enable,
                       u_banks4.u_bank1.read_enable, u_banks4.u_bank0.read_enable};
        banks2_write = {u_banks2.u_bank1.write_enable, u_banks2.u_bank0.write_enable};
        banks2_read = {u_banks2.u_bank1.read_enable, u_banks2.u_bank0.read_enable};
        if (banks4_write !== (write_enable ? 4'b0001 << write_address[10:9] : 4'b0000))
            report("RING SELECT", $sformatf("write enables %b of the 512x32 organization for a write %0d to address %h",
                             banks4_write, write_enable, write_address));
        if (banks4_read !== (read_enable ? 4'b0001 << read_address[10:9] : 4'b0000))
            report("RING SELECT", $sformatf("read enables %b of the 512x32 organization for a read %0d of address %h",
                             banks4_read, read_enable, read_address));
        if (banks2_write !== (write_enable ? 2'b01 << write_address[10] : 2'b00))
            report("RING SELECT", $sformatf("write enables %b of the 1024x32 organization for a write %0d to address %h",
                             banks2_write, write_enable, write_address));
        if (banks2_read !== (read_enable ? 2'b01 << read_address[10] : 2'b00))
            report("RING SELECT", $sformatf("read enables %b of the 1024x32 organization for a read %0d of address %h",
                             banks2_read, read_enable, read_address));
    endtask

    // Checks at the falling edge, where both outputs have settled
    task automatic check_outputs();
        check_selects();
        if (expect_valid[READ_LATENCY - 1])
            last_read_address = expect_address[READ_LATENCY - 1];
        if (compare_armed) begin
            cycles_compared++;
            if (read_data_banks2 !== read_data_banks4)
                report("RING DIFFERENCE", $sformatf("read data is %h in the 1024x32 organization, %h in the 512x32 organization (last read address %h)",
                                 read_data_banks2, read_data_banks4, last_read_address));
        end
        if (expect_valid[READ_LATENCY - 1]) begin
            compare_armed = 1'b1;
            if (expect_known[READ_LATENCY - 1]) begin
                reads_checked++;
                if (read_data_banks4 !== expect_data[READ_LATENCY - 1])
                    report("RING DATA", $sformatf("address %h reads %h in the 512x32 organization, %h expected",
                                     expect_address[READ_LATENCY - 1], read_data_banks4, expect_data[READ_LATENCY - 1]));
                if (read_data_banks2 !== expect_data[READ_LATENCY - 1])
                    report("RING DATA", $sformatf("address %h reads %h in the 1024x32 organization, %h expected",
                                     expect_address[READ_LATENCY - 1], read_data_banks2, expect_data[READ_LATENCY - 1]));
            end
        end
    endtask

    // One cycle: check, then drive the next edge's inputs and note what the
    // read must return. A read of the word written in the same cycle is
    // compared between the organizations but not against the bench's copy,
    // since the macro leaves that data open.
    task automatic step(input bit do_write, input logic [10:0] waddr, input logic [31:0] wdata, input logic [3:0] wmask,
                        input bit do_read, input logic [10:0] raddr);
        @(negedge clock);
        cycle++;
        check_outputs();
        for (int stage = READ_LATENCY - 1; stage > 0; stage--) begin
            expect_valid[stage] = expect_valid[stage - 1];
            expect_known[stage] = expect_known[stage - 1];
            expect_address[stage] = expect_address[stage - 1];
            expect_data[stage] = expect_data[stage - 1];
        end
        write_enable = do_write;
        write_address = waddr;
        write_data = wdata;
        write_mask = wmask;
        read_enable = do_read;
        read_address = raddr;
        expect_valid[0] = do_read;
        expect_known[0] = do_read && word_written[raddr] && !(do_write && waddr == raddr);
        expect_address[0] = raddr;
        expect_data[0] = ring[raddr];
        if (do_read) begin
            address_read[raddr] = 1'b1;
            if (do_write && waddr == raddr)
                reads_colliding++;
        end
        if (do_write) begin
            writes++;
            address_written[waddr] = 1'b1;
            if (wmask != 4'hF)
                address_masked[waddr] = 1'b1;
            for (int lane = 0; lane < 4; lane++)
                if (wmask[lane])
                    ring[waddr][8 * lane +: 8] = wdata[8 * lane +: 8];
            // a partly written word is known only once it was written whole
            if (wmask == 4'hF)
                word_written[waddr] = 1'b1;
        end
    endtask

    task automatic idle(input int cycles);
        repeat (cycles)
            step(1'b0, 11'd0, 32'd0, 4'd0, 1'b0, 11'd0);
    endtask

    // Reads in flight are drained first: the reset clears the select
    // registers, so a read whose data is still on its way is lost.
    task automatic apply_reset();
        idle(READ_LATENCY + 1);
        reset_n = 1'b0;
        compare_armed = 1'b0;
        idle(3);
        reset_n = 1'b1;
    endtask

    // Watchdog
    initial begin
        repeat (WATCHDOG_CYCLE) @(posedge clock);
        $display("BENCH FAIL: watchdog at cycle %0d", cycle);
        $fatal(1, "ring_tb watchdog");
    end

    logic [10:0] write_pointer;
    logic [10:0] read_pointer;
    logic [31:0] draw;
    logic [10:0] collide_address;
    int          written_count;
    int          masked_count;
    int          read_count;

    initial begin
        $display("ring_tb: period %0.3f ns, seed state %h", period_ns, state);
        idle(4);
        reset_n = 1'b1;
        idle(2);

        // Step 1: every word written whole, in ring order, each read back in
        // the next cycle
        for (int address = 0; address < WORDS; address++)
            step(1'b1, 11'(address), next_random(), 4'hF, address > 0, 11'(address - 1));
        step(1'b0, 11'd0, 32'd0, 4'd0, 1'b1, 11'(WORDS - 1));
        idle(READ_LATENCY);

        // Step 2: every word written again under a byte mask short of whole,
        // in ring order, each read back in the next cycle
        for (int address = 0; address < WORDS; address++) begin
            draw = next_random();
            step(1'b1, 11'(address), next_random(), draw[3:0] == 4'hF ? 4'hE : draw[3:0], address > 0, 11'(address - 1));
        end
        step(1'b0, 11'd0, 32'd0, 4'd0, 1'b1, 11'(WORDS - 1));
        idle(READ_LATENCY);

        // Step 3: random writes with random byte masks and random reads over
        // the whole ring, one cycle in 16 reading the word being written
        for (int n = 0; n < RANDOM_CYCLES / 2; n++) begin
            draw = next_random();
            collide_address = 11'(next_random());
            if (draw[3:0] == 4'd0)
                step(1'b1, collide_address, next_random(), 4'(next_random()), 1'b1, collide_address);
            else
                step(draw[4] | draw[5], 11'(next_random()), next_random(), draw[6] ? 4'hF : 4'(draw[11:8]),
                     draw[7] | draw[12], 11'(next_random()));
        end

        // Step 4: a reset in mid-traffic; the data stays
        apply_reset();
        idle(2);

        // Step 5: ring traffic, a write pointer and a read pointer that trails
        // it by a random distance, across the end of the ring many times
        write_pointer = 11'(next_random());
        read_pointer = write_pointer - 11'd700;
        for (int n = 0; n < RANDOM_CYCLES / 2; n++) begin
            draw = next_random();
            step(draw[1:0] != 2'd0, write_pointer, next_random(), draw[8] ? 4'hF : 4'(draw[15:12]),
                 draw[3:2] != 2'd0, read_pointer);
            if (draw[1:0] != 2'd0)
                write_pointer = write_pointer + 11'd1;
            if (draw[3:2] != 2'd0)
                read_pointer = read_pointer + 11'd1;
            if (draw[23:16] == 8'd0)
                read_pointer = write_pointer - 11'(next_random() % 2040) - 11'd1;
        end

        // Step 6: every word read back
        for (int address = 0; address < WORDS; address++)
            step(1'b0, 11'd0, 32'd0, 4'd0, 1'b1, 11'(address));
        idle(READ_LATENCY + 1);

        written_count = 0;
        masked_count = 0;
        read_count = 0;
        for (int address = 0; address < WORDS; address++) begin
            written_count += int'(address_written[address]);
            masked_count += int'(address_masked[address]);
            read_count += int'(address_read[address]);
        end
        $display("ring_tb: %0d cycles, %0d compared, %0d writes, %0d reads checked, %0d reads of the word being written",
                 cycle, cycles_compared, writes, reads_checked, reads_colliding);
        $display("ring_tb: addresses written %0d, written with a byte mask %0d, read %0d, of %0d",
                 written_count, masked_count, read_count, WORDS);
        if (written_count != WORDS || masked_count != WORDS || read_count != WORDS)
            report("RING COVERAGE", "not every address was written, masked and read");
        if (reads_colliding == 0)
            report("RING COVERAGE", "no read of the word being written");

        if (errors == 0) begin
            $display("BENCH PASS");
            $finish;
        end else begin
            $display("BENCH FAIL: %0d errors (RING DIFFERENCE %0d, RING DATA %0d, RING SELECT %0d, RING COVERAGE %0d)", errors,
                     count_of("RING DIFFERENCE"), count_of("RING DATA"), count_of("RING SELECT"), count_of("RING COVERAGE"));
            $fatal(1, "ring_tb failed");
        end
    end

endmodule
