// =============================================================================
// reorder.sv             Downlink sequence windows, packet ring and readout
// =============================================================================

module reorder (
  input  logic         clk,
  input  logic         reset,
  input  logic         dl_enable,

  // space request from the parser
  input  logic         space_request,
  input  logic [10:0]  space_lines,
  output logic         space_grant,
  output logic [9:0]   space_line,
  output logic [7:0]   space_descriptor,

  // section descriptors from the parser
  input  logic         descriptor_valid,
  input  logic [7:0]   descriptor_index,
  input  logic [33:0]  descriptor_low,
  input  logic [33:0]  descriptor_high,

  // packet end from the parser
  input  logic         packet_commit,
  input  logic         packet_abort,
  input  logic [4:0]   packet_eaxc,
  input  logic [7:0]   packet_sequence,
  input  logic [23:0]  packet_symbol,
  input  logic [10:0]  packet_lines,
  input  logic [5:0]   packet_sections,

  // section jobs to the funnel
  output logic         job_valid,
  input  logic         job_ready,
  output logic [9:0]   job_line,
  output logic [4:0]   job_byte,
  output logic [8:0]   job_prb_count,
  output logic [8:0]   job_start_prb,
  output logic [14:0]  job_beam,
  output logic [3:0]   job_width,
  output logic [1:0]   job_method,
  output logic         job_csf,
  output logic [11:0]  job_scaler,
  output logic [4:0]   job_layer,
  output logic [23:0]  job_symbol,
  output logic         job_packet_last,
  input  logic         section_done,

  // status and events
  output logic         dl_busy,
  output logic         event_dl_packet,
  output logic         event_dl_late,
  output logic         event_dl_duplicate,
  output logic         event_dl_far,
  output logic         event_dl_lost
);

  typedef enum logic [1:0] {
    OP_COMMIT,
    OP_ADVANCE,
    OP_GAP
  } operation_t;

  typedef enum logic [1:0] {
    EXPECT_SHIFTED,
    EXPECT_SEQUENCE,
    EXPECT_FAR
  } expect_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_START,
    READ_ADVANCE,
    READ_LOAD,
    READ_ISSUE
  } read_state_t;

  // ===========================================================================
  // Sequence windows, one per eAxC
  // ===========================================================================

  // Slots are indexed by sequence ID modulo 4, so a stored packet stays in
  // its slot while the window moves, and a move only clears the slots that
  // it passes. IDs declared lost always sit at the bottom of a window and
  // leave it at once, so a slot is stored or empty.
  logic        window_started  [32];
  logic [7:0]  window_expected [32];
  logic [3:0]  window_stored   [32];
  logic [4:0]  window_entry    [32][4];
  logic [4:0]  window_head     [32];
  logic [31:0] readable;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      window_head[e] = window_entry[e][window_expected[e][1:0]];
      readable[e]    = window_stored[e][window_expected[e][1:0]];
    end
  end

  // ===========================================================================
  // Packet ring, in arrival order
  // ===========================================================================

  logic [4:0]  entry_eaxc       [32];
  logic [23:0] entry_symbol     [32];
  logic [7:0]  entry_descriptor [32];
  logic [4:0]  entry_sections   [32];
  logic [9:0]  entry_line_end   [32];
  logic [31:0] entry_done;

  logic [5:0]  entry_head;
  logic [5:0]  entry_tail;
  logic [5:0]  entry_used;
  logic [10:0] line_head;
  logic [10:0] line_tail;
  logic [10:0] line_used;
  logic [8:0]  descriptor_head;
  logic [8:0]  descriptor_tail;
  logic [8:0]  descriptor_used;

  assign entry_used = entry_head - entry_tail;

  assign space_line       = line_head[9:0];
  assign space_descriptor = descriptor_head[7:0];

  // window operation pipeline
  operation_t  operation_kind;
  logic        operation_read;
  logic        operation_classify;
  logic        operation_shift;
  logic        operation_write;
  logic        operation_settle;
  logic        operation_busy;
  logic        operation_start;
  logic [31:0] operation_select;
  logic        advance_request;
  logic        gap_ready;
  logic [4:0]  read_eaxc;
  logic [7:0]  lost_pending;
  logic        in_readout;
  logic        allocate;
  logic        shifted_store;
  logic        shifted_wait;
  logic        shifted_started;
  logic [7:0]  shifted_expected;
  logic [3:0]  shifted_stored;

  // ===========================================================================
  // Space grant
  // ===========================================================================

  // The parser holds packet_eaxc, packet_sequence, packet_symbol,
  // packet_lines and packet_sections from a commit until its next good frame
  // ends, which needs a grant after this commit is settled, so they are read
  // here without a copy.
  logic        frame_open;
  logic        commit_pending;
  logic        commit_hold;
  logic        commit_retry;
  logic        allocate_settle;
  logic        space_ok;
  logic        space_short;
  logic [11:0] line_demand;

  // Used counts are registered, so they lag the ring pointers by one cycle.
  // A grant waits one cycle after an allocation, and the lost-gap rule one
  // cycle after a free, so neither acts on a stale count.
  always_ff @(posedge clk) begin
    line_used       <= line_head - line_tail;
    descriptor_used <= descriptor_head - descriptor_tail;
  end

  assign line_demand = {1'b0, space_lines} + {1'b0, line_used};
  assign space_ok    = (line_demand <= 12'd1024) & (descriptor_used <= 9'd224) & (entry_used != 6'd32);
  assign space_short = space_request & ~frame_open & ~commit_pending & ~allocate_settle & ~space_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      space_grant    <= 1'b0;
      frame_open     <= 1'b0;
      commit_pending <= 1'b0;
    end else begin
      space_grant <= space_request & ~space_grant & ~frame_open & ~commit_pending & ~allocate_settle & space_ok;

      if (space_grant) begin
        frame_open <= 1'b1;
      end else if (packet_commit | packet_abort) begin
        frame_open <= 1'b0;
      end

      if (packet_commit) begin
        commit_pending <= 1'b1;
      end else if (operation_write & (operation_kind == OP_COMMIT) & ~shifted_wait) begin
        commit_pending <= 1'b0;
      end
    end
  end

  // A far packet held back by a stored packet in slot 0 waits for the next
  // readout start and then is classified again. It counts as far only once.
  always_ff @(posedge clk) begin
    if (reset | packet_commit) begin
      commit_hold  <= 1'b0;
      commit_retry <= 1'b0;
    end else begin
      if (operation_write & (operation_kind == OP_COMMIT) & shifted_wait) begin
        commit_hold <= 1'b1;
      end else if (operation_write & (operation_kind == OP_ADVANCE)) begin
        commit_hold <= 1'b0;
      end

      if (operation_classify & (operation_kind == OP_COMMIT)) begin
        commit_retry <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Window operations
  // ===========================================================================

  // Every change of a window passes through this pipeline, one operation at
  // a time: start, read, classify, shift, write back. A readout start has
  // the first claim. Commits and gap declarations wait while lost events are
  // backed up, since a far packet can declare up to 124 IDs lost.
  logic commit_ready;
  logic lost_backlog;

  assign lost_backlog    = lost_pending[7];
  assign commit_ready    = commit_pending & ~commit_hold;
  assign operation_busy  = operation_read | operation_classify | operation_shift | operation_write;
  assign operation_start = ~operation_busy & (advance_request | (~lost_backlog & (commit_ready | gap_ready)));

  always_ff @(posedge clk) begin
    if (reset) begin
      operation_read     <= 1'b0;
      operation_classify <= 1'b0;
      operation_shift    <= 1'b0;
      operation_write    <= 1'b0;
      operation_settle   <= 1'b0;
    end else begin
      operation_read     <= operation_start;
      operation_classify <= operation_read;
      operation_shift    <= operation_classify;
      operation_write    <= operation_shift;
      operation_settle   <= operation_write;
    end
  end

  // start
  logic [4:0] start_eaxc;
  logic [4:0] tail_eaxc;

  always_comb begin
    if (advance_request) begin
      start_eaxc = read_eaxc;
    end else if (commit_ready) begin
      start_eaxc = packet_eaxc;
    end else begin
      start_eaxc = tail_eaxc;
    end
  end

  always_ff @(posedge clk) begin
    if (operation_start) begin
      for (int e = 0; e < 32; e++) begin
        operation_select[e] <= start_eaxc == 5'(e);
      end
      if (advance_request) begin
        operation_kind <= OP_ADVANCE;
      end else if (commit_ready) begin
        operation_kind <= OP_COMMIT;
      end else begin
        operation_kind <= OP_GAP;
      end
    end
  end

  // read, by an AND-OR select on the one-hot eAxC
  logic       selected_started;
  logic [7:0] selected_expected;
  logic [3:0] selected_stored;
  logic [4:0] selected_head;

  always_comb begin
    selected_started  = 1'b0;
    selected_expected = '0;
    selected_stored   = '0;
    selected_head     = '0;
    for (int e = 0; e < 32; e++) begin
      selected_started  = selected_started | (window_started[e] & operation_select[e]);
      selected_expected = selected_expected | (window_expected[e] & {8{operation_select[e]}});
      selected_stored   = selected_stored | (window_stored[e] & {4{operation_select[e]}});
      selected_head     = selected_head | (window_head[e] & {5{operation_select[e]}});
    end
  end

  logic       current_started;
  logic [7:0] current_expected;
  logic [3:0] current_stored;
  logic [4:0] current_head;

  always_ff @(posedge clk) begin
    if (operation_read) begin
      current_started  <= selected_started;
      current_expected <= selected_expected;
      current_stored   <= selected_stored;
      current_head     <= selected_head;
    end
  end

  // classify, with the slots in window order from the expected ID up
  logic [3:0] ordered_stored;
  logic [7:0] distance;
  logic [6:0] beyond;
  logic       near;
  logic       far;
  logic [2:0] leading_empty;
  logic       far_fits;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ordered_stored[k] = current_stored[2'(current_expected[1:0] + 2'(k))];
    end
  end

  assign distance = packet_sequence - current_expected;
  assign beyond   = 7'(distance - 8'd3);
  assign near     = distance[7:2] == 6'd0;
  assign far      = ~near & ~distance[7];

  always_comb begin
    if (ordered_stored[0]) begin
      leading_empty = 3'd0;
    end else if (ordered_stored[1]) begin
      leading_empty = 3'd1;
    end else if (ordered_stored[2]) begin
      leading_empty = 3'd2;
    end else if (ordered_stored[3]) begin
      leading_empty = 3'd3;
    end else begin
      leading_empty = 3'd4;
    end
  end

  // A far packet fits once the IDs below it are gone: all of them when the
  // window is empty, otherwise only while they are all empty slots.
  assign far_fits = leading_empty[2] | (beyond <= 7'(leading_empty));

  logic       store;
  logic       wait_far;
  logic       duplicate;
  logic       late;
  logic       far_new;
  logic [2:0] shift_count;
  logic [6:0] lost_count;
  expect_t    expect_mode;

  always_comb begin
    store       = 1'b0;
    wait_far    = 1'b0;
    duplicate   = 1'b0;
    late        = 1'b0;
    far_new     = 1'b0;
    shift_count = 3'd0;
    lost_count  = 7'd0;
    expect_mode = EXPECT_SHIFTED;

    case (operation_kind)
      OP_COMMIT: begin
        if (~current_started) begin
          store       = 1'b1;
          expect_mode = EXPECT_SEQUENCE;
        end else if (near) begin
          store     = ~current_stored[packet_sequence[1:0]];
          duplicate = current_stored[packet_sequence[1:0]];
        end else if (far) begin
          far_new = ~commit_retry;
          if (far_fits) begin
            store       = 1'b1;
            shift_count = (beyond[6:2] != 5'd0) ? 3'd4 : 3'(beyond[1:0]);
            lost_count  = beyond;
            expect_mode = EXPECT_FAR;
          end else begin
            wait_far    = 1'b1;
            shift_count = leading_empty;
            lost_count  = 7'(leading_empty);
          end
        end else begin
          duplicate = in_readout;
          late      = ~in_readout;
        end
      end

      OP_ADVANCE: begin
        shift_count = 3'd1;
      end

      default: begin
        if (~leading_empty[2]) begin
          shift_count = leading_empty;
          lost_count  = 7'(leading_empty);
        end
      end
    endcase
  end

  logic       decided_store;
  logic       decided_wait;
  logic       decided_first;
  logic [4:0] decided_shift;
  expect_t    decided_expect;

  always_ff @(posedge clk) begin
    if (operation_classify) begin
      decided_store  <= store;
      decided_wait   <= wait_far;
      decided_first  <= (operation_kind == OP_COMMIT) & ~current_started;
      decided_expect <= expect_mode;
      for (int n = 0; n <= 4; n++) begin
        decided_shift[n] <= shift_count == 3'(n);
      end
    end
  end

  // Moving the window up by n clears the slots of the n IDs it passes; a
  // stored packet then takes the slot of its own ID.
  logic [7:0] moved_expected;
  logic [3:0] passed;
  logic [3:0] cleared;

  always_comb begin
    moved_expected = '0;
    for (int n = 0; n <= 4; n++) begin
      moved_expected = moved_expected | ((current_expected + 8'(n)) & {8{decided_shift[n]}});
    end
    passed[0] = ~decided_shift[0];
    passed[1] = ~decided_shift[0] & ~decided_shift[1];
    passed[2] = decided_shift[3] | decided_shift[4];
    passed[3] = decided_shift[4];
    for (int j = 0; j < 4; j++) begin
      cleared[j] = passed[2'(2'(j) - current_expected[1:0])];
    end
  end

  always_ff @(posedge clk) begin
    if (operation_shift) begin
      shifted_store   <= decided_store;
      shifted_wait    <= decided_wait;
      shifted_started <= current_started | decided_first;

      case (decided_expect)
        EXPECT_SEQUENCE: shifted_expected <= packet_sequence;
        EXPECT_FAR:      shifted_expected <= packet_sequence - 8'd3;
        default:         shifted_expected <= moved_expected;
      endcase

      for (int j = 0; j < 4; j++) begin
        shifted_stored[j] <= (current_stored[j] & ~cleared[j])
                           | (decided_store & (packet_sequence[1:0] == 2'(j)));
      end
    end
  end

  // ===========================================================================
  // Window registers
  // ===========================================================================

  // With the downlink disabled, an eAxC with nothing stored forgets its
  // expected ID, so its first packet after enable starts the window again.
  // The condition is registered and holds off while an operation on the
  // window is under way or a commit of its eAxC waits for one, so a packet
  // that committed before the disable is classified against its window. A
  // commit that reads the window in the cycle of a forget writes back the
  // state it read, as if it had come first.
  logic [31:0] window_forget;
  logic        commit_waiting;

  assign commit_waiting = packet_commit | commit_pending;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      window_forget[e] <= ~dl_enable & (window_stored[e] == 4'd0) & ~(operation_busy & operation_select[e])
                        & ~(commit_waiting & (packet_eaxc == 5'(e)));
    end
  end

  // Reset and a forget clear the expected ID too. It selects the readable
  // slot, and an unknown select leaves readable unknown in four-state gate
  // simulation even with every slot empty.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (reset | window_forget[e]) begin
        window_started[e]  <= 1'b0;
        window_expected[e] <= '0;
        window_stored[e]   <= '0;
      end else if (operation_write & operation_select[e]) begin
        window_started[e]  <= shifted_started;
        window_expected[e] <= shifted_expected;
        window_stored[e]   <= shifted_stored;
      end
    end
  end

  // A stored packet's entry goes to the slot of its own ID. The parser holds
  // the sequence ID until the entry is written.
  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      for (int j = 0; j < 4; j++) begin
        if (allocate & operation_select[e] & (packet_sequence[1:0] == 2'(j))) begin
          window_entry[e][j] <= entry_head[4:0];
        end
      end
    end
  end

  // ===========================================================================
  // Allocation and freeing
  // ===========================================================================

  logic       free;
  logic       free_recent;
  logic [4:0] done_entry;
  logic       done_mark;

  // The tail entry's fields are registered, so a free is followed by one
  // cycle without a free while they catch up with the new tail.
  logic [31:0] tail_select;
  logic        tail_done;
  logic [9:0]  tail_line_end;
  logic [4:0]  tail_sections;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_select <= 32'd1;
    end else if (free) begin
      tail_select <= {tail_select[30:0], tail_select[31]};
    end
  end

  logic [4:0]  tail_eaxc_next;
  logic [9:0]  tail_line_end_next;
  logic [4:0]  tail_sections_next;

  always_comb begin
    tail_eaxc_next     = '0;
    tail_line_end_next = '0;
    tail_sections_next = '0;
    for (int i = 0; i < 32; i++) begin
      tail_eaxc_next     = tail_eaxc_next | (entry_eaxc[i] & {5{tail_select[i]}});
      tail_line_end_next = tail_line_end_next | (entry_line_end[i] & {10{tail_select[i]}});
      tail_sections_next = tail_sections_next | (entry_sections[i] & {5{tail_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    tail_done     <= |(entry_done & tail_select);
    tail_eaxc     <= tail_eaxc_next;
    tail_line_end <= tail_line_end_next;
    tail_sections <= tail_sections_next;
  end

  assign allocate = operation_write & shifted_store;
  assign free     = (entry_used != 6'd0) & tail_done & ~free_recent;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_head      <= '0;
      entry_tail      <= '0;
      line_head       <= '0;
      line_tail       <= '0;
      descriptor_head <= '0;
      descriptor_tail <= '0;
      allocate_settle <= 1'b0;
      free_recent     <= 1'b0;
    end else begin
      allocate_settle <= operation_write & (operation_kind == OP_COMMIT);
      free_recent     <= free;

      if (allocate) begin
        entry_head      <= entry_head + 6'd1;
        line_head       <= line_head + packet_lines;
        descriptor_head <= descriptor_head + {3'b0, packet_sections};
      end

      // A packet takes 1 to 1,024 lines, so the tail has wrapped when its
      // line number does not grow.
      if (free) begin
        entry_tail      <= entry_tail + 6'd1;
        line_tail       <= {line_tail[10] ^ (tail_line_end <= line_tail[9:0]), tail_line_end};
        descriptor_tail <= descriptor_tail + {4'b0, tail_sections} + 9'd1;
      end
    end
  end

  // The entry is written the cycle after its allocation, from registers, to
  // keep the wide write enable off the operation pipeline. Nothing reads a
  // new entry that early. Sections are kept less one.
  logic [31:0] entry_write;
  logic [7:0]  allocate_descriptor;
  logic [9:0]  allocate_line_end;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      entry_write[i] <= ~reset & allocate & (entry_head[4:0] == 5'(i));
    end
    if (allocate) begin
      allocate_descriptor <= descriptor_head[7:0];
      allocate_line_end   <= line_head[9:0] + packet_lines[9:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (entry_write[i]) begin
        entry_eaxc[i]       <= packet_eaxc;
        entry_symbol[i]     <= packet_symbol;
        entry_descriptor[i] <= allocate_descriptor;
        entry_sections[i]   <= 5'(packet_sections - 6'd1);
        entry_line_end[i]   <= allocate_line_end;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (reset | (free & (entry_tail[4:0] == 5'(i)))) begin
        entry_done[i] <= 1'b0;
      end else if (done_mark & (done_entry == 5'(i))) begin
        entry_done[i] <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  logic [6:0] decided_lost;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_dl_late      <= 1'b0;
      event_dl_duplicate <= 1'b0;
      event_dl_far       <= 1'b0;
      event_dl_lost      <= 1'b0;
      decided_lost       <= '0;
      lost_pending       <= '0;
    end else begin
      event_dl_late      <= operation_classify & late;
      event_dl_duplicate <= operation_classify & duplicate;
      event_dl_far       <= operation_classify & far_new;
      event_dl_lost      <= lost_pending != 8'd0;
      decided_lost       <= operation_classify ? lost_count : 7'd0;
      lost_pending       <= lost_pending - 8'(lost_pending != 8'd0) + {1'b0, decided_lost};
    end
  end

  // ===========================================================================
  // Readout schedule
  // ===========================================================================

  // A readout starts with an advance through the operation pipeline, which
  // reads the packet's entry from the window and moves the window up by one.
  read_state_t read_state;
  logic [31:0] readable_upper;
  logic [31:0] priority_mask;
  logic [31:0] candidates;
  logic [31:0] below [6];
  logic [31:0] grant;
  logic [4:0]  winner;
  logic        flight_room;
  logic        read_issue;
  logic        read_pick;
  logic        load_ready;
  logic        fetch_valid;
  logic        fetch_end;

  // The candidates lag the windows by one cycle. A window leaves the
  // readable set only through its own advance, which is written at least
  // three cycles before the readout returns to idle.
  assign readable_upper = readable & priority_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidates <= '0;
    end else begin
      candidates <= (readable_upper != 32'd0) ? readable_upper : readable;
    end
  end

  // round robin from the eAxC after the last one read; below[5][i] is set
  // when a candidate sits under bit i
  always_comb begin
    below[0] = {candidates[30:0], 1'b0};
    for (int level = 0; level < 5; level++) begin
      below[level + 1] = below[level] | (below[level] << (1 << level));
    end
    grant = candidates & ~below[5];
    winner = '0;
    for (int e = 0; e < 32; e++) begin
      winner = winner | (5'(e) & {5{grant[e]}});
    end
  end

  assign read_pick       = (read_state == READ_IDLE) & (candidates != 32'd0) & flight_room;
  assign advance_request = read_state == READ_START;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_state    <= READ_IDLE;
      priority_mask <= '1;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (read_pick) begin
            read_state    <= READ_START;
            priority_mask <= below[5];
          end
        end

        READ_START: begin
          if (operation_start) begin
            read_state <= READ_ADVANCE;
          end
        end

        READ_ADVANCE: begin
          if (operation_write) begin
            read_state <= READ_LOAD;
          end
        end

        READ_LOAD: begin
          if (load_ready) begin
            read_state <= READ_ISSUE;
          end
        end

        default: begin
          if (fetch_end) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (read_pick) begin
      read_eaxc <= winner;
    end
  end

  // entry of the packet, from the advance
  logic [4:0]  read_entry;
  logic [7:0]  read_sequence;
  logic [31:0] read_entry_select;

  always_ff @(posedge clk) begin
    if (operation_classify & (operation_kind == OP_ADVANCE)) begin
      read_entry    <= current_head;
      read_sequence <= current_expected;
    end
    if (operation_shift & (operation_kind == OP_ADVANCE)) begin
      for (int i = 0; i < 32; i++) begin
        read_entry_select[i] <= read_entry == 5'(i);
      end
    end
  end

  logic [7:0]  selected_descriptor;
  logic [23:0] selected_symbol;

  always_comb begin
    selected_descriptor = '0;
    selected_symbol     = '0;
    for (int i = 0; i < 32; i++) begin
      selected_descriptor = selected_descriptor | (entry_descriptor[i] & {8{read_entry_select[i]}});
      selected_symbol     = selected_symbol | (entry_symbol[i] & {24{read_entry_select[i]}});
    end
  end

  // The job register holds the packet's layer and symbol for every job of
  // the packet, so a packet loads them only once the last job of the one
  // before has left. Descriptors are read until the one that ends the frame.
  logic [7:0]  read_descriptor;
  logic [4:0]  read_count;
  logic [4:0]  fetch_index;
  logic [4:0]  read_layer;
  logic [23:0] read_symbol;

  assign load_ready = ~job_valid & ~fetch_valid;

  always_ff @(posedge clk) begin
    if ((read_state == READ_LOAD) & load_ready) begin
      read_descriptor <= selected_descriptor;
      read_count      <= '0;
      read_layer      <= read_eaxc;
      read_symbol     <= selected_symbol;
    end else if (read_issue) begin
      read_descriptor <= read_descriptor + 8'd1;
      read_count      <= read_count + 5'd1;
      fetch_index     <= read_count;
    end
  end

  // ===========================================================================
  // Descriptor memories
  // ===========================================================================

  // A parser write takes the macros; a readout read waits for the next cycle.
  // A read is issued only when its data will find the job register empty.
  logic        descriptor_enable;
  logic [7:0]  descriptor_address;
  logic [33:0] descriptor_read_low;
  logic [33:0] descriptor_read_high;
  logic        job_pop;

  assign job_pop            = job_valid & job_ready;
  assign read_issue         = (read_state == READ_ISSUE) & ~descriptor_valid & ~fetch_valid & (~job_valid | job_pop);
  assign descriptor_enable  = descriptor_valid | read_issue;
  assign descriptor_address = descriptor_valid ? descriptor_index : read_descriptor;

  sram_256x34 u_descriptor_low (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_valid),
    .address    (descriptor_address),
    .write_data (descriptor_low),
    .read_data  (descriptor_read_low)
  );

  sram_256x34 u_descriptor_high (
    .clk        (clk),
    .enable     (descriptor_enable),
    .write      (descriptor_valid),
    .address    (descriptor_address),
    .write_data (descriptor_high),
    .read_data  (descriptor_read_high)
  );

  // ===========================================================================
  // Job register
  // ===========================================================================

  logic [33:0] job_low;
  logic [33:0] job_high;

  assign fetch_end = fetch_valid & descriptor_read_low[33];

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      job_valid   <= 1'b0;
    end else begin
      fetch_valid <= read_issue;
      job_valid   <= fetch_valid | (job_valid & ~job_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_valid) begin
      job_low  <= descriptor_read_low;
      job_high <= descriptor_read_high;
    end
  end

  assign job_line        = job_low[9:0];
  assign job_byte        = job_low[14:10];
  assign job_prb_count   = job_low[23:15];
  assign job_start_prb   = job_low[32:24];
  assign job_packet_last = job_low[33];
  assign job_beam        = job_high[14:0];
  assign job_width       = job_high[18:15];
  assign job_method      = job_high[20:19];
  assign job_csf         = job_high[21];
  assign job_scaler      = job_high[33:22];
  assign job_layer       = read_layer;
  assign job_symbol      = read_symbol;

  // ===========================================================================
  // Packets being read out
  // ===========================================================================

  // A packet enters this queue when its advance is written, before its first
  // job, and leaves it when the funnel reports its last section done. Its
  // section count is known once its last descriptor is read, before that
  // section's job reaches the funnel. A new readout starts only while the
  // queue has room. A late-looking packet of an eAxC and ID found here is a
  // duplicate.
  localparam int FLIGHT_DEPTH = 4;

  logic [4:0]              flight_entry    [FLIGHT_DEPTH];
  logic [4:0]              flight_sections [FLIGHT_DEPTH];
  logic [4:0]              flight_eaxc     [FLIGHT_DEPTH];
  logic [7:0]              flight_sequence [FLIGHT_DEPTH];
  logic [FLIGHT_DEPTH-1:0] flight_valid;
  logic [FLIGHT_DEPTH-1:0] flight_counted;
  logic [1:0]              flight_write_pointer;
  logic [1:0]              flight_read_pointer;
  logic [1:0]              flight_newest;
  logic [4:0]              flight_sections_done;
  logic                    flight_push;

  assign flight_push   = operation_write & (operation_kind == OP_ADVANCE);
  assign flight_room   = ~flight_valid[flight_write_pointer];
  assign flight_newest = flight_write_pointer - 2'd1;
  assign done_entry    = flight_entry[flight_read_pointer];
  assign done_mark     = section_done & flight_valid[flight_read_pointer] & flight_counted[flight_read_pointer]
                       & (flight_sections_done == flight_sections[flight_read_pointer]);

  always_comb begin
    in_readout = 1'b0;
    for (int i = 0; i < FLIGHT_DEPTH; i++) begin
      in_readout = in_readout | (flight_valid[i] & (flight_eaxc[i] == packet_eaxc)
                                 & (flight_sequence[i] == packet_sequence));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_write_pointer <= '0;
      flight_read_pointer  <= '0;
      flight_valid         <= '0;
      flight_counted       <= '0;
      flight_sections_done <= '0;
      event_dl_packet      <= 1'b0;
    end else begin
      event_dl_packet <= done_mark;

      if (flight_push) begin
        flight_write_pointer <= flight_write_pointer + 2'd1;
      end
      if (done_mark) begin
        flight_read_pointer <= flight_read_pointer + 2'd1;
      end
      for (int i = 0; i < FLIGHT_DEPTH; i++) begin
        if (flight_push & (flight_write_pointer == 2'(i))) begin
          flight_valid[i]   <= 1'b1;
          flight_counted[i] <= 1'b0;
        end else if (done_mark & (flight_read_pointer == 2'(i))) begin
          flight_valid[i] <= 1'b0;
        end else if (fetch_end & (flight_newest == 2'(i))) begin
          flight_counted[i] <= 1'b1;
        end
      end

      if (done_mark) begin
        flight_sections_done <= '0;
      end else if (section_done) begin
        flight_sections_done <= flight_sections_done + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_entry[flight_write_pointer]    <= read_entry;
      flight_eaxc[flight_write_pointer]     <= read_eaxc;
      flight_sequence[flight_write_pointer] <= read_sequence;
    end
    if (fetch_end) begin
      flight_sections[flight_newest] <= fetch_index;
    end
  end

  // ===========================================================================
  // Lost-gap rule
  // ===========================================================================

  // With a header short of space, or with the downlink disabled, and nothing
  // readable, read out or waiting to be freed, the oldest entry is a stored
  // packet behind a gap in its eAxC's window. The empty slots at the bottom
  // of that window are declared lost.
  // The condition is registered, and the tail fields with it; a free, an
  // allocation or an operation in the cycle it is formed clears it. The
  // tail's done flag is taken straight from the ring, because its registered
  // copy lags by a cycle, in which the tail packet is read out and gone from
  // its window but not yet freed.
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_ready <= 1'b0;
    end else begin
      gap_ready <= (~dl_enable | space_short)
                 & (readable == 32'd0) & (read_state == READ_IDLE)
                 & (flight_valid == '0) & ~job_valid & ~fetch_valid
                 & (entry_used != 6'd0) & ((entry_done & tail_select) == 32'd0) & ~free & ~free_recent
                 & ~operation_start & ~operation_busy & ~operation_settle & ~commit_pending;
    end
  end

  assign dl_busy = (entry_used != 6'd0) | frame_open | commit_pending | (lost_pending != 8'd0);

endmodule
