d2d_bridge: the fclk trunk, the divider and the first schedule
================================================================

The top's tree was first built by the tree builder alone, with the ports'
fclk pins as macro sinks and the macros' clock pins held off the tree. The
port's early post-tree views give its flops 200 to 268 ps behind its fclk
pin at the slow corner, and the builder matched that by a chain of 18 delay
buffers at the root of the register tree:

::

   make top-cts TOP_THREADS=4
   12.13   74.39 ^ delaybuf_54_fclk/Y (BUFx12f_ASAP7_75t_L)
   ...
    9.44  253.20 ^ clkbuf_regs_0_fclk/Y (BUFx12f_ASAP7_75t_L)
   slow fclk regs n=4221 min 643.2 max 737.3 mean 696.6
   slow u_port0/fclk 374.8 ... u_port3/fclk 351.0

At 700 ps of insertion the 5% derates took about 70 ps from every path
between the fabric port and its registers, and the divider on an fclk leaf
put aclk 300 ps behind fclk. Setup repair left -96.5 ps and hold repair
reached its buffer cap.

The ports' fclk pins now hang on a trunk of their own: a buffer at the
north end of the channel that fclk enters by and one above each port's pin
in the band (``fclk_trunk``, ``fclk_port0`` to ``fclk_port3``). The builder
then balances the registers alone, and the flow adds delay buffers in front
of a port only where its flops would arrive more than 15 ps before the
top's mean. The divider register is moved up the fclk tree to the trunk
buffer, since no buffer of the tree arrives as early as it should.

==========================================  ================  ================
figure (slow corner, placement estimate)    builder's tree    own port trunk
==========================================  ================  ================
mean fclk arrival, top registers (ps)       696.6             411.1
spread at the top registers (ps)            643 to 737        see signoff
ports' fclk pins (ps)                       341 to 392        183 to 205
ports' flops, pin and view (ps)             541 to 660        383 to 473
mean aclk arrival (ps)                      1005.8            585.9
setup after repair (ps)                     -96.5             +3.0
hold buffers at the cap                     8,150 (25%)       6,500 (20%)
==========================================  ================  ================

The schedule (``constraints/d2d_bridge_schedule.tcl``) has one entry. The
transmit channels are taken on the falling edge, 400 ps after the edge that
the fabric launches them on, and missed by 58 ps at the slow corner. Their
capture registers are clocked 70 ps late (65.8 ps built, three buffer
stages), and the half cycle into the transmit buffers pays for it.

Not checked here: the tree against the port's routed views, skew after
routing, and hold at the fast corner with extracted parasitics. aclk stays
175 ps behind fclk, and the register file's paths from fclk keep about 30
ps of hold to repair.
