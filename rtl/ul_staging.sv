// =============================================================================
// ul_staging.sv          Uplink staging FIFO with bypass
// =============================================================================

module ul_staging (
  input  logic         clk_core,
  input  logic         core_reset,

  // frame words from the packer
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [31:0]  word_keep,
  input  logic         word_last,
  input  logic         word_error,

  // oldest word, to the transmit port
  output logic         head_valid,
  output logic [255:0] head_data,
  output logic [31:0]  head_keep,
  output logic         head_last,
  output logic         head_error,
  input  logic         head_pop,

  output logic         staging_busy,
  output logic         staging_active
);

  localparam int HOLD_DEPTH  = 3;
  localparam int SPILL_DEPTH = 8;
  localparam int END_DEPTH   = 8;

  // A word keeps its byte count, 0 for all 32, in place of keep
  typedef struct packed {
    logic [255:0] data;
    logic [4:0]   bytes;
    logic         last;
    logic         error;
  } word_t;

  function automatic logic [4:0] count_bytes(input logic [31:0] keep);
    logic [4:0] count;
    count = 5'd0;
    for (int i = 1; i < 32; i++) begin
      if (keep[i-1] & ~keep[i]) begin
        count = 5'(i);
      end
    end
    return count;
  endfunction

  function automatic logic [31:0] keep_bytes(input logic [4:0] count);
    logic [31:0] keep;
    for (int i = 0; i < 32; i++) begin
      keep[i] = count == 5'd0 || 5'(i) < count;
    end
    return keep;
  endfunction

  // ===========================================================================
  // Routing
  // ===========================================================================

  // The hold queue holds the oldest words, then the memory, then the spill
  // queue. A word goes to the hold side while the memory path is empty and
  // the hold queue has room, and the head takes it straight from the input
  // when the hold queue is empty, so the normal path bypasses the memory.
  // Both choices use registers only: the transmit port's pop, which comes
  // from the half_clk port registers late in the cycle, moves counters and
  // pointers but selects no wide register.
  word_t      input_word;
  word_t      hold [HOLD_DEPTH];
  logic [1:0] hold_count;
  logic [1:0] hold_read;
  logic [1:0] hold_write;
  logic [3:0] spill_count;
  logic [7:0] memory_count;
  logic       read_half;
  logic       read_push;
  logic       memory_empty;
  logic       direct;
  logic       hold_pop;
  logic       bypass;
  logic       to_hold;
  logic       to_spill;

  assign input_word = '{data: word_data, bytes: count_bytes(word_keep), last: word_last, error: word_error};

  assign memory_empty = (spill_count == 4'd0) & (memory_count == 8'd0) & ~read_half & ~read_push;
  assign direct       = memory_empty & (hold_count != 2'(HOLD_DEPTH));
  assign head_valid   = (hold_count != 2'd0) | (word_valid & memory_empty);
  assign hold_pop     = head_pop & (hold_count != 2'd0);
  assign bypass       = head_pop & (hold_count == 2'd0);
  assign to_hold      = word_valid & direct & ~bypass;
  assign to_spill     = word_valid & ~direct;

  // The head takes keep straight from the input, so a bypassed word does not
  // pass through the byte count.
  word_t held_word;

  assign held_word  = hold[hold_read];
  assign head_data  = hold_count == 2'd0 ? word_data : held_word.data;
  assign head_keep  = hold_count == 2'd0 ? word_keep : keep_bytes(held_word.bytes);
  assign head_last  = hold_count == 2'd0 ? word_last : held_word.last;
  assign head_error = hold_count == 2'd0 ? word_error : held_word.error;

  // ===========================================================================
  // Hold queue
  // ===========================================================================

  // A direct word is written at the write pointer whether or not the head
  // takes it in the same cycle. A taken word is not counted, so the next one
  // overwrites it.
  word_t read_word;
  logic  hold_load;
  logic  hold_push;

  assign hold_load = (word_valid & direct) | read_push;
  assign hold_push = to_hold | read_push;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    return slot == 2'(HOLD_DEPTH - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      hold_count <= 2'd0;
      hold_read  <= 2'd0;
      hold_write <= 2'd0;
    end else begin
      hold_count <= hold_count + 2'(hold_push) - 2'(hold_pop);
      if (hold_push) begin
        hold_write <= next_slot(hold_write);
      end
      if (hold_pop) begin
        hold_read <= next_slot(hold_read);
      end
    end
  end

  for (genvar i = 0; i < HOLD_DEPTH; i++) begin : g_hold
    always_ff @(posedge clk_core) begin
      if (hold_load & (hold_write == 2'(i))) begin
        hold[i] <= read_push ? read_word : input_word;
      end
    end
  end

  // ===========================================================================
  // Spill queue
  // ===========================================================================

  word_t      spill [SPILL_DEPTH];
  logic [2:0] spill_read;
  logic [2:0] spill_write;
  logic       write_half;
  logic       spill_pop;

  // The spill read pointer and the half select choose one of 16 half words
  // for each of the 128 bits that go to the macros. One register for all bits
  // drove about a thousand mux inputs through three buffer levels, and that
  // path was the slowest at SS. Each 16-bit slice of the write entry has a
  // copy of both registers of its own, loaded like the originals.
  localparam int SLICES      = 8;
  localparam int SLICE_WIDTH = 128 / SLICES;

  logic [2:0] slice_read [SLICES];
  logic       slice_half [SLICES];

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      spill_count <= 4'd0;
      spill_read  <= 3'd0;
      spill_write <= 3'd0;
    end else begin
      spill_count <= spill_count + 4'(to_spill) - 4'(spill_pop);
      if (to_spill) begin
        spill_write <= spill_write + 3'd1;
      end
      if (spill_pop) begin
        spill_read <= spill_read + 3'd1;
      end
    end
  end

  for (genvar i = 0; i < SPILL_DEPTH; i++) begin : g_spill
    always_ff @(posedge clk_core) begin
      if (to_spill & (spill_write == 3'(i))) begin
        spill[i] <= input_word;
      end
    end
  end

  // ===========================================================================
  // Memory access
  // ===========================================================================

  // One access a cycle and writes first. A word is two entries, low half at
  // the even address, and an entry is the two macros at one address.
  logic [6:0]   write_address;
  logic [6:0]   read_address;
  logic         write_access;
  logic         read_start;
  logic         read_access;
  logic         enable;
  logic [7:0]   address;
  logic [127:0] write_entry;
  logic [127:0] read_entry;
  logic [4:0]   spill_head_bytes;
  logic         spill_head_last;
  logic         spill_head_error;

  assign spill_head_bytes = spill[spill_read].bytes;
  assign spill_head_last  = spill[spill_read].last;
  assign spill_head_error = spill[spill_read].error;
  assign write_access = spill_count != 4'd0;
  assign read_start   = ~read_half & (memory_count != 8'd0) & (3'(hold_count) + 3'(read_push) < 3'(HOLD_DEPTH));
  assign read_access  = ~write_access & (read_half | read_start);
  assign spill_pop    = write_access & write_half;
  assign enable       = write_access | read_access;
  assign address      = write_access ? {write_address, write_half} : {read_address, read_half};

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_select
    always_ff @(posedge clk_core) begin
      if (core_reset) begin
        slice_read[k] <= 3'd0;
        slice_half[k] <= 1'b0;
      end else begin
        if (spill_pop) begin
          slice_read[k] <= slice_read[k] + 3'd1;
        end
        if (write_access) begin
          slice_half[k] <= ~slice_half[k];
        end
      end
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : g_write_entry
    logic [SLICE_WIDTH-1:0] slice_low;
    logic [SLICE_WIDTH-1:0] slice_high;
    assign slice_low  = spill[slice_read[k]].data[k*SLICE_WIDTH +: SLICE_WIDTH];
    assign slice_high = spill[slice_read[k]].data[128 + k*SLICE_WIDTH +: SLICE_WIDTH];
    assign write_entry[k*SLICE_WIDTH +: SLICE_WIDTH] = slice_half[k] ? slice_high : slice_low;
  end

  sram_256x64 u_low (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_access),
    .address    (address),
    .write_data (write_entry[63:0]),
    .read_data  (read_entry[63:0])
  );

  sram_256x64 u_high (
    .clk        (clk_core),
    .enable     (enable),
    .write      (write_access),
    .address    (address),
    .write_data (write_entry[127:64]),
    .read_data  (read_entry[127:64])
  );

  // ===========================================================================
  // Packet ends
  // ===========================================================================

  // Only a packet's last word can be partial or carry the error, so the
  // memory holds data alone and each last word leaves its address, byte
  // count and error here.
  logic [6:0]  end_address [END_DEPTH];
  logic [4:0]  end_bytes   [END_DEPTH];
  logic        end_error   [END_DEPTH];
  logic [2:0]  end_read;
  logic [2:0]  end_write;
  logic [3:0]  end_count;
  logic        end_push;
  logic        end_pop;

  assign end_push = spill_pop & spill_head_last;
  assign end_pop  = read_access & read_half & (end_count != 4'd0) & (end_address[end_read] == read_address);

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      end_count <= 4'd0;
      end_read  <= 3'd0;
      end_write <= 3'd0;
    end else begin
      end_count <= end_count + 4'(end_push) - 4'(end_pop);
      if (end_push) begin
        end_write <= end_write + 3'd1;
      end
      if (end_pop) begin
        end_read <= end_read + 3'd1;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (end_push) begin
      end_address[end_write] <= write_address;
      end_bytes[end_write]   <= spill_head_bytes;
      end_error[end_write]   <= spill_head_error;
    end
  end

  // ===========================================================================
  // Memory pointers and read assembly
  // ===========================================================================

  logic         low_capture;
  logic [127:0] low_entry;
  logic [4:0]   read_bytes;
  logic         read_last;
  logic         read_error;

  always_ff @(posedge clk_core) begin
    if (core_reset) begin
      write_address <= 7'd0;
      read_address  <= 7'd0;
      memory_count  <= 8'd0;
      write_half    <= 1'b0;
      read_half     <= 1'b0;
      low_capture   <= 1'b0;
      read_push     <= 1'b0;
    end else begin
      if (write_access) begin
        write_half <= ~write_half;
      end
      if (spill_pop) begin
        write_address <= write_address + 7'd1;
      end
      if (read_access) begin
        read_half <= ~read_half;
      end
      if (read_access & read_half) begin
        read_address <= read_address + 7'd1;
      end
      memory_count <= memory_count + 8'(spill_pop) - 8'(read_access & read_half);
      low_capture  <= read_access & ~read_half;
      read_push    <= read_access & read_half;
    end
  end

  // Read data is valid only in the cycle after the read, because a write in
  // between replaces it.
  always_ff @(posedge clk_core) begin
    if (low_capture) begin
      low_entry <= read_entry;
    end
    if (read_access & read_half) begin
      read_bytes <= end_pop ? end_bytes[end_read] : 5'd0;
      read_last  <= end_pop;
      read_error <= end_pop & end_error[end_read];
    end
  end

  assign read_word = '{data: {read_entry, low_entry}, bytes: read_bytes, last: read_last, error: read_error};

  always_ff @(posedge clk_core) begin
    if (!core_reset) begin
      assert (!(to_spill & (spill_count == 4'(SPILL_DEPTH))));
      assert (!(end_push & (end_count == 4'(END_DEPTH))));
      assert (!(spill_pop & (memory_count == 8'd128)));
      assert (!(hold_push & (hold_count == 2'(HOLD_DEPTH)) & ~hold_pop));
      assert (!(word_valid & direct & read_push));
      for (int k = 0; k < SLICES; k++) begin
        assert (slice_read[k] == spill_read && slice_half[k] == write_half);
      end
    end
  end

  // ===========================================================================
  // Status
  // ===========================================================================

  assign staging_busy   = ~memory_empty;
  assign staging_active = ~memory_empty | (hold_count != 2'd0) | word_valid;

endmodule
