=====================================
ECO of release 1.1: the contested peak
=====================================

Release 1.1 changes one rule of the classifier after freeze, as a functional ECO on both released
routed layouts. A record whose strongest peak another tracked packet also expects within
``TOLERANCE`` is no longer marked resolved (design review, row DR19). The RTL and test changes are
the patches in ``eco/eco1``. ``make VARIANT=base eco-gds`` (and ``narrow``) applies them to a copy,
synthesizes it with the release's script and settings, compares the two netlists register by
register, and runs ``flow/eco_change.tcl`` on the routed database of run L13. Release 1.0's
sources, scripts and layouts are left as they are.

The change
==========

The comparison of the release netlist with the changed one (``build/eco1/compare``) took 2 s and
compared all 18,607 points. Two differ, both in the classifier::

    u_classifier.resolved$_DFFE_PP_:data
    u_classifier.contested$_DFFE_PP_:data

``contested`` is new, and gets a holding stand-in in a copy of the release netlist so that the
registers pair one to one. ``scripts/eco_cone.py`` then takes the fan-in of both data inputs from
the changed netlist down to registers: 42 cells, fed by 28 registers (the state, the scan index,
the nearest and best distances, the tolerance setting, and ``resolved`` and ``contested``
themselves, which hold their values between decisions). The release cells are found in
the layout by their names, which synthesis takes from the RTL, and two release gates that fed only
the old ``resolved`` are swept. The new register is a scan flop. It takes the clock leaf and scan
enable of the nearest register of its cone (``nearest_active``) and joins that register's chain
behind it, so chain 2 of each outline grows to 1,214 flops.

Runs
====

Run E3 (commit ba3e40e) placed the 43 new cells on free sites with every release cell locked, and
routed the 74 nets that gained or lost a pin, with no router violation. Its sign-off run S15
(logic, timing, layout and decks, first outline) passed DRC, LVS, slack, frozen placement and the
equivalence of the routed netlist with the changed netlist, and failed on two items::

    fail slew/func/ss_100C_1v60: 4 pins over; worst u_classifier/eco1_09828/A3 1.281 ns (at most 0.75)
    fail listed: 1 frozen.except names that match no change: FILLER_*

The new cells are as synthesis sized them for a short wire, but the band was full around the
cone's registers, and the legalizer put the new flop 64.9 um from its place. An ``o21ai_0`` drove
that wire. The fill cells, which we had listed as changed, keep their names where they stay.

Run E4 (trials on copies of the release layouts) added a repair of the new nets on estimated wires,
with the release cells and nets held. Its first attempt moved four release cells by one site,
because repair legalized its buffer before our lock. With the lock moved ahead of repair no release
cell moved, but after the route the new nets still read 0.85 ns, since they are routed last round
the full band.

Run E5 (trials) added a second round on the extracted wires, as the release's last repair does.
Every new cell then met its limits, but the narrow outline lost setup on a release path::

    release (router's extraction)   u_classifier/state[3] -> entry_valid[3]   +0.266 ns
    after the ECO                   u_classifier/state[2] -> entry_valid[3]   -0.019 ns

The new logic reads the state register, whose ``sdfrtp_1`` flop now drove five loads at a slew of
0.456 ns (DR48). Run E6 repairs setup in the second round as well, with the release cells still
held, and four buffers take the new branches off the path. E6 is what ``make`` builds.

.. list-table:: Run E6, the ECO as built
   :header-rows: 1

   * - Figure
     - First outline
     - Narrow outline
   * - cells added (patch, repair)
     - 50 (43, 7)
     - 49 (43, 6)
   * - cells removed, moved, resized
     - 2, 0, 0
     - 2, 0, 0
   * - nets with a changed pin (routed again)
     - 81
     - 80
   * - nets rerouted, as sign-off counts them
     - 179 (S16)
     - 187 (S17)
   * - router violations, first round then repair round
     - 190 then 0, 21 then 0
     - 181 then 0, 8 then 0
   * - worst slack into ``resolved`` and ``contested``, setup / hold (ss, ff)
     - +4.48 / +0.47 ns
     - +5.85 / +0.33 ns

The picture shows the new cells of the first outline (green) among the release cells, with the
wires hidden, 120 um round them. The capture corridor crosses the band in the middle. The cone
spreads between the tolerance setting of the configuration registers, about x = 1,280 to 1,330 um,
and the classifier's registers beyond the corridor. ``make VARIANT=base eco-picture`` draws it.

.. image:: images/eco1_base_cells.png

Sign-off, before and after
==========================

Runs S16 and S17 are the sign-off of E6 without the function group. Every check passed but the
ECO's goal on rerouted nets, which we had set to the 81 and 80 nets whose pins change. Sign-off
counts every net whose wires moved, and the detailed router moved 98 and 107 neighbours round the
new wires. The goals now hold those counts, from these trials, and runs S18 and S19 are the whole
sign-off of the same layouts, with their figures recorded in ``runs/signoff.csv``. S18 passed.
S19 passed every check but the mutant check, whose copy of the changed sources was removed by
another make that rebuilt the copy during the run, since the copy's inputs include the Makefile,
which had just changed. Run S19m repeated the mutant check alone and passed, with 29 of 30 and 17
of 20 caught and the survivors of release 1.0 (9, 109, 110 and 111). None of the drawn mutants
falls on the new logic.

.. list-table:: Sign-off figures of release 1.0 and of the ECO (ss_100C_1v60 setup, worst hold of all corners)
   :header-rows: 1

   * - Figure
     - First, 1.0 (S13)
     - First, ECO (S16)
     - Narrow, 1.0 (S14)
     - Narrow, ECO (S17)
   * - setup slack (ns)
     - +0.265
     - +0.265
     - +0.242
     - +0.242
   * - hold slack (ns)
     - +0.099
     - +0.099
     - +0.086
     - +0.086
   * - clock-pin slew at the typical corner (ps)
     - 109.9
     - 115.5
     - 117.8
     - 117.8
   * - clock skew (ns)
     - 0.286
     - 0.285
     - 0.321
     - 0.314
   * - power (mW)
     - 109.63
     - 109.64
     - 109.27
     - 109.28
   * - wire length (um)
     - 3,113,219
     - 3,116,167
     - 3,043,574
     - 3,046,194
   * - DRC, LVS, antennas
     - clean
     - clean
     - clean
     - clean

The worst paths of both outlines are those of release 1.0. The first outline's worst clock-pin
slew is now the new flop's own, 115.5 ps at ``u_classifier/contested$_DFFE_PP_/CLK``, since the
flop hangs off an existing leaf at the end of a longer wire.

Own checks
==========

``make VARIANT=base eco-checks`` (and ``narrow``) runs on copies of the ECO layouts: the
equivalence of the routed netlist with the changed RTL (EQUIVALENT), the scan flush of all eight
chains, the clock tree report at every corner and mode, the pin comparison against release 1.0's
layout of the same outline (every pin and edge kept) and the floorplan check. ``make
eco-tests-fails`` shows the new model checks of the two interferers at the own fraction and the
bench's collision run failing on release 1.0's model and RTL (the collision run stops at record 20,
review case 1, where release 1.0 sets the resolved bit). The third case, one past the tolerance,
stays resolved under both rules, so its check is shown to fail on a rule one step wider instead.
Run once outside make, the classifier unit bench gave 76 failures on release 1.0's classifier. ``make
eco-tests`` runs the changed copy's model test, generated cases and 28 unit bench runs, which
pass.

Hand-off views
==============

``make handoff`` writes the views of both ECO layouts into ``build/handoff/eco1_base`` and
``build/handoff/eco1_narrow``, as for release 1.0 (record ``handoff-views.rst``). In run M3 the
resolved constraints timed every port of both ECO layouts within 0.1 ps of the project's
constraints, and the worst func slack on the hand-off SPEF lay within 0.4 ps of sign-off's
(runs S18 and S19) at every corner. Every arc of the Liberty models lay within 10.5 ps (first) and
7.4 ps (narrow) of flat timing.

.. list-table:: Worst func slack of the ECO views against sign-off (ns)
   :header-rows: 1

   * - Outline, corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
   * - first, ss_100C_1v60
     - +0.2636
     - +0.2654
     - +0.4670
     - +0.4669
   * - first, tt_025C_1v80
     - +3.0839
     - +3.0839
     - +0.1950
     - +0.1951
   * - first, ff_n40C_1v95
     - +3.8833
     - +3.8833
     - +0.0994
     - +0.0994
   * - narrow, ss_100C_1v60
     - +0.2417
     - +0.2421
     - +0.4055
     - +0.4054
   * - narrow, tt_025C_1v80
     - +3.2450
     - +3.2448
     - +0.1726
     - +0.1725
   * - narrow, ff_n40C_1v95
     - +3.9494
     - +3.9493
     - +0.0858
     - +0.0858

The first outline's setup at the slow corner is 1.8 ps under sign-off's, the same offset as release
1.0's views.

Release run
===========

Run M3 was ``make signoff SIGNOFF_FLAGS="--release -j 6"`` from a clean checkout of commit 60b3ade,
with the locked limits present and an empty home folder. It took 88 minutes. Synthesis and both
release 1.0 DEFs came out byte for byte as in run L13, and both ECO DEFs as in run E6. All four
sign-off runs ended in SIGNOFF PASS with the release bars and every figure within the record::

    signoff_base     PASS   954 s   SIGNOFF PASS collision_resolver: 30 passed
    signoff_narrow   PASS   948 s   SIGNOFF PASS collision_resolver_narrow: 31 passed
    signoff_eco_base PASS  1032 s   SIGNOFF PASS collision_resolver_eco1: 31 passed
    signoff_eco_narr PASS   916 s   SIGNOFF PASS collision_resolver_narrow_eco1: 31 passed

Every own script and its failing input passed, the ECO checks, the hand-off of all four layouts and
their Liberty and constraint checks included, and the run ended with ``make signoff: PASS``. The
GDS files differ from those of our working build only in the date that the stream writes.

Release 1.2: the route held to the changed nets
===============================================

In release 1.1 the detailed router of the ECO stage loaded every release wire as movable, and its
first repair iteration cleared the shorts of the new wires by moving about 100 release nets. The
goals on rerouted nets then had to follow a trial's count. For release 1.2 ``flow/eco_change.tcl``
holds every release net that it does not route as fixed wiring (wire type ``FIXED``), which the
router keeps as an obstacle, and restores the type afterwards, so the written layout is unchanged.

Holding everything was too much. Run E8 stopped before routing because 26 pins of new cells lay
under release met1 and had no access point::

    [ERROR DRT-0073] No access point for eco1_2448/A (sky130_fd_sc_hd__inv_1). 26 pins have none

We therefore free the release nets with li1 or met1 metal over the pins of new cells, and widen
that search by one met1 pitch, then to met2, whenever the router still finds a pin without access.
The narrow outline needed one such step. A route that ends with violations frees the held nets
that the violation report names and goes on (one net in the narrow outline, against the new flop's
pin), and a route that still has violations stops the flow. Before this change the stage never read
the router's violation count, and a trial (E12) ended with one spacing violation unnoticed.

.. list-table:: Trial runs on copies of the release layouts (first outline unless noted)
   :header-rows: 1

   * - Run
     - Neighbours held
     - Nets rerouted (sign-off)
   * - E7
     - release nets marked ``dont_touch``, which the router ignores
     - 179
   * - E8
     - every release net fixed
     - no route (DRT-0073)
   * - E9
     - free within 0.7 um of every pin of a routed net, on met1 and met2
     - 138
   * - E10
     - as E9, pins of new cells only
     - 146
   * - E11
     - free over pins of new cells on li1 and met1
     - 122 (narrow: no route, DRT-0073)
   * - E13, E14
     - as E11, widened on DRT-0073, freed by name on violations
     - 123, narrow 135

Run E14 is what ``make`` builds. The router ended with no violations in both rounds of both
outlines, and the antenna check found none.

.. list-table:: The ECO before (E6, runs S16 and S17) and after (E14, sign-off frozen check)
   :header-rows: 1

   * - Figure
     - First, E6
     - First, E14
     - Narrow, E6
     - Narrow, E14
   * - cells added (patch, repair)
     - 50 (43, 7)
     - 49 (43, 6)
     - 49 (43, 6)
     - 49 (43, 6)
   * - nets with a changed pin
     - 81
     - 80
     - 80
     - 80
   * - release nets freed for the router
     - all
     - 79
     - all
     - 127
   * - nets rerouted, as sign-off counts them
     - 179
     - 123
     - 187
     - 135
   * - neighbours moved
     - 98
     - 43
     - 107
     - 55
   * - worst setup / hold, router (ns)
     - +0.053 / +0.111
     - +0.053 / +0.111
     - +0.062 / +0.115
     - +0.062 / +0.115
   * - worst slack into ``resolved``, setup / hold (ns)
     - +4.483 / +0.465
     - +4.483 / +0.474
     - +5.850 / +0.327
     - +5.686 / +0.325

The block's worst slacks did not move. The new logic's own setup slack in the narrow outline fell
by 0.16 ns, to +5.69 ns, because its wires now go round the held release wiring.

Goals from a stated rule
------------------------

The layouts of release 1.2 will differ from those of release 1.0, so the goals are computed from
the patch and from the stage's change report (``7_eco1_change.rpt``) before the sign-off run.
``make VARIANT=base eco-goals`` prints them:

* ``cells_added`` is the patch's cells and a repair allowance of 15% of them, rounded up. Repair
  buffers only the nets of new cells, in two rounds, and added 6 or 7 cells in every trial.
* ``nets_rerouted`` is the nets that gain or lose a pin and a neighbour allowance of 60% of the
  release nets that the router was free to move, rounded up. The change report lists those nets
  (``freed``). No other release net can move, and the router moved 54% and 43% of them
  in run E14.

For E14 this gives 50 and 128 in the first outline and 50 and 157 in the narrow one. ``make
eco-goals`` writes the goals of the layout at hand into ``build/eco1/<outline>/goals.toml``, which
each ECO configuration includes, so every sign-off run holds the goals that the rule gives for its
own layout.

What was not checked
--------------------

Sign-off was run on E14 with ``--only frozen,goals`` and the new goals in place. The four ECO goals
passed in both outlines, and the goals on the bench's pass length and the die area could not be
judged in such a run. No whole sign-off run was made, so DRC, LVS and timing at every corner were
not repeated on E14. The router is not repeatable run to run with four threads. E11 and E14 of the
first outline gave 122 and 123 rerouted nets from the same inputs.

The ECO on release 1.2's layouts (S23, S24)
-------------------------------------------

``make signoff`` builds release 1.2's layouts and applies the ECO's stage to each, with the
configurations' ``[frozen]`` start on the new layouts. Both ECO layouts keep every release cell's
place, master and clock and every pin, and pass every check of sign-off but the goals that
``signoff/pending`` lists.

.. list-table:: ECO on release 1.2's layouts, planned goals against sign-off's counts
   :header-rows: 1

   * - Figure
     - First, planned
     - First, S23
     - Narrow, planned
     - Narrow, S24
   * - ``cells_added``
     - 50 (43 + 7)
     - 64
     - 50 (43 + 7)
     - 50
   * - ``nets_rerouted``
     - 166 (95 + 71)
     - 157
     - 146 (81 + 65)
     - 137
   * - ``cells_removed``, ``cells_moved``
     - 2, 0
     - 2, 0
     - 2, 0
     - 2, 0

In the first outline the router moved 62 of the 118 release nets that it was free to move (53%), and
in the narrow outline 56 of 108 (52%). The first outline's ECO added 64 cells, 14 over its plan: besides
the 43 patch cells and 4 slew buffers, setup repair put 17 buffers and inverters on the classifier's
new paths (``rebuffer`` cells), which the repair allowance of 15%, taken from the trials on release
1.0's layouts, did not foresee on the new placement. The item is open in ``signoff/pending``. The
narrow outline's ECO added 50 cells, 5 of them from setup repair.

The ECO on the rebuilt layouts (S27, S28)
-----------------------------------------

Runs P27 and P28 rebuild both outlines with output pins counted in the post-route slew tests
(record ``postroute.rst``), and runs E15 and E16 apply the ECO's stage to them unchanged. Sign-off
runs S27 and S28 judge them: SIGNOFF OPEN, with only the goals that ``signoff/pending`` lists open.

.. list-table:: ECO on the layouts of P27 and P28, planned goals against sign-off's counts
   :header-rows: 1

   * - Figure
     - First, planned
     - First, S27
     - Narrow, planned
     - Narrow, S28
   * - ``cells_added``
     - 50 (43 + 7)
     - 59
     - 50 (43 + 7)
     - 50
   * - ``nets_rerouted``
     - 161 (90 + 71)
     - 151
     - 144 (81 + 63)
     - 136
   * - ``cells_removed``, ``cells_moved``
     - 2, 0
     - 2, 0
     - 2, 0
     - 2, 0

The router moved 61 of the 118 release nets that it was free to move in the first outline (52%)
and 55 of 105 in the narrow one (52%). The first outline's ECO again added more cells than its
plan: besides the 43 patch cells and 3 slew buffers, setup repair put 13 buffers on the
classifier's new paths, whose worst endpoint (``entry_valid[12]``) missed setup by 0.16 ns on
the new placement before the repair. The narrow outline's ECO added 50 cells, 5 of them from
setup repair and 2 slew buffers. Setup at ss is +0.275 ns (first) and +0.256 ns (narrow), as on the
layouts without the ECO.

Repair on sign-off's extraction (E17 to E19, S29, S30)
------------------------------------------------------

S27's extra cells had a plainer cause than the placement. The ECO stage timed its second round on
the router's own extraction, which every other routed stage had stopped using (record
``postroute.rst``). On E15's first outline that extraction put ``entry_valid[12]`` at -0.116 ns,
where sign-off read the same layout at +0.275 ns, so setup repair saw 47 endpoints under its margin
and buffered 13 paths that met setup (design review DR59).

The stage now runs in two steps with an extraction between them. ``flow/eco_change.tcl`` makes the
change, places the new cells, repairs their slew and load on placement estimates, routes the
changed nets and saves the result as ``7_eco1_first`` with its state (release cells as routed, new
cells, touched and freed nets). ``flow/extract.tcl`` extracts it at each corner as it does every
routed stage, and ``flow/eco_repair.tcl`` repairs the new cells on those files and routes what it
changed. ``flow/eco_report.tcl`` then times the finished layout on its own extraction and writes
the verdict on the changed paths and the new cells, which the GDS waits for. The shared procedures
are in ``flow/eco_procs.tcl``.

With the release's repair margin of 0.05 ns the first outline's second round found no setup miss
and added one slew buffer (E17). In the narrow outline the new loads left a release path,
``entry_valid[6]``, at +0.147 ns (E18), under the +0.15 ns that power recovery keeps at ss because
the SRAM paths rest on typical views. The second round therefore repairs setup to +0.15 ns (E19),
which added three cells in the narrow outline and none in the first.

.. list-table:: ECO on the layouts of P27 and P28 with the repair on sign-off's extraction, planned goals against sign-off's counts
   :header-rows: 1

   * - Figure
     - First, planned
     - First, S29
     - Narrow, planned
     - Narrow, S30
   * - ``cells_added``
     - 50 (43 + 7)
     - 45
     - 50 (43 + 7)
     - 46
   * - ``nets_rerouted``
     - 134 (76 + 58)
     - 119
     - 139 (77 + 62)
     - 128
   * - ``cells_removed``, ``cells_moved``
     - 2, 0
     - 2, 0
     - 2, 0
     - 2, 0
   * - Setup at ss (ns)
     -
     - +0.188
     -
     - +0.156
   * - Hold (ns)
     -
     - +0.098
     -
     - +0.105

Against S27 and S28 the first outline's ECO adds 14 fewer cells and reroutes 32 fewer nets, and
the router moved 43 of the 96 release nets that it was free to move (45%). The narrow outline's ECO adds 4 fewer cells than S28 and reroutes 8 fewer nets, with 51 of 102 free release nets moved (50%), and sign-off reads its setup within 3 ps of the flow's report (+0.156 against +0.153 ns). Both
sign-off runs end in SIGNOFF OPEN with only the release-wide goals of ``signoff/pending`` open, so
the ECO's cell count has left the list.

The verdict is shown failing by ``make eco-verdict-fails``, which times a copy of the first
outline's ECO layout against a core_clk of 5 ns: the changed register ``resolved`` then misses
setup by 1.658 ns, the report stops with an error and writes no verdict file. Its guard against a
report with fewer slack lines than two for each scene was not seen failing, since no input that
we could make removes a path from the report without stopping it first.

Not checked
===========

The ECO cone is copied whole down to registers, so a few of its gates repeat release logic (the
comparison of ``best_distance[0]`` with the tolerance). A smaller patch would reuse them, at the
price of loads on more release nets. The goals of release 1.1 on added cells and rerouted nets came
from trials on copies of the same databases. Those of release 1.2 follow the rule above.
