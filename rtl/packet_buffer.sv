// =============================================================================
// packet_buffer.sv       Downlink line buffer of 16 banks in 4 groups
// =============================================================================

module packet_buffer (
  input  logic         clk,
  input  logic         reset,

  // write bus from the parser
  input  logic         write_valid,
  input  logic [9:0]   write_line,
  input  logic [255:0] write_data,

  // read port of the funnel
  input  logic         read_request,
  input  logic [9:0]   read_line,
  output logic         read_grant,
  output logic         read_valid,
  output logic [255:0] read_data
);

  // ===========================================================================
  // Group selection
  // ===========================================================================

  logic [3:0] write_hit;
  logic [3:0] read_hit;

  assign read_grant = read_request & ~(write_valid & (write_line[1:0] == read_line[1:0]));

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      write_hit[g] = write_valid & (write_line[1:0] == 2'(g));
      read_hit[g]  = read_grant & (read_line[1:0] == 2'(g));
    end
  end

  // ===========================================================================
  // Channel registers
  // ===========================================================================

  logic         channel_enable     [4];
  logic         channel_write      [4];
  logic [7:0]   channel_address    [4];
  logic [255:0] channel_write_data [4];
  logic         channel_read_issue [4];
  logic         channel_read_wait  [4];
  logic         channel_read_valid [4];
  logic [255:0] channel_read_data  [4];
  logic [255:0] bank_read_data     [4];

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_ff @(posedge clk) begin
      if (reset) begin
        channel_enable[g]     <= 1'b0;
        channel_read_issue[g] <= 1'b0;
        channel_read_wait[g]  <= 1'b0;
        channel_read_valid[g] <= 1'b0;
      end else begin
        channel_enable[g]     <= write_hit[g] | read_hit[g];
        channel_read_issue[g] <= read_hit[g];
        channel_read_wait[g]  <= channel_read_issue[g];
        channel_read_valid[g] <= channel_read_wait[g];
      end
    end

    always_ff @(posedge clk) begin
      if (write_hit[g] | read_hit[g]) begin
        channel_write[g]   <= write_hit[g];
        channel_address[g] <= write_hit[g] ? write_line[9:2] : read_line[9:2];
      end
      if (write_hit[g]) begin
        channel_write_data[g] <= write_data;
      end
      if (channel_read_wait[g]) begin
        channel_read_data[g] <= bank_read_data[g];
      end
    end
  end

  // ===========================================================================
  // Banks
  // ===========================================================================

  for (genvar b = 0; b < 16; b++) begin : g_bank
    sram_256x64 u_bank (
      .clk        (clk),
      .enable     (channel_enable[b / 4]),
      .write      (channel_write[b / 4]),
      .address    (channel_address[b / 4]),
      .write_data (channel_write_data[b / 4][64 * (b % 4) +: 64]),
      .read_data  (bank_read_data[b / 4][64 * (b % 4) +: 64])
    );
  end

  // ===========================================================================
  // AND-OR read bus
  // ===========================================================================

  always_comb begin
    read_valid = 1'b0;
    read_data  = '0;
    for (int g = 0; g < 4; g++) begin
      read_valid = read_valid | channel_read_valid[g];
      read_data  = read_data | (channel_read_data[g] & {256{channel_read_valid[g]}});
    end
  end

endmodule
