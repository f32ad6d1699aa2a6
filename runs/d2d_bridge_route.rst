d2d_bridge: routing the top
===========================

First route after the tree
--------------------------

The route stage starts from the repaired tree (``build/top/4_cts.odb``),
with the layer adjustments of ``flow/top/route_layers.tcl`` and M2 to M7.
On the port's placed views (``build/port/cts``) the first global route
read -308.6 ps at the slow corner after a repair of cells of the same
footprint, with a total overflow of 1,484. The path that limits it, read
again from that database with the global route's parasitics:

::

   fclk (in)                      66.8
   fclk_trunk/Y (BUFx12f)   56.5 slew   113.6
   fclk_port3/A            770.9 slew   374.3   (260.7 ps of wire)
   u_port3/fclk                         453.3
   u_port3/rx_dat_data[226]             894.9
   place14208/Y (BUFx2)    167.4 slew   950.0
   _09007__port2/A         268.7 slew  1027.3
   _09007__port1/A         415.5 slew  1294.3
   _09007__port0/Y                     1648.4
   u_receive_line.push_data[226]/D     1649.6   required 1341.0, slack -308.6

Two faults add up. The fclk trunk had one buffer at the channel that fclk
enters by, driving the four ports' taps, the divider and 112 fF of wire
across 300 um, so its slew reached 770 ps and ``u_port3``'s fclk pin came
250 ps after the placement estimate (203 ps). The port's registers launch
that much later, while the push registers in the leg stay on the register
tree (347 ps). The return bus's OR chain also drove 100 to 150 um of routed
wire from each OR2x2 and BUFx2, with slews of 270 to 420 ps.

Fixes
-----

- The trunk is a balanced tree in the band (``flow/top/cts.tcl``): a root
  buffer at the channel of fclk, a branch buffer midway between the fclk
  pins of each pair of ports, and a tap above each port's pin, every wire
  100 um at most, with double width and spacing. At placement the four
  ports' pins now read 203.3 to 203.9 ps.
- The divider's clock no longer loads the trunk. It takes a buffer of its
  own beside the trunk's root and a repeater every 80 um (3 buffers over
  172 um).
- The macros' clock pins, which hung on the register tree's leaves and were
  clocked about 100 ps after the registers that feed them, take a small tree
  of their own rooted beside the register tree's root: a scheduled offset of
  -35 ps (``sram_clock`` in ``constraints/d2d_bridge_schedule.tcl``, built
  -34.4 ps). Hold at the macros' inputs missed by 36 ps before repair, from
  75 ps.
- Hold repair may use the kit's delay cells (HB1xp67 to HB4xp67), which the
  flow's list of narrow cells had barred. Buffers of about 10 ps had taken up
  to eight to a macro input and stopped at the cap (7,657).

A repeater every 80 um on every long net (``repair_design -max_wire_length
80`` at placement) was tried for the return bus's slews and dropped: it
added 5,749 buffers, 983 of them in the channels between the ports, and the
global route overflowed by 58,399 (32,362 on M6) with -322.9 ps before
repair.

The run on the port's routed views (run top-route-2) gave:

=============================================  ===========  ===========
figure (slow corner unless named)              top-route-1  top-route-2
=============================================  ===========  ===========
port views                                     placed tree  routed
``u_port3`` fclk pin, placement (ps)           204.5        203.2
top registers' mean clock, placement (ps)      411.1        414.7
setup after the tree's repair (ps)             +3.0         +11.1
hold buffers after the tree                    6,500 (cap)  3,197
hold, fast corner, after repair (ps)           -36.6        +4.5
global route overflow, before repair           1,548        12,334
setup at global route, before repair (ps)      -364.6       -674.3
setup at global route, after repair (ps)       -308.6       -346.1
global route overflow, after repair            1,484        12,754
=============================================  ===========  ===========

The global route of top-route-2 is worse, although the port's pins and
obstructions are the same in both views. Its worst path before repair ends
at ``u_port3/tx_rsp_data[63]``: with ``u_port3``'s clock no longer late,
the transmit direction loses what the return bus gained. Of the first
route's overflow of 12,329 in the congestion report, 60% lies over the
interior of ``u_port1`` and 7% over ``u_port0``, where M6 has no capacity,
15% in the notch, which is blocked on every layer, and 17% in the band. The
gcells over ``u_port1`` list mostly the return bus's OR chain nets and
repair buffers' nets. ``u_port1`` lies below the leg's south-east corner,
where every east-west net leaves the leg, so the router spills round that
corner into the notch and over the port. The band at that corner is the
cause to work on next.

Repair at the global route
--------------------------

At the global route's parasitics a free repair took the first database
from -364.6 to -136.9 ps (916 cells resized, 15 buffers), but the
incremental global route after it had not finished after 35 minutes. The
stage therefore repairs with cells of the same footprint, legalises them and
routes globally once more. A route with no congestion iterations after that
repair read +7.7 ps but overflowed by 344,490, so the second route keeps 5
iterations.

Fill uses the filler and decap cells of all three thresholds. With the LVT
ones alone the filler placement stops on the RVT and SLVT rows (DPL-0050).
The kit has no metal density rules in the flow, so there is no metal fill.
ASAP7 has no antenna rules, so ``check_antennas`` can only report zero.

Detailed route
--------------

The detailed route of top-route-2 ran at 14 threads with its passes bounded
to four (``TOP_DROUTE_ITERATIONS=4``), since the first pass alone took 28.5
minutes and 20 GB. It ended after 1 h 53 min with 6,717 violations, so the
database is complete but not clean.

========  ==========  ==========
pass      violations  minutes
========  ==========  ==========
0         50,913      28.5
1         20,503      about 40
2         19,542      about 30
3         7,974       about 14
final     6,717
========  ==========  ==========

Of the 6,717, 5,815 lie in the band, 544 in the notch, 131 in the fdi rows,
128 in the leg and 94 over the ports' interiors. By kind: 2,356 end-of-line
keep-outs, 2,018 shorts, 900 metal spacings, 512 end-of-line spacings, 501
cut spacings and 341 cut shorts, mostly on M2 to M5. The band is full: the
fix belongs before routing, in the band's height or in what crosses it, not
in more router passes.
