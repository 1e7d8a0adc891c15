// =============================================================================
// decompressor_tb.sv     Unit bench of the downlink decompressor
// =============================================================================

`timescale 1ns / 1ps

module decompressor_tb;

  import dl_back_pkg::*;

  parameter int LANES = 3;

  localparam int VALUES = 2 * LANES;

  typedef struct packed {
    logic [32*LANES-1:0] data;
    logic [2:0]          group;
    logic                prb_end;
    logic [4:0]          layer;
    logic [23:0]         symbol;
    logic [8:0]          prb;
    logic [14:0]         beam;
    logic                last;
  } beat_t;

  logic clk   = 1'b0;
  logic reset = 1'b1;

  always #0.4445 clk = ~clk;

  // ===========================================================================
  // Device under test
  // ===========================================================================

  logic                chain_ready = 1'b0;
  logic                unpack_valid = 1'b0;
  logic [32*LANES-1:0] unpack_mantissa = '0;
  logic [3:0]          unpack_shift = '0;
  logic [1:0]          unpack_method = '0;
  logic [3:0]          unpack_width = '0;
  logic                unpack_csf = 1'b0;
  logic [11:0]         unpack_scaler = '0;
  logic [2:0]          unpack_group = '0;
  logic                unpack_prb_end = 1'b0;
  logic [4:0]          unpack_layer = '0;
  logic [23:0]         unpack_symbol = '0;
  logic [8:0]          unpack_prb = '0;
  logic [14:0]         unpack_beam = '0;
  logic                unpack_last = 1'b0;

  logic                iq_valid;
  logic [32*LANES-1:0] iq_data;
  logic [2:0]          iq_group;
  logic                iq_prb_end;
  logic [4:0]          iq_layer;
  logic [23:0]         iq_symbol;
  logic [8:0]          iq_prb;
  logic [14:0]         iq_beam;
  logic                iq_last;

  decompressor #(.LANES(LANES)) u_decompressor (
    .clk             (clk),
    .reset           (reset),
    .chain_ready     (chain_ready),
    .unpack_valid    (unpack_valid),
    .unpack_mantissa (unpack_mantissa),
    .unpack_shift    (unpack_shift),
    .unpack_method   (unpack_method),
    .unpack_width    (unpack_width),
    .unpack_csf      (unpack_csf),
    .unpack_scaler   (unpack_scaler),
    .unpack_group    (unpack_group),
    .unpack_prb_end  (unpack_prb_end),
    .unpack_layer    (unpack_layer),
    .unpack_symbol   (unpack_symbol),
    .unpack_prb      (unpack_prb),
    .unpack_beam     (unpack_beam),
    .unpack_last     (unpack_last),
    .iq_valid        (iq_valid),
    .iq_data         (iq_data),
    .iq_group        (iq_group),
    .iq_prb_end      (iq_prb_end),
    .iq_layer        (iq_layer),
    .iq_symbol       (iq_symbol),
    .iq_prb          (iq_prb),
    .iq_beam         (iq_beam),
    .iq_last         (iq_last)
  );

  // ===========================================================================
  // Scoreboard
  // ===========================================================================

  beat_t expected [$];
  int    errors  = 0;
  int    checked = 0;
  int    ready_percent = 70;

  always @(posedge clk) begin
    beat_t want;
    if (!reset && iq_valid && chain_ready) begin
      if (expected.size() == 0) begin
        $display("BENCH FAIL: unexpected output beat");
        errors++;
      end else begin
        want = expected.pop_front();
        checked++;
        if ({iq_data, iq_group, iq_prb_end, iq_layer, iq_symbol, iq_prb, iq_beam, iq_last} != want) begin
          errors++;
          for (int v = 0; v < VALUES; v++)
            if (iq_data[16 * v +: 16] != want.data[16 * v +: 16])
              $display("BENCH FAIL: beat %0d value %0d is %0d, expected %0d", checked, v,
                       $signed(iq_data[16 * v +: 16]), $signed(want.data[16 * v +: 16]));
          if (errors > 10)
            $fatal(1, "too many errors");
        end
      end
    end
  end

  always @(negedge clk)
    chain_ready <= !reset && ($urandom_range(99) < ready_percent);

  // One beat, held until the chain takes it
  task automatic send(int method, int width, int shift, bit csf, int scaler, int value_mode);
    beat_t  want;
    longint value;
    longint maximum;
    longint minimum;
    maximum = (64'sd1 <<< (width - 1)) - 1;
    minimum = -(64'sd1 <<< (width - 1));
    for (int v = 0; v < VALUES; v++) begin
      case (value_mode == 1 ? $urandom_range(1) : $urandom_range(7))
        0:       value = maximum;
        1:       value = minimum;
        2:       value = 0;
        3:       value = -1;
        default: value = sign_extend(longint'({$urandom, $urandom}), width);
      endcase
      unpack_mantissa[16 * v +: 16] = value[15:0];
      want.data[16 * v +: 16]       = decompress(method, width, shift, value, csf, scaler);
    end
    unpack_method  = 2'(method);
    unpack_width   = 4'(width);
    unpack_shift   = 4'(shift);
    unpack_csf     = csf;
    unpack_scaler  = 12'(scaler);
    unpack_group   = 3'($urandom_range(5));
    unpack_prb_end = 1'($urandom_range(1));
    unpack_layer   = 5'($urandom);
    unpack_symbol  = 24'($urandom);
    unpack_prb     = 9'($urandom);
    unpack_beam    = 15'($urandom);
    unpack_last    = 1'($urandom_range(1));
    unpack_valid   = 1'b1;
    want.group     = unpack_group;
    want.prb_end   = unpack_prb_end;
    want.layer     = unpack_layer;
    want.symbol    = unpack_symbol;
    want.prb       = unpack_prb;
    want.beam      = unpack_beam;
    want.last      = unpack_last;
    expected.push_back(want);
    do
      @(posedge clk);
    while (!chain_ready);
    #0.1;
    unpack_valid = 1'b0;
    if ($urandom_range(3) == 0)
      @(posedge clk);
    #0.1;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  int scalers [5] = '{0, 1, 2048, 4095, 1365};

  initial begin
    repeat (4) @(posedge clk);
    #0.1;
    reset = 1'b0;

    // Uncompressed
    for (int k = 0; k < 40; k++)
      send(METHOD_NONE, 16, 0, 0, 0, 0);

    // Block floating point: every width and shift, saturation at the top shifts
    for (int w = 1; w <= 16; w++)
      for (int s = 0; s < 16; s++)
        send(METHOD_BFP, w, s, 0, 0, (s > 12) ? 1 : 0);

    // Modulation: every width, both csf values, scaler corners
    for (int w = 1; w <= 16; w++)
      for (int c = 0; c < 2; c++) begin
        foreach (scalers[i])
          send(METHOD_MODULATION, w, 0, c[0], scalers[i], 1);
        for (int k = 0; k < 6; k++)
          send(METHOD_MODULATION, w, 0, c[0], $urandom_range(4095), 0);
      end

    // Random mix under heavier back-pressure
    ready_percent = 30;
    for (int k = 0; k < 400; k++)
      send(1 + $urandom_range(1), 1 + $urandom_range(15), $urandom_range(15), $urandom_range(1),
           $urandom_range(4095), 0);

    ready_percent = 100;
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("BENCH FAIL: %0d beats never came out", expected.size());
      errors++;
    end
    if (self_check() != 0) begin
      $display("BENCH FAIL: reference arithmetic disagrees with the specification's examples");
      errors++;
    end
    $display("decompressor lanes %0d: %0d beats checked, errors %0d", LANES, checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
