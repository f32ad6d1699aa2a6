Repairs on the routed top with an incremental route (top-route-5-eco2)
======================================================================

The ECO stage (``build/top/5_3_eco.odb``) repairs the last timing misses of
the routed top on its extracted parasitics, routes only the nets that its
repairs change, and leaves every other wire as it was. Run top-route-5-eco2
applied it to the routed database of run top-route-5 with ``make -o
build/top/5_route.odb build/top/5_3_eco.odb TOP_THREADS=3``, then ran the
final stage and ``signoff run signoff/d2d_bridge.toml -j 3 --only
routing,slack,placement``. Run top-route-5-eco, the stage's first version on
the same database, is described under `The first version`_.

The stage
---------

``flow/top/rules.mk`` runs a session that extracts and reports at SS, a
repair round at SS, a session that extracts and reports at FF, a repair
round at FF, and one report at each corner on the result. A round with
nothing to repair passes its input on, and one that only swaps thresholds
writes its input with the swaps. Otherwise a round runs these sessions:

1. ``flow/top/eco.tcl`` reads the parasitics that the report session before
   it extracted, then the constraints on the extracted arrivals. At SS it
   moves the fabric inputs' capture offsets later by a slower threshold on
   their schedule buffers (kept only if the TNS improves), puts the driver
   of each pin over the slew limit on a faster threshold where that clears
   the pin, and runs ``repair_timing -setup``. At FF it first puts cells of
   each hold path within 2 ps on a slower threshold, one step a round,
   where the slow round read 60 ps of setup slack or more on the cell. At
   both corners it runs ``repair_timing -hold -hold_margin 2`` with the HB
   delay cells, every other cell locked. At SS, pins still over the slew
   limit then get ``repair_design`` on their own nets, with every other net
   held and a margin of 50%. New cells are legalised and moved clear of
   kept M2 wires over their pins, and their nets are routed globally with
   every other wire detached. Run clean-6-eco (``d2d_bridge_eco_inplace.rst``)
   describes the swaps and the slew repair.
2. ``flow/top/eco_route.tcl`` routes the changed nets in detail in the same
   session. Every other net lends its wire for the route, as special
   wiring, to a twin net without pins. Each convex corner of those wires
   on M2 to M4 within about a micron of the changed nets' guides gets an
   obstruction of 1 x 1 nm inside it, removed after the route. A new cell
   whose nets the router leaves in violations is taken out again with the
   new cells joined to it, and each net that they split gets its old pins,
   wire and guides back. The result is the round's routed candidate.
3. ``flow/top/eco_check.tcl`` checks the candidate with every net in place,
   using the router's checker in 15 um tiles over the nets that the round
   routed. Without a violation between a routed net and another shape, the
   candidate becomes the round's output.
4. Otherwise ``flow/top/eco_fix.tcl`` routes every net named in those
   violations again on its own guides, as in step 2. From the second pass
   on, nets with a wire on the same layer within 0.1 um of a violation are
   routed with them. Steps 3 and 4 repeat for up to ``TOP_ECO_PASSES``
   checks (2).
5. A round whose last check still finds such a violation gives way to
   ``flow/top/eco_apply.tcl``, which makes only the round's threshold swaps
   on the round's input. A swap keeps the cell's outline and pins, so the
   round then writes no new wire at all.

``make top-eco-fault`` draws a routed net over its neighbour's wire on the
routed database (``tests/cases/eco/short_planted.tcl``) and requires the
check to refuse the result. On top-route-5 the check named both nets and
wrote no output::

   eco check: 18 violations in the tiles, 7 between a routed net and another shape, 0 within one routed net
     Lef58EolKeepOut 6
     Short 1
   eco check: 2 nets to route again

Why each step is there
----------------------

The direct route restarts the whole top. On 21 HB2 cells at the SS
endpoints, after ``global_route -end_incremental``, the router read every
net's guides and assigned all of them to tracks::

   [INFO DRT-0157] Number of guides:     343828
   [INFO DRT-0184] Done with 186444 vertical wires in 15 frboxes and 157253 horizontal wires in 11 frboxes.

Its first pass passed 15.5 GB within three minutes, short of 10%, and was
stopped. With the guides of every unchanged net cleared, track assignment
took 115 wires, but the first pass still took up every routed net. The
router's stepped passes (``detailed_route -single_step_dr``, then
``drt::step_dr``) were tried on three opened nets with every other guide
cleared: with ripup mode 3 the first pass ran 3.5 minutes to 7.7 GB without
reporting progress and was stopped. The passes that rip up only the nets of
known violations (modes 0 and 2) return at once when the router holds no
violation, as its machine code in this build reads, and it holds none at
the start of a route, so they cannot replace the first pass.

Held as special wiring, the unchanged nets stay as they are. Three traps
followed, all still handled:

- The router's write-back stopped with signal 11 in
  ``dbITerm::setAccessPoint`` while the first route's 23,385 access points
  were in the database. They are removed before each detailed route.
- ``extract_parasitics`` drops the router's patches from every wire
  (58,031 ``RECT`` on top-route-5, none after extraction). No session that
  extracts writes the database, so each repair round reads the parasitics
  that the session before it wrote.
- With the kept nets themselves made special, their pins left the router's
  pin access, and 32 to 74 violations against kept wires stayed at FF. The
  twin net without pins keeps all 77,633 pins in pin access.

The router does not check corner spacing against special wiring. The
checker was run (``drt::check_drc``) on top-route-5-eco's database over
6 x 6 um around ``_00002_`` and ``_00930_`` (103.67, 135.44 um):

==============================================  ==================================
other nets' wires held as                       corner spacing with ``_00930_``
==============================================  ==================================
their own wires                                 found (and ``_04537_``/``_08171_``)
special twin nets (the route's view)            none
obstructions                                    found, and two more
ordinary twin nets without pins                 found, with shorts to the pins
special twins, 1 x 1 nm marks at every corner   found, three more, and six
                                                end-of-line keep-outs
==============================================  ==================================

The further misses were not found with the nets' own wires. An ordinary net without pins would be taken up by the router's first pass
like any other, so the stage keeps the special twins and marks the convex
corners alone. A rectangle's corner counts as convex where no other
rectangle of the net on that layer covers a point beside it.

The check runs in tiles because of memory: one box of 400 x 24 um over
the band took 195 s and 31 GB at 3 threads, a 15 um tile takes 6 to 13 s
and 2.5 GB. A tile outside the die gives an empty box, which the checker
reads as the whole die (13 GB within a minute before it was stopped), so
such tiles are skipped. The checker also reports spacing and end-of-line
misses inside one net where a wire meets its own patches, on kept nets as
much as on routed ones and never in sign-off's routing check (13 of the 15
violations in a 20 x 12 um box of top-route-5), so a violation with one
source counts only if it is a short.

Run top-route-5-eco2
--------------------

The stage as above was first run without the corner marks. Its SS route
left no router violation, but the check found 15 corner spacings against
kept wires on the 48 routed nets. The fix pass routed their 26 nets again
in 966 s and left 16 new ones, on kept nets now routed afresh beside kept
wires (``net15650`` went round the band's north edge with ten misses and
two shorts), about 0.4 new misses for each net routed. Routing the nets
near the violations as well would have taken 1,502 nets within 1 um, or
376 within 0.2 um, so that trial was stopped and the marks were added.

=========================================  ===============  ===============
figure                                     SS round         FF round
=========================================  ===============  ===============
cells added                                24 HB            89 HB
schedule buffers on a slower threshold     9                0
new cells moved clear of kept M2 wires     3                19
nets routed, of about 36,100               48               176
corners marked                             61,251           361,030
router violations, passes 0 to 5           600 to 20        1,660 to 98
new cells taken back                       9                34
first check: violations on routed nets     4 (shorts)       22 (shorts,
                                                            end of line)
fix pass 1: nets, router violations left   4, 2             10, 22
second check                               clean            2 shorts
fix pass 2                                 not needed       stopped (below)
round's output                             routed,          SS round's
                                           15 HB kept       database,
                                                            no swap
detailed route time (3 threads)            564 + 467 s      2,032 + 653 s
peak memory, route session                 6.5, 10.4 GB     14.0, 4.9 GB
=========================================  ===============  ===============

The FF round's second check left two shorts: ``net23474`` (a new hold net)
against the kept ``_05331_`` on M2 at 130.21, 127.78 um, and ``_01121_``
against VDD on M3 at 173.25, 131.20 um. The router's own report of the
first fix pass had left shorts at both places. Its second fix pass (nine nets)
passed 18.5 GB in the router's fifth pass with 60 violations left and was
stopped, so the round fell back to its threshold swaps (none), and the
default of ``TOP_ECO_PASSES`` is now 2, which stops at the same point
without that pass. The whole stage took 1 h 49 min and 18.6 GB at its
peak, that stopped pass included.

The marks cost routability: with them the SS route left 20 router
violations (none without), all against marks or on ``net23451``, and the
FF route 98. Most are end-of-line keep-outs against a mark. Whether those
were real is not settled: the cells of most such nets were taken back, and
the two that stayed routed at SS (``_00893_``, ``_01280_``) were routed
again by the fix pass for the shorts that the take-back left.

Timing
------

The stage's own extraction and timer read the same as sign-off at SS and FF
before the stage (setup -10.55 ps, hold -41.09 and -44.94 ps):

=========================  ==================  ==================
figure (ps)                before              after
=========================  ==================  ==================
setup WNS / TNS, SS        -10.55 / -22.8      +0.41 / 0
hold WNS / TNS, SS         -41.09 / -329.4     -25.73 / -94.8
setup WNS, FF              +25.8               +26.81
hold WNS / TNS, FF         -44.94 / -602.8     -44.94 / -414.3
=========================  ==================  ==================

Sign-off on the new ``6_final.odb`` (``signoff run signoff/d2d_bridge.toml
-j 3 --only routing,slack,placement --out build/signoff/eco2``, its own
extraction; slack against the port's Liberty and the SRAM's typical view,
an estimate)::

   OPEN  slack        33 of 39 items passed, 475 s
   fail hold/func/SS: -0.025726 ns (at least 0), u_link_control.u_error_counters.count[27]$_SDFFE_PP0P_/QN to u_regfile.axi_rdata[27]$_SDFFCE_PN0P_/D; 6 of 15987 endpoints miss, by 0.09483 ns in all
   fail hold/func/TT: -0.017958 ns (at least 0), u_port2/ctl_rx_init_mask[0] to u_link_control.rx_init_mask[8]$_DFF_P_/D; 19 of 15987 endpoints miss, by 0.1229 ns in all
   fail hold/func/FF: -0.044938 ns (at least 0), u_port2/ctl_rx_init_mask[0] to u_link_control.rx_init_mask[8]$_DFF_P_/D; 57 of 15987 endpoints miss, by 0.4143 ns in all
   OPEN  routing      4 of 7 items passed, 912 s

The routing check's ``violations.txt`` is the same as top-route-5's, line
for line: one M5 spacing and fifteen rect-only shapes on the fclk trunk.

=========================  =============  ===============  ===============
sign-off (ps)              top-route-5    top-route-5-eco  top-route-5-eco2
=========================  =============  ===============  ===============
setup, SS                  -10.5 (4)      met              met (+0.4)
hold, SS                   -41.1 (21)     met              -25.7 (6)
hold, TT                   -27.8 (34)     -1.3 (1)         -18.0 (19)
hold, FF                   -44.9 (71)     -13.4 (8)        -44.9 (57)
routing check violations   16             66               16
shorts                     0              2                0
=========================  =============  ===============  ===============

The shift mode reads the same hold figures. Setup is met at TT and FF
(+18.1 and +26.8 ps).

What failed or was not checked
------------------------------

- The FF round fell back to its threshold swaps, of which it had none, so
  the FF repairs are lost and FF hold is where the SS round left it. Of its
  89 cells the router's violations had taken back 34 before the checks.
- The take-back follows the router's own violations, which now include
  misses against the corner marks that may not be real (a mark's inner
  corners lie 1 nm inside the held wire). Some of the 9 and 34 cells taken
  back may have routed clean. Taking cells back on the check's findings
  instead, or a mark that follows the wire's end, was not tried.
- Two shorts were left by the router itself and not cleared by a second
  route: a new hold net against a kept wire over its cell's pin, and a
  routed net against a VDD strap on M3. The cell move clears only kept M2
  wires over new pins.
- Memory: the FF route session peaked at 14.0 GB, and a second fix pass at
  FF passed 18.5 GB and was stopped (the default now ends before it). Both
  trials of the run were stopped at some point, so the stage was not run
  end to end with the committed defaults. The 0.1 um neighbours of the
  second fix pass ran only in the stopped pass.
- The check covers 15 um tiles over the routed nets, and a violation with
  one source counts only if it is a short. Sign-off's routing check of the
  whole die found nothing new on this run.
- The database's route guides are those of top-route-5 for every kept net,
  and the global router's for the routed ones.
- Not run on the new database: the GDS, LVS, the DRC deck, the antenna
  check, IR and the flat checks. The routed top of the clean-checkout run
  was not tried.

The first version
-----------------

Run top-route-5-eco (four threads) routed with the special twins alone and
took back only on the router's own violations. It routed 48 nets at SS and
164 at FF, took back 12 cells at FF, and took 33 minutes and 11.3 GB. Its
timing was better than this run's (table above), but sign-off's routing
check found 66 violations and 2 shorts::

   fail rules/Corner_Spacing/M2: 24 ... _00002_ and _00930_ at 103.673 135.441 um, _00893_ and net20737 at 40.638 134.937 um ...
   fail rules/Corner_Spacing/M3: 18 ... _00032_ and net17134 at 101.547 131.117 um ...
   fail shorts: 2 shorts: _01103_ to _01116_ on M2 at 163.377 132.417 um, _03165_ to net23474 on M4 at 130.185 127.596 um

The 42 corner spacings were the router's blind spot against special wiring.
The two shorts and four end-of-line misses lay where the FF round had taken
cells back: the old wires came back beside nets routed without them. Its
database was also the first input of ``eco_check.tcl``, which found 39 of
the corner spacings, the shorts and the end-of-line misses on the 185 nets
that differed from top-route-5 (55 violations, in 43 tiles and 271 s).
