// =============================================================================
// registers_tb.sv        Unit bench of the AXI front end and registers
// =============================================================================

`timescale 1ps/1ps

module registers_tb;

  import fhc_pkg::*;

  localparam int CORE_PERIOD = 888;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  localparam logic [15:0] ADDRESS_ID         = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL    = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS     = 16'h0008;
  localparam logic [15:0] ADDRESS_IRQ_STATUS = 16'h000C;
  localparam logic [15:0] ADDRESS_IRQ_ENABLE = 16'h0010;
  localparam logic [15:0] ADDRESS_MAC_DST_LO = 16'h0020;
  localparam logic [15:0] ADDRESS_MAC_DST_HI = 16'h0024;
  localparam logic [15:0] ADDRESS_MAC_SRC_LO = 16'h0028;
  localparam logic [15:0] ADDRESS_MAC_SRC_HI = 16'h002C;
  localparam logic [15:0] ADDRESS_COUNTER    = 16'h0040;
  localparam logic [15:0] ADDRESS_LAYOUT     = 16'h0200;
  localparam logic [15:0] ADDRESS_SECTION    = 16'h1000;

  localparam int EVENTS = 11;

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic        core_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        half_rst_n = 1'b0;
  logic        quarter_rst_n = 1'b0;
  logic        core_clock;
  logic        half_clock;
  logic        quarter_clock;
  logic [1:0]  phase;
  logic        core_reset;
  logic        half_reset;
  logic        quarter_reset;
  logic        core_gate_n;
  logic        half_gate_n;
  logic        quarter_gate_n;

  logic [15:0] axi_awaddr = '0;
  logic        axi_awvalid = 1'b0;
  logic        axi_awready;
  logic [31:0] axi_wdata = '0;
  logic [3:0]  axi_wstrb = '0;
  logic        axi_wvalid = 1'b0;
  logic        axi_wready;
  logic [1:0]  axi_bresp;
  logic        axi_bvalid;
  logic        axi_bready = 1'b0;
  logic [15:0] axi_araddr = '0;
  logic        axi_arvalid = 1'b0;
  logic        axi_arready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic        axi_rvalid;
  logic        axi_rready = 1'b0;
  logic        axi_irq;

  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        irq;

  logic        table_request;
  logic        table_write;
  logic [8:0]  table_index;
  logic [63:0] table_write_data;
  logic        table_done = 1'b0;
  logic [63:0] table_read_data = '0;

  logic        dl_enable;
  logic        ul_enable;
  logic [47:0] mac_destination;
  logic [47:0] mac_source;

  logic [4:0]  layout_index = '0;
  logic [11:0] layout_section_id;
  logic [9:0]  layout_start_prb;
  logic [8:0]  layout_prb_count;
  logic [3:0]  layout_width;
  logic [7:0]  layout_sequence;
  logic        layout_sequence_advance = 1'b0;

  logic [EVENTS-1:0] event_inputs = '0;
  logic        dl_busy = 1'b0;
  logic        ul_busy = 1'b0;
  logic        staging_busy = 1'b0;

  clock_reset u_clock_reset (.*);

  axi_front u_axi_front (
    .clk_half (half_clock),
    .*
  );

  control_regs u_control_regs (
    .clk_core              (core_clock),
    .event_dl_packet       (event_inputs[0]),
    .event_dl_late         (event_inputs[1]),
    .event_dl_duplicate    (event_inputs[2]),
    .event_dl_far          (event_inputs[3]),
    .event_dl_lost         (event_inputs[4]),
    .event_dl_bad          (event_inputs[5]),
    .event_dl_rx_cut       (event_inputs[6]),
    .event_dl_prb_dropped  (event_inputs[7]),
    .event_ul_packet       (event_inputs[8]),
    .event_ul_layout_error (event_inputs[9]),
    .event_ul_cut          (event_inputs[10]),
    .*
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #2500 scan_clk = ~scan_clk;

  // ===========================================================================
  // Check bookkeeping
  // ===========================================================================

  int checks;
  int failures;

  task automatic expect_equal(input logic [63:0] observed, input logic [63:0] expected,
                              input string what);
    checks++;
    if (observed !== expected) begin
      failures++;
      if (failures <= 30) begin
        $display("FAIL at %0t ps: %s: observed %h, expected %h", $time, what, observed,
                 expected);
      end
    end
  endtask

  // ===========================================================================
  // Section table model
  // ===========================================================================

  // Lookups take the table in any cycle they are asserted; an access starts
  // in a free cycle and ends with table_done one to four cycles later.
  logic [63:0] table_memory [512];
  logic        lookup_valid = 1'b0;
  int          lookup_percent = 0;
  bit          lookup_hold = 1'b0;
  logic        table_busy = 1'b0;
  int          table_wait;
  logic        table_op_write;
  logic [8:0]  table_op_index;
  int          table_writes;
  logic [63:0] last_table_write;
  logic [8:0]  last_table_index;

  always @(posedge core_clock) begin
    table_done <= 1'b0;
    if (core_reset) begin
      table_busy <= 1'b0;
    end else if (table_busy) begin
      if (table_wait == 0) begin
        table_done      <= 1'b1;
        table_read_data <= table_memory[table_op_index];
        table_busy      <= 1'b0;
      end
      table_wait <= table_wait - 1;
    end else if (table_request && !table_done && !lookup_valid) begin
      table_busy     <= 1'b1;
      table_wait     <= $urandom_range(0, 3);
      table_op_write <= table_write;
      table_op_index <= table_index;
      if (table_write) begin
        table_memory[table_index] <= table_write_data;
        table_writes++;
        last_table_write = table_write_data;
        last_table_index = table_index;
      end
    end
  end

  always @(negedge core_clock) begin
    lookup_valid <= lookup_hold || ($urandom_range(0, 99) < lookup_percent);
  end

  // ===========================================================================
  // Event model
  // ===========================================================================

  logic [EVENTS-1:0] events_seen;
  logic [31:0]       counter_model [EVENTS];
  logic [EVENTS-1:0] irq_status_model;
  int                event_percent = 0;
  bit                event_auto = 1'b0;

  logic [EVENTS-1:0] counter_clear;

  for (genvar n = 0; n < EVENTS; n++) begin : g_clear
    assign counter_clear[n] = u_control_regs.g_counter[n].clear;
  end

  always @(posedge core_clock) begin
    if (core_reset) begin
      events_seen <= '0;
      for (int n = 0; n < EVENTS; n++) begin
        counter_model[n] <= '0;
      end
    end else begin
      events_seen <= event_inputs;
      for (int n = 0; n < EVENTS; n++) begin
        if (counter_clear[n]) begin
          counter_model[n] <= 32'(events_seen[n]);
        end else if (events_seen[n]) begin
          counter_model[n] <= counter_model[n] + 1;
        end
      end
    end
  end

  always @(negedge core_clock) begin
    if (event_auto) begin
      for (int n = 0; n < EVENTS; n++) begin
        event_inputs[n] <= $urandom_range(0, 99) < event_percent;
      end
    end
  end

  // ===========================================================================
  // AXI master
  // ===========================================================================

  // Everything is driven and sampled on the falling edge of axi_aclk, so a
  // transfer seen with valid and ready at a falling edge completes on the
  // next rising edge.
  int ready_percent = 100;
  bit abort = 1'b0;

  longint half_fall;

  always @(negedge half_clock) begin
    half_fall = $time;
  end

  task automatic wait_half(input int cycles);
    repeat (cycles) @(negedge half_clock);
  endtask

  task automatic align_half();
    if ($time != half_fall) begin
      @(negedge half_clock);
    end
  endtask

  task automatic send_aw(input logic [15:0] address);
    align_half();
    axi_awaddr  = address;
    axi_awvalid = 1'b1;
    while (!axi_awready && !abort) @(negedge half_clock);
    @(negedge half_clock);
    axi_awvalid = 1'b0;
    axi_awaddr  = 16'hDEAD;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe);
    align_half();
    axi_wdata  = data;
    axi_wstrb  = strobe;
    axi_wvalid = 1'b1;
    while (!axi_wready && !abort) @(negedge half_clock);
    @(negedge half_clock);
    axi_wvalid = 1'b0;
    axi_wdata  = 32'hDEAD_BEEF;
  endtask

  task automatic send_ar(input logic [15:0] address);
    align_half();
    axi_araddr  = address;
    axi_arvalid = 1'b1;
    while (!axi_arready && !abort) @(negedge half_clock);
    @(negedge half_clock);
    axi_arvalid = 1'b0;
    axi_araddr  = 16'hDEAD;
  endtask

  task automatic take_b(output logic [1:0] response);
    align_half();
    response = 2'bxx;
    while (!abort) begin
      axi_bready = $urandom_range(0, 99) < ready_percent;
      if (axi_bvalid && axi_bready) begin
        response = axi_bresp;
        @(negedge half_clock);
        axi_bready = 1'b0;
        break;
      end
      @(negedge half_clock);
    end
  endtask

  task automatic take_r(output logic [31:0] data, output logic [1:0] response);
    align_half();
    data     = 'x;
    response = 2'bxx;
    while (!abort) begin
      axi_rready = $urandom_range(0, 99) < ready_percent;
      if (axi_rvalid && axi_rready) begin
        data     = axi_rdata;
        response = axi_rresp;
        @(negedge half_clock);
        axi_rready = 1'b0;
        break;
      end
      @(negedge half_clock);
    end
  endtask

  // Address and data in a random order: address first, data first, or both
  // in one cycle
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, output logic [1:0] response);
    int order;
    order = $urandom_range(0, 2);
    fork
      begin
        if (order == 2) wait_half($urandom_range(1, 3));
        send_aw(address);
      end
      begin
        if (order == 1) wait_half($urandom_range(1, 3));
        send_w(data, strobe);
      end
    join
    take_b(response);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data,
                          output logic [1:0] response);
    send_ar(address);
    take_r(data, response);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    expect_equal(64'(response), 64'(expected), $sformatf("write response at %h", address));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    expect_equal(64'(response), 64'(expected_response),
                 $sformatf("read response at %h", address));
    expect_equal(64'(data), 64'(expected), $sformatf("read data at %h", address));
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe);
    logic [31:0] mask;
    mask = {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    return (old_value & ~mask) | (data & mask);
  endfunction

  // ===========================================================================
  // Crossing discipline
  // ===========================================================================

  // Core signals that half_clk registers capture change only on the core
  // edges between half_clk edges; a change on a half_clk edge would be taken
  // in silicon at its old value.
  logic        last_response_valid;
  logic        last_response_error;
  logic [31:0] last_response_data;
  logic        last_irq;

  always @(negedge core_clock) begin
    if (!core_reset && phase[0] == 1'b0) begin
      expect_equal(64'(response_valid), 64'(last_response_valid),
                   "response_valid changed on a half_clk edge");
      expect_equal(64'(irq), 64'(last_irq), "irq changed on a half_clk edge");
      if (response_valid) begin
        expect_equal(64'({response_error, response_read_data}),
                     64'({last_response_error, last_response_data}),
                     "response changed on a half_clk edge");
      end
    end
    last_response_valid = response_valid;
    last_response_error = response_error;
    last_response_data  = response_read_data;
    last_irq            = irq;
  end

  // ===========================================================================
  // Reset and gating
  // ===========================================================================

  // Ready and valid outputs fall together with the raw reset
  always @(negedge half_rst_n or negedge core_rst_n) begin
    #1;
    expect_equal(64'({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}), 0,
                 "AXI ready and valid at reset assertion");
  end

  always @(negedge half_clock) begin
    if (half_reset) begin
      expect_equal(64'({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}), 0,
                   "AXI ready and valid in reset");
    end
  end

  task automatic core_reset_pulse();
    core_rst_n = 1'b0;
    #($urandom_range(100, 20 * CORE_PERIOD));
    core_rst_n = 1'b1;
  endtask

  // First access as soon as the address channel is ready
  task automatic first_access_after_reset();
    @(negedge half_clock);
    while (!axi_arready) @(negedge half_clock);
    read_expect(ADDRESS_ID, BLOCK_ID, OKAY);
  endtask

  // ===========================================================================
  // Test sections
  // ===========================================================================

  task automatic test_reset_values();
    logic [15:0] unmapped [14];
    read_expect(ADDRESS_ID, BLOCK_ID, OKAY);
    read_expect(ADDRESS_ID | 16'h3, BLOCK_ID, OKAY);
    read_expect(ADDRESS_CONTROL, 0, OKAY);
    read_expect(ADDRESS_STATUS, 0, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 0, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 0, OKAY);
    for (int i = 0; i < 4; i++) begin
      read_expect(ADDRESS_MAC_DST_LO + 16'(4 * i), 0, OKAY);
    end
    for (int n = 0; n < EVENTS; n++) begin
      read_expect(ADDRESS_COUNTER + 16'(4 * n), 0, OKAY);
    end
    for (int e = 0; e < 64; e++) begin
      read_expect(ADDRESS_LAYOUT + 16'(4 * e), 0, OKAY);
    end

    unmapped = '{16'h0014, 16'h0018, 16'h001C, 16'h0030, 16'h003C, 16'h006C, 16'h007C,
                 16'h0080, 16'h01FC, 16'h0300, 16'h0FFC, 16'h2000, 16'h8004, 16'hFFFC};
    foreach (unmapped[i]) begin
      read_expect(unmapped[i], 0, SLVERR);
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
    end
    read_expect(ADDRESS_CONTROL, 0, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 0, OKAY);
    read_expect(ADDRESS_COUNTER, 0, OKAY);
  endtask

  task automatic test_control_registers();
    logic [31:0] mac_model [4];
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [15:0] address;
    int          choice;

    // Read-only registers keep their value and answer OKAY
    write_expect(ADDRESS_ID, 32'h1234_5678, 4'hF, OKAY);
    read_expect(ADDRESS_ID, BLOCK_ID, OKAY);
    write_expect(ADDRESS_STATUS, 32'h7, 4'hF, OKAY);
    {staging_busy, ul_busy, dl_busy} = 3'b101;
    read_expect(ADDRESS_STATUS, 32'h5, OKAY);
    {staging_busy, ul_busy, dl_busy} = 3'b010;
    read_expect(ADDRESS_STATUS, 32'h2, OKAY);
    {staging_busy, ul_busy, dl_busy} = 3'b000;

    write_expect(ADDRESS_CONTROL, 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h3, OKAY);
    expect_equal(64'({ul_enable, dl_enable}), 3, "enables set");
    write_expect(ADDRESS_CONTROL, 32'h0, 4'hE, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h3, OKAY);
    write_expect(ADDRESS_CONTROL, 32'h2, 4'h1, OKAY);
    read_expect(ADDRESS_CONTROL, 32'h2, OKAY);
    expect_equal(64'({ul_enable, dl_enable}), 2, "enables after write");

    // MAC addresses with random byte strobes
    mac_model = '{default: 0};
    for (int i = 0; i < 200; i++) begin
      choice  = $urandom_range(0, 3);
      address = ADDRESS_MAC_DST_LO + 16'(4 * choice);
      data    = $urandom;
      strobe  = 4'($urandom);
      write_expect(address, data, strobe, OKAY);
      mac_model[choice] = merge(mac_model[choice], data, strobe);
      if (choice[0]) begin
        mac_model[choice][31:16] = '0;
      end
      read_expect(address, mac_model[choice], OKAY);
    end
    expect_equal(64'(mac_destination), 64'({mac_model[1][15:0], mac_model[0]}), "mac_destination");
    expect_equal(64'(mac_source), 64'({mac_model[3][15:0], mac_model[2]}), "mac_source");
  endtask

  // Per-eAxC layout: fields, strobes, lookup port and the sequence counter
  task automatic test_layout();
    logic [31:0] word_model [64];
    logic [7:0]  sequence_model [32];
    logic [31:0] data;
    logic [3:0]  strobe;
    int          word;
    int          entry;

    word_model     = '{default: 0};
    sequence_model = '{default: 0};
    for (int i = 0; i < 400; i++) begin
      word   = $urandom_range(0, 63);
      data   = $urandom;
      strobe = (i < 64) ? 4'hF : 4'($urandom);
      write_expect(ADDRESS_LAYOUT + 16'(4 * word), data, strobe, OKAY);
      word_model[word] = merge(word_model[word], data, strobe) &
                         ((word % 2 == 0) ? 32'h03FF_0FFF : 32'h0000_F1FF);
    end

    // Sequence advances from the packer side, in the core domain. The lookup
    // is registered, so an advance applies to the index of the cycle before.
    for (int i = 0; i < 300; i++) begin
      @(negedge core_clock);
      layout_sequence_advance = 1'b0;
      entry = $urandom_range(0, 31);
      layout_index = 5'(entry);
      @(negedge core_clock);
      layout_sequence_advance = 1'($urandom_range(0, 1));
      if (layout_sequence_advance) begin
        sequence_model[entry]++;
      end
    end
    @(negedge core_clock);
    layout_sequence_advance = 1'b0;

    for (int e = 0; e < 32; e++) begin
      word_model[2 * e + 1][31:24] = sequence_model[e];
      read_expect(ADDRESS_LAYOUT + 16'(8 * e), word_model[2 * e], OKAY);
      read_expect(ADDRESS_LAYOUT + 16'(8 * e + 4), word_model[2 * e + 1], OKAY);
      @(negedge core_clock);
      layout_index = 5'(e);
      @(negedge core_clock);
      expect_equal(64'(layout_section_id), 64'(word_model[2 * e][11:0]), "layout_section_id");
      expect_equal(64'(layout_start_prb), 64'(word_model[2 * e][25:16]), "layout_start_prb");
      expect_equal(64'(layout_prb_count), 64'(word_model[2 * e + 1][8:0]), "layout_prb_count");
      expect_equal(64'(layout_width), 64'(word_model[2 * e + 1][15:12]), "layout_width");
      expect_equal(64'(layout_sequence), 64'(sequence_model[e]), "layout_sequence");
    end
  endtask

  // Counters under random events and clears, checked once events stop
  task automatic test_counters();
    logic [31:0] data;
    logic [1:0]  response;

    write_expect(ADDRESS_IRQ_ENABLE, 32'h7FF, 4'hF, OKAY);
    event_percent = 30;
    event_auto    = 1'b1;
    repeat (200) @(negedge half_clock);
    for (int i = 0; i < 90; i++) begin
      if (i % 3 == 2) begin
        event_percent = $urandom_range(0, 10);
        write_expect(ADDRESS_IRQ_STATUS, 32'h7FF, 4'hF, OKAY);
      end else if ($urandom_range(0, 1) == 1) begin
        write_expect(ADDRESS_COUNTER + 16'(4 * $urandom_range(0, EVENTS - 1)), $urandom,
                     4'($urandom), OKAY);
      end else begin
        axi_read(ADDRESS_COUNTER + 16'(4 * $urandom_range(0, EVENTS - 1)), data, response);
        expect_equal(64'(response), 64'(OKAY), "counter read response");
      end
    end
    event_auto = 1'b0;
    @(negedge core_clock);
    event_inputs = '0;
    repeat (4) @(negedge core_clock);
    for (int n = 0; n < EVENTS; n++) begin
      read_expect(ADDRESS_COUNTER + 16'(4 * n), counter_model[n], OKAY);
    end
    write_expect(ADDRESS_IRQ_ENABLE, 32'h0, 4'hF, OKAY);
  endtask

  // An event in the very cycle of a counter clear or an IRQ_STATUS clear
  // still counts and still sets its bit
  task automatic event_on_clear(input int number, input logic [15:0] address,
                                input logic [31:0] data);
    logic [1:0] response;
    fork
      axi_write(address, data, 4'hF, response);
      begin
        @(negedge core_clock);
        while (!u_control_regs.capture) @(negedge core_clock);
        event_inputs[number] = 1'b1;
        @(negedge core_clock);
        event_inputs[number] = 1'b0;
      end
    join
  endtask

  task automatic test_irq();
    logic [31:0] data;
    logic [1:0]  response;

    write_expect(ADDRESS_IRQ_STATUS, 32'h7FF, 4'hF, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 0, OKAY);
    for (int n = 0; n < EVENTS; n++) begin
      @(negedge core_clock);
      event_inputs[n] = 1'b1;
      @(negedge core_clock);
      event_inputs[n] = 1'b0;
      read_expect(ADDRESS_IRQ_STATUS, (32'h1 << (n + 1)) - 1, OKAY);
      expect_equal(64'(axi_irq), 0, "no interrupt while disabled");
    end

    write_expect(ADDRESS_IRQ_ENABLE, 32'hFFFF_F400, 4'h3, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 32'h400, OKAY);
    wait_half(4);
    expect_equal(64'(axi_irq), 1, "interrupt enabled");

    // W1C honours the byte strobes
    write_expect(ADDRESS_IRQ_STATUS, 32'h7FF, 4'h1, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 32'h700, OKAY);
    expect_equal(64'(axi_irq), 1, "interrupt still pending");
    write_expect(ADDRESS_IRQ_STATUS, 32'h300, 4'h2, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 32'h400, OKAY);
    write_expect(ADDRESS_IRQ_STATUS, 32'h400, 4'h2, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0, OKAY);
    wait_half(4);
    expect_equal(64'(axi_irq), 0, "interrupt cleared");

    // Event and clear in one cycle: the bit stays set
    event_on_clear(10, ADDRESS_IRQ_STATUS, 32'h400);
    read_expect(ADDRESS_IRQ_STATUS, 32'h400, OKAY);
    wait_half(2);
    expect_equal(64'(axi_irq), 1, "interrupt from an event in the clear cycle");
    write_expect(ADDRESS_IRQ_STATUS, 32'h400, 4'hF, OKAY);
    read_expect(ADDRESS_IRQ_STATUS, 32'h0, OKAY);

    // Event in the cycle of a counter clear counts once
    repeat (5) begin
      @(negedge core_clock);
      event_inputs[3] = 1'b1;
    end
    @(negedge core_clock);
    event_inputs[3] = 1'b0;
    event_on_clear(3, ADDRESS_COUNTER + 16'(4 * 3), 32'h0);
    read_expect(ADDRESS_COUNTER + 16'(4 * 3), 1, OKAY);
    write_expect(ADDRESS_COUNTER + 16'(4 * 3), 32'h0, 4'h0, OKAY);
    read_expect(ADDRESS_COUNTER + 16'(4 * 3), 0, OKAY);

    write_expect(ADDRESS_IRQ_STATUS, 32'h7FF, 4'hF, OKAY);
    axi_read(ADDRESS_IRQ_STATUS, data, response);
  endtask

  // Holding register and one-write commit, with lookups taking the table
  task automatic test_section_table();
    logic [63:0] entry_model [512];
    logic [31:0] low;
    logic [31:0] high;
    logic [31:0] holding_model;
    int          index;
    int          writes_before;

    for (int i = 0; i < 512; i++) begin
      entry_model[i]  = {$urandom, $urandom};
      table_memory[i] = entry_model[i];
    end
    holding_model  = 0;
    lookup_percent = 60;

    for (int i = 0; i < 300; i++) begin
      index = $urandom_range(0, 511);
      low   = $urandom;
      high  = $urandom;
      case ($urandom_range(0, 3))
        0: begin
          // Low half alone goes to the holding register, never to the table
          writes_before = table_writes;
          write_expect(ADDRESS_SECTION + 16'(8 * index), low, 4'($urandom), OKAY);
          holding_model = low;
          expect_equal(64'(table_writes - writes_before), 0, "no table write on SECTION_LO");
          expect_equal(table_memory[index], entry_model[index], "entry kept after SECTION_LO");
          read_expect(ADDRESS_SECTION + 16'(8 * index), entry_model[index][31:0], OKAY);
        end
        1: begin
          // High half commits the whole entry in one write
          writes_before = table_writes;
          write_expect(ADDRESS_SECTION + 16'(8 * index + 4), high, 4'($urandom), OKAY);
          entry_model[index] = {high, holding_model};
          expect_equal(64'(table_writes - writes_before), 1, "one table write on SECTION_HI");
          expect_equal(last_table_write, entry_model[index], "committed entry");
          expect_equal(64'(last_table_index), 64'(index), "committed index");
        end
        default: begin
          read_expect(ADDRESS_SECTION + 16'(8 * index), entry_model[index][31:0], OKAY);
          read_expect(ADDRESS_SECTION + 16'(8 * index + 4), entry_model[index][63:32], OKAY);
        end
      endcase
    end
    lookup_percent = 0;
  endtask

  // Write before read when both are pending, and back-pressure on B and R
  task automatic test_ordering();
    logic [31:0] data;
    logic [1:0]  write_response;
    logic [1:0]  read_response;
    logic [31:0] value;

    for (int i = 0; i < 40; i++) begin
      value = $urandom;
      @(negedge half_clock);
      axi_awaddr  = ADDRESS_MAC_SRC_LO;
      axi_awvalid = 1'b1;
      axi_wdata   = value;
      axi_wstrb   = 4'hF;
      axi_wvalid  = 1'b1;
      axi_araddr  = ADDRESS_MAC_SRC_LO;
      axi_arvalid = 1'b1;
      expect_equal(64'({axi_awready, axi_wready, axi_arready}), 7, "all channels ready");
      @(negedge half_clock);
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      fork
        take_b(write_response);
        take_r(data, read_response);
      join
      expect_equal(64'(write_response), 64'(OKAY), "simultaneous write response");
      expect_equal(64'(read_response), 64'(OKAY), "simultaneous read response");
      expect_equal(64'(data), 64'(value), "write goes before a simultaneous read");
    end

    ready_percent = 20;
    for (int i = 0; i < 100; i++) begin
      value = $urandom;
      write_expect(ADDRESS_MAC_SRC_LO, value, 4'hF, OKAY);
      read_expect(ADDRESS_MAC_SRC_LO, value, OKAY);
    end
    ready_percent = 100;
  endtask

  // A half reset in the middle of an access abandons it; configuration stays
  task automatic test_half_reset();
    logic [31:0] data;
    logic [1:0]  response;
    logic [31:0] control_value;
    int          index;

    write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY);
    for (int i = 0; i < 60; i++) begin
      lookup_hold = (i % 3 == 0);
      index = $urandom_range(0, 511);
      fork
        begin
          case (i % 4)
            0: axi_write(ADDRESS_SECTION + 16'(8 * index + 4), $urandom, 4'hF, response);
            1: axi_read(ADDRESS_SECTION + 16'(8 * index), data, response);
            2: axi_write(ADDRESS_MAC_DST_LO, $urandom, 4'hF, response);
            default: axi_read(ADDRESS_CONTROL, data, response);
          endcase
        end
        begin
          #($urandom_range(1, 12 * CORE_PERIOD));
          half_rst_n = 1'b0;
          abort = 1'b1;
          #($urandom_range(1, 6 * CORE_PERIOD));
          half_rst_n = 1'b1;
        end
      join
      abort = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready  = 1'b0;
      axi_rready  = 1'b0;

      // Nothing of the abandoned access comes back
      @(negedge half_clock);
      while (!axi_arready) begin
        expect_equal(64'({axi_bvalid, axi_rvalid}), 0, "no response after abandon");
        @(negedge half_clock);
      end
      if (i % 3 == 0) begin
        fork
          read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
          begin
            wait_half($urandom_range(2, 20));
            lookup_hold = 1'b0;
          end
        join
      end else begin
        read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
      end
      lookup_hold = 1'b0;
      control_value = $urandom & 32'h3;
      write_expect(ADDRESS_CONTROL, control_value, 4'hF, OKAY);
      read_expect(ADDRESS_CONTROL, control_value, OKAY);
      write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY);
      expect_equal(64'({axi_bvalid, axi_rvalid}), 0, "no stray response");
    end
  endtask

  task automatic half_reset_pulse();
    @(negedge core_clock);
    half_rst_n = 1'b0;
    #($urandom_range(1, 6 * CORE_PERIOD));
    half_rst_n = 1'b1;
    @(negedge half_clock);
    while (!axi_arready) @(negedge half_clock);
  endtask

  // A table access held off by lookups outlives a half reset. Its result must
  // not answer the next access, and a request still waiting behind it when a
  // second half reset comes is dropped.
  task automatic test_stale_table_access();
    logic [31:0] data;
    logic [1:0]  response;
    int          index;

    for (int i = 0; i < 20; i++) begin
      write_expect(ADDRESS_CONTROL, 32'h1, 4'hF, OKAY);
      lookup_hold = 1'b1;
      index = $urandom_range(0, 511);
      fork
        begin
          if (i % 2 == 0) begin
            axi_write(ADDRESS_SECTION + 16'(8 * index + 4), $urandom, 4'hF, response);
          end else begin
            axi_read(ADDRESS_SECTION + 16'(8 * index), data, response);
          end
        end
        begin
          while (!table_request) @(negedge core_clock);
          repeat ($urandom_range(0, 4)) @(negedge core_clock);
          abort = 1'b1;
          half_reset_pulse();
        end
      join
      abort = 1'b0;
      axi_bready = 1'b0;
      axi_rready = 1'b0;

      if (i % 4 >= 2) begin
        fork
          axi_write(ADDRESS_CONTROL, 32'h2, 4'hF, response);
          begin
            while (!u_control_regs.access_pending) @(negedge core_clock);
            abort = 1'b1;
            half_reset_pulse();
          end
        join
        abort = 1'b0;
        axi_bready = 1'b0;
      end

      if (i % 4 >= 2) begin
        lookup_hold = 1'b0;
        wait_half(20);
        read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
      end else begin
        fork
          read_expect(ADDRESS_CONTROL, 32'h1, OKAY);
          begin
            wait_half($urandom_range(2, 10));
            lookup_hold = 1'b0;
          end
        join
      end
      wait_half(10);
      expect_equal(64'({axi_bvalid, axi_rvalid}), 0, "no stray response");
    end
  endtask

  // Core reset restores reset values; the first access right after release
  task automatic test_core_reset();
    write_expect(ADDRESS_CONTROL, 32'h3, 4'hF, OKAY);
    write_expect(ADDRESS_IRQ_ENABLE, 32'h7FF, 4'hF, OKAY);
    write_expect(ADDRESS_LAYOUT + 16'h4, 32'hFFFF_FFFF, 4'hF, OKAY);
    fork
      axi_read(ADDRESS_CONTROL, axi_rdata_unused, response_unused);
      begin
        #($urandom_range(1, 4 * CORE_PERIOD));
        abort = 1'b1;
        core_reset_pulse();
      end
    join
    abort = 1'b0;
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
    first_access_after_reset();
    read_expect(ADDRESS_CONTROL, 0, OKAY);
    read_expect(ADDRESS_IRQ_ENABLE, 0, OKAY);
    read_expect(ADDRESS_LAYOUT + 16'h4, 0, OKAY);
    expect_equal(64'({ul_enable, dl_enable}), 0, "enables after core reset");

    for (int i = 0; i < 20; i++) begin
      core_reset_pulse();
      first_access_after_reset();
    end
  endtask

  logic [31:0] axi_rdata_unused;
  logic [1:0]  response_unused;

  // ===========================================================================
  // Sequence
  // ===========================================================================

  initial begin
    #(20 * CORE_PERIOD);
    quarter_rst_n = 1'b1;
    half_rst_n    = 1'b1;
    core_rst_n    = 1'b1;
    first_access_after_reset();

    $display("registers: reset_values at %0t ps", $time);
    test_reset_values();
    $display("registers: control_registers at %0t ps", $time);
    test_control_registers();
    $display("registers: layout at %0t ps", $time);
    test_layout();
    $display("registers: counters at %0t ps", $time);
    test_counters();
    $display("registers: irq at %0t ps", $time);
    test_irq();
    $display("registers: section_table at %0t ps", $time);
    test_section_table();
    $display("registers: ordering at %0t ps", $time);
    test_ordering();
    $display("registers: half_reset at %0t ps", $time);
    test_half_reset();
    $display("registers: stale_table_access at %0t ps", $time);
    test_stale_table_access();
    $display("registers: core_reset at %0t ps", $time);
    test_core_reset();

    $display("registers: %0d table writes", table_writes);
    $display("registers: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0) begin
      $fatal(1, "registers: FAIL");
    end
    $display("registers: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd200_000_000);
    $fatal(1, "registers: watchdog");
  end

endmodule
