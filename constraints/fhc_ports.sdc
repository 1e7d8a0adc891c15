# =============================================================================
# fhc_ports.sdc          Drivers, loads, port budgets and resets
# =============================================================================

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4.0  [get_ports {fh_rx_ready fh_tx_data* fh_tx_keep* fh_tx_last fh_tx_error fh_tx_valid fh_clk}]
set_load 20.0 [get_ports {ant_dl_* ant_ul_ready ant_clk}]
set_load 6.0  [get_ports {axi_aclk axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_irq}]
set_load 4.0  [get_ports scan_out*]

# Budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl

# =============================================================================
# Fronthaul: 40% of the period each way
# =============================================================================

set fronthaul_budget [expr {0.40 * $fronthaul_period}]
set fronthaul_inputs  [get_ports {fh_rx_data* fh_rx_keep* fh_rx_last fh_rx_error fh_rx_valid fh_tx_ready}]
set fronthaul_outputs [get_ports {fh_rx_ready fh_tx_data* fh_tx_keep* fh_tx_last fh_tx_error fh_tx_valid}]

set_input_delay  {*}[at_mean_arrival $fronthaul_clock] -max $fronthaul_budget $fronthaul_inputs
set_input_delay  {*}[at_mean_arrival $fronthaul_clock] -min 0.0 $fronthaul_inputs
set_output_delay {*}[at_mean_arrival $fronthaul_clock] -max $fronthaul_budget $fronthaul_outputs
set_output_delay {*}[at_mean_arrival $fronthaul_clock] -min 0.0 $fronthaul_outputs

# =============================================================================
# Antenna buses: 50% of the period each way
# =============================================================================

set antenna_budget [expr {0.50 * $antenna_period}]
set antenna_inputs  [get_ports {ant_dl_ready ant_ul_data* ant_ul_layer* ant_ul_symbol* ant_ul_prb* ant_ul_last ant_ul_valid}]
set antenna_outputs [get_ports {ant_dl_data* ant_dl_layer* ant_dl_symbol* ant_dl_prb* ant_dl_beam* ant_dl_last ant_dl_valid ant_ul_ready}]

set_input_delay  {*}[at_mean_arrival $antenna_clock] -max $antenna_budget $antenna_inputs
set_input_delay  {*}[at_mean_arrival $antenna_clock] -min 0.0 $antenna_inputs
set_output_delay {*}[at_mean_arrival $antenna_clock] -max $antenna_budget $antenna_outputs
set_output_delay {*}[at_mean_arrival $antenna_clock] -min 0.0 $antenna_outputs

# =============================================================================
# AXI4-Lite: 55% of the period each way
# =============================================================================

set register_budget [expr {0.55 * $register_period}]
set register_inputs  [get_ports {axi_awaddr* axi_awvalid axi_wdata* axi_wstrb* axi_wvalid axi_bready axi_araddr* axi_arvalid axi_rready}]
set register_outputs [get_ports {axi_awready axi_wready axi_bresp* axi_bvalid axi_arready axi_rdata* axi_rresp* axi_rvalid axi_irq}]

set_input_delay  {*}[at_mean_arrival $register_clock] -max $register_budget $register_inputs
set_input_delay  {*}[at_mean_arrival $register_clock] -min 0.0 $register_inputs
set_output_delay {*}[at_mean_arrival $register_clock] -max $register_budget $register_outputs
set_output_delay {*}[at_mean_arrival $register_clock] -min 0.0 $register_outputs

# =============================================================================
# Scan data, scan_clk: 40% of the period each way
# =============================================================================
# The flow replaces the flops by scan flops; scan_in reaches a chain and
# scan_out leaves one only once chains are stitched between them.

set scan_budget [expr {0.40 * $scan_period}]

set_input_delay  {*}[at_mean_arrival scan_clk] -max $scan_budget [get_ports scan_in*]
set_input_delay  {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports scan_in*]
set_output_delay {*}[at_mean_arrival scan_clk] -max $scan_budget [get_ports scan_out*]
set_output_delay {*}[at_mean_arrival scan_clk] -min 0.0 [get_ports scan_out*]

# =============================================================================
# Resets
# =============================================================================
# Each reset input is asynchronous and reaches only the clear pins of the
# reset synchronizers. A bound of one core period keeps the wire short and
# the release inside one cycle of every synchronizer clock.

set synchronizer_clears [get_pins {u_clock_reset.u_*_reset_sync.u_*/RESETN u_clock_reset.u_*_reset_sync.u_*/SETN}]

# core_rst_n is asynchronous: bounded to every synchronizer, which it clears
set_max_delay -ignore_clock_latency $core_period -from [get_ports core_rst_n] -to $synchronizer_clears
# core_rst_n is asynchronous: its release is resolved by the synchronizers
set_false_path -hold -from [get_ports core_rst_n]

# half_rst_n is asynchronous: bounded to the half_clk synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports half_rst_n] -to $synchronizer_clears
# half_rst_n is asynchronous: its release is resolved by the synchronizer
set_false_path -hold -from [get_ports half_rst_n]

# quarter_rst_n is asynchronous: bounded to the quarter_clk synchronizer
set_max_delay -ignore_clock_latency $core_period -from [get_ports quarter_rst_n] -to $synchronizer_clears
# quarter_rst_n is asynchronous: its release is resolved by the synchronizer
set_false_path -hold -from [get_ports quarter_rst_n]
