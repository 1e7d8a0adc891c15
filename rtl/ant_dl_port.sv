// =============================================================================
// ant_dl_port.sv         PRB assembly and beamformer downlink port
// =============================================================================

module ant_dl_port #(
  parameter int LANES = 3
) (
  input  logic                clk_core,
  input  logic                clk_quarter,
  input  logic                core_reset,
  input  logic                quarter_reset,
  input  logic                quarter_gate_n,
  input  logic [1:0]          phase,

  // RE groups from the decompressor
  output logic                chain_ready,
  input  logic                iq_valid,
  input  logic [32*LANES-1:0] iq_data,
  input  logic [2:0]          iq_group,
  input  logic                iq_prb_end,
  input  logic [4:0]          iq_layer,
  input  logic [23:0]         iq_symbol,
  input  logic [8:0]          iq_prb,
  input  logic [14:0]         iq_beam,
  input  logic                iq_last,

  // beamformer downlink, quarter_clk
  output logic [383:0]        ant_dl_data,
  output logic [4:0]          ant_dl_layer,
  output logic [23:0]         ant_dl_symbol,
  output logic [8:0]          ant_dl_prb,
  output logic [14:0]         ant_dl_beam,
  output logic                ant_dl_last,
  output logic                ant_dl_valid,
  input  logic                ant_dl_ready,

  // events, core_clk
  output logic                event_dl_prb_dropped,
  output logic                packet_delivered
);

  localparam int GROUPS     = 12 / LANES;
  localparam int BEAT_BITS  = 32 * LANES;
  localparam int META       = 5 + 24 + 9 + 15 + 1;

  // ===========================================================================
  // PRB assembly
  // ===========================================================================

  // Two slots: one fills while the other waits for the next launch slot
  logic [383:0]    slot_data [2];
  logic [META-1:0] slot_meta [2];
  logic [1:0]      slot_full;
  logic            write_slot;
  logic            read_slot;
  logic            beat_accept;
  logic            prb_complete;
  logic            launch_move;
  logic [1:0]      full_next;
  logic            write_slot_next;

  assign beat_accept  = iq_valid && chain_ready;
  assign prb_complete = beat_accept && iq_prb_end;

  always_ff @(posedge clk_core) begin
    if (beat_accept) begin
      for (int g = 0; g < GROUPS; g++) begin
        if (iq_group == 3'(g)) begin
          slot_data[write_slot][BEAT_BITS * g +: BEAT_BITS] <= iq_data;
        end
      end
    end
    if (prb_complete) begin
      slot_meta[write_slot] <= {iq_layer, iq_symbol, iq_prb, iq_beam, iq_last};
    end
  end

  always_comb begin
    full_next = slot_full;
    if (launch_move) begin
      full_next[read_slot] = 1'b0;
    end
    if (prb_complete) begin
      full_next[write_slot] = 1'b1;
    end
    write_slot_next = write_slot ^ prb_complete;
  end

  // The chain is stalled a cycle ahead, so the slot it writes is never full
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      slot_full   <= '0;
      write_slot  <= 1'b0;
      read_slot   <= 1'b0;
      chain_ready <= 1'b0;
    end else begin
      slot_full   <= full_next;
      write_slot  <= write_slot_next;
      read_slot   <= read_slot ^ launch_move;
      chain_ready <= !full_next[write_slot_next];
    end
  end

  // ===========================================================================
  // Launch into the quarter domain
  // ===========================================================================

  logic            launch_valid;
  logic [383:0]    launch_data;
  logic [META-1:0] launch_meta;
  logic            port_took;
  logic            reset_seen;
  logic            launch_free;

  // port_took and reset_seen are captured from quarter registers in the cycle
  // after a quarter edge; the launch registers load two cycles later. A load
  // on the edge at which the reset is first seen never reaches the
  // beamformer, so the launched PRB stays for the release.
  assign launch_free = !launch_valid || (port_took && !reset_seen);
  assign launch_move = (phase == 2'd2) && launch_free && slot_full[read_slot];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      launch_valid <= 1'b0;
    end else if ((phase == 2'd2) && launch_free) begin
      launch_valid <= slot_full[read_slot];
    end
  end

  always_ff @(posedge clk_core) begin
    if (launch_move) begin
      launch_data <= slot_data[read_slot];
      launch_meta <= slot_meta[read_slot];
    end
  end

  // ===========================================================================
  // Port registers, quarter_clk
  // ===========================================================================

  logic            port_valid;
  logic [META-1:1] port_meta;
  logic            port_load;
  logic            port_loaded;

  // The port loads when it is empty or its PRB is accepted. The gate stops a
  // load from the assertion of quarter_rst_n on, before quarter_reset is seen.
  assign port_load = quarter_gate_n && !quarter_reset && (!port_valid || ant_dl_ready);

  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      port_valid  <= 1'b0;
      port_loaded <= 1'b0;
    end else begin
      port_loaded <= port_load;
      if (port_load) begin
        port_valid <= launch_valid;
      end
    end
  end

  always_ff @(posedge clk_quarter) begin
    if (port_load) begin
      ant_dl_data <= launch_data;
      port_meta   <= launch_meta[META-1:1];
    end
  end

  // The last flag is a control output, so it is reset and carries only a
  // launched PRB's flag
  always_ff @(posedge clk_quarter) begin
    if (quarter_reset) begin
      ant_dl_last <= 1'b0;
    end else if (port_load) begin
      ant_dl_last <= launch_valid && launch_meta[0];
    end
  end

  assign {ant_dl_layer, ant_dl_symbol, ant_dl_prb, ant_dl_beam} = port_meta;
  assign ant_dl_valid = port_valid && quarter_gate_n;

  // ===========================================================================
  // Capture and port shadow, core_clk
  // ===========================================================================

  logic port_holds;
  logic port_holds_last;
  logic launch_last;
  logic took_recent;
  logic drop_second;

  assign launch_last = launch_meta[0];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_took  <= 1'b0;
      reset_seen <= 1'b0;
    end else if (phase == 2'd0) begin
      port_took  <= port_loaded;
      reset_seen <= quarter_reset;
    end
  end

  // A load by the port while it held a PRB means that PRB was accepted. A PRB
  // accepted on the quarter edge at which the reset is first seen, or on the
  // edge before, may not have reached the beamformer, whose valid falls with
  // the synchronizer at an unbounded time, so it is counted as dropped as
  // well, in a second pulse.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      port_holds           <= 1'b0;
      port_holds_last      <= 1'b0;
      took_recent          <= 1'b0;
      drop_second          <= 1'b0;
      event_dl_prb_dropped <= 1'b0;
      packet_delivered     <= 1'b0;
    end else begin
      event_dl_prb_dropped <= drop_second;
      packet_delivered     <= 1'b0;
      drop_second          <= 1'b0;
      if (phase == 2'd1) begin
        took_recent <= 1'b0;
        if (reset_seen) begin
          event_dl_prb_dropped <= port_holds | took_recent;
          drop_second          <= port_holds & took_recent;
          port_holds           <= 1'b0;
        end else if (port_took) begin
          packet_delivered <= port_holds && port_holds_last;
          port_holds       <= launch_valid;
          port_holds_last  <= launch_valid && launch_last;
          took_recent      <= port_holds;
        end
      end
    end
  end

endmodule
