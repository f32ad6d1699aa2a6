# clock gates are inferred ahead of flop mapping, with the test enable tied low
# until scan is inserted
yosys -import
rename dfflibmap orfs_dfflibmap
proc dfflibmap {args} {
  clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE
  orfs_dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
