# A round whose route stays in violation, or that took every new cell out
# again, gives way to its threshold swaps alone, made on the round's input. A swap keeps the cell's outline and
# pins, so every routed wire stays. No timing repair and no global router
# run here: either would take the wires off the swapped cells' nets.
set stage $::env(TOP_ECO_STAGE)
set input $::env(TOP_ECO_INPUT)
set output $::env(TOP_ECO_OUTPUT)
read_db $input
set db [ord::get_db]
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]

set swaps [open build/top/reports/${stage}_swaps.txt]
set swapped 0
while {[gets $swaps line] >= 0} {
  if {$line eq ""} continue
  # the name keeps the escapes of its brackets, which a list would drop
  set split [string last " " $line]
  set name [string range $line 0 [expr {$split - 1}]]
  set master_name [string range $line [expr {$split + 1}] end]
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
puts "eco: the round's new cells not kept, $swapped threshold swaps made on $input, routed nets $routed before and $after after"
if {$after != $routed} { error "eco: [expr {$routed - $after}] nets lost their wires" }
write_db $output
