// =============================================================================
// section_table.sv       Per-carrier section tables with lookup and AXI ports
// =============================================================================

module section_table (
  input  logic        clk,
  input  logic        reset,

  // parser lookup
  input  logic        lookup_valid,
  input  logic [8:0]  lookup_index,
  output logic [63:0] lookup_data,

  // register access
  input  logic        table_request,
  input  logic        table_write,
  input  logic [8:0]  table_index,
  input  logic [63:0] table_write_data,
  output logic        table_done,
  output logic [63:0] table_read_data
);

  // ===========================================================================
  // Clear after reset
  // ===========================================================================

  // Every entry reads 0 after core reset, so both tables are written with 0
  // in the free cycles after reset. A lookup of an entry not yet cleared
  // returns 0.
  logic       clearing;
  logic [7:0] clear_address;
  logic       clear_write;

  assign clear_write = clearing & ~lookup_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clear_write) begin
      clear_address <= clear_address + 8'd1;
      if (clear_address == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  // ===========================================================================
  // Access arbitration
  // ===========================================================================

  logic access_busy;
  logic access_start;
  logic access_issued;
  logic access_finished;

  assign access_busy  = access_issued | access_finished;
  assign access_start = table_request & ~lookup_valid & ~clearing & ~access_busy;

  always_ff @(posedge clk) begin
    if (reset) begin
      access_issued   <= 1'b0;
      access_finished <= 1'b0;
    end else begin
      access_issued   <= access_start;
      access_finished <= access_issued;
    end
  end

  assign table_done = access_finished;

  // ===========================================================================
  // Table macros
  // ===========================================================================

  logic        memory_enable [2];
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_write_data;
  logic [63:0] memory_read_data [2];

  always_comb begin
    if (lookup_valid) begin
      memory_write      = 1'b0;
      memory_address    = lookup_index[7:0];
      memory_write_data = table_write_data;
      memory_enable[0]  = ~lookup_index[8];
      memory_enable[1]  = lookup_index[8];
    end else if (clearing) begin
      memory_write      = 1'b1;
      memory_address    = clear_address;
      memory_write_data = '0;
      memory_enable[0]  = 1'b1;
      memory_enable[1]  = 1'b1;
    end else begin
      memory_write      = table_write;
      memory_address    = table_index[7:0];
      memory_write_data = table_write_data;
      memory_enable[0]  = access_start & ~table_index[8];
      memory_enable[1]  = access_start & table_index[8];
    end
  end

  sram_256x64 u_table0 (
    .clk        (clk),
    .enable     (memory_enable[0]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[0])
  );

  sram_256x64 u_table1 (
    .clk        (clk),
    .enable     (memory_enable[1]),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_write_data),
    .read_data  (memory_read_data[1])
  );

  // ===========================================================================
  // Read data register
  // ===========================================================================

  // One register serves both ports: lookup data is taken two cycles after
  // the lookup, AXI data with table_done, and the two never share a cycle.
  logic        read_pending;
  logic        read_carrier;
  logic        read_blank;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= lookup_valid | (access_start & ~table_write);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      read_carrier <= lookup_index[8];
      read_blank   <= clearing & (lookup_index[7:0] >= clear_address);
    end else if (access_start) begin
      read_carrier <= table_index[8];
      read_blank   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      read_data <= read_blank ? 64'd0 : memory_read_data[read_carrier];
    end
  end

  assign lookup_data     = read_data;
  assign table_read_data = read_data;

endmodule
