=====================================
Hand-off views of the release layouts
=====================================

The hand-off of release 1.0 had two faults. Its SPEF files put the slow-corner setup slack of both
outlines about 0.2 ns under sign-off's, and its constraint files sourced sign-off's helper script
for the port budgets, so a timing tool without that script stopped at the first budget. Run H1
rebuilt the views of the routed layouts of run L13 (``make VARIANT=base HANDOFF_FROM=... handoff-views``
and the same for narrow), with no change to the layouts.

Parasitics
==========

With the project's full functional constraints on both sides, we timed the routed first outline
once on the old hand-off SPEF and once on the SPEF of sign-off run S13. Only the parasitics
differed, and so did the slack::

    hand-off SPEF    worst slack max 0.0526   worst slack min 0.4973
    sign-off SPEF    worst slack max 0.2636   worst slack min 0.4671

The extraction settings were already sign-off's: the kit's maximum, nominal and minimum rules and
the cut resistances of the kit's technology LEF (9.30, 4.50, 3.41, 3.41 and 0.38 ohm), which we
saw take effect. The router's extractor itself differs. Over the first outline at ss_100C_1v60 it
gives 6.5% more capacitance and 3.4% less resistance than sign-off's, 7.6% more capacitance on the
clock nets, and none of its options closed the gap (tools notes, section Extraction). The hand-off
now extracts with OpenROAD from the routed DEF and the flow's LEFs, as sign-off does, and its slow
SPEF equals that of run S13 but for the header.

The timing models were rebuilt on the new SPEF files, and their constraints are now read after the
parasitics, so that the reference registers are picked on the extracted tree. ``make
check-liberty`` passes on both outlines, with a worst difference of 10.4 ps (first) and 7.4 ps
(narrow) against the flat timing.

.. list-table:: Worst slack in func mode, routed netlist on the hand-off SPEF with the full constraints, against sign-off (ns)
   :header-rows: 1
   :widths: 10 16 14 14 14 14 14

   * - Outline
     - Corner
     - Setup before
     - Setup after
     - Setup, sign-off
     - Hold before
     - Hold after (sign-off)
   * - first
     - ss_100C_1v60
     - +0.0526
     - +0.2636
     - +0.2654
     - +0.4973
     - +0.4671 (+0.4670)
   * - first
     - tt_025C_1v80
     - +3.1175
     - +3.0838
     - +3.0838
     - +0.2117
     - +0.1951 (+0.1952)
   * - first
     - ff_n40C_1v95
     - +3.8930
     - +3.8833
     - +3.8833
     - +0.1068
     - +0.0995 (+0.0995)
   * - narrow
     - ss_100C_1v60
     - +0.0620
     - +0.2416
     - +0.2420
     - +0.4363
     - +0.4055 (+0.4054)
   * - narrow
     - tt_025C_1v80
     - +3.2515
     - +3.2450
     - +3.2448
     - +0.1867
     - +0.1726 (+0.1725)
   * - narrow
     - ff_n40C_1v95
     - +3.9608
     - +3.9494
     - +3.9493
     - +0.0945
     - +0.0858 (+0.0858)

The old SPEF was optimistic at the typical and fast corners, by up to 34 ps of setup and 17 ps of
hold, as well as pessimistic at the slow one. Every figure after the change is within 2 ps of
sign-off's, and the shift mode agrees as closely (+15.2366 against +15.2344 ns at the slow corner of
the first outline). The 1.8 ps left at the slow corner of the first outline comes from the timers,
since the parasitics are the same.

The sessions that write the timing models time the block without port drivers, so their hold
slack at the ports is lower than the table's, down to +0.033 ns at ff_n40C_1v95 in the first
outline. That is the model's own reading of an ideal input edge, and the models are checked against
flat timing with the same constraints.

Resolved constraints
====================

``flow/handoff_sdc.tcl`` reads each mode at each corner as sign-off does and writes a copy of the
project's file in which every budget is a figure. Inputs add the reference register's late or
early arrival. The first outputs were written the same way with the arrival subtracted, and
``make check-sdc`` failed on every output port, 0.19 ns off at the host outputs::

    FAIL func ss_100C_1v60 host_result_tvalid setup: ... [sdc_slack]

The timer credits an output path with clock reconvergence between its launching register and the
reference register, and a plain figure gets no such credit. Each output figure now carries the
credit of its own worst path, up to 0.27 ns at the slow corner. The check also counted three
unconstrained endpoints more with the project's file. They are the unused descriptor bits
``demod_desc_tdata[29]`` to ``[31]``, input ports that drive nothing and that the timer lists as
endpoints only when their delay names a reference pin, so the counts now leave input ports out.

After both changes, all twelve cases of mode, corner and outline pass with at most 0.1 ps between
the two files at any port, and ``make check-sdc-fails``, in which ``host_config_tdata[5]`` arrives
0.2 ns later, fails on exactly that port's setup in both outlines::

    FAIL func ss_100C_1v60 host_config_tdata[5] setup: project 1.1131 ns, resolved 0.9131 ns, -0.2000 ns off [sdc_slack]

Views in sign-off's timer (run H2)
==================================

``make check-sdc`` times the routed netlist in the router's timer, with the project's constraints
and with the resolved ones. On release 2.0's layouts it was compared with the sign-off run of the
same layout. With run T10's views (release run M9) the worst hold slack at the narrow outline's
slow corner came 5.5 ps above sign-off's (+0.4436 against +0.4381 ns). The path is an input of
the capture bus, whose budget counts from the capture register nearest the clock's mean arrival:
the router's timer took ``u_capture_pipe/stage2_valid`` (early arrival 1.7814 ns), sign-off
``u_capture_pipe/stage1_data[44]`` (1.7757 ns), two of the many registers within a picosecond of
the mean. With sign-off's own SPEF read into the same session the router's timer gave +0.4436 ns
again, so the SPEF was not the cause. With run T11's narrow views the router's timer gave the
worst setup slack at the slow corner 2.3 ps under sign-off's (+0.2086 against +0.2109 ns), and
again the same with sign-off's SPEF: on a net of 15 loads in the path the two timers' slews
differ by 2.6 ps (0.5427 against 0.5401 ns), and the differences add up along the path.

Run H2 therefore times the delivered files, netlist, SPEF of each corner and resolved constraints
of each mode and corner, in OpenROAD's timer, which sign-off runs (``make views-timing``,
``scripts/views_timing.tcl``), and compares the worst setup and hold slack with the figures of
the sign-off run of the same layout, within 2 ps. All 24 slacks agree within 1.2 ps:

.. list-table:: Worst slack of the delivered views in sign-off's timer against sign-off (run H2)
   :header-rows: 1

   * - Outline, against
     - Mode
     - Corner
     - Setup, views / sign-off (ns)
     - Hold, views / sign-off (ns)
   * - first, S35
     - func
     - ss_100C_1v60
     - +0.2598 / +0.2598
     - +0.4615 / +0.4615
   * - first, S35
     - func
     - tt_025C_1v80
     - +2.8044 / +2.8043
     - +0.2026 / +0.2025
   * - first, S35
     - func
     - ff_n40C_1v95
     - +3.7560 / +3.7559
     - +0.0967 / +0.0967
   * - first, S35
     - shift
     - ss_100C_1v60
     - +15.0297 / +15.0285
     - +0.4615 / +0.4615
   * - narrow, S37
     - func
     - ss_100C_1v60
     - +0.2109 / +0.2109
     - +0.4800 / +0.4799
   * - narrow, S37
     - func
     - tt_025C_1v80
     - +2.8816 / +2.8811
     - +0.2157 / +0.2155
   * - narrow, S37
     - func
     - ff_n40C_1v95
     - +3.8696 / +3.8695
     - +0.1119 / +0.1120

The shift mode's other corners agree within 0.2 ps in both outlines. ``make views-timing-fails``
compares the same tables with a copy of sign-off's figures whose fast-corner functional hold slack
is 3 ps larger, and fails on exactly that figure::

    FAIL func ff_n40C_1v95 hold: views 0.1119 ns, sign-off 0.1150 ns, -3.1 ps off

On the same views of T11's narrow outline ``make handoff`` and ``make check-liberty`` pass too:
``make check-sdc`` finds the resolved and the project's constraints within 0.1 ps at every port,
and the timing models stay within 7.1 ps of flat timing (``scan_out`` setup at ss_100C_1v60).
``make signoff`` runs both after the hand-off, against the report of its own sign-off runs. T10's
narrow views were not timed this way, since T11 replaced them; whether sign-off's timer takes the
same reference register on them was not checked.

Not checked
===========

No chip team's tool has read the resolved files. Their commands are plain SDC, apart from Tcl
variables for the port groups, and a session without the helper script reads them. The output
credit is the timer's, and a chip run may give the outputs less margin (integration notes, section
Port budgets). The ECO layouts have no views yet.
