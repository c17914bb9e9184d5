==================
Collision resolver
==================

The collision resolver decodes the symbols of overlapping LoRa packets in the 16-channel gateway
concentrator. Each window of samples is dechirped, transformed and matched against a table of
live packets, and a stronger packet of the same channel is rebuilt and subtracted before the
window is transformed again. The block also carries the channelizer's capture bus from its south
edge to its north edge.

The block has four documents:

* The collision resolver specification gives the design, its numerics, floorplan and clocking.
* The interface specification gives what is seen at the ports and registers, with the outcome
  wherever requests meet.
* The design review lists the failing cases found in review and what became of each.
* The integration notes give the views, pins, clocks, resets, supplies and scan chains that the
  chip team needs to place either revision of the block.
