d2d_bridge: outline against the die area goal
=============================================

The specification's utilization gives the top a goal of 102,300 um2 for
the L's bounding box: four ports of 90 x 133.5 um at 58%, the fdi rows, and
the top's own cells and macros at 52% of the L outside the ports, in a
strip 400.032 um wide. At run top-route-5 the box was 400.032 x 293.76 um
(117,513 um2), with a leg of three macro rows of eight, 112.32 x 123.12 um,
and a band of 51.57 um over the ports. The port grew to 90 x 133.65 um in
this round (run port-route-4), which alone would take that outline to
400.032 x 312.66 um (125,070 um2).

Each attempt was judged at global route, from synthesis with the port's
views of its clock tree database, at 3 threads. The figures are the global
route's final overflow.

Attempt 1: a leg of another aspect
----------------------------------

Two macro rows of twelve places in facing pairs around logic columns of
15.5 um, so that the leg reaches east to the channel between ``u_port1`` and
``u_port2`` (200.016 x 88.56 um). The nets of ``u_port0`` and ``u_port1``
then drop from the leg, and the band carries only those of the far ports.
Its height counts across the whole strip in the bounding box, so the box
falls by 34.56 um of height.

Attempt 2: a thinner band over M6
---------------------------------

The same leg with the band at 36.99 um instead of 52.11 um, leaving more of
the east-west nets to M6 over the ports, between their straps, which the
ports' abstracts leave open to the top.

Attempt 3: the ports' pins on M6 inside their outline
-----------------------------------------------------

With ``PORT_TOP_PINS=m6`` the port's 1,514 top-facing pins leave its north
edge for M6 inside its outline. Each pin keeps its x from the edge order and
takes the next of 190 pin tracks, every second M6 track between the straps
from the north edge down (105.36 to 133.584 um in the port), so that eight
pins share a track about 11 um apart and a free track runs beside each. A
pin over an M5 strap moves clear of it. The outline, the fdi pins and the
bump order are unchanged. The port reaches its pins by vias from M5, and its
global route gives M6 no capacity, so that it draws no wire of its own
there. The top leaves M6 over the ports open to its router.

The port's abstract then leaves out its M6 obstructions and keeps the
straps as its VDD and VSS pins. The global router took the obstructions as
blocking M7 as well: in run top-outline-3a every gcell row over a strap had
no vertical capacity, so that the pins below the north gap were reached only
along their own M6 lane from the channels. A test block with 700 nets across
a port on M7 overflowed by 47,060 with the obstructions and not at all with
the supply pins alone, which still take 10.1% of M6 (13.3% with the
obstructions). The same obstructions are why M6 over the ports was closed
to the router in attempts 1 and 2.

The views come from the port's clock tree database, and the runs are made
as follows::

   make port-cts-views port-grt PORT_TOP_PINS=m6
   make top-groute build/top/5_1_groute.odb PORT_TOP_PINS=m6 TOP_BAND_UM=37.0 \
     TOP_PORT_LEF=build/port/cts/d2d_port.lef TOP_PORT_LIB=build/port/cts/d2d_port_slow.lib

========================  ================  ================  ================  ================
figure                    top-route-5       attempt 1         attempt 2         attempt 3
========================  ================  ================  ================  ================
die (um)                  400.032 x 293.76  400.032 x 278.64  400.032 x 263.52  400.032 x 263.52
bounding box (um2)        117,513           111,465           105,416           105,416
leg (um)                  112.32 x 123.12   200.016 x 88.56   200.016 x 88.56   200.016 x 88.56
band (um)                 51.57             52.11             36.99             36.99
global route overflow     96                153 (M7 only)     1,139             2,876
M6 usage at global route  24.7%             20.5%             29.5%             20.7%
========================  ================  ================  ================  ================

Attempt 2 overflowed on M2, M4, M6 and M7 along the band (10 horizontal
and 5 vertical at worst), so it was left. Attempt 1 is the outline from this
round on.

Attempt 3 was judged in the same way, from the port's run port-pins-m6, at
2 threads. Its figure above is the first global route of the route stage in
run top-outline-3c, which was stopped in the slew passes that follow. Runs
top-outline-3a and top-outline-3b stop at the global route after placement
(``make top-groute``, 10 iterations).

========================  ================  ================  ================
figure                    top-outline-3a    top-outline-3b    top-outline-3c
========================  ================  ================  ================
port's M6 in abstract     obstructions      supply pins       supply pins
band (um)                 36.99             28.35             36.99
die (um)                  400.032 x 263.52  400.032 x 254.88  400.032 x 263.52
bounding box (um2)        105,416           101,960           105,416
global route              after placement   after placement   route stage
overflow on M2            10                289               5
overflow on M3            29                241               19
overflow on M4            12                545               25
overflow on M5            1,815             3,760             1,214
overflow on M6            899               1,445             510
overflow on M7            12,438            2,761             1,103
total overflow            15,203            9,041             2,876
M6 usage                  21.9%             24.9%             20.7%
========================  ================  ================  ================

At 28.35 um the box is 101,960 um2, within the goal. That is the tallest
band that meets it, since the next step of 2.16 um gives 102,824 um2.

The port routes to its pins on M6 without overflow. Its global route stage
in run port-pins-m6 ended each of its three full routes with no overflow
on any layer, and its slew passes left no miss after the third.

==================================  ===============  ===============
figure                               port-pins-m6     clean-5
==================================  ===============  ===============
top-facing pins on M6                1,514            0
setup slack at placement (ps)       +78.8            +84.3
signal layers at global route       M2 to M6         M2 to M5
overflow of the three full routes   0, 0, 0          0, 0, 53
M6 usage at global route            0 (vias only)    not routed
setup and hold at the stage (ps)    +26.5, +5.0      +25.1, +4.9
==================================  ===============  ===============

The setup and hold figures of the port are the global route's estimates at
SS and FF. In the first route the port used 50.2% of M2, 66.0% of M3, 41.3%
of M4 and 47.8% of M5.

What limits the box
-------------------

Each port has 1,514 top-facing pins, so the band carries about 3,030 nets
east past ``u_port1`` to the far ports. With the pins on the north edge,
M6 over a port gives about 2,090 tracks across its 133.65 um (0.064 um
pitch), less its straps, and a net on M6 over the port must climb on M7 to
its pin at the port's north edge, where M7 has about 1,375 tracks across a
port's width, one climb a track. Over the far ports that is less than the
nets that end there, so the band keeps the rest on M2, M4 and M6. At 52 um
the box is 111,465 um2, and at 37 um the global route did not converge.

With the pins inside the outline every one of the 6,056 top-facing nets
crosses a port's north edge to reach its pin, and not only the nets that
ride on M6 over the ports. Only M7 crosses that edge over a port: 1,067
tracks across a port's width clear of the top's M7 straps, 1,014 after the
layer adjustment. The channels and margins add about 1,900 tracks on M3, M5
and M7 (an estimate from the pitches, the straps and the adjustments), so
that about 5,940 tracks cross the edges for 6,056 nets. In run
top-outline-3c the overflow lay over the ports' pin rows (2,322 vertical,
and 502 horizontal where the nets leave M7 for their pins), and 25 in the
band. A taller band only takes more of the nets east before they descend,
so attempt 3 misses the goal at every band height.

An abstract without the M6 obstructions also serves the pins on the north
edge, since M7 then climbs over the straps. Run top-edge-open-1 kept the pins on the north edge (the tree
database of run clean-6, from main's flow) with an abstract written without
the M6 obstructions (``flow/port/abstract.tcl`` with ``PORT_TOP_PINS=m6``
for that step alone) and M6 open over the ports, at the goal's band of
28.35 um. Its global route after placement overflowed by 1,566 against
9,041 for attempt 3 (run top-outline-3b), and used 1,074,221 um of wire
against 1,207,413 um.

========================  ================  ================
figure                    top-outline-3b    top-edge-open-1
========================  ================  ================
port's top-facing pins    M6, inside        north edge
band (um)                 28.35             28.35
overflow on M2            289               58
overflow on M3            241               39
overflow on M4            545               121
overflow on M5            3,760             11
overflow on M6            1,445             1,304
overflow on M7            2,761             33
total overflow            9,041             1,566
M6 usage                  24.9%             22.9%
M7 usage                  18.1%             10.2%
========================  ================  ================

In run top-edge-open-1, 1,151 of the overflow lay on M6 over ``u_port2``,
which carries the nets of ``u_port3`` (404 guides on M6 over the ports at
the channel between them, against 1,055 on M2, M4 and M6 in the band), and
201 in the band. It was judged after placement only.

``d2d_bridge:goals:die_area_um2`` and the top's utilization stay listed
with attempt 1's figures.

Not checked here: the detailed route of either level, the top's route
stage after its first global route, the top's timing (before the slew
passes the route stage's estimate read +5.7 ps at SS in run top-outline-3c,
on the port's Liberty view, an estimate), and the port's detailed route,
extraction and sign-off with the pins on M6.
