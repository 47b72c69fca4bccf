Slice placement at 943 ps (slice-4)
===================================

The slice was synthesized alone, its flops swapped for scan flops after the
floorplan, stitched into 12 chains after the first global placement, then
placed timing-driven with repair_design and detailed placement, with the slow
and fast corners loaded. Figures are from the placed database with placement
parasitics, and from a global route of it. The RTL is that of 18:07.

Size
----

===============================  ===================================
Item                             Figure
===============================  ===================================
Synthesized cells                33,333 (6,316 flops), plan 22,000
Cell area, as synthesized        4,702.7 um2
Cell area with scan flops        5,163.2 um2
SRAM area (8 x fakeram_256x64)   5,617.9 um2
Die                              160.704 x 100.440 um (1.6:1)
Core                             158.544 x 98.280 um
Starting utilization             51.8% of the area outside the SRAMs
West part, south band            67.7 um wide, 14.3 um tall
Placed cells                     37,486, of them 1,753 buffers
Placed instances                 39,951 (with 2,457 taps and 8 SRAMs)
Scan chains                      12 chains of 526 or 527 flops
===============================  ===================================

By unit, the position generators (``u_position``, 6,461 cells), the combiner
(``u_combine``, 5,328), the span tracking (``u_span``, 3,709) and the eight
coalescers (``g_row``, 6,220 together) are the largest. The cells that
synthesis moved out of the units across their borders, and the repair buffers,
are counted at the slice's own level (6,805).

Timing
------

=====================  =============  =============  ==============
Stage                  Setup WNS      Setup TNS      Hold WNS
=====================  =============  =============  ==============
Placement              -19.1 ps       -74.8 ps       -3.6 ps
Global route           -33.0 ps       -279.8 ps      not reported
=====================  =============  =============  ==============

Hold is with ideal clocks and before any hold repair. Of the 25 failing
endpoints, 22 are scan enable pins, within 2.5 ps. The flow constraints give
scan_en 60% of the period outside the slice, as for a data input, which
leaves 377 ps to fan it out to 6,316 SE pins. The rest are RTL paths:

============================================  ==========  ===============================================
Path                                          Slack       Where the time goes
============================================  ==========  ===============================================
drain_ready (port) to u_control.drain_done    -19 ps      an east input used by control logic before any
                                                          register, after 566 ps outside
u_combine.g_stage[3].held to sum_magnitude    -5 ps       code expansion, then the saturating add
============================================  ==========  ===============================================

Routing
-------

The global route (M2 to M6) ended with 68 tracks of overflow on 67 gcell
edges, all with free tracks beside them. The tightest spot is at the mouth of
the west SRAM pair's channel::

  [INFO GRT-9011] Tightest area (93.5, 55.9) (95.8, 58.1) um: 109% of what detailed routing can fill; 0.8% of the die is above 100%.

Sign-off's early run on ``placed.def`` passed lock, taps, exceptions,
constrained and sdc (SIGNOFF PARTIAL). Clock tree, timing repair, detailed
route and DRC are not run.
