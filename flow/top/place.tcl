set input build/top/2_1_scan.odb
source flow/top/load.tcl

set block [ord::get_db_block]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}
set_routing_layers -signal M2-M7 -clock M4-M7
set density 0.60

# Return bus: synthesis merges the four ports' outputs in one OR per bit at
# the push register, so every port's bus runs to the leg. Each such OR4 is
# rebuilt as a chain from u_port3 westward, which leaves one bus at each cut.
# Each OR drives about 100 um of wire to the next port's, so it is the
# strongest LVT OR2: with OR2x2 in RVT behind a BUFx2 each stage read
# 170 to 224 ps at the global route, and the chain from u_port3 missed by
# 329 ps there.
set or2 [[ord::get_db] findMaster OR2x6_ASAP7_75t_L]
set chained 0
foreach inst [$block getInsts] {
  if {![string match OR4x* [[$inst getMaster] getName]]} continue
  set sources {}
  foreach pin {A B C D} {
    set net [[$inst findITerm $pin] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^u_port(\d)$} [[$iterm getInst] getName] -> port]} {
        dict set sources $port $net
      }
    }
  }
  if {[lsort [dict keys $sources]] ne {0 1 2 3}} continue
  set output [[$inst findITerm Y] getNet]
  set name [$inst getName]
  odb::dbInst_destroy $inst
  set previous [dict get $sources 3]
  foreach port {2 1 0} {
    set gate [odb::dbInst_create $block $or2 ${name}_port$port]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect [dict get $sources $port]
    if {$port == 0} {
      set previous $output
    } else {
      set previous [odb::dbNet_create $block ${name}_port$port]
    }
    [$gate findITerm Y] connect $previous
  }
  incr chained
}
puts "return bus: $chained ors chained"

# tie cells apart, ports buffered
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 1.0 $tie
}
buffer_ports

# placement without the pins, the fabric and west pins then follow their cells
global_placement -skip_io -density $density
source flow/top/place_pins.tcl

# scan chains by location, one a domain; the divider register is off them
source scripts/scan_stitch.tcl
set chains {
  {name fclk clock fclk scan_in scan_in[0] scan_out scan_out[0]}
  {name aclk clock aclk scan_in scan_in[1] scan_out scan_out[1]}
}
set stitch [scan_stitch $chains scan_en scan_tie_lo BUFx4_ASAP7_75t_R {*sync*.meta*}]
write_scan_chains $stitch build/top/reports/scan_chains.txt
puts "scan: [dict get $stitch gates] clock gates on scan_en"
foreach chain {fclk aclk} {
  puts "scan: chain $chain [llength [dict get $stitch $chain order]] flops"
}

# The port buffer that held each scan output low now drives nothing, so it
# goes with its tie cell.
foreach chain {0 1} {
  set net [$block findNet "scan_out\[$chain\]_tie"]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    set input [[$buffer findITerm A] getNet]
    odb::dbInst_destroy $buffer
    if {$input ne "NULL" && [llength [$input getITerms]] == 1} {
      set tie [[lindex [$input getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      odb::dbNet_destroy $input
    }
  }
  odb::dbNet_destroy $net
}
# The fclk_rst_n synchronizers stand at the north end of the channel that
# takes fclk_rst_n up from its pin. The bound of a cycle from the pin counts
# from the mean fclk arrival (about 550 ps), and placed by the leg's west
# edge, 330 um away, they missed it by up to 125 ps at placement (run
# top-groute-7). They are fixed there for the global placement alone.
set reset_pin [[lindex [[$block findBTerm fclk_rst_n] getBPins] 0] getBBox]
set reset_x [$reset_pin xMin]
set reset_y [expr {[[[$block findInst u_port1] getBBox] yMax] + [dbu 1.08]}]
set reset_flops {}
foreach inst [$block getInsts] {
  if {![regexp {^u_(fclk_reset|divider)_sync\.} [$inst getName]]} continue
  if {![[$inst getMaster] isSequential]} continue
  $inst setLocation [expr {$reset_x - [dbu 2.0] * ([llength $reset_flops] % 2)}] \
    [expr {$reset_y + [dbu 0.27] * ([llength $reset_flops] / 2)}]
  $inst setPlacementStatus FIRM
  lappend reset_flops $inst
}
if {[llength $reset_flops] != 4} { error "place: expected 4 fclk_rst_n synchronizer flops, found [llength $reset_flops]" }
global_placement -timing_driven -density $density
foreach inst $reset_flops { $inst setPlacementStatus PLACED }

# The placer puts the return bus's ORs along the ports' north edges, where
# the ports' 1,514 pins each and the cells that serve them fill the lowest
# rows of the band. In run top-route-3 the router took each 100 um hop of
# the chain up through the band and back, at 2.1 times its length (215 um
# for 101 um), and the hops read 113 to 132 ps each on the extracted
# layout. Each OR now stands in the middle of the band, above where it was
# placed, so that its hop runs straight along the band's free upper half
# and only the short climb from the port's pin stays below.
set port_top [[[$block findInst u_port0] getBBox] yMax]
set band_middle [expr {$port_top + [dbu 24.0]}]
set lifted 0
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $or2} continue
  if {![regexp {_port[012]$} [$inst getName]]} continue
  set box [$inst getBBox]
  $inst setLocation [$box xMin] [expr {$band_middle + [dbu 0.27] * ($lifted % 16)}]
  incr lifted
}
puts "return bus: $lifted ors lifted to the middle of the band"
estimate_parasitics -placement

repair_design
set scan_en_net [[$block findBTerm scan_en] getNet]
puts "scan: scan_en drives [llength [$scan_en_net getITerms]] pins after repair"

# The ports' chains enter by scan_in pins on the west edge and run across
# the die to each port's scan_in pin, 352 um to u_port3. The placement's
# repair buffered that wire with a BUFx3, a BUFx4f and a BUFx3 at 42.5,
# 27.0 and 21.9 fF, whose stages read 68, 181 and 117 ps; with the input
# budget counted from the top's mean arrival, scan_in[8] missed setup into
# u_port3 by 24.1 ps at SS and broke the slew limit at 368 ps (run top-9).
# Each such wire now has a BUFx12f by its pin and one every 60 um along the
# band, first east and then down to the port's pin, in place of the
# repair's buffers.
proc repeat_scan_wire {bterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set net [$bterm getNet]
  set buffers {}
  set nets {}
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1} { error "place: [$net getName] on [$bterm getName]'s wire has [llength $loads] loads" }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} break
    lappend buffers $inst
    set net [[$inst findITerm Y] getNet]
    lappend nets $net
  }
  if {[[$inst getMaster] getName] ne "d2d_port"} { error "place: [$bterm getName] ends on [$inst getName], not a port" }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x0 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y0 [expr {([$box yMin] + [$box yMax]) / 2}]
  set box [$load getBBox]
  set x1 [expr {([$box xMin] + [$box xMax]) / 2}]
  set y1 [expr {([$box yMin] + [$box yMax]) / 2}]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$length <= [dbu 60.0]} { return 0 }
  # the wire from the last buffer keeps the port's pin; the rest go
  $load disconnect
  foreach inst $buffers { odb::dbInst_destroy $inst }
  foreach other $nets { odb::dbNet_destroy $other }
  set stages [expr {int(ceil($length / double([dbu 60.0])))}]
  set input [$bterm getNet]
  set name [string map {[ _ ] ""} [$bterm getName]]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {$stage ? $length * double($stage) / $stages : [dbu 3.0]}]
    if {$along <= abs($x1 - $x0)} {
      set x [expr {$x0 + ($x1 > $x0 ? $along : -$along)}]
      set y $y0
    } else {
      set x $x1
      set rest [expr {$along - abs($x1 - $x0)}]
      set y [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]
    }
    set inst [odb::dbInst_create $block $master ${name}_repeater$stage]
    set output [odb::dbNet_create $block ${name}_repeater$stage]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    set input $output
  }
  $load connect $input
  return [list [llength $buffers] $stages [um $length]]
}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain] || $chain < 2} continue
  set result [repeat_scan_wire $bterm]
  if {$result eq "0"} {
    puts "scan: [$bterm getName] wire under 60 um, left as placed"
  } else {
    puts [format "scan: %s wire %.1f um, %d buffers of the repair replaced by %d repeaters" \
      [$bterm getName] [lindex $result 2] [lindex $result 0] [lindex $result 1]]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# slow-corner func timing
report_worst_slack -max > build/top/reports/3_place_timing.rpt
report_wns >> build/top/reports/3_place_timing.rpt
report_tns >> build/top/reports/3_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -format full_clock_expanded >> build/top/reports/3_place_timing.rpt

# the paths the plan names
set watched {
  sram_read -from u_transmit_*.g_slice*.u_sram.u_macro/rclk
  port3_transmit -to u_port3/tx_*
  credit_pool -to u_credit_pool_*.pool*/D
  return_bus -from u_port*/rx_*
  scan_enable -to u_port*/scan_en
}
foreach {label option pattern} $watched {
  puts "== $label"
  report_checks -path_delay max $option [get_pins $pattern] -format end -group_path_count 3
  report_checks -path_delay max $option [get_pins $pattern] -fields {fanout cap slew} \
    >> build/top/reports/3_place_watched.rpt
}
report_design_area

global_connect
check_stage
write_db build/top/3_place.odb
