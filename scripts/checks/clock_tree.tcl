source scripts/checks/flat.tcl

run_check clock_tree {
  set corner [setting CHECK_CORNER]
  set skew_limit [setting CHECK_SKEW_PS]
  set level_skew_limit [setting CHECK_LEVEL_SKEW_PS]
  set insertion_limits [setting CHECK_INSERTION_PS]
  set schedule_path [setting CHECK_SCHEDULE]
  load_flat $corner func

  # scheduled sinks are listed and left out of every skew figure
  set scheduled {}
  dict for {name entry} [read_schedule $schedule_path] {
    foreach pin [lindex $entry 1] { dict set scheduled $pin $name }
  }

  set clocks {fclk pclk0 pclk1 pclk2 pclk3 aclk}
  foreach clock $clocks {
    set groups {}
    dict for {pin latency} [sink_latencies $clock] {
      if {[dict exists $scheduled $pin]} {
        puts [format "scheduled %s %s (%s) %.1f ps, left out of the skew" $clock $pin [dict get $scheduled $pin] $latency]
        continue
      }
      dict lappend groups [level_of $pin] $latency
      if {$clock eq "fclk"} { dict lappend groups levels $latency }
    }
    dict for {group latencies} $groups {
      set latest [tcl::mathfunc::max {*}$latencies]
      set skew [expr {$latest - [tcl::mathfunc::min {*}$latencies]}]
      if {$group eq "levels"} {
        check skew_${clock}_levels_$corner [ps $skew] <=${level_skew_limit}ps [expr {$skew <= $level_skew_limit}]
        continue
      }
      check skew_${clock}_${group}_$corner [ps $skew] <=${skew_limit}ps [expr {$skew <= $skew_limit}]

      # insertion of pclk and aclk, and of fclk to the ports' flops
      set clock_kind [regsub {\d+$} $clock {}]
      if {$clock_kind eq "fclk" && $group eq "top"} continue
      set limit [dict get $insertion_limits $clock_kind]
      check insertion_${clock}_${group}_$corner [ps $latest] <=${limit}ps [expr {$latest <= $limit}]
    }
  }
}
