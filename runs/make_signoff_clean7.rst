Make signoff from a clean checkout: run clean-7
===============================================

Aim: build both levels from an empty checkout of commit 948aec2 with
``make signoff``, to judge in one run what clean-6 had not seen: the
ports' root buffers moved to their clock pins (186938f), the ECO stage's
slew repair in the port (6fd76be), the top's aclk tree straight from the
clock buffer with gates sized by fanout (1a908d3, a440c9f), the views'
derates (4a17fac), and the port's sign-off beside the top's flow (948aec2).

How it was run
--------------

``git clone`` into an empty folder, then, with a fresh home and only the
tool variables set::

   make signoff TOP_THREADS=12 PORT_THREADS=6

started at 08:36. The port reached its GDS at about 10:05. The top had
written its ECO stage's extraction at about 12:55 when the machine was
shut down; the top's final stage, GDS, sign-off and the own checks never
ran, and the run's databases were lost with the machine. The figures
below are those read from the run's logs and reports while it ran.

Port
----

The tree stage mirrored as many cells as clean-6 and wrote the same scan
database (compared byte for byte). The tree stage gave the port's fclk
registers a mean of 269.4 ps and a spread of 60.6 ps. The ECO stage read::

   before: setup -5.9 ps, hold 2.9 ps, 0 slew and capacitance violations

and, since the stage of 948aec2 ran ``repair_design`` on every net, it
put 11 repeaters, HB1xp67 delay cells among them, on 13 nets on the
wire-load estimate. After the stage: setup +27.4 ps, hold +5.3 ps, and 6
violations. The port's sign-off::

   clocks      port registers' skew 70.8 ps (70 of 8,936 registers more than 50 ps after the mean, worst 368 ps)
   electrical  5 pins over the slew limit, up to 560.2 ps; one output at 28.04 fF (wire12931/Y)
   record      power 21.633 mW against 20.984 mW, wire 440,666 um against 426,540 um

Setup +27.4 ps at SS, hold +5.3 ps at FF, clock latency 297.2 ps (346.9
ps in clean-6), clock skew 104.7 ps, cell area 6,853.5 um2. Verdict
FAIL on clocks, electrical and record.

Both causes are changed since: the root move is reverted (6e0abe4, the
tree unbalanced around its moved root), and the ECO stage repairs only a
port with a miss, with the delay cells barred, driver swaps first and the
repair only on the nets left (b11be17, 230744e). The pin buffer that
replaces the root move is in ``d2d_port_pin_buffer.rst``.

Top
---

Tree stage, at SS on the stage's estimate::

   aclk registers 401.9 to 408.5 ps (mean 405.1 ps); fclk registers' mean 505.5 ps
   the ports' fclk pins 262 to 264 ps; macro offset -38.4 ps against -45 ps planned
   2 delay buffers at the roots

The detailed route ended at 1,004,761 um of wire. The ECO stage's fast
round changed 353 cells, took 18 out again for the router's violations,
and its fix passes ended clean. Nothing after the ECO stage's extraction
was read.

What the run decided
--------------------

- The root move fails the port's own clock check; reverted.
- The port's ECO repair on a clean port makes slew misses; limited.
- The top's aclk tree reaches 405 ps at the tree stage in a full run
  (clean-6: 497.1 ps), within the 420 ps insertion limit on the stage's
  estimate; the routed figure was not read.
