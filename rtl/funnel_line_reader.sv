// =============================================================================
// funnel_line_reader.sv  Packet buffer line fetch for the unpack funnel
// =============================================================================

module funnel_line_reader #(
  parameter int DEPTH = 4
) (
  input  logic         clk,
  input  logic         reset,

  // line ranges of queued sections
  input  logic         section_available,
  input  logic [9:0]   section_first_line,
  input  logic [8:0]   section_line_count,
  output logic         section_take,
  output logic         section_done,

  // packet buffer read
  output logic         read_request,
  output logic [9:0]   read_line,
  input  logic         read_grant,
  input  logic         read_valid,
  input  logic [255:0] read_data,

  // two-line window in stream order, byte 0 of a line in bits 255:248
  output logic         low_valid,
  output logic         low_last,
  output logic [255:0] low_data,
  output logic         high_valid,
  output logic [255:0] high_data,
  input  logic [1:0]   line_pop
);

  localparam int INDEX_BITS = $clog2(DEPTH);

  // ===========================================================================
  // Requests
  // ===========================================================================

  logic                  active;
  logic [9:0]            next_line;
  logic [8:0]            lines_left;
  logic [INDEX_BITS:0]   reserve_pointer;
  logic [INDEX_BITS:0]   fill_pointer;
  logic [INDEX_BITS:0]   read_pointer;
  logic [INDEX_BITS:0]   outstanding;
  logic                  granted;
  logic                  granted_last;

  // A slot is reserved at the grant, so requests stop once every slot is
  // either in flight or still holds a line of the window or ahead of it.
  assign outstanding  = reserve_pointer - read_pointer;
  assign read_request = active && (outstanding != (INDEX_BITS + 1)'(DEPTH));
  assign read_line    = next_line;

  assign granted      = read_request && read_grant;
  assign granted_last = granted && (lines_left == 9'd1);
  assign section_take = section_available && (!active || granted_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (section_take) begin
      active <= 1'b1;
    end else if (granted_last) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (section_take) begin
      next_line  <= section_first_line;
      lines_left <= section_line_count;
    end else if (granted) begin
      next_line  <= next_line + 10'd1;
      lines_left <= lines_left - 9'd1;
    end
  end

  // ===========================================================================
  // Line store and window
  // ===========================================================================

  logic [255:0] line_store [DEPTH];
  logic         last_store [DEPTH];
  logic [255:0] stream_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      stream_data[255 - 8 * i -: 8] = read_data[8 * i +: 8];
    end
  end

  logic [INDEX_BITS:0] read_pointer_next;
  logic [DEPTH-1:0]    window_select;

  assign read_pointer_next = read_pointer + (INDEX_BITS + 1)'(line_pop);

  // The window select is kept one-hot in its own register, because it fans
  // out to both 256-bit window muxes.
  always_ff @(posedge clk) begin
    if (reset) begin
      reserve_pointer <= '0;
      fill_pointer    <= '0;
      read_pointer    <= '0;
      window_select   <= DEPTH'(1);
    end else begin
      if (granted) begin
        reserve_pointer <= reserve_pointer + 1'b1;
      end
      if (read_valid) begin
        fill_pointer <= fill_pointer + 1'b1;
      end
      read_pointer <= read_pointer_next;
      for (int i = 0; i < DEPTH; i++) begin
        window_select[i] <= read_pointer_next[INDEX_BITS-1:0] == INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (granted) begin
      last_store[reserve_pointer[INDEX_BITS-1:0]] <= granted_last;
    end
    if (read_valid) begin
      line_store[fill_pointer[INDEX_BITS-1:0]] <= stream_data;
    end
  end

  logic [INDEX_BITS:0] filled;

  assign filled     = fill_pointer - read_pointer;
  assign low_valid  = filled != '0;
  assign high_valid = filled > (INDEX_BITS + 1)'(1);

  always_comb begin
    low_last  = 1'b0;
    low_data  = '0;
    high_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      low_last  = low_last | (window_select[i] & last_store[i]);
      low_data  = low_data | (line_store[i] & {256{window_select[i]}});
      high_data = high_data | (line_store[(i + 1) % DEPTH] & {256{window_select[i]}});
    end
  end

  // ===========================================================================
  // Section release
  // ===========================================================================

  // The last line of a section is copied out of the buffer when it returns
  always_ff @(posedge clk) begin
    if (reset) begin
      section_done <= 1'b0;
    end else begin
      section_done <= read_valid && last_store[fill_pointer[INDEX_BITS-1:0]];
    end
  end

endmodule
