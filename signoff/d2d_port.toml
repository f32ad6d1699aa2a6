include = "signoff/d2d_port.limits.toml"
design = "designs/d2d_port.json"

[files]
synth = "build/port/1_synth.v"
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
