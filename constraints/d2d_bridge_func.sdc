set fclk_period 1000

# functional mode: scan shift and the reset bypass are off
set_case_analysis 0 [get_ports {scan_en test_mode}]

source constraints/d2d_bridge_common.sdc
