=============
Design review
=============

The plan was reviewed before design work by working concrete cases through it. Rows DR1 to DR10
come from that review, and rows DR11 to DR15 from a later reading of the plan. Rows from DR16 on
were found while the specification's cases were worked by arithmetic and run through the
reference model with synthetic windows of a few packets, and rows DR30 to DR32 in the first
synthesis and placement of the real netlist. Row DR33 is the rearranged floorplan, a change of
the architecture, reviewed in the same way. Rows DR34 to DR37 came from the first whole sign-off
runs of the routed layout, and rows DR38 to DR46 from a reading of the first sign-off and the
reworked descriptor rule. Revision 2 of the classification rules answers rows
DR16 to DR29 where it can. Rows DR11 to DR15 begin their fix with the outcome of the case:
fixed, already handled, still open, or wrong. A row whose fix is open is not settled in the
specification either, and must come back through this review when it is.

The model tests (``tests/test_model.py``) run and pass. They assert the outcome of each review case
as the specified rules give it, failures included, so a change of the rules shows up there. The
twelve bench runs pass in the simulator with one seed each on the RTL with revision 2 of the
classification rules, the ``TIMEOUT`` format and the descriptor rule with three held descriptors. A
bench run compares the RTL's records with the model's, so it shows that the RTL follows the rules,
and the model tests show how often the rules are right. Where a row gives figures before and after,
"before" is revision 1 of the rules and "after" revision 2, both from the model with three passes
and a tolerance of 4. Synthesis, placement and the global-route trial of both outlines have run, in
the plan's floorplan and in the rearranged one, the scan flush runs on both placed netlists, and
both outlines have been routed and signed off from the frozen netlist (runs L8, S7 and S8).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR1
     - Between transform stages 1 and 2 there are N/16 cycles of room, 8 at SF7. With a 12-cycle
       pipeline, stage-2 butterflies 0 to 7 read points 24 to 31 before stage 1 writes them, so
       every SF7 spectrum is wrong, and a read can meet a write of the same address.
     - serious
     - The address generator holds the first issue of each stage by max(0, P + 1 - room). The
       room per size and stage is in the specification, section Pass schedule. With P = 9 only
       SF7 holds, for 2 cycles.
     - assertions in the engine that no read meets a write of its address or of a point still in
       the pipeline. ``+test=sizes`` with SF7, SF8 and SF9 windows (passes).
   * - DR2
     - 16 channels of four SF9 packets are 64 live packets against 16 entries, and nothing
       frees an entry. The 17th packet stalls ingress for good or is never classified.
     - serious
     - Descriptors carry a packet number, symbol index and last-symbol flag. Entries are
       released after the last symbol or by timeout. A full table never stalls ingress, and the
       window is decoded, marked untracked and counted.
     - ``+test=table`` (passes): release by last symbol and by timeout, 64 windows in one symbol
       time and untracked windows.
   * - DR3
     - An interferer whose boundary falls at tau shows two peaks of tau/N and (N - tau)/N of its
       amplitude. Rebuilding from one peak removes half of it at tau = 256, and three interferers
       16 dB up leave the wanted peak seventh. A half-bin offset loses 3.9 dB more.
     - serious
     - Each segment is scaled from its own peak by N/L and x/sin(x) and turned by the segment's
       phase. Revision 2 also rounds the boundary up, picks the bin on the tone's side and skips
       shoulders when it chooses the second peak (DR29, DR18, DR17).
     - ``tests/test_model.py``, review and DR3 cases: the half-bin case goes from 0 to 2 of 2
       windows right (first residual 0.0 dB before, -50.2 dB after), and the four-packet case stays
       at 2 of 2. ``+test=collision`` (passes).
   * - DR4
     - The east logic needed 0.14 mm2 of 0.180 mm2 free in the narrow outline (78%).
     - serious
     - Partly fixed, still open. The units first moved between regions, and the rearranged
       floorplan (DR33) then put all logic into one band, which must hold at most 60% of its free
       area at freeze. With the outline sized at RTL freeze for 43% of the frozen netlist, the band
       holds 60.5% in the first outline and 63.1% in the narrow one (run L8). The corridor's
       crossing of the band, which the figure leaves out, was widened by 20 um for the capture
       repeaters (DR34); without that the first outline would hold 59.7%.
     - placement of the rearranged floorplan in both outlines (run): band density at freeze, in
       the specification, section Placement and routing figures. Listed in the pending items.
   * - DR5
     - Beside bank 0 or 3 the 64 um corridor carried 146 nets on about 154 usable tracks (95%).
     - serious
     - Fixed in the rearranged floorplan. The corridor now lies between the second and third
       columns, 86.02 um wide since RTL freeze, where no write side meets it. It carries the 97
       capture nets and the 16 read-address nets of two macros on 245 tracks (46%), and 97 nets
       (40%) across the band. Every route between macros has a track budget (the specification, section Channels
       and track budgets). The met4 straps now cross the corridor, since its rows between the
       macro columns have no other supply and no write net needs its met4 tracks (the
       specification, section Power grid).
     - global-route trial (run): corridor overflow 12,149 (first) and 12,287 (narrow) in the
       plan's floorplan, none in run F2, and 129 (first) and none (narrow) in run L1 on the grown
       netlist. Both outlines route with no violation in run L4.
   * - DR6
     - ``func`` held ``scan_en`` at 0 and ``shift`` at 1, so no mode timed the scan enable net or
       repaired shift hold, and the bypassed resets were untimed in shift.
     - moderate
     - ``shift`` holds only ``test_mode``. ``scan_en`` is an input with the shift budget, the
       flow repairs with the shift constraints too, and the resets are synchronous inputs in
       shift.
     - sign-off timing in both modes, and the scan shift simulation through every chain on the
       routed netlist (neither run yet).
   * - DR7
     - An SF10 to SF12 window (1,024 to 4,096 samples) wraps the 9-bit sample address, or
       stalls all 16 channels if it is refused by holding ``tready`` low.
     - moderate
     - Such a window, and one whose ``tlast`` misses its length, is read to ``tlast`` at full
       rate, dropped, counted and reported by an error record.
     - ``+test=errors`` (passes): SF10 and SF12 windows and windows of 300 and 600 samples in
       traffic.
   * - DR8
     - A status reply and a symbol record want the queue's write port in one cycle, and 256
       unread records block every reply.
     - moderate
     - One write multiplexer with records first, one queue place kept for replies, and a type
       field in every word. The outcome is in the interface specification, section Shared resources.
     - ``+test=config`` with reads during traffic. ``+test=backpressure`` with the result stream
       stalled until the queue fills.
   * - DR9
     - Sign-off's ``utilisation_pct`` counts the macros (about 81% and 83%), so 43% cannot be
       read from it.
     - moderate
     - Utilization is defined as cell area over core area less macro area, and the project's
       placement report gives it so. The outline joins the limits as a die area at RTL freeze.
     - the placement report and the CI floorplan check, which fails above 53% (first) and 58%
       (narrow). Run L1 on the rearranged floorplan: 52.2% and 56.8%, both pass.
   * - DR10
     - 683 um columns for 683.1 um macros and 416.5 um rows for 416.54 um macros overlapped
       and summed to 1,410.08 um.
     - moderate
     - Coordinates from the LEF sizes, snapped by the floorplan script, with each macro's
       orientation.
     - CI floorplan check (run): in both outlines every macro is inside the die, on the grid,
       fixed and in its orientation. A floorplan with bank 2 turned fails it.
   * - DR11
     - A data-symbol peak at bin 300 can be the own packet sending 300 or a stronger packet sending
       260 with a 40-bin offset. Expected bins cannot decide, and a model with the same rule agrees
       with the RTL.
     - serious
     - Fixed, except within the tolerance of the own position, which is still open (DR19).
       Ownership is by fractional bin position, from the neighbour bins that peak search reads, and
       each packet's expected fractions follow from its tone offset and its segment lengths in the
       window. Ties go to the own packet, then the lowest entry.
     - ``tests/test_model.py``: a quarter bin off, 2 of 2 right before and after (first residuals
       -3.9 and -48.4 dB before, -43.5 and -48.4 dB after), at the own fraction 1 of 2 in both.
       ``+test=collision`` (passes).
   * - DR12
     - A core reset in mid-window loses the descriptor, the remainder is dropped, and every later
       window pairs with the next descriptor without an error.
     - serious
     - Fixed. The tag holds the channel and the low two bits of packet and symbol index. A window
       is used only with a matching held descriptor, any of the three. A window that matches none
       is dropped alone, and a match drops the older held descriptors. A window starts at the
       first sample after reset.
     - ``tests/test_model.py`` and ``+test=errors``: the remainder of a window whose descriptor was
       lost is dropped with code 3, and the next window is decoded as its own. ``+test=reset_core``
       (passes) with resets in mid-window.
   * - DR13
     - A stronger packet's last symbol frees its entry before a window that it overlaps is
       processed, so that window cannot cancel it although the table has room.
     - serious
     - Fixed. The last symbol only marks the entry ended. It is released by the first window of the
       same channel and SF that starts N or more samples later.
     - ``tests/test_model.py``, 3 of 3 right before and after: the ended entry is cancelled in the
       next window and released at the one after. ``+test=table`` (passes).
   * - DR14
     - Two equal consecutive interferer symbols form one tone with one peak. Scaling both halves
       from it rebuilds twice the interferer and leaves it at full strength.
     - serious
     - Fixed for a boundary on a whole sample. A single interferer peak rebuilds the whole window
       with a gain of one, and the whole window wins a tie against the longer segment. A missing
       second peak looks the same and is still open (DR27). A boundary a fraction f of a sample
       off the grid turns the second half by 2 pi f, so the one rebuilt tone fits neither half.
       This limit of the rule stays open. The rebuild leaves the interferer at -3.7 dB at a
       quarter sample and at +1.1 dB at half a sample, where the halves are in antiphase (the
       specification, section Equal consecutive symbols).
     - ``tests/test_model.py``: equal symbols across 256 at 12 dB, 2 of 2 right, -49.4 dB before
       and after, and the segment plan test. ``+test=collision`` (passes). No test has equal
       symbols across a boundary off the sample grid.
   * - DR15
     - A boundary 32.5 samples into the window puts the interferer half a bin off the grid, and a
       correction for frequency offset alone leaves at least 32% of it.
     - serious
     - Fixed for the decoded symbol. Descriptors carry the start time to 1/16 sample, and the
       fraction enters the tone offset. Revision 2 adds the side rule (DR18) and the rounded-up
       boundary (DR29). The cancellation depth is still open (DR27).
     - ``tests/test_model.py``: 1 of 2 right before (residuals -11.6 and +2.6 dB), 2 of 2 after
       (-8.5 and -8.7 dB, resolved not set). ``+test=collision`` (passes).
   * - DR16
     - A segment of length L < N has wide neighbour bins, so the fraction estimate is biased. At
       L/N = 0.5, 0.78 and 0.9 an on-grid tone reads +-12, +-6 and +-3 (32nds). Run in the model:
       tau = 256, interferer 9.5 dB up at -8/32 reads -14, has no owner, and the window reports the
       interferer's value. Over 128 windows with one interferer 16 dB up at 8/32 and boundaries
       from 0 to 480, 38 are right.
     - serious
     - Fixed by revision 2, with a limit that is still open. Each candidate's expected fractions
       come from a 136-word table for the whole window and both segment lengths (the specification,
       section Expected fractions). With a 16 dB interferer, right windows of 128 go from 38 (40 on
       a rerun) to 122 at +8/32, 32 (34) to 118 at -12/32, 32 to 112 at +2/32 and 38 to 125 at
       +4/32. Open: a segment of N/4 or less reads 15 for every offset, so a residue of an earlier
       cancellation can be owned. In the case of DR15 the second pass rebuilds such a residue and
       the strongest peak grows from 1,368 to 2,249.
     - ``tests/test_model.py``: fraction table and its ROM, ownership by expected fraction, symbols
       right per case. The classifier's unit testbench. ``+test=collision`` and ``+test=workload``
       (pass).
   * - DR17
     - The four largest bins are not four tones. A tone near half a bin fills two places. Run in
       the model: tau = 256 at 16/32, all four peaks are the interferer's, q2 is q1's own
       neighbour, and pass 3 reports 164 for a sent 100. A 16 dB interferer at half a bin leaves 14
       of 128 windows right.
     - serious
     - Fixed for the choice of the second peak, which is never within one bin of a stronger peak.
       At half a bin, right windows of 128 go from 14 (12) to 121 at 16 dB and from 119 (112) to
       128 at 6 dB. Still open: the shoulders keep their places among the four largest and hide
       other peaks. With three packets, two at 16 dB, 24 of 256 windows were right before and 134
       after, over four sets of draws. Keeping only local maxima in peak search was not tried.
     - ``tests/test_model.py``: segment plan, which rejects a plan without the shoulder rule, and
       the DR3 half-bin case (2 of 2). The classifier's unit testbench (shoulders on either side).
   * - DR18
     - At half a bin the signed delta is always -16, but the strongest bin can lie on either side of
       the tone. Run in the model on the case of DR15 with no frequency offset: rebuilt at 386.5
       instead of 387.5, and the record reports 386.
     - serious
     - Fixed. When the peak's fraction differs from delta by 16 or more, the segment moves to the
       neighbour bin and takes the neighbour's value, which peak search now reports. The case above
       is right in both windows.
     - ``tests/test_model.py``: half-bin side rule and the DR15 case. The unit testbenches of peak
       search (neighbour values) and the classifier (side rule).
   * - DR19
     - An interferer within ``TOLERANCE`` of the own position is taken as the own packet. At 4/32
       that is 9 of 32 random offset pairs. Run in the model: interferer 20 dB up at the same
       offset gives its value as the record, with resolved set.
     - moderate
     - Fixed in release 1.1 for a tracked interferer, by an ECO. No rule on the spectrum
       separates two tones at one position, so the record still reports p0, but the resolved bit
       is cleared when another candidate expects a fraction within ``TOLERANCE`` of p0, and the
       host no longer takes the interferer's symbol for a sure one. Still open for an interferer
       that has no table entry yet: 1 of 27 records of the sizes case and 3 of 64 of the load
       case keep a wrong value with the bit set. With revision 2 the confusion happens mainly for
       delta 0 and, over the whole window, for a delta of ±1. A 16 dB interferer at the own
       fraction gives 0 of 128 right (1 before).
     - ``tests/test_model.py``, contested case: a stronger and a weaker interferer at the own
       fraction clear the bit (300 and 100 reported), one whose read is one past the tolerance
       keeps it. The bench plays that case in ``+test=collision``, and the classifier unit bench
       checks the tie at the tolerance and one past it. The model's checks and the bench run fail
       on release 1.0 (``make eco-tests-fails``).
   * - DR20
     - The reset value of ``TIMEOUT`` frees an entry 8 × 5,440 cycles (0.512 ms) after its window,
       before the next SF7 symbol (1.024 ms). No window can then cancel it.
     - moderate
     - Fixed. The tick period in ``TIMEOUT`` widens to 24 bits ([31:8]), and the reset value
       0x05500004 gives a tick every 348,160 cycles (one SF9 symbol time) and a timeout of 4 ticks,
       12.3 to 16.4 ms after an entry's latest window. A host stops the ticks before it raises the
       timeout (the interface specification, section Shared resources).
     - the configuration port's unit testbench (reset value and fields). ``+test=table``
       (passes): ticks, entry ages and a timeout on entries of different ages.
   * - DR21
     - When both held descriptors have no samples, no later tag matches either. Every window is
       dropped with code 3, both descriptors stay and ``demod_desc_tready`` stays low until a core
       reset. With three held descriptors and first-sample matching, three stale descriptors in a
       row still close the port, since the bank sends no window before its next descriptor has
       been accepted.
     - serious
     - Fixed. Ingress holds three descriptors and compares a first sample with all of them, oldest
       first. The first match is used and every older one is dropped as an orphan (code 4 each,
       oldest first), and a window that matches none is dropped alone. Three stale descriptors are
       released by waiting time. After 4,096 counted cycles with three held, a fourth on offer and
       the sample port idle between windows, the oldest is dropped as an orphan and the fourth
       enters (the interface specification, section Descriptor release). Three, four and sixteen
       stale descriptors take one, two and fourteen releases, and the packet's window then drops
       the last two at its match and decodes.
     - ``tests/test_model.py`` (ingress descriptor rule, stale descriptors, stream errors). The
       ingress unit testbench: two stale descriptors, a stray window, three, four and sixteen
       stale descriptors before a packet with the release timing at the ports, sixteen with the
       error sink blocked (four records kept, twelve lost and counted), a stray window in
       mid-count, stale descriptors while both sample banks are taken, a reset with three stale
       held, a shared tag, one-sample windows and an overflow with two orphans. ``+test=errors``
       (passes): two stranded descriptors, a one-sample window that none claims (dropped alone),
       the next window dropping both with two code-4 records, and then three, four and sixteen
       stale descriptors, each followed by a packet window that decodes right (17 releases).
   * - DR22
     - The plan gave 40 cycles for the sort, decision and set-up and a 12-cycle fill. The built
       units need a fill of 16, a transform of 651, a set-up of 23, 22 for peak search after the
       transform and 25 for the decision.
     - note
     - Holds. A first SF9 pass takes 1,226 cycles and a cancelling one 1,249, which put two
       three-pass windows 3,726 cycles apart, 1,242 a pass and 58 inside the limit. With
       ``LANES = 2`` they are 5,649 cycles apart, 1,883 a pass (the specification, section Pass
       length).
     - smoke testbench of the whole block (``tests/unit/top_smoke_tb.sv``). ``+test=workload``
       (passes), ``FIGURE pass_cycles 1242``.
   * - DR23
     - The center needs 0.205 of 0.336 mm2 on the estimates, and measures 60.1% at freeze in the
       first placement, over the 60% limit. The plan's 0.42 mm2 for the west included the
       corridor, and the west measures 55.9%.
     - minor
     - Open in both outlines, with DR4. The regions gave way to one band (DR33), which holds
       60.5% at freeze in the first outline and 63.1% in the narrow one (run L8).
     - band density at freeze in the placement of the rearranged floorplan (run).
   * - DR24
     - An interferer of another SF spreads over the spectrum. Dechirped at SF9, SF7 to SF11 put at
       most 0.12 to 0.15 of their amplitude in one bin. One about 17 dB above the wanted packet
       can fill the peak list with unowned bins, and the window stops unresolved.
     - moderate
     - None. Cancelling across SF is outside the plan, and the record's magnitude and resolved
       bit let the host judge.
     - not in the model tests or the bench.
   * - DR25
     - The tag holds only two bits of packet and symbol index, so two descriptors four symbols
       apart on one packet cannot be told apart.
     - minor
     - None. After a reset or a lost descriptor the stale window is one symbol old, and three
       descriptors are held at most. Two held descriptors with the same tag are matched oldest
       first.
     - the ingress unit testbench (shared tag). Not in the top-level bench.
   * - DR26
     - At tau = N/2 both segments are equally long, so q1 goes to [0, tau) whether it belongs there
       or not. Half of such windows fail in the model.
     - moderate
     - Still open under revision 2. In the single-interferer sweeps 22 of the 40 windows at tau =
       256 fail (5, 0, 6, 3 and 8 of 8 per row). In the 6 dB, +8/32 row revision 1 decoded those
       windows because their peaks had no owner and the pass stopped, so that row drops from 125 to
       121 of 128. The phase step between a peak and its neighbour depends on the segment's start
       and could decide, and was not tried.
     - sweeps of the model, run outside the repository. No model test or bench run holds this case.
   * - DR27
     - With one interferer peak and tau not 0 the tone is rebuilt over [0, N), which writes a copy
       over the short segment when the second peak is only missing. In the four-packet case the
       first cancellation leaves -8 dB instead of about -40 dB.
     - moderate
     - Partly fixed, still open. With a single peak the longer segment alone is rebuilt when its
       expected fraction is nearer to the peak's than the whole window's. At delta 0 or ±16, and on
       a tie, the whole window is kept for DR14. So the four-packet case (tau 40, the peak reads
       +9, one unit from both 8 and 10) stays at -7.9 and -8.0 dB (-7.9 before), and the DR15 case
       stops at -8.5 and -8.7 dB.
     - ``tests/test_model.py``: four-packet collision (2 of 2 right, third packet at 0 dB) and the
       segment plan test. The classifier's unit testbench.
   * - DR28
     - Three passes allow two cancellations, so a third interferer 16 dB up is never removed. With
       three such interferers the wanted peak was in the top four in 0 of 64 windows.
     - moderate
     - None. The requirements give up to three passes, and DR3's four-packet case holds when the
       third interferer is weak. With three interferers at 16 dB, 1 of 64 windows is right after
       revision 2 (0 before), and 2 of 256 over four sets of draws.
     - ``tests/test_model.py``, four-packet collision. Sweeps of the model outside the repository.
   * - DR29
     - tau uses the whole-sample start of the interferer. With a start of 32.5 samples, sample 32
       still belongs to its previous symbol, which limits cancellation to about -23 dB at every
       tau.
     - moderate
     - Fixed. The boundary is the first whole sample at or after the interferer's start, one sample
       later than before when the start has a fraction. A half-sample start now cancels to -45 dB
       against -22.8 dB (interferer alone, segments on the true bins).
     - ``tests/test_model.py``: boundary from the start fraction, which rejects the whole-sample
       boundary. ``+test=collision`` (passes).
   * - DR30
     - The first global-route trial of the real netlist overflows in both outlines: at least
       176,887 (first) and 178,846 (narrow) in the capped report, with 34,149 in the south
       channel, 15,520 in the north channel, 12,149 in the corridor and 22,328 and 16,972 in the
       east and west regions. The estimated WNS after global route is -4.7 ns.
     - serious
     - Fixed. The logic strips of the regions made the wire, not the macro ports. The rearranged
       floorplan (DR33) puts all logic in one band and cuts the overflow about 30-fold, to 6,169
       (first) and 9,986 (narrow) in run F2, and HPWL from 5.27 m to 2.46 m (7,968 and 10,422 on
       the grown netlist of run L1). What was left lay in the channels beside the queue macros,
       where units stretched along the channel. Holding those channels to a partial density during
       global placement brought the trial to 1,275 and 3,157 tracks, and both outlines route with
       no violation (run L4).
     - global-route trial of both outlines before and after the rearrangement, and the detailed
       route of both outlines (runs R12, F2, L1, C8 and L4).
   * - DR31
     - The synthesized netlist takes 0.475 mm2 with scan flops, 44.4% of the first outline and
       48.8% of the narrow one, against 43%. After placement, taps and repair buffers bring it to
       57.31% and 61.68%.
     - moderate
     - Fixed at RTL freeze. The outline is sized from the frozen netlist, 527,747 um2 of cells
       with scan flops: a die of 2,310.12 by 1,444.32 um for 43.00%, and 2,240.66 um wide for
       46.81% in the narrow outline. After placement, taps and repair buffers bring it to 48.4%
       and 52.3% (run L5).
     - the placement report and the CI floorplan check (run, passes on utilization).
   * - DR32
     - The twiddle tables were placed west by the plan, but each output register feeds a full
       16 by 16 multiply in the center. About 5 ns of wire landed in front of the multiply, and
       the first placement missed by 4.3 ns. The core reset synchronizer, pinned near its west
       pin, missed its release to the east region by 3.8 ns.
     - serious
     - Fixed. The twiddle output registers were first placed in the center. In the rearranged
       floorplan every unit is placed freely in one band, and the core reset synchronizer is held
       in a small box at the band's middle. Placement WNS is -0.263 ns (first) and -0.005 ns
       (narrow) in run L1.
     - placement of both outlines in the landing flow (run).
   * - DR33
     - The floorplan change itself, reviewed as a change of the architecture. Its failing case is
       that of DR30: the plan's floorplan overflows at least 176,887 (first) and 178,846 (narrow)
       in the global-route trial, with HPWL of 5.27 m.
     - serious
     - Six 2 kbyte macros in a north and a south row with their read ports facing one band, the
       queue macros at the band's ends, logic placed freely in the band with only the capture
       stages and the core reset synchronizer in regions, and the corridor between the second
       and third columns. The die, 2,310.12 by 1,444.32 um since RTL freeze, is sized at 43% of the
       frozen netlist. The west, north and south pins are unchanged in the narrow revision, and
       the east pins keep their order. The queue channels are held to a partial density during global placement.
       Open: the band at 60.5% and 63.1% at freeze (DR4), and logic cells legalized into the
       corridor's crossing of the band.
     - global-route trial of both outlines (runs F2: 6,169 and 9,986; L1 on the grown netlist:
       7,968 and 10,422; L4: 1,275 and 3,157), the route of both outlines with no violation (run
       L4). The CI floorplan check (run):
       outline, macro places and orientations, pin sides and layers, utilization, with the
       corridor cells listed as pending.
   * - DR34
     - Between its stages each capture bit runs about 1.2 mm, mostly on met4, into a flop input
       of 0.16 um2. The met4 side-area antenna ratio reaches 6,371 against a limit of 3,308 (net
       ``net1587``, run S1), and 35 of the bus's nets break the rule.
     - serious
     - Fixed. Each bit has a ``buf_12`` driver where the corridor crosses the band and a ``buf_8``
       receiver south of the north capture region, kept from repair with their long wire, so the
       wire meets 0.74 um2 of gate and 2.7 um2 of drain. The corridor is 20 um wider to hold them.
     - sign-off's antenna check (runs S2 to S8: no violation in either outline).
   * - DR35
     - The router's antenna check and repair used the kit's technology LEF, with which the check
       takes about a quarter of a long met4 wire's side area (1,706 against 6,371 on the same
       net), so the 38 violations of run S1 were never repaired. The SRAM LEFs give their inputs
       no gate area, so no check judged the nets into the macros.
     - serious
     - Fixed. The layout reads the flow platform's technology and cell LEFs, as sign-off does,
       and run-time copies of the SRAM LEFs with 0.06 um2 of gate on each input, which sign-off
       reads too.
     - the router's antenna check and sign-off's agree on every layout since run L5 (no violation).
   * - DR36
     - 111 ports met logic with no buffer (run S1). Once they had buffers, the nets behind
       ``test_mode``'s buffer were never repaired, because case analysis holds ``test_mode`` in both
       modes, and one of them reached 1.54 ns of slew against 0.75 ns (run S3).
     - moderate
     - Fixed. Every port gets a buffer after the scan stitch (``insert_buffer`` for the inputs under
       case analysis), repair buffers the case-analysis ports' nets, and the repair on the routed
       wires lifts the holds on ``test_mode`` and ``scan_en``.
     - sign-off's electrical check (port buffers and slew in both modes and every corner, runs S7
       and S8).
   * - DR37
     - The detailed route, and the reroute of repaired nets, took some nets far round a crowded
       stretch: 10 pins over the slew limit in run S2, a ``test_mode`` net of 2.33 mm for 0.15 mm in
       run S6, and write nets of ``u_sample_bank0`` of 1.9 mm for 0.5 mm round ``u_queue_high`` in
       the narrow outline.
     - moderate
     - Fixed. Two rounds of repair on the extracted wires (``flow/eco.tcl``), with a report of slew
       over every net at the end; the capture drivers moved out of the corridor beside the south
       macros; the narrow outline leaves a 30 um strip east of ``u_queue_high``; the route goes on
       once more from its own wires if violations are left.
     - the router's slew report over every net and sign-off's electrical check (runs L8, S7 and
       S8).
   * - DR38
     - A one-sample window that matches a descriptor is followed at full rate by a long window.
       The long window's first sample is accepted in the next cycle but waits in the input buffer
       while the match pops the descriptor FIFO, its second sample fills the skid register, and
       ``demod_sample_tready`` falls for one cycle inside the window, which the interface rules
       out.
     - moderate
     - Fixed. The sample port takes no first sample in the cycle after a one-sample window, so the
       pop is done before the next first sample reaches the match. One-sample windows sent at full
       rate are now accepted one every three cycles, where they alternated between one and four.
     - the ingress unit testbench (one-sample window followed at full rate by a long window).
   * - DR39
     - The first sign-off passed the RTL comparison only with ``[[retimed]]`` entries on four
       units, although synthesis keeps every register and retimes nothing. 407 registers and two
       macro enables then rested on random runs, and the entries named a cause that was not true.
     - serious
     - Fixed. The comparison numbers the bits of a one-bit unpacked array the other way round
       from synthesis, so it paired the stages of ``read_valid`` (transform) and ``sweep_valid``
       (reconstructor) in reverse. Both declarations are packed, and the entries are gone.
     - sign-off's rtl check with no entry (runs Q1 to Q3, S12 and S13).
   * - DR40
     - The requirements put the narrow revision at 48% utilization, and the narrow outline of
       3% of the width gave 46.81%, because the macros keep their area.
     - moderate
     - Fixed. The floorplan takes as many whole sites from the east edge as bring the netlist
       nearest 48.0% (187 sites, 86.02 um, 3.72% of the width), with the east pins in the same
       order and offsets. The narrow configuration has a goal on its die area, and the
       specification, section Outline, says why 48% and "about 3%" differ.
     - the floorplan check (utilization at freeze), the pin comparison and sign-off's goals
       (runs L13 and S12).
   * - DR41
     - Both sign-off configurations listed their scan, reserved-bit and reset entries twice, in
       different words.
     - minor
     - Fixed. One of each is kept.
     - ``signoff validate`` on both configurations.
   * - DR42
     - The logic band held 60.5% and 63.1% of its rows against the plan's 60%, listed as a miss
       with no measure of what routing needs.
     - moderate
     - Fixed. The budget is derived again from global route of both final floorplans and set at
       66% (the specification, section Placement in the band), and the floorplan check holds
       both outlines to it.
     - the floorplan check (run L13: 60.7% and 65.4%, both routed with no violation).
   * - DR43
     - ``signoff/pending`` listed the locked 76,000 cells as a miss against the requirements'
       estimate of 38,000.
     - minor
     - Fixed. The locked figure is a ceiling on the netlist, and the specification's size
       section gives the measured count with ``LANES = 4`` (51,131 cells and the macros).
     - sign-off's size check (runs S12 and S13).
   * - DR44
     - Legalization, which does not see soft blockages, put band cells into the corridor's
       crossing of the band, into the narrow outline's strip east of ``u_queue_high`` and, in a
       full band, into the first row of a write gap.
     - moderate
     - Fixed. The crossing above the capture drivers and the strip have no rows, the drivers have
       a fence of their own, and the rows of the write gaps and the rows' east margins are held
       back while the logic is first legalized.
     - the floorplan check (runs T1, L10 and L13: no logic cell in a channel).
   * - DR45
     - The grid generator filled the edge channels with short VDD straps that reached no die edge
       and got no feed point.
     - moderate
     - Fixed. Each edge channel has a full VDD strap with feed points at both ends, and the feed
       table's generator fails on any met5 strap that stops short of a die edge.
     - ``make supply-feeds`` and ``supply-feeds-fails``; IR drop in runs S12 and S13.
   * - DR46
     - The run records gave the sign-off slack without the worst paths, so the margin and what
       limits it could not be seen.
     - minor
     - Fixed. The record of the second freeze gives the worst setup and hold path of each mode
       in both outlines, what limits each, and what would be tried next.
     - run records of S12 and S13.
   * - DR47
     - The contested rule of release 1.1 also clears the resolved bit of right records beside a
       tracked packet that expects a fraction within ``TOLERANCE`` of p0. In the generated cases
       13 of 27 records of the sizes case stay resolved (23 before) and 35 of 64 of the load case
       (48 before).
     - moderate
     - Accepted. A clear bit marks the record as unsure and the host's packet engine decides,
       while a wrong value with the bit set went on silently. The interface specification gives
       the bit's meaning.
     - the generated cases, in which 26 records of the sizes, collision and load cases changed
       only in the resolved bit, and the bench runs that play them.
   * - DR48
     - The ECO's new logic reads the classifier's state register, whose flops drive with the
       smallest cells. The extra loads slowed a release path of the narrow outline, into
       ``entry_valid[3]``, from +0.266 to -0.019 ns at the router's extraction (run E5).
     - serious
     - Fixed. The ECO's second repair round, on the extracted wires, repairs setup as well, with
       every release cell held, and four buffers take the new branches off the path (run E6).
     - sign-off of both ECO layouts, runs S16 and S17.
   * - DR49
     - The resolved hand-off constraints give each output port the credit that sign-off's timer
       takes for the clock tree its register shares with the reference register, up to 0.27 ns at
       the slow corner. A chip run that times the block's outputs another way may find less
       margin.
     - moderate
     - Listed. The integration notes, section Port budgets, give the credit by port group. With
       release 1.2's shorter tree it is at most 0.133 ns (host result outputs, first outline, run
       M5).
     - ``make check-sdc`` (the resolved files time every port within 1 ps of the project's).
   * - DR50
     - The keep-out rule of the floorplan check is judged on the placed layouts. On the routed
       layouts of release 1.0 the channel and corridor keep-outs also hold hold-repair delay
       cells, antenna diodes and port input buffers, and logic cells that the later legalizations
       put there, all of one transform multiplier (``g_multiply[3]``): two gates in the first
       outline, and five gates and two of its product flops in the narrow one.
     - minor
     - Fixed for release 1.2. Repair grew multiplier 3 against the north write gap, and the
       legalization behind it, which does not see soft blockages, took the gap's free rows.
       Global placement now holds the band to 40% at the write gaps' mouths, and every
       legalization moves a logic cell that it leaves in a keep-out once more, against hard
       keep-outs. Both rebuilt layouts hold no logic cell there, with more setup slack (run K4).
       Releases 1.0 and 1.1 keep the cells. The check of an ECO layout holds only the cells that
       the ECO added to the keep-outs (``CHECK_CELLS``).
     - ``make check-routed`` on both outlines, and ``make check-routed-fails``, which puts one of
       those adders back into the gap and must fail. The check fails on release 1.0's routed
       layouts with those 2 and 7 cells (run K1). ``make eco-checks`` and ``make
       eco-floorplan-fails`` for an ECO layout.
   * - DR51
     - The shortest insertion delay of core_clk, derived from the pin, the farthest sink, a
       buffered wire at the trunk's slew and the gate and leaf stages alone, is 1.81 ns at the slow
       corner. It leaves out the fan-out to 8,503 sinks, which needs three more stages at the
       trunk's load limit, so a target of 15% over 1.81 ns cannot be met by any tree.
     - moderate
     - The specification, section Clocking, derives the bound with the fan-out stages (2.25 ns).
       Release 1.2's tree has one stage more than that bound (a tap level below the branches), and
       its latest sink is listed as open where it misses 2.59 ns.
     - ``make clock-report``, items ``insertion`` and ``insertion_bound``, on sign-off's extraction.
   * - DR52
     - ``flow/pins.tcl`` places some pins from the edges of macros and of the band. Release 1.2 may
       move macros for its tree, and a moved macro would move those pins with no check noticing,
       since the pin checks compare the two outlines and not a release with the next.
     - major
     - The pin list of each outline of release 1.1 is committed (``flow/pins_base.txt``,
       ``flow/pins_narrow.txt``, generated) and the floorplan check fails on any pin that differs
       from it in name, layer, side or shape. Release 1.2 moves no macro.
     - ``make check-floorplan`` on both outlines, and ``make pin-list-fails``, which moves one pin
       by a track and must fail (runs K1 to K4).
   * - DR53
     - The ECO's detailed route moved about 100 release nets beside the changed ones, so the
       ECO's goal on rerouted nets had to be raised after sign-off counted 179 and 187 (runs S16,
       S17).
     - moderate
     - The ECO stage holds every release net that it does not free as fixed wiring, and frees only
       the nets over the new cells' pins and those that a violation names. The goals are planned
       before the run by ``make eco-goals`` from a stated rule (record ``runs/eco1.rst``).
     - Sign-off's ``frozen`` and ``goals`` checks on both ECO layouts of release 1.2 (runs S23,
       S24).
   * - DR54
     - Half of the power cannot move by layout: the eight macros' clock pins take 34.7 mW on
       ungated core_clk, the 20 mW macro allowance is fixed, and the flops' own clock pins take
       most of the sequential 24.2 mW. A goal of 105.0 mW asks the clock network and the logic,
       about 30 mW together, for a sixth of their power.
     - major
     - Listed as open with the best figures. The record ``runs/clock-power.rst`` proposes a clock
       gate per SRAM port in the wrappers, which would save about 22 mW, for an RTL release.
     - Sign-off's ``power`` check and the power goals of all four configurations.
   * - DR55
     - Sign-off's ``clock_power_mw`` counts the internal and switching power of the clock network's
       cells, and the switching of the sink pins on the leaf nets. The sink pins' 10.9 pF and the
       leaf wires alone take about 5 mW at the workload's gating, so a goal of 30% under 13.46 mW
       (9.42 mW) leaves about 4.4 mW for every driver of the tree.
     - moderate
     - Listed as open. Inverter leaves cost less than buffers per register (0.36 against 0.66 uW),
       but their input capacitance moves the cost to the stage above. Three trees were tried
       (record ``runs/clock-tree.rst``).
     - Sign-off's ``power`` check, figure ``clock_power_mw``.
   * - DR56
     - Each clock gate is copied to every tap that has registers of its unit. A copy that lost its
       enable or test enable would clock its registers freely or stop them in scan shift.
     - major
     - Every copy takes the original gate's enable and test enable nets. Sign-off's equivalence
       and RTL checks prove the copies as enables. The project's equivalence check, run on the
       routed netlist against the RTL in one step, took the copies for registers without a partner
       and ended undecided after its 600 s (run M4). It now goes in two steps: the synthesized
       netlist against the RTL, then the routed netlist against the synthesized one register by
       register, with each copy taken as its original; a copy that reads another gate's enable
       fails the second step (``make equiv-fails``).
     - Sign-off's ``equiv`` and ``rtl`` checks (runs S21 to S24), ``make scan-flush`` on both
       routed outlines, ``make equiv`` and ``make equiv-fails`` on the routed netlists (runs V1 and M5,
       all passing).
   * - DR57
     - The tree's script states slew limits of 0.35 ns on the trunk and 0.15 ns at the registers at
       the slow corner, but builds the leaves by count and span and the trunk by its plan, and
       checks neither. As built the root's output reaches 0.54 ns and the registers' clock pins
       0.23 ns at the slow corner.
     - minor
     - Listed. Sign-off's limit, 150 ps at the typical corner, holds with 21.6 ps to spare in the
       first outline, and the constraints' 0.75 ns on every net holds. A later release should
       split the root's load and size the leaves by a timed slew.
     - ``make clock-report`` (slew at every sink, stage slews to the latest sink) and sign-off's
       ``clocks`` check.
   * - DR58
     - Power recovery shrinks a driver while its loads' slew stays within 80% of the limit, but it
       took only cell input pins for loads. An output pin's slew is judged at the pin, where the
       board's load sits, so output drivers were shrunk up to the limit, and the last repair round
       on estimated wires left one capture output 7 ps over it in the narrow outline (S22).
     - major
     - Closed. Output pins count as loads in the power stage's test, and both ECO rounds hold them
       to 90% of the limit (record ``runs/postroute.rst``, runs P25 to P28).
     - Sign-off's ``electrical`` check (runs S25 to S28), the flow's electrical stage report.
   * - DR59
     - The ECO stage timed its second repair round and its own report on the router's extraction,
       while every other routed stage reads the wires as sign-off extracts them. On the first
       outline's ECO (E15) it read the worst release path at -0.116 ns, where sign-off read
       +0.275 ns (S27), so setup repair buffered 13 paths that met setup and the ECO added 59 cells
       against a planned 50.
     - major
     - Closed. The ECO's first round is saved and extracted like every routed stage, and the second
       round and the report time on those files, with the setup floor of +0.15 ns that power
       recovery keeps (record ``runs/eco1.rst``, runs E17 to E19).
     - Runs E17 to E19, sign-off runs S29 and S30.
   * - DR-Q1
     - A port gate that opens in the access cycle alone leaves the macro with a registered select
       behind a stopped clock after the port's last access. A queue record written in cycle c and
       read in c + 1 then meets a stale write of the same address at port 1's falling edge, and the
       real macro keeps its word line and write drivers on.
     - serious
     - Each port gate is also open in the cycle after an access, from a copy of the port's enable
       registered in the wrapper, so every access ends with an edge at which the macro registers
       its select high. The copies are set by the core reset, so the gates run in reset and every
       macro leaves reset deselected.
     - The locked testbench and its SRAM models; the wrapper unit bench (read after a lone write,
       after idle, back to back, random gaps, test enable, reset, and a check of the models'
       registered selects), which ``make sram-wrapper-fails`` sees fail on gates open in the access
       cycle alone, for both ports and for port 1 alone; sign-off's gate-level simulation of the
       synthesized and routed netlists.
   * - DR-Q2
     - A slew limit on every stage fails the leaves and the clock targets: meeting 0.15 ns at the
       registers at ss takes about 250 more leaf inverters, about 1.4 mW and the margin under
       3.0 ns.
     - serious
     - The clock report holds the trunk (root to taps) to 0.35 ns at ss and reports the leaves'
       built slew as a figure. The specification states the leaves' built slew, under sign-off's
       150 ps at the typical corner. A branch drives at most four taps, with a copy beside it
       for the rest: run T9's five-tap branch reached 0.358 and 0.387 ns, and the worst stage is
       329.4 ps in the first outline (run T10) and 322.6 ps in the narrow one (run T11).
     - ``make clock-report`` (item ``trunk_slew``) with ``make clock-report-fails``, which adds a
       1.2 mm detour to a hub's net and must fail that item; sign-off's ``clocks`` check; runs M9
       and M13.
   * - DR-Q3
     - The port gates and the ECO's cells move the narrow outline's utilization out of its 48.0%
       window, and a whole site of strip would move the east pins off their list.
     - moderate
     - Both dies are fixed in the floorplan script (the narrow strip at 187 sites), as the chip's
       floorplan fixes them, and the new netlist's utilization is stated: 43.32% and 48.18% at
       freeze. The first outline's window (43% within 0.5 points) holds it, and the narrow one's
       is restated as 48.18% within 0.05 points.
     - ``make check-floorplan`` on both outlines in CI and the pin lists.
   * - DR-Q4
     - A gate at the head sees its clock three stages before the macro pin, so an enable loses the
       head, group and leaf delays and the gate's larger setup; the combinational sample port
       enable is the one to watch, and the gate has three sizes where a buffer head has seven.
     - moderate
     - Every chip-select path was read on release 1.2's routed first outline with a gate at the
       head (run G1): the worst keeps 3.39 ns, so no enable moves a cycle earlier. The gate heads
       are balanced by gate size and a finer choice of group inverter, and a head that stays
       early gets a delay buffer ahead of it (run T10), which moves its gate's clock later and
       gives its enable more time.
     - ``make gate-budget`` (run G1), sign-off's clock-gating checks in both modes (``slack``),
       its skew figure and the clock report.

The estimator figures of DR16 come from a floating-point copy of the estimator with 200 random
phases and segment positions per case, and those of DR24 from 200 random symbol sequences per
SF. The counts over 128, 64 or 256 windows come from sweeps of the bit-exact model, run outside
the repository, with a victim of 1,000 LSB at fraction 0, one to three interferers and 20 LSB of
noise. Revision 1 was swept twice with different seeds, and the second count is given in
brackets where it differs. The other model cases used the bit-exact model on single windows.

Mutation check
==============

Sign-off's mutant check runs the bench against altered copies of the RTL. Its first run left 8
survivors. Four of them showed gaps in the tests, which now catch them. The other four, numbered
9 and 109 to 111 since the RTL changed, no bench run can catch, and we answer them with proofs
instead (``make mutant-proofs``, with the harnesses and a note on them in ``tests/mutants``).
Mutants 9 and 109 change nothing outside the block: mutant 9 only in the half cycle from the
assertion of a reset to the first clock edge inside it, and mutant 109 only the clock edges of
peak search while it has nothing to do. A bench could see them only by looking inside the block,
which sign-off's rules for the bench do not allow.

A proof holds the unit that contains the mutant twice, as written and with the mutant applied,
feeds both copies the same free inputs and proves with SBY that their outputs agree from reset,
for every input sequence. The clock gates and the asynchronous resets are modelled as they are,
and the only assumption on the block's ports is the reset's minimum length. Registers start at
zero with the reset asserted, so a reset at any later step is covered, but other power-up states
are not. The peak search mutants rest on three rules of the bin reads, which we prove once of the
sequencer, transform and peak search as written and then assume: the transform's results and bin
data reach peak search only while the sequencer runs it, bin data come only while
``transform_ended`` is high, and every bin read has come back when ``done`` rises. Each proof
rejects a nearby mutant that the ports show, and each rule proof an RTL change that breaks its
rule (``make mutant-proofs-fails``, run P14, nine counterexamples in 16 s).

.. list-table::
   :header-rows: 1
   :widths: 8 32 60

   * - Mutant
     - Place and change
     - What became of it
   * - 9
     - ``peak_search``, ``bin_read_valid`` not reset
     - Proved invisible (run P11, 20 s). Peak search twice, on free inputs and a free clock
       enable: ``done`` and ``bin_read_valid`` agree at every step while the core's reset is
       released. While it is asserted, the transform that reads the flop is in reset, and its one
       register without a reset that takes it, the port-1 address, reaches a bank port that is not
       enabled and is loaded again by the next enabled read. That last step rests on reading the
       RTL. Sign-off still counts it as a survivor.
   * - 15
     - reconstructor gain table, least bit
     - Caught. The collision case now holds an SF7 collision whose short segment has
       G = 16384, so K depends on the least bit of H[7] and H[21], and two victim records change
       by one in their magnitude (``tests/test_model.py`` checks that they do).
   * - 27
     - reset bypass in test mode
     - Caught. ``+test=reset_core`` and ``+test=reset_cap`` now also reset each domain in test
       mode, where the reset port must reach the flops directly and the block must leave reset
       at the first edge.
   * - 104, 105
     - classifier entry ages
     - Caught. ``+test=table`` now checks every entry's age through the window-start update, both
       when the scan passes an ended entry on its way to a packet that it finds and when a window
       meets a full table and stays untracked.
   * - 109
     - peak search clock enable, tail term inverted
     - Proved invisible in control (run P12, 5 s), and in data by reading. The mutant clocks peak
       search while it idles and stops it for the two cycles after ``done``. With the sequencer,
       transform and peak search as written beside the mutated sequencer and a second peak search
       on its clock, every output and register of the sequencers and every control register of
       the peak searches agree at every step, and the two clock edges before any result, return
       or division reached both copies. By reading, every data register of peak search loads only
       under those control conditions, which are false whenever the two clocks differ, or is a
       two-stage pipeline that those two edges refill. A comparison of the data as well was still
       undecided after 9 minutes under PDR (run P13). The mutant breaks the specification's rule
       for the unit clocks (section Clocking), which ``clock_rule.sv`` proves of the RTL (run P9)
       and which finds a counterexample on the mutant in 1 s. Sign-off still counts it as a
       survivor.
   * - 110
     - ``peak_search``, ``transform_ended`` ignored by ``return_valid``
     - Proved invisible (run P10, 5 s) under the rule that bin data come only while
       ``transform_ended`` is high (run P8, which rests on the transform's rules of run P7).
       Without that rule the same harness finds a counterexample. Sign-off still counts it as a
       survivor.
   * - 111
     - dechirper growth loaded outside the start
     - Proved invisible (run P2, 132 s). With the sweep units and the sequencer around both
       copies of the dechirper, ``out_valid``, ``out_index``, the phase and the increment agree
       at every step, and the products follow from the phase. The proof lets the window size
       change only at a window start, which run P1 proves of the classifier.

Runs P1 to P6 ran on the RTL of commit d24687f, and runs P7 to P14 on the frozen RTL of commit
37b31d8, through ``make mutant-proofs`` and ``make mutant-proofs-fails``, which keep each proof's
``sby.log`` under ``build/mutants``. Runs P3 to P5 had tried mutants 9, 109 and 110 with a whole
transform in each proof and were stopped undecided at 1,800 s. The proofs now split the work: the
transform's counters and the schedule of peak search's reads are proved by k-induction with
invariants written into the harness, and the mutant proofs take the result as assumptions. All
of ``make mutant-proofs`` takes under two minutes. Sign-off has no way to take in a proof of ours,
so it still counts all four as survivors, within its bars (29 of 30 and 17 of 20 caught in run
F4).

The draw of release 2.1's RTL (runs S38 and S39) leaves mutants 3, 9 and 17 of all mutants and 92
and 112 to 114 of the control mutants, so 27 of 30 and 16 of 20 are caught. Mutants 112 to 114 are
the changes drawn as 109 to 111 above, and the same proofs cover them. Mutant 92 comes with the
classifier's mend of the order of ticks and configuration accesses: it makes an access also wait
for a tick that was in progress when it arrived, one cycle more at a tick period of one cycle. The
top-level testbench never runs ticks that fast, so the classifier's unit testbench catches it
instead, and ``make classifier-mutants-fails`` applies it (``tests/mutants/classifier_92.patch``)
to a copy of the RTL and requires that testbench to fail on the access's wait.

Sign-off draws its mutants from the RTL as its bench builds it, with four lanes, so no drawn
mutant falls in the parts of the transform that only ``LANES = 2`` elaborates, and a fault there
shows only in a bench built with two lanes. ``make lanes-two`` runs the transform, peak search,
smoke and top-level benches with two lanes. One such fault, the first half of each two-lane write
losing the top bit of its second point (``tests/mutants/transform_scatter.patch``), changes every
symbol record, and ``make lanes-two-fails`` applies it to a copy of the RTL and requires the
transform bench, the smoke bench and each of the twelve top-level tests to fail on it, the last on
a symbol record at the ports (run Q5).
