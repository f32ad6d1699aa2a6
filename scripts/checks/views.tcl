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

  set rows {}
  foreach level {port top} {
    set ranked [lsort -real -index 2 [lsearch -all -inline -not -index 2 [dict get $candidates $level] {}]]
    set chosen [lrange $ranked 0 [expr {$count - 1}]]
    foreach entry [dict get $candidates $level] {
      if {[lindex $entry 0] in $named && $entry ni $chosen} { lappend chosen $entry }
    }
    foreach entry $chosen {
      lassign $entry name direction slack
      if {$slack eq ""} { error "named pin $name has no timed path" }
      set row [dict create level $level pin $name direction $direction flat $slack]
      if {$level eq "top"} { dict set row tags [port_tags [get_ports $name]] }
      lappend rows $row
    }
  }

  # worst flat path through each chosen pin
  foreach index [lsearch -all $rows *] {
    set row [lindex $rows $index]
    set name [dict get $row pin]
    if {[dict get $row level] eq "port"} {
      set through [list -through [get_pins $name]]
    } elseif {[dict get $row direction] eq "input"} {
      set through [list -from [get_ports $name]]
    } else {
      set through [list -to [get_ports $name]]
    }
    set end ""
    foreach candidate [find_timing_paths -path_delay $::path_delay {*}$through -group_path_count 1] {
      if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} { set end $candidate }
    }
    if {$end eq ""} { error "no flat path through $name" }
    dict set row start [get_full_name [get_property $end startpoint]]
    dict set row end [get_full_name [get_property $end endpoint]]
    lset rows $index $row
    puts "flat path through $name"
    report_checks -path_delay $::path_delay {*}$through -format full_clock_expanded -fields {slew cap fanout} -digits 1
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
    puts "view path through [dict get $row pin]"
    report_checks -path_delay $::path_delay $through $pin -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  compare port $rows {apply {{row} {pin_slack [get_pins [dict get $row pin]]}}}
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
