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

![routed top d2d_bridge, run top-10](runs/d2d_bridge_route.png)

**Release 1.0** is the design of commit 6674725, built by run clean-8,
`make signoff` from a clean checkout of that commit on an empty machine
([runs/make_signoff_clean8.rst](runs/make_signoff_clean8.rst)). The design
has changed since: commit fd3c9c0 changes the register file, for the
four-state reset miss of release 1.0, and the top's clock tree, and
commit 430be31 changes the top's flow (the clock gates' branches and early
leaf nets delayed to the mean, the scan_in wires repeated, the capture
chains and the divider's offset planned from the routed result of run
top-9). The figures below come from run **top-10**, `make signoff` of
430be31 with clean-8's port build, since no input of the port has changed
([runs/make_signoff_top10.rst](runs/make_signoff_top10.rst)). Its top was
placed from top-9's scan stage and judged at global route before the run
went on from there in the same checkout. It is not a release run. Neither
release 1.0 nor the current design is **signed off**; the open items stand
in [signoff/pending](signoff/pending) with their figures.

- The port `d2d_port` is clean-8's: its sign-off in top-10 gives **SIGNOFF
  PASS** (27 checks): setup +7.6 ps, hold +2.1 ps, no slew miss, deck,
  LVS, IR drop and clocks clean.
- The top `d2d_bridge` routes with no violation and passes structure,
  equivalence, LVS, power, IR drop, clocks (every register on a port path
  within 31.2 ps of the mean), the bench (19 runs), coverage, mutants,
  gate simulation and the rest listed below; hold is met at every corner.
  It stays open on setup at SS, -8.3 ps on 49 endpoints (-33.8 ps in
  all), the fabric's transmit inputs into their falling-edge capture
  registers, on one slew pin at 321 ps (320 allowed) and on the die area
  goal. Its sign-off reads FAIL only because the pending row of the
  clocks check, which now passes, was still listed; the row is removed.
- The own scripts pass on the port's utilization, channels, hold buffer
  shares (port 6.1%, top 9.8%), SLVT share, aclk insertion (372.0 ps),
  skew within each level (top fclk 66.1 ps, each port 79.8 ps), skew
  across the levels (94.2 ps at SS, 88.9 ps at FF), every schedule offset
  at both corners, flat hold at both corners in both modes, scan shift
  through every chain and the four-state reset of the RTL and of both
  levels' netlists. They miss on the top's utilization over the L
  (23.5%), fclk at the flops of `u_port0` and `u_port1` (600.7 and 600.1
  ps against 600), flat setup in func (-21.7 ps at SS, -2.8 ps at FF, on
  the same transmit inputs) and the views check (the top's ten fast lines
  end at AXI4-Lite inputs, to which its view gives no arc).
- Against top-9: the clocks check, the top's fclk skew (91.9 to 66.1 ps),
  the skew across the levels (129.0 to 94.2 ps) and the schedule offsets
  went from missing to passing; the top's setup went from -24.1 ps on
  `scan_in[8]` to -8.3 ps on the transmit capture inputs, whose offset
  now comes out at +76.8 ps against +70 planned, where +100.3 ps in
  top-9 met them.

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
pulse set a waiting restart that f0bdc2e had made possible. The port's
RTL is unchanged since 712862d.

## Targets and results

The figures come from run top-10 (commit 430be31, with clean-8's port),
and the runs are listed in [runs/](runs/README.rst); the port's figures
are clean-8's, which top-10's port sign-off repeated on the same
databases. The sign-off figures and the own scripts' are the run's own
(`make signoff` and its `make -k -j3 checks`). Timing is at the slow
corner in mode `func` for setup and at the fast corner for hold. Slack
that involves the SRAM rests on its typical-only view, and the top's
sign-off times the ports by their Liberty views, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | top-10, bench `test=workload` |
| tx latency, idle port | 13 cycles | 11 (with the band register) | top-10, bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | top-10, bench `test=latency` |
| coverage, lines and branches | 90% | 99.6% and 99.4% (port), 99.8% and 98.8% (top) | top-10, signoff `coverage` |
| mutants caught | 85% and 70% in control | port 29/30 and 18/20, top 27/30 and 19/20 | top-10, signoff `mutants` |
| port cells | an estimate, 27,426 at FIFO depth 3 in the specification | 27,426 synthesized, 35,900 placed | clean-8 |
| cells of both levels | about 113,000 placed | 115,106 logic cells (the top's 31,237 placed and four ports) | top-10, signoff |
| port outline | at most 12,100 um2 | 90 x 133.65 um, 12,028.5 um2 | clean-8 |
| top outline | at most 102,300 um2 | 400.032 x 278.64 um, 111,465 um2 (miss; three attempts, [runs/d2d_bridge_outline.rst](runs/d2d_bridge_outline.rst)) | top-10 |
| port setup and hold WNS, routed | 0 | +7.6 ps, +2.1 ps | clean-8, and top-10's port sign-off |
| top setup WNS, routed | 0 | -8.3 ps on 49 endpoints, the transmit capture inputs (miss) | top-10, signoff |
| top hold WNS, routed | 0 | met at every corner in both modes (+2.1 ps at FF) | top-10, signoff |
| flat setup and hold | 0 | setup -21.7 ps at SS and -2.8 ps at FF on the same inputs (miss); hold +2.1 ps at FF, +10.9 ps at SS; shift met | top-10, `make checks-flat` |
| slew | 320 ps | port: none over; top: 1 pin at SS, 321 ps, on a band wire into `u_port3` (miss) | top-10, signoff |
| port utilization | 58% | 59.0% routed | clean-8, `make checks-port` |
| top utilization over the L less the ports | 52% | 23.5% routed (miss) | top-10, `make checks-top` |
| channels between ports | at most 12 um | 10.224 um | top-10, `make checks-top` |
| routing and DRC | clean | 0 router violations at both levels; deck clean at the port and the top (230 of 1,148 windows) | top-10, signoff |
| LVS | clean | clean at both levels | top-10, signoff |
| SLVT share | at most 32% of cells | 0% port, 4.6% top | top-10, `make checks` |
| hold buffers | under 8% port, 10% top | 6.1% port, 9.8% top | top-10, `make checks` |
| registers on port paths | within 50 ps of the mean clock arrival | top: within 31.2 ps at every corner | top-10, signoff `clocks` |
| pclk insertion | 350 ps | 217.0 ps at SS | top-10, `make checks-flat` |
| fclk to partition flops | 600 ps, planned 450 to 550 | 591.0 to 600.7 ps at SS (miss at u_port0 and u_port1), 392.6 to 402.7 ps at FF | top-10, `make checks-flat` |
| aclk insertion | 420 ps | 372.0 ps at SS, 250.8 ps at FF | top-10, `make checks-flat` |
| skew per domain | 80 ps | port fclk 79.8 ps at SS, pclk 23.8 ps; top fclk 66.1 ps, aclk 6.8 ps | top-10, `make checks-flat` |
| skew across the levels | 100 ps | 94.2 ps at SS, 88.9 ps at FF | top-10, `make checks-flat` |
| schedule offsets after routing | within 15 ps | at SS transmit capture +76.8 for +70, credit return +152.6 for +150, macros -48.9 for -45, divider -309.2 for -320 ps; at FF +38.4, +86.3, -33.0 and -173.1 ps for +41, +87, -26 and -185 | top-10, `make checks-schedule` |
| IR drop | 3% per rail: 2% top, 1% port | port 0.44%; top 1.40%; summed 1.02% on VDD and 1.84% on VSS | top-10, signoff and `make checks-ir` |
| power, typical corner | none set | port 21.21 mW; top 271.1 mW with the four ports and the macros (estimate, typical-only SRAM view) | top-10, signoff `power` |
| Liberty against flat timing | within 10 ps on the ten worst boundary paths | 30 of 40 lines within 10 ps (port setup -4.2 to +0.4 ps, port hold +2.7 to +3.1 ps, top setup -3.6 to -3.8 ps); the top's ten worst hold paths at FF all end at AXI4-Lite inputs, to which its view gives no arc (miss) | top-10, `make checks-views` |
| scan chains | every chain shifts | both chains of the routed port, and all ten chains of the routed top with the routed port in each port; a cut chain caught | top-10, `make sims` |
| four-state reset | no control output unknown | none unknown on the RTL, the port's routed netlist and the top's synthesized netlist with the routed ports, together and staggered; planted faults caught at the RTL and at the top's netlist | top-10, `make sims` |

## What is closed and what is open

Closed: the specification and review tables, the Murphi models and the
reference model (`make model`), the RTL of both levels, the testbench
(twelve runs with mutants and coverage in CI), constraints of both modes at
both levels, both levels from synthesis to GDS with no router violation,
the port's own run (SIGNOFF PASS), the top's incremental ECO stage, LVS at
both levels, IR drop, the hold buffer shares, hold at every corner at the
top and in flat timing, the clocks check at the top, aclk's insertion, the
skew within each level and across the levels, every schedule offset,
scan shift through every chain, the four-state reset of both levels'
netlists, and the hand-off views (`make handoff` built every view of both
levels from top-10's databases in the run's checkout, in 4 min 51 s at 3
threads, after the run; for release 1.0 from clean-8's databases in a
second checkout of 6674725).

Open, each with its figure in [signoff/pending](signoff/pending):

- Top setup at SS, -8.3 ps on 49 endpoints, the fabric's transmit inputs
  into their falling-edge capture registers, with only the input buffer
  on the data path: their capture offset came out at +76.8 ps, within the
  schedule's +70 ps, where +100.3 ps met them in top-9. Flat timing misses
  on the same inputs (-21.7 ps), since it counts the fabric's budget from
  the mean over both levels. The next step is an offset planned at about
  +85 ps.
- One slew pin at 321 ps, at the end of a 117 um band wire from a BUFx5
  of the placement into `u_port3`.
- The views check: the top's Liberty views carry no AXI4-Lite arc, since
  `write_timing_model` keeps only clocks defined on ports and the view
  script deletes the divided clocks ahead of it (see
  [doc/integration.rst](doc/integration.rst)); at FF the ten worst
  boundary hold paths of flat timing end at AXI4-Lite inputs.
- The top's outline misses the die area goal (111,465 um2 against 102,300
  um2) after three attempts, and utilization over the L is 23.5% against
  52%: the band and channels are wiring, and no logic is added to reach a
  size.
- fclk reaches the flops of `u_port0` and `u_port1` at 600.7 and 600.1 ps
  at SS (600 allowed, 450 to 550 planned): the trunk to the ports is
  unchanged since clean-8, and the ports' flops lie 271 to 351 ps behind
  their pins.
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
