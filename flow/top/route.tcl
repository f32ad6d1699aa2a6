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
