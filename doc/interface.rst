Interface
=========

All ports are active high unless the name ends in ``_n``. A transfer on a
valid/ready pair happens on a rising edge of its clock when both are 1.
Vectors are little-endian.

Top level ``d2d_bridge``
------------------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

=======================  ====  =====  =========================================
port                     dir   width  description
=======================  ====  =====  =========================================
``fclk``                 in    1      core clock, 1.0 GHz
``fclk_rst_n``           in    1      fclk domain reset, asynchronous assert
``pclk0`` .. ``pclk3``   in    1      FDI clock of module N, 1.0 GHz
``pclk0_rst_n`` ..       in    1      pclk domain reset of module N
``pclk3_rst_n``
``aclk_rst_n``           in    1      register file reset
``aclk_out``             out   1      aclk forwarded to the AXI4-Lite master
``scan_en``              in    1      scan shift enable
``test_mode``            in    1      bypasses reset synchronizers and
                                      masks the divider's reset
``scan_in``              in    10     scan chain inputs
``scan_out``             out   10     scan chain outputs, undefined in ``func``
=======================  ====  =====  =========================================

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

==========================  ====  =====  ======================================
port                        dir   width  description
==========================  ====  =====  ======================================
``fab_tx_req_valid``        in    1      request to the far die
``fab_tx_req_ready``        out   1
``fab_tx_req_data``         in    128
``fab_tx_rsp_valid``        in    1      response to the far die
``fab_tx_rsp_ready``        out   1
``fab_tx_rsp_data``         in    64
``fab_tx_dat_valid``        in    1      64-byte line to the far die
``fab_tx_dat_ready``        out   1
``fab_tx_dat_data``         in    512
``fab_rx_req_valid``        out   1      request from the far die
``fab_rx_req_ready``        in    1
``fab_rx_req_data``         out   128
``fab_rx_rsp_valid``        out   1      response from the far die
``fab_rx_rsp_ready``        in    1
``fab_rx_rsp_data``         out   64
``fab_rx_dat_valid``        out   1      line from the far die
``fab_rx_dat_ready``        in    1
``fab_rx_dat_data``         out   512
==========================  ====  =====  ======================================

Each ready is registered and is 1 while the channel's transmit buffer has
room for two more messages. Each receive valid and data are registered.
The three channels of a direction are independent, and each keeps its own
order. Readies and valids are 0 while fclk is in reset.

The inputs ``fab_tx_*_valid`` and ``fab_tx_*_data`` are sampled on the
falling edge of fclk, and ``fab_rx_*_ready`` on the rising edge. Each input
must change only within 400 ps after a rising edge and then hold until the
next rising edge. A transfer takes place on the rising edge that ends
the cycle, as on every valid/ready pair, so a testbench must change these
inputs just after a rising edge. An input that changes later than 400 ps
can be taken in the wrong cycle.

FDI of module N (pclkN)
~~~~~~~~~~~~~~~~~~~~~~~

========================  ====  =====  ========================================
port                      dir   width  description
========================  ====  =====  ========================================
``fdiN_lp_valid``         out   1      beat valid toward the PHY
``fdiN_lp_data``          out   256    beat
``fdiN_lp_linkerror``     out   1      link error toward the PHY
``fdiN_pl_valid``         in    1      beat valid from the PHY
``fdiN_pl_data``          in    256    beat
``fdiN_pl_link_up``       in    1      link up, asynchronous
========================  ====  =====  ========================================

The FDI has no per-beat backpressure. Outputs and inputs are registered on
pclkN. The eight beats of a flit are sent on eight consecutive cycles.
``fdiN_lp_valid`` is 0 and ``fdiN_lp_linkerror`` is 1 while pclkN is in
reset. Counting pclkN edges from the first one after ``pclkN_rst_n``
rises, ``fdiN_lp_linkerror`` falls on edge 15, or on the third edge after
the transmit FIFO's writer starts its first run from edge 3 on when that
is later, so on edge 15 to 21, unless the link state still holds it. The
resets section of the specification gives the writer's phase and the
effect of coincident clock edges.

AXI4-Lite (aclk_out)
~~~~~~~~~~~~~~~~~~~~

=================  ====  =====  ============================================
port               dir   width  description
=================  ====  =====  ============================================
``axi_awvalid``    in    1      write address valid
``axi_awready``    out   1      write address ready
``axi_awaddr``     in    12     write byte address, bits 1:0 ignored
``axi_wvalid``     in    1      write data valid
``axi_wready``     out   1      write data ready
``axi_wdata``      in    32     write data
``axi_wstrb``      in    4      byte enables of ``axi_wdata``
``axi_bvalid``     out   1      write response valid
``axi_bready``     in    1      write response ready
``axi_bresp``      out   2      OKAY (0) or SLVERR (2)
``axi_arvalid``    in    1      read address valid
``axi_arready``    out   1      read address ready
``axi_araddr``     in    12     read byte address, bits 1:0 ignored
``axi_rvalid``     out   1      read data valid
``axi_rready``     in    1      read data ready
``axi_rdata``      out   32     read data
``axi_rresp``      out   2      OKAY (0) or SLVERR (2)
=================  ====  =====  ============================================

The readies are registered. ``axi_awready`` and ``axi_wready`` are 1
while no write response is waiting and that half of the write has not
been taken, so an address or data that arrives alone is held until the
other half comes. The register is written on the edge that takes the
second half, and ``axi_bvalid`` is 1 from the next cycle until the
response is taken with ``axi_bready``. ``axi_arready`` is 1 while no read
data is waiting. The read data are registered on the edge that takes the
read, and ``axi_rvalid`` is 1 from the next cycle until the data are taken
with ``axi_rready``. The next write or read is taken at the earliest in
the cycle after the previous response has been taken. ``axi_wstrb``
enables bytes. An unmapped address reads 0, ignores writes and answers
SLVERR (2). Mapped addresses answer OKAY.

When a read and a write are taken in the same cycle, the read returns the
value from before the write. A restart or clear written to ``COMMAND``
acts on the second fclk edge after the edge that takes the write. A read
of ``STATUS`` or a count taken on that edge or on the next aclk edge still
returns the value from before the command.

The handshake outputs are 0 while the aclk reset is asserted, without a
clock edge. An aclk reset drops a write of which only the address or only
the data has been taken, and any response that is waiting. An fclk reset
stops aclk. A transfer under way then halts and resumes when aclk
restarts, unless the aclk reset is asserted as well.

Registers
~~~~~~~~~

======  ================  ======  ==========  ===================================
offset  name              access  reset       fields
======  ================  ======  ==========  ===================================
0x000   ``PORT_ENABLE``   RW      0x0000000F  3:0 enable of port N
0x004   ``INIT_CREDIT``   RW      0x00808080  7:0 request, 15:8 response,
                                              23:16 line; cap on credits
                                              advertised at init
0x008   ``COMMAND``       W       0           0 restart, 1 clear error counts;
                                              reads 0
0x00C   ``STATUS``        R       0           1:0 state (0 ``WAIT``, 1 ``INIT``,
                                              2 ``RUN``, 3 ``ERROR``), 7:4 port
                                              set, 11:8 link up and FIFOs
                                              running on port N
0x010   ``ERROR_COUNT0``  R       0           7:0 sequence, 15:8 port mask,
                                              23:16 format, 31:24 parity
0x014   ``ERROR_COUNT1``  R       0           7:0 lap, 15:8 overflow,
                                              23:16 timeout, 31:24 link down
======  ================  ======  ==========  ===================================

Bits not listed read 0 and ignore writes. A new port enable changes the
candidate set at once and takes effect on the link when the next port set
is latched in ``WAIT``. A disabled port asserts its ``fdi_lp_linkerror``
at once, which for a port of the set is a link down error that restarts
the link without it. Restart and clear can be written together, and each
acts once per write. A new initial credit takes effect at the next
``INIT``. The error counts saturate at 255. A clear and an error in the
same fclk cycle leave that count at 1. The fclk logic keeps a copy of
``PORT_ENABLE`` and ``INIT_CREDIT`` that follows the registers only while
the synchronized aclk-ready flag is set. The copy is 0 after the fclk
reset, so no port starts before the registers are valid. ``STATUS`` and
the counts are fclk values read over timed paths. They take their reset
values at the fclk reset and keep their values through an aclk reset.

Partition ``d2d_port``
----------------------

Parameter ``FIFO_DEPTH`` sets both FIFOs' depth, 3 to 6. It defaults to 3,
the depth at which the top instantiates the port and the flow builds it.

Clocks, FDI and test
~~~~~~~~~~~~~~~~~~~~

These ports behave as the top's ports of the same names, with ``pclk``
for ``pclkN``.

======================  ====  =====  ========================================
port                    dir   width  description
======================  ====  =====  ========================================
``fclk``                in    1      core clock
``fclk_rst_n``          in    1      fclk domain reset, the top's
                                     ``fclk_rst_n``
``pclk``                in    1      FDI clock of the module
``pclk_rst_n``          in    1      pclk domain reset
``fdi_lp_valid``        out   1      beat valid toward the PHY
``fdi_lp_data``         out   256    beat
``fdi_lp_linkerror``    out   1      link error toward the PHY
``fdi_pl_valid``        in    1      beat valid from the PHY
``fdi_pl_data``         in    256    beat
``fdi_pl_link_up``      in    1      link up, asynchronous
``scan_en``             in    1      scan shift enable
``test_mode``           in    1      bypasses the reset synchronizers
``scan_in``             in    2      chain 0 fclk, chain 1 pclk
``scan_out``            out   2      chain 0 fclk, chain 1 pclk
======================  ====  =====  ========================================

Top-facing ports (fclk)
~~~~~~~~~~~~~~~~~~~~~~~

Every port below is registered inside the partition. ``ctl_tx_done``,
``ctl_tx_done_credit``, ``ctl_rx_flit``, ``ctl_rx_init``,
``ctl_credit_valid``, ``ctl_link_up``, the ``ctl_err_*`` outputs and the
``rx_*_valid`` outputs are also gated by the synchronized fclk reset and
are 0 while fclk is in reset.

==========================  ====  =====  ======================================
port                        dir   width  description
==========================  ====  =====  ======================================
``tx_req_valid``            in    1      a request for the filling flit
``tx_req_data``             in    128
``tx_rsp_valid``            in    1      a response for the filling flit
``tx_rsp_data``             in    64
``tx_dat_valid``            in    1      a line for the filling flit
``tx_dat_data``             in    512
``tx_close``                in    1      close the filling flit after this
                                         cycle's messages
``tx_init``                 in    1      with ``tx_close``: an init flit
``tx_seq``                  in    8      with ``tx_close``: sequence
``tx_mask``                 in    4      with ``tx_close``: port mask
``tx_credit_req``           in    8      with ``tx_close``: credit returns
``tx_credit_rsp``           in    8
``tx_credit_dat``           in    8
``ctl_flush``               in    1      discard flits not yet started and
                                         received data flits
``ctl_linkerror``           in    1      assert ``fdi_lp_linkerror``
``ctl_mask``                in    4      port set
``ctl_rank``                in    2      rank of this port in the set
``ctl_size``                in    3      ports in the set, 1 to 4
``ctl_push``                in    1      push the oldest received flit
``ctl_tx_done``             out   1      a flit buffer was freed
``ctl_tx_done_credit``      out   1      with ``ctl_tx_done``: it held no
                                         message
``ctl_tx_idle``             out   1      no flit filling, waiting or sending
``ctl_rx_flit``             out   1      a checked data flit was queued
``ctl_rx_init``             out   1      an init flit with sequence 0 and
                                         no format error arrived
``ctl_rx_init_mask``        out   4      with ``ctl_rx_init``: its mask
``ctl_credit_valid``        out   1      credit returns of a received flit
``ctl_credit_req``          out   8
``ctl_credit_rsp``          out   8
``ctl_credit_dat``          out   8
``ctl_link_up``             out   1      link up and both FIFOs running
``ctl_err_seq``             out   1      one cycle for each error found
``ctl_err_mask``            out   1
``ctl_err_format``          out   1
``ctl_err_parity``          out   1
``ctl_err_lap``             out   1
``ctl_err_overflow``        out   1
``rx_req_valid``            out   1      pushed request
``rx_req_data``             out   128
``rx_rsp_valid``            out   1      pushed response
``rx_rsp_data``             out   64
``rx_dat_valid``            out   1      pushed line
``rx_dat_data``             out   512
==========================  ====  =====  ======================================

The top sends at most one message of each channel per cycle and at most two
of each channel per flit, and never opens a flit at a port without a free
flit buffer. A port has two flit buffers. A closed flit starts sending in
the cycle after its close when no other flit is sending. ``ctl_tx_done``
pulses once for each flit that is sent or discarded.

``ctl_flush`` acts on both directions, so the top releases it before it
dispatches init flits. A flit still filling when ``ctl_flush`` rises is
discarded at its close. A flit has started once its beat 0 is in the
transmit FIFO. ``ctl_flush`` also empties the receive queue, so the top
clears its count of queued flits, while a push under way completes.

A port queues at most two checked data flits. It pushes a flit over the
two cycles after it registers ``ctl_push``: the first message of each
channel, then the second. The ``rx_`` outputs are 0 in every other
cycle, so the top can combine the four ports with an OR.
Credit returns of a data flit are reported from its slot 0 unless
``ctl_flush`` is set, also for a flit that is later found in error. Those
of an init flit are reported when the init flit is free of errors.
``ctl_credit_*`` and ``ctl_rx_init_mask`` are 0 outside their valid
cycle. An init flit is checked for sequence 0 and format at the port and
for its mask at the top. Errors
other than lap are not reported while ``ctl_flush`` is set, and a flit with
an error is not queued. The expected sequence restarts at ``ctl_rank + 1``
while ``ctl_flush`` is set and steps by ``ctl_size`` for each data flit.
``ctl_mask``, ``ctl_rank`` and ``ctl_size`` change only while ``ctl_flush``
is set, and the top holds them for two cycles before ``ctl_flush`` falls.
