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

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
