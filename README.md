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

![routed top d2d_bridge, run clean-8](runs/d2d_bridge_route.png)

**Release 1.0** is the design of commit 6674725, built by run clean-8,
`make signoff` from a clean checkout of that commit on an empty machine
([runs/make_signoff_clean8.rst](runs/make_signoff_clean8.rst)). Later
commits change only records, documents, pictures and a rule that makes a
picture's folder. The design is **not signed off**: neither level gives
SIGNOFF PASS in that run, and the open items below stand in
[signoff/pending](signoff/pending) with their figures.

- The port `d2d_port` routes with no violation, meets setup (+7.6 ps) and
  hold (+2.1 ps), has no slew miss, and passes the deck, LVS, IR drop and
  the clock checks (port skew 39.8 ps). Its sign-off in clean-8 fails on
  the record alone, which held clean-4's setup slack of 38.0 ps; the
  record is renewed from clean-8's port (commit 0e14ee6), on which
  `signoff run --record` gives SIGNOFF PASS.
- The top `d2d_bridge` routes with no violation and passes structure,
  LVS, the DRC deck (230 of 1,148 windows), IR drop, power, its record,
  the bench (19 runs), coverage, mutants and the clock checks. Its
  sign-off fails on the levels check, since the port's run in clean-8
  failed on its stale record, and stays open on setup -0.4 ps at SS on 1
  endpoint, hold -12.2 ps at FF on 15 endpoints at `u_port0`'s inputs
  (both fast ECO rounds kept their threshold swaps alone after router
  violations), 1 slew pin at 325.1 ps, and the die area goal.
- The own scripts miss on the top's utilization over the L (23.6%), aclk
  insertion (422.6 ps against 420), fclk at the flops of `u_port0` and
  `u_port1` (604.5 and 605.1 ps against 600), skew across the levels
  (171.4 ps at SS), the divider's schedule offset (-176.6 ps against
  -205), flat timing and the four-state reset simulation of the top's
  netlist; they pass on the port's utilization, channels, hold buffer
  shares (port 6.1%, top 10.0%), SLVT share, IR drop summed over the
  levels, skew within each level, the other three schedule offsets, scan
  shift and, for the first time, the views: both levels' Liberty lies
  within 10 ps of flat timing on all 40 lines.
- Against clean-6: the port's slew misses (6 pins) are gone and its
  clock latency fell from 346.9 to 296.8 ps; the top's slew pins fell
  from 5 to 1, flat setup from -97.5 to -78.1 ps and flat hold from -49.1
  to -30.1 ps, the ports' flops from 628 to 636 ps to 590 to 605 ps and
  aclk from 479.8 to 422.6 ps; the top's FF hold went from -3.6 ps on 2
  endpoints to -12.2 ps on 15, and the top's setup from +3.8 to -0.4 ps.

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

The figures come from run clean-8, `make signoff` from a clean checkout of
commit 6674725 (release 1.0), and the runs are listed in
[runs/](runs/README.rst). The sign-off figures are the run's own; the own
scripts' figures are `make checks` with the same commit's scripts on the
run's databases. Timing is at the slow corner in mode `func` for setup
and at the fast corner for hold. Slack that involves the SRAM rests on its
typical-only view, and the top's sign-off times the ports by their Liberty
views, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | clean-8, bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | clean-8, bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | clean-8, bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.8% and 98.8% (top) | clean-8, signoff `coverage` |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 28/30 and 19/20 | clean-8, signoff `mutants` |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized, 35,900 placed | clean-8 |
| cells of both levels | about 113,000 placed | 115,091 logic cells (the top's 31,276 placed and four ports) | clean-8, signoff |
| port outline | at most 12,100 um2 | 90 x 133.65 um, 12,028.5 um2 | clean-8 |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss; three attempts, [runs/d2d_bridge_outline.rst](runs/d2d_bridge_outline.rst)) | clean-8 |
| port setup and hold WNS, routed | 0 | +7.6 ps, +2.1 ps | clean-8, signoff |
| top setup WNS, routed | 0 | -0.4 ps on 1 endpoint (miss); met at TT and FF | clean-8, signoff |
| top hold WNS, routed | 0 | -12.2 ps at FF on 15 endpoints (miss); met at SS and TT | clean-8, signoff |
| flat setup and hold | 0 | setup -78.1 ps at SS on the fabric capture registers, hold -30.1 ps at FF (miss) | clean-8, `make checks-flat` |
| slew | 320 ps | port: none over; top: 1 pin at SS, 325.1 ps (miss) | clean-8, signoff |
| port utilization | 58% | 59.0% routed | clean-8, `make checks-port` |
| top utilization over the L less the ports | 52% | 23.6% routed (miss) | clean-8, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | clean-8, `make checks-top` |
| routing and DRC | clean | 0 router violations at both levels; deck clean at the port and the top (230 of 1,148 windows) | clean-8, signoff |
| LVS | clean | clean at both levels | clean-8, signoff |
| SLVT share | at most 32% of cells | 0% port, 3.6% top | clean-8, `make checks` |
| hold buffers | under 8% port, 10% top | 6.1% port, 10.0% top | clean-8, `make checks` |
| pclk insertion | 350 ps | 217.4 ps at SS | clean-8, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 589.8 to 605.1 ps at SS (miss at u_port0 and u_port1), 391.4 to 404.8 ps at FF | clean-8, `make checks-flat` |
| aclk insertion | 420 ps | 422.6 ps at SS (miss), 281.9 ps at FF | clean-8, `make checks-flat` |
| skew per domain | 80 ps | port fclk 79.8 ps at SS, pclk 23.8 ps; top fclk 75.3 ps, aclk 6.6 ps | clean-8, `make checks-flat` |
| skew across the levels | 100 ps | 171.4 ps at SS, 137.1 ps at FF (miss) | clean-8, `make checks-flat` |
| schedule offsets after routing | within 15 ps | transmit capture 84.3 for +70, credit return 139.6 for +150, macros -57.2 for -45 ps at SS, and all three at FF; divider -176.6 for -205 ps at SS and -94.2 for -119 at FF (miss) | clean-8, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.44%; top 0.67%; summed 1.10% on VDD and 1.95% on VSS | clean-8, signoff and `make checks-ir` |
| power, typical corner | none set | port 21.21 mW; top 271.2 mW with the four ports and the macros (estimate, typical-only SRAM view) | clean-8, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | all 40 lines within 10 ps: the port's hold at FF +2.5 to +2.9 ps and setup at SS -2.1 to -9.0 ps, the top's hold +5.1 ps and setup -3.4 to -3.7 ps against flat timing | clean-8, `make checks-views` |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port | clean-8, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL and on the port's routed netlist; the top's synthesized netlist with the routed ports shows `fdiN_lp_linkerror` unknown for about 6 ns after reset, together (551 of 3,799 samples) and staggered (597 of 3,802) (miss), and the planted fault of the top's run could not be planted on the new netlist (miss) | clean-8, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI), constraints of both modes at
both levels, both levels from synthesis to GDS with no router violation,
the port's own run (every check but the stale record, which is renewed),
the top's incremental ECO stage, the DRC deck and LVS at both levels, IR
drop, the hold buffer shares, skew within each level, three of the four
schedule offsets, scan shift through every chain, both levels' timing
views within 10 ps of flat timing, and the hand-off views
(`make handoff` built every view of both levels from clean-8's databases
in a second checkout of the same commit, in 6 min at 3 threads).

Open, each with its figure in [signoff/pending](signoff/pending):

- Top timing: setup -0.4 ps at SS on 1 fabric capture endpoint, hold
  -12.2 ps at FF on 15 endpoints at `u_port0`'s inputs; both fast ECO
  rounds left VDD and one signal net in router violation after their
  checks and kept their threshold swaps alone.
- Top slew: 1 pin at 325.1 ps.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after three attempts, and utilization over the L is 23.6% against
  52%: the band and channels are wiring, and no logic is added to reach a
  size.
- Clocks: the top's tree stage takes the ports' flops as 242 ps behind
  their fclk pin, where the port's Liberty gives 236.0 to 330.3 ps, so
  the ports' flops come 589.8 to 605.1 ps after the source (two ports over
  600 ps) and the levels spread over 171.4 ps at SS; aclk arrives at
  422.6 ps against 420 ps; the divider's offset is -176.6 ps against -205
  ps. A reading of clean-8's global-route database on the placement
  estimate (signal wire values) gave 135 ps on the 138 um channel wire
  from fclk's pin to the trunk's root, where the channel has no rows for
  a repeater; it read the ports' pins 67 ps later than the tree stage
  did, so it is a lead and not a measure.
- Flat timing misses on the fabric ports (setup -78.1 ps) and hold at FF
  (-30.1 ps), since its port budgets count from the mean fclk arrival over
  both netlists, which the ports' late flops raise.
- Four-state reset of the top's netlist: `fdiN_lp_linkerror` is unknown
  for about 6 ns after reset. Not read to its cause in a simulation. By
  reading the RTL: since f0bdc2e the register file's `restart_wait` and
  `clear_wait` take the command edge while `aclk_ready_seen` is low,
  where the edge was masked before; an aclk command register not yet
  reset (unknown, or any value at power-up) can then set a waiting
  restart that acts once `aclk_ready_seen` rises. The reset simulation's
  planted fault names a gate that the new netlist no longer has, so that
  check could not run. Not fixed: a fix changes the RTL again and needs
  a full run.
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
| `make signoff` | every level to GDS, then `signoff run` on the port and then the top with the simulations beside them, then the own scripts (`make checks`), all run before it fails on a miss; run clean-8 reached both GDS in 4 h 43 min and its sign-off runs in 5 h 49 min (port 6 threads, top 12), outside CI |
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
