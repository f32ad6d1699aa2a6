d2d_bridge: placement against the port flow's views
====================================================

Once the port flow had written ``build/port/d2d_port.lef`` and its Liberty,
the top was synthesised and placed again with them in place of the scratch
abstract. The port is 90 x 114.75 um, so the strip is 136.08 um high with a
band of 17.01 um, and the die is 400.032 x 280.80 um. The flow picks the
port flow's views up by itself and nothing else in it changed.

The first slow view carried the port's fclk tree as ``min_clock_tree_path``
and ``max_clock_tree_path`` arcs of 1,221 ps and 3,757 ps, the delays of
the unbuffered fclk net of the placed port. At the top they moved every
port register by more than a cycle:

::

   make top-place TOP_THREADS=3
   970.00 ^ u_port3/fclk (d2d_port)
   -1221.18 -251.18   macro clock tree delay
   -55.40 -306.58   library setup time
   -660.52   slack (VIOLATED)

The port flow then wrote its views again, one corner a session, with a
tree path of zero. The top placed against those closes every named path,
with ideal clocks:

==========================================  =============  =============  =============
figure                                      scratch views  first view     three corners
==========================================  =============  =============  =============
port outline (um)                           90 x 120.42    90 x 114.75    90 x 114.75
worst setup slack, func (ps)                +85.6          -660.5         +75.4
worst setup slack off the ports (ps)        +85.6          +59.7          +75.4
macro read to the read-data register (ps)   +679.5         +636.6         +675.1
read-data register to ``u_port3`` (ps)      +411.8         -660.5         +401.2
credit pool loop (ps)                       +307.7         +291.1         +318.7
return bus to the push register (ps)        +349.0         not judged     +169.6
standard cell area (um2)                    2,567.1        2,919.1        2,555.7
utilization                                 30.1%          31.0%          29.7%
==========================================  =============  =============  =============

With the first view the return bus could not be judged, since its clock to
output came out below zero, and the cell area grew by 14%, most likely
from the timing-driven placement's resizing against the failing port
paths; the causes were not separated.

The worst path is now ``fab_rx_dat_ready`` into ``u_receive_line.full``,
10 cells and 466 ps after the 400 ps input delay (+75.4 ps). Of the 21
worst paths, 20 start at a fabric ready that decides the receive buffer's
read and count in its own cycle, which is the RTL's structure.
The read path to ``u_port3`` and the credit pool loop close with more than
300 ps, and the pool's loop starts and ends on its own registers, so no
clock offset is used. Every figure that rests on the macro's typical view
is an estimate, and clock trees, hold and routing are not checked here.

``signoff run signoff/d2d_bridge.toml --early build/top/3_place.odb`` with
these views gave SIGNOFF PARTIAL, with lock, placement, exceptions,
constrained and sdc passed.
