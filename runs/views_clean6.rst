Timing views against flat timing on clean-6 (views-clean6)
==========================================================

``make checks-views`` compares each level's Liberty view with flat timing of
both netlists on the ten worst boundary pins of each level, setup at SS and
hold at FF, within 10 ps. On run clean-6 it failed 30 lines. Run
views-clean6 rebuilt the views of clean-6's routed port and top and ran the
check again after each change below, on clean-6's databases and its
sign-off runs' netlists and parasitics. Each view session and each check
session had 2 threads. The port's three views took 200 s, each top view
about 100 s, and each corner of the check 5 to 7 min.

Causes
------

=======================================  =========  =====================================
lines on clean-6                         clean-6    cause
=======================================  =========  =====================================
top ``fab_tx_*`` setup, SS (10)          +18.6 to   the derates were taken on rising
                                         +21.4 ps   checks only; the fabric capture
                                                    registers take the falling edge
top ``fab_rx_dat_data`` hold, FF (10)    +15.4 to   output tables hold the late delay,
                                         +16.1 ps   which hold also reads
port ``fclk_rst_n`` setup, SS (4)        +436.9 to  flat: the 1 ns bound read at the
                                         +457.2 ps  test-mode bypass NOR, dead in
                                                    ``func``; view: the recovery check
                                                    counted from the synchronizer's
                                                    clock, which the bound ignores;
                                                    the top's budget 101.8 ps early
port ``scan_in[0]`` setup, SS (1)        +163.9 ps  the top's budget 101.8 ps early;
                                                    a scalar setup value at an ideal
                                                    edge, where the top gives 113 ps
                                                    into two hold buffers
port receive outputs setup, SS (5)       -10.1 to   the port's fclk pin lumps 30.9 fF
                                         -12.5 ps   of its own clock net (open)
=======================================  =========  =====================================

The top's budget: with the ports as views, ``at_mean_arrival fclk`` takes
the mean over the top's registers alone, so every fclk budget at the top's
ports counts from a register 101.8 ps earlier than flat at SS (scan_in
on pclk: 179.3 ps). That is a property of the top's constraints, which the
flat checks judge, not of the port's view.

The derates on a view's arcs
----------------------------

A netlist of one port view (SS and FF) was timed with and without the
constraints' derates of 0.95 and 1.05, clocks propagated:

=====================================  =============  =============
value (ps)                             SS             FF
=====================================  =============  =============
arc fclk to ``rx_dat_data[239]``, max  621.2 / 652.2  339.0 / 356.0
same arc, min                          612.0 / 581.4  338.7 / 321.8
``tx_dat_data[279]`` setup             0.8 / 0.8      48.9 / 48.9
``tx_dat_data[279]`` hold              125.4 / 125.4  107.7 / 107.7
=====================================  =============  =============

OpenSTA derates a model's arcs like any cell's, and leaves its setup and
hold values alone unless ``-cell_check`` is set (hold 125.4 to 119.1 ps at
SS). A derate of 1.0 on the model's own cell restores the plain arc. The
output arcs are therefore left underated, and the setup and hold values
carry the derates.

At the top, the fabric input ``fab_tx_dat_data[38]`` was timed with its
``set_load`` of 5 fF and with none: its driving cell took 14.1 ps either
way, on a net of 7.0 fF with parasitics.

Results
-------

Ranges of the difference, view less flat, for each group of lines. A step
names the commit whose scripts made the views or ran the check.

==============================  ============  ============  ============  ============  ============  ============
lines                           clean-6       948aec2       af5c707       bf51d26       c7eaf41       2d996c8
==============================  ============  ============  ============  ============  ============  ============
top ``fab_tx`` setup, SS        +18.6/+21.4   +18.6/+21.4   -3.3/-5.6     -3.3/-5.6     -15.0/-15.5   -4.2/-4.4
top ``fab_rx`` hold, FF         +15.4/+16.1   +15.4/+16.1   not run       +4.8/+4.9     +4.8/+4.9     +4.8/+4.9
port ``fclk_rst_n``, SS         +436.9/+457.2 +436.9/+455.8 same          +294.3/+307.3 +0.0/+0.6     +0.0/+0.6
port ``scan_in[0]``, SS         +163.9        +140.3        same          +38.5         +0.1          +0.1
port ``scan_in[1]``, SS         not picked    not picked    not picked    +31.8         -6.2          -6.2
port outputs, SS                -10.1/-12.5   -10.1/-12.5   same          -10.1/-13.6   -10.1/-13.6   -10.1/-13.6
port inputs hold, FF            +4.9/+6.9     -6.1/-8.8     not run       -6.1/-8.8     -1.3/-1.4     -1.3/-1.4
lines failed (slow, fast)       20, 10        20, 10        10, not run   10, 0         16, 0         6, 0
==============================  ============  ============  ============  ============  ============  ============

Commit b5898aa, the early output tables, ran with bf51d26's check. From
bf51d26 on, the flat session reads ``fclk_rst_n`` at the synchronizer's
recovery check (+20.0 ps for ``u_port0``), ``u_port1`` and ``u_port2``
leave the ten, and ``scan_in[1]`` and ``ctl_tx_done_credit`` enter them.
At c7eaf41 the check table of ``fclk_rst_n`` reads 8.9 ps at a 5 ps edge
and 53.8 ps at the 211 ps edge that the top gives it.

The six lines left are the port's receive and credit outputs at SS,
``ctl_tx_done_credit`` the worst at -13.6 ps. The top's ``fclk_port3``
buffer drives the port's fclk pin, which in clean-6 carries the 72 um of
wire to the port's root buffer: 30.9 fF lumped in the view. The buffer
takes 58.1 ps there against 49.7 ps flat, where the wire's resistance
shields it, 8.4 ps of the 11.9 ps at ``rx_dat_data[239]``. The root
buffers sit at the pins since commit 186938f, which leaves a few fF on the
pin. No port has been routed with it in a full run, so this is a
prediction.

At the last commit, ``make handoff`` built every view and constraint file
of both levels in 731 s (2 threads, clean-6's schedule logs taken as they
were), and the check gave the same lines as at 2d996c8. That commit also
finds both clocks' checks at one pin of a view: the top's
``fdiN_pl_link_up`` hold a pclkN table of 116.0 to 151.4 ps, where
c7eaf41 had kept the model's scalar.

The planted faults of ``checks-faults`` for the views (a clock-to-output
arc of each level and the port's ``fclk_rst_n`` setup, each moved by
20 ps) fail at -33.7, -17.6 and -20.0 ps. The flat check, whose dead input
test moved to ``common.tcl``, fails on its own fault (the port's
resistance times 100) at -18,526.0 ps and lists the same dead endpoints.

Not run: the views check in mode ``shift``, a top built on these views,
and the other checks of ``checks-faults``.
