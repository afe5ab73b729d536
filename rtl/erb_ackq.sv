// ----------------------------------------------------------------------------
// erb_ackq.sv  Acknowledgment scheduler queue
// ----------------------------------------------------------------------------

module erb_ackq (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // configuration
  input  logic [7:0]    cfg_ack_threshold,
  input  logic [15:0]   cfg_ack_holdoff,
  input  logic          tick,

  // requests from erb_rxparse
  input  logic          request_valid,
  input  logic [2:0]    request_kind,
  input  logic [7:0]    request_flow,
  input  logic [15:0]   request_sequence,

  // receive flow table, port p1 (read only)
  output logic          table_req,
  output logic [7:0]    table_flow,
  input  logic          table_grant,
  input  logic          table_rvalid,
  input  logic [17:0]   table_rdata,

  // control frame requests for erb_txsend
  output logic          ctl_valid,
  input  logic          ctl_ready,
  output logic [2:0]    ctl_type,
  output logic [7:0]    ctl_flow,
  output logic [15:0]   ctl_seq
);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam int ENTRIES = 16;

  localparam logic [2:0] REQUEST_ACK     = 3'd0;
  localparam logic [2:0] REQUEST_ACK_NOW = 3'd1;
  localparam logic [2:0] REQUEST_NAK     = 3'd2;
  localparam logic [2:0] REQUEST_REPLY   = 3'd3;
  localparam logic [2:0] REQUEST_RESYNC  = 3'd4;

  localparam logic [2:0] FRAME_ACK    = 3'd1;
  localparam logic [2:0] FRAME_NAK    = 3'd2;
  localparam logic [2:0] FRAME_REPLY  = 3'd5;
  localparam logic [2:0] FRAME_RESYNC = 3'd6;

  localparam logic [2:0] SEND_IDLE     = 3'd0;
  localparam logic [2:0] SEND_READ     = 3'd1;
  localparam logic [2:0] SEND_WAIT     = 3'd2;
  localparam logic [2:0] SEND_SEQUENCE = 3'd3;
  localparam logic [2:0] SEND_PRESENT  = 3'd4;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  // entries
  logic [ENTRIES-1:0]        entry_valid_q;
  logic [ENTRIES-1:0][7:0]   entry_flow_q;
  logic [ENTRIES-1:0]        ack_owed_q;
  logic [ENTRIES-1:0]        ack_due_q;
  logic [ENTRIES-1:0][7:0]   ack_count_q;
  logic [ENTRIES-1:0][15:0]  ack_timer_q;
  logic [ENTRIES-1:0]        ack_expired_q;
  logic [ENTRIES-1:0][15:0]  timer_next;
  logic [ENTRIES-1:0]        nak_owed_q;
  logic [ENTRIES-1:0][15:0]  nak_sequence_q;
  logic [ENTRIES-1:0]        reply_owed_q;
  logic [ENTRIES-1:0][15:0]  reply_sequence_q;
  logic [ENTRIES-1:0]        resync_owed_q;

  // request lookup
  logic [ENTRIES-1:0]        match;
  logic                      hit;
  logic [ENTRIES-1:0]        free_vector;
  logic                      free_found;
  logic [ENTRIES-1:0]        free_first;
  logic [ENTRIES-1:0]        ack_only;
  logic [ENTRIES-1:0]        picked;
  logic [ENTRIES-1:0]        yield_vector;
  logic                      yield_found;
  logic [ENTRIES-1:0]        yield_first;
  logic [ENTRIES-1:0]        target;
  logic                      ack_kind;
  logic                      drain;
  logic [ENTRIES-1:0]        entry_enable;
  logic [7:0]                threshold;

  // sender
  logic [ENTRIES-1:0]        ready_vector;
  logic [ENTRIES-1:0]        ready_upper;
  logic [ENTRIES-1:0]        below_pointer;
  logic                      pick_found;
  logic [3:0]                pick_index;
  logic                      pick_valid_q;
  logic [3:0]                pick_index_q;
  logic [3:0]                pointer_q;
  logic [2:0]                send_state_q;
  logic                      snapshot;
  logic [ENTRIES-1:0]        send_select;
  logic                      send_reply;
  logic                      send_resync;
  logic                      send_nak;
  logic [2:0]                ctl_type_q;
  logic [7:0]                ctl_flow_q;
  logic [15:0]               ctl_seq_q;
  logic [15:0]               read_expected_q;
  logic                      read_synced_q;

  // ------------------------------------------------------------------------
  // Request lookup
  // ------------------------------------------------------------------------

  // One entry per flow: a request for a queued flow merges into its entry.
  // A request of any kind that finds the queue full makes every queued ACK
  // due, so the queue drains. An ACK request is then dropped. A NAK, REPLY
  // or RESYNC request takes over the first entry that owes only an ACK and
  // is not the sender's pick, and that ACK is dropped; with no such entry
  // the request is dropped too. The queue takes every request at once,
  // because a request that waited for room would hold the receive parser
  // for as long as eth_tx takes no frame.
  assign threshold = (cfg_ack_threshold == 8'd0) ? 8'd1 : cfg_ack_threshold;
  assign ack_kind = (request_kind == REQUEST_ACK) | (request_kind == REQUEST_ACK_NOW);
  assign free_vector = ~entry_valid_q;
  assign free_found = |free_vector;
  assign free_first = free_vector & ~(free_vector - ENTRIES'(1));

  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign match[i] = entry_valid_q[i] & (entry_flow_q[i] == request_flow);
    assign ack_only[i] = ack_owed_q[i] & ~nak_owed_q[i] & ~reply_owed_q[i] & ~resync_owed_q[i];
    assign picked[i] = pick_valid_q & (pick_index_q == 4'(i));
  end

  assign hit = |match;
  assign yield_vector = ack_only & ~picked;
  assign yield_found = |yield_vector;
  assign yield_first = yield_vector & ~(yield_vector - ENTRIES'(1));

  always_comb begin
    target = '0;
    if (request_valid) begin
      if (hit) begin
        target = match;
      end else if (free_found) begin
        target = free_first;
      end else if (~ack_kind & yield_found) begin
        target = yield_first;
      end
    end
  end

  assign drain = request_valid & ~hit & ~free_found;

  // ------------------------------------------------------------------------
  // Entries
  // ------------------------------------------------------------------------

  assign send_select = snapshot ? (ENTRIES'(1) << pick_index_q) : '0;
  assign send_reply = reply_owed_q[pick_index_q];
  assign send_resync = ~send_reply & resync_owed_q[pick_index_q];
  assign send_nak = ~send_reply & ~send_resync & nak_owed_q[pick_index_q];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic       ack_owed;
    logic       ack_due;
    logic       nak_owed;
    logic       reply_owed;
    logic       resync_owed;
    logic [7:0] ack_count;
    logic       valid_mismatch;
    logic       entry_clock;

    always_comb begin
      ack_owed = ack_owed_q[i];
      ack_due = ack_due_q[i] | (drain & ack_owed_q[i]);
      nak_owed = nak_owed_q[i];
      reply_owed = reply_owed_q[i];
      resync_owed = resync_owed_q[i];
      ack_count = ack_count_q[i];

      // the sender takes one kind at a time: REPLY, RESYNC, NAK, then ACK
      if (send_select[i]) begin
        if (send_reply) begin
          reply_owed = 1'b0;
        end else if (send_resync) begin
          resync_owed = 1'b0;
        end else if (send_nak) begin
          nak_owed = 1'b0;
        end else begin
          ack_owed = 1'b0;
          ack_due = 1'b0;
          ack_count = 8'd0;
        end
      end

      if (target[i]) begin
        if (~hit) begin
          ack_owed = 1'b0;
          ack_due = 1'b0;
          nak_owed = 1'b0;
          reply_owed = 1'b0;
          resync_owed = 1'b0;
          ack_count = 8'd0;
        end
        case (request_kind)
          REQUEST_NAK: begin
            nak_owed = 1'b1;
          end
          // the REPLY answers the flow's SYNC, which cancels a RESYNC owed
          REQUEST_REPLY: begin
            reply_owed = 1'b1;
            resync_owed = 1'b0;
          end
          REQUEST_RESYNC: begin
            resync_owed = 1'b1;
          end
          default: begin
            if (ack_count != 8'hFF) begin
              ack_count = ack_count + 8'd1;
            end
            ack_owed = 1'b1;
            ack_due = ack_due | (ack_count >= threshold) | (request_kind == REQUEST_ACK_NOW);
          end
        endcase
      end
    end

    // Entry gate
    // A request can only land on a free entry, on its own flow's entry or
    // on an entry that owes an ACK, and a full-queue drain only touches
    // entries that owe an ACK, so this shallow decode covers every target
    // without the priority pick. The
    // valid bit is rewritten from the owed bits every cycle, so a mismatch
    // between them also opens the gate, which keeps a closed gate exact in
    // any state.
    assign valid_mismatch = entry_valid_q[i] ^ (ack_owed_q[i] | nak_owed_q[i] | reply_owed_q[i] | resync_owed_q[i]);
    assign entry_enable[i] = send_select[i] | (request_valid & (~entry_valid_q[i] | match[i] | ack_owed_q[i])) | valid_mismatch;

    erb_clkgate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_enable[i]),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry_valid_q[i] <= 1'b0;
        ack_owed_q[i] <= 1'b0;
        ack_due_q[i] <= 1'b0;
        nak_owed_q[i] <= 1'b0;
        reply_owed_q[i] <= 1'b0;
        resync_owed_q[i] <= 1'b0;
        ack_count_q[i] <= '0;
      end else begin
        entry_valid_q[i] <= ack_owed | nak_owed | reply_owed | resync_owed;
        ack_owed_q[i] <= ack_owed;
        ack_due_q[i] <= ack_due;
        nak_owed_q[i] <= nak_owed;
        reply_owed_q[i] <= reply_owed;
        resync_owed_q[i] <= resync_owed;
        ack_count_q[i] <= ack_count;
      end
    end

    always_ff @(posedge entry_clock) begin
      if (target[i] & ~hit) begin
        entry_flow_q[i] <= request_flow;
      end
      if (target[i] & (request_kind == REQUEST_NAK)) begin
        nak_sequence_q[i] <= request_sequence;
      end
      if (target[i] & (request_kind == REQUEST_REPLY)) begin
        reply_sequence_q[i] <= request_sequence;
      end
    end
  end

  // holdoff starts with the first ACK owed
  for (genvar i = 0; i < ENTRIES; i++) begin : g_timer
    logic timer_zero;
    logic expired_mismatch;
    logic timer_enable;
    logic timer_clock;

    always_comb begin
      timer_next[i] = ack_timer_q[i];
      if (target[i] & ack_kind & (~hit | ~ack_owed_q[i] | (send_select[i] & ~send_reply & ~send_resync & ~send_nak))) begin
        timer_next[i] = cfg_ack_holdoff;
      end else if (tick & (ack_timer_q[i] != 16'd0)) begin
        timer_next[i] = ack_timer_q[i] - 16'd1;
      end
    end

    // Timer gate
    // A load is a request on the entry, which the entry gate's enable
    // covers; a step needs a tick and a running timer. The expiry flag is
    // rewritten from the timer every cycle, so a flag that disagrees with
    // the timer (only after reset, when the timer has no reset) opens it.
    assign timer_zero = ack_timer_q[i] == 16'd0;
    assign expired_mismatch = ack_expired_q[i] ^ timer_zero;
    assign timer_enable = entry_enable[i] | (tick & ~timer_zero) | expired_mismatch;

    erb_clkgate u_timer_gate (
      .clock       (core_clk),
      .enable      (timer_enable),
      .test_enable (scan_enable),
      .gated_clock (timer_clock)
    );

    always_ff @(posedge timer_clock) begin
      ack_timer_q[i] <= timer_next[i];
    end

    // expiry is registered with the timer, which keeps the counter out of the
    // sender's pick path
    always_ff @(posedge timer_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        ack_expired_q[i] <= 1'b0;
      end else begin
        ack_expired_q[i] <= timer_next[i] == 16'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Sender
  // ------------------------------------------------------------------------

  for (genvar i = 0; i < ENTRIES; i++) begin : g_ready
    assign ready_vector[i] = entry_valid_q[i] & (reply_owed_q[i] | resync_owed_q[i] | nak_owed_q[i] | (ack_owed_q[i] & (ack_due_q[i] | ack_expired_q[i])));
  end

  assign below_pointer = (ENTRIES'(1) << pointer_q) - ENTRIES'(1);
  assign ready_upper = ready_vector & ~below_pointer;

  // round robin from the entry after the last one sent
  always_comb begin
    pick_found = 1'b0;
    pick_index = '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (ready_vector[i]) begin
        pick_found = 1'b1;
        pick_index = 4'(i);
      end
    end
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (ready_upper[i]) begin
        pick_index = 4'(i);
      end
    end
  end

  // Only the sender takes work out of an entry, so a registered pick is
  // still ready when the sender returns to idle.
  assign snapshot = (send_state_q == SEND_IDLE) & pick_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pick_valid_q <= 1'b0;
      pick_index_q <= '0;
      pointer_q <= '0;
      send_state_q <= SEND_IDLE;
    end else begin
      pick_valid_q <= pick_found;
      pick_index_q <= pick_index;
      case (send_state_q)
        SEND_IDLE: begin
          if (snapshot) begin
            pointer_q <= pick_index_q + 4'd1;
            if (send_reply | send_resync | send_nak) begin
              send_state_q <= SEND_PRESENT;
            end else begin
              send_state_q <= SEND_READ;
            end
          end
        end
        SEND_READ: begin
          if (table_grant) begin
            send_state_q <= SEND_WAIT;
          end
        end
        SEND_WAIT: begin
          if (table_rvalid) begin
            send_state_q <= SEND_SEQUENCE;
          end
        end
        // An ACK of a flow that reads SYNCED = 0 is dropped: its EXPECTED
        // was written by a commit and is not valid, so the ACK would retire
        // the far sender's frames that this end never delivered. The entry
        // gave up the ACK at the snapshot, so nothing is left owed.
        SEND_SEQUENCE: begin
          send_state_q <= read_synced_q ? SEND_PRESENT : SEND_IDLE;
        end
        default: begin
          if (ctl_ready) begin
            send_state_q <= SEND_IDLE;
          end
        end
      endcase
    end
  end

  // The ACK carries expected - 1, read from the table just before it is
  // offered, so it is at most a few cycles old when the frame is built.
  // SYNCED (bit 17) is read with it: a flow whose unit fields a commit
  // wrote with SYNCED = 0 sends no ACK until a SYNC or SKIP synchronizes it.
  logic control_enable;
  logic control_clock;
  logic expected_enable;
  logic expected_clock;

  // control frame fields load once per frame sent
  assign control_enable = snapshot | (send_state_q == SEND_SEQUENCE);

  erb_clkgate u_control_gate (
    .clock       (core_clk),
    .enable      (control_enable),
    .test_enable (scan_enable),
    .gated_clock (control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (snapshot) begin
      ctl_flow_q <= entry_flow_q[pick_index_q];
      if (send_reply) begin
        ctl_type_q <= FRAME_REPLY;
        ctl_seq_q <= reply_sequence_q[pick_index_q];
      end else if (send_resync) begin
        ctl_type_q <= FRAME_RESYNC;
        ctl_seq_q <= 16'd0;
      end else if (send_nak) begin
        ctl_type_q <= FRAME_NAK;
        ctl_seq_q <= nak_sequence_q[pick_index_q];
      end else begin
        ctl_type_q <= FRAME_ACK;
      end
    end else if (send_state_q == SEND_SEQUENCE) begin
      ctl_seq_q <= read_expected_q - 16'd1;
    end
  end

  // table read data
  assign expected_enable = (send_state_q == SEND_WAIT) & table_rvalid;

  erb_clkgate u_expected_gate (
    .clock       (core_clk),
    .enable      (expected_enable),
    .test_enable (scan_enable),
    .gated_clock (expected_clock)
  );

  always_ff @(posedge expected_clock) begin
    read_expected_q <= table_rdata[15:0];
    read_synced_q <= table_rdata[17];
  end

  assign table_req = send_state_q == SEND_READ;
  assign table_flow = ctl_flow_q;

  assign ctl_valid = send_state_q == SEND_PRESENT;
  assign ctl_type = ctl_type_q;
  assign ctl_flow = ctl_flow_q;
  assign ctl_seq = ctl_seq_q;

endmodule
