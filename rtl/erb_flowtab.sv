// ----------------------------------------------------------------------------
// erb_flowtab.sv  Flow table with two unit ports and register port
// ----------------------------------------------------------------------------

module erb_flowtab #(
    parameter logic [63:0] SOFTWARE_MASK = 64'h0000_FFFF_FFFF_FFFF,
    parameter logic [63:0] ENABLE_MASK   = 64'h0000_0000_0000_0000
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_enable,
    output logic         init_done,

    input  logic         p0_req,
    input  logic         p0_write,
    input  logic [7:0]   p0_flow,
    input  logic [63:0]  p0_wdata,
    input  logic [63:0]  p0_wmask,
    output logic         p0_grant,
    output logic         p0_rvalid,
    output logic [63:0]  p0_rdata,
    input  logic         p0_lock,
    input  logic [7:0]   p0_lock_flow,

    input  logic         p1_req,
    input  logic         p1_write,
    input  logic [7:0]   p1_flow,
    input  logic [63:0]  p1_wdata,
    input  logic [63:0]  p1_wmask,
    output logic         p1_grant,
    output logic         p1_rvalid,
    output logic [63:0]  p1_rdata,
    input  logic         p1_lock,
    input  logic [7:0]   p1_lock_flow,

    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [7:0]   reg_flow,
    input  logic [63:0]  reg_wdata,
    output logic         reg_done,
    output logic [63:0]  reg_rdata,

    input  logic [255:0] flow_enable,
    output logic [7:0]   busy_query_flow,
    input  logic         busy_query_hit
);

    typedef enum logic [2:0] {
        REG_IDLE,
        REG_READ,
        REG_EVALUATE,
        REG_WRITE,
        REG_DONE
    } reg_state_t;

    localparam logic [5:0] WAIT_LIMIT = 6'd32;

    reg_state_t  reg_state;
    logic [7:0]  clear_index;
    logic [5:0]  reg_wait;
    logic        reg_urgent;
    logic        reg_priority;
    logic        commit_shared;
    logic        commit_active;
    logic        p0_take;
    logic        p1_take;
    logic        slot_free;
    logic        lock_hit;
    logic        reg_read_issue;
    logic        reg_write_issue;
    logic        unit_allowed;
    logic        unit_allowed_q;
    logic [63:0] commit_mask;
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_wdata;
    logic [63:0] ram_wmask;
    logic [63:0] ram_rdata;
    logic        stage1_p0;
    logic        stage1_p1;
    logic        stage1_unit;
    logic [7:0]  stage1_flow;
    logic        stage2_p0;
    logic        stage2_p1;
    logic        stage2_unit;
    logic [7:0]  stage2_flow;

    // ------------------------------------------------------------------------
    // Arbitration
    // ------------------------------------------------------------------------

    // A commit holds off unit accesses to its own entry from its read to
    // its write, so no unit read-modify-write can straddle it. A shared
    // commit writes the software fields alone, which no unit write touches,
    // so it holds off nothing.
    assign commit_active = reg_write & ~commit_shared & ((reg_state == REG_READ) | (reg_state == REG_EVALUATE) | (reg_state == REG_WRITE));

    // After WAIT_LIMIT cycles of wait the register port goes ahead of the
    // units, so that every register access ends within a fixed number of
    // cycles however busy the unit ports are.
    assign reg_urgent = (reg_wait == WAIT_LIMIT);
    assign reg_priority = init_done & reg_urgent & (((reg_state == REG_IDLE) & reg_req) | (reg_state == REG_WRITE));

    assign p0_take = init_done & p0_req & ~reg_priority & ~(commit_active & (p0_flow == reg_flow));
    assign p1_take = init_done & p1_req & ~reg_priority & ~(commit_active & (p1_flow == reg_flow)) & ~p0_take;
    assign slot_free = init_done & ~p0_take & ~p1_take;

    assign p0_grant = p0_take;
    assign p1_grant = p1_take;

    // open unit locks, and unit reads not yet returned, on the register entry
    assign lock_hit = (p0_lock & (p0_lock_flow == reg_flow))
                    | (p1_lock & (p1_lock_flow == reg_flow))
                    | (stage1_unit & (stage1_flow == reg_flow))
                    | (stage2_unit & (stage2_flow == reg_flow));

    assign reg_read_issue = slot_free & (reg_state == REG_IDLE) & reg_req & (reg_urgent | ~(reg_write & lock_hit));
    assign reg_write_issue = slot_free & (reg_state == REG_WRITE);

    // ------------------------------------------------------------------------
    // Register port
    // ------------------------------------------------------------------------

    assign busy_query_flow = reg_flow;

    // unit fields only for a disabled flow with nothing in flight
    assign unit_allowed = ~busy_query_hit
                        & ~flow_enable[reg_flow]
                        & ((ram_rdata & ENABLE_MASK) == 64'd0)
                        & ((reg_wdata & ENABLE_MASK) == 64'd0);

    assign commit_mask = unit_allowed_q ? 64'hFFFF_FFFF_FFFF_FFFF : SOFTWARE_MASK;

    // cycles the access has waited for its read and its write
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_wait <= 6'd0;
        end else if (reg_done) begin
            reg_wait <= 6'd0;
        end else if ((((reg_state == REG_IDLE) & reg_req & ~reg_read_issue) | ((reg_state == REG_WRITE) & ~reg_write_issue)) & ~reg_urgent) begin
            reg_wait <= reg_wait + 6'd1;
        end
    end

    // A commit issued after its wait while a unit holds or requests the
    // entry is shared: it keeps the unit fields whatever the flow's state.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            commit_shared <= 1'b0;
        end else if (reg_read_issue) begin
            commit_shared <= reg_write & (lock_hit | (p0_req & (p0_flow == reg_flow)) | (p1_req & (p1_flow == reg_flow)));
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reg_state <= REG_IDLE;
            unit_allowed_q <= 1'b0;
        end else begin
            case (reg_state)
                REG_IDLE: begin
                    if (reg_read_issue) begin
                        reg_state <= REG_READ;
                    end
                end
                REG_READ: begin
                    reg_state <= REG_EVALUATE;
                end
                REG_EVALUATE: begin
                    unit_allowed_q <= unit_allowed & ~commit_shared;
                    reg_state <= reg_write ? REG_WRITE : REG_IDLE;
                end
                REG_WRITE: begin
                    if (reg_write_issue) begin
                        reg_state <= REG_DONE;
                    end
                end
                default: begin
                    reg_state <= REG_IDLE;
                end
            endcase
        end
    end

    assign reg_done = ((reg_state == REG_EVALUATE) & ~reg_write) | (reg_state == REG_DONE);
    assign reg_rdata = ram_rdata;

    // ------------------------------------------------------------------------
    // Clear after reset
    // ------------------------------------------------------------------------

    logic clear_clock;

    erb_clkgate u_clear_gate (
        .clock       (clock),
        .enable      (~init_done),
        .test_enable (scan_enable),
        .gated_clock (clear_clock)
    );

    always_ff @(posedge clear_clock or negedge reset_n) begin
        if (!reset_n) begin
            clear_index <= 8'd0;
        end else begin
            clear_index <= clear_index + 8'd1;
        end
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            init_done <= 1'b0;
        end else if (!init_done) begin
            init_done <= (clear_index == 8'd255);
        end
    end

    // ------------------------------------------------------------------------
    // Memory port
    // ------------------------------------------------------------------------

    always_comb begin
        ram_enable = 1'b0;
        ram_write = 1'b0;
        ram_address = reg_flow;
        ram_wdata = reg_wdata;
        ram_wmask = commit_mask;
        if (!init_done) begin
            ram_enable = 1'b1;
            ram_write = 1'b1;
            ram_address = clear_index;
            ram_wdata = 64'd0;
            ram_wmask = 64'hFFFF_FFFF_FFFF_FFFF;
        end else if (p0_take) begin
            ram_enable = 1'b1;
            ram_write = p0_write;
            ram_address = p0_flow;
            ram_wdata = p0_wdata;
            ram_wmask = p0_wmask;
        end else if (p1_take) begin
            ram_enable = 1'b1;
            ram_write = p1_write;
            ram_address = p1_flow;
            ram_wdata = p1_wdata;
            ram_wmask = p1_wmask;
        end else if (reg_read_issue) begin
            ram_enable = 1'b1;
        end else if (reg_write_issue) begin
            ram_enable = 1'b1;
            ram_write = 1'b1;
        end
    end

    erb_sram_1p u_ram (
        .clock      (clock),
        .enable     (ram_enable),
        .write      (ram_write),
        .address    (ram_address),
        .write_data (ram_wdata),
        .write_mask (ram_wmask),
        .read_data  (ram_rdata)
    );

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stage1_p0 <= 1'b0;
            stage1_p1 <= 1'b0;
            stage1_unit <= 1'b0;
            stage1_flow <= 8'd0;
            stage2_p0 <= 1'b0;
            stage2_p1 <= 1'b0;
            stage2_unit <= 1'b0;
        end else begin
            stage1_p0 <= p0_take & ~p0_write;
            stage1_p1 <= p1_take & ~p1_write;
            stage1_unit <= (p0_take & ~p0_write) | (p1_take & ~p1_write);
            stage1_flow <= ram_address;
            stage2_p0 <= stage1_p0;
            stage2_p1 <= stage1_p1;
            stage2_unit <= stage1_unit;
        end
    end

    // stage2_flow loads only when stage1_flow differs from it
    logic stage2_clock;

    erb_clkgate u_stage2_gate (
        .clock       (clock),
        .enable      (stage1_flow != stage2_flow),
        .test_enable (scan_enable),
        .gated_clock (stage2_clock)
    );

    always_ff @(posedge stage2_clock or negedge reset_n) begin
        if (!reset_n) begin
            stage2_flow <= 8'd0;
        end else begin
            stage2_flow <= stage1_flow;
        end
    end

    assign p0_rvalid = stage2_p0;
    assign p0_rdata = ram_rdata;
    assign p1_rvalid = stage2_p1;
    assign p1_rdata = ram_rdata;

endmodule
