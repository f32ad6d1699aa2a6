# yosys -c scripts/sims/cell_models.tcl, with SIMS_MODELS naming the output
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set output $::env(SIMS_MODELS)

# kit cells from their liberty functions; the function is the same at every corner
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {SIMPLE AO OA INVBUF SEQ} {
    lappend libraries {*}[glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
foreach library $libraries {
  yosys read_liberty -ignore_miss_func $library
}

# the project's own models take the place of the kit's
set own_models [file normalize [file dirname [info script]]/../../tb/models/asap7_cells.sv]
set handle [open $own_models]
set own [regexp -all -inline -line {^module\s+(\w+)} [read $handle]]
close $handle
set own_cells {}
foreach {match name} $own {
  lappend own_cells $name
  if {![string match ICG* $name]} {
    yosys delete $name
  }
}
yosys write_verilog -noattr $output

# liberty gives clock gates no function, so each gets the latch of the project's ICGx1 model
set handle [open $output a]
foreach library $libraries {
  if {[string match *SEQ* $library]} {
    set lib_handle [open $library]
    set text [read $lib_handle]
    close $lib_handle
    foreach {match cell} [regexp -all -inline {cell \((ICG\w+)\)} $text] {
      if {$cell in $own_cells} continue
      puts $handle "module $cell (input CLK, input ENA, input SE, output GCLK);"
      puts $handle "  reg enable_latch;"
      puts $handle "  always @* if (!CLK) enable_latch = ENA | SE;"
      puts $handle "  assign GCLK = CLK & enable_latch;"
      puts $handle "endmodule"
    }
  }
}
close $handle
