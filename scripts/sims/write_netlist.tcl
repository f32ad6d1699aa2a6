read_db $::env(SIMS_DB)
set block [ord::get_db_block]

# driver of a net through buffers and inverters: {port NAME INVERSIONS} or {pin INSTANCE PIN INVERSIONS}
proc trace_driver {net} {
  set inversions 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [list none [$net getName] $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      return [list pin [$inst getName] [[$driver getMTerm] getName] $inversions]
    }
  }
  return [list none NULL $inversions]
}

# planted fault: the scan input of a flop some steps up the chain from a given one is tied low
if {[info exists ::env(SIMS_CUT_FLOP)]} {
  set flop $::env(SIMS_CUT_FLOP)
  set steps $::env(SIMS_CUT_STEPS)
  set inst [$block findInst $flop]
  if {$inst eq "NULL"} {
    error "write_netlist: no flop $flop to cut the chain at"
  }
  for {set step 0} {$step < $steps} {incr step} {
    set source [trace_driver [[$inst findITerm SI] getNet]]
    if {[lindex $source 0] ne "pin"} {
      error "write_netlist: the chain above $flop ends after $step steps at [join $source { }]"
    }
    set inst [$block findInst [lindex $source 1]]
  }
  set tie_net [odb::dbNet_create $block sims_cut_tie]
  set tie_master NULL
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[string match TIELOx1_ASAP7_75t_* [$master getName]]} {
        set tie_master $master
      }
    }
  }
  set tie [odb::dbInst_create $block $tie_master sims_cut_tie_cell]
  [$tie findITerm L] connect $tie_net
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect $tie_net
  puts "chain cut: SI of [$inst getName] tied low, $steps flops above $flop"
}

# drivers of the scan outputs and of the blocks' scan inputs
if {[info exists ::env(SIMS_LINKS)]} {
  set handle [open $::env(SIMS_LINKS) w]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[string match scan_in* $pin]} {
        puts $handle "[$inst getName]/$pin [join [trace_driver [$iterm getNet]] { }]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      puts $handle "[$bterm getName] [join [trace_driver [$bterm getNet]] { }]"
    }
  }
  close $handle
}

# taps, fillers and end caps have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW BLOCK}} {
      lappend physical [$master getName]
    }
  }
}

# verilog keeps instances and nets in one name space (scan_tie_lo is both)
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$block findNet $name] ne "NULL"} {
    $inst rename ${name}_cell
    puts "instance $name renamed ${name}_cell, the name of a net"
  }
}

write_verilog -remove_cells $physical $::env(SIMS_NETLIST)

# scan flops, for the chain record's total
set scan 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan
  }
}
set handle [open $::env(SIMS_NETLIST).flops w]
puts $handle $scan
close $handle
puts "netlist [$block getName]: [llength [$block getInsts]] instances, $scan scan flops,\
  [llength $physical] physical masters left out"
