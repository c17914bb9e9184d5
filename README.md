# Collision resolver

The collision resolver is the block of the 16-channel LoRa gateway concentrator that separates
overlapping packets of one channel. The demodulator bank sends a descriptor and a window of samples
for every packet symbol. The block dechirps the window against its own packet, runs an in-place
radix-4/2 FFT over four working banks at four points a cycle, keeps the four largest bins and
assigns them to the packets of a 16-entry packet table. When the strongest bin belongs to another
packet, that packet's tone is rebuilt, both symbols around its boundary, and subtracted from the
stored samples, and the window is transformed again, for up to three passes. Each window leaves as
one 64-bit symbol record on the host stream. The channelizer's 96-bit capture bus and its valid
cross the block from the south edge to the north edge through two registers on their own clock.

The block is one flat level, `collision_resolver`, in sky130hd with eight SRAM macros
(sky130_sram_macros), at 85 MHz at ss_100C_1v60. It is built twice from one synthesized netlist:
in the first outline, and in a narrower one that gives the east neighbour a strip of 86.02 um.

![Routed first outline](doc/images/layout.png)

The picture is the routed first outline of release 2.1, run T16 (`build/flow/base/6_eco.png`, scaled by
`make readme-picture`): six 2 kbyte macros in two rows facing one logic band, the queue macros at
the band's ends, and the capture corridor between the second and third columns.

## Release 2.1

Release 2.1 holds every SRAM input to 0.1 ns of slew but the inputs listed below, and lays both
outlines out again from one new synthesized netlist (51,208 cells). Its RTL differs from release
2.0's at the ports in three rules (specification, sections Error handling, Packet table and
Decision):

- A first sample that comes with no descriptor held or offered is taken at once and matched
  against none, so the rest of a window cut by a core reset is read to its `tlast` at one sample
  a cycle and dropped with one code-3 record, whatever order the demodulator bank keeps for its
  descriptors.
- A decision takes `TOLERANCE` and `CONTROL` once, in the first cycle of its scan of the table,
  so a write that takes effect later in the decision applies from the next decision.
- A table read or clear (opcodes 3 and 4) waits only for the symbol ticks that were pending or
  in progress when it arrived, so it is served at every tick period.

Each rule has a unit test, and `make defects-fail` builds the RTL without each rule in turn and
requires that rule's test to fail. `make release-equiv` proves the RTL equal to release 1.1's with
the same three rules, at every port and macro pin with every clock gate passing its clock.
Every SRAM input but the clocks gets a buffer of its own beside its pin, and `make sram-slew`
measures each class of input at every corner and mode on the delivered views (specification,
section SRAM inputs). The gate-level stand-in runs every test of the top-level testbench from all
ones and from three random starts on the synthesized netlist and on both routed netlists
(`make gatesim`). The core_clk tree's branch copies, which gave one hub of the first outline a
third load, come off the routed layout in its last two stages, and the heads that move are
balanced on the extracted wires (specification, section Clocking).

**Release commit 11dc6aa.** Its figures come from the layouts that `make` builds from the
committed scripts at 6 threads (run T16), signed off in runs S41 (first) and S42 (narrow), and
from the release run M15, `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout of
the release commit (109 min), which rebuilt both layouts byte for byte and ran every sign-off
and own step. Sign-off ends in FAIL with the release bars in both outlines on one listed item,
below; every own step passes. Record `runs/release-2.1.rst`.

| Target (both outlines) | First outline | Narrow outline | Run |
|---|---|---|---|
| power at most 90.0 mW | 83.40 mW | 82.59 mW | M15 |
| macro power at most 35.0 mW | 33.69 mW | 33.69 mW | M15 |
| clock power no higher than release 1.2's (13.60, 13.38 mW) | 12.08 mW | 11.79 mW | M15 |
| skew no larger than release 1.2's (0.327, 0.340 ns) | 0.293 ns | 0.301 ns | M15 |
| setup at ss after power recovery at least +0.15 ns | +0.209 ns | +0.237 ns | M15 |
| hold 50 ps at the slow and fast corners | +0.096 ns | +0.078 ns | M15 |
| latest core_clk sink at ss at most 3.0 ns (sign-off's extraction) | 2.809 ns | 2.823 ns | M15, C25 (clock report) |
| trunk slew at ss at most 0.35 ns, root to taps | 336.8 ps | 305.5 ps | M15, C25 (clock report) |
| SRAM inputs at most 0.1 ns at every corner, worst rise at ss (the views ask for 0.04 ns) | address 0.1368 ns; 7 inputs over 0.1 ns, each listed with its figure (open); chip select 0.074, write enable 0.078, data 0.075 ns; every mask input tied | address 0.1269 ns; 8 inputs over 0.1 ns, and one chip select at 0.1299 ns, each listed with its figure (open); write enable 0.074, data 0.088 ns; every mask input tied | M15, H4 |
| pass of at most 1,300 cycles | 1,242 | 1,242 | M15 |
| every locked limit, SIGNOFF PASS with the release bars | FAIL on the listed gate-level item alone | FAIL on the listed gate-level item alone | M15 |

Both sign-off runs pass every other check and goal, among them equivalence, routing, antennas,
DRC, LVS, slack in both modes at every corner, slew, load and fanout (sign-off holds the SRAM pins
to the constraints' 0.75 ns), clock slew (134.1 and 111.6 ps at the typical corner), coverage and
mutants (27 of 30 and 16 of 20; lines 98.32%, branches 94.85%), and the `record` item against
the recorded figures of runs S40 and S39. The gate-level item fails only because the release bars
count a listed item as failed; without them it is OPEN, as in release 2.0.

Run M14, the same release run from a clean checkout of commit a184a01 before the trunk ECO (120
min), rebuilt run T12d's layouts byte for byte and passed every own step, with one trunk stage of
the first outline at 353.0 ps against 0.35 ns listed; three earlier changes to the tree missed that
limit (runs T13 to T15, in the record).

### Open in release 2.1

- Sign-off's gate-level runs from an all-ones start (`tool:`), as in release 2.0 and again with
  the installed sign-off command 1.6d (runs S43 and S44): each gated clock net is filled with ones before
  its first evaluation and falls at time zero, so the SRAM model sees a read and a write of
  address 255 and stops. `make gatesim` stands in: every test of
  the testbench from all ones and from three random starts on the synthesized netlist and on both
  routed netlists (144 runs), failing `make signoff` on any run that does not pass; all pass.
- SRAM inputs on a macro side that faces the core's west or east edge, where no row lies beside
  the macro: their buf_16 drivers stand at the macro's corner, 150 to 200 um from the pins, and a
  single buffer into 30 to 50 fF of wire gives about 0.1 ns of rise at ss before the wire adds its
  own. Four layouts tried the limit (T12a to T12d). The rows in `signoff/pending` name the 7
  address inputs of the first outline (0.1023 to 0.1368 ns) and the 8 address inputs (0.1012 to
  0.1269 ns) and one chip select (0.1299 ns) of the narrow one, each with its figure at ss (run
  H4); `make sram-slew` fails any other SRAM input over 0.1 ns and a listed input over its figure.
- The latest core_clk sink against 15% over the shortest insertion delay (2.587 ns): 2.809 ns in
  the first outline and 2.823 ns in the narrow one (M15, C25), for the cause of release 2.0's
  (design review DR51). Each outline's row in `signoff/pending` opens the bound up to its figure;
  `make clock-report` fails a later sink. The floorplan check reads its rows the same way.

## Release 2.0

Release 2.0 is a new netlist that takes the SRAM clock pins and the rarely loaded free registers
off the running clock, for both outlines, with release 1.1's change in its sources. Each macro
clock pin runs off a clock gate of its own in its SRAM wrapper, open in the port's access cycle
and the cycle after it, so that every access ends with an edge at which the macro registers its
select high (design review DR-Q1). 27 groups of free registers, 1,385 flops that share a load
enable which is low in at least half of the workload's cycles, got a gate each (record
`runs/power-revision.rst`). The function at the ports does not change: `make release-equiv` proves
the RTL equal to release 1.1's at every port and macro pin with every gate passing its clock, and
proves each new gate open whenever anything behind it loads. The RTL is frozen at commit 8fda7a4,
and one synthesized netlist of 51,396 cells (51,388 after the scan swap, release 1.0: 51,131)
serves both outlines, which keep their dies and every pin. The core_clk tree makes each port gate
the head of its macro pin, moves the hubs next to the pin so that the root drives about 0.5 mm of
trunk where it drove 1.5 mm, gives a second tap to an area with more than 12 heads and a copy of
its branch past four taps, and balances the heads on the routed trunk's delay, with a delay buffer
ahead of each head that its own sizes can't slow enough and each head beside its group inverter
(specification, section Clocking).

**Release commit adb13eb.** Its figures come from the layouts that `make` builds from the
committed scripts at 6 threads: the first outline of run T10, signed off in run S35, and the
narrow outline of run T11, signed off in run S37, both with `--record`; and from the release run
M13, `make signoff SIGNOFF_FLAGS="--release -j 8"` from a clean checkout of the release commit
(218 min), which rebuilt both layouts and ran every sign-off and own step. Its sign-off gives
every figure that S35 and S37 recorded, equal to six digits, and its clock report the figures of
T10 and T11. Sign-off ends in FAIL with the release bars in both outlines on one item, below;
every own step passes. Run T11 differs from T10 in the narrow outline alone, where one head now
stands beside its group inverter; the first outline's tree is built byte for byte as before. The
earlier release runs M9 and M10 (commits 7471e99 and c5872cb, T10's layouts) and M12 (the release
commit, cut off during its own steps by a restart of the machine) are in the record.

| Target (release 2.0, both outlines) | First outline | Narrow outline | Run |
|---|---|---|---|
| power at most 90.0 mW | 82.19 mW (release 1.2: 109.53) | 81.37 mW (108.18) | S35, S37 |
| macro power at most 35.0 mW | 33.69 mW (54.85) | 33.69 mW (54.86) | S35, S37 |
| clock power no higher than release 1.2's (13.60, 13.38 mW) | 12.35 mW | 11.75 mW | S35, S37 |
| skew no larger than release 1.2's (0.327, 0.340 ns) | 0.315 ns | 0.290 ns | S35, S37 |
| setup at ss after power recovery at least +0.15 ns | +0.260 ns | +0.211 ns | S35, S37 |
| hold 50 ps at the slow and fast corners | +0.097 ns | +0.112 ns | S35, S37 |
| latest core_clk sink at ss at most 3.0 ns (sign-off's extraction) | 2.904 ns | 2.806 ns | M13 |
| trunk slew at ss at most 0.35 ns, root to taps | 329.4 ps | 322.6 ps | M13 |
| pass of at most 1,300 cycles | 1,242 | 1,242 | S35, S37 |
| every pin as in release 1.1's pin list | equal | equal | M13 |
| hand-off views within 2 ps of sign-off | within 1.2 ps | within 0.5 ps | H2, M13 |
| every locked limit, SIGNOFF PASS with the release bars | not met: FAIL with the release bars on the gate-level runs from all ones (`tool:`) alone | not met: as the first | M13 |

Without the release bars, sign-off ends OPEN in both outlines on the one listed item (S35, and
S37 once its stale skew row was retired). It passes every other check and goal: RTL and netlist
equivalence, crossings, placement, routing on met1 to met4, antennas, DRC and LVS, the grid and
static IR drop, slack in both modes at every corner, slew, load and fanout, the clocks' slew (139.7
and 128.9 ps at the typical corner against 150 ps), coverage and mutants (27 of 30 and 17 of 20).
The project's own checks pass on both routed layouts (run M13): floorplan and pin lists, the
four-state reset check, the two-step equivalence of the routed netlists, scan flush of all eight
chains, the gate-level runs from all ones, the clock report but for its listed item, the pin
comparison, the unit benches and their fault tests, the mutant proofs, the release equivalence,
and the hand-off views (GDS, LEF, Liberty, netlist, SPEF per corner, resolved SDC per mode and
corner) with their checks, which now time the views in sign-off's timer against the release
run's own sign-off (`make views-timing`).

### Not signed off

Release 2.0 is not signed off: no run ends in SIGNOFF PASS. These items stand in
`signoff/pending` with their best figures and causes:

- Sign-off's gate-level runs from an all-ones start (`tool:`), in both outlines. Every run passes
  from the three random starts, and fails from ones at time zero only, where each gated clock net
  is filled with ones before its first evaluation and so falls although its gate's clock is low;
  the SRAM model then sees a read and a write of address 255 in its all-ones registers. The row was
  tried again with this release's layouts and sign-off (S35 to S37, M9, M10, M13) and fails the
  same way. `make gatesim-ones` stands in, running every test on both routed netlists from all ones
  in an event-driven simulation, and all 12 runs pass in each outline (run M13).
- The latest sink against 15% over the shortest insertion delay (2.587 ns): 2.904 and 2.806 ns, as
  in release 1.2 (design review DR51). This is the project's own clock report, not a sign-off
  item.

The narrow outline's skew goal, open after run T10 at 0.3411 ns against 0.340 ns, is met by run
T11 (0.290 ns): one head had been legalized 141 um from its group inverter on the far side of a
macro, and its sinks came 0.19 ns after the balance's estimate (record
`runs/power-revision.rst`, section Heads beside their groups).

Other misses and weaknesses of this release: branch coverage is 94.91% against release 1.1's
97.2%, because the implicit else arm of each gated group's load enable runs only in scan shift;
line coverage is 98.40% against 98.4%. Sign-off's survivor 17 (entry 3's gate clock inverted;
mutant 18 of the first freeze's draw, `tests/mutants/ingress_18.patch`) shows only while the error
record is not valid and stays a survivor. The equivalence fault test no longer names the register
that a fault reaches, since the checker stops at the register pairing.
The hand-off views give sign-off's worst slacks within 1.2 ps in sign-off's own timer (run H2);
the router's timer reads the same files up to 2.3 ps apart from it, and on T10's narrow views took
another capture register as the input budgets' reference (5.5 ps of hold at ss), so a chip run in
another timer may see a few picoseconds of difference (integration notes, section Delivered
views). Setup at ss in the narrow outline fell from +0.265 to +0.211 ns between T10 and T11, on
a path from the classifier's state register to its entry registers: the power stage sized three
buffers of a 15-load net down where each kept its 0.35 ns margin on the previous round's
extraction, and the reroute after it took 0.14 ns from the path (run A2). The power stage judges
its margin before the reroute that its changes need, so its final margin is not assured; the goal
of +0.15 ns is met in both outlines. The tree's rule for the trunk's routed delay (0.41 times the estimated arrival) is fitted on run
T9's first outline and held on T10b's; a new floorplan would need it measured again (`make
clock-heads`).

Releases 1.0, 1.1 and 1.2 are rebuilt from their release commits, 7a22f43, 60b3ade and 2158e46.
There, the sign-off lock item now fails on the testbench files alone (the top-level bench, its
package and the generated cases), because the lock holds release 2.0's testbench, which is release
1.1's. The source tree carries release 1.1's change (the classifier's contested-peak rule, the
model, the case generator, the generated cases and the benches); the ECO patches and their sign-off
configurations are retired, and the ECO stage's scripts stay in the flow for the next change.

## Release 1.2

Release 1.2 is release 1.1 with a new core_clk tree and power recovery in both outlines, and the
ECO of release 1.1 carried onto the new layouts. The RTL, the synthesized netlist of release 1.0,
the ECO's patches, both outlines and every pin stay as they were. Release 1.1's tree took 4.0 ns
from the west pin at the slow corner and 13.5 mW, and neither figure had a derivation. The new tree
is built from the floorplan by `flow/cts.tcl`: an inverter trunk from the pin to four hubs in the
middle of the band, a branch for each pair of columns and row, 16 taps, a copy of each clock gate
beside its registers at every tap, and leaf inverters over clusters of up to 28 registers, with the
heads sized so that every sink sees about the same delay. The specification, section Clocking,
derives the shortest insertion delay that the floorplan allows (2.25 ns). After the route, the two
repair rounds and the flow's reports time the wires as sign-off extracts them, at every corner, and a
new stage sizes down logic cells with setup to spare (record `runs/postroute.rst`). The ECO's router
now holds every release net that it does not free as fixed wiring (record `runs/eco1.rst`), legalization
keeps logic out of the channel keep-outs (design review DR50), and the floorplan check holds every pin
to the committed pin list of release 1.1.

The figures below come from the layouts that `make signoff` builds at commit 2158e46: the first and
narrow outlines as since commit 5638ad3, signed off in runs S25 and S26, and the ECO layouts of
release 1.1's change, signed off in runs S29 and S30 (records `runs/clock-tree.rst`,
`runs/postroute.rst` and `runs/eco1.rst`). Run M7, `make signoff SIGNOFF_FLAGS="-j 8"` from a clean checkout of that commit with an
empty home folder, rebuilt the same four layouts byte for byte in 121 minutes; all four sign-off
runs ended in SIGNOFF OPEN with only the listed items open and passed their record check, and
every script of the project's own passed (record `runs/clock-tree.rst`, section Release runs).
Commit 1ef776f then adds the ECO verdict's fault test to `make signoff`, which passed on the same
layout in the main checkout. Later commits change only documents.

Since the first landing of release 1.2 (commit 9927357, runs S21 to S24 and M4), three things
changed. Power recovery now counts an output pin as a load of its driver, so it no longer shrinks
output drivers up to the slew limit, and the ECO rounds hold output pins to 90% of that limit: the
narrow outline's capture output that came 7 ps over it in S22 is gone, and both outlines' setup at
ss improved (record `runs/postroute.rst`, runs P25 to P28). `make equiv` proves the routed
netlists in two steps, the synthesized netlist against the RTL and the routed netlist against it
register by register with the clock gate copies taken as their originals, where the one-step
check had ended undecided (design review DR56, run V1). And the ECO's second round repairs the new
cells on its first round's wires as sign-off extracts them, where it had read the router's own
extraction 0.39 ns under sign-off's and buffered paths that met setup: the first outline's ECO
adds 45 cells where it added 59, within the 50 that its rule plans (design review DR59, runs E17
to E19).

| Target (the specification's, and the goals of release 1.2) | Measured, release 1.2 | Run |
|---|---|---|
| core_clk 85 MHz at ss_100C_1v60 with 5% OCV, setup at least +0.15 ns after power recovery | +0.275 ns first, +0.256 ns narrow; the router's own report agrees with sign-off to the picosecond | S25, S26 |
| hold 50 ps at the slow and fast corners | +0.098 ns first, +0.105 ns narrow, with 321 and 207 hold buffers (452 and 904 in release 1.1) | S25, S26 |
| latest core_clk sink at most 3.0 ns at ss, on sign-off's extraction | 2.984 ns first, 2.888 ns narrow (4.183 and 4.117 in release 1.1); sign-off's mean 2.864 and 2.766 ns (4.024 and 3.936) | S25, S26 |
| latest sink within 15% of the shortest insertion delay (2.25 ns, specification, section Clocking) | missed: 2.984 and 2.888 ns against 2.59 ns (open) | S25, S26 |
| skew no larger than release 1.1's (0.286 ns first, 0.314 ns narrow) | missed: 0.327 ns first, 0.340 ns narrow (open) | S25, S26 |
| clock-pin slew at most 150 ps at the typical corner | 128.3 ps first, 119.9 ps narrow | S25, S26 |
| clock power 30% under release 1.1's (9.42 mW first, 9.19 mW narrow) | missed: 13.60 mW first, 13.38 mW narrow (13.46 and 13.13 in release 1.1) (open) | S25, S26 |
| total power at most 105.0 mW | missed: 109.53 mW first, 108.18 mW narrow (109.64 and 109.28 in release 1.1) (open) | S25, S26 |
| pass of at most 1,300 cycles | 1,242 | S25 |
| routing on met1 to met4, DRC, LVS, antennas, static IR drop within 3%; slew, load and fanout limits | no router violation, no DRC marker, LVS clean, no antenna violation; IR drop 0.34% first (estimates: typical-only SRAM views); no slew or load over a limit in either outline | S25, S26 |
| every pin as in release 1.1 (side, layer, position) | every pin equal to the committed pin list of its outline; west, north and south pins exact between the outlines | M7 |
| ECO 1 on the new layouts, goals planned by a stated rule | kept every release cell and pin; 45 and 46 cells added against 50 planned; 119 and 128 nets rerouted against 134 and 139; setup +0.188 and +0.156 ns | S29, S30 |
| bench, mutants, coverage, equivalence, scan | 12 of 12 runs pass, mutants and coverage as in release 1.1; sign-off's equivalence and RTL checks and the project's two-step equivalence check prove the routed netlists with the copied clock gates; all eight chains flushed in both outlines | S25, S26, S29, S30, M7 |

### Not signed off

The four sign-off runs end in SIGNOFF OPEN. These items stand in `signoff/pending` with their best
figures and causes, after the attempts of the records `runs/clock-tree.rst` and `runs/postroute.rst`:

- `clock_power_mw`: 13.60 mW first and 13.38 mW narrow against 9.42 and 9.19 mW. The sink
  clock pins and the leaf wires take about 5 mW whatever the tree, and no tree of three tried came
  under 11.4 mW (design review DR55).
- `power_mw`: 109.53 mW first and 108.18 mW narrow against 105.0 mW. The macros take 54.85 mW,
  34.7 mW of it on their ungated clock pins, and the flops' own clock pins most of the sequential
  24.4 mW. A clock gate for each SRAM port would save about 22 mW, but needs an RTL release
  (design review DR54, record `runs/clock-power.rst`).
- `clock_skew_ns`: 0.327 ns first and 0.340 ns narrow, over release 1.1's 0.286 and 0.314 ns.
  Three ways of sizing the heads were tried: on placement estimates (the release), on the routed
  wires (T5, which cost setup) and on global routes at the tree's stage with finer choices (T6,
  0.355 ns and +0.127 ns of setup in the first outline). Neither estimate predicts a head's routed
  arrival to better than 0.04 ns, and the trunk is not balanced by construction (record
  `runs/clock-tree.rst`, runs A1 and T4 to T6).
- The latest sink against 15% over the shortest insertion delay (the clock report's
  `insertion_bound`): 2.984 and 2.888 ns against 2.587 ns; the tree has one stage more than the
  bound (design review DR51).

The design review also lists a weakness that no check fails: the tree's script states a trunk slew
of 0.35 ns and a register slew of 0.15 ns at the slow corner but does not hold the tree to them. The
root's output reaches 0.54 ns and the registers 0.23 ns, while sign-off's 150 ps at the typical
corner holds (DR57).

Release 1.1's layouts are rebuilt from its release commit, 60b3ade (`make signoff` there, as in run
M3). Its weaknesses listed below stay as they were, but for the keep-outs (DR50), which release 1.2
closes.

## Release 1.1

Release 1.1 is release 1.0 with one functional ECO on both routed layouts. A symbol record no
longer carries the resolved bit when another tracked packet of its channel and SF also expects a
peak within `TOLERANCE` of the reported one, since that peak can be the other packet's (design
review, row DR19). Before, a stronger interferer at the wanted packet's own position gave its
symbol as a resolved record, and the host's packet engine took it for a sure one. The record's
format does not change. The interface specification gives the bit's new meaning.

The ECO was made as a block does it after freeze. Release 1.0's RTL stays as it is, and at release
1.1's commit `make` still rebuilt release 1.0's layouts byte for byte. The change is a pair of patches in
`eco/eco1` (the classifier, and the model, cases and benches), which make applies to a copy under
`build/eco1`. The copy is synthesized with the release's script and settings and compared with the
release netlist register by register, and `flow/eco_change.tcl` copies the cone of the two changed
registers into each released routed database: 43 cells from the patch and 7 (first) or 6 (narrow)
repair buffers, with no release cell moved (record `runs/eco1.rst`). Each ECO layout has its own
sign-off configuration (`signoff/collision_resolver_eco1.toml`,
`signoff/collision_resolver_narrow_eco1.toml`) with the same locked limits, a `[frozen]` table on
release 1.0's routed layout and the ECO's size as goals.

The figures below come from the ECO layouts of run E6, which `make` builds as at commit 207de47,
and from their sign-off runs S18 (first) and S19 (narrow). Release 1.0's figures (runs L13, S13,
S14 and M2) stay in the runs table. The release commit is 60b3ade: `make signoff
SIGNOFF_FLAGS="--release -j 6"` from a clean checkout of it (run M3) rebuilt release 1.0's layouts
and the ECO layouts with the same DEFs as runs L13 and E6, ended all four sign-off runs in SIGNOFF
PASS with the release bars and every recorded figure as in the table, passed every own script and
took 88 minutes. Later commits change only documents. The hand-off views of the ECO layouts time
within 2 ps of sign-off at every corner, and their constraints source nothing.

| Target (the specification's) | Measured, release 1.1 | Run |
|---|---|---|
| core_clk 85 MHz (11.764 ns), 0.35 ns setup uncertainty, at ss_100C_1v60 with 5% OCV | sign-off setup slack, worst of both modes: +0.265 ns first, +0.242 ns narrow, on the same paths as in release 1.0 | S18, S19 |
| hold 50 ps at the slow and fast corners | +0.099 ns first, +0.086 ns narrow | S18, S19 |
| clock-pin slew at most 150 ps at the typical corner | 115.5 ps first (109.9 in release 1.0: the new flop is on one leaf), 117.8 ps narrow | S18, S19 |
| pass of at most 1,300 cycles (`bench_max_pass_cycles`) | 1,242 | S18 |
| routing on met1 to met4, DRC, LVS, antennas | no router violation, no DRC marker, LVS clean and no antenna violation in either outline | S18, S19 |
| static IR drop within 3% per rail, 2.5 mW per SRAM | VDD 0.338% and VSS 0.327% first, 0.326% and 0.318% narrow, at 109.6 and 109.3 mW (estimates: typical-only SRAM views) | S18, S19 |
| ECO size (goals, planned before the runs) | 50 and 49 cells added, 2 removed, none moved or resized, 179 and 187 nets rerouted | S18, S19 |
| frozen: placement, pins, outline and clock tree of release 1.0 | kept, but for the new flop on a clock leaf and the two gates removed | S18, S19 |
| bench, mutants, coverage, equivalence, scan | 12 of 12 runs pass on the changed RTL; mutants 29 of 30 and 17 of 20 caught; 98.4% of lines and 97.2% of branches; the routed netlists match the changed RTL in sign-off's comparison and the project's equivalence check; all eight chains flushed through both ECO netlists | S18, S19, E6 |
| kept pins | every pin and edge as in release 1.0 in each outline, and west, north and south pins exact between the two ECO layouts | E6 |

### Closed in this release

- DR19 for a tracked interferer: a contested peak no longer gives a resolved record. The model's
  contested case (a stronger and a weaker interferer at the own fraction, and one just outside the
  tolerance), the bench's collision run that plays it and the classifier unit bench check the
  rule, and `make eco-tests-fails` shows them failing on release 1.0.
- Hand-off views that stand alone (record `runs/handoff-views.rst`): each corner's SPEF is
  extracted as sign-off extracts, and the views' worst setup and hold slack lies within 2 ps of
  sign-off's at every corner (release 1.0 delivered +0.053 ns at ss_100C_1v60 for sign-off's
  +0.265 ns). The constraints are delivered for each mode and corner with the port budgets
  resolved to figures, so they source nothing, and `make check-sdc` shows that they time every
  port within 1 ps of the project's files. The ECO layouts get the same views.
- Mutants 9 and 110 are proved invisible and mutant 109 in every control register (record
  `runs/mutant-proofs.rst`), and the mutant proofs run in CI.

### Open

`signoff/pending` is empty. These weaknesses stay listed in the documents:

- An interferer that has no table entry yet can still give a resolved record with its value
  (DR19), and the contested rule clears the bit on right records beside a packet at a nearby
  fraction (DR47): in the generated cases 13 of 27 records of the sizes case stay resolved, 23
  before.
- Mutants 9, 109, 110 and 111 still count as survivors of sign-off's mutant check, which takes in
  no proof of ours, and no bench run can reach them. Our proofs show mutants 9, 110 and 111
  invisible at the ports, and mutant 109 in every control register, with its data registers by
  reading (design review, section Mutation check).
- The one-peak tie at half a bin (DR27).
- SRAM timing and power rest on typical-only views and are estimates, and the SRAM LEF copies
  give each input an assumed 0.06 um2 of gate.
- The hand-off constraint files resolve the port budgets as sign-off's timer reads them, which
  credits an output with the clock tree that its register shares with the reference register, up
  to 0.27 ns at the slow corner. A chip run may find that much less margin at the block's outputs
  (DR49, integration notes, section Port budgets).
- The routed layouts of release 1.0 hold cells of one transform multiplier that legalization put
  into a channel keep-out after placement, two in the first outline and seven in the narrow one
  (DR50). The ECO adds none. The flow of release 1.2 keeps them out (run K4), so `make` no longer
  rebuilds release 1.0's layouts, which build from the release commits.
- The narrow outline's global route flags 6% of the die over 115%, at the mouths of the queue
  channels, although the detailed route closes with no violation.

## Release 1.0

Release 1.0 of both outlines has its RTL frozen at commit 37b31d8, and its figures come from the
layouts of run L13, built at commit 51c78d0 from the one netlist of that RTL, and from their
sign-off runs S13 (first) and S14 (narrow), both SIGNOFF PASS. The release commit is 7a22f43:
`make signoff SIGNOFF_FLAGS=--release` from a clean checkout of it (run M2) rebuilt both layouts
byte for byte, ended both sign-off runs in SIGNOFF PASS with the release bars and every recorded
figure as in the table, passed every own script, and took 46 minutes.

| Target (the specification's) | Measured | Run |
|---|---|---|
| core_clk 85 MHz (11.764 ns), 0.35 ns setup uncertainty, at ss_100C_1v60 with 5% OCV | sign-off setup slack, worst of both modes: +0.265 ns first, +0.242 ns narrow (extracted, propagated clocks) | S13, S14 |
| cap_clk 60 MHz (16.666 ns), 0.5 ns setup uncertainty | within the sign-off slack above | S13, S14 |
| hold 50 ps at the slow and fast corners | worst of both modes and all corners: +0.099 ns first, +0.086 ns narrow | S13, S14 |
| clock-pin slew at most 150 ps at the typical corner | 109.9 ps first, 117.8 ps narrow | S13, S14 |
| pass of at most 1,300 cycles (`bench_max_pass_cycles`) | 1,242 | S13, bench run `+test=workload` |
| outline about 1.6 times as wide as tall at 43% utilization at RTL freeze | die 2,310.12 x 1,444.32 um (1.60, at the locked die area), 43.16% of 529,729 um2 of cells with scan flops | L13 |
| narrow outline: a strip of about 3% of the width, at 48% | die 2,224.10 um wide (86.02 um, 187 sites, 3.72% less), 48.00%: the macros keep their area, so 48% takes more than 3% of the width | L13 |
| logic band at most 66% of its free area at freeze (derived from global route) | 60.7% first, 65.4% narrow | L13 |
| routing on met1 to met4, DRC, LVS, antennas | no router violation, no DRC marker, LVS clean and no antenna violation in either outline | S13, S14 |
| port budgets: east 5.3 ns, west 5.9 ns, capture bus 7.5 ns | constrained against the mean clock arrival; core_clk port skew 0.122 ns first, 0.126 ns narrow | S13, S14 |
| static IR drop within 3% per rail, 2.5 mW per SRAM | VDD 0.338% and VSS 0.327% first, 0.326% and 0.318% narrow, at 109.6 and 109.3 mW (estimates: typical-only SRAM views) | S13, S14 |
| size | 51,131 cells and the eight macros with `LANES = 4` (the plan estimated 38,000; the locked limits allow 76,000) | L13 |
| bench, mutants, coverage, equivalence, scan | 12 of 12 runs pass; mutants 29 of 30 and 17 of 20 caught; 98.4% of lines and 97.2% of branches; the routed netlists pass sign-off's RTL comparison with no `[[retimed]]` entry, and the project's equivalence check proves them equal to the RTL; all eight chains flushed through both routed netlists | S13, S14, L13 |
| narrow outline from the same netlist, kept pins | frozen logic unchanged but for scan; west, north and south pins exact and east pins in the same order and offsets on the routed DEFs | S14, M2 |

Closed in release 1.0:

- Three stale descriptors no longer close the descriptor port: ingress releases the oldest held
  descriptor after 4,096 waiting cycles (design review DR21), and the sample port never drops
  `tready` inside a window (DR38).
- The RTL comparison passes with no `[[retimed]]` entry: two one-bit pipeline arrays are packed,
  whose bits sign-off's comparison numbered in the opposite order (DR39).
- The narrow outline is at 48.0% of the netlist (DR40), no logic cell stands in a channel (DR44),
  every met5 strap reaches both die edges with a feed point (DR45), and the band's budget is
  derived from global route (DR42).
- Hand-off views for both outlines (`make handoff`): GDS, ODB and DEF, LEF abstract, Liberty and
  SPEF at three corners, netlists with and without power pins, and the constraints by mode, with
  checks of the abstract and of each Liberty model against flat timing. The integration notes
  are in `doc/integration.rst`.

## Building and testing

```
make ci
```

runs the landing check: the reference model's self-test and the generated files, the unit
testbenches with the wrapper bench's, the ingress bench's and the classifier bench's fault tests
and the tests of release 2.1's three rules, each failing without its rule (`make defects-fail`),
the transform, peak search, smoke and top-level benches built with two transform lanes, with a
fault of the two-lane write path that the transform bench, a smoke run and every top-level test
must catch (`make lanes-two`,
`make lanes-two-fails`), a four-state check that no control output is unknown after reset, the function sign-off (design,
bench, mutants and coverage), synthesis and placement of both outlines, the equivalence check of the placed netlists,
a scan flush through every chain of both placed netlists with a broken copy that must fail, early
sign-off of both placed outlines, the floorplan check with its failing input, the supply feed
tables with a broken grid that must fail, the pin comparison of the two outlines with its failing
input, the mutant proofs with their failing inputs, and the proof of release 2.1's RTL against
release 1.1's with the same three rules, with its failing input, the SRAM input slew verdict
on tables of its own cases (`make sram-slew-verdict`), and the verdict that the clock report and
the floorplan check give a listed item, on cases of its own and on the rows of `signoff/pending`
(`make pending-verdict`), each of which must give the failures and open items that it lists. It takes about 25 minutes on 15 cores.

```
make signoff
```

rebuilds both outlines from a clean checkout to GDS (`synth`, then `VARIANT=base eco gds` and
`VARIANT=narrow eco gds`), runs the sign-off command on both layouts, and runs the project's own
scripts on them: the floorplan and utilization check with the pin lists and keep-outs of the
routed layouts, the supply feed tables, the four-state reset check, the equivalence of the routed
netlists with the RTL (through the synthesized netlist, with faulty copies that must fail), the
scan flush of the routed netlists, the gate-level runs of every test from all ones and from
three random starts on the synthesized and both routed netlists, the clock tree
report (insertion delay, skew and slew at every sink, macro clock pins included, at each corner
and mode, and the trunk's stage slews, with its own tables moved to a later latest sink that must
fail the listed insertion bound, `make clock-report-pending`), the pin comparison and the integration notes' pin tables,
the unit benches and the two-lane benches, the mutant proofs, the release equivalence, the hand-off views of both layouts,
the abstract, resolved-constraint and Liberty checks, and the slew at every SRAM input on the
delivered views (`make sram-slew`). Each of these scripts has a target that
feeds it a broken input and must see it fail. It passes only if both sign-off runs end in SIGNOFF
PASS, so with the open items of release 2.1 it ends in FAIL on the two sign-off steps, whose
verdict is SIGNOFF OPEN. `make signoff SIGNOFF_FLAGS=--release` runs sign-off with its release bars.

Other targets: `make synth`, `make VARIANT=base place` (or `narrow`), `groute`, `cts`, `repair`,
`route`, `eco`, `gds`, `make handoff`, `make unit`, `make check-floorplan`, `make scan-flush`,
`make gatesim`, `make clock-report`, `make clock-heads`, `make clock-picture`, `make equiv`,
`make equiv-fails`, `make release-equiv`, `make sram-wrapper-fails`, `make ingress-mutants-fails`,
`make classifier-mutants-fails`, `make defects-fail`, `make lanes-two`, `make lanes-two-fails`,
`make VARIANT=base sram-slew`,
`make VARIANT=base sram-slew-fails`, `make sram-slew-verdict`, `make pending-verdict`,
`make VARIANT=base clock-report-pending`,
`make power-groups`, `make register-survey`, `make gate-budget`, `make compare-pins`, `make
supply-feeds`, `make VARIANT=base check-liberty`, `make VARIANT=base check-sdc` and `make
mutant-proofs`. A functional ECO on a released layout comes as patches in `eco/NAME` and runs with
`ECO_NAME=NAME` (`eco-patch`, `eco-gds`, `eco-goals`, `eco-checks`, `eco-picture`), with sign-off
configurations of its own; release 2.1 has none.

The project needs the installed `signoff` command, which is its sign-off: only SIGNOFF PASS is
signed off. It is configured in `signoff/collision_resolver.toml` (first outline) and
`signoff/collision_resolver_narrow.toml` (narrow outline), which include the locked limits in
`signoff/collision_resolver.limits.toml` and the supply feed tables that
`scripts/supply_feeds.tcl` writes from each outline's grid. The design is flat, so sign-off's
timing is the flat timing of the block. Its gate-level runs from an all-ones start are listed as a
fault of its simulation, and `make gatesim` stands in (section Release 2.1).

The tools that synthesize, place and route, simulate and check equivalence are named only in
`tools/`, whose README gives their versions and the step that each one runs. The Makefile reads
their command lines from `tools/tools.mk`. The flow scripts in `flow/` and the constraints in
`constraints/` use OpenROAD's commands. Verilator runs the benches, KLayout streams the GDS, SBY
runs the mutant proofs, and the PDK is read from `$PDK_ROOT` (sky130A).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `sine_rom.sv`, `gain_rom.sv` and `fraction_rom.sv` are generated by `scripts/gen_tables.py` |
| `tb/` | top-level self-checking testbench and the behavioural models of the SRAM macros and the clock-gate cell |
| `model/` | bit-accurate reference model |
| `tests/` | model self-test, the case generator, the generated cases and the faulty inputs of the checks in `tests/cases/`, unit testbenches in `tests/unit/`, mutant proofs in `tests/mutants/`, the proof of release 2.0's RTL against release 1.1's in `tests/equiv/`, SRAM stand-ins for the scan flush in `tests/scan/` |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | floorplan, pins, power grid, scan, placement, clock tree, repair, route, the extraction of each routed stage at every corner, the last repair and the power recovery on those wires, the trunk ECO with its balance, pictures, GDS and hand-off views |
| `scripts/` | table generator, floorplan check, supply feed points, clock tree report and head arrivals, register survey and chip-select budget, scan chain tracer, pin comparison and pin tables, abstract and Liberty checks, bench runner |
| `signoff/` | sign-off configurations, the locked limits, the generated supply feed tables and the pending list |
| `doc/` | specification, interface, design review, integration notes (the pin tables generated by `scripts/pin_table.py`) |
| `runs/` | runs table, run records and the sign-off record `signoff.csv` |
| `tools/` | tool command lines, synthesis script, tool notes |
