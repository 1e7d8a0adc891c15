// =============================================================================
// fh_tx_port.sv          MAC transmit launch and port registers
// =============================================================================

module fh_tx_port (
  input  logic         clk_half,
  input  logic         clk_core,
  input  logic         half_reset,
  input  logic         half_gate_n,
  input  logic         core_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   phase,
  /* verilator lint_on UNUSEDSIGNAL */

  // oldest staged word
  input  logic         head_valid,
  input  logic [255:0] head_data,
  input  logic [31:0]  head_keep,
  input  logic         head_last,
  input  logic         head_error,
  output logic         head_pop,

  // MAC transmit, half_clk
  output logic [255:0] fh_tx_data,
  output logic [31:0]  fh_tx_keep,
  output logic         fh_tx_last,
  output logic         fh_tx_error,
  output logic         fh_tx_valid,
  input  logic         fh_tx_ready,

  // events and status, core_clk
  output logic         tx_packet_done,
  output logic         tx_cut,
  output logic         tx_busy
);

  // ===========================================================================
  // Core launch registers
  // ===========================================================================

  // The offer changes only on the core edge before a half edge. When
  // offer_terminator is set the port takes the terminator beat instead of the
  // offered word, which then waits.
  logic         offer_valid;
  logic [255:0] offer_data;
  logic [31:0]  offer_keep;
  logic         offer_last;
  logic         offer_error;
  logic         offer_terminator;

  // ===========================================================================
  // Half domain port registers
  // ===========================================================================

  logic port_valid;
  logic port_load;
  logic port_accept;
  logic taken;
  logic accepted;
  logic accepted_last;
  logic accepted_error;

  assign fh_tx_valid = port_valid & half_gate_n;
  assign port_accept = fh_tx_valid & fh_tx_ready;
  assign port_load   = half_gate_n & ~half_reset & (~port_valid | fh_tx_ready);

  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      port_valid     <= 1'b0;
      taken          <= 1'b0;
      accepted       <= 1'b0;
      accepted_last  <= 1'b0;
      accepted_error <= 1'b0;
    end else begin
      if (port_load) begin
        port_valid <= offer_valid | offer_terminator;
      end
      taken          <= port_load & (offer_valid | offer_terminator);
      accepted       <= port_accept;
      accepted_last  <= port_accept & fh_tx_last;
      accepted_error <= port_accept & fh_tx_error;
    end
  end

  always_ff @(posedge clk_half) begin
    if (port_load) begin
      fh_tx_data <= offer_terminator ? 256'd0 : offer_data;
      fh_tx_keep <= offer_terminator ? 32'h1 : offer_keep;
    end
  end

  // The frame flags are control outputs, so they are reset and carry only an
  // offered word's flags
  always_ff @(posedge clk_half) begin
    if (half_reset) begin
      fh_tx_last  <= 1'b0;
      fh_tx_error <= 1'b0;
    end else if (port_load) begin
      fh_tx_last  <= offer_terminator | (offer_valid & offer_last);
      fh_tx_error <= offer_terminator | (offer_valid & offer_error);
    end
  end

  // ===========================================================================
  // Core view of the port
  // ===========================================================================

  // The half registers are read in the core cycle after each half edge.
  // frame_open is set while the port has taken a word of a frame that the MAC
  // has not finished, and took_last when the last word taken ended a frame.
  logic launch;
  logic half_reset_core;
  logic terminator_taken;
  logic word_taken;
  logic terminator_accepted;
  logic terminator_pending;
  logic terminator_at_port;
  logic frame_open;
  logic took_last;
  logic dropping;
  logic half_reset_seen;
  logic half_cut;
  logic cut_frame;
  logic cut_terminator;
  logic [1:0] closed_recent;
  logic [1:0] terminator_recent;

  assign launch              = ~phase[0];
  assign terminator_taken    = launch & taken & offer_terminator;
  assign word_taken          = launch & taken & ~offer_terminator & offer_valid;
  assign terminator_accepted = launch & accepted & terminator_at_port;
  assign half_cut            = launch & half_reset_core & ~half_reset_seen;
  assign cut_frame           = half_cut & (frame_open | (closed_recent != 2'd0));
  assign cut_terminator      = half_cut & (terminator_recent != 2'd0);

  // A last or terminator beat accepted on the half edge at which the reset
  // is first seen, or on the edge before, may not have reached the MAC,
  // whose valid falls with the synchronizer at an unbounded time. Such a
  // beat counts as not taken, so the cut sends the terminator.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      closed_recent     <= '0;
      terminator_recent <= '0;
    end else if (launch) begin
      closed_recent     <= {closed_recent[0], accepted_last & ~terminator_at_port};
      terminator_recent <= {terminator_recent[0], accepted & terminator_at_port};
    end
  end

  // half_reset is taken through a core register, so the cut logic and the
  // staging behind it are not in series with the reset's half_clk path. The
  // cut is seen one launch later, while the port is still in reset.
  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      half_reset_core <= 1'b1;
      half_reset_seen <= 1'b1;
    end else if (launch) begin
      half_reset_core <= half_reset;
      half_reset_seen <= half_reset_core;
    end
  end

  // A half reset loses the beat held in the port. If the MAC may hold the
  // frame open, the terminator ends it and the rest of the packet is dropped,
  // starting with the offered word when it belongs to that frame.
  logic discard_offer;
  logic offer_free;
  logic offer_load;
  logic drop_pop;

  assign discard_offer = cut_frame & ~took_last & offer_valid;
  assign offer_free    = ~offer_valid | word_taken | discard_offer;
  assign offer_load    = launch & offer_free & head_valid & ~dropping & ~(cut_frame & ~took_last);
  assign drop_pop      = dropping & head_valid;
  assign head_pop      = offer_load | drop_pop;

  logic pending_next;
  logic at_port_next;

  always_comb begin
    pending_next = terminator_pending;
    if (cut_frame | cut_terminator) begin
      pending_next = 1'b1;
    end else if (terminator_accepted) begin
      pending_next = 1'b0;
    end

    at_port_next = terminator_at_port;
    if (half_cut | terminator_accepted) begin
      at_port_next = 1'b0;
    end else if (terminator_taken) begin
      at_port_next = 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      terminator_pending <= 1'b1;
      terminator_at_port <= 1'b0;
      frame_open         <= 1'b0;
      took_last          <= 1'b1;
      dropping           <= 1'b0;
    end else begin
      terminator_pending <= pending_next;
      terminator_at_port <= at_port_next;

      if (half_cut) begin
        frame_open <= 1'b0;
      end else if (word_taken) begin
        frame_open <= 1'b1;
      end else if (launch & accepted_last & ~terminator_at_port) begin
        frame_open <= 1'b0;
      end

      if (word_taken) begin
        took_last <= offer_last;
      end

      if (cut_frame & ~took_last) begin
        dropping <= ~(discard_offer & offer_last);
      end else if (drop_pop & head_last) begin
        dropping <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      offer_valid      <= 1'b0;
      offer_terminator <= 1'b0;
    end else if (launch) begin
      if (offer_free) begin
        offer_valid <= offer_load;
      end
      offer_terminator <= pending_next & ~at_port_next;
    end
  end

  always_ff @(posedge clk_core) begin
    if (offer_load) begin
      offer_data  <= head_data;
      offer_keep  <= head_keep;
      offer_last  <= head_last;
      offer_error <= head_error;
    end
  end

  // ===========================================================================
  // Events and status
  // ===========================================================================

  // A cut that finds a frame open at the MAC and a recent last beat of the
  // frame before it ends two packets, so it counts twice, the second time in
  // the next core cycle. Cuts are a launch apart, so the pulses never meet.
  logic cut_second;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      tx_packet_done <= 1'b0;
      tx_cut         <= 1'b0;
      cut_second     <= 1'b0;
    end else begin
      tx_packet_done <= launch & accepted_last & ~accepted_error;
      tx_cut         <= cut_frame | cut_second;
      cut_second     <= cut_frame & frame_open & (closed_recent != 2'd0);
    end
  end

  assign tx_busy = offer_valid | terminator_pending | frame_open | dropping;

endmodule
