=========================
Clock tree of release 1.2
=========================

Release 1.2 replaces the tree builder's core_clk tree with one that the flow builds and balances
from the floorplan (``flow/cts.tcl``, ``flow/clock_balance.tcl``). Release 1.1's
tree and power are measured in `clock-power.rst` (runs C20 and C21). The plan and the derivation of
the shortest insertion delay are in the specification, section Clocking. This record gives the
attempts, the figures of each and what they taught, and the figures of the release layouts.

Runs T1 to T4 are trials of the first outline. T1 times the tree builder's trees at placement, and
T2 to T4 are routed layouts with sign-off's ``clocks``, ``slack`` and ``power`` checks alone.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - Tree
     - What was measured
   * - T1
     - the tree builder with eight sets of options: cluster size and span, skew bound, buffers only
       or inverters only, gate copies, no insertion delay
     - insertion delay at placement (estimated wires), and clock power at tt_025C_1v80 with
       release 1.1's workload activity
   * - T2
     - first own tree: inverter trunk to one hub, an H to 16 taps, a copy of each clock gate at each
       tap with its registers, leaf inverters over clusters of up to 24 registers
     - sign-off ``clocks``, ``slack`` and ``power`` on the routed layout
   * - T3
     - T2 on the placement with the keep-out fix of run K4
     - the same
   * - T4
     - four hubs and a branch for each column pair and row, long nets at twice the spacing, heads
       and group inverters sized at the tree's stage from every choice's timing
     - the same
   * - T5
     - T4 with the heads sized again on the routed wires, as a stage after the route
     - the heads' latest arrivals on sign-off's extraction, and the setup slack, in both outlines
   * - A1
     - T4's tree as in S21
     - arrivals at every head on the tree stage's estimates and on sign-off's extraction
       (``make clock-heads``)
   * - T6
     - T4's tree with the heads sized on global routes, more head and group choices, and rounds on
       the chosen mix
     - the heads' arrivals on the stage's global routes and on the routed wires, and sign-off
       ``clocks``, ``slack`` and ``power``, first outline
   * - S21, S22
     - T4's tree in the release flow
     - the release sign-off runs of both outlines

Tree builder (T1)
=================

With the options of release 1.1 the tree builder gave 703 buffers in 10 levels and 3.25 to 3.60 ns
at placement. None of the other seven sets came below 3.25 ns. The builder buffers the long wire
from the west pin at the leaves' slew of 0.15 ns, so every sink sits behind five or more
buffers before the first branch, and it balances the gated branches by adding levels. Without any
balancing (``-no_insertion_delay``) the earliest sink still came at 3.69 ns. With inverters only,
its tree took 11.4 mW against 12.6 mW on the same estimate, the lowest clock power of all trials,
but its insertion delay stayed at 3.45 to 3.62 ns. We left the builder for core_clk and kept it for
cap_clk's 196 registers, whose tree stays in the corridor.

Own tree (T2 to T4)
===================

The tree is built from the floorplan: the west pin, the band, the sinks and the five clock gates are
found by query. Each stage is a ``clkinv_16`` except the heads and the leaves, so that the long
wires are driven with the least intrinsic delay that the library offers (a ``clkinv_16`` takes
0.11 ns at no load where a ``clkbuf_16`` takes 0.29 ns). Each clock gate is copied to every tap
that has registers of its unit, and each copy drives one group inverter, so a gated register has as
many stages above it as a free one. Free registers and macro clock pins get a buffer as head.

T2 showed the stages that cost most on sign-off's extraction: the hub, driving four branches over
1.7 mm, took 0.69 ns, and each branch 0.59 ns. Sign-off read 3.14 ns of mean insertion delay,
0.58 ns of skew and 14.81 mW of clock power, more than release 1.1's 13.46 mW, since the leaf
inverters' inputs (20 fF each) are charged on every edge. T3, on the placement that keeps logic
out of the keep-outs, read 2.93 ns and 0.41 ns.

T4 split the hub into four, one for each half of the span and each row of taps, and gave each
column pair a branch in each row, so that no inverter in the middle of the tree drives more than
about 0.35 pF. The long nets (root, hubs, branches, taps) are routed at twice the layers' spacing.
The heads and group inverters are then sized: the flow times the registers under every head with
each choice of head cell (``clkbuf_2`` to ``clkbuf_8``, the ``clkdlybuf4s`` delay buffers, or
``sdlclkp_1`` to ``_4``) and group inverter (``clkinv_16``, ``_8``, and ``_4`` for macro pins), and
each head takes the slowest choice that is not later than the latest head's fastest one. T4 read
2.86 ns and 0.36 ns.

Sizing on the routed wires (T5)
===============================

The placement estimates behind that sizing miss the routes by up to 0.3 ns, so we tried sizing the
heads once more on the routed wires, as a stage between the route and the repair rounds, on the
parasitics that sign-off's extraction gives. A new size changes the cell's width, and the
legalization of the wider cells moved some of them away from their group inverter: the net between
them grew from 2 fF to 40 fF of wire, and its head came 0.2 ns later than the heads it had been
balanced against. A second round on the new wires did not converge (the latest head went from
3.06 to 3.26 ns), since every swap also reroutes the whole tap net. With cells no wider than the
present ones the stage kept every cell in place, but it only moved the heads' latest arrivals from
2.76 to 3.08 ns to 2.80 to 3.12 ns on sign-off's extraction, while the setup slack fell from
+0.524 to +0.341 ns (first outline) and from +0.235 to +0.133 ns (narrow), because sizing that is
blind to the data paths also delays the launching registers of the worst paths. The stage was
removed, and the release keeps the sizing at the tree's stage.

.. list-table:: Sign-off figures of the trials, first outline (func mode, ss_100C_1v60, clock power at tt_025C_1v80)
   :header-rows: 1

   * - Run
     - Mean insertion delay (ns)
     - Skew (ns)
     - Clock-pin slew at tt (ps)
     - Setup (ns)
     - Hold (ns)
     - clock_power_mw
     - power_mw
   * - S18 (release 1.1)
     - 4.024
     - 0.286
     - 115.5
     - +0.265
     - +0.099
     - 13.46
     - 109.64
   * - T2
     - 3.136
     - 0.576
     - 109.5
     - +0.565
     - +0.098
     - 14.81
     - 110.88
   * - T3
     - 2.929
     - 0.408
     - 128.2
     - +0.267
     - +0.102
     - 13.45
     - 109.76
   * - T4
     - 2.862
     - 0.358
     - 133.4
     - +0.604
     - +0.099
     - 13.42
     - 109.40

Where the skew comes from (A1)
==============================

Run A1 is ``make VARIANT=base clock-heads`` with ``CLOCK_DB`` naming run M4's routed first
outline (byte for byte that of S21), with the clock report's slow-corner extraction of it. For every head it gives the late arrival at
ss (with the constraints' 5% derate) at the head's clock input, at its group inverter's input and
output, and at the latest sink below it, once on the placement estimates of the tree's stage
(``4_cts``) and once on the routed wires. Of the 142 heads, 125 drive registers and 17 drive macro
clock pins. For the register heads (ns)::

    arrival          estimated          routed error mean     sd     error range
    head_in      1.642-1.799   1.865-2.103      0.267  0.027   0.200..0.325
    group_in     1.998-2.405   2.236-2.706      0.282  0.031   0.195..0.345
    group_out    2.297-2.623   2.590-2.944      0.295  0.034   0.193..0.369
    latest       2.556-2.771   2.818-3.139      0.319  0.040   0.199..0.429
    error from the head's input to its latest sink: sd 0.024, range -0.000..0.136

Two causes add up. First, the sizing leaves the heads' latest arrivals 0.215 ns apart already on
its own estimates. The 16 taps reach their heads 1.642 to 1.799 ns after the pin: a tap with 2
heads (``tap_7_0``) is lighter than one with 18 (``tap_3_0``), and nothing balances the taps.
The heads then have too few choices to make up for that: the earliest on the estimates
(``core_clk_head_30``, a ``clkbuf_2`` with a ``clkinv_8`` at 2.556 ns, and four gate copies on
``sdlclkp_2`` at 2.569 to 2.605 ns) had no choice between theirs and the target of 2.733 ns that
kept the group inverter's input within the head slew of 0.65 ns. Second, the routes move each head by 0.20 to 0.43 ns
against the estimate, and the spread of that error, 0.23 ns, comes about equally from the tree
above the heads (0.13 ns over the taps) and from the wires below them (up to 0.14 ns). Within a
head the sinks lie 0.029 ns apart on average, and within a leaf 0.002 ns, so the leaves are not
the cause.

A tree that meets release 1.1's skew would need both: the taps balanced against each other (by
sizing the tap inverters to their load, or by one more choice of delay at the light taps), and the
heads sized on wires closer to the routed ones than the placement estimates. T5 sized on the
routed wires after the route and cost setup; sizing on global routes at the tree's stage has not
been tried. Neither is in release 1.2.

Sizing on global routes (T6)
============================

A1 pointed at two causes, so T6 took on both at the tree's stage. The tree is legalized and routed
globally (with the route stage's layer adjustments) before the sizing, and every choice is timed
on those routes. The heads get finer steps: ``clkbuf_1`` and the four ``clkdlybuf4s`` cells of
drive 1 join their family, and ``clkinv_4`` joins the group inverters of register heads, with the
leaves' input slew held to the trunk's 0.35 ns. Each choice is still timed with every head on it,
so after the first pick four rounds time the chosen mix, take each head's offset from its choice's
figure, and move the head to the choice whose figure plus offset comes nearest the target. Sizing
the tap inverters to their load was tried first and dropped: a smaller tap inverter also lightens
its branch, so no tap moved by more than 0.04 ns and their spread stayed at 0.243 ns. The trial's
change to ``flow/cts.tcl`` and ``flow/clock_balance.tcl`` is kept as ``t6-tree.patch`` beside this
record.

On its own global routes the sizing brought the heads' latest arrivals from 2.999-3.277 ns to
3.031-3.238 ns. The layout then lost it. Once the resized cells were legalized and the stage was
routed again, the register heads read 2.988-3.348 ns on the saved stage's global routes and
2.836-3.206 ns routed. Global routes miss the routed arrivals by -0.264 to -0.048 ns a head (sd
0.046 ns), no closer than the placement estimates of A1 (sd 0.040 ns). Sign-off read more skew and
less setup slack than the release tree, because balancing also delays the launching registers of
the worst paths (``u_butterfly/outputs`` into the multipliers, launched 0.064 ns later):

.. list-table:: T6 against the release tree, first outline, sign-off (func mode; delay, skew and setup at ss_100C_1v60, slew and power at tt_025C_1v80)
   :header-rows: 1

   * - Figure
     - Release tree (S25)
     - T6
   * - Skew (ns)
     - 0.327
     - 0.355
   * - Mean insertion delay (ns)
     - 2.864
     - 2.880
   * - Setup (ns)
     - +0.275
     - +0.127
   * - Hold (ns)
     - +0.098
     - +0.093
   * - Worst clock-pin slew (ps)
     - 128.3
     - 132.8
   * - ``clock_power_mw``
     - 13.60
     - 13.35
   * - ``power_mw``
     - 109.53
     - 108.72

T6 breaks the setup floor of +0.15 ns and misses the skew goal by more than the release tree, so
the release keeps T4's sizing. With T4 (sizing on placement estimates), T5 (on the routed wires) and
T6 (on global routes), three ways of sizing the heads have missed release 1.1's skew, and the goal
stays in ``signoff/pending``. The router's own clock tree repair command was also tried on the
routed stage of P27 and left core_clk's tree as it was (run T6a, ``tools/README.rst``). A tree that
meets the goal would need its trunk balanced by construction, with equal wire from each hub to its
branches, which costs a stage of insertion delay that the 3.0 ns bound does not leave.

Release layouts (S21 to S24)
============================

The release flow builds T4's tree in both outlines and signs them off with all checks (runs S21,
first outline, and S22, narrow), and the ECO of release 1.1 on both (S23 and S24, record
`eco1.rst`). Every check passes but the goals that `signoff/pending` lists. The router's own final
report, which now reads the wires as sign-off extracts them (record `postroute.rst`), gives the
same setup and hold slack as sign-off to the picosecond.

.. list-table:: core_clk and power before and after, sign-off's figures (func mode; delay and skew at ss_100C_1v60, slew and power at tt_025C_1v80)
   :header-rows: 1

   * - Figure
     - First, release 1.1 (S18)
     - First, release 1.2 (S21)
     - Narrow, release 1.1 (S19)
     - Narrow, release 1.2 (S22)
   * - Insertion delay, mean of all sinks (ns)
     - 4.024
     - 2.868
     - 3.936
     - 2.765
   * - Latest sink, on sign-off's extraction (ns)
     - 4.183
     - 2.989
     - 4.117
     - 2.884
   * - Skew (ns)
     - 0.286
     - 0.338
     - 0.314
     - 0.335
   * - Worst clock-pin slew (ps)
     - 115.5
     - 128.4
     - 117.8
     - 119.4
   * - Setup, worst of both modes (ns)
     - +0.265
     - +0.230
     - +0.242
     - +0.265
   * - Hold, worst of all corners (ns)
     - +0.099
     - +0.098
     - +0.086
     - +0.105
   * - Hold buffers and delay cells
     - 452 and 108
     - 321 and 58
     - 904 and 163
     - 207 and 46
   * - ``clock_power_mw``
     - 13.46
     - 13.61
     - 13.13
     - 13.39
   * - ``power_mw``
     - 109.64
     - 109.57
     - 109.28
     - 108.24

.. list-table:: Power by group before and after, sign-off at tt_025C_1v80 on the workload (mW)
   :header-rows: 1

   * - Group
     - First, S18
     - First, S21
     - Narrow, S19
     - Narrow, S22
   * - ``clock_power_mw``
     - 13.46
     - 13.61
     - 13.13
     - 13.39
   * - ``sequential_power_mw``
     - 24.50
     - 24.39
     - 24.46
     - 24.35
   * - ``combinational_power_mw``
     - 16.83
     - 16.72
     - 16.82
     - 15.65
   * - ``macro_power_mw``
     - 54.85
     - 54.85
     - 54.86
     - 54.86
   * - ``power_mw``
     - 109.64
     - 109.57
     - 109.28
     - 108.24

.. list-table:: core_clk tree as built, clock tree report's structure section (ss_100C_1v60)
   :header-rows: 1

   * - Figure
     - Release 1.1, first (C20)
     - Release 1.2, first
     - Release 1.2, narrow
   * - Buffers, inverters, clock gates
     - 703, 0, 5
     - 54, 719, 88
     - 54, 709, 84
   * - Cells from the port to a sink
     - 8 to 10
     - 7
     - 7
   * - Clock wire (mm)
     - 113.7
     - 115.3
     - 110.1
   * - Stages to the latest sink (ns)
     - 8 to 10 buffers
     - root 0.470, hub 0.506, branch 0.291, tap 0.271, head (``clkdlybuf4s15_2``) 0.544, group 0.271,
       leaf 0.202
     - root 0.461, hub 0.475, branch 0.274, tap 0.277, head (``sdlclkp_4``) 0.436, group 0.281,
       leaf 0.264

The insertion delay falls by 1.16 ns, and the latest sink comes within 3.0 ns in both outlines.
With 1.2 ns less of the tree not shared between launch and capture, the on-chip variation takes
less of every path, and hold repair needed 131 fewer buffers in the first outline and 697 fewer in
the narrow one. The skew is 0.02 to 0.05 ns over release 1.1's: the heads are sized on placement estimates
(T5 tried the routed wires). The clock power is 1 to 2% over release 1.1's: the leaf inverters take a
third less internal power than the old tree's buffers, but their inputs are charged on every edge,
and the 8,503 sink pins and the leaf wires cost the same in both trees.

The worst setup path of the first outline runs from the unit phasor to the reconstructor's complex
multiplier (``u_reconstructor/u_complex_multiplier/product_ic[22]``, +0.230 ns), and the worst hold
path of core_clk between two stages of the dechirper's sample delay (+0.114 ns at
ff_n40C_1v95). The worst hold of the block, +0.098 ns, is that of the capture pipe's reset
removal on cap_clk, as in release 1.1.

The clock report's two new verdicts judge the latest sink on sign-off's extraction: ``insertion``
(at most 3.0 ns) and ``insertion_bound`` (at most 15% over the specification's 2.25 ns). Run C24,
``make VARIANT=base CLOCK_DB=.../7_eco1.odb clock-report`` on release 1.1's first outline, shows the
first failing on a tree that misses it::

    FAIL core_clk's latest sink at ss_100C_1v60 4.183 ns at u_work_bank3/p1_read_data[13]$_DFF_P_/CLK (at most 3.0 ns) [clock_insertion_base]

.. image:: images/clock_tree_base.png

The core_clk tree of the first outline (``make VARIANT=base clock-picture``): the trunk, hubs,
branches and taps in a colour of their own, the heads, groups and leaves in green.

.. image:: images/clock_tree_narrow.png

The core_clk tree of the narrow outline.

Release layouts rebuilt (S25 to S28)
====================================

The layouts of S21 to S24 had one slew over the limit in the narrow outline, which power recovery
had caused (design review DR58). The flow now counts output pins as loads there, and runs P27 and
P28 rebuilt both outlines at commit d3babcc with the same tree; their DEFs equal those of S21 and
S22 byte for byte up to the first ECO round, and differ from the power stage on
(record ``postroute.rst``); E15 and E16 applied the ECO. Sign-off runs S25 to S28 judged all four
with every check and wrote their figures into ``runs/signoff.csv`` (``--record``). Each ends in
SIGNOFF OPEN with only the goals that ``signoff/pending`` lists open, and no slew or load over a
limit.

.. list-table:: Sign-off's figures of the rebuilt layouts against S21 to S24 (func mode; delay and skew at ss_100C_1v60, slew and power at tt_025C_1v80)
   :header-rows: 1

   * - Figure
     - First, S21
     - First, S25
     - Narrow, S22
     - Narrow, S26
   * - Insertion delay, mean of all sinks (ns)
     - 2.868
     - 2.864
     - 2.765
     - 2.766
   * - Latest sink, clock report on sign-off's extraction (ns)
     - 2.989
     - 2.984
     - 2.884
     - 2.888
   * - Skew (ns)
     - 0.338
     - 0.327
     - 0.335
     - 0.340
   * - Worst clock-pin slew (ps)
     - 128.4
     - 128.3
     - 119.4
     - 119.9
   * - Setup, worst of both modes (ns)
     - +0.230
     - +0.275
     - +0.265
     - +0.256
   * - Hold, worst of all corners (ns)
     - +0.098
     - +0.098
     - +0.105
     - +0.105
   * - ``clock_power_mw``
     - 13.61
     - 13.60
     - 13.39
     - 13.38
   * - ``power_mw``
     - 109.57
     - 109.53
     - 108.24
     - 108.18

The ECO layouts read as their release layouts: setup +0.275 and +0.256 ns, hold +0.098 and
+0.105 ns, skew 0.322 and 0.354 ns, ``clock_power_mw`` 13.61 and 13.39, ``power_mw`` 109.55 and
108.20 (S27, S28; record ``eco1.rst``). The skew moves by up to 0.019 ns between layouts with the
same tree, since the post-route stages reroute thousands of nets near the leaves.

Release run (M4)
================

Run M4 was ``make signoff SIGNOFF_FLAGS="-j 12"`` from a clean checkout of the release commit
9927357, with the locked limits present and an empty home folder. Synthesis and both outlines'
layouts and ECO layouts came out byte for byte as those of runs S21 to S24, so those runs' figures
are the release's. Its steps gave::

    synth            PASS     7 s  synth
    build_base       PASS   686 s  VARIANT=base eco gds
    build_narrow     PASS  1405 s  VARIANT=narrow eco gds
    build_eco_base   PASS    57 s  VARIANT=base eco-gds
    build_eco_narrow PASS    32 s  VARIANT=narrow eco-gds
    signoff_base     FAIL   901 s  SIGNOFF OPEN collision_resolver: 29 passed; open: goals
    signoff_narrow   FAIL   872 s  SIGNOFF OPEN collision_resolver_narrow: 29 passed; open: electrical, goals
    signoff_eco_base FAIL     2 s  SIGNOFF ERROR: build/eco1/base/goals.toml: No such file or directory
    signoff_eco_narr FAIL     1 s  SIGNOFF ERROR: build/eco1/narrow/goals.toml: No such file or directory
    floorplan_base   PASS     6 s  check-floorplan check-floorplan-fails pin-list-fails check-routed check-routed-fails supply-feeds supply-feeds-fails
    floorplan_narrow PASS     2 s  check-floorplan check-routed supply-feeds
    xcheck           PASS     0 s  xcheck xcheck-fails
    equiv_base       FAIL   592 s  equiv (undecided after 600 s)

The two sign-off runs of the release layouts end in SIGNOFF OPEN, with nothing failing that
``signoff/pending`` does not list. The ECO steps stopped because the release commit's
``signoff-eco`` target did not make the ECO's planned goals first; commit 452f237 adds that
prerequisite. In the same clean checkout, ``make eco-goals`` and then ``make signoff-eco`` of the
release commit ran both ECO sign-offs: SIGNOFF OPEN collision_resolver_eco1 with 30 checks passed and the goals open, and SIGNOFF OPEN collision_resolver_narrow_eco1 with 29 passed and the electrical check and the goals open, each with nothing failing that ``signoff/pending`` does not list. The project's equivalence check on the routed
netlists ends undecided (design review DR56). The later steps of M4 (scan flush, clock reports,
pins, ECO checks, mutant proofs, hand-off) had not finished when release 1.2 was landed.
The same scripts ran in the working tree on the byte-identical layouts: the scan flush and its
failing copy, the clock reports of both outlines (insertion PASS, the bound OPEN), the floorplan
and pin checks, the pin comparison, and the hand-off views of the first outline, all passing.

Release run (M5)
================

Run M5 was ``make signoff SIGNOFF_FLAGS="-j 12"`` from a clean checkout of commit 5638ad3, with the
locked limits present and an empty home folder. It took 111 minutes 39 seconds. Synthesis, both
outlines' layouts and both ECO layouts came out byte for byte as those of runs P27, P28, E15 and
E16, so the figures of S25 to S28 are the release's. Its steps gave::

    synth            PASS     8 s  synth
    build_base       PASS   631 s  VARIANT=base eco gds
    build_narrow     PASS   613 s  VARIANT=narrow eco gds
    build_eco_base   PASS    48 s  VARIANT=base eco-gds
    build_eco_narrow PASS    31 s  VARIANT=narrow eco-gds
    signoff_base     FAIL   929 s  VARIANT=base signoff-full
        SIGNOFF OPEN collision_resolver (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    signoff_narrow   FAIL   958 s  VARIANT=narrow signoff-full
        SIGNOFF OPEN collision_resolver_narrow (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    signoff_eco_base FAIL   997 s  VARIANT=base signoff-eco
        SIGNOFF OPEN collision_resolver_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    signoff_eco_narr FAIL   943 s  VARIANT=narrow signoff-eco
        SIGNOFF OPEN collision_resolver_narrow_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    floorplan_base   PASS     5 s  ... check-floorplan check-floorplan-fails pin-list-fails check-routed ...
    floorplan_narrow PASS     3 s  ... check-floorplan check-routed supply-feeds
    xcheck           PASS     0 s  xcheck xcheck-fails
    equiv_base       PASS   103 s  ... equiv equiv-fails
    equiv_narrow     PASS    20 s  ... equiv
    scan_base        PASS     4 s  ... scan-flush scan-flush-fails
    scan_narrow      PASS     4 s  ... scan-flush scan-flush-fails
    clock_base       FAIL   192 s  VARIANT=base clock-report clock-report-fails
    clock_narrow     PASS   199 s  VARIANT=narrow clock-report clock-report-fails
    pins             PASS     4 s  ... compare-pins compare-pins-fails pin-tables pin-tables-fails
    eco_checks_base  FAIL   212 s  VARIANT=base eco-checks eco-floorplan-fails eco-pins-fails pin-list
    eco_checks_narr  PASS   207 s  VARIANT=narrow eco-checks pin-list
    eco_pins         PASS     0 s  ... compare-pins
    mutants          PASS   109 s  mutant-proofs mutant-proofs-fails
    handoff          PASS   455 s  handoff
    liberty_base     PASS     7 s  ... check-liberty check-liberty-fails check-abstract-fails check-sdc-fails
    liberty_narrow   PASS     7 s  ... check-liberty check-liberty-fails check-abstract-fails check-sdc-fails
    liberty_eco_base PASS     4 s  ... check-liberty check-sdc-fails
    liberty_eco_narr PASS     5 s  ... check-liberty check-sdc-fails

The four sign-off steps count as FAIL because ``make signoff`` passes only on SIGNOFF PASS; each
ended in SIGNOFF OPEN with nothing failing that ``signoff/pending`` does not list, and each passed
its ``record`` check against the figures of S25 to S28. The project's two-step equivalence check
proved both routed netlists, and its faulty copies failed as they must.

Two of the project's own fault tests failed on the rebuilt first outline, both on their faulty
inputs and not on the layout:

- ``clock-report-fails``: the copy that puts a macro clock pin on the core_clk port's net loads
  the root, and every sink came 0.06 ns later, so besides the five expected items the insertion
  verdict failed too (3.046 ns against 3.0 ns). The narrow outline's copy stayed under 3.0 ns.
  Commit a83f2a3 leaves the insertion verdict out of that comparison.
- ``eco-floorplan-fails``: its list named a release cell that had stood in a channel of an earlier
  layout; in the rebuilt layouts no logic cell stands in any channel (all 65,392 cells of the
  first outline's ECO layout listed: none inside), so the check passed where it had to fail, and
  ``eco-checks`` stopped before its pin and keep-out steps. Commit 1d590a9 moves one listed new
  gate into the capture corridor in a copy of the layout instead.

In the same checkout, brought to those commits (which change only the Makefile and the fault
inputs), ``make VARIANT=base clock-report clock-report-fails`` passed in 181 s and ``make
VARIANT=base eco-checks eco-floorplan-fails eco-pins-fails pin-list`` in 222 s. The layouts were
not rebuilt, since no input of a layout stage changed.

Release runs (M6, M7)
=====================

Run M6 was ``make signoff SIGNOFF_FLAGS="-j 8"`` from a clean checkout of commit b62166a, which
holds the two mended fault tests, with an empty home folder and a bare environment. It took 116
minutes 47 seconds and rebuilt the first outline byte for byte as P27 (the DEF's checksum). Every
step of the project's own passed, ``clock_base`` (208 s) and ``eco_checks_base`` (241 s) among
them, and the four sign-off steps ended in SIGNOFF OPEN with only listed goals, each passing its
record check.

Run M7 was ``make signoff SIGNOFF_FLAGS="-j 8"`` from a clean checkout of commit 2158e46, which
holds the ECO stage in two rounds, with an empty home folder. It took 120 minutes 59 seconds.
Synthesis and all four layouts came out byte for byte as those of P27, P28 and E19 (the DEFs'
checksums), so the figures of S25, S26, S29 and S30 are the release's. Its steps gave::

    synth            PASS     8 s  synth
    build_base       PASS   647 s  VARIANT=base eco gds
    build_narrow     PASS   655 s  VARIANT=narrow eco gds
    build_eco_base   PASS   238 s  VARIANT=base eco-gds
    build_eco_narrow PASS   218 s  VARIANT=narrow eco-gds
    signoff_base     FAIL   971 s  VARIANT=base signoff-full
        SIGNOFF OPEN collision_resolver (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults
    signoff_narrow   FAIL   980 s  VARIANT=narrow signoff-full
        SIGNOFF OPEN collision_resolver_narrow (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    signoff_eco_base FAIL   982 s  VARIANT=base signoff-eco
        SIGNOFF OPEN collision_resolver_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    signoff_eco_narr FAIL  1004 s  VARIANT=narrow signoff-eco
        SIGNOFF OPEN collision_resolver_narrow_eco1 (not signed off): 30 passed; open: goals; not applicable: rebuilt, levels, faults
    floorplan_base   PASS     5 s  ... check-floorplan check-floorplan-fails pin-list-fails check-routed check-routed-fails supply-feeds supply-feeds-fails
    floorplan_narrow PASS     3 s  ... check-floorplan check-routed supply-feeds
    xcheck           PASS     0 s  xcheck xcheck-fails
    equiv_base       PASS    97 s  ... equiv equiv-fails
    equiv_narrow     PASS    19 s  ... equiv
    scan_base        PASS     4 s  ... scan-flush scan-flush-fails
    scan_narrow      PASS     4 s  ... scan-flush scan-flush-fails
    clock_base       PASS   191 s  VARIANT=base clock-report clock-report-fails
    clock_narrow     PASS   187 s  VARIANT=narrow clock-report clock-report-fails
    pins             PASS     4 s  ... compare-pins compare-pins-fails pin-tables pin-tables-fails
    eco_checks_base  PASS   219 s  VARIANT=base eco-checks eco-floorplan-fails eco-pins-fails pin-list
    eco_checks_narr  PASS   226 s  VARIANT=narrow eco-checks pin-list
    eco_pins         PASS     1 s  ... compare-pins
    mutants          PASS   127 s  mutant-proofs mutant-proofs-fails
    handoff          PASS   448 s  handoff
    liberty_base     PASS     7 s  ... check-liberty check-liberty-fails check-abstract-fails check-sdc-fails
    liberty_narrow   PASS     6 s  ... check-liberty check-liberty-fails check-abstract-fails check-sdc-fails
    liberty_eco_base PASS     4 s  ... check-liberty check-sdc-fails
    liberty_eco_narr PASS     5 s  ... check-liberty check-sdc-fails

The four sign-off steps count as FAIL because ``make signoff`` passes only on SIGNOFF PASS; each
ended in SIGNOFF OPEN with nothing failing that ``signoff/pending`` does not list, and each passed
its ``record`` check. The ECO layouts met their planned goals (45 and 46 cells added, 119 and 128
nets rerouted). The hand-off gave the same resolved constraints as M5's for the first outline
(core_clk's reference register at 2.7207 ns early and 3.0071 ns late at ss_100C_1v60). The ECO
verdict's fault test (``make eco-verdict-fails``) came after M7, in commit 1ef776f, which adds it
to the first outline's ECO checks; it was run in the main checkout on the same layout and passed.

Equivalence of the routed netlists (V1)
=======================================

``make equiv`` on a routed netlist against the RTL, in one step, took the 83 copies of the clock
gates (79 in the narrow outline) for registers without a partner and ended undecided after its
600 s (run M4). It now goes in two steps: the synthesized netlist against the RTL with registers
free, then the routed netlist against the synthesized one with registers paired by name and each
gate copy taken as its original (``tools/README.rst``, section Equivalence). Run V1 ran both steps
on run M4's four routed netlists (byte for byte those of S21 to S24), with ``EQUIV_NETLIST``,
``EQUIV_GOLDEN`` and, for the ECO layouts, the ECO's RTL and synthesized netlist named on the
command line, and ``make equiv-fails`` on the first outline:

.. list-table:: Run V1, second step (register by register)
   :header-rows: 1

   * - Netlist
     - Verdict
     - Registers paired
     - Gate copies
     - Compare points
     - Cells dropped (filler, tap) / let off (antenna diodes)
   * - first
     - equivalent
     - 8,688
     - 83
     - 18,597
     - 103,297 / 206
   * - narrow
     - equivalent
     - 8,688
     - 79
     - 18,597
     - 84,717 / 164
   * - first, ECO
     - equivalent
     - 8,689
     - 83
     - 18,599
     - 103,242 / 206
   * - narrow, ECO
     - equivalent
     - 8,689
     - 79
     - 18,599
     - 84,669 / 164

The first step proved the synthesized netlists in about 21 s each and the second took under 3 s.
Of the two faulty copies, the gate copy ``u_classifier/u_table_gate/u_cell_copy1`` reading the
peak gate's enable ended with 2, naming ``u_classifier.entry_age[2][0]`` (clock differs), and the
result-queue gate ``_2300_`` with one input tied to another net ended with 2, naming
``u_result_queue.write_data[18]`` (data differs). The checker stops at the first register that does
not pair, so a fault ends as no answer rather than as a difference; the target requires that end
and the named register.

Clock power that can and cannot move
====================================

Sign-off's ``clock_power_mw`` counts the clock network's cells, their internal power and the
switching of the nets that they drive, sink pins included. At the workload's gating the sinks'
clock pins (10.9 pF, weighted by how often each unit's clock runs) take 3.0 mW and the leaf wires
about 2 mW, whatever the tree. A leaf inverter costs 0.36 uW for each register that it drives,
against 0.66 uW for a ``clkbuf_16`` leaf, but the stage above it must charge its 20 fF input. In
the trials that gave 11.4 to 14.8 mW (T1 to T4, and larger leaf clusters, which came to 11.9 mW on
the same estimate but took the clock-pin slew near its limit), the leaves and the stage that drives
them took 9 to 10 mW, and every stage above them 1.5 mW or more. A cut of 30% (to 9.42 mW) would
leave under 2 mW for all of the tree's cells and its upper wires, which no tree of the library's
cells reached at these slews. It stays open (design review DR55).

The total of 105.0 mW is further off. The eight macros take 54.85 mW, of which 34.7 mW is their
clock pins on ungated core_clk and 20 mW the fixed allowance, and the flops' own clock pins most of
the 24.4 mW sequential power. None of it moves with the layout. The clock network and the logic,
30 mW together, would have to give up 4.6 mW, and the tree gave none, while sizing the logic down
saved 0.6 mW (record `postroute.rst`). The proposal of a clock gate for each SRAM port, which
would save about 22 mW, needs an RTL release (record `clock-power.rst`, design review DR54).
