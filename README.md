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

![routed port d2d_port](runs/d2d_port_route.png)

The design is **not signed off**. The port is routed to GDS with its
hand-off views, and its full `signoff` run fails only on 16 slew misses. The
top has its clock tree and a global route but is not routed, and has no
`signoff` run beyond `--early`.

**RTL freeze** is declared at commit 712862d: the RTL of both levels has not
changed since. A later RTL change needs a reason from a report, a review or a
failing test. The top's return bus from `u_port3` to the receive buffers,
which misses setup at the top's global route (below), is the likeliest such
reason.

## Targets and results

The figures come from commit 3e57c81 or earlier, as the run column says; the
runs are listed in [runs/](runs/README.rst). Timing is at the slow corner in
mode `func` for setup and at the fast corner for hold. Slack that involves
the SRAM rests on its typical-only view, and figures of the top rest on the
port's early timing views from its clock tree, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 10 | bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.6% and 98.5% (top) | signoff `coverage` |
| mutants caught | 85% and 70% in control | port 28/30 and 17/20, top 27/30 and 19/20 | signoff `mutants` |
| port cells (plan) | 24,000 | 27,426 synthesized at FIFO depth 3 | `make port-synth` |
| top's own cells (plan) | 17,000 | 12,141 synthesized, 707 of them falling-edge capture flops | `make top-synth` |
| port setup WNS, routed | 0 | +22.7 ps (extracted) | port-route-2, signoff |
| port hold WNS, routed | 0 | +3.1 ps (fast corner, extracted) | port-route-2, signoff |
| top setup WNS | 0 | -308.6 ps at global route (estimate) | top-route-1 |
| port utilization | 58% | 67.7% (miss) | port-route-2, `make checks-port` |
| top utilization over the L less the ports | 52% | 28.1% after the tree (miss) | top-cts, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | `make checks-top` |
| routing layers | M6 port, M7 top | port M2 to M5, top M2 to M7 | port-route-2 |
| port routing and DRC | clean | 0 router violations, 0 deck violations in 36 of 108 windows | port-route-2, signoff |
| top global-route overflow | none | 873 after placement, 1,484 after the tree (miss) | top-groute-3, top-route-1 |
| SLVT share | at most 32% of cells | 0% port, 2.8% top | `make checks-port checks-top` |
| hold buffers | under 8% port, 10% top | 5.8% port, 13.3% top (miss) | `make checks-port checks-top` |
| pclk insertion | 350 ps | 186.5 ps mean | port-route-2, signoff |
| fclk to partition flops | 600 ps, planned 450 to 550 | port's own 289.2 ps; 383 to 473 ps from the top's fclk port (estimate) | port-route-2, top-cts |
| aclk insertion | 420 ps | 586 ps (miss, estimate) | top-cts |
| skew in the port | 80 ps | 54.9 ps clock, 28.4 ps at port registers | port-route-2, signoff |
| IR drop | 3% per rail, 1% in the port | 0.47% in the port | port-route-2, signoff |
| scan chains | every chain shifts | port 8,935 and 1,312 flops (routed); top 4,218 and 106 (placed) | `make sims` |
| four-state reset | no control output unknown | none unknown (RTL, port netlist) | `make sim-reset` |
| flat timing, skew across levels, schedule offsets | see the specification | scripts ready, not run: the top is not routed | `make checks-flat checks-schedule` |

## What is closed and what is open

Closed: the specification and review tables (DR1 to DR13 and the second
review's R1 to R5), the Murphi models and the reference model (`make model`),
the RTL of both levels, the testbench (twelve runs with mutants and coverage in
CI), constraints of both modes at both levels, and the port from synthesis to
GDS with its LEF, Liberty at three corners, netlist and SPEF.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top is not routed. After the clock tree its global route overflows by
  1,484 and the return bus from `u_port3` to the receive buffers misses setup
  by 308.6 ps at global-route parasitics
  ([runs/d2d_bridge_route.rst](runs/d2d_bridge_route.rst)). The band was
  raised to 38.61 um to carry the east-west nets
  ([runs/d2d_bridge_band.rst](runs/d2d_bridge_band.rst)).
- The top's hold buffers reach 13.3% of its cell area, and aclk arrives 175
  ps after fclk ([runs/d2d_bridge_clock_tree.rst](runs/d2d_bridge_clock_tree.rst)).
- The port misses the slew limit on 16 pins, on long input nets driven by
  HB4xp67 input buffers; the ECO stage cannot yet reroute a repair
  ([runs/d2d_port_route.rst](runs/d2d_port_route.rst)).
- Utilization misses at both levels: the port grew from 57.7% placed to
  67.7% routed, and the top's band and channels are wiring. No logic is
  added to reach a size.
- The port is larger than planned (27,426 cells against 24,000).
- Four surviving top mutants are argued unobservable and two port mutants
  are listed as misses ([runs/bench_mutants.rst](runs/bench_mutants.rst)).
- The own scripts for flat timing, skew and insertion across the levels,
  schedule offsets after routing and the IR sum wait for the routed top.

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
