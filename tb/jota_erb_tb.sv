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
  logic [IRQ_BITS-1:0] reg_irq_enable;
  logic [31:0]     reg_stage_lo;
  logic [31:0]     reg_stage_hi;
  logic [255:0]    tx_flow_enable;
  logic [47:0]     tx_mac [256];
  bit              tx_mac_allowed [256][logic [47:0]];
  bit              rx_enable [256];
  logic [14:0]     rx_reserved [256];

  // Expected and observed counts since the last clear
  longint          expect_stat [STAT_COUNT];
  logic [IRQ_BITS-1:0] expect_irq;
  // GIVE_UPS when software last cleared IRQ_STATUS bit 0
  logic [31:0]     give_ups_at_clear;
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
  // Looped flow that may send a RESYNC of its own (-1: none), and flow
  // whose ACKs are held to the packets delivered on rio_tx (-1: none)
  int          loop_resync_flow   = -1;
  int          unsynced_ack_flow  = -1;
  int          skip_copies_lost;
  int unsigned skip_lost_since;

  bit peer_auto_ack;
  bit peer_auto_reply;
  bit peer_resend_on_nak;
  bit peer_drop_acks;
  bit keep_far_end;
  int resync_frames [256];
  // ACK and NAK frames the block sent per flow, and the last one's sequence
  int          ack_frames [256];
  logic [15:0] ack_last   [256];
  int          nak_frames [256];
  logic [15:0] nak_last   [256];
  // Control frames sent on eth_tx and frame ends on eth_rx, kept while
  // control_watch is set (acknowledgment scheduler checks)
  typedef struct {
    logic [3:0]  kind;
    logic [7:0]  flow;
    logic [15:0] sequence_number;
    int unsigned cycle;
  } control_sent_t;
  bit             control_watch;
  control_sent_t  control_sent[$];
  typedef control_sent_t ack_list_t[$];
  int unsigned    rx_end_cycles[$];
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
  int unsigned eth_rx_frames_ended;
  int unsigned eth_rx_end_fab;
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
    int unsigned cycle;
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
      give_ups_at_clear = 0;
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
          // DATA for the slot path with every slot held is dropped
          slot_pressure = 0;
          foreach (loop_flows[i])
            slot_pressure += rx_model[loop_flows[i]].slots();
          foreach (peer_flows[i])
            slot_pressure += rx_model[peer_flows[i]].slots();
          if (slot_pressure >= N_TRACK && rx_model[flow].synchronized && is_ahead(rx_model[flow].expected, h.sequence_number)
              && !rx_model[flow].held.exists(int'(h.sequence_number))) begin
            rx_model[flow].slot_drop();
            bench::bump(STAT_SLOT_DROPS);
            expect_irq[IRQ_SLOT_DROP] = 1;
            return;
          end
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
        // A RESYNC acts only on a synchronized flow, and sets IRQ_STATUS
        // bit 6 when it does; the bench's runs send none in the quiet time.
        KIND_RESYNC: begin
          if (tx_model[flow].resync(tx_flow_enable[flow])) begin
            expect_irq[IRQ_RESYNC] = 1;
            if (trace)
              $display("%0d: RESYNC flow %0d acted on", core_cycles, flow);
          end
        end
        KIND_REPLY: tx_model[flow].reply(h.sequence_number);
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

      if (control_watch && h.kind != KIND_DATA)
        control_sent.push_back('{h.kind, h.flow, h.sequence_number, core_cycles});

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
          if (flow == unsynced_ack_flow)
            bench::ack_delivered_check(flow, h.sequence_number, what);
          if (!rx_model[flow].ack_valid(h.sequence_number))
            bench::fail($sformatf("%s: acknowledges a frame not received in order (expected %0d)", what, rx_model[flow].expected));
          bench::bump(STAT_TX_ACKS);
          ack_frames[flow]++;
          ack_last[flow] = h.sequence_number;
        end
        KIND_NAK: begin
          if (!rx_model[flow].nak_valid(h.sequence_number))
            bench::fail($sformatf("%s: not the head of an open gap, or a second NAK for one gap", what));
          bench::bump(STAT_TX_NAKS);
          nak_frames[flow]++;
          nak_last[flow] = h.sequence_number;
        end
        KIND_REPLY: begin
          if (!rx_model[flow].reply_valid(h.sequence_number))
            bench::fail($sformatf("%s: answers no SYNC or SKIP received", what));
        end
        KIND_RESYNC: begin
          if (is_loop[flow] && flow != loop_resync_flow)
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

    // A looped flow's ACK retires its own descriptors, so it may cover no
    // packet that the flow accepted and rio_tx has not delivered (protocol
    // model, section 1)
    static function void ack_delivered_check(int flow, logic [15:0] sequence_number, string what);
      foreach (tx_model[flow].sent[s])
        if (distance(16'(s), sequence_number) < 32768)
          foreach (rio_expect[flow][i])
            if (rio_expect[flow][i] == tx_model[flow].sent[s])
              bench::fail($sformatf("%s: retires DATA %0d, which never reached rio_tx", what, s));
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
      op.cycle   = 0;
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
        REG_IRQ_ENABLE:   begin value = {25'd0, reg_irq_enable};   mask = 32'h7F;        end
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
        REG_IRQ_ENABLE:   reg_irq_enable   = data[IRQ_BITS-1:0];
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
      // Version 2's check where the model holds no drop; version 3 adds the
      // drops that the model predicts with every slot held
      if (expect_stat[STAT_SLOT_DROPS] == 0 && stat[STAT_SLOT_DROPS] != 0)
        bench::fail($sformatf("STAT 13 SLOT_DROPS is %0d with at most 15 frames held", stat[STAT_SLOT_DROPS]));
      else if (longint'(stat[STAT_SLOT_DROPS]) != expect_stat[STAT_SLOT_DROPS])
        bench::fail($sformatf("STAT 13 SLOT_DROPS is %0d, expected %0d (a drop only with all %0d slots held)",
                       stat[STAT_SLOT_DROPS], expect_stat[STAT_SLOT_DROPS], N_TRACK));
      if (!give_up_allowed && stat[STAT_GIVE_UPS] != 0)
        bench::fail($sformatf("STAT 14 GIVE_UPS is %0d in a run whose losses are repaired within the try limit", stat[STAT_GIVE_UPS]));
      if (longint'(stat[STAT_GIVE_UPS]) < expect_stat[STAT_SYNC_SKIPPED] && !skips_without_give_up)
        bench::fail($sformatf("STAT 14 GIVE_UPS is %0d, fewer than the %0d frames skipped", stat[STAT_GIVE_UPS], expect_stat[STAT_SYNC_SKIPPED]));
      if (stat[STAT_RETRANSMITS] > stat[STAT_TIMEOUTS] + stat[STAT_RX_NAKS])
        bench::fail($sformatf("STAT 2 RETRANSMITS %0d exceeds TIMEOUTS %0d plus RX_NAKS %0d",
                       stat[STAT_RETRANSMITS], stat[STAT_TIMEOUTS], stat[STAT_RX_NAKS]));
      if (stat[STAT_GIVE_UPS] != give_ups_at_clear)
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
      if (status[IRQ_BITS-1:0] != expect_irq)
        fail($sformatf("IRQ_STATUS is %07b, expected %07b", status[IRQ_BITS-1:0], expect_irq));
      if (irq !== |(status[IRQ_BITS-1:0] & reg_irq_enable))
        fail($sformatf("irq is %b with IRQ_STATUS %07b and IRQ_ENABLE %07b", irq, status[IRQ_BITS-1:0], reg_irq_enable));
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
      ops.push_back(ahb_op(1, REG_IRQ_ENABLE, 32'h7F));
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
        ahb_current.cycle = fab_cycles;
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

  // irq at each fab_clk edge, before the edge, by edge number
  localparam int IRQ_TRACE = 128;
  bit irq_trace [IRQ_TRACE];
  int fab_reset_edges;
  always @(posedge fab_clk) begin
    irq_trace[fab_cycles % IRQ_TRACE] = irq;
    // irq is low while the fab_clk domain is in reset; the first edge of
    // a reset lets a register that started from a random state take it
    if (!armed || rst_n) begin
      fab_reset_edges = 0;
    end else begin
      if (fab_reset_edges > 0 && irq !== 1'b0)
        bench::fail("irq is not low while the fab_clk domain is in reset");
      fab_reset_edges++;
    end
  end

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
        if (eth_rx_tlast) begin
          eth_rx_busy = 0;
          eth_rx_frames_ended++;
          eth_rx_end_fab = fab_cycles;
          if (control_watch)
            rx_end_cycles.push_back(core_cycles);
        end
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

  // A RESYNC owed is due at once and stays owed until the sender takes it
  // (block specification, section 7.9.4): an ACK request of the flow that
  // merges into its acknowledgment queue entry leaves it owed. A flow's ACK
  // is due after THRESHOLD in-order frames since its last ACK (section
  // 7.6), so sending the RESYNC leaves the count of the ACK still owed. Flow f takes queue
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

  // --------------------------------------------------------------------------
  // IRQ_STATUS bit 6, RESYNC (specification version 2)
  // --------------------------------------------------------------------------

  // A write of 1s to IRQ_STATUS and a read in the next address phase, which
  // returns the status that the write leaves (read-after-write bypass). No
  // event may be due meanwhile.
  task automatic irq_clear_read(logic [IRQ_BITS-1:0] clear);
    ahb_op_t ops[$];
    ops.push_back(bench::ahb_op(1, REG_IRQ_STATUS, 32'(clear)));
    ops.push_back(bench::ahb_op(0, REG_IRQ_STATUS));
    ahb_run(ops);
    if (ops[0].error || ops[1].error)
      bench::fail("AHB: ERROR response to IRQ_STATUS");
    expect_irq = expect_irq & ~clear;
    if (ops[1].rdata[IRQ_BITS-1:0] != expect_irq)
      bench::fail($sformatf("IRQ_STATUS reads %07b right after a write of %07b, expected %07b (read-after-write bypass)",
                     ops[1].rdata[IRQ_BITS-1:0], clear, expect_irq));
    if (clear[IRQ_GIVE_UP])
      reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups_at_clear);
  endtask

  // Waits until a flow's SYNC has its REPLY and every packet taken is sent
  task automatic wait_synchronized(int flow);
    for (int i = 0; i < 3000 && (!tx_model[flow].synchronized || tx_model[flow].outstanding()); i++)
      @(posedge core_clk);
    if (!tx_model[flow].synchronized || tx_model[flow].outstanding())
      bench::fail($sformatf("flow %0d: not synchronized with its packets sent 3,000 core cycles after its SYNC", flow));
  endtask

  // A RESYNC of a synchronized flow with no SYNC open and nothing tracked:
  // one frame, and bit 6 is predicted by the model. A looped flow's ACK
  // leaves up to HOLDOFF ticks after its frame.
  task automatic resync_idle_flow(int flow);
    int unsigned ended;
    int          holdoff;
    holdoff = int'(reg_ack_config[31:16]) * (reg_timer_config[15:0] == 0 ? 1 : int'(reg_timer_config[15:0]));
    wait_synchronized(flow);
    wait_quiet(holdoff + 40);
    ended = eth_rx_frames_ended;
    bench::peer_send_control(KIND_RESYNC, 8'(flow), 16'd0);
    wait (eth_rx_frames_ended != ended);
    if (!expect_irq[IRQ_RESYNC])
      bench::fail($sformatf("bench: the model does not take the RESYNC of synchronized flow %0d", flow));
  endtask

  // The same-cycle rule of IRQ_STATUS (interface, section 7): a write of 1
  // and a new event of the bit in the same cycle leave it set, and a write
  // of 1 with no event in its cycle clears it. The ports do not show the
  // cycle of the event, so each trial takes a RESYNC of an idle synchronized
  // flow and writes bit 6 a chosen number of fab_clk cycles after the
  // RESYNC's last word. With IRQ_ENABLE holding bit 6 alone, irq shows bit
  // 6 one fab_clk cycle late, so the irq sampled two edges after the write's
  // address phase tells whether the bit was set in the write's data phase,
  // when the clear acts. The read after the write returns the status that
  // the write leaves. The trials move the write onto the cycle of the event
  // found in the trial before, until the write has met the event before,
  // in and after its data phase.
  task automatic resync_clear_sweep(int flow);
    int          delay;
    int          latency;
    int          event_offset;
    int          trials;
    bit          seen_before;
    bit          seen_same;
    bit          seen_after;
    logic [31:0] give_ups;
    logic [31:0] stat;
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups);
    reg_write(REG_IRQ_ENABLE, 32'h40);
    irq_clear_read(7'h7F);
    bench::set_stalls(0, 100);
    delay        = 0;
    latency      = 1;
    event_offset = -1;
    seen_before  = 0;
    seen_same    = 0;
    seen_after   = 0;
    for (trials = 0; trials < 12 && !(seen_before && seen_same && seen_after); trials++) begin
      ahb_op_t     ops[$];
      int unsigned reference;
      int unsigned write_cycle;
      bit          was_set;
      bit          bypass;
      logic [31:0] status;
      int          rise;
      int          span;

      // The flow's next packet opens a SYNC; its REPLY synchronizes the flow
      bench::send_packet(flow, 4);
      resync_idle_flow(flow);
      reference = eth_rx_end_fab;
      repeat (delay) @(posedge fab_clk);
      ops.push_back(bench::ahb_op(1, REG_IRQ_STATUS, 32'h40));
      ops.push_back(bench::ahb_op(0, REG_IRQ_STATUS));
      ahb_run(ops);
      wait_core(60);
      reg_read(REG_IRQ_STATUS, status);
      write_cycle = ops[0].cycle;
      was_set = irq_trace[(write_cycle + 2) % IRQ_TRACE];
      bypass = ops[1].rdata[IRQ_RESYNC];

      // Edge at which the bit was set, from the first rise of irq
      span = int'(fab_cycles - reference);
      if (span >= IRQ_TRACE)
        bench::fail($sformatf("bench: IRQ_STATUS sweep spans %0d fab_clk cycles, over the irq trace", span));
      rise = -1;
      for (int n = 1; n < span && rise < 0; n++)
        if (irq_trace[(reference + n) % IRQ_TRACE])
          rise = n - 2;
      if (trace)
        $display("%0d: IRQ_STATUS sweep flow %0d: write at +%0d, set at +%0d, bit 6 %0d in the clear's cycle, %0d read after, %0d at the end",
                 core_cycles, flow, write_cycle - reference, rise, was_set, bypass, status[IRQ_RESYNC]);

      if (was_set) begin
        // set before the clear: the clear takes it, and nothing sets it again
        if (bypass || status[IRQ_RESYNC])
          bench::fail($sformatf("IRQ_STATUS bit 6 reads %0d right after a write of 1 and %0d later, set before the write and with no RESYNC event in its cycle: the clear did not act",
                         bypass, status[IRQ_RESYNC]));
        seen_before = 1;
        expect_irq[IRQ_RESYNC] = 0;
      end else begin
        // not yet set when the clear acts: the event still sets it
        if (!status[IRQ_RESYNC])
          bench::fail($sformatf("IRQ_STATUS bit 6 is 0 after a RESYNC of synchronized flow %0d with no SYNC open, and was 0 in the cycle in which a write of 1 acted (%0d fab_clk cycles after the RESYNC's last word): the event was lost",
                         flow, write_cycle - reference + 1));
        if (bypass) begin
          // the event came in the clear's own cycle and won
          if (!irq_trace[(write_cycle + 3) % IRQ_TRACE])
            bench::fail("irq low in the cycle after IRQ_STATUS bit 6 was set with its enable");
          seen_same = 1;
        end else begin
          seen_after = 1;
        end
        expect_irq[IRQ_RESYNC] = 1;
      end
      check_interrupts();
      irq_clear_read(7'h40);

      // Next write: onto the event's cycle, then after it, then well before
      latency = int'(write_cycle - reference) - delay;
      if (rise >= 0)
        event_offset = rise;
      if (event_offset < 0)
        bench::fail($sformatf("bench: IRQ_STATUS bit 6 never rose after the RESYNC of flow %0d", flow));
      if (!seen_same)
        delay = event_offset - 1 - latency;
      else if (!seen_before)
        delay = event_offset + 1 - latency;
      else
        delay = event_offset - 4 - latency;
      if (delay < 0)
        delay = 0;
    end
    if (!(seen_before && seen_same && seen_after))
      bench::fail($sformatf("IRQ_STATUS sweep: %0d trials met the RESYNC's event before the clear %0d, in its cycle %0d and after it %0d",
                     trials, seen_before, seen_same, seen_after));

    // None of these RESYNCs found a descriptor, and each set bit 6 alone
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != give_ups)
      bench::fail($sformatf("GIVE_UPS moved from %0d to %0d at RESYNCs that found no descriptor", give_ups, stat));
    reg_write(REG_IRQ_ENABLE, 32'h7F);
    check_interrupts();
    bench::set_stalls(10, 85);
    if (trace)
      $display("%0d: IRQ_STATUS sweep flow %0d: %0d trials", core_cycles, flow, trials);
  endtask

  // A RESYNC that arrives while the flow's SYNC is open is dropped: nothing
  // given up, IRQ_STATUS bit 6 stays clear, and the REPLY still opens the flow
  task automatic resync_sync_open(int flow);
    logic [15:0] next;
    logic [31:0] give_ups;
    logic [31:0] stat;
    bit          done;
    int unsigned ended;
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups);
    irq_clear_read(7'h7F);
    peer_auto_reply = 0;
    next = tx_model[flow].next_sequence;
    bench::send_packet(flow, 16);
    for (int i = 0; i < 2000 && !(tx_model[flow].sync_seen && tx_model[flow].sync_sequence == next); i++)
      @(posedge core_clk);
    if (!(tx_model[flow].sync_seen && tx_model[flow].sync_sequence == next))
      bench::fail($sformatf("flow %0d: no SYNC with sequence %0d after the RESYNC", flow, next));
    ended = eth_rx_frames_ended;
    bench::peer_send_control(KIND_RESYNC, 8'(flow), 16'd0);
    wait (eth_rx_frames_ended != ended);
    wait_core(100);
    check_interrupts();
    if (tx_model[flow].next_new != next)
      bench::fail($sformatf("flow %0d: DATA sent before the REPLY to its SYNC", flow));
    peer_auto_reply = 1;
    bench::peer_send_control(KIND_REPLY, 8'(flow), next);
    wait_new_sent(flow, next, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d not sent after the REPLY to its SYNC, with a RESYNC dropped while the SYNC was open", flow, next));
    wait_quiet(40);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat != give_ups)
      bench::fail($sformatf("GIVE_UPS moved from %0d to %0d at a RESYNC during the flow's SYNC", give_ups, stat));
    check_interrupts();
  endtask

  // ==========================================================================
  // Version 3 checks: the acknowledgment queue full, RESYNCs owed by many flows
  // ==========================================================================
  // The acknowledgment scheduler holds 16 entries, one per flow (block
  // specification, section 7.6; receive side, section 6). These checks fill
  // every entry from the ports. 17 far-end flows join the run for them; a
  // receive flow that no SYNC has reached since reset is unsynchronized.
  int ackq_flows[$];

  // Transmit entry with the far end's MAC, the destination of the control
  // frames; receive entry enabled and unsynchronized; transmit disabled.
  // First sequences spread over the space, one at the wrap.
  task automatic ackq_add_flows();
    ahb_op_t ops[$];
    ackq_flows = '{33, 65, 97, 129, 161, 193, 225, 34, 66, 98, 130, 162, 194, 226, 35, 67, 99};
    foreach (ackq_flows[i]) begin
      int p;
      p = ackq_flows[i];
      is_peer[p] = 1;
      peer_flows.push_back(p);
      peer_tx[p].next_sequence = (i == 5) ? 16'hFFFF : 16'(3001 * i + 17);
      ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * p), PEER_MAC[31:0]));
      ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * p) + 4, {16'd0, PEER_MAC[47:32]}));
      ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * p), 0));
      ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * p) + 4, 32'h0001_0000));
    end
    ahb_run(ops);
    bench::entry_write_done(ops);
    foreach (ackq_flows[i]) begin
      bench::txflow_written(ackq_flows[i], PEER_MAC);
      bench::rxflow_written(ackq_flows[i], 1, 0);
    end
  endtask

  // eth_tx held, and REPLYs to SYNC copies of flow g fill the transmit
  // FIFO, the arbiter's output queue and next-frame slot. The copies are
  // spaced so that each REPLY is taken before the next request, until the
  // path is full; later REPLY requests of g then merge into one queue
  // entry, which stays in use until eth_tx runs again.
  task automatic ackq_hold_transmit(int g);
    eth_tx_ready_pct = 0;
    for (int i = 0; i < 14; i++) begin
      bench::peer_send_control(KIND_SYNC, 8'(g), peer_tx[g].next_sequence);
      wait_core(30);
    end
  endtask

  // Every frame the far end queued is on its way into eth_rx
  task automatic ackq_frames_out(string step);
    for (int i = 0; i < 3000 && eth_rx_queue.size() > 0; i++)
      @(posedge core_clk);
    if (eth_rx_queue.size() > 0)
      bench::fail($sformatf("ACK queue full, %s: %0d far-end frames not taken on eth_rx within 3,000 core cycles",
                     step, eth_rx_queue.size()));
    wait_core(150);
  endtask

  // Every packet the far end sent on the given flows is out on rio_tx
  task automatic ackq_delivered(int flows[$], string step);
    bit done;
    done = 0;
    for (int i = 0; i < 2000 && !done; i++) begin
      @(posedge core_clk);
      done = 1;
      foreach (flows[k])
        if (rio_expect[flows[k]].size() != 0)
          done = 0;
    end
    if (!done)
      bench::fail($sformatf("ACK queue full, %s: in-order frames not delivered on rio_tx within 2,000 core cycles", step));
  endtask

  // B. 17 flows ask for a RESYNC at once with eth_tx held. The REPLY of the
  // flow that fills the transmit path holds one entry and the first 15
  // RESYNC requests take the other 15. The 16th and 17th find every entry in
  // use and none that owes only an ACK, so both are dropped (receive side,
  // section 6), and the queue takes every request in its cycle: the two
  // in-order frames of g behind them are delivered while eth_tx is still
  // held. Once eth_tx runs, each of the first 15 flows sends exactly one
  // RESYNC (a flow owes at most one, block specification, section 7.9.4),
  // the last two send none, and the REPLY owed is sent too. The far end's
  // SYNC then resynchronizes all 17, also the two whose RESYNC was dropped.
  task automatic ackq_resyncs(int g);
    int  resyncs [256];
    int  replies;
    int  ready_saved;
    int  dropped;
    bit  done;
    ready_saved = eth_tx_ready_pct;
    ackq_hold_transmit(g);
    foreach (ackq_flows[i]) begin
      erb_packet packet;
      int        p;
      p = ackq_flows[i];
      resyncs[p] = resync_frames[p];
      // DATA of an unsynchronized flow is dropped, so the far end does not
      // count on its delivery
      packet = new(8'(p), 0);
      packet.fill(8);
      bench::peer_push(bench::peer_frame(KIND_DATA, 8'(p), peer_tx[p].next_sequence, packet));
    end
    // The two requests that find no entry owing only an ACK are dropped, so
    // nothing holds the frames of g behind them
    bench::peer_send_data(8'(g), bench::peer_take(8'(g), 8));
    bench::peer_send_data(8'(g), bench::peer_take(8'(g), 8));
    ackq_frames_out("RESYNCs owed");
    if (rio_expect[g].size() != 0)
      bench::fail($sformatf("peer flow %0d: %0d in-order frames not delivered on rio_tx while eth_tx was held behind 17 RESYNC requests; a RESYNC request that finds all 16 acknowledgment queue entries in use and none owing only an ACK is dropped, and the queue takes every request in its cycle, so the receive parser never waits for it (receive side, section 6)",
                     g, rio_expect[g].size()));
    replies = peer_tx[g].replies;
    eth_tx_ready_pct = ready_saved;
    done = 0;
    for (int i = 0; i < 1000 && !done; i++) begin
      @(posedge core_clk);
      done = 1;
      for (int k = 0; k < 15; k++)
        if (resync_frames[ackq_flows[k]] == resyncs[ackq_flows[k]])
          done = 0;
    end
    wait_quiet(150);
    dropped = 0;
    foreach (ackq_flows[i]) begin
      int p;
      p = ackq_flows[i];
      if (resync_frames[p] > resyncs[p] + 1)
        bench::fail($sformatf("peer flow %0d: %0d RESYNC frames after eth_tx ran again, expected at most 1: one DATA of the unsynchronized flow asked for one, and a flow owes at most one (section 7.9.4)",
                       p, resync_frames[p] - resyncs[p]));
      if (i < 15 && resync_frames[p] != resyncs[p] + 1)
        bench::fail($sformatf("peer flow %0d: no RESYNC after eth_tx ran again, though its request was number %0d of the 17 and found a free acknowledgment queue entry beside the REPLY of flow %0d; a RESYNC is due at once (section 7.9.4)",
                       p, i + 1, g));
      if (resync_frames[p] == resyncs[p])
        dropped++;
    end
    if (dropped != 2)
      bench::fail($sformatf("ACK queue full: %0d of the 17 flows sent no RESYNC after eth_tx ran again, expected 2: the 16th and 17th RESYNC requests found all 16 entries in use and none owing only an ACK, so both are dropped (receive side, section 6)",
                     dropped));
    if (peer_tx[g].replies == replies)
      bench::fail($sformatf("peer flow %0d: no REPLY after eth_tx ran again, though one was owed to a SYNC copy beside the 17 RESYNCs (section 7.6)", g));

    // The far end answers each RESYNC with a SYNC at its next sequence. The
    // two flows whose request was dropped take the SYNC as well, as they
    // would take one after the far sender's SKIP asks again (receive side,
    // section 6).
    foreach (ackq_flows[i]) begin
      int p;
      p = ackq_flows[i];
      peer_tx[p].start_sync(peer_tx[p].next_sequence);
      bench::peer_send_control(KIND_SYNC, 8'(p), peer_tx[p].next_sequence);
    end
    done = 0;
    for (int i = 0; i < 2000 && !done; i++) begin
      @(posedge core_clk);
      done = 1;
      foreach (ackq_flows[k])
        if (peer_tx[ackq_flows[k]].sync_pending)
          done = 0;
    end
    if (!done)
      bench::fail("ACK queue full: a SYNC of the 17 resynchronized flows has no REPLY within 2,000 core cycles");
    wait_quiet(100);
  endtask

  // A. With threshold 8 and a holdoff of 200 ticks (3,200 core cycles), 16
  // flows owe an ACK that is not due. While all 16 entries are in use, an ACK
  // request of a flow with no entry is dropped and every queued ACK becomes
  // due (receive side, section 6), so the 16 ACKs leave long before their
  // holdoff, each once with its flow's EXPECTED - 1, and the dropped flow
  // sends none. A request that merges into a queued flow's entry drops
  // nothing and makes nothing due. Then the same with eth_tx held and a NAK
  // request that finds the queue full: it takes over an entry that owes
  // only an ACK, so the frames behind it are delivered while eth_tx is
  // held, and once eth_tx runs the NAK and every ACK not taken over leave.
  task automatic ackq_full_acks(int g);
    int          f[$];
    int          repaired[$];
    int          x;
    int          y;
    int          acks [256];
    int          naks;
    int          none;
    int          ready_saved;
    int          start;
    bit          done;
    logic [15:0] last [256];
    logic [15:0] x_first;
    logic [15:0] y_gap;
    logic [15:0] y_ahead;
    logic [15:0] x_waiting;
    logic [15:0] x_behind;
    for (int i = 0; i < 16; i++)
      f.push_back(ackq_flows[i]);
    x = ackq_flows[16];
    y = f[15];
    ready_saved = eth_tx_ready_pct;
    reg_write(REG_ACK_CONFIG, {16'd200, 8'd0, 8'd8});

    // A1: 16 entries in use, each owing an ACK that is not due
    foreach (f[i]) begin
      acks[f[i]] = ack_frames[f[i]];
      last[f[i]] = bench::peer_take(8'(f[i]), 8);
      bench::peer_send_data(8'(f[i]), last[f[i]]);
    end
    acks[x] = ack_frames[x];
    ackq_delivered(f, "16 flows");
    wait_core(200);
    foreach (f[i])
      if (ack_frames[f[i]] != acks[f[i]])
        bench::fail($sformatf("peer flow %0d: ACK %0d sent with 1 in-order frame of threshold 8 and 200 ticks of holdoff, while 16 acknowledgment queue entries owed an ACK and no request was dropped (section 7.6)",
                       f[i], ack_last[f[i]]));

    // A request that merges into a queued flow's entry drops nothing
    last[f[0]] = bench::peer_take(8'(f[0]), 8);
    bench::peer_send_data(8'(f[0]), last[f[0]]);
    ackq_delivered(f, "merge");
    wait_core(150);
    foreach (f[i])
      if (ack_frames[f[i]] != acks[f[i]])
        bench::fail($sformatf("peer flow %0d: ACK %0d sent after an ACK request of queued flow %0d merged into its entry with all 16 entries in use; no request was dropped, so no ACK is due (receive side, section 6)",
                       f[i], ack_last[f[i]], f[0]));

    // The 17th flow's ACK request is dropped, and all 16 ACKs become due
    x_first = bench::peer_take(8'(x), 8);
    bench::peer_send_data(8'(x), x_first);
    start = core_cycles;
    done = 0;
    for (int i = 0; i < 800 && !done; i++) begin
      @(posedge core_clk);
      done = 1;
      foreach (f[k])
        if (ack_frames[f[k]] == acks[f[k]])
          done = 0;
    end
    wait_quiet(150);
    foreach (f[i])
      if (ack_frames[f[i]] != acks[f[i]] + 1 || ack_last[f[i]] != last[f[i]])
        bench::fail($sformatf("peer flow %0d: %0d ACK frames (last %0d) within %0d core cycles of an ACK request of flow %0d, which has no entry, with all 16 acknowledgment queue entries in use; expected exactly 1 ACK of %0d, because the request is dropped and every queued ACK becomes due (receive side, section 6), long before the holdoff of 3,200 core cycles",
                       f[i], ack_frames[f[i]] - acks[f[i]], ack_last[f[i]], core_cycles - start, x, last[f[i]]));
    if (ack_frames[x] != acks[x])
      bench::fail($sformatf("peer flow %0d: ACK %0d sent, but its ACK request met all 16 acknowledgment queue entries in use and is dropped (receive side, section 6)",
                     x, ack_last[x]));

    // A2: eth_tx held; 15 flows owe an ACK beside the REPLY of g, so all 16
    // entries are in use. The 17th flow's ACK request is dropped and makes
    // the 15 due. A NAK for the gap of flow y then takes over an entry that
    // owes only an ACK and is not the sender's pick, and that ACK is
    // dropped; the two ACK requests of x behind it are dropped too.
    ackq_hold_transmit(g);
    for (int i = 0; i < 15; i++) begin
      acks[f[i]] = ack_frames[f[i]];
      last[f[i]] = bench::peer_take(8'(f[i]), 8);
      bench::peer_send_data(8'(f[i]), last[f[i]]);
    end
    bench::peer_send_data(8'(x), bench::peer_take(8'(x), 8));
    y_gap   = bench::peer_take(8'(y), 8);
    y_ahead = bench::peer_take(8'(y), 8);
    naks = nak_frames[y];
    bench::peer_send_data(8'(y), y_ahead);
    x_waiting = bench::peer_take(8'(x), 8);
    bench::peer_send_data(8'(x), x_waiting);
    x_behind = bench::peer_take(8'(x), 8);
    bench::peer_send_data(8'(x), x_behind);
    acks[x] = ack_frames[x];
    ackq_frames_out("NAK request");
    // The queue takes the NAK request in its cycle, so the frames behind it
    // end and are delivered while eth_tx is held
    if (rio_expect[x].size() != 0)
      bench::fail($sformatf("peer flow %0d: frame %0d not delivered while eth_tx was held and the NAK of flow %0d found all 16 acknowledgment queue entries in use; the NAK request takes over an entry that owes only an ACK, and the queue takes every request in its cycle, so the receive parser never waits for it (receive side, section 6)",
                     x, x_behind, y));
    eth_tx_ready_pct = ready_saved;
    start = core_cycles;
    done = 0;
    for (int i = 0; i < 800 && !done; i++) begin
      @(posedge core_clk);
      done = nak_frames[y] != naks;
      none = 0;
      for (int k = 0; k < 15; k++)
        if (ack_frames[f[k]] == acks[f[k]])
          none++;
      if (none > 1)
        done = 0;
    end
    wait_quiet(150);
    none = 0;
    for (int i = 0; i < 15; i++) begin
      if (ack_frames[f[i]] == acks[f[i]])
        none++;
      else if (ack_frames[f[i]] != acks[f[i]] + 1 || ack_last[f[i]] != last[f[i]])
        bench::fail($sformatf("peer flow %0d: %0d ACK frames (last %0d) within %0d core cycles after eth_tx ran again; expected at most 1 ACK, of %0d, made due when flow %0d's ACK request met all 16 acknowledgment queue entries in use (receive side, section 6)",
                       f[i], ack_frames[f[i]] - acks[f[i]], ack_last[f[i]], core_cycles - start, last[f[i]], x));
    end
    if (none != 1)
      bench::fail($sformatf("ACK queue full: %0d of the 15 flows that owed an ACK with eth_tx held sent none within %0d core cycles after eth_tx ran again, expected 1: their ACKs were made due, long before the holdoff of 3,200 core cycles, and the NAK of flow %0d took over one entry that owed only an ACK, whose ACK is dropped (receive side, section 6)",
                     none, core_cycles - start, y));
    if (nak_frames[y] != naks + 1 || nak_last[y] != y_gap)
      bench::fail($sformatf("peer flow %0d: %0d NAK frames (last %0d) after eth_tx ran again; expected exactly 1 NAK of %0d, which took over an entry that owed only an ACK with all 16 acknowledgment queue entries in use (receive side, section 6)",
                     y, nak_frames[y] - naks, nak_last[y], y_gap));
    if (ack_frames[x] != acks[x])
      bench::fail($sformatf("peer flow %0d: ACK %0d sent within %0d core cycles after eth_tx ran again; its three ACK requests met all 16 acknowledgment queue entries in use and are dropped (receive side, section 6)",
                     x, ack_last[x], core_cycles - start));

    // The dropped flow asks again: a duplicate makes its ACK due at once and
    // it covers the last frame behind the NAK. The gap of y is repaired and
    // acknowledged with the normal settings.
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);
    bench::peer_send_data(8'(x), x_first);
    bench::peer_send_data(8'(y), y_gap);
    repaired.push_back(x);
    repaired.push_back(y);
    ackq_delivered(repaired, "repair");
    wait_quiet(int'(ACK_NORMAL[31:16]) * int'(reg_timer_config[15:0]) + 100);
    if (ack_frames[x] != acks[x] + 1 || ack_last[x] != x_behind)
      bench::fail($sformatf("peer flow %0d: %0d ACK frames (last %0d) after a duplicate, expected exactly 1 ACK of %0d (a duplicate makes the ACK due at once, section 7.6)",
                     x, ack_frames[x] - acks[x], ack_last[x], x_behind));
    if (ack_last[y] != y_ahead)
      bench::fail($sformatf("peer flow %0d: last ACK %0d after its gap was repaired, expected %0d", y, ack_last[y], y_ahead));
  endtask

  task automatic ackq_full_checks(int g);
    logic [31:0] ack_saved;
    ack_saved = reg_ack_config;
    wait_quiet(300);
    ackq_add_flows();
    ackq_resyncs(g);
    ackq_full_acks(g);
    reg_write(REG_ACK_CONFIG, ack_saved);
  endtask
  // (end of section)

  // ==========================================================================
  // Release 2.4 checks: a full acknowledgment queue and the receive direction
  // ==========================================================================
  // A request of any kind that finds all 16 acknowledgment queue entries in
  // use makes every queued ACK due (receive side, section 6). An ACK request
  // is then dropped. A NAK, REPLY or RESYNC request takes over the
  // lowest-numbered entry that owes only an ACK, other than the sender's
  // pick, and that ACK is dropped; with no such entry it is dropped too.
  // The queue takes every request in its cycle, so the receive direction
  // keeps moving one word per core cycle whatever eth_tx does (block
  // specification, sections 1 and 8.4). Parts A, B and D use the 17 flows
  // of the version-3 queue checks; part C runs before those checks, on the
  // run's 14 flows and six more.

  // A control frame is six words on eth_tx
  localparam int FULL_QUEUE_CONTROL_WORDS = 6;

  // The first packet of each watched flow on rio_tx, by core cycle: its
  // first and last words, and the rio_clk edges inside it with
  // rio_tx_tready high and rio_tx_tvalid low
  bit          full_queue_watching;
  bit          full_queue_watched     [256];
  bit          full_queue_done        [256];
  int unsigned full_queue_first_cycle [256];
  int unsigned full_queue_last_cycle  [256];
  int          full_queue_words       [256];
  int          full_queue_idle_edges  [256];
  bit          full_queue_inside;
  int          full_queue_inside_flow;

  always @(posedge rio_clk) begin
    if (full_queue_watching) begin
      if (rio_tx_tvalid && rio_tx_tready) begin
        if (full_queue_watched[rio_tx_tid] && !full_queue_done[rio_tx_tid]) begin
          if (!full_queue_inside)
            full_queue_first_cycle[rio_tx_tid] = core_cycles;
          full_queue_words[rio_tx_tid]++;
          full_queue_inside      = !rio_tx_tlast;
          full_queue_inside_flow = int'(rio_tx_tid);
          if (rio_tx_tlast) begin
            full_queue_last_cycle[rio_tx_tid] = core_cycles;
            full_queue_done[rio_tx_tid]       = 1;
          end
        end
      end else if (full_queue_inside && rio_tx_tready && !rio_tx_tvalid) begin
        full_queue_idle_edges[full_queue_inside_flow]++;
      end
    end
  end

  // Core cycles for the queued ACKs and the requests to leave eth_tx one
  // after another, with margin. A request takes over an entry, or lands in
  // one that the sender freed, and the sender serves due entries in round
  // robin, so in the worst case it leaves after the other 15 entries' ACKs
  // and the requests before it; one more frame may already be on its way.
  // The 60 cycles cover the frame's end in the parser, its table write, the
  // sender's table read and the crossing of the transmit FIFO.
  function automatic int full_queue_control_bound(int requests);
    return int'($ceil((16 + requests + 1) * FULL_QUEUE_CONTROL_WORDS * eth_tx_period / core_period)) + 60;
  endfunction

  // Core cycles from an in-order frame's last word on eth_rx to its
  // packet's last word on rio_tx, once nothing holds the frame's end: the
  // receive FIFO's crossing (2 eth_rx_clk and 2 core cycles), the parser's
  // end of frame and the publication of the held word (6 core cycles) and
  // the RapidIO FIFO's crossing and output register (3 rio_clk cycles),
  // each doubled for margin
  function automatic int full_queue_packet_bound();
    return int'($ceil((16 * core_period + 4 * eth_rx_period + 6 * rio_period) / core_period));
  endfunction

  task automatic full_queue_watch(int flows[$]);
    full_queue_inside = 0;
    foreach (full_queue_watched[i])
      full_queue_watched[i] = 0;
    foreach (flows[i]) begin
      full_queue_watched[flows[i]]    = 1;
      full_queue_done[flows[i]]       = 0;
      full_queue_words[flows[i]]      = 0;
      full_queue_idle_edges[flows[i]] = 0;
    end
    full_queue_watching = 1;
  endtask

  // The packet of an in-order frame leaves rio_tx whole within the packet
  // bound of its frame's end on eth_rx
  task automatic full_queue_packet_check(int flow, int unsigned frame_end, int bound, string behind);
    if (!full_queue_done[flow] || full_queue_last_cycle[flow] - frame_end > bound)
      bench::fail($sformatf("peer flow %0d: in-order packet %s %s, expected its last word on rio_tx within %0d core cycles of its frame's end on eth_rx (%0d words out, rio_tx_tvalid low for %0d rio_clk edges inside it with rio_tx_tready high); the acknowledgment queue takes every request in its cycle, also when all 16 entries are in use, so the receive parser never waits for it and the receive direction moves on (ports and registers, section 3.5; block specification, sections 1 and 8.4; receive side, section 6)",
                     flow, behind,
                     full_queue_done[flow] ? $sformatf("whole on rio_tx only %0d core cycles after its frame's end on eth_rx", full_queue_last_cycle[flow] - frame_end)
                                           : $sformatf("not whole on rio_tx %0d core cycles after its frame's end on eth_rx", core_cycles - frame_end),
                     bound, full_queue_words[flow], full_queue_idle_edges[flow]));
  endtask

  // Each of 16 flows gets one in-order DATA frame of 8 bytes; its ACK is owed
  // and not due (threshold 255, a holdoff of thousands of cycles), so all 16
  // entries are in use.
  task automatic full_queue_fill(int f[$], string step);
    int acks [256];
    foreach (f[i]) begin
      acks[f[i]] = ack_frames[f[i]];
      bench::peer_send_data(8'(f[i]), bench::peer_take(8'(f[i]), 8));
    end
    ackq_delivered(f, step);
    wait_core(100);
    foreach (f[i])
      if (ack_frames[f[i]] != acks[f[i]])
        bench::fail($sformatf("peer flow %0d, %s: ACK %0d sent while 16 flows owed an ACK of threshold 255 and a holdoff of %0d core cycles; the acknowledgment queue must be full for this check",
                       f[i], step, ack_last[f[i]], int'(reg_ack_config[31:16]) * int'(reg_timer_config[15:0])));
  endtask

  // Every ACK still owed leaves at once: with threshold 1 the next in-order
  // frame of each flow makes its ACK due, and the ACK covers the frames
  // whose requests met the full queue and were dropped
  task automatic full_queue_settle(int flows[$]);
    reg_write(REG_ACK_CONFIG, {ACK_NORMAL[31:16], 8'd0, 8'd1});
    foreach (flows[i])
      bench::peer_send_data(8'(flows[i]), bench::peer_take(8'(flows[i]), 8));
    ackq_delivered(flows, "settle");
    wait_quiet(200);
    foreach (flows[i])
      if (!peer_tx[flows[i]].any_acked || peer_tx[flows[i]].acked != peer_tx[flows[i]].next_sequence - 16'd1)
        bench::fail($sformatf("peer flow %0d: acknowledged %0d after an in-order frame with threshold 1, expected %0d",
                       flows[i], peer_tx[flows[i]].acked, peer_tx[flows[i]].next_sequence - 16'd1));
  endtask

  // A. A REPLY request that finds the queue full. 16 flows owe an ACK that
  // is not due (holdoff 1,000 ticks of 8 cycles); then back to back on
  // eth_rx an in-order DATA frame of a queued flow, a SYNC of the 17th flow
  // and two in-order DATA frames of two more queued flows. The REPLY request
  // makes every queued ACK due and takes over an entry that owes only an
  // ACK (receive side, section 6), so the REPLY leaves eth_tx within the
  // control bound of the SYNC's end, and the packets of the two frames
  // behind the SYNC leave rio_tx within the packet bound of their frames'
  // ends.
  task automatic full_queue_reply(int f[$], int x);
    int          reply_bound;
    int          packet_bound;
    int          index_sync;
    int          index_behind[2];
    int          found;
    int unsigned sync_end;
    int unsigned behind_end[2];
    logic [15:0] sync_sequence;
    reply_bound  = full_queue_control_bound(1);
    packet_bound = full_queue_packet_bound();
    reg_write(REG_ACK_CONFIG, {16'd1000, 8'd0, 8'd255});
    full_queue_fill(f, "REPLY request");

    sync_sequence = peer_tx[x].next_sequence;
    full_queue_watch('{f[1], f[2]});
    watch_start();
    void'(far_data(f[0], bench::peer_take(8'(f[0]), 8)));
    index_sync = far_control(KIND_SYNC, x, sync_sequence);
    for (int k = 0; k < 2; k++)
      index_behind[k] = far_data(f[1 + k], bench::peer_take(8'(f[1 + k]), 8));
    far_end(index_sync, sync_end);
    for (int k = 0; k < 2; k++)
      far_end(index_behind[k], behind_end[k]);
    found = -1;
    while ((found < 0 || !full_queue_done[f[2]]) && core_cycles - sync_end <= reply_bound) begin
      @(posedge core_clk);
      if (found < 0)
        found = sent_first(KIND_REPLY, x, sync_sequence, sync_end);
    end
    full_queue_watching = 0;

    // The REPLY
    if (found < 0)
      bench::fail($sformatf("peer flow %0d: no REPLY to SYNC %0d within %0d core cycles of the SYNC's end on eth_rx (%0d control frames left eth_tx meanwhile), with all 16 acknowledgment queue entries owing an ACK that is not due (threshold 255, holdoff 8,000 core cycles); a REPLY request that finds the queue full makes every queued ACK due and takes over an entry that owes only an ACK, so it leaves behind at most 15 ACKs (receive side, section 6)",
                     x, sync_sequence, reply_bound, control_sent.size()));

    // The packets behind the SYNC
    for (int k = 0; k < 2; k++)
      full_queue_packet_check(f[1 + k], behind_end[k], packet_bound,
                              $sformatf("%0d behind the SYNC of flow %0d", k + 1, x));
    $display("FULL_QUEUE REPLY: flow %0d REPLY on eth_tx %0d core cycles after the SYNC's end (bound %0d); packets of flows %0d and %0d behind it whole on rio_tx %0d and %0d core cycles after their frames' ends (bound %0d)",
             x, control_sent[found].cycle - sync_end, reply_bound, f[1], f[2],
             full_queue_last_cycle[f[1]] - behind_end[0], full_queue_last_cycle[f[2]] - behind_end[1], packet_bound);
    wait_core(reply_bound);
    watch_stop();
  endtask

  // B. A cut-through packet behind a NAK and a REPLY request that find the
  // queue full; each takes over an entry that owes only an ACK, or lands in
  // one that the sender has freed. 16 flows owe an ACK that is not due
  // (holdoff 400 ticks of 8 cycles); then back to back a DATA frame ahead of
  // EXPECTED on flow x (NAK request), a SKIP of flow y that is not forward
  // (REPLY request), an in-order DATA frame of 3 words of queued flow q and
  // one more frame of x ahead. With rio_tx_tready high throughout, the packet of q leaves rio_tx
  // whole: rio_tx_tvalid may fall inside a packet only while a cut-through
  // frame's next word has not yet arrived (ports and registers, section
  // 3.5), and every word of this frame is inside the block well before its
  // last word is due. The NAK and the REPLY leave within the control bound.
  task automatic full_queue_cut_through(int f[$], int x, int y);
    int          control_bound;
    int          packet_bound;
    int          ready_saved;
    int          index_nak;
    int          index_skip;
    int          index_packet;
    int          index_ahead;
    int          nak_found;
    int          reply_found;
    int          q;
    int unsigned nak_end;
    int unsigned skip_end;
    int unsigned packet_end;
    logic [15:0] x_gap;
    logic [15:0] x_ahead;
    logic [15:0] x_later;
    logic [15:0] q_sequence;
    logic [15:0] y_sequence;
    int          repaired[$];
    q = f[2];
    control_bound = full_queue_control_bound(2);
    reg_write(REG_ACK_CONFIG, {16'd400, 8'd0, 8'd255});
    full_queue_fill(f, "cut-through packet");

    ready_saved      = rio_tx_ready_pct;
    rio_tx_ready_pct = 100;
    x_gap      = bench::peer_take(8'(x), 8);
    x_ahead    = bench::peer_take(8'(x), 8);
    x_later    = bench::peer_take(8'(x), 8);
    q_sequence = bench::peer_take(8'(q), 12);
    y_sequence = rx_model[y].expected - 16'd1;
    full_queue_watch('{q});
    watch_start();
    index_nak    = far_data(x, x_ahead);
    index_skip   = far_control(KIND_SKIP, y, y_sequence);
    index_packet = far_data(q, q_sequence);
    index_ahead  = far_data(x, x_later);

    // The packet of q leaves rio_tx whole
    far_end(index_packet, packet_end);
    packet_bound = full_queue_packet_bound();
    while (!full_queue_done[q] && core_cycles - packet_end <= packet_bound)
      @(posedge core_clk);
    full_queue_watching = 0;
    full_queue_packet_check(q, packet_end, packet_bound, "of 3 words behind a NAK and a REPLY request");
    if (full_queue_words[q] != 3)
      bench::fail($sformatf("peer flow %0d: in-order packet of %0d words on rio_tx, expected 3", q, full_queue_words[q]));
    $display("FULL_QUEUE CUT: flow %0d packet on rio_tx from core cycle %0d to %0d, last word %0d core cycles after the frame's end on eth_rx (bound %0d), %0d idle rio_clk edges inside",
             q, full_queue_first_cycle[q], full_queue_last_cycle[q], full_queue_last_cycle[q] - packet_end, packet_bound,
             full_queue_idle_edges[q]);

    // The NAK and the REPLY
    far_end(index_nak, nak_end);
    far_end(index_skip, skip_end);
    nak_found   = -1;
    reply_found = -1;
    while ((nak_found < 0 || reply_found < 0) && core_cycles - nak_end <= control_bound) begin
      @(posedge core_clk);
      nak_found   = sent_first(KIND_NAK, x, x_gap, nak_end);
      reply_found = sent_first(KIND_REPLY, y, y_sequence, skip_end);
    end
    if (nak_found < 0)
      bench::fail($sformatf("peer flow %0d: no NAK for %0d within %0d core cycles of the end on eth_rx of DATA %0d ahead of it (%0d control frames left eth_tx meanwhile), with all 16 acknowledgment queue entries owing an ACK that is not due (threshold 255, holdoff 3,200 core cycles); the NAK request makes every queued ACK due and takes over an entry that owes only an ACK (receive side, section 6)",
                     x, x_gap, control_bound, x_ahead, control_sent.size()));
    if (reply_found < 0)
      bench::fail($sformatf("peer flow %0d: no REPLY to SKIP %0d within %0d core cycles of the NAK request's frame, with the acknowledgment queue full; each request that finds it full makes every queued ACK due and takes over an entry that owes only an ACK (receive side, section 6)",
                     y, y_sequence, control_bound));
    $display("FULL_QUEUE CUT: NAK of flow %0d on eth_tx %0d core cycles after its frame's end, REPLY of flow %0d after %0d (bound %0d)",
             x, control_sent[nak_found].cycle - nak_end, y, control_sent[reply_found].cycle - skip_end, control_bound);

    // The gap of x repaired
    index_ahead = far_data(x, x_gap);
    repaired.push_back(x);
    repaired.push_back(q);
    ackq_delivered(repaired, "repair");
    wait_core(control_bound);
    watch_stop();
    rio_tx_ready_pct = ready_saved;
  endtask

  // C. The acknowledgment queue full while eth_tx takes nothing.
  // eth_tx_tready is held low for 4,000 core cycles. REPLYs to SYNC copies
  // of flow g fill the transmit path, and g's entry owes the REPLY of the
  // later copies; 15 flows then each owe an ACK that is not due (THRESHOLD
  // 255, HOLDOFF 400 ticks of 8 cycles), so all 16 entries are in use. Back
  // to back on eth_rx follow DATA two ahead of EXPECTED on flow n[0] (NAK
  // request), a SKIP at EXPECTED on n[1] (REPLY request), DATA two ahead on
  // n[2], an in-order DATA frame of 36 bytes of queued flow q[0], DATA two
  // ahead on n[3], and in-order DATA frames of 8 bytes of queued flows q[1]
  // and q[2].
  //
  // The queue takes every request in its cycle (receive side, section 6),
  // so while eth_tx is still held each in-order packet leaves rio_tx whole
  // and eth_rx_tready stays high (ports and registers, section 3.4). A
  // packet's bound counts from the push of the burst: one eth_rx_clk cycle
  // for the first word's launch and the burst's words up to the end of the
  // packet's frame at one word per eth_rx_clk cycle, then the packet bound
  // from the frame's end. It is 91, 115 and 128 core cycles at 8.333 ns.
  //
  // Once eth_tx runs, g's REPLY and each request that took over an entry
  // are sent: the NAKs of n[0], n[2] and n[3] for their EXPECTED and the
  // REPLY of n[1] with the SKIP's sequence. Each of the four requests found
  // the queue full with 15 entries owing only an ACK, of which at most one
  // is the sender's pick, so each took over one and dropped its ACK. Exactly
  // 4 of the 15 flows therefore send no ACK, and each of the other 11 sends
  // exactly one, of its last in-order frame (EXPECTED - 1 when the frame is
  // built). Which entry a flow holds is not seen at the ports, so the bench
  // checks the count and not the flows.
  localparam int FULL_QUEUE_HOLD_CYCLES = 4000;

  // eth_rx_clk edges with eth_rx_tready low while watched, and the first
  bit          full_queue_rx_watching;
  int          full_queue_rx_low;
  int unsigned full_queue_rx_low_cycle;

  always @(posedge eth_rx_clk) begin
    if (full_queue_rx_watching && !eth_rx_tready) begin
      if (full_queue_rx_low == 0)
        full_queue_rx_low_cycle = core_cycles;
      full_queue_rx_low++;
    end
  end

  // Six far-end flows beside the run's 14: transmit entry with the far
  // end's MAC, receive entry enabled and unsynchronized until the far end's
  // SYNC, transmit disabled
  task automatic full_queue_add_flows(int flows[$]);
    ahb_op_t ops[$];
    foreach (flows[i]) begin
      int p;
      p = flows[i];
      is_peer[p] = 1;
      peer_flows.push_back(p);
      peer_tx[p].next_sequence = 16'(7919 * i + 301);
      ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * p), PEER_MAC[31:0]));
      ops.push_back(bench::ahb_op(1, REG_TXFLOW + 13'(8 * p) + 4, {16'd0, PEER_MAC[47:32]}));
      ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * p), 0));
      ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * p) + 4, 32'h0001_0000));
    end
    ahb_run(ops);
    bench::entry_write_done(ops);
    foreach (flows[i]) begin
      bench::txflow_written(flows[i], PEER_MAC);
      bench::rxflow_written(flows[i], 1, 0);
    end
  endtask

  task automatic full_queue_held();
    int          g;
    int          q[$];
    int          n[$];
    int          added[$];
    int          flows[$];
    int          repaired[$];
    int          acks [256];
    int          naks [256];
    int          length [3];
    int          packet_index [3];
    int          packet_bound [3];
    int          words;
    int          skip_index;
    int          replies;
    int          ready_saved;
    int          none;
    int          reply_found;
    bit          pad_saved;
    bit          done;
    int unsigned drop;
    int unsigned burst;
    int unsigned skip_end;
    int unsigned frames_end;
    int unsigned start;
    string       silent;
    logic [15:0] gap  [256];
    logic [15:0] last [256];
    logic [15:0] skip_sequence;
    logic [31:0] ack_saved;
    logic [31:0] timer_saved;
    g     = 18;
    q     = '{2, 3, 19, 6, 22, 7, 23, 10, 26, 11, 27, 14, 4, 20, 5};
    n     = '{21, 30, 12, 28};
    added = '{4, 20, 5, 21, 12, 28};
    flows = q;
    flows.push_back(g);
    foreach (n[i])
      flows.push_back(n[i]);
    length      = '{36, 8, 8};
    ack_saved   = reg_ack_config;
    timer_saved = reg_timer_config;
    pad_saved   = peer_pad;
    peer_pad    = 0;
    full_queue_add_flows(added);
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);
    reg_write(REG_TIMER_CONFIG, {timer_saved[31:16], 16'd8});
    foreach (flows[i])
      ready_flow(flows[i]);
    // every entry free: the REPLYs and the ACKs of ACK_NORMAL have left
    wait_quiet(SETTLE_CYCLES);
    reg_write(REG_ACK_CONFIG, {16'd400, 8'd0, 8'd255});

    // eth_tx held; the REPLYs of g fill the transmit path, and g's entry
    // owes the REPLY of the later copies
    ready_saved = eth_tx_ready_pct;
    drop        = core_cycles;
    ackq_hold_transmit(g);
    replies = peer_tx[g].replies;

    // 15 entries owe an ACK that is not due
    foreach (q[i]) begin
      acks[q[i]] = ack_frames[q[i]];
      last[q[i]] = bench::peer_take(8'(q[i]), 8);
      bench::peer_send_data(8'(q[i]), last[q[i]]);
    end
    ackq_delivered(q, "15 ACKs owed with eth_tx held");
    wait_core(100);

    // The burst: four requests for flows with no entry among in-order
    // frames of three queued flows
    foreach (n[i]) begin
      acks[n[i]] = ack_frames[n[i]];
      naks[n[i]] = nak_frames[n[i]];
      if (i != 1) begin
        gap[n[i]] = bench::peer_take(8'(n[i]), 8);
        void'(bench::peer_take(8'(n[i]), 8));
        last[n[i]] = bench::peer_take(8'(n[i]), 8);
      end
    end
    skip_sequence = rx_model[n[1]].expected;
    for (int k = 0; k < 3; k++)
      last[q[k]] = bench::peer_take(8'(q[k]), length[k]);
    full_queue_watch('{q[0], q[1], q[2]});
    watch_start();
    full_queue_rx_low      = 0;
    full_queue_rx_watching = 1;
    burst = core_cycles;
    void'(far_data(n[0], last[n[0]]));
    skip_index      = far_control(KIND_SKIP, n[1], skip_sequence);
    void'(far_data(n[2], last[n[2]]));
    packet_index[0] = far_data(q[0], last[q[0]]);
    void'(far_data(n[3], last[n[3]]));
    packet_index[1] = far_data(q[1], last[q[1]]);
    packet_index[2] = far_data(q[2], last[q[2]]);

    // Words of the burst up to the end of each packet's frame
    words = 2 * data_frame_words(8) + words_of(HEADER_BYTES) + data_frame_words(length[0]);
    packet_bound[0] = int'($ceil((words + 1) * eth_rx_period / core_period)) + full_queue_packet_bound();
    words += data_frame_words(8) + data_frame_words(length[1]);
    packet_bound[1] = int'($ceil((words + 1) * eth_rx_period / core_period)) + full_queue_packet_bound();
    words += data_frame_words(length[2]);
    packet_bound[2] = int'($ceil((words + 1) * eth_rx_period / core_period)) + full_queue_packet_bound();

    // Each in-order packet whole on rio_tx while eth_tx is held
    while (!(full_queue_done[q[0]] && full_queue_done[q[1]] && full_queue_done[q[2]])
           && core_cycles - burst <= packet_bound[2])
      @(posedge core_clk);
    full_queue_watching = 0;
    for (int k = 0; k < 3; k++)
      if (!full_queue_done[q[k]] || full_queue_last_cycle[q[k]] - burst > packet_bound[k])
        bench::fail($sformatf("peer flow %0d: in-order packet of %0d bytes, frame %0d of a burst of 7 on eth_rx, %s, expected within %0d core cycles while eth_tx_tready is held low (%0d words out, rio_tx_tvalid low for %0d rio_clk edges inside it with rio_tx_tready high); with all 16 acknowledgment queue entries in use, the NAK and REPLY requests ahead of it take over entries that owe only an ACK, and the queue takes every request in its cycle, so the receive parser never waits for it, whatever eth_tx does (receive side, section 6)",
                       q[k], length[k], packet_index[k] + 1,
                       full_queue_done[q[k]] ? $sformatf("whole on rio_tx only %0d core cycles after the burst's push", full_queue_last_cycle[q[k]] - burst)
                                             : $sformatf("not whole on rio_tx %0d core cycles after the burst's push", core_cycles - burst),
                       packet_bound[k], full_queue_words[q[k]], full_queue_idle_edges[q[k]]));
    far_end(packet_index[2], frames_end);
    far_end(skip_index, skip_end);
    $display("FULL_QUEUE HELD: packets of flows %0d, %0d and %0d whole on rio_tx %0d, %0d and %0d core cycles after the burst's push (bounds %0d, %0d and %0d), burst taken on eth_rx in %0d core cycles, %0d core cycles after eth_tx_tready fell",
             q[0], q[1], q[2], full_queue_last_cycle[q[0]] - burst, full_queue_last_cycle[q[1]] - burst,
             full_queue_last_cycle[q[2]] - burst, packet_bound[0], packet_bound[1], packet_bound[2],
             frames_end - burst, core_cycles - drop);
    if (core_cycles - drop >= FULL_QUEUE_HOLD_CYCLES)
      bench::fail($sformatf("bench: the burst of part C ended %0d core cycles after eth_tx_tready fell, not inside its hold of %0d",
                     core_cycles - drop, FULL_QUEUE_HOLD_CYCLES));

    // eth_rx_tready stays high to the end of the hold
    while (core_cycles - drop < FULL_QUEUE_HOLD_CYCLES)
      @(posedge core_clk);
    full_queue_rx_watching = 0;
    if (full_queue_rx_low != 0)
      bench::fail($sformatf("eth_rx_tready low for %0d eth_rx_clk edges from core cycle %0d, while eth_tx_tready was held low and the acknowledgment queue was full; after the flow tables are cleared it falls only when the Ethernet receive FIFO is full (ports and registers, section 3.4), and the receive parser never waits for the queue (receive side, section 6)",
                     full_queue_rx_low, full_queue_rx_low_cycle));

    // eth_tx runs again
    eth_tx_ready_pct = ready_saved;
    start = core_cycles;
    done  = 0;
    for (int i = 0; i < 1500 && !done; i++) begin
      @(posedge core_clk);
      done = peer_tx[g].replies != replies && sent_first(KIND_REPLY, n[1], skip_sequence, skip_end) >= 0;
      foreach (n[k])
        if (k != 1 && nak_frames[n[k]] == naks[n[k]])
          done = 0;
    end
    wait_quiet(150);
    if (peer_tx[g].replies == replies)
      bench::fail($sformatf("peer flow %0d: no REPLY after eth_tx ran again, though its entry owed one to a SYNC copy while the queue was full (section 7.6)", g));
    foreach (n[i]) begin
      if (i == 1)
        continue;
      if (nak_frames[n[i]] != naks[n[i]] + 1 || nak_last[n[i]] != gap[n[i]])
        bench::fail($sformatf("peer flow %0d: %0d NAK frames (last %0d) within %0d core cycles after eth_tx ran again, expected exactly 1 NAK of %0d; with all 16 acknowledgment queue entries in use and 15 of them owing only an ACK, its request takes over one of them (receive side, section 6)",
                       n[i], nak_frames[n[i]] - naks[n[i]], nak_last[n[i]], core_cycles - start, gap[n[i]]));
    end
    reply_found = sent_count(KIND_REPLY, n[1], skip_sequence, 0, skip_end);
    if (reply_found != 1)
      bench::fail($sformatf("peer flow %0d: %0d REPLY frames to SKIP %0d within %0d core cycles after eth_tx ran again, expected exactly 1; with all 16 acknowledgment queue entries in use and 15 of them owing only an ACK, its request takes over one of them (receive side, section 6)",
                     n[1], reply_found, skip_sequence, core_cycles - start));
    foreach (n[i])
      if (ack_frames[n[i]] != acks[n[i]])
        bench::fail($sformatf("peer flow %0d: ACK %0d sent, but the flow received no in-order frame since the queue filled", n[i], ack_last[n[i]]));
    none   = 0;
    silent = "";
    foreach (q[i]) begin
      if (ack_frames[q[i]] == acks[q[i]]) begin
        none++;
        silent = {silent, $sformatf(" %0d", q[i])};
      end else if (ack_frames[q[i]] != acks[q[i]] + 1 || ack_last[q[i]] != last[q[i]]) begin
        bench::fail($sformatf("peer flow %0d: %0d ACK frames (last %0d) within %0d core cycles after eth_tx ran again, expected at most 1, of its last in-order frame %0d (an ACK carries EXPECTED - 1 when it is built)",
                       q[i], ack_frames[q[i]] - acks[q[i]], ack_last[q[i]], core_cycles - start, last[q[i]]));
      end
    end
    if (none != 4)
      bench::fail($sformatf("ACK queue full with eth_tx held: %0d of the 15 flows that owed only an ACK sent none after eth_tx ran again (flows%s), expected 4: each of the 4 NAK and REPLY requests of flows with no entry took over an entry that owed only an ACK, and that ACK is dropped (receive side, section 6)",
                     none, silent));
    $display("FULL_QUEUE HELD: after eth_tx ran again, 3 NAKs and the REPLY of the burst sent; ACKs dropped by the take-over on flows%s", silent);
    watch_stop();

    // The gaps repaired; the dropped ACKs asked for again by the settle
    foreach (n[i]) begin
      if (i == 1)
        continue;
      bench::peer_send_data(8'(n[i]), gap[n[i]]);
      bench::peer_send_data(8'(n[i]), gap[n[i]] + 16'd1);
      repaired.push_back(n[i]);
    end
    ackq_delivered(repaired, "repair after the hold");
    full_queue_settle(flows);
    peer_pad = pad_saved;
    reg_write(REG_ACK_CONFIG, ack_saved);
    reg_write(REG_TIMER_CONFIG, timer_saved);
  endtask

  // D. One NAK, REPLY or RESYNC request on a full queue with eth_tx running.
  // 16 flows owe an ACK that is not due (THRESHOLD 255, HOLDOFF 1,000 ticks
  // of 8 cycles, 8,000 core cycles). Then one frame of flow x, which has no
  // entry, asks for a REPLY (a SYNC at its next sequence), a NAK (DATA two
  // ahead of EXPECTED) or a RESYNC (DATA after software has made x
  // unsynchronized). The request makes every queued ACK due and takes over
  // one entry that owes only an ACK, whose ACK is dropped (receive side,
  // section 6). Within the control bound of the frame's end on eth_rx, the
  // request's frame leaves eth_tx, 15 of the 16 flows each send exactly one
  // ACK, of their last in-order frame, long before the holdoff, and one
  // flow sends none. The settle then acknowledges that flow too. D runs
  // before A and B, whose settles need the drain as well and would show
  // its loss only as a flow left unacknowledged.
  task automatic full_queue_drain(int f[$], int x, logic [3:0] kind, int all[$]);
    int          acks [256];
    int          index;
    int          bound;
    int          sent;
    int          none;
    bit          done;
    int unsigned frame_end;
    int unsigned last_ack;
    string       what;
    string       silent;
    logic [15:0] answer_sequence;
    logic [15:0] gap;
    logic [15:0] last [256];
    erb_packet   packet;
    what  = kind_name(kind);
    bound = full_queue_control_bound(1);

    // Software makes x unsynchronized: disable, commit SYNCED 0, enable
    if (kind == KIND_RESYNC) begin
      rxflow_write(x, 48'd0, 0, 15'd0);
      rxflow_write(x, 48'd0, 0, 15'd0);
      rxflow_write(x, 48'd0, 1, 15'd0);
      rx_model[x].synchronized     = 0;
      rx_model[x].resync_flag      = 0;
      rx_model[x].resync_sync_seen = 0;
      rx_model[x].resync_replied   = 0;
    end

    reg_write(REG_ACK_CONFIG, {16'd1000, 8'd0, 8'd255});
    full_queue_fill(f, $sformatf("%s request", what));
    foreach (f[i]) begin
      acks[f[i]] = ack_frames[f[i]];
      last[f[i]] = peer_tx[f[i]].next_sequence - 16'd1;
    end
    watch_start();
    case (kind)
      KIND_REPLY: begin
        answer_sequence = peer_tx[x].next_sequence;
        index = far_control(KIND_SYNC, x, answer_sequence);
      end
      KIND_NAK: begin
        gap = bench::peer_take(8'(x), 8);
        void'(bench::peer_take(8'(x), 8));
        answer_sequence = gap;
        index = far_data(x, bench::peer_take(8'(x), 8));
      end
      default: begin
        // DATA of an unsynchronized flow is dropped, so the far end does
        // not count on its delivery
        packet = new(8'(x), 0);
        packet.fill(8);
        bench::peer_push(bench::peer_frame(KIND_DATA, 8'(x), peer_tx[x].next_sequence, packet));
        index = far_pushed++;
        answer_sequence = 0;
      end
    endcase
    far_end(index, frame_end);
    while (core_cycles - frame_end <= bound)
      @(posedge core_clk);

    sent = sent_count(kind, x, answer_sequence, 0, frame_end, frame_end + bound + 1);
    if (sent != 1)
      bench::fail($sformatf("peer flow %0d: %0d %s frames within %0d core cycles of its request's frame on eth_rx, expected 1; a %s request that finds all 16 acknowledgment queue entries owing an ACK takes over one of them (receive side, section 6)",
                     x, sent, what, bound, what));
    none     = 0;
    silent   = "";
    last_ack = frame_end;
    foreach (f[i]) begin
      ack_list_t found;
      found = acks_of(f[i], frame_end, frame_end + bound + 1);
      if (found.size() > 0 && found[0].cycle > last_ack)
        last_ack = found[0].cycle;
      if (found.size() == 0) begin
        none++;
        silent = {silent, $sformatf(" %0d", f[i])};
      end else if (found.size() > 1 || found[0].sequence_number != last[f[i]]) begin
        bench::fail($sformatf("peer flow %0d: %0d ACK frames (first %0d) within %0d core cycles of the %s request of flow %0d, expected at most 1, of its last in-order frame %0d",
                       f[i], found.size(), found[0].sequence_number, bound, what, x, last[f[i]]));
      end
    end
    if (none != 1)
      bench::fail($sformatf("%s request of flow %0d, which has no entry: %0d of the 16 queued flows sent no ACK within %0d core cycles of its frame's end on eth_rx (flows%s), expected 1; a %s request that finds the queue full makes every queued ACK due, long before the holdoff of 8,000 core cycles, and takes over one entry that owes only an ACK, whose ACK is dropped (receive side, section 6)",
                     what, x, none, bound, silent, what));
    if (sent > 0)
      $display("FULL_QUEUE DRAIN %s: flow %0d's %s on eth_tx %0d core cycles after its frame's end, the last ACK after %0d (bound %0d), ACK dropped on flow%s",
               what, x, what, control_sent[sent_first(kind, x, answer_sequence, frame_end)].cycle - frame_end,
               last_ack - frame_end, bound, silent);
    watch_stop();

    // The gap repaired, or the far end's SYNC after the RESYNC
    if (kind == KIND_NAK) begin
      int repaired[$];
      bench::peer_send_data(8'(x), gap);
      bench::peer_send_data(8'(x), gap + 16'd1);
      repaired.push_back(x);
      ackq_delivered(repaired, "NAK repair");
    end
    if (kind == KIND_RESYNC) begin
      peer_tx[x].start_sync(peer_tx[x].next_sequence);
      bench::peer_send_control(KIND_SYNC, 8'(x), peer_tx[x].next_sequence);
      done = 0;
      for (int i = 0; i < 2000 && !done; i++) begin
        @(posedge core_clk);
        done = !peer_tx[x].sync_pending;
      end
      if (!done)
        bench::fail($sformatf("peer flow %0d: no REPLY to the SYNC that answers its RESYNC within 2,000 core cycles", x));
    end
    full_queue_settle(all);
  endtask

  task automatic full_queue_checks();
    int          f[$];
    int          all[$];
    int          x;
    int          y;
    bit          pad_saved;
    logic [31:0] ack_saved;
    logic [31:0] timer_saved;
    for (int i = 0; i < 16; i++)
      f.push_back(ackq_flows[i]);
    x = ackq_flows[16];
    y = 30;
    all = ackq_flows;
    all.push_back(y);
    ack_saved   = reg_ack_config;
    timer_saved = reg_timer_config;
    pad_saved   = peer_pad;
    peer_pad    = 0;
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);
    reg_write(REG_TIMER_CONFIG, {timer_saved[31:16], 16'd8});
    foreach (all[i])
      ready_flow(all[i]);
    wait_quiet(300);
    full_queue_drain(f, x, KIND_REPLY, all);
    full_queue_drain(f, x, KIND_NAK, all);
    full_queue_drain(f, x, KIND_RESYNC, all);
    full_queue_reply(f, x);
    full_queue_settle(all);
    full_queue_cut_through(f, x, y);
    full_queue_settle(all);
    peer_pad = pad_saved;
    reg_write(REG_ACK_CONFIG, ack_saved);
    reg_write(REG_TIMER_CONFIG, timer_saved);
  endtask
  // (end of section)


  // ==========================================================================
  // Version 3 checks: a REPLY and a NAK owed together, the ACK count across a
  // REPLY
  // ==========================================================================
  // Frames of the far end pushed while control_watch is set; frame i ends on
  // eth_rx at rx_end_cycles[i]
  int unsigned far_pushed;

  // Quiet time before each check: longer than the holdoff of ACK_NORMAL
  // (128 cycles) and the replies in flight, far shorter than a settle
  localparam int SETTLE_CYCLES = 600;

  task automatic watch_start();
    if (eth_rx_queue.size() != 0 || eth_rx_busy || channel_late.size() != 0)
      bench::fail("bench: eth_rx not idle when the acknowledgment scheduler checks start");
    control_sent.delete();
    rx_end_cycles.delete();
    far_pushed    = 0;
    control_watch = 1;
  endtask

  task automatic watch_stop();
    if (rx_end_cycles.size() != far_pushed)
      bench::fail($sformatf("bench: %0d frames ended on eth_rx while %0d were pushed by the acknowledgment scheduler checks",
                     rx_end_cycles.size(), far_pushed));
    control_watch = 0;
  endtask

  function automatic int far_data(int flow, logic [15:0] sequence_number);
    bench::peer_send_data(8'(flow), sequence_number);
    return far_pushed++;
  endfunction

  function automatic int far_control(logic [3:0] kind, int flow, logic [15:0] sequence_number);
    bench::peer_send_control(kind, 8'(flow), sequence_number);
    return far_pushed++;
  endfunction

  // Core cycle at which watched frame index ends on eth_rx
  task automatic far_end(int index, output int unsigned cycle);
    int unsigned start;
    start = core_cycles;
    while (rx_end_cycles.size() <= index) begin
      @(posedge core_clk);
      if (core_cycles - start > 4000)
        bench::fail($sformatf("bench: watched frame %0d not taken on eth_rx within 4,000 cycles", index));
    end
    cycle = rx_end_cycles[index];
  endtask

  // Control frames of one kind and flow sent in [from, to), any sequence
  // when any_sequence is set
  function automatic int sent_count(logic [3:0] kind, int flow, logic [15:0] sequence_number, bit any_sequence,
                                    int unsigned from, int unsigned to = 32'hFFFF_FFFF);
    int n;
    n = 0;
    foreach (control_sent[i])
      if (control_sent[i].kind == kind && int'(control_sent[i].flow) == flow
          && (any_sequence || control_sent[i].sequence_number == sequence_number)
          && control_sent[i].cycle >= from && control_sent[i].cycle < to)
        n++;
    return n;
  endfunction

  // Position in control_sent of the first such frame, -1 if none
  function automatic int sent_first(logic [3:0] kind, int flow, logic [15:0] sequence_number, int unsigned from);
    foreach (control_sent[i])
      if (control_sent[i].kind == kind && int'(control_sent[i].flow) == flow
          && control_sent[i].sequence_number == sequence_number && control_sent[i].cycle >= from)
        return i;
    return -1;
  endfunction

  // ACK frames of a flow sent in [from, to)
  function automatic ack_list_t acks_of(int flow, int unsigned from, int unsigned to);
    ack_list_t found;
    foreach (control_sent[i])
      if (control_sent[i].kind == KIND_ACK && int'(control_sent[i].flow) == flow
          && control_sent[i].cycle >= from && control_sent[i].cycle < to)
        found.push_back(control_sent[i]);
    return found;
  endfunction

  // A flow used here must be synchronized at the far sender's next sequence
  // with nothing outstanding; a SYNC at that sequence makes it so
  task automatic ready_flow(int flow);
    if (rio_expect[flow].size() != 0)
      bench::fail($sformatf("bench: peer flow %0d has %0d packets outstanding before the acknowledgment scheduler checks",
                     flow, rio_expect[flow].size()));
    if (!rx_model[flow].synchronized || rx_model[flow].expected != peer_tx[flow].next_sequence
        || rx_model[flow].slots() != 0)
      bench::peer_send_control(KIND_SYNC, 8'(flow), peer_tx[flow].next_sequence);
  endtask

  // A queue entry that owes a REPLY and a NAK together while eth_tx is held,
  // and takes one more request of its flow meanwhile (block specification,
  // section 7.6: NAK and REPLY are due at once, REPLY first; a request for
  // a queued flow merges into its entry). eth_tx is held, and REPLYs to
  // SKIP copies of flows[0] fill the transmit path, so that the sender waits
  // with one of them and flows[0] keeps a REPLY owed in entry 0 of the empty
  // queue. Each further flow then asks for a REPLY and takes the next entry
  // (1, 2, ...). Every flow then gets DATA ahead of its expected sequence
  // (NAK), a copy of that frame (ACK now) and the missing frame (ACK after
  // the release). Once eth_tx runs, each flow's REPLY and NAK leave exactly
  // once, the REPLY first. Entry numbers assume that the queue takes its
  // lowest free entry; the specification leaves the choice open, and any
  // allocation still puts these flows in distinct entries.
  task automatic reply_nak_owed(int flows[$]);
    localparam int COPIES = 20;
    int          n;
    int          g;
    int          index;
    int          ready_saved;
    bit          pad_saved;
    int          first_reply;
    int          first_nak;
    int          replies;
    int          naks;
    int unsigned cycle;
    int unsigned released;
    logic [31:0] ack_saved;
    logic [15:0] expected[$];
    logic [15:0] reply_sequence[$];
    logic [15:0] missing[$];
    logic [15:0] ahead[$];
    n = flows.size();
    g = flows[0];
    ack_saved = reg_ack_config;
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);
    foreach (flows[k])
      ready_flow(flows[k]);
    wait_quiet(SETTLE_CYCLES);
    pad_saved = peer_pad;
    peer_pad  = 0;
    watch_start();
    foreach (flows[k])
      expected.push_back(rx_model[flows[k]].expected);

    // eth_tx held; SKIP copies behind the expected sequence of g, each
    // answered by a REPLY with its own sequence
    ready_saved      = eth_tx_ready_pct;
    eth_tx_ready_pct = 0;
    wait_core(10);
    for (int i = 0; i < COPIES; i++)
      index = far_control(KIND_SKIP, g, expected[0] - 16'(1 + i));
    far_end(index, cycle);
    wait_core(30);
    reply_sequence.push_back(expected[0] - 16'(COPIES));

    // One REPLY owed by each further flow, in flow order
    for (int k = 1; k < n; k++) begin
      reply_sequence.push_back(expected[k] - 16'd1);
      far_end(far_control(KIND_SKIP, flows[k], reply_sequence[k]), cycle);
    end

    // A NAK owed beside each REPLY, then an ACK now and an ACK
    foreach (flows[k]) begin
      missing.push_back(bench::peer_take(8'(flows[k]), 4));
      ahead.push_back(bench::peer_take(8'(flows[k]), 4));
      far_end(far_data(flows[k], ahead[k]), cycle);
    end
    foreach (flows[k])
      far_end(far_data(flows[k], ahead[k]), cycle);
    foreach (flows[k])
      far_end(far_data(flows[k], missing[k]), cycle);
    wait_core(60);
    if (control_sent.size() != 0)
      bench::fail($sformatf("bench: %0d control frames left eth_tx while it was held", control_sent.size()));

    // eth_tx runs again
    released         = core_cycles;
    eth_tx_ready_pct = ready_saved;
    for (int i = 0; i < 1500; i++) begin
      bit all;
      all = 1;
      foreach (flows[k])
        if (sent_first(KIND_NAK, flows[k], expected[k], released) < 0
            || sent_first(KIND_REPLY, flows[k], reply_sequence[k], released) < 0)
          all = 0;
      if (all)
        break;
      @(posedge core_clk);
    end
    wait_core(100);

    // g's REPLY must have stayed owed: some of its copies' REPLYs merged
    replies = sent_count(KIND_REPLY, g, 0, 1, released);
    $display("REPLY_NAK flow %0d: %0d REPLYs left eth_tx for %0d SKIP copies while it was held", g, replies, COPIES);
    if (replies >= COPIES)
      bench::fail($sformatf("bench: all %0d REPLYs of peer flow %0d left eth_tx; the transmit path never filled, so no REPLY stayed owed in the acknowledgment queue",
                     replies, g));
    foreach (flows[k]) begin
      naks    = sent_count(KIND_NAK, flows[k], expected[k], 0, released);
      replies = sent_count(KIND_REPLY, flows[k], reply_sequence[k], 0, released);
      if (naks != 1)
        bench::fail($sformatf("peer flow %0d: %0d NAK frames for %0d after eth_tx ran again, expected 1: acknowledgment queue entry %0d owed a REPLY and a NAK together while eth_tx was held, and further requests of the flow merged into it (block specification, section 7.6: NAK and REPLY are due at once)",
                       flows[k], naks, expected[k], k));
      if (replies != 1)
        bench::fail($sformatf("peer flow %0d: %0d REPLY frames for %0d after eth_tx ran again, expected 1: acknowledgment queue entry %0d owed a REPLY and a NAK together while eth_tx was held, and further requests of the flow merged into it (block specification, section 7.6: NAK and REPLY are due at once)",
                       flows[k], replies, reply_sequence[k], k));
      first_reply = sent_first(KIND_REPLY, flows[k], reply_sequence[k], released);
      first_nak   = sent_first(KIND_NAK, flows[k], expected[k], released);
      if (first_nak < first_reply)
        bench::fail($sformatf("peer flow %0d: NAK for %0d sent before the REPLY for %0d owed with it in entry %0d (block specification, section 7.6: REPLY before NAK)",
                       flows[k], expected[k], reply_sequence[k], k));
      if (rio_expect[flows[k]].size() != 0)
        bench::fail($sformatf("peer flow %0d: %0d packets not delivered after the gap was repaired", flows[k],
                       rio_expect[flows[k]].size()));
    end
    watch_stop();
    peer_pad = pad_saved;
    reg_write(REG_ACK_CONFIG, ack_saved);
  endtask

  // The ACK count across a REPLY and after an ACK (block specification,
  // section 7.6: a flow's ACK is due after THRESHOLD in-order frames or
  // HOLDOFF ticks after the first of them; the sender clears only the kind
  // it takes, and a request after the ACK's take starts a new ACK). Each
  // flow, in flow order, takes two in-order frames, so that flows[k] holds
  // entry k of the empty queue; a REPLY of each flow is then sent, and the
  // fourth in-order frame must make the ACK due at once (threshold 4,
  // holdoff 2,400 cycles), the third not. The ACK taken restarts the count:
  // three more frames give no ACK, the fourth gives one.
  task automatic ack_count_reply(int flows[$]);
    localparam int BOUND = 100;
    bit          pad_saved;
    int unsigned cycle;
    int unsigned start;
    int unsigned restart;
    int unsigned fourth_end[$];
    int unsigned first_end[$];
    logic [31:0] ack_saved;
    logic [31:0] timer_saved;
    logic [15:0] fourth[$];
    ack_list_t   acks;
    erb_ack_timing timing;
    ack_saved   = reg_ack_config;
    timer_saved = reg_timer_config;
    foreach (flows[k])
      ready_flow(flows[k]);
    wait_quiet(SETTLE_CYCLES);
    reg_write(REG_TIMER_CONFIG, TIMER_NORMAL);
    reg_write(REG_ACK_CONFIG, {16'd150, 8'd0, 8'd4});
    timing = new(reg_ack_config, reg_timer_config);
    pad_saved = peer_pad;
    peer_pad  = 0;
    watch_start();
    start = core_cycles;

    // Two in-order frames per flow, each flow in its own entry
    foreach (flows[k]) begin
      far_end(far_data(flows[k], bench::peer_take(8'(flows[k]), 4)), cycle);
      first_end.push_back(cycle);
      far_end(far_data(flows[k], bench::peer_take(8'(flows[k]), 4)), cycle);
    end

    // A REPLY each, to a SKIP behind the expected sequence
    foreach (flows[k])
      far_end(far_control(KIND_SKIP, flows[k], rx_model[flows[k]].expected - 16'd1), cycle);
    for (int i = 0; i < 300; i++) begin
      bit all;
      all = 1;
      foreach (flows[k])
        if (sent_count(KIND_REPLY, flows[k], 0, 1, start) == 0)
          all = 0;
      if (all)
        break;
      @(posedge core_clk);
    end

    // The third in-order frame: no ACK yet
    foreach (flows[k])
      far_end(far_data(flows[k], bench::peer_take(8'(flows[k]), 4)), cycle);
    wait_core(BOUND);
    foreach (flows[k])
      if (sent_count(KIND_REPLY, flows[k], 0, 1, start) != 1
          || (sent_count(KIND_ACK, flows[k], 0, 1, start) != 0 && timing.early(3, first_end[k], core_cycles)))
        bench::fail($sformatf("peer flow %0d: %0d REPLY and %0d ACK frames after three in-order frames and a SKIP, expected 1 and 0 (threshold 4, holdoff 150 ticks of 16 cycles; block specification, section 7.6)",
                       flows[k], sent_count(KIND_REPLY, flows[k], 0, 1, start), sent_count(KIND_ACK, flows[k], 0, 1, start)));

    // The fourth: the ACK is due at once
    foreach (flows[k]) begin
      fourth.push_back(bench::peer_take(8'(flows[k]), 4));
      far_end(far_data(flows[k], fourth[k]), cycle);
      fourth_end.push_back(cycle);
    end
    wait_core(BOUND);
    foreach (flows[k]) begin
      acks = acks_of(flows[k], start, 32'hFFFF_FFFF);
      if (acks.size() != 1 || acks[0].sequence_number != fourth[k]
          || acks[0].cycle > timing.due_by(4, first_end[k], fourth_end[k], BOUND))
        bench::fail($sformatf("peer flow %0d (entry %0d): %0d ACK frames within %0d cycles of the fourth in-order frame %0d, expected one ACK of it: the REPLY taken between the second and third frames restarted the count (threshold 4, holdoff 150 ticks of 16 cycles; block specification, section 7.6)",
                       flows[k], k, acks.size(), BOUND, fourth[k]));
    end

    // The ACK taken restarts the count: three frames give no ACK
    restart = core_cycles;
    fourth.delete();
    fourth_end.delete();
    first_end.delete();
    foreach (flows[k]) begin
      far_end(far_data(flows[k], bench::peer_take(8'(flows[k]), 4)), cycle);
      first_end.push_back(cycle);
      for (int j = 0; j < 2; j++)
        far_end(far_data(flows[k], bench::peer_take(8'(flows[k]), 4)), cycle);
    end
    wait_core(BOUND);
    foreach (flows[k]) begin
      acks = acks_of(flows[k], restart, 32'hFFFF_FFFF);
      if (acks.size() != 0 && timing.early(3, first_end[k], acks[0].cycle))
        bench::fail($sformatf("peer flow %0d (entry %0d): ACK of %0d after three in-order frames since the last ACK, threshold 4 and holdoff 150 ticks of 16 cycles not reached: the ACK taken did not restart the count (block specification, section 7.6)",
                       flows[k], k, acks[0].sequence_number));
    end
    foreach (flows[k]) begin
      fourth.push_back(bench::peer_take(8'(flows[k]), 4));
      far_end(far_data(flows[k], fourth[k]), cycle);
      fourth_end.push_back(cycle);
    end
    wait_core(BOUND);
    foreach (flows[k]) begin
      acks = acks_of(flows[k], restart, 32'hFFFF_FFFF);
      if (acks.size() != 1 || acks[0].sequence_number != fourth[k]
          || acks[0].cycle > timing.due_by(4, first_end[k], fourth_end[k], BOUND))
        bench::fail($sformatf("peer flow %0d (entry %0d): %0d ACK frames within %0d cycles of the fourth in-order frame %0d since the last ACK, expected one ACK of it (threshold 4; block specification, section 7.6)",
                       flows[k], k, acks.size(), BOUND, fourth[k]));
    end
    watch_stop();
    peer_pad = pad_saved;
    reg_write(REG_ACK_CONFIG, ack_saved);
    reg_write(REG_TIMER_CONFIG, timer_saved);
  endtask

  // A request that merges into an entry around the cycle in which the
  // entry's ACK is taken. One tick per core cycle, holdoff HOLD ticks,
  // threshold 4. In each round flows[k] takes one in-order frame D1 (entry
  // k, the flows' frames SLOT cycles apart) and a second one D2 about HOLD
  // cycles later, at offset delta from the ACK's take at the end of the
  // holdoff; delta takes one value of deltas per round, more of them near
  // the take (rounds with equal delta differ in the phase of eth_rx_clk).
  // At the ports, with D1 ending at t1 and D2 at t2 (block specification,
  // section 7.6):
  // - the first ACK leaves no sooner than t1 + HOLD and by t1 + HOLD + LATE;
  // - it carries D1 or, if D2 came first, D2;
  // - if it carries D1, D2 counted after the take: an ACK of D2 leaves
  //   between t2 + HOLD and t2 + HOLD + LATE;
  // - if it carries D2, at most one more ACK of D2 leaves, in that window
  //   (D2's request came between the take and the read of EXPECTED);
  // - no other ACK of the flow.
  // A count or timer left over from a take shows in the next round, and in
  // a last round of three frames per flow, whose ACK must wait for the
  // holdoff. Every flow's sweep must cross the read of EXPECTED, and so
  // the take before it; the SWEEP line gives the offsets on each side.
  // The ACK's take and read are not seen at the ports: the frame's arrival
  // is known to one eth_rx_clk period, about 1.5 core cycles.
  typedef struct {
    int          flow;
    int          entry;
    int          round_index;
    int          delta;
    logic [15:0] first;
    logic [15:0] second;
    int          first_index;
    int          second_index;
  } sweep_step_t;

  task automatic ack_take_sweep(int flows[$], int deltas[$]);
    localparam int HOLD  = 130;
    localparam int SLOT  = 16;
    localparam int LATE  = 100;
    localparam int ROUND = 400;
    bit          pad_saved;
    int unsigned base;
    int unsigned t1;
    int unsigned t2;
    int          covered[$];
    int          uncovered[$];
    int          doubled[$];
    int          offset_low[$];
    int          offset_high[$];
    int          flip_high[$];
    int          double_low[$];
    int          double_high[$];
    int          single_high[$];
    int          tail_index[$];
    logic [15:0] tail_last[$];
    logic [31:0] ack_saved;
    logic [31:0] timer_saved;
    sweep_step_t steps[$];
    sweep_step_t step;
    ack_list_t   acks;
    erb_ack_timing timing;
    ack_saved   = reg_ack_config;
    timer_saved = reg_timer_config;
    foreach (flows[k])
      ready_flow(flows[k]);
    wait_quiet(SETTLE_CYCLES);
    reg_write(REG_TIMER_CONFIG, {timer_saved[31:16], 16'd1});
    reg_write(REG_ACK_CONFIG, {16'(HOLD), 8'd0, 8'd4});
    timing = new(reg_ack_config, reg_timer_config);
    pad_saved = peer_pad;
    peer_pad  = 0;
    watch_start();
    base = core_cycles + 4;
    foreach (flows[k]) begin
      covered.push_back(0);
      uncovered.push_back(0);
      doubled.push_back(0);
      offset_low.push_back(1 << 30);
      offset_high.push_back(-(1 << 30));
      flip_high.push_back(1 << 30);
      double_low.push_back(1 << 30);
      double_high.push_back(-(1 << 30));
      single_high.push_back(-(1 << 30));
    end

    for (int r = 0; r < deltas.size(); r++) begin
      int first_step;
      first_step = steps.size();
      foreach (flows[k]) begin
        wait (core_cycles >= base + r * ROUND + k * SLOT);
        step.flow        = flows[k];
        step.entry       = k;
        step.round_index = r;
        step.delta       = deltas[r];
        step.first       = bench::peer_take(8'(flows[k]), 2);
        step.second      = bench::peer_take(8'(flows[k]), 2);
        step.first_index = far_data(flows[k], step.first);
        steps.push_back(step);
      end
      foreach (flows[k]) begin
        wait (core_cycles >= base + r * ROUND + k * SLOT + HOLD + deltas[r]);
        steps[first_step + k].second_index = far_data(flows[k], steps[first_step + k].second);
      end
    end

    // Last round: three frames per flow, whose ACK waits for the holdoff
    wait (core_cycles >= base + deltas.size() * ROUND);
    foreach (flows[k]) begin
      tail_index.push_back(far_data(flows[k], bench::peer_take(8'(flows[k]), 2)));
      void'(far_data(flows[k], bench::peer_take(8'(flows[k]), 2)));
      tail_last.push_back(bench::peer_take(8'(flows[k]), 2));
      void'(far_data(flows[k], tail_last[k]));
    end
    far_end(far_pushed - 1, t2);
    wait_core(HOLD + LATE + 20);

    // Each round's step
    foreach (steps[i]) begin
      int          k;
      int unsigned window_end;
      step = steps[i];
      k = step.entry;
      far_end(step.first_index, t1);
      far_end(step.second_index, t2);
      if (i + flows.size() < steps.size())
        far_end(steps[i + flows.size()].first_index, window_end);
      else
        far_end(tail_index[k], window_end);
      acks = acks_of(step.flow, t1, window_end);
      if (int'(t2 - t1) < offset_low[k])
        offset_low[k] = int'(t2 - t1);
      if (int'(t2 - t1) > offset_high[k])
        offset_high[k] = int'(t2 - t1);
      if (trace)
        $display("%0d: sweep flow %0d entry %0d round %0d (delta %0d): D1 %0d ends %0d, D2 %0d ends %0d (offset %0d), %0d ACKs%s%s",
                 core_cycles, step.flow, k, step.round_index, step.delta, step.first, t1, step.second, t2, t2 - t1,
                 acks.size(),
                 acks.size() > 0 ? $sformatf(", first %0d at %0d", acks[0].sequence_number, acks[0].cycle) : "",
                 acks.size() > 1 ? $sformatf(", second %0d at %0d", acks[1].sequence_number, acks[1].cycle) : "");
      if (acks.size() == 0) begin
        bench::fail($sformatf("peer flow %0d (entry %0d): no ACK of %0d within %0d cycles of its frame, holdoff %0d ticks of 1 cycle (block specification, section 7.6)",
                       step.flow, k, step.first, HOLD + LATE, HOLD));
        break;
      end
      if (timing.early(2, t1, acks[0].cycle) || acks[0].cycle > timing.due_by(2, t1, 0, LATE))
        bench::fail($sformatf("peer flow %0d (entry %0d): first ACK %0d cycles after the frame %0d that started it, expected the holdoff of %0d ticks of 1 cycle, %0d to %0d (threshold 4, two frames; block specification, section 7.6)",
                       step.flow, k, acks[0].cycle - t1, step.first, HOLD, HOLD, HOLD + LATE));
      if (acks[0].sequence_number == step.first) begin
        // D2 counted after the take: its own ACK follows its holdoff
        uncovered[k]++;
        if (int'(t2 - t1) < flip_high[k])
          flip_high[k] = int'(t2 - t1);
        if (acks.size() != 2 || acks[1].sequence_number != step.second
            || timing.early(1, t2, acks[1].cycle) || acks[1].cycle > timing.due_by(1, t2, 0, LATE))
          bench::fail($sformatf("peer flow %0d (entry %0d): the ACK taken at the holdoff carried %0d, so frame %0d (%0d cycles after %0d) was counted after the take; expected one ACK of it %0d to %0d cycles after it, saw %0d ACK frames in all%s (block specification, section 7.6: a request after the ACK's take starts a new ACK)",
                         step.flow, k, step.first, step.second, t2 - t1, step.first, HOLD, HOLD + LATE, acks.size(),
                         acks.size() > 1 ? $sformatf(", the second of %0d at %0d cycles", acks[1].sequence_number, int'(acks[1].cycle - t2)) : ""));
      end else if (acks[0].sequence_number == step.second && t2 <= acks[0].cycle) begin
        covered[k]++;
        if (acks.size() > 2 || (acks.size() == 2 && (acks[1].sequence_number != step.second
            || timing.early(1, t2, acks[1].cycle) || acks[1].cycle > timing.due_by(1, t2, 0, LATE))))
          bench::fail($sformatf("peer flow %0d (entry %0d): ACK of %0d covered both frames, then %0d more ACK frames, the first %0d cycles after the second frame; at most one more ACK of %0d was allowed, %0d to %0d cycles after it (block specification, section 7.6)",
                         step.flow, k, step.second, acks.size() - 1, int'(acks[1].cycle - t2), step.second, HOLD, HOLD + LATE));
        if (acks.size() == 2) begin
          doubled[k]++;
          if (int'(t2 - t1) < double_low[k])
            double_low[k] = int'(t2 - t1);
          if (int'(t2 - t1) > double_high[k])
            double_high[k] = int'(t2 - t1);
        end else if (int'(t2 - t1) > single_high[k]) begin
          single_high[k] = int'(t2 - t1);
        end
      end else begin
        bench::fail($sformatf("peer flow %0d (entry %0d): first ACK carries %0d, expected %0d or %0d", step.flow, k,
                       acks[0].sequence_number, step.first, step.second));
      end
    end

    // Last round
    foreach (flows[k]) begin
      far_end(tail_index[k], t1);
      acks = acks_of(flows[k], t1, 32'hFFFF_FFFF);
      if (acks.size() != 1 || acks[0].sequence_number != tail_last[k] || timing.early(3, t1, acks[0].cycle)
          || acks[0].cycle > timing.due_by(3, t1, 0, LATE))
        bench::fail($sformatf("peer flow %0d (entry %0d): %0d ACK frames after three in-order frames, the first %0d cycles after them; expected one ACK of %0d, %0d to %0d cycles after the first (threshold 4, holdoff %0d ticks of 1 cycle): a count or timer was left over from the sweep (block specification, section 7.6)",
                       flows[k], k, acks.size(), acks.size() > 0 ? int'(acks[0].cycle - t1) : -1, tail_last[k], HOLD,
                       HOLD + LATE, HOLD));
    end

    // The sweep must cross the read of EXPECTED in every entry
    foreach (flows[k]) begin
      $display("SWEEP flow %0d entry %0d: D2 %0d to %0d cycles after D1; the first ACK covered D2 %0d times, %0d of them with a second ACK of D2 (offsets %0d to %0d), the last without at %0d; it did not cover D2 %0d times, from offset %0d",
               flows[k], k, offset_low[k], offset_high[k], covered[k], doubled[k], double_low[k], double_high[k],
               single_high[k], uncovered[k], flip_high[k]);
      if (covered[k] == 0 || uncovered[k] == 0)
        bench::fail($sformatf("bench: the sweep of peer flow %0d (entry %0d) did not cross the ACK's read of EXPECTED (%0d steps covered, %0d not); it did not reach the take cycle",
                       flows[k], k, covered[k], uncovered[k]));
    end
    foreach (flows[k])
      if (rio_expect[flows[k]].size() != 0)
        bench::fail($sformatf("peer flow %0d: %0d packets not delivered", flows[k], rio_expect[flows[k]].size()));
    watch_stop();
    peer_pad = pad_saved;
    reg_write(REG_ACK_CONFIG, ack_saved);
    reg_write(REG_TIMER_CONFIG, timer_saved);
  endtask

  // (end of section)


  // ==========================================================================
  // Version 3 checks: reorder slots and SYNCs behind a pending release
  // ==========================================================================
  // Far-end flows of the reorder run: their frames reach eth_rx in the order
  // the test gives them, so the slot each frame takes is known. The lowest
  // free slot is taken (receive side specification, section 5.2), and every
  // slot is free when the part starts.
  localparam int REORDER_FLOW_F = 36;
  localparam int REORDER_FLOW_G = 37;
  localparam int REORDER_FLOW_H = 164;
  localparam int REORDER_FLOW_K = 165;

  // Core cycles after a frame's last word is taken, for its decision and
  // for the release engine's pick, table read and compare to end
  localparam int REORDER_COMPARE_WAIT = 60;

  task automatic reorder_peer_flows();
    int          peers[$];
    logic [15:0] base [4];
    int          replied;
    peers = '{REORDER_FLOW_F, REORDER_FLOW_G, REORDER_FLOW_H, REORDER_FLOW_K};
    base  = '{16'd1000, 16'd65534, 16'd300, 16'd5000};
    replied = 0;
    bench::use_flows(loop_flows, peers);
    foreach (peers[i]) begin
      txflow_write(peers[i], PEER_MAC, 16'd0);
      rxflow_write(peers[i], 48'd0, 1, 15'd0);
      peer_tx[peers[i]].next_sequence = base[i];
      bench::peer_send_control(KIND_SYNC, 8'(peers[i]), base[i]);
    end

    // A REPLY is due at once, so the part waits for the four instead of a
    // full settle
    for (int i = 0; i < 2000 && replied < peers.size(); i++) begin
      @(posedge core_clk);
      replied = 0;
      foreach (peers[n])
        replied += peer_tx[peers[n]].replies > 0;
    end
    foreach (peers[i])
      if (!rx_model[peers[i]].synchronized || peer_tx[peers[i]].replies == 0)
        bench::fail($sformatf("reorder: far-end flow %0d: no REPLY to its SYNC within 2,000 core cycles (block specification, section 7.6)", peers[i]));
    wait_core(REORDER_COMPARE_WAIT);
  endtask

  // One far-end DATA frame; returns once the block has taken its last word
  // and the release engine has had time to compare
  task automatic reorder_feed(int flow, logic [15:0] sequence_number);
    bench::peer_send_data(8'(flow), sequence_number);
    wait (eth_rx_queue.size() == 0 && !eth_rx_busy);
    wait_core(REORDER_COMPARE_WAIT);
  endtask

  // An in-order frame of a flow with no release pending is cut through
  // (block specification, section 7.6), so its first word leaves rio_tx
  // within the cut-through bound of test=frames. A flow left release-pending
  // sends it through a slot instead, which waits for its last word.
  task automatic reorder_cut_through(int flow, logic [15:0] sequence_number, string when);
    realtime bound;
    realtime latency;
    int      waited;
    bound = 22 * core_period + 8 * port_period;
    rio_tx_first_time = 0;
    bench::peer_send_data(8'(flow), sequence_number);
    waited = 0;
    while (rio_tx_first_time == 0 && waited < 2000) begin
      @(posedge core_clk);
      waited++;
    end
    if (rio_tx_first_time == 0)
      bench::fail($sformatf("reorder: flow %0d sequence %0d %s: in-order frame not on rio_tx 2,000 core cycles after it was sent",
                     flow, sequence_number, when));
    latency = rio_tx_first_time - eth_rx_first_time;
    if (latency > bound)
      bench::fail($sformatf("reorder: flow %0d sequence %0d %s: in-order frame leaves rio_tx %0.1f ns after its first word, over the %0.1f ns cut-through bound; the flow is still release-pending (receive side specification, section 5.4)",
                     flow, sequence_number, when, latency, bound));
    if (trace)
      $display("%0d: reorder: flow %0d sequence %0d %s cut through in %0.1f ns", core_cycles, flow, sequence_number, when, latency);
  endtask

  // Packets of a flow that the model has made deliverable and that have
  // not left rio_tx: those below its expected sequence
  function automatic int reorder_owed(int flow);
    return rio_expect[flow].size() - distance(rx_model[flow].expected, peer_tx[flow].next_sequence);
  endfunction

  // Every packet that the model has released leaves rio_tx within the time
  // its words take on the ports, with margin
  task automatic reorder_released(int flow, string when);
    realtime limit;
    realtime start;
    int      words;
    words = 0;
    for (int k = 0; k < reorder_owed(flow); k++)
      words += words_of(rio_expect[flow][k].bytes.size());
    start = $time;
    limit = 200 * core_period + (words + 12) * 2 * port_period;
    while (reorder_owed(flow) > 0 && $time - start < limit)
      @(posedge core_clk);
    if (reorder_owed(flow) > 0)
      bench::fail($sformatf("reorder: flow %0d %s: %0d released packets not out on rio_tx within %0.1f ns (first %s); the release engine does not reach the flow's slots (receive side specification, section 5.3)",
                     flow, when, reorder_owed(flow), limit, rio_expect[flow][0].describe()));
    wait_core(REORDER_COMPARE_WAIT);
  endtask

  // DATA ahead of expected on a flow that is not release-pending, with
  // NAK_SENT clear, schedules a NAK for expected (block specification,
  // section 7.6; receive side specification, section 3.4)
  task automatic reorder_nak_due(int flow, logic [15:0] ahead, string when);
    logic [15:0] gap;
    int          naks_before;
    int          waited;
    gap = rx_model[flow].expected;
    naks_before = rx_model[flow].naks_seen.exists(int'(gap)) ? rx_model[flow].naks_seen[int'(gap)] : 0;
    bench::peer_send_data(8'(flow), ahead);
    wait (eth_rx_queue.size() == 0 && !eth_rx_busy);
    waited = 0;
    while ((!rx_model[flow].naks_seen.exists(int'(gap)) || rx_model[flow].naks_seen[int'(gap)] == naks_before) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (!rx_model[flow].naks_seen.exists(int'(gap)) || rx_model[flow].naks_seen[int'(gap)] == naks_before)
      bench::fail($sformatf("reorder: flow %0d %s: no NAK for %0d within 400 core cycles of DATA %0d ahead of it; the flow is still release-pending (receive side specification, sections 3.4 and 5.4)",
                     flow, when, gap, ahead));
    wait_core(REORDER_COMPARE_WAIT);
  endtask

  // The receive entry's unit fields against the model: EXPECTED, NAK_SENT
  // and SYNCED (ports and registers description, section 4.3)
  task automatic reorder_entry(int flow, bit nak_sent, string when);
    logic [63:0] entry;
    rxflow_read(flow, entry);
    if (entry[15:0] != rx_model[flow].expected || entry[16] != nak_sent || entry[17] != 1'b1)
      bench::fail($sformatf("reorder: RXFLOW %0d %s: EXPECTED %0d NAK_SENT %0d SYNCED %0d, expected %0d %0d 1",
                     flow, when, entry[15:0], entry[16], entry[17], rx_model[flow].expected, nak_sent));
  endtask

  // A commit to the unit fields of a disabled receive flow takes only when
  // no reorder slot holds a frame of the flow (block specification, section
  // 7.7): with slots held it must be refused, with none it must take.
  task automatic reorder_commit(int flow, bit held, string when);
    logic [63:0] original;
    logic [63:0] entry;
    logic [47:0] expect_fields;
    rxflow_read(flow, original);
    rxflow_write(flow, original[47:0], 0, rx_reserved[flow]);
    rxflow_write(flow, ~original[47:0], 0, rx_reserved[flow]);
    rxflow_read(flow, entry);
    expect_fields = held ? original[47:0] : ~original[47:0];
    if (entry[47:0] != expect_fields)
      bench::fail($sformatf("reorder: RXFLOW %0d %s: unit fields read %012x after a commit of %012x to the disabled flow, expected %012x (%s)",
                     flow, when, entry[47:0], ~original[47:0], expect_fields,
                     held ? "a reorder slot holds a frame of the flow" : "no reorder slot may hold a frame of the flow"));
    rxflow_write(flow, original[47:0], 0, rx_reserved[flow]);
    rxflow_read(flow, entry);
    if (entry[47:0] != original[47:0])
      bench::fail($sformatf("reorder: RXFLOW %0d %s: unit fields read %012x after restoring %012x", flow, when, entry[47:0], original[47:0]));
    rxflow_write(flow, original[47:0], 1, rx_reserved[flow]);
  endtask

  // Part A. Slots 0 to 3 each take a compare miss while the other three are
  // held, by frames of three flows (two slots of one flow). Each flow is
  // then repaired in turn, the flows of the higher slots first, so that a
  // slot left waiting for a compare would hold the engine off the others.
  // After every miss the flow must leave release-pending: its in-order
  // frames are cut through, and a new gap draws its NAK.
  task automatic reorder_slot_misses();
    int          f;
    int          g;
    int          h;
    logic [15:0] fb;
    logic [15:0] gb;
    logic [15:0] hb;
    logic [15:0] sequence_number;
    int          order[$];
    f = REORDER_FLOW_F;
    g = REORDER_FLOW_G;
    h = REORDER_FLOW_H;
    fb = peer_tx[f].next_sequence;
    gb = peer_tx[g].next_sequence;
    hb = peer_tx[h].next_sequence;
    peer_resend_on_nak = 0;

    // Sequences b to b + 6 of F and b to b + 5 of G and H. The frames that
    // must be cut through have the largest length, so that a slot path,
    // which waits for the last word, shows in their latency.
    for (int i = 0; i < 7; i++)
      void'(bench::peer_take(8'(f), (i == 0 || i == 1 || i == 5) ? MAX_PAYLOAD : $urandom_range(64, 4)));
    for (int i = 0; i < 6; i++) begin
      void'(bench::peer_take(8'(g), (i == 0 || i == 1 || i == 4) ? MAX_PAYLOAD : $urandom_range(64, 4)));
      void'(bench::peer_take(8'(h), (i == 0 || i == 1 || i == 4) ? MAX_PAYLOAD : $urandom_range(64, 4)));
    end

    // Slots 0 to 3: F b+2, G b+2, H b+2, F b+3. Each misses on arrival, slot
    // 3 with slots 0 to 2 held.
    reorder_feed(f, fb + 16'd2);
    reorder_feed(g, gb + 16'd2);
    reorder_feed(h, hb + 16'd2);
    reorder_feed(f, fb + 16'd3);

    // Each flow's sequence b is cut through and moves expected to b + 1: the
    // compare reruns from the flow's lowest slot, 0, 1 and 2 in turn, and
    // misses with all four slots held. DATA ahead then draws the NAK for
    // b + 1 and takes slots 4 to 6.
    reorder_cut_through(f, fb, "after the misses of slots 0 and 3");
    wait_core(REORDER_COMPARE_WAIT);
    reorder_cut_through(g, gb, "after the miss of slot 1");
    wait_core(REORDER_COMPARE_WAIT);
    reorder_cut_through(h, hb, "after the miss of slot 2");
    wait_core(REORDER_COMPARE_WAIT);
    reorder_nak_due(f, fb + 16'd4, "after the miss of slot 0 with slots 1 to 3 held");
    reorder_nak_due(g, gb + 16'd3, "after the miss of slot 1 with slots 0, 2 and 3 held");
    reorder_nak_due(h, hb + 16'd3, "after the miss of slot 2 with slots 0, 1 and 3 held");
    reorder_entry(f, 1, "with slots 0, 3 and 4 held");
    reorder_entry(g, 1, "with slots 1 and 5 held");
    reorder_entry(h, 1, "with slots 2 and 6 held");
    reorder_commit(f, 1, "with slots 0, 3 and 4 held");

    // Repair H, then G, then F. Each release ends in a miss; the flow's
    // next frames then go as for a flow with nothing held.
    order = '{h, g, f};
    foreach (order[i]) begin
      int          x;
      logic [15:0] b;
      string       when;
      x = order[i];
      b = (x == f) ? fb : (x == g) ? gb : hb;
      when = $sformatf("after the release that repaired its gap at %0d", b + 16'd1);
      reorder_cut_through(x, b + 16'd1, "repairing its gap");
      reorder_released(x, "after its gap was repaired");
      reorder_entry(x, 0, when);
      sequence_number = rx_model[x].expected;
      reorder_nak_due(x, sequence_number + 16'd1, when);
      reorder_cut_through(x, sequence_number, when);
      reorder_released(x, "after its second gap was repaired");
      reorder_entry(x, 0, "with nothing held");
    end
    foreach (order[i])
      reorder_commit(order[i], 0, "after every slot of the flow was released");
    peer_resend_on_nak = 1;
  endtask

  // Part B. The far end sends a SYNC right behind the frame that repairs a
  // gap with four packets held, so the SYNC is decided while their release
  // is on its way out. Its sequence is the far end's next one, the model's
  // expected sequence after the repair. The block frees the slots whose
  // release has not started and counts the distance from its own expected
  // sequence (ports and registers description, section 7, "SYNC or forward
  // SKIP while a release of the flow is pending"), so the packets lost lie
  // within the bound of the SYNC check, and the next packets are delivered.
  // A SYNC one sequence lower would move expected back behind the release,
  // which the SYNC check fails as a case the model does not predict.
  task automatic reorder_sync_behind_release();
    int          k;
    logic [15:0] c;
    logic [15:0] sync_sequence;
    int          replies;
    int          slack;
    k = REORDER_FLOW_K;
    c = peer_tx[k].next_sequence;
    peer_resend_on_nak = 0;
    loss_allowed = 1;
    void'(bench::peer_take(8'(k), 64));
    for (int i = 0; i < 4; i++)
      void'(bench::peer_take(8'(k), MAX_PAYLOAD));
    for (int i = 1; i <= 4; i++)
      reorder_feed(k, c + 16'(i));
    sync_sequence = peer_tx[k].next_sequence;
    replies = peer_tx[k].replies;
    slack = release_slack[k];
    bench::peer_send_data(8'(k), c);
    bench::peer_send_control(KIND_SYNC, 8'(k), sync_sequence);
    wait (eth_rx_queue.size() == 0 && !eth_rx_busy);
    if (release_slack[k] == slack)
      bench::fail($sformatf("reorder: SYNC flow %0d sequence %0d was meant to meet a pending release, but the bench saw none", k, sync_sequence));
    for (int i = 0; i < 2; i++)
      bench::peer_send_data(8'(k), bench::peer_take(8'(k), MAX_PAYLOAD));

    // The packets released before the SYNC and the two after it leave
    // rio_tx within the time of seven of the largest packets on the ports;
    // the statistics are read at the run's final checks.
    for (int i = 0; i < 3000 && rio_expect[k].size() > 0; i++)
      @(posedge core_clk);
    wait_core(REORDER_COMPARE_WAIT);
    if (peer_tx[k].replies != replies + 1)
      bench::fail($sformatf("reorder: SYNC flow %0d sequence %0d behind a pending release: %0d REPLY frames, expected 1 (block specification, section 7.6)",
                     k, sync_sequence, peer_tx[k].replies - replies));
    if (rio_expect[k].size() > 0)
      bench::fail($sformatf("reorder: flow %0d: %s not delivered after the SYNC behind a pending release", k, rio_expect[k][0].describe()));
    reorder_entry(k, 0, "after the SYNC behind a pending release");
    reorder_commit(k, 0, "after the SYNC behind a pending release");
    loss_allowed = 0;
    peer_resend_on_nak = 1;
  endtask

  task automatic reorder_pending_checks();
    bench::set_stalls(0, 100);
    reorder_peer_flows();
    reorder_slot_misses();
    reorder_sync_behind_release();
    bench::set_stalls(10, 85);
  endtask
  // (end of section)


  // ==========================================================================
  // Version 3 checks: interrupt clears and the checks seen to fail
  // ==========================================================================
  // The same-cycle rule of IRQ_STATUS (interface, sections 4.4 and 7) for
  // bits 0 to 5, swept as resync_clear_sweep sweeps bit 6. Each trial makes
  // one event of the bit and writes 1 to the bit a chosen number of fab_clk
  // cycles after a reference edge at the port, followed by a read. With
  // IRQ_ENABLE holding the bit alone, irq shows the bit one fab_clk cycle
  // late, so the irq trace gives the edge of the event and the status in
  // the write's data phase.

  // Reorder slots held by every flow of the run, as the receiver model holds them
  function automatic int slots_held();
    int held;
    held = 0;
    foreach (loop_flows[i])
      held += rx_model[loop_flows[i]].slots();
    foreach (peer_flows[i])
      held += rx_model[peer_flows[i]].slots();
    return held;
  endfunction

  // A far-end frame on eth_rx, or a packet on rio_rx. The reference is the
  // fab_clk edge at which its first word is presented, and the task returns
  // there, so that the write can be placed anywhere after it.
  task automatic irq_event_frame(byte_queue_t bytes, bit error, output int unsigned reference);
    wait (!eth_rx_busy && eth_rx_queue.size() == 0);
    bench::peer_push(bytes, error);
    wait (eth_rx_busy);
    reference = fab_cycles;
  endtask

  task automatic irq_event_packet(int flow, int length, output int unsigned reference);
    wait (!rio_rx_busy && rio_rx_queue.size() == 0);
    bench::send_packet(flow, length);
    wait (rio_rx_busy);
    reference = fab_cycles;
  endtask

  // One event of IRQ_STATUS bit b on flow f (interface, section 4.4):
  //   0  a RESYNC of synchronized flow f with N_TRACK frames tracked, which
  //      the scan gives up in one round, one per core cycle
  //   1  a frame of peer flow f whose header check fails
  //   2  DATA of peer flow f ahead of its gap with every reorder slot held
  //      (irq_slot_hold)
  //   3  a packet of flow f over 276 bytes
  //   4  a frame of peer flow f behind its expected sequence, ending with
  //      eth_rx_tuser = 1
  //   5  a packet of flow f, whose TX_FLOW_ENABLE bit is clear
  task automatic irq_event(int b, int f, output int unsigned reference);
    erb_packet   packet;
    byte_queue_t bytes;
    packet = new(8'(f), serial_counter++);
    packet.fill(16);
    case (b)
      IRQ_GIVE_UP: begin
        for (int i = 0; i < N_TRACK; i++)
          bench::send_packet(f, 4);
        wait_rio_rx_empty();
        wait_synchronized(f);
        while (peer_expect[f].size() != 0)
          wait_core(8);
        wait_core(20);
        bytes = bench::peer_frame(KIND_RESYNC, 8'(f), 16'd0, null);
        irq_event_frame(bytes, 0, reference);
      end
      IRQ_HEADER_ERROR: begin
        bytes = bench::peer_frame(KIND_DATA, 8'(f), rx_model[f].expected - 16'd1, packet);
        bytes[20] = bytes[20] ^ 8'h40;
        irq_event_frame(bytes, 0, reference);
      end
      IRQ_SLOT_DROP: begin
        if (slots_held() != N_TRACK)
          bench::fail($sformatf("bench: %0d reorder slots held before a slot drop, expected all %0d", slots_held(), N_TRACK));
        bytes = bench::peer_frame(KIND_DATA, 8'(f), slot_drop_sequence, peer_tx[f].frames[int'(slot_drop_sequence)]);
        irq_event_frame(bytes, 0, reference);
      end
      IRQ_OVERSIZE_DROP: irq_event_packet(f, MAX_PAYLOAD + 8, reference);
      IRQ_FRAME_ERROR: begin
        bytes = bench::peer_frame(KIND_DATA, 8'(f), rx_model[f].expected - 16'd1, packet);
        irq_event_frame(bytes, 1, reference);
      end
      default: irq_event_packet(f, 16, reference);
    endcase
  endtask

  // Sequence of the frame that finds every reorder slot held
  logic [15:0] slot_drop_sequence;

  // Peer flow f's gap at its expected sequence e, and the N_TRACK frames
  // after e held in every reorder slot. The far end does not answer the NAK.
  task automatic irq_slot_hold(int f, output logic [15:0] first);
    peer_resend_on_nak = 0;
    first = bench::peer_take(8'(f), 16);
    for (int i = 0; i < N_TRACK; i++)
      bench::peer_send_data(8'(f), bench::peer_take(8'(f), 16));
    slot_drop_sequence = bench::peer_take(8'(f), 16);
    wait (eth_rx_queue.size() == 0 && !eth_rx_busy);
    wait_quiet(100);
  endtask

  // The gap repaired: every held frame is released, then the dropped one
  // is sent again and delivered
  task automatic irq_slot_release(int f, logic [15:0] first);
    bench::peer_send_data(8'(f), first);
    for (int i = 0; i < 3000 && rio_expect[f].size() > 1; i++)
      @(posedge core_clk);
    bench::peer_send_data(8'(f), slot_drop_sequence);
    for (int i = 0; i < 3000 && rio_expect[f].size() > 0; i++)
      @(posedge core_clk);
    if (rio_expect[f].size() != 0)
      bench::fail($sformatf("peer flow %0d: %0d packets undelivered 3,000 core cycles after the gap before the held slots was repaired",
                     f, rio_expect[f].size()));
    wait_quiet(100);
    peer_resend_on_nak = 1;
  endtask

  // The sweep of bit b. A trial's verdict, with the write acting at the end
  // of its data phase, c fab_clk edges after the reference, and the bit set
  // first at edge e:
  //   c < e                  the clear comes first: read 0 right after the
  //                          write, 1 later
  //   e <= c < e + sure      an event in the clear's cycle wins: read 1 right
  //                          after the write and later, irq high next edge
  //   c >= e + reach         every event came before the clear: read 0 and 0
  // The give-ups of bit 0 come one per core cycle for N_TRACK core cycles,
  // so every fab_clk cycle of the first N_TRACK / 2 holds one, and one more
  // may hold the last. The other bits have one event per trial.
  task automatic irq_clear_sweep(int b, int f);
    int          delay;
    int          latency;
    int          event_offset;
    int          trials;
    int          sure;
    int          reach;
    bit          seen_before;
    bit          seen_same;
    bit          seen_after;
    logic [IRQ_BITS-1:0] mask;
    logic [IRQ_BITS-1:0] enable;
    logic [31:0] give_ups;
    logic [31:0] stat;
    int          stalls [4];
    int          aim [3] = '{0, 1, -1};
    int          aimed;
    mask   = IRQ_BITS'(1) << b;
    enable = reg_irq_enable;
    sure   = (b == IRQ_GIVE_UP) ? N_TRACK / 2 : 1;
    reach  = (b == IRQ_GIVE_UP) ? N_TRACK / 2 + 1 : 1;
    stalls = '{rio_rx_gap_pct, eth_rx_gap_pct, eth_tx_ready_pct, rio_tx_ready_pct};
    reg_write(REG_IRQ_ENABLE, 32'(mask));
    irq_clear_read(7'h7F);
    bench::set_stalls(0, 100);
    delay        = 0;
    latency      = 1;
    event_offset = -1;
    seen_before  = 0;
    seen_same    = 0;
    seen_after   = 0;
    aimed        = 0;
    for (trials = 0; trials < 12 && !(seen_before && seen_same && seen_after); trials++) begin
      ahb_op_t     ops[$];
      int unsigned reference;
      int unsigned write_cycle;
      int          clear_at;
      bit          bypass;
      bit          later;
      logic [31:0] status;
      int          rise;
      bit          risen;
      int          span;

      reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups);
      irq_event(b, f, reference);
      while (int'(fab_cycles - reference) < delay)
        @(posedge fab_clk);
      ops.push_back(bench::ahb_op(1, REG_IRQ_STATUS, 32'(mask)));
      ops.push_back(bench::ahb_op(0, REG_IRQ_STATUS));
      ahb_run(ops);
      wait (!eth_rx_busy && !rio_rx_busy);
      wait_core(60);
      reg_read(REG_IRQ_STATUS, status);
      if (b == IRQ_GIVE_UP ? !expect_irq[IRQ_RESYNC] : !expect_irq[b])
        bench::fail($sformatf("bench: the model predicts no event of IRQ_STATUS bit %0d (flow %0d)", b, f));
      write_cycle = ops[0].cycle;
      clear_at = int'(write_cycle - reference) + 1;
      bypass = ops[1].rdata[b];
      later = status[b];

      // Edge at which the bit was first set, from the first rise of irq
      span = int'(fab_cycles - reference);
      if (span >= IRQ_TRACE)
        bench::fail($sformatf("bench: IRQ_STATUS bit %0d sweep spans %0d fab_clk cycles, over the irq trace", b, span));
      if (irq_trace[reference % IRQ_TRACE])
        bench::fail($sformatf("bench: irq already high at the reference edge of the IRQ_STATUS bit %0d sweep", b));
      rise = -1;
      risen = 0;
      for (int n = 1; n < span && !risen; n++)
        if (irq_trace[(reference + n) % IRQ_TRACE]) begin
          rise = n - 2;
          risen = 1;
        end
      if (trace)
        $display("%0d: IRQ_STATUS bit %0d sweep flow %0d: clear at +%0d, set at +%0d (seen %0d), %0d read after, %0d at the end",
                 core_cycles, b, f, clear_at, rise, risen, bypass, later);

      if (!risen)
        bench::fail($sformatf("IRQ_STATUS bit %0d never set by its event on flow %0d, with a write of 1 acting %0d fab_clk cycles after the reference edge: the event was lost (an event wins over a clear in its cycle)",
                       b, f, clear_at));
      if (clear_at < rise) begin
        // the clear acts first, and the event still sets the bit
        if (bypass || !later)
          bench::fail($sformatf("IRQ_STATUS bit %0d reads %0d right after a write of 1 and %0d later, with the write before its event (set %0d fab_clk cycles after the write acted), expected 0 and 1",
                         b, bypass, later, rise - clear_at));
        seen_after = 1;
      end else if (clear_at < rise + sure) begin
        // an event in the clear's own cycle wins
        if (!bypass || !later)
          bench::fail($sformatf("IRQ_STATUS bit %0d reads %0d right after a write of 1 and %0d later, with an event of the bit in the cycle in which the write acted (%0d fab_clk cycles after it was first set), expected 1 and 1: the clear won over the event",
                         b, bypass, later, clear_at - rise));
        if (!irq_trace[(write_cycle + 3) % IRQ_TRACE])
          bench::fail($sformatf("irq low in the cycle after IRQ_STATUS bit %0d was set with its enable, at a write of 1 in its event's cycle", b));
        seen_same = 1;
      end else if (clear_at >= rise + reach) begin
        // every event came before the clear, which takes the bit
        if (bypass || later)
          bench::fail($sformatf("IRQ_STATUS bit %0d reads %0d right after a write of 1 and %0d later, set %0d fab_clk cycles before the write acted and with no event in its cycle: the clear did not act",
                         b, bypass, later, clear_at - rise));
        seen_before = 1;
      end else if (bypass != later) begin
        bench::fail($sformatf("IRQ_STATUS bit %0d reads %0d right after a write of 1 and %0d later, with no event after the write", b, bypass, later));
      end
      expect_irq[b] = later;

      // Each give-up counts once; the other events give up nothing
      reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
      if (stat - give_ups != ((b == IRQ_GIVE_UP) ? N_TRACK : 0))
        bench::fail($sformatf("GIVE_UPS moved by %0d at an event of IRQ_STATUS bit %0d on flow %0d, expected %0d",
                       stat - give_ups, b, f, (b == IRQ_GIVE_UP) ? N_TRACK : 0));
      check_interrupts();
      irq_clear_read(b == IRQ_GIVE_UP ? 7'h41 : mask);

      // Next write: into the event's cycle, then after the events, then
      // well before. The event's edge moves by one between trials, so the
      // writes aimed at it try the edge seen last, one later, one earlier.
      latency = int'(write_cycle - reference) - delay;
      event_offset = rise;
      if (!seen_same) begin
        delay = event_offset + (sure - 1) / 2 - 1 - latency + aim[aimed % 3];
        aimed++;
      end else if (!seen_before)
        delay = event_offset + reach - latency;
      else
        delay = event_offset - 4 - latency;
      if (delay < 0)
        delay = 0;
    end
    if (!(seen_before && seen_same && seen_after))
      bench::fail($sformatf("IRQ_STATUS bit %0d sweep: %0d trials met the event before the clear %0d, in its cycle %0d and after it %0d",
                     b, trials, seen_before, seen_same, seen_after));
    rio_rx_gap_pct   = stalls[0];
    eth_rx_gap_pct   = stalls[1];
    eth_tx_ready_pct = stalls[2];
    rio_tx_ready_pct = stalls[3];
    reg_write(REG_IRQ_ENABLE, 32'(enable));
    check_interrupts();
    if (trace)
      $display("%0d: IRQ_STATUS bit %0d sweep flow %0d: %0d trials", core_cycles, b, f, trials);
  endtask

  // Bits 1 to 5 in the registers run: peer flow p, looped flow l, and flow
  // d, which is never enabled
  task automatic irq_source_sweeps(int p, int l, int d);
    logic [15:0] first;
    irq_clear_sweep(IRQ_HEADER_ERROR, p);
    irq_clear_sweep(IRQ_FRAME_ERROR, p);
    irq_clear_sweep(IRQ_OVERSIZE_DROP, l);
    irq_clear_sweep(IRQ_DISABLED_DROP, d);
    irq_slot_hold(p, first);
    irq_clear_sweep(IRQ_SLOT_DROP, p);
    irq_slot_release(p, first);
    check_statistics();
    check_interrupts();
  endtask

  // Bit 0 in the RESYNC test: N_TRACK frames of flow f, none acknowledged,
  // given up at each trial's RESYNC
  task automatic irq_give_up_sweep(int f);
    peer_auto_ack = 0;
    irq_clear_sweep(IRQ_GIVE_UP, f);
    peer_auto_ack = 1;
  endtask
  // (end of section)


  // ==========================================================================
  // Version 3 checks: flow-table commits under traffic
  // ==========================================================================
  int    commit_sweep_count  [3];
  realtime commit_sweep_fab_rise;
  int    commit_sweep_waited [3];
  int    commit_sweep_misses [3];
  string commit_sweep_first;

  // Stops the receive parser with frames queued behind it. rio_tx is held,
  // so the cut-through of a DATA frame of the enabled flow with a payload of
  // fill bytes stalls on the full RapidIO FIFO, and a short DATA frame of
  // the same flow and one of a disabled flow wait in the Ethernet receive
  // FIFO. Each frame's table accesses then follow the release of rio_tx by
  // a fixed number of core cycles. With a fill of 84 bytes or more the
  // receive FIFO fills as well and the frame is cut short (block
  // specification, section 8.4), which the model does not follow here.
  always @(posedge fab_clk)
    commit_sweep_fab_rise = $realtime;

  // The release is timed so that rio_tx_tready rises at a rio_clk edge in
  // the middle of the first (second) core cycle of a fab_clk cycle, so
  // that each round's accesses fall on the same core cycles relative to the
  // AHB-Lite transfers; second selects the second core cycle.
  task automatic commit_sweep_round(int peer, int blocked, int fill, bit second);
    erb_packet packet;
    realtime   phase;
    // Each round starts with the RapidIO FIFO drained and eth_tx idle
    wait_quiet(16);
    rio_tx_hold = 1;
    bench::peer_send_data(8'(peer), bench::peer_take(8'(peer), fill));
    bench::peer_send_data(8'(peer), bench::peer_take(8'(peer), 4));
    packet = new(8'(blocked), serial_counter++);
    packet.fill(4);
    bench::peer_push(bench::peer_frame(KIND_DATA, 8'(blocked), 16'(serial_counter), packet));
    wait (eth_rx_queue.size() == 0);
    @(posedge eth_rx_clk iff (eth_rx_tvalid && eth_rx_tready && eth_rx_tlast));
    wait_core(8);
    do begin
      @(negedge rio_clk);
      phase = $realtime + rio_period / 2.0 - commit_sweep_fab_rise;
      while (phase >= 2.0 * core_period)
        phase -= 2.0 * core_period;
      phase = phase / core_period - (second ? 1.0 : 0.0);
    end while (phase < 0.3 || phase > 0.6);
    rio_tx_hold = 0;
  endtask

  // One commit to a receive entry and its read-back. STAGE_LO is written
  // first; with fill above 0 the upper word follows delay core cycles after
  // the release of a round. The entry expected follows the ownership rule
  // from the committed flow's own state alone (block specification, section
  // 7.7): the units' accesses to other entries only delay the commit (ports
  // and registers description, section 7).
  task automatic commit_sweep_trial(int kind, int peer, int blocked, int flow, logic [63:0] stored,
                                    logic [63:0] committed, int fill, int delay, output logic [63:0] entry);
    logic [12:0] address;
    logic [63:0] expected;
    bit          allowed;
    ahb_op_t     ops[$];
    string       names [3];
    string       timing;
    string       rule;
    names    = '{"disabled idle flow, disabling commit", "disabled idle flow, enabling commit",
                 "enabled idle flow, disabling commit"};
    address  = REG_RXFLOW + 13'(8 * flow);
    allowed  = !stored[48] && !committed[48];
    expected = {committed[63:48], allowed ? committed[47:0] : stored[47:0]};

    reg_write(address, committed[31:0]);
    // An odd delay releases in the second core cycle, so that the commit's
    // own fab_clk edge falls delay core cycles after the release in either
    // case
    if (fill > 0) begin
      commit_sweep_round(peer, blocked, fill, delay % 2);
      wait_core(delay);
    end
    ops.push_back(bench::ahb_op(1, address + 13'd4, committed[63:32]));
    ops.push_back(bench::ahb_op(0, address + 13'd4));
    ops.push_back(bench::ahb_op(0, address));
    ahb_run(ops);
    foreach (ops[i])
      if (ops[i].error)
        bench::fail($sformatf("AHB: ERROR response at %03x in a commit under traffic", ops[i].address));
    bench::rxflow_written(flow, committed[48], committed[63:49]);
    entry = {ops[1].rdata, ops[2].rdata};

    // Without other users a commit takes 5 wait states (ports and registers
    // description, section 4.1); more shows that it waited for the units
    commit_sweep_count[kind]++;
    if (ops[0].waits > 5)
      commit_sweep_waited[kind]++;
    if (entry !== expected) begin
      commit_sweep_misses[kind]++;
      timing = "with no frames queued";
      if (fill > 0)
        timing = $sformatf("%0d core cycles after rio_tx ran again behind a %0d-byte cut-through", delay, fill);
      rule = "overwritten against the ownership rule, the live sequence rolled back";
      if (allowed)
        rule = "not written to a disabled flow with nothing in flight";
      $display("rx_commit_sweep: RXFLOW %0d %s, %s, %0d wait states, core cycle %0d: unit fields %s",
               flow, names[kind], timing, ops[0].waits, core_cycles, allowed ? "not written" : "overwritten");
      if (commit_sweep_first == "")
        commit_sweep_first = $sformatf("RXFLOW %0d: read %016x after the commit of %016x to entry %016x (%s, %s, %0d wait states, core cycle %0d), expected %016x: unit fields 47:0 %s (block specification, section 7.7)",
                                       flow, entry, committed, stored, names[kind], timing, ops[0].waits,
                                       core_cycles, expected, rule);
    end
  endtask

  // Commits to a receive entry while the parser and the acknowledgment
  // scheduler use other entries, in both directions: a disabled idle flow
  // whose unit fields a disabling commit writes, and an enabled idle flow
  // whose unit fields a disabling commit keeps. The flow is enabled again
  // between the two by a commit that keeps them too. In each round the
  // parser reads the enabled peer flow (header reads, ACK threshold 1 for a
  // scheduler read per frame) and the disabled flow, so a decision taken
  // from another entry's read data reverses the outcome. The commit's issue
  // is swept over the round's accesses, and the fill moves them.
  task automatic rx_commit_sweep(int peer, int blocked, int flow);
    logic [31:0] ack_saved;
    int          stalls_saved [4];
    bit          pad_saved;
    bit          irq_saved;
    logic [63:0] entry;
    int          fills[$];
    int          trials;
    int          misses;

    fills = '{72, 76, 80};
    ack_saved    = reg_ack_config;
    stalls_saved = '{rio_rx_gap_pct, eth_rx_gap_pct, eth_tx_ready_pct, rio_tx_ready_pct};
    pad_saved    = peer_pad;
    irq_saved    = expect_irq[IRQ_HEADER_ERROR];
    commit_sweep_count  = '{0, 0, 0};
    commit_sweep_waited = '{0, 0, 0};
    commit_sweep_misses = '{0, 0, 0};
    commit_sweep_first  = "";

    // rio_tx is held in each round, so the loop traffic ends first; then
    // fixed timing: no random stalls and unpadded frames
    wait_rio_rx_empty();
    wait_quiet(200);
    bench::set_stalls(0, 100);
    peer_pad = 0;
    reg_write(REG_ACK_CONFIG, {ack_saved[31:16], 8'd0, 8'd1});

    // Known start: the flow is disabled with nothing in flight
    commit_sweep_trial(0, peer, blocked, flow, {rx_reserved[flow], rx_enable[flow], 48'd0},
                       64'h0000_A5A5_5A5A_C3C3, 0, 0, entry);

    foreach (fills[i])
      for (int delay = 3; delay <= 10; delay++) begin
        commit_sweep_trial(0, peer, blocked, flow, entry, {~entry[63:49], 1'b0, ~entry[47:0]}, fills[i], delay,
                           entry);
        // The other direction over the middle fill, to save simulated time
        if (fills[i] == 76) begin
          commit_sweep_trial(1, peer, blocked, flow, entry, {~entry[63:49], 1'b1, ~entry[47:0]}, 0, 0, entry);
          commit_sweep_trial(2, peer, blocked, flow, entry, {~entry[63:49], 1'b0, ~entry[47:0]}, fills[i], delay,
                             entry);
        end
      end

    wait_quiet(40);
    rxflow_write(flow, 0, 0, 0);
    reg_write(REG_ACK_CONFIG, ack_saved);
    if (!irq_saved) begin
      reg_write(REG_IRQ_STATUS, 32'(1) << IRQ_HEADER_ERROR);
      expect_irq[IRQ_HEADER_ERROR] = 0;
    end
    rio_rx_gap_pct   = stalls_saved[0];
    eth_rx_gap_pct   = stalls_saved[1];
    eth_tx_ready_pct = stalls_saved[2];
    rio_tx_ready_pct = stalls_saved[3];
    peer_pad         = pad_saved;

    trials = commit_sweep_count[0] + commit_sweep_count[1] + commit_sweep_count[2];
    misses = commit_sweep_misses[0] + commit_sweep_misses[1] + commit_sweep_misses[2];
    $display("rx_commit_sweep: %0d commits, %0d missed; written %0d (%0d waited, %0d missed), enabling %0d (%0d waited, %0d missed), kept %0d (%0d waited, %0d missed)",
             trials, misses, commit_sweep_count[0], commit_sweep_waited[0], commit_sweep_misses[0],
             commit_sweep_count[1], commit_sweep_waited[1], commit_sweep_misses[1],
             commit_sweep_count[2], commit_sweep_waited[2], commit_sweep_misses[2]);
    if (misses != 0)
      bench::fail($sformatf("%s; %0d of %0d commits under traffic missed (%0d disabling commits to the disabled flow, %0d to the enabled flow)",
                            commit_sweep_first, misses, trials, commit_sweep_misses[0], commit_sweep_misses[2]));
    // A sweep that met no unit access has not tested its case
    if (commit_sweep_waited[0] == 0 || commit_sweep_waited[2] == 0)
      bench::fail($sformatf("rx_commit_sweep: no commit waited for the table (%0d of %0d disabling commits to the disabled flow, %0d of %0d to the enabled flow took more than 5 wait states)",
                            commit_sweep_waited[0], commit_sweep_count[0], commit_sweep_waited[2],
                            commit_sweep_count[2]));
  endtask
  // (end of section)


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
    if (data[IRQ_BITS-1:0] != 0)
      bench::fail($sformatf("IRQ_STATUS is %07b after reset", data[IRQ_BITS-1:0]));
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
    reg_write_read(REG_IRQ_ENABLE, 32'h0000_0040);
    reg_write_read(REG_IRQ_ENABLE, 32'hFFFF_FFBF);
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
    rx_commit_sweep(20, 90, 101);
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
      for (int bit_index = 0; bit_index < IRQ_BITS; bit_index++) begin
        reg_write(REG_IRQ_ENABLE, 32'(1) << bit_index);
        check_interrupts();
      end
      reg_write(REG_IRQ_ENABLE, 32'h7F);
      check_interrupts();
      reg_write(REG_IRQ_STATUS, 32'h0A);
      expect_irq = expect_irq & ~7'h0A;
      check_interrupts();
      reg_write(REG_IRQ_STATUS, 32'h7F);
      expect_irq = 0;
      check_interrupts();
      check_statistics();
    end

    // Version 3: each of bits 1 to 5 against a clear in its event's cycle
    irq_source_sweeps(20, 5, 7);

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

    // Version 3: reorder slots and SYNCs behind a pending release
    reorder_pending_checks();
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

  // ==========================================================================
  // Flow-table access bound (ports and registers, section 4.1)
  // ==========================================================================
  // From STATUS.INIT_DONE on, a flow-table read ends within 20 wait states
  // and a commit within 21 (40 and 42 core cycles), whatever the units do.
  localparam int TABLE_READ_WAITS   = 20;
  localparam int TABLE_COMMIT_WAITS = 21;

  int      table_bound_low;
  realtime table_bound_start;

  // Every stretch of ahb_hreadyout low, in every run. A stretch that starts
  // before the tables can be cleared after reset may also wait for
  // INIT_DONE, for up to INIT_CYCLES and the reset synchronizer's cycles.
  always @(posedge fab_clk) begin
    int limit;
    if (!armed || !rst_n || ahb_hreadyout) begin
      table_bound_low = 0;
    end else begin
      if (table_bound_low == 0)
        table_bound_start = $realtime;
      table_bound_low++;
      limit = TABLE_COMMIT_WAITS;
      if (table_bound_start - reset_release_time < (INIT_CYCLES + 16) * core_period)
        limit += (INIT_CYCLES + 16) / 2;
      if (table_bound_low > limit)
        bench::fail($sformatf("AHB: hreadyout low for %0d fab_clk cycles in one data phase, expected at most %0d (a flow-table commit's bound; ports and registers, section 4.1)",
                              table_bound_low, limit));
    end
  end

  // Runs a batch of flow-table accesses and holds each to its bound: the
  // watch over ahb_hreadyout fails as soon as a data phase passes the
  // commit's 42 core cycles, and each access's wait states are then held to
  // its own bound.
  task automatic table_bound_run(string what, inout ahb_op_t ops[$]);
    int unsigned ticket;
    int          low;
    int          limit;
    ticket = bench::ahb_submit(ops);
    low = 0;
    while (ahb_completed < ticket) begin
      @(posedge core_clk);
      low = ahb_hreadyout ? 0 : low + 1;
      if (low > 2 * TABLE_COMMIT_WAITS)
        bench::fail($sformatf("%s: ahb_hreadyout low for over %0d core cycles in a flow-table data phase, expected a read within %0d and a commit within %0d (ports and registers, section 4.1)",
                              what, 2 * TABLE_COMMIT_WAITS, 2 * TABLE_READ_WAITS, 2 * TABLE_COMMIT_WAITS));
    end
    bench::ahb_collect(ops);
    foreach (ops[i]) begin
      limit = ops[i].write ? TABLE_COMMIT_WAITS : TABLE_READ_WAITS;
      if (ops[i].address[2] == 1'b0 && ops[i].write)
        limit = 0;
      if (ops[i].error)
        bench::fail($sformatf("%s: ERROR response at %04x", what, ops[i].address));
      if (ops[i].waits > limit)
        bench::fail($sformatf("%s: %s at %04x took %0d wait states, expected at most %0d (ports and registers, section 4.1)",
                              what, ops[i].write ? "write" : "read", ops[i].address, ops[i].waits, limit));
    end
  endtask

  // A TXFLOW read, then a commit of the entry's software fields with a
  // sequence 0x4000 ahead, which the enabled flow's unit field must not
  // take, then a read of both words. With frozen set no packet of the flow
  // can finish meanwhile, so the sequence must read back unchanged; else it
  // may only have moved forward. Returns the wait states of the +4 write.
  task automatic table_bound_commit(string what, int flow, logic [47:0] mac, bit frozen, output int waits);
    ahb_op_t     ops[$];
    logic [12:0] address;
    logic [15:0] old_sequence;
    logic [15:0] new_sequence;
    address = REG_TXFLOW + 13'(8 * flow);
    ops.push_back(bench::ahb_op(0, address + 13'd4));
    table_bound_run(what, ops);
    old_sequence = ops[0].rdata[31:16];
    ops.delete();
    ops.push_back(bench::ahb_op(1, address, mac[31:0]));
    ops.push_back(bench::ahb_op(1, address + 13'd4, {old_sequence + 16'h4000, mac[47:32]}));
    ops.push_back(bench::ahb_op(0, address));
    ops.push_back(bench::ahb_op(0, address + 13'd4));
    table_bound_run(what, ops);
    new_sequence = ops[3].rdata[31:16];
    waits = ops[1].waits;
    bench::register_written(ops[0].address, ops[0].wdata);
    bench::txflow_written(flow, mac);
    bench::txflow_check(flow, {ops[3].rdata, ops[2].rdata});
    if (frozen ? (new_sequence != old_sequence) : (16'(new_sequence - old_sequence) >= 16'h1000))
      bench::fail($sformatf("%s: TXFLOW %0d sequence %0d before the commit of %0d, %0d after it, expected %s (ports and registers, section 4.3: an enabled flow keeps its unit field)",
                            what, flow, old_sequence, 16'(old_sequence + 16'h4000), new_sequence,
                            frozen ? "no change" : "the same or a little further on"));
  endtask

  // Input A: nine flows with a deaf far end. Eight SYNCs take the SYNC
  // table, so the ninth flow's packet waits in the encapsulator for an
  // entry with the flow's table entry locked, and no REPLY ever frees one.
  // Then input B: one flow fed back to back with 1- and 2-byte packets,
  // eth_tx always ready and an unpadded ACK for every DATA frame, so the
  // encapsulator takes the lock again at every packet.
  task automatic table_bound_tests();
    int flows[$];
    int ninth;
    int waits_a;
    int waits_b;
    int waits_rx;
    int queued;
    ahb_op_t ops[$];

    flows = '{70, 71, 72, 73, 74, 75, 76, 77, 78};
    ninth = flows[8];
    bench::use_flows(no_flows, flows);
    loss_allowed = 0;
    bring_up(8, ACK_NORMAL, {4'd2, 4'd4, 8'd250, 16'd4});
    foreach (flows[i])
      peer_deaf[flows[i]] = 1;
    foreach (flows[i]) begin
      bench::send_packet(flows[i], $urandom_range(1, 40));
      wait_core(300);
    end
    for (int i = 0; i < 8; i++)
      if (!tx_model[flows[i]].sync_seen)
        bench::fail($sformatf("flowtab bound, input A: flow %0d sent no SYNC within 300 core cycles of its packet", flows[i]));
    if (tx_model[ninth].sync_seen || tx_model[ninth].next_new != tx_model[ninth].next_sequence - 16'd1)
      bench::fail($sformatf("flowtab bound, input A: flow %0d did not wait for a SYNC table entry (SYNC seen %0d)",
                            ninth, tx_model[ninth].sync_seen));
    table_bound_commit("flowtab bound, input A (link down)", ninth, ALTERNATE_MAC, 1, waits_a);

    // the far end answers again, and every packet is delivered
    foreach (flows[i])
      peer_deaf[flows[i]] = 0;
    settle();
    bench::check_delivery();

    // Input B on the first flow
    peer_pad = 0;
    bench::set_stalls(0, 100);
    for (int i = 0; i < 200; i++)
      bench::send_packet(flows[0], $urandom_range(1, 2));
    wait_core(400);
    queued = rio_rx_queue.size();
    table_bound_commit("flowtab bound, input B (traffic)", flows[0], ALTERNATE_MAC, 0, waits_b);

    // the receive entry of the same flow, which the parser reads for every ACK
    ops.push_back(bench::ahb_op(0, REG_RXFLOW + 13'(8 * flows[0])));
    ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * flows[0]), 32'h0000_0000));
    ops.push_back(bench::ahb_op(1, REG_RXFLOW + 13'(8 * flows[0]) + 13'd4, 32'h0001_0000));
    table_bound_run("flowtab bound, input B (RXFLOW)", ops);
    waits_rx = ops[2].waits;
    bench::register_written(ops[1].address, ops[1].wdata);
    bench::rxflow_written(flows[0], 1, 0);
    if (rio_rx_queue.size() == 0 || queued == 0)
      bench::fail($sformatf("flowtab bound, input B: the stream ended before the commits did (%0d packets queued at the first, %0d at the end)",
                            queued, rio_rx_queue.size()));
    $display("flowtab bound: commit waits %0d wait states with the link down, %0d under traffic, RXFLOW %0d under traffic (bound %0d)",
             waits_a, waits_b, waits_rx, TABLE_COMMIT_WAITS);
    settle();
    bench::check_delivery();
    peer_pad = 1;
    bench::set_stalls(0, 100);
  endtask
  // (end of section)

  // Software writes flow entries at random times during traffic
  task automatic test_flowwrites();
    table_bound_tests();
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
    retx_giveup_period(q);
    retx_skip_current(q, p);
    idle_flow_check = 1;
  endtask

  // ==========================================================================
  // Tests of the mends of release 2.4: SYNC and SKIP timing in the tracker
  // ==========================================================================

  // A give-up while the flow's SKIP is open leaves the SKIP's resend time
  // as it is: the next copy, with the new sequence, leaves one resend
  // period after the last (block specification, sections 7.4 and 7.9.4).
  // Try limit 1, timeout 60 ticks and SYNC_RETRY 12 at PRESCALE 4, so a
  // resend period is 768 core cycles. Four DATA frames leave 48 to 72
  // cycles apart and none is acknowledged: the first give-up opens the
  // SKIP, and the other three fall inside its first period.
  task automatic retx_giveup_period(int flow);
    localparam int PERIOD = 16 * 12 * 4;
    logic [31:0] timer_saved;
    logic [15:0] first;
    logic [15:0] first_copy;
    int unsigned first_cycle;
    int unsigned gap;
    bit          done;
    timer_saved     = reg_timer_config;
    give_up_allowed = 1;
    peer_auto_ack   = 0;
    peer_auto_reply = 0;
    reg_write(REG_TIMER_CONFIG, {4'd12, 4'd1, 8'd60, 16'd4});
    first = tx_model[flow].next_sequence;
    for (int i = 0; i < 4; i++) begin
      bench::send_packet(flow, 16);
      wait_core($urandom_range(72, 48));
    end
    wait_new_sent(flow, first + 16'd3, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d to %0d not all sent", flow, first, first + 16'd3));

    // First give-up: the SKIP carries the oldest sequence still tracked
    wait_next_skip(flow, 2 * PERIOD, done);
    if (!done)
      bench::fail($sformatf("flow %0d: no SKIP within %0d cycles after DATA %0d reached the try limit",
                     flow, 2 * PERIOD, first));
    first_cycle = core_cycles;
    first_copy  = skip_last[flow];
    if (first_copy != first + 16'd1)
      bench::fail($sformatf("flow %0d: first SKIP copy carries %0d, expected the oldest sequence still tracked %0d",
                     flow, first_copy, first + 16'd1));

    // Three more give-ups inside the period send nothing; the next copy
    // leaves a period later with the flow's next sequence, nothing tracked
    wait_next_skip(flow, PERIOD + 400, done);
    gap = core_cycles - first_cycle;
    if (!done)
      bench::fail($sformatf("flow %0d: no second SKIP copy within %0d cycles of the first (resend period %0d cycles)",
                     flow, PERIOD + 400, PERIOD));
    if (gap < PERIOD - 64)
      bench::fail($sformatf("flow %0d: SKIP copy with %0d left %0d cycles after the copy with %0d, expected one resend period (16 x SYNC_RETRY 12 ticks of 4 cycles, %0d cycles) later: a give-up while the SKIP was open sent a copy at once",
                     flow, skip_last[flow], gap, first_copy, PERIOD));
    if (skip_last[flow] != first + 16'd4)
      bench::fail($sformatf("flow %0d: second SKIP copy carries %0d, expected the flow's next sequence %0d, since DATA %0d to %0d were given up",
                     flow, skip_last[flow], first + 16'd4, first, first + 16'd3));

    // The REPLY closes the SKIP
    bench::peer_send_control(KIND_REPLY, 8'(flow), first + 16'd4);
    wait_core(100);
    reg_write(REG_TIMER_CONFIG, timer_saved);
    peer_auto_ack   = 1;
    peer_auto_reply = 1;
    settle();
  endtask

  // A SKIP copy that waits for eth_tx carries the flow's oldest sequence
  // tracked when the arbiter takes it, or the next sequence if none (ports
  // and registers, section 6.1). Try limit 1, timeout 255 ticks of 4
  // cycles (1,020 cycles). DATA A and B are sent and not acknowledged. A
  // NAK of A replays it, so B reaches its expiry first while A is still
  // tracked. A 276-byte frame of the other flow holds the arbiter while
  // eth_tx_tready is low across B's give-up, and an ACK of A arrives
  // before eth_tx runs again: the SKIP must then carry B + 1.
  task automatic retx_skip_current(int flow, int other);
    logic [31:0] timer_saved;
    logic [15:0] a;
    logic [15:0] other_sequence;
    int unsigned b_sent;
    int          ready_saved;
    int          skips;
    bit          done;
    timer_saved     = reg_timer_config;
    give_up_allowed = 1;
    peer_auto_ack   = 0;
    peer_auto_reply = 0;
    reg_write(REG_TIMER_CONFIG, {4'd12, 4'd1, 8'd255, 16'd4});
    a = tx_model[flow].next_sequence;
    bench::send_packet(flow, 16);
    bench::send_packet(flow, 16);
    wait_new_sent(flow, a + 16'd1, 1000, done);
    if (!done)
      bench::fail($sformatf("flow %0d: DATA %0d and %0d not sent", flow, a, a + 16'd1));
    b_sent = core_cycles;

    // A NAK of A, 300 cycles on: A is sent again and its timer restarts
    wait_core(300);
    bench::peer_send_control(KIND_NAK, 8'(flow), a);
    for (int i = 0; i < 400 && tx_model[flow].sends[int'(a)] < 2; i++)
      @(posedge core_clk);
    if (tx_model[flow].sends[int'(a)] < 2)
      bench::fail($sformatf("flow %0d: DATA %0d not sent again within 400 cycles of a NAK", flow, a));

    // eth_tx held, then the long frame of the other flow takes the arbiter
    while (core_cycles < b_sent + 500)
      @(posedge core_clk);
    ready_saved      = eth_tx_ready_pct;
    eth_tx_ready_pct = 0;
    other_sequence   = tx_model[other].next_sequence;
    bench::send_packet(other, MAX_PAYLOAD);

    // B expires about 1,020 cycles after its send and is given up within a
    // scan round; then the ACK of A (and of the long frame) arrives
    while (core_cycles < b_sent + 1100)
      @(posedge core_clk);
    skips = skip_frames[flow];
    bench::peer_send_control(KIND_ACK, 8'(flow), a);
    bench::peer_send_control(KIND_ACK, 8'(other), other_sequence);
    wait_core(150);
    if (skip_frames[flow] != skips)
      bench::fail($sformatf("flow %0d: SKIP sent while eth_tx_tready was held low", flow));
    eth_tx_ready_pct = ready_saved;
    wait_next_skip(flow, 600, done);
    if (!done)
      bench::fail($sformatf("flow %0d: no SKIP within 600 cycles of eth_tx running again after DATA %0d was given up",
                     flow, a + 16'd1));
    if (skip_last[flow] != a + 16'd2)
      bench::fail($sformatf("flow %0d: SKIP carries %0d, expected %0d, the flow's next sequence: DATA %0d was given up and an ACK retired DATA %0d while the SKIP waited for eth_tx",
                     flow, skip_last[flow], a + 16'd2, a + 16'd1, a));

    // The REPLY closes the SKIP; the run's final checks settle the link
    bench::peer_send_control(KIND_REPLY, 8'(flow), a + 16'd2);
    wait_core(100);
    reg_write(REG_TIMER_CONFIG, timer_saved);
    peer_auto_ack   = 1;
    peer_auto_reply = 1;
  endtask

  // The quiet time after reset lasts 16 x SYNC_RETRY ticks of the value in
  // TIMER_CONFIG, also when software writes it after the reset (ports and
  // registers, section 4.2; block specification, section 7.4). TIMER_CONFIG
  // is written 8 core cycles after rst_n rises with SYNC_RETRY 15 at
  // PRESCALE 4, a quiet time of 240 ticks, at least 960 core cycles; the
  // flows are programmed and a packet is sent at once. No SYNC may leave
  // before the quiet time ends, and the first leaves soon after. The run's
  // final checks settle the link and check the delivery.
  task automatic retx_quiet_time();
    localparam int QUIET = 16 * 15 * 4;
    logic [31:0] timer_config;
    int unsigned released;
    int unsigned first_sync;
    int          flow;
    flow         = loop_flows[0];
    timer_config = {4'd15, 4'd6, 8'd150, 16'd4};
    pulse_reset(MIN_RESET_FAB);
    released = core_cycles;
    wait_core(8);
    reg_write(REG_TIMER_CONFIG, timer_config);
    wait_init_done();
    configure(ACK_NORMAL, timer_config);
    bench::send_packet(flow, 16);
    if (core_cycles - released >= QUIET)
      bench::fail($sformatf("bench: flow %0d programmed %0d cycles after reset, not inside the quiet time of %0d cycles",
                     flow, core_cycles - released, QUIET));
    // the first tick interval runs at PRESCALE's reset value 100
    for (int i = 0; i < QUIET + 600 && !tx_model[flow].sync_seen; i++)
      @(posedge core_clk);
    first_sync = core_cycles;
    if (!tx_model[flow].sync_seen)
      bench::fail($sformatf("flow %0d: no SYNC within %0d core cycles after reset, quiet time 16 x SYNC_RETRY 15 ticks of 4 cycles (%0d cycles)",
                     flow, QUIET + 600, QUIET));
    if (first_sync - released < QUIET)
      bench::fail($sformatf("flow %0d: first SYNC at core cycle %0d after reset, expected none before the quiet time of 16 x SYNC_RETRY 15 ticks of 4 cycles (%0d cycles) with SYNC_RETRY written 8 cycles after reset",
                     flow, first_sync - released, QUIET));
    reg_write(REG_TIMER_CONFIG, TIMER_NORMAL);
  endtask
  // (end of the tests of the mends of release 2.4: SYNC and SKIP timing)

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

    // Release 2.4: the acknowledgment queue full while eth_tx takes nothing
    full_queue_held();
    // (end of section)

    // Version 3: the acknowledgment queue full; RESYNCs owed by many flows
    ackq_full_checks(b);
    // (end of section)

    // Release 2.4: a full acknowledgment queue and the receive direction
    full_queue_checks();
    // (end of section)

    // Version 3: a REPLY and a NAK owed together; the ACK count across a REPLY
    reply_nak_owed('{30, 2, 18, 3, 19, 6});
    ack_count_reply('{2, 18, 3, 19, 6, 22, 7, 23});
    ack_take_sweep('{2, 18, 3, 19, 6, 22, 7, 23}, '{-1, 0, 1, 1, 1, 2, 2, 3, 5, 7});
    // (end of section)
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
    ops.push_back(bench::ahb_op(0, REG_IRQ_STATUS));
    ops.push_back(bench::ahb_op(0, REG_IRQ_ENABLE));
    ticket = bench::ahb_submit(ops);
    @(posedge fab_clk);
    #(core_period / 4.0);
    rst_n = 1;
    in_reset = 0;
    reset_release_time = $time;
    wait (ahb_completed >= ticket);
    bench::ahb_collect(ops);
    foreach (ops[i])
      if (ops[i].error)
        bench::fail("AHB: ERROR response to an access in the first cycle after reset");
    bench::register_written(REG_SRC_MAC_LO, 32'h1357_9BDF);
    bench::check_read(ops[1]);
    bench::check_read(ops[2]);
    if (ops[3].rdata[IRQ_BITS-1:0] != 0)
      bench::fail($sformatf("IRQ_STATUS reads %07b right after the reset from a random state", ops[3].rdata[IRQ_BITS-1:0]));
    bench::check_read(ops[4]);
    wait_init_done();
    configure(ACK_NORMAL, TIMER_NORMAL);
    settle();
    reg_read(REG_STAT + 4 * STAT_RX_FRAMES, data);
    if (data != 0)
      bench::fail($sformatf("a frame of a disabled flow presented at reset release counted %0d received frames", data));
    bench::clear_expectations();
    reg_write(REG_STAT, 0);
    expect_irq = 0;
    reg_write(REG_IRQ_STATUS, 32'h7F);
    random_traffic(10, 0);
    settle();
    bench::check_delivery();
    check_statistics();

    // IRQ_STATUS bit 6 set and enabled, for the resets that follow to clear
    bench::send_packet(loop_flows[0], 16);
    resync_idle_flow(loop_flows[0]);
    wait_core(60);
    check_interrupts();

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
      check_interrupts();
    end
    reset_domains();
    retx_quiet_time();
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

        // RESYNC of a flow whose SYNC cannot leave and of one never
        // synchronized: both dropped, IRQ_STATUS bit 6 stays clear
        bench::peer_send_control(KIND_RESYNC, 8'(loop_flows[0]), 16'd0);
        bench::peer_send_control(KIND_RESYNC, 8'(q), 16'd0);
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

        // RESYNC of flows that took no packet: dropped, bit 6 stays clear
        bench::peer_send_control(KIND_RESYNC, 8'(loop_flows[0]), 16'd0);
        bench::peer_send_control(KIND_RESYNC, 8'(q), 16'd0);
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
    check_interrupts();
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
    // IRQ_STATUS bit 6 set and enabled, for the next reset to clear
    resync_idle_flow(loop_flows[0]);
    wait_core(60);
    check_interrupts();
  endtask

  // Resets at 12 consecutive core cycles after a flow-table read is taken
  // on the bus, which crosses to core_clk and back. In the first pass a
  // table read, a commit, its read-back, a statistics read and an ID read
  // are presented in the first cycle after each reset. In the second the
  // commit comes after INIT_DONE, with no access waiting across the release.
  task automatic register_sweep();
    bench::use_flows('{73}, no_flows);
    bring_up(MIN_RESET_FAB, ACK_NORMAL, TIMER_LIGHT);
    check_interrupts();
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
        ops.push_back(bench::ahb_op(0, REG_IRQ_STATUS));
        ops.push_back(bench::ahb_op(0, REG_IRQ_ENABLE));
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
        if (ops[6].rdata[IRQ_BITS-1:0] != 0)
          bench::fail($sformatf("IRQ_STATUS reads %07b after a reset %0d core cycles into a table read", ops[6].rdata[IRQ_BITS-1:0], offset));
        bench::check_read(ops[7]);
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

    // The RESYNC sets IRQ_STATUS bit 6 and its give-ups bit 0. Each bit
    // clears alone, IRQ_ENABLE bit 6 masks bit 6, and the read after each
    // write returns the status that the write leaves.
    if (!expect_irq[IRQ_RESYNC])
      bench::fail($sformatf("bench: the model does not take the RESYNC of flow %0d", q));
    expect_irq[IRQ_GIVE_UP] = 1;
    check_interrupts();
    irq_clear_read(7'h01);
    reg_write(REG_IRQ_ENABLE, 32'h3F);
    check_interrupts();
    reg_write(REG_IRQ_ENABLE, 32'h40);
    check_interrupts();
    irq_clear_read(7'h3F);
    check_interrupts();
    irq_clear_read(7'h40);
    check_interrupts();
    reg_write(REG_IRQ_ENABLE, 32'h7F);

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

    // IRQ_STATUS bit 6 against a clear in the event's own cycle, and a
    // RESYNC during the flow's SYNC
    resync_clear_sweep(q);
    resync_sync_open(q);
    // Version 3: bit 0 against a clear in its give-ups' cycles
    irq_give_up_sweep(q);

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
    // the RESYNC of the disabled flow must leave IRQ_STATUS bit 6 clear
    expect_irq[IRQ_GIVE_UP] = 1;
    check_interrupts();
    irq_clear_read(7'h7F);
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
    check_interrupts();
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
    // a RESYNC of the disabled flow is dropped: no more give-ups, IRQ_STATUS
    // bit 6 stays clear
    bench::peer_send_control(KIND_RESYNC, 8'(a), 16'd0);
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

    // IRQ_STATUS bit 6 is read here, before the next test's RESYNC sets it
    bench::check_delivery();
    check_statistics();
    check_interrupts();
    unsynced_ack_drop(83);
    idle_flow_check = 1;
  endtask

  // An ACK that a flow owes when software commits its receive entry with
  // SYNCED = 0 is not sent (ports and registers, sections 4.3 and 6.5).
  // Flow f is looped, so the block is its own far sender: the three
  // packets that reach the disabled flow must be given up and counted,
  // never retired by that ACK.
  localparam logic [15:0] UNSYNCED_ACK_FIRST = 16'hFFE6;

  task automatic unsynced_ack_wait(int f, logic [15:0] next, int limit, string step);
    int waited;
    waited = 0;
    while (waited < limit && (tx_model[f].next_sequence != next || tx_model[f].next_new != next ||
                              rio_rx_queue.size() != 0)) begin
      wait_core(8);
      waited += 8;
    end
    if (waited >= limit)
      bench::fail($sformatf("unsynced ACK: flow %0d sent up to %0d of %0d packets within %0d core cycles (%s)",
                            f, tx_model[f].next_new, next, limit, step));
  endtask

  task automatic unsynced_ack_drop(int f);
    int          flows[$];
    int          holdoff;
    int          limit;
    int          waited;
    int unsigned delivered_cycle;
    int          acks_before;
    logic [31:0] give_ups_before;
    logic [31:0] stat;
    logic [63:0] entry;
    erb_packet   packets[$];

    // Set-up: TIMER_CONFIG and ACK_CONFIG at their reset values, so the ACK
    // of three frames is due HOLDOFF 8 x PRESCALE 100 = 800 core cycles
    // after the first, well after the commits
    bench::set_stalls(0, 100);
    reg_write(REG_TIMER_CONFIG, TIMER_CONFIG_RESET);
    reg_write(REG_ACK_CONFIG, ACK_CONFIG_RESET);
    holdoff = int'(reg_timer_config[15:0]) * int'(reg_ack_config[31:16]);
    flows = loop_flows;
    flows.push_back(f);
    bench::use_flows(flows, peer_flows);
    txflow_write(f, OWN_MAC, UNSYNCED_ACK_FIRST);
    tx_model[f].restart(UNSYNCED_ACK_FIRST);
    rxflow_write(f, 48'd0, 1, 0);
    set_tx_flow_enable(f, 1);
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, give_ups_before);
    acks_before = ack_frames[f];
    unsynced_ack_flow = f;

    // Three packets delivered, their ACK owed and not yet due
    for (int i = 0; i < 3; i++)
      bench::send_packet(f, $urandom_range(64, 4));
    unsynced_ack_wait(f, UNSYNCED_ACK_FIRST + 16'd3, holdoff, "before the commits");
    waited = 0;
    while (waited < holdoff && rio_expect[f].size() != 0) begin
      wait_core(8);
      waited += 8;
    end
    delivered_cycle = core_cycles;
    if (rio_expect[f].size() != 0)
      bench::fail($sformatf("unsynced ACK: %0d of the first 3 packets of flow %0d not on rio_tx within %0d core cycles",
                            rio_expect[f].size(), f, holdoff));

    // The first commit clears ENABLE, the second writes EXPECTED 0 and
    // SYNCED 0; the ACK must still be owed when it takes
    rxflow_write(f, 48'd0, 0, 0);
    rxflow_write(f, 48'd0, 0, 0);
    rx_model[f].clear();
    expected_floor_valid[f] = 0;
    rxflow_read(f, entry);
    if (entry[47:0] != 48'd0)
      bench::fail($sformatf("unsynced ACK: RXFLOW %0d unit fields read %012x after the second commit, expected 0 (SYNCED 0)",
                            f, entry[47:0]));
    if (ack_frames[f] != acks_before)
      bench::fail($sformatf("unsynced ACK: flow %0d sent %0d ACK frames before the commits took, so none was owed",
                            f, ack_frames[f] - acks_before));

    // Three more packets reach the disabled flow and are dropped; the old
    // ACK, once due, would retire them
    for (int i = 0; i < 3; i++)
      bench::send_packet(f, $urandom_range(64, 4));
    unsynced_ack_wait(f, UNSYNCED_ACK_FIRST + 16'd6, holdoff, "to the disabled flow");
    for (int i = 0; i < 6; i++)
      packets.push_back(tx_model[f].sent[int'(UNSYNCED_ACK_FIRST + 16'(i))]);
    while (core_cycles < delivered_cycle + 2 * holdoff)
      wait_core(8);
    if (ack_frames[f] != acks_before)
      bench::fail($sformatf("unsynced ACK: flow %0d sent an ACK owed across a commit with SYNCED = 0 (sequence %0d)",
                            f, ack_last[f]));

    // Enabled again, still unsynchronized. The first replay at TIMEOUT
    // draws a RESYNC, which gives up all six descriptors.
    loop_resync_flow = f;
    rxflow_write(f, 48'd0, 1, 0);
    limit = bench::timeout_cycles() * (int'(reg_timer_config[27:24]) + 1) + 2000;
    waited = 0;
    stat = give_ups_before;
    while (waited < limit && stat - give_ups_before < 6) begin
      wait_core(200);
      waited += 200;
      reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    end
    if (stat - give_ups_before != 6)
      bench::fail($sformatf("unsynced ACK: GIVE_UPS rose by %0d within %0d core cycles of the enable, expected 6 (DATA %0d to %0d tracked)",
                            stat - give_ups_before, limit, UNSYNCED_ACK_FIRST, UNSYNCED_ACK_FIRST + 16'd5));
    unsynced_ack_flow = -1;

    // Each of the six delivered once or given up and counted: the first
    // three delivered, the three sent to the disabled flow given up. A
    // later delivery of one of these fails as a packet that matches
    // nothing outstanding.
    if (rio_expect[f].size() != 3)
      bench::fail($sformatf("unsynced ACK: %0d packets of flow %0d undelivered at the give-ups, expected the 3 sent to the disabled flow",
                            rio_expect[f].size(), f));
    for (int i = 0; i < 3; i++)
      if (rio_expect[f][i] != packets[3 + i])
        bench::fail($sformatf("unsynced ACK: flow %0d: %s undelivered, expected DATA %0d",
                              f, rio_expect[f][i].describe(), UNSYNCED_ACK_FIRST + 16'(3 + i)));
    rio_expect[f].delete();

    // The flow resumes behind a SYNC with the next sequence
    reg_write(REG_TIMER_CONFIG, TIMER_NORMAL);
    reg_write(REG_ACK_CONFIG, ACK_NORMAL);
    bench::send_packet(f, $urandom_range(64, 4));
    settle();
    loop_resync_flow = -1;
    reg_read(REG_STAT + 4 * STAT_GIVE_UPS, stat);
    if (stat - give_ups_before != 6)
      bench::fail($sformatf("unsynced ACK: GIVE_UPS rose by %0d in all, expected 6", stat - give_ups_before));
    if (resync_frames[f] != 1 || tx_model[f].skips != 0)
      bench::fail($sformatf("unsynced ACK: flow %0d sent %0d RESYNC and %0d SKIP frames, expected 1 and 0",
                            f, resync_frames[f], tx_model[f].skips));
    if (rio_expect[f].size() != 0 || rio_lost[f] != 0)
      bench::fail($sformatf("unsynced ACK: flow %0d did not resume, %0d packets undelivered and %0d lost",
                            f, rio_expect[f].size(), rio_lost[f]));
    bench::set_stalls(10, 85);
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
    eth_rx_frames_ended = 0;
    eth_rx_end_fab = 0;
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
