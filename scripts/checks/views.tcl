source scripts/checks/flat.tcl

# setup at the slow corner, hold at the fast one
set corner [setting CHECK_CORNER]
set side [dict get {slow setup fast hold} $corner]
set path_delay [dict get {setup max hold min} $side]
set slack_property [dict get {setup slack_max hold slack_min} $side]
set table [setting CHECK_VIEW_TABLE]
set clock_ports {fclk pclk0 pclk1 pclk2 pclk3}

proc pin_slack {object} {
  set value [get_property $object $::slack_property]
  if {![string is double -strict $value] || abs($value) > 1e20} { return "" }
  return $value
}

# slack at the loads of a net, inside the ports too
proc load_slacks {net} {
  set slacks {}
  foreach load [get_pins -quiet -of_objects $net] {
    if {[get_property $load direction] ne "input"} continue
    if {[$load is_hierarchical]} {
      lappend slacks {*}[load_slacks [get_nets -quiet [get_full_name $load]]]
    } else {
      lappend slacks [pin_slack $load]
    }
  }
  return $slacks
}

proc worst {values} {
  set values [lsearch -all -inline -not $values {}]
  if {![llength $values]} { return "" }
  return [tcl::mathfunc::min {*}$values]
}

# {clock clock_edge rf arrival required} of each path at a top port, in ps
proc port_tags {port} {
  set vertex [lindex [[sta::find_pin [get_full_name $port]] vertices] 0]
  set tags {}
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $::path_delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> clock mark]} continue
      if {[sta::find_clock $clock] eq "NULL"} continue
      set edge [expr {$mark eq "^" ? "rise" : "fall"}]
      lappend tags [list $clock $edge $rf [expr {1e12 * [$path arrival]}] [expr {1e12 * [$path required]}]]
    }
    $paths finish
  }
  return $tags
}

proc tag_slack {arrival required} {
  expr {$::side eq "setup" ? $required - $arrival : $arrival - $required}
}

proc read_table {path} {
  set file [open [need_file $path]]
  set rows [split [string trim [read $file]] \n]
  close $file
  return $rows
}

# the rows of one level, each compared; a pin that the view does not time fails
proc compare {level rows view_slack} {
  foreach row $rows {
    if {[dict get $row level] ne $level} continue
    set name [dict get $row pin]
    set flat [dict get $row flat]
    set view [{*}$view_slack $row]
    set label view_${level}_${name}_${::side}_$::corner
    if {$view eq ""} {
      puts [format "boundary %s %s flat %.1f ps view none, from %s to %s" $level $name $flat \
        [dict get $row start] [dict get $row end]]
      check $label none ±[setting CHECK_VIEW_LIMIT_PS]ps 0
      continue
    }
    set difference [expr {$view - $flat}]
    puts [format "boundary %s %s flat %.1f ps view %.1f ps difference %+.1f ps, from %s to %s" $level $name \
      $flat $view $difference [dict get $row start] [dict get $row end]]
    check $label [format %+.1fps $difference] ±[setting CHECK_VIEW_LIMIT_PS]ps \
      [expr {abs($difference) <= [setting CHECK_VIEW_LIMIT_PS]}]
  }
}

proc path_through {level name direction} {
  if {$level eq "port"} { return [list -through [get_pins $name]] }
  if {$direction eq "input"} { return [list -from [get_ports $name]] }
  return [list -to [get_ports $name]]
}

# Worst flat path through a pin, less the path delay bounds that end on a
# gate input that case analysis leaves dead. OpenSTA takes such a pin for an
# internal path endpoint (the reset synchronizers' test-mode bypass in
# func), though no signal passes it in that mode.
proc live_path {level name direction} {
  set limit 50
  set ends [find_timing_paths -path_delay $::path_delay {*}[path_through $level $name $direction] \
    -group_path_count $limit -endpoint_path_count 1]
  set worst ""
  set dead 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    if {[$end is_path_delay] && ![$end is_check] && ![$end is_output_delay] && [dead_input $pin]} {
      puts "dead endpoint of $name set aside, its cell's outputs held by case analysis: [get_full_name $pin]"
      incr dead
      continue
    }
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} { set worst $end }
  }
  if {$worst eq "" && $dead >= $limit} { error "$limit or more dead endpoints through $name, more than the check reads" }
  return $worst
}

# flat timing picks the worst boundary pins of both levels and writes them
# with their slack for the two view sessions
proc flat_step {} {
  load_flat $::corner func
  set count [setting CHECK_VIEW_PATHS]
  set named [expr {[info exists ::env(CHECK_VIEW_PINS)] ? $::env(CHECK_VIEW_PINS) : ""}]

  # A port pin is timed through its loads: inside the port for an input,
  # outside it for an output. Hierarchical pins have no slack of their own.
  set candidates {port {} top {}}
  foreach instance $::port_instances {
    foreach pin [get_pins -of_objects [get_cells $instance]] {
      set name [get_full_name $pin]
      if {[lindex [split $name /] end] in {fclk pclk}} continue
      set direction [get_property $pin direction]
      if {$direction eq "input"} {
        set slacks [load_slacks [get_nets -quiet $name]]
      } else {
        set slacks {}
        foreach net [get_nets -quiet -of_objects $pin] {
          lappend slacks {*}[load_slacks $net]
          foreach port [get_ports -quiet -of_objects $net] { lappend slacks [pin_slack $port] }
        }
      }
      set slack [worst $slacks]
      if {$slack ne "" || $name in $named} { dict lappend candidates port [list $name $direction $slack] }
    }
  }
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend sources [get_full_name $source] }
  }
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $sources} continue
    # An input is timed through its loads, since a port that nothing reads,
    # or one held by case analysis, reads a slack of minus its input delay.
    if {[get_property $port direction] eq "input"} {
      set slack [worst [load_slacks [get_nets -quiet $name]]]
    } else {
      set slack [pin_slack $port]
    }
    if {$slack ne "" || $name in $named} { dict lappend candidates top [list $name [get_property $port direction] $slack] }
  }

  # The ranking takes each pin's slack from the loads, then its worst path
  # confirms it. A pin whose slack came from a dead end goes back into the
  # ranking at its worst live path, or out where it has none.
  set rows {}
  foreach level {port top} {
    set ranked [lsort -real -index 2 [lsearch -all -inline -not -index 2 [dict get $candidates $level] {}]]
    foreach entry [dict get $candidates $level] {
      if {[lindex $entry 0] in $named && [lindex $entry 2] eq ""} { error "named pin [lindex $entry 0] has no timed path" }
    }
    set chosen {}
    while {[llength $ranked]} {
      set ranked [lassign $ranked entry]
      lassign $entry name direction slack
      if {[llength $chosen] >= $count && $name ni $named} continue
      set end [live_path $level $name $direction]
      if {$end eq ""} {
        puts "boundary $level $name set aside: its every flat path ends on a dead gate input"
        if {$name in $named} { error "named pin $name has no live path" }
        continue
      }
      set path_slack [get_property $end slack]
      if {abs($path_slack - $slack) > 0.05} {
        set ranked [lsort -real -index 2 [linsert $ranked 0 [list $name $direction $path_slack]]]
        continue
      }
      set row [dict create level $level pin $name direction $direction flat $slack]
      dict set row start [get_full_name [get_property $end startpoint]]
      dict set row end [get_full_name [get_property $end endpoint]]
      if {$level eq "top"} {
        dict set row tags [port_tags [get_ports $name]]
      } else {
        # top ports at either end keep their flat budgets for the view session
        foreach {key point want} {launch start input capture end output} {
          set port [get_ports -quiet [dict get $row $point]]
          if {[llength $port] && [get_property $port direction] eq $want} { dict set row $key [port_tags $port] }
        }
      }
      lappend chosen $row
      puts "flat path through $name"
      set to [expr {$level eq "top" && $direction eq "output" ? {} : [list -to [get_property $end endpoint]]}]
      report_checks -path_delay $::path_delay {*}[path_through $level $name $direction] {*}$to \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
    }
    lappend rows {*}$chosen
  }

  # constraints on ports and port clocks, and the derate, which the top's
  # view is timed with as the top times the port's view
  set sdc [file tempfile sdc_path .sdc]
  close $sdc
  write_sdc -no_timestamp $sdc_path
  set file [open $sdc_path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  file delete $sdc_path
  set kept {}
  foreach line [split $text \n] {
    set command [lindex [split [string trim $line]] 0]
    if {$command ni {create_clock set_clock_uncertainty set_propagated_clock set_load set_driving_cell set_timing_derate
                     set_max_delay set_min_delay set_false_path set_multicycle_path set_case_analysis}} continue
    if {[regexp {get_pins|get_cells|get_lib_cells|get_nets|-reference_pin} $line]} continue
    set clocks {}
    foreach {match clock} [regexp -all -inline {get_clocks \{?([^\]\}]*)} $line] { lappend clocks {*}$clock }
    if {$command eq "set_clock_uncertainty"} { lappend clocks [lindex $line end] }
    if {[llength [lmap clock $clocks { if {$clock in $::clock_ports} continue; set clock }]]} continue
    lappend kept [string trim $line]
  }

  set file [open $::table w]
  puts $file [list sdc $kept]
  foreach row $rows { puts $file $row }
  close $file
}

# With the ports as views, the top's port budgets count from the mean clock
# arrival over the top's own registers, about 100 ps before the flat one at
# SS. A row whose flat path starts or ends at a top port is read at that
# port's flat time, so the difference at the port goes back into the view's
# slack.
proc budget_offset {row} {
  set offset 0.0
  foreach {key sign} {launch 1 capture -1} {
    if {![dict exists $row $key]} continue
    set port [get_ports [dict get $row [expr {$key eq "launch" ? "start" : "end"}]]]
    set offsets {}
    foreach tag [port_tags $port] {
      lassign $tag clock edge rf arrival required
      foreach flat [dict get $row $key] {
        if {[lrange $flat 0 2] ne [list $clock $edge $rf]} continue
        lappend offsets [expr {$key eq "launch" ? $arrival - [lindex $flat 3] : $required - [lindex $flat 4]}]
      }
    }
    if {![llength $offsets]} { error "[get_full_name $port] has no budget of the flat session's clocks" }
    if {[tcl::mathfunc::max {*}$offsets] - [tcl::mathfunc::min {*}$offsets] > 1.0} {
      error "the budgets at [get_full_name $port] move apart from flat: $offsets"
    }
    set moved [tcl::mathfunc::max {*}$offsets]
    puts [format "boundary %s at %s: view %+.1f ps from flat" [dict get $row pin] [get_full_name $port] $moved]
    set offset [expr {$offset + $sign * $moved}]
  }
  expr {$::side eq "setup" ? $offset : -$offset}
}

# the top timed with the port's view, as the top's own sign-off times it
proc port_step {} {
  foreach path [kit_liberty $::corner] { read_liberty $path }
  read_liberty [need_file [setting CHECK_PORT_LIB]]
  read_verilog [need_file [setting CHECK_TOP_NETLIST]]
  link_design d2d_bridge
  if {![llength [get_lib_cells -quiet */d2d_port]]} { error "[setting CHECK_PORT_LIB] holds no d2d_port" }
  read_spef [corner_spef [setting CHECK_TOP_PARASITICS] $::corner]
  check_annotation
  set ::clock_tree_built 1
  read_constraints constraints/d2d_bridge_func.sdc

  set rows [lrange [read_table $::table] 1 end]
  foreach row $rows {
    if {[dict get $row level] ne "port"} continue
    set pin [get_pins [dict get $row pin]]
    set through [expr {[dict get $row direction] eq "input" ? "-to" : "-through"}]
    set from [expr {[dict exists $row launch] ? [list -from [get_ports [dict get $row start]]] : {}}]
    puts "view path through [dict get $row pin]"
    report_checks -path_delay $::path_delay {*}$from $through $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  compare port $rows {apply {{row} {
    set pin [get_pins [dict get $row pin]]
    if {![dict exists $row launch] && ![dict exists $row capture]} { return [pin_slack $pin] }
    # the path from or to the flat path's top port
    set through [expr {[dict get $row direction] eq "input" ? "-to" : "-through"}]
    set ends {}
    if {[dict exists $row launch]} { lappend ends -from [get_ports [dict get $row start]] }
    if {[dict exists $row capture]} { lappend ends -to [get_ports [dict get $row end]] }
    set slacks {}
    foreach end [find_timing_paths -path_delay $::path_delay {*}$ends $through $pin -group_path_count 1] {
      lappend slacks [get_property $end slack]
    }
    set slack [worst $slacks]
    if {$slack eq ""} { return "" }
    expr {$slack + [budget_offset $row]}
  }}}
}

# the top's view in a netlist of its own, each input arriving as it does
# flat and each output against the flat required time
proc top_step {} {
  foreach path [kit_liberty $::corner] { read_liberty $path }
  read_liberty [need_file [setting CHECK_TOP_LIB]]
  set file [open [need_file [setting CHECK_TOP_NETLIST]]]
  set declarations {}
  set names {}
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range name]} {
      lappend declarations "  $direction $range$name;"
      lappend names ".$name\($name\)"
    }
    if {[string match endmodule* $line]} break
  }
  close $file
  set wrapper [file tempfile wrapper_path .v]
  puts $wrapper "module d2d_bridge_view ([join [lmap entry $names {regsub {^\.(\S+)\(.*$} $entry {\1}}] {, }]);"
  puts $wrapper [join $declarations \n]
  puts $wrapper "  d2d_bridge u_bridge ([join $names {, }]);"
  puts $wrapper endmodule
  close $wrapper
  read_verilog $wrapper_path
  file delete $wrapper_path
  link_design d2d_bridge_view

  set rows [read_table $::table]
  foreach line [dict get [lindex $rows 0] sdc] { eval $line }
  # Flat, every net has parasitics, and OpenSTA then leaves an input port's
  # set_load out of its driving cell's load. The wrapper's nets have none,
  # where the same 5 fF would slow each fabric input's edge.
  set_load 0 [all_inputs]
  set rows [lrange $rows 1 end]
  foreach row $rows {
    if {[dict get $row level] ne "top" || [dict get $row direction] ne "input"} continue
    foreach tag [dict get $row tags] {
      lassign $tag clock edge rf arrival
      # the view keeps only the port clocks, so aclk's inputs stay untimed
      if {[sta::find_clock $clock] eq "NULL"} continue
      set delay [expr {$arrival - 1e12 * [[sta::find_clock $clock] time $edge]}]
      set_input_delay $delay -clock $clock {*}[expr {$edge eq "fall" ? "-clock_fall" : ""}] -$rf \
        -$::path_delay -add_delay [get_ports [dict get $row pin]]
    }
  }
  sta::worst_slack_cmd $::path_delay

  foreach row $rows {
    if {[dict get $row level] ne "top"} continue
    set through [expr {[dict get $row direction] eq "input" ? "-to" : "-through"}]
    puts "view path through [dict get $row pin]"
    report_checks -path_delay $::path_delay $through [get_pins u_bridge/[dict get $row pin]] -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  compare top $rows {apply {{row} {
    set port [get_ports [dict get $row pin]]
    if {[dict get $row direction] eq "input"} { return [pin_slack $port] }
    set slacks {}
    foreach tag [port_tags $port] {
      lassign $tag clock edge rf arrival
      foreach flat [dict get $row tags] {
        if {[lrange $flat 0 2] eq [list $clock $edge $rf]} { lappend slacks [tag_slack $arrival [lindex $flat 4]] }
      }
    }
    worst $slacks
  }}}
}

switch [setting CHECK_STEP] {
  flat {
    if {[catch flat_step message]} {
      puts "CHECK view_flat_${side}_$corner - - FAIL cannot run: [lindex [split $message \n] 0]"
      exit 1
    }
  }
  port { run_check view_port port_step }
  top { run_check view_top top_step }
  default { error "CHECK_STEP is flat, port or top" }
}
