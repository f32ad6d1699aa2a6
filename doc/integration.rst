Integration
===========

The bridge is integrated as one hard block, ``d2d_bridge``. Its outline is
an L, and it contains the four placements of the partition ``d2d_port``
(``u_port0`` to ``u_port3``, west to east) and the 22 SRAM macros. The chip
sees only the top's pins, supply straps and views. The partition's figures
are given where the top's views rest on them.

The figures below come from runs clean-6 (``make signoff`` from an empty
checkout of commit d1a8347, ``runs/make_signoff_clean6.rst``) and clean-4
(commit bc72aa2, ``runs/make_signoff_clean4.rst``), whose outline is the
same, and from clean-4n, clean-4's layout with the unloaded net of
``aclk_out``'s old output buffer renamed. Each figure names its run, and
the few that none of them measured keep the name of an older one. A figure that rests on the
SRAM's typical-only view, or on the port's Liberty view in place of its
netlist, is marked as an estimate.

Release 1.0 is the design of commit 6674725, built by run clean-8
(``runs/make_signoff_clean8.rst``) with the same outline, pins and grid.
Its figures where they differ from those below:

==================================  ==============================  =========
figure                              value                           run
==================================  ==============================  =========
port's fclk pin capacitance         3.07 fF (a BUFx16f inside the    clean-8
                                    pin drives the wire to the
                                    root)
port's fclk clock tree path, SS     236.0 to 330.3 ps (rise)         clean-8
port's pclk clock tree path, SS     162.0 to 194.0 ps (rise)         clean-8
port clock latency, own sign-off    296.8 ps fclk, 187.6 ps pclk     clean-8
fclk at the ports' flops, SS        589.8 to 605.1 ps                clean-8
aclk at the top's registers, SS     422.6 ps                         clean-8
pclk at the ports' flops, SS        216.9 to 217.4 ps                clean-8
skew across the levels              171.4 ps SS, 137.1 ps FF         clean-8
divider's schedule offset           -176.6 ps SS, -94.2 ps FF        clean-8
port power, TT                      21.21 mW                         clean-8
top power, TT, with ports, macros   271.2 mW (estimate)              clean-8
IR drop: port, top                  0.44%, 0.67%                     clean-8
IR drop summed over the levels      1.10% VDD, 1.95% VSS             clean-8
==================================  ==============================  =========

The hand-off views of release 1.0 were built by ``make handoff`` on
clean-8's databases, in a second checkout of the same commit: GDS, LEF,
Liberty and SPEF at three corners, netlist and SDC of both modes for both
levels, and the schedule files of the top.

Outline
-------

``flow/port/floorplan.tcl`` and ``flow/top/floorplan.tcl`` derive every
size, and the top's height follows from the port's cell area. The port is
90 um wide. Its height is the rows that its cell area after the scan swap,
grown to its routed size, needs at 58%, and a margin of 1.08 um at each
edge. The routed port's cells cover 58.7% of its core (clean-4, ``make
checks-port``). At the top, positions in x lie on a 0.432 um grid and
positions in y on a 2.16 um grid.

===============  ===========  ========================================  ============
size             um           derivation                                run
===============  ===========  ========================================  ============
port             90 x 133.65  487 rows of 0.27 um for 5,556.6 um2 of    clean-4
                              cells, and the margins
port pitch       100.224      port width and 10 um, rounded up to the   clean-4
                              0.432 um grid
channel          10.224       port pitch less the port width            clean-4
fdi buffer rows  4.32         below the ports                           clean-4
band             52.11        about 52 um above the ports, to the 2.16  clean-4
                              um grid
strip            400.032 x    fdi rows, port height and band            clean-4
                 190.08
leg              200.016 x    from the west edge to the middle of the   clean-4
                 88.56        channel between ``u_port1`` and
                              ``u_port2``, on the 0.432 um grid, with
                              macros of 8.36 um in facing pairs around
                              six logic columns, and two macro rows of
                              34.56 um and zones of 4.32 and 15.12 um
                              high
bounding box     400.032 x    strip and leg                             clean-4
                 278.64
notch            200.016 x    the bounding box less the L, at the       clean-4
                 88.56        north-east corner
===============  ===========  ========================================  ============

The strip's height, and with it the top's, grows one for one with the
port's height, to the 2.16 um grid. The top's width and the heights of the
leg and the notch do not depend on the port. The leg's width, and with it
the notch's, follows the port pitch. The ports stand at x = 4.32 + 100.224 N
and y = 4.32 um. The leg holds the 22 macros in two rows, twelve in the
south row and ten in the north row, with those of the transmit buffers in
its west half and those of the receive buffers in its east half (clean-4).
Sign-off takes the bounding box, 111,464.9 um2, as the die area (clean-4).
The L's own area was not measured in clean-4.

Keep-outs
~~~~~~~~~

The notch belongs to the neighboring slice. The top places no rows, cells,
wires or straps there and holds a hard placement blockage over it and an
obstruction on every routing and cut layer. The obstructions start 0.054 um
inside the notch's edges, so that the rails along the notch keep their
vias. The die area in the databases is the bounding box, and the notch is
marked by that blockage and those obstructions alone. No pin stands on the
east edge or on the north edge east of the leg.

The top routes signals on M2 to M7 (clocks on M4 to M7) and its supply on
M1 to M9. Over each port it blocks M1 to M5 and the cuts up to V5, except
0.5 um pin rows along the port's north and south edges, and it places no
straps of its own on M5 or M6 there. The port routes its signals on M2 to M5 and holds
only its supply straps on M6 (clean-4). Its pins stand on M3 and M5, and
its abstract obstructs M1, M2 and M4 over the whole outline, so that in
the pin rows the top reaches each pin on the pin's own layer or from
above. The channels and the strip's
margins hold no rows and carry wires only.

Pins
----

``flow/top/place_pins.tcl`` and the fdi and clock placements of
``flow/top/floorplan.tcl`` put the top's 3,624 signal pins on three edges
(clean-4, the top's LEF).

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 46

   * - pins
     - count
     - edge
     - layers
     - place (um)
   * - ``fab_tx_*``
     - 710
     - north
     - M5, M7
     - x 4.09 to 100.00, the leg's west half
   * - ``fab_rx_*``
     - 710
     - north
     - M5, M7
     - x 106.32 to 190.43, the leg's east half
   * - ``fdiN_*`` and ``pclkN``
     - 517 each
     - south
     - M3, M5
     - below ``u_portN``, x 5.48 to 93.14 for N = 0, plus 100.224 N
   * - ``pclkN_rst_n``
     - 4
     - south
     - M5, M3 (``pclk1_rst_n``)
     - within ``u_portN``'s width
   * - ``fclk``, ``fclk_rst_n``
     - 2
     - south
     - M5
     - x 199.69 and 200.65, in the channel between ``u_port1`` and
       ``u_port2``
   * - ``axi_*``, ``aclk_out``, ``aclk_rst_n``, ``scan_*``, ``test_mode``
     - 130
     - west
     - M4
     - y 138.01 to 194.36, between the ports' north edge and the lowest
       macro

Each top fdi pin stands straight below the port's pin of the same name, on
the same layer. A south pin on M5 within 0.072 um of an M5 strap would
stand too close to the strap's end, so it is put on M3 in the same place,
where the top has no straps, and the router climbs to the port's pin. In
clean-4, 207 of the 1,038 south pins on M5 went to M3, and the pins keep
the bump order. The pins are snapped to the routing tracks, so the bump
connections must take the pin positions and layers from the top's LEF, not
a pitch from the bump order.

The port has 2,031 signal pins, 517 on its south edge and 1,514 on its
north edge (clean-4). They alternate between M3 and M5 and are spread
evenly over x 1.08 to 88.92 um, then snapped to the routing tracks, so the
south pins stand 0.129 to 0.207 um apart, 0.170 um on average (clean-4).
The south edge holds the FDI in the module's bump order, west to east:

#. ``fdi_lp_data`` lanes 0 to 15, each lane bits 0 to 7 of byte ``L`` and
   then of byte ``L+16``
#. ``pclk``, ``fdi_lp_valid``, ``fdi_pl_valid``, ``fdi_pl_link_up`` and
   ``fdi_lp_linkerror``
#. ``fdi_pl_data`` lanes 15 down to 0, each lane in the same bit order

The north edge holds the top-facing ports. Transmit and receive pins
alternate along it, with ``fclk``, the resets, ``scan_*`` and ``test_mode``
near its middle, at x 44.76 to 45.19 um (clean-4).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - level
     - supply pins
     - grid
   * - ``d2d_bridge``
     - ``VDD`` and ``VSS`` on M9, 37 straps each, 1.6 um wide at a 10.8
       um pitch, running north and south over the leg's full height and
       ending below the notch east of the leg
     - M1 and M2 rails on the rows, M5 straps of 0.12 um at 2.16 um where
       there are rows, M6 of 0.288 um at 5.4 um outside the ports, M7 of
       0.544 um at 5.4 um over the L, M8 and M9 of 1.6 um at 10.8 um
   * - ``d2d_port``
     - ``VDD`` and ``VSS`` on M6, 25 straps each, 0.288 um wide at a 5.4
       um pitch, running east and west over x 1.08 to 88.88
     - M1 and M2 rails, M5 straps of 0.12 um and M6 straps of 0.288 um,
       both at 5.4 um

The top's M7 straps join the ports' M6 straps through V6, and the macros'
M4 supply pins join the top's M5 straps. The counts of straps are those of
run clean-4.

The static drop limit is 3% on each rail, of which the top takes 2% and the
port 1%. Each level is judged by its own sign-off run, at 0.7 V with the
power of ``test=workload`` at the typical corner, fed from its supply pins
as ideal sources. ``make checks-ir`` adds the two levels' drops.

====  =========  ===========  ===========  ===============================
rail  port (1%)  top (2%)     sum (3%)     worst place in the top
====  =========  ===========  ===========  ===============================
VDD   0.42%      0.74%        1.17%        ``delaybuf_4_fclk``, at x 132.25
                                           and y 193.86 um, in the leg's
                                           south zone below the macros
VSS   0.44%      1.01%        1.45%        ``hold21783``, at x 362.26 and
                                           y 0.27 um, in the fdi rows
                                           below ``u_port3``
====  =========  ===========  ===========  ===============================

The port's and the top's figures are from their sign-off runs of clean-6,
and the sums from its ``make checks-ir``. The top's figures are
estimates. Each macro enters them at 6.71 to 6.78 mW, which is its typical
view's power on ``test=workload`` (5.51 to 5.58 mW) and the 1.2 mW that
``macro_mw`` in ``signoff/d2d_bridge.limits.toml`` adds. The 22 macros draw
148.3 mW. Each port enters as one instance of 21.23 mW, its own run's power
(clean-6).

==============  ========  ==================================================
level           power     run
==============  ========  ==================================================
``d2d_port``    21.23 mW  clean-6, typical corner, ``test=workload``
``d2d_bridge``  271.5 mW  clean-6, the same, with the four ports and the
                          macros (estimate)
==============  ========  ==================================================

Clocks
------

======================  =================================  ====  =====  ============
clock                   source                             func  shift  uncertainty,
                                                           (ns)  (ns)   setup and
                                                                        hold
======================  =================================  ====  =====  ============
``fclk``                port ``fclk``                      1.0   5.0    30, 10 ps
``pclk0`` to ``pclk3``  ports ``pclk0`` to ``pclk3``       1.0   5.0    30, 10 ps
``aclk``                fclk divided by 2, at              2.0   10.0   60, 10 ps
                        ``u_clock_div2.u_clock_buffer/Y``
``aclk_out``            output ``aclk_out``, from aclk     2.0   10.0   60, 10 ps
======================  =================================  ====  =====  ============

pclk is mesochronous with fclk and is timed as asynchronous to it. Each
crossing is bounded to 1.0 ns and has no hold check. Paths between fclk and
aclk are timed. Cells and wires carry derates of 0.95 and 1.05, and the
macros 0.90 and 1.10.

fclk enters at the south edge between ``u_port1`` and ``u_port2`` and runs
through a balanced trunk in the band to a tap above each port's fclk pin.
pclkN enters straight below ``u_portN``'s pclk pin. The insertion delays
below are counted from the top's clock pin, and for the port's own tree
from the port's pin. The limits are the specification's.

.. list-table::
   :header-rows: 1
   :widths: 16 16 20 16 10 22

   * - clock
     - to
     - slow
     - fast
     - limit
     - run
   * - fclk
     - the top's registers
     - 512.1 ps mean
     - 320.1 ps mean
     - none
     - clean-9, ``make checks-schedule``
   * - fclk
     - the ports' flops
     - 549.5 to 554.7 ps
     - 364.9 to 369.5 ps
     - 600 ps
     - clean-9, ``make checks-flat``
   * - pclkN
     - ``u_portN``'s flops
     - 217.9 to 218.0 ps
     - 139.0 to 139.1 ps
     - 350 ps
     - clean-9, ``make checks-flat``
   * - aclk
     - the register file
     - 339.2 ps
     - 233.6 ps
     - 420 ps
     - clean-9, ``make checks-flat``
   * - fclk at the port's pin
     - the port's flops
     - 346.9 ps mean
     - 213.1 ps mean
     - none
     - clean-6, sign-off
   * - pclk at the port's pin
     - the port's flops
     - 181.3 ps mean
     - 106.5 ps mean
     - none
     - clean-6, sign-off

At the slow corner fclk spreads over 48.1 ps at the top's registers
against 80 ps, with the scheduled sinks left out, and over 75.9 ps across
the levels against 100 ps (39.3 and 63.1 ps at the fast corner). Within a
port fclk spreads over 70.8 ps (48.1 ps at the fast corner) and pclk over
26.5 ps, and aclk spreads over 5.8 ps at the top. These figures are from
clean-9 by ``make checks-flat``, with the divider's early clock listed in
the schedule. The two rows from a port's pin to its flops are still those
of clean-6, before commit 186938f put the ports' root buffers at their
clock pins (run port-root-route); on the routed port of top-14, with its
own constraints, fclk reaches its flops 278.6 to 349.4 ps after its pin
buffer's input at SS, 311.6 ps on the mean. The top's fclk trunk to the
ports' pins, and the divider's branch beside it, are SLVT since commit
f3f7bf0.

Schedule
~~~~~~~~

``constraints/d2d_bridge_schedule.tcl`` holds three clock offsets, each
against the mean fclk arrival at the top's own registers and planned at the
slow corner. Each is the delay of a buffer chain or of one tree branch
against another, and scales with the corner. BUFx2_ASAP7_75t_L is 0.58
times as slow at the fast corner as at the slow one in the kit's Liberty,
so each fast plan is 0.58 times the slow one. The hand-off SDC carries the
offsets as comments. ``make checks-schedule`` measures them after routing
at the slow and the fast corner, each within 15 ps of its plan at that
corner. The routed offsets below are those of run clean-9, against a
reference of 512.1 ps at the slow corner and 320.1 ps at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 14 26

   * - offset
     - clock pins
     - planned, slow and fast
     - routed, slow and fast
     - paid by
   * - ``credit_return_capture``
     - ``u_credit_pool_*.return_sum*/CLK``
     - +150 ps, +87 ps
     - +156.8 ps and +92.2 ps, met
     - the sum registers' path into the pool
   * - ``sram_clock``
     - ``rclk`` and ``wclk`` of the 22 macros
     - -75 ps, -44 ps
     - -78.8 ps and -50.2 ps, met
     - the paths into the macros
   * - ``divider_clock``
     - ``u_clock_div2.u_divider_reg/CLK``
     - -300 ps, -174 ps
     - -299.4 ps and -164.7 ps, met
     - the divider's reset release from ``u_divider_sync``

The late offsets are chains of BUFx2 on the sinks' leaf nets. The macros
have a separate clock tree, which branches off ahead of the register
tree's delay buffers and takes delay buffers of its own. The
divider takes fclk from a branch of its own at the north end of the fclk
channel, so that aclk, which starts at the divider, is not delayed by the
register tree.

Budgets
-------

Each budget counts from the mean clock arrival at the level's registers,
which stands for the outside launch and capture. The
times are the largest and smallest delay outside the block. Inputs are
driven by a BUFx4_ASAP7_75t_R in the constraints. The top's budgets are
set in ``constraints/d2d_bridge_*.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 40 14 16 16 8

   * - ports
     - clock
     - input
     - output
     - load
   * - ``fab_tx_*_valid``, ``fab_tx_*_data``, ``fab_rx_*_ready``
     - fclk
     - 400, 0 ps
     -
     - 5 fF
   * - ``fab_tx_*_ready``, ``fab_rx_*_valid``, ``fab_rx_*_data``
     - fclk
     -
     - 400, 0 ps
     - 5 fF
   * - ``fdiN_pl_valid``, ``fdiN_pl_data``
     - pclkN
     - 350, 0 ps
     -
     - 4 fF
   * - ``fdiN_lp_*``
     - pclkN
     -
     - 350, 0 ps
     - 4 fF
   * - AXI4-Lite inputs
     - aclk_out
     - 1100, 0 ps
     -
     - 15 fF
   * - AXI4-Lite outputs
     - aclk_out
     -
     - 1100, 0 ps
     - 15 fF
   * - ``scan_in[N]``, ``scan_out[N]``
     - chain N's clock
     - 20% of the period
     - 20% of the period
     - 4 fF
   * - ``scan_en``
     - fclk
     - 20% of the period
     -
     - 4 fF
   * - ``aclk_out``
     - aclk
     -
     - 0
     - 4 fF

The fabric's budgets count from the mean fclk arrival at the top's
registers, and the fabric's registers must be clocked at that arrival. It
must drive its outputs within 400 ps of that rising edge and hold them to
the next one. ``scan_en`` is timed in ``func`` against fclk, to the top's
scan flops and the ports' fclk side. ``scan_out`` has no setup check in ``func``, where it
is undefined. ``fclk_rst_n``, ``aclk_rst_n``, ``pclkN_rst_n`` and
``fdiN_pl_link_up`` are asynchronous. Each has an input delay of 0 in its
own domain, is bounded to 1.0 ns into its synchronizer and has no hold
check.

pclkN reaches no register of the top, so the top counts the FDI budgets
from the pclkN edge at the die's pin, and the port counts its own from the
mean arrival at its flops. The port's pclk tree lies between the two
references, and hold on the fdi data inputs needs its delay on the way in.
The port's tree stage repairs hold on ``fdi_pl_data`` and ``fdi_pl_valid``
counted from its pclk pin, as the top counts them, so the port's own hold
cells carry that delay, and the hold values at the fdi pins of its Liberty
view leave the top's inputs without hold cells. The port's sign-off and
views count from the mean arrival, as the table below lists.

The port's budgets are set in ``constraints/d2d_port_*.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 46 14 20 20

   * - ports
     - clock
     - input
     - output
   * - ``tx_*`` and ``ctl_*`` inputs
     - fclk
     - 500, 0 ps
     -
   * - ``ctl_*`` and ``rx_*`` outputs
     - fclk
     -
     - 500, 0 ps
   * - ``fdi_pl_valid``, ``fdi_pl_data``, ``fdi_pl_link_up``
     - pclk
     - 350, 0 ps
     -
   * - ``fdi_lp_*``
     - pclk
     -
     - 350, 0 ps
   * - ``scan_in[0]``, ``scan_en``, ``test_mode``, ``fclk_rst_n``
     - fclk
     - 20% of the period
     -
   * - ``scan_in[1]``, ``scan_en``, ``pclk_rst_n``
     - pclk
     - 20% of the period
     -
   * - ``scan_out[0]``, ``scan_out[1]``
     - fclk, pclk
     -
     - 20% of the period

Each top-facing port is registered on both sides, and each side takes half
the cycle. The port's Liberty views are written without a driving cell,
since the top drives those pins from its cells.

Resets
------

Each reset is active low, asserted asynchronously and released through its
own synchronizer, so its clock must run for the release. The lengths are
the specification's.

===============  ==========  ====================================================
reset            min length  while asserted
===============  ==========  ====================================================
``fclk_rst_n``   10 fclk     fabric readies and valids 0 at once, every
                 cycles      ``fdiN_lp_linkerror`` 1 from the third pclk edge
                             after the first fclk edge of the reset, or the
                             fourth when a synchronizer misses the change,
                             ``aclk_out`` stopped from the third fclk edge
``pclkN_rst_n``  8 pclkN     ``fdiN_lp_valid`` 0 and ``fdiN_lp_linkerror`` 1 at
                 cycles      once
``aclk_rst_n``   4 aclk      AXI4-Lite valids and readies 0 at once, registers at
                 cycles      their reset values
===============  ==========  ====================================================

No order is required. The resets may be asserted and released alone or
together, in any order. aclk stops on the third fclk edge after
``fclk_rst_n`` falls and restarts on the third edge after it rises, so an
aclk reset that lies inside an fclk reset takes effect on the first aclk
edges after it. The registers take their reset values from ``aclk_rst_n``
alone, so it must be asserted after power-up. The plain sequence is to
assert all resets together with the clocks running, hold them for 10 fclk
cycles and release them together. ``test=reset_min`` and ``make sim-reset``
apply the minimum lengths, together and staggered, and pass (clean-4).

Scan and test
-------------

In ``func``, ``test_mode`` and ``scan_en`` are 0. In ``shift`` both are 1,
every reset is held inactive, each clock port runs at 200 MHz and aclk at
100 MHz. ``test_mode`` bypasses the reset synchronizers and masks
the divider's reset, and the divider register is on no chain, so aclk keeps
dividing while shifting.

======  ==================  =====  =================================
chain   clock               flops  run
======  ==================  =====  =================================
0       fclk, the top       4,266  top-11, ``scan_chains.txt``
1       aclk, the top       106    top-11, ``scan_chains.txt``
2 + 2N  fclk, ``u_portN``   8,935  top-11, ``scan_chains.txt``
3 + 2N  pclkN, ``u_portN``  1,312  top-11, ``scan_chains.txt``
======  ==================  =====  =================================

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Every flop on a chain
inverts and no buffer does, so chains 2, 4, 6 and 8, of odd length,
return their input inverted. Chain 1 shifts on
``aclk_out``. ``make sim-scan-top`` shifts all ten chains of the routed top
with the routed port in each port and passes (top-11).

Estimates
---------

These figures rest on the SRAM's typical-only view, which carries a 10%
derate, or on the port's Liberty view in place of its netlist, and are
estimates:

* every slack of the top's own sign-off, which times the ports by their
  Liberty views
* every path into or out of an SRAM macro
* the top's power and drop, which take the macros' power from the typical
  view and each port as one instance of its own run's power

The flat figures of ``make checks-flat`` time both netlists with each
port's parasitics and do not rest on the port's views. Through a macro they
still rest on its typical view.

Views
-----

``make handoff`` builds the views of both levels into ``build/handoff/``:
the GDS, the LEF, the Liberty at the slow, typical and fast corners, the
netlist, the SPEF of each corner, and the SDC of both modes, ``func`` and
``shift``, with the schedule applied. The views are generated and are not
committed. They are built from the commit that is integrated.

The Liberty views are written one corner a session, without a driving
cell. The slow view is read for setup and the fast view for hold, both by
the top's own sign-off and at chip integration. Each view holds one table
for each arc, so the two differ in what their output arcs carry:

======================  =================================  ==================
value                   slow and typical views             fast view
======================  =================================  ==================
setup and hold values   derated, tables over the input's   the same
                        transition
output arcs             late delay, underated              early delay,
                                                           underated
======================  =================================  ==================

``write_timing_model`` leaves out the derates of 0.95 and 1.05. Setup and
hold values are checks, which a reader's ``set_timing_derate -cell_delay``
leaves alone, so each is moved by the difference that the derates make on
its worst path (``scripts/derate_model.tcl``). Output arcs are delays,
which OpenSTA derates like any cell's: under the constraints' derates the
port's arc from fclk to ``rx_dat_data[239]`` went from 621.2 to 652.2 ps
late and from 612.0 to 581.4 ps early at SS. The arcs are left underated,
so a reader must derate the view's cells as it derates its own, and must
not derate the view's checks (``-cell_check``).

``write_timing_model`` fills each output table with the late delay, which
a reader also takes for early paths. The fast view's tables are moved to
the early delay: by 10.7 ps (median) and up to 88.4 ps at the port, and
0.3 ps (median) at the top (run views-clean6). The forwarded clock
``aclk_out`` keeps its late arc. Hold through the slow view's outputs and
setup through the fast view's are optimistic by the same spread, which
the flat checks cover.

Setup and hold values are written as tables over the input's transition,
from 5 to 320 ps, the views' transition limit. A scalar would hold the
ideal edge of a session without a driving cell: behind its input buffer,
the port's ``fclk_rst_n`` needs 45 ps more at the 211 ps edge that the top
gives it (run views-clean6). The inputs bounded by ``set_max_delay
-ignore_clock_latency`` (``fclk_rst_n``, ``pclk_rst_n`` and
``fdi_pl_link_up`` at the port, their counterparts at the top) hold their
delay to the synchronizer and its margin without the clock's latency,
since a reader's own bound removes only the latency up to the view's clock
pin. Their values are right only under such a bound, which the hand-off
constraints set.

Views built before commit 4a17fac carry no derates and read hold at the
port's inputs optimistic.

The top's Liberty views carry no arc on the AXI4-Lite pins, nor on
``aclk_rst_n`` and the aclk chain's ``scan_in[1]`` and ``scan_out[1]``
(``scan_en`` and ``test_mode``, which the ``func`` constraints hold by case
analysis, have none either). ``write_timing_model`` keeps only clocks
defined on ports, and the AXI4-Lite registers take aclk, which
the top divides from fclk and forwards on ``aclk_out``; with aclk and
``aclk_out`` as generated clocks the model wrote ``aclk_out`` as an arc
from itself with negative delays, so ``scripts/handoff/top_view.tcl``
deletes both divided clocks ahead of the model, and the AXI4-Lite registers
are then unclocked in it. The AXI4-Lite interface is timed at chip
integration from the top's netlist, SPEF and ``func`` SDC, against the
budgets above (1,100 ps each way in the 2 ns aclk cycle). The views check
(``make checks-views``) reads these pins as having no view value where
flat timing ranks them among the ten worst boundary paths.
