// =============================================================================
// funnel_crossbar.sv     Three-stage mantissa crossbar of the unpack funnel
// =============================================================================

module funnel_crossbar #(
  parameter int LANES    = 3,
  parameter int TAG_BITS = 1
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                enable,

  // current RE group in the line window
  input  logic                issue,
  input  logic [255:0]        window_low,
  input  logic [255:0]        window_high,
  input  logic [8:0]          mantissa_offset,
  input  logic [4:0]          param_byte,
  input  logic                param_load,
  input  logic [3:0]          width,
  input  logic [TAG_BITS-1:0] tag_in,

  // sign-extended mantissas, value v in bits 16v+15:16v
  output logic                out_valid,
  output logic [32*LANES-1:0] out_mantissa,
  output logic [3:0]          out_shift,
  output logic [TAG_BITS-1:0] out_tag
);

  localparam int VALUES = 2 * LANES;
  localparam int CHUNK  = 16 * VALUES;
  localparam int COARSE = CHUNK + 31;
  localparam int SPAN   = $clog2(COARSE);

  // ===========================================================================
  // Coarse stage, 32-bit steps
  // ===========================================================================

  logic [511:0]        window_stream;
  // verilator lint_off UNUSEDSIGNAL
  logic [511:0]        coarse_shifted;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]          param_nibble;

  logic                coarse_valid;
  logic [COARSE-1:0]   coarse_data;
  logic [4:0]          coarse_base;
  logic [3:0]          coarse_width;
  logic [3:0]          coarse_param;
  logic [TAG_BITS-1:0] coarse_tag;

  assign window_stream  = {window_low, window_high};
  assign coarse_shifted = window_stream << {mantissa_offset[8:5], 5'b00000};

  // udCompParam bits 3:0, from the byte the PRB starts on
  assign param_nibble = window_low[{~param_byte, 3'b000} +: 4];

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
    end else if (enable) begin
      coarse_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      coarse_data  <= coarse_shifted[511 -: COARSE];
      coarse_base  <= ~mantissa_offset[4:0];
      coarse_width <= width;
      coarse_tag   <= tag_in;
      if (issue && param_load) begin
        coarse_param <= param_nibble;
      end
    end
  end

  // ===========================================================================
  // Fine stage
  // ===========================================================================

  logic                fine_valid;
  logic [CHUNK-1:0]    fine_data;
  logic [15:0]         fine_width_select;
  logic [3:0]          fine_param;
  logic [TAG_BITS-1:0] fine_tag;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_valid <= 1'b0;
    end else if (enable) begin
      fine_valid <= coarse_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      fine_data  <= coarse_data[{(SPAN - 5)'(0), coarse_base} +: CHUNK];
      for (int code = 0; code < 16; code++) begin
        fine_width_select[code] <= coarse_width == 4'(code);
      end
      fine_param <= coarse_param;
      fine_tag   <= coarse_tag;
    end
  end

  // ===========================================================================
  // Field split
  // ===========================================================================

  // The width arrives decoded, so each select bit drives one term of each field

  logic [15:0] mantissa [VALUES];

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    logic [15:0] candidate [16];

    for (genvar code = 0; code < 16; code++) begin : g_width
      localparam int W = (code == 0) ? 16 : code;

      logic signed [W-1:0] field;

      assign field           = fine_data[CHUNK - 1 - v * W -: W];
      assign candidate[code] = 16'(field);
    end

    always_comb begin
      mantissa[v] = '0;
      for (int code = 0; code < 16; code++) begin
        mantissa[v] = mantissa[v] | (candidate[code] & {16{fine_width_select[code]}});
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (enable) begin
      out_valid <= fine_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      for (int v = 0; v < VALUES; v++) begin
        out_mantissa[16 * v +: 16] <= mantissa[v];
      end
      out_shift <= fine_param;
      out_tag   <= fine_tag;
    end
  end

endmodule
