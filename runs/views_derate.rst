Derates in the timing views (views-derate)
==========================================

Both levels' constraints derate cell and net delays by 0.95 early and 1.05
late. ``write_timing_model`` leaves them out: on clean-5's routed port it
wrote the same file, byte for byte but the library name, with the derates
set and after ``unset_timing_derate``. The views' setup and hold values at
the inputs were therefore those of underated paths, and the top, which
times each port by its view, read them optimistic against flat timing.

Each view writer now takes, for every input with a setup or hold value,
the worst slack of its paths from the clock's edge at its own pin, with
the derates and without them, for each data edge, and moves the value by
the difference (``scripts/derate_model.tcl``). The clock uncertainty,
which the model leaves out too, cancels in the difference. The port's
writer does it in its own session after the model. The top's writer does
it in a second session of its own, ahead of deleting the divided clocks,
since OpenSTA stopped with signal 11 on any timing update after the
deletion (a reference pin's input delay on those clocks).

Run views-derate wrote the views of clean-5's routed databases (port at
SS and FF, top at SS on those port views), 1 and 2 threads. The check at
one pin, against the port's own timing: at ``fdi_pl_data[0]`` the plain
hold slack from the pin's edge is -44.83 ps with the 10 ps uncertainty, and
the model's rise value 34.83 ps.

==============  =====  =============================
view, value     count  shift min / median / max (ps)
==============  =====  =============================
port SS, setup  2,038  1.5 / 21.9 / 41.0
port SS, hold   2,034  10.8 / 22.3 / 29.5
port FF, setup  2,038  0.8 / 12.8 / 23.8
port FF, hold   2,034  6.3 / 13.2 / 16.5
top SS, setup   2,092  0.8 / 10.9 / 35.5
top SS, hold    2,078  4.6 / 11.0 / 31.2
==============  =====  =============================

At ``fdi_pl_data[0]`` the port's hold value went from 34.83 to 47.99 ps at
SS and from 37.54 to 45.07 ps at FF. Every other line of the views is
unchanged.

Not run: a top built on the corrected port views, whose hold repair at the
port pins grows by about the FF shifts above, and the views check against
flat timing.
