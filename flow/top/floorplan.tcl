set input build/top/1_synth.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set port_master [$db findMaster d2d_port]
set sram_master [$db findMaster fakeregfile_128x64]

# grids: x on sites and m5 tracks, y on rows and m4 tracks
set x_step 0.432
set y_step 2.16
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_up {value step} { expr {ceil($value / $step - 1e-9) * $step} }

# strip: four ports side by side, the fdi buffers below them and the band above
set port_width [um [$port_master getWidth]]
set port_height [um [$port_master getHeight]]
set port_pitch [snap_up [expr {$port_width + 10.0}] $x_step]
set channel [expr {$port_pitch - $port_width}]
set strip_margin [snap 4.32 $x_step]
set fdi_gap [snap 4.32 $y_step]
# The band carries the east-west nets to the ports beyond the leg on M2, M4
# and M6. At 38.6 um the routed band kept 5,815 router violations after four
# passes and the global route overflowed along the ports' north edges next
# to the leg (run top-route-2), so it was 52 um through run top-route-5.
set band_height [expr {[info exists ::env(TOP_BAND_UM)] ? $::env(TOP_BAND_UM) : 52.0}]
set band_top [snap [expr {$fdi_gap + $port_height + $band_height}] $y_step]
set band [expr {$band_top - $fdi_gap - $port_height}]
set die_width [snap 400.0 $x_step]

# Leg: macro columns in facing pairs around logic columns. With three rows
# of eight it was 112 um wide, and its height counted across the whole strip
# in the outline's bounding box. Two rows of twelve reach east over u_port1,
# so that the nets of u_port0 and u_port1 drop from the leg and the band
# carries only those of u_port2 and u_port3.
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]
set sram_rows [expr {[info exists ::env(TOP_SRAM_ROWS)] ? $::env(TOP_SRAM_ROWS) : 2}]
set sram_columns [expr {$sram_rows == 3 ? 8 : 12}]
set leg_edge 2.7
if {$sram_rows == 3} {
  set logic_column 10.0
  set leg_width [snap_up [expr {$sram_columns * $sram_width + $sram_columns / 2 * $logic_column + 2 * $leg_edge}] $x_step]
} else {
  set leg_width [snap_up [expr {$strip_margin + 2 * $port_pitch - $channel / 2}] $x_step]
  set logic_column [expr {floor(($leg_width - 2 * $leg_edge - $sram_columns * $sram_width) / ($sram_columns / 2) / 0.054) * 0.054 - 0.054}]
}
set leg_south_zone [snap 4.32 $y_step]
set leg_north_zone [snap 15.12 $y_step]
set sram_row_pitch [snap_up $sram_height $y_step]
set die_height [expr {$band_top + $leg_south_zone + $sram_rows * $sram_row_pitch + $leg_north_zone}]
set leg_height [expr {$die_height - $band_top}]

puts [format "die %.3f x %.3f, strip %.3f high, band %.3f, channel %.3f, leg %.3f x %.3f" \
  $die_width $die_height $band_top $band $channel $leg_width $leg_height]

# outline and rows; the core stands a row inside the die at the south and
# north edges, so that the outer rails keep their vias
set site asap7sc7p5t
set row_height 0.27
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $row_height $die_width [expr {$die_height - $row_height}]] -site $site
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Rows above the strip are cut back to the leg, and so is the band's top
# row. The notch's obstructions end the M5 straps east of the leg at the
# band's second row, so the rail on the strip's top edge had no via there
# and was fed only from the leg, 290 um away: in run top-route-4 sign-off
# read 4.42% of drop on VDD along it. Without the row, the strip's top rail
# east of the leg is the second row's, which the straps reach.
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[um [lindex $origin 1]] < $band_top - $row_height - 1e-6} continue
  set name [$row getName]
  set site_object [$row getSite]
  set orient [$row getOrient]
  set sites [expr {round($leg_width / [um [$site_object getWidth]])}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object [lindex $origin 0] [lindex $origin 1] $orient HORIZONTAL \
    $sites [$site_object getWidth]
}

# notch of the neighboring slice: no cells, wires or straps on any layer. The
# obstructions stand a rail's width off the leg and the strip, so that the
# rails along the notch keep their vias.
set notch [list $leg_width $band_top $die_width $die_height]
create_blockage -region $notch
set rail_clearance 0.054
set obstruction [list [expr {$leg_width + $rail_clearance}] [expr {$band_top + $rail_clearance}] $die_width $die_height]
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer {*}[lmap value $obstruction {dbu $value}]
}

# ports
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$strip_margin + $port * $port_pitch}]
  place_macro -macro_name u_port$port -location [list $x $fdi_gap] -orientation R0 -exact
}

# The ports own M1 to M5, whatever their abstract leaves open, so the top
# keeps out of them up to the cuts below M6. The pin rows along both edges
# stay open for access.
set pin_row 0.5
set port_layers {}
foreach layer [[$db getTech] getLayers] {
  if {[$layer getName] eq "M6"} break
  if {[$layer getType] in {ROUTING CUT}} { lappend port_layers $layer }
}
for {set port 0} {$port < 4} {incr port} {
  set box [[$block findInst u_port$port] getBBox]
  foreach layer $port_layers {
    odb::dbObstruction_create $block $layer [$box xMin] [expr {[$box yMin] + [dbu $pin_row]}] \
      [$box xMax] [expr {[$box yMax] - [dbu $pin_row]}]
  }
}

# The channels between the ports and the strip's margins carry wires only.
# In run top-route-3 the placer put flops and buffers in the channel between
# u_port0 and u_port1, whose nets could leave it only across the ports on M6
# and M7: about 650 of the global route's 844 overflow lay there. The rows
# beside the ports go, so that cells stand only in the fdi rows, the band and
# the leg.
set port_top [um [[[$block findInst u_port0] getBBox] yMax]]
foreach row [$block getRows] {
  set y [um [lindex [$row getOrigin] 1]]
  if {$y >= $fdi_gap - 1e-6 && $y < $port_top - 1e-6} { odb::dbRow_destroy $row }
}

# srams
source flow/top/place_macros.tcl

# rows only where cells go, then taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x 0.54 -halo_width_y 0.54 -row_min_width 3.0

# fdi pins straight below each port's own, in the port's bump order
foreach port {0 1 2 3} {
  set inst [$block findInst u_port$port]
  set bottom [[$inst getBBox] yMin]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    set box [$iterm getBBox]
    if {[$box yMin] != $bottom} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} { error "pins: [$iterm getName] of u_port$port is not connected" }
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} { error "pins: net [$net getName] has [llength $bterms] top pins" }
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name [[lindex $bterms 0] getName] -layer [$layer getName] -location [list $x 0] \
      -pin_size [list [um [$layer getWidth]] 0.4] -force_to_die_boundary
  }
}

# fclk and its reset in the channel between u_port1 and u_port2
set channel_middle [expr {$strip_margin + 2 * $port_pitch - $channel / 2}]
place_pin -pin_name fclk -layer M5 -location [list [snap $channel_middle 0.048] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary
place_pin -pin_name fclk_rst_n -layer M5 -location [list [snap [expr {$channel_middle + 0.96}] 0.048] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

# remaining pins by edge
source flow/top/place_pins.tcl

# power grid
source flow/top/pdn.tcl

# The M5 straps over the fdi rows start 0.52 um above the south edge, and a
# pin straight below one is closer to its end than the layer's end-of-line
# spacing allows: in run top-route-4 that gave 114 of the router's 163
# violations, none of which its passes could mend. Moved sideways clear of
# the straps, some pins passed their neighbours and broke the bump order, so
# each south pin on M5 within 0.072 um of a strap goes to M3 in its place,
# where the top has no straps; the router then climbs to the port's pin.
set strap_clearance [dbu 0.072]
set straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5"} continue
      if {[$wire yMin] < [dbu 2.0]} { lappend straps [list [$wire xMin] [$wire xMax]] }
    }
  }
}
if {[llength $straps] == 0} { error "pins: no M5 straps found near the south edge" }
set south 0
set under {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] != 0 || [[$box getTechLayer] getName] ne "M5"} continue
      incr south
      foreach strap $straps {
        if {[$box xMax] + $strap_clearance > [lindex $strap 0] && [$box xMin] - $strap_clearance < [lindex $strap 1]} {
          lappend under [$bterm getName] [expr {([$box xMin] + [$box xMax]) / 2}]
          break
        }
      }
    }
  }
}
foreach {name x} $under {
  place_pin -pin_name $name -layer M3 -location [list [um $x] 0] -pin_size {0.018 0.4} -force_to_die_boundary
}
set moved [expr {[llength $under] / 2}]
puts "pins: $moved south pins under the M5 straps put on M3, of $south on M5"

check_stage
write_db build/top/2_floorplan.odb
