// =============================================================================
// section_table_tb.sv    Unit testbench of the section table ports
// =============================================================================

`timescale 1ns / 1ps

module section_table_tb;

  logic        clk              = 1'b0;
  logic        reset            = 1'b1;
  logic        lookup_valid     = 1'b0;
  logic [8:0]  lookup_index     = '0;
  logic [63:0] lookup_data;
  logic        table_request    = 1'b0;
  logic        table_write      = 1'b0;
  logic [8:0]  table_index      = '0;
  logic [63:0] table_write_data = '0;
  logic        table_done;
  logic [63:0] table_read_data;
  int          errors           = 0;

  always #1 clk = ~clk;

  section_table u_section_table (
    .clk              (clk),
    .reset            (reset),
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

  task automatic fail(input string message);
    $display("BENCH FAIL %0t %s", $time, message);
    errors++;
  endtask

  // one cycle: drive after the edge, sample what the edge produced
  task automatic step();
    @(posedge clk);
    #0.2;
  endtask

  // lookup in this cycle; returns the data two cycles later
  task automatic lookup(input int index, output logic [63:0] data);
    lookup_valid = 1'b1;
    lookup_index = 9'(index);
    step();
    lookup_valid = 1'b0;
    step();
    data = lookup_data;
  endtask

  task automatic access(input bit write, input int index, input logic [63:0] value,
                        output logic [63:0] data, output int cycles);
    table_request    = 1'b1;
    table_write      = write;
    table_index      = 9'(index);
    table_write_data = value;
    cycles           = 0;
    do begin
      step();
      cycles++;
    end while (!table_done);
    data          = table_read_data;
    table_request = 1'b0;
  endtask

  logic [63:0] data;
  int          cycles;

  initial begin
    repeat (3) step();

    // stale contents before the clear reaches them
    for (int i = 0; i < 256; i++) begin
      u_section_table.u_table0.u_macro.memory[i] = {1'b1, 63'(i)};
      u_section_table.u_table1.u_macro.memory[i] = {1'b1, 63'(i)};
    end
    reset = 1'b0;
    step();

    // a lookup ahead of the clear reads 0
    lookup(9'h1F0, data);
    if (data !== 64'd0) fail($sformatf("entry not cleared at lookup: %h", data));

    // AXI waits for the clear to end
    access(1'b0, 9'h105, '0, data, cycles);
    if (cycles < 200) fail($sformatf("AXI access during the clear, %0d cycles", cycles));
    if (data !== 64'd0) fail($sformatf("entry not cleared: %h", data));

    // write and read back on both carriers
    access(1'b1, 9'h012, 64'h8000_0000_1234_5678, data, cycles);
    access(1'b1, 9'h112, 64'h8000_0000_9ABC_DEF0, data, cycles);
    access(1'b0, 9'h012, '0, data, cycles);
    if (data !== 64'h8000_0000_1234_5678) fail($sformatf("carrier 0 read back %h", data));
    access(1'b0, 9'h112, '0, data, cycles);
    if (data !== 64'h8000_0000_9ABC_DEF0) fail($sformatf("carrier 1 read back %h", data));

    // a lookup in the cycle of the commit sees the old entry, the next one
    // the new entry
    table_request    = 1'b1;
    table_write      = 1'b1;
    table_index      = 9'h012;
    table_write_data = 64'h8000_0000_0000_0BBB;
    lookup_valid     = 1'b1;
    lookup_index     = 9'h012;
    step();
    lookup_valid = 1'b0;
    step();
    if (lookup_data !== 64'h8000_0000_1234_5678) fail($sformatf("lookup at the commit saw %h", lookup_data));
    while (!table_done) step();
    table_request = 1'b0;
    lookup(9'h012, data);
    if (data !== 64'h8000_0000_0000_0BBB) fail($sformatf("lookup after the commit saw %h", data));

    // lookups in every cycle hold the AXI access off until a free cycle
    table_request = 1'b1;
    table_write   = 1'b0;
    table_index   = 9'h112;
    for (int i = 0; i < 20; i++) begin
      lookup_valid = 1'b1;
      lookup_index = 9'(i);
      step();
      if (table_done) fail("AXI access granted against a lookup");
    end
    lookup_valid = 1'b0;
    cycles       = 0;
    do begin
      step();
      cycles++;
    end while (!table_done);
    if (cycles != 2) fail($sformatf("AXI access took %0d cycles after the lookups", cycles));
    if (table_read_data !== 64'h8000_0000_9ABC_DEF0) fail("AXI read after the lookups");
    table_request = 1'b0;

    if (errors == 0) $display("BENCH PASS");
    $finish;
  end

  initial begin
    #10000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
