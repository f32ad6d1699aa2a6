make signoff from a clean checkout: runs clean-1 to clean-3
===========================================================

Each run cloned the repository into an empty folder with an empty build
folder and ran ``make signoff`` with a fresh home and only the tool
variables set (``env -i PATH HOME FLOW_HOME PDK_ROOT PDK PYTHON_EXE``).
None reached the top.

=======  ========  ==========================  ===================================================
run      commit    threads (port, top)         end
=======  ========  ==========================  ===================================================
clean-1  2631f4a   6, 9                        port global route: overflow of 4 after the first
                                               repair round, GRT-0116, 30 minutes in
clean-2  b33293a   8, 12                       stopped in the port's global route to take the
                                               top's grid change of commit 3657cd8
clean-3  3657cd8   8, 12                       port ECO stage: detailed route with 2,533,031
                                               violations, then a segmentation fault, 62 minutes in
=======  ========  ==========================  ===================================================

clean-1
-------

Up to the scan stage the port's databases were identical to those of run
port-route-4 (same checksum of ``3_scan.odb``, at the same 6 threads). The
tree stage's last legalization then mirrored 15,285 cells against
15,284, and the global route after the first repair round ended with an
overflow of 4 in four gcells at x = 34 um by the north edge, where
port-route-4 had none. The stage stopped there, since those routes did
not allow congestion. They now keep their overflow for the detailed
router (``flow/port/grt.tcl``).

clean-3
-------

At 8 threads the port's global route ended with no overflow but with setup
-39.3 ps and hold -38.6 ps on the routed estimate (port-route-4: +22.1
and -1.1 ps); the detailed route then ended with 0 violations. Its ECO
stage found hold misses on the extracted layout, and so, for the first
time, repaired and routed again. The stage had extracted in the same
session, which drops the router's patches from every wire in memory, and
the route after the repair read 2,533,031 violations and crashed in its
connectivity check (``checkConnectivity break, net rx_dat_data[210]``).
In port-route-4 the ECO stage found nothing to repair and passed the
routed database on. Extraction now runs in a session of its own
(``flow/port/extract.tcl``) and the ECO stage reads its SPEF.

The ECO stage was run again that way on clean-3's routed port (commit
c5a7e95, 2 threads, run port-eco-test). It read setup -46.5 ps, hold -9.5
ps and 106 slew and capacitance pins before, repaired (20 buffers by the
electrical repair, 44 cells resized, 42 hold buffers) and routed 386 nets
again: the router's passes read 3,123 violations after the first and 0
at the end, in 22 minutes. After it, the flow's own report read hold +4.1
ps and setup -220.6 ps, 116 slew and capacitance pins. The worst setup path
is ``scan_en`` into the receive FIFO's scan enables, timed in the flow's
constraints under the one-cycle bound of the fclk to pclk crossing, where a
BUFx4 of the repair drives a long net for 326.5 ps. Sign-off's func mode
holds ``scan_en`` at 0, and its shift mode times that path at the shift
period; sign-off was not run on this port.

Not run in any of the three: the top's stages, either level's sign-off,
``make checks`` and ``make sims``.
