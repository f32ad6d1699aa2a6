d2d_bridge: the third route (run top-route-3)
=============================================

Run top-route-3 rebuilds the top from synthesis on the port's routed views
(run port-route-2, unchanged), after two RTL changes and five flow changes
that the records of top-route-2 called for (``d2d_bridge_route.rst`` and
``d2d_bridge_signoff.rst``). Figures are at the slow corner in ``func``
unless named, against the port's Liberty views and the SRAM's typical-only
view, so they are estimates.

What top-route-2 showed
-----------------------

- Setup at sign-off missed by 386.5 ps on dispatch's broadcast to
  ``u_port3`` (1,328 endpoints) and by 313 ps on the return bus from
  ``u_port3`` to the receive buffers' push registers.
- The routed trunk reached the ports' fclk pins at 285 to 392 ps, against
  203 ps at placement. Read from the final database:

  ::

     fclk_trunk/A          43.4 ps   slew  95.8
     fclk_west/A          161.4 ps   slew 235.8
     fclk_port0/A         332.3 ps   slew 372.8
     u_port0/fclk         391.9 ps
     u_port2/fclk         285.3 ps

  The extracted trunk nets carry 9.4 to 9.8 kohm for about 150 to 230 um of
  guides (mostly M4 and M5), about 40 ohm/um where the placement estimate
  takes 19. With the ports' own tree of about 270 ps, their flops sat 160 to
  260 ps behind the top's registers (436 ps), which the return bus paid.
- The global route's overflow rose from 873 at placement to 12,334 after
  the tree. 60% of it lay in the gcells along the ports' north edges over
  ``u_port1``, listing the transmit bus nets and the return bus's chain
  nets that run along that edge beside the leg's south-east corner.
- ``scan_en`` had no buffer: the functional SDC holds it at 0, and
  ``repair_design`` leaves a constant net alone.

Changes
-------

RTL (reasons in ``doc/specification.rst``):

- ``u_band`` (``rtl/top/band_register.sv``): one register stage for
  everything that dispatch sends to ``u_port2`` and ``u_port3``, the spare
  transmit cycle that the plan held for it. Bench: transmit latency 11 of 13
  cycles, sustained rate 100%.
- ``u_regfile``: ``u_ready_sync`` stays in reset four fclk cycles after the
  fclk reset, so that it samples ``aclk_ready`` only after aclk has had an
  edge. Both four-state reset runs on the top's netlist then pass (they
  failed with up to 12 unknown samples).

Flow:

- Band 38.61 -> 51.57 um (die 400.032 x 293.76 um).
- The return bus's OR chain is built from OR2x6 in LVT (was OR2x2 in RVT,
  170 to 224 ps a stage behind a BUFx2 at the global route).
- ``scan_en`` is freed from case analysis for the placement's
  ``repair_design``: it now drives 20 pins (buffers and ports) in place of
  4,339.
- A trunk repeater every 50 um.
- At the global route, threshold swaps alone, which keep the route valid.

The swap-only repair
--------------------

The first attempt of this run kept the old route stage: a repair with sizes
of the same footprint and threshold swaps (3,021 cells, 855 of them grown,
-329.0 -> -62.9 ps at the first route's parasitics), legalisation, and a
second global route. The first route had overflowed by 698; the second by
14,187, with 6,406 over ``u_port1`` and 3,234 along the band's north edge
at the leg's corner, and read -266.4 ps. The router restarted its
congestion iterations twice after dropping the trunk's rule
(``GRT-0273 Disabled NDR (to reduce congestion) for net: fclk_trunk``). The
same database routed in a new session overflowed by 9,070 (-187.6 ps), so
the cause lies in the repaired cells, not in the session. An incremental
route around the repair had not finished its repair after 25 minutes and
was stopped.

The route stage now repairs by threshold swaps only (``-sequence
vt_swap``): a swap keeps the cell's outline and pins, so the first route
stays valid and is not run again.

==========================================  ===========  ===========
figure                                      top-route-2  top-route-3
==========================================  ===========  ===========
band (um)                                   38.61        51.57
hold buffers after the tree                 3,197        3,250
setup after the tree's repair (ps)          +11.1        +1.3
hold after the tree's repair, fast (ps)     +4.5         +4.5
global route overflow                       12,334       844
setup at global route, before repair (ps)   -674.3       -202.0
setup at global route, after repair (ps)    -346.1       -106.6
global route overflow after repair          12,754       844
==========================================  ===========  ===========

After the swaps the worst endpoints at the global route are the credit
pools' ``return_sum`` registers (-106.6 ps, from the ports' credit
outputs), the line buffers' read enables (-94.7 ps), the return bus into
``u_receive_line`` (-69.8 ps) and the scan outputs of ``u_port2`` and
``u_port3`` (-85.2 ps). Dispatch's broadcast no longer appears among them.

Detailed route
--------------

The detailed route ran at 14 threads with ``TOP_DROUTE_ITERATIONS=8``
(passes 0 to 8) and took 1 h 31 min, against 1 h 53 min for four passes of
top-route-2. It ended with 2,171 violations, so the database is complete
but not clean.

========  ==============  ==============  =======
pass      top-route-2     top-route-3     minutes
========  ==============  ==============  =======
0         50,913          30,159          18.5
1         20,503          11,539          24.1
2         19,542          9,982           10.0
3         7,974           3,837           8.2
4         not run         2,778           7.0
5         not run         2,572           6.3
6         not run         2,339           5.7
7         not run         2,238           5.3
8         not run         2,171           6.0
========  ==============  ==============  =======

Of the 2,171, 1,933 lie in the band, 121 over the ports and channels, 115
in the fdi rows and 2 in the notch. By kind: 836 end-of-line keep-outs, 563
shorts, 346 metal spacings, 175 end-of-line spacings, 168 cut spacings, 39
rect-only, 34 cut shorts. The last five passes removed under 5% each, so
more passes alone would not clean the band. Where inside the band the
violations lie has not been mapped yet. In the first attempt of this run
the band register's 749 cells stood along the band's bottom edge (y 114.5
to 126.1 um, x 95.1 to 248.1 um), beside the ports' north pins; the second
attempt was not measured.

Extraction and the ECO stage
----------------------------

The first ECO stage (``flow/top/eco.tcl``) extracted the routed top with
the flow's rules and read setup -231.9 ps; that figure is wrong, since the
return bus's chain nets carried their OR gates' names and the parasitics
reader took their nodes for the gates' pins (the final stage renames them;
both stages now take the renames from ``flow/top/names.tcl``). With the
names mended the routed top reads -178.3 ps, TNS -14,098.6 ps, 347
endpoints (flow extraction, estimate).

The ECO's threshold swaps then crashed in the first swap, once with the
global router's settings loaded and once without:

::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

With ``global_route -start_incremental`` ahead of the repair the swaps ran
(463 cells), but the router then took the routed wires off every net of a
swapped cell: the sign-off run on that database found 1,078 of 34,579 nets
open, and the flow's extraction, blind to the missing wires, read -122.1
ps. That sign-off run was stopped and its figures are not used. The stage
now writes the chosen swaps to a list, and ``flow/top/eco_apply.tcl`` makes
them on the routed database in a session with no timing repair and no
router, and fails if any net loses its wire (34,564 routed nets before and
after). The final stage takes the ECO database by default.

=========================================  ==========  ==========
figure (flow extraction, slow corner)      routed      after ECO
=========================================  ==========  ==========
setup WNS (ps)                             -178.3      -178.5
setup TNS (ps)                             -14,098.6   -6,900.6
threshold swaps                            none        463
nets without a routed wire                 0           0
=========================================  ==========  ==========

Sign-off run
------------

``signoff run signoff/d2d_bridge.toml --only
function,logic,layout,timing,project,lvs`` on the final database after the
ECO, with the DRC deck left out: SIGNOFF PARTIAL, 21 checks passed; open
routing, ir, lvs, slack, clocks, electrical and levels. Figures against
top-route-2's run (``d2d_bridge_signoff.rst``):

=========================================  ===============  ===============
figure                                     top-route-2      top-route-3
=========================================  ===============  ===============
setup, SS (ps)                             -386.5           -178.5
setup endpoints missing, SS                1,328            510
output setup, SS (ps)                      -301.9           -143.2
hold, SS (ps)                              not recorded     -76.2 (58)
hold, FF (ps)                              -67.4 (561)      -44.8 (119)
slew over 320 ps, SS (pins)                6,036            1,954
capacitance over limit (pins)              186              6
router violations (sign-off count)         6,775            2,166
LVS shorts                                 131              105
IR drop VDD / VSS                          2.33% / 2.55%    2.36% / 2.60%
fclk port-register skew (ps)               65.1             69.3
power (mW, estimate)                       266.2            269.3
=========================================  ===============  ===============

- Setup: the worst path runs from ``u_dispatch.done[3]`` to the read enable
  of ``u_transmit_line.g_slice[5]``'s macro. Read from the final database,
  the data path has 258 ps of slew at its first gate after a BUFx2 and
  wires of 30 to 79 ps; the macro's clock pin arrives 224 ps before the
  launching register's.
- Hold at SS: 58 endpoints from the error counters (fclk) to
  ``u_regfile.axi_rdata`` (aclk); aclk reaches its registers at 646 ps,
  245 ps after those counters, through a repair buffer on the divider's
  output (BUFx2, 159 ps slew) and a clock buffer 72 um away from the
  divider. Hold was repaired at the fast corner only.
- Slew: the worst pins are two cells at 826 and 732 ps; the band
  register's inputs read up to 652 ps at TT.
- The router violations sit where the route left them: 2,002 of 2,171 in
  x 75 to 125 um, y 110 to 135 um, at the facing corners of ``u_port0``
  and ``u_port1``. The global route's overflow (844) lay in the same place:
  about 650 of it in and around the channel between those ports, y 90 to
  120 um, horizontal, where the placer had put 57 flops, 57 inverters and
  their buffers whose nets could leave the channel only across the ports.
- Routed length: signal nets of 50 um or more ran 1.42 times their pins'
  bounding box at the median (7,136 nets), two-pin nets 1.30 times (4,467).
  The return bus's 100 um hops ran 211 to 235 um; the placer had put the
  chain's ORs on the band's bottom rows, beside the ports' pins.
- The extraction reads 29 ohm/um and 0.204 fF/um over signal nets of 20 um
  or more (8,854 nets), against the placement estimate's 32.3 ohm/um and
  0.173 fF/um.

These findings are what top-route-4 acts on (``d2d_bridge_route4.rst``).
