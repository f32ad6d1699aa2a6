The top's ECO stage repairing slew (top-eco-slew)
=================================================

Run clean-6's routed top kept 5 slew pins at SS (worst 374.2 ps), which
its global route's estimate had under the limit. A trial gave the ECO
stage's slow round a slew repair after its setup repair, with the global
route's margins (10%) and scan_en and test_mode's case lifted (branch
top-eco-slew, not merged). It ran the round on clean-6's ``5_route.odb``
and its extraction, 4 threads, beside the clean run's sign-off.

::

   eco: 5 slew and capacitance violations
   eco: 31 cells added, moved or resized, 0 threshold swaps, 0 cells removed
   eco: 62 nets to route again
   eco: 15 nets in the router's violations: VDD VSS _03253_ _03257_ _08921_ {far_dat_data\[82\]} ...
   eco: 6 new cells taken out again for the router's violations

The round's three route checks then read 12, 4 and 2 nets to route again
(the fixes between them routed 12 and 6 nets in 1,421 and 1,034 s), so it
gave way to its threshold swaps on the unchanged database, as the fast
rounds have done before::

   eco: route not clean, 0 threshold swaps made on build/top/5_route.odb

The round took 1 h 42 min. The new buffers stand in the band's bottom
rows, where the router's kept wires leave few open tracks; a repair that
resizes the drivers in place, or one made before the detailed route, is
the next thing to try. The flow is unchanged.
