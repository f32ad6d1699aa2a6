source flow/port/stage.tcl

# one corner a session, so that each view has its own corner's delays
read_stage_input
set tree [expr {$::env(PORT_TREE) ne "none"}]
if {$tree} {
  set ::clock_tree_built 1
}
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# extracted parasitics once routed, estimates on a placed tree, both ahead of
# the SDC so that the port budgets count from the mean arrival they give
if {$::env(PORT_TREE) eq "routed"} {
  read_spef $::env(PORT_SPEF)
} else {
  if {$tree} {
    set_wire_rc -clock -layer M5
  }
  estimate_parasitics -placement
}
set ::port_view 1
read_constraints constraints/d2d_port_func.sdc

set view $::env(PORT_VIEW)
set model $::env(PORT_OUTPUT)_$view.lib
if {$view eq "slow"} {
  write_abstract_lef $::env(PORT_OUTPUT).lef
}

# The port has pins on M3 and M5 (and its supplies on M6) only. The abstract
# keeps the gaps between the port's own shapes on the other layers, and the
# top's router jogged on M4 in the free band under the north edge to reach
# the pins there: its vias then met the M3 and M5 obstructions below the
# pins. Each layer without a pin is obstructed over the whole outline, so
# the top reaches a pin on its own layer from outside, or from the layer
# above.
if {$view eq "slow"} {
  set file [open $::env(PORT_OUTPUT).lef]
  set text [read $file]
  close $file
  if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} { error "abstract: no size" }
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs]} { error "abstract: no obstructions" }
  set pins [string range $text 0 [lindex $obs 0]]
  set section [string range $text {*}$obs]
  foreach layer {M1 M2 M4} {
    if {[regexp "\n      LAYER $layer ;" $pins]} { error "abstract: a pin on $layer" }
    set whole "\n    LAYER $layer ;\n     RECT 0 0 $width $height ;\n"
    if {[regexp "\n    LAYER $layer ;\n(?: +RECT\[^\n\]*\n)+" $section shapes]} {
      set section [string map [list $shapes $whole] $section]
    } else {
      set section [string map [list "\n  OBS\n" "\n  OBS$whole"] $section]
    }
  }
  set text [string replace $text {*}$obs $section]
  set file [open $::env(PORT_OUTPUT).lef w]
  puts -nonewline $file $text
  close $file
}

# With the top-facing pins on M6 the abstract leaves out its M6 obstructions,
# which only repeat the supply straps, and keeps the straps as the VDD and
# VSS pins. The global router takes a macro's M6 obstruction as blocking M7
# above it as well: a test block with nets across the port on M7 lost every
# gcell row over a strap to zero capacity with the obstructions, and none
# with the pins alone, which still block M6.
if {$view eq "slow" && [info exists ::env(PORT_TOP_PINS)] && $::env(PORT_TOP_PINS) eq "m6"} {
  set file [open $::env(PORT_OUTPUT).lef]
  set text [read $file]
  close $file
  set supply {}
  foreach name {VDD VSS} {
    if {![regexp "\n  PIN $name\n(.*?)\n  END $name\n" $text -> pin]} { error "abstract: no $name pin" }
    foreach {-> y0 y1} [regexp -all -inline {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $pin] { lappend supply [list $y0 $y1] }
  }
  set supply [lsort -real -index 0 $supply]
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obs]} { error "abstract: no obstructions" }
  set section [string range $text {*}$obs]
  if {![regexp {\n    LAYER M6 ;\n(?:     RECT[^\n]*\n)+} $section layer]} { error "abstract: no M6 obstructions" }
  # every obstruction must lie on the straps, with gaps of at most 0.1 um
  foreach {-> y0 y1} [regexp -all -inline {RECT\s+\S+\s+(\S+)\s+\S+\s+(\S+)\s*;} $layer] {
    set reach $y0
    foreach strap $supply {
      lassign $strap s0 s1
      if {$s1 <= $reach || $s0 >= $y1} continue
      if {$s0 > $reach + 0.1} break
      set reach [expr {max($reach, $s1)}]
    }
    if {$reach < $y1 - 1e-6} { error "abstract: M6 obstruction $y0 to $y1 is not on a supply strap" }
  }
  set section [string map [list $layer "\n"] $section]
  set text [string replace $text {*}$obs $section]
  set file [open $::env(PORT_OUTPUT).lef w]
  puts -nonewline $file $text
  close $file
}
write_timing_model -library_name d2d_port_$view $model
source scripts/derate_model.tcl
derate_model $model [expr {$view eq "fast" ? "early" : "late"}]

# The model carries no transition limit, so the top never repaired the
# slew at the port's pins: in run top-route-5 a BUFx3 of the top drove
# 71.8 fF across the band into u_port3 with a 1,016 ps edge, which flat
# timing read as a 211 ps setup miss and the model did not show. The model
# takes the kit's default limit of 320 ps.
set file [open $model]
set text [read $file]
close $file
if {![regsub {(time_unit\s*:\s*"1ps";)} $text "\\1\n  default_max_transition : 320;" text]} {
  error "no time unit in the model"
}
set file [open $model w]
puts -nonewline $file $text
close $file

# before the clock tree each clock is one unbuffered net of about 1 pF, whose
# delay would enter the model as a clock tree path of over 1 ns; the top is
# placed with ideal clocks too, so the model's clock tree paths are set to 0
# and its clock pins to one buffer input until the port has its tree
if {!$tree} {
  set file [open $model]
  set text [read $file]
  close $file
  set tree_path {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")}
  set count [regsub -all $tree_path $text {\10.0\20.0\3} text]
  if {$count != 4} {
    error "expected 4 clock tree paths in the model, found $count"
  }
  set pins [regsub -all {(pin\("(?:fclk|pclk)"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+} $text {\10.6} text]
  if {$pins != 2} {
    error "expected 2 clock pins in the model, found $pins"
  }
  set file [open $model w]
  puts -nonewline $file $text
  close $file
}
