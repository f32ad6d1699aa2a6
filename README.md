# Droitwich-D2D die-to-die bridge

The die-to-die bridge of a compute chiplet joins the fabric's streaming port
(request 128, response 64 and line 512 bits, each way) to four UCIe modules of
16 lanes, in 256-byte flits dealt to the modules in strict rotation. It is
built in ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C) as two
levels: the partition `d2d_port` (slot packer, unpacker, mesochronous FIFOs),
placed four times, and the top `d2d_bridge` (22 SRAM macros of channel
buffers, credit pool, dispatch, drain, AXI4-Lite registers, clock divider).
The specification is in [doc/specification.rst](doc/specification.rst), the
ports and registers in [doc/interface.rst](doc/interface.rst), the design
review in [doc/design_review.rst](doc/design_review.rst) and the notes for
chip integration in [doc/integration.rst](doc/integration.rst).

![routed top d2d_bridge, run clean-5](runs/d2d_bridge_route.png)

The design is **not signed off**. The latest `make signoff` from a clean
checkout is run clean-5, commit c76e214
([runs/make_signoff_clean5.rst](runs/make_signoff_clean5.rst)); the figures
below come from it unless a row names another run:

- The port `d2d_port` routes with no violation and meets setup (+34.9 ps)
  and hold (+6.0 ps), but its sign-off fails on 5 slew pins (worst 393.6
  ps) and on its record. Its tree stage mirrored one cell more than in run
  clean-4, which had given SIGNOFF PASS on the same files, and the global
  route's slew loop then ended with misses, three of them on one tie net.
  The flow gives each tie load its own tie cell and makes up to five slew
  passes since commit 02db681 (run port-tie: no miss on the route's
  estimate); the port has not been routed with it.
- The top `d2d_bridge` routes with no router violation and passes
  structure (``aclk_out`` has one driver since commit 5586faa), LVS, IR drop
  and the clock checks, and meets setup at every corner (+4.2 ps at SS).
  Its sign-off fails on hold at FF (-15.3 ps, 151 endpoints) and TT (-5.5
  ps), 82 slew pins at SS (worst 527 ps), the die area goal and the power
  record, and on levels, because the run's new tail signed off the top
  beside the port; `make signoff` runs them one after the other again since
  commit 6bca26a. The DRC deck passes on 230 of 1,148 windows.
- Changes made since clean-5 and judged at global route or on clean-4's
  databases, not yet in a full run: slew repair after the top's global
  route (run top-groute-slew: 90 pins to 0 on the estimate), the ECO stage's
  corner marks on M2 to M7, three route checks and a second fast round
  (run clean-4-eco4: FF hold -19.5 to -14.6 ps on the flow's extraction),
  the macro tree without its 26 ps allowance (run top-tree-macro: 1,788 SS
  hold buffers in place of 2,642), and a clock schedule with a plan at each
  corner and the divider's early clock listed.
- Release 1.0 is not made: neither level is closed.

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

The figures come from run clean-5, `make signoff` from a clean checkout of
commit c76e214, and the runs are listed in [runs/](runs/README.rst). The
sign-off figures are the clean run's own, and the own scripts' figures
come from `make checks` at commit 02db681 on clean-5's databases, since
the schedule changed after c76e214. Timing is at the slow corner
in mode `func` for setup and at the fast corner for hold. Slack that
involves the SRAM rests on its typical-only view, and the top's sign-off
times the ports by their Liberty views, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.6% and 98.5% (top) | signoff `coverage`, clean-4 |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | signoff `mutants`, clean-4 |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized, 36,981 placed | clean-5 |
| top's own cells (plan) | 17,000 | 13,574 synthesized, 31,784 placed | clean-5 |
| port outline | at most 12,100 um2 | 90 x 133.65 um, 12,028.5 um2 | clean-5 |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss) | clean-5 |
| port setup and hold WNS, routed | 0 | +34.9 ps, +6.0 ps (extracted) | clean-5, signoff |
| top setup WNS, routed | 0 | +4.2 ps in func, met at every corner; `scan_out` is timed in shift only | clean-5, signoff |
| top hold WNS, routed | 0 | -5.5 ps at TT (12 endpoints) and -15.3 ps at FF (151 endpoints) (miss) | clean-5, signoff |
| flat setup and hold | 0 | setup -106.5 ps at SS, hold -55.6 ps at FF, both at the fabric ports (miss) | clean-5, `make checks-flat` |
| slew | 320 ps | port: 5 pins at SS, worst 393.6 ps; top: 82 pins at SS, worst 527.4 ps (miss) | clean-5, signoff |
| port utilization | 58% | 60.0% routed | clean-5, `make checks-port` |
| top utilization over the L less the ports | 52% | 23.7% routed (miss) | clean-5, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | clean-5, `make checks-top` |
| routing and DRC | clean | 0 router violations at both levels; deck: 0 at the port on 36 of 126 windows (clean-5), 0 at the top on 230 of 1,148 windows (clean-5) | signoff |
| LVS | clean | clean at both levels | clean-5, signoff |
| SLVT share | at most 32% of cells | 0% port, 5.5% top | clean-5, `make checks` |
| hold buffers | under 8% port, 10% top | 7.4% port, 10.3% top (miss) | clean-5, `make checks` |
| pclk insertion | 350 ps | 215.0 ps at SS | clean-5, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 622.1 to 637.7 ps at SS (miss) | clean-5, `make checks-flat` |
| aclk insertion | 420 ps | 494.8 ps at SS (miss), 313.8 ps at FF | clean-5, `make checks-flat` |
| skew per domain | 80 ps | port fclk 92.8 ps (miss), pclk 29.9 ps; top fclk 86.9 ps (miss), aclk 12.5 ps | clean-5, `make checks-flat` |
| skew across the levels | 100 ps | 233.6 ps at SS (miss) | clean-5, `make checks-flat` |
| schedule offsets after routing | within 15 ps | SS: transmit capture 84.7 ps for +70, credit return 141.7 ps for +150, divider -191.1 ps for -205; macros -20.5 ps for the new plan of -45 (miss, built for -35) | clean-5, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.42%, top 1.04%; summed 1.21% VDD and 1.46% VSS | clean-5, signoff and `make checks-ir` |
| power, typical corner | none set | port 21.55 mW, top 187.1 mW with the ports and macros (estimate; 270.7 mW in clean-4, cause not read) | clean-5, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | not measured on clean-5; on clean-4n the port's view 376 to 400 ps optimistic at `fclk_rst_n` and 105 to 222 ps at `scan_in`, the top's 22.6 ps at its fabric inputs (miss) | clean-4n, `make checks-views` |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port | clean-5, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's routed netlist and the top's synthesized netlist with the routed ports, together and staggered | clean-5, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI), constraints of both modes at
both levels, both levels from synthesis to GDS with no router violation,
the top's incremental ECO stage, the sign-off runs with the DRC deck, and
the hand-off views of both levels (`make handoff`, last built from clean-4n).

Open, each with its figure in [signoff/pending](signoff/pending):

- The port's slew: clean-5's port did not repeat clean-4's, which passed
  on the same files. Its tree stage mirrored one cell more, and its global
  route stage ended with misses, three on a tie net shared by both reset
  synchronizers. The tie cells and the slew passes are changed since (run
  port-tie), not yet routed. The port's fclk skew (92.8 ps) and insertion
  (up to 637.7 ps) moved with it.
- Hold at the top: -15.3 ps at FF and -5.5 ps at TT. clean-5's ECO fast
  round kept two route violations and fell back. The round is changed
  since (run clean-4-eco4), with two endpoints left on clean-4's layout.
  Hold buffers are 10.3% of the top's cell area; without the macro tree's
  allowance the SS repair took a third fewer buffers (run top-tree-macro).
- 82 slew pins at the top, in the band's bottom rows. The global route
  stage now repairs slew (run top-groute-slew), not yet routed.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after two attempts; a third, the ports' pins on M6 inside their
  outline, has not been made. Utilization over the L is 23.7% against 52%:
  the band and channels are wiring, and no logic is added to reach a size.
- Clocks: aclk arrives at 494.8 ps against 420 ps, 71 ps of it in the
  tree builder's delay buffers. The divider's early clock is listed in the
  schedule since commit 978cbf5, so it counts as a scheduled offset and not
  as skew (68.3 ps at the top on clean-4n, 86.9 ps on clean-5). The
  levels spread over 233.6 ps, since the ports' flops take fclk about 150
  ps after the top's registers.
- Flat timing misses at the fabric ports because its port budgets count
  from the mean fclk arrival over both netlists, which the ports' late
  flops raise, while the top's sign-off counts from its own registers; and
  at `fclk_rst_n` on the scan reset bypass gate, which `test_mode` holds
  constant in func ([runs/d2d_bridge_clock_reading.rst](runs/d2d_bridge_clock_reading.rst)).
  The views check was not run on clean-5.
- The port's record fails on clean-5 (cell area, power, wire length), since
  its port differs from the recorded clean-4.
- Four surviving top mutants are argued unobservable, and three port
  mutants (22, 96 and 103) are argued in
  [runs/bench_mutants.rst](runs/bench_mutants.rst).

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the port flow to global placement with its floorplan check, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, then `signoff run` on the port and then the top with the simulations beside them, then the own scripts (`make checks`), all run before it fails on a miss; run clean-4 took 5 h 45 min, 3 h 37 min of it to both GDS (port 6 threads, top 12), outside CI |
| `make port-views`, `make port-signoff` | the port to GDS with its hand-off views, and its sign-off run |
| `make top-gds`, `make top-signoff` | the top to GDS on the port's routed views, and its sign-off run with the DRC deck |
| `make handoff` | after `make signoff`, whose parasitics it takes: the hand-off views of both levels under build/handoff: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes, and the clock schedule with its measured offsets |
| `make checks`, `make checks-faults` | the own layout and timing scripts, the views check among them, and each seen to fail on a planted fault |
| `make sims`, `make sim-faults` | scan shift through every chain and the four-state reset simulation, and their planted faults |
| `make model` | the reference model's self-test and both Murphi models |
| `make lint` | Verilator lint of the whole RTL |
| `tests/run_fifo_depth.sh` | the partition at FIFO depths 3 and 6 with the pclk phase swept |

`make test` took about 14 minutes at 6 threads from an empty build on this
machine. `build/` holds every result and is rebuilt by `make` from the
committed files; a stage is redone when the content of its inputs changes.
