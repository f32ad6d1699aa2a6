d2d_bridge: synthesis without the kit's adder cells
===================================================

The first placement of the top missed by 27.4 ps. Its worst path ran from
the input ``fab_rx_req_ready`` (400 ps of input delay) through the receive
buffer's read decision into ``u_receive_request.unread[7]``. Yosys had
mapped the counter's increment and decrement to the platform's adder map,
which builds a ripple of seven HAxp5 half adders with an inverter after
each. HAxp5 is the smallest drive and matches the platform's own
``*xp*`` dont-use pattern, which the adder map bypasses.

Synthesis was repeated with ``ADDER_MAP_FILE`` empty in
``flow/top/config.mk``, so that ABC maps the carry logic from ordinary
gates. The receive buffer's RTL did not change between the two runs, though
other top modules did, so the table compares the named path and not the
whole netlist.

::

   make top-place TOP_THREADS=3
   worst slack max -27.44    (adder map)
   worst slack max 81.61     (no adder map)

===========================================  ==============  ==============
figure                                       adder map       no adder map
===========================================  ==============  ==============
fab_rx_req_ready to unread[7], cells         20              9
fab_rx_req_ready to unread[7], slack (ps)    -27.4           +99.1
worst setup slack, func (ps)                 -27.4           +81.6
total negative slack, func (ps)              -31.8           0.0
slvt share of the placed cells               5.9%            8.1%
===========================================  ==============  ==============

The worst path is now ``fab_rx_dat_ready`` into the receive line macros'
read enable (+81.6 ps), again a fabric ready that decides a read in the
same cycle. That path is the RTL's: the ready comes in at 400 ps and still
passes the buffer's move and read logic before the macro's ``ren_in``
setup, which rests on the macro's typical view and is an estimate.

The paths the plan names all close with margin at this stage, with ideal
clocks:

============================================  ==============
path                                          worst slack
============================================  ==============
macro read clock to the read-data register    +680.4 ps
read-data register to ``u_port3``             +409.4 ps
credit pool loop                              +325.2 ps
return bus to the receive push register       +459.4 ps
============================================  ==============

The port's timing here comes from a scratch Liberty (40 ps setup, 110 ps
clock to output), so the two paths that end or start in a port are
estimates until the port flow writes its views.
