source flow/port/stage.tcl
source flow/port/corners.tcl

read_corners
set ::clock_tree_built 1
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Layer capacitance calibrated to the extraction of run port-route-4, whose
# nets of 10 to 40 fF read 1.13 times the global route's estimate (2,404
# nets; 90% of them within 1.26) and 0.93 to 0.98 times its resistance.
# Each layer is given both values, because set_layer_rc zeroes the one that
# is left out.
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01 M3 3.63251E-02 1.53955E-01
  M4 2.03083E-02 1.89434E-01 M5 1.93005E-02 1.71593E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.13}]
}

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set reports $::env(PORT_REPORTS)

# Case analysis holds test_mode at 0, and repair_design passes over the nets
# that it makes constant, while sign-off still checks their slew: in run
# port-route-4 the test_mode inverter drove 183 um at 614 ps. The case is
# lifted for the repair. The margins cover the nets that extraction reads
# above the calibrated estimate.
proc repair_slew {} {
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
}

# M6 is left to the top, which routes east-west over the port between the
# supply straps. With the top-facing pins on M6 the port climbs to them from
# M5 and keeps no wire of its own on M6.
if {[info exists ::env(PORT_TOP_PINS)] && $::env(PORT_TOP_PINS) eq "m6"} {
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M5 0.25
  set_global_routing_layer_adjustment M6 1.0
} else {
  set_routing_layers -signal M2-M5 -clock M4-M5
  set_global_routing_layer_adjustment M2-M5 0.25
}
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
repair_slew
repair_timing -setup -setup_margin 5 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
detailed_placement
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_repair.rpt
estimate_parasitics -global_routing

# A second round for the nets that the incremental route detoured: after the
# first, 20 pins were over the slew limit, up to 658 ps.
repair_slew
repair_timing -hold -hold_margin 5 -max_buffer_percent 30 -verbose
detailed_placement
global_route -congestion_iterations 60 -allow_congestion -verbose \
  -congestion_report_file $reports/grt_congestion_second.rpt
estimate_parasitics -global_routing

# Every full route detours some nets around congestion, up to 2.6 times
# their pins' box in run port-route-4 (net6120, 248 um over a box of 96 um),
# and the last of them had no repair after it. The last repair is followed
# by an incremental route of the nets that it changed, and is repeated while
# a slew or capacitance miss remains. Setup is repaired to 25 ps here,
# because extraction read the scan enable tree 20 ps slower than this
# estimate in run port-slew-1, where the ECO stage's repair then took the
# whole port into its router again. The incremental route keeps its
# overflow for the detailed router, as the full routes above do. Three
# passes left 3 misses in run port-tie, which the fourth cleared.
for {set pass 1} {$pass <= 5} {incr pass} {
  global_route -start_incremental
  repair_slew
  repair_timing -setup -setup_margin 25 -repair_tns 100
  repair_timing -hold -hold_margin 5 -max_buffer_percent 30
  detailed_placement
  global_route -end_incremental -allow_congestion -congestion_report_file $reports/grt_congestion_slew$pass.rpt
  estimate_parasitics -global_routing
  set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "slew repair $pass: $misses slew and capacitance violations"
  if {!$misses} break
}
check_placement -verbose
report_corners $reports/grt_timing.txt
report_to_file $reports/grt_electrical.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

check_constraints
check_supplies
write_db $::env(PORT_OUTPUT)
