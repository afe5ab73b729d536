// ----------------------------------------------------------------------------
// rx_smoke_tb.sv  Receive-side unit bench with memory models
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module rx_smoke_tb;

  localparam logic [47:0] OWN_MAC   = 48'h02_11_22_33_44_55;
  localparam logic [15:0] ETHERTYPE = 16'h88B5;

  // --------------------------------------------------------------------------
  // Clock, reset and controls
  // --------------------------------------------------------------------------

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  always #4.1665 core_clk = ~core_clk;

  logic rio_ready_enable = 1'b1;
  int   rio_drain_percent = 100;
  logic eth_full_force = 1'b0;
  int   eth_gap_percent = 0;
  logic eth_line_rate = 1'b0;
  int   line_credit = 0;
  int   line_words = 0;
  int   cycle = 0;
  int   errors = 0;

  always @(posedge core_clk) cycle <= cycle + 1;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------

  logic        eth_rx_valid;
  logic        eth_rx_ready;
  logic [31:0] eth_rx_data;
  logic [3:0]  eth_rx_keep;
  logic        eth_rx_last;
  logic        eth_rx_user;

  logic        p0_req, p0_write, p0_grant, p0_rvalid, p0_lock;
  logic [7:0]  p0_flow, p0_lock_flow;
  logic [17:0] p0_wdata, p0_wmask, p0_rdata;
  logic        p0_rdata_enable;
  logic        p1_req, p1_grant, p1_rvalid;
  logic [7:0]  p1_flow;
  logic [17:0] p1_rdata;

  logic [7:0]  frame_flow;
  logic [15:0] frame_sequence;
  logic [8:0]  frame_length;
  logic        query_held, query_pending, slot_available, slot_open;
  logic        slot_write_valid, slot_close, slot_close_good;
  logic [31:0] slot_write_data;
  logic        write_idle, cut_claim, cut_valid, cut_ready, cut_close, cut_close_user, cut_done;
  logic [45:0] cut_data;
  logic        update_valid, update_free_all, update_moved;
  logic [15:0] update_expected;
  logic        engine_read_request, engine_write_request, engine_read_grant, engine_read_done, engine_write_grant;
  logic [7:0]  engine_flow;
  logic [15:0] engine_write_expected, engine_read_expected;

  logic        rx_ctl_valid;
  logic [2:0]  rx_ctl_type;
  logic [7:0]  rx_ctl_flow;
  logic [15:0] rx_ctl_seq;

  logic        ack_request_valid;
  logic [2:0]  ack_request_kind;
  logic [7:0]  ack_request_flow;
  logic [15:0] ack_request_sequence;

  logic [17:0] stat_event;
  logic [15:0] stat_skip_count;
  logic [5:0]  irq_event;

  logic        rio_write_valid, rio_write_ready, rio_write_hold, rio_write_close, rio_write_close_last, rio_write_close_user;
  logic [45:0] rio_write_data;
  logic        ring_write_enable, ring_read_enable;
  logic [10:0] ring_write_address, ring_read_address;
  logic [31:0] ring_write_data, ring_read_data;
  logic [3:0]  ring_write_mask;
  logic        busy_query_hit;

  logic        ctl_valid;
  logic        ctl_ready;
  logic [2:0]  ctl_type;
  logic [7:0]  ctl_flow;
  logic [15:0] ctl_seq;
  logic        tick;

  // --------------------------------------------------------------------------
  // Units under test
  // --------------------------------------------------------------------------

  erb_rxparse u_rxparse (
    .core_clk, .core_rst_n, .scan_enable (1'b0),
    .cfg_rx_enable (1'b1), .cfg_ethertype (ETHERTYPE), .cfg_src_mac (OWN_MAC),
    .eth_rx_valid, .eth_rx_ready, .eth_rx_data, .eth_rx_keep, .eth_rx_last, .eth_rx_user,
    .eth_rx_fifo_full (eth_full_force),
    .table_req (p0_req), .table_write (p0_write), .table_flow (p0_flow),
    .table_wdata (p0_wdata), .table_wmask (p0_wmask), .table_grant (p0_grant),
    .table_rvalid (p0_rvalid), .table_rdata (p0_rdata), .table_rdata_enable (p0_rdata_enable),
    .table_lock (p0_lock), .table_lock_flow (p0_lock_flow),
    .frame_flow, .frame_sequence, .frame_length, .query_held, .query_pending,
    .slot_available, .slot_open, .slot_write_valid, .slot_write_data, .slot_close, .slot_close_good,
    .write_idle, .cut_claim, .cut_valid, .cut_ready, .cut_data, .cut_close, .cut_close_user, .cut_done,
    .update_valid, .update_expected, .update_free_all, .update_moved,
    .engine_read_request, .engine_write_request, .engine_flow, .engine_write_expected,
    .engine_read_grant, .engine_read_done, .engine_read_expected, .engine_write_grant,
    .rx_ctl_valid, .rx_ctl_type, .rx_ctl_flow, .rx_ctl_seq,
    .ack_request_valid, .ack_request_kind, .ack_request_flow, .ack_request_sequence,
    .stat_event, .stat_skip_count, .irq_event
  );

  erb_reorder #(.N_TRACK (24)) u_reorder (
    .core_clk, .core_rst_n, .scan_enable (1'b0),
    .frame_flow, .frame_sequence, .frame_length, .query_held, .query_pending,
    .slot_available, .slot_open, .slot_write_valid, .slot_write_data, .slot_close, .slot_close_good,
    .write_idle, .cut_claim, .cut_valid, .cut_ready, .cut_data, .cut_close, .cut_close_user, .cut_done,
    .update_valid, .update_expected, .update_free_all, .update_moved,
    .engine_read_request, .engine_write_request, .engine_flow, .engine_write_expected,
    .engine_read_grant, .engine_read_done, .engine_read_expected, .engine_write_grant,
    .rio_write_valid, .rio_write_ready, .rio_write_data, .rio_write_hold,
    .rio_write_close, .rio_write_close_last, .rio_write_close_user,
    .ring_write_enable, .ring_write_address, .ring_write_data, .ring_write_mask,
    .ring_read_enable, .ring_read_address, .ring_read_data,
    .busy_query_flow (8'd0), .busy_query_hit
  );

  erb_ackq u_ackq (
    .core_clk, .core_rst_n,
    .cfg_ack_threshold (8'd4), .cfg_ack_holdoff (16'd8), .tick,
    .request_valid (ack_request_valid), .request_kind (ack_request_kind),
    .request_flow (ack_request_flow), .request_sequence (ack_request_sequence),
    .table_req (p1_req), .table_flow (p1_flow), .table_grant (p1_grant),
    .table_rvalid (p1_rvalid), .table_rdata (p1_rdata),
    .ctl_valid, .ctl_ready, .ctl_type, .ctl_flow, .ctl_seq
  );

  // --------------------------------------------------------------------------
  // Tick and control frame sink
  // --------------------------------------------------------------------------

  assign tick = (cycle % 16) == 0;

  logic ctl_hold = 1'b0;

  always @(negedge core_clk) ctl_ready <= !ctl_hold && (($urandom % 2) == 0);

  typedef struct { int kind; int flow; int seq; } control_t;
  control_t sent_ctl[$];
  control_t received_ctl[$];

  always @(posedge core_clk) begin
    if (ctl_valid && ctl_ready) sent_ctl.push_back('{int'(ctl_type), int'(ctl_flow), int'(ctl_seq)});
    if (rx_ctl_valid) received_ctl.push_back('{int'(rx_ctl_type), int'(rx_ctl_flow), int'(rx_ctl_seq)});
  end

  // --------------------------------------------------------------------------
  // Receive flow table model: p0 first, two cycles from grant to data
  // --------------------------------------------------------------------------

  logic [63:0] flow_table [256];
  logic        table_v1, table_v2, table_w1, table_w2;
  logic [63:0] table_d1, table_d2;

  // A software commit holds p0 off its entry for a few cycles; the stall
  // stands in for it on every entry.
  int   p0_stall_percent = 0;
  logic p0_stall = 1'b0;

  // Commits are at least 10 core cycles apart (five fab_clk wait states).
  int   p0_stall_left = 0;
  int   p0_stall_gap = 0;

  always @(negedge core_clk) begin
    if (p0_stall_left == 0 && p0_stall_gap == 0 && ($urandom % 100) < p0_stall_percent) begin
      p0_stall_left = 1 + $urandom % 3;
      p0_stall_gap = 10;
    end
    p0_stall <= p0_stall_left != 0;
    if (p0_stall_left != 0) p0_stall_left--;
    else if (p0_stall_gap != 0) p0_stall_gap--;
  end

  assign p0_grant = p0_req && !p0_stall;
  assign p1_grant = p1_req && !p0_grant;

  always @(posedge core_clk) begin
    table_v1 <= 1'b0;
    table_w1 <= 1'b0;
    if (p0_grant) begin
      if (p0_write) begin
        for (int b = 0; b < 18; b++) if (p0_wmask[b]) flow_table[p0_flow][b] <= p0_wdata[b];
      end else begin
        table_v1 <= 1'b1;
        table_d1 <= flow_table[p0_flow];
      end
    end else if (p1_grant) begin
      table_w1 <= 1'b1;
      table_d1 <= flow_table[p1_flow];
    end
    table_v2 <= table_v1;
    table_w2 <= table_w1;
    table_d2 <= table_d1;
  end

  assign p0_rvalid = table_v2;
  assign p0_rdata = table_d2[17:0];
  assign p0_rdata_enable = table_d2[48];
  assign p1_rvalid = table_w2;
  assign p1_rdata = table_d2[17:0];

  // table lock must name the flow of every open read-modify-write
  always @(posedge core_clk) begin
    if (p0_grant && p0_write && p0_lock && (p0_flow != p0_lock_flow) && (p0_wmask[16:0] == 17'h1FFFF) && !u_reorder.engine_write_grant) begin
      $error("table write to flow %0d outside lock %0d", p0_flow, p0_lock_flow);
      errors++;
    end
  end

  // --------------------------------------------------------------------------
  // Reorder ring model: old data on a same-address write
  // --------------------------------------------------------------------------

  logic [31:0] ring [2048];
  logic [31:0] ring_r1, ring_r2;

  always @(posedge core_clk) begin
    if (ring_read_enable) ring_r1 <= ring[ring_read_address];
    ring_r2 <= ring_r1;
    if (ring_write_enable) begin
      for (int b = 0; b < 4; b++) if (ring_write_mask[b]) ring[ring_write_address][8*b +: 8] <= ring_write_data[8*b +: 8];
    end
  end

  assign ring_read_data = ring_r2;

  // --------------------------------------------------------------------------
  // RapidIO FIFO write side with one held entry, and a packet checker
  // --------------------------------------------------------------------------

  int          rio_count = 0;
  logic        held_valid = 1'b0;
  logic [45:0] held_entry;
  byte         packet_bytes[$];
  int          packet_flow = -1;
  int          good_packets = 0;
  int          error_packets = 0;

  typedef byte bytes_t[$];
  bytes_t expected[256][$];

  assign rio_write_ready = (rio_count < 16) && rio_ready_enable;

  task automatic publish(input logic [45:0] entry);
    int flow;
    flow = int'(entry[43:36]);
    if (packet_flow >= 0 && packet_flow != flow) begin
      $error("packet of flow %0d interleaved with flow %0d", packet_flow, flow);
      errors++;
    end
    packet_flow = flow;
    for (int b = 0; b < 4; b++) begin
      if (entry[32 + b]) packet_bytes.push_back(entry[8*b +: 8]);
    end
    if (entry[45]) begin
      if (entry[44]) begin
        error_packets++;
      end else if (expected[flow].size() == 0) begin
        $error("unexpected packet on flow %0d (%0d bytes)", flow, packet_bytes.size());
        errors++;
      end else begin
        bytes_t want;
        want = expected[flow].pop_front();
        if (want != packet_bytes) begin
          $error("flow %0d packet differs: %0d bytes, want %0d", flow, packet_bytes.size(), want.size());
          errors++;
        end else begin
          good_packets++;
        end
      end
      packet_bytes.delete();
      packet_flow = -1;
    end
  endtask

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (rio_write_valid && rio_write_ready) begin
        if (rio_write_close) begin
          $error("push and close in one cycle");
          errors++;
        end
        if (held_valid) publish(held_entry);
        held_valid = 1'b0;
        if (rio_write_hold) begin
          held_valid = 1'b1;
          held_entry = rio_write_data;
        end else begin
          publish(rio_write_data);
        end
        rio_count++;
      end else if (rio_write_close) begin
        if (!held_valid) begin
          $error("close without a held entry");
          errors++;
        end else begin
          held_entry[45] = rio_write_close_last;
          held_entry[44] = rio_write_close_user;
          publish(held_entry);
          held_valid = 1'b0;
        end
      end
      if ((rio_count > (held_valid ? 1 : 0)) && (($urandom % 100) < rio_drain_percent)) rio_count--;
    end
  end

  // --------------------------------------------------------------------------
  // Ethernet receive FIFO model
  // --------------------------------------------------------------------------

  typedef struct { logic [31:0] data; logic [3:0] keep; logic last; logic user; int delay; } word_t;
  word_t eth_queue[$];

  // Outputs change only on the falling edge, after the rising edge's pop.
  // In line-rate mode words arrive at 78.125 MHz against the 120 MHz core.
  always @(negedge core_clk) begin
    logic gap;
    gap = ($urandom % 100) < eth_gap_percent;
    if (eth_line_rate) begin
      line_credit += 651;
      if (line_credit >= 1000) begin
        line_credit -= 1000;
        if (line_words < eth_queue.size()) line_words++;
      end
      gap = line_words == 0;
    end
    if (eth_queue.size() != 0 && eth_queue[0].delay > 0) begin
      eth_queue[0].delay--;
      gap = 1'b1;
    end
    eth_rx_valid <= (eth_queue.size() != 0) && !gap;
    eth_rx_data <= (eth_queue.size() != 0) ? eth_queue[0].data : 32'h0;
    eth_rx_keep <= (eth_queue.size() != 0) ? eth_queue[0].keep : 4'h0;
    eth_rx_last <= (eth_queue.size() != 0) ? eth_queue[0].last : 1'b0;
    eth_rx_user <= (eth_queue.size() != 0) ? eth_queue[0].user : 1'b0;
  end

  always @(posedge core_clk) begin
    if (eth_rx_valid && eth_rx_ready) begin
      void'(eth_queue.pop_front());
      if (line_words > 0) line_words--;
    end
  end

  // --------------------------------------------------------------------------
  // Statistics
  // --------------------------------------------------------------------------

  int stat_count [18];
  int skipped_total = 0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      for (int n = 0; n < 18; n++) if (stat_event[n]) stat_count[n]++;
      if (stat_event[16]) skipped_total += int'(stat_skip_count);
    end
  end

  // --------------------------------------------------------------------------
  // Cut-through latency seen by the parser's assertion
  // --------------------------------------------------------------------------

  int latency_max = 0;
  int cut_frames = 0;
  int frame_start = 0;
  int raw_max = 0;

  always @(posedge core_clk) begin
    if (eth_rx_valid && eth_rx_ready && (u_rxparse.word_count_q == 7'd0)) frame_start = cycle;
    if (eth_line_rate && u_rxparse.first_push && ((cycle - frame_start) > raw_max)) raw_max = cycle - frame_start;
    if (u_rxparse.first_push) begin
      cut_frames++;
      if (int'(u_rxparse.latency_q) > latency_max) latency_max = int'(u_rxparse.latency_q);
    end
  end

  // Independent latency count from the ports: cycles from the pop of word 0
  // to the first cut-through push, less the cycles in which the receive FIFO
  // is empty while the parser wants word 1 to 6, or the RapidIO FIFO is full.
  int port_words = 0;
  int port_latency = 0;
  int port_latency_max = 0;
  logic port_counting = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (port_counting && !((eth_rx_ready && !eth_rx_valid && port_words >= 1 && port_words <= 6) || !rio_write_ready)) port_latency++;
      if (u_rxparse.first_push) begin
        if (port_latency > port_latency_max) port_latency_max = port_latency;
        if (port_latency > 13) begin
          $error("cut-through latency %0d counted cycles at the ports", port_latency);
          errors++;
        end
        port_counting = 1'b0;
      end
      if (eth_rx_valid && eth_rx_ready) begin
        if (port_words == 0) begin
          port_counting = 1'b1;
          port_latency = 1;
        end
        port_words = eth_rx_last ? 0 : port_words + 1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Frame builder
  // --------------------------------------------------------------------------

  function automatic bytes_t random_payload(input int length);
    bytes_t payload;
    for (int i = 0; i < length; i++) payload.push_back(byte'($urandom));
    return payload;
  endfunction

  // kind: 0 DATA, 1 ACK, 2 NAK, 3 SYNC, 4 SKIP, 5 REPLY, 6 RESYNC
  task automatic send_frame(input int kind, input int flow, input int seq, input bytes_t payload,
                            input bit bad_check = 0, input bit user = 0, input int cut_words = 0,
                            input int hold_word = -1, input int hold_cycles = 0, input int last_keep = 0);
    bytes_t frame;
    logic [17:0] sum;
    logic [15:0] check;
    int length;
    int words;
    length = payload.size();
    for (int i = 0; i < 6; i++) frame.push_back(byte'(OWN_MAC >> (8 * (5 - i))));
    for (int i = 0; i < 6; i++) frame.push_back(byte'(8'hA0 + i));
    frame.push_back(byte'(ETHERTYPE >> 8));
    frame.push_back(byte'(ETHERTYPE));
    frame.push_back(byte'(8'h10 | kind));
    frame.push_back(byte'(flow));
    frame.push_back(byte'(seq >> 8));
    frame.push_back(byte'(seq));
    frame.push_back(byte'(length >> 8));
    frame.push_back(byte'(length));
    sum = {2'b00, 8'h10 | 8'(kind), 8'(flow)} + 18'(seq & 16'hFFFF) + 18'(length);
    sum = {2'b00, sum[15:0]} + {16'h0, sum[17:16]};
    sum = {2'b00, sum[15:0]} + {16'h0, sum[17:16]};
    check = ~sum[15:0];
    if (bad_check) check = check ^ 16'h0100;
    frame.push_back(byte'(check >> 8));
    frame.push_back(byte'(check));
    foreach (payload[i]) frame.push_back(payload[i]);
    while (frame.size() < 60) frame.push_back(8'h00);
    words = (frame.size() + 3) / 4;
    if (cut_words != 0) words = cut_words;
    for (int k = 0; k < words; k++) begin
      word_t w;
      w.data = 32'h0;
      w.keep = 4'h0;
      for (int b = 0; b < 4; b++) begin
        if (4 * k + b < frame.size()) begin
          w.data[8*b +: 8] = frame[4 * k + b];
          w.keep[b] = 1'b1;
        end
      end
      if (k == words - 1 && last_keep != 0) w.keep = 4'(last_keep);
      if (cut_words != 0 && k == words - 1 && last_keep == 0) w.keep = 4'hF;
      w.last = (k == words - 1);
      w.user = w.last && user;
      w.delay = (k == hold_word) ? hold_cycles : 0;
      eth_queue.push_back(w);
    end
  endtask

  task automatic data_frame(input int flow, input int seq, input int length, input bit expect_delivery);
    bytes_t payload;
    payload = random_payload(length);
    if (expect_delivery) expected[flow].push_back(payload);
    send_frame(0, flow, seq, payload);
  endtask

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $error("%s", message);
      errors++;
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_drained();
    while (eth_queue.size() != 0) @(posedge core_clk);
    idle(200);
  endtask

  function automatic bit control_seen(input control_t list[$], input int kind, input int flow, input int seq);
    foreach (list[i]) if (list[i].kind == kind && list[i].flow == flow && list[i].seq == seq) return 1'b1;
    return 1'b0;
  endfunction

  function automatic int last_ack(input int flow);
    int seq;
    seq = -1;
    foreach (sent_ctl[i]) if (sent_ctl[i].kind == 1 && sent_ctl[i].flow == flow) seq = sent_ctl[i].seq;
    return seq;
  endfunction


  int section_errors = 0;

  // Reset of the three units with the flow table cleared as after reset
  // (unit fields 0, ENABLE set again by software); frames in flight are lost.
  task automatic reset_units();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    eth_queue.delete();
    line_words = 0;
    held_valid = 1'b0;
    packet_bytes.delete();
    packet_flow = -1;
    rio_count = 0;
    for (int f = 0; f < 256; f++) begin
      flow_table[f][47:0] = 48'h0;
      expected[f].delete();
    end
    idle(4);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    idle(2);
  endtask

  function automatic int controls_for_flow(input int flow);
    int count;
    count = 0;
    foreach (sent_ctl[i]) if (sent_ctl[i].flow == flow) count++;
    return count;
  endfunction

  function automatic int controls_of(input int flow, input int kind);
    int count;
    count = 0;
    foreach (sent_ctl[i]) if (sent_ctl[i].flow == flow && sent_ctl[i].kind == kind) count++;
    return count;
  endfunction

  function automatic bit no_resync_after_reply(input int flow);
    bit replied;
    replied = 1'b0;
    foreach (sent_ctl[i]) begin
      if (sent_ctl[i].flow == flow && sent_ctl[i].kind == 5) replied = 1'b1;
      if (sent_ctl[i].flow == flow && sent_ctl[i].kind == 6 && replied) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic section_start();
    section_errors = errors;
  endtask

  task automatic section_end(input string name);
    for (int f = 0; f < 256; f++) begin
      if (expected[f].size() != 0) begin
        $error("%s: flow %0d: %0d packets not delivered", name, f, expected[f].size());
        errors++;
      end
    end
    $display("TEST %s %s", name, (errors == section_errors) ? "PASS" : "FAIL");
  endtask

  // --------------------------------------------------------------------------
  // Scenarios
  // --------------------------------------------------------------------------

  int lengths[7] = '{1, 2, 3, 4, 5, 64, 276};
  int legacy_flows[6] = '{3, 5, 9, 10, 11, 14};
  int rate = 0;

  initial begin
    bytes_t none;
    for (int f = 0; f < 256; f++) flow_table[f] = 64'h0001_0000_0000_0000;
    flow_table[13] = 64'h0;
    idle(4);
    core_rst_n = 1'b1;
    idle(4);

    // every flow starts unsynchronized after the table clear
    foreach (legacy_flows[i]) send_frame(3, legacy_flows[i], 0, none);
    wait_drained();

    // in order, every tail length
    for (int s = 0; s < 7; s++) data_frame(3, s, lengths[s], 1);
    wait_drained();

    // gap repaired by a late frame, then a duplicate
    data_frame(5, 0, 40, 1);
    begin
      bytes_t p1, p2, p3;
      p1 = random_payload(9);
      p2 = random_payload(17);
      p3 = random_payload(100);
      send_frame(0, 5, 2, p2);
      send_frame(0, 5, 3, p3);
      wait_drained();
      expected[5].push_back(p1);
      expected[5].push_back(p2);
      expected[5].push_back(p3);
      send_frame(0, 5, 1, p1);
      wait_drained();
      send_frame(0, 5, 2, p2);
      wait_drained();
    end

    // header check error, then the same frame intact
    send_frame(0, 3, 7, random_payload(30), 1'b1);
    data_frame(3, 7, 30, 1);
    wait_drained();

    // frame error on a cut-through frame, then its replay
    send_frame(0, 3, 8, random_payload(200), 1'b0, 1'b1);
    data_frame(3, 8, 200, 1);
    wait_drained();

    // SYNC to 100, then DATA from there
    send_frame(3, 7, 100, none);
    data_frame(7, 100, 50, 1);
    data_frame(7, 101, 51, 1);
    wait_drained();

    // flow 9 drains a repaired gap while flow 10 arrives in order
    rio_drain_percent = 20;
    begin
      bytes_t p0;
      p0 = random_payload(276);
      expected[9].push_back(p0);
      data_frame(9, 1, 276, 1);
      data_frame(9, 2, 276, 1);
      data_frame(9, 3, 276, 1);
      wait_drained();
      send_frame(0, 9, 0, p0);
      data_frame(10, 0, 120, 1);
      data_frame(10, 1, 121, 1);
      wait_drained();
      idle(2000);
    end
    rio_drain_percent = 100;

    // SKIP forward with a slot held ahead of the new expected sequence
    begin
      bytes_t p5;
      p5 = random_payload(33);
      send_frame(0, 11, 5, p5);
      wait_drained();
      send_frame(4, 11, 3, none);
      wait_drained();
      expected[11].push_back(p5);
      send_frame(4, 11, 5, none);
      send_frame(4, 11, 2, none);
      wait_drained();
    end

    // sequence wrap with a gap on each side
    send_frame(3, 12, 65534, none);
    data_frame(12, 65534, 20, 1);
    begin
      bytes_t pw, pz, po;
      pw = random_payload(21);
      pz = random_payload(22);
      po = random_payload(23);
      send_frame(0, 12, 0, pz);
      send_frame(0, 12, 1, po);
      wait_drained();
      expected[12].push_back(pw);
      expected[12].push_back(pz);
      expected[12].push_back(po);
      send_frame(0, 12, 65535, pw);
      wait_drained();
    end

    // disabled flow and a short frame are header errors
    send_frame(0, 13, 0, random_payload(10));
    send_frame(0, 3, 9, random_payload(100), 1'b0, 1'b0, 20);
    wait_drained();

    // RapidIO stalled with the Ethernet FIFO full: the cut-through gives up
    // and the ACK behind it still reaches the tracker
    rio_ready_enable = 1'b0;
    eth_full_force = 1'b1;
    send_frame(0, 3, 9, random_payload(276));
    send_frame(1, 20, 77, none);
    wait_drained();
    rio_ready_enable = 1'b1;
    eth_full_force = 1'b0;
    data_frame(3, 9, 276, 1);
    wait_drained();

    // in order at the Ethernet line rate, with back-to-back frames queued
    eth_line_rate = 1'b1;
    for (int s = 10; s < 20; s++) data_frame(3, s, 1 + (s * 53) % 276, 1);
    wait_drained();
    eth_line_rate = 1'b0;
    check(raw_max <= 13, $sformatf("raw cut-through latency %0d cycles", raw_max));

    // back-to-back 256-byte payloads, words accepted per 1000 cycles
    begin
      int start_cycle;
      int start_words;
      for (int s = 20; s < 60; s++) data_frame(14, s - 20, 256, 1);
      start_cycle = cycle;
      start_words = stat_count[9];
      while (eth_queue.size() != 0) @(posedge core_clk);
      rate = (stat_count[9] - start_words) * 1000 / (cycle - start_cycle);
      wait_drained();
      check(rate >= 950, $sformatf("receive rate %0d words per 1000 cycles", rate));
    end

    // in order with gaps in the receive stream
    eth_gap_percent = 30;
    for (int s = 20; s < 30; s++) data_frame(3, s, 1 + (s * 37) % 276, 1);
    wait_drained();
    eth_gap_percent = 0;

    idle(3000);

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    for (int f = 0; f < 256; f++) begin
      if (expected[f].size() != 0) begin
        $error("flow %0d: %0d packets not delivered", f, expected[f].size());
        errors++;
      end
    end
    if (u_reorder.slot_valid_q != '0 || u_reorder.slot_open_q != '0) begin
      $error("slots still occupied: %h", u_reorder.slot_valid_q);
      errors++;
    end
    if (u_ackq.entry_valid_q != '0) begin
      $error("acknowledgment queue not empty");
      errors++;
    end
    check(control_seen(sent_ctl, 2, 5, 1), "no NAK 5/1");
    check(control_seen(sent_ctl, 2, 9, 0), "no NAK 9/0");
    check(control_seen(sent_ctl, 5, 7, 100), "no REPLY 7/100");
    check(control_seen(sent_ctl, 5, 11, 3), "no REPLY 11/3");
    check(control_seen(sent_ctl, 5, 11, 2), "no REPLY 11/2");
    check(control_seen(received_ctl, 1, 20, 77), "ACK behind the stalled frame lost");
    check(last_ack(3) == 29, $sformatf("flow 3 last ACK %0d", last_ack(3)));
    check(last_ack(5) == 3, $sformatf("flow 5 last ACK %0d", last_ack(5)));
    check(last_ack(7) == 101, $sformatf("flow 7 last ACK %0d", last_ack(7)));
    check(last_ack(9) == 3, $sformatf("flow 9 last ACK %0d", last_ack(9)));
    check(last_ack(10) == 1, $sformatf("flow 10 last ACK %0d", last_ack(10)));
    check(last_ack(11) == 5, $sformatf("flow 11 last ACK %0d", last_ack(11)));
    check(last_ack(12) == 1, $sformatf("flow 12 last ACK %0d", last_ack(12)));
    check(stat_count[10] == 3, $sformatf("HEADER_ERRORS %0d, want 3", stat_count[10]));
    check(stat_count[17] == 1, $sformatf("FRAME_ERRORS %0d, want 1", stat_count[17]));
    check(stat_count[11] == 1, $sformatf("DUPLICATES %0d, want 1", stat_count[11]));
    check(stat_count[12] == 4, $sformatf("GAPS %0d, want 4", stat_count[12]));
    check(stat_count[13] == 0, $sformatf("SLOT_DROPS %0d, want 0", stat_count[13]));
    // the SYNCs of flows 7 and 12 find them unsynchronized and skip nothing
    check(skipped_total == 3 + 2, $sformatf("SYNC_SKIPPED %0d", skipped_total));


    // ------------------------------------------------------------------------
    // Directed cases of the protocol model and the limits
    // ------------------------------------------------------------------------

    // Release ends between the table read and the decision: the replayed
    // frame behind it must be dropped as a duplicate, never cut through again
    // nor written into the freed slot (protocol model findings 4.6 and 4.7).
    section_start();
    send_frame(3, 40, 0, none);
    wait_drained();
    begin
      int base;
      int duplicates_before;
      base = 0;
      duplicates_before = stat_count[11];
      for (int where = 0; where < 2; where++) begin
        for (int hold = 0; hold < 40; hold++) begin
          bytes_t first, second;
          first = random_payload(1);
          second = random_payload(40);
          send_frame(0, 40, base, first, 1'b0, 1'b1);
          send_frame(0, 40, base + 1, second);
          wait_drained();
          expected[40].push_back(first);
          expected[40].push_back(second);
          send_frame(0, 40, base, first);
          send_frame(0, 40, base + 1, second, 1'b0, 1'b0, 0, (where == 0) ? 4 : 0, hold);
          wait_drained();
          check(expected[40].size() == 0, $sformatf("race hold %0d at word %0d: %0d packets missing", hold, where ? 0 : 4, expected[40].size()));
          expected[40].delete();
          check(u_reorder.slot_valid_q == '0, $sformatf("race hold %0d at word %0d: slot left %h", hold, where ? 0 : 4, u_reorder.slot_valid_q));
          base += 2;
        end
      end
      check(stat_count[11] - duplicates_before == 80, $sformatf("race: DUPLICATES %0d, want 80", stat_count[11] - duplicates_before));
    end
    section_end("release_race");

    // Byte count from the last word's keep: 121 bytes cannot hold a
    // 100-byte payload, so the frame is a header error.
    section_start();
    send_frame(3, 43, 0, none);
    wait_drained();
    begin
      int header_before;
      bytes_t p;
      header_before = stat_count[10];
      p = random_payload(100);
      send_frame(0, 43, 0, p, 1'b0, 1'b0, 0, -1, 0, 4'b0001);
      wait_drained();
      expected[43].push_back(p);
      send_frame(0, 43, 0, p, 1'b0, 1'b0, 0, -1, 0, 4'b0011);
      wait_drained();
      check(expected[43].size() == 0, "keep: intact frame not delivered");
      check(stat_count[10] - header_before == 1, $sformatf("keep: HEADER_ERRORS %0d, want 1", stat_count[10] - header_before));
      check(last_ack(43) == 0, $sformatf("keep: flow 43 last ACK %0d, want 0", last_ack(43)));
    end
    section_end("keep_length");

    // Cut-through latency counted through the previous frame's table write:
    // short frames back to back with the frames already queued, then with
    // p0 held off as a software commit does.
    section_start();
    send_frame(3, 44, 0, none);
    wait_drained();
    latency_max = 0;
    for (int s = 0; s < 40; s++) data_frame(44, s, 1 + (s * 29) % 60, 1);
    wait_drained();
    $display("latency, back-to-back short frames: %0d counted cycles, %0d at the ports", latency_max, port_latency_max);
    p0_stall_percent = 10;
    for (int s = 40; s < 80; s++) data_frame(44, s, 1 + (s * 29) % 276, 1);
    wait_drained();
    p0_stall_percent = 0;
    $display("latency with p0 held off: %0d counted cycles, %0d at the ports", latency_max, port_latency_max);
    check(expected[44].size() == 0, "latency: packets missing");
    section_end("latency_back_to_back");

    // Slot exhaustion: 25 frames ahead of a gap for 24 slots
    section_start();
    send_frame(3, 46, 0, none);
    wait_drained();
    begin
      int drops_before;
      int gaps_before;
      bytes_t held[$];
      bytes_t p;
      drops_before = stat_count[13];
      gaps_before = stat_count[12];
      for (int s = 1; s <= 25; s++) begin
        p = random_payload(8 + s);
        held.push_back(p);
        send_frame(0, 46, s, p);
      end
      wait_drained();
      check(stat_count[13] - drops_before == 1, $sformatf("slots: SLOT_DROPS %0d, want 1", stat_count[13] - drops_before));
      check(stat_count[12] - gaps_before == 1, $sformatf("slots: GAPS %0d, want 1", stat_count[12] - gaps_before));
      check(u_reorder.slot_valid_q == '1, $sformatf("slots: occupancy %h, want all", u_reorder.slot_valid_q));
      data_frame(46, 0, 30, 1);
      for (int s = 0; s < 24; s++) expected[46].push_back(held[s]);
      wait_drained();
      idle(500);
      expected[46].push_back(held[24]);
      send_frame(0, 46, 25, held[24]);
      wait_drained();
      check(u_reorder.slot_valid_q == '0, "slots: occupancy not back to zero");
      check(last_ack(46) == 25, $sformatf("slots: flow 46 last ACK %0d, want 25", last_ack(46)));
    end
    section_end("slot_exhaustion");

    // Full ACK queue: the sink stops, 17 flows owe an ACK, then a gap asks
    // for a NAK. The NAK takes over an entry that owes only an ACK and is
    // sent once the sink runs; the ACK of that entry is dropped and asked
    // for again by the flow's next in-order frame.
    section_start();
    for (int f = 60; f < 78; f++) send_frame(3, f, 0, none);
    wait_drained();
    idle(300);
    ctl_hold = 1'b1;
    for (int f = 60; f < 77; f++) data_frame(f, 0, 20, 1);
    wait_drained();
    check(u_ackq.entry_valid_q == '1, "ackq: queue not full");
    send_frame(0, 77, 1, random_payload(20));
    data_frame(60, 1, 20, 1);
    idle(100);
    check(!control_seen(sent_ctl, 2, 77, 0), "ackq: NAK sent while the sink was stopped");
    ctl_hold = 1'b0;
    wait_drained();
    idle(1000);
    check(control_seen(sent_ctl, 2, 77, 0), "ackq: NAK 77/0 lost");
    begin
      int taken_over[$];
      for (int f = 61; f < 77; f++) begin
        if (last_ack(f) == -1) begin
          taken_over.push_back(f);
        end else begin
          check(last_ack(f) == 0, $sformatf("ackq: flow %0d last ACK %0d, want 0", f, last_ack(f)));
        end
      end
      check(taken_over.size() == 1, $sformatf("ackq: %0d flows of 61 to 76 without an ACK, want 1 (the entry the NAK took over)", taken_over.size()));
      foreach (taken_over[i]) begin
        data_frame(taken_over[i], 1, 20, 1);
        wait_drained();
        idle(500);
        check(last_ack(taken_over[i]) == 1, $sformatf("ackq: flow %0d last ACK %0d after its next in-order frame, want 1", taken_over[i], last_ack(taken_over[i])));
      end
    end
    // an ACK request that finds the queue full may be dropped; the flow's
    // next in-order frame asks again
    data_frame(60, 2, 20, 1);
    wait_drained();
    idle(500);
    check(last_ack(60) == 2, $sformatf("ackq: flow 60 last ACK %0d, want 2", last_ack(60)));
    send_frame(3, 77, 5, none);
    wait_drained();
    check(u_ackq.entry_valid_q == '0, "ackq: queue not empty");
    section_end("ack_queue_full");

    // Reset in mid-traffic, then every flow is unsynchronized and takes only
    // a SYNC: DATA is dropped without ACK or NAK and asks for one RESYNC until
    // the SYNC, SKIP is dropped without REPLY and asks for a RESYNC each time.
    section_start();
    send_frame(3, 45, 0, none);
    wait_drained();
    for (int s = 2; s < 8; s++) data_frame(45, s, 200, 0);
    for (int s = 0; s < 2; s++) data_frame(45, s, 200, 0);
    idle(60 + $urandom % 100);
    reset_units();
    check(u_reorder.slot_valid_q == '0 && u_reorder.slot_open_q == '0, "reset: slots left");
    check(u_ackq.entry_valid_q == '0, "reset: ACK queue entries left");
    begin
      int duplicates_before;
      int skipped_before;
      sent_ctl.delete();
      received_ctl.delete();
      duplicates_before = stat_count[11];
      skipped_before = skipped_total;

      // two DATA frames: one RESYNC, bit 16 set, SYNCED still clear
      send_frame(0, 41, 0, random_payload(30));
      send_frame(0, 41, 5, random_payload(30));
      wait_drained();
      check(stat_count[11] - duplicates_before == 2, $sformatf("reset: DUPLICATES %0d, want 2", stat_count[11] - duplicates_before));
      check(controls_of(41, 6) == 1 && controls_for_flow(41) == 1, $sformatf("reset: flow 41 sent %0d RESYNC of %0d control frames, want 1 of 1",
            controls_of(41, 6), controls_for_flow(41)));
      check(control_seen(sent_ctl, 6, 41, 0), "reset: RESYNC 41 without sequence 0");
      check(flow_table[41][17:16] == 2'b01, $sformatf("reset: flow 41 SYNCED, bit 16 read %b, want 01", flow_table[41][17:16]));

      // SKIP is no longer a SYNC: no REPLY and one RESYNC per copy, and the
      // DATA behind it is not delivered
      send_frame(4, 42, 40000, none);
      wait_drained();
      send_frame(4, 42, 40000, none);
      wait_drained();
      data_frame(42, 40000, 25, 0);
      wait_drained();
      check(controls_of(42, 6) == 3 && controls_for_flow(42) == 3, $sformatf("reset: flow 42 sent %0d RESYNC of %0d control frames, want 3 of 3",
            controls_of(42, 6), controls_for_flow(42)));
      check(stat_count[11] - duplicates_before == 3, $sformatf("reset: DUPLICATES %0d, want 3", stat_count[11] - duplicates_before));

      // SYNC resynchronizes; no RESYNC follows its REPLY
      send_frame(3, 42, 40000, none);
      wait_drained();
      data_frame(42, 40000, 25, 1);
      send_frame(3, 41, 3, none);
      wait_drained();
      data_frame(41, 3, 26, 1);
      data_frame(45, 0, 27, 0);
      wait_drained();
      send_frame(3, 45, 0, none);
      data_frame(45, 0, 28, 1);
      wait_drained();
      idle(500);
      check(control_seen(sent_ctl, 5, 42, 40000), "reset: no REPLY 42/40000");
      check(control_seen(sent_ctl, 5, 41, 3), "reset: no REPLY 41/3");
      check(control_seen(sent_ctl, 6, 45, 0), "reset: no RESYNC 45");
      check(no_resync_after_reply(41) && no_resync_after_reply(42) && no_resync_after_reply(45), "reset: RESYNC after the REPLY to a SYNC");
      check(last_ack(42) == 40000, $sformatf("reset: flow 42 last ACK %0d, want 40000", last_ack(42)));
      check(last_ack(41) == 3, $sformatf("reset: flow 41 last ACK %0d, want 3", last_ack(41)));
      check(last_ack(45) == 0, $sformatf("reset: flow 45 last ACK %0d, want 0", last_ack(45)));
      check(skipped_total == skipped_before, "reset: SYNC_SKIPPED counted on an unsynchronized flow");

      // A SYNC cancels a RESYNC still owed: the sender is held on flow 47's
      // RESYNC while flow 46 owes one, then 46 gets its SYNC
      ctl_hold = 1'b1;
      send_frame(0, 47, 0, random_payload(20));
      wait_drained();
      send_frame(0, 46, 9, random_payload(20));
      wait_drained();
      send_frame(3, 46, 9, none);
      wait_drained();
      ctl_hold = 1'b0;
      idle(200);
      check(controls_of(47, 6) == 1, $sformatf("reset: flow 47 sent %0d RESYNC, want 1", controls_of(47, 6)));
      check(controls_of(46, 6) == 0 && control_seen(sent_ctl, 5, 46, 9), $sformatf("reset: flow 46 sent %0d RESYNC after its SYNC, want 0, and REPLY 46/9",
            controls_of(46, 6)));

      // Requests of one flow merge while its RESYNC is owed: with the sender
      // held on flow 48's RESYNC, two SKIP copies of flow 49 give one RESYNC
      ctl_hold = 1'b1;
      send_frame(0, 48, 0, random_payload(20));
      wait_drained();
      send_frame(4, 49, 7, none);
      send_frame(4, 49, 7, none);
      wait_drained();
      ctl_hold = 1'b0;
      idle(200);
      check(controls_of(48, 6) == 1 && controls_of(49, 6) == 1, $sformatf("reset: flows 48 and 49 sent %0d and %0d RESYNC, want 1 and 1",
            controls_of(48, 6), controls_of(49, 6)));

      // RESYNC from the far end goes to the tracker whatever the receive
      // ENABLE bit (flow 13 is disabled)
      send_frame(6, 13, 0, none);
      send_frame(6, 41, 0, none);
      wait_drained();
      check(control_seen(received_ctl, 6, 13, 0) && control_seen(received_ctl, 6, 41, 0), "reset: RESYNC not passed to the tracker");
      check(u_ackq.entry_valid_q == '0, "reset: ACK queue not empty");
    end
    section_end("reset_unsynchronized");

    $display("cut-through frames %0d, largest counted latency %0d cycles, largest raw latency at line rate %0d cycles", cut_frames, latency_max, raw_max);
    $display("back-to-back receive rate %0d words per 1000 cycles", rate);
    $display("packets %0d good, %0d with tuser; RX_FRAMES %0d; RX_WORDS %0d; control frames sent %0d",
             good_packets, error_packets, stat_count[8], stat_count[9], sent_ctl.size());
    if (errors == 0) $display("RX SMOKE PASS");
    else $fatal(1, "RX SMOKE FAIL: %0d errors", errors);
    $finish;
  end

  initial begin
    #5ms;
    $fatal(1, "timeout");
  end

endmodule
