-- ----------------------------------------------------------------------------
-- erb_link.m  Link protocol messages between one sender and receiver
-- ----------------------------------------------------------------------------

const
  SEQUENCE_SIZE : 8;
  HALF_WINDOW   : 4;
  DESCRIPTORS   : 2;
  SLOTS         : 2;
  FLOWS         : 1;
  PACKET_SPACE  : 4;
  FORWARD_DEPTH : 2;
  REVERSE_DEPTH : 1;
  TRY_LIMIT     : 1;
  SENDER_RESETS : 1;
  RECEIVER_RESETS : 0;

  -- rule selection (1 = rule of the specification as corrected, 0 = as first written)
  -- WINDOW_LIMIT 1 holds new DATA while a SKIP is open (the RTL's rule), 2
  -- compares next with a confirmed sequence per flow
  -- RESYNC_REQUEST 1: an unsynchronized receive flow answers DATA and SKIP
  -- with RESYNC and takes only a SYNC; 0: it takes a SKIP as a SYNC
  -- RESYNC_GIVES_UP 0 opens the SYNC but keeps the descriptors;
  -- RESYNC_DURING_SYNC 1 also takes a RESYNC while a SYNC is open;
  -- RESYNC_CANCEL 0 leaves an owed RESYNC standing after a SYNC
  -- RESET_CLEARS_LINK 1 loses every frame in flight at a receiver reset; 0
  -- keeps them, so frames sent before the reset arrive after it
  -- FLOW_DISABLES: TX_FLOW_ENABLE clears that stay; RESYNC_CLEARS_SKIP 1 lets
  -- a RESYNC remove a disabled flow's SKIP entry, 0 ignores the RESYNC
  SYNC_HOLDS_DATA    : 1;
  WINDOW_LIMIT       : 1;
  RESET_QUIET_TIME   : 1;
  RECEIVER_UNSYNCED  : 1;
  SKIP_CURRENT       : 1;
  RESYNC_REQUEST     : 1;
  RESYNC_GIVES_UP    : 1;
  RESYNC_DURING_SYNC : 0;
  RESYNC_CANCEL      : 1;
  RESET_CLEARS_LINK  : 0;
  FLOW_DISABLES      : 0;
  RESYNC_CLEARS_SKIP : 1;
  NORMAL_FORM        : 1;

type
  sequence_t  : 0..SEQUENCE_SIZE-1;
  flow_t      : 0..FLOWS-1;
  packet_t    : 0..PACKET_SPACE-1;
  descriptor_index_t : 0..DESCRIPTORS-1;
  slot_index_t : 0..SLOTS-1;
  depth_t     : 0..2;
  kind_t      : enum { DATA, ACK, NAK, SYNC, SKIP, REPLY, RESYNC };
  entry_kind_t : enum { NO_ENTRY, SYNC_ENTRY, SKIP_ENTRY };

  frame_t : record
    kind     : kind_t;
    flow     : flow_t;
    sequence : sequence_t;
    packet   : packet_t;
  end;

  channel_t : record
    count : depth_t;
    frame : array [0..1] of frame_t;
  end;

  descriptor_t : record
    valid    : boolean;
    flow     : flow_t;
    sequence : sequence_t;
    packet   : packet_t;
    tries    : 0..TRY_LIMIT;
  end;

  sync_entry_t : record
    kind     : entry_kind_t;
    sequence : sequence_t;
    beyond   : sequence_t;
    sent     : boolean;
  end;

  slot_t : record
    valid    : boolean;
    flow     : flow_t;
    sequence : sequence_t;
    packet   : packet_t;
  end;

  owed_t : record
    valid    : boolean;
    sequence : sequence_t;
  end;

var
  -- link
  forward : channel_t;
  reverse : channel_t;

  -- sender
  next_sequence : array [flow_t] of sequence_t;
  confirmed     : array [flow_t] of sequence_t;
  offered       : array [flow_t] of packet_t;
  tracker       : array [descriptor_index_t] of descriptor_t;
  allocate      : descriptor_index_t;
  sync_table    : array [flow_t] of sync_entry_t;
  sender_resets : 0..SENDER_RESETS;
  tx_enabled    : array [flow_t] of boolean;
  flow_disables : 0..FLOW_DISABLES;

  -- receiver
  expected      : array [flow_t] of sequence_t;
  synchronized  : array [flow_t] of boolean;
  nak_done      : array [flow_t] of boolean;
  slot          : array [slot_index_t] of slot_t;
  ack_owed      : array [flow_t] of boolean;
  nak_owed      : array [flow_t] of boolean;
  reply_owed    : array [flow_t] of owed_t;
  resync_owed   : array [flow_t] of boolean;
  receiver_resets : 0..RECEIVER_RESETS;

  -- observer
  lost          : array [flow_t] of array [packet_t] of boolean;
  delivered_upto : array [flow_t] of packet_t;

-- ----------------------------------------------------------------------------
-- Sequence arithmetic
-- ----------------------------------------------------------------------------

function distance(from : sequence_t; upto : sequence_t) : sequence_t;
begin
  return (upto + SEQUENCE_SIZE - from) % SEQUENCE_SIZE;
end;

function increment(s : sequence_t) : sequence_t;
begin
  return (s + 1) % SEQUENCE_SIZE;
end;

function decrement(s : sequence_t) : sequence_t;
begin
  return (s + SEQUENCE_SIZE - 1) % SEQUENCE_SIZE;
end;

-- ----------------------------------------------------------------------------
-- Link
-- ----------------------------------------------------------------------------

procedure push(var channel : channel_t; kind : kind_t; flow : flow_t;
               sequence : sequence_t);
begin
  channel.frame[channel.count].kind := kind;
  channel.frame[channel.count].flow := flow;
  channel.frame[channel.count].sequence := sequence;
  undefine channel.frame[channel.count].packet;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : channel_t);
begin
  if channel.count = 2 then
    channel.frame[0] := channel.frame[1];
  endif;
  channel.count := channel.count - 1;
  undefine channel.frame[channel.count];
end;

procedure clear_channel(var channel : channel_t);
begin
  channel.count := 0;
  undefine channel.frame;
end;

-- ----------------------------------------------------------------------------
-- Observer
-- ----------------------------------------------------------------------------

-- Packet numbers count modulo PACKET_SPACE. Every packet in
-- [delivered_upto, offered) is still owed to RapidIO or counted lost.

function packet_distance(from : packet_t; upto : packet_t) : packet_t;
begin
  return (upto + PACKET_SPACE - from) % PACKET_SPACE;
end;

function outstanding(f : flow_t; p : packet_t) : boolean;
begin
  return packet_distance(delivered_upto[f], p) < packet_distance(delivered_upto[f], offered[f]);
end;

procedure deliver(f : flow_t; p : packet_t);
var
  q : packet_t;
begin
  assert outstanding(f, p) "packet delivered twice or out of order";
  q := delivered_upto[f];
  while q != p do
    assert lost[f][q] "packet skipped without a give-up or reset";
    lost[f][q] := false;
    q := (q + 1) % PACKET_SPACE;
  endwhile;
  lost[f][p] := false;
  delivered_upto[f] := (p + 1) % PACKET_SPACE;
end;

-- ----------------------------------------------------------------------------
-- Sender
-- ----------------------------------------------------------------------------

function tracked(f : flow_t) : boolean;
begin
  return exists d : descriptor_index_t do
    tracker[d].valid & tracker[d].flow = f
  endexists;
end;

-- oldest still-tracked sequence of the flow, its next sequence if none
function oldest(f : flow_t) : sequence_t;
var
  age : 0..SEQUENCE_SIZE;
  best : sequence_t;
begin
  best := next_sequence[f];
  age := 0;
  for d : descriptor_index_t do
    if tracker[d].valid then
      if tracker[d].flow = f & distance(tracker[d].sequence, next_sequence[f]) > age then
        age := distance(tracker[d].sequence, next_sequence[f]);
        best := tracker[d].sequence;
      endif;
    endif;
  endfor;
  return best;
end;

function data_allowed(f : flow_t) : boolean;
begin
  if sync_table[f].kind = SYNC_ENTRY then
    if SYNC_HOLDS_DATA = 1 | !sync_table[f].sent then
      return false;
    endif;
  endif;
  -- every give-up is followed by a round trip that moves the receiver past it
  if WINDOW_LIMIT = 1 & sync_table[f].kind = SKIP_ENTRY then
    return false;
  endif;
  -- after the send, next stays less than half the sequence space past confirmed
  if WINDOW_LIMIT = 2 & distance(confirmed[f], next_sequence[f]) + 1 >= HALF_WINDOW then
    return false;
  endif;
  return true;
end;

-- A real REPLY arrives long before the sender can send half a sequence
-- space of new frames. The model holds new DATA while a REPLY is owed or in
-- flight, so that no REPLY outlives a sequence wrap.
function reply_pending() : boolean;
begin
  return exists f : flow_t do reply_owed[f].valid endexists
         | exists i : 0..1 do
             i < reverse.count & reverse.frame[i].kind = REPLY
           endexists;
end;

function data_allowed_replay(f : flow_t) : boolean;
begin
  if sync_table[f].kind = SYNC_ENTRY then
    if SYNC_HOLDS_DATA = 1 | !sync_table[f].sent then
      return false;
    endif;
  endif;
  return true;
end;

procedure send_data(d : descriptor_index_t);
begin
  push(forward, DATA, tracker[d].flow, tracker[d].sequence);
  forward.frame[forward.count - 1].packet := tracker[d].packet;
end;

procedure retire(d : descriptor_index_t);
begin
  tracker[d].valid := false;
  undefine tracker[d].flow;
  undefine tracker[d].sequence;
  undefine tracker[d].packet;
  undefine tracker[d].tries;
end;

-- true when s lies at or past bound. With new DATA held behind a SKIP the
-- tracker compares modulo the sequence space within half of it; with the
-- confirmed sequence, a bound outside [confirmed, next] has been passed.
function reaches(f : flow_t; s : sequence_t; bound : sequence_t) : boolean;
begin
  if WINDOW_LIMIT = 2 then
    return distance(confirmed[f], bound) > distance(confirmed[f], next_sequence[f])
           | distance(confirmed[f], s) >= distance(confirmed[f], bound);
  endif;
  return distance(bound, s) < HALF_WINDOW;
end;

procedure open_entry(f : flow_t; kind : entry_kind_t; s : sequence_t);
begin
  sync_table[f].kind := kind;
  sync_table[f].sequence := s;
  undefine sync_table[f].beyond;
  sync_table[f].sent := false;
end;

procedure close_entry(f : flow_t);
begin
  sync_table[f].kind := NO_ENTRY;
  undefine sync_table[f].sequence;
  undefine sync_table[f].beyond;
  undefine sync_table[f].sent;
end;

-- confirmed only moves inside [confirmed, next]
procedure confirm(f : flow_t; s : sequence_t);
begin
  if distance(confirmed[f], s) <= distance(confirmed[f], next_sequence[f]) then
    confirmed[f] := s;
  endif;
end;

procedure sender_receive_ack(f : flow_t; a : sequence_t);
begin
  if sync_table[f].kind = SYNC_ENTRY then
    return;
  endif;
  for d : descriptor_index_t do
    if tracker[d].valid then
      if tracker[d].flow = f & distance(tracker[d].sequence, a) < HALF_WINDOW then
        assert !outstanding(f, tracker[d].packet) "descriptor retired by ACK but packet not delivered";
        retire(d);
      endif;
    endif;
  endfor;
  confirm(f, increment(a));
end;

procedure sender_receive_nak(f : flow_t; s : sequence_t);
begin
  if sync_table[f].kind = SYNC_ENTRY then
    return;
  endif;
  for d : descriptor_index_t do
    if tracker[d].valid then
      if tracker[d].flow = f & tracker[d].sequence = s & forward.count < FORWARD_DEPTH
         & data_allowed_replay(f) then
        send_data(d);
      endif;
    endif;
  endfor;
end;

procedure sender_receive_reply(f : flow_t; s : sequence_t);
begin
  -- a SKIP entry stays open until the receiver has moved past every
  -- sequence given up
  if sync_table[f].kind = SKIP_ENTRY & SKIP_CURRENT = 1 then
    if oldest(f) != s then
      return;
    endif;
    if !reaches(f, s, sync_table[f].beyond) then
      return;
    endif;
  endif;
  if sync_table[f].kind != NO_ENTRY then
    if sync_table[f].sent & sync_table[f].sequence = s then
      if sync_table[f].kind = SYNC_ENTRY then
        confirmed[f] := s;
      else
        confirm(f, s);
      endif;
      close_entry(f);
    endif;
  endif;
end;

-- A RESYNC gives up every descriptor of the flow and opens a SYNC with the
-- next sequence. The SYNC entry is opened at once here; in the block the
-- flow's next commit opens it, which only delays the same frames.
procedure sender_receive_resync(f : flow_t);
begin
  if RESYNC_REQUEST = 0 then
    error "sender received RESYNC under the rule without it";
  endif;
  if sync_table[f].kind = SYNC_ENTRY & RESYNC_DURING_SYNC = 0 then
    return;
  endif;
  -- a disabled flow is unsynchronized and has nothing tracked; the far end
  -- never answers its SKIP, so the RESYNC removes the entry
  if !tx_enabled[f] then
    if RESYNC_CLEARS_SKIP = 1 & sync_table[f].kind = SKIP_ENTRY then
      close_entry(f);
    endif;
    return;
  endif;
  if RESYNC_GIVES_UP = 1 then
    for d : descriptor_index_t do
      if tracker[d].valid then
        if tracker[d].flow = f then
          lost[f][tracker[d].packet] := true;
          retire(d);
        endif;
      endif;
    endfor;
  endif;
  open_entry(f, SYNC_ENTRY, next_sequence[f]);
end;

-- ----------------------------------------------------------------------------
-- Receiver
-- ----------------------------------------------------------------------------

procedure free_slot(k : slot_index_t);
begin
  slot[k].valid := false;
  undefine slot[k].flow;
  undefine slot[k].sequence;
  undefine slot[k].packet;
end;

-- frees the flow's slots in [from, from + span)
procedure free_behind(f : flow_t; from : sequence_t; span : sequence_t);
begin
  for k : slot_index_t do
    if slot[k].valid then
      if slot[k].flow = f & distance(from, slot[k].sequence) < span then
        free_slot(k);
      endif;
    endif;
  endfor;
end;

procedure release(f : flow_t);
var
  hit : boolean;
  start : sequence_t;
begin
  start := expected[f];
  hit := true;
  while hit do
    hit := false;
    for k : slot_index_t do
      if slot[k].valid & !hit then
        if slot[k].flow = f & slot[k].sequence = expected[f] then
          deliver(f, slot[k].packet);
          free_slot(k);
          expected[f] := increment(expected[f]);
          hit := true;
        endif;
      endif;
    endfor;
  endwhile;
  free_behind(f, start, distance(start, expected[f]));
end;

function slot_holds(f : flow_t; s : sequence_t) : boolean;
begin
  return exists k : slot_index_t do
    slot[k].valid & slot[k].flow = f & slot[k].sequence = s
  endexists;
end;

procedure receive_data(f : flow_t; s : sequence_t; p : packet_t);
var
  ahead : sequence_t;
  stored : boolean;
begin
  -- an unsynchronized flow asks for a SYNC once; the NAK flag marks it
  if !synchronized[f] then
    if RESYNC_REQUEST = 1 & !nak_done[f] then
      resync_owed[f] := true;
      nak_done[f] := true;
    endif;
    return;
  endif;
  ahead := distance(expected[f], s);
  if ahead = 0 then
    deliver(f, p);
    expected[f] := increment(expected[f]);
    nak_done[f] := false;
    release(f);
    ack_owed[f] := true;
  elsif ahead < HALF_WINDOW & !slot_holds(f, s) then
    stored := false;
    for k : slot_index_t do
      if !slot[k].valid & !stored then
        slot[k].valid := true;
        slot[k].flow := f;
        slot[k].sequence := s;
        slot[k].packet := p;
        stored := true;
      endif;
    endfor;
    if !nak_done[f] then
      nak_owed[f] := true;
      nak_done[f] := true;
    endif;
  else
    ack_owed[f] := true;
  endif;
end;

procedure receive_sync(f : flow_t; s : sequence_t);
begin
  expected[f] := s;
  synchronized[f] := true;
  nak_done[f] := false;
  for k : slot_index_t do
    if slot[k].valid then
      if slot[k].flow = f then
        free_slot(k);
      endif;
    endif;
  endfor;
  reply_owed[f].valid := true;
  reply_owed[f].sequence := s;
  if RESYNC_CANCEL = 1 then
    resync_owed[f] := false;
  endif;
end;

procedure receive_skip(f : flow_t; s : sequence_t);
var
  ahead : sequence_t;
begin
  -- a SKIP carries the oldest tracked sequence, which can lie behind a
  -- packet delivered before the reset, so only a SYNC synchronizes
  if !synchronized[f] & RECEIVER_UNSYNCED = 1 then
    if RESYNC_REQUEST = 1 then
      resync_owed[f] := true;
    else
      receive_sync(f, s);
    endif;
    return;
  endif;
  ahead := distance(expected[f], s);
  if ahead > 0 & ahead < HALF_WINDOW then
    free_behind(f, expected[f], ahead);
    expected[f] := s;
    nak_done[f] := false;
    release(f);
  endif;
  reply_owed[f].valid := true;
  reply_owed[f].sequence := s;
end;

-- ----------------------------------------------------------------------------
-- Normal form
-- ----------------------------------------------------------------------------

-- The protocol only compares sequences and packet numbers by modular
-- distance, so a state is stored with every sequence of a flow relative to
-- the sender's next sequence and every packet number relative to the first
-- undelivered packet. This folds the rotations of a state into one.

procedure rotate_frame(var frame : frame_t; f : flow_t; s : sequence_t; u : packet_t);
begin
  if frame.flow = f & frame.kind != RESYNC then
    frame.sequence := distance(s, frame.sequence);
    if frame.kind = DATA then
      frame.packet := packet_distance(u, frame.packet);
    endif;
  endif;
end;

procedure normalize();
var
  s : sequence_t;
  u : packet_t;
  old : array [packet_t] of boolean;
begin
  if NORMAL_FORM = 0 then
    return;
  endif;
  for f : flow_t do
    s := next_sequence[f];
    u := delivered_upto[f];
    next_sequence[f] := 0;
    confirmed[f] := distance(s, confirmed[f]);
    expected[f] := distance(s, expected[f]);
    if sync_table[f].kind != NO_ENTRY then
      sync_table[f].sequence := distance(s, sync_table[f].sequence);
    endif;
    if sync_table[f].kind = SKIP_ENTRY then
      sync_table[f].beyond := distance(s, sync_table[f].beyond);
    endif;
    if reply_owed[f].valid then
      reply_owed[f].sequence := distance(s, reply_owed[f].sequence);
    endif;
    for d : descriptor_index_t do
      if tracker[d].valid then
        if tracker[d].flow = f then
          tracker[d].sequence := distance(s, tracker[d].sequence);
          tracker[d].packet := packet_distance(u, tracker[d].packet);
        endif;
      endif;
    endfor;
    for k : slot_index_t do
      if slot[k].valid then
        if slot[k].flow = f then
          slot[k].sequence := distance(s, slot[k].sequence);
          slot[k].packet := packet_distance(u, slot[k].packet);
        endif;
      endif;
    endfor;
    for i : 0..1 do
      if i < forward.count then
        rotate_frame(forward.frame[i], f, s, u);
      endif;
      if i < reverse.count then
        rotate_frame(reverse.frame[i], f, s, u);
      endif;
    endfor;
    offered[f] := packet_distance(u, offered[f]);
    delivered_upto[f] := 0;
    old := lost[f];
    for p : packet_t do
      lost[f][p] := old[(p + u) % PACKET_SPACE];
    endfor;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Transmit flow enable
-- ----------------------------------------------------------------------------

-- Clearing and setting a flow's TX_FLOW_ENABLE bit (O-1). REENABLE_GIVES_UP
-- 1 gives up the flow's descriptors at the clear (the RTL's rule), 0 keeps
-- them tracked behind the new SYNC (the rule as first written).
const
  FLOW_TOGGLES      : 1;
  REENABLE_GIVES_UP : 1;

var
  flow_toggles : 0..FLOW_TOGGLES;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  clear_channel(forward);
  clear_channel(reverse);
  for f : flow_t do
    next_sequence[f] := 0;
    confirmed[f] := 0;
    offered[f] := 0;
    open_entry(f, SYNC_ENTRY, 0);
    expected[f] := 0;
    synchronized[f] := RECEIVER_UNSYNCED = 0;
    nak_done[f] := false;
    ack_owed[f] := false;
    nak_owed[f] := false;
    reply_owed[f].valid := false;
    undefine reply_owed[f].sequence;
    resync_owed[f] := false;
    delivered_upto[f] := 0;
    for p : packet_t do
      lost[f][p] := false;
    endfor;
  endfor;
  for d : descriptor_index_t do
    retire(d);
  endfor;
  allocate := 0;
  for k : slot_index_t do
    free_slot(k);
  endfor;
  sender_resets := 0;
  receiver_resets := 0;
  for f : flow_t do
    tx_enabled[f] := true;
  endfor;
  flow_disables := 0;
  flow_toggles := 0;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Sender rules
-- ----------------------------------------------------------------------------

ruleset f : flow_t do
  rule "send new data"
    packet_distance(delivered_upto[f], offered[f]) < PACKET_SPACE - 1
    & !tracker[allocate].valid & forward.count < FORWARD_DEPTH
    & data_allowed(f) & !reply_pending() & tx_enabled[f]
  ==>
  begin
    tracker[allocate].valid := true;
    tracker[allocate].flow := f;
    tracker[allocate].sequence := next_sequence[f];
    tracker[allocate].packet := offered[f];
    tracker[allocate].tries := 0;
    send_data(allocate);
    next_sequence[f] := increment(next_sequence[f]);
    offered[f] := (offered[f] + 1) % PACKET_SPACE;
    allocate := (allocate + 1) % DESCRIPTORS;
    normalize();
  end;

  rule "send sync or skip"
    sync_table[f].kind != NO_ENTRY & forward.count < FORWARD_DEPTH
  ==>
  begin
    if sync_table[f].kind = SYNC_ENTRY then
      push(forward, SYNC, f, sync_table[f].sequence);
    else
      if SKIP_CURRENT = 1 then
        sync_table[f].sequence := oldest(f);
      endif;
      push(forward, SKIP, f, sync_table[f].sequence);
    endif;
    sync_table[f].sent := true;
    normalize();
  end;
endruleset;

ruleset d : descriptor_index_t do
  rule "timeout replay"
    tracker[d].valid & forward.count < FORWARD_DEPTH
    & tracker[d].tries < TRY_LIMIT & data_allowed_replay(tracker[d].flow)
  ==>
  begin
    tracker[d].tries := tracker[d].tries + 1;
    send_data(d);
    normalize();
  end;

  rule "timeout give-up"
    tracker[d].valid & tracker[d].tries = TRY_LIMIT
  ==>
  var
    f : flow_t;
    given_up : sequence_t;
  begin
    f := tracker[d].flow;
    given_up := tracker[d].sequence;
    lost[f][tracker[d].packet] := true;
    retire(d);
    if sync_table[f].kind = SYNC_ENTRY then
      sync_table[f].sequence := oldest(f);
      sync_table[f].sent := false;
    elsif sync_table[f].kind = SKIP_ENTRY then
      sync_table[f].sequence := oldest(f);
      if reaches(f, increment(given_up), sync_table[f].beyond) then
        sync_table[f].beyond := increment(given_up);
      endif;
    else
      open_entry(f, SKIP_ENTRY, oldest(f));
      sync_table[f].beyond := increment(given_up);
    endif;
    normalize();
  end;
endruleset;

rule "sender receives"
  reverse.count > 0
==>
var
  frame : frame_t;
begin
  frame := reverse.frame[0];
  pop(reverse);
  switch frame.kind
    case ACK:   sender_receive_ack(frame.flow, frame.sequence);
    case NAK:   sender_receive_nak(frame.flow, frame.sequence);
    case REPLY: sender_receive_reply(frame.flow, frame.sequence);
    case RESYNC: sender_receive_resync(frame.flow);
    else error "sender received a frame of a receive-side type";
  endswitch;
  normalize();
end;

-- The sender restarts at sequence 0. In the normal form that is a restart
-- at any sequence against the receiver's expected sequence.
ruleset restart : sequence_t do
rule "sender reset"
  sender_resets < SENDER_RESETS
==>
begin
  sender_resets := sender_resets + 1;
  for d : descriptor_index_t do
    if tracker[d].valid then
      lost[tracker[d].flow][tracker[d].packet] := true;
      retire(d);
    endif;
  endfor;
  allocate := 0;
  for f : flow_t do
    next_sequence[f] := restart;
    confirmed[f] := restart;
    open_entry(f, SYNC_ENTRY, restart);
  endfor;

  -- The quiet time after reset outlasts the round trip, so every frame in
  -- flight and every control frame the far end owes is received and discarded
  -- before the first SYNC.
  if RESET_QUIET_TIME = 1 then
    clear_channel(forward);
    clear_channel(reverse);
    for f : flow_t do
      ack_owed[f] := false;
      nak_owed[f] := false;
      reply_owed[f].valid := false;
      undefine reply_owed[f].sequence;
      resync_owed[f] := false;
    endfor;
  endif;
  normalize();
end;
endruleset;

-- The flow's next DATA opens a SYNC with its next sequence. No DATA of the
-- flow is sent between the clear and that commit, so the model opens the
-- entry at once, in place of any open entry. There is no quiet time: frames
-- and answers from before the clear stay on the link.
ruleset f : flow_t do
rule "flow disable and enable"
  flow_toggles < FLOW_TOGGLES & tx_enabled[f]
==>
begin
  flow_toggles := flow_toggles + 1;
  if REENABLE_GIVES_UP = 1 then
    for d : descriptor_index_t do
      if tracker[d].valid then
        if tracker[d].flow = f then
          lost[f][tracker[d].packet] := true;
          retire(d);
        endif;
      endif;
    endfor;
  endif;
  open_entry(f, SYNC_ENTRY, next_sequence[f]);
  normalize();
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Receiver rules
-- ----------------------------------------------------------------------------

rule "receiver receives"
  forward.count > 0
==>
var
  frame : frame_t;
begin
  frame := forward.frame[0];
  pop(forward);
  switch frame.kind
    case DATA: receive_data(frame.flow, frame.sequence, frame.packet);
    case SYNC: receive_sync(frame.flow, frame.sequence);
    case SKIP: receive_skip(frame.flow, frame.sequence);
    else error "receiver received a frame of a transmit-side type";
  endswitch;
  normalize();
end;

ruleset f : flow_t do
  rule "send ack"
    ack_owed[f] & reverse.count < REVERSE_DEPTH
  ==>
  begin
    push(reverse, ACK, f, decrement(expected[f]));
    ack_owed[f] := false;
    normalize();
  end;

  rule "send nak"
    nak_owed[f] & reverse.count < REVERSE_DEPTH
  ==>
  begin
    push(reverse, NAK, f, expected[f]);
    nak_owed[f] := false;
    normalize();
  end;

  rule "send reply"
    reply_owed[f].valid & reverse.count < REVERSE_DEPTH
  ==>
  begin
    push(reverse, REPLY, f, reply_owed[f].sequence);
    reply_owed[f].valid := false;
    undefine reply_owed[f].sequence;
    normalize();
  end;

  -- the sender ignores the RESYNC's sequence, so the model sends 0
  rule "send resync"
    resync_owed[f] & reverse.count < REVERSE_DEPTH
  ==>
  begin
    push(reverse, RESYNC, f, 0);
    resync_owed[f] := false;
    normalize();
  end;
endruleset;

-- A TX_FLOW_ENABLE clear that stays (review finding R3-1). The flow's
-- descriptors are given up at the clear (O-1), its SYNC or SKIP entry
-- stays, and it takes no new DATA.
ruleset f : flow_t do
rule "flow disable"
  flow_disables < FLOW_DISABLES & tx_enabled[f]
==>
begin
  flow_disables := flow_disables + 1;
  tx_enabled[f] := false;
  for d : descriptor_index_t do
    if tracker[d].valid then
      if tracker[d].flow = f then
        lost[f][tracker[d].packet] := true;
        retire(d);
      endif;
    endif;
  endfor;
  normalize();
end;
endruleset;

rule "receiver reset"
  receiver_resets < RECEIVER_RESETS
==>
begin
  receiver_resets := receiver_resets + 1;
  for f : flow_t do
    expected[f] := 0;
    synchronized[f] := RECEIVER_UNSYNCED = 0;
    nak_done[f] := false;
    ack_owed[f] := false;
    nak_owed[f] := false;
    reply_owed[f].valid := false;
    undefine reply_owed[f].sequence;
    resync_owed[f] := false;
  endfor;
  for k : slot_index_t do
    free_slot(k);
  endfor;
  if RESET_CLEARS_LINK = 1 then
    clear_channel(forward);
    clear_channel(reverse);
  endif;
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Loss
-- ----------------------------------------------------------------------------

rule "lose forward frame"
  forward.count > 0
==>
begin
  pop(forward);
  normalize();
end;

rule "lose reverse frame"
  reverse.count > 0
==>
begin
  pop(reverse);
  normalize();
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one slot per flow and sequence"
  forall j : slot_index_t do
    forall k : slot_index_t do
      (j != k & slot[j].valid & slot[k].valid)
      -> !(slot[j].flow = slot[k].flow & slot[j].sequence = slot[k].sequence)
    endforall
  endforall;

invariant "one descriptor per flow and sequence"
  forall j : descriptor_index_t do
    forall k : descriptor_index_t do
      (j != k & tracker[j].valid & tracker[k].valid)
      -> !(tracker[j].flow = tracker[k].flow & tracker[j].sequence = tracker[k].sequence)
    endforall
  endforall;

invariant "slots hold only packets ahead of expected"
  forall k : slot_index_t do
    slot[k].valid -> (distance(expected[slot[k].flow], slot[k].sequence) > 0
                      & distance(expected[slot[k].flow], slot[k].sequence) < HALF_WINDOW)
  endforall;

function resolved() : boolean;
begin
  return forall f : flow_t do
           !tracked(f) & sync_table[f].kind = NO_ENTRY
           & forall p : packet_t do !outstanding(f, p) | lost[f][p] endforall
         endforall
         & forall k : slot_index_t do
             !slot[k].valid | !tx_enabled[slot[k].flow]
           endforall;
end;

-- Once the link is quiet, nothing else can repair the receiver's state, so
-- it must already agree with the sender. A flow left disabled is never
-- resynchronized, and its slots ahead of a gap stay, since the model does
-- not enable it again.
invariant "quiet link leaves the receiver in step"
  (resolved() & forward.count = 0 & reverse.count = 0
   & forall f : flow_t do
       !ack_owed[f] & !nak_owed[f] & !reply_owed[f].valid & !resync_owed[f]
     endforall)
  -> forall f : flow_t do
       tx_enabled[f] -> (confirmed[f] = next_sequence[f]
                         & (synchronized[f] -> expected[f] = next_sequence[f]))
     endforall;

-- From every state a SKIP entry can still be closed (review finding R3-1).
-- Only runs with a flow left disabled need the check.
liveness "a SKIP entry can always close"
  FLOW_DISABLES = 0 | forall f : flow_t do sync_table[f].kind != SKIP_ENTRY endforall;

rule "quiescent"
  resolved() & forward.count = 0 & reverse.count = 0
==>
begin
end;
