Make signoff from a clean checkout: run clean-8, release 1.0
============================================================

Aim: the release run. Build both levels from an empty checkout of commit
6674725 with ``make signoff``, uninterrupted, with every change that no
full run had seen: the port's clock pin buffers (2910ed0) in place of the
root move (reverted in 6e0abe4), the port's ECO stage limited to a port
with a miss and repairing by threshold swap first (b11be17, 230744e), the
register file's COMMAND fix (f0bdc2e), the top's ECO stage with threshold
swaps ahead of new cells (f43b3e0), and the timing views' derates, tables
and early outputs (68384a9).

How it was run
--------------

``git clone`` of the repository into an empty folder on a new machine
(nothing of earlier runs on it), then, with a fresh home and only the tool
variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT PDK PYTHON_EXE``)::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 13:16. CI (``.ci/run``) ran beside it for its first 15
minutes, and the port's ``signoff run --record`` (3 threads, niced) beside
the top's flow from 14:53.

Port
----

The port reached its GDS at 14:23 (66 min). The tree stage mirrored
15,076 cells; the global route's slew loop took 8 misses to 0 in three
passes (setup +25.7 ps, hold +5.1 ps on its estimate); the ECO stage
read::

   before: setup 8.1 ps, hold 2.1 ps, 0 slew and capacitance violations

and left the routed database as it was. The port's sign-off::

   FAIL  record       setup_slack_ns: 0.007558, recorded as 0.037954 (within 0.02)
   SIGNOFF FAIL d2d_port (not signed off): every other check passed

Every figure equals run port-pinbuf's (``d2d_port_pin_buffer.rst``), which
took clean-7's scan database through the same flow at the same thread
count: setup +7.6 ps at SS, hold +2.1 ps at FF, clock latency 296.8 ps,
clock skew 73.9 ps, port registers' skew 39.8 ps, cell area 6,760.8 um2
(59.0% of the core), power 21.21 mW at TT, wire 429,260 um, IR drop
0.44%, no router or deck violation, LVS clean, coverage 99.6% of lines
and 99.4% of branches, mutants 96.7% and 90.0% in control. The port's
Liberty gives the fclk pin 3.07 fF (30.9 fF in clean-6, the wire to the
root now driven by the pin buffer) and a clock tree path of 236.0 to
330.3 ps at SS (rise).

The record held clean-4's port (setup +38.0 ps). ``signoff run --record``
on clean-8's port databases (3 threads, 44 min) gave SIGNOFF PASS with
the record left out, as a recording run does, and wrote the port's rows
of ``signoff.csv`` (commit 0e14ee6): setup 7.6 ps, hold 2.1 ps, cell area,
power and wire as above. The release run itself fails the port on the
record, and the README says so.

Top
---

Synthesis started at 14:24, after the port's views. Tree stage::

   cts: macro tree of 2 rows under clkbuf_regs_0_fclk, mean offset -40.2 ps against -45 ps planned, 0 delay buffers
   cts: u_port0 fclk pin 261.2 ps, flops about 503.2 ps, top registers 436.7 ps, 0 delay buffers
   cts: top registers 506.5 ps, ports' flops about 502.4 ps, 2 delay buffers at the tree roots
   cts: divider clock 287.1 ps, aclk 400.4 to 406.7 ps, mean 402.9 ps, fclk registers' mean 506.6 ps

The stage still takes the ports' flops as 242 ps behind their fclk pin,
where the port's Liberty of this run gives 236.0 to 330.3 ps (mean 296.8
ps in the port's sign-off); the ports' flops therefore come later than
the top's registers by about the difference.

The global route overflowed by 114 (112 on M7) after its extra
iterations, and its slew loop took 92 misses to 0 in one pass; threshold
swaps then left 4 setup endpoints at +4.2 ps on its estimate. The
detailed route ended at 16:15 with no violation and 1,007,336 um of
wire. The ECO stage, on the flow's extraction:

=====================  =================  ===============================
round                  changes            outcome
=====================  =================  ===============================
before the stage       setup +5.9 ps SS,  8 slew pins
                       hold -7.5 ps SS,
                       -17.6 ps FF
slow                   11 cells, 4 swaps  3 new cells taken out for the
                                          router's violations; kept
first fast             34 cells, 109      routed 68 nets; 2 cells taken
                       swaps              out; a fix pass left VDD and
                                          _05202_ in violation, so the
                                          round kept its swaps alone
second fast            the same           the same
after the stage        setup -0.4 ps SS   1 slew pin (325.1 ps at
                       (1 endpoint),      _09571__port0/B), hold -12.2 ps
                       hold -12.2 ps FF   FF at u_port0/scan_in[0], 9
                       (TNS -41.5 ps)     more u_port0 inputs -5.5 to
                                          -0.8 ps
=====================  =================  ===============================

The final stage and the GDS ended at 17:59.

The top's sign-off (4 threads, beside the simulations) ended at 19:05,
5 h 49 min after the start::

   OPEN  slack        setup/func/SS: -0.000382 ns, fab_tx_dat_data[20] to u_fabric_capture.tx_dat_data[20]; 1 of 16006 endpoints
                      hold/func/FF and hold/shift/FF: -0.012241 ns, scan_in[2] to u_port0/scan_in[0]; 15 endpoints, 0.04149 ns in all
   OPEN  electrical   slew/func/SS and slew/shift/SS: 1 pin over; worst _09571__port0/B 0.3251 ns (at most 0.32)
   PASS  drc          3 of 3 items passed, 3960 s (230 of 1,148 windows)
   FAIL  levels       d2d_port: build/signoff/d2d_port/report.json says FAIL
   OPEN  goals        die_area_um2: 1.1146e+05 (at most 1.023e+05)
   PASS  record       21 of 21 items passed
   SIGNOFF FAIL d2d_bridge (not signed off): 25 passed; failed: levels; open: slack, electrical, goals

Structure, LVS, equivalence, crossings, IR drop (0.67%), power (271.2 mW
at TT with the four ports and the macros), bench (19 of 19), coverage
(99.8% of lines, 98.8% of branches), mutants (28 of 30, 19 of 20 in
control) and gate simulation pass. 115,091 logic cells at both levels,
31,276 placed at the top, cell area 4,404.6 um2 beside 54,293.7 um2 of
macros. With the port's record renewed, the levels check has nothing left
to fail on; not rerun.

Own checks and simulations
--------------------------

``make -k -j3 checks`` with the same commit's scripts, run from a second
checkout on the run's databases while the run's own sign-off of the top
went on (the figures that need the top's report came from the run's own
checks)::

   CHECK port_utilization 59.0% 58±3% PASS
   CHECK port_hold_share 6.1% <=8% PASS
   CHECK top_utilization 23.6% 52±3% FAIL
   CHECK top_hold_share 10.0% <=10% PASS
   CHECK top_slvt_share 3.6% <=32% PASS
   CHECK skew_fclk_top_slow 75.3ps <=80ps PASS
   CHECK skew_fclk_u_port0_slow 79.8ps <=80ps PASS
   CHECK skew_fclk_levels_slow 171.4ps <=100ps FAIL
   CHECK skew_fclk_levels_fast 137.1ps <=100ps FAIL
   CHECK insertion_fclk_u_port0_slow 604.5ps <=600ps FAIL
   CHECK insertion_fclk_u_port1_slow 605.1ps <=600ps FAIL
   CHECK insertion_fclk_u_port2_slow 592.1ps <=600ps PASS
   CHECK insertion_fclk_u_port3_slow 589.8ps <=600ps PASS
   CHECK insertion_aclk_top_slow 422.6ps <=420ps FAIL
   CHECK insertion_pclk0_u_port0_slow 217.0ps <=350ps PASS
   CHECK offset_fabric_transmit_capture_slow 84.3ps +70±15ps PASS
   CHECK offset_credit_return_capture_slow 139.6ps +150±15ps PASS
   CHECK offset_sram_clock_slow -57.2ps -45±15ps PASS
   CHECK offset_divider_clock_slow -176.6ps -205±15ps FAIL
   CHECK offset_divider_clock_fast -94.2ps -119±15ps FAIL
   CHECK flat_setup_wns_func_slow -78.1ps >=0ps FAIL
   CHECK flat_hold_wns_func_fast -30.1ps >=0ps FAIL
   CHECK flat_hold_wns_shift_fast -8.3ps >=0ps FAIL

The views check (``make checks-views``, same second checkout, its top
views built there from the run's sign-off parasitics) passes on all 40
lines for the first time: the port's view lies +2.5 to +2.9 ps from flat
timing on hold at FF and -2.1 to -9.0 ps on setup at SS, the top's +5.1
ps on hold and -3.4 to -3.7 ps on setup. The IR sums of the run's own
checks are 1.10% on VDD and 1.95% on VSS (at most 3%).

``make sims`` beside the sign-off runs: scan shift passes through both
chains of the routed port and all ten chains of the routed top; the
four-state reset simulation passes on the RTL and on the port's netlist,
and fails on the top's synthesized netlist with the routed ports::

   RESET together: 3799 samples of 20 control outputs from 14.80 ns, 551 with an unknown value
   RESET staggered: 3802 samples of 20 control outputs from 30.15 ns, 597 with an unknown value

on ``fdiN_lp_linkerror`` from about 31 to 37 ns. It passed in clean-6,
before the register file's change of f0bdc2e. Its cause was not read in
a simulation; the reading of the RTL is in ``signoff/pending`` (row
d2d_bridge_reset). The planted fault of that simulation names
``_16486_`` at the D of ``u_regfile.write_response``, which the new
netlist no longer has, so the fault could not be planted and that check
fails as a check that cannot run.

What the run decided
--------------------

- The pin buffer holds in a full run: the port passes every check of its
  own but the stale record, with figures equal to port-pinbuf's, so the
  port flow at 6 threads repeated exactly on another machine.
- The ports' flops (590 to 605 ps) and aclk (422.6 ps) came close to
  their limits; the levels' skew (171.4 ps) stays the largest clock miss.
- The top's hold at FF is worse than clean-6's (-12.2 ps on 15 endpoints
  against -3.6 ps on 2): both fast ECO rounds fell back to their swaps.
- The RTL change of f0bdc2e breaks the four-state reset simulation of
  the top's netlist.
