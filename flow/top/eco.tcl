set top_corners {slow}
set ::clock_tree_built 1
set input build/top/5_route.odb
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
source flow/top/names.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_*}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/top/reports/6_eco_before.spef
read_spef build/top/reports/6_eco_before.spef
read_top_constraints
report_worst_slack -max > build/top/reports/6_eco_timing.rpt

# Threshold swaps first: a swap keeps the cell's outline and pins, so the
# routed wires can stay as they are. Each swap tells the global router that
# the cell's nets changed: without the router's grid the swap crashed
# (signal 11 in GlobalRouter::addDirtyNet, run top-route-3), and with it the
# router took the routed wires off every net of a swapped cell (1,078 nets
# open at sign-off). So the swaps are chosen here and written to a list,
# and flow/top/eco_apply.tcl makes them on the routed database in a session
# where no router listens.
source flow/top/route_layers.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin 5 -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
  -skip_buffering -skip_buffer_removal -skip_last_gasp
report_worst_slack -max >> build/top/reports/6_eco_timing.rpt
report_tns >> build/top/reports/6_eco_timing.rpt
set swaps [open build/top/reports/6_eco_swaps.txt w]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne $master} {
    puts $swaps "[$inst getName] $master"
    incr swapped
  }
}
close $swaps
puts "eco: $swapped threshold swaps listed"

# Sizes and buffers follow only with TOP_ECO_REROUTE=1, since each brings
# an incremental global route and a detailed route of the whole top.
if {![info exists ::env(TOP_ECO_REROUTE)] || $::env(TOP_ECO_REROUTE) ne "1"} {
  exit
}

# Fill gives way to the repairs. Unchanged cells are locked, so that only
# new and resized cells move in legalisation.
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] [[$inst getMaster] getName] }
repair_timing -setup -setup_margin 5 -skip_last_gasp
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# nets whose pins changed or moved are routed again
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr touched
  }
}
puts "eco: $touched pins on changed cells"
global_route -end_incremental -congestion_report_file build/top/reports/6_eco_congestion.rpt

set fillers {}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend fillers ${cell}_ASAP7_75t_$vt }
}
filler_placement $fillers
global_connect
detailed_route -droute_end_iter 64 -verbose 1 \
  -output_drc build/top/reports/6_eco_drc.rpt

global_connect
check_stage
write_db build/top/5_3_eco.odb
