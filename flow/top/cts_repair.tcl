set top_corners {slow}
# port budgets follow the tree once it is built
set ::clock_tree_built 1
set input build/top/4_1_tree.odb
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_top_constraints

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

# Hold at this corner as well, ahead of the fast corner's stage: with the
# fast corner's repair alone, 58 endpoints missed hold at the slow corner
# after routing, by up to 76.2 ps, where aclk's registers take data from
# fclk registers clocked earlier (run top-route-3, sign-off). The fdi nets
# at the ports' pins are kept, as at the fast corner, so a cell on an fdi
# input goes ahead of its input buffer (see flow/top/hold.tcl). At a cap
# of 5% of the instances the repair stopped (RSZ-0060) with misses left (run
# top-route-5), so the cap is 8%, under the 10% of area that hold buffers
# may take.
# The hold repair takes the clock wires as they were extracted (see
# flow/top/hold.tcl), and the estimate of M5 returns for the reports.
set fdi_nets [get_nets -of_objects [get_pins {u_port*/fdi_pl_data* u_port*/fdi_pl_valid}]]
set_dont_touch $fdi_nets
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
source flow/top/clock_rc.tcl
set_extracted_clock_rc
estimate_parasitics -placement
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 8} message]} {
  puts "hold: $message"
}
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
unset_dont_touch $fdi_nets
report_worst_slack -min >> build/top/reports/4_cts_timing.rpt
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
