The fdi hold delay in the port, the port's abstract and the ECO's slew: run top-13
==================================================================================

Aim: meet the top's hold buffer share, its router violations and its slew
limit, which run top-12 missed, and keep the schedule offsets and the
views that it met. The RTL is that of top-12.

How it was run
--------------

A fresh clone of commit 7c7fc66 took the port's synthesis from top-12's
build, whose stamps were up to date, and ran ``make port-views
port-final`` with ``PORT_THREADS=12`` from 03:38, with only the tool
variables set. Commits were pulled into the clone between stages, each
before the stage that reads it:

- 9772cc4 (the port's abstract) and ae7ed2b (comments and notes) during
  the port's tree stage, before its views;
- 4b762cb (the port's ECO) after the port's ECO stage had stopped
  (below), which make then ran again from its extraction at 04:34;
- 6976824 and 18fd208 (the top's slow round keeps its new cells) at
  06:06, during the top's detailed route, before its ECO stage;
- 15f6e4e (a last slow round) at 07:12, after the ECO stage had run its
  rounds and its reports. Make was stopped there, and the rule's new
  commands, as ``make -n`` printed them, were run by hand from 07:13: the
  slow session on 5_3_3_eco.odb, the last slow round, both reports and
  the copy to 5_3_eco.odb.

``make signoff`` (``TOP_THREADS=12``) ran from 04:44: the port's sign-off
beside the top's flow from synthesis. After the hand-run round, ``make
top-gds``, ``make -k -j2 signoff-top signoff-sims``, ``make -k -j3
checks`` and ``make handoff`` followed in the same clone. A clean ``make``
at 15f6e4e runs the same stages with the same scripts, once each.

The port
--------

The port's tree stage now repairs hold with ``fdi_pl_data`` and
``fdi_pl_valid`` counted from its pclk pin, as the top counts them, so that
the port's own cells carry its pclk tree's delay on these inputs
(``runs/d2d_bridge_hold_buffers.rst``, last section). The tree stage
inserted 3,520 hold cells (top-12's port: at 4.25% after its tree stage),
and stood at 5.28% of the cell area, setup +11.8 ps and hold +7.3 ps on
the placement's estimate. The fdi inputs took four HB4xp67 each on 232 of
their 257 inputs. The detailed route ended with no violation at 04:10.

The ECO stage found hold at FF -3.4 ps on the extracted route, on 10
endpoints, and put 37 delay cells among 58 endpoints within its 5 ps
margin, most in one cluster around (50 to 66, 60 to 71) um. Its detailed
route stopped in its third pass::

   [ERROR DRT-1231] Pin u_rx_fifo.read_data\[244\]$_DFF_P_/SI does not have access point

That pin's net was not one that the stage had changed: the router had
ripped it up around its violations (259 after the first pass, 40 after
the second). The same database stopped in the same place in a session of
its own, with ``pin_access`` run first too. Since commit 4b762cb, a hold
miss first takes a slower threshold on a cell of its path, which keeps
the cell's outline and pins. Here 10 swaps on the 10 endpoints gave hold
+0.3 ps, so no delay cell was needed. The two slew pins that the faster
thresholds left took two buffers on one net, and the router cleared that
route (3 nets) in its second pass.

The port's sign-off gives SIGNOFF PASS (27 checks, 04:44 to 05:13, beside
the top's flow): setup +24.9 ps, hold +0.3 ps, utilization 59.0%, 36,029
placed cells, 21.10 mW, mutants 29 of 30. Its abstract now obstructs M1,
M2 and M4 over the whole outline (commit 9772cc4), and its fast view's hold
values at ``fdi_pl_data`` run from -66.3 to -8.4 ps (top-12: +35.0 to
+78.8 ps).

The top through routing
-----------------------

The top was built again from synthesis, since the port's views changed.
The tree stage built the macros at -61.4 ps against -75 ps planned, the
divider at -319.8 ps and the credit return capture at 133.0 ps for 150
ps, as its own messages read them. Hold repair inserted 796 cells at SS
and 2,052 at FF; no fdi input took one, since the worst fdi hold slack at
the ports' pins was +8.6 ps before the repair (top-12: two HB4xp67 on each
data input). Global route overflowed by 123 (top-12: 113) and read -490.0
ps at SS on scan_en. The detailed route ended with no violation after six
passes and 51 minutes, at 06:10 (top-12: two violations after 16 passes,
at u_port2's north edge).

ECO stage
---------

The router left nothing for the first round. The slow session read setup
-466.2 ps (scan_en), hold -3.9 ps at SS on one endpoint, and two slew pins
at SS: place15265/A at 364.9 ps and place15971/A at 326.4 ps. The slow
round's faster threshold cleared one; repair_design buffered the other
net. That route left two router violations (far_dat_data[99], net22138),
and the round kept its cells (commit 6976824). With every net in place, the
route check found one violation between a routed net and another shape
after the round's route and after the first fix pass, and none after the
second, so the round kept its repairs. The first fast round swapped 10
cells to slower thresholds and inserted 4 hold cells, routed with no
violation, and the second had nothing to repair. Each check also counts 22
to 62 violations in its tiles that name no net that the round routed,
which it leaves to sign-off.

The slow report after the fast rounds read two new slew pins at SS:
wire8662/A at 338.8 ps and hold22141/Y at 334.1 ps. The first fast round
had put hold22141, an HB4xp67, on the input net ``fab_tx_rsp_valid``,
55 um from its load (wire8662, a BUFx12f), and a fast round sees FF alone.
Commit 15f6e4e adds a last slow round to the stage, and its slew swaps
pass over delay cells. Run by hand (above), the round buffered the net
with two cells and routed four nets; its first check was clean. The
reports on its output read setup -466.1 ps at SS and -35.9 ps at FF
(scan_en), hold +17.0 ps at SS and +2.1 ps at FF, and no slew or
capacitance miss.

Trial of the slow round's keep on top-12's database
---------------------------------------------------

Before the keep went into the run, top-12's slow round was run again on
its own input (5_3_0_eco.odb and its parasitics, top-11's port views) in a
scratch build, 3 threads, with the commands of ``top_eco_round``. The
first attempt took the slew buffer out as before: ``eco_route.tcl``, which
the round sources at its top level, had overwritten the round's
``corner`` variable with a loop variable of its own, so the new test read
a list of coordinates. Commit 18fd208 renames that loop variable. With it,
the round kept its two new cells (a slew buffer and a hold cell at SS), the
first route check found one violation between a routed net and another
shape, the first fix pass routed two nets again, and the second check was
clean. A slow session on the result read no slew or capacitance miss,
where top-12 had place15374/A at 343.8 ps. The trial was not carried to
sign-off.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS d2d_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF FAIL d2d_bridge (not signed off): 24 passed; failed: routing, electrical, record; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's routing and electrical checks failed only on their pending rows,
under which nothing failed any more (``fail pending/*: nothing fails under
the pending row``); both rows are removed. The record check failed on the
top's cell area, 3,890.4 um2 against 4,173.3 recorded, which ``signoff run
--only placement --record`` renewed. The sign-off was not run again after
these two changes, so the top's verdict with them is not on record; what
stays open is setup (scan_en, -466.1 ps at SS on 5 endpoints, -192.0 ps at
TT, -35.9 ps at FF) and the die area goal. Hold is met at every corner
(+2.1 ps at FF). Power 267.2 mW, IR drop 0.92% (top) and 0.47% (port),
mutants 27 of 30 and 19 of 20 (top), coverage 99.8% and 98.8%, deck and
LVS clean. ``make sims`` passed every chain and reset case and caught its
planted faults.

.. list-table::
   :header-rows: 1

   * - figure
     - top-12
     - top-13
   * - top hold buffer share (10% allowed)
     - 12.9% (5,174 cells)
     - 7.5% (2,854 cells, 291.1 of 3,890.4 um2)
   * - port hold buffer share (8% allowed)
     - 5.3%
     - 6.3%
   * - router violations, top
     - 2
     - 0
   * - slew pins over 320 ps, top
     - 1 (343.8 ps)
     - 0
   * - credit return, macro and divider offsets at SS (+150, -75, -320)
     - +146.6, -73.2, -305.1 ps
     - +152.1, -82.5, -313.2 ps
   * - the same at FF (+87, -44, -185)
     - +84.5, -42.5, -175.2 ps
     - +87.4, -50.6, -183.2 ps
   * - skew across the levels, SS and FF
     - 87.8 and 63.8 ps
     - 95.2 and 69.3 ps
   * - fclk at the ports' flops, SS
     - 569.6 to 589.2 ps
     - 593.9 to 618.3 ps (miss at u_port0 and u_port1)
   * - views check, lines within 10 ps
     - 26 of 40
     - 26 of 40
   * - flat setup at SS and FF (scan_en)
     - -561.1 and -140.2 ps
     - -540.0 and -101.3 ps
   * - flat hold at FF and SS
     - +2.4 and +6.4 ps
     - +0.2 and 0.0 ps

By source, on the final database (the same short script as for the port,
not committed): 1,143 hold cells (116.6 um2) sit behind the fabric's input
pins, none behind the fdi pins, and 1,711 (174.5 um2) elsewhere, which
were not split further. ``make checks-ir`` was run again after the
sign-off had written its report (1.40% on VDD, 1.11% on VSS summed); the
first run of ``make checks`` started while the sign-off's DRC deck ran and
failed that item for the missing report. ``make handoff`` wrote the views
of both levels from the run's databases.

What was not done or not checked
--------------------------------

- fclk at the flops of u_port0 and u_port1 misses its 600 ps at SS (606.3
  and 618.3 ps); both levels' trees were built again, and the cause was
  not read.
- Flat hold stands at +0.2 ps at FF and 0.0 ps at SS, and the port's hold
  at +0.3 ps: met, with no margin.
- The top's sign-off was not run again after the pending rows and the
  record were changed.
- The ECO stage's last slow round was run by hand, not by make, with the
  commands that ``make -n`` printed for the rule of 15f6e4e.
- The ``scan_en`` lines of the views check were not read.
