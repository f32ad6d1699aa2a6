The macro tree's delay at the top's tree stage (top-tree-macro)
===============================================================

The tree stage adds delay buffers at the root of the macros' clock tree
until its placed offset stands 26 ps later than the schedule, because run
top-route-5 had routed that tree 26 ps earlier than placed. In run clean-4
the stage added one BUFx4 and built -2.8 ps against the plan of -35 ps,
routing moved it by about 7 ps only (-21.6 ps by ``make checks-schedule``),
and on the active edge the macros were clocked 7.7 ps before the registers
that feed them (``runs/d2d_bridge_clock_reading.rst``). The macros want
50 ps of hold, and 1,096 of the SS hold repair's 2,642 buffers went on their
inputs.

The run took clean-4's placed database and ran the tree, setup and hold
stages of commit 978cbf5 with the allowance removed (5 threads).

::

   cts: macro tree of 2 rows under clkbuf_regs_0_fclk, mean offset -38.8 ps against -35 ps planned, 0 delay buffers
   [INFO RSZ-0046] Found 1236 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1788 hold buffers.
   schedule sram_clock planned -35 ps measured -50.1 ps MISS

========================================  =============  ================
figure, tree and setup stages, SS         c76e214        top-tree-macro
========================================  =============  ================
macro tree delay buffers                  1              0
hold endpoints at SS before the repair    2,172          1,236
hold buffers at SS                        2,642 (cap)    1,788
hold WNS at SS after the repair           +3.29 ps       +5.02 ps
hold buffers at FF (next stage)           1,873          1,809
setup WNS after the stage                 +12.33 ps      +10.12 ps
========================================  =============  ================

The flow's measure at the end of the stage (-50.1 ps) takes the later edge
and counts the scheduled sinks. With routing about 7 ps earlier again, the
routed offset would stand near -57 ps by the check's measure, outside the
old plan's 15 ps, so the plan is now -45 ps (-26 ps at FF). That figure is
a prediction: the tree has not been routed.

Not run: the global and detailed route, extraction and sign-off of this
database, and the hold share that it gives.
