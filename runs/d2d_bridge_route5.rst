make signoff from a clean clone (port-route-3, top-route-5)
===========================================================

Aim: build both levels from an empty checkout with ``make signoff``, run
the sign-off command on each and the project's own scripts, and judge the
flow changes made since run top-route-4: south M5 pins clear of the M5
straps, west pins on M4, the band's top row cut back to the leg, hold
repairs on the clock wires as extracted, and the functional mode's setup
exception on ``scan_out``.

How it was run
--------------

``git clone`` of the repository into an empty folder at commit 865a69d, then
``make signoff PORT_THREADS=10 TOP_THREADS=10 TOP_SIGNOFF_JOBS=6
CHECKS_THREADS=4 SIMS_THREADS=4``, started at 20:21. While the port's stages
ran, ``git pull`` brought the clone to 4b7fe38 (the ``scan_out``
exception), then to 6af7e12 (the band's top row) before the top's
synthesis, then to 16b2fdf (hold repairs on the extracted clock wires)
before the top's tree. None of those commits touches a file that the port's
stages read, so every stage of both levels was built from the files of
16b2fdf.

The first make reached GDS at both levels (port at 20:57, top at 23:20).
The second make (``make -k port-signoff top-signoff checks sims``) ran the
port's sign-off, then rebuilt the top from its tree's setup stage: commit
16b2fdf had added ``flow/top/clock_rc.tcl`` to that stage's list of hashed
inputs, so the stamp changed although no input's content did. That rebuild
was stopped during its detailed route, and the rest was run in the same
clone on the databases of the first make with ``make -k top-signoff checks
sims -o build/top/5_route.odb`` (and ``-o`` on the later stages and the
port's views). The rebuilt tree, setup and global-route databases of the
stopped make lie beside the routed ones and were not used. Sign-off was
then run once more on each level with ``--record`` (same databases) to write
``runs/signoff.csv``.

Lesson for the flow: a commit that changes a stamp's file list rebuilds that
stage even when no content changed.

Port (port-route-3)
-------------------

The port was rebuilt from the same files as port-route-2 and came out the
same: sign-off 24 passed, open electrical (16 slew pins, worst 407.4 ps),
and ``record`` failed on ``bench_tx_latency_cycles`` 11 against 10 recorded,
since the band register (commit 3071d77) adds a cycle to the bench that
the port shares with the top. The ``--record`` run writes the new figure.

Top (top-route-5)
-----------------

Flow figures (the flow's own estimates and extraction)::

   pins: 207 south pins on M5 moved clear of the straps, 1038 in all
   [INFO RSZ-0032] Inserted 1577 hold buffers.     (slow corner, at its cap)
   [ERROR RSZ-0060] Max buffer count reached.
   [INFO RSZ-0032] Inserted 1692 hold buffers.     (fast corner)
   Total          6525387       1851356           28.37%             0 /  1 / 96
   worst slack max 15.59          (global route, after its repair)
   Number of violations = 23830. 8050. 6288. 964. 306. 185. 77. 50. 49. 49. 43. 43. 19. 19. 16. 16.
   [INFO DRT-0267] cpu time = 15:46:30, elapsed time = 01:55:09, memory = 19921.20 (MB), peak = 23567.72 (MB)
   eco: 0 threshold swaps listed
   worst slack max 24.05          (final, flow's extraction)
   tns max 0.00

The 16 router violations left are 15 rect-only shapes on the fclk trunk's
double-width wires (M3 and M4) and one M5 spacing on ``fclk_west``; none is
at a pin. The global route's overflow stayed at 96.

Sign-off (``signoff run signoff/d2d_bridge.toml --only
function,logic,layout,timing,project,lvs``, DRC deck not run)::

   SIGNOFF FAIL d2d_bridge (not signed off): 20 passed; failed: lvs, record; open: routing, ir, slack, clocks, electrical, levels
   fail setup/func/SS: -0.010546 ns (at least 0), fab_tx_rsp_valid to u_fabric_capture.tx_rsp_valid$_DFF_N_/D; 4 of 16002 endpoints miss, by 0.02282 ns in all
   fail hold/func/SS: -0.041091 ns (at least 0), u_link_control.u_error_counters.count[31]$_SDFFE_PP0P_/QN to u_regfile.axi_rdata[31]$_SDFFCE_PN0P_/D; 21 of 15987 endpoints miss, by 0.3294 ns in all
   fail hold/func/FF: -0.044939 ns (at least 0), u_port2/ctl_rx_init_mask[0] to u_link_control.rx_init_mask[8]$_DFF_P_/D; 71 of 15987 endpoints miss, by 0.6026 ns in all
   fail slew/func/SS: 319 pins over; worst _11758_/A 0.5511 ns (at most 0.32)
   fail port_skew/func/SS/fclk: 0.066508 ns (at most 0.05); 451 of 792 port registers over
   fail slew/func/TT: 72.941 ps (at most 60), u_clock_div2.u_divider_reg/CLK; 1 of 5082 pins over
   fail drop/VDD: 2.3546 % (at most 2), 16.5 mV at u_receive_line.g_slice[4].u_sram.u_macro
   fail drop/VSS: 2.5997 % (at most 2), 18.2 mV at u_receive_line.g_slice[4].u_sram.u_macro
   fail pending/*: nothing fails under the pending row d2d_bridge:lvs: remove the row
   fail d2d_port: build/signoff/d2d_port/report.json says FAIL

``lvs`` failed only because its pending row had nothing left to excuse:
both shorts are gone. ``record`` failed on the changed figures until the
``--record`` run.

=========================================  ===============  ===============
figure (sign-off unless named)             top-route-4      top-route-5
=========================================  ===============  ===============
router violations                          163              16
LVS shorts                                 2                0
setup, SS, func (ps)                       -11.1 (305)      -10.5 (4)
output setup, scan_out (ps)                -158.5           not timed in func
hold, SS (ps)                              -101.2 (55)      -41.1 (21)
hold, FF (ps)                              -101.1 (136)     -44.9 (71)
slew pins over, SS                         394 (702 ps)     319 (551 ps)
fclk port-register skew (ps)               66.2             66.5
IR drop VDD / VSS (%)                      4.42 / 2.60      2.35 / 2.60
power (mW, estimate)                       267.7            268.2
cell area (um2, without SRAM)              4,131.4          4,232.2
hold buffers (share of cell area)          6.8%             7.9%
=========================================  ===============  ===============

Diagnosis
---------

- Routing: the pins' moves removed all 124 pin violations and both shorts.
  What is left is on the trunk's non-default rule (double width): the
  rect-only rule of M3 and M4 is broken where the wide wire bends or
  meets a via. A rule of double spacing at the default width, or the
  trunk's layers above M4, are the two ways left; neither was tried.
- Hold: the band register's scan chain no longer misses. The worst
  misses are fclk registers (the link's error counters) into the
  register file's aclk read data, where aclk arrives 149 ps after fclk at
  SS (0.631 against 0.482 ns), and ``u_port2``'s ``ctl_rx_init_mask``
  into ``u_link_control`` at FF. The slow-corner hold repair stopped at
  its buffer cap (5% of cells), so the aclk misses may be among those it
  did not reach; this was not read further.
- IR: the VDD hotspot on the band's top row is gone (4.42% to 2.35%); the
  worst drop on both rails is now at the receive line's macro
  ``g_slice[4]`` by the notch's edge.
- Setup: the functional miss is four endpoints of the fabric capture
  registers, 22.8 ps in all.

Own scripts (``make -k checks sims``, CHECKS_THREADS=4)
-------------------------------------------------------

::

   CHECK port_utilization 67.7% 58±3% FAIL
   CHECK port_hold_share 5.8% <=8% PASS
   CHECK top_utilization 25.9% 52±3% FAIL
   CHECK channel_u_port0_u_port1 10.224um <=12um PASS
   CHECK top_slvt_share 6.0% <=32% PASS
   CHECK top_hold_share 7.9% <=10% PASS
   CHECK ir_sum_VDD 2.82% <=3% PASS
   CHECK ir_sum_VSS 3.06% <=3% FAIL
   CHECK flat_setup_wns_func_slow -211.4ps >=0ps FAIL
   CHECK flat_setup_tns_func_slow -20725.3ps >=0ps FAIL
   CHECK flat_hold_wns_func_slow -41.1ps >=0ps FAIL
   CHECK flat_setup_wns_func_fast 16.0ps >=0ps PASS
   CHECK flat_hold_wns_func_fast -59.9ps >=0ps FAIL
   CHECK flat_hold_wns_shift_slow -13.5ps >=0ps FAIL
   CHECK flat_hold_wns_shift_fast -59.9ps >=0ps FAIL
   CHECK skew_fclk_top_slow 298.4ps <=80ps FAIL
   CHECK insertion_fclk_u_port0_slow 606.2ps <=600ps FAIL
   CHECK insertion_fclk_u_port1_slow 606.6ps <=600ps FAIL
   CHECK insertion_fclk_u_port2_slow 560.4ps <=600ps PASS
   CHECK insertion_pclk0_u_port0_slow 212.7ps <=350ps PASS
   CHECK insertion_aclk_top_slow 681.5ps <=420ps FAIL
   CHECK skew_fclk_top_fast 214.2ps <=80ps FAIL
   CHECK insertion_aclk_top_fast 408.3ps <=420ps PASS
   CHECK offset_fabric_transmit_capture_slow 75.3ps +70±15ps PASS
   CHECK offset_sram_clock_slow -74.3ps -35±15ps FAIL

(the ports' channels and the pclk rows are alike; all lines are in the
checks' logs). Flat setup at SS is worst from the band register into
``u_port3``'s packer (``u_band.tx_req_data[8]`` to
``u_port3/u_packer.request_data[8]``, -211.4 ps) and from ``fclk_rst_n``
into ``u_port3`` (-114.5 ps); the top's sign-off, which times the ports by
their Liberty view, meets both. Against top-route-4 the flat setup miss
grew from -121.8 ps; the cause was not read. The simulations all passed:
scan shift through both chains of the port and all ten of the top, the
four-state reset on the RTL and both netlists, and each planted fault
caught.
