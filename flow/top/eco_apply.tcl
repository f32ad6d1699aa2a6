# Makes the eco stage's threshold swaps on the routed database, in a session
# with no timing repair and no global router, so that every routed wire
# stays: a swap keeps the cell's outline and pins. The stage fails if a net
# loses its wire or a listed cell or master is missing.
read_db build/top/5_route.odb
set db [ord::get_db]
set block [ord::get_db_block]
source flow/top/names.tcl

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]

set swaps [open build/top/reports/6_eco_swaps.txt]
set swapped 0
while {[gets $swaps line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} { error "eco: no $name or no $master_name" }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $name: [$old getName] and $master_name differ in size"
  }
  if {![$inst swapMaster $master]} { error "eco: $name: swap to $master_name refused" }
  incr swapped
}
close $swaps

set after [routed_nets $block]
puts "eco: $swapped threshold swaps made, routed nets $routed before and $after after"
if {$after != $routed} { error "eco: [expr {$routed - $after}] nets lost their wires" }
write_db build/top/5_3_eco.odb
