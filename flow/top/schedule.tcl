source constraints/d2d_bridge_schedule.tcl

# Late arrival of the rising edge at a clock pin at one corner (the only one
# in a session that loads one), in ps. Every sink measured here takes the
# rising edge, and the checks after routing read that edge alone.
proc pin_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> path_corner clock mark]} continue
    if {$path_corner ne $corner && $path_corner ne "default"} continue
    set clock_edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set time [expr {[$path arrival] - [[sta::find_clock $clock] time $clock_edge]}]
    if {$latest eq "" || $time > $latest} { set latest $time }
  }
  $paths finish
  return [expr {$latest eq "" ? "" : 1e12 * $latest}]
}

proc mean_arrival {pins corner} {
  sta::worst_slack_cmd max
  set sum 0.0
  set count 0
  foreach pin $pins {
    set time [pin_arrival $pin $corner]
    if {$time eq ""} continue
    set sum [expr {$sum + $time}]
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

# clock pins of the top's own fclk registers, the reference of every offset
proc fclk_register_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock [get_clocks fclk]] {
    set cell [[$pin instance] cell]
    if {[$cell name] in {d2d_port fakeregfile_128x64}} continue
    lappend pins $pin
  }
  return $pins
}

proc schedule_pins {pattern} {
  set pins {}
  foreach name $pattern {
    foreach pin [get_pins -quiet $name] { lappend pins $pin }
  }
  return $pins
}

# Each late offset is built as a buffer chain on the sinks' own leaf nets, a
# buffer at a time, until the sinks' mean arrival is nearest the offset.
proc apply_schedule {corner} {
  set reference [mean_arrival [fclk_register_pins] $corner]
  if {$reference eq ""} { error "schedule: no clock arrival at the top's registers" }
  set report {}
  foreach entry $::clock_schedule {
    set name [dict get $entry name]
    set offset [dict get $entry offset]
    set pins [schedule_pins [dict get $entry sinks]]
    if {![llength $pins]} { error "schedule: $name matches no clock pin" }
    # an early offset cannot be built by adding delay: the tree stage hangs
    # those sinks higher up the tree (flow/top/cts.tcl)
    if {$offset < 0} {
      set measured [expr {[mean_arrival $pins $corner] - $reference}]
      puts [format "schedule: %s %d ps planned, %.1f ps built by the tree stage" $name $offset $measured]
      lappend report [list $name $offset $measured]
      continue
    }
    set cell [dict get $entry cell]
    # the chain is built to the offset less the shift that routing gave it
    # after this stage's estimate
    set target $offset
    if {[dict exists $entry route_shift]} {
      set target [expr {$offset - [dict get $entry route_shift]}]
    }
    set stage 0
    set step 0.0
    set last {}
    while {1} {
      estimate_parasitics -placement
      set measured [expr {[mean_arrival $pins $corner] - $reference}]
      if {$last ne ""} { set step [expr {$measured - $last}] }
      set last $measured
      if {$measured + $step / 2 >= $target || $stage >= 12} break
      set nets {}
      foreach pin $pins {
        dict lappend nets [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
      }
      set index 0
      dict for {net loads} $nets {
        set buffer_name schedule_${name}_${stage}_$index
        incr index
        insert_buffer -buffer_cell $cell -net $net -load_pins $loads \
          -buffer_name $buffer_name -net_name ${buffer_name}_clock
      }
      incr stage
    }
    puts [format "schedule: %s %d ps planned, built to %.1f ps: %.1f ps in %d stages" $name $offset $target $measured $stage]
    lappend report [list $name $offset $measured]
  }
  return $report
}

# measured offsets against the plan, within the given tolerance
proc check_schedule {corner tolerance} {
  set reference [mean_arrival [fclk_register_pins] $corner]
  if {$reference eq ""} { error "schedule: no clock arrival at the top's registers" }
  set misses 0
  foreach entry $::clock_schedule {
    set name [dict get $entry name]
    set offset [dict get $entry offset]
    set measured [expr {[mean_arrival [schedule_pins [dict get $entry sinks]] $corner] - $reference}]
    set verdict [expr {abs($measured - $offset) <= $tolerance ? "met" : "MISS"}]
    if {$verdict ne "met"} { incr misses }
    puts [format "schedule %s planned %d ps measured %.1f ps %s" $name $offset $measured $verdict]
  }
  puts [format "schedule reference: mean fclk arrival at the top's registers %.1f ps" $reference]
  return $misses
}
