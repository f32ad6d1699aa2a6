# write_timing_model leaves out the constraints' derates: it wrote the same
# port model with and without them, so the top read hold at the port's fdi
# pins about 13 ps optimistic at SS. Each input's setup and hold values
# take the difference that the derates make on its worst path, timed from
# the clock's edge at its own pin; the clock uncertainty cancels out.
#
# The output arcs stay underated: OpenSTA derates a model's arcs with the
# reader's own set_timing_derate as it does a cell's, so a derate written
# into them would count twice. Each arc has one table, which
# write_timing_model fills with the late delay and a reader takes for early
# paths too. The fast view is read for hold, so its tables move to the
# early delay (derate_model MODEL early).

# walks the model's lines: calls back with the line index at each setup or
# hold value of an input pin
proc model_values {lines callback} {
  set pin ""
  set input 0
  set clock ""
  set type ""
  set edge ""
  set index 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
      set pin $name
      set input 0
      set type ""
    } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
      set input [expr {$direction eq "input"}]
    } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> name]} {
      set clock $name
      set type ""
    } elseif {[regexp {^        timing_type : (\w+);} $line -> name]} {
      set type [expr {$name in {setup_rising hold_rising setup_falling hold_falling} ? $name : ""}]
    } elseif {[regexp {^        (rise|fall)_constraint\(} $line -> name]} {
      set edge $name
    } elseif {$input && $type ne "" && [regexp {^          values\("([-0-9.eE+]+)"\);} $line -> value]} {
      {*}$callback $index $pin $clock $type $edge $value
    } elseif {$input && $type ne "" && [string match "*values(*" $line]} {
      error "a $type table of $pin is not a scalar: $line"
    }
    incr index
  }
}

# walks the model's output arcs: calls back with the line index at each
# cell_rise or cell_fall row of a clocked arc
proc model_arcs {lines callback} {
  set pin ""
  set output 0
  set clock ""
  set type ""
  set table ""
  set index 0
  foreach line $lines {
    if {[regexp {^    pin\("([^"]+)"\) \{} $line -> name]} {
      set pin $name
      set output 0
      set type ""
    } elseif {[regexp {^      direction : (\w+);} $line -> direction]} {
      set output [expr {$direction eq "output"}]
    } elseif {[regexp {^        related_pin : "([^"]+)";} $line -> name]} {
      set clock $name
      set type ""
    } elseif {$output && [regexp {^        timing_type : (\w+);} $line -> name]} {
      if {$name ni {rising_edge falling_edge}} {
        error "output $pin has a $name arc, which has no early delay here"
      }
      set type $name
    } elseif {[regexp {^        (\w+)\(} $line -> name]} {
      set table $name
    } elseif {$output && $type ne "" && $table in {cell_rise cell_fall} && [regexp {^          values\("([^"]+)"\);} $line -> values]} {
      {*}$callback $index $pin $clock $type [string range $table 5 end] [split $values ,]
    } elseif {$output && $type ne "" && $table in {cell_rise cell_fall} && [string match "*values(*" $line]} {
      error "a $table table of $pin is not one row: $line"
    }
    incr index
  }
}

# early and late arrival in ps at an output, from one edge of a clock
proc output_arrivals {pin clock clock_edge rf} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set mark [expr {$clock_edge eq "rise" ? "^" : "v"}]
  set found {}
  foreach delay {min max} {
    set times {}
    set paths [$vertex path_iterator $rf $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ [v^](?:max|min) (\S+) ([v^]) } [$path tag] -> name edge]} continue
      if {$name eq $clock && $edge eq $mark} { lappend times [expr {1e12 * [$path arrival]}] }
    }
    $paths finish
    if {![llength $times]} { return "" }
    dict set found $delay [tcl::mathfunc::$delay {*}$times]
  }
  return $found
}

proc collect_arc {index pin clock type rf values} {
  set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
  dict set ::arc_arrivals $pin,$clock,$type,$rf [output_arrivals $pin $clock $edge $rf]
}

proc early_arc {index pin clock type rf values} {
  set times [dict get $::arc_arrivals $pin,$clock,$type,$rf]
  # the forwarded clock aclk_out reaches its pin only as a clock
  if {$times eq ""} {
    dict set ::late_arcs $pin 1
    return
  }
  set shift [expr {[dict get $times min] - [dict get $times max]}]
  lappend ::arc_shifts $shift
  lset ::model_lines $index [format {          values("%s");} [join [lmap value $values {format %.5f [expr {$value + $shift}]}] ,]]
}

proc collect_check {index pin clock type edge value} {
  dict set ::model_checks $pin $type $clock
}

proc check_slacks {checks} {
  set slacks {}
  dict for {pin types} $checks {
    set port [get_ports $pin]
    dict for {type clock} $types {
      set delay [expr {[string match hold_* $type] ? "min" : "max"}]
      foreach edge {rise fall} {
        # an edge that reaches no check here (a reset's asserting edge)
        # keeps the model's value
        set slack [get_property $port slack_${delay}_$edge]
        if {$slack in {INF -INF} || ([string is double -strict $slack] && abs($slack) > 1e6)} {
          set slack none
        } elseif {![string is double -strict $slack]} {
          error "unread $delay slack at $pin ($edge): $slack"
        }
        dict set slacks $pin,$type,$edge $slack
      }
    }
  }
  return $slacks
}

proc shift_check {index pin clock type edge value} {
  set plain [dict get $::plain_slacks $pin,$type,$edge]
  set derated [dict get $::derated_slacks $pin,$type,$edge]
  if {$plain eq "none" && $derated eq "none"} {
    incr ::unshifted
    return
  }
  if {$plain eq "none" || $derated eq "none"} {
    error "$pin ($edge) reaches its $type check with the derates or without them only"
  }
  set shift [expr {$plain - $derated}]
  set ::largest_shift [expr {max($::largest_shift, $shift)}]
  lset ::model_lines $index [format {          values("%.5f");} [expr {$value + $shift}]]
  incr ::shifted
}

proc derate_model {model {delays late}} {
  set file [open $model]
  set ::model_lines [split [read $file] \n]
  close $file
  set ::model_checks {}
  model_values $::model_lines collect_check
  if {![dict size $::model_checks]} {
    error "no setup or hold check of an input in $model"
  }
  # The constraints' port delays go first: a reference pin's delay on a
  # clock that the view has deleted stopped OpenSTA (ORD-2018), and output
  # delays would bound paths that no check of the model holds.
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  dict for {pin types} $::model_checks {
    set_input_delay 0 -clock [get_clocks [lindex [dict values $types] 0]] [get_ports $pin]
  }
  set ::derated_slacks [check_slacks $::model_checks]
  unset_timing_derate
  set ::plain_slacks [check_slacks $::model_checks]
  set ::largest_shift 0.0
  set ::shifted 0
  set ::unshifted 0
  model_values $::model_lines shift_check

  # early output delays, from the register paths alone
  if {$delays eq "early"} {
    unset_input_delay [all_inputs]
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set ::arc_arrivals {}
    set ::arc_shifts {}
    set ::late_arcs {}
    model_arcs $::model_lines collect_arc
    model_arcs $::model_lines early_arc
    if {![llength $::arc_shifts]} {
      error "no output arc of $model has an early delay"
    }
    set shifts [lsort -real $::arc_shifts]
    puts [format "early delays: %d output tables moved, by %.1f to %.1f ps (median %.1f); late kept at %s" \
      [llength $shifts] [lindex $shifts end] [lindex $shifts 0] [lindex $shifts [expr {[llength $shifts] / 2}]] \
      [expr {[dict size $::late_arcs] ? [dict keys $::late_arcs] : "none"}]]
  } elseif {$delays ne "late"} {
    error "derate_model: delays are late or early, not $delays"
  }
  set file [open $model w]
  puts -nonewline $file [join $::model_lines \n]
  close $file
  puts [format "derates: %d setup and hold values of %d inputs moved, by up to %.1f ps; %d without a timed path kept" \
    $::shifted [dict size $::model_checks] $::largest_shift $::unshifted]
}
