// =============================================================================
// dl_back_pkg.sv         Reference arithmetic of the downlink back-end benches
// =============================================================================

package dl_back_pkg;

  localparam int METHOD_NONE       = 0;
  localparam int METHOD_BFP        = 1;
  localparam int METHOD_MODULATION = 2;

  function automatic longint sign_extend(longint raw, int width);
    longint value;
    value = raw & ((64'sd1 <<< width) - 1);
    if (value >= (64'sd1 <<< (width - 1)))
      value = value - (64'sd1 <<< width);
    return value;
  endfunction

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7FFF;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // One output value of the interface specification's decompression table
  function automatic logic [15:0] decompress(int method, int width, int param, longint mantissa, bit csf,
                                             int scaler);
    longint product;
    case (method)
      METHOD_BFP:
        return sat16(mantissa * (64'sd1 <<< (param & 15)));
      METHOD_MODULATION: begin
        product = (2 * mantissa + longint'(csf)) * longint'(scaler);
        if (width <= 4)
          product = product * (64'sd1 <<< (4 - width));
        else
          product = product >>> (width - 4);
        return sat16(product);
      end
      default:
        return sat16(mantissa);
    endcase
  endfunction

  // Worked examples of the specification, checked before any run
  function automatic int self_check();
    int errors;
    errors = 0;
    if (decompress(METHOD_BFP, 9, 'h07, 100, 0, 0) != 16'd12800)
      errors++;
    if (decompress(METHOD_MODULATION, 2, 0, -2, 1, 2048) != 16'($signed(-24576)))
      errors++;
    if (decompress(METHOD_BFP, 9, 'h08, 255, 0, 0) != 16'h7FFF)
      errors++;
    return errors;
  endfunction

  // ===========================================================================
  // Section bytes and expected PRBs
  // ===========================================================================

  typedef struct packed {
    logic [383:0] data;
    logic [4:0]   layer;
    logic [23:0]  symbol;
    logic [8:0]   prb;
    logic [14:0]  beam;
    logic         last;
  } prb_t;

  typedef struct packed {
    logic [9:0]  line;
    logic [4:0]  first_byte;
    logic [8:0]  prb_count;
    logic [8:0]  start_prb;
    logic [14:0] beam;
    logic [3:0]  width;
    logic [1:0]  method;
    logic        csf;
    logic [11:0] scaler;
    logic [4:0]  layer;
    logic [23:0] symbol;
    logic        packet_last;
  } job_t;

  class SectionBuilder;
    logic [7:0] bytes [$];
    prb_t       prbs [$];
    int         bit_position;

    // Most significant bit first from bit 7 of each byte
    function void put_bits(longint value, int count);
      for (int b = count - 1; b >= 0; b--) begin
        if (bit_position % 8 == 0)
          bytes.push_back(8'h00);
        if (value[b])
          bytes[bit_position / 8][7 - bit_position % 8] = 1'b1;
        bit_position++;
      end
    endfunction

    // Mostly uniform, with the extremes mixed in; value_mode 1 gives extremes only
    function longint pick_mantissa(int width, int value_mode);
      longint maximum;
      longint minimum;
      maximum = (64'sd1 <<< (width - 1)) - 1;
      minimum = -(64'sd1 <<< (width - 1));
      if (value_mode == 1)
        return ($urandom_range(1) == 0) ? maximum : minimum;
      case ($urandom_range(9))
        0:       return maximum;
        1:       return minimum;
        2:       return 0;
        3:       return -1;
        default: return sign_extend(longint'({$urandom, $urandom}), width);
      endcase
    endfunction

    // param_mode: 0 random, 1 fixed 0x00, 2 fixed 0x0F, 3 cycles 0x00 0x0F 0xF0 0xFF
    function void build(int width, int method, int prb_count, int start_prb, bit csf, int scaler,
                        bit packet_last, int param_mode, int value_mode, int tag);
      prb_t   prb;
      int     param;
      longint value;
      bytes.delete();
      prbs.delete();
      bit_position = 0;
      for (int p = 0; p < prb_count; p++) begin
        param = 0;
        if (method == METHOD_BFP) begin
          case (param_mode)
            1:       param = 'h00;
            2:       param = 'h0F;
            3:       param = (p % 4 == 0) ? 'h00 : (p % 4 == 1) ? 'h0F : (p % 4 == 2) ? 'hF0 : 'hFF;
            default: param = $urandom_range(255);
          endcase
          put_bits(longint'(param), 8);
        end
        prb.data = '0;
        for (int i = 0; i < 24; i++) begin
          value = pick_mantissa(width, value_mode);
          put_bits(value, width);
          prb.data[16 * i +: 16] = decompress(method, width, param, value, csf, scaler);
        end
        prb.layer  = 5'(tag);
        prb.symbol = 24'(32'h5A0000 + tag);
        prb.prb    = 9'(start_prb + p);
        prb.beam   = 15'(1000 + tag);
        prb.last   = packet_last && (p == prb_count - 1);
        prbs.push_back(prb);
      end
    endfunction
  endclass

endpackage
