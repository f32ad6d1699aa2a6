source scripts/checks/flat.tcl

run_check schedule {
  set corner [setting CHECK_CORNER]
  set tolerance [setting CHECK_TOLERANCE_PS]
  load_flat $corner func
  set schedule [read_schedule [setting CHECK_SCHEDULE]]

  # offsets count from the mean fclk arrival at the top's own registers, as
  # the schedule file states; the srams' clock pins are not registers
  set latencies [sink_latencies fclk]
  set reference {}
  foreach pin [all_registers -clock fclk -clock_pins -edge_triggered] {
    set name [get_full_name $pin]
    if {[level_of $name] eq "top"} { lappend reference [dict get $latencies $name] }
  }
  set reference [expr {[tcl::mathop::+ {*}$reference] / double([llength $reference])}]
  puts [format "reference %.1f ps" $reference]

  if {![dict size $schedule]} {
    check schedule_offsets 0 any 1
  }
  dict for {name entry} $schedule {
    lassign $entry offset pins fast_offset
    if {$corner eq "fast"} {
      set offset $fast_offset
    }
    set arrivals {}
    foreach pin $pins {
      if {[level_of $pin] ne "top"} {
        error "$name moves $pin inside [level_of $pin], and offsets stand only at the top"
      }
      if {![dict exists $latencies $pin]} {
        error "$name moves $pin, which is no fclk sink"
      }
      lappend arrivals [dict get $latencies $pin]
      puts [format "sink %s %s %.1f ps" $name $pin [expr {[dict get $latencies $pin] - $reference}]]
    }
    set measured [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals]) - $reference}]
    check offset_${name}_$corner [ps $measured] [format %+g±%gps $offset $tolerance] \
      [expr {abs($measured - $offset) <= $tolerance}]
  }
}
