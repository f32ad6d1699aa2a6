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
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  foreach pin {rclk wclk} {
    set iterm [$inst findITerm $pin]
    lappend sram_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "cts: [expr {[llength $sram_clock_pins] / 2}] macro clock pins held off the tree"

# The ports' fclk pins are left to the trunk below. On the tree builder's
# macro tree they put a chain of delay buffers at the root of the register
# tree, to match the ports' own trees, and took the top's registers to 700 ps.
foreach port {0 1 2 3} {
  [[$block findInst u_port$port] findITerm fclk] disconnect
}

# The divider's output ran 72 um to its clock buffer by the west edge,
# through a buffer of the placement's repair (BUFx2, 159 ps of slew), and
# the clock buffer read 135 ps behind it (run top-route-3). The repair's
# buffers on the divided net go, and the clock buffer stands beside the
# divider, so that the tree below it starts there.
# Hung 160 ps down the fclk tree's trunk, the divider was clocked at 335 ps
# at SS once routed, and aclk reached its registers at 681.5 ps against
# 420 ps (run top-route-5). Beside the fclk pin, with aclk's root wire
# repeated up the channel and along the band, aclk read 651 ps at placement,
# so the divider stays by aclk's registers and takes its clock from the
# register tree's root net below (tried and left, see the run record).
set divider [$block findInst u_clock_div2.u_divider_reg]
set clock_buffer [$block findInst u_clock_div2.u_clock_buffer]
set divided [[$divider findITerm QN] getNet]
set repair_buffers {}
foreach iterm [$divided getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $divider || $inst eq $clock_buffer} continue
  if {[string match BUF* [[$inst getMaster] getName]]} { lappend repair_buffers [$inst getName] }
}
if {$repair_buffers ne {}} { remove_buffers [get_cells $repair_buffers] }
lassign [$divider getLocation] x y
$clock_buffer setLocation $x [expr {$y + [dbu 0.27]}]
$clock_buffer setPlacementStatus PLACED
detailed_placement
puts [format "cts: %d buffers off the divided net, clock buffer beside the divider at %.1f %.1f um" \
  [llength $repair_buffers] [um $x] [um $y]]

# aclk_out is held off aclk's root net and hung on its tree after it is
# built, so that the axi4-lite master sees the clock of aclk's registers.
# The output buffer that the placement put on the pin goes with its net:
# left in place, it stayed on aclk's tree as a sink driving an unloaded net
# named aclk_out, which the written netlist joined to the port as a second
# driver (run clean-4, sign-off's structure check).
set aclk_out [$block findBTerm aclk_out]
set aclk_out_net [$aclk_out getNet]
$aclk_out disconnect
foreach iterm [$aclk_out_net getITerms] {
  set inst [$iterm getInst]
  if {![$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
    error "cts: aclk_out's net has [$inst getName]/[[$iterm getMTerm] getName], not only its output buffer"
  }
  puts "cts: output buffer [$inst getName] removed from aclk_out"
  odb::dbInst_destroy $inst
}
odb::dbNet_destroy $aclk_out_net

# Tree on M5's estimate of the clock wires. Built on the extraction's
# values (36.1 ohm/um with the detour), the tree's own balancing took the
# mean at the top's registers from 488 ps to 582 ps at placement, beyond
# what the ports' flops can meet under 600 ps.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

source flow/top/schedule.tcl

proc clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

# a repeater every 50 um on a clock wire of over 60 um from its driver to
# each load given
proc repeat_clock_wire {net {only {}} {at_driver 1} {master BUFx12f_ASAP7_75t_L}} {
  set block [ord::get_db_block]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] x0 y0
  } else {
    set bterms [$net getBTerms]
    if {![llength $bterms]} { return 0 }
    set box [[lindex [[lindex $bterms 0] getBPins] 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
  }
  set added 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[llength $only] && $iterm ni $only} continue
    lassign [[$iterm getInst] getLocation] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$length <= [dbu 60.0]} continue
    set stages [expr {int(ceil($length / double([dbu 50.0])))}]
    $iterm disconnect
    set input $net
    # the first repeater stands by the driver, which may be a weak cell;
    # a clock buffer as strong as the repeaters drives the first run itself
    for {set stage [expr {$at_driver ? 0 : 1}]} {$stage < $stages} {incr stage} {
      set fraction [expr {$stage ? double($stage) / $stages : [dbu 2.0] / double($length)}]
      set name [$net getName]_repeater${added}_$stage
      set name [string map {. _ [ _ ] _ "\\" ""} $name]
      set input [clock_buffer $name $master $input \
        [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
    }
    $iterm connect $input
    incr added
  }
  return $added
}


proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Macro clock pins on a small tree of their own, rooted beside the register
# tree's root, so that they run early by the schedule's sram_clock offset.
# The macros want 50 ps of hold on every input at every corner, and hung on
# the register tree's leaves they were clocked after the registers that feed
# them, so hold repair put about five buffers on each input. The tree is a
# buffer a macro row and a buffer a macro, beside its clock pins, built by
# hand since a second run of the tree builder stops (CTS-0065).
set register [lindex [fclk_register_pins] 0]
set root [[[sta::sta_to_db_pin $register] getNet] getFirstOutput]
set root [$root getInst]
while {1} {
  set upper [[[$root findITerm A] getNet] getFirstOutput]
  if {$upper eq "NULL" || ![string match clkbuf* [[$upper getInst] getName]]} break
  set root [$upper getInst]
}
set rows {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  dict lappend rows [[$inst getBBox] yMin] $inst
}
set macro_root [clock_buffer fclk_macros BUFx12f_ASAP7_75t_L [[$root findITerm A] getNet] {*}[$root getLocation]]
set row_index 0
foreach y [lsort -integer [dict keys $rows]] {
  set macros [dict get $rows $y]
  set xs {}
  set ys {}
  foreach inst $macros {
    lassign [pin_center [$inst findITerm rclk]] px py
    lappend xs $px
    lappend ys $py
  }
  set row_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
  set row_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
  set row_net [clock_buffer fclk_macros_row$row_index BUFx12f_ASAP7_75t_L $macro_root $row_x $row_y]
  foreach inst $macros {
    lassign [pin_center [$inst findITerm rclk]] rx ry
    lassign [pin_center [$inst findITerm wclk]] wx wy
    set name fclk_macro_[string map {. _ [ _ ] _ "\\" ""} [$inst getName]]
    set net [clock_buffer $name BUFx4_ASAP7_75t_L $row_net [expr {($rx + $wx) / 2.0}] [expr {($ry + $wy) / 2.0}]]
    [$inst findITerm rclk] connect $net
    [$inst findITerm wclk] connect $net
  }
  incr row_index
}
detailed_placement
set sram_entry [lsearch -inline -index 1 $clock_schedule sram_clock]
set sram_pins [schedule_pins [dict get $sram_entry sinks]]
puts [format "cts: macro tree of %d rows under %s" $row_index [$root getName]]

# fclk trunk to the ports, built as a balanced tree in the band: a root
# buffer at the north end of the channel that fclk enters by, a branch buffer
# midway between the fclk pins of u_port0 and u_port1 and another between
# those of u_port2 and u_port3, and a tap above each port's fclk pin. One
# buffer that drove all four taps over 300 um read a slew of 770 ps and
# 260 ps of wire at the global route (runs/d2d_bridge_route.rst). With a
# wire of up to 100 um from each buffer, the routed trunk still reached the
# ports' pins at 285 to 392 ps against 203 ps at placement (run top-route-2):
# the routed wires read about 40 ohm/um in the extraction, against the
# 19 ohm/um that the placement estimate takes. A repeater now stands every
# 50 um at most, so that each wire's delay is a quarter of what it was. The
# trunk's nets take double spacing.
# The trunk's cells, from the buffer at the pin to the taps, are SLVT. In
# LVT they brought the ports' pins to about 250 ps at SS on this stage's
# estimate, and the port's latest flop lies about 350 ps behind its pin
# (below), so the ports' latest flops stood at the 600-ps limit before
# routing. Routed, u_port0 and u_port1 went over it (606.3 and 618.3 ps in
# run top-13): the global route takes the taps' nets through the band, whose
# rows above the ports' pins are full, and ran fclk_west 237 um for 100 um
# between its pins. SLVT takes about 36 ps off the ports' pins at SS on this
# stage's estimate.
set fclk_net [$block findNet fclk]
set trunk_master BUFx12f_ASAP7_75t_SL
set fclk_pin [lindex [[lindex [$fclk_net getBTerms] 0] getBPins] 0]
set fclk_pin_box [$fclk_pin getBBox]
set port_top [[[$block findInst u_port1] getBBox] yMax]
set trunk_nets {}
proc trunk_buffer {name input x y} {
  lappend ::trunk_nets $name
  return [clock_buffer $name $::trunk_master $input $x $y]
}

proc pin_x {iterm} {
  set box [$iterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}
set trunk_x [[$fclk_pin getBBox] xMin]
# The pin's own driver took 93 ps over the 134 um of the channel to the
# trunk's root, so a buffer at the pin drives the channel.
set channel_net [clock_buffer fclk_channel BUFx16f_ASAP7_75t_SL $fclk_net [$fclk_pin_box xMin] [dbu 0.27]]
set trunk_net [trunk_buffer fclk_trunk $channel_net $trunk_x [expr {$port_top + [dbu 2.0]}]]
set repeat [dbu 50.0]
foreach {side ports} {west {0 1} east {2 3}} {
  set pins [lmap port $ports {[$block findInst u_port$port] findITerm fclk}]
  set middle [expr {([pin_x [lindex $pins 0]] + [pin_x [lindex $pins 1]]) / 2}]
  # repeaters from the root toward the branch
  set steps [expr {int(ceil(abs($middle - $trunk_x) / double($repeat)))}]
  set input $trunk_net
  for {set step 1} {$step < $steps} {incr step} {
    set x [expr {$trunk_x + ($middle - $trunk_x) * $step / double($steps)}]
    set input [trunk_buffer fclk_${side}_repeater$step $input $x [expr {$port_top + [dbu 3.0]}]]
  }
  set branch_net [trunk_buffer fclk_$side $input $middle [expr {$port_top + [dbu 3.0]}]]
  foreach port $ports pin $pins {
    set tap_net [trunk_buffer fclk_port$port $branch_net [pin_x $pin] [expr {$port_top + [dbu 1.0]}]]
    $pin connect $tap_net
  }
}
# Double width broke the M3 and M4 minimum rectangle rule where the router
# stepped between layers (15 of the 16 router violations of run
# top-route-5), so the rule keeps the default width.
create_ndr -name fclk_trunk_rule -spacing {*2}
foreach name $trunk_nets { assign_ndr -ndr fclk_trunk_rule -net $name }
detailed_placement

# Flat timing of run clean-8 at SS (late, with the constraints' derates)
# put the ports' flops 271 to 351 ps behind their fclk pins, 313 ps on the
# mean, where the tree stage took 242 ps from an older view of the port; the
# ports' flops then came out at 552 to 568 ps on the mean and the levels'
# skew at 171.4 ps. Run top-11 routed the top's registers 25 ps before this
# stage's estimate on the rising edge (523.7 against 548.3 ps) and the
# ports' pins 6 ps before the figure here, on the mean (244.8 against
# about 250 ps), where the divider's buffer, which joins the channel's net
# later, adds 7 ps. Each port's tap gets delay buffers until its flops' mean
# meets the top's mean. The routed port of run top-13 put its flops 279 to
# 350 ps behind its fclk pin at SS (312 ps on the mean), and the latest of
# them bears the 600-ps limit, so each port's line gives it too.
source flow/top/schedule.tcl
set_propagated_clock [all_clocks]
set port_tree 313.0
set port_tree_latest 350.0
set top_route_shift -25.0
set port_route_shift -6.0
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
  puts [format "cts: u_port%d fclk pin %.1f ps, flops about %.1f ps, latest flop about %.1f ps, top registers %.1f ps, %d delay buffers" \
    $port $pin_arrival [expr {$pin_arrival + $port_tree}] [expr {$pin_arrival + $port_tree_latest}] \
    $top_mean $stage]
}
detailed_placement

# The tree builder hangs each fclk clock gate two levels below the root and
# builds a small tree under it, where the ungated registers sit seven levels
# down, and it leaves a few registers on their own higher up. In run top-9
# the 512 receive line registers behind one gate were clocked 35 ps before
# the top's mean at SS once routed and the 128 behind another 27 ps before
# (16 ps each on this stage's estimate), and one of the former, alone on a
# net of the gate's third level (59 ps early on the estimate), 68.4 ps
# before it: sign-off's clocks check allows 50 ps at the ports' registers.
# The gates with trees of their own routed 10 to 20 ps earlier against the
# mean than this stage estimates them, and the four gates that drive 4
# registers each 15 to 34 ps later (10 ps early here, 6 to 25 ps late
# routed). So each gate of over 16 registers whose mean stands before the
# top's mean plus 10 ps gets delay buffers ahead of its clock pin, and
# then each leaf net whose registers' mean stands over 20 ps before the
# top's mean gets them ahead of its registers, until it stands within 10 ps
# of it, to the nearest buffer. The schedule's sinks are left to it.
proc gate_of_clock_pin {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  for {set level 0} {$level < 24} {incr level} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} { return "" }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    set input [$inst findITerm A]
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}
# delay buffers ahead of the given loads of a net, one at a time, until the
# mean arrival at the registers reaches the target, to the nearest buffer
proc delay_to {loads registers target prefix} {
  set stage 0
  set step 25.0
  set last {}
  while {1} {
    estimate_parasitics -placement
    set mean [mean_arrival $registers slow]
    if {$last ne ""} { set step [expr {$mean - $last}] }
    set last $mean
    if {$mean + $step / 2 >= [uplevel #0 $target] || $stage >= 4} break
    set net [get_full_name [get_nets -of_objects [lindex $loads 0]]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net $net -load_pins $loads \
      -buffer_name ${prefix}_$stage -net_name ${prefix}_$stage
    incr stage
  }
  return [list $stage $mean]
}
# The last buffers of a delay chain take the drive strengths and thresholds
# (LVT or RVT) that bring its measure nearest the target, which splits the
# step of a whole buffer. With
# the trunk in SLVT, in a trial of this stage on the port's tree-stage
# views, no strength of one buffer came within 12.4 ps of the register
# tree's target, which put the divider's branch 15 ps from its planned
# offset, and no LVT pair of them either, so the register tree's chain
# sizes its last two buffers together, in either threshold.
proc trim_delay {insts measure target} {
  set db [ord::get_db]
  set masters {}
  foreach vt {L R} {
    foreach size {BUFx2 BUFx3 BUFx4 BUFx6f BUFx8} { lappend masters ${size}_ASAP7_75t_$vt }
  }
  set choices {{}}
  foreach inst $insts {
    set longer {}
    foreach choice $choices {
      foreach master $masters { lappend longer [concat $choice $master] }
    }
    set choices $longer
  }
  set best ""
  foreach choice $choices {
    foreach inst $insts master $choice { $inst swapMaster [$db findMaster $master] }
    estimate_parasitics -placement
    set error [expr {abs([uplevel #0 $measure] - $target)}]
    if {$best eq "" || $error < $best_error} {
      set best $choice
      set best_error $error
    }
  }
  foreach inst $insts master $best { $inst swapMaster [$db findMaster $master] }
  puts [format "cts: %s take %s, %.1f ps from the target" [join [lmap inst $insts {$inst getName}] ", "] [join $best ", "] $best_error]
}

set scheduled {}
foreach entry $clock_schedule {
  foreach pin [schedule_pins [dict get $entry sinks]] { lappend scheduled [get_full_name $pin] }
}
set balanced {}
foreach pin [fclk_register_pins] {
  if {[get_full_name $pin] ni $scheduled} { lappend balanced $pin }
}
estimate_parasitics -placement
set gated {}
foreach pin $balanced {
  set gate [gate_of_clock_pin $pin]
  if {$gate ne ""} { dict lappend gated [$gate getName] $pin }
}
dict for {name pins} $gated {
  if {[llength $pins] <= 16} {
    puts [format "cts: clock gate %s, %d registers at %.1f ps, left" $name [llength $pins] [mean_arrival $pins slow]]
    continue
  }
  lassign [delay_to [get_pins $name/CLK] $pins \
    {expr {[mean_arrival [fclk_register_pins] slow] + 10}} fclk_gate_delay_[string map {_ ""} $name]] stage mean
  puts [format "cts: clock gate %s, %d registers at %.1f ps, top registers %.1f ps, %d delay buffers" \
    $name [llength $pins] $mean [mean_arrival [fclk_register_pins] slow] $stage]
}
estimate_parasitics -placement
set top_mean [mean_arrival [fclk_register_pins] slow]
set leaves {}
foreach pin $balanced {
  dict lappend leaves [[[sta::sta_to_db_pin $pin] getNet] getName] $pin
}
set moved 0
set buffers 0
dict for {net pins} $leaves {
  if {[mean_arrival $pins slow] >= $top_mean - 20} continue
  set before [mean_arrival $pins slow]
  lassign [delay_to $pins $pins {expr {[mean_arrival [fclk_register_pins] slow] - 10}} \
    fclk_leaf_delay[incr moved]] stage mean
  incr buffers $stage
  puts [format "cts: leaf %s, %d registers from %.1f to %.1f ps, top registers %.1f ps, %d delay buffers" \
    $net [llength $pins] $before $mean [mean_arrival [fclk_register_pins] slow] $stage]
}
puts "cts: $moved early leaf nets, $buffers delay buffers"
detailed_placement

# The trunk brings the ports' flops to about 560 ps at SS, from the pin's
# far side of the channel, and the register tree came out earlier (60 ps in
# a placement trial, which left every transmit input of the ports short of
# hold, 1,761 endpoints at SS; 87 ps routed in run clean-8, whose levels'
# skew was 171.4 ps). Delay buffers at the register tree's root then bring
# the top's registers, as routed by the shifts above, to
# 5 ps before the ports' flops, to the nearest buffer: with each level's own
# spread of 75 to 80 ps, the levels' skew is least with the top's mean
# 0 to 15 ps before the ports'. A buffer there took 35 ps in run clean-8.
set root_net [[$root findITerm A] getNet]
set stage 0
set step 35.0
set last_mean {}
while {1} {
  estimate_parasitics -placement
  set top_mean [mean_arrival [fclk_register_pins] slow]
  if {$last_mean ne ""} { set step [expr {$top_mean - $last_mean}] }
  set last_mean $top_mean
  set port_mean 0.0
  foreach port {0 1 2 3} {
    set port_mean [expr {$port_mean + ([pin_arrival [get_pins u_port$port/fclk] slow] + $port_tree) / 4}]
  }
  set target [expr {$port_mean + $port_route_shift - $top_route_shift - 5}]
  if {$top_mean + $step / 2 >= $target || $stage >= 10} break
  set loads {}
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "fclk_macros"} {
      lappend loads [get_pins [[$iterm getInst] getName]/A]
    }
  }
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [$root_net getName] -load_pins $loads \
    -buffer_name fclk_regs_delay$stage -net_name fclk_regs_delay$stage
  incr stage
}
if {$stage} {
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "fclk_macros"} { set last_delay [$iterm getInst] }
  }
  set trimmed [list $last_delay]
  foreach iterm [[[$last_delay findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match fclk_regs_delay* [[$iterm getInst] getName]]} {
      lappend trimmed [$iterm getInst]
    }
  }
  trim_delay [lrange $trimmed 0 1] {mean_arrival [fclk_register_pins] slow} $target
}
estimate_parasitics -placement
set top_mean [mean_arrival [fclk_register_pins] slow]
puts [format "cts: top registers %.1f ps, ports' flops about %.1f ps, target %.1f ps, %d delay buffers at the register tree's root" \
  $top_mean $port_mean $target $stage]

# The macro tree stands ahead of those delay buffers, and buffers of its own
# bring it to its offset less the shift that routing gives it, to the
# nearest buffer.
set sram_target [expr {[dict get $sram_entry offset] - [dict get $sram_entry route_shift]}]
set stage 0
set step 35.0
set last_offset {}
while {1} {
  estimate_parasitics -placement
  set offset [expr {[mean_arrival $sram_pins slow] - [mean_arrival [fclk_register_pins] slow]}]
  if {$last_offset ne ""} { set step [expr {$offset - $last_offset}] }
  set last_offset $offset
  if {$offset + $step / 2 >= $sram_target || $stage >= 10} break
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [[[[$block findInst fclk_macros] findITerm A] getNet] getName] \
    -load_pins [get_pins fclk_macros/A] -buffer_name fclk_macros_delay$stage -net_name fclk_macros_delay$stage
  incr stage
}
if {$stage} {
  set last_delay [[[[[$block findInst fclk_macros] findITerm A] getNet] getFirstOutput] getInst]
  trim_delay $last_delay \
    {expr {[mean_arrival $sram_pins slow] - [mean_arrival [fclk_register_pins] slow]}} $sram_target
}
estimate_parasitics -placement
puts [format "cts: macro tree at %.1f ps against the top's registers, target %.1f ps, %d delay buffers" \
  [expr {[mean_arrival $sram_pins slow] - [mean_arrival [fclk_register_pins] slow]}] $sram_target $stage]
detailed_placement

# The tree builder takes the divider's clock buffer to aclk's root, and the
# divided net then ran 250 um (run top-route-5 and placement trials). The
# divider and its clock buffer go beside aclk's root instead, and the
# divider takes fclk from a buffer of its own beside the trunk's root, at
# the north end of fclk's channel, with a repeater every 50 um to the leg.
# From the register tree's root net it was clocked at 395 ps at placement.
set aclk_root [[[[$clock_buffer findITerm Y] getNet] getFirstOutput] getInst]
foreach iterm [[[$clock_buffer findITerm Y] getNet] getITerms] {
  if {[$iterm isInputSignal] && [string match clkbuf* [[$iterm getInst] getName]]} { set aclk_root [$iterm getInst] }
}
lassign [$aclk_root getLocation] x y
$divider setLocation [expr {$x - [dbu 1.0]}] $y
$clock_buffer setLocation [expr {$x + [dbu 1.0]}] $y
foreach iterm [concat [$divided getITerms] [[[$divider findITerm D] getNet] getITerms]] {
  set inst [$iterm getInst]
  if {$inst eq $divider || $inst eq $clock_buffer} continue
  $inst setLocation [expr {$x - [dbu 3.0]}] $y
}
set divider_iterm [$divider findITerm CLK]
$divider_iterm disconnect
lassign [[$block findInst fclk_trunk] getLocation] x y
set divider_net [clock_buffer fclk_divider $trunk_master $fclk_net $x [expr {$y + [dbu 0.27]}]]
$divider_iterm connect $divider_net
# fclk_divider is a BUFx12f like the repeaters, so no repeater stands beside
# it: in run clean-8 one did, and aclk reached its registers at 415.9 to
# 422.6 ps at SS against the 420 ps limit. The branch is SLVT like the
# trunk that it stands beside, so that it keeps its offset against the
# register tree, which follows the ports' flops.
repeat_clock_wire $divider_net [list $divider_iterm] 0 $trunk_master

# The divider and its clock buffer, kit cells of the RTL in RVT, take SLVT
# for their clock-to-output. aclk's gates and leaf buffers hang on the clock
# buffer directly (below), so it takes BUFx16f, and the divider x2 to drive
# it.
set iterm [[$block findInst fclk_divider] findITerm A]
$iterm disconnect
$iterm connect $channel_net
$divider swapMaster [$db findMaster DFFHQNx2_ASAP7_75t_SL]
$clock_buffer swapMaster [$db findMaster BUFx16f_ASAP7_75t_SL]
detailed_placement

# aclk's tree in one level below u_clock_buffer. The tree builder put two
# buffers ahead of each clock gate and two behind it, and its latency
# balancing put three delay buffers (delaybuf_*_aclk) ahead of the ungated
# registers to match them. The registers lie within 20 um of each other, so
# the levels bought no skew, and took aclk to 496.1 ps at SS against its
# 420 ps limit (run clean-5). The gates and the ungated leaf buffers now
# hang on the clock buffer, and each gate drives its registers itself, in
# SLVT and sized by its fanout: ICGx1 took 35 ps to drive one buffer. With
# ICGx5 on every gate, the gates of 27 and 32 registers came out 10 ps after
# the rest, and hold repair at FF took 31 buffers more, 23 of them on the
# axi inputs into those registers (run aclk-tree-1).
proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} continue
    lappend cells $inst
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend cells {*}[clock_cells [$output getNet]] }
    }
  }
  return $cells
}

proc clock_loads {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr loads }
  }
  return $loads
}

proc register_clock_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} { return 1 }
  }
  return 0
}

set aclk_net [[$clock_buffer findITerm Y] getNet]
set aclk_cells [clock_cells $aclk_net]
set removed 0
# dummy loads, which balanced the builder's levels
foreach inst $aclk_cells {
  set output [$inst findITerm Y]
  if {$output ne "NULL" && [$output getNet] eq "NULL"} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
set aclk_cells [clock_cells $aclk_net]
set gates [lmap inst $aclk_cells {expr {[string match ICG* [[$inst getMaster] getName]] ? $inst : [continue]}}]
foreach gate $gates {
  set clock [$gate findITerm CLK]
  $clock disconnect
  $clock connect $aclk_net
  set gated [[$gate findITerm GCLK] getNet]
  while {1} {
    set inst [lindex [clock_cells $gated] 0]
    if {$inst eq ""} break
    if {![string match BUF* [[$inst getMaster] getName]]} {
      error "cts: [$inst getName] below the clock gate [$gate getName] is no buffer"
    }
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] eq $inst} continue
      $iterm disconnect
      $iterm connect $gated
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
  set fanout [clock_loads $gated]
  $gate swapMaster [$db findMaster [expr {$fanout > 16 ? "ICGx8DC_ASAP7_75t_SL" : "ICGx5_ASAP7_75t_SL"}]]
}
set leaves 0
foreach inst [clock_cells $aclk_net] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  if {![register_clock_net [[$inst findITerm Y] getNet]]} continue
  set input [$inst findITerm A]
  $input disconnect
  $input connect $aclk_net
  incr leaves
}
# buffers left above the leaves, which drive nothing now
while {1} {
  set idle [lmap inst [clock_cells $aclk_net] {
    set output [$inst findITerm Y]
    expr {$output ne "NULL" && [$output getNet] ne "NULL" && ![clock_loads [$output getNet]] ? $inst : [continue]}
  }]
  if {![llength $idle]} break
  foreach inst $idle {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
puts [format "cts: aclk on %s: %d clock gates, %d leaf buffers, %d tree cells removed" \
  [$aclk_net getName] [llength $gates] $leaves $removed]
detailed_placement

# aclk_out on the aclk leaf buffer nearest its pin, so that the axi4-lite
# master sees the clock of aclk's registers
set aclk_out_box [[lindex [$aclk_out getBPins] 0] getBBox]
set nearest ""
set nets [list [[$clock_buffer findITerm Y] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {$net eq "NULL"} continue
  set driver [$net getFirstOutput]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential]} {
      incr sinks
    } elseif {[string match BUF* [$master getName]]} {
      lappend nets [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {!$sinks || $driver eq "NULL" || [$driver getInst] eq $clock_buffer} continue
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs($x - [$aclk_out_box xMin]) + abs($y - [$aclk_out_box yMin])}]
  if {$nearest eq "" || $distance < $nearest_distance} {
    set nearest $net
    set nearest_distance $distance
  }
}
if {$nearest eq ""} { error "cts: no aclk leaf buffer for aclk_out" }
$aclk_out connect $nearest
puts [format "cts: aclk_out on %s, %.1f um from its pin" [$nearest getName] [um $nearest_distance]]

# aclk takes no delay buffers toward the fclk registers. With aclk's
# registers about 100 ps ahead of them at SS, hold across the crossing with
# fclk was met at both corners ahead of the hold repairs, by 11.1 ps at FF at
# the least (into u_regfile.clear_last, run aclk-tree-2).
source flow/top/schedule.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set aclk_pins [all_registers -clock_pins -clock [get_clocks aclk]]
set aclk_mean [mean_arrival $aclk_pins slow]
set aclk_arrivals [lmap pin $aclk_pins {pin_arrival $pin slow}]
puts [format "cts: divider clock %.1f ps, aclk %.1f to %.1f ps, mean %.1f ps, fclk registers' mean %.1f ps" \
  [pin_arrival [get_pins u_clock_div2.u_divider_reg/CLK] slow] [tcl::mathfunc::min {*}$aclk_arrivals] \
  [tcl::mathfunc::max {*}$aclk_arrivals] $aclk_mean [mean_arrival [fclk_register_pins] slow]]

detailed_placement
check_placement -verbose
estimate_parasitics -placement

global_connect
check_stage
write_db build/top/4_1_tree.odb
