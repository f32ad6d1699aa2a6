# A routed net gets a copy of a neighbour's wire, which shorts the two
# along the whole of the neighbour's route. The round's check must name
# both and refuse the database.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# two signal nets of the band with wires
set pair {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] != 2} continue
  lappend pair $net
  if {[llength $pair] == 2} break
}
lassign $pair victim source

# the victim's wire becomes one segment along the source's first wire on M2 or above
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set segment {}
$wire_paths begin [$source getWire]
while {![llength $segment] && [$wire_paths getNextPath $wire_path]} {
  while {[$wire_paths getNextShape $path_shape]} {
    set shape [$path_shape cget -shape]
    if {[$shape isVia] || [[$shape getTechLayer] getName] in {M1}} continue
    set segment [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    break
  }
}
if {![llength $segment]} { error "fault: [$source getName] has no wire above M1" }
lassign $segment layer x0 y0 x1 y1
odb::dbWire_destroy [$victim getWire]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $victim]
$encoder newPath $layer ROUTED
if {$x1 - $x0 >= $y1 - $y0} {
  set half [expr {($y1 - $y0) / 2}]
  $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
  $encoder addPoint [expr {$x1 - $half}] [expr {$y0 + $half}]
} else {
  set half [expr {($x1 - $x0) / 2}]
  $encoder addPoint [expr {$x0 + $half}] [expr {$y0 + $half}]
  $encoder addPoint [expr {$x0 + $half}] [expr {$y1 - $half}]
}
$encoder end
puts "fault: [$victim getName] drawn over [$source getName] on [$layer getName] at [expr {$x0 / 1000.0}] [expr {$y0 / 1000.0}] um"

set listed [open $::env(FAULT_NETS) w]
puts $listed [$victim getName]
close $listed
write_db $::env(FAULT_OUTPUT)
