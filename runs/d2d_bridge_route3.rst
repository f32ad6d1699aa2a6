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

The ECO stage (``flow/top/eco.tcl``) extracted the routed top with the
flow's rules and read setup -231.9 ps at the slow corner, TNS -22,335 ps,
195 endpoints, worst at ``u_transmit_line.g_slice[5].u_sram.u_macro/ren_in``
(an estimate: port views and the SRAM's typical view). Its threshold swaps
then crashed in the first swap, twice, once with the global router's
settings loaded and once without:

::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
    4# odb::dbInst::swapMaster(odb::dbMaster*)
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*)
    6# rsz::VTSwapSpeedMove::doMove(sta::Path const*, float)

The same swaps ran on the unrouted database at the global route. The final
stage therefore takes the routed database by default, and top-route-3 has
not yet had its final stage, GDS, sign-off run or own scripts.
