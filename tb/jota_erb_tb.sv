// ----------------------------------------------------------------------------
// jota_erb_tb.sv  Self-checking top-level testbench of jota_erb
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module jota_erb_tb;
  import erb_ref_pkg::*;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic        core_clk;
  logic        fab_clk;
  logic        eth_rx_clk;
  logic        eth_tx_clk;
  logic        rio_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;
  logic        ahb_hsel;
  logic [12:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        irq;
  logic [31:0] eth_tx_tdata;
  logic [3:0]  eth_tx_tkeep;
  logic        eth_tx_tlast;
  logic        eth_tx_tvalid;
  logic        eth_tx_tready;
  logic [31:0] eth_rx_tdata;
  logic [3:0]  eth_rx_tkeep;
  logic        eth_rx_tlast;
  logic        eth_rx_tuser;
  logic        eth_rx_tvalid;
  logic        eth_rx_tready;
  logic [31:0] rio_rx_tdata;
  logic [3:0]  rio_rx_tkeep;
  logic        rio_rx_tlast;
  logic [7:0]  rio_rx_tdest;
  logic        rio_rx_tvalid;
  logic        rio_rx_tready;
  logic [31:0] rio_tx_tdata;
  logic [3:0]  rio_tx_tkeep;
  logic        rio_tx_tlast;
  logic        rio_tx_tuser;
  logic [7:0]  rio_tx_tid;
  logic        rio_tx_tvalid;
  logic        rio_tx_tready;

  assign ahb_hready = ahb_hreadyout;

  jota_erb dut (
    .core_clk      (core_clk),
    .fab_clk       (fab_clk),
    .eth_rx_clk    (eth_rx_clk),
    .eth_tx_clk    (eth_tx_clk),
    .rio_clk       (rio_clk),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .eth_tx_tdata  (eth_tx_tdata),
    .eth_tx_tkeep  (eth_tx_tkeep),
    .eth_tx_tlast  (eth_tx_tlast),
    .eth_tx_tvalid (eth_tx_tvalid),
    .eth_tx_tready (eth_tx_tready),
    .eth_rx_tdata  (eth_rx_tdata),
    .eth_rx_tkeep  (eth_rx_tkeep),
    .eth_rx_tlast  (eth_rx_tlast),
    .eth_rx_tuser  (eth_rx_tuser),
    .eth_rx_tvalid (eth_rx_tvalid),
    .eth_rx_tready (eth_rx_tready),
    .rio_rx_tdata  (rio_rx_tdata),
    .rio_rx_tkeep  (rio_rx_tkeep),
    .rio_rx_tlast  (rio_rx_tlast),
    .rio_rx_tdest  (rio_rx_tdest),
    .rio_rx_tvalid (rio_rx_tvalid),
    .rio_rx_tready (rio_rx_tready),
    .rio_tx_tdata  (rio_tx_tdata),
    .rio_tx_tkeep  (rio_tx_tkeep),
    .rio_tx_tlast  (rio_tx_tlast),
    .rio_tx_tuser  (rio_tx_tuser),
    .rio_tx_tid    (rio_tx_tid),
    .rio_tx_tvalid (rio_tx_tvalid),
    .rio_tx_tready (rio_tx_tready)
  );

  // ==========================================================================
  // State
  // ==========================================================================
  localparam logic [47:0] OWN_MAC       = 48'h02_1A_2B_3C_4D_5E;
  localparam logic [47:0] ALTERNATE_MAC = 48'h02_1A_2B_3C_4D_77;
  localparam logic [47:0] PEER_MAC      = 48'h02_99_88_77_66_55;
  localparam logic [15:0] RUN_ETHERTYPE = 16'h88B6;
  localparam int          MIN_RESET_FAB = 4;
  localparam int          INIT_CYCLES   = 256;
  string    test_name;
  int       seed;
  real      core_period;
  real      port_period;
  longint   watchdog_ns;

  // Stall settings, in percent
  int       rio_rx_gap_pct;
  int       eth_rx_gap_pct;
  int       eth_tx_ready_pct;
  int       rio_tx_ready_pct;
  bit       rio_tx_hold;

  // Channel settings, in percent
  int       drop_pct;
  int       duplicate_pct;
  int       delay_pct;
  int       corrupt_pct;
  int       error_pct;
  bit       pad_short;
  bit       outage;
  bit       rewrite_mac;
  int unsigned core_cycles;
  int unsigned fab_cycles;

  // core_clk and fab_clk come from one process, so that every fab_clk edge
  // falls on a core_clk rising edge.
  real eth_rx_period;
  real eth_tx_period;
  real rio_period;
  bit  clocks_go = 0;

  // A stopped port clock finishes its high phase and stays low
  bit  eth_rx_stop = 0;
  bit  eth_tx_stop = 0;
  bit  rio_stop    = 0;

  erb_rx_flow      rx_model [256];
  erb_tx_flow      tx_model [256];
  erb_rx_flow      peer_rx  [256];
  erb_peer_tx_flow peer_tx  [256];
  erb_packet       rio_expect  [256][$];
  erb_packet       peer_expect [256][$];
  int              rio_lost  [256];
  int              peer_lost [256];
  // Packets a SYNC or SKIP may have skipped on top of the model's count,
  // because a release of the flow was still on its way out
  int              release_slack [256];
  // The block's expected sequence never falls below the last SYNC or
  // forward SKIP taken
  bit              expected_floor_valid [256];
  logic [15:0]     expected_floor [256];
  bit              is_peer   [256];
  bit              is_loop   [256];
  int              loop_flows[$];
  int              peer_flows[$];
  int              no_flows[$];
  int              serial_counter;
  bit              loss_allowed;
  bit              give_up_allowed;
  bit              skips_without_give_up;
  bit              ever_enabled [256];
  bit              armed;
  bit              traffic_stop;
  int              traffic_running;
  int unsigned     last_delivery;

  // Register model
  logic [1:0]      reg_control;
  logic [15:0]     reg_ethertype;
  logic [47:0]     reg_src_mac;
  logic [31:0]     reg_ack_config;
  logic [31:0]     reg_timer_config;
  logic [5:0]      reg_irq_enable;
  logic [31:0]     reg_stage_lo;
  logic [31:0]     reg_stage_hi;
  logic [255:0]    tx_flow_enable;
  logic [47:0]     tx_mac [256];
  bit              tx_mac_allowed [256][logic [47:0]];
  bit              rx_enable [256];
  logic [14:0]     rx_reserved [256];

  // Expected and observed counts since the last clear
  longint          expect_stat [STAT_COUNT];
  logic [5:0]      expect_irq;
  int              truncations;
  int              slot_pressure;
  int              rio_discards;
  int              possible_discards;
  int              tx_frames_seen;
  int              skip_slack;

  // Throughput window
  bit              window_open;
  longint          window_tx_words;
  longint          window_rx_words;

  // Activity, for quiescence
  int unsigned     last_activity;
  realtime         reset_release_time;
  bit              in_reset;
  class wire_frame;
    byte_queue_t bytes;
    bit          error;
    bit          truncate;
    int          hold;
  endclass

  // A packet that the receiver model expects on rio_tx, and how it got there
  class delivery_record;
    byte_queue_t bytes;
    logic [15:0] sequence_number;
    realtime     arrival;
    realtime     arrival_end;
    bit          released;
    bit          waited;
    bit          queued;
    bit          left;
    bit          repair;
    delivery_record behind[$];

    function bit slot_path();
      return released || waited || queued;
    endfunction

    function string path();
      if (waited)
        return "waits for a release";
      if (queued)
        return "waits for its own flow's slots";
      return "cut through";
    endfunction
  endclass

  wire_frame eth_rx_queue[$];
  wire_frame channel_late[$];

  typedef struct {
    logic [3:0]  kind;
    logic [7:0]  flow;
    logic [15:0] sequence_number;
    int          remaining;
    int          delay;
  } channel_rule_t;
  channel_rule_t channel_rules[$];
  // SKIP frames the block sent per flow, and the sequence of the last one
  int          skip_frames [256];
  logic [15:0] skip_last   [256];
  // Idle eth_rx_clk cycles between the far end's frames in idle_rx_commits
  int          rx_feed_gap;
  // Flow whose SKIP copies the link loses while a release of the flow is on
  // its way out (-1: none)
  int          skip_wait_flow = -1;
  int          skip_copies_lost;
  int unsigned skip_lost_since;

  bit peer_auto_ack;
  bit peer_auto_reply;
  bit peer_resend_on_nak;
  bit peer_drop_acks;
  bit keep_far_end;
  int resync_frames [256];
  bit peer_deaf [256];
  int far_reset_losses [256];
  bit peer_pad;
  erb_packet rio_rx_queue[$];
  erb_packet rio_rx_current;
  int        rio_rx_beat;
  bit        rio_rx_busy;
  realtime   rio_rx_first_time;
  longint    rio_rx_words;
  wire_frame eth_rx_current;
  int        eth_rx_beat;
  bit        eth_rx_busy;
  int        eth_rx_idle;
  realtime   eth_rx_first_time;
  longint    eth_rx_words;
  byte_queue_t eth_tx_bytes;
  bit          eth_tx_in_frame;
  bit          eth_tx_pending;
  logic [37:0] eth_tx_previous;
  longint      eth_tx_words;
  byte_queue_t rio_tx_bytes;
  bit          rio_tx_in_packet;
  bit          rio_tx_pending;
  logic [45:0] rio_tx_previous;
  logic [7:0]  rio_tx_flow;
  realtime     rio_tx_first_time;
  realtime     rio_tx_start_time;
  longint      rio_tx_packets;

  // Deliveries expected per flow, and the in-order frames that wait for a
  // release of another flow (design review item DR-4)
  localparam int  RECORD_POOL = 8192;
  typedef delivery_record records_t[$];
  delivery_record record_pool[RECORD_POOL];
  int             record_next;
  delivery_record rio_tx_records [256][$];
  delivery_record eth_rx_record;
  int             release_wait_frames;
  realtime        release_wait_worst;
  string          release_wait_frame;

  typedef struct {
    bit          write;
    logic [12:0] address;
    logic [2:0]  size;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          error;
    int          waits;
  } ahb_op_t;
  typedef ahb_op_t ahb_ops_t[$];
  typedef logic [31:0] stat_array_t [STAT_COUNT];
  int saved_channel [5];
  bit failed = 0;
  bit trace;
  bit idle_flow_check;

  localparam int AHB_WAIT_LIMIT = 400;

  // The master runs in one process and takes batches from the test: the
  // address phase of one transfer overlaps the data phase of the one before.
  ahb_op_t     ahb_queue[$];
  ahb_op_t     ahb_results[$];
  ahb_op_t     ahb_current;
  bit          ahb_in_data;
  bit          ahb_error_first;
  int unsigned ahb_pushed;
  int unsigned ahb_completed;
  bit          ahb_monitor_busy;

  localparam logic [31:0] ACK_NORMAL   = {16'd8, 8'd0, 8'd4};
  localparam logic [31:0] TIMER_NORMAL = {4'd2, 4'd6, 8'd150, 16'd16};

  // Shorter timers for light traffic, where the round trip stays short
  localparam logic [31:0] TIMER_LIGHT  = {4'd1, 4'd6, 8'd100, 16'd8};

  // ==========================================================================
  // Checks and models
  // ==========================================================================
  // Functions sit in a class so that the simulator keeps one copy of each
  // instead of one at every call site of the tasks that use them.
  class bench;

    static function void fail(string message);
      if (failed)
        return;
      failed = 1;
      $display("ERROR: %s (time %0t ns, core cycle %0d, test %s)", message, $time, core_cycles, test_name);
      $display("BENCH FAIL");
      $finish;
    endfunction

    static function bit chance(int percent);
      return $urandom_range(99) < percent;
    endfunction

    static function void note_activity();
      last_activity = core_cycles;
    endfunction

    static function void bump(int index, longint amount = 1);
      expect_stat[index] += amount;
    endfunction

    static function void clear_expectations();
      foreach (expect_stat[i])
        expect_stat[i] = 0;
      truncations       = 0;
      slot_pressure     = 0;
      rio_discards      = 0;
      possible_discards = 0;
      tx_frames_seen    = 0;
      skip_slack        = 0;
    endfunction

    static function void add_rule(logic [3:0] kind, logic [7:0] flow, logic [15:0] sequence_number,
                                     int remaining, int delay = 0);
      channel_rule_t rule;
      rule.kind      = kind;
      rule.flow      = flow;
      rule.sequence_number  = sequence_number;
      rule.remaining = remaining;
      rule.delay     = delay;
      channel_rules.push_back(rule);
    endfunction

    static function void release_late(bit all);
      wire_frame keep[$];
      foreach (channel_late[i]) begin
        channel_late[i].hold--;
        if (all || channel_late[i].hold <= 0)
          eth_rx_queue.push_back(channel_late[i]);
        else
          keep.push_back(channel_late[i]);
      end
      channel_late = keep;
    endfunction

    // Loopback link: drop, duplicate, corrupt, flag as errored or delay a frame
    static function void channel_push(byte_queue_t bytes, header_t h);
      wire_frame frame;
      int        delay;
      delay = 0;
      if (outage)
        return;
      foreach (channel_rules[i]) begin
        if (channel_rules[i].remaining != 0 && channel_rules[i].kind == h.kind &&
            channel_rules[i].flow == h.flow && channel_rules[i].sequence_number == h.sequence_number) begin
          if (channel_rules[i].remaining > 0)
            channel_rules[i].remaining--;
          if (channel_rules[i].delay == 0)
            return;
          delay = channel_rules[i].delay;
        end
      end
      if (bench::chance(drop_pct))
        return;
      frame = new();
      frame.bytes = bytes;
      if (rewrite_mac)
        for (int i = 0; i < 6; i++)
          frame.bytes[i] = reg_src_mac[8*(5-i) +: 8];
      if (bench::chance(corrupt_pct)) begin
        int position;
        position = $urandom_range(21);
        frame.bytes[position] = frame.bytes[position] ^ (8'h01 << $urandom_range(7));
      end else if (bench::chance(error_pct)) begin
        frame.error = 1;
      end
      if (pad_short)
        frame.bytes = pad_frame(frame.bytes);
      if (delay == 0 && bench::chance(delay_pct))
        delay = $urandom_range(4, 1);
      bench::release_late(0);
      if (delay > 0) begin
        frame.hold = delay;
        channel_late.push_back(frame);
      end else begin
        eth_rx_queue.push_back(frame);
      end
      if (bench::chance(duplicate_pct)) begin
        wire_frame copy;
        copy = new();
        copy.bytes = frame.bytes;
        copy.error = frame.error;
        eth_rx_queue.push_back(copy);
      end
    endfunction

    static function void peer_push(byte_queue_t bytes, bit error = 0, bit truncate = 0);
      wire_frame frame;
      frame = new();
      frame.bytes    = peer_pad ? pad_frame(bytes) : bytes;
      frame.error    = error;
      frame.truncate = truncate;
      eth_rx_queue.push_back(frame);
    endfunction

    static function byte_queue_t peer_frame(logic [3:0] kind, logic [7:0] flow, logic [15:0] sequence_number,
                                               erb_packet packet);
      header_t     h;
      byte_queue_t payload;
      payload = {};
      if (packet != null)
        payload = packet.bytes;
      h = make_header(reg_src_mac, PEER_MAC, reg_ethertype, kind, flow, sequence_number, 16'(payload.size()));
      return encode(h, payload);
    endfunction

    static function void peer_send_control(logic [3:0] kind, logic [7:0] flow, logic [15:0] sequence_number);
      bench::peer_push(bench::peer_frame(kind, flow, sequence_number, null));
    endfunction

    // A new DATA frame from the peer; the block must deliver it on rio_tx
    static function logic [15:0] peer_take(logic [7:0] flow, int length);
      erb_packet packet;
      packet = new(flow, serial_counter++);
      packet.fill(length);
      rio_expect[flow].push_back(packet);
      return peer_tx[flow].take(packet);
    endfunction

    static function void peer_send_data(logic [7:0] flow, logic [15:0] sequence_number, bit error = 0,
                                           bit truncate = 0);
      if (!peer_tx[flow].frames.exists(int'(sequence_number)))
        bench::fail($sformatf("bench: peer flow %0d has no frame %0d", flow, sequence_number));
      bench::peer_push(bench::peer_frame(KIND_DATA, flow, sequence_number, peer_tx[flow].frames[int'(sequence_number)]), error, truncate);
    endfunction

    static function void peer_deliver(int flow);
      while (peer_rx[flow].delivered.size() > 0) begin
        erb_packet got;
        got = peer_rx[flow].delivered.pop_front();
        bench::match_delivery(1, got, flow);
      end
    endfunction

    // The block's frames of a peer flow, as the far end receives them
    static function void peer_receive(header_t h, byte_queue_t payload);
      erb_packet     packet;
      data_outcome_t outcome;
      int            flow;
      flow = int'(h.flow);
      case (h.kind)
        KIND_DATA: begin
          packet = new(h.flow);
          packet.bytes = payload;
          outcome = peer_rx[flow].data(h.sequence_number, packet);
          bench::peer_deliver(flow);
          if (outcome == DATA_UNSYNCHRONIZED) begin
            if (peer_rx[flow].resync_now)
              bench::peer_send_control(KIND_RESYNC, h.flow, 16'd0);
          end else if (peer_auto_ack) begin
            bench::peer_send_control(KIND_ACK, h.flow, peer_rx[flow].expected - 1);
          end
        end
        KIND_SYNC: begin
          void'(peer_rx[flow].sync(h.sequence_number));
          bench::peer_deliver(flow);
          if (peer_auto_reply)
            bench::peer_send_control(KIND_REPLY, h.flow, h.sequence_number);
        end
        KIND_SKIP: begin
          void'(peer_rx[flow].skip(h.sequence_number));
          bench::peer_deliver(flow);
          if (peer_rx[flow].resync_now)
            bench::peer_send_control(KIND_RESYNC, h.flow, 16'd0);
          else if (peer_auto_reply)
            bench::peer_send_control(KIND_REPLY, h.flow, h.sequence_number);
        end
        KIND_ACK: begin
          if (!peer_drop_acks)
            peer_tx[flow].acknowledge(h.sequence_number);
        end
        KIND_RESYNC: begin
          void'(peer_tx[flow].resync());
        end
        KIND_NAK: begin
          if (peer_resend_on_nak && peer_tx[flow].frames.exists(int'(h.sequence_number)))
            bench::peer_send_data(h.flow, h.sequence_number);
        end
        KIND_REPLY: begin
          peer_tx[flow].sync_pending = 0;
          peer_tx[flow].replies++;
        end
        default: ;
      endcase
    endfunction

    // A delivered packet must be the oldest outstanding one of its flow. A
    // packet further on means the ones before it are lost; the loss must be
    // matched by the receiver's SYNC or SKIP count at the end of the run.
    static function void match_delivery(bit to_peer, erb_packet got, int flow);
      int    found;
      int    outstanding;
      string where;
      where = to_peer ? "peer" : "rio_tx";
      outstanding = to_peer ? peer_expect[flow].size() : rio_expect[flow].size();
      found = -1;
      for (int i = 0; i < outstanding; i++)
        if (same_bytes(to_peer ? peer_expect[flow][i].bytes : rio_expect[flow][i].bytes, got.bytes)) begin
          found = i;
          break;
        end
      if (found < 0)
        bench::fail($sformatf("%s flow %0d: delivered packet of %0d bytes matches nothing outstanding (%0d outstanding, first bytes %02x %02x %02x %02x)",
                       where, flow, got.bytes.size(), outstanding,
                       got.bytes.size() > 0 ? got.bytes[0] : 0, got.bytes.size() > 1 ? got.bytes[1] : 0,
                       got.bytes.size() > 2 ? got.bytes[2] : 0, got.bytes.size() > 3 ? got.bytes[3] : 0));
      if (found > 0 && !loss_allowed)
        bench::fail($sformatf("%s flow %0d: %s delivered ahead of %0d older packets (%s first)", where, flow,
                       to_peer ? peer_expect[flow][found].describe() : rio_expect[flow][found].describe(), found,
                       to_peer ? peer_expect[flow][0].describe() : rio_expect[flow][0].describe()));
      for (int i = 0; i <= found; i++)
        if (to_peer)
          void'(peer_expect[flow].pop_front());
        else
          void'(rio_expect[flow].pop_front());
      if (to_peer)
        peer_lost[flow] += found;
      else
        rio_lost[flow] += found;
    endfunction

    static function void rio_rx_accepted(erb_packet packet);
      int flow;
      flow = int'(packet.flow);
      if (packet.bytes.size() > MAX_PAYLOAD) begin
        bench::bump(STAT_OVERSIZE_DROPS);
        expect_irq[IRQ_OVERSIZE_DROP] = 1;
      end else if (!tx_flow_enable[flow] || !reg_control[0]) begin
        expect_irq[IRQ_DISABLED_DROP] = 1;
      end else begin
        if (trace)
          $display("%0d: rio_rx flow %0d packet of %0d bytes sequence %0d", core_cycles, flow,
                   packet.bytes.size(), tx_model[flow].next_sequence);
        void'(tx_model[flow].accept(packet));
        if (is_peer[flow])
          peer_expect[flow].push_back(packet);
        else
          rio_expect[flow].push_back(packet);
      end
    endfunction

    static function void send_packet(int flow, int length);
      erb_packet packet;
      packet = new(8'(flow), serial_counter++);
      packet.fill(length);
      rio_rx_queue.push_back(packet);
    endfunction

    static function delivery_record take_record();
      delivery_record record;
      if (record_next == RECORD_POOL)
        bench::fail($sformatf("bench: all %0d delivery records used", RECORD_POOL));
      record = record_pool[record_next++];
      record.arrival     = 0;
      record.arrival_end = 0;
      record.released    = 0;
      record.waited      = 0;
      record.queued      = 0;
      record.left        = 0;
      record.repair      = 0;
      record.behind.delete();
      return record;
    endfunction

    // The packets that a frame makes deliverable, in rio_tx order. An
    // in-order frame's own packet comes first; the others leave reorder slots.
    static function void record_deliveries(int flow, bit in_order);
      int count;
      count = rx_model[flow].delivered.size();
      foreach (rx_model[flow].delivered[i]) begin
        delivery_record record;
        record = bench::take_record();
        record.bytes           = rx_model[flow].delivered[i].bytes;
        record.sequence_number = rx_model[flow].expected - 16'(count) + 16'(i);
        if (in_order && i == 0) begin
          record.behind = bench::slot_packets(flow, 0);
          for (int k = 0; k < rio_tx_records[flow].size(); k++)
            if (rio_tx_records[flow][k].waited)
              record.behind.push_back(rio_tx_records[flow][k]);
          record.waited = record.behind.size() > 0;
          record.queued = bench::slot_packets(flow, 1).size() > 0;
          record.repair = count > 1;
          eth_rx_record = record;
        end else begin
          record.released = 1;
        end
        if (trace && in_order && i == 0)
          $display("%0d: in-order flow %0d sequence %0d %s", core_cycles, flow, record.sequence_number, record.path());
        rio_tx_records[flow].push_back(record);
      end
    endfunction

    // The model releases held packets at once, but the block advances the
    // flow's expected sequence only after each release has pushed its last
    // word. A SYNC or SKIP decided before that counts its forward distance
    // from the older value and frees the slots behind its sequence that the
    // engine has not started, while the packet being pushed is still
    // delivered. The ports do not show that moment, so this returns how many
    // more packets the block may skip and count than the model: the span
    // from the flow's first slot-path packet not yet out on rio_tx (or the
    // repair frame that released it, which can also take a slot) to the
    // nearer of the model's expected sequence and the frame's.
    static function int release_lag(int flow, logic [15:0] sequence_number);
      logic [15:0] first;
      logic [15:0] reach;
      bit          found;
      found = 0;
      for (int k = 0; k < rio_tx_records[flow].size() && !found; k++)
        if (rio_tx_records[flow][k].slot_path()) begin
          found = 1;
          first = rio_tx_records[flow][k].sequence_number;
          if (k > 0 && rio_tx_records[flow][k - 1].repair && rio_tx_records[flow][k - 1].sequence_number == first - 16'd1)
            first = first - 16'd1;
        end
      if (found && expected_floor_valid[flow] && is_ahead(first, expected_floor[flow]))
        first = expected_floor[flow];
      if (!found || !is_ahead(first, sequence_number))
        return 0;
      reach = is_ahead(rx_model[flow].expected, sequence_number) ? rx_model[flow].expected : sequence_number;
      return distance(first, reach);
    endfunction

    static function void note_release_lag(int flow, string kind, logic [15:0] sequence_number, int lag);
      if (lag == 0)
        return;
      skip_slack += lag;
      release_slack[flow] += lag;
      if (trace)
        $display("%0d: %s flow %0d sequence %0d meets a release that may not have ended: up to %0d more skipped",
                 core_cycles, kind, flow, sequence_number, lag);
    endfunction

    // Packets that leave or will leave a reorder slot and have not yet left
    // rio_tx, of the flow itself (own = 1) or of the other flows. An in-order
    // frame that finds one takes the slot path: the release engine holds the
    // write side, or the flow's expected sequence waits for its slot.
    static function records_t slot_packets(int flow, bit own);
      records_t found;
      int       flows[$];
      flows = {loop_flows, peer_flows};
      foreach (flows[n])
        if ((flows[n] == flow) == own)
          for (int k = 0; k < rio_tx_records[flows[n]].size(); k++)
            if (rio_tx_records[flows[n]][k].slot_path())
              found.push_back(rio_tx_records[flows[n]][k]);
      return found;
    endfunction

    // First-word latency of a frame that waited for a release, from eth_rx to
    // rio_tx at the same port edges as the cut-through latency of test=frames
    static function void record_delivered(int flow, byte_queue_t bytes);
      delivery_record record;
      realtime        latency;
      int             found;
      found = -1;
      for (int i = 0; i < rio_tx_records[flow].size(); i++)
        if (same_bytes(rio_tx_records[flow][i].bytes, bytes)) begin
          found = i;
          break;
        end
      if (found < 0)
        bench::fail($sformatf("bench: rio_tx flow %0d: delivered packet of %0d bytes has no delivery record", flow, bytes.size()));
      record = rio_tx_records[flow][found];
      record.left = 1;
      for (int i = 0; i <= found; i++)
        void'(rio_tx_records[flow].pop_front());
      if (record.released)
        return;
      if (record.arrival == 0 || record.arrival_end == 0)
        bench::fail($sformatf("bench: rio_tx flow %0d sequence %0d: in-order frame without its eth_rx times",
                       flow, record.sequence_number));
      latency = rio_tx_start_time - record.arrival;

      // The packet that held the write side leaves ahead of the frame, so a
      // frame that leaves ahead of all of them did not wait for the release.
      if (record.waited) begin
        bit after_release;
        after_release = 0;
        foreach (record.behind[i])
          after_release |= record.behind[i].left;
        record.waited = after_release;
        record.behind.delete();
      end

      // A slot is released only after the frame's last word: one eth_rx_clk
      // cycle in the skid buffer, two core cycles in the receive FIFO's
      // synchronizer, at least ten from the frame's end through the release
      // engine's pick, table read, compare, claim and ring read, and three
      // rio_clk cycles in the RapidIO FIFO's synchronizer and output
      // register. A frame that starts on rio_tx sooner was cut through.
      if (rio_tx_start_time < record.arrival_end + eth_rx_period + 12 * core_period + 3 * rio_period) begin
        record.waited = 0;
        record.queued = 0;
      end
      if (trace)
        $display("%0d: in-order flow %0d sequence %0d delivered %0.1f ns after its first word, %s (%0.1f ns after its last)",
                 core_cycles, flow, record.sequence_number, latency, record.path(), rio_tx_start_time - record.arrival_end);
      if (!record.waited)
        return;
      release_wait_frames++;
      if (latency > release_wait_worst) begin
        release_wait_worst = latency;
        release_wait_frame = $sformatf("flow %0d sequence %0d, delivered at core cycle %0d", flow,
                                       record.sequence_number, core_cycles);
      end
    endfunction

    static function bit skip_lost_in_release(wire_frame frame);
      header_t     h;
      byte_queue_t payload;
      if (skip_wait_flow < 0 || !decode(frame.bytes, h, payload))
        return 0;
      if (h.kind != KIND_SKIP || int'(h.flow) != skip_wait_flow)
        return 0;
      if (bench::release_lag(skip_wait_flow, h.sequence_number) == 0) begin
        skip_copies_lost = 0;
        return 0;
      end
      // the released packets, at most 8 of 128 bytes or less, leave rio_tx
      // within a few hundred core cycles
      if (skip_copies_lost == 0)
        skip_lost_since = core_cycles;
      skip_copies_lost++;
      if (core_cycles - skip_lost_since > 1000)
        bench::fail($sformatf("flow %0d: packets released by a SKIP are not out on rio_tx 1,000 core cycles later (%0d SKIP copies since)",
                       h.flow, skip_copies_lost));
      if (trace)
        $display("%0d: link loses SKIP flow %0d sequence %0d during a release", core_cycles, h.flow, h.sequence_number);
      return 1;
    endfunction

    // Predicts what the block's receiver does with a frame as it starts to arrive
    static function void classify_received(wire_frame frame);
      header_t       h;
      byte_queue_t   payload;
      rx_verdict_t   verdict;
      erb_packet     packet;
      data_outcome_t outcome;
      int            flow;
      bit            in_order;

      eth_rx_record = null;
      if (!decode(frame.bytes, h, payload))
        bench::fail("bench: frame shorter than a header in the receive queue");
      flow = int'(h.flow);
      if (trace)
        $display("%0d: eth_rx %s flow %0d sequence %0d%s", core_cycles, kind_name(h.kind), flow, h.sequence_number,
                 frame.error ? " errored" : "");
      verdict = check_received(h, words_of(frame.bytes.size()), reg_src_mac, reg_ethertype, rx_enable[flow]);
      in_order = verdict == RX_ACCEPT && h.kind == KIND_DATA && rx_model[flow].synchronized
                 && h.sequence_number == rx_model[flow].expected;

      if (frame.error) begin
        bench::bump(STAT_FRAME_ERRORS);
        expect_irq[IRQ_FRAME_ERROR] = 1;
        if (in_order)
          possible_discards++;
        return;
      end
      if (verdict != RX_ACCEPT) begin
        bench::bump(STAT_HEADER_ERRORS);
        expect_irq[IRQ_HEADER_ERROR] = 1;
        return;
      end
      if (frame.truncate) begin
        truncations++;
        possible_discards++;
        return;
      end

      case (h.kind)
        KIND_DATA: begin
          packet = new(h.flow);
          packet.bytes = payload;
          outcome = rx_model[flow].data(h.sequence_number, packet);
          bench::record_deliveries(flow, outcome == DATA_IN_ORDER);
          rx_model[flow].delivered.delete();
          if (outcome == DATA_DUPLICATE || outcome == DATA_UNSYNCHRONIZED)
            bench::bump(STAT_DUPLICATES);
          else
            bench::bump(STAT_RX_FRAMES);
          slot_pressure = 0;
          foreach (loop_flows[i])
            slot_pressure += rx_model[loop_flows[i]].slots();
          foreach (peer_flows[i])
            slot_pressure += rx_model[peer_flows[i]].slots();
          if (slot_pressure > 16)
            bench::fail("bench: more frames held than the smallest reorder buffer has slots");
        end
        KIND_ACK:   bench::bump(STAT_RX_ACKS);
        KIND_NAK:   bench::bump(STAT_RX_NAKS);
        // The tracker ignores a RESYNC while the flow's SYNC is open or not
        // yet answered; the bench's runs send none in the quiet time.
        KIND_RESYNC: begin
          if (!tx_model[flow].sync_needed && tx_flow_enable[flow])
            tx_model[flow].resync();
        end
        KIND_SYNC: begin
          int lag;
          lag = rx_model[flow].synchronized ? bench::release_lag(flow, h.sequence_number) : 0;
          // a SYNC frees every slot, so a packet still waiting at or beyond
          // its sequence would be lost without a count
          if (rx_model[flow].synchronized && lag > 0 && !is_ahead(rx_model[flow].expected, h.sequence_number)
              && rx_model[flow].expected != h.sequence_number)
            bench::fail($sformatf("bench: SYNC flow %0d sequence %0d behind a release that may not have ended; the model does not predict it",
                           flow, h.sequence_number));
          bench::note_release_lag(flow, "SYNC", h.sequence_number, lag);
          bench::bump(STAT_SYNC_SKIPPED, rx_model[flow].sync(h.sequence_number));
          expected_floor_valid[flow] = 1;
          expected_floor[flow]       = h.sequence_number;
        end
        KIND_SKIP: begin
          int jump;
          int lag;
          lag = rx_model[flow].synchronized ? bench::release_lag(flow, h.sequence_number) : 0;
          bench::note_release_lag(flow, "SKIP", h.sequence_number, lag);
          if (rx_model[flow].synchronized && (!expected_floor_valid[flow] || is_ahead(expected_floor[flow], h.sequence_number))) begin
            expected_floor_valid[flow] = 1;
            expected_floor[flow]       = h.sequence_number;
          end
          jump = rx_model[flow].skip(h.sequence_number);
          bench::bump(STAT_SYNC_SKIPPED, jump);
          bench::record_deliveries(flow, 0);
          rx_model[flow].delivered.delete();
          if (trace)
            $display("%0d: receiver flow %0d skips %0d to %0d", core_cycles, flow, jump, rx_model[flow].expected);
        end
        default: ;
      endcase
    endfunction

    // Every frame the block sends is checked against the sender and receiver models
    static function void eth_tx_frame(byte_queue_t bytes);
      header_t     h;
      byte_queue_t payload;
      int          flow;
      int          s;
      erb_tx_flow  sender;
      string       what;

      if (!decode(bytes, h, payload))
        bench::fail($sformatf("eth_tx: frame of %0d bytes is shorter than a header", bytes.size()));
      flow = int'(h.flow);
      sender = tx_model[flow];
      s = int'(h.sequence_number);
      what = $sformatf("eth_tx %s flow %0d sequence %0d", kind_name(h.kind), flow, h.sequence_number);
      if (trace)
        $display("%0d: %s length %0d", core_cycles, what, h.length);

      // Header
      if (!is_loop[flow] && !is_peer[flow]) begin
        if (ever_enabled[flow] && (h.kind == KIND_SYNC || h.kind == KIND_SKIP))
          return;
        bench::fail($sformatf("%s: flow is not in use", what));
      end
      if (!tx_mac_allowed[flow].exists(h.destination))
        bench::fail($sformatf("%s: destination MAC %012x was never written to the flow entry", what, h.destination));
      if (h.source != reg_src_mac)
        bench::fail($sformatf("%s: source MAC %012x, expected %012x", what, h.source, reg_src_mac));
      if (h.ethertype != reg_ethertype)
        bench::fail($sformatf("%s: EtherType %04x, expected %04x", what, h.ethertype, reg_ethertype));
      if (h.version != FRAME_VERSION || h.kind > KIND_RESYNC)
        bench::fail($sformatf("%s: version %0d type %0d", what, h.version, h.kind));
      if (!header_check_ok(h))
        bench::fail($sformatf("%s: header check %04x, expected %04x", what, h.check, header_check(h)));
      if (h.kind == KIND_DATA) begin
        if (h.length < 1 || h.length > MAX_PAYLOAD || bytes.size() != HEADER_BYTES + int'(h.length))
          bench::fail($sformatf("%s: length field %0d in a frame of %0d bytes", what, h.length, bytes.size()));
      end else if (h.length != 0 || bytes.size() != HEADER_BYTES) begin
        bench::fail($sformatf("%s: control frame of %0d bytes with length field %0d", what, bytes.size(), h.length));
      end

      // Protocol
      case (h.kind)
        KIND_DATA: begin
          if (sender.before_resync(h.sequence_number))
            bench::fail($sformatf("%s: sent after the SYNC that followed a RESYNC (SYNC sequence %0d)", what, sender.resync_floor));
          if (h.sequence_number == sender.next_new && sender.outstanding()) begin
            if (sender.sync_needed) begin
              if (!sender.sync_seen || sender.sync_sequence != h.sequence_number)
                bench::fail($sformatf("%s: first DATA of the flow without a SYNC for it", what));
              sender.sync_needed = 0;
            end
            if (!same_bytes(sender.sent[s].bytes, payload))
              bench::fail($sformatf("%s: payload differs from the packet given that sequence (%s)", what, sender.sent[s].describe()));
            sender.sends[s] = 1;
            sender.next_new++;
            bench::bump(STAT_TX_FRAMES);
            tx_frames_seen++;
          end else if (sender.sends.exists(s) && sender.sends[s] > 0) begin
            if (!same_bytes(sender.sent[s].bytes, payload))
              bench::fail($sformatf("%s: retransmission differs from the first transmission", what));
            sender.sends[s]++;
            if (sender.sends[s] > int'(reg_timer_config[27:24]) + 1)
              bench::fail($sformatf("%s: sent %0d times with a try limit of %0d", what, sender.sends[s], reg_timer_config[27:24]));
            bench::bump(STAT_RETRANSMITS);
          end else begin
            bench::fail($sformatf("%s: not the next new sequence (%0d) and never sent before", what, sender.next_new));
          end
        end
        KIND_SYNC: begin
          if (sender.resync_pending && !sender.resync_sync(h.sequence_number))
            bench::fail($sformatf("%s: SYNC after a RESYNC, expected a sequence not yet sent, from %0d to %0d",
                           what, sender.next_new, sender.next_sequence));
          if (sender.sync_needed && !sender.sync_seen && h.sequence_number != sender.next_new)
            bench::fail($sformatf("%s: SYNC sequence, expected the next new sequence %0d", what, sender.next_new));
          if (distance(h.sequence_number, sender.next_new) >= 32768)
            bench::fail($sformatf("%s: SYNC ahead of every sequence sent", what));
          sender.sync_seen     = 1;
          sender.sync_sequence = h.sequence_number;
        end
        KIND_SKIP: begin
          if (distance(h.sequence_number, sender.next_new) >= 32768)
            bench::fail($sformatf("%s: SKIP ahead of every sequence sent", what));
          sender.skips++;
          skip_frames[flow]++;
          skip_last[flow] = h.sequence_number;
        end
        KIND_ACK: begin
          if (!rx_model[flow].ack_valid(h.sequence_number))
            bench::fail($sformatf("%s: acknowledges a frame not received in order (expected %0d)", what, rx_model[flow].expected));
          bench::bump(STAT_TX_ACKS);
        end
        KIND_NAK: begin
          if (!rx_model[flow].nak_valid(h.sequence_number))
            bench::fail($sformatf("%s: not the head of an open gap, or a second NAK for one gap", what));
          bench::bump(STAT_TX_NAKS);
        end
        KIND_REPLY: begin
          if (!rx_model[flow].reply_valid(h.sequence_number))
            bench::fail($sformatf("%s: answers no SYNC or SKIP received", what));
        end
        KIND_RESYNC: begin
          if (is_loop[flow])
            bench::fail($sformatf("%s: on a looped flow, whose two ends reset together", what));
          if (h.sequence_number != 0)
            bench::fail($sformatf("%s: sequence field not 0", what));
          if (!rx_model[flow].resync_valid())
            bench::fail($sformatf("%s: asked for by no DATA or SKIP of the unsynchronized flow, or after its SYNC was answered", what));
          resync_frames[flow]++;
        end
        default: ;
      endcase

      // Route; a deaf peer stands for a link that loses every frame
      if (is_peer[flow] && !peer_deaf[flow])
        bench::peer_receive(h, payload);
      else if (is_peer[flow])
        return;
      else
        bench::channel_push(bytes, h);
    endfunction

    static function void rio_tx_packet(logic [7:0] flow, byte_queue_t bytes, bit discard);
      erb_packet got;
      int        f;
      f = int'(flow);
      if (!is_loop[f] && !is_peer[f])
        bench::fail($sformatf("rio_tx: packet for flow %0d, which carries no traffic", f));
      if (discard) begin
        rio_discards++;
        if (rio_discards > possible_discards)
          bench::fail($sformatf("rio_tx: %0d discarded packets, but only %0d frames could end in error during cut-through",
                         rio_discards, possible_discards));
        return;
      end
      got = new(flow);
      got.bytes = bytes;
      if (trace)
        $display("%0d: rio_tx flow %0d packet of %0d bytes", core_cycles, f, bytes.size());
      rio_tx_packets++;
      last_delivery = core_cycles;
      bench::match_delivery(0, got, f);
      bench::record_delivered(f, bytes);
    endfunction

    static function void ahb_reset_master();
      ahb_queue.delete();
      ahb_results.delete();
      ahb_in_data     = 0;
      ahb_error_first = 0;
      ahb_pushed      = 0;
      ahb_completed   = 0;
    endfunction

    static function int unsigned ahb_submit(ahb_op_t ops[$]);
      foreach (ops[i])
        ahb_queue.push_back(ops[i]);
      ahb_pushed += ops.size();
      return ahb_pushed;
    endfunction

    static function void ahb_collect(inout ahb_op_t ops[$]);
      foreach (ops[i])
        ops[i] = ahb_results.pop_front();
    endfunction

    static function ahb_op_t ahb_op(bit write, logic [12:0] address, logic [31:0] wdata = 0, logic [2:0] size = 3'd2);
      ahb_op_t op;
      op.write   = write;
      op.address = address;
      op.size    = size;
      op.wdata   = wdata;
      op.rdata   = 0;
      op.error   = 0;
      op.waits   = 0;
      return op;
    endfunction

      // Registers answered at the end of the address phase, without wait states
    static function bit plain_register(logic [12:0] address);
      return address < REG_STAT;
    endfunction

    static function bit unmapped_register(logic [12:0] address);
      return (address >= REG_TX_FLOW_ENABLE + 32 && address < REG_STAT)
             || (address >= REG_STAT + 4 * STAT_COUNT && address < REG_TXFLOW)
             || address >= REG_RXFLOW + 13'h800;
    endfunction

    // Expected read value of a register and the bits that are defined
    static function bit register_expected(logic [12:0] address, output logic [31:0] value, output logic [31:0] mask);
      value = 0;
      mask  = 32'hFFFF_FFFF;
      case (address)
        REG_ID:           value = ID_VALUE;
        REG_CONTROL:      begin value = {30'd0, reg_control};      mask = 32'h3;         end
        REG_ETHERTYPE:    begin value = {16'd0, reg_ethertype};    mask = 32'hFFFF;      end
        REG_SRC_MAC_LO:   value = reg_src_mac[31:0];
        REG_SRC_MAC_HI:   begin value = {16'd0, reg_src_mac[47:32]}; mask = 32'hFFFF;    end
        REG_ACK_CONFIG:   begin value = reg_ack_config;            mask = 32'hFFFF_00FF; end
        REG_TIMER_CONFIG: value = reg_timer_config;
        REG_IRQ_ENABLE:   begin value = {26'd0, reg_irq_enable};   mask = 32'h3F;        end
        REG_STAGE_LO:     value = reg_stage_lo;
        REG_STAGE_HI:     value = reg_stage_hi;
        default: begin
          if (address >= REG_TX_FLOW_ENABLE && address < REG_TX_FLOW_ENABLE + 32)
            value = tx_flow_enable[32 * ((address - REG_TX_FLOW_ENABLE) / 4) +: 32];
          else if (!bench::unmapped_register(address))
            return 0;
        end
      endcase
      return 1;
    endfunction

    static function void register_written(logic [12:0] address, logic [31:0] data);
      case (address)
        REG_CONTROL:      reg_control      = data[1:0];
        REG_ETHERTYPE:    reg_ethertype    = data[15:0];
        REG_SRC_MAC_LO:   reg_src_mac[31:0]  = data;
        REG_SRC_MAC_HI:   reg_src_mac[47:32] = data[15:0];
        REG_ACK_CONFIG:   reg_ack_config   = data & 32'hFFFF_00FF;
        REG_TIMER_CONFIG: reg_timer_config = data;
        REG_IRQ_ENABLE:   reg_irq_enable   = data[5:0];
        REG_STAGE_LO:     reg_stage_lo     = data;
        REG_STAGE_HI:     reg_stage_hi     = data;
        default: begin
          if (address >= REG_TX_FLOW_ENABLE && address < REG_TX_FLOW_ENABLE + 32) begin
            tx_flow_enable[32 * ((address - REG_TX_FLOW_ENABLE) / 4) +: 32] = data;
            for (int b = 0; b < 32; b++)
              if (data[b])
                ever_enabled[32 * ((address - REG_TX_FLOW_ENABLE) / 4) + b] = 1;
          end
          else if (address >= REG_TXFLOW && address < REG_RXFLOW + 13'h800 && address[2] == 1'b0)
            reg_stage_lo = data;
        end
      endcase
    endfunction

    static function void check_read(ahb_op_t op);
      logic [31:0] value;
      logic [31:0] mask;
      if (op.error)
        bench::fail($sformatf("AHB: ERROR response to a word read at %03x", op.address));
      if (bench::plain_register(op.address) && op.waits != 0)
        bench::fail($sformatf("AHB: register read at %03x took %0d wait states", op.address, op.waits));
      if (bench::register_expected(op.address, value, mask) && ((op.rdata ^ value) & mask) != 0)
        bench::fail($sformatf("AHB: read %03x returned %08x, expected %08x (mask %08x)", op.address, op.rdata, value, mask));
    endfunction

    static function void use_flows(int loops[$], int peers[$]);
      for (int f = 0; f < 256; f++) begin
        is_loop[f] = 0;
        is_peer[f] = 0;
      end
      loop_flows = loops;
      peer_flows = peers;
      foreach (loops[i])
        is_loop[loops[i]] = 1;
      foreach (peers[i])
        is_peer[peers[i]] = 1;
    endfunction

    static function int timeout_cycles();
      int prescale;
      prescale = reg_timer_config[15:0] == 0 ? 1 : int'(reg_timer_config[15:0]);
      return prescale * int'(reg_timer_config[23:16]);
    endfunction

      // Longer than the try limit x timeout, with margin
    static function int outage_length();
      return 3 * timeout_cycles() * (int'(reg_timer_config[27:24]) + 2);
    endfunction

    static function int quiet_cycles();
      int prescale;
      int retry;
      int holdoff;
      prescale = reg_timer_config[15:0] == 0 ? 1 : int'(reg_timer_config[15:0]);
      retry    = prescale * 16 * int'(reg_timer_config[31:28]);
      holdoff  = prescale * int'(reg_ack_config[31:16]);
      return bench::timeout_cycles() + retry + holdoff + 400;
    endfunction

    static function void stat_equal(logic [31:0] stat [STAT_COUNT], int n, string name);
      if (longint'(stat[n]) != expect_stat[n])
        bench::fail($sformatf("STAT %0d %s is %0d, expected %0d", n, name, stat[n], expect_stat[n]));
    endfunction

    static function int random_length();
      case ($urandom_range(9))
        0:       return 4;
        1:       return MAX_PAYLOAD;
        2:       return $urandom_range(16, 4);
        default: return $urandom_range(MAX_PAYLOAD, 4);
      endcase
    endfunction

    static function int unsigned ahb_single(bit write, logic [12:0] address, logic [31:0] data);
      ahb_op_t ops[$];
      ops.push_back(ahb_op(write, address, data));
      return ahb_submit(ops);
    endfunction

    static function logic [31:0] ahb_single_done();
      ahb_op_t op;
      op = ahb_results.pop_front();
      if (op.write) begin
        if (op.error)
          fail($sformatf("AHB: ERROR response to a word write at %03x", op.address));
        if (plain_register(op.address) && op.waits != 0)
          fail($sformatf("AHB: register write at %03x took %0d wait states", op.address, op.waits));
        register_written(op.address, op.wdata);
        return op.wdata;
      end
      check_read(op);
      return op.rdata;
    endfunction

    static function void write_read_done(ahb_op_t ops[$]);
      if (ops[0].error)
        fail($sformatf("AHB: ERROR response to a word write at %03x", ops[0].address));
      register_written(ops[0].address, ops[0].wdata);
      check_read(ops[1]);
    endfunction

    static function void entry_write_done(ahb_op_t ops[$]);
      foreach (ops[i]) begin
        if (ops[i].error)
          fail($sformatf("AHB: ERROR response to a word write at %03x", ops[i].address));
        register_written(ops[i].address, ops[i].wdata);
      end
    endfunction

    static function logic [63:0] entry_read_done(ahb_op_t ops[$]);
      foreach (ops[i])
        if (ops[i].error)
          fail($sformatf("AHB: ERROR response to a word read at %03x", ops[i].address));
      return {ops[1].rdata, ops[0].rdata};
    endfunction

    static function void txflow_written(int flow, logic [47:0] mac);
      tx_mac[flow] = mac;
      tx_mac_allowed[flow][mac] = 1;
    endfunction

    static function void txflow_check(int flow, logic [63:0] entry);
      if (entry[47:0] != tx_mac[flow])
        fail($sformatf("TXFLOW %0d reads MAC %012x, last written %012x", flow, entry[47:0], tx_mac[flow]));
    endfunction

    static function void rxflow_written(int flow, bit enable, logic [14:0] reserved);
      rx_enable[flow]   = enable;
      rx_reserved[flow] = reserved;
    endfunction

    static function void rxflow_check(int flow, logic [63:0] entry);
      if (entry[48] != rx_enable[flow] || entry[63:49] != rx_reserved[flow])
        fail($sformatf("RXFLOW %0d reads enable %0d reserved %04x, written %0d %04x",
                       flow, entry[48], entry[63:49], rx_enable[flow], rx_reserved[flow]));
    endfunction

    // The new TX_FLOW_ENABLE word; a rising enable makes the flow start with SYNC
    static function logic [31:0] tx_enable_word(int flow, bit enable);
      logic [31:0] value;
      value = tx_flow_enable[32 * (flow / 32) +: 32];
      value[flow % 32] = enable;
      if (enable && !tx_flow_enable[flow])
        tx_model[flow].restart(tx_model[flow].next_sequence);
      return value;
    endfunction

    static function void clear_bench_state();
      for (int f = 0; f < 256; f++) begin
        rx_model[f].clear();
        expected_floor_valid[f] = 0;
        tx_model[f].clear(0);
        peer_rx[f].clear();
        peer_expect[f].delete();
        peer_lost[f] = 0;
        resync_frames[f] = 0;
        peer_deaf[f] = 0;
        far_reset_losses[f] = 0;
        // a reset of the block alone leaves the far sender as it was
        if (!keep_far_end) begin
          peer_tx[f] = new();
          rio_expect[f].delete();
          rio_lost[f] = 0;
          release_slack[f] = 0;
        end
        tx_mac[f]    = 0;
        tx_mac_allowed[f].delete();
        tx_mac_allowed[f][48'd0] = 1;
        rx_enable[f]   = 0;
        rx_reserved[f] = 0;
        rio_tx_records[f].delete();
      end
      eth_rx_record = null;
      rio_rx_queue.delete();
      eth_rx_queue.delete();
      channel_late.delete();
      channel_rules.delete();
      reg_control      = 0;
      reg_ethertype    = ETHERTYPE_RESET;
      reg_src_mac      = 0;
      reg_ack_config   = ACK_CONFIG_RESET;
      reg_timer_config = TIMER_CONFIG_RESET;
      reg_irq_enable   = 0;
      reg_stage_lo     = 0;
      reg_stage_hi     = 0;
      tx_flow_enable   = 0;
      expect_irq       = 0;
      bench::clear_expectations();
    endfunction

    static function void check_delivery();
      foreach (loop_flows[i]) begin
        int f;
        f = loop_flows[i];
        if (tx_model[f].outstanding())
          bench::fail($sformatf("flow %0d: %0d accepted packets never sent", f, distance(tx_model[f].next_new, tx_model[f].next_sequence)));
        if (rio_lost[f] + rio_expect[f].size() < rx_model[f].skipped ||
            rio_lost[f] + rio_expect[f].size() > rx_model[f].skipped + release_slack[f])
          bench::fail($sformatf("flow %0d: %0d packets lost or undelivered (first %s), receiver counted %0d skipped%s",
                         f, rio_lost[f] + rio_expect[f].size(),
                         rio_expect[f].size() > 0 ? rio_expect[f][0].describe() : "none", rx_model[f].skipped,
                         release_slack[f] > 0 ? $sformatf(" and up to %0d more where a SYNC or SKIP met a release", release_slack[f]) : ""));
      end
      // After a reset of the receiving end delivery is at most once: a
      // packet may also be missing if its sender gave it up at a RESYNC.
      // A second delivery fails in match_delivery.
      foreach (peer_flows[i]) begin
        int f;
        int lost;
        f = peer_flows[i];
        lost = rio_lost[f] + rio_expect[f].size();
        if (lost < rx_model[f].skipped || lost > rx_model[f].skipped + peer_tx[f].give_ups + release_slack[f])
          bench::fail($sformatf("peer flow %0d: %0d packets lost or undelivered on rio_tx, receiver counted %0d skipped (and up to %0d more where a SYNC or SKIP met a release), far sender %0d given up at a RESYNC",
                         f, lost, rx_model[f].skipped, release_slack[f], peer_tx[f].give_ups));
        lost = peer_lost[f] + peer_expect[f].size();
        if (lost < peer_rx[f].skipped || lost > peer_rx[f].skipped + far_reset_losses[f])
          bench::fail($sformatf("peer flow %0d: %0d packets lost or undelivered to the peer, peer skipped %0d, %0d lost in the peer's reset",
                         f, lost, peer_rx[f].skipped, far_reset_losses[f]));
      end
    endfunction

    // rio_tx is kept faster than eth_rx fills, because a cut-through frame
    // that stalls on a full RapidIO FIFO while the receive FIFO is full is cut
    // short, which only the peer test provokes on purpose.
    static function void set_stalls(int gap, int ready);
      rio_rx_gap_pct   = gap;
      eth_rx_gap_pct   = gap;
      eth_tx_ready_pct = ready;
      rio_tx_ready_pct = (100 - gap / 2 > ready) ? 100 - gap / 2 : ready;
    endfunction

    static function void set_channel(int drop, int duplicate, int delay, int corrupt, int error);
      drop_pct      = drop;
      duplicate_pct = duplicate;
      delay_pct     = delay;
      corrupt_pct   = corrupt;
      error_pct     = error;
    endfunction

    static function void compare_statistics(logic [31:0] stat [STAT_COUNT]);
      $display("statistics: tx %0d frames %0d words %0d retransmits %0d timeouts %0d naks %0d acks; rx %0d naks %0d acks %0d frames %0d words; %0d header errors %0d duplicates %0d gaps %0d slot drops %0d give-ups %0d oversize %0d skipped %0d frame errors",
               stat[0], stat[1], stat[2], stat[3], stat[4], stat[5], stat[6], stat[7], stat[8], stat[9],
               stat[10], stat[11], stat[12], stat[13], stat[14], stat[15], stat[16], stat[17]);
      bench::stat_equal(stat, STAT_TX_FRAMES,      "TX_FRAMES");
      bench::stat_equal(stat, STAT_TX_WORDS,       "TX_WORDS");
      bench::stat_equal(stat, STAT_RETRANSMITS,    "RETRANSMITS");
      bench::stat_equal(stat, STAT_TX_NAKS,        "TX_NAKS");
      bench::stat_equal(stat, STAT_TX_ACKS,        "TX_ACKS");
      bench::stat_equal(stat, STAT_RX_NAKS,        "RX_NAKS");
      bench::stat_equal(stat, STAT_RX_ACKS,        "RX_ACKS");
      bench::stat_equal(stat, STAT_HEADER_ERRORS,  "HEADER_ERRORS");
      bench::stat_equal(stat, STAT_DUPLICATES,     "DUPLICATES");
      bench::stat_equal(stat, STAT_OVERSIZE_DROPS, "OVERSIZE_DROPS");
      if (longint'(stat[STAT_SYNC_SKIPPED]) < expect_stat[STAT_SYNC_SKIPPED] ||
          longint'(stat[STAT_SYNC_SKIPPED]) > expect_stat[STAT_SYNC_SKIPPED] + skip_slack)
        bench::fail($sformatf("STAT 16 SYNC_SKIPPED is %0d, expected %0d%s", stat[STAT_SYNC_SKIPPED], expect_stat[STAT_SYNC_SKIPPED],
                       skip_slack > 0 ? $sformatf(" (and up to %0d more where a SYNC or SKIP met a release)", skip_slack) : ""));
      if (skip_slack > 0)
        $display("statistics: SYNC_SKIPPED %0d, model %0d and up to %0d more where a SYNC or SKIP met a release",
                 stat[STAT_SYNC_SKIPPED], expect_stat[STAT_SYNC_SKIPPED], skip_slack);
      bench::stat_equal(stat, STAT_RX_WORDS,       "RX_WORDS");
      if (longint'(stat[STAT_FRAME_ERRORS]) < expect_stat[STAT_FRAME_ERRORS] ||
          longint'(stat[STAT_FRAME_ERRORS]) > expect_stat[STAT_FRAME_ERRORS] + truncations)
        bench::fail($sformatf("STAT 17 FRAME_ERRORS is %0d, expected %0d (and up to %0d more cut short)",
                       stat[STAT_FRAME_ERRORS], expect_stat[STAT_FRAME_ERRORS], truncations));
      if (longint'(stat[STAT_RX_FRAMES]) < expect_stat[STAT_RX_FRAMES] ||
          longint'(stat[STAT_RX_FRAMES]) > expect_stat[STAT_RX_FRAMES] + truncations)
        bench::fail($sformatf("STAT 8 RX_FRAMES is %0d, expected %0d (and up to %0d more cut short)",
                       stat[STAT_RX_FRAMES], expect_stat[STAT_RX_FRAMES], truncations));
      if (stat[STAT_GAPS] != stat[STAT_TX_NAKS])
        bench::fail($sformatf("STAT 12 GAPS is %0d but %0d NAK frames were sent", stat[STAT_GAPS], stat[STAT_TX_NAKS]));
      if (stat[STAT_SLOT_DROPS] != 0)
        bench::fail($sformatf("STAT 13 SLOT_DROPS is %0d with at most 15 frames held", stat[STAT_SLOT_DROPS]));
      if (!give_up_allowed && stat[STAT_GIVE_UPS] != 0)
        bench::fail($sformatf("STAT 14 GIVE_UPS is %0d in a run whose losses are repaired within the try limit", stat[STAT_GIVE_UPS]));
      if (longint'(stat[STAT_GIVE_UPS]) < expect_stat[STAT_SYNC_SKIPPED] && !skips_without_give_up)
        bench::fail($sformatf("STAT 14 GIVE_UPS is %0d, fewer than the %0d frames skipped", stat[STAT_GIVE_UPS], expect_stat[STAT_SYNC_SKIPPED]));
      if (stat[STAT_RETRANSMITS] > stat[STAT_TIMEOUTS] + stat[STAT_RX_NAKS])
        bench::fail($sformatf("STAT 2 RETRANSMITS %0d exceeds TIMEOUTS %0d plus RX_NAKS %0d",
                       stat[STAT_RETRANSMITS], stat[STAT_TIMEOUTS], stat[STAT_RX_NAKS]));
      if (stat[STAT_GIVE_UPS] != 0)
        expect_irq[IRQ_GIVE_UP] = 1;
    endfunction

    // A commit writes the unit-owned fields only for a disabled flow with nothing
    // in flight, so a commit that takes them shows the flow holds no descriptor
    // and no reorder slot.
    static function void idle_check(int flow, string what, logic [47:0] got, logic [47:0] wrote);
      if (got != wrote)
        fail($sformatf("%s %0d: unit fields read %012x after a commit of %012x to the disabled idle flow (a descriptor or reorder slot still held?)",
                       what, flow, got, wrote));
    endfunction

    static function void compare_interrupts(logic [31:0] status);
      if (status[5:0] != expect_irq)
        fail($sformatf("IRQ_STATUS is %06b, expected %06b", status[5:0], expect_irq));
      if (irq !== |(status[5:0] & reg_irq_enable))
        fail($sformatf("irq is %b with IRQ_STATUS %06b and IRQ_ENABLE %06b", irq, status[5:0], reg_irq_enable));
    endfunction

    static function void sequence_check(int flow, logic [63:0] entry);
      if (entry[63:48] != tx_model[flow].next_sequence)
        fail($sformatf("TXFLOW %0d next sequence is %0d, expected %0d", flow, entry[63:48], tx_model[flow].next_sequence));
    endfunction

    static function ahb_ops_t statistics_reads();
      ahb_op_t ops[$];
      for (int n = 0; n < STAT_COUNT; n++)
        ops.push_back(ahb_op(0, REG_STAT + 13'(4 * n)));
      return ops;
    endfunction

    static function stat_array_t statistics_done(ahb_op_t ops[$]);
      stat_array_t stat;
      for (int n = 0; n < STAT_COUNT; n++) begin
        if (ops[n].error)
          fail($sformatf("AHB: ERROR response reading STAT %0d", n));
        stat[n] = ops[n].rdata;
      end
      return stat;
    endfunction

    // Registers and flow entries of the run's flows, as one batch of writes
    static function ahb_ops_t configuration(logic [31:0] ack_config, logic [31:0] timer_config);
      ahb_op_t ops[$];
      ops.push_back(ahb_op(1, REG_SRC_MAC_LO, OWN_MAC[31:0]));
      ops.push_back(ahb_op(1, REG_SRC_MAC_HI, {16'd0, OWN_MAC[47:32]}));
      ops.push_back(ahb_op(1, REG_ETHERTYPE, {16'd0, RUN_ETHERTYPE}));
      ops.push_back(ahb_op(1, REG_ACK_CONFIG, ack_config));
      ops.push_back(ahb_op(1, REG_TIMER_CONFIG, timer_config));
      ops.push_back(ahb_op(1, REG_IRQ_ENABLE, 32'h3F));
      foreach (loop_flows[i]) begin
        ops.push_back(ahb_op(1, REG_TXFLOW + 13'(8 * loop_flows[i]), OWN_MAC[31:0]));
        ops.push_back(ahb_op(1, REG_TXFLOW + 13'(8 * loop_flows[i]) + 4, {16'd0, OWN_MAC[47:32]}));
        ops.push_back(ahb_op(1, REG_RXFLOW + 13'(8 * loop_flows[i]), 0));
        ops.push_back(ahb_op(1, REG_RXFLOW + 13'(8 * loop_flows[i]) + 4, 32'h0001_0000));
      end
      foreach (peer_flows[i]) begin
        ops.push_back(ahb_op(1, REG_TXFLOW + 13'(8 * peer_flows[i]), PEER_MAC[31:0]));
        ops.push_back(ahb_op(1, REG_TXFLOW + 13'(8 * peer_flows[i]) + 4, {16'd0, PEER_MAC[47:32]}));
        ops.push_back(ahb_op(1, REG_RXFLOW + 13'(8 * peer_flows[i]), 0));
        ops.push_back(ahb_op(1, REG_RXFLOW + 13'(8 * peer_flows[i]) + 4, 32'h0001_0000));
      end
      ops.push_back(ahb_op(1, REG_CONTROL, 32'h3));
      return ops;
    endfunction

    static function void configuration_done(ahb_op_t ops[$]);
      entry_write_done(ops);
      foreach (loop_flows[i]) begin
        txflow_written(loop_flows[i], OWN_MAC);
        rxflow_written(loop_flows[i], 1, 0);
      end
      foreach (peer_flows[i]) begin
        txflow_written(peer_flows[i], PEER_MAC);
        rxflow_written(peer_flows[i], 1, 0);
      end
    endfunction

    // Enable words of the run's flows; each flow starts with SYNC
    static function ahb_ops_t flow_enables();
      ahb_op_t ops[$];
      foreach (loop_flows[i])
        void'(tx_enable_word(loop_flows[i], 1));
      foreach (peer_flows[i])
        void'(tx_enable_word(peer_flows[i], 1));
      for (int k = 0; k < 8; k++) begin
        logic [31:0] word;
        word = 0;
        foreach (loop_flows[i])
          if (loop_flows[i] / 32 == k)
            word[loop_flows[i] % 32] = 1;
        foreach (peer_flows[i])
          if (peer_flows[i] / 32 == k)
            word[peer_flows[i] % 32] = 1;
        if (word != 0)
          ops.push_back(ahb_op(1, REG_TX_FLOW_ENABLE + 13'(4 * k), word));
      end
      return ops;
    endfunction

    // Loss and corruption are switched off while the traffic drains
    static function void hold_channel(bit hold);
      if (hold) begin
        saved_channel = {drop_pct, duplicate_pct, delay_pct, corrupt_pct, error_pct};
        set_channel(0, 0, 0, 0, 0);
      end else begin
        set_channel(saved_channel[0], saved_channel[1], saved_channel[2], saved_channel[3], saved_channel[4]);
      end
    endfunction

    static function void wait_init_check(logic [31:0] status, int polls);
      if (polls == 0 && status[0])
        fail("STATUS.INIT_DONE set before the flow tables can have been cleared");
      if (polls > 400)
        fail("STATUS.INIT_DONE never set after reset");
      if (status[0] && realtime'($time) - reset_release_time < INIT_CYCLES * core_period)
        fail("STATUS.INIT_DONE set sooner than 256 core cycles after reset");
    endfunction

  endclass

  // ==========================================================================
  // Bus functional models and monitors
  // ==========================================================================
  function automatic void ahb_step();
    if (ahb_in_data) begin
      if (!ahb_hreadyout) begin
        ahb_current.waits++;
        if (ahb_current.waits > AHB_WAIT_LIMIT)
          bench::fail($sformatf("AHB: transfer at %03x waited over %0d cycles", ahb_current.address, AHB_WAIT_LIMIT));
        if (ahb_hresp)
          ahb_error_first = 1;
        else if (ahb_error_first)
          bench::fail("AHB: ERROR response withdrawn after its first cycle");
      end else begin
        if (ahb_hresp && !ahb_error_first)
          bench::fail($sformatf("AHB: ERROR at %03x without the first cycle with hreadyout low", ahb_current.address));
        if (!ahb_hresp && ahb_error_first)
          bench::fail($sformatf("AHB: ERROR at %03x not completed in its second cycle", ahb_current.address));
        ahb_current.rdata = ahb_hrdata;
        ahb_current.error = ahb_hresp;
        ahb_results.push_back(ahb_current);
        ahb_completed++;
        ahb_in_data     = 0;
        ahb_error_first = 0;
      end
    end
    if (ahb_hreadyout) begin
      if (ahb_hsel && ahb_htrans == 2'b10) begin
        if (ahb_queue.size() == 0)
          bench::fail("bench: AHB address phase without a queued transfer");
        ahb_current = ahb_queue.pop_front();
        ahb_in_data = 1;
        ahb_hwdata <= ahb_current.write ? ahb_current.wdata : 32'hDEAD_BEEF;
      end
    end else if (!ahb_in_data && realtime'($time) - reset_release_time > 8 * core_period) begin
      bench::fail("AHB: hreadyout low with no transfer in its data phase");
    end
  endfunction

  function automatic void ahb_drive_address();
    if (ahb_queue.size() > 0) begin
      ahb_hsel   <= 1;
      ahb_htrans <= 2'b10;
      ahb_hwrite <= ahb_queue[0].write;
      ahb_haddr  <= ahb_queue[0].address;
      ahb_hsize  <= ahb_queue[0].size;
    end else begin
      ahb_hsel   <= 0;
      ahb_htrans <= 2'b00;
      ahb_hwrite <= 0;
    end
  endfunction

  initial begin
    core_clk = 0;
    fab_clk  = 0;
    wait (clocks_go);
    forever begin
      #(core_period / 2.0);
      core_clk = 1;
      fab_clk  = !fab_clk;
      #(core_period / 2.0);
      core_clk = 0;
    end
  end

  initial begin
    eth_rx_clk = 0;
    wait (clocks_go);
    #1.3;
    forever begin
      #(eth_rx_period / 2.0);
      if (eth_rx_clk || !eth_rx_stop)
        eth_rx_clk = !eth_rx_clk;
    end
  end

  initial begin
    eth_tx_clk = 0;
    wait (clocks_go);
    #3.7;
    forever begin
      #(eth_tx_period / 2.0);
      if (eth_tx_clk || !eth_tx_stop)
        eth_tx_clk = !eth_tx_clk;
    end
  end

  initial begin
    rio_clk = 0;
    wait (clocks_go);
    #6.1;
    forever begin
      #(rio_period / 2.0);
      if (rio_clk || !rio_stop)
        rio_clk = !rio_clk;
    end
  end

  always @(posedge core_clk)
    core_cycles <= core_cycles + 1;

  // Drain state, for the tasks that wait on it
  int  quiet_target;
  bit  rio_rx_drained;
  bit  ports_quiet;
  always @(posedge core_clk) begin
    rio_rx_drained <= rio_rx_queue.size() == 0 && !rio_rx_busy;
    ports_quiet    <= quiet_target > 0 && core_cycles - last_activity >= quiet_target
                      && rio_rx_queue.size() == 0 && !rio_rx_busy && eth_rx_queue.size() == 0
                      && !eth_rx_busy && channel_late.size() == 0;
  end

  always @(posedge fab_clk)
    fab_cycles <= fab_cycles + 1;

  always @(posedge rio_clk or negedge rst_n) begin
    if (!rst_n) begin
      rio_rx_tvalid <= 0;
      rio_rx_tlast  <= 0;
      rio_rx_busy   = 0;
    end else begin
      if (rio_rx_tvalid && rio_rx_tready) begin
        bench::note_activity();
        rio_rx_words++;
        if (realtime'($time) - reset_release_time < INIT_CYCLES * core_period)
          bench::fail("rio_rx accepted a word before the flow tables can be cleared after reset");
        if (rio_rx_beat == 0)
          rio_rx_first_time = $time;
        if (rio_rx_tlast) begin
          bench::rio_rx_accepted(rio_rx_current);
          rio_rx_busy = 0;
        end
        rio_rx_beat++;
      end
      if (!rio_rx_tvalid || rio_rx_tready) begin
        if (!rio_rx_busy && rio_rx_queue.size() > 0) begin
          rio_rx_current = rio_rx_queue.pop_front();
          rio_rx_beat    = 0;
          rio_rx_busy    = 1;
        end
        if (rio_rx_busy && !bench::chance(rio_rx_gap_pct)) begin
          rio_rx_tdata  <= word_data(rio_rx_current.bytes, rio_rx_beat);
          rio_rx_tkeep  <= word_keep(rio_rx_current.bytes, rio_rx_beat);
          rio_rx_tlast  <= (rio_rx_beat == words_of(rio_rx_current.bytes.size()) - 1);
          rio_rx_tdest  <= rio_rx_current.flow;
          rio_rx_tvalid <= 1;
        end else begin
          rio_rx_tvalid <= 0;
        end
      end
    end
  end

  always @(posedge eth_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_rx_tvalid <= 0;
      eth_rx_tlast  <= 0;
      eth_rx_tuser  <= 0;
      eth_rx_busy   = 0;
    end else begin
      if (eth_rx_tvalid && eth_rx_tready) begin
        bench::note_activity();
        eth_rx_words++;
        bench::bump(STAT_RX_WORDS);
        if (window_open)
          window_rx_words++;
        if (realtime'($time) - reset_release_time < INIT_CYCLES * core_period)
          bench::fail("eth_rx accepted a word before the flow tables can be cleared after reset");
        if (eth_rx_beat == 0)
          eth_rx_first_time = $time;
        if (eth_rx_record != null && eth_rx_beat == 0)
          eth_rx_record.arrival = $time;
        if (eth_rx_record != null && eth_rx_tlast)
          eth_rx_record.arrival_end = $time;
        if (eth_rx_tlast)
          eth_rx_busy = 0;
        eth_rx_beat++;
      end
      if (!eth_rx_busy && eth_rx_queue.size() == 0 && channel_late.size() > 0) begin
        eth_rx_idle++;
        if (eth_rx_idle > 40)
          bench::release_late(1);
      end else begin
        eth_rx_idle = 0;
      end
      if (!eth_rx_tvalid || eth_rx_tready) begin
        if (!eth_rx_busy && eth_rx_queue.size() > 0) begin
          eth_rx_current = eth_rx_queue.pop_front();
          if (!bench::skip_lost_in_release(eth_rx_current)) begin
            bench::classify_received(eth_rx_current);
            eth_rx_beat = 0;
            eth_rx_busy = 1;
          end
        end
        if (eth_rx_busy && !bench::chance(eth_rx_gap_pct)) begin
          int words;
          words = words_of(eth_rx_current.bytes.size());
          eth_rx_tdata  <= word_data(eth_rx_current.bytes, eth_rx_beat);
          eth_rx_tkeep  <= word_keep(eth_rx_current.bytes, eth_rx_beat);
          eth_rx_tlast  <= (eth_rx_beat == words - 1);
          eth_rx_tuser  <= (eth_rx_beat == words - 1) && eth_rx_current.error;
          eth_rx_tvalid <= 1;
        end else begin
          eth_rx_tvalid <= 0;
        end
      end
    end
  end

  always @(posedge eth_tx_clk or negedge rst_n) begin
    if (!armed) begin
      eth_tx_tready <= 0;
    end else if (!rst_n) begin
      eth_tx_in_frame = 0;
      eth_tx_pending  = 0;
      eth_tx_bytes    = {};
      eth_tx_tready  <= 0;
    end else begin
      if (eth_tx_pending && (!eth_tx_tvalid || {eth_tx_tdata, eth_tx_tkeep, eth_tx_tlast} != eth_tx_previous))
        bench::fail("eth_tx: a word was withdrawn or changed before it was taken");
      // Only a port slower than core_clk can be fed without a gap: the
      // saturate run's 4 ns port clock outruns one word per core cycle.
      if (eth_tx_in_frame && !eth_tx_tvalid && eth_tx_period > core_period)
        bench::fail("eth_tx: tvalid dropped inside a frame");
      if (eth_tx_tvalid && eth_tx_tready) begin
        bench::note_activity();
        if (!eth_tx_tlast && eth_tx_tkeep != 4'hF)
          bench::fail($sformatf("eth_tx: keep %b on a word that is not the last", eth_tx_tkeep));
        if (!(eth_tx_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          bench::fail($sformatf("eth_tx: keep %b is not contiguous from lane 0", eth_tx_tkeep));
        for (int b = 0; b < 4; b++)
          if (eth_tx_tkeep[b])
            eth_tx_bytes.push_back(eth_tx_tdata[8*b +: 8]);
        eth_tx_words++;
        bench::bump(STAT_TX_WORDS);
        if (window_open)
          window_tx_words++;
        if (eth_tx_bytes.size() > 4 * MAX_FRAME_WORDS)
          bench::fail("eth_tx: frame longer than 75 words");
        eth_tx_in_frame = !eth_tx_tlast;
        eth_tx_pending  = 0;
        if (eth_tx_tlast) begin
          bench::eth_tx_frame(eth_tx_bytes);
          eth_tx_bytes = {};
        end
      end else begin
        eth_tx_pending = eth_tx_tvalid;
      end
      eth_tx_previous = {eth_tx_tdata, eth_tx_tkeep, eth_tx_tlast};
      eth_tx_tready  <= bench::chance(eth_tx_ready_pct);
    end
  end

  always @(posedge rio_clk or negedge rst_n) begin
    if (!armed) begin
      rio_tx_tready <= 0;
    end else if (!rst_n) begin
      rio_tx_in_packet = 0;
      rio_tx_pending   = 0;
      rio_tx_bytes     = {};
      rio_tx_tready   <= 0;
    end else begin
      if (rio_tx_tvalid && !rio_tx_pending && !rio_tx_in_packet && rio_tx_first_time == 0)
        rio_tx_first_time = $time;
      if (rio_tx_tvalid && !rio_tx_pending && !rio_tx_in_packet)
        rio_tx_start_time = $time;
      if (rio_tx_pending && (!rio_tx_tvalid ||
          {rio_tx_tdata, rio_tx_tkeep, rio_tx_tlast, rio_tx_tuser, rio_tx_tid} != rio_tx_previous))
        bench::fail("rio_tx: a word was withdrawn or changed before it was taken");
      if (rio_tx_tvalid && rio_tx_tready) begin
        bench::note_activity();
        if (!rio_tx_tlast && rio_tx_tkeep != 4'hF)
          bench::fail($sformatf("rio_tx: keep %b on a word that is not the last", rio_tx_tkeep));
        if (!(rio_tx_tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          bench::fail($sformatf("rio_tx: keep %b is not contiguous from lane 0", rio_tx_tkeep));
        if (rio_tx_in_packet && rio_tx_tid != rio_tx_flow)
          bench::fail($sformatf("rio_tx: tid changed from %0d to %0d inside a packet", rio_tx_flow, rio_tx_tid));
        if (rio_tx_tuser && !rio_tx_tlast)
          bench::fail("rio_tx: tuser set on a word that is not the last");
        rio_tx_flow = rio_tx_tid;
        for (int b = 0; b < 4; b++)
          if (rio_tx_tkeep[b])
            rio_tx_bytes.push_back(rio_tx_tdata[8*b +: 8]);
        if (rio_tx_bytes.size() > MAX_PAYLOAD + 4)
          bench::fail("rio_tx: packet longer than 276 bytes");
        rio_tx_in_packet = !rio_tx_tlast;
        rio_tx_pending   = 0;
        if (rio_tx_tlast) begin
          bench::rio_tx_packet(rio_tx_tid, rio_tx_bytes, rio_tx_tuser);
          rio_tx_bytes = {};
        end
      end else begin
        rio_tx_pending = rio_tx_tvalid;
      end
      rio_tx_previous = {rio_tx_tdata, rio_tx_tkeep, rio_tx_tlast, rio_tx_tuser, rio_tx_tid};
      rio_tx_tready  <= !rio_tx_hold && bench::chance(rio_tx_ready_pct);
    end
  end

  // No port may present or accept a transfer while the logic behind it is in reset.
  always @(posedge core_clk) begin
    if (!armed) begin
    end else if (!rst_n) begin
      if (eth_tx_tvalid !== 1'b0)
        bench::fail("eth_tx_tvalid is not low during reset");
      if (rio_tx_tvalid !== 1'b0)
        bench::fail("rio_tx_tvalid is not low during reset");
      if (rio_rx_tready !== 1'b0)
        bench::fail("rio_rx_tready is not low during reset");
      if (eth_rx_tready !== 1'b0)
        bench::fail("eth_rx_tready is not low during reset");
    end else if (realtime'($time) - reset_release_time > 8 * core_period) begin
      if ($isunknown({eth_tx_tvalid, rio_tx_tvalid, rio_rx_tready, eth_rx_tready, ahb_hreadyout, ahb_hresp, irq}))
        bench::fail("a control output is unknown after reset");
    end
  end

  always @(posedge fab_clk) begin
    if (armed && rst_n)
      ahb_step();
    ahb_drive_address();
  end

  always @(posedge fab_clk) begin
    if (!armed || !rst_n) begin
      ahb_monitor_busy <= 0;
    end else begin
      if (!ahb_monitor_busy && realtime'($time) - reset_release_time > 8 * core_period)
        if (!ahb_hreadyout || ahb_hresp)
          bench::fail("AHB: hreadyout low or hresp set in the cycle after an idle address phase");
      if (ahb_hreadyout)
        ahb_monitor_busy <= ahb_hsel && ahb_htrans[1];
    end
  end

  // ==========================================================================
  // Tasks
  // ==========================================================================
  task automatic ahb_run(inout ahb_op_t ops[$]);
    int unsigned ticket;
    ticket = bench::ahb_submit(ops);
    wait (ahb_completed >= ticket);
    bench::ahb_collect(ops);
  endtask

  // One word access; the checks and the register model live in the class
  task automatic ahb_access(bit write, logic [12:0] address, inout logic [31:0] data);
    int unsigned ticket;
    ticket = bench::ahb_single(write, address, data);
    wait (ahb_completed >= ticket);
    data = bench::ahb_single_done();
  endtask

  task automatic reg_write(logic [12:0] address, logic [31:0] data);
    ahb_access(1, address, data);
  endtask

  task automatic reg_read(logic [12:0] address, output logic [31:0] data);
    logic [31:0] value;
    value = 0;
    ahb_access(0, address, value);
    data = value;
  endtask

  task automatic reg_check(logic [12:0] address);
    logic [31:0] value;
    value = 0;
    ahb_access(0, address, value);
  endtask

  // Write and read of one address in consecutive address phases
  task automatic reg_write_read(logic [12:0] address, logic [31:0] data);
    ahb_op_t ops[$];
    ops.push_back(bench::ahb_op(1, address, data));
    ops.push_back(bench::ahb_op(0, address));
    ahb_run(ops);
    bench::write_read_done(ops);
  endtask

  task automatic entry_write(logic [12:0] address, logic [63:0] entry);
    ahb_op_t ops[$];
    ops.push_back(bench::ahb_op(1, address, entry[31:0]));
    ops.push_back(bench::ahb_op(1, address + 4, entry[63:32]));
    ahb_run(ops);
    bench::entry_write_done(ops);
  endtask

  task automatic entry_read(logic [12:0] address, output logic [63:0] entry);
    ahb_op_t ops[$];
    ops.push_back(bench::ahb_op(0, address));
    ops.push_back(bench::ahb_op(0, address + 4));
    ahb_run(ops);
    entry = bench::entry_read_done(ops);
  endtask

  task automatic txflow_write(int flow, logic [47:0] mac, logic [15:0] sequence_number);
    entry_write(REG_TXFLOW + 13'(8 * flow), {sequence_number, mac});
    bench::txflow_written(flow, mac);
  endtask

  task automatic txflow_read(int flow, output logic [63:0] entry);
    entry_read(REG_TXFLOW + 13'(8 * flow), entry);
    bench::txflow_check(flow, entry);
  endtask

  task automatic rxflow_write(int flow, logic [47:0] unit_state, bit enable, logic [14:0] reserved);
    entry_write(REG_RXFLOW + 13'(8 * flow), {reserved, enable, unit_state});
    bench::rxflow_written(flow, enable, reserved);
  endtask

  task automatic rxflow_read(int flow, output logic [63:0] entry);
    entry_read(REG_RXFLOW + 13'(8 * flow), entry);
    bench::rxflow_check(flow, entry);
  endtask

  task automatic set_tx_flow_enable(int flow, bit enable);
    reg_write(REG_TX_FLOW_ENABLE + 13'(4 * (flow / 32)), bench::tx_enable_word(flow, enable));
  endtask


  // rst_n asserts at a random point of a core cycle and stays low for fab_periods
  task automatic pulse_reset(int fab_periods);
    #($urandom_range(999) * core_period / 1000.0);
    rst_n   = 0;
    in_reset = 1;
    armed    = 1;
    bench::ahb_reset_master();
    bench::clear_bench_state();
    if (trace)
      $display("%0d: rst_n low for %0d fab_clk cycles", core_cycles, fab_periods);
    #(fab_periods * 2 * core_period);
    rst_n = 1;
    in_reset = 0;
    reset_release_time = $time;
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    int          polls;
    polls = 0;
    reg_read(REG_STATUS, status);
    bench::wait_init_check(status, polls);
    while (!status[0]) begin
      polls++;
      reg_read(REG_STATUS, status);
      bench::wait_init_check(status, polls);
    end
  endtask

  // Registers and flow entries for the flows of the run
  task automatic configure(logic [31:0] ack_config, logic [31:0] timer_config);
    ahb_op_t ops[$];
    ops = bench::configuration(ack_config, timer_config);
    ahb_run(ops);
    bench::configuration_done(ops);
    ops = bench::flow_enables();
    ahb_run(ops);
    bench::entry_write_done(ops);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // The flag is a flop, so it is sampled two edges after the last push
  task automatic wait_rio_rx_empty();
    @(posedge core_clk);
    @(posedge core_clk);
    wait (rio_rx_drained);
  endtask

  // Waits until nothing has moved on any port for quiet core cycles
  task automatic wait_quiet(int quiet);
    bench::note_activity();
    quiet_target = quiet;
    @(posedge core_clk);
    wait (ports_quiet);
    quiet_target = 0;
  endtask

  task automatic settle();
    wait_rio_rx_empty();
    bench::hold_channel(1);
    wait_quiet(bench::quiet_cycles());
    bench::hold_channel(0);
  endtask


  task automatic read_statistics(output logic [31:0] stat [STAT_COUNT]);
    ahb_op_t ops[$];
    ops = bench::statistics_reads();
    ahb_run(ops);
    stat = bench::statistics_done(ops);
  endtask

  task automatic check_statistics();
    logic [31:0] stat [STAT_COUNT];
    read_statistics(stat);
    bench::compare_statistics(stat);
  endtask

  task automatic check_interrupts();
    logic [31:0] status;
    reg_read(REG_IRQ_STATUS, status);
    @(posedge fab_clk);
    bench::compare_interrupts(status);
  endtask

  task automatic check_sequences();
    foreach (loop_flows[i]) begin
      logic [63:0] entry;
      txflow_read(loop_flows[i], entry);
      bench::sequence_check(loop_flows[i], entry);
    end
  endtask

  task automatic check_idle_flow(int flow);
    logic [63:0] entry;
    logic [63:0] original;
    logic [15:0] moved;

    // Transmit side
    set_tx_flow_enable(flow, 0);
    txflow_read(flow, original);
    moved = original[63:48] + 16'd1000;
    txflow_write(flow, tx_mac[flow], moved);
    txflow_read(flow, entry);
    bench::idle_check(flow, "TXFLOW", entry[63:48], moved);
    txflow_write(flow, tx_mac[flow], original[63:48]);
    txflow_read(flow, entry);
    bench::idle_check(flow, "TXFLOW restored", entry[63:48], original[63:48]);

    // Receive side
    rxflow_read(flow, original);
    rxflow_write(flow, original[47:0], 0, rx_reserved[flow]);
    rxflow_write(flow, ~original[47:0], 0, rx_reserved[flow]);
    rxflow_read(flow, entry);
    bench::idle_check(flow, "RXFLOW", entry[47:0], ~original[47:0]);
    rxflow_write(flow, original[47:0], 0, rx_reserved[flow]);
    rxflow_read(flow, entry);
    bench::idle_check(flow, "RXFLOW restored", entry[47:0], original[47:0]);
    rxflow_write(flow, original[47:0], 1, rx_reserved[flow]);
    set_tx_flow_enable(flow, 1);
  endtask

  // A live flow keeps its unit fields whatever software commits
  task automatic rewrite_live_flow(int flow);
    logic [63:0] entry;
    txflow_write(flow, tx_mac[flow], 16'($urandom));
    rxflow_read(flow, entry);
    rxflow_write(flow, 48'($urandom) << 16 | 48'($urandom), 1, 15'($urandom));
  endtask

  task automatic final_checks(bit idle_flows);
    settle();
    bench::check_delivery();
    check_statistics();
    check_interrupts();
    check_sequences();
    if (idle_flows) begin
      foreach (loop_flows[i])
        check_idle_flow(loop_flows[i]);
      settle();
      bench::check_delivery();
    end
  endtask

  task automatic random_traffic(int packets, int spacing_cycles);
    traffic_running++;
    for (int i = 0; i < packets && !traffic_stop; i++) begin
      bench::send_packet(loop_flows[$urandom_range(loop_flows.size() - 1)], bench::random_length());
      if (spacing_cycles > 0)
        wait_core($urandom_range(spacing_cycles));
      while (rio_rx_queue.size() > 8 && !traffic_stop)
        wait_core(8);
    end
    traffic_running--;
  endtask

  task automatic wait_traffic();
    wait (traffic_running == 0);
  endtask

  task automatic stop_traffic();
    traffic_stop = 1;
    wait (traffic_running == 0);
    traffic_stop = 0;
  endtask

  task automatic saturate_feed(int packets);
    traffic_running++;
    for (int i = 0; i < packets; i++) begin
      bench::send_packet(loop_flows[i % loop_flows.size()], 256);
      while (rio_rx_queue.size() > 6)
        @(posedge rio_clk);
    end
    traffic_running--;
  endtask



  // --------------------------------------------------------------------------
  // Directed checks added to the registers, peer and slots runs
  // --------------------------------------------------------------------------

  // Waits up to limit core cycles for the block to send sequence_number of a
  // flow as new DATA; returns 0 on a time-out.
  task automatic wait_new_sent(int flow, logic [15:0] sequence_number, int limit, output bit sent);
    sent = 0;
    for (int i = 0; i < limit; i++) begin
      if (16'(tx_model[flow].next_new - sequence_number - 16'd1) < 16'h8000) begin
        sent = 1;
        break;
      end
      @(posedge core_clk);
    end
  endtask

  // Waits up to limit core cycles for one more SKIP frame of a flow.
  task automatic wait_next_skip(int flow, int limit, output bit seen);
    int count_before;
    count_before = skip_frames[flow];
    seen = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge core_clk);
      if (skip_frames[flow] != count_before) begin
        seen = 1;
        break;
      end
    end
  endtask

  // Commits to the unit fields of disabled flows with nothing in flight take
  // while the receive units use the table at full rate (block specification,
  // section 7.7; unit interfaces, section 6.3): every commit is read back.
  task automatic idle_rx_commits(int peer, int gaps, int delays);
    int          flows[$];
    logic [31:0] ack_saved;
    flows = '{77, 78, 141, 142};
    ack_saved = reg_ack_config;
    // ACK threshold 1: the acknowledgment scheduler reads the table after
    // every frame, between the parser's reads and writes
    reg_write(REG_ACK_CONFIG, {ack_saved[31:16], 8'd0, 8'd1});
    // Minimum-size DATA frames of the far end, rx_feed_gap idle cycles apart
    rx_feed_gap = 0;
    traffic_running++;
    fork
      begin
        while (!traffic_stop) begin
          bench::peer_send_data(8'(peer), bench::peer_take(8'(peer), 8));
          @(posedge eth_rx_clk iff (eth_rx_tvalid && eth_rx_tready && eth_rx_tlast));
          repeat (rx_feed_gap) @(posedge eth_rx_clk);
        end
        traffic_running--;
      end
    join_none
    // Each commit starts a given number of core cycles after a frame's last
    // word, and the frame spacing changes too, so that the commits meet the
    // units' accesses in every relative phase
    for (int i = 0; i < gaps * delays; i++) begin
      int          flow;
      logic [15:0] unit_high;
      logic [14:0] reserved;
      logic [12:0] address;
      ahb_op_t     ops[$];
      flow      = flows[i % flows.size()];
      unit_high = 16'(i * 40503 + 1);
      reserved  = 15'($urandom);
      address   = REG_RXFLOW + 13'(8 * flow) + 13'd4;
      rx_feed_gap = i / delays;
      @(posedge eth_rx_clk iff (eth_rx_tvalid && eth_rx_tready && eth_rx_tlast));
      wait_core(i % delays);
      // Commit {reserved, ENABLE 0, unit bits 47:32} with STAGE_LO as it
      // stands, then read the upper word back
      ops.push_back(bench::ahb_op(1, address, {reserved, 1'b0, unit_high}));
      ops.push_back(bench::ahb_op(0, address));
      ahb_run(ops);
      if (ops[0].error || ops[1].error)
        bench::fail($sformatf("AHB: ERROR response at %03x", address));
      bench::rxflow_written(flow, 0, reserved);
      if (ops[1].rdata != {reserved, 1'b0, unit_high})
        bench::fail($sformatf("RXFLOW %0d: upper word read %08x after commit %0d of %08x to the disabled idle flow under traffic (unit bits 47:32 not written)",
                       flow, ops[1].rdata, i, {reserved, 1'b0, unit_high}));
    end
    stop_traffic();
    foreach (flows[i])
      rxflow_write(flows[i], 0, 0, 0);
    reg_write(REG_ACK_CONFIG, ack_saved);
  endtask

  // While a SKIP is open, ACK and NAK of the flow are honoured, an ACK
  // retires only descriptors already sent, and every SKIP frame carries the
  // flow's oldest sequence still tracked when it is sent (block
  // specification, sections 7.3 and 7.4). The far end answers nothing here
  // but what the bench sends for it. Two rounds: in the second, an open
  // SYNC of the filler flow holds SYNC table entry 0, so the SKIP takes
  // entry 1, and the descriptor ring is two places further, so that the
  // frames held behind the SKIPs of the two rounds cover every descriptor.
  task automatic skip_window_acks(int flow, int filler);
    logic [31:0] timer_saved;
    logic [15:0] filler_sequence;
    bit          done;
    timer_saved     = reg_timer_config;
    give_up_allowed = 1;
    peer_auto_ack   = 0;
    peer_auto_reply = 0;
    // Try limit 1: a frame is given up at its first expiry. Timeout 250
    // ticks of 8 cycles (2,000 cycles), SKIP resend every 6 x 16 ticks
    // (768 cycles).
    reg_write(REG_TIMER_CONFIG, {4'd6, 4'd1, 8'd250, 16'd8});
    skip_round(flow, 14);

    // Two frames acknowledged at once move the ring on by two
    peer_auto_ack = 1;
    filler_sequence = tx_model[flow].next_sequence + 16'd1;
    bench::send_packet(flow, 16);
    bench::send_packet(flow, 16);
    wait_new_sent(flow, filler_sequence, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d not sent", flow, filler_sequence));
    wait_core(200);
    peer_auto_ack = 0;

    // The filler's first DATA opens its SYNC, which stays unanswered
    filler_sequence = tx_model[filler].next_sequence;
    bench::send_packet(filler, 16);
    wait_core(300);
    if (tx_model[filler].next_new != filler_sequence)
      bench::fail($sformatf("flow %0d: DATA sent before the REPLY to its SYNC", filler));
    skip_round(flow, 13);

    // The filler's SYNC is answered and its DATA leaves
    bench::peer_send_control(KIND_REPLY, 8'(filler), filler_sequence);
    wait_new_sent(filler, filler_sequence, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d not sent after the REPLY to its SYNC", filler, filler_sequence));
    bench::peer_send_control(KIND_ACK, 8'(filler), filler_sequence);
    reg_write(REG_TIMER_CONFIG, timer_saved);
    peer_auto_ack   = 1;
    peer_auto_reply = 1;
    settle();
  endtask

  // One SKIP window: first + 0 and first + 1 sent half a timeout apart and
  // not acknowledged; first + 0 given up; held frames committed behind the
  // SKIP; an ACK of the last held frame; the SKIP resent; the REPLY.
  task automatic skip_round(int flow, int held);
    logic [15:0] first;
    logic [15:0] last;
    bit          done;
    first = tx_model[flow].next_sequence;
    last  = first + 16'(held + 1);
    bench::send_packet(flow, 32);
    wait_new_sent(flow, first, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d not sent", flow, first));
    wait_core(1200);
    bench::send_packet(flow, 32);
    wait_new_sent(flow, first + 16'd1, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d not sent", flow, first + 16'd1));

    // first + 0 is given up; its SKIP carries first + 1, the oldest tracked
    wait_next_skip(flow, 2000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: no SKIP after DATA %0d reached the try limit", flow, first));
    if (skip_last[flow] != first + 16'd1)
      bench::fail($sformatf("flow %0d: SKIP carries %0d, expected the oldest tracked sequence %0d",
                     flow, skip_last[flow], first + 16'd1));

    // first + 2 to last are committed behind the open SKIP and not sent
    for (int i = 0; i < held; i++)
      bench::send_packet(flow, 16);
    wait_rio_rx_empty();
    wait_core(40);
    if (tx_model[flow].next_new != first + 16'd2)
      bench::fail($sformatf("flow %0d: new DATA sent while the flow's SKIP is open", flow));

    // An ACK of last retires first + 1 (sent) and none of the held frames
    // (unsent): the resent SKIP carries first + 2
    bench::peer_send_control(KIND_ACK, 8'(flow), last);
    wait_next_skip(flow, 900, done);
    if (!done)
      bench::fail($sformatf("flow %0d: SKIP not resent within its period", flow));
    if (skip_last[flow] != first + 16'd2)
      bench::fail($sformatf("flow %0d: SKIP resent with %0d after an ACK of %0d during the SKIP, expected the oldest tracked sequence %0d (an ACK during a SKIP retires only sent frames)",
                     flow, skip_last[flow], last, first + 16'd2));

    // The REPLY closes the SKIP and the held frames leave in order
    bench::peer_send_control(KIND_REPLY, 8'(flow), first + 16'd2);
    wait_new_sent(flow, last, 2000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: held DATA up to %0d not sent after the REPLY to the SKIP", flow, last));
    bench::peer_send_control(KIND_ACK, 8'(flow), last);
    wait_core(100);
  endtask

  // An ACK owed below the threshold is due HOLDOFF ticks after the flow's
  // first frame (block specification, section 7.6), so the ACK of a flow
  // whose holdoff starts later never leaves a tick before that of a flow
  // whose holdoff started earlier. The flows fill the acknowledgment queue
  // up to its fourteenth entry; the last two start their holdoff together,
  // more than a tick after the others. A holdoff of 3 ticks of 600 cycles.
  // No ACK of the first frames may leave before that holdoff either.
  task automatic ack_holdoff_order(int flows[$]);
    int          n;
    int          r;
    int          y;
    int          r_cycle;
    int          y_cycle;
    int          start;
    logic [15:0] r_sequence;
    logic [15:0] y_sequence;
    logic [31:0] timer_saved;
    logic [31:0] ack_saved;
    logic [15:0] first_sequences[$];
    n = flows.size();
    r = flows[n - 2];
    y = flows[n - 1];
    timer_saved = reg_timer_config;
    ack_saved   = reg_ack_config;
    reg_write(REG_ACK_CONFIG, {16'd3, 8'd0, 8'd8});
    reg_write(REG_TIMER_CONFIG, {timer_saved[31:16], 16'd600});
    for (int i = 0; i < n - 2; i++) begin
      first_sequences.push_back(bench::peer_take(8'(flows[i]), 8));
      bench::peer_send_data(8'(flows[i]), first_sequences[i]);
    end
    wait_core(900);
    // 3 ticks of 600 cycles end no sooner than 1,200 cycles after a frame,
    // so no ACK of these frames may have left yet, whatever queue entry
    // the flow holds
    for (int i = 0; i < n - 2; i++)
      if (peer_tx[flows[i]].any_acked && peer_tx[flows[i]].acked == first_sequences[i])
        bench::fail($sformatf("peer flow %0d: ACK of %0d sent within 900 cycles of the frame, before its holdoff of 3 ticks of 600 cycles (threshold 8, one frame owed)",
                       flows[i], first_sequences[i]));
    r_sequence = bench::peer_take(8'(r), 8);
    y_sequence = bench::peer_take(8'(y), 8);
    bench::peer_send_data(8'(r), r_sequence);
    bench::peer_send_data(8'(y), y_sequence);
    start   = core_cycles;
    r_cycle = -1;
    y_cycle = -1;
    for (int i = 0; i < 4 * 600 + 400 && (r_cycle < 0 || y_cycle < 0); i++) begin
      @(posedge core_clk);
      if (r_cycle < 0 && peer_tx[r].any_acked && peer_tx[r].acked == r_sequence)
        r_cycle = core_cycles;
      if (y_cycle < 0 && peer_tx[y].any_acked && peer_tx[y].acked == y_sequence)
        y_cycle = core_cycles;
    end
    if (r_cycle < 0 || y_cycle < 0)
      bench::fail($sformatf("peer flows %0d, %0d: owed ACK not sent within a holdoff of 3 ticks (%0d cycles waited)",
                     r, y, core_cycles - start));
    if (y_cycle + 150 < r_cycle)
      bench::fail($sformatf("peer flow %0d: ACK sent %0d cycles before that of flow %0d, whose holdoff started first",
                     y, r_cycle - y_cycle, r));
    reg_write(REG_ACK_CONFIG, ack_saved);
    reg_write(REG_TIMER_CONFIG, timer_saved);
    settle();
  endtask

  // A RESYNC owed is due at once and never dropped (block specification,
  // section 7.9.4): an ACK request of the flow that merges into its
  // acknowledgment queue entry leaves it owed. A flow's ACK is due after
  // THRESHOLD in-order frames since its last ACK (section 7.6), so sending
  // the RESYNC leaves the count of the ACK still owed. Flow f takes queue
  // entry 0 of the empty queue. eth_tx is held while REPLYs to SYNC copies
  // of flow g fill the transmit path, so that the RESYNC stays owed while
  // software synchronizes f and an in-order frame of f arrives.
  task automatic resync_owed_merge(int f, int g);
    logic [31:0] ack_saved;
    logic [15:0] last;
    int          ready_saved;
    int          resyncs;
    erb_packet   packet;
    ack_saved = reg_ack_config;
    // threshold 4, holdoff 400 ticks of 16 cycles (6,400 cycles)
    reg_write(REG_ACK_CONFIG, {16'd400, 8'd0, 8'd4});

    // Two in-order frames: f owes an ACK, 2 of 4 counted
    for (int i = 0; i < 2; i++)
      bench::peer_send_data(8'(f), bench::peer_take(8'(f), 8));
    wait_core(200);
    if (rio_expect[f].size() != 0)
      bench::fail($sformatf("peer flow %0d: in-order frames not delivered", f));

    // eth_tx held; the REPLYs of g fill the transmit arbiter's queue and
    // the eth_tx FIFO, and the scheduler's sender waits with one of them
    ready_saved      = eth_tx_ready_pct;
    eth_tx_ready_pct = 0;
    for (int i = 0; i < 14; i++) begin
      bench::peer_send_control(KIND_SYNC, 8'(g), peer_tx[g].next_sequence);
      wait_core(30);
    end

    // Software makes f unsynchronized, and its next DATA asks for a RESYNC,
    // which merges into f's entry. The unit fields are written only by a
    // commit with ENABLE clear to a disabled flow: disable, commit SYNCED 0,
    // enable.
    rxflow_write(f, 48'd0, 0, 15'd0);
    rxflow_write(f, 48'd0, 0, 15'd0);
    rxflow_write(f, 48'd0, 1, 15'd0);
    // a new unsynchronized episode for the receiver model
    rx_model[f].synchronized     = 0;
    rx_model[f].resync_flag      = 0;
    rx_model[f].resync_sync_seen = 0;
    rx_model[f].resync_replied   = 0;
    packet = new(8'(f), 0);
    packet.fill(8);
    bench::peer_push(bench::peer_frame(KIND_DATA, 8'(f), peer_tx[f].next_sequence, packet));
    wait_core(150);

    // Software synchronizes f at its next sequence; an in-order frame of f
    // then asks for an ACK, which merges into the entry that owes the RESYNC
    rxflow_write(f, 48'd0, 0, 15'd0);
    rxflow_write(f, {30'd0, 1'b1, 1'b0, peer_tx[f].next_sequence}, 0, 15'd0);
    rxflow_write(f, {30'd0, 1'b1, 1'b0, peer_tx[f].next_sequence}, 1, 15'd0);
    rx_model[f].synchronized = 1;
    rx_model[f].expected     = peer_tx[f].next_sequence;
    expected_floor_valid[f]  = 0;
    bench::peer_send_data(8'(f), bench::peer_take(8'(f), 8));
    wait_core(150);

    // eth_tx runs again: the RESYNC leaves
    resyncs = resync_frames[f];
    eth_tx_ready_pct = ready_saved;
    wait_core(400);
    if (resync_frames[f] != resyncs + 1)
      bench::fail($sformatf("peer flow %0d: %0d RESYNC frames after eth_tx ran again, expected 1: the RESYNC owed was dropped when an ACK request of the flow merged into its entry",
                     f, resync_frames[f] - resyncs));

    // The far sender answers with a SYNC at its next sequence; the fourth
    // in-order frame since the last ACK then makes the ACK due at once
    peer_tx[f].start_sync(peer_tx[f].next_sequence);
    bench::peer_send_control(KIND_SYNC, 8'(f), peer_tx[f].next_sequence);
    wait_core(150);
    last = bench::peer_take(8'(f), 8);
    bench::peer_send_data(8'(f), last);
    for (int i = 0; i < 300; i++) begin
      if (peer_tx[f].any_acked && peer_tx[f].acked == last)
        break;
      @(posedge core_clk);
    end
    if (!peer_tx[f].any_acked || peer_tx[f].acked != last)
      bench::fail($sformatf("peer flow %0d: no ACK of %0d within 300 cycles of the fourth in-order frame since the last ACK (threshold 4, holdoff 6,400 cycles): the count was lost when the RESYNC left",
                     f, last));
    // no settle here: the run's final checks begin with one
    reg_write(REG_ACK_CONFIG, ack_saved);
  endtask

  task automatic bring_up(int reset_fab, logic [31:0] ack_config, logic [31:0] timer_config);
    pulse_reset(reset_fab);
    wait_init_done();
    configure(ack_config, timer_config);
  endtask

  // Loopback traffic both ways at the real clock periods, with a lossy link
  task automatic test_workload(bit stress);
    int unsigned start;
    bench::use_flows('{0, 9, 37, 64, 128, 200, 254, 255}, no_flows);
    loss_allowed = 0;
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    if (stress) begin
      bench::set_stalls(35, 55);
      bench::set_channel(4, 2, 4, 2, 2);
    end else begin
      bench::set_stalls(10, 85);
      bench::set_channel(2, 1, 2, 1, 1);
    end
    pad_short = 1;
    start = core_cycles;
    random_traffic(stress ? 90 : 70, 6);
    settle();
    $display("FIGURE cycles %0d", last_delivery - start);
    idle_flow_check = !stress;
  endtask

  task automatic test_saturate();
    int unsigned window_start;
    int          window_cycles;
    longint      tx_rate;
    longint      rx_rate;
    longint      rate;
    bench::use_flows('{1, 2, 3, 4}, no_flows);
    loss_allowed = 0;
    bring_up(8, {16'd8, 8'd0, 8'd2}, {4'd2, 4'd6, 8'd255, 16'd10});
    bench::set_stalls(0, 100);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 0;
    fork
      saturate_feed(120);
    join_none
    wait (tx_frames_seen >= 4);
    wait_core(1000);
    window_cycles   = 5000;
    window_tx_words = 0;
    window_rx_words = 0;
    window_open     = 1;
    window_start    = core_cycles;
    wait_core(window_cycles);
    window_open = 0;
    tx_rate = window_tx_words * 1000 / window_cycles;
    rx_rate = window_rx_words * 1000 / window_cycles;
    rate = tx_rate < rx_rate ? tx_rate : rx_rate;
    $display("saturate: %0d eth_tx words and %0d eth_rx words in %0d core cycles", window_tx_words, window_rx_words, window_cycles);
    $display("FIGURE eth_words_per_kcycle %0d", rate);
    if (rate < 950)
      bench::fail($sformatf("throughput %0d words per 1000 core cycles, under 950", rate));
    wait_traffic();
    idle_flow_check = 0;
  endtask

  // Maximum-size packets with gaps, oversize and disabled-flow packets,
  // minimum-size frames good and errored, and the cut-through latency.
  task automatic test_frames();
    int          peer;
    int          disabled;
    logic [15:0] sequence_number;
    realtime     worst;
    realtime     bound;
    bench::use_flows('{3, 40, 77}, '{150});
    peer     = 150;
    disabled = 41;
    loss_allowed = 0;
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    peer_auto_ack   = 1;
    peer_auto_reply = 1;
    peer_resend_on_nak = 1;
    peer_pad        = 1;
    pad_short       = 1;
    bench::peer_send_control(KIND_SYNC, 8'(peer), 0);

    // Maximum size with tvalid gaps
    bench::set_stalls(0, 100);
    rio_rx_gap_pct = 30;
    for (int i = 0; i < 24; i++)
      bench::send_packet(loop_flows[i % 3], MAX_PAYLOAD);
    settle();

    // Oversize and disabled flow between good packets of one flow
    bench::set_stalls(10, 80);
    for (int i = 0; i < 6; i++) begin
      bench::send_packet(40, $urandom_range(MAX_PAYLOAD, 4));
      bench::send_packet(40, MAX_PAYLOAD + 1 + $urandom_range(i * 40));
      bench::send_packet(disabled, $urandom_range(64, 4));
    end
    bench::send_packet(40, 400);
    bench::send_packet(40, 12);
    settle();

    // Minimum-size packets both ways, good and ending in error
    for (int i = 0; i < 20; i++)
      bench::send_packet(loop_flows[i % 3], 4);
    settle();
    sequence_number = bench::peer_take(8'(peer), 4);
    bench::peer_send_data(8'(peer), sequence_number);
    for (int i = 0; i < 8; i++) begin
      sequence_number = bench::peer_take(8'(peer), 4);
      bench::peer_send_data(8'(peer), sequence_number, 1);
      wait_core(40);
      bench::peer_send_data(8'(peer), sequence_number);
      wait_core(40);
    end
    settle();
    if (rio_discards != 8)
      bench::fail($sformatf("rio_tx: %0d packets discarded, expected 8 for the in-order frames ending in error", rio_discards));

    // Cut-through latency of isolated in-order frames
    bench::set_stalls(0, 100);
    worst = 0;
    bound = 22 * core_period + 8 * port_period;
    for (int i = 0; i < 6; i++) begin
      rio_tx_first_time = 0;
      sequence_number = bench::peer_take(8'(peer), 64 + 4 * i);
      bench::peer_send_data(8'(peer), sequence_number);
      wait (rio_tx_first_time != 0);
      if (rio_tx_first_time - eth_rx_first_time > worst)
        worst = rio_tx_first_time - eth_rx_first_time;
      settle();
    end
    $display("FIGURE cut_through_ns %0.1f", worst);
    if (worst > bound)
      bench::fail($sformatf("cut-through latency %0.1f ns at the ports, over the %0.1f ns bound", worst, bound));
    idle_flow_check = 1;
  endtask

  task automatic test_registers();
    logic [31:0] data;
    ahb_op_t     ops[$];
    logic [12:0] rw_registers[$];
    logic [12:0] unmapped[$];
    bench::use_flows('{5, 6}, '{20});
    loss_allowed = 0;
    pulse_reset(8);

    // Reset values; the access right at reset release is the reset run's
    wait_core(8);
    reg_check(REG_ID);
    wait_init_done();
    rw_registers = '{REG_CONTROL, REG_ETHERTYPE, REG_SRC_MAC_LO, REG_SRC_MAC_HI, REG_ACK_CONFIG,
                     REG_TIMER_CONFIG, REG_IRQ_ENABLE, REG_STAGE_LO, REG_STAGE_HI};
    for (int k = 0; k < 8; k++)
      rw_registers.push_back(REG_TX_FLOW_ENABLE + 13'(4 * k));
    foreach (rw_registers[i])
      if (rw_registers[i] != REG_STAGE_LO && rw_registers[i] != REG_STAGE_HI)
        reg_check(rw_registers[i]);
    reg_read(REG_IRQ_STATUS, data);
    if (data[5:0] != 0)
      bench::fail($sformatf("IRQ_STATUS is %06b after reset", data[5:0]));
    for (int n = 0; n < STAT_COUNT; n++) begin
      reg_read(REG_STAT + 13'(4 * n), data);
      if (data != 0)
        bench::fail($sformatf("STAT %0d is %0d after reset", n, data));
    end

    // Write then read, separately and back to back
    for (int round = 0; round < 3; round++)
      foreach (rw_registers[i]) begin
        if (rw_registers[i] == REG_CONTROL)
          continue;
        if (round == 1) begin
          reg_write(rw_registers[i], $urandom);
          reg_check(rw_registers[i]);
        end else begin
          reg_write_read(rw_registers[i], $urandom);
        end
      end
    reg_write_read(REG_CONTROL, 32'h2);
    reg_write_read(REG_CONTROL, 32'h1);
    reg_write(REG_CONTROL, 32'h0);
    for (int k = 0; k < 8; k++)
      reg_write(REG_TX_FLOW_ENABLE + 13'(4 * k), 0);

    // Read-only and unmapped addresses
    reg_write(REG_ID, 32'h1234_5678);
    reg_check(REG_ID);
    unmapped = '{13'h050, 13'h07C, 13'h0C8, 13'h0FC, 13'h400, 13'h7FC, 13'h1800, 13'h1FFC};
    foreach (unmapped[i]) begin
      reg_write(unmapped[i], 32'hFFFF_FFFF);
      reg_check(unmapped[i]);
      reg_write_read(unmapped[i], 32'hA5A5_A5A5);
    end

    // ERROR responses: narrow sizes and unaligned addresses, which change nothing
    ops = {};
    ops.push_back(bench::ahb_op(1, REG_SRC_MAC_LO, 32'h0BAD_0BAD, 3'd0));
    ops.push_back(bench::ahb_op(1, REG_SRC_MAC_LO + 2, 32'h0BAD_0BAD, 3'd2));
    ops.push_back(bench::ahb_op(0, REG_ETHERTYPE, 0, 3'd1));
    ops.push_back(bench::ahb_op(0, REG_ETHERTYPE + 1, 0, 3'd2));
    ops.push_back(bench::ahb_op(1, REG_TXFLOW + 4, 32'h0BAD_0BAD, 3'd1));
    ops.push_back(bench::ahb_op(0, REG_ID, 0, 3'd2));
    ahb_run(ops);
    for (int i = 0; i < 5; i++)
      if (!ops[i].error)
        bench::fail($sformatf("AHB: no ERROR response to size %0d at %03x", ops[i].size, ops[i].address));
    bench::check_read(ops[5]);
    reg_check(REG_SRC_MAC_LO);
    reg_check(REG_ETHERTYPE);

    // Flow table windows: staging, commit, wait states
    for (int i = 0; i < 6; i++) begin
      int          flow;
      logic [63:0] entry;
      logic [47:0] mac;
      flow = (i == 0) ? 0 : (i == 5) ? 255 : $urandom_range(255);
      mac = {16'($urandom), 32'($urandom)};
      txflow_write(flow, mac, 16'($urandom));
      reg_check(REG_STAGE_LO);
      txflow_read(flow, entry);
      rxflow_write(flow, {16'($urandom), 32'($urandom)}, 0, 15'($urandom));
      rxflow_read(flow, entry);
      rxflow_write(flow, 0, 0, 0);
      reg_write_read(REG_TXFLOW + 13'(8 * flow), $urandom);
      reg_check(REG_STAGE_LO);
    end

    // Traffic at full rate with random ready on every port
    bench::clear_bench_state();
    reg_write(REG_STAT, 0);
    configure(ACK_NORMAL, TIMER_NORMAL);
    reg_write(REG_IRQ_ENABLE, 0);
    bench::set_stalls(5, 70);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short          = 1;
    peer_auto_ack      = 1;
    peer_auto_reply    = 1;
    peer_resend_on_nak = 1;
    peer_pad           = 1;
    bench::peer_send_control(KIND_SYNC, 20, 0);
    fork
      random_traffic(30, 0);
    join_none
    for (int i = 0; i < 40; i++) begin
      logic [63:0] entry;
      case ($urandom_range(3))
        0: reg_write_read(REG_ACK_CONFIG, {16'd8, 8'd0, 8'($urandom_range(6, 1))});
        1: reg_check(REG_STAT + 13'(4 * $urandom_range(STAT_COUNT - 1)));
        2: txflow_read(loop_flows[$urandom_range(1)], entry);
        3: reg_check(REG_SRC_MAC_LO);
      endcase
    end
    wait_traffic();
    idle_rx_commits(20, 6, 30);
    settle();
    check_statistics();
    check_interrupts();

    // Interrupt sources, each with its own enable
    begin
      logic [15:0] sequence_number;
      erb_packet   packet;
      byte_queue_t bad;
      // Header error
      sequence_number = bench::peer_take(20, 16);
      bad = bench::peer_frame(KIND_DATA, 20, sequence_number, peer_tx[20].frames[int'(sequence_number)]);
      bad[20] = bad[20] ^ 8'h40;
      bench::peer_push(bad);
      bench::peer_send_data(20, sequence_number);
      // Frame error
      sequence_number = bench::peer_take(20, 16);
      bench::peer_send_data(20, sequence_number, 1);
      bench::peer_send_data(20, sequence_number);
      // Oversize and disabled-flow packets
      bench::send_packet(5, MAX_PAYLOAD + 8);
      bench::send_packet(7, 16);
      settle();
      check_interrupts();
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        reg_write(REG_IRQ_ENABLE, 32'(1) << bit_index);
        check_interrupts();
      end
      reg_write(REG_IRQ_ENABLE, 32'h3F);
      check_interrupts();
      reg_write(REG_IRQ_STATUS, 32'h0A);
      expect_irq = expect_irq & ~6'h0A;
      check_interrupts();
      reg_write(REG_IRQ_STATUS, 32'h3F);
      expect_irq = 0;
      check_interrupts();
      check_statistics();
    end

    // Statistics clear
    reg_write(REG_STAT, 32'hFFFF_FFFF);
    bench::clear_expectations();
    for (int n = 0; n < STAT_COUNT; n++) begin
      reg_read(REG_STAT + 13'(4 * n), data);
      if (data != 0)
        bench::fail($sformatf("STAT %0d is %0d after the clear", n, data));
    end
    random_traffic(10, 0);
    idle_flow_check = 1;
  endtask

  // Lost DATA, lost NAK, frames arriving during a drain, two interleaved flows,
  // and a flow across the sequence wrap with a gap on each side of it.
  task automatic test_reorder();
    int a;
    int b;
    int w;
    bench::use_flows('{11, 12, 13}, no_flows);
    a = 11;
    b = 12;
    w = 13;
    loss_allowed = 0;
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 1;

    // Lost DATA, then lost DATA and its NAK
    bench::add_rule(KIND_DATA, 8'(a), 16'd3, 1);
    bench::add_rule(KIND_DATA, 8'(a), 16'd10, 1);
    bench::add_rule(KIND_NAK, 8'(a), 16'd10, 1);
    for (int i = 0; i < 16; i++)
      bench::send_packet(a, bench::random_length());
    settle();

    // A delayed frame repairs a gap while both flows keep arriving
    bench::add_rule(KIND_DATA, 8'(a), 16'd20, 1, 8);
    bench::add_rule(KIND_DATA, 8'(a), 16'd30, 1, 5);
    bench::add_rule(KIND_NAK, 8'(a), 16'd20, 1);
    bench::add_rule(KIND_NAK, 8'(a), 16'd30, 1);
    for (int i = 0; i < 40; i++)
      bench::send_packet(i % 3 == 2 ? b : a, bench::random_length());
    settle();

    // Sequence wrap with a gap on each side
    set_tx_flow_enable(w, 0);
    txflow_write(w, OWN_MAC, 16'd65528);
    tx_model[w].restart(16'd65528);
    set_tx_flow_enable(w, 1);
    bench::add_rule(KIND_DATA, 8'(w), 16'd65532, 1);
    bench::add_rule(KIND_DATA, 8'(w), 16'd2, 1);
    for (int i = 0; i < 16; i++)
      bench::send_packet(w, bench::random_length());
    settle();
    idle_flow_check = 1;
  endtask

  // Link outage longer than try limit x timeout, one frame given up, and a
  // reset of the block in mid-traffic.
  task automatic test_outage();
    int          a;
    int          lost_before;
    int          skipped_before;
    int          slack_before;
    logic [31:0] stat;
    int          outage_cycles;
    bench::use_flows('{21, 22, 23}, no_flows);
    a = 21;
    loss_allowed    = 1;
    give_up_allowed = 1;
    bring_up(8, ACK_NORMAL, {4'd4, 4'd3, 8'd60, 16'd8});
    bench::set_stalls(10, 85);
    bench::set_channel(1, 0, 1, 0, 0);
    pad_short = 1;

    // Outage in mid-traffic
    fork
      random_traffic(40, 150);
    join_none
    wait_core(1500);
    outage = 1;
    outage_cycles = bench::outage_length();
    wait_core(outage_cycles);
    outage = 0;
    wait_traffic();
    settle();
    bench::check_delivery();
    check_statistics();
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat == 0)
      bench::fail("no descriptor given up after an outage longer than try limit x timeout");
    expect_irq[IRQ_GIVE_UP] = 1;
    check_interrupts();

    // Every transmission of one frame lost: only that packet may be missing
    // Its NAK is lost as well: a NAK replay reloads the frame's timer, and the
    // frames after it, never acknowledged, would then reach the try limit first.
    // Those frames reach the try limit too, a few ticks after the lost one.
    // The lost frame is 128 bytes long, so that the next frame is taken for
    // each send at least 32 core cycles later and its timer expires at a
    // later tick. Within one tick the scan's order is free, and a frame given
    // up ahead of the lost one makes the first SKIP carry the lost sequence
    // and the next one pass both.
    lost_before    = rio_lost[a] + rio_expect[a].size();
    skipped_before = rx_model[a].skipped;
    slack_before   = release_slack[a];
    bench::add_rule(KIND_DATA, 8'(a), tx_model[a].next_sequence + 16'd2, -1);
    bench::add_rule(KIND_NAK, 8'(a), tx_model[a].next_sequence + 16'd2, -1);
    for (int i = 0; i < 8; i++)
      bench::send_packet(a, i == 2 ? 128 : $urandom_range(64, 4));
    settle();
    bench::check_delivery();
    if (rx_model[a].skipped - skipped_before != 1)
      bench::fail($sformatf("flow %0d: the receiver skipped %0d packets after one frame was given up, expected exactly 1",
                     a, rx_model[a].skipped - skipped_before));
    if (rio_lost[a] + rio_expect[a].size() - lost_before < 1 ||
        rio_lost[a] + rio_expect[a].size() - lost_before > 1 + release_slack[a] - slack_before)
      bench::fail($sformatf("flow %0d: %0d packets lost after one frame was given up, expected exactly 1%s",
                     a, rio_lost[a] + rio_expect[a].size() - lost_before,
                     release_slack[a] > slack_before ?
                       $sformatf(" and up to %0d more where a SKIP met a release", release_slack[a] - slack_before) : ""));
    check_statistics();
    channel_rules.delete();

    // The same with every SKIP copy that would meet a release lost on the
    // link, so that the counts are exact: a block that frees a held slot at
    // or beyond a SKIP's sequence loses more than the one packet here
    lost_before    = rio_lost[a] + rio_expect[a].size();
    skipped_before = rx_model[a].skipped;
    slack_before   = release_slack[a];
    skip_wait_flow   = a;
    skip_copies_lost = 0;
    bench::add_rule(KIND_DATA, 8'(a), tx_model[a].next_sequence + 16'd2, -1);
    bench::add_rule(KIND_NAK, 8'(a), tx_model[a].next_sequence + 16'd2, -1);
    for (int i = 0; i < 8; i++)
      bench::send_packet(a, i == 2 ? 128 : $urandom_range(64, 4));
    settle();
    skip_wait_flow = -1;
    bench::check_delivery();
    if (release_slack[a] != slack_before)
      bench::fail($sformatf("bench: flow %0d: a SKIP met a release although the link loses such copies", a));
    if (rx_model[a].skipped - skipped_before != 1 || rio_lost[a] + rio_expect[a].size() - lost_before != 1)
      bench::fail($sformatf("flow %0d: %0d packets lost and %0d skipped after one frame was given up, SKIP copies kept clear of releases, expected exactly 1",
                     a, rio_lost[a] + rio_expect[a].size() - lost_before, rx_model[a].skipped - skipped_before));
    check_statistics();
    channel_rules.delete();

    // Reset in mid-traffic, then traffic resumes
    fork
      random_traffic(20, 10);
    join_none
    wait_core(500 + $urandom_range(200));
    stop_traffic();
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    bench::set_channel(1, 1, 1, 0, 0);
    random_traffic(20, 10);
    idle_flow_check = 1;
  endtask

  // Software writes flow entries at random times during traffic
  task automatic test_flowwrites();
    bench::use_flows('{30, 31, 32, 33, 34, 35}, no_flows);
    loss_allowed = 0;
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    bench::set_stalls(10, 85);
    bench::set_channel(1, 1, 1, 0, 0);
    pad_short   = 1;
    rewrite_mac = 1;
    fork
      random_traffic(60, 8);
    join_none
    for (int i = 0; i < 30; i++) begin
      int          flow;
      logic [63:0] entry;
      flow = loop_flows[$urandom_range(loop_flows.size() - 1)];
      wait_core($urandom_range(80));
      case ($urandom_range(3))
        0: rewrite_live_flow(flow);
        1: txflow_write(flow, $urandom_range(1) ? OWN_MAC : ALTERNATE_MAC, 16'($urandom));
        2: txflow_read(flow, entry);
        3: rxflow_read(flow, entry);
      endcase
    end
    wait_traffic();
    foreach (loop_flows[i])
      txflow_write(loop_flows[i], OWN_MAC, 16'($urandom));
    idle_flow_check = 1;
  endtask

  // SYNC, SKIP and REPLY with a far end, a SYNC lost after the sender's reset,
  // and RapidIO backpressure while acknowledgments arrive.
  task automatic test_peer();
    int          p;
    int          q;
    logic [15:0] sequence_number;
    logic [15:0] first;
    logic [15:0] nak_sequence;
    int          sent_before;
    int          held_cycles;
    bench::use_flows('{50}, '{60, 61});
    p = 60;
    q = 61;
    loss_allowed    = 1;
    skips_without_give_up = 1;
    bring_up(8, ACK_NORMAL, {4'd2, 4'd6, 8'd150, 16'd8});
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short          = 1;
    peer_auto_ack      = 1;
    peer_auto_reply    = 1;
    peer_resend_on_nak = 1;
    peer_pad           = 1;

    // SYNC to a new sequence, in-order DATA, then SKIP over three lost packets
    peer_tx[p].next_sequence = 100;
    bench::peer_send_control(KIND_SYNC, 8'(p), 16'd100);
    for (int i = 0; i < 6; i++)
      bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    for (int i = 0; i < 3; i++)
      void'(bench::peer_take(8'(p), 16));
    sequence_number = bench::peer_take(8'(p), 20);
    bench::peer_send_data(8'(p), sequence_number);
    bench::peer_send_control(KIND_SKIP, 8'(p), 16'd109);
    for (int i = 0; i < 4; i++)
      bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    settle();
    if (rx_model[p].expected != 16'd114)
      bench::fail("bench: peer flow sequence bookkeeping");

    // Sender reset: its SYNC is lost and its DATA first looks like duplicates
    peer_tx[p].next_sequence = 0;
    peer_tx[p].frames.delete();
    first = 0;
    for (int i = 0; i < 4; i++)
      bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    wait_core(300);
    bench::peer_send_control(KIND_SYNC, 8'(p), first);
    wait_core(100);
    for (int i = 0; i < 4; i++)
      bench::peer_send_data(8'(p), 16'(i));
    settle();

    // The block sends on q; the peer acknowledges, and a NAK asks for a replay
    peer_resend_on_nak = 1;
    for (int i = 0; i < 6; i++)
      bench::send_packet(q, bench::random_length());
    settle();
    sent_before = int'(expect_stat[STAT_RETRANSMITS]);
    peer_auto_ack = 0;
    for (int i = 0; i < 3; i++)
      bench::send_packet(q, 64);
    wait_rio_rx_empty();
    wait_core(200);
    nak_sequence = tx_model[q].next_new - 16'd2;
    bench::peer_send_control(KIND_NAK, 8'(q), nak_sequence);
    wait_core(200);
    if (tx_model[q].sends[int'(nak_sequence)] < 2)
      bench::fail("a NAK from the far end did not replay its frame");
    bench::peer_send_control(KIND_ACK, 8'(q), tx_model[q].next_new - 16'd1);
    peer_auto_ack = 1;
    settle();

    // rio_tx held: a frame stalls in cut-through, ACKs behind it still reach the tracker
    rio_tx_hold = 1;
    wait_core(20);
    sequence_number = bench::peer_take(8'(p), MAX_PAYLOAD);
    bench::peer_send_data(8'(p), sequence_number, 0, 1);
    for (int i = 0; i < 4; i++)
      bench::send_packet(q, 128);
    wait_rio_rx_empty();
    wait_core(200);
    sent_before = int'(expect_stat[STAT_RETRANSMITS]);
    held_cycles = 3 * bench::timeout_cycles();
    wait_core(held_cycles);
    if (int'(expect_stat[STAT_RETRANSMITS]) != sent_before)
      bench::fail("frames acknowledged while rio_tx was held were sent again: ACKs did not reach the tracker");
    rio_tx_hold = 0;
    wait_core(200);
    bench::peer_send_data(8'(p), sequence_number);
    settle();
    skip_window_acks(q, p);
    idle_flow_check = 1;
  endtask

  // Reset with rst_n rising 0.3 core periods after a core_clk edge, then
  // back-to-back STATUS reads; returns the read at which INIT_DONE is first set.
  task automatic init_done_read(bit test_mode_value, output int first_set);
    ahb_op_t ops[$];
    @(posedge core_clk);
    #(0.3 * core_period);
    test_mode = test_mode_value;
    rst_n    = 0;
    in_reset = 1;
    armed    = 1;
    bench::ahb_reset_master();
    bench::clear_bench_state();
    #(8 * 2 * core_period);
    rst_n = 1;
    in_reset = 0;
    reset_release_time = $time;
    repeat (8) @(posedge fab_clk);
    for (int i = 0; i < 300; i++)
      ops.push_back(bench::ahb_op(0, REG_STATUS));
    ahb_run(ops);
    first_set = -1;
    foreach (ops[i])
      if (first_set < 0 && ops[i].rdata[0])
        first_set = i;
    if (first_set < 0)
      bench::fail("STATUS.INIT_DONE never set after reset");
  endtask

  // Reorder slots and the ACK queue near their sizes, with flow numbers that
  // differ in single bits, and the reset bypass of test_mode.
  task automatic test_slots();
    int          flows[$];
    int          a;
    int          b;
    int          func_read;
    int          test_read;
    logic [15:0] sequence_number;
    logic [15:0] a_first;
    logic [15:0] b_first;
    logic [15:0] a_sequences[$];
    logic [15:0] b_sequences[$];
    byte_queue_t bytes;
    erb_packet   packet;
    flows = '{2, 18, 3, 19, 6, 22, 7, 23, 10, 26, 11, 27, 14, 30};
    bench::use_flows(no_flows, flows);
    a = 2;
    b = 18;
    loss_allowed = 0;

    // test_mode = 1 bypasses the reset synchronizers: the core domain leaves
    // reset at the rise of rst_n instead of two core_clk edges later.
    init_done_read(0, func_read);
    init_done_read(1, test_read);
    if (test_read >= func_read)
      bench::fail($sformatf("test_mode = 1: INIT_DONE first read at %0d, with the synchronizers at %0d; the reset bypass does not act",
                     test_read, func_read));
    test_mode = 0;

    // Long holdoff and a high threshold, so that every flow owes its ACK at once
    bring_up(8, {16'd40, 8'd0, 8'd8}, {4'd2, 4'd6, 8'd150, 16'd16});
    bench::set_stalls(0, 100);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short          = 1;
    peer_auto_ack      = 1;
    peer_auto_reply    = 1;
    peer_resend_on_nak = 0;
    peer_pad           = 1;
    foreach (flows[i]) begin
      peer_tx[flows[i]].next_sequence = 16'(40 * i);
      bench::peer_send_control(KIND_SYNC, 8'(flows[i]), 16'(40 * i));
    end
    settle();

    // One DATA per flow: fourteen ACKs owed together, all sent at holdoff expiry
    foreach (flows[i])
      bench::peer_send_data(8'(flows[i]), bench::peer_take(8'(flows[i]), 8 + 4 * i));
    settle();
    foreach (flows[i])
      if (!peer_tx[flows[i]].any_acked || peer_tx[flows[i]].acked != peer_tx[flows[i]].next_sequence - 16'd1)
        bench::fail($sformatf("peer flow %0d: owed ACK not sent within its holdoff (acknowledged %0d, last in order %0d)",
                       flows[i], peer_tx[flows[i]].acked, peer_tx[flows[i]].next_sequence - 16'd1));
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);

    // A header error after a slot frame must not touch the slot that follows it
    a_first = bench::peer_take(8'(a), 40);
    void'(bench::peer_take(8'(a), MAX_PAYLOAD));
    b_first = bench::peer_take(8'(b), 40);
    void'(bench::peer_take(8'(b), MAX_PAYLOAD));
    bench::peer_send_data(8'(a), a_first + 16'd1);
    wait_core(200);
    bench::peer_send_data(8'(b), b_first + 16'd1);
    wait_core(200);
    bench::peer_send_data(8'(a), a_first);
    wait_core(300);
    a_first = bench::peer_take(8'(a), 40);
    void'(bench::peer_take(8'(a), 4));
    bench::peer_send_data(8'(a), a_first + 16'd1);
    wait_core(200);
    for (int i = 0; i < 3; i++) begin
      packet = new(8'(a), 0);
      packet.fill(MAX_PAYLOAD);
      bytes = bench::peer_frame(KIND_DATA, 8'(a), a_first, packet);
      bytes[17] = bytes[17] ^ 8'h01;
      bench::peer_push(bytes);
    end
    wait_core(300);
    bench::peer_send_data(8'(a), a_first);
    wait_core(200);
    bench::peer_send_data(8'(b), b_first);
    settle();

    // Fifteen held frames of two flows that differ in flow bit 4; duplicates of held frames
    a_first = bench::peer_take(8'(a), MAX_PAYLOAD);
    for (int i = 0; i < 8; i++)
      a_sequences.push_back(bench::peer_take(8'(a), MAX_PAYLOAD - i));
    b_first = bench::peer_take(8'(b), MAX_PAYLOAD);
    for (int i = 0; i < 7; i++)
      b_sequences.push_back(bench::peer_take(8'(b), MAX_PAYLOAD - 8 - i));
    for (int i = 0; i < 7; i++) begin
      bench::peer_send_data(8'(a), a_sequences[i]);
      bench::peer_send_data(8'(b), b_sequences[i]);
    end
    bench::peer_send_data(8'(a), a_sequences[7]);
    wait_core(600);
    bench::peer_send_data(8'(a), a_sequences[2]);
    bench::peer_send_data(8'(a), a_sequences[7]);
    bench::peer_send_data(8'(b), b_sequences[5]);
    wait_core(300);
    bench::peer_send_data(8'(b), b_first);
    wait_core(600);
    bench::peer_send_data(8'(a), a_first);
    settle();
    ack_holdoff_order(flows);
    resync_owed_merge(a, b);
  endtask

  // Minimum-length resets from a random start, accesses in the first cycle
  // after reset, and resets at each cycle of a packet crossing the clocks.
  task automatic test_reset();
    logic [31:0] data;
    ahb_op_t     ops[$];
    int unsigned ticket;
    bench::use_flows('{70, 71, 72}, no_flows);
    loss_allowed = 0;
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 1;

    // First reset at the minimum length, from the random start state
    wait_core(10);
    #($urandom_range(999) * core_period / 1000.0);
    rst_n = 0;
    in_reset = 1;
    armed    = 1;
    bench::ahb_reset_master();
    bench::clear_bench_state();
    #(MIN_RESET_FAB * 2 * core_period);

    // Accesses presented in the first cycle after reset. The packet and the
    // frame belong to flows that are never enabled, so whenever the block
    // takes them they are dropped.
    bench::send_packet(90, 32);
    begin
      wire_frame   frame;
      byte_queue_t payload;
      frame = new();
      for (int i = 0; i < 8; i++)
        payload.push_back(8'(i + 1));
      frame.bytes = pad_frame(encode(make_header(OWN_MAC, PEER_MAC, RUN_ETHERTYPE, KIND_DATA, 91, 0, 8), payload));
      eth_rx_queue.push_back(frame);
    end
    ops.push_back(bench::ahb_op(1, REG_SRC_MAC_LO, 32'h1357_9BDF));
    ops.push_back(bench::ahb_op(0, REG_SRC_MAC_LO));
    ops.push_back(bench::ahb_op(0, REG_ID));
    ticket = bench::ahb_submit(ops);
    @(posedge fab_clk);
    #(core_period / 4.0);
    rst_n = 1;
    in_reset = 0;
    reset_release_time = $time;
    wait (ahb_completed >= ticket);
    bench::ahb_collect(ops);
    if (ops[0].error || ops[1].error || ops[2].error)
      bench::fail("AHB: ERROR response to an access in the first cycle after reset");
    bench::register_written(REG_SRC_MAC_LO, 32'h1357_9BDF);
    bench::check_read(ops[1]);
    bench::check_read(ops[2]);
    wait_init_done();
    configure(ACK_NORMAL, TIMER_NORMAL);
    settle();
    reg_read(REG_STAT + 4 * STAT_RX_FRAMES, data);
    if (data != 0)
      bench::fail($sformatf("a frame of a disabled flow presented at reset release counted %0d received frames", data));
    bench::clear_expectations();
    reg_write(REG_STAT, 0);
    expect_irq = 0;
    reg_write(REG_IRQ_STATUS, 32'h3F);
    random_traffic(10, 0);
    settle();
    bench::check_delivery();
    check_statistics();

    // Reset at each core cycle of a packet crossing from rio_clk
    for (int offset = 0; offset < 12; offset++) begin
      realtime start;
      fork
        random_traffic(12, 4);
      join_none
      start = rio_rx_first_time;
      wait (rio_rx_first_time != start);
      wait_core(offset);
      traffic_stop = 1;
      bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
      wait (traffic_running == 0);
      traffic_stop = 0;
      random_traffic(6, 0);
      settle();
      bench::check_delivery();
      check_statistics();
    end
    reset_domains();
    idle_flow_check = 1;
  endtask

  // ==========================================================================
  // Resets of one domain and resets across the crossings
  // ==========================================================================
  // Each port domain leaves reset at the second rising edge of its clock
  // after rst_n rises. A port clock stopped across that rise keeps its
  // domain in reset while the rest of the block runs.
  localparam int DOMAIN_ETH_RX = 0;
  localparam int DOMAIN_ETH_TX = 1;
  localparam int DOMAIN_RIO    = 2;
  localparam int DOMAIN_NONE   = 3;
  localparam int CROSS_ETH_RX  = 0;
  localparam int CROSS_ETH_TX  = 1;
  localparam int CROSS_RIO_TX  = 2;
  int          crossings [3] = '{CROSS_ETH_RX, CROSS_ETH_TX, CROSS_RIO_TX};

  bit          domain_reset [3] = '{0, 0, 0};
  int          domain_edges [3] = '{0, 0, 0};
  string       domain_names [4] = '{"eth_rx_clk", "eth_tx_clk", "rio_clk", "none"};

  // Frames on eth_tx by type, and the start of each eth_tx DATA frame and
  // rio_tx packet, for the sweeps
  int          eth_tx_kind_count [16];
  int          eth_tx_watch_word;
  realtime     eth_tx_data_time = 0;
  realtime     rio_tx_packet_time = 0;
  bit          rio_tx_watch_in_packet = 0;
  int          rio_rx_stall_cycles = 0;

  // Port domain model and its port check
  always @(posedge eth_rx_clk or negedge rst_n) begin
    if (!rst_n) begin
      domain_reset[DOMAIN_ETH_RX] = 1;
      domain_edges[DOMAIN_ETH_RX] = 0;
    end else begin
      if (armed && domain_reset[DOMAIN_ETH_RX] && eth_rx_tready !== 1'b0)
        bench::fail("eth_rx_tready high while the eth_rx_clk domain is in reset");
      if (domain_reset[DOMAIN_ETH_RX]) begin
        domain_edges[DOMAIN_ETH_RX]++;
        if (domain_edges[DOMAIN_ETH_RX] == 2)
          domain_reset[DOMAIN_ETH_RX] = 0;
      end
    end
  end

  always @(posedge eth_tx_clk or negedge rst_n) begin
    if (!rst_n) begin
      domain_reset[DOMAIN_ETH_TX] = 1;
      domain_edges[DOMAIN_ETH_TX] = 0;
      eth_tx_watch_word = 0;
    end else begin
      if (armed && domain_reset[DOMAIN_ETH_TX] && eth_tx_tvalid !== 1'b0)
        bench::fail("eth_tx_tvalid high while the eth_tx_clk domain is in reset");
      if (domain_reset[DOMAIN_ETH_TX]) begin
        domain_edges[DOMAIN_ETH_TX]++;
        if (domain_edges[DOMAIN_ETH_TX] == 2)
          domain_reset[DOMAIN_ETH_TX] = 0;
      end
      if (eth_tx_tvalid && eth_tx_tready) begin
        if (eth_tx_watch_word == 3) begin
          eth_tx_kind_count[eth_tx_tdata[19:16]]++;
          if (eth_tx_tdata[19:16] == KIND_DATA)
            eth_tx_data_time = $time;
        end
        eth_tx_watch_word = eth_tx_tlast ? 0 : eth_tx_watch_word + 1;
      end
    end
  end

  always @(posedge rio_clk or negedge rst_n) begin
    if (!rst_n) begin
      domain_reset[DOMAIN_RIO] = 1;
      domain_edges[DOMAIN_RIO] = 0;
      rio_tx_watch_in_packet = 0;
      rio_rx_stall_cycles = 0;
    end else begin
      if (armed && domain_reset[DOMAIN_RIO] && (rio_rx_tready !== 1'b0 || rio_tx_tvalid !== 1'b0))
        bench::fail("rio_rx_tready or rio_tx_tvalid high while the rio_clk domain is in reset");
      if (domain_reset[DOMAIN_RIO]) begin
        domain_edges[DOMAIN_RIO]++;
        if (domain_edges[DOMAIN_RIO] == 2)
          domain_reset[DOMAIN_RIO] = 0;
      end
      if (rio_tx_tvalid && rio_tx_tready) begin
        if (!rio_tx_watch_in_packet)
          rio_tx_packet_time = $time;
        rio_tx_watch_in_packet = !rio_tx_tlast;
      end
      rio_rx_stall_cycles = (rio_rx_tvalid && !rio_rx_tready) ? rio_rx_stall_cycles + 1 : 0;
    end
  end

  function automatic void stop_clock(int domain, bit stop);
    case (domain)
      DOMAIN_ETH_RX: eth_rx_stop = stop;
      DOMAIN_ETH_TX: eth_tx_stop = stop;
      DOMAIN_RIO:    rio_stop    = stop;
      default: ;
    endcase
  endfunction

  task automatic wait_port_edge(int domain);
    case (domain)
      DOMAIN_ETH_RX: @(posedge eth_rx_clk);
      DOMAIN_ETH_TX: @(posedge eth_tx_clk);
      default:       @(posedge rio_clk);
    endcase
  endtask

  // Minimum-length reset; the domain's clock stops at a random point of the
  // pulse (or is already stopped) and stays stopped across the rise of rst_n
  task automatic pulse_reset_stopping(int domain);
    realtime pulse;
    realtime stop_at;
    pulse = MIN_RESET_FAB * 2 * core_period;
    #($urandom_range(999) * core_period / 1000.0);
    rst_n    = 0;
    in_reset = 1;
    armed    = 1;
    bench::ahb_reset_master();
    bench::clear_bench_state();
    for (int k = 0; k < 16; k++)
      eth_tx_kind_count[k] = 0;
    stop_at = $urandom_range(999) * pulse / 1000.0;
    #(stop_at);
    stop_clock(domain, 1);
    #(pulse - stop_at);
    rst_n = 1;
    in_reset = 0;
    reset_release_time = $time;
  endtask

  function automatic int accepted_packets();
    int total;
    total = 0;
    foreach (loop_flows[i])
      total += distance(16'd0, tx_model[loop_flows[i]].next_sequence);
    return total;
  endfunction

  // One port domain in reset alone while the rest of the block runs, then a
  // transfer on its ports in the first cycle after it leaves reset. The
  // checks are those of the block specification, section 3.3.
  task automatic domain_alone(int domain, bit from_start);
    int          p;
    int          q;
    logic [15:0] held_sequence;
    bit          seen;
    int          opened;
    int          syncs_before;
    bench::use_flows('{73, 74}, '{75, 76});
    p = 75;
    q = 76;
    loss_allowed = 0;
    peer_auto_ack      = 1;
    peer_auto_reply    = 1;
    peer_resend_on_nak = 1;
    peer_pad           = 1;
    pad_short          = 1;
    bench::set_channel(0, 0, 0, 0, 0);

    // Mid-traffic in both directions, then the reset
    if (!from_start) begin
      bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
      bench::set_stalls(10, 85);
      bench::peer_send_control(KIND_SYNC, 8'(p), peer_tx[p].next_sequence);
      fork
        random_traffic(12, 4);
      join_none
      for (int i = 0; i < 3; i++)
        bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
      wait_core(200 + $urandom_range(200));
      traffic_stop = 1;
    end
    if (trace)
      $display("%0d: %s domain in reset alone", core_cycles, domain_names[domain]);
    pulse_reset_stopping(domain);
    wait (traffic_running == 0);
    traffic_stop = 0;

    // The rest of the block leaves reset, clears its tables and takes its
    // configuration
    wait_init_done();
    configure(ACK_NORMAL, TIMER_LIGHT);
    bench::set_stalls(0, 100);

    case (domain)
      // The link is down: SYNC frames are resent, no DATA leaves before a REPLY
      DOMAIN_ETH_RX: begin
        outage = 1;
        for (int i = 0; i < 6; i++)
          bench::send_packet(loop_flows[i % 2], bench::random_length());
        for (int i = 0; i < 4000 && eth_tx_kind_count[KIND_SYNC] < 4; i++)
          @(posedge core_clk);
        if (eth_tx_kind_count[KIND_SYNC] < 4)
          bench::fail($sformatf("eth_rx_clk domain in reset: %0d SYNC frames sent, each flow's SYNC must be resent",
                         eth_tx_kind_count[KIND_SYNC]));
        if (eth_tx_kind_count[KIND_DATA] != 0)
          bench::fail("eth_rx_clk domain in reset: DATA sent although no REPLY can arrive");
      end

      // The transmit FIFO fills, the arbiter stalls and rio_rx backs up,
      // while the receive direction goes on delivering
      DOMAIN_ETH_TX: begin
        for (int i = 0; i < 24; i++)
          bench::send_packet(loop_flows[i % 2], 16);
        for (int i = 0; i < 4000 && rio_rx_stall_cycles < 300; i++)
          @(posedge core_clk);
        if (rio_rx_stall_cycles < 300)
          bench::fail("eth_tx_clk domain in reset: rio_rx_tready never fell");
        if (trace)
          $display("%0d: rio_rx stalled after %0d packets", core_cycles, accepted_packets());
        if (accepted_packets() != 20)
          bench::fail($sformatf("eth_tx_clk domain in reset: rio_rx stalled after %0d packets, expected 20 (16 descriptors and 4 in the FIFO)",
                         accepted_packets()));

        // The arbiter now stalls, so the REPLY and ACKs owed cannot leave
        bench::peer_send_control(KIND_SYNC, 8'(p), 16'd0);
        for (int i = 0; i < 4; i++)
          bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
        for (int i = 0; i < 4000 && rio_expect[p].size() > 0; i++)
          @(posedge core_clk);
        if (rio_expect[p].size() > 0)
          bench::fail("eth_tx_clk domain in reset: the receive direction stopped delivering");
      end

      // A cut-through frame stalls on the full RapidIO FIFO and is cut
      // short; the frames behind it are still parsed and answered
      default: begin
        bench::peer_send_control(KIND_SYNC, 8'(p), 16'd0);
        held_sequence = bench::peer_take(8'(p), MAX_PAYLOAD);
        bench::peer_send_data(8'(p), held_sequence, 0, 1);
        bench::peer_send_control(KIND_SYNC, 8'(q), 16'd0);
        for (int i = 0; i < 4000 && peer_tx[q].replies == 0; i++)
          @(posedge core_clk);
        if (peer_tx[q].replies == 0)
          bench::fail("rio_clk domain in reset: no REPLY to a SYNC behind a stalled cut-through frame");
      end
    endcase

    // Restart; the transfer is presented at the edge at which the domain
    // leaves reset, so it is valid in the first cycle after reset
    outage = 0;
    if (domain_reset[domain] !== 1'b1)
      bench::fail($sformatf("bench: %s domain not in reset before its clock restarts", domain_names[domain]));
    stop_clock(domain, 0);
    wait_port_edge(domain);
    #1;
    case (domain)
      DOMAIN_ETH_RX: bench::peer_send_control(KIND_SYNC, 8'(p), 16'd0);
      DOMAIN_RIO:    bench::send_packet(loop_flows[0], 32);
      default: ;
    endcase
    // Each port signal is read 1 ns after the edge that sets it
    opened = 0;
    for (int count = 2; count <= 9 && opened == 0; count++) begin
      bit port_open;
      wait_port_edge(domain);
      #1;
      if (count == 2 && domain_reset[domain])
        bench::fail($sformatf("bench: %s domain model still in reset after its second edge", domain_names[domain]));
      case (domain)
        DOMAIN_ETH_RX: port_open = eth_rx_tready;
        DOMAIN_ETH_TX: port_open = eth_tx_tvalid;
        default:       port_open = rio_rx_tready;
      endcase
      if (port_open)
        opened = count;
    end

    // Released at edge 2, a slave port opens after two synchronizer stages
    // and its ready register. A master port presents after the two stages
    // of the Gray pointer synchronizer, the registered not-empty flag and
    // the output register.
    if (domain == DOMAIN_ETH_TX) begin
      if (opened != 6)
        bench::fail($sformatf("eth_tx_tvalid first set at edge %0d after the clock restarted, expected 6", opened));
    end else if (opened != 5) begin
      bench::fail($sformatf("%s: tready first set at edge %0d after the clock restarted, expected 5",
                     domain_names[domain], opened));
    end
    if (trace)
      $display("%0d: %s domain open at edge %0d after restart, %0d SYNC and %0d DATA frames sent while in reset",
               core_cycles, domain_names[domain], opened, eth_tx_kind_count[KIND_SYNC], eth_tx_kind_count[KIND_DATA]);
    if (domain == DOMAIN_RIO) begin
      for (int i = 0; i < 4000 && rio_tx_packet_time < reset_release_time; i++)
        @(posedge core_clk);
      bench::peer_send_data(8'(p), held_sequence);
    end

    // Traffic after the domain's reset, and the run's checks
    bench::set_stalls(10, 85);
    random_traffic(4, 0);
    bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    settle();
    bench::check_delivery();
    check_statistics();
  endtask

  // Waits until every packet taken so far is delivered
  task automatic drain_loop_flows();
    bit done;
    wait_rio_rx_empty();
    done = 0;
    while (!done) begin
      done = 1;
      foreach (loop_flows[i])
        if (rio_expect[loop_flows[i]].size() > 0 || tx_model[loop_flows[i]].outstanding())
          done = 0;
      if (!done)
        wait_core(16);
    end
    bench::check_delivery();
  endtask

  // Resets at 8 consecutive core cycles after a transfer starts across each
  // crossing, which span a word's passage through a FIFO's pointer
  // synchronizer, each followed by traffic that must be delivered whole
  task automatic crossing_sweeps();
    bench::use_flows('{73, 74}, no_flows);
    loss_allowed = 0;
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 1;
    bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
    foreach (crossings[c]) begin
      for (int offset = 0; offset < 8; offset++) begin
        realtime start;
        fork
          random_traffic(12, 4);
        join_none
        case (crossings[c])
          CROSS_ETH_RX: begin
            start = eth_rx_first_time;
            wait (eth_rx_first_time != start);
          end
          CROSS_ETH_TX: begin
            start = eth_tx_data_time;
            wait (eth_tx_data_time != start);
          end
          default: begin
            start = rio_tx_packet_time;
            wait (rio_tx_packet_time != start);
          end
        endcase
        wait_core(offset);
        traffic_stop = 1;
        bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
        wait (traffic_running == 0);
        traffic_stop = 0;
        bench::send_packet(loop_flows[0], 16);
        bench::send_packet(loop_flows[1], 16);
        drain_loop_flows();
      end
    end
    settle();
    bench::check_delivery();
    check_statistics();
  endtask

  // Resets at 12 consecutive core cycles after a flow-table read is taken
  // on the bus, which crosses to core_clk and back. In the first pass a
  // table read, a commit, its read-back, a statistics read and an ID read
  // are presented in the first cycle after each reset. In the second the
  // commit comes after INIT_DONE, with no access waiting across the release.
  task automatic register_sweep();
    bench::use_flows('{73}, no_flows);
    bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
    for (int late = 0; late < 2; late++) begin
      for (int offset = 0; offset < 12; offset++) begin
        ahb_op_t     ops[$];
        ahb_op_t     first[$];
        int unsigned ticket;
        logic [47:0] mac;
        logic [63:0] entry;
        first.push_back(bench::ahb_op(0, REG_TXFLOW + 13'(8 * 73)));
        first.push_back(bench::ahb_op(0, REG_TXFLOW + 13'(8 * 73) + 4));
        void'(bench::ahb_submit(first));
        wait (ahb_in_data);
        wait_core(offset);
        #($urandom_range(999) * core_period / 1000.0);
        rst_n    = 0;
        in_reset = 1;
        bench::ahb_reset_master();
        bench::clear_bench_state();
        mac = {16'h02AB, 32'($urandom)};
        if (late == 0)
          ops.push_back(bench::ahb_op(0, REG_TXFLOW + 13'(8 * 73)));
        ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * 73), mac[31:0]));
        ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * 73) + 4, {16'd0, mac[47:32]}));
        ops.push_back(bench::ahb_op(0, REG_TXFLOW + 13'(8 * 73)));
        ops.push_back(bench::ahb_op(0, REG_TXFLOW + 13'(8 * 73) + 4));
        ops.push_back(bench::ahb_op(0, REG_STAT + 4 * STAT_RX_WORDS));
        ops.push_back(bench::ahb_op(0, REG_ID));
        if (late == 0)
          ticket = bench::ahb_submit(ops);
        #(MIN_RESET_FAB * 2 * core_period);
        rst_n    = 1;
        in_reset = 0;
        reset_release_time = $time;
        if (late != 0) begin
          wait_init_done();
          ticket = bench::ahb_submit(ops);
        end
        wait (ahb_completed >= ticket);
        bench::ahb_collect(ops);
        foreach (ops[i])
          if (ops[i].error)
            bench::fail($sformatf("AHB: ERROR response at %03x after a reset %0d core cycles into a table read", ops[i].address, offset));
        if (late == 0) begin
          if (ops[0].rdata != 0)
            bench::fail($sformatf("TXFLOW 73 reads %08x after reset, expected the cleared entry", ops[0].rdata));
          ops.pop_front();
        end
        entry = {ops[3].rdata, ops[2].rdata};
        if (entry[47:0] != mac)
          bench::fail($sformatf("TXFLOW 73 reads MAC %012x after a commit of %012x, reset %0d core cycles into a table read",
                         entry[47:0], mac, offset));
        if (entry[63:48] != 0)
          bench::fail($sformatf("TXFLOW 73 next sequence %0d after reset", entry[63:48]));
        if (ops[4].rdata != 0)
          bench::fail($sformatf("STAT %0d reads %0d after reset", STAT_RX_WORDS, ops[4].rdata));
        bench::check_read(ops[5]);
      end
    end
    bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
  endtask

  // The reset tests of the block specification, section 3, that follow the
  // minimum-length and rio_clk crossing resets of test_reset
  task automatic reset_domains();
    domain_alone(DOMAIN_ETH_RX, 0);
    domain_alone(DOMAIN_ETH_TX, 0);
    domain_alone(DOMAIN_RIO, 0);
    crossing_sweeps();
    register_sweep();
  endtask

  // The crossing and register sweeps of test=reset on their own
  task automatic test_sweeps();
    wait_core(10);
    crossing_sweeps();
    register_sweep();
    idle_flow_check = 1;
  endtask

  // One domain's clock stopped from the random start state, through a
  // minimum-length reset and beyond (+domain=eth_rx, eth_tx, rio or none)
  task automatic test_alone();
    string name;
    int    domain;
    if (!$value$plusargs("domain=%s", name))
      name = "none";
    case (name)
      "eth_rx": domain = DOMAIN_ETH_RX;
      "eth_tx": domain = DOMAIN_ETH_TX;
      "rio":    domain = DOMAIN_RIO;
      "none":   domain = DOMAIN_NONE;
      default:  bench::fail($sformatf("unknown domain %s", name));
    endcase
    // The port clock gives three edges from the random start and then
    // stops, so that its domain's synchronizer has released and the fall of
    // rst_n is an event for the domain's registers. A register whose reset
    // is low from time zero gets no reset in an event-driven simulation
    // until its clock runs, unlike the cell's level-sensitive reset pin.
    if (domain != DOMAIN_NONE) begin
      repeat (3)
        wait_port_edge(domain);
      stop_clock(domain, 1);
    end
    wait_core(10);
    if (domain == DOMAIN_NONE) begin
      bench::use_flows('{73, 74}, no_flows);
      pulse_reset(MIN_RESET_FAB);
      wait_init_done();
      configure(ACK_NORMAL, TIMER_LIGHT);
      bench::set_stalls(10, 85);
      random_traffic(8, 0);
    end else begin
      domain_alone(domain, 1);
    end
    idle_flow_check = 1;
  endtask

  // Reset of the receiving end (O-2). Part A: the far end sends to the
  // block, which delivers four packets whose ACKs are lost and is reset while
  // the far sender still tracks them and has lost the fifth. The far sender's
  // SKIP and replay after the reset must not deliver anything again: the
  // block drops both and asks for a RESYNC, the far sender gives its frames
  // up and opens a SYNC with its next sequence, and the flow resumes.
  // Part B: the block sends to the far end, which delivers four packets,
  // loses their ACKs and resets its receiver. The block's replay gets a
  // RESYNC, every tracked frame is given up (GIVE_UPS 4), its next packet
  // goes behind a SYNC with its next sequence, and nothing is delivered twice.
  task automatic test_resync();
    int          p;
    int          q;
    int          r;
    int          skips;
    int          tracked;
    logic [15:0] first;
    logic [15:0] next;
    logic [31:0] stat;
    logic [31:0] timeouts;
    logic [31:0] give_ups;
    logic [63:0] entry;
    bench::use_flows(no_flows, '{84, 85, 86});
    p = 84;
    q = 85;
    r = 86;
    loss_allowed    = 1;
    give_up_allowed = 1;
    bring_up(8, ACK_NORMAL, TIMER_LIGHT);
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short          = 1;
    peer_auto_ack      = 1;
    peer_auto_reply    = 1;
    peer_resend_on_nak = 0;
    peer_pad           = 1;

    // Part A: four packets delivered, their ACKs lost, the fifth lost
    first = 16'h9000;
    peer_tx[p].start_sync(first);
    bench::peer_send_control(KIND_SYNC, 8'(p), first);
    settle();
    peer_drop_acks = 1;
    for (int i = 0; i < 4; i++)
      bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    void'(bench::peer_take(8'(p), bench::random_length()));
    settle();
    if (rio_expect[p].size() != 1)
      bench::fail($sformatf("resync: %0d packets of flow %0d undelivered before the reset, expected 1", rio_expect[p].size(), p));

    // Reset of the block alone; the far sender still tracks 0x9000 to 0x9004
    keep_far_end = 1;
    bring_up(8, ACK_NORMAL, TIMER_LIGHT);
    keep_far_end = 0;
    peer_drop_acks = 0;

    // SKIP with the oldest tracked sequence, the replay of a delivered
    // packet, and a second SKIP copy: nothing is delivered or answered
    bench::peer_send_control(KIND_SKIP, 8'(p), first);
    bench::peer_send_data(8'(p), first);
    bench::peer_send_control(KIND_SKIP, 8'(p), first);
    settle();
    if (resync_frames[p] < 1 || resync_frames[p] > 3)
      bench::fail($sformatf("resync: %0d RESYNC frames for two SKIP copies and one DATA, expected 1 to 3", resync_frames[p]));
    if (peer_tx[p].resyncs_taken != 1 || peer_tx[p].give_ups != 5)
      bench::fail($sformatf("resync: far sender took %0d RESYNC and gave up %0d frames, expected 1 and 5",
                     peer_tx[p].resyncs_taken, peer_tx[p].give_ups));
    rxflow_read(p, entry);
    if (entry[17] != 0 || entry[16] != 1)
      bench::fail($sformatf("resync: RXFLOW %0d reads SYNCED %0d and bit 16 %0d before the SYNC, expected 0 and 1", p, entry[17], entry[16]));

    // The far sender's next packet opens a SYNC with its next sequence
    next = peer_tx[p].next_sequence;
    peer_tx[p].start_sync(next);
    bench::peer_send_control(KIND_SYNC, 8'(p), next);
    settle();
    for (int i = 0; i < 3; i++)
      bench::peer_send_data(8'(p), bench::peer_take(8'(p), bench::random_length()));
    settle();
    if (rio_expect[p].size() != 0 || rio_lost[p] != 1)
      bench::fail($sformatf("resync: flow %0d lost %0d packets with %0d undelivered after the SYNC, expected 1 and 0",
                     p, rio_lost[p], rio_expect[p].size()));
    // given up at the RESYNC less lost: the packets delivered whose ACK was lost
    if (peer_tx[p].give_ups - rio_lost[p] != 4)
      bench::fail($sformatf("resync: %0d given up and %0d lost, expected 4 delivered with their ACK lost",
                     peer_tx[p].give_ups, rio_lost[p]));
    rxflow_read(p, entry);
    if (entry[17] != 1 || entry[15:0] != next + 16'd3)
      bench::fail($sformatf("resync: RXFLOW %0d reads SYNCED %0d expected %0d, expected 1 and %0d", p, entry[17], entry[15:0], next + 16'd3));
    bench::check_delivery();
    check_statistics();

    // Part B: the block sends four packets, the far end delivers them and
    // loses their ACKs, then resets its receiver
    for (int i = 0; i < 3; i++)
      bench::send_packet(q, bench::random_length());
    settle();
    peer_auto_ack = 0;
    tracked = 4;
    for (int i = 0; i < tracked; i++)
      bench::send_packet(q, bench::random_length());
    // A packet popped from the queue is still crossing rio_rx until its last
    // word, so the wait also covers the packet in transfer
    while (tx_model[q].outstanding() || peer_expect[q].size() != 0 || rio_rx_queue.size() != 0 || rio_rx_busy)
      wait_core(8);
    // The last frame can leave eth_tx in the cycle that ends the wait, so
    // the far end's receiver resets only once it has taken that frame. Any
    // frame it still misses is one that the block gives up at the RESYNC
    // (specification 7.9), so the end-of-run count allows the tracked ones.
    wait_core(64);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != 0)
      bench::fail($sformatf("resync: GIVE_UPS is %0d before the far end's reset", stat));
    peer_rx[q].clear();
    far_reset_losses[q] = tracked;
    peer_auto_ack = 1;

    // A timeout replays the oldest frame, the far end answers with a RESYNC
    while (peer_rx[q].resync_requests == 0)
      wait_core(8);
    wait_core(200);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != tracked)
      bench::fail($sformatf("resync: GIVE_UPS is %0d after the RESYNC, %0d frames were tracked", stat, tracked));
    reg_read(REG_STAT + 4 * STAT_TIMEOUTS, timeouts);

    // The next packet opens a SYNC with the next sequence and the flow resumes
    next = tx_model[q].next_sequence;
    for (int i = 0; i < 3; i++)
      bench::send_packet(q, bench::random_length());
    settle();
    if (!tx_model[q].resync_done || tx_model[q].resync_floor != next)
      bench::fail($sformatf("resync: no SYNC with the next sequence %0d after the RESYNC", next));
    if (peer_expect[q].size() != 0)
      bench::fail($sformatf("resync: flow %0d did not resume, %0d packets undelivered", q, peer_expect[q].size()));
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != tracked)
      bench::fail($sformatf("resync: GIVE_UPS is %0d at the end, %0d frames were tracked at the RESYNC", stat, tracked));
    reg_read(REG_STAT + 4 * STAT_TIMEOUTS, stat);
    if (stat != timeouts)
      bench::fail($sformatf("resync: TIMEOUTS moved from %0d to %0d after the give-up", timeouts, stat));

    // Part C (review finding R3-1): flow r gives up a frame lost on the link
    // and opens a SKIP, is disabled, and the far end resets. The far end's
    // RESYNC must remove the SKIP entry of the disabled flow.
    bench::send_packet(r, bench::random_length());
    settle();
    reg_write(REG_TIMER_CONFIG, {4'd1, 4'd1, 8'd100, 16'd8});
    peer_deaf[r] = 1;
    bench::send_packet(r, bench::random_length());
    while (tx_model[r].skips == 0)
      wait_core(8);
    set_tx_flow_enable(r, 0);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups);
    peer_rx[r].clear();
    far_reset_losses[r] = 1;
    peer_deaf[r] = 0;
    while (peer_rx[r].resync_requests == 0)
      wait_core(8);
    wait_core(200);
    skips = tx_model[r].skips;
    wait_core(4 * 16 * 8 + 400);
    if (tx_model[r].skips != skips)
      bench::fail($sformatf("resync: %0d more SKIP frames of the disabled flow %0d after the far end's RESYNC",
                     tx_model[r].skips - skips, r));
    // a RESYNC that finds no descriptor counts nothing (review finding R3-6)
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != give_ups)
      bench::fail($sformatf("resync: GIVE_UPS moved from %0d to %0d at a RESYNC of the disabled flow", give_ups, stat));
    idle_flow_check = 1;
  endtask

  // Packets on the given flows only, while another flow is worked by hand
  task automatic flow_traffic(int flows[$], int packets, int spacing_cycles);
    traffic_running++;
    for (int i = 0; i < packets && !traffic_stop; i++) begin
      bench::send_packet(flows[$urandom_range(flows.size() - 1)], bench::random_length());
      wait_core($urandom_range(spacing_cycles));
      while (rio_rx_queue.size() > 8 && !traffic_stop)
        wait_core(8);
    end
    traffic_running--;
  endtask

  // A flow disabled and enabled again with frames in flight (O-1) while
  // two other flows keep sending: the frames in flight are given up at the
  // disable, with no SKIP, the new SYNC carries the next sequence, nothing
  // is delivered twice, and the flow resumes.
  task automatic test_reenable();
    int          a;
    int          others[$];
    int          in_flight;
    logic [15:0] first_lost;
    logic [31:0] stat;
    bench::use_flows('{80, 81, 82}, no_flows);
    a      = 80;
    others = '{81, 82};
    loss_allowed    = 1;
    give_up_allowed = 1;
    bring_up(8, ACK_NORMAL, TIMER_NORMAL);
    bench::set_stalls(10, 85);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 1;
    for (int i = 0; i < 3; i++)
      bench::send_packet(a, bench::random_length());
    settle();

    // One frame of flow a lost on every copy, four more held behind it in
    // reorder slots. The disable comes long before the try limit.
    fork
      flow_traffic(others, 40, 120);
    join_none
    in_flight  = 5;
    first_lost = tx_model[a].next_sequence;
    bench::add_rule(KIND_DATA, 8'(a), first_lost, -1);
    for (int i = 0; i < in_flight; i++)
      bench::send_packet(a, bench::random_length());
    while (tx_model[a].next_sequence != first_lost + 16'(in_flight) || tx_model[a].outstanding())
      wait_core(8);
    wait_core(600);
    reg_read(REG_STAT + 4 * STAT_TIMEOUTS, stat);
    if (stat != 0)
      bench::fail($sformatf("reenable: %0d timeouts before the disable", stat));

    // The frames in flight are given up within one scan of the descriptors
    set_tx_flow_enable(a, 0);
    wait_core(40);
    set_tx_flow_enable(a, 1);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != in_flight)
      bench::fail($sformatf("reenable: GIVE_UPS is %0d after the disable, %0d frames were in flight", stat, in_flight));
    for (int i = 0; i < 6; i++)
      bench::send_packet(a, bench::random_length());
    wait_traffic();
    settle();

    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != in_flight)
      bench::fail($sformatf("reenable: GIVE_UPS is %0d at the end, %0d frames were in flight at the disable", stat, in_flight));
    if (rx_model[a].skipped != in_flight || rio_lost[a] != in_flight)
      bench::fail($sformatf("reenable: flow %0d lost %0d packets and its receiver skipped %0d, %0d were in flight",
                     a, rio_lost[a], rx_model[a].skipped, in_flight));
    if (rio_expect[a].size() != 0)
      bench::fail($sformatf("reenable: flow %0d did not resume, %0d packets undelivered", a, rio_expect[a].size()));
    if (tx_model[a].skips != 0)
      bench::fail($sformatf("reenable: %0d SKIP frames for frames given up by the disable", tx_model[a].skips));
    channel_rules.delete();
    idle_flow_check = 1;
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    trace = $test$plusargs("trace");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.333;

    // The reset run starts from the random state with rst_n high
    rst_n      = (test_name == "reset" || test_name == "alone");
    in_reset   = 1;
    armed      = 0;
    rio_rx_busy      = 0;
    eth_rx_busy      = 0;
    eth_rx_idle      = 0;
    eth_rx_beat      = 0;
    rio_rx_beat      = 0;
    eth_tx_in_frame  = 0;
    eth_tx_pending   = 0;
    rio_tx_in_packet = 0;
    rio_tx_pending   = 0;
    ahb_monitor_busy = 0;
    last_activity    = 0;
    last_delivery    = 0;
    traffic_stop     = 0;
    traffic_running  = 0;
    expect_irq       = 0;
    loss_allowed     = 0;
    window_tx_words  = 0;
    window_rx_words  = 0;
    test_mode  = 0;
    scan_en    = 0;
    scan_in    = 0;
    ahb_hsel   = 0;
    ahb_haddr  = 0;
    ahb_htrans = 0;
    ahb_hwrite = 0;
    ahb_hsize  = 3'd2;
    ahb_hwdata = 0;
    rio_rx_tvalid = 0;
    rio_rx_tdata  = 0;
    rio_rx_tkeep  = 0;
    rio_rx_tlast  = 0;
    rio_rx_tdest  = 0;
    eth_rx_tvalid = 0;
    eth_rx_tdata  = 0;
    eth_rx_tkeep  = 0;
    eth_rx_tlast  = 0;
    eth_rx_tuser  = 0;
    eth_tx_tready = 0;
    rio_tx_tready = 0;
    core_cycles   = 0;
    fab_cycles    = 0;
    reset_release_time = 0;
    rio_tx_hold   = 0;
    outage        = 0;
    rewrite_mac   = 0;
    window_open   = 0;
    eth_rx_words  = 0;
    eth_tx_words  = 0;
    rio_rx_words  = 0;
    rio_tx_packets = 0;
    serial_counter = 1;
    give_up_allowed  = 0;
    skips_without_give_up = 0;
    peer_auto_ack   = 1;
    peer_auto_reply = 1;
    peer_resend_on_nak = 1;
    peer_pad        = 1;
    peer_drop_acks  = 0;
    keep_far_end    = 0;
    rio_tx_first_time = 0;
    rio_tx_start_time = 0;
    eth_rx_first_time = 0;
    release_wait_frames = 0;
    release_wait_worst  = 0;
    release_wait_frame  = "none";
    rio_rx_first_time = 0;
    bench::set_stalls(0, 100);
    bench::set_channel(0, 0, 0, 0, 0);
    pad_short = 0;
    for (int f = 0; f < 256; f++) begin
      rx_model[f] = new();
      tx_model[f] = new();
      peer_rx[f]  = new();
      peer_tx[f]  = new();
      ever_enabled[f] = 0;
      is_loop[f]      = 0;
      is_peer[f]      = 0;
    end
    bench::clear_bench_state();

    // Delivery records are made before the seed is set. An object made later
    // takes a seed from its process's generator, which changes the stimulus
    // in a simulator that keeps random stability per process.
    foreach (record_pool[i])
      record_pool[i] = new();
    record_next = 0;
    void'($urandom(seed));
    port_period = (test_name == "saturate") ? 4.0 : 12.8;
    eth_rx_period = port_period;
    eth_tx_period = port_period * 1.0008;
    rio_period    = port_period * 0.9993;
    clocks_go     = 1;
    watchdog_ns = (test_name == "reset") ? 64'd1_500_000 : 64'd900_000;
    $display("jota_erb_tb: test %s seed %0d core period %0.3f ns port period %0.2f ns", test_name, seed, core_period, port_period);

    case (test_name)
      "workload":   test_workload(0);
      "stress":     test_workload(1);
      "saturate":   test_saturate();
      "frames":     test_frames();
      "registers":  test_registers();
      "reorder":    test_reorder();
      "outage": begin
        // the sign-off bench allows twelve runs, so the outage run also
        // carries the re-enable test, from its own reset
        test_outage();
        final_checks(idle_flow_check);
        test_reenable();
      end
      "flowwrites": test_flowwrites();
      "peer": begin
        // the sign-off bench allows twelve runs, so the peer run also
        // carries the RESYNC test, from its own reset
        test_peer();
        final_checks(idle_flow_check);
        test_resync();
      end
      "resync":     test_resync();
      "reset":      test_reset();
      "slots":      test_slots();
      "reenable":   test_reenable();
      "alone":      test_alone();
      "sweeps":     test_sweeps();
      default:      bench::fail($sformatf("unknown test %s", test_name));
    endcase
    final_checks(idle_flow_check);
    $display("FIGURE release_wait_frames %0d", release_wait_frames);
    $display("FIGURE release_wait_ns %0.1f", release_wait_worst);
    $display("FIGURE release_wait_cycles %0.1f", release_wait_worst / core_period);
    $display("jota_erb_tb: worst release wait: %s", release_wait_frame);
    $display("jota_erb_tb: %0d core cycles, %0d eth_tx words, %0d eth_rx words, %0d rio_rx words, %0d rio_tx packets",
             core_cycles, eth_tx_words, eth_rx_words, rio_rx_words, rio_tx_packets);
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns * 1.0);
    bench::fail("watchdog: the run did not finish");
  end

endmodule
