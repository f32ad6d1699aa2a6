set fclk_period 1000

# functional mode: the reset bypass is off, and scan_en stays free so that
# its budget times the net to every scan flop and to the ports
set_case_analysis 0 [get_ports test_mode]

source constraints/d2d_bridge_common.sdc

# scan_en is timed against fclk. Its sinks in the ports' pclk domains are
# asynchronous to fclk, so that part is bounded to one period, as the ports
# bound their own crossings.
set_max_delay 1000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks {pclk0 pclk1 pclk2 pclk3}]

# scan_out is undefined in the functional mode (doc/interface.rst, top
# ports): the tester samples it only in scan shift, whose constraints time it
# at 200 MHz with a fifth of that period outside. In func no receiver exists
# for it, and the ports' chain ends lie up to 350 um from the west edge, so
# their setup is not timed at 1 GHz. Only the output ports are named, and
# only setup: their hold check and every register path of the chains stay
# timed.
set_false_path -setup -to [get_ports {scan_out[*]}]
