set top_corners {slow}
# port budgets follow the tree once it is built
set ::clock_tree_built 1
set input build/top/4_1_tree.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock offsets from the schedule
source flow/top/schedule.tcl
apply_schedule slow
detailed_placement
estimate_parasitics -placement
report_clock_skew > build/top/reports/4_cts_skew.rpt
report_worst_slack -max > build/top/reports/4_cts_timing.rpt
report_tns >> build/top/reports/4_cts_timing.rpt

# setup at the slow corner
repair_design
repair_timing -setup -setup_margin 10 -skip_last_gasp
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max >> build/top/reports/4_cts_timing.rpt
report_tns >> build/top/reports/4_cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> build/top/reports/4_cts_timing.rpt
report_clock_skew >> build/top/reports/4_cts_skew.rpt
check_schedule slow 15
report_design_area

global_connect
check_stage
write_db build/top/4_2_setup.odb
