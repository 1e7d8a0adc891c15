# =============================================================================
# fhc_func.sdc           Functional mode
# =============================================================================

# Functional mode selects core_clk and the divider outputs at every clock root
set_case_analysis 0 [get_ports scan_mode]
# Functional mode never shifts: every scan flop takes D and every clock gate
# follows its own enable
set_case_analysis 0 [get_ports scan_en]
# The timer does not derive from the select that the root muxes block their
# scan inputs, so those arcs are cut and scan_clk reaches no register
set_disable_timing -from B1 -to Y [get_cells u_clock_reset.u_*_clock_mux.u_mux]

source [file join [file dirname [info script]] fhc_clocks.sdc]

# =============================================================================
# half_clk and quarter_clk
# =============================================================================

# Divided clock on the half root mux output, after the divider flop, where the
# clock tree builder accepts it
create_generated_clock -name half_clk -source [get_ports core_clk] -divide_by 2 \
  [get_pins u_clock_reset.u_half_clock_mux.u_mux/Y]
set_clock_margins half_clk $half_period

# Divided clock on the quarter root mux output, after the divider flop
create_generated_clock -name quarter_clk -source [get_ports core_clk] -divide_by 4 \
  [get_pins u_clock_reset.u_quarter_clock_mux.u_mux/Y]
set_clock_margins quarter_clk $quarter_period

# =============================================================================
# Forwarded clocks
# =============================================================================
# Defined once the trees are built. Before that the tree builder refuses a
# second generated clock on a net, and the forwarded outputs have no driver
# until the clock tree stage joins them to their divided trees.

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  create_generated_clock -name fh_clk -source [get_pins u_clock_reset.u_half_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports fh_clk]
  set_clock_margins fh_clk $half_period

  create_generated_clock -name axi_aclk -source [get_pins u_clock_reset.u_half_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports axi_aclk]
  set_clock_margins axi_aclk $half_period

  create_generated_clock -name ant_clk -source [get_pins u_clock_reset.u_quarter_clock_mux.u_mux/Y] \
    -divide_by 1 [get_ports ant_clk]
  set_clock_margins ant_clk $quarter_period
}

# =============================================================================
# Scan data in functional mode
# =============================================================================
# Shift mode times these ports against scan_clk. In functional mode they cross
# into and out of the functional clocks and keep only a bound of one scan_clk
# period, since scan_en at 0 lets no scan data through.

# With scan_en at 0 scan_in reaches only SI pins, whose setup checks the timer keeps
set_max_delay $scan_period -ignore_clock_latency -from [get_ports scan_in*]
# No hold check on the scan inputs while scan_en is 0
set_false_path -hold -from [get_ports scan_in*]
# With scan_en at 0 the last flop of each chain passes no scan data to scan_out
set_max_delay $scan_period -ignore_clock_latency -to [get_ports scan_out*]
# No hold check on the scan outputs while scan_en is 0
set_false_path -hold -to [get_ports scan_out*]

# =============================================================================
# Ports
# =============================================================================

set fronthaul_clock  half_clk
set fronthaul_period $half_period
set antenna_clock    quarter_clk
set antenna_period   $quarter_period
set register_clock   half_clk
set register_period  $half_period

source [file join [file dirname [info script]] fhc_ports.sdc]
