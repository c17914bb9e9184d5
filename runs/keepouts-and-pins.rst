=======================
Keep-outs and pin lists
=======================

Release 1.2 redoes the clock trees, buffering, sizing and placement settings of both outlines and
must keep every pin of release 1.1. This record covers the pin lists that hold the pins, the logic
cells that release 1.0's legalization left in the channel keep-outs (design review, row DR50), and
a sign-off run of an ECO layout that lost its sources to another make (run S19).

Pin lists
=========

``flow/pins_base.txt`` and ``flow/pins_narrow.txt`` list every pin of release 1.1, one shape a
line, with its layer, the die edges that the shape touches and its box in DEF units.
``scripts/pin_list.py`` wrote them from release 1.1's routed layouts (``7_eco1.def``) with ``make
VARIANT=base pin-list-update`` and ``PIN_LIST_DEF`` set to the frozen copies of those layouts.
Both lists hold 428 pins in 747 shapes. The same script gives the same list from release 1.0's
routed layouts, and the west, south and north signal pins are equal in the two lists.

The floorplan check now reads its outline's list and fails on a pin that is missing, added, moved
or on another layer. ``make pin-list-fails`` moves ``scan_in[0]`` one met3 track (0.68 um) up in a
copy of the placed design, and the check fails on that item alone::

    FAIL 1 pins moved from pins_base.txt ({scan_in[0]}) [floorplan_pin_list_moved_base]

The same line comes from the narrow outline. ``make check-floorplan-fails`` expects the new item
as well, since its fault moves ``host_config_tready`` to the north edge.

Logic in the keep-outs
======================

Run K1 rebuilt release 1.0 with the flow as released (commit 07dd1e3), and both routed DEFs equal
those of run L13 byte for byte. We listed the logic cells in the soft blockages at every
stage. None stands there after floorplan, placement or clock trees. They first appear after the
repair stage, all from multiplier 3 in the bottom rows of the north write gap:

.. list-table:: Logic cells in the keep-outs, run K1
   :header-rows: 1

   * - Stage
     - First outline
     - Narrow outline
   * - ``3_place``, ``4_cts``
     - 0
     - 0
   * - ``5_repair``
     - 3
     - 4
   * - ``6_route``, ``6_eco``
     - 2
     - 7

Between ``4_cts`` and ``5_repair`` the full adder ``_4702_`` of the first outline moved from
(734.62, 998.24) in the band to (734.16, 1014.56) in the gap. The repair stage had resized 8,922
cells (7,511 up) and added 166 buffers, 140 of them for hold, and multiplier 3 sits in the band
against the gap's mouth.
Legalization does not see soft blockages, and the free rows of the gap were the nearest sites for
the cells that the growth displaced. The route's repair and legalization do the same.

With the new rule, the floorplan check of release 1.0's routed layouts fails on exactly those
cells (``make check-floorplan CHECK_DEF=...`` on run K1's ``6_eco.def``)::

    FAIL 2 logic cells inside the 9 channel and corridor blockages ({u_transform/g_multiply\[3\].u_multiplier/_4702_} {u_transform/g_multiply\[3\].u_multiplier/_5548_}) [floorplan_channel_logic_base]
    FAIL 7 logic cells inside the 10 channel and corridor blockages ({u_transform/g_multiply\[3\].u_multiplier/_4311_} ...) [floorplan_channel_logic_narrow]

For the routed layouts the check now allows hold delay cells, ``bufbuf`` and ``bufinv`` cells and
antenna diodes in the keep-outs, beside the buffers, ties and taps that it allowed before. It also
follows a scan chain through inverters, because the repair of run K4 put inverter pairs on seven
of the narrow outline's chains. The scan flush of run K4's narrow netlist shifts all eight chains
correctly.

Fix
===

Each legalization is now a call of ``legalize_outside_keepouts`` (``flow/keepouts.tcl``). After
the usual legalization, any logic cell that stands in a soft blockage is legalized once more with
every other cell locked and the blockages made hard for that run. The proc alone was not enough.
In run K2 it moved the three cells of the first outline about 20 um back into the band, and in
the narrow outline it also moved a read register of work bank 3 by 139 um, since it did not yet
spare the cells at the macro pins. Run K3 spared them, and the narrow outline's route then spilled
17 cells into the gap and the last repair 8 more, which the proc moved up to 156 um along the
rows. Setup fell to -1.540 ns (TNS -18.9 ns).

The band had no free sites near the gap's mouth. Global placement now holds the band rows within
25 um of each write gap's mouth, and 30 um to each side of it, to 40% (``flow/place.tcl``), as it
does at the queue channels. In run K4 no legalization of either outline found a logic cell in a
keep-out, so the proc moved nothing::

    keepouts: no logic cell in a keep-out

.. list-table:: Routed layouts before (K1, as release 1.0) and after (K4), router figures at ss_100C_1v60
   :header-rows: 1

   * - Figure
     - K1 first
     - K4 first
     - K1 narrow
     - K4 narrow
   * - logic cells in keep-outs
     - 2
     - 0
     - 7
     - 0
   * - worst setup slack (ns)
     - +0.132
     - +0.160
     - +0.108
     - +0.242
   * - worst hold slack (ns)
     - +0.107
     - +0.110
     - +0.109
     - +0.111
   * - first global route overflow
     - 3,218
     - 2,304
     - 4,295
     - 2,509
   * - router violations
     - 0
     - 0
     - 0
     - 0
   * - wire length (um)
     - 3,115,643
     - 3,107,221
     - 3,045,984
     - 3,030,405
   * - utilization
     - 51.58%
     - 51.86%
     - 57.58%
     - 57.91%

The slack figures come from ``6_eco_scenes.rpt``. In run K4 the worst setup endpoint of the first
outline moves from multiplier 3 (``product_id[26]``) to the reconstructor's multiplier. The narrow
utilization is 0.09 points under the check's 58% limit once placed, so any further growth of the
repair there will need room. Building K4 again from commit 6e2d731 gave the same DEFs.

``make check-routed`` passes on both K4 layouts. ``make check-routed-fails`` puts ``_4702_`` back
where release 1.0 had it and the check fails on that item alone::

    FAIL 1 logic cells inside the 9 channel and corridor blockages ({u_transform/g_multiply\[3\].u_multiplier/_4702_}) [floorplan_channel_logic_base]

Sign-off copy of the ECO sources
================================

``make signoff-eco`` now copies the patched tree to ``build/eco1/signoff_base`` or
``build/eco1/signoff_narrow``, which only that step writes, checks that the copy and its design
file equal the tree's but for the folder, and the two ECO configurations point their design there.
Run S20 is ``signoff run signoff/collision_resolver_eco1.toml --only design`` with
``build/eco1/tree`` removed. It passed 14 of 14 items, the same items as a run of the old
configuration with the tree in place. The old configuration with the tree removed failed 2 of 4
items.

Not run
=======

Sign-off was not run on the K4 layouts, and the ECO of release 1.1 was not applied to them. The
ECO configurations' frozen table and goals rest on release 1.0's layouts, which ``make`` no longer
rebuilds. GDS was not streamed for K4. Both K4 netlists passed the scan flush of all eight chains
and the equivalence check against the RTL (``make scan-flush`` and ``make equiv`` on
``6_eco.v``).
