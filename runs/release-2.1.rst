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
