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

=======================  ================  ================  ================
figure                   top-route-5       attempt 1         attempt 2
=======================  ================  ================  ================
die (um)                 400.032 x 293.76  400.032 x 278.64  400.032 x 263.52
bounding box (um2)       117,513           111,465           105,416
leg (um)                 112.32 x 123.12   200.016 x 88.56   200.016 x 88.56
band (um)                51.57             52.11             36.99
global route overflow    96                153 (M7 only)     1,139
M6 usage at global route 24.7%             20.5%             29.5%
=======================  ================  ================  ================

Attempt 2 overflowed on M2, M4, M6 and M7 along the band (10 horizontal
and 5 vertical at worst), so it was left. Attempt 1 is the outline from this
round on.

What limits the box
-------------------

Each port has 1,516 top-facing pins on its north edge, so the band carries
about 3,030 nets east past ``u_port1`` to the far ports. Over a port, M6
gives about 2,090 tracks across its 133.65 um (0.064 um pitch), less its
straps, and a net on M6 over the port must climb on M7 to its pin at the
port's north edge, where M7 has about 1,375 tracks across a port's width,
one climb a track. Over the far ports that is less than the nets that end
there, so the band keeps the rest on M2, M4 and M6. The goal's derivation
leaves no height for a band: at 52 um the box is 111,465 um2, and at 37 um
the global route did not converge. The third attempt named for this goal,
pins of the ports on M6 inside their outline so that the band's nets reach
them without a climb, was not made, since it needs new pins and routing in
the port. ``d2d_bridge:goals:die_area_um2`` and the top's utilization
stay listed with attempt 1's figures.

Not checked here: timing of either attempt (their tree stage was still
being changed), and the detailed route.
