// =============================================================================
// decompressor.sv        Downlink mantissa to 16-bit IQ decompression
// =============================================================================

module decompressor #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                chain_ready,

  // RE groups from the unpack funnel
  input  logic                unpack_valid,
  input  logic [32*LANES-1:0] unpack_mantissa,
  input  logic [3:0]          unpack_shift,
  input  logic [1:0]          unpack_method,
  input  logic [3:0]          unpack_width,
  input  logic                unpack_csf,
  input  logic [11:0]         unpack_scaler,
  input  logic [2:0]          unpack_group,
  input  logic                unpack_prb_end,
  input  logic [4:0]          unpack_layer,
  input  logic [23:0]         unpack_symbol,
  input  logic [8:0]          unpack_prb,
  input  logic [14:0]         unpack_beam,
  input  logic                unpack_last,

  // RE groups to the beamformer port, RE r as {Q, I} in bits 32r+31:32r
  output logic                iq_valid,
  output logic [32*LANES-1:0] iq_data,
  output logic [2:0]          iq_group,
  output logic                iq_prb_end,
  output logic [4:0]          iq_layer,
  output logic [23:0]         iq_symbol,
  output logic [8:0]          iq_prb,
  output logic [14:0]         iq_beam,
  output logic                iq_last
);

  localparam int VALUES   = 2 * LANES;
  localparam int META     = 3 + 1 + 5 + 24 + 9 + 15 + 1;
  localparam int DIGITS   = 7;
  localparam int STAGES   = 5;

  // ===========================================================================
  // Control and meta pipeline
  // ===========================================================================

  logic [STAGES-1:0] stage_valid;
  logic [META-1:0]   stage_meta [STAGES];
  logic [STAGES-1:1] stage_modulation;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else if (chain_ready) begin
      stage_valid <= {stage_valid[STAGES-2:0], unpack_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (chain_ready) begin
      stage_meta[0] <= {unpack_group, unpack_prb_end, unpack_layer, unpack_symbol, unpack_prb,
                        unpack_beam, unpack_last};
      for (int i = 1; i < STAGES; i++) begin
        stage_meta[i] <= stage_meta[i - 1];
      end
      stage_modulation <= {stage_modulation[STAGES-2:1], unpack_method == 2'd2};
    end
  end

  assign iq_valid = stage_valid[STAGES-1];
  assign {iq_group, iq_prb_end, iq_layer, iq_symbol, iq_prb, iq_beam, iq_last} = stage_meta[STAGES-1];

  // ===========================================================================
  // Scaler recoding
  // ===========================================================================

  // Radix-4 Booth digits of the unsigned scaler, each in {-2, -1, 0, 1, 2}
  logic [14:0]       scaler_extended;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;
  logic [DIGITS-1:0] booth_one;
  logic [DIGITS-1:0] booth_two;
  logic [DIGITS-1:0] booth_negative;

  assign scaler_extended = {2'b00, unpack_scaler, 1'b0};

  always_comb begin
    for (int i = 0; i < DIGITS; i++) begin
      logic [2:0] bits;
      bits              = scaler_extended[2 * i +: 3];
      digit_one[i]      = bits[0] ^ bits[1];
      digit_two[i]      = (bits == 3'b011) || (bits == 3'b100);
      digit_negative[i] = bits[2] && !(bits[1] && bits[0]);
    end
  end

  // Other methods multiply by zero and pass their value through the spare row
  always_ff @(posedge clk) begin
    if (chain_ready) begin
      booth_one      <= (unpack_method == 2'd2) ? digit_one : '0;
      booth_two      <= (unpack_method == 2'd2) ? digit_two : '0;
      booth_negative <= (unpack_method == 2'd2) ? digit_negative : '0;
    end
  end

  // ===========================================================================
  // Per value datapath
  // ===========================================================================

  logic [4:0] shift_amount;

  // Modulation aligns 2m + csf to the top of 17 bits, so the product always
  // drops its low 12 bits; block floating point shifts m left by S.
  always_comb begin
    case (unpack_method)
      2'd1:    shift_amount = {1'b0, unpack_shift};
      2'd2:    shift_amount = {1'b0, 4'(4'd0 - unpack_width)};
      default: shift_amount = 5'd0;
    endcase
  end

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    logic signed [16:0] operand;
    logic        [31:0] shifted;
    logic        [31:0] rows [9];
    logic        [31:0] level1 [6];
    logic        [31:0] level2 [4];
    logic        [31:0] level3 [3];
    logic        [31:0] partial [3];
    logic        [31:0] level4 [2];
    logic        [16:0] low_sum;
    logic        [15:0] low_half;
    logic               low_carry;
    logic        [15:0] high_sum;
    logic        [15:0] high_carry;
    logic        [31:0] total;
    logic        [31:0] scaled;
    logic        [15:0] value;

    // Stage 1: operand shift
    assign operand = (unpack_method == 2'd2) ? {unpack_mantissa[16 * v +: 16], unpack_csf}
                                             : 17'($signed(unpack_mantissa[16 * v +: 16]));

    always_ff @(posedge clk) begin
      if (chain_ready) begin
        shifted <= 32'(operand) << shift_amount;
      end
    end

    // Stage 2: Booth rows and three carry-save levels
    always_comb begin
      logic signed [31:0] multiplicand;
      logic        [31:0] selected;
      logic        [31:0] correction;
      multiplicand = 32'($signed(shifted[16:0]));
      correction   = '0;
      for (int i = 0; i < DIGITS; i++) begin
        selected = booth_two[i] ? (multiplicand <<< 1) : (booth_one[i] ? multiplicand : 32'd0);
        rows[i]  = (booth_negative[i] ? ~selected : selected) << (2 * i);
        correction[2 * i] = booth_negative[i];
      end
      rows[7] = correction;
      rows[8] = stage_modulation[1] ? 32'd0 : shifted;
    end

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        level1[2 * i]     = rows[3 * i] ^ rows[3 * i + 1] ^ rows[3 * i + 2];
        level1[2 * i + 1] = ((rows[3 * i] & rows[3 * i + 1]) | (rows[3 * i] & rows[3 * i + 2]) |
                             (rows[3 * i + 1] & rows[3 * i + 2])) << 1;
      end
      for (int i = 0; i < 2; i++) begin
        level2[2 * i]     = level1[3 * i] ^ level1[3 * i + 1] ^ level1[3 * i + 2];
        level2[2 * i + 1] = ((level1[3 * i] & level1[3 * i + 1]) | (level1[3 * i] & level1[3 * i + 2]) |
                             (level1[3 * i + 1] & level1[3 * i + 2])) << 1;
      end
      level3[0] = level2[0] ^ level2[1] ^ level2[2];
      level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;
      level3[2] = level2[3];
    end

    always_ff @(posedge clk) begin
      if (chain_ready) begin
        partial <= level3;
      end
    end

    // Stage 3: last carry-save level and the low half of the carry-propagate
    // add. The product is below 2^28 in magnitude, so the 32-bit sum of the
    // wrapped rows is exact.
    assign level4[0] = partial[0] ^ partial[1] ^ partial[2];
    assign level4[1] = ((partial[0] & partial[1]) | (partial[0] & partial[2]) | (partial[1] & partial[2])) << 1;
    assign low_sum   = {1'b0, level4[0][15:0]} + {1'b0, level4[1][15:0]};

    always_ff @(posedge clk) begin
      if (chain_ready) begin
        low_half   <= low_sum[15:0];
        low_carry  <= low_sum[16];
        high_sum   <= level4[0][31:16];
        high_carry <= level4[1][31:16];
      end
    end

    // Stage 4: high half
    always_ff @(posedge clk) begin
      if (chain_ready) begin
        total <= {high_sum + high_carry + 16'(low_carry), low_half};
      end
    end

    // Stage 5: modulation drops the product's low 12 bits, then saturation
    assign scaled = stage_modulation[4] ? 32'($signed(total[28:12])) : total;

    always_comb begin
      if (!scaled[31] && (scaled[30:15] != 16'h0000)) begin
        value = 16'h7FFF;
      end else if (scaled[31] && (scaled[30:15] != 16'hFFFF)) begin
        value = 16'h8000;
      end else begin
        value = scaled[15:0];
      end
    end

    always_ff @(posedge clk) begin
      if (chain_ready) begin
        iq_data[16 * v +: 16] <= value;
      end
    end
  end

endmodule
