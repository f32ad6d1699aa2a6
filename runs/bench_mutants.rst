Bench: mutants and their survivors
==================================

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 85% and 70% of them. The top's figures are
from ``signoff run --only bench,mutants -j 4`` on commit 55d8c2d, the port's
from the same run with ``-j 3`` on commit df820a7, whose bench first catches
port mutant 109 (below).

=========  ==============  ===========  ========
level      all modules     control      time
=========  ==============  ===========  ========
top        27 of 30        19 of 20     449 s
port       29 of 30        18 of 20     209 s
=========  ==============  ===========  ========

Before the run ``test=ports`` restarted a lone port at every cycle offset
after the end of a flit, the top caught 26 of 30, exactly the bar. Mutant 4
then survived and is now caught ("link not in RUN after 3000 cycles").
The top's margin is still one mutant.

Survivors at the top
--------------------

Each was traced by hand through the RTL. None of them was found to change
anything at the top's ports, and no test was written for them.

==========================  ==================================================
mutant                      why no input shows it
==========================  ==================================================
20, port_unpacker.sv:152    The mask compare with ``port_set[1]`` of
                            ``u_port1`` stuck at 1 differs only while that
                            bit is 0. The set changes only from ``WAIT`` to
                            ``INIT``, when every port flushes, and a port
                            outside the set keeps its flush. Both users of
                            the compare are gated by the flush.
21, port_unpacker.sv:173    A header in slot 13 is always a format error, so
                            the flit is never taken, and the registers that
                            the term loads are reloaded at the next first
                            beat before they are read.
26, port_packer.sv:121      The term needs a line whose header is in slot 12.
                            With at most two messages a channel, a line's
                            header lies at slot 10 or lower, and the slot
                            count restarts at every close.
93, port_unpacker.sv:263    ``request_present`` without reset is read only
                            for an entry whose ``ready`` is set. ``ready`` is
                            cleared by reset and flush, and is set only after
                            a take into the entry, which reloads
                            ``request_present``.
==========================  ==================================================

Survivors at the port
---------------------

=========================  ===================================================
mutant                     finding
=========================  ===================================================
22                         ``is_header`` for code 7: a reserved code is a
                           format error already.
96, 103                    The clearing of ``current_take`` could show only on
                           a flit that is not taken while the flush is low.
                           Every such case raises an error and the link drops.
=========================  ===================================================

Port mutant 97
--------------

The mutant takes the reset off the first stage of the pclk reset
synchronizer, so that ``fdi_lp_linkerror`` falls one pclk edge early after a
pclk reset. It survived while the specification gave only a lower bound on
that release. The specification now gives the exact edge, and
``test=reset_each`` checks it after each long pclk reset of every module, at
0, 250, 500 and 750 ps of phase. The mutant is caught there: "lp_linkerror
fell on pclk edge 15 after a reset of 72 cycles at phase 0 ps, expected
edge 16" (``signoff run --only lock,design,bench,mutants``, 29 of 30 caught,
18 of 20 in control logic).

Port mutant 20
--------------

The mutant sets the receive FIFO's valid bits, instead of clearing them,
while its writer is in reset or stopped. After a pclk reset at FIFO depth 3
the reader makes exactly one read of such an entry. The bench's PHY model
took the link down on the first pclk edge after ``lp_linkerror`` rose, so
that read always fell in the cycle in which ``link_run`` fell and the
unpacker ignored it. The specification only requires the PHY to take the
link down while ``lp_linkerror`` is asserted, so the model now keeps a link
up for a set number of cycles of ``lp_linkerror`` (``linkerror_delay``, 0
by default), and its check allows that delay. ``test=reset_each`` now
resets each pclk alone on an idle link with a delay of one to four cycles
and expects only the link-down count to rise. With the mutant, the stale
entry holds the last beat on the wire, which the unpacker takes as the start
of a flit with mask 0. The sequence and port-mask counts then rise, and the
run fails in 12 checks, three a port. The changed PHY check was seen to fail
when the model's delay was set one cycle above what the check allows.

The test rests on a PHY that holds the link after ``lp_linkerror``, which
the specification allows but does not require. There is no test at FIFO
depths 4 to 6, since the bench cannot override the port's parameters.

Port mutant 109
---------------

The mutant clears ``taken`` of the push entry in every cycle instead of in
the second cycle of its push. ``taken`` is read only at a first beat, and
there it differs only when both queue entries of the port are held, which
is the overflow case. In ``RUN`` the spacing that the sending die keeps
leaves the drain time to free an entry before the next flit, and the
overflow step of ``test=errors`` fills a receive buffer, not a port's queue,
so no bench run reached that case.

In ``INIT`` the drain pushes nothing, so a port whose init flit was lost
queues the data flits that reach it, and the third is an overflow error.
``test=errors`` now loses the init flit of port 0 once more and has the far
die deal nine data flits of one request each, three to port 0 and two to
each other port. It expects the overflow count alone to rise. With the
mutant the third flit at port 0 is taken into the entry that still holds
the first, no error is raised, and the link stays in ``INIT`` until the init
timeout. The run then fails with "link not in RUN after 3000 cycles" and
"overflow count 0, expected 1". The count of dealt flits was seen to fail
when the far die stopped at two flits on port 0.
