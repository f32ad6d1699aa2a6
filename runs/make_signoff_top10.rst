Make signoff with the tree balanced at its gates: run top-10
============================================================

Aim: judge, end to end, the fixes of commit 430be31 for the misses of run
top-9. The clocks check had failed on one receive line register clocked
68.4 ps before the mean fclk arrival at SS. The cause was read on top-9's
routed top: the tree builder hangs each fclk clock gate two levels below
the root and builds a small tree under it, where the ungated registers sit
seven levels down. The 512 registers behind one gate (``_17622_``) were
35 ps early on the mean, and the failing register stood alone on a net of
that gate's third level. Setup had failed by 24.1 ps on ``scan_in[8]``
into ``u_port3``, through three weak placement buffers over 352 um. The
commit delays each gate of over 16 registers and each early leaf net to
the top's mean at the tree stage, repeats the ports' scan_in wires every
60 um, builds the two capture chains to their offset less the shift that
routing gave them in top-9, and plans the divider's offset as its branch
is built (-320 ps at SS, -185 ps at FF).

How it was run
--------------

A checkout of commit 430be31 with clean-8's port build, copied through
run top-9 (no input of the port has changed since 6674725), and top-9's
top build up to its scan stage. ``make build/top/5_1_groute.odb
TOP_THREADS=8`` ran the top's placement, tree and global route first, to
judge them, and then, in the same checkout, with a fresh home and only the
tool variables set::

   make signoff TOP_THREADS=12 PORT_THREADS=6

from 02:52, which found the top up to its global route, ran the detailed
route, the ECO stage, the GDS, both levels' sign-off, the simulations and
``make -k -j3 checks``. A first start of it re-ran the port's synthesis
and floorplan, because the copied port files had been given new dates one
by one in their old order. It was stopped, the port's build was copied
again and every file was given one date, and the second start found the
port up to date. It is not a release run.

Tree and global route
---------------------

Placement put 3 to 6 repeaters on each long scan_in wire::

   scan: scan_in[8] wire 351.8 um, 4 buffers of the repair replaced by 6 repeaters

Tree stage (estimates at SS)::

   cts: clock gate _17622_, 512 registers at 449.6 ps, top registers 437.1 ps, 1 delay buffers
   cts: clock gate _17621_, 128 registers at 448.5 ps, top registers 437.9 ps, 1 delay buffers
   cts: leaf clknet_3_0__leaf__09072_, 1 registers from 405.9 to 438.2 ps, top registers 437.8 ps, 1 delay buffers
   cts: leaf clknet_6_62__leaf_fclk_regs, 1 registers from 397.7 to 427.1 ps, top registers 437.8 ps, 1 delay buffers
   cts: top registers 595.9 ps, ports' flops about 573.1 ps, target 588.1 ps, 5 delay buffers at the tree roots
   schedule: fabric_transmit_capture 70 ps planned, built to 55.0 ps: 60.6 ps in 2 stages
   schedule: credit_return_capture 150 ps planned, built to 165.0 ps: 166.2 ps in 8 stages

The four gates of 4 registers each were left, since top-9 routed them 6
to 25 ps after the mean. A first trial that delayed them too, and a
nearest-buffer rule for the capture chains, were judged at the tree stage
and global route and dropped (the transmit chain came out at one buffer,
34.5 ps, and the capture inputs read -17 ps at global route).

Hold repair after the tree inserted 1,908 and 2,290 buffers. The global
route overflowed by 119 (117 in top-9) and read setup -43.5 ps on the
bound from ``fclk_rst_n`` (-53.6 in top-9, met once extracted) and -4.2 ps
on the transmit capture inputs, TNS -82.1 ps (-117.2). On the first
trial's global-route database the placement estimate read ``scan_in[8]``
at +120.8 ps, and no sign-off miss is left on it. The detailed route ended with
no violation and 1,004,763 um of wire.

ECO stage, on the flow's extraction:

=====================  =================  ===============================
state                  setup at SS        hold
=====================  =================  ===============================
routed, before         -7.1 ps            -7.8 ps at SS (``init_mask``)
after the slow round   not reported       -4.4 ps at FF
after the fast rounds  -8.3 ps            +2.1 ps at FF, +10.9 ps at SS
=====================  =================  ===============================

The slow round put the transmit chain's 30 buffers on a slower threshold,
moved 3 of 5 slew drivers to a faster one (5 pins over the limit, on
placement buffers of band wires of 80 to 132 um) and routed 109 nets,
clean on the route check's third pass. The first fast round made 24
threshold swaps and added 1 cell; the second had nothing to repair.

Sign-off
--------

Port: SIGNOFF PASS (27 checks). Top, from 05:21::

   OPEN  slack        38 of 39 items passed
           fail setup/func/SS: -0.00833 ns (at least 0), fab_tx_dat_data[395] to u_fabric_capture.tx_dat_data[395]$_DFF_N_/D; 49 of 16006 endpoints miss, by 0.03382 ns in all
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 1 pins over; worst place16134/A 0.321 ns (at most 0.32)   (shift alike)
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row d2d_bridge:clocks: remove the row
   OPEN  goals        3 of 4 items passed (die_area_um2 1.1146e+05, at most 1.023e+05)
   OPEN  record       20 of 21 items passed
           fail hold_slack_ns: 0.002138, recorded as -0.019532 (within 0.02)
   SIGNOFF FAIL d2d_bridge (not signed off): 24 passed; failed: clocks; open: slack, electrical, goals, record

The clocks check now passes on its own items: the worst port register
stands 31.2 ps from the mean (68.4 ps in top-9). It fails only on the
stale pending row, which is removed. The record's setup and hold rows
were renewed from this run (``signoff run --only slack --record``), since
hold is now met at every corner where the row held -19.5 ps. The lock
check reads N/A, since the run's checkout has no lock beside it.

Every other check passed: placement, size, design, structure, grid,
crossings, equivalence, power, LVS, parasitics, corners, macros, RTL,
bench (19 runs), IR drop, routing, coverage (99.8% of lines, 98.8% of
branches), exceptions, constrained, SDC, the DRC deck, levels, gate
simulation and mutants (27 of 30, and 19 of 20 in control, as in top-9;
survivor 27 is the port packer's constant ``line_offset <= 4'd4``).
Figures: setup +8.3 ps at TT and +19.8 ps at FF, hold +2.1 ps at FF,
+8.3 ps at TT and +10.9 ps at SS; mean fclk arrival at the top's
registers 509.1 ps at SS; power 271.1 mW at TT; IR drop 1.40% on VSS;
1,004,682 um of wire; 31,237 placed cells.

The setup miss is the transmit capture offset. It came out at +76.8 ps
against +70 planned, where top-9 had +100.3 ps and met these paths, so
the inputs behind the input buffer need an offset of about 85 ps. Flat
timing reads the same paths 13 ps worse, since it counts the fabric's
budget from the mean over both levels.

Own scripts and simulations
---------------------------

The run's own ``make -k -j3 checks``, with the layout picture
(``runs/d2d_bridge_route.png``) from ``make top-image-route`` after it:

=================================  ==========================  ============
check                              top-10                      top-9
=================================  ==========================  ============
port utilization, SLVT, hold       59.0%, 0%, 6.1%             same
top utilization over the L         23.5% (miss)                23.6%
top SLVT share, hold share         4.6%, 9.8%                  3.2%, 9.8%
IR summed, VDD and VSS             1.02%, 1.84%                same
flat setup, func SS and FF         -21.7 (miss), -2.8 (miss)   -24.7, +15.3
flat hold, func FF and SS          +2.1 ps, +10.9 ps           +0.6, +17.8
flat setup and hold, shift         met                         met
fclk skew, top, SS and FF          66.1, 52.2 ps               91.9, 70.2
fclk skew, each port, SS and FF    79.8, 65.7 ps               79.8 ps
fclk skew across levels, SS, FF    94.2, 88.9 ps               129.0, 110.0
fclk at ports' flops, SS           591.0 to 600.7 ps (miss)    595.0-617.4
aclk insertion, SS and FF          372.0, 250.8 ps             375.1, 251.5
pclk insertion, SS                 217.0 ps                    217.0 ps
offset transmit capture, SS, FF    +76.8, +38.4                +100.3, 53.1
offset credit return, SS, FF       +152.6, +86.3               +134.5, 76.5
offset macros, SS, FF              -48.9, -33.0                -48.6, -33.1
offset divider, SS, FF             -309.2, -173.1              -319.1, -185.4
=================================  ==========================  ============

Every schedule offset is within 15 ps of its plan at both corners, the
top's fclk skew and the skew across the levels pass, and fclk reaches
``u_port0`` and ``u_port1``'s flops 0.7 and 0.1 ps over the 600 ps limit.

The views check passes 30 of 40 lines: the port's 20 (setup -4.2 to +0.4
ps, hold +2.7 to +3.1 ps) and the top's ten slow ones (-3.6 to -3.8 ps, on
the transmit capture inputs). The top's ten fast lines all end at AXI4-Lite
inputs (``axi_wdata``, ``axi_wstrb[0]``, ``axi_awaddr``), to which its
view gives no arc, since the view script deletes the divided clocks ahead
of ``write_timing_model`` (9 of 10 such lines in top-9).

``make signoff`` ended at 06:48 with exit status 2, on the top's sign-off
and on the checks above.

Simulations: scan shift passes every chain of both levels (the port's
two, the top's ten) and catches the cut chain; the four-state reset
passes on the RTL, the port's netlist and the top's netlist with the
routed ports, together and staggered (0 of 3,799 and 0 of 3,802 samples
unknown), and both planted reset faults are caught.

After the run, ``make handoff HANDOFF_THREADS=3`` in the run's checkout
built every view of both levels in 4 min 51 s; its schedule file gives the
offsets above with their verdicts.

Next: plan the transmit capture offset at about 85 ps (+100.3 ps met the
paths in top-9), and buffer the band wires that the placement leaves on
BUFx3 and BUFx5 drivers over 80 um.
