// ----------------------------------------------------------------------------
// erb_rxparse.sv  Receive parser and cut-through path
// ----------------------------------------------------------------------------

module erb_rxparse (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // configuration
  input  logic          cfg_rx_enable,
  input  logic [15:0]   cfg_ethertype,
  input  logic [47:0]   cfg_src_mac,

  // Ethernet receive FIFO, read side
  input  logic          eth_rx_valid,
  output logic          eth_rx_ready,
  input  logic [31:0]   eth_rx_data,
  input  logic [3:0]    eth_rx_keep,
  input  logic          eth_rx_last,
  input  logic          eth_rx_user,
  input  logic          eth_rx_fifo_full,

  // receive flow table, port p0
  output logic          table_req,
  output logic          table_write,
  output logic [7:0]    table_flow,
  output logic [17:0]   table_wdata,
  output logic [17:0]   table_wmask,
  input  logic          table_grant,
  input  logic          table_rvalid,
  input  logic [17:0]   table_rdata,
  input  logic          table_rdata_enable,
  output logic          table_lock,
  output logic [7:0]    table_lock_flow,

  // frame fields and slot queries for erb_reorder
  output logic [7:0]    frame_flow,
  output logic [15:0]   frame_sequence,
  output logic [8:0]    frame_length,
  input  logic          query_held,
  input  logic          query_pending,

  // slot path
  input  logic          slot_available,
  output logic          slot_open,
  output logic          slot_write_valid,
  output logic [31:0]   slot_write_data,
  output logic          slot_close,
  output logic          slot_close_good,

  // cut-through path through the erb_reorder multiplexer
  input  logic          write_idle,
  output logic          cut_claim,
  output logic          cut_valid,
  input  logic          cut_ready,
  output logic [45:0]   cut_data,
  output logic          cut_close,
  output logic          cut_close_user,
  output logic          cut_done,

  // expected-sequence changes made by the parser
  output logic          update_valid,
  output logic [15:0]   update_expected,
  output logic          update_free_all,
  output logic          update_moved,

  // flow table access for the erb_reorder release engine
  input  logic          engine_read_request,
  input  logic          engine_write_request,
  input  logic [7:0]    engine_flow,
  input  logic [15:0]   engine_write_expected,
  output logic          engine_read_grant,
  output logic          engine_read_done,
  output logic [15:0]   engine_read_expected,
  output logic          engine_write_grant,

  // ACK, NAK, REPLY and RESYNC frames for erb_retx
  output logic          rx_ctl_valid,
  output logic [2:0]    rx_ctl_type,
  output logic [7:0]    rx_ctl_flow,
  output logic [15:0]   rx_ctl_seq,

  // requests for erb_ackq
  output logic          ack_request_valid,
  output logic [2:0]    ack_request_kind,
  output logic [7:0]    ack_request_flow,
  output logic [15:0]   ack_request_sequence,

  // statistics and interrupts
  output logic [17:0]   stat_event,
  output logic [15:0]   stat_skip_count,
  output logic [5:0]    irq_event
);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam logic [3:0] TYPE_DATA  = 4'd0;
  localparam logic [3:0] TYPE_ACK   = 4'd1;
  localparam logic [3:0] TYPE_NAK   = 4'd2;
  localparam logic [3:0] TYPE_SYNC  = 4'd3;
  localparam logic [3:0] TYPE_SKIP  = 4'd4;
  localparam logic [3:0] TYPE_REPLY  = 4'd5;
  localparam logic [3:0] TYPE_RESYNC = 4'd6;

  localparam logic [2:0] REQUEST_ACK     = 3'd0;
  localparam logic [2:0] REQUEST_ACK_NOW = 3'd1;
  localparam logic [2:0] REQUEST_NAK     = 3'd2;
  localparam logic [2:0] REQUEST_REPLY   = 3'd3;
  localparam logic [2:0] REQUEST_RESYNC  = 3'd4;

  localparam logic [1:0] ROUTE_DISCARD = 2'd0;
  localparam logic [1:0] ROUTE_CUT     = 2'd1;
  localparam logic [1:0] ROUTE_SLOT    = 2'd2;

  localparam logic [3:0] OUTCOME_IGNORE       = 4'd0;
  localparam logic [3:0] OUTCOME_HEADER_ERROR = 4'd1;
  localparam logic [3:0] OUTCOME_CUT          = 4'd2;
  localparam logic [3:0] OUTCOME_SLOT         = 4'd3;
  localparam logic [3:0] OUTCOME_SLOT_DROP    = 4'd4;
  localparam logic [3:0] OUTCOME_DUPLICATE    = 4'd5;
  localparam logic [3:0] OUTCOME_CONTROL      = 4'd6;
  localparam logic [3:0] OUTCOME_SYNC         = 4'd7;
  localparam logic [3:0] OUTCOME_SKIP         = 4'd8;
  localparam logic [3:0] OUTCOME_FRAME_ERROR  = 4'd9;
  localparam logic [3:0] OUTCOME_UNSYNCED     = 4'd10;
  localparam logic [3:0] OUTCOME_UNSYNCED_SKIP = 4'd11;

  localparam logic [1:0] OWNER_NONE   = 2'd0;
  localparam logic [1:0] OWNER_HEADER = 2'd1;
  localparam logic [1:0] OWNER_ENGINE = 2'd2;

  localparam logic [15:0] MAX_PAYLOAD = 16'd276;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  // input register
  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_last_q;
  logic        in_user_q;
  logic [3:0]  in_keep_q;
  logic [6:0]  in_index_q;
  logic [6:0]  word_count_q;
  logic        pop;
  logic        pop_allowed;
  logic        in_consume;
  logic        consume_header;
  logic        consume_payload;

  // header fields
  logic        frame_ignore_q;
  logic        mac_high_ok_q;
  logic        mac_low_ok_q;
  logic        ethertype_ok_q;
  logic [3:0]  version_q;
  logic [3:0]  type_q;
  logic [7:0]  flow_q;
  logic [15:0] check_word_q;
  logic [15:0] sequence_q;
  logic [8:0]  length_q;
  logic        length_ok_q;
  logic [6:0]  end_word_q;
  logic        tail_short_q;
  logic [17:0] check_sum_q;
  logic        check_ok_q;
  logic        have_sequence_q;
  logic        have_check_q;
  logic [15:0] length_field;
  logic [15:0] sequence_field;
  logic [17:0] check_total;
  logic        payload_frame;
  logic        control_frame;

  // flow context from the table
  logic        read_issued_q;
  logic        read_done_q;
  logic        rmw_open_q;
  logic [15:0] context_expected_q;
  logic        context_nak_q;
  logic        context_enable_q;
  logic        context_synced_q;
  logic        patch_recent_q;
  logic        patch_valid_q;
  logic [15:0] patch_expected_q;
  logic        patch_now;

  // sequence flags
  logic [15:0] distance;
  logic [15:0] distance_q;
  logic        in_order_q;
  logic        behind_q;
  logic        ahead;
  logic        flags_valid_q;
  logic        query_stage_q;
  logic        query_valid_q;

  // decision
  logic        decide;
  logic        decided_q;
  logic [1:0]  route_q;
  logic [3:0]  outcome_q;
  logic        nak_needed_q;
  logic        resync_needed_q;
  logic        header_ok;
  logic        duplicate;
  logic [3:0]  decision_outcome;
  logic        decision_nak;
  logic        decision_resync;

  // payload realignment
  logic [15:0] previous_q;
  logic        emit_word;
  logic        tail_mark;
  logic        tail_pending_q;
  logic [3:0]  last_keep;
  logic        out_valid_q;
  logic [31:0] out_data_q;
  logic [3:0]  out_keep_q;
  logic        out_last_q;
  logic        out_take;
  logic        out_free;

  // cut-through
  logic        cut_open_q;
  logic        cut_pushed_q;
  logic        aborted_q;
  logic        abort_now;
  logic        first_push;
  logic        overlap_ok;

  // frame end
  logic        frame_ended_q;
  logic        end_user_q;
  logic        end_short_q;
  logic        end_ready;
  logic        end_fired_q;
  logic        end_finish;
  logic [3:0]  final_outcome;
  logic [3:0]  write_outcome;
  logic [1:0]  last_lane;
  logic        end_write_now;
  logic [3:0]  end_outcome_q;
  logic        end_write_pending_q;
  logic        end_event_pending_q;
  logic        end_write_needed;
  logic        end_event_needed;
  logic        end_event_load;
  logic        end_nak;
  logic        end_resync;

  // table port arbitration
  logic        select_end_write;
  logic        select_header_read;
  logic        select_engine_write;
  logic        select_engine_read;
  logic        header_request;
  logic        header_grant;
  logic        header_take;
  logic        header_pending_q;
  logic        end_write_grant;
  logic [1:0]  owner_stage1_q;
  logic [1:0]  owner_stage2_q;
  logic [17:0] end_write_data;
  logic [17:0] end_write_mask;
  logic        engine_read_done_q;
  logic [15:0] engine_read_expected_q;

  // acknowledgment request register
  logic        event_valid_q;
  logic [2:0]  event_kind_q;
  logic [7:0]  event_flow_q;
  logic [15:0] event_sequence_q;
  logic [2:0]  end_event_kind;
  logic [15:0] end_event_sequence;
  logic [2:0]  end_event_kind_q;
  logic [7:0]  end_event_flow_q;
  logic [15:0] end_event_sequence_q;

  // tracker events and statistics
  logic        rx_ctl_valid_q;
  logic [2:0]  rx_ctl_type_q;
  logic [7:0]  rx_ctl_flow_q;
  logic [15:0] rx_ctl_seq_q;
  logic [17:0] stat_event_q;
  logic [15:0] stat_skip_count_q;
  logic [5:0]  irq_event_q;

  // cut-through latency check
  logic [4:0]  latency_q;
  logic        latency_hold;

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------

  // A new frame may start while the previous one finishes, once that one is
  // decided and its cut-through has pushed its first word.
  assign overlap_ok = decided_q & ~(cut_open_q & ~cut_pushed_q);
  assign pop_allowed = (frame_ended_q | (in_valid_q & in_last_q)) ? overlap_ok : 1'b1;
  assign eth_rx_ready = pop_allowed & (~in_valid_q | in_consume);
  assign pop = eth_rx_valid & eth_rx_ready;

  // Word 3 waits only for the previous frame's table write. Its read request
  // is held in a register if not granted at once, which keeps the table's
  // grant out of the receive FIFO's ready.
  assign header_take = in_valid_q & (in_index_q == 7'd3) & (~frame_ended_q | end_finish);
  assign consume_header = (in_index_q == 7'd3) ? header_take : 1'b1;
  assign consume_payload = emit_word ? out_free : 1'b1;
  assign in_consume = in_valid_q & ~(in_last_q & frame_ended_q) & ((in_index_q < 7'd5) ? consume_header : consume_payload);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_valid_q <= 1'b0;
      word_count_q <= '0;
    end else begin
      in_valid_q <= pop | (in_valid_q & ~in_consume);
      if (pop) begin
        if (eth_rx_last) begin
          word_count_q <= '0;
        end else if (word_count_q != 7'd127) begin
          word_count_q <= word_count_q + 7'd1;
        end
      end
    end
  end

  // The FIFO's valid stands in for the pop, whose ready term is deep.
  logic input_clock;

  erb_clkgate u_input_gate (
    .clock        (core_clk),
    .enable       (eth_rx_valid),
    .test_enable  (scan_enable),
    .gated_clock  (input_clock)
  );

  always_ff @(posedge input_clock) begin
    if (pop) begin
      in_data_q <= eth_rx_data;
      in_last_q <= eth_rx_last;
      in_user_q <= eth_rx_user;
      in_keep_q <= eth_rx_keep;
      in_index_q <= word_count_q;
    end
  end

  // ------------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------------

  assign sequence_field = {in_data_q[7:0], in_data_q[15:8]};
  assign length_field = {in_data_q[23:16], in_data_q[31:24]};
  assign check_total = check_sum_q + {2'b00, in_data_q[7:0], in_data_q[15:8]};
  assign payload_frame = (type_q == TYPE_DATA) & length_ok_q;
  assign control_frame = (type_q == TYPE_ACK) | (type_q == TYPE_NAK) | (type_q == TYPE_REPLY) | (type_q == TYPE_RESYNC);

  always_ff @(posedge core_clk) begin
    if (in_consume) begin
      case (in_index_q)
        7'd0: begin
          frame_ignore_q <= ~cfg_rx_enable;
          mac_high_ok_q <= {in_data_q[7:0], in_data_q[15:8], in_data_q[23:16], in_data_q[31:24]} == cfg_src_mac[47:16];
        end
        7'd1: begin
          mac_low_ok_q <= {in_data_q[7:0], in_data_q[15:8]} == cfg_src_mac[15:0];
        end
        7'd5: begin
          // ones' complement sum of the four header words is 0xFFFF exactly
          // when the plain 18-bit sum T has T[15:0] = 0xFFFF - T[17:16]
          check_ok_q <= check_total[15:0] == {14'h3FFF, ~check_total[17:16]};
        end
        default: begin
        end
      endcase
    end
  end

  // Header words 3 and 4 load through a gate each, opened while the word
  // waits in the input register; the consume stays the load condition.
  logic word3_clock;
  logic word4_clock;

  erb_clkgate u_word3_gate (
    .clock        (core_clk),
    .enable       (in_valid_q & (in_index_q == 7'd3)),
    .test_enable  (scan_enable),
    .gated_clock  (word3_clock)
  );

  erb_clkgate u_word4_gate (
    .clock        (core_clk),
    .enable       (in_valid_q & (in_index_q == 7'd4)),
    .test_enable  (scan_enable),
    .gated_clock  (word4_clock)
  );

  always_ff @(posedge word3_clock) begin
    if (in_consume & (in_index_q == 7'd3)) begin
      ethertype_ok_q <= {in_data_q[7:0], in_data_q[15:8]} == cfg_ethertype;
      version_q <= in_data_q[23:20];
      type_q <= in_data_q[19:16];
      flow_q <= in_data_q[31:24];
      check_word_q <= {in_data_q[23:16], in_data_q[31:24]};
    end
  end

  always_ff @(posedge word4_clock) begin
    if (in_consume & (in_index_q == 7'd4)) begin
      sequence_q <= sequence_field;
      length_q <= length_field[8:0];
      if (type_q == TYPE_DATA) begin
        length_ok_q <= (length_field != 16'd0) & (length_field <= MAX_PAYLOAD);
      end else begin
        length_ok_q <= length_field == 16'd0;
      end
      end_word_q <= 7'((10'd21 + {1'b0, length_field[8:0]}) >> 2);
      tail_short_q <= (length_field[1:0] == 2'd1) | (length_field[1:0] == 2'd2);
      check_sum_q <= {2'b00, check_word_q} + {2'b00, sequence_field} + {2'b00, length_field};
    end
  end

  // ------------------------------------------------------------------------
  // Frame progress flags
  // ------------------------------------------------------------------------

  // The next frame's header read can be granted in the cycle that finishes
  // the previous frame, so its sets take priority over the clears.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      have_sequence_q <= 1'b0;
      have_check_q <= 1'b0;
      read_issued_q <= 1'b0;
      rmw_open_q <= 1'b0;
      query_stage_q <= 1'b0;
      query_valid_q <= 1'b0;
    end else begin
      if (end_finish) begin
        have_sequence_q <= 1'b0;
        have_check_q <= 1'b0;
        read_issued_q <= 1'b0;
        rmw_open_q <= 1'b0;
      end
      if (in_consume & (in_index_q == 7'd4)) begin
        have_sequence_q <= 1'b1;
      end
      if (in_consume & (in_index_q == 7'd5)) begin
        have_check_q <= 1'b1;
      end
      if (header_grant) begin
        read_issued_q <= 1'b1;
        rmw_open_q <= 1'b1;
      end
      query_stage_q <= have_sequence_q & ~end_finish;
      query_valid_q <= query_stage_q & have_sequence_q & ~end_finish;
    end
  end

  // ------------------------------------------------------------------------
  // Flow context
  // ------------------------------------------------------------------------

  // A release advance of this frame's flow granted after the header read
  // is applied to the context, so the decision never sees a stale sequence.
  assign patch_now = engine_write_grant & rmw_open_q & (engine_flow == flow_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_done_q <= 1'b0;
      patch_valid_q <= 1'b0;
    end else begin
      if (end_finish) begin
        read_done_q <= 1'b0;
        patch_valid_q <= 1'b0;
      end else begin
        if (table_rvalid & (owner_stage2_q == OWNER_HEADER) & read_issued_q) begin
          read_done_q <= 1'b1;
        end
        if (patch_now & ~read_done_q) begin
          patch_valid_q <= 1'b1;
        end
      end
    end
  end

  // The context loads on the header read's data or on a release write to
  // the open frame's flow; the engine's request stands in for its grant.
  logic context_clock;

  erb_clkgate u_context_gate (
    .clock        (core_clk),
    .enable       ((table_rvalid & (owner_stage2_q == OWNER_HEADER)) | (engine_write_request & rmw_open_q)),
    .test_enable  (scan_enable),
    .gated_clock  (context_clock)
  );

  always_ff @(posedge context_clock) begin
    if (patch_now & ~read_done_q) begin
      patch_expected_q <= engine_write_expected;
    end
    if (table_rvalid & (owner_stage2_q == OWNER_HEADER) & ~read_done_q) begin
      context_enable_q <= table_rdata_enable;
      context_synced_q <= table_rdata[17];
      if (patch_now) begin
        context_expected_q <= engine_write_expected;
        context_nak_q <= 1'b0;
      end else if (patch_valid_q) begin
        context_expected_q <= patch_expected_q;
        context_nak_q <= 1'b0;
      end else begin
        context_expected_q <= table_rdata[15:0];
        context_nak_q <= table_rdata[16];
      end
    end else if (patch_now & read_done_q) begin
      context_expected_q <= engine_write_expected;
      context_nak_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence flags
  // ------------------------------------------------------------------------

  assign distance = sequence_q - context_expected_q;
  assign ahead = ~in_order_q & ~behind_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      flags_valid_q <= 1'b0;
      patch_recent_q <= 1'b0;
    end else begin
      flags_valid_q <= read_done_q & have_sequence_q & ~end_finish;
      patch_recent_q <= patch_now;
    end
  end

  // The flags follow the frame's sequence and the context, so they change
  // only in the cycle after one of those loads; their gate opens on a flag
  // registered from the loads. The flag resets to one, so the flags take
  // their value in the cycle after reset as before.
  logic sequence_load;
  logic context_load;
  logic distance_load;
  logic distance_clock;

  assign sequence_load = in_consume & (in_index_q == 7'd4);
  assign context_load = (table_rvalid & (owner_stage2_q == OWNER_HEADER) & ~read_done_q) | (patch_now & read_done_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      distance_load <= 1'b1;
    end else begin
      distance_load <= sequence_load | context_load;
    end
  end

  erb_clkgate u_distance_gate (
    .clock        (core_clk),
    .enable       (distance_load),
    .test_enable  (scan_enable),
    .gated_clock  (distance_clock)
  );

  always_ff @(posedge distance_clock) begin
    distance_q <= distance;
    in_order_q <= distance == 16'd0;
    behind_q <= distance[15];
  end

  // ------------------------------------------------------------------------
  // Decision
  // ------------------------------------------------------------------------

  assign header_ok = mac_high_ok_q & mac_low_ok_q & ethertype_ok_q & (version_q == 4'd1) & (type_q <= TYPE_RESYNC) & check_ok_q & length_ok_q & (context_enable_q | control_frame);
  assign duplicate = query_held | behind_q;

  always_comb begin
    decision_outcome = OUTCOME_HEADER_ERROR;
    if (frame_ignore_q) begin
      decision_outcome = OUTCOME_IGNORE;
    end else if (~have_check_q | ~header_ok) begin
      decision_outcome = OUTCOME_HEADER_ERROR;
    end else begin
      case (type_q)
        TYPE_DATA: begin
          if (~context_synced_q) begin
            decision_outcome = OUTCOME_UNSYNCED;
          end else if (duplicate) begin
            decision_outcome = OUTCOME_DUPLICATE;
          end else if (in_order_q & ~query_pending & write_idle) begin
            decision_outcome = OUTCOME_CUT;
          end else if (slot_available) begin
            decision_outcome = OUTCOME_SLOT;
          end else begin
            decision_outcome = OUTCOME_SLOT_DROP;
          end
        end
        TYPE_SYNC: begin
          decision_outcome = OUTCOME_SYNC;
        end
        TYPE_SKIP: begin
          decision_outcome = context_synced_q ? OUTCOME_SKIP : OUTCOME_UNSYNCED_SKIP;
        end
        default: begin
          decision_outcome = OUTCOME_CONTROL;
        end
      endcase
    end
  end

  // A NAK is scheduled once per gap (flag in the table) and never while a
  // release of the flow is pending.
  assign decision_nak = (type_q == TYPE_DATA) & context_synced_q & ~duplicate & ahead & ~query_pending & ~context_nak_q;

  // An unsynchronized flow asks the far sender for a SYNC: DATA once, with
  // bit 16 as the flag until the SYNC, and every SKIP copy, whose resend
  // period bounds the rate.
  assign decision_resync = ~context_synced_q & (((type_q == TYPE_DATA) & ~context_nak_q) | (type_q == TYPE_SKIP));

  // Complete headers wait for the table context and the slot query; frames
  // that end inside the header are header errors.
  // A release write to the frame's flow reaches the context at the next edge
  // and the flags one edge later, so no decision is taken in those two cycles.
  assign decide = ~decided_q & (have_check_q ? (read_done_q & flags_valid_q & query_valid_q & ~patch_now & ~patch_recent_q) : (frame_ended_q & (read_done_q | ~read_issued_q)));

  assign cut_claim = decide & (decision_outcome == OUTCOME_CUT);
  assign slot_open = decide & (decision_outcome == OUTCOME_SLOT);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      decided_q <= 1'b0;
      route_q <= ROUTE_DISCARD;
      outcome_q <= OUTCOME_IGNORE;
      nak_needed_q <= 1'b0;
      resync_needed_q <= 1'b0;
    end else begin
      if (end_finish) begin
        decided_q <= 1'b0;
        route_q <= ROUTE_DISCARD;
      end else if (decide) begin
        decided_q <= 1'b1;
        outcome_q <= decision_outcome;
        nak_needed_q <= decision_nak;
        resync_needed_q <= decision_resync;
        if (decision_outcome == OUTCOME_CUT) begin
          route_q <= ROUTE_CUT;
        end else if (decision_outcome == OUTCOME_SLOT) begin
          route_q <= ROUTE_SLOT;
        end else begin
          route_q <= ROUTE_DISCARD;
        end
      end else if (abort_now) begin
        route_q <= ROUTE_DISCARD;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Payload realignment
  // ------------------------------------------------------------------------

  // RapidIO word j holds frame bytes 22+4j to 25+4j: lanes 2-3 of frame word
  // 5+j and lanes 0-1 of word 6+j. A last word of one or two bytes lies in
  // lanes 2-3 of a single frame word and is emitted a cycle after it.
  assign emit_word = payload_frame & (in_index_q >= 7'd6) & (in_index_q <= end_word_q);
  assign tail_mark = payload_frame & (in_index_q == end_word_q) & tail_short_q;

  always_comb begin
    case (length_q[1:0])
      2'd1: last_keep = 4'b0001;
      2'd2: last_keep = 4'b0011;
      2'd3: last_keep = 4'b0111;
      default: last_keep = 4'b1111;
    endcase
  end

  assign out_take = out_valid_q & decided_q & ((route_q == ROUTE_CUT) ? cut_ready : 1'b1);
  assign out_free = ~out_valid_q | out_take;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
      tail_pending_q <= 1'b0;
    end else begin
      if (abort_now) begin
        out_valid_q <= 1'b0;
        tail_pending_q <= 1'b0;
      end else begin
        if (in_consume & emit_word) begin
          out_valid_q <= 1'b1;
        end else if (tail_pending_q & out_free) begin
          out_valid_q <= 1'b1;
        end else if (out_take) begin
          out_valid_q <= 1'b0;
        end
        if (in_consume & tail_mark) begin
          tail_pending_q <= 1'b1;
        end else if (tail_pending_q & out_free) begin
          tail_pending_q <= 1'b0;
        end
      end
    end
  end

  // payload words from word 5 on, and the short tail a cycle later
  logic payload_clock;

  erb_clkgate u_payload_gate (
    .clock        (core_clk),
    .enable       ((in_valid_q & (in_index_q >= 7'd5)) | tail_pending_q),
    .test_enable  (scan_enable),
    .gated_clock  (payload_clock)
  );

  always_ff @(posedge payload_clock) begin
    if (in_consume & (in_index_q >= 7'd5) & (in_index_q <= end_word_q)) begin
      previous_q <= in_data_q[31:16];
    end
    if (in_consume & emit_word) begin
      out_data_q <= {in_data_q[15:0], previous_q};
      out_last_q <= (in_index_q == end_word_q) & ~tail_short_q;
      out_keep_q <= ((in_index_q == end_word_q) & ~tail_short_q) ? last_keep : 4'b1111;
    end else if (tail_pending_q & out_free) begin
      out_data_q <= {16'h0000, previous_q};
      out_last_q <= 1'b1;
      out_keep_q <= last_keep;
    end
  end

  // ------------------------------------------------------------------------
  // Cut-through and slot outputs
  // ------------------------------------------------------------------------

  assign cut_valid = out_valid_q & decided_q & (route_q == ROUTE_CUT);
  assign cut_data = {out_last_q, 1'b0, flow_q, out_keep_q, out_data_q};
  assign first_push = cut_valid & cut_ready & ~cut_pushed_q;

  assign slot_write_valid = out_valid_q & decided_q & (route_q == ROUTE_SLOT);
  assign slot_write_data = out_data_q;

  assign frame_flow = flow_q;
  assign frame_sequence = sequence_q;
  assign frame_length = length_q;

  // A cut-through stalled by a full RapidIO FIFO while the Ethernet receive
  // FIFO is full gives up the frame, so that frames behind it still parse.
  assign abort_now = cut_open_q & out_valid_q & ~cut_ready & eth_rx_fifo_full;

  assign cut_close = (end_ready & cut_open_q & cut_pushed_q) | (abort_now & cut_pushed_q);
  assign cut_close_user = abort_now | (final_outcome != OUTCOME_CUT);
  assign cut_done = (end_ready & cut_open_q) | abort_now;

  assign slot_close = end_ready & (route_q == ROUTE_SLOT);
  assign slot_close_good = final_outcome == OUTCOME_SLOT;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cut_open_q <= 1'b0;
      cut_pushed_q <= 1'b0;
      aborted_q <= 1'b0;
    end else begin
      if (cut_claim) begin
        cut_open_q <= 1'b1;
      end else if (cut_done) begin
        cut_open_q <= 1'b0;
      end
      if (end_finish) begin
        cut_pushed_q <= 1'b0;
        aborted_q <= 1'b0;
      end else begin
        if (first_push) begin
          cut_pushed_q <= 1'b1;
        end
        if (abort_now) begin
          aborted_q <= 1'b1;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Frame end
  // ------------------------------------------------------------------------

  always_comb begin
    if ((outcome_q == OUTCOME_IGNORE) | aborted_q) begin
      final_outcome = OUTCOME_IGNORE;
    end else if (end_user_q) begin
      final_outcome = OUTCOME_FRAME_ERROR;
    end else if (end_short_q) begin
      final_outcome = OUTCOME_HEADER_ERROR;
    end else begin
      final_outcome = outcome_q;
    end
  end

  // The ACK queue request is taken over at the frame end, so the next frame
  // waits only for the table write and the request register.
  assign end_ready = frame_ended_q & decided_q & ~out_valid_q & ~tail_pending_q & ~end_fired_q & ~end_event_pending_q;
  assign end_nak = nak_needed_q & ((final_outcome == OUTCOME_SLOT) | (final_outcome == OUTCOME_SLOT_DROP));
  assign end_resync = resync_needed_q & ((final_outcome == OUTCOME_UNSYNCED) | (final_outcome == OUTCOME_UNSYNCED_SKIP));
  assign end_write_needed = (final_outcome == OUTCOME_CUT) | (final_outcome == OUTCOME_SYNC) | (final_outcome == OUTCOME_SKIP) | end_nak
                            | (end_resync & (final_outcome == OUTCOME_UNSYNCED));
  assign end_event_needed = (final_outcome == OUTCOME_CUT) | (final_outcome == OUTCOME_DUPLICATE) | (final_outcome == OUTCOME_SYNC) | (final_outcome == OUTCOME_SKIP) | end_nak
                            | end_resync;
  assign end_finish = end_fired_q & ~end_write_pending_q;
  assign end_write_now = end_ready & end_write_needed;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      frame_ended_q <= 1'b0;
      end_fired_q <= 1'b0;
      end_write_pending_q <= 1'b0;
      end_event_pending_q <= 1'b0;
      end_outcome_q <= OUTCOME_IGNORE;
    end else begin
      if (end_finish) begin
        frame_ended_q <= 1'b0;
        end_fired_q <= 1'b0;
      end else if (in_consume & in_last_q) begin
        frame_ended_q <= 1'b1;
      end
      if (end_ready) begin
        end_fired_q <= 1'b1;
        end_outcome_q <= final_outcome;
        end_write_pending_q <= end_write_needed & ~end_write_grant;
      end else if (end_write_grant) begin
        end_write_pending_q <= 1'b0;
      end
      if (end_ready) begin
        end_event_pending_q <= end_event_needed;
      end else if (end_event_load) begin
        end_event_pending_q <= 1'b0;
      end
    end
  end

  // byte lane of the frame's last byte, (21 + length) mod 4
  assign last_lane = length_q[1:0] + 2'd1;

  always_ff @(posedge core_clk) begin
    if (in_consume & in_last_q) begin
      end_user_q <= in_user_q;
      end_short_q <= (in_index_q < 7'd5) | (payload_frame & ((in_index_q < end_word_q) | ((in_index_q == end_word_q) & ~in_keep_q[last_lane])));
    end
  end

  // ------------------------------------------------------------------------
  // Flow table port
  // ------------------------------------------------------------------------

  // Priority: the finishing frame's write, the next frame's header read,
  // then the release engine. A frame's write always precedes the next read.
  assign header_request = header_take | header_pending_q;
  // The frame's write is requested in its end cycle and held if not granted.
  assign select_end_write = end_write_pending_q | end_write_now;
  assign select_header_read = ~select_end_write & header_request;
  assign select_engine_write = ~select_end_write & ~select_header_read & engine_write_request & ~event_valid_q & ~end_event_pending_q;
  assign select_engine_read = ~select_end_write & ~select_header_read & ~select_engine_write & engine_read_request;

  assign header_grant = table_grant & select_header_read;
  assign end_write_grant = table_grant & select_end_write;
  assign engine_write_grant = table_grant & select_engine_write;
  assign engine_read_grant = table_grant & select_engine_read;

  assign write_outcome = end_fired_q ? end_outcome_q : final_outcome;

  always_comb begin
    end_write_data = {2'b10, sequence_q};
    end_write_mask = 18'h3FFFF;
    case (write_outcome)
      OUTCOME_CUT: begin
        end_write_data = {2'b10, sequence_q + 16'd1};
      end
      OUTCOME_SKIP: begin
        if (~ahead) begin
          end_write_mask = 18'h00000;
        end
      end
      OUTCOME_SLOT, OUTCOME_SLOT_DROP, OUTCOME_UNSYNCED: begin
        end_write_data = 18'h10000;
        end_write_mask = 18'h10000;
      end
      default: begin
      end
    endcase
  end

  assign table_req = select_end_write | select_header_read | select_engine_write | select_engine_read;
  assign table_write = select_end_write | select_engine_write;
  assign table_flow = (select_header_read & ~header_pending_q) ? in_data_q[31:24] : ((select_engine_write | select_engine_read) ? engine_flow : flow_q);
  assign table_wdata = select_engine_write ? {2'b00, engine_write_expected} : end_write_data;
  assign table_wmask = select_engine_write ? 18'h1FFFF : end_write_mask;
  assign table_lock = rmw_open_q;
  assign table_lock_flow = flow_q;

  // expected-sequence changes for erb_reorder
  assign update_valid = end_write_grant & ((write_outcome == OUTCOME_CUT) | (write_outcome == OUTCOME_SYNC) | (write_outcome == OUTCOME_SKIP));
  assign update_expected = (write_outcome == OUTCOME_CUT) ? sequence_q + 16'd1 : ((write_outcome == OUTCOME_SKIP) & ~ahead) ? context_expected_q : sequence_q;
  assign update_free_all = write_outcome == OUTCOME_SYNC;
  assign update_moved = (write_outcome != OUTCOME_SKIP) | ahead;

  // read data owners, two cycles from grant to read data
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      header_pending_q <= 1'b0;
      owner_stage1_q <= OWNER_NONE;
      owner_stage2_q <= OWNER_NONE;
      engine_read_done_q <= 1'b0;
    end else begin
      header_pending_q <= header_request & ~header_grant;
      if (header_grant) begin
        owner_stage1_q <= OWNER_HEADER;
      end else if (engine_read_grant) begin
        owner_stage1_q <= OWNER_ENGINE;
      end else begin
        owner_stage1_q <= OWNER_NONE;
      end
      owner_stage2_q <= owner_stage1_q;
      engine_read_done_q <= table_rvalid & (owner_stage2_q == OWNER_ENGINE);
    end
  end

  logic engine_read_clock;

  erb_clkgate u_engine_read_gate (
    .clock        (core_clk),
    .enable       (table_rvalid & (owner_stage2_q == OWNER_ENGINE)),
    .test_enable  (scan_enable),
    .gated_clock  (engine_read_clock)
  );

  always_ff @(posedge engine_read_clock) begin
    if (table_rvalid & (owner_stage2_q == OWNER_ENGINE)) begin
      engine_read_expected_q <= table_rdata[15:0];
    end
  end

  assign engine_read_done = engine_read_done_q;
  assign engine_read_expected = engine_read_expected_q;

  // ------------------------------------------------------------------------
  // Acknowledgment requests
  // ------------------------------------------------------------------------

  assign end_event_load = end_event_pending_q & ~end_write_pending_q & ~event_valid_q;

  always_comb begin
    end_event_kind = REQUEST_REPLY;
    end_event_sequence = sequence_q;
    case (final_outcome)
      OUTCOME_CUT: begin
        end_event_kind = REQUEST_ACK;
      end
      OUTCOME_DUPLICATE: begin
        end_event_kind = REQUEST_ACK_NOW;
      end
      OUTCOME_SLOT, OUTCOME_SLOT_DROP: begin
        end_event_kind = REQUEST_NAK;
        end_event_sequence = context_expected_q;
      end
      OUTCOME_UNSYNCED, OUTCOME_UNSYNCED_SKIP: begin
        end_event_kind = REQUEST_RESYNC;
        end_event_sequence = 16'd0;
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_valid_q <= 1'b0;
    end else begin
      event_valid_q <= engine_write_grant | end_event_load;
    end
  end

  // The engine's request and the pending end event stand in for the
  // grant and the load, which wait on the table port and the request
  // register.
  logic event_clock;
  logic end_clock;

  erb_clkgate u_event_gate (
    .clock        (core_clk),
    .enable       (engine_write_request | end_event_pending_q),
    .test_enable  (scan_enable),
    .gated_clock  (event_clock)
  );

  erb_clkgate u_end_gate (
    .clock        (core_clk),
    .enable       (end_ready),
    .test_enable  (scan_enable),
    .gated_clock  (end_clock)
  );

  always_ff @(posedge event_clock) begin
    if (engine_write_grant) begin
      event_kind_q <= REQUEST_ACK;
      event_flow_q <= engine_flow;
      event_sequence_q <= engine_write_expected;
    end else if (end_event_load) begin
      event_kind_q <= end_event_kind_q;
      event_flow_q <= end_event_flow_q;
      event_sequence_q <= end_event_sequence_q;
    end
  end

  always_ff @(posedge end_clock) begin
    end_event_kind_q <= end_event_kind;
    end_event_flow_q <= flow_q;
    end_event_sequence_q <= end_event_sequence;
    rx_ctl_type_q <= type_q[2:0];
    rx_ctl_flow_q <= flow_q;
    rx_ctl_seq_q <= sequence_q;
    stat_skip_count_q <= distance_q;
  end

  assign ack_request_valid = event_valid_q;
  assign ack_request_kind = event_kind_q;
  assign ack_request_flow = event_flow_q;
  assign ack_request_sequence = event_sequence_q;

  // ------------------------------------------------------------------------
  // Tracker events and statistics
  // ------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rx_ctl_valid_q <= 1'b0;
      stat_event_q <= '0;
      irq_event_q <= '0;
    end else begin
      rx_ctl_valid_q <= end_ready & (final_outcome == OUTCOME_CONTROL);

      stat_event_q <= '0;
      irq_event_q <= '0;
      stat_event_q[9] <= pop;
      if (end_ready) begin
        stat_event_q[8] <= (final_outcome == OUTCOME_CUT) | (final_outcome == OUTCOME_SLOT);
        stat_event_q[10] <= final_outcome == OUTCOME_HEADER_ERROR;
        stat_event_q[11] <= (final_outcome == OUTCOME_DUPLICATE) | (final_outcome == OUTCOME_UNSYNCED);
        stat_event_q[12] <= end_nak;
        stat_event_q[13] <= final_outcome == OUTCOME_SLOT_DROP;
        stat_event_q[16] <= ((final_outcome == OUTCOME_SYNC) | (final_outcome == OUTCOME_SKIP)) & ahead & context_synced_q;
        stat_event_q[17] <= final_outcome == OUTCOME_FRAME_ERROR;
        irq_event_q[1] <= final_outcome == OUTCOME_HEADER_ERROR;
        irq_event_q[2] <= final_outcome == OUTCOME_SLOT_DROP;
        irq_event_q[4] <= final_outcome == OUTCOME_FRAME_ERROR;
      end
    end
  end

  assign rx_ctl_valid = rx_ctl_valid_q;
  assign rx_ctl_type = rx_ctl_type_q;
  assign rx_ctl_flow = rx_ctl_flow_q;
  assign rx_ctl_seq = rx_ctl_seq_q;
  assign stat_event = stat_event_q;
  assign stat_skip_count = stat_skip_count_q;
  assign irq_event = irq_event_q;

  // ------------------------------------------------------------------------
  // Cut-through latency
  // ------------------------------------------------------------------------

  // Cycles from the pop of word 0 to the first cut-through push. Only cycles
  // in which the parser wants words 1 to 6 from an empty receive FIFO, or the
  // RapidIO FIFO is full, are not counted.
  assign latency_hold = (eth_rx_ready & ~eth_rx_valid & (word_count_q != 7'd0) & (word_count_q <= 7'd6)) | (cut_open_q & ~cut_ready);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      latency_q <= '0;
    end else begin
      if (pop & (word_count_q == 7'd0)) begin
        latency_q <= 5'd1;
      end else if (~latency_hold & (latency_q != 5'd31)) begin
        latency_q <= latency_q + 5'd1;
      end
    end
  end

  // every flop behind first_push is reset, so no disable term is needed
  property cut_through_latency;
    @(posedge core_clk) first_push |-> (latency_q <= 5'd13);
  endproperty

  cut_latency_bound: assert property (cut_through_latency);

endmodule
