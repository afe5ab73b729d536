// ----------------------------------------------------------------------------
// scan_flush_tb.sv  Shift patterns through every scan chain of a netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_flush_tb;

    localparam int CHAINS = `CHAINS;
    localparam int LONGEST = `LONGEST;
    localparam int CYCLES = 3 * LONGEST;

    logic              test_clock = 1'b0;
    logic [CHAINS-1:0] scan_data_in = '0;
    wire  [CHAINS-1:0] scan_data_out;

    // Design, every clock port on the test clock, shift mode held
    `include "dut_instance.svh"

    // 25 MHz test clock
    always #20 test_clock = ~test_clock;

    logic [CHAINS-1:0] shifted_in  [CYCLES];
    logic [CHAINS-1:0] shifted_out [CYCLES];
    int expected [CHAINS];
    int passed = 0;
    int failed = 0;

    initial begin
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
                expected[chain] = -1;
            end
        end

        // Zeros for one longest chain, then random bits; scan_in changes on
        // the falling edge, scan_out is read before the next rising edge.
        for (int cycle = 0; cycle < CYCLES; cycle++) begin
            @(negedge test_clock);
            shifted_out[cycle] = scan_data_out;
            scan_data_in = (cycle < LONGEST) ? '0 : CHAINS'($urandom) ^ CHAINS'($urandom << 7);
            shifted_in[cycle] = scan_data_in;
        end

        // A chain of length L gives back at cycle t what went in at t - L
        for (int chain = 0; chain < CHAINS; chain++) begin
            int found;
            found = -1;
            for (int length = 1; length <= LONGEST && found < 0; length++) begin
                bit match;
                match = 1'b1;
                for (int cycle = 2 * LONGEST; cycle < CYCLES; cycle++) begin
                    if (shifted_out[cycle][chain] !== shifted_in[cycle - length][chain]) begin
                        match = 1'b0;
                        break;
                    end
                end
                if (match) found = length;
            end
            if (found > 0 && (expected[chain] < 0 || found == expected[chain])) begin
                $display("chain %0d: %0d registers shift through, expected %0d: PASS", chain, found, expected[chain]);
                passed++;
            end else begin
                $display("chain %0d: shifts through %0d registers, expected %0d: FAIL", chain, found, expected[chain]);
                failed++;
            end
        end

        $display("%0d passed, %0d failed", passed, failed);
        if (failed > 0) $fatal(1, "scan flush failed");
        $finish;
    end

endmodule
