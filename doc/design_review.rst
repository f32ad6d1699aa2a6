Design review
=============

The plan was reviewed before design work by engineers who had no part in
it and who were given only the requirements and the plan. Each finding
below was shown with a failing case. The fixes are part of the
specification. The last column names the model, test or run that covers
the finding, and whether it has been run.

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
     - Pipeline model of dispatch. Bench run with one channel out of
       credit while the others flow.
   * - DR2
     - The pool and slot loops start and end on the same registers, so an
       offset cannot help them. An offset inside the port repeats in all
       four copies and becomes hold debt at ``u_port0`` under the leg.
     - high
     - Both loops close in one cycle on their own (pre-summed returns,
       registered credit flags, precomputed slot positions). Offsets only
       on top-level registers and macro clock pins, each with the path
       that pays for it.
     - Placed timing of both loops with no offset, and after the top's
       tree one offset only, on the transmit capture registers. Hold-buffer
       share script run after the tree (13.3% at the top, a miss); schedule
       check after routing not yet run.
   * - DR3
     - With inbound traffic only, a credit flit goes out every 2 cycles,
       all four FDIs are busy, and a lone outbound line leaves at E19 to
       E20 against 13.
     - medium
     - At most one credit-only flit queued or sending, sent only when a
       count reaches 8 or on a 32-cycle timer.
     - Bench run with inbound-only traffic and one outbound message.
   * - DR4
     - At FIFO depth 3 with a fixed two-entry offset, the read of an entry
       falls on its rewrite at phases near one cycle, corrupting beats at
       every start.
     - high
     - Read offset derived from the depth: one to two cycles after the
       write at depth 3, two to three at depths 4 to 6.
     - FIFO start test at depths 3 and 6 with the pclk phase swept over a
       cycle in 50 ps steps.
   * - DR5
     - The FIFO start is one-way. Resetting the reading side alone
       restarts its pointer at a random distance from the writer and every
       later beat is corrupt.
     - high
     - Two-way start handshake, a reset on either side restarts both, a
       lap bit in each entry whose mismatch is a link error.
     - Bench runs of each reset alone in mid-traffic and of resets in each
       cycle of the handshake.
   * - DR6
     - Each die decides its port set alone. One die drops a port, the
       other's drain waits for a flit that never comes, its queues
       overflow and both dies hang without an error.
     - high
     - Port set latched only at an init handshake, sender's port mask in
       slot 0 checked, drain timeout and queue overflow are link errors,
       a disabled port holds its link error asserted.
     - Message model with a port-set change. Bench runs of a port
       disabled and of a link drop in mid-traffic.
   * - DR7
     - A link error stops one die only, and a restart reloads credits from
       a register whatever the far buffers hold, overflowing them or
       losing accepted messages.
     - high
     - Link errors driven onto ``fdi_lp_linkerror`` from the pclk side,
       also while fclk is in reset. Restart by init flits carrying
       sequence 0, the port mask and credits equal to the free receive
       entries. The specification states which messages are lost.
     - Message model of restart. Bench runs of each reset alone with the
       far die holding full buffers.
   * - DR8
     - The fclk reset stops aclk, so the register file keeps random values
       through reset and fclk logic reads them. A divider on a scan chain
       gives no aclk in shift.
     - medium
     - fclk logic uses register values only after a synchronized
       aclk-ready flag. AXI handshake outputs gated by the aclk reset.
       Divider register kept off the chains.
     - Four-state reset simulation (``make sim-reset``, passes on the RTL)
       and scan flush of the aclk chain on the placed top (``make
       sim-scan-top``, passes). Bench run of all resets together from a
       random start.
   * - DR9
     - A 90 x 90 um port holds about 10,400 scan flops at 47% alone and
       lands at 60 to 68%.
     - high
     - Port sized from its flop count, 90 x 105 um first, set from trial
       synthesis.
     - Trial synthesis count and the port floorplan check.
   * - DR10
     - Three macros stacked need 100.8 um in a 100 um leg, and eight line
       macros side by side need 133.8 um in 110 um.
     - high
     - Three rows of eight macro places, transmit west and receive east,
       mirrored pairs around 10 um logic columns, about 112 x 145 um.
     - Top floorplan check (orientation, overlaps, pin-edge columns) and
       read-path timing after placement.
   * - DR11
     - The L less the ports leaves about 22,600 um2 for about 9,700 um2 of
       cells and macros, under 40% against 52%.
     - medium
     - Leg packed and band kept thin. The figure is measured over the L
       less the port outlines, and a miss is listed with its cause. No
       logic is added to reach it.
     - Top utilization figure of the floorplan check after placement.
   * - DR12
     - A 20 um band of M2, M4 and M6 gives about 1,250 tracks for about
       1,600 east-west signals.
     - medium
     - The ports leave M6 to the top apart from their power straps. The
       band height and the split are decided from global-route
       congestion.
     - Top global route of the first placement, congestion map in runs/.
   * - DR13
     - The fabric output budget caps the top's fclk insertion at its
       fabric registers near 470 ps, so partition flops at 600 ps break
       the 100 ps skew across the levels.
     - low
     - Partition flops planned at 450 to 550 ps.
     - Insertion and cross-level skew script (``make checks-flat``),
       written but not yet run, since the top is not routed. After the
       top's tree the partition flops read 383 to 473 ps from the fclk port
       (placement estimate, runs/d2d_bridge_clock_tree.rst).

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
     - Message model of restart. Bench run ``test=credit_stall``, with
       100 of 128 lines unread on either die at a restart (28 credits on
       the lowest port, none on the others).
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
       link held down, and dies with different ports enabled. Message
       model, which leaves ``WAIT`` with any set that is not empty.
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
     - Message model with a disabled port. Bench run ``test=ports``, with
       either die enabled 1,500 cycles after the other.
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
       changes only on rising fclk edges. RTL simulation cannot show a
       metastable divider, so the check is on the divider's structure.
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
     - Setup and hold of the placed and routed top. Bench run
       ``test=latency`` (10 cycles).
