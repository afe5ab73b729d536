// ----------------------------------------------------------------------------
// erb_txsend.sv  Transmit arbiter and frame reader
// ----------------------------------------------------------------------------

module erb_txsend (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // configuration
  input  logic [47:0]   cfg_src_mac,
  input  logic [15:0]   cfg_ethertype,

  // ACK, NAK, REPLY and RESYNC requests from erb_ackq
  input  logic          ctl_valid,
  output logic          ctl_ready,
  input  logic [2:0]    ctl_type,
  input  logic [7:0]    ctl_flow,
  input  logic [15:0]   ctl_seq,

  // SYNC and SKIP requests from erb_retx
  input  logic          sync_valid,
  output logic          sync_ready,
  input  logic [2:0]    sync_type,
  input  logic [7:0]    sync_flow,
  input  logic [15:0]   sync_seq,

  // DATA frames from erb_retx
  input  logic          frame_valid,
  output logic          frame_ready,
  input  logic [4:0]    frame_index,
  input  logic [10:0]   frame_start,
  input  logic [6:0]    frame_words,
  input  logic [1:0]    frame_tail,
  input  logic          frame_replay,
  output logic          frame_done,
  output logic [4:0]    frame_done_index,

  // destination MAC lookup through erb_retx
  output logic          mac_req,
  output logic [7:0]    mac_flow,
  input  logic          mac_grant,
  input  logic          mac_rvalid,
  input  logic [47:0]   mac_rdata,

  // retransmit window, port B
  output logic          window_read_enable,
  output logic [10:0]   window_read_address,
  input  logic [31:0]   window_read_data,

  // write side of u_eth_tx_fifo
  output logic          out_valid,
  input  logic          out_ready,
  output logic [31:0]   out_data,
  output logic [3:0]    out_keep,
  output logic          out_last,

  // statistics
  output logic [17:0]   stat_event
);

  localparam int         QUEUE_DEPTH      = 8;
  localparam logic [6:0] CONTROL_WORDS    = 7'd6;
  localparam logic [6:0] SELECT_REMAINING = 7'd6;
  localparam logic [2:0] TYPE_ACK         = 3'd1;
  localparam logic [2:0] TYPE_NAK         = 3'd2;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  // next frame
  logic        slot_valid;
  logic        slot_ready;
  logic        slot_control;
  logic        slot_mac_wait;
  logic        slot_mac_busy;
  logic [2:0]  slot_type;
  logic [7:0]  slot_flow;
  logic [15:0] slot_seq;
  logic [47:0] slot_mac;
  logic [15:0] slot_check;
  logic [10:0] slot_start;
  logic [6:0]  slot_words;
  logic [1:0]  slot_tail;
  logic [4:0]  slot_index;
  logic        slot_replay;

  // frame being issued
  logic        current_active;
  logic        current_control;
  logic [2:0]  current_type;
  logic [7:0]  current_flow;
  logic [15:0] current_seq;
  logic [47:0] current_mac;
  logic [15:0] current_check;
  logic [10:0] current_address;
  logic [6:0]  current_remaining;
  logic [2:0]  current_word;
  logic [3:0]  current_tail_keep;
  logic [4:0]  current_index;

  // words in flight towards the queue
  logic        stage_valid [3];
  logic        stage_control [3];
  logic        stage_last [3];
  logic [3:0]  stage_keep [3];
  logic [31:0] stage_data [3];

  // output queue
  logic [36:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [3:0]  queue_count;
  logic [3:0]  pending;

  // --------------------------------------------------------------------------
  // Selection, priority ACK/NAK/REPLY/RESYNC, SYNC/SKIP, DATA
  // --------------------------------------------------------------------------

  logic select_window;
  logic control_take;
  logic sync_take;
  logic frame_take;

  // The next frame is chosen late in the current one, so that a control
  // request arriving meanwhile still goes first, yet early enough for
  // the MAC lookup to return before the current frame ends.
  assign select_window = ~slot_valid & (~current_active | (current_remaining <= SELECT_REMAINING));
  assign ctl_ready = select_window;
  assign sync_ready = select_window & ~ctl_valid;
  assign frame_ready = select_window & ~ctl_valid & ~sync_valid;
  assign control_take = ctl_valid & ctl_ready;
  assign sync_take = sync_valid & sync_ready;
  assign frame_take = frame_valid & frame_ready;

  assign mac_req = slot_mac_wait;
  assign mac_flow = slot_flow;

  // --------------------------------------------------------------------------
  // Issue
  // --------------------------------------------------------------------------

  logic issue;
  logic issue_last;
  logic current_load;

  assign issue = current_active & (pending < 4'(QUEUE_DEPTH));
  assign issue_last = issue & (current_remaining == 7'd1);
  assign current_load = slot_valid & slot_ready & (~current_active | issue_last);

  logic slot_enable;
  logic slot_clock;
  logic slot_mac_enable;
  logic slot_mac_clock;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_valid <= 1'b0;
      slot_ready <= 1'b0;
      slot_control <= 1'b0;
      slot_mac_wait <= 1'b0;
      slot_mac_busy <= 1'b0;
    end else begin
      if (control_take | sync_take) begin
        slot_valid <= 1'b1;
        slot_ready <= 1'b0;
        slot_control <= 1'b1;
        slot_mac_wait <= 1'b1;
      end else if (frame_take) begin
        slot_valid <= 1'b1;
        slot_ready <= 1'b1;
        slot_control <= 1'b0;
      end else if (current_load) begin
        slot_valid <= 1'b0;
        slot_ready <= 1'b0;
      end

      if (slot_mac_wait & mac_grant) begin
        slot_mac_wait <= 1'b0;
        slot_mac_busy <= 1'b1;
      end

      if (slot_mac_busy & mac_rvalid) begin
        slot_mac_busy <= 1'b0;
        slot_ready <= 1'b1;
      end
    end
  end

  // request fields load once per frame taken
  assign slot_enable = control_take | sync_take | frame_take;

  erb_clkgate u_slot_gate (
    .clock       (core_clk),
    .enable      (slot_enable),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge slot_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_type <= '0;
      slot_flow <= '0;
      slot_seq <= '0;
      slot_start <= '0;
      slot_words <= '0;
      slot_tail <= '0;
      slot_index <= '0;
      slot_replay <= 1'b0;
    end else begin
      if (control_take | sync_take) begin
        slot_type <= control_take ? ctl_type : sync_type;
        slot_flow <= control_take ? ctl_flow : sync_flow;
        slot_seq <= control_take ? ctl_seq : sync_seq;
        slot_words <= CONTROL_WORDS;
      end else if (frame_take) begin
        slot_start <= frame_start;
        slot_words <= frame_words;
        slot_tail <= frame_tail;
        slot_index <= frame_index;
        slot_replay <= frame_replay;
      end
    end
  end

  // destination MAC
  assign slot_mac_enable = slot_mac_busy & mac_rvalid;

  erb_clkgate u_slot_mac_gate (
    .clock       (core_clk),
    .enable      (slot_mac_enable),
    .test_enable (scan_enable),
    .gated_clock (slot_mac_clock)
  );

  always_ff @(posedge slot_mac_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_mac <= '0;
    end else begin
      slot_mac <= mac_rdata;
    end
  end

  logic [16:0] check_sum;
  logic        check_sum_load;
  logic        check_sum_clock;
  logic        slot_check_load;
  logic        slot_check_clock;

  // Control frame header check in two stages, settled long before the MAC
  // lookup returns. Each stage changes only in the cycle after its inputs
  // do, so its gate enable is the previous stage's enable, registered. Both
  // start at one, since the first cycle after reset loads a nonzero sum.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_sum_load <= 1'b1;
      slot_check_load <= 1'b1;
    end else begin
      check_sum_load <= slot_enable;
      slot_check_load <= check_sum_load;
    end
  end

  erb_clkgate u_check_sum_gate (
    .clock       (core_clk),
    .enable      (check_sum_load),
    .test_enable (scan_enable),
    .gated_clock (check_sum_clock)
  );

  erb_clkgate u_slot_check_gate (
    .clock       (core_clk),
    .enable      (slot_check_load),
    .test_enable (scan_enable),
    .gated_clock (slot_check_clock)
  );

  always_ff @(posedge check_sum_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_sum <= '0;
    end else begin
      check_sum <= {1'b0, 4'h1, 1'b0, slot_type, slot_flow} + {1'b0, slot_seq};
    end
  end

  always_ff @(posedge slot_check_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      slot_check <= '0;
    end else begin
      slot_check <= ~(check_sum[15:0] + {15'd0, check_sum[16]});
    end
  end

  logic current_clock;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_active <= 1'b0;
      current_address <= '0;
      current_remaining <= '0;
      current_word <= '0;
    end else begin
      if (issue) begin
        current_address <= current_address + 11'd1;
        current_remaining <= current_remaining - 7'd1;
        current_word <= current_word + 3'd1;
        if (issue_last) begin
          current_active <= 1'b0;
        end
      end

      if (current_load) begin
        current_active <= 1'b1;
        current_address <= slot_start;
        current_remaining <= slot_words;
        current_word <= '0;
      end
    end
  end

  // fields of the frame being issued load once per frame
  erb_clkgate u_current_gate (
    .clock       (core_clk),
    .enable      (current_load),
    .test_enable (scan_enable),
    .gated_clock (current_clock)
  );

  always_ff @(posedge current_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      current_control <= 1'b0;
      current_type <= '0;
      current_flow <= '0;
      current_seq <= '0;
      current_mac <= '0;
      current_check <= '0;
      current_tail_keep <= '0;
      current_index <= '0;
    end else begin
      current_control <= slot_control;
      current_type <= slot_type;
      current_flow <= slot_flow;
      current_seq <= slot_seq;
      current_mac <= slot_mac;
      current_check <= slot_check;
      current_index <= slot_index;
      case (slot_tail)
        2'd1: current_tail_keep <= 4'b0001;
        2'd2: current_tail_keep <= 4'b0011;
        2'd3: current_tail_keep <= 4'b0111;
        default: current_tail_keep <= 4'b1111;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Window read and control words
  // --------------------------------------------------------------------------

  logic [31:0] control_data;
  logic [3:0]  issue_keep;

  always_comb begin
    case (current_word)
      3'd0: control_data = {current_mac[23:16], current_mac[31:24], current_mac[39:32], current_mac[47:40]};
      3'd1: control_data = {cfg_src_mac[39:32], cfg_src_mac[47:40], current_mac[7:0], current_mac[15:8]};
      3'd2: control_data = {cfg_src_mac[7:0], cfg_src_mac[15:8], cfg_src_mac[23:16], cfg_src_mac[31:24]};
      3'd3: control_data = {current_flow, 5'b00010, current_type, cfg_ethertype[7:0], cfg_ethertype[15:8]};
      3'd4: control_data = {16'd0, current_seq[7:0], current_seq[15:8]};
      default: control_data = {16'd0, current_check[7:0], current_check[15:8]};
    endcase
  end

  always_comb begin
    issue_keep = 4'b1111;
    if (current_remaining == 7'd1) begin
      issue_keep = current_control ? 4'b0011 : current_tail_keep;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_read_enable <= 1'b0;
      window_read_address <= '0;
      frame_done <= 1'b0;
      frame_done_index <= '0;
      for (int s = 0; s < 3; s++) begin
        stage_valid[s] <= 1'b0;
        stage_control[s] <= 1'b0;
        stage_last[s] <= 1'b0;
      end
    end else begin
      window_read_enable <= issue & ~current_control;
      window_read_address <= current_address;
      frame_done <= issue_last & ~current_control;
      frame_done_index <= current_index;

      stage_valid[0] <= issue;
      stage_control[0] <= current_control;
      stage_last[0] <= current_remaining == 7'd1;
      for (int s = 1; s < 3; s++) begin
        stage_valid[s] <= stage_valid[s-1];
        stage_control[s] <= stage_control[s-1];
        stage_last[s] <= stage_last[s-1];
      end
    end
  end

  // Stage data gates
  // The control word and keep are loaded every cycle, yet change only
  // when the word count, the frame or the configuration does. The first
  // stage loads when its input differs from what it holds; each later
  // stage loads in the cycle after the stage before it changed. The
  // registered enables reset to one, which only adds a load of the value
  // already held.
  logic [2:0] stage_enable;
  logic [1:0] stage_moved;

  assign stage_enable[0] = (control_data != stage_data[0]) | (issue_keep != stage_keep[0]);
  assign stage_enable[1] = stage_moved[0];
  assign stage_enable[2] = stage_moved[1];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stage_moved <= 2'b11;
    end else begin
      stage_moved <= stage_enable[1:0];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_stage
    logic stage_clock;

    erb_clkgate u_stage_gate (
      .clock       (core_clk),
      .enable      (stage_enable[s]),
      .test_enable (scan_enable),
      .gated_clock (stage_clock)
    );

    if (s == 0) begin : g_first
      always_ff @(posedge stage_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stage_keep[s] <= '0;
          stage_data[s] <= '0;
        end else begin
          stage_keep[s] <= issue_keep;
          stage_data[s] <= control_data;
        end
      end
    end else begin : g_next
      always_ff @(posedge stage_clock or negedge core_rst_n) begin
        if (!core_rst_n) begin
          stage_keep[s] <= '0;
          stage_data[s] <= '0;
        end else begin
          stage_keep[s] <= stage_keep[s-1];
          stage_data[s] <= stage_data[s-1];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output queue
  // --------------------------------------------------------------------------

  // Window read data comes from the bank-select multiplexer; it is
  // registered in the queue behind only the control-word select.
  logic queue_push;
  logic queue_pop;

  assign queue_push = stage_valid[2];
  assign queue_pop = out_valid & out_ready;
  assign out_valid = queue_count != 4'd0;
  assign out_last = queue_entry[queue_read][36];
  assign out_keep = queue_entry[queue_read][35:32];
  assign out_data = queue_entry[queue_read][31:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      pending <= '0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 3'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 3'd1;
      end
      if (queue_push & ~queue_pop) begin
        queue_count <= queue_count + 4'd1;
      end else if (queue_pop & ~queue_push) begin
        queue_count <= queue_count - 4'd1;
      end
      if (issue & ~queue_pop) begin
        pending <= pending + 4'd1;
      end else if (queue_pop & ~issue) begin
        pending <= pending - 4'd1;
      end
    end
  end

  // one gate per queue entry, open in the cycle it is written
  for (genvar q = 0; q < QUEUE_DEPTH; q++) begin : g_queue
    logic entry_enable;
    logic entry_clock;

    assign entry_enable = queue_push & (queue_write == 3'(q));

    erb_clkgate u_entry_gate (
      .clock       (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        queue_entry[q] <= '0;
      end else begin
        queue_entry[q] <= {stage_last[2], stage_keep[2], stage_control[2] ? stage_data[2] : window_read_data};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_event <= '0;
    end else begin
      stat_event <= '0;
      stat_event[0] <= current_load & ~slot_control & ~slot_replay;
      stat_event[1] <= queue_pop;
      stat_event[4] <= current_load & slot_control & (slot_type == TYPE_NAK);
      stat_event[5] <= current_load & slot_control & (slot_type == TYPE_ACK);
    end
  end

endmodule
