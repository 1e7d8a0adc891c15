// =============================================================================
// clock_reset_tb.sv      Unit bench of the clock and reset unit
// =============================================================================

`timescale 1ps/1ps

module clock_reset_tb;

  localparam int CORE_PERIOD = 888;
  localparam longint CORE_TIME = longint'(CORE_PERIOD);
  localparam int SCAN_PERIOD = 5000;
  localparam int PULSES      = 4000;

  logic       core_clk = 1'b0;
  logic       scan_clk = 1'b0;
  logic       scan_mode = 1'b0;
  logic       core_rst_n = 1'b0;
  logic       half_rst_n = 1'b0;
  logic       quarter_rst_n = 1'b0;
  logic       core_clock;
  logic       half_clock;
  logic       quarter_clock;
  logic [1:0] phase;
  logic       core_reset;
  logic       half_reset;
  logic       quarter_reset;
  logic       core_gate_n;
  logic       half_gate_n;
  logic       quarter_gate_n;

  clock_reset dut (.*);

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;

  // ===========================================================================
  // Check bookkeeping
  // ===========================================================================

  int  checks;
  int  failures;
  bit  armed;

  task automatic expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) begin
        $display("FAIL at %0t ps: %s (raw %b%b%b sync %b%b%b reset %b%b%b phase %0d)", $time, what, core_rst_n, half_rst_n, quarter_rst_n, core_gate_n, half_gate_n, quarter_gate_n, core_reset, half_reset, quarter_reset, phase);
      end
    end
  endtask

  // ===========================================================================
  // Divided clocks
  // ===========================================================================

  longint half_rise;
  longint half_fall;
  longint quarter_rise;
  longint quarter_fall;
  longint core_rise;
  int     quarter_rises;
  int     half_rises_in_reset;

  always @(posedge core_clock) begin
    core_rise = $time;
  end

  always @(posedge half_clock) begin
    if (armed && !scan_mode) begin
      expect_true($time - half_rise == 2 * CORE_TIME, "half_clk period");
      expect_true($time - half_fall == CORE_TIME, "half_clk low time");
      expect_true($time % CORE_TIME == CORE_TIME / 2, "half_clk rises with core_clk");
    end
    half_rise = $time;
    if (!core_rst_n) begin
      half_rises_in_reset++;
    end
  end

  always @(negedge half_clock) begin
    if (armed && !scan_mode) begin
      expect_true($time - half_rise == CORE_TIME, "half_clk high time");
    end
    half_fall = $time;
  end

  always @(posedge quarter_clock) begin
    if (armed && !scan_mode) begin
      expect_true($time - quarter_rise == 4 * CORE_TIME, "quarter_clk period");
      expect_true($time - quarter_fall == 2 * CORE_TIME, "quarter_clk low time");
      expect_true($time % CORE_TIME == CORE_TIME / 2, "quarter_clk rises with core_clk");
    end
    quarter_rise = $time;
    quarter_rises++;
  end

  always @(negedge quarter_clock) begin
    if (armed && !scan_mode) begin
      expect_true($time - quarter_rise == 2 * CORE_TIME, "quarter_clk high time");
    end
    quarter_fall = $time;
  end

  // ===========================================================================
  // Phase and resets, sampled mid-cycle
  // ===========================================================================

  logic [1:0] last_phase;
  logic       last_core_reset;
  logic       last_half_reset;
  logic       last_quarter_reset;
  int         core_free;
  int         core_releases;

  always @(negedge core_clk) begin
    if (armed && !scan_mode) begin
      expect_true(phase == last_phase + 2'd1, "phase counts up by one");
      expect_true(half_clock == ~phase[0], "half_clk level against phase");
      expect_true(quarter_clock == ~phase[1], "quarter_clk level against phase");
      if (quarter_rise == core_rise) begin
        expect_true(half_rise == core_rise, "quarter_clk rises with half_clk");
      end

      if (last_core_reset && !core_reset) begin
        expect_true(phase == 2'd0, "core reset released where phase becomes 0");
        expect_true(quarter_rise == core_rise && half_rise == core_rise,
                    "core reset released on a rise of both divided clocks");
        core_releases++;
      end

      // Samples since the core left reset; a divided domain leaves reset on
      // its first edge after the core has
      core_free = core_reset ? 0 : core_free + 1;
      if (last_half_reset && !half_reset) begin
        expect_true(core_free >= 3, "half reset released after core reset");
      end
      if (last_quarter_reset && !quarter_reset) begin
        expect_true(core_free >= 5, "quarter reset released after core reset");
      end

      if (core_reset || !core_gate_n) begin
        expect_true(half_reset || !half_gate_n, "half domain held in core reset");
        expect_true(quarter_reset || !quarter_gate_n, "quarter domain held in core reset");
      end
    end
    last_phase         = phase;
    last_core_reset    = core_reset;
    last_half_reset    = half_reset;
    last_quarter_reset = quarter_reset;
  end

  // Gates fall at once with their raw reset
  always @(negedge core_rst_n) begin
    #1;
    if (armed) begin
      expect_true(!core_gate_n && !half_gate_n && !quarter_gate_n,
                  "core reset clears every gate at once");
    end
  end

  always @(negedge half_rst_n) begin
    #1;
    if (armed) begin
      expect_true(!half_gate_n, "half reset clears its gate at once");
    end
  end

  always @(negedge quarter_rst_n) begin
    #1;
    if (armed) begin
      expect_true(!quarter_gate_n, "quarter reset clears its gate at once");
    end
  end

  // ===========================================================================
  // Stimulus
  // ===========================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    int choice;
    int width;
    int gap;

    wait_core(8);
    armed = 1'b1;
    core_rst_n    = 1'b1;
    half_rst_n    = 1'b1;
    quarter_rst_n = 1'b1;
    wait_core(20);
    expect_true(!core_reset && !half_reset && !quarter_reset, "all domains out of reset");

    // Random pulses of each reset, some shorter than a core period, at any
    // time within the core cycle, sometimes overlapping
    for (int pulse = 0; pulse < PULSES; pulse++) begin
      choice = $urandom_range(0, 5);
      width  = $urandom_range(1, 40 * CORE_PERIOD);
      gap    = $urandom_range(1, 30 * CORE_PERIOD);
      if (pulse % 7 == 0) begin
        width = $urandom_range(1, CORE_PERIOD);
      end
      case (choice)
        0, 1: core_rst_n = 1'b0;
        2:    half_rst_n = 1'b0;
        3:    quarter_rst_n = 1'b0;
        4: begin
          half_rst_n    = 1'b0;
          quarter_rst_n = 1'b0;
        end
        default: begin
          core_rst_n = 1'b0;
          #($urandom_range(1, 10 * CORE_PERIOD));
          half_rst_n = 1'b0;
        end
      endcase
      #(width);
      core_rst_n = 1'b1;
      #($urandom_range(0, 3 * CORE_PERIOD));
      half_rst_n    = 1'b1;
      quarter_rst_n = 1'b1;
      #(gap);
    end

    // Clocks run through a long core reset
    half_rises_in_reset = 0;
    core_rst_n = 1'b0;
    wait_core(40);
    expect_true(half_rises_in_reset >= 19, "divided clocks run in core reset");
    core_rst_n = 1'b1;
    wait_core(20);
    expect_true(!core_reset && !half_reset && !quarter_reset, "all domains out of reset again");

    // Scan mode puts scan_clk on every root
    @(negedge core_clk);
    scan_mode = 1'b1;
    repeat (200) begin
      #($urandom_range(1, 997));
      expect_true(core_clock == scan_clk && half_clock == scan_clk &&
                  quarter_clock == scan_clk, "scan_clk on every root");
    end

    $display("clock_reset: %0d core releases, %0d quarter_clk edges", core_releases,
             quarter_rises);
    $display("clock_reset: %0d passed, %0d failed", checks - failures, failures);
    if (failures != 0 || core_releases < PULSES / 3) begin
      $fatal(1, "clock_reset: FAIL");
    end
    $display("clock_reset: PASS");
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $fatal(1, "clock_reset: watchdog");
  end

endmodule
