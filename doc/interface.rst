========================
Interface specification
========================

The collision resolver has four AXI4-Stream interfaces on core_clk, two toward the demodulator
bank on the east edge and two toward the host packet engine on the west edge. The capture bus
passes through on its own clock from the south edge to the north edge. Test ports sit on the
west edge. Every port is registered inside the block, and every ``tready`` and ``tvalid`` output
is driven from a flop, so no path runs from one port to another.

Ports
=====

The budget is the external delay that the neighbour takes of the clock period, as input delay
for an input and output delay for an output, in the ``func`` mode. In ``shift`` every port has a
budget of 10 ns against the 40 ns clock. Every input is driven by ``sky130_fd_sc_hd__buf_2`` and
every output is loaded with 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 8 12 34

   * - Name
     - Width
     - Dir
     - Edge
     - Clock
     - Budget (func)
   * - ``demod_desc_tdata``
     - 64
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_desc_tvalid``
     - 1
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_desc_tready``
     - 1
     - out
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_sample_tdata``
     - 32
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_sample_tuser``
     - 8
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_sample_tlast``
     - 1
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_sample_tvalid``
     - 1
     - in
     - east
     - core_clk
     - 5.3 ns
   * - ``demod_sample_tready``
     - 1
     - out
     - east
     - core_clk
     - 5.3 ns
   * - ``host_result_tdata``
     - 64
     - out
     - west
     - core_clk
     - 5.9 ns
   * - ``host_result_tvalid``
     - 1
     - out
     - west
     - core_clk
     - 5.9 ns
   * - ``host_result_tready``
     - 1
     - in
     - west
     - core_clk
     - 5.9 ns
   * - ``host_config_tdata``
     - 32
     - in
     - west
     - core_clk
     - 5.9 ns
   * - ``host_config_tlast``
     - 1
     - in
     - west
     - core_clk
     - 5.9 ns
   * - ``host_config_tvalid``
     - 1
     - in
     - west
     - core_clk
     - 5.9 ns
   * - ``host_config_tready``
     - 1
     - out
     - west
     - core_clk
     - 5.9 ns
   * - ``core_clk``
     - 1
     - in
     - west
     - (clock)
     - 11.764 ns period
   * - ``core_rst_n``
     - 1
     - in
     - west
     - none
     - asynchronous, at most 10 ns to its synchronizer
   * - ``cap_in_data``
     - 96
     - in
     - south
     - cap_clk
     - 7.5 ns
   * - ``cap_in_valid``
     - 1
     - in
     - south
     - cap_clk
     - 7.5 ns
   * - ``cap_clk``
     - 1
     - in
     - south
     - (clock)
     - 16.666 ns period
   * - ``cap_rst_n``
     - 1
     - in
     - south
     - none
     - asynchronous, at most 10 ns to its synchronizer
   * - ``cap_out_data``
     - 96
     - out
     - north
     - cap_clk
     - 7.5 ns
   * - ``cap_out_valid``
     - 1
     - out
     - north
     - cap_clk
     - 7.5 ns
   * - ``scan_en``
     - 1
     - in
     - west
     - both
     - 0 by case analysis, 10 ns in shift
   * - ``test_mode``
     - 1
     - in
     - west
     - both
     - 0 by case analysis, 1 in shift
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - 7 + 7
     - in, out
     - west
     - core_clk
     - 5.9 ns
   * - ``scan_in[7]``, ``scan_out[7]``
     - 1 + 1
     - in, out
     - west
     - cap_clk
     - 5.9 ns

That is 109 pins on the east edge, 121 on the west, 99 on the south and 97 on the north. In the
``func`` mode ``test_mode`` and ``scan_en`` must be held at 0. In ``shift`` the resets are
synchronous inputs with the shift budget.

Since release 2.0, four inputs also reach the enable of a clock gate inside the block:
``demod_sample_tvalid`` and ``demod_desc_tvalid`` (the ingress skid and staging registers),
``host_config_tvalid`` (the configuration skid register) and ``host_result_tready`` (the result
skid register). A gate's latch sees its clock about 1.0 to 1.4 ns before the registers behind it
do, so these inputs have that much less of the cycle inside the block than a register's data
input. Their budgets do not change, and sign-off's clock-gating checks time them in both modes.
``scan_en`` opens every gate, the SRAM port gates included.

AXI4-Stream rules
=================

All four streams follow AXI4-Stream with only the signals listed above (no ``tkeep``,
``tstrb``, ``tid`` or ``tdest``). A transfer takes place on a rising edge of core_clk at which
both ``tvalid`` and ``tready`` are high.

* An upstream side must keep ``tvalid`` high and its data, ``tuser`` and ``tlast`` stable from
  the cycle in which it raises ``tvalid`` until the transfer. This applies to the demodulator
  bank and the host on their inputs, and to the block on ``host_result``.
* The block never waits for ``tvalid`` before raising a ``tready``, and the neighbours must not
  wait for ``tready`` before raising ``tvalid``.
* Each ``tready`` of the block is a register and may fall in any cycle, also while ``tvalid`` is
  high. No ``tready`` output is a function of the same cycle's ``tvalid``.
* The descriptor and result streams carry one 64-bit word per transfer and have no ``tlast``.
  The sample stream marks a window's last sample with ``tlast``, and the configuration stream a
  packet's last word.

The only exception to the stability rule is a core reset. It pulls ``host_result_tvalid`` low at
once and drops the word on offer without a handshake.

Reset at the ports
==================

Both resets assert asynchronously, and each must be held low for at least 4 rising edges of its
own clock. What each reset clears is given in the specification, section Resets. Every
clock gate is held open while the core is in reset, so that the gated registers clear, also when
the reset is already low as the clocks start.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Port
     - Behaviour in and after a core reset
   * - ``demod_desc_tready``, ``host_config_tready``
     - Low from the assertion of ``core_rst_n`` until the third rising edge of core_clk after
       its release. They go high after that edge, so the earliest transfer is on the fourth
       rising edge. A release that falls within a flop's recovery window of an edge can cost one
       more cycle. Whatever the neighbour offers in the meantime is ignored.
   * - ``demod_sample_tready``
     - Low from the assertion of ``core_rst_n``. After the release it rises with the other ready
       outputs, or, when a descriptor is on offer then, in the second cycle after that
       descriptor's transfer (section Samples and tag). Both sample banks are free after a reset.
   * - ``host_result_tvalid``
     - Low from the assertion of ``core_rst_n``. The queue is empty after the reset, so it stays
       low until the first new word is written.
   * - ``demod_sample_*`` inputs
     - The first sample accepted after a reset starts a new window, even when the demodulator
       bank is part way through a window. With no descriptor held or offered, such a remainder
       is taken at once, read to its ``tlast`` at one sample a cycle and dropped with one code-3
       record, whatever order the bank keeps for its descriptors. A descriptor that is on offer
       across the reset is accepted first and takes part in the remainder's match, so the
       remainder is then dropped by its tag or its length.
   * - ``host_config_*`` inputs
     - The first word accepted after a reset is taken as a header. The rest of a packet cut by
       the reset is therefore parsed as new packets and normally answered with type-4 replies.
       A reply that had not reached the queue is lost.
   * - ``cap_out_valid``
     - Not affected by a core reset.

A capture reset affects the capture ports only. ``cap_out_valid`` is low from the assertion of
``cap_rst_n``. ``cap_out_data`` keeps following ``cap_in_data`` two cycles late, since the data
stages have no reset. After the release, the ``cap_in_valid`` sampled on the third rising edge of
cap_clk is the first to reach ``cap_out_valid``, one rising edge later. A capture reset never
affects a core port, and a core reset never affects a capture port.

Demodulator streams
===================

Descriptor
----------

The demodulator bank sends one descriptor per symbol window on ``demod_desc_tdata``.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 3:0
     - channel, 0 to 15
   * - 7:4
     - SF, 7 to 12 (only 7 to 9 are processed)
   * - 15:8
     - packet number
   * - 27:16
     - symbol index
   * - 28
     - last symbol of the packet
   * - 31:29
     - reserved, sent as 0 and ignored
   * - 55:32
     - start time of the window, unsigned, in 1/16 sample (bits 55:36 whole samples, 35:32 the
       fraction), on a per-channel time base that wraps at 2^20 samples
   * - 63:56
     - frequency offset, signed, in 1/32 bin

The block holds up to three descriptors. A descriptor counts as held from the cycle of its
transfer, and ``demod_desc_tready`` is low while three are held.

Samples and tag
---------------

Each sample is one 32-bit word, I in bits 31:16 and Q in bits 15:0, both signed. A window is
the run of samples from the first sample after a ``tlast`` (or after reset) up to and including
the next ``tlast``. A good window has exactly N = 2^SF samples. ``demod_sample_tuser`` carries
the window's tag on every sample:

::

    tag = {channel[3:0], packet[1:0], symbol_index[1:0]}

taken from the window's descriptor. Only the first sample's tag is checked.

The block takes the samples as the demodulator bank sends them, aligned to the whole sample, and
treats the fraction of a sample in a packet's start time as a tone offset alone. The
specification, section Tone offsets, gives the phase step that this leaves in a packet whose
start has a fraction, and what it costs.

A window's first sample is matched in the cycle after its transfer against the held descriptors
that transferred on an earlier edge, and a descriptor that transfers on the same edge takes part
only when no other descriptor is held, in which case the sample waits one cycle for it. A first
sample offered after its descriptor has transferred therefore always meets it, and the
demodulator bank must keep to that order. A first sample offered before its descriptor has
transferred is not held back for it, unless no descriptor is held and one is on offer, so its
window is normally dropped by its tag (code 3) and the descriptor stays held for a later window.

``demod_sample_tready`` only falls between windows. After the sample with ``tlast`` has been
accepted (and after reset) it stays low until the next window can start, which needs the previous
window to be taken in and a sample bank to be free. While no descriptor is held and one is on
offer, it also waits for that descriptor's transfer and rises in the second cycle after it. That
costs a few cycles between any two windows, and longer while both sample banks are taken by the
engine, also before a window that will be dropped. Once the first sample of a window has been
accepted, ``demod_sample_tready`` stays high until its ``tlast`` has been accepted. After a
one-sample window it stays low for at least two cycles, so one-sample windows sent at full rate
are accepted one every three cycles.

The first sample's tag is compared with every held descriptor, oldest first:

.. list-table::
   :header-rows: 1
   :widths: 35 45 8 12

   * - First sample's tag
     - Outcome
     - Code
     - Counter
   * - matches a held descriptor
     - the oldest matching descriptor is used, and every held descriptor older than it is
       dropped and reported
     - 4 for each dropped descriptor
     - ``ORPHANS``
   * - matches no held descriptor
     - window is read to ``tlast`` and dropped, every held descriptor is kept
     - 3
     - ``TAG_ERRORS``

A used descriptor is consumed. Its window is then checked:

.. list-table::
   :header-rows: 1
   :widths: 35 45 8 12

   * - Case
     - Outcome
     - Code
     - Counter
   * - SF outside 7 to 9
     - window read to ``tlast`` at one sample a cycle and dropped
     - 1
     - ``DROPPED``
   * - ``tlast`` before or after sample N - 1
     - window read to ``tlast`` and dropped, nothing written past sample N - 1
     - 2
     - ``DROPPED``
   * - otherwise
     - window decoded, one symbol record
     -
     - ``WINDOWS`` (at the record)

A window that is read to its ``tlast`` never wraps the sample address and never holds
``demod_sample_tready`` low inside the window. An SF outside 7 to 9 gives code 1 whatever the
window's length. One first sample can give up to three error records, two orphans and an SF or
length error of its window. The orphans' records come oldest first and ahead of the window's own.
They reach the error FIFO one cycle after the sample, and room in the FIFO is judged then. Error
records otherwise follow window order. A descriptor that is still held when traffic stops
produces no record, since only a later window or the release below can show that it has no
samples.

Descriptor release
------------------

Three held descriptors whose windows never come would keep ``demod_desc_tready`` low for good,
because the demodulator bank sends no window before its descriptor has been accepted. Ingress
therefore drops the oldest held descriptor once a fourth has waited long enough with ingress
ready for a window. A cycle is counted when, at its rising edge:

* ``demod_desc_tready`` is low and ``demod_desc_tvalid`` is high,
* ``demod_sample_tready`` is high and the sample port is between windows, that is, the last
  sample accepted since the core reset had ``tlast`` or none has been accepted, and
* ``demod_sample_tvalid`` is low.

The count restarts from zero at every descriptor transfer, at every transfer of a window's first
sample and at every release. In any other cycle that is not counted it keeps its value, so the
cycles inside a window and those in which ingress waits for a free sample bank neither count nor
restart it. The release follows the 4,096th counted cycle, called c here:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Behaviour
   * - c
     - The 4,096th counted cycle.
   * - c + 1
     - The oldest held descriptor is dropped. Its code-4 record goes the way of an orphan found by
       a first sample: room in the error FIFO is judged in this cycle, a record that finds none is
       lost and counted in ``LOST_RECORDS``, and ``ORPHANS`` counts the descriptor.
       ``demod_desc_tready`` is still low, and the cycle is not counted.
   * - c + 2
     - ``demod_desc_tready`` is high, so the descriptor on offer transfers at the end of this cycle.
   * - c + 3
     - ``demod_desc_tready`` is low again with three held, and counting resumes.

A bank that goes on waiting thus sees a release every 4,098 cycles. The error record joins the
other error records in detection order.

The demodulator bank has this obligation: once three of its descriptors are held and it offers a
fourth, it must offer the window of the oldest held descriptor within 4,096 counted cycles, or
that descriptor is dropped and its window, when it comes, is dropped with code 3. The limit is
about 48 us at 85 MHz, about 1% of an SF9 symbol time of 4.096 ms. A bank that streams each
window right behind its descriptor waits only its own few cycles of latency, and cycles in which
ingress is not ready do not count, so such a bank never reaches the limit.

For example, a bank whose last three descriptors lost their windows sends a packet's descriptor
and waits for it to be accepted. After one release the descriptor enters as the third held, the
packet's window matches it, and the two stale descriptors left are dropped as orphans at the
match (three code-4 records in all, oldest first). Four stale descriptors take two releases and
sixteen take fourteen, and in each case the packet's windows are then decoded as usual.

Host streams
============

Result words
------------

Every 64-bit word on ``host_result_tdata`` has its type in bits 63:60.

.. list-table::
   :header-rows: 1

   * - Type
     - Word
   * - 1
     - symbol record
   * - 2
     - status reply
   * - 3
     - error record
   * - 4
     - configuration error reply

Symbol record (type 1):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - 1
   * - 59:56
     - channel
   * - 55:48
     - packet number
   * - 47:36
     - symbol index
   * - 35
     - untracked, the packet had no table entry
   * - 34
     - resolved, the final pass's strongest peak belongs to the window's packet and no other
       tracked packet of its channel and SF expects a fraction within ``TOLERANCE`` of it (release
       1.1; release 1.0 omits the second condition)
   * - 33:32
     - passes used, 1 to 3
   * - 31:26
     - fraction estimate of the reported peak, signed, in 1/32 bin
   * - 25:9
     - magnitude of the reported peak
   * - 8:0
     - symbol value, the bin of the reported peak

Error record (type 3):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - 3
   * - 59:56
     - channel from the descriptor, or tag bits 7:4 for code 3
   * - 55:48
     - packet number from the descriptor, 0 for code 3
   * - 47:36
     - symbol index from the descriptor, 0 for code 3
   * - 35:32
     - error code: 1 SF outside 7 to 9, 2 length mismatch, 3 no matching descriptor, 4
       descriptor without samples
   * - 31:8
     - 0
   * - 7:0
     - the window's tag, or for code 4 the dropped descriptor's own tag

Status reply (type 2) and configuration error reply (type 4):

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 63:60
     - 2 or 4
   * - 59:56
     - opcode of the request's header
   * - 55:48
     - address field of the request's header
   * - 47:32
     - sequence field of the request's header
   * - 31:0
     - data: the value read, the data word of a write as sent, or 0 (clears, and every type 4
       reply)

Configuration packets
---------------------

A configuration packet is one or two 32-bit words on ``host_config_tdata``, the last marked by
``tlast``. The header word holds the opcode in bits 31:28, the address in bits 27:20 and a
sequence number in bits 15:0, which the reply returns. Bits 19:16 are sent as 0 and ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 22 12 56

   * - Opcode
     - Request
     - Words
     - Action and reply data
   * - 1
     - write register
     - 2
     - header and data word, writes the register, reply echoes the data word
   * - 2
     - read register
     - 1
     - reply carries the register's value
   * - 3
     - read table entry
     - 1
     - address is the entry, 0 to 15, reply carries the entry word
   * - 4
     - clear table entry
     - 1
     - address is the entry, 0 to 15, or 0xFF for every entry, reply data 0
   * - 5
     - clear counters
     - 1
     - sets all eight counters to 0, reply data 0

Any other packet is malformed: an unknown opcode, a wrong number of words, a write to a
read-only or unknown address, a read of an unknown address, or a table address above 15 other
than 0xFF for a clear. It is read to its ``tlast``, answered by one type-4 reply, and counted in
``CONFIG_ERRORS``. Every packet gets exactly one reply, and replies leave in request order.

The parser takes a new word only while its reply register is empty and no table read or clear
waits for the classifier. While a reply waits for the queue, or a table access waits,
``host_config_tready`` falls once the two-word input buffer is full. A table access holds the
parser for 3 cycles after its header with the classifier idle, and for at most 46 cycles when a
decision, a tick and a window-start update are served ahead of it (section Shared resources).

Registers
=========

All registers are 32 bits. Bits not listed read 0. Counters are 16 bits, wrap at 2^16, and are
cleared by opcode 5 and by a core reset.

.. list-table::
   :header-rows: 1
   :widths: 8 16 8 14 54

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - ``IDENT``
     - RO
     - 0x43520001
     - block identifier
   * - 0x01
     - ``CONTROL``
     - RW
     - 0x00000003
     - [1:0] maximum passes, 1 to 3, where 0 acts as 1 but reads back as 0. [4:2] are stored
       and read back and have no function.
   * - 0x02
     - ``TIMEOUT``
     - RW
     - 0x05500004
     - [3:0] timeout in symbol ticks, 0 for none. [31:8] symbol tick period in core_clk cycles,
       0 for no ticks. [7:4] read 0. The reset value gives a tick every 348,160 cycles (4.096 ms)
       and a timeout of 4 ticks.
   * - 0x03
     - ``TOLERANCE``
     - RW
     - 0x00000004
     - [4:0] ownership tolerance in 1/32 bin
   * - 0x10
     - ``WINDOWS``
     - RO
     - 0
     - symbol records written
   * - 0x11
     - ``DROPPED``
     - RO
     - 0
     - windows dropped for their SF or length (codes 1 and 2)
   * - 0x12
     - ``TAG_ERRORS``
     - RO
     - 0
     - windows with no matching descriptor (code 3)
   * - 0x13
     - ``ORPHANS``
     - RO
     - 0
     - descriptors dropped without samples (code 4)
   * - 0x14
     - ``UNTRACKED``
     - RO
     - 0
     - symbol records with the untracked bit
   * - 0x15
     - ``CANCELLATIONS``
     - RO
     - 0
     - reconstruction passes run
   * - 0x16
     - ``LOST_RECORDS``
     - RO
     - 0
     - error records lost to a full error FIFO
   * - 0x17
     - ``CONFIG_ERRORS``
     - RO
     - 0
     - malformed configuration packets
   * - 0x18
     - ``TABLE_STATUS``
     - RO
     - 0
     - [15:0] valid bit of each entry, [31:16] ended bit of each valid entry

Table entry word
----------------

A table read (opcode 3) returns the entry as below, or 0 when the entry is not valid.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - 31
     - valid
   * - 30
     - ended
   * - 29:26
     - channel
   * - 25:22
     - SF
   * - 21:14
     - packet number
   * - 13:4
     - tone offset, signed, in 1/32 bin
   * - 3:0
     - age in symbol ticks

Shared resources
================

The cases below are the places where two requests can meet on one address or resource, with the
outcome that the testbench must expect.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - A configuration read or clear of a table entry, and the classifier's window-start update,
       pass decision or timeout tick
     - The table has one writer at a time. A configuration read or clear is served once no
       update or decision is pending or in progress and the ticks that were pending or in
       progress when it arrived have been served. A tick that becomes pending while it waits
       comes after it, so the access is served at every tick period. So a clear issued during an
       update removes the updated entry, and a read returns the entry as the update left it. The
       reply follows the access.
   * - A ``TABLE_STATUS`` read and a window-start update
     - The read does not wait for the classifier and returns the flags of its cycle. The update
       frees each released entry in the cycle in which its scan visits it, and writes its own
       entry in the cycle after the scan, so the read can show a released entry as free that the
       update then takes.
   * - A clear of an entry that a window in progress uses
     - The segments of a cancelling pass are fixed at the decision, so a clear after it does
       not change that pass. From the next decision on, a cleared entry is no longer a
       candidate. A window whose own entry is cleared keeps the untracked bit it had at its
       start.
   * - A symbol tick and a window-start update
     - A tick held behind an update is applied after it and ages an entry that the update
       refreshed from 0 to 1. A tick already being applied when the update arrives goes first,
       and the update may then re-allocate a packet that the tick has just freed, possibly in
       another entry. The order is free when the two come within two cycles of each other.
   * - A new packet's descriptor against a full table
     - Ingress does not wait. The window is decoded, its record has the untracked bit set, and
       ``UNTRACKED`` counts it. An ended entry, when there is one, is taken over instead.
   * - A symbol record, an error record and a status reply at the queue in one cycle
     - The symbol record is written first, then the error record, then the reply, one word per
       cycle. Symbol records leave in window order, error records in detection order and replies
       in request order. The order between the three kinds is free, so the testbench compares
       each kind as a stream of its own.
   * - A full queue
     - Records are written only while fewer than 255 words are held, so one place is always
       left for a reply. A word counts as held until the host takes it. With 255 words held the
       engine waits to write its symbol record and keeps its sample bank, ingress fills the other
       bank and then holds ``demod_sample_tready`` low at the next window start, and error
       records collect in the error FIFO.
   * - An error record against a full error FIFO
     - The four-entry FIFO keeps its oldest records. A record that finds it full is lost, and
       ``LOST_RECORDS`` counts it. The records of one first sample enter in their order, so only
       the later ones of the group can be lost, and ``LOST_RECORDS`` can count up to 3 in one
       cycle. The counters of the errors themselves still count.
   * - The sample-bank swap
     - Ingress fills the banks in turn, starting with bank 0 after reset. A complete good window
       is handed to the engine when the engine has written the previous window's record and
       given its bank back. Windows are processed in arrival order. With one bank worked and the
       other holding a complete window, ingress takes no new first sample. Ingress never writes
       the bank being worked.
   * - A counter clear (opcode 5) and a counted event in the same cycle
     - The event counts after the clear, so the counter reads 1, or up to 2 for ``ORPHANS`` and
       up to 3 for ``LOST_RECORDS`` when one first sample gives several records.
   * - A register read and a change of the same register in the same cycle
     - The read returns the value from before the change.
   * - A settings write during a window
     - The new value is used from the cycle after the write, and the tick count compares with
       a new period from the cycle after that. A decision takes ``CONTROL`` and ``TOLERANCE``
       once, in the first cycle of its scan of the table, so a write that takes effect later in a
       decision applies from the next decision. A new tick period applies to the count under
       way, so a count that has already reached the new period ends with a tick.
   * - A ``TIMEOUT`` write that raises the timeout while ticks run
     - A tick frees the entries whose new age is at least the timeout in force when the tick
       is applied. A tick that the old period gave just before the write, or that waits while the
       classifier is busy, can therefore free entries under the new limit. A host should stop the
       ticks (period 0) before it changes the timeout to a larger value, and write the new
       timeout with its period once the classifier's current update or decision is done.

Capture bus
===========

``cap_in_data`` and ``cap_in_valid`` are registered on a rising edge of cap_clk and appear on
``cap_out_data`` and ``cap_out_valid`` after the next rising edge, through exactly two register
stages. There is no handshake, and the block never changes the data. The capture bus shares no
signal with core_clk.

Test ports
==========

``test_mode`` selects the scan configuration and makes both resets bypass their synchronizers.
``scan_en`` switches every scan flop to its scan input and enables every clock gate. Chains 0 to
6 run on core_clk from ``scan_in[6:0]`` to ``scan_out[6:0]``, and chain 7 on cap_clk from
``scan_in[7]`` to ``scan_out[7]``. In the RTL, before the chains are stitched, ``scan_out[7:0]``
are tied low and ``scan_in[7:0]`` are unread.
