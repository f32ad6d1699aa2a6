source flow/port/stage.tcl

read_stage_input
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set reports $::env(PORT_REPORTS)

# Port buffers start at their pins and are fixed through global placement,
# so that the port's logic is drawn toward its pins. In run port-route-3 the
# placer took the input buffers to their loads, and 16 of them, made hold
# buffers, missed the slew limit on nets up to 71 um long. Held at their
# pins to the end, with their hold buffers beside them, the north-west
# corner overflowed by 4,086 and 8,772 at global route, so they are
# legalized and move freely after global placement.
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set port_buffers [port_buffers]
foreach inst $port_buffers {
  set bterms [concat [[[$inst findITerm A] getNet] getBTerms] [[[$inst findITerm Y] getNet] getBTerms]]
  set pin [[lindex $bterms 0] getBBox]
  set width [[$inst getMaster] getWidth]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2 - $width / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - $width))}]
  set y [expr {max([$core yMin], min(([$pin yMin] + [$pin yMax]) / 2, [$core yMax] - $row_height))}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / $row_height * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
puts "port buffers at their pins: [llength $port_buffers]"

# One tie cell a load. Synthesis gave the fclk and pclk reset synchronizers
# a single TIEHI, whose net ran 95 um between them, and repair_design passes
# over constant nets: after the global route of run clean-5 three of its
# pins stood at 395 ps against the 320 ps slew limit.
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 $tie
}

# At a density of 0.64 the route after the global route stage's repairs
# ended congested at this outline (run port-resize); at 0.58 the first route
# converged in 14 extra iterations instead of 31.
global_placement -timing_driven -density 0.58
foreach inst $port_buffers {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# continuous integration stops after global placement
if {$::env(PORT_PLACE_STEPS) eq "full"} {
  repair_design
  detailed_placement
  optimize_mirroring
  check_placement -verbose
  estimate_parasitics -placement
}

# timing at the slow corner, mode func
report_to_file $reports/place_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1

# the scan tie net is left unbuffered, so its slew is counted apart
report_to_file $reports/place_electrical.txt {
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
set tied 0
set others 0
set file [open $reports/place_electrical.txt]
foreach line [split [read $file] \n] {
  if {![regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
  if {$net ne "" && [get_full_name $net] eq "scan_tie_lo"} {
    incr tied
  } else {
    incr others
  }
}
close $file
puts "electrical violations: $others, and $tied on the scan tie net"

# size
set cells 0
set taps 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
  } else {
    incr cells
  }
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
report_to_file $reports/place_size.txt {
  puts "cells $cells"
  puts "taps $taps"
  puts [format "cell_area_um2 %.1f" [expr {$cell_area / $dbu ** 2}]]
  puts [format "core_area_um2 %.1f" [expr {$core_area / $dbu ** 2}]]
  puts [format "utilization_pct %.1f" [expr {100.0 * $cell_area / $core_area}]]
}

# checks, with the grid judged as at the floorplan while cells are not legalized
check_constraints
if {$::env(PORT_PLACE_STEPS) eq "full"} {
  check_supplies
} else {
  check_supplies -floorplanning
}
check_macros

write_db $::env(PORT_OUTPUT)
