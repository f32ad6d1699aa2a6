d2d_bridge: first sign-off run of the routed top
================================================

The top of run top-route-2 (``make top-gds``, then ``make top-signoff``)
was judged by ``signoff run signoff/d2d_bridge.toml --only
function,logic,layout,timing,project,lvs --record``, which leaves out the
DRC deck. The port's views are those of run port-route-2. The run took
about 13 minutes at 12 cores. Its figures are in ``signoff.csv``.

The first run found 17 crossings without an entry and 15 unread or
constant AXI4-Lite pins. ``signoff/d2d_bridge.toml`` now lists the resets
and link-up inputs under ``[[crossing]]`` and the register file's word
addressing, top byte and response codes under ``[[allow]]``, and both
checks pass.

=============  =======  ====================================================
check          verdict  figure
=============  =======  ====================================================
slack          fail     setup -386.5 ps at SS on u_dispatch to
                        ``u_port3/tx_rsp_data[55]``, 1,328 endpoints; hold
                        -67.4 ps at FF on ``u_dispatch.tx_credit`` to
                        ``u_port0``, 561 endpoints; shift setup +926 ps
electrical     fail     6,036 pins over 320 ps of slew at SS, worst 96 ns
                        on flops' scan enables; 186 over capacitance
clocks         fail     fclk port-register skew 65.1 ps against 50; 98.1 ps
                        of clock slew at TT on the divider
routing        fail     6,775 router violations (cut shorts, end-of-line
                        keep-outs and spacings, mostly M2 to M5)
lvs            fail     131 shorts, from the same violations
ir             fail     2.33% on VDD and 2.55% on VSS against 2%
levels         fail     the port's own run fails (electrical)
bench, rtl,    pass     workload 100%, tx latency 10, credit latency 8
equiv,                  cycles; gate simulation of the top's netlist passes
gatesim
power          pass     266.2 mW, 227.8 of it the macros' (estimate, from
                        the typical-only macro view and each port's own
                        19.85 mW)
=============  =======  ====================================================

Project scripts on the same layout
----------------------------------

=========================================  ==============  ========  =======
figure                                     measured        target    verdict
=========================================  ==============  ========  =======
hold buffers, share of the top's cell      9.5% (3,197     10%       pass
area                                       cells)
SLVT share of cells                        8.3%            32%       pass
utilization over the L less the ports      27.8%           52%       miss
channels between ports                     10.224 um       12 um     pass
scan shift through all ten chains          pass            pass      pass
flat setup, func, SS                       -1,162.2 ps     0         miss
flat setup, func, FF                       -554.4 ps       0         miss
flat hold, func and shift, FF              -66.2 ps        0         miss
fclk to ``u_port0`` flops, SS              695.5 ps        600 ps    miss
fclk to ``u_port3`` flops, SS              592.0 ps        600 ps    pass
pclk insertion, SS                         212.5 ps        350 ps    pass
aclk insertion, SS                         642.9 ps        420 ps    miss
fclk skew at the top's registers, SS       329.8 ps        80 ps     miss
fclk skew across the levels, SS            426.9 ps        100 ps    miss
offset ``fabric_transmit_capture``, SS     75.9 ps         70±15     pass
offset ``sram_clock``, SS                  -66.9 ps        -35±15    miss
IR drop summed over the levels             VDD 2.79%,      3%        miss
                                           VSS 3.00%
=========================================  ==============  ========  =======

The flat figures come from ``make checks-flat`` (both netlists, each
port's parasitics by ``-path``) and are worse than the sign-off's, which
times the ports by their Liberty: flat timing also sees the paths inside
each port that the top's late and uneven fclk arrival reaches. The fclk
branches were balanced at placement (pins 203.2 to 203.5 ps) and came out
about 100 ps apart after routing, ``u_port0`` latest, where the band is
most crowded. The divider's clock pin slew and the skew at the receive
line's read pointer are on nets that the detailed route left with
violations.

The ``ir_split`` script first stopped on its own figure check, which wanted
the rounded drop of the report's items to equal the unrounded figure to
1e-6. It now allows for the rounding, and the planted over-limit reports of
``make checks-faults`` still fail it (VDD 3.10%).

Not run: the DRC deck at the top, and any ECO stage on the top. The top's
netlist was not simulated for four-state reset after routing.
