set_routing_layers -signal M2-M7 -clock M4-M7

# M2 and M3 keep room for pin access. M6 and M7 carry the long east-west
# nets over the ports, where there are no pins, so they keep little back.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M7 0.05

# The router sees no M7 capacity where its wires would cross the ports' M6
# straps, so a net on M6 over a port cannot climb back to the pins on the
# port's north edge. M6 over the ports is kept to the strip above the first
# strap row, and the band carries the rest. The router takes the M6
# obstructions of the port's abstract as blocking M7 too. With its pins on
# M6 (PORT_TOP_PINS=m6) the abstract has none, and M6 over the ports stays
# open between their straps.
if {!([info exists ::env(PORT_TOP_PINS)] && $::env(PORT_TOP_PINS) eq "m6")} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "d2d_port"} continue
    set box [$inst getBBox]
    set_global_routing_region_adjustment [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [expr {[um [$box yMax]] - 6.0}]] \
      -layer M6 -adjustment 1.0
  }
}
