# =============================================================================
# fhc_shift.sdc          Scan shift mode
# =============================================================================

# Scan shift selects scan_clk at every clock root, the divider flops included
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes SI and every clock gate is held open
set_case_analysis 1 [get_ports scan_en]
# The timer does not derive from the select that the root muxes block their
# functional inputs, so those arcs are cut and only scan_clk reaches a register
set_disable_timing -from A1 -to Y [get_cells u_clock_reset.u_*_clock_mux.u_mux]

source [file join [file dirname [info script]] fhc_clocks.sdc]

# =============================================================================
# half_clk and quarter_clk
# =============================================================================

# Divided clock defined on the half root mux's functional input, behind the mux
# that blocks it in this mode
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_half_clock_mux.u_mux/A1]
set_clock_margins half_clk $half_period

# Divided clock defined on the quarter root mux's functional input, behind the
# mux that blocks it in this mode
create_generated_clock -name quarter_clk -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_clock_reset.u_quarter_clock_mux.u_mux/A1]
set_clock_margins quarter_clk $quarter_period

# =============================================================================
# Ports
# =============================================================================
# Every register runs on scan_clk, so the interface ports are timed against it
# with the functional shares of its period.

set fronthaul_clock  scan_clk
set fronthaul_period $scan_period
set antenna_clock    scan_clk
set antenna_period   $scan_period
set register_clock   scan_clk
set register_period  $scan_period

source [file join [file dirname [info script]] fhc_ports.sdc]

# =============================================================================
# Forwarded clocks
# =============================================================================
# The forwarded clock outputs carry scan_clk here, through the same root muxes
# and trees as in functional mode, and are clocks as they are there, defined
# once the trees are built. Timed as data against the mean register arrival,
# they would miss hold by the divider delay that the divided trees skip in
# this mode (run r07: -87.8 ps at SS), although no neighbour times data
# against that mean in shift.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name fh_clk -source [get_pins u_clock_reset.u_half_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports fh_clk]
  set_clock_margins fh_clk $scan_period

  create_generated_clock -name axi_aclk -source [get_pins u_clock_reset.u_half_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports axi_aclk]
  set_clock_margins axi_aclk $scan_period

  create_generated_clock -name ant_clk -source [get_pins u_clock_reset.u_quarter_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports ant_clk]
  set_clock_margins ant_clk $scan_period
}
