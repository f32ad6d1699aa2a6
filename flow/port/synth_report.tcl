source flow/port/stage.tcl

read_stage_input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set registers [get_cells -quiet [all_registers -cells]]
set flops [llength $registers]
set flop_area 0.0
foreach register $registers {
  set flop_area [expr {$flop_area + [get_property [get_property $register liberty_cell] area]}]
}

set cells 0
set buffers 0
set area 0.0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  incr cells
  if {[regexp {^BUFx} [$master getName]]} { incr buffers }
  if {[regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour]} {
    dict incr flavours $flavour
  }
}

# a scan flop is 0.0729 um2 larger than its plain twin
set scan_area [expr {$area / $dbu ** 2 + 0.0729 * $flops}]

report_to_file $::env(PORT_REPORT) {
  puts "fifo_depth $::env(PORT_FIFO_DEPTH)"
  puts "cells $cells"
  puts "buffers $buffers"
  puts "flops $flops"
  puts [format "area_um2 %.1f" [expr {$area / $dbu ** 2}]]
  puts [format "flop_area_um2 %.1f" $flop_area]
  puts [format "area_with_scan_um2 %.1f" $scan_area]
  dict for {flavour count} $flavours {
    puts [format "vt_%s_pct %.1f" $flavour [expr {100.0 * $count / $cells}]]
  }
}
