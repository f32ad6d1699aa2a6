Interface
=========

All ports are active high unless the name ends in ``_n``. A transfer on a
valid/ready pair happens on a rising edge of its clock when both are 1.
Vectors are little-endian. In the tables below, N is 0 to 3. The domain
column names the clock that a port is timed to: async marks an input that
enters through a synchronizer, static one that is held in each mode, and
chain the clock of each scan chain. The reset column gives an output's
value while the reset of its domain is asserted, and none marks an output
that is not reset. Inputs have no entry there.

Top level ``d2d_bridge``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ======  =====  ==================================
port             dir  width  domain  reset  description
===============  ===  =====  ======  =====  ==================================
``fclk``         in   1      \-      \-     core clock, 1.0 GHz
``fclk_rst_n``   in   1      async   \-     fclk domain reset
``pclkN``        in   1      \-      \-     FDI clock of module N, 1.0 GHz,
                                            mesochronous with fclk
``pclkN_rst_n``  in   1      async   \-     pclk domain reset of module N
``aclk_rst_n``   in   1      async   \-     register file reset
``aclk_out``     out  1      fclk    0      aclk (fclk divided by 2) for the
                                            AXI4-Lite master, stopped low
                                            while fclk is in reset
``scan_en``      in   1      chain   \-     scan shift enable of every chain,
                                            0 in ``func``
``test_mode``    in   1      static  \-     bypasses the reset synchronizers
                                            and masks the divider's reset, 0
                                            in ``func``
``scan_in``      in   10     chain   \-     scan chain inputs
``scan_out``     out  10     chain   none   scan chain outputs, undefined in
                                            ``func``
===============  ===  =====  ======  =====  ==================================

Each reset is asserted asynchronously and released through a
synchronizer. ``aclk_out`` stops low on the third fclk edge after
``fclk_rst_n`` falls and restarts on the third fclk edge after it rises.
In ``test_mode`` it keeps dividing.

============  ======================
scan chain    domain
============  ======================
0             top fclk
1             top aclk
2 + 2N        port N fclk
3 + 2N        port N pclk
============  ======================

Fabric streaming port (fclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

====================  ===  =====  =========  =====  ==================================
port                  dir  width  domain     reset  description
====================  ===  =====  =========  =====  ==================================
``fab_tx_req_valid``  in   1      fclk       \-     request to the far die
``fab_tx_req_ready``  out  1      fclk       0      transmit buffer can take a message
``fab_tx_req_data``   in   128    fclk       \-
``fab_tx_rsp_valid``  in   1      fclk       \-     response to the far die
``fab_tx_rsp_ready``  out  1      fclk       0      transmit buffer can take a message
``fab_tx_rsp_data``   in   64     fclk       \-
``fab_tx_dat_valid``  in   1      fclk       \-     64-byte line to the far die
``fab_tx_dat_ready``  out  1      fclk       0      transmit buffer can take a message
``fab_tx_dat_data``   in   512    fclk       \-
``fab_rx_req_valid``  out  1      fclk       0      request from the far die
``fab_rx_req_ready``  in   1      fclk       \-
``fab_rx_req_data``   out  128    fclk       none
``fab_rx_rsp_valid``  out  1      fclk       0      response from the far die
``fab_rx_rsp_ready``  in   1      fclk       \-
``fab_rx_rsp_data``   out  64     fclk       none
``fab_rx_dat_valid``  out  1      fclk       0      line from the far die
``fab_rx_dat_ready``  in   1      fclk       \-
``fab_rx_dat_data``   out  512    fclk       none
====================  ===  =====  =========  =====  ==================================

Each ready is registered and is 1 while the channel's transmit buffer has
room for two more messages. Each receive valid and data are registered.
The three channels of a direction are independent, and each keeps its own
order. Readies and valids are 0 while fclk is in reset, without a clock
edge. The receive data are not reset and can change on the first fclk
edge of the reset.

Every input is sampled on the rising edge of fclk. The fabric's budgets
count from the mean fclk arrival at the top's registers, and the fabric's
registers must be clocked at that arrival. Each input must change only
within 400 ps after that rising edge and then hold until the next one. A transfer takes place on the rising
edge that ends the cycle, as on every valid/ready pair, so a testbench must
change these inputs just after a rising edge. An input that changes later
than 400 ps can be taken in the wrong cycle.

FDI of module N (pclkN)
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  ======  =====  ==================================
port                   dir  width  domain  reset  description
=====================  ===  =====  ======  =====  ==================================
``fdiN_lp_valid``      out  1      pclkN   0      beat valid toward the PHY
``fdiN_lp_data``       out  256    pclkN   none   beat
``fdiN_lp_linkerror``  out  1      pclkN   1      link error toward the PHY
``fdiN_pl_valid``      in   1      pclkN   \-     beat valid from the PHY
``fdiN_pl_data``       in   256    pclkN   \-     beat
``fdiN_pl_link_up``    in   1      async   \-     link up
=====================  ===  =====  ======  =====  ==================================

The FDI has no per-beat backpressure. Outputs and inputs are registered on
pclkN. The eight beats of a flit are sent on eight consecutive cycles.
``fdiN_lp_valid`` is 0 and ``fdiN_lp_linkerror`` is 1 while pclkN is in
reset, without a clock edge. An fclk reset also raises
``fdiN_lp_linkerror``, on the third pclk edge after the first fclk edge of
the reset, or on the fourth when a synchronizer misses the change.
Counting pclkN edges from the first one after ``pclkN_rst_n`` rises,
``fdiN_lp_linkerror`` falls on edge 15, or on the third edge after the
transmit FIFO's writer starts its first run from edge 3 on when that is
later, so on edge 15 to 21, unless the link state still holds it. The
resets section of the specification gives the writer's phase and the
effect of coincident clock edges.

AXI4-Lite (aclk_out)
~~~~~~~~~~~~~~~~~~~~

===============  ===  =====  ======  =====  ==================================
port             dir  width  domain  reset  description
===============  ===  =====  ======  =====  ==================================
``axi_awvalid``  in   1      aclk    \-     write address valid
``axi_awready``  out  1      aclk    0      write address ready
``axi_awaddr``   in   12     aclk    \-     write byte address, bits 1:0
                                            ignored
``axi_wvalid``   in   1      aclk    \-     write data valid
``axi_wready``   out  1      aclk    0      write data ready
``axi_wdata``    in   32     aclk    \-     write data
``axi_wstrb``    in   4      aclk    \-     byte enables of ``axi_wdata``
``axi_bvalid``   out  1      aclk    0      write response valid
``axi_bready``   in   1      aclk    \-     write response ready
``axi_bresp``    out  2      aclk    0      OKAY (0) or SLVERR (2)
``axi_arvalid``  in   1      aclk    \-     read address valid
``axi_arready``  out  1      aclk    0      read address ready
``axi_araddr``   in   12     aclk    \-     read byte address, bits 1:0
                                            ignored
``axi_rvalid``   out  1      aclk    0      read data valid
``axi_rready``   in   1      aclk    \-     read data ready
``axi_rdata``    out  32     aclk    none   read data
``axi_rresp``    out  2      aclk    0      OKAY (0) or SLVERR (2)
===============  ===  =====  ======  =====  ==================================

The readies are registered. ``axi_awready`` and ``axi_wready`` are 1
while no write response is waiting and that half of the write has not
been taken, so an address or data that arrives alone is held until the
other half comes. The register is written on the edge that takes the
second half, and ``axi_bvalid`` is 1 from the next cycle until the
response is taken with ``axi_bready``. ``axi_arready`` is 1 while no read
data is waiting. The read data are registered on the edge that takes the
read, and ``axi_rvalid`` is 1 from the next cycle until the data are taken
with ``axi_rready``. The next write or read is taken at the earliest in
the cycle after the previous response has been taken. Writes and reads
are independent of each other. An unmapped address (0x018 to 0xFFC) reads
0, ignores writes and answers SLVERR (2). Mapped addresses answer OKAY,
also for a write to a read-only register, which is ignored.

The handshake outputs are 0 while the aclk reset is asserted, without a
clock edge. ``axi_bresp`` and ``axi_rresp`` take 0 on the first aclk edge
of the reset, and ``axi_rdata`` is not reset. An aclk reset drops a write
of which only the address or only the data has been taken, and any
response that is waiting. An fclk reset stops aclk. A transfer under way
then halts and resumes when aclk restarts, unless the aclk reset is
asserted as well.

Registers
~~~~~~~~~

======  ================  ======  ==========  ============
offset  name              access  reset       domain
======  ================  ======  ==========  ============
0x000   ``PORT_ENABLE``   RW      0x0000000F  aclk
0x004   ``INIT_CREDIT``   RW      0x00808080  aclk
0x008   ``COMMAND``       W       0x00000000  aclk to fclk
0x00C   ``STATUS``        R       0x00000000  fclk
0x010   ``ERROR_COUNT0``  R       0x00000000  fclk
0x014   ``ERROR_COUNT1``  R       0x00000000  fclk
======  ================  ======  ==========  ============

================  =====  =====  ======  =====  ==============  ==============================
register          bits   width  access  reset  reset by        meaning
================  =====  =====  ======  =====  ==============  ==============================
``PORT_ENABLE``   3:0    4      RW      0xF    ``aclk_rst_n``  bit N enables port N
``INIT_CREDIT``   7:0    8      RW      0x80   ``aclk_rst_n``  request credits advertised at
                                                               init, at most
``INIT_CREDIT``   15:8   8      RW      0x80   ``aclk_rst_n``  response credits advertised at
                                                               init, at most
``INIT_CREDIT``   23:16  8      RW      0x80   ``aclk_rst_n``  line credits advertised at
                                                               init, at most
``COMMAND``       0      1      W       0      \-              restart: writing 1 moves the
                                                               link to ``ERROR``
``COMMAND``       1      1      W       0      \-              clear: writing 1 clears the
                                                               eight error counts
``STATUS``        1:0    2      R       0      ``fclk_rst_n``  link state: 0 ``WAIT``, 1
                                                               ``INIT``, 2 ``RUN``, 3
                                                               ``ERROR``
``STATUS``        7:4    4      R       0      ``fclk_rst_n``  port set, bit N for port N:
                                                               the set latched on the last
                                                               move to ``INIT``, also in
                                                               ``WAIT`` and ``ERROR``, 0
                                                               after the fclk reset
``STATUS``        11:8   4      R       0      ``fclk_rst_n``  bit N: port N's link is up and
                                                               both its FIFOs run
``ERROR_COUNT0``  7:0    8      R       0      ``fclk_rst_n``  sequence errors
``ERROR_COUNT0``  15:8   8      R       0      ``fclk_rst_n``  port mask errors
``ERROR_COUNT0``  23:16  8      R       0      ``fclk_rst_n``  format errors
``ERROR_COUNT0``  31:24  8      R       0      ``fclk_rst_n``  parity errors
``ERROR_COUNT1``  7:0    8      R       0      ``fclk_rst_n``  lap errors
``ERROR_COUNT1``  15:8   8      R       0      ``fclk_rst_n``  overflow errors
``ERROR_COUNT1``  23:16  8      R       0      ``fclk_rst_n``  timeouts
``ERROR_COUNT1``  31:24  8      R       0      ``fclk_rst_n``  link down errors
================  =====  =====  ======  =====  ==============  ==============================

Bits not listed read 0 and ignore writes. ``axi_wstrb`` enables bytes: a
field is written only where the strobe of its byte is 1, so
``PORT_ENABLE`` and ``COMMAND`` need bit 0 of the strobe and each credit
of ``INIT_CREDIT`` its own byte. ``COMMAND`` reads 0, and each bit acts
once for each write of 1. ``PORT_ENABLE`` and ``INIT_CREDIT`` are aclk
registers, and the fclk logic works on a copy of them that follows the
registers on every fclk edge while the synchronized aclk-ready flag is set.
The copy is 0 after the fclk reset, so no port starts before the registers
are valid. ``STATUS`` and the counts are fclk registers read over timed
paths. They take their reset values at the fclk reset and keep their
values through an aclk reset.

A port enable written to 0 asserts that port's ``fdi_lp_linkerror`` on the
next fclk edges, which for a port of the set is a link down error that
restarts the link without it. A port enable written to 1 adds the port to
the candidate set once its link is up, and takes effect on the link when
the next port set is latched in ``WAIT``. An ``INIT_CREDIT`` field caps
the credits that the init flit of the lowest port advertises for its
channel. It is sampled when that init flit is dispatched, so a new value
takes effect at the next ``INIT``. Free entries above the cap are not
advertised, and later returns cover the entries that held messages at
that dispatch and those that the far die's messages take, so the far die
holds at most the cap plus the entries that held messages at the dispatch
until the next restart. Values above 128
act as 128, the depth of each receive buffer, and a value of 0 stops the
channel only if the buffer is empty at the dispatch. The error counts
saturate at 255.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A read and a write of one register taken on the same aclk edge
     - The read returns the value from before the write.
   * - Write address and write data taken in different cycles
     - The write takes place on the edge that takes the second half.
   * - Restart and clear in one write
     - Both act, once each.
   * - A read of ``STATUS`` or a count near a restart or clear
     - The command acts on the second fclk edge after the aclk edge that
       takes the write. A read taken on that aclk edge or on the next one
       returns the value from before the command.
   * - Restart in the cycle in which the state would move from ``WAIT``
       to ``INIT`` or from ``INIT`` to ``RUN``
     - The state moves to ``ERROR``. A restart in ``ERROR`` is ignored. A
       restart counts no error, and an error in its cycle is still
       counted.
   * - Clear in the cycle of an error
     - The count of that error is 1.
   * - An error at a count of 255
     - The count stays at 255.
   * - One error reported by several ports in one cycle
     - The count rises by one.
   * - Errors of different kinds in one cycle
     - Each of their counts rises by one.
   * - ``COMMAND`` written before the fclk side has seen the aclk-ready
       flag
     - The write answers OKAY, and the command waits in the fclk logic.
       It acts on the second fclk edge after the edge on which the flag
       is seen. This applies to
       a write taken on the first aclk edge after an aclk reset, and to
       one taken on one of the first three aclk edges after an fclk
       reset.
   * - ``PORT_ENABLE`` or ``INIT_CREDIT`` written in the same cases
     - The register is written, and the fclk copy takes the value once
       the flag is set.
   * - ``INIT_CREDIT`` written near the dispatch of the lowest port's
       init flit
     - The init flit carries the new value when it is dispatched in the
       cycle that starts on the second fclk edge after the aclk edge that
       takes the write, or later.
   * - A port enable that changes in the cycle in which the port set is
       latched
     - The set latched is the candidate set of that cycle, with the new
       enable.

An aclk reset returns ``PORT_ENABLE`` and ``INIT_CREDIT`` to their reset
values. The fclk copy keeps its last values while the flag is clear, and
takes the reset values once the flag is set again after the reset, so a
port that was disabled before an aclk reset is enabled after it.

Partition ``d2d_port``
----------------------

Parameter ``FIFO_DEPTH`` sets both FIFOs' depth, 3 to 6. It defaults to 3,
the depth at which the top instantiates the port and the flow builds it.

Clocks, FDI and test
~~~~~~~~~~~~~~~~~~~~

These ports behave as the top's ports of the same names, with ``pclk``
for ``pclkN``.

====================  ===  =====  ==========  =====  ==================================
port                  dir  width  domain      reset  description
====================  ===  =====  ==========  =====  ==================================
``fclk``              in   1      \-          \-     core clock
``fclk_rst_n``        in   1      async       \-     fclk domain reset, the top's
                                                     ``fclk_rst_n``
``pclk``              in   1      \-          \-     FDI clock of the module
``pclk_rst_n``        in   1      async       \-     pclk domain reset
``fdi_lp_valid``      out  1      pclk        0      beat valid toward the PHY
``fdi_lp_data``       out  256    pclk        none   beat
``fdi_lp_linkerror``  out  1      pclk        1      link error toward the PHY
``fdi_pl_valid``      in   1      pclk        \-     beat valid from the PHY
``fdi_pl_data``       in   256    pclk        \-     beat
``fdi_pl_link_up``    in   1      async       \-     link up
``scan_en``           in   1      fclk, pclk  \-     scan shift enable of both chains
``test_mode``         in   1      static      \-     bypasses the reset synchronizers
``scan_in``           in   2      chain       \-     chain 0 fclk, chain 1 pclk
``scan_out``          out  2      chain       none   chain 0 fclk, chain 1 pclk
====================  ===  =====  ==========  =====  ==================================

Top-facing ports (fclk)
~~~~~~~~~~~~~~~~~~~~~~~

======================  ===  =====  ======  =====  ==================================
port                    dir  width  domain  reset  description
======================  ===  =====  ======  =====  ==================================
``tx_req_valid``        in   1      fclk    \-     a request for the filling flit
``tx_req_data``         in   128    fclk    \-
``tx_rsp_valid``        in   1      fclk    \-     a response for the filling flit
``tx_rsp_data``         in   64     fclk    \-
``tx_dat_valid``        in   1      fclk    \-     a line for the filling flit
``tx_dat_data``         in   512    fclk    \-
``tx_close``            in   1      fclk    \-     close the filling flit after this
                                                   cycle's messages
``tx_init``             in   1      fclk    \-     with ``tx_close``: an init flit
``tx_seq``              in   8      fclk    \-     with ``tx_close``: sequence
``tx_mask``             in   4      fclk    \-     with ``tx_close``: port mask
``tx_credit_req``       in   8      fclk    \-     with ``tx_close``: credit returns
``tx_credit_rsp``       in   8      fclk    \-
``tx_credit_dat``       in   8      fclk    \-
``ctl_flush``           in   1      fclk    \-     discard flits not yet started and
                                                   received data flits
``ctl_linkerror``       in   1      fclk    \-     assert ``fdi_lp_linkerror``
``ctl_mask``            in   4      fclk    \-     port set
``ctl_rank``            in   2      fclk    \-     rank of this port in the set
``ctl_size``            in   3      fclk    \-     ports in the set, 1 to 4
``ctl_push``            in   1      fclk    \-     push the oldest received flit
``ctl_tx_done``         out  1      fclk    0      a flit buffer was freed
``ctl_tx_done_credit``  out  1      fclk    0      with ``ctl_tx_done``: it held no
                                                   message
``ctl_tx_idle``         out  1      fclk    1      no flit filling, waiting or
                                                   sending
``ctl_rx_flit``         out  1      fclk    0      a checked data flit was queued
``ctl_rx_init``         out  1      fclk    0      an init flit with sequence 0 and
                                                   no format error arrived
``ctl_rx_init_mask``    out  4      fclk    0      with ``ctl_rx_init``: its mask
``ctl_credit_valid``    out  1      fclk    0      credit returns of a received flit
``ctl_credit_req``      out  8      fclk    0
``ctl_credit_rsp``      out  8      fclk    0
``ctl_credit_dat``      out  8      fclk    0
``ctl_link_up``         out  1      fclk    0      link up and both FIFOs running
``ctl_err_seq``         out  1      fclk    0      one cycle for each error found
``ctl_err_mask``        out  1      fclk    0
``ctl_err_format``      out  1      fclk    0
``ctl_err_parity``      out  1      fclk    0
``ctl_err_lap``         out  1      fclk    0
``ctl_err_overflow``    out  1      fclk    0
``rx_req_valid``        out  1      fclk    0      pushed request
``rx_req_data``         out  128    fclk    0
``rx_rsp_valid``        out  1      fclk    0      pushed response
``rx_rsp_data``         out  64     fclk    0
``rx_dat_valid``        out  1      fclk    0      pushed line
``rx_dat_data``         out  512    fclk    0
======================  ===  =====  ======  =====  ==================================

Every port above is registered inside the partition. ``ctl_tx_done``,
``ctl_tx_done_credit``, ``ctl_rx_flit``, ``ctl_rx_init``,
``ctl_credit_valid``, ``ctl_link_up``, the ``ctl_err_*`` outputs and the
``rx_*_valid`` outputs are also gated by the synchronized fclk reset and
are 0 while fclk is in reset, without a clock edge. ``ctl_tx_idle`` is 1
from the first fclk edge of the reset. ``ctl_rx_init_mask``,
``ctl_credit_req``, ``ctl_credit_rsp``, ``ctl_credit_dat`` and the
``rx_*_data`` outputs have no reset of their own and are 0 from the second
fclk edge of the reset, since they are 0 outside their valid cycle.

The top sends at most one message of each channel per cycle and at most two
of each channel per flit, and never opens a flit at a port without a free
flit buffer. A port has two flit buffers. A closed flit starts sending two
cycles after its ``tx_close`` when no other flit is sending. ``ctl_tx_done``
pulses once for each flit that is sent or discarded.

``ctl_flush`` acts on both directions, so the top releases it before it
dispatches init flits. A closed flit is discarded, not sent, if
``ctl_flush`` is set in the cycle after its ``tx_close`` or, when later,
in the cycle before the ``ctl_tx_done`` of the flit before it. The top
closes an open flit in its first cycle out of ``RUN`` and keeps
``ctl_flush`` set through ``ERROR``, but raises it only once the drain
has issued no push for four cycles, so that flit is discarded unless a
push was issued in the last cycle of ``RUN``, or for ``u_port0`` and
``u_port1`` in one of the last two, in which case it can be sent. A
flit has started once its beat 0 is in the
transmit FIFO, and a flush does not stop a started flit. ``ctl_flush`` also
empties the receive queue, so the top clears its count of queued flits,
while a push under way completes. A push that the port registers in the
same edge as ``ctl_flush`` still completes, and a push registered later
finds the queue empty and does nothing. A data flit that is being received
when ``ctl_flush`` rises is dropped. Its credit returns, reported from its
first beat, have already gone to the top.

A port queues at most two checked data flits. It pushes a flit over the
two cycles after it registers ``ctl_push``: the first message of each
channel, then the second. The ``rx_`` outputs are 0 in every other
cycle, so the top can combine the four ports with an OR.
Credit returns of a data flit are reported from its slot 0 unless
``ctl_flush`` is set, also for a flit that is later found in error. An
init flit free of errors is reported on ``ctl_rx_init``, with its
credits, from its slot 0 alone, in the cycle in which a data flit's
credits would be reported, also while ``ctl_flush`` is set.
``ctl_credit_*`` and ``ctl_rx_init_mask`` are
0 outside their valid cycle. An init flit is checked for sequence 0 and
format at the port and for its mask at the top. Errors other than lap are
not reported while ``ctl_flush`` is set, and a flit with an error is not
queued. The expected sequence restarts at ``ctl_rank + 1`` while
``ctl_flush`` is set and steps by ``ctl_size`` for each data flit.
``ctl_mask``, ``ctl_rank`` and ``ctl_size`` change only while
``ctl_flush`` is set, and the top holds them for two cycles before
``ctl_flush`` falls.
