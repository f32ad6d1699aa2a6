make signoff from a clean checkout: run clean-4
===============================================

Aim: build both levels from an empty checkout of commit bc72aa2 with ``make
signoff``, uninterrupted, and judge the flow as it stands: the port's slew
repair after its last global route (run port-slew-2), the top's credit
offset, reset synchronizers by their pin, grid of M7 at 5.4 um and M8 and
M9 at 10.8 um, double spacing on the fclk trunk, and the incremental ECO
stage on the routed top.

How it was run
--------------

``git clone`` of the repository into an empty folder, then, with a fresh
home and only the tool variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT
PDK PYTHON_EXE``)::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 13:27. Both levels reached GDS without a stop: the port at
14:30, the top at 17:04. The make then went on to the sign-off runs, the
own checks and the simulations (``make -k port-signoff top-signoff checks
sims``); see `End of the run`_ for how far it came.

Because that second part runs one item after the other, the same build was
also judged by hand while it ran, each time in a separate folder or a copy
of the build, so that the clean run's own folders were not touched:

- ``signoff run signoff/d2d_port.toml -j 3`` on the port as soon as it was
  built, and ``signoff run signoff/d2d_bridge.toml -j 5 --only
  function,logic,layout,timing,project,lvs`` on the top.
- The top's sign-off failed its structure check on ``aclk_out``, and the
  own flat checks could not map that net (below). In a copy of the build,
  ``flow/top/eco_aclk_out.tcl`` renamed the unloaded net on the ECO stage's
  database, the final stage and the GDS merge were run again (4 threads),
  and that top (called clean-4n below) was signed off the same way and
  measured by ``make checks`` and ``make handoff``. No cell or wire
  differs between clean-4 and clean-4n.
- In another copy, the ECO stage's fast round was run again on clean-4's
  slow-round database with three route checks in place of two (run
  clean-4-eco3, `Hold at the fast corner`_).

Port
----

The port's stages repeated run port-slew-2 exactly at 6 threads: global
route with setup +29.2 ps and hold +5.3 ps on the calibrated estimate and
no slew miss after two passes (12 pins, then 0), detailed route with no
violation and 426,537 um of wire, ECO stage::

   before: setup 38.0 ps, hold 4.3 ps, 0 slew and capacitance violations
   no setup or hold violation, nothing to repair

Sign-off of the port, both the clean run's own and the one by hand::

   SIGNOFF PASS d2d_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

=============================  ==========================================
figure                         clean-4 (sign-off)
=============================  ==========================================
outline                        90 x 133.65 um, 12,028.5 um2 (goal 12,100)
utilization                    58.7% (``make checks-port``: 58 +/- 3%)
cells, cell area               35,505, 6,723.5 um2
setup WNS, SS, func            +38.0 ps
hold WNS, FF, func             +4.3 ps
slew and capacitance           no pin over its limit at any corner
router, deck violations        0, 0
static IR drop                 0.47%
power, typical corner          20.98 mW
SLVT share, hold buffer share  0.0%, 5.6%
=============================  ==========================================

Top
---

Flow figures::

   placement:  4,076 buffers in 2,194 nets, then 618 and 467 in the repairs
   tree:       top registers 502.8 ps, ports' flops about 511.3 ps,
               divider clock 289.2 ps, aclk mean 505.1 ps for 410 ps
   schedule:   fabric_transmit_capture 70.2 ps for 70, credit_return_capture
               141.0 ps for 150, sram_clock -14.6 ps for -35 (tree stage)
   hold:       2,642 buffers at SS, at the stage's cap (RSZ-0060); 1,870 at FF
   global route: overflow 114; setup -8.6 ps before its threshold swaps,
               +5.4 ps after
   detailed route: 18,174 / 5,407 / 3,554 / 222 / 79 / 9 / 2 / 2 / 0
               violations in nine passes, 1 h 22 min at 12 threads,
               peak 28.9 GB

ECO stage (``build/top/5_3_eco.odb``), on extracted parasitics:

- Slow round: setup +0.48 ps, hold -12.85 ps before; 7 hold buffers,
  hold +3.67 ps after; 14 nets routed incrementally in 243 s; the route
  check with every net in place found no violation of a routed net, and the
  round's route was kept.
- Fast round: hold -19.53 ps before (TNS -349 ps); 75 cells added or
  resized, +2.03 ps on the estimate; 149 nets routed, 8 new cells taken out
  again for the router's violations; the first check found 25 violations
  against routed nets, the fix pass routed 9 nets, the second check left 1
  (2 nets). With ``TOP_ECO_PASSES`` at 2 the round gave way to its
  threshold swaps (none), so the fast corner's hold repair was dropped.

Sign-off of the top by hand, clean-4 (``--only
function,logic,layout,timing,project,lvs``)::

   SIGNOFF FAIL d2d_bridge (not signed off): 19 passed; failed: structure, routing, ir, clocks, levels, record; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

- structure: ``aclk_out`` has two drivers in the written netlist. The tree
  stage takes the pin off its net to hang it on an aclk leaf, and left the
  output buffer that placement had put there (``output3238``) driving an
  unloaded net of the same name, which ``write_verilog`` joins to the port.
  Fixed in the tree stage at commit 5586faa (the buffer goes with its net;
  the tree stage run again on clean-4's placement writes one driver), not
  yet routed.
- routing, ir, clocks, levels: each passed, and failed only because its
  pending row was still there: the router and sign-off's routing check
  leave no violation (finding 8), the top's static drop is 1.10% against its
  2% (finding 9), clock slew and port skew pass, and the port's own run
  passes.
- record: the figures moved since top-route-5.
- slack: setup met at every corner (+0.48 ps at SS in func); hold met at SS
  (+3.67 ps), missed at TT by 9.7 ps (17 endpoints) and at FF by 19.5 ps
  (46 endpoints, ``u_credit_return.pending`` into
  ``u_dispatch.stage_credit``, and the register file's read data from
  fclk), both modes: the fast round's repair that was dropped.
- electrical: 94 pins over the 320 ps slew limit at SS (53 at TT, 41 at
  FF), worst 486 ps at ``place14523/A``. Read from the routed database,
  nearly all are inputs of the placement's repair buffers in the band's
  bottom rows (y 138 to 146 um), each driven by a BUFx3 or BUFx5 over about
  100 to 140 um east-west, with one or two loads; the rest are
  ``test_mode`` (362 um from the west edge, an INVx2 after it) and three
  band register inputs. The global route's own estimate on clean-4's
  ``5_1_groute.odb`` already reads 96 pins over the limit (worst 666 ps at
  ``place15290/A``), so the cause is that the top repairs nothing but
  threshold swaps after its global route, as the port did before run
  port-slew-2. One trial of ``repair_design`` there with an incremental
  route, on a copy, stopped with GRT-0232 (congestion) in the incremental
  route, and its log shows no repair; it was not taken further.
- goals: the die area is 111,465 um2 against 102,300 um2.

The clean run's own top sign-off, with the DRC deck, gave the same verdict
with drc passed::

   PASS  drc          3 of 3 items passed, 3595 s
           note: the deck ran on 230 of the die's 1148 windows; --seed draws others
           note: 289834 markers lie in 20 rules that stock blocks break too, and are not judged
   SIGNOFF FAIL d2d_bridge (not signed off): 20 passed; failed: structure, routing, ir, clocks, levels, record; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults

Sign-off of clean-4n, by hand without the deck: structure passes (7 of 7),
every other item as for clean-4::

   SIGNOFF FAIL d2d_bridge (not signed off): 20 passed; failed: routing, ir, clocks, levels, record; open: slack, electrical, goals; not applicable: lock, frozen, antenna, rebuilt, faults; not run: drc

The pending rows of the four checks that now pass are removed, and the
record was renewed by ``signoff run --record`` on clean-4n (same items). No
sign-off run has been made with both, so the verdict that they give (open
on slack, electrical and the die area goal, with drc as in clean-4) is
expected, not run.

Own scripts
-----------

``make checks`` in the clean run measured the layout scripts on clean-4;
its flat, clock and schedule scripts stopped on ``aclk_out``::

   CHECK flat_timing - - FAIL cannot run: 0 loaded drivers without parasitics () and 1 partly without

On clean-4n (sign-off's netlist and parasitics of the by-hand run)::

   CHECK port_utilization 58.7% 58±3% PASS
   CHECK port_hold_share 5.6% <=8% PASS
   CHECK top_utilization 23.6% 52±3% FAIL
   CHECK channel_u_port0_u_port1 10.224um <=12um PASS
   CHECK top_slvt_share 3.1% <=32% PASS
   CHECK top_hold_share 10.4% <=10% FAIL
   CHECK ir_sum_VDD 1.48% <=3% PASS
   CHECK ir_sum_VSS 1.56% <=3% PASS
   CHECK flat_setup_wns_func_slow -50.1ps >=0ps FAIL
   CHECK flat_setup_tns_func_slow -19477.9ps >=0ps FAIL
   CHECK flat_hold_wns_func_slow 3.7ps >=0ps PASS
   CHECK flat_setup_wns_func_fast -4.1ps >=0ps FAIL
   CHECK flat_hold_wns_func_fast -19.5ps >=0ps FAIL
   CHECK flat_setup_wns_shift_slow 689.5ps >=0ps PASS
   CHECK flat_hold_wns_shift_fast -19.5ps >=0ps FAIL
   CHECK skew_fclk_top_slow 233.9ps <=80ps FAIL
   CHECK skew_fclk_levels_slow 293.5ps <=100ps FAIL
   CHECK insertion_fclk_u_port0_slow 578.4ps <=600ps PASS
   CHECK insertion_fclk_u_port2_slow 565.8ps <=600ps PASS
   CHECK insertion_pclk0_u_port0_slow 215.5ps <=350ps PASS
   CHECK skew_aclk_top_slow 13.3ps <=80ps PASS
   CHECK insertion_aclk_top_slow 508.9ps <=420ps FAIL
   CHECK insertion_aclk_top_fast 327.8ps <=420ps PASS
   CHECK offset_fabric_transmit_capture_slow 78.8ps +70±15ps PASS
   CHECK offset_credit_return_capture_slow 151.7ps +150±15ps PASS
   CHECK offset_sram_clock_slow -21.6ps -35±15ps PASS
   CHECK offset_fabric_transmit_capture_fast 43.7ps +70±15ps FAIL
   CHECK offset_credit_return_capture_fast 91.9ps +150±15ps FAIL
   CHECK offset_sram_clock_fast -21.0ps -35±15ps PASS

Against top-route-5, the last routed top:

==================================  ====================  ====================
figure                              top-route-5           clean-4 (4n)
==================================  ====================  ====================
outline (um2)                       117,513               111,465
router violations, deck             16, not run           0, 0
sign-off setup WNS, SS              -10.5 ps              +0.48 ps
sign-off hold WNS, SS / FF          -41.1 / -44.9 ps      +3.67 / -19.5 ps
slew pins at SS, worst              319, 551 ps           94, 486 ps
IR drop, top / summed VSS           2.60% / 3.06%         1.10% / 1.56%
aclk insertion, SS                  681.5 ps              508.9 ps
fclk to the ports' flops, SS        560.4 to 606.6 ps     565.8 to 578.4 ps
top fclk spread, SS                 298.4 ps              233.9 ps
sram_clock offset, SS               -74.3 ps              -21.6 ps
flat setup WNS, SS                  -211.4 ps             -50.1 ps
hold buffers, top                   7.9%                  10.4%
utilization over the L              25.9%                 23.6%
==================================  ====================  ====================

The worst flat path is ``fclk_rst_n`` into ``u_port0``'s reset input
buffer (1,050 ps for the 1 ns bound), which the top's sign-off passes by
349.5 ps on the port's Liberty view. The flat script counts input delays
from the mean fclk arrival over both netlists, 530.8 ps on that path, where
the top's stages count from its own registers (514.3 ps at the tree
stage). The path ends on the port's own input buffer (``input13``, a
BUFx2 of 161 ps). The fabric capture registers read about -40 ps flat and
+0.5 ps in sign-off. Neither gap was read further.

``make handoff`` built every view of both levels from clean-4n (GDS, LEF,
Liberty and SPEF at three corners, netlist, SDC of both modes, and the
schedule file with the offsets above), and ``make checks-views`` then held
each level's Liberty against flat timing on its ten worst boundary paths::

   CHECK view_port_u_port0/fclk_rst_n_setup_slow +399.7ps ±10ps FAIL
   CHECK view_port_u_port3/scan_in[1]_setup_slow +222.3ps ±10ps FAIL
   CHECK view_port_u_port3/ctl_credit_valid_setup_slow -9.6ps ±10ps PASS
   CHECK view_port_u_port3/ctl_tx_done_credit_setup_slow -11.2ps ±10ps FAIL
   CHECK view_top_fclk_rst_n_setup_slow +606.1ps ±10ps FAIL
   CHECK view_top_fab_tx_dat_data[123]_setup_slow +22.6ps ±10ps FAIL
   CHECK view_port_u_port0/tx_rsp_data[25]_hold_fast +4.0ps ±10ps PASS
   CHECK view_top_fab_rx_dat_data[395]_hold_fast +15.9ps ±10ps FAIL

The port's data pins agree within about 11 ps. Its reset and scan inputs,
and the top's fabric pins and reset, read better in the views than flat.
The ``fclk_rst_n`` gap is the same path as the flat setup miss above. A
likely cause, read from the constraints and not yet tested: both levels
bound ``fclk_rst_n`` with ``set_max_delay 1000 -ignore_clock_latency``, so
at the top the bound ends on the port's Liberty setup arc, which is counted
from the port's clock pin and so credits the port's own clock tree (about
250 ps at SS; the top's report requires 1,250 ps at ``u_port0/fclk_rst_n``),
while flat timing ends the same bound on the port's internal pins with no
such credit. The other gaps were not read.

Hold at the fast corner
-----------------------

Run clean-4-eco3 ran the fast round again, on the slow round's database of
clean-4, with ``TOP_ECO_PASSES=3`` at 6 threads. It repeated clean-4's
round up to the second check (75 cells, 149 nets, 8 cells taken out, 9
nets, then 2), and the third pass routed 7 nets within 0.1 um of the one
violation left::

   eco check: pass 3, 37 tiles of 15 um in 192 s
   eco check: 189 violations in the tiles, 1 between a routed net and another shape, 0 within one routed net

so the round fell back again, and a third check does not close the fast
corner's hold. The violation that stays is one M5 corner spacing between
two nets that the round routed, in the band (``build/top/reports/5_3_2_eco_check3.rpt``)::

   routed Corner Spacing M5 (172.7760, 166.0690) - (172.8000, 166.0690) net:_09428__port1_net net:net18579

Its cause was not read further. A repair that needs
fewer new cells where the rows are full, or hold repair before the
detailed route with the fast corner's arrivals, are the next things to try.

End of the run
--------------

The make ran to its end without a stop or a hand on it, and ended at 19:12
after 5 h 45 min (20,693 s) with::

   signoff: a sign-off run, check or simulation missed: see build/signoff and build/checks
   make: *** [Makefile:36: signoff] Error 1

In that second part the port's sign-off passed, the top's failed as above
(with drc passed), and ``make checks`` passed 10 checks and failed
``top_utilization`` (23.6%), ``top_hold_share`` (10.4%), and every flat,
clock, schedule and views script, which could not map ``aclk_out``. ``make
sims`` passed: the scan shift through both chains of the routed port and
all ten chains of the routed top, the four-state reset simulation of the
RTL, the port's routed netlist and the top's netlist (together and
staggered), and each planted fault (a cut chain, an unreset register) was
caught.

Not run on clean-4: ``make checks-faults``; ``signoff run --release``; a
sign-off of the commits after bc72aa2, which change the tree stage
(5586faa) and add ``flow/top/eco_aclk_out.tcl``, the pending rows and the
record.
