Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and who were given only the requirements and the plan. Each finding
below was shown with a failing case. The fixes are part of the
specification. The last column names the model, test or run that covers
the finding, and whether it has been run. Runs named there are listed in
``runs/README.rst``. Bench runs are those of the sign-off of run
top-route-5, on the files of commit 16b2fdf.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - With three responses queued, a flit holding two responses is
       neither full nor free of waiting messages, so it never closes. With
       request credit at 0 and requests queued, responses and lines wait
       behind requests.
     - high
     - A flit closes as soon as every channel either has two messages in
       it or has no message both written into its buffer and covered by a
       credit.
     - Pipeline model of dispatch (``make model``). Its run ``pipe_dr1``
       passes and ``pipe_seed_close`` catches a flit held open by a
       channel without credit (``formal/dispatch_pipeline.rst``). Bench run
       ``test=credit_stall``, requests out of credit while the other
       channels flow, passes.
   * - DR2
     - The pool and slot loops start and end on the same registers, so an
       offset cannot help them. An offset inside the port repeats in all
       four copies and becomes hold debt at ``u_port0`` under the leg.
     - high
     - Both loops close in one cycle on their own (pre-summed returns,
       registered credit flags, precomputed slot positions). Offsets only
       on top-level registers and macro clock pins, each with the path
       that pays for it.
     - Placed timing of both loops with no offset (pool loop +318.7 ps,
       run top-port-views-2). Routed, the port's setup slack is +22.7 ps
       (port-route-3, sign-off) and the top misses setup only at four
       fabric capture registers (top-route-5, sign-off, estimate). The
       schedule then held two offsets, the transmit capture registers at
       +70 ps and the macros' clock pins at -35 ps. A third, the credit
       pools' sum registers at +150 ps, took the far ports' credit
       returns from -126.9 ps to +5.4 ps at the global route (run
       top-groute-7); the sum registers sit outside the pool's loop.
       Since then the macros' offset is planned at -45 ps (run
       top-tree-macro) and the divider's early clock is listed as a
       fourth offset, and each offset has a plan at the fast corner too.
       ``make checks-schedule`` after routing reads +75.3 ps, met, and
       -74.3 ps, a miss listed in
       ``signoff/pending`` (top-route-5). Hold-buffer shares 7.9% at the
       top and 5.8% in the port, within 10% and 8% (``make checks-top``
       and ``make checks-port``, top-route-5).
   * - DR3
     - With inbound traffic only, a credit flit goes out every 2 cycles,
       all four FDIs are busy, and a lone outbound line leaves at E19 to
       E20 against 13.
     - medium
     - At most one credit-only flit queued or sending, sent only when a
       count reaches 8 or on a 32-cycle timer.
     - Bench run ``test=inbound``: inbound traffic only, with 30 single
       outbound messages between, at most 11 cycles of transmit latency
       against 13. Passes.
   * - DR4
     - At FIFO depth 3 with a fixed two-entry offset, the read of an entry
       falls on its rewrite at phases near one cycle, corrupting beats at
       every start.
     - high
     - Read offset derived from the depth: one to two cycles after the
       write at depth 3, two to three at depths 4 to 6.
     - FIFO start test ``tests/run_fifo_depth.sh`` at depths 3 and 6 with
       the pclk phase swept over a cycle in 50 ps steps passes in all 40
       cases on the files of commit 4e6737e. No record of that run is
       kept in ``runs/``, and the sign-off's bench does not run the test.
       Bench run ``test=phase_sweep``, the same sweep at depth 3 with the
       top, passes.
   * - DR5
     - The FIFO start is one-way. Resetting the reading side alone
       restarts its pointer at a random distance from the writer and every
       later beat is corrupt.
     - high
     - Two-way start handshake, a reset on either side restarts both, a
       lap bit in each entry whose mismatch is a link error.
     - Bench runs ``test=reset_each``, each reset alone in mid-traffic,
       and ``test=reset_min``, a pclk reset in each of 24 cycles of the
       start after an fclk reset. Both pass. No test makes a lap bit
       mismatch, which cannot be made from outside the die, and the
       branch that records a transmit lap error
       (``rtl/port/port_link_ctrl.sv``, lines 62 and 63) is left
       uncovered by the bench.
   * - DR6
     - Each die decides its port set alone. One die drops a port, the
       other's drain waits for a flit that never comes, its queues
       overflow and both dies hang without an error.
     - high
     - Port set latched only at an init handshake, sender's port mask in
       slot 0 checked, drain timeout and queue overflow are link errors,
       a disabled port holds its link error asserted.
     - Message model with a port-set change (``msg_portset``, ``make
       model``, passes). Bench run ``test=ports``: port sets of three,
       one, two and four ports, a port disabled, and a link drop on one
       module in mid-traffic. Bench run ``test=errors``: a missing flit
       (drain timeout) and a receive overflow. Both pass.
   * - DR7
     - A link error stops one die only, and a restart reloads credits from
       a register whatever the far buffers hold, overflowing them or
       losing accepted messages.
     - high
     - Link errors driven onto ``fdi_lp_linkerror`` from the pclk side,
       also while fclk is in reset. Restart by init flits carrying
       sequence 0, the port mask and credits equal to the free receive
       entries. The specification states which messages are lost.
     - Message model of restart (``msg_link`` and ``msg_channels`` pass,
       ``msg_spec_capture`` and ``msg_spec_pending`` show the
       counterexamples of the other readings, ``make model``). Bench run
       ``test=credit_stall``: a restart with 100 of 128 lines unread on
       either die. Bench run ``test=reset_each``: each reset alone in
       mid-traffic, with ``fdiN_lp_linkerror`` checked during the fclk
       reset. Both pass. No bench run resets a die while the far die's
       buffers are full, and the message model leaves fclk resets out, so
       that case is not covered.
   * - DR8
     - The fclk reset stops aclk, so the register file keeps random values
       through reset and fclk logic reads them. A divider on a scan chain
       gives no aclk in shift.
     - medium
     - fclk logic uses register values only after a synchronized
       aclk-ready flag. AXI handshake outputs gated by the aclk reset.
       Divider register kept off the chains.
     - Four-state reset simulation (``make sim-reset``) on the RTL, the
       port's netlist and the top's synthesized netlist, and scan shift of
       all ten chains of the routed top, the aclk chain among them
       (``make sim-scan-top``). Both pass (top-route-5). The scan swap keeps
       the divider's register as it is (top-route-5, 5,077 flops swapped,
       the divider's kept, the four reset synchronizer flops skipped).
       Bench run ``test=reset_min``, all resets together from a
       random start, passes.
   * - DR9
     - A 90 x 90 um port holds about 10,400 scan flops at 47% alone and
       lands at 60 to 68%.
     - high
     - Port sized from its flop count, 90 x 105 um first, set from trial
       synthesis.
     - Trial synthesis count (``make port-synth``). The sign-off records
       of runs port-route-3 and clean-4 read 27,426 synthesized cells at
       depth 3 (``runs/signoff.csv``). The port floorplan
       (``flow/port/floorplan.tcl``) sizes the port from its cell area at
       58%. It placed at 57.7% (run port-depth3) and routed at 67.7% at
       90 x 114.75 um (``make checks-port``, port-route-3). Sized since
       from its routed cell area, the port is 90 x 133.65 um and routed at
       58.7% in run clean-4, within the check's 58 +/- 3%.
   * - DR10
     - Three macros stacked need 100.8 um in a 100 um leg, and eight line
       macros side by side need 133.8 um in 110 um.
     - high
     - Three rows of eight macro places, transmit west and receive east,
       mirrored pairs around 10 um logic columns, about 112 x 145 um.
     - Top floorplan check (``make top-check``). On the placed database
       of top-route-5 it finds the macros in mirrored pairs without
       overlap and the channels at 10.224 um, and fails on 206 fdi pins
       that the floorplan has moved clear of the M5 straps since commit
       865a69d. The leg is 112.32 x 123.12 um, its south zone given to the
       band. Read-path timing after placement +675.1 ps (run
       top-port-views-2), and met in the routed top's sign-off
       (top-route-5, estimate).
   * - DR11
     - The L less the ports leaves about 22,600 um2 for about 9,700 um2 of
       cells and macros, under 40% against 52%.
     - medium
     - Leg packed and band kept thin. The figure is measured over the L
       less the port outlines, and a miss is listed with its cause. No
       logic is added to reach it.
     - Top utilization over the L less the ports, 24.0% placed (``make
       top-check``) and 25.9% routed (``make checks-top``) in top-route-5,
       against 52%, a miss listed in ``signoff/pending``. The band grew to
       51.57 um to carry the east-west nets alone
       (``runs/d2d_bridge_band.rst``, ``runs/d2d_bridge_route3.rst``).
   * - DR12
     - A 20 um band of M2, M4 and M6 gives about 1,250 tracks for about
       1,600 east-west signals.
     - medium
     - The ports leave M6 to the top apart from their power straps. The
       band height and the split are decided from global-route
       congestion.
     - Global routes of the placed top (runs top-first, top-port-views-2
       and top-groute-3, ``runs/d2d_bridge_congestion.rst`` and
       ``runs/d2d_bridge_band.rst``). The router could not use M6 over the
       ports, so the band carries the nets alone. The port routes on M2 to
       M5 (port-route-3). The routed top overflows by 96 at the global
       route and keeps 16 router violations on the fclk trunk
       (top-route-5), a miss listed in ``signoff/pending``.
   * - DR13
     - The fabric output budget caps the top's fclk insertion at its
       fabric registers near 470 ps, so partition flops at 600 ps break
       the 100 ps skew across the levels.
     - low
     - Partition flops planned at 450 to 550 ps.
     - Insertion and cross-level skew script (``make checks-flat``) on
       the routed top (top-route-5). The partition flops read 560.4 to
       606.6 ps from the fclk port at the slow corner, over 600 ps at
       ``u_port0`` and ``u_port1``, and fclk spreads over 298.4 ps across
       the levels against 100 ps. Both are misses listed in
       ``signoff/pending``.

Second review
-------------

A second reading of the plan against the RTL gave the cases below. Each
row says whether the RTL was changed, was found to handle the case
already, or whether the case does not hold.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - R1
     - A pool loaded from the initial-credit register, or init credits on
       every port of the set, would advertise entries that the far receive
       buffers do not have, or count them up to four times, and overflow
       them after a restart.
     - high
     - Already handled. Only the init flit of the lowest port carries
       credits, the free entries capped by the register, and the pending
       returns are cleared in the cycle that samples them. The pool has no
       path from the register file, is held at 0 in ``ERROR`` and is
       cleared when a port leaves the candidate set in ``WAIT``.
     - Message model of restart (``msg_link``, ``make model``). Bench run
       ``test=credit_stall``, with 100 of 128 lines unread on either die
       at a restart (28 credits on the lowest port, none on the others),
       passes.
   * - R2
     - Modules that finish training more than 64 cycles apart are latched
       as a partial set. The late module stays out until the next restart,
       and the two dies can latch different sets.
     - medium
     - Fixed. In ``WAIT`` the set is latched after 64 stable cycles only
       when it equals the enabled ports, and after 4,096 stable cycles
       otherwise. The PHY modules of one die must come up less than 4,096
       cycles apart. The init timeout grows from 1,024 to 8,192 cycles, so
       that a die with fewer ports enabled waits in ``INIT`` for the other
       die's partial set instead of restarting it.
     - Bench run ``test=ports``: links up 200 to 500 cycles apart, one
       link held down, and dies with different ports enabled, passes.
       Message model (``msg_portset``), which leaves ``WAIT`` with any set
       that is not empty.
   * - R3
     - A die that is not yet enabled, or whose fclk is in reset, lets its
       links come up. The far die latches its set and sends init flits
       into receive FIFOs that do not run, so they are lost.
     - high
     - Already handled. A port asserts ``fdi_lp_linkerror`` while it is
       disabled, while its pclk reset is asserted and while the fclk side
       of its FIFOs does not run. The fclk copy of ``PORT_ENABLE`` is 0
       from the fclk reset until the register values are valid, so no
       link comes up before both dies are enabled.
     - Message model with a disabled port (``msg_portset``). Bench run
       ``test=ports``, with either die enabled 1,500 cycles after the
       other, passes.
   * - R4
     - An fclk reset asserted between edges reaches the divider's D input
       asynchronously through the reset synchronizer, which can break
       setup at the divider register and make aclk metastable or cut an
       aclk phase short.
     - high
     - Fixed. The divider takes its own copy of ``fclk_rst_n`` through a
       two-flop synchronizer in both assertion and release, and
       ``test_mode`` masks it. The minimum fclk reset grows to 10 cycles.
     - Bench run ``test=reset_each``, which asserts ``fclk_rst_n`` 50 ps
       after an fclk edge, and a check in every run that ``aclk_out``
       changes only on rising fclk edges. Both pass. RTL simulation cannot
       show a metastable divider, so the check is on the divider's
       structure, and the sign-off's ``crossings`` check passes on the
       entry for ``u_divider_sync`` (top-route-5). The 10-cycle reset is applied
       by ``test=reset_min`` and ``make sim-reset``, which pass.
   * - R5
     - The 710 fabric inputs have a minimum input delay of 0 into
       registers whose fclk arrives about 470 ps late. Each would need
       about 235 ps of hold delay at the fast corner, far beyond the
       top's 10% hold-buffer budget.
     - high
     - Fixed. The 707 transmit valid and data inputs are captured on the
       falling edge of fclk ahead of the existing logic, with no added
       cycle. The three receive readies decide a read in their own cycle,
       so they stay on the rising edge and get hold repair.
     - Setup and hold of the routed top (top-route-5, sign-off). Setup
       misses by 10.5 ps at four transmit capture registers
       (``fab_tx_rsp_valid``), and the worst hold misses lie on other
       paths. Both are listed in ``signoff/pending`` and are estimates.
       Bench run ``test=latency``, 11 cycles since the band register
       (commit 3071d77), passes.
