set check_count 0
set check_failures 0

proc check {name figure limit pass} {
  incr ::check_count
  if {$pass} {
    set verdict PASS
  } else {
    set verdict FAIL
    incr ::check_failures
  }
  puts "CHECK $name $figure $limit $verdict"
}

# an error anywhere in the body is a failed check, never a silent pass
proc run_check {name body} {
  if {[catch {uplevel #0 $body} message]} {
    puts "CHECK $name - - FAIL cannot run: [lindex [split $message \n] 0]"
    exit 1
  }
  if {!$::check_count} {
    puts "CHECK $name - - FAIL cannot run: no figure was measured"
    exit 1
  }
  exit [expr {$::check_failures ? 1 : 0}]
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    error "$name is not set"
  }
  return $default
}

proc need_file {path} {
  if {![file isfile $path] || ![file size $path]} {
    error "missing or empty file $path"
  }
  return $path
}

proc ps {value} {
  format %.1fps $value
}

proc pct {value} {
  format %.1f%% $value
}

# an input pin of a cell whose every output is a constant
proc dead_input {pin} {
  if {[get_property $pin direction] ne "input"} { return 0 }
  set outputs [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
  if {![llength $outputs]} { return 0 }
  foreach output $outputs {
    if {[sta::pin_sim_logic_value $output] ni {0 1}} { return 0 }
  }
  return 1
}

# kit liberty of one corner, the files that the flow's CORNERS lists name
proc kit_liberty {corner} {
  set code [dict get {slow SS fast FF typical TT} $corner]
  set folder $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend files [need_file $folder/asap7sc7p5t_[format $group $vt $code]]
    }
  }
  lappend files [need_file $folder/fakeregfile_128x64.lib]
  return $files
}

# standard cells by role: fill and decap are left out of every count, taps
# only out of the shares of logic
proc cell_role {master} {
  if {[$master isBlock]} { return macro }
  set type [$master getType]
  set name [$master getName]
  if {$type eq "CORE_SPACER" || [string match FILLER* $name] || [string match DECAP* $name]} { return fill }
  if {$type in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* $name]} { return tap }
  return logic
}

proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc um {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc box_area {box} {
  expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}
}

proc read_database {path} {
  read_db [need_file $path]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no block"
  }
  return $block
}

# a small reader for [[timing.clock]] entries of a limits file; any line in
# such an entry that it does not know fails the check
proc clock_limits {path} {
  set entries {}
  set entry {}
  set inside 0
  set file [open [need_file $path]]
  foreach line [split [read $file] \n] {
    set line [string trim [regsub {#.*$} $line {}]]
    if {$line eq ""} continue
    if {[string match {\[*} $line]} {
      if {$inside} { lappend entries $entry }
      set inside [expr {$line eq {[[timing.clock]]}}]
      set entry {modes {}}
      continue
    }
    if {!$inside} continue
    if {[regexp {^name\s*=\s*"([^"]*)"$} $line -> value]} {
      dict set entry name [list $value]
    } elseif {[regexp {^name\s*=\s*\[(.*)\]$} $line -> value]} {
      dict set entry name [regsub -all {[",]} $value { }]
    } elseif {[regexp {^modes\s*=\s*\[(.*)\]$} $line -> value]} {
      dict set entry modes [regsub -all {[",]} $value { }]
    } elseif {[regexp {^period_ns\s*=\s*([0-9.]+)$} $line -> value]} {
      dict set entry period [expr {1000.0 * $value}]
    } elseif {[regexp {^uncertainty_ns\s*=\s*\[\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]$} $line -> hold setup]} {
      dict set entry hold [expr {1000.0 * $hold}]
      dict set entry setup [expr {1000.0 * $setup}]
    } elseif {![regexp {^optional\s*=} $line]} {
      close $file
      error "$path: unknown line in a timing.clock entry: $line"
    }
  }
  close $file
  if {$inside} { lappend entries $entry }
  if {![llength $entries]} {
    error "$path has no timing.clock entry"
  }
  return $entries
}

# the first entry whose name and mode match binds, as in the limits files
proc clock_limit {entries clock mode} {
  foreach entry $entries {
    if {[llength [dict get $entry modes]] && $mode ni [dict get $entry modes]} continue
    foreach pattern [dict get $entry name] {
      if {[string match $pattern $clock]} { return $entry }
    }
  }
  error "no limit names clock $clock in mode $mode"
}
