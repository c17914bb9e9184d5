=================================
Collision resolver specification
=================================

The design
==========

The collision resolver sits in the 16-channel LoRa gateway concentrator between the
demodulator bank and the host packet engine. The demodulator bank finds each packet's preamble
and then sends, for every symbol of the packet, a descriptor and a window of samples aligned to
that symbol. Up to four packets of one channel can overlap in time, so a window often contains
the symbols of other packets as well. The resolver finds the symbol value of the packet that the
window belongs to and sends it to the host as a 64-bit symbol record.

A window of N = 2^SF samples (SF 7, 8 or 9, so 128, 256 or 512 samples) is handled in up to
three passes. Dechirped against its own packet and transformed, it shows that packet's symbol as
a tone in one bin, and every other packet of the same SF as one or two tones of its own. When the
strongest tone belongs to another packet, that packet is rebuilt from its peaks and subtracted
from the stored samples, and the window is transformed again.

The block also carries the channelizer's capture bus from its south edge to its north edge.
This path has its own clock and reset and shares nothing with the rest of the design except the
floorplan.

Normal operation of one window
------------------------------

We follow an SF9 window of packet A, which overlaps a stronger packet B of the same channel.

#. The descriptor arrives on the descriptor stream and waits in ingress. The samples follow on
   the sample stream, and ingress writes them into the idle sample bank. The first sample's tag
   is checked against the descriptor, and the window is accepted when ``tlast`` comes with its
   512th sample.
#. The pass sequencer takes the full bank. At window start the classifier updates the packet
   table from the descriptor. It releases ended packets that can no longer overlap this window,
   finds or allocates A's entry, and records A's start time and tone offset.
#. Pass 1 sweeps the 512 samples out of the sample bank. The dechirper multiplies them by A's
   downchirp and writes them into a window slot of the four working banks. The transform engine
   runs its five stages in place, and peak search watches the last stage go by.
#. The classifier finds that the strongest peak is B's, because its fraction estimate is near one
   that B would give in this window. It plans one or two segments around B's symbol boundary and
   hands them to the reconstructor.
#. Pass 2 sweeps the window again. The reconstructor subtracts B's rebuilt chirp from each
   sample and writes the result back to the sample bank, and the dechirper feeds the same
   cleaned samples to the working banks. The transform and peak search run again.
#. The strongest peak now belongs to A. The classifier stops and the symbol record goes into
   the result queue, with A's bin, the peak's magnitude and fraction, two passes and the
   resolved flag set. The sample bank goes back to ingress, which has been filling the other
   bank all along.

Units and pipeline
==================

The block is one flat level, ``collision_resolver``. The plan estimated about 38,000 cells. With
``LANES = 4`` the netlist at RTL freeze has 51,131 standard cells and the eight macros, 8,683 of
the cells flops (run L10), and this measured count replaces the estimate as the block's size. The
locked limits give 76,000 cells as a ceiling on the netlist, twice the estimate, because synthesis
settings alone move the count by half (keeping every register added about 5%, and the adder and
mapping choices more). The first synthesis of the full RTL, the netlist of run R12 (``make synth``,
with the tool and version given in Tools, section Versions), gave 47,458 cells, of which 7,700
were registers. The cells are smaller than the plan assumed (10.0 against 12.4 um2
on average), so their area with scan flops, 0.475 mm2, is close to the plan's 0.471 mm2. The counts
below are per unit from that netlist, each with its submodules.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - Module
     - Job
     - Cells, plan
     - Cells
     - Registers
   * - ``window_ingress``
     - descriptor and sample streams, tag and length checks, fills the idle sample bank, error
       records
     - 1,500
     - 1,780
     - 555
   * - ``pass_sequencer``
     - runs the window-start update and, per pass, set-up, sweep, transform, peak search,
       decision and record
     - 800
     - 148
     - 55
   * - ``reconstructor``
     - rebuilds the cancelled packet over up to two segments and subtracts it during the sweep
     - 5,000
     - 8,853
     - 1,206
   * - ``dechirper``
     - multiplies each sample by the window packet's downchirp
     - 4,500
     - 4,605
     - 424
   * - ``transform_engine``
     - in-place radix-4/2 transform, address generator, twiddle tables, read and write
       crossbars
     - 15,500
     - 18,098
     - 2,176
   * - ``peak_search``
     - four largest bins of the last stage, neighbour reads, neighbour values and fraction
       estimates
     - 2,500
     - 5,935
     - 1,085
   * - ``classifier``
     - packet table, ownership with the fraction table, stop or cancel decision, segment plan,
       symbol record
     - 4,000
     - 4,586
     - 1,062
   * - ``result_queue``
     - 256-word queue in two macros, write arbitration, result stream
     - 1,200
     - 1,461
     - 374
   * - ``config_port``
     - configuration packets, registers, counters, status replies
     - 1,000
     - 1,239
     - 309
   * - ``capture_pipe``
     - the two ``cap_clk`` register stages of the capture bus and their reset synchronizer
     - 300
     - 197
     - 196
   * - wrappers and top level
     - SRAM wrappers with their read registers, clock gates, core reset synchronizer, glue
     -
     - 548
     - 258
   * - total
     - including clock gating, before scan replacement and placement buffers
     - about 38,000
     - 47,458
     - 7,700

Peak search came out at 2.4 times its estimate and the reconstructor at 1.8 times. The netlist
predates revision 2 of the ownership and segment rules in the RTL, which adds 256 flops for the
neighbour values in peak search, one flop per table entry and three fraction ROMs, a few hundred
cells.

The memories, clock gates and reset synchronizers are reached through the wrappers
``sram_512x32``, ``sram_256x32``, ``clock_gate`` and ``reset_sync``.

The sizing parameter is ``LANES``, the number of points that the transform reads and writes per
cycle. Its legal values are 4 (the planned size) and 2. With three lanes the four points of a
radix-4 butterfly could not be spread over four banks in every cycle, so the RTL refuses three
at elaboration. Two lanes double the transform's issue cycles, which takes an SF9 transform to
1,292 cycles and a pass to 1,867 to 1,890 cycles, past the 1,300-cycle pass (section Pass length).

Each pass is a fixed sequence, and only one window is worked at a time. The units that stream
(sample read, reconstructor, dechirper, working-bank write) form one pipeline during the sweep.
The transform engine reads and writes all four working banks in every cycle of the transform,
so the sweep and the transform of a window can never overlap. Ingress works in parallel with the
engine on the other sample bank.

In the sweep a sample takes 2 cycles to be read, 7 in the reconstructor and 5 in the dechirper.
The transform pipeline takes 9 cycles from a butterfly's read address to its write: 2 for the
SRAM read, 1 for the read crossbar and the first adds, 1 for the second adds with their rounding,
3 for the twiddle multiplies and 2 for the write crossbar and the port registers. At ``LANES =
2`` a butterfly is read in two halves in consecutive cycles, and each half is written 10 cycles
after its read.

Memories and bank mapping
=========================

.. list-table::
   :header-rows: 1
   :widths: 26 26 30 18

   * - Instances
     - Macro
     - Contents
     - Users
   * - ``u_work_bank0`` to ``u_work_bank3``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - four slots of 128 points per bank, of which passes 1 to 3 use slots 0 to 2
     - port 0 written by the dechirper and the transform, port 1 read by the transform and by
       peak search's neighbour reads
   * - ``u_sample_bank0``, ``u_sample_bank1``
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - one window of up to 512 samples each
     - port 0 written by ingress or by the reconstructor's write-back, port 1 read by the sweep
   * - ``u_queue_low``, ``u_queue_high``
     - ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - bits 31:0 and 63:32 of 256 result words
     - port 0 written by the queue, port 1 read for the result stream

A point, sample or peak value is a 32-bit word with I in bits 31:16 and Q in bits 15:0, each a
signed 16-bit number. Every wrapper reads on port 1 with a latency of two cycles. The address is
presented in cycle c, the macro samples it at the end of c, drives its data after the falling
edge in c + 1, and the wrapper registers the data beside the macro at the end of c + 1. Port 0 is
used for writes only. A read and a write of the same address in the same cycle are not defined
by the macro, and the design must never issue them.

Each macro clock pin runs off a clock gate of its own in the wrapper (``u_port0_gate`` for
``clk0``, ``u_port1_gate`` for ``clk1``). The macro registers its chip select, write enable,
address and data at the rising edge, and it keeps its word line and write drivers on from a
registered select while the clock is low. A gate that opened in the access cycle alone would
therefore leave the port selected behind a stopped clock after its last access, and the macro
would keep writing that address. The gate of a port is open in the cycle in which the port is
enabled and in the cycle after it, from a copy of the enable that the wrapper registers on the
ungated clock, so every access ends with an edge at which the macro registers its select high
(design review, row DR-Q1). The copy is held high while the core reset is asserted, so that the
gates run in reset and every macro leaves reset deselected, whatever its registers held at power
up. ``scan_en`` opens both gates during scan shift. The read data register beside the macro stays
on the ungated clock, so the read latency of two cycles does not change.

For example, a queue record written in cycle c and read in c + 1 opens port 0's gate in c and
c + 1. The edge at the end of c writes the record, the edge at the end of c + 1 registers the
select high, and port 1's read at the end of c + 1 meets no write in the macro's registers.

Working-bank mapping
--------------------

A window point n (0 to N - 1) is stored in bank

::

    bank(n) = (n[1:0] + n[3:2] + n[5:4] + n[7:6] + n[8]) mod 4

at address ``{slot[1:0], n[8:2]}``, where the slot is the pass number less one.

The mapping works because the four points of a radix-4 butterfly differ only in two adjacent
bits of n. Whatever the stage, one of those two bits weighs 1 in the digit sum and the other
weighs 2, so the four points add 0, 1, 2 and 3 to the same sum and land in four different
banks. The radix-2 stage of SF7 and SF9 issues the two pairs (4c, 4c + 1) and (4c + 2, 4c + 3)
together. These four points differ in n[1:0] only, so they also fall in four banks, all at the
same address.

As an example, take the third stage of an SF9 transform (span 8) in pass 1 (slot 0) and its
butterfly on points 37, 45, 53 and 61:

=====  =========  ==============================================  =========  ====  =======
Point  n[8:0]     Digits n[7:6], n[5:4], n[3:2], n[1:0] and n[8]  Digit sum  Bank  Address
=====  =========  ==============================================  =========  ====  =======
37     000100101  0, 2, 1, 1 and 0                                4          0     9
45     000101101  0, 2, 3, 1 and 0                                6          2     11
53     000110101  0, 3, 1, 1 and 0                                5          1     13
61     000111101  0, 3, 3, 1 and 0                                7          3     15
=====  =========  ==============================================  =========  ====  =======

Adding 8 sets n[3], the upper bit of a digit, and adds 2 to the sum. Adding 16 sets n[4], the
lower bit of the next digit, and adds 1. In the first stage (span 128) the butterfly on points
5, 133, 261 and 389 uses n[7] (weight 2) and n[8] (weight 1) in the same way, and lands in banks
2, 0, 3 and 1.

The read crossbar turns the four bank outputs into the four lanes of the butterfly, and the
write crossbar turns the lanes back into banks. Both are steered by the bank numbers that the
address generator computed at issue, delayed to the cycle in which the data passes.

Sample banks and queue
----------------------

The two sample banks alternate. Ingress fills one while the engine works the other, starting
with ``u_sample_bank0`` after reset. A bank is handed to the engine when its window is complete
and good, and is given back when that window's symbol record has been written. Ingress never
writes a bank that the engine holds, and the reconstructor writes back only into the bank that
the engine holds, so the two writers of a port 0 never meet on one bank.

Every result word is written to both queue macros in the same cycle, bits 31:0 to
``u_queue_low`` and bits 63:32 to ``u_queue_high``.

Pass schedule
=============

A pass has four parts:

#. Set-up. In a pass that cancels a packet, the reconstructor computes each segment's amplitude
   from its peak, in 23 cycles. The first pass has no set-up. Instead, the window-start update
   of the packet table runs beside its sweep.
#. Sweep. The window's samples are read from port 1 of the sample bank, one a cycle. They pass
   the reconstructor (which subtracts the cancelled packet, or passes samples through in pass 1)
   and are written back through port 0. The same samples go through the dechirper into the
   pass's slot of the working banks.
#. Transform. One butterfly is issued per cycle, N/4 per stage. SF9 has four radix-4 stages
   (spans 128, 32, 8 and 2) and a radix-2 stage. SF8 has four radix-4 stages (spans 64, 16, 4
   and 1). SF7 has three radix-4 stages (spans 32, 8 and 2) and a radix-2 stage. Peak search
   takes the last stage's outputs as they are written.
#. Decision. Peak search reads the two neighbours of each of its four peaks, keeps their values
   and estimates the peaks' fractions. The classifier then assigns owners, decides, and plans
   the segments of the next pass or writes the record.

Issue hold between stages
-------------------------

The transform works in place, and a stage does not wait for the previous stage to drain. A
butterfly of stage s + 1 may be issued only when every point that it reads has been written by
stage s, and a read must never meet the write of the same address in one cycle. Butterflies are
issued in order of their lowest point, and in that order the first butterfly of a stage has the
least room. It reads a point that stage s writes at butterfly 3 × span(s + 1).

We call the room the number of cycles between the issue of that last needed butterfly of stage
s and the first issue of stage s + 1, when stages follow back to back. With a pipeline of P
cycles from a butterfly's read address to its write on the bank ports, the address generator
holds the first issue of the next stage by

::

    hold = max(0, P + 1 - room)

cycles. The remaining butterflies of the stage then follow at one a cycle and always find their
points written.

======  ============  ============  ============  ============  ==============
Points  Stage 1 to 2  Stage 2 to 3  Stage 3 to 4  Stage 4 to 5  Hold at P = 9
======  ============  ============  ============  ============  ==============
128     8             26            31                          2 cycles, once
256     16            52            61                          none
512     32            104           122           127           none
======  ============  ============  ============  ============  ==============

The room between the first two stages is N/16 cycles. At SF9 a pipeline of up to 31 cycles
costs nothing. At SF7 every cycle of pipeline beyond 7 adds one hold cycle per transform. The
transform engine's pipeline is P = 9 at ``LANES = 4``, so an SF7 transform takes two extra
cycles. An assertion in the engine checks that no read address matches a write that is still in
the pipeline.

Pass length
-----------

===============================  ========  ========  ========  ========  ========  ========
\                                ``LANES = 4``                 ``LANES = 2``
-------------------------------  ----------------------------  ----------------------------
Step                             SF7       SF8       SF9       SF7       SF8       SF9
===============================  ========  ========  ========  ========  ========  ========
set-up, cancelling passes only   23        23        23        23        23        23
sweep, N samples and the fill    128 + 16  256 + 16  512 + 16  128 + 16  256 + 16  512 + 16
transform, start to done         141       267       651       268       524       1,292
peak search after the transform  22        22        22        22        22        22
decision after peak search       25        25        25        25        25        25
first pass                       332       586       1,226     459       843       1,867
cancelling pass                  355       609       1,249     482       866       1,890
between records, one pass        334       588       1,228     461       845       1,869
between records, two passes      689       1,197     2,477     943       1,711     3,759
between records, three passes    1,044     1,806     3,726     1,425     2,577     5,649
===============================  ========  ========  ========  ========  ========  ========

At ``LANES = 4`` the transform figure is N/4 issue cycles per stage, the SF7 hold of 2 cycles, the
9-cycle drain and one cycle at each end. At ``LANES = 2`` it is N/2 issue cycles per stage, with no
hold, the 10-cycle drain and one cycle at each end. Peak search reads the two neighbours and the
value of each of its four peaks and divides out their fractions. The decision starts 2 cycles
after peak search is done and takes 23 cycles: one to start, 16 for the packet table's entries at
one a cycle, four of pipeline, and one each for the owners and the segment plan. When windows come
back to back, the cycles between two records are the window's passes and two more.

The figures were measured on the RTL with the smoke testbench of the whole block
(``tests/unit/top_smoke_tb.sv``), whose runs at ``LANES = 4`` are part of ``make unit``: the first
pass at every SF and the records of one-pass windows in its sizes run, and the cancelling pass and
the records of back-to-back three-pass SF9 windows in its collision run. The same runs with
``LANES = 2`` are part of ``make lanes-two`` (first run Q2, record ``runs/release-2.1.rst``), which
also runs every test of the top-level testbench at that size. The other cancelling passes add the set-up to the
first pass, and the other intervals between records follow from the rule above.

The 1,300-cycle limit is measured at the ports. In the testbench's workload run SF9 windows that
each need three passes arrive back to back, the result stream is always ready, and the figure
``pass_cycles`` is the longest interval between two consecutive records once the engine is busy,
divided by three. The run measures 3,726 cycles between records, as the table gives, and reports
``pass_cycles`` 1242, 58 cycles inside the limit. The same run with ``LANES = 2`` measures 5,649
cycles and reports 1883.

The gateway's own budget is set by 16 channels with four SF9 packets each, which give 64 windows
per 4.096 ms symbol. At 85 MHz that is 5,440 cycles per window. Against 3,726 cycles for three
passes at ``LANES = 4`` the engine keeps up, and ingress never has to wait for it while the
demodulator bank keeps to that rate. Two lanes keep that rate only while SF9 windows need at most
two passes (3,759 cycles). When every SF9 window needs three passes they take 5,649 cycles, 1,883
a pass, and the engine falls behind the gateway's full load. The requirements accept a pass near
2,000 cycles at two lanes.

Packet table
============

The table has 16 entries. An entry holds:

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - valid
     - 1
     - the entry is in use
   * - ended
     - 1
     - the packet's last symbol has been seen
   * - channel
     - 4
     - from the descriptor
   * - sf
     - 4
     - from the descriptor
   * - packet
     - 8
     - packet number from the descriptor
   * - tone_offset
     - 10
     - signed, in 1/32 bin (see Tone offsets)
   * - time
     - 20
     - whole-sample start time of the packet's latest window (``start_time[23:4]``)
   * - fractional
     - 1
     - set when the start time of the latest window has a fraction (``start_time[3:0]`` not 0)
   * - age
     - 4
     - symbol ticks since the packet's latest window, saturating at 15

The table entry word that configuration reads shows neither the time nor the fractional flag.

The table has one writer at a time. The classifier's state machine serves the window-start
update first and then the decision of a pass. A symbol tick and a table read or clear (opcodes 3
and 4) wait until no update or decision is pending or in progress, and are then served in the order
in which they became pending, the tick first when both came in the same cycle. A tick that becomes
pending while a table read or clear waits therefore comes after it, so the access is served at
every tick period, a period of one cycle included.

Window-start update
-------------------

Only good windows (matched tag, SF 7 to 9, correct length) update the table, in the order in
which the engine takes them. For a window with descriptor D the update does three things in
order:

#. Release. Every valid entry with ended set and the same channel and SF as D is freed when
   ``(D.time - entry.time) mod 2^20`` is at least N and less than 2^19.
#. Lookup by channel and packet number. When an entry is found, its time, fractional flag, tone
   offset and SF are taken from D, its age is cleared, and its ended flag is set when D is the
   packet's last symbol (it is never cleared by a later descriptor).
#. Allocation, when nothing was found. The lowest free entry is taken. When none is free the
   lowest-numbered entry with ended set is taken over. When there is none of those either, the
   window is untracked and no entry changes. A new entry starts with age 0 and with ended equal
   to D's last-symbol flag.

The scan visits one entry per cycle, so the update takes 16 cycles and one more to apply. It
runs beside the first sweep of the window and costs no time of its own.

Release by last symbol
----------------------

A packet's last symbol only marks its entry ended, because the symbol still overlaps windows of
other packets on the channel that end after it, and those need the entry to cancel it. It is
released by the first later window of the same channel and SF that starts N or more samples after
the ended packet's last window. Windows are complete, and are processed, in order of their end, so
by then every window that overlapped the last symbol has been processed. The upper bound of 2^19
keeps a stale entry from being released by a window from before it after the 20-bit time base
wraps. An ended entry that no such window reaches is freed by the timeout, or taken over by a new
packet when the table is full.

As an example, B's last symbol starts at time 1,000 at SF9 and A's window starts at 1,112. B's
window (1,000 to 1,511) ends first and sets ended. A's window (1,112 to 1,623) still sees 400 of
B's samples and can cancel them. The window of A's next symbol starts at 1,624, which is 624
samples after B's, and releases B's entry.

Timeout
-------

A symbol tick occurs every ``TIMEOUT[31:8]`` core_clk cycles, and a period of 0 disables the
ticks. The count starts at 0 when the core reset is released and is held at 0 while the period is
0, so with a period of P cycles the first tick comes P cycles after the ready outputs rise at the
end of a reset, and P + 2 cycles after the write that sets P in place of 0. On each tick every
valid entry's age is incremented (saturating at 15), and an entry whose new age is at least
``TIMEOUT[3:0]`` is freed, unless that field is 0. A tick that comes while the classifier is busy
is held and applied when it is idle, and a second tick during the wait is merged with the first.
The reference model has no ticks. The testbench turns them off (TIMEOUT = 0x0000000F) in every run
that compares against the model and tests them only in the table run.

The timeout must exceed the time between two windows of one packet, which is one symbol (1.024
ms at SF7 and 4.096 ms at SF9), plus the time until the overlapping windows of other packets are
processed. The reset value 0x05500004 gives a tick every 348,160 cycles, one SF9 symbol time
(4.096 ms at 85 MHz), and frees an entry at the fourth tick after its latest window, 12.3 to 16.4
ms after it. That holds at every SF, so the block works from reset without a setting.

Full table and untracked windows
--------------------------------

Ingress never waits for the table. When every entry is valid and none has ended, a new packet's
window is decoded as usual against the packets that are tracked. Its record has the untracked bit
set and counts in ``UNTRACKED``. Its own peak is still recognised by its fraction, since the own
packet is always a candidate. The packet cannot be cancelled from other windows, because it has
no entry, and it keeps trying for an entry at each of its windows.

Ownership and decision
======================

This section and the next give revision 2 of the classification rules. Revision 1 gave each
packet one expected position and built the interferer's segments from its two strongest peaks.
The design review, rows DR16 to DR29, gives the cases that made us change it.

Tone offsets
------------

Every packet has a tone offset in 1/32 bin, a signed 10-bit number computed from its latest
descriptor:

::

    tone_offset = frequency_offset - 2 * start_time[3:0]

A delay of d samples moves a dechirped tone by -d bins. The demodulator bank aligns each window
to the whole sample, and the fraction of a sample that is left (``start_time[3:0]``, in 1/16
sample) shifts the packet's tone by a part of a bin in the same way as a frequency offset. The
range is -158 to 127.

This model of a fractional start leaves out one effect. A chirp's frequency wraps once in every
symbol, at a sample that depends on the symbol's value, and a chirp sampled a fraction f of a
sample off its own grid also steps in phase by 2 pi f at that wrap. After dechirping, the symbol
is then two pieces of one tone in different phases, in antiphase at half a sample. The dechirper
and the reconstructor treat the fraction as a tone offset alone, so the block neither removes the
step nor rebuilds it, and the signal generator of the test cases leaves it out as well.

The step costs most near half a sample. For a lone packet, with an exact transform, no noise and
the block's magnitude rule, the own bin is the strongest at every symbol value when f is at most
5/16 or at least 12/16 of a sample, but for f from 6/16 to 10/16 the peak moves to a neighbour bin
for 35% to 48% of the values (at 8/16 for 61 of the 128 values at SF7 and 246 of the 512 at SF9;
run Q1, record ``runs/release-2.1.rst``).
The same step is in every interferer whose start has a fraction, and a cancellation rebuilds each
segment as one tone. Worked through the reference model's dechirp, peak search and rebuild, an
interferer alone over a whole SF9 window is left at about -50 dB without the step, but with it at
a median of -3.8 dB for a start a quarter sample off the grid and +1.0 dB for half a sample (14
symbol values each, run Q1), so such a cancellation can add energy instead of removing it.

The dechirper removes the window packet's own tone offset, so the window's own symbol lands on a
whole bin. Another packet B of the same channel and SF lands off the grid by

::

    delta_B = (B.tone_offset - own.tone_offset) mod 32, less 32 when 16 or more   (-16 to 15)

in 1/32 bin. The data value of a symbol moves its tone by whole bins only, so delta_B holds for
every symbol of B, whatever it carries.

Symbol boundary
---------------

B's symbols change at

::

    tau_B = (B.time + B.fractional - D.start_time[23:4]) mod N

in the window of descriptor D. Only the low SF bits of each term matter. A symbol that starts at
a fractional time covers the window from its first whole sample, which is the ceiling of its start
time, so sample tau_B is the first sample of B's next symbol. B's earlier symbol fills [0, tau_B)
and the next one [tau_B, N). When tau_B is 0 one symbol of B fills the window.

Expected fractions
------------------

Peak search's fraction estimate of a tone depends on how much of the window the tone fills. A
tone over L of the N samples has a wider main lobe, and its estimate is pulled towards ±16. For
example a tone a quarter bin off (delta 8) reads 8 over the whole window and 14 over half of it.
So each packet is given the estimates that it would produce over the lengths that its symbols can
have in this window. A length is rounded to eighths of the window, and the estimate is read from
the fraction table F:

::

    step(L)     = min(8, max(1, (L + N/16) >> (SF - 3)))                  1 to 8
    E(delta, L) = F[|delta| * 8 + step(L) - 1], negated when delta < 0    -16 to 16

F is the block's estimator applied to the exact magnitudes of a tone that fills step/8 of the
window and lies ``|delta|``/32 bin above a bin. For ``|delta|`` = 0 to 16 and step = 1 to 8:

::

    r  = step / 8
    M(x) = |sin(pi * x * r)| / (pi * |x|),   M(0) = r
    m0 = floor(32768 * M(|delta| / 32) + 0.5)
    mR = floor(32768 * M(1 - |delta| / 32) + 0.5)
    mL = floor(32768 * M(1 + |delta| / 32) + 0.5)
    F  = min(16, floor(32 * mR / (m0 + mR)))   when mR > mL, otherwise 0

``scripts/gen_tables.py`` writes it into ``fraction_rom`` (8-bit index, 5-bit value, 136 words,
0 above them), and the model computes the same list and is checked against that file.

The table below gives F by ``|delta|`` (rows) and step (columns). Column 8 is the whole window.

=========  ====  ====  ====  ====  ====  ====  ====  ====
abs delta     1     2     3     4     5     6     7     8
=========  ====  ====  ====  ====  ====  ====  ====  ====
        0     0     0     0     0     0     0     0     0
        1    15    15    14    12    10     7     4     0
        2    15    15    14    12    11     8     5     2
        3    15    15    14    13    11     9     6     3
        4    15    15    14    13    11     9     7     4
        5    15    15    14    13    12    10     7     4
        6    15    15    14    13    12    10     8     5
        7    15    15    14    14    12    11     9     7
        8    15    15    15    14    13    11    10     8
        9    15    15    15    14    13    12    10     9
       10    15    15    15    14    13    12    11    10
       11    15    15    15    14    14    13    12    10
       12    15    15    15    15    14    13    13    11
       13    15    15    15    15    14    14    13    13
       14    15    15    15    15    15    14    14    14
       15    15    15    15    15    15    15    15    15
       16    16    16    16    16    16    16    16    16
=========  ====  ====  ====  ====  ====  ====  ====  ====

The table uses exact magnitudes, because the error of the block's approximation depends on the
phase of each bin. Over 200 random starts and phases the block reads within one unit of it,
except at ``|delta|`` = 1 over half the window, where the sign can flip. N changes the values by
less than 0.1%, so one table serves SF7 to SF9, and rounding L to the nearer step costs at most
two units.

Owner of a peak
---------------

The candidates are the window's own packet, whether it has an entry or not, and every other valid
entry with the window's channel and SF, in entry order. Each has a set of expected fractions:

====================  ==========================================================
Candidate             Expected fractions
====================  ==========================================================
own packet            0
entry B, tau_B = 0    E(delta_B, N)
entry B, tau_B not 0  E(delta_B, N), E(delta_B, tau_B) and E(delta_B, N - tau_B)
====================  ==========================================================

The full-window value stays in the set because two equal consecutive symbols of B form one tone
over the whole window. With

::

    dist(a, b) = min((a - b) mod 32, (b - a) mod 32)        0 to 16

taken on the five low bits (so +16 and -16 are at distance 0), the distance of a peak with
fraction g to a candidate is the smallest dist(g, e) over its expected fractions e. The owner is
the candidate at the smallest distance, provided that it is at most ``TOLERANCE`` (4/32 bin after
reset). On equal distance the own packet wins, then the lowest entry index. A peak without a
candidate within the tolerance has no owner.

The classifier computes one candidate's three expected fractions a cycle with three instances
of ``fraction_rom``, every pass, rather than storing them.

Decision
--------

Let p0 be the strongest of the four peaks, in pass p of at most ``max passes``
(``CONTROL[1:0]``, where 0 acts as 1). A decision takes ``CONTROL`` and ``TOLERANCE`` once, in the
first cycle of its scan of the table, so a write that takes effect later in the decision applies
from the next decision.

* When p0 is owned by the own packet, or has no owner, or p is the last allowed pass, the window
  stops. The reported peak is the strongest of p0 to p3 that the own packet owns, or p0 when it
  owns none. The resolved bit is set only when p0 itself is the own packet's and no other
  candidate expects a fraction within ``TOLERANCE`` of p0 (see below).
* Otherwise p0 belongs to another packet B, and B is cancelled in pass p + 1 with the segments
  below.

A candidate contests p0 when any of its expected fractions (the whole window's, and the head's and
the tail's when its boundary is not 0) lies within ``TOLERANCE`` of p0's fraction, by the same
circular distance as ownership. A contested p0 can be the other packet's tone even where the own
packet's fraction is nearer, so the record then keeps p0 as its value but leaves the resolved bit
clear. For example, with ``TOLERANCE`` = 4, a window whose own packet sends 100 beside a tracked
packet 20 dB stronger at the same fraction reports 300, the interferer's symbol, with the resolved
bit clear. The same window with the interferer 20 dB weaker reports 100, also with the bit clear,
and with the interferer at 6/32 of a bin, which reads 5/32 over the whole window, it reports 100
with the bit set. Nothing else in the decision changes. This rule came in release 1.1 as an ECO
(section Status), and release 1.0 set the bit whenever p0 was the own packet's.

These rules still fail in known cases, each a row of the design review. An interferer whose peak
reads no nearer to its own expected fractions than to 0 is taken for the own packet (DR19). Since
release 1.1 such a record is no longer marked resolved when the interferer has a table entry, but
one that has no entry yet still gives a resolved record with its value. The rule also clears the
bit on right records beside a packet that expects 0 to 4/32, which the host must treat as
unsure (DR47). A segment of N/4 or less reads 15 for every ``|delta|`` of 1 or more, so
a packet with a short segment can own the residue of an earlier cancellation (DR16). Packets of
another SF are not candidates (DR24).

Reconstruction
==============

Segments
--------

B's first peak is q1 = p0. Its second peak q2 is the first of p1, p2 and p3, in that order, that
B owns and that is not a shoulder. Peak pi is a shoulder when a stronger peak pj (j < i), whatever
its owner, lies within one bin of it, that is, when ``(pi.bin - pj.bin) mod N`` is 0, 1 or N - 1.
This keeps the neighbour bins of an off-grid tone, which read near ±16 and point back at it, from
being taken for B's other symbol. When no peak qualifies there is no q2.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Segments
   * - tau_B = 0
     - [0, N) from q1
   * - tau_B not 0, q2 present
     - [0, tau_B) and [tau_B, N). q1 goes to the longer one, and to [0, tau_B) when both are
       N/2 long. q2 goes to the other.
   * - tau_B not 0, no q2
     - [0, N) or the longer segment alone, both from q1

With a single peak the classifier compares d_full = dist(q1.fraction, E(delta_B, N)) with d_long
= dist(q1.fraction, E(delta_B, L_long)). The longer segment is [0, tau_B) when tau_B >= N - tau_B
and [tau_B, N) otherwise, and L_long is its length. When d_full <= d_long the whole window is
rebuilt, otherwise the longer segment alone. The whole window wins a tie, because for delta_B = 0
or ±16 every length reads the same, and only the whole window cancels two equal symbols (see
Equal consecutive symbols).

A segment shorter than N/8 is dropped. Its peak holds less than an eighth of B's amplitude, and
the limit keeps the gain G at or below 32768. Both segments are subtracted in the same sweep,
since they never overlap.

Side of the bin
---------------

A segment built from peak p at bin k takes its bin and value from p and its neighbours, which
peak search reports with each peak (see Numerics). With s = p.fraction - delta_B (-31 to 32):

=========  =============  ==========================
Condition  Segment bin    Value X
=========  =============  ==========================
s >= 16    (k + 1) mod N  value of bin k + 1 (right)
s <= -16   (k - 1) mod N  value of bin k - 1 (left)
otherwise  k              value of bin k
=========  =============  ==========================

The segment's fraction is delta_B in every case. The rule matters for a tone near half a bin,
whose stronger bin can lie on either side of it. For delta_B = -16 the tone lies half a bin below
the bin that the segment rebuilds. A peak read at that bin has a fraction near -16 and stays,
while a peak read one bin lower has a fraction near +16 (s near 32) and moves up. Without the
rule that tone was rebuilt a whole bin off, which added energy instead of removing it.

Arithmetic per segment
----------------------

A segment has a start s, a length L, a bin k and value X from the side rule, and the offset
delta = delta_B. The peak of a tone that fills only L of the N samples holds L/N of its
amplitude, and a tone off the grid loses a further sin(x)/x. So the peak is scaled up by N/L and
by x/sin(x), and turned back by the phase that the off-grid tone gathers over the segment:

::

    G    = floor(N * 4096 / L)                                 Q4.12, at most 32768
    i    = min(32, (|delta| * L) >> (SF - 1))
    H[i] = floor(16384 * (pi*i/64) / sin(pi*i/64) + 0.5),  H[0] = 16384
    K    = rsh(G * H[i], 15)                                   Q5.11
    phi0 = delta * (2s + L - 1) * 2^(10 - SF)  mod 2^16
    X'   = X * (cos - j sin)(phi0)                             Q15 product
    c    = (sat16(rsh(X'.I * K, 11)), sat16(rsh(X'.Q * K, 11)))

In the sweep, every sample n of the segment (s <= n < s + L) gets the rebuilt chirp subtracted.
The tone is put back at bin k + delta/32 and then re-chirped with the window packet's own chirp
phase phi(n) (see Numerics):

::

    theta(n) = phi(n) + k * n * 2^(16 - SF) + delta * n * 2^(11 - SF)   mod 2^16
    bI = sat16(rsh(cI * C - cQ * S, 15))
    bQ = sat16(rsh(cI * S + cQ * C, 15))
    s'(n) = (sat16(sI - bI), sat16(sQ - bQ))

where (C, S) are the table cosine and sine of theta(n). Samples outside every segment pass
unchanged. s' is written back to the sample bank and dechirped in the same sweep.

Equal consecutive symbols
-------------------------

When B sends the same value on both sides of a boundary that lies on a whole sample, its two
chirps are phase-continuous. After dechirping they form one tone in one bin with B's full
amplitude, and the peak list holds one B peak at the full-window fraction. The single-peak rule
then rebuilds the whole window with G = 4096 (a gain of one), which removes B. Scaling each half
from the same peak by N/L would rebuild both halves at twice B's amplitude and leave B at full
strength with its sign turned.

The rule holds only for that whole-sample boundary. Each symbol's chirp starts at its own start
time, so with the boundary a fraction f of a sample off the grid the two dechirped halves differ in
phase by 2 pi f, and one tone rebuilt over the whole window cannot match both. Worked through the
reference model with B alone in an SF9 window and its boundary 128 + f samples in, the rebuild
leaves B at -75 to -84 dB for f = 0, at -3.7 dB for a quarter sample and at +1.1 dB for half a
sample, where the halves are in antiphase and the rebuild adds more of B than it removes (run
Q1).

When B's two symbols differ and the short segment's peak is only missing from the four largest,
the whole window is still rebuilt on a tie, and always at delta_B = 0 or ±16. The copy written
over the short segment then limits the cancellation to about -8 dB (the design review, row
DR27).

Off-grid interferers
--------------------

A boundary that falls between samples puts B's tone off the grid even when both packets have the
same frequency. With B's boundary 32.5 samples into the window and no frequency offset, B's tone
offset is -16 (half a bin) and tau_B is 33. H corrects the peak's sin(x)/x loss (about 0.68
over the long segment), phi0 its phase, the side rule picks the bin on the tone's side, and the
rounded-up boundary keeps sample 32 in B's earlier symbol. This is why descriptors carry the
start time to 1/16 sample.

Numerics
========

The formulas below, with those of the sections Ownership and decision and Reconstruction, are
shared by the reference model and the RTL, which must agree bit for bit.

Rounding, saturation and products
---------------------------------

::

    rsh(v, s) = (v + 2^(s-1)) >> s          arithmetic shift, ties round up
    sat16(v)  = min(32767, max(-32768, v))

A complex value (a + jb) times a Q15 unit value (c + jd) is

::

    re = sat16(rsh(a*c - b*d, 15))
    im = sat16(rsh(a*d + b*c, 15))

with exact products. ``complex_multiplier`` computes it in three register stages.

Sine table
----------

::

    T[i] = floor(32767 * sin(pi * i / 512) + 0.5),   i = 0 to 256   (T[256] = 32767)

A 10-bit phase index p has quadrant q = p[9:8] and r = p[7:0]. The sine is T[r], T[256 - r],
-T[r] and -T[256 - r] for q = 0 to 3, and cos(p) = sin((p + 256) mod 1024). A 16-bit phase, in
units of 2^-16 cycle, uses p = phase[15:6], truncated.

Dechirp
-------

The upchirp phase of the window packet (SF, N, tone offset e) at sample n is, modulo 2^16,

::

    phi(n) = n*n*2^(15 - SF) - n*2^15 + e*n*2^(11 - SF)

The RTL keeps it exactly in the increment form, phi(0) = 0 and phi(n + 1) = phi(n) + (2n + 1) *
2^(15 - SF) - 2^15 + e * 2^(11 - SF). The dechirped point of sample s is

::

    yI = sat16(rsh(sI*C + sQ*S, 15))
    yQ = sat16(rsh(sQ*C - sI*S, 15))

with (C, S) from phi(n).

Transform
---------

The transform is a radix-4 decimation in frequency with a scale of 1/N overall. A radix-4
butterfly of span S acts on x0 to x3 at i, i + S, i + 2S and i + 3S (i mod 4S < S), with j = i
mod S:

::

    a0 = x0 + x2    a1 = x0 - x2    a2 = x1 + x3    a3 = x1 - x3           exact
    u0 = a0 + a2    u1 = a1 - j*a3  u2 = a0 - a2    u3 = a1 + j*a3         exact
    v_k = sat16(rsh(u_k, 2))                                               per component
    z0 = v0,   z_k = v_k * W(e_k) for k = 1, 2, 3,   e_k = k * j * (512 / 4S) mod 512

W(e) is cos - j sin of 2*pi*e/512, taken from the table at phase index 2e. The outputs go back to
the same four places. Outputs 1 to 3 are multiplied also when e_k = 0, by W(0) = (32767, 0),
which takes one LSB off a component of 16,385 or more, so the RTL must not bypass the multiplier
there. The radix-2 butterfly at span 1 on (x0, x1) at (i, i + 1), i even, is z0 =
sat16(rsh(x0 + x1, 1)) and z1 = sat16(rsh(x0 - x1, 1)).

After the last stage, position i holds bin k with the base-4 digits of i reversed:

::

    N = 512:  k = i[8:7] + 4*i[6:5] + 16*i[4:3] + 64*i[2:1] + 256*i[0]
    N = 256:  k = i[7:6] + 4*i[5:4] + 16*i[3:2] + 64*i[1:0]
    N = 128:  k = i[6:5] + 4*i[4:3] + 16*i[2:1] + 64*i[0]

Magnitude, peaks and fraction
-----------------------------

::

    mag = max(|I|, |Q|) + (min(|I|, |Q|) >> 2) + (min(|I|, |Q|) >> 3)

is 17 bits unsigned, and the absolute value of -32768 is taken as 32768. The peaks are the four
largest magnitudes of the last stage, sorted p0 (largest) to p3. On equal magnitudes the lower bin
ranks first. For each peak, with m0 its magnitude and mL and mR those of bins k - 1 and k + 1 (mod
N):

::

    mR > mL:   fraction = +min(16, floor(32*mR / (m0 + mR)))
    mL > mR:   fraction = -min(16, floor(32*mL / (m0 + mL)))
    otherwise  fraction = 0

The result is a signed 6-bit number from -16 to 16. With each peak, peak search also reports
the complex values of bins k - 1 and k + 1 (mod N), which it reads for mL and mR anyway, as
``peak_left_point`` and ``peak_right_point``. They are valid with ``done``, packed like
``peak_point`` with peak i in bits [32i + 31:32i].

Resets
======

The block has two asynchronous active-low resets, ``core_rst_n`` for core_clk and
``cap_rst_n`` for cap_clk. Each asserts the logic of its domain at once and is released through
a two-stage ``reset_sync`` on its own clock. The synchronized reset rises on the second rising
edge of the clock after the port rises, and every flop of the domain that holds state is cleared
asynchronously by it. Neither reset touches the other domain, and no signal crosses between the
domains. The two resets may overlap in any way, and each domain then behaves as if its reset had
come alone.

Each reset must be held low for at least 4 rising edges of its own clock. The clearing itself
is asynchronous, and the synchronizer keeps the internal reset low until the second rising edge
after release. The four edges cover those two synchronizer stages and the two-cycle read of an
SRAM access that was in flight when the reset asserted, which then completes while the logic
around it is still in reset. The testbench applies the resets at exactly this length.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Reset
     - Clears
     - Keeps
   * - ``core_rst_n``
     - held descriptors, a partly received window, the hand-over state of both sample banks, the
       pass in progress, the packet table, the error FIFO, the queue pointers (the queue is
       empty after it), every register to its reset value, every counter to 0
     - SRAM contents, which are no longer reachable, and the capture pipe
   * - ``cap_rst_n``
     - the valid bits of both capture stages
     - the capture data stages and all of the core

Every clock gate is held open while the core is in reset, so that the gated registers clear. While
the core is in reset, and until its synchronized release, every core-side ``tready`` and
``tvalid`` output is low, so no port accepts or offers a transfer. The behaviour at each port
during and after each reset is in the interface specification, section Reset at the ports.

Modes and scan
==============

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks
   * - ``func``
     - 0 (case analysis)
     - 0 (case analysis)
     - core_clk 11.764 ns, cap_clk 16.666 ns
   * - ``shift``
     - 1 (case analysis)
     - free, an input with the shift budget
     - both 40 ns (25 MHz)

In ``shift`` the scan enable net, the scan paths and the functional paths are all timed at 25
MHz, and hold is repaired on the shift paths as well. ``test_mode`` makes both resets bypass
their synchronizers, so the reset ports drive the flops directly and are timed as synchronous
inputs with recovery and removal checks.

Scan is full. Every flop is replaced by its scan flop after floorplanning and stitched by
placement order after global placement into eight chains. Chains 0 to 6 hold core_clk flops and
chain 7 the cap_clk flops (the capture stages and their synchronizer), so no chain changes clock
and no lockup latch is needed. No chain ends on the first stage of a synchronizer. In the RTL
``scan_out[7:0]`` is tied low and ``scan_in[7:0]`` is unread until the chains are stitched.

Every clock gate is the kit's latch-based ``sdlclkp`` behind ``clock_gate``, with ``scan_en`` on
its test enable, so every gated flop is clocked during shift.

Error handling
==============

Ingress checks every window before the engine sees it. It holds up to three descriptors and
matches each window by the tag of its first sample. It accepts that sample once a sample bank is
free, and while no descriptor is held it first lets a descriptor that is on offer enter, so the
sample port stalls between windows and never inside one. The first sample's tag is compared with
every held descriptor, oldest first, and the first that matches is used. Every held descriptor
older than it is dropped as an orphan, since the windows of a channel come in descriptor order
and none can come for it any more. When no held descriptor matches, only the window is dropped
and every descriptor stays.

A window with no matching descriptor, an SF outside 7 to 9 (SF10 to SF12 included, which the
demodulator bank may send after a later change) or a wrong length is read to its ``tlast`` at one
sample a cycle and dropped. It writes nothing past sample N - 1, never reaches the engine and
never changes the packet table. The outcomes, error codes, records and counters are in the
interface specification, section Demodulator streams. Error records wait in a four-entry FIFO for
the queue. When it is full a new record is lost and counted, so a burst of bad windows never holds
ingress back.

The tag holds the channel and the low two bits of the packet number and symbol index. That is
enough to find the window again after a lost descriptor or sample run, for example after a core
reset in mid-window. A first sample that comes with no descriptor held or offered is taken at once
and matched against none, so the remainder of a window cut by a core reset is read to its ``tlast``
at one sample a cycle and dropped with one code-3 record, whatever order the demodulator bank keeps
for its descriptors. A descriptor that is on offer across the reset enters first and takes part in
the remainder's match. Two stale descriptors are cleared by the next window whose own descriptor
enters as the third. Two held descriptors with the same tag are matched oldest first, so the
older one is used and the younger waits for the next window (the design review, row DR25).

Three stale descriptors need a rule of their own. With three held the descriptor port is low,
and a demodulator bank that keeps the interface sends no window before its next descriptor has
been accepted, so no window comes to clear them. Ingress therefore counts the cycles in which
three descriptors are held, a fourth is on offer and the sample port waits between windows with
no sample offered. After 4,096 such cycles the oldest held descriptor is dropped as an orphan,
through the same error path as the orphans of a match, and the fourth can enter. Each stale
descriptor beyond two costs one such release, and the packet's window then clears the last two at
the match. The count, its timing at the ports and the bank's obligation
are in the interface specification, section Descriptor release (the design review, row DR21).

We release by waiting time because the other rules fail. A rule at a window's first sample never
acts, since a bank that keeps the interface never offers that sample, and waiting inside a window
would break the rule that the sample port stalls only between windows. Dropping the oldest held
descriptor whenever a window matches none of three fails when the bank runs ahead of its windows.
After one lost descriptor, it would drop the good descriptors queued behind it one after another,
and their windows with them. The 4,096 cycles are far above the wait of a bank that streams each
window right behind its descriptor, so such a bank never loses one.

Floorplan
=========

The floorplan follows the data flow. The six 2 kbyte macros stand in a north and a south row of
three, with their read ports facing one logic band between the rows. The two queue macros close
the band's west and east ends. Every unit is placed freely in the band, where global placement
arranges it by its connections. The capture bus crosses the block in a corridor between the
second and third columns.

We came to this arrangement after the plan's floorplan failed to route (the design review, row
DR30). The plan gave each unit a region, and the units laid into the 40 to 60 um strips of the
west and east regions averaged 42 to 105 um of wire a net against 20 to 28 um in the dense
center. The strips themselves made the wire, so the logic now shares one compact area.

Utilization
-----------

The specification's utilization is the standard-cell area divided by the core area less the
macro area. This is the figure placement tools usually report. Sign-off's ``utilisation_pct``
counts the macros as cells, which puts it above 80% in both outlines, so it is not this figure and
is never compared with the target. At RTL freeze we take the cell area of the synthesized netlist
with every flop counted as its scan flop and without tap cells, as the floorplan stage reports it
(``2_floorplan_area.rpt``, after the scan swap). The floorplan check
(``scripts/check_floorplan.tcl``) holds this figure to 43% within half a point in the first
outline, whose die is fixed, and to 48.18% within 0.05 points in the narrow one, the figure of
release 2.0's netlist on the fixed narrow die (below). After placement it
also reports the cell area with taps and repair buffers over the core area less the macro area,
and fails above 53% in the first outline and 58% in the narrow one.

Outline
-------

The macros take

::

    6 × 683.1 × 416.54 + 2 × 479.78 × 397.5 = 1,707,231 + 381,425 um2 = 2.089 mm2

The die was sized at the first RTL freeze, whose netlist had 50,860 cells and 527,747 um2 of
cells with its 8,671 flops counted as scan flops (run L5). At 43% the core must hold 0.5277 / 0.43
= 1.2273 mm2 of free area, 3.316 mm2 in all, and at 1.6 times as wide as tall the core is
sqrt(3.316 / 1.6) = 1,439.6 um high and 2,303.4 um wide. Rounded to whole rows (2.72 um) and sites
(0.46 um), the core is 2,304.60 by 1,438.88 um (529 rows of 5,010 sites). It is inset from the die
by six sites (2.76 um) at each side and one row at the top and bottom, so that no rail reaches the
die edge, which gives a die of 2,310.12 by 1,444.32 um (aspect 1.60). This die joined the locked
limits and is kept. The netlist of the present freeze (section Status) has 51,131 cells and
529,729 um2 with 8,683 scan flops (run L10):

::

    529,729 / (2,304.60 × 1,438.88 - 2,088,656) = 529,729 / 1,227,387 = 43.16%    first outline

The requirements give the east neighbour a strip of about 3% of the width and put the narrow
revision at 48% utilization. The two figures do not agree, because the macros keep their area: a
strip takes core area only from the free area, so 3% of the width (69.46 um) takes 8% of the free
area and gives 46.8%. We build the narrow outline at 48.0%, which is the figure the requirements
give for the result. The floorplan script computes the strip from the netlist that goes into it,
as the whole number of sites that brings the utilization at freeze nearest to 48.0%:

::

    2,304.60 - (529,729 / 0.48 + 2,088,656) / 1,438.88 = 86.04 um, taken as 187 sites = 86.02 um
    529,729 / (2,218.58 × 1,438.88 - 2,088,656) = 529,729 / 1,103,614 = 48.00%    narrow outline

The strip is 3.72% of the die's width, and the narrow die is 2,224.10 by 1,444.32 um. The first
outline joins the locked limits as its die area, and the narrow one has a goal on its die area in
its own sign-off configuration.

The chip's floorplan fixes both dies, so release 2.0 keeps them and the floorplan script fixes
the strip at 187 sites. Release 2.0's netlist has 531,670 um2 of cells at freeze, which gives
43.32% in the first outline and 48.18% in the narrow one (design review, row DR-Q3):

::

    531,670 / 1,227,387 = 43.32%    first outline
    531,670 / 1,103,614 = 48.18%    narrow outline

Macro placement
---------------

The origins below are the lower-left corners of the placed macros, which the floorplan script
snaps to the placement site grid (0.46 by 2.72 um). In R0 a macro has its read data (``dout1``)
on the top edge and its write data (``din0``) on the bottom edge near the west corner. The rest
of the write side (``addr0``, ``csb0``, ``web0``, ``clk0``) is low on the west edge, and the read
address and control are on the east edge.

.. list-table::
   :header-rows: 1
   :widths: 26 24 16 16

   * - Instance
     - x, first / narrow (um)
     - y (um)
     - Orientation
   * - ``u_work_bank0``
     - 14.72
     - 1,009.12
     - R180
   * - ``u_work_bank1``
     - 747.96
     - 1,009.12
     - MX
   * - ``u_sample_bank0``
     - 1,517.08
     - 1,009.12
     - R180
   * - ``u_queue_low``
     - 14.72
     - 524.96
     - R0
   * - ``u_queue_high``
     - 1,815.62 / 1,711.20
     - 524.96
     - R0
   * - ``u_work_bank3``
     - 14.72
     - 19.04
     - MY
   * - ``u_work_bank2``
     - 747.96
     - 19.04
     - R0
   * - ``u_sample_bank1``
     - 1,517.08
     - 19.04
     - MY

The south row sits six rows above the core's lower edge and the north row six rows below its top
edge (15.94 um after snapping), which leaves an edge channel on each side for the write ports.
The band between the rows runs from y = 435.58 to 1,009.12 um, and the queue macros are centred in
it, 12 um inside the core's west and east edges so that no logic stands behind them.

Every row macro turns its read port to the band, the south row by R0 or MY and the north row by
MX or R180. The choice between the two turns the side ports. The write sides of banks 0 and 1 in
the north row and banks 3 and 2 in the south row meet in the gap between the first and second
columns. The read-address sides of bank 1 and sample bank 0, and of bank 2 and sample bank 1,
meet in the corridor between the second and third columns. The sample banks' write sides face
the east margin, and the read-address sides of banks 0 and 3 the west margin.

Only ``u_queue_high``, the east pins and the rows' east margin move in the narrow revision.
There ``u_queue_high`` stands 30 um inside the core's east edge, not 12 um, and the strip beside
it has no rows. The write nets of ``u_sample_bank0`` run through that strip from the ingress
to the east margin, and in a 12 um strip some of them went round the macro through the band (1.9
mm of wire for 0.5 mm of distance, over the slew limit).

Channels and track budgets
--------------------------

The macros block met1 to met4, so every route between two macros has its own budget. A cell-free
channel carries about 2.85 vertical tracks a micron (met2 and met4, with the 10% adjustment and
the met4 straps) and about 3.1 horizontal tracks a micron (met1 at 60% and met3 at 90%). The nets
are counted from the macros' pins. A write side has 44 nets and a read-address side 8.

.. list-table::
   :header-rows: 1
   :widths: 30 18 20 10 10

   * - Channel
     - Width (um)
     - Nets
     - Tracks
     - Use
   * - west margins of the rows
     - 11.96
     - 8
     - 34
     - 24%
   * - write gap, columns 1 and 2
     - 50.14
     - 88
     - 143
     - 62%
   * - corridor beside the rows
     - 86.02
     - 97 + 16
     - 245
     - 46%
   * - corridor across the band
     - 86.02
     - 97
     - 245
     - 40%
   * - east margins of the rows
     - 107.18 first, 21.16 narrow
     - 44
     - 60 (narrow)
     - 73%
   * - south and north edge channels
     - 16.32, 15.94
     - up to 38 at a write corner
     - 50
     - 76%
   * - beside the queue macros, below and above
     - 78.5, 75.78
     - about 80 macro nets and logic
     - 240
     -

The edge channels, the write gap and the rows' east margins are soft-blocked, so global
placement leaves them to the macro nets while repair buffers and ties may still go in. Row pieces
under 14 um are dropped, which empties the west margins. Legalization does not see soft
blockages, and it put a few band cells into the corridor's crossing of the band and into the
narrow outline's strip east of ``u_queue_high`` (run L8), so those two places have no rows. The channels beside the queue macros are
part of the band and carry logic. The remaining overflow of the global-route trial lies in them
(the design review, row DR30).

Capture corridor
----------------

The capture bus runs in the corridor between ``u_work_bank1`` and ``u_sample_bank0`` (and
``u_work_bank2`` and ``u_sample_bank1``), x = 1,431.06 to 1,517.08 um. Stage 1 is held within 125
um of the core's south edge and stage 2 within 125 um of its north edge, each in a region the
width of the corridor. Between the two regions the corridor is soft-blocked across the band too,
because the bus takes 40% of its vertical tracks there.

Between the stages each bit runs about 1.2 mm, mostly on met4. Into a flop's data input (0.16 um2
of gate) such a wire takes met4's side-area antenna ratio to about twice the kit's limit, so each
bit gets a ``buf_12`` that drives the whole run and a ``buf_8`` just before stage 2 that receives
it (``capture_driver*`` and ``capture_receiver*``). The long wire then meets 0.74 um2 of gate and
2.7 um2 of drain, which holds the ratio under the limit with room. Repair must not touch the pair
or the wire between, since the buffers that it would add have small inputs of their own. The
drivers stand in the lowest 110 um of the corridor's crossing of the band, spread over five
heights, because beside the south macros the corridor also carries their read-address nets. That
strip is a fence of the drivers' own, and the rest of the crossing has no rows, so that
legalization can put no other cell into the corridor. The corridor is 86 um wide, 20 um more than
the other gap, to give the receivers room beside the stage 2 registers and the port buffers.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Edge
     - Layer
     - Pins and place
   * - west
     - met3
     - configuration stream, scan, ``test_mode``, ``scan_en``, ``core_clk`` and ``core_rst_n``
       in the channel below ``u_queue_low``, the result stream in the channel above it, beside
       its read port
   * - east
     - met3
     - sample stream in the channel below ``u_queue_high``, descriptor stream in the channel
       above it
   * - south
     - met2 and met4, alternating
     - ``cap_in_*``, ``cap_clk`` and ``cap_rst_n`` over the corridor, x = 1,433 to 1,515 um
   * - north
     - met2 and met4, alternating
     - ``cap_out_*`` over the corridor, x = 1,433 to 1,515 um

Each group is spread evenly over its stretch of edge. The west, north and south pins keep their
exact places and layers in the narrow revision, and the east pins keep their order and y
positions on the moved edge (``scripts/compare_pins.py`` checks both).

Every port meets a buffer of its own, so that the loads and drives at the block's edge do not
depend on the logic behind them. The capture ports' buffers stand beside their registers, and the
clock ports meet the roots of their trees.

Placement in the band
---------------------

Only cells whose place the wires alone would not give are held to regions:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Cells
     - Region
   * - ``u_capture_pipe`` (stage 1 and its reset synchronizer)
     - corridor width, the 125 um above the core's south edge
   * - ``u_capture_pipe/stage2_*``
     - corridor width, the 125 um below the core's north edge
   * - ``u_core_reset``
     - 20 by 21.76 um at the middle of the band, from where its release reaches every corner in
       a cycle

The placer keeps every other cell out of a region's boxes, so the reset's box is only as large
as its cells need.

At freeze, before the clock tree and repair buffers, the netlist's cells outside these regions
must take no more than 66% of the band's rows, with the corridor's crossing left out. The plan's
60% was a guard for routing set before any layout, and with all the logic in one band it cannot
hold at 48% utilization: the narrow band holds 65.4%. The budget now comes from global route of
both final floorplans (run L13):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First outline
     - Narrow outline
   * - band at freeze
     - 60.7%
     - 65.4%
   * - global route, tracks over capacity (gcell edges)
     - 3,218 (1,857)
     - 4,295 (2,598)
   * - of which in the band
     - 2,608 (1,610)
     - 3,396 (2,167)
   * - fullest gcells
     - the capture pins' mouth at the north edge, with edges that have no free track; no area
       over 115% flagged
     - the same, and 6% of the die over 115%, up to 140% beside the mouth of ``u_queue_low``
   * - detailed-route violations at the end
     - 0
     - 0

Both floorplans route with no violation on met1 to met4, and the fullest gcells lie at the
channels' mouths, not in the body of the band. The budget of 66% is the narrow band's figure with
half a point for a netlist that grows by a few hundred cells, and ``scripts/check_floorplan.tcl``
holds both outlines to it.

SRAM inputs
-----------

The SRAM views ask for 0.04 ns of slew at the address and mask inputs and tabulate setup and hold
only up to that slew, with the same value at every index. No cell of the library drives 0.04 ns
into such a pin: at the slow corner a buf_8 gives about 0.05 ns into 10.8 fF, and an input is
6.9 fF. Every SRAM input but the clocks (address, mask, chip select, write enable and data) is
therefore held to 0.1 ns at every corner, which a driver beside the macro meets with room for its
wire. After placement's first repair each such input gets a buf_8 of its own, placed beside its
pin and kept, with its wire, from repair and power recovery. The placement estimate grows a driver
to buf_12 or buf_16 where it needs to. An input tied to a constant keeps its tie cell, which holds
every ``wmask0`` and the write enables of both sample banks.

A macro side that faces the core's west or east edge has no row beside it. The drivers of its
inputs stand at the macro's corner, 150 to 200 um from their pins, and are buf_16. Such a wire
carries 30 to 50 fF, into which a buf_16 gives about 0.1 ns of rise at the slow corner before the
wire adds its own, so these inputs miss the limit. They are the outer ports of both queue macros
and the address of ``u_work_bank3``'s read port. ``signoff/pending`` lists them, a row for each
class of input and outline, and each row names its inputs and the figure of each, its worst slew
in any mode and corner.

Neither timer takes a slew limit on a single pin, so the constraints hold the SRAM pins to the
design's 0.75 ns, which is the limit that sign-off applies there, and the flow's copies of the views
hold them to 0.1 ns. ``make sram-slew`` measures the worst slew of each class of input at every
corner and in both modes on the delivered views, and fails above 0.1 ns. An input that a row of
``signoff/pending`` names is reported open up to the row's figure for it and fails above it. A
named input that is within 0.1 ns everywhere, or whose figure is above its worst slew, fails too.

Global placement in the queue channels
--------------------------------------

Global placement filled the channels above and below both queue macros with logic, where the
channels' wires turn into the band, and the first detailed route stopped with 1,169 violations at
those corners (run C2). During global placement only, those channels and 80 um of the band beyond
the macros are therefore held to 30% density in the first outline and 40% in the narrow one, whose
narrower band cannot take 30%. The blockages are removed before legalization, which would treat
them as hard. The first outline then routes on met1 to met4 with no violation (run C8).

Placement and routing figures
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - First outline
     - Narrow outline
   * - band, at freeze (budget 66%)
     - 60.7%
     - 65.4%
   * - utilization at freeze (43%, and 48.0% for the narrow outline)
     - 43.16%
     - 48.00%
   * - utilization after placement
     - 48.7%
     - 53.8%
   * - utilization after the route and its repair
     - 51.6%
     - 57.6%
   * - core_clk WNS after placement
     - +0.296 ns
     - +0.005 ns
   * - HPWL, legalized
     - 2.52 m
     - 2.45 m
   * - detailed-route violations
     - 0
     - 0
   * - setup and hold WNS, routed and extracted by the router
     - +0.132 ns and +0.107 ns
     - +0.108 ns and +0.109 ns
   * - core_clk insertion delay and spread, all 8,503 sinks (slow corner)
     - 3.637 to 3.881 ns, 0.244 ns
     - 3.659 to 3.897 ns, 0.238 ns
   * - wire length
     - 3.12 m
     - 3.05 m

All figures come from run L13, the flow of both outlines from the netlist of the second freeze at
the default of six threads. The router's slack is on its own extraction of the platform's rules
and is not sign-off's (section Status).

Power grid
----------

The grid has met1 rails along the rows, vertical met4 straps (1.6 um wide, 27.14 um pitch) and
horizontal met5 straps (1.6 um wide, 27.2 um pitch) from the west edge to the east edge. met5 is
joined to each macro's met4 supply pins. The block's supply pins are its met5 straps, and static
IR drop is analysed with the supply fed at the strap ends on the west and east edges, where the
chip's grid meets the block. Each active SRAM counts 2.5 mW on top of its Liberty power. Signals
use met1 to met4 only. The feed points are taken from the built grid by
``scripts/supply_feeds.tcl``: both ends of each of the 54 VDD and 53 VSS straps, all of which span
the die. The regular pattern leaves the channels between the macro rows and the north and south
die edges with a VSS strap but no VDD strap, and the grid generator then fills them with short
VDD straps that reach no die edge. One full VDD strap in each of those channels (y = 8.50 and
1,436.50 um) takes their place, and the script fails on any met5 strap that stops short of a die
edge.

The met4 straps also cross the capture corridor. The first floorplan kept them out of its
corridor, whose met4 tracks carried the far-side write nets of two banks. The corridor of this
floorplan carries only the capture bus, whose 97 nets fit its 187 met2 tracks, and its rows
between the macro columns meet no other rail, so they can be fed only by those straps.

Clocking
========

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Sinks
   * - core_clk
     - ``core_clk``, west edge
     - 11.764 ns (85 MHz), uncertainty 0.35 ns setup, 0.05 ns hold
     - 40 ns
     - every flop outside the capture pipe and both clock pins of every macro
   * - cap_clk
     - ``cap_clk``, south edge
     - 16.666 ns (60 MHz), uncertainty 0.5 ns setup, 0.05 ns hold
     - 40 ns
     - the 194 capture registers and the capture reset synchronizer

The clocks are asynchronous to each other, and no path joins them, so the constraints declare no
clock groups.

core_clk enters on the west edge in the channel below ``u_queue_low``, and its tree spreads over
the band, which holds every core flop and every macro's read port. The 16 macro clock pins
(``clk0`` and ``clk1`` of eight macros) are sinks of the register tree and are balanced with the
flops, because every macro input comes from a flop and every read is registered beside the macro.
cap_clk enters on the south edge at the corridor, and its tree stays in the corridor and feeds
the capture regions at its two ends. Stage 1 of the capture bus sits within 125 um of the south
pins and stage 2 within 125 um of the north pins, so the long wires of the bus, about 1.17 mm, run
between the two stages and have a whole cap_clk cycle.

The core_clk tree
-----------------

The tree is built by ``flow/cts.tcl`` from the floorplan. The registers' span, about 2.06 mm by
0.57 mm of band, is cut into eight columns and two rows. A root inverter at the pin drives four
hubs, which stand together just east of the first macro that the row of taps nearest the pin
meets, so that the root drives about 0.5 mm of trunk. Each hub drives a branch for each pair of
columns in its half of the span and row, and each branch the taps of its two columns. A branch
stands between its two columns unless its hub's wire to that point would be longer than 800 um,
and it then stands where that wire and its own wire to its farther tap are equally long. Every tap
drives the heads of its area: a copy of a clock gate for each group of that gate's registers, a
buffer for free registers, and for a macro clock pin the port gate of its SRAM wrapper. A tap
drives at most 12 heads, and an area with more gets a second tap beside the first. A branch
drives at most four taps, and its areas' further second taps hang on a copy of the branch beside
it on the same hub (a branch with five taps reached 0.36 to 0.39 ns of slew, run T9) until the
routed layout's last stage takes the copies off (below). Each head
drives a group inverter, and each group inverter up to six leaf inverters, each over a cluster of
up to 28 registers within 150 um of half perimeter or one macro clock pin. Every sink therefore
has the same stages above it: root, hub, branch, tap, head, group and leaf, six of them
inverters, so that every sink sees the rising edge. A head that its own sizes can't slow enough
has a delay buffer between its tap and itself, which keeps the edge's sense. The gate copies keep their unit's enable
and test enable, so each group's registers are gated exactly as the RTL gates them, and sign-off's
equivalence check proves the copies.

The stages are ``clkinv_16`` up to the taps, because an inverter drives a long wire with the least
intrinsic delay in the library (0.11 ns at no load at the slow corner, against 0.29 ns for
``clkbuf_16``). The root, hub, branch and tap nets are routed at twice the layers' spacing, which
takes off part of their coupling. The heads and group inverters are then sized so that every
register sees about the latest head's insertion delay. The flow times the sinks of each head with
every choice of head cell and group inverter and keeps the slowest choice that is not later than
the latest head's fastest one, on placement estimates (``flow/clock_balance.tcl``), once the
tree's cells stand where legalization puts them. A head and its group inverter are put at the
centre of the group's leaves; where that centre falls in a macro, legalization can take them to
different sides of it, so a head that stands more than 50 um from its group inverter is put
beside it and the cells are legalized again (in run T10's narrow outline one head stood 141 um
from its group, and its sinks came 0.19 ns after the balance's estimate). A port gate has three sizes where a buffer head
has seven, so its group inverter is chosen from six sizes to make up the rest, and must also keep
the leaf at the macro pin within the head's slew. Sizing them again on the routed wires was tried
and dropped, since it cost setup (the runs folder's record of the clock tree).

The routed trunk comes later than its placement estimate, and the more so the farther its tap: in
the first outline of run T9 the extraction's excess at a head's clock input was 0.41 times the
estimated arrival there, less a constant, with a residual of 0.02 ns (0.40 times in run T10). The
balance therefore judges each head by its estimated latest sink plus 0.41 times the estimated
arrival at its pin on the tap's net. The heads near the hubs then stay early even at their
slowest choice, since a gate head can't be slower than ``sdlclkp_1`` into the slowest group
inverter. Each head that is still more than 0.08 ns early gets a delay buffer beside it, ahead of
its clock input: ``clkbuf_1``, ``clkbuf_2``, ``clkdlybuf4s15_1``, ``clkdlybuf4s25_1`` or
``clkdlybuf4s50_1``, whichever brings it nearest the target with the head at its fastest choice
without passing the target, or none where every one passes it. The heads are then balanced again
with their delay buffers in place. A clock gate's enable is checked at its own clock pin, which
a delay buffer makes later, so its setup check gains what the buffer takes.

A branch copy is a third load on its hub: in run T12d's first outline the hub gave 0.353 ns at its
farther branch. A tree built without copies moved the whole route (run T14: the root's net went
round a macro, and the narrow outline lost its setup), so the copies come off the routed layout
instead, after the last repair round (``flow/trunk_eco.tcl``). Each copy's taps hand their heads
to the other taps of their areas, each head to the tap with the fewest, a moved head's delay
buffer goes with the copy's tap that it was sized for, and the copy and its taps are removed. Only
the taps that gain heads are routed again, and the hub's net keeps its wire with a stub of a few
microns to the copy's former pin. The moved heads are then balanced on that layout's extracted
wires at the slow corner (``flow/trunk_balance.tcl``): each head and its group inverter take the
slowest choice whose latest sink is not later than that of the heads that stayed, and the cells
that change are legalized and routed again.

The trunk, from the root to the taps, is held to 0.35 ns of slew at the slow corner, and the
clock report fails on any stage above it (design review, row DR-Q2). A head's short net to its
group inverter may reach 0.65 ns, which the balance holds to. The leaves are sized by count and
span (28 registers within 150 um), not by a timed slew, and reach about 0.23 ns at the registers'
clock pins at the slow corner. That is their built slew, which the clock report gives as a figure,
and it stays under sign-off's 150 ps at the typical corner. A limit of 0.15 ns at the slow corner
would take about 250 more leaf inverters, about 1.4 mW and the margin under 3.0 ns. The
constraints hold every net to 0.75 ns.

Shortest insertion delay
------------------------

The floorplan sets a lower bound on core_clk's insertion delay at the slow corner. The pin is fixed
on the west edge, and the farthest sink, the write clock pin of ``u_sample_bank0`` in the
north-east corner, is 3.08 mm away (Manhattan). A ``clkinv_16`` that drives 1.2 mm of clock wire,
about 0.23 fF/um as sign-off extracts the routed trunk, and the next inverter reaches the trunk's
slew of 0.35 ns and takes about 0.36 ns, so a buffered clock wire costs 0.29 ns/mm. The port's own
stage, the specified ``buf_2`` driving the root's input, takes 0.26 ns. A register behind a clock
gate adds the gate's stage, 0.45 ns for ``sdlclkp_4`` into a group inverter, and every register the
leaf's stage, 0.21 ns for ``clkinv_8`` at its limit. Pin, wire, gate and leaf alone thus take

   0.26 + 3.08 x 0.29 + 0.45 + 0.21 = 1.81 ns.

A single wire reaches one sink, though. The 8,503 sinks need about 550 leaf inverters at the
leaves' slew, whose inputs take about 11 pF and their wires about 4 pF more. An inverter at the
trunk's slew drives about 0.33 pF, so the leaves need at least 45 drivers, those at least 8 and
those at least 2 before the root. The wire's inverters can double as the upper two of these
fan-out stages, but not as the group stage between the gates and the leaves, which adds about
0.25 ns, nor can the three wire stages each drive a full 1.2 mm once they also fan out, which adds
about 0.2 ns. The shortest insertion delay that the floorplan allows is thus about 2.25 ns at the
slow corner, and the specification's target is the latest sink within 15% of it (2.59 ns) and at
most 3.0 ns, measured on sign-off's extraction. Release 1.2's tree has one stage more than that
bound, the taps below the branches, and its balance brings every sink near the latest head's delay,
so it meets 3.0 ns but not 2.59 ns (design review DR51, an open item).

In the routed first outline of release 2.0 (run T10, signed off in run S35) core_clk reaches its
8,520 sinks after 2.588 to 2.904 ns at the slow corner on sign-off's extraction, and sign-off
measures a mean of 2.748 ns, 0.315 ns of skew and a worst clock-pin slew of 139.7 ps at the
typical corner (release 1.2: 2.864 ns, 0.327 ns and 128.3 ps, run S25). In the narrow outline
(run T11, signed off in run S37) the sinks see 2.516 to 2.806 ns, and sign-off measures a mean of
2.650 ns, 0.290 ns of skew against release 1.2's 0.340 ns and 128.9 ps of clock-pin slew; run
T10's narrow outline, before a head was put beside its group, had 0.341 ns. Release 2.0's first
tree, without the trunk's routed delay in its balance and without delay buffers (run T9), had
0.578 and 0.586 ns of skew.
``scripts/report_clock_tree.tcl`` reports the insertion delay at every sink at each corner in both
modes, on the wires as sign-off extracts them, with the tree's stages to the earliest and latest
sink, and fails if a sink has no arrival, a macro clock pin is missing or hangs off the register
tree, or a register is not a sink. An item that a row of ``signoff/pending`` lists is reported
open up to the figure that the row's reason opens with (``up to: 2.809 ns;``) and fails above it.
It fails below that figure too, since the row must state the miss as measured, and so do an item
that has no figure, such as a missing arrival, and a row that gives none. The insertion bound's
rows give the latest sink of release 2.1's layouts, 2.809 ns in the first outline and 2.823 ns in
the narrow one, so a later sink fails the report although it is within 3.0 ns. The floorplan check
reads its rows of the list the same way.

Clock gating uses one ``clock_gate`` per unit enable, one per SRAM port (section Memories and bank
mapping) and one per group of free registers that release 2.0's survey qualified (below). The
unit gates are those of the transform datapath
(``u_transform_gate``), the sweep (``u_sweep_gate``), peak search (``u_peak_gate``), the packet
table (``u_table_gate``) and the configuration registers (``u_settings_gate``). The sequencer
holds each unit's enable from before the unit starts until two cycles after it is done, so that
the unit's last pulses return low before its clock stops. Outside that span the unit's clock is
stopped: the enable is low while the sequencer waits for a window, and it falls in the third
cycle after the unit is done. The transform datapath also serves peak search's bin reads, so its
span ends with that of peak search. The packet table's gate is not driven by the sequencer. It
opens only while the classifier changes the table (the window-start update, a tick and a table
clear), and the settings gate only in the cycle of a register write.

Release 2.0 gates 27 groups of free registers, 1,385 flops in all: groups of at least 16 flops
that share one load enable which is low in at least half of the workload's cycles (record
``runs/power-revision.rst``). Each group keeps its load enable in the RTL, and its gate's enable is
that same signal, with the reset added where the group must clear in reset, and ``scan_en`` on the
test enable. The groups are the classifier's window, owner, segment and table read registers, the
result queue's write and read pointers, three buffer words and skid register, the ingress unit's
descriptor entries, bank descriptors, staging, sample write, skid and error entries, and the
configuration port's skid, header and reply registers.

Because the macros drive read data after the falling edge, the path from ``dout1`` to the wrapper's
register has about half a cycle (5.9 ns less the clock-to-out). This is why every read port faces
the band and the register is placed next to the pins. The SRAMs have a typical Liberty view only,
so every SRAM timing figure is an estimate, and the constraints derate the macros twice as much as
the cells.

Power
=====

Sign-off measures power at the typical corner on the workload run's activity of the final netlist,
and adds 2.5 mW for each of the eight SRAMs. In release 1.2 the 16 macro clock pins took 34.7 mW on
the running clock, 13.81 pJ an edge for a 512x32 macro and 9.59 pJ for a 256x32 one whatever the
chip select is, and most of the 24.4 mW of the flops was their own clock pins' internal power.
Release 2.0 therefore gates each macro clock pin by its port's access (section Memories and bank
mapping) and 27 groups of free registers by their load enables (section Clocking). In the
workload the work banks' ports are selected in 61% and 51% of the cycles, the sample banks' in 20%
and the queue's in under 1%.

.. list-table:: Power at tt_025C_1v80 on the workload, release 2.0 (runs S35 and S37)
   :header-rows: 1

   * - Figure
     - First outline
     - Narrow outline
     - Target
   * - total
     - 82.19 mW
     - 81.37 mW
     - at most 90.0 mW
   * - macros, with the 20 mW allowance
     - 33.69 mW
     - 33.69 mW
     - at most 35.0 mW
   * - clock network
     - 12.35 mW
     - 11.75 mW
     - no more than release 1.2's 13.60 and 13.38 mW
   * - flops
     - 19.84 mW
     - 19.92 mW
     -
   * - other logic
     - 16.32 mW
     - 16.01 mW
     -

The macros' figures rest on their typical-only Liberty and are estimates.

Status
======

Release 2.1 changes release 2.0's RTL by three mends at the ports (commit d340018): the first
sample after a core reset (section Error handling), one set of settings per decision (section
Decision) and a configuration access that waits only for the ticks pending at its arrival (section
Packet table). Each has a unit test that fails without it, and the RTL is proved equal to release
1.1's with the same mends. One synthesized netlist of 51,208 cells builds both outlines, with every
SRAM input driven from beside its pin (section SRAM inputs) and the core_clk trunk's branch copies
taken off the routed layout (section Clocking), in runs T16, S41 and S42, and in the release run
M15 from a clean checkout of the release commit 11dc6aa. Both end sign-off with the open items
that the README lists. Sign-off's bench and ``make unit`` build the block with four lanes, and
``make lanes-two`` runs the transform, peak search, smoke and top-level benches with two (section
Units and pipeline), where a fault of the two-lane write path must fail each of them (``make
lanes-two-fails``).

Release 2.0's RTL is frozen at commit 8fda7a4. It carries release 1.1's contested-peak rule in its
sources, with the model, the generated cases and the benches, and adds the SRAM port gates and the
27 register group gates. The first freeze of release 2.0 (commit 93bdc79) was opened once, because
the wrappers' enable copies took the synchronized reset through their data input and the far
sample bank's copy missed setup by 0.004 ns in the narrow outline (run P30); the copies are now set
by the reset asynchronously. One synthesized netlist builds both outlines, which keep release 1.1's
dies and pins (runs T10 and T11), and both end sign-off with the open item that the README lists
(runs S35 and S37, and the release run M13 from a clean checkout of the release commit adb13eb). Sign-off's gate-level runs from an all-ones start are listed as a fault of the sign-off
simulation: each gated clock net is filled with ones before its first evaluation and falls at time
zero although its gate's clock is low, so the SRAM model compares its all-ones registers. ``make
gatesim`` runs every test of the testbench from all ones and from three random starts, on the
synthesized netlist and on both routed netlists, in an event-driven simulation instead, and
fails on any run that does not pass. The rest of this section is release 1.0's status, which releases 1.1 and 1.2
kept.

Release 1.0's RTL is frozen at commit 37b31d8, and the source tree holds it as it is. Release 1.1
changes it by an ECO: the patches in ``eco/eco1`` add the contested rule of section Decision to the
classifier (``rtl/classifier.sv``, one register and a comparison) and update the model, its
generated cases and the benches. ``make`` applies them to a copy under ``build/eco1``, synthesizes
the copy with the release's script and settings, and copies the changed registers' logic into
both released routed layouts (run E6, record in the runs folder). Release 1.2 keeps that RTL and
release 1.0's synthesized netlist, and rebuilds both layouts with the core_clk tree of section
Clocking, the repair on sign-off's wires and the power recovery, and carries the ECO onto them. The
RTL freeze below is release 1.0's.

The RTL of release 1.0 is frozen at commit 37b31d8. The first freeze, at commit d40f82b, was opened twice for
reasons from sign-off and review: the descriptor release that ends the lock-up of three stale
descriptors and the sample port's stall inside a window (commit e42c922, the design review, rows
DR21 and DR38), and the packing of two one-bit pipeline arrays whose bits the sign-off RTL
comparison numbered in reverse (commit 37b31d8, row DR39). After freeze an RTL change needs a
reason from a report, a review or a failing test. The reference model implements the same rules,
the generated cases were made from it, and the twelve runs of the self-checking bench pass in the
simulator with one seed each.

The first outline's die is the one sized at the first freeze, and the narrow outline is sized for
48.0% of the netlist of the second freeze (section Outline). Both outlines are built from that
one synthesized netlist through placement, clock trees, repair in both modes and corners, a
detailed route on met1 to met4 with no violation, two rounds of repair on the routed wires, and
GDS (run L13), and both end the whole sign-off in SIGNOFF PASS (runs S13 and S14, in the runs
table).

The figures in this document have these sources:

* Pass lengths were measured on the RTL with a smoke testbench of the whole block and confirmed
  by the bench's workload run, on behavioural SRAM models.
* The stage slack and holds were computed from the issue order, and the 2-cycle SF7 hold was
  confirmed in the transform engine's own testbench.
* The numerics, bank mapping, fraction table and review cases were checked with the reference
  model's tests.
* The cell area at freeze is the floorplan stage's report of the netlist after the scan swap (run
  L5 for the first freeze, run L13 for the second).
* The band densities, utilizations, slack and clock figures come from the layout runs named in
  section Placement and routing figures, and the sign-off figures from runs S13 and S14.
* The channel budgets are counted from the macros' pins and the layers' pitches, not measured.
* SRAM timing, power and IR drop rest on a typical-only model and are estimates.
