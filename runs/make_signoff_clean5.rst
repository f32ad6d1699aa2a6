make signoff from a clean checkout: run clean-5
===============================================

Aim: build both levels from an empty checkout of commit c76e214 with
``make signoff``, uninterrupted, to judge the tree stage's removal of
``aclk_out``'s stray driver (commit 5586faa, not routed before) and the
tail that runs the two sign-off runs and the simulations side by side.

How it was run
--------------

``git clone`` of the repository into an empty folder, then, with a fresh
home and only the tool variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT
PDK PYTHON_EXE``)::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 19:48 and ended at 01:42. The machine ran other jobs beside it (the runs
top-groute-slew, clean-4-eco4, top-tree-macro and the port trials below),
so its stage times are longer than clean-4's.

Port
----

The port did not repeat clean-4. Its files are those of clean-4, and the
floorplan, placement and scan stages gave the same databases, but the tree
stage's detailed placement mirrored one cell more (15,285 against 15,284
instances), and the runs went apart from there::

   [INFO DPL-0020] Mirrored 15285 instances

The global route stage's slew loop then ended with misses left, where
clean-4 had none::

   clean-4:  slew repair 1: 12 ...  slew repair 2: 0 slew and capacitance violations
   clean-5:  slew repair 1: 38 ...  slew repair 2: 20 ...  slew repair 3: 7 ...

The detailed route left no violation (441,004 um of wire), and the ECO
stage read::

   before: setup 34.1 ps, hold 6.0 ps, 5 slew and capacitance violations

Three of the five are pins of the reset synchronizers, on one TIEHI net
that runs 95 um between the fclk and the pclk synchronizer; repair_design
passes over constant nets. The other two are on a net that the last
incremental route made long.

Two trials on clean-5's tree database, 6 threads each:

- The same stage with six passes in place of three (run port-grt-6): 38,
  20, 7, then 3, 3, 3. The three left are the tie net's pins.
- The placement with one tie cell a load (``repair_tie_fanout``, as the
  top does), then the scan, tree and global route stages (run port-tie):
  104, 17 and 3 misses after the three passes, none of them on a tie
  net; the worst, 737.8 ps at ``_36895_/A``, is on a net that the third
  incremental route ran 86 um from its BUFx2 driver. The same with five
  passes: 104, 17, 3, then 0, with setup +17.9 ps and hold +5.2 ps on the
  route's estimate. Both changes are in the flow since this run; the
  port has not been routed with them.

The clean run's sign-off of the port::

   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 5 pins over; worst _37526_/B 0.3936 ns (at most 0.32)
   FAIL  record       18 of 21 items passed
   SIGNOFF FAIL d2d_port (not signed off): 25 passed; failed: electrical, record

Setup +34.9 ps, hold +6.0 ps at FF, DRC deck clean on 36 of 126 windows,
LVS clean. The record fails because the port differs from clean-4's.

Top
---

The tree stage took ``aclk_out``'s old output buffer away::

   cts: output buffer output3238 removed from aclk_out

Global route overflow 115 and setup +5.3 ps after the threshold swaps; the
detailed route ended with no violation. The ECO stage's slow round added 17
cells; hold at SS read -23.5 ps before the stage and +2.5 ps after it. Its
fast round (the flow
of c76e214: corner marks on M2 to M4, two checks) routed 414 nets, and kept
two M2 corner-spacing violations after its second check, so it gave way to
its threshold swaps, as in clean-4::

   routed Corner Spacing M2 (24.9890, 155.1420) - (25.0060, 155.1600) net:_01397_ net:net14229
   routed Corner Spacing M2 (244.8770, 144.8460) - (244.8940, 144.8640) net:clknet_6_42__leaf_fclk_regs net:net25028

While the clean run's own sign-off with the DRC deck ran, the top was
signed off without the deck into another folder::

   OPEN  electrical   fail slew/func/SS: 82 pins over; worst place14502/A 0.5274 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.015279 ns; 151 of 15987 endpoints miss, by 0.902 ns in all
                      fail hold/func/TT: -0.005513 ns; 12 of 15987 endpoints miss
   SIGNOFF FAIL d2d_bridge (not signed off): 23 passed; failed: levels, record; open: slack, electrical, goals; not run: drc

Structure passes with ``aclk_out`` driven once. The record fails on power:
187.1 mW at TT against 270.7 mW recorded on clean-4; the cause was not
read.

The clean run's own top sign-off, with the deck, gave the same verdicts
with the deck passed::

   PASS  drc          3 of 3 items passed, 3531 s
           note: the deck ran on 230 of the die's 1148 windows; --seed draws others
   FAIL  levels       fail d2d_port: no run of its own has judged this GDS
   SIGNOFF FAIL d2d_bridge (not signed off): 24 passed; failed: levels, record; open: slack, electrical, goals

Levels failed because the new tail started the top's sign-off beside the
port's, and the top's levels check wants the port's own run on the same
GDS to have ended (it passed in clean-4, where the runs went one after the
other). Since this run ``make signoff`` runs the top's sign-off after the
port's, with the simulations beside them.

``make checks-port checks-top checks-flat`` at commit 02db681 (the landing
scripts and schedule) on clean-5's databases::

   CHECK port_utilization 60.0% 58±3% PASS
   CHECK port_hold_share 7.4% <=8% PASS
   CHECK top_utilization 23.7% 52±3% FAIL
   CHECK top_hold_share 10.3% <=10% FAIL
   CHECK ir_sum_VDD 1.21% <=3% PASS
   CHECK ir_sum_VSS 1.46% <=3% PASS
   CHECK skew_fclk_top_slow 86.9ps <=80ps FAIL
   CHECK skew_fclk_levels_slow 233.6ps <=100ps FAIL
   CHECK skew_fclk_u_port0_slow 92.8ps <=80ps FAIL
   CHECK insertion_fclk_u_port2_slow 637.7ps <=600ps FAIL
   CHECK insertion_aclk_top_slow 494.8ps <=420ps FAIL
   CHECK flat_setup_wns_func_slow -106.5ps >=0ps FAIL
   CHECK flat_hold_wns_func_fast -55.6ps >=0ps FAIL
   CHECK offset_sram_clock_slow -20.5ps -45±15ps FAIL
   CHECK offset_divider_clock_slow -191.1ps -205±15ps PASS

The port's fclk tree came out 22 ps wider and about 55 ps later than in
clean-4, so the mean fclk arrival over both netlists, from which flat
timing counts the port budgets, rose to 579.2 ps (530.8 in clean-4n): the
flat misses at the fabric ports follow from it. The macros' offset was
built for the earlier plan of -35 ps.

=====================================  =============  =============
figure                                 clean-4        clean-5
=====================================  =============  =============
port SIGNOFF                           PASS           FAIL (slew, record)
port slew pins, SS                     0              5
top setup WNS, SS                      +0.48 ps       +4.2 ps
top hold WNS, FF                       -19.5 ps       -15.3 ps
top slew pins, SS                      94             82
top structure                          fail           pass
top hold buffer share                  10.4%          10.3%
fclk to the ports' flops, SS           565.8-578.4    622.1-637.7
=====================================  =============  =============

The simulations passed: scan shift through both chains of the routed port
and all ten chains of the routed top, the four-state reset simulations of
the RTL, the routed port and the top (no control output unknown, together
and staggered), and their planted faults were caught::

   SCAN PASS
   RESET together: 3799 samples of 20 control outputs from 14.80 ns, 0 with an unknown value
   RESET staggered: 3802 samples of 20 control outputs from 30.15 ns, 0 with an unknown value

The make ended with rc=2 after 21,259 s (5 h 54 min), longer than clean-4
although the tail ran two jobs at once, since trial runs shared the
machine. The clean run's own checks used the files of c76e214 and its
schedule; the figures above come from those of 02db681.
