# The router sees the wires that a round holds as special wiring, and it
# does not check corner spacing against special wiring. So a round's route
# is checked again here with every net as it is, in 15 um tiles over the
# nets that the round routed. A violation that names one of those nets
# sends every net that it names to eco_fix.tcl; with none, the routed
# database becomes the round's output.
set stage $::env(TOP_ECO_STAGE)
set candidate $::env(TOP_ECO_ROUTED)
set output $::env(TOP_ECO_OUTPUT)
set pass $::env(TOP_ECO_PASS)
set reports build/top/reports
read_db $candidate
set block [ord::get_db_block]

set routed {}
set listed [open $reports/${stage}_nets.txt]
while {[gets $listed name] >= 0} {
  if {$name ne ""} { dict set routed $name 1 }
}
close $listed
if {![dict size $routed]} { error "eco check: no routed nets listed in $reports/${stage}_nets.txt" }

# tiles under the routed wires, with half a micron around each shape
set units [$block getDbUnitsPerMicron]
set size [expr {15 * $units}]
set margin [expr {$units / 2}]
set tiles [dict create]
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach name [dict keys $routed] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} { error "eco check: $name has no wire in $candidate" }
  $wire_paths begin [$net getWire]
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      for {set i [expr {max([$shape xMin] - $margin, 0) / $size}]} {$i <= ([$shape xMax] + $margin) / $size} {incr i} {
        for {set j [expr {max([$shape yMin] - $margin, 0) / $size}]} {$j <= ([$shape yMax] + $margin) / $size} {incr j} {
          dict set tiles $i,$j 1
        }
      }
    }
  }
}

# check each tile, and read every violation once
proc read_violations {file} {
  set records {}
  set type ""
  set sources ""
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} continue
    if {[regexp {^srcs:(.*)$} $line -> sources]} continue
    if {[regexp {^bbox = (.+) on Layer (\S+)$} $line -> box layer]} {
      if {$type eq ""} { error "eco check: a box without a violation type in $file" }
      lappend records [list $type [string map {\\ {}} [string trim $sources]] $box $layer]
      set type ""
      set sources ""
      continue
    }
    error "eco check: unread line in $file: $line"
  }
  close $stream
  return $records
}

set die [$block getDieArea]
set part $reports/${stage}_check${pass}.part
set seen [dict create]
set start [clock seconds]
foreach tile [lsort -dictionary [dict keys $tiles]] {
  lassign [split $tile ,] i j
  # an empty box would check the whole die
  set box [list [expr {max($i * $size, [$die xMin])}] [expr {max($j * $size, [$die yMin])}] \
    [expr {min(($i + 1) * $size, [$die xMax])}] [expr {min(($j + 1) * $size, [$die yMax])}]]
  if {[lindex $box 2] <= [lindex $box 0] || [lindex $box 3] <= [lindex $box 1]} continue
  file delete -force $part
  set tile_start [clock milliseconds]
  drt::check_drc -box $box -output_file $part
  puts "eco check: tile $box in [expr {[clock milliseconds] - $tile_start}] ms"
  if {![file exists $part]} { error "eco check: no report for tile $box" }
  foreach record [read_violations $part] { dict set seen $record 1 }
}
file delete -force $part
puts "eco check: pass $pass, [dict size $tiles] tiles of 15 um in [expr {[clock seconds] - $start}] s"

# Violations between a routed net and another shape. The checker also
# reports spacing and end-of-line misses within one net where a wire meets
# its own patches, on kept and routed nets alike (15 in one tile of run
# top-route-5, none of them in sign-off's routing check), so a violation
# with a single source counts only as a short.
set report [open $reports/${stage}_check${pass}.rpt w]
set found 0
set single 0
set fix [dict create]
set types [dict create]
foreach record [dict keys $seen] {
  lassign $record type sources box layer
  set nets [lmap source $sources { expr {[string match net:* $source] ? [string range $source 4 end] : [continue]} }]
  set ours [llength [lmap name $nets { expr {[dict exists $routed $name] ? $name : [continue]} }]]
  set alone [expr {[llength [lsort -unique $sources]] < 2 && ![string match *Short* $type]}]
  puts $report "[expr {$ours ? ($alone ? {single} : {routed}) : {kept}}] $type $layer $box $sources"
  if {!$ours} continue
  if {$alone} { incr single; continue }
  incr found
  dict incr types $type
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ne "CLOCK"} { dict set fix $name 1 }
  }
}
close $report
puts "eco check: [dict size $seen] violations in the tiles, $found between a routed net and another shape, $single within one routed net"
dict for {type count} $types { puts "  $type $count" }

if {!$found} {
  puts "eco check: clean, $candidate becomes $output"
  file copy -force $candidate $output
  exit
}
set fixes [open $reports/${stage}_fix.txt w]
foreach name [dict keys $fix] { puts $fixes $name }
close $fixes
puts "eco check: [dict size $fix] nets to route again"
