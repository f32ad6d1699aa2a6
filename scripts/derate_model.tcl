# write_timing_model leaves out the constraints' derates: it wrote the same
# port model with and without them, so the top read hold at the port's fdi
# pins about 13 ps optimistic at SS. Each input's setup and hold values
# take the difference that the derates make on its worst path, timed from
# the clock's edge at its own pin; the clock uncertainty cancels out.
#
# The values are written as tables over the input's transition, since a
# scalar holds the ideal edge of a session without a driving cell: behind
# the port's reset and scan pins, the top's slow edges cost up to 45 ps
# more. An input bounded by set_max_delay
# -ignore_clock_latency (a reset, link up) takes its delay to the
# synchronizer and the check's margin, without the clock's latency: a
# reader's own bound drops only the latency up to the model's clock pin.
#
# The output arcs stay underated: OpenSTA derates a model's arcs with the
# reader's own set_timing_derate as it does a cell's, so a derate written
# into them would count twice. Each arc has one table, which
# write_timing_model fills with the late delay and a reader takes for early
# paths too. The fast view is read for hold, so its tables move to the
# early delay (derate_model MODEL early).

source scripts/checks/common.tcl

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

# input transitions of the check tables, in ps, up to the view's limit
set check_slews {5 20 50 100 200 320}

proc collect_check {index pin clock type edge value} {
  dict set ::model_checks $pin $type $clock 1
}

proc check_slacks {checks} {
  set slacks {}
  dict for {pin types} $checks {
    set port [get_ports $pin]
    dict for {type clocks} $types {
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

# inputs that the constraints bound with set_max_delay -ignore_clock_latency,
# each with the clocks that its bound names after -to, or none for every
# clock
proc bounded_inputs {} {
  close [file tempfile path .sdc]
  write_sdc -no_timestamp $path
  set file [open $path]
  set text [string map [list "\\\n" " "] [read $file]]
  close $file
  file delete $path
  set names {}
  foreach line [split $text \n] {
    if {![regexp {^set_max_delay .*-ignore_clock_latency .*-from (.*)$} $line -> from]} continue
    set clocks {}
    if {[regexp { -to (.*)$} $from -> to]} {
      foreach {-> list} [regexp -all -inline {get_clocks \{?([^\]\}]*)} $to] { lappend clocks {*}$list }
    }
    regsub { -(to|through) .*$} $from {} from
    foreach {-> list} [regexp -all -inline {get_ports \{?([^\]\}]*)} $from] {
      foreach name $list { dict lappend names $name {*}$clocks }
    }
  }
  return $names
}

# Setup and hold slack of an input to one clock, for an input whose bound
# covers some clocks only (the top's scan_en, bounded into the pclks and
# timed against fclk): the port's own slack would mix in the bound's paths.
# The bound holds setup alone, so hold is timed on every clock.
proc clock_slacks {pin types} {
  set slacks {}
  dict for {type clocks} $types {
    set delay [expr {[string match hold_* $type] ? "min" : "max"}]
    foreach clock [dict keys $clocks] {
      if {$type eq "setup_rising" && $clock in [dict get $::partly_bounded $pin]} continue
      foreach edge {rise fall} {
        set end [lindex [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] -to [get_clocks $clock]] 0]
        set slack [expr {$end eq "" ? "none" : [get_property $end slack]}]
        dict set slacks $pin,$type,$clock,$edge $slack
      }
    }
  }
  return $slacks
}

# delay to the check and its margin, in ps, on the worst live path of a
# bounded input to each clock; a path delay that ends on a gate input held
# dead by case analysis is no check
proc bounded_values {pin types {only {}}} {
  set values {}
  foreach edge {rise fall} {
    # a view's pin can hold checks of two clocks, the top's link up pins
    set ends [find_timing_paths -path_delay max -${edge}_from [get_ports $pin] -group_path_count 50 -endpoint_path_count 4]
    foreach end $ends {
      if {![$end is_check] && [dead_input [get_property $end endpoint]]} continue
      set clock [$end target_clk]
      if {$clock eq "NULL"} continue
      if {[llength $only] && [sta::get_name $clock] ni $only} continue
      set key $pin,setup_rising,[sta::get_name $clock],$edge
      set value [expr {1e12 * ([$end data_arrival_time] + [$end margin])}]
      if {![dict exists $values $key] || $value > [dict get $values $key]} { dict set values $key $value }
    }
  }
  return $values
}

proc measure_checks {slew} {
  set_input_transition $slew [get_ports [dict keys $::model_checks]]
  set slacks [check_slacks $::model_checks]
  dict for {pin types} $::model_checks {
    if {[dict exists $::partly_bounded $pin]} {
      set only [dict get $::partly_bounded $pin]
      set slacks [dict merge $slacks [bounded_values $pin $types $only] [clock_slacks $pin $types]]
      continue
    }
    if {$pin ni $::bounded} continue
    if {[llength [lsearch -all -inline -not [dict keys $types] setup_rising]]} {
      error "bounded input $pin has a check other than setup_rising: [dict keys $types]"
    }
    set slacks [dict merge $slacks [bounded_values $pin $types]]
  }
  return $slacks
}

proc table_check {index pin clock type edge value} {
  set row {}
  if {[dict exists $::partly_bounded $pin] && !($type eq "setup_rising" && $clock in [dict get $::partly_bounded $pin])} {
    set key $pin,$type,$clock,$edge
    set plain [dict get $::plain_slacks $key]
    foreach slew $::check_slews {
      set derated [dict get $::derated_slacks $slew $key]
      if {$plain eq "none" && $derated eq "none"} { break }
      if {$plain eq "none" || $derated eq "none"} {
        error "$pin ($edge) reaches its $type check on $clock with the derates or without them only"
      }
      lappend row [expr {$value + $plain - $derated}]
    }
  } elseif {$pin in $::bounded || [dict exists $::partly_bounded $pin]} {
    foreach slew $::check_slews {
      set key $pin,$type,$clock,$edge
      if {![dict exists $::derated_slacks $slew $key]} { break }
      lappend row [dict get $::derated_slacks $slew $key]
    }
  } else {
    set plain [dict get $::plain_slacks $pin,$type,$edge]
    foreach slew $::check_slews {
      set derated [dict get $::derated_slacks $slew $pin,$type,$edge]
      if {$plain eq "none" && $derated eq "none"} { break }
      if {$plain eq "none" || $derated eq "none"} {
        error "$pin ($edge) reaches its $type check with the derates or without them only"
      }
      lappend row [expr {$value + $plain - $derated}]
    }
  }
  if {![llength $row]} {
    incr ::unshifted
    return
  }
  if {[llength $row] != [llength $::check_slews]} {
    error "$pin ($edge) reaches its $type check at some input transitions only"
  }
  if {$pin ni $::bounded && ![dict exists $::partly_bounded $pin]} {
    set ::largest_shift [expr {max($::largest_shift, [lindex $row 0] - $value)}]
  }
  lset ::model_lines [expr {$index - 1}] [regsub {\(scalar\)} [lindex $::model_lines [expr {$index - 1}]] (check_slew)]
  lset ::model_lines $index [format {          index_1("%s");%s          values("%s");} [join $::check_slews ", "] \n \
    [join [lmap entry $row {format %.5f $entry}] ", "]]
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
  set ::bounded {}
  set ::partly_bounded {}
  dict for {name clocks} [bounded_inputs] {
    if {![dict exists $::model_checks $name]} continue
    if {[llength $clocks]} {
      dict set ::partly_bounded $name $clocks
    } else {
      lappend ::bounded $name
    }
  }
  unset_input_delay [all_inputs]
  unset_output_delay [all_outputs]
  # The top's scan_en has checks on fclk and on each pclk, and its
  # constraints give it a reference pin on fclk alone, so a delay on a pclk
  # is refused there and the delay goes on fclk.
  dict for {pin types} $::model_checks {
    set clock [lindex [dict keys [lindex [dict values $types] 0]] end]
    if {[catch {set_input_delay 0 -clock [get_clocks $clock] [get_ports $pin]} message]} {
      if {![string match "*reference pin*" $message]} { error $message }
      set_input_delay 0 -clock [get_clocks fclk] [get_ports $pin]
    }
  }
  set ::derated_slacks {}
  foreach slew $::check_slews {
    dict set ::derated_slacks $slew [measure_checks $slew]
  }
  unset_timing_derate
  set_input_transition 0 [get_ports [dict keys $::model_checks]]
  set ::plain_slacks [check_slacks $::model_checks]
  dict for {pin clocks} $::partly_bounded {
    set ::plain_slacks [dict merge $::plain_slacks [clock_slacks $pin [dict get $::model_checks $pin]]]
  }
  set ::largest_shift 0.0
  set ::shifted 0
  set ::unshifted 0
  model_values $::model_lines table_check
  set template [lsearch -regexp $::model_lines {^  lu_table_template\(}]
  if {$template < 0} { error "no table template in $model" }
  lset ::model_lines $template [join [list "  lu_table_template(check_slew) \{" \
    "    variable_1 : constrained_pin_transition;" "    index_1(\"[join $::check_slews ", "]\");" "  \}" \
    [lindex $::model_lines $template]] \n]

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
  puts [format "derates: %d setup and hold values of %d inputs written over %d input transitions, moved by up to %.1f ps at %s ps; %d without a timed path kept; bounded inputs %s" \
    $::shifted [dict size $::model_checks] [llength $::check_slews] $::largest_shift [lindex $::check_slews 0] $::unshifted \
    [expr {[llength $::bounded] || [dict size $::partly_bounded] ? [concat $::bounded [dict keys $::partly_bounded]] : "none"}]]
}
