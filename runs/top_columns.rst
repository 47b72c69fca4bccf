Top placement with column stages and unit guides (top-6 to top-14)
==================================================================

These runs place the top against the views of the current slice (slice-5),
with its repair told not to buffer against crosstalk and the channels between
slices kept plain by soft placement blockages. top-6 lays out the last
committed top RTL, before the column stages. top-7 to top-10 lay out the
re-pipelined RTL, where every column's stage logic sits in ``g_col[k]`` and
the mid-spine read stage in ``u_spine``, and guide the units to their places
(``flow/harq_buffer/regions.tcl``):

* ``g_col[k]`` in the spine next to column k, between the middles of the
  channels on either side,
* the west units (``g_codeword[n]``, ``u_alloc``, ``u_load``) in the west
  column, and the east units (``u_read``, ``u_drain``, ``u_desc``, ``u_done``)
  in the east column,
* from top-9, ``u_spine`` in the middle 60 um of the spine, and each
  top-level cell in the guide that most of its neighbours are in.

top-11 also synthesizes the top with the units' borders closed, in place of
optimising across them.

The outline stays at 3:1 with the real slice size (162.432 x 101.520 um).
The top's own scan chains follow ``TOP_CHAINS`` of the shared package (16
at top-6, 24 from top-7).

Results
-------

Timing is at the slow corner with ideal clocks and placement parasitics,
overflow from a global route on M2 to M7. Whole-design instances count the
top's placed instances and eight slices of 42,405 (top-6) or 42,375.

======  ===============================  ========  ============  =======  =======  ==========  ===========  ==========
Run     Change                           WNS (ps)  TNS (ps)      Hold     Repair   Overflow    Top          Whole
                                                                 (ps)     buffers  (tracks)    instances    design
======  ===============================  ========  ============  =======  =======  ==========  ===========  ==========
top-5   earlier record                   -876.5    -1,350,313    10.7     22,863   331,879     67,453       387,053
top-6   committed RTL, no crosstalk      -1,262.5  -1,033,369    8.2      11,448   194,827     65,430       404,670
        repair, plain channels
top-7   column stages, full-height       -2,429.9  -5,606,945    8.8      15,594   1,275,606   96,194       435,194
        edge guides, west column 32 um
top-8   west column 64 um, edge guides   -3,120.5  -3,419,551    7.3      13,548   278,964     93,219       432,219
        around the spine at 60%
top-9   u_spine guided, top-level        -4,636.4  -4,821,922    11.7     18,163   173,144     87,986       426,986
        cells join their neighbours
top-10  edge guides at 40%               -3,857.0  -4,121,471    5.8      14,370   259,607     92,443       431,443
top-11  top units synthesized with       -3,356.9  -4,796,443    12.4     16,663   131,915     86,054       425,054
        closed borders
top-12  RTL of 20:45, hard channel       none      none          none     none     not run     none         none
        blockages, stopped in detailed
        placement (DPL-0033)
top-13  RTL of 20:45, soft channel       -1,377.2  -3,181,997    8.3      17,027   163,000     89,307       428,307
        blockages as top-11
top-14  RTL and constraints of 21:05,    -1,593.8  -474,601      6.4      14,068   190,016     88,971       410,115
        slice-6 views
======  ===============================  ========  ============  =======  =======  ==========  ===========  ==========

Pictures of each placement (``placed.png``) and of its congestion
(``congestion.png``, from ``flow/congestion_map.py``: yellow over 100% of
capacity, orange over 150%, red over 250%) are left in
``build/flow/harq_buffer`` and, for the earlier runs, under
``build/flow/records/``.

What we learned
---------------

Turning off the crosstalk repair halved the repair buffers of top-5 (22,863
to 11,448) and cut the overflow from 331,879 to 194,827 tracks. top-6 still
missed by 1.26 ns inside the header parser (``u_parse.threes`` to
``u_parse.g_bad``, 20 levels with slew buffers between them), whose cells
the placer spread along the spine.

In top-7 the worst paths are no longer in the column stages, which stayed
inside their guides (x 67 to 224 um for ``g_col[0]``, and so on). They are
wires between the west and east columns that the RTL still does not
register, now that both ends stand at their edges:

===========================================  ==========  =========
Start unit to end unit                       Worst (ps)  Endpoints
===========================================  ==========  =========
``u_alloc`` to ``u_drain``                   -2,429.9    49
``scan_en`` port to ``u_drain``              -1,509.5    407
``u_alloc`` to ``u_load``                    -1,459.1    148
``u_alloc`` to ``u_desc``                    -1,249.5    12
``g_codeword[0].u_ingress`` to ``u_split``   -1,076.8    162
``u_drain`` to ``g_codeword[1].u_split``     -1,022.6    99
===========================================  ==========  =========

The full-height west column also sent the wires of the units at its ends
east along the 10 um margins: the tightest spot was the west column's
corner with the south margin at 3,154% of capacity, and 53.7% of the die was
over capacity.

top-8 widened the west column to 64 um (the west units hold 4,949 um2 of
cells) and kept both edge guides around the spine. The overflow fell to
278,964 tracks, but the parser and the splitters got worse. Of the repair
cells on their nets, 1,737 stand inside the west guide and 4,323 just east
of it: repair buffers join no guide and the legalizer keeps them out of a
full one, so the units' own wires detour out of the column. In top-9, which
added the top-level cells to the guides and so filled the west guide to 61%,
the same paths lost another 1.5 ns while the overflow fell to 173,144.

top-10 gave the west guide room for its repair (40% of a 64 x 197 um box).
The parser-to-splitter paths stayed at -2.9 ns, and tracing one of them
showed why. From ``u_parse.proc[3]`` at x = 61 um the path runs to the
top-level gates ``_19340_`` and ``_19374_`` at x = 750 um and back, twice,
before it reaches ``u_split`` at x = 55 um. Synthesis had shared these gates
between the splitter and ``u_drain``, which the ingress also drives without a
register, and left them at the top level, so wherever they stand one of the
two paths crosses the die.

top-11 closes the units' borders in synthesis, so that
each unit keeps its own logic. The parser-to-splitter paths left the worst
list, the overflow fell to 131,915 tracks (5.9% of the die over capacity,
mostly at the channel mouths and in the south margin under columns 2 and 3),
and every path that still misses by more than 1.5 ns crosses between the
west and the east column:

===========================================  ==========  =========
Start unit to end unit (top-11)              Worst (ps)  Endpoints
===========================================  ==========  =========
``u_drain`` to ``u_load``                    -3,356.9    8
``u_alloc`` to ``u_drain``                   -2,941.3    63
``g_codeword[0].u_ingress`` to ``u_drain``   -2,773.5    17
``u_alloc`` to ``u_desc``                    -2,748.8    60
``u_load`` to ``u_slice3``                   -2,007.4    66
``u_drain`` to ``g_codeword[n].u_split``     -1,699.2    162 each
===========================================  ==========  =========

top-11's settings, kept for top-13 and left in the flow, are the column and
middle guides, edge guides around the spine at 40%, a 64 um west column,
soft blockages in the channels, closed unit borders at the top and no
crosstalk repair.

The channels stay free of the placer's own cells, but the soft blockages let
3,496 repair buffers into them at top-11 (4,013 at top-13). top-12 tried hard
blockages, and the detailed placer refused them, since 4,572 fixed tap and
edge cells at the ends of the channels' rows lie under them::

  [WARNING DPL-9532] 4572 of them are fixed and lie under a placement blockage, first PHY_EDGE_ROW_49_2_Left_1894.
  [ERROR DPL-0033] detailed placement checks failed during check placement.

Keeping the channels fully plain needs their rows cut before the taps go in.

top-13 places the RTL of 20:45, which registers the allocator's and the
ingress's hops to the east units (50,186 cells, 14,609 registers). Its WNS is
-1,377 ps, the best with column stages, and the allocator to drain path is
down to one endpoint at -947 ps. What still fails are hops with no column
stage on the way, and the scan enable:

===========================================  ==========  =========
Start unit to end unit (top-13)              Worst (ps)  Endpoints
===========================================  ==========  =========
``u_load`` to ``u_slice7`` and ``u_slice3``  -1,377.2    85
``u_spine`` to ``u_load``                    -1,137.7    40
``scan_en`` port to ``g_codeword[1]``        -765.8      1,130
``u_slice0`` to ``u_drain``                  -752.2      106
``u_slice7`` to ``u_load``                   -713.4      163
===========================================  ==========  =========

The tightest spot of its global route is at the north mouth of the middle
channel, next to ``u_spine`` (618% of capacity), and 11.1% of the die is
over capacity.

top-14 was laid out by the content-keyed stages on their own, once the RTL,
the flow constraints (``scan_en`` bounded at half the shift period) and the
slice (slice-6, 40,143 instances) had changed. ``scan_en`` left the failing
paths and the TNS fell to -474,601 ps. Its worst paths are those of top-13
without a column stage: ``u_spine`` to ``u_load`` (-1,594 ps), ``u_load`` to
the slices of columns 2 and 3 (-1,283 ps), and ``u_slice0`` and ``u_slice4``
to ``u_drain`` (-765 ps).

The project's floorplan check on top-13 fails on scan. The longest of the
23 core chains holds 608 flops (13,975 core flops), over the limit of 600,
so ``TOP_CHAINS`` must rise to 25. Chains 50, 63 and 67, which pass through
slices 4, 5 and 5, end at no scan output, and chain 101 is traced for only
285 of its 607 flops, which leaves 615 flops in no chain. The same checks
passed on top-11, and the cause was not found.

RTL changes needed
------------------

At top-11 these paths crossed from the west column to the east column, or
the other way, with no register on the way: ``u_alloc`` into ``u_drain``,
``u_desc`` and ``u_read``, ``g_codeword[n].u_ingress`` into ``u_drain``, and
``u_drain`` into ``g_codeword[n].u_split`` and ``u_load``. The RTL of top-13
registers most of them. These still have no stage at the columns:

* the load stream from ``u_load`` to the far slices (``u_slice3``,
  ``u_slice7``) and slice state back into ``u_load``,
* ``u_spine`` into ``u_load``,
* drain data from ``u_slice0`` into ``u_drain``.

``scan_en`` has the data input budget of the flow constraints (about 60% of
the period outside), which leaves some 380 ps to reach 13,149 scan enable
pins across a 774 um die. In shift mode it has 10 ns, so the flow
constraints should time it as the shift mode does.

Not checked
-----------

No clock tree, timing repair after placement or detailed route at this
level. Hold is with ideal clocks. The slice views are estimates, since the
SRAM has a typical view only.
