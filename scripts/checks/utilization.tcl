source scripts/checks/common.tcl

run_check utilization {
  set level [setting CHECK_LEVEL]
  set target [setting CHECK_TARGET_PCT]
  set tolerance [setting CHECK_TOLERANCE_PCT]
  set block [read_database [setting CHECK_ODB]]

  # standard cells with taps and tie cells, without fill and decap
  set cell_area 0.0
  set sram_area 0.0
  set port_boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [cell_role $master] {
      logic - tap { set cell_area [expr {$cell_area + [master_area $master]}] }
      macro {
        if {[$master getName] eq "d2d_port"} {
          lappend port_boxes [$inst getBBox]
        } else {
          set sram_area [expr {$sram_area + [master_area $master]}]
        }
      }
    }
  }

  if {$level eq "port"} {
    if {[llength $port_boxes] || $sram_area > 0} {
      error "the port database holds macros"
    }
    set free [box_area [$block getCoreArea]]
    set used $cell_area
  } else {
    # the l is the die less the notch, which is the hard placement blockage
    # that reaches the north-east corner
    if {[llength $port_boxes] != 4} {
      error "[llength $port_boxes] instances of d2d_port, 4 expected"
    }
    set die [$block getDieArea]
    set notch ""
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$blockage isSoft] || [$box xMax] != [$die xMax] || [$box yMax] != [$die yMax]} continue
      set notch $box
    }
    if {$notch eq ""} {
      error "no hard placement blockage at the north-east corner of the die"
    }
    set free [expr {[box_area $die] - [box_area $notch]}]
    foreach box $port_boxes {
      set free [expr {$free - [box_area $box]}]
    }
    set used [expr {$cell_area + $sram_area}]
  }

  set utilization [expr {100.0 * $used / $free}]
  check ${level}_utilization [pct $utilization] ${target}±${tolerance}% \
    [expr {abs($utilization - $target) <= $tolerance}]
}
