# dump_shapes FILE ?HEAT?: the loaded block as boxes for draw.py; with HEAT
# (lines of x0 y0 x1 y1 level) it keeps only the macros, ports and pins
proc dump_shapes {file {heat ""}} {
  set block [ord::get_db_block]
  set out [open $file w]
  set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
  set box [$block getDieArea]
  puts $out "die [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out "notch [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]"
  }
  if {$heat eq ""} {
    foreach row [$block getRows] {
      set box [$row getBBox]
      puts $out "row [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]"
    }
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      set kind [expr {$name eq "d2d_port" ? "port" : "sram"}]
    } elseif {$heat ne ""} {
      continue
    } elseif {[$master isSequential]} {
      set kind flop
    } elseif {[string match BUF* $name]} {
      set kind buffer
    } elseif {[string match TAP* $name]} {
      continue
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $out "$kind [expr {[$box xMin] * $scale}] [expr {[$box yMin] * $scale}] [expr {[$box xMax] * $scale}] [expr {[$box yMax] * $scale}]"
  }
  if {$heat ne ""} {
    foreach line [split [string trim $heat] "\n"] { puts $out "heat $line" }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2 * $scale}]
      set y [expr {([$box yMin] + [$box yMax]) / 2 * $scale}]
      puts $out "pin [expr {$x - 0.3}] [expr {$y - 0.3}] [expr {$x + 0.3}] [expr {$y + 0.3}]"
    }
  }
  close $out
}
