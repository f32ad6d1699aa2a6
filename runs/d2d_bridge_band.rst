d2d_bridge: the band height and the routing over the ports
============================================================

The top's global route overflowed by 56,448 with the 17.01 um band, the
platform's 0.25 adjustment on M2 to M7 and 10 congestion iterations, on the
RTL with the falling-edge fabric capture:

::

   make top-groute TOP_THREADS=4
   M2              624152        328675           52.66%             8 /  3 / 12470
   M6             1089896        430274           39.48%             9 /  3 / 14808
   M7             1068189        235656           22.06%             4 /  8 / 14163
   Total          4721780       2105916           44.60%            38 / 33 / 56448

About 1,570 nets cross each channel between ``u_port1``, ``u_port2`` and
``u_port3`` (1,579 and 1,566 in the guides), against about 600 guides in
the band. The rest went onto M6 over the ports, and the overflowing gcells
lay over ``u_port1`` to ``u_port3`` (horizontal and vertical) and in the
notch. At 0.57 um gcells the band offered 19 to 27 horizontal tracks a
gcell and M6 over a port 3 to 6.

With the band at 29.97 um and the adjustments of ``flow/top/route_layers.tcl``
(0.25 on M2 and M3 for pin access, 0.15 on M4 and M5, 0.05 on M6 and M7)
the overflow fell to 2,581, of which 2,028 on M7. Every M7 overflow lay in
a gcell with no vertical capacity over a port, and those gcells sit on the
rows of the port's M6 straps (97.5, 102.6, 108.3 and 113.4 um over
``u_port1``, the port's straps at 5.4 um pitch). In the router's model a
net on M6 over a port cannot climb back on M7 to the next port's pins on
its north edge, across the strap rows, so M6 over the ports helps only in
the 5 um below their north edge.

The band was therefore sized to carry the east-west nets alone: 38.61 um,
taken out of the leg's south zone (4.32 um now), so the die stays 400.032 x
280.80 um and the macros keep their place. M6 over the ports is closed to
the router below the 6 um under their north edge.

==========================================  ============  ============  ============
figure                                      band 17.01    band 29.97    band 38.61
==========================================  ============  ============  ============
layer adjustment M2 M3 / M4 M5 / M6 M7      0.25          .25/.15/.05   .25/.15/.05
M6 over the ports                           open          open          north 6 um
total overflow, 10 iterations               56,448        2,581         873
M7 overflow                                 14,163        2,028         197
guides in the band at u_port2 / u_port3     841           1,293         1,532
global-route wire length (um)               1,395,755     1,325,128     1,194,873
global route runtime                        13:26         13:21         9:24
==========================================  ============  ============  ============

What remains lies where the leg's south end meets the band, at x 80 to
120 um and y 108 to 125 um, where the broadcast and return buses leave the
leg. The utilization over the L less the ports falls to 25.5% (``make
top-check``: 2,900.6 um2 of cells and 6,179.7 um2 of macros over 35,595.9
um2), since the strip is 400 um wide and the leg 112 um. No logic was added.

After the clock tree and hold repair (6,500 hold buffers) the route
stage's global route, with 8 iterations, ended at 1,112 total overflow (M6
555, M7 259), and with 5 iterations at 1,548. It runs with
``-allow_congestion`` so that detailed routing can start. The overflow was
not brought to zero. Each extra iteration took up to 3.5 minutes on the
routed tree, and a run of 30 iterations was stopped after 21.
