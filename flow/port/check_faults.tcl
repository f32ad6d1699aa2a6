source flow/port/stage.tcl

# each stage check must fail on a database or constraint with one fault
# planted, made in scratch files and in this session only
set scratch $::env(PORT_OUTPUT)
file mkdir $scratch
set caught 0
set missed 0

proc expect_failure {name script} {
  if {[catch {uplevel 1 $script} message]} {
    puts "caught $name: $message"
    incr ::caught
  } else {
    puts "missed $name"
    incr ::missed
  }
}

proc sdc_variant {name from to} {
  set file [open constraints/d2d_port_func.sdc]
  set text [read $file]
  close $file
  if {[string first $from $text] < 0} {
    error "sdc_variant $name: no '$from' in the SDC"
  }
  set path $::scratch/$name.sdc
  set file [open $path w]
  puts -nonewline $file [string map [list $from $to] $text]
  close $file
  return $path
}

read_stage_input
set block [ord::get_db_block]

# for the floorplan check: two FDI pins swapped
set first [lindex [[$block findBTerm {fdi_lp_data[0]}] getBPins] 0]
set second [lindex [[$block findBTerm {fdi_lp_data[1]}] getBPins] 0]
set first_box [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set shift [expr {[$second_box xMin] - [$first_box xMin]}]
foreach {bpin box offset} [list $first $first_box $shift $second $second_box [expr {-$shift}]] {
  set layer [$box getTechLayer]
  set rectangle [list [expr {[$box xMin] + $offset}] [$box yMin] [expr {[$box xMax] + $offset}] [$box yMax]]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer {*}$rectangle
}
write_db $scratch/pin_moved.odb

# a name that matches nothing
set misnamed [sdc_variant misnamed {get_ports test_mode} {get_ports test_mod}]
expect_failure "constraint matching nothing" { read_constraints $misnamed }

# an output without an output delay
read_constraints constraints/d2d_port_func.sdc
unset_output_delay -clock fclk [get_ports {rx_rsp_data[0]}]
expect_failure "unconstrained endpoint" { check_constraints }

# registers without a clock
read_constraints constraints/d2d_port_func.sdc
delete_clock [get_clocks pclk]
expect_failure "unclocked registers" { check_constraints }
read_constraints constraints/d2d_port_func.sdc

# a supply pin that no rule connects
set inst [lindex [$block getInsts] 100]
$block clearGlobalConnect
[$inst findITerm VDD] disconnect
expect_failure "unconnected supply pin" { check_supplies }

# a macro across the core's edge
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
set macro [odb::dbInst_create $block [[ord::get_db] findMaster fakeregfile_128x64] scratch_macro]
$macro setLocation 0 0
$macro setPlacementStatus FIRM
expect_failure "illegal macro placement" { check_macros }
odb::dbInst_destroy $macro

puts "faults caught $caught, missed $missed"
if {$missed} {
  error "$missed planted faults were not caught"
}
