source scripts/checks/common.tcl

run_check channels {
  set channel_limit [setting CHECK_CHANNEL_UM]
  set block [read_database [setting CHECK_ODB]]

  set ports {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "d2d_port"} continue
    set box [$inst getBBox]
    lappend ports [list [$inst getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  }
  if {[llength $ports] != 4} {
    error "[llength $ports] instances of d2d_port, 4 expected"
  }
  set ports [lsort -real -index 1 $ports]

  # neighbours must stand side by side, so their rows overlap
  set port_top 0.0
  set previous {}
  foreach port $ports {
    lassign $port name x0 y0 x1 y1
    set port_top [expr {max($port_top, $y1)}]
    if {[llength $previous]} {
      lassign $previous previous_name a0 b0 a1 b1
      if {$y0 >= $b1 || $b0 >= $y1} {
        error "$previous_name and $name do not stand side by side"
      }
      set channel [expr {$x0 - $a1}]
      check channel_${previous_name}_$name [format %.3fum $channel] <=${channel_limit}um \
        [expr {$channel > 0 && $channel <= $channel_limit}]
    }
    set previous $port
  }

  # the band runs from the ports' north edges to the notch; its height is
  # set from the top's congestion and bound only to keep the ports clear of
  # the notch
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
  set band [expr {[um [$notch yMin]] - $port_top}]
  check band [format %.3fum $band] >0um [expr {$band > 0}]
}
