// =============================================================================
// ul_staging_miter.sv    Original against mutated uplink staging buffer
// =============================================================================

module ul_staging_miter (
  input logic        core_rst_n,
  input logic        free_clock,
  input logic        free_reset,

  // packer and transmit port
  input logic        low_bit,
  input logic        high_bit,
  input logic [31:0] word_keep,
  input logic        word_valid,
  input logic        word_last,
  input logic        word_error,
  input logic        head_pop,

  // read data of the staging macros
  input logic        read_bit,
  input logic        unknown_original,
  input logic        unknown_mutant
);

  // Clocks and resets
  logic core_clk;
  logic started;

  global_clock u_global_clock (
    .clock   (core_clk),
    .started (started)
  );

  always_comb if (!started) assume (!core_rst_n);

  logic clk_core;
  logic core_reset;

`ifdef FREE_CLOCKS
  assign clk_core   = free_clock;
  assign core_reset = free_reset;
`else
  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (1'b1),
    .quarter_rst_n  (1'b1),
    .core_clock     (clk_core),
    .half_clock     (),
    .quarter_clock  (),
    .phase          (),
    .core_reset     (core_reset),
    .half_reset     (),
    .quarter_reset  (),
    .core_gate_n    (),
    .half_gate_n    (),
    .quarter_gate_n ()
  );
`endif

  // Words
  // The mutant changes only the select copy of slice 2, which picks bits 32
  // to 47 of each half word. Every bit of a slice takes the same path under
  // the same copy, so only bit 32 of each half is driven, and the other bits
  // stay at 0 in both copies.
  logic [255:0] word_data;

  assign word_data = {95'd0, high_bit, 127'd0, low_bit, 32'd0};

  // Both copies
  logic         valid_original;
  logic         valid_mutant;
  logic [255:0] data_original;
  logic [255:0] data_mutant;
  logic [31:0]  keep_original;
  logic [31:0]  keep_mutant;
  logic         last_original;
  logic         last_mutant;
  logic         error_original;
  logic         error_mutant;
  logic         busy_original;
  logic         busy_mutant;
  logic         active_original;
  logic         active_mutant;

  ul_staging original (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_error     (word_error),
    .head_valid     (valid_original),
    .head_data      (data_original),
    .head_keep      (keep_original),
    .head_last      (last_original),
    .head_error     (error_original),
    .head_pop       (head_pop),
    .staging_busy   (busy_original),
    .staging_active (active_original)
  );

  ul_staging_mutant mutant (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_error     (word_error),
    .head_valid     (valid_mutant),
    .head_data      (data_mutant),
    .head_keep      (keep_mutant),
    .head_last      (last_mutant),
    .head_error     (error_mutant),
    .head_pop       (head_pop),
    .staging_busy   (busy_mutant),
    .staging_active (active_mutant)
  );

  // Staging macros
  // Both copies read one free value for each macro. That covers every real
  // pair of memories, because the pins below are held equal, so both
  // memories always hold the same words. Both driven bits go to bit 32 of
  // the low macro, and the high macro holds zeros alone.
  assign original.u_low.u_macro.read_value  = {31'd0, read_bit, 32'd0};
  assign mutant.u_low.u_macro.read_value    = {31'd0, read_bit, 32'd0};
  assign original.u_low.u_macro.unknown     = {31'd0, unknown_original, 32'd0};
  assign mutant.u_low.u_macro.unknown       = {31'd0, unknown_mutant, 32'd0};
  assign original.u_high.u_macro.read_value = 64'd0;
  assign mutant.u_high.u_macro.read_value   = 64'd0;
  assign original.u_high.u_macro.unknown    = 64'd0;
  assign mutant.u_high.u_macro.unknown      = 64'd0;

  always_comb begin
    assert (original.u_low.enable == mutant.u_low.enable);
    assert (original.u_low.write == mutant.u_low.write);
    assert (original.u_high.enable == mutant.u_high.enable);
    assert (original.u_high.write == mutant.u_high.write);
    if (original.u_low.enable) assert (original.u_low.address == mutant.u_low.address);
    if (original.u_high.enable) assert (original.u_high.address == mutant.u_high.address);
    if (original.u_low.enable && original.u_low.write) assert (original.u_low.write_data == mutant.u_low.write_data);
    if (original.u_high.enable && original.u_high.write) assert (original.u_high.write_data == mutant.u_high.write_data);
  end

  // Every output in every step
  always_comb begin
    assert (valid_original == valid_mutant);
    assert (data_original == data_mutant);
    assert (keep_original == keep_mutant);
    assert (last_original == last_mutant);
    assert (error_original == error_mutant);
    assert (busy_original == busy_mutant);
    assert (active_original == active_mutant);
  end

`ifdef INVARIANTS
  // Invariants that make the outputs inductive
  // Every register but select copy 2 is equal in both copies. That copy
  // differs only after the first edge of a core reset that met a spill write,
  // and the reset then lasts another edge with the spill queue empty.
  always_comb begin
    assert (original.hold_count == mutant.hold_count);
    assert (original.hold_read == mutant.hold_read);
    assert (original.hold_write == mutant.hold_write);
    assert (original.hold_read != 2'd3 && original.hold_write != 2'd3);
    assert (original.spill_count == mutant.spill_count);
    assert (original.spill_read == mutant.spill_read);
    assert (original.spill_write == mutant.spill_write);
    assert (original.write_half == mutant.write_half);
    assert (original.write_address == mutant.write_address);
    assert (original.read_address == mutant.read_address);
    assert (original.memory_count == mutant.memory_count);
    assert (original.read_half == mutant.read_half);
    assert (original.low_capture == mutant.low_capture);
    assert (original.read_push == mutant.read_push);
    assert (original.end_count == mutant.end_count);
    assert (original.end_read == mutant.end_read);
    assert (original.end_write == mutant.end_write);
    assert (original.low_entry == mutant.low_entry);
    assert (original.read_bytes == mutant.read_bytes);
    assert (original.read_last == mutant.read_last);
    assert (original.read_error == mutant.read_error);
    if (original.low_capture || original.read_push) begin
      assert (original.u_low.u_macro.rd_out == mutant.u_low.u_macro.rd_out);
      assert (original.u_high.u_macro.rd_out == mutant.u_high.u_macro.rd_out);
    end
    if (original.slice_read[2] != mutant.slice_read[2])
      assert (core_reset && original.spill_count == 4'd0 && !original.write_half);
  end

  for (genvar i = 0; i < 3; i++) begin : g_hold
    always_comb assert (original.hold[i] == mutant.hold[i]);
  end

  for (genvar i = 0; i < 8; i++) begin : g_queues
    always_comb begin
      assert (original.spill[i] == mutant.spill[i]);
      assert (original.end_address[i] == mutant.end_address[i]);
      assert (original.end_bytes[i] == mutant.end_bytes[i]);
      assert (original.end_error[i] == mutant.end_error[i]);
      assert (original.slice_half[i] == mutant.slice_half[i]);
      if (i != 2) assert (original.slice_read[i] == mutant.slice_read[i]);
    end
  end
`endif

endmodule
