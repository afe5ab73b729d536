// ----------------------------------------------------------------------------
// erb_regs.sv  AHB-Lite registers, statistics and flow-table bridge
// ----------------------------------------------------------------------------

module erb_regs (
    input  logic         fab_clock,
    input  logic         fab_reset_n,
    input  logic         core_clock,
    input  logic         core_reset_n,
    input  logic         scan_enable,

    input  logic         ahb_hsel,
    input  logic [12:0]  ahb_haddr,
    input  logic [1:0]   ahb_htrans,
    input  logic         ahb_hwrite,
    input  logic [2:0]   ahb_hsize,
    input  logic [31:0]  ahb_hwdata,
    input  logic         ahb_hready,
    output logic         ahb_hreadyout,
    output logic [31:0]  ahb_hrdata,
    output logic         ahb_hresp,
    output logic         irq,

    output logic         cfg_tx_enable,
    output logic         cfg_rx_enable,
    output logic [15:0]  cfg_ethertype,
    output logic [47:0]  cfg_src_mac,
    output logic [7:0]   cfg_ack_threshold,
    output logic [15:0]  cfg_ack_holdoff,
    output logic [15:0]  cfg_prescale,
    output logic [7:0]   cfg_timeout,
    output logic [3:0]   cfg_try_limit,
    output logic [3:0]   cfg_sync_retry,
    output logic [255:0] cfg_tx_flow_enable,

    input  logic [17:0]  stat_event,
    input  logic [15:0]  stat_skip_count,
    input  logic [6:0]   irq_event,
    input  logic         tx_init_done,
    input  logic         rx_init_done,

    output logic         table_write,
    output logic [7:0]   table_flow,
    output logic [63:0]  table_wdata,
    output logic         tx_table_req,
    input  logic         tx_table_done,
    input  logic [63:0]  tx_table_rdata,
    output logic         rx_table_req,
    input  logic         rx_table_done,
    input  logic [63:0]  rx_table_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h4A45_0002;

    // plain register word indexes, address bits 6:2
    localparam logic [4:0] INDEX_ID           = 5'd0;
    localparam logic [4:0] INDEX_CONTROL      = 5'd1;
    localparam logic [4:0] INDEX_STATUS       = 5'd2;
    localparam logic [4:0] INDEX_ETHERTYPE    = 5'd3;
    localparam logic [4:0] INDEX_SRC_MAC_LO   = 5'd4;
    localparam logic [4:0] INDEX_SRC_MAC_HI   = 5'd5;
    localparam logic [4:0] INDEX_ACK_CONFIG   = 5'd6;
    localparam logic [4:0] INDEX_TIMER_CONFIG = 5'd7;
    localparam logic [4:0] INDEX_IRQ_STATUS   = 5'd8;
    localparam logic [4:0] INDEX_IRQ_ENABLE   = 5'd9;
    localparam logic [4:0] INDEX_STAGE_LO     = 5'd10;
    localparam logic [4:0] INDEX_STAGE_HI     = 5'd11;
    localparam logic [4:0] INDEX_FLOW_ENABLE  = 5'd12;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_WRITE,
        PHASE_STAT,
        PHASE_TABLE_SEND,
        PHASE_TABLE_WAIT,
        PHASE_ERROR,
        PHASE_ERROR_END
    } phase_t;

    // ------------------------------------------------------------------------
    // Address phase decode (live inputs)
    // ------------------------------------------------------------------------

    phase_t      phase;
    logic        completing;
    logic        transfer;
    logic        bad_access;
    logic        live_plain;
    logic        live_stat;
    logic        live_table;
    logic        live_writable;
    logic [4:0]  live_index;

    // cycles in which this slave's hreadyout is high and a new address phase can start
    assign completing = (phase == PHASE_IDLE) | (phase == PHASE_WRITE) | (phase == PHASE_ERROR_END);
    assign transfer = ahb_hsel & ahb_htrans[1] & ahb_hready & completing;
    assign bad_access = (ahb_hsize != 3'b010) | (ahb_haddr[1:0] != 2'b00);

    assign live_index = ahb_haddr[6:2];
    assign live_plain = (ahb_haddr[12:7] == 6'd0) & (live_index < 5'd20);
    assign live_stat = (ahb_haddr[12:7] == 6'd1);
    assign live_table = (ahb_haddr[12:11] == 2'b01) | (ahb_haddr[12:11] == 2'b10);
    assign live_writable = live_plain & (live_index != INDEX_ID) & (live_index != INDEX_STATUS);

    // ------------------------------------------------------------------------
    // Data phase state
    // ------------------------------------------------------------------------

    logic        write_index_valid;
    logic [4:0]  write_index;
    logic        stat_clear_write;
    logic [4:0]  stat_index;
    logic        table_half;
    logic        table_select;
    logic        table_request;
    logic        table_ack;
    logic [63:0] table_rdata;
    logic [31:0] commit_high;
    logic [31:0] read_value;
    logic [31:0] bypass_value;
    logic [31:0] stat_value;
    logic        bypass;
    logic [6:0]  irq_status;
    logic [6:0]  irq_status_next;
    logic [6:0]  irq_clear;
    logic [6:0]  irq_pending;
    logic        write_phase;

    assign write_phase = (phase == PHASE_WRITE) & write_index_valid;

    // A read in the data phase of a write to the same register returns
    // the value the write leaves there.
    assign bypass = write_phase & live_writable & (write_index == live_index);

    // hreadyout is low from the asynchronous reset until the first fab_clk
    // edge after the synchronizer releases, so an address phase presented
    // in the first cycle after rst_n rises waits instead of being lost.
    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            phase <= PHASE_IDLE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
            write_index_valid <= 1'b0;
            stat_clear_write <= 1'b0;
            table_request <= 1'b0;
        end else begin
            case (phase)
                PHASE_STAT: begin
                    ahb_hreadyout <= 1'b1;
                    phase <= PHASE_IDLE;
                end
                PHASE_TABLE_SEND: begin
                    table_request <= ~table_request;
                    phase <= PHASE_TABLE_WAIT;
                end
                PHASE_TABLE_WAIT: begin
                    if (table_request == table_ack) begin
                        ahb_hreadyout <= 1'b1;
                        phase <= PHASE_IDLE;
                    end
                end
                PHASE_ERROR: begin
                    ahb_hreadyout <= 1'b1;
                    phase <= PHASE_ERROR_END;
                end
                default: begin
                    ahb_hresp <= 1'b0;
                    ahb_hreadyout <= 1'b1;
                    phase <= PHASE_IDLE;
                    write_index_valid <= 1'b0;
                    stat_clear_write <= 1'b0;
                    if (transfer) begin
                        if (bad_access) begin
                            ahb_hresp <= 1'b1;
                            ahb_hreadyout <= 1'b0;
                            phase <= PHASE_ERROR;
                        end else if (live_table & (~ahb_hwrite | ahb_haddr[2])) begin
                            ahb_hreadyout <= 1'b0;
                            phase <= PHASE_TABLE_SEND;
                        end else if (ahb_hwrite) begin
                            phase <= PHASE_WRITE;
                            write_index_valid <= live_writable | live_table;
                            stat_clear_write <= live_stat & (live_index == 5'd0);
                        end else if (live_stat) begin
                            ahb_hreadyout <= 1'b0;
                            phase <= PHASE_STAT;
                        end
                    end
                end
            endcase
        end
    end

    // Read data and the access's own fields load only with a transfer or
    // in the data phase of a statistics or table read.
    logic access_clock;

    erb_clkgate u_access_gate (
        .clock       (fab_clock),
        .enable      (transfer | (phase == PHASE_STAT) | (phase == PHASE_TABLE_WAIT)),
        .test_enable (scan_enable),
        .gated_clock (access_clock)
    );

    always_ff @(posedge access_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            ahb_hrdata <= 32'd0;
            write_index <= 5'd0;
            stat_index <= 5'd0;
            table_half <= 1'b0;
            table_select <= 1'b0;
            table_write <= 1'b0;
            table_flow <= 8'd0;
        end else begin
            case (phase)
                PHASE_STAT: begin
                    ahb_hrdata <= stat_value;
                end
                PHASE_TABLE_WAIT: begin
                    if (table_request == table_ack) begin
                        ahb_hrdata <= table_half ? table_rdata[63:32] : table_rdata[31:0];
                    end
                end
                default: begin
                    if (transfer & ~bad_access) begin
                        if (live_table & (~ahb_hwrite | ahb_haddr[2])) begin
                            table_write <= ahb_hwrite;
                            table_select <= ahb_haddr[12];
                            table_flow <= ahb_haddr[10:3];
                            table_half <= ahb_haddr[2];
                        end else if (ahb_hwrite) begin
                            write_index <= live_table ? INDEX_STAGE_LO : live_index;
                        end else if (live_stat) begin
                            stat_index <= live_index;
                        end else begin
                            ahb_hrdata <= bypass ? bypass_value : read_value;
                        end
                    end
                end
            endcase
        end
    end

    // ------------------------------------------------------------------------
    // Register bank
    // ------------------------------------------------------------------------

    logic [1:0]  control;
    logic [15:0] ethertype;
    logic [31:0] src_mac_lo;
    logic [15:0] src_mac_hi;
    logic [7:0]  ack_threshold;
    logic [15:0] ack_holdoff;
    logic [31:0] timer_config;
    logic [6:0]  irq_enable;
    logic [31:0] stage_lo;
    logic [31:0] stage_hi;
    logic [31:0] flow_enable [8];
    logic [31:0] gate_enable;
    logic [31:0] gated_clock;

    for (genvar k = 0; k < 32; k++) begin : g_write_enable
        assign gate_enable[k] = write_phase & (write_index == 5'(k));
    end

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            control <= 2'd0;
            irq_enable <= 7'd0;
        end else begin
            if (gate_enable[INDEX_CONTROL]) begin
                control <= ahb_hwdata[1:0];
            end
            if (gate_enable[INDEX_IRQ_ENABLE]) begin
                irq_enable <= ahb_hwdata[6:0];
            end
        end
    end

    // Registers with a reset value other than zero stay on the free clock
    // with their load enables: a gate would have to be open in reset, since
    // a simulation that starts with the reset already low gives a gated
    // flop no reset edge, and the domain reset may not reach a gate's
    // enable (it reaches flip-flops only, through the synchronizers).
    // TIMER_CONFIG resets to prescale 100, timeout 40, try limit 4, SYNC retry 2.
    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            ethertype <= 16'h88B5;
        end else if (gate_enable[INDEX_ETHERTYPE]) begin
            ethertype <= ahb_hwdata[15:0];
        end
    end

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            ack_threshold <= 8'd4;
            ack_holdoff <= 16'd8;
        end else if (gate_enable[INDEX_ACK_CONFIG]) begin
            ack_threshold <= ahb_hwdata[7:0];
            ack_holdoff <= ahb_hwdata[31:16];
        end
    end

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            timer_config <= 32'h2428_0064;
        end else if (gate_enable[INDEX_TIMER_CONFIG]) begin
            timer_config <= ahb_hwdata;
        end
    end

    // wide registers load through their own clock gates
    for (genvar k = 3; k < 20; k++) begin : g_gate
        if ((k == 4) || (k == 5) || (k >= 10)) begin : g_cell
            erb_clkgate u_gate (
                .clock       (fab_clock),
                .enable      (gate_enable[k]),
                .test_enable (scan_enable),
                .gated_clock (gated_clock[k])
            );
        end else begin : g_none
            assign gated_clock[k] = 1'b0;
        end
    end

    assign gated_clock[2:0] = 3'd0;
    assign gated_clock[31:20] = 12'd0;

    always_ff @(posedge gated_clock[INDEX_SRC_MAC_LO] or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            src_mac_lo <= 32'd0;
        end else begin
            src_mac_lo <= ahb_hwdata;
        end
    end

    always_ff @(posedge gated_clock[INDEX_SRC_MAC_HI] or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            src_mac_hi <= 16'd0;
        end else begin
            src_mac_hi <= ahb_hwdata[15:0];
        end
    end

    always_ff @(posedge gated_clock[INDEX_STAGE_LO] or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            stage_lo <= 32'd0;
        end else begin
            stage_lo <= ahb_hwdata;
        end
    end

    always_ff @(posedge gated_clock[INDEX_STAGE_HI] or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            stage_hi <= 32'd0;
        end else begin
            stage_hi <= ahb_hwdata;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_flow_enable
        logic [31:0] enable_bits;

        always_ff @(posedge gated_clock[INDEX_FLOW_ENABLE + 5'(k)] or negedge fab_reset_n) begin
            if (!fab_reset_n) begin
                enable_bits <= 32'd0;
            end else begin
                enable_bits <= ahb_hwdata;
            end
        end

        assign flow_enable[k] = enable_bits;
        assign cfg_tx_flow_enable[32*k +: 32] = enable_bits;
    end

    // ------------------------------------------------------------------------
    // Interrupts
    // ------------------------------------------------------------------------

    assign irq_clear = gate_enable[INDEX_IRQ_STATUS] ? ahb_hwdata[6:0] : 7'd0;

    // a new event wins over a clear in the same cycle
    assign irq_status_next = (irq_status & ~irq_clear) | irq_pending;

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            irq_status <= 7'd0;
            irq <= 1'b0;
        end else begin
            irq_status <= irq_status_next;
            irq <= |(irq_status & irq_enable);
        end
    end

    // ------------------------------------------------------------------------
    // Read multiplexer
    // ------------------------------------------------------------------------

    always_comb begin
        read_value = 32'd0;
        case (live_index)
            INDEX_ID:           read_value = ID_VALUE;
            INDEX_CONTROL:      read_value = {30'd0, control};
            INDEX_STATUS:       read_value = {31'd0, tx_init_done & rx_init_done};
            INDEX_ETHERTYPE:    read_value = {16'd0, ethertype};
            INDEX_SRC_MAC_LO:   read_value = src_mac_lo;
            INDEX_SRC_MAC_HI:   read_value = {16'd0, src_mac_hi};
            INDEX_ACK_CONFIG:   read_value = {ack_holdoff, 8'd0, ack_threshold};
            INDEX_TIMER_CONFIG: read_value = timer_config;
            INDEX_IRQ_STATUS:   read_value = {25'd0, irq_status};
            INDEX_IRQ_ENABLE:   read_value = {25'd0, irq_enable};
            INDEX_STAGE_LO:     read_value = stage_lo;
            INDEX_STAGE_HI:     read_value = stage_hi;
            5'd12:              read_value = flow_enable[0];
            5'd13:              read_value = flow_enable[1];
            5'd14:              read_value = flow_enable[2];
            5'd15:              read_value = flow_enable[3];
            5'd16:              read_value = flow_enable[4];
            5'd17:              read_value = flow_enable[5];
            5'd18:              read_value = flow_enable[6];
            5'd19:              read_value = flow_enable[7];
            default:            read_value = 32'd0;
        endcase
        if (!live_plain) begin
            read_value = 32'd0;
        end
    end

    always_comb begin
        case (write_index)
            INDEX_CONTROL:     bypass_value = {30'd0, ahb_hwdata[1:0]};
            INDEX_ETHERTYPE:   bypass_value = {16'd0, ahb_hwdata[15:0]};
            INDEX_SRC_MAC_HI:  bypass_value = {16'd0, ahb_hwdata[15:0]};
            INDEX_ACK_CONFIG:  bypass_value = {ahb_hwdata[31:16], 8'd0, ahb_hwdata[7:0]};
            INDEX_IRQ_STATUS:  bypass_value = {25'd0, irq_status_next};
            INDEX_IRQ_ENABLE:  bypass_value = {25'd0, ahb_hwdata[6:0]};
            default:           bypass_value = ahb_hwdata;
        endcase
    end

    // ------------------------------------------------------------------------
    // Configuration outputs
    // ------------------------------------------------------------------------

    assign cfg_tx_enable = control[0];
    assign cfg_rx_enable = control[1];
    assign cfg_ethertype = ethertype;
    assign cfg_src_mac = {src_mac_hi, src_mac_lo};
    assign cfg_ack_threshold = ack_threshold;
    assign cfg_ack_holdoff = ack_holdoff;
    assign cfg_prescale = timer_config[15:0];
    assign cfg_timeout = timer_config[23:16];
    assign cfg_try_limit = timer_config[27:24];
    assign cfg_sync_retry = timer_config[31:28];

    // ------------------------------------------------------------------------
    // Flow-table commit data
    // ------------------------------------------------------------------------

    logic commit_clock;

    erb_clkgate u_commit_gate (
        .clock       (fab_clock),
        .enable      (phase == PHASE_TABLE_SEND),
        .test_enable (scan_enable),
        .gated_clock (commit_clock)
    );

    always_ff @(posedge commit_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            commit_high <= 32'd0;
        end else if (phase == PHASE_TABLE_SEND) begin
            commit_high <= ahb_hwdata;
        end
    end

    // STAGE_LO is stable while the bus waits on the commit
    assign table_wdata = {commit_high, stage_lo};

    // ------------------------------------------------------------------------
    // Core-clock side
    // ------------------------------------------------------------------------

    // fab_clk is 1:2 of core_clk and edge-aligned. The fab_phase toggle tells
    // core logic which core edges are also fab edges, so a core pulse is
    // held exactly until one fab edge has sampled it.
    logic fab_phase;
    logic phase_seen;
    logic fab_edge_next;

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            fab_phase <= 1'b0;
        end else begin
            fab_phase <= ~fab_phase;
        end
    end

    assign fab_edge_next = (fab_phase == phase_seen);

    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            phase_seen <= 1'b0;
            irq_pending <= 7'd0;
        end else begin
            phase_seen <= fab_phase;
            irq_pending <= (fab_edge_next ? 7'd0 : irq_pending) | irq_event;
        end
    end

    // table requests
    logic table_active;
    logic table_done;

    assign table_done = table_select ? rx_table_done : tx_table_done;
    assign tx_table_req = table_active & ~table_select;
    assign rx_table_req = table_active & table_select;

    always_ff @(posedge core_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            table_active <= 1'b0;
            table_ack <= 1'b0;
        end else begin
            if (table_active & table_done) begin
                table_active <= 1'b0;
                table_ack <= ~table_ack;
            end else if (table_request != table_ack) begin
                table_active <= 1'b1;
            end
        end
    end

    logic table_clock;

    erb_clkgate u_table_gate (
        .clock       (core_clock),
        .enable      (table_active & table_done),
        .test_enable (scan_enable),
        .gated_clock (table_clock)
    );

    always_ff @(posedge table_clock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            table_rdata <= 64'd0;
        end else if (table_active & table_done) begin
            table_rdata <= table_select ? rx_table_rdata : tx_table_rdata;
        end
    end

    // statistics counters
    logic [31:0] counter [18];
    logic        stat_clear;

    always_ff @(posedge fab_clock or negedge fab_reset_n) begin
        if (!fab_reset_n) begin
            stat_clear <= 1'b0;
        end else begin
            stat_clear <= stat_clear_write & (phase == PHASE_WRITE);
        end
    end

    for (genvar n = 0; n < 18; n++) begin : g_counter
        logic        count_clock;
        logic [31:0] count;
        logic [31:0] count_next;

        erb_clkgate u_gate (
            .clock       (core_clock),
            .enable      (stat_event[n] | stat_clear),
            .test_enable (scan_enable),
            .gated_clock (count_clock)
        );

        if (n == 16) begin : g_sum
            logic [32:0] sum;

            assign sum = {1'b0, count} + {17'd0, stat_skip_count};
            assign count_next = sum[32] ? 32'hFFFF_FFFF : sum[31:0];
        end else begin : g_increment
            assign count_next = (&count) ? count : count + 32'd1;
        end

        always_ff @(posedge count_clock or negedge core_reset_n) begin
            if (!core_reset_n) begin
                count <= 32'd0;
            end else begin
                count <= stat_clear ? 32'd0 : count_next;
            end
        end

        assign counter[n] = count;
    end

    always_comb begin
        stat_value = 32'd0;
        if (stat_index < 5'd18) begin
            stat_value = counter[stat_index];
        end
    end

endmodule
