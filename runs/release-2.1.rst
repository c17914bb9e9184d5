===========
Release 2.1
===========

Release 2.1 mends three defects of release 2.0's RTL at the ports and holds every SRAM input to a
slew that a driver beside the macro reaches. Both outlines are laid out again from one new
synthesized netlist. Every layout run here is built by ``make`` at 6 threads from the committed
scripts of its commit; the figures are the router's own report of the final stage (``6_eco``) on
sign-off's extraction at ss_100C_1v60, unless a row names a sign-off run.

The netlist
===========

The mends add four registers and a few gates to the classifier and change two terms of ingress
(the specification, sections Error handling, Packet table and Decision). Synthesis gives 51,216
cells, 8,709 of them registers, and its own estimate misses the clock by 0.69 ns on a multiplier
path of the transform, as release 2.0's did; the layout closes it. ``make release-equiv`` proves
the new RTL equal to release 1.1's with the same three mends applied to it, at every port and
macro pin with every gate passing its clock (1,230 partitions, 264 s).

SRAM inputs
===========

The SRAM views ask for 0.04 ns of slew at the address and mask inputs. Release 2.0 held every pin
to the constraints' 0.75 ns, and its power stage sized drivers down to 0.6 ns at a load. The limit
is now 0.1 ns on every SRAM input but the clocks, at every corner (Makefile, ``SRAM_INPUT_SLEW``),
in the flow's copies of the views. Four layouts tried to meet it.

Run T12a held the limit through the router's repair alone. Repair put a small buffer at each far
pin and left the long net in front of it, and in the narrow outline the last round's reroute sent
those nets round the queue macro: buffer inputs reached 1.42 ns, and setup at ss fell to
-0.940 ns at ``u_queue_high/u_macro/addr1[2]``.

Run T12b gave every SRAM input a buf_8 of its own beside its pin after the first repair of
placement, kept from repair and power recovery with its wire, and grew it by the placement
estimate. Most pins then sit at about 0.06 ns. The write ports of the queue macros face the core's
west and east edges, where no row lies beside the macro, so their drivers stand at the macro's
corner, 150 to 200 um from the pins. Those wires carried 0.26 fF/um in the edge channels, and a
buf_12 that the estimate chose left 0.16 ns at ``u_queue_high/u_macro/addr1[1]``.

Run T12c made every driver further than 50 um from its pin a buf_16 and gave its wire twice the
width and spacing. The far pins stayed at 0.10 to 0.13 ns, and the wider wires crowded the narrow
outline's east channel, whose setup fell to -0.279 ns with ten nets over 0.75 ns.

Run T12d keeps the buf_16 for the far drivers and drops the wide wires. Both outlines meet every
timing and electrical limit of the constraints, and nine far pins stay over 0.1 ns.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Setup at ss (ns)
     - Hold (ns)
     - Nets over 0.75 ns
     - SRAM inputs over 0.1 ns (worst)
   * - T12a
     - first / narrow
     - +0.293 / -0.940
     - +0.101 / +0.089
     - 0 / 9 (1.42 ns)
     - 6 (0.13) / 8 (0.13)
   * - T12b
     - first / narrow
     - +0.159 / +0.264
     - +0.109 / +0.096
     - 0 / 8 (1.17 ns)
     - 6 (0.12) / 9 (0.16)
   * - T12c
     - first / narrow
     - +0.203 / -0.279
     - +0.102 / +0.103
     - 0 / 10 (1.13 ns)
     - 6 (0.12) / 11 (0.13)
   * - T12d
     - first / narrow
     - +0.235 / +0.237
     - +0.096 / +0.097
     - 0 / 0
     - 7 (0.14) / 9 (0.13)

A single cell cannot drive those wires under 0.1 ns. At ss a buf_16 into 43 fF, a far pin's load,
gives 0.097 ns of rise at its own output whatever its input slew (0.05 to 0.44 ns), and the wire
adds about 0.03 ns. The miss stays listed in ``signoff/pending`` for the address inputs of both
outlines and the narrow outline's chip select (``u_queue_high/u_macro/csb1``), with the figures of
``make sram-slew`` on the delivered views below.

Run A3 is a check of the narrow outline alone: release 2.0's flow (commit d340018, before the SRAM
drivers) on the new netlist. It ends at -1.346 ns of setup with 37 nets over 0.75 ns (up to
2.27 ns), all of them nets that the last rounds' reroutes send round the east queue macro. The
narrow outline's final rounds are that sensitive to the netlist; T12d is the layout that closes.

Sign-off of T12d
================

Run S38 signs off T12d's first outline without ``--record`` and fails only its record check,
since the figures are a new layout's (wire length 3.305 m against release 2.0's 3.117 m); run S40
repeats it with ``--record``, and run S39 signs off the narrow outline with ``--record``. Both
record runs end in SIGNOFF OPEN on the gate-level item alone, whose all-ones runs still stop at
time zero as in release 2.0 (``tool:``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First outline (S40)
     - Narrow outline (S39)
   * - power, macros, clock (mW)
     - 83.50, 33.69, 12.18
     - 82.68, 33.69, 11.88
   * - skew, port skew (ns)
     - 0.264, 0.141
     - 0.257, 0.160
   * - setup at ss, hold (ns)
     - +0.232, +0.096
     - +0.237, +0.097
   * - clock slew at tt (ps)
     - 134.1
     - 111.8
   * - IR drop
     - 0.29%
     - 0.29%
   * - mutants, control mutants
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20

The verdict lines of run S39 (narrow outline, ``build/signoff/full_narrow.log``):

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 24 s
   PASS  structure    7 of 7 items passed, 81 s
   PASS  frozen       2 of 2 items passed, 110 s
   PASS  bench        16 of 16 items passed, 137 s
   PASS  crossings    7 of 7 items passed, 148 s
   PASS  grid         7 of 7 items passed, 156 s
   PASS  placement    4 of 4 items passed, 177 s
   PASS  antenna      1 of 1 items passed, 214 s
   PASS  equiv        6 of 6 items passed, 252 s
   PASS  parasitics   3 of 3 items passed, 277 s
   PASS  electrical   19 of 19 items passed, 278 s
   PASS  corners      12 of 12 items passed, 280 s
   PASS  slack        48 of 48 items passed, 282 s
   PASS  coverage     3 of 3 items passed, 285 s
   PASS  macros       11 of 11 items passed, 382 s
   PASS  exceptions   3 of 3 items passed, 519 s
   PASS  clocks       16 of 16 items passed, 524 s
   PASS  constrained  19 of 19 items passed, 525 s
   PASS  sdc          21 of 21 items passed, 534 s
   PASS  routing      6 of 6 items passed, 615 s
   OPEN  gatesim      0 of 24 items passed, 680 s
   PASS  power        4 of 4 items passed, 682 s
   PASS  ir           2 of 2 items passed, 720 s
   PASS  rtl          7 of 7 items passed, 1011 s
   PASS  mutants      2 of 2 items passed, 1049 s
   PASS  lvs          11 of 11 items passed, 1108 s
   PASS  drc          3 of 3 items passed, 1589 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN collision_resolver_narrow (not signed off): 29 passed; open: gatesim; not applicable: rebuilt, levels, faults, record

Every goal passes in both outlines (7 and 8). The mutant draw of the new RTL numbers release 2.0's
control survivors 109 to 111 as 112 to 114, and adds survivor 92 in the classifier's new access
rule, which the classifier's unit bench catches (``make classifier-mutants-fails``).

The clock report on T12d gives the latest core_clk sink at ss as 2.824 ns (first) and 2.823 ns
(narrow), and the trunk's worst stage as 318.3 ps in the narrow outline. In the first outline one
stage is over the limit: ``core_clk_hub_1_0``, a clkinv_16 that drives three branches, gives
353.0 ps at ``core_clk_branch_3_0/A`` against 350 ps, with 338.3 ps at its own output. Release
2.0's worst stage was 329.4 ps. The row ``clock_trunk_slew_base`` lists it; no change of the tree
was tried with T12d itself. Run T13 then routed the trunk's nets (root, hubs, branches, taps) at
three times the layers' spacing, where T12d has twice, to take more coupling off the hub's load.
It made the first outline's trunk worse (354.0 ps at the same stage, 511.4 ps at the root's stage,
latest sink 3.011 ns over the 3.0 ns limit) and left nets over 0.75 ns in both outlines (two of
1.11 ns in the first, two of up to 1.12 ns in the narrow one, setup +0.171 and +0.193 ns), so it
was not kept.

Run T14 traced the stage's load. Of the hub's three loads, one is the copy of ``core_clk_branch_2_0``
that the tree puts beside it on the same hub once that branch drives four taps, and the copy
drives one tap with five heads (in the narrow outline, two taps with one head each). T14 builds
the tree without copies: an area whose branch drives four taps deals its further heads to its
own taps, each head to the tap with the fewest, so that every hub drives only its two branches.
Both outlines were laid out again from T12d's placement (commit 52fa131 with that change to
``flow/cts.tcl`` and the specification's paragraph, in a separate worktree, 6 threads each). The
stage of ``core_clk_hub_1_0`` then fell to 303.4 ps (first) and 277.1 ps (narrow), every hub
stage stayed within 335.8 and 309.2 ps, and the narrow outline's whole trunk stayed within 328.6 ps with a latest sink of 2.787 ns. The route,
however, moved elsewhere in both outlines:

- In the first outline the router took the root's net north round ``u_queue_low``'s macro, up the
  14 um gap at the core's west edge to y = 923 um and back down to the hubs, 1,394 um of wire
  where T12d's runs 695 um through the channel south of the macro. The root's stage gave 466.0 ps
  at ``core_clk_hub_1_0/A`` and the latest sink 2.935 ns (setup +0.233 ns, hold +0.098 ns).
- In the narrow outline setup was +0.485 ns after the first repair round, -0.178 ns after power
  recovery (a recovery path from ``u_core_reset/stage2_n`` to ``u_work_bank0``), and -0.673 ns
  after the last round, at ``u_sample_bank1/u_macro/din0[18]``, on a path from
  ``u_ingress/sample_write_enable`` through 32 buffers and inverters, one of them driving 0.41 pF.

Neither outline is usable, so T14 is not kept; its hub figures point to the copy as what puts
the first outline's hub over the limit, and that its removal moves the route enough to need a
layout of its own. The trunk row stays listed with T12d's figure.

Run T15 made the same change as an ECO on T12d's routed first outline, so that every other wire
stays as routed (``flow/trunk_eco.tcl``, a copy of T12d's ``6_eco.odb`` in a separate folder, 4
threads; make does not run it). The copy's tap hands its five heads to the area's two other taps
(three to ``core_clk_tap_5_0``, two to ``core_clk_tap_5_0_1``), and the copy and its tap are
removed. Three versions were run, each read with the clock report on its layout:

- With the hub's net routed again, the router took it 927 um where T12d has 831 um, partly on
  met2, and the hub gave 492.7 ps at ``core_clk_branch_3_0/A``.
- The hub's wire kept (the incremental session now starts after the copy is gone, so the hub's net
  is not taken as changed) and only the two taps routed again (0 violations): every trunk stage
  within 0.35 ns (worst 342.8 ps, ``core_clk_tap_5_0``; the hub 313.4 ps), but each moved head
  kept the delay cell that the tree had sized for the copy's lightly loaded tap and came about
  0.28 ns later: latest sink 3.103 ns, over the 3.0 ns limit, and 0.588 ns of skew at ss.
- The moved heads' delay cells removed as well: trunk within 337.6 ps, latest sink 2.864 ns, but
  the earliest sink now 2.505 ns (``u_classifier/u_owner_gate/u_cell_copy2``, which had the
  largest delay cell) and 0.359 ns of skew at ss, over release 1.2's 0.327 ns.

No version keeps both the trunk and the skew goal, so none was signed off and T12d stays. The
next step that these figures point to is an ECO that chooses each moved head's delay cell by
timing, as the tree's own balance does (specification, section Clocking); run T16 makes it.

Run T16 is that ECO, and ``make`` now runs it as the layout's last two stages (commit 11dc6aa):
release 2.0's last repair round writes ``6_eco_third``; ``flow/trunk_eco.tcl`` takes the copies
off as T15's third version did (``6_trunk_first``); the layout is extracted at each corner as
sign-off extracts it; and ``flow/trunk_balance.tcl`` gives each moved head and its group inverter
the slowest of their choices whose latest sink is not later than the latest of the heads that
stayed, timed at ss on those wires, then legalizes the cells that change and routes their nets
again (``6_eco``). It was first run by hand on copies of T12d's final databases at 4 threads, then
by ``make`` at 6 threads from T12d's stages in a separate worktree: ``6_eco_third`` equals T12d's
``6_eco`` byte for byte, and both final DEFs equal the hand-run ones byte for byte.

.. list-table::
   :header-rows: 1

   * - T16
     - First outline
     - Narrow outline
   * - heads moved (copy's taps removed)
     - 5 (one tap): four table-gate copies to ``sdlclkp_1`` or ``_2`` with a ``clkinv_8`` group,
       the owner-gate copy to ``sdlclkp_2``
     - 2 (two taps): both to ``sdlclkp_1``
   * - nets routed again, router violations
     - 2 + 15, 0
     - 2 + 9, 0
   * - worst trunk stage at ss (clock report)
     - 336.8 ps, ``core_clk_hub_0_1`` (``core_clk_hub_1_0``: 313.2 ps)
     - 305.5 ps, ``core_clk_branch_2_0``
   * - latest core_clk sink at ss (clock report)
     - 2.809 ns
     - 2.823 ns

Runs S41 (first) and S42 (narrow) sign off T16's layouts without ``--record``, in the worktree
at commit 52fa131 with T16's final DEFs, netlists and GDS in place (``-j 3`` each). Both end in
SIGNOFF OPEN on the listed gate-level item alone, with goals 7 of 7 and 8 of 8, the ``record``
item against S40 and S39 passed (16 of 16 each), and routing, antennas, DRC and LVS passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - S41 (first)
     - S42 (narrow)
   * - power, macro, clock (mW)
     - 83.40, 33.69, 12.08
     - 82.59, 33.69, 11.79
   * - clock skew (ns)
     - 0.293 (T12d: 0.264)
     - 0.301 (T12d: 0.257)
   * - setup at ss, hold (ns)
     - +0.209, +0.096
     - +0.237, +0.078
   * - clock slew at tt (ps)
     - 134.1
     - 111.6

Both skews stay within release 1.2's 0.327 and 0.340 ns. The trunk row of ``signoff/pending`` is
gone, and the clock report on T16's layouts passes the trunk in both outlines.

SHA-256 of T16's final DEFs, for later runs to compare with::

   d5ac68f2c0e3aa294be3469a198d5554207849ee8585c82e6599727e0ed73850  build/flow/base/6_eco.def
   fb063c7ef6ad23fe677f1cbe5c2fdcbed48a27ab1d3032ce8cdf38037969cf71  build/flow/narrow/6_eco.def

Run H3 builds the hand-off views of both T12d layouts, and ``make sram-slew`` reads them. Worst
rise at each class, at ss (tt and ff pass everywhere, the worst 0.089 and 0.065 ns):

.. list-table::
   :header-rows: 1

   * - Class
     - First outline
     - Narrow outline
   * - address (140 inputs)
     - 0.137 ns, ``u_queue_low/u_macro/addr0[5]``; 7 over 0.1 ns
     - 0.127 ns, ``u_queue_high/u_macro/addr1[2]``; 8 over 0.1 ns
   * - chip select (16)
     - 0.074 ns
     - 0.130 ns, ``u_queue_high/u_macro/csb1``
   * - write enable (8, 2 tied)
     - 0.078 ns
     - 0.074 ns
   * - data (256)
     - 0.075 ns
     - 0.088 ns
   * - mask (32, all tied)
     - no edge
     - no edge

The inputs over the limit are the outer ports of both queue macros and the address of
``u_work_bank3``'s read port, all on a macro side that faces the core's edge. At the slow corner
the gap to the views' 0.04 ns is 0.048 ns at the worst input that meets the limit (data, 0.088 ns
in the narrow outline) and 0.097 ns at the worst input of all (0.137 ns).

SHA-256 of T12d's files, for the release run to compare with::

   2434e668b0f9946f8f63fb91ba3caf28a440a6215925bd22fb8eeb9f6758f604  build/flow/synth/collision_resolver.v
   f876fa6e09ac4bb6972c91ec14c6d44402cd3d17eb1f88797cdb9c8f30a9dd0a  build/flow/base/6_eco.def
   7fbb44a13d622905ab27a76815704f43a4071a6fd3861f449b83484c8a1968d6  build/flow/narrow/6_eco.def

Document figures
================

Run Q1 works the phase step of a fractional start through the reference model, with the three
study scripts in ``scripts/`` run from the project's root (NumPy 2.4.6):

- ``study_fraction_peak.py``: a lone packet, exact transform, no noise, the block's magnitude rule.
  The own bin is the peak for every symbol value at fractions 1/16 to 5/16 and 12/16 to 15/16
  (11/16: 511 of 512 at SF9), and for 81, 71, 67, 71 and 83 of 128 values at SF7 and 325, 281,
  266, 282 and 331 of 512 at SF9 for fractions 6/16 to 10/16.
- ``study_wrap_cancel.py``: an interferer alone over a whole SF9 window, started a fraction f
  before it, rebuilt from its peak, 14 symbol values. Without the step the residual is -76.4,
  -49.3 and -50.1 dB (median) at f = 0, 4/16 and 8/16; with it -76.4, -3.8 and +1.0 dB, worst
  +3.0 dB.
- ``study_equal_symbols.py``: two equal SF9 symbols of B with their boundary at 128 + f samples,
  rebuilt over the whole window: -75.1 and -83.8 dB at f = 0, -3.7 dB at 4/16 and 12/16, +1.1 dB
  at 8/16.

Run Q2 measures the pass lengths at ``LANES = 2`` with ``LANES = 2`` set in copies of
``rtl/collision_resolver.sv`` and ``tests/unit/top_smoke_tb.sv``, built with the unit benches'
simulator flags on one core: the smoke bench's plain, sizes and collision runs pass and give
first passes of 459, 843 and 1,867 cycles (SF7 to SF9), an SF9 cancelling pass of 1,890 cycles and
5,649 cycles between three-pass SF9 records; the top-level bench's workload run passes with
``pass_cycles`` 1883. The same runs at ``LANES = 4`` give 332, 586 and 1,226 cycles and 3,726
cycles between records (``pass_cycles`` 1242). ``make lanes-two`` repeats run Q2 (run Q5 below).

Gate-level stand-in
===================

Run V3 is ``make -k -j 12 gatesim gatesim-fails`` on T12d's synthesized netlist and both final
netlists: 48 of 48 runs pass on each (12 tests from all ones and from three random starts), in
41 min beside a CI run; the longest run was the table test from a random start on the first
outline's netlist, 907 s. The rewired netlist fails both of its runs with the bench's verdict
(``result word ... has no known type``).

Own checks on T12d
==================

Run V4 runs the project's own steps of ``make signoff`` on T12d's layouts in the main checkout,
each with its failing input where ``make signoff`` runs one, and every step passes: the floorplan
check, routed keep-outs and pin lists of both outlines, the supply feed tables, the pin comparison
(428 pins) and pin tables, the two-step equivalence of both routed netlists with the RTL and its
fault test on the first (after a new pair of gates for the logic fault, since the former pair no
longer exists in the new netlist), the scan flush of all eight chains of both routed netlists, the
hand-off views with the Liberty check (every arc within 6.7 ps of flat timing), the abstract and
resolved-constraint fault tests and ``views-timing`` against runs S40 and S39 (12 slacks within
2 ps in each outline), ``make sram-slew`` with its fault test, and the clock report with its fault test, both of
which pass with their listed rows open. The unit benches with their fault tests, the mutant proofs and the release equivalence
ran in the landing check at commit 0b861a1, and the four-state reset check there too.

Release runs
============

Run M14 is ``make signoff SIGNOFF_FLAGS="--release -j 8" TOOL_THREADS=6`` from a clean checkout
of commit a184a01, before the trunk ECO, in 120 min. It rebuilt the synthesized netlist and both
T12d layouts byte for byte (the SHA-256 of both final DEFs above). Sign-off gave S40's and S39's
figures (power 83.50 and 82.68 mW, skew 0.264 and 0.257 ns, setup +0.232 and +0.237 ns, hold
+0.096 and +0.097 ns) with goals and ``record`` passed, and ended in SIGNOFF FAIL in both outlines
on the gate-level item alone, which the release bars count as failed although it is listed. Every
own step passed, the gate-level stand-in's 144 runs (20 min at ``-j 14``) and ``make sram-slew``
with its listed rows open among them; the clock report passed with the first outline's trunk stage
of 353.0 ps listed. M14 is superseded by the release run of the commit with the trunk ECO.

Run M15 is the same command from a clean checkout of the release commit 11dc6aa, in 109 min. It
rebuilt the synthesized netlist (as in M14) and T16's layouts byte for byte (both final DEFs have
the SHA-256 above, and both routed netlists equal T16's). Sign-off gave S41's and S42's figures to the digits above,
with goals (7 of 7, 8 of 8) and ``record`` (16 of 16 each, against S40 and S39) passed, and ended
in SIGNOFF FAIL in both outlines on the gate-level item alone, which is listed (``tool:``) and
which the release bars count as failed. Every own step passed:

- the floorplan check, routed keep-outs, pin lists and supply feed tables of both outlines, with
  their failing inputs on the first;
- the four-state reset check, the two-step equivalence of both routed netlists with the RTL (and
  its fault test on the first), and the scan flush of both;
- the gate-level stand-in, 48 of 48 runs on each of the synthesized and both routed netlists
  (16 min at ``-j 14``), and its rewired netlist failing both of its runs;
- the clock report of both outlines: every trunk stage within 0.35 ns (worst 336.8 ps first,
  305.5 ps narrow), latest sink 2.809 and 2.823 ns, with the insertion bound listed, and its fault
  test;
- the pin comparison and pin tables, the unit benches with their fault tests, the mutant proofs,
  the release equivalence against release 1.1 with the three mends;
- the hand-off views with the Liberty, abstract, constraint and views-timing checks;
- ``make sram-slew`` with its fault test: the figures of run H3 to four digits in both outlines
  (address 0.1368 and 0.1269 ns, narrow chip select 0.1299 ns, listed), since the ECO changed no
  SRAM input's net.

``make signoff`` thus ends in FAIL only through sign-off's verdict on the listed gate-level item.

M15's step summary (lines cut at 100 characters)::

   synth            PASS     7 s  synth
   build_base       PASS  1012 s  VARIANT=base eco gds
   build_narrow     PASS   958 s  VARIANT=narrow eco gds
   signoff_base     FAIL   930 s  VARIANT=base signoff-full
       SIGNOFF FAIL collision_resolver (not signed off): 29 passed; failed: gatesim; not applicable: fr
   signoff_narrow   FAIL   910 s  VARIANT=narrow signoff-full
       SIGNOFF FAIL collision_resolver_narrow (not signed off): 30 passed; failed: gatesim; not applica
   floorplan_base   PASS     8 s  VARIANT=base check-floorplan check-floorplan-fails pin-list pin-list-
   floorplan_narrow PASS     5 s  VARIANT=narrow check-floorplan pin-list check-routed supply-feeds
   xcheck           PASS     0 s  xcheck xcheck-fails
   equiv_base       PASS    60 s  VARIANT=base EQUIV_NETLIST=build/flow/base/6_eco.v equiv equiv-fails
   equiv_narrow     PASS    19 s  VARIANT=narrow EQUIV_NETLIST=build/flow/narrow/6_eco.v equiv
   scan_base        PASS     5 s  VARIANT=base SCAN_NETLIST=build/flow/base/6_eco.v scan-flush scan-flu
   scan_narrow      PASS     4 s  VARIANT=narrow SCAN_NETLIST=build/flow/narrow/6_eco.v scan-flush scan
   gatesim          PASS   960 s  -k -j 14 gatesim gatesim-fails
   clock_base       PASS   196 s  VARIANT=base clock-report clock-report-fails
   clock_narrow     PASS   181 s  VARIANT=narrow clock-report clock-report-fails
   pins             PASS     4 s  PINS_FIRST=build/flow/base/6_eco.def PINS_NARROW=build/flow/narrow/6_
   unit             PASS   137 s  -j 3 unit sram-wrapper-fails ingress-mutants-fails classifier-mutants
   mutants          PASS   102 s  mutant-proofs mutant-proofs-fails
   release          PASS   193 s  release-equiv release-equiv-fails
   handoff          PASS   231 s  handoff
   liberty_base     PASS   134 s  VARIANT=base check-liberty check-liberty-fails check-abstract-fails c
   liberty_narrow   PASS   131 s  VARIANT=narrow check-liberty check-liberty-fails check-abstract-fails
   sram_slew_base   PASS   263 s  VARIANT=base sram-slew-fails sram-slew
   sram_slew_narrow PASS   115 s  VARIANT=narrow sram-slew

Sign-off of the first outline in M15, its check lines (cut at 100 characters)::

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 14 s
   PASS  structure    7 of 7 items passed, 57 s
   PASS  placement    4 of 4 items passed, 65 s
   PASS  bench        16 of 16 items passed, 86 s
   PASS  crossings    7 of 7 items passed, 127 s
   PASS  antenna      1 of 1 items passed, 140 s
   PASS  equiv        6 of 6 items passed, 146 s
   PASS  grid         7 of 7 items passed, 150 s
   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 245 s
   PASS  corners      12 of 12 items passed, 248 s
   PASS  slack        48 of 48 items passed, 249 s
   PASS  macros       11 of 11 items passed, 331 s
   PASS  coverage     3 of 3 items passed, 331 s
   PASS  routing      6 of 6 items passed, 337 s
   PASS  constrained  19 of 19 items passed, 358 s
   PASS  exceptions   3 of 3 items passed, 358 s
   PASS  clocks       16 of 16 items passed, 358 s
   PASS  sdc          21 of 21 items passed, 358 s
   PASS  power        4 of 4 items passed, 366 s
   FAIL  gatesim      0 of 24 items passed, 398 s
   PASS  ir           2 of 2 items passed, 439 s
   PASS  mutants      2 of 2 items passed, 641 s
   PASS  lvs          11 of 11 items passed, 661 s
   PASS  rtl          7 of 7 items passed, 710 s
   PASS  drc          3 of 3 items passed, 919 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL collision_resolver (not signed off): 29 passed; failed: gatesim; not applicable: frozen


SRAM input slew by named input
==============================

Release 2.1's verdict of ``make sram-slew`` read a row of ``signoff/pending`` keyed by a class of
input and an outline (``sram_slew_address_base`` and so on) as opening every input of that class,
at any slew. While the three rows stood, no address input of either outline and no chip select of
the narrow outline was held to any figure, and the fault test, which read no list, could not show
it. Commit af4ac3f makes each row name its inputs with a figure for each (specification, section
SRAM inputs); the verdict opens a named input up to its figure and fails every other input over
0.1 ns, a named input over its figure, and a row that does not state the miss as measured.

Run H4 is ``make VARIANT=base sram-slew-fails sram-slew`` (4 min 55 s) and ``make VARIANT=narrow
sram-slew`` (1 min 59 s) at commit af4ac3f, on release 2.1's hand-off views of T16's layouts as
run M15 built them (SHA-256 of both DEFs equal to T16's above). Its twelve tables are equal byte
for byte to M15's, so the worst figures of each class are those of the table under run H3 to four
digits, and the rows now name exactly the inputs over 0.1 ns, each with its worst slew, a rise at
ss in both modes:

.. list-table::
   :header-rows: 1

   * - Row
     - Inputs and figures (ns)
   * - ``sram_slew_address_base``
     - ``u_queue_low/u_macro/addr0[5]`` 0.1368, ``addr0[3]`` 0.1211, ``addr0[1]`` 0.1135,
       ``addr0[4]`` 0.1079, ``addr0[2]`` 0.1069, ``addr0[6]`` 0.1031;
       ``u_work_bank3/u_macro/addr1[2]`` 0.1023
   * - ``sram_slew_address_narrow``
     - ``u_queue_high/u_macro/addr1[2]`` 0.1269, ``addr1[1]`` 0.1260, ``addr1[3]`` 0.1042;
       ``u_queue_low/u_macro/addr0[7]`` 0.1188, ``addr0[5]`` 0.1175, ``addr0[4]`` 0.1072,
       ``addr0[6]`` 0.1022; ``u_work_bank3/u_macro/addr1[2]`` 0.1012
   * - ``sram_slew_chip_select_narrow``
     - ``u_queue_high/u_macro/csb1`` 0.1299

Closing lines of the two verdicts::

   sram_slew base: 0 failures, 14 open, 0 stale of 7 pending entries
   sram_slew narrow: 0 failures, 18 open, 0 stale of 9 pending entries

The fault test of the first outline puts 0.5 pF on the nets into ``u_queue_low/u_macro/addr1[2]``,
which no row names, and ``u_queue_low/u_macro/addr0[4]``, which the address row names at
0.1079 ns. With no list the copy fails on 24 lines: the 14 of the views and both loaded inputs at
every corner in both modes. With the project's list it fails on those 12 lines alone (1.6314 and
1.0716 ns at ss, 1.0476 and 0.7263 ns at tt, 0.7988 and 0.5704 ns at ff), and the other 12 lines
over 0.1 ns are open::

   sram_slew base: 12 failures, 12 open, 0 stale of 7 pending entries

``make sram-slew-verdict`` runs ten cases of tables and pending lists of the test's own in a few
seconds, and all ten give their listed lines and exit status at commit af4ac3f.

Run V5 runs the same tests on release 2.1's verdict (``scripts/sram_slew.tcl`` of commit 11dc6aa)
in a copy of the checkout at af4ac3f, with H4's tables and views. ``make sram-slew-verdict``
passes two of the ten cases (the listed inputs at their figures, with and without a list) and
fails the other eight. The case of an unnamed address input at 0.5 ns at ss beside a listed macro
side gives::

   FAIL case unnamed_input
     exit status 0, expected 1
     missing: FAIL func ss_100C_1v60 address u_sample_bank1/u_macro/addr0[3]
     missing: FAIL shift ss_100C_1v60 address u_sample_bank1/u_macro/addr0[3]

``make VARIANT=base sram-slew-fails`` passes its part without a list and fails its part with the
project's list, where the old verdict reported the 12 loaded lines open and exited 0::

   sram-slew-fails: with signoff/pending the verdict exits 0 on the faulty views; missed failures (-) and failures of no loaded input (+):
   - func ff_n40C_1v95 address u_queue_low/u_macro/addr0[4]
   - func ff_n40C_1v95 address u_queue_low/u_macro/addr1[2]

and ten more such lines, of the same two inputs at the other corners and in the other mode.

Run S43 tries sign-off's gate-level item again with the installed sign-off command (version
1.6d): ``signoff run signoff/collision_resolver.toml --only gatesim`` on T16's first outline, in a
checkout of the release commit, with an output folder of its own. As in S41, every run fails only
from all ones at time zero, at ``u_queue_high/u_macro`` (a read and a write of address 255), 0 of
24 items pass and the item stays OPEN on its ``tool:`` row.

Clock report rows by figure
===========================

Release 2.1's clock report and floorplan check read a row of ``signoff/pending`` keyed by an item
and an outline (``clock_insertion_bound_base`` and so on) as opening that item whatever its
figure. While the insertion-bound rows stood, ``make clock-report`` passed any latest core_clk
sink from 2.587 ns up to the 3.0 ns limit in either outline, and the fault test, which reads no
list, could not show it. Commit 4840701 makes each such row open with the figure up to which it
opens its item (``up to: 2.809 ns;``); the item is open at that figure, to the row's decimals,
and fails above it and below it, as it does where it has no figure or the row gives none
(specification, section Clocking). Both checks read the rows through one script of rules.

Run C25 is ``make VARIANT=base clock-report clock-report-fails clock-report-pending`` (199 s) and
the same for the narrow outline (190 s), side by side at 4 threads at commit 4840701, on T16's
routed layouts as run M15 built them. Its six sink tables, tree structure, trunk table and report
of each outline are equal byte for byte to M15's, so the figures are M15's:

.. list-table::
   :header-rows: 1

   * - Item
     - First outline
     - Narrow outline
   * - latest core_clk sink at ss (at most 3.0 ns)
     - 2.809 ns, PASS
     - 2.823 ns, PASS
   * - the same against 15% over the shortest insertion delay, 2.587 ns
     - 2.809 ns, OPEN up to the row's 2.809 ns
     - 2.823 ns, OPEN up to the row's 2.823 ns
   * - worst trunk stage at ss (at most 0.35 ns)
     - 336.8 ps, PASS
     - 305.5 ps, PASS

Closing lines of the two verdicts::

   clock_tree base: 0 failures, 1 open, 0 stale pending rows
   clock_tree narrow: 0 failures, 1 open, 0 stale pending rows

``make clock-report-fails`` fails on its listed keys in both outlines, as before. ``make
clock-report-pending`` copies the report's tables, sets the latest core_clk sink at ss to the
row's figure, to 0.001 ns after it, to 2.950 ns and to 2.999 ns, and judges each copy with the
project's list; in both outlines the figure stays open with exit 0, and the three later sinks fail
on ``insertion_bound`` alone, the 3.0 ns item passing::

   FAIL core_clk's latest sink at ss_100C_1v60 2.950 ns (at most 15% over the shortest, 2.25 ns: 2.587 ns); 2.950 ns is over the 2.809 ns that its pending row lists [clock_insertion_bound_base]
   clock-report-pending base: 0 of 4 cases missed
   clock-report-pending narrow: 0 of 4 cases missed

Each verdict session takes about half a second. ``make pending-verdict`` runs 19 cases of the rules
in tclsh, on the project's rows and on a list of the test's own, and all 19 give their listed
status and line.

Run V6 runs the floorplan check at commit 4840701 on the same layouts: ``make VARIANT=base
check-floorplan check-floorplan-fails pin-list-fails check-routed-fails`` and the check of the
routed layout (``CHECK_DEF=.../6_eco.def check-floorplan``) in both outlines. Every check ends
``0 failures, 0 open, 0 stale pending rows``, and each fault test fails on its listed keys. The
turned macro's and the moved pin's rows of the fault test's own list fail as they should::

   FAIL u_work_bank2/u_macro orientation MY (want R0); this item has no figure, so no pending row can open it [floorplan_macro_orientation_base]
   FAIL pins on their edges (wrong: host_config_tready); its pending row does not open with 'up to: FIGURE UNIT;' [floorplan_pin_sides_base]

Run V7 runs the same tests on release 2.1's verdicts (``scripts/report_clock_tree.tcl`` and
``scripts/check_floorplan.tcl`` of commit 1a5d440) in a copy of the checkout at 4840701, with
C25's tables. ``make clock-report-pending`` misses 3 of its 4 cases in each outline: every later
sink reads open and the verdict exits 0, as in::

   OPEN core_clk's latest sink at ss_100C_1v60 2.950 ns (at most 15% over the shortest, 2.25 ns: 2.587 ns) [clock_insertion_bound_base: up to: 2.809 ns; ...]
   clock_tree base: 0 failures, 1 open, 0 stale pending rows
   clock-report-pending base: 3 of 4 cases missed

The old floorplan check reads ``signoff/pending`` alone, so it was run with the fault test's two
rows added to that list in the copy: it opens both items, and the fault test fails on the two
missing keys (``floorplan_macro_orientation_base`` and ``floorplan_pin_sides_base``). The 19
cases of ``make pending-verdict``, run against the old reading written as the two procedures of
the rules, give 7 of 19 as listed; among the 12 misses, the rows' figures are never read, and a
list that does not exist reads as an empty one.

Run S44 tries sign-off's gate-level item again with the installed sign-off command (still
version 1.6d), ``signoff run signoff/collision_resolver.toml --only gatesim -j 4`` on T16's first
outline with an output folder of its own (170 s): as in S43, all 24 items fail from all ones
alone, at ``u_queue_high/u_macro`` (12) and ``u_queue_low/u_macro`` (12), a read and a write of
address 255 at time zero, while all 72 runs from random starts end in ``BENCH PASS``; the item
stays OPEN on its ``tool:`` row.

Two transform lanes
===================

Every bench of ``make unit`` and sign-off's bench build the block with ``LANES = 4``, where the
transform's scatter register and the half steps of its address generator and write path are not
elaborated. ``tests/mutants/transform_scatter.patch`` changes the first half of each two-lane
write to take bits 62 to 0 of the butterfly's outputs, so the top bit of the second point that it
writes is 0; at four lanes it is not part of the design, so no bench could fail on it. ``make
lanes-two`` now builds the transform, peak search and smoke benches with ``LANES = 2`` and the
locked top-level bench on a copy of the RTL whose top has 2 as the default of ``LANES``; ``make
lanes-two-fails`` builds them on a copy with the patch. Both are steps of ``make ci`` and ``make
signoff``.

Run Q5 is ``make lanes-two lanes-two-fails -j 2`` on the RTL of release 2.1 in the main checkout,
127 s in all, on 15 cores:

.. list-table::
   :header-rows: 1

   * - Bench with ``LANES = 2``
     - RTL of release 2.1
     - With the patch
   * - transform, seeds 1 to 3
     - ``PASS: 18 cases, LANES=2`` at each seed
     - seed 1 fails: ``result bin 16: 3b600608, expected fb600608``
   * - peak search, seeds 1 to 3
     - ``1 passed, 0 failed`` at each seed
     - not run (the patch is outside the unit)
   * - smoke, plain, sizes, collision and ticks
     - ``smoke PASS`` in each; first passes of 459, 843 and 1,867 cycles (SF7 to SF9), 5,649
       cycles between three-pass SF9 records, as in run Q2
     - plain fails: ``FAIL clean bin: seen 297, expected 137``
   * - top-level bench, all 12 tests
     - ``BENCH PASS`` in each; workload ``FIGURE pass_cycles 1883``, as in run Q2
     - all 12 fail on their first symbol record, e.g. smoke ``expected 1205000500185400, got
       12050001391cee5e``

The top-level bench is compiled without C++ optimization (about 40 s against 200 s); its slowest
test, table, runs in about 19 s. The figure ``pass_cycles`` at two lanes is printed and not
judged, since the 1,300-cycle limit holds at four lanes only (specification, section Pass length).
