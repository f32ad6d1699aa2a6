The ECO stage's fast round on clean-4 (clean-4-eco4)
====================================================

In run clean-4 the ECO stage's fast round repaired the 46 hold misses at FF
on its estimate (+2.0 ps), but its route check still found a violation after
the second check, and after the third in run clean-4-eco3, so the round gave
way to its threshold swaps and sign-off read hold -19.5 ps at FF. The last
violation of clean-4-eco3 was a corner spacing on M5 between a net that the
round routed and a kept one::

   routed Corner Spacing M5 (172.7760, 166.0690) - (172.8000, 166.0690) net:_09428__port1_net net:net18579

The router does not check corner spacing against the kept wires, which it
sees as special wiring, so ``flow/top/eco_route.tcl`` marks each convex
corner of a kept wire near the routed nets with an obstruction of 1 nm. It
marked M2 to M4 only. The run marks M2 to M7 and repeats the fast round of
clean-4 on clean-4's slow-round database (``5_3_1_eco.odb``, 5 threads)
with three route checks.

::

   eco: 38502 nets held (841854 shapes, 173114 corners marked), 149 nets to route
   eco: 21 nets in the router's violations: VSS _00791_ _00828_ _00917_ ...
   eco: 8 new cells taken out again for the router's violations
   eco check: 151 violations in the tiles, 25 between a routed net and another shape
   eco check: 127 violations in the tiles, 1 between a routed net and another shape
   eco check: 163 violations in the tiles, 0 between a routed net and another shape, 5 within one routed net
   eco check: clean, build/top/5_3_2_eco_routed.odb becomes build/top/5_3_2_eco.odb

The marks on M2 to M4 alone gave 158,470 corners in clean-4. With M2 to M7
the route converged at the third check, which the flow now makes
(``TOP_ECO_PASSES`` = 3). The eight cells that the first route could not
place without a violation, some of them against VSS, were taken out again,
so their endpoints keep their misses.

==========================================  ===================  ===================
first fast round, flow's extraction         clean-4              clean-4-eco4
==========================================  ===================  ===================
fast round                                  fell back to swaps   kept, 67 new cells
hold WNS, FF                                -19.53 ps            -17.71 ps
hold TNS, FF                                -349.1 ps            -67.2 ps
endpoints listed as missed, FF              40 (20 a group)      6
hold WNS, SS                                +3.67 ps             +11.05 ps
setup WNS, SS                               +0.48 ps             +0.47 ps
==========================================  ===================  ===================

A second fast round on that result (5 threads) added 8 cells, took 3 of
them out again for the same cause, and its route was clean at the second
check, after one fix pass::

   eco: 6 nets in the router's violations: _03044_ _08188_ net25050 net25053 net25055 {tx_dat_data\[49\]}
   eco: 3 new cells taken out again for the router's violations
   eco check: clean, build/top/5_3_3_eco_routed.odb becomes build/top/5_3_3_eco.odb

It left hold at FF at -14.55 ps on ``u_dispatch.stage_credit[10]``, whose
hold cell was taken out in both rounds (an end-of-line keep-out against VSS
on M3 near x = 259.5 um), and -0.91 ps on ``u_regfile.ready_wait[3]``'s scan
input (TNS -15.5 ps). Hold at SS read +13.88 ps and setup +0.47 ps. The flow
now makes this second fast round.

Not run: the final stage, GDS and sign-off of either database. The cell
that the router cannot place beside VSS needs another site or another pin
of the path, which neither round tries.
