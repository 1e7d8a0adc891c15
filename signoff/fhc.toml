# =============================================================================
# fhc.toml               Sign-off configuration of the fhc level
# =============================================================================

include = ["signoff/fhc.limits.toml", "signoff/fhc_bumps.toml"]
design  = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/final.odb"
gds   = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x34"

# =============================================================================
# Modes
# =============================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fhc_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fhc_shift.sdc"]

# =============================================================================
# Ports in scan shift
# =============================================================================
# Every register runs on scan_clk in shift mode, so every data port is timed
# against it; the forwarded clock outputs carry scan_clk as clocks.

[[timing.port]]
name       = ["fh_*", "ant_*", "axi_*", "scan_*"]
modes      = ["shift"]
input_pct  = [0.0, 40.0]
output_pct = [0.0, 40.0]

# =============================================================================
# Scan
# =============================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow replaces every flop but the reset synchronizers by a scan flop after synthesis"

# =============================================================================
# Structure
# =============================================================================

[[allow]]
what   = "constant_output"
names  = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers OKAY or SLVERR only, whose codes share a low bit of 0"

[[allow]]
what   = "unread_input"
names  = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so the byte address bits select nothing"

# =============================================================================
# Asynchronous inputs
# =============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
reason = "asynchronous core reset, released through the core_clk synchronizer and, ANDed in, the half_clk and quarter_clk ones"

[[crossing]]
scheme = "reset"
from   = ["half_rst_n"]
reason = "asynchronous half_clk domain reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from   = ["quarter_rst_n"]
reason = "asynchronous quarter_clk domain reset, released through its own synchronizer"

# In functional mode scan_en is 0 and the last flop of each chain passes
# nothing to scan_out, which the tester reads only in shift mode on scan_clk
[[crossing]]
scheme = "static"
from   = ["*"]
to     = ["scan_out"]
modes  = ["func"]
reason = "scan_out carries no data in functional mode; it is read only in scan shift, where every chain runs on scan_clk"

# Three RTL flops have no partner in the netlist because synthesis removes
# them: two hold a constant and one is never selected by the crossbar
[[retimed]]
registers = ["u_parser.frame_last_keep[0]", "u_unpack_funnel.u_crossbar.coarse_base[0]", "u_unpack_funnel.u_crossbar.coarse_data[0]"]
reason    = "synthesis removes these flops: frame_last_keep[0] and coarse_base[0] hold constants, and no base selects coarse_data[0]"
