source scripts/checks/common.tcl
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)

# slow corner with extracted parasitics, so that each port budget is
# written against the register that sign-off takes as the mean arrival
foreach lib [kit_liberty slow] {
  read_liberty $lib
}
if {$level eq "d2d_bridge"} {
  read_liberty $::env(HANDOFF_PORT_LIB)
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc

set sdc $::env(HANDOFF_OUTPUT)
write_sdc -no_timestamp $sdc.written
set file [open $sdc.written]
set text [read $file]
close $file
file delete $sdc.written

# The top's offsets are built into its routed clock tree, which these
# constraints time as propagated clocks. They are listed as comments only,
# because OpenSTA takes a set_clock_latency on a pin in place of the
# propagated arrival.
set header {}
if {$level eq "d2d_bridge"} {
  source constraints/d2d_bridge_schedule.tcl
  lappend header "# clock schedule, built into the clock tree (constraints/d2d_bridge_schedule.tcl)"
  foreach entry $clock_schedule {
    lappend header [format "#   %s %+d ps at SS, %+d ps at FF, at %s" [dict get $entry name] [dict get $entry offset] \
      [dict get $entry fast_offset] [join [dict get $entry sinks]]]
  }
}
set file [open $sdc w]
if {[llength $header]} {
  puts $file [join $header \n]
}
puts -nonewline $file $text
close $file
