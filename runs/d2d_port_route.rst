d2d_port: routing, ECO and first sign-off
=========================================

The partition was routed from the clock tree database on M2 to M5 for
signals and M4 to M5 for clocks, so that M6 carries only the supply straps
and the top's east-west wiring. All stages ran at 8 threads.

.. image:: d2d_port_route.png

Global route
------------

The first clock tree database overflowed in the north-west corner, where
the transmit inputs enter::

   Total          1108761        667480           60.20%            13 / 15 / 4594
   [ERROR GRT-0116] Global routing finished with congestion.

That corner (x below 40 um, y above 90 um) held 1,320 hold buffers beside
2,071 logic cells and 671 input buffers. With the input buffers made
HB4xp67, the clock tree stage inserted 2,628 hold buffers instead of 3,468,
and global routing converged after 17 extra iterations::

   Total          1108726        620151           55.93%             0 /  0 /  0

The nets that those iterations detoured left 20 pins over the slew limit
(up to 658 ps), so the stage repairs twice, each round followed by an
incremental route. The second round inserted 15 buffers and 2 hold buffers
and left no slew or capacitance miss at global-route estimates.

A later attempt kept BUFx2 on the 70 or so inputs whose loads lie more
than 20 um away. Global routing then overflowed by 35, and the change was
withdrawn.

Detailed route
--------------

Detailed routing took 16.2 minutes and ended with no router violation
(17,067 after the first iteration). Wire length is 368,604 um (M2 52,660,
M3 148,722, M4 83,043, M5 84,179, M6 0) with 490,853 vias. ASAP7's
technology LEF has no antenna rules.

ECO
---

Extracted at both corners, the routed database has no setup or hold
violation, so the ECO stage passes it on unchanged. A repair of the slew
misses on the first routed database (``repair_design``, 11 buffers and 15
hold buffers, 297 nets given new wires) broke the router run, which left
7,381 pins of untouched nets unvisited (``checkConnectivity break``). With
the unchanged cells locked during legalization, 60 nets were rerouted and
7,702 pins were still left unvisited. The ECO stage therefore repairs only
setup and hold misses.

The first routed database had also lost the router's patches, because the
ECO stage wrote it after ``extract_parasitics``. Sign-off then found 13,495
M2 minimum-area markers and 15 GDS wire pieces missing. The stage now
passes the database on as it was read.

Sign-off
--------

``signoff run signoff/d2d_port.toml -j 4`` on the second routed database
(01:06 to 01:31) gave 25 passes and two failures:

::

   FAIL  electrical   11 of 13 items passed, 445 s
           fail slew/func/SS: 16 pins over; worst u_packer.request_data[15]$_DFF_P_/D 0.4074 ns (at most 0.32)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for d2d_port: run once with --record, and commit it

The slew misses sit on HB4xp67 input buffers whose nets run up to 71 um.
The run was made from a copy of the tree in which tb/pending was folded
into signoff/pending, since signoff refuses two lists of open items.

=======================  ====================  ====================
figure                   first routed          second routed
=======================  ====================  ====================
setup WNS, func SS (ps)  +21.9                 +22.7
hold WNS, FF (ps)        +1.9                  +3.1
slew misses at SS        39                    16
router violations        13,495 M2 min area    0
DRC (36 of 108 windows)  9,911 V1.M2.EN.2      0
GDS wires missing        15                    0
checks failed            9                     2
=======================  ====================  ====================

Other figures of the second run: utilisation 67.7%, cell area 6,647.8 um2,
2,741 hold buffers (279.7 um2, 4.2% of cell area), no SLVT cell, fclk mean
arrival 289.2 ps at SS and 171.5 ps at FF, pclk 186.5 ps and 109.4 ps,
clock skew 54.9 ps, port skew 28.4 ps, clock slew 30.3 ps, power 19.85 mW,
IR drop 0.47%.

Not run or not met here: slew repair after routing, DRC on the other 72
windows, the scan flush, and the 450 to 550 ps fclk insertion, which rests
with the top's trunk.
