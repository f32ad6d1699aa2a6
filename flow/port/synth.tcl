# yosys imports its commands only where no Tcl command of that name exists,
# so this wrapper stands in for dfflibmap in the platform's synthesis script
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
