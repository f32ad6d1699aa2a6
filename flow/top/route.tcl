set top_corners {slow}
set ::clock_tree_built 1
set input build/top/4_cts.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# global route
source flow/top/route_layers.tcl
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file build/top/reports/5_1_congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max > build/top/reports/5_1_groute_timing.rpt

# Repair against the global route's parasitics, by threshold swaps and sizes
# of the same footprint. The cells that grow are legalised, and the routing
# is then done again. Incremental routing took over 30 minutes here, and a
# route with no congestion iterations overflowed by 344,490.
repair_timing -setup -setup_margin 5 -match_cell_footprint -skip_buffering -skip_gate_cloning \
  -skip_pin_swap -skip_buffer_removal -skip_last_gasp
detailed_placement
global_route -congestion_iterations 5 -allow_congestion -verbose \
  -congestion_report_file build/top/reports/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max >> build/top/reports/5_1_groute_timing.rpt
report_tns >> build/top/reports/5_1_groute_timing.rpt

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
