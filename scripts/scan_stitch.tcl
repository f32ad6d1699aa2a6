# scan flops on the tie net that scan_swap left, by clock edge
proc scan_chain_flops {clock edge tie_net} {
  set flops {}
  foreach cell [all_registers -cells -${edge}_clock [get_clocks $clock]] {
    set inst [sta::sta_to_db_inst $cell]
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL"} continue
    if {[[$si getNet] getName] eq [$tie_net getName]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return $iterm
    }
  }
  error "scan_stitch: [$inst getName] has no output"
}

# the flop that a synchronizer's first stage feeds, through at most three gates
proc next_stage {first pool_name} {
  upvar 1 $pool_name pool
  set nets [list [[output_iterm $first] getNet]]
  for {set depth 0} {$depth < 4} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        if {[info exists pool([$inst getName])]} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            return $inst
          }
          continue
        }
        if {[$inst findITerm CLK] ne "NULL"} continue
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT"} { lappend next_nets [$output getNet] }
        }
      }
    }
    set nets $next_nets
  }
  error "scan_stitch: no second stage found after [$first getName]"
}

proc clock_net_name {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Greedy nearest-neighbour order over bins of BIN dbu, from X Y. The walk
# takes every flop on one clock net before it moves on, since neighbours on
# one leaf of the tree share its delay and need no hold buffer between them.
# A synchronizer's first stage is always followed by its second stage, so
# that it feeds nothing else and never ends a chain.
proc nearest_order {flops x y bin first_stages} {
  array set pool {}
  foreach inst $flops { set pool([$inst getName]) $inst }

  array set follower {}
  foreach inst $flops {
    set name [$inst getName]
    foreach pattern $first_stages {
      if {[string match $pattern $name]} {
        set follower($name) [next_stage $inst pool]
        break
      }
    }
  }
  array set followed {}
  foreach name [array names follower] { set followed([$follower($name) getName]) 1 }

  array set bins {}
  array set members {}
  array set place {}
  set count 0
  foreach inst $flops {
    set name [$inst getName]
    if {[info exists followed($name)]} continue
    lassign [inst_center $inst] cx cy
    set key [expr {$cx / $bin}],[expr {$cy / $bin}]
    lappend bins($key) $inst
    lappend members([clock_net_name $inst]) $inst
    set place($name) [list $cx $cy $key]
    incr count
  }
  set span 0
  foreach key [array names bins] {
    lassign [split $key ,] bx by
    set span [expr {max($span, abs($bx - $x / $bin), abs($by - $y / $bin))}]
  }

  set order {}
  set group ""
  while {$count > 0} {
    set best ""
    set best_distance 0

    # nearest on the current clock net
    if {$group ne "" && [llength $members($group)]} {
      foreach inst $members($group) {
        lassign $place([$inst getName]) px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance
            || ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
          set best $inst
          set best_distance $distance
        }
      }
    }

    # else nearest anywhere
    if {$best eq ""} {
      set cbx [expr {$x / $bin}]
      set cby [expr {$y / $bin}]
      for {set ring 0} {$ring <= 2 * $span + 2} {incr ring} {
        if {$best ne "" && ($ring - 1) * $bin > $best_distance} break
        for {set bx [expr {$cbx - $ring}]} {$bx <= $cbx + $ring} {incr bx} {
          for {set by [expr {$cby - $ring}]} {$by <= $cby + $ring} {incr by} {
            if {max(abs($bx - $cbx), abs($by - $cby)) != $ring} continue
            if {![info exists bins($bx,$by)]} continue
            foreach inst $bins($bx,$by) {
              lassign $place([$inst getName]) px py
              set distance [expr {abs($px - $x) + abs($py - $y)}]
              if {$best eq "" || $distance < $best_distance
                  || ($distance == $best_distance && [string compare [$inst getName] [$best getName]] < 0)} {
                set best $inst
                set best_distance $distance
              }
            }
          }
        }
      }
      set group [clock_net_name $best]
    }

    set name [$best getName]
    set key [lindex $place($name) 2]
    set index [lsearch -exact $bins($key) $best]
    set bins($key) [lreplace $bins($key) $index $index]
    set index [lsearch -exact $members($group) $best]
    set members($group) [lreplace $members($group) $index $index]
    incr count -1

    lappend order $best
    if {[info exists follower($name)]} {
      lappend order $follower($name)
      lassign [inst_center $follower($name)] x y
    } else {
      lassign $place($name) x y
    }
  }
  return $order
}

proc port_buffer {block master name port_net inner_net direction} {
  set buffer [odb::dbInst_create $block $master $name]
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $port_net
  }
  set bterm [lindex [$port_net getBTerms] 0]
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# net that the scan enable port drives through its input buffer, if it has one
proc enable_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $port"
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Each chain is a dict of name, clock, scan_in and scan_out (port names).
# Falling-edge flops lead each chain, and every flop's output feeds the next
# one's SI. Clock gates whose SE is tied low get the scan enable, so that the
# registers behind them shift. Returns each chain's order and inversions.
proc scan_stitch {chains enable tie_net_name buffer_name first_stages} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set tie_net [$block findNet $tie_net_name]
  if {$tie_net eq "NULL"} {
    error "scan_stitch: no net $tie_net_name"
  }
  set buffer_master [$db findMaster $buffer_name]
  if {$buffer_master eq "NULL"} {
    error "scan_stitch: no cell $buffer_name"
  }
  set enable_net [enable_net $block $enable]
  $tie_net setDoNotTouch 0
  set bin [expr {4 * [$block getDbUnitsPerMicron]}]

  # clock gates tied out of scan
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq "NULL" || $net eq $enable_net} continue
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} {
      $se connect $enable_net
      incr gates
    }
  }

  set result [dict create gates $gates enable [$enable_net getName]]
  foreach chain $chains {
    set name [dict get $chain name]
    set clock [dict get $chain clock]
    set in_bterm [$block findBTerm [dict get $chain scan_in]]
    set out_bterm [$block findBTerm [dict get $chain scan_out]]
    if {$in_bterm eq "NULL" || $out_bterm eq "NULL"} {
      error "scan_stitch: chain $name lacks its ports"
    }

    set box [$in_bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set order {}
    foreach edge {fall rise} {
      set flops [scan_chain_flops $clock $edge $tie_net]
      if {![llength $flops]} continue
      set part [nearest_order $flops $x $y $bin $first_stages]
      lassign [inst_center [lindex $part end]] x y
      lappend order {*}$part
    }
    if {![llength $order]} {
      error "scan_stitch: chain $name has no scan flops on clock $clock"
    }

    # scan in
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$in_bterm getName]]
      $in_bterm connect $in_net
    }
    set previous [odb::dbNet_create $block scan_${name}_in]
    port_buffer $block $buffer_master scan_${name}_in_buffer $in_net $previous in

    # chain
    set inversions 0
    set index 0
    foreach inst $order {
      [$inst findITerm SE] connect $enable_net
      [$inst findITerm SI] connect $previous
      set output [output_iterm $inst]
      if {[$output getNet] eq "NULL"} {
        set net [odb::dbNet_create $block scan_${name}_$index]
        $output connect $net
      }
      set previous [$output getNet]
      if {[string match *N [[$output getMTerm] getName]]} {
        incr inversions
      }
      incr index
    }

    # scan out, off the constant that held it
    $out_bterm disconnect
    set out_net [$block findNet [$out_bterm getName]]
    if {$out_net ne "NULL"} {
      $out_net rename [$out_bterm getName]_tie
    }
    set out_net [odb::dbNet_create $block [$out_bterm getName]]
    $out_bterm connect $out_net
    port_buffer $block $buffer_master scan_${name}_out_buffer $out_net $previous out

    dict set result $name [dict create order $order inversions $inversions clock $clock]
  }

  # drop the tie cells that no longer drive anything
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set iterms [$net getITerms]
    if {[llength $iterms] != 1 || [llength [$net getBTerms]]} continue
    set inst [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  return $result
}

proc write_scan_chains {result file_name} {
  set file [open $file_name w]
  puts $file "# chain length inversions first last, written by scripts/scan_stitch.tcl"
  dict for {name chain} $result {
    if {$name in {gates enable}} continue
    set order [dict get $chain order]
    puts $file [format "%s %d %d %s %s" $name [llength $order] [dict get $chain inversions] \
      [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  close $file
}

# flops of a stitched chain, from its scan input through the SI pins and the
# chain's own port buffers
proc traced_chain {block name scan_in} {
  set net [[$block findBTerm $scan_in] getNet]
  set order {}
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
        lappend order $inst
        break
      }
      if {[$inst getName] eq "scan_${name}_in_buffer"} {
        set next $inst
        break
      }
    }
    if {$next eq ""} break
    set net [[output_iterm $next] getNet]
  }
  return $order
}

# Chains walked again once the tree is built, so that they follow its leaves.
# Only SI pins and the output buffer move, so the function, the lengths and
# the inversions stay as stitched.
proc scan_reorder {chains first_stages} {
  set block [ord::get_db_block]
  set bin [expr {4 * [$block getDbUnitsPerMicron]}]
  set result [dict create]
  foreach chain $chains {
    set name [dict get $chain name]
    set old [traced_chain $block $name [dict get $chain scan_in]]
    set in_buffer [$block findInst scan_${name}_in_buffer]
    set out_buffer [$block findInst scan_${name}_out_buffer]
    if {$in_buffer eq "NULL" || $out_buffer eq "NULL"} {
      error "scan_reorder: chain $name is not stitched"
    }
    lassign [inst_center $in_buffer] x y
    set order {}
    set falling {}
    set rising {}
    foreach inst $old {
      if {[string match SDFL* [[$inst getMaster] getName]]} {
        lappend falling $inst
      } else {
        lappend rising $inst
      }
    }
    foreach part [list $falling $rising] {
      if {![llength $part]} continue
      set walked [nearest_order $part $x $y $bin $first_stages]
      lassign [inst_center [lindex $walked end]] x y
      lappend order {*}$walked
    }

    set previous [[$in_buffer findITerm Y] getNet]
    set inversions 0
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [output_iterm $inst]
      set previous [$output getNet]
      if {[string match *N [[$output getMTerm] getName]]} {
        incr inversions
      }
    }
    [$out_buffer findITerm A] connect $previous
    if {[llength [traced_chain $block $name [dict get $chain scan_in]]] != [llength $old]} {
      error "scan_reorder: chain $name lost flops"
    }
    dict set result $name [dict create order $order inversions $inversions clock [dict get $chain clock]]
  }
  return $result
}
