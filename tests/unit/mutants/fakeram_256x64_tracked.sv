// =============================================================================
// fakeram_256x64_tracked.sv  Formal fakeram_256x64 that keeps one word
// =============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  // Only the word at the miter's tracked address is stored. Every other read,
  // and rd_out while ce_in is low, is left undriven and becomes a free value
  // of its own in each instance, which covers both the kit's X and a hold.
  logic [63:0] tracked_word;
  logic [63:0] other_data;
  logic [7:0]  tracked_address;

  assign tracked_address = packet_buffer_miter.tracked_line[9:2];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= (addr_in == tracked_address) ? tracked_word : other_data;
      if (we_in && addr_in == tracked_address) begin
        tracked_word <= wd_in;
      end
    end else begin
      rd_out <= other_data;
    end
  end

endmodule
