Slew repair at the top's global route (top-groute-slew)
=======================================================

Run clean-4 signed off the top with 94 pins over the 320 ps slew limit at
SS, worst 486 ps. Nearly all of them are inputs of the placement's repair
buffers in the band's bottom rows, each driven over 100 to 140 um
east-west, and the global route's estimate already read 96 of them. The top
repaired nothing after its global route but threshold swaps, because a full
route after a repair had overflowed in earlier runs.

The run took clean-4's placed database, rebuilt the tree, setup and hold
stages with the flow of commit c76e214 (5 threads), and ran the global
route stage three ways. Each way repairs with ``repair_design -slew_margin
10 -cap_margin 10``, with the case on ``scan_en`` and ``test_mode`` lifted
so that their nets are repaired too.

Incremental route, congestion allowed at its end only::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The first route keeps an overflow of 112 on M7, and the incremental route
stops on it unless ``-allow_congestion`` is given to ``-start_incremental``
as well.

Full route after each repair::

   slew repair 0: 90 slew and capacitance violations
   slew repair 1: 35 slew and capacitance violations
   slew repair 2: 33 slew and capacitance violations
   slew repair 3: 22 slew and capacitance violations

Each full route detours other nets in the band's bottom rows, so the misses
move rather than end. The overflow stayed at 112.

Incremental route with congestion allowed from its start (the flow since
commit e7db394)::

   slew repair 0: 90 slew and capacitance violations
   [INFO RSZ-0038] Inserted 155 buffers in 132 nets.
   slew repair 1: 0 slew and capacitance violations

====================================  ============  ==================
figure, global route estimate, SS     clean-4       top-groute-slew
====================================  ============  ==================
pins over the slew limit              96            0
overflow after the route              114           112
setup WNS after threshold swaps       +5.4 ps       +5.0 ps
buffers added by the stage            0             155
====================================  ============  ==================

Not run: the detailed route, extraction and sign-off of this database. The
global route's estimate read within two pins of sign-off on clean-4, but
whether the 10% margin covers every net that extraction reads above the
estimate is shown only by the next full run.
