source flow/port/stage.tcl

read_stage_input
set reports $::env(PORT_REPORTS)

if {![grt::have_routes]} {
  error "the database has no global routes"
}

# signal wires stay within M2 to M5, as in global routing
set_routing_layers -signal M2-M5 -clock M4-M5
detailed_route -output_drc $reports/route_drc.rpt \
  -drc_report_iter_step 10 -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing to repair
if {[check_antennas -report_file $reports/route_antennas.txt]} {
  repair_antennas
  detailed_route -output_drc $reports/route_drc.rpt \
    -verbose 1
}

if {![design_is_routed]} {
  error "the design has unrouted nets"
}
write_db $::env(PORT_OUTPUT)
