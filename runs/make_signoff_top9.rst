Make signoff with the port's build reused: run top-9
====================================================

Aim: judge, end to end, the changes that followed release 1.0 (run
clean-8): the register file's command mask (fd3c9c0), which the four-state
reset simulation of clean-8's top netlist called for, and the top's tree
built from clean-8's flat clock readings (fd3c9c0): the ports' flops taken
313 ps behind their fclk pins (was 242), the top's registers brought to
5 ps before the ports' flops after the routed shifts that clean-8 showed
(-34 ps at the top, -14 ps at the ports' pins), and the divider's branch
without the repeater beside its driver. The divider's schedule offset was
planned again for that tree (-270 ps at SS, -150 ps at FF).

How it was run
--------------

``git clone`` of commit fd3c9c0 into an empty folder, then clean-8's
``build/port`` copied in and its files' dates set to the copy's time,
since no input of the port has changed since 6674725; ``make`` then found
the port's views up to date (the stamps follow content). With a fresh home
and only the tool variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT PDK
PYTHON_EXE``)::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 19:45. The port's sign-off ran again beside the top's flow and
gave SIGNOFF PASS (27 checks, with the record renewed in 0e14ee6).

The ECO stage stopped in its third round at 22:30: the round's one new
cell, for an endpoint within 2 ps of its hold limit, was taken out again
after a router violation, no changed net was left, and the route check
stopped on the empty list of routed nets. That is a fault of the flow,
fixed in commit 3b29868 (such a round now gives way to its threshold
swaps on its input, as a round whose route stays in violation does). The
third round and the rest of the stage were then run again with the
fixed rule's own commands at 12 threads on the run's databases, and
``make top-gds``, ``make -k -j2 signoff-top signoff-sims`` and ``make
-k -j3 checks`` followed, as ``make signoff`` runs them. For this the
run's checkout was brought to 3b29868 by ``git pull``, and to fa6bf0c
before the scan simulations were run again (below); neither changes an
input of a stage before the ECO stage, and 3b29868 changes only the
branch of that stage that its first two rounds did not take. The first two
rounds are the run's own: the fix changes only the branch that they did
not take.

Top flow
--------

Tree stage::

   cts: macro tree of 2 rows under clkbuf_regs_0_fclk, mean offset -39.7 ps against -45 ps planned, 0 delay buffers
   cts: u_port0 fclk pin 261.1 ps, flops about 574.1 ps, top registers 433.9 ps, 0 delay buffers
   cts: top registers 591.9 ps, ports' flops about 573.1 ps, target 588.1 ps, 5 delay buffers at the tree roots
   cts: divider clock 247.5 ps, aclk 371.7 to 378.9 ps, mean 373.9 ps, fclk registers' mean 592.3 ps

The divider's clock came 39.6 ps earlier than in clean-8 at this stage
(287.1 ps), where the removed repeater was expected to give about 25 ps;
placement put the divider's clock buffer at (67.9, 150.7) um, against
(26.7, 156.1) in clean-8.

Hold repair after the tree inserted 1,904 and 2,332 buffers (2,039 and
2,270 in clean-8). The global route overflowed by 117 (112 on M7); its
slew loop took 69 misses to 0 in one pass. Its estimate read setup
-53.6 ps on the bound of a cycle from ``fclk_rst_n`` to ``u_port0`` (and
-20.5 ps into ``u_divider_sync``), since that bound counts from the mean
fclk arrival at the top's registers, which the tree moved about 85 ps
later; on the routed extraction the same endpoints read +82.5 and +139.8
ps. The detailed route ended with no violation and 1,004,374 um of wire.

ECO stage, on the flow's extraction:

=====================  =================  ===============================
state                  setup at SS        hold
=====================  =================  ===============================
routed, before         -15.1 ps           -14.3 ps at SS (``init_mask``)
after the slow round   not reported       -11.2 ps at FF (``init_mask``)
after the fast rounds  -24.1 ps           +0.6 ps at FF, +17.8 ps at SS
=====================  =================  ===============================

The third round gave way with no swap, so the stage's output is the
second round's.

The slow round changed 11 cells and swapped 1 for slew (3 pins over the
limit, 2 left); the first fast round changed 3 cells and made 25
threshold swaps, and its route passed the check on the second pass; the
setup miss at SS stayed on one endpoint, ``u_port3/scan_in[0]``, from
``scan_in[8]``, whose input budget counts from the same mean arrival.

Top sign-off
------------

From 23:29 at 12 threads, with the DRC deck, ended 00:37::

   OPEN  slack        38 of 39 items passed
           fail setup/func/SS: -0.024054 ns (at least 0), scan_in[8] to u_port3/scan_in[0]; 1 of 16006 endpoints miss
   OPEN  electrical   9 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place18740/A 0.3681 ns (at most 0.32)   (TT 0.3334 ns; shift alike)
   FAIL  clocks       14 of 16 items passed
           fail port_skew/func/SS/fclk: 0.068401 ns (at most 0.05), u_receive_line.fabric_data[54]$_DFFE_PP_/CLK at 0.4549, mean 0.5233; 1 of 792 port registers over
           fail port_skew/func/TT/fclk: 0.053858 ns (at most 0.05)
   PASS  drc          3 of 3 items passed (the deck on 230 of 1,148 windows)
   PASS  levels       1 of 1 items passed
   OPEN  goals        3 of 4 items passed (die_area_um2 1.1146e+05, at most 1.023e+05)
   FAIL  record       19 of 21 items passed
           fail hold_slack_ns: 0.000593, recorded as -0.019532 (within 0.02)
           fail setup_slack_ns: -0.024054, recorded as 0.000476 (within 0.02)
   SIGNOFF FAIL d2d_bridge (not signed off): 24 passed; failed: clocks, record; open: slack, electrical, goals

Every other check passed: placement, size, design, structure, grid,
crossings, equivalence, power, LVS, parasitics, corners, macros, RTL,
bench (19 runs), IR drop, routing, coverage (99.8% of lines, 98.8% of
branches), exceptions, constrained, SDC, gate simulation and mutants (27
of 30, and 19 of 20 in control; mutant 27, in the port's packer, was set
aside in clean-8 and is a survivor here, the analysis that sets it aside
having not finished). Figures: setup +18.1 ps at TT and +27.2 ps at FF,
hold +0.6 ps at FF, +8.9 ps at TT and +17.8 ps at SS; clock latency 523.3
ps at SS (the mean fclk arrival at the top's registers; 472.7 ps in
clean-8's flat reading); power 271.2 mW at TT; IR drop 0.59% on VDD and
1.40% on VSS, at a hold buffer by the south edge (0.67% in clean-8);
1,004,331 um of wire; 31,349 placed cells, 115,106 logic cells over both
levels.

The setup miss and the slew pin lie on one wire: ``scan_in[8]``'s pin to
``u_port3/scan_in[0]`` runs through three placement buffers (BUFx3,
BUFx4f and BUFx3, stages of 68, 181 and 117 ps, 135 ps of slew at the
BUFx4f's input). Its input budget counts from the mean fclk arrival at
the top's registers (``u_band.tx_rsp_data[42]`` as the reference, 559.4
ps at SS on the flow's extraction), which the tree moved later; the
capture is at ``u_port3``'s fclk pin. Hold on the same path has 491.5 ps.
The register that fails the clocks check was not read to its cause.

Own scripts and simulations
---------------------------

``make -k -j3 checks`` of commit fa6bf0c in a second checkout whose
``build/port``, ``build/top`` and ``build/signoff`` were links to the run's
(``make checks-ir`` after the top's report was written):

=================================  ==========================  =========
check                              top-9                       clean-8
=================================  ==========================  =========
port utilization, SLVT, hold       59.0%, 0%, 6.1%             same
channels, band                     10.224 um, 52.11 um         same
top utilization over the L         23.6% (miss)                23.6%
top SLVT share, hold share         3.2%, 9.8%                  3.6%, 10.0%
IR summed, VDD and VSS             1.02%, 1.84%                1.10%, 1.95%
flat setup, func SS                -24.7 ps (miss)             -78.1 ps
flat hold, func FF and SS          +0.6 ps, +17.8 ps           -30.1, -5.6
flat setup func FF; shift          +15.3 ps; met               -29.7; met
flat hold, shift FF and SS         +2.3 ps, +17.8 ps           -8.3 ps FF
fclk skew, top, SS and FF          91.9 ps (miss), 70.2 ps     75.3, 64.3
fclk skew, each port, SS           79.8 ps                     79.8 ps
fclk skew across levels, SS, FF    129.0, 110.0 ps (miss)      171.4, 137.1
fclk at ports' flops, SS           595.0 to 617.4 ps (miss)    589.8-605.1
aclk insertion, SS and FF          375.1, 251.5 ps             422.6, 281.9
aclk skew, SS                      6.9 ps                      6.6 ps
pclk insertion, SS                 217.0 ps                    217.4 ps
offset transmit capture, SS, FF    +100.3 (miss), +53.1        +84.3, 48.8
offset credit return, SS, FF       +134.5 (miss), +76.5        139.6, 78.6
offset macros, SS, FF              -48.6, -33.1                -57.2, -40.8
offset divider, SS, FF             -319.1, -185.4 (miss)       -176.6, -94.2
=================================  ==========================  =========

The run's own ``make -k -j3 checks`` (its checkout at fa6bf0c by then,
with the check scripts unchanged since fd3c9c0) gave the same figures line for line, the IR sums included, and
the views check: the port's 20 lines and the top's ten slow lines within
10 ps (port setup -1.9 to -4.2 ps, port hold +2.5 to +2.9 ps, top setup
-3.8 to -8.2 ps, the worst on ``scan_in[8]``), and at FF nine of the
top's ten lines missing (``none``): the ten worst boundary hold paths of
flat timing now end at AXI inputs (``axi_wdata``, ``axi_wstrb[0]``,
``axi_awaddr[2]``), for which the top's fast view has no hold arc. In
clean-8 all 40 lines passed; there the ten worst were other inputs. In
the fast view (``build/handoff/d2d_bridge/d2d_bridge_fast.lib``) the
``axi_wdata`` pins carry no timing arc at all; the AXI ports are timed
against ``aclk_out``, a clock defined on an output port, which may be why
the model leaves them out (not tested).

The second checkout's ``make checks`` then went on to rebuild the top's
views from their sources, which were newer there than the run's
databases, and through the links started the top's detailed route again;
it was stopped at once. It overwrote the run's detailed-route log (the
figures above were read from it before) and rewrote the port's LEF and
Liberty views, which compare equal to clean-8's byte for byte; no
database was written.

The run's own simulations (``make -k -j2 signoff-top signoff-sims``):
four-state reset passes on the RTL, the port's netlist and the top's
synthesized netlist with the routed ports, together and staggered (0 of
3,799 and 0 of 3,802 samples unknown); its planted faults are caught at
the RTL and in the top's netlist (NOR2 ``_16517_``, the reset input of
``u_regfile.write_response``'s D, tied to 0). Scan shift failed at both
levels: the simulation took the newest database by date, and with the
port's build copied at one date that was the placement's. With commit
fa6bf0c's choice by stage number, ``make -k sim-scan-port sim-scan-top
sim-scan-fault`` on the run's databases passed every chain of both levels
(the port's two, the top's ten) and caught the cut chain.
