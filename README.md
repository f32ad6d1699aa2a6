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

![routed top d2d_bridge, run top-route-5](runs/d2d_bridge_route.png)

The design is **not signed off**. The last layout of both levels that
reached GDS and sign-off is that of runs port-route-3 and top-route-5, built
by `make signoff` in a clean clone from the files of commit 16b2fdf (how the
run went is in [runs/d2d_bridge_route5.rst](runs/d2d_bridge_route5.rst)),
and the top's figures below are from it. The flow has changed since, and
the new flow has taken the port to sign-off and the top to global route:

- The port is sized from its routed cell area (90 x 133.65 um), its north
  pins alternate transmit and receive, its input buffers become hold buffers
  only next to their loads, and it is placed at a density of 0.58. Routed
  (run port-route-4, the files of commit 8836831), it comes to 58.5%, meets
  setup by 10.9 ps and hold by 2.2 ps, and its sign-off is open only on 46
  slew pins on long nets inside it
  ([runs/d2d_port_route4.rst](runs/d2d_port_route4.rst),
  [runs/d2d_port_resize.rst](runs/d2d_port_resize.rst)).
- The top's leg holds two macro rows of twelve and reaches over `u_port1`,
  which takes the outline from 117,513 to 111,465 um2 against the goal of
  102,300 um2 ([runs/d2d_bridge_outline.rst](runs/d2d_bridge_outline.rst)).
- The top's clock structure is rebuilt: a buffer at the fclk pin, the
  divider by aclk's registers fed from the trunk's root, the register and
  macro trees delayed to the ports' flops, and the trunk's rule at double
  spacing. On port-route-4's views the top's registers, the ports' flops
  and aclk all come to about 500 ps at SS at placement, and the global
  route overflows by 114 with setup 126.9 ps short at the credit pools, from
  the far ports' credit outputs (run top-groute-6,
  [runs/d2d_bridge_groute6.rst](runs/d2d_bridge_groute6.rst),
  [runs/d2d_bridge_clock_rebuild.rst](runs/d2d_bridge_clock_rebuild.rst)).
  Its detailed route has not been run.
- The top's sign-off includes the DRC deck, `make checks` times each
  level's Liberty against flat timing, and `make handoff` builds the
  hand-off views ([scripts/handoff/README.rst](scripts/handoff/README.rst),
  [doc/integration.rst](doc/integration.rst)).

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

The figures come from commit 3071d77 for the bench and reset rows, for
port-route-3 and top-route-5 from the files of commit 16b2fdf, built by
`make signoff` in a clean clone, and for port-route-4 from the files of
commit 8836831, built stage by stage; the runs are listed in
[runs/](runs/README.rst). Timing is at the slow corner in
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
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | signoff `mutants` (port after the exact release test of `fdi_lp_linkerror`) |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized at FIFO depth 3 | `make port-synth` |
| top's own cells (plan) | 17,000 | 13,574 synthesized with the band register, 707 of them falling-edge capture flops | `make top-synth`, 3071d77 |
| port setup WNS, routed | 0 | +10.9 ps (extracted) | port-route-4, signoff |
| port hold WNS, routed | 0 | +2.2 ps (fast corner, extracted) | port-route-4, signoff |
| top setup WNS, routed | 0 | -10.5 ps in func on 4 endpoints, fabric inputs to their capture registers (miss); `scan_out` is timed in shift only | top-route-5, signoff |
| top hold WNS, routed | 0 | -41.1 ps at SS (fclk error counters into aclk read data) and -44.9 ps at FF (`u_port2` into `u_link_control`) (miss) | top-route-5, signoff |
| flat setup and hold | 0 | setup -211.4 ps at SS, the band register into `u_port3` (met at FF); hold -41.1 ps at SS and -59.9 ps at FF (miss) | top-route-5, `make checks-flat` |
| port utilization | 58% | 58.5% routed, 90 x 133.65 um | port-route-4, `make checks-port` |
| top utilization over the L less the ports | 52% | 25.9% routed (miss) | top-route-5, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | `make checks-top` |
| routing layers | M6 port, M7 top | port M2 to M5, top M2 to M7 | port-route-3, top-route-5 |
| port routing and DRC | clean | 0 router violations, 0 deck violations | port-route-4, signoff |
| top routing | clean | 96 global-route overflow, 16 router violations on the fclk trunk's double-width wires, 0 shorts (miss); DRC deck not run | top-route-5, signoff |
| SLVT share | at most 32% of cells | 0% port, 6.0% top | `make checks-port checks-top`, top-route-5 |
| hold buffers | under 8% port, 10% top | 5.8% port, 7.9% top | `make checks-port checks-top`, top-route-5 |
| pclk insertion | 350 ps | 212.7 ps (flat) | top-route-5, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 560.4 to 606.6 ps at SS, `u_port0` and `u_port1` over (miss) | top-route-5, `make checks-flat` |
| aclk insertion | 420 ps | 681.5 ps at SS (miss), 408.3 ps at FF | top-route-5, `make checks-flat` |
| skew per domain | 80 ps | port 56.8 ps fclk and 20.9 ps pclk; top fclk 298.4 ps (miss), aclk 14.8 ps | top-route-5, `make checks-flat` |
| skew across the levels | 100 ps | 298.4 ps (miss) | top-route-5, `make checks-flat` |
| schedule offsets after routing | within 15 ps | transmit capture 75.3 ps for 70; macros -74.3 ps for -35 (miss) | top-route-5, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.47%, top 2.35% VDD and 2.60% VSS (miss), summed 2.82% and 3.06% (VSS miss) | signoff, `make checks-ir`, top-route-5 |
| power | none set | port 19.85 mW, top 268.2 mW with the ports (estimate) | signoff `power`, top-route-5 |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port | top-route-5, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's netlist and the top's netlist (12 unknown samples before 3071d77) | `make sims`, top-route-5 |

## What is closed and what is open

Closed: the specification and review tables (DR1 to DR13 and the second
review's R1 to R5), the Murphi models and the reference model (`make model`),
the RTL of both levels, the testbench (twelve runs with mutants and coverage in
CI), constraints of both modes at both levels, the port from synthesis to
GDS with its LEF, Liberty at three corners, netlist and SPEF, and the top's
layout flow from synthesis to GDS and its sign-off run.

Open, each with its figure in [signoff/pending](signoff/pending):

- The top's detailed route keeps 16 violations after sixteen passes of
  top-route-5 (163 at top-route-4): 15 rect-only shapes on the fclk trunk's
  double-width wires and one M5 spacing on it. The DRC deck has not been
  run on the top.
- Timing at the top (top-route-5, sign-off): functional setup -10.5 ps on 4
  fabric capture endpoints; hold -41.1 ps at SS from the link's error
  counters (fclk) into the register file's read data (aclk), and -44.9 ps
  at FF from `u_port2` into `u_link_control`. The slow corner's hold repair
  stops at its buffer cap. Flat timing misses setup by 211.4 ps from the
  band register into `u_port3`'s packer, which the port's Liberty view
  does not show.
- 319 pins over the slew limit at SS (worst 551 ps); fclk port-register
  skew 66.5 ps; aclk arrives at 681.5 ps against 420 ps; fclk reaches the
  flops of `u_port0` and `u_port1` at 606 ps against 600 ps; the spread of
  fclk at the top's registers is 298 ps; the macros' clock offset measures
  -74.3 ps for -35 ps; IR drop 2.35% VDD and 2.60% VSS at one receive-line
  macro against the top's 2% share, and 3.06% summed on VSS.
- The port misses the slew limit on 46 pins (port-route-4, worst 743 ps),
  on long nets inside it that the repairs pass on the kit's wire estimates;
  the ECO stage does not repair slew
  ([runs/d2d_port_route4.rst](runs/d2d_port_route4.rst)). A hold repair on
  the routed top was tried and stopped, since the router then took the
  whole top again ([runs/d2d_bridge_hold_eco.rst](runs/d2d_bridge_hold_eco.rst)).
- The top's utilization misses: its band and channels are wiring. No logic
  is added to reach a size.
- The new flow has not yet run `make signoff` from a clean checkout to the
  end: the port reached sign-off stage by stage, and the top's global
  route on its views misses setup by 126.9 ps at the credit pools.
- Four surviving top mutants are argued unobservable, and three port
  mutants (22, 96 and 103) are argued in
  [runs/bench_mutants.rst](runs/bench_mutants.rst); port mutant 97 is now
  caught.
- The top's outline misses the die area goal (117,513 um2 routed, 111,465
  um2 for the new outline, against 102,300 um2), and the views check finds
  the port's Liberty up to 358 ps optimistic where a slow edge reaches its
  pins.

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the port flow to global placement with its floorplan check, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, then `signoff run` on each and the own scripts (`make checks sims`), all run before it fails on a miss; about four hours at 10 threads, outside CI |
| `make port-views`, `make port-signoff` | the port to GDS with its hand-off views, and its sign-off run |
| `make top-gds`, `make top-signoff` | the top to GDS on the port's routed views, and its sign-off run with the DRC deck |
| `make handoff` | the hand-off views of both levels under build/handoff: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes, and the clock schedule with its measured offsets |
| `make checks`, `make checks-faults` | the own layout and timing scripts, the views check among them, and each seen to fail on a planted fault |
| `make sims`, `make sim-faults` | scan shift through every chain and the four-state reset simulation, and their planted faults |
| `make model` | the reference model's self-test and both Murphi models |
| `make lint` | Verilator lint of the whole RTL |
| `tests/run_fifo_depth.sh` | the partition at FIFO depths 3 and 6 with the pclk phase swept |

`make test` took about 14 minutes at 6 threads from an empty build on this
machine. `build/` holds every result and is rebuilt by `make` from the
committed files; a stage is redone when the content of its inputs changes.
