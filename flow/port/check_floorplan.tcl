source flow/port/stage.tcl

read_stage_input
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses {}

proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

# Utilization as routed: the die is sized for the growth from the scan
# netlist to routing (1.205, run port-route-3), so the placed cells times
# that growth must land within 3 points of 58%. A row more or less moves the
# figure by 0.2 points.
set routed_growth 1.205
set cell_area 0.0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} { incr taps }
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]
set routed [expr {$utilization * $routed_growth}]
puts [format "utilization %.1f%% placed, %.1f%% expected routed" $utilization $routed]
if {abs($routed - 58.0) > 3.0} {
  miss [format "expected routed utilization %.1f%% is outside 55%% to 61%%" $routed]
}
if {[$die dx] != 90 * $dbu} {
  miss "die is [expr {[$die dx] / double($dbu)}] um wide, not 90"
}

# taps
set tap_rows [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    dict incr tap_rows [[$inst getBBox] yMin]
  }
}
set rows_without_tap 0
foreach row [$block getRows] {
  if {![dict exists $tap_rows [[$row getBBox] yMin]]} { incr rows_without_tap }
}
puts "taps $taps"
if {!$taps || $rows_without_tap} {
  miss "$taps taps, $rows_without_tap rows without one"
}

# routing layers
set min_layer [[$tech findLayer M2] getRoutingLevel]
set max_layer [[$tech findLayer M6] getRoutingLevel]
if {[$block getMinRoutingLayer] != $min_layer || [$block getMaxRoutingLayer] != $max_layer} {
  miss "routing layers are levels [$block getMinRoutingLayer] to [$block getMaxRoutingLayer], not M2 to M6"
}

# supply pins
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    miss "no supply pin $net"
    continue
  }
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend layers [[$box getTechLayer] getName] }
  }
  if {[lsort -unique $layers] ne "M6"} {
    miss "supply pin $net is on [lsort -unique $layers], not M6 alone"
  }
}

# scan flops
# flops with an asynchronous set or reset have no scan twin, and the divider's
# kit flop stays plain so that the divided clock runs in shift
set plain_allowed {DFFASRHQNx1_ASAP7_75t_*}
set kit_flops {*u_divider_reg}
set scan 0
set plain 0
foreach register [get_cells [all_registers -edge_triggered -cells]] {
  set name [get_full_name $register]
  set master [get_property $register ref_name]
  if {[string match SDF* $master]} {
    incr scan
    continue
  }
  set allowed 0
  foreach pattern $plain_allowed {
    if {[string match $pattern $master]} { set allowed 1 }
  }
  foreach pattern $kit_flops {
    if {[string match $pattern $name]} { set allowed 1 }
  }
  if {$allowed} {
    incr plain
  } else {
    miss "flop $name is a $master, not a scan flop"
  }
}
puts "scan flops $scan, plain flops allowed $plain"

# pin edges and layers
set edge_pins [dict create south {} north {}]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    miss "pin $name has [llength $bpins] shapes"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M3 M5}} {
    miss "pin $name is on $layer"
  }
  if {[$box xMin] < [$die xMin] || [$box xMax] > [$die xMax]
      || [$box yMin] < [$die yMin] || [$box yMax] > [$die yMax]} {
    miss "pin $name lies outside the die"
  } elseif {[$box yMin] == [$die yMin]} {
    dict lappend edge_pins south [list [expr {[$box xMin] + [$box xMax]}] $name]
  } elseif {[$box yMax] == [$die yMax]} {
    dict lappend edge_pins north [list [expr {[$box xMin] + [$box xMax]}] $name]
  } else {
    miss "pin $name is off the north and south edges"
  }
}

# FDI in bump order, west to east, lane L carrying bytes L and L+16
proc lane {bus number} {
  set bits {}
  foreach byte [list $number [expr {$number + 16}]] {
    for {set bit 0} {$bit < 8} {incr bit} { lappend bits "$bus\[[expr {8 * $byte + $bit}]\]" }
  }
  return $bits
}
set expected {}
for {set number 0} {$number < 16} {incr number} { lappend expected {*}[lane fdi_lp_data $number] }
lappend expected pclk fdi_lp_valid fdi_pl_valid fdi_pl_link_up fdi_lp_linkerror
for {set number 15} {$number >= 0} {incr number -1} { lappend expected {*}[lane fdi_pl_data $number] }

set south {}
foreach pin [lsort -integer -index 0 [dict get $edge_pins south]] { lappend south [lindex $pin 1] }
if {$south ne $expected} {
  set first [lsearch -exact [lmap a $south b $expected {expr {$a eq $b}}] 0]
  miss "south pins differ from the bump order from position $first:\
    [lindex $south $first] where [lindex $expected $first] belongs"
}

set north {}
foreach pin [dict get $edge_pins north] { lappend north [lindex $pin 1] }
foreach name $north {
  if {![regexp {^(tx_|rx_|ctl_|scan_|test_mode$|fclk$|fclk_rst_n$|pclk_rst_n$)} $name]} {
    miss "pin $name is on the north edge"
  }
}
puts "pins: [llength $south] south, [llength $north] north"

if {[llength $misses]} {
  error "floorplan check: [llength $misses] misses"
}
puts "floorplan check passed"
