Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and who were given only the requirements and the plan. Each finding
below was shown with a failing case. The fixes are part of the
specification. The last column names the model, test or run that covers
the finding, and whether it has been run. Runs named there are listed in
``runs/README.rst``. Bench runs are those of the top's sign-off in run
top-9 (commit fd3c9c0), in which every run of the bench passed on the RTL
and on the top's synthesized and final netlists (19 of 19 items). The
register file and the bench changed before that run for DR8, whose row
names the runs that cover the change. Model runs (``make model``) are those recorded in
``formal/link_message.rst`` and ``formal/dispatch_pipeline.rst``, made
with the model files of commit 45daf32, which are unchanged since, and
were run again by ``make model`` on commit ddd5885 (Rumur 2025.02.02, two
threads, 446 s), with the same state counts on every passing run. The
models are not part of ``make signoff`` or CI.
Figures that rest on the SRAM's typical-only view or on the port's
Liberty view are estimates.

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
     - Pipeline model of dispatch: ``pipe_dr1`` passes and
       ``pipe_seed_close`` catches a flit held open by a channel without
       credit. Bench run ``test=credit_stall``, requests out of credit
       while the other five channel directions flow at 100%, passes in
       clean-6.
   * - DR2
     - The pool and slot loops start and end on the same registers, so an
       offset cannot help them. An offset inside the port repeats in all
       four copies and becomes hold debt at ``u_port0`` under the leg.
     - high
     - Both loops close in one cycle on their own (pre-summed returns,
       registered credit flags, precomputed slot positions). Offsets only
       on top-level registers and macro clock pins, each with the path
       that pays for it.
     - Placed timing of both loops with no offset: pool loop +318.7 ps
       (run top-port-views-2, estimate). The credit pools' sum
       registers, outside the loop, took a +150 ps offset, which moved
       the global route's worst setup from -126.9 ps at those registers
       to -20.9 ps on another path (run top-groute-7, estimate). Routed
       in clean-6, the port meets setup by +32.4 ps and the top by +3.8
       ps at SS in their sign-off runs, the top's figure an estimate.
       The schedule holds four offsets, all on top-level registers and
       macro clock pins, and ``make checks-schedule`` finds each within
       15 ps of its plan at both corners in clean-6 (SS: transmit
       capture 84.8 ps for +70, credit sums 155.2 for +150, macros -45.3
       for -45, divider -204.4 for -205). Hold-buffer shares 6.3% in the
       port and 8.6% at the top, within 8% and 10% (``make checks-port``
       and ``make checks-top``, clean-6).
   * - DR3
     - With inbound traffic only, a credit flit goes out every 2 cycles,
       all four FDIs are busy, and a lone outbound line leaves at E19 to
       E20 against 13.
     - medium
     - At most one credit-only flit queued or sending, sent only when a
       count reaches 8 or on a 32-cycle timer.
     - Bench run ``test=inbound``: inbound traffic only, with 30 single
       outbound messages between, at most 11 cycles of transmit latency
       against 13, with 155 of 185 flits credit-only. Passes in clean-6.
   * - DR4
     - At FIFO depth 3 with a fixed two-entry offset, the read of an entry
       falls on its rewrite at phases near one cycle, corrupting beats at
       every start.
     - high
     - Read offset derived from the depth: one to two cycles after the
       write at depth 3, two to three at depths 4 to 6.
     - FIFO start test ``tests/run_fifo_depth.sh`` at depths 3 and 6 with
       the pclk phase swept over a cycle in 50 ps steps passed in all 40
       cases on the files of commit 4e6737e, and again in all 40 on
       commit 139366e (Verilator, 9 s). Neither ``make signoff`` nor CI
       runs the test. Bench run ``test=phase_sweep``, the same sweep at depth 3
       with the top, passes in clean-6. Depth 6 is not built.
   * - DR5
     - The FIFO start is one-way. Resetting the reading side alone
       restarts its pointer at a random distance from the writer and every
       later beat is corrupt.
     - high
     - Two-way start handshake, a reset on either side restarts both, a
       lap bit in each entry whose mismatch is a link error.
     - Bench runs ``test=reset_each``, each reset alone in mid-traffic,
       and ``test=reset_min``, a pclk reset in each of 24 cycles of the
       FIFO start after an fclk reset and an fclk reset in each of 16
       cycles after a pclk reset. Both pass in clean-6. No test makes a
       lap bit mismatch, which cannot be made from outside the die, and
       the branch that records a transmit lap error
       (``rtl/port/port_link_ctrl.sv``, lines 62 and 63) is the only code
       of the port that the bench leaves uncovered in clean-6.
   * - DR6
     - Each die decides its port set alone. One die drops a port, the
       other's drain waits for a flit that never comes, its queues
       overflow and both dies hang without an error.
     - high
     - Port set latched only at an init handshake, sender's port mask in
       slot 0 checked, drain timeout and queue overflow are link errors,
       a disabled port holds its link error asserted.
     - Message model with a port-set change (``msg_portset``, passes).
       Bench run ``test=ports``: port sets of three, one, two and four
       ports, a port disabled, and a link drop on one module in
       mid-traffic. Bench run ``test=errors``: a missing flit (drain
       timeout) and a receive overflow. Both pass in clean-6. The model
       leaves out the second receive queue entry, so it has no queue
       overflow.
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
       counterexamples of the other readings). Bench run
       ``test=credit_stall``: a restart with 100 of 128 lines unread on
       either die. Bench run ``test=reset_each``: each reset alone in
       mid-traffic, with ``fdiN_lp_linkerror`` checked during the fclk
       reset. Both pass in clean-6. No bench run resets a die while the
       far die's buffers are full, and the message model leaves fclk
       resets out, so that case is not covered. The model's passing runs
       take a data flit that reaches a port in ``INIT`` before its init
       flit as an immediate link error, where the RTL queues it and ends
       the handshake by a receive queue overflow or the init timeout
       (specification, Link rules). No run covers the RTL's outcome.
   * - DR8
     - The fclk reset stops aclk, so the register file keeps random values
       through reset and fclk logic reads them. A divider on a scan chain
       gives no aclk in shift.
     - medium
     - fclk logic uses register values only after a synchronized
       aclk-ready flag. AXI handshake outputs gated by the aclk reset.
       Divider register kept off the chains.
     - Four-state reset simulation (``make sim-reset``) on the RTL, the
       port's routed netlist and the top's synthesized netlist with the
       routed ports, and scan shift of all ten chains of the routed top,
       the aclk chain among them (``make sim-scan-top``). Both pass in
       clean-6. The scan swap keeps the divider's register as it is
       (clean-6: 5,077 flops swapped, the divider's kept, the four reset
       synchronizer flops skipped). Bench run ``test=reset_min``, all
       resets together from a random start, passes in clean-6. A restart
       written on the first aclk edge after an aclk reset, or on the
       first edges after an fclk reset, was answered OKAY and dropped
       while the flag was not yet seen (``tests/run_reset_access.sh``, 3
       failures on the RTL of clean-6 and clean-7). The command now waits
       for the flag, and bench run ``test=reset_each`` ends with those
       writes; it passes in the sign-off bench (run clean-8). That change
       let a command pulse that was unknown before aclk's first edge after
       the fclk reset set a waiting restart, and the four-state reset
       simulation of the top's netlist failed in clean-8
       (``fdiN_lp_linkerror`` unknown). The fclk side now takes no command
       edge before its first edge out of the fclk reset (commit fd3c9c0),
       and in run top-9 the four-state reset simulation passes on the
       RTL and on both levels' netlists, and the sign-off bench passes.
   * - DR9
     - A 90 x 90 um port holds about 10,400 scan flops at 47% alone and
       lands at 60 to 68%.
     - high
     - Port sized from its flop count, 90 x 105 um first, set from trial
       synthesis.
     - Trial synthesis count (``make port-synth``): 27,426 cells at depth
       3 in runs port-route-3, clean-4 and clean-6. The port floorplan
       (``flow/port/floorplan.tcl``) sizes the port from its cell area at
       58%. It placed at 57.7% (run port-depth3) and routed at 67.7% at
       90 x 114.75 um (``make checks-port``, port-route-3). Sized since
       from its routed cell area, the port is 90 x 133.65 um and routed at
       59.1% in clean-6 (``make checks-port``), within the check's
       58 +/- 3%.
   * - DR10
     - Three macros stacked need 100.8 um in a 100 um leg, and eight line
       macros side by side need 133.8 um in 110 um.
     - high
     - Three rows of eight macro places, transmit west and receive east,
       mirrored pairs around 10 um logic columns, about 112 x 145 um.
     - Top floorplan check (``make top-check``), last run on the placed
       database of top-route-5, whose leg of three rows of eight was
       112.32 x 123.12 um: the macros in mirrored pairs without overlap,
       the channels at 10.224 um, and a failure on 206 fdi pins that the
       floorplan had moved clear of the M5 straps since commit 865a69d.
       The leg has two rows of twelve places since run top-outline-1
       (200.016 x 88.56 um). No run of ``make top-check`` on it is
       recorded, and ``make signoff`` does not run it. On clean-6 the sign-off's
       ``macros`` check finds no overlap and no macro off the grid or
       outside the die, and ``make checks-top`` the channels at 10.224 um.
       Read-path timing after placement +675.1 ps (run top-port-views-2,
       estimate), and setup met at every corner in clean-6's sign-off
       (estimate).
   * - DR11
     - The L less the ports leaves about 22,600 um2 for about 9,700 um2 of
       cells and macros, under 40% against 52%.
     - medium
     - Leg packed and band kept thin. The figure is measured over the L
       less the port outlines, and a miss is listed with its cause. No
       logic is added to reach it.
     - Top utilization over the L less the ports, 23.5% routed (``make
       checks-top``, clean-6) against 52%, a miss listed in
       ``signoff/pending``. The band grew to 51.57 um to carry the
       east-west nets alone (``runs/d2d_bridge_band.rst``,
       ``runs/d2d_bridge_route3.rst``), and is 52.11 um with the two-row
       leg.
   * - DR12
     - A 20 um band of M2, M4 and M6 gives about 1,250 tracks for about
       1,600 east-west signals.
     - medium
     - The ports leave M6 to the top apart from their power straps. The
       band height and the split are decided from global-route
       congestion.
     - Global routes of the placed top (runs top-first, top-port-views-2
       and top-groute-3, ``runs/d2d_bridge_congestion.rst`` with its
       congestion map, and ``runs/d2d_bridge_band.rst``). The router
       could not use M6 over the ports, so the band carries the nets
       alone. In clean-6 the port routes below M6, the top's global
       route overflows by 113, and the detailed route of both levels
       ends with no router violation (sign-off ``routing``).
   * - DR13
     - The fabric output budget caps the top's fclk insertion at its
       fabric registers near 470 ps, so partition flops at 600 ps break
       the 100 ps skew across the levels.
     - low
     - Partition flops planned at 450 to 550 ps.
     - Insertion and cross-level skew script (``make checks-flat``) on
       the routed top of clean-6. The partition flops read 628.0 to
       636.2 ps from the fclk port at the slow corner, over 600 ps at
       every port, and fclk spreads over 206.2 ps across the levels at SS
       and 154.0 ps at FF against 100 ps. Both are misses listed in
       ``signoff/pending``. The ports' clock root buffers stand at their
       pins since commit 186938f (run port-root-route on clean-5's port:
       mean routed fclk insertion in the port from 358.4 to 294.4 ps),
       not yet in a full run.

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
     - Message model of restart (``msg_link``, passes). The model holds
       an init flit's credits with its port's flag until ``RUN``, where the
       RTL adds them to the pool at once and clears the pool in ``WAIT``
       when a port drops out. Bench run ``test=credit_stall``, with 100 of
       128 lines unread on either die at a restart (28 credits on the
       lowest port, none on the others), passes in clean-6.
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
       link held down, and dies with different ports enabled, passes in
       clean-6. Message model (``msg_portset``, passes), which leaves
       ``WAIT`` with any set that is not empty and has no timers.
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
     - Message model with a disabled port (``msg_portset``, passes).
       Bench run ``test=ports``, with either die enabled 1,500 cycles
       after the other, passes in clean-6.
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
       changes only on rising fclk edges. Both pass in clean-6. RTL
       simulation cannot show a metastable divider, so the check is on the
       divider's structure, and the sign-off's ``crossings`` check passes
       on the entry for ``u_divider_sync`` in clean-6. The 10-cycle reset
       is applied by ``test=reset_min`` and ``make sim-reset``, which pass
       in clean-6.
   * - R5
     - The 710 fabric inputs have a minimum input delay of 0 into
       registers whose fclk arrives about 470 ps late. Each would need
       about 235 ps of hold delay at the fast corner, far beyond the
       top's 10% hold-buffer budget.
     - high
     - Resolved by the timing reference. The fabric port's budgets count
       from the mean fclk arrival at the top's registers, and the fabric
       is clocked there, so the premise of a fabric clocked from the
       source does not hold. A falling-edge capture stage with a 70 ps
       late offset was built first and met setup only by a few ps in
       routed runs. It is removed, and the 707 transmit valid and data
       inputs go straight into the rising-edge input registers at E0,
       with ordinary hold repair, as the three receive readies had.
     - Run top-13: the transmit inputs meet setup and hold at every
       corner. Their hold repair took 1,143 of the top's 2,854 hold
       cells, and the top's hold share is 7.5%, under its 10%, since the
       ports now carry the fdi inputs' hold delay. Both figures are
       estimates.
