// =============================================================================
// packer.sv              Uplink mantissa packer and header builder
// =============================================================================

module packer #(
  parameter int LANES    = 3,
  parameter int TAG_BITS = 6
) (
  input  logic                  clk_core,
  input  logic                  core_reset,

  // starting PRB
  input  logic                  capture_valid,
  input  logic                  capture_start,
  input  logic [4:0]            capture_layer,
  input  logic [23:0]           capture_symbol,
  input  logic [8:0]            capture_prb,
  input  logic                  capture_last,
  output logic [4:0]            prb_width,
  output logic [TAG_BITS-1:0]   prb_tag,

  // RE groups from the compressor
  input  logic                  group_valid,
  input  logic                  group_first,
  input  logic                  group_last,
  input  logic [32*LANES-1:0]   group_mantissas,
  input  logic [3:0]            group_shift,
  input  logic [4:0]            group_width,
  input  logic [7:0]            group_bits,
  input  logic [TAG_BITS-1:0]   group_tag,
  input  logic                  compressor_busy,

  // quarter reset cut
  input  logic                  cut_pending,
  output logic                  cut_done,

  // configuration
  output logic [4:0]            layout_index,
  input  logic [11:0]           layout_section_id,
  input  logic [9:0]            layout_start_prb,
  input  logic [8:0]            layout_prb_count,
  input  logic [3:0]            layout_width,
  input  logic [7:0]            layout_sequence,
  output logic                  layout_sequence_advance,
  input  logic [47:0]           mac_destination,
  input  logic [47:0]           mac_source,

  // frame words to the staging FIFO
  output logic                  word_valid,
  output logic [255:0]          word_data,
  output logic [31:0]           word_keep,
  output logic                  word_last,
  output logic                  word_error,

  // transmit events and status
  input  logic                  tx_packet_done,
  input  logic                  tx_cut,
  input  logic                  staging_active,
  input  logic                  tx_busy,
  output logic                  event_ul_packet,
  output logic                  event_ul_layout_error,
  output logic                  event_ul_cut,
  output logic                  ul_busy
);

  localparam int VALUES      = 2 * LANES;
  localparam int PACKED_BITS = 16 * VALUES;
  localparam int CHUNK_BITS  = 8 + PACKED_BITS;
  localparam int NUDGED_BITS = CHUNK_BITS + 7;
  localparam int HEADER_BITS = 240;

  // frame control bits carried with each PRB through the compressor
  localparam int TAG_PACK        = 0;
  localparam int TAG_FRAME_START = 1;
  localparam int TAG_END_BEFORE  = 2;
  localparam int TAG_END_AFTER   = 3;
  localparam int TAG_END_ERROR   = 4;
  localparam int TAG_HOLD_AFTER  = 5;

  // Internal words are in wire order, with bit p the p-th bit sent, so byte i
  // holds bits 8i (its MSB) to 8i+7. This swaps to and from the MAC layout.
  function automatic logic [255:0] swap_bits_in_bytes(input logic [255:0] value);
    logic [255:0] result;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 8; j++) begin
        result[8*i+j] = value[8*i+7-j];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] keep_bytes(input logic [4:0] count);
    logic [31:0] result;
    for (int i = 0; i < 32; i++) begin
      result[i] = count == 5'd0 || 5'(i) < count;
    end
    return result;
  endfunction

  // ===========================================================================
  // Frame control
  // ===========================================================================

  logic        prb_pack;
  logic        prb_frame_start;
  logic        prb_end_before;
  logic        prb_end_after;
  logic        prb_end_error;
  logic        prb_hold_after;
  logic        layout_error;
  logic        cut_marker;
  logic        upstream_idle;
  logic        frame_busy;
  logic [4:0]  packet_eaxc;
  logic [23:0] packet_symbol;
  logic [11:0] packet_section_id;
  logic [9:0]  packet_start_prb;
  logic [8:0]  packet_prb_count;
  logic [7:0]  packet_sequence;
  logic [5:0]  packet_prb_bytes;

  assign upstream_idle = ~capture_valid & ~compressor_busy;

  ul_frame_control u_frame_control (
    .clk_core                (clk_core),
    .core_reset              (core_reset),
    .capture_start           (capture_start),
    .capture_layer           (capture_layer),
    .capture_symbol          (capture_symbol),
    .capture_prb             (capture_prb),
    .capture_last            (capture_last),
    .layout_index            (layout_index),
    .layout_section_id       (layout_section_id),
    .layout_start_prb        (layout_start_prb),
    .layout_prb_count        (layout_prb_count),
    .layout_width            (layout_width),
    .layout_sequence         (layout_sequence),
    .layout_sequence_advance (layout_sequence_advance),
    .prb_width               (prb_width),
    .prb_pack                (prb_pack),
    .prb_frame_start         (prb_frame_start),
    .prb_end_before          (prb_end_before),
    .prb_end_after           (prb_end_after),
    .prb_end_error           (prb_end_error),
    .prb_hold_after          (prb_hold_after),
    .layout_error            (layout_error),
    .cut_pending             (cut_pending),
    .upstream_idle           (upstream_idle),
    .cut_done                (cut_done),
    .cut_marker              (cut_marker),
    .packet_eaxc             (packet_eaxc),
    .packet_symbol           (packet_symbol),
    .packet_section_id       (packet_section_id),
    .packet_start_prb        (packet_start_prb),
    .packet_prb_count        (packet_prb_count),
    .packet_sequence         (packet_sequence),
    .packet_prb_bytes        (packet_prb_bytes),
    .frame_busy              (frame_busy)
  );

  always_comb begin
    prb_tag                  = '0;
    prb_tag[TAG_PACK]        = prb_pack;
    prb_tag[TAG_FRAME_START] = prb_frame_start;
    prb_tag[TAG_END_BEFORE]  = prb_end_before;
    prb_tag[TAG_END_AFTER]   = prb_end_after;
    prb_tag[TAG_END_ERROR]   = prb_end_error;
    prb_tag[TAG_HOLD_AFTER]  = prb_hold_after;
  end

  // ===========================================================================
  // Mantissa compaction
  // ===========================================================================

  // The width is fixed for a packet, so each width is one fixed wiring of the
  // 2 x LANES mantissas, MSB first, and the width picks one wiring.
  logic [PACKED_BITS-1:0] candidate [6:16];
  logic [PACKED_BITS-1:0] packed_bits;
  logic [10:0]            width_select;

  for (genvar w = 6; w <= 16; w++) begin : g_width
    for (genvar j = 0; j < PACKED_BITS; j++) begin : g_bit
      if (j < VALUES * w) begin : g_used
        assign candidate[w][j] = group_mantissas[16 * (j / w) + w - 1 - (j % w)];
      end else begin : g_unused
        assign candidate[w][j] = 1'b0;
      end
    end
    assign width_select[w-6] = group_width == 5'(w);
  end

  always_comb begin
    packed_bits = '0;
    for (int w = 6; w <= 16; w++) begin
      packed_bits = packed_bits | (candidate[w] & {PACKED_BITS{width_select[w-6]}});
    end
  end

  logic                  group_pack;
  logic [CHUNK_BITS-1:0] chunk;

  assign group_pack = group_valid & group_tag[TAG_PACK];

  always_comb begin
    if (!group_pack) begin
      chunk = '0;
    end else if (group_first) begin
      chunk = {packed_bits, group_shift[0], group_shift[1], group_shift[2], group_shift[3], 4'b0000};
    end else begin
      chunk = {8'd0, packed_bits};
    end
  end

  // ===========================================================================
  // Running bit offset
  // ===========================================================================

  // The offset is a one-cycle loop. The compressor registers each group's bit
  // count a cycle ahead, so the loop is the start mux and one 8-bit add.
  logic       entry_valid;
  logic       frame_start;
  logic [7:0] offset;
  logic [7:0] base;
  logic [7:0] increment;
  logic [8:0] sum;

  assign entry_valid = group_valid | cut_marker;
  assign frame_start = group_valid & group_first & group_tag[TAG_FRAME_START];
  assign base        = frame_start ? 8'(HEADER_BITS) : offset;
  assign increment   = group_pack ? group_bits : 8'd0;
  assign sum         = {1'b0, base} + {1'b0, increment};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offset <= 8'd0;
    end else if (entry_valid) begin
      offset <= sum[7:0];
    end
  end

  // ===========================================================================
  // Offset, crossbar and transfer stages
  // ===========================================================================

  typedef struct packed {
    logic       frame_start;
    logic       pack;
    logic       end_before;
    logic       end_after;
    logic       end_error;
    logic       hold_after;
    logic       complete;
    logic [7:0] position;
    logic [7:0] finish;
  } step_t;

  step_t                  entry_step;
  logic                   offset_valid;
  step_t                  offset_step;
  logic [NUDGED_BITS-1:0] offset_chunk;
  logic                   crossbar_valid;
  step_t                  crossbar_step;
  logic [255:0]           crossbar_word;
  logic                   transfer_valid;
  step_t                  transfer_step;
  logic [255:0]           transfer_word;

  always_comb begin
    entry_step.frame_start = frame_start;
    entry_step.pack        = group_pack;
    entry_step.end_before  = cut_marker | (group_valid & group_first & group_tag[TAG_END_BEFORE]);
    entry_step.end_after   = group_valid & group_last & group_tag[TAG_END_AFTER];
    entry_step.end_error   = group_tag[TAG_END_ERROR];
    entry_step.hold_after  = group_valid & group_last & group_tag[TAG_HOLD_AFTER];
    entry_step.complete    = sum[8];
    entry_step.position    = base;
    entry_step.finish      = sum[7:0];
  end

  // The chunk moves toward later wire positions by the low three bits of its
  // position in the offset stage, which has time to spare, and by whole bytes
  // in the crossbar. Bits that pass bit 255 wrap to the start, where they
  // belong to the next word.
  logic [NUDGED_BITS-1:0] nudged;

  always_comb begin
    nudged = NUDGED_BITS'(chunk);
    for (int s = 0; s < 3; s++) begin
      if (base[s]) begin
        nudged = nudged << (1 << s);
      end
    end
  end

  function automatic logic [255:0] rotate_bytes(input logic [255:0] value, input logic [4:0] amount);
    logic [255:0] result;
    result = value;
    for (int s = 0; s < 5; s++) begin
      if (amount[s]) begin
        result = (result << (8 << s)) | (result >> (256 - (8 << s)));
      end
    end
    return result;
  endfunction


  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offset_valid   <= 1'b0;
      crossbar_valid <= 1'b0;
      transfer_valid <= 1'b0;
    end else begin
      offset_valid   <= entry_valid;
      crossbar_valid <= offset_valid;
      transfer_valid <= crossbar_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (entry_valid) begin
      offset_step  <= entry_step;
      offset_chunk <= nudged;
    end
    if (offset_valid) begin
      crossbar_step <= offset_step;
      crossbar_word <= rotate_bytes(256'(offset_chunk), offset_step.position[7:3]);
    end
    if (crossbar_valid) begin
      transfer_step <= crossbar_step;
      transfer_word <= crossbar_word;
    end
  end

  // ===========================================================================
  // Header
  // ===========================================================================

  // Latched with the first group of a frame, so the next packet's lookup
  // cannot change it before the header is merged three cycles later.
  logic [4:0]  frame_eaxc;
  logic [23:0] frame_symbol;
  logic [11:0] frame_section_id;
  logic [9:0]  frame_start_prb;
  logic [8:0]  frame_prb_count;
  logic [7:0]  frame_sequence;
  logic [5:0]  frame_prb_bytes;
  logic [15:0] frame_payload;

  always_ff @(posedge clk_core) begin
    if (frame_start) begin
      frame_eaxc       <= packet_eaxc;
      frame_symbol     <= packet_symbol;
      frame_section_id <= packet_section_id;
      frame_start_prb  <= packet_start_prb;
      frame_prb_count  <= packet_prb_count;
      frame_sequence   <= packet_sequence;
      frame_prb_bytes  <= packet_prb_bytes;
    end
  end

  // ecpriPayload counts the application and section headers (12 bytes) and
  // 3W + 1 bytes a PRB. The multiply is split over the two cycles before the
  // header is merged.
  logic [11:0] payload_low;
  logic [11:0] payload_high;

  always_ff @(posedge clk_core) begin
    payload_low   <= 12'(frame_prb_count) * 12'(frame_prb_bytes[2:0]);
    payload_high  <= 12'(frame_prb_count) * 12'(frame_prb_bytes[5:3]);
    frame_payload <= 16'd12 + 16'(payload_low) + {1'b0, payload_high, 3'b000};
  end

  // numPrbu of 273 is sent as 0
  logic [7:0]             header_prb_count;
  logic [8*30-1:0]        header_bytes;
  logic [HEADER_BITS-1:0] header_wire;

  assign header_prb_count = frame_prb_count == 9'd273 ? 8'd0 : frame_prb_count[7:0];

  always_comb begin
    header_bytes = '0;
    for (int i = 0; i < 6; i++) begin
      header_bytes[8*i +: 8]     = mac_destination[47-8*i -: 8];
      header_bytes[8*(6+i) +: 8] = mac_source[47-8*i -: 8];
    end
    header_bytes[8*12 +: 8] = 8'hAE;
    header_bytes[8*13 +: 8] = 8'hFE;
    header_bytes[8*14 +: 8] = 8'h10;
    header_bytes[8*15 +: 8] = 8'h00;
    header_bytes[8*16 +: 8] = frame_payload[15:8];
    header_bytes[8*17 +: 8] = frame_payload[7:0];
    header_bytes[8*18 +: 8] = 8'h00;
    header_bytes[8*19 +: 8] = {3'd0, frame_eaxc};
    header_bytes[8*20 +: 8] = frame_sequence;
    header_bytes[8*21 +: 8] = 8'h80;
    header_bytes[8*22 +: 8] = 8'h10;
    header_bytes[8*23 +: 8] = frame_symbol[23:16];
    header_bytes[8*24 +: 8] = frame_symbol[15:8];
    header_bytes[8*25 +: 8] = frame_symbol[7:0];
    header_bytes[8*26 +: 8] = frame_section_id[11:4];
    header_bytes[8*27 +: 8] = {frame_section_id[3:0], 2'b00, frame_start_prb[9:8]};
    header_bytes[8*28 +: 8] = frame_start_prb[7:0];
    header_bytes[8*29 +: 8] = header_prb_count;
  end

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      for (int j = 0; j < 8; j++) begin
        header_wire[8*i+j] = header_bytes[8*i+7-j];
      end
    end
  end

  // ===========================================================================
  // Word assembly
  // ===========================================================================

  // Bits at or after the position belong to the open word, the others to the
  // next one. The mask is decoded by nibbles to keep it shallow. Bit 16a + b
  // is set when a is above the high nibble, or equal to it with b at or above
  // the low one.
  logic [15:0]  high_above;
  logic [15:0]  high_equal;
  logic [15:0]  low_at_or_above;
  logic [255:0] at_or_after;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      high_above[i]      = 4'(i) > transfer_step.position[7:4];
      high_equal[i]      = 4'(i) == transfer_step.position[7:4];
      low_at_or_above[i] = 4'(i) >= transfer_step.position[3:0];
    end
    for (int a = 0; a < 16; a++) begin
      for (int b = 0; b < 16; b++) begin
        at_or_after[16*a+b] = high_above[a] | (high_equal[a] & low_at_or_above[b]);
      end
    end
  end

  logic [255:0] assembly;
  logic         assembly_full;
  logic [255:0] base_word;
  logic [255:0] merged;
  logic [255:0] carried;

  assign base_word = transfer_step.frame_start ? {16'd0, header_wire} : assembly;
  assign merged    = base_word | (transfer_word & at_or_after);
  assign carried   = transfer_word & ~at_or_after;

  // Up to two words leave in one cycle, a full word and the final part of the
  // packet's last PRB. A full word at the end of the PRB that reached numPrbu
  // without ant_ul_last is held, so the extra PRB can end the frame with it.
  logic         first_valid;
  logic [255:0] first_data;
  logic [31:0]  first_keep;
  logic         first_last;
  logic         first_error;
  logic         second_valid;
  logic [255:0] second_data;
  logic [31:0]  second_keep;
  logic         second_error;
  logic [255:0] assembly_next;
  logic         assembly_full_next;
  logic         ends_on_boundary;
  logic         has_bytes;

  assign ends_on_boundary = transfer_step.finish == 8'd0;
  assign has_bytes        = assembly_full | (transfer_step.position != 8'd0);

  always_comb begin
    first_valid        = 1'b0;
    first_data         = merged;
    first_keep         = '1;
    first_last         = 1'b0;
    first_error        = 1'b0;
    second_valid       = 1'b0;
    second_data        = carried;
    second_keep        = keep_bytes(transfer_step.finish[7:3]);
    second_error       = transfer_step.end_error;
    assembly_next      = assembly;
    assembly_full_next = assembly_full;

    if (transfer_valid) begin
      if (transfer_step.end_before) begin
        // an empty frame end is one zero byte
        first_valid        = 1'b1;
        first_keep         = assembly_full ? '1 : has_bytes ? keep_bytes(transfer_step.position[7:3]) : 32'h1;
        first_last         = 1'b1;
        first_error        = 1'b1;
        assembly_next      = '0;
        assembly_full_next = 1'b0;
      end else if (transfer_step.pack) begin
        assembly_full_next = 1'b0;
        if (transfer_step.complete) begin
          if (ends_on_boundary & transfer_step.hold_after) begin
            assembly_next      = merged;
            assembly_full_next = 1'b1;
          end else begin
            first_valid   = 1'b1;
            first_last    = transfer_step.end_after & ends_on_boundary;
            first_error   = first_last & transfer_step.end_error;
            second_valid  = transfer_step.end_after & ~ends_on_boundary;
            assembly_next = transfer_step.end_after ? '0 : carried;
          end
        end else if (transfer_step.end_after) begin
          first_valid   = 1'b1;
          first_keep    = keep_bytes(transfer_step.finish[7:3]);
          first_last    = 1'b1;
          first_error   = transfer_step.end_error;
          assembly_next = '0;
        end else begin
          assembly_next = merged;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      assembly      <= '0;
      assembly_full <= 1'b0;
    end else begin
      assembly      <= assembly_next;
      assembly_full <= assembly_full_next;
    end
  end

  // ===========================================================================
  // Output registers
  // ===========================================================================

  logic         out_valid;
  logic [255:0] out_data;
  logic [31:0]  out_keep;
  logic         out_last;
  logic         out_error;
  logic         extra_valid;
  logic [255:0] extra_data;
  logic [31:0]  extra_keep;
  logic         extra_last;
  logic         extra_error;

  // The word after a two-word cycle waits one cycle in the extra register.
  // A two-word cycle ends a PRB and the next group cannot end another, so
  // the extra register is always free when two words leave.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      out_valid   <= 1'b0;
      extra_valid <= 1'b0;
    end else if (extra_valid) begin
      out_valid   <= 1'b1;
      extra_valid <= first_valid;
    end else begin
      out_valid   <= first_valid;
      extra_valid <= second_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (extra_valid) begin
      out_data    <= extra_data;
      out_keep    <= extra_keep;
      out_last    <= extra_last;
      out_error   <= extra_error;
      extra_data  <= first_data;
      extra_keep  <= first_keep;
      extra_last  <= first_last;
      extra_error <= first_error;
    end else begin
      out_data    <= first_data;
      out_keep    <= first_keep;
      out_last    <= first_last;
      out_error   <= first_error;
      extra_data  <= second_data;
      extra_keep  <= second_keep;
      extra_last  <= 1'b1;
      extra_error <= second_error;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(extra_valid & second_valid));
    end
  end

  assign word_valid = out_valid;
  assign word_data  = swap_bits_in_bytes(out_data);
  assign word_keep  = out_keep;
  assign word_last  = out_last;
  assign word_error = out_error;

  // ===========================================================================
  // Events and status
  // ===========================================================================

  logic [1:0] cut_backlog;
  logic [1:0] cut_total;

  assign cut_total = cut_backlog + 2'(cut_marker) + 2'(tx_cut);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      event_ul_packet       <= 1'b0;
      event_ul_layout_error <= 1'b0;
      event_ul_cut          <= 1'b0;
      cut_backlog           <= 2'd0;
      ul_busy               <= 1'b0;
    end else begin
      event_ul_packet       <= tx_packet_done;
      event_ul_layout_error <= layout_error;
      event_ul_cut          <= cut_total != 2'd0;
      cut_backlog           <= cut_total - 2'(cut_total != 2'd0);
      ul_busy               <= frame_busy | ~upstream_idle | offset_valid | crossbar_valid | transfer_valid |
                               out_valid | extra_valid | staging_active | tx_busy;
    end
  end

endmodule
