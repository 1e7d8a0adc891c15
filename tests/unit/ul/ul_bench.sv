// =============================================================================
// ul_bench.sv            Unit bench of the uplink pipeline
// =============================================================================

`timescale 1ps/1ps

module ul_bench;

  parameter int LANES = 3;

  localparam int PERIOD = 1000;

  // ===========================================================================
  // Clocks, phase and resets
  // ===========================================================================

  // All three clocks change in one time step, as balanced trees would
  // deliver them. Core edge k makes phase k mod 4.
  logic    clk_core    = 1'b0;
  logic    clk_half    = 1'b0;
  logic    clk_quarter = 1'b0;
  longint  edge_count  = 0;

  initial begin
    forever begin
      #(PERIOD / 2);
      clk_core    = 1'b1;
      clk_half    = edge_count[0] == 1'b0;
      clk_quarter = edge_count[1] == 1'b0;
      #(PERIOD / 2);
      clk_core    = 1'b0;
      edge_count++;
    end
  end

  logic [1:0] phase = 2'd3;

  always @(posedge clk_core) begin
    phase <= phase + 2'd1;
  end

  logic       core_rst_n    = 1'b0;
  logic       half_rst_n    = 1'b1;
  logic       quarter_rst_n = 1'b1;
  logic [1:0] core_sync;
  logic [1:0] half_sync;
  logic [1:0] quarter_sync;
  logic       core_gate_n;
  logic       half_gate_n;
  logic       quarter_gate_n;
  logic       core_reset    = 1'b1;
  logic       divided_hold  = 1'b1;
  logic       half_reset    = 1'b1;
  logic       quarter_reset = 1'b1;
  logic       half_clear_n;
  logic       quarter_clear_n;

  assign half_clear_n    = half_rst_n & core_rst_n;
  assign quarter_clear_n = quarter_rst_n & core_rst_n;
  assign core_gate_n     = core_sync[1];
  assign half_gate_n     = half_sync[1];
  assign quarter_gate_n  = quarter_sync[1];

  always @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) core_sync <= 2'b00;
    else             core_sync <= {core_sync[0], 1'b1};
  end

  always @(posedge clk_half or negedge half_clear_n) begin
    if (!half_clear_n) half_sync <= 2'b00;
    else               half_sync <= {half_sync[0], 1'b1};
  end

  always @(posedge clk_quarter or negedge quarter_clear_n) begin
    if (!quarter_clear_n) quarter_sync <= 2'b00;
    else                  quarter_sync <= {quarter_sync[0], 1'b1};
  end

  always @(posedge clk_core) begin
    if (!core_gate_n)      core_reset <= 1'b1;
    else if (phase == 2'd3) core_reset <= 1'b0;
    divided_hold <= core_reset;
  end

  always @(posedge clk_half) begin
    half_reset <= ~half_gate_n | divided_hold;
  end

  always @(posedge clk_quarter) begin
    quarter_reset <= ~quarter_gate_n | divided_hold;
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic [383:0]        ant_ul_data   = '0;
  logic [4:0]          ant_ul_layer  = '0;
  logic [23:0]         ant_ul_symbol = '0;
  logic [8:0]          ant_ul_prb    = '0;
  logic                ant_ul_last   = 1'b0;
  logic                ant_ul_valid  = 1'b0;
  logic                ant_ul_ready;
  logic [255:0]        fh_tx_data;
  logic [31:0]         fh_tx_keep;
  logic                fh_tx_last;
  logic                fh_tx_error;
  logic                fh_tx_valid;
  logic                fh_tx_ready   = 1'b1;

  logic                ul_enable     = 1'b1;
  logic [47:0]         mac_destination = 48'h02_11_22_33_44_55;
  logic [47:0]         mac_source      = 48'h02_AA_BB_CC_DD_EE;

  logic                staging_busy;
  logic                staging_active;
  logic [2:0]          engine_wait;
  logic                cut_done;
  logic                cut_pending;
  logic                capture_valid;
  logic [383:0]        capture_data;
  logic [4:0]          capture_layer;
  logic [23:0]         capture_symbol;
  logic [8:0]          capture_prb;
  logic                capture_last;
  logic                capture_start;
  logic [4:0]          prb_width;
  logic [5:0]          prb_tag;
  logic                group_valid;
  logic                group_first;
  logic                group_last;
  logic [32*LANES-1:0] group_mantissas;
  logic [3:0]          group_shift;
  logic [4:0]          group_width;
  logic [7:0]          group_bits;
  logic [5:0]          group_tag;
  logic                compressor_busy;
  logic [4:0]          layout_index;
  logic [11:0]         layout_section_id;
  logic [9:0]          layout_start_prb;
  logic [8:0]          layout_prb_count;
  logic [3:0]          layout_width;
  logic [7:0]          layout_sequence;
  logic                layout_sequence_advance;
  logic                word_valid;
  logic [255:0]        word_data;
  logic [31:0]         word_keep;
  logic                word_last;
  logic                word_error;
  logic                head_valid;
  logic [255:0]        head_data;
  logic [31:0]         head_keep;
  logic                head_last;
  logic                head_error;
  logic                head_pop;
  logic                tx_packet_done;
  logic                tx_cut;
  logic                tx_busy;
  logic                event_ul_packet;
  logic                event_ul_layout_error;
  logic                event_ul_cut;
  logic                ul_busy;

  ant_ul_port #(.LANES(LANES)) u_ant_ul_port (
    .clk_quarter    (clk_quarter),
    .clk_core       (clk_core),
    .quarter_reset  (quarter_reset),
    .quarter_gate_n (quarter_gate_n),
    .core_reset     (core_reset),
    .phase          (phase),
    .ant_ul_data    (ant_ul_data),
    .ant_ul_layer   (ant_ul_layer),
    .ant_ul_symbol  (ant_ul_symbol),
    .ant_ul_prb     (ant_ul_prb),
    .ant_ul_last    (ant_ul_last),
    .ant_ul_valid   (ant_ul_valid),
    .ant_ul_ready   (ant_ul_ready),
    .ul_enable      (ul_enable),
    .staging_busy   (staging_busy),
    .engine_wait    (engine_wait),
    .cut_done       (cut_done),
    .cut_pending    (cut_pending),
    .capture_valid  (capture_valid),
    .capture_data   (capture_data),
    .capture_layer  (capture_layer),
    .capture_symbol (capture_symbol),
    .capture_prb    (capture_prb),
    .capture_last   (capture_last),
    .capture_start  (capture_start)
  );

  compressor #(.LANES(LANES)) u_compressor (
    .clk_core        (clk_core),
    .core_reset      (core_reset),
    .capture_valid   (capture_valid),
    .capture_data    (capture_data),
    .capture_start   (capture_start),
    .engine_wait     (engine_wait),
    .prb_width       (prb_width),
    .prb_tag         (prb_tag),
    .group_valid     (group_valid),
    .group_first     (group_first),
    .group_last      (group_last),
    .group_mantissas (group_mantissas),
    .group_shift     (group_shift),
    .group_width     (group_width),
    .group_bits      (group_bits),
    .group_tag       (group_tag),
    .compressor_busy (compressor_busy)
  );

  packer #(.LANES(LANES)) u_packer (
    .clk_core                (clk_core),
    .core_reset              (core_reset),
    .capture_valid           (capture_valid),
    .capture_start           (capture_start),
    .capture_layer           (capture_layer),
    .capture_symbol          (capture_symbol),
    .capture_prb             (capture_prb),
    .capture_last            (capture_last),
    .prb_width               (prb_width),
    .prb_tag                 (prb_tag),
    .group_valid             (group_valid),
    .group_first             (group_first),
    .group_last              (group_last),
    .group_mantissas         (group_mantissas),
    .group_shift             (group_shift),
    .group_width             (group_width),
    .group_bits              (group_bits),
    .group_tag               (group_tag),
    .compressor_busy         (compressor_busy),
    .cut_pending             (cut_pending),
    .cut_done                (cut_done),
    .layout_index            (layout_index),
    .layout_section_id       (layout_section_id),
    .layout_start_prb        (layout_start_prb),
    .layout_prb_count        (layout_prb_count),
    .layout_width            (layout_width),
    .layout_sequence         (layout_sequence),
    .layout_sequence_advance (layout_sequence_advance),
    .mac_destination         (mac_destination),
    .mac_source              (mac_source),
    .word_valid              (word_valid),
    .word_data               (word_data),
    .word_keep               (word_keep),
    .word_last               (word_last),
    .word_error              (word_error),
    .tx_packet_done          (tx_packet_done),
    .tx_cut                  (tx_cut),
    .staging_active          (staging_active),
    .tx_busy                 (tx_busy),
    .event_ul_packet         (event_ul_packet),
    .event_ul_layout_error   (event_ul_layout_error),
    .event_ul_cut            (event_ul_cut),
    .ul_busy                 (ul_busy)
  );

  ul_staging u_ul_staging (
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_keep      (word_keep),
    .word_last      (word_last),
    .word_error     (word_error),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_keep      (head_keep),
    .head_last      (head_last),
    .head_error     (head_error),
    .head_pop       (head_pop),
    .staging_busy   (staging_busy),
    .staging_active (staging_active)
  );

  fh_tx_port u_fh_tx_port (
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
    .head_pop       (head_pop),
    .fh_tx_data     (fh_tx_data),
    .fh_tx_keep     (fh_tx_keep),
    .fh_tx_last     (fh_tx_last),
    .fh_tx_error    (fh_tx_error),
    .fh_tx_valid    (fh_tx_valid),
    .fh_tx_ready    (fh_tx_ready),
    .tx_packet_done (tx_packet_done),
    .tx_cut         (tx_cut),
    .tx_busy        (tx_busy)
  );

  // ===========================================================================
  // Layout registers
  // ===========================================================================

  logic [11:0] layout_section [32];
  logic [9:0]  layout_start   [32];
  logic [8:0]  layout_count   [32];
  logic [3:0]  layout_code    [32];
  logic [7:0]  layout_next    [32];

  // Registered lookup, and an advance of the index looked up, as in the
  // register file
  logic [4:0]  lookup_index;

  always @(posedge clk_core) begin
    lookup_index      <= layout_index;
    layout_section_id <= layout_section[layout_index];
    layout_start_prb  <= layout_start[layout_index];
    layout_prb_count  <= layout_count[layout_index];
    layout_width      <= layout_code[layout_index];
    layout_sequence   <= layout_next[layout_index];
  end

  always @(posedge clk_core) begin
    if (core_reset) begin
      for (int e = 0; e < 32; e++) layout_next[e] <= 8'd0;
    end else if (layout_sequence_advance) begin
      layout_next[lookup_index] <= layout_sequence + 8'd1;
    end
  end

  task automatic set_layout(input int eaxc, input int width, input int count, input int start, input int section);
    layout_code[eaxc]    = 4'(width == 16 ? 0 : width);
    layout_count[eaxc]   = 9'(count);
    layout_start[eaxc]   = 10'(start);
    layout_section[eaxc] = 12'(section);
  endtask

  // ===========================================================================
  // Reference model
  // ===========================================================================

  int failures = 0;

  function automatic void fail(input string text);
    failures++;
    $display("ERROR at core edge %0d: %s", edge_count, text);
  endfunction

  class Frame;
    int          id;
    byte unsigned bytes[$];
    bit          error;
    bit          complete;
  endclass

  typedef struct {
    int     frame_id;
    int     end_byte;
    longint accepted;
    int     width;
  } pending_t;

  typedef struct {
    logic [383:0] data;
    logic [4:0]   layer;
    logic [23:0]  symbol;
    logic [8:0]   prb;
    logic         last;
    int           gap;
  } item_t;

  Frame     expected [$];
  pending_t pending  [$];
  Frame     model_frame;
  int       model_state;
  int       model_width;
  int       model_count;
  int       model_start;
  int       model_position;
  bit       model_held;
  int       model_sequence [32];
  int       next_frame_id;
  int       model_layout_errors;
  int       model_cuts;
  int       model_packets;

  // 0 idle, 1 send, 2 discard
  function automatic void model_reset();
    expected.delete();
    pending.delete();
    model_state = 0;
    for (int e = 0; e < 32; e++) model_sequence[e] = 0;
  endfunction

  // Class methods are built once, where a module function would be copied
  // into every call site.
  class Reference;

    // udCompParam and mantissas of one PRB, straight from the definition
    static function void compress(input logic [383:0] data, input int width, ref byte unsigned out[$],
                                  output int shift);
      int values [24];
      int folded;
      int peak_or;
      int exponent;
      int bit_count;
      longint bits;
      int held;
      peak_or = 0;
      for (int k = 0; k < 24; k++) begin
        values[k] = int'(signed'(data[16*k +: 16]));
        folded    = values[k] < 0 ? -values[k] - 1 : values[k];
        peak_or   = peak_or | folded;
      end
      bit_count = 0;
      for (int b = 0; b < 16; b++) if (peak_or >= (1 << b)) bit_count = b + 1;
      exponent = bit_count + 1;
      shift    = exponent > width ? exponent - width : 0;
      out.push_back(8'(shift));
      bits = 0;
      held = 0;
      for (int k = 0; k < 24; k++) begin
        int magnitude;
        int mantissa;
        magnitude = values[k] < 0 ? -values[k] : values[k];
        mantissa  = shift == 0 ? magnitude : (magnitude + (1 << (shift - 1))) >> shift;
        if (values[k] < 0) mantissa = -mantissa;
        if (mantissa > (1 << (width - 1)) - 1) mantissa = (1 << (width - 1)) - 1;
        if (mantissa < -(1 << (width - 1)))   mantissa = -(1 << (width - 1));
        bits = (bits << width) | longint'(mantissa & ((1 << width) - 1));
        held = held + width;
        while (held >= 8) begin
          out.push_back(8'(bits >> (held - 8)));
          held = held - 8;
        end
      end
    endfunction

    static function logic [383:0] random_prb(input int peak_bits);
      logic [383:0] data;
      for (int k = 0; k < 24; k++) begin
        int value;
        value = int'($urandom_range(0, (1 << peak_bits) - 1)) - (1 << (peak_bits - 1));
        data[16*k +: 16] = 16'(value);
      end
      return data;
    endfunction
  endclass

  function automatic void model_end_error(input bit cut);
    if (model_frame.bytes.size() % 32 == 0 && !model_held) model_frame.bytes.push_back(8'h00);
    model_frame.error    = 1'b1;
    model_frame.complete = 1'b1;
    if (cut) model_cuts++;
    else     model_layout_errors++;
  endfunction

  function automatic void model_accept(input item_t item, input longint accepted);
    int shift;
    if (model_state == 0) begin
      int code;
      code = int'(layout_code[item.layer]);
      if (!((code == 0 || code >= 6) && layout_count[item.layer] != 0)) begin
        model_layout_errors++;
        model_state = item.last ? 0 : 2;
        return;
      end
      model_frame    = new();
      model_frame.id = next_frame_id++;
      expected.push_back(model_frame);
      model_width    = code == 0 ? 16 : code;
      model_count    = int'(layout_count[item.layer]);
      model_start    = int'(layout_start[item.layer]);
      model_position = 0;
      model_held     = 1'b0;
      begin
        int payload;
        int sequence_id;
        payload  = 12 + model_count * (3 * model_width + 1);
        sequence_id = model_sequence[item.layer];
        model_sequence[item.layer] = (sequence_id + 1) % 256;
        for (int i = 5; i >= 0; i--) model_frame.bytes.push_back(mac_destination[8*i +: 8]);
        for (int i = 5; i >= 0; i--) model_frame.bytes.push_back(mac_source[8*i +: 8]);
        model_frame.bytes.push_back(8'hAE);
        model_frame.bytes.push_back(8'hFE);
        model_frame.bytes.push_back(8'h10);
        model_frame.bytes.push_back(8'h00);
        model_frame.bytes.push_back(8'(payload >> 8));
        model_frame.bytes.push_back(8'(payload));
        model_frame.bytes.push_back(8'h00);
        model_frame.bytes.push_back(8'(item.layer));
        model_frame.bytes.push_back(8'(sequence_id));
        model_frame.bytes.push_back(8'h80);
        model_frame.bytes.push_back(8'h10);
        model_frame.bytes.push_back(item.symbol[23:16]);
        model_frame.bytes.push_back(item.symbol[15:8]);
        model_frame.bytes.push_back(item.symbol[7:0]);
        model_frame.bytes.push_back(layout_section[item.layer][11:4]);
        model_frame.bytes.push_back({layout_section[item.layer][3:0], 2'b00, layout_start[item.layer][9:8]});
        model_frame.bytes.push_back(layout_start[item.layer][7:0]);
        model_frame.bytes.push_back(model_count == 273 ? 8'h00 : 8'(model_count));
      end
      model_state = 1;
    end else if (model_state == 2) begin
      if (item.last) model_state = 0;
      return;
    end

    if (int'(item.prb) != model_start + model_position || model_position >= model_count) begin
      model_end_error(1'b0);
      model_state = item.last ? 0 : 2;
      return;
    end

    Reference::compress(item.data, model_width, model_frame.bytes, shift);
    pending.push_back('{frame_id: model_frame.id, end_byte: model_frame.bytes.size(), accepted: accepted,
                        width: model_width});
    model_position++;
    if (item.last) begin
      model_frame.error    = model_position != model_count;
      model_frame.complete = 1'b1;
      if (model_frame.error) model_layout_errors++;
      model_state = 0;
    end else begin
      model_held = model_position == model_count;
    end
  endfunction

  // A quarter reset ends the open frame after the PRBs already accepted
  function automatic void model_quarter_cut();
    if (model_state == 1) model_end_error(1'b1);
    model_state = 0;
  endfunction

  // ===========================================================================
  // Beamformer driver
  // ===========================================================================

  item_t  send_queue [$];
  item_t  presented;
  int     idle_left = 0;
  longint prbs_accepted = 0;

  // A ready that falls while a packet is arriving costs latency
  int ready_drops = 0;
  bit in_packet   = 1'b0;

  always @(posedge clk_quarter) begin
    if (ant_ul_valid && !ant_ul_ready && in_packet && quarter_gate_n) ready_drops++;
    if (ant_ul_valid && ant_ul_ready) in_packet = !presented.last;
  end

  always @(posedge clk_quarter) begin
    bit free;
    free = !ant_ul_valid;
    if (ant_ul_valid && ant_ul_ready) begin
      model_accept(presented, edge_count);
      prbs_accepted++;
      free = 1'b1;
    end
    if (free) begin
      if (send_queue.size() != 0 && idle_left == 0 && send_queue[0].gap > 0) begin
        idle_left = send_queue[0].gap;
        send_queue[0].gap = 0;
      end
      if (idle_left > 0) begin
        idle_left--;
        ant_ul_valid <= 1'b0;
      end else if (send_queue.size() != 0) begin
        presented = send_queue.pop_front();
        ant_ul_valid  <= 1'b1;
        ant_ul_data   <= presented.data;
        ant_ul_layer  <= presented.layer;
        ant_ul_symbol <= presented.symbol;
        ant_ul_prb    <= presented.prb;
        ant_ul_last   <= presented.last;
      end else begin
        ant_ul_valid <= 1'b0;
      end
    end
  end

  // The beamformer abandons the rest of the packet it is sending
  task automatic abandon_packet();
    bit was_last;
    was_last = !ant_ul_valid || presented.last;
    ant_ul_valid <= 1'b0;
    while (!was_last && send_queue.size() != 0) begin
      item_t item;
      item = send_queue.pop_front();
      was_last = item.last;
    end
  endtask

  task automatic queue_packet(input int eaxc, input int prbs, input int first_prb, input int gap,
                              input int symbol);
    for (int n = 0; n < prbs; n++) begin
      item_t item;
      item.data   = Reference::random_prb(int'($urandom_range(1, 16)));
      item.layer  = 5'(eaxc);
      item.symbol = 24'(symbol);
      item.prb    = 9'(first_prb + n);
      item.last   = n == prbs - 1;
      item.gap    = n == 0 ? gap : 0;
      send_queue.push_back(item);
    end
  endtask

  task automatic queue_values(input int eaxc, input logic [383:0] data, input int prb, input bit last);
    item_t item;
    item.data   = data;
    item.layer  = 5'(eaxc);
    item.symbol = 24'h12_3_45;
    item.prb    = 9'(prb);
    item.last   = last;
    item.gap    = 0;
    send_queue.push_back(item);
  endtask

  // ===========================================================================
  // MAC model and checker
  // ===========================================================================

  int     ready_percent     = 100;
  bit     expect_terminator = 1'b1;
  int     beat_index        = 0;
  int     latency_max [17];
  int     latency_count [17];
  int     terminators       = 0;
  int     good_frames       = 0;
  int     error_frames      = 0;

  always @(posedge clk_half) begin
    if (fh_tx_valid && fh_tx_ready) begin
      check_beat();
    end
    fh_tx_ready <= (int'($urandom_range(1, 100)) <= ready_percent);
  end

  function automatic void check_beat();
    Frame frame;
    int   bytes;
    bytes = $countones(fh_tx_keep);
    if (fh_tx_keep != (bytes == 32 ? 32'hFFFF_FFFF : (32'h1 << bytes) - 32'h1) || bytes == 0) begin
      fail($sformatf("keep %h is not contiguous from byte 0", fh_tx_keep));
    end
    if (expect_terminator) begin
      if (!(fh_tx_last && fh_tx_error && fh_tx_keep == 32'h1 && fh_tx_data == '0)) begin
        fail("first beat after a reset is not the terminator");
      end
      expect_terminator = 1'b0;
      terminators++;
      return;
    end
    if (expected.size() == 0) begin
      fail("beat with no frame expected");
      return;
    end
    frame = expected[0];
    for (int i = 0; i < bytes; i++) begin
      int index;
      index = 32 * beat_index + i;
      if (index >= frame.bytes.size()) begin
        fail($sformatf("frame %0d: beat %0d runs past %0d bytes", frame.id, beat_index, frame.bytes.size()));
        break;
      end else if (fh_tx_data[8*i +: 8] != frame.bytes[index]) begin
        fail($sformatf("frame %0d byte %0d: got %h, expected %h", frame.id, index, fh_tx_data[8*i +: 8],
                       frame.bytes[index]));
        break;
      end
    end
    while (pending.size() != 0 && pending[0].frame_id < frame.id) void'(pending.pop_front());
    while (pending.size() != 0 && pending[0].frame_id == frame.id && (pending[0].end_byte - 1) / 32 == beat_index) begin
      int latency;
      latency = int'(edge_count - pending[0].accepted);
      if (latency > latency_max[pending[0].width]) latency_max[pending[0].width] = latency;
      latency_count[pending[0].width]++;
      void'(pending.pop_front());
    end
    if (fh_tx_last) begin
      if (!frame.complete) fail($sformatf("frame %0d ended early", frame.id));
      if (32 * beat_index + bytes != frame.bytes.size()) begin
        fail($sformatf("frame %0d: %0d bytes, expected %0d", frame.id, 32 * beat_index + bytes, frame.bytes.size()));
      end
      if (fh_tx_error != frame.error) fail($sformatf("frame %0d: error %0d, expected %0d", frame.id, fh_tx_error,
                                                     frame.error));
      if (fh_tx_error) error_frames++;
      else             good_frames++;
      void'(expected.pop_front());
      beat_index = 0;
    end else begin
      if (bytes != 32) fail("partial beat without last");
      beat_index++;
    end
  endfunction

  // A half reset that cuts a frame drops it whole from the expectation
  always @(posedge clk_core) begin
    if (u_fh_tx_port.cut_frame) begin
      if (expected.size() != 0) void'(expected.pop_front());
      beat_index        = 0;
      expect_terminator = 1'b1;
      model_cuts++;
    end
  end

  // ===========================================================================
  // Events and occupancy
  // ===========================================================================

  int count_packets = 0;
  int count_layout  = 0;
  int count_cuts    = 0;
  int spill_max     = 0;
  int memory_max    = 0;
  int ends_max      = 0;
  int hold_max      = 0;
  int staged_words  = 0;

  always @(posedge clk_core) begin
    if (!core_reset) begin
      count_packets += int'(event_ul_packet);
      count_layout  += int'(event_ul_layout_error);
      count_cuts    += int'(event_ul_cut);
      if (int'(u_ul_staging.spill_count) > spill_max)   spill_max  = int'(u_ul_staging.spill_count);
      if (int'(u_ul_staging.memory_count) > memory_max) memory_max = int'(u_ul_staging.memory_count);
      if (int'(u_ul_staging.end_count) > ends_max)      ends_max   = int'(u_ul_staging.end_count);
      if (int'(u_ul_staging.hold_count) > hold_max)     hold_max   = int'(u_ul_staging.hold_count);
      staged_words += int'(u_ul_staging.to_spill);
    end
  end

  // ===========================================================================
  // Test sequences
  // ===========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_drained(input int limit);
    int waited;
    waited = 0;
    while ((send_queue.size() != 0 || ant_ul_valid || ul_busy || expected.size() != 0) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    wait_core(20);
    if (waited >= limit) fail($sformatf("not drained after %0d cycles, %0d frames left", limit, expected.size()));
  endtask

  task automatic core_reset_cycle();
    core_rst_n = 1'b0;
    wait_core(3);
    model_reset();
    expect_terminator = 1'b1;
    beat_index        = 0;
    #(PERIOD / 3);
    core_rst_n = 1'b1;
    wait(!core_reset);
    wait_core(16);
  endtask

  task automatic check_counts(input string name);
    if (count_packets != good_frames) fail($sformatf("%s: UL_PACKETS %0d, frames sent whole %0d", name,
                                                     count_packets, good_frames));
    if (count_layout != model_layout_errors) fail($sformatf("%s: UL_LAYOUT_ERROR %0d, expected %0d", name,
                                                            count_layout, model_layout_errors));
    if (count_cuts != model_cuts) fail($sformatf("%s: UL_CUT %0d, expected %0d", name, count_cuts, model_cuts));
  endtask

  // Latency: every width, long packets cross every word alignment that the
  // width reaches, short ones follow each other without a gap.
  task automatic test_latency();
    for (int w = 6; w <= 16; w++) begin
      set_layout(w - 6, w, 48, 0, 16 * w);
      set_layout(w + 10, w, 3, 100, 16 * w + 1);
    end
    for (int w = 6; w <= 16; w++) begin
      latency_max[w]   = 0;
      latency_count[w] = 0;
      for (int repeat_index = 0; repeat_index < 3; repeat_index++) begin
        queue_packet(w - 6, 48, 0, 0, 16 * w + repeat_index);
        queue_packet(w + 10, 3, 100, 0, 16 * w + repeat_index);
      end
      wait_drained(20000);
    end
    if (staged_words != 0) fail($sformatf("%0d words went through the staging memory without back-pressure",
                                          staged_words));
    // Two lanes take six cycles a PRB, so ready drops by design and the
    // latency limit holds only at the wider widths
    if (ready_drops != 0 && LANES != 2) fail($sformatf("ant_ul_ready fell %0d times inside a packet", ready_drops));
    $display("LANES %0d latency, core cycles from antenna accept to MAC accept of the PRB's last bit:", LANES);
    $display("hold queue peak %0d words", hold_max);
    $display("  W   PRBs  max");
    for (int w = 6; w <= 16; w++) begin
      $display("  %2d  %4d  %3d", w, latency_count[w], latency_max[w]);
      if (latency_count[w] == 0) fail($sformatf("no latency sample at W = %0d", w));
      if (latency_max[w] > 26 && LANES != 2) fail($sformatf("latency %0d over 26 at W = %0d", latency_max[w], w));
    end
  endtask

  // Mantissas back from the reference bytes, to hold the model to known values
  function automatic void check_reference(input logic [383:0] data, input int width, input int shift,
                                          input int first [8], input string name);
    byte unsigned bytes [$];
    int           got_shift;
    longint       bits;
    int           held;
    int           index;
    Reference::compress(data, width, bytes, got_shift);
    if (got_shift != shift || bytes[0] != 8'(shift)) fail($sformatf("%s: shift %0d, expected %0d", name,
                                                                     got_shift, shift));
    bits  = 0;
    held  = 0;
    index = 0;
    for (int i = 1; i < bytes.size() && index < 8; i++) begin
      bits = (bits << 8) | longint'(bytes[i]);
      held = held + 8;
      while (held >= width && index < 8) begin
        int value;
        value = int'((bits >> (held - width)) & ((longint'(1) << width) - 1));
        if (value >= (1 << (width - 1))) value = value - (1 << width);
        if (value != first[index]) fail($sformatf("%s: mantissa %0d is %0d, expected %0d", name, index, value,
                                                  first[index]));
        held = held - width;
        index++;
      end
    end
  endfunction

  // Peaks and rounding boundaries, checked by the model and by direct values
  task automatic test_values();
    logic [383:0] data;
    set_layout(1, 9, 8, 10, 5);
    set_layout(2, 16, 3, 0, 6);
    set_layout(3, 6, 2, 0, 7);

    // W = 9 with +32767: E = 16, S = 7, 32767 / 128 rounds to 256 and saturates to 255
    data = '0;
    data[15:0]  = 16'h7FFF;
    data[31:16] = 16'h8000;
    data[47:32] = 16'sd64;
    data[63:48] = -16'sd64;
    data[79:64] = 16'sd192;
    data[95:80] = -16'sd192;
    queue_values(1, data, 10, 1'b0);
    // zero PRB: E = 1, S = 0
    queue_values(1, '0, 11, 1'b0);
    // one LSB
    data = '0;
    data[15:0] = 16'sd1;
    data[31:16] = -16'sd1;
    queue_values(1, data, 12, 1'b0);
    // peak 4,100 at W = 9: E = 14, S = 5, ties of 16 and 48 round away from zero
    data = '0;
    data[15:0]  = 16'sd4100;
    data[31:16] = 16'sd16;
    data[47:32] = -16'sd16;
    data[63:48] = 16'sd48;
    data[79:64] = -16'sd48;
    data[95:80] = 16'sd15;
    data[111:96] = -16'sd17;
    queue_values(1, data, 13, 1'b0);
    // every value at -32768
    for (int k = 0; k < 24; k++) data[16*k +: 16] = 16'h8000;
    queue_values(1, data, 14, 1'b0);
    for (int k = 0; k < 24; k++) data[16*k +: 16] = 16'h7FFF;
    queue_values(1, data, 15, 1'b0);
    queue_values(1, Reference::random_prb(16), 16, 1'b0);
    queue_values(1, Reference::random_prb(3), 17, 1'b1);
    // W = 16 with peak 4,100: S = 0, values pass unchanged
    data = '0;
    data[15:0]  = 16'sd4100;
    data[31:16] = -16'sd4100;
    queue_values(2, data, 0, 1'b0);
    for (int k = 0; k < 24; k++) data[16*k +: 16] = 16'(k * 1000 - 12000);
    queue_values(2, data, 1, 1'b0);
    queue_values(2, Reference::random_prb(16), 2, 1'b1);
    // W = 6 with +32767: S = 10
    for (int k = 0; k < 24; k++) data[16*k +: 16] = k[0] ? 16'h7FFF : 16'h8000;
    queue_values(3, data, 0, 1'b0);
    for (int k = 0; k < 24; k++) data[16*k +: 16] = 16'(k * 512 - 6144 + 256);
    queue_values(3, data, 1, 1'b1);

    data = '0;
    data[15:0]   = 16'h7FFF;
    data[31:16]  = 16'h8000;
    data[47:32]  = 16'sd64;
    data[63:48]  = -16'sd64;
    data[79:64]  = 16'sd192;
    data[95:80]  = -16'sd192;
    check_reference(data, 9, 7, '{255, -256, 1, -1, 2, -2, 0, 0}, "W 9 full scale");
    check_reference('0, 9, 0, '{0, 0, 0, 0, 0, 0, 0, 0}, "zero PRB");
    data = '0;
    data[15:0]   = 16'sd4100;
    data[31:16]  = 16'sd16;
    data[47:32]  = -16'sd16;
    data[63:48]  = 16'sd48;
    data[79:64]  = -16'sd48;
    data[95:80]  = 16'sd15;
    data[111:96] = -16'sd17;
    check_reference(data, 9, 5, '{128, 1, -1, 2, -2, 0, -1, 0}, "W 9 peak 4100");
    data = '0;
    data[15:0]   = 16'sd4100;
    data[31:16]  = -16'sd4100;
    check_reference(data, 16, 0, '{4100, -4100, 0, 0, 0, 0, 0, 0}, "W 16 peak 4100");
    wait_drained(4000);
  endtask

  // Count and PRB number mismatches, disabled eAxCs and sequence IDs
  task automatic test_layout();
    set_layout(4, 9, 4, 20, 1);
    set_layout(5, 7, 3, 0, 2);
    set_layout(6, 7, 5, 0, 3);
    set_layout(7, 3, 4, 0, 4);
    set_layout(8, 10, 0, 0, 5);
    set_layout(9, 12, 273, 0, 6);
    // one PRB fewer, then one more, than the layout
    queue_packet(4, 3, 20, 0, 1);
    queue_packet(4, 5, 20, 0, 2);
    queue_packet(4, 4, 20, 0, 3);
    // numPrbu reached on a word boundary (30 + 3 x 22 = 96 bytes), then two extra PRBs
    queue_packet(5, 5, 0, 0, 4);
    queue_packet(5, 3, 0, 0, 5);
    // a wrong PRB number on a word boundary and in the first PRB
    queue_packet(6, 5, 0, 0, 6);
    send_queue[send_queue.size() - 2].prb = 9'd7;
    queue_packet(6, 2, 1, 0, 7);
    queue_packet(6, 5, 0, 0, 8);
    // disabled by width and by count
    queue_packet(7, 4, 0, 0, 9);
    queue_packet(8, 2, 0, 0, 10);
    queue_packet(6, 5, 0, 2, 11);
    // 273 PRBs are sent as numPrbu 0
    queue_packet(9, 273, 0, 0, 12);
    queue_packet(4, 4, 20, 0, 13);
    wait_drained(8000);
    if (int'(layout_next[4]) != 4) fail($sformatf("eAxC 4 next seqId %0d, expected 4", layout_next[4]));
    if (int'(layout_next[7]) != 0) fail("a disabled eAxC advanced its seqId");
  endtask

  // Random MAC back-pressure with short packets at full width, which fill the
  // staging memory
  task automatic test_backpressure();
    set_layout(10, 16, 1, 0, 1);
    set_layout(11, 16, 2, 0, 2);
    set_layout(12, 9, 24, 0, 3);
    set_layout(13, 6, 5, 0, 4);
    ready_percent = 40;
    for (int n = 0; n < 60; n++) begin
      case ($urandom_range(0, 3))
        0: queue_packet(10, 1, 0, 0, n);
        1: queue_packet(11, 2, 0, 0, n);
        2: queue_packet(12, 24, 0, int'($urandom_range(0, 1)), n);
        default: queue_packet(13, 5, 0, 0, n);
      endcase
      if (n % 20 == 19) ready_percent = ready_percent == 40 ? 5 : 40;
    end
    wait_drained(60000);
    // one-PRB packets at W = 16 outrun the MAC port even without back-pressure
    ready_percent = 100;
    for (int n = 0; n < 40; n++) queue_packet(10, 1, 0, 0, n);
    wait_drained(20000);
    ready_percent = 0;
    for (int n = 0; n < 40; n++) queue_packet(10, 1, 0, 0, n);
    wait_core(600);
    ready_percent = 100;
    wait_drained(20000);
    $display("staging peaks: spill %0d words, memory %0d words, packet ends %0d; %0d words staged",
             spill_max, memory_max, ends_max, staged_words);
    if (staged_words == 0) fail("back-pressure never reached the staging memory");
  endtask

  // The MAC stops at every offset against floods of short wide packets, the
  // highest word rate, and then in long runs on and off, so the spill queue
  // meets its worst case. The queue's overflow assertion ends the run.
  task automatic test_staging();
    int sweep;
    longint base;
    set_layout(17, 16, 1, 0, 1);
    set_layout(18, 16, 2, 0, 2);
    set_layout(19, 12, 1, 0, 3);
    set_layout(20, 7, 40, 0, 4);
    if (!$value$plusargs("sweep=%d", sweep)) sweep = 24;
    for (int offset = 0; offset < sweep; offset++) begin
      for (int n = 0; n < 24; n++) begin
        case ((n + offset / 3) % 5)
          0, 1, 2: queue_packet(17, 1, 0, 0, n);
          3:       queue_packet(18, 2, 0, 0, n);
          default: queue_packet(19, 1, 0, 0, n);
        endcase
      end
      base = prbs_accepted;
      wait (prbs_accepted >= base + 6 + offset % 7);
      wait_core(offset % 16);
      ready_percent = 0;
      wait_core(200);
      ready_percent = 100;
      wait_drained(20000);
    end
    for (int n = 0; n < 20 * sweep; n++) begin
      case ($urandom_range(0, 3))
        0:       queue_packet(17, 1, 0, 0, n);
        1:       queue_packet(18, 2, 0, 0, n);
        2:       queue_packet(19, 1, 0, 0, n);
        default: queue_packet(20, 40, 0, 0, n);
      endcase
    end
    while (send_queue.size() != 0) begin
      ready_percent = 100;
      wait_core(int'($urandom_range(0, 60)));
      ready_percent = 0;
      wait_core(int'($urandom_range(0, 120)));
    end
    ready_percent = 100;
    wait_drained(40000);
    $display("staging peaks: spill %0d words, memory %0d words, packet ends %0d, hold %0d; %0d words staged",
             spill_max, memory_max, ends_max, hold_max, staged_words);
    if (spill_max == 0) fail("the spill queue was never used");
  endtask

  task automatic test_reset_quarter();
    set_layout(14, 8, 40, 0, 1);
    queue_packet(14, 40, 0, 0, 1);
    queue_packet(14, 40, 0, 0, 2);
    wait (prbs_accepted == 17);
    wait_core(1);
    #(PERIOD / 4);
    quarter_rst_n = 1'b0;
    model_quarter_cut();
    abandon_packet();
    wait_core(13);
    #(PERIOD / 3);
    quarter_rst_n = 1'b1;
    wait_drained(4000);
    if (count_cuts != 1) fail("quarter reset cut not counted once");
    // between packets nothing is cut
    queue_packet(14, 40, 0, 0, 3);
    wait_drained(4000);
    quarter_rst_n = 1'b0;
    model_quarter_cut();
    wait_core(9);
    quarter_rst_n = 1'b1;
    queue_packet(14, 40, 0, 0, 4);
    wait_drained(4000);
  endtask

  task automatic test_reset_half();
    set_layout(15, 12, 60, 0, 1);
    queue_packet(15, 60, 0, 0, 1);
    queue_packet(15, 60, 0, 0, 2);
    queue_packet(15, 60, 0, 0, 3);
    wait (good_frames == 1);
    wait (beat_index == 7);
    #(PERIOD / 5);
    half_rst_n = 1'b0;
    wait_core(21);
    #(PERIOD / 3);
    half_rst_n = 1'b1;
    wait_drained(8000);
    if (count_cuts != 1) fail("half reset cut not counted once");
    if (terminators != 2) fail($sformatf("%0d terminator beats, expected 2", terminators));
    // with no frame open a half reset sends no terminator
    half_rst_n = 1'b0;
    wait_core(9);
    half_rst_n = 1'b1;
    queue_packet(15, 60, 0, 0, 4);
    wait_drained(8000);
    if (count_cuts != 1 || terminators != 2) fail("half reset between frames cut a frame");
  endtask

  task automatic test_reset_core();
    set_layout(16, 10, 30, 0, 1);
    queue_packet(16, 30, 0, 0, 1);
    queue_packet(16, 30, 0, 0, 2);
    wait (beat_index == 5);
    core_rst_n = 1'b0;
    send_queue.delete();
    ant_ul_valid <= 1'b0;
    wait_core(6);
    model_reset();
    expect_terminator = 1'b1;
    beat_index        = 0;
    count_packets     = 0;
    count_layout      = 0;
    count_cuts        = 0;
    good_frames       = 0;
    model_cuts        = 0;
    model_layout_errors = 0;
    core_rst_n = 1'b1;
    wait (!core_reset);
    queue_packet(16, 30, 0, 0, 3);
    wait_drained(4000);
    if (terminators != 2) fail($sformatf("%0d terminator beats, expected 2", terminators));
    if (good_frames != 1) fail("packet after core reset not sent whole");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    string test;
    if (!$value$plusargs("test=%s", test)) test = "latency";
    for (int e = 0; e < 32; e++) set_layout(e, 0, 0, 0, 0);
    model_reset();
    wait_core(5);
    #(PERIOD / 3);
    core_rst_n = 1'b1;
    wait (!core_reset);
    wait_core(16);

    case (test)
      "latency":       test_latency();
      "values":        test_values();
      "layout":        test_layout();
      "backpressure":  test_backpressure();
      "staging":       test_staging();
      "reset_quarter": test_reset_quarter();
      "reset_half":    test_reset_half();
      "reset_core":    test_reset_core();
      default:         fail({"unknown test ", test});
    endcase

    check_counts(test);
    if (terminators == 0) fail("no terminator after core reset");
    $display("%s: %0d frames whole, %0d with error, %0d terminators, UL_PACKETS %0d UL_LAYOUT_ERROR %0d UL_CUT %0d",
             test, good_frames, error_frames, terminators, count_packets, count_layout, count_cuts);
    if (failures == 0) $display("UNIT PASS %s LANES=%0d", test, LANES);
    else               $display("UNIT FAIL %s LANES=%0d (%0d errors)", test, LANES, failures);
    $finish;
  end

  initial begin
    #(PERIOD * 400000);
    $display("UNIT FAIL watchdog");
    $finish;
  end

endmodule
