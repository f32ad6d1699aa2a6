suppress_message STA 1212

proc read_stage_input {} {
  foreach liberty $::env(PORT_LIBERTY) {
    read_liberty $liberty
  }
  read_db $::env(PORT_INPUT)
}

# any warning while the SDC is read fails the stage, because OpenSTA only
# warns about a name that matches nothing and drops the constraint
proc read_constraints {sdc} {
  utl::teeStringBegin
  set code [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$code} {
    error "reading $sdc: $message"
  }
  set warnings [regexp -all -line {^\[WARNING STA-\d+\].*$} $log]
  if {$warnings} {
    error "reading $sdc gave $warnings warnings"
  }
}

# check_setup misses ports without a delay, so the constraints as held are
# written out and each port's delays are looked up there
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found unconstrained or unclocked objects"
  }

  set sdc [file tempfile sdc_path .sdc]
  close $sdc
  write_sdc $sdc_path
  set file [open $sdc_path]
  set delays [dict create]
  foreach line [split [read $file] \n] {
    if {[regexp {^set_(?:input|output)_delay .* -(min|max) .*\[get_ports \{(.+)\}\]$} $line -> side port]} {
      dict set delays $port $side 1
    }
  }
  close $file
  file delete $sdc_path

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
  }
  set missing {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $delays $name min] || ![dict exists $delays $name max]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "[llength $missing] ports without a min and max delay: [lrange $missing 0 9]"
  }
}

proc check_supplies {args} {
  global_connect
  set missing 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr missing
      }
    }
  }
  if {$missing} {
    error "$missing supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      error "check_power_grid failed on $net"
    }
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
  }
  set faults 0
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isPlaced]} {
      puts "macro $name is not placed"
      incr faults
      continue
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      puts "macro $name lies outside the core"
      incr faults
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      puts "macro $name is off the manufacturing grid"
      incr faults
    }
    foreach other $macros {
      if {[string compare [$other getName] $name] <= 0} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        puts "macros $name and [$other getName] overlap"
        incr faults
      }
    }
  }
  if {$faults} {
    error "$faults macro placement faults"
  }
  puts "macros checked: [llength $macros]"
}

proc report_to_file {file command} {
  file mkdir [file dirname $file]
  utl::redirectFileBegin $file
  uplevel 1 $command
  utl::redirectFileEnd
}

# buffers between a port and its one load or driver, which stand at the pin
proc port_buffers {} {
  set buffers {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set inst [[lindex $iterms 0] getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { lappend buffers $inst }
  }
  return $buffers
}
