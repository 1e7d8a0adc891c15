// =============================================================================
// fh_rx_port.sv          MAC receive port and core-side skid buffer
// =============================================================================

module fh_rx_port (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_reset,
  input  logic         half_gate_n,
  input  logic         core_reset,
  input  logic [1:0]   phase,

  // MAC receive, half_clk
  input  logic [255:0] fh_rx_data,
  input  logic [31:0]  fh_rx_keep,
  input  logic         fh_rx_last,
  input  logic         fh_rx_error,
  input  logic         fh_rx_valid,
  output logic         fh_rx_ready,

  // beat stream to the parser, core_clk
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [255:0] rx_data,
  output logic [31:0]  rx_keep,
  output logic         rx_last,
  output logic         rx_error,
  output logic         rx_cut,
  output logic         rx_head_cut
);

  localparam int DEPTH = 4;

  // ===========================================================================
  // Half domain port registers
  // ===========================================================================

  logic         port_ready;
  logic         port_valid;
  logic [255:0] port_data;
  logic [31:0]  port_keep;
  logic         port_last;
  logic         port_error;
  logic         launch_ready;
  logic         port_accept;

  assign fh_rx_ready = port_ready & half_gate_n;
  assign port_accept = fh_rx_valid & fh_rx_ready;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      port_ready <= 1'b0;
      port_valid <= 1'b0;
    end else begin
      port_ready <= launch_ready;
      port_valid <= port_accept;
    end
  end

  always_ff @(posedge clk_half) begin
    if (port_accept) begin
      port_data  <= fh_rx_data;
      port_keep  <= fh_rx_keep;
      port_last  <= fh_rx_last;
      port_error <= fh_rx_error;
    end
  end

  // ===========================================================================
  // Core capture registers
  // ===========================================================================

  logic         capture_enable;
  logic         capture_valid;
  logic [255:0] capture_data;
  logic [31:0]  capture_keep;
  logic         capture_last;
  logic         capture_error;

  assign capture_enable = ~phase[0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= capture_enable & port_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture_enable & port_valid) begin
      capture_data  <= port_data;
      capture_keep  <= port_keep;
      capture_last  <= port_last;
      capture_error <= port_error;
    end
  end

  // ===========================================================================
  // Cut marker
  // ===========================================================================

  // A half reset that hits an open frame queues one marker behind the frame's
  // last captured beat. The port stays not ready until the marker is queued,
  // so no beat of the next frame can overtake it.
  logic frame_open;
  logic cut_pending;
  logic cut_push;
  logic beat_push;
  logic fifo_full;

  assign beat_push = capture_valid;
  assign cut_push  = cut_pending & ~capture_valid & ~fifo_full;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      frame_open  <= 1'b0;
      cut_pending <= 1'b0;
    end else begin
      if (beat_push) begin
        frame_open <= ~capture_last;
      end else if (cut_push) begin
        frame_open <= 1'b0;
      end

      if (cut_push) begin
        cut_pending <= 1'b0;
      end else if (half_reset & frame_open) begin
        cut_pending <= 1'b1;
      end
    end
  end

  // ===========================================================================
  // Skid FIFO
  // ===========================================================================

  logic [255:0] fifo_data  [DEPTH];
  logic [31:0]  fifo_keep  [DEPTH];
  logic         fifo_last  [DEPTH];
  logic         fifo_error [DEPTH];
  logic         fifo_cut   [DEPTH];
  logic [1:0]   write_pointer;
  logic [1:0]   read_pointer;
  logic [2:0]   fifo_count;
  logic         fifo_push;
  logic         fifo_pop;

  assign fifo_push = beat_push | cut_push;
  assign fifo_pop  = rx_valid & rx_ready;
  assign fifo_full = fifo_count == 3'(DEPTH);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      fifo_count    <= '0;
    end else begin
      if (fifo_push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (fifo_pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 3'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count <= fifo_count - 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (fifo_push) begin
      fifo_data[write_pointer]  <= capture_data;
      fifo_keep[write_pointer]  <= capture_keep;
      fifo_last[write_pointer]  <= capture_last;
      fifo_error[write_pointer] <= capture_error;
      fifo_cut[write_pointer]   <= cut_push;
    end
  end

  assign rx_valid = fifo_count != 3'd0;
  assign rx_data  = fifo_data[read_pointer];
  assign rx_keep  = fifo_keep[read_pointer];
  assign rx_last  = fifo_last[read_pointer];
  assign rx_error = fifo_error[read_pointer];
  assign rx_cut   = fifo_cut[read_pointer];

  // ===========================================================================
  // Cut lookahead
  // ===========================================================================

  // The frame at the head is cut when a cut, queued or pending, comes before
  // any last beat. A cut entry's last flag is stale, so it is masked.
  logic [DEPTH-1:0] ahead_valid;
  logic [DEPTH-1:0] ahead_last;
  logic [DEPTH-1:0] ahead_cut;
  logic             head_cut_queued;
  logic             head_last_seen;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      ahead_valid[i] = 3'(i) < fifo_count;
      ahead_last[i]  = ahead_valid[i] & fifo_last[2'(read_pointer + 2'(i))] & ~fifo_cut[2'(read_pointer + 2'(i))];
      ahead_cut[i]   = ahead_valid[i] & fifo_cut[2'(read_pointer + 2'(i))];
    end

    head_cut_queued = 1'b0;
    head_last_seen  = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      head_cut_queued = head_cut_queued | (ahead_cut[i] & ~head_last_seen);
      head_last_seen  = head_last_seen | ahead_last[i];
    end
  end

  assign rx_head_cut = head_cut_queued
                     | (cut_pending & ~head_last_seen & ~(capture_valid & capture_last));

  // ===========================================================================
  // Ready launch
  // ===========================================================================

  // Three beats can still arrive after the decision made in an even phase
  // cycle: the one in the port register, the one the current ready admits and
  // the one this launch admits.
  logic space_available;

  assign space_available = (fifo_count <= 3'(DEPTH - 3)) & ~cut_pending & ~(half_reset & frame_open);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      launch_ready <= 1'b0;
    end else if (~phase[0]) begin
      launch_ready <= space_available;
    end
  end

endmodule
