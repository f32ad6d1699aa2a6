set fclk_period 5000

# shift mode: scan enabled, reset synchronizers bypassed and every reset inactive
set_case_analysis 1 [get_ports {scan_en test_mode}]
# same mode, resets held inactive
set_case_analysis 1 [get_ports {fclk_rst_n pclk*_rst_n aclk_rst_n}]

source constraints/d2d_bridge_common.sdc
