d2d_bridge: run top-groute-6, the new outline and clocks to global route
========================================================================

The top was built from synthesis to global route at 6 threads from the
files of commit 8836831, on the views of run port-route-4: the leg of two
macro rows of twelve (runs/d2d_bridge_outline.rst) and the rebuilt clock
structure (runs/d2d_bridge_clock_rebuild.rst). The detailed route was not
started, since setup was 127 ps short.

Tree stage, at SS on the placement estimate::

   cts: top registers 505.0 ps, ports' flops about 513.3 ps, 2 delay buffers at the tree roots
   cts: divider clock 291.0 ps, aclk mean 499.8 ps for 410.0 ps, 0 delay buffers, fclk registers' mean 504.9 ps
   schedule fabric_transmit_capture planned 70 ps measured 72.9 ps met
   schedule sram_clock planned -35 ps measured -16.4 ps MISS

The macro tree stands 19 ps later than scheduled at placement, by intent:
run top-route-5 came out 26 ps earlier routed than placed.

=============================  ====================  ====================
figure                         top-route-5           top-groute-6
=============================  ====================  ====================
die (um)                       400.032 x 293.76      400.032 x 278.64
global route overflow          96                    114 (112 on M7)
setup at global route (ps)     +15.6 after swaps     -126.9 after swaps
hold buffers, SS and FF        1,577 (cap) + 1,692   2,638 (cap) + 2,011
fclk at the top's registers    488.5 (placed)        505.0 (placed)
aclk at its registers          641.6 (placed)        499.8 (placed)
=============================  ====================  ====================

The setup misses end at the credit pools' return sums in the leg, from
the ports' credit outputs. On ``u_port3`` the arc from its fclk pin to
``ctl_credit_valid`` takes 662.3 ps in the port's view, and the way to
``u_credit_pool_response.return_sum[6]`` another 462 ps through the band,
for -43.6 ps on the placement estimate and -126.9 ps on the global route's.
With the pins alternating, the port's control outputs no longer stand
together in the middle of its north edge. The slow corner's hold repair
again reached its buffer cap (RSZ-0060), now at 8% of the instances.

The port's views now carry the kit's transition limit of 320 ps, so the
top's repairs see the slew at the ports' pins. Read on the placement
estimate at SS, the global route database has 2 pins over the limit,
against 42 on top-route-5's global route database with its views. The
routed figure (319 pins at top-route-5's sign-off) is not yet known.

Not run: the detailed route, extraction and sign-off of this top.
