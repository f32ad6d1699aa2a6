source flow/port/stage.tcl

# Parasitics of the routed port, in a session of their own: extraction drops
# the router's patches from the wires in memory, and a route after it in the
# same session took up every net again.
read_stage_input
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(PORT_OUTPUT)
