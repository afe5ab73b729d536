// ----------------------------------------------------------------------------
// erb_reorder.sv  Reorder slots, release engine and output multiplexer
// ----------------------------------------------------------------------------

module erb_reorder #(
  parameter int N_TRACK = 24
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // frame fields and slot queries from erb_rxparse
  input  logic [7:0]    frame_flow,
  input  logic [15:0]   frame_sequence,
  input  logic [8:0]    frame_length,
  output logic          query_held,
  output logic          query_pending,

  // slot path
  output logic          slot_available,
  input  logic          slot_open,
  input  logic          slot_write_valid,
  input  logic [31:0]   slot_write_data,
  input  logic          slot_close,
  input  logic          slot_close_good,

  // cut-through path
  output logic          write_idle,
  input  logic          cut_claim,
  input  logic          cut_valid,
  output logic          cut_ready,
  input  logic [45:0]   cut_data,
  input  logic          cut_close,
  input  logic          cut_close_user,
  input  logic          cut_done,

  // expected-sequence changes made by the parser
  input  logic          update_valid,
  input  logic [15:0]   update_expected,
  input  logic          update_free_all,
  input  logic          update_moved,

  // flow table access through erb_rxparse
  output logic          engine_read_request,
  output logic          engine_write_request,
  output logic [7:0]    engine_flow,
  output logic [15:0]   engine_write_expected,
  input  logic          engine_read_grant,
  input  logic          engine_read_done,
  input  logic [15:0]   engine_read_expected,
  input  logic          engine_write_grant,

  // RapidIO transmit FIFO, write side
  output logic          rio_write_valid,
  input  logic          rio_write_ready,
  output logic [45:0]   rio_write_data,
  output logic          rio_write_hold,
  output logic          rio_write_close,
  output logic          rio_write_close_last,
  output logic          rio_write_close_user,

  // reorder ring memory
  output logic          ring_write_enable,
  output logic [10:0]   ring_write_address,
  output logic [31:0]   ring_write_data,
  output logic [3:0]    ring_write_mask,
  output logic          ring_read_enable,
  output logic [10:0]   ring_read_address,
  input  logic [31:0]   ring_read_data,

  // in-flight query for register commits
  input  logic [7:0]    busy_query_flow,
  output logic          busy_query_hit
);

  // ------------------------------------------------------------------------
  // Codes
  // ------------------------------------------------------------------------

  localparam int INDEX = $clog2(N_TRACK);
  localparam logic [10:0] SLOT_WORDS = 11'd72;

  localparam logic [2:0] ENGINE_IDLE    = 3'd0;
  localparam logic [2:0] ENGINE_READ    = 3'd1;
  localparam logic [2:0] ENGINE_WAIT    = 3'd2;
  localparam logic [2:0] ENGINE_COMPARE = 3'd3;
  localparam logic [2:0] ENGINE_RESULT  = 3'd4;
  localparam logic [2:0] ENGINE_CLAIM   = 3'd5;
  localparam logic [2:0] ENGINE_RELEASE = 3'd6;
  localparam logic [2:0] ENGINE_ADVANCE = 3'd7;

  localparam logic [1:0] OWNER_IDLE    = 2'd0;
  localparam logic [1:0] OWNER_CUT     = 2'd1;
  localparam logic [1:0] OWNER_RELEASE = 2'd2;

  // ------------------------------------------------------------------------
  // Declarations
  // ------------------------------------------------------------------------

  // slot state
  logic [N_TRACK-1:0]       slot_valid_q;
  logic [N_TRACK-1:0]       slot_open_q;
  logic [N_TRACK-1:0]       slot_check_q;
  logic [N_TRACK-1:0][7:0]  slot_flow;
  logic [N_TRACK-1:0][8:0]  slot_length;
  logic [N_TRACK-1:0]       slot_load;
  logic                     slot_state_enable;
  logic                     slot_state_clock;
  logic                     slot_change_q;
  logic                     slot_change_clock;

  // per-slot comparisons
  logic [N_TRACK-1:0]       held_match;
  logic [N_TRACK-1:0]       pending_match;
  logic [N_TRACK-1:0]       compare_match;
  logic [N_TRACK-1:0]       compare_flow_match;
  logic [N_TRACK-1:0]       free_slot;
  logic [N_TRACK-1:0]       mark_slot;
  logic [N_TRACK-1:0]       busy_match;
  logic [N_TRACK-1:0]       protect;
  logic [N_TRACK-1:0]       direct_free;
  logic [N_TRACK-1:0]       miss_clear;

  // queries
  logic [7:0]               query_flow_q;
  logic [15:0]              query_sequence_q;
  logic                     query_held_q;
  logic                     query_pending_q;
  logic                     engine_on_query;
  logic                     query_enable;
  logic                     query_clock;

  // allocation
  logic [N_TRACK-1:0]       free_vector;
  logic                     free_found;
  logic [INDEX-1:0]         free_pick;
  logic                     slot_available_q;
  logic [INDEX-1:0]         free_index_q;
  logic [10:0]              free_base_q;
  logic [INDEX-1:0]         writing_index_q;
  logic [10:0]              write_address_q;
  logic                     write_enable;
  logic                     write_clock;

  // slot release and free unit
  logic                     free_valid_q;
  logic [7:0]               free_flow_q;
  logic [15:0]              free_expected_q;
  logic                     free_all_q;
  logic                     free_mark_q;
  logic                     free_enable;
  logic                     free_clock;

  // release engine
  logic [2:0]               engine_state_q;
  logic [7:0]               engine_flow_q;
  logic [15:0]              engine_expected_q;
  logic                     resync_q;
  logic                     resync_set;
  logic [N_TRACK-1:0]       check_vector;
  logic [N_TRACK-1:0]       pick_first;
  logic [N_TRACK-1:0]       pick_q;
  logic                     pick_live;
  logic [7:0]               pick_flow;
  logic [N_TRACK-1:0]       hit_first;
  logic [N_TRACK-1:0]       compare_hit_q;
  logic [N_TRACK-1:0]       compare_flow_q;
  logic                     hit_found;
  logic [INDEX-1:0]         hit_index;
  logic [INDEX-1:0]         release_index_q;
  logic [6:0]               release_words_q;
  logic [3:0]               release_keep_q;
  logic [6:0]               read_count_q;
  logic [10:0]              read_address_q;
  logic                     release_read;
  logic                     release_done;
  logic                     engine_claim;
  logic [8:0]               hit_length;
  logic                     engine_enable;
  logic                     engine_clock;
  logic                     compare_enable;
  logic                     compare_clock;
  logic                     result_enable;
  logic                     result_clock;
  logic                     read_enable;
  logic                     read_clock;

  // release read pipeline and output buffer
  logic [1:0]               read_pipe_valid_q;
  logic [1:0]               read_pipe_last_q;
  // packed, so that each word behind its own gate stays four registers:
  // an unpacked array written under four clocks reads as a memory with
  // four write clocks, which no memory mapping takes
  logic [3:0][31:0]         buffer_data_q;
  logic [3:0]               buffer_last_q;
  logic [1:0]               buffer_write_q;
  logic [1:0]               buffer_read_q;
  logic [2:0]               buffer_count_q;
  logic [2:0]               credit_used;
  logic                     buffer_push;
  logic                     buffer_pop;
  logic                     buffer_head_last;

  // output multiplexer
  logic [1:0]               owner_q;

  // ------------------------------------------------------------------------
  // Slots
  // ------------------------------------------------------------------------

  assign protect = ((engine_state_q == ENGINE_RELEASE) | (engine_state_q == ENGINE_ADVANCE)) ? (N_TRACK'(1) << release_index_q) : '0;

  for (genvar i = 0; i < N_TRACK; i++) begin : g_slot
    logic        gated_clock;
    logic [7:0]  flow_q;
    logic [15:0] sequence_q;
    logic [8:0]  length_q;
    logic        behind;
    logic        free_flow_match;

    // tags change only at allocation, so each slot's tag bank is gated
    assign slot_load[i] = slot_open & (free_index_q == INDEX'(i));

    erb_clkgate u_tag_gate (
      .clock       (core_clk),
      .enable      (slot_load[i]),
      .test_enable (scan_enable),
      .gated_clock (gated_clock)
    );

    always_ff @(posedge gated_clock) begin
      flow_q <= frame_flow;
      sequence_q <= frame_sequence;
      length_q <= frame_length;
    end

    assign slot_flow[i] = flow_q;
    assign slot_length[i] = length_q;

    assign held_match[i] = slot_valid_q[i] & (flow_q == query_flow_q) & (sequence_q == query_sequence_q);
    assign pending_match[i] = ((slot_valid_q[i] & slot_check_q[i]) | slot_open_q[i]) & (flow_q == query_flow_q);
    assign compare_match[i] = slot_valid_q[i] & (flow_q == engine_flow_q) & (sequence_q == engine_expected_q);
    assign compare_flow_match[i] = slot_valid_q[i] & (flow_q == engine_flow_q);
    assign busy_match[i] = (slot_valid_q[i] | slot_open_q[i]) & (flow_q == busy_query_flow);

    // behind the new expected sequence: (seq - expected) mod 2^16 >= 2^15
    assign behind = 16'(sequence_q - free_expected_q) >= 16'h8000;
    assign free_flow_match = free_valid_q & slot_valid_q[i] & (flow_q == free_flow_q);
    assign free_slot[i] = free_flow_match & (free_all_q | behind) & ~protect[i];
    assign mark_slot[i] = free_flow_match & free_mark_q & ~free_slot[i];
  end

  assign direct_free = (release_done | (engine_state_q == ENGINE_ADVANCE)) & resync_q ? (N_TRACK'(1) << release_index_q) : '0;
  assign miss_clear = ((engine_state_q == ENGINE_RESULT) & ~resync_q & ~(|compare_hit_q)) ? compare_flow_q : '0;

  // Slot state gate
  // One gate for the three slot vectors: every bit changes on a slot open
  // or close, a free or mark from the free unit, a direct free after a
  // resync, or a compare result.
  assign slot_state_enable = slot_open | slot_close | free_valid_q | (resync_q & (release_done | (engine_state_q == ENGINE_ADVANCE))) | ((engine_state_q == ENGINE_RESULT) & ~resync_q);

  erb_clkgate u_slot_state_gate (
    .clock       (core_clk),
    .enable      (slot_state_enable),
    .test_enable (scan_enable),
    .gated_clock (slot_state_clock)
  );

  always_ff @(posedge slot_state_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid_q <= '0;
      slot_open_q <= '0;
      slot_check_q <= '0;
    end else begin
      for (int i = 0; i < N_TRACK; i++) begin
        if (slot_close & (writing_index_q == INDEX'(i))) begin
          slot_open_q[i] <= 1'b0;
        end else if (slot_load[i]) begin
          slot_open_q[i] <= 1'b1;
        end

        if (slot_close & slot_close_good & (writing_index_q == INDEX'(i))) begin
          slot_valid_q[i] <= 1'b1;
        end else if (free_slot[i] | direct_free[i]) begin
          slot_valid_q[i] <= 1'b0;
        end

        if (slot_close & slot_close_good & (writing_index_q == INDEX'(i))) begin
          slot_check_q[i] <= 1'b1;
        end else if (free_slot[i] | direct_free[i]) begin
          slot_check_q[i] <= 1'b0;
        end else if (mark_slot[i]) begin
          slot_check_q[i] <= 1'b1;
        end else if (miss_clear[i]) begin
          slot_check_q[i] <= 1'b0;
        end
      end
    end
  end

  assign busy_query_hit = |busy_match;

  // ------------------------------------------------------------------------
  // Queries from the parser
  // ------------------------------------------------------------------------

  assign engine_on_query = (engine_state_q != ENGINE_IDLE) & (engine_flow_q == query_flow_q);

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      query_held_q <= 1'b0;
      query_pending_q <= 1'b0;
    end else begin
      query_held_q <= |held_match;
      query_pending_q <= (|pending_match) | engine_on_query;
    end
  end

  // The parser's header fields change once a frame, so the copies load
  // only when they differ. A closed gate then holds exactly the value that
  // a load would write.
  assign query_enable = (frame_flow != query_flow_q) | (frame_sequence != query_sequence_q);

  erb_clkgate u_query_gate (
    .clock       (core_clk),
    .enable      (query_enable),
    .test_enable (scan_enable),
    .gated_clock (query_clock)
  );

  always_ff @(posedge query_clock) begin
    query_flow_q <= frame_flow;
    query_sequence_q <= frame_sequence;
  end

  assign query_held = query_held_q;
  assign query_pending = query_pending_q;

  // ------------------------------------------------------------------------
  // Allocation and slot writes
  // ------------------------------------------------------------------------

  assign free_vector = ~(slot_valid_q | slot_open_q);

  always_comb begin
    free_found = 1'b0;
    free_pick = '0;
    for (int i = N_TRACK - 1; i >= 0; i--) begin
      if (free_vector[i]) begin
        free_found = 1'b1;
        free_pick = INDEX'(i);
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_available_q <= 1'b0;
    end else begin
      slot_available_q <= free_found & ~slot_open;
    end
  end

  // Slot picks
  // The free pick and the compare pick follow the slot vectors, which
  // change only in a cycle after their gate was open. Their gate enable is
  // that one, registered; it starts at one so that the first cycle after
  // reset loads.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_change_q <= 1'b1;
    end else begin
      slot_change_q <= slot_state_enable;
    end
  end

  erb_clkgate u_slot_change_gate (
    .clock       (core_clk),
    .enable      (slot_change_q),
    .test_enable (scan_enable),
    .gated_clock (slot_change_clock)
  );

  always_ff @(posedge slot_change_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_index_q <= '0;
      free_base_q <= '0;
      pick_q <= '0;
    end else begin
      free_index_q <= free_pick;
      free_base_q <= 11'(free_pick) * SLOT_WORDS;
      pick_q <= pick_first;
    end
  end

  // slot write address
  assign write_enable = slot_open | slot_write_valid;

  erb_clkgate u_write_gate (
    .clock       (core_clk),
    .enable      (write_enable),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  always_ff @(posedge write_clock) begin
    if (slot_open) begin
      writing_index_q <= free_index_q;
      write_address_q <= free_base_q;
    end else if (slot_write_valid) begin
      write_address_q <= write_address_q + 11'd1;
    end
  end

  assign slot_available = slot_available_q;

  assign ring_write_enable = slot_write_valid;
  assign ring_write_address = write_address_q;
  assign ring_write_data = slot_write_data;
  assign ring_write_mask = 4'b1111;

  // ------------------------------------------------------------------------
  // Free unit
  // ------------------------------------------------------------------------

  // Every expected-sequence change frees the flow's slots behind it (all of
  // them for SYNC). Parser changes also mark the remaining slots for a new
  // compare. The slot being released is protected until its advance.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free_valid_q <= 1'b0;
    end else begin
      free_valid_q <= update_valid | engine_write_grant;
    end
  end

  assign free_enable = update_valid | engine_write_grant;

  erb_clkgate u_free_gate (
    .clock       (core_clk),
    .enable      (free_enable),
    .test_enable (scan_enable),
    .gated_clock (free_clock)
  );

  always_ff @(posedge free_clock) begin
    if (update_valid) begin
      free_flow_q <= frame_flow;
      free_expected_q <= update_expected;
      free_all_q <= update_free_all;
      free_mark_q <= 1'b1;
    end else if (engine_write_grant) begin
      free_flow_q <= engine_flow_q;
      free_expected_q <= engine_write_expected;
      free_all_q <= 1'b0;
      free_mark_q <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Release engine
  // ------------------------------------------------------------------------

  assign check_vector = slot_valid_q & slot_check_q;

  // lowest slot waiting for a compare, kept one-hot
  assign pick_first = check_vector & ~(check_vector - N_TRACK'(1));
  assign hit_first = compare_hit_q & ~(compare_hit_q - N_TRACK'(1));

  always_comb begin
    pick_flow = '0;
    hit_length = '0;
    for (int i = 0; i < N_TRACK; i++) begin
      pick_flow = pick_flow | (pick_q[i] ? slot_flow[i] : 8'd0);
      hit_length = hit_length | (hit_first[i] ? slot_length[i] : 9'd0);
    end
  end

  always_comb begin
    hit_found = 1'b0;
    hit_index = '0;
    for (int i = N_TRACK - 1; i >= 0; i--) begin
      if (compare_hit_q[i]) begin
        hit_found = 1'b1;
        hit_index = INDEX'(i);
      end
    end
  end

  // a pick is used only while its slot still waits for a compare
  assign pick_live = |(pick_q & check_vector);
  // a SYNC or SKIP that moves the flow's expected sequence restarts the
  // engine's work on that flow; the packet on the way out still completes
  assign resync_set = update_valid & update_moved & (engine_state_q != ENGINE_IDLE) & (frame_flow == engine_flow_q);
  assign engine_claim = (engine_state_q == ENGINE_CLAIM) & ~resync_q & (owner_q == OWNER_IDLE) & ~cut_claim;

  assign engine_read_request = engine_state_q == ENGINE_READ;
  assign engine_write_request = (engine_state_q == ENGINE_ADVANCE) & ~resync_q;
  assign engine_flow = engine_flow_q;
  assign engine_write_expected = engine_expected_q + 16'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      engine_state_q <= ENGINE_IDLE;
      resync_q <= 1'b0;
    end else begin
      if (resync_set) begin
        resync_q <= 1'b1;
      end

      case (engine_state_q)
        ENGINE_IDLE: begin
          resync_q <= 1'b0;
          if (pick_live) begin
            engine_state_q <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (engine_read_grant) begin
            engine_state_q <= ENGINE_WAIT;
          end
        end
        ENGINE_WAIT: begin
          if (engine_read_done) begin
            engine_state_q <= ENGINE_COMPARE;
          end
        end
        ENGINE_COMPARE: begin
          engine_state_q <= ENGINE_RESULT;
        end
        ENGINE_RESULT: begin
          if (resync_q | ~hit_found) begin
            engine_state_q <= ENGINE_IDLE;
          end else begin
            engine_state_q <= ENGINE_CLAIM;
          end
        end
        ENGINE_CLAIM: begin
          if (resync_q) begin
            engine_state_q <= ENGINE_IDLE;
          end else if (engine_claim) begin
            engine_state_q <= ENGINE_RELEASE;
          end
        end
        ENGINE_RELEASE: begin
          if (release_done) begin
            if (resync_q) begin
              engine_state_q <= ENGINE_IDLE;
            end else begin
              engine_state_q <= ENGINE_ADVANCE;
            end
          end
        end
        default: begin
          if (resync_q) begin
            engine_state_q <= ENGINE_IDLE;
          end else if (engine_write_grant) begin
            engine_state_q <= ENGINE_COMPARE;
          end
        end
      endcase
    end
  end

  // Engine registers
  // Each group loads in one engine state, so each has its own gate.
  assign engine_enable = ((engine_state_q == ENGINE_IDLE) & pick_live) | ((engine_state_q == ENGINE_WAIT) & engine_read_done) | ((engine_state_q == ENGINE_ADVANCE) & engine_write_grant);
  assign compare_enable = engine_state_q == ENGINE_COMPARE;
  assign result_enable = engine_state_q == ENGINE_RESULT;
  assign read_enable = (engine_state_q == ENGINE_CLAIM) | release_read;

  erb_clkgate u_engine_gate (
    .clock       (core_clk),
    .enable      (engine_enable),
    .test_enable (scan_enable),
    .gated_clock (engine_clock)
  );

  erb_clkgate u_compare_gate (
    .clock       (core_clk),
    .enable      (compare_enable),
    .test_enable (scan_enable),
    .gated_clock (compare_clock)
  );

  erb_clkgate u_result_gate (
    .clock       (core_clk),
    .enable      (result_enable),
    .test_enable (scan_enable),
    .gated_clock (result_clock)
  );

  erb_clkgate u_read_gate (
    .clock       (core_clk),
    .enable      (read_enable),
    .test_enable (scan_enable),
    .gated_clock (read_clock)
  );

  always_ff @(posedge engine_clock) begin
    if ((engine_state_q == ENGINE_IDLE) & pick_live) begin
      engine_flow_q <= pick_flow;
    end

    if ((engine_state_q == ENGINE_WAIT) & engine_read_done) begin
      engine_expected_q <= engine_read_expected;
    end else if ((engine_state_q == ENGINE_ADVANCE) & engine_write_grant) begin
      engine_expected_q <= engine_expected_q + 16'd1;
    end
  end

  always_ff @(posedge compare_clock) begin
    compare_hit_q <= compare_match;
    compare_flow_q <= compare_flow_match;
  end

  always_ff @(posedge result_clock) begin
    release_index_q <= hit_index;
    release_words_q <= 7'((10'd3 + {1'b0, hit_length}) >> 2);
    case (hit_length[1:0])
      2'd1: release_keep_q <= 4'b0001;
      2'd2: release_keep_q <= 4'b0011;
      2'd3: release_keep_q <= 4'b0111;
      default: release_keep_q <= 4'b1111;
    endcase
  end

  always_ff @(posedge read_clock) begin
    if (engine_state_q == ENGINE_CLAIM) begin
      read_count_q <= '0;
      read_address_q <= 11'(release_index_q) * SLOT_WORDS;
    end else if (release_read) begin
      read_count_q <= read_count_q + 7'd1;
      read_address_q <= read_address_q + 11'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Release reads
  // ------------------------------------------------------------------------

  // Ring read data is sampled two cycles after the read, straight into the
  // output buffer. Four credits cover the read latency at one word a cycle.
  assign credit_used = buffer_count_q + {2'b00, read_pipe_valid_q[0]} + {2'b00, read_pipe_valid_q[1]};
  assign release_read = (engine_state_q == ENGINE_RELEASE) & (read_count_q != release_words_q) & (credit_used < 3'd4);
  assign buffer_push = read_pipe_valid_q[1];
  assign buffer_pop = (owner_q == OWNER_RELEASE) & (buffer_count_q != 3'd0) & rio_write_ready;
  assign buffer_head_last = buffer_last_q[buffer_read_q];
  assign release_done = buffer_pop & buffer_head_last;

  assign ring_read_enable = release_read;
  assign ring_read_address = read_address_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_pipe_valid_q <= '0;
      buffer_write_q <= '0;
      buffer_read_q <= '0;
      buffer_count_q <= '0;
    end else begin
      read_pipe_valid_q <= {read_pipe_valid_q[0], release_read};
      if (buffer_push) begin
        buffer_write_q <= buffer_write_q + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_q <= buffer_read_q + 2'd1;
      end
      buffer_count_q <= buffer_count_q + {2'b00, buffer_push} - {2'b00, buffer_pop};
    end
  end

  always_ff @(posedge core_clk) begin
    read_pipe_last_q <= {read_pipe_last_q[0], read_count_q == (release_words_q - 7'd1)};
  end

  // one gate per buffer entry, open in the cycle it is written
  for (genvar k = 0; k < 4; k++) begin : g_buffer
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = buffer_push & (buffer_write_q == 2'(k));

    erb_clkgate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      buffer_data_q[k] <= ring_read_data;
      buffer_last_q[k] <= read_pipe_last_q[1];
    end
  end

  // ------------------------------------------------------------------------
  // Output multiplexer
  // ------------------------------------------------------------------------

  // The RapidIO FIFO's write side changes owner only between packets.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      owner_q <= OWNER_IDLE;
    end else begin
      case (owner_q)
        OWNER_IDLE: begin
          if (cut_claim) begin
            owner_q <= OWNER_CUT;
          end else if (engine_claim) begin
            owner_q <= OWNER_RELEASE;
          end
        end
        OWNER_CUT: begin
          if (cut_done) begin
            owner_q <= OWNER_IDLE;
          end
        end
        default: begin
          if (release_done) begin
            owner_q <= OWNER_IDLE;
          end
        end
      endcase
    end
  end

  assign write_idle = owner_q == OWNER_IDLE;
  assign cut_ready = (owner_q == OWNER_CUT) & rio_write_ready;

  always_comb begin
    if (owner_q == OWNER_CUT) begin
      rio_write_valid = cut_valid;
      rio_write_data = cut_data;
    end else begin
      rio_write_valid = (owner_q == OWNER_RELEASE) & (buffer_count_q != 3'd0);
      rio_write_data = {buffer_head_last, 1'b0, engine_flow_q, buffer_head_last ? release_keep_q : 4'b1111, buffer_data_q[buffer_read_q]};
    end
  end

  assign rio_write_hold = owner_q == OWNER_CUT;
  assign rio_write_close = (owner_q == OWNER_CUT) & cut_close;
  assign rio_write_close_last = 1'b1;
  assign rio_write_close_user = cut_close_user;

endmodule
