// ----------------------------------------------------------------------------
// erb_retx.sv  Retransmit tracker and SYNC/SKIP table
// ----------------------------------------------------------------------------

module erb_retx #(
  parameter int N_TRACK = 24
) (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          scan_enable,

  // configuration
  input  logic [255:0]  cfg_tx_flow_enable,
  input  logic [15:0]   cfg_prescale,
  input  logic [7:0]    cfg_timeout,
  input  logic [3:0]    cfg_try_limit,
  input  logic [3:0]    cfg_sync_retry,
  output logic          tick,

  // space and descriptor for erb_encap
  output logic          space_ready,
  output logic [10:0]   space_start,
  input  logic          commit_valid,
  output logic          commit_ready,
  input  logic [7:0]    commit_flow,
  input  logic [15:0]   commit_seq,
  input  logic [6:0]    commit_words,
  input  logic [1:0]    commit_tail,

  // ACK, NAK, REPLY and RESYNC from erb_rxparse
  input  logic          rx_ctl_valid,
  input  logic [2:0]    rx_ctl_type,
  input  logic [7:0]    rx_ctl_flow,
  input  logic [15:0]   rx_ctl_seq,

  // DATA frames (new and replay) for erb_txsend
  output logic          frame_valid,
  input  logic          frame_ready,
  output logic [4:0]    frame_index,
  output logic [10:0]   frame_start,
  output logic [6:0]    frame_words,
  output logic [1:0]    frame_tail,
  output logic          frame_replay,
  input  logic          frame_done,
  input  logic [4:0]    frame_done_index,

  // SYNC and SKIP frames for erb_txsend
  output logic          sync_valid,
  input  logic          sync_ready,
  output logic [2:0]    sync_type,
  output logic [7:0]    sync_flow,
  output logic [15:0]   sync_seq,

  // destination MAC lookup for erb_txsend, shares port p1
  input  logic          mac_req,
  input  logic [7:0]    mac_flow,
  output logic          mac_grant,
  output logic          mac_rvalid,
  output logic [47:0]   mac_rdata,

  // transmit flow table, port p1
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

  // in-flight query for flow-table commits
  input  logic [7:0]    busy_query_flow,
  output logic          busy_query_hit,

  // statistics and interrupts
  output logic [17:0]   stat_event,
  output logic [6:0]    irq_event
);

  localparam int          RESYNC_ENTRIES = 8;
  localparam logic [11:0] WINDOW_LIMIT   = 12'd1973;
  localparam logic [4:0]  LAST_INDEX     = 5'(N_TRACK - 1);
  localparam logic [2:0]  TYPE_ACK       = 3'd1;
  localparam logic [2:0]  TYPE_NAK       = 3'd2;
  localparam logic [2:0]  TYPE_REPLY     = 3'd5;
  localparam logic [2:0]  TYPE_RESYNC    = 3'd6;

  typedef enum logic [2:0] {
    GIVEUP_IDLE,
    GIVEUP_MATCH,
    GIVEUP_FIND,
    GIVEUP_PICK,
    GIVEUP_READ,
    GIVEUP_WAIT,
    GIVEUP_WRITE
  } giveup_state_t;

  function automatic logic [4:0] next_index(input logic [4:0] index);
    if (index == LAST_INDEX) begin
      return 5'd0;
    end
    return index + 5'd1;
  endfunction

  function automatic logic [4:0] first_track(input logic [N_TRACK-1:0] vector);
    logic [4:0] found;
    found = 5'd0;
    for (int i = N_TRACK - 1; i >= 0; i--) begin
      if (vector[i]) begin
        found = 5'(i);
      end
    end
    return found;
  endfunction

  function automatic logic [2:0] first_resync(input logic [RESYNC_ENTRIES-1:0] vector);
    logic [2:0] found;
    found = 3'd0;
    for (int k = RESYNC_ENTRIES - 1; k >= 0; k--) begin
      if (vector[k]) begin
        found = 3'(k);
      end
    end
    return found;
  endfunction

  // --------------------------------------------------------------------------
  // Tick
  // --------------------------------------------------------------------------

  logic [15:0] prescale_count;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      prescale_count <= '0;
      tick <= 1'b0;
    end else if (prescale_count == 16'd0) begin
      prescale_count <= (cfg_prescale == 16'd0) ? 16'd0 : cfg_prescale - 16'd1;
      tick <= 1'b1;
    end else begin
      prescale_count <= prescale_count - 16'd1;
      tick <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Quiet time after reset
  // --------------------------------------------------------------------------

  // For one SYNC resend period after reset no SYNC is sent and every ACK,
  // NAK, REPLY and RESYNC is dropped, so that an answer to a frame sent before the
  // reset cannot close or retire anything sent after it.
  // The ticks since reset are counted up and compared with the current
  // SYNC_RETRY, so that a value written during the quiet time sets its
  // length. Once ended, the quiet time does not reopen.
  logic       quiet;
  logic [7:0] quiet_ticks;
  logic [8:0] quiet_next;

  assign quiet_next = {1'b0, quiet_ticks} + 9'd1;

  // quiet resets to one, so it stays on the free clock: a gate would have
  // to be open in reset, since a simulation that starts with the reset
  // already low gives a gated flop no reset edge, and the domain reset may
  // not reach a gate's enable.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      quiet <= 1'b1;
      quiet_ticks <= '0;
    end else if (tick & quiet) begin
      if (quiet_next >= {1'b0, cfg_sync_retry, 4'd0}) begin
        quiet <= 1'b0;
      end else begin
        quiet_ticks <= quiet_next[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // State declarations
  // --------------------------------------------------------------------------

  // descriptor ring
  logic [N_TRACK-1:0] desc_valid;
  logic [N_TRACK-1:0] desc_armed;
  logic [N_TRACK-1:0] desc_expired;
  logic [N_TRACK-1:0] desc_replay;
  logic [N_TRACK-1:0] desc_unsent;
  logic [N_TRACK-1:0] desc_held;
  logic [N_TRACK-1:0] desc_sync_held;
  logic [3:0]         desc_tries [N_TRACK];
  logic [7:0]         desc_timer [N_TRACK];
  logic [1:0]         desc_sending [N_TRACK];
  logic [7:0]         desc_flow [N_TRACK];
  logic [15:0]        desc_seq [N_TRACK];
  logic [10:0]        desc_start [N_TRACK];
  logic [6:0]         desc_words [N_TRACK];
  logic [1:0]         desc_tail [N_TRACK];

  logic [4:0]  desc_head;
  logic [4:0]  desc_oldest;
  logic [5:0]  desc_count;
  logic [10:0] window_head;

  // SYNC and SKIP table
  logic [RESYNC_ENTRIES-1:0] resync_valid;
  logic [RESYNC_ENTRIES-1:0] resync_skip;
  logic [RESYNC_ENTRIES-1:0] resync_pending;
  logic [7:0]                resync_flow [RESYNC_ENTRIES];
  logic [15:0]               resync_seq [RESYNC_ENTRIES];
  logic [7:0]                resync_timer [RESYNC_ENTRIES];
  logic [RESYNC_ENTRIES-1:0] resync_stale;
  logic [15:0]               resync_beyond [RESYNC_ENTRIES];
  logic [15:0]               resync_next [RESYNC_ENTRIES];
  logic [255:0]              synced;

  // ACK, NAK, REPLY and RESYNC event stage
  logic        event_valid;
  logic [2:0]  event_type;
  logic [7:0]  event_flow;
  logic [15:0] event_seq;
  logic        event_blocked;
  logic        event_synced;
  logic        resync_seen;
  logic        resync_seen_q;

  // offers to erb_txsend
  logic        offer_valid;
  logic [4:0]  offer_index;
  logic        offer_replay;
  logic        sync_offer_valid;
  logic [2:0]  sync_offer_index;

  // timeout scan and give-up
  giveup_state_t      giveup_state;
  logic               giveup_start;
  logic [4:0]         scan_index;
  logic [7:0]         giveup_flow;
  logic [N_TRACK-1:0] giveup_match;
  logic               giveup_found;
  logic [4:0]         giveup_index;
  logic [15:0]        giveup_seq;
  logic [15:0]        giveup_next;
  logic [15:0]        giveup_lost;
  logic               giveup_refresh;
  logic               giveup_dirty;
  logic [2:0]         giveup_entry;
  logic               giveup_write;
  logic               giveup_table_write;
  logic               read_owner_1;
  logic               read_owner_2;

  // --------------------------------------------------------------------------
  // Descriptor field selects
  // --------------------------------------------------------------------------

  // One-hot AND-OR selects, because N_TRACK need not be a power of two.
  logic [N_TRACK-1:0] offer_onehot;
  logic [N_TRACK-1:0] scan_onehot;
  logic [N_TRACK-1:0] oldest_onehot;
  logic [N_TRACK-1:0] giveup_onehot;
  logic               offer_desc_valid;
  logic               offer_desc_held;
  logic               offer_desc_sync_held;
  logic               scan_desc_valid;
  logic               scan_desc_expired;
  logic [3:0]         scan_tries;
  logic [7:0]         scan_flow;
  logic [15:0]        scan_seq;
  logic               oldest_desc_valid;
  logic [1:0]         oldest_sending;
  logic [6:0]         oldest_words;
  logic [15:0]        giveup_desc_seq;

  always_comb begin
    for (int i = 0; i < N_TRACK; i++) begin
      offer_onehot[i] = offer_index == 5'(i);
      scan_onehot[i] = scan_index == 5'(i);
      oldest_onehot[i] = desc_oldest == 5'(i);
      giveup_onehot[i] = giveup_index == 5'(i);
    end
  end

  always_comb begin
    offer_desc_valid = 1'b0;
    offer_desc_held = 1'b0;
    offer_desc_sync_held = 1'b0;
    scan_seq = '0;
    scan_desc_valid = 1'b0;
    scan_desc_expired = 1'b0;
    scan_tries = '0;
    scan_flow = '0;
    oldest_desc_valid = 1'b0;
    oldest_sending = '0;
    oldest_words = '0;
    giveup_desc_seq = '0;
    for (int i = 0; i < N_TRACK; i++) begin
      offer_desc_valid = offer_desc_valid | (offer_onehot[i] & desc_valid[i]);
      offer_desc_held = offer_desc_held | (offer_onehot[i] & desc_held[i]);
      offer_desc_sync_held = offer_desc_sync_held | (offer_onehot[i] & desc_sync_held[i]);
      scan_seq = scan_seq | ({16{scan_onehot[i]}} & desc_seq[i]);
      scan_desc_valid = scan_desc_valid | (scan_onehot[i] & desc_valid[i]);
      scan_desc_expired = scan_desc_expired | (scan_onehot[i] & desc_expired[i]);
      scan_tries = scan_tries | ({4{scan_onehot[i]}} & desc_tries[i]);
      scan_flow = scan_flow | ({8{scan_onehot[i]}} & desc_flow[i]);
      oldest_desc_valid = oldest_desc_valid | (oldest_onehot[i] & desc_valid[i]);
      oldest_sending = oldest_sending | ({2{oldest_onehot[i]}} & desc_sending[i]);
      oldest_words = oldest_words | ({7{oldest_onehot[i]}} & desc_words[i]);
      giveup_desc_seq = giveup_desc_seq | ({16{giveup_onehot[i]}} & desc_seq[i]);
    end
  end

  // --------------------------------------------------------------------------
  // SYNC table lookups
  // --------------------------------------------------------------------------

  logic [RESYNC_ENTRIES-1:0] commit_entry_hit;
  logic [RESYNC_ENTRIES-1:0] giveup_entry_hit;
  logic [RESYNC_ENTRIES-1:0] rx_entry_block;
  logic [RESYNC_ENTRIES-1:0] reply_hit;
  logic                      resync_room;
  logic [2:0]                resync_free_index;

  always_comb begin
    for (int k = 0; k < RESYNC_ENTRIES; k++) begin
      commit_entry_hit[k] = resync_valid[k] & (resync_flow[k] == commit_flow);
      giveup_entry_hit[k] = resync_valid[k] & (resync_flow[k] == giveup_flow);
      rx_entry_block[k] = resync_valid[k] & ~resync_skip[k] & (resync_flow[k] == rx_ctl_flow);
    end
  end

  assign resync_room = ~&resync_valid;
  assign resync_free_index = first_resync(~resync_valid);

  // --------------------------------------------------------------------------
  // Commit from erb_encap
  // --------------------------------------------------------------------------

  logic       commit_synced;
  logic       commit_hold;
  logic       commit_sync_hold;
  logic [RESYNC_ENTRIES-1:0] commit_entry_match;
  logic [N_TRACK-1:0]        commit_tracked;
  logic       commit_allowed;
  logic [2:0] commit_slot;
  logic       commit_fire;
  logic       commit_needs_sync;

  // The table checks for the commit are registered. The flow of a waiting
  // commit is stable for at least seven cycles before commit_valid rises,
  // and the cycle after a give-up is excluded, so a check is never stale.
  // A commit that opens a SYNC waits until the flow has no valid
  // descriptor, so the SYNC's sequence never jumps past a frame in flight.
  // The scan gives such descriptors up within a round (flow not synced).
  // An entry that a REPLY closes in this cycle no longer counts, or a commit
  // in the next cycle would hold its frame behind an entry that is gone.
  logic [RESYNC_ENTRIES-1:0] commit_entry_open;

  assign commit_entry_open = commit_entry_hit & ~reply_hit;

  always_comb begin
    for (int i = 0; i < N_TRACK; i++) begin
      commit_tracked[i] = desc_valid[i] & (desc_flow[i] == commit_flow);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      commit_synced <= 1'b0;
      commit_hold <= 1'b0;
      commit_sync_hold <= 1'b0;
      commit_entry_match <= '0;
      commit_allowed <= 1'b0;
      commit_slot <= '0;
    end else begin
      commit_slot <= (|commit_entry_hit) ? first_resync(commit_entry_hit) : resync_free_index;
      commit_synced <= synced[commit_flow];
      commit_hold <= ~synced[commit_flow] | (|commit_entry_open);
      commit_sync_hold <= ~synced[commit_flow] | (|(commit_entry_open & ~resync_skip));
      commit_entry_match <= commit_entry_open;
      commit_allowed <= (giveup_state == GIVEUP_IDLE) & ~giveup_start & (synced[commit_flow] | (|commit_entry_hit) | resync_room)
                        & (synced[commit_flow] | ~(|commit_tracked));
    end
  end

  // The commit checks above are registered, so they see a synced bit that a
  // RESYNC clears only two cycles later; no commit is taken meanwhile.
  assign commit_ready = (giveup_state == GIVEUP_IDLE) & commit_allowed & ~resync_seen & ~resync_seen_q;
  assign commit_fire = commit_valid & commit_ready;
  assign commit_needs_sync = commit_fire & ~commit_synced;

  // --------------------------------------------------------------------------
  // Event stage
  // --------------------------------------------------------------------------

  // The event is registered first, so that the compare across all
  // descriptors below is one clean stage from flops.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_valid <= 1'b0;
      event_blocked <= 1'b0;
      event_synced <= 1'b0;
    end else begin
      event_valid <= rx_ctl_valid & ~quiet;
      event_blocked <= |rx_entry_block;
      event_synced <= synced[rx_ctl_flow];
    end
  end

  // The parser's fields change once a received frame, so the copy loads
  // only when they differ from it.
  logic event_field_enable;
  logic event_field_clock;

  assign event_field_enable = (rx_ctl_type != event_type)
                            | (rx_ctl_flow != event_flow)
                            | (rx_ctl_seq != event_seq);

  erb_clkgate u_event_field_gate (
    .clock        (core_clk),
    .enable       (event_field_enable),
    .test_enable  (scan_enable),
    .gated_clock  (event_field_clock)
  );

  always_ff @(posedge event_field_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      event_type <= '0;
      event_flow <= '0;
      event_seq <= '0;
    end else begin
      event_type <= rx_ctl_type;
      event_flow <= rx_ctl_flow;
      event_seq <= rx_ctl_seq;
    end
  end

  // RESYNC: the far end lost its receive state. Without an open SYNC the
  // flow's SKIP entry is removed, since the far end never answers it, even
  // for a disabled flow. A synced flow also gives up every descriptor and
  // becomes unsynced, so that its next commit opens a SYNC. event_synced is
  // a cycle old: a SYNC opened since then is caught by the open-entry
  // check, and a flow that lost its synced bit since then is given up
  // again, harmlessly.
  logic [RESYNC_ENTRIES-1:0] event_sync_open;
  logic                      resync_skip_clear;
  logic                      event_resync;

  always_comb begin
    for (int k = 0; k < RESYNC_ENTRIES; k++) begin
      event_sync_open[k] = resync_valid[k] & ~resync_skip[k] & (resync_flow[k] == event_flow);
    end
  end

  assign resync_seen = event_valid & (event_type == TYPE_RESYNC);
  assign resync_skip_clear = resync_seen & ~(|event_sync_open);
  assign event_resync = resync_skip_clear & event_synced;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resync_seen_q <= 1'b0;
    end else begin
      resync_seen_q <= resync_seen;
    end
  end

  logic               event_ack;
  logic               event_nak;
  logic               event_reply;
  logic [N_TRACK-1:0] ack_hit;
  logic [N_TRACK-1:0] nak_hit;
  logic [15:0]        ack_distance [N_TRACK];
  logic [N_TRACK-1:0] event_candidate;

  assign event_ack = event_valid & (event_type == TYPE_ACK) & ~event_blocked;
  assign event_nak = event_valid & (event_type == TYPE_NAK) & ~event_blocked;
  assign event_reply = event_valid & (event_type == TYPE_REPLY);

  logic [RESYNC_ENTRIES-1:0] reply_oldest;
  logic [15:0]               beyond_distance [RESYNC_ENTRIES];
  logic                      reply_close;
  logic [N_TRACK-1:0]        event_tracked;
  logic [N_TRACK-1:0]        event_exact;
  logic [N_TRACK-1:0]        event_older;
  logic                      event_oldest;

  // A REPLY closes a SKIP entry only if it echoes the flow's oldest tracked
  // sequence (its next one if none is tracked) and that sequence lies at or
  // past every sequence given up.
  assign event_oldest = (|event_exact) & ~(|event_older);

  always_comb begin
    for (int k = 0; k < RESYNC_ENTRIES; k++) begin
      beyond_distance[k] = event_seq - resync_beyond[k];
      reply_oldest[k] = (|event_tracked) ? event_oldest : (event_seq == resync_next[k]);
      reply_hit[k] = event_reply & resync_valid[k] & (resync_flow[k] == event_flow) & (resync_seq[k] == event_seq)
                     & (~resync_skip[k] | (reply_oldest[k] & ~beyond_distance[k][15]));
    end
  end

  assign reply_close = |reply_hit;

  always_comb begin
    for (int i = 0; i < N_TRACK; i++) begin
      event_candidate[i] = desc_valid[i] & (desc_tries[i] != 4'd0) & ~desc_sync_held[i] & (desc_flow[i] == event_flow);
      event_tracked[i] = desc_valid[i] & (desc_flow[i] == event_flow);
      ack_distance[i] = event_seq - desc_seq[i];
      event_exact[i] = event_tracked[i] & (ack_distance[i] == 16'd0);
      event_older[i] = event_tracked[i] & ~ack_distance[i][15] & (ack_distance[i] != 16'd0);
      ack_hit[i] = event_ack & event_candidate[i] & ~ack_distance[i][15];
      nak_hit[i] = event_nak & event_candidate[i] & (desc_seq[i] == event_seq);
    end
  end

  logic ack_retire;

  assign ack_retire = |ack_hit;

  // --------------------------------------------------------------------------
  // Frame offer
  // --------------------------------------------------------------------------

  logic               frame_take;
  logic [N_TRACK-1:0] replay_vector;
  logic [N_TRACK-1:0] new_vector;
  logic [N_TRACK-1:0] new_upper;
  logic [N_TRACK-1:0] new_ordered;
  logic [N_TRACK-1:0] oldest_mask;

  assign frame_valid = offer_valid & offer_desc_valid & ~(offer_replay ? offer_desc_sync_held : offer_desc_held);
  assign frame_take = frame_valid & frame_ready;
  assign frame_index = offer_index;
  assign frame_replay = offer_replay;
  assign replay_vector = desc_replay & desc_valid & ~desc_sync_held;

  // New frames leave in ring order from the oldest descriptor, skipping
  // those held behind an unanswered SYNC or SKIP. Replays wait only behind
  // a SYNC.
  // oldest_mask has a bit set for every entry from desc_oldest upwards; it
  // is a register kept beside the pointer to keep the compare off the path.

  assign new_vector = desc_valid & desc_unsent & ~desc_held;
  assign new_upper = new_vector & oldest_mask;
  assign new_ordered = (|new_upper) ? new_upper : new_vector;

  logic [4:0]         pick;
  logic [N_TRACK-1:0] pick_vector;
  logic [N_TRACK-1:0] pick_onehot;
  logic               pick_replay;
  logic               pick_valid;
  logic [10:0]        pick_start;
  logic [6:0]         pick_words;
  logic [1:0]         pick_tail;

  assign pick_replay = |replay_vector;
  assign pick_vector = pick_replay ? replay_vector : new_ordered;
  assign pick = first_track(pick_vector);
  assign pick_valid = |pick_vector;
  assign pick_onehot = pick_vector & ~(pick_vector - 1'b1);

  always_comb begin
    pick_start = '0;
    pick_words = '0;
    pick_tail = '0;
    for (int i = 0; i < N_TRACK; i++) begin
      pick_start = pick_start | ({11{pick_onehot[i]}} & desc_start[i]);
      pick_words = pick_words | ({7{pick_onehot[i]}} & desc_words[i]);
      pick_tail = pick_tail | ({2{pick_onehot[i]}} & desc_tail[i]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      offer_valid <= 1'b0;
      offer_index <= '0;
      offer_replay <= 1'b0;
      frame_start <= '0;
      frame_words <= '0;
      frame_tail <= '0;
    end else begin
      offer_valid <= pick_valid & ~frame_take;
      offer_index <= pick;
      offer_replay <= pick_replay;
      frame_start <= pick_start;
      frame_words <= pick_words;
      frame_tail <= pick_tail;
    end
  end

  // --------------------------------------------------------------------------
  // Timeout scan
  // --------------------------------------------------------------------------

  // The synced bit of the descriptor that the scan visits next is looked up
  // one cycle ahead, to keep the 256-way select off the scan's own path. A
  // descriptor loaded in that cycle changes its flow at the same edge, so it
  // counts as synced until the next round.
  logic [4:0]         scan_ahead;
  logic [N_TRACK-1:0] ahead_onehot;
  logic [7:0]         ahead_flow;
  logic               scan_unsynced;

  assign scan_ahead = (giveup_state == GIVEUP_IDLE) ? next_index(scan_index) : scan_index;

  always_comb begin
    ahead_flow = '0;
    for (int i = 0; i < N_TRACK; i++) begin
      ahead_onehot[i] = scan_ahead == 5'(i);
      ahead_flow = ahead_flow | ({8{ahead_onehot[i]}} & desc_flow[i]);
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      scan_unsynced <= 1'b0;
    end else begin
      scan_unsynced <= (~synced[ahead_flow] | (event_resync & (ahead_flow == event_flow))) & ~(commit_fire & (desc_head == scan_ahead));
    end
  end

  logic [3:0] try_limit;
  logic [7:0] giveup_start_flow;
  logic       scan_expired;
  logic       scan_timeout;
  logic       scan_giveup;
  logic       scan_drop;
  logic       scan_dropping;

  assign try_limit = (cfg_try_limit == 4'd0) ? 4'd1 : cfg_try_limit;
  assign giveup_start_flow = scan_flow;
  assign scan_dropping = scan_unsynced | (event_resync & (scan_flow == event_flow));
  assign scan_expired = scan_desc_valid & scan_desc_expired;
  assign scan_giveup = scan_expired & (scan_tries >= try_limit) & ~scan_dropping;
  assign scan_timeout = scan_expired & ~scan_giveup & ~scan_dropping & (giveup_state == GIVEUP_IDLE);

  // A descriptor of a flow that is not synced belongs to a flow whose
  // TX_FLOW_ENABLE bit was cleared, or that took a RESYNC, since its commit.
  // It is given up without a SKIP, because the flow's next commit opens a
  // SYNC with the next sequence, which only waits for the flow's
  // descriptors to be gone. The scan gives them all up within one round.
  assign scan_drop = scan_desc_valid & scan_dropping & (giveup_state == GIVEUP_IDLE);

  // A give-up needs a SYNC table entry for its SKIP. It is not started in a
  // commit cycle, because the commit may take the last free entry.
  logic [RESYNC_ENTRIES-1:0] scan_entry_hit;

  always_comb begin
    for (int k = 0; k < RESYNC_ENTRIES; k++) begin
      scan_entry_hit[k] = resync_valid[k] & (resync_flow[k] == giveup_start_flow);
    end
  end

  assign giveup_start = scan_giveup & (giveup_state == GIVEUP_IDLE) & ~commit_valid & ((|scan_entry_hit) | resync_room);

  // --------------------------------------------------------------------------
  // Descriptor ring
  // --------------------------------------------------------------------------

  logic [N_TRACK-1:0] desc_load;
  logic               oldest_free;
  logic [11:0]        window_used;
  logic [11:0]        window_claim;
  logic [5:0]         count_claim;

  assign oldest_free = (desc_count != 6'd0) & ~oldest_desc_valid & (oldest_sending == 2'd0);

  logic [N_TRACK-1:0] desc_take;
  logic [N_TRACK-1:0] desc_done;

  always_comb begin
    for (int i = 0; i < N_TRACK; i++) begin
      desc_load[i] = commit_fire & (desc_head == 5'(i));
      desc_take[i] = frame_take & (offer_index == 5'(i));
      desc_done[i] = frame_done & (frame_done_index == 5'(i));
    end
  end

  // Space is judged on the count before this cycle's retirement and with a
  // waiting commit already counted, so space_ready errs on the safe side by
  // one cycle and stays off the commit handshake path.
  assign window_claim = window_used + (commit_valid ? {5'd0, commit_words} : 12'd0);
  assign count_claim = desc_count + (commit_valid ? 6'd1 : 6'd0);
  assign space_start = window_head;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      space_ready <= 1'b0;
    end else begin
      space_ready <= (window_claim <= WINDOW_LIMIT) & (count_claim < 6'(N_TRACK));
    end
  end

  // ring pointers and counts move only on a commit or a retirement;
  // oldest_mask resets to ones, so the group stays on the free clock for
  // the reason given at the quiet time
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      desc_head <= '0;
      desc_oldest <= '0;
      oldest_mask <= '1;
      desc_count <= '0;
      window_head <= '0;
      window_used <= '0;
    end else begin
      if (commit_fire) begin
        desc_head <= next_index(desc_head);
        window_head <= window_head + {4'd0, commit_words};
      end
      if (oldest_free) begin
        desc_oldest <= next_index(desc_oldest);
        oldest_mask <= (desc_oldest == LAST_INDEX) ? '1 : {oldest_mask[N_TRACK-2:0], 1'b0};
      end
      if (commit_fire & ~oldest_free) begin
        desc_count <= desc_count + 6'd1;
      end
      if (~commit_fire & oldest_free) begin
        desc_count <= desc_count - 6'd1;
      end
      if (commit_fire & oldest_free) begin
        window_used <= window_used + {5'd0, commit_words} - {5'd0, oldest_words};
      end else if (commit_fire) begin
        window_used <= window_used + {5'd0, commit_words};
      end else if (oldest_free) begin
        window_used <= window_used - {5'd0, oldest_words};
      end
    end
  end

  // static fields, written once per commit behind a clock gate per entry
  for (genvar i = 0; i < N_TRACK; i++) begin : g_entry
    logic        entry_clock;
    logic [7:0]  flow_q;
    logic [15:0] seq_q;
    logic [10:0] start_q;
    logic [6:0]  words_q;
    logic [1:0]  tail_q;

    erb_clkgate u_gate (
      .clock        (core_clk),
      .enable       (desc_load[i]),
      .test_enable  (scan_enable),
      .gated_clock  (entry_clock)
    );

    always_ff @(posedge entry_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        flow_q <= '0;
        seq_q <= '0;
        start_q <= '0;
        words_q <= '0;
        tail_q <= '0;
      end else begin
        flow_q <= commit_flow;
        seq_q <= commit_seq;
        start_q <= window_head;
        words_q <= commit_words;
        tail_q <= commit_tail;
      end
    end

    assign desc_flow[i] = flow_q;
    assign desc_seq[i] = seq_q;
    assign desc_start[i] = start_q;
    assign desc_words[i] = words_q;
    assign desc_tail[i] = tail_q;
  end

  // dynamic fields, behind a gate per descriptor. Each term of the enable
  // is a shallow superset of one group of loads, and the exact conditions
  // stay inside: a take needs the offer and frame_ready, an ACK, NAK,
  // REPLY or RESYNC needs an event (REPLY on any descriptor, the others
  // on a valid one), a give-up or drop needs the scan on the descriptor.
  for (genvar i = 0; i < N_TRACK; i++) begin : g_dynamic
    logic dynamic_enable;
    logic dynamic_clock;

    assign dynamic_enable = desc_load[i]
                          | (offer_valid & frame_ready & offer_onehot[i])
                          | desc_done[i]
                          | (tick & desc_armed[i])
                          | (event_valid & (desc_valid[i] | (event_type == TYPE_REPLY)))
                          | (giveup_write & giveup_match[i])
                          | (scan_onehot[i] & (desc_expired[i] | (desc_valid[i] & scan_unsynced)));

    erb_clkgate u_dynamic_gate (
      .clock        (core_clk),
      .enable       (dynamic_enable),
      .test_enable  (scan_enable),
      .gated_clock  (dynamic_clock)
    );

    always_ff @(posedge dynamic_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        desc_valid[i] <= 1'b0;
        desc_armed[i] <= 1'b0;
        desc_expired[i] <= 1'b0;
        desc_replay[i] <= 1'b0;
        desc_unsent[i] <= 1'b0;
        desc_held[i] <= 1'b0;
        desc_sync_held[i] <= 1'b0;
        desc_tries[i] <= '0;
        desc_timer[i] <= '0;
        desc_sending[i] <= '0;
      end else begin
        // valid
        if (desc_load[i]) begin
          desc_valid[i] <= 1'b1;
        end else if (ack_hit[i] | ((giveup_start | scan_drop) & scan_onehot[i])) begin
          desc_valid[i] <= 1'b0;
        end

        // tries: the first send and every timeout; NAK replays do not count
        if (desc_load[i]) begin
          desc_tries[i] <= '0;
        end else if (((desc_take[i] & desc_unsent[i]) | (scan_onehot[i] & scan_timeout)) & (desc_tries[i] != 4'hF)) begin
          desc_tries[i] <= desc_tries[i] + 4'd1;
        end

        // frames being read by erb_txsend
        if (desc_take[i] & ~desc_done[i]) begin
          desc_sending[i] <= desc_sending[i] + 2'd1;
        end else if (desc_done[i] & ~desc_take[i]) begin
          desc_sending[i] <= desc_sending[i] - 2'd1;
        end

        // timer
        if (desc_load[i] | nak_hit[i]) begin
          desc_armed[i] <= 1'b0;
        end else if (desc_take[i]) begin
          desc_armed[i] <= 1'b1;
          desc_timer[i] <= cfg_timeout;
        end else if (tick & desc_armed[i]) begin
          if (desc_timer[i][7:1] == 7'd0) begin
            desc_armed[i] <= 1'b0;
          end else begin
            desc_timer[i] <= desc_timer[i] - 8'd1;
          end
        end

        // expiry waiting for the scan
        if (desc_load[i] | nak_hit[i] | desc_take[i] | (scan_onehot[i] & (scan_timeout | giveup_start))) begin
          desc_expired[i] <= 1'b0;
        end else if (tick & desc_armed[i] & (desc_timer[i][7:1] == 7'd0)) begin
          desc_expired[i] <= 1'b1;
        end

        // holds until the flow's SYNC or SKIP is answered
        if (desc_load[i]) begin
          desc_unsent[i] <= 1'b1;
          desc_held[i] <= commit_needs_sync | (commit_hold & ~(reply_close & (commit_flow == event_flow)));
          desc_sync_held[i] <= commit_needs_sync | (commit_sync_hold & ~(reply_close & (commit_flow == event_flow)));
        end else begin
          if (desc_take[i]) begin
            desc_unsent[i] <= 1'b0;
          end
          if (reply_close & (desc_flow[i] == event_flow)) begin
            desc_held[i] <= 1'b0;
            desc_sync_held[i] <= 1'b0;
          end
          if (giveup_table_write & giveup_match[i]) begin
            desc_held[i] <= 1'b1;
          end
          // after a RESYNC nothing of the flow is sent again, and ACK and
          // NAK no longer touch it, so the scan gives each one up
          if (event_resync & event_tracked[i]) begin
            desc_held[i] <= 1'b1;
            desc_sync_held[i] <= 1'b1;
          end
        end

        // replay request
        if (desc_load[i]) begin
          desc_replay[i] <= 1'b0;
        end else if (nak_hit[i] | (scan_onehot[i] & scan_timeout)) begin
          desc_replay[i] <= 1'b1;
        end else if (desc_take[i]) begin
          desc_replay[i] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Give-up: retire, then find the flow's oldest tracked sequence
  // --------------------------------------------------------------------------

  // The same search refreshes the sequence of a SKIP entry before each
  // resend, so that every SKIP carries the oldest sequence still tracked.
  logic                      own_grant;
  logic                      own_rvalid;
  logic [N_TRACK-1:0]        match_upper;
  logic [RESYNC_ENTRIES-1:0] refresh_vector;
  logic                      refresh_start;
  logic [2:0]                refresh_index;
  logic [15:0]               refresh_next;

  assign refresh_vector = resync_valid & resync_pending & resync_stale;
  assign refresh_index = first_resync(refresh_vector);
  assign refresh_start = (giveup_state == GIVEUP_IDLE) & ~giveup_start & (|refresh_vector);
  assign refresh_next = resync_next[giveup_entry];

  assign own_grant = table_grant & (giveup_state == GIVEUP_READ);
  assign own_rvalid = table_rvalid & read_owner_2;

  assign match_upper = giveup_match & oldest_mask;

  // The search reads the descriptors from its match cycle on, so a
  // retirement of the flow after that leaves the sequence found stale.
  logic giveup_retired;
  logic search_stale;

  assign giveup_retired = (giveup_state != GIVEUP_IDLE) & ack_retire & (event_flow == giveup_flow);
  assign search_stale = giveup_dirty | giveup_retired;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      giveup_state <= GIVEUP_IDLE;
      scan_index <= '0;
    end else begin
      case (giveup_state)
        GIVEUP_IDLE: begin
          scan_index <= next_index(scan_index);
          if (giveup_start | refresh_start) begin
            giveup_state <= GIVEUP_MATCH;
          end
        end
        GIVEUP_MATCH: begin
          giveup_state <= GIVEUP_FIND;
        end
        GIVEUP_FIND: begin
          giveup_state <= GIVEUP_PICK;
        end
        GIVEUP_PICK: begin
          giveup_state <= giveup_refresh ? GIVEUP_WRITE : GIVEUP_READ;
        end
        GIVEUP_READ: begin
          if (own_grant) begin
            giveup_state <= GIVEUP_WAIT;
          end
        end
        GIVEUP_WAIT: begin
          if (own_rvalid) begin
            giveup_state <= GIVEUP_WRITE;
          end
        end
        default: begin
          giveup_state <= GIVEUP_IDLE;
        end
      endcase
    end
  end

  // The search registers load only outside idle, or on a give-up or SKIP
  // refresh start, which needs an expired descriptor or a stale SKIP entry.
  logic giveup_enable;
  logic giveup_clock;

  assign giveup_enable = (giveup_state != GIVEUP_IDLE)
                       | (|(desc_valid & desc_expired))
                       | (|refresh_vector);

  erb_clkgate u_giveup_gate (
    .clock        (core_clk),
    .enable       (giveup_enable),
    .test_enable  (scan_enable),
    .gated_clock  (giveup_clock)
  );

  always_ff @(posedge giveup_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      giveup_flow <= '0;
      giveup_match <= '0;
      giveup_found <= 1'b0;
      giveup_index <= '0;
      giveup_seq <= '0;
      giveup_next <= '0;
      giveup_lost <= '0;
      giveup_refresh <= 1'b0;
      giveup_dirty <= 1'b0;
      giveup_entry <= '0;
    end else begin
      // an ACK of the flow during the search can retire the sequence found
      if (giveup_retired) begin
        giveup_dirty <= 1'b1;
      end
      case (giveup_state)
        GIVEUP_IDLE: begin
          if (giveup_start | refresh_start) begin
            giveup_dirty <= 1'b0;
          end
          if (giveup_start) begin
            giveup_flow <= giveup_start_flow;
            giveup_lost <= scan_seq;
            giveup_refresh <= 1'b0;
          end else if (refresh_start) begin
            giveup_flow <= resync_flow[refresh_index];
            giveup_entry <= refresh_index;
            giveup_refresh <= 1'b1;
          end
        end
        GIVEUP_MATCH: begin
          for (int i = 0; i < N_TRACK; i++) begin
            giveup_match[i] <= desc_valid[i] & (desc_flow[i] == giveup_flow);
          end
        end
        GIVEUP_FIND: begin
          giveup_found <= |giveup_match;
          giveup_index <= (|match_upper) ? first_track(match_upper) : first_track(giveup_match);
        end
        GIVEUP_PICK: begin
          giveup_seq <= (giveup_found | ~giveup_refresh) ? giveup_desc_seq : refresh_next;
        end
        GIVEUP_WAIT: begin
          if (own_rvalid) begin
            giveup_next <= table_rdata[63:48];
            if (~giveup_found) begin
              giveup_seq <= table_rdata[63:48];
            end
          end
        end
        default: begin
          // READ and WRITE load nothing here
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Flow table port p1, shared with the MAC lookup of erb_txsend
  // --------------------------------------------------------------------------

  assign table_req = (giveup_state == GIVEUP_READ) | mac_req;
  assign table_write = 1'b0;
  assign table_flow = (giveup_state == GIVEUP_READ) ? giveup_flow : mac_flow;
  assign table_wdata = '0;
  assign table_wmask = '0;
  assign table_lock = 1'b0;
  assign table_lock_flow = '0;
  assign mac_grant = table_grant & (giveup_state != GIVEUP_READ);
  assign mac_rvalid = table_rvalid & ~read_owner_2;
  assign mac_rdata = table_rdata[47:0];

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      read_owner_1 <= 1'b0;
      read_owner_2 <= 1'b0;
    end else begin
      read_owner_1 <= own_grant;
      read_owner_2 <= read_owner_1;
    end
  end

  // --------------------------------------------------------------------------
  // SYNC and SKIP table
  // --------------------------------------------------------------------------

  logic                      sync_take;
  logic [2:0]                giveup_slot;
  logic [RESYNC_ENTRIES-1:0] sync_ready_vector;
  logic [15:0]               giveup_beyond;
  logic                      beyond_later;

  assign sync_ready_vector = resync_valid & resync_pending & ~resync_stale;
  assign sync_valid = sync_offer_valid & sync_ready_vector[sync_offer_index];
  assign sync_take = sync_valid & sync_ready;
  assign sync_type = resync_skip[sync_offer_index] ? 3'd4 : 3'd3;
  assign sync_flow = resync_flow[sync_offer_index];
  assign sync_seq = resync_seq[sync_offer_index];

  assign giveup_write = giveup_state == GIVEUP_WRITE;

  // A retirement can change a flow's oldest tracked sequence, so the flow's
  // SKIP entry is marked stale and refreshed again before its next copy:
  // each copy carries the sequence that holds when the arbiter takes it.
  logic [RESYNC_ENTRIES-1:0] retire_entry_hit;

  always_comb begin
    for (int k = 0; k < RESYNC_ENTRIES; k++) begin
      retire_entry_hit[k] = resync_valid[k] & resync_skip[k]
                            & ((ack_retire & (resync_flow[k] == event_flow))
                               | ((giveup_start | scan_drop) & (resync_flow[k] == scan_flow)));
    end
  end

  // A give-up's SKIP is written only while its flow is synced. A flow that
  // was disabled or took a RESYNC during the search gets no SKIP, since its
  // next commit opens a SYNC.
  assign giveup_table_write = giveup_write & ~giveup_refresh & synced[giveup_flow] & ~(resync_skip_clear & (event_flow == giveup_flow));
  assign giveup_slot = (|giveup_entry_hit) ? first_resync(giveup_entry_hit) : resync_free_index;
  assign giveup_beyond = giveup_lost + 16'd1;

  // registered, because the give-up holds its flow for several cycles
  // before the table write
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      beyond_later <= 1'b0;
    end else begin
      beyond_later <= (giveup_beyond - resync_beyond[giveup_slot]) < 16'h8000;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sync_offer_valid <= 1'b0;
      sync_offer_index <= '0;
    end else begin
      sync_offer_valid <= (|sync_ready_vector) & ~sync_take & ~quiet;
      sync_offer_index <= first_resync(sync_ready_vector);
    end
  end

  // entry flags, behind one gate: every change needs a SYNC offer, a
  // resend timer at its end, a REPLY or RESYNC event, a SYNC commit, a
  // give-up write or a retirement
  logic resync_flag_enable;
  logic resync_flag_clock;

  assign resync_flag_enable = sync_offer_valid
                            | (tick & (|(resync_valid & ~resync_pending)))
                            | event_reply
                            | resync_seen
                            | commit_needs_sync
                            | giveup_write
                            | event_ack
                            | giveup_start
                            | scan_drop;

  erb_clkgate u_resync_flag_gate (
    .clock        (core_clk),
    .enable       (resync_flag_enable),
    .test_enable  (scan_enable),
    .gated_clock  (resync_flag_clock)
  );

  always_ff @(posedge resync_flag_clock or negedge core_rst_n) begin
    if (!core_rst_n) begin
      resync_valid <= '0;
      resync_skip <= '0;
      resync_pending <= '0;
      resync_stale <= '0;
    end else begin
      for (int k = 0; k < RESYNC_ENTRIES; k++) begin
        // resend due
        if (sync_take & (sync_offer_index == 3'(k))) begin
          resync_pending[k] <= 1'b0;
        end else if (tick & resync_valid[k] & ~resync_pending[k]) begin
          if (resync_timer[k][7:1] == 7'd0) begin
            resync_pending[k] <= 1'b1;
            resync_stale[k] <= resync_skip[k];
          end
        end

        // a retirement of the flow makes the SKIP's sequence stale
        if (retire_entry_hit[k]) begin
          resync_stale[k] <= 1'b1;
        end

        // REPLY closes the entry
        if (reply_hit[k]) begin
          resync_valid[k] <= 1'b0;
        end

        // SYNC for a flow's first DATA; it replaces the flow's entry
        if (commit_needs_sync & (commit_slot == 3'(k))) begin
          resync_valid[k] <= 1'b1;
          resync_skip[k] <= 1'b0;
          resync_pending[k] <= 1'b1;
          resync_stale[k] <= 1'b0;
        end

        // SKIP after a give-up; an open entry keeps its resend time, so
        // its next copy follows the last one by a whole period
        if (giveup_table_write & (giveup_slot == 3'(k))) begin
          resync_valid[k] <= 1'b1;
          resync_stale[k] <= search_stale;
          if (~|giveup_entry_hit) begin
            resync_pending[k] <= 1'b1;
            resync_skip[k] <= 1'b1;
          end
        end

        // SKIP sequence refreshed
        if (giveup_write & giveup_refresh & (giveup_entry == 3'(k))) begin
          resync_stale[k] <= search_stale;
        end

        // a RESYNC removes the flow's SKIP entry
        if (resync_skip_clear & (resync_flow[k] == event_flow)) begin
          resync_valid[k] <= 1'b0;
        end
      end
    end
  end

  // entry fields and resend timer, behind two gates per entry. A give-up
  // write opens every entry's field gate, because its slot comes from a
  // compare across the table; the slot check stays inside.
  for (genvar k = 0; k < RESYNC_ENTRIES; k++) begin : g_resync
    logic field_enable;
    logic field_clock;
    logic timer_enable;
    logic timer_clock;

    assign field_enable = (commit_needs_sync & (commit_slot == 3'(k)))
                        | (commit_fire & commit_entry_match[k])
                        | giveup_write;

    erb_clkgate u_field_gate (
      .clock        (core_clk),
      .enable       (field_enable),
      .test_enable  (scan_enable),
      .gated_clock  (field_clock)
    );

    always_ff @(posedge field_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        resync_flow[k] <= '0;
        resync_seq[k] <= '0;
        resync_beyond[k] <= '0;
        resync_next[k] <= '0;
      end else begin
        // next sequence of the flow, for a REPLY when nothing is tracked
        if (commit_fire & commit_entry_match[k]) begin
          resync_next[k] <= commit_seq + 16'd1;
        end

        // SYNC for a flow's first DATA
        if (commit_needs_sync & (commit_slot == 3'(k))) begin
          resync_flow[k] <= commit_flow;
          resync_seq[k] <= commit_seq;
          resync_next[k] <= commit_seq + 16'd1;
        end

        // SKIP after a give-up; an open entry of the flow takes the new
        // sequence, and a SKIP entry keeps the highest sequence given up
        if (giveup_table_write & (giveup_slot == 3'(k))) begin
          resync_flow[k] <= giveup_flow;
          resync_seq[k] <= giveup_seq;
          resync_next[k] <= giveup_next;
          if (~|giveup_entry_hit) begin
            resync_beyond[k] <= giveup_beyond;
          end else if (beyond_later) begin
            resync_beyond[k] <= giveup_beyond;
          end
        end

        // oldest tracked sequence for a SKIP resend
        if (giveup_write & giveup_refresh & (giveup_entry == 3'(k))) begin
          resync_seq[k] <= giveup_seq;
        end
      end
    end

    // The offer stands in for the take, which adds the offered entry's
    // ready bit and sync_ready.
    assign timer_enable = (sync_offer_valid & (sync_offer_index == 3'(k)))
                        | (tick & resync_valid[k] & ~resync_pending[k]);

    erb_clkgate u_timer_gate (
      .clock        (core_clk),
      .enable       (timer_enable),
      .test_enable  (scan_enable),
      .gated_clock  (timer_clock)
    );

    always_ff @(posedge timer_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        resync_timer[k] <= '0;
      end else if (sync_take & (sync_offer_index == 3'(k))) begin
        resync_timer[k] <= {cfg_sync_retry, 4'd0};
      end else if (tick & resync_valid[k] & ~resync_pending[k] & (resync_timer[k][7:1] != 7'd0)) begin
        resync_timer[k] <= resync_timer[k] - 8'd1;
      end
    end
  end

  logic [255:0] synced_set;

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      synced_set[f] = commit_needs_sync & (commit_flow == 8'(f));
    end
  end

  // synced flows; a disabled flow loses its state, so it syncs again when
  // enabled, and so does a flow that takes a RESYNC. A give-up leaves the
  // flow synced, because its SKIP must not turn into a SYNC with a newer
  // sequence.
  logic [255:0] synced_clear;

  always_comb begin
    for (int f = 0; f < 256; f++) begin
      synced_clear[f] = event_resync & (event_flow == 8'(f));
    end
  end

  // One gate per 32-bit word. A word changes on a SYNC commit or a RESYNC
  // of one of its flows, or when one of its synced flows is disabled; a
  // RESYNC event of a synced flow stands in for the RESYNC that clears.
  for (genvar w = 0; w < 8; w++) begin : g_synced
    logic word_enable;
    logic word_clock;

    assign word_enable = (commit_needs_sync & (commit_flow[7:5] == 3'(w)))
                       | (resync_seen & event_synced & (event_flow[7:5] == 3'(w)))
                       | (|(synced[32*w +: 32] & ~cfg_tx_flow_enable[32*w +: 32]));

    erb_clkgate u_word_gate (
      .clock        (core_clk),
      .enable       (word_enable),
      .test_enable  (scan_enable),
      .gated_clock  (word_clock)
    );

    always_ff @(posedge word_clock or negedge core_rst_n) begin
      if (!core_rst_n) begin
        synced[32*w +: 32] <= '0;
      end else begin
        synced[32*w +: 32] <= (synced[32*w +: 32] | synced_set[32*w +: 32]) & cfg_tx_flow_enable[32*w +: 32] & ~synced_clear[32*w +: 32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // In-flight query
  // --------------------------------------------------------------------------

  always_comb begin
    busy_query_hit = 1'b0;
    for (int i = 0; i < N_TRACK; i++) begin
      busy_query_hit = busy_query_hit | (desc_valid[i] & (desc_flow[i] == busy_query_flow));
    end
  end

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
      stat_event[2] <= frame_take & offer_replay;
      stat_event[3] <= scan_timeout | giveup_start;
      stat_event[6] <= rx_ctl_valid & (rx_ctl_type == TYPE_NAK);
      stat_event[7] <= rx_ctl_valid & (rx_ctl_type == TYPE_ACK);
      stat_event[14] <= giveup_start | scan_drop;
      irq_event[0] <= giveup_start | scan_drop;
      irq_event[6] <= event_resync;
    end
  end

  // --------------------------------------------------------------------------
  // SYNC commit
  // --------------------------------------------------------------------------

  // A SYNC opens only for a flow with no valid descriptor (commit check)
  property sync_commit_alone;
    @(posedge core_clk) disable iff (!core_rst_n) commit_needs_sync |-> ~(|commit_tracked);
  endproperty

  sync_commit_flow_idle: assert property (sync_commit_alone);

endmodule
