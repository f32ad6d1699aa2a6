Clock plan and ECO mended: run top-12
=====================================

Aim: lay out the top again with the tree stage's measures mended, the
macros' clock offset re-planned and the ECO stage's faults fixed, for the
hold buffer share, the schedule offsets, the router's shorts, the slew
limit and the top's hand-off views that run top-11 missed. The port and the
top's RTL are those of top-11.

How it was run
--------------

Top-11's build was copied in whole (the port at f8f8893, its sign-off
included, and the top through placement). A fresh clone of commit 4970bce,
with only the tool variables set, ran ``make top-gds TOP_THREADS=12`` from
21:52. The content stamps found synthesis, floorplan, scan and placement up
to date and redid the top from the tree stage (tree 21:55, global route to
22:11, detailed route to 23:29, ECO stage to 00:25). The port's views were
written again by make from the new clone's dates; the LEF and all three
Liberty views came out byte for byte as before, and so did the top's
synthesis stamp.

The ECO stage's fast round put an HB4xp67 on a shared input net, which cost
116.8 ps of setup at SS (below). Commits ddb25cd, 9b41ca6 and 20796c9 mend
the round. In a copy of the build with a clone of 20796c9 (sources dated
before the build, so that make redid nothing upstream), the fast rounds
were run again by hand with the rule's own commands from the slow round's
output (5_3_1_eco.odb), after a slow session without repairs on 5_3_0_eco.odb
that writes the setup files as the slow round writes them at its start.
``make top-gds`` (from 01:05), ``make -k -j2 signoff-top signoff-sims``
(01:08 to 02:16), ``make -k -j3 checks`` and ``make handoff`` followed
there. The checks were started at 02:05, while the sign-off's DRC deck ran,
since they read only its netlists and parasitics; ``make checks-ir``, which
reads the sign-off's report, was run again once the sign-off had ended. The
views script of commit dcdcd7f was in place for the checks and the views.

The port's sign-off is top-11's (SIGNOFF PASS, 27 checks), on the same
port database.

Tree stage
----------

The tree stage took the later of the two clock edges at each sink, which
is the falling one: at the end of top-11's tree stage the top's registers
read 585.5 ps on it and 548.3 ps on the rising edge, and the ports' pins
268 and 257 ps. The checks after routing read the rising edge, so the
register tree was built about 26 ps early against the ports, and the routed
shift of the top's registers that the flow allowed (-34 ps) was read on the
other edge. The macro tree hung below the register tree's delay buffers, so
they took it along, and it stood at -13 ps against -45 ps planned. Run
top-12 measures the rising edge, builds the macro tree ahead of the delay
buffers with delay buffers of its own, and plans the macros at -75 ps::

   cts: top registers 577.7 ps, ports' flops about 563.1 ps, target 577.1 ps, 6 delay buffers at the register tree's root
   cts: macro tree at -63.1 ps against the top's registers, target -64.0 ps, 5 delay buffers
   cts: divider clock 256.0 ps, aclk 379.9 to 386.2 ps, mean 383.5 ps, fclk registers' mean 575.7 ps
   schedule: credit_return_capture 150 ps planned, built to 133.0 ps: 128.8 ps in 7 stages

The macros' offset of -75 ps comes from the hold of their inputs at FF. On
top-11's tree stage, before hold repair, 1,348 of the 3,168 macro inputs
missed hold at FF, by up to 40 ps, with the macros 9 ps ahead of their
registers; the least setup slack into the macros at SS was 79.1 ps there.
On top-12's tree stage (macros 37 ps ahead at FF), 588 inputs missed, by up
to 30 ps.

Hold repair inserted 2,397 buffers at SS and 2,771 at FF. Global route
overflowed by 113 (top-11: 114) and read -509.1 ps at SS, on scan_en into
the ports. Detailed route ended after 16 passes at 23:29 with two
violations, both against u_port2's obstructions at its north edge: a short
on M5 (net16414) and a spacing on M3 (net15379).

ECO stage
---------

The stage now starts with a round that routes again the nets of the
router's leftover violations (``flow/top/eco_drc.tcl``) and checks that
route as a repair round's is. Here it cleared the M5 short of net16414 on
its first route, but net15379 came back in the same place on all three
passes, and the round gave way to its input unchanged, so both violations
stay. In the first run of the stage the slow round found three slew pins;
two cleared on a faster threshold, and the buffer that the slew repair put
on the third net (place15375 to place15374, 125 um along the band) was
taken out again for the router's violations, so place15374/A stays at
343.8 ps. The fast round then put an HB4xp67 on the input net of
``fab_rx_rsp_ready``, shared by 30 endpoints, for 0.27 ps of hold at
``u_receive_response.output_valid`` at FF; at SS it took 199 ps::

   400.00  951.90 ^ input external delay
    24.28  976.18 ^ fab_rx_rsp_ready (in)
   199.14 1175.33 ^ hold24416/Y (HB4xp67_ASAP7_75t_R)
   ...
                  -116.82   slack (VIOLATED)

A fast round loads FF alone and judged setup there. Since commit ddb25cd
its hold repair leaves alone every net whose driver has under 200 ps of
setup slack at SS, as the slow round read it (1,687 nets here). The fast
rounds run again so left only the ``scan_en`` paths at SS::

   worst slack max -486.21
   worst slack min 13.77      (SS)
   worst slack min 2.02       (FF)

Sign-off and own checks
-----------------------

::

   SIGNOFF OPEN d2d_bridge (not signed off): 25 passed; open: routing, slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Setup at SS is -486.2 ps on 4 endpoints, all ``scan_en`` into the ports'
``scan_en`` pins (listed, not part of this run's aim). Hold is met at every
corner in both modes (+13.8 ps at SS, +2.0 ps at FF). The clocks check
passes (16 of 16) and the record check passes (21 of 21). Cell area is
4,106.0 um2 (top-11: 4,173.3), power 266.6 mW, IR drop 0.77% on VDD and
1.38% on VSS, mutants 27 of 30 and 19 of 20, coverage 99.8% and 98.8%,
deck and LVS clean.

.. list-table::
   :header-rows: 1

   * - figure
     - top-11
     - top-12
   * - hold buffer share (10% allowed)
     - 14.2%
     - 12.9%
   * - credit return offset at SS (+150 planned)
     - +169.8 ps
     - +146.6 ps
   * - macro offset at SS (top-11 -45, top-12 -75 planned)
     - -23.8 ps
     - -73.2 ps
   * - divider offset at SS (-320 planned)
     - -281.8 ps
     - -305.1 ps
   * - divider offset at FF (-185 planned)
     - -162.3 ps
     - -175.2 ps
   * - skew across the levels, SS and FF
     - 99.7 and 77.0 ps
     - 87.8 and 63.8 ps
   * - fclk at the ports' flops, SS
     - 589.0 to 593.1 ps
     - 569.6 to 589.2 ps
   * - router violations
     - 5
     - 2
   * - slew pins over 320 ps
     - 2 (386.6 ps)
     - 1 (343.8 ps)
   * - views check, lines within 10 ps
     - not run
     - 26 of 40
   * - setup at SS, scan_en into the ports
     - -471.2 ps
     - -486.2 ps
   * - flat setup at SS and FF
     - -585.1 and -154.8 ps
     - -561.1 and -140.2 ps

The own checks pass on everything but the top's hold buffer share, its
utilization over the L (22.9%), flat setup on the ``scan_en`` paths and the
views check. In the views check the five ``scan_en`` lines at SS read 53.5
to 82.6 ps more setup slack in the Liberty views than in flat timing (not
read further), and at FF nine AXI4-Lite inputs have no hold arc in the top's
view, which deletes the divided clocks. ``make handoff`` wrote the views of
both levels from the run's databases.

The hold buffer share
---------------------

By the hold cells' source and sink on the final database:

.. list-table::
   :header-rows: 1

   * - cells on
     - cells
     - um2
   * - fdi inputs into the ports (two HB4xp67 an input by plan)
     - 2,586
     - 263.8
   * - fabric transmit inputs into the E0 registers
     - 924
     - 94.3
   * - registers and logic into the macros' write data
     - 1,429
     - 145.9
   * - the rest
     - 235
     - 23.8
   * - all (``make checks-top``: 528.0 of 4,106.0 um2)
     - 5,174
     - 528.0

A transmit input's budget counts from the clock pin of the register that
``at_mean_arrival`` takes, and its hold check gets no credit for the clock
path that it shares with its capture register (the report gives 0.00 of
reconvergence pessimism), so at FF the E0 register pays the early and late
derates of the whole tree: on top-11's tree stage, before hold repair, 704
of the 707 transmit inputs missed hold at FF, by up to 55 ps. The macros'
write data took 1,429 cells against 2,011 in top-11; the rest miss at FF,
where the derates act on the macros' own tree and on the register tree
from the point at which they part.

A trial at the tree stage only, not kept: the macro tree taken from the
register tree's delay chain one buffer ahead of the registers (-65.8 ps on
the estimate), so that the two trees share the chain, left 481.0 um2 of hold
cells after the tree stage's repairs, against 527.4 um2 in this run.

A second trial, on top-11's database and not kept: the fix pass of the
leftover round blocked each violation's box, grown by 0.1 um, on its layer
while it routed the net again. The short of net15673 on M5 moved 2.8 um
along the port's edge (to x = 315.98 um from 313.15 um) and stayed.

What was not done or not checked
--------------------------------

- The hold buffer share still misses. With the fdi inputs' plan, the
  share allows about 135 um2 for everything else.
- The router's spacing on M3 at u_port2 and the slew pin stay. The pin's
  repair buffer was taken out for router violations on its new nets; those
  violations were not read.
- The ECO stage was run with the fast rounds' guard from commit ddb25cd on
  the slow round's output of the first run of the stage, not from the
  detailed route in one pass; the slow session that writes the guard's
  file ran on the same database and parasitics as the slow round.
- The port's sign-off was not run again; it is top-11's, on the same port
  database.
- The ``scan_en`` lines of the views check were not read.
