d2d_bridge: static drop at the macro rows and the m8 and m9 pitch
=================================================================

Sign-off of run top-route-5 read a static drop of 2.35% on VDD and 2.60% on
VSS at ``u_receive_line.g_slice[4]``'s macro, by the notch's edge, against
the top's share of 2%. The leg has since changed to two macro rows of
twelve, so the drop was read again on the global route database of run
top-groute-9 (whose grid is that of every run since the outline changed),
with the grid built again on it for each variant (run top-ir-grid), with
``analyze_power_grid``, the M9 straps as sources as in
sign-off, the kit's resistances, 1.2 mW on each macro and the tools' default
activity on the cells. These figures are estimates. They read about 0.2 to
0.35 points below sign-off's on top-route-5's outline.

=========================================  ==========  ==========
grid                                       VDD         VSS
=========================================  ==========  ==========
as built (M7 10.8 um, M8 and M9 21.6 um)   2.15%       2.25%
M7 at 5.4 um                               1.57%       1.73%
M7 at 5.4 um, M6 twice as wide             1.38%       1.58%
M8 and M9 at 10.8 um                       1.24%       1.37%
M7 at 5.4 um, M8 and M9 at 10.8 um         0.71%       0.81%
=========================================  ==========  ==========

The worst points are now the macros themselves, every one of the 24 within
0.2 points of the worst (``u_transmit_line.g_slice[5]``, 2.15% on VDD), not
one macro at the notch. With one layer and its vias at a negligible
resistance in turn, the worst VDD drop read 1.00% (M5), 0.60% (M6), 1.14%
(M7) and 1.54% (M8): the drop is shared by the whole stack from the macros'
M4 pins up, and the 21.6 um mesh left each macro a strap on one side only.

M8 and M9 now stand at 10.8 um (``flow/top/pdn.tcl``). Neither layer
carries signals, since the top routes up to M7, so the change costs no
routing track. A denser M7 would cost M7 tracks over the ports, where the
global route's overflow already sits, and was not taken. A first attempt
with macro grids of their own (M6 at 2.7 um over each macro, the top's M6
kept off the macros) dropped the M4 to M5 vias under the keep-outs and read
15.5%; it was discarded.

Not run: sign-off's IR check on a routed top with the new mesh. The
clean-checkout run of commit 2631f4a still has the 21.6 um mesh.
