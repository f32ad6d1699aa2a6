source flow/port/stage.tcl

read_stage_input
read_constraints constraints/d2d_port_func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# the top drives these pins from its own cells, so the view leaves the
# driving cell out; otherwise every arc carries it twice at the top
set_drive 0 [all_inputs]
estimate_parasitics -placement

write_abstract_lef $::env(PORT_OUTPUT).lef
write_timing_model -library_name d2d_port_slow $::env(PORT_OUTPUT)_slow.lib
