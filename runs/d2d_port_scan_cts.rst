d2d_port: scan chains, clock trees and hold
===========================================

The partition was taken from detailed placement (``3_place.odb``, setup
+105.6 ps with ideal clocks) through scan stitching and clock tree synthesis
at 8 threads. Timing is in mode ``func`` on placement parasitics, setup at
the slow corner and hold at the fast corner, with both corners loaded.

Scan chains
-----------

``scripts/scan_stitch.tcl`` builds one chain per clock domain: chain 0 on
fclk (``scan_in[0]``, ``scan_out[0]``) and chain 1 on pclk. Each chain takes
every scan flop on one clock net before it moves to the nearest flop of
another, and a synchronizer's first stage is always followed by its second
stage. Synthesis had tied the test enable of the 35 clock gates that it
inferred to the constant that also drove ``scan_out``, so those gates get
``scan_en`` and ``scan_out`` its own buffered net. The four reset
synchronizer flops have an asynchronous reset and stay off the chains.

============  ======  ==========  =========================================
chain         length  inversions  first flop
============  ======  ==========  =========================================
0 (fclk)      8,935   8,935       ``u_packer.close_credit_response[0]``
1 (pclk)      1,312   1,312       ``u_link_ctrl.u_linkerror_sync.meta``
============  ======  ==========  =========================================

Plain ``repair_design`` chained the 10,000 scan enable loads through a
dozen slew buffers::

   1232.3   data arrival time
   -289.2   slack (VIOLATED)

A fanout limit of 24 gave a tree of BUFx2 at -284.6 ps. Gain buffering on
the enable alone, with every other net held, met it at +333.8 ps for 1,283
buffers (+3.3% area). Gain buffering on every net had cost +20.3% area and
-117.6 ps.

Clock trees
-----------

The first tree (BUFx4 to BUFx12, clustering, no level balancing) spread the
fclk registers over 216 ps. Level balancing with BUFx12 and BUFx16f, clock
wires estimated on M5, gave the trees below. The natural fclk insertion is
273 ps at the slow corner, short of the 450 to 550 ps planned at the
partition flops, so the top's trunk has to supply the rest.

=====  ======  ===========  ===========  ==========  ===========
clock  corner  min (ps)     mean (ps)    max (ps)    spread (ps)
=====  ======  ===========  ===========  ==========  ===========
fclk   slow    246.9        273.0        296.9       50.0
fclk   fast    144.6        161.0        180.1       35.4
pclk   slow    180.8        188.4        193.0       12.2
pclk   fast    105.2        109.0        115.4       10.2
=====  ======  ===========  ===========  ==========  ===========

Hold
----

With chains stitched by location alone, hold repair at a margin of 10 ps
found 9,330 endpoints and inserted 9,724 hold buffers (+14.7% area), most on
SI pins between neighbours on different clock gates. The chains are
therefore walked again after the tree by leaf clock net, where neighbours
share their clock path and CRPR removes the derate on it; hold repair then
found 2,565 endpoints. The kit's HB*xp67 hold buffers, which the platform's
``*xp*`` pattern bars, were freed for hold repair.

Global routing of that database overflowed by 4,594 in the north-west
corner, where the 705 transmit inputs enter and 1,320 hold buffers stood on
their paths. Each data input needs about 60 ps at the fast corner, because
its ``-min`` of 0 counts from the mean arrival and its register sits late
in the tree, so the input buffers were made HB4xp67.

========================  ===========  ==========  ==========
run                       by location  leaf order  HB4 inputs
========================  ===========  ==========  ==========
hold endpoints            9,330        2,565       2,341
hold buffers              9,724        3,468       2,628
hold buffer area          +14.7%       5.26%       4.02%
setup WNS, slow (ps)      n/a          +59.6       +59.6
hold WNS, fast (ps)       n/a          +7.5        +7.5
utilization               n/a          68.1%       67.5%
global-route overflow     not run      4,594       0
========================  ===========  ==========  ==========

The first column's run was stopped by its report step before it wrote a
database. The swapped input buffers add 30 um2 on top of the 4.02%.

Not checked here: the 450 to 550 ps target, which needs the top's trunk,
and skew across the levels.
