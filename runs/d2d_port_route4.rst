d2d_port: run port-route-4, the resized port routed
===================================================

The port was built from its clock tree database to GDS and its views at 6
threads, from the files of commit 8836831 (comments in ``place.tcl`` and
``grt.tcl`` aside), on the outline of 90 x 133.65 um with transmit and
receive pins alternating on the north edge
(runs/d2d_port_resize.rst), and signed off with ``signoff run -j 4``.

.. image:: d2d_port_route4.png

At the placement density of 0.64 the global route stage failed twice after
its repair round: the incremental route ran over 40 minutes without an end,
and a full route in its place ended congested. At 0.58 the first route
converged after 14 extra iterations, the hold repair found 229 endpoints
(6,985 at 0.64 and 23%), and the route after the repair converged. The
detailed route ended with no violation (19,001 at a fifth of its first
pass). The ECO stage read setup +12.4 ps and hold +2.2 ps on its own
extraction and made no change.

Sign-off::

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 46 pins over; worst _37252_/A 0.7431 ns (at most 0.32)
   FAIL  record       17 of 21 items passed
   SIGNOFF FAIL d2d_port (not signed off): 26 passed; failed: record; open: electrical

The record failed on the new outline's figures (die and core area, power,
wire length) and was written again with ``--record``.

=============================  ====================  ====================
figure                         port-route-3          port-route-4
=============================  ====================  ====================
die (um)                       90 x 114.75           90 x 133.65
utilization routed             67.7%                 58.5%
setup WNS, SS (ps)             +22.7                 +10.9
hold WNS, FF (ps)              +3.1                  +2.2
slew misses at SS              16, worst 407 ps      46, worst 743 ps
router violations, DRC         0, 0                  0, 0
fclk arrival at SS (ps)        289.2                 309.9
clock skew, port skew (ps)     54.9, 28.4            57.5, 29.5
hold buffers                   5.8% of area          5.6% of area
IR drop                        0.47%                 0.46%
power (mW)                     19.85                 20.93
=============================  ====================  ====================

The slew misses moved from the input buffers to long nets inside the port:
a BUFx2 of the placement's repair (``place6120``) on a net of 49.8 x 46.4 um,
an INVx1 driving 7 loads over 95.9 um, and the receive data registers
(``u_unpacker.rx_dat_data``) driving up to 61.3 um to their output buffers,
since the receive pins now spread over the whole north edge. The wire
estimates of the port's stages are the kit's, which read about two thirds of
the extracted capacitance on long nets at the top. A trial with the top's
calibrated estimates in every stage before routing left 576 registers
unclocked after the tree stage (``check_setup``), and was withdrawn
unread.

The top's global route on these views is in runs/d2d_bridge_groute6.rst.
