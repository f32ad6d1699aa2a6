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

![routed top d2d_bridge, run clean-4](runs/d2d_bridge_route.png)

The design is **not signed off**. `make signoff` ran uninterrupted from a
clean checkout of commit bc72aa2 (run clean-4,
[runs/make_signoff_clean4.rst](runs/make_signoff_clean4.rst)), and the
figures below are from it unless a row says otherwise:

- The port `d2d_port` gives **SIGNOFF PASS** (90 x 133.65 um, 58.7%
  utilized, setup +38.0 ps, hold +4.3 ps, no slew miss, clean by the router
  and the DRC deck), and its own scripts pass.
- The top `d2d_bridge` routes with no router violation and passes the DRC
  deck, LVS, IR drop, clocks and the levels check. Setup is met at every
  corner. Its sign-off fails on hold at TT and FF (-19.5 ps at FF), 94 slew
  pins, the die area goal, and on `aclk_out`, which had two drivers in the
  written netlist. The last is fixed in the tree stage since commit 5586faa
  and not yet routed; the same layout with the stray net renamed (clean-4n)
  passes the structure check, and the flat scripts were run on it. Four
  pending rows and the record that clean-4 made stale failed too; they
  are removed and renewed since.
- `make handoff` built every view of both levels from clean-4n.
- Release 1.0 is not made: the top is not closed, and no clean-checkout
  run has been made of the commits after bc72aa2.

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

The figures come from run clean-4, `make signoff` from a clean checkout of
commit bc72aa2, and the runs are listed in [runs/](runs/README.rst). The
flat rows come from `make checks` on clean-4n, the same layout with one
unloaded net renamed by `flow/top/eco_aclk_out.tcl`, since the flat scripts
could not map the doubly driven `aclk_out` of clean-4. Timing is at the slow
corner in mode `func` for setup and at the fast corner for hold. Slack that
involves the SRAM rests on its typical-only view, and the top's sign-off
times the ports by their Liberty views, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.6% and 98.5% (top) | signoff `coverage`, clean-4 |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | signoff `mutants`, clean-4 |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized, 35,505 placed | clean-4 |
| top's own cells (plan) | 17,000 | 13,574 synthesized, 31,822 placed | clean-4 |
| port outline | at most 12,100 um2 | 90 x 133.65 um, 12,028.5 um2 | clean-4 |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss) | clean-4 |
| port setup and hold WNS, routed | 0 | +38.0 ps, +4.3 ps (extracted) | clean-4, signoff |
| top setup WNS, routed | 0 | +0.48 ps in func, met at every corner; `scan_out` is timed in shift only | clean-4, signoff |
| top hold WNS, routed | 0 | +3.67 ps at SS; -9.7 ps at TT (17 endpoints) and -19.5 ps at FF (46 endpoints) (miss) | clean-4, signoff |
| flat setup and hold | 0 | setup -50.1 ps at SS (`fclk_rst_n` into `u_port0`, fabric capture at about -40 ps) and -4.1 ps at FF; hold -19.5 ps at FF (miss) | clean-4n, `make checks-flat` |
| slew | 320 ps | port: no pin over; top: 94 pins at SS, worst 486 ps (miss) | clean-4, signoff |
| port utilization | 58% | 58.7% routed | clean-4, `make checks-port` |
| top utilization over the L less the ports | 52% | 23.6% routed (miss) | clean-4, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | clean-4, `make checks-top` |
| routing and DRC | clean | 0 router violations and 0 deck violations at both levels | clean-4, signoff |
| LVS | clean | clean at both levels | clean-4, signoff |
| SLVT share | at most 32% of cells | 0% port, 3.1% top | clean-4, `make checks` |
| hold buffers | under 8% port, 10% top | 5.6% port, 10.4% top (miss) | clean-4, `make checks` |
| pclk insertion | 350 ps | 215.5 ps at SS | clean-4n, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 565.8 to 578.4 ps at SS | clean-4n, `make checks-flat` |
| aclk insertion | 420 ps | 508.9 ps at SS (miss), 327.8 ps at FF | clean-4n, `make checks-flat` |
| skew per domain | 80 ps | port fclk 70.4 ps, pclk 29.7 ps; top aclk 13.3 ps, top fclk 233.9 ps (miss) | clean-4n, `make checks-flat` |
| skew across the levels | 100 ps | 293.5 ps at SS (miss) | clean-4n, `make checks-flat` |
| schedule offsets after routing | within 15 ps | SS: transmit capture 78.8 ps for 70, credit return 151.7 ps for 150, macros -21.6 ps for -35; FF: 43.7 and 91.9 ps (miss), macros -21.0 ps | clean-4n, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.47%, top 1.10%; summed 1.48% VDD and 1.56% VSS | clean-4, signoff and `make checks-ir` |
| power, typical corner | none set | port 20.98 mW, top 270.7 mW with the ports and macros (estimate) | clean-4, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | port: data pins within 11.2 ps, but `fclk_rst_n` 376 to 400 ps and `scan_in` 105 to 222 ps optimistic; top: 22.6 ps optimistic at `fab_tx_dat_data` (setup), 16 ps at `fab_rx_dat_data` (hold), 606 ps at `fclk_rst_n` (miss) | clean-4n, `make checks-views` |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port | clean-4, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's routed netlist and the top's synthesized netlist with the routed ports, together and staggered | clean-4, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI), constraints of both modes at
both levels, the port from synthesis to sign-off (SIGNOFF PASS), and the
top's flow from synthesis to GDS with its incremental ECO stage, its
sign-off run with the DRC deck, and the hand-off views of both levels
(`make handoff`).

Open, each with its figure in [signoff/pending](signoff/pending):

- Hold at the top: -19.5 ps at FF and -9.7 ps at TT. The ECO stage's fast
  round repaired it on its estimate, but its route kept one violation after
  two checks (and after three, run clean-4-eco3), so the round kept the
  routed database as it was. The slow corner's hold repair stops at its
  buffer cap, and hold buffers are 10.4% of the top's cell area.
- 94 slew pins at the top, nearly all inputs of placement repair buffers in
  the band's bottom rows, driven over 100 to 140 um. The global route's
  estimate already shows them, and the top repairs only threshold swaps
  after its global route.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after two attempts; a third, the ports' pins on M6 inside their
  outline, has not been made. Utilization over the L is 23.6% against 52%:
  the band and channels are wiring, and no logic is added to reach a size.
- Clocks: aclk arrives at 508.9 ps against 420 ps, the top's fclk registers
  spread over 233.9 ps against 80 ps, and the levels over 293.5 ps against
  100 ps. The transmit-capture and credit-return offsets are delay chains
  built at SS and measure 43.7 and 91.9 ps at FF.
- Flat timing misses setup by 50.1 ps at SS, from `fclk_rst_n` into
  `u_port0`'s reset input, and by about 40 ps at the fabric capture
  registers, which the top's sign-off passes on the port's Liberty view.
  The flat script counts the input delays from the mean fclk arrival over
  both netlists (530.8 ps on the worst path), sign-off from the top's
  registers (514.3 ps at the tree stage). The views check finds the port's
  Liberty 376 to 400 ps optimistic at `fclk_rst_n` and the top's 22.6 ps
  optimistic at its fabric inputs; the cause in the models is not read.
- `aclk_out` had two drivers in clean-4's netlist. The tree stage now
  removes the stray buffer (commit 5586faa); no routed run has this fix
  yet.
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
| `make signoff` | every level to GDS, then `signoff run` on each and the own scripts (`make checks sims`), all run before it fails on a miss; run clean-4 took 5 h 45 min, 3 h 37 min of it to both GDS (port 6 threads, top 12), outside CI |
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
