d2d_port: slew repaired after the last global route
===================================================

Run port-route-4 signed off open on electrical: 46 pins over the 320 ps
slew limit at the slow corner, worst 743 ps at ``_37252_/A``. The port was
rebuilt from its clock tree database (``4_cts.odb`` of port-route-4) with
the global route and ECO stages changed as below, at 3 threads, and signed
off with ``signoff run -j 3``.

Cause
-----

The worst misses did not come from short wire estimates. On the database
of port-route-4's global route, the global route's own estimate already
read 745.9 ps at ``_37252_/A``, against 743.1 ps in extraction, and 32 pins
over the limit. The nets were long because the router had detoured them.
Parsed from the routed DEF, the worst ones ran 2 to 2.6 times the box of
their pins (slew as extracted):

===================================  =====  ========  =========  =========
net, driver                          loads  box (um)  wire (um)  slew (ps)
===================================  =====  ========  =========  =========
``net6120``, BUFx2 ``place6120``     2      96.1      248.4      743
``net6126``, BUFx2 ``place6126``     2      89.4      244.3      515
``_21559_``, INVx1 of ``test_mode``  6      98.1      182.8      702
``_09507_``, ``rx_dat_data[88]``     2      62.0      154.0      510
``net5239``, BUFx2 ``place5239``     1      87.4      176.4      475
===================================  =====  ========  =========  =========

Each repair round of the global route stage is followed by a full global
route, which detours a new set of nets around congestion, and the last
route had no repair after it. Run on that database, ``repair_design``
repaired 12 nets with 18 buffers and left 7 pins, all on ``_21559_``.
That net is the inverted ``test_mode``, which the mode's case analysis
holds constant, and ``repair_design`` passes over constant nets while
sign-off still checks their slew. The smaller misses did come from the
estimate, which read up to 20% less slew than extraction on the receive
data nets (``_38714_/A``, 424 ps estimated and 510 ps extracted).

Extraction against the global route's estimate, port-route-4, nets
grouped by their estimated capacitance:

==============  ======  ==============  ====================  =================
estimate (fF)   nets    extracted C     extracted C, per net  extracted R
                        over estimate   90th percentile       over estimate
==============  ======  ==============  ====================  =================
2 to 5          1,745   1.07            1.26                  0.93
5 to 10         1,808   1.09            1.26                  0.93
10 to 20        2,136   1.14            1.26                  0.98
20 to 40        268     1.13            1.22                  0.98
==============  ======  ==============  ====================  =================

Trials on port-route-4's global route
-------------------------------------

Each trial read ``5_1_grt.odb`` of port-route-4 and repaired on the global
route's estimate. All but the first then routed the changed nets
incrementally.

===================================================  ================  ====================  ===============
trial                                                pins over before  nets, cells repaired  pins over after
===================================================  ================  ====================  ===============
``repair_design`` alone, no route                    32                12, 18                7
``test_mode`` case lifted, incremental route (18 s)  32                13, 20                0
capacitance alone 1.13 times, 10% margins            19                11, 24                0
calibrated, 10% margins, incremental route (17 s)    44                33, 60                0
===================================================  ================  ====================  ===============

The third trial is not valid: ``set_layer_rc`` with ``-capacitance`` alone
zeroes the layer's resistance, and ``_37252_/A`` then read 446 ps on 13%
more capacitance. Each layer is now given both values.

Changes
-------

In the global route stage (``flow/port/grt.tcl``):

- M2 to M5 take 1.13 times the kit's capacitance and the kit's resistance.
- ``repair_design`` runs with ``test_mode``'s case analysis lifted, and with
  slew and capacitance margins of 10%.
- After the last full route, slew is repaired again and the changed nets
  are routed incrementally, up to three passes while a miss remains. Setup
  is repaired there to 25 ps and hold to 5 ps.

In the ECO stage (``flow/port/eco.tcl``), the SDC is read after the
extraction, as sign-off reads it, so that the port budgets count from the
same mean clock arrival.

Runs
----

Run port-slew-1 had the calibration, the lifted case and the last slew
passes, without the setup and hold repair in them. Its global route
ended at setup +0.1 ps and hold +1.1 ps, with no slew miss after two
passes (26 nets, then 13), and its detailed route with no violation. The
ECO stage then read, with the SDC before the extraction::

   before: setup -8.4 ps, hold 0.4 ps, 0 slew and capacitance violations

and began a repair (one cell resized, 17 hold buffers, 36 nets rerouted).
Its detailed route assigned tracks to every wire of the port and reached
9 GB a fifth of the way through its first pass, so it was stopped. The
worst path was ``scan_en`` into the scan enable of
``u_unpacker.rx_req_data[0]``, 20 ps slower in extraction than in the
global route's estimate. The same routed database read setup
+5.3 ps and hold +3.3 ps with the SDC read after its parasitics, and no
slew or capacitance miss (worst slew 312.3 ps at ``_29061_/B``).

Run port-slew-2 added the setup and hold repair to the last passes, and
read the SDC after the extraction in the ECO stage. Its global route
repeated port-slew-1's up to the last passes (26 nets, then 13 nets with
no miss after), where setup and hold repair resized 12 cells and added 3
buffers and one hold buffer, for +29.2 ps and +5.3 ps on the calibrated
estimate. The detailed route ended with no violation after 52 minutes
(peak 8.3 GB). The ECO stage read::

   before: setup 38.0 ps, hold 4.3 ps, 0 slew and capacitance violations
   no setup or hold violation, nothing to repair

Sign-off, first with ``--record``::

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row d2d_port:electrical: remove the row
   SIGNOFF FAIL d2d_port (not signed off): 26 passed; failed: electrical; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every slew and capacitance item passed (worst slew 311.8 ps at
``_29061_/B`` at SS), so the row was removed and the command run again
without ``--record``. That run was cut off when its machine was shut
down, and was not repeated on these views; its verdict is not known. The
port's next sign-off is the clean-checkout run's.

=============================  ====================  ====================
figure                         port-route-4          port-slew-2
=============================  ====================  ====================
slew misses at SS              46, worst 743.1 ps    0, worst 311.8 ps
capacitance misses             0                     0
utilization routed             58.5%                 58.7%
cell area (um2)                6,706.7               6,723.5
cells                          35,359                35,505
setup WNS, SS (ps)             +10.9                 +38.0
hold WNS, FF (ps)              +2.2                  +4.3
router violations, DRC         0, 0                  0, 0
IR drop                        0.46%                 0.47%
power (mW)                     20.93                 20.98
clock skew, port skew (ps)     57.5, 29.5            67.5, 35.9
wire length (um)               425,020               426,538
=============================  ====================  ====================

The port's slack at the global route now comes out below sign-off's: the
calibrated estimate read setup +29.2 ps where sign-off read +38.0 ps,
against +22.1 ps and +10.9 ps in port-route-4. Before its repairs the
calibrated estimate read setup -93.4 ps (port-route-4 -55.8 ps), and the
stage's four slew repairs added 195 buffers in 115 nets (port-route-4's
two added 60 in 36 nets).

Not checked: the tree and global route stages still read the SDC before
their parasitics, so their port budgets count from another reference than
sign-off's; the ECO stage's repair branch, whose router run took the whole
port in port-slew-1, was not run again; the top was not rebuilt on the new
views.
