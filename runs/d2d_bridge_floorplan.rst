d2d_bridge: the L floorplan and its placement
=============================================

The top is an L. The strip along the south edge holds the four ports side
by side, the fdi buffer rows below them and the band above them. The leg
rises from the west end of the strip and holds the 22 macros, the fabric
registers at its north end and dispatch, drain and the pools at its south
end. The notch east of the leg belongs to the neighboring slice: it carries
a hard placement blockage and an obstruction on every routing and cut layer,
and no rows or straps. Every size below is derived by
``flow/top/floorplan.tcl`` from the port's and the macro's abstracts.

Sizes
-----

Positions in x are multiples of 0.432 um, the common grid of the 0.054 um
site and the M3 and M5 tracks, so that each port's pins stay on the top's
tracks. Positions in y are multiples of 2.16 um, the common grid of the rows
and the M4 tracks, so that the macros' M4 pins lie on tracks.

==========================  ============  ================================================
size                        um            from
==========================  ============  ================================================
port                        90 x 114.75   the port's abstract, ``build/port/d2d_port.lef``
port pitch                  100.224       port width and 10 um, rounded up to 0.432
channel                     10.224        port pitch less the port width
fdi buffer rows             4.32          below the ports, for the fdi port buffers
band                        17.01         about 16 um, to a multiple of 2.16
strip                       400.032       margins of 4.32 and 5.04 around the ports
strip height                136.08        fdi rows, port and band
leg width                   112.32        8 x 8.36 + 4 x 10 + 2 x 2.7, rounded up
leg height                  144.72        about 145 um, die height 280.80
macro row pitch             34.56         33.6 um, rounded up to 2.16
leg south zone              25.92         band top to the first macro row
leg north zone              16.08         last macro row to the north edge
==========================  ============  ================================================

The macros stand in 3 rows of 8 places. Transmit buffers fill the west four
columns and receive buffers the east four, each from the south row, in the
order request, response, line. Even columns are MY, odd columns R0, so that
each pair's M4 pins face a 10 um logic column. With 11 macros a side, the
north row's fourth place of each side stays empty and its MY neighbour faces
an empty column.

Pins follow the plan: the fabric port on the leg's north edge (transmit on
the west half, receive on the east half), axi4-lite, scan and test on the
west edge beside the band and the leg's south zone, fclk and fclk_rst_n in
the channel between ``u_port1`` and ``u_port2``, and every fdi pin straight
below the port's own pin on the same layer. The port flow puts
``pclk_rst_n`` on the port's north edge, so the top's ``pclkN_rst_n`` stands
on the south edge within that port's width instead.

The grid has M1 and M2 rails, M5 straps at 2.16 um and M6 at 5.4 um where
there are rows, M7 straps of 0.544 um at 10.8 um over the whole L, and an
M8 and M9 mesh of 1.6 um straps at 21.6 um with its pins on M9. The macros'
M4 pins join the M5 straps, and the ports' M6 straps join M7. The
obstructions stand 0.054 um off the leg and the strip, so that the rails
along the notch keep their vias.

The ports own M1 to M5. Their abstract, written from the placed port,
leaves most of those layers open, so the top adds its own obstructions on
M1 to M5 and the cuts up to V5 over each port, except 0.5 um pin rows
along its north and south edges. The top's M6 straps stop at the ports,
whose M6 holds only their own straps, and the M6 tracks between are left
to the top's signals.

Placement
---------

The netlist is the top's RTL from ORFS synthesis at WC, with LVT flops and
LVT, RVT and SLVT logic, and 3,625 flops swapped to scan twins (the divider's
kit flop and four reset synchronizer flops stay). Placement chains the
return bus's ORs (``d2d_bridge_congestion.rst``), then runs
``buffer_ports``, global placement without the pins, pin placement, timing
driven global placement at a density of 0.6, ``repair_design`` and
detailed placement, with 3 threads and ideal clocks.

The first placements used scratch port views: an abstract of the port
flow's placed database (90 x 120.42 um) and a Liberty with 40 ps setup and
110 ps clock to output at every pin. The last one uses the port flow's own
views (``d2d_bridge_port_views.rst``).

::

   make top-place TOP_THREADS=3
   make top-check
   utilization_pct 29.7 (target 52)
   slvt_pct 4.3 of 20286 cells

==========================  ==============  ==============
figure                      scratch views   port's views
==========================  ==============  ==============
standard cell area (um2)    2,567.1         2,555.7
sram area (um2)             6,179.7         6,179.7
L less the ports (um2)      29,068.2        29,381.3
utilization                 30.1%           29.7%
slvt share of the cells     4.3%            4.3%
worst setup slack (ps)      +85.6           +75.4
==========================  ==============  ==============

``runs/d2d_bridge_place.png`` shows the placed top, drawn by ``make
top-images``: ports in blue, macros in orange, logic in green, flops dark
green and buffers red. The logic fills the leg's columns and south zone,
and the port buffers line the ports' north edges and the fdi rows.

Utilization misses the 52% target, as the plan expects: the band, the
channels and the fdi rows are wiring, and the top's logic is mostly
registers. No logic was added to reach it.

Every figure that rests on the SRAM's typical view is an estimate. Clock trees, hold and routing
are not checked here.
