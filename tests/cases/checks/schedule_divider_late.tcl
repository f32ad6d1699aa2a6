# the divider's flop 200 ps late, which no built tree gives
set clock_schedule {
  {name divider_late offset 200 fast_offset 116 sinks {u_clock_div2.u_divider_reg/CLK} cell BUFx2_ASAP7_75t_L
   reason {planted fault, the divider has no offset}}
}
