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

  // width of the starting PRB, and the decision on it one cycle later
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
  output logic [15:0] packet_payload,

  output logic        frame_busy
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] SEND    = 2'd1;
  localparam logic [1:0] DISCARD = 2'd2;

  logic [1:0] state;
  logic [9:0] expected_prb;
  logic [8:0] remaining;
  logic [4:0] packet_width;
  logic [5:0] packet_prb_bytes;

  // ===========================================================================
  // Layout lookup
  // ===========================================================================

  // The lookup is registered when a PRB starts and the decision follows one
  // cycle later, so the register file's read mux is not in series with the
  // checks. Starts are at least three cycles apart. Only the width is needed
  // at once, for the exponent stage.
  logic        decide;
  logic [4:0]  decide_layer;
  logic [23:0] decide_symbol;
  logic [8:0]  decide_prb;
  logic        decide_last;
  logic [11:0] found_section_id;
  logic [9:0]  found_start_prb;
  logic [8:0]  found_prb_count;
  logic [3:0]  found_width;
  logic [7:0]  found_sequence;
  logic        opening;

  assign layout_index = decide ? decide_layer : capture_layer;
  assign opening      = state == IDLE;
  assign prb_width    = ~opening ? packet_width : layout_width == 4'd0 ? 5'd16 : {1'b0, layout_width};

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      decide <= 1'b0;
    end else begin
      decide <= capture_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_start) begin
      decide_layer     <= capture_layer;
      decide_symbol    <= capture_symbol;
      decide_prb       <= capture_prb;
      decide_last      <= capture_last;
      found_section_id <= layout_section_id;
      found_start_prb  <= layout_start_prb;
      found_prb_count  <= layout_prb_count;
      found_width      <= layout_width;
      found_sequence   <= layout_sequence;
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

  assign layout_enabled = (found_width == 4'd0 | found_width >= 4'd6) & (found_prb_count != 9'd0);
  assign in_frame       = opening ? layout_enabled : state == SEND;
  assign number_ok      = {1'b0, decide_prb} == (opening ? found_start_prb : expected_prb);
  assign count_left     = opening ? found_prb_count : remaining;
  assign final_prb      = count_left == 9'd1;

  assign prb_pack        = in_frame & number_ok & (count_left != 9'd0);
  assign prb_frame_start = opening & layout_enabled;
  assign prb_end_before  = in_frame & ~prb_pack;
  assign prb_end_after   = prb_pack & decide_last;
  assign prb_end_error   = prb_end_after & ~final_prb;
  assign prb_hold_after  = prb_pack & ~decide_last & final_prb;

  // the sequence ID is read with the lookup and advanced at the decision
  assign layout_sequence_advance = decide & prb_frame_start;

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
      end else if (prb_pack) begin
        state <= SEND;
      end else begin
        state <= DISCARD;
      end
    end else if (cut_accept) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk_core) begin
    if (decide & prb_pack) begin
      expected_prb <= (opening ? found_start_prb : expected_prb) + 10'd1;
      remaining    <= count_left - 9'd1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      layout_error <= 1'b0;
    end else begin
      layout_error <= decide & ((opening & ~layout_enabled) | prb_end_before | prb_end_error);
    end
  end

  assign frame_busy = (state != IDLE) | decide;

  // ===========================================================================
  // Header fields
  // ===========================================================================

  logic [4:0] found_bits;

  assign found_bits = found_width == 4'd0 ? 5'd16 : {1'b0, found_width};

  always_ff @(posedge clk_core) begin
    if (decide & prb_frame_start) begin
      packet_eaxc       <= decide_layer;
      packet_symbol     <= decide_symbol;
      packet_section_id <= found_section_id;
      packet_start_prb  <= found_start_prb;
      packet_prb_count  <= found_prb_count;
      packet_sequence   <= found_sequence;
      packet_width      <= found_bits;
      packet_prb_bytes  <= 6'd3 * 6'(found_bits) + 6'd1;
    end
  end

  // ecpriPayload counts the application and section headers (12 bytes) and
  // 3W + 1 bytes a PRB. It settles two cycles after the first PRB starts.
  always_ff @(posedge clk_core) begin
    packet_payload <= 16'd12 + 16'(packet_prb_count) * 16'(packet_prb_bytes);
  end

endmodule
