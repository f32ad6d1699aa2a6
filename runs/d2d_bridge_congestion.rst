d2d_bridge: global-route congestion and the return bus
=======================================================

The east-west wiring between the leg and the ports was to be split between
the band (M2, M4 and M6) and M6 over the ports, from the global route of
the first placement. That route, with M2 to M7, the platform's 0.25 layer
adjustment and 10 congestion iterations, overflowed by far:

::

   make top-groute TOP_THREADS=3
   M2              638332        499517           78.25%            370 /  2 / 268754
   M4              604705        376823           62.32%            181 /  1 / 175382
   M6              804012        272997           33.95%            111 /  1 / 92205
   Total          4607986       1821072           39.52%            670 / 21 / 544000

The overflow lay in the band east of the leg, in the north part of
``u_port1`` and ``u_port2``, and in the notch east of the leg, where the
router put wires over the obstruction for lack of room. The cause was the
count of nets. The plan counts about 1,600 east-west signals, but 2,294
nets crossed the leg's east edge. Synthesis merges the four ports' 704-bit
return buses in one OR4 per bit at the receive push register, so each
port's bus ran to the leg on its own.

The place stage now rebuilds each OR4 whose four inputs are the ports'
outputs as a chain of OR2 gates from ``u_port3`` westward (707 of them,
data and valids), before global placement. The logic is the same, and the
placer puts each OR2 beside its port, so that one return bus runs along
the strip.

The third column repeats the chained run with the port flow's own views
(port 90 x 114.75 um, band 17.01 um) and the top's obstructions on M1 to
M5 over the ports (``d2d_bridge_floorplan.rst``).

==========================================  =============  =============  =============
figure                                      one OR4 a bit  OR2 chain      port's views
==========================================  =============  =============  =============
nets across the leg's east edge             2,294          1,583          1,575
nets between u_port1 and u_port2            2,277          1,562          1,565
nets between u_port2 and u_port3            1,517          1,520          1,524
total overflow, 10 iterations               544,000        231,431        55,978
worst gcell overflow, horizontal            670            37             37
global-route wire length (um)               1,155,137      1,280,438      1,379,333
worst setup slack, func (ps)                +81.6          +85.6          +75.4
==========================================  =============  =============  =============

``runs/d2d_bridge_congestion.png`` shows the last run's overflowing
gcells, drawn by ``make top-images`` from the router's congestion report,
from green just over capacity to dark red at three times capacity or more.
The report stops at 20,000 gcells, so the picture is a lower bound. The
band is just over capacity, the worst gcells lie in the notch beside the
leg's south end, and over the ports the overflow follows the rows of the
ports' M6 straps and the north part of ``u_port1`` to ``u_port3``.

At the router's 0.57 um gcells the band offers 21 to 24 horizontal tracks
a gcell after the adjustment, about 650 over its 17.01 um, and M6 over a
port about 1,250 over its 114.75 um, less the port's straps. About 1,580
nets against 1,900 tracks is a fill near 83% with perfect spreading. The
split is therefore the band at about 600 nets on M2, M4 and M6 and M6 over
the ports at about 1,000, spread over the whole port height and not only
its north part, where the ports' top-facing pins pull the router.

The chained route still overflows. At the channel between ``u_port2`` and
``u_port3`` about 2,900 of the guides at port height lie on M2 and M4,
which the obstructions over the ports close, against 530 on M6, so the
router overflows there rather than take the free M6 tracks further south,
and 10 iterations did not move it. A run of 30 iterations on the scratch
views was stopped after 16 iterations, about 25 minutes. Routing is not
closed here, and the global route is not part of ci.

The chain was also tried in the RTL, written as ``((p3 | p2) | p1) | p0``
per bit and as named wires, in a trial synthesis of the top. Synthesis
rebuilt the same OR4s either way (757 and 766 of them), and with ``keep``
on the wires it built OR3 and OR2 gates and left the first OR2 driving
nothing. The RTL therefore keeps the plain OR, and the place stage's
rebuild stays.
