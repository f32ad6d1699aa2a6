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
# where the global route's estimate had none. The router takes only the nets
# of new, moved or resized cells.
if {$setup < 0 || $hold < 0 || $electrical > 0} {
  # cells as they stand, to find the nets that the repair touches
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  set_routing_layers -signal M2-M5 -clock M4-M5
  global_route -start_incremental
  # Only a port with a miss gets the slew repair, and its repeaters come from
  # the buffers alone. In run clean-7 the routed port had none, yet the repair
  # on its wire-load estimate put 11 repeaters into 13 nets, HB1xp67 delay
  # cells among them (freed above for hold), which drove up to 100 um and
  # left 6 pins at up to 560 ps after routing.
  if {$electrical > 0} {
    set_dont_use {HB*xp67_ASAP7_75t_*}
    unset_case_analysis [get_ports test_mode]
    repair_design -slew_margin 10 -cap_margin 10
    set_case_analysis 0 [get_ports test_mode]
    unset_dont_use {HB*xp67_ASAP7_75t_*}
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
} else {
  puts "no setup or hold violation, nothing to repair"
  file copy -force $::env(PORT_INPUT) $::env(PORT_OUTPUT)
  file mtime $::env(PORT_OUTPUT) [clock seconds]
}
