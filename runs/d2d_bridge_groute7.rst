d2d_bridge: runs top-groute-7 to top-groute-9, the credit returns and the reset bound
=====================================================================================

Three trials from run top-groute-6's placement or tree (files of commit
8836831 before them, 9 or 12 threads, the views of run port-route-4), each
to the global route. None was routed in detail. The flow of top-groute-8
went into the clean-checkout run of commit 2631f4a.

Credit returns
--------------

At top-groute-6's global route, setup missed by 126.9 ps at the credit
pools' sum registers from ``u_port3``. The path, read on that database::

   318.4   u_port3/fclk
   977.3   u_port3/ctl_credit_valid   (arc of 658.9 ps in the port's view)
  1287.3   three hops across the band, 54 to 57 ps of wire each
  1514.5   u_credit_pool_response.return_sum[6]/D, after eight gates of the four-way sum
  1441.9   its clock, 60 ps before the ports' flops

The port meets its output budget (116.6 ps of slack alone, the arc runs
through the synchronized reset that gates every control output). The top's
half cycle holds the wire across the band and the sum, which the
specification puts in the same stage. The sum registers feed the pool with
426.5 ps of setup slack and have 276.7 ps of hold slack at SS, so they are
now clocked 150 ps late by the skew schedule (``credit_return_capture``),
as the plan allows for the credit capture registers.

Reset bound
-----------

With the credit offset (top-groute-7) the worst setup moved to the bound of
one cycle from ``fclk_rst_n``, whose input delay counts from the mean fclk
arrival (549 ps). Its synchronizers stood by the leg's west edge, 330 um
from the pin at (200.6, 0), and the path read -125.3 ps on the placement
estimate and -20.1 ps on the global route's (-20.9 ps at the reset
synchronizer's input gate). The four synchronizer flops
are now fixed at the north end of the channel between ``u_port1`` and
``u_port2`` for the global placement (top-groute-8), which leaves the pin
140 um away.

Reference edge
--------------

In top-groute-9 the schedule's arrivals were taken at each register's own
edge, as ``make checks-schedule`` takes them, in place of the later of both
edges. The tree stage then read the top's registers at 509.5 ps (505.1 ps
before) and the ports' flops at 504.6 ps (513.2 ps), the fabric capture
registers were built 67.2 ps late against the new reference, and setup at
the global route read -94.8 ps before the threshold swaps (752 endpoints)
and -17.2 ps after, at the fabric capture registers. The change was
withdrawn. The flow and the check still measure an offset differently
(the flow on the later edge, the check on the register's edge).

Figures
-------

=================================  ==============  ==============  ==============  ==============
figure                             top-groute-6    top-groute-7    top-groute-8    top-groute-9
=================================  ==============  ==============  ==============  ==============
change                             (before)        credit offset   + reset sync    + own edge
overflow                           114             114             114             114
setup before swaps (ps)            -126.7          -26.9           -9.95           -94.8
setup after swaps (ps)             -126.9          -20.9           -5.1            -17.2
TNS after swaps (ps)               -1,891.9        -41.0           -20.5           -1,913.8
worst group after swaps            credit sums     fclk_rst_n      fabric capture  fabric capture
fclk_rst_n bound (ps)              -6.6            -20.9           +70.3           +90.2
credit offset built / after (ps)   none            145.3 / 137.5   147.1 / 142.1   162.3 / 163.7
fabric offset built / after (ps)   72.9            81.6 / 71.4     67.4 / 59.8     72.5 / 67.2
macro offset after (ps)            -16.4           -17.1           -14.9           -2.2
hold buffers SS (cap) + FF         2,638 + 2,011   2,640 + 1,861   2,631 + 1,656   2,627 + 1,663
=================================  ==============  ==============  ==============  ==============

Setup is at SS on the global route's estimate against the port's Liberty
and the SRAM's typical view, an estimate. From top-groute-7 on, the stages
after the tree read the SDC after their parasitics, so the port budgets
count from the same reference register as sign-off.

Not run: detailed route, extraction and sign-off of these trials. The slow
corner's hold repair still stops at its cap (RSZ-0060), with its first
misses on the scan inputs of the late credit sum registers.
