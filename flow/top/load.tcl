set platform $::env(FLOW_HOME)/platforms/asap7
set build build/top
file mkdir $build/reports

# slow corner views; the fast corner alone where a stage repairs hold, and
# both where a stage only reports. The macro has a typical view only, which
# every corner reads. A divided clock takes the slow corner's latency up to
# its divider at the fast corner too when both are loaded, so repairs run
# with one corner loaded.
if {[info exists top_corners] && $top_corners eq {slow fast}} {
  define_corners slow fast
  set port_lib(slow) $::env(TOP_PORT_LIB)
  set port_lib(fast) [regsub {_slow\.lib$} $::env(TOP_PORT_LIB) _fast.lib]
  foreach corner {slow fast} kit {SS FF} {
    foreach vt {LVT RVT SLVT} {
      foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${kit}_nldm_2*]] {
        if {[string match *_250407.* $lib]} continue
        read_liberty -corner $corner $lib
      }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $port_lib($corner)
  }
} elseif {[info exists top_corners] && $top_corners eq {fast}} {
  # the kit's SIMPLE_RVT_FF comes in two releases, of which the platform
  # and the checks read the 211120 one
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*]] {
      if {[string match *_250407.* $lib]} continue
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty [regsub {_slow\.lib$} $::env(TOP_PORT_LIB) _fast.lib]
} else {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*]] {
      read_liberty $lib
    }
  }
  read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $::env(TOP_PORT_LIB)
}

read_db $input
source $platform/setRC.tcl

# the platform gives m8 and m9 no resistance, which stops drop analysis, so
# they get the extraction rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Wire estimates calibrated to the extraction of run top-route-3. There the
# signal wires of 20 um or more read 29 ohm/um and 0.204 fF/um on average
# (8,854 nets), against the kit's 32.3 ohm/um and 0.173 fF/um, and the
# two-pin nets of 50 um or more ran 1.30 times their pins' bounding box
# (4,467 nets), which the placement's Steiner estimate leaves out. The
# placement estimate takes both, 1.17 times the kit's resistance and 1.53
# times its capacitance; the global route's estimate, which has the routed
# length, takes 1.17 times each layer's capacitance. Without them the flow's
# extraction of that run read setup -178.3 ps where the placement estimate
# had read -8.7 ps.
set_wire_rc -signal -resistance 3.77e-02 -capacitance 2.65e-01
foreach {layer resistance capacitance} {
  M2 4.62311E-02 1.84542E-01 M3 3.63251E-02 1.53955E-01 M4 2.03083E-02 1.89434E-01
  M5 1.93005E-02 1.71593E-01 M6 1.18619E-02 1.76146E-01 M7 1.25311E-02 1.47030E-01
} {
  set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * 1.17}]
}

# Constraints, with any warning taken as a constraint that matched nothing.
# The port budgets count from the mean clock arrival at the time the SDC is
# read, so a stage with a built tree reads it after its own parasitics
# (defer_constraints), as sign-off does. Read before them, the reference
# register changed and fabric-input setup read about 45 ps optimistic
# against sign-off on run top-route-5.
proc read_top_constraints {} {
  set ::sdc_warnings {}
  rename ::sta::sta_warn ::sta::sta_warn_original
  proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "$id $message"
    ::sta::sta_warn_original $id $message
  }
  set mode [expr {[info exists ::env(TOP_MODE)] ? $::env(TOP_MODE) : "func"}]
  read_sdc constraints/d2d_bridge_$mode.sdc
  rename ::sta::sta_warn {}
  rename ::sta::sta_warn_original ::sta::sta_warn
  if {[llength $::sdc_warnings]} {
    error "constraints: [llength $::sdc_warnings] warnings while reading the sdc"
  }
}
if {!([info exists defer_constraints] && $defer_constraints)} {
  read_top_constraints
}

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# stage checks
proc check_constraints {} {
  set faults 0
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set message [lindex $error 0]
    set objects [lrange $error 1 end]
    # the port's view drives its scan outputs from a constant until its chains
    # are stitched, so the top's scan_out ports see no path yet
    if {[string match "*unconstrained endpoint*" $message]} {
      set unstitched [lsearch -all -inline $objects {scan_out*}]
      if {[llength $unstitched]} { puts "constraints: no path yet to [join $unstitched]" }
      set objects [lsearch -all -inline -not $objects {scan_out*}]
    }
    if {![llength $objects]} continue
    puts "$message"
    foreach object [lrange $objects 0 19] { puts "  $object" }
    incr faults [llength $objects]
  }
  if {$faults} { error "constraints: check_setup is not clean" }
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      if {$type eq "POWER" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VDD"} continue
      if {$type eq "GROUND" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getName] eq "VSS"} continue
      incr open
      if {$open <= 10} { puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]" }
    }
  }
  if {$open} { error "supplies: $open supply pins not on VDD or VSS" }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::build/reports/grid_$net.rpt
  }
}

proc check_macros {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  set faults 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      puts "macro $name is [$inst getPlacementStatus]"; incr faults
    }
    if {$x0 < [$die xMin] || $y0 < [$die yMin] || $x1 > [$die xMax] || $y1 > [$die yMax]} {
      puts "macro $name outside the die"; incr faults
    }
    lassign [$inst getOrigin] ox oy
    if {$ox % $grid || $oy % $grid} { puts "macro $name off the manufacturing grid"; incr faults }
    foreach other $boxes {
      lassign $other other_name a0 b0 a1 b1
      if {$x0 < $a1 && $a0 < $x1 && $y0 < $b1 && $b0 < $y1} {
        puts "macro $name overlaps $other_name"; incr faults
      }
    }
    foreach blockage [$block getBlockages] {
      set b [$blockage getBBox]
      if {[$blockage isSoft]} continue
      if {$x0 < [$b xMax] && [$b xMin] < $x1 && $y0 < [$b yMax] && [$b yMin] < $y1} {
        puts "macro $name lies in a placement blockage"; incr faults
      }
    }
    lappend boxes [list $name $x0 $y0 $x1 $y1]
  }
  if {$faults} { error "macros: $faults illegal placements" }
}

proc check_stage {} {
  check_constraints
  check_macros
  check_supplies
}
