// =============================================================================
// fhc_pkg.sv             Shared constants of Igualada-FHC
// =============================================================================

package fhc_pkg;

  // Every unit imports a few of these
  // verilator lint_off UNUSEDPARAM

  // ===========================================================================
  // Identity and sizes
  // ===========================================================================

  localparam logic [31:0] BLOCK_ID   = 32'h4648_4301;
  localparam int          EAXC_COUNT = 32;

  // ===========================================================================
  // Memory latencies in core cycles
  // ===========================================================================

  localparam int LOOKUP_LATENCY      = 2;
  localparam int BUFFER_READ_LATENCY = 3;

  // verilator lint_on UNUSEDPARAM

endpackage
