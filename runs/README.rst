====
Runs
====

Every run that decided something, with its record. Timing is at ss_100C_1v60 with 5% OCV and
ideal clocks. Utilization follows the specification's definition (cells and taps over core area
less macro area). Overflow is the global-route trial's, in tracks. The DRC column counts the
detailed router's violations, or sign-off's DRC deck where it says so. Runs L5 to L8 are at the
outline of the first RTL freeze and runs L9 to L13 at that of the second, and their utilization
is after the route and its repair. Runs S13 and S14 sign off the released layouts. Run H1 builds
the hand-off views of the released layouts and changes no layout, so it has no row here. Its record
is `handoff-views.rst`. Runs E3 to E6 are the ECO of release 1.1 on the layouts of run L13, and
runs S15 to S19 its sign-off. Runs E7 to E14 hold the ECO's route to the changed nets for release
1.2 (record `eco1.rst`). The ECO rows give the router's slack on the kit's maximum RC rules, which
reads about 0.2 ns under sign-off's. Runs C20 to C23 measure the clock tree and power of the ECO
layouts and change no layout, so they have no row here either. Their record is `clock-power.rst`.
Runs K1 to K4 rebuild both outlines with the legalization of release 1.2, which keeps logic out of
the channel keep-outs, and run S20 checks that an ECO sign-off reads its own copy of the changed
sources (record `keepouts-and-pins.rst`). Runs T2 to T5 try release 1.2's core_clk tree, and runs
S21 to S24 sign off release 1.2's layouts and ECO layouts (record `clock-tree.rst`); their rows
give sign-off's slack, and the router's own report agrees with it to the picosecond.
Runs P20 to P24 build layouts with the repair on sign-off's wires and the power recovery, and
their rows give sign-off's slack (record `postroute.rst`). Runs P25 to P28 rebuild both outlines
with output pins counted in the repair's and the power stage's slew tests (record `postroute.rst`),
runs E15 and E16 apply the ECO to P27 and P28, and runs S25 to S28 sign off those four layouts and
record their figures (record `clock-tree.rst`); run M5 rebuilds and signs them off from a clean
checkout. Run A1 measures the core_clk heads' arrivals on the estimates and on the routes (record
`clock-tree.rst`), and run V1 proves the routed netlists of M4 with the two-step equivalence check
(design review DR56); neither changes a layout, so neither has a row. Run T6 sizes the core_clk
heads on global routes in a trial of the first outline (record `clock-tree.rst`). Runs E17 to E19
repair the ECO on sign-off's extraction of its first round, and runs S29 and S30 sign off E19's
layouts and record their figures (record `eco1.rst`). Run M6 rebuilds and signs off commit b62166a from a clean checkout,
and run M7 the release commit 2158e46 (record `clock-tree.rst`). Release 2.0's runs are in the
record `power-revision.rst`: runs W1 to W3 survey the free registers and estimate the gates' saving,
and run G1 reads the chip-select paths with a gate at the head, on copies of release 1.2's first
outline; trials X1 to X11 try ways of splitting the root's load; none of these has a row. Runs P29
to P32 and T7 to T9 build release 2.0's layouts, and their rows give sign-off's slack where a
sign-off run (``--only clocks,slack,power``) timed them, else the flow's own report; runs S31 and
S32 sign off T9's layouts with ``--record``, and run V2 runs the project's own checks on them.
Run M8 runs ``make signoff`` with the release bars from a clean checkout of commit 0763043 (T9's
layouts). Trials T10a to T10d build the fourth core_clk tree, whose rows give the flow's last
report (T10a to T10c) or sign-off (T10d); runs S33 and S34 sign off T10d, run T10 adds the third
repair round, and runs S35 and S36 sign off T10's layouts with ``--record``. Run M9 runs ``make
signoff`` with the release bars from a clean checkout of commit 7471e99, and run M10 from one of
commit c5872cb. Run T11 puts a head beside its group inverter where legalization had parted them,
which changes the narrow outline's tree alone, and run S37 signs off T11's narrow layout with
``--record``. Run H2 times the delivered views of T10's first and T11's narrow layout in sign-off's
timer against S35 and S37, and changes no layout, so it has no row (record `handoff-views.rst`).
Run M11 was stopped after its first layout, and run M12, from a clean checkout of the release
commit adb13eb, was cut off by a restart of the machine during its own steps; run M13 repeats it.
Run A2 rebuilds T10's narrow layout and traces the narrow outline's setup fall between T10 and T11;
it changes no layout and has no row (record `power-revision.rst`).
Release 2.1's runs are in the record `release-2.1.rst`: trials T12a to T12d lay both outlines out
from the mended netlist with four ways of holding the SRAM inputs to 0.1 ns, and their rows give
the flow's last report; run A3 runs release 2.0's flow on the new netlist in the narrow outline,
and run H3 builds T12d's hand-off views, neither with a row. Run S38 signs off T12d's first outline
without ``--record``, and runs S39 and S40 sign off T12d's narrow and first outlines with it. Run
T13 tries the trunk at three times the spacing, T14 a tree without branch copies and T15 an ECO that takes the copy off its hub; none is kept. T16 adds the balance of the moved heads to that ECO and is kept, and runs S41 and S42 sign off its layouts. Run M14 is the release run of commit a184a01 (T12d's layouts), and run M15 that of the commit with the trunk ECO. Runs Q1 and Q2 compute figures of
the specification, run V3 runs the gate-level stand-in on T12d's netlists, and run V4 the project's other own
checks; none changes a layout, so none has a row. Run H4 measures the SRAM input slew on T16's hand-off views
with the pending rows that name their inputs, run V5 runs the tests of that verdict on release
2.1's verdict, and run S43 tries sign-off's gate-level item again on T16's first outline; none
changes a layout, so none has a row. Run C25 runs the clock report on T16's layouts with the
pending rows that give their figures, run V6 the floorplan check, run V7 the tests of both
verdicts on release 2.1's verdicts, and run S44 tries the gate-level item once more; none changes
a layout, so none has a row. Run Q5 runs the benches with two transform lanes and their fault test,
with no layout and no row.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - R3
     - first
     - placement
     - -4.335
     - n/a
     - n/a
     - n/a
     - n/a
     - 54.97%
     - `trial-placement.rst`
   * - R4
     - first
     - placement
     - -0.353
     - -4.24
     - +0.145
     - n/a
     - n/a
     - 54.41%
     - `trial-placement.rst`
   * - R8
     - narrow
     - placement
     - -0.882
     - n/a
     - n/a
     - n/a
     - n/a
     - 60.52%
     - `trial-placement.rst`
   * - R9
     - narrow
     - placement
     - -0.060
     - -0.2
     - n/a
     - n/a
     - n/a
     - 61.1%
     - `trial-placement.rst`
   * - R11
     - first
     - global route
     - -0.187
     - n/a
     - n/a
     - 166,324 or more
     - n/a
     - n/a
     - `trial-global-route.rst`
   * - R12
     - first
     - global route
     - -0.081 placed, -4.676 routed
     - -0.081, -863
     - +0.142
     - 176,887 or more
     - n/a
     - 57.31%
     - `trial-global-route.rst`
   * - R12
     - narrow
     - global route
     - -0.675 placed, -4.132 routed
     - -3.656, -974
     - +0.139
     - 178,846 or more
     - n/a
     - 61.68%
     - `trial-global-route.rst`
   * - F1b
     - first / narrow
     - global route
     - n/a
     - n/a
     - n/a
     - 13,063 / 11,235
     - n/a
     - n/a
     - `floorplan-study.rst`
   * - F2
     - first
     - global route
     - -0.124 placed, -6.437 routed
     - -0.517, -489
     - +0.139
     - 6,169
     - n/a
     - 48.66%
     - `floorplan-study.rst`
   * - F2
     - narrow
     - global route
     - -0.173 placed, -2.182 routed
     - -0.207, -169
     - +0.140
     - 9,986
     - n/a
     - 52.75%
     - `floorplan-study.rst`
   * - F3
     - first / narrow
     - global route
     - n/a
     - n/a
     - n/a
     - 17,042 / 19,575
     - n/a
     - n/a
     - `floorplan-study.rst`
   * - L1
     - first
     - placement
     - -0.263
     - -0.263
     - n/a
     - n/a
     - n/a
     - 52.2%
     - `landing-check.rst`
   * - L1
     - narrow
     - placement
     - -0.005
     - -0.005
     - n/a
     - n/a
     - n/a
     - 56.8%
     - `landing-check.rst`
   * - L2
     - first / narrow
     - placement
     - -0.263 / -0.005
     - -0.263 / -0.005
     - n/a
     - n/a
     - n/a
     - 52.2% / 56.8%
     - `landing-check.rst`
   * - L3
     - first / narrow
     - placement
     - -0.263 / -0.005
     - -0.263 / -0.005
     - n/a
     - n/a
     - n/a
     - 52.2% / 56.8%
     - `landing-check.rst`
   * - C2
     - first
     - detailed route, not closed
     - -0.228
     - -5.12
     - +0.047
     - 5,337
     - 1,169
     - 53.71%
     - `route-trial.rst`
   * - C6
     - first
     - detailed route
     - +0.345
     - 0
     - +0.115
     - 1,275 trial, 7,916 at route
     - 0
     - 57.03%
     - `route-trial.rst`
   * - C8
     - first
     - detailed route
     - +0.398
     - 0
     - +0.116
     - 1,275 trial, 7,280 at route
     - 0
     - 57.14%
     - `route-trial.rst`
   * - L4
     - first
     - detailed route
     - -0.002 placed, +0.398 routed
     - 0
     - +0.116
     - 1,275 trial
     - 0
     - 52.1% placed, 57.1% routed
     - `landing-check.rst`
   * - L4
     - narrow
     - detailed route
     - -0.073 placed, +0.103 routed
     - 0
     - +0.102
     - 3,157 trial
     - 0
     - 56.6% placed, 61.1% routed
     - `landing-check.rst`
   * - S1
     - first
     - sign-off
     - +0.447
     - 0
     - +0.101
     - n/a
     - 17,407 (deck)
     - 57.14%
     - `first-signoff.rst`
   * - L5
     - first / narrow
     - route
     - +0.143 / +0.032 (router)
     - 0
     - +0.120 / +0.091
     - n/a
     - 0 / 0 (router)
     - 51.83% / 56.12%
     - `frozen-outline.rst`
   * - S2
     - first
     - sign-off
     - +0.184
     - 0
     - +0.097
     - n/a
     - 0 (deck)
     - n/a
     - `frozen-outline.rst`
   * - S3
     - first
     - sign-off
     - +0.553
     - 0
     - +0.093
     - n/a
     - 0 (deck)
     - n/a
     - `frozen-outline.rst`
   * - S4
     - first
     - sign-off, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - `frozen-outline.rst`
   * - S5
     - narrow
     - sign-off
     - +0.450
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - n/a
     - `frozen-outline.rst`
   * - S6
     - first
     - sign-off, stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - `frozen-outline.rst`
   * - L8
     - first / narrow
     - route and repair
     - +0.456 / +0.145 (router)
     - 0
     - +0.078 / +0.105
     - n/a
     - 0 / 0 (router)
     - 52.48% / 57.01%
     - `frozen-outline.rst`
   * - S7
     - first
     - sign-off, PASS
     - +0.456
     - 0
     - +0.089
     - n/a
     - 0 (deck)
     - 52.48%
     - `frozen-outline.rst`
   * - S8
     - narrow
     - sign-off, PASS
     - +0.292
     - 0
     - +0.100
     - n/a
     - 0 (deck)
     - 57.01%
     - `frozen-outline.rst`
   * - M1
     - first and narrow
     - make signoff, clean checkout, PASS
     - +0.456 / +0.292
     - 0
     - +0.089 / +0.100
     - n/a
     - 0 (deck)
     - 52.48% / 57.01%
     - `frozen-outline.rst`
   * - T1
     - first / narrow
     - route and repair, netlist of the first freeze, new floorplan
     - +0.217 / +0.301 (router)
     - 0
     - +0.105 / +0.114
     - n/a
     - 0 / 0 (router)
     - 51.87% / 57.81%
     - `second-freeze.rst`
   * - Q1
     - first
     - RTL comparison without ``[[retimed]]``, FAIL (409 registers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - Q2
     - first
     - RTL comparison, bit-named synthesis, FAIL (193 registers)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - Q3
     - first
     - RTL comparison, packed arrays, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - F1
     - first
     - function sign-off of the new RTL, PASS
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - L9
     - first / narrow
     - route and repair, netlist of the second freeze
     - +0.571 / +0.303 (router)
     - 0
     - +0.110 / +0.106
     - n/a
     - 0 / 0 (router)
     - n/a / 58.33%
     - `second-freeze.rst`
   * - L10
     - first / narrow
     - route and repair, channel rows held back
     - +0.132 / +0.316 (router)
     - 0
     - +0.089 / +0.110
     - 3,087 / 4,067
     - 0 / 0 (router)
     - 51.92% / 58.05%
     - `second-freeze.rst`
   * - S9
     - first
     - sign-off of L10, stopped after IR, FAIL (clocks, electrical)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - 51.92%
     - `second-freeze.rst`
   * - L11
     - first / narrow
     - route and repair, leaf clusters of 100 um
     - -0.017 / +0.020 (router)
     - n/a
     - +0.108 / +0.109
     - n/a
     - 0 / 0 (router)
     - n/a
     - `second-freeze.rst`
   * - E2
     - first
     - sign-off electrical and clocks of L11, FAIL (one load)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - L12
     - first / narrow
     - route and repair, extraction on the kit's rules, 15% margins, setup repair
     - +0.133 / +0.089 (router)
     - 0
     - +0.107 / +0.109
     - n/a
     - 0 / 0 (router)
     - n/a
     - `second-freeze.rst`
   * - S10
     - first
     - sign-off of L12, PASS
     - +0.265
     - 0
     - +0.099
     - n/a
     - 0 (deck)
     - n/a
     - `second-freeze.rst`
   * - S11
     - narrow
     - sign-off of L12, stopped after electrical, FAIL (two slew pins)
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
     - `second-freeze.rst`
   * - T2
     - narrow
     - route and repair, ``u_queue_low`` turned (MY), rejected
     - -0.195 (router)
     - n/a
     - +0.083
     - 4,240
     - 0 (router)
     - n/a
     - `second-freeze.rst`
   * - L13
     - first / narrow
     - route and repair, 5% slew margin (the released layouts)
     - +0.132 / +0.108 (router)
     - 0
     - +0.107 / +0.109
     - 3,218 / 4,295
     - 0 / 0 (router)
     - 51.58% / 57.58%
     - `second-freeze.rst`
   * - S12
     - narrow
     - sign-off of L13, FAIL (die-area goal written too low)
     - +0.242
     - 0
     - +0.086
     - n/a
     - 0 (deck)
     - 57.58%
     - `second-freeze.rst`
   * - S13
     - first
     - sign-off of L13, PASS
     - +0.265
     - 0
     - +0.099
     - n/a
     - 0 (deck)
     - 51.58%
     - `second-freeze.rst`
   * - S14
     - narrow
     - sign-off of L13, PASS
     - +0.242
     - 0
     - +0.086
     - n/a
     - 0 (deck)
     - 57.58%
     - `second-freeze.rst`
   * - M2
     - first and narrow
     - make signoff --release, clean checkout of 7a22f43, PASS
     - +0.265 / +0.242
     - 0
     - +0.099 / +0.086
     - n/a
     - 0 (deck)
     - 51.58% / 57.58%
     - `second-freeze.rst`
   * - P1
     - n/a
     - proof of the classifier's window rule, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P2
     - n/a
     - proof of mutant 111, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P3
     - n/a
     - proof of mutant 110, undecided after 1,800 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P4
     - n/a
     - proof of mutant 9, undecided after 1,800 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P5
     - n/a
     - proof of mutant 109, undecided after 1,800 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P6
     - n/a
     - proofs on five visible mutants, five counterexamples
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `second-freeze.rst`
   * - P7
     - n/a
     - proof of the transform's run rules, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P8
     - n/a
     - proof of the rules of the bin reads, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P9
     - n/a
     - proof of the unit clock rule, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P10
     - n/a
     - proof of mutant 110, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P11
     - n/a
     - proof of mutant 9, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P12
     - n/a
     - proof of mutant 109 in control, PROVED
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P13
     - n/a
     - proof of mutant 109 with data, undecided after 9 minutes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - P14
     - n/a
     - nine failing inputs of the proofs, nine counterexamples
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - F4
     - first
     - function sign-off of 0a64775, bench, coverage and mutants PASS, gate simulation not run
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `mutant-proofs.rst`
   * - E3
     - first / narrow
     - ECO of release 1.1 on L13, no repair (commit ba3e40e)
     - +0.053 / n/a (router)
     - 0
     - +0.111 / n/a
     - n/a
     - 0 / 0 (router)
     - n/a
     - `eco1.rst`
   * - S15
     - first
     - sign-off of E3 without function, FAIL (slew of two new nets, a listed change that is none)
     - +0.265
     - 0
     - +0.099
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - E4
     - first
     - ECO trials on a copy, one repair round: four release cells moved, then slew of the new nets 0.85 ns after route
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - `eco1.rst`
   * - E5
     - first / narrow
     - ECO trials on copies, two repair rounds: narrow setup -0.019 ns into ``entry_valid[3]``
     - +0.053 / -0.019 (router)
     - n/a
     - +0.111 / +0.115
     - n/a
     - 0 / 0 (router)
     - n/a
     - `eco1.rst`
   * - E6
     - first / narrow
     - ECO with setup repair in the second round (the ECO layouts)
     - +0.053 / +0.062 (router)
     - 0
     - +0.111 / +0.115
     - n/a
     - 0 / 0 (router)
     - n/a
     - `eco1.rst`
   * - S16
     - first
     - sign-off of E6 without function, FAIL (goal on rerouted nets: 179 for 81 planned)
     - +0.265
     - 0
     - +0.099
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - S17
     - narrow
     - sign-off of E6 without function, FAIL (goal on rerouted nets: 187 for 80 planned)
     - +0.242
     - 0
     - +0.086
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - S18
     - first
     - sign-off of E6, PASS (mutants 29 of 30 and 17 of 20, figures recorded)
     - +0.265
     - 0
     - +0.099
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - S19
     - narrow
     - sign-off of E6, FAIL (the mutant check lost its copy of the changed sources, which another make rebuilt during the run), every other check PASS, figures recorded
     - +0.242
     - 0
     - +0.086
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - S19m
     - narrow
     - mutant check of E6 again, PASS (29 of 30 and 17 of 20, survivors 9, 109, 110 and 111)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco1.rst`
   * - M3
     - first and narrow, 1.0 and ECO
     - make signoff --release, clean checkout of 60b3ade, PASS (four sign-off runs)
     - +0.265 / +0.242
     - 0
     - +0.099 / +0.086
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - E8
     - first
     - ECO trial with every release net fixed, FAIL (26 pins without access, DRT-0073)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `eco1.rst`
   * - E14
     - first / narrow
     - ECO with the route held to the changed nets (the ECO layouts of release 1.2)
     - +0.053 / +0.062 (router)
     - 0
     - +0.111 / +0.115
     - n/a
     - 0 / 0 (router)
     - n/a
     - `eco1.rst`
   * - K1
     - first / narrow
     - route and repair with release 1.0's flow again, DEFs equal to L13's, 2 / 7 logic cells in keep-outs
     - +0.132 / +0.108 (router)
     - 0
     - +0.107 / +0.109
     - 3,218 / 4,295
     - 0 / 0 (router)
     - 51.58% / 57.58%
     - `keepouts-and-pins.rst`
   * - K2
     - first / narrow
     - route and repair, each legalization moves logic out of the keep-outs again, a read register of work bank 3 moved 139 um
     - +0.133 / +0.112 (router)
     - 0
     - +0.107 / +0.105
     - n/a (not kept)
     - n/a (not kept)
     - n/a (not kept)
     - `keepouts-and-pins.rst`
   * - K3
     - narrow
     - as K2 with the gates at macro pins spared, FAIL (25 multiplier cells moved up to 156 um)
     - -1.540 (router)
     - -18.936
     - +0.105
     - n/a (not kept)
     - n/a (not kept)
     - n/a (not kept)
     - `keepouts-and-pins.rst`
   * - K4
     - first / narrow
     - route and repair, band held to 40% at the write gaps' mouths in global placement, no logic cell in a keep-out
     - +0.160 / +0.242 (router)
     - 0
     - +0.110 / +0.111
     - 2,304 / 2,509
     - 0 / 0 (router)
     - 51.86% / 57.91%
     - `keepouts-and-pins.rst`
   * - S20
     - first, ECO
     - sign-off's design check on the configuration's own copy of the changed sources, with the tree removed, PARTIAL (14 of 14 items)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - `keepouts-and-pins.rst`
   * - P20
     - first
     - ECO rounds at commit 18d1915, sign-off slack and power (110.88 mW)
     - +0.565
     - 0
     - +0.097
     - n/a
     - 0 (router)
     - 52.05%
     - `postroute.rst`
   * - P21
     - first
     - repair on sign-off's wires, power recovery at 0.2 ns margin (110.26 mW), setup under the 0.15 ns kept for the SRAMs
     - +0.089
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - 50.87%
     - `postroute.rst`
   * - P22
     - first
     - the same at 0.35 ns margin (110.29 mW)
     - +0.224
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - 50.91%
     - `postroute.rst`
   * - P23
     - narrow
     - repair on sign-off's wires and power recovery at 0.35 ns margin (110.23 mW)
     - +0.207
     - 0
     - +0.100
     - n/a
     - 0 (router)
     - 56.34%
     - `postroute.rst`
   * - P24
     - narrow
     - ECO rounds at commit 18d1915, sign-off slack and power (110.96 mW)
     - +0.561
     - 0
     - +0.107
     - n/a
     - 0 (router)
     - 57.84%
     - `postroute.rst`
   * - T2
     - first
     - route with the first own core_clk tree, sign-off clocks, slack and power (14.81 mW of clock power)
     - +0.565
     - 0
     - +0.098
     - n/a
     - 0 (router)
     - n/a
     - `clock-tree.rst`
   * - T3
     - first
     - the same tree on the placement of run K4 (13.45 mW)
     - +0.267
     - 0
     - +0.102
     - n/a
     - 0 (router)
     - n/a
     - `clock-tree.rst`
   * - T4
     - first
     - four hubs, a branch for each column pair and row, heads sized at the tree's stage (13.42 mW)
     - +0.604
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - n/a
     - `clock-tree.rst`
   * - T5
     - first / narrow
     - T4 with the heads sized again on the routed wires, FAIL (setup down by 0.18 and 0.10 ns), stage removed
     - +0.341 / +0.133 (router on sign-off's wires)
     - 0
     - +0.411 / +0.470 (ss)
     - n/a
     - 0 (router)
     - n/a
     - `clock-tree.rst`
   * - S21
     - first
     - release 1.2, full sign-off, SIGNOFF OPEN (goals in the pending list)
     - +0.230
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - 51.40%
     - `clock-tree.rst`
   * - S22
     - narrow
     - release 1.2, full sign-off, SIGNOFF FAIL on the record and one output slew (0.7571 ns at ``cap_out_data[46]``), both since recorded or listed, and the goals in the pending list
     - +0.265
     - 0
     - +0.105
     - n/a
     - 0 (deck)
     - 55.63%
     - `clock-tree.rst`
   * - S23
     - first, ECO
     - release 1.2's ECO, full sign-off, SIGNOFF FAIL on goals (64 cells added against 50), since listed
     - +0.230
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - S24
     - narrow, ECO
     - release 1.2's ECO, full sign-off, SIGNOFF FAIL on the same output slew as S22, since listed, and the goals in the pending list
     - +0.229
     - 0
     - +0.105
     - n/a
     - 0 (deck)
     - n/a
     - `eco1.rst`
   * - M4
     - first / narrow, and ECOs
     - ``make signoff`` from a clean checkout of 9927357: layouts byte for byte as S21 to S24, sign-off OPEN on both outlines, the ECO steps stopped on a missing goals file (fixed in 452f237), the project's equivalence check undecided; later steps unfinished at landing
     - +0.230 / +0.265
     - 0
     - +0.098 / +0.105
     - n/a
     - 0 (deck)
     - 51.40% / 55.63%
     - `clock-tree.rst`
   * - P25
     - first
     - output pins held to 90% of the slew limit in the ECO rounds, commit 722cae9 (flow's report)
     - n/a
     - 0
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - `postroute.rst`
   * - P26
     - narrow
     - as P25; the last round buffered 78 nets and left ``cap_out_data[42]`` at 0.816 ns (flow's report)
     - n/a
     - 0
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - `postroute.rst`
   * - P27
     - first
     - P25 with power recovery counting output pins as loads, commit d3babcc (flow's report)
     - +0.274
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - 51.40%
     - `postroute.rst`
   * - P28
     - narrow
     - as P27, no slew over the limit; sign-off ``--only electrical,slack`` passed every limit item (flow's report)
     - +0.256
     - 0
     - +0.105
     - n/a
     - 0 (router)
     - 55.62%
     - `postroute.rst`
   * - S25
     - first
     - release 1.2 (P27), full sign-off with ``--record``, SIGNOFF OPEN (goals in the pending list)
     - +0.275
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - 51.40%
     - `clock-tree.rst`
   * - S26
     - narrow
     - release 1.2 (P28), full sign-off with ``--record``, SIGNOFF OPEN (goals in the pending list)
     - +0.256
     - 0
     - +0.105
     - n/a
     - 0 (deck)
     - 55.62%
     - `clock-tree.rst`
   * - S27
     - first, ECO
     - release 1.2's ECO on P27 (E15), full sign-off with ``--record``, SIGNOFF OPEN (goals: 59 cells added against 50, listed)
     - +0.275
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - 51.42%
     - `eco1.rst`
   * - S28
     - narrow, ECO
     - release 1.2's ECO on P28 (E16), full sign-off with ``--record``, SIGNOFF OPEN (goals in the pending list)
     - +0.256
     - 0
     - +0.105
     - n/a
     - 0 (deck)
     - 55.64%
     - `eco1.rst`
   * - M5
     - first / narrow, and ECOs
     - ``make signoff`` from a clean checkout of 5638ad3 (111 min): layouts byte for byte as P27, P28, E15, E16; all four sign-off runs OPEN with only listed goals; two own fault tests failed on their faulty inputs (fixed in a83f2a3 and 1d590a9, both steps passing when run again in the same checkout)
     - +0.275 / +0.256
     - 0
     - +0.098 / +0.105
     - n/a
     - 0 (deck)
     - 51.40% / 55.62%
     - `clock-tree.rst`
   * - T6
     - first
     - heads sized on global routes at the tree stage with finer choices (``t6-tree.patch``); sign-off ``--only clocks,slack,power``: skew 0.355 ns
     - +0.127
     - 0
     - +0.093
     - n/a
     - 0 (router)
     - n/a
     - `clock-tree.rst`
   * - E17
     - first, ECO
     - second round repaired on sign-off's extraction of the first round, release margin 0.05 ns: 45 cells, 76 nets (flow's report)
     - +0.187
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - 51.42%
     - `eco1.rst`
   * - E18
     - narrow, ECO
     - as E17: 46 cells, 77 nets, ``entry_valid[6]`` left under +0.15 ns (flow's report)
     - +0.147
     - 0
     - +0.105
     - n/a
     - 0 (router)
     - 55.64%
     - `eco1.rst`
   * - E19
     - first / narrow, ECO
     - second round repairs setup to +0.15 ns: first as E17, narrow 46 cells, 77 nets (flow's report)
     - +0.187 / +0.153
     - 0
     - +0.099 / +0.105
     - n/a
     - 0 (router)
     - 51.42% / 55.64%
     - `eco1.rst`
   * - S29
     - first, ECO
     - E19, full sign-off with ``--record``, SIGNOFF OPEN (release-wide goals listed): 45 cells added, 119 nets rerouted
     - +0.188
     - 0
     - +0.098
     - n/a
     - 0 (deck)
     - 51.42%
     - `eco1.rst`
   * - S30
     - narrow, ECO
     - E19, full sign-off with ``--record``, SIGNOFF OPEN (release-wide goals listed): 46 cells added, 128 nets rerouted
     - +0.156
     - 0
     - +0.105
     - n/a
     - 0 (deck)
     - 55.64%
     - `eco1.rst`
   * - M6
     - first / narrow, and ECOs
     - ``make signoff`` from a clean checkout of b62166a (117 min): first outline byte for byte as P27; all four sign-off runs OPEN with only listed goals; every own step passed, the two mended fault tests among them
     - +0.275 / +0.256
     - 0
     - +0.098 / +0.105
     - n/a
     - 0 (deck)
     - 51.40% / 55.62%
     - `clock-tree.rst`
   * - M7
     - first / narrow, and ECOs
     - ``make signoff`` from a clean checkout of 2158e46 (121 min): layouts byte for byte as P27, P28 and E19; all four sign-off runs OPEN with only listed goals and passing their record check; every own step passed
     - +0.275 / +0.256
     - 0
     - +0.098 / +0.105
     - n/a
     - 0 (deck)
     - 51.40% / 55.62%
     - `clock-tree.rst`
   * - P29
     - first
     - first RTL freeze of release 2.0, tree with the hubs beside the first macro (flow's report after the repair rounds: +0.347 ns after power recovery)
     - n/a
     - n/a
     - +0.102
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - P30
     - narrow
     - as P29; sign-off ``--only clocks,slack,power,electrical``: the reset to ``u_sample_bank0``'s enable copy 0.004 ns late, skew 0.626 ns, power 81.75 mW
     - -0.004
     - -0.004
     - +0.094
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - P31
     - narrow
     - second RTL freeze, tree as P29 (clock report: latest sink 3.046 ns, two taps over 0.35 ns)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - P32
     - first
     - as P31; sign-off ``--only clocks,slack,power``: skew 0.628 ns, power 81.64 mW; latest sink 2.860 ns, two trunk stages over 0.35 ns
     - +0.219
     - 0
     - +0.099
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T7
     - first / narrow
     - release 1.2's trunk with the port gates as heads: skew 0.576 / 0.423 ns, latest sink 3.165 / 2.945 ns, root 0.571 / 0.558 ns
     - +0.099 / +0.073
     - 0
     - +0.074 / +0.100
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T8
     - first / narrow
     - as P32 with at most 12 heads a tap: skew 0.578 / 0.586 ns, latest sink 2.858 / 2.841 ns, one branch over 0.35 ns
     - +0.230 / +0.238
     - 0
     - +0.103 / +0.096
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T9
     - first / narrow
     - T8 with the last repair round's setup margin at +0.15 ns; the narrow layout is T8's byte for byte
     - +0.247 / +0.238
     - 0
     - +0.103 / +0.096
     - n/a
     - 0 (router)
     - 51.0% / 56.7%
     - `power-revision.rst`
   * - S31
     - first
     - T9, full sign-off with ``--record``: FAIL on the gate-level runs from all ones (listed, ``tool:``) and two pending rows that its copy of the list still held; skew 0.578 ns (open), power 81.26 mW
     - +0.247
     - 0
     - +0.103
     - n/a
     - 0 (deck)
     - 51.0%
     - `power-revision.rst`
   * - S31g
     - first
     - T9, sign-off ``--only gatesim`` again with the new pending list, since S31's build of the synthesized netlist's bench had met a full disk: OPEN, the 72 runs from random starts pass and the 24 from ones stop on the listed fault
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 51.0%
     - `power-revision.rst`
   * - S32
     - narrow
     - T9, as S31: skew 0.586 ns (open), power 81.88 mW
     - +0.238
     - 0
     - +0.096
     - n/a
     - 0 (deck)
     - 56.7%
     - `power-revision.rst`
   * - V2
     - first / narrow
     - the project's own checks on T9's layouts: floorplan, pin lists, reset check, two-step equivalence, scan flush, gate-level runs from all ones (12 of 12 in each outline), clock report (latest sink 2.858 / 2.841 ns, one trunk branch listed), pins, unit benches, mutant and release proofs, hand-off views and their checks; the equivalence fault test and the clock reports were run again after the changes that their first runs called for
     - +0.247 / +0.238
     - 0
     - +0.103 / +0.096
     - n/a
     - 0 (deck)
     - 51.0% / 56.7%
     - `power-revision.rst`
   * - M8
     - first / narrow
     - ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of 0763043, 112 min: layouts' DEFs byte for byte as T9's; sign-off FAIL with the release bars on the gate-level runs from all ones (listed, ``tool:``) and the skew goal; every own step PASS
     - +0.247 / +0.238
     - 0
     - +0.103 / +0.096
     - n/a
     - 0 (deck)
     - 51.0% / 56.7%
     - `power-revision.rst`
   * - T10a
     - first / narrow
     - trial: balance on the trunk's routed excess, delay cells timed with each head at its slowest choice, three taps a branch; no clock report
     - +0.050 / +0.207
     - n/a
     - +0.104 / +0.099
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T10b
     - first / narrow
     - trial: delay cells timed with each head at its fastest choice: skew 0.492 / 0.348 ns, two narrow hubs over 0.35 ns
     - +0.290 / +0.209
     - n/a
     - +0.102 / +0.106
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T10c
     - first / narrow
     - trial: tree legal before the balance, four taps a branch, ``clkinv_8`` branch copies: skew 0.388 / 0.416 ns, the narrow copy at 375 ps
     - +0.264 / +0.256
     - n/a
     - +0.101 / +0.109
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - T10d
     - first / narrow
     - T10c with ``clkinv_16`` branch copies: skew 0.316 / 0.340 ns on the clock report, every trunk stage within 0.35 ns
     - +0.259 / +0.263
     - n/a
     - +0.097 / +0.096
     - n/a
     - 0 (router)
     - n/a
     - `power-revision.rst`
   * - S33
     - first
     - T10d, full sign-off with ``--record``: FAIL on one buffer input at 0.852 ns of slew (a net rerouted round the pin's channel by the last round); skew 0.316 ns
     - +0.260
     - 0
     - +0.097
     - n/a
     - 0 (deck)
     - n/a
     - `power-revision.rst`
   * - S34
     - narrow
     - T10d, as S33: FAIL on two ``ct.1_b`` contact faults at a flop's ``SET_B`` pin; skew 0.3411 ns (listed)
     - +0.265
     - 0
     - +0.096
     - n/a
     - 2 (deck)
     - n/a
     - `power-revision.rst`
   * - T10
     - first / narrow
     - T10d with a third repair round on the routed wires; tree as T10d's
     - +0.260 / +0.265
     - 0
     - +0.097 / +0.096
     - n/a
     - 0 (router)
     - 51.4% / 56.3%
     - `power-revision.rst`
   * - S35
     - first
     - T10, full sign-off with ``--record``: OPEN on the gate-level runs from all ones alone (listed, ``tool:``); skew 0.315 ns, power 82.19 mW, every goal met
     - +0.260
     - 0
     - +0.097
     - n/a
     - 0 (deck)
     - 51.4%
     - `power-revision.rst`
   * - S36
     - narrow
     - T10, as S35: OPEN on the gate-level runs from all ones and the skew goal, 0.3411 ns against 0.340 ns (listed); power 81.24 mW
     - +0.265
     - 0
     - +0.096
     - n/a
     - 0 (deck)
     - 56.3%
     - `power-revision.rst`
   * - M9
     - first / narrow
     - ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of 7471e99, 114 min: DEFs byte for byte as T10's; sign-off FAIL with the release bars on the gate-level runs from all ones (both) and the narrow skew; own steps PASS but the equivalence fault test, whose input named a gate that T10's repair removed (mended in c5872cb, then PASS in M9's checkout)
     - +0.260 / +0.265
     - 0
     - +0.097 / +0.096
     - n/a
     - 0 (deck)
     - 51.4% / 56.3%
     - `power-revision.rst`
   * - M10
     - first / narrow
     - as M9 from a clean checkout of the release commit c5872cb, 104 min: DEFs byte for byte as T10's; sign-off FAIL with the release bars on the gate-level runs from all ones (both) and the narrow skew; every own step PASS
     - +0.260 / +0.265
     - 0
     - +0.097 / +0.096
     - n/a
     - 0 (deck)
     - 51.4% / 56.3%
     - `power-revision.rst`
   * - T11
     - narrow
     - T10 with a head more than 50 um from its group inverter put beside it (one head moved, 141 um); routed at 6 threads from T10's placement; the first outline's tree stage is T10's byte for byte
     - +0.211
     - 0
     - +0.112
     - n/a
     - 0 (router)
     - 56.5%
     - `power-revision.rst`
   * - S37
     - narrow
     - T11, full sign-off with ``--record``: skew 0.290 ns (goal 0.340), power 81.37 mW, every goal met; FAIL only on the pending skew row, which nothing failed under (retired), and OPEN on the gate-level runs from all ones (listed, ``tool:``)
     - +0.211
     - 0
     - +0.112
     - n/a
     - 0 (deck)
     - 56.5%
     - `power-revision.rst`
   * - M12
     - first / narrow
     - ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean checkout of the release commit adb13eb, cut off by a restart of the machine during its own steps: DEFs byte for byte as T10's (first) and T11's (narrow); sign-off FAIL with the release bars on the gate-level runs from all ones alone (both), goals and record passed
     - +0.260 / +0.211
     - 0
     - +0.097 / +0.112
     - n/a
     - 0 (deck)
     - 51.4% / 56.5%
     - `power-revision.rst`
   * - M13
     - first / narrow
     - as M12, from a clean checkout of the release commit adb13eb on a new machine, 218 min: sign-off's figures equal S35's and S37's; sign-off FAIL with the release bars on the gate-level runs from all ones alone (both), goals and record passed; every own step PASS
     - +0.260 / +0.211
     - 0
     - +0.097 / +0.112
     - n/a
     - 0 (deck)
     - 51.4% / 56.5%
     - `power-revision.rst`
   * - T12a
     - first / narrow
     - the mended netlist; SRAM inputs held to 0.1 ns by the router's repair alone
     - +0.293 / -0.940
     - 0 / -1.923
     - +0.101 / +0.089
     - n/a
     - not kept
     - not kept
     - `release-2.1.rst`
   * - T12b
     - first / narrow
     - T12a with a buf_8 beside every SRAM input, grown by the placement estimate
     - +0.159 / +0.264
     - 0 / 0
     - +0.109 / +0.096
     - n/a
     - not kept
     - not kept
     - `release-2.1.rst`
   * - T12c
     - first / narrow
     - T12b with every driver over 50 um from its pin a buf_16 on wires of twice the width and spacing
     - +0.203 / -0.279
     - 0 / not kept
     - +0.102 / +0.103
     - n/a
     - not kept
     - not kept
     - `release-2.1.rst`
   * - T12d
     - first / narrow
     - T12b with every driver over 50 um from its pin a buf_16; the layouts of release 2.1
     - +0.235 / +0.237
     - 0
     - +0.096 / +0.097
     - n/a
     - 0 (router)
     - 52.1% / 57.7%
     - `release-2.1.rst`
   * - S38
     - first
     - T12d, full sign-off without ``--record``: FAIL only on the record (a new layout's wire length), OPEN on the gate-level runs from all ones (listed, ``tool:``); goals 7 of 7
     - +0.232
     - 0
     - +0.096
     - n/a
     - 0 (deck)
     - 52.1%
     - `release-2.1.rst`
   * - S39
     - narrow
     - T12d, full sign-off with ``--record``: OPEN on the gate-level runs from all ones alone (listed, ``tool:``); goals 8 of 8, skew 0.257 ns, power 82.68 mW
     - +0.237
     - 0
     - +0.097
     - n/a
     - 0 (deck)
     - 57.7%
     - `release-2.1.rst`
   * - S40
     - first
     - T12d, full sign-off with ``--record``: OPEN on the gate-level runs from all ones alone (listed, ``tool:``); goals 7 of 7, skew 0.264 ns, power 83.50 mW
     - +0.232
     - 0
     - +0.096
     - n/a
     - 0 (deck)
     - 52.1%
     - `release-2.1.rst`
   * - T13
     - first / narrow
     - T12d with the core_clk trunk's nets at three times the layers' spacing: trunk stage 354.0 ps and root stage 511.4 ps, latest sink 3.011 ns (first); not kept
     - +0.171 / +0.193
     - 0 / 0
     - +0.105 / +0.102
     - n/a
     - not kept
     - not kept
     - `release-2.1.rst`
   * - T14
     - first / narrow
     - T12d's placement, tree without branch copies: hubs at most 335.8 / 309.2 ps; root's net detoured to 1,394 um, root stage 466.0 ps, latest sink 2.935 ns (first); setup -0.673 ns after the last repair round (narrow); not kept
     - +0.233 / -0.673
     - 0 / 0.673
     - +0.098 / +0.101
     - n/a
     - not kept
     - not kept
     - `release-2.1.rst`
   * - T15
     - first
     - ECO on T12d's routed layout taking the branch copy off its hub: trunk within 337.6 ps, latest sink 2.864 ns, skew at ss 0.359 ns (over 0.327); clock report only, not signed off; not kept
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (router)
     - not kept
     - `release-2.1.rst`
   * - T16
     - first / narrow
     - T12d with the trunk ECO as the layout's last two stages (branch copies off, moved heads balanced): trunk within 336.8 / 305.5 ps, latest sink 2.809 / 2.823 ns
     - +0.209 / +0.237
     - 0
     - +0.096 / +0.078
     - n/a
     - 0 (router)
     - 52.1% / 57.7%
     - `release-2.1.rst`
   * - S41
     - first
     - T16, full sign-off without ``--record``: OPEN on the gate-level runs from all ones alone (listed, ``tool:``); goals 7 of 7, skew 0.293 ns, power 83.40 mW
     - +0.209
     - 0
     - +0.096
     - n/a
     - 0 (deck)
     - 52.1%
     - `release-2.1.rst`
   * - S42
     - narrow
     - T16, full sign-off without ``--record``: OPEN on the gate-level runs from all ones alone (listed, ``tool:``); goals 8 of 8, skew 0.301 ns, power 82.59 mW
     - +0.237
     - 0
     - +0.078
     - n/a
     - 0 (deck)
     - 57.7%
     - `release-2.1.rst`
   * - M14
     - first / narrow
     - ``make signoff`` with the release bars from a clean checkout of a184a01 (T12d's layouts byte for byte), 120 min: sign-off's figures equal S40's and S39's; FAIL with the release bars on the gate-level runs from all ones alone (both), goals and record passed; every own step PASS, trunk item listed
     - +0.232 / +0.237
     - 0
     - +0.096 / +0.097
     - n/a
     - 0 (deck)
     - 52.1% / 57.7%
     - `release-2.1.rst`
   * - M15
     - first / narrow
     - ``make signoff`` with the release bars from a clean checkout of the release commit 11dc6aa (T16's layouts byte for byte), 109 min: sign-off's figures equal S41's and S42's; FAIL with the release bars on the gate-level runs from all ones alone (both), goals and record passed; every own step PASS
     - +0.209 / +0.237
     - 0
     - +0.096 / +0.078
     - n/a
     - 0 (deck)
     - 52.1% / 57.7%
     - `release-2.1.rst`
