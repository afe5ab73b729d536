// ----------------------------------------------------------------------------
// erb_encap.sv  Encapsulator, RapidIO packets into the retransmit window
// ----------------------------------------------------------------------------

module erb_encap (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // RapidIO packets from u_rio_rx_fifo
  input  logic          rio_valid,
  output logic          rio_ready,
  input  logic [31:0]   rio_data,
  input  logic [3:0]    rio_keep,
  input  logic          rio_last,
  input  logic [7:0]    rio_dest,

  // configuration
  input  logic          cfg_tx_enable,
  input  logic [255:0]  cfg_tx_flow_enable,
  input  logic [47:0]   cfg_src_mac,
  input  logic [15:0]   cfg_ethertype,

  // transmit flow table, port p0
  output logic          table_req,
  output logic          table_write,
  output logic [7:0]    table_flow,
  output logic [63:0]   table_wdata,
  output logic [63:0]   table_wmask,
  input  logic          table_grant,
  input  logic          table_rvalid,
  input  logic [63:0]   table_rdata,
  output logic          table_lock,
  output logic [7:0]    table_lock_flow,

  // retransmit window, port A
  output logic          window_write_enable,
  output logic [10:0]   window_write_address,
  output logic [31:0]   window_write_data,
  output logic [3:0]    window_write_mask,

  // space and descriptor from erb_retx
  input  logic          space_ready,
  input  logic [10:0]   space_start,
  output logic          commit_valid,
  input  logic          commit_ready,
  output logic [7:0]    commit_flow,
  output logic [15:0]   commit_seq,
  output logic [6:0]    commit_words,
  output logic [1:0]    commit_tail,

  // statistics and interrupts
  output logic [17:0]   stat_event,
  output logic [5:0]    irq_event
);

  localparam logic [6:0] LAST_PAYLOAD_WORD = 7'd68;
  localparam logic [7:0] VERSION_DATA      = 8'h10;

  typedef enum logic [1:0] {
    PHASE_IDLE,
    PHASE_PAYLOAD,
    PHASE_HEADER
  } phase_t;

  // --------------------------------------------------------------------------
  // State
  // --------------------------------------------------------------------------

  phase_t      phase;
  logic [2:0]  header_step;

  logic [7:0]  packet_flow;
  logic        packet_enabled;
  logic [10:0] packet_start;
  logic [10:0] payload_address;
  logic [6:0]  word_index;
  logic [15:0] held_upper;
  logic        oversize;
  logic        packet_lock;
  logic [8:0]  length;
  logic [15:0] tail_data;
  logic [1:0]  tail_mask;

  logic        lookup_wait;
  logic        lookup_busy;
  logic        lookup_done;
  logic [47:0] destination_mac;
  logic [15:0] sequence_number;

  logic        writeback_pending;
  logic [7:0]  writeback_flow;
  logic [15:0] writeback_seq;

  logic [15:0] check_sum;

  // --------------------------------------------------------------------------
  // Input acceptance
  // --------------------------------------------------------------------------

  logic        rio_fire;
  logic        start_fire;
  logic        end_fire;
  logic [6:0]  word_now;
  logic        word_enabled;
  logic [10:0] word_address;
  logic [10:0] first_address;
  logic [10:0] next_address;
  logic [3:0]  keep_count;
  logic [8:0]  length_now;
  logic        oversize_now;
  logic        accept_now;

  assign rio_ready = (phase == PHASE_PAYLOAD) | ((phase == PHASE_IDLE) & space_ready);
  assign rio_fire = rio_valid & rio_ready;
  assign start_fire = rio_fire & (phase == PHASE_IDLE);
  assign end_fire = rio_fire & rio_last;

  assign word_now = start_fire ? 7'd0 : word_index;
  assign word_enabled = start_fire ? (cfg_tx_enable & cfg_tx_flow_enable[rio_dest]) : packet_enabled;
  assign first_address = space_start + 11'd5;
  assign word_address = start_fire ? first_address : payload_address;
  assign next_address = start_fire ? space_start + 11'd6 : payload_address + 11'd1;

  always_comb begin
    case (rio_keep)
      4'b0001: keep_count = 4'd1;
      4'b0011: keep_count = 4'd2;
      4'b0111: keep_count = 4'd3;
      default: keep_count = 4'd4;
    endcase
  end

  assign length_now = {word_now, 2'b00} + {5'd0, keep_count};
  assign oversize_now = oversize | (word_now > LAST_PAYLOAD_WORD);
  assign accept_now = word_enabled & ~oversize_now;

  // --------------------------------------------------------------------------
  // Packet control
  // --------------------------------------------------------------------------

  logic commit_fire;

  assign commit_fire = commit_valid & commit_ready;

  logic word_clock;
  logic start_clock;
  logic end_clock;

  erb_clkgate u_word_gate (
    .clock        (core_clk),
    .enable       (rio_fire),
    .test_enable  (scan_enable),
    .gated_clock  (word_clock)
  );

  erb_clkgate u_start_gate (
    .clock        (core_clk),
    .enable       (start_fire),
    .test_enable  (scan_enable),
    .gated_clock  (start_clock)
  );

  erb_clkgate u_end_gate (
    .clock        (core_clk),
    .enable       (end_fire),
    .test_enable  (scan_enable),
    .gated_clock  (end_clock)
  );

  // payload words
  always_ff @(posedge word_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      payload_address <= '0;
      word_index <= '0;
      held_upper <= '0;
    end else if (rio_fire) begin
      held_upper <= rio_data[31:16];
      payload_address <= next_address;
      if (word_now != 7'd127) begin
        word_index <= word_now + 7'd1;
      end
    end
  end

  // packet start
  always_ff @(posedge start_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      packet_flow <= '0;
      packet_enabled <= 1'b0;
      packet_start <= '0;
    end else if (start_fire) begin
      packet_flow <= rio_dest;
      packet_enabled <= word_enabled;
      packet_start <= space_start;
    end
  end

  // packet end
  always_ff @(posedge end_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      length <= '0;
      tail_data <= '0;
      tail_mask <= '0;
    end else if (end_fire) begin
      length <= length_now;
      tail_data <= rio_data[31:16];
      tail_mask <= rio_keep[3:2];
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      phase <= PHASE_IDLE;
      header_step <= '0;
      oversize <= 1'b0;
      packet_lock <= 1'b0;
      commit_valid <= 1'b0;
    end else begin
      if (rio_fire) begin
        oversize <= oversize_now;
      end

      if (start_fire) begin
        packet_lock <= word_enabled;
        phase <= PHASE_PAYLOAD;
      end

      // packet end: header for an accepted packet, else drop
      if (end_fire) begin
        if (accept_now) begin
          phase <= PHASE_HEADER;
          header_step <= rio_keep[2] ? 3'd0 : 3'd1;
        end else begin
          phase <= PHASE_IDLE;
          packet_lock <= 1'b0;
          oversize <= 1'b0;
        end
      end

      // header words, then commit
      if (phase == PHASE_HEADER) begin
        if (header_step == 3'd0) begin
          header_step <= 3'd1;
        end else if (header_step == 3'd1) begin
          if (lookup_done) begin
            header_step <= 3'd2;
          end
        end else if (header_step == 3'd5) begin
          header_step <= 3'd6;
          commit_valid <= 1'b1;
        end else if (header_step == 3'd6) begin
          if (commit_ready) begin
            commit_valid <= 1'b0;
            packet_lock <= 1'b0;
            oversize <= 1'b0;
            phase <= PHASE_IDLE;
          end
        end else begin
          header_step <= header_step + 3'd1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Flow table: write-back first, then the next lookup
  // --------------------------------------------------------------------------

  // The lookup of a following packet is issued only after the write-back
  // of the previous one is granted, so the table's own in-order bypass
  // forwards the new sequence to a packet of the same flow.
  assign table_req = writeback_pending | lookup_wait;
  assign table_write = writeback_pending;
  assign table_flow = writeback_pending ? writeback_flow : packet_flow;
  assign table_wdata = {writeback_seq, 48'd0};
  assign table_wmask = {16'hFFFF, 48'd0};
  assign table_lock = writeback_pending | packet_lock;
  assign table_lock_flow = writeback_pending ? writeback_flow : packet_flow;

  logic lookup_clock;
  logic writeback_clock;

  erb_clkgate u_lookup_gate (
    .clock        (core_clk),
    .enable       (lookup_busy & table_rvalid),
    .test_enable  (scan_enable),
    .gated_clock  (lookup_clock)
  );

  erb_clkgate u_writeback_gate (
    .clock        (core_clk),
    .enable       (commit_fire),
    .test_enable  (scan_enable),
    .gated_clock  (writeback_clock)
  );

  always_ff @(posedge lookup_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      destination_mac <= '0;
      sequence_number <= '0;
    end else if (lookup_busy & table_rvalid) begin
      destination_mac <= table_rdata[47:0];
      sequence_number <= table_rdata[63:48];
    end
  end

  always_ff @(posedge writeback_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      writeback_flow <= '0;
      writeback_seq <= '0;
    end else if (commit_fire) begin
      writeback_flow <= packet_flow;
      writeback_seq <= sequence_number + 16'd1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lookup_wait <= 1'b0;
      lookup_busy <= 1'b0;
      lookup_done <= 1'b0;
      writeback_pending <= 1'b0;
    end else begin
      if (start_fire) begin
        lookup_wait <= word_enabled;
        lookup_done <= 1'b0;
      end else if (table_grant & ~writeback_pending) begin
        lookup_wait <= 1'b0;
      end

      if (table_grant & lookup_wait & ~writeback_pending) begin
        lookup_busy <= 1'b1;
      end else if (table_rvalid) begin
        lookup_busy <= 1'b0;
      end

      if (lookup_busy & table_rvalid) begin
        lookup_done <= 1'b1;
      end

      if (commit_fire) begin
        writeback_pending <= 1'b1;
      end else if (table_grant) begin
        writeback_pending <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Header check, ones' complement over bytes 14 to 19
  // --------------------------------------------------------------------------

  logic [17:0] check_raw;
  logic [16:0] check_folded;
  logic        operand_load;
  logic        raw_load;
  logic        folded_load;
  logic        sum_load;
  logic        raw_clock;
  logic        folded_clock;
  logic        sum_clock;

  // Three-stage sum, one adder a stage; the operands are stable from the
  // lookup result on, five cycles before header word 5.
  // A stage's result changes only in the cycle after its input did, so
  // each stage's gate opens on a flag registered from the loads of the
  // stage before. The flags reset to one, so that every stage takes its
  // value in the cycles after reset as the free-running sum did.
  assign operand_load = start_fire | (lookup_busy & table_rvalid) | end_fire;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      raw_load <= 1'b1;
      folded_load <= 1'b1;
      sum_load <= 1'b1;
    end else begin
      raw_load <= operand_load;
      folded_load <= raw_load;
      sum_load <= folded_load;
    end
  end

  erb_clkgate u_raw_gate (
    .clock        (core_clk),
    .enable       (raw_load),
    .test_enable  (scan_enable),
    .gated_clock  (raw_clock)
  );

  erb_clkgate u_folded_gate (
    .clock        (core_clk),
    .enable       (folded_load),
    .test_enable  (scan_enable),
    .gated_clock  (folded_clock)
  );

  erb_clkgate u_sum_gate (
    .clock        (core_clk),
    .enable       (sum_load),
    .test_enable  (scan_enable),
    .gated_clock  (sum_clock)
  );

  always_ff @(posedge raw_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_raw <= '0;
    end else begin
      check_raw <= {2'd0, VERSION_DATA, packet_flow} + {2'd0, sequence_number} + {9'd0, length};
    end
  end

  always_ff @(posedge folded_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_folded <= '0;
    end else begin
      check_folded <= {1'b0, check_raw[15:0]} + {15'd0, check_raw[17:16]};
    end
  end

  always_ff @(posedge sum_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      check_sum <= '0;
    end else begin
      check_sum <= check_folded[15:0] + {15'd0, check_folded[16]};
    end
  end

  // --------------------------------------------------------------------------
  // Window writes
  // --------------------------------------------------------------------------

  logic [15:0] header_check;
  logic [1:0]  frame_bytes_low;

  assign header_check = ~check_sum;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_write_enable <= 1'b0;
    end else begin
      window_write_enable <= 1'b0;
      if (rio_fire) begin
        window_write_enable <= word_enabled & (word_now <= LAST_PAYLOAD_WORD);
      end else if (phase == PHASE_HEADER) begin
        case (header_step)
          3'd1: begin
            window_write_enable <= lookup_done;
          end
          3'd6, 3'd7: begin
            window_write_enable <= commit_fire;
          end
          default: begin
            window_write_enable <= 1'b1;
          end
        endcase
      end
    end
  end

  // address, data and mask load only with a payload word or a header step
  logic window_clock;

  erb_clkgate u_window_gate (
    .clock        (core_clk),
    .enable       (rio_fire | (phase == PHASE_HEADER)),
    .test_enable  (scan_enable),
    .gated_clock  (window_clock)
  );

  always_ff @(posedge window_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_write_address <= '0;
      window_write_data <= '0;
      window_write_mask <= '0;
    end else begin
      if (rio_fire) begin
        // payload word j goes to frame word 5 + j, lanes 2 and 3, and to
        // frame word 6 + j, lanes 0 and 1
        window_write_address <= word_address;
        window_write_data <= {rio_data[15:0], held_upper};
        window_write_mask <= {rio_keep[1], rio_keep[0], {2{word_now != 7'd0}}};
      end else if (phase == PHASE_HEADER) begin
        case (header_step)
          3'd0: begin
            window_write_address <= payload_address;
            window_write_data <= {16'd0, tail_data};
            window_write_mask <= {2'b00, tail_mask};
          end
          3'd1: begin
            window_write_address <= packet_start;
            window_write_data <= {destination_mac[23:16], destination_mac[31:24], destination_mac[39:32], destination_mac[47:40]};
            window_write_mask <= 4'b1111;
          end
          3'd2: begin
            window_write_address <= packet_start + 11'd1;
            window_write_data <= {cfg_src_mac[39:32], cfg_src_mac[47:40], destination_mac[7:0], destination_mac[15:8]};
            window_write_mask <= 4'b1111;
          end
          3'd3: begin
            window_write_address <= packet_start + 11'd2;
            window_write_data <= {cfg_src_mac[7:0], cfg_src_mac[15:8], cfg_src_mac[23:16], cfg_src_mac[31:24]};
            window_write_mask <= 4'b1111;
          end
          3'd4: begin
            window_write_address <= packet_start + 11'd3;
            window_write_data <= {packet_flow, VERSION_DATA, cfg_ethertype[7:0], cfg_ethertype[15:8]};
            window_write_mask <= 4'b1111;
          end
          3'd5: begin
            window_write_address <= packet_start + 11'd4;
            window_write_data <= {length[7:0], 7'd0, length[8], sequence_number[7:0], sequence_number[15:8]};
            window_write_mask <= 4'b1111;
          end
          default: begin
            window_write_address <= packet_start + 11'd5;
            window_write_data <= {16'd0, header_check[7:0], header_check[15:8]};
            window_write_mask <= 4'b0011;
          end
        endcase
      end
    end
  end

  // --------------------------------------------------------------------------
  // Descriptor fields
  // --------------------------------------------------------------------------

  // A frame is 22 + length bytes; words round up, tail is the byte count
  // of the last word modulo 4.
  assign frame_bytes_low = length[1:0] + 2'd2;
  assign commit_flow = packet_flow;
  assign commit_seq = sequence_number;
  assign commit_words = 7'((length + 9'd25) >> 2);
  assign commit_tail = frame_bytes_low[1:0];

  // --------------------------------------------------------------------------
  // Statistics and interrupts
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      stat_event <= '0;
      irq_event <= '0;
    end else begin
      stat_event <= '0;
      irq_event <= '0;
      stat_event[15] <= end_fire & word_enabled & oversize_now;
      irq_event[3] <= end_fire & word_enabled & oversize_now;
      irq_event[5] <= end_fire & ~word_enabled;
    end
  end

endmodule
