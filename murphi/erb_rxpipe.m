-- ----------------------------------------------------------------------------
-- erb_rxpipe.m  Receive parser, reorder and release, cycle by cycle
-- ----------------------------------------------------------------------------

const
  SEQUENCE_SIZE : 4;
  HALF_WINDOW   : 2;
  FLOWS         : 2;
  SLOTS         : 2;
  MAX_WORDS     : 2;
  GHOST_SIZE    : 8;

  -- rule selection; the bypass alone corrects the first rules, and the other
  -- two together are the alternative fix
  DECISION_BYPASS       : 1;
  PENDING_UNTIL_WRITTEN : 0;
  FREE_AT_SLOT_WRITE    : 0;

type
  sequence_t : 0..SEQUENCE_SIZE-1;
  flow_t     : 0..FLOWS-1;
  slot_index_t : 0..SLOTS-1;
  words_t    : 0..MAX_WORDS;
  ghost_t    : 0..GHOST_SIZE-1;
  parser_state_t : enum { IDLE, READ, DECIDE, CUT_THROUGH, TO_SLOT, DISCARD };
  writer_t   : enum { NO_WRITER, PARSER_WRITER, RELEASE_WRITER };

  frame_t : record
    flow  : flow_t;
    sequence : sequence_t;
    ghost : ghost_t;
    words : words_t;
    failed : boolean;
  end;

  slot_t : record
    valid   : boolean;
    writing : boolean;
    flow    : flow_t;
    sequence : sequence_t;
    ghost   : ghost_t;
  end;

  write_t : record
    valid    : boolean;
    flow     : flow_t;
    sequence : sequence_t;
  end;

var
  -- receive flow table and its port
  expected_table : array [flow_t] of sequence_t;
  read_data      : array [0..1] of sequence_t;
  table_write    : write_t;

  -- parser
  parser     : parser_state_t;
  frame      : frame_t;
  remaining  : words_t;
  target     : slot_index_t;

  -- reorder tags and release
  slot            : array [slot_index_t] of slot_t;
  release_pending : array [flow_t] of boolean;
  compare_request : array [flow_t] of boolean;
  release_expected : array [flow_t] of sequence_t;
  releasing       : boolean;
  release_slot    : slot_index_t;
  release_left    : words_t;

  -- RapidIO FIFO write side
  writer : writer_t;

  -- far sender and observer, numbered modulo GHOST_SIZE
  sent_upto      : array [flow_t] of ghost_t;
  sent_count     : array [flow_t] of 0..HALF_WINDOW;
  delivered_upto : array [flow_t] of ghost_t;

-- ----------------------------------------------------------------------------
-- Arithmetic
-- ----------------------------------------------------------------------------

function distance(from : sequence_t; upto : sequence_t) : sequence_t;
begin
  return (upto + SEQUENCE_SIZE - from) % SEQUENCE_SIZE;
end;

function ghost_distance(from : ghost_t; upto : ghost_t) : ghost_t;
begin
  return (upto + GHOST_SIZE - from) % GHOST_SIZE;
end;

function sequence_of(g : ghost_t) : sequence_t;
begin
  return g % SEQUENCE_SIZE;
end;

-- ----------------------------------------------------------------------------
-- Observer
-- ----------------------------------------------------------------------------

procedure publish(f : flow_t; g : ghost_t);
begin
  assert g = delivered_upto[f] "packet published out of order, twice or stale";
  delivered_upto[f] := (g + 1) % GHOST_SIZE;
end;

-- ----------------------------------------------------------------------------
-- Reorder
-- ----------------------------------------------------------------------------

function slot_writing(f : flow_t) : boolean;
begin
  return exists k : slot_index_t do
    slot[k].valid & slot[k].writing & slot[k].flow = f
  endexists;
end;

function slot_holds(f : flow_t; s : sequence_t) : boolean;
begin
  return exists k : slot_index_t do
    slot[k].valid & slot[k].flow = f & slot[k].sequence = s
  endexists;
end;

procedure free_slot(k : slot_index_t);
begin
  slot[k].valid := false;
  undefine slot[k].writing;
  undefine slot[k].flow;
  undefine slot[k].sequence;
  undefine slot[k].ghost;
end;

-- frees every complete slot of the flow behind the given expected sequence
procedure free_behind(f : flow_t; e : sequence_t);
begin
  for k : slot_index_t do
    if slot[k].valid then
      if slot[k].flow = f & !slot[k].writing & distance(e, slot[k].sequence) >= HALF_WINDOW then
        free_slot(k);
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One core cycle
-- ----------------------------------------------------------------------------

-- Inputs of a cycle: a word is on offer from the Ethernet receive FIFO;
-- the frame it starts (flow, how far behind the sender's next it lies,
-- payload words, error at its end); the RapidIO FIFO accepts a word.
ruleset offer : boolean; f : flow_t; back : 0..HALF_WINDOW; words : 1..MAX_WORDS;
        failure : boolean; accept : boolean do
rule "core cycle"
  ((offer & parser = IDLE) | (!offer & f = 0 & back = 0 & words = 1 & !failure))
  & (offer & parser = IDLE & back = 0 -> ghost_distance(delivered_upto[f], sent_upto[f]) < HALF_WINDOW)
  & (offer & parser = IDLE & back > 0 -> back <= sent_count[f])
==>
var
  next_parser : parser_state_t;
  e : sequence_t;
  d : sequence_t;
  r : flow_t;
  hit : boolean;
  found : boolean;
  g : ghost_t;
begin
  next_parser := parser;

  -- table write granted ahead of the parser's read
  if table_write.valid then
    expected_table[table_write.flow] := table_write.sequence;
    table_write.valid := false;
    undefine table_write.flow;
    undefine table_write.sequence;
  endif;

  -- release engine, one word per accepted cycle
  if releasing & accept then
    release_left := release_left - 1;
    if release_left = 0 then
      r := slot[release_slot].flow;
      publish(r, slot[release_slot].ghost);
      release_expected[r] := (slot[release_slot].sequence + 1) % SEQUENCE_SIZE;
      free_slot(release_slot);
      free_behind(r, release_expected[r]);
      writer := NO_WRITER;
      releasing := false;
      undefine release_slot;
      undefine release_left;
      compare_request[r] := true;
      -- the new expected sequence goes to the table through the parser's port
      table_write.valid := true;
      table_write.flow := r;
      table_write.sequence := release_expected[r];
    endif;
  endif;

  -- parser
  switch parser
  case IDLE:
    if offer & !table_write.valid then
      if back = 0 then
        g := sent_upto[f];
        sent_upto[f] := (sent_upto[f] + 1) % GHOST_SIZE;
        if sent_count[f] < HALF_WINDOW then
          sent_count[f] := sent_count[f] + 1;
        endif;
      else
        g := (sent_upto[f] + GHOST_SIZE - back) % GHOST_SIZE;
      endif;
      frame.flow := f;
      frame.ghost := g;
      frame.sequence := sequence_of(g);
      frame.words := words;
      frame.failed := failure;
      read_data[0] := expected_table[f];
      next_parser := READ;
    endif;

  case READ:
    read_data[1] := read_data[0];
    undefine read_data[0];
    next_parser := DECIDE;

  case DECIDE:
    e := read_data[1];
    undefine read_data[1];
    -- an expected sequence written after the table read is forwarded
    if DECISION_BYPASS = 1 then
      e := release_expected[frame.flow];
    endif;
    d := distance(e, frame.sequence);
    remaining := frame.words;
    if d = 0 & !release_pending[frame.flow] & writer = NO_WRITER then
      writer := PARSER_WRITER;
      next_parser := CUT_THROUGH;
    elsif d < HALF_WINDOW & !slot_holds(frame.flow, frame.sequence) then
      found := false;
      for k : slot_index_t do
        if !slot[k].valid & !found then
          found := true;
          target := k;
        endif;
      endfor;
      if found then
        slot[target].valid := true;
        slot[target].writing := true;
        slot[target].flow := frame.flow;
        slot[target].sequence := frame.sequence;
        slot[target].ghost := frame.ghost;
        release_pending[frame.flow] := true;
        next_parser := TO_SLOT;
      else
        next_parser := DISCARD;
      endif;
    else
      next_parser := DISCARD;
    endif;

  case CUT_THROUGH:
    if accept then
      remaining := remaining - 1;
      if remaining = 0 then
        writer := NO_WRITER;
        if !frame.failed then
          publish(frame.flow, frame.ghost);
          table_write.valid := true;
          table_write.flow := frame.flow;
          table_write.sequence := (frame.sequence + 1) % SEQUENCE_SIZE;
          release_expected[frame.flow] := (frame.sequence + 1) % SEQUENCE_SIZE;
          compare_request[frame.flow] := true;
        endif;
        next_parser := IDLE;
      endif;
    endif;

  case TO_SLOT:
    remaining := remaining - 1;
    if remaining = 0 then
      if frame.failed then
        free_slot(target);
      else
        slot[target].writing := false;
        if FREE_AT_SLOT_WRITE = 1 then
          free_behind(frame.flow, release_expected[frame.flow]);
        endif;
      endif;
      compare_request[frame.flow] := true;
      undefine target;
      next_parser := IDLE;
    endif;

  case DISCARD:
    remaining := remaining - 1;
    if remaining = 0 then
      next_parser := IDLE;
    endif;
  endswitch;

  if next_parser = IDLE then
    undefine frame;
    undefine remaining;
  endif;
  parser := next_parser;

  -- tag compare, one flow a cycle, starting a release when the writer is free
  if !releasing & writer = NO_WRITER then
    found := false;
    for c : flow_t do
      if compare_request[c] & !found then
        found := true;
        hit := false;
        for k : slot_index_t do
          if slot[k].valid & !hit then
            if !slot[k].writing & slot[k].flow = c & slot[k].sequence = release_expected[c] then
              hit := true;
              release_slot := k;
            endif;
          endif;
        endfor;
        compare_request[c] := false;
        if hit then
          release_pending[c] := true;
          releasing := true;
          writer := RELEASE_WRITER;
          release_left := 1;
        elsif !slot_writing(c)
              & (PENDING_UNTIL_WRITTEN = 0 | !(table_write.valid & table_write.flow = c)) then
          release_pending[c] := false;
        else
          compare_request[c] := true;
        endif;
      endif;
    endfor;
  endif;
end;
endruleset;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "tables cleared"
begin
  for f : flow_t do
    expected_table[f] := 0;
    release_pending[f] := false;
    compare_request[f] := false;
    release_expected[f] := 0;
    sent_upto[f] := 0;
    sent_count[f] := 0;
    delivered_upto[f] := 0;
  endfor;
  undefine read_data;
  table_write.valid := false;
  undefine table_write.flow;
  undefine table_write.sequence;
  parser := IDLE;
  undefine frame;
  undefine remaining;
  undefine target;
  for k : slot_index_t do
    free_slot(k);
  endfor;
  releasing := false;
  undefine release_slot;
  undefine release_left;
  writer := NO_WRITER;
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

invariant "no complete slot behind the expected sequence while the flow is idle"
  forall k : slot_index_t do
    (slot[k].valid & !slot[k].writing & !release_pending[slot[k].flow]
     & !compare_request[slot[k].flow] & !(releasing & release_slot = k))
    -> distance(release_expected[slot[k].flow], slot[k].sequence) > 0
       & distance(release_expected[slot[k].flow], slot[k].sequence) < HALF_WINDOW
  endforall;

invariant "one writer into the RapidIO FIFO"
  (writer = PARSER_WRITER -> parser = CUT_THROUGH & !releasing)
  & (writer = RELEASE_WRITER -> releasing)
  & (releasing -> writer = RELEASE_WRITER);

invariant "table and release agree when quiet"
  (parser = IDLE & !table_write.valid & !releasing)
  -> forall f : flow_t do expected_table[f] = release_expected[f] endforall;
