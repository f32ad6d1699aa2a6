source flow/port/stage.tcl
source flow/port/corners.tcl

read_corners
set ::clock_tree_built 1
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}
set block [ord::get_db_block]
set reports $::env(PORT_REPORTS)
set rules $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
set spef [file rootname $::env(PORT_OUTPUT)].spef

# the kit has one set of extraction rules, read at both corners
define_process_corner -ext_model_index 0 X
proc extract {rules spef} {
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
}

# The routed parasitics come from a session of their own
# (flow/port/extract.tcl). The port budgets count from the mean clock
# arrival at the time the SDC is read, so it is read after them, as
# sign-off does. Read before them, the routed port of run port-slew-1
# showed setup -8.4 ps and hold +0.4 ps, where the same database read +5.3
# and +3.3 ps with the SDC after its parasitics, and the repair that
# followed took the whole port into the router again.
read_spef -corner slow $::env(PORT_SPEF)
read_spef -corner fast $::env(PORT_SPEF)
read_constraints constraints/d2d_port_func.sdc
report_corners $reports/eco_before.txt
report_to_file $reports/eco_electrical_before.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "before: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
  [expr {1e12 * $setup}] [expr {1e12 * $hold}] $electrical]

# Slew and capacitance misses are repaired here too since run clean-6,
# whose routed port read 6 pins of one BUFx6f net of 20 loads up to 339 ps
# where the global route's estimate had none. A driver first moves to a
# faster threshold, which keeps its outline and pins, so that no wire
# changes. repair_design on the wire-load estimate, as the ECO has no global
# route of its own, made things worse on every net it touched: 0 misses to 6
# at up to 560 ps with delay cells as repeaters (run clean-7), 1 to 9 at up
# to 443 ps with buffers alone (run port-revert-eco), so it only takes the
# nets that the swaps leave, with the other nets held.
proc slew_violators {file} {
  report_to_file $file { report_check_types -max_slew -violators }
  set stream [open $file]
  set lines [split [read $stream] \n]
  close $stream
  set pins [dict create]
  foreach line $lines {
    if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} $line -> name limit]} {
      dict set pins $name $limit
    }
  }
  return $pins
}
proc pin_slew {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}
set slew_left {}
set faster_swaps 0
if {$electrical > 0} {
  set db [ord::get_db]
  dict for {name limit} [slew_violators $reports/eco_slew_violators.txt] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] != 1} { lappend slew_left $pin; continue }
    set inst [sta::sta_to_db_inst [[lindex $drivers 0] instance]]
    set master [[$inst getMaster] getName]
    set current $master
    # the port is built on the regular and low thresholds alone
    if {[pin_slew $pin] > $limit && [string match *_R $current]} {
      set current [regsub {_R$} $current _L]
      if {[$db findMaster $current] ne "NULL"} {
        $inst swapMaster [$db findMaster $current]
      }
    }
    if {[pin_slew $pin] > $limit} {
      $inst swapMaster [$db findMaster $master]
      lappend slew_left $pin
    } elseif {$current ne $master} {
      incr faster_swaps
    }
  }
  set electrical [expr {[llength $slew_left] + [sta::max_capacitance_violation_count]}]
  puts "eco: $faster_swaps drivers on a faster threshold, [llength $slew_left] slew pins left, $electrical slew and capacitance violations left"
}

# Hold misses take a slower threshold on a cell of their path first, which
# keeps its outline and pins, so that no wire changes. Run top-13's routed
# port missed hold at FF on 58 endpoints by up to 3.4 ps; the repair put
# 37 delay cells among them, in rows that the kept wires filled, and the
# detailed router stopped on a pin of an untouched net that it had ripped
# up (DRT-1231). A swap stays where the endpoint gains, the total hold miss
# does not grow, and every setup path through the cell keeps 10 ps at SS.
proc hold_slack {pin} {
  get_property [lindex [find_timing_paths -path_delay min -to $pin] 0] slack
}
proc setup_slack_through {pin} {
  set paths [find_timing_paths -path_delay max -through $pin]
  if {![llength $paths]} { return 1e9 }
  get_property [lindex $paths 0] slack
}
set hold_swaps 0
if {$hold < 0} {
  set db [ord::get_db]
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set outputs {}
    foreach point [get_property $path_end points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
      lappend outputs $pin
    }
    lappend ends [get_property $path_end endpoint] $outputs
  }
  foreach {end outputs} $ends {
    set slack [hold_slack $end]
    foreach pin $outputs {
      if {$slack >= 0} break
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {![string match *_L $master]} continue
      set slower [$db findMaster [regsub {_L$} $master _R]]
      if {$slower eq "NULL"} continue
      set tns [sta::total_negative_slack_cmd min]
      $inst swapMaster $slower
      set after [hold_slack $end]
      if {$after > $slack && [sta::total_negative_slack_cmd min] >= $tns && [setup_slack_through $pin] >= 10} {
        set slack $after
        incr hold_swaps
      } else {
        $inst swapMaster [$db findMaster $master]
      }
    }
  }
  set hold [sta::worst_slack_cmd min]
  puts [format "eco: %d hold endpoints, %d cells on their paths on a slower threshold, hold %.1f ps after" \
    [expr {[llength $ends] / 2}] $hold_swaps [expr {1e12 * $hold}]]
}

# The router takes only the nets of new, moved or resized cells.
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  # cells as they stand, to find the nets that the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental
  # repeaters from the buffers alone, the delay cells freed above for hold
  # barred, on the nets left with every other net held
  if {$electrical > 0} {
    set slew_nets [lsort -unique [lmap pin $slew_left { sta::sta_to_db_net [get_nets -of_objects $pin] }]]
    set held {}
    if {[llength $slew_nets]} {
      foreach net [$block getNets] {
        if {[$net isSpecial] || [$net isDoNotTouch] || $net in $slew_nets} continue
        $net setDoNotTouch 1
        lappend held $net
      }
    }
    set_dont_use {HB*xp67_ASAP7_75t_*}
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 50 -cap_margin 50
    set_case_analysis 0 [get_ports test_mode]
    unset_dont_use {HB*xp67_ASAP7_75t_*}
    foreach net $held { $net setDoNotTouch 0 }
  }
  if {$setup < 0 || $hold < 0} {
    repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
    repair_timing -hold -hold_margin 5 -max_buffer_percent 25 -verbose
  }

  # Cells that stay as they were are locked while the new ones are legalized.
  # Without that, legalizing moved enough cells to leave 7,381 pins of
  # untouched nets unvisited in the router.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} continue
    if {[lindex [dict get $before $name] 1] ne [[$inst getMaster] getName]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Wires of every net on a new, moved or resized cell are removed, so that
  # the router rebuilds them to the new pins.
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      dict set touched [$net getName] $net
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "nets rerouted: [dict size $touched]"
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
  detailed_route -output_drc $reports/eco_drc.rpt -verbose 1
  check_placement -verbose

  write_db $::env(PORT_OUTPUT)

  extract $rules $spef
  report_corners $reports/eco_after.txt
  puts [format "after: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  report_to_file $reports/eco_electrical.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
} elseif {$faster_swaps > 0 || $hold_swaps > 0} {
  # the swaps alone: same outlines and pins, so no new routing
  write_db $::env(PORT_OUTPUT)
  extract $rules $spef
  report_corners $reports/eco_after.txt
  puts [format "after: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]]
  report_to_file $reports/eco_electrical.txt {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
} else {
  puts "no setup or hold violation, nothing to repair"
  file copy -force $::env(PORT_INPUT) $::env(PORT_OUTPUT)
  file mtime $::env(PORT_OUTPUT) [clock seconds]
}
