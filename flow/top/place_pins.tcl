proc top_pins {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} { lappend names [$bterm getName] }
  }
  return $names
}

# outline from the database: the notch is the hard placement blockage
set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [um [$die xMax]]
set die_height [um [$die yMax]]
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} { set notch [$blockage getBBox] }
}
set leg_width [um [$notch xMin]]
set band_top [um [$notch yMin]]
set port_top [um [[[$block findInst u_port0] getBBox] yMax]]
set sram_bottom $die_height
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    set sram_bottom [expr {min($sram_bottom, [um [[$inst getBBox] yMin]])}]
  }
}

# fabric port on the leg's north edge, transmit west and receive east
set middle [expr {round($leg_width / 2 / 0.048) * 0.048}]
set_io_pin_constraint -pin_names [top_pins fab_tx_*] -region top:0.5-$middle
set_io_pin_constraint -pin_names [top_pins fab_rx_*] -region top:$middle-[expr {$leg_width - 0.5}]

# axi4-lite, scan and test on the west edge, beside the band and the leg's south end
set west_pins [concat [top_pins axi_*] aclk_out aclk_rst_n [top_pins scan_*] test_mode]
set_io_pin_constraint -pin_names $west_pins \
  -region left:$port_top-$sram_bottom

# each fdi clock's reset on the south edge under its port
foreach port {0 1 2 3} {
  set box [[$block findInst u_port$port] getBBox]
  set_io_pin_constraint -pin_names pclk${port}_rst_n -region bottom:[um [$box xMin]]-[um [$box xMax]]
}

# West pins on M4 only: on M6 they met the top's M6 straps that run to the
# west edge (8 spacings and 2 shorts in run top-route-4), and M4 has none.
place_pins -hor_layers {M4} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude top:$leg_width-$die_width -exclude right:0-$die_height
