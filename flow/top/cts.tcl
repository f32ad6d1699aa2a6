set top_corners {slow fast}
set input build/top/3_place.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7

# The tree builder puts the macros on a tree of their own, clocked apart from
# the registers around them, so their clock pins are taken off the net here
# and hung on the register tree's leaves after it is built.
set sram_master [$db findMaster fakeregfile_128x64]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_pins] / 2}] macro clock pins held off the tree"

# The ports' fclk pins are left to the trunk below. On the tree builder's
# macro tree they put a chain of delay buffers at the root of the register
# tree, to match the ports' own trees, and took the top's registers to 700 ps.
foreach port {0 1 2 3} {
  [[$block findInst u_port$port] findITerm fclk] disconnect
}

# tree
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# macro clock pins onto the nearest fclk leaf of the register tree
proc leaf_nets {} {
  set aclk_registers {}
  foreach cell [all_registers -cells -clock [get_clocks aclk]] { dict set aclk_registers [string map {\\ {}} [get_full_name $cell]] 1 }
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![string match BUF* [$master getName]] || ![string match clkbuf* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} continue
    set flops 0
    set aclk 0
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match SDF* [[$sink getMaster] getName]]} continue
      incr flops
      if {[dict exists $aclk_registers [string map {\\ {}} [$sink getName]]]} { incr aclk }
    }
    if {$flops && !$aclk} { lappend leaves [list $inst $net] }
  }
  return $leaves
}
set leaves [leaf_nets]
foreach {iterm net} $sram_pins {
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer leaf_net
    lassign [$buffer getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf_net
      set best_distance $distance
    }
  }
  $iterm connect $best
}

# fclk trunk to the ports: a buffer at the north end of the channel that
# fclk enters by, and one above each port's fclk pin in the band, so that the
# ports' flops (pin and the port's own tree) meet the top's registers
set fclk_net [$block findNet fclk]
set buffer_master [$db findMaster BUFx12f_ASAP7_75t_L]
set fclk_pin [lindex [[lindex [$fclk_net getBTerms] 0] getBPins] 0]
set port_top [[[$block findInst u_port1] getBBox] yMax]
set trunk [odb::dbInst_create $block $buffer_master fclk_trunk]
set trunk_net [odb::dbNet_create $block fclk_trunk]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $fclk_net
[$trunk findITerm Y] connect $trunk_net
$trunk setLocation [[$fclk_pin getBBox] xMin] [expr {$port_top + [dbu 2.0]}]
$trunk setPlacementStatus PLACED
foreach port {0 1 2 3} {
  set pin [[$block findInst u_port$port] findITerm fclk]
  set tap [odb::dbInst_create $block $buffer_master fclk_port$port]
  set tap_net [odb::dbNet_create $block fclk_port$port]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $trunk_net
  [$tap findITerm Y] connect $tap_net
  $pin connect $tap_net
  $tap setLocation [[$pin getBBox] xMin] [expr {$port_top + [dbu 1.0]}]
  $tap setPlacementStatus PLACED
}
detailed_placement

# The port's view gives its flops 200 to 268 ps behind its fclk pin at the
# slow corner (its clock tree paths). Each port's tap gets delay buffers
# until the middle of that range meets the top's mean.
source flow/top/schedule.tcl
set_propagated_clock [all_clocks]
set port_tree 234.0
foreach port {0 1 2 3} {
  set stage 0
  while {1} {
    estimate_parasitics -placement
    set top_mean [mean_arrival [fclk_register_pins] slow]
    set pin_arrival [pin_arrival [get_pins u_port$port/fclk] slow]
    if {$pin_arrival + $port_tree >= $top_mean - 15 || $stage >= 12} break
    set net [get_full_name [get_nets -of_objects [get_pins u_port$port/fclk]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins [get_pins u_port$port/fclk] \
      -buffer_name fclk_port${port}_delay$stage -net_name fclk_port${port}_delay$stage
    incr stage
  }
  puts [format "cts: u_port%d fclk pin %.1f ps, flops about %.1f ps, top registers %.1f ps, %d delay buffers" \
    $port $pin_arrival [expr {$pin_arrival + $port_tree}] $top_mean $stage]
}
detailed_placement

# The divider register sits on an fclk leaf, so aclk and aclk_out reach
# their registers a divider and a tree later than fclk does, which is timed
# as hold and setup between the two clocks. The divider is moved up the fclk
# tree to the buffer whose output arrives that much earlier, at the slow
# corner.
source flow/top/schedule.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aclk_pins [all_registers -clock_pins -clock [get_clocks aclk]]
set fclk_mean [mean_arrival [fclk_register_pins] slow]
set aclk_mean [mean_arrival $aclk_pins slow]
set divider_arrival [pin_arrival [get_pins u_clock_div2.u_divider_reg/CLK] slow]
set target [expr {$divider_arrival - ($aclk_mean - $fclk_mean)}]
puts [format "cts: fclk mean %.1f ps, aclk mean %.1f ps, divider clock %.1f ps, target %.1f ps" \
  $fclk_mean $aclk_mean $divider_arrival $target]
set best ""
set earliest ""
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || ![string match *fclk* [$inst getName]]} continue
  set arrival [pin_arrival [get_pins [$inst getName]/Y] slow]
  if {$arrival eq ""} continue
  if {$earliest eq "" || $arrival < $earliest_arrival} {
    set earliest [[$inst findITerm Y] getNet]
    set earliest_arrival $arrival
  }
  if {$arrival > $target} continue
  if {$best eq "" || $arrival > $best_arrival} {
    set best [[$inst findITerm Y] getNet]
    set best_arrival $arrival
  }
}
# with no buffer that early, the earliest one serves
if {$best eq ""} {
  set best $earliest
  set best_arrival $earliest_arrival
}
set divider_iterm [[$block findInst u_clock_div2.u_divider_reg] findITerm CLK]
$divider_iterm disconnect
$divider_iterm connect $best
estimate_parasitics -placement
puts [format "cts: divider on %s at %.1f ps, aclk mean now %.1f ps" [$best getName] $best_arrival \
  [mean_arrival $aclk_pins slow]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_stage
write_db build/top/4_1_tree.odb
