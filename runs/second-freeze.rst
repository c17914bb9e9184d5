=================================================
Second freeze, narrow outline at 48% and sign-off
=================================================

Three findings of a reading of the first sign-off changed the RTL: three stale descriptors still
closed the descriptor port, the sample port could drop ``tready`` inside a window, and the
``[[retimed]]`` entries that let the RTL comparison pass were not true. The RTL was frozen again,
synthesized once, and both outlines were rebuilt from that one netlist, the narrow one now at 48.0%
of it. These runs took the block from the first freeze (commit d40f82b, runs L8, S7 and S8) to the
second.

RTL comparison without ``[[retimed]]``
======================================

Run Q1 ran sign-off's RTL comparison on the frozen netlist with no ``[[retimed]]`` entry::

   FAIL  rtl
           fail registers: 409 registers differ from the RTL (u_transform read_valid, written_count,
           write_stage, write_beat, bank_p0_*, result_*; u_dechirper phase, increment, valid_delayed;
           u_reconstructor.sweep_valid; u_sequencer state, peak_start, transform_start, ...)
           fail macros: 2 of 468 macro inputs differ from the RTL: u_sample_bank1.u_macro/csb0,
           u_sample_bank0.u_macro/csb0

Synthesis keeps every register (its register record shows no join), and the netlist's
``read_valid[k]`` loads ``read_valid[k-1]`` as the RTL says. The comparison reads the RTL with
Yosys's SystemVerilog front end, which numbers the bits of a one-bit unpacked array the other way
round: its ``read_valid[0]`` is stage 8. It therefore paired stage k of the transform's nine-stage
``read_valid`` and of the reconstructor's seven-stage ``sweep_valid`` with stage N-1-k, and
every register after them inherited the wrong pairing. A four-stage one-bit chain of 20 lines,
synthesized with the project's script, fails the same way in a register-by-register comparison
and passes once the chain is packed.

Synthesis that names the bits as the front end does (run Q2) still failed on 193 registers, since
other arrays kept two-level names, and it renamed registers that drive ports, which the placement
scripts find by name. The two declarations were packed instead (``logic [DEPTH-1:0] read_valid``).
Every use indexes one bit, so nothing changes at the ports, and the units' testbenches pass. On the
netlist of that RTL the comparison passes with no entry (run Q3): 7 of 7 items, 8,050 of 8,676
registers proved, the 626 left (multiplier products and partial sums, the reconstructor's
rotation and spread, six crossbar address and data bits) matched over 64 random runs, and the
equivalence check proves the netlist equal to the RTL. Eleven more one-bit unpacked arrays have the
same naming; the comparison paired them right, since each of their bits has the same next-state
logic in either order.

Descriptor release
==================

A rule acting at a window's first sample could not end the lock-up of row DR21 of the design
review, because a bank that keeps the interface sends no window while its descriptor waits. Ingress
now counts the cycles in which three descriptors are held, a fourth waits and the sample port waits
between windows with no sample offered, and drops the oldest held descriptor after 4,096 of them
(the interface specification, section Descriptor release). While checking that, a probe found
``demod_sample_tready`` low for one cycle inside a window that follows a one-sample window at full
rate (row DR38); no first sample is taken in the cycle after a sample now.

Run F1 ran the function checks on the new RTL: bench 16 of 16 items, coverage, and mutants (29 of
30 and 17 of 20 caught, the same four survivors as before). ``+test=errors`` now plays three, four
and sixteen stale descriptors, each followed by a packet window that decodes (17 releases, 94,423
core cycles, 0.65 s). The ingress unit testbench fails on the RTL before the change and on two
altered copies of it (no restart of the count at a first sample, a release one cycle early).

Netlist of the second freeze
============================

One synthesis of the new RTL (run L9, commit 37b31d8 and its parent, the same netlist byte for
byte) gives 51,131 cells without the macros, 8,683 of them flops, and 529,729 um2 with scan flops:
43.16% of the first outline's fixed core, and 187 sites (86.02 um) taken from the east edge for
48.00% in the narrow outline.

.. list-table::
   :header-rows: 1

   * - Netlist
     - cells (with the macros)
     - area (um2)
     - ``wns.rpt`` (ns)
   * - first freeze, d40f82b
     - 50,868
     - 2,562,140
     - -2.980
   * - descriptor release
     - 51,167
     - 2,564,377
     - -3.356
   * - descriptor release and packed arrays (second freeze)
     - 51,139
     - 2,564,046
     - -2.725

Synthesis times its netlist without the clock tree and with its own wire estimate, so its WNS is
not the layout's.

Floorplan
=========

Run T1 tried the new floorplan on the netlist of the first freeze: the narrow strip computed for
48.0% (193 sites then), the rows taken out of the corridor's crossing of the band above the
capture drivers and out of the strip east of ``u_queue_high``, the capture drivers in a fence of
their own, and a full VDD strap in each edge channel. Both outlines routed with no violation, no
logic cell stood in a channel and every met5 strap spanned the die (setup +0.217 and +0.301 ns,
hold +0.105 and +0.114 ns on the router's extraction).

On the new netlist (run L9) the narrow outline still had one transform flop in the first row of the
north write gap, where legalization had pushed it out of the full band below. The rows that lie
wholly in the write gaps and the rows' east margins are now held back while the logic is first
legalized and given back for the repair buffers of later rounds (run L10, no logic cell in any
channel in either outline).

Sign-off of the first outline of run L10 (run S9, stopped after the IR check because the layout
was rebuilt)::

   FAIL  electrical   17 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst antbuf18856/A 0.8411 ns (at most 0.75),
           u_config_port/load_slew18702/A 0.797 ns (at most 0.75)
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 162.74 ps (at most 150),
           u_result_queue/write_data[51]$_DFFE_PP_/CLK; 22 of 8683 pins over
   PASS  lock, design, size, bench, structure, grid, placement, crossings, antenna, macros,
         parasitics, slack, corners, equiv, coverage, exceptions, constrained, sdc, gatesim,
         mutants, power, routing, ir

The 22 clock pins were one leaf of the tree that took result-queue flops on both sides of the
south-west corner of ``u_queue_high`` (a cluster of 85 by 122 um), whose wire went round the macro.
Leaf clusters are now held to 100 um (run L11). Sign-off's electrical and clock checks on run L11
(run E2) then passed the clocks and found one macro read net 0.01 fF over its load limit::

   FAIL  electrical   17 of 19 items passed
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_work_bank1/u_macro/dout1[23]
           27.57 fF (at most 27.56)

The last repair read the route's extraction, made on the platform's nominal rules without cut
resistance. On the kit's maximum rules with the cuts' resistance, as sign-off extracts the slow
corner, the router gave 25.0 fF for that net against sign-off's 27.6 fF. The last repair now
extracts that way, keeps 15% of slew and load in hand, and also repairs setup on the extracted
wires (run L12).

.. list-table::
   :header-rows: 1

   * - Run
     - Setup, first / narrow (ns, router)
     - Hold, first / narrow (ns, router)
     - Detailed-route violations
     - Logic cells in channels
   * - L9
     - +0.571 / +0.303
     - +0.110 / +0.106
     - 0 / 0
     - 0 / 1
   * - L10
     - +0.132 / +0.316
     - +0.089 / +0.110
     - 0 / 0
     - 0 / 0
   * - L11
     - -0.017 / +0.020
     - +0.108 / +0.109
     - 0 / 0
     - 0 / 0
   * - L12
     - +0.133 / +0.089
     - +0.107 / +0.109
     - 0 / 0
     - 0 / 0

The clock tree with smaller leaves (L11) arrived 0.3 ns earlier on average and left the
transform's multiplier paths at -0.017 ns on the router's extraction. The setup repair of the last
stage took them back to +0.133 ns.

Band budget
===========

The plan's 60% for the logic band was a guard for routing chosen before any layout. With all the
logic in one band it cannot hold at 48%. The global route of both final floorplans (run L13) is in
the specification, section Placement in the band: 3,218 and 4,295 tracks over capacity (3,087 and
4,067 in run L10), the fullest gcells at the channels' mouths, and no detailed-route violation in
either outline. The
band's budget is now 66%, the narrow band's 65.4% with half a point in hand, and the floorplan
check holds both outlines to it.

Mutant proofs
=============

Runs P1 to P6 are the proofs of the four mutants that survive the bench (the design review,
section Mutation check). Each harness holds the enclosing unit twice, as written and with the
mutant, and SBY proves that the outputs agree from reset. Mutant 111 is proved invisible (P2, 132
s) under the classifier's window rule, itself proved (P1). The proofs of 110, 9 and 109 (P3 to
P5) stopped undecided at the limit of 1,800 s, so those mutants still count as survivors. Every
harness finds a counterexample on a nearby mutant that the ports show (P6, five in under a
minute), which CI repeats.

Release layouts
===============

Sign-off of the first outline of run L12 (run S10) passed every check, and that of the narrow
outline (run S11, stopped once it had failed) found two buffer pins far over the slew limit::

   FAIL  electrical   15 of 19 items passed
           fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew20445/A 1.447 ns (at most 0.75),
           load_slew20444/X 1.101 ns (at most 0.75)

Both buffers came from the last repair, which with 15% of the slew limit in hand split 29 nets of
the narrow outline. The write data of ``u_queue_low`` run from the result queue's registers near
``u_queue_high`` to the macro's write pins at its south-west corner, through the channel below
the macro, and the reroute of one split piece could not pass that channel: it went round the
macro by the west margin, 2.06 mm for 0.24 mm. A third round split it again and the new piece did
the same. With 5% of the slew limit in hand (and 15% of the load limit, for the read net of run
E2) the first round splits 8 nets, and both outlines end with no net over either limit on the
router's extraction (run L13). Turning ``u_queue_low`` so that its write pins face the band was
tried on the narrow outline (run T2) and was worse: -0.195 ns of setup and eight pins over the slew limit
after the repair.

The figures of run L13 are in the specification, section Placement and routing figures. The
congestion picture of the narrow outline's global route (white crosses over capacity) shows the
crowding at the mouths of the queue channels, most of all beside the south-east corner of
``u_queue_low``, and at the capture pins' mouth at the north edge:

.. image:: images/l13_narrow_congestion.png

Sign-off of the release layouts
===============================

Runs S13 (first outline) and S14 (narrow outline) signed off the layouts of run L13::

   S13  SIGNOFF PASS collision_resolver: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
        figures: setup_slack_ns=0.2654 hold_slack_ns=0.099463 power_mw=109.63 ir_drop_pct=0.338
   S14  SIGNOFF PASS collision_resolver_narrow: 30 passed; not applicable: rebuilt, levels, faults, record
        figures: setup_slack_ns=0.24198 hold_slack_ns=0.085817 power_mw=109.27 ir_drop_pct=0.326

Run S12, the first sign-off of the narrow layout, passed every check but one goal: the narrow
configuration's goal on the die area had been written from a wrong product (3,212,300 against the
die's 3,212,312 um2). The goal was corrected and the run repeated as S14.

Worst paths
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 10 14 32 30

   * - Outline, mode
     - Check
     - Slack
     - Path
     - What limits it
   * - first, func
     - setup
     - +0.265 ns (ss)
     - ``u_dechirper/sample_delayed[1][18]`` to ``u_dechirper/u_complex_multiplier/product_ic[30]``
     - the dechirper's one-cycle complex multiply, whose carry runs through five full adders of
       about 1.1 ns at the slow corner
   * - first, func and shift
     - hold
     - +0.099 ns (ff)
     - ``cap_in_valid`` to ``u_capture_pipe/stage1_valid``
     - the capture input's minimum delay of 0 ns against 0.73 ns of cap_clk tree, padded by the
       repair to its margin of 0.1 ns
   * - first, shift
     - setup
     - +15.234 ns (ss)
     - ``u_queue_high/u_macro/dout1[2]`` to ``u_queue_high/p1_read_data[2]``
     - the SRAM's read data after the falling edge, half of the 40 ns shift period
   * - narrow, func
     - setup
     - +0.242 ns (ss)
     - ``u_reconstructor/theta_increment[0][0]`` to ``u_reconstructor/theta[0][13]``
     - the reconstructor's phase accumulator, a ripple-carry sum through 13 full adders
   * - narrow, func and shift
     - hold
     - +0.086 ns (ff)
     - ``cap_in_data[65]`` to ``u_capture_pipe/stage1_data[65]``
     - as in the first outline, a capture input against the cap_clk tree
   * - narrow, shift
     - setup
     - +15.012 ns (ss)
     - ``scan_en`` to ``u_sweep_gate/u_cell/SCE``
     - scan enable into a clock gate through five hold delay cells

For more setup margin we would first map the two long sums (the multipliers' final adders and the
phase accumulator) to carry-lookahead adders in synthesis and let the last repair size their full
adders, and only then open the RTL for a second multiplier stage. For more hold margin on the
capture inputs the repair's hold margin would go from 0.1 to 0.15 ns, which costs about a buffer
per capture input.

Release run
===========

Run M2 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of commit 7a22f43 with an
empty HOME, in 45 minutes 34 seconds. Synthesis and both final DEFs came out byte for byte the same
as those of run L13, and both sign-off runs, with the release bars, ended in SIGNOFF PASS with
every recorded figure equal to ``runs/signoff.csv``::

   synth            PASS     9 s  synth
   build_base       PASS   201 s  VARIANT=base eco gds
   build_narrow     PASS   258 s  VARIANT=narrow eco gds
   signoff_base     PASS  1059 s  VARIANT=base signoff-full
       SIGNOFF PASS collision_resolver: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   signoff_narrow   PASS   994 s  VARIANT=narrow signoff-full
       SIGNOFF PASS collision_resolver_narrow: 30 passed; not applicable: lock, rebuilt, levels, faults
   floorplan_base   PASS     2 s  check-floorplan check-floorplan-fails supply-feeds supply-feeds-fails
   floorplan_narrow PASS     1 s  check-floorplan supply-feeds
   xcheck           PASS     0 s  xcheck xcheck-fails
   equiv_base       PASS    20 s  equiv (routed netlist)
   equiv_narrow     PASS    19 s  equiv (routed netlist)
   scan_base        PASS     4 s  scan-flush scan-flush-fails
   scan_narrow      PASS     3 s  scan-flush scan-flush-fails
   clock_base       PASS    46 s  clock-report clock-report-fails
   clock_narrow     PASS    40 s  clock-report clock-report-fails
   pins             PASS     4 s  compare-pins compare-pins-fails pin-tables pin-tables-fails
   mutants          PASS    32 s  mutant-proofs-fails
   handoff          PASS    33 s  handoff
   liberty_base     PASS     4 s  check-liberty check-liberty-fails check-abstract-fails
   liberty_narrow   PASS     5 s  check-liberty check-liberty-fails check-abstract-fails
   make signoff: PASS

The lock check had nothing to compare outside the project's own tree. The figures equal those of
runs S13 and S14 and the README's table.

