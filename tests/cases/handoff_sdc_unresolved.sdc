# =============================================================================
# handoff_sdc_unresolved.sdc  Planted hand-off SDC that must not stand alone
# =============================================================================
# scripts/handoff_sdc_check.tcl must fail on this file: it sources the sign-off
# helper, keeps a variable and a call that the project's SDC resolves, sets a
# case analysis without a reason and names a port the block does not have.

source /opt/signoff/sdc.tcl
set core_period 888.889
create_clock -name core_clk -period $core_period [get_ports {core_clk}]
create_generated_clock -name half_clk -source [get_ports {core_clk}] -divide_by 2 [get_pins {u_clock_reset.u_half_clock_mux.u_mux/Y}]
set_input_delay 711.1112 {*}[at_mean_arrival half_clk] -max [get_ports {fh_rx_valid}]
set_case_analysis 0 [get_ports {scan_mode}]
set_load -pin_load 4.0000 [get_ports {fh_rx_strobe}]
