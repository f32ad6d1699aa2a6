source scripts/checks/common.tcl

set kind [setting FAULT_KIND]
set block [read_database [setting FAULT_INPUT]]

switch $kind {
  port_moved {
    # u_port3 five microns east, so its west channel widens past the limit
    set inst [$block findInst u_port3]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 5 * [$block getDbUnitsPerMicron]}] $y
    $inst setPlacementStatus $status
  }
  slvt_swapped {
    set swapped 0
    foreach inst [$block getInsts] {
      if {[cell_role [$inst getMaster]] ne "logic"} continue
      set name [regsub {_ASAP7_75t_[RL]$} [[$inst getMaster] getName] _ASAP7_75t_SL]
      set master [[ord::get_db] findMaster $name]
      if {$master ne "NULL" && [$inst swapMaster $master]} { incr swapped }
    }
    puts "swapped $swapped cells to slvt"
  }
  hold_renamed {
    # a fifth of the cell area renamed as if hold repair had made it
    set total 0.0
    foreach inst [$block getInsts] {
      if {[cell_role [$inst getMaster]] eq "logic"} { set total [expr {$total + [master_area [$inst getMaster]]}] }
    }
    set renamed 0.0
    set index 0
    foreach inst [$block getInsts] {
      if {$renamed > 0.2 * $total} break
      if {[cell_role [$inst getMaster]] ne "logic" || [string match clkbuf_* [$inst getName]]} continue
      $inst rename hold_planted_[incr index]
      set renamed [expr {$renamed + [master_area [$inst getMaster]]}]
    }
    puts "renamed $index cells"
  }
  default {
    error "unknown fault $kind"
  }
}

write_db [setting FAULT_OUTPUT]
