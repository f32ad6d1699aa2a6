source flow/port/stage.tcl
source scripts/scan_swap.tcl

read_stage_input
read_constraints constraints/d2d_port_func.sdc
set block [ord::get_db_block]
set platform $::env(FLOW_HOME)/platforms/asap7
set lvt_suffix _ASAP7_75t_L

# netlist clean-up
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
remove_buffers
buffer_ports

# scan flops
set swap [scan_swap {*u_divider_reg} TIELOx1$lvt_suffix L]
report_to_file $::env(PORT_REPORTS)/scan_swap.txt {
  puts "swapped [dict get $swap swapped]"
  puts "kept [dict get $swap kept]"
  dict for {master count} [dict get $swap skipped] {
    puts "skipped $master $count"
  }
}
puts "scan swap: [dict get $swap swapped] swapped, [dict get $swap kept] kept,\
  [tcl::mathop::+ 0 {*}[dict values [dict get $swap skipped]]] skipped"

# Die height from the cell area after the swap, grown to the routed size, so
# that the routed port comes to 58%. Taps, scan enable buffers, the tree and
# hold buffers took the cell area from 5,556.6 um2 here to 6,693 um2 routed
# in run port-route-3.
set width 90.0
set margin 1.08
set row_height 0.27
set utilization 0.58
set placement_growth 1.205
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set cell_area [expr {$cell_area / [$block getDbUnitsPerMicron] ** 2}]
set core_width [expr {$width - 2 * $margin}]
set rows [expr {int(ceil($cell_area * $placement_growth / $utilization / $core_width / $row_height))}]
set height [expr {$rows * $row_height + 2 * $margin}]
puts [format "cell area %.1f um2, %d rows, die %.2f x %.2f um" $cell_area $rows $width $height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M6 -clock M4-M6

# taps
tapcell -distance 25 -tapcell_master TAPCELL$lvt_suffix -endcap_master TAPCELL$lvt_suffix

# power grid, with the supply pins on M6
source $platform/openRoad/pdn/grid_strategy-M1-M2-M5-M6.tcl
pdngen

# FDI on the south edge in bump order, west to east
proc bus_bits {name} {
  set block [ord::get_db_block]
  if {[$block findBTerm $name] ne "NULL"} {
    return [list $name]
  }
  set bits {}
  for {set index 0} {[$block findBTerm "$name\[$index\]"] ne "NULL"} {incr index} {
    lappend bits "$name\[$index\]"
  }
  if {![llength $bits]} {
    error "no port $name"
  }
  return $bits
}

proc lane_bits {name lane} {
  set bits {}
  foreach byte [list $lane [expr {$lane + 16}]] {
    for {set bit 0} {$bit < 8} {incr bit} {
      lappend bits "$name\[[expr {8 * $byte + $bit}]\]"
    }
  }
  return $bits
}

set south {}
for {set lane 0} {$lane < 16} {incr lane} {
  lappend south {*}[lane_bits fdi_lp_data $lane]
}
lappend south pclk fdi_lp_valid fdi_pl_valid fdi_pl_link_up fdi_lp_linkerror
for {set lane 15} {$lane >= 0} {incr lane -1} {
  lappend south {*}[lane_bits fdi_pl_data $lane]
}

# Top-facing ports on the north edge, transmit and receive bits alternating
# with the clock, resets and test ports in the middle. With transmit in the
# west half and receive in the east, the west half held every input, its
# input and hold buffers, and the global route overflowed there.
proc group_bits {names} {
  set bits {}
  foreach name $names { lappend bits {*}[bus_bits $name] }
  return $bits
}
set transmit [group_bits {
  tx_req_valid tx_req_data tx_rsp_valid tx_rsp_data tx_dat_valid tx_dat_data
  tx_close tx_init tx_seq tx_mask tx_credit_req tx_credit_rsp tx_credit_dat
  ctl_flush ctl_linkerror ctl_mask ctl_rank ctl_size ctl_push
}]
set middle [group_bits {scan_en scan_in test_mode fclk_rst_n fclk pclk_rst_n scan_out}]
set receive [group_bits {
  ctl_tx_done ctl_tx_done_credit ctl_tx_idle ctl_rx_flit ctl_rx_init ctl_rx_init_mask
  ctl_credit_valid ctl_credit_req ctl_credit_rsp ctl_credit_dat ctl_link_up
  ctl_err_seq ctl_err_mask ctl_err_format ctl_err_parity ctl_err_lap ctl_err_overflow
  rx_req_valid rx_req_data rx_rsp_valid rx_rsp_data rx_dat_valid rx_dat_data
}]
set mixed {}
set count [expr {max([llength $transmit], [llength $receive])}]
for {set index 0} {$index < $count} {incr index} {
  foreach group [list $transmit $receive] {
    set position [expr {$index * [llength $group] / $count}]
    if {$index * [llength $group] % $count < [llength $group] && $position < [llength $group]} {
      lappend mixed [lindex $group $position]
    }
  }
}
set half [expr {[llength $mixed] / 2}]
set north [concat [lrange $mixed 0 [expr {$half - 1}]] $middle [lrange $mixed $half end]]

set listed [concat $south $north]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $listed} {
    error "port [$bterm getName] has no edge"
  }
}
if {[llength [lsort -unique $listed]] != [llength $listed]} {
  error "a port is listed twice"
}

# pins alternate between M3 and M5 and spread evenly over the core's width,
# so that pins on one layer stand two pitches apart
proc place_edge {names y} {
  set left 1.08
  set right [expr {90.0 - 1.08}]
  set pitch [expr {($right - $left) / [llength $names]}]
  set index 0
  foreach name $names {
    set layer [expr {$index % 2 ? "M5" : "M3"}]
    set size [expr {$index % 2 ? {0.024 0.2} : {0.018 0.2}}]
    set x [expr {$left + ($index + 0.5) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size \
      -force_to_die_boundary
    incr index
  }
}

# Top-facing pins inside the outline on M6 (PORT_TOP_PINS=m6): the top's
# nets that cross the ports on M6 between the straps then end on their pins
# without a climb on M7 to the north edge. Each pin keeps its x from the edge
# order and takes the next of the pin tracks, every second M6 track between
# the straps from the north edge down, so that same-track pins stand far
# apart and a free track runs beside each. A pin over an M5 strap moves clear
# of it, so that the port reaches it on M5.
proc place_inside {names height} {
  set block [ord::get_db_block]
  set left 1.08
  set right [expr {90.0 - 1.08}]
  set pitch [expr {($right - $left) / [llength $names]}]
  set per_track 8
  set length 0.2
  set clearance 0.064
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set straps(M5) {}
  set straps(M6) {}
  foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} continue
        set layer [[$wire getTechLayer] getName]
        if {$layer eq "M5"} { lappend straps(M5) [list [expr {[$wire xMin] / $dbu}] [expr {[$wire xMax] / $dbu}]] }
        if {$layer eq "M6"} { lappend straps(M6) [list [expr {[$wire yMin] / $dbu}] [expr {[$wire yMax] / $dbu}]] }
      }
    }
  }
  if {![llength $straps(M5)] || ![llength $straps(M6)]} { error "pins: no M5 or M6 straps" }
  # pairs of M5 straps as one
  set merged {}
  foreach strap [lsort -real -index 0 $straps(M5)] {
    if {[llength $merged] && [lindex $strap 0] < [lindex $merged end 1] + $length + 0.048} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $strap 1])}]
    } else {
      lappend merged $strap
    }
  }
  set straps(M5) $merged
  set rows [expr {int(ceil([llength $names] / double($per_track)))}]
  set tracks {}
  set free 1
  for {set n [expr {int(floor(($height - 0.048) / 0.064))}]} {[llength $tracks] < $rows} {incr n -1} {
    if {$n < 0} { error "pins: fewer than $rows pin tracks between the M6 straps" }
    set y [expr {0.016 + 0.064 * $n}]
    set clear 1
    foreach strap $straps(M6) {
      if {$y + 0.016 + $clearance > [lindex $strap 0] && $y - 0.016 - $clearance < [lindex $strap 1]} {
        set clear 0
        break
      }
    }
    if {!$clear} {
      set free 1
      continue
    }
    if {$free} { lappend tracks $y }
    set free [expr {!$free}]
  }
  set index 0
  foreach name $names {
    set x [expr {round(($left + ($index + 0.5) * $pitch) / 0.004) * 0.004}]
    foreach strap $straps(M5) {
      lassign $strap x0 x1
      if {$x + $length / 2 + 0.024 > $x0 && $x - $length / 2 - 0.024 < $x1} {
        set x [expr {$x < ($x0 + $x1) / 2 ? $x0 - $length / 2 - 0.024 : $x1 + $length / 2 + 0.024}]
        set x [expr {round($x / 0.004) * 0.004}]
      }
    }
    set y [lindex $tracks [expr {$index % $rows}]]
    place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size [list $length 0.032]
    incr index
  }
  puts [format "pins: %d on M6 in %d tracks from %.3f to %.3f um" [llength $names] $rows \
    [lindex $tracks end] [lindex $tracks 0]]
}

place_edge $south 0
set top_pins [expr {[info exists ::env(PORT_TOP_PINS)] ? $::env(PORT_TOP_PINS) : "edge"}]
if {$top_pins eq "m6"} {
  place_inside $north $height
} elseif {$top_pins eq "edge"} {
  place_edge $north $height
} else {
  error "PORT_TOP_PINS is $top_pins, not edge or m6"
}

# checks
check_constraints
check_supplies -floorplanning
check_macros

write_db $::env(PORT_OUTPUT)
