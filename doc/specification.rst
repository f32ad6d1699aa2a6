Die-to-die bridge specification
===============================

The bridge joins the compute chiplet's fabric streaming port to four UCIe
modules that face the I/O die. It packs fabric messages into 256-byte flits,
deals the flits to the four modules in strict rotation, and drains the
flits that arrive from the far die in the same rotation. The far die is an
instance of the same bridge.

The design has two levels. The partition ``d2d_port`` is hardened once and
placed four times (``u_port0`` to ``u_port3``, west to east). It holds the
slot packer, the unpacker and the mesochronous FIFOs of one module. The top
``d2d_bridge`` holds the channel buffers, the credit pool, dispatch and
drain, the register file and the clock divider. Ports and registers are
listed in :doc:`interface`.

The target is ASAP7 at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

Channels and throughput
-----------------------

The fabric port has three channels in each direction, each with valid and
ready.

========  =====  ==================================
channel   width  slots in a flit
========  =====  ==================================
request   128    one
response  64     one (low 64 bits of the slot)
line      512    a header slot and four data slots
========  =====  ==================================

A flit carries at most two messages of each channel, so a full flit holds
14 message slots and slot 15 is always null. Each module sends one flit per
eight cycles, so four modules carry one flit per two fclk cycles in each
direction. With all four ports in the port set the bridge sustains one
request, one response and one line per fclk cycle each way. Order is kept
within each channel across all four ports. Between channels the order is
free, so a response never waits behind a request.

Flit format
-----------

A flit is 16 slots of 128 bits, sent as eight 256-bit FDI beats. Beat ``b``
carries slot ``2b`` on bits 127:0 and slot ``2b+1`` on bits 255:128. Byte
``i`` of a slot is bits ``8i+7:8i``. FDI lane ``L`` carries bytes ``L`` and
``L+16`` of the beat.

Slot 0 is the flit header.

=========  ==========  ================================================
bits       field       meaning
=========  ==========  ================================================
0          type        0 for a data flit, 1 for an init flit
8:1        sequence    flit sequence number
12:9       port mask   the sender's port set
15:13      reserved    sent as 0, not checked
60:16      formats     3-bit format code of slot ``s`` at bits
                       ``16+3(s-1)+2 : 16+3(s-1)``, for ``s`` = 1 to 15
63:61      reserved    sent as 0, not checked
71:64      credit_req  request credits returned
79:72      credit_rsp  response credits returned
87:80      credit_dat  line credits returned
127:88     reserved    sent as 0, not checked
=========  ==========  ================================================

====  ===========  ==================================================
code  format       slot contents
====  ===========  ==================================================
0     null         all zero
1     request      the 128-bit request
2     response     the response on bits 63:0, zero above
3     line header  even parity of line byte ``i`` on bit ``i`` (63:0),
                   zero above
4     line data    line bits ``128k+127:128k`` in the ``k``-th data
                   slot after the header (``k`` = 0 to 3)
5-7   reserved     a format error
====  ===========  ==================================================

A slot is null when its format code is 0. A receiver ignores its content.
A line is a header slot followed directly by its four data slots. The
parity bit of a byte is the exclusive OR of its eight bits.

The packer fills slots densely from slot 1. The messages that arrive in one
cycle are placed in the order request, response, line, each at the next
free slot. A receiver accepts any placement that keeps the format rules, in
particular null slots between messages. Messages of one channel are taken
in slot order.

A flit has a format error when any of these hold:

* a format code is 5, 6 or 7
* slot 15 is not null
* it holds more than two requests, two responses or two line headers
* a line header is not followed by exactly four line data slots, or a line
  data slot does not belong to a header
* it is an init flit and a slot other than slot 0 is not null

Link rules
----------

Each die keeps a link state in the fclk domain of the top.

=========  ================================================================
state      behavior
=========  ================================================================
``WAIT``   Ports flush. Disabled ports assert ``fdi_lp_linkerror``. The
           candidate port set is the enabled ports whose links are up and
           whose FIFOs run. The state moves to ``INIT`` once the register
           values are valid, the candidate set is not empty, every port
           of it is idle on transmit, and the set has not changed for
           either 64 cycles while it equals the enabled ports or 4,096
           cycles while it does not.
``INIT``   The candidate set is latched as the port set. One init flit is
           dispatched on every port of the set. The die then waits for an
           init flit on every port of the set and moves to ``RUN``.
``RUN``    Dispatch and drain run.
``ERROR``  Dispatch and drain stop. Every port flushes and asserts
           ``fdi_lp_linkerror`` for 32 cycles. The credit pool is held at
           0 and the received init flags are cleared. The state then moves
           to ``WAIT``.
=========  ================================================================

The longer wait lets the modules of one die finish training at different
times and still be latched as one set. A partial set is taken only when a
link stays down for the whole wait. The PHY modules of one die must
therefore bring their links up less than 4,096 fclk cycles apart. A module
that comes up later is taken into the set at the next restart of the link.
When the two dies enable different ports, the die with fewer ports takes its
set after 64 cycles and the other after 4,096. The init timeout is 8,192
cycles, longer than that wait, so that the first die does not restart the
link before the second has sent its init flits.

After the fclk reset the state is ``WAIT``. A write of 1 to the restart
bit of the command register moves the state to ``ERROR`` without counting
an error, and is ignored in ``ERROR``. A restart in the same cycle takes
precedence over the move to ``INIT`` in ``WAIT``, and a restart or a link
error over the move to ``RUN`` in ``INIT``. A link error in the cycle of a
restart is still counted. In ``WAIT`` and ``ERROR`` each port's
flit-buffer credits return to 2 and the count of outstanding credit-only
flits to 0. In ``WAIT`` the pool and the received init flags are also
cleared when a port drops out of the candidate set, so that the credits of
an init flit are never counted twice when the far die restarts first.
Before ``ctl_flush`` rises, every push issued in the last four cycles has
left its port, so received flits reach the receive buffers whole.

An init flit has type 1, sequence 0 and the sender's port set as its mask.
The init flit on the lowest-numbered port of the set carries, per channel,
the free entries of the receive buffer capped by the initial-credit
register. The other init flits carry no credits, so that credit returns
simply add up in every state. The pending credit-return counts are cleared
in the cycle in which the init flit of the lowest port samples the free
receive entries, and an entry freed in that cycle stays pending. Clearing
them when the far die's init credits arrive instead lets an entry freed in
between be both advertised and returned, which the message model shows as
a receive buffer written when full. An init flit is captured whenever it
arrives in ``WAIT`` or ``INIT``, because the far die can start its
handshake a few cycles before this die does. One that arrives in the cycle
in which a port drops out of the candidate set is not captured. An init
flit captured in ``WAIT`` is checked against the port set on entering
``INIT``, and a wrong mask is then a port mask error.

Data flits are numbered from 1 after the init, modulo 256, and are dealt
to the ports of the set in rotation from the lowest-numbered one. A port
of rank ``r`` in a set of ``n`` ports therefore expects sequence ``r+1``
first and then steps by ``n``. Each receiving port checks the sequence and
the mask of every data flit. Data flits that arrive in ``WAIT`` or
``ERROR`` are discarded together with their credit returns. Data flits
that arrive in ``INIT`` after that port's init flit are kept, because the
far die may already be in ``RUN``. A data flit can also reach a port in
``INIT`` before that port's init flit, when the init flit arrived before
the port's receive FIFO ran and was lost. The port set then never
completes its init flags. The port queues such flits while their sequence
and mask are right, so the third of them at one port is an overflow error,
and the init timeout restarts the link when fewer arrive.

Apart from init flits, a flit is sent only when it holds a message or a
credit return. Credit
returns normally ride on message flits. A flit that carries only credits is
sent when a channel's pending count reaches 8 or when credits have been
pending for 32 cycles, and at most one such flit is queued or sending at a
time. A flit takes every pending return in the cycle of its close, and an
entry freed in that same cycle stays pending for the next flit. The credit
pool adds the returns and subtracts a grant in the same cycle. Returns that
reach it while it is held at 0 are dropped, since it starts again from the
far die's init credits.

Link errors
-----------

Each of these is a link error. It moves the state to ``ERROR`` and
increments its 8-bit saturating counter. Errors are counted only in
``INIT`` and ``RUN``, and an error that a port reports counts only for a
port of the set. A counter takes one count per cycle, however many ports
report its error in that cycle, and errors of different kinds in one cycle
each increment their counter.

==============  ===========================================================
counter         event
==============  ===========================================================
sequence        a data flit with the wrong sequence, an init flit with a
                sequence other than 0, or an init flit in ``RUN``
port mask       a data flit whose mask is not the port set, or an init flit
                whose mask is not this die's port set
format          a format error
parity          a line whose data does not match its header's parity
lap             a FIFO entry whose lap bit does not match the reader's
overflow        a flit that arrives while both receive queue entries of its
                port are taken, or a receive buffer write when it is full.
                An entry in the second cycle of its push counts as free.
                A buffer that is full at the start of a cycle drops a write
                in it, even when the fabric takes an entry in that cycle.
timeout         no init flit on a port of the set within 8,192 cycles of
                entering ``INIT``, or the expected port's flit missing for
                64 cycles while another port of the set holds one
link down       a port of the set whose link or FIFOs stop in ``INIT`` or
                ``RUN``, including a reset of its pclk, or that is
                disabled
==============  ===========================================================

In ``ERROR`` each port drives ``fdi_lp_linkerror`` from its pclk side. The
pclk side also asserts it while its own reset is asserted and while the
fclk side of its FIFOs is not running, so that the far die sees the link go
down while fclk is in reset. The PHY is expected to take the link down
while ``fdi_lp_linkerror`` is asserted on either die, as UCIe does, which
brings the far die into ``ERROR`` within a few cycles.

Messages in the transmit and receive buffers are kept through an error.
Messages that dispatch has read out of a transmit buffer are lost unless
the far die drained their flit before the error. A flit whose beat 0 is in
the transmit FIFO is completed. Flits that have not started by the time
the port's flush is set are discarded, and a flit closed in the last
cycles of ``RUN`` can start before that (see :doc:`interface`). A received flit is written into the receive buffers whole or
not at all. A data flit that a port is still receiving when its flush
rises is dropped, and the credit returns that it reported from its first
beat reach a pool that is held at 0. Since both dies deal and drain in
sequence order, the messages lost in one error form one contiguous run in
each channel.

Mesochronous FIFOs
------------------

Each port has a transmit FIFO (fclk to pclk) and a receive FIFO (pclk to
fclk), ``FIFO_DEPTH`` entries of 256 data bits, a valid bit and a lap bit.
``FIFO_DEPTH`` is 3 to 6. The writer writes one entry in every cycle of
its clock and the reader reads one entry in every cycle of its clock. The
lap bit is the parity of the number of times the writer's pointer has
wrapped, and the reader compares it with its own on every entry whose
valid bit is set. There is no full or empty flag in steady state, so
throughput does not depend on the depth.

The start is a two-way handshake.

* The reader reports that it is not reading while it is in reset and
  until it has seen the writer run. It starts reading only on a change
  of the writer's status from stopped to running that it has seen itself.
* The writer holds its pointer at 0 with every valid bit clear for at least
  8 cycles and until it sees the reader not reading, then starts writing
  from entry 0 and reports that it runs.
* The reader starts at an entry set by the depth.
* A writer that has run for 8 cycles and sees the reader not reading
  stops and restarts the handshake. A reader that sees the writer stop
  stops reading.

Each status crosses through a two-flop synchronizer. The start offset
places each read between one and two cycles after the write of that entry
at depth 3, and between two and three cycles at depths 4 to 6, which keeps
at least one cycle from both the write and the next write of the entry at
every phase. An entry is written again ``FIFO_DEPTH`` cycles after its
write, and the read spans one cycle of unknown phase with a cycle clear on
each side, so at least three cycles are needed and 3 is the smallest depth.

The receive FIFO's writer masks the registered ``fdi_pl_valid`` with
``fdi_pl_link_up`` taken through a two-flop pclk synchronizer. The unpacker
restarts its beat count while the link, seen through an fclk synchronizer,
is down or the FIFO does not run.

Pipeline and latency
--------------------

Transmit, for a message accepted at fclk edge E0 into an empty buffer with
credit available and the next port idle:

==========  ==================================================
edge        stage
==========  ==================================================
E0          fabric input register
E1          SRAM write
E2          grant and credit decrement, decided in the cycle
            from E1, and SRAM read address
E3          read-data register at the leg's south end, with
            per-port valid
E4          port input register (``u_port0`` and ``u_port1``),
            band register (``u_port2`` and ``u_port3``)
E5          slot placed in the filling flit buffer, flit closed
E6          beat 0 written into the transmit FIFO
E7 to E8    beat 0 on ``fdi_lp_data`` (E8 to E9 at depths 4
            to 6)
E9 to E10   beat 2, the last slot of a lone line (E10 to E11 at
            depths 4 to 6)
==========  ==================================================

At ``u_port2`` and ``u_port3`` every stage from the port input register on
comes one cycle later: port input register at E5, beat 0 at E8 to E9 and
beat 2 at E10 to E11 (E9 to E10 and E11 to E12 at depths 4 to 6).

The fabric input register takes the inputs that the fabric drives for the
cycle that ends at E0. A flit that opens in the cycle after another flit's
close closes one cycle later (see Dispatch), which delays its messages by
one cycle. The limit is 13 cycles. The
band register to the far ports (``u_band``) takes one cycle of the margin,
since the routed top missed setup by 386.5 ps on the broadcast from
dispatch to ``u_port3``, which spans the band in one cycle (run
top-route-2). The register stands in the band between ``u_port1`` and
``u_port2`` and takes everything that dispatch sends to the far ports:
data, valids, closes, init, sequence, mask and credits, so that each port
sees its flits whole and in order, one cycle later at the far ports. At
depth 3, as built, the last slot of a lone line leaves by E11, two cycles
inside the limit, and at depth 6 by E12, one cycle inside. The bench reads
at most 11 cycles (``test=latency`` and ``test=inbound`` in the sign-off
of run clean-6).

Credit return, for a credit that arrives in slot 0 of a beat registered at
pclk edge P0:

==========  ==================================================
edge        stage
==========  ==================================================
P0          FDI input register
P1          receive FIFO write
F2 to F3    beat 0 read into the fclk beat register
F4          slot 0 decode register at the port's north edge
F5          top register beside the pool
F6          pool updated, grantable in the cycle after F6
==========  ==================================================

The stages from F4 on are given for the latest read. At depths 4 to 6 the
read comes at F3 to F4 and every later stage one cycle later. The limit is
11 cycles, which the bench measures from P0 to the grant that uses the
credit. That grant falls at F7 at depth 3 and at F8 at depths 4 to 6. The
bench reads at most 8 cycles (``test=latency`` in the sign-off of run
clean-6), a bound that can be one cycle high, since it takes a fixed 5
cycles off for the path from the grant to beat 0.

Every signal between the top and a port is registered on both sides. The
credit pool's loop and the packer's slot loop start and end on the same
registers, so a clock offset cannot help them. The pool adds the four
ports' returns, summed in the register stage before it, and keeps
registered flags for one and for two credits available. The sum registers
are clocked 150 ps late by the skew schedule, because a return from a far
port crosses the band and the four-way sum in the half cycle that the
port's output budget leaves. Their path into the pool, which has no loop,
pays for it. The packer keeps its next free slot in a register and selects
among precomputed positions for the messages of a cycle.

Dispatch
--------

Dispatch deals flits to the ports of the set in rotation. A flit opens at
the port whose turn it is when that port has a free flit buffer and a
message can be granted or a credit-only flit is due. In each cycle it
grants at most one message per channel, for a channel with fewer than two
messages in the flit, a message written into its buffer and a credit. The
flit closes in the cycle when every channel either has two messages in it
or has no further message that is both written into its buffer and covered
by a credit. A stalled channel therefore never holds a flit open. Two
closes are at least two cycles apart: a flit that opens in the cycle after
a close cannot close in that cycle, and a credit-only or init flit does not
open in it. At the full rate each flit takes two cycles, so the rule costs
no rate. The close travels with the last messages of the flit and carries the sequence, the
mask and the pending credit returns. A flit buffer that a port reports
free on ``ctl_tx_done`` can be taken in the cycle that follows the edge on
which the top registers the report.

Drain
-----

Each port reports a received data flit to the top once its eight beats are
in and checked. The drain keeps a count of such flits per port and pushes
them in rotation, starting from the lowest-numbered port of the set. A push
takes two cycles: the first request, response and line of the flit, then
the second. The drain issues the next port's push two cycles later, so
flits from different ports drain back to back. A flit of the expected port
can be pushed in the cycle that follows the edge on which the top registers
its report.

Sizes and margins
-----------------

Each channel's transmit buffer holds 128 messages, one word of its
macros each. Its ready flag is registered from a count that includes the
message in the fabric input register but not the transfer on the edge
that registers the flag. The flag therefore falls once 126 messages are
counted, on an edge that can still take a 127th, so a transmit buffer
holds at most 127 messages and one entry stays unused.

Each channel's receive buffer also holds 128 messages. The far die sends
only against credits, so the buffer fills only if the far die breaks the
rules, which is an overflow error. The credits must cover the loop from a
grant at the sender to the grant that uses the same credit again. Counted
from the RTL for one message, with both dies built as this one, the
receiving fabric taking the message at once and messages flowing both
ways, so that the return rides on the next message flit, the loop is as
follows at depth 3 and near ports.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - segment
     - cycles
   * - grant to beat 7 on the sender's FDI
     - 12 to 13
   * - FDI to the receiver's FDI input register
     - 1 + L
   * - beat 7 into the receiver's fclk beat register
     - 2 to 3
   * - report, drain push, receive buffer write and read, fabric output
       register, fabric take, entry freed
     - 10
   * - freed entry to the close of the next flit, which carries it in
       slot 0
     - 2
   * - close to beat 0 on the receiver's FDI
     - 5 to 6
   * - FDI to the sender's FDI input register
     - 1 + L
   * - credit return pipeline to the grant
     - 7
   * - total
     - 40 to 43 + 2L

L is the number of cycles that the PHY and the lanes add to one register
between the two FDIs. A far port at either end adds one cycle each way,
and depths 4 to 6 add one cycle at each of the four FIFO crossings, so the
loop is at most 49 + 2L cycles. At one message per cycle a channel holds
one credit for each cycle of the loop, so the 128 entries sustain the full
rate up to L = 39. When no messages flow back, the returns ride on
credit-only flits. At the full rate a count reaches 8 before the previous
credit-only flit has left its port, so one closes every 14 cycles, or 15
after one at a far port. An entry freed in the cycle of a close waits for
the next, so the segment from the freed entry to the close takes up to 16
cycles instead of 2, the loop is at most 63 + 2L cycles, and the full rate
holds up to L = 32 with traffic one way. The bench's PHY model has
L = 3 and its far die is a behavioral model, so the sustained rate of
100% (``test=workload``, run clean-6) does not measure this margin, and no
bench run measures the rate with traffic one way only.

Each port has two flit buffers. At the full rate dispatch closes a flit
every two cycles, so each of four ports gets one every eight cycles, the
time that it takes to send one. One buffer fills while the other sends, so
two keep the FDI busy.

Each port queues two received data flits. At the full rate each port
receives a flit every eight cycles and the drain pushes one flit every two
cycles in rotation, exactly as fast as the flits arrive, so it never gains
on a late port. A flit can be pushed at the earliest in the cycle after
the top registers its report, and its entry counts as free in the second
cycle of the port's push, three cycles after the drain issues it. The
port's flit after next needs that entry at its first beat, seven cycles
after the report is registered, so the drain may push each flit at most
four cycles after its earliest cycle.

The sending die keeps the spacing that the drain needs. Dispatch closes
flits at least two cycles apart, and a port starts a closed flit a fixed
number of cycles after its close, or when its previous flit ends, which
started at least eight cycles earlier. Consecutive flits of the rotation
therefore start on their FDIs in rotation order and at least two cycles
apart. A receiving die accepts that stream when the paths of its four
modules, from the sender's dispatch to the receiver's drain, differ by at
most four cycles. A flit is then pushed at most as many cycles after its
earliest cycle as the longest path exceeds its own, because the drain's
two-cycle step is never shorter than the spacing of the flits, and the
delay does not add up from flit to flit. With equal PHY latency the paths
differ by at most three cycles: one for the band register, since the far
ports' flits leave the sending die one cycle later, and one for the FIFO
crossing at each end, which depends on the module's pclk phase. One cycle
is left for a difference in PHY latency between the modules. After a
restart a die enters ``RUN`` three cycles after it registers the report of
the far die's last init flit. An init flit is reported from slot 0 and a
data flit only after its eighth beat, so the drain runs before the first
data flit behind the init flits is reported. This is counted from the RTL
and simulated with two bridges back to back
(``tests/run_bridge_pair.sh``).

A credit-only flit takes eight cycles of one FDI, and only one is queued
or sending at a time, so with inbound traffic alone at most one of the
four FDIs carries credit-only flits. The rotation moves on after every
flit, so an outbound message goes to a port that no credit-only flit holds
(DR3). The count of 8 keeps the returns on message flits whenever
messages flow, and the 32-cycle timer bounds the delay of a lone return.

===============================  =====  ===================================
counter                          bits   range it must hold
===============================  =====  ===================================
transmit and receive pointers    7      128 entries
buffer counts                    8      0 to 128
pending returns, per channel     8      at most 128, the receive buffer
credit pool, per channel         8      at most 128, the far receive buffer
credit fields and return sums    8      at most 128
age of pending returns           5      saturates at 31, the 32-cycle timer
flit sequence                    8      modulo 256, the field in slot 0
stable count in ``WAIT``         13     64 and 4,096 cycles, bits 6 and 12
init timer                       13     8,191 cycles, saturating
``ERROR`` timer                  5      32 cycles
drain wait count                 6      64 cycles
free flit buffers, per port      2      0 to 2
queued flits, per port           2      0 to 2
outstanding credit-only flits    3      0 to 4, init flits counted
error counts                     8      saturate at 255
FIFO writer's stop count         3      8 cycles
===============================  =====  ===================================

The pool and the pending counts have no saturation. A pool above 128 or a
return sum that wraps needs a far die that returns more credits than it
was given, which the far die's receive buffers then report as an
overflow.

Resets
------

Each domain has its own active-low reset. A reset is asserted
asynchronously and released through a synchronizer, and the logic behind
it has synchronous resets. Outputs that carry a valid, a ready or a link
error are gated by the synchronized reset so that they take their reset
value without a clock edge. In ``test_mode`` the synchronizers are
bypassed.

The clock divider is the exception. It takes its own copy of
``fclk_rst_n`` through a two-flop synchronizer in both assertion and
release, so that its input changes only on fclk edges and every aclk
phase lasts a whole fclk cycle. An asynchronous assertion there could
break setup at the divider register and leave aclk metastable. aclk
therefore stops on the third fclk edge after ``fclk_rst_n`` falls and
restarts on the third edge after it rises. That is the first edge at
which the rest of the fclk logic is out of reset when both synchronizers
sample the release on the same edge, and it can come one edge earlier or
later, since each path from the pin is bounded only to a cycle. In
``test_mode`` the
divider's reset is masked, so aclk keeps dividing in ``shift``.

================  ===========  =========================================
reset             min length   effect
================  ===========  =========================================
``fclk_rst_n``    10 fclk      Clears every buffer, the pool, dispatch,
                  cycles       drain, the error counts and the fclk side
                               of every port, and stops ``aclk_out``.
                               Every port asserts ``fdi_lp_linkerror``.
                               The state restarts in ``WAIT``, with the
                               register values invalid until the
                               aclk-ready flag is seen.
``pclkN_rst_n``   8 pclk       Clears the pclk side of port N and asserts
                  cycles       its ``fdi_lp_linkerror``. Both of its FIFOs
                               restart their handshake, which is a link
                               down error in ``INIT`` or ``RUN``.
``aclk_rst_n``    4 aclk       Returns the registers to their reset
                  cycles       values and clears the AXI4-Lite outputs.
                               The fclk side keeps the last valid copy of
                               the registers until the aclk-ready flag is
                               seen again and then takes the reset
                               values, so every port is enabled and the
                               credit caps are 128. The link is not
                               disturbed. In ``WAIT`` a port set can
                               still be latched from the last valid copy
                               in the first cycle after the flag falls,
                               and none after it until the registers are
                               valid again.
================  ===========  =========================================

The logic behind a reset synchronizer has synchronous resets, and the
synchronizer holds its output low from the assertion until the second
clock edge after the release, so any assertion gives that logic two edges
of reset. The register file needs both of them: the aclk-ready flag
clears on the first and the registers on the second. The FIFO handshakes
do not depend on the length, since a writer out of reset holds itself
stopped for 8 cycles and a reader out of reset waits until it has seen its
writer stop. Only the divider samples ``fclk_rst_n`` without an
asynchronous path, so ``aclk_out`` stops only for a reset that lasts
across an fclk edge. The lengths in the table
keep margin over these needs. They are the lengths at which the bench
(``test=reset_min``) and the four-state simulations apply the resets, so
shorter resets are not verified, although the four-state runs of the RTL
and of the port also pass with an fclk reset of one cycle
(``scripts/sims/README.rst``). A restart or clear written before the fclk
side has seen the aclk-ready flag waits for it and then acts (see
:doc:`interface`).

A flit that is on the FDI when ``fclk_rst_n`` or ``pclkN_rst_n`` is
asserted is cut short. The far die drops it when its PHY takes the link
down on ``fdi_lp_linkerror``, and counts a link down error in ``INIT`` or
``RUN``. A port starts a flit only while its transmit FIFO's reader runs,
as its writer sees it, and drops the rest of a flit that it is sending
when the reader stops, so every flit on the FDI after the reset is whole.

After ``pclkN_rst_n`` rises, ``fdi_lp_linkerror`` stays asserted until
both FIFOs have restarted. With pclk edges numbered from the first one
after the release, the reset synchronizer releases on edge 2 and the pclk
logic leaves reset on edge 3. With the fclk side out of reset and the link
state not asserting the link error of the port, ``fdi_lp_linkerror`` falls
on the later of these edges:

* edge 15, set by the receive FIFO
* edge ``s + 3``, where ``s`` is the first pclk edge from edge 3 on that
  is followed by an fclk edge on which the transmit FIFO's writer starts a
  run

The receive FIFO's writer counts its stopped cycles from edge 3 and starts
on edge 10. Its fclk reader sees that on the second fclk edge and runs from
the third, and the writer sees the reader running after two more pclk
edges, on edge 14. The register that drives ``fdi_lp_linkerror`` then
clears on edge 15.

While the transmit FIFO's reader does not read, its writer runs and stops
in turns of 8 fclk cycles. It stops on the third fclk edge after the first
pclk edge in reset and starts a run on every 16th fclk edge from the 11th,
so after a reset of ``n`` pclk edges its runs start on the fclk edges that
follow release edges ``11 - n + 16k``. The reader takes only a run that
starts after it has seen the writer stopped, which it can first do on edge
4, so a run that starts before edge 3 is not taken and the next one is.
The reader sees the run through its synchronizer on edge ``s + 2``. Since
``s`` lies between 3 and 18, ``fdi_lp_linkerror`` falls on the 15th to the
21st pclk edge after the release, on the 15th for ten of the sixteen phases
of the writer. A link error that the link state still asserts after the
release holds ``fdi_lp_linkerror`` until the third pclk edge after the fclk
edge that registers ``ctl_linkerror`` low in the port.

These counts take every fclk edge to lie strictly between two pclk edges.
When an fclk edge is close enough to a pclk edge that a synchronizer misses
a change, that crossing takes one cycle more. In RTL simulation with
coincident edges every crossing from pclk to fclk does, so the receive FIFO
sets edge 16 and the writer's runs start one edge later.

The aclk reset synchronizer holds its output low until the second aclk edge
after ``aclk_rst_n`` rises, so an aclk reset that falls inside an fclk
reset still takes effect on the first aclk edges after the fclk reset.
Since aclk stops during the fclk reset, the aclk-ready flag keeps its old
value until the first aclk edge after the fclk reset. That edge comes on
the first fclk edge that samples the divider's synchronized reset
released, which is the first fclk edge out of the reset when both
synchronizers release together, and one edge earlier or later when one of
them samples ``fclk_rst_n`` in a different cycle. The fclk side marks that
edge from the divider's synchronizer, and the flag's fclk synchronizer is
held in reset until three fclk edges after it, so that it samples the flag
only after aclk has had an edge under its own reset or has kept running. Without that wait
the four-state simulation of the top's netlist showed ``fdiN_lp_linkerror``
unknown for up to 12 samples after reset (record of run top-route-3). The
command pulses (restart and clear) keep their old values, or their power-up
values, until the same first aclk edge, so the fclk side takes no command
edge before that edge, and takes the pulses' last values as 0 until then.
A command written on the first aclk edge still gives its edge on the next
fclk edge. Without that mask the
four-state simulation of the top's netlist showed ``fdiN_lp_linkerror``
unknown from about 6 ns after reset (run clean-8), where an unknown pulse
set a waiting restart. The
error counters are in the fclk domain and are cleared by the fclk reset.

Clocks and modes
----------------

============  ===================================  =======  ======================
clock         source                               period   domain
============  ===================================  =======  ======================
``fclk``      port ``fclk``                        1.0 ns   top and port core
``pclkN``     ports ``pclk0`` to ``pclk3``,        1.0 ns   FDI side of a port
              ``pclk`` in the port
``aclk``      fclk divided by 2, on the cell       2.0 ns   registers
              after the divider register
``aclk_out``  output port of that name             2.0 ns   AXI4-Lite master
============  ===================================  =======  ======================

pclk is mesochronous with fclk and is treated as asynchronous for timing.
Paths between fclk and aclk are timed. Setup uncertainty is 30 ps (60 ps on
aclk) and hold uncertainty 10 ps. In the ``shift`` mode every clock port
runs at 200 MHz, aclk at 100 MHz, ``test_mode`` and ``scan_en`` are 1 and
the resets are inactive. The divider register is not a scan flop, so aclk
keeps dividing in ``shift``.

The fabric's transmit valids and data (707 bits) go straight into the
transmit buffers' input registers (E0), and the receive readies into the
receive buffers' read logic, all on the rising edge of fclk. The fabric
port's budgets count from the mean fclk arrival at the top's registers,
and the fabric's own registers are clocked at that arrival, within the
chip's skew. The fabric drives its outputs from 0 to 400 ps after that
edge, so the input registers need only the hold repair of an ordinary
register path. The routed results of the scheduled offsets are given in
the design review (DR2).

The budgets at the ports give the part of the cycle that lies outside the
level. The constraints count each one from the mean clock arrival at the
level's own registers, so the insertion delay is not part of it and is
bounded by the insertion targets below.

=========================  ==========  ========  ========  ================
ports                      clock       outside   inside    set by
=========================  ==========  ========  ========  ================
fabric streaming port      fclk        400 ps    600 ps    the fabric
FDI                        pclkN       350 ps    650 ps    the PHY
AXI4-Lite                  aclk_out    1,100 ps  900 ps    master across
                                                           the die
port's top-facing ports    fclk        500 ps    500 ps    registered on
                                                           both sides
scan and ``scan_en``       chain       20%       80%       shift
=========================  ==========  ========  ========  ================

A path between the top and a port crosses the boundary once in a cycle,
since both ends are registers (see Pipeline and latency), so the cycle is
split in halves: 500 ps from the port's pin to its register or from its
register to its pin, and 500 ps in the top. The far ports' transmit bus
meets the band register within the top's half, and their credit returns
reach the pools' late sum registers. Resets and link up are asynchronous
and are bounded to one cycle into their synchronizers.

The insertion targets follow from the same budgets. The PHY is clocked
from the clock's source and the fabric at the top's mean arrival.

.. list-table::
   :header-rows: 1
   :widths: 22 14 42 22

   * - clock and sinks
     - target
     - derivation
     - run clean-6, slow corner
   * - fclk at the top's fabric registers
     - about 470 ps
     - The fabric's registers are clocked at the top's mean arrival, so
       the fabric budget does not bound it, and the chip's fclk tree
       must reach the fabric as late. About 470 ps is the top's tree over
       its outline, and the ports' flops are planned from it.
     - 504.3 ps, the mean of the top's registers at the tree stage
   * - fclk at the ports' flops
     - 600 ps, planned 450 to 550 ps
     - The skew across the levels is limited to 100 ps, so the ports'
       flops must lie within 100 ps of the top's registers near 470 ps,
       which the window of 450 to 550 ps keeps inside the 600 ps limit.
     - 628.0 to 636.2 ps (miss), skew across the levels 206.2 ps
   * - pclk at a port's flops
     - 350 ps
     - The PHY gives 1,000 - 350 - 30 = 620 ps from the pclk edge at the
       source to the port's FDI pin, of which 350 ps of insertion leaves
       270 ps for the FDI registers and the wires to the south edge.
     - 210.8 ps
   * - aclk at the register file
     - 420 ps
     - Set by the chip and not derived here. The tree stage builds aclk
       for 410 ps (run clean-6).
     - 479.8 ps (miss)

The figures of run clean-6 are those of ``make checks-flat`` after
routing, apart from the top's mean, which the tree stage reports.

Memories
--------

All 22 macros are ``fakeregfile_128x64``, behind the wrapper
``sram_2p_128x64``. The macro writes on ``wclk`` and reads on ``rclk``, both
fclk. Read data follow the read clock edge. A buffer reads an entry on the
edge after its write at the earliest, so a read and a write of one word on
the same edge never occur and the macro's outcome for them is not used. The
platform gives the macro a typical timing view only, so its timing carries
a 10% derate and every figure that rests on it is an estimate. The macros'
clock pins are scheduled 75 ps early (44 ps at the fast corner, ``sram_clock``
in ``constraints/d2d_bridge_schedule.tcl``), so that their inputs meet the
macro's 50 ps hold with few repair buffers. The paths into the macros pay
for it. The divider of aclk is scheduled 320 ps early as well (185 ps at
the fast corner, ``divider_clock``), on a branch of its own, so that aclk is not delayed
by the register tree.

==========  ===============  =============
buffer      macros each way  organization
==========  ===============  =============
request     2                128 x 128
response    1                128 x 64
line        8                128 x 512
==========  ===============  =============

Floorplan
---------

The top is an L of 400.032 x 278.64 um. The strip along the south edge is
190.08 um high and holds the four ports side by side at a pitch of 100.224
um, so that the channels between them are 10.224 um. Below the ports lie
4.32 um of fdi buffer rows, and above them a band of 52.11 um carries the
east-west wiring between the leg and the far ports on M2 to M7. The leg
rises from the west end of the strip, 200.016 um wide and 88.56 um high,
and holds the 22 macros in two rows of twelve places, transmit buffers on
the west half and receive buffers on the east half, each pair facing a
logic column of about 15.5 um. It reaches east to the channel between
``u_port1`` and ``u_port2``, so that the nets of the two near ports drop
from it. The notch east of the leg (200.016 x 88.56 um) belongs to the
neighboring slice and is blocked on every layer. Up to run top-route-5 the
leg was 112.32 x 123.12 um with three rows of eight, and the L 400.032 x
293.76 um.

The port is 90 x 133.65 um, with its fdi pins on the south edge in the
module's bump order and its top-facing pins on the north edge, the
transmit and receive bits alternating. It routes on M2 to M5 and leaves M6
to the top apart from its supply straps. The top routes to M7.

The port is built at ``FIFO_DEPTH`` 3, the smallest depth that the FIFOs
accept (see Mesochronous FIFOs). Synthesis gives 27,426 cells (``make
port-synth``, the same in runs port-route-3, clean-4 and clean-6): 10,251
flops, 77 clock gates, 1,991 buffers and 15,107 other
logic cells, for 4,808.5 um2. This is an estimate of the port's size, not a
target. Storage sets it. The flops, counted from the RTL, are these.

.. list-table::
   :header-rows: 1
   :widths: 80 20

   * - store
     - flops
   * - two transmit flit buffers, each holding two requests, two responses
       and two lines with their parity (1,536 bits)
     - 3,072
   * - two receive queue entries of the same messages without parity
       (1,408 bits)
     - 2,816
   * - FIFO entries, two FIFOs of three entries of 258 bits (data, valid
       and lap)
     - 1,548
   * - beat registers: FDI input, FDI output and the fclk beat register
     - 768
   * - message registers at the top-facing ports, 704 bits each way
     - 1,408
   * - slot formats and positions, header fields, credits, parity sums
       and control
     - 655
   * - total
     - 10,267

Synthesis removes 16 of them. Each further step of ``FIFO_DEPTH`` adds an
entry of 258 flops (data, lap and valid) to each FIFO, and its read select.
With scan flops the area is 5,555.8 um2 (0.0729 um2 more for each flop).
Taps, scan enable buffers, the clock tree and hold buffers grew the cell
area by a factor of 1.205 from the scan netlist to routing (5,556.6 to
6,693 um2, run port-route-3). Growing the area by that factor and dividing
by a utilization of 58% over the 87.84 um core width gives 487 rows of 0.27
um, which with the 1.08 um margins is the port's height of 133.65 um. The
floorplan takes the cell area after the scan swap, so the row count from
the synthesis report is an estimate of it. Routed, the port came to 58.5%
in run port-route-4 and 59.1% in run clean-6 (``make checks-port``).

The band was first sized at 17.01 um from an early count of about 1,600
east-west nets. The top's global route showed that the router cannot use
M6 over the ports to reach the ports' north pins across the ports' M6
straps, so the band was raised to 38.61 um to carry those nets alone,
taken from the leg's south zone with the die size unchanged (run
top-groute-3). With that band the routed top kept 5,815 router violations
in the band after four passes (run top-route-2), so the band grew by a
third to 51.57 um and the die to 293.76 um high (run top-route-3). The
leg of two rows keeps a band of 52.11 um (run top-outline-1), since a band
of 36.99 um overflowed by 1,139 at the global route (run top-outline-2).
