source scripts/checks/common.tcl
set corner $::env(HANDOFF_CORNER)

# one corner a session, so that each view has its own corner's delays
foreach lib [kit_liberty $corner] {
  read_liberty $lib
}
read_liberty $::env(HANDOFF_PORT_LIB)
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The common constraints drive every input from a BUFx4, which
# write_timing_model would count into every arc, the clock ports' included.
# The view is written without it.
rename set_driving_cell set_driving_cell_sdc
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc constraints/d2d_bridge_func.sdc
rename set_driving_cell {}
rename set_driving_cell_sdc set_driving_cell

# Once the divided clocks are deleted, OpenSTA stops on any timing update
# (signal 11 at a reference pin's input delay on them), so the derates are
# taken in a second session of this script, ahead of the deletion.
source scripts/derate_model.tcl
if {[info exists ::env(HANDOFF_DERATE)]} {
  derate_model $::env(HANDOFF_OUTPUT) [expr {$corner eq "fast" ? "early" : "late"}]
  exit
}

# The model keeps only clocks defined on ports. With aclk_out as a generated
# clock it writes aclk_out as an arc from itself with negative delays, so
# both divided clocks go, and aclk_out becomes an output timed from fclk.
# The axi registers are then unclocked, and the view has no axi arcs.
delete_generated_clock [get_clocks aclk_out]
delete_generated_clock [get_clocks aclk]

write_timing_model -library_name d2d_bridge_$corner $::env(HANDOFF_OUTPUT)
exec env HANDOFF_DERATE=1 openroad -no_init -exit -threads 2 scripts/handoff/top_view.tcl >@ stdout 2>@ stderr
