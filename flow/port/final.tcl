source flow/port/stage.tcl

read_stage_input
set block [ord::get_db_block]
set reports $::env(PORT_REPORTS)

# fill without decaps, whose M1 could break spacing to routed wires
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
global_connect
check_placement -verbose
check_supplies

write_db $::env(PORT_OUTPUT)
write_def $::env(PORT_DEF)

set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $::env(PORT_NETLIST)

# The kit has one set of extraction rules, so every corner's file holds the
# same parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $::env(PORT_SPEF)_$corner.spef
}
