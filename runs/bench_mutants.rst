Bench: mutants and their survivors
==================================

The mutant check draws 30 mutants over all modules and 20 more in control
logic, and the bench must catch 85% and 70% of them. The figures below are
from ``signoff run --only bench,mutants -j 4`` on commit 55d8c2d.

=========  ==============  ===========  ========
level      all modules     control      time
=========  ==============  ===========  ========
top        27 of 30        19 of 20     449 s
port       28 of 30        17 of 20     218 s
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
20                         The receive FIFO's valid bits set instead of
                           cleared when the writer stops. A scratch run with
                           pclk resets at 20 phases under full traffic gave
                           the same results with and without it. No argument
                           that it cannot be seen was found.
97                         The first stage of the pclk reset synchronizer
                           without reset. It can be seen: the link error is
                           held 20 cycles instead of 21 in ``test=reset_each``.
                           The specification gives no exact release delay for
                           a pclk reset, so no test pins it. This is a listed
                           miss of the bench.
=========================  ===================================================
