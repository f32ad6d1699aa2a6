set period 5000

create_clock -name fclk -period $period [get_ports fclk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# shift mode holds scan enable and test mode, which bypasses the reset synchronizers
set_case_analysis 1 [get_ports {scan_en test_mode}]

# resets stay inactive while shifting
set_case_analysis 1 [get_ports {fclk_rst_n pclk_rst_n}]

source constraints/d2d_port_common.sdc
