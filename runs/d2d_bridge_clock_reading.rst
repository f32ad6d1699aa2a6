Clock arrivals, hold buffers and flat timing read on clean-4n
=============================================================

Run clean-4n left the top with an fclk spread of 233.9 ps at SS, aclk at
508.9 ps, hold buffers at 10.4% of the cell area, the schedule missed at FF,
and flat timing 50.1 ps short at SS. These figures were read again on
clean-4n's sign-off netlist and parasitics, with sta and openroad sessions
at one corner each (the top with the port's Liberty view, as sign-off
times it, or both netlists flat as ``make checks-flat`` does). Nothing was
rebuilt.

fclk spread
-----------

One register makes the spread. The divider ``u_clock_div2.u_divider_reg``
takes fclk at 284.9 ps from a branch of its own, while the other 4,242
registers of the top take it between 450.6 and 518.9 ps.

============================  ===========  ===========
figure                        SS           FF
============================  ===========  ===========
divider clock pin             284.9 ps     194.4 ps
other registers               450.6-518.9  279.6-339.4
spread with the divider       233.9 ps     145.0 ps
spread without it             68.3 ps      59.8 ps
============================  ===========  ===========

The divider is early by design (flow/top/cts.tcl), because aclk starts at
it. It is now listed in the schedule as ``divider_clock``, -205 ps at SS
and -119 ps at FF, so that the skew checks leave it out as they leave out
every scheduled sink. With it listed, ``make checks-flat`` on clean-4n
gives 68.3 ps at SS and 59.8 ps at FF (pass), and across the levels 127.8
and 108.1 ps (still a miss against 100 ps, since the ports' flops take fclk
at 565.8 to 578.4 ps). The remaining 68 ps is an east-west imbalance of the
register tree: the band's east end is latest (a BUFx8 leaf driving 12 sinks,
50.3 ps), and the clock gates fall inside the range.

aclk insertion
--------------

=====================================================  ==========
stage, SS                                              arrival
=====================================================  ==========
``fclk_channel`` and the channel's wire                93.0 ps
five repeaters west to the divider                     279.8 ps
divider clock pin                                      284.9 ps
divider and ``u_clock_buffer`` (aclk's source)         372.6 ps
four delay buffers of the tree builder's balancing     443.6 ps
two buffer levels to the registers                     508.9 ps
=====================================================  ==========

The tree builder's delay buffers (71 ps) match the register branch to the
branch under aclk's three clock gates. Taking them out, with the gates
driven from ``u_clock_buffer``, is the likely way to 420 ps; it was not
tried.

Hold buffers at SS
------------------

The tree stage's hold repair at SS inserts 2,642 buffers and stops at its
cap. With those buffers taken off in a session on ``4_2_setup.odb``, the
repair's view read 2,167 endpoints within 5 ps (the log: 2,172) and WNS
-117.1 ps. Each chain was followed to its endpoint:

=======================================  =========  =======  ===============
endpoints                                endpoints  buffers  cause
=======================================  =========  =======  ===============
fdi data and valid pins of the ports     1,028      1,504    port view's hold
SRAM inputs                              1,100      1,096    macro clock late
scan inputs                              39         36       +150 ps offset
=======================================  =========  =======  ===============

The fdi nets at the ports' pins are left alone by the repair, but the nets
from the top's fdi inputs to their input buffers are not, so the buffers go
there. They hold the port view's hold arc, which counts from the port's
pclk pin. The macros want 50 ps of hold, and on the repair's clock model
their clock pins average 602.2 ps against 574.9 ps at the registers, 27 ps
late where the schedule wants 35 ps early. The flow's own measure of the
macro offset takes the later of the rising and falling arrival and counts
the scheduled sinks, and reads -32.9 ps where the active edge reads -7.7 ps
against the unscheduled registers. With the macro tree's 22 leaf buffers
swapped from BUFx4 to BUFx12f in memory on the routed database, the active
edge offset read -48.3 ps and the worst hold stayed at +3.7 ps. Setup into
the macros was not read.

Flat timing and the views
-------------------------

The worst flat setup path at SS, -50.1 ps, ends on ``u_port0/_36207_/A``, a
NOR2 of ``fclk_rst_n`` and the inverted ``test_mode``. In mode func the
case on ``test_mode`` holds its output at 0, so sta ends the path there as
an internal endpoint and holds it to the 1 ns bound with no capture clock.
The gate is the reset bypass of scan, dead in func. The port's view has no
arc through it, and the view's own path through the pin ends on the
synchronizer with a setup value of -250 ps, the port's clock tree. That is
most of the views check's 376 to 400 ps at ``fclk_rst_n``.

The flat fabric capture misses (about -40 ps) come from the reference
arrival. The port budgets count from the mean fclk arrival at the
registers. Flat, that mean takes in the ports' flops and reads 530.8 ps.
The top's sign-off sees only the top's registers and reads 490.3 ps.
``fab_tx_dat_data[123]`` reads -40.06 ps flat, and -40.06 + 40.5 = +0.44
ps, against sign-off's +0.48 ps. The cause is the skew across the levels.

A trial that dropped ``-ignore_clock_latency`` from the bound on the
asynchronous inputs at the top, on a copy, left the flat path at -50.1 ps
and moved the views check at ``u_port0/fclk_rst_n`` from +399.7 to +598.3
ps, since the dead endpoint has no clock. It was not kept.

Not done: any rebuild of the tree, the aclk changes, the macro buffer swap
in the flow, and a flat check that leaves out endpoints whose fanout case
analysis holds constant.
