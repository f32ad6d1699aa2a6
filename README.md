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

![placed top: ports in blue, macros in orange, logic in green](runs/d2d_bridge_place.png)

The design is **not signed off**. It is placed at full size at both levels
with scan flops in; clock trees, routing, GDS and the full `signoff` run are
not done yet.

## Targets and results

The RTL has not changed since commit fd4d572, and the bench figures are from
commit 78e70a9. The placement figures name their run in [runs/](runs/README.rst),
made by the flow of commit 5f665d2 (port) and the top flow as last committed. Timing is at the slow corner in mode
`func` after detailed placement with ideal clocks. Slack that involves the
SRAM rests on its typical-only view, and slack at the top against the ports
rests on the port's timing model from placement, so both are estimates.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, four ports | 99.9% | 100% | bench `test=workload` |
| tx latency, idle port | 13 cycles | 10 | bench `test=latency` |
| credit latency | 11 cycles | 8 (upper bound) | bench `test=latency` |
| port cells (plan) | 24,000 | 27,426 synthesized at FIFO depth 3 | `make port-synth` |
| top's own cells (plan) | 17,000 | 10,648 synthesized | `make top-synth` |
| port setup WNS, placed | within 50 ps of 0 | +105.6 ps | port-depth3 |
| top setup WNS, placed | within 50 ps of 0 | +75.4 ps (estimate) | top-port-views-2 |
| port utilization | 58% | 57.7% (90 x 114.75 um) | port-depth3 |
| top utilization over the L less the ports | 52% | 29.7% (miss) | top-port-views-2 |
| channels between ports | at most 12 um | 10.224 um | top-port-views-2 |
| SLVT share | at most 32% of cells | 0% port, 4.3% top | placement reports |
| global-route overflow at the top | none | 55,978 total overflow (10 iterations) | top-port-views-2 |
| hold, skew, insertion, IR drop, DRC, LVS | see the specification | not run | |

## What is closed and what is open

Closed in this state: the specification and review table, the Murphi models
and the reference model (`make model`), the RTL of both levels, the testbench
(twelve runs, mutants and coverage), constraints of both modes at both levels,
and the flow from synthesis to detailed placement at both levels on the
designed floorplan.

Open:

- The top's global route still overflows. With the return bus chained the
  cuts carry about 1,575 nets, but the router keeps to the band and the
  notch edge instead of M6 further south over the ports, see
  [runs/d2d_bridge_congestion.rst](runs/d2d_bridge_congestion.rst).
- The port is larger than planned (27,426 cells against 24,000 at the
  smallest FIFO depth, so its die is 114.75 um high against the plan's 105).
- The top's utilization misses 52%, as the design review expected: the band
  and the channels are wiring. No logic is added to reach it.
- The scan chains are not stitched: scan flops are swapped in, with scan
  enable and scan input tied until the stitch stage exists.
- Clock trees, the skew schedule, routing, hold at the fast corner, GDS,
  hand-off views at both corners and the whole `signoff` run are not done.
  The project's own scripts for flat timing, skew, insertion, schedule
  offsets, hold-buffer share, IR drop split, scan flush and the four-state
  reset simulation are not written yet.

- The top is placed against the port's views written with ideal clocks at
  three corners (+75.4 ps). An earlier model written from the port before
  its clock tree had put over 1 ns of clock tree delay into the top's
  paths ([runs/d2d_bridge_port_views.rst](runs/d2d_bridge_port_views.rst)).
  The placement step rebuilds the return bus's ORs as a chain from
  `u_port3` westward, which the RTL does not express yet.
- Each Murphi counterexample of a specification reading (init credits
  counted twice, pending returns cleared late, a data flit ahead of its
  port's init flit) has no bench run of its own yet.

Every miss of the sign-off checks that have been run, and of the project's
own figures, stands in [signoff/pending](signoff/pending).

## Building and testing

The tools are the machine's: `signoff` (the project's sign-off), OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME` with its ASAP7 platform, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout and rumur (Debian package).

| command | what it does |
|---|---|
| `make test` | the test command of CI: `signoff run --only lock,design,bench,coverage,mutants` at both levels, the port flow to global placement with its floorplan check, and `signoff run --early` at both levels |
| `make model` | the reference model's self-test and both Murphi models |
| `make lint` | Verilator lint of the whole RTL |
| `make port-place`, `make top-place` | synthesis to detailed placement of each level |
| `make port-check`, `make top-check` | floorplan and scan targets of the placed level |
| `tests/run_fifo_depth.sh` | the partition at FIFO depths 3 and 6 with the pclk phase swept |

`make test` took 11 minutes at 6 threads from an empty build on this machine.
`build/` holds every result and is rebuilt by `make` from the committed files.
A stage is redone when the content of its inputs changes.
