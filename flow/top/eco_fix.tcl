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

set named [read_names $reports/${stage}_fix.txt]

# From the second pass on, the nets with a wire on the same layer within
# 0.1 um of a violation are routed again too, which gives the router room
# where the same nets failed twice.
if {$pass > 1} {
  set units [$block getDbUnitsPerMicron]
  set boxes {}
  set stream [open $reports/${stage}_check${pass}.rpt]
  while {[gets $stream line] >= 0} {
    if {![regexp {^routed .* (\S+) \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> layer x0 y0 x1 y1]} continue
    lappend boxes [list $layer [expr {round(($x0 - 0.1) * $units)}] [expr {round(($y0 - 0.1) * $units)}] \
      [expr {round(($x1 + 0.1) * $units)}] [expr {round(($y1 + 0.1) * $units)}]]
  }
  close $stream
  set wire_paths [odb::new_dbWirePathItr]
  set wire_path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set near {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    $wire_paths begin [$net getWire]
    set hit 0
    while {!$hit && [$wire_paths getNextPath $wire_path]} {
      while {[$wire_paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        foreach box $boxes {
          lassign $box box_layer x0 y0 x1 y1
          if {$layer eq $box_layer && [$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
            set hit 1
            break
          }
        }
        if {$hit} break
      }
    }
    if {$hit} { lappend near [$net getName] }
  }
  puts "eco fix: [llength $near] nets within 0.1 um of the [llength $boxes] violations"
  set named [lsort -unique [concat $named $near]]
}

# a net without guides would be left open, so it keeps its wire
set again {}
foreach name $named {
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
