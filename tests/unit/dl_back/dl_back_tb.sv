// =============================================================================
// dl_back_tb.sv          Unit bench of funnel, decompressor and downlink port
// =============================================================================

`timescale 1ns / 1ps

module dl_back_tb;

  import dl_back_pkg::*;

  parameter int LANES = 3;

  localparam int GROUPS = 12 / LANES;

  // ===========================================================================
  // Clocks, phase and resets
  // ===========================================================================

  logic       clk_core    = 1'b0;
  logic       clk_quarter = 1'b0;
  logic [1:0] phase       = 2'd3;
  longint     core_cycle  = 0;
  int         core_edges  = 0;

  // Both clocks change in one process, so quarter registers sample the same
  // old core values as core registers do on a shared edge.
  initial begin
    forever begin
      #0.4445;
      clk_core = 1'b1;
      if (core_edges % 4 == 0)
        clk_quarter = 1'b1;
      else if (core_edges % 4 == 2)
        clk_quarter = 1'b0;
      core_edges++;
      #0.4445;
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    phase      <= phase + 2'd1;
    core_cycle <= core_cycle + 1;
  end

  logic       core_reset     = 1'b1;
  logic       release_core   = 1'b0;
  logic       quarter_rst_n  = 1'b0;
  logic [1:0] quarter_sync   = 2'b00;
  logic       quarter_reset  = 1'b1;
  logic       quarter_gate_n;

  always @(posedge clk_core) begin
    if (release_core && phase == 2'd3)
      core_reset <= 1'b0;
  end

  always @(posedge clk_quarter or negedge quarter_rst_n) begin
    if (!quarter_rst_n)
      quarter_sync <= 2'b00;
    else
      quarter_sync <= {quarter_sync[0], 1'b1};
  end

  assign quarter_gate_n = quarter_sync[1];

  always @(posedge clk_quarter)
    quarter_reset <= !quarter_gate_n || core_reset;

  // ===========================================================================
  // Packet buffer model
  // ===========================================================================

  logic [255:0] memory [1024];
  logic         read_request;
  logic [9:0]   read_line;
  logic         read_grant;
  logic         read_valid;
  logic [255:0] read_data;
  logic         grant_allow = 1'b1;
  int           grant_percent = 100;
  logic [2:0]   read_pipe_valid = '0;
  logic [9:0]   read_pipe_line [3];

  assign read_grant = read_request && grant_allow;

  always @(posedge clk_core) begin
    read_pipe_valid   <= {read_pipe_valid[1:0], read_grant};
    read_pipe_line[0] <= read_line;
    read_pipe_line[1] <= read_pipe_line[0];
    read_pipe_line[2] <= read_pipe_line[1];
  end

  assign read_valid = read_pipe_valid[2];
  assign read_data  = read_valid ? memory[read_pipe_line[2]] : 'x;

  always @(negedge clk_core)
    grant_allow <= ($urandom_range(99) < grant_percent);

  // ===========================================================================
  // Devices under test
  // ===========================================================================

  logic                job_valid = 1'b0;
  logic                job_ready;
  job_t                job;
  logic                section_done;
  logic                chain_ready;

  logic                unpack_valid;
  logic [32*LANES-1:0] unpack_mantissa;
  logic [3:0]          unpack_shift;
  logic [1:0]          unpack_method;
  logic [3:0]          unpack_width;
  logic                unpack_csf;
  logic [11:0]         unpack_scaler;
  logic [2:0]          unpack_group;
  logic                unpack_prb_end;
  logic [4:0]          unpack_layer;
  logic [23:0]         unpack_symbol;
  logic [8:0]          unpack_prb;
  logic [14:0]         unpack_beam;
  logic                unpack_last;

  logic                iq_valid;
  logic [32*LANES-1:0] iq_data;
  logic [2:0]          iq_group;
  logic                iq_prb_end;
  logic [4:0]          iq_layer;
  logic [23:0]         iq_symbol;
  logic [8:0]          iq_prb;
  logic [14:0]         iq_beam;
  logic                iq_last;

  logic [383:0]        ant_dl_data;
  logic [4:0]          ant_dl_layer;
  logic [23:0]         ant_dl_symbol;
  logic [8:0]          ant_dl_prb;
  logic [14:0]         ant_dl_beam;
  logic                ant_dl_last;
  logic                ant_dl_valid;
  logic                ant_dl_ready = 1'b0;
  logic                event_dl_prb_dropped;
  logic                packet_delivered;

  unpack_funnel #(.LANES(LANES)) u_unpack_funnel (
    .clk             (clk_core),
    .reset           (core_reset),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_line        (job.line),
    .job_byte        (job.first_byte),
    .job_prb_count   (job.prb_count),
    .job_start_prb   (job.start_prb),
    .job_beam        (job.beam),
    .job_width       (job.width),
    .job_method      (job.method),
    .job_csf         (job.csf),
    .job_scaler      (job.scaler),
    .job_layer       (job.layer),
    .job_symbol      (job.symbol),
    .job_packet_last (job.packet_last),
    .section_done    (section_done),
    .read_request    (read_request),
    .read_line       (read_line),
    .read_grant      (read_grant),
    .read_valid      (read_valid),
    .read_data       (read_data),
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
    .unpack_last     (unpack_last)
  );

  decompressor #(.LANES(LANES)) u_decompressor (
    .clk             (clk_core),
    .reset           (core_reset),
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

  ant_dl_port #(.LANES(LANES)) u_ant_dl_port (
    .clk_core             (clk_core),
    .clk_quarter          (clk_quarter),
    .core_reset           (core_reset),
    .quarter_reset        (quarter_reset),
    .quarter_gate_n       (quarter_gate_n),
    .phase                (phase),
    .chain_ready          (chain_ready),
    .iq_valid             (iq_valid),
    .iq_data              (iq_data),
    .iq_group             (iq_group),
    .iq_prb_end           (iq_prb_end),
    .iq_layer             (iq_layer),
    .iq_symbol            (iq_symbol),
    .iq_prb               (iq_prb),
    .iq_beam              (iq_beam),
    .iq_last              (iq_last),
    .ant_dl_data          (ant_dl_data),
    .ant_dl_layer         (ant_dl_layer),
    .ant_dl_symbol        (ant_dl_symbol),
    .ant_dl_prb           (ant_dl_prb),
    .ant_dl_beam          (ant_dl_beam),
    .ant_dl_last          (ant_dl_last),
    .ant_dl_valid         (ant_dl_valid),
    .ant_dl_ready         (ant_dl_ready),
    .event_dl_prb_dropped (event_dl_prb_dropped),
    .packet_delivered     (packet_delivered)
  );

  // ===========================================================================
  // Scoreboard state
  // ===========================================================================

  job_t   jobs [$];
  prb_t   expected [$];
  int     errors           = 0;
  int     delivered        = 0;
  int     sections_sent    = 0;
  int     sections_done    = 0;
  int     packets_expected = 0;
  int     packets_counted  = 0;
  int     drops_expected   = 0;
  int     drops_counted    = 0;
  int     ready_percent    = 100;
  int     job_percent      = 100;
  longint cursor           = 0;
  longint last_progress    = 0;
  bit     measuring        = 0;
  int     measured         = 0;
  longint first_cycle      = 0;
  longint last_cycle       = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at core cycle %0d: %s", core_cycle, message);
    if (errors > 10)
      $fatal(1, "too many errors");
  endfunction

  // ===========================================================================
  // Section builder
  // ===========================================================================

  SectionBuilder builder = new();

  function automatic void add_section(int width, int method, int prb_count, int start_prb, bit csf, int scaler,
                                      int gap, bit packet_last, int param_mode, int value_mode);
    job_t entry;
    cursor = cursor + longint'(gap);
    builder.build(width, method, prb_count, start_prb, csf, scaler, packet_last, param_mode, value_mode,
                  sections_sent);

    entry.line        = 10'((cursor / 32) % 1024);
    entry.first_byte  = 5'(cursor % 32);
    entry.prb_count   = (prb_count == 273) ? 9'd0 : 9'(prb_count);
    entry.start_prb   = 9'(start_prb);
    entry.beam        = 15'(1000 + sections_sent);
    entry.width       = 4'(width);
    entry.method      = 2'(method);
    entry.csf         = csf;
    entry.scaler      = 12'(scaler);
    entry.layer       = 5'(sections_sent);
    entry.symbol      = 24'(32'h5A0000 + sections_sent);
    entry.packet_last = packet_last;
    jobs.push_back(entry);

    foreach (builder.prbs[i])
      expected.push_back(builder.prbs[i]);
    foreach (builder.bytes[i])
      memory[((cursor + i) / 32) % 1024][8 * ((cursor + i) % 32) +: 8] = builder.bytes[i];
    cursor = cursor + builder.bytes.size();
    sections_sent++;
    if (packet_last)
      packets_expected++;
  endfunction

  // ===========================================================================
  // Job driver
  // ===========================================================================

  logic job_fired = 1'b0;

  always @(posedge clk_core)
    job_fired <= job_valid && job_ready;

  initial begin
    job = '0;
    forever begin
      @(negedge clk_core);
      if (job_fired) begin
        void'(jobs.pop_front());
        job_valid = 1'b0;
      end
      if (!job_valid && jobs.size() > 0 && $urandom_range(99) < job_percent) begin
        job       = jobs[0];
        job_valid = 1'b1;
      end
    end
  end

  // ===========================================================================
  // Beamformer side
  // ===========================================================================

  logic held_valid = 1'b0;
  prb_t held;

  always @(negedge clk_quarter)
    ant_dl_ready <= ($urandom_range(99) < ready_percent);

  always @(posedge clk_quarter) begin
    prb_t seen;
    prb_t want;
    seen = {ant_dl_data, ant_dl_layer, ant_dl_symbol, ant_dl_prb, ant_dl_beam, ant_dl_last};

    if (held_valid && quarter_gate_n && !quarter_reset) begin
      if (!ant_dl_valid)
        fail("ant_dl_valid fell before the PRB was accepted");
      else if (seen != held)
        fail("ant_dl PRB changed before it was accepted");
    end

    if (ant_dl_valid && ant_dl_ready) begin
      held_valid    <= 1'b0;
      last_progress <= core_cycle;
      delivered++;
      if (measuring) begin
        if (measured == 0)
          first_cycle = core_cycle;
        last_cycle = core_cycle;
        measured++;
      end
      if (expected.size() == 0) begin
        fail($sformatf("unexpected PRB %0d of layer %0d", ant_dl_prb, ant_dl_layer));
      end else begin
        want = expected.pop_front();
        if (seen[383+54:54] != want.data) begin
          for (int i = 0; i < 24; i++)
            if (ant_dl_data[16 * i +: 16] != want.data[16 * i +: 16]) begin
              fail($sformatf("layer %0d PRB %0d: %s%0d is %0d, expected %0d", want.layer, want.prb,
                             (i % 2) ? "Q" : "I", i / 2, $signed(ant_dl_data[16 * i +: 16]),
                             $signed(want.data[16 * i +: 16])));
              break;
            end
        end else if (seen != want) begin
          fail($sformatf("meta layer %0d symbol %06h PRB %0d beam %0d last %0b, expected %0d %06h %0d %0d %0b",
                         ant_dl_layer, ant_dl_symbol, ant_dl_prb, ant_dl_beam, ant_dl_last,
                         want.layer, want.symbol, want.prb, want.beam, want.last));
        end
      end
    end else if (ant_dl_valid) begin
      held_valid <= 1'b1;
      held       <= seen;
    end else begin
      held_valid <= 1'b0;
    end
  end

  always @(posedge clk_core) begin
    if (!core_reset) begin
      if (section_done)
        sections_done++;
      if (packet_delivered)
        packets_counted++;
      if (event_dl_prb_dropped)
        drops_counted++;
    end
  end

  // ===========================================================================
  // Scenario control
  // ===========================================================================

  task automatic drain(string name);
    last_progress = core_cycle;
    while (expected.size() > 0 || jobs.size() > 0) begin
      @(posedge clk_core);
      if (core_cycle - last_progress > 20000) begin
        fail($sformatf("%s: no PRB for 20000 cycles, %0d expected, %0d jobs left", name, expected.size(),
                       jobs.size()));
        $fatal(1, "watchdog");
      end
    end
    repeat (40) @(posedge clk_core);
    $display("%-28s delivered %0d PRBs, %0d sections, errors %0d", name, delivered, sections_done, errors);
  endtask

  // Quarter reset while the port holds a PRB that the beamformer refuses
  task automatic quarter_reset_pulse(int quarter_cycles);
    prb_t want;
    ready_percent = 0;
    repeat (2) @(negedge clk_quarter);
    for (int wait_cycles = 0; !ant_dl_valid; wait_cycles++) begin
      if (wait_cycles > 2000 || expected.size() == 0)
        $fatal(1, "no PRB reached the port to be dropped");
      @(negedge clk_core);
    end
    repeat ($urandom_range(0, 6)) @(negedge clk_core);
    want = expected.pop_front();
    if (ant_dl_data != want.data || ant_dl_prb != want.prb)
      fail($sformatf("PRB held at the reset is %0d, expected %0d", ant_dl_prb, want.prb));
    drops_expected++;
    if (want.last)
      packets_expected--;
    // Ready rises while valid is gated low, so the port must not take it as an accept
    quarter_rst_n = 1'b0;
    ready_percent = 100;
    ant_dl_ready <= 1'b1;
    #0.1;
    if (ant_dl_valid)
      fail("ant_dl_valid stays high after quarter_rst_n");
    repeat (4 * quarter_cycles) @(negedge clk_core);
    quarter_rst_n = 1'b1;
    ready_percent = 70;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  initial begin
    #200us;
    $fatal(1, "bench watchdog");
  end

  initial begin
    string test;
    if (self_check() != 0)
      fail("reference arithmetic disagrees with the specification's examples");
    if (!$value$plusargs("test=%s", test))
      test = "all";

    for (int i = 0; i < 1024; i++)
      memory[i] = '0;

    repeat (6) @(posedge clk_core);
    release_core = 1'b1;
    quarter_rst_n = 1'b1;
    repeat (24) @(posedge clk_core);

    // Every width with each method, parameters at both ends
    if (test == "all" || test == "widths") begin
      grant_percent = 80;
      ready_percent = 70;
      job_percent   = 60;
      for (int w = 1; w <= 16; w++) begin
        add_section(w, METHOD_BFP, 3, 10 * w, 0, 0, 4, 0, 0, 0);
        add_section(w, METHOD_BFP, 4, 20 * w, 0, 0, 4, 0, 3, 0);
        add_section(w, METHOD_MODULATION, 3, 7 * w, w % 2, $urandom_range(4095), 4, 1, 0, 0);
      end
      add_section(16, METHOD_NONE, 5, 100, 0, 0, 4, 1, 0, 0);
      drain("widths");
    end

    // udCompParam 0 and 15 over every width
    if (test == "all" || test == "params") begin
      for (int w = 1; w <= 16; w++) begin
        add_section(w, METHOD_BFP, 2, 0, 0, 0, 4, 0, 1, 0);
        add_section(w, METHOD_BFP, 2, 2, 0, 0, 4, w == 16, 2, 0);
      end
      drain("params");
    end

    // Saturation at both ends of the range
    if (test == "all" || test == "saturation") begin
      for (int w = 1; w <= 16; w++) begin
        add_section(w, METHOD_BFP, 2, 50, 0, 0, 4, 0, 2, 1);
        add_section(w, METHOD_MODULATION, 2, 60, 1, 4095, 4, 0, 0, 1);
        add_section(w, METHOD_MODULATION, 1, 70, 0, 4095, 4, 1, 0, 1);
      end
      drain("saturation");
    end

    // A 10-PRB 2-bit modulation section, then block floating point mid-line
    if (test == "all" || test == "modulation_then_bfp") begin
      for (int k = 0; k < 6; k++) begin
        add_section(2, METHOD_MODULATION, 10, 0, 1, 2048, 32 + k * 5, 0, 0, 0);
        add_section(9, METHOD_BFP, 12, 10, 0, 0, 4, 0, 0, 0);
        add_section(4, METHOD_MODULATION, 3, 22, 0, 1365, 4, 0, 0, 0);
        add_section(14, METHOD_BFP, 2, 25, 0, 0, 4, 1, 0, 0);
      end
      drain("modulation_then_bfp");
    end

    // Back-pressure from the beamformer and a busy buffer
    if (test == "all" || test == "backpressure") begin
      grant_percent = 40;
      ready_percent = 25;
      job_percent   = 100;
      for (int k = 0; k < 8; k++)
        add_section(1 + $urandom_range(15), 1 + $urandom_range(1), 1 + $urandom_range(40),
                    $urandom_range(200), $urandom_range(1), $urandom_range(4095), 4, k % 2, 0, 0);
      drain("backpressure");
    end

    // Sections that run across the end of the buffer ring
    if (test == "all" || test == "ring") begin
      grant_percent = 80;
      ready_percent = 80;
      cursor = 1022 * 32 + 3;
      for (int k = 0; k < 4; k++)
        add_section(7 + k, METHOD_BFP, 6, 0, 0, 0, 4, 1, 0, 0);
      drain("ring");
    end

    // Quarter reset while a PRB waits in the port
    if (test == "all" || test == "quarter_reset") begin
      grant_percent = 90;
      ready_percent = 70;
      for (int k = 0; k < 10; k++)
        add_section(9, METHOD_BFP, 20, 0, 0, 0, 4, 1, 0, 0);
      repeat (200) @(posedge clk_core);
      quarter_reset_pulse(3);
      repeat (200) @(posedge clk_core);
      quarter_reset_pulse(1);
      drain("quarter_reset");
    end

    // Sustained 273-PRB sections of 9-bit block floating point, no back-pressure
    if (test == "all" || test == "throughput") begin
      grant_percent = 100;
      ready_percent = 100;
      job_percent   = 100;
      repeat (100) @(posedge clk_core);
      measuring = 1;
      measured  = 0;
      for (int k = 0; k < 3; k++)
        add_section(9, METHOD_BFP, 273, 0, 0, 0, 4 + 18 + 12, 1, 0, 0);
      for (int k = 0; k < 20; k++)
        add_section(9, METHOD_BFP, 10, 10 * k, 0, 0, 4, k == 19, 0, 0);
      drain("throughput");
      measuring = 0;
      $display("FIGURE dl_prb_per_cycle %0.4f", real'(measured - 1) / real'(last_cycle - first_cycle));
      $display("FIGURE dl_mprbps %0.1f", 1125.0 * real'(measured - 1) / real'(last_cycle - first_cycle));
      if (real'(measured - 1) / real'(last_cycle - first_cycle) < ((LANES == 2) ? 183.5 / 1125.0 : 244.6 / 1125.0))
        fail("sustained rate below the specification's load");
    end

    // 16-bit sections with a quarter of the reads refused, as when the parser
    // writes; the two fill most of the 32 KiB ring
    if (test == "all" || test == "throughput_wide") begin
      grant_percent = 75;
      ready_percent = 100;
      job_percent   = 100;
      repeat (100) @(posedge clk_core);
      measuring = 1;
      measured  = 0;
      add_section(16, METHOD_BFP, 273, 0, 0, 0, 34, 1, 0, 0);
      add_section(16, METHOD_NONE, 273, 0, 0, 0, 34, 1, 0, 0);
      drain("throughput_wide");
      measuring = 0;
      $display("FIGURE dl_wide_prb_per_cycle %0.4f", real'(measured - 1) / real'(last_cycle - first_cycle));
      if (real'(measured - 1) / real'(last_cycle - first_cycle) < ((LANES == 2) ? 183.5 / 1125.0 : 244.6 / 1125.0))
        fail("sustained 16-bit rate below the specification's load");
    end

    if (sections_done != sections_sent)
      fail($sformatf("%0d section_done pulses for %0d sections", sections_done, sections_sent));
    if (packets_counted != packets_expected)
      fail($sformatf("%0d packets delivered counted, %0d expected", packets_counted, packets_expected));
    if (drops_counted != drops_expected)
      fail($sformatf("%0d PRBs counted dropped, %0d expected", drops_counted, drops_expected));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
