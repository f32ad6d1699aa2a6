set input build/top/3_place.odb
source flow/top/load.tcl

source flow/top/route_layers.tcl
global_route -allow_congestion -congestion_iterations 10 -verbose \
  -congestion_report_file build/top/reports/3_1_congestion.rpt
write_guides build/top/3_1_groute.guide

# east-west nets across the channel between u_port2 and u_port3, by layer and
# by band or port rows
set block [ord::get_db_block]
set cut [expr {([[[$block findInst u_port2] getBBox] xMax] + [[[$block findInst u_port3] getBBox] xMin]) / 2}]
set port_top [[[$block findInst u_port3] getBBox] yMax]
set counts {}
set guides [open build/top/3_1_groute.guide]
while {[gets $guides line] >= 0} {
  if {[llength $line] != 5} continue
  lassign $line x0 y0 x1 y1 layer
  if {$x0 >= $cut || $x1 <= $cut} continue
  if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] ne "HORIZONTAL"} continue
  set zone [expr {$y0 >= $port_top ? "band" : "ports"}]
  dict incr counts "$zone $layer"
}
close $guides
set report [open build/top/reports/3_1_east_west.rpt w]
puts $report [format "guides crossing x = %.3f um" [um $cut]]
foreach key [lsort [dict keys $counts]] { puts $report "$key [dict get $counts $key]" }
close $report

global_connect
check_stage
write_db build/top/3_1_groute.odb
