# A slew miss planted on the routed top for the ECO stage's slew round
# (make top-eco-slew-fault). Among the wire repeaters that repair_design
# put in (BUFx2, BUFx3 or BUFx4), the one with the longest routed output
# net takes the delay cell of the same outline (HB2xp67, HB3xp67 or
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
  set length [[$net getWire] getLength]
  if {$length > $longest} {
    set longest $length
    set chosen $inst
    set delay_cell HB${strength}xp67_ASAP7_75t_R
  }
}
if {$chosen eq "NULL"} { error "fault: no wire repeater of BUFx2 to BUFx4 with a routed net" }
set net [[$chosen findITerm Y] getNet]
puts "fault: [$chosen getName] ([[$chosen getMaster] getName]) takes $delay_cell on [$net getName], [expr {$longest / 1000.0}] um routed"
$chosen swapMaster [$db findMaster $delay_cell]

set listed [open $::env(FAULT_PINS) w]
foreach iterm [$net getITerms] {
  puts $listed "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $listed
write_db $::env(FAULT_OUTPUT)
