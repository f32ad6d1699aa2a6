set top_corners {slow}
set ::clock_tree_built 1
set input build/top/4_cts.odb
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# global route
source flow/top/route_layers.tcl
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file build/top/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
read_top_constraints
report_worst_slack -max > build/top/reports/5_1_groute_timing.rpt

# Slew and capacitance on the global route's estimate. In run clean-4 the
# estimate here read 96 pins over the limit (worst 666 ps), and sign-off 94
# (worst 486 ps): inputs of the placement's repair buffers in the band's
# bottom rows, each driven over 100 to 140 um east-west, which the
# placement's estimate had passed. Case analysis holds test_mode at 0,
# and repair_design passes over constant nets, while sign-off checks
# their slew, so the case is lifted for the repair. The margins cover nets
# that extraction reads above the estimate. Only the nets that the repair
# changed are routed again. The incremental route must allow congestion from
# its start: given at its end alone, it stopped on the overflow that the
# first route keeps (GRT-0232). Full routes after each repair instead left
# 35, 33 and 22 misses, since each one detoured other nets.
proc slew_misses {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}
puts "slew repair 0: [slew_misses] slew and capacitance violations"
for {set pass 1} {$pass <= 3 && [slew_misses]} {incr pass} {
  global_route -start_incremental -allow_congestion
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports test_mode]
  detailed_placement
  global_route -end_incremental -allow_congestion \
    -congestion_report_file build/top/reports/5_1_congestion_slew$pass.rpt
  estimate_parasitics -global_routing
  puts "slew repair $pass: [slew_misses] slew and capacitance violations"
}
report_worst_slack -max >> build/top/reports/5_1_groute_timing.rpt

# Repair against the global route's parasitics by threshold swaps alone,
# which keep each cell's outline and pins, so that the global route stays
# valid and is not run again. Swaps and sizes of the same footprint followed
# by a second global route overflowed by 12,754 (run top-route-2) and by
# 14,187 against 698 before the repair (first run of top-route-3): the
# grown cells' legalisation and the route's own restarts, which dropped the
# trunk's rule, spread the overflow over u_port1 and the band's north edge.
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp
estimate_parasitics -global_routing
report_worst_slack -max >> build/top/reports/5_1_groute_timing.rpt
report_tns >> build/top/reports/5_1_groute_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
  >> build/top/reports/5_1_groute_timing.rpt

set electrical [open build/top/reports/5_1_groute_electrical.rpt w]
puts $electrical "[slew_misses] slew and capacitance violations after the repair"
close $electrical
report_check_types -max_slew -max_capacitance -violators >> build/top/reports/5_1_groute_electrical.rpt

# fill and decap cells ahead of detailed routing, so that the router sees them
set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

check_stage
write_guides build/top/5_1_route.guide
write_db build/top/5_1_groute.odb
