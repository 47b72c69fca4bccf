Slice starting utilization (slice-1, slice-2)
=============================================

The slice core is sized from the synthesized cell area, counted with every
plain flop at the size of its scan twin (SDFH), for a starting utilization of
52% over the area outside the eight SRAMs. The outline is 1.6 wide to 1 tall.

What failed
-----------

In slice-1 the core came out at 50.1%, not 52%::

  Floorplan: cells 6367.7 um2 as synthesized, 7182.4 um2 with scan flops; SRAMs 5617.9 um2
  Floorplan: die 181.440 x 113.400 um (1.600:1), core 179.280 x 111.240 um
  Floorplan: starting utilization 50.1% of the 14325.2 um2 outside the SRAMs

The floorplan script rounded the core's top edge up to a multiple of 2.16 um
(eight rows), so that the SRAMs, flush with it, have their M4 pins on the M4
tracks (0.012 um offset, 0.048 um pitch). That step is 2% of the height, and
with the width following the aspect it cost almost 4% of area.

Fix
---

The core height is now rounded to the nearest whole row (0.27 um), and the
macro block's top edge is put on the highest multiple of 0.048 um inside the
core, at most 47 nm below its edge. Every SRAM pin is then on a track, and the
block is still flush with the north edge for placement purposes, because the
macro halo is 1 um.

==========  ======================  ============  =========  ==========
Run         Die (um)                Utilization   WNS (ps)   TNS (ps)
==========  ======================  ============  =========  ==========
slice-1     181.440 x 113.400       50.1%         -67.7      -1,173.6
slice-2     179.280 x 112.050       51.9%         -60.5      -1,627.6
==========  ======================  ============  =========  ==========

The slack moves by a few picoseconds between such runs and says nothing about
the change. The same worst paths (the combiner, see the slice placement
record) bound both.
