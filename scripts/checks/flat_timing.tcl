source scripts/checks/flat.tcl

# Worst and total slack over the violating endpoints, less those where a
# path delay bound ends on a gate input that case analysis leaves dead (the
# scan reset bypass in func): OpenSTA reports such a pin as an internal
# path endpoint, though no signal passes it in that mode.
proc violations {path_delay} {
  set limit 200000
  set ends [find_timing_paths -path_delay $path_delay -group_path_count $limit -endpoint_path_count 1 -slack_max -1e-12]
  if {[llength $ends] >= $limit} {
    error "$limit or more violating $path_delay endpoints, more than the check reads"
  }
  set worst 0.0
  set total 0.0
  set dead {}
  foreach end $ends {
    set slack [get_property $end slack]
    set pin [get_property $end endpoint]
    if {[$end is_path_delay] && ![$end is_check] && ![$end is_output_delay] && [dead_input $pin]} {
      lappend dead [get_full_name $pin]
      continue
    }
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  # with no violation left, the worst slack of the rest, over every path
  # group
  if {$worst == 0.0} {
    set rest {}
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1 -endpoint_path_count 1 -slack_min 0] {
      lappend rest [get_property $end slack]
    }
    if {[llength $rest]} {
      set worst [tcl::mathfunc::min {*}$rest]
    }
  }
  list $worst $total $dead
}

run_check flat_timing {
  set corner [setting CHECK_CORNER]
  set mode [setting CHECK_MODE]
  set limits [clock_limits [setting CHECK_LIMITS]]
  load_flat $corner $mode

  # slack means the specification's only where every clock is timed at its
  # limit's period and uncertainty or tighter
  set sdc [file tempfile sdc_path .sdc]
  close $sdc
  write_sdc -no_timestamp $sdc_path
  set file [open $sdc_path]
  set written [read $file]
  close $file
  file delete $sdc_path
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    set limit [clock_limit $limits $name $mode]
    set period [get_property $clock period]
    if {$period > [dict get $limit period] + 1e-6} {
      error "clock $name has a period of $period ps, over the limit's [dict get $limit period]"
    }
    foreach side {setup hold} {
      set uncertainty ""
      foreach line [split $written \n] {
        if {[regexp "^set_clock_uncertainty -$side (\[0-9.\]+) (?:$name|\\\[get_clocks \\{?$name\\}?\\\])\$" $line -> value]} {
          set uncertainty $value
        }
      }
      if {$uncertainty eq "" || $uncertainty < [dict get $limit $side] - 1e-6} {
        error "clock $name has a $side uncertainty of '$uncertainty' ps, under the limit's [dict get $limit $side]"
      }
    }
  }

  # a register pin that no clock reaches leaves its paths untimed, as where
  # a clock gate's enable is held at 1 in shift
  set unclocked 0
  foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
    puts [lindex $error 0]
    foreach pin [lrange $error 1 10] { puts "  $pin" }
    incr unclocked [llength [lrange $error 1 end]]
  }
  check flat_unclocked_${mode}_$corner $unclocked 0 [expr {$unclocked == 0}]

  foreach {side path_delay} {setup max hold min} {
    lassign [violations $path_delay] worst total dead
    foreach pin $dead {
      puts "dead $side endpoint, its cell's outputs held by case analysis: $pin"
    }
    check flat_${side}_wns_${mode}_$corner [ps $worst] >=0ps [expr {$worst >= 0}]
    check flat_${side}_tns_${mode}_$corner [ps $total] >=0ps [expr {$total >= 0}]
    if {$worst < 0} {
      report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded -digits 1
    }
  }
}
