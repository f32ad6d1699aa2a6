# Clock wires as extracted, for the hold repairs. The tree is built and
# balanced on the estimate of M5 (19.3 ohm/um), but the extraction of run
# top-route-3 read 27.8 ohm/um over the clock nets, and their routes ran
# about 1.30 times their placed length. In run top-route-4 the band
# register's scan chain then missed hold by 101 ps at SS and FF after
# routing: a branch buffer drove 69.6 fF, and the capturing leaf's clock
# came 190 ps after the launching one. The hold repairs take 36.1 ohm/um
# and 0.235 fF/um (the extraction's values times the detour), so that they
# see that skew; the tree, the setup repair and the reports keep the
# estimate of M5.
proc set_extracted_clock_rc {} {
  set_wire_rc -clock -resistance 3.61e-02 -capacitance 2.35e-01
}
