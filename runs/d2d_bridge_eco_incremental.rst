Repairs on the routed top with an incremental route (top-route-5-eco)
=====================================================================

Aim: close the last timing misses of run top-route-5 on its routed
database, and route only the nets that the repairs change, as the default
ECO stage (``build/top/5_3_eco.odb``). The stage was run with ``make -o
build/top/5_route.odb build/top/5_3_eco.odb TOP_THREADS=4`` on the databases
of top-route-5.

The stage
---------

``flow/top/eco.tcl`` is run six times by ``flow/top/rules.mk``: a session
that extracts and reports at SS, a repair round at SS, a session that
extracts and reports at FF, a repair round at FF, and one report at each
corner on the result. A round that finds nothing to repair passes its input
on unchanged. Each round:

1. reads the parasitics that the report session before it extracted, and
   reads the constraints again on the extracted arrivals;
2. at SS, moves the fabric inputs' capture offsets later by a slower
   threshold on their schedule buffers (kept only if the TNS improves),
   then runs ``repair_timing -setup -setup_margin 0``;
3. runs ``repair_timing -hold -hold_margin 2`` with the HB delay cells
   freed and the fdi nets left to the ports, every other cell locked;
4. legalises the new cells, and moves any new cell whose pin has every M2
   track above it covered by a kept wire;
5. routes the changed nets globally, with every other wire detached, so
   that the global router cannot take them up;
6. routes them in detail (``flow/top/eco_route.tcl``) with every other wire
   lent to a pinless special twin net, and takes back any new cell whose
   nets the router left in violations.

Why each step is there
----------------------

The direct route restarts the whole top. On 21 HB2 cells at the SS
endpoints, after ``global_route -end_incremental``, the router read every
net's guides and assigned all of them to tracks::

   [INFO DRT-0157] Number of guides:     343828
   [INFO DRT-0184] Done with 186444 vertical wires in 15 frboxes and 157253 horizontal wires in 11 frboxes.

Its first pass passed 15.5 GB within three minutes, short of 10%, and was
stopped. With the guides of every unchanged net cleared, track assignment
took 115 wires, but the first pass still took up every routed net (15.2 GB
before 10%, stopped). The router's first pass routes every net that has
wires in a worker again, whatever its guides.

Held as special wiring instead, the unchanged nets stayed as they were and
the 42 changed nets routed in about three minutes (65, 9, 3, 1, 1, 0
violations). Three further traps followed:

- The router's write-back stopped with signal 11 in
  ``dbITerm::setAccessPoint`` while the first route's 23,385 access points
  were in the database. They are removed before each detailed route.
- ``extract_parasitics`` drops the router's patches from every wire
  (58,031 ``RECT`` on top-route-5, none after extraction). No session that
  extracts writes the database, so each repair round reads the parasitics
  that the session before it wrote.
- With the kept nets made special, their pins left the router's pin
  access, the changed nets' pins got other access points, and 32 to 74
  violations against kept wires stayed at FF. Each kept net now lends its
  wire to a twin net with no pins, so pin access covers all 77,633 pins as
  in the first route.

Repair and route figures
------------------------

=========================================  ===============  ===============
figure                                     SS round         FF round
=========================================  ===============  ===============
endpoints repaired (slack under 2 ps)      24               81
cells added                                24 HB            83 HB
schedule buffers on a slower threshold     9                0
new cells moved clear of kept M2 wires     3                17
nets routed again, of about 36,100         48               164
router violations, first and last pass     169, 0           399, 31
new cells taken back                       0                12
detailed route time (4 threads)            359 s            968 s
peak memory of the route                   11.0 GB          9.7 GB
=========================================  ===============  ===============

Timing
------

Slack from the stage's own extraction and timer, which read the same as
sign-off on top-route-5 at SS and FF (setup -10.55 ps, hold -41.09 and
-44.94 ps, TNS -329.4 and -602.8 ps).

=========================  ==============  ==============
figure (ps)                before          after
=========================  ==============  ==============
setup WNS / TNS, SS        -10.55 / -22.8  +0.41 / 0
hold WNS / TNS, SS         -41.09 / -329.4 +4.84 / 0
setup WNS, FF              +25.8           +26.82
hold WNS / TNS, FF         -44.94 / -602.8 -13.39 / -47.1
=========================  ==============  ==============

Sign-off on the new ``6_final.odb`` (``signoff run signoff/d2d_bridge.toml
--only routing,slack,placement``, own extraction) read the same at FF and
met setup at every corner and hold at SS::

   fail hold/func/FF: -0.013391 ns (at least 0), u_dispatch.tx_mask[3]$_DFF_P_/QN to u_band.tx_mask[3]$_DFF_P_/D; 8 of 15987 endpoints miss, by 0.0471 ns in all
   fail hold/func/TT: -0.001286 ns (at least 0), u_dispatch.free_count[7]$_SDFF_PP1_/QN to u_band.tx_dat_data[417]$_DFF_P_/SI; 1 of 15987 endpoints miss, by 0.001286 ns in all

=========================  ==============  ==============
sign-off (ps)              top-route-5     top-route-5-eco
=========================  ==============  ==============
setup, SS                  -10.5 (4)       met
hold, SS                   -41.1 (21)      met
hold, TT                   -27.8 (34)      -1.3 (1)
hold, FF                   -44.9 (71)      -13.4 (8)
routing check violations   16              66
shorts                     0               2
=========================  ==============  ==============

The flow read setup +24.1 ps on the same extraction before the constraints
were read again: ``at_mean_arrival`` picks the port budgets' reference
register from the arrivals when the SDC is read, so the flow's earlier
stages read the fabric inputs 45 ps easier than sign-off.

Of the 36,094 nets of top-route-5, 90 have other wires after the stage
(the nets split by the new cells) and 95 are new. Every other net's wire
is the same shape for shape, the 58,031 patches are all there (58,099
with the new ones), and no cell but the new ones moved. The stage took
33 minutes at 4 threads, with 11.3 GB at its peak.

What failed or was not checked
------------------------------

- Sign-off's routing check, which runs the router's checker afresh over
  every wire, found 66 violations against the 16 of top-route-5::

     fail rules/Corner_Spacing/M2: 24 ... _00002_ and _00930_ at 103.673 135.441 um, _00893_ and net20737 at 40.638 134.937 um ...
     fail rules/Corner_Spacing/M3: 18 ... _00032_ and net17134 at 101.547 131.117 um ...
     fail shorts: 2 shorts: _01103_ to _01116_ on M2 at 163.377 132.417 um, _03165_ to net23474 on M4 at 130.185 127.596 um

  The router reported none of the 42 corner spacings, also after the SS
  round (``_00930_`` is one of its nets): it appears not to check that
  rule against special wiring, so the held wires hide them. The two
  shorts and the four end-of-line misses lie where the FF round took its
  cells back: the old wires came back beside changed nets that were routed
  without them. Both want a fix in ``eco_route.tcl`` before the stage is
  clean; until then the final stage can take the routed database
  (``TOP_FINAL_INPUT=build/top/5_route.odb``).

- FF keeps 8 hold misses (-13.4 ps, ``u_band.tx_mask[3]``, the band's
  scan inputs and ``u_credit_pool_response.pool[6]``): the cells of those
  endpoints were taken back, since their nets, split around the band
  between kept wires, left 31 violations after five passes. TT keeps one
  miss of 1.3 ps on ``u_band.tx_dat_data[417]``, whose cell was among them.
  A second route of the kept nets that those violations name, on new
  guides, made it worse (531 to 792 violations in its first pass) and was
  stopped.
- The detailed route stops after five passes: the sixth took 13 GB in one
  trial and 21.5 GB in another, which was stopped.
- The router checks only the changed nets against the kept wires. The
  violations of the kept wires among themselves (16 after top-route-5)
  are left to sign-off's routing check.
- The repair rounds read the other corner only through the next round and
  the reports: a FF round's cells can cost setup at SS (0.41 ps left on
  the fabric inputs).
- The database's route guides are those of top-route-5 for every kept net,
  and the global router's for the changed ones.
- Not run: the GDS, LVS, DRC deck, antenna check, IR and the flat checks
  on the new database.
