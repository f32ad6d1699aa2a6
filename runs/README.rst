Runs
====

Each row is one run that reached the stage named. Setup figures are at the
slow corner (SS, 0.63 V, 100 C) and hold figures at the fast corner, in mode
``func``, with ideal clocks before the clock tree and with the tree after it.
Slack against the SRAM rests on its typical-only view and is an estimate.
Slack at the top rests on the port's timing model from placement or, after
the top's tree, from the port's clock tree database, and is an estimate. The
overall results of the sign-off command are in ``signoff.csv``, written by
``signoff run --record``.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - port-depth4-adder
     - d2d_port
     - detailed placement
     - +34.2
     - 0
     - not run
     - not run
     - not run
     - 6,011.8
     - d2d_port_first_place.rst, d2d_port_adder_map.rst
   * - port-depth3
     - d2d_port
     - detailed placement
     - +105.6
     - 0
     - +16.3 (ideal clocks)
     - not run
     - not run
     - 5,995.8
     - d2d_port_adder_map.rst
   * - top-first
     - d2d_bridge
     - global route
     - +85.6
     - 0
     - not run
     - 670 gcells
     - not run
     - 2,567.1 and 6,179.7 of SRAM
     - d2d_bridge_floorplan.rst, d2d_bridge_congestion.rst
   * - top-port-views
     - d2d_bridge
     - detailed placement
     - -660.5 (not a result)
     - -1,614,776
     - not run
     - not run
     - not run
     - 2,919.1 and 6,179.7 of SRAM
     - d2d_bridge_port_views.rst
   * - top-port-views-2
     - d2d_bridge
     - detailed placement, global route
     - +75.4
     - 0
     - not run
     - 55,978 (10 iterations)
     - not run
     - 2,555.7 and 6,179.7 of SRAM
     - d2d_bridge_floorplan.rst, d2d_bridge_congestion.rst
   * - port-route-2
     - d2d_port
     - GDS, full signoff run
     - +22.7 (extracted)
     - 0
     - +3.1 (fast corner)
     - 0
     - 0 router, 0 deck (36 of 108 windows)
     - 6,647.8
     - d2d_port_scan_cts.rst, d2d_port_route.rst
   * - top-groute-3
     - d2d_bridge
     - detailed placement, global route
     - -62.5 (half-cycle ready path, since removed)
     - not read
     - not run
     - 873 (10 iterations)
     - not run
     - not read
     - d2d_bridge_band.rst
   * - top-cts
     - d2d_bridge
     - clock tree, setup and hold repair
     - +3.0
     - 0
     - -36.6 (6,500 hold buffers, at the cap)
     - not run
     - not run
     - 3,555.0 and 6,179.7 of SRAM
     - d2d_bridge_clock_tree.rst
   * - top-route-1
     - d2d_bridge
     - global route after the tree
     - -308.6
     - -85,466
     - not read
     - 1,484 (5 iterations)
     - detailed route not finished
     - not read
     - d2d_bridge_route.rst
   * - top-route-2
     - d2d_bridge
     - detailed route (four passes), extracted, sign-off without DRC
     - -386.5 (signoff, SS)
     - -90,939 (flow's extraction)
     - -67.4 (signoff, FF)
     - 12,754 at global route
     - 6,775 router violations, 131 shorts
     - 3,450.5 and 6,179.7 of SRAM
     - d2d_bridge_route.rst, d2d_bridge_signoff.rst
   * - top-route-3
     - d2d_bridge
     - detailed route (passes 0 to 8), ECO of 463 threshold swaps, extracted, sign-off without DRC
     - -178.5 (signoff, SS)
     - -6,900.6 (flow's extraction)
     - -76.2 (signoff, SS), -44.8 (signoff, FF)
     - 844 at global route
     - 2,171 router violations, 105 shorts
     - 3,964.7 and 6,179.7 of SRAM
     - d2d_bridge_route3.rst
   * - top-route-4
     - d2d_bridge
     - detailed route (passes 0 to 10), ECO of 246 threshold swaps, extracted, sign-off without DRC
     - -11.1 (signoff, SS, func); -158.5 on the scan output of u_port3
     - -330.1 (flow's extraction)
     - -101.2 (signoff, SS), -101.1 (signoff, FF)
     - 96 at global route
     - 163 router violations, 2 shorts
     - 4,131.4 and 6,179.7 of SRAM
     - d2d_bridge_route4.rst
   * - top-route-4-hold
     - d2d_bridge
     - hold repair on top-route-4's routed database, stopped at a fifth of the router's first pass
     - +8.4 (flow's extraction, FF, before the repair)
     - not read
     - -101.1 before, -17.0 after the repair (flow's extraction, FF, before rerouting)
     - not read
     - 1,142,643 at 20% of the first pass
     - 1,483 hold buffers added
     - d2d_bridge_hold_eco.rst
   * - port-route-3
     - d2d_port
     - make signoff from a clean clone: the port rebuilt from the files of port-route-2, routed, sign-off
     - +22.7 (signoff, SS)
     - 0
     - +3.1 (signoff, FF)
     - 0
     - 0 router violations
     - 6,647.8
     - d2d_bridge_route5.rst
   * - top-route-5
     - d2d_bridge
     - make signoff from a clean clone: detailed route (passes 0 to 15), ECO (no swap), extracted, sign-off without DRC
     - -10.5 (signoff, SS, func)
     - 0 (flow's extraction)
     - -41.1 (signoff, SS), -44.9 (signoff, FF)
     - 96 at global route
     - 16 router violations, 0 shorts
     - 4,232.2 and 6,179.7 of SRAM
     - d2d_bridge_route5.rst
   * - port-resize
     - d2d_port
     - five trials of the port at 90 x 133.65 um to its first global route, pins and port buffers varied
     - +47.6 (tree stage, SS)
     - 0 (tree stage)
     - +7.0 (tree stage, FF)
     - 8,772 to 0 (see record)
     - not run
     - 6,734.1 at the tree stage
     - d2d_port_resize.rst
   * - top-outline-1
     - d2d_bridge
     - leg of two macro rows of twelve, band 52.11 um, to global route on the port's tree views
     - -135.6 before, -80.1 after threshold swaps (global route)
     - -594.6 (global route)
     - not read
     - 153, M7 only
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - top-outline-2
     - d2d_bridge
     - the same leg, band 36.99 um, to global route
     - -56.0 before, -22.0 after threshold swaps (global route)
     - -7,263.8 (global route)
     - not read
     - 1,139
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - port-pins-m6
     - d2d_port
     - top-facing pins on M6 inside the outline (``PORT_TOP_PINS=m6``), floorplan to global route; 4 threads to the tree, 2 for the route
     - +26.5 (global route estimate)
     - 0
     - +5.0 (global route estimate)
     - 0 on M2 to M6
     - not routed
     - not read
     - d2d_bridge_outline.rst
   * - top-outline-3a
     - d2d_bridge
     - port-pins-m6's tree views with the port's M6 obstructions, band 36.99 um, to the global route after placement
     - not read
     - not read
     - not read
     - 15,203 (12,438 on M7)
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - top-outline-3b
     - d2d_bridge
     - the same views without the port's M6 obstructions, band 28.35 um, to the global route after placement
     - not read
     - not read
     - not read
     - 9,041
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - top-outline-3c
     - d2d_bridge
     - the same views, band 36.99 um, to the route stage's first global route; stopped in its slew passes
     - +5.7 (global route estimate, before the slew passes)
     - not read
     - not read
     - 2,876
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - top-edge-open-1
     - d2d_bridge
     - pins on the north edge (clean-6's port tree database) with an abstract without M6 obstructions, M6 open over the ports, band 28.35 um, to the global route after placement
     - not read
     - not read
     - not read
     - 1,566 (1,304 on M6)
     - not run
     - not read
     - d2d_bridge_outline.rst
   * - top-tree-trials
     - d2d_bridge
     - six builds of the tree stage on top-outline-2's placement, the last taken to global route
     - +6.7 after the tree's repair, +2.9 at global route after threshold swaps
     - 0 (global route)
     - not read; 1,947 and 1,900 hold buffers at SS and FF
     - 986 (band of 36.99 um)
     - not run
     - not read
     - d2d_bridge_clock_rebuild.rst
   * - port-route-4
     - d2d_port
     - the port at 90 x 133.65 um with alternating pins, from its tree to GDS, views and sign-off
     - +10.9 (signoff, SS)
     - 0
     - +2.2 (signoff, FF)
     - 0
     - 0 router violations, 0 deck violations
     - 6,706.7
     - d2d_port_route4.rst
   * - top-groute-6
     - d2d_bridge
     - synthesis to global route on port-route-4's views, the new outline and clocks
     - -126.7 before, -126.9 after threshold swaps (global route)
     - -1,891.9 (global route)
     - not read; 2,638 (cap) and 2,011 hold buffers at SS and FF
     - 114
     - not run
     - not read
     - d2d_bridge_groute6.rst
   * - top-groute-7
     - d2d_bridge
     - tree to global route, credit sum registers 150 ps late
     - -20.9 after threshold swaps (global route, fclk_rst_n bound)
     - -41.0 (global route)
     - not read; 2,640 (cap) and 1,861 hold buffers at SS and FF
     - 114
     - not run
     - not read
     - d2d_bridge_groute7.rst
   * - top-groute-8
     - d2d_bridge
     - placement to global route, fclk_rst_n synchronizers by the reset pin's channel
     - -5.1 after threshold swaps (global route, fabric capture)
     - -20.5 (global route)
     - not read; 2,631 (cap) and 1,656 hold buffers at SS and FF
     - 114
     - not run
     - not read
     - d2d_bridge_groute7.rst
   * - top-groute-9
     - d2d_bridge
     - tree to global route, offsets measured at each register's own edge (withdrawn)
     - -17.2 after threshold swaps (global route, fabric capture)
     - -1,913.8 (global route)
     - not read; 2,627 (cap) and 1,663 hold buffers at SS and FF
     - 114
     - not run
     - not read
     - d2d_bridge_groute7.rst
   * - top-ir-grid
     - d2d_bridge
     - static drop of five grid variants on top-groute-9's global route (estimate)
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - d2d_bridge_ir_grid.rst
   * - clean-1
     - both
     - make signoff from a clean checkout of 2631f4a: stopped at the port's global route (overflow 4, GRT-0116)
     - not read
     - not read
     - not read
     - 4
     - not run
     - not read
     - make_signoff_clean.rst
   * - clean-2
     - both
     - make signoff from a clean checkout of b33293a: stopped by hand in the port's global route for the grid change
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - make_signoff_clean.rst
   * - clean-3
     - both
     - make signoff from a clean checkout of 3657cd8: port routed with 0 violations; stopped at the port's ECO route (crash)
     - not read
     - not read
     - not read
     - 0
     - not run
     - not read
     - make_signoff_clean.rst
   * - port-slew-1
     - d2d_port
     - from port-route-4's tree: global route with calibrated capacitance and slew repair after its last full route, detailed route; the ECO stage's repair was stopped
     - -8.4 (ECO stage, SDC read before the extraction), +5.3 (SDC read after)
     - -10.3 (ECO stage)
     - +0.4 (ECO stage), +3.3 (SDC read after)
     - 0
     - 0 router violations
     - 6,723.2
     - d2d_port_slew.rst
   * - port-slew-2
     - d2d_port
     - as port-slew-1 with setup and hold repair in the last slew passes and the ECO stage's SDC after its extraction, to GDS, views and sign-off
     - +38.0 (signoff, SS)
     - 0
     - +4.3 (signoff, FF)
     - 0
     - 0 router violations, 0 deck violations
     - 6,723.5
     - d2d_port_slew.rst
   * - top-route-5-eco2
     - d2d_bridge
     - ECO stage on top-route-5's routed database: the SS round kept 15 of its 24 hold cells and 9 threshold swaps, the FF round fell back to its threshold swaps (none)
     - +0.4 (signoff, SS, func)
     - 0 (signoff)
     - -25.7 (signoff, SS), -44.9 (signoff, FF)
     - not read
     - 16 in sign-off's routing check, 0 shorts, as top-route-5
     - 4,233.7 and 6,179.7 of SRAM
     - d2d_bridge_eco_incremental.rst
   * - top-route-6
     - d2d_bridge
     - stage by stage on port-route-4's views, 12 threads, the files of 3657cd8: global route, then its detailed route was cut off when the machine was shut down; not repeated, since clean-4 rebuilt the top on new port views
     - -3.3 (global route, after swaps; -24.7 before)
     - -10.9
     - not read
     - 113
     - not routed
     - not read
     - none
   * - clean-4
     - d2d_port
     - ``make signoff`` from a clean checkout of bc72aa2, 6 threads; repeated port-slew-2 exactly; SIGNOFF PASS
     - +38.0 (signoff, SS)
     - 0
     - +4.3 (signoff, FF)
     - 0
     - 0 router violations, 0 deck violations
     - 6,723.5
     - make_signoff_clean4.rst
   * - clean-4
     - d2d_bridge
     - the same run, 12 threads: to GDS without a stop, sign-off with the DRC deck; fails on hold, slew, the die area goal and ``aclk_out``'s two drivers
     - +0.48 (signoff, SS)
     - 0
     - -19.5 (signoff, FF), +3.67 (SS)
     - 114
     - 0 router violations, 0 deck violations (230 of 1,148 windows)
     - 4,444.2 and 54,293.7 of macros
     - make_signoff_clean4.rst
   * - clean-4n
     - d2d_bridge
     - clean-4's ECO database with ``aclk_out``'s stray net renamed, final stage again; sign-off without the deck, own checks, hand-off views
     - +0.48 (signoff, SS); flat -50.1
     - 0; flat -19,478
     - -19.5 (signoff, FF); flat -19.5
     - 114
     - 0 router violations
     - 4,444.2
     - make_signoff_clean4.rst
   * - clean-4-eco3
     - d2d_bridge
     - the ECO stage's fast round again on clean-4's slow-round database with three route checks; the third check still left one violation
     - not run
     - not run
     - -19.53 (flow, FF; round fell back)
     - 114
     - 1 violation in the round's route, not kept
     - 4,444.2
     - make_signoff_clean4.rst
   * - top-groute-slew
     - d2d_bridge
     - clean-4's placement, tree, setup and hold stages again (c76e214), then the global route stage with a slew repair and an incremental route; 5 threads
     - +5.0 (global route, after swaps)
     - 0
     - not read
     - 112
     - not routed; 0 slew pins on the estimate (96 in clean-4)
     - not read
     - d2d_bridge_groute_slew.rst
   * - clean-4-eco4
     - d2d_bridge
     - the ECO stage's fast round again on clean-4's slow-round database, corner marks on M2 to M7, three route checks, then a second fast round; 5 threads
     - +0.47 (flow, SS)
     - 0
     - -17.71 after the first fast round, -14.55 after the second (flow, FF)
     - 114
     - 0 in each round's route check
     - not read
     - d2d_bridge_eco_fast.rst
   * - top-tree-macro
     - d2d_bridge
     - clean-4's placement, tree, setup and hold stages of 978cbf5 with the macro tree's 26 ps allowance removed; 5 threads
     - +10.12 (tree stage estimate)
     - 0
     - +5.02 (SS, after 1,788 hold buffers in place of 2,642)
     - not routed
     - not routed
     - 58,809.3 with the macros
     - d2d_bridge_tree_macro.rst
   * - port-grt-6
     - d2d_port
     - clean-5's tree database, global route stage with six slew passes; 6 threads
     - not read
     - not read
     - not read
     - not read
     - not routed; 3 slew pins left on one TIEHI net after passes 4 to 6
     - not read
     - make_signoff_clean5.rst
   * - port-tie
     - d2d_port
     - clean-5's floorplan, placement with one tie cell a load, scan, tree and global route stages; three slew passes, then again with five; 6 threads
     - +17.9 (global route estimate)
     - 0
     - +5.2 (global route estimate)
     - not read
     - not routed; 3 slew pins after three passes, 0 after four
     - not read
     - make_signoff_clean5.rst
   * - clean-5
     - d2d_port
     - ``make signoff`` from a clean checkout of c76e214, 6 threads; went apart from clean-4 at the tree stage's mirroring; sign-off fails on slew and the record
     - +34.9 (signoff, SS)
     - 0
     - +6.0 (signoff, FF)
     - 0
     - 0 router violations, 0 deck violations (36 of 126 windows)
     - 6,875.7
     - make_signoff_clean5.rst
   * - clean-5
     - d2d_bridge
     - the same run, 12 threads: to GDS without a stop; sign-off without the deck beside the clean run's own; fails on hold, slew, the die area goal and the power record
     - +4.2 (signoff, SS)
     - 0
     - -15.3 (signoff, FF), +2.5 (flow, SS)
     - 115
     - 0 router violations
     - 4,485.8 and 54,293.7 of macros
     - make_signoff_clean5.rst
   * - port-root-cts
     - d2d_port
     - clean-5's scan database, tree stage with the root buffers moved to their pins; 2 threads
     - +44.3 (tree stage estimate)
     - 0
     - +2.7 (tree stage estimate)
     - not routed
     - not routed
     - 6,692.9
     - d2d_port_clock_root.rst
   * - port-root-route
     - d2d_port
     - clean-5's routed port with only the two root buffers moved and their four nets rerouted, extracted; 3 threads
     - +35.0 (flow extraction, SS)
     - 0
     - -0.6 (flow extraction, FF)
     - not read
     - 0 router violations
     - not read
     - d2d_port_clock_root.rst
   * - top-tree-clean5
     - d2d_bridge
     - clean-5's placed database, tree, setup and hold stages of d1a8347 (macro tree of f65cddd); 2 threads
     - +2.9 (flow estimate, SS)
     - 0
     - -0.8 (flow estimate, FF, 1 endpoint); hold cells 8.3% of the cell area, 4.8% on the fdi inputs
     - not routed
     - not routed
     - 4,337.8 (58,797.4 with the macros)
     - d2d_bridge_hold_buffers.rst
   * - port-tree-clean5
     - d2d_port
     - clean-5's scan database, tree stage of d1a8347; 2 threads; gave clean-5's own tree stage
     - +24.2 (flow estimate)
     - 0
     - +2.0 (flow estimate); hold cells 5.4% of the cell area
     - not routed
     - not routed
     - 6,687.1
     - d2d_bridge_hold_buffers.rst
   * - port-fdi-pin
     - d2d_port
     - the same with the fdi inputs counted from the pclk pin, on a copy of the constraints; 2 threads
     - +24.1 (flow estimate)
     - 0
     - +2.0 (flow estimate); hold cells 6.5% of the cell area
     - not routed
     - not routed
     - 6,762.6
     - d2d_bridge_hold_buffers.rst
   * - port-eco-slew
     - d2d_port
     - clean-6's routed port through the ECO stage that repairs slew; 2 threads
     - +22.7 (flow extraction, SS)
     - 0
     - +5.1 (flow extraction, FF)
     - not read
     - 0 router violations; 0 slew misses (6 before)
     - not read
     - d2d_port_eco_slew.rst
   * - aclk-base
     - d2d_bridge
     - clean-5's placement, tree, setup and hold stages of d1a8347, aclk at 496.1 ps (SS); 2 threads
     - +2.9 (tree stage estimate)
     - 0
     - -0.8 (FF), +13.2 (SS)
     - not routed
     - not routed
     - 58,797.4 with the macros
     - d2d_bridge_aclk_insertion.rst
   * - aclk-tree-1
     - d2d_bridge
     - the same with aclk's gates and leaves on its source and ICGx5 SLVT on every gate (1a908d3), aclk at 414.4 ps (SS); 3 threads
     - +2.9 (tree stage estimate)
     - 0
     - -0.8 (FF), +17.4 (SS)
     - not routed
     - not routed
     - 58,795.1 with the macros
     - d2d_bridge_aclk_insertion.rst
   * - aclk-tree-2
     - d2d_bridge
     - the same with the gates sized by fanout (a440c9f), aclk at 404.5 ps (SS); 3 threads
     - +2.9 (tree stage estimate)
     - 0
     - -0.8 (FF), +17.4 (SS)
     - not routed
     - not routed
     - 58,792.9 with the macros
     - d2d_bridge_aclk_insertion.rst
   * - aclk-base-groute
     - d2d_bridge
     - aclk-base's tree database, global route stage, aclk at 535.2 ps (SS, a global route of its own); 2 threads
     - +6.6 (global route estimate)
     - 0
     - not read
     - 114
     - not routed
     - not read
     - d2d_bridge_aclk_insertion.rst
   * - aclk-tree-2-groute
     - d2d_bridge
     - setup, hold and global route stages after aclk-tree-2's tree stage, aclk at 455.9 ps (SS, a global route of its own); 3 threads
     - +5.4 (global route estimate)
     - 0
     - not read
     - 113
     - not routed
     - not read
     - d2d_bridge_aclk_insertion.rst
   * - views-derate
     - both
     - clean-5's routed port and top, views written with the derate correction (port SS and FF, top SS); 1 and 2 threads
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - views_derate.rst
   * - clean-6
     - d2d_port
     - ``make signoff`` from a clean checkout of d1a8347, 6 threads; sign-off fails on 6 slew pins on one net, and on the stale record row
     - +32.4 (signoff, SS)
     - 0
     - +5.1 (signoff, FF)
     - 0
     - 0 router violations, deck clean
     - 6,772.2
     - make_signoff_clean6.rst
   * - clean-6
     - d2d_bridge
     - the same run, 12 threads: to GDS without a stop; ECO rounds left 2 endpoints at FF
     - +3.8 (signoff, SS)
     - 0
     - -3.6 (signoff, FF), +17.3 (flow, SS)
     - 113
     - 0 router violations, deck clean (230 of 1,148 windows)
     - 4,396.1 and the macros
     - make_signoff_clean6.rst
   * - top-eco-slew
     - d2d_bridge
     - clean-6's routed top through an ECO slow round with slew repair; 4 threads; three route checks left 2 nets in violation, so the round gave way to the unchanged database
     - not read
     - 0
     - not read
     - not read
     - 2 nets in violation after three checks
     - not read
     - d2d_bridge_eco_slew.rst
   * - clean-6-eco
     - d2d_bridge
     - clean-6's routed top through the ECO stage with threshold swaps ahead of new cells (hold at FF, slew at SS) and repair_design on the slew left; 4 threads; both fast rounds gave way to their swaps, the second with its fix passes not run
     - +2.37 (flow, SS)
     - 0
     - -2.34 (flow, FF), 5 endpoints
     - not read
     - 0 router violations on the kept rounds
     - not read
     - d2d_bridge_eco_inplace.rst
   * - views-clean6
     - both
     - clean-6's routed port and top, views rebuilt and ``make checks-views`` run after each change to the views and the check; 2 threads; 6 lines of 40 missing, all on the port's outputs at SS
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - views_clean6.rst
   * - clean-7
     - d2d_port
     - ``make signoff`` from a clean checkout of 948aec2, 6 threads; root buffers at the pins, ECO repair on every net; sign-off fails on clocks (port skew 70.8 ps), slew (5 pins, 560.2 ps) and record
     - +27.4 (signoff, SS)
     - 0
     - +5.3 (signoff, FF)
     - 0
     - not read
     - 6,853.5
     - make_signoff_clean7.rst
   * - clean-7
     - d2d_bridge
     - the same run, 12 threads: tree, route and ECO stage; the machine was shut down after the ECO stage's extraction, nothing later ran
     - not read
     - not read
     - not read
     - not read
     - not read
     - not read
     - make_signoff_clean7.rst
   * - port-revert-eco
     - d2d_port
     - the port flow of 6e0abe4 (root move reverted, ECO repair limited to a port with a miss) from scratch, 6 threads; ECO repair on every net took 1 slew pin to 9 (442.6 ps)
     - +20.9 (flow, SS, before the ECO stage)
     - not read
     - +4.9 (flow, FF)
     - 0
     - not read
     - not read
     - d2d_port_pin_buffer.rst
   * - port-eco-pernet
     - d2d_port
     - port-revert-eco's routed port through the ECO stage of 230744e (swap, then repair on the nets left); sign-off lost with the machine
     - +20.9 (flow, SS)
     - not read
     - +4.9 (flow, FF)
     - 0
     - not read
     - not read
     - d2d_port_pin_buffer.rst
   * - port-pinbuf
     - d2d_port
     - clean-7's scan database through the port flow of 2910ed0 (BUFx16f at each clock pin after the tree), 6 threads, and the port's sign-off; every check passes but the record's setup slack
     - +7.6 (signoff, SS)
     - 0
     - +2.1 (signoff, FF)
     - 0
     - not read
     - 6,760.8
     - d2d_port_pin_buffer.rst
   * - clean-8
     - d2d_port
     - ``make signoff`` from a clean checkout of 6674725 (release 1.0), 6 threads, on an empty machine; every figure equals port-pinbuf's; sign-off fails on the record alone (clean-4's setup slack), renewed by ``--record`` on the same databases (SIGNOFF PASS)
     - +7.6 (signoff, SS)
     - 0
     - +2.1 (signoff, FF)
     - 0
     - 0 router violations, deck clean
     - 6,760.8
     - make_signoff_clean8.rst
   * - clean-8
     - d2d_bridge
     - the same run, 12 threads: to GDS in 4 h 43 min, sign-off ended at 5 h 49 min; fails on levels (the port's record), open on slack, slew (1 pin) and die area
     - -0.4 (signoff, SS)
     - -0.4
     - -12.2 (signoff, FF), 15 endpoints
     - 114
     - 0 router violations, deck clean (230 of 1,148 windows)
     - 4,404.6 and the macros
     - make_signoff_clean8.rst
   * - top-9
     - d2d_bridge
     - ``make signoff`` in a clean checkout of fd3c9c0 with clean-8's port build copied in, 12 threads; the ECO stage stopped in its third round on an empty net list (fixed in 3b29868), run again from that round; open on setup (1 endpoint), slew (1 pin), the clocks check and die area
     - -24.1 (signoff, SS)
     - -24.1
     - met (signoff, every corner)
     - 117
     - 0 router violations, deck clean (230 of 1,148 windows)
     - 4,404.6 and the macros
     - make_signoff_top9.rst
   * - top-10
     - d2d_bridge
     - ``make signoff`` of 430be31 with clean-8's port build and top-9's top up to its scan stage, continued from its own global route, 12 threads; open on setup (49 endpoints, the transmit capture inputs), slew (1 pin at 321 ps) and die area
     - -8.3 (signoff, SS)
     - -33.8
     - +2.1 (signoff, FF)
     - 119
     - 0 router violations, deck clean (230 of 1,148 windows)
     - 4,394.1 and the macros
     - make_signoff_top10.rst
   * - top-11
     - both
     - the RTL change of f8f8893 and b8183f3, both levels rebuilt from an empty build in a fresh clone through the steps of ``make signoff``, port 6 threads, top 12; port SIGNOFF PASS; top open on setup (scan_en into the ports, 5 endpoints), slew (2 pins), 5 router shorts, the clocks check (passes once the schedule's registers are named), hold share, schedule offsets and die area
     - -471.2 (signoff, SS); port +0.2
     - -1,476
     - +2.0 (signoff, FF); port +3.2
     - 114
     - top: 5 router shorts on M5, deck clean; port: 0, deck clean
     - 4,173.3 and the macros; port 6,704.9
     - make_signoff_top11.rst
   * - top-12
     - d2d_bridge
     - top-11's build with the top redone from its tree stage at 4970bce (the tree's edge and macro tree mended, the ECO stage's leftover route and slew cells), 12 threads, and the ECO stage's fast rounds run again at 20796c9; open on setup (scan_en into the ports, 4 endpoints), slew (1 pin), 2 router violations, hold share and die area
     - -486.2 (signoff, SS)
     - -1,577
     - +2.0 (signoff, FF)
     - 113
     - 2 router violations (M5 short, M3 spacing) at u_port2, deck clean
     - 4,106.0 and the macros
     - make_signoff_top12.rst
   * - top-13
     - both
     - the port's fdi hold repair counted from its pclk pin and its abstract's M1, M2 and M4 obstructed, the port from its floorplan (12 threads) and the top from synthesis (12 threads) in a fresh clone, with later commits pulled in between stages and the ECO stage's last slow round run by hand; port SIGNOFF PASS; top open on setup (scan_en into the ports, 5 endpoints) and die area
     - -466.1 (signoff, SS); port +24.9
     - -1,546
     - +2.1 (signoff, FF); port +0.3
     - 123
     - top: 0 router violations, deck clean; port: 0, deck clean
     - 3,890.4 and the macros; port 6,776.5
     - make_signoff_top13.rst
   * - top-14
     - both
     - top-13 built again at 57ae5d9 from an empty build (the port, and the top through detailed route), then the top from its tree stage at f3f7bf0 (the fclk trunk and the divider's branch in SLVT) by ``make signoff``, 12 threads each; port SIGNOFF PASS; top open on setup (scan_en into the ports, 4 endpoints) and die area; fclk at the ports' flops 549.5 to 554.7 ps at SS
     - -434.4 (signoff, SS); port +24.9
     - -1,357
     - +2.3 (signoff, FF); port +0.3
     - 125
     - top: 0 router violations, deck clean; port: 0, deck clean
     - 3,843.8 and the macros; port 6,776.5
     - make_signoff_top14.rst
   * - clean-9
     - both
     - ``make signoff`` from a clean checkout of 54a1cd1 on an empty build, 12 threads a level fixed by the make files, its last two commands run again in the same build after the session ended during the top's sign-off; the layout of top-14 (record check passed); the ECO stage's two slew rounds read no pin over the limit; port SIGNOFF PASS; top open on setup (scan_en into the ports, 4 endpoints) and die area; worst slew 319.1 ps at SS
     - -434.4 (signoff, SS); port +24.9
     - -1,357
     - +2.3 (signoff, FF); port +0.3
     - 125
     - top: 0 router violations, deck clean; port: 0, deck clean
     - 3,843.8 and the macros; port 6,776.5
     - make_signoff_clean9.rst
