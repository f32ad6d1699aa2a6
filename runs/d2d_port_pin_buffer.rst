The port's clock pins buffered from inside (port-pinbuf, port-revert-eco, port-eco-pernet)
=========================================================================================

The tree builder puts the port's root buffer at the centre of its sinks,
72 um from the fclk pin on the north edge, so the driver outside the port
drives that wire through the pin. In the port's own sign-off that driver is
the constraints' driving cell, at the top it is the trunk's ``fclk_portN``
buffer, and in the port's timing view the wire is 30.9 fF of capacitance
on the pin (run views-clean6).

Commit 186938f moved the root buffers to their pins after the tree was
built. Run clean-7 took it through the whole port flow, and the port's
sign-off failed on the clock check:

===============================  ===========  ===========  ==============
figure, sign-off at SS           clean-6      clean-7      port-pinbuf
===============================  ===========  ===========  ==============
root buffers                     at centre    at the pins  at centre, a
                                                           BUFx16f at
                                                           each pin
clock latency, mean              346.9 ps     297.2 ps     296.8 ps
clock skew                       88.3 ps      104.7 ps     73.9 ps
port registers' skew (at most    45.6 ps      70.8 ps      39.8 ps
50 ps from the mean)                          (70 of 8,936
                                              over)
setup / hold WNS                 +32.4 /      +27.4 /      +7.6 /
                                 +5.1 ps      +5.3 ps      +2.1 ps
cell area                        6,772.2 um2  6,853.5 um2  6,760.8 um2
power, TT                        21.23 mW     21.63 mW     21.21 mW
verdict                          FAIL (slew)  FAIL (clocks, FAIL (record's
                                              slew)        setup slack)
===============================  ===========  ===========  ==============

Moving the root unbalanced the tree that had been built around it: the
branches away from the pin gained the wire that the pin's side lost. The
tree stage's estimate did not show it (spread 60.6 ps against 60.9 ps),
only the routed port did. The move is reverted (6e0abe4).

Run port-pinbuf keeps the root where the builder puts it and inserts a
BUFx16f at each clock pin after the tree (``insert_buffer`` on the pin's
net, placed 4 um inside the pin). Inserted before the tree, the buffer made
the builder skip the net (CTS-0105), and the registers' spread rose to
1,890 ps. The run took clean-7's scan database through the tree stage, the
global and detailed route, the ECO stage, the final stage and the views at
6 threads (65 min beside run clean-7's top), then the port's sign-off at 4
threads. Every check passes except the record, whose setup slack moved from
the recorded 38.0 ps to 7.6 ps. The ECO stage found no miss and left the
routed database as it was. The run's databases were lost with its machine
before ``signoff run --only slack --record`` had renewed the record, so
the record still holds clean-6's slack; the next full run renews it.

The ECO stage's slew repair
---------------------------

In clean-7 the routed port had no slew miss, but it had a setup miss of
-5.9 ps, and the ECO stage's ``repair_design`` ran on every net. With no
global route of its own it worked on the wire-load estimate, put 11
repeaters into 13 nets, HB1xp67 delay cells among them, and left 5 pins at
up to 560.2 ps and one output at 28.0 fF after routing. Run port-revert-eco
(the whole port flow at 6 threads from commit 6e0abe4, with the repair
limited to a port with a miss and the delay cells barred) read one pin at
326.2 ps before the stage, and the repair, still on every net, left 9 pins
at up to 442.6 ps. The flow's port was not bit-identical to clean-6's: the
tree stage's mirroring flipped one cell less (15,169 against 15,170), and
the global route then differed from the start.

Since commit 230744e the stage first moves the driver of each pin over the
limit from the regular to the low threshold, which keeps its outline and
pins, and runs ``repair_design`` with margins of 50% only on the nets left,
every other net held. Run port-eco-pernet took port-revert-eco's routed
port through the changed stage: the driver was already on the low
threshold, the one net got a repeater, and the stage ended with setup
+20.9 ps, hold +4.9 ps and no slew or capacitance miss on the flow's
extraction.
The port's sign-off on port-eco-pernet's databases was started and was
lost with the machine before it ended; no verdict of that run is known.
