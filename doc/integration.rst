=================
Integration notes
=================

The collision resolver is a hard block of the 16-channel LoRa gateway concentrator. It takes a
descriptor and a window of samples for every packet symbol from the demodulator bank on its east
edge, separates overlapping packets of one channel, and sends one 64-bit symbol record per window
to the host packet engine on its west edge. The host configures it through a 32-bit packet stream
on the same edge. The channelizer's 96-bit capture bus and its valid cross the block from the south
edge to the north edge through two registers on their own clock, on the way to the capture buffer.

The block is one flat level, ``collision_resolver``, in sky130hd with eight SRAM macros from
sky130_sram_macros. It runs at 85 MHz at ss_100C_1v60. Release 2.0's RTL is frozen at commit
8fda7a4, and its synthesized netlist has 51,388 standard cells after the scan swap, 8,700 of them
flops, besides the eight macros. The block comes in two revisions built from that one netlist:

.. list-table:: Outlines of release 2.0 (runs T10 and T11)
   :header-rows: 1
   :widths: 18 22 16 44

   * - Revision
     - Die (um)
     - Utilization at freeze
     - Difference
   * - first outline
     - 2,310.12 by 1,444.32
     - 43.32%
     -
   * - narrow outline
     - 2,224.10 by 1,444.32
     - 48.18%
     - a strip of 86.02 um (187 sites, 3.72% of the width) along the east edge given to the
       demodulator bank. The east pins move west with the edge, and ``u_queue_high`` moves
       104.42 um west. Placement, clock trees, buffering, routing and scan order were redone.

Utilization at freeze is the netlist's 531,670 um2 of cells, with every flop counted as its scan
flop, over the core area less the macro area. The narrow revision was sized for 48.0% of release
1.0's netlist (529,729 um2), and its strip follows from that figure rather than from a share of
the width (the specification, section Outline). The chip's floorplan fixes both dies, so release
2.0 keeps them, and every pin is equal to release 1.1's pin list of its outline.

Release 2.0 gates each SRAM clock pin by its port's access and 27 groups of rarely loaded
registers by their load enables, which brings the block from 109.53 mW to 82.19 mW at the
typical corner on the workload (81.37 mW in the narrow outline). Its function at the ports is
release 1.1's. Its release commit is adb13eb, and its sign-off runs (S35 and S37, and the release
run M13) end with the item that the README lists as open, so that release 2.0 is not signed off:
the chip should take its views as a preliminary revision until it is. Release 1.2's views, built
from its release commit 2158e46, stay the signed-off reference for the pins and the outline,
which release 2.0 does not change.

Both outlines ended the whole sign-off in SIGNOFF PASS, the first in run S13 and the narrow one
in run S14, which repeated run S12 once the narrow goal on the die area had been corrected. The
layout is the same in both narrow runs, and so are their figures. Release 1.0 is commit 7a22f43, and ``make signoff`` with the release bars rebuilt both
layouts from a clean checkout of it byte for byte and passed (run M2). The README's table compares the
specification's targets with the measured figures.

Release 1.1 changes one rule of the classifier by a functional ECO on both routed layouts (the
specification, sections Decision and Status): a symbol record is no longer marked resolved when
another tracked packet expects its peak within ``TOLERANCE``. The ECO adds 50 cells to the first
outline and 49 to the narrow one, removes two, moves no cell of release 1.0 and keeps every pin,
the outline and the clock tree but for one new flop on a clock leaf. Its layouts end the whole
sign-off in SIGNOFF PASS (runs S18 and S19, S19m for the mutant check). Release 1.1's views are
those of the ECO layouts, and the chip takes them in place of release 1.0's.

Because the cells, the clock trees and the scan order differ, each revision is a block of its own.
The chip must take every view of one revision from that revision's folder and never mix views of
the two.

Delivered views
===============

``make handoff`` writes the views of each revision from its routed database into
``build/handoff/base`` and ``build/handoff/narrow`` (release 2.0, first and narrow outline). It
builds no
layout itself, so ``make signoff`` or the layout targets must have run first. For another routed
layout, ``make VARIANT=base HANDOFF_FROM=FOLDER HANDOFF_STAGE=STAGE HANDOFF_OUT=OUT
handoff-views`` reads ``STAGE.odb``, ``STAGE.def`` and the GDS from ``FOLDER`` and writes the
views into ``OUT``, with the checks' files in ``check`` beside it. Each folder holds the same set
of files, and its ``work`` folder holds only intermediate files:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - View
     - Files
     - Notes
   * - layout
     - ``collision_resolver.gds``
     - cells and SRAMs streamed from the kit's own layouts
   * - routed database
     - ``collision_resolver.odb``, ``collision_resolver.def``
     - the database of the routed layout's last stage (the trunk ECO's balance), as signed off
   * - abstract
     - ``collision_resolver.lef``
     - outline, signal pins, the VDD and VSS pins on the met5 straps, met1 to met4 blocked over
       the whole die
   * - timing models
     - ``collision_resolver_<corner>.lib``
     - ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95, each timed in a session of its own on that
       corner's parasitics, from the functional constraints without the port drivers
   * - netlist
     - ``collision_resolver.v``, ``collision_resolver_power.v``
     - routed netlist without and with power pins
   * - parasitics
     - ``collision_resolver_<corner>.spef``
     - extracted as sign-off extracts, with the kit's maximum, nominal and minimum RC rules for the
       slow, typical and fast corner and the cut resistances of the kit's technology LEF
   * - constraints
     - ``collision_resolver_<mode>_<corner>.sdc``
     - the block's constraints for func and shift at each corner, with the port budgets resolved
       to figures (section Port budgets). They source nothing.

The runs table and the run records in ``runs/`` go with the views. The sign-off configurations
that judge the two revisions are ``signoff/collision_resolver.toml`` and
``signoff/collision_resolver_narrow.toml``.

The SRAM macros have a typical Liberty view only. Every input of the block goes to a register and
every output comes from one, and the macros' clock pins are sinks of the register tree, so no arc
of the timing models passes through a macro.

``make handoff`` checks the abstract against the routed database (outline, signal pins, supply
pins on met5 and the blockage of met1 to met4), and then runs ``make check-sdc`` (section Port
budgets). ``make check-liberty``, which ``make signoff`` runs after the hand-off, reads each timing
model as the only cell of a shell. The model must give every port the setup and hold slack of the
flat routed netlist within 20 ps, on the same parasitics and constraints, at every corner. The
views of release 2.0's layouts pass both checks in both revisions (runs M9 and M10 on run T10's
layouts, run H2 on run T11's narrow one). The models' worst difference from the flat timing is
6.6 ps in the first outline (runs M9 and M13) and 7.1 ps in the narrow one (runs H2 and M13),
both at ss_100C_1v60.

The SPEF files are extracted the way sign-off extracts them, so a chip timing run with the views
sees the block as sign-off did. The table gives the worst slack of the routed netlist on the
delivered SPEF with the delivered constraints, in the functional mode, against sign-off's:

.. list-table:: Worst slack of the views and of sign-off, func mode (ns)
   :header-rows: 1
   :widths: 14 16 14 14 14 14 14

   * - Revision
     - Corner
     - Setup, views
     - Setup, sign-off
     - Hold, views
     - Hold, sign-off
     - Largest difference
   * - first
     - ss_100C_1v60
     - +0.2636
     - +0.2654
     - +0.4671
     - +0.4670
     - 1.8 ps
   * - first
     - tt_025C_1v80
     - +3.0838
     - +3.0838
     - +0.1951
     - +0.1952
     - 0.1 ps
   * - first
     - ff_n40C_1v95
     - +3.8833
     - +3.8833
     - +0.0995
     - +0.0995
     - 0.1 ps
   * - narrow
     - ss_100C_1v60
     - +0.2416
     - +0.2420
     - +0.4055
     - +0.4054
     - 0.4 ps
   * - narrow
     - tt_025C_1v80
     - +3.2450
     - +3.2448
     - +0.1726
     - +0.1725
     - 0.2 ps
   * - narrow
     - ff_n40C_1v95
     - +3.9494
     - +3.9493
     - +0.0858
     - +0.0858
     - 0.1 ps

Sign-off's figures are those of runs S13 (first) and S14 (narrow), for release 1.0. For release
2.0, ``make views-timing`` times the delivered netlist, SPEF and resolved constraints in
OpenROAD's timer, which sign-off runs, and compares the worst setup and hold slack of both modes
at every corner with the sign-off run of the same layout. On the first outline (run T10, against
S35) and the narrow one (run T11, against S37) all 24 slacks agree within 1.2 ps (run H2, and
again in the release run M13 against its own sign-off): at
ss_100C_1v60 the views give setup +0.2598 and +0.2109 ns and hold +0.4615 and +0.4800 ns, against
sign-off's +0.2598, +0.2109, +0.4615 and +0.4799 ns, and at the binding hold corner,
ff_n40C_1v95, +0.0967 and +0.1119 ns against +0.0967 and +0.1120 ns. The router's timer, which
``make check-sdc`` runs, reads the same files up to 2.3 ps apart from sign-off's timer (the
narrow outline's slow-corner setup, +0.2086 ns), and on run T10's narrow views it took another
capture register as the input budgets' reference and gave that corner's hold 5.5 ps above
sign-off's (record ``runs/handoff-views.rst``). Release 1.0 delivered SPEF
files from the router's own extraction, on which the first outline's slow-corner setup slack was
+0.053 ns and the narrow one's +0.062 ns. The record ``runs/handoff-views.rst`` gives the cause
and the figures before and after.

Pins
====

The west and east pins are on met3, and the south and north pins alternate between met2 and met4.
Every port meets a buffer of its own inside the block, and the capture ports' buffers stand beside
their registers.

In the narrow revision the west, south and north pins keep their exact places, shapes and layers.
Every east pin moves 86.02 um west with the edge and keeps its layer, shape, y position and order.
``scripts/compare_pins.py`` checks both rules on the routed DEFs in ``make signoff``.

Every pin of release 1.1 is also listed with its shapes, one shape a line, in
``flow/pins_base.txt`` and ``flow/pins_narrow.txt``. A line gives the pin, its layer, the die edges
that the shape touches and the shape's box in DEF units (1,000 per um), for example ``scan_in[0]
met3 west 0 492510 1000 492810``. The lists are written from release 1.1's routed layouts by
``scripts/pin_list.py`` (``make VARIANT=base pin-list-update``), and ``make pin-list`` fails when
they differ. The floorplan check holds every placed and routed layout to its outline's list, so
later releases keep these pins even where they move macros or bands, and a chip floorplan can take
the pins from the lists.

The tables below, and the supply table in section Supplies and IR drop, are generated by
``scripts/pin_table.py`` from the routed DEFs of run L13. The script runs the same comparison first
and writes no table when it fails, so one table describes both revisions. Positions are pin centres
in the block's coordinates, with the origin at the lower-left corner of the die, and the spacing is
taken between neighbouring pins of one layer. ``make pin-tables-update`` writes them again, and
``make pin-tables``, which ``make signoff`` runs, fails when the committed tables differ from the
routed DEFs.

.. include:: pin_table.inc

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 12 16 20

   * - Clock
     - Port
     - func
     - shift
     - Uncertainty, setup and hold
     - Sinks
   * - core_clk
     - ``core_clk``, west edge, below ``u_queue_low``
     - 11.764 ns (85 MHz)
     - 40 ns (25 MHz)
     - 0.35 ns and 0.05 ns (0.5 ns setup in shift)
     - 8,487 registers and the 16 clock pins of the eight macros
   * - cap_clk
     - ``cap_clk``, south edge, in the capture corridor
     - 16.666 ns (60 MHz)
     - 40 ns (25 MHz)
     - 0.5 ns and 0.05 ns
     - the 194 capture registers and the two flops of the capture reset synchronizer

Each clock is created on its own port, and the block builds its own tree from there. The two clocks
are asynchronous to each other and no path joins them, so the chip may take them from unrelated
sources. core_clk must be the clock of the demodulator bank's and the host packet engine's
registers at the block's ports. cap_clk must be the clock of the channelizer's launching registers
and of the capture buffer's receiving registers, because the capture budgets at both ends count
from it. In scan shift the tester drives both clock pins at 25 MHz.

Insertion delay and skew
------------------------

Release 2.0's tree reaches core_clk's sinks after 2.588 to 2.904 ns in the first outline (run
T10) and 2.516 to 2.806 ns in the narrow one (run T11) at the slow corner, with a mean of 2.747
and 2.649 ns on the clock tree report, which a chip's tree takes as the pin's insertion delay.
The skew is 0.316 and 0.290 ns, against release 1.2's 0.343 and 0.362 ns on the same report
(sign-off's figures are in the README). Release 2.0's first tree (run T9) had 0.576 and 0.585 ns;
the tree of run T10 balances its heads on the routed trunk's delay and puts a delay buffer ahead
of each head that stays early, and run T11 puts a head beside its group inverter where
legalization had taken them to two sides of a macro, which changed the narrow outline alone (the
specification, section Clocking).

Release 1.2 builds core_clk's tree from the floorplan (the specification, section Clocking). Its
insertion delay at the slow corner is 1.2 ns shorter than release 1.1's (2.640 to 2.984 ns against
3.887 to 4.183 ns in the first outline), and its skew 0.04 ns larger.

The clock tree report (``make clock-report``) gives the arrival and clock-pin slew at every sink
of the routed layout at each corner, in both modes, and the structure of the core_clk tree. It
reads each corner's wires as sign-off extracts them, and its mean arrivals lie within 1.4 ps of
sign-off's. The shift mode gives the same figures as the functional mode, because the tree is the
same and only the period differs.

.. list-table:: Insertion delay and skew over all sinks of release 2.0, clock tree report on the layouts of runs T10 (first) and T11 (narrow) (ns)
   :header-rows: 1
   :widths: 12 16 20 10 20 10

   * - Clock
     - Corner
     - First, min to max
     - First, skew
     - Narrow, min to max
     - Narrow, skew
   * - core_clk
     - ss_100C_1v60
     - 2.588 to 2.904
     - 0.316
     - 2.516 to 2.806
     - 0.290
   * - core_clk
     - tt_025C_1v80
     - 1.452 to 1.655
     - 0.202
     - 1.414 to 1.597
     - 0.184
   * - core_clk
     - ff_n40C_1v95
     - 0.984 to 1.116
     - 0.132
     - 0.955 to 1.073
     - 0.118
   * - cap_clk
     - ss_100C_1v60
     - 2.091 to 2.194
     - 0.103
     - 1.854 to 1.907
     - 0.053
   * - cap_clk
     - tt_025C_1v80
     - 1.163 to 1.222
     - 0.059
     - 1.038 to 1.074
     - 0.036
   * - cap_clk
     - ff_n40C_1v95
     - 0.763 to 0.799
     - 0.036
     - 0.679 to 0.702
     - 0.023

Release 1.0's report (run L13) extracted the wires with the router's single rule set at every
corner, and put core_clk's sinks at ss_100C_1v60 about 0.25 ns earlier than sign-off does. The
port budgets count from sign-off's mean arrival at the registers:

.. list-table:: Clock figures of sign-off, runs S13 (first) and S14 (narrow)
   :header-rows: 1
   :widths: 52 16 16 16

   * - Figure
     - First
     - Narrow
     - Limit
   * - core_clk mean arrival at the registers, ss_100C_1v60
     - 4.024 ns
     - 3.935 ns
     -
   * - core_clk mean arrival, tt_025C_1v80
     - 2.221 ns
     - 2.185 ns
     -
   * - core_clk mean arrival, ff_n40C_1v95
     - 1.447 ns
     - 1.436 ns
     -
   * - cap_clk mean arrival, ss_100C_1v60
     - 1.980 ns
     - 2.112 ns
     -
   * - cap_clk mean arrival, tt_025C_1v80
     - 1.114 ns
     - 1.174 ns
     -
   * - cap_clk mean arrival, ff_n40C_1v95
     - 0.731 ns
     - 0.766 ns
     -
   * - largest distance of a port register's arrival from the mean, func, ss_100C_1v60
     - 0.122 ns
     - 0.126 ns
     - 0.5 ns
   * - the same, func, tt_025C_1v80
     - 0.077 ns
     - 0.082 ns
     - 0.5 ns
   * - the same, func, ff_n40C_1v95
     - 0.049 ns
     - 0.053 ns
     - 0.5 ns
   * - the same in shift, where every scan flop is a port register, ss_100C_1v60
     - 0.159 ns
     - 0.181 ns
     - 1.2 ns
   * - the same, shift, tt_025C_1v80
     - 0.092 ns
     - 0.095 ns
     - 1.2 ns
   * - the same, shift, ff_n40C_1v95
     - 0.059 ns
     - 0.056 ns
     - 1.2 ns
   * - worst clock-pin slew, tt_025C_1v80
     - 109.9 ps
     - 117.8 ps
     - 150 ps

Port budgets
------------

The budgets are the specification's limits. Each is the share of the clock period that the
neighbour takes, as input delay for an input and output delay for an output.

.. list-table::
   :header-rows: 1
   :widths: 30 12 16 14 28

   * - Ports
     - Edge
     - Clock
     - Budget, func
     - Neighbour
   * - ``demod_*``
     - east
     - core_clk
     - 5.3 ns
     - demodulator bank
   * - ``host_*``
     - west
     - core_clk
     - 5.9 ns
     - host packet engine
   * - ``cap_in_data``, ``cap_in_valid``
     - south
     - cap_clk
     - 7.5 ns
     - channelizer
   * - ``cap_out_data``, ``cap_out_valid``
     - north
     - cap_clk
     - 7.5 ns
     - capture buffer
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - west
     - core_clk
     - 5.9 ns
     - tester
   * - ``scan_in[7]``, ``scan_out[7]``
     - west
     - cap_clk
     - 5.9 ns
     - tester
   * - ``scan_en``, ``test_mode``
     - west
     - core_clk and cap_clk
     - 5.9 ns
     - tester

In ``constraints/func.sdc`` every budget is set against the mean arrival of its clock at the
block's registers, not against the clock pin. Sign-off's procedure ``at_mean_arrival`` names as
reference the one register clock pin whose arrival stays nearest the mean over all corners. A
budget of 5.3 ns at an east input therefore lets the demodulator bank's data arrive up to 5.3 ns
after the clock edge as the block's registers see it on average, and the minimum delay of 0 ns
means that the data must not change before that same edge. The block's share of the path is the
rest of the period, less the uncertainty.

The project's constraint files take each reference pin from sign-off's helper script
(``/opt/signoff/sdc.tcl``), which a chip team's timing tool does not have. The hand-off therefore
delivers one file for each mode and corner, written on the routed layout with that corner's
parasitics, in which every budget is resolved to a plain figure against the clock edge at the
port. The file names in comments the mean arrival, the reference register and its early and late
arrival from which the figures come. At ss_100C_1v60 in the first outline of release 1.2, for
example, the reference register of core_clk sees the edge 2.7207 ns early and 3.0071 ns late, so
the east inputs' 5.3 ns budget becomes ``set_input_delay -max 8.3071`` and their 0 ns minimum
becomes ``-min 2.7207`` (release 1.1: 3.8238 and 4.2263 ns; hand-off of runs M5 and M7).

An output's figure subtracts the reference arrival instead, and also carries the clock
reconvergence credit that the timer gives a path whose launching register shares part of the tree
with the reference register. The credit differs between registers, so the output figures differ
by port. It is largest at the slow corner. In the first outline of release 1.2 (hand-off of runs
M5 and M7, each port's budget less the reference arrival less its figure at ss_100C_1v60) it is 0.133 ns
on ``host_result_tdata`` and ``scan_out[4]`` to ``scan_out[6]``, 0.104 ns on the capture outputs
and ``scan_out[7]``, and 0.071 ns on the demodulator outputs, ``host_config_tready`` and
``scan_out[0]`` to ``scan_out[3]`` (release 1.1: 0.27 ns on ``scan_out[0]`` to ``scan_out[4]``
and 0.19 ns on the host outputs). The layouts of the first landing of release 1.2 (run S21) gave
up to 0.19 ns on the capture outputs. The shorter tree shares less with the reference register, so the credit
shrank with it (design review DR49). In a chip run the neighbour's register hangs on the
chip's own tree, which shares less with the block's registers, so a block output can have up to its
credit less margin there than these figures and sign-off show.

Every file also declares the clocks propagated, since the figures hold only with the block's own
tree. ``make check-sdc`` times both revisions in both modes at every corner once with the
project's files and once with the resolved ones, and fails unless both give the same worst setup
and hold, the same numbers of constrained and unconstrained endpoints and the same slack at every
port, all within 1 ps. The resolved files of the release layouts pass, with at most 0.1 ps
between the two.

For the chip this means that the block's mean insertion delay is part of the neighbour's clock
too. The chip's tree must reach the block's clock pin early by that delay, so that the block's
registers and the neighbour's see the edge together, and the chip's tree builder should take the
mean arrival above as the insertion delay of the block's clock pin. A timing model written from the
routed layout measures its arcs from the clock pin, so in a chip timing run with the models the
block's tree is already counted.

Every input was timed with a ``sky130_fd_sc_hd__buf_2`` driving it and every output with a load of
20 fF, and every pin is held to a slew of 0.75 ns. A stronger driver or a smaller load keeps the
block's timing. A weaker driver or a larger load must be timed again at chip level.

In scan shift every port has a budget of 10 ns against the 40 ns clock, and the resets are timed
as synchronous inputs.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 14 12 24 26 24

   * - Reset
     - Clock
     - Shortest assertion
     - func
     - shift (``test_mode`` = 1)
   * - ``core_rst_n``
     - core_clk
     - 4 rising edges of core_clk (47.1 ns at 85 MHz)
     - asynchronous, released through a two-stage synchronizer, at most 10 ns from the pin to it
     - synchronous input with the shift budget, past the synchronizer
   * - ``cap_rst_n``
     - cap_clk
     - 4 rising edges of cap_clk (66.7 ns at 60 MHz)
     - as ``core_rst_n``
     - as ``core_rst_n``

Both resets are active low and assert at once. The four edges cover the two synchronizer stages
and an SRAM read that was in flight, so the clock must run while the reset is held. A reset given
while the clock is stopped does not count. In functional operation the block synchronizes the
release itself, so the chip may release either reset at any time.

The resets are independent. A core reset never affects a capture port, a capture reset never
affects a core port, and the two may overlap in any way. While the core is in reset, and until its
synchronized release, every core-side ``tready`` and ``tvalid`` output is low. The earliest
transfer after the release is on the fourth rising edge of core_clk, and a release that falls
within a flop's recovery window can cost one more cycle. One exception to the stream rules matters
to the host packet engine: a core reset pulls ``host_result_tvalid`` low at once and drops the word
on offer without a handshake. During a capture reset ``cap_out_valid`` is low while
``cap_out_data`` keeps following ``cap_in_data`` two cycles late, since the data stages have no
reset. The full rules are in the specification, section Resets, and the interface specification,
section Reset at the ports.

Supplies and IR drop
====================

The block has one supply pair, VDD and VSS, and both pins are its horizontal met5 straps. All 54
VDD and 53 VSS straps run from the west edge to the east edge of the die. The straps of one net
stand 27.2 um apart, and VSS and VDD alternate every 13.6 um. The outermost VDD straps, at y = 8.50
and 1,436.50 um, lie off that pitch in the channels between the macro rows and the south and north
edges, so that those channels have a full VDD strap as well as a VSS strap:

.. include:: supply_table.inc

Below the straps lie met1 rails along the rows and vertical met4 straps (1.6 um wide, 27.14 um
pitch), which meet met5 and every macro's met4 supply pins.

The chip's grid must meet the block at both ends of every strap, on the west and east edges, which
gives 108 feed points on VDD and 106 on VSS. Each feed point lies on a strap's centre line, 0.8 um
inside the die edge, in both revisions. The points are listed in
``signoff/supply_feeds_base.toml`` and ``signoff/supply_feeds_narrow.toml``, which
``scripts/supply_feeds.tcl`` writes from each outline's grid. Sign-off analysed the static IR drop
with ideal sources at exactly these points. A block fed from one edge only was not analysed, so the
chip's grid must reach the east ends too, also in the narrow revision, where the demodulator bank's
strip lies beside them.

.. list-table:: Static IR drop, sign-off runs S13 (first) and S14 (narrow)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - First
     - Narrow
     - Limit
   * - VDD drop from a 1.80 V supply
     - 0.338% (6.09 mV)
     - 0.326% (5.86 mV)
     - 3%
   * - VSS drop
     - 0.327% (5.89 mV)
     - 0.318% (5.72 mV)
     - 3%
   * - power at tt_025C_1v80 in the bench's workload run
     - 109.6 mW
     - 109.3 mW
     -

The power counts 2.5 mW for every active SRAM on top of its Liberty power. At 1.80 V the first
outline's power is about 61 mA per rail, or about 0.6 mA per feed point on average. Both the
power and the drop rest on the typical-only SRAM views and are estimates.

The drops of the chip's levels add. A cell in the block sees the drop of the chip's grid from the
pads to the block's feed point plus the block's own drop from the feed point to the cell. The
block's share of the chip's IR-drop budget is the 3% per rail that it was signed off against,
measured from its own feed points, so the chip's grid must deliver every feed point within the
chip's budget less those 3%. The measured drop leaves ample room inside the block's share, but we
keep the share at 3% so that a later change of the block does not reach into the chip's part.

Routing layers
==============

.. list-table::
   :header-rows: 1
   :widths: 12 54 34

   * - Layer
     - Use in the block
     - Use by the chip over the block
   * - met1
     - cell rails and signals
     - none
   * - met2
     - signals, south and north pins
     - none
   * - met3
     - signals, west and east pins
     - none
   * - met4
     - signals, vertical supply straps, south and north pins, the macros' pins and obstructions
     - none
   * - met5
     - horizontal supply straps only
     - horizontal wires between the straps

The routed DEFs of both revisions hold no met5 in any signal net, and the SRAM macros have no met5
shape, so met5 carries nothing but the supply straps. Sign-off found no net above met4 and no supply
above met5 (runs S13 and S14). The abstract therefore blocks met1 to met4 over the whole die and
leaves met5 open apart from the supply pins.

Between two neighbouring straps on the regular pitch, 12.0 um of met5 is free. At the kit's met5
width and spacing of 1.6 um and its 3.4 um track pitch, each of these gaps takes two or three
wires running west to east, depending on where the chip's met5 tracks fall. The outermost VDD
straps leave narrower gaps. The south one leaves 6.22 um, which takes at most one wire, and the
north one leaves 4.18 um, which takes none. met5 is the top routing layer, so no wire can cross the
block from south to north, and every chip connection to the block ends at a pin on its edge.

A chip wire over the block is not part of the block's sign-off. Its coupling to the block's met4
wires below is small, since they cross at right angles, but the chip must extract and time those
wires with the block.

No cell row and no rail of the block reaches its die edge. The core is inset by 2.76 um at the
west and east and by one row at the south and north, and the met4 straps stop 2.48 um inside the
south and north edges. Only the pins and the met5 straps reach the edge.

Scan
====

Scan is full, with eight chains stitched by placement order in each revision. Chains 0 to 6 hold
core_clk flops and chain 7 the cap_clk flops, so no chain changes clock and none needs a lockup
latch. The scan ports are on the west edge, chain 7's included, although its flops lie in the
capture corridor.

.. list-table:: Scan chains of the routed netlists, run L13
   :header-rows: 1
   :widths: 12 16 22 22 14 14

   * - Chain
     - Clock
     - In
     - Out
     - Flops, first
     - Flops, narrow
   * - 0
     - core_clk
     - ``scan_in[0]``
     - ``scan_out[0]``
     - 1,212
     - 1,212
   * - 1
     - core_clk
     - ``scan_in[1]``
     - ``scan_out[1]``
     - 1,212
     - 1,212
   * - 2
     - core_clk
     - ``scan_in[2]``
     - ``scan_out[2]``
     - 1,213
     - 1,213
   * - 3
     - core_clk
     - ``scan_in[3]``
     - ``scan_out[3]``
     - 1,212
     - 1,212
   * - 4
     - core_clk
     - ``scan_in[4]``
     - ``scan_out[4]``
     - 1,213
     - 1,213
   * - 5
     - core_clk
     - ``scan_in[5]``
     - ``scan_out[5]``
     - 1,212
     - 1,212
   * - 6
     - core_clk
     - ``scan_in[6]``
     - ``scan_out[6]``
     - 1,213
     - 1,213
   * - 7
     - cap_clk
     - ``scan_in[7]``
     - ``scan_out[7]``
     - 196
     - 196

The lengths are traced from each routed netlist by ``scripts/scan_chains.py``, and the scan flush
(``make scan-flush``) shifts a signature through every chain of both routed netlists at 25 MHz and
sees it at each scan output after exactly its chain's length. No chain inverts. A full load takes
as many shift cycles as the longest chain has flops, here 1,213, or about 48.5 us at 25 MHz.

In release 1.1 the ECO's new flop joins chain 2 of each outline, which then holds 1,214 flops, so a
full load takes 1,214 shift cycles. The other chains keep the lengths in the table, and ``make
eco-checks`` flushes all eight chains of both ECO netlists.

``test_mode`` must be 1 for the whole test and 0 in functional operation. It makes both resets
bypass their synchronizers, so the reset pins reach the flops directly. ``scan_en`` selects the
scan inputs of every flop and enables every clock gate, so every gated flop is clocked during
shift. Both clocks must run during shift, since chain 7 is on cap_clk. In functional operation
``scan_en`` must be held at 0.

The two revisions hold the same flops, but their chains visit them in a different order. Test
patterns must therefore be made from each revision's own routed netlist. No patterns have been
made yet, and the flush shows only that every chain shifts.

Open items and limitations
==========================

Release 2.1 lists these items in ``signoff/pending``, which the README gives with their figures:
sign-off's gate-level runs from an all-ones start (a fault of the sign-off simulation, with ``make
gatesim`` in its place), the clock report's latest sink against 15% over the shortest insertion
delay, 2.587 ns (2.809 ns in the first outline and 2.823 ns in the narrow one, each row opening the
bound up to its figure; design review DR51), and the SRAM inputs on a macro side that faces the core's edge, each
named with its figure, up to 0.1368 ns of slew at ss against 0.1 ns (specification, section SRAM
inputs). The limitations below remain in both revisions, and
none of them changes a pin, a budget or a feed point. Rows whose source is a release 1.0 run keep
release 1.0's figures; release 2.1's sign-off catches 27 of 30 mutants in all and 16 of 20 control
mutants (runs S39 to S42), and the classifier's unit bench catches the fourth control survivor.

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - Item
     - Figure or cause
     - Source
   * - surviving mutants
     - Mutants 9, 109 and 110 survive the bench, and their proofs stopped undecided after
       1,800 s, so they still count as survivors. Mutant 111 survives the bench too but is proved
       invisible at the ports. Sign-off catches 29 of 30 mutants in all and 17 of 20 control
       mutants.
     - runs P1 to P5, S13 and S14
   * - classification
     - An interferer at the own packet's position is taken for the own packet, with the resolved
       bit set (the design review, row DR19). When an interferer's short segment has no peak among
       the four largest, its tone can be rebuilt over the whole window, and the cancellation then
       stops at about -8 dB (row DR27). The specification, sections Ownership and decision and
       Reconstruction, describes both cases. A packet whose start has a fraction of a sample also
       steps in phase at its chirp's frequency wrap, which the block neither removes nor
       rebuilds. Near half a sample a lone packet's peak then falls in a neighbour bin for up to
       48% of the symbol values, and the cancellation of such an interferer can add energy
       instead of removing it (the specification, section Tone offsets).
     - design review
   * - hand-off timing
     - The delivered views give sign-off's worst slacks within 1.2 ps in sign-off's timer (runs H2
       and M13).
       Another timer may read them a few picoseconds apart: the router's gave the narrow outline's
       slow-corner setup 2.3 ps under sign-off's, and on release 2.0's earlier narrow views took
       another capture register as the input budgets' reference (5.5 ps of hold at ss).
     - run H2
   * - SRAM views
     - The macros have typical Liberty views only, so SRAM timing, the power and the IR drop are
       estimates. Their LEFs give the inputs no gate area, so the layout and sign-off's antenna
       check assume 0.06 um2 of gate on every macro input.
     - the kit
   * - global route of the narrow outline
     - 6% of the die is flagged above 115% of capacity, up to 140%, at the mouths of the queue
       macros' channels. The detailed route closes with no violation, and sign-off's routing,
       DRC and LVS checks pass.
     - run L13
   * - DRC and LVS
     - DRC ran without the density rules and without Magic's rules, and both take the SRAMs as
       black boxes.
     - runs S13 and S14

Layout figures come from run L13, the flow of both outlines from the netlist of the second freeze,
and sign-off figures from runs S13 (first outline) and S14 (narrow outline). The runs and their
records are in ``runs/``.
