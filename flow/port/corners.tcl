# slow and fast corners in one session, for repair
proc read_corners {} {
  define_corners slow fast
  foreach liberty $::env(PORT_LIBERTY) {
    read_liberty -corner slow $liberty
  }
  foreach liberty $::env(PORT_FAST_LIBERTY) {
    read_liberty -corner fast $liberty
  }
  read_db $::env(PORT_INPUT)
}

proc report_corners {file} {
  report_to_file $file {
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -max -digits 1
    report_tns -min -digits 1
    report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
      -fields {fanout cap slew} -digits 1
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -max -digits 1
  report_tns -min -digits 1
}

# insertion at the registers of each clock, at each corner, in ps
proc report_insertion {} {
  set found [::clock_arrival::latencies]
  dict for {clock pins} $found {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners { dict lappend times $corner $time }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "insertion %s %s registers %d min %.1f mean %.1f max %.1f spread %.1f" $clock \
        $corner [llength $values] [expr {1e12 * [lindex $values 0]}] [expr {1e12 * $mean}] \
        [expr {1e12 * [lindex $values end]}] [expr {1e12 * ([lindex $values end] - [lindex $values 0])}]]
    }
  }
}
