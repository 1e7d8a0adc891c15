// =============================================================================
// dl_front_tb.sv         Unit testbench of the downlink front units
// =============================================================================

`timescale 1ns / 1ps

module dl_front_tb;

  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  // Core edges at 1, 3, 5 ns; half edges at 1, 5, 9 ns, where phase becomes 0
  // or 2.
  logic       core_clk    = 1'b0;
  logic       half_clk    = 1'b0;
  logic [1:0] phase       = 2'd3;
  logic       core_reset  = 1'b1;
  logic       half_reset  = 1'b1;
  logic       half_gate_n = 1'b0;
  logic       dl_enable   = 1'b0;

  initial begin
    #1;
    forever begin
      core_clk = 1'b1;
      #1;
      core_clk = 1'b0;
      #1;
    end
  end

  initial begin
    #1;
    forever begin
      half_clk = 1'b1;
      #2;
      half_clk = 1'b0;
      #2;
    end
  end

  always @(posedge core_clk) begin
    phase <= phase + 2'd1;
  end

  // ===========================================================================
  // Units
  // ===========================================================================

  logic [255:0] fh_rx_data  = '0;
  logic [31:0]  fh_rx_keep  = '0;
  logic         fh_rx_last  = 1'b0;
  logic         fh_rx_error = 1'b0;
  logic         fh_rx_valid = 1'b0;
  logic         fh_rx_ready;

  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic [31:0]  rx_keep;
  logic         rx_last;
  logic         rx_error;
  logic         rx_cut;

  logic         lookup_valid;
  logic [8:0]   lookup_index;
  logic [63:0]  lookup_data;
  logic         table_request    = 1'b0;
  logic         table_write      = 1'b0;
  logic [8:0]   table_index      = '0;
  logic [63:0]  table_write_data = '0;
  logic         table_done;
  logic [63:0]  table_read_data;

  logic         write_valid;
  logic [9:0]   write_line;
  logic [255:0] write_data;
  logic         read_request = 1'b0;
  logic [9:0]   read_line    = '0;
  logic         read_grant;
  logic         read_valid;
  logic [255:0] read_data;

  logic         space_request;
  logic [10:0]  space_lines;
  logic         space_grant;
  logic [9:0]   space_line;
  logic [7:0]   space_descriptor;
  logic         descriptor_valid;
  logic [7:0]   descriptor_index;
  logic [33:0]  descriptor_low;
  logic [33:0]  descriptor_high;
  logic         packet_commit;
  logic         packet_abort;
  logic [4:0]   packet_eaxc;
  logic [7:0]   packet_sequence;
  logic [23:0]  packet_symbol;
  logic [10:0]  packet_lines;
  logic [5:0]   packet_sections;

  logic         job_valid;
  logic         job_ready    = 1'b0;
  logic [9:0]   job_line;
  logic [4:0]   job_byte;
  logic [8:0]   job_prb_count;
  logic [8:0]   job_start_prb;
  logic [14:0]  job_beam;
  logic [3:0]   job_width;
  logic [1:0]   job_method;
  logic         job_csf;
  logic [11:0]  job_scaler;
  logic [4:0]   job_layer;
  logic [23:0]  job_symbol;
  logic         job_packet_last;
  logic         section_done = 1'b0;

  logic         dl_busy;
  logic         event_dl_packet;
  logic         event_dl_late;
  logic         event_dl_duplicate;
  logic         event_dl_far;
  logic         event_dl_lost;
  logic         event_dl_bad;
  logic         event_dl_rx_cut;

  fh_rx_port u_fh_rx_port (
    .clk_half    (half_clk),
    .clk_core    (core_clk),
    .half_reset  (half_reset),
    .half_gate_n (half_gate_n),
    .core_reset  (core_reset),
    .phase       (phase),
    .fh_rx_data  (fh_rx_data),
    .fh_rx_keep  (fh_rx_keep),
    .fh_rx_last  (fh_rx_last),
    .fh_rx_error (fh_rx_error),
    .fh_rx_valid (fh_rx_valid),
    .fh_rx_ready (fh_rx_ready),
    .rx_valid    (rx_valid),
    .rx_ready    (rx_ready),
    .rx_data     (rx_data),
    .rx_keep     (rx_keep),
    .rx_last     (rx_last),
    .rx_error    (rx_error),
    .rx_cut      (rx_cut)
  );

  parser u_parser (
    .clk              (core_clk),
    .reset            (core_reset),
    .dl_enable        (dl_enable),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_error         (rx_error),
    .rx_cut           (rx_cut),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_data      (lookup_data),
    .write_valid      (write_valid),
    .write_line       (write_line),
    .write_data       (write_data),
    .space_request    (space_request),
    .space_lines      (space_lines),
    .space_grant      (space_grant),
    .space_line       (space_line),
    .space_descriptor (space_descriptor),
    .descriptor_valid (descriptor_valid),
    .descriptor_index (descriptor_index),
    .descriptor_low   (descriptor_low),
    .descriptor_high  (descriptor_high),
    .packet_commit    (packet_commit),
    .packet_abort     (packet_abort),
    .packet_eaxc      (packet_eaxc),
    .packet_sequence  (packet_sequence),
    .packet_symbol    (packet_symbol),
    .packet_lines     (packet_lines),
    .packet_sections  (packet_sections),
    .event_dl_bad     (event_dl_bad),
    .event_dl_rx_cut  (event_dl_rx_cut)
  );

  section_table u_section_table (
    .clk              (core_clk),
    .reset            (core_reset),
    .lookup_valid     (lookup_valid),
    .lookup_index     (lookup_index),
    .lookup_data      (lookup_data),
    .table_request    (table_request),
    .table_write      (table_write),
    .table_index      (table_index),
    .table_write_data (table_write_data),
    .table_done       (table_done),
    .table_read_data  (table_read_data)
  );

  packet_buffer u_packet_buffer (
    .clk          (core_clk),
    .reset        (core_reset),
    .write_valid  (write_valid),
    .write_line   (write_line),
    .write_data   (write_data),
    .read_request (read_request),
    .read_line    (read_line),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  reorder u_reorder (
    .clk                (core_clk),
    .reset              (core_reset),
    .dl_enable          (dl_enable),
    .space_request      (space_request),
    .space_lines        (space_lines),
    .space_grant        (space_grant),
    .space_line         (space_line),
    .space_descriptor   (space_descriptor),
    .descriptor_valid   (descriptor_valid),
    .descriptor_index   (descriptor_index),
    .descriptor_low     (descriptor_low),
    .descriptor_high    (descriptor_high),
    .packet_commit      (packet_commit),
    .packet_abort       (packet_abort),
    .packet_eaxc        (packet_eaxc),
    .packet_sequence    (packet_sequence),
    .packet_symbol      (packet_symbol),
    .packet_lines       (packet_lines),
    .packet_sections    (packet_sections),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_line           (job_line),
    .job_byte           (job_byte),
    .job_prb_count      (job_prb_count),
    .job_start_prb      (job_start_prb),
    .job_beam           (job_beam),
    .job_width          (job_width),
    .job_method         (job_method),
    .job_csf            (job_csf),
    .job_scaler         (job_scaler),
    .job_layer          (job_layer),
    .job_symbol         (job_symbol),
    .job_packet_last    (job_packet_last),
    .section_done       (section_done),
    .dl_busy            (dl_busy),
    .event_dl_packet    (event_dl_packet),
    .event_dl_late      (event_dl_late),
    .event_dl_duplicate (event_dl_duplicate),
    .event_dl_far       (event_dl_far),
    .event_dl_lost      (event_dl_lost)
  );

  // ===========================================================================
  // Event counters
  // ===========================================================================

  int count_packet;
  int count_late;
  int count_duplicate;
  int count_far;
  int count_lost;
  int count_bad;
  int count_cut;
  int errors;

  always @(posedge core_clk) begin
    if (!core_reset) begin
      count_packet    += int'(event_dl_packet);
      count_late      += int'(event_dl_late);
      count_duplicate += int'(event_dl_duplicate);
      count_far       += int'(event_dl_far);
      count_lost      += int'(event_dl_lost);
      count_bad       += int'(event_dl_bad);
      count_cut       += int'(event_dl_rx_cut);
    end
  end

  task automatic fail(input string message);
    $display("BENCH FAIL %0t %s", $time, message);
    errors++;
  endtask

  // counts at the start of a test
  int base_late;
  int base_duplicate;
  int base_far;
  int base_lost;

  task automatic mark_counts();
    base_late      = count_late;
    base_duplicate = count_duplicate;
    base_far       = count_far;
    base_lost      = count_lost;
  endtask

  task automatic check_counts(input string name, input int late, input int duplicate, input int far,
                              input int lost);
    if (count_late - base_late != late || count_duplicate - base_duplicate != duplicate
        || count_far - base_far != far || count_lost - base_lost != lost) begin
      fail($sformatf("%s: late %0d, duplicate %0d, far %0d, lost %0d; expected %0d, %0d, %0d, %0d", name,
                     count_late - base_late, count_duplicate - base_duplicate, count_far - base_far,
                     count_lost - base_lost, late, duplicate, far, lost));
    end
  endtask

  // far commits that wait for a readout start, and half_clk cycles in which
  // the MAC is held off
  int waits;
  bit mac_gaps = 1'b1;
  int mac_held = 0;

  // funnel stand-in state: taking a job, random stalls, held by a test
  bit funnel_busy   = 1'b0;
  bit funnel_random = 1'b0;
  bit funnel_hold   = 1'b0;

  always @(posedge core_clk) begin
    if (!core_reset && u_reorder.operation_classify && u_reorder.wait_far) begin
      waits++;
    end
  end

  // Cycles of the header, commit, readout start and last section done of
  // each packet of eAxC 7, by sequence ID
  longint core_cycle = 0;
  longint header_cycle  [int];
  longint commit_cycle  [int];
  longint advance_cycle [int];
  longint done_cycle    [int];
  bit     request_seen  = 1'b0;

  always @(posedge core_clk) begin
    core_cycle++;
    request_seen <= u_parser.space_request;
    if (u_parser.space_request && !request_seen && u_parser.frame_eaxc == 5'd7) begin
      header_cycle[int'(u_parser.frame_sequence)] = core_cycle;
    end
    if (packet_commit && packet_eaxc == 5'd7) begin
      commit_cycle[int'(packet_sequence)] = core_cycle;
    end
    if (u_reorder.flight_push && u_reorder.read_eaxc == 5'd7) begin
      advance_cycle[int'(u_reorder.read_sequence)] = core_cycle;
    end
    if (u_reorder.done_mark && u_reorder.flight_eaxc[u_reorder.flight_read_pointer] == 5'd7) begin
      done_cycle[int'(u_reorder.flight_sequence[u_reorder.flight_read_pointer])] = core_cycle;
    end
  end

  // A readout starts only on a window whose slot 0 holds a packet, and
  // the advance finds it there.
  always @(posedge core_clk) begin
    if (!core_reset && u_reorder.read_pick && !u_reorder.readable[u_reorder.winner]) begin
      fail($sformatf("readout picked eAxC %0d with slot 0 empty", u_reorder.winner));
    end
    if (!core_reset && u_reorder.operation_classify && u_reorder.operation_kind == 2'd1
        && !u_reorder.current_stored[u_reorder.current_expected[1:0]]) begin
      fail("advance of a window with slot 0 empty");
    end
    if (!core_reset && u_reorder.operation_classify && u_reorder.operation_kind == 2'd2
        && (u_reorder.current_stored == 4'd0 || u_reorder.current_stored[u_reorder.current_expected[1:0]])) begin
      fail("lost-gap declaration on a window without a gap below a stored packet");
    end
  end

  // ===========================================================================
  // Section table entries
  // ===========================================================================

  // Section IDs used by every eAxC:
  //   1 block floating point W 9     2 block floating point W 10
  //   3 uncompressed                 4 modulation W 2, csf 1, scaler 2048
  //   5 entry not valid              6 block floating point W 1, PRBs 100 to 119
  //   7 block floating point W 16    8 modulation W 5, csf 0, scaler 1000
  //   9 block floating point W 1     10 modulation W 1
  function automatic logic [63:0] entry_of(input int eaxc, input int section);
    logic [63:0] entry;
    int          width;
    int          method;
    int          start;
    int          count;
    int          csf;
    int          scaler;
    width  = 9;
    method = 1;
    start  = 0;
    count  = 273;
    csf    = 0;
    scaler = 0;
    case (section)
      2: width = 10;
      3: begin
        method = 0;
        width  = 5;
      end
      4: begin
        method = 2;
        width  = 2;
        csf    = 1;
        scaler = 2048;
      end
      6: begin
        width = 1;
        start = 100;
        count = 20;
      end
      7: width = 0;
      8: begin
        method = 2;
        width  = 5;
        scaler = 1000;
      end
      9: width = 1;
      10: begin
        method = 2;
        width  = 1;
      end
      default: begin
      end
    endcase
    entry        = '0;
    entry[14:0]  = 15'(1000 + 16 * eaxc + section);
    entry[23:15] = 9'(start);
    entry[32:24] = 9'(count);
    entry[36:33] = 4'(width);
    entry[38:37] = 2'(method);
    entry[39]    = 1'(csf);
    entry[51:40] = 12'(scaler);
    entry[63]    = section != 5;
    return entry;
  endfunction

  task automatic table_access(input bit write, input int index, input logic [63:0] data,
                              output logic [63:0] result);
    @(posedge core_clk);
    #0.2;
    table_request    = 1'b1;
    table_write      = write;
    table_index      = 9'(index);
    table_write_data = data;
    do begin
      @(posedge core_clk);
      #0.2;
    end while (!table_done);
    result        = table_read_data;
    table_request = 1'b0;
  endtask

  task automatic program_table(input int eaxc);
    logic [63:0] result;
    for (int section = 1; section <= 10; section++) begin
      table_access(1'b1, 16 * eaxc + section, entry_of(eaxc, section), result);
    end
    table_access(1'b0, 16 * eaxc + 4, '0, result);
    if (result !== entry_of(eaxc, 4)) begin
      fail($sformatf("section table read back %h", result));
    end
  endtask

  // ===========================================================================
  // Frames
  // ===========================================================================

  typedef struct {
    int section;
    int start;
    int count;
  } section_t;

  // expected packets, keyed by their symbol field, which each test keeps unique
  int expect_sections [int];
  int expect_eaxc     [int];
  int expect_sequence [int];
  bit expect_deliver  [int];
  int delivered       [$];
  int expect_start    [int];
  int expect_count    [int];
  int expect_id       [int];
  int next_symbol = 1;

  function automatic logic [7:0] payload_byte(input int symbol, input int section, input int index);
    return 8'((symbol * 131 + section * 29 + index * 7 + (index >> 8) * 3) ^ (index >> 3));
  endfunction

  function automatic int prb_bytes(input int eaxc, input int section);
    logic [63:0] entry;
    int          width;
    entry = entry_of(eaxc, section);
    width = (entry[38:37] == 2'd0 || entry[36:33] == 4'd0) ? 16 : int'(entry[36:33]);
    return 3 * width + ((entry[38:37] == 2'd1) ? 1 : 0);
  endfunction

  task automatic build_frame(input int eaxc, input int sequence_id, input int symbol,
                             input section_t sections [$], output logic [7:0] frame [$]);
    int payload;
    frame.delete();
    for (int i = 0; i < 12; i++) begin
      frame.push_back(8'(i * 17 + 3));
    end
    frame.push_back(8'hAE);
    frame.push_back(8'hFE);
    frame.push_back(8'h10);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'h00);
    frame.push_back(8'(eaxc));
    frame.push_back(8'(sequence_id));
    frame.push_back(8'h80);
    frame.push_back(8'h90);
    frame.push_back(8'(symbol >> 16));
    frame.push_back(8'(symbol >> 8));
    frame.push_back(8'(symbol));
    foreach (sections[s]) begin
      int length;
      frame.push_back(8'(sections[s].section >> 4));
      frame.push_back({4'(sections[s].section), 2'b00, 2'(sections[s].start >> 8)});
      frame.push_back(8'(sections[s].start));
      frame.push_back(8'(sections[s].count));
      length = ((sections[s].count == 0) ? 273 : sections[s].count) * prb_bytes(eaxc, sections[s].section & 15);
      for (int i = 0; i < length; i++) begin
        frame.push_back(payload_byte(symbol, s, i));
      end
    end
    payload   = frame.size() - 18;
    frame[16] = 8'(payload >> 8);
    frame[17] = 8'(payload);
  endtask

  always @(posedge half_clk) begin
    mac_held += int'(fh_rx_valid && !fh_rx_ready);
  end

  // The skid FIFO must never be written while full.
  always @(posedge core_clk) begin
    if (u_fh_rx_port.fifo_push && u_fh_rx_port.fifo_full && !u_fh_rx_port.fifo_pop) begin
      fail("receive FIFO written while full");
    end
  end

  // Sends a frame on fh_rx_ at half_clk. A cut beat number drops the half
  // reset on the frame before that beat.
  task automatic send_frame(input logic [7:0] frame [$], input bit frame_error, input int cut_beat);
    int beats;
    beats = (frame.size() + 31) / 32;
    for (int beat = 0; beat < beats; beat++) begin
      @(posedge half_clk);
      #0.2;
      if (beat == cut_beat) begin
        fh_rx_valid = 1'b0;
        half_gate_n = 1'b0;
        @(posedge half_clk);
        #0.2;
        half_reset = 1'b1;
        repeat (3) @(posedge half_clk);
        #0.2;
        half_gate_n = 1'b1;
        @(posedge half_clk);
        #0.2;
        half_reset = 1'b0;
        return;
      end
      while (mac_gaps && $urandom_range(0, 3) == 0) begin
        fh_rx_valid = 1'b0;
        @(posedge half_clk);
        #0.2;
      end
      fh_rx_valid = 1'b1;
      fh_rx_last  = beat == beats - 1;
      fh_rx_error = frame_error && (beat == beats - 1);
      fh_rx_keep  = '0;
      fh_rx_data  = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * beat + i < frame.size()) begin
          fh_rx_keep[i]         = 1'b1;
          fh_rx_data[8 * i +: 8] = frame[32 * beat + i];
        end
      end
      while (!fh_rx_ready) begin
        @(posedge half_clk);
        #0.2;
      end
    end
    @(posedge half_clk);
    #0.2;
    fh_rx_valid = 1'b0;
  endtask

  // Builds, records and sends one packet; deliver says whether it must come out.
  task automatic send_packet(input int eaxc, input int sequence_id, input section_t sections [$],
                             input bit deliver);
    logic [7:0] frame [$];
    int         symbol;
    symbol = next_symbol;
    next_symbol++;
    build_frame(eaxc, sequence_id, symbol, sections, frame);
    expect_sections[symbol] = sections.size();
    expect_eaxc[symbol]     = eaxc;
    expect_sequence[symbol] = sequence_id;
    expect_deliver[symbol]  = deliver;
    foreach (sections[s]) begin
      expect_start[symbol * 64 + s] = sections[s].start;
      expect_count[symbol * 64 + s] = (sections[s].count == 0) ? 273 : sections[s].count;
      expect_id[symbol * 64 + s]    = sections[s].section;
    end
    send_frame(frame, 1'b0, -1);
  endtask

  // Sends a frame that must be dropped as bad, built by the caller's recipe.
  task automatic send_bad(input int eaxc, input int sequence_id, input section_t sections [$],
                          input int kind);
    logic [7:0] frame [$];
    build_frame(eaxc, sequence_id, next_symbol, sections, frame);
    next_symbol++;
    case (kind)
      0: send_frame(frame, 1'b1, -1);
      1: begin
        frame[13] = 8'hFF;
        send_frame(frame, 1'b0, -1);
      end
      2: begin
        frame.push_back(8'h55);
        send_frame(frame, 1'b0, -1);
      end
      3: begin
        void'(frame.pop_back());
        send_frame(frame, 1'b0, -1);
      end
      default: send_frame(frame, 1'b0, -1);
    endcase
  endtask

  task automatic send_cut(input int eaxc, input int sequence_id, input section_t sections [$],
                          input int cut_beat);
    logic [7:0] frame [$];
    build_frame(eaxc, sequence_id, next_symbol, sections, frame);
    next_symbol++;
    send_frame(frame, 1'b0, cut_beat);
  endtask

  // Sends a 20-PRB packet behind a waiting far packet. A timer releases the
  // funnel 400 cycles later and checks that the MAC was held off meanwhile.
  int release_countdown = 0;
  int release_held;

  initial begin
    forever begin
      @(posedge core_clk);
      if (release_countdown > 0) begin
        release_countdown--;
        if (release_countdown == 0) begin
          #0.2;
          if (mac_held - release_held < 100) begin
            fail($sformatf("far packet waiting: fh_rx_ready low for only %0d half_clk cycles",
                           mac_held - release_held));
          end
          funnel_hold = 1'b0;
        end
      end
    end
  end

  task automatic far_wait_release(input int eaxc, input int sequence_id);
    section_t long_section [$];
    long_section      = '{'{1, 0, 20}};
    release_held      = mac_held;
    release_countdown = 400;
    send_packet(eaxc, sequence_id, long_section, 1'b1);
  endtask

  // ===========================================================================
  // Funnel stand-in
  // ===========================================================================

  // Takes one job at a time, reads its bytes through the buffer's read port
  // and checks them against the frame that carried the section.
  int job_section [int];
  int first_line  [int];

  initial begin
    forever begin
      @(posedge core_clk);
      #0.2;
      if (funnel_random && $urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 20)) @(posedge core_clk);
        #0.2;
      end
      if (job_valid && !core_reset && !funnel_hold) begin
        int          symbol;
        int          index;
        int          key;
        int          length;
        int          line;
        int          position;
        int          collected;
        int          prb;
        int          width;
        logic [7:0]  got [$];
        logic [63:0] entry;

        funnel_busy = 1'b1;
        got.delete();
        symbol = int'(job_symbol);
        if (!expect_sections.exists(symbol)) begin
          fail($sformatf("job of an unknown packet %0d", symbol));
        end
        if (!job_section.exists(symbol)) begin
          job_section[symbol] = 0;
        end
        index = job_section[symbol];
        job_section[symbol]++;
        key    = symbol * 64 + index;
        entry  = entry_of(int'(job_layer), expect_id[key] & 15);
        width  = (job_width == 4'd0) ? 16 : int'(job_width);
        prb    = 3 * width + ((job_method == 2'd1) ? 1 : 0);
        length = int'(job_prb_count) * prb;

        if (index == 0) begin
          first_line[symbol] = int'(job_line);
        end
        if (int'(job_layer) != expect_eaxc[symbol]) fail("job layer");
        if (int'(job_prb_count) != expect_count[key]) fail($sformatf("job PRB count %0d", job_prb_count));
        if (int'(job_start_prb) != expect_start[key]) fail("job start PRB");
        if (job_beam != entry[14:0]) fail("job beam");
        if (job_method != entry[38:37]) fail("job method");
        if (job_method != 2'd0 && job_width != entry[36:33]) fail("job width");
        if (job_method == 2'd0 && job_width != 4'd0) fail("job width of an uncompressed section");
        if (job_csf != entry[39]) fail("job csf");
        if (job_scaler != entry[51:40]) fail("job scaler");
        if (job_packet_last != (index == expect_sections[symbol] - 1)) fail("job packet last");

        line     = int'(job_line);
        position = int'(job_byte);
        job_ready = 1'b1;
        @(posedge core_clk);
        #0.2;
        job_ready = 1'b0;

        collected = 0;
        while (collected < length) begin
          read_request = 1'b1;
          read_line    = 10'(line);
          #0.1;
          while (!read_grant) begin
            @(posedge core_clk);
            #0.2;
          end
          @(posedge core_clk);
          #0.2;
          read_request = 1'b0;
          repeat (2) @(posedge core_clk);
          #0.2;
          if (!read_valid) fail("read data not valid three cycles after the grant");
          for (int i = position; i < 32 && collected < length; i++) begin
            got.push_back(read_data[8 * i +: 8]);
            collected++;
          end
          position = 0;
          line     = (line + 1) % 1024;
        end
        foreach (got[i]) begin
          if (got[i] !== payload_byte(symbol, index, i)) begin
            fail($sformatf("packet %0d section %0d byte %0d is %h", symbol, index, i, got[i]));
            break;
          end
        end

        section_done = 1'b1;
        @(posedge core_clk);
        #0.2;
        section_done = 1'b0;
        if (index == expect_sections[symbol] - 1) begin
          delivered.push_back(symbol);
        end
        funnel_busy = 1'b0;
      end
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  task automatic wait_idle(input int cycles);
    int quiet;
    quiet = 0;
    while (quiet < cycles) begin
      @(posedge core_clk);
      quiet = (job_valid || rx_valid || fh_rx_valid || funnel_busy) ? 0 : quiet + 1;
    end
  endtask

  // Delivered packets of one eAxC, in order, against the expected sequence_id IDs.
  task automatic check_order(input string name, input int eaxc, input int sequences [$]);
    int got [$];
    foreach (delivered[i]) begin
      if (expect_eaxc[delivered[i]] == eaxc) begin
        got.push_back(expect_sequence[delivered[i]]);
      end
    end
    if (got != sequences) begin
      fail($sformatf("%s: eAxC %0d delivered %p, expected %p", name, eaxc, got, sequences));
    end
  endtask

  task automatic check_count(input string name, input int got, input int expected);
    if (got != expected) begin
      fail($sformatf("%s: %0d, expected %0d", name, got, expected));
    end
  endtask

  // ===========================================================================
  // Tests
  // ===========================================================================

  int       section_choice [8] = '{1, 2, 3, 4, 7, 8, 9, 10};
  section_t one_section [$];
  section_t sections    [$];

  initial begin
    errors = 0;
    repeat (8) @(posedge core_clk);
    #0.2;
    core_reset = 1'b0;
    @(posedge half_clk);
    #0.2;
    half_gate_n = 1'b1;
    @(posedge half_clk);
    #0.2;
    half_reset = 1'b0;
    dl_enable  = 1'b1;

    for (int e = 0; e < 32; e++) begin
      program_table(e);
    end

    // two sections, the second header straddling beats 1 and 2 at byte 61
    sections = '{'{2, 0, 1}, '{1, 17, 5}};
    send_packet(1, 0, sections, 1'b1);
    sections = '{'{3, 0, 2}, '{4, 5, 10}, '{1, 20, 3}, '{8, 200, 73}};
    send_packet(1, 1, sections, 1'b1);
    wait_idle(200);
    check_order("two sections", 1, '{0, 1});

    // bad frames rewind their lines
    one_section = '{'{1, 0, 40}};
    send_packet(2, 0, one_section, 1'b1);
    send_bad(2, 1, one_section, 0);
    send_bad(2, 1, one_section, 1);
    send_bad(2, 1, one_section, 2);
    send_bad(2, 1, one_section, 3);
    sections = '{'{5, 0, 4}};
    send_bad(2, 1, sections, 4);
    sections = '{'{6, 90, 20}};
    send_bad(2, 1, sections, 4);
    send_packet(2, 1, one_section, 1'b1);
    wait_idle(200);
    check_order("bad frames", 2, '{0, 1});
    check_count("bad frames counted", count_bad, 6);
    if (first_line[next_symbol - 1] != (first_line[next_symbol - 8] + 36) % 1024) begin
      fail($sformatf("lines not rewound: %0d after %0d", first_line[next_symbol - 1], first_line[next_symbol - 8]));
    end

    // out of order within the window
    one_section = '{'{2, 0, 3}};
    send_packet(3, 0, one_section, 1'b1);
    wait_idle(100);
    send_packet(3, 2, one_section, 1'b1);
    send_packet(3, 3, one_section, 1'b1);
    send_packet(3, 1, one_section, 1'b1);
    send_packet(3, 5, one_section, 1'b1);
    send_packet(3, 4, one_section, 1'b1);
    wait_idle(200);
    check_order("out of order", 3, '{0, 1, 2, 3, 4, 5});

    // late and duplicate packets in the window
    mark_counts();
    send_packet(4, 10, one_section, 1'b1);
    wait_idle(100);
    send_packet(4, 9, one_section, 1'b0);
    send_packet(4, 12, one_section, 1'b1);
    send_packet(4, 12, one_section, 1'b0);
    send_packet(4, 11, one_section, 1'b1);
    wait_idle(100);
    check_order("late and duplicate", 4, '{10, 11, 12});
    check_counts("late and duplicate", 1, 1, 0, 0);

    // far packets: the missing IDs at the bottom of the window are declared
    // lost until the packet fits, and the packet is stored
    mark_counts();
    send_packet(4, 20, one_section, 1'b1);
    send_packet(4, 13, one_section, 1'b0);
    send_packet(4, 17, one_section, 1'b1);
    send_packet(4, 18, one_section, 1'b1);
    send_packet(4, 19, one_section, 1'b1);
    wait_idle(100);
    check_order("far into an empty window", 4, '{10, 11, 12, 17, 18, 19, 20});
    check_counts("far into an empty window", 1, 0, 1, 4);

    // A far packet behind a stored packet in slot 0 waits, with fh_rx_ready
    // low, until that packet's readout starts. The funnel holds the first
    // job, so the readout of 23 cannot start and 28 waits twice; it counts
    // as far once.
    mark_counts();
    waits = 0;
    funnel_hold = 1'b1;
    for (int sequence_id = 21; sequence_id <= 24; sequence_id++) begin
      send_packet(4, sequence_id, one_section, 1'b1);
    end
    send_packet(4, 28, one_section, 1'b1);
    far_wait_release(4, 25);
    send_packet(4, 26, one_section, 1'b1);
    send_packet(4, 27, one_section, 1'b1);
    wait_idle(100);
    check_order("far behind slot 0", 4, '{10, 11, 12, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28});
    check_counts("far behind slot 0", 0, 0, 1, 0);
    if (waits < 2) fail($sformatf("far behind slot 0: %0d waits", waits));

    // The missing 31 is declared lost first, then 36 waits for 32.
    mark_counts();
    waits = 0;
    funnel_hold = 1'b1;
    send_packet(4, 29, one_section, 1'b1);
    send_packet(4, 30, one_section, 1'b1);
    send_packet(4, 32, one_section, 1'b1);
    send_packet(4, 36, one_section, 1'b1);
    far_wait_release(4, 33);
    send_packet(4, 34, one_section, 1'b1);
    send_packet(4, 35, one_section, 1'b1);
    wait_idle(100);
    check_order("far behind a gap and slot 1", 4, '{10, 11, 12, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28,
                                                    29, 30, 32, 33, 34, 35, 36});
    check_counts("far behind a gap and slot 1", 0, 0, 1, 1);
    if (waits < 1) fail("far behind a gap and slot 1: no wait");

    // the far limit: d = 127 is far, d = 128 is late
    mark_counts();
    send_packet(4, 164, one_section, 1'b1);
    send_packet(4, 161, one_section, 1'b1);
    send_packet(4, 162, one_section, 1'b1);
    send_packet(4, 163, one_section, 1'b1);
    wait_idle(100);
    send_packet(4, 37, one_section, 1'b0);
    wait_idle(100);
    check_order("far by 127", 4, '{10, 11, 12, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28,
                                   29, 30, 32, 33, 34, 35, 36, 161, 162, 163, 164});
    check_counts("far by 127", 1, 0, 1, 124);

    // a repeat of a packet being read out is a duplicate, and late once the
    // packet has left
    mark_counts();
    funnel_hold = 1'b1;
    send_packet(4, 165, one_section, 1'b1);
    send_packet(4, 165, one_section, 1'b0);
    send_packet(4, 166, one_section, 1'b1);
    send_packet(4, 166, one_section, 1'b0);
    send_packet(4, 165, one_section, 1'b0);
    repeat (50) @(posedge core_clk);
    #0.2;
    funnel_hold = 1'b0;
    wait_idle(100);
    send_packet(4, 165, one_section, 1'b0);
    send_packet(4, 166, one_section, 1'b0);
    wait_idle(100);
    check_order("repeat during readout", 4, '{10, 11, 12, 17, 18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28,
                                              29, 30, 32, 33, 34, 35, 36, 161, 162, 163, 164, 165, 166});
    check_counts("repeat during readout", 2, 3, 0, 0);

    // Counterexample: after one loss, packets in order beyond the window all
    // come out and only the lost ID is counted.
    mark_counts();
    one_section = '{'{2, 0, 3}};
    send_packet(6, 9, one_section, 1'b1);
    wait_idle(100);
    for (int sequence_id = 11; sequence_id <= 30; sequence_id++) begin
      send_packet(6, sequence_id, one_section, 1'b1);
    end
    wait_idle(200);
    begin
      int sequences [$];
      sequences.push_back(9);
      for (int sequence_id = 11; sequence_id <= 30; sequence_id++) begin
        sequences.push_back(sequence_id);
      end
      check_order("one loss, then in order", 6, sequences);
    end
    check_counts("one loss, then in order", 0, 0, 1, 1);

    // Counterexample: header X + 1 against the readout of packet X. Two
    // packets of eAxC 15 held at the funnel keep the readout of X waiting, and
    // the funnel is released 0 to 79 cycles after X, so the readout start and
    // the free of X meet the header and the commit of X + 1 on the same cycle
    // and on either side of it. The second pass sends X + 1 bad first, so an
    // abort meets them too.
    mark_counts();
    begin
      int expected_held [$];
      int expected [$];
      longint spread [3][2];
      bit     seen [3][longint];
      foreach (spread[i]) begin
        spread[i] = '{1000, -1000};
      end
      mac_gaps = 1'b0;
      for (int round = 0; round < 160; round++) begin
        int sequence_id;
        sequence_id = (40 + 2 * round) % 256;
        one_section = '{'{1, 0, 1}};
        funnel_hold = 1'b1;
        send_packet(15, (2 * round) % 256, one_section, 1'b1);
        send_packet(15, (2 * round + 1) % 256, one_section, 1'b1);
        send_packet(7, sequence_id, one_section, 1'b1);
        fork
          begin
            if (round >= 80) begin
              send_bad(7, sequence_id + 1, one_section, 0);
            end
            send_packet(7, sequence_id + 1, one_section, 1'b1);
          end
          begin
            repeat (round % 80) @(posedge core_clk);
            #0.2;
            funnel_hold = 1'b0;
          end
        join
        wait_idle(60);
        begin
          longint gaps [3];
          gaps[0] = header_cycle[sequence_id + 1] - advance_cycle[sequence_id];
          gaps[1] = header_cycle[sequence_id + 1] - done_cycle[sequence_id];
          gaps[2] = commit_cycle[sequence_id + 1] - done_cycle[sequence_id];
          foreach (gaps[i]) begin
            seen[i][gaps[i]] = 1'b1;
            spread[i][0] = (gaps[i] < spread[i][0]) ? gaps[i] : spread[i][0];
            spread[i][1] = (gaps[i] > spread[i][1]) ? gaps[i] : spread[i][1];
          end
        end
        expected_held.push_back((2 * round) % 256);
        expected_held.push_back((2 * round + 1) % 256);
        expected.push_back(sequence_id);
        expected.push_back(sequence_id + 1);
      end
      check_order("header against readout, held packets", 15, expected_held);
      check_order("header against readout", 7, expected);
      $display("BENCH header of X + 1 from %0d to %0d cycles after the readout start of X", spread[0][0], spread[0][1]);
      $display("BENCH header of X + 1 from %0d to %0d cycles after the last section of X", spread[1][0], spread[1][1]);
      $display("BENCH commit of X + 1 from %0d to %0d cycles after the last section of X", spread[2][0], spread[2][1]);
      mac_gaps = 1'b1;
      for (int i = 0; i < 3; i++) begin
        if (!seen[i].exists(0) || !(seen[i].exists(-1) || seen[i].exists(-2) || seen[i].exists(-3))
            || !(seen[i].exists(1) || seen[i].exists(2) || seen[i].exists(3))) begin
          fail($sformatf("header against readout: alignment %0d not reached on the same cycle and on either side", i));
        end
      end
    end
    check_counts("header against readout", 0, 0, 0, 0);

    // back-to-back 273-PRB frames: the port holds the MAC off only around
    // each frame's header and section
    mac_gaps    = 1'b0;
    mac_held    = 0;
    one_section = '{'{1, 0, 0}};
    for (int sequence_id = 1; sequence_id <= 3; sequence_id++) begin
      send_packet(1, 1 + sequence_id, one_section, 1'b1);
    end
    mac_gaps = 1'b1;
    $display("BENCH three 240-beat frames held the MAC for %0d half_clk cycles", mac_held);
    if (mac_held > 30) fail("receive path slower than the MAC");
    wait_idle(400);
    check_order("back to back", 1, '{0, 1, 2, 3, 4});

    // every header offset within a beat, 32 sections of 7 bytes
    sections.delete();
    for (int i = 0; i < 32; i++) begin
      sections.push_back('{10, i, 1});
    end
    send_packet(5, 0, sections, 1'b1);
    sections.push_back('{10, 40, 1});
    send_bad(5, 1, sections, 4);
    sections.delete();
    for (int i = 0; i < 12; i++) begin
      sections.push_back('{9, 3 * i, i + 1});
    end
    send_packet(5, 1, sections, 1'b1);
    wait_idle(300);
    check_order("header offsets", 5, '{0, 1});
    check_count("bad after 33 sections", count_bad, 87);

    // a full buffer with nothing readable: the lost-gap rule frees it
    mark_counts();
    one_section = '{'{1, 0, 2}};
    for (int e = 8; e <= 12; e++) begin
      send_packet(e, 0, one_section, 1'b1);
    end
    wait_idle(200);
    one_section = '{'{1, 0, 0}};
    for (int e = 8; e <= 12; e++) begin
      send_packet(e, 2, one_section, 1'b1);
    end
    wait_idle(400);
    check_counts("lost after the gap", 0, 0, 0, 1);
    check_order("gap declared lost", 8, '{0, 2});
    mark_counts();
    one_section = '{'{1, 0, 2}};
    send_packet(8, 1, one_section, 1'b0);
    for (int e = 9; e <= 12; e++) begin
      send_packet(e, 1, one_section, 1'b1);
    end
    wait_idle(400);
    check_counts("late after the gap", 1, 0, 0, 0);
    for (int e = 9; e <= 12; e++) begin
      check_order("after the gap", e, '{0, 1, 2});
    end

    // Counterexample: a buffer full of packets that wait for lost
    // predecessors. Packet 10 of eAxCs 24 to 28 is lost, four 241-line
    // packets 11 fill 964 lines and the fifth waits with nothing readable.
    // The gap of eAxC 24, which owns the oldest stored packet, goes first.
    mark_counts();
    begin
      int first;
      one_section = '{'{1, 0, 1}};
      for (int e = 24; e <= 28; e++) begin
        send_packet(e, 9, one_section, 1'b1);
      end
      wait_idle(200);
      first       = delivered.size();
      one_section = '{'{1, 0, 0}};
      for (int e = 24; e <= 28; e++) begin
        send_packet(e, 11, one_section, 1'b1);
      end
      for (int e = 24; e <= 28; e++) begin
        send_packet(e, 12, one_section, 1'b1);
      end
      wait_idle(600);
      check_counts("full buffer of waiting packets", 0, 0, 0, 5);
      for (int e = 24; e <= 28; e++) begin
        check_order("full buffer of waiting packets", e, '{9, 11, 12});
      end
      if (delivered.size() <= first || expect_eaxc[delivered[first]] != 24
          || expect_sequence[delivered[first]] != 11) begin
        fail("full buffer of waiting packets: packet 11 of eAxC 24 not first out");
      end
    end

    // a half reset cuts a frame; one between frames cuts nothing
    one_section = '{'{1, 0, 20}};
    send_packet(13, 0, one_section, 1'b1);
    send_cut(13, 1, one_section, 7);
    send_packet(13, 1, one_section, 1'b1);
    send_cut(13, 2, one_section, 0);
    send_packet(13, 2, one_section, 1'b1);
    wait_idle(200);
    check_order("cut", 13, '{0, 1, 2});
    check_count("cut frames", count_cut, 1);
    check_count("bad after cut", count_bad, 87);

    // disabled downlink: frames are bad, waiting packets drain and windows restart
    mark_counts();
    one_section = '{'{2, 0, 2}};
    send_packet(14, 0, one_section, 1'b1);
    wait_idle(100);
    send_packet(14, 2, one_section, 1'b1);
    wait_idle(100);
    dl_enable = 1'b0;
    send_bad(14, 3, one_section, 4);
    wait_idle(200);
    dl_enable = 1'b1;
    send_packet(14, 90, one_section, 1'b1);
    wait_idle(200);
    check_order("disable", 14, '{0, 2, 90});
    check_count("bad while disabled", count_bad, 88);
    check_counts("lost while disabled", 0, 0, 0, 1);

    // random traffic on eight eAxCs: reordered, lost, repeated and bad frames
    begin
      int sent;
      int bad_sent;
      int next_id [8];
      int order   [$];
      int before_late;
      int before_duplicate;
      int before_far;
      int before_bad;
      int before_delivered;
      int last_id [int];
      before_late      = count_late;
      before_duplicate = count_duplicate;
      before_far       = count_far;
      before_bad       = count_bad;
      before_delivered = delivered.size();
      sent             = 0;
      bad_sent         = 0;
      for (int e = 0; e < 8; e++) begin
        next_id[e] = 200;
      end
      funnel_random = 1'b1;
      for (int round = 0; round < 60; round++) begin
        int e;
        int burst;
        e     = 16 + $urandom_range(0, 7);
        burst = $urandom_range(1, 3);
        order.delete();
        for (int i = 0; i < burst; i++) begin
          order.push_back(next_id[e - 16] + i);
        end
        order.shuffle();
        if ($urandom_range(0, 5) == 0) begin
          void'(order.pop_front());
        end
        if ($urandom_range(0, 5) == 0 && order.size() > 0) begin
          order.push_back(order[0]);
        end
        next_id[e - 16] += burst + (($urandom_range(0, 9) == 0) ? 5 : 0);
        foreach (order[i]) begin
          sections.delete();
          for (int k = 0; k < $urandom_range(1, 3); k++) begin
            int start;
            int count;
            start = $urandom_range(0, 200);
            count = $urandom_range(1, 273 - start);
            sections.push_back('{section_choice[$urandom_range(0, 7)], start, (count > 255) ? 255 : count});
          end
          if ($urandom_range(0, 7) == 0) begin
            send_bad(e, order[i] % 256, sections, 0);
            bad_sent++;
          end else begin
            send_packet(e, order[i] % 256, sections, 1'b0);
            sent++;
          end
        end
      end
      wait_idle(500);
      dl_enable = 1'b0;
      wait_idle(2000);
      dl_enable = 1'b1;
      funnel_random = 1'b0;

      for (int i = before_delivered; i < delivered.size(); i++) begin
        int symbol;
        int e;
        symbol = delivered[i];
        e      = expect_eaxc[symbol];
        expect_deliver[symbol] = 1'b1;
        if (last_id.exists(e)) begin
          int step;
          step = (expect_sequence[symbol] - last_id[e] + 256) % 256;
          if (step == 0 || step > 127) begin
            fail($sformatf("eAxC %0d delivered %0d after %0d", e, expect_sequence[symbol], last_id[e]));
          end
        end
        last_id[e] = expect_sequence[symbol];
      end
      check_count("random traffic accounted", delivered.size() - before_delivered
                  + count_late - before_late + count_duplicate - before_duplicate, sent);
      check_count("random bad frames", count_bad - before_bad, bad_sent);
      $display("BENCH random traffic: %0d sent, %0d delivered, %0d late, %0d duplicate, %0d far, %0d bad",
               sent, delivered.size() - before_delivered, count_late - before_late,
               count_duplicate - before_duplicate, count_far - before_far, bad_sent);
    end

    check_count("packets", count_packet, delivered.size());
    foreach (expect_deliver[symbol]) begin
      int found;
      found = 0;
      foreach (delivered[i]) begin
        found += int'(delivered[i] == symbol);
      end
      if (found != int'(expect_deliver[symbol])) begin
        fail($sformatf("packet %0d delivered %0d times", symbol, found));
      end
    end
    if (dl_busy) fail("downlink busy at the end");

    $display("BENCH front tests done with %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #2000000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
