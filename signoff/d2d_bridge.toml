include = "signoff/d2d_bridge.limits.toml"
design = "design.json"

[vars]
port_views = "build/port"

[files]
synth = "build/top/1_synth.v"
odb = "build/top/6_final.odb"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_bridge_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_bridge_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "d2d_port"
lef = "$port_views/d2d_port.lef"
gds = "build/port/6_final.gds"
lib = { slow = "$port_views/d2d_port_slow.lib", typical = "$port_views/d2d_port_typical.lib", fast = "$port_views/d2d_port_fast.lib" }

# functional ports while shifting, at the budgets of func
[[timing.port]]
name = "fab_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fdi*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["shift"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

# scan and test in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# the credit return sum registers are clocked late by the skew schedule
# (constraints/d2d_bridge_schedule.tcl); scan_en makes them registers on a
# port path
[[timing.offset]]
name = ["u_credit_pool_*.return_sum*"]
reason = "scheduled 150 ps late so that the far ports' credit returns cross the band and the four-way sum in the half cycle after the ports' output budget; their path into the pool pays for it"

# resets and link status from outside, into the top's synchronizers and the
# ports' own
[[crossing]]
scheme = "reset"
from = ["fclk_rst_n"]
to = ["u_fclk_reset_sync.meta", "u_fclk_reset_sync.stable"]
modes = ["func"]
reason = "asserted asynchronously and released through the fclk reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["aclk_rst_n"]
to = ["u_aclk_reset_sync.meta", "u_aclk_reset_sync.stable"]
modes = ["func"]
reason = "asserted asynchronously and released through the aclk reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["fclk_rst_n"]
to = ["u_divider_sync.meta"]
reason = "the divider takes its own copy of the fclk reset through a plain two-stage synchronizer, so that aclk phases change only on fclk edges"

[[crossing]]
scheme = "other"
from = ["fclk_rst_n", "pclk*_rst_n", "fdi*_pl_link_up"]
to = ["u_port*.fclk_rst_n", "u_port*.pclk_rst_n", "u_port*.fdi_pl_link_up"]
reason = "each enters a port, which takes it through its own reset or link-up synchronizers; the port's own run judges those crossings"

# register file: word addresses, and no writable field above bit 23
[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "registers are 32-bit words, and address bits 1:0 are ignored (doc/interface.rst)"

[[allow]]
what = "unread_input"
names = ["axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[3]"]
reason = "no writable register has a field above bit 23, so the top byte of a write is dropped"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the register file answers only OKAY (0) and SLVERR (2), so bit 0 of each response is 0"
