// =============================================================================
// fakeram_256x64_shared.sv  Formal fakeram_256x64 read from the miter
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // The miter drives both values: read_value, one free value for the macro
  // at the same place in both copies, and unknown, the kit's X while ce_in
  // is low, free in each instance.
  logic [63:0] read_value;
  logic [63:0] unknown;

  always_ff @(posedge clk) begin
    rd_out <= ce_in ? read_value : unknown;
  end

endmodule
