// =============================================================================
// fh_tx_port_miter.sv    Original against mutated MAC transmit port
// =============================================================================

module fh_tx_port_miter;

  // Clocks and resets
  reg core_clk = 1'b0;

  always @($global_clock) core_clk <= !core_clk;

  (* anyseq *) reg core_rst_n;
  (* anyseq *) reg half_rst_n;

  reg started = 1'b0;

  always @($global_clock) started <= 1'b1;
  always @* if (!started) assume (!core_rst_n);

`ifdef FREE_CLOCKS
  (* anyseq *) reg       clk_core;
  (* anyseq *) reg       clk_half;
  (* anyseq *) reg       core_reset;
  (* anyseq *) reg       half_reset;
  (* anyseq *) reg       half_gate_n;
  (* anyseq *) reg [1:0] phase;
`else
  wire       clk_core;
  wire       clk_half;
  wire       core_reset;
  wire       half_reset;
  wire       half_gate_n;
  wire [1:0] phase;

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .scan_clk       (1'b0),
    .scan_mode      (1'b0),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .quarter_rst_n  (1'b1),
    .core_clock     (clk_core),
    .half_clock     (clk_half),
    .quarter_clock  (),
    .phase          (phase),
    .core_reset     (core_reset),
    .half_reset     (half_reset),
    .quarter_reset  (),
    .core_gate_n    (),
    .half_gate_n    (half_gate_n),
    .quarter_gate_n ()
  );
`endif

  // Staged words and MAC
  (* anyseq *) reg         head_valid;
  (* anyseq *) reg [255:0] head_data;
  (* anyseq *) reg [31:0]  head_keep;
  (* anyseq *) reg         head_last;
  (* anyseq *) reg         head_error;
  (* anyseq *) reg         fh_tx_ready;

  // Both copies
  wire [255:0] data_original;
  wire [255:0] data_mutant;
  wire [31:0]  keep_original;
  wire [31:0]  keep_mutant;
  wire         last_original;
  wire         last_mutant;
  wire         error_original;
  wire         error_mutant;
  wire         valid_original;
  wire         valid_mutant;
  wire         pop_original;
  wire         pop_mutant;
  wire         done_original;
  wire         done_mutant;
  wire         cut_original;
  wire         cut_mutant;
  wire         busy_original;
  wire         busy_mutant;

  fh_tx_port original (
    .clk_half       (clk_half),
    .clk_core       (clk_core),
    .half_reset     (half_reset),
    .half_gate_n    (half_gate_n),
    .core_reset     (core_reset),
    .phase          (phase),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_keep      (head_keep),
    .head_last      (head_last),
    .head_error     (head_error),
    .head_pop       (pop_original),
    .fh_tx_data     (data_original),
    .fh_tx_keep     (keep_original),
    .fh_tx_last     (last_original),
    .fh_tx_error    (error_original),
    .fh_tx_valid    (valid_original),
    .fh_tx_ready    (fh_tx_ready),
    .tx_packet_done (done_original),
    .tx_cut         (cut_original),
    .tx_busy        (busy_original)
  );

  fh_tx_port_mutant mutant (
    .clk_half       (clk_half),
    .clk_core       (clk_core),
    .half_reset     (half_reset),
    .half_gate_n    (half_gate_n),
    .core_reset     (core_reset),
    .phase          (phase),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_keep      (head_keep),
    .head_last      (head_last),
    .head_error     (head_error),
    .head_pop       (pop_mutant),
    .fh_tx_data     (data_mutant),
    .fh_tx_keep     (keep_mutant),
    .fh_tx_last     (last_mutant),
    .fh_tx_error    (error_mutant),
    .fh_tx_valid    (valid_mutant),
    .fh_tx_ready    (fh_tx_ready),
    .tx_packet_done (done_mutant),
    .tx_cut         (cut_mutant),
    .tx_busy        (busy_mutant)
  );

  // Every output in every step
  always @* begin
    assert (data_original == data_mutant);
    assert (keep_original == keep_mutant);
    assert (last_original == last_mutant);
    assert (error_original == error_mutant);
    assert (valid_original == valid_mutant);
    assert (pop_original == pop_mutant);
    assert (done_original == done_mutant);
    assert (cut_original == cut_mutant);
    assert (busy_original == busy_mutant);
  end

endmodule
