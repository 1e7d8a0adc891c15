// =============================================================================
// compressor.sv          Uplink block floating point compressor
// =============================================================================

module compressor #(
  parameter int LANES    = 3,
  parameter int TAG_BITS = 6
) (
  input  logic                  clk_core,
  input  logic                  core_reset,

  // captured PRB
  input  logic                  capture_valid,
  input  logic [383:0]          capture_data,
  output logic                  capture_start,
  output logic [2:0]            engine_wait,

  // width and frame control of the starting PRB, from the packer
  input  logic [4:0]            prb_width,
  input  logic [TAG_BITS-1:0]   prb_tag,

  // RE groups to the packer
  output logic                  group_valid,
  output logic                  group_first,
  output logic                  group_last,
  output logic [32*LANES-1:0]   group_mantissas,
  output logic [3:0]            group_shift,
  output logic [4:0]            group_width,
  output logic [7:0]            group_bits,
  output logic [TAG_BITS-1:0]   group_tag,

  output logic                  compressor_busy
);

  localparam int GROUPS = 12 / LANES;
  localparam int VALUES = 2 * LANES;

  // ===========================================================================
  // Start
  // ===========================================================================

  assign capture_start = capture_valid & (engine_wait == 3'd0);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      engine_wait <= 3'd0;
    end else if (capture_start) begin
      engine_wait <= 3'(GROUPS - 1);
    end else if (engine_wait != 3'd0) begin
      engine_wait <= engine_wait - 3'd1;
    end
  end

  // ===========================================================================
  // Exponent
  // ===========================================================================

  // Folding each value with its sign turns the peak search into one OR, so
  // the leading one of that OR gives the bit count of the largest value.
  logic [14:0] folded_or;
  logic [3:0]  bit_count;

  always_comb begin
    folded_or = '0;
    for (int k = 0; k < 24; k++) begin
      folded_or = folded_or | (capture_data[16*k +: 15] ^ {15{capture_data[16*k+15]}});
    end
  end

  always_comb begin
    bit_count = 4'd0;
    for (int b = 0; b < 15; b++) begin
      if (folded_or[b]) begin
        bit_count = 4'(b + 1);
      end
    end
  end

  logic                exponent_valid;
  logic [4:0]          exponent;
  logic [4:0]          exponent_width;
  logic [TAG_BITS-1:0] exponent_tag;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= capture_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_start) begin
      exponent       <= 5'(bit_count) + 5'd1;
      exponent_width <= prb_width;
      exponent_tag   <= prb_tag;
    end
  end

  // ===========================================================================
  // Shift and rounding constants
  // ===========================================================================

  logic [3:0]  shift_next;
  logic [15:0] half_step_next;
  logic [15:0] top_bit_next;
  logic [7:0]  bits_next;

  assign shift_next     = exponent > exponent_width ? 4'(exponent - exponent_width) : 4'd0;
  assign half_step_next = shift_next == 4'd0 ? 16'd0 : 16'd1 << (shift_next - 4'd1);
  assign top_bit_next   = 16'd1 << (exponent_width - 5'd1);
  assign bits_next      = 8'(2 * LANES) * 8'(exponent_width);

  logic                active;
  logic [2:0]          group_index;
  logic [383:0]        hold;
  logic [3:0]          shift;
  logic [15:0]         round_up;
  logic [15:0]         round_down;
  logic [15:0]         top_bit;
  logic [4:0]          width;
  logic [7:0]          bits_rest;
  logic [TAG_BITS-1:0] tag;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      active      <= 1'b0;
      group_index <= 3'd0;
    end else if (exponent_valid) begin
      active      <= 1'b1;
      group_index <= 3'd0;
    end else if (active) begin
      active      <= group_index != 3'(GROUPS - 1);
      group_index <= group_index + 3'd1;
    end
  end

  // Capture data still holds this PRB: the next capture is at least one
  // cycle after the start.
  always_ff @(posedge clk_core) begin
    if (exponent_valid) begin
      hold       <= capture_data;
      shift      <= shift_next;
      round_up   <= half_step_next;
      round_down <= half_step_next - 16'(shift_next != 4'd0);
      top_bit    <= top_bit_next;
      width      <= exponent_width;
      bits_rest  <= bits_next;
      tag        <= exponent_tag;
    end else if (active) begin
      hold       <= hold >> (32 * LANES);
    end
  end

  // ===========================================================================
  // Shift and round
  // ===========================================================================

  // Ties round away from zero: positive values add half a step, negative
  // values half a step less one, before the arithmetic shift.
  function automatic logic [15:0] round_value(
    input logic [15:0] value,
    input logic [3:0]  amount,
    input logic [15:0] up,
    input logic [15:0] down,
    input logic [15:0] top
  );
    logic [16:0] sum;
    logic [16:0] scaled;
    logic        overflow;
    sum    = {value[15], value} + {1'b0, value[15] ? down : up};
    scaled = sum;
    if (amount[0]) scaled = {scaled[16], scaled[16:1]};
    if (amount[1]) scaled = {{2{scaled[16]}}, scaled[16:2]};
    if (amount[2]) scaled = {{4{scaled[16]}}, scaled[16:4]};
    if (amount[3]) scaled = {{8{scaled[16]}}, scaled[16:8]};
    overflow = ~scaled[16] & ((scaled[15:0] & top) != 16'd0);
    return overflow ? top - 16'd1 : scaled[15:0];
  endfunction

  logic [32*LANES-1:0] mantissas;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      mantissas[16*k +: 16] = round_value(hold[16*k +: 16], shift, round_up, round_down, top_bit);
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= active;
    end
  end

  always_ff @(posedge clk_core) begin
    if (active) begin
      group_first     <= group_index == 3'd0;
      group_last      <= group_index == 3'(GROUPS - 1);
      group_mantissas <= mantissas;
      group_shift     <= shift;
      group_width     <= width;
      group_bits      <= group_index == 3'd0 ? bits_rest + 8'd8 : bits_rest;
      group_tag       <= tag;
    end
  end

  assign compressor_busy = exponent_valid | active | group_valid;

endmodule
