# holds a placed top to the floorplan's targets; the database comes from
# TOP_CHECK_DB, build/top/3_place.odb by default
set input [expr {[info exists ::env(TOP_CHECK_DB)] ? $::env(TOP_CHECK_DB) : "build/top/3_place.odb"}]
source flow/top/load.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set misses 0
proc miss {text} {
  incr ::misses
  puts "MISS $text"
}
proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}
proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}
proc box_um {box} {
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# outline: an L with the notch at the north-east
set die [box_um [$block getDieArea]]
lassign $die die_x0 die_y0 die_width die_height
set notch {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} { set notch [box_um [$blockage getBBox]] }
}
if {$notch eq ""} {
  miss "outline: no hard placement blockage over the notch"
  set notch [list $die_width $die_height $die_width $die_height]
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set leg_width $notch_x0
set strip_height $notch_y0
set leg_height [expr {$die_height - $strip_height}]
if {$notch_x1 != $die_width || $notch_y1 != $die_height} { miss "outline: the notch does not reach the north-east corner" }
if {![near $die_width 400 10]} { miss "outline: strip is $die_width um wide, not about 400" }
# two macro rows of twelve places, reaching east to the channel beyond u_port1
if {![near $leg_width 200 6]} { miss "outline: leg is $leg_width um wide, not about 200" }
if {![near $leg_height 89 6]} { miss "outline: leg rises $leg_height um, not about 89" }

# notch blocked on every routing and cut layer, and free of rows, cells and straps
set inner [list [expr {$notch_x0 + 0.2}] [expr {$notch_y0 + 0.2}] $notch_x1 $notch_y1]
set blocked {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  lassign [box_um $box] x0 y0 x1 y1
  if {$x0 <= [lindex $inner 0] && $y0 <= [lindex $inner 1] && $x1 >= $notch_x1 && $y1 >= $notch_y1} {
    lappend blocked $layer
  }
}
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] ni $blocked} { miss "notch: layer [$layer getName] is not obstructed" }
}
foreach row [$block getRows] {
  if {[overlap [box_um [$row getBBox]] $inner]} { miss "notch: row [$row getName] enters it" }
}
foreach inst [$block getInsts] {
  if {[overlap [box_um [$inst getBBox]] $inner]} { miss "notch: instance [$inst getName] lies in it" }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} { miss "grid: no net $net_name"; continue }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[overlap [box_um $shape] $inner]} { miss "notch: $net_name strap on [[$shape getTechLayer] getName] enters it"; break }
    }
  }
}

# ports west to east along the south edge, channels at most 12 um, band above
set previous_east {}
set port_top 0
for {set port 0} {$port < 4} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} { miss "ports: no u_port$port"; continue }
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set port_top [expr {max($port_top, $y1)}]
  if {[$inst getOrient] ne "R0"} { miss "ports: u_port$port is [$inst getOrient]" }
  if {$y0 > 6.0} { miss "ports: u_port$port stands $y0 um off the south edge" }
  if {$y1 > $strip_height} { miss "ports: u_port$port reaches above the strip" }
  if {$previous_east ne ""} {
    set channel [expr {$x0 - $previous_east}]
    puts [format "channel %d-%d %.3f um" [expr {$port - 1}] $port $channel]
    if {$channel <= 0 || $channel > 12.0} { miss "ports: channel west of u_port$port is $channel um" }
  }
  set previous_east $x1
}
set band [expr {$strip_height - $port_top}]

# the ports' M1 to M5 blocked to the top, and no top straps on M5 or M6 over them
set port_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getName] eq "M6"} break
  if {[$layer getType] in {ROUTING CUT}} { lappend port_layers [$layer getName] }
}
for {set port 0} {$port < 4} {incr port} {
  set inst [$block findInst u_port$port]
  if {$inst eq "NULL"} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set inside [list [expr {$x0 + 1}] [expr {$y0 + 1}] [expr {$x1 - 1}] [expr {$y1 - 1}]]
  set covered {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    lassign [box_um $box] a0 b0 a1 b1
    if {$a0 <= $x0 && $b0 <= $y0 + 1 && $a1 >= $x1 && $b1 >= $y1 - 1} { lappend covered [[$box getTechLayer] getName] }
  }
  foreach layer $port_layers {
    if {$layer ni $covered} { miss "ports: $layer over u_port$port is open to the top" }
  }
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getName] ni {M5 M6}} continue
        if {[overlap [box_um $shape] $inside]} {
          miss "ports: top $net_name strap on [[$shape getTechLayer] getName] over u_port$port"
          break
        }
      }
    }
  }
}
# the band is sized from the global route, see the floorplan script
set band_target [expr {[info exists ::env(TOP_BAND_UM)] ? $::env(TOP_BAND_UM) : 52.0}]
if {![near $band $band_target 2]} { miss "outline: band is $band um, not about $band_target" }

# srams in the leg, R0 or MY, mirrored in pairs around a logic column
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  set name [$inst getName]
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set orient [$inst getOrient]
  if {$orient ni {R0 MY}} { miss "srams: $name is $orient" }
  if {$x1 > $leg_width || $y0 < $strip_height} { miss "srams: $name lies outside the leg" }
  lappend srams [list $name $orient $x0 $y0 $x1 $y1]
}
if {[llength $srams] != 22} { miss "srams: [llength $srams] found, 22 expected" }
set transmit_east 0
set receive_west $leg_width
foreach sram $srams {
  lassign $sram name orient x0 y0 x1 y1
  if {[string match *u_transmit_* $name]} {
    set transmit_east [expr {max($transmit_east, $x1)}]
  } else {
    set receive_west [expr {min($receive_west, $x0)}]
  }
}
if {$transmit_east > $receive_west} { miss "srams: transmit and receive buffers are not split west and east" }

# eleven macros a side leave one place, so at most one macro a side stands alone
set alone {transmit 0 receive 0}
foreach sram $srams {
  lassign $sram name orient x0 y0 x1 y1
  set partner ""
  foreach other $srams {
    lassign $other other_name other_orient a0 b0 a1 b1
    if {$b0 != $y0} continue
    if {$orient eq "MY" && $other_orient eq "R0" && [near [expr {$a0 - $x1}] 13 5]} { set partner $other_name }
    if {$orient eq "R0" && $other_orient eq "MY" && [near [expr {$x0 - $a1}] 13 5]} { set partner $other_name }
  }
  if {$partner eq ""} {
    set side [expr {[string match *u_transmit_* $name] ? "transmit" : "receive"}]
    dict incr alone $side
    puts "alone $name ($orient)"
    if {[dict get $alone $side] > 1} { miss "srams: $name ($orient) has no mirrored partner across a logic column" }
  }
}

# pins on their edges
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { return {} }
  set bpins [$bterm getBPins]
  if {![llength $bpins]} { return {} }
  return [box_um [[lindex $bpins 0] getBBox]]
}
proc pin_layer {name} {
  set bpin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  return [[[lindex [$bpin getBoxes] 0] getTechLayer] getName]
}
set port1_east [um [[[$block findInst u_port1] getBBox] xMax]]
set fdi_order {}
set port2_west [um [[[$block findInst u_port2] getBBox] xMin]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set box [pin_box $name]
  if {$box eq ""} { miss "pins: $name is not placed"; continue }
  lassign $box x0 y0 x1 y1
  set layer [pin_layer $name]
  if {[[$tech findLayer $layer] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
    miss "pins: $name is on $layer, above M7"
  }
  if {[string match fab_* $name]} {
    if {$y1 != $die_height || $x1 > $leg_width} { miss "pins: $name is not on the leg's north edge" }
  } elseif {[regexp {^(axi_|scan_|aclk_out|aclk_rst_n|test_mode)} $name]} {
    if {$x0 != $die_x0} { miss "pins: $name is not on the west edge" }
  } elseif {$name eq "fclk"} {
    if {$y0 != $die_y0 || $x0 < $port1_east || $x1 > $port2_west} { miss "pins: fclk is not on the south edge between u_port1 and u_port2" }
  } elseif {[regexp {^(?:fdi(\d)_(.*)|pclk(\d)(_rst_n)?)$} $name -> fdi_port fdi_pin clock_port clock_reset]} {
    if {$fdi_port ne ""} {
      set port $fdi_port
      set port_pin fdi_$fdi_pin
    } else {
      set port $clock_port
      set port_pin pclk$clock_reset
    }
    set iterm [[$block findInst u_port$port] findITerm $port_pin]
    if {$iterm eq "NULL"} { miss "pins: u_port$port has no pin $port_pin"; continue }
    lassign [box_um [$iterm getBBox]] p0 q0 p1 q1
    lassign [box_um [[$block findInst u_port$port] getBBox]] port_x0 port_y0 port_x1 port_y1
    if {$y0 != $die_y0} { miss "pins: $name is not on the south edge" }
    if {$q0 == $port_y0} {
      # pins under an M5 strap's end stand up to 0.24 um aside, in order
      if {abs(($x0 + $x1) / 2 - ($p0 + $p1) / 2) > 0.25} { miss "pins: $name is not below u_port$port/$port_pin" }
      lappend fdi_order [list [expr {($p0 + $p1) / 2}] [expr {($x0 + $x1) / 2}] $name]
    } elseif {$x0 < $port_x0 || $x1 > $port_x1} {
      miss "pins: $name is not below u_port$port"
    }
  }
}

# the top's fdi pins in the ports' bump order
set previous ""
foreach pin [lsort -real -index 0 $fdi_order] {
  if {$previous ne "" && [lindex $pin 1] <= [lindex $previous 1]} {
    miss "pins: [lindex $pin 2] stands west of [lindex $previous 2], out of the bump order"
  }
  set previous $pin
}

# routing layers: m7 at the top, m6 inside the ports
set top_level [[$tech findLayer M7] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  miss "routing: the block's top routing layer is level [$block getMaxRoutingLayer], not M7"
}
set port_master [[ord::get_db] findMaster d2d_port]
foreach mterm [$port_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level - 1} {
        miss "routing: port pin [$mterm getName] is on [[$shape getTechLayer] getName], above M6"
      }
    }
  }
}

# scan: every flop but the divider's kit flop and the reset synchronizers
set plain 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $master]} continue
  set name [$inst getName]
  if {[string match SDF* $master]} continue
  if {[string match *u_divider_reg $name] || [string match *_reset_sync.* $name]} continue
  incr plain
  if {$plain <= 10} { puts "plain flop $name ($master)" }
}
if {$plain} { miss "scan: $plain flops are not scan flops" }

# slvt share of the standard cells, at most 32%
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_* $name] || [string match TAPCELL* $name]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
}
set slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0}]
puts [format "slvt_pct %.1f of %d cells" $slvt_pct $cells]
if {$slvt_pct > 32.0} { miss "cells: [format %.1f $slvt_pct]% slvt, over 32%" }

# utilization over the l less the port outlines
set port_area 0
set macro_area 0
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "d2d_port"} {
    set port_area [expr {$port_area + $area}]
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set l_area [expr {$die_width * $strip_height + $leg_width * $leg_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ($l_area - $port_area)}]
puts [format "strip %.3f x %.3f um, band %.3f um, leg %.3f x %.3f um" $die_width $strip_height $band $leg_width $leg_height]
puts [format "cells %.1f um2, srams %.1f um2, l less ports %.1f um2" $cell_area $macro_area [expr {$l_area - $port_area}]]
puts [format "utilization_pct %.1f (target 52)" $utilization]

if {$misses} {
  puts "check_floorplan: $misses misses"
  exit 1
}
puts "check_floorplan: pass"
