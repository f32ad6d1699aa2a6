set input build/top/2_floorplan.odb
source flow/top/load.tcl

# flops to their scan twins. The divider's kit flop is kept so that aclk
# divides in shift, and the reset synchronizers have asynchronous resets and
# no scan twin.
source scripts/scan_swap.tcl
set swap [scan_swap {*u_clock_div2.u_divider_reg} TIELOx1_ASAP7_75t_L L]
puts "scan: [dict get $swap swapped] swapped, [dict get $swap kept] kept, skipped [dict get $swap skipped]"

global_connect
check_stage
write_db build/top/2_1_scan.odb
