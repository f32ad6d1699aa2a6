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
  band register inputs. The placement's repair spaced these buffers on the
  placement estimate, and nothing repairs slew after the route.
- goals: the die area is 111,465 um2 against 102,300 um2.

CLEAN4N_SIGNOFF

Own scripts
-----------

CLEAN4_CHECKS

Hold at the fast corner
-----------------------

CLEAN4_ECO3

End of the run
--------------

CLEAN4_END
