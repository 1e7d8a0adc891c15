-- =============================================================================
-- reorder_messages.m     Downlink reorder rules as exchanged messages
-- =============================================================================

-- Sequence IDs are held as offsets from the eAxC's expected ID X, the d of the
-- window rules. Every rule depends on ID differences only, so offsets remove
-- the rotation of the ID space from the state. A late packet keeps offset
-- LATE however late it is, because every late packet is handled alike.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  EAXC_COUNT       : 2;
  SLOT_COUNT       : 2;
  OFFSET_LIMIT     : 4;
  LINE_COUNT       : 3;
  ENTRY_COUNT      : 3;
  PACKET_LINES     : 2;
  FLIGHT_COUNT     : 2;
  FAULT_BUDGET     : 3;
  LATE             : -1;

  -- Rule switches; run_models.sh turns each off once to show its failure
  LOST_GAP_RULE    : true;
  FAR_MOVES_WINDOW : true;

-- =============================================================================
-- Types
-- =============================================================================

type
  eaxc_t   : 0..EAXC_COUNT-1;
  offset_t : LATE..OFFSET_LIMIT;
  slot_t   : 0..SLOT_COUNT-1;
  line_t   : 0..LINE_COUNT-1;
  entry_t  : 0..ENTRY_COUNT-1;
  size_t   : 1..PACKET_LINES;
  part_t   : 0..PACKET_LINES;
  flight_t : scalarset(FLIGHT_COUNT);

  packet_t : record
    eaxc   : eaxc_t;
    offset : offset_t;
    size   : size_t;
    clean  : boolean;
  end;

  tag_t : record
    eaxc   : eaxc_t;
    offset : offset_t;
    part   : part_t;
  end;

  slot_state_t   : enum { SLOT_EMPTY, SLOT_STORED, SLOT_LOST };
  entry_state_t  : enum { ENTRY_FREE, ENTRY_RECEIVING, ENTRY_STORED, ENTRY_READING, ENTRY_DONE };
  parser_state_t : enum { PARSER_IDLE, PARSER_HEADER };
  message_kind_t : enum { MESSAGE_NONE, MESSAGE_REQUEST, MESSAGE_GRANT,
                          MESSAGE_COMMIT, MESSAGE_ABORT, MESSAGE_JOB, MESSAGE_DONE };

  message_t : record
    kind  : message_kind_t;
    entry : entry_t;
  end;

  window_t : record
    started : boolean;
    slot    : array [slot_t] of slot_state_t;
    owner   : array [slot_t] of entry_t;
  end;

  entry_rec_t : record
    state  : entry_state_t;
    packet : packet_t;
    first  : line_t;
  end;

  line_rec_t : record
    owner : entry_t;
    tag   : tag_t;
  end;

-- =============================================================================
-- State
-- =============================================================================

var
  -- network
  send_offset        : array [eaxc_t] of offset_t;
  flight             : array [flight_t] of packet_t;
  faults_left        : 0..FAULT_BUDGET;

  -- parser
  parser_state       : parser_state_t;
  parser_packet      : packet_t;

  -- reorder tables
  window             : array [eaxc_t] of window_t;
  entry              : array [entry_t] of entry_rec_t;
  entry_head         : entry_t;
  entry_used         : 0..ENTRY_COUNT;
  line               : array [line_t] of line_rec_t;
  line_head          : line_t;
  line_used          : 0..LINE_COUNT;

  -- mailboxes, one message deep
  parser_to_reorder  : message_t;
  reorder_to_parser  : message_t;
  reorder_to_readout : message_t;
  readout_to_reorder : message_t;

  -- ghost: the last rule delivered a packet of this eAxC
  delivered          : array [eaxc_t] of boolean;

-- =============================================================================
-- Offsets
-- =============================================================================

function lower(o: offset_t; k: offset_t): offset_t;
begin
  if o = LATE | o < k then return LATE; endif;
  return o - k;
end;

-- The expected ID of eAxC e moves up by k.
procedure move_expected(e: eaxc_t; k: offset_t);
begin
  for f: flight_t do
    if !isundefined(flight[f].eaxc) then
      if flight[f].eaxc = e then flight[f].offset := lower(flight[f].offset, k); endif;
    endif;
  endfor;
  if parser_state != PARSER_IDLE then
    if parser_packet.eaxc = e then parser_packet.offset := lower(parser_packet.offset, k); endif;
  endif;
  for i: entry_t do
    if entry[i].state != ENTRY_FREE then
      if entry[i].packet.eaxc = e then entry[i].packet.offset := lower(entry[i].packet.offset, k); endif;
    endif;
  endfor;
  for l: line_t do
    if !isundefined(line[l].tag.eaxc) then
      if line[l].tag.eaxc = e then line[l].tag.offset := lower(line[l].tag.offset, k); endif;
    endif;
  endfor;
  if send_offset[e] < k then error "expected ID passed the sender"; endif;
  send_offset[e] := send_offset[e] - k;
end;

-- Move the window of eAxC e up by one ID.
procedure shift_window(e: eaxc_t);
begin
  for k: slot_t do
    if k < SLOT_COUNT - 1 then
      window[e].slot[k] := window[e].slot[k + 1];
      if isundefined(window[e].owner[k + 1]) then
        undefine window[e].owner[k];
      else
        window[e].owner[k] := window[e].owner[k + 1];
      endif;
    endif;
  endfor;
  window[e].slot[SLOT_COUNT - 1] := SLOT_EMPTY;
  undefine window[e].owner[SLOT_COUNT - 1];
  move_expected(e, 1);
end;

procedure skip_lost(e: eaxc_t);
begin
  while window[e].slot[0] = SLOT_LOST do
    shift_window(e);
  end;
end;

-- =============================================================================
-- Helpers
-- =============================================================================

function flight_count(): 0..FLIGHT_COUNT;
var n: 0..FLIGHT_COUNT;
begin
  n := 0;
  for f: flight_t do
    if !isundefined(flight[f].eaxc) then n := n + 1; endif;
  endfor;
  return n;
end;

-- An older packet of the same eAxC is still held by the network.
function older_in_flight(g: flight_t): boolean;
begin
  for f: flight_t do
    if f != g & !isundefined(flight[f].eaxc) then
      if flight[f].eaxc = flight[g].eaxc & flight[f].offset < flight[g].offset then return true; endif;
    endif;
  endfor;
  return false;
end;

function lines_in_use(): 0..LINE_COUNT * ENTRY_COUNT;
var n: 0..LINE_COUNT * ENTRY_COUNT;
begin
  n := 0;
  for i: entry_t do
    if entry[i].state != ENTRY_FREE then n := n + entry[i].packet.size; endif;
  endfor;
  return n;
end;

procedure clear_delivered();
begin
  for e: eaxc_t do delivered[e] := false; endfor;
end;

procedure post(var box: message_t; kind: message_kind_t);
begin
  if box.kind != MESSAGE_NONE then error "message posted into a full mailbox"; endif;
  box.kind := kind;
  undefine box.entry;
end;

procedure post_entry(var box: message_t; kind: message_kind_t; i: entry_t);
begin
  post(box, kind);
  box.entry := i;
end;

procedure take(var box: message_t);
begin
  box.kind := MESSAGE_NONE;
  undefine box.entry;
end;

function readable(e: eaxc_t): boolean;
begin
  return window[e].started & window[e].slot[0] = SLOT_STORED;
end;

function space_for(p: packet_t): boolean;
begin
  return entry_used < ENTRY_COUNT & line_used + p.size <= LINE_COUNT;
end;

-- Nothing is being read out: no packet taken for readout and not yet done,
-- and no read out packet waiting to be freed.
function nothing_read_out(): boolean;
begin
  if reorder_to_readout.kind != MESSAGE_NONE | readout_to_reorder.kind != MESSAGE_NONE then
    return false;
  endif;
  for i: entry_t do
    if entry[i].state = ENTRY_READING then return false; endif;
  endfor;
  if entry_used > 0 then
    if entry[entry_head].state = ENTRY_DONE then return false; endif;
  endif;
  return true;
end;

function newest(i: entry_t): boolean;
begin
  return entry_used > 0 & i = (entry_head + entry_used - 1) % ENTRY_COUNT;
end;

-- An empty ring restarts at entry 0 and line 0. This only merges states
-- that differ in where the ring happens to stand.
procedure restart_empty_ring();
begin
  if entry_used = 0 then
    entry_head := 0;
    line_head := 0;
  endif;
end;

procedure release_entry(i: entry_t);
var l: line_t;
begin
  for p: part_t do
    if p < entry[i].packet.size then
      l := (entry[i].first + p) % LINE_COUNT;
      if line[l].owner != i then error "released line not owned by the entry"; endif;
      undefine line[l];
    endif;
  endfor;
  line_used := line_used - entry[i].packet.size;
  entry_used := entry_used - 1;
  entry[i].state := ENTRY_FREE;
  undefine entry[i].packet;
  undefine entry[i].first;
end;

procedure release_parser();
begin
  parser_state := PARSER_IDLE;
  undefine parser_packet;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  for e: eaxc_t do
    send_offset[e] := 0;
    window[e].started := false;
    for k: slot_t do
      window[e].slot[k] := SLOT_EMPTY;
      undefine window[e].owner[k];
    endfor;
  endfor;
  undefine flight;
  faults_left := FAULT_BUDGET;
  release_parser();
  for i: entry_t do
    entry[i].state := ENTRY_FREE;
    undefine entry[i].packet;
    undefine entry[i].first;
  endfor;
  entry_head := 0;
  entry_used := 0;
  undefine line;
  line_head := 0;
  line_used := 0;
  take(parser_to_reorder);
  take(reorder_to_parser);
  take(reorder_to_readout);
  take(readout_to_reorder);
  clear_delivered();
end;

-- =============================================================================
-- Network
-- =============================================================================

-- Packets of eAxC 0 take two lines and those of eAxC 1 one line.
ruleset e: eaxc_t do
  rule "network sends"
    flight_count() < FLIGHT_COUNT & send_offset[e] < OFFSET_LIMIT
  ==>
  var placed: boolean;
  begin
    clear_delivered();
    placed := false;
    for f: flight_t do
      if !placed & isundefined(flight[f].eaxc) then
        flight[f].eaxc := e;
        flight[f].offset := send_offset[e];
        flight[f].size := (e = 0 ? 2 : 1);
        flight[f].clean := faults_left = 0;
        placed := true;
      endif;
    endfor;
    send_offset[e] := send_offset[e] + 1;
  end;
end;

ruleset f: flight_t do
  rule "network loses"
    !isundefined(flight[f].eaxc) & faults_left > 0
  ==>
  begin
    clear_delivered();
    undefine flight[f];
    faults_left := faults_left - 1;
  end;

  rule "network duplicates"
    !isundefined(flight[f].eaxc) & faults_left > 0 & flight_count() < FLIGHT_COUNT
  ==>
  var placed: boolean;
  begin
    clear_delivered();
    placed := false;
    for g: flight_t do
      if !placed & isundefined(flight[g].eaxc) then
        flight[g] := flight[f];
        placed := true;
      endif;
    endfor;
    faults_left := faults_left - 1;
  end;

  -- The MAC stream carries one frame at a time, so a frame waits while the
  -- parser holds the previous one. Overtaking an older packet is a fault.
  rule "frame arrives"
    !isundefined(flight[f].eaxc) & parser_state = PARSER_IDLE
    & parser_to_reorder.kind = MESSAGE_NONE
    & (!older_in_flight(f) | faults_left > 0)
  ==>
  begin
    clear_delivered();
    if older_in_flight(f) then faults_left := faults_left - 1; endif;
    parser_packet := flight[f];
    undefine flight[f];
    parser_state := PARSER_HEADER;
    post(parser_to_reorder, MESSAGE_REQUEST);
  end;
end;

-- =============================================================================
-- Parser
-- =============================================================================

-- The parser takes its grant and, at the last beat, commits a good frame
-- or aborts a bad one: a wrong field, a bad section or an error flag.
rule "parser stores good frame"
  reorder_to_parser.kind = MESSAGE_GRANT
==>
var i: entry_t; l: line_t;
begin
  clear_delivered();
  if parser_state != PARSER_HEADER then error "grant while the parser holds no header"; endif;
  i := reorder_to_parser.entry;
  take(reorder_to_parser);
  for p: part_t do
    if p < parser_packet.size then
      l := (entry[i].first + p) % LINE_COUNT;
      if isundefined(line[l].owner) then error "write to a free line"; endif;
      if line[l].owner != i then error "write to a line owned by another packet"; endif;
      line[l].tag.eaxc := parser_packet.eaxc;
      line[l].tag.offset := parser_packet.offset;
      line[l].tag.part := p;
    endif;
  endfor;
  post_entry(parser_to_reorder, MESSAGE_COMMIT, i);
  release_parser();
end;

rule "parser drops bad frame"
  reorder_to_parser.kind = MESSAGE_GRANT & faults_left > 0
==>
var i: entry_t;
begin
  clear_delivered();
  faults_left := faults_left - 1;
  if parser_state != PARSER_HEADER then error "grant while the parser holds no header"; endif;
  i := reorder_to_parser.entry;
  take(reorder_to_parser);
  post_entry(parser_to_reorder, MESSAGE_ABORT, i);
  release_parser();
end;

-- =============================================================================
-- Reorder: space for a header
-- =============================================================================

-- Every frame waits for space at its header, since it is classified only
-- when it commits. The grant reserves the newest entry and its lines.
rule "reorder grants space"
  parser_to_reorder.kind = MESSAGE_REQUEST & space_for(parser_packet)
==>
var i: entry_t; l: line_t;
begin
  clear_delivered();
  if parser_state != PARSER_HEADER then error "request without a header"; endif;
  take(parser_to_reorder);
  i := (entry_head + entry_used) % ENTRY_COUNT;
  if entry[i].state != ENTRY_FREE then error "allocated entry is in use"; endif;
  entry[i].state := ENTRY_RECEIVING;
  entry[i].packet := parser_packet;
  entry[i].first := (line_head + line_used) % LINE_COUNT;
  entry_used := entry_used + 1;
  for p: part_t do
    if p < parser_packet.size then
      l := (entry[i].first + p) % LINE_COUNT;
      if !isundefined(line[l].owner) then error "allocated line is owned"; endif;
      line[l].owner := i;
    endif;
  endfor;
  line_used := line_used + parser_packet.size;
  post_entry(reorder_to_parser, MESSAGE_GRANT, i);
end;

-- While a header waits for space and nothing can be read, the gaps before
-- the oldest stored packet are declared lost.
rule "reorder declares gap lost"
  LOST_GAP_RULE
  & parser_to_reorder.kind = MESSAGE_REQUEST & !space_for(parser_packet)
  & !(exists e: eaxc_t do readable(e) endexists)
  & nothing_read_out()
  & exists i: entry_t do entry[i].state = ENTRY_STORED endexists
==>
var i: entry_t; found: boolean; e: eaxc_t; d: offset_t;
begin
  clear_delivered();
  found := false;
  for n: 0..ENTRY_COUNT-1 do
    i := (entry_head + n) % ENTRY_COUNT;
    if !found & n < entry_used then
      if entry[i].state = ENTRY_STORED then
        found := true;
        e := entry[i].packet.eaxc;
        d := entry[i].packet.offset;
        if d = LATE | d >= SLOT_COUNT then error "oldest stored packet outside its window"; endif;
        if window[e].slot[d] != SLOT_STORED | window[e].owner[d] != i then
          error "oldest stored packet not in its slot";
        endif;
        for k: slot_t do
          if k < d & window[e].slot[k] = SLOT_EMPTY then window[e].slot[k] := SLOT_LOST; endif;
        endfor;
        skip_lost(e);
      endif;
    endif;
  endfor;
end;

-- =============================================================================
-- Reorder: commit and abort
-- =============================================================================

-- A dropped or aborted frame is the newest entry, so its lines and entry
-- return at once.
procedure rewind(i: entry_t);
begin
  if entry[i].state != ENTRY_RECEIVING then error "frame end for an entry not receiving"; endif;
  if !newest(i) then error "frame end for an entry that is not the newest"; endif;
  release_entry(i);
  restart_empty_ring();
end;

procedure drop(i: entry_t);
begin
  if entry[i].packet.clean then error "packet dropped after the network settled"; endif;
  rewind(i);
end;

function far(p: packet_t): boolean;
begin
  return window[p.eaxc].started & p.offset != LATE & p.offset >= SLOT_COUNT;
end;

-- A far commit waits while a stored packet holds the window back, until
-- that packet's readout starts, if far packets move the window.
function commit_ready(): boolean;
var p: packet_t;
begin
  if parser_to_reorder.kind != MESSAGE_COMMIT then return false; endif;
  p := entry[parser_to_reorder.entry].packet;
  if far(p) & FAR_MOVES_WINDOW then return false; endif;
  return true;
end;

rule "reorder classifies commit"
  commit_ready()
==>
var i: entry_t; e: eaxc_t; d: offset_t;
begin
  clear_delivered();
  i := parser_to_reorder.entry;
  if entry[i].state != ENTRY_RECEIVING then error "commit of an entry not receiving"; endif;
  if !newest(i) then error "commit of an entry that is not the newest"; endif;
  e := entry[i].packet.eaxc;

  -- The first good packet of an eAxC sets its expected ID.
  if !window[e].started then
    window[e].started := true;
    move_expected(e, entry[i].packet.offset);
  endif;
  d := entry[i].packet.offset;

  if d = LATE then
    drop(i);
  elsif d < SLOT_COUNT then
    switch window[e].slot[d]
    case SLOT_EMPTY:
      entry[i].state := ENTRY_STORED;
      undefine entry[i].packet.clean;
      window[e].slot[d] := SLOT_STORED;
      window[e].owner[d] := i;
    case SLOT_STORED:
      drop(i);
    case SLOT_LOST:
      -- Its ID was declared lost, so the packet is late.
      drop(i);
    endswitch;
  else
    -- Far, as the interface first stated it: dropped, lowest missing ID lost.
    for k: slot_t do
      if window[e].slot[k] = SLOT_EMPTY & !exists j: slot_t do
           j < k & window[e].slot[j] = SLOT_EMPTY endexists then
        window[e].slot[k] := SLOT_LOST;
      endif;
    endfor;
    skip_lost(e);
    drop(i);
  endif;
  take(parser_to_reorder);
end;

-- A far packet declares lost the missing IDs that keep it out of the window,
-- up to the first stored packet, and is then classified as a packet in the
-- window.
rule "reorder moves window for far commit"
  FAR_MOVES_WINDOW
  & parser_to_reorder.kind = MESSAGE_COMMIT
  & far(entry[parser_to_reorder.entry].packet)
  & window[entry[parser_to_reorder.entry].packet.eaxc].slot[0] = SLOT_EMPTY
==>
var e: eaxc_t; i: entry_t;
begin
  clear_delivered();
  i := parser_to_reorder.entry;
  e := entry[i].packet.eaxc;
  while entry[i].packet.offset >= SLOT_COUNT & window[e].slot[0] = SLOT_EMPTY do
    window[e].slot[0] := SLOT_LOST;
    skip_lost(e);
  end;
end;

rule "reorder takes abort"
  parser_to_reorder.kind = MESSAGE_ABORT
==>
var i: entry_t;
begin
  clear_delivered();
  i := parser_to_reorder.entry;
  take(parser_to_reorder);
  rewind(i);
end;

-- =============================================================================
-- Reorder: readout schedule, completion and freeing
-- =============================================================================

-- A readout start takes the packet in slot 0 and moves the window up.
ruleset e: eaxc_t do
  rule "reorder starts readout"
    readable(e) & reorder_to_readout.kind = MESSAGE_NONE
    & readout_to_reorder.kind = MESSAGE_NONE
  ==>
  var i: entry_t;
  begin
    clear_delivered();
    i := window[e].owner[0];
    if entry[i].state != ENTRY_STORED then error "readout of an entry not stored"; endif;

    -- order: the packet read out carries the expected ID
    if entry[i].packet.eaxc != e | entry[i].packet.offset != 0 then
      error "packet read out of sequence order";
    endif;

    entry[i].state := ENTRY_READING;
    post_entry(reorder_to_readout, MESSAGE_JOB, i);
    shift_window(e);
    skip_lost(e);
  end;
end;

rule "reorder takes done"
  readout_to_reorder.kind = MESSAGE_DONE
==>
var i: entry_t;
begin
  clear_delivered();
  i := readout_to_reorder.entry;
  take(readout_to_reorder);
  if entry[i].state != ENTRY_READING then error "done for an entry not being read"; endif;
  entry[i].state := ENTRY_DONE;
  delivered[entry[i].packet.eaxc] := true;
end;

rule "reorder frees oldest entry"
  entry_used > 0 & entry[entry_head].state = ENTRY_DONE
==>
var size: size_t;
begin
  clear_delivered();
  if entry[entry_head].first != line_head then error "lines freed out of arrival order"; endif;
  size := entry[entry_head].packet.size;
  release_entry(entry_head);
  line_head := (line_head + size) % LINE_COUNT;
  entry_head := (entry_head + 1) % ENTRY_COUNT;
  restart_empty_ring();
end;

-- =============================================================================
-- Readout
-- =============================================================================

rule "readout reads packet"
  reorder_to_readout.kind = MESSAGE_JOB
==>
var i: entry_t; l: line_t;
begin
  clear_delivered();
  i := reorder_to_readout.entry;
  take(reorder_to_readout);
  if entry[i].state != ENTRY_READING then error "job for an entry not being read"; endif;

  -- ownership and data of every line read
  for p: part_t do
    if p < entry[i].packet.size then
      l := (entry[i].first + p) % LINE_COUNT;
      if isundefined(line[l].owner) then error "read of a free line"; endif;
      if line[l].owner != i then error "read of a line owned by another packet"; endif;
      if isundefined(line[l].tag.eaxc) then error "read of a line never written"; endif;
      if line[l].tag.eaxc != entry[i].packet.eaxc
         | line[l].tag.offset != entry[i].packet.offset
         | line[l].tag.part != p then
        error "line holds another packet's data";
      endif;
    endif;
  endfor;

  post_entry(readout_to_reorder, MESSAGE_DONE, i);
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "lines owned only by entries in use"
  forall l: line_t do
    isundefined(line[l].owner) | entry[line[l].owner].state != ENTRY_FREE
  endforall;

invariant "line count matches entries"
  line_used = lines_in_use();

invariant "stored slots point at their entries"
  forall e: eaxc_t do forall k: slot_t do
    window[e].slot[k] != SLOT_STORED
    | (entry[window[e].owner[k]].state = ENTRY_STORED
       & entry[window[e].owner[k]].packet.eaxc = e & entry[window[e].owner[k]].packet.offset = k)
  endforall endforall;

invariant "stored entries sit in their slots"
  forall i: entry_t do
    entry[i].state != ENTRY_STORED
    | (entry[i].packet.offset != LATE & entry[i].packet.offset < SLOT_COUNT
       & window[entry[i].packet.eaxc].slot[entry[i].packet.offset] = SLOT_STORED
       & window[entry[i].packet.eaxc].owner[entry[i].packet.offset] = i)
  endforall;

ruleset e: eaxc_t do
  liveness "every eAxC delivers again" delivered[e];
end;
