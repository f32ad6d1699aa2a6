Make signoff from a clean checkout: run clean-6
===============================================

Aim: build both levels from an empty checkout of commit d1a8347 with
``make signoff``, uninterrupted, to judge the changes of the last round
that no full run had seen: one tie cell a load and five slew passes in the
port, slew repair after the top's global route, the ECO stage's corner
marks on M2 to M7 with three checks and a second fast round, the macro
tree without its 26 ps allowance, the clock schedule planned at both
corners, and the tail that signs off the port before the top.

How it was run
--------------

``git clone`` of the repository into an empty folder, then, with a fresh
home and only the tool variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT
PDK PYTHON_EXE``)::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 02:08. The port reached its GDS at 03:19 and the top at 06:00.
Trials ran beside it at 1 to 4 threads (runs port-root-cts,
port-root-route, port-eco-slew, views-derate and top-eco-slew below).

Port
----

The tree stage mirrored 15,170 cells. The global route's slew loop ended
clean on its estimate after three passes (19, 3, 0), and the detailed
route left no violation (430,296 um of wire). The ECO stage read::

   before: setup 32.1 ps, hold 5.1 ps, 6 slew and capacitance violations

and, as the flow of d1a8347 only counted slew misses, passed the database
on. All six pins are loads of one net, ``net5658``, a BUFx6f placement
buffer with 20 loads. The clean run's sign-off of the port::

   OPEN  electrical   fail slew/func/SS: 6 pins over; worst _34955_/A1 0.3393 ns (at most 0.32)
   FAIL  record       fail pending/*: nothing fails under the pending row d2d_port:record: remove the row
   SIGNOFF FAIL d2d_port (not signed off): 25 passed; failed: record; open: electrical

The record itself passed: the port lies within 2% of the recorded clean-4
port (cell area 6,772.2 um2, power 21.23 mW, wire 430,296 um), so the
pending row that clean-5 needed failed as stale and is removed. Setup
+32.4 ps at SS, hold +5.1 ps at FF, LVS and the deck clean, clock skew
88.3 ps and latency 347 ps in the port's own constraints.

The ECO stage of commit 6fd76be repairs slew too. On this run's routed
port (run port-eco-slew, 2 threads, 32 min) it found 9 misses with the
route's margins, added 6 buffers, routed 12 nets again with no router
violation, and left 0 slew misses at setup +22.7 ps and hold +5.1 ps
(``runs/d2d_port_eco_slew.rst``).

Top
---

Tree stage::

   cts: macro tree of 2 rows under clkbuf_regs_0_fclk, mean offset -38.7 ps against -45 ps planned, 0 delay buffers
   cts: divider clock 289.6 ps, aclk mean 497.1 ps for 410.0 ps, 0 delay buffers, fclk registers' mean 504.3 ps

The global route's slew loop took 73 misses to 0 in one pass, with an
overflow of 113 and setup +5.1 ps after the threshold swaps; the detailed
route ended with no violation (1,002,611 um). The ECO stage:

======================  ==============  ==============  ==============
round                   cells changed   nets routed     hold after
======================  ==============  ==============  ==============
slow                    6               12              +17.3 ps at SS
first fast              87              174             -3.6 ps at FF
second fast             4               8               -3.6 ps at FF
======================  ==============  ==============  ==============

Both fast rounds took two new cells out again for the router's
violations (``_05263_``, ``net14499``, ``tx_rsp_data[59]``), so two
endpoints stay at -3.6 ps. Setup after the stage +3.8 ps at SS, on the
flow's extraction.

The clean run's sign-off of the top, after the port's::

   OPEN  electrical   fail slew/func/SS: 5 pins over; worst place15859/A 0.3742 ns (at most 0.32)
   OPEN  slack        fail hold/func/FF: -0.003606 ns; u_dispatch.tx_rsp_data[48] to u_port0/tx_rsp_data[48]; 2 of 15987 endpoints miss
   PASS  drc          3 of 3 items passed, 3965 s
           note: the deck ran on 230 of the die's 1148 windows; --seed draws others
   FAIL  levels       fail d2d_port: build/signoff/d2d_port/report.json says FAIL
   OPEN  goals        fail die_area_um2: 1.1146e+05 (at most 1.023e+05)
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL d2d_bridge (not signed off): 25 passed; failed: levels; open: slack, electrical, goals

Structure, crossings, LVS, equivalence, IR drop (0.74% VDD, 1.01% VSS),
power (271.5 mW at TT with the four ports and the macros), bench,
coverage, mutants (27 of 30, 19 of 20 in control) and gate simulation
pass. The record passes on power again: clean-5's 187.1 mW had left out
the ports' 84 mW, since their own runs had not ended when the top's read
them. Levels fails because the port's run says FAIL, on its stale record
row; with that row removed it would have said OPEN.

Hold at TT passes (-5.5 ps on clean-5), FF hold is -3.6 ps on 2 endpoints
(-15.3 ps on 151), and slew misses fell from 82 pins to 5.

Own checks
----------

The run ended at 07:52 (5 h 44 min, rc=2). Its own ``make -k -j3
checks`` with d1a8347's scripts::

   CHECK port_utilization 59.1% 58±3% PASS
   CHECK port_hold_share 6.3% <=8% PASS
   CHECK top_utilization 23.5% 52±3% FAIL
   CHECK top_hold_share 8.6% <=10% PASS
   CHECK top_slvt_share 3.2% <=32% PASS
   CHECK ir_sum_VDD 1.17% <=3% PASS
   CHECK ir_sum_VSS 1.45% <=3% PASS
   CHECK skew_fclk_top_slow 63.0ps <=80ps PASS
   CHECK insertion_aclk_top_slow 479.8ps <=420ps FAIL
   CHECK skew_fclk_u_port0_slow 102.7ps <=80ps FAIL
   CHECK insertion_fclk_u_port0_slow 636.2ps <=600ps FAIL
   CHECK skew_fclk_levels_slow 206.2ps <=100ps FAIL
   CHECK insertion_pclk0_u_port0_slow 210.8ps <=350ps PASS
   CHECK offset_sram_clock_slow -45.3ps -45±15ps PASS
   CHECK offset_divider_clock_slow -204.4ps -205±15ps PASS
   CHECK offset_sram_clock_fast -31.3ps -26±15ps PASS
   CHECK flat_setup_wns_func_slow -97.5ps >=0ps FAIL
   CHECK flat_hold_wns_func_fast -49.1ps >=0ps FAIL
   CHECK flat_hold_wns_shift_fast -10.5ps >=0ps FAIL
   CHECK view_port_u_port0/tx_rsp_data[48]_hold_fast +6.8ps ±10ps PASS
   CHECK view_top_fab_rx_dat_data[412]_hold_fast +15.8ps ±10ps FAIL
   CHECK view_port_u_port0/fclk_rst_n_setup_slow +457.2ps ±10ps FAIL
   CHECK view_port_u_port3/scan_in[0]_setup_slow +163.9ps ±10ps FAIL
   CHECK view_port_u_port3/rx_dat_data[32]_setup_slow -12.5ps ±10ps FAIL
   CHECK view_top_fab_tx_dat_data[38]_setup_slow +21.4ps ±10ps FAIL

Every offset of the schedule passes at both corners. The flat misses are
on the fabric capture registers (``u_fabric_capture``, setup -97.5 ps)
and the receive data outputs (hold -49.1 ps at FF): flat timing counts the
port budgets from the mean fclk arrival over both netlists, which the
ports' flops (628 to 636 ps) raise above the top's registers. The same
checks by hand with the scripts of 1aa310b gave the same figures, with two
bypass inputs that case analysis holds dead set aside in func at SS, but
for hold in shift at SS, which they read as +32.5 ps against +19.5 ps:
their reading of the worst slack where none is negative took the first
path group's, not the least of them (fixed in 5d68687 and seen to give
+19.5 ps).

``make handoff`` after the run built every view of both levels from the
same checkout in 3 min (GDS, LEF, Liberty and SPEF at three corners,
netlist, SDC of both modes, the schedule with its measured offsets, all
four met at both corners). Its timing views are those of d1a8347, without
the derates.

The views check: the port's view agrees with flat timing within 10 ps on
hold at FF (+4.9 to +6.9 ps, the view optimistic) and misses on setup at
``fclk_rst_n`` (the bypass gate above), ``scan_in`` and a few receive
outputs (-10.1 to -12.5 ps); the top's view is 15.8 ps optimistic on hold
at its receive data outputs and 21 ps on setup at its fabric inputs. These
views were written without the derates, which they carry since 4a17fac
(``runs/views_derate.rst``, up to 35.5 ps on the top's input setup
values); the outputs' hold is not covered by that change.

=====================================  =============  =============
figure                                 clean-5        clean-6
=====================================  =============  =============
port slew pins, SS                     5              6 (one net)
port record                            fail           pass
top hold WNS, FF                       -15.3 ps       -3.6 ps (2)
top hold, TT                           -5.5 ps        pass
top slew pins, SS                      82             5
top setup WNS, SS                      +4.2 ps        +3.8 ps
top hold buffer share                  10.3%          8.6%
top fclk skew, SS                      86.9 ps        63.0 ps
sram_clock offset, SS                  -20.5 ps       -45.3 ps
aclk insertion, SS                     494.8 ps       479.8 ps
fclk to the ports' flops, SS           622.1-637.7    628.0-636.2
=====================================  =============  =============
