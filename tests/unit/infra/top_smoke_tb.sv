// =============================================================================
// top_smoke_tb.sv        Integration smoke test of the top through its ports
// =============================================================================

`timescale 1ps/1ps

module top_smoke_tb;

  localparam int CORE_PERIOD = 888;

  logic         core_clk = 1'b0;
  logic         scan_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         half_rst_n = 1'b0;
  logic         quarter_rst_n = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [255:0] fh_rx_data = '0;
  logic [31:0]  fh_rx_keep = '0;
  logic         fh_rx_last = 1'b0;
  logic         fh_rx_error = 1'b0;
  logic         fh_rx_valid = 1'b0;
  logic         fh_rx_ready;
  logic [255:0] fh_tx_data;
  logic [31:0]  fh_tx_keep;
  logic         fh_tx_last;
  logic         fh_tx_error;
  logic         fh_tx_valid;
  logic         fh_tx_ready = 1'b1;
  logic         fh_clk;
  logic [383:0] ant_dl_data;
  logic [4:0]   ant_dl_layer;
  logic [23:0]  ant_dl_symbol;
  logic [8:0]   ant_dl_prb;
  logic [14:0]  ant_dl_beam;
  logic         ant_dl_last;
  logic         ant_dl_valid;
  logic         ant_dl_ready = 1'b1;
  logic [383:0] ant_ul_data = '0;
  logic [4:0]   ant_ul_layer = '0;
  logic [23:0]  ant_ul_symbol = '0;
  logic [8:0]   ant_ul_prb = '0;
  logic         ant_ul_last = 1'b0;
  logic         ant_ul_valid = 1'b0;
  logic         ant_ul_ready;
  logic         ant_clk;
  logic         axi_aclk;
  logic [15:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [15:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic         axi_irq;

  fhc dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #2500 scan_clk = ~scan_clk;

  int checks;
  int failures;

  task automatic expect_equal(input logic [63:0] observed, input logic [63:0] expected,
                              input string what);
    checks++;
    if (observed !== expected) begin
      failures++;
      $display("FAIL at %0t ps: %s: observed %h, expected %h", $time, what, observed, expected);
    end
  endtask

  // ===========================================================================
  // Forwarded clocks
  // ===========================================================================

  longint fh_rise;
  longint ant_rise;
  bit     clocks_armed;

  always @(posedge fh_clk) begin
    if (clocks_armed) begin
      expect_equal(64'($time - fh_rise), 2 * CORE_PERIOD, "fh_clk period");
    end
    fh_rise = $time;
  end

  always @(posedge ant_clk) begin
    if (clocks_armed) begin
      expect_equal(64'($time - ant_rise), 4 * CORE_PERIOD, "ant_clk period");
    end
    ant_rise = $time;
  end

  logic last_fh_clk;
  logic last_ant_clk;

  always @(negedge core_clk) begin
    if (clocks_armed) begin
      expect_equal(64'(axi_aclk), 64'(fh_clk), "axi_aclk follows fh_clk");
      if (ant_clk && !last_ant_clk) begin
        expect_equal(64'(fh_clk && !last_fh_clk), 1, "ant_clk rises with fh_clk");
      end
    end
    last_fh_clk  = fh_clk;
    last_ant_clk = ant_clk;
  end

  // ===========================================================================
  // MAC transmit: the first beat after each core reset is the terminator
  // ===========================================================================

  int  beats;
  bit  expect_terminator;
  int  terminators;

  always @(negedge fh_clk) begin
    if (fh_tx_valid && fh_tx_ready) begin
      beats++;
      if (expect_terminator) begin
        expect_equal(64'({fh_tx_last, fh_tx_error}), 3, "terminator last and error");
        expect_equal(64'(fh_tx_keep), 1, "terminator keep");
        expect_equal(64'(|fh_tx_data), 0, "terminator data");
        expect_terminator = 1'b0;
        terminators++;
      end
    end
  end

  // ===========================================================================
  // AXI master on axi_aclk falling edges
  // ===========================================================================

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    @(negedge axi_aclk);
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    while (!axi_arready) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_arvalid = 1'b0;
    while (!axi_rvalid) @(negedge axi_aclk);
    data     = axi_rdata;
    response = axi_rresp;
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           output logic [1:0] response);
    @(negedge axi_aclk);
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'hF;
    axi_wvalid  = 1'b1;
    while (!(axi_awready && axi_wready)) @(negedge axi_aclk);
    @(negedge axi_aclk);
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    while (!axi_bvalid) @(negedge axi_aclk);
    response = axi_bresp;
  endtask

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          cycles;

    #(20 * CORE_PERIOD + 123);
    for (int round = 0; round < 12; round++) begin
      expect_equal(64'({fh_tx_valid, fh_rx_ready, ant_ul_ready, ant_dl_valid,
                        axi_awready, axi_arready, axi_wready}), 0, "ports idle in reset");
      expect_terminator = 1'b1;
      quarter_rst_n = 1'b1;
      half_rst_n    = 1'b1;
      core_rst_n    = 1'b1;
      clocks_armed  = 1'b1;

      // First access as soon as the address channel is ready
      cycles = 0;
      @(negedge axi_aclk);
      while (!axi_arready) begin
        @(negedge axi_aclk);
        cycles++;
      end
      axi_read(16'h0000, data, response);
      expect_equal(64'(data), 64'h4648_4301, "ID through the top");
      expect_equal(64'(response), 0, "ID response");
      axi_write(16'h0004, 32'h3, response);
      axi_read(16'h0004, data, response);
      expect_equal(64'(data), 3, "CONTROL through the top");
      axi_read(16'h1008 + 16'(8 * round), data, response);
      expect_equal(64'(data), 0, "section table word after reset");
      expect_equal(64'(response), 0, "section table response");

      repeat (40) @(negedge core_clk);
      expect_equal(64'(expect_terminator), 0, "terminator beat sent after core reset");
      $display("top_smoke: round %0d, arready after %0d axi_aclk cycles", round, cycles);

      #($urandom_range(1, 4 * CORE_PERIOD));
      core_rst_n = 1'b0;
      #($urandom_range(1, 10 * CORE_PERIOD));
      #1;
    end

    $display("top_smoke: %0d terminator beats, %0d beats", terminators, beats);
    $display("top_smoke: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "top_smoke: FAIL");
    end
    $display("top_smoke: PASS");
    $finish;
  end

  initial begin
    #(64'd100_000_000);
    $fatal(1, "top_smoke: watchdog");
  end

endmodule
