# Clock and slack figures of a top database from the tree stage on, at one
# corner, on the stage's own placement estimate or, with
# TOP_FIGURES_GLOBAL_ROUTE set, on a global route of the session's own. The
# clock figures are those of scripts/checks/clock_tree.tcl and
# scripts/checks/schedule.tcl, which read only the routed netlists: late
# arrival at the edge that each sink takes, the scheduled sinks left out of
# the spread. The ports are their Liberty view here, so their flops are not
# among the sinks.
set corner $::env(TOP_FIGURES_CORNER)
set input $::env(TOP_FIGURES_INPUT)
set ::clock_tree_built 1
set defer_constraints 1
if {$corner eq "fast"} { set top_corners {fast} }
source flow/top/load.tcl
if {[info exists ::env(TOP_FIGURES_GLOBAL_ROUTE)]} {
  source flow/top/route_layers.tcl
  global_route -congestion_iterations 5 -allow_congestion
  estimate_parasitics -global_routing
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
read_top_constraints
source scripts/checks/flat.tcl

proc stage_latencies {clock_name} {
  set clock [get_clocks $clock_name]
  lassign [lmap time [[sta::find_clock $clock_name] waveform] {expr {1e12 * $time}}] rise_time fall_time
  set sinks {}
  foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] { lappend sinks $pin ^ $rise_time }
  foreach pin [all_registers -fall_clock $clock -clock_pins -edge_triggered] { lappend sinks $pin v $fall_time }
  if {$clock_name eq "fclk"} {
    foreach sram [get_cells -quiet -hierarchical -filter "ref_name == fakeregfile_128x64"] {
      foreach pin [get_pins -quiet -of_objects $sram -filter "name == rclk || name == wclk"] { lappend sinks $pin ^ $rise_time }
    }
  }
  set latencies {}
  foreach {pin edge edge_time} $sinks {
    if {[get_property [$pin instance] ref_name] eq "d2d_port"} continue
    set name [get_full_name $pin]
    sta::redirect_string_begin
    report_arrival $pin
    set report [sta::redirect_string_end]
    set found {}
    foreach line [split $report \n] {
      if {![regexp {^\((\S+) (\^|v)\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> line_clock line_edge rise_early rise_late fall_early fall_late]} continue
      if {$line_clock ne $clock_name || $line_edge ne $edge} continue
      foreach value [list $rise_late $fall_late] {
        if {[string is double -strict $value]} { lappend found $value }
      }
    }
    if {[llength $found] != 1} { error "no single arrival of $clock_name $edge at $name" }
    dict set latencies $name [expr {[lindex $found 0] - $edge_time}]
  }
  return $latencies
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# arrivals and spread
set schedule [read_schedule constraints/d2d_bridge_schedule.tcl]
set scheduled {}
dict for {name entry} $schedule {
  foreach pin [lindex $entry 1] { dict set scheduled $pin $name }
}
foreach clock {fclk aclk} {
  set latencies [stage_latencies $clock]
  set kept [dict values [dict filter $latencies script {pin latency} {expr {![dict exists $scheduled $pin]}}]]
  set low [tcl::mathfunc::min {*}$kept]
  set high [tcl::mathfunc::max {*}$kept]
  puts [format "figure %s_%s sinks %d, %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
    $clock $corner [llength $kept] $low $high [mean $kept] [expr {$high - $low}]]
}

# offsets against the top's own fclk registers
set latencies [stage_latencies fclk]
set reference [mean [lmap pin [all_registers -clock fclk -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  expr {[dict exists $latencies $name] && ![string match *u_macro/?clk $name] ? [dict get $latencies $name] : [continue]}
}]]
puts [format "figure reference_%s %.1f ps" $corner $reference]
dict for {name entry} $schedule {
  lassign $entry offset pins fast_offset
  if {$corner eq "fast"} { set offset $fast_offset }
  set measured [expr {[mean [lmap pin $pins {dict get $latencies $pin}]] - $reference}]
  puts [format "figure offset_%s_%s %.1f ps, planned %g ps, %s" $name $corner $measured $offset \
    [expr {abs($measured - $offset) <= 15 ? "within 15 ps" : "off by more than 15 ps"}]]
}

# slack, and across the crossing between fclk and aclk
foreach delay {max min} {
  set ends [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  puts [format "figure %s_%s worst %.1f ps, %d endpoints below zero" $delay $corner \
    [expr {1e12 * [sta::worst_slack_cmd $delay]}] [llength $ends]]
  foreach {from to} {fclk aclk aclk fclk} {
    set end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay] 0]
    puts [format "figure %s_%s_to_%s_%s %.1f ps at %s" $delay $from $to $corner [expr {1e12 * [$end slack]}] [get_full_name [$end pin]]]
  }
}

set holds 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]]} { incr holds }
}
puts "figure hold_buffers $holds"
