The port's ECO stage repairs slew (port-eco-slew)
=================================================

In run clean-6 the port's global route ended its slew loop with no miss on
its estimate after three passes, and the routed, extracted port then read 6
pins over the 320 ps limit, up to 339.3 ps, all on one net (``net5658``, a
BUFx6f placement buffer with 20 loads). The ECO stage only counted slew
misses, so the port went to sign-off with them.

The ECO stage now also runs when a slew or capacitance miss remains, and
repairs it with the margins of the global route's slew loop (10%) and the
test_mode case lifted, as there. Setup and hold are repaired only when one
of them misses, as before. The router takes the nets of new, moved or
resized cells; every other cell is locked while the new ones are legalized.

Run port-eco-slew took clean-6's routed port (``5_2_route.odb`` and its
extraction) through the stage of this commit, 2 threads:

================================  ===========  ===========
figure, flow extraction           before       after
================================  ===========  ===========
setup WNS, SS                     +32.1 ps     +22.7 ps
hold WNS, FF                      +5.1 ps      +5.1 ps
slew and capacitance misses       6            0
slew misses found with margin     9
buffers inserted                               6
nets rerouted                                  12
router violations                              0
stage time                                     32 min
================================  ===========  ===========

Not run: fill, the GDS, the views and sign-off of this database, so the
port's sign-off figures of clean-6 stand, and the top was not built on it.
