// ----------------------------------------------------------------------------
// tb_tx.sv  Unit bench of the transmit side
// ----------------------------------------------------------------------------

module tb_tx #(
  parameter int N_TRACK = 24,
  parameter bit RING_RTL = 1'b0
);

  // --------------------------------------------------------------------------
  // Clock, reset, configuration
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;

  always #5 core_clk = ~core_clk;

  logic         cfg_tx_enable;
  logic [255:0] cfg_tx_flow_enable;
  logic [47:0]  cfg_src_mac;
  logic [15:0]  cfg_ethertype;
  logic [15:0]  cfg_prescale;
  logic [7:0]   cfg_timeout;
  logic [3:0]   cfg_try_limit;
  logic [3:0]   cfg_sync_retry;

  // --------------------------------------------------------------------------
  // Units and interconnect
  // --------------------------------------------------------------------------

  logic        rio_valid;
  logic        rio_ready;
  logic [31:0] rio_data;
  logic [3:0]  rio_keep;
  logic        rio_last;
  logic [7:0]  rio_dest;

  logic        p0_req, p0_write, p0_grant, p0_rvalid, p0_lock;
  logic [7:0]  p0_flow, p0_lock_flow;
  logic [63:0] p0_wdata, p0_wmask, p0_rdata;
  logic        p1_req, p1_write, p1_grant, p1_rvalid, p1_lock;
  logic [7:0]  p1_flow, p1_lock_flow;
  logic [63:0] p1_wdata, p1_wmask, p1_rdata;

  logic        window_write_enable;
  logic [10:0] window_write_address;
  logic [31:0] window_write_data;
  logic [3:0]  window_write_mask;
  logic        window_read_enable;
  logic [10:0] window_read_address;
  logic [31:0] window_read_data;

  logic        space_ready;
  logic [10:0] space_start;
  logic        commit_valid;
  logic        commit_ready;
  logic [7:0]  commit_flow;
  logic [15:0] commit_seq;
  logic [6:0]  commit_words;
  logic [1:0]  commit_tail;

  logic        rx_ctl_valid;
  logic [2:0]  rx_ctl_type;
  logic [7:0]  rx_ctl_flow;
  logic [15:0] rx_ctl_seq;

  logic        frame_valid, frame_ready, frame_replay, frame_done;
  logic [4:0]  frame_index, frame_done_index;
  logic [10:0] frame_start;
  logic [6:0]  frame_words;
  logic [1:0]  frame_tail;

  logic        sync_valid, sync_ready;
  logic [2:0]  sync_type;
  logic [7:0]  sync_flow;
  logic [15:0] sync_seq;

  logic        ctl_valid, ctl_ready;
  logic [2:0]  ctl_type;
  logic [7:0]  ctl_flow;
  logic [15:0] ctl_seq;

  logic        mac_req, mac_grant, mac_rvalid;
  logic [7:0]  mac_flow;
  logic [47:0] mac_rdata;

  logic        out_valid, out_ready, out_last;
  logic [31:0] out_data;
  logic [3:0]  out_keep;

  logic        tick;
  logic [7:0]  busy_query_flow;
  logic        busy_query_hit;
  logic [17:0] stat_encap, stat_retx, stat_txsend;
  logic [5:0]  irq_encap, irq_retx;

  erb_encap u_encap (
    .core_clk, .core_rst_n, .scan_enable (1'b0),
    .rio_valid, .rio_ready, .rio_data, .rio_keep, .rio_last, .rio_dest,
    .cfg_tx_enable, .cfg_tx_flow_enable, .cfg_src_mac, .cfg_ethertype,
    .table_req (p0_req), .table_write (p0_write), .table_flow (p0_flow),
    .table_wdata (p0_wdata), .table_wmask (p0_wmask), .table_grant (p0_grant),
    .table_rvalid (p0_rvalid), .table_rdata (p0_rdata), .table_lock (p0_lock),
    .table_lock_flow (p0_lock_flow),
    .window_write_enable, .window_write_address, .window_write_data, .window_write_mask,
    .space_ready, .space_start, .commit_valid, .commit_ready, .commit_flow,
    .commit_seq, .commit_words, .commit_tail,
    .stat_event (stat_encap), .irq_event (irq_encap)
  );

  erb_retx #(.N_TRACK (N_TRACK)) u_retx (
    .core_clk, .core_rst_n, .scan_enable (1'b0),
    .cfg_tx_flow_enable, .cfg_prescale, .cfg_timeout, .cfg_try_limit, .cfg_sync_retry, .tick,
    .space_ready, .space_start, .commit_valid, .commit_ready, .commit_flow,
    .commit_seq, .commit_words, .commit_tail,
    .rx_ctl_valid, .rx_ctl_type, .rx_ctl_flow, .rx_ctl_seq,
    .frame_valid, .frame_ready, .frame_index, .frame_start, .frame_words, .frame_tail,
    .frame_replay, .frame_done, .frame_done_index,
    .sync_valid, .sync_ready, .sync_type, .sync_flow, .sync_seq,
    .mac_req, .mac_flow, .mac_grant, .mac_rvalid, .mac_rdata,
    .table_req (p1_req), .table_write (p1_write), .table_flow (p1_flow),
    .table_wdata (p1_wdata), .table_wmask (p1_wmask), .table_grant (p1_grant),
    .table_rvalid (p1_rvalid), .table_rdata (p1_rdata), .table_lock (p1_lock),
    .table_lock_flow (p1_lock_flow),
    .busy_query_flow, .busy_query_hit,
    .stat_event (stat_retx), .irq_event (irq_retx)
  );

  erb_txsend u_txsend (
    .core_clk, .core_rst_n, .cfg_src_mac, .cfg_ethertype,
    .ctl_valid, .ctl_ready, .ctl_type, .ctl_flow, .ctl_seq,
    .sync_valid, .sync_ready, .sync_type, .sync_flow, .sync_seq,
    .frame_valid, .frame_ready, .frame_index, .frame_start, .frame_words, .frame_tail,
    .frame_replay, .frame_done, .frame_done_index,
    .mac_req, .mac_flow, .mac_grant, .mac_rvalid, .mac_rdata,
    .window_read_enable, .window_read_address, .window_read_data,
    .out_valid, .out_ready, .out_data, .out_keep, .out_last,
    .stat_event (stat_txsend)
  );

  // --------------------------------------------------------------------------
  // Flow table model: p0 first, two-cycle read
  // --------------------------------------------------------------------------

  logic [63:0] flow_table [256];
  logic        p0_valid_1, p0_valid_2, p1_valid_1, p1_valid_2;
  logic [63:0] p0_data_1, p0_data_2, p1_data_1, p1_data_2;
  int          lock_violations;

  assign p0_grant = p0_req;
  assign p1_grant = p1_req & ~p0_req;
  assign p0_rvalid = p0_valid_2;
  assign p0_rdata = p0_data_2;
  assign p1_rvalid = p1_valid_2;
  assign p1_rdata = p1_data_2;

  always @(posedge core_clk) begin
    p0_valid_1 <= p0_grant & ~p0_write;
    p1_valid_1 <= p1_grant & ~p1_write;
    p0_valid_2 <= p0_valid_1;
    p1_valid_2 <= p1_valid_1;
    p0_data_1 <= flow_table[p0_flow];
    p1_data_1 <= flow_table[p1_flow];
    p0_data_2 <= p0_data_1;
    p1_data_2 <= p1_data_1;
    if (p0_grant & p0_write) begin
      flow_table[p0_flow] <= (flow_table[p0_flow] & ~p0_wmask) | (p0_wdata & p0_wmask);
    end
    if (p1_grant & p1_write) begin
      flow_table[p1_flow] <= (flow_table[p1_flow] & ~p1_wmask) | (p1_wdata & p1_wmask);
    end
  end

  // --------------------------------------------------------------------------
  // Ring memory model: read data two cycles after the address
  // --------------------------------------------------------------------------

  logic [31:0] ring [2048];
  logic [31:0] ring_read_1, ring_read_2;

  // RING_RTL selects the project's ring memory with the macro models in
  // place of this model
  if (RING_RTL) begin : g_ring_rtl
    erb_ringram u_window (
      .clock         (core_clk),
      .reset_n       (core_rst_n),
      .write_enable  (window_write_enable),
      .write_address (window_write_address),
      .write_data    (window_write_data),
      .write_mask    (window_write_mask),
      .read_enable   (window_read_enable),
      .read_address  (window_read_address),
      .read_data     (window_read_data)
    );
  end else begin : g_ring_model
    assign window_read_data = ring_read_2;
  end

  always @(posedge core_clk) begin
    ring_read_1 <= window_read_enable ? ring[window_read_address] : 32'hxxxxxxxx;
    ring_read_2 <= ring_read_1;
    if (window_write_enable) begin
      for (int b = 0; b < 4; b++) begin
        if (window_write_mask[b]) begin
          ring[window_write_address][8*b +: 8] <= window_write_data[8*b +: 8];
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Packet source
  // --------------------------------------------------------------------------

  typedef struct {
    int   flow;
    int   length;
    byte  payload [$];
  } packet_t;

  packet_t source_queue [$];
  int      source_gap_percent;
  int      source_word;
  int      sent_packets;
  int      accepted;

  // payload of (flow, sequence) as accepted; the bench assigns sequences
  byte     expected_payload [int][$];
  int      next_seq [256];

  function automatic int key(int flow, int seq);
    return flow * 65536 + seq;
  endfunction

  task automatic queue_packet(int flow, int length);
    packet_t packet;
    packet.flow = flow;
    packet.length = length;
    for (int i = 0; i < length; i++) begin
      packet.payload.push_back(byte'($urandom));
    end
    source_queue.push_back(packet);
    if (length <= 276 && cfg_tx_flow_enable[flow] && cfg_tx_enable) begin
      expected_payload[key(flow, next_seq[flow])] = packet.payload;
      next_seq[flow] = (next_seq[flow] + 1) % 65536;
      accepted++;
    end
  endtask

  // drive at the falling edge, sample the handshake at the rising edge
  logic rio_taken;
  always @(posedge core_clk) begin
    rio_taken <= rio_valid & rio_ready;
  end

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      rio_valid <= 1'b0;
      source_word = 0;
    end else begin
      if (rio_taken) begin
        if (rio_last) begin
          void'(source_queue.pop_front());
          source_word = 0;
          sent_packets++;
        end else begin
          source_word++;
        end
      end
      if (source_queue.size() != 0 && ($urandom % 100) >= source_gap_percent) begin
        packet_t packet;
        int      base;
        packet = source_queue[0];
        base = source_word * 4;
        rio_valid <= 1'b1;
        rio_dest <= 8'(packet.flow);
        rio_last <= base + 4 >= packet.length;
        for (int b = 0; b < 4; b++) begin
          rio_keep[b] <= base + b < packet.length;
          rio_data[8*b +: 8] <= (base + b < packet.length) ? packet.payload[base + b] : 8'h00;
        end
      end else begin
        rio_valid <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control requests towards erb_txsend, as erb_ackq makes them
  // --------------------------------------------------------------------------

  typedef struct {
    int kind;
    int flow;
    int seq;
  } control_t;

  control_t control_queue [$];
  control_t control_sent [$];

  always @(negedge core_clk) begin
    if (!core_rst_n) begin
      ctl_valid <= 1'b0;
    end else begin
      if (control_queue.size() != 0) begin
        ctl_valid <= 1'b1;
        ctl_type <= 3'(control_queue[0].kind);
        ctl_flow <= 8'(control_queue[0].flow);
        ctl_seq <= 16'(control_queue[0].seq);
      end else begin
        ctl_valid <= 1'b0;
      end
    end
  end

  always @(posedge core_clk) begin
    if (ctl_valid & ctl_ready) begin
      control_sent.push_back(control_queue.pop_front());
    end
  end

  // --------------------------------------------------------------------------
  // Remote receiver: checks frames, answers with ACK, NAK and REPLY
  // --------------------------------------------------------------------------

  typedef struct {
    longint due;
    int     kind;
    int     flow;
    int     seq;
  } event_t;

  event_t event_queue [$];
  longint cycle;
  int     ack_delay;
  int     expected [256];
  bit     known [256];
  bit     held [int];
  bit     nak_sent [int];
  int     drop_first [int];
  bit     link_down;
  bit     acks_lost;
  int     skipped;
  bit     delivered_set [int];
  bit     sent_once [int];
  bit     sync_open [256];
  int     sync_open_seq [256];
  bit     skip_open [256];
  int     skip_open_seq [256];
  bit     need_sync [256];
  longint quiet_end;
  int     lost_frames;
  int     delivered;
  int     data_frames;
  int     sync_frames;
  int     skip_frames;
  int     control_frames;
  int     errors;
  int     duplicate_frames;
  byte    frame [$];
  int     out_words;
  int     frame_bubbles;
  bit     in_frame;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  task automatic send_event(int kind, int flow, int seq);
    event_t item;
    item.due = cycle + ack_delay;
    item.kind = kind;
    item.flow = flow;
    item.seq = seq % 65536;
    event_queue.push_back(item);
  endtask

  always @(negedge core_clk) begin
    rx_ctl_valid <= 1'b0;
    if (event_queue.size() != 0 && event_queue[0].due <= cycle) begin
      rx_ctl_valid <= 1'b1;
      rx_ctl_type <= 3'(event_queue[0].kind);
      rx_ctl_flow <= 8'(event_queue[0].flow);
      rx_ctl_seq <= 16'(event_queue[0].seq);
      if (event_queue[0].kind == 5) begin
        if (sync_open[event_queue[0].flow] && sync_open_seq[event_queue[0].flow] == event_queue[0].seq) sync_open[event_queue[0].flow] = 1'b0;
        if (skip_open[event_queue[0].flow] && skip_open_seq[event_queue[0].flow] == event_queue[0].seq) skip_open[event_queue[0].flow] = 1'b0;
      end
      void'(event_queue.pop_front());
    end
  end

  task automatic deliver(int flow, int seq);
    if (delivered_set.exists(key(flow, seq))) fail($sformatf("flow %0d seq %0d delivered twice", flow, seq));
    delivered_set[key(flow, seq)] = 1'b1;
    delivered++;
  endtask

  // frames held ahead of a gap follow a forward move of expected
  task automatic drain_held(int flow);
    while (held.exists(key(flow, expected[flow]))) begin
      held.delete(key(flow, expected[flow]));
      deliver(flow, expected[flow]);
      expected[flow] = (expected[flow] + 1) % 65536;
    end
  endtask

  function automatic int field16(int offset);
    return {frame[offset], frame[offset + 1]};
  endfunction

  task automatic check_frame();
    int     kind;
    int     flow;
    int     seq;
    int     length;
    int     sum;
    longint mac;
    control_t control;
    if (frame.size() < 22) begin
      fail($sformatf("frame of %0d bytes", frame.size()));
      return;
    end
    flow = frame[15];
    kind = frame[14] & 8'h0F;
    seq = field16(16);
    length = field16(18);
    mac = {frame[0], frame[1], frame[2], frame[3], frame[4], frame[5]};
    if (mac != flow_table[flow][47:0]) fail($sformatf("destination MAC %h flow %0d", mac, flow));
    mac = {frame[6], frame[7], frame[8], frame[9], frame[10], frame[11]};
    if (mac != cfg_src_mac) fail("source MAC");
    if (field16(12) != cfg_ethertype) fail("EtherType");
    if ((frame[14] >> 4) != 1) fail("version");
    sum = field16(14) + field16(16) + field16(18) + field16(20);
    sum = (sum & 16'hFFFF) + (sum >> 16);
    sum = (sum & 16'hFFFF) + (sum >> 16);
    if (sum != 16'hFFFF) fail($sformatf("header check, sum %h", sum));
    if (kind != 0) begin
      if (length != 0 || frame.size() != 22) fail("control frame size");
    end
    // rules of the sender, checked on every frame it sends
    case (kind)
      0: begin
        if (need_sync[flow]) fail($sformatf("DATA flow %0d before its SYNC after reset", flow));
        if (sync_open[flow]) fail($sformatf("DATA flow %0d seq %0d while its SYNC is unanswered", flow, seq));
        if (skip_open[flow] && !sent_once.exists(key(flow, seq))) fail($sformatf("new DATA flow %0d seq %0d while its SKIP is unanswered", flow, seq));
        sent_once[key(flow, seq)] = 1'b1;
      end
      3: begin
        if (cycle < quiet_end) fail($sformatf("SYNC flow %0d inside the quiet time after reset", flow));
        need_sync[flow] = 1'b0;
        sync_open[flow] = 1'b1;
        sync_open_seq[flow] = seq;
      end
      4: begin
        skip_open[flow] = 1'b1;
        skip_open_seq[flow] = seq;
      end
      default: ;
    endcase
    if (link_down) begin
      lost_frames++;
      if (kind == 1 || kind == 2 || kind == 5) void'(control_sent.pop_front());
      return;
    end
    case (kind)
      0: begin
        data_frames++;
        if (frame.size() != 22 + length) fail($sformatf("DATA size %0d length %0d", frame.size(), length));
        if (!expected_payload.exists(key(flow, seq))) begin
          fail($sformatf("DATA flow %0d seq %0d never sent", flow, seq));
        end else begin
          byte payload [$];
          payload = expected_payload[key(flow, seq)];
          if (payload.size() != length) fail("length field");
          for (int i = 0; i < length && i < payload.size(); i++) begin
            if (frame[22 + i] !== payload[i]) begin
              fail($sformatf("payload byte %0d flow %0d seq %0d", i, flow, seq));
              break;
            end
          end
        end
        if (drop_first.exists(key(flow, seq)) && drop_first[key(flow, seq)] > 0) begin
          drop_first[key(flow, seq)]--;
        end else if (!known[flow]) begin
          fail($sformatf("DATA flow %0d before SYNC", flow));
        end else if (seq == expected[flow]) begin
          deliver(flow, seq);
          expected[flow] = (expected[flow] + 1) % 65536;
          drain_held(flow);
          if (!acks_lost) send_event(1, flow, expected[flow] - 1 + 65536);
        end else if (((seq - expected[flow]) & 16'hFFFF) < 16'h8000) begin
          held[key(flow, seq)] = 1'b1;
          if (!nak_sent.exists(key(flow, expected[flow]))) begin
            nak_sent[key(flow, expected[flow])] = 1'b1;
            if (!link_down) send_event(2, flow, expected[flow]);
          end
        end else begin
          duplicate_frames++;
          if (!acks_lost) send_event(1, flow, expected[flow] - 1 + 65536);
        end
      end
      3: begin
        sync_frames++;
        if (known[flow] && expected[flow] != seq) begin
          $display("NOTE cycle %0d: SYNC flow %0d moves %0d to %0d", cycle, flow, expected[flow], seq);
          if (((seq - expected[flow]) & 16'hFFFF) < 16'h8000) skipped += (seq - expected[flow]) & 16'hFFFF;
        end
        known[flow] = 1'b1;
        expected[flow] = seq;
        if (!link_down) send_event(5, flow, seq);
      end
      4: begin
        skip_frames++;
        if (known[flow] && ((seq - expected[flow]) & 16'hFFFF) < 16'h8000) begin
          skipped += (seq - expected[flow]) & 16'hFFFF;
          expected[flow] = seq;
          drain_held(flow);
        end
        if (!link_down) send_event(5, flow, seq);
      end
      default: begin
        control_frames++;
        if (control_sent.size() == 0) begin
          fail("control frame not requested");
        end else begin
          control = control_sent.pop_front();
          if (control.kind != kind || control.flow != flow || control.seq != seq) fail($sformatf("control frame fields: sent %0d/%0d/%0d wanted %0d/%0d/%0d", kind, flow, seq, control.kind, control.flow, control.seq));
        end
      end
    endcase
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n & out_valid & out_ready) begin
      out_words++;
      for (int b = 0; b < 4; b++) begin
        if (out_keep[b]) frame.push_back(out_data[8*b +: 8]);
      end
      if (out_last) begin
        check_frame();
        frame.delete();
      end
      in_frame <= ~out_last;
    end else if (core_rst_n & in_frame & out_ready & ~out_valid) begin
      frame_bubbles++;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  int stat_count [18];
  int irq_count [6];
  int space_wait;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int n = 0; n < 18; n++) begin
        stat_count[n] += int'(stat_encap[n] | stat_retx[n] | stat_txsend[n]);
      end
      for (int n = 0; n < 6; n++) begin
        irq_count[n] += int'(irq_encap[n] | irq_retx[n]);
      end
      space_wait += int'(rio_valid & ~space_ready & (u_encap.phase == 0));
    end
  end

  // commits in the cycle after a REPLY closed the flow's entry
  int   reply_edge_commits;
  logic reply_closed;
  logic [7:0] reply_closed_flow;

  always @(posedge core_clk) begin
    reply_closed <= u_retx.reply_close;
    reply_closed_flow <= u_retx.event_flow;
    if (u_retx.commit_fire & reply_closed & (u_retx.commit_flow == reply_closed_flow)) begin
      reply_edge_commits++;
    end
  end

  // descriptors given up, at the try limit or because their flow was
  // disabled; none may be taken for sending afterwards
  bit given_up [int];
  int given_up_delivered;

  always @(posedge core_clk) begin
    if (core_rst_n & (u_retx.giveup_start | u_retx.scan_drop)) begin
      given_up[key(u_retx.scan_flow, u_retx.scan_seq)] = 1'b1;
    end
    if (core_rst_n & u_retx.frame_take) begin
      if (given_up.exists(key(u_retx.desc_flow[u_retx.frame_index], u_retx.desc_seq[u_retx.frame_index]))) begin
        fail($sformatf("flow %0d seq %0d taken for sending after its give-up",
                       u_retx.desc_flow[u_retx.frame_index], u_retx.desc_seq[u_retx.frame_index]));
      end
    end
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  task automatic wait_idle(int limit);
    int quiet;
    quiet = 0;
    for (int c = 0; c < limit && quiet < quiet_cycles; c++) begin
      @(posedge core_clk);
      if (source_queue.size() == 0 && !out_valid && event_queue.size() == 0 && control_queue.size() == 0) quiet++;
      else quiet = 0;
    end
  endtask

  task automatic check_retired();
    for (int f = 0; f < 256; f++) begin
      busy_query_flow = 8'(f);
      #1;
      if (busy_query_hit) fail($sformatf("flow %0d still has descriptors", f));
    end
  endtask

  task automatic report(string name);
    $display("%s: packets %0d data %0d delivered %0d skipped %0d lost %0d sync %0d skip %0d control %0d duplicates %0d bubbles %0d errors %0d",
             name, sent_packets, data_frames, delivered, skipped, lost_frames, sync_frames, skip_frames, control_frames,
             duplicate_frames, frame_bubbles, errors);
    $display("%s: stats tx_frames %0d words %0d retransmits %0d timeouts %0d tx_naks %0d tx_acks %0d rx_naks %0d rx_acks %0d give_ups %0d oversize %0d; irq give_up %0d oversize %0d disabled %0d",
             name, stat_count[0], stat_count[1], stat_count[2], stat_count[3], stat_count[4], stat_count[5],
             stat_count[6], stat_count[7], stat_count[14], stat_count[15], irq_count[0], irq_count[3], irq_count[5]);
  endtask

  string test_name;
  int    quiet_cycles = 400;
  int    window_words;
  longint window_start;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "basic";
    cfg_tx_enable = 1'b1;
    cfg_tx_flow_enable = '1;
    cfg_src_mac = 48'h02_AA_BB_CC_DD_EE;
    cfg_ethertype = 16'h88B5;
    cfg_prescale = 16'd4;
    cfg_timeout = 8'd60;
    cfg_try_limit = 4'd3;
    cfg_sync_retry = 4'd2;
    ack_delay = 30;
    source_gap_percent = 10;
    out_ready = 1'b1;
    busy_query_flow = '0;
    cycle = 0;
    for (int f = 0; f < 256; f++) begin
      flow_table[f] = {16'd0, 40'h02_10_20_30_40, 8'(f)};
      next_seq[f] = 0;
    end
    repeat (5) @(posedge core_clk);
    core_rst_n <= 1'b1;
    repeat (5) @(posedge core_clk);

    case (test_name)
      "basic": begin
        for (int p = 0; p < 60; p++) begin
          queue_packet($urandom % 5, 1 + $urandom % 276);
        end
        fork
          forever begin
            @(negedge core_clk);
            out_ready = ($urandom % 100) < 70;
          end
        join_none
        wait_idle(100000);
      end
      "drops": begin
        cfg_tx_flow_enable[9] = 1'b0;
        queue_packet(3, 100);
        queue_packet(3, 277);
        queue_packet(9, 40);
        queue_packet(3, 300);
        queue_packet(3, 276);
        queue_packet(3, 1);
        queue_packet(9, 4);
        queue_packet(3, 2);
        wait_idle(100000);
        if (stat_count[15] != 2 || irq_count[3] != 2) fail("oversize count");
        if (irq_count[5] != 2) fail("disabled count");
      end
      "loss": begin
        // lose the first copy of some frames: NAK and timeout replays
        drop_first[key(1, 3)] = 1;
        drop_first[key(1, 7)] = 2;
        drop_first[key(2, 5)] = 1;
        drop_first[key(2, 11)] = 1;
        for (int p = 0; p < 40; p++) begin
          queue_packet(1 + $urandom % 2, 1 + $urandom % 276);
        end
        queue_packet(1, 64);
        wait_idle(200000);
        if (stat_count[2] == 0) fail("no retransmits");
      end
      "giveup": begin
        // the link goes down after the flow is synced: frames give up and
        // SKIP follows; the flow stays synced through the outage
        queue_packet(4, 64);
        queue_packet(4, 64);
        repeat (400) @(posedge core_clk);
        link_down = 1'b1;
        for (int p = 0; p < 6; p++) begin
          queue_packet(4, 64);
        end
        repeat (6000) @(posedge core_clk);
        link_down = 1'b0;
        repeat (400) @(posedge core_clk);
        for (int p = 0; p < 6; p++) begin
          queue_packet(4, 64);
        end
        wait_idle(200000);
        if (stat_count[14] != 6) fail("give-up count");
        if (skip_frames == 0) fail("no SKIP frame");
      end
      "saturate": begin
        source_gap_percent = 0;
        for (int p = 0; p < 200; p++) begin
          queue_packet(p % 4, 256);
        end
        if (!$test$plusargs("data_only")) begin
          fork
            forever begin
              repeat (280) @(posedge core_clk);
              control_queue.push_back('{1, 7, int'($urandom_range(65535))});
            end
          join_none
        end
        repeat (3000) @(posedge core_clk);
        window_words = out_words;
        window_start = cycle;
        repeat (8000) @(posedge core_clk);
        $display("FIGURE tx_words_per_kcycle %0d", (out_words - window_words) * 1000 / (cycle - window_start));
        if ((out_words - window_words) * 1000 / (cycle - window_start) < 950) fail("throughput");
        wait_idle(100000);
      end
      "wrap": begin
        // flow 6 crosses the 2^16 sequence wrap with a loss on each side
        flow_table[6][63:48] = 16'hFFF8;
        next_seq[6] = 16'hFFF8;
        drop_first[key(6, 16'hFFFC)] = 1;
        drop_first[key(6, 16'h0002)] = 1;
        for (int p = 0; p < 24; p++) begin
          queue_packet(6, 1 + $urandom % 276);
        end
        wait_idle(200000);
        if (stat_count[2] == 0) fail("no retransmits");
      end
      "full": begin
        // slow acknowledgments: the tracker fills and the encapsulator waits
        ack_delay = 1500;
        cfg_prescale = 16'd32;
        cfg_timeout = 8'd200;
        quiet_cycles = 8000;
        for (int p = 0; p < 80; p++) begin
          queue_packet($urandom % 3, 1 + $urandom % 64);
        end
        wait_idle(400000);
        if (stat_count[2] != 0) fail("retransmits without loss");
        if (space_wait == 0) fail("tracker never full");
        $display("full: %0d cycles waiting for a descriptor or space", space_wait);
      end
      "outage": begin
        // sequence 1 is lost on every copy and gives up while sequence 2,
        // lost twice, is still tracked; new packets follow before the REPLY
        queue_packet(4, 64);
        queue_packet(4, 64);
        drop_first[key(4, 1)] = 1000;
        drop_first[key(4, 2)] = 2;
        repeat (550) @(posedge core_clk);
        queue_packet(4, 64);
        for (int c = 0; c < 20000 && stat_count[14] == 0; c++) @(posedge core_clk);
        queue_packet(4, 64);
        queue_packet(4, 64);
        wait_idle(200000);
        if (stat_count[14] != 1) fail("give-up count");
      end
      "skiphold": begin
        // new packets of the flow are committed but unsent when sequence 1
        // gives up; they must wait for the SKIP's REPLY
        queue_packet(4, 64);
        queue_packet(4, 64);
        drop_first[key(4, 1)] = 1000;
        for (int c = 0; c < 20000 && stat_count[3] < 2; c++) @(posedge core_clk);
        repeat (100) @(posedge core_clk);
        out_ready = 1'b0;
        for (int p = 0; p < 3; p++) begin
          queue_packet(4, 64);
        end
        for (int c = 0; c < 20000 && stat_count[14] == 0; c++) @(posedge core_clk);
        repeat (20) @(posedge core_clk);
        out_ready = 1'b1;
        wait_idle(200000);
        if (stat_count[14] != 1) fail("give-up count");
      end
      "syncreplay": begin
        // frames of flow 5 are delivered but their ACKs are lost; the flow
        // is disabled and enabled again while they are tracked. They are
        // given up at the disable and never replayed, and the new SYNC
        // carries the next sequence
        acks_lost = 1'b1;
        for (int p = 0; p < 3; p++) begin
          queue_packet(5, 64);
        end
        for (int c = 0; c < 20000 && data_frames < 3; c++) @(posedge core_clk);
        repeat (20) @(posedge core_clk);
        cfg_tx_flow_enable[5] = 1'b0;
        repeat (4) @(posedge core_clk);
        cfg_tx_flow_enable[5] = 1'b1;
        acks_lost = 1'b0;
        ack_delay = 1000;
        queue_packet(5, 64);
        queue_packet(5, 64);
        for (int c = 0; c < 20000 && sync_frames < 2; c++) @(posedge core_clk);
        ack_delay = 30;
        wait_idle(200000);
        if (stat_count[2] != 0) fail("frames of the disabled flow replayed");
        if (stat_count[14] != 3) fail($sformatf("%0d frames given up at the disable, 3 in flight", stat_count[14]));
      end
      "disable": begin
        // flow 7 is disabled for two cycles with frames in flight: one lost
        // on every copy, two held by the receiver behind it, and three
        // committed while the output is stalled, two of them taken by the
        // arbiter. All six are given up at once, the new SYNC moves the
        // receiver past them, and the flow resumes
        queue_packet(7, 64);
        queue_packet(7, 64);
        for (int c = 0; c < 20000 && delivered < 2; c++) @(posedge core_clk);
        drop_first[key(7, 2)] = 1000;
        for (int p = 0; p < 3; p++) begin
          queue_packet(7, 64);
        end
        for (int c = 0; c < 20000 && data_frames < 5; c++) @(posedge core_clk);
        repeat (40) @(posedge core_clk);
        out_ready = 1'b0;
        for (int p = 0; p < 3; p++) begin
          queue_packet(7, 64);
        end
        for (int c = 0; c < 20000 && u_retx.desc_count < 6; c++) @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        if (stat_count[3] != 0) fail("a timeout before the disable");
        cfg_tx_flow_enable[7] = 1'b0;
        repeat (2) @(posedge core_clk);
        cfg_tx_flow_enable[7] = 1'b1;
        out_ready = 1'b1;
        for (int p = 0; p < 3; p++) begin
          queue_packet(7, 64);
        end
        wait_idle(200000);
        if (stat_count[14] != 6) fail($sformatf("%0d frames given up, 6 in flight at the disable", stat_count[14]));
        if (skip_frames != 0) fail("a SKIP for frames given up by the disable");
      end
      "resync": begin
        // The far ends of flows 9 and 10 deliver three and two frames, lose
        // their ACKs and reset. Their RESYNCs, 15 cycles apart, give all
        // five up within a scan round (GIVE_UPS, IRQ bit 0, no TIMEOUTS, no
        // replay), the next packet of flow 9 opens a SYNC with the next
        // sequence, and a RESYNC while that SYNC is open, or of a flow that
        // never sent, changes nothing.
        longint start;
        cfg_timeout = 8'd200;
        queue_packet(9, 64);
        queue_packet(10, 64);
        wait_idle(100000);
        acks_lost = 1'b1;
        for (int p = 0; p < 3; p++) begin
          queue_packet(9, 64);
        end
        queue_packet(10, 64);
        queue_packet(10, 64);
        for (int c = 0; c < 20000 && data_frames < 7; c++) @(posedge core_clk);
        repeat (10) @(posedge core_clk);
        acks_lost = 1'b0;
        send_event(6, 9, 0);
        repeat (15) @(posedge core_clk);
        send_event(6, 10, 0);
        send_event(6, 11, 0);
        start = cycle;
        for (int c = 0; c < 1000 && stat_count[14] < 5; c++) @(posedge core_clk);
        if (stat_count[14] != 5) fail($sformatf("%0d frames given up at the RESYNCs, 5 tracked", stat_count[14]));
        if (cycle - start > longint'(ack_delay + 4 + 2 * N_TRACK)) fail($sformatf("give-ups took %0d cycles", cycle - start));
        if (irq_count[0] != 5) fail($sformatf("irq_event[0] %0d times, 5 give-ups", irq_count[0]));
        ack_delay = 600;
        queue_packet(9, 64);
        for (int c = 0; c < 20000 && sync_frames < 2; c++) @(posedge core_clk);
        repeat (40) @(posedge core_clk);
        event_queue.push_front('{cycle, 6, 9, 0});
        ack_delay = 30;
        wait_idle(200000);
        if (sync_frames < 2) fail("no SYNC after the RESYNC");
        if (stat_count[14] != 5) fail($sformatf("%0d give-ups, the RESYNC during the SYNC gave up more", stat_count[14]));
        if (stat_count[3] != 0 || stat_count[2] != 0) fail($sformatf("%0d timeouts and %0d replays", stat_count[3], stat_count[2]));
        if (delivered != 8 || skip_frames != 0) fail($sformatf("%0d delivered and %0d SKIP frames, 8 and 0 expected", delivered, skip_frames));
      end
      "reset": begin
        // reset after traffic; answers to frames from before the reset
        // arrive in the quiet time and must be dropped
        longint reset_end;
        for (int p = 0; p < 4; p++) begin
          queue_packet(2, 64);
        end
        wait_idle(100000);
        core_rst_n <= 1'b0;
        repeat (10) @(posedge core_clk);
        flow_table[2][63:48] = 16'd0;
        next_seq[2] = 0;
        for (int s = 0; s < 8; s++) begin
          delivered_set.delete(key(2, s));
          sent_once.delete(key(2, s));
        end
        foreach (need_sync[f]) need_sync[f] = 1'b1;
        core_rst_n <= 1'b1;
        reset_end = cycle;
        quiet_end = reset_end + 16 * cfg_sync_retry * cfg_prescale;
        for (int p = 0; p < 3; p++) begin
          queue_packet(2, 64);
        end
        for (int d = 40; d <= 100; d += 20) begin
          event_queue.push_back('{reset_end + d, 5, 2, 0});
          event_queue.push_back('{reset_end + d + 5, 1, 2, 3});
          event_queue.push_back('{reset_end + d + 10, 2, 2, 0});
        end
        wait_idle(100000);
        if (sync_frames < 2) fail("no SYNC after reset");
      end
      "replyedge": begin
        // the second packet of a new flow commits at a sweep of offsets
        // around the REPLY to the flow's SYNC; one lands in the cycle after
        // the REPLY closes the entry and must not be held
        source_gap_percent = 0;
        for (int k = 0; k < 69; k++) begin
          queue_packet(20 + k, 64);
          queue_packet(20 + k, 4 * k + 1);
          wait_idle(20000);
        end
        if (reply_edge_commits == 0) fail("no commit in the cycle after a REPLY");
        $display("replyedge: %0d commits in the cycle after a REPLY", reply_edge_commits);
      end
      "naktries": begin
        // NAK replays of a lost frame do not count toward the try limit
        queue_packet(3, 64);
        repeat (200) @(posedge core_clk);
        drop_first[key(3, 1)] = 1000;
        queue_packet(3, 64);
        for (int c = 0; c < 20000 && data_frames < 2; c++) @(posedge core_clk);
        for (int n = 0; n < 3; n++) begin
          repeat (20) @(posedge core_clk);
          send_event(2, 3, 1);
        end
        for (int c = 0; c < 20000 && stat_count[14] == 0; c++) @(posedge core_clk);
        wait_idle(100000);
        if (stat_count[3] != cfg_try_limit) fail($sformatf("give-up after %0d timeouts, try limit %0d", stat_count[3], cfg_try_limit));
      end
      default: fail("unknown test");
    endcase

    check_retired();
    foreach (given_up[k]) begin
      if (delivered_set.exists(k)) given_up_delivered++;
    end
    if (skipped + given_up_delivered != stat_count[14]) fail($sformatf("receiver skipped %0d frames and got %0d of those given up, %0d given up", skipped, given_up_delivered, stat_count[14]));
    if (delivered + skipped != accepted) fail($sformatf("delivered %0d and skipped %0d of %0d packets", delivered, skipped, accepted));
    if (frame_bubbles != 0 && test_name == "saturate") fail("bubbles inside frames");
    if (source_queue.size() != 0) fail("source not drained");
    foreach (expected[f]) begin
      if (known[f] && expected[f] != next_seq[f]) begin
        fail($sformatf("flow %0d expected %0d, sent up to %0d", f, expected[f], next_seq[f]));
      end
    end
    report(test_name);
    if (errors != 0) $error("FAIL %s", test_name);
    else $display("PASS %s", test_name);
    $finish;
  end

endmodule
