// =============================================================================
// control_regs.sv        Register file, counters and interrupt
// =============================================================================

module control_regs
  import fhc_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_reset,
  input  logic        half_reset,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]  phase,
  // verilator lint_on UNUSEDSIGNAL

  // register requests from the half domain
  input  logic        request_valid,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic [31:0] request_write_data,
  input  logic [3:0]  request_strobe,

  // responses to the half domain
  output logic        response_valid,
  output logic        response_error,
  output logic [31:0] response_read_data,

  // section table access
  output logic        table_request,
  output logic        table_write,
  output logic [8:0]  table_index,
  output logic [63:0] table_write_data,
  input  logic        table_done,
  input  logic [63:0] table_read_data,

  // configuration
  output logic        dl_enable,
  output logic        ul_enable,
  output logic [47:0] mac_destination,
  output logic [47:0] mac_source,

  // uplink layout lookup
  input  logic [4:0]  layout_index,
  output logic [11:0] layout_section_id,
  output logic [9:0]  layout_start_prb,
  output logic [8:0]  layout_prb_count,
  output logic [3:0]  layout_width,
  output logic [7:0]  layout_sequence,
  input  logic        layout_sequence_advance,

  // events, one cycle each
  input  logic        event_dl_packet,
  input  logic        event_dl_late,
  input  logic        event_dl_duplicate,
  input  logic        event_dl_far,
  input  logic        event_dl_lost,
  input  logic        event_dl_bad,
  input  logic        event_dl_rx_cut,
  input  logic        event_dl_prb_dropped,
  input  logic        event_ul_packet,
  input  logic        event_ul_layout_error,
  input  logic        event_ul_cut,

  // status
  input  logic        dl_busy,
  input  logic        ul_busy,
  input  logic        staging_busy,

  output logic        irq
);

  localparam int EVENTS = 11;

  // register word numbers below 0x0080
  localparam logic [4:0] WORD_ID          = 5'd0;
  localparam logic [4:0] WORD_CONTROL     = 5'd1;
  localparam logic [4:0] WORD_STATUS      = 5'd2;
  localparam logic [4:0] WORD_IRQ_STATUS  = 5'd3;
  localparam logic [4:0] WORD_IRQ_ENABLE  = 5'd4;
  localparam logic [4:0] WORD_MAC_DST_LO  = 5'd8;
  localparam logic [4:0] WORD_MAC_DST_HI  = 5'd9;
  localparam logic [4:0] WORD_MAC_SRC_LO  = 5'd10;
  localparam logic [4:0] WORD_MAC_SRC_HI  = 5'd11;
  localparam logic [4:0] WORD_COUNTER     = 5'd16;

  // ===========================================================================
  // Request capture
  // ===========================================================================

  // The request is taken in the cycle after a half_clk edge, and is held
  // here until a section table access of an abandoned request has finished.
  logic        access_pending;
  logic        access_write;
  logic [15:2] access_address;
  logic [31:0] access_data;
  logic [3:0]  access_strobe;
  logic        capture;
  logic        start;

  assign capture = ~phase[0] & request_valid & ~half_reset;
  assign start   = access_pending & ~table_request;

  always_ff @(posedge clk_core) begin
    if (core_reset | half_reset) begin
      access_pending <= 1'b0;
    end else if (capture) begin
      access_pending <= 1'b1;
    end else if (start) begin
      access_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (capture) begin
      access_write   <= request_write;
      access_address <= request_address;
      access_data    <= request_write_data;
      access_strobe  <= request_strobe;
    end
  end

  // ===========================================================================
  // Address decode
  // ===========================================================================

  logic       in_registers;
  logic       in_layout;
  logic       in_table;
  logic [4:0] word;
  logic [4:0] entry;
  logic       high_word;
  logic [3:0] counter_number;

  assign in_registers   = access_address[15:7] == '0;
  assign in_layout      = access_address[15:8] == 8'h02;
  assign in_table       = access_address[15:12] == 4'h1;
  assign word           = access_address[6:2];
  assign entry          = access_address[7:3];
  assign high_word      = access_address[2];
  assign counter_number = access_address[5:2];

  logic [31:0] byte_mask;

  assign byte_mask = {{8{access_strobe[3]}}, {8{access_strobe[2]}},
                      {8{access_strobe[1]}}, {8{access_strobe[0]}}};

  logic register_write;
  logic layout_write;

  assign register_write = start & access_write & in_registers;
  assign layout_write   = start & access_write & in_layout;

  // ===========================================================================
  // Event and status inputs
  // ===========================================================================

  logic [EVENTS-1:0] events;
  logic [2:0]        status;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      events <= '0;
    end else begin
      events <= {event_ul_cut,
                 event_ul_layout_error,
                 event_ul_packet,
                 event_dl_prb_dropped,
                 event_dl_rx_cut,
                 event_dl_bad,
                 event_dl_lost,
                 event_dl_far,
                 event_dl_duplicate,
                 event_dl_late,
                 event_dl_packet};
    end
  end

  always_ff @(posedge clk_core) begin
    status <= {staging_busy, ul_busy, dl_busy};
  end

  // ===========================================================================
  // Counters
  // ===========================================================================

  // A write clears the counter; an event in the same cycle still counts.
  logic [31:0] counters [EVENTS];

  for (genvar n = 0; n < EVENTS; n++) begin : g_counter
    logic clear;

    assign clear = register_write & (word == WORD_COUNTER + 5'(n));

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        counters[n] <= '0;
      end else if (clear) begin
        counters[n] <= 32'(events[n]);
      end else if (events[n]) begin
        counters[n] <= counters[n] + 32'd1;
      end
    end
  end

  // ===========================================================================
  // Control, interrupt and MAC address registers
  // ===========================================================================

  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [EVENTS-1:0] irq_clear;

  // An event wins over a write-one-to-clear in the same cycle
  assign irq_clear = (register_write & (word == WORD_IRQ_STATUS)) ?
                     access_data[EVENTS-1:0] & byte_mask[EVENTS-1:0] : '0;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      irq_status <= '0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | events;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      dl_enable       <= 1'b0;
      ul_enable       <= 1'b0;
      irq_enable      <= '0;
      mac_destination <= '0;
      mac_source      <= '0;
    end else if (register_write) begin
      case (word)
        WORD_CONTROL: begin
          if (access_strobe[0]) begin
            dl_enable <= access_data[0];
            ul_enable <= access_data[1];
          end
        end
        WORD_IRQ_ENABLE: begin
          irq_enable <= (irq_enable & ~byte_mask[EVENTS-1:0]) |
                        (access_data[EVENTS-1:0] & byte_mask[EVENTS-1:0]);
        end
        WORD_MAC_DST_LO: begin
          mac_destination[31:0] <= (mac_destination[31:0] & ~byte_mask) |
                                   (access_data & byte_mask);
        end
        WORD_MAC_DST_HI: begin
          mac_destination[47:32] <= (mac_destination[47:32] & ~byte_mask[15:0]) |
                                    (access_data[15:0] & byte_mask[15:0]);
        end
        WORD_MAC_SRC_LO: begin
          mac_source[31:0] <= (mac_source[31:0] & ~byte_mask) |
                              (access_data & byte_mask);
        end
        WORD_MAC_SRC_HI: begin
          mac_source[47:32] <= (mac_source[47:32] & ~byte_mask[15:0]) |
                               (access_data[15:0] & byte_mask[15:0]);
        end
        default: begin
        end
      endcase
    end
  end

  // The interrupt changes on odd phases only, like every core signal that a
  // half_clk register captures.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      irq <= 1'b0;
    end else if (~phase[0]) begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // ===========================================================================
  // Uplink layout
  // ===========================================================================

  logic [11:0] section_ids [EAXC_COUNT];
  logic [9:0]  start_prbs  [EAXC_COUNT];
  logic [8:0]  prb_counts  [EAXC_COUNT];
  logic [3:0]  widths      [EAXC_COUNT];
  logic [7:0]  sequences   [EAXC_COUNT];

  // The lookup is registered, so the packer sees the layout of the index it
  // gave in the previous cycle, and an advance applies to that index. The
  // sequence output shows an advance one cycle late, so two advances of one
  // eAxC must be at least two cycles apart.
  logic [4:0] lookup_index;

  for (genvar e = 0; e < EAXC_COUNT; e++) begin : g_layout
    logic selected;
    logic advance;

    assign selected = layout_write & (entry == 5'(e));
    assign advance  = layout_sequence_advance & (lookup_index == 5'(e));

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        section_ids[e] <= '0;
        start_prbs[e]  <= '0;
        prb_counts[e]  <= '0;
        widths[e]      <= '0;
      end else if (selected & ~high_word) begin
        if (access_strobe[0]) begin
          section_ids[e][7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          section_ids[e][11:8] <= access_data[11:8];
        end
        if (access_strobe[2]) begin
          start_prbs[e][7:0] <= access_data[23:16];
        end
        if (access_strobe[3]) begin
          start_prbs[e][9:8] <= access_data[25:24];
        end
      end else if (selected & high_word) begin
        if (access_strobe[0]) begin
          prb_counts[e][7:0] <= access_data[7:0];
        end
        if (access_strobe[1]) begin
          prb_counts[e][8] <= access_data[8];
          widths[e]        <= access_data[15:12];
        end
      end
    end

    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        sequences[e] <= '0;
      end else if (advance) begin
        sequences[e] <= layout_sequence + 8'd1;
      end
    end
  end

  // The index arrives late from the far side of the block, so it is decoded
  // to one select line an eAxC ahead of an AND-OR of the entries. A mux tree
  // would load the low index bit with every first-level mux.
  logic [EAXC_COUNT-1:0] lookup_select;
  logic [11:0]           found_section_id;
  logic [9:0]            found_start_prb;
  logic [8:0]            found_prb_count;
  logic [3:0]            found_width;
  logic [7:0]            found_sequence;

  assign lookup_select = EAXC_COUNT'(1) << layout_index;

  always_comb begin
    found_section_id = '0;
    found_start_prb  = '0;
    found_prb_count  = '0;
    found_width      = '0;
    found_sequence   = '0;
    for (int e = 0; e < EAXC_COUNT; e++) begin
      found_section_id = found_section_id | (section_ids[e] & {12{lookup_select[e]}});
      found_start_prb  = found_start_prb | (start_prbs[e] & {10{lookup_select[e]}});
      found_prb_count  = found_prb_count | (prb_counts[e] & {9{lookup_select[e]}});
      found_width      = found_width | (widths[e] & {4{lookup_select[e]}});
      found_sequence   = found_sequence | (sequences[e] & {8{lookup_select[e]}});
    end
  end

  always_ff @(posedge clk_core) begin
    lookup_index      <= layout_index;
    layout_section_id <= found_section_id;
    layout_start_prb  <= found_start_prb;
    layout_prb_count  <= found_prb_count;
    layout_width      <= found_width;
    layout_sequence   <= found_sequence;
  end

  // ===========================================================================
  // Register read
  // ===========================================================================

  logic [31:0] register_data;
  logic        register_mapped;

  always_comb begin
    register_data   = '0;
    register_mapped = 1'b1;
    if (in_registers) begin
      case (word)
        WORD_ID:          register_data = BLOCK_ID;
        WORD_CONTROL:     register_data = {30'd0, ul_enable, dl_enable};
        WORD_STATUS:      register_data = {29'd0, status};
        WORD_IRQ_STATUS:  register_data = 32'(irq_status);
        WORD_IRQ_ENABLE:  register_data = 32'(irq_enable);
        WORD_MAC_DST_LO:  register_data = mac_destination[31:0];
        WORD_MAC_DST_HI:  register_data = {16'd0, mac_destination[47:32]};
        WORD_MAC_SRC_LO:  register_data = mac_source[31:0];
        WORD_MAC_SRC_HI:  register_data = {16'd0, mac_source[47:32]};
        default: begin
          if (word >= WORD_COUNTER && word < WORD_COUNTER + 5'(EVENTS)) begin
            register_data = counters[counter_number];
          end else begin
            register_mapped = 1'b0;
          end
        end
      endcase
    end else if (in_layout) begin
      if (high_word) begin
        register_data = {sequences[entry], 8'd0, widths[entry], 3'd0, prb_counts[entry]};
      end else begin
        register_data = {6'd0, start_prbs[entry], 4'd0, section_ids[entry]};
      end
    end else begin
      register_mapped = in_table;
    end
  end

  // ===========================================================================
  // Section table access
  // ===========================================================================

  // A low-word write only loads the holding register. A high-word write
  // commits the whole entry in one table write, so a lookup sees either the
  // old entry or the new one.
  logic [31:0] holding;
  logic        table_start;
  logic        table_high;
  logic        table_abandoned;

  assign table_start = start & in_table & (~access_write | high_word);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      holding <= '0;
    end else if (start & access_write & in_table & ~high_word) begin
      holding <= access_data;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      table_request <= 1'b0;
    end else if (table_start) begin
      table_request <= 1'b1;
    end else if (table_done) begin
      table_request <= 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (table_start) begin
      table_write      <= access_write;
      table_index      <= access_address[11:3];
      table_write_data <= {access_data, holding};
      table_high       <= high_word;
    end
  end

  // A half_clk reset abandons the access, but a table access already issued
  // runs to its end and its result is dropped.
  always_ff @(posedge clk_core) begin
    if (core_reset | table_start) begin
      table_abandoned <= 1'b0;
    end else if (half_reset & table_request) begin
      table_abandoned <= 1'b1;
    end
  end

  // ===========================================================================
  // Response
  // ===========================================================================

  logic table_finish;
  logic response_set;
  logic response_pending;

  assign table_finish = table_done & table_request & ~table_abandoned;
  assign response_set = (start & ~table_start) | table_finish;

  always_ff @(posedge clk_core) begin
    if (response_set) begin
      if (table_finish) begin
        response_error     <= 1'b0;
        response_read_data <= table_high ? table_read_data[63:32] : table_read_data[31:0];
      end else begin
        response_error     <= ~register_mapped;
        response_read_data <= access_write ? 32'd0 : register_data;
      end
    end
  end

  // The response is loaded on an odd phase and held for two core cycles, so
  // exactly one half_clk edge captures it.
  always_ff @(posedge clk_core) begin
    if (core_reset | half_reset) begin
      response_pending <= 1'b0;
      response_valid   <= 1'b0;
    end else begin
      response_pending <= (response_pending | response_set) & phase[0];
      if (~phase[0]) begin
        response_valid <= response_pending | response_set;
      end
    end
  end

endmodule
