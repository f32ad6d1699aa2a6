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

![routed top d2d_bridge, run clean-6](runs/d2d_bridge_route.png)

The design is **not signed off**, and release 1.0 is not made. The latest
`make signoff` from a clean checkout is run clean-6, commit d1a8347
([runs/make_signoff_clean6.rst](runs/make_signoff_clean6.rst)); the
figures below come from it unless a row names another run:

- The port `d2d_port` routes with no violation, meets setup (+32.4 ps)
  and hold (+5.1 ps), lies within 2% of its record, and passes the deck and
  LVS. Its sign-off fails on 6 slew pins (worst 339.3 ps), all loads of
  one BUFx6f net that the global route's estimate had under the limit.
  The ECO stage repairs slew since commit 6fd76be (run port-eco-slew on
  this run's port: 6 pins to 0, no router violation), not yet in a full
  run.
- The top `d2d_bridge` routes with no violation and passes structure,
  LVS, the DRC deck, IR drop, power, its record and the clock checks;
  setup is met at every corner (+3.8 ps at SS) and hold at SS and TT. It
  misses hold at FF by 3.6 ps on 2 endpoints (-15.3 ps on 151 in clean-5),
  5 slew pins at SS (82 in clean-5) and the die area goal, and its levels
  check fails while the port's run fails.
- Changes since clean-6, judged on clean-5's or clean-6's databases and
  not yet in a full run: the ports' clock root buffers at their pins (run
  port-root-route: mean routed fclk insertion 358.4 to 294.4 ps), aclk's
  tree straight from its clock buffer (run aclk-tree-2: 496.1 to 404.5 ps
  at the tree stage), the derates carried into the timing views (run
  views-derate), the views' setup and hold values as tables over the
  input's transition with the reset bounds free of clock latency and the
  fast views' outputs at their early delay (run views-clean6), the
  port's ECO slew repair, the flat and views checks setting aside gate
  inputs that case analysis holds dead, and the top's ECO stage trying
  threshold swaps before new cells (run clean-6-eco on this run's routed
  top: slew pins at SS 5 to 0, and the 2 hold endpoints met, but 5 others
  left at FF, worst -2.34 ps, on the flow's extraction, since both fast
  rounds gave way to their swaps).
- Release 1.0 waits for a full run with these changes. clean-6's own
  views miss flat timing on 30 lines at both levels; rebuilt with the
  current scripts they miss on 6, all on the port's outputs at SS (up to
  -13.6 ps), where the port's fclk pin carried the wire to its root buffer
  (run views-clean6).

**RTL freeze** is declared at commit 712862d. A later RTL change needs a
reason from a report, a review or a failing test. One change has been made
since, at commit 3071d77, to the top only, for two such reasons: the band
register to the far ports (`u_band`, the spare transmit cycle that the plan
held), since the routed top missed setup by 386.5 ps on the transmit bus to
`u_port3` (run top-route-2), and a four-cycle wait before the fclk side
samples the aclk-ready flag, since the four-state reset simulation of the
top's netlist showed `fdiN_lp_linkerror` unknown after reset. A second
change, at commit f0bdc2e, to the top's register file only: a COMMAND
restart or clear written before the fclk side has seen the aclk-ready
flag (the first aclk edge after an aclk reset, the first edges after an
fclk reset) now waits for the flag and then acts, where it was answered
OKAY and dropped. The reason is a failing test: bench test `reset_access`
writes COMMAND in the first cycle after each reset, as the specification
requires an access to be taken there, and failed 3 times on the old RTL.
The port's RTL is unchanged since 712862d.

## Targets and results

The figures come from run clean-6, `make signoff` from a clean checkout of
commit d1a8347, and the runs are listed in [runs/](runs/README.rst). The
sign-off figures are the clean run's own. The own scripts' figures are
the clean run's own `make checks`, with d1a8347's scripts. Timing is at
the slow corner in mode `func` for setup and at the fast corner for hold.
Slack that involves the SRAM rests on its typical-only view, and the top's
sign-off times the ports by their Liberty views, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.6% and 98.5% (top) | clean-6, signoff `coverage` |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | clean-6, signoff `mutants` |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized, 36,003 placed | clean-6 |
| cells of both levels | about 113,000 placed | 115,052 logic cells (the top's 31,098 placed and four ports) | clean-6, signoff |
| port outline | at most 12,100 um2 | 90 x 133.65 um, 12,028.5 um2 | clean-6 |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss; three attempts, [runs/d2d_bridge_outline.rst](runs/d2d_bridge_outline.rst)) | clean-6 |
| port setup and hold WNS, routed | 0 | +32.4 ps, +5.1 ps | clean-6, signoff |
| top setup WNS, routed | 0 | +3.8 ps in func, met at every corner | clean-6, signoff |
| top hold WNS, routed | 0 | -3.6 ps at FF on 2 endpoints (miss); met at SS and TT | clean-6, signoff |
| flat setup and hold | 0 | setup -97.5 ps at SS on the fabric capture registers, hold -49.1 ps at FF on the receive data outputs (miss) | clean-6, `make checks-flat` |
| slew | 320 ps | port: 6 pins at SS, worst 339.3 ps; top: 5 pins at SS, worst 374.2 ps (miss) | clean-6, signoff |
| port utilization | 58% | 59.1% routed | clean-6, `make checks-port` |
| top utilization over the L less the ports | 52% | 23.5% routed (miss) | clean-6, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | clean-6, `make checks-top` |
| routing and DRC | clean | 0 router violations at both levels; deck clean at the port (36 of 126 windows) and the top (230 of 1,148 windows) | clean-6, signoff |
| LVS | clean | clean at both levels | clean-6, signoff |
| SLVT share | at most 32% of cells | 0% port, 3.2% top | clean-6, `make checks` |
| hold buffers | under 8% port, 10% top | 6.3% port, 8.6% top | clean-6, `make checks` |
| pclk insertion | 350 ps | 210.8 ps at SS | clean-6, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 628.0 to 636.2 ps at SS (miss), 410.2 to 417.5 ps at FF | clean-6, `make checks-flat` |
| aclk insertion | 420 ps | 479.8 ps at SS (miss), 300.7 ps at FF | clean-6, `make checks-flat` |
| skew per domain | 80 ps | port fclk 102.7 ps at SS (miss), pclk 23.3 ps; top fclk 63.0 ps, aclk 11.7 ps | clean-6, `make checks-flat` |
| skew across the levels | 100 ps | 206.2 ps at SS, 154.0 ps at FF (miss) | clean-6, `make checks-flat` |
| schedule offsets after routing | within 15 ps | every offset at both corners: SS transmit capture 84.8 for +70, credit return 155.2 for +150, macros -45.3 for -45, divider -204.4 for -205 ps | clean-6, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.42% VDD, 0.44% VSS; top 0.74% VDD, 1.01% VSS; summed 1.17% and 1.45% | clean-6, signoff and `make checks-ir` |
| power, typical corner | none set | port 21.23 mW; top 271.5 mW with the four ports and the macros (estimate, typical-only SRAM view) | clean-6, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | port: hold at FF within 4.9 to 6.9 ps, setup misses at `fclk_rst_n` (+457 ps, the bypass gate), `scan_in` (+164 ps) and receive outputs (-12.5 ps); top: +15.8 ps on hold at its receive outputs and +21.4 ps on setup at its fabric inputs (miss). Rebuilt with the current scripts on the same databases, 34 of 40 lines pass, and the port's outputs at SS miss by -10.1 to -13.6 ps ([runs/views_clean6.rst](runs/views_clean6.rst)) | clean-6, `make checks-views`; views-clean6 |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port | clean-6, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's routed netlist and the top's synthesized netlist with the routed ports, together and staggered | clean-6, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI), constraints of both modes at
both levels, both levels from synthesis to GDS with no router violation,
the top's incremental ECO stage, the sign-off runs with the DRC deck, the
clock schedule (every offset within 15 ps at both corners), the hold
buffer shares, and the hand-off views of both levels (`make handoff`, built
from clean-6's checkout in 3 min; its timing views lack the derates, which
the views of run views-clean6 carry).

Open, each with its figure in [signoff/pending](signoff/pending):

- Slew: 6 pins in the port on one net, 5 at the top. The port's ECO stage
  repairs slew since 6fd76be. The same repair in the top's ECO stage left
  2 nets in router violation after three checks and fell back (run
  top-eco-slew), so the top's flow is unchanged.
- Hold at the top: -3.6 ps at FF on 2 endpoints, where both fast ECO
  rounds took their new cells out again for router violations.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after three attempts; the third, the ports' pins on M6 inside their
  outline, overflowed at the global route by 2,876 at a 37 um band.
  Utilization over the L is 23.5% against 52%: the band and channels are
  wiring, and no logic is added to reach a size. Edge pins with the
  abstract's M6 obstructions dropped overflowed by 1,566 at the goal's
  band, a lead not yet followed.
- Clocks: the ports' flops take fclk at up to 636.2 ps against 600 ps,
  their fclk spreads over 102.7 ps, and the levels over 206.2 ps. The
  ports' root buffers stood at the centre of their sinks, 72 um from the
  fclk pin; they stand at the pins since 186938f. aclk arrives at 479.8 ps
  against 420 ps; its tree is rebuilt since c5c0486.
- Flat timing misses on the fabric ports, since its port budgets count
  from the mean fclk arrival over both netlists, which the ports' late
  flops raise, while the top's sign-off counts from its own registers.
- The views miss flat timing on the port's receive and credit outputs at
  SS, by up to -13.6 ps on clean-6's databases with the current scripts
  (run views-clean6): the view lumps the 30.9 fF of wire between the
  port's fclk pin and its root buffer, which stand together since
  186938f.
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
| `make signoff` | every level to GDS, then `signoff run` on the port and then the top with the simulations beside them, then the own scripts (`make checks`), all run before it fails on a miss; run clean-6 reached both GDS in 3 h 52 min and ended in 5 h 44 min (port 6 threads, top 12), outside CI |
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
