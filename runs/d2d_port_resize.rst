d2d_port: outline sized to the routed port, and its pins
========================================================

Run port-route-3 came to 67.7% of its 90 x 114.75 um core once routed,
against the specification's 58%: taps, scan enable buffers, the clock tree
and hold buffers took the cell area from 5,556.6 um2 after the scan swap to
6,693 um2. The floorplan now grows the cell area by that factor (1.205)
instead of 3%, which gives 487 rows and a die of 90 x 133.65 um
(12,028.5 um2, under the goal of 12,100 um2). The placed port then reads
49.6%, and the tree stage 58.3% (6,734 um2). The port's floorplan check
in CI holds the placed figure times 1.205 to 58% +/- 3.

The 16 slew misses of port-route-3 sat on input buffers that the placer had
taken to their loads, up to 71 um from their pins, and that the tree stage
had made HB4xp67 hold buffers. An input buffer now becomes HB4xp67 only when
its loads stand within 10 um (647 of 1,017 inputs; 370 keep their buffer).

Each variant below was judged at the port's first global route, at 4 or 8
threads.

===========================================  ===========  =====================
variant                                      overflow     where
===========================================  ===========  =====================
port buffers fixed at their pins for global  4,086        x < 30, y > 110 um
placement only, then free
held at their pins (FIRM) to the end         8,772        x < 50, y > 120 um
placed freely, as in port-route-3            322          x < 20, y > 120 um
transmit and receive pins alternating        26 after 30  scattered, M4
(buffers fixed for global placement only)    iterations,
                                             0 after 31
===========================================  ===========  =====================

With transmit in the west half of the north edge and receive in the east,
the west half held every input of the port, with its input and hold
buffers: about 1,000 hold buffers stood in the top 25 um of the west 50 um
at the tree stage. Alternating the bits of the two sides spreads them over
the whole edge, and the top's band reaches every pin of a port in any order.
Held at their pins to the end, the input buffers stood in the top row with
their hold buffers packed below them, which is why that variant was worst.
The issue's aim that no input net cross the port is met only in part: the
buffers start at their pins, and legalization and the tree stage's hold
buffers then move about half of them down to 20 um from the edge.

Global route after repair
-------------------------

With the alternating pins, the repair rounds of the global route stage
(slew, setup and hold on the routed estimates) were followed by an
incremental global route, as in port-route-3. After the first round,
legalization had moved most of the cells, and the incremental route ran for
over 40 minutes in its maze routing (``GlobalRouter::updateDirtyRoutes``)
without an end, so it was stopped. Each round is now followed by a full
global route. At a layer adjustment of 25% the second route ended congested
(``GRT-0704 Try reduce the layer adjustment from 25% to 23%``), and at 23%
the first route converged but its estimates read setup -121.9 ps and hold
-111.6 ps at SS (TNS -78.4 and -299.7 ns), against -69.4 and -55.1 ps at
25%. The hold repair then resized 321 cells (+5.8% of area) and left
-102.2 ps on a scan input (``u_unpacker.parity_sum[0][51]``).

A last trial kept the port's control pins together in the middle of the
north edge and alternated only the data bits, since the top's global route
on port-route-4's views missed setup at the credit pools from the far
ports' credit outputs (runs/d2d_bridge_groute6.rst). Its first route
converged after 47 extra iterations (14 with every pin alternating), and
the route after the second repair round ended congested (GRT-0116), so
the control pins stay alternating.

Not checked here: the detailed route and sign-off of this outline, which
follow in the closing run's record, and why the global route's clock
estimates at 23% read about 50 ps worse hold than at 25%.
