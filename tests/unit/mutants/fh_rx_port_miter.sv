// =============================================================================
// fh_rx_port_miter.sv    Original against mutated MAC receive port
// =============================================================================

module fh_rx_port_miter;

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

  // MAC and parser
  // Every data and keep bit takes the same path under the same control, so
  // only bit 0 is driven. A difference in any bit would show in bit 0 for the
  // same sequence, and the other bits stay at 0 in both copies.
  (* anyseq *) reg data_bit;
  (* anyseq *) reg keep_bit;
  (* anyseq *) reg fh_rx_last;
  (* anyseq *) reg fh_rx_error;
  (* anyseq *) reg fh_rx_valid;
  (* anyseq *) reg rx_ready;

  wire [255:0] fh_rx_data = {255'd0, data_bit};
  wire [31:0]  fh_rx_keep = {31'd0, keep_bit};

  // Both copies
  wire         ready_original;
  wire         ready_mutant;
  wire         valid_original;
  wire         valid_mutant;
  wire [255:0] data_original;
  wire [255:0] data_mutant;
  wire [31:0]  keep_original;
  wire [31:0]  keep_mutant;
  wire         last_original;
  wire         last_mutant;
  wire         error_original;
  wire         error_mutant;
  wire         cut_original;
  wire         cut_mutant;
  wire         head_cut_original;
  wire         head_cut_mutant;

  fh_rx_port original (
    .clk_half    (clk_half),
    .clk_core    (clk_core),
    .half_reset  (half_reset),
    .half_gate_n (half_gate_n),
    .core_reset  (core_reset),
    .phase       (phase),
    .fh_rx_data  (fh_rx_data),
    .fh_rx_keep  (fh_rx_keep),
    .fh_rx_last  (fh_rx_last),
    .fh_rx_error (fh_rx_error),
    .fh_rx_valid (fh_rx_valid),
    .fh_rx_ready (ready_original),
    .rx_valid    (valid_original),
    .rx_ready    (rx_ready),
    .rx_data     (data_original),
    .rx_keep     (keep_original),
    .rx_last     (last_original),
    .rx_error    (error_original),
    .rx_cut      (cut_original),
    .rx_head_cut (head_cut_original)
  );

  fh_rx_port_mutant mutant (
    .clk_half    (clk_half),
    .clk_core    (clk_core),
    .half_reset  (half_reset),
    .half_gate_n (half_gate_n),
    .core_reset  (core_reset),
    .phase       (phase),
    .fh_rx_data  (fh_rx_data),
    .fh_rx_keep  (fh_rx_keep),
    .fh_rx_last  (fh_rx_last),
    .fh_rx_error (fh_rx_error),
    .fh_rx_valid (fh_rx_valid),
    .fh_rx_ready (ready_mutant),
    .rx_valid    (valid_mutant),
    .rx_ready    (rx_ready),
    .rx_data     (data_mutant),
    .rx_keep     (keep_mutant),
    .rx_last     (last_mutant),
    .rx_error    (error_mutant),
    .rx_cut      (cut_mutant),
    .rx_head_cut (head_cut_mutant)
  );

  // Every output in every step
  always @* begin
    assert (ready_original == ready_mutant);
    assert (valid_original == valid_mutant);
    assert (data_original == data_mutant);
    assert (keep_original == keep_mutant);
    assert (last_original == last_mutant);
    assert (error_original == error_mutant);
    assert (cut_original == cut_mutant);
    assert (head_cut_original == head_cut_mutant);
  end

endmodule
