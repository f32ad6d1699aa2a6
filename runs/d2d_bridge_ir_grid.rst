d2d_bridge: static drop at the macro rows and the pitch of m7 to m9
===================================================================

Sign-off of run top-route-5 read a static drop of 2.35% on VDD and 2.60% on
VSS at ``u_receive_line.g_slice[4]``'s macro, by the notch's edge, against
the top's share of 2%. The leg has since changed to two macro rows of
twelve, so the drop was read again (run top-ir-grid) on the global route
database of run top-groute-9, whose grid is that of every run since the
outline changed. For each variant the grid was built again on that
database and ``analyze_power_grid`` was run with the M9 straps as sources
and the kit's resistances, as sign-off does. These figures are estimates:
the cells carry the tools' default activity, and the supply is 0.63 V,
where sign-off takes 0.7 V (its percentages come out about 0.81 times
these for the same power).

The first pass gave each macro 1.2 mW, the limit file's adder alone. The
second gave each macro 6.75 mW and each port 19.85 mW, which is what
sign-off of top-route-5 used (the typical view's power on the workload
plus 1.2 mW, and the port's own run).

==========================================  ===========  ===========
grid                                        1.2 mW       6.75 mW
                                            VDD / VSS    VDD / VSS
==========================================  ===========  ===========
M7 10.8 um, M8 and M9 21.6 um (as before)   2.15 / 2.25  3.88 / 4.04
M7 5.4 um                                   1.57 / 1.73
M7 5.4 um, M6 twice as wide                 1.38 / 1.58
M8 and M9 10.8 um                           1.24 / 1.37  2.26 / 2.49
M8 and M9 5.4 um                                         1.98 / 1.85
M7 5.4 um, M8 and M9 10.8 um                0.71 / 0.81  1.30 / 1.48
==========================================  ===========  ===========

The worst points are the macros themselves, 20 of the 22 within 0.45 points of
the worst at 1.2 mW (``u_transmit_line.g_slice[5]``, 2.15% on VDD), not
one macro at the notch. With one layer and its vias at a negligible
resistance in turn, the worst VDD drop at 1.2 mW read 1.00% (M5), 0.60%
(M6), 1.14% (M7) and 1.54% (M8): the drop is shared by the whole stack from
the macros' M4 pins up, and the 21.6 um mesh left each macro a strap on
one side only.

M7 now stands at 5.4 um and M8 and M9 at 10.8 um (``flow/top/pdn.tcl``).
Neither M8 nor M9 carries signals, since the top routes up to M7, and
signals use 3.9% of M7 at the global route; its overflow of 112 lies in
four single columns of zero capacity over the ports' middles, which the
straps do not touch. A first attempt with macro grids of their own (M6 at
2.7 um over each macro, the top's M6 kept off the macros) lost the M4 to M5
vias under the keep-outs and read 15.5%; it was discarded.

Not run: sign-off's IR check on a routed top with the new grid. The
clean-checkout run of commit 3657cd8 is the first with it.
