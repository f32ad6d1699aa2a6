# Droitwich-D2D die-to-die bridge

The die-to-die bridge of a compute chiplet joins the fabric's streaming port
(request 128, response 64 and line 512 bits, each way) to four UCIe modules of
16 lanes, in 256-byte flits dealt to the modules in strict rotation. It is
built in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two
levels: the partition `d2d_port` (slot packer, unpacker, mesochronous FIFOs),
placed four times, and the top `d2d_bridge` (22 SRAM macros of channel
buffers, credit pool, dispatch, drain, AXI4-Lite registers, clock divider).
The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst) and the design
review in [doc/design_review.rst](doc/design_review.rst).

![routed top d2d_bridge, run top-route-4](runs/d2d_bridge_route.png)

The design is **not signed off**. Both levels reach GDS. The port's full
`signoff` run fails only on 16 slew misses. The top's last sign-off run,
without the DRC deck, is on run top-route-4 (empty channels, the return
bus's ORs in the band's middle, wire estimates calibrated to the previous
run's extraction, hold repaired at both corners, 246 threshold swaps in an
ECO on the routed database): its detailed route ends with 163 violations,
114 of them fdi pins against the M5 straps at the south edge, and the run
fails on slack (functional setup -11.1 ps, the scan output of `u_port3`
-158.5 ps, hold -101.2 ps on the band register's scan chain), electrical
(394 slew pins), clocks, routing, two LVS shorts, IR drop and levels
([runs/d2d_bridge_route4.rst](runs/d2d_bridge_route4.rst); the run before,
top-route-3, in [runs/d2d_bridge_route3.rst](runs/d2d_bridge_route3.rst)).

**RTL freeze** is declared at commit 712862d. A later RTL change needs a
reason from a report, a review or a failing test. One change has been made
since, at commit 3071d77, to the top only, for two such reasons: the band
register to the far ports (`u_band`, the spare transmit cycle that the plan
held), since the routed top missed setup by 386.5 ps on the transmit bus to
`u_port3` (run top-route-2), and a four-cycle wait before the fclk side
samples the aclk-ready flag, since the four-state reset simulation of the
top's netlist showed `fdiN_lp_linkerror` unknown after reset. The port's RTL
is unchanged since 712862d.

## Targets and results

The figures come from commit 1e151af or earlier where the run column names
the port, from commit 3071d77 for the bench and reset rows, and for
top-route-4 from the flow of commit 0e8a48e (`TOP_DROUTE_ITERATIONS=10`); the
runs are listed in [runs/](runs/README.rst). Timing is at the slow corner in
mode `func` for setup and at the fast corner for hold. Slack that involves
the SRAM rests on its typical-only view, and the top's sign-off times the
ports by their Liberty views, so both are estimates. Flat figures come from
`make checks-flat` on both netlists with each port's parasitics.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | bench `test=latency`, 3071d77 |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.6% and 98.5% (top) | signoff `coverage` |
| mutants caught | 85% and 70% in control | port 29/30 and 17/20, top 27/30 and 19/20 | signoff `mutants` |
| port cells (plan) | 24,000 | 27,426 synthesized at FIFO depth 3 | `make port-synth` |
| top's own cells (plan) | 17,000 | 13,574 synthesized with the band register, 707 of them falling-edge capture flops | `make top-synth`, 3071d77 |
| port setup WNS, routed | 0 | +22.7 ps (extracted) | port-route-2, signoff |
| port hold WNS, routed | 0 | +3.1 ps (fast corner, extracted) | port-route-2, signoff |
| top setup WNS, routed | 0 | -11.1 ps in func, fabric inputs to their capture registers; output setup -158.5 ps on the scan output of `u_port3` (miss) | top-route-4, signoff |
| top hold WNS, routed | 0 | -101.2 ps at SS and -101.1 ps at FF, the band register's scan chain (miss) | top-route-4, signoff |
| flat setup and hold | 0 | setup -121.8 ps at SS (met at FF), hold -101.2 ps (miss) | top-route-4, `make checks-flat` |
| port utilization | 58% | 67.7% (miss) | port-route-2, `make checks-port` |
| top utilization over the L less the ports | 52% | 25.7% routed (miss) | top-route-4, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | `make checks-top` |
| routing layers | M6 port, M7 top | port M2 to M5, top M2 to M7 | port-route-2, top-route-4 |
| port routing and DRC | clean | 0 router violations, 0 deck violations in 36 of 108 windows | port-route-2, signoff |
| top routing | clean | 96 global-route overflow, 163 router violations (114 of them fdi pins against M5 straps), 2 shorts (miss); DRC deck not run | top-route-4, signoff |
| SLVT share | at most 32% of cells | 0% port, 5.8% top | `make checks-port checks-top`, top-route-4 |
| hold buffers | under 8% port, 10% top | 5.8% port, 6.8% top | `make checks-port checks-top`, top-route-4 |
| pclk insertion | 350 ps | 212.5 ps (flat) | top-route-4, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 550.4 to 575.7 ps | top-route-4, `make checks-flat` |
| aclk insertion | 420 ps | 634.6 ps at SS (miss), 363.5 ps at FF | top-route-4, `make checks-flat` |
| skew per domain | 80 ps | port 56.8 ps fclk and 20.9 ps pclk; top fclk 413.0 ps (miss), aclk 12.1 ps | top-route-4, `make checks-flat` |
| skew across the levels | 100 ps | 413.0 ps (miss) | top-route-4, `make checks-flat` |
| schedule offsets after routing | within 15 ps | transmit capture 61.4 ps for 70; macros -71.0 ps for -35 (miss) | top-route-4, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.47%, top 4.42% VDD and 2.60% VSS (miss), summed 4.89% and 3.06% (miss) | signoff, `make checks-ir`, top-route-4 |
| power | none set | port 19.85 mW, top 267.7 mW with the ports (estimate) | signoff `power`, top-route-4 |
| scan chains | every chain shifts | all ten chains of the routed top, with the routed port in each port | top-route-4, `make sim-scan-top` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's netlist and the top's netlist (12 unknown samples before 3071d77) | `make sim-reset`, 3071d77 |

## What is closed and what is open

Closed: the specification and review tables (DR1 to DR13 and the second
review's R1 to R5), the Murphi models and the reference model (`make model`),
the RTL of both levels, the testbench (twelve runs with mutants and coverage in
CI), constraints of both modes at both levels, the port from synthesis to
GDS with its LEF, Liberty at three corners, netlist and SPEF, and the top's
layout flow from synthesis to GDS and its sign-off run.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's detailed route is not clean: 163 violations after eleven passes
  of top-route-4 (2,171 at top-route-3): 114 M5 spacings between the fdi pins
  and the VDD straps at the south edge, 36 rect-only shapes on the fclk
  trunk's double-width wires, 10 at the AXI pins, where the two LVS shorts
  are ([runs/d2d_bridge_route4.rst](runs/d2d_bridge_route4.rst)).
- Timing at the top (top-route-4, sign-off): functional setup -11.1 ps on
  305 endpoints (0.80 ns in all); the scan output of `u_port3` misses its
  output budget by 158.5 ps over 350 um to the west edge; hold misses by
  101.2 ps on the band register's scan chain at every corner.
- 394 pins over the slew limit at SS (worst 702 ps); aclk arrives at 634.6
  ps against 420 ps; the spread of fclk at the top's registers is 413 ps;
  the macros' clock offset measures -71.0 ps for -35 ps; the top's IR drop
  is 4.42% on VDD, at the band's top row under the notch's edge, and 2.60%
  on VSS, against its 2% share.
- The port misses the slew limit on 16 pins, on long input nets driven by
  HB4xp67 input buffers; the ECO stage cannot yet reroute a repair
  ([runs/d2d_port_route.rst](runs/d2d_port_route.rst)).
- Utilization misses at both levels: the port grew from 57.7% placed to
  67.7% routed, and the top's band and channels are wiring. No logic is
  added to reach a size.
- The port is larger than planned (27,426 cells against 24,000).
- Four surviving top mutants are argued unobservable and one port mutant is
  listed as a miss ([runs/bench_mutants.rst](runs/bench_mutants.rst)).

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the port flow to global placement with its floorplan check, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, `signoff run` on each, then the own scripts (`make checks sims`); hours, outside CI |
| `make port-views`, `make port-signoff` | the port to GDS with its hand-off views, and its sign-off run |
| `make top-gds`, `make top-signoff` | the top to GDS on the port's routed views, and its sign-off run without the DRC deck |
| `make checks`, `make checks-faults` | the own layout and timing scripts, and each seen to fail on a planted fault |
| `make sims`, `make sim-faults` | scan shift through every chain and the four-state reset simulation, and their planted faults |
| `make model` | the reference model's self-test and both Murphi models |
| `make lint` | Verilator lint of the whole RTL |
| `tests/run_fifo_depth.sh` | the partition at FIFO depths 3 and 6 with the pclk phase swept |

`make test` took about 14 minutes at 6 threads from an empty build on this
machine. `build/` holds every result and is rebuilt by `make` from the
committed files; a stage is redone when the content of its inputs changes.
