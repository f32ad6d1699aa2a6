# Routes again the nets that eco_check.tcl named, on their own guides, with
# every other wire held. Both nets of a violation are routed together, so
# that the router checks them against each other.
set stage $::env(TOP_ECO_STAGE)
set candidate $::env(TOP_ECO_ROUTED)
set pass $::env(TOP_ECO_PASS)
set reports build/top/reports
read_db $candidate
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]

proc read_names {file} {
  set names {}
  set stream [open $file]
  while {[gets $stream name] >= 0} {
    if {$name ne ""} { lappend names $name }
  }
  close $stream
  return $names
}

# a net without guides would be left open, so it keeps its wire
set again {}
foreach name [read_names $reports/${stage}_fix.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "eco fix: no net $name in $candidate" }
  if {![llength [$net getGuides]]} {
    puts "eco fix: $name has no guides and keeps its wire"
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend again $name
}
if {![llength $again]} { error "eco fix: none of the named nets can be routed again" }
puts "eco fix: pass $pass, [llength $again] nets routed again"

set violations $reports/${stage}_fix${pass}_drc.rpt
source flow/top/eco_route.tcl

# the check that follows covers these nets too
set listed [lsort -unique [concat [read_names $reports/${stage}_nets.txt] $again]]
set stream [open $reports/${stage}_nets.txt w]
foreach name $listed { puts $stream $name }
close $stream

write_db $candidate
