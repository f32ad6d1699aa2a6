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

![routed top d2d_bridge, run clean-9](runs/d2d_bridge_route.png)

**Release 1.0** is the design of commit 6674725, built by run clean-8,
`make signoff` from a clean checkout of that commit on an empty machine
([runs/make_signoff_clean8.rst](runs/make_signoff_clean8.rst)). The design
has changed since: commit fd3c9c0 changes the register file and the top's
clock tree, commit 430be31 the top's flow, and commits f8f8893 and b8183f3
the RTL of both levels, their constraints and the top's flow (see RTL
freeze below). The figures below come from run **clean-9**
([runs/make_signoff_clean9.rst](runs/make_signoff_clean9.rst)): `make
signoff` from a clean checkout of commit 54a1cd1 on an empty build, with
the thread count fixed at 12 a level by the make files. The session that
ran it ended during the top's sign-off run, and the last two commands of
`make signoff` were run again in the same build, which rebuilt no stage.
Its layout is the one that run top-14 recorded
([runs/make_signoff_top14.rst](runs/make_signoff_top14.rst)): the top's
record check passed, and every figure of the own scripts equals top-14's.
Commits since 54a1cd1 change a test script outside the flow and the
documents only. It is not a release run. Neither release 1.0 nor the
current design is **signed off**; the open items stand in
[signoff/pending](signoff/pending) with their figures.

- The port `d2d_port` gives **SIGNOFF PASS** (27 checks, run clean-9):
  setup +24.9 ps, hold +0.3 ps, no slew miss, deck, LVS, IR drop and
  clocks clean. Its tree stage repairs hold on the fdi data inputs counted
  from its pclk pin, as the top counts them, so the port's own cells now
  carry its pclk tree's delay there (hold buffer share 6.3%).
- The top `d2d_bridge` passes routing (no router violation), electrical
  (no slew or capacitance miss), structure, equivalence, crossings,
  clocks, LVS, the deck, power, IR drop, the bench, coverage, mutants, gate
  simulation, the record and the rest, and hold is met at every corner
  (+2.3 ps at FF); the worst slew is 319.1 ps at SS against 320 ps. It
  gives SIGNOFF OPEN (27 passed; open: slack, goals). It
  stays open on:
  - Setup at SS, -434.4 ps on 4 endpoints, all on the paths from
    `scan_en` into the ports' `scan_en` pins. The port's own budget lets
    its internal `scan_en` tree take most of the cycle, so no wire meets
    both levels' budgets.
  - The die area goal (111,465 um2 against 102,300 um2), as in every run
    since clean-4.
- The own scripts pass on fclk at the ports' flops (549.5 to 554.7 ps at
  SS against 600), the hold buffer shares (port 6.3%, top 6.5%),
  utilization of the port (59.0%), channels, SLVT shares, the schedule
  offsets, skew within each level and across the levels, aclk and pclk
  insertion, flat hold at both corners in both modes, flat shift, scan
  shift through every chain and the four-state reset. They miss on flat
  setup in `func` on the `scan_en` paths, the views check (25 of 40 lines)
  and the top's utilization over the L (22.4%).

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
A third change, at commit fd3c9c0, to the same register file: the fclk
side takes no command edge before its first edge out of the fclk reset,
when aclk restarts, since until then the command pulses hold their values
from before the reset or from power-up. The reason is a failing test: the
four-state reset simulation of the top's netlist showed
`fdiN_lp_linkerror` unknown after reset in run clean-8, where an unknown
pulse set a waiting restart that f0bdc2e had made possible. A fourth
change, at commits f8f8893 (the port) and b8183f3 (the top), mends four
faults, each with a test that failed on the old RTL and passes now:

- Dispatch closes flits at least two cycles apart, the spacing of the far
  die's drain. Two bridges back to back overflowed a receive queue under
  legal traffic (`tests/run_bridge_pair.sh`, 9 of 28 runs failed).
- `WAIT` takes a set only when it equals the last cycle's, since the
  stable count still held the old set's length in the cycle of a change
  (bench `test=late_link`).
- A port starts a flit only while its transmit FIFO's reader runs and
  drops the rest of a flit cut by a pclk reset, so that no tail beat
  reaches the FDI after the reset (bench `test=reset_flit`,
  `tests/run_port_reset_flit.sh`).
- The fclk side takes no command edge before aclk's first edge after an
  fclk reset, which it now reads from the divider's own synchronizer
  (`tests/run_command_release.sh`).

The same commit takes the fabric's transmit inputs straight into the
rising-edge input registers at E0 and removes the falling-edge capture
stage and its offset, since the fabric port's budgets count from the mean
fclk arrival, at which the fabric is clocked, and scan_en is now free in
`func`, so that its 20% budget times a path (see the specification,
Clocks and modes).

## Targets and results

The figures come from run clean-9 (both levels, described above), and the
runs are listed in [runs/](runs/README.rst). The sign-off figures and the
own scripts' are the run's own (`make signoff`'s port run, `make -k -j2
signoff-top signoff-sims` and `make -k -j3 checks`). Timing is
at the slow corner in mode `func` for setup and at the fast corner for
hold. Slack that involves the SRAM rests on its typical-only view, and the
top's sign-off times the ports by their Liberty views, so both are
estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | clean-9, bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register); 12 with a busy port | clean-9, bench `test=latency` and `test=inbound` |
| credit latency | 11 cycles | 8 (upper bound) | clean-9, bench `test=latency` |
| two bridges back to back | no link error | none in 28 runs of steady traffic and events | `tests/run_bridge_pair.sh` at 1a137e1 |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.8% and 98.8% (top) | clean-9, signoff `coverage` |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | clean-9, signoff `mutants` |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,498 synthesized, 36,029 placed | clean-9, signoff |
| cells of both levels | about 113,000 placed | 113,983 logic cells (the top's 27,623 placed and four ports) | clean-9, signoff |
| port outline | at most 12,100 um2 | 90 x 133.92 um, 12,052.8 um2 | clean-9, signoff |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss; three attempts, [runs/d2d_bridge_outline.rst](runs/d2d_bridge_outline.rst)) | clean-9 |
| port setup and hold WNS, routed | 0 | +24.9 ps, +0.3 ps | clean-9, signoff |
| top setup WNS, routed | 0 | -434.4 ps on 4 endpoints, `scan_en` into the ports' pins (miss) | clean-9, signoff |
| top hold WNS, routed | 0 | met at every corner in both modes (+2.3 ps at FF) | clean-9, signoff |
| flat setup and hold | 0 | setup -521.7 ps at SS and -112.6 ps at FF in `func` (miss); hold +0.3 ps at FF, +19.4 ps at SS; shift met | clean-9, `make checks-flat` |
| slew | 320 ps | none over at either level | clean-9, signoff |
| port utilization | 58% | 59.0% routed | clean-9, `make checks-port` |
| top utilization over the L less the ports | 52% | 22.4% routed (miss) | clean-9, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | clean-9, `make checks-top` |
| routing and DRC | clean | 0 router violations and the deck clean at both levels | clean-9, signoff |
| LVS | clean | clean at both levels | clean-9, signoff |
| SLVT share | at most 32% of cells | 0% port, 4.3% top | clean-9, `make checks` |
| hold buffers | under 8% port, 10% top | 6.3% port, 6.5% top | clean-9, `make checks` |
| registers on port paths | within 50 ps of the mean clock arrival | passes at the top, the 24 scheduled sum registers named | clean-9, signoff `clocks` |
| pclk insertion | 350 ps | 218.0 ps at SS | clean-9, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 549.5 to 554.7 ps at SS, 364.9 to 369.5 ps at FF | clean-9, `make checks-flat` |
| aclk insertion | 420 ps | 339.2 ps at SS, 233.6 ps at FF | clean-9, `make checks-flat` |
| skew per domain | 80 ps | port fclk 70.8 ps at SS, pclk 26.5 ps; top fclk 48.1 ps, aclk 5.8 ps | clean-9, `make checks-flat` |
| skew across the levels | 100 ps | 75.9 ps at SS, 63.1 ps at FF | clean-9, `make checks-flat` |
| schedule offsets after routing | within 15 ps | at SS credit return +156.8 for +150, macros -78.8 for -75, divider -299.4 for -300 ps; at FF +92.2, -50.2 and -164.7 ps for +87, -44 and -174 | clean-9, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.47%; top 0.93%; summed 1.41% on VDD and 1.11% on VSS | clean-9, signoff and `make checks-ir` |
| power, typical corner | none set | port 21.10 mW; top 267.1 mW with the four ports and the macros (estimate, typical-only SRAM view) | clean-9, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | 25 of 40 lines within 10 ps: at SS the five `scan_en` lines read 57.1 to 86.1 ps more setup slack in the views than in flat timing; at FF ten AXI4-Lite inputs have no hold arc in the top's view (miss) | clean-9, `make checks-views` |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port; a cut chain caught | clean-9, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's routed netlist and the top's synthesized netlist with the routed ports, together and staggered; planted faults caught at the RTL and at the top's netlist | clean-9, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI, and five testbenches of
its own outside the sign-off bench, among them two bridges back to back),
constraints of both modes at both levels, both levels from synthesis to
GDS, the port's own run (SIGNOFF PASS), the top's incremental ECO stage,
LVS, the deck and the router's violations at both levels, slew, IR drop,
hold at every corner at the top and in flat timing, the hold buffer shares
of both levels, the schedule offsets at both corners, aclk's and pclk's
insertion, fclk's insertion to the ports' flops, the skew within each
level and
across the levels, scan shift through every chain, the four-state reset
of both levels' netlists, and the hand-off views of both levels, built by
`make handoff` from run clean-9's databases.

Open, each with its figure in [signoff/pending](signoff/pending):

- Setup into the ports' `scan_en` pins, -434.4 ps at SS, and flat setup
  on the same paths: the port's own `scan_en` budget (20% outside, from
  its flops' mean) and the top's (20% at the die's pin) cannot both hold.
  The next step is a port budget that leaves the top its wire, with the
  port built again.
- Liberty against flat timing: the `scan_en` lines at SS and the AXI4-Lite
  inputs at FF, which the top's view gives no hold arc.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after three attempts, and utilization over the L is 22.4% against
  52%: the band and channels are wiring, and no logic is added to reach a
  size.
- Four surviving top mutants are argued unobservable, and port mutants 22,
  96 and 103 are argued in [runs/bench_mutants.rst](runs/bench_mutants.rst).

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, `make tests-rtl`, the port flow to global placement with its floorplan check, and `signoff run --early` at both levels |
| `make signoff` | every level to GDS, then `signoff run` on the port and then the top with the simulations beside them, then the own scripts (`make checks`), all run before it fails on a miss; outside CI (run clean-9 reached both GDS in 5 h 55 min). The make files fix the placer's and router's thread count at 12 a level, the count at which the record in `runs/signoff.csv` was made; a build at another count (`make TOP_THREADS=N`) gives another layout, which the record check fails |
| `make port-views`, `make port-signoff` | the port to GDS with its hand-off views, and its sign-off run |
| `make top-gds`, `make top-signoff` | the top to GDS on the port's routed views, and its sign-off run with the DRC deck |
| `make handoff` | after `make signoff`, whose parasitics it takes: the hand-off views of both levels under build/handoff: GDS, LEF, Liberty and SPEF at three corners, netlist, SDC of both modes, and the clock schedule with its measured offsets |
| `make top-eco-fault`, `make top-eco-slew-fault` | after `make top-eco`: the ECO stage's route check on a planted short, and its slew round on a planted slew miss, each seen to catch it |
| `make checks`, `make checks-faults` | the own layout and timing scripts, the views check among them, and each seen to fail on a planted fault |
| `make sims`, `make sim-faults` | scan shift through every chain and the four-state reset simulation, and their planted faults |
| `make model` | the reference model's self-test and both Murphi models |
| `make lint` | Verilator lint of the whole RTL |
| `make tests-rtl` | the testbenches outside the sign-off bench, in `make test`: `tests/run_fifo_depth.sh` (the partition at FIFO depths 3 and 6 with the pclk phase swept), `tests/run_port_reset_flit.sh`, `tests/run_bridge_pair.sh` (two bridges back to back), `tests/run_command_release.sh` and `tests/run_reset_access.sh` |

`make test` took about 18 minutes at 6 threads from an empty build on this
machine (commit ac04b55). `build/` holds every result and is rebuilt by `make` from the
committed files; a stage is redone when the content of its inputs changes.
`flow/top/eco_aclk_out.tcl` is kept outside the build: it mends a routed
top built before commit 5586faa, such as run clean-4's, and a top built
since does not need it. The top's views are written by
`scripts/handoff/top_view.tcl` with `scripts/derate_model.tcl` since commit
dcdcd7f, which also takes the top's `scan_en` (bounded into the pclks and
timed against fclk).
