# The nets of the violations that the detailed router left after its last
# pass are routed again on their own guides, with every other wire held, and
# the route is checked as a repair round's is, since the repair rounds take
# up only the nets that they change. With no violation left, or none that a
# route can take up, the input passes on unchanged.
set stage $::env(TOP_ECO_STAGE)
set input $::env(TOP_ECO_INPUT)
set output $::env(TOP_ECO_OUTPUT)
set candidate $::env(TOP_ECO_ROUTED)
set router_report $::env(TOP_ECO_DRC)
set reports build/top/reports
read_db $input
set block [ord::get_db_block]

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]

# nets named in the router's report
set named {}
set violations 0
set stream [open $router_report]
while {[gets $stream line] >= 0} {
  if {[regexp {violation type:} $line]} { incr violations }
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$net eq "NULL"} { error "eco drc: no net $name in $input" }
    lappend named [$net getName]
  }
}
close $stream
set named [lsort -unique $named]
puts "eco drc: $violations violations left by the router, [llength $named] nets named"

# the round's threshold swaps, for eco_apply.tcl if the route fails
close [open $reports/${stage}_swaps.txt w]

set again {}
foreach name $named {
  set net [$block findNet $name]
  if {[$net isSpecial] || ![llength [$net getGuides]]} {
    puts "eco drc: $name has no guides or is special wiring, and keeps its wire"
    continue
  }
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  lappend again $name
}
if {![llength $again]} {
  puts "eco drc: no net to route again, $input passed on"
  file copy -force $input $output
  exit
}
puts "eco drc: [llength $again] nets routed again"

set violations $reports/${stage}_drc.rpt
source flow/top/eco_route.tcl

set listed [open $reports/${stage}_nets.txt w]
foreach name $again { puts $listed $name }
close $listed
write_db $candidate
