# The hand-off views are written without a driving cell, because the top
# drives these pins from its own cells and each arc would count it twice.
if {!([info exists ::port_view] && $::port_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

source /opt/signoff/sdc.tcl
set fclk_reference [at_mean_arrival fclk]
set pclk_reference [at_mean_arrival pclk]

# fdi
# The top counts these budgets from pclkN at the die's pin, and the port's
# pclk tree lies between that edge and the flops here, so hold on the data
# inputs needs the tree's delay on the way in. The port's tree stage repairs
# hold with the data inputs counted from its pclk pin (::fdi_at_pin), so
# that the port's own cells carry that delay and the top needs none.
# Sign-off, the later stages and the views count from the mean arrival.
set fdi_inputs [get_ports {fdi_pl_valid fdi_pl_data fdi_pl_link_up}]
set fdi_data [get_ports {fdi_pl_valid fdi_pl_data}]
set fdi_outputs [get_ports fdi_lp_*]
if {[info exists ::fdi_at_pin] && $::fdi_at_pin} {
  set_input_delay -clock pclk -max 350 $fdi_data
  set_input_delay -clock pclk -min 0 $fdi_data
  set_input_delay {*}$pclk_reference -max 350 [get_ports fdi_pl_link_up]
  set_input_delay {*}$pclk_reference -min 0 [get_ports fdi_pl_link_up]
} else {
  set_input_delay {*}$pclk_reference -max 350 $fdi_inputs
  set_input_delay {*}$pclk_reference -min 0 $fdi_inputs
}
set_output_delay {*}$pclk_reference -max 350 $fdi_outputs
set_output_delay {*}$pclk_reference -min 0 $fdi_outputs

# top-facing ports, registered on both sides, half a cycle each
set top_inputs [get_ports -filter "direction == input" {tx_* ctl_*}]
set top_outputs [get_ports -filter "direction == output" {ctl_* rx_*}]
set_input_delay {*}$fclk_reference -max 500 $top_inputs
set_input_delay {*}$fclk_reference -min 0 $top_inputs
set_output_delay {*}$fclk_reference -max 500 $top_outputs
set_output_delay {*}$fclk_reference -min 0 $top_outputs

# scan, test and resets, a fifth of the period
set test_budget [expr {0.2 * $period}]
set fclk_test_inputs [get_ports {scan_in[0] scan_en test_mode fclk_rst_n}]
set pclk_test_inputs [get_ports {scan_in[1] pclk_rst_n}]
set_input_delay {*}$fclk_reference -max $test_budget $fclk_test_inputs
set_input_delay {*}$fclk_reference -min 0 $fclk_test_inputs
set_input_delay {*}$pclk_reference -max $test_budget $pclk_test_inputs
set_input_delay {*}$pclk_reference -min 0 $pclk_test_inputs
set_input_delay {*}$pclk_reference -max $test_budget -add_delay [get_ports scan_en]
set_input_delay {*}$pclk_reference -min 0 -add_delay [get_ports scan_en]
set_output_delay {*}$fclk_reference -max $test_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fclk_reference -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$pclk_reference -max $test_budget [get_ports {scan_out[1]}]
set_output_delay {*}$pclk_reference -min 0 [get_ports {scan_out[1]}]

# fclk and pclk are mesochronous and timed as asynchronous. The FIFOs read an
# entry at least one cycle after its write, so each crossing is bounded to one
# fclk period and its hold check is dropped.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fclk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks fclk]

# resets are asserted asynchronously and link up comes straight from the PHY;
# each enters through a synchronizer, so it is bounded like a crossing
set asynchronous_inputs [get_ports {fclk_rst_n pclk_rst_n fdi_pl_link_up}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
set_false_path -hold -from $asynchronous_inputs
