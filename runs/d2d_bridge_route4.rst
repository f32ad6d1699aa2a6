d2d_bridge: the fourth route (run top-route-4)
==============================================

Run top-route-4 rebuilds the top from its floorplan on the same synthesis
and the same port views as top-route-3, with five flow changes that the
records of top-route-3 called for (``d2d_bridge_route3.rst``). The RTL is
unchanged. Figures are at the slow corner in ``func`` unless named, against
the port's Liberty views and the SRAM's typical-only view, so they are
estimates.

Changes
-------

- Channels (``flow/top/floorplan.tcl``): the rows beside the ports, in the
  three channels and the strip's two margins, are removed, so that no cell
  stands where its nets can leave only across the ports.
- Return bus (``flow/top/place.tcl``): after the timing-driven placement
  each of the chain's 2,121 ORs is moved up into the middle of the band
  (24 um above the ports' north edge, over 16 rows), above where it was
  placed, so that each 100 um hop can run straight along the band's upper
  half.
- Wire estimates (``flow/top/load.tcl``): calibrated to top-route-3's
  extraction and routed lengths. The placement estimate takes 37.7 ohm/um
  and 0.265 fF/um for signal wires (the kit's 32.3 and 0.173 times 1.17 and
  1.53), the global route's estimate 1.17 times each layer's capacitance.
- aclk (``flow/top/cts.tcl``): before the tree, buffers on the divider's
  output are removed and the divider's clock buffer is put beside the
  divider, so that the aclk tree starts there.
- Hold at the slow corner (``flow/top/cts_repair.tcl``): after the setup
  repair, a hold repair at the slow corner with a 5 ps margin and the fdi
  inputs left to the ports, ahead of the fast corner's stage.

Placement to global route
-------------------------

A first attempt (top-route-4a) had only the first two changes. Its global
route overflowed by 96 (all on M7, at most 1 per gcell) against 844, and its
wirelength fell from 1,270,533 to 1,173,524 um; but after the swaps it read
-208.0 ps (TNS -6,434 ps) against -106.6 ps, worst at
``u_link_control.u_error_counters.count[6]``. The same path read +244.0 ps
on the placement estimate: the launching flop ``port_set[3]`` drove 21.7 fF
at placement and 47.8 fF at the global route, with 624 ps of slew. The
placement estimate was too short for the repair to see such nets, which is
what the calibration mends. The attempt was stopped at the global route and
the run restarted from the floorplan with all five changes.

=========================================  ===========  ============  ===========
figure                                     top-route-3  top-route-4a  top-route-4
=========================================  ===========  ============  ===========
setup at placement (ps, own estimate)      -8.7         -10.1         -12.5
setup after the tree, before repair (ps)   not read     -114.8        -238.1
setup after the tree's repair (ps)         +1.3         +6.9          -66.5
hold buffers, slow corner stage            none         none          1,505
hold buffers, fast corner stage            3,250        3,091         1,234
global route overflow                      844          96            96
global route wirelength (um)               1,270,533    1,173,524     1,176,667
setup at global route, after swaps (ps)    -106.6       -208.0        -172.5
setup TNS at global route (ps)             -2,166       -6,434        -286
=========================================  ===========  ============  ===========

After the swaps the global route of top-route-4 misses on 81 endpoints:
the scan outputs of ``u_port3`` (-172.5 ps) and ``u_port2`` (-71.5 ps),
and by at most 13.1 ps on ``u_link_control.state[0]``, an ICG enable, four
of the line buffers' read enables and three of the fabric capture
registers. The scan outputs run from each port's north edge to the west
edge, about 350 um for ``u_port3``, after 470 ps inside the port, against
an output budget of 770 ps.

The tree: the top's fclk registers at 488.5 ps (estimate), the ports' flops
about 484 to 508 ps, so the levels meet within 24 ps at placement; the
divider is 169.7 um from the trunk's root and aclk's registers stand at
612.5 ps, 124 ps behind fclk's; the repair found no buffer on the divided
net this time. The macros' mean clock offset is -48.8 ps against -35 ps
planned.

Detailed route
--------------

The detailed route ran at 12 threads with ``TOP_DROUTE_ITERATIONS=10``
(passes 0 to 10) and took 1 h 14 min. It ended with 163 violations,
against 2,171 for top-route-3 after passes 0 to 8.

========  ==============  ==============
pass      top-route-3     top-route-4
========  ==============  ==============
0         30,159          22,695
1         11,539          7,557
2         9,982           5,624
3         3,837           588
4         2,778           302
5         2,572           247
6         2,339           196
7         2,238           186
8         2,171           177
9         not run         174
10        not run         163
========  ==============  ==============

Of the 163, 114 lie in the fdi rows: each is an M5 spacing between an fdi
pin at the die's south edge (y 0.47 to 0.52 um) and the VDD strap beside
it, so they follow where the pins fall against the M5 straps' pitch, not
congestion. The other 49 lie in the band and the leg: 36 rect-only
shapes on the fclk trunk's double-width wires, 10 at the AXI pins on the
west edge (8 M6 spacings and 2 M6 shorts to VDD and VSS), one M3 short to
VDD and two spacings on M3 and M4. By kind: 124 metal spacings, 36
rect-only, 3 shorts.

ECO and final stage
-------------------

The ECO stage listed 246 threshold swaps and ``eco_apply.tcl`` made them on
the routed database with every routed net kept (35,448 before and after).
The flow's extraction then reads setup -158.5 ps, TNS -330.1 ps: the scan
outputs of ``u_port3`` (-158.5 ps) and ``u_port2`` (-48.4 ps), and in fclk
at most -7.3 ps, on the fabric capture registers (estimate).

Sign-off run
------------

``signoff run signoff/d2d_bridge.toml --only
function,logic,layout,timing,project,lvs`` on the final database, DRC deck
left out: SIGNOFF PARTIAL, 21 checks passed; open routing, ir, lvs, slack,
clocks, electrical and levels.

=========================================  ===============  ===============
figure                                     top-route-3      top-route-4
=========================================  ===============  ===============
setup, SS (ps)                             -178.5           -11.1
setup endpoints missing, SS                510              305
setup TNS, SS (ns)                         7.65             0.80
output setup, SS (ps)                      -143.2           -158.5
hold, SS (ps)                              -76.2 (58)       -101.2 (55)
hold, FF (ps)                              -44.8 (119)      -101.1 (136)
slew over 320 ps, SS (pins)                1,954            394
capacitance over limit (pins)              6                0
router violations (sign-off count)         2,166            163
LVS shorts                                 105              2
IR drop VDD / VSS                          2.36% / 2.60%    4.42% / 2.60%
fclk port-register skew (ps)               69.3             66.2
power (mW, estimate)                       269.3            267.7
=========================================  ===============  ===============

- Setup: the worst functional path is ``fab_tx_dat_data[510]`` into its
  falling-edge capture register (-11.1 ps); 305 endpoints miss by 0.80 ns
  in all. The output setup miss is the scan output of ``u_port3``, 350 um
  from the west edge: a repeater chain along the band, or a functional-mode
  exception with its written reason, are the two ways left.
- Hold: the worst misses are on the band register's scan chain
  (``u_band.tx_dat_data[459]`` QN to ``tx_dat_data[486]`` SI, -101.2 ps)
  at every corner. Read from the sign-off's SS report: the capturing flop's
  leaf buffer ``clkbuf_leaf_261_fclk_regs`` reads 186.9 ps, behind a
  branch buffer that drives 69.6 fF, so the capturing clock arrives 190 ps
  after the launching one (0.667 against 0.477 ns) on a scan path with no
  logic. The hold repairs ran on the placement estimate, which takes the
  clock wires at M5's 19.3 ohm/um; top-route-3's extraction read 27.8
  ohm/um over clock nets, and this net was routed longer than placed. The
  clock wires' estimate is not calibrated yet.
- IR: the VDD drop rose to 4.42%, at ``wire14893`` at (350.46, 170.64) um,
  on the band's top row under the notch's edge; VSS is unchanged at the
  receive line's macro. The cause at the notch's edge is not yet read.
- The two LVS shorts are the router's M6 shorts to VDD and VSS at the AXI
  pins on the west edge.
