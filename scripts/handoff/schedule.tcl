# usage: tclsh scripts/handoff/schedule.tcl SCHEDULE SLOW_LOG FAST_LOG OFFSETS_CSV PINS_CSV
lassign $argv schedule_path slow_log fast_log offsets_csv pins_csv

proc csv {fields} {
  join [lmap field $fields {
    if {[regexp {[",\n]} $field]} { set field "\"[string map {\" \"\"} $field]\"" }
    set field
  }] ,
}

# the schedule file is read as the checks read it, in a safe interpreter
set file [open $schedule_path]
set reader [interp create -safe]
$reader eval [read $file]
set entries [$reader eval {set clock_schedule}]
interp delete $reader
close $file

# measured offsets and sink arrivals from the schedule check of each corner
set measured {}
set sinks {}
foreach corner {slow fast} path [list $slow_log $fast_log] {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -line {^reference ([-0-9.]+) ps$} $text -> reference]} {
    error "$path has no reference arrival"
  }
  dict set measured reference $corner $reference
  foreach entry $entries {
    set name [dict get $entry name]
    if {![regexp -line "^CHECK offset_${name}_$corner (\[-0-9.\]+)ps \\S+ (PASS|FAIL)" $text -> value verdict]} {
      error "$path has no measured offset of $name"
    }
    dict set measured $name $corner [list $value [expr {$verdict eq "PASS" ? "met" : "missed"}]]
  }
  foreach {line name pin value} [regexp -all -inline -line {^sink (\S+) (\S+) ([-0-9.]+) ps$} $text] {
    dict set sinks $name $pin $corner $value
  }
}

set file [open $offsets_csv w]
puts $file [csv {name planned_slow_ps planned_fast_ps sinks pins slow_ps slow fast_ps fast reference_slow_ps reference_fast_ps reason pays}]
foreach entry $entries {
  set name [dict get $entry name]
  if {![dict exists $sinks $name]} { error "no sink of $name in the logs" }
  lassign [dict get $measured $name slow] slow slow_verdict
  lassign [dict get $measured $name fast] fast fast_verdict
  puts $file [csv [list $name [dict get $entry offset] [dict get $entry fast_offset] [join [dict get $entry sinks]] [dict size [dict get $sinks $name]] \
    $slow $slow_verdict $fast $fast_verdict [dict get $measured reference slow] [dict get $measured reference fast] \
    [dict get $entry reason] [dict get $entry pays]]]
}
close $file

# each moved clock pin with its arrival against the reference at each corner
set file [open $pins_csv w]
puts $file [csv {name pin slow_ps fast_ps}]
dict for {name pins} $sinks {
  dict for {pin corners} $pins {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} { error "$pin of $name is measured at one corner only" }
    puts $file [csv [list $name $pin [dict get $corners slow] [dict get $corners fast]]]
  }
}
close $file
