set period 1000

create_clock -name fclk -period $period [get_ports fclk]
create_clock -name pclk -period $period [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# reset synchronizers are in use in functional mode; scan_en stays free so
# that shift paths are timed and repaired with the functional ones
set_case_analysis 0 [get_ports test_mode]

source constraints/d2d_port_common.sdc
