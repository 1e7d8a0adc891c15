# =============================================================================
# fhc_clocks.sdc         Input clocks, uncertainty and derates of both modes
# =============================================================================

set core_period    888.889
set half_period    [expr {2 * $core_period}]
set quarter_period [expr {4 * $core_period}]
set scan_period    5000.0
set hold_margin    8.0

# Setup uncertainty is 3% of each clock's period, hold uncertainty 8 ps
proc set_clock_margins {clock period} {
  set_clock_uncertainty -setup [expr {0.03 * $period}] [get_clocks $clock]
  set_clock_uncertainty -hold $::hold_margin [get_clocks $clock]
}

# =============================================================================
# core_clk
# =============================================================================

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_margins core_clk $core_period

# =============================================================================
# scan_clk
# =============================================================================

create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
set_clock_margins scan_clk $scan_period

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM views are typical-only, so they carry twice the cell derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_256x34}]
