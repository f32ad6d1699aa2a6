set top_corners {slow}
set ::clock_tree_built 1
set input $::env(TOP_FINAL_INPUT)
set defer_constraints 1
source flow/top/load.tcl

set block [ord::get_db_block]
set results build/top/orfs/results/asap7/d2d_bridge/base
file mkdir $results

source flow/top/names.tcl

global_connect
check_macros
check_supplies
write_db build/top/6_final.odb

# hand-off netlist and layout exchange, routing obstructions left out
foreach obstruction [$block getObstructions] { odb::dbObstruction_destroy $obstruction }
write_def $results/6_final.def
set physical {TAPCELL_ASAP7_75t_L}
foreach vt {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} { lappend physical ${cell}_ASAP7_75t_$vt }
}
write_verilog -remove_cells $physical build/top/6_final.v

# extracted parasitics; the kit has one set of rules for every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef build/top/6_final.spef
read_spef build/top/6_final.spef
read_top_constraints
check_constraints

# slack and skew on the extracted layout
report_worst_slack -max > build/top/reports/6_final_timing.rpt
report_tns >> build/top/reports/6_final_timing.rpt
report_checks -path_delay max -group_path_count 10 -format end >> build/top/reports/6_final_timing.rpt
report_clock_skew > build/top/reports/6_final_skew.rpt
write_sdc build/top/6_final.sdc
