// =============================================================================
// axi_front.sv           AXI4-Lite slave front end in the half_clk domain
// =============================================================================

module axi_front (
  input  logic        clk_half,
  input  logic        half_reset,
  input  logic        half_gate_n,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0] axi_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic        axi_irq,

  // register requests to the core
  output logic        request_valid,
  output logic        request_write,
  output logic [15:2] request_address,
  output logic [31:0] request_write_data,
  output logic [3:0]  request_strobe,

  // responses from the core
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_read_data,
  input  logic        irq
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // ===========================================================================
  // Channel handshakes
  // ===========================================================================

  logic aw_ready;
  logic w_ready;
  logic ar_ready;
  logic b_valid;
  logic r_valid;

  assign axi_awready = aw_ready & half_gate_n;
  assign axi_wready  = w_ready & half_gate_n;
  assign axi_arready = ar_ready & half_gate_n;
  assign axi_bvalid  = b_valid & half_gate_n;
  assign axi_rvalid  = r_valid & half_gate_n;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic b_accept;
  logic r_accept;

  assign aw_accept = axi_awvalid & axi_awready;
  assign w_accept  = axi_wvalid & axi_wready;
  assign ar_accept = axi_arvalid & axi_arready;
  assign b_accept  = axi_bvalid & axi_bready;
  assign r_accept  = axi_rvalid & axi_rready;

  // ===========================================================================
  // Held requests
  // ===========================================================================

  logic        aw_held;
  logic        w_held;
  logic        ar_held;
  logic [15:2] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic [15:2] read_address;

  always_ff @(posedge clk_half) begin
    if (aw_accept) begin
      write_address <= axi_awaddr[15:2];
    end
    if (w_accept) begin
      write_data   <= axi_wdata;
      write_strobe <= axi_wstrb;
    end
    if (ar_accept) begin
      read_address <= axi_araddr[15:2];
    end
  end

  // ===========================================================================
  // Issue
  // ===========================================================================

  // One access at a time. A write goes first once its address is held, even
  // if its data is still to come; a read waits behind it.
  logic busy;
  logic idle;
  logic issue_write;
  logic issue_read;

  assign idle        = ~busy & ~b_valid & ~r_valid;
  assign issue_write = idle & aw_held & w_held;
  assign issue_read  = idle & ar_held & ~aw_held;

  logic aw_held_next;
  logic w_held_next;
  logic ar_held_next;

  assign aw_held_next = aw_accept | (aw_held & ~issue_write);
  assign w_held_next  = w_accept | (w_held & ~issue_write);
  assign ar_held_next = ar_accept | (ar_held & ~issue_read);

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      aw_held  <= 1'b0;
      w_held   <= 1'b0;
      ar_held  <= 1'b0;
      aw_ready <= 1'b0;
      w_ready  <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_held  <= aw_held_next;
      w_held   <= w_held_next;
      ar_held  <= ar_held_next;
      aw_ready <= ~aw_held_next;
      w_ready  <= ~w_held_next;
      ar_ready <= ~ar_held_next;
    end
  end

  // The request is valid for exactly one half_clk cycle, so the core, which
  // captures it on even phases only, takes it once.
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= issue_write | issue_read;
    end
  end

  always_ff @(posedge clk_half) begin
    if (issue_write) begin
      request_write      <= 1'b1;
      request_address    <= write_address;
      request_write_data <= write_data;
      request_strobe     <= write_strobe;
    end else if (issue_read) begin
      request_write      <= 1'b0;
      request_address    <= read_address;
    end
  end

  // ===========================================================================
  // Responses
  // ===========================================================================

  logic response_take;

  assign response_take = busy & response_valid;

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      busy    <= 1'b0;
      b_valid <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (issue_write | issue_read) begin
        busy <= 1'b1;
      end else if (response_take) begin
        busy <= 1'b0;
      end

      if (response_take & request_write) begin
        b_valid <= 1'b1;
      end else if (b_accept) begin
        b_valid <= 1'b0;
      end

      if (response_take & ~request_write) begin
        r_valid <= 1'b1;
      end else if (r_accept) begin
        r_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      axi_bresp <= RESPONSE_OKAY;
      axi_rresp <= RESPONSE_OKAY;
    end else if (response_take) begin
      axi_bresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      axi_rresp <= response_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge clk_half) begin
    if (response_take) begin
      axi_rdata <= response_read_data;
    end
  end

  // ===========================================================================
  // Interrupt
  // ===========================================================================

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      axi_irq <= 1'b0;
    end else begin
      axi_irq <= irq;
    end
  end

endmodule
