// =============================================================================
// parser.sv              Downlink header and section parser
// =============================================================================

module parser (
  input  logic         clk,
  input  logic         reset,
  input  logic         dl_enable,

  // beat stream from the MAC receive port
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [255:0] rx_data,
  input  logic [31:0]  rx_keep,
  input  logic         rx_last,
  input  logic         rx_error,
  input  logic         rx_cut,
  input  logic         rx_head_cut,

  // section table lookup
  output logic         lookup_valid,
  output logic [8:0]   lookup_index,
  input  logic [63:0]  lookup_data,

  // packet buffer write bus
  output logic         write_valid,
  output logic [9:0]   write_line,
  output logic [255:0] write_data,

  // space request to the reorder unit
  output logic         space_request,
  output logic [10:0]  space_lines,
  input  logic         space_grant,
  input  logic [9:0]   space_line,
  input  logic [7:0]   space_descriptor,

  // section descriptors
  output logic         descriptor_valid,
  output logic [7:0]   descriptor_index,
  output logic [33:0]  descriptor_low,
  output logic [33:0]  descriptor_high,

  // packet end
  output logic         packet_commit,
  output logic         packet_abort,
  output logic [4:0]   packet_eaxc,
  output logic [7:0]   packet_sequence,
  output logic [23:0]  packet_symbol,
  output logic [10:0]  packet_lines,
  output logic [5:0]   packet_sections,

  // events
  output logic         event_dl_bad,
  output logic         event_dl_rx_cut
);

  typedef enum logic [2:0] {
    STATE_HEADER,
    STATE_MEASURE,
    STATE_CHECK,
    STATE_REQUEST,
    STATE_WITHDRAW,
    STATE_BODY
  } state_t;

  // ===========================================================================
  // Current beat
  // ===========================================================================

  // The beat register copies the head of the receive port's FIFO in every
  // cycle, without an enable, and the beat counts as present once it has
  // been the head for a whole cycle. A pop therefore drives no wide enable,
  // and beats are taken at most every second cycle, the half_clk beat rate.
  logic         beat_valid;
  logic [255:0] beat_data;
  logic [31:0]  beat_keep;
  logic         beat_last;
  logic         beat_error;
  logic         beat_cut;
  logic         beat_pop;
  logic [7:0]   beat_byte [32];

  assign rx_ready = beat_pop;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= rx_valid & ~beat_pop;
    end
  end

  always_ff @(posedge clk) begin
    beat_data  <= rx_data;
    beat_keep  <= rx_keep;
    beat_last  <= rx_last;
    beat_error <= rx_error;
    beat_cut   <= rx_cut;
  end

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      beat_byte[i] = beat_data[8 * i +: 8];
    end
  end

  // ===========================================================================
  // Header check
  // ===========================================================================

  logic [15:0] header_payload;
  logic        header_match;

  assign header_payload = {beat_byte[16], beat_byte[17]};

  assign header_match = (beat_byte[12] == 8'hAE)
                      & (beat_byte[13] == 8'hFE)
                      & (beat_byte[14] == 8'h10)
                      & (beat_byte[15] == 8'h00)
                      & (beat_byte[18] == 8'h00)
                      & (beat_byte[19][7:5] == 3'd0)
                      & (beat_byte[21] == 8'h80)
                      & (beat_byte[22] == 8'h90)
                      & (header_payload >= 16'd8);

  // ===========================================================================
  // Frame registers
  // ===========================================================================

  state_t      state;
  logic        frame_header_good;
  logic [15:0] frame_payload;
  logic [16:0] frame_last_byte;
  logic [4:0]  frame_eaxc;
  logic [7:0]  frame_sequence;
  logic [23:0] frame_symbol;
  logic [11:0] frame_need;
  logic [16:0] frame_end;
  logic [11:0] frame_last_index;
  logic [31:0] frame_last_keep;
  logic        frame_granted;
  logic        frame_bad;
  logic        frame_disabled;
  logic        head_cut;
  logic [9:0]  frame_line_base;
  logic [7:0]  frame_descriptor_base;
  logic [11:0] beat_index;
  logic [9:0]  line_pointer;
  logic [23:0] tail;

  logic        space_fits;
  logic        header_here;
  logic        extract;
  logic        frame_close;
  logic        beat_in_length;
  logic        length_match;
  logic        frame_good;

  // walker
  logic [16:0] walk_offset;
  logic        header_in_beat;
  logic        walk_busy;
  logic        walk_done;
  logic [5:0]  section_count;

  // section pipeline results
  logic        section_finish;
  logic        section_accept;
  logic [16:0] section_next;
  logic [17:0] section_remaining;

  assign space_fits = (frame_need[11:10] == 2'd0) | (frame_need == 12'd1024);

  assign header_here = beat_valid & ~beat_cut & (state == STATE_BODY) & frame_granted & ~frame_bad
                     & ~walk_busy & ~walk_done & header_in_beat;
  assign extract     = header_here & (section_count != 6'd32);

  assign beat_pop    = beat_valid & ~walk_busy & (beat_cut | ((state == STATE_BODY) & ~header_here));
  assign frame_close = beat_pop & (beat_last | beat_cut);

  assign beat_in_length = beat_index <= frame_last_index;
  assign length_match   = (beat_index == frame_last_index) & (beat_keep == frame_last_keep);
  assign frame_good     = frame_granted & ~frame_bad & ~beat_error & ~beat_cut & length_match
                        & walk_done & (section_count != 6'd0) & dl_enable & ~frame_disabled;

  // A frame that sees dl_enable low at any time from its header check to its
  // last beat is dropped, so it can never commit into a window that the
  // reorder unit forgot while the downlink was disabled.
  always_ff @(posedge clk) begin
    if (reset | (state == STATE_HEADER)) begin
      frame_disabled <= 1'b0;
    end else if (~dl_enable) begin
      frame_disabled <= 1'b1;
    end
  end

  // The port queues a cut behind the frame's beats, which a frame waiting
  // for space never pops, so the cut is taken from the port's lookahead.
  always_ff @(posedge clk) begin
    head_cut <= rx_head_cut;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state         <= STATE_HEADER;
      space_request <= 1'b0;
      frame_granted <= 1'b0;
      frame_bad     <= 1'b0;
    end else begin
      case (state)
        STATE_HEADER: begin
          if (beat_valid & ~beat_cut) begin
            state <= STATE_MEASURE;
          end
        end

        STATE_MEASURE: begin
          state <= STATE_CHECK;
        end

        STATE_CHECK: begin
          if (frame_header_good & space_fits & dl_enable) begin
            state         <= STATE_REQUEST;
            space_request <= 1'b1;
          end else begin
            state     <= STATE_BODY;
            frame_bad <= 1'b1;
          end
        end

        STATE_REQUEST: begin
          if (space_grant) begin
            state         <= STATE_BODY;
            space_request <= 1'b0;
            frame_granted <= 1'b1;
          end else if (head_cut) begin
            state         <= STATE_WITHDRAW;
            space_request <= 1'b0;
          end
        end

        // A grant can still come in the cycle after the request falls. The
        // frame then holds its space until the cut aborts it.
        STATE_WITHDRAW: begin
          state         <= STATE_BODY;
          frame_granted <= space_grant;
          frame_bad     <= 1'b1;
        end

        default: begin
          if (frame_close) begin
            state         <= STATE_HEADER;
            frame_granted <= 1'b0;
            frame_bad     <= 1'b0;
          end else if (header_here & ~extract) begin
            frame_bad <= 1'b1;
          end else if (beat_pop & ~beat_in_length) begin
            frame_bad <= 1'b1;
          end else if (section_finish & ~section_accept) begin
            frame_bad <= 1'b1;
          end
        end
      endcase
    end
  end

  assign space_lines = frame_need[10:0];

  // header fields
  always_ff @(posedge clk) begin
    if ((state == STATE_HEADER) & beat_valid) begin
      frame_header_good <= header_match;
      frame_payload     <= header_payload;
      frame_eaxc        <= beat_byte[19][4:0];
      frame_sequence    <= beat_byte[20];
      frame_symbol      <= {beat_byte[23], beat_byte[24], beat_byte[25]};
    end
  end

  // Lines needed are ceil(payload / 32) + 1. The walker offset runs three
  // bytes ahead of the section header, so the frame end is kept the same way.
  assign frame_last_byte = {1'b0, frame_payload} + 17'd17;

  always_ff @(posedge clk) begin
    if (state == STATE_MEASURE) begin
      frame_need       <= 12'(({1'b0, frame_payload} + 17'd63) >> 5);
      frame_end        <= {1'b0, frame_payload} + 17'd21;
      frame_last_index <= frame_last_byte[16:5];
      for (int i = 0; i < 32; i++) begin
        frame_last_keep[i] <= (5'(i) <= frame_last_byte[4:0]);
      end
    end
  end

  // allocation bases
  always_ff @(posedge clk) begin
    if ((state == STATE_REQUEST) & space_grant) begin
      frame_line_base       <= space_line;
      frame_descriptor_base <= space_descriptor;
    end
  end

  // beat position
  always_ff @(posedge clk) begin
    if (state == STATE_HEADER) begin
      beat_index <= '0;
    end else if (beat_pop) begin
      beat_index <= beat_index + 12'd1;
    end

    if ((state == STATE_REQUEST) & space_grant) begin
      line_pointer <= space_line;
    end else if (beat_pop) begin
      line_pointer <= line_pointer + 10'd1;
    end

    if (beat_pop) begin
      tail <= beat_data[255:232];
    end
  end

  // ===========================================================================
  // Buffer write
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= beat_pop & ~beat_cut & frame_granted & ~frame_bad & beat_in_length;
    end
  end

  // The beat register still holds a popped beat in the next cycle.
  assign write_data = beat_data;

  always_ff @(posedge clk) begin
    write_line <= line_pointer;
  end

  // ===========================================================================
  // Packet end
  // ===========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      packet_commit   <= 1'b0;
      packet_abort    <= 1'b0;
      event_dl_bad    <= 1'b0;
      event_dl_rx_cut <= 1'b0;
    end else begin
      packet_commit   <= frame_close & frame_good;
      packet_abort    <= frame_close & frame_granted & ~frame_good;
      event_dl_bad    <= frame_close & ~beat_cut & ~frame_good;
      event_dl_rx_cut <= frame_close & beat_cut;
    end
  end

  // The packet fields change only with a good frame, so they hold from a
  // commit until the next one, which the reorder unit reads without a copy.
  always_ff @(posedge clk) begin
    if (frame_close & frame_good) begin
      packet_eaxc     <= frame_eaxc;
      packet_sequence <= frame_sequence;
      packet_symbol   <= frame_symbol;
      packet_lines    <= beat_index[10:0] + 11'd1;
      packet_sections <= section_count;
    end
  end

  // ===========================================================================
  // Section header extraction
  // ===========================================================================

  // The window holds the last three bytes of the previous beat ahead of the
  // current beat, so a header that straddles two beats is taken whole from
  // the second one. The walker offset is the header's byte offset plus three.
  logic [279:0] window;
  logic [31:0]  header_word [32];
  logic [31:0]  header;
  logic [7:0]   header_byte [4];

  assign window = {beat_data, tail};
  assign header = header_word[walk_offset[4:0]];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      header_word[i] = window[8 * i +: 32];
    end
    for (int j = 0; j < 4; j++) begin
      header_byte[j] = header[8 * j +: 8];
    end
  end

  // ===========================================================================
  // Section pipeline
  // ===========================================================================

  logic [7:1]  stage;
  logic [4:0]  section_index;
  logic        section_id_ok;
  logic [9:0]  section_start;
  logic [7:0]  section_code;
  logic [16:0] section_payload;
  logic [16:0] section_next4;

  // walker
  always_ff @(posedge clk) begin
    if (reset) begin
      walk_busy <= 1'b0;
      stage     <= '0;
    end else begin
      walk_busy <= (walk_busy & ~stage[7]) | extract;
      stage     <= {stage[6:1], extract};
    end
  end

  always_ff @(posedge clk) begin
    if ((state == STATE_REQUEST) & space_grant) begin
      walk_offset   <= 17'd29;
      walk_done     <= frame_end == 17'd29;
      section_count <= '0;
    end else if (extract) begin
      section_count <= section_count + 6'd1;
    end else if (stage[6]) begin
      walk_offset <= section_next;
      walk_done   <= section_remaining == 18'd0;
    end
  end

  // The header-in-beat flag is kept a cycle ahead so that the beat register
  // enable does not wait for the offset compare. It is stale for the cycle
  // after a walker update, which stage 7 covers by holding the walker busy.
  always_ff @(posedge clk) begin
    if ((state == STATE_REQUEST) & space_grant) begin
      header_in_beat <= 1'b1;
    end else if (beat_pop) begin
      header_in_beat <= walk_offset[16:5] == beat_index + 12'd1;
    end else begin
      header_in_beat <= walk_offset[16:5] == beat_index;
    end
  end

  // extract
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= extract;
    end
  end

  always_ff @(posedge clk) begin
    if (extract) begin
      lookup_index    <= {frame_eaxc, header_byte[1][7:4]};
      section_index   <= section_count[4:0];
      section_id_ok   <= header_byte[0] == 8'd0;
      section_start   <= {header_byte[1][1:0], header_byte[2]};
      section_code    <= header_byte[3];
      section_payload <= walk_offset + 17'd1;
      section_next4   <= walk_offset + 17'd4;
    end
  end

  // stage 1: PRB span, line and room left
  logic [8:0]  section_prbs;
  logic [10:0] section_end_prb;
  logic [9:0]  section_line;
  logic [7:0]  section_descriptor;
  logic [17:0] section_remaining4;
  logic [8:0]  prbs;

  assign prbs = (section_code == 8'd0) ? 9'd273 : {1'b0, section_code};

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      section_prbs       <= prbs;
      section_end_prb    <= {1'b0, section_start} + {2'b0, prbs};
      section_line       <= frame_line_base + section_payload[14:5];
      section_descriptor <= frame_descriptor_base + {3'b0, section_index};
      section_remaining4 <= {1'b0, frame_end} - {1'b0, section_next4};
    end
  end

  // stage 2: carrier span
  logic section_fits;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      section_fits <= section_end_prb <= 11'd273;
    end
  end

  // stage 3: table entry
  logic [14:0] entry_beam;
  logic [8:0]  entry_start_prb;
  logic [8:0]  entry_prb_count;
  logic [3:0]  entry_width;
  logic [1:0]  entry_method;
  logic        entry_csf;
  logic [11:0] entry_scaler;
  logic        entry_valid;
  logic        entry_full_width;
  logic [10:0] product_low;
  logic [12:0] product_high;

  assign entry_beam      = lookup_data[14:0];
  assign entry_start_prb = lookup_data[23:15];
  assign entry_prb_count = lookup_data[32:24];
  assign entry_width     = lookup_data[36:33];
  assign entry_method    = lookup_data[38:37];
  assign entry_csf       = lookup_data[39];
  assign entry_scaler    = lookup_data[51:40];
  assign entry_valid     = lookup_data[63];

  // Uncompressed sections carry 16-bit mantissas whatever the entry's width.
  assign entry_full_width = (entry_method == 2'd0) | (entry_width == 4'd0);

  assign product_low  = (entry_width[0] ? {2'b0, section_prbs} : 11'd0)
                      + (entry_width[1] ? {1'b0, section_prbs, 1'b0} : 11'd0);
  assign product_high = (entry_width[2] ? {2'b0, section_prbs, 2'b0} : 13'd0)
                      + (entry_width[3] ? {1'b0, section_prbs, 3'b0} : 13'd0);

  logic [14:0] section_beam;
  logic [3:0]  section_width;
  logic [1:0]  section_method;
  logic        section_csf;
  logic [11:0] section_scaler;
  logic        section_entry_ok;
  logic        section_start_ok;
  logic [9:0]  section_range_end;
  logic        section_full_width;
  logic        section_bfp;
  logic [10:0] section_product_low;
  logic [12:0] section_product_high;

  always_ff @(posedge clk) begin
    if (stage[3]) begin
      section_beam         <= entry_beam;
      section_width        <= entry_full_width ? 4'd0 : entry_width;
      section_method       <= entry_method;
      section_csf          <= entry_csf;
      section_scaler       <= entry_scaler;
      section_entry_ok     <= entry_valid & (entry_method != 2'd3) & section_id_ok & section_fits;
      section_start_ok     <= section_start >= {1'b0, entry_start_prb};
      section_range_end    <= {1'b0, entry_start_prb} + {1'b0, entry_prb_count};
      section_full_width   <= entry_full_width;
      section_bfp          <= entry_method == 2'd1;
      section_product_low  <= product_low;
      section_product_high <= product_high;
    end
  end

  // stage 4: PRBs times width, range check
  logic [12:0] section_prb_bits;
  logic        section_ok;

  always_ff @(posedge clk) begin
    if (stage[4]) begin
      section_prb_bits <= section_full_width ? {section_prbs, 4'd0}
                                             : {2'b0, section_product_low} + section_product_high;
      section_ok       <= section_entry_ok & section_start_ok & (section_end_prb <= {1'b0, section_range_end});
    end
  end

  // stage 5: byte length, numPrbu x (3W + udCompParam byte)
  logic [14:0] section_length;

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      section_length <= {2'b0, section_prb_bits} + {1'b0, section_prb_bits, 1'b0}
                      + (section_bfp ? {6'b0, section_prbs} : 15'd0);
    end
  end

  // stage 6: next header offset and descriptor
  assign section_finish    = stage[6];
  assign section_next      = section_next4 + {2'b0, section_length};
  assign section_remaining = section_remaining4 - {3'b0, section_length};
  assign section_accept    = section_ok & ~section_remaining[17];

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= section_finish & section_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (section_finish) begin
      descriptor_index <= section_descriptor;
      descriptor_low   <= {section_remaining == 18'd0,
                           section_start[8:0],
                           section_prbs,
                           section_payload[4:0],
                           section_line};
      descriptor_high  <= {section_scaler,
                           section_csf,
                           section_method,
                           section_width,
                           section_beam};
    end
  end

endmodule
