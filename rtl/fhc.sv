// =============================================================================
// fhc.sv                 Igualada-FHC fronthaul compression engine top
// =============================================================================

module fhc #(
  parameter int LANES = 3
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         scan_clk,
  input  logic         core_rst_n,
  input  logic         half_rst_n,
  input  logic         quarter_rst_n,

  // test control
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out,

  // MAC receive
  input  logic [255:0] fh_rx_data,
  input  logic [31:0]  fh_rx_keep,
  input  logic         fh_rx_last,
  input  logic         fh_rx_error,
  input  logic         fh_rx_valid,
  output logic         fh_rx_ready,

  // MAC transmit
  output logic [255:0] fh_tx_data,
  output logic [31:0]  fh_tx_keep,
  output logic         fh_tx_last,
  output logic         fh_tx_error,
  output logic         fh_tx_valid,
  input  logic         fh_tx_ready,

  // MAC clock
  output logic         fh_clk,

  // beamformer downlink
  output logic [383:0] ant_dl_data,
  output logic [4:0]   ant_dl_layer,
  output logic [23:0]  ant_dl_symbol,
  output logic [8:0]   ant_dl_prb,
  output logic [14:0]  ant_dl_beam,
  output logic         ant_dl_last,
  output logic         ant_dl_valid,
  input  logic         ant_dl_ready,

  // beamformer uplink
  input  logic [383:0] ant_ul_data,
  input  logic [4:0]   ant_ul_layer,
  input  logic [23:0]  ant_ul_symbol,
  input  logic [8:0]   ant_ul_prb,
  input  logic         ant_ul_last,
  input  logic         ant_ul_valid,
  output logic         ant_ul_ready,

  // beamformer clock
  output logic         ant_clk,

  // register access
  output logic         axi_aclk,
  input  logic [15:0]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:0]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic         axi_irq
);


  // ===========================================================================
  // Clocks and resets
  // ===========================================================================

  logic       core_clock;
  logic       half_clock;
  logic       quarter_clock;
  logic [1:0] phase;
  logic       core_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       half_gate_n;
  logic       quarter_gate_n;

  // verilator lint_off UNUSEDSIGNAL
  logic       core_gate_n;
  // verilator lint_on UNUSEDSIGNAL

  clock_reset u_clock_reset (
    .core_clk       (core_clk),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .core_rst_n     (core_rst_n),
    .half_rst_n     (half_rst_n),
    .quarter_rst_n  (quarter_rst_n),
    .core_clock     (core_clock),
    .half_clock     (half_clock),
    .quarter_clock  (quarter_clock),
    .phase          (phase),
    .core_reset     (core_reset),
    .half_reset     (half_reset),
    .quarter_reset  (quarter_reset),
    .core_gate_n    (core_gate_n),
    .half_gate_n    (half_gate_n),
    .quarter_gate_n (quarter_gate_n)
  );

  assign fh_clk   = half_clock;
  assign axi_aclk = half_clock;
  assign ant_clk  = quarter_clock;

  // Scan chains are stitched by the flow
  assign scan_out = '0;

  // ===========================================================================
  // Configuration, events and status
  // ===========================================================================

  logic        dl_enable;
  logic        ul_enable;
  logic [47:0] mac_destination;
  logic [47:0] mac_source;

  logic [4:0]  layout_index;
  logic [11:0] layout_section_id;
  logic [9:0]  layout_start_prb;
  logic [8:0]  layout_prb_count;
  logic [3:0]  layout_width;
  logic [7:0]  layout_sequence;
  logic        layout_sequence_advance;

  logic        event_dl_packet;
  logic        event_dl_late;
  logic        event_dl_duplicate;
  logic        event_dl_far;
  logic        event_dl_lost;
  logic        event_dl_bad;
  logic        event_dl_rx_cut;
  logic        event_dl_prb_dropped;
  logic        event_ul_packet;
  logic        event_ul_layout_error;
  logic        event_ul_cut;

  logic        dl_busy;
  logic        ul_busy;
  logic        staging_busy;

  // ===========================================================================
  // Downlink: MAC receive port and parser
  // ===========================================================================

  logic         rx_valid;
  logic         rx_ready;
  logic [255:0] rx_data;
  logic [31:0]  rx_keep;
  logic         rx_last;
  logic         rx_error;
  logic         rx_cut;
  logic         rx_head_cut;

  fh_rx_port u_fh_rx_port (
    .clk_half    (half_clock),
    .clk_core    (core_clock),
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
    .rx_cut      (rx_cut),
    .rx_head_cut (rx_head_cut)
  );

  logic         lookup_valid;
  logic [8:0]   lookup_index;
  logic [63:0]  lookup_data;
  logic         write_valid;
  logic [9:0]   write_line;
  logic [255:0] write_data;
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

  parser u_parser (
    .clk              (core_clock),
    .reset            (core_reset),
    .dl_enable        (dl_enable),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .rx_data          (rx_data),
    .rx_keep          (rx_keep),
    .rx_last          (rx_last),
    .rx_error         (rx_error),
    .rx_cut           (rx_cut),
    .rx_head_cut      (rx_head_cut),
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

  // ===========================================================================
  // Downlink: section table, packet buffer and reorder
  // ===========================================================================

  logic        table_request;
  logic        table_write;
  logic [8:0]  table_index;
  logic [63:0] table_write_data;
  logic        table_done;
  logic [63:0] table_read_data;

  section_table u_section_table (
    .clk              (core_clock),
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

  logic         read_request;
  logic [9:0]   read_line;
  logic         read_grant;
  logic         read_valid;
  logic [255:0] read_data;

  packet_buffer u_packet_buffer (
    .clk          (core_clock),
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

  logic        job_valid;
  logic        job_ready;
  logic [9:0]  job_line;
  logic [4:0]  job_byte;
  logic [8:0]  job_prb_count;
  logic [8:0]  job_start_prb;
  logic [14:0] job_beam;
  logic [3:0]  job_width;
  logic [1:0]  job_method;
  logic        job_csf;
  logic [11:0] job_scaler;
  logic [4:0]  job_layer;
  logic [23:0] job_symbol;
  logic        job_packet_last;
  logic        section_done;

  reorder u_reorder (
    .clk                (core_clock),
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
  // Downlink: funnel, decompressor and beamformer port
  // ===========================================================================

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

  unpack_funnel #(
    .LANES (LANES)
  ) u_unpack_funnel (
    .clk             (core_clock),
    .reset           (core_reset),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_line        (job_line),
    .job_byte        (job_byte),
    .job_prb_count   (job_prb_count),
    .job_start_prb   (job_start_prb),
    .job_beam        (job_beam),
    .job_width       (job_width),
    .job_method      (job_method),
    .job_csf         (job_csf),
    .job_scaler      (job_scaler),
    .job_layer       (job_layer),
    .job_symbol      (job_symbol),
    .job_packet_last (job_packet_last),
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

  logic                iq_valid;
  logic [32*LANES-1:0] iq_data;
  logic [2:0]          iq_group;
  logic                iq_prb_end;
  logic [4:0]          iq_layer;
  logic [23:0]         iq_symbol;
  logic [8:0]          iq_prb;
  logic [14:0]         iq_beam;
  logic                iq_last;

  decompressor #(
    .LANES (LANES)
  ) u_decompressor (
    .clk             (core_clock),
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

  // DL_PACKETS counts packets read out of the buffer (event_dl_packet of the
  // reorder unit); the port's own delivery pulse is not used
  // verilator lint_off UNUSEDSIGNAL
  logic dl_packet_delivered;
  // verilator lint_on UNUSEDSIGNAL

  ant_dl_port #(
    .LANES (LANES)
  ) u_ant_dl_port (
    .clk_core             (core_clock),
    .clk_quarter          (quarter_clock),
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
    .packet_delivered     (dl_packet_delivered)
  );

  // ===========================================================================
  // Uplink: beamformer port and compressor
  // ===========================================================================

  localparam int TAG_BITS = 6;

  logic                capture_valid;
  logic [383:0]        capture_data;
  logic [4:0]          capture_layer;
  logic [23:0]         capture_symbol;
  logic [8:0]          capture_prb;
  logic                capture_last;
  logic                capture_start;
  logic [2:0]          engine_wait;
  logic                cut_pending;
  logic                cut_done;

  ant_ul_port #(
    .LANES (LANES)
  ) u_ant_ul_port (
    .clk_quarter    (quarter_clock),
    .clk_core       (core_clock),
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

  logic [4:0]          prb_width;
  logic [TAG_BITS-1:0] prb_tag;
  logic                group_valid;
  logic                group_first;
  logic                group_last;
  logic [32*LANES-1:0] group_mantissas;
  logic [3:0]          group_shift;
  logic [4:0]          group_width;
  logic [7:0]          group_bits;
  logic [TAG_BITS-1:0] group_tag;
  logic                compressor_busy;

  compressor #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_compressor (
    .clk_core        (core_clock),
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

  // ===========================================================================
  // Uplink: packer, staging and MAC transmit port
  // ===========================================================================

  logic         word_valid;
  logic [255:0] word_data;
  logic [31:0]  word_keep;
  logic         word_last;
  logic         word_error;
  logic         tx_packet_done;
  logic         tx_cut;
  logic         tx_busy;
  logic         staging_active;

  packer #(
    .LANES    (LANES),
    .TAG_BITS (TAG_BITS)
  ) u_packer (
    .clk_core                (core_clock),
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

  logic         head_valid;
  logic [255:0] head_data;
  logic [31:0]  head_keep;
  logic         head_last;
  logic         head_error;
  logic         head_pop;

  ul_staging u_ul_staging (
    .clk_core       (core_clock),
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
    .clk_half       (half_clock),
    .clk_core       (core_clock),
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
  // Register access
  // ===========================================================================

  logic        request_valid;
  logic        request_write;
  logic [15:2] request_address;
  logic [31:0] request_write_data;
  logic [3:0]  request_strobe;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_read_data;
  logic        irq;

  axi_front u_axi_front (
    .clk_half           (half_clock),
    .half_reset         (half_reset),
    .half_gate_n        (half_gate_n),
    .axi_awaddr         (axi_awaddr),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_bresp          (axi_bresp),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_araddr         (axi_araddr),
    .axi_arvalid        (axi_arvalid),
    .axi_arready        (axi_arready),
    .axi_rdata          (axi_rdata),
    .axi_rresp          (axi_rresp),
    .axi_rvalid         (axi_rvalid),
    .axi_rready         (axi_rready),
    .axi_irq            (axi_irq),
    .request_valid      (request_valid),
    .request_write      (request_write),
    .request_address    (request_address),
    .request_write_data (request_write_data),
    .request_strobe     (request_strobe),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_read_data (response_read_data),
    .irq                (irq)
  );

  control_regs u_control_regs (
    .clk_core                (core_clock),
    .core_reset              (core_reset),
    .half_reset              (half_reset),
    .phase                   (phase),
    .request_valid           (request_valid),
    .request_write           (request_write),
    .request_address         (request_address),
    .request_write_data      (request_write_data),
    .request_strobe          (request_strobe),
    .response_valid          (response_valid),
    .response_error          (response_error),
    .response_read_data      (response_read_data),
    .table_request           (table_request),
    .table_write             (table_write),
    .table_index             (table_index),
    .table_write_data        (table_write_data),
    .table_done              (table_done),
    .table_read_data         (table_read_data),
    .dl_enable               (dl_enable),
    .ul_enable               (ul_enable),
    .mac_destination         (mac_destination),
    .mac_source              (mac_source),
    .layout_index            (layout_index),
    .layout_section_id       (layout_section_id),
    .layout_start_prb        (layout_start_prb),
    .layout_prb_count        (layout_prb_count),
    .layout_width            (layout_width),
    .layout_sequence         (layout_sequence),
    .layout_sequence_advance (layout_sequence_advance),
    .event_dl_packet         (event_dl_packet),
    .event_dl_late           (event_dl_late),
    .event_dl_duplicate      (event_dl_duplicate),
    .event_dl_far            (event_dl_far),
    .event_dl_lost           (event_dl_lost),
    .event_dl_bad            (event_dl_bad),
    .event_dl_rx_cut         (event_dl_rx_cut),
    .event_dl_prb_dropped    (event_dl_prb_dropped),
    .event_ul_packet         (event_ul_packet),
    .event_ul_layout_error   (event_ul_layout_error),
    .event_ul_cut            (event_ul_cut),
    .dl_busy                 (dl_busy),
    .ul_busy                 (ul_busy),
    .staging_busy            (staging_busy),
    .irq                     (irq)
  );

endmodule
