// =============================================================================
// ant_ul_port.sv         Beamformer uplink port and core capture
// =============================================================================

module ant_ul_port #(
  parameter int LANES = 3
) (
  input  logic         clk_quarter,
  input  logic         clk_core,
  input  logic         quarter_reset,
  input  logic         quarter_gate_n,
  input  logic         core_reset,
  input  logic [1:0]   phase,

  // beamformer uplink, quarter_clk
  input  logic [383:0] ant_ul_data,
  input  logic [4:0]   ant_ul_layer,
  input  logic [23:0]  ant_ul_symbol,
  input  logic [8:0]   ant_ul_prb,
  input  logic         ant_ul_last,
  input  logic         ant_ul_valid,
  output logic         ant_ul_ready,

  // admission
  input  logic         ul_enable,
  input  logic         staging_busy,
  input  logic [2:0]   engine_wait,
  input  logic         cut_done,
  output logic         cut_pending,

  // captured PRB, core_clk
  output logic         capture_valid,
  output logic [383:0] capture_data,
  output logic [4:0]   capture_layer,
  output logic [23:0]  capture_symbol,
  output logic [8:0]   capture_prb,
  output logic         capture_last,
  input  logic         capture_start
);

  localparam int GROUPS = 12 / LANES;

  // ===========================================================================
  // Quarter domain port registers
  // ===========================================================================

  logic         port_ready;
  logic         port_new;
  logic [383:0] port_data;
  logic [4:0]   port_layer;
  logic [23:0]  port_symbol;
  logic [8:0]   port_prb;
  logic         port_last;
  logic         port_accept;
  logic         launch_ready;

  assign ant_ul_ready = port_ready & quarter_gate_n;
  assign port_accept  = ant_ul_valid & ant_ul_ready;

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      port_ready <= 1'b0;
      port_new   <= 1'b0;
    end else begin
      port_ready <= launch_ready;
      port_new   <= port_accept;
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (port_accept) begin
      port_data   <= ant_ul_data;
      port_layer  <= ant_ul_layer;
      port_symbol <= ant_ul_symbol;
      port_prb    <= ant_ul_prb;
      port_last   <= ant_ul_last;
    end
  end

  // ===========================================================================
  // Core capture
  // ===========================================================================

  logic capture_enable;
  logic capture_load;

  assign capture_enable = phase == 2'd0;
  assign capture_load   = capture_enable & port_new;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end else if (capture_load) begin
      capture_valid <= 1'b1;
    end else if (capture_start) begin
      capture_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_load) begin
      capture_data   <= port_data;
      capture_layer  <= port_layer;
      capture_symbol <= port_symbol;
      capture_prb    <= port_prb;
      capture_last   <= port_last;
    end
  end

  // The compressor copies the data one cycle after it starts a PRB, so a
  // capture must find the previous PRB started at least one cycle earlier.
  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(capture_load & capture_valid));
    end
  end

  // ===========================================================================
  // Quarter reset cut
  // ===========================================================================

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      cut_pending <= 1'b0;
    end else if (quarter_reset) begin
      cut_pending <= 1'b1;
    end else if (cut_done) begin
      cut_pending <= 1'b0;
    end
  end

  // ===========================================================================
  // Ready launch
  // ===========================================================================

  // The decision made in the phase 2 cycle admits a PRB at the quarter edge
  // after next, captured 7 core edges from now. By then the PRB now waiting
  // (if any) and the one the current ready may admit must both have started.
  // Relative to this cycle, the waiting PRB starts at 1 + engine_wait and the
  // next start is GROUPS later, so the admitted one is in time unless both
  // exist and engine_wait + GROUPS exceeds 5. This only throttles at two lanes.
  logic launch_enable;
  logic engine_in_time;
  logic admit;

  assign launch_enable  = phase == 2'd2;
  assign engine_in_time = ~launch_ready | ~capture_valid | (4'(engine_wait) + 4'(GROUPS) <= 4'd5);
  assign admit          = ul_enable & ~staging_busy & ~cut_pending & ~quarter_reset & engine_in_time;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      launch_ready <= 1'b0;
    end else if (launch_enable) begin
      launch_ready <= admit;
    end
  end

endmodule
