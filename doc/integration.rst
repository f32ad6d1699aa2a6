Integration
===========

The bridge is integrated as one hard block, ``d2d_bridge``. Its outline is
an L, and it contains the four placements of the partition ``d2d_port``
(``u_port0`` to ``u_port3``, west to east) and the 22 SRAM macros. The chip
sees only the top's pins, supply straps and views. The partition's figures
are given where the top's views rest on them.

The figures below come from the runs port-route-3 and top-route-5, built by
``make signoff`` from the files of commit 16b2fdf (``runs/README.rst``).
Each figure names its run. A figure that rests on the SRAM's typical-only
view, or on the port's Liberty view in place of its netlist, is marked as
an estimate. The flow's outline has changed since those runs: the port is
90 x 133.65 um (run port-route-4) and the top's leg holds two rows of
twelve macros, for an L of 400.032 x 278.64 um with a leg of 200.016 x
88.56 um (run top-groute-6, global route only). The pins keep their sides
and layers, and the port's north pins alternate transmit and receive. Until
a top is routed on that outline, the figures here are those of top-route-5.

Outline
-------

``flow/port/floorplan.tcl`` and ``flow/top/floorplan.tcl`` derive every
size, and the top's height follows from the port's cell area. The port is
90 um wide. Its height is the rows that its cell area after the scan swap needs
at 58%, with 3% added for taps and repair buffers, and a margin of 1.08 um
at each edge. At the top, positions in x lie on a 0.432 um grid and
positions in y on a 2.16 um grid.

===============  ===========  ========================================  ============
size             um           derivation                                run
===============  ===========  ========================================  ============
port             90 x 114.75  417 rows of 0.27 um for 5,556.6 um2 of    port-route-3
                              cells, and the margins
port pitch       100.224      port width and 10 um, rounded up to the   top-route-5
                              0.432 um grid
channel          10.224       port pitch less the port width            top-route-5
fdi buffer rows  4.32         below the ports                           top-route-5
band             51.57        about 52 um above the ports, to the 2.16  top-route-5
                              um grid
strip            400.032 x    fdi rows, port height and band            top-route-5
                 170.64
leg              112.32 x     eight macros of 8.36 um, four logic       top-route-5
                 123.12       columns of 10 um and two edges of 2.7 um
                              wide, three macro rows of 34.56 um and
                              zones of 4.32 and 15.12 um high
bounding box     400.032 x    strip and leg                             top-route-5
                 293.76
notch            287.712 x    the bounding box less the L, at the       top-route-5
                 123.12       north-east corner
===============  ===========  ========================================  ============

The strip's height, and with it the top's, grows one for one with the
port's height, to the 2.16 um grid. The top's width, the leg and the notch
do not depend on the port. The ports stand at x = 4.32 + 100.224 N and
y = 4.32 um. The L covers 82,090.3 um2 (top-route-5).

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
only its supply straps on M6 (port-route-3). The channels and the strip's
margins hold no rows and carry wires only.

Pins
----

``flow/top/place_pins.tcl`` and the fdi and clock placements of
``flow/top/floorplan.tcl`` put the top's 3,624 signal pins on three edges
(top-route-5).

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
     - x 0.72 to 56.16, the leg's west half
   * - ``fab_rx_*``
     - 710
     - north
     - M5, M7
     - x 56.88 to 111.82, the leg's east half
   * - ``fdiN_*`` and ``pclkN``
     - 517 each
     - south
     - M3, M5
     - below ``u_portN``, x 5.47 to 93.15 for N = 0, plus 100.224 N
   * - ``pclkN_rst_n``
     - 4
     - south
     - M5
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
     - y 119.09 to 174.89, between the ports' north edge and the lowest
       macro

Each top fdi pin stands below the port's pin of the same name, on the same
layer. A south pin on M5 within 0.072 um of an M5 strap is then moved
sideways in steps of an M5 track until it is clear. In top-route-5, 207
south pins moved, by at most 0.240 um, and at 15 or 16 places under each
port two neighboring pins changed places. The bump connections must
therefore take the pin positions from the top's LEF, not a pitch from the
bump order.

The port has 2,031 signal pins, 517 on its south edge and 1,514 on its
north edge (port-route-3). They alternate between M3 and M5 and are spread
evenly over x 1.08 to 88.92 um, and the south pins stand 0.170 um apart.
The south edge holds the FDI in the module's bump order, west to east:

#. ``fdi_lp_data`` lanes 0 to 15, each lane bits 0 to 7 of byte ``L`` and
   then of byte ``L+16``
#. ``pclk``, ``fdi_lp_valid``, ``fdi_pl_valid``, ``fdi_pl_link_up`` and
   ``fdi_lp_linkerror``
#. ``fdi_pl_data`` lanes 15 down to 0, each lane in the same bit order

The north edge holds the top-facing ports, transmit west and receive east,
with ``fclk``, the resets, ``scan_*`` and ``test_mode`` near its middle.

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
     - ``VDD`` and ``VSS`` on M6, 21 straps each, 0.288 um wide at a 5.4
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
VDD   0.47%      2.35%, miss  2.82%        ``u_receive_line.g_slice[4]``'s
                                           macro, by the notch's edge
VSS   0.46%      2.60%, miss  3.06%, miss  the same macro
====  =========  ===========  ===========  ===============================

The port's figures are from port-route-3, the others from top-route-5. The
top's figures are estimates. Each macro enters them at 6.71 to 6.80 mW,
which is its typical view's power on ``test=workload`` (5.51 to 5.60 mW)
and the 1.2 mW that ``macro_mw`` in ``signoff/d2d_bridge.limits.toml``
adds. The 22 macros draw 148.4 mW. Each port enters as one instance of
19.85 mW, its own run's power.

==============  ========  ==================================================
level           power     run
==============  ========  ==================================================
``d2d_port``    19.85 mW  port-route-3, typical corner, ``test=workload``
``d2d_bridge``  268.2 mW  top-route-5, the same, with the four ports and the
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
     - 482.1 ps mean
     - 324.0 ps mean
     - none
     - top-route-5, sign-off
   * - fclk
     - the ports' flops
     - 560.4 to 606.6 ps, miss at ``u_port0`` and ``u_port1``
     - 361.0 to 386.9 ps
     - 600 ps
     - top-route-5, ``make checks-flat``
   * - pclkN
     - ``u_portN``'s flops
     - 212.5 to 212.7 ps
     - 131.0 to 131.1 ps
     - 350 ps
     - top-route-5, ``make checks-flat``
   * - aclk
     - the register file
     - 681.5 ps, miss
     - 408.3 ps
     - 420 ps
     - top-route-5, ``make checks-flat``
   * - fclk at the port's pin
     - the port's flops
     - 289.2 ps mean
     - 171.5 ps mean
     - none
     - port-route-3, sign-off
   * - pclk at the port's pin
     - the port's flops
     - 186.5 ps mean
     - 109.4 ps mean
     - none
     - port-route-3, sign-off

The spread of fclk at the top's registers is 298.4 ps at the slow corner
against 80 ps, and the same across the levels against 100 ps (top-route-5,
``make checks-flat``). Within a port fclk spreads over 56.8 ps and pclk
over 20.9 ps, and aclk spreads over 14.8 ps at the top.

Schedule
~~~~~~~~

``constraints/d2d_bridge_schedule.tcl`` holds three clock offsets, each
against the mean fclk arrival at the top's own registers at the slow
corner. The hand-off SDC carries them. ``make checks-schedule`` measures
them after routing within 15 ps, against a reference of 515.5 ps in
top-route-5.

.. list-table::
   :header-rows: 1
   :widths: 24 26 10 14 26

   * - offset
     - clock pins
     - planned
     - routed
     - paid by
   * - ``fabric_transmit_capture``
     - ``u_fabric_capture.tx_*/CLK``
     - +70 ps
     - +75.3 ps, met
     - the half cycle into the transmit buffers
   * - ``credit_return_capture``
     - ``u_credit_pool_*.return_sum*/CLK``
     - +150 ps
     - not yet routed
     - the sum registers' path into the pool
   * - ``sram_clock``
     - ``rclk`` and ``wclk`` of the 22 macros
     - -35 ps
     - -74.3 ps, miss
     - the paths into the macros

The late offsets are chains of BUFx2 on the sinks' leaf nets. The early one
is a separate clock tree for the macros, rooted beside the register tree's
root.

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

The transmit valids and data are taken on the falling edge of fclk, so the
fabric must drive them within 400 ps of the rising edge and hold them to
the next rising edge. ``scan_out`` has no setup check in ``func``, where it
is undefined. ``fclk_rst_n``, ``aclk_rst_n``, ``pclkN_rst_n`` and
``fdiN_pl_link_up`` are asynchronous. Each has an input delay of 0 in its
own domain, is bounded to 1.0 ns into its synchronizer and has no hold
check.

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
``fclk_rst_n``   10 fclk     fabric readies and valids 0 and every
                 cycles      ``fdiN_lp_linkerror`` 1 at once, ``aclk_out``
                             stopped from the third fclk edge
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
apply the minimum lengths, together and staggered, and pass (top-route-5).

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
0       fclk, the top       4,971  top-route-5, ``scan_chains.txt``
1       aclk, the top       106    top-route-5, ``scan_chains.txt``
2 + 2N  fclk, ``u_portN``   8,935  port-route-3, ``scan_chains.txt``
3 + 2N  pclkN, ``u_portN``  1,312  port-route-3, ``scan_chains.txt``
======  ==================  =====  =================================

Chain N runs from ``scan_in[N]`` to ``scan_out[N]``. Every flop on a chain
inverts and no buffer does, so chains 0, 2, 4, 6 and 8, of odd length,
return their input inverted. Chain 0 begins with the fabric capture flops,
which take ``scan_in[0]`` on the falling edge of fclk. Chain 1 shifts on
``aclk_out``. ``make sim-scan-top`` shifts all ten chains of the routed top
with the routed port in each port and passes (top-route-5).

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
