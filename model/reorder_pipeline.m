-- =============================================================================
-- reorder_pipeline.m     Reorder unit cycle by cycle, with its tables
-- =============================================================================

-- One rule is one core clock edge. Every decision is taken from the
-- registers as they stand before the edge and written at the edge, as in the
-- RTL. Sequence IDs are offsets from the expected ID X, as in
-- reorder_messages.m, and slot_base holds X modulo the window size.

-- =============================================================================
-- Sizes
-- =============================================================================

const
  EAXC_COUNT     : 2;
  SLOT_COUNT     : 2;
  OFFSET_LIMIT   : 3;
  LINE_COUNT     : 3;
  ENTRY_COUNT    : 3;
  PACKET_LINES   : 2;
  FLIGHT_COUNT   : 2;
  FAULT_BUDGET   : 2;
  LATE           : -1;

  -- Slots indexed by sequence ID modulo the window size; false gives slots
  -- by position in a shift register, written at the index decided a cycle
  -- earlier.
  SLOTS_BY_ID    : true;

  -- Lost-gap rule of the interface; run_models.sh turns it off once
  LOST_GAP_RULE  : true;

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

  slot_state_t    : enum { SLOT_EMPTY, SLOT_STORED, SLOT_LOST };
  entry_state_t   : enum { ENTRY_FREE, ENTRY_RECEIVING, ENTRY_STORED, ENTRY_READING, ENTRY_DONE };
  parser_state_t  : enum { PARSER_IDLE, PARSER_HEADER, PARSER_BODY, PARSER_LAST };
  response_t      : enum { RESPONSE_NONE, RESPONSE_GRANT };
  end_t           : enum { END_NONE, END_COMMIT, END_ABORT };
  readout_state_t : enum { READOUT_IDLE, READOUT_DESCRIPTOR, READOUT_LINES };

  window_t : record
    started : boolean;
    base    : slot_t;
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
  -- network and MAC
  send_offset    : array [eaxc_t] of offset_t;
  flight         : array [flight_t] of packet_t;
  faults_left    : 0..FAULT_BUDGET;
  mac_frame      : packet_t;

  -- parser
  parser_state   : parser_state_t;
  parser_packet  : packet_t;
  parser_entry   : entry_t;
  parser_written : part_t;

  -- registered handshakes between parser and reorder
  response       : response_t;
  response_entry : entry_t;
  frame_end      : end_t;
  frame_entry    : entry_t;

  -- reorder tables
  window         : array [eaxc_t] of window_t;
  entry          : array [entry_t] of entry_rec_t;
  entry_head     : entry_t;
  entry_used     : 0..ENTRY_COUNT;
  line           : array [line_t] of line_rec_t;
  line_head      : line_t;
  line_used      : 0..LINE_COUNT;
  descriptor     : array [entry_t] of tag_t;

  -- readout
  readout_state  : readout_state_t;
  readout_entry  : entry_t;
  readout_part   : part_t;
  section_done   : boolean;
  done_entry     : entry_t;

  -- ghost: this edge delivered a packet of this eAxC
  delivered      : array [eaxc_t] of boolean;

-- =============================================================================
-- Offsets and slots
-- =============================================================================

function lower(o: offset_t; k: offset_t): offset_t;
begin
  if o = LATE | o < k then return LATE; endif;
  return o - k;
end;

procedure move_expected(e: eaxc_t; k: offset_t);
begin
  for f: flight_t do
    if !isundefined(flight[f].eaxc) then
      if flight[f].eaxc = e then flight[f].offset := lower(flight[f].offset, k); endif;
    endif;
  endfor;
  if !isundefined(mac_frame.eaxc) then
    if mac_frame.eaxc = e then mac_frame.offset := lower(mac_frame.offset, k); endif;
  endif;
  if parser_state != PARSER_IDLE then
    if parser_packet.eaxc = e then parser_packet.offset := lower(parser_packet.offset, k); endif;
  endif;
  for i: entry_t do
    if entry[i].state != ENTRY_FREE then
      if entry[i].packet.eaxc = e then entry[i].packet.offset := lower(entry[i].packet.offset, k); endif;
    endif;
    if !isundefined(descriptor[i].eaxc) then
      if descriptor[i].eaxc = e then descriptor[i].offset := lower(descriptor[i].offset, k); endif;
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

-- Slot register of window offset d.
function slot_index(e: eaxc_t; d: offset_t): slot_t;
begin
  if SLOTS_BY_ID then return (window[e].base + d) % SLOT_COUNT; endif;
  return d;
end;

-- X moves up by one: the slot of X is emptied.
procedure advance(e: eaxc_t);
begin
  if SLOTS_BY_ID then
    window[e].slot[window[e].base] := SLOT_EMPTY;
    undefine window[e].owner[window[e].base];
    window[e].base := (window[e].base + 1) % SLOT_COUNT;
  else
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
  endif;
  move_expected(e, 1);
end;

function slot_of_x(e: eaxc_t): slot_state_t;
begin
  return window[e].slot[slot_index(e, 0)];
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

function readable(e: eaxc_t): boolean;
begin
  return window[e].started & slot_of_x(e) = SLOT_STORED;
end;

function space_for(p: packet_t): boolean;
begin
  return entry_used < ENTRY_COUNT & line_used + p.size <= LINE_COUNT;
end;

procedure clear_delivered();
begin
  for e: eaxc_t do delivered[e] := false; endfor;
end;

-- An empty ring restarts at entry 0 and line 0, which only merges states.
procedure restart_empty_ring();
begin
  if entry_used = 0 then
    entry_head := 0;
    line_head := 0;
  endif;
end;

procedure release_lines(i: entry_t);
var l: line_t;
begin
  for p: part_t do
    if p < entry[i].packet.size then
      l := (entry[i].first + p) % LINE_COUNT;
      if line[l].owner != i then error "released line not owned by the entry"; endif;
      undefine line[l];
    endif;
  endfor;
end;

procedure clear_entry(i: entry_t);
begin
  entry[i].state := ENTRY_FREE;
  undefine entry[i].packet;
  undefine entry[i].first;
  undefine descriptor[i];
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "reset"
begin
  for e: eaxc_t do
    send_offset[e] := 0;
    window[e].started := false;
    window[e].base := 0;
    for k: slot_t do
      window[e].slot[k] := SLOT_EMPTY;
      undefine window[e].owner[k];
    endfor;
  endfor;
  undefine flight;
  faults_left := FAULT_BUDGET;
  undefine mac_frame;
  parser_state := PARSER_IDLE;
  undefine parser_packet;
  undefine parser_entry;
  undefine parser_written;
  response := RESPONSE_NONE;
  undefine response_entry;
  frame_end := END_NONE;
  undefine frame_entry;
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
  undefine descriptor;
  readout_state := READOUT_IDLE;
  undefine readout_entry;
  undefine readout_part;
  section_done := false;
  undefine done_entry;
  clear_delivered();
end;

-- =============================================================================
-- Network and MAC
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

  rule "MAC offers frame"
    !isundefined(flight[f].eaxc) & isundefined(mac_frame.eaxc)
    & (!older_in_flight(f) | faults_left > 0)
  ==>
  begin
    clear_delivered();
    if older_in_flight(f) then faults_left := faults_left - 1; endif;
    mac_frame := flight[f];
    undefine flight[f];
  end;
end;

-- =============================================================================
-- Clock edge
-- =============================================================================

-- Inputs of the cycle: a frame's first beat arrives, the funnel takes a
-- line, the frame ends bad, and the readable eAxC that the readout arbiter
-- offers, if any (EAXC_COUNT for none, so a readout may lag).
-- The beats of a frame follow on consecutive cycles.
ruleset beat: boolean; funnel_ready: boolean; bad: boolean; pick: 0..EAXC_COUNT do
  rule "core clock edge"
    (!bad | (parser_state = PARSER_LAST & faults_left > 0))
    & (funnel_ready | readout_state = READOUT_LINES)
    & (pick = EAXC_COUNT | (readout_state = READOUT_IDLE & readable(pick)))
    & (!beat | (parser_state = PARSER_IDLE & !isundefined(mac_frame.eaxc)))
  ==>
  var
    -- parser outputs of this cycle
    line_write      : boolean;
    line_write_at   : line_t;
    descriptor_write: boolean;

    -- reorder decisions of this cycle
    decide_grant    : boolean;
    grant_entry     : entry_t;
    grant_first     : line_t;
    commit_go       : boolean;
    commit_start    : boolean;
    commit_store    : boolean;
    commit_drop     : boolean;
    commit_far_move : boolean;
    commit_eaxc     : eaxc_t;
    commit_slot     : slot_t;
    rewind_now      : boolean;
    gap_eaxc        : eaxc_t;
    gap_below       : offset_t;
    gap_found       : boolean;
    moves           : array [eaxc_t] of boolean;
    free_now        : boolean;
    free_size       : size_t;
    job_start       : boolean;
    job_entry       : entry_t;
    done_now        : boolean;
    done_index      : entry_t;
    i               : entry_t;
    d               : offset_t;
    l               : line_t;
    n               : 0..ENTRY_COUNT;
  begin
    clear_delivered();
    if bad then faults_left := faults_left - 1; endif;

    -- ==========================================================================
    -- Decisions, all from the registers before the edge
    -- ==========================================================================

    -- parser write port: one line, and the descriptor with the first line
    line_write := false;
    descriptor_write := false;
    if parser_state = PARSER_BODY then
      line_write := true;
      line_write_at := (entry[parser_entry].first + parser_written) % LINE_COUNT;
      descriptor_write := parser_written = 0;
    endif;

    -- readout arbiter; a readout start takes the packet in the slot of X
    job_start := false;
    if pick != EAXC_COUNT then
      job_entry := window[pick].owner[slot_index(pick, 0)];
      if entry[job_entry].state != ENTRY_STORED then error "readable slot without a stored entry"; endif;
      if entry[job_entry].packet.offset != 0 then error "packet read out of sequence order"; endif;
      job_start := true;
    endif;

    -- Space for a header, granted only once the last commit is settled; a
    -- grant waits one cycle in its register
    decide_grant := false;
    if parser_state = PARSER_HEADER & response = RESPONSE_NONE & frame_end = END_NONE
       & space_for(parser_packet) then
      decide_grant := true;
      grant_entry := (entry_head + entry_used) % ENTRY_COUNT;
      grant_first := (line_head + line_used) % LINE_COUNT;
    endif;

    -- lost gap: a header waits for space and nothing can be read
    gap_found := false;
    if LOST_GAP_RULE
       & parser_state = PARSER_HEADER & response = RESPONSE_NONE & frame_end = END_NONE
       & !space_for(parser_packet)
       & !(exists x: eaxc_t do readable(x) endexists)
       & readout_state = READOUT_IDLE & !section_done
       & !(entry_used > 0 & entry[entry_head].state = ENTRY_DONE) then
      for k: 0..ENTRY_COUNT-1 do
        i := (entry_head + k) % ENTRY_COUNT;
        if !gap_found & k < entry_used then
          if entry[i].state = ENTRY_STORED then
            gap_found := true;
            gap_eaxc := entry[i].packet.eaxc;
            gap_below := entry[i].packet.offset;
          endif;
        endif;
      endfor;
    endif;

    -- Frame end, registered in the previous cycle. A commit is classified
    -- against the window here, and a far commit stays pending while X moves
    -- towards it. A readout start of the same eAxC may move X on this edge.
    commit_go := false;
    commit_start := false;
    commit_store := false;
    commit_drop := false;
    commit_far_move := false;
    rewind_now := false;
    if frame_end != END_NONE then
      i := frame_entry;
      if entry[i].state != ENTRY_RECEIVING then error "frame end for an entry not receiving"; endif;
      if i != (entry_head + entry_used - 1) % ENTRY_COUNT then error "frame end for an entry that is not the newest"; endif;
      commit_eaxc := entry[i].packet.eaxc;
      if frame_end = END_ABORT then
        rewind_now := true;
      else
        d := entry[i].packet.offset;
        if !window[commit_eaxc].started then
          commit_start := true;
          commit_store := true;
          commit_slot := window[commit_eaxc].base;
        elsif d = LATE then
          commit_drop := true;
        elsif d < SLOT_COUNT then
          commit_slot := slot_index(commit_eaxc, d);
          if window[commit_eaxc].slot[commit_slot] = SLOT_EMPTY then
            commit_store := true;
          else
            commit_drop := true;
          endif;
        elsif slot_of_x(commit_eaxc) = SLOT_EMPTY then
          -- far: X moves past one missing ID a cycle
          commit_far_move := true;
        endif;
        commit_go := commit_store | commit_drop;
        if commit_drop then
          if entry[i].packet.clean then error "packet dropped after the network settled"; endif;
          rewind_now := true;
        endif;
      endif;
    endif;

    -- section done: the packet's last line was granted
    done_now := false;
    if section_done then
      done_index := done_entry;
      if entry[done_index].state != ENTRY_READING then error "done for an entry not being read"; endif;
      done_now := true;
    endif;

    -- X of each eAxC moves past a lost ID, a far move, or a readout start
    for x: eaxc_t do
      moves[x] := window[x].started & slot_of_x(x) = SLOT_LOST;
    endfor;
    if commit_far_move then
      if moves[commit_eaxc] then error "two moves of X in one cycle"; endif;
      moves[commit_eaxc] := true;
    endif;
    if job_start then
      if moves[pick] then error "two moves of X in one cycle"; endif;
      moves[pick] := true;
    endif;

    -- freeing in arrival order, one packet a cycle
    free_now := false;
    if entry_used > 0 then
      if entry[entry_head].state = ENTRY_DONE then
        free_now := true;
        free_size := entry[entry_head].packet.size;
        if entry[entry_head].first != line_head then error "lines freed out of arrival order"; endif;
      endif;
    endif;

    -- ==========================================================================
    -- Edge: every register takes its next value
    -- ==========================================================================

    -- readout datapath (reads before the parser's writes of this edge)
    section_done := false;
    undefine done_entry;
    switch readout_state
    case READOUT_DESCRIPTOR:
      -- The parser's descriptor write wins the port; the read retries.
      if !descriptor_write then
        if isundefined(descriptor[readout_entry].eaxc) then error "descriptor never written"; endif;
        if descriptor[readout_entry].eaxc != entry[readout_entry].packet.eaxc
           | descriptor[readout_entry].offset != entry[readout_entry].packet.offset then
          error "descriptor holds another packet";
        endif;
        readout_state := READOUT_LINES;
        readout_part := 0;
      endif;
    case READOUT_LINES:
      l := (entry[readout_entry].first + readout_part) % LINE_COUNT;
      -- A line write to the same group wins; the read retries.
      if funnel_ready & !(line_write & line_write_at % 2 = l % 2) then
        if isundefined(line[l].owner) then error "read of a free line"; endif;
        if line[l].owner != readout_entry then error "read of a line owned by another packet"; endif;
        if isundefined(line[l].tag.eaxc) then error "read of a line never written"; endif;
        if line[l].tag.eaxc != entry[readout_entry].packet.eaxc
           | line[l].tag.offset != entry[readout_entry].packet.offset
           | line[l].tag.part != readout_part then
          error "line holds another packet's data";
        endif;
        if readout_part + 1 = entry[readout_entry].packet.size then
          -- section_done follows the grant of the last line, not its request
          section_done := true;
          done_entry := readout_entry;
          readout_state := READOUT_IDLE;
          undefine readout_entry;
          undefine readout_part;
        else
          readout_part := readout_part + 1;
        endif;
      endif;
    else
    endswitch;
    if job_start then
      entry[job_entry].state := ENTRY_READING;
      readout_state := READOUT_DESCRIPTOR;
      readout_entry := job_entry;
      undefine readout_part;
    endif;

    -- parser writes
    if line_write then
      if isundefined(line[line_write_at].owner) then error "write to a free line"; endif;
      if line[line_write_at].owner != parser_entry then error "write to a line owned by another packet"; endif;
      line[line_write_at].tag.eaxc := parser_packet.eaxc;
      line[line_write_at].tag.offset := parser_packet.offset;
      line[line_write_at].tag.part := parser_written;
    endif;
    if descriptor_write then
      if entry[parser_entry].state != ENTRY_RECEIVING then error "descriptor write for an entry not receiving"; endif;
      descriptor[parser_entry].eaxc := parser_packet.eaxc;
      descriptor[parser_entry].offset := parser_packet.offset;
      descriptor[parser_entry].part := 0;
    endif;

    -- delivery
    if done_now then
      entry[done_index].state := ENTRY_DONE;
      delivered[entry[done_index].packet.eaxc] := true;
    endif;

    -- The window moves before the commit's slot write, as a register written
    -- at an index decided from the old X would.
    for x: eaxc_t do
      if moves[x] then advance(x); endif;
    endfor;

    -- commit: the first good packet of an eAxC sets its expected ID
    if commit_start then
      window[commit_eaxc].started := true;
      move_expected(commit_eaxc, entry[frame_entry].packet.offset);
    endif;
    if commit_store then
      entry[frame_entry].state := ENTRY_STORED;
      undefine entry[frame_entry].packet.clean;
      window[commit_eaxc].slot[commit_slot] := SLOT_STORED;
      window[commit_eaxc].owner[commit_slot] := frame_entry;
    endif;

    -- a dropped or aborted frame returns its lines and entry at once
    if rewind_now then
      release_lines(frame_entry);
      line_used := line_used - entry[frame_entry].packet.size;
      entry_used := entry_used - 1;
      clear_entry(frame_entry);
    endif;
    if commit_go | rewind_now then
      frame_end := END_NONE;
      undefine frame_entry;
    endif;

    -- header grant
    if decide_grant then
      if entry[grant_entry].state != ENTRY_FREE then error "allocated entry is in use"; endif;
      entry[grant_entry].state := ENTRY_RECEIVING;
      entry[grant_entry].packet := parser_packet;
      entry[grant_entry].first := grant_first;
      for q: part_t do
        if q < parser_packet.size then
          l := (grant_first + q) % LINE_COUNT;
          if !isundefined(line[l].owner) then error "allocated line is owned"; endif;
          line[l].owner := grant_entry;
        endif;
      endfor;
      response := RESPONSE_GRANT;
      response_entry := grant_entry;
    endif;

    -- lost gap: the missing IDs below the oldest stored packet
    if gap_found then
      for k: slot_t do
        if k < gap_below then
          if window[gap_eaxc].slot[slot_index(gap_eaxc, k)] = SLOT_EMPTY then
            window[gap_eaxc].slot[slot_index(gap_eaxc, k)] := SLOT_LOST;
          endif;
        endif;
      endfor;
    endif;

    -- free
    if free_now then
      release_lines(entry_head);
      clear_entry(entry_head);
      line_head := (line_head + free_size) % LINE_COUNT;
      entry_head := (entry_head + 1) % ENTRY_COUNT;
    endif;

    -- counters, with every change of the edge
    n := entry_used;
    if decide_grant then n := n + 1; endif;
    if free_now then n := n - 1; endif;
    entry_used := n;
    if decide_grant then line_used := line_used + parser_packet.size; endif;
    if free_now then line_used := line_used - free_size; endif;
    restart_empty_ring();

    -- parser state
    switch parser_state
    case PARSER_IDLE:
      if beat & !isundefined(mac_frame.eaxc) then
        parser_state := PARSER_HEADER;
        parser_packet := mac_frame;
        undefine mac_frame;
      endif;
    case PARSER_HEADER:
      if response = RESPONSE_GRANT then
        parser_state := PARSER_BODY;
        parser_entry := response_entry;
        parser_written := 0;
        response := RESPONSE_NONE;
        undefine response_entry;
      endif;
    case PARSER_BODY:
      if line_write then
        parser_written := parser_written + 1;
        if parser_written = parser_packet.size then parser_state := PARSER_LAST; endif;
      endif;
    case PARSER_LAST:
      frame_end := (bad ? END_ABORT : END_COMMIT);
      frame_entry := parser_entry;
      parser_state := PARSER_IDLE;
      undefine parser_packet;
      undefine parser_entry;
      undefine parser_written;
    endswitch;
  end;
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
  forall x: eaxc_t do forall k: slot_t do
    window[x].slot[slot_index(x, k)] != SLOT_STORED
    | (entry[window[x].owner[slot_index(x, k)]].state = ENTRY_STORED
       & entry[window[x].owner[slot_index(x, k)]].packet.eaxc = x
       & entry[window[x].owner[slot_index(x, k)]].packet.offset = k)
  endforall endforall;

invariant "stored entries sit in their slots"
  forall i: entry_t do
    entry[i].state != ENTRY_STORED
    | (entry[i].packet.offset != LATE & entry[i].packet.offset < SLOT_COUNT
       & window[entry[i].packet.eaxc].slot[slot_index(entry[i].packet.eaxc, entry[i].packet.offset)] = SLOT_STORED
       & window[entry[i].packet.eaxc].owner[slot_index(entry[i].packet.eaxc, entry[i].packet.offset)] = i)
  endforall;

