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

  localparam logic [1:0] SLOT_EMPTY  = 2'd0;
  localparam logic [1:0] SLOT_STORED = 2'd1;
  localparam logic [1:0] SLOT_LOST   = 2'd2;

  typedef enum logic [1:0] {
    OP_COMMIT,
    OP_ADVANCE,
    OP_GAP
  } operation_t;

  typedef enum logic [2:0] {
    READ_IDLE,
    READ_FETCH,
    READ_ENTRY,
    READ_ISSUE,
    READ_ADVANCE,
    READ_WAIT
  } read_state_t;

  // ===========================================================================
  // Sequence windows, one per eAxC
  // ===========================================================================

  logic       window_started  [32];
  logic [7:0] window_expected [32];
  logic [1:0] window_slot     [32][4];
  logic [4:0] window_entry    [32][4];

  // ===========================================================================
  // Packet ring, in arrival order
  // ===========================================================================

  logic [4:0]  entry_eaxc       [32];
  logic [7:0]  entry_sequence   [32];
  logic [23:0] entry_symbol     [32];
  logic [7:0]  entry_descriptor [32];
  logic [5:0]  entry_sections   [32];
  logic [10:0] entry_line_end   [32];
  logic        entry_done       [32];
  logic [31:0] entry_done_vector;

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
  operation_t operation_kind;
  logic       operation_read;
  logic       operation_classify;
  logic       operation_shift;
  logic       operation_write;
  logic       operation_settle;
  logic       operation_busy;
  logic       operation_start;
  logic [31:0] operation_select;
  logic [7:0] operation_sequence;
  logic       advance_request;
  logic       gap_ready;
  logic [4:0] read_eaxc;

  // ===========================================================================
  // Space grant
  // ===========================================================================

  logic        frame_open;
  logic        commit_pending;
  logic [4:0]  commit_eaxc;
  logic [7:0]  commit_sequence;
  logic [23:0] commit_symbol;
  logic [10:0] commit_lines;
  logic [5:0]  commit_sections;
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
      end else if (operation_write & (operation_kind == OP_COMMIT)) begin
        commit_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_commit) begin
      commit_eaxc     <= packet_eaxc;
      commit_sequence <= packet_sequence;
      commit_symbol   <= packet_symbol;
      commit_lines    <= packet_lines;
      commit_sections <= packet_sections;
    end
  end

  // ===========================================================================
  // Window operations
  // ===========================================================================

  // Every change of a window passes through this pipeline, one operation at
  // a time: start, read, classify, shift, write back.
  assign operation_busy  = operation_read | operation_classify | operation_shift | operation_write;
  assign operation_start = ~operation_busy & (advance_request | commit_pending | gap_ready);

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
  logic [7:0] tail_sequence;

  always_comb begin
    if (advance_request) begin
      start_eaxc = read_eaxc;
    end else if (commit_pending) begin
      start_eaxc = commit_eaxc;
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
        operation_kind     <= OP_ADVANCE;
        operation_sequence <= '0;
      end else if (commit_pending) begin
        operation_kind     <= OP_COMMIT;
        operation_sequence <= commit_sequence;
      end else begin
        operation_kind     <= OP_GAP;
        operation_sequence <= tail_sequence;
      end
    end
  end

  // read
  logic       current_started;
  logic [7:0] current_expected;
  logic [1:0] current_slot  [4];
  logic [4:0] current_entry [4];

  // AND-OR selection by the one-hot eAxC
  logic       selected_started;
  logic [7:0] selected_expected;
  logic [1:0] selected_slot  [4];
  logic [4:0] selected_entry [4];

  always_comb begin
    selected_started  = 1'b0;
    selected_expected = '0;
    for (int k = 0; k < 4; k++) begin
      selected_slot[k]  = '0;
      selected_entry[k] = '0;
    end
    for (int e = 0; e < 32; e++) begin
      selected_started  = selected_started | (window_started[e] & operation_select[e]);
      selected_expected = selected_expected | (window_expected[e] & {8{operation_select[e]}});
      for (int k = 0; k < 4; k++) begin
        selected_slot[k]  = selected_slot[k] | (window_slot[e][k] & {2{operation_select[e]}});
        selected_entry[k] = selected_entry[k] | (window_entry[e][k] & {5{operation_select[e]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operation_read) begin
      current_started  <= selected_started;
      current_expected <= selected_expected;
      for (int k = 0; k < 4; k++) begin
        current_slot[k]  <= selected_slot[k];
        current_entry[k] <= selected_entry[k];
      end
    end
  end

  // classify
  logic [7:0] distance;
  logic       near;
  logic       far;
  logic [1:0] near_state;
  logic [3:0] empty_slot;
  logic [3:0] lowest_empty;

  assign distance   = operation_sequence - current_expected;
  assign near       = distance[7:2] == 6'd0;
  assign far        = ~near & ~distance[7];
  assign near_state = current_slot[distance[1:0]];

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      empty_slot[k] = current_slot[k] == SLOT_EMPTY;
    end
    lowest_empty[0] = empty_slot[0];
    lowest_empty[1] = empty_slot[1] & ~empty_slot[0];
    lowest_empty[2] = empty_slot[2] & ~|empty_slot[1:0];
    lowest_empty[3] = empty_slot[3] & ~|empty_slot[2:0];
  end

  logic       marked_started;
  logic [7:0] marked_expected;
  logic [1:0] marked_slot  [4];
  logic [4:0] marked_entry [4];
  logic       marked_store;
  logic       store;
  logic       duplicate;
  logic       late;
  logic       far_drop;
  logic [3:0] declared_lost;
  logic [2:0] lost_count;

  always_comb begin
    store         = 1'b0;
    duplicate     = 1'b0;
    late          = 1'b0;
    far_drop      = 1'b0;
    declared_lost = 4'd0;

    case (operation_kind)
      OP_COMMIT: begin
        if (~current_started) begin
          store = 1'b1;
        end else if (near) begin
          store     = near_state == SLOT_EMPTY;
          duplicate = near_state == SLOT_STORED;
          late      = near_state == SLOT_LOST;
        end else if (far) begin
          far_drop      = 1'b1;
          declared_lost = lowest_empty;
        end else begin
          late = 1'b1;
        end
      end

      OP_GAP: begin
        for (int k = 0; k < 4; k++) begin
          declared_lost[k] = empty_slot[k] & near & (2'(k) < distance[1:0]);
        end
      end

      default: begin
      end
    endcase
  end

  assign lost_count = 3'(declared_lost[0]) + 3'(declared_lost[1]) + 3'(declared_lost[2]) + 3'(declared_lost[3]);

  always_ff @(posedge clk) begin
    if (operation_classify) begin
      marked_store <= store;
      if ((operation_kind == OP_COMMIT) & ~current_started) begin
        marked_started  <= 1'b1;
        marked_expected <= operation_sequence;
        for (int k = 0; k < 4; k++) begin
          marked_slot[k]  <= (k == 0) ? SLOT_STORED : SLOT_EMPTY;
          marked_entry[k] <= entry_head[4:0];
        end
      end else begin
        marked_started  <= current_started;
        marked_expected <= current_expected;
        for (int k = 0; k < 4; k++) begin
          if (store & (distance[1:0] == 2'(k))) begin
            marked_slot[k]  <= SLOT_STORED;
            marked_entry[k] <= entry_head[4:0];
          end else if (declared_lost[k] | ((operation_kind == OP_ADVANCE) & (k == 0))) begin
            marked_slot[k]  <= SLOT_LOST;
            marked_entry[k] <= current_entry[k];
          end else begin
            marked_slot[k]  <= current_slot[k];
            marked_entry[k] <= current_entry[k];
          end
        end
      end
    end
  end

  // shift, skipping the IDs at the bottom of the window that are lost
  logic [4:0] skip;
  logic [3:0] leading_lost;
  logic       shifted_started;
  logic [7:0] shifted_expected;
  logic [1:0] shifted_slot  [4];
  logic [4:0] shifted_entry [4];
  logic       shifted_store;

  assign leading_lost[0] = marked_slot[0] == SLOT_LOST;
  assign leading_lost[1] = leading_lost[0] & (marked_slot[1] == SLOT_LOST);
  assign leading_lost[2] = leading_lost[1] & (marked_slot[2] == SLOT_LOST);
  assign leading_lost[3] = leading_lost[2] & (marked_slot[3] == SLOT_LOST);

  // one-hot shift amount from the thermometer of leading lost slots
  assign skip[0] = ~leading_lost[0];
  assign skip[1] = leading_lost[0] & ~leading_lost[1];
  assign skip[2] = leading_lost[1] & ~leading_lost[2];
  assign skip[3] = leading_lost[2] & ~leading_lost[3];
  assign skip[4] = leading_lost[3];

  logic [7:0] skipped_expected;
  logic [1:0] skipped_slot  [4];
  logic [4:0] skipped_entry [4];

  always_comb begin
    skipped_expected = '0;
    for (int n = 0; n <= 4; n++) begin
      skipped_expected = skipped_expected | ((marked_expected + 8'(n)) & {8{skip[n]}});
    end
    for (int k = 0; k < 4; k++) begin
      skipped_slot[k]  = SLOT_EMPTY;
      skipped_entry[k] = '0;
      for (int n = 0; n < 4; n++) begin
        if (k + n < 4) begin
          skipped_slot[k]  = skipped_slot[k] | (marked_slot[k + n] & {2{skip[n]}});
          skipped_entry[k] = skipped_entry[k] | (marked_entry[k + n] & {5{skip[n]}});
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (operation_shift) begin
      shifted_store    <= marked_store;
      shifted_started  <= marked_started;
      shifted_expected <= skipped_expected;
      for (int k = 0; k < 4; k++) begin
        shifted_slot[k]  <= skipped_slot[k];
        shifted_entry[k] <= skipped_entry[k];
      end
    end
  end

  // ===========================================================================
  // Window registers
  // ===========================================================================

  // With the downlink disabled, an eAxC with nothing stored forgets its
  // expected ID, so its first packet after enable starts the window again.
  // The condition is registered and holds off while an operation on the
  // window is under way. A commit that reads the window in the cycle of a
  // forget writes back the state it read, as if it had come first.
  logic [31:0] window_forget;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      window_forget[e] <= ~dl_enable
                        & (window_slot[e][0] != SLOT_STORED) & (window_slot[e][1] != SLOT_STORED)
                        & (window_slot[e][2] != SLOT_STORED) & (window_slot[e][3] != SLOT_STORED)
                        & ~(operation_busy & operation_select[e]);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 32; e++) begin
      if (reset | window_forget[e]) begin
        window_started[e] <= 1'b0;
        for (int k = 0; k < 4; k++) begin
          window_slot[e][k] <= SLOT_EMPTY;
        end
      end else if (operation_write & operation_select[e]) begin
        window_started[e]  <= shifted_started;
        window_expected[e] <= shifted_expected;
        for (int k = 0; k < 4; k++) begin
          window_slot[e][k]  <= shifted_slot[k];
          window_entry[e][k] <= shifted_entry[k];
        end
      end
    end
  end

  // ===========================================================================
  // Allocation and freeing
  // ===========================================================================

  logic allocate;
  logic free;
  logic free_recent;
  logic [4:0] done_entry;
  logic       flight_room;
  logic       done_mark;

  // The tail entry's fields are registered, so a free is followed by one
  // cycle without a free while they catch up with the new tail.
  logic [31:0] tail_select;
  logic        tail_done;
  logic [10:0] tail_line_end;
  logic [5:0]  tail_sections;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail_select <= 32'd1;
    end else if (free) begin
      tail_select <= {tail_select[30:0], tail_select[31]};
    end
  end

  logic [4:0]  tail_eaxc_next;
  logic [7:0]  tail_sequence_next;
  logic [10:0] tail_line_end_next;
  logic [5:0]  tail_sections_next;

  always_comb begin
    tail_eaxc_next     = '0;
    tail_sequence_next = '0;
    tail_line_end_next = '0;
    tail_sections_next = '0;
    for (int i = 0; i < 32; i++) begin
      tail_eaxc_next     = tail_eaxc_next | (entry_eaxc[i] & {5{tail_select[i]}});
      tail_sequence_next = tail_sequence_next | (entry_sequence[i] & {8{tail_select[i]}});
      tail_line_end_next = tail_line_end_next | (entry_line_end[i] & {11{tail_select[i]}});
      tail_sections_next = tail_sections_next | (entry_sections[i] & {6{tail_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    tail_done     <= |(entry_done_vector & tail_select);
    tail_eaxc     <= tail_eaxc_next;
    tail_sequence <= tail_sequence_next;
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
        line_head       <= line_head + commit_lines;
        descriptor_head <= descriptor_head + {3'b0, commit_sections};
      end

      if (free) begin
        entry_tail      <= entry_tail + 6'd1;
        line_tail       <= tail_line_end;
        descriptor_tail <= descriptor_tail + {3'b0, tail_sections};
      end
    end
  end

  // The entry is written the cycle after its allocation, from registers, to
  // keep the wide write enable off the operation pipeline. Nothing reads a
  // new entry that early.
  logic [31:0] entry_write;
  logic [7:0]  allocate_descriptor;
  logic [10:0] allocate_line_end;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      entry_write[i] <= ~reset & allocate & (entry_head[4:0] == 5'(i));
    end
    if (allocate) begin
      allocate_descriptor <= descriptor_head[7:0];
      allocate_line_end   <= line_head + commit_lines;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 32; i++) begin
      if (entry_write[i]) begin
        entry_eaxc[i]       <= commit_eaxc;
        entry_sequence[i]   <= commit_sequence;
        entry_symbol[i]     <= commit_symbol;
        entry_descriptor[i] <= allocate_descriptor;
        entry_sections[i]   <= commit_sections;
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

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      entry_done_vector[i] = entry_done[i];
    end
  end

  // ===========================================================================
  // Events
  // ===========================================================================

  logic [3:0] lost_pending;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_dl_late      <= 1'b0;
      event_dl_duplicate <= 1'b0;
      event_dl_far       <= 1'b0;
      event_dl_lost      <= 1'b0;
      lost_pending       <= '0;
    end else begin
      event_dl_late      <= operation_classify & late;
      event_dl_duplicate <= operation_classify & duplicate;
      event_dl_far       <= operation_classify & far_drop;
      event_dl_lost      <= lost_pending != 4'd0;
      lost_pending       <= lost_pending - 4'(lost_pending != 4'd0)
                          + (operation_classify ? 4'(lost_count) : 4'd0);
    end
  end

  // ===========================================================================
  // Readout schedule
  // ===========================================================================

  read_state_t read_state;
  logic [31:0] readable;
  logic [31:0] readable_now;
  logic [31:0] priority_mask;
  logic [31:0] readable_upper;
  logic [4:0]  winner;
  logic [4:0]  read_entry;
  logic [31:0] read_select;
  logic [31:0] read_entry_select;
  logic [7:0]  read_descriptor;
  logic [5:0]  read_left;
  logic [4:0]  read_layer;
  logic [23:0] read_symbol;
  logic        read_issue;
  logic        read_credit;

  always_comb begin
    for (int e = 0; e < 32; e++) begin
      readable_now[e] = window_started[e] & (window_slot[e][0] == SLOT_STORED)
                      & ~((read_state != READ_IDLE) & read_select[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      readable <= '0;
    end else begin
      readable <= readable_now;
    end
  end

  // round robin from the eAxC after the last one read
  logic [31:0] candidates;
  logic [31:0] below [6];
  logic [31:0] grant;

  // The candidates and the winner are registered from the readable set. They
  // lag it by two cycles, which is safe because an eAxC leaves the set only
  // through its own readout, and it stays masked until three cycles after its
  // window is written.
  assign readable_upper = readable & priority_mask;

  always_ff @(posedge clk) begin
    if (reset) begin
      candidates <= '0;
    end else begin
      candidates <= (readable_upper != 32'd0) ? readable_upper : readable;
    end
  end

  // prefix OR: below[5][i] is set when a candidate sits under bit i
  logic [31:0] winner_mask;
  logic [31:0] winner_grant;
  logic        winner_valid;

  always_comb begin
    below[0] = {candidates[30:0], 1'b0};
    for (int level = 0; level < 5; level++) begin
      below[level + 1] = below[level] | (below[level] << (1 << level));
    end
    grant = candidates & ~below[5];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
    end else begin
      winner_valid <= candidates != 32'd0;
    end
    winner_grant <= grant;
    winner_mask  <= below[5];
  end

  always_comb begin
    winner = '0;
    for (int e = 0; e < 32; e++) begin
      winner = winner | (5'(e) & {5{winner_grant[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_state    <= READ_IDLE;
      priority_mask <= '1;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (winner_valid & ~operation_settle & flight_room) begin
            read_state    <= READ_FETCH;
            priority_mask <= winner_mask;
          end
        end

        READ_FETCH: begin
          read_state <= READ_ENTRY;
        end

        READ_ENTRY: begin
          read_state <= READ_ISSUE;
        end

        READ_ISSUE: begin
          if (read_issue & (read_left == 6'd1)) begin
            read_state <= READ_ADVANCE;
          end
        end

        READ_ADVANCE: begin
          if (operation_start) begin
            read_state <= READ_WAIT;
          end
        end

        default: begin
          if (~operation_busy & ~operation_settle) begin
            read_state <= READ_IDLE;
          end
        end
      endcase
    end
  end

  assign advance_request = read_state == READ_ADVANCE;

  logic [4:0]  fetched_entry;
  logic [7:0]  selected_descriptor;
  logic [5:0]  selected_sections;
  logic [4:0]  selected_layer;
  logic [23:0] selected_symbol;

  always_comb begin
    fetched_entry = '0;
    for (int e = 0; e < 32; e++) begin
      fetched_entry = fetched_entry | (window_entry[e][0] & {5{read_select[e]}});
    end
  end

  always_comb begin
    selected_descriptor = '0;
    selected_sections   = '0;
    selected_layer      = '0;
    selected_symbol     = '0;
    for (int i = 0; i < 32; i++) begin
      selected_descriptor = selected_descriptor | (entry_descriptor[i] & {8{read_entry_select[i]}});
      selected_sections   = selected_sections | (entry_sections[i] & {6{read_entry_select[i]}});
      selected_layer      = selected_layer | (entry_eaxc[i] & {5{read_entry_select[i]}});
      selected_symbol     = selected_symbol | (entry_symbol[i] & {24{read_entry_select[i]}});
    end
  end

  always_ff @(posedge clk) begin
    if ((read_state == READ_IDLE) & winner_valid & ~operation_settle & flight_room) begin
      read_eaxc   <= winner;
      read_select <= winner_grant;
    end

    if (read_state == READ_FETCH) begin
      read_entry <= fetched_entry;
      for (int i = 0; i < 32; i++) begin
        read_entry_select[i] <= fetched_entry == 5'(i);
      end
    end

    if (read_state == READ_ENTRY) begin
      read_descriptor <= selected_descriptor;
      read_left       <= selected_sections;
      read_layer      <= selected_layer;
      read_symbol     <= selected_symbol;
    end else if (read_issue) begin
      read_descriptor <= read_descriptor + 8'd1;
      read_left       <= read_left - 6'd1;
    end
  end

  // ===========================================================================
  // Descriptor memories
  // ===========================================================================

  // A parser write takes the macros; a readout read waits for the next cycle.
  logic        descriptor_enable;
  logic [7:0]  descriptor_address;
  logic [33:0] descriptor_read_low;
  logic [33:0] descriptor_read_high;

  assign read_issue         = (read_state == READ_ISSUE) & ~descriptor_valid & read_credit;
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
  // Job FIFO
  // ===========================================================================

  localparam int JOB_DEPTH = 4;

  logic        fetch_valid;
  logic        fetch_last;
  logic        capture_valid;
  logic        capture_last;
  logic [33:0] capture_low;
  logic [33:0] capture_high;

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid   <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      fetch_valid   <= read_issue;
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      fetch_last <= read_left == 6'd1;
    end
    if (fetch_valid) begin
      capture_last <= fetch_last;
      capture_low  <= descriptor_read_low;
      capture_high <= descriptor_read_high;
    end
  end

  logic [33:0] job_low  [JOB_DEPTH];
  logic [33:0] job_high [JOB_DEPTH];
  logic        job_last [JOB_DEPTH];
  logic [4:0]  job_eaxc [JOB_DEPTH];
  logic [23:0] job_time [JOB_DEPTH];
  logic [1:0]  job_write_pointer;
  logic [1:0]  job_read_pointer;
  logic [2:0]  job_count;
  logic        job_push;
  logic        job_pop;

  // free job slots, less the reads on their way into the FIFO
  logic [2:0] job_credit;

  assign job_push    = capture_valid;
  assign job_pop     = job_valid & job_ready;
  assign read_credit = job_credit != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      job_credit <= 3'(JOB_DEPTH);
    end else if (read_issue & ~job_pop) begin
      job_credit <= job_credit - 3'd1;
    end else if (job_pop & ~read_issue) begin
      job_credit <= job_credit + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_write_pointer <= '0;
      job_read_pointer  <= '0;
      job_count         <= '0;
    end else begin
      if (job_push) begin
        job_write_pointer <= job_write_pointer + 2'd1;
      end
      if (job_pop) begin
        job_read_pointer <= job_read_pointer + 2'd1;
      end
      if (job_push & ~job_pop) begin
        job_count <= job_count + 3'd1;
      end else if (job_pop & ~job_push) begin
        job_count <= job_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_push) begin
      job_low[job_write_pointer]  <= capture_low;
      job_high[job_write_pointer] <= capture_high;
      job_last[job_write_pointer] <= capture_last;
      job_eaxc[job_write_pointer] <= read_layer;
      job_time[job_write_pointer] <= read_symbol;
    end
  end

  assign job_valid       = job_count != 3'd0;
  assign job_line        = job_low[job_read_pointer][9:0];
  assign job_byte        = job_low[job_read_pointer][14:10];
  assign job_prb_count   = job_low[job_read_pointer][23:15];
  assign job_start_prb   = job_low[job_read_pointer][32:24];
  assign job_beam        = job_high[job_read_pointer][14:0];
  assign job_width       = job_high[job_read_pointer][18:15];
  assign job_method      = job_high[job_read_pointer][20:19];
  assign job_csf         = job_high[job_read_pointer][21];
  assign job_scaler      = job_high[job_read_pointer][33:22];
  assign job_layer       = job_eaxc[job_read_pointer];
  assign job_symbol      = job_time[job_read_pointer];
  assign job_packet_last = job_last[job_read_pointer];

  // ===========================================================================
  // Packets in the funnel
  // ===========================================================================

  // Entries enter this queue in readout order when their first descriptor is
  // read, and leave it when the funnel reports their last section done. A
  // new packet is read out only while the queue has room.
  localparam int FLIGHT_DEPTH = 8;

  logic [4:0] flight_entry    [FLIGHT_DEPTH];
  logic [5:0] flight_sections [FLIGHT_DEPTH];
  logic [2:0] flight_write_pointer;
  logic [2:0] flight_read_pointer;
  logic [3:0] flight_count;
  logic [5:0] flight_sections_done;
  logic       flight_push;

  assign flight_push = read_state == READ_ENTRY;
  assign flight_room = flight_count != 4'(FLIGHT_DEPTH);
  assign done_entry  = flight_entry[flight_read_pointer];
  assign done_mark   = section_done & (flight_count != 4'd0)
                     & (flight_sections_done + 6'd1 == flight_sections[flight_read_pointer]);

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_write_pointer <= '0;
      flight_read_pointer  <= '0;
      flight_count         <= '0;
      flight_sections_done <= '0;
      event_dl_packet      <= 1'b0;
    end else begin
      event_dl_packet <= done_mark;

      if (flight_push) begin
        flight_write_pointer <= flight_write_pointer + 3'd1;
      end
      if (done_mark) begin
        flight_read_pointer <= flight_read_pointer + 3'd1;
      end
      if (flight_push & ~done_mark) begin
        flight_count <= flight_count + 4'd1;
      end else if (done_mark & ~flight_push) begin
        flight_count <= flight_count - 4'd1;
      end

      if (done_mark) begin
        flight_sections_done <= '0;
      end else if (section_done) begin
        flight_sections_done <= flight_sections_done + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (flight_push) begin
      flight_entry[flight_write_pointer]    <= read_entry;
      flight_sections[flight_write_pointer] <= selected_sections;
    end
  end

  // ===========================================================================
  // Lost-gap rule
  // ===========================================================================

  // With a header short of space, or with the downlink disabled, and nothing
  // readable, read out or waiting to be freed, the oldest entry is a stored
  // packet behind a gap. The gap below it is declared lost.
  // The condition is registered, and the tail fields with it; a free, an
  // allocation or an operation in the cycle it is formed clears it.
  always_ff @(posedge clk) begin
    if (reset) begin
      gap_ready <= 1'b0;
    end else begin
      gap_ready <= (~dl_enable | space_short)
                 & (readable == 32'd0) & (read_state == READ_IDLE)
                 & (flight_count == 4'd0) & (job_count == 3'd0) & ~fetch_valid & ~capture_valid
                 & (entry_used != 6'd0) & ~free & ~free_recent
                 & ~operation_start & ~operation_busy & ~operation_settle & ~commit_pending;
    end
  end

  assign dl_busy = (entry_used != 6'd0) | frame_open | commit_pending;

endmodule
