source flow/port/stage.tcl
source flow/port/corners.tcl

read_corners
set ::clock_tree_built 1
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set reports $::env(PORT_REPORTS)

# M6 is left to the top, which routes east-west over the port between the
# supply straps
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25
pin_access
global_route -congestion_iterations 60 -congestion_report_file $reports/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $reports/grt_pre_repair.txt

# Repair on the routed estimates, each round followed by a full global
# route: after the first round the incremental route, legalization having
# moved most of the cells, ran over 40 minutes without an end. The routes
# after the repairs keep what overflow they end with for the detailed
# router: with the same placement, the legalizer mirrored one cell more in
# the clean-checkout run of commit 2631f4a than in run port-route-4, and the
# route after the first repair then stopped on an overflow of 4 (GRT-0116).
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
detailed_placement
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# A second round for the nets that the incremental route detoured: after the
# first, 20 pins were over the slew limit, up to 658 ps.
repair_design
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
detailed_placement
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_second.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_corners $reports/grt_timing.txt
report_to_file $reports/grt_electrical.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

check_constraints
check_supplies
write_db $::env(PORT_OUTPUT)
