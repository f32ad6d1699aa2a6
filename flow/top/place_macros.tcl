# transmit buffers fill the west half of the columns and receive buffers the
# east half, south row first; even columns are mirrored so that each pair's pins
# face the logic column between them
set sram_order {request 0 request 1 response 0 line 0 line 1 line 2 line 3 line 4 line 5 line 6 line 7}
set site_width 0.054
set pair_pitch [snap_up [expr {2 * $sram_width + $logic_column + $site_width}] $site_width]

set srams {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $sram_master} continue
  set name [$inst getName]
  if {![regexp {u_(transmit|receive)_(request|response|line)\.g_slice\\?\[(\d+)\\?\]} $name -> buffer kind slice]} {
    error "macros: $name names no buffer and slice"
  }
  dict set srams $buffer $kind $slice $name
}

set placed 0
foreach buffer {transmit receive} half {0 1} {
  set place 0
  foreach {kind slice} $sram_order {
    if {![dict exists $srams $buffer $kind $slice]} continue
    set name [dict get $srams $buffer $kind $slice]
    set half_columns [expr {$sram_columns / 2}]
    set row [expr {$place / $half_columns}]
    set column [expr {$half * $half_columns + $place % $half_columns}]
    set pair [expr {$column / 2}]
    set x [snap [expr {$leg_edge + $pair * $pair_pitch}] $site_width]
    if {$column % 2} {
      set x [snap_up [expr {$x + $sram_width + $logic_column}] $site_width]
      set orient R0
    } else {
      set orient MY
    }
    set y [expr {$band_top + $leg_south_zone + $row * $sram_row_pitch}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
    incr place
    incr placed
  }
}
if {$placed != 22} { error "macros: placed $placed of 22" }
