source scripts/checks/common.tcl

run_check slvt_share {
  set level [setting CHECK_LEVEL]
  set limit [setting CHECK_LIMIT_PCT]
  set block [read_database [setting CHECK_ODB]]

  # logic cells only: taps, fill, decap and macros are left out
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[cell_role $master] ne "logic"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
  }
  if {!$cells} {
    error "no standard cells in the database"
  }
  set share [expr {100.0 * $slvt / $cells}]
  check ${level}_slvt_share [pct $share] <=${limit}% [expr {$share <= $limit}]
}
