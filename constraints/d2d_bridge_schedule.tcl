# Scheduled clock offsets at the top, in ps against the mean fclk arrival at
# the top's own registers at the slow corner. flow/top/schedule.tcl builds
# each one after the tree and checks it after routing. Each entry names the
# clock pins that it moves, the delay cell of its chain, its reason and the
# path that pays for it.
set clock_schedule {
  {
    name fabric_transmit_capture
    offset 70
    sinks {u_fabric_capture.tx_*/CLK}
    cell BUFx2_ASAP7_75t_L
    reason "The transmit channels' valid and data are taken on the falling edge, 400 ps after the rising edge that the fabric launches them on, so the input buffer and the wire from the leg's north edge had 30 ps. At the tree they missed by 58 ps at the slow corner."
    pays "The half cycle from these registers to the transmit buffers' input registers and write data, inside the leg."
  }
}
