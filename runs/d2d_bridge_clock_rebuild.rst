d2d_bridge: clock structure rebuilt
===================================

Routed, run top-route-5 clocked the divider 335 ps down the fclk trunk, so
aclk reached its registers at 681.5 ps at SS against 420 ps and 149 ps after
the fclk registers that feed them, which missed hold by 41.1 ps. The spread
of fclk at the top's registers was 298.4 ps, the macros' offset -74.3 ps for
-35 ps, and fclk reached the flops of ``u_port0`` and ``u_port1`` at 606 ps.
The tree stage was rebuilt in trials on the placed database of the outline's
second attempt (runs/d2d_bridge_outline.rst), each read at the stage's own
estimate at SS, at 3 threads.

Trials
------

=======================================  ========  ==========  ========  ========
tree stage                               top regs  port flops  aclk      divider
=======================================  ========  ==========  ========  ========
top-route-5's stage (placed, old leg)    488.5     485 to 509  641.6     159.6
clock wires as extracted (36.1 ohm/um)   581.6     575 to 606  1679.8    56.2
  with repeaters on fclk's source wires  644.4     636 to 649  (not      56.3
                                                               reached)  
M5's estimate, divider by the fclk pin   547.9     544 to 558  650.8     56.0
divider on the register tree's root net  573.0     574 to 588  729.7     348.7
divider fed from the trunk's root        427.8     484 to 509  504.6     283.9
  with the roots delayed to the ports    499.3     484 to 509  504.6     283.9
=======================================  ========  ==========  ========  ========

All figures in ps. The 1679.8 ps of the second row is no clock of one
period: the tree builder took the divider's clock buffer to aclk's root in
the leg, 250 um from the divider by the pin, and the weak buffer drove that
wire in 964 ps.

What the stage does now
-----------------------

The tree is balanced on M5's estimate of the clock wires. On the
extraction's values the tree builder's own balancing took every register
about 95 ps later, beyond what the ports' flops can meet under 600 ps.

A buffer at the fclk pin drives the 134 um of the channel, in which no cell
stands, to the trunk's root and to the divider's own buffer. The pin's driver
had taken 93 ps over it.

The divider register and its clock buffer stand beside aclk's root in the
leg, after the tree builder has placed it, with the divider's next-state gate
beside them. The divider takes fclk from its own buffer at the trunk's root,
with a repeater every 50 um to the leg, and both kit cells of the RTL are
swapped to SLVT. Beside the fclk pin instead, aclk needed a wire up the
channel and along the band, and read 651 ps.

The register tree's and the macro tree's roots get delay buffers until the
top's registers are within 15 ps of the ports' flops, which the trunk brings
to about 490 ps. In the trial the register tree came out 60 ps early, and
the slow corner's hold repair found 1,761 endpoints short, mostly the ports'
transmit inputs.

The macro tree is aimed 26 ps later than the schedule at placement, since
that is how much earlier it came out routed than placed in run top-route-5.

With these the trial's placed figures were: top registers 499.3 ps, ports'
flops 484 to 509 ps, aclk 504.6 ps and the divider's clock 283.9 ps. After
the tree's setup repair, setup met by 6.7 ps, and at global route by 2.9 ps
after threshold swaps (from -64.6 ps). The slow corner's hold repair still
inserted 1,947 buffers (1,573 endpoints), and the fast corner's 1,900.

What stays open
---------------

aclk cannot reach 420 ps from this outline: the fclk pin lies on the south
edge between ``u_port1`` and ``u_port2``, the axi4-lite port on the west
edge, and the way from one to the other is 340 um, 134 um of it through a
channel without rows. Balanced against the fclk registers, aclk reads about
505 ps at placement. The placed figures are estimates; the routed ones are
in the closing run's record.
