set top_corners {fast}
set ::clock_tree_built 1
set input build/top/4_2_setup.odb
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_top_constraints
report_worst_slack -min > build/top/reports/4_hold_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> build/top/reports/4_hold_timing.rpt

# The top has no pclk register, so the fdi inputs' budget counts from the
# pclk edge at the pin. The ports' own cells carry their pclk trees' delay
# on these inputs (see constraints/d2d_port_common.sdc), so that their views
# ask for none here. The nets at the ports' pins are kept, so that a cell
# that the repair still puts on an fdi input goes ahead of the input buffer,
# which keeps driving the pin.
set fdi_nets [get_nets -of_objects [get_pins {u_port*/fdi_pl_data* u_port*/fdi_pl_valid}]]
set_dont_touch $fdi_nets
puts "hold: [llength $fdi_nets] fdi nets at the ports' pins kept"

# Hold at the fast corner, with a small margin for routing. Only this corner
# is loaded, so the setup side is guarded by the slow corner's margin left at
# the previous stage.
# The delay cells are barred with the rest of the narrow cells, which left
# hold repair to buffers of about 10 ps at this corner, up to eight on a
# macro input (7,657 buffers, stopped at the cap). They serve the short nets
# in the leg here.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set area_before [rsz::design_area]
source flow/top/clock_rc.tcl
set_extracted_clock_rc
estimate_parasitics -placement
report_worst_slack -min >> build/top/reports/4_hold_timing.rpt
# a repair that reaches the buffer cap keeps what it inserted, and the misses
# stand in the report below
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 20} message]} {
  puts "hold: $message"
}
set area_after [rsz::design_area]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
unset_dont_touch $fdi_nets
puts [format "hold: cell area %.1f um2 before, %.1f um2 after" [expr {$area_before * 1e12}] [expr {$area_after * 1e12}]]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -min >> build/top/reports/4_hold_timing.rpt
report_tns -min >> build/top/reports/4_hold_timing.rpt
report_checks -path_delay min -group_path_count 10 -format end >> build/top/reports/4_hold_timing.rpt

global_connect
check_stage
write_db build/top/4_cts.odb
