The port's clock roots at their pins (port-root-cts, port-root-route)
=====================================================================

The tree builder places each root buffer at the centre of its sinks. In the
port that put ``clkbuf_0_fclk`` at (43.2, 61.3) um, 72 um south of the fclk
pin on the north edge, and ``clkbuf_0_pclk`` 32 um from the pclk pin on the
south edge. The driver outside the pin then drives that wire: in the port's
own sign-off the driving cell of its constraints took 110.6 ps on a net of
38.5 fF, and flat, the top's ``fclk_port3`` buffer and the root took 55.2
and 108.9 ps (run clean-5). The routed fclk insertion was 80 ps over the
tree stage's estimate.

Two runs moved each root buffer to 4 um inside its pin, on clean-5's
databases, 2 and 3 threads:

- port-root-cts: clean-5's scan database through the tree stage of
  ``flow/port/cts.tcl`` with the move after the tree is built and before the
  repairs (the flow since this record).
- port-root-route: clean-5's routed port (``5_2_route.odb``) with only the
  two root buffers moved, every other cell locked, their four nets rerouted
  by an incremental global and detailed route (0 violations), extracted, and
  timed with the port's constraints.

=======================================  =====================  =====================
figure, SS unless named                  clean-5                moved roots
=======================================  =====================  =====================
tree stage, fclk insertion min/mean/max  251.8 / 277.6 / 306.3  239.9 / 262.7 / 291.4
tree stage, pclk insertion mean          190.8                  177.8
tree stage, setup WNS                    +24.2 ps               +44.3 ps
tree stage, hold buffer share            4.36%                  3.74%
tree stage, cells                        35,173                 34,742
routed, fclk insertion min/mean/max      312.8 / 358.4 / 393.1  265.9 / 294.4 / 325.1
routed, fclk spread                      80.3                   59.2
routed, pclk insertion mean              182.9                  177.0
routed, setup / hold WNS                 +34.1 / +6.0 ps        +35.0 / -0.6 ps
=======================================  =====================  =====================

The routed hold miss of -0.6 ps comes from moving the roots after the hold
repair; in the flow the move comes before it. Flat, the ports' flops should
land about 60 ps earlier, which the levels' skew, the fclk insertion to
the ports' flops and the top's tree all follow. That is a prediction from
the port alone: no top has been built on a port with the move, and the
port has not been routed through the flow with it.
