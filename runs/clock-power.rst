===================================
Clock tree and power of release 1.1
===================================

Release 1.2 rebuilds the core_clk tree and recovers power without a change to the RTL. This record
measures what release 1.1 ships, the ECO layouts of run E6 signed off in runs S18 (first outline)
and S19 (narrow), so that the new tree has a baseline on the same measure. The runs read copies of
those layouts (``7_eco1.odb`` and ``7_eco1.def``) and of the two sign-off run folders, and change
no layout.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - C20
     - ``make VARIANT=base TOOL_THREADS=4 CLOCK_DB=.../7_eco1.odb clock-report``, then ``make
       VARIANT=base POWER_RUN=.../S18 power-groups``
     - all seven items PASS, 90 s
   * - C21
     - the same for the narrow outline and S19
     - all seven items PASS, 88 s
   * - C22
     - ``make VARIANT=base clock-report-fails`` on the first outline's copy
     - the five expected items fail, target passes, 81 s
   * - C23
     - trial outside make: the report of commit 07dd1e3, before this change, in its
       ss_100C_1v60 and tt_025C_1v80 sessions on both copies
     - tables whole, for the comparison below

The measure
===========

The clock tree report used to time the routed layout on the router's own extraction with the flow
platform's single rule set. That put core_clk's sinks about a quarter of a nanosecond earlier than
sign-off does, which is why the release 1.1 figures read 3.64 to 3.90 ns here and about 4.0 ns in
sign-off. Each corner's session of ``scripts/report_clock_tree.tcl`` now reads a SPEF that
``scripts/extract_corners.tcl`` writes from the layout's DEF first, exactly as the hand-off
extraction does (the kit's maximum, nominal and minimum rules for ss, tt and ff, with the cut
resistances of the kit's technology LEF). In runs C20 and C21 all six SPEF files equal sign-off's of
S18 and S19 line for line after the header.

Every check and verdict of the report is kept. The sink tables gained a slew column (the greater of
rise and fall at the clock pin), and the summary gained the greatest slew. Run C22 fails on the same
five items as before (``arrival``, ``macro_count``, ``macro_tree``, ``reached``, ``registers``), and
the report item still passes on the faulty copy, since its tables and tree structure are whole.

.. list-table:: core_clk on the old and new measure against sign-off, func mode
   :header-rows: 1

   * - Figure
     - First, old (C23)
     - First, new (C20)
     - First, sign-off (S18)
     - Narrow, old (C23)
     - Narrow, new (C21)
     - Narrow, sign-off (S19)
   * - ss_100C_1v60 arrival, all sinks (ns)
     - 3.638 to 3.881
     - 3.887 to 4.183
     -
     - 3.671 to 3.897
     - 3.802 to 4.117
     -
   * - ss_100C_1v60 mean arrival (ns)
     - 3.767
     - 4.025
     - 4.024
     - 3.770
     - 3.937
     - 3.936
   * - ss_100C_1v60 skew over the registers (ns)
     - 0.228
     - 0.284
     - 0.285
     - 0.226
     - 0.314
     - 0.314
   * - tt_025C_1v80 mean arrival (ns)
     - 2.185
     - 2.221
     - 2.221
     - 2.170
     - 2.185
     - 2.185
   * - tt_025C_1v80 worst register clock-pin slew (ps)
     - n/a
     - 116.0
     - 115.5
     - n/a
     - 117.8
     - 117.8

Sign-off's ``clock_latency_ns`` is a mean over the sinks, not the latest arrival. Its port-skew
items give the same value as their mean (``mean 4.024`` in S18). The new measure agrees with it
within 1.4 ps at every corner in both outlines. Sign-off's skew matches our skew over the register
clock pins within 1 ps, and not the skew with the macro clock pins, which is 0.295 ns in the first
outline because ``u_work_bank2/u_macro/clk1`` is the earliest sink (3.887 ns). The worst slew falls
on the same pin as sign-off's, ``u_classifier/contested$_DFFE_PP_/CLK`` in the first outline
(116.0 against 115.52 ps) and the cap_clk flop ``u_capture_pipe/stage1_data[8]$_DFF_P_/CLK`` in
the narrow one (117.8 against 117.76 ps).

Before (release 1.1)
====================

Power by group
--------------

Sign-off measures power at tt_025C_1v80 on the workload run. ``scripts/power_groups.py`` (``make
power-groups``) sums sign-off's power per instance by group. The clock trees come from the clock
report's list of tree cells (``tree_cells.txt``), which walks each clock's network from its port
through every cell whose output the timer holds to be a clock. Flops and clock gates are found by
their Liberty function.

.. list-table:: Power by group at tt_025C_1v80, sums of sign-off's instance power (mW)
   :header-rows: 1

   * - Group
     - First, instances
     - First, internal / switching / total (S18)
     - Narrow, instances
     - Narrow, internal / switching / total (S19)
   * - core_clk tree buffers
     - 703
     - 4.961 / 8.102 / 13.063
     - 704
     - 4.768 / 7.965 / 12.733
   * - cap_clk tree buffers
     - 13
     - 0.140 / 0.237 / 0.377
     - 29
     - 0.124 / 0.256 / 0.379
   * - clock gates (``sdlclkp``)
     - 5
     - 0.015 / 0.005 / 0.020
     - 5
     - 0.015 / 0.005 / 0.021
   * - other loads on clock nets
     - 3
     - 0.001 / 0 / 0.001
     - 1
     - 0 / 0 / 0
   * - flops
     - 8,684
     - 22.611 / 1.889 / 24.500
     - 8,684
     - 22.617 / 1.851 / 24.468
   * - macros
     - 8
     - 34.692 / 0.032 / 34.849
     - 8
     - 34.692 / 0.040 / 34.858
   * - other logic, fill and taps
     - 156,197
     - 4.556 / 12.274 / 16.830
     - 133,595
     - 4.651 / 12.174 / 16.825
   * - all instances
     - 165,613
     - 66.977 / 22.538 / 89.641
     - 143,026
     - 66.867 / 22.291 / 89.284

Leakage is 0.126 mW in both outlines, nearly all of it in the macros. The sums give sign-off's
group figures to the last digit, which tells us how sign-off groups the instances::

    figure                  sign-off  sum of                                                sum  difference
    clock_power_mw           13.4614  clock trees, gates and other loads on clock nets  13.4614     -0.0000
    sequential_power_mw      24.5000  flops                                             24.5000     +0.0000
    combinational_power_mw   16.8298  other logic                                       16.8298     +0.0000
    macro_power_mw           54.8494  macros                                            34.8494    +20.0000
    power_mw                109.6406  total, all instances                              89.6406    +20.0000

``clock_power_mw`` is every instance on a clock net that is not a sink: the buffers of both trees,
the five clock gates, and in the first outline a ``buf_1`` (``antload172``) with an open output and
two antenna diodes hanging on core_clk leaf nets. Without ``antload172`` the sum falls 1.3 uW short,
so it is counted there. The flops, clock pins included, are ``sequential_power_mw``. The macros'
instances sum to 34.85 mW, and sign-off adds exactly 20 mW to ``macro_power_mw`` and to the total,
which is 2.5 mW for each of the eight macros, the allowance per active SRAM that the specification
counts for IR drop. That part is not in ``internal_``, ``switching_`` or ``leakage_power_mw``,
which sum to 89.64 mW (first) and 89.28 mW (narrow).

What can move without an RTL change
-----------------------------------

At most the clock network's 13.5 mW and a part of the other logic's 16.8 mW can move with the
layout alone. The core_clk tree takes 13.06 mW
(first). Its 703 buffers take 4.96 mW internal, and 220 of them are ``clkbuf_16``. Its switching
power of 8.10 mW is about 29 pF charged every cycle at 1.8 V and 85 MHz, the tree's 113.7 mm of
wire, the buffers' inputs and the 8,504 sink pins. The wire and the buffers are the layout's, while
the sink pins are fixed by the netlist. The other logic (16.8 mW) can gain a little from sizing and
shorter wires in the repair, mostly in its 12.3 mW of switching.

The rest cannot move. The flops' 24.5 mW is mostly the internal power of their own clock pins on
every edge, which only more enables in the RTL would gate. The macros' 34.85 mW is their clock pins
(below), and the 20 mW allowance is fixed per macro.

Macro clock pins
----------------

The macros' Liberty (typical only) gives internal power on ``clk0`` and ``clk1`` alone, with the
same energy whatever ``csb`` and ``web`` are: 13.81 pJ for each edge of a 512x32 macro's clock pin
and 9.59 pJ for a 256x32 macro's. At the workload's 11.764 ns period that is 2.348 mW and 1.630 mW
for each pin, and it accounts for the whole internal power of every macro instance. The 16 clock
pins on ungated core_clk thus take 34.69 mW, 99.5% of the macros' instance power, 63.2% of
``macro_power_mw`` and 31.6% of the total (S18, and the same within 0.1% in S19).

The workload's activity in sign-off's run folder gives each ``csb`` pin's probability of one, so the
share of the run that each port is selected is one less that probability:

.. list-table:: Port access in the workload and macro clock-pin power, estimate from the typical Liberty (mW)
   :header-rows: 1

   * - Macros
     - Port 0 selected
     - Port 1 selected
     - Clock pins, ungated
     - Clock pins, gated by access
   * - ``u_work_bank0`` to ``3``
     - 61.4%
     - 51.4%
     - 18.78
     - 10.59
   * - ``u_sample_bank0``, ``1``
     - 20.5%
     - 20.5%
     - 9.39
     - 1.92
   * - ``u_queue_low``, ``u_queue_high``
     - 0.1%
     - 0.1%
     - 6.52
     - 0.01
   * - all eight
     -
     -
     - 34.69
     - 12.52

Gating each port's clock by its access would take about 22.2 mW off the workload's 109.6 mW. This is
an estimate, because the macros have a typical Liberty only and their clock energy is not
characterized against ``csb``.

Proposal: a clock gate per SRAM port
------------------------------------

This needs an RTL change, so it is a proposal for a later release and goes through design review
first. Each wrapper (``rtl/sram_512x32.sv`` and ``rtl/sram_256x32.sv``) would take its macro clock
pins off ``clk`` through two instances of the project's ``clock_gate``, one per port. The gate of
``clk0`` is enabled by ``p0_enable`` and that of ``clk1`` by ``p1_enable``, the same signals that
drive ``csb0`` and ``csb1`` today, and ``test_enable`` comes from ``scan_en`` as for the five unit
gates, which needs one more wrapper port.

The latch of ``sdlclkp`` is open while its clock is low, so the enable must settle before the
gate's clock rises, in the same cycle in which ``csb`` must settle before the macro's clock rises
today. The gate's clock comes one stage ahead of the macro pin, so the enable loses one stage
delay (about 0.3 to 0.5 ns at ss_100C_1v60 in the tables below) plus the gate's setup against the
``csb`` path, and the timer's clock-gating check on the gate covers it. The gated pulse spans the
whole access cycle, so the macro still drives ``dout1`` after the falling edge and the wrapper's
``p1_read_data`` register takes it at the next rising edge on the ungated clock. In the cycles that
follow without a pulse, the kit's model holds ``dout1`` (it drives X only after a rising clock edge),
so the data stays stable at that register. The tree builder balances each gate output with the
flops, as it does for the unit gates, and the report's rule that the macro pins sit at a flop leaf
level then counts the gate as one tree cell.

The tree as built
-----------------

core_clk enters on the west edge and reaches its 8,504 sinks (8,488 flops and 16 macro clock pins)
through about 700 ``clkbuf`` cells and the five unit gates. The structure
section of ``clock_tree.rpt`` gives it at ss_100C_1v60:

.. list-table:: core_clk tree, clock report of runs C20 and C21
   :header-rows: 1

   * - Figure
     - First
     - Narrow
   * - buffers (``clkbuf_16`` / ``_8`` / ``_4``)
     - 703 (220 / 392 / 91)
     - 704 (184 / 455 / 65)
   * - clock gates (``sdlclkp_1`` / ``_2`` / ``_4``)
     - 5 (3 / 1 / 1)
     - 5 (3 / 1 / 1)
   * - other loads on the tree
     - 2 diodes, 1 ``buf_1``
     - 1 diode
   * - tree cells from port to sink
     - 8 to 10 (7,818 / 648 / 38 sinks)
     - 10 to 12 (7,168 / 998 / 338 sinks)
   * - wire on met1 / met2 / met3 / met4 (um)
     - 30,971 / 33,527 / 27,329 / 21,914
     - 30,865 / 32,887 / 25,808 / 19,973
   * - wire, total (um, nets)
     - 113,741 (709)
     - 109,532 (710)
   * - ss_100C_1v60 arrival, all sinks (ns)
     - 3.887 to 4.183, skew 0.295
     - 3.802 to 4.117, skew 0.314
   * - ss_100C_1v60 mean arrival and register skew (ns)
     - 4.025, 0.284
     - 3.937, 0.314
   * - tt_025C_1v80 worst register clock-pin slew (ps)
     - 116.0
     - 117.8

The stages to the earliest and latest sink of the first outline are below. Arrivals are midway
between the early and late arrival, as in the sink tables, so a stage's delay is its output's
arrival less its input's, and the wire before it is the gap from the previous output.

.. list-table:: First outline, stages to the earliest sink ``u_work_bank2/u_macro/clk1`` (C20, ss_100C_1v60)
   :header-rows: 1

   * - Stage
     - Instance
     - Cell
     - x, y (um)
     - In, out (ns)
     - Delay (ps)
     - Slew (ps)
   * - 1
     - ``clkbuf_0_core_clk``
     - ``clkbuf_16``
     - 135, 494
     - 0.217, 0.800
     - 583
     - 439
   * - 2
     - ``clkbuf_1_0__f_core_clk``
     - ``clkbuf_16``
     - 1003, 817
     - 0.853, 1.411
     - 558
     - 287
   * - 3
     - ``clkbuf_leaf_0_core_clk``
     - ``clkbuf_16``
     - 788, 643
     - 1.422, 1.875
     - 454
     - 239
   * - 4
     - ``clkbuf_2_2_0_core_clk``
     - ``clkbuf_16``
     - 1125, 619
     - 1.888, 2.188
     - 300
     - 69
   * - 5
     - ``clkbuf_3_2_0_core_clk``
     - ``clkbuf_16``
     - 1102, 646
     - 2.188, 2.435
     - 247
     - 92
   * - 6
     - ``clkbuf_4_3__f_core_clk``
     - ``clkbuf_16``
     - 1231, 654
     - 2.437, 2.721
     - 285
     - 125
   * - 7
     - ``clkbuf_leaf_4_core_clk``
     - ``clkbuf_8``
     - 1250, 537
     - 2.723, 3.080
     - 357
     - 203
   * - 8
     - ``clkbuf_6_3__f_core_clk``
     - ``clkbuf_16``
     - 1343, 491
     - 3.083, 3.543
     - 460
     - 291
   * - 9
     - ``clkbuf_leaf_226_core_clk``
     - ``clkbuf_4``
     - 1398, 442
     - 3.548, 3.887
     - 339
     - 77
   * - sink
     - ``u_work_bank2/u_macro/clk1``
     - 512x32 macro
     - 1090, 227
     - 3.887
     -
     - 103

.. list-table:: First outline, stages to the latest sink ``u_work_bank3/p1_read_data[4]$_DFF_P_/CLK`` (C20, ss_100C_1v60)
   :header-rows: 1

   * - Stage
     - Instance
     - Cell
     - x, y (um)
     - In, out (ns)
     - Delay (ps)
     - Slew (ps)
   * - 1 to 3
     - as to the earliest sink
     -
     -
     - 0.217, 1.875
     -
     -
   * - 4
     - ``clkbuf_2_0_0_core_clk``
     - ``clkbuf_4``
     - 744, 611
     - 1.883, 2.364
     - 480
     - 282
   * - 5
     - ``clkbuf_3_0_0_core_clk``
     - ``clkbuf_16``
     - 669, 477
     - 2.368, 2.717
     - 349
     - 101
   * - 6
     - ``clkbuf_4_0_0_core_clk``
     - ``clkbuf_16``
     - 640, 583
     - 2.719, 3.220
     - 501
     - 416
   * - 7
     - ``clkbuf_5_1__f_core_clk``
     - ``clkbuf_16``
     - 719, 317
     - 3.234, 3.790
     - 556
     - 299
   * - 8
     - ``clkbuf_leaf_12_core_clk``
     - ``clkbuf_8``
     - 792, 450
     - 3.799, 4.181
     - 382
     - 134
   * - sink
     - ``u_work_bank3/p1_read_data[4]$_DFF_P_/CLK``
     - ``sdfxtp_1``
     - 771, 439
     - 4.183
     -
     - 134

The root buffer stands near the west pin and the first branch buffer 1.2 mm away (x plus y), so
the root's output slews at 439 ps and the first two stages take 1.2 ns of the 4 ns. Later stages
take 250 to 560 ps each, several of them at 300 to 420 ps of slew, well above the 150 ps that the
leaves are built for at this corner. The earliest sink has one stage more than the latest, so the
levels do not set the latency. Stages 4 to 6 on the way to the earliest sink sit within about
130 um of each other and add 0.83 ns of balancing delay.

The narrow outline has two levels more, and its earliest path shows the same pattern more clearly.
Stages 3 to 8 stand within 40 um of one another and take 1.55 ns::

    stage instance                                     cell                                  x_um      y_um    in_ns   out_ns delay_ps  slew_ps
        1 clkbuf_0_core_clk                            sky130_fd_sc_hd__clkbuf_16            22.5     507.3    0.074    0.441    367.6    237.9
        2 clkbuf_1_0_0_core_clk                        sky130_fd_sc_hd__clkbuf_16           573.6     450.2    0.459    0.965    505.8    347.6
        3 clkbuf_2_0_0_core_clk                        sky130_fd_sc_hd__clkbuf_16          1226.8     708.6    0.998    1.355    357.2     81.5
        4 clkbuf_3_1__f_core_clk                       sky130_fd_sc_hd__clkbuf_16          1195.1     681.4    1.356    1.574    217.8     59.6
        5 clkbuf_4_1_0_core_clk                        sky130_fd_sc_hd__clkbuf_16          1205.7     684.1    1.575    1.773    198.3     51.3
        6 clkbuf_5_1_0_core_clk                        sky130_fd_sc_hd__clkbuf_8           1205.4     697.7    1.773    1.978    204.3     61.6
        7 clkbuf_6_2_0_core_clk                        sky130_fd_sc_hd__clkbuf_16          1208.0     686.8    1.978    2.175    197.2     49.9
        8 clkbuf_7_3__f_core_clk                       sky130_fd_sc_hd__clkbuf_8           1219.7     692.2    2.175    2.546    370.0    268.1
        9 clkbuf_8_12_0_core_clk                       sky130_fd_sc_hd__clkbuf_4           1118.7     501.8    2.552    3.000    448.2    219.5
       10 clkbuf_9_1__f_core_clk                       sky130_fd_sc_hd__clkbuf_4           1165.2     469.2    3.001    3.452    450.5    252.1
       11 clkbuf_leaf_126_core_clk                     sky130_fd_sc_hd__clkbuf_16          1181.7     463.8    3.453    3.801    348.2    114.1
     sink u_classifier/tick_count[13]$_DFF_PP0_/CLK    sky130_fd_sc_hd__sdfrtp_1           1188.0     455.6    3.802        -        -    114.1

Its latest sink is ``u_work_bank3/p1_read_data[5]$_DFF_P_/CLK`` at 4.117 ns after 10 stages, with
two ``clkbuf_16`` stages of 524 and 535 ps at 374 and 294 ps of slew on the way west.

Not checked
===========

The macro clock-pin figures rest on the macros' typical Liberty, whose clock energy does not
depend on ``csb``, so the gated figure is an estimate and was not simulated. The proposal was not
implemented or timed, and the enable paths' slack against a gate one stage earlier was not
measured. The switching power of the tree was not split between wire, buffer inputs and sink pins.
Only func mode was used for the structure section. The shift-mode tables equal the func tables at
every corner in C20 and C21.
