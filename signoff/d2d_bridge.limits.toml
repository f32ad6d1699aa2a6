kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[timing]
max_delay_ns = 1.0

[power]
macro_mw.fakeregfile_128x64 = 1.2

# aclk and its forwarded copy
[[timing.clock]]
name = "aclk*"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.010, 0.060]

[[timing.clock]]
name = "aclk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.060]

# fclk and pclk0 to pclk3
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

# fabric streaming port
[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# fdi of each module
[[timing.port]]
name = "fdi*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# axi4-lite, master across the die
[[timing.port]]
name = ["axi_aw*", "axi_w*", "axi_b*", "axi_ar*", "axi_r*"]
modes = ["func"]
input_ns = [0.0, 1.1]
output_ns = [0.0, 1.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 15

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

# throughput over a steady window of at least 4,000 fclk cycles;
# the tenth of a percent covers the window's edges only
[[goal]]
figure = "bench_sustained_rate_pct"
min = 99.9

[[goal]]
figure = "bench_tx_latency_cycles"
max = 13

[[goal]]
figure = "bench_credit_latency_cycles"
max = 11

# outline at the specification's utilization, as the L's bounding box (the
# notch is inside it): four ports of 90 x 133.52 um at 58%, the fdi rows of
# 4.32 um, the top's own cells, taps and macros (10,562 um2, run
# top-route-5) at 52% of the L outside the ports, a strip 400.032 um wide
# and a leg 112.32 um wide
[[goal]]
figure = "die_area_um2"
max = 102300
