Hold buffers of the top and the fdi inputs (top-tree-clean5, port-fdi-pin)
==========================================================================

The top's hold buffers took 10.3% of its cell area in run clean-5, against
10%. Its tree stage repaired hold at SS up to the cap of 8% of the
instances (2,639 buffers, RSZ-0060) and then at FF (1,867). The two largest
groups were the macros' inputs and the ports' fdi inputs. The macro group
has since been cut by the macro tree of commit f65cddd. This record reads
why the fdi inputs need hold delay, where that delay can go, and what the
tree stage of the current flow gives on clean-5's placement.

Every timing figure at the top rests on the port's Liberty view and, for
the macros' inputs, on the SRAM's typical-only view, and is an estimate.
The top's figures are on the flow's placement estimate, as the tree stage
reads it.

The port's fdi paths
--------------------

Read on clean-5's routed port with its extracted parasitics and its own
``func`` constraints, one corner a session, without the driving cell as
the views are written. Each port has 257 fdi inputs (``fdi_pl_data`` and
``fdi_pl_valid``). Each reaches its first flop (``pl_data[*]``,
``pl_valid``), 1.6 to 34.9 um from the pin, through one HB4xp67. On 185
inputs that is the input buffer made a hold buffer by the port's tree
stage, and on 72 a cell of the port's hold repair ahead of a BUFx2 input
buffer.

=====================================  ==============  =============
figure, port alone                     SS              FF
=====================================  ==============  =============
pclk at the first flops, from the pin  154.1 to 165.3  95.4 to 104.1
pclk mean over the port's 1,314 flops  156.4           95.9
fdi hold slack from that mean, worst   +47.8           +11.5
fdi hold slack from that mean, mean    +65.7           +20.7
fdi setup slack, worst                 +382.3          +505.8
view's pclk tree path, min to max      138.0 to 181.3  86.4 to 108.1
view's fdi hold value, mean            56.3            49.8
view's fdi hold value, range           0.3 to 75.0     20.2 to 59.2
=====================================  ==============  =============

All figures are in ps. The view's hold value is the larger of rise and
fall. It counts from the port's pclk pin, so it holds the port's pclk
tree less the data path from the pin. At ``fdi_pl_data[0]`` at SS the flop
takes pclk at 161.6 ps, the data path is 103.7 ps and the hold time -9.9
ps. Without the 1.05 and 0.95 derates this gives 34.8 ps, which is the
view's value, so the view's arcs carry no derate of the port's own cells.

The top's budget and its reference
----------------------------------

``constraints/d2d_bridge_common.sdc`` gives each ``fdiN_pl_valid`` and
``fdiN_pl_data`` input 350 ps and 0 ps from ``at_mean_arrival pclkN``, as
``doc/integration.rst`` lists. At the top pclkN reaches no register, since
``at_mean_arrival`` leaves the ports out as macros, so the call gives the
bare clock and the budget counts from the pclkN edge at the die's pin. Sign-off
reads it so too (clean-5's ``effective.sdc`` has no reference pin on
these inputs). pclkN reaches the ports' pclk pins at 22.2 ps at SS and
11.0 ps at FF. The port's own constraints count the same inputs from its
flops' mean, so the port's pclk tree lies between the two references, and
neither level's own budget pays for it.

The flat check counts the same budget from a port flop
(``u_port0/u_rx_fifo.g_entry[1].stored_data[67]``, 116.9 ps at FF in
clean-5's ``make checks-flat``).

Delay on each fdi net
---------------------

On clean-5's tree database each of the 1,024 data nets runs from its pin
through two HB4xp67 (the FF stage's, then the SS stage's) and the
placement's input buffer (BUFx2_ASAP7_75t_L) to the port's pin. Each
valid has one HB4xp67. The 2,052 cells take 209.4 um2. With the cells
taken off in a session, the same pins read:

===================================  ==================  ==================
fdi hold slack at the ports' pins    SS                  FF
===================================  ==================  ==================
with the top's cells (mean, worst)   +88.8, +64.1        +18.4, +6.7
without them (mean, worst)           -65.6, -84.6        -58.3, -68.0
without them (median, best)          -72.0, -9.6         -61.1, -29.2
===================================  ==================  ==================

A data net needs up to 73 ps at FF with the repair's 5 ps margin, and one
HB4xp67 gives about 35 to 39 ps there, so it takes two. The pair adds
154 ps at SS. Setup slack at the same pins is +355.4 ps at worst at SS and
+526.5 ps at FF (run top-tree-clean5).

Where the delay can go
----------------------

A reference at the ports' flops cannot be given at the top through the
view. With ``-reference_pin u_portN/pclk`` the reference moves by the
top's wire alone (``fdi0_pl_data[0]`` from +29.1 to +39.1 ps at FF), since
the view's tree path is not part of the pin's arrival with propagated
clocks. Counting from the flops would take minimum input delays of about
96 ps at FF and 156 ps at SS from that pin. An SDC holds one value for
every corner, and the limits allow a minimum of 0 ps at most, so the
constraint stands.

The port was run through its tree stage from clean-5's scan database with
the fdi inputs counted from its pclk pin, as the top sees them (run
port-fdi-pin), and as it is (run port-tree-clean5, which gave clean-5's
own figures). The top's pclk wire (11.0 ps at FF) and its data path
without hold cells (about 11 ps) cancel, so the pin stands for the
top's reference.

================================  ================  ================
port, tree stage                  port-tree-clean5  port-fdi-pin
================================  ================  ================
HB4xp67 on each fdi input         1                 4 (225), 3 (31), 2
hold cells                        3,550             4,289
hold cell area                    362.3 um2         437.7 um2
cell area                         6,687.1 um2       6,762.6 um2
hold share                        5.4%              6.5%
setup and hold WNS                +24.2, +2.0 ps    +24.1, +2.0 ps
================================  ================  ================

The port's own repair keeps a 10 ps margin and its derates, so it takes
739 cells (75.4 um2) a port where the top takes 513. Clean-5's port grew
from 5.4% at its tree stage to 7.4% routed. With the same growth
port-fdi-pin would stand near 8.4%, over the port's 8% (an estimate), and
the four ports would spend 301.6 um2 where the top spends 209.4 um2.
Clocking the fdi flops earlier in the port's tree would move the same
need onto their paths into the receive FIFO. The delay therefore stays
at the top.

The tree stage on clean-5's placement
-------------------------------------

Run top-tree-clean5 took clean-5's placed database and ran the tree, setup
and hold stages of main (commit d1a8347) with 2 threads. The placement
stage's inputs are unchanged since clean-5's commit. The classes follow
each hold cell's chain to the pins it ends on.

==========================================  ================  ================
figure, tree stage                          clean-5           top-tree-clean5
==========================================  ================  ================
macro tree offset as built, SS              -4.9 ps for -35   -40.9 ps for -45
hold endpoints before the SS repair         2,153             1,135
hold cells at SS                            2,639 (cap)       1,638
hold cells at FF                            1,867             1,907
hold cells                                  4,506             3,545
on fdi inputs                               2,052             2,052
on macro inputs                             2,310             1,350
on scan inputs alone                        121               128
elsewhere                                   23                15
hold cell area                              459.9 um2         361.8 um2
cell area                                   4,484.1 um2       4,337.8 um2
hold share (``hold_share.tcl``)             10.3%             8.3%
setup WNS at SS                             -28.6 ps          +2.9 ps
setup endpoints below 0 at SS               7                 0
hold WNS at FF                              -0.6 ps           -0.8 ps
hold endpoints below 0 at FF                1                 1
hold WNS at SS                              +13.3 ps          +13.3 ps
==========================================  ================  ================

The one FF miss in each is ``u_receive_line.push_data[266]/SI``, moved by
the legalization after the repair. The fdi cells are 4.8% of
top-tree-clean5's cell area, and 3.7% would remain without them. The stage's schedule check read the divider's
offset at -230.9 ps against -205 ps, outside its 15 ps.

The flow's comments said that the fdi nets were left to the ports. The
``set_dont_touch`` holds only the nets at the ports' pins, so the repairs
put their cells between the die's pins and the input buffers. The comments
in ``flow/top/cts_repair.tcl``, ``hold.tcl`` and ``eco.tcl`` now say so.

Not done: routing, extraction, the ECO stage and sign-off of
top-tree-clean5, so its routed share is not known (clean-5 added 17 hold
cells after its tree stage). port-fdi-pin was not routed and no view was
written from it. The views' missing derate was not measured beyond the
pin above, and ``make checks-views`` was not run.

The fdi delay taken into the port (run top-13)
----------------------------------------------

Run top-12 routed the top at a hold share of 12.9%, of which the fdi
inputs' two HB4xp67 each were 263.8 um2 (2,586 cells), or 6.4% of the
top's cell area, while the port stood at 5.3% of its 8%. Since commit
7c7fc66 the port's tree stage repairs hold with ``fdi_pl_data`` and
``fdi_pl_valid`` counted from its pclk pin, as the top counts them
(``::fdi_at_pin`` in ``constraints/d2d_port_common.sdc``); sign-off, the
later stages and the views still count from the mean. Run top-13 built the
port so from its floorplan, with ``PORT_THREADS=12``. The delay cells are
counted on the routed ports (``6_final.odb``) by a short OpenROAD script,
not committed, that follows each fdi input from its pin through buffers
and delay cells to its first other load. The hold values are the largest
of each ``hold_rising`` table at ``fdi_pl_data`` in ``d2d_port_fast.lib``.

======================================  ==============  ================
port                                    top-12's port   top-13
======================================  ==============  ================
delay cells on the 257 fdi inputs       317 (1 or 2)    1,002 (4 on 232)
their area                              32.4 um2        102.3 um2
hold share after the tree stage         4.25%           5.28%
hold share routed (``hold_share.tcl``)  5.3%            6.3%
fdi hold values in the fast view, ps    +35.0 to +78.8  -66.3 to -8.4
======================================  ==============  ================

The four ports spend 279.6 um2 more on the fdi inputs, about what the top
spent on them.
