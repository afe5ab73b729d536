// ----------------------------------------------------------------------------
// erb_ref_pkg.sv  Reference model of the bridge frame protocol
// ----------------------------------------------------------------------------
package erb_ref_pkg;

  // Frame format
  localparam int HEADER_BYTES    = 22;
  localparam int MAX_PAYLOAD     = 276;
  localparam int CONTROL_WORDS   = 6;
  localparam int MIN_FRAME_BYTES = 60;
  localparam int MAX_FRAME_WORDS = 75;

  localparam logic [3:0] FRAME_VERSION = 4'd1;
  localparam logic [3:0] KIND_DATA     = 4'd0;
  localparam logic [3:0] KIND_ACK      = 4'd1;
  localparam logic [3:0] KIND_NAK      = 4'd2;
  localparam logic [3:0] KIND_SYNC     = 4'd3;
  localparam logic [3:0] KIND_SKIP     = 4'd4;
  localparam logic [3:0] KIND_REPLY    = 4'd5;
  localparam logic [3:0] KIND_RESYNC   = 4'd6;

  // Register map
  localparam logic [12:0] REG_ID             = 13'h000;
  localparam logic [12:0] REG_CONTROL        = 13'h004;
  localparam logic [12:0] REG_STATUS         = 13'h008;
  localparam logic [12:0] REG_ETHERTYPE      = 13'h00C;
  localparam logic [12:0] REG_SRC_MAC_LO     = 13'h010;
  localparam logic [12:0] REG_SRC_MAC_HI     = 13'h014;
  localparam logic [12:0] REG_ACK_CONFIG     = 13'h018;
  localparam logic [12:0] REG_TIMER_CONFIG   = 13'h01C;
  localparam logic [12:0] REG_IRQ_STATUS     = 13'h020;
  localparam logic [12:0] REG_IRQ_ENABLE     = 13'h024;
  localparam logic [12:0] REG_STAGE_LO       = 13'h028;
  localparam logic [12:0] REG_STAGE_HI       = 13'h02C;
  localparam logic [12:0] REG_TX_FLOW_ENABLE = 13'h030;
  localparam logic [12:0] REG_STAT           = 13'h080;
  localparam logic [12:0] REG_TXFLOW         = 13'h800;
  localparam logic [12:0] REG_RXFLOW         = 13'h1000;

  localparam logic [31:0] ID_VALUE           = 32'h4A45_0002;
  localparam logic [15:0] ETHERTYPE_RESET    = 16'h88B5;
  localparam logic [31:0] ACK_CONFIG_RESET   = {16'd8, 8'd0, 8'd4};
  localparam logic [31:0] TIMER_CONFIG_RESET = {4'd2, 4'd4, 8'd40, 16'd100};

  // Statistics counters
  localparam int STAT_TX_FRAMES      = 0;
  localparam int STAT_TX_WORDS       = 1;
  localparam int STAT_RETRANSMITS    = 2;
  localparam int STAT_TIMEOUTS       = 3;
  localparam int STAT_TX_NAKS        = 4;
  localparam int STAT_TX_ACKS        = 5;
  localparam int STAT_RX_NAKS        = 6;
  localparam int STAT_RX_ACKS        = 7;
  localparam int STAT_RX_FRAMES      = 8;
  localparam int STAT_RX_WORDS       = 9;
  localparam int STAT_HEADER_ERRORS  = 10;
  localparam int STAT_DUPLICATES     = 11;
  localparam int STAT_GAPS           = 12;
  localparam int STAT_SLOT_DROPS     = 13;
  localparam int STAT_GIVE_UPS       = 14;
  localparam int STAT_OVERSIZE_DROPS = 15;
  localparam int STAT_SYNC_SKIPPED   = 16;
  localparam int STAT_FRAME_ERRORS   = 17;
  localparam int STAT_COUNT          = 18;

  // Interrupt status bits
  localparam int IRQ_GIVE_UP       = 0;
  localparam int IRQ_HEADER_ERROR  = 1;
  localparam int IRQ_SLOT_DROP     = 2;
  localparam int IRQ_OVERSIZE_DROP = 3;
  localparam int IRQ_FRAME_ERROR   = 4;
  localparam int IRQ_DISABLED_DROP = 5;
  localparam int IRQ_RESYNC        = 6;
  localparam int IRQ_BITS          = 7;

  // Descriptors and reorder slots (specification, section 12)
  localparam int N_TRACK = 16;

  typedef byte unsigned byte_queue_t[$];

  typedef struct packed {
    logic [47:0] destination;
    logic [47:0] source;
    logic [15:0] ethertype;
    logic [3:0]  version;
    logic [3:0]  kind;
    logic [7:0]  flow;
    logic [15:0] sequence_number;
    logic [15:0] length;
    logic [15:0] check;
  } header_t;

  // Receive verdicts, in the order the checks are listed
  typedef enum int {
    RX_ACCEPT,
    RX_BAD_DESTINATION,
    RX_BAD_ETHERTYPE,
    RX_BAD_KIND,
    RX_BAD_CHECK,
    RX_FLOW_DISABLED,
    RX_BAD_LENGTH
  } rx_verdict_t;

  // Outcome of a DATA frame at a receiver
  typedef enum int {
    DATA_IN_ORDER,
    DATA_HELD,
    DATA_HELD_NEW_GAP,
    DATA_DUPLICATE,
    DATA_UNSYNCHRONIZED
  } data_outcome_t;

  function automatic string kind_name(logic [3:0] kind);
    case (kind)
      KIND_DATA:  return "DATA";
      KIND_ACK:   return "ACK";
      KIND_NAK:   return "NAK";
      KIND_SYNC:  return "SYNC";
      KIND_SKIP:  return "SKIP";
      KIND_REPLY: return "REPLY";
      KIND_RESYNC: return "RESYNC";
      default:    return "BAD";
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------
  function automatic logic [15:0] ones_add(logic [15:0] a, logic [15:0] b);
    logic [16:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[15:0] + {15'd0, sum[16]};
  endfunction

  function automatic logic [15:0] header_sum(header_t h);
    logic [15:0] sum;
    sum = ones_add({h.version, h.kind, h.flow}, h.sequence_number);
    sum = ones_add(sum, h.length);
    return sum;
  endfunction

  function automatic logic [15:0] header_check(header_t h);
    return ~header_sum(h);
  endfunction

  function automatic bit header_check_ok(header_t h);
    return ones_add(header_sum(h), h.check) == 16'hFFFF;
  endfunction

  function automatic header_t make_header(logic [47:0] destination, logic [47:0] source,
                                          logic [15:0] ethertype, logic [3:0] kind,
                                          logic [7:0] flow, logic [15:0] sequence_number,
                                          logic [15:0] length);
    header_t h;
    h.destination = destination;
    h.source      = source;
    h.ethertype   = ethertype;
    h.version     = FRAME_VERSION;
    h.kind        = kind;
    h.flow        = flow;
    h.sequence_number    = sequence_number;
    h.length      = length;
    h.check       = header_check(h);
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Encode and decode
  // --------------------------------------------------------------------------
  function automatic byte_queue_t encode(header_t h, byte_queue_t payload);
    byte_queue_t frame;
    logic [175:0] bits;
    bits = h;
    for (int i = 21; i >= 0; i--)
      frame.push_back(bits[8*i +: 8]);
    foreach (payload[i])
      frame.push_back(payload[i]);
    return frame;
  endfunction

  // Returns 0 for a frame too short to hold a header
  function automatic bit decode(byte_queue_t frame, output header_t h, output byte_queue_t payload);
    logic [175:0] bits;
    int available;
    payload = {};
    bits = '0;
    h = '0;
    if (frame.size() < HEADER_BYTES)
      return 0;
    for (int i = 0; i < HEADER_BYTES; i++)
      bits[8*(21-i) +: 8] = frame[i];
    h = bits;
    available = frame.size() - HEADER_BYTES;
    for (int i = 0; i < int'(h.length) && i < available; i++)
      payload.push_back(frame[HEADER_BYTES + i]);
    return 1;
  endfunction

  function automatic int words_of(int bytes);
    return (bytes + 3) / 4;
  endfunction

  function automatic int data_frame_words(int length);
    return words_of(HEADER_BYTES + length);
  endfunction

  // Word k of a byte stream; lane 0 is the first byte
  function automatic logic [31:0] word_data(byte_queue_t bytes, int k);
    logic [31:0] word;
    word = '0;
    for (int b = 0; b < 4; b++)
      if (4*k + b < bytes.size())
        word[8*b +: 8] = bytes[4*k + b];
    return word;
  endfunction

  function automatic logic [3:0] word_keep(byte_queue_t bytes, int k);
    logic [3:0] keep;
    keep = '0;
    for (int b = 0; b < 4; b++)
      keep[b] = (4*k + b < bytes.size());
    return keep;
  endfunction

  // MAC padding of a short frame to the Ethernet minimum
  function automatic byte_queue_t pad_frame(byte_queue_t frame);
    byte_queue_t padded;
    padded = frame;
    while (padded.size() < MIN_FRAME_BYTES)
      padded.push_back(8'h00);
    return padded;
  endfunction

  function automatic bit same_bytes(byte_queue_t a, byte_queue_t b);
    if (a.size() != b.size())
      return 0;
    foreach (a[i])
      if (a[i] != b[i])
        return 0;
    return 1;
  endfunction

  // --------------------------------------------------------------------------
  // Receive-side checks
  // --------------------------------------------------------------------------
  function automatic rx_verdict_t check_received(header_t h, int words, logic [47:0] own_mac,
                                                 logic [15:0] ethertype, bit flow_enabled);
    if (h.destination != own_mac)
      return RX_BAD_DESTINATION;
    if (h.ethertype != ethertype)
      return RX_BAD_ETHERTYPE;
    if (h.version != FRAME_VERSION || h.kind > KIND_RESYNC)
      return RX_BAD_KIND;
    if (!header_check_ok(h))
      return RX_BAD_CHECK;
    // ACK, NAK, REPLY and RESYNC serve the transmit flows
    if (!flow_enabled && (h.kind == KIND_DATA || h.kind == KIND_SYNC || h.kind == KIND_SKIP))
      return RX_FLOW_DISABLED;
    if (h.kind == KIND_DATA) begin
      if (h.length < 1 || h.length > MAX_PAYLOAD || words < data_frame_words(h.length))
        return RX_BAD_LENGTH;
    end else if (h.length != 0) begin
      return RX_BAD_LENGTH;
    end
    return RX_ACCEPT;
  endfunction

  // Modular distance of b ahead of a, in 0 .. 2^16-1
  function automatic int distance(logic [15:0] a, logic [15:0] b);
    logic [15:0] d;
    d = b - a;
    return int'(d);
  endfunction

  function automatic bit is_ahead(logic [15:0] expected, logic [15:0] sequence_number);
    int d;
    d = distance(expected, sequence_number);
    return d != 0 && d < 32768;
  endfunction

  // --------------------------------------------------------------------------
  // Packet: a RapidIO packet or a frame payload
  // --------------------------------------------------------------------------
  class erb_packet;
    byte_queue_t bytes;
    logic [7:0]  flow;
    int          serial;

    function new(logic [7:0] flow = 0, int serial = 0);
      this.flow   = flow;
      this.serial = serial;
    endfunction

    // Flow and serial in the first bytes keep every packet of a run distinct
    function void fill(int length);
      bytes = {};
      for (int i = 0; i < length; i++) begin
        case (i)
          0:       bytes.push_back(flow);
          1:       bytes.push_back(serial[15:8]);
          2:       bytes.push_back(serial[7:0]);
          3:       bytes.push_back(serial[23:16]);
          default: bytes.push_back(8'($urandom));
        endcase
      end
    endfunction

    function string describe();
      return $sformatf("flow %0d serial %0d length %0d", flow, serial, bytes.size());
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // ACK timing of a receive flow at the ports
  // --------------------------------------------------------------------------
  // An ACK is due once THRESHOLD in-order frames (0 acts as 1) are counted
  // since the flow's last ACK was taken, or HOLDOFF ticks of PRESCALE core
  // cycles (0 acts as 1) after the first of them. The take is not seen at
  // the ports. A frame that the ACK sent does not cover was counted after
  // the take; one that it covers may have been counted on either side.
  class erb_ack_timing;
    int threshold;
    int holdoff_cycles;

    function new(logic [31:0] ack_config, logic [31:0] timer_config);
      int prescale;
      prescale       = timer_config[15:0] == 0 ? 1 : int'(timer_config[15:0]);
      threshold      = ack_config[7:0] == 0 ? 1 : int'(ack_config[7:0]);
      holdoff_cycles = prescale * int'(ack_config[31:16]);
    endfunction

    // An ACK sent at cycle sent, with counted frames since the last ACK
    // and the first of them ending at first_end, is early if neither rule
    // has made it due
    function bit early(int counted, int unsigned first_end, int unsigned sent);
      return counted < threshold && sent < first_end + holdoff_cycles;
    endfunction

    // Cycle by which the ACK must be sent, latency cycles after it is due;
    // due_end is the end of the THRESHOLD-th frame when counted reaches it
    function int unsigned due_by(int counted, int unsigned first_end, int unsigned due_end, int latency);
      if (counted >= threshold)
        return due_end + latency;
      return first_end + holdoff_cycles + latency;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Receiver state of one flow
  // --------------------------------------------------------------------------
  // Follows the receive rules: in-order delivery, reorder slots for frames
  // ahead, one NAK per gap, SYNC and SKIP resynchronization. It predicts the
  // block's own receiver and also acts as the far-end peer's receiver. A flow
  // is unsynchronized after reset and takes only a SYNC. It drops DATA and
  // SKIP and asks for a RESYNC: once for DATA until the SYNC, and for every
  // SKIP.
  class erb_rx_flow;
    logic [15:0] expected;
    bit          synchronized;
    logic [15:0] newest_before_sync;
    erb_packet   held[int];
    bit          gap_open;
    int          gap_episodes[int];
    int          naks_seen[int];
    int          replies_owed[int];
    int          skipped;
    int          frames_held_now;
    erb_packet   delivered[$];
    bit          resync_flag;
    bit          resync_now;
    int          resync_requests;
    int          resyncs_sent;
    bit          resync_sync_seen;
    logic [15:0] resync_sync_sequence;
    bit          resync_replied;

    function new();
      clear();
    endfunction

    function void clear();
      expected = 0;
      synchronized = 0;
      newest_before_sync = 16'hFFFF;
      held.delete();
      gap_open = 0;
      gap_episodes.delete();
      naks_seen.delete();
      replies_owed.delete();
      skipped = 0;
      delivered.delete();
      resync_flag = 0;
      resync_now = 0;
      resync_requests = 0;
      resyncs_sent = 0;
      resync_sync_seen = 0;
      resync_sync_sequence = 0;
      resync_replied = 0;
    endfunction

    function int slots();
      return held.num();
    endfunction

    local function void drain();
      while (held.exists(int'(expected))) begin
        delivered.push_back(held[int'(expected)]);
        held.delete(int'(expected));
        expected++;
      end
    endfunction

    // Frees slots behind expected
    local function void free_behind();
      int stale[$];
      foreach (held[s])
        if (16'(s) != expected && !is_ahead(expected, 16'(s)))
          stale.push_back(s);
      foreach (stale[i])
        held.delete(stale[i]);
    endfunction

    // DATA ahead of expected that finds every reorder slot held is dropped
    // (SLOT_DROPS); like held DATA it schedules the gap's one NAK
    function void slot_drop();
      if (gap_open)
        return;
      gap_open = 1;
      if (gap_episodes.exists(int'(expected)))
        gap_episodes[int'(expected)]++;
      else
        gap_episodes[int'(expected)] = 1;
    endfunction

    // resync_now tells the caller that this frame asks for a RESYNC
    function data_outcome_t data(logic [15:0] sequence_number, erb_packet payload);
      resync_now = 0;
      if (!synchronized) begin
        if (!resync_flag) begin
          resync_flag = 1;
          resync_now = 1;
          resync_requests++;
        end
        return DATA_UNSYNCHRONIZED;
      end
      if (sequence_number == expected) begin
        delivered.push_back(payload);
        expected++;
        gap_open = 0;
        drain();
        free_behind();
        return DATA_IN_ORDER;
      end
      if (is_ahead(expected, sequence_number) && !held.exists(int'(sequence_number))) begin
        held[int'(sequence_number)] = payload;
        if (!gap_open) begin
          gap_open = 1;
          if (gap_episodes.exists(int'(expected)))
            gap_episodes[int'(expected)]++;
          else
            gap_episodes[int'(expected)] = 1;
          return DATA_HELD_NEW_GAP;
        end
        return DATA_HELD;
      end
      return DATA_DUPLICATE;
    endfunction

    // SYNC: expected set, every slot freed; returns the frames skipped
    function int sync(logic [15:0] sequence_number);
      int jump;
      jump = 0;
      if (synchronized && is_ahead(expected, sequence_number))
        jump = distance(expected, sequence_number);
      if (synchronized)
        newest_before_sync = expected - 1;
      if (!synchronized) begin
        resync_sync_seen = 1;
        resync_sync_sequence = sequence_number;
      end
      resync_flag = 0;
      synchronized = 1;
      expected = sequence_number;
      held.delete();
      gap_open = 0;
      skipped += jump;
      owe_reply(sequence_number);
      return jump;
    endfunction

    // SKIP: expected moves forward only, slots behind it freed, the rest
    // released. An unsynchronized flow drops it with no REPLY and asks for
    // a RESYNC.
    function int skip(logic [15:0] sequence_number);
      int jump;
      jump = 0;
      resync_now = 0;
      if (!synchronized) begin
        resync_now = 1;
        resync_requests++;
        return 0;
      end
      if (is_ahead(expected, sequence_number)) begin
        jump = distance(expected, sequence_number);
        skipped = skipped + jump;
        expected = sequence_number;
        gap_open = 0;
        free_behind();
        drain();
      end
      owe_reply(sequence_number);
      return jump;
    endfunction

    local function void owe_reply(logic [15:0] sequence_number);
      if (replies_owed.exists(int'(sequence_number)))
        replies_owed[int'(sequence_number)]++;
      else
        replies_owed[int'(sequence_number)] = 1;
    endfunction

    // An ACK may not cover a frame that has not been received in order. One
    // built just before a SYNC moved expected back may still be on its way.
    function bit ack_valid(logic [15:0] sequence_number);
      logic [15:0] newest;
      newest = expected - 1;
      if (!synchronized)
        return 0;
      return distance(sequence_number, newest) < 32768 || distance(sequence_number, newest_before_sync) < 32768;
    endfunction

    // A NAK names the head of a gap, at most once per gap
    function bit nak_valid(logic [15:0] sequence_number);
      int s;
      s = int'(sequence_number);
      if (!gap_episodes.exists(s))
        return 0;
      if (!naks_seen.exists(s))
        naks_seen[s] = 0;
      naks_seen[s]++;
      return naks_seen[s] <= gap_episodes[s];
    endfunction

    function bit reply_valid(logic [15:0] sequence_number);
      int s;
      s = int'(sequence_number);
      if (!replies_owed.exists(s) || replies_owed[s] == 0)
        return 0;
      replies_owed[s]--;
      if (resync_sync_seen && sequence_number == resync_sync_sequence)
        resync_replied = 1;
      return 1;
    endfunction

    // A RESYNC answers a request, requests of one flow merge, and none
    // follows the REPLY to the SYNC that resynchronized the flow
    function bit resync_valid();
      resyncs_sent++;
      return !resync_replied && resyncs_sent <= resync_requests;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Sender state of one flow
  // --------------------------------------------------------------------------
  // Sequence numbers are given to packets in the order the block accepts
  // them. A DATA frame with the next new sequence is a first transmission;
  // one with an earlier sequence is a retransmission of the same payload.
  // A RESYNC acts only on a flow that is synchronized, which is from the
  // REPLY that closes its SYNC until the next RESYNC, disable or reset, so
  // never with a SYNC open. It gives up every tracked sequence: the flow's
  // next SYNC carries a sequence never sent, the packets accepted before it
  // are lost, and no DATA sent before the RESYNC follows that SYNC.
  class erb_tx_flow;
    logic [15:0] next_sequence;
    logic [15:0] next_new;
    erb_packet   sent[int];
    int          sends[int];
    bit          sync_needed;
    bit          sync_seen;
    logic [15:0] sync_sequence;
    bit          synchronized;
    int          skips;
    bit          resync_pending;
    bit          resync_done;
    logic [15:0] resync_floor;
    int          resync_unsent;

    function new();
      clear(0);
    endfunction

    function void clear(logic [15:0] start);
      next_sequence = start;
      next_new      = start;
      sent.delete();
      sends.delete();
      sync_needed   = 1;
      sync_seen     = 0;
      sync_sequence = start;
      synchronized  = 0;
      skips         = 0;
      resync_pending = 0;
      resync_done    = 0;
      resync_floor   = start;
      resync_unsent  = 0;
    endfunction

    // The bench moves the sequence when software rewrites an idle entry
    function void restart(logic [15:0] start);
      next_sequence = start;
      next_new      = start;
      sync_needed   = 1;
      sync_seen     = 0;
      synchronized  = 0;
    endfunction

    function logic [15:0] accept(erb_packet packet);
      logic [15:0] sequence_number;
      sequence_number = next_sequence;
      sent[int'(sequence_number)]  = packet;
      sends[int'(sequence_number)] = 0;
      next_sequence++;
      return sequence_number;
    endfunction

    function bit outstanding();
      return next_sequence != next_new;
    endfunction

    // A REPLY with the sequence of the flow's open SYNC closes it
    function void reply(logic [15:0] sequence_number);
      if (sync_needed && sync_seen && !resync_pending && sequence_number == sync_sequence)
        synchronized = 1;
    endfunction

    // A received RESYNC, outside the quiet time after reset. Returns 1 if it
    // acts, which sets IRQ_STATUS bit 6 whether or not it finds a frame to
    // give up. One that finds the flow disabled, unsynchronized or with its
    // SYNC open is dropped.
    function bit resync(bit enabled);
      if (!enabled || !synchronized)
        return 0;
      synchronized   = 0;
      resync_pending = 1;
      return 1;
    endfunction

    // The SYNC that follows a RESYNC: the packets accepted but never sent
    // before it are given up. Returns 0 for a sequence already sent or
    // never accepted.
    function bit resync_sync(logic [15:0] sequence_number);
      int unsent;
      unsent = distance(next_new, sequence_number);
      if (unsent > distance(next_new, next_sequence))
        return 0;
      resync_unsent += unsent;
      next_new       = sequence_number;
      sync_needed    = 1;
      resync_pending = 0;
      resync_done    = 1;
      resync_floor   = sequence_number;
      return 1;
    endfunction

    // DATA sent before the RESYNC may not follow the SYNC that answers it
    function bit before_resync(logic [15:0] sequence_number);
      int d;
      d = distance(sequence_number, resync_floor);
      return resync_done && d != 0 && d < 32768;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Far-end sender of one flow
  // --------------------------------------------------------------------------
  // It follows the sender rule for a RESYNC once it has opened a SYNC
  // through start_sync: with the flow synchronized and no SYNC open, every
  // tracked frame is given up and counted, and the flow is unsynchronized.
  class erb_peer_tx_flow;
    logic [15:0] next_sequence;
    erb_packet   frames[int];
    logic [15:0] acked;
    bit          any_acked;
    bit          sync_pending;
    int          replies;
    bit          synced;
    logic [15:0] oldest;
    int          give_ups;
    int          resyncs_taken;

    function new();
      next_sequence = 0;
      any_acked     = 0;
      sync_pending  = 0;
      replies       = 0;
      acked         = 0;
      synced        = 0;
      oldest        = 0;
      give_ups      = 0;
      resyncs_taken = 0;
    endfunction

    function void start_sync(logic [15:0] sequence_number);
      next_sequence = sequence_number;
      oldest        = sequence_number;
      synced        = 1;
      sync_pending  = 1;
    endfunction

    function void acknowledge(logic [15:0] sequence_number);
      acked     = sequence_number;
      any_acked = 1;
      if (synced && is_ahead(oldest, sequence_number + 16'd1) && !is_ahead(next_sequence, sequence_number + 16'd1))
        oldest = sequence_number + 16'd1;
    endfunction

    // Returns the frames given up, or -1 for a RESYNC that is ignored
    function int resync();
      int lost;
      if (!synced || sync_pending)
        return -1;
      lost = distance(oldest, next_sequence);
      give_ups += lost;
      resyncs_taken++;
      frames.delete();
      synced = 0;
      oldest = next_sequence;
      return lost;
    endfunction

    function logic [15:0] take(erb_packet packet);
      logic [15:0] sequence_number;
      sequence_number = next_sequence;
      frames[int'(sequence_number)] = packet;
      next_sequence++;
      return sequence_number;
    endfunction
  endclass

endpackage
