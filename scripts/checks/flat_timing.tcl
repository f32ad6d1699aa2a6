source scripts/checks/flat.tcl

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
    set worst [worst_slack -$path_delay]
    set total [total_negative_slack -$path_delay]
    check flat_${side}_wns_${mode}_$corner [ps $worst] >=0ps [expr {$worst >= 0}]
    check flat_${side}_tns_${mode}_$corner [ps $total] >=0ps [expr {$total >= 0}]
    if {$worst < 0} {
      report_checks -path_delay $path_delay -group_path_count 5 -format full_clock_expanded -digits 1
    }
  }
}
