Hold repair on the routed top (top-route-4-hold, stopped)
=========================================================

Aim: mend the hold misses of run top-route-4 (the band register's scan
chain, -101.2 ps at SS and -101.1 ps at FF in sign-off) on the routed
database, with extracted parasitics, as an ECO stage after the threshold
swaps. The script was run on ``build/top/5_3_eco.odb`` of top-route-4 at 4
threads. It is not in the flow, and no figure of it enters the README.

The round: extraction (the kit's one set of rules), the global router's
incremental mode, ``repair_timing -hold -hold_margin 10
-max_buffer_percent 2`` with the kit's hold buffers freed and every placed
cell locked, legalisation, ``odb::dbWire_destroy`` on each net of a new
cell, ``global_route -end_incremental``, fill, ``detailed_route``.

First attempt, both corners loaded
----------------------------------

With slow and fast loaded in one session, the repair read a hold miss of
220 ps on the register file's aclk outputs::

   |   WNS   |   TNS   | Endpoint
   | -220.267 | -19476.762 | u_regfile.axi_rresp[1]$_SDFFE_PN0P_/D

Sign-off, one corner a session, has no such miss: with both corners loaded
the divided clock takes the slow corner's latency up to its divider at the
fast one too. The run was stopped, and the stage was changed to load the
fast corner alone.

Second attempt, fast corner alone
---------------------------------

::

   before: setup 8.4 ps, hold -101.1 ps, hold tns -4571.3 ps
   [INFO RSZ-0046] Found 1503 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco_hold: 1483 new cells, 0 changed, 2966 pins on them

The repair left -17.0 ps (TNS -74.3 ps, within the 10 ps margin) at
``u_fabric_capture.tx_dat_data[478]``; the band's worst endpoint
``u_band.tx_dat_data[486]`` SI stood at -55.2 ps through 1,400 of its
iterations before it moved. Legalisation moved the 1,483 buffers by 9.8 um
at most.

The detailed route then took the whole top again, not the new nets alone::

   [INFO DRT-0184] Done with 190172 vertical wires in 15 frboxes and 160142 horizontal wires in 11 frboxes.
       Completing 10% with 0 violations.
       elapsed time = 00:07:50, memory = 20354.77 (MB).
       Completing 20% with 1142643 violations.

With 1.14 million violations at a fifth of its first pass, 25 GB resident,
and the next full route of the top due to start beside it, the run was
stopped.

Diagnosis and what followed
---------------------------

Track assignment took 190,172 vertical wires, about as many as a first
route, and the first pass ran at the pace of a full route, so the router
appears to take every net again from its guides: a hold ECO with new cells
would cost a full detailed route of the top (1 h 14 min at 12 threads in
top-route-4). Whether the violations come from the routed wires that stay
beside the new guides, or from the guides themselves, was not read. The routed-database hold repair
is therefore not part of the flow.

The hold repairs before routing now take the clock wires as extracted
(``flow/top/clock_rc.tcl``): 36.1 ohm/um and 0.235 fF/um, the extraction
of top-route-3 over clock nets times its detour, in place of M5's
19.3 ohm/um. On top-route-4's tree database, at 4 threads:

==========================================  ===============  ===============
stage                                       M5 estimate      as extracted
==========================================  ===============  ===============
slow-corner hold buffers                    1,505            1,572 (cap)
fast-corner hold buffers                    1,234            1,717
setup after the tree's repair (ps)          -66.5            -66.5
setup TNS after the tree's repair (ps)      -107.6           -107.6
fast-corner hold, on the M5 estimate (ps)   +4.7             -3.8
==========================================  ===============  ===============

That is judged at the tree only; the next route is the test.
