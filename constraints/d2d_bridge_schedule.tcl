# Scheduled clock offsets at the top, in ps against the mean fclk arrival at
# the top's own registers. flow/top/schedule.tcl builds each one after the
# tree and checks it after routing. Each entry names the clock pins that it
# moves, the delay cell of its chain, its reason and the path that pays for
# it.
# An offset is planned at the slow corner, where the paths that it serves
# bind. It is the delay of a buffer chain, or of one tree branch against
# another, and scales with the corner: at 20 ps of input slew and 2.88 fF
# the kit's Liberty gives BUFx2_ASAP7_75t_L 27.6 ps rising and 29.2 ps
# falling at SS, 15.9 and 17.0 ps at FF (0.58 of SS), so each fast offset is
# 0.58 times the slow one.
# An entry's route_shift is what routing added to its offset after the tree
# stage's estimate, read on the rising edge in run top-11 (the tree stage's
# database against the schedule check): +17.3 ps for the credit return
# chain (152.4 built, 169.7 routed) and -11.0 ps for the macro tree (-13.0
# built, -24.0 routed). The tree stage builds each one to its offset less
# that shift.
set clock_schedule {
  {
    name credit_return_capture
    offset 150
    fast_offset 87
    sinks {u_credit_pool_*.return_sum*/CLK}
    cell BUFx2_ASAP7_75t_L
    route_shift 17
    reason "The credit returns of the far ports cross the band and the pools' four-way sum in the half cycle after the ports' output budget. At the global route of run top-groute-6 they missed setup by up to 126.9 ps from u_port3 (22 of the 24 sum registers), with the capture registers clocked 60 ps before the ports' flops."
    pays "The sum registers into the pool and its flags, which had 426.5 ps of setup slack in the same run, and hold into the sum registers, which had 276.7 ps at the slow corner."
  }
  {
    name sram_clock
    offset -75
    fast_offset -44
    sinks {u_*.g_slice*.u_sram.u_macro/rclk u_*.g_slice*.u_sram.u_macro/wclk}
    cell none
    route_shift -11
    reason "The macros want 50 ps of hold on every input at every corner. Hung on the register tree's leaves, they were clocked about 100 ps after the registers that feed them at the slow corner and 55 ps at the fast one, so hold missed by up to 75 ps there and hold repair took about five buffers an input. Built by the tree stage as a tree of the macros' own, a buffer a row and a buffer a macro, rooted ahead of the register tree's delay buffers and brought to the offset by delay buffers of its own. At -35 ps the macros were clocked 8 ps before their registers on the active edge (run clean-4), and at -45 ps the hold repair at SS took 1,788 buffers in place of 2,642 (run top-tree-macro). Taken along by the register tree's delay buffers, the tree routed at -24.0 ps in run top-11, and the macros' write data took about 2,000 hold buffers. On that run's tree stage, before hold repair, 1,348 of the 3,168 macro inputs missed hold at FF, by up to 40 ps, with the macros 9 ps ahead of their registers, so the offset is planned at -75 ps (about 45 ps at FF)."
    pays "The paths into the macros: the receive buffers' write data from the return-bus registers and their pointers, the transmit buffers' read address from dispatch, and the transmit write data from the fabric input registers. Their least setup slack at SS was 79.1 ps in run top-11, with the macros 24 ps ahead."
  }
  {
    name divider_clock
    offset -300
    fast_offset -174
    sinks {u_clock_div2.u_divider_reg/CLK}
    cell none
    reason "aclk starts at the divider, so the divider takes fclk from a branch of its own at the north end of the fclk channel, ahead of the register tree, and aclk reaches its registers near its insertion target. Hung on the register tree, the divider was clocked about 200 ps later and aclk arrived at 681.5 ps (run top-route-5). The offset is the branch against the register tree as the tree stage builds them: in run clean-8 the divider was clocked at 296.4 ps at SS and 204.6 ps at FF (flat timing), and the top's registers at 472.7 and 298.6 ps on the mean. The branch has since lost the repeater beside its BUFx12f driver (about 25 ps at SS, 14.5 at FF), and the register tree takes about 70 ps more at SS (two delay buffers of 35 ps) and 41 ps at FF, to meet the ports' flops. Planned from that at -270 and -150 ps, the branch routed at -319.1 and -185.4 ps in run top-9 (the schedule check), where the register tree took five delay buffers: the branch cannot be made later without taking aclk over its 420 ps insertion limit (375.1 ps in top-9), so the plan is the branch as built, and the fast offset is 0.58 of the slow one. Since commit f3f7bf0 the branch is SLVT like the trunk beside it, and the register tree follows the ports' flops, which that trunk brings 35 ps earlier: the tree stage built the branch at -317.8 ps on its estimate, and it routed at -299.4 and -164.7 ps in run top-14. An SLVT branch cannot be made earlier, and the register tree made later would take the hold of the ports' paths into the top, so the plan is again the branch as built, -300 ps and 0.58 of it at FF."
    pays "Setup of the divider's reset release from u_divider_sync, whose flops take the register tree's clock."
  }
}
