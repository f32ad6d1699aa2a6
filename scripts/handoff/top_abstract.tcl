read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
  set text [string trimright [format %.4f [expr {$value / double($::units)}]] 0]
  string trimright $text .
}

proc rect {box} {
  lassign $box x0 y0 x1 y1
  return "      RECT  [um $x0] [um $y0] [um $x1] [um $y1] ;"
}

# the notch is the hard placement blockage at the die's north-east corner
set notch ""
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$notch eq ""} {
  error "no hard placement blockage at the die's north-east corner"
}
lassign $notch notch_x notch_y
set strip [list [$die xMin] [$die yMin] [$die xMax] $notch_y]
set leg [list [$die xMin] $notch_y $notch_x [$die yMax]]

# pins and occupied layers from the stock writer, which covers each
# occupied layer over the whole die
set stock $::env(HANDOFF_OUTPUT).stock
write_abstract_lef -bloat_occupied_layers $stock
set file [open $stock]
set text [read $file]
close $file
file delete $stock
if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text obstructions]} {
  error "the abstract has no obstruction section"
}
set occupied [regexp -all -inline {LAYER (\S+) ;} [string range $text {*}$obstructions]]
set occupied [lmap {match layer} $occupied {set layer}]

# The L is obstructed on each occupied layer, and the notch, where the
# neighbouring slice sits, on every routing and cut layer.
set lines {"  OBS"}
foreach layer [$tech getLayers] {
  set name [$layer getName]
  set shapes {}
  if {$name in $occupied} {
    lappend shapes [rect $strip] [rect $leg]
  }
  if {[$layer getType] in {ROUTING CUT}} {
    lappend shapes [rect $notch]
  }
  if {[llength $shapes]} {
    lappend lines "    LAYER $name ;" {*}$shapes
  }
}
lappend lines "  END"
set text [string replace $text [expr {[lindex $obstructions 0] + 1}] [expr {[lindex $obstructions 1] - 1}] [join $lines \n]]

set file [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $file $text
close $file
