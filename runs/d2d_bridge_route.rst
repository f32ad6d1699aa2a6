d2d_bridge: routing the top after the tree
============================================

The route stage starts from the repaired tree (``build/top/4_cts.odb``),
with the layer adjustments of ``flow/top/route_layers.tcl`` and M2 to M7.
At the global route's parasitics the return bus missed setup by far:

::

   global route, 8 iterations: Total 5742987 1880887 32.75% 15 / 10 / 1112
   worst slack max -360.13
   0* | ... | -357.359 | ... | 503 | u_receive_response.push_valid$_SDFF_PN0_/D

The bus runs from ``u_port3`` through the OR chain beside each port to the
push registers in the leg, about 350 um in the band, and the detours of the
congested band add to it. A free repair took it to -136.9 ps (916 cells
resized, 15 buffers), but the incremental global route after it had not
finished after 35 minutes and was stopped. A repair restricted to cells of
the same footprint reached -68.9 ps (TNS -98.7 ps) with no buffer, but some
cells grew and overlapped their neighbours (80 overlaps after fill), so the
stage now legalises them and routes globally once more. Done with no
congestion iterations, that route read +7.7 ps but overflowed by 344,490
(470 in the worst gcell), which is no basis for detailed routing. The
second global route now has 5 iterations, like the first. On that route
the repaired database reads -308.6 ps (TNS -85,466 ps) with 1,484 total
overflow: the detours that the congestion forces on the band's nets cost
the slack that the repair won on the shorter routes.

==========================================  ============  ============  ============
figure (slow corner, global route)          no repair     free repair   same footprint
==========================================  ============  ============  ============
worst setup slack (ps)                      -364.6        -136.9        -68.9
endpoints failing                           520           5             not read
cells resized / buffers added               0 / 0         916 / 15      1,084 / 0
rerouting after repair                      none          over 35 min   one pass
==========================================  ============  ============  ============

Fill uses the filler and decap cells of all three thresholds; with the LVT
ones alone the filler placement stops on the RVT and SLVT rows (DPL-0050).
The kit has no metal density rules in the flow, so there is no metal fill.

A detailed route was started on that database and ended in its first
iteration without a result. Not done: detailed routing, antenna check, the final
database, SPEF and GDS, the ECO stage and the sign-off run. ASAP7 has no
antenna rules, so ``check_antennas`` can only report zero.
