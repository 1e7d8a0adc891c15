// =============================================================================
// packet_buffer_miter.sv Original against mutated downlink line buffer
// =============================================================================

module packet_buffer_miter (
  input logic         clk,
  input logic         reset,
  input logic         write_valid,
  input logic [9:0]   write_line,
  input logic [255:0] write_data,
  input logic         read_request,
  input logic [9:0]   read_line,
  input logic [9:0]   tracked_line
);

  // Both copies
  logic         grant_original;
  logic         grant_mutant;
  logic         valid_original;
  logic         valid_mutant;
  logic [255:0] data_original;
  logic [255:0] data_mutant;

  packet_buffer original (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .write_data   (write_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_grant   (grant_original),
    .read_valid   (valid_original),
    .read_data    (data_original)
  );

  packet_buffer_mutant mutant (
    .clk          (clk),
    .reset        (reset),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .write_data   (write_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_grant   (grant_mutant),
    .read_valid   (valid_mutant),
    .read_data    (data_mutant)
  );

  // Tracked line
  // Each bank keeps the word at the tracked address, which is free but fixed
  // for the whole trace, so the proof covers every address.
  logic       started;
  logic [9:0] tracked_previous;
  logic [7:0] tracked_address;
  always_ff @(posedge clk) begin
    started          <= 1'b1;
    tracked_previous <= tracked_line;
  end
  always_comb if (started) assume (tracked_line == tracked_previous);
  assign tracked_address = tracked_line[9:2];

  // Line of each read in flight
  logic [9:0] line_issue, line_wait, line_valid;
  always_ff @(posedge clk) begin
    if (grant_original) line_issue <= read_line;
    line_wait  <= line_issue;
    line_valid <= line_wait;
  end

  // Tracked words written since the last reset edge
  // A write at an edge where reset is 1 does not count, because the original
  // drops it and the mutant performs it.
  logic [3:0] written;
  always_ff @(posedge clk) begin
    if (reset) written <= '0;
    else if (write_valid && write_line[9:2] == tracked_address) written[write_line[1:0]] <= 1'b1;
  end

  // Input rule of fhc
  // After a reset the funnel reads only lines that the parser has written
  // since, so a granted read of the tracked line finds it written.
`ifndef FREE_INPUTS
  always_comb if (grant_original && !reset && read_line[9:2] == tracked_address) assume (written[read_line[1:0]]);
`endif

  // Ports, data for every read of the tracked line
  always_comb begin
    assert (grant_original == grant_mutant);
    assert (valid_original == valid_mutant);
    if (!valid_original || line_valid[9:2] == tracked_address) assert (data_original == data_mutant);
  end

`ifdef INVARIANTS
  // Invariants that make the outputs inductive
  function automatic logic at_most_one(logic [3:0] bits);
    return (bits & (bits - 4'd1)) == 4'd0;
  endfunction

  for (genvar g = 0; g < 4; g++) begin : g_group
    always_comb begin
      assert (original.channel_write[g] == mutant.channel_write[g]);
      assert (original.channel_address[g] == mutant.channel_address[g]);
      assert (original.channel_write_data[g] == mutant.channel_write_data[g]);
      assert (original.channel_read_issue[g] == mutant.channel_read_issue[g]);
      assert (original.channel_read_wait[g] == mutant.channel_read_wait[g]);
      assert (original.channel_read_valid[g] == mutant.channel_read_valid[g]);
      if (g != 0) assert (original.channel_enable[g] == mutant.channel_enable[g]);
      if (original.channel_read_issue[g]) begin
        assert (original.channel_enable[g] && mutant.channel_enable[g] && !original.channel_write[g]);
        assert (line_issue == {original.channel_address[g], 2'(g)});
        if (line_issue[9:2] == tracked_address) assert (written[g]);
      end
      if (original.channel_read_wait[g]) assert (line_wait[1:0] == 2'(g));
      if (original.channel_read_valid[g]) assert (line_valid[1:0] == 2'(g));
      if (original.channel_read_valid[g] && line_valid[9:2] == tracked_address)
        assert (original.channel_read_data[g] == mutant.channel_read_data[g]);
    end
  end

  always_comb begin
    assert (at_most_one({original.channel_read_issue[3], original.channel_read_issue[2], original.channel_read_issue[1], original.channel_read_issue[0]}));
    assert (at_most_one({original.channel_read_wait[3], original.channel_read_wait[2], original.channel_read_wait[1], original.channel_read_wait[0]}));
    assert (at_most_one({original.channel_read_valid[3], original.channel_read_valid[2], original.channel_read_valid[1], original.channel_read_valid[0]}));
    if (original.channel_enable[0] != mutant.channel_enable[0])
      assert (mutant.channel_enable[0] && !written[0]);
  end

  for (genvar b = 0; b < 16; b++) begin : g_bank
    always_comb begin
      if (b >= 4 || (written[0] && !(original.channel_enable[0] && original.channel_write[0] && original.channel_address[0] == tracked_address)))
        assert (original.g_bank[b].u_bank.u_macro.tracked_word == mutant.g_bank[b].u_bank.u_macro.tracked_word);
      if (original.channel_read_wait[b / 4] && line_wait[9:2] == tracked_address)
        assert (original.g_bank[b].u_bank.u_macro.rd_out == mutant.g_bank[b].u_bank.u_macro.rd_out);
    end
  end
`endif

endmodule
