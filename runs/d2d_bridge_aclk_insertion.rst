aclk's insertion delay at the top's tree stage (aclk-tree-2)
============================================================

aclk is fclk divided by two in ``u_clock_div2``. The divider register takes
fclk from a branch of its own (``divider_clock`` in the schedule, -205 ps),
and aclk is defined on ``u_clock_div2.u_clock_buffer/Y``. Its 108 registers
are those of ``u_regfile``, placed by the axi pins at the leg's west edge
within x 0.5 to 19.6 um and y 153.9 to 165.2 um (clean-5's
``3_place.odb``). 39 of them take aclk directly and 69 behind the three
clock gates that synthesis put in (``ICGx1_ASAP7_75t_R``):

===========  =========  ===========================  ===========
gate         registers  enable                       at (um)
===========  =========  ===========================  ===========
``_17500_``  32         ``u_regfile.read_accept``    13.7, 159.3
``_17501_``  10         ``u_regfile.address_taken``  1.1, 162.8
``_17502_``  27         ``u_regfile.data_taken``     2.9, 161.5
===========  =========  ===========================  ===========

The specification limits aclk's insertion to 420 ps. In run clean-5
``make checks-flat`` read 494.8 ps at SS on the routed top.

All figures below are at the tree stage, on the stage's own placement
estimate (M5 for clock wires), with one corner loaded a session and the SDC
read after the parasitics. The ports are their Liberty view and the SRAMs
have a typical view only, so every figure is an estimate. The arrivals are
late arrivals at the clock edge that each sink takes, as
``scripts/checks/clock_tree.tcl`` and ``scripts/checks/schedule.tcl``
measure them. Those scripts read only the routed netlists and parasitics,
so ``flow/top/tree_figures.tcl`` takes the same measures on a database,
with the ports left out of the sinks::

   TOP_FIGURES_INPUT=build/top/4_cts.odb TOP_FIGURES_CORNER=slow \
   TOP_PORT_LIB=build/port/d2d_port_slow.lib openroad -exit -no_init flow/top/tree_figures.tcl

``make checks-top-hold`` and ``make checks-top-slvt`` read the
``4_cts.odb`` of each run as they stand (``CHECKS_TOP_ODB``).

Where clean-5's 496 ps comes from
---------------------------------

The path of aclk at SS in clean-5's ``4_cts.odb`` (rising edge, the same
in ``4_1_tree.odb``), to an ungated register (``clear_pulse``) and to the
latest one, behind ``_17500_`` (``axi_rdata[24]``):

==========================================================  ========  ========
stage                                                       ungated   gated
==========================================================  ========  ========
fclk pin                                                    16.0      16.0
``fclk_channel`` (BUFx16f at the pin)                       49.4      49.4
``fclk_divider``, 134 um up the channel                     124.3     124.3
five repeaters west to the leg                              266.0     266.0
divider clock pin                                           274.9     274.9
divider output (DFFHQNx1 SLVT)                              333.1     333.1
``u_clock_buffer`` (BUFx4 SLVT), aclk's source              366.4     366.4
three delay buffers ``delaybuf_0_aclk`` to ``_2``           421.7
``clkbuf_regs_1_aclk`` and ``clkbuf_0_net3237_regs``        459.8
``clkbuf_0_net3237`` and ``clkbuf_1_1__f_net3237``                    408.8
clock gate ``_17500_`` (ICGx1)                                        443.9
``clkbuf_0__09013_``                                                  472.8
leaf buffer                                                 483.5     495.4
register clock pin                                          484.1     496.1
==========================================================  ========  ========

Up to aclk's source the path is the divider's branch, which the schedule
fixes. Below it the ungated registers sat six buffers down, three of them
delay buffers, and the gated ones four buffers and a gate down, for
registers that lie within 20 um of each other.

The three delay buffers are the tree builder's latency balancing (CTS-0033,
"inserted 3 delay buffers" for aclk). They bring the ungated registers,
three buffers below the source, to the gated ones. They stand on the
ungated branch alone, so the latest registers never passed through them.
Taken out alone, they left aclk's latest register at 498.9 ps and its
earliest at 439.0 ps (trials below). The stage's own loop, which adds delay
at aclk's root toward the fclk registers, added none, since aclk stood
above its 400 ps target.

The crossing with fclk
----------------------

fclk and aclk exchange data within ``u_regfile`` only:

============  =========  =================================================
direction     endpoints  registers
============  =========  =================================================
fclk to aclk  32         ``u_link_control``'s state, port set and error
                         counters into the read data ``u_regfile.axi_rdata``
aclk to fclk  33         ``u_regfile``'s aclk registers (``credit_register``,
                         ``enable_register``, ``clear_pulse``,
                         ``restart_pulse``, the ready flag) into their fclk
                         copies (``init_credit``, ``port_enable``,
                         ``clear_last``, ``restart_last``,
                         ``u_ready_sync.meta``)
============  =========  =================================================

In clean-5 the fclk registers on the crossing took fclk at 465.1 to 496.4
ps at SS (late) and aclk's registers 483.8 to 496.1 ps. Every path met
setup by more than 490 ps at SS. Hold was tight into aclk (fclk to aclk,
+1.6 ps at FF) and loose out of it (aclk to fclk, +57.1 ps at FF), so aclk
can come earlier by about the latter before its launches into fclk need
repair.

Trials
------

The trials (run aclk-trials) changed clean-5's ``4_1_tree.odb`` in one
session each (1 thread) and read it by the flow's own measure
(``pin_arrival``, the later of the two edges, at SS), which reads about
2 ps above the check's.

===================================================================  =====  =====  =====
tree below ``u_clock_buffer``                                        min    mean   max
===================================================================  =====  =====  =====
as built                                                             492.4  496.1  497.8
delay buffers out                                                    439.0  476.9  498.9
delay buffers out, gates on the source                               451.6  463.8  471.5
and the roots above the ungated leaves and below the gates folded    416.0  471.4  524.0
the same with the gates as ICGx2 SLVT                                416.5  437.9  457.4
the gates' leaves folded too, the gates as ICGx5 SLVT                416.5  427.2  436.3
and the source as BUFx12f SLVT                                       398.6  409.8  419.1
and the source as BUFx16f SLVT, the divider as DFFHQNx2 SLVT         399.2  408.8  416.6
===================================================================  =====  =====  =====

The gates set aclk's latest arrival, so the delay buffers alone gain
nothing, and the gates' own trees must go. ICGx1 took up to 98 ps to drive
its gate's four leaf buffers. With seven loads on the source, the gates'
clock pins stood at 386 ps behind BUFx4 and at 373 ps behind BUFx12f.

What the tree stage does now
----------------------------

After the tree builder, ``flow/top/cts.tcl`` removes aclk's dummy loads,
hangs the three gates on ``u_clock_buffer``'s output, folds every buffer
below each gate so that it drives its registers, and hangs the four ungated
leaf buffers on the same net. The buffers left above the leaves, the delay
buffers among them, drive nothing then and go. With the dummy loads and
the folded buffers, 28 cells leave aclk's tree. A gate of more than 16
registers takes ICGx8DC SLVT and the others ICGx5 SLVT. The divider takes
DFFHQNx2 SLVT and the clock buffer BUFx16f SLVT. The loop that added delay
at aclk's root is gone.

Run aclk-tree-1 (commit 1a908d3) put ICGx5 on every gate. The two larger
gates' registers came out 10 ps after the rest, and the hold repair at FF
took 31 buffers more than aclk-base, 23 of them on the axi inputs into
those registers. Run aclk-tree-2 (commit a440c9f) sizes the gates by
fanout.

Runs
----

Each run took clean-5's ``3_place.odb`` (commit c76e214) and ran the tree,
setup and hold stages of ``make top-cts`` with the port's views of clean-5:

=============  ==========================================  =======  ======
run            tree stage                                  threads  time
=============  ==========================================  =======  ======
aclk-base      commit d1a8347, before this change          2        11 min
aclk-tree-1    commit 1a908d3, ICGx5 on every gate         3        11 min
aclk-tree-2    commit a440c9f, gates sized by fanout       3        10 min
=============  ==========================================  =======  ======

aclk-base differs from clean-5's own tree stage in the macro tree's
target (-45 ps in place of -35 ps), which came after c76e214. Both leave
aclk the same.

Figures at the end of the stage (``4_cts.odb``), except where marked:

=============================================  ========  =========  ===========  ===========
figure                                         clean-5   aclk-base  aclk-tree-1  aclk-tree-2
=============================================  ========  =========  ===========  ===========
aclk insertion, SS (limit 420 ps)              496.1     496.1      414.4        404.5
aclk, SS, earliest and mean                    483.8,    483.8,     394.2,       398.7,
                                               491.1     491.1      405.1        401.8
aclk spread, SS                                12.3      12.3       20.2         5.7
aclk insertion, FF                             310.1     310.1      269.0        263.7
aclk spread, FF                                3.6       3.6        13.0         4.9
fclk spread at the top's registers, SS         46.1      46.1       46.1         46.1
fclk spread at the top's registers, FF         39.7      40.6       40.6         40.6
setup WNS, SS                                  -28.6     +2.9       +2.9         +2.9
hold WNS, SS                                   +13.2     +13.2      +17.4        +17.4
hold WNS, FF                                   -0.6      -0.8       -0.8         -0.8
hold, fclk to aclk, SS, before the repairs     +17.3     +19.9      +95.6        +108.4
hold, aclk to fclk, SS, before the repairs     +115.2    +111.4     +33.8        +36.7
hold, fclk to aclk, FF, before the repairs     +1.6      +3.4       +42.3        +47.7
hold, aclk to fclk, FF, before the repairs     +57.1     +54.7      +9.3         +11.1
setup, fclk to aclk, SS                        +497.4    +493.6     +433.0       +420.6
setup, aclk to fclk, SS                        +530.3    +533.0     +561.6       +556.8
hold buffers at SS, then FF                    2,639,    1,638,     1,638,       1,638,
                                               1,867     1,907      1,938        1,909
hold share (``make checks-top-hold``)          10.3%     8.3%       8.4%         8.4%
SLVT share (``make checks-top-slvt``)          5.4%      3.2%       3.2%         3.2%
aclk clock pin slew, SS, latest                not read  17.3       not read     34.0
=============================================  ========  =========  ===========  ===========

All figures in ps unless marked. The spreads leave out the scheduled
sinks, the divider among them. The hold WNS at FF is the same fclk endpoint
in every run (``u_receive_line.push_data[266]``, scan input). The crossing
figures before the repairs are from ``4_1_tree.odb``. In mode ``shift``
the stage's slack reads the same in aclk-base and aclk-tree-2, setup
+1,029.2 ps at SS and hold +17.4 ps at SS and -0.8 ps at FF.

The schedule's offsets read the same in aclk-base and both runs of this
change, since the change touches neither the divider's branch nor fclk's
tree:

==============================  ===========  ==========  ===========
offset                          planned      SS          FF
==============================  ===========  ==========  ===========
``fabric_transmit_capture``     +70, +41     +96.7       +57.8
``credit_return_capture``       +150, +87    +117.7      +64.5
``sram_clock``                  -45, -26     -39.1       -28.2
``divider_clock``               -205, -119   -221.3      -129.9
==============================  ===========  ==========  ===========

By the check's measure at this estimate, the two late offsets and the
divider's at SS stand more than 15 ps from their plans in aclk-base too.
The flow's own measure at the setup stage (the later edge, scheduled sinks
counted) reads the first three within 15 ps and the divider at -230.9 ps.
In clean-5 routing moved the divider's offset to -191.1 ps.

aclk's mean now stands 94.4 ps ahead of the offsets' reference at SS
(401.8 against 496.2 ps), where it stood 5.1 ps ahead in aclk-base. Across
the crossing, hold into aclk gained 44 ps at FF and hold out of it lost
44 ps, with 11.1 ps left before the repairs, into ``u_regfile.clear_last``.
Earlier still, those launches would need hold buffers, so aclk-tree-2 is
about as early as the crossing allows without them.

At the global route
--------------------

The global route stage of ``make`` (``5_1_groute.odb``) then ran on
aclk-base's and aclk-tree-2's databases (runs aclk-base-groute, 2 threads,
and aclk-tree-2-groute, 3 threads, 10 min each). The latter rebuilt the
setup and hold stages first from commit a440c9f's tree stage, and got the
same 1,638 and 1,909 hold buffers. Both stages met setup after their
threshold swaps (+6.6 and +5.4 ps), left no slew or capacitance violation
(from 103 and 78) and overflowed by 114 and 113.

``flow/top/tree_figures.tcl`` with ``TOP_FIGURES_GLOBAL_ROUTE`` routes
each database again in its own session and reads the global route's
estimate. clean-5's own ``5_1_groute.odb`` was read the same way, since its
routed figure is known. At SS:

=========================================  ========  =========  ===========
figure                                     clean-5   aclk-base  aclk-tree-2
=========================================  ========  =========  ===========
divider clock pin                          310.2     306.2      323.7
aclk insertion                             539.0     535.2      455.9
below the divider                          228.8     229.0      132.2
the same at placement (``4_cts.odb``)      221.2     221.2      129.6
aclk insertion, routed (checks-flat)       494.8     not run    not run
=========================================  ========  =========  ===========

Below the divider the change holds at this estimate too, 96.8 ps against
aclk-base. The divider's branch reads 31 to 49 ps later here than at
placement and differs by 17.5 ps between two sessions of the same branch,
so the estimate's detours on its 340 um decide the figure. In aclk-tree-2's
session the five repeaters' nets loaded 9.7 to 21.0 fF against 10.6 to
11.9 fF placed, and took 22.7 to 50.9 ps each against 21.7 to 30.4 ps. The
branch has no routing rule of its own, unlike fclk's trunk. In clean-5 the
routed top read 44.2 ps under this estimate and 1.3 ps under the placement
estimate. Taken the same way, aclk-tree-2 would route at 403 to 412 ps.
The global route's hold at FF moved by the same noise. aclk-tree-2's
session read 291 endpoints below zero, all of them fclk paths into the
ports' transmit inputs, which this change does not touch, and aclk-base's
read 11.

Not checked
-----------

The databases were not routed in detail, extracted or signed off, and
``make checks-flat`` needs a routed top, so the routed aclk insertion is
not known. aclk-tree-2's 404.5 ps leaves 15.5 ps to the limit at
placement, and the global route's 455.9 ps would miss it. The port's
flops, the spread across the levels, the slew check of sign-off and the
ECO stage's hold rounds were not read.
``make checks-top-utilization`` and ``checks-top-channels`` were not run,
and ``doc/integration.rst`` keeps clean-4's figures.
