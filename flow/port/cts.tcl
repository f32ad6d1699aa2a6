source flow/port/stage.tcl
source flow/port/corners.tcl
source scripts/scan_stitch.tcl

read_corners
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set reports $::env(PORT_REPORTS)

# The platform estimates clock wires at 51 ohm/um, where M5, which carries the
# trunks, has 19. The tree is built without non-default rules because timing
# repair after the tree stops on them (ODB-0445).
set_wire_rc -clock -layer M5
repair_clock_inverters

clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none \
  -buf_list {BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# The tree builder puts each root buffer at the centre of its sinks, 72 um
# from the fclk pin, and the driver outside the port then drives that wire
# through the pin: 30.9 fF at the pin in the port's view, and the top's
# buffer 8 ps slower there than flat (run views-clean6). A buffer at each
# clock pin drives it from inside; moving the root itself unbalanced the
# tree (clean-7: 70 port registers over 50 ps after the mean). It goes in
# after the tree, which the builder skips on a net that has a buffer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach clock {fclk pclk} {
  set net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -net $clock -load_pins $loads \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
  set box [lindex [[lindex [[$block findBTerm $clock] getBPins] 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inward [expr {$y > [[$block getDieArea] dy] / 2 ? -4 * $dbu : 4 * $dbu}]
  set inputs [[[$block findBTerm $clock] getNet] getITerms]
  if {[llength $inputs] != 1} {
    error "$clock: [llength $inputs] loads on the pin's net after the pin buffer"
  }
  set buffer [[lindex $inputs 0] getInst]
  $buffer setLocation [expr {$x - [[$buffer getMaster] getWidth] / 2}] [expr {$y + $inward}]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
detailed_placement

report_to_file $reports/cts_tree_built.txt {
  report_insertion
}

# chains follow the tree's leaves
source flow/port/chains.tcl
set reorder [scan_reorder $scan_chains $scan_first_stages]
write_scan_chains $reorder $::env(PORT_SCAN_CHAINS)

# port budgets follow the tree; the fdi data inputs count from the pclk pin
# for this stage's repairs, as the top counts them (see the constraints)
set ::clock_tree_built 1
set ::fdi_at_pin 1
read_constraints constraints/d2d_port_func.sdc
estimate_parasitics -placement
report_corners $reports/cts_pre_repair.txt

# Port inputs count from the mean arrival with a -min of 0, and the
# registers behind them sit late in the tree, so each needs about 60 ps of
# data delay at the fast corner. An input buffer whose loads stand within
# 10 um becomes the kit's slowest hold buffer, to save a cell where the pins
# crowd. On longer nets HB4xp67 missed the slew limit (run port-route-3).
set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
set swapped 0
set kept 0
foreach port [get_ports -filter "direction == input" {tx_* ctl_* fdi_pl_* scan_in*}] {
  set net [[$block findBTerm [get_full_name $port]] getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} continue
  set inst [[lindex $loads 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  set reach 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  if {$reach > 10 * $dbu} {
    incr kept
    continue
  }
  $inst swapMaster $delay_master
  incr swapped
}
puts "input buffers made hold buffers: $swapped, kept for reach: $kept"
estimate_parasitics -placement

# setup, then hold at the fast corner with margin for the top's flat timing
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
# The kit's hold buffers (HB*xp67) are freed for this, since the platform's
# *xp* pattern bars them: BUFx2 alone took over 9,000 cells.
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 30 -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_corners $reports/cts_timing.txt
report_to_file $reports/cts_tree.txt {
  report_insertion
}
report_to_file $reports/cts_electrical.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

# size
set cell_area 0.0
set hold_area 0.0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
  if {[$master getType] ne "CORE_WELLTAP"} { incr cells }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
report_to_file $reports/cts_size.txt {
  puts "cells $cells"
  puts [format "cell_area_um2 %.1f" $cell_area]
  puts [format "hold_buffer_area_um2 %.1f" $hold_area]
  puts [format "hold_buffer_pct %.2f" [expr {100.0 * $hold_area / $cell_area}]]
  puts [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
}

check_constraints
check_supplies
check_macros

write_db $::env(PORT_OUTPUT)
