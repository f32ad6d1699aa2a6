Make signoff from a clean checkout at 12 threads: run clean-9
==============================================================

Aim: build both levels from an empty build of commit 54a1cd1 with ``make
signoff``, the thread count fixed at 12 a level by the make files, and
read whether the layout is the one that ``runs/signoff.csv`` records and
whether the top's ECO stage, with its two slew rounds, leaves any pin
over the slew limit. It is not a release run.

How it was run
--------------

``git clone`` of the repository into an empty folder, with ``build/``
inside it, and with a fresh home and only the tool variables set (``env
-i PATH HOME FLOW_HOME PDK_ROOT PDK PYTHON_EXE TMPDIR``):

- ``make port-views port-final`` (the first step of ``make signoff``)
  from 05:22 to 06:41, with CI (``.ci/run`` in a clone of its own) beside
  it;
- ``make signoff`` from 06:41: the content stamps found the port up to
  date, the port's sign-off ran beside the top's flow, and the top
  reached its GDS at 11:17, 5 h 55 min after the start;
- the session that ran it ended during the top's sign-off run, at its DRC
  deck. The remaining two commands of ``make signoff`` (``make -k -j2
  signoff-top signoff-sims`` and ``make -k -j3 checks``) were run in the
  same folder and build from 13:38 to 15:37 with the same variables; the
  stamps found every stage up to date and no stage was built again.

No stage was run by hand. ``make checks`` exited 2 on the misses listed
below. ``make top-image-route`` and ``make handoff`` were run after it in
the same build.

The port
--------

The port came out as in top-14: its ECO stage read setup +22.9 ps and hold
-3.4 ps on its own extraction and left setup +22.8 ps and hold +0.3 ps.
Sign-off: SIGNOFF PASS (27 checks), setup +24.9 ps, hold +0.3 ps, 36,029
placed cells.

The top
-------

Tree stage (SS, on its estimate), the same lines as top-14::

   cts: u_port0 fclk pin 216.0 ps, flops about 529.0 ps, latest flop about 566.0 ps, top registers 402.6 ps, 0 delay buffers
   cts: u_port3 fclk pin 214.5 ps, flops about 527.5 ps, latest flop about 564.5 ps, top registers 402.6 ps, 0 delay buffers
   cts: top registers 542.6 ps, ports' flops about 528.3 ps, target 542.3 ps, 5 delay buffers at the register tree's root
   cts: macro tree at -66.7 ps against the top's registers, target -64.0 ps, 3 delay buffers
   cts: divider clock 222.7 ps, aclk 346.9 to 353.0 ps, mean 350.3 ps, fclk registers' mean 540.5 ps

Hold repair at FF inserted 1,667 cells. The global route overflowed by 125
(1,037,739 um of wire). The detailed route ran from 07:40 to 09:38 and
ended with no violation after six passes (15,476, 4,288, 2,891, 115, 1
and 0 violations).

The ECO stage, all by make:

- the router left no violation, so its route check passed the database on;
- the first slow round read 3 pins over the slew limit, moved one driver
  to a faster threshold and buffered the other two (9 cells added, moved
  or resized, 2 threshold swaps, 18 nets routed again);
- the first fast round read 7 hold endpoints within 2 ps and put 3 cells
  and 5 threshold swaps; the second had nothing to repair;
- the last slow round read 4 pins over the slew limit and buffered their
  nets (6 cells, 8 nets routed again);
- the two slew rounds, each on a new extraction of the database before it,
  read no pin over the slew limit (``eco: 0 pins over the slew limit``)
  and passed their input on.

The final reports on the last extraction read setup -434.4 ps at SS
(-1,357.2 ps in all) and -30.3 ps at FF, both on ``scan_en``, and hold
+19.4 ps at SS and +2.3 ps at FF.

Sign-off and own checks
-----------------------

::

   SIGNOFF PASS d2d_port: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF OPEN d2d_bridge (not signed off): 27 passed; open: slack, goals; not applicable: lock, frozen, antenna, rebuilt, faults

The top's record check passed (21 of 21 items) against the record of run
top-14 (setup slack -434.375 ps, cell area 3,843.83 um2), so the record was
not renewed. Electrical passed at both levels; at the top the worst slew is
``place13949/A``, 319.1 ps at SS against 320 ps, and the worst load
``hold19150/Y``, 10.11 fF against 23.04 fF. The top stays open on setup at
SS (-434.4 ps on 4 endpoints, ``scan_en`` into the ports' pins) and on the
die area goal (111,465 um2 against 102,300 um2).

Every figure of the own scripts equals top-14's:

.. list-table::
   :header-rows: 1

   * - figure
     - clean-9
   * - fclk at the ports' flops, SS and FF (600 ps)
     - 549.5 to 554.7 ps and 364.9 to 369.5 ps
   * - skew across the levels, SS and FF (100 ps)
     - 75.9 and 63.1 ps
   * - skew per domain, SS: port fclk, pclk, top fclk, aclk (80 ps)
     - 70.8, 26.5, 48.1, 5.8 ps
   * - aclk and pclk insertion, SS (420 and 350 ps)
     - 339.2 and 218.0 ps
   * - offsets at SS: credit return, macros, divider
     - +156.8, -78.8, -299.4 ps (plans +150, -75, -300)
   * - offsets at FF
     - +92.2, -50.2, -164.7 ps (plans +87, -44, -174)
   * - hold buffer share, port and top (8% and 10%)
     - 6.3% and 6.5%
   * - SLVT share, port and top (32%)
     - 0% and 4.3%
   * - flat setup in ``func``, SS and FF (scan_en; miss)
     - -521.7 and -112.6 ps
   * - flat hold in ``func``, FF and SS
     - +0.3 and +19.4 ps
   * - flat ``shift``: setup at SS, hold at FF
     - +656.1 and +2.3 ps
   * - port utilization (58%)
     - 59.0%
   * - top utilization over the L (52%; miss)
     - 22.4%
   * - channels between ports (12 um)
     - 10.224 um
   * - IR drop, summed on VDD and VSS (3%)
     - 1.41% and 1.11%
   * - views check, lines within 10 ps (miss)
     - 25 of 40

``make sims`` shifted every chain of both routed levels, found no control
output unknown after reset on the RTL and the netlists, and caught its
planted faults (a cut chain, an unreset register at the RTL and in the
top's netlist). Mutants 27 of 30 and 19 of 20 at the top, 29 of 30 and 18
of 20 at the port; coverage 99.8% and 98.8% at the top.

The slew round on a planted miss
--------------------------------

``make top-eco-slew-fault TOP_THREADS=4`` ran on a copy of this build in
a clone of commit 54a1cd1 with the script of commit 5cf0f95: it put the
delay cell HB2xp67 in place of the repeater ``wire21696`` (BUFx2, its
net's pins 66.4 um apart, half perimeter); on a new extraction the slew
round read ``wire21696/Y`` at 425.7 ps and ``place15371/A`` at 433.1 ps
over the 320-ps limit, moved no driver to a faster threshold (a delay cell
has none), resized the cell and put 2 buffers on the net, and routed 3
nets with no violation; a second round on a new extraction of its result
read no pin over the limit. The target took 27 min.

What was not done or not checked
--------------------------------

- The worst slew at the top, 319.1 ps at SS, is 0.9 ps under the limit:
  the slew rounds repair pins over the limit, not pins within a margin of
  it, so another layout can end with a pin just over it, which the rounds
  then repair.
- A build at a thread count other than 12 was not made; it gives another
  layout, which the record check fails.
- The two slew rounds come after the last fast round, so a faster driver
  that they put in is timed for hold at FF only by the ECO stage's last
  report and by the sign-off; in this run they changed nothing.
- ``make test`` was not run in this build; CI ran ``.ci/run`` at commit
  54a1cd1 beside the port's flow, in a clone of its own, and passed.
