source flow/port/stage.tcl
source scripts/scan_stitch.tcl

read_stage_input
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set block [ord::get_db_block]
set reports $::env(PORT_REPORTS)

source flow/port/chains.tcl
set chains $scan_chains
set stitch [scan_stitch $chains scan_en scan_tie_lo BUFx2_ASAP7_75t_R $scan_first_stages]
write_scan_chains $stitch $::env(PORT_SCAN_CHAINS)

# every scan flop must be on a chain
set unstitched 0
foreach inst [$block getInsts] {
  set si [$inst findITerm SI]
  if {$si ne "NULL" && [$si getNet] ne "NULL" && [[$si getNet] getName] eq "scan_tie_lo"} {
    incr unstitched
  }
}
if {$unstitched} {
  error "$unstitched scan flops are on no chain"
}
report_to_file $reports/scan_stitch.txt {
  puts "clock gates given the scan enable [dict get $stitch gates]"
  foreach chain $chains {
    set name [dict get $chain name]
    set order [dict get $stitch $name order]
    puts "chain $name length [llength $order] inversions [dict get $stitch $name inversions]"
  }
}

# The scan enable alone is buffered by gain, with every other net held.
# Plain repair_design chains its 10,000 loads through a dozen slew buffers
# (-290 ps), a fanout limit of 24 gives a tree of BUFx2 (-285 ps), and gain
# buffering on every net costs a fifth of the area.
set enable_net [$block findNet [dict get $stitch enable]]
set held {}
foreach net [$block getNets] {
  if {$net eq $enable_net || [$net isSpecial] || [$net isDoNotTouch]} continue
  $net setDoNotTouch 1
  lappend held $net
}
repair_design -buffer_gain 4
foreach net $held {
  $net setDoNotTouch 0
}

# the chains' port buffers and their long ends
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

report_to_file $reports/scan_timing.txt {
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
  report_checks -path_delay max -from [get_ports scan_en] -fields {fanout cap slew} -digits 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout

check_constraints
check_supplies
check_macros

write_db $::env(PORT_OUTPUT)
