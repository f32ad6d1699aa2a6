source scripts/checks/common.tcl

run_check hold_share {
  set level [setting CHECK_LEVEL]
  set limit [setting CHECK_LIMIT_PCT]
  set hold_pattern [setting CHECK_HOLD_PATTERN]
  set hold_masters [setting CHECK_HOLD_MASTERS]
  set tree_pattern [setting CHECK_TREE_PATTERN]
  set block [read_database [setting CHECK_ODB]]

  set cell_area 0.0
  set hold_area 0.0
  set hold_cells 0
  set tree_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_role $master] ne "logic"} continue
    set area [master_area $master]
    set cell_area [expr {$cell_area + $area}]
    # the port flow also turns input buffers into the kit's hold buffers,
    # which count whole
    if {[string match $hold_pattern [$inst getName]] || [string match $hold_masters [$master getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_cells
    }
    if {[string match $tree_pattern [$inst getName]]} { incr tree_cells }
  }

  # hold repair follows the clock tree, so a database without a tree has
  # not been repaired and its share would read as a false zero
  if {!$tree_cells} {
    error "no clock tree cells ($tree_pattern) in the database, so hold repair has not run"
  }
  set share [expr {100.0 * $hold_area / $cell_area}]
  puts [format "hold cells %d, %.1f of %.1f um2" $hold_cells $hold_area $cell_area]
  check ${level}_hold_share [pct $share] <=${limit}% [expr {$share <= $limit}]
}
