# usage: tclsh liberty_shift.tcl INPUT OUTPUT PIN TIMING_TYPE PS
# copies a Liberty view with the delays or constraints of one arc of PIN
# moved by PS, the arc named by its timing type (setup_rising, hold_rising,
# rising_edge); transitions stay
lassign $argv input output pin type shift

set file [open $input]
set text [read $file]
close $file

set start [string first "pin(\"$pin\") \{" $text]
if {$start < 0} { error "$input has no pin $pin" }
set end [string first "    pin(" $text [expr {$start + 1}]]
if {$end < 0} { set end [string length $text] }
set group [string range $text $start [expr {$end - 1}]]

# the values of the first timing group of that type
set arc [string first "timing_type : $type;" $group]
if {$arc < 0} { error "pin $pin has no $type arc" }
set arc_end [string first "timing()" $group $arc]
if {$arc_end < 0} { set arc_end [string length $group] }
set body [string range $group $arc [expr {$arc_end - 1}]]
set moved 0
set position 0
while {[regexp -indices -start $position {(?:cell_rise|cell_fall|rise_constraint|fall_constraint)\([^)]*\) \{[^\}]*?values\("([^"]*)"\)} $body -> span]} {
  lassign $span from to
  set values [lmap value [split [string range $body $from $to] ,] { format %.5f [expr {[string trim $value] + $shift}] }]
  set body [string replace $body $from $to [join $values ,]]
  set position [expr {$from + [string length [join $values ,]]}]
  incr moved
}
if {!$moved} { error "the $type arc of $pin has no values" }
set group [string replace $group $arc [expr {$arc_end - 1}] $body]
set text [string replace $text $start [expr {$end - 1}] $group]

set file [open $output w]
puts -nonewline $file $text
close $file
puts "moved $moved tables of the $type arc of $pin by $shift ps"
