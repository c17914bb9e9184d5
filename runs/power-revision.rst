============================
Power revision (release 2.0)
============================

Release 2.0 gates the clock of every SRAM port and of every large group of free registers that
loads rarely in the workload. Before the RTL changes we surveyed release 1.2's netlist of the first
outline by the workload's activity and estimated what those gates save. Every figure below is an
estimate from the typical Liberty, and the macros have no other.

.. list-table:: Runs of this record
   :header-rows: 1

   * - Run
     - What was run
     - Outcome
   * - W1
     - ``make VARIANT=base SURVEY_NETLIST=RELEASE/6_eco.v SURVEY_RUN=RELEASE_SIGNOFF register-survey``,
       where ``RELEASE`` holds a copy of release 1.2's routed first outline and
       ``RELEASE_SIGNOFF`` a copy of its sign-off run folder (run S25's layout)
     - tables below, 6 s
   * - W2
     - the same for the narrow outline, with ``VARIANT=narrow`` and the narrow copies
     - the same groups, totals below, 6 s
   * - W3
     - the target without a netlist, with an empty activity file, with the narrow outline's
       activity on the first outline's netlist, and with a run folder that has no
       ``report.json``
     - all four fail on the missing input, 1 to 7 s

The inputs are copies of release 1.2's routed netlist (``6_eco.v``) and of the sign-off run of
that layout, whose ``power_mw`` is 109.53 mW (108.18 mW in the narrow outline). The RTL lines
below are those of the current sources, which already hold release 1.1's contested-peak rule.

Estimate before the change
==========================

Free registers
--------------

A free register is a flop whose clock comes from core_clk without passing one of the five unit
gates. Of the 8,683 flops, 6,065 sit behind a unit gate, 196 are on cap_clk and 2,422 are free.

``scripts/register_survey.py`` finds a flop's load enable in the netlist. It builds the truth table
of the logic in front of D over the nets at its edge and takes the condition under which D does
not simply keep Q. A net whose one value always keeps Q, in at least half of a register's flops, is
that register's enable. The script also reads the condition of every nonblocking assignment in the
RTL, so registers whose enable is the same RTL expression in one instance form one group even
where synthesis left no single net for it (a counter's bits, for example). The share of the
workload in which the enable is high comes from sign-off's activity. Where the RTL registers the
enable unchanged (``write_enable``, ``read_enable``, ``descriptor_push`` and the like), that copy
gives the share a cycle late. Otherwise the enable's net gives it, and where there is no single net
the union of the enable's prime implicants bounds it.

Of the free flops, 1,746 load under an enable. The other 676 have none, and load in every cycle
or count. The groups of 8 flops or more are below. A group qualifies with at least 16 flops and its
enable high in at most half of the cycles, and 27 groups of 1,385 flops in all do.

.. list-table:: Free registers by load enable, groups of 8 flops or more (W1)
   :header-rows: 1
   :widths: 6 12 30 40 8 6

   * - Flops
     - Instance
     - Registers (flops)
     - Enable in the RTL (file and lines)
     - High
     - Qualifies
   * - 134
     - ``u_classifier``
     - ``segment0_bin`` (9), ``segment0_fraction`` (6), ``segment0_length`` (10), ``segment0_peak``
       (32), ``segment0_start`` (9), ``segment1_bin`` (9), ``segment1_fraction`` (6),
       ``segment1_length`` (10), ``segment1_peak`` (32), ``segment1_start`` (9),
       ``segment_count`` (2)
     - ``state == PLAN_SEGMENTS`` (classifier.sv 753)
     - 0.0008
     - yes
   * - 81
     - ``u_result_queue``
     - ``write_address`` (8), ``write_data`` (64), ``write_pointer`` (9)
     - ``write_any`` (result_queue.sv 108, 116)
     - 0.0010
     - yes
   * - 65
     - ``u_result_queue``
     - ``out_data`` (64), ``out_valid`` (1)
     - ``out_load`` (result_queue.sv 194, 202)
     - 1.0000
     - no
   * - 65
     - ``u_result_queue``
     - ``port_data`` (64), ``port_valid`` (1)
     - ``port_load`` (result_queue.sv 236, 245)
     - 1.0000
     - no
   * - 64
     - ``u_result_queue``
     - ``buffer_word[0]`` (64)
     - ``from_buffer || (read_stage2 && !(out_load && buffer_count == 2'd0) && arriving_slot ==
       0)`` (result_queue.sv 205, 209, 210)
     - at most 0.0000
     - yes
   * - 64
     - ``u_result_queue``
     - ``buffer_word[1]`` (64)
     - ``from_buffer || (read_stage2 && !(out_load && buffer_count == 2'd0) && arriving_slot ==
       1)`` (result_queue.sv 205, 209, 210)
     - at most 0.0000
     - yes
   * - 64
     - ``u_result_queue``
     - ``buffer_word[2]`` (64)
     - ``read_stage2 && !(out_load && buffer_count == 2'd0) && arriving_slot == 2``
       (result_queue.sv 209, 210)
     - 0.0000
     - yes
   * - 64
     - ``u_result_queue``
     - ``skid_data`` (64)
     - ``skid_load`` (result_queue.sv 248)
     - 0.0000
     - yes
   * - 61
     - ``u_ingress``
     - ``arriving_descriptor`` (61)
     - ``descriptor_accept`` (window_ingress.sv 80)
     - 0.0005
     - yes
   * - 61
     - ``u_ingress``
     - ``bank_descriptor[0]`` (61)
     - ``sample_take && window_start && descriptor_matched && fill_bank == 0`` (window_ingress.sv
       317, 318)
     - 0.0002
     - yes
   * - 61
     - ``u_ingress``
     - ``bank_descriptor[1]`` (61)
     - ``sample_take && window_start && descriptor_matched && fill_bank == 1`` (window_ingress.sv
       317, 318)
     - 0.0002
     - yes
   * - 61
     - ``u_ingress``
     - ``descriptor_entry[0]`` (61)
     - ``descriptor_pop == 2'd1 || descriptor_pop == 2'd2 || (descriptor_push &&
       descriptor_remaining == 0)`` (window_ingress.sv 104, 108, 111, 112)
     - 0.0005
     - yes
   * - 61
     - ``u_ingress``
     - ``descriptor_entry[1]`` (61)
     - ``descriptor_pop == 2'd1 || (descriptor_push && descriptor_remaining == 1)``
       (window_ingress.sv 104, 111, 112)
     - at most 0.0154
     - yes
   * - 61
     - ``u_ingress``
     - ``descriptor_entry[2]`` (61)
     - ``descriptor_push && descriptor_remaining == 2`` (window_ingress.sv 111, 112)
     - at most 0.0139
     - yes
   * - 60
     - ``u_classifier``
     - ``window_channel`` (4), ``window_fractional`` (1), ``window_last`` (1), ``window_packet``
       (8), ``window_sf`` (4), ``window_symbol`` (12), ``window_time`` (20),
       ``window_tone_offset`` (10)
     - ``update_start`` (classifier.sv 84)
     - 0.0005
     - yes
   * - 58
     - ``u_ingress``
     - ``staged_fields[1]`` (24), ``staged_fields[2]`` (24), ``staged_tag`` (8),
       ``staged_sf_error`` (1), ``staged_tag_error`` (1)
     - ``sample_take`` (window_ingress.sv 417)
     - 0.2456
     - yes
   * - 42
     - ``u_ingress``
     - ``buffer_data`` (41), ``buffer_valid`` (1)
     - ``buffer_load`` (window_ingress.sv 152, 162)
     - 1.0000
     - no
   * - 42
     - ``u_ingress``
     - ``sample_write_bank`` (1), ``sample_write_data`` (32), ``sample_write_address`` (9)
     - ``write_sample`` (window_ingress.sv 334, 342)
     - 0.2456
     - yes
   * - 41
     - ``u_ingress``
     - ``skid_data`` (41)
     - ``skid_load`` (window_ingress.sv 165)
     - 0.0000
     - yes
   * - 36
     - ``u_config_port``
     - ``reply_data`` (32), ``reply_type`` (4)
     - ``reply_load`` (config_port.sv 344)
     - 0.0005
     - yes
   * - 36
     - ``u_config_port``
     - ``reply_opcode`` (4), ``reply_sequence`` (16), ``reply_address`` (8), ``request_address``
       (8)
     - ``header_take`` (config_port.sv 213, 339)
     - 0.0005
     - yes
   * - 35
     - ``u_ingress``
     - ``error_entry[0]`` (35)
     - ``(orphan_stored[0] && error_write_pointer == 0) || (orphan_stored[1] &&
       error_write_pointer + 2'd1 == 0) || (window_stored && error_write_pointer + staged_orphans
       == 0)`` (window_ingress.sv 475 to 482)
     - 0.0000
     - yes
   * - 35
     - ``u_ingress``
     - ``error_entry[1]`` (35)
     - the same with ``== 1``
     - 0.0000
     - yes
   * - 35
     - ``u_ingress``
     - ``error_entry[2]`` (35)
     - the same with ``== 2``
     - 0.0000
     - yes
   * - 35
     - ``u_ingress``
     - ``error_entry[3]`` (35)
     - the same with ``== 3``
     - 0.0000
     - yes
   * - 34
     - ``u_config_port``
     - ``buffer_data`` (33), ``buffer_valid`` (1)
     - ``buffer_load`` (config_port.sv 80, 89)
     - 0.9988
     - no
   * - 33
     - ``u_config_port``
     - ``skid_data`` (33)
     - ``skid_load`` (config_port.sv 92)
     - 0.0004
     - yes
   * - 32
     - ``u_classifier``
     - ``table_read_data`` (32)
     - ``state == ACCESS`` (classifier.sv 366)
     - 0.0003
     - yes
   * - 29
     - ``u_classifier``
     - ``owner_boundary`` (9), ``owner_delta`` (5), ``owner_full`` (5), ``owner_head`` (5),
       ``owner_tail`` (5)
     - ``nearest_active && nearest_candidate && nearest_distance[0] < best_distance[0]``
       (classifier.sv 605)
     - 0.0005
     - yes
   * - 24
     - ``u_ingress``
     - ``staged_fields[0]`` (24)
     - ``sample_take || release_due`` (window_ingress.sv 414)
     - 0.2456
     - yes
   * - 17
     - ``u_result_queue``
     - ``read_address`` (8), ``read_pointer`` (9)
     - ``read_request`` (result_queue.sv 165)
     - 0.0010
     - yes
   * - 12
     - ``u_ingress``
     - ``release_count`` (12)
     - ``release_restart || release_wait`` (window_ingress.sv 189, 191)
     - at most 0.0029
     - no
   * - 9 each
     - ``u_classifier``
     - ``best_distance[k]`` (5) and ``best_entry[k]`` (4), for k from 0 to 3
     - ``(state == DECIDE_SCAN && scan_index == 4'd0) || (nearest_active && nearest_candidate &&
       nearest_distance[k] < best_distance[k])`` (classifier.sv 594, 598)
     - 0.0013 to 0.0017, or no figure
     - no
   * - 9
     - ``u_classifier``
     - ``cancel`` (1), ``passes_used`` (2), ``reported_peak`` (2), ``resolved`` (1),
       ``second_peak`` (2), ``second_peak_seen`` (1)
     - ``state == DECIDE_OWNERS`` (classifier.sv 684)
     - 0.0008
     - no
   * - 9
     - ``u_ingress``
     - ``last_index`` (9)
     - ``sample_take && window_state == WINDOW_START`` (window_ingress.sv 288, 290)
     - 0.0005
     - no
   * - 9
     - ``u_ingress``
     - ``sample_index`` (9)
     - ``sample_take && (window_state == WINDOW_START || window_state == WINDOW_FILL)``
       (window_ingress.sv 288, 290, 297)
     - at most 1.0
     - no
   * - 9
     - ``u_sequencer``
     - ``sweep_read_address`` (9)
     - ``state == SWEEP_ARM || state == SWEEP || (state == SETUP && setup_done)``
       (pass_sequencer.sv 199, 211, 212, 220)
     - at most 1.0
     - no

The narrow outline (W2) gives the same groups, shares and verdicts, except for the bound
on ``release_count`` (0.0043). Its ``read_pointer`` flops share a hold net that is high 28% of the
time, while ``read_enable`` gives 0.1%, and the script reports such a difference whenever a copy
and a net disagree.

The largest free registers without a load enable are the read data registers beside the macros
(``p1_read_data``, 32 flops in each of the eight wrappers), the classifier's ``tick_count`` and
``tick_last`` (24 each) and the eight event counters of the configuration port (``counter``, 16
each, config_port.sv 297). The counters keep their value in most cycles, but through their adders
and not through an enable.

Savings
-------

A gated flop stops its clock pin's internal power and its share of the three tree stages above it
(leaf inverter, group inverter and head, each cell's power from sign-off divided by its sinks) in
every cycle in which its gate is closed. Each gate costs its clock pin's internal power and input
load in every cycle. The gate is ``sdlclkp_2``, the size most used in release 1.2, at 3.31 uW. A
free flop's clock pin takes 3.48 uW on average and its share of the tree 1.93 uW.

A port gate is open in the access cycle and the cycle after it (design review, row DR-Q1). The
activity gives each ``csb`` pin's share and toggle rate but not the share of cycles that follow an
access. A port goes idle once for each falling edge of its enable, so the gate is open in at most
the selected share plus half the toggles per cycle, and exactly that when the enable changes at
most once in a cycle. A macro clock pin takes 13.81 pJ per edge on a 512x32 macro and 9.59 pJ on a
256x32 one, whatever ``csb`` is. The 16 registered enable copies in the wrappers are counted as
free flops that load in every cycle (0.087 mW).

.. list-table:: SRAM port gates, estimate from the typical Liberty (W1, mW)
   :header-rows: 1

   * - Ports
     - Selected
     - Gate open, at most
     - Clock pins, ungated
     - Saved
   * - ``u_work_bank0`` to ``3``, port 0
     - 61.4%
     - 71.6%
     - 9.392
     - 2.711
   * - ``u_work_bank0`` to ``3``, port 1
     - 51.4%
     - 51.7%
     - 9.392
     - 4.579
   * - ``u_sample_bank0``, ``1``, both ports
     - 20.5%
     - 20.5%
     - 9.392
     - 7.572
   * - ``u_queue_low``, ``u_queue_high``, both ports
     - 0.1%
     - 0.2%
     - 6.520
     - 6.612
   * - all 16, less the enable copies
     -
     -
     - 34.696
     - 21.388

.. list-table:: Estimated saving by change, typical Liberty (W1, mW)
   :header-rows: 1

   * - Change
     - Flops
     - Gate closed
     - Saved
   * - 16 SRAM port gates with their enable copies
     -
     -
     - 21.388
   * - ``segment0_*``, ``segment1_*``, ``segment_count``
     - 134
     - 99.9%
     - 0.714
   * - ``write_address``, ``write_data``, ``write_pointer``
     - 81
     - 99.9%
     - 0.482
   * - ``buffer_word[0]``
     - 64
     - 100.0%
     - 0.320
   * - ``buffer_word[1]``
     - 64
     - 100.0%
     - 0.328
   * - ``buffer_word[2]``
     - 64
     - 100.0%
     - 0.327
   * - result queue ``skid_data``
     - 64
     - 100.0%
     - 0.324
   * - ``arriving_descriptor``
     - 61
     - 100.0%
     - 0.343
   * - ``bank_descriptor[0]``
     - 61
     - 100.0%
     - 0.302
   * - ``bank_descriptor[1]``
     - 61
     - 100.0%
     - 0.303
   * - ``descriptor_entry[0]``
     - 61
     - 100.0%
     - 0.306
   * - ``descriptor_entry[1]``
     - 61
     - at least 98.5%
     - 0.299
   * - ``descriptor_entry[2]``
     - 61
     - at least 98.6%
     - 0.303
   * - ``window_*``
     - 60
     - 100.0%
     - 0.307
   * - ``staged_fields[1]``, ``staged_fields[2]``, ``staged_tag``, ``staged_sf_error``,
       ``staged_tag_error``
     - 58
     - 75.4%
     - 0.215
   * - ``sample_write_bank``, ``sample_write_data``, ``sample_write_address``
     - 42
     - 75.4%
     - 0.166
   * - ingress ``skid_data``
     - 41
     - 100.0%
     - 0.209
   * - ``reply_data``, ``reply_type``
     - 36
     - 100.0%
     - 0.175
   * - ``reply_opcode``, ``reply_sequence``, ``reply_address``, ``request_address``
     - 36
     - 100.0%
     - 0.172
   * - ``error_entry[0]``
     - 35
     - 100.0%
     - 0.174
   * - ``error_entry[1]``
     - 35
     - 100.0%
     - 0.180
   * - ``error_entry[2]``
     - 35
     - 100.0%
     - 0.175
   * - ``error_entry[3]``
     - 35
     - 100.0%
     - 0.177
   * - configuration port ``skid_data``
     - 33
     - 100.0%
     - 0.156
   * - ``table_read_data``
     - 32
     - 100.0%
     - 0.167
   * - ``owner_*``
     - 29
     - 99.9%
     - 0.140
   * - ``staged_fields[0]``
     - 24
     - 75.4%
     - 0.089
   * - ``read_address``, ``read_pointer``
     - 17
     - 99.9%
     - 0.115
   * - 27 register groups
     - 1,385
     -
     - 6.971
   * - all changes
     -
     -
     - 28.359

The port gates alone would bring the first outline to 88.14 mW, close to the 88.3 mW that the plan
expected, and the register groups take about 7 mW more.

.. list-table:: Sign-off's figures of release 1.2 and the estimate for release 2.0, typical Liberty (mW)
   :header-rows: 1

   * - Figure
     - First, release 1.2
     - First, estimate (W1)
     - Narrow, release 1.2
     - Narrow, estimate (W2)
     - Goal
   * - ``power_mw``
     - 109.53
     - 81.18
     - 108.18
     - 79.88
     - at most 90.0
   * - ``macro_power_mw``
     - 54.85
     - 33.67
     - 54.86
     - 33.68
     - at most 35.0
   * - ``clock_power_mw``
     - 13.60
     - 10.97
     - 13.38
     - 10.80
     - no higher than release 1.2's
   * - ``sequential_power_mw``
     - 24.39
     - 19.84
     - 24.35
     - 19.80
     -

What the estimate leaves out
----------------------------

Nothing was simulated or laid out. The estimate rests on release 1.2's netlist and its workload
activity, so the following are not in it:

- The macros' clock energy comes from their typical Liberty, which does not depend on ``csb``.
- The shares are the workload's. Its result stream is always ready and it sends no error record,
  so the skid, read-ahead and error registers never load here. Under back-pressure or errors they
  would.
- The logic that computes an enable which no single net holds today (``buffer_word``,
  ``descriptor_entry`` and ``error_entry``), and the power of every gate's enable pin.
- The load multiplexers in front of gated flops, which synthesis may then remove, and any other
  change of the logic.
- The tree under each new gate is costed at the per-sink share of release 1.2's tree. A rebuilt
  tree clusters the sinks differently, and the wire from a tap to each new gate is not counted.
- Leakage of the new cells.

The read data registers beside the macros load in every cycle, though new data arrives only in
the cycle after a read. Loaded under the wrapper's registered port 1 enable, they would form
groups of 32 flops that are idle in about 80% of the cycles in the sample banks, 48% in the work
banks and nearly always in the queue, worth about 1 mW. That is not a load enable in today's RTL,
so the rule leaves them out, and whether every reader of ``p1_read_data`` takes it only after a
read was not checked.

Chip-select paths with a gate at the head (G1)
----------------------------------------------

A port gate stands where release 1.2 has the macro pin's head, so its latch sees the clock three
stages (head, group inverter, leaf) before the macro pin does, and its setup at ss is larger than
the macro's 0.10 ns for ``csb`` (design review, row DR-Q4). ``make gate-budget`` (run G1, on a
copy of release 1.2's routed first outline and its ss extraction) reads every chip-select path at
ss and subtracts from its slack the clock's arrival difference between the head's input and the
macro pin, and the difference between ``sdlclkp_4``'s setup (from the slow Liberty at the path's
slew at ``csb`` and the head's clock slew) and the macro's setup.

.. list-table:: Chip-select slack at ss_100C_1v60, release 1.2's first outline (G1, ns)
   :header-rows: 1

   * - Port
     - Slack at ``csb``
     - Head to macro pin
     - Gate setup
     - Slack at the gate
   * - ``u_queue_high`` port 1 (worst)
     - 4.429
     - 0.915
     - 0.225
     - 3.392
   * - ``u_sample_bank0`` port 0
     - 5.050
     - 0.919
     - 0.221
     - 4.014
   * - ``u_sample_bank1`` port 0
     - 5.875
     - 0.906
     - 0.194
     - 4.879
   * - the other 13 ports
     - 7.67 to 10.00
     - 0.81 to 1.02
     - 0.21 to 0.30
     - 6.53 to 8.93

The head reaches the macro pin 0.81 to 1.02 ns ahead of it, and the gate's setup is 0.19 to 0.30 ns
at these slews, so a path loses 1.0 to 1.3 ns, as the review expected. Every enable keeps more than
3.3 ns, so none is computed a cycle earlier. The sample banks' port 0 enable, which the top level
computes combinationally from the ingress write and the reconstructor's write-back, keeps 4.0 ns.
The OR with the registered enable copy in front of each gate adds one cell, about 0.2 ns at ss,
which these figures do not hold. The 16 heads of release 1.2 are delay buffers (``clkdlybuf4s15_2``
on ten ports and ``clkdlybuf4s25_2`` on six) over a ``clkinv_16`` group inverter and a ``clkinv_4``
leaf; the gate heads can't delay as much, which the tree's balance has to make up in the group
inverter.

The RTL change
==============

The RTL was frozen twice. The first freeze (commit 93bdc79) gated the 16 SRAM ports and the 27
qualifying groups. Each port gate is open in the access cycle and the cycle after it, from a copy
of the port's enable registered in the wrapper (design review, row DR-Q1). Each group keeps its
load enable in the RTL, and its gate's enable is that same signal. The arrays whose entries got
gates of their own are packed, because sign-off's mutant prover took the unpacked ones for memories
with a write port on each gated clock and could not model them.

The second freeze (commit 8fda7a4) sets the wrappers' enable copies from the core reset
asynchronously. In the first freeze the copies took the reset through their data input, so that
the gates run in reset, and the synchronized reset reached ``u_sample_bank0``'s copy in the narrow
outline 0.002 ns after its setup (run P30, sign-off -0.004 ns). No other path changes.

``make synth`` gives 51,396 cells, 8,700 of them registers, for the second freeze, against
51,139 cells and 8,683 registers for release 1.0's RTL (51,388 and 51,131 after the scan swap).
The 16 port gates and 27 group gates add 43 ``sdlclkp_4`` to the five unit gates, and the 16
enable copies add 16 registers. The first freeze's netlist had only 51,099 cells (530,003 um2 at
freeze), because synthesis estimated the late reset path of the enable copies 1.6 ns over the
period and then relaxed the whole clock. The second freeze's netlist meets the clock by
synthesis's estimate and takes 531,670 um2 at freeze, 0.37% more than release 1.0's 529,729 um2.
That gives 43.32% and 48.18% in the fixed dies, so the floorplan check's narrow window is
restated around 48.18% (design review, row DR-Q3).

.. list-table:: Function of the frozen RTL (second freeze)
   :header-rows: 1

   * - Check
     - Outcome
   * - Locked testbench, 12 runs (sign-off ``bench``)
     - all pass, pass of 1,242 cycles
   * - Sign-off mutants
     - 27 of 30 caught (90%, one proved equivalent), 17 of 20 in control (five proved equivalent,
       one set aside)
   * - Sign-off coverage
     - lines 98.402% (2,093 of 2,127), branches 94.908% (1,137 of 1,198)
   * - ``make release-equiv``
     - release 2.0 equal to release 1.1 at every port and macro pin with every gate passing its
       clock (1,226 partitions, 91 s), and 43 gate rules proved
   * - Unit benches, wrapper bench and its two faults, ingress mutant
     - all pass, each fault fails as it must

Release 1.1's coverage was 98.4% of lines and 97.2% of branches (run S18). The branches fall by 2.3
points because each of the 27 gated groups keeps its ``if`` on the load enable, whose implicit
else arm runs only when the gate is forced open in scan shift, which the testbench does not play.
The lines stay level with release 1.1's to 0.01 points: the ingress skid register, which the
workload never loads, now sits in a block of its own on its gated clock, and that block's line is
counted as not reached. This is listed as a miss of the release's coverage target.

Mutants 3 and 18 of the draw are new survivors in the ingress error entries. The ingress unit bench
now plays every error group at each of the four write positions and kills mutant 3 (``make
ingress-mutants-fails``). Mutant 18 inverts the clock of entry 3's gate, so the entry loads the same
value half a cycle early; that shows on ``error_record`` only while ``error_record_valid`` is low, so
no bench that reads records at their transfers can catch it, and it stays a listed survivor. The second
freeze's draw (runs S31 to S36) numbers it 17, and its patch keeps the first freeze's number 18.

The core_clk tree
=================

Release 1.2's tree on the new netlist (trial X1, tree stage only) balanced 141 heads on 2.818 ns on
placement estimates with -0.137 ns of setup at that stage, and its root still drove 1.5 mm of
trunk to the four hubs at 0.54 to 0.59 ns of slew. Three ways of splitting the root's load were
tried in trials X2 to X11 on the first outline:

* Two or four root inverters on the pin's net. The pin's specified ``buf_2`` then drives every root
  input, and the latest head's target rose from 2.716 ns to 3.000 ns with two and 3.520 ns with
  four, which leaves no room under 3.0 ns. Dropped.
* The hubs in the pin's channel under ``u_queue_low``: the root's slew fell to 0.346 ns, but the
  hubs' wires then crossed the channel's congestion and setup fell to +0.043 ns (X2).
* The hubs beside the first macro east of the pin, the branches placed by the reach rule of the
  specification's section Clocking: the root drives about 0.5 mm, and the trunk's worst stage came
  to 0.32 ns (X9, 2.654 ns latest sink, +0.205 ns setup).

The third was kept. On the whole netlist of the second freeze (runs P31 and P32), two taps that
drive many gate copies passed 0.35 ns (0.36 to 0.38 ns), and the narrow outline's latest sink
reached 3.046 ns. Release 1.2's topology with the port gates (run T7) was tried again on the same
netlist for comparison: its root reached 0.57 ns, six trunk stages failed, the first outline's
latest sink reached 3.165 ns and setup fell to +0.099 and +0.073 ns. Run T8 then limited each tap
to 12 heads, with a second tap where an area has more: both outlines met 3.0 ns (2.858 and 2.841
ns), and one branch that drives a second tap stayed over 0.35 ns (0.358 and 0.387 ns). Run T9 is
T8 with the last repair round's setup margin raised to the specification's +0.15 ns.

.. list-table:: core_clk trees on the frozen netlist, clock report and sign-off (``--only clocks,slack,power``)
   :header-rows: 1

   * - Run
     - Tree
     - Latest sink at ss (ns)
     - Trunk stages over 0.35 ns
     - Skew (ns, sign-off)
     - Setup (ns, sign-off)
     - Clock power (mW)
     - Power (mW)
   * - P32, first
     - hubs beside the macro
     - 2.860
     - 2 (0.393, 0.361)
     - 0.628
     - +0.219
     - 11.65
     - 81.64
   * - P31, narrow
     - hubs beside the macro
     - 3.046
     - 2 (0.376, 0.370)
     - n/a
     - n/a
     - n/a
     - n/a
   * - T7, first / narrow
     - release 1.2's topology with port gates
     - 3.165 / 2.945
     - 6 / 4 (root 0.571 / 0.558)
     - 0.576 / 0.423
     - +0.099 / +0.073
     - 11.82 / 11.50
     - 82.65 / 81.40
   * - T8, first / narrow
     - hubs beside the macro, at most 12 heads a tap
     - 2.858 / 2.841
     - 1 / 1 (0.358 / 0.387)
     - 0.578 / 0.586
     - +0.230 / +0.238
     - 11.82 / 11.75
     - 81.26 / 81.88

Every tree misses release 1.2's skew (0.327 and 0.340 ns). The register sinks' spread is about
0.25 ns between the 5th and 95th percentiles, as in release 1.2, but both tails grew: the earliest
registers are those of the gated groups near the pin (the result queue and the transform's
twiddle registers), whose gate heads can't be slowed further than ``sdlclkp_1`` into the slowest
group inverter allows, and the latest are the reconstructor's and the sample banks' read registers
in the east, whose routed branches come out about 0.4 ns later than the placement estimates that
balanced them.

A fourth tree (run T10)
-----------------------

Run A1's analysis (``make clock-heads``) on T9's first outline put the cause in numbers. The
estimate's error below a head is small (0.04 ns mean, 0.02 ns sd), but the routed trunk comes
later than its placement estimate the farther its tap is: the error at a head's clock input is
0.41 times the estimated arrival there, less 0.43 ns, with a residual of 0.02 ns (0.107 ns at the
taps beside the pin, 0.235 ns at the farthest). The clock wire figures of the estimate do not move
that error, since the trunk is priced by its routing layers. The balance therefore held the near
heads to a target that their routes then missed by 0.1 to 0.2 ns, and 80 of 197 heads stood more
than 0.08 ns early even on the estimate, at their slowest choice.

Run T10 keeps T9's plan and changes three things in the tree's stage: the balance judges each
head by its estimated latest sink plus 0.41 times the estimated arrival at its tap's net; a head
that is still more than 0.08 ns early gets a delay buffer between its tap and itself
(``clkbuf_1``, ``clkbuf_2``, ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` or ``clkdlybuf4s50_1``), and the
heads are balanced again; and a branch drives at most four taps, with a copy beside it on the same
hub for the rest. The trials on the way, both outlines each, with the clock report on their
layouts:

.. list-table:: Trials of run T10 (clock report, ss_100C_1v60; setup is the flow's last round's report)
   :header-rows: 1

   * - Trial
     - Change
     - Skew (ns)
     - Latest sink (ns)
     - Worst trunk stage (ps)
     - Setup (ns)
   * - T10a
     - trunk excess and delay cells, each delay timed with its head at the slowest choice; three
       taps a branch
     - not reported (layouts replaced before the report)
     - n/a
     - n/a
     - +0.050 / +0.207
   * - T10b
     - delays timed with each head at its fastest choice (72 and 29 heads took one, where T10a
       fitted 26 and 6)
     - 0.492 / 0.348
     - 2.855 / 2.736
     - 335.0 / 364.0 (two hubs over, each with a branch copy)
     - +0.290 / +0.209
   * - T10c
     - tree cells legal before the balance; four taps a branch; ``clkinv_8`` branch copies
     - 0.388 / 0.416
     - 2.947 / 2.932
     - 336.9 / 375.2 (the copy)
     - +0.264 / +0.256
   * - T10d
     - as T10c with ``clkinv_16`` copies
     - 0.316 / 0.340
     - 2.904 / 2.894
     - 329.5 / 331.8
     - +0.259 / +0.263

Legalizing the tree's cells before the balance mattered: on T10b's first outline the heads beside
the pin stood 0.08 to 0.1 ns earlier on the tree stage's saved layout than the balance had timed
them, because legalization moved them afterwards. In T10d, 111 heads of the first outline and 47
of the narrow one have a delay buffer (of 197 and 181), and the balance's own spread on its
estimates is 0.119 and 0.111 ns. On T10b's routed first outline the excess at a head's input
was again 0.40 times its estimated arrival, with a residual of 0.03 ns, so the rule held for a
tree that it had changed.

Sign-off of T10d (runs S33 and S34, ``--record``) met the skew goal in the first outline (0.316
ns) and missed the narrow one's by 1.1 ps (0.3411 ns), and found two faults that the flow's
reports had not: in the first outline the last repair round's reroute took a data net of the
twiddle registers round the pin's channel, about 1.5 mm for 0.15 mm, to 0.852 ns of slew at a
buffer's input (limit 0.75 ns), and in the narrow outline the router's access to a flop's
``SET_B`` pin put its via's contact against the cell's own, a contact longer than 0.17 um (two
``ct.1_b`` faults). A round's
reroute is judged only by the next round, so the flow now runs a third round after the second
(``6_eco_second``, then ``6_eco``). It changed 2 cells and 5 nets in the first outline and 1 cell
and 3 nets in the narrow one, and the narrow outline's ``SET_B`` net was among them.

Run T10 is T10d with the third round, which ``make`` builds at commit 7471e99 from the
committed scripts at 6 threads, and runs S35 and S36 sign it off with ``--record``. Every check
but the gate-level runs from all ones (listed, ``tool:``) passes in the first outline, with all
its goals; the narrow outline adds its skew goal, 0.3411 ns against 0.340 ns.

.. list-table:: Sign-off of run T10 (S35 first, S36 narrow) against run T9 (S31, S32)
   :header-rows: 1

   * - Figure
     - T9 first
     - T10 first
     - T9 narrow
     - T10 narrow
   * - ``clock_skew_ns`` (goals 0.327 and 0.340)
     - 0.578
     - 0.315
     - 0.586
     - 0.341
   * - ``clock_latency_ns`` (mean at ss)
     - 2.672
     - 2.748
     - 2.651
     - 2.692
   * - ``port_skew_ns``
     - 0.391
     - 0.158
     - 0.394
     - 0.205
   * - ``clock_slew_ps`` (tt, limit 150)
     - 131.8
     - 139.7
     - 129.1
     - 126.7
   * - ``clock_power_mw``
     - 11.82
     - 12.35
     - 11.75
     - 11.76
   * - ``power_mw`` (goal 90.0)
     - 81.26
     - 82.19
     - 81.88
     - 81.24
   * - ``macro_power_mw`` (goal 35.0)
     - 33.69
     - 33.69
     - 33.68
     - 33.69
   * - ``setup_slack_ns`` (goal +0.15)
     - +0.247
     - +0.260
     - +0.238
     - +0.265
   * - ``hold_slack_ns``
     - +0.103
     - +0.097
     - +0.096
     - +0.096

The clock report on T10's layouts: latest sink 2.904 and 2.894 ns at ss (at most 3.0 ns), every
trunk stage within 0.35 ns (worst 329.4 and 331.8 ps, at the root), skew 0.316 and 0.340 ns on
its own tables. In the narrow outline the skew is set by one head: the sample banks' port 1 read
data registers in the north-east reach 2.894 ns, where 99.9% of the sinks are within 2.554 to
2.837 ns, and the earliest are peak search's registers. The delay buffers cost 0.53 mW of clock power in the first outline; the narrow
outline's total fell by 0.64 mW with its shorter wires (3.04 against 3.15 m).

The routed layouts of run T10, first and narrow outline (``build/flow/VARIANT/6_eco.png``, scaled);
run T9's are ``images/t9_base_route.png`` and ``images/t9_narrow_route.png``:

.. image:: images/t10_base_route.png

.. image:: images/t10_narrow_route.png

Runs S33 to S36 ran in a second checkout outside the project's folder, where sign-off finds no
lock to compare, so their ``lock`` check is not applicable; ``signoff lock`` in the project's
folder passes at the release commit (54 locked files, none changed). Sign-off's summary of run S35
(first outline), each check's first line; S36 gives the same lines for the narrow outline but for
``frozen``, which passes on the first outline's synthesized netlist, and ``goals``, OPEN at 7 of 8
on its skew::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 12 s
    PASS  structure    7 of 7 items passed, 37 s
    PASS  equiv        6 of 6 items passed, 133 s
    PASS  placement    4 of 4 items passed, 161 s
    PASS  antenna      1 of 1 items passed, 161 s
    PASS  crossings    7 of 7 items passed, 168 s
    PASS  grid         7 of 7 items passed, 247 s
    PASS  bench        16 of 16 items passed, 376 s
    PASS  parasitics   3 of 3 items passed, 382 s
    PASS  electrical   19 of 19 items passed, 383 s
    PASS  corners      12 of 12 items passed, 388 s
    PASS  slack        48 of 48 items passed, 390 s
    PASS  coverage     3 of 3 items passed, 405 s
    PASS  macros       11 of 11 items passed, 440 s
    PASS  exceptions   3 of 3 items passed, 518 s
    PASS  clocks       16 of 16 items passed, 518 s
    PASS  constrained  19 of 19 items passed, 518 s
    PASS  sdc          21 of 21 items passed, 518 s
    PASS  power        4 of 4 items passed, 537 s
    PASS  routing      6 of 6 items passed, 561 s
    OPEN  gatesim      0 of 24 items passed, 639 s
    PASS  ir           2 of 2 items passed, 658 s
    PASS  rtl          7 of 7 items passed, 790 s
    PASS  lvs          11 of 11 items passed, 799 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  drc          3 of 3 items passed, 1181 s
    N/A   levels       no macro is a hardened block with a gds and no netl...
    PASS  goals        7 of 7 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not co...
    SIGNOFF OPEN collision_resolver (not signed off): 27 passed; open: gatesim; not applicable: lock, frozen, rebuilt, levels, faults, record

Heads beside their groups (run T11)
-----------------------------------

``make clock-heads`` on T10's narrow outline (the layouts of release run M10) showed what
set its skew. From a head's clock input to its latest sink the routes missed the estimate by 0.04
ns on average in both outlines, and by 0.192 ns at one head, ``core_clk_head_20`` (``clkbuf_2``
into a ``clkinv_8`` group inverter with four leaves): 0.088 ns of it in the head's own stage and
0.072 ns in the group's. That head clocks the sample banks' port 1 read registers, the ten latest
sinks (2.837 to 2.894 ns; the next is 2.796 ns). The tree puts a head and its group inverter at one
point, the centre of the group's leaves, and this group's leaves stand on two sides of
``u_queue_high``'s macro, so the centre (1770, 853) lay inside the macro. Legalization took the
head 64 um west and the group inverter 72 um north, 141 um apart; no other head of either outline
stands more than 26 um from its group (25.5 um narrow, 23.3 um first). The head's weak cell then
drove a long wire round the macro's corner, which the placement estimate prices low.

Run T11 adds one rule to the tree stage: after the tree's cells are legalized, a head more than
50 um from its group inverter is put beside it, the cells are legalized again, and the balance
then times them where they stand. The rule fires for that head alone in the narrow outline and not
at all in the first, whose tree stage saves the same database byte for byte as T10's, so T10's
first outline and its sign-off (S35) stand. The narrow outline was built from its placement at 6
threads (11 min to the routed layout) and signed off with ``--record`` (run S37).

.. list-table:: Narrow outline, run T10 (S36) against run T11 (S37)
   :header-rows: 1

   * - Figure
     - T10 narrow
     - T11 narrow
   * - ``clock_skew_ns`` (goal 0.340)
     - 0.3411
     - 0.2903
   * - ``clock_latency_ns`` (mean at ss)
     - 2.692
     - 2.650
   * - ``port_skew_ns``
     - 0.205
     - 0.157
   * - ``clock_slew_ps`` (tt, limit 150)
     - 126.7
     - 128.9
   * - ``clock_power_mw`` (goal 13.38)
     - 11.76
     - 11.75
   * - ``power_mw`` (goal 90.0)
     - 81.24
     - 81.37
   * - ``macro_power_mw`` (goal 35.0)
     - 33.69
     - 33.69
   * - ``setup_slack_ns`` (goal +0.15)
     - +0.265
     - +0.211
   * - ``hold_slack_ns``
     - +0.096
     - +0.112

The clock report on T11's narrow layout gives the registers 2.516 to 2.806 ns at ss (mean 2.649
ns, 0.290 ns of skew), the macro pins 2.565 to 2.740 ns, the worst trunk stage 322.6 ps (at
``core_clk_hub_0_1``) and the leaves' worst slew 212.7 ps. The latest sink is now a register of the
reconstructor's complex multiplier, and the earliest one of peak search, as in T10. Setup at ss
fell to +0.211 ns, on a path from the classifier's state register to its entry registers (T10:
+0.265 ns, on the complex multiplier's sum); why the route lengthened that path was not looked
into, and it stays over the goal of +0.15 ns. Sign-off's
other figures of S37 equal S36's (mutants 17 of 20 with the same survivors, coverage 98.40% and
94.91%), and S37 ends FAIL only on the pending skew row, which nothing failed under any more and
which commit d2a00b0 retires, and OPEN on the gate-level runs from all ones (``tool:``).

The routed narrow layout of run T11 (``build/flow/narrow/6_eco.png``, scaled):

.. image:: images/t11_narrow_route.png

After the change
================

Run T9 is the layout of both outlines that ``make`` builds from the committed scripts, and runs
S31 and S32 sign it off with ``--record``. Sign-off measures power at tt_025C_1v80 on the
workload's activity of each final netlist, so the gates' savings below are its own figures.

.. list-table:: Sign-off's power by group, release 1.2 (S25, S26) and release 2.0 (S31, S32), mW
   :header-rows: 1

   * - Figure
     - First, 1.2
     - First, 2.0
     - Narrow, 1.2
     - Narrow, 2.0
   * - ``macro_power_mw`` (20 mW fixed allowance included)
     - 54.85
     - 33.69
     - 54.86
     - 33.68
   * - ``sequential_power_mw``
     - 24.39
     - 19.81
     - 24.35
     - 19.89
   * - ``clock_power_mw``
     - 13.60
     - 11.82
     - 13.38
     - 11.75
   * - ``combinational_power_mw``
     - 16.69
     - 15.94
     - 15.60
     - 16.55
   * - ``power_mw``
     - 109.53
     - 81.26
     - 108.18
     - 81.88

The macros gave 21.2 mW, as the estimate's 21.4 mW for the port gates planned. The registers and
the clock network together gave 6.4 mW (first outline) against the estimate's 7.0 mW for the
groups, and the total came 0.08 mW over the estimated 81.18 mW. The narrow outline came 2.0 mW
over its estimate of 79.88 mW, 0.95 mW of it in combinational power above release 1.2's narrow
layout. Both
outlines meet every power goal (90.0, 35.0 and no more than release 1.2's clock power), setup at
ss is +0.247 and +0.238 ns after power recovery, and hold +0.103 and +0.096 ns. Skew is 0.578 and
0.586 ns against release 1.2's 0.327 and 0.340 ns, and stays open (section The core_clk tree).

.. list-table:: Own checks on T9's layouts (run V2)
   :header-rows: 1

   * - Check
     - Outcome
   * - Floorplan, pin lists and routed keep-outs, both outlines, with their faults
     - pass; 43.32% and 48.18% at freeze
   * - Two-step equivalence of both routed netlists
     - equal; the fault test first failed on its expected reason, since the checker now stops
       at the register pairing without naming a register, and passes with that reason
   * - Scan flush, both outlines, with its fault
     - all eight chains flushed
   * - Clock report, both outlines, with its faults
     - first run lost its tables to a full disk; run again: latest sink 2.858 and 2.841 ns,
       trunk's worst stage 0.358 and 0.387 ns (listed), leaves 232 and 221 ps at ss
   * - Unit benches, wrapper and ingress fault tests, mutant proofs, release equivalence
     - pass
   * - Hand-off views and their checks, both outlines
     - pass
   * - ``make gatesim-ones``, both outlines, and its fault
     - all 12 runs pass from all ones in each outline (about 19 minutes an outline at 3 threads);
       the copy with the queue's port 0 gate on port 1's enable fails the smoke run

Sign-off's gate-level runs fail from the all-ones start in both outlines, at time zero, and pass
from its three random starts (72 of 72 runs in each outline, S32 and S31g; S31's own gatesim
check had met a full disk while it built the synthesized netlist's bench, so S31g ran that check
again). Each gated clock net is filled with ones before its first
evaluation, so it falls at time zero although the gate's clock is low, and the SRAM model then
compares its all-ones registers, a read and a write of address 255. A bench of the gating cell
alone shows the same falling edge in that simulator, and none on a plain or inverted clock. The
row stands in ``signoff/pending`` with a reason that starts with ``tool:``, and ``make
gatesim-ones`` stands in: every run of the testbench on each routed netlist from an all-ones start
in an event-driven simulation with the kit's cell models. With unit cell delays that simulation
failed the core reset run, because the reset then takes tens of nanoseconds through its buffer
tree and the bench checks the handshake right after the reset falls; without cell delays, as
sign-off runs, it passes.

Sign-off's summary of run S31 (first outline), each check's first line; run S32 gives the same
lines for the narrow outline, with its ``frozen`` check passing on the first outline's
synthesized netlist and its ``gatesim`` check at 0 of 24 items, since there the synthesized
netlist's runs also fail from ones. Both ran with the pending list of release 1.2, whose two power
rows the ``goals`` check then refused::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 1 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 14 s
    PASS  structure    7 of 7 items passed, 34 s
    PASS  equiv        6 of 6 items passed, 127 s
    PASS  placement    4 of 4 items passed, 146 s
    PASS  grid         7 of 7 items passed, 150 s
    PASS  crossings    7 of 7 items passed, 173 s
    PASS  antenna      1 of 1 items passed, 224 s
    PASS  power        4 of 4 items passed, 468 s
    PASS  coverage     3 of 3 items passed, 491 s
    PASS  electrical   19 of 19 items passed, 494 s
    PASS  parasitics   3 of 3 items passed, 494 s
    PASS  corners      12 of 12 items passed, 495 s
    PASS  slack        48 of 48 items passed, 496 s
    PASS  bench        16 of 16 items passed, 505 s
    PASS  exceptions   3 of 3 items passed, 762 s
    PASS  constrained  19 of 19 items passed, 763 s
    PASS  clocks       16 of 16 items passed, 763 s
    PASS  sdc          21 of 21 items passed, 763 s
    PASS  lvs          11 of 11 items passed, 846 s
    PASS  macros       11 of 11 items passed, 920 s
    PASS  drc          3 of 3 items passed, 1027 s
    PASS  routing      6 of 6 items passed, 1040 s
    FAIL  gatesim      0 of 13 items passed, 1073 s
    PASS  ir           2 of 2 items passed, 1083 s
    PASS  rtl          7 of 7 items passed, 1103 s
    PASS  mutants      2 of 2 items passed, 1326 s
    N/A   levels       no macro is a hardened block with a gds a
    FAIL  goals        6 of 9 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.c

Release runs
============

Each release run is ``make signoff SIGNOFF_FLAGS="--release -j 8"`` from a clean clone of the
commit, in a folder of its own, with the layouts built at 6 threads. With the release bars nothing
may stay open, so each sign-off step ends in FAIL where a run without them ends in OPEN, and ``make
signoff`` then ends in FAIL. The clones stand outside the project's folder, so sign-off's ``lock``
check is not applicable there.

.. list-table:: Release runs of release 2.0
   :header-rows: 1

   * - Run
     - Commit
     - Time
     - Layouts
     - Sign-off, first / narrow
     - Own steps
   * - M8
     - 0763043 (T9's tree)
     - 112 min
     - DEFs byte for byte as T9's
     - FAIL: ``gatesim``, ``goals`` (skew) / the same
     - all PASS
   * - M9
     - 7471e99
     - 114 min
     - DEFs byte for byte as T10's
     - FAIL: ``gatesim`` / ``gatesim``, ``goals`` (skew 0.3411 ns); ``record`` passes (16 of 16)
     - all PASS but ``equiv_base``: the equivalence passed, and its fault test stopped because
       the logic fault's victim, gate ``_2300_``, no longer exists after T10's repair. Mended in
       c5872cb (a gate in front of a result-queue output register); ``equiv`` and ``equiv-fails``
       then passed in M9's checkout in 68 s.
   * - M10
     - c5872cb (release commit)
     - 104 min
     - DEFs byte for byte as T10's
     - FAIL: ``gatesim`` / ``gatesim``, ``goals`` (skew 0.3411 ns); ``record`` passes (16 of 16)
     - all PASS

Runs M9 and M10 give the same figures of the own checks: floorplan and pin lists in both outlines; scan flush of all eight
chains; ``make gatesim-ones`` 12 of 12 runs in each outline (943 and 848 s in M9, 816 and 885 s in M10); the clock report's
latest sink 2.904 and 2.894 ns and worst trunk stage 329.4 and 331.8 ps; the Liberty models within
6.6 and 7.0 ps of flat timing; and ``make check-sdc`` with the delivered SPEF and resolved
constraints at sign-off's worst setup slack within 1.3 ps at every corner (integration notes,
section Delivered views).
