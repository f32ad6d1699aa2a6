# fclk and the fdi clocks
create_clock -name fclk -period $fclk_period [get_ports fclk]
foreach port {0 1 2 3} {
  create_clock -name pclk$port -period $fclk_period [get_ports pclk$port]
}

# aclk is defined on the buffer behind the divider register, because the tree
# builder stops on a generated clock at the register's own output
create_generated_clock -name aclk -source [get_ports fclk] -divide_by 2 [get_pins u_clock_div2.u_clock_buffer/Y]

# aclk_out carries aclk to the axi4-lite master, which launches and captures on it
create_generated_clock -name aclk_out -source [get_pins u_clock_div2.u_clock_buffer/Y] -divide_by 1 [get_ports aclk_out]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 30 [get_clocks {fclk pclk*}]
set_clock_uncertainty -setup 60 [get_clocks {aclk aclk_out}]
set_clock_uncertainty -hold 10 [all_clocks]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macro has a typical view only, so it carries a 10% derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 5 [get_ports fab_*]
set_load 15 [get_ports axi_*]

source /opt/signoff/sdc.tcl

# fabric streaming port
set outside [at_mean_arrival fclk]
set fabric_inputs [get_ports {fab_tx_*_valid fab_tx_*_data* fab_rx_*_ready}]
set fabric_outputs [get_ports {fab_tx_*_ready fab_rx_*_valid fab_rx_*_data*}]
set_input_delay {*}$outside -max 400 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 400 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# fdi of each module
foreach port {0 1 2 3} {
  set outside [at_mean_arrival pclk$port]
  set fdi_inputs [get_ports "fdi${port}_pl_valid fdi${port}_pl_data*"]
  set fdi_outputs [get_ports "fdi${port}_lp_*"]
  set_input_delay {*}$outside -max 350 $fdi_inputs
  set_input_delay {*}$outside -min 0 $fdi_inputs
  set_output_delay {*}$outside -max 350 $fdi_outputs
  set_output_delay {*}$outside -min 0 $fdi_outputs
}

# axi4-lite, launched and captured on aclk_out across the die
set outside [at_mean_arrival aclk_out]
set axi_inputs [get_ports {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# scan, a fifth of each chain's clock period
set chain_clocks {fclk aclk fclk pclk0 fclk pclk1 fclk pclk2 fclk pclk3}
foreach chain {0 1 2 3 4 5 6 7 8 9} {
  set clock [lindex $chain_clocks $chain]
  set outside [at_mean_arrival $clock]
  # a generated clock has no period of its own until it is timed
  set period [expr {$clock eq "aclk" ? 2 * $fclk_period : $fclk_period}]
  set budget [expr {0.2 * $period}]
  set_input_delay {*}$outside -max $budget [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max $budget [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max [expr {0.2 * $fclk_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]

# forwarded clock: a zero delay keeps the port constrained, and no data path ends there
set_output_delay {*}[at_mean_arrival aclk] 0 [get_ports aclk_out]

# resets and link up are asynchronous, with a zero input delay in their own domain
set_input_delay {*}[at_mean_arrival fclk] 0 [get_ports fclk_rst_n]
set_input_delay {*}[at_mean_arrival aclk] 0 [get_ports aclk_rst_n]
foreach port {0 1 2 3} {
  set_input_delay {*}[at_mean_arrival pclk$port] 0 [get_ports "pclk${port}_rst_n fdi${port}_pl_link_up"]
}
# each is bounded to a cycle into its synchronizer or recovery check, and the
# hold check is dropped because the arrival is asynchronous
set asynchronous_inputs [get_ports {fclk_rst_n pclk*_rst_n aclk_rst_n fdi*_pl_link_up}]
set_max_delay 1000 -ignore_clock_latency -from $asynchronous_inputs
# same inputs, hold side of the bound above
set_false_path -hold -from $asynchronous_inputs
