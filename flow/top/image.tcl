read_db build/top/3_place.odb
source flow/top/dump_shapes.tcl
dump_shapes build/top/reports/3_place.shapes

# overflowing gcells of the global route, shaded by usage over capacity
set heat ""
set report [open build/top/reports/3_1_congestion.rpt]
while {[gets $report line] >= 0} {
  if {[regexp {capacity:(\d+) usage:(\d+)} $line -> capacity usage]} continue
  if {[regexp {bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $line -> x0 y0 x1 y1]} {
    set level [expr {min(9, int(3.0 * $usage / max($capacity, 1)))}]
    append heat "$x0 $y0 $x1 $y1 $level\n"
  }
}
close $report
dump_shapes build/top/reports/3_1_congestion.shapes $heat
