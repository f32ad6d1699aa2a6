include = "signoff/d2d_port.limits.toml"
design = "designs/d2d_port.json"

[files]
synth = "build/port/orfs/depth3/results/1_2_yosys.v"
odb = "build/port/6_final.odb"
gds = "build/port/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_port_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/d2d_port_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# top-facing ports, registered on both sides: half a cycle each
[[timing.port]]
name = ["tx_*", "ctl_*", "rx_*"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# fdi while shifting
[[timing.port]]
name = "fdi_*"
modes = ["shift"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan, test and resets in functional mode
[[timing.port]]
name = ["scan_*", "test_mode", "fclk_rst_n", "pclk_rst_n"]
modes = ["func"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4
