d2d_port: first placement and die size
======================================

The first runs of the partition flow took the RTL through ORFS synthesis at
the slow corner, the floorplan with the scan swap, and timing-driven global
placement, repair_design and detailed placement. Clocks were ideal at
1.0 ns in mode func.

The die is 90 um wide and its height follows from the cell area after the
scan swap. The first run allowed 4% of area for taps and repair buffers and
placed at 57.4%. Placement adds 3.0% (6103.0 to 6288.7 um2), so the
allowance was set to 3%, which placed the next run at 58.1%.

::

   cell area 6103.0 um2, 462 rows, die 90.00 x 126.90 um
   utilization_pct 57.4
                              12.0   slack (MET)

The partition is larger than planned. At depth 4 synthesis gave about
30,500 cells (2,250 of them ABC buffers, which the floorplan removes) and
10,700 flops, where the plan has 24,000 cells and a die of 90 x 105 um.
With FIFO_DEPTH at 3 the die is 114.75 um high.

========================  ===========  ===========  ===========
run                       depth 4      depth 4      depth 3
========================  ===========  ===========  ===========
placement allowance       4%           3%           3%
die height (um)           126.90       121.77       114.75
placed utilization        57.4%        58.1%        57.8%
worst setup slack (ps)    +12.0        +12.0        +34.2
========================  ===========  ===========  ===========

The RTL changed between the runs, so the slack columns are not a
comparison of flow settings. The worst path in every run started at
``u_packer.request_valid`` and ran through the kit's half adders into the
slot selection registers and an inferred clock gate's enable (16 to 21
levels, about 905 ps).

Not checked here: propagated clocks, routing and hold with a clock tree.
The scan tie net (SE and SI of every flop, about 20,500 pins) is left
unbuffered until the chains are stitched, so its slew is reported apart
from the other electrical checks.
