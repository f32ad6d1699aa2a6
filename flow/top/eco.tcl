# One round of repairs on the routed top at one corner (TOP_ECO_CORNER slow
# or fast), from TOP_ECO_INPUT to TOP_ECO_OUTPUT, on the parasitics in
# TOP_ECO_SPEF. With TOP_ECO_REPAIR=0 the session extracts the parasitics
# into TOP_ECO_SPEF and reports. A divided clock takes the slow corner's
# latency up to its divider at the fast corner too when both are loaded, so
# each round loads its own.
set corner $::env(TOP_ECO_CORNER)
set top_corners $corner
set ::clock_tree_built 1
set input $::env(TOP_ECO_INPUT)
set output $::env(TOP_ECO_OUTPUT)
set spef $::env(TOP_ECO_SPEF)
set stage $::env(TOP_ECO_STAGE)
set repair [expr {$::env(TOP_ECO_REPAIR) ne "0"}]
# A slew round (TOP_ECO_SLEW=1, slow corner) repairs only the slew pins of
# its extraction: no schedule swaps, setup or hold repair.
set slew_only [expr {[info exists ::env(TOP_ECO_SLEW)] && $::env(TOP_ECO_SLEW) eq "1"}]
if {$slew_only && $corner ne "slow"} { error "eco: a slew round runs at the slow corner" }
set candidate [regsub {\.odb$} $output _routed.odb]
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
source flow/top/names.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# Extraction drops the router's patches from every wire (58,031 on run
# top-route-5), so a session that extracts never writes the database.
if {!$repair} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}
read_spef $spef
read_top_constraints

set report build/top/reports/$stage.rpt
puts "eco: $corner corner, $input"
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end >> $report
if {$corner eq "slow"} {
  report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end >> $report
}
report_check_types -max_slew -max_capacitance -violators >> $report

# Setup slack of each cell at SS that has a slower threshold, which bounds
# the fast rounds' swaps for hold. Every slow session writes it, so the
# fast rounds read that of the slow round.
if {$corner eq "slow"} {
  set db [ord::get_db]
  set room [dict create]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set cell [$pin instance]
    if {![regexp {_(SL|L)$} [[[sta::sta_to_db_inst $cell] getMaster] getName]]} continue
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} { set slack 1e6 }
    set name [get_full_name $cell]
    if {![dict exists $room $name] || $slack < [dict get $room $name]} { dict set room $name $slack }
  }
  set stream [open build/top/reports/eco_setup_room.txt w]
  dict for {name slack} $room { puts $stream "$name $slack" }
  close $stream

  # setup slack of each net's driver, for the fast rounds' hold repair
  set stream [open build/top/reports/eco_setup_nets.txt w]
  foreach pin [get_pins -hierarchical * -filter "direction == output"] {
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    if {$net eq ""} continue
    set net [sta::sta_to_db_net $net]
    set slack [get_property $pin slack_max]
    if {$net eq "NULL" || ![string is double -strict $slack]} continue
    puts $stream "$slack [$net getName]"
  }
  foreach port [get_ports -filter "direction == input"] {
    set path [lindex [find_timing_paths -from $port -path_delay max] 0]
    set bterm [$block findBTerm [get_full_name $port]]
    if {$path eq "" || $bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
    puts $stream "[get_property $path slack] [[$bterm getNet] getName]"
  }
  close $stream
}

if {!$repair} {
  puts [exec cat $report]
  exit
}

proc routed_nets {block} {
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr count }
  }
  return $count
}
set routed [routed_nets $block]

# fill gives way to the repairs
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]]
}

if {$corner eq "slow" && !$slew_only} {
  # The schedule's late capture chains were sized on the estimate, and the
  # registers behind them can miss setup by a few ps once extracted. Their
  # offset buffers take the next slower threshold, which delays the capture
  # without moving a pin. The change is kept only if it lowers the TNS, and
  # made before the global router listens, which would take the wires off
  # their nets.
  set db [ord::get_db]
  set offsets {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0] {
    set iterm [sta::sta_to_db_pin [$path pin]]
    if {$iterm eq "NULL"} continue
    set clock_pin [[$iterm getInst] findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set driver [[$clock_pin getNet] getFirstOutput]
    while {$driver ne "NULL" && [string match schedule_* [[$driver getInst] getName]]} {
      lappend offsets [[$driver getInst] getName]
      set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
    }
  }
  set tns [sta::total_negative_slack_cmd max]
  set swaps {}
  foreach name [lsort -unique $offsets] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set slower [regsub {_SL$} [regsub {_L$} $master _R] _L]
    if {$slower eq $master} continue
    lappend swaps $inst $master
    $inst swapMaster [$db findMaster $slower]
  }
  if {[sta::total_negative_slack_cmd max] <= $tns} {
    foreach {inst master} $swaps { $inst swapMaster [$db findMaster $master] }
    set swaps {}
  }
  puts "eco: [expr {[llength $swaps] / 2}] schedule offset buffers on a slower threshold"
}

# Hold misses that a slower threshold on their own path mends get no new
# cell. A swap keeps the outline and pins, so it needs no route and stays
# when the round's route fails. In run clean-6 both fast rounds put hold
# cells on the launch of u_dispatch.tx_rsp_data[48] (-3.6 ps at FF), in rows
# whose tracks the kept wires fill, and took them out again for the
# router's shorts both times; the launching register on the regular
# threshold meets hold by 4.8 ps. A cell is swapped one step a round, and
# only with at least 60 ps of setup slack at SS (the register's swap took
# 27 ps of it), read from the slow round.
proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack
}
if {$corner eq "fast"} {
  set db [ord::get_db]
  set room [dict create]
  set stream [open build/top/reports/eco_setup_room.txt]
  while {[gets $stream line] >= 0} {
    set split [string last " " $line]
    dict set room [string range $line 0 [expr {$split - 1}]] [string range $line [expr {$split + 1}] end]
  }
  close $stream
  if {![dict size $room]} { error "eco: no setup slack in build/top/reports/eco_setup_room.txt" }
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 2] {
    set cells {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      lappend cells [$pin instance]
    }
    lappend ends [get_property $path_end endpoint] $cells
  }
  set hold_swaps 0
  foreach {end cells} $ends {
    set slack [hold_slack $end]
    foreach cell $cells {
      if {$slack >= 2} break
      set name [get_full_name $cell]
      if {![dict exists $room $name] || [dict get $room $name] < 60} continue
      set inst [sta::sta_to_db_inst $cell]
      set master [[$inst getMaster] getName]
      set slower [expr {[string match *_SL $master] ? [regsub {_SL$} $master _L] : [regsub {_L$} $master _R]}]
      if {$slower eq $master || [$db findMaster $slower] eq "NULL"} continue
      set tns [sta::total_negative_slack_cmd min]
      $inst swapMaster [$db findMaster $slower]
      set after [hold_slack $end]
      if {$after > $slack && [sta::total_negative_slack_cmd min] >= $tns} {
        set slack $after
        dict unset room $name
        incr hold_swaps
      } else {
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  puts "eco: [expr {[llength $ends] / 2}] hold endpoints within 2 ps, $hold_swaps cells on their paths on a slower threshold"
}

# Slew at SS on the extracted wires, with the case on test_mode lifted as at
# the global route. A driver on a faster threshold keeps its
# outline and pins, so where that clears the pin no wire changes. In run
# clean-6 four of the five pins over the limit (322 to 327 ps) came under
# it so. The rest go to repair_design after the timing repairs.
proc slew_violators {file} {
  report_check_types -max_slew -violators > $file
  set pins [dict create]
  set stream [open $file]
  while {[gets $stream line] >= 0} {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit]} {
      dict set pins $name $limit
    }
  }
  close $stream
  return $pins
}
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set slew_left {}
if {$corner eq "slow"} {
  set db [ord::get_db]
  unset_case_analysis [get_ports test_mode]
  set faster_swaps 0
  set violators [slew_violators build/top/reports/${stage}_slew.rpt]
  dict for {name limit} $violators {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { lappend slew_left $pin; continue }
    set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    set master [[$inst getMaster] getName]
    # a faster delay cell would give back the hold that it was put in for
    if {[string match HB* $master]} { lappend slew_left $pin; continue }
    set current $master
    while {[pin_slew $pin] > $limit} {
      if {[string match *_R $current]} {
        set current [regsub {_R$} $current _L]
      } elseif {[string match *_L $current]} {
        set current [regsub {_L$} $current _SL]
      } else break
      if {[$db findMaster $current] eq "NULL"} break
      $inst swapMaster [$db findMaster $current]
    }
    if {[pin_slew $pin] > $limit} {
      $inst swapMaster [$db findMaster $master]
      lappend slew_left $pin
    } elseif {$current ne $master} {
      incr faster_swaps
    }
  }
  set_case_analysis 0 [get_ports test_mode]
  puts "eco: [dict size $violators] pins over the slew limit, $faster_swaps drivers on a faster threshold, [llength $slew_left] pins left"
}

# The global router keeps its grid from here on: a repair without it
# crashed (signal 11 in GlobalRouter::addDirtyNet, run top-route-3), and
# with it every net of a changed cell loses its wires at once. The wires
# are kept aside during the repairs, so that a repair can be taken back.
source flow/top/route_layers.tcl
global_route -start_incremental
set aside [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set wire [$net getWire]
  $wire detach
  dict set aside [$net getName] $wire
}

# Unchanged cells are locked, so that only new and resized cells move in
# legalisation.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# setup at the slow corner
if {$corner eq "slow" && !$slew_only} {
  repair_timing -setup -setup_margin 0 -skip_last_gasp
}

# Hold with the delay cells, and the fdi nets at the ports' pins kept, as in
# hold.tcl. Only endpoints within the margin get a cell, so the cap is a guard.
# A net that gets a cell loses its extracted parasitics, so its other loads
# read up to 10 ps less hold than they will have once routed, and some of
# them get a cell too: a margin of 5 ps took 341 cells at FF where 71
# endpoints missed.
set fdi_nets [get_nets -of_objects [get_pins {u_port*/fdi_pl_data* u_port*/fdi_pl_valid}]]
set_dont_touch $fdi_nets

# A fast round sees setup at FF alone. An HB4xp67 that it put on a shared
# input net took 199 ps at SS there and cost 116.8 ps of setup at SS on the
# net's far loads, so nets whose driver has under 200 ps of setup slack at
# SS, as the slow round read it, take no hold cell, and their loads get
# theirs on their own nets.
set guarded {}
if {$corner eq "fast"} {
  set stream [open build/top/reports/eco_setup_nets.txt]
  while {[gets $stream line] >= 0} {
    set split [string first " " $line]
    if {[string range $line 0 [expr {$split - 1}]] >= 200} continue
    set net [$block findNet [string range $line [expr {$split + 1}] end]]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend guarded $net
  }
  close $stream
  puts "eco: [llength $guarded] nets under 200 ps of setup slack at SS kept from hold cells"
}
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
if {!$slew_only && [catch {repair_timing -hold -hold_margin 2 -setup_margin 5 -max_buffer_percent 2} message]} {
  puts "eco: $message"
}
foreach net $guarded { $net setDoNotTouch 0 }
unset_dont_touch $fdi_nets

# The delay cells serve hold alone. As a repeater on a band net, the
# slew repair's choice of HB1xp67 broke the slew limit once routed.
set_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}

# Slew that the swaps left, repaired on those nets alone. The new nets are
# judged on the placement estimate, which read 1.3 to 1.6 times under
# extraction on clean-6's five pins and up to 2 times on the band's other
# pins over 250 ps, so the margin is 50%.
if {[llength $slew_left]} {
  set slew_nets [lsort -unique [lmap pin $slew_left { sta::sta_to_db_net [get_nets -of_objects $pin] }]]
  set held {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || $net in $slew_nets} continue
    $net setDoNotTouch 1
    lappend held $net
  }
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin 50 -cap_margin 50
  set_case_analysis 0 [get_ports test_mode]
  foreach net $held { $net setDoNotTouch 0 }
}
puts "eco: after the repairs, on the parasitics as extracted before them"
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

# a resized cell may overlap its neighbours, so it is legalised too
set db [ord::get_db]
foreach inst $locked {
  set old [$db findMaster [lindex [dict get $before [$inst getName]] 0]]
  set master [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# Cells added, moved or resized. A threshold swap keeps the outline and
# pins, so its wires stay.
set changed {}
set swapped 0
set swaps [open build/top/reports/${stage}_swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {![dict exists $before $name]} { lappend changed $inst; continue }
  lassign [dict get $before $name] old_master location orient
  if {[$master getName] eq $old_master && [$inst getLocation] eq $location && [$inst getOrient] eq $orient} continue
  set old [$db findMaster $old_master]
  if {[$inst getLocation] eq $location && [$inst getOrient] eq $orient
      && [$old getWidth] == [$master getWidth] && [$old getHeight] == [$master getHeight]} {
    puts $swaps "$name [$master getName]"
    incr swapped
    continue
  }
  lappend changed $inst
}
close $swaps
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} { incr removed }
}
puts "eco: [llength $changed] cells added, moved or resized, $swapped threshold swaps, $removed cells removed"

if {![llength $changed] && !$removed} {
  if {!$swapped} {
    puts "eco: nothing to repair, $input passed on"
    file copy -force $input $output
    exit
  }
  dict for {name wire} $aside { $wire attach [$block findNet $name] }
  puts "eco: threshold swaps only, every wire kept"
  write_db $output
  exit
}

# nets on the changed cells, and nets whose pins changed, keep their old
# wires aside, and the others get theirs back
set dirty {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set dirty [$net getName] 1 }
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} { dict set dirty $name 1 }
}
set old_wires [dict create]
set old_guides [dict create]
dict for {name wire} $aside {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![dict exists $dirty $name]} {
    $wire attach $net
  } else {
    dict set old_wires $name $wire
    if {$net ne "NULL"} {
      dict set old_guides $name [lmap guide [$net getGuides] {
        list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]
      }]
    }
  }
}

# The router cannot move the wires that it keeps, and a new cell under
# M2 wires on every track over one of its pins is left with a short (one
# after sixteen passes in the first trial). Such a cell is moved along its
# row, or to the next rows, until each pin has a track that the kept wires
# leave open.
proc pin_reachable {inst obstacles bin tracks} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set reachable 0
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      if {[$layer getName] ne "M1"} continue
      lassign [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]] x0 y0 x1 y1
      foreach y $tracks {
        if {$y < $y0 || $y > $y1} continue
        # a via of 18 nm and 18 nm of spacing on either side
        set blocked {}
        for {set i [expr {($x0 - 100) / $bin}]} {$i <= ($x1 + 100) / $bin} {incr i} {
          set key $i,[expr {$y / $bin}]
          if {![dict exists $obstacles $key]} continue
          foreach box [dict get $obstacles $key] {
            lassign $box a0 b0 a1 b1
            if {$b0 < $y + 27 && $b1 > $y - 27} { lappend blocked [list [expr {$a0 - 27}] [expr {$a1 + 27}]] }
          }
        }
        for {set x $x0} {$x <= $x1} {incr x 9} {
          set open 1
          foreach span $blocked {
            if {$x > [lindex $span 0] && $x < [lindex $span 1]} { set open 0; break }
          }
          if {$open} { set reachable 1; break }
        }
        if {$reachable} break
      }
      if {$reachable} break
    }
    if {!$reachable} { return 0 }
  }
  return 1
}

set bin 2000
set near [dict create]
foreach inst $changed {
  set box [$inst getBBox]
  for {set i [expr {[$box xMin] / $bin - 2}]} {$i <= [$box xMax] / $bin + 2} {incr i} {
    for {set j [expr {[$box yMin] / $bin - 2}]} {$j <= [$box yMax] / $bin + 2} {incr j} { dict set near $i,$j 1 }
  }
}
set obstacles [dict create]
set wire_paths [odb::new_dbWirePathItr]
set wire_path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $dirty [$net getName]]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire_paths begin $wire
  while {[$wire_paths getNextPath $wire_path]} {
    while {[$wire_paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$shape getTechLayer] getName] ne "M2"} continue
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      for {set i [expr {[$shape xMin] / $bin}]} {$i <= [$shape xMax] / $bin} {incr i} {
        for {set j [expr {[$shape yMin] / $bin}]} {$j <= [$shape yMax] / $bin} {incr j} {
          if {[dict exists $near $i,$j]} { dict lappend obstacles $i,$j $box }
        }
      }
    }
  }
}
set tracks [lsort -integer [[$block findTrackGrid [[ord::get_db_tech] findLayer M2]] getGridY]]

set blocked_cells [lmap inst $changed { expr {[pin_reachable $inst $obstacles $bin $tracks] ? [continue] : $inst} }]
puts "eco: [llength $blocked_cells] new or resized cells with a pin under kept M2 wires"
set moved [llength $blocked_cells]
if {[llength $blocked_cells]} {
  set origins [dict create]
  foreach inst $blocked_cells { dict set origins [$inst getName] [$inst getLocation] }
  set held_in_place {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $blocked_cells} {
      $inst setPlacementStatus LOCKED
      lappend held_in_place $inst
    }
  }
  foreach {dx dy} {540 0 -540 0 1080 0 -1080 0 0 270 0 -270 1620 0 -1620 0 0 540 0 -540 2160 0 -2160 0 540 270 -540 -270 2700 0 -2700 0} {
    if {![llength $blocked_cells]} break
    foreach inst $blocked_cells {
      lassign [dict get $origins [$inst getName]] x y
      $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
    }
    detailed_placement
    set blocked_cells [lmap inst $blocked_cells { expr {[pin_reachable $inst $obstacles $bin $tracks] ? [continue] : $inst} }]
  }
  foreach inst $held_in_place { $inst setPlacementStatus PLACED }
  puts "eco: [expr {$moved - [llength $blocked_cells]}] cells moved to open tracks, [llength $blocked_cells] left"
}

puts "eco: [dict size $dirty] nets to route again"

# The global router would also take up every net that it reroutes for
# congestion (152 nets for 29 buffers in the first trial), so the others
# keep their wires out of its reach until it is done.
set kept {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $wire detach
  lappend kept $net $wire
}
global_route -end_incremental -congestion_report_file build/top/reports/${stage}_congestion.rpt
foreach {net wire} $kept { $wire attach $net }

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
check_placement -verbose

set violations build/top/reports/${stage}_drc.rpt
source flow/top/eco_route.tcl

# A new cell whose nets the router left in violations is taken out again,
# with the new cells joined to it, and each net that they split gets its
# old pins and wire back. With every other wire kept, the router could not
# clear 31 violations on 164 nets around the band at FF, all on changed
# nets, so those endpoints keep their miss. The old wires and guides come
# back beside changed nets that were routed without them, which left two
# shorts on run top-route-5 before eco_check.tcl checked the route again.
set net_before [dict create]
dict for {name pins} $pins_before {
  foreach pin $pins { dict set net_before $pin $name }
}
set failed [dict create]
foreach name $blocked { dict set failed $name 1 }
set new_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} continue
  if {![llength [lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]]} continue
  lappend new_cells $inst
}
# The slow round's new cells are its slew repair's, for which no other
# repair remains, so they stay, and the route checks after the round route
# the nets of their violations again, from the second pass with the nets
# beside them; a route still in violation then gives way as any round's
# does. Taken out at once, the one slew buffer of run top-12's slow round
# left its pin over the limit for a short against a held wire.
if {$corner eq "slow"} {
  set new_cells {}
}
set taken_back 0
set restored_nets {}
while {[llength $new_cells]} {
  # the new cells joined to the first one through their nets
  set group [list [lindex $new_cells 0]]
  set nets {}
  for {set i 0} {$i < [llength $group]} {incr i} {
    foreach iterm [[lindex $group $i] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || $net in $nets} continue
      lappend nets $net
      foreach other [$net getITerms] {
        set inst [$other getInst]
        if {$inst in $new_cells && $inst ni $group} { lappend group $inst }
      }
    }
  }
  set new_cells [lmap inst $new_cells { expr {$inst in $group ? [continue] : $inst} }]
  if {![llength [lmap net $nets { expr {[dict exists $failed [$net getName]] ? $net : [continue]} }]]} continue

  # each split net must get exactly its old pins back, or the group stays
  set moves {}
  set restored [dict create]
  set whole 1
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst in $group} continue
      set pin [list [$inst getName] [[$iterm getMTerm] getName]]
      if {![dict exists $net_before $pin]} { set whole 0; continue }
      set original [dict get $net_before $pin]
      dict lappend restored $original $pin
      if {$original ne [$net getName]} { lappend moves $iterm $original }
    }
  }
  dict for {name pins} $restored {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ni $group && $net ni $nets} { lappend pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]] }
    }
    if {![dict exists $old_wires $name] || [dict get $pins_before $name] ne [lsort -unique $pins]} {
      puts "eco: [$net getName] would not return to its old pins, its repair stays"
      set whole 0
    }
  }
  if {!$whole || ![dict size $restored]} continue
  foreach {iterm name} $moves {
    $iterm disconnect
    $iterm connect [$block findNet $name]
  }
  foreach inst $group { odb::dbInst_destroy $inst }
  foreach net $nets {
    if {![dict exists $restored [$net getName]] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
  }
  foreach name [dict keys $restored] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    [dict get $old_wires $name] attach $net
    dict unset old_wires $name
    if {[dict exists $old_guides $name]} {
      $net clearGuides
      foreach guide [dict get $old_guides $name] { odb::dbGuide_create $net {*}$guide }
    }
    lappend restored_nets $name
  }
  incr taken_back [llength $group]
}
puts "eco: $taken_back new cells taken out again for the router's violations"

# the old wires of the nets that stay changed
set scrap [odb::dbNet_create $block eco_scrap]
foreach {name wire} $old_wires {
  $wire attach $scrap
  odb::dbNet_destroy $scrap
  set scrap [odb::dbNet_create $block eco_scrap]
}
odb::dbNet_destroy $scrap
if {$taken_back} {
  filler_placement $fillers
}
puts "eco: routed nets [routed_nets $block] at the end"

# the nets routed here, for the check of the route
set listed [open build/top/reports/${stage}_nets.txt w]
set kept 0
foreach name $open {
  if {$name in $restored_nets || [$block findNet $name] eq "NULL"} continue
  puts $listed $name
  incr kept
}
close $listed
# With every new cell taken out again no routed net stays changed, and the
# round gives way to its threshold swaps on its input (eco_apply.tcl), as a
# route in violation does. In run top-9 the third round took its one new
# cell out again, and the route check stopped the stage on an empty list.
if {!$kept} {
  puts "eco: no changed net kept, the round gives way to its threshold swaps on $input"
  exit
}

global_connect
check_stage
write_db $candidate
