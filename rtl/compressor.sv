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

  // width of the PRB in the cycle after its start, and its frame control
  // one cycle later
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

  logic       exponent_valid;
  logic [4:0] exponent;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      exponent_valid <= 1'b0;
    end else begin
      exponent_valid <= capture_start;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_start) begin
      exponent <= 5'(bit_count) + 5'd1;
    end
  end

  // ===========================================================================
  // Shift and rounding constants
  // ===========================================================================

  // The width arrives from the layout lookup in this cycle. half_bit_next
  // marks the bit worth half a step after the shift and sticky_next the bits
  // below it. Both are zero when nothing is shifted out. magnitude_next marks
  // the bits below the sign bit of the peak.
  logic [3:0]  shift_next;
  logic [15:0] half_bit_next;
  logic [15:0] sticky_next;
  logic [15:0] magnitude_next;
  logic [7:0]  bits_next;

  assign shift_next = exponent > prb_width ? 4'(exponent - prb_width) : 4'd0;
  assign bits_next  = 8'(2 * LANES) * 8'(prb_width);

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      half_bit_next[i]  = {1'b0, shift_next} == 5'(i + 1);
      sticky_next[i]    = {1'b0, shift_next} > 5'(i + 1);
      magnitude_next[i] = 5'(i + 1) < exponent;
    end
  end

  logic                active;
  logic [2:0]          group_index;
  logic [383:0]        hold;
  logic [3:0]          shift;
  logic [15:0]         half_bit;
  logic [15:0]         sticky;
  logic [15:0]         magnitude;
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

  // Capture data still holds this PRB, because the next capture comes at
  // least one cycle after the start. The frame control's decision is
  // registered in this cycle and taken in the first RE group.
  always_ff @(posedge clk_core) begin
    if (exponent_valid) begin
      hold      <= capture_data;
      shift     <= shift_next;
      half_bit  <= half_bit_next;
      sticky    <= sticky_next;
      magnitude <= magnitude_next;
      width     <= prb_width;
      bits_rest <= bits_next;
    end else if (active) begin
      hold      <= hold >> (32 * LANES);
    end
  end

  // ===========================================================================
  // Shift and round
  // ===========================================================================

  // The arithmetic shift rounds down. One is added when the bits shifted out
  // are above half a step, or exactly half for a positive value, so ties go
  // away from zero. Only the largest mantissa can overflow W bits when one is
  // added, and it is kept instead. A positive value shifts to it when all its
  // bits from the shift up to the peak's sign bit are ones. That test reads
  // the value before the shift, so it runs beside the shifter and not in
  // series with the increment.
  function automatic logic [15:0] round_value(
    input logic [15:0] value,
    input logic [3:0]  amount,
    input logic [15:0] half,
    input logic [15:0] below,
    input logic [15:0] peak
  );
    logic [15:0] scaled;
    logic        round_up;
    logic        at_top;
    scaled = value;
    if (amount[0]) begin
      scaled = {scaled[15], scaled[15:1]};
    end
    if (amount[1]) begin
      scaled = {{2{scaled[15]}}, scaled[15:2]};
    end
    if (amount[2]) begin
      scaled = {{4{scaled[15]}}, scaled[15:4]};
    end
    if (amount[3]) begin
      scaled = {{8{scaled[15]}}, scaled[15:8]};
    end
    round_up = ((value & half) != 16'd0) & (((value & below) != 16'd0) | ~value[15]);
    at_top   = ~value[15] & ((value | ~peak | half | below) == 16'hFFFF);
    return round_up & ~at_top ? scaled + 16'd1 : scaled;
  endfunction

  logic [32*LANES-1:0] mantissas;

  always_comb begin
    for (int k = 0; k < VALUES; k++) begin
      mantissas[16*k +: 16] = round_value(hold[16*k +: 16], shift, half_bit, sticky, magnitude);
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
      group_tag       <= group_index == 3'd0 ? prb_tag : tag;
    end
  end

  always_ff @(posedge clk_core) begin
    if (active & (group_index == 3'd0)) begin
      tag <= prb_tag;
    end
  end

  assign compressor_busy = exponent_valid | active | group_valid;

endmodule
