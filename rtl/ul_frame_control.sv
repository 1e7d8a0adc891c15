// =============================================================================
// ul_frame_control.sv    Uplink PRB checks against the eAxC layout
// =============================================================================

module ul_frame_control (
  input  logic        clk_core,
  input  logic        core_reset,

  // starting PRB
  input  logic        capture_start,
  input  logic [4:0]  capture_layer,
  input  logic [23:0] capture_symbol,
  input  logic [8:0]  capture_prb,
  input  logic        capture_last,

  // layout lookup
  output logic [4:0]  layout_index,
  input  logic [11:0] layout_section_id,
  input  logic [9:0]  layout_start_prb,
  input  logic [8:0]  layout_prb_count,
  input  logic [3:0]  layout_width,
  input  logic [7:0]  layout_sequence,
  output logic        layout_sequence_advance,

  // width of a PRB in its decision cycle, and the decision one cycle later
  output logic [4:0]  prb_width,
  output logic        prb_pack,
  output logic        prb_frame_start,
  output logic        prb_end_before,
  output logic        prb_end_after,
  output logic        prb_end_error,
  output logic        prb_hold_after,
  output logic        layout_error,

  // quarter reset cut, taken once the upstream pipeline is empty
  input  logic        cut_pending,
  input  logic        upstream_idle,
  output logic        cut_done,
  output logic        cut_marker,

  // header fields of the latest frame
  output logic [4:0]  packet_eaxc,
  output logic [23:0] packet_symbol,
  output logic [11:0] packet_section_id,
  output logic [9:0]  packet_start_prb,
  output logic [8:0]  packet_prb_count,
  output logic [7:0]  packet_sequence,
  output logic [5:0]  packet_prb_bytes,

  output logic        frame_busy
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] SEND    = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  logic [1:0] state;
  logic [9:0] expected_prb;
  logic [8:0] remaining;
  logic [4:0] packet_width;

  // ===========================================================================
  // Layout lookup
  // ===========================================================================

  // The register file registers its lookup of capture_layer, so the layout of
  // a starting PRB arrives one cycle later, in the decision cycle. The width
  // for the shift stage is taken in that cycle too.
  logic        decide;
  logic [4:0]  decide_layer;
  logic [23:0] decide_symbol;
  logic [8:0]  decide_prb;
  logic        decide_last;
  logic        opening;
  logic [4:0]  layout_bits;

  assign layout_index = capture_layer;
  assign opening      = state == IDLE;
  assign layout_bits  = layout_width == 4'd0 ? 5'd16 : {1'b0, layout_width};
  assign prb_width    = opening ? layout_bits : packet_width;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      decide <= 1'b0;
    end else begin
      decide <= capture_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_start) begin
      decide_layer  <= capture_layer;
      decide_symbol <= capture_symbol;
      decide_prb    <= capture_prb;
      decide_last   <= capture_last;
    end
  end

  // ===========================================================================
  // PRB decision
  // ===========================================================================

  // count_left is the number of PRBs the frame still takes, this one included
  logic       layout_enabled;
  logic       in_frame;
  logic       number_ok;
  logic [8:0] count_left;
  logic       final_prb;
  logic       pack;
  logic       frame_start;
  logic       end_before;
  logic       end_after;
  logic       end_error;

  assign layout_enabled = (layout_width == 4'd0 | layout_width >= 4'd6) & (layout_prb_count != 9'd0);
  assign in_frame       = opening ? layout_enabled : state == SEND;
  assign number_ok      = {1'b0, decide_prb} == (opening ? layout_start_prb : expected_prb);
  assign count_left     = opening ? layout_prb_count : remaining;
  assign final_prb      = count_left == 9'd1;

  assign pack        = in_frame & number_ok & (count_left != 9'd0);
  assign frame_start = opening & layout_enabled;
  assign end_before  = in_frame & ~pack;
  assign end_after   = pack & decide_last;
  assign end_error   = end_after & ~final_prb;

  // The decision reaches the compressor from registers, in the first cycle of
  // the PRB's RE groups.
  always_ff @(posedge clk_core) begin
    if (decide) begin
      prb_pack        <= pack;
      prb_frame_start <= frame_start;
      prb_end_before  <= end_before;
      prb_end_after   <= end_after;
      prb_end_error   <= end_error;
      prb_hold_after  <= pack & ~decide_last & final_prb;
    end
  end

  // the sequence ID is read with the lookup and advanced after the decision
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      layout_sequence_advance <= 1'b0;
    end else begin
      layout_sequence_advance <= decide & frame_start;
    end
  end

  // ===========================================================================
  // Frame state
  // ===========================================================================

  logic cut_accept;

  assign cut_accept = cut_pending & upstream_idle & ~capture_start & ~decide;
  assign cut_done   = cut_accept;
  assign cut_marker = cut_accept & (state == SEND);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      state <= IDLE;
    end else if (decide) begin
      if (decide_last) begin
        state <= IDLE;
      end else if (pack) begin
        state <= SEND;
      end else begin
        state <= DISCARD;
      end
    end else if (cut_accept) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decide & pack) begin
      expected_prb <= (opening ? layout_start_prb : expected_prb) + 10'd1;
      remaining    <= count_left - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      layout_error <= 1'b0;
    end else begin
      layout_error <= decide & ((opening & ~layout_enabled) | end_before | end_error);
    end
  end

  assign frame_busy = (state != IDLE) | decide;

  // ===========================================================================
  // Header fields
  // ===========================================================================

  always_ff @(posedge clk_core) begin
    if (decide & frame_start) begin
      packet_eaxc       <= decide_layer;
      packet_symbol     <= decide_symbol;
      packet_section_id <= layout_section_id;
      packet_start_prb  <= layout_start_prb;
      packet_prb_count  <= layout_prb_count;
      packet_sequence   <= layout_sequence;
      packet_width      <= layout_bits;
      packet_prb_bytes  <= 6'd3 * 6'(layout_bits) + 6'd1;
    end
  end

endmodule
