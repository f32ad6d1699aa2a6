# plain flop to scan twin of the same edge, drive and Vt
proc scan_twin_name {master_name} {
  if {[regexp {^DFF([HL])QNx(\d+)(_ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
    return SDF${edge}x${drive}$suffix
  }
  return ""
}

proc is_plain_sequential {master_name} {
  return [regexp {^(DFF|DHL|DLL)} $master_name]
}

# ASAP7 has no scan_replace, so each flop is rebuilt by odb as its twin on the
# same nets. Flops with an asynchronous set or reset have no twin and are
# counted as skipped, and instances that match a pattern in keep stay plain.
# SE and SI of every new flop share one tie net until the chains are stitched.
proc scan_swap {keep tie_cell tie_pin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set counts [dict create swapped 0 kept 0 skipped {}]

  set tie_master [$db findMaster $tie_cell]
  if {$tie_master eq "NULL"} {
    error "scan_swap: tie cell $tie_cell is not in the database"
  }
  set tie_net [odb::dbNet_create $block scan_tie_lo]
  if {$tie_net eq "NULL"} {
    error "scan_swap: net scan_tie_lo exists already"
  }
  set tie [odb::dbInst_create $block $tie_master scan_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net

  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![is_plain_sequential $master_name]} continue
    set inst_name [$inst getName]

    set kept 0
    foreach pattern $keep {
      if {[string match $pattern $inst_name]} { set kept 1 }
    }
    if {$kept} {
      dict incr counts kept
      continue
    }

    set twin_name [scan_twin_name $master_name]
    set twin [expr {$twin_name eq "" ? "NULL" : [$db findMaster $twin_name]}]
    if {$twin eq "NULL"} {
      dict update counts skipped skipped { dict incr skipped $master_name }
      continue
    }

    set scan [odb::dbInst_create $block $twin ${inst_name}__scan]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      set pin [[$iterm getMTerm] getName]
      set twin_iterm [$scan findITerm $pin]
      if {$twin_iterm eq "NULL"} {
        error "scan_swap: $twin_name has no pin $pin of $master_name"
      }
      $twin_iterm connect $net
    }
    [$scan findITerm SE] connect $tie_net
    [$scan findITerm SI] connect $tie_net

    if {[$inst isPlaced]} {
      $scan setOrient [$inst getOrient]
      $scan setLocation {*}[$inst getLocation]
      $scan setPlacementStatus [$inst getPlacementStatus]
    }
    odb::dbInst_destroy $inst
    $scan rename $inst_name
    dict incr counts swapped
  }

  # the repairs would otherwise buffer the tie net, which is rewired later
  $tie_net setDoNotTouch 1
  return $counts
}
