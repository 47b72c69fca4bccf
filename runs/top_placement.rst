Top placement at 943 ps (top-2 to top-5)
========================================

The top is placed with the eight slices as hardened blocks, timed by the
Liberty view of the placed slice at each corner. The floorplan is
two rows of four slices around a 24 um spine, with 12 um channels, a 20 um
west column, a 24 um east column and north and south margins that make the
outline exactly three times as wide as tall::

  Floorplan: slice 160.704 x 100.440 um
  Floorplan: die 722.814 x 240.938 um (3.0000:1)
  Floorplan: west column 20.00 um, east column 24.00 um, channels 12.0 um, spine 24.0 um, north and south margins 8.029 um

Size
----

Figures are of top-5, the current RTL (18:07) with views of slice-4.

=================================  =====================================
Item                               Figure
=================================  =====================================
Die                                722.814 x 240.938 um (3.0000:1),
                                   margins 8.029 um
Own cells, synthesized             34,895 (8,072 flops), plan 14,000
Two codeword units                 21,326: parser 7,156 and 7,232,
                                   FIFO 1,158 and 1,166, splitter 1,836
                                   and 1,837
Own cells, placed                  57,783, of them 22,863 buffers
Top instances, placed              67,445 (with 9,662 taps), 8 slices
Whole design, placed               387,053 instances (67,445 + 8 x 39,951),
                                   357,735 without taps, plan 190,000
=================================  =====================================

The top's own scan chains (96 to 102 on core_clk, 103 on apb_clk) hold 1,087
or 1,088 core flops each and 462 APB flops, so the core chains are over the
600 limit.

What failed
-----------

top-2 missed by 604 ps. The worst paths ran inside the header parser, from
``u_parse.k0_product_high`` to ``u_parse.k0_scaled``, through a multiplier
whose first stages drove 18 to 21 fF each. The parser's cells were strung
along the spine between x = 375 and 586 um, since they feed all eight slices,
so its own arithmetic spanned some 200 um.

top-3 kept both ingress units (17,656 cells) in a region of the west column
and the west end of the spine. That made it far worse (-2,171 ps): the ingress
FIFO's read pointer then reached the splitter's broadcast registers, which
stayed near the spine's middle, through 20 buffers. The region was dropped.

top-2 to top-4 placed the top against views of the old slice netlist (see the
record of the old netlist). top-5 is the current placement. In both top-4 and
top-5 the worst paths are wires between units that have no register on the
way. In top-4 Of the 400 failing endpoints reported, the drain unit takes 96, the
splitter of codeword 1 takes 70, the read path 66 and the two ingress units 94:

=============================================  ==========  =============================================
Path                                           Slack       Cause
=============================================  ==========  =============================================
u_cfg.thresh to u_slice5/cfg_thresh            -715 ps     one register for all eight slices, through
                                                           19 buffers from the north margin to the
                                                           south row
u_slice4/drain_data to u_drain.u_collect       -466 ps     slice 4 (x = 20 um) straight into one collect
                                                           register near the middle, 12 buffers
g_codeword[1].u_split.u_broadcast              -430 ps     broadcast registers fed from the FIFO across
                                                           the spine
g_codeword[0].u_ingress.u_parse.u_divide_k     -426 ps     a divider step (rem) in one cycle, its cells
                                                           spread along the spine
u_read.dec_rsp_data                            -417 ps     read data collected from the slices with no
                                                           stage at the columns
=============================================  ==========  =============================================

In top-5 the same units fail. The load path takes 183 endpoints, the
splitters 111 and the ingress units 64, of 400 reported:

=============================================  ==========  =============================================
Path                                           Slack       Cause
=============================================  ==========  =============================================
u_alloc.hold_count to                          -877 ps     the allocator's state straight into the
g_codeword[1].u_split.u_broadcast                          splitter's broadcast register
g_codeword[1].u_ingress.u_skid to u_parse.b    -714 ps     the west edge's skid buffer into the parser,
                                                           which the placer put in the spine
u_load.u_steer to u_slice4/load_data           -462 ps     the load stream to the farthest slice with no
                                                           spine stage
u_slice4 to u_drain.wspan_count_q              -463 ps     slice state straight into the drain arbiter
=============================================  ==========  =============================================

=====  ==============  =================  =============  =====================
Run    Setup WNS (ps)  Setup TNS (ps)     Hold WNS (ps)  Placed instances (top)
=====  ==============  =================  =============  =====================
top-2  -603.6          -453,670.8         12.4           68,435
top-3  -2,170.8        -2,056,713.7       4.3            66,803
top-4  -714.8          -472,210.9         1.8            63,353
top-5  -876.5          -1,350,312.6       10.7           67,453
=====  ==============  =================  =============  =====================

Routing
-------

A global route of top-5 (M2 to M7) ended with 331,879 tracks of overflow,
and 21% of the die over what detailed routing can fill (top-4: 195,170 tracks
and 9%). The crowded edges are in the spine and at the channel mouths, worst
between u_slice2 and u_slice3 next to the spine::

  [INFO GRT-9011] Tightest area (538.1, 150.5) (540.4, 152.8) um: 660% of what detailed routing can fill; 21.2% of the die is above 100%.

The spine holds the parsers, the splitters and the collection logic besides
the plan's 470 east-west wires. At 2.5 times the planned cells, and with
every long wire between units buffered, the 24 um spine cannot route it.
After the global route the setup WNS was -1,219.3 ps.

Sign-off's early run on the ``placed.def`` of top-5 passed lock, taps,
exceptions, constrained and sdc (SIGNOFF PARTIAL).

Not checked
-----------

No clock tree, timing repair or detailed route at this level. Hold is with
ideal clocks.
