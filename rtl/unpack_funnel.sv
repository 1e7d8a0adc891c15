// =============================================================================
// unpack_funnel.sv       Downlink section reader and mantissa unpacker
// =============================================================================

module unpack_funnel #(
  parameter int LANES = 3
) (
  input  logic                clk,
  input  logic                reset,

  // section jobs from the reorder unit
  input  logic                job_valid,
  output logic                job_ready,
  input  logic [9:0]          job_line,
  input  logic [4:0]          job_byte,
  input  logic [8:0]          job_prb_count,
  input  logic [8:0]          job_start_prb,
  input  logic [14:0]         job_beam,
  input  logic [3:0]          job_width,
  input  logic [1:0]          job_method,
  input  logic                job_csf,
  input  logic [11:0]         job_scaler,
  input  logic [4:0]          job_layer,
  input  logic [23:0]         job_symbol,
  input  logic                job_packet_last,
  output logic                section_done,

  // packet buffer read
  output logic                read_request,
  output logic [9:0]          read_line,
  input  logic                read_grant,
  input  logic                read_valid,
  input  logic [255:0]        read_data,

  // RE groups to the decompressor
  input  logic                chain_ready,
  output logic                unpack_valid,
  output logic [32*LANES-1:0] unpack_mantissa,
  output logic [3:0]          unpack_shift,
  output logic [1:0]          unpack_method,
  output logic [3:0]          unpack_width,
  output logic                unpack_csf,
  output logic [11:0]         unpack_scaler,
  output logic [2:0]          unpack_group,
  output logic                unpack_prb_end,
  output logic [4:0]          unpack_layer,
  output logic [23:0]         unpack_symbol,
  output logic [8:0]          unpack_prb,
  output logic [14:0]         unpack_beam,
  output logic                unpack_last
);

  localparam int GROUPS      = 12 / LANES;
  localparam int QUEUE_DEPTH = 4;
  localparam int TAG_BITS    = 77;

  // ===========================================================================
  // Job intake
  // ===========================================================================

  logic [9:0]  queue_line        [QUEUE_DEPTH];
  logic [8:0]  queue_line_count  [QUEUE_DEPTH];
  logic [7:0]  queue_offset      [QUEUE_DEPTH];
  logic [8:0]  queue_mantissa    [QUEUE_DEPTH];
  logic [7:0]  queue_group_bits  [QUEUE_DEPTH];
  logic [3:0]  queue_width       [QUEUE_DEPTH];
  logic [1:0]  queue_method      [QUEUE_DEPTH];
  logic        queue_csf         [QUEUE_DEPTH];
  logic [11:0] queue_scaler      [QUEUE_DEPTH];
  logic [8:0]  queue_prbs        [QUEUE_DEPTH];
  logic [8:0]  queue_start_prb   [QUEUE_DEPTH];
  logic [14:0] queue_beam        [QUEUE_DEPTH];
  logic [4:0]  queue_layer       [QUEUE_DEPTH];
  logic [23:0] queue_symbol      [QUEUE_DEPTH];
  logic        queue_packet_last [QUEUE_DEPTH];

  // Queue pointers, in the order an entry passes them
  logic [2:0]  queue_write;
  logic [2:0]  queue_counted;
  logic [2:0]  queue_taken;
  logic [2:0]  queue_loaded;

  logic        job_accept;
  logic        job_bfp;
  logic [4:0]  job_width_bits;
  logic [8:0]  job_prbs;
  logic [5:0]  job_prb_bytes;

  assign job_ready      = (queue_write - queue_loaded) != 3'(QUEUE_DEPTH);
  assign job_accept     = job_valid && job_ready;
  assign job_bfp        = job_method == 2'd1;
  assign job_width_bits = (job_width == 4'd0) ? 5'd16 : {1'b0, job_width};
  assign job_prbs       = (job_prb_count == 9'd0) ? 9'd273 : job_prb_count;
  assign job_prb_bytes  = 6'(3 * job_width_bits) + 6'(job_bfp);

  always_ff @(posedge clk) begin
    if (job_accept) begin
      queue_line[queue_write[1:0]]        <= job_line;
      queue_offset[queue_write[1:0]]      <= {job_byte, 3'b000};
      queue_mantissa[queue_write[1:0]]    <= {6'(job_byte) + 6'(job_bfp), 3'b000};
      queue_group_bits[queue_write[1:0]]  <= 8'(2 * LANES * job_width_bits);
      queue_width[queue_write[1:0]]       <= job_width;
      queue_method[queue_write[1:0]]      <= job_method;
      queue_csf[queue_write[1:0]]         <= job_csf;
      queue_scaler[queue_write[1:0]]      <= job_scaler;
      queue_prbs[queue_write[1:0]]        <= job_prbs;
      queue_start_prb[queue_write[1:0]]   <= job_start_prb;
      queue_beam[queue_write[1:0]]        <= job_beam;
      queue_layer[queue_write[1:0]]       <= job_layer;
      queue_symbol[queue_write[1:0]]      <= job_symbol;
      queue_packet_last[queue_write[1:0]] <= job_packet_last;
    end
  end

  // ===========================================================================
  // Line count of each section
  // ===========================================================================

  logic        count_valid;
  logic [8:0]  count_prbs;
  logic [5:0]  count_prb_bytes;
  logic [4:0]  count_byte;
  logic        total_valid;
  logic [14:0] total_bytes;
  logic [4:0]  total_byte;
  logic [8:0]  line_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      count_valid <= job_accept;
      total_valid <= count_valid;
    end
  end

  always_ff @(posedge clk) begin
    count_prbs      <= job_prbs;
    count_prb_bytes <= job_prb_bytes;
    count_byte      <= job_byte;
    total_bytes     <= 15'(count_prbs * count_prb_bytes);
    total_byte      <= count_byte;
  end

  // Lines from the first payload byte to the last, rounded up
  assign line_count = 9'((15'(total_byte) + total_bytes + 15'd31) >> 5);

  always_ff @(posedge clk) begin
    if (total_valid) begin
      queue_line_count[queue_counted[1:0]] <= line_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write   <= '0;
      queue_counted <= '0;
    end else begin
      if (job_accept) begin
        queue_write <= queue_write + 3'd1;
      end
      if (total_valid) begin
        queue_counted <= queue_counted + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Line reader
  // ===========================================================================

  logic         section_take;
  logic         low_valid;
  logic         low_last;
  logic [255:0] window_low;
  logic         high_valid;
  logic [255:0] window_high;
  logic [1:0]   line_pop;

  funnel_line_reader u_line_reader (
    .clk                (clk),
    .reset              (reset),
    .section_available  (queue_taken != queue_counted),
    .section_first_line (queue_line[queue_taken[1:0]]),
    .section_line_count (queue_line_count[queue_taken[1:0]]),
    .section_take       (section_take),
    .section_done       (section_done),
    .read_request       (read_request),
    .read_line          (read_line),
    .read_grant         (read_grant),
    .read_valid         (read_valid),
    .read_data          (read_data),
    .low_valid          (low_valid),
    .low_last           (low_last),
    .low_data           (window_low),
    .high_valid         (high_valid),
    .high_data          (window_high),
    .line_pop           (line_pop)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_taken <= '0;
    end else if (section_take) begin
      queue_taken <= queue_taken + 3'd1;
    end
  end

  // ===========================================================================
  // Section engine
  // ===========================================================================

  logic        engine_active;
  logic        section_ready;
  logic        load;
  logic        issue;
  logic        prb_end;
  logic        section_end;
  logic [1:0]  head;
  logic [7:0]  head_group_bits_plus;

  logic [3:0]  section_width;
  logic [1:0]  section_method;
  logic        section_bfp;
  logic        section_csf;
  logic [11:0] section_scaler;
  logic [4:0]  section_layer;
  logic [23:0] section_symbol;
  logic [14:0] section_beam;
  logic        section_packet_last;
  logic [7:0]  group_bits;
  logic [7:0]  group_bits_plus;
  logic [2:0]  group_index;
  logic [8:0]  prbs_left;
  logic [8:0]  prb_number;

  logic [7:0]  offset;
  logic [8:0]  mantissa_offset;
  logic [7:0]  increment;
  logic [7:0]  increment_mantissa;
  logic [8:0]  offset_sum;
  logic [8:0]  mantissa_sum;
  logic        line_advance;

  logic        window_ready;

  assign head                 = queue_loaded[1:0];
  assign head_group_bits_plus = queue_group_bits[head] + 8'd8;
  assign section_ready        = queue_loaded != queue_taken;

  assign window_ready = low_valid && (low_last || high_valid);
  assign issue        = chain_ready && engine_active && window_ready;
  assign prb_end      = group_index == 3'(GROUPS - 1);
  assign section_end  = issue && prb_end && (prbs_left == 9'd1);
  assign load         = section_ready && (!engine_active || section_end);

  always_ff @(posedge clk) begin
    if (reset) begin
      engine_active <= 1'b0;
      queue_loaded  <= '0;
    end else begin
      if (load) begin
        engine_active <= 1'b1;
        queue_loaded  <= queue_loaded + 3'd1;
      end else if (section_end) begin
        engine_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      section_width       <= queue_width[head];
      section_method      <= queue_method[head];
      section_bfp         <= queue_method[head] == 2'd1;
      section_csf         <= queue_csf[head];
      section_scaler      <= queue_scaler[head];
      section_layer       <= queue_layer[head];
      section_symbol      <= queue_symbol[head];
      section_beam        <= queue_beam[head];
      section_packet_last <= queue_packet_last[head];
      group_bits          <= queue_group_bits[head];
      group_bits_plus     <= head_group_bits_plus;
    end
  end

  // ===========================================================================
  // Running bit offset
  // ===========================================================================

  // The increments are chosen a cycle ahead, so the loop is one 8-bit add and
  // a mux. offset points at the group's first bit (the udCompParam byte at the
  // start of a block floating point PRB), mantissa_offset at its first mantissa.
  assign offset_sum   = {1'b0, offset} + {1'b0, increment};
  assign mantissa_sum = {1'b0, offset} + {1'b0, increment_mantissa};
  assign line_advance = offset_sum[8];

  always_ff @(posedge clk) begin
    if (load) begin
      offset             <= queue_offset[head];
      mantissa_offset    <= queue_mantissa[head];
      increment          <= (queue_method[head] == 2'd1) ? head_group_bits_plus : queue_group_bits[head];
      increment_mantissa <= (queue_method[head] == 2'd1) ? head_group_bits_plus : queue_group_bits[head];
      group_index        <= '0;
      prbs_left          <= queue_prbs[head];
      prb_number         <= queue_start_prb[head];
    end else if (issue) begin
      offset             <= offset_sum[7:0];
      mantissa_offset    <= {mantissa_sum[8] & ~line_advance, mantissa_sum[7:0]};
      increment          <= (section_bfp && prb_end) ? group_bits_plus : group_bits;
      increment_mantissa <= (section_bfp && (prb_end || group_index == 3'(GROUPS - 2))) ? group_bits_plus
                                                                                        : group_bits;
      if (prb_end) begin
        group_index <= '0;
        prbs_left   <= prbs_left - 9'd1;
        prb_number  <= prb_number + 9'd1;
      end else begin
        group_index <= group_index + 3'd1;
      end
    end
  end

  // ===========================================================================
  // Line window
  // ===========================================================================

  // The window is the line of the group's first bit (low) and the line after
  // it (high), which is needed only while low is not the section's last line.
  // At the end of a section every line of it still in the window is released.
  always_comb begin
    line_pop = 2'd0;
    if (section_end) begin
      line_pop = low_last ? 2'd1 : 2'd2;
    end else if (issue && line_advance) begin
      line_pop = 2'd1;
    end
  end

  // ===========================================================================
  // Crossbar
  // ===========================================================================

  logic [TAG_BITS-1:0] tag;
  logic [TAG_BITS-1:0] unpack_tag;

  assign tag = {group_index, prb_end, section_method, section_width, section_csf, section_scaler,
                section_layer, section_symbol, prb_number, section_beam,
                section_packet_last && (prbs_left == 9'd1)};

  funnel_crossbar #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_crossbar (
    .clk             (clk),
    .reset           (reset),
    .enable          (chain_ready),
    .issue           (issue),
    .window_low      (window_low),
    .window_high     (window_high),
    .mantissa_offset (mantissa_offset),
    .param_byte      (offset[7:3]),
    .param_load      (section_bfp && (group_index == 3'd0)),
    .width           (section_width),
    .tag_in          (tag),
    .out_valid       (unpack_valid),
    .out_mantissa    (unpack_mantissa),
    .out_shift       (unpack_shift),
    .out_tag         (unpack_tag)
  );

  assign {unpack_group, unpack_prb_end, unpack_method, unpack_width, unpack_csf, unpack_scaler,
          unpack_layer, unpack_symbol, unpack_prb, unpack_beam, unpack_last} = unpack_tag;

endmodule
