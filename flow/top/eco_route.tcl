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
# misses on run top-route-5 that it had not reported), but it does against
# obstructions. So each convex corner of a held wire on M2 to M7 near the
# routed nets' guides gets an obstruction of 1 x 1 nm inside it, removed
# after the route. With M2 to M4 alone, the last violation of the fast
# round in runs clean-4 and clean-4-eco3 was a corner spacing on M5. Its passes that route only the nets of known violations,
# and so keep the others, skip a database that has none yet, and cannot
# stand in for the first pass.
set open {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { lappend open [$net getName] }
}

# 2 um bins within a micron of the open nets' guides
set bin 2000
set near [dict create]
foreach name $open {
  foreach guide [[$block findNet $name] getGuides] {
    set box [$guide getBox]
    for {set i [expr {max([$box xMin] - 1000, 0) / $bin}]} {$i <= ([$box xMax] + 1000) / $bin} {incr i} {
      for {set j [expr {max([$box yMin] - 1000, 0) / $bin}]} {$j <= ([$box yMax] + 1000) / $bin} {incr j} { dict set near $i,$j 1 }
    }
  }
}

# A rectangle's corner is a corner of the net's own shape on that layer
# where no other rectangle of the net covers a point beside it.
proc convex_corners {rects} {
  set corners {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    foreach {x y sx sy} [list $x0 $y0 -1 -1 $x1 $y0 1 -1 $x0 $y1 -1 1 $x1 $y1 1 1] {
      set covered 0
      foreach {px py} [list [expr {$x + $sx}] [expr {$y - $sy}] [expr {$x - $sx}] [expr {$y + $sy}] [expr {$x + $sx}] [expr {$y + $sy}]] {
        foreach other $rects {
          lassign $other a0 b0 a1 b1
          if {$px >= $a0 && $px <= $a1 && $py >= $b0 && $py <= $b1} { set covered 1; break }
        }
        if {$covered} break
      }
      if {!$covered} { lappend corners [list $x $y $sx $sy] }
    }
  }
  return $corners
}

set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set held {}
set twins [dict create]
set held_shapes 0
set corner_marks {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set twin [odb::dbNet_create $block eco_held_[$net getId]]
  $twin setSpecial
  set swire [odb::dbSWire_create $twin ROUTED]
  set layer_rects [dict create]
  set marked 0
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set point [$path_shape cget -point]
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        set rects [lmap box [$via getBoxes] {
          list [$box getTechLayer] [expr {[$point getX] + [$box xMin]}] [expr {[$point getY] + [$box yMin]}] \
            [expr {[$point getX] + [$box xMax]}] [expr {[$point getY] + [$box yMax]}]
        }]
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        set rects [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
      foreach rect $rects {
        lassign $rect layer x0 y0 x1 y1
        if {[$layer getName] ni {M2 M3 M4 M5 M6 M7}} continue
        dict lappend layer_rects [$layer getName] [lrange $rect 1 end]
        foreach {x y} [list $x0 $y0 $x1 $y0 $x0 $y1 $x1 $y1] {
          if {[dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} { set marked 1 }
        }
      }
      incr held_shapes
    }
  }
  if {$marked} {
    dict for {layer_name rects} $layer_rects {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      # eco.tcl sources this file at its top level, where corner names the
      # round's corner
      foreach convex [convex_corners $rects] {
        lassign $convex x y sx sy
        if {![dict exists $near [expr {$x / $bin}],[expr {$y / $bin}]]} continue
        set x0 [expr {$sx > 0 ? $x - 1 : $x}]
        set y0 [expr {$sy > 0 ? $y - 1 : $y}]
        lappend corner_marks [odb::dbObstruction_create $block $layer $x0 $y0 [expr {$x0 + 1}] [expr {$y0 + 1}]]
      }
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
puts "eco: [expr {[llength $held] / 4}] nets held ($held_shapes shapes, [llength $corner_marks] corners marked), [llength $open] nets to route"

# The router writes its access points back at the end, and stopped there
# with signal 11 in dbITerm::setAccessPoint while those of the first route
# were still in the database.
foreach point [$block getAccessPoints] { odb::dbAccessPoint_destroy $point }

file delete -force $violations
set route_start [clock seconds]
detailed_route -droute_end_iter 5 -verbose 1 -output_drc $violations
puts "eco: detailed route of [llength $open] nets in [expr {[clock seconds] - $route_start}] s"

foreach mark $corner_marks { odb::dbObstruction_destroy $mark }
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

# Nets named in the violations left. An end-of-line keep-out of one net
# against the corner marks alone is left to eco_check.tcl: after the first
# fix pass at FF of run top-route-5-eco2 the router reported 12 of them,
# and the check with every net in place found none.
set blocked {}
set type ""
set drc [open $violations]
while {[gets $drc line] >= 0} {
  if {[regexp {violation type: (.+)$} $line -> type]} continue
  if {$type eq "Lef58EolKeepOut" && [llength [regexp -all -inline {net:\S+} $line]] == 1 && [string match *obstruction:* $line]} continue
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set name [string map {\\ {}} $name]
    if {[dict exists $twins $name]} {
      lappend blocked [dict get $twins $name]
      continue
    }
    # a bus net is stored with its brackets escaped
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
    lappend blocked [expr {$net eq "NULL" ? $name : [$net getName]}]
  }
}
close $drc
set blocked [lsort -unique $blocked]
puts "eco: [llength $blocked] nets in the router's violations: [lrange $blocked 0 9]"
