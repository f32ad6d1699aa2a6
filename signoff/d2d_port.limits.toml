kind = "block"
kit = "asap7"
cells = 48000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[timing]
max_delay_ns = 1.0

# clocks by mode
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

# fdi
[[timing.port]]
name = "fdi_*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# scan
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0, 20]
output_pct = [0, 20]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# outline at the specification's 58% utilization: the routed port's cells
# with taps (6,693 um2, run port-route-3) over 0.58 as core, 87.84 um wide,
# with the 1.08 um margins and a row's rounding
[[goal]]
figure = "die_area_um2"
max = 12100
