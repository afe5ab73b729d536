// ----------------------------------------------------------------------------
// erb_ringram.sv  Ring memory of 2048 words in two or four banks
// ----------------------------------------------------------------------------
// The define ERB_RING_1024, set in the compact derivative's design
// description, builds the ring from two 1024-word banks, address bit 10
// selecting the bank. Without it the ring has release 2.1's four 512-word
// banks, selected by bits 10:9. Either way the banks are u_bank0 to u_bankN
// outside any generate block, so the layout finds each u_bankN.u_macro.

module erb_ringram (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        write_enable,
    input  logic [10:0] write_address,
    input  logic [31:0] write_data,
    input  logic [3:0]  write_mask,
    input  logic        read_enable,
    input  logic [10:0] read_address,
    output logic [31:0] read_data
);

`ifdef ERB_RING_1024
    logic [31:0] write_bits;
    logic [31:0] bank_data [2];
    logic        read_bank;
    logic        select_bank;
    logic [1:0]  bank_write;
    logic [1:0]  bank_read;

    assign write_bits = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

    // bank enables
    for (genvar k = 0; k < 2; k++) begin : g_enable
        assign bank_write[k] = write_enable & (write_address[10] == 1'(k));
        assign bank_read[k] = read_enable & (read_address[10] == 1'(k));
    end

    erb_sram_2p u_bank0 (
        .clock         (clock),
        .write_enable  (bank_write[0]),
        .write_address (write_address[9:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[0]),
        .read_address  (read_address[9:0]),
        .read_data     (bank_data[0])
    );

    erb_sram_2p u_bank1 (
        .clock         (clock),
        .write_enable  (bank_write[1]),
        .write_address (write_address[9:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[1]),
        .read_address  (read_address[9:0]),
        .read_data     (bank_data[1])
    );

    // bank select follows the read data by one cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_bank <= 1'b0;
            select_bank <= 1'b0;
        end else begin
            if (read_enable) begin
                read_bank <= read_address[10];
            end
            select_bank <= read_bank;
        end
    end

    assign read_data = bank_data[select_bank];
`else
    logic [31:0] write_bits;
    logic [31:0] bank_data [4];
    logic [1:0]  read_bank;
    logic [1:0]  select_bank;
    logic [3:0]  bank_write;
    logic [3:0]  bank_read;

    assign write_bits = {{8{write_mask[3]}}, {8{write_mask[2]}}, {8{write_mask[1]}}, {8{write_mask[0]}}};

    // bank enables
    for (genvar k = 0; k < 4; k++) begin : g_enable
        assign bank_write[k] = write_enable & (write_address[10:9] == 2'(k));
        assign bank_read[k] = read_enable & (read_address[10:9] == 2'(k));
    end

    erb_sram_2p u_bank0 (
        .clock         (clock),
        .write_enable  (bank_write[0]),
        .write_address (write_address[8:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[0]),
        .read_address  (read_address[8:0]),
        .read_data     (bank_data[0])
    );

    erb_sram_2p u_bank1 (
        .clock         (clock),
        .write_enable  (bank_write[1]),
        .write_address (write_address[8:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[1]),
        .read_address  (read_address[8:0]),
        .read_data     (bank_data[1])
    );

    erb_sram_2p u_bank2 (
        .clock         (clock),
        .write_enable  (bank_write[2]),
        .write_address (write_address[8:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[2]),
        .read_address  (read_address[8:0]),
        .read_data     (bank_data[2])
    );

    erb_sram_2p u_bank3 (
        .clock         (clock),
        .write_enable  (bank_write[3]),
        .write_address (write_address[8:0]),
        .write_data    (write_data),
        .write_mask    (write_bits),
        .read_enable   (bank_read[3]),
        .read_address  (read_address[8:0]),
        .read_data     (bank_data[3])
    );

    // bank select follows the read data by one cycle
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_bank <= 2'd0;
            select_bank <= 2'd0;
        end else begin
            if (read_enable) begin
                read_bank <= read_address[10:9];
            end
            select_bank <= read_bank;
        end
    end

    assign read_data = bank_data[select_bank];
`endif

endmodule
