# Detailed route of the nets that have guides but no wires, with every
# other wire kept as it is. The router takes up every net that has wires or
# guides in its first pass: on run top-route-5 it assigned 186,444 vertical
# wires to tracks for 42 changed nets, and passed 15 GB before a tenth of
# that pass, with or without the other nets' guides. So each routed net
# lends its wire for the route, as special wiring, to a twin net without
# pins, which the router leaves alone, and gets its own wire and guides
# back after the route. The net itself keeps its pins, so the router's pin
# access covers every pin, as in the first route: with the held nets made
# special instead, their pins were left out, the changed nets' pins got
# other access points, and 74 violations against kept wires were left at
# FF. The router does not check corner spacing against special wiring (42
# misses on run top-route-5 that it had not reported), so eco_check.tcl
# checks the route again with every net in place. Its passes that route only
# the nets of known violations, and so keep the others, skip a database that
# has none yet, and cannot stand in for the first pass.
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
set twins [dict create]
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set twin [odb::dbNet_create $block eco_held_[$net getId]]
  $twin setSpecial
  set swire [odb::dbSWire_create $twin ROUTED]
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr held_shapes
    }
  }
  set guides [lmap guide [$net getGuides] {
    list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
  }]
  $wire detach
  $net clearGuides
  lappend held $net $wire $guides $twin
  dict set twins [$twin getName] [$net getName]
}
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend open [$net getName] }
}
puts "eco: [expr {[llength $held] / 4}] nets held ($held_shapes shapes), [llength $open] nets to route"

# The router writes its access points back at the end, and stopped there
# with signal 11 in dbITerm::setAccessPoint while those of the first route
# were still in the database.
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

file delete -force $violations
set route_start [clock seconds]
detailed_route -droute_end_iter 5 -verbose 1 -output_drc $violations
puts "eco: detailed route of [llength $open] nets in [expr {[clock seconds] - $route_start}] s"

foreach {net wire guides twin} $held {
  odb::dbNet_destroy $twin
  $wire attach $net
  foreach guide $guides { odb::dbGuide_create $net {*}$guide }
}

# every net routed before is routed still, and the open ones with it
set unrouted {}
foreach name $open {
  if {[[$block findNet $name] getWire] eq "NULL"} { lappend unrouted $name }
}
set after [routed_nets $block]
puts "eco: routed nets $routed before, $after after"
if {[llength $unrouted]} { error "eco: [llength $unrouted] nets left without wires: [lrange $unrouted 0 9]" }
if {$after < $routed} { error "eco: [expr {$routed - $after}] nets lost their wires" }

# nets named in the violations left
set blocked {}
set drc [open $violations]
while {[gets $drc line] >= 0} {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    lappend blocked [expr {[dict exists $twins $name] ? [dict get $twins $name] : $name}]
  }
}
close $drc
set blocked [lsort -unique $blocked]
puts "eco: [llength $blocked] nets in the router's violations: [lrange $blocked 0 9]"
