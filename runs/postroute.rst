=========================================================
Post-route repair on sign-off's wires and power recovery
=========================================================

Release 1.2 keeps the RTL and the synthesized netlist of release 1.1. In these runs the two ECO
rounds after the route time the wires as sign-off extracts them, and a new stage sizes down logic
cells with slack to spare. All runs start from commit 18d1915 (the rebuilt core_clk tree) with
``TOOL_THREADS=4``. Every sign-off figure comes from ``signoff run signoff/collision_resolver.toml
--only ... --out build/signoff/RUN`` (``collision_resolver_narrow.toml`` for the narrow outline) on
the run's own ``6_eco.def``.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - P20
     - ``make VARIANT=base eco gds`` at 18d1915, then sign-off ``--only slack`` and ``--only power``
     - the baseline, both checks PASS
   * - P21
     - the new flow, first with the router's ``repair_timing -recover_power`` and then with our own
       sizing at a setup margin of 0.2 ns, then sign-off ``--only slack,power``
     - PASS, but setup at ss fell to +0.089 ns, under the 0.15 ns that we keep for the SRAMs
   * - P22
     - the same with a margin of 0.35 ns (commit ba09d7a), sign-off ``--only slack,power``
     - PASS, +0.224 ns setup at ss, 110.29 mW
   * - P23
     - ``make VARIANT=narrow eco gds`` with the new flow, sign-off ``--only slack,power`` on the
       narrow configuration
     - PASS, +0.207 ns setup at ss, 110.23 mW
   * - P24
     - the narrow outline at 18d1915 in a scratch export of that commit, sign-off as for P23
     - the narrow baseline, both checks PASS, 110.96 mW
   * - P25, P26
     - both outlines at commit 722cae9 with the output pins held to 90% of the slew limit in the
       two ECO rounds alone (``TOOL_THREADS=6``); the flow's stage reports on sign-off's wires
     - narrow: worse, 0.816 ns at ``cap_out_data[42]``
   * - P27, P28
     - both outlines at commit d3babcc, where power recovery also counts the output pins as loads;
       sign-off ``--only electrical,slack`` on P28, then full sign-off runs S25 and S26
       (record ``clock-tree.rst``)
     - no slew over the limit; setup +0.274 ns (first) and +0.256 ns (narrow) on the flow's report

The wires the repair sees
=========================

Before this change the ECO rounds extracted the routed layout with the router's own extractor on
the kit's maximum rules, and their final reports timed it on the flow platform's single rule set.
Both disagree with sign-off, which extracts the DEF with the open extractor at each corner (the
kit's max, nom and min rules for ss, tt and ff, with the cut resistances of the kit's technology
LEF). On the P20 layout the final report read setup at ss 76 ps under sign-off and at ff 144 ps
under, and shift-mode setup at ss 69 ps over.

Each routed stage is now extracted from its DEF by ``flow/extract.tcl`` exactly as the hand-off
extracts it, one SPEF per corner. ``load_scenes`` reads each file under a name (``read_spef
-name``) and gives it to the scenes of its corner (``define_scene -spef``), so the func and shift
scenes at ss read the max file and those at ff the min file. Both ECO rounds repair on these wires,
and ``flow/stage_timing.tcl`` writes the stage reports (``*_scenes.rpt``, ``*_paths.rpt``, the
clock and electrical reports) from the SPEF files of the stage itself, which are extracted again
after the changed nets are rerouted. The typical corner is timed in a session of its own
(``*_typical_scenes.rpt``), so that its clock arrival does not enter the port budgets that the
constraints take from the mean arrival at the other corners.

The repair's load and slew margins stay as they were. The nets that a repair changes are timed on
their global routes until the next extraction, which is what the 15% load margin now covers.

.. list-table:: Worst slack of the final report against sign-off, first outline (ns)
   :header-rows: 1

   * - Scene
     - P20 report
     - P20 sign-off
     - Difference
     - P22 report
     - P22 sign-off
     - Difference
   * - func, ss, setup
     - 0.489
     - 0.5653
     - -0.076
     - 0.221
     - 0.2236
     - -0.003
   * - func, ss, hold
     - 0.451
     - 0.4385
     - +0.013
     - 0.441
     - 0.4426
     - -0.002
   * - func, ff, setup
     - 3.959
     - 4.1029
     - -0.144
     - 3.811
     - 3.8083
     - +0.003
   * - func, ff, hold
     - 0.108
     - 0.0975
     - +0.011
     - 0.099
     - 0.0990
     - 0.000
   * - shift, ss, setup
     - 15.970
     - 15.9014
     - +0.069
     - 15.056
     - 15.0563
     - 0.000
   * - shift, ff, setup
     - 17.927
     - 18.1058
     - -0.179
     - 17.869
     - 17.8688
     - 0.000
   * - func, tt, setup
     - not reported
     - 3.2526
     -
     - 2.836
     - 2.8367
     - -0.001
   * - func, tt, hold
     - not reported
     - 0.1968
     -
     - 0.196
     - 0.1960
     - 0.000

Every difference of P22 is within 3 ps, against a goal of 20 ps. P21 agreed within 5 ps as well (+0.088
against +0.0887 ns setup and 0.441 against 0.4451 ns hold at ss). Shift-mode hold equals the func
hold at each corner in both reports.

Power recovery
==============

The new stage ``6_power`` runs between the two ECO rounds on the first round's layout and its SPEF
files. P21 first tried the router's ``repair_timing -recover_power 100``, which sized no cell (the
tools notes give the details) but still left 239 nets without their detailed wires. We stopped
that build, and ``flow/changes.tcl`` now routes again every signal net that has lost its wires.

``flow/power.tcl`` sizes the cells itself. The candidates are the logic cells of drive 2 or more
whose output has the setup margin plus 0.1 ns, 9,818 in the first outline. Flops, clock cells,
cells on clock nets and the untimed cells behind ``test_mode`` keep their size. Each candidate,
most slack first, takes the smallest drive of its family that keeps the margin at its output and
every load's slew within 0.6 ns, 80% of the constraints' 0.75 ns limit. A ``repair_design`` with the
last repair's margins then mends the few nets that a smaller upstream drive left over a limit (5
slew and 1 load violation in both P21 and P22, mended with 25 resized cells and 23 buffers). The changed cells
are legalized with every other cell locked, and their nets are routed again.

With a margin of 0.2 ns (P21) the stage read +0.201 ns after sizing, but the reroute of 10,857
nets cost 110 ps on the long classifier paths::

    u_config_port/table_request_entry[0] -> u_classifier/entry_ended[7]   +0.091 ns after the reroute

and sign-off measured +0.0887 ns at ss. Because the SRAM paths are timed on typical views only, we
keep 0.15 ns at ss, so P22 raised the margin to 0.35 ns. That sized 5,650 cells (P21: 5,777), and
after the reroute of 10,657 nets the stage read +0.224 ns and sign-off +0.2236 ns.

.. list-table:: Cells sized down in P22 (``6_power_sizes.rpt``), by family and by drive
   :header-rows: 1

   * - Family
     - Cells
     - Drive change
     - Cells
   * - ``inv``
     - 2,806
     - 2 to 1
     - 3,010
   * - ``buf``
     - 1,323
     - 4 to 2
     - 1,357
   * - ``nand2``
     - 249
     - 6 to 4
     - 411
   * - ``nor2``
     - 156
     - 6 to 2
     - 208
   * - ``o21ai``
     - 113
     - 4 to 1
     - 197
   * - other families
     - 1,005
     - other changes
     - 469

The list holds every cell whose master at the end of the stage differs from the first round's,
so it counts the changes of the stage's own ``repair_design`` too.
The cell area fell from 619,678 to 605,600 um2 and the utilization from 52.05% to 50.91%.

.. list-table:: Power by group at tt_025C_1v80, first outline (mW, ``make power-groups``)
   :header-rows: 1

   * - Group
     - P20
     - P22
     - Change
   * - core_clk tree
     - 13.362
     - 13.370
     - +0.008
   * - cap_clk tree
     - 0.347
     - 0.348
     - +0.001
   * - clock gates
     - 1.105
     - 1.105
     - 0
   * - flops
     - 24.485
     - 24.449
     - -0.036
   * - macros, instances
     - 34.852
     - 34.849
     - -0.003
   * - other logic
     - 16.734
     - 16.169
     - -0.565
   * - allowance for the eight SRAMs
     - 20.000
     - 20.000
     - 0
   * - ``power_mw``
     - 110.88
     - 110.29
     - -0.59

The other logic lost 0.372 mW of internal and 0.193 mW of switching power. Setup at ss went from
+0.5653 to +0.2236 ns and hold at ff from +0.0975 to +0.0990 ns, with every corner and mode
passing in both runs.

The narrow outline
==================

P23 builds the narrow outline with the new flow. Its repair and reports read sign-off's wires as
the first outline's do, and ``6_power`` sized 5,990 of 10,016 candidates before the reroute of
11,248 nets. The cell area fell from 621,362 um2 after the first round to 604,801 um2 (56.34%
utilization).

.. list-table:: Narrow outline, final report against sign-off (ns)
   :header-rows: 1

   * - Scene
     - P24 report
     - P24 sign-off
     - Difference
     - P23 report
     - P23 sign-off
     - Difference
   * - func, ss, setup
     - 0.444
     - 0.5607
     - -0.117
     - 0.206
     - 0.2067
     - -0.001
   * - func, ss, hold
     - 0.451
     - 0.4690
     - -0.018
     - 0.421
     - 0.4421
     - -0.021
   * - func, ff, setup
     - 3.940
     - 4.0978
     - -0.158
     - 3.926
     - 3.9276
     - -0.002
   * - func, ff, hold
     - 0.107
     - 0.1072
     - 0.000
     - 0.100
     - 0.0998
     - 0.000
   * - shift, ss, setup
     - 15.812
     - 15.7856
     - +0.026
     - 15.326
     - 15.3253
     - +0.001
   * - shift, ff, setup
     - 17.908
     - 18.0658
     - -0.158
     - 17.961
     - 17.9602
     - +0.001
   * - func, tt, setup
     - not reported
     - 3.4168
     -
     - 2.974
     - 2.9755
     - -0.001
   * - func, tt, hold
     - not reported
     - 0.2021
     -
     - 0.188
     - 0.1880
     - 0.000

In P24 the old report read setup at ss 117 ps under sign-off. In P23 the one difference over 20
ps is hold at ss, which is not a wire effect. The report's three worst
hold paths at ss end at output ports (``host_result_tdata[7]`` at +0.421 ns, ``[15]`` and
``[6]``), while sign-off's hold item at ss names a flop, ``product_ic[2]`` of the transform's
third multiplier at +0.4421 ns, which the report also passes. Sign-off's worst hold item skips
these output ports or times them higher, and we have not looked into which. In the first outline
the same ports read +0.441 ns against sign-off's +0.4426 ns at a capture flop, so the gap there was
small by chance.

.. list-table:: Power by sign-off's groups at tt_025C_1v80, narrow outline (mW)
   :header-rows: 1

   * - Group
     - P24
     - P23
     - Change
   * - clock (trees, gates)
     - 14.914
     - 14.905
     - -0.009
   * - sequential
     - 24.433
     - 24.386
     - -0.047
   * - combinational
     - 16.757
     - 16.088
     - -0.669
   * - macros with the allowance
     - 54.854
     - 54.851
     - -0.003
   * - ``power_mw``
     - 110.96
     - 110.23
     - -0.73

Setup at ss went from +0.5607 to +0.2067 ns and hold at ff from +0.1072 to +0.0998 ns, with every
corner and mode passing in both runs. The P24 layout was built from an export of commit 18d1915
outside the worktree, with the synthesized netlist of these runs.

The output slew of the narrow outline (P25 to P28)
=================================================

Sign-off of the narrow outline (S22, S24) found one output, ``cap_out_data[46]``, and its driver
at 0.7571 ns of slew at ss against the constraints' 0.75 ns; the flow's own stage report on the
same extraction read it too (0.76 ns). An output's slew is judged at the pin, at the far end of
its wire, where the board's 20 fF sit. The last ECO round repairs on the global routes of the nets
that it changes, with 5% of the slew limit in hand, and this net's detailed route came 7 ps over.

P25 and P26 held the output pins to 90% of the limit (0.675 ns) for the repair of both ECO rounds,
and to the limit again after it. The first round of the narrow outline found 2 nets to repair, as
before, but the last round found 98, against 45 in S22, and inserted 78 buffers; their reroute
through the capture corridor left ``cap_out_data[42]`` at 0.816 ns and at least three more outputs over the
limit. The power stage between the rounds was the cause: it sizes down a driver while every
load's slew stays within 0.6 ns, but it took the loads to be cell input pins only, so it shrank
the drivers of output pins up to the limit, and the last round then had to buffer them again.

P27 and P28 count an output pin driven by the net as a load in that test as well. The narrow
outline's power stage then sized 4,993 of 8,949 candidates (5,045 in S22) and its repair added 19
buffers (37); the last round found 11 nets to repair (45) and rerouted 36. The first outline's
last round found one (13 in S21). The flow's stage reports on sign-off's wires list no slew or
load over a limit in either outline; setup at ss reads +0.274 ns (first) and +0.256 ns (narrow),
hold +0.099 and +0.105 ns. Sign-off ``--only electrical,slack`` on P28 passed every slew, load and
slack item; its one failing item was the stale open-items row of this slew, which the list then
lost. The sign-off runs of these layouts are S25 to S28 (record ``clock-tree.rst``).

What failed or is open
======================

The goal of 105.0 mW is missed by 5.3 mW in the first outline and by 5.2 mW in the narrow one.
Sizing the data paths takes 0.59 and 0.73 mW. Of the other logic's remaining 16.2 mW, 12.0 mW is
switching power, which sizing changes only through the input pins. The rest must come from the
clock tree (13.4 mW for core_clk) or from gating the macro clock pins, which needs an RTL change
(about 22 mW, record ``clock-power.rst``).

P21 is a failed attempt. Its margin of 0.2 ns left +0.0887 ns at ss after the reroute, under the
0.15 ns that we keep for the SRAM paths, so the margin is now 0.35 ns. The hold item of P23 at ss
is 21 ps off sign-off's, for the reason given above, and every other figure of P22 and P23 is
within 3 ps.

The clock tree report (``make clock-report``) fails on the P20 layout, before any change of this
record. Its ss_100C_1v60 session stops in the structure section (``can't use non-numeric string as
operand of "+"``) on the rebuilt inverter tree, so ``tree_cells.txt`` is not written. For the power
groups of the first outline we ran a copy of the report script outside the repository that writes
the list of tree cells before the structure. The P22 groups use the P20 list, since the new stage
leaves every clock cell alone, and the sums still give sign-off's ``clock_power_mw`` exactly. The
narrow outline's groups are sign-off's own figures.

Not run on these layouts: DRC, LVS, antennas, IR drop, electrical and the other sign-off checks,
the equivalence check of the routed netlist, the scan flush, the clock tree report and the ECO of
release 1.1 on top of them. The router reported no violation and no antenna violation after each
reroute. The flow of commit f8a9f36, with the repair on sign-off's wires but without the power
stage, was not built on its own.
