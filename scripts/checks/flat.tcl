source scripts/checks/common.tcl

set port_instances {u_port0 u_port1 u_port2 u_port3}

# a folder holds one spef a corner, named after the corner
proc corner_spef {location corner} {
  if {[file isfile $location]} {
    return [need_file $location]
  }
  set names [dict get {slow {ss|slow|wc|max} fast {ff|fast|bc|min} typical {tt|typ|tc|nom}} $corner]
  set found {}
  foreach path [glob -nocomplain -directory $location *.spef] {
    if {[regexp -nocase "(^|\[_.-\])($names)(\[_.-\]|$)" [file rootname [file tail $path]]]} {
      lappend found $path
    }
  }
  if {[llength $found] != 1} {
    error "[llength $found] spef files of the $corner corner in $location"
  }
  return [need_file [lindex $found 0]]
}

# OpenSTA only warns about a name that matches nothing and drops the
# constraint, so every warning while the sdc is read fails the check
proc read_constraints {path} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_plain
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::sta_warn_plain $id $message
  }
  set code [catch {read_sdc [need_file $path]} message]
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_plain ::sta::sta_warn
  if {$code} {
    error "reading $path: $message"
  }
  if {[llength $::sdc_warnings]} {
    error "[llength $::sdc_warnings] warnings while reading $path, the first: [lindex $::sdc_warnings 0]"
  }
}

# the crossing bound of the port's own constraints, which are not read flat
proc port_crossing_bound {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  set bounds {}
  foreach {from to} {fclk pclk pclk fclk} {
    set pattern "set_max_delay (\[0-9.\]+) -ignore_clock_latency -from \\\[get_clocks $from\\\] -to \\\[get_clocks $to\\\]"
    if {![regexp $pattern $text -> bound]} {
      error "$path has no crossing bound from $from to $to"
    }
    if {![regexp "set_false_path -hold -from \\\[get_clocks $from\\\] -to \\\[get_clocks $to\\\]" $text]} {
      error "$path drops no hold check from $from to $to"
    }
    lappend bounds $bound
  }
  if {[lindex $bounds 0] != [lindex $bounds 1]} {
    error "$path bounds the two crossing directions apart"
  }
  return [lindex $bounds 0]
}

proc load_flat {corner mode} {
  foreach path [kit_liberty $corner] {
    read_liberty $path
  }
  read_verilog [need_file [setting CHECK_TOP_NETLIST]]
  read_verilog [need_file [setting CHECK_PORT_NETLIST]]
  link_design d2d_bridge

  # each copy must be the port's netlist, not a timing model
  set found [lsort [lmap cell [get_cells -quiet -filter "ref_name == d2d_port" *] {get_full_name $cell}]]
  if {$found ne $::port_instances} {
    error "instances of d2d_port are {$found}, not {$::port_instances}"
  }
  foreach port $::port_instances {
    if {![llength [get_cells -quiet $port/*]]} {
      error "$port is not linked to the port's netlist"
    }
  }

  # parasitics go ahead of the constraints, whose port delays follow the
  # clock arrivals; the divider in each header must be the netlist's
  set top_spef [corner_spef [setting CHECK_TOP_PARASITICS] $corner]
  set port_spef [corner_spef [setting CHECK_PORT_PARASITICS] $corner]
  foreach path [list $top_spef $port_spef] {
    set file [open $path]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
      error "$path has no divider in its header"
    }
    if {$divider ne "/"} {
      error "$path divides names by $divider, not /"
    }
  }
  read_spef $top_spef
  foreach port $::port_instances {
    read_spef -path $port $port_spef
  }
  check_annotation

  set ::clock_tree_built 1
  read_constraints constraints/d2d_bridge_$mode.sdc

  # The port's own constraints bound each fclk to pclk crossing of its FIFOs
  # and drop its hold check, because a FIFO reads an entry at least a cycle
  # after its write. Flat, the same bound is set between fclk and each
  # port's pclk.
  set bound [port_crossing_bound constraints/d2d_port_common.sdc]
  foreach port {0 1 2 3} {
    foreach {from to} [list fclk pclk$port pclk$port fclk] {
      set_max_delay $bound -ignore_clock_latency -from [get_clocks $from] -to [get_clocks $to]
      set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
    }
  }
}

# a loaded net that the spef files miss is timed without its wire; drivers
# with no load, such as a clock tree's dummy loads, need no parasitics
proc check_annotation {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $report]
      || ![regexp {Found (\d+) partially unannotated drivers} $report -> partial]} {
    error "unparsed parasitic annotation report: [string range $report 0 200]"
  }
  set missing {}
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ unannotated} $line]} {
      set section whole
    } elseif {[regexp {^Found \d+ partially} $line]} {
      set section partial
    } elseif {$section eq "whole" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        set net [get_nets -quiet $name]
      } else {
        set net [$pin net]
      }
      if {$net ne "" && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend missing $name
      }
    }
  }
  if {[llength $missing] || $partial} {
    error "[llength $missing] loaded drivers without parasitics ([lrange $missing 0 2]) and $partial partly without"
  }
}

# late clock arrival at every sink of a clock, less the time of the edge that
# the sink takes: register clock pins by their edge, and the srams' clock pins
proc sink_latencies {clock_name} {
  set clock [get_clocks $clock_name]
  sta::update_generated_clks
  lassign [lmap time [[sta::find_clock $clock_name] waveform] {expr {1e12 * $time}}] rise_time fall_time
  if {$fall_time eq "" || $fall_time <= $rise_time} {
    error "clock $clock_name has no waveform"
  }
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
    lappend sinks $pin ^ $rise_time
  }
  foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] {
    lappend sinks $pin v $fall_time
  }
  if {$clock_name eq "fclk"} {
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
      foreach pin [get_pins -quiet -of_objects $sram -filter "name == rclk || name == wclk"] {
        lappend sinks $pin ^ $rise_time
      }
    }
  }
  set latencies {}
  foreach {pin edge edge_time} $sinks {
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival $pin
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report \n] {
      if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> line_clock line_edge rise_early rise_late fall_early fall_late]} continue
      if {$line_clock ne $clock_name || $line_edge ne $edge} continue
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} { lappend found $value }
      }
    }
    if {[llength $found] != 1} {
      error "no single arrival of $clock_name $edge at $name: [string trim $report]"
    }
    dict set latencies $name [expr {[lindex $found 0] - $edge_time}]
  }
  if {![dict size $latencies]} {
    error "clock $clock_name reaches no sink"
  }
  return $latencies
}

# The schedule file sets clock_schedule to a list of entries, each a dict
# with a name, an offset in ps, the sink pins it moves and its reason.
proc read_schedule {path} {
  set file [open [need_file $path]]
  set text [read $file]
  close $file
  set reader [interp create -safe]
  set code [catch {$reader eval $text; $reader eval {set clock_schedule}} entries]
  interp delete $reader
  if {$code} {
    error "$path: $entries"
  }
  set schedule {}
  foreach entry $entries {
    foreach key {name offset fast_offset sinks reason} {
      if {[catch {dict get $entry $key} value] || [string trim $value] eq ""} {
        error "$path: an entry has no $key: $entry"
      }
    }
    set name [dict get $entry name]
    foreach key {offset fast_offset} {
      if {![string is double -strict [dict get $entry $key]]} {
        error "$path: the $key of $name is not a number"
      }
    }
    set pins {}
    foreach pattern [dict get $entry sinks] {
      set found [get_pins -quiet $pattern]
      if {![llength $found]} {
        error "$path: sink $pattern of $name matches no pin"
      }
      foreach pin $found { lappend pins [get_full_name $pin] }
    }
    if {[dict exists $schedule $name]} {
      error "$path: $name is scheduled twice"
    }
    dict set schedule $name [list [dict get $entry offset] $pins [dict get $entry fast_offset]]
  }
  return $schedule
}

proc level_of {pin} {
  if {[regexp {^(u_port\d+)/} $pin -> port]} { return $port }
  return top
}
