# A slew miss planted on the routed top for the ECO stage's slew round
# (make top-eco-slew-fault). Among the wire repeaters that repair_design
# put in (BUFx2, BUFx3 or BUFx4), the one whose routed output net spans the
# most (half perimeter of its pins' boxes) takes the delay cell of the same outline (HB2xp67, HB3xp67 or
# HB4xp67), whose weak output takes the net's pins over the slew limit once
# extracted. A delay cell is never swapped to a faster threshold by the
# round, so the round must repair the net itself. The driver and its loads
# are written to FAULT_PINS, one pin a line.
read_db $::env(FAULT_INPUT)
set db [ord::get_db]
set block [ord::get_db_block]

set chosen NULL
set longest 0
foreach inst [$block getInsts] {
  if {![string match wire* [$inst getName]]} continue
  if {![regexp {^BUFx([234])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> strength]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  set x0 {}; set y0 {}; set x1 {}; set y1 {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend x0 [$box xMin]; lappend y0 [$box yMin]; lappend x1 [$box xMax]; lappend y1 [$box yMax]
  }
  set length [expr {[tcl::mathfunc::max {*}$x1] - [tcl::mathfunc::min {*}$x0] + [tcl::mathfunc::max {*}$y1] - [tcl::mathfunc::min {*}$y0]}]
  if {$length > $longest} {
    set longest $length
    set chosen $inst
    set delay_cell HB${strength}xp67_ASAP7_75t_R
  }
}
if {$chosen eq "NULL"} { error "fault: no wire repeater of BUFx2 to BUFx4 with a routed net" }
set net [[$chosen findITerm Y] getNet]
puts "fault: [$chosen getName] ([[$chosen getMaster] getName]) takes $delay_cell on [$net getName], [expr {$longest / double([$block getDbUnitsPerMicron])}] um half perimeter"
$chosen swapMaster [$db findMaster $delay_cell]

set listed [open $::env(FAULT_PINS) w]
foreach iterm [$net getITerms] {
  puts $listed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $listed
write_db $::env(FAULT_OUTPUT)
