In-place repairs in the top's ECO stage (clean-6-eco)
=====================================================

Run clean-6's routed top left two faults to sign-off that its ECO stage
either could not route or did not try: hold at FF on two endpoints into
``u_port0`` (-3.6 and -3.2 ps) and five pins over the 320 ps slew limit at
SS (worst 374.2 ps). Both are now repaired on the routed database, where
possible without a new cell. Run clean-6-eco applied the changed stage to a
copy of clean-6's ``5_route.odb`` with ``make -o build/top/5_route.odb
build/top/5_3_eco.odb TOP_THREADS=4``.

Hold into u_port0
-----------------

The two endpoints are ``u_port0/tx_rsp_data[48]`` and ``[58]``. Each is
launched by a register of ``u_dispatch``'s response bus (SDFHx1, low
threshold) through an INVx3 on the regular threshold:

=======  ===========  =============  ============  =============  ==============
bit      QN net       inverter       at (um)       FF hold (ps)   register on R
=======  ===========  =============  ============  =============  ==============
48       ``_05263_``  ``_16392_``    44.5, 140.1   -3.61          +4.84
58       ``_05253_``  ``_16382_``    43.6, 139.9   -3.19          +5.43
=======  ===========  =============  ============  =============  ==============

Both fast rounds of clean-6 put HB cells on these paths (``_05263_`` in
both), and both times the router left shorts on them, so the cells were taken out
again. Its report names kept wires over the new cells' pins on M2 and M3
between y = 140.1 and 140.9 um: ``net14499`` (a BUFx3 at 44.9, 139.9 um to
``u_port1``'s ``tx_rsp_data[4]``, over 100 um), ``tx_rsp_data[28]``,
``[59]`` and ``[60]`` (inverters like ``_16392_`` to ``u_port0``), and
``net20139`` (scan enable of 23 of the bus's registers). The bus's
registers, their inverters and the placement's repeaters toward the ports
fill those rows, and
their M2 and M3 tracks are taken by wires that the round holds.

The hold figures are the flow's STA on clean-6's last ECO database with
sign-off's FF parasitics, before and after the register's swap to the
regular threshold. A smaller inverter does less: INVx2 gave -3.0 and
-1.9 ps, since the slower edge raises the port's hold time too. The
register's swap costs 27.5 ps of its 586 ps of setup slack at SS.

Slew at SS
----------

All five pins are loads of nets from BUFx5 repeaters (low threshold) that
the placement put in the band's bottom rows, each driving about 120 um
east-west:

=================================  =========  ============  ===============
pin                                extracted  placement     with the driver
                                   (ps)       estimate      on SLVT (ps)
=================================  =========  ============  ===============
``place15859/A``                   374.2      238.1         364.1
``place16871/A``                   326.9      219.8         316.9
``place16165/A``                   325.1      246.2         315.6
``u_band.tx_mask[1]$_DFF_P_/D``    322.9      161.3         315.0
``place15998/A``                   322.4      227.5         312.9
=================================  =========  ============  ===============

``net15859`` (``place15860`` at 202.4, 146.6 um to ``place15859`` at
321.8, 139.3 um and a pin of ``u_port2``) has 197 um of wire (M4 72, M5 48,
M6 43, M3 29, M2 5 um) and 43.4 fF. Its far end is set by the wire: the
driver at BUFx16f on SLVT still gives 330.2 ps, so that pin needs a
repeater. The flow's extraction reads the same slew as sign-off's (374.19
ps on both). The global route stage had repaired these nets with a 10%
margin on its estimate, which read no pin over the limit; that estimate of
these nets was not read again here.

Over the 3,891 input pins above 150 ps at SS, extraction read 1.12 times
the placement estimate (median), 1.49 times at the 90th percentile and up
to 2.2 times, 1.3 to 1.6 times on the five pins. ``repair_design`` sizes
its repeaters on that estimate, so the ECO stage gives it a margin of 50%.

The change
----------

``flow/top/eco.tcl`` now:

- writes each cell's setup slack at SS (cells with a slower threshold) in
  every slow session, to ``build/top/reports/eco_setup_room.txt``;
- in a fast round, before ``repair_timing -hold``, puts the cells of each
  hold path within 2 ps on the next slower threshold, one step a round,
  where the cell has 60 ps of setup slack at SS or more; a swap stays only
  if the endpoint improves and the hold TNS does not worsen;
- in the slow round, puts the driver of each pin over the slew limit on a
  faster threshold where that clears the pin, and after the timing repairs
  runs ``repair_design`` with a margin of 50% on the nets still over, every
  other net held by dont_touch;
- reports slew and capacitance misses in every report session.

A swap keeps the outline and pins, so it needs no route and stays when a
round gives way to its swaps. ``flow/top/eco_route.tcl`` now matches bus
nets from the router's report to their escaped names in the database.

Trials
------

On clean-6's last ECO database (``5_3_3_eco.odb`` and its extraction), 2
threads each:

- a fast round: 2 endpoints within 2 ps, 2 swaps (both registers to
  SDFHx1_ASAP7_75t_R), no hold miss left, no new cell;
- a slow round: 4 drivers to BUFx5_ASAP7_75t_SL, one repeater from
  ``repair_design`` on ``net15859``, 2 nets routed with 78, 3 and then 0
  router violations in 779 s (the session then stopped on a script changed
  under it, so that candidate was not checked).

Routing the held nets in the router's violations again, as the kit's help
advises for DRT-1231, was tried on clean-6's second fast round with the
swaps off: ``_05263_`` and ``net24255`` with the held ``net14499`` and
``tx_rsp_data[59]`` took 954 s at 2 threads and left 13 nets in violation
where the first route had left 4, and the same two cells were taken out.
The stage does not do it.

Run clean-6-eco
---------------

The make run started at 09:25 UTC beside the clean-7 run. Detailed routes
were allowed to start until 10:15 only, which set how it ended:

- The slow round found the five pins, put four drivers on BUFx5_ASAP7_75t_SL
  and gave ``net15859`` one repeater, besides 6 HB cells for 5 SS hold
  endpoints. Its 14 nets routed in 620 s (4 threads, 14.3 GB peak) with no
  violation left on them, and the check was clean at once. The round was
  kept.
- The first fast round found 78 endpoints within 2 ps and mended 56 of them
  with 80 swaps; the other 22 got 26 HB cells (87 in clean-6). The route of
  52 nets (449 s) left none in violation, but the checks found spacing
  misses in the cells' own area (x = 17 to 29 um, y = 154 to 160 um): 5,
  then 2 corner spacings of the rerouted ``net14217``, then 4 after the
  second fix pass (``net14339`` shorted to ``_01277_`` and ``_01260_`` on
  M2). The round gave way to its 80 swaps. The fall-back stopped on a
  swapped register's escaped name (fixed in commit a2972f2) and was run
  again by hand, as were the steps after it.
- The second fast round found 22 endpoints, mended 5 with 9 swaps and gave
  the other 17 18 HB cells. Its 36 nets routed in 391 s (15.5 GB peak) with
  none in violation. The check found one corner spacing on M4 between
  ``_01278_`` and the leaf clock net ``clknet_6_0__leaf_fclk_regs`` at
  29.0, 155.3 um. Its fix pass was a detailed route after 10:15, so it was
  not run, and the round gave way to its 9 swaps, as after a last check.

The figures are the stage's own closing reports on the result, the flow's
STA on the flow's extraction (on clean-6 that extraction read FF hold and
the SS slew within 0.01 ps of sign-off's):

==============================  ====================  ====================
figure                          clean-6               clean-6-eco
==============================  ====================  ====================
setup WNS, SS                   +3.84 ps              +2.37 ps
hold WNS, SS                    +17.27 ps             +17.23 ps
hold WNS / TNS, FF              -3.61 / -6.79 ps      -2.34 / -7.64 ps
hold endpoints missed, FF       2                     5
pins over the slew limit, SS    5 (374.2 ps)          0
new cells kept                  93                    7
threshold swaps kept            0                     93
==============================  ====================  ====================

``tx_rsp_data[48]`` and ``[58]`` into ``u_port0`` meet hold at FF. The five
endpoints left (worst ``u_port0/tx_rsp_data[39]``, -2.34 ps, then
``[27]``, ``u_dispatch.stage_credit[13]``, ``tx_rsp_data[28]`` and
``u_dispatch.tx_credit[9]``) had their HB cells in the two fast rounds that
gave way to their swaps. With the fix passes of the second round run, as in
an unbounded ``make signoff``, they may be kept; that was not tried.

The flow's STA on the same database and extraction, each mode on its own:
``tx_rsp_data[48]`` and ``[58]`` read +4.96 and +5.64 ps at FF. At SS the
five pins read 140.3 ps (``place15859/A``, behind its new repeater) and
312.9 to 316.9 ps (the four swapped drivers), with no other pin over the
limit. The shift mode reads the same five FF hold misses, and meets setup
and hold at SS.

Not run: the final stage, the GDS, sign-off and its deck.
