d2d_port: synthesis without the kit's adder cells
=================================================

The worst placed path started at ``u_packer.request_valid`` and ran through
the packer's slot position arithmetic, which Yosys had mapped to the
platform's FAx1 and HAxp5 cells. At the slow corner these are slow, and
the path held 9 full-adder and 45 half-adder stages among the reported
paths.

Synthesis was repeated with an empty ``ADDER_MAP_FILE``, so that ABC maps
the carry logic from ordinary gates. Both runs used the same RTL, FIFO_DEPTH
3, the same floorplan size and 3 threads each.

::

   make port-place PORT_BUILD=build/port/exp_base PORT_THREADS=3
   make port-place PORT_BUILD=build/port/exp_noadder PORT_THREADS=3 ADDER_MAP_FILE=

==========================  ==============  ==============
figure                      adder cells     no adder cells
==========================  ==============  ==============
placed cells                28,839          28,661
cell area (um2)             5,717.8         5,707.2
placed utilization          57.8%           57.7%
worst setup slack (ps)      +34.2           +105.6
worst hold slack (ps)       +16.3           +16.3
==========================  ==============  ==============

The worst path moved to the receive side, from ``u_rx_fifo.read_data[47]``
to ``u_unpacker.credit_dat[0]`` (16 levels, 845 ps). The flow now sets
``ADDER_MAP_FILE`` empty in ``flow/port/config.mk``.

Clocks were ideal, so the clock gates' enables, which lose the gated
branch's insertion delay once the tree is built, are not judged yet.
