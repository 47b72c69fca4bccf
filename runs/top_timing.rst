Top placement timing and congestion (top-15 to top-25)
======================================================

These runs take the top's functional paths from -1.5 ns at placement to
-39 ps, and halve its global route overflow. What still misses by more is
the scan pass-through of the south row of slices, timed at the functional
period. All of them
place the top against the views of slice-6 (40,143 instances), placed once
in this checkout, with the flow's placement stage (``make harq_buffer-place``
and ``make harq_buffer-groute``). Timing is at the slow corner with ideal
clocks, placement parasitics, scan flops, clock gates, 5% derates and 30 ps
of uncertainty. The testbench passed all twelve runs after every RTL change,
with ``llr_accept_min16`` 16 and ``read_latency_max`` 10.

Cause
-----

top-15 lays out the RTL and flow of top-14 again in this checkout, as a
reference (-1,506 ps against top-14's -1,594 ps). Its failing paths fell in
three groups.

Hops with no register between the west and east units and the far slices::

  u_slice7/load_data[39] (harq_slice)   793.6 2300.0 -1506.4 (VIOLATED)
  u_load.queue_wait[6]$_SDFFE_PP0P_/D   879.1 2087.8 -1208.7 (VIOLATED)
  u_spine.rd_valid[0]$_SDFF_PP0_/D      871.5 2073.1 -1201.6 (VIOLATED)

These are the load stream from ``u_load`` straight to all eight slices, the
sent invalidates from ``u_drain`` back to ``u_load`` through ``u_spine``,
drain words from ``u_slice0`` and ``u_slice4`` straight into ``u_drain``, the
block table of the allocator copied whole through ``u_spine`` (544 wires)
and copied again in ``u_desc``, and the core reset copies, which all stood
in one place.

A crowded spine. The global route's tightest spot was the spine at the
middle channel, next to ``u_spine`` (723%). Placement estimates found the
spine closed there and led wires round it (EST-0332), which is why 350 um
hops missed by more than a nanosecond.

Repair buffers outside the guides. The unit guides are fences: a cell that
is in no guide cannot be placed inside one. The buffers that repair adds
are in none, and the spine is covered by guides, so every buffer of a spine
net went to the nearest free rows, in the channels between slices (3,496
cells at top-11) or in the margins, and its wire went there and back. top-18
showed it plainly: with the channels' rows removed and the margins guided,
the buffers went to the west and east columns and the worst path reached
-7.4 ns::

  load_slew22948 (x 57, y 24)  ->  rebuffer4041 (x 756, y 180)  ->  rebuffer4044 (x 756, y 57)
  g_col[0].u_column.u_drain_stage.main_valid to g_col[1]...main_data[57]   -7369.5 (VIOLATED)

Fix
---

RTL (``rtl/top_*.sv``, ``rtl/harq_buffer.sv``):

* The load stream passes an elastic stage in every column (``g_col[k]``)
  until it reaches its slice's column, which drops beats of a released
  slice and counts them in STALE.
* Drain words reach ``u_drain`` through an elastic stage in every column.
  ``u_drain`` names the draining slice to the columns, and a column whose
  slice left done before its first word sends an abandon beat in place of
  the message. ``u_collect`` is gone.
* The allocator sends one 68-bit record with each block start, beside
  ``blk_valid``, through the four column stages. The table is kept once, in
  ``u_drain``, so the copies in ``u_alloc``, ``u_spine`` and ``u_desc``
  (about 1,600 flops) and 544 spine wires are gone. Invalidates travel with
  the records. Sent invalidates, dropped load beats and read errors return
  west through the column stages.
* The settings have a copy for each row of slices in every column, placed
  in the margins over the slices' settings pins, so they leave the spine.
* ``u_read`` keeps a local copy of the quantizer levels, taken from the last
  column, and owns ``dec_req_ready``. The reset synchronizer has a copy for
  ``u_spine``.
* ``u_parse`` forms F = K - K' in two halves over two phases, the drain
  arbiter's SELECT state and the descriptor port read ``done`` from a
  register, and each column keeps the drain select of its slices in a
  register of its own (``armed``). The LLR payload to a slice is picked
  by the beat that names it, without the taken flags.

Layout (``flow/harq_buffer/``):

* ``repair_guides.tcl`` (before detailed placement) puts each repair buffer
  in the guide of most of the cells on its nets. This was the largest
  single gain (top-18 to top-19: TNS from -5,765,674 to -91,311 ps).
* The channels have no rows (``MACRO_ROWS_HALO_X`` 6 um, half a channel),
  so they stay plain. Clock inverters are kept off data nets
  (``DONT_USE_CELLS``), since repair put them on scan chains that the
  project's chain trace does not follow (chain 49 at top-16).
* ``u_spine`` is guided with column 2, and the reset copies and the core
  reset synchronizer join the guides of what they reset. The settings
  copies have boxes in the margins only over the settings pins, 10 um wider
  on each side. Boxes over the whole margins (top-20) left the buffers of
  the slices' scan ports nowhere to go (-3.9 ns on ``scan_out[68]``).
* ``scan_chains.tcl`` stitches the top's chains guide by guide around the
  die. The flow's banded stitch joined the west and east columns in one
  700 um hop, for example ``u_read.collect_data[29]`` to
  ``g_codeword[1]...main_data[46]/SI`` at -895 ps (top-16).
* A repair buffer with no guided neighbour joins the guide whose box holds
  the place that repair gave it (top-25).

Results
-------

Whole-design instances add 8 x 40,143 for the slices. Overflow is the
global route's last figure, in tracks.

======  ===============================  ========  ==========  ======  ========  =========  =========
Run     Change                           WNS (ps)  TNS (ps)    Hold    Overflow  Tightest   Top
                                                               (ps)                         instances
======  ===============================  ========  ==========  ======  ========  =========  =========
top-15  top-14 again                     -1,506.4  -487,735    8.0     201,225   723%       89,115
top-16  column stages for load, drain,   -1,810.8  -224,379    7.8     122,811   455%       82,017
        records; one table at the east
top-17  reset copies guided, u_spine     -920.0    -176,829    3.6     102,497   406%       81,816
        box at x 500, level copy
top-18  settings in the margins, no      -7,369.5  -5,765,674  11.3    stopped   stopped    83,416
        rows in the channels
top-19  repair buffers join guides       -1,464.3  -91,311     12.9    278,455   1,981%     83,416
top-20  u_spine with column 2, chains    -3,863.5  -276,025    3.2     184,311   739%       81,769
        by guide, synchronizer central
top-21  margin boxes over the settings   -74.4     -1,024      6.9     105,726   306%       76,843
        pins only
top-22  F in two halves, done from       -100.1    -5,053      7.1     97,985    298%       76,677
        registers in drain and desc
top-23  drain select in its own          -83.6     -333        5.5     102,958   303%       76,304
        register
top-24  LLR payload picked without the   -134.8    -1,280      4.8     99,451    311%       77,189
        taken flags
top-25  free repair buffers join the     -133.1    -809        4.8     98,772    305%       77,189
        guide they stand in
======  ===============================  ========  ==========  ======  ========  =========  =========

The design area at placement stays between 142,756 and 143,234 um2 in all
of them (72% to 73% of the core). The top's synthesized cells went from
50,621 (top-15) to 55,081 (top-25), because the column stages and the
settings copies added more flops than the removed table copies saved
(registers 14,609 to 15,494). At top-25 the two codeword units hold 25,044
of the 59,750 own cells that the placement counts before repair, the four
column stages 16,009, ``u_drain`` 3,421 and ``u_load`` 2,443. The ingress
FIFO stays at 32 beats: with 16 the workload run gave ``llr_accept_min16``
6.

What is left
------------

WNS moves by some 50 ps between placements of nearly the same design
(top-21 to top-25). At top-25, 39 endpoints fail::

  scan_out[90] (output)                 724.4  857.5 -133.1 (VIOLATED)
  scan_out[58] (output)                 724.4  772.6  -48.2 (VIOLATED)
  g_col[0].u_column.invalidate[0]$_SDFF_PP0_/D  872.1  910.6  -38.6 (VIOLATED)
  u_load.u_skid.main_data[49]$_DFFE_PP_/D       880.7  896.3  -15.6 (VIOLATED)

The worst are the scan outputs of the south row of slices. Each chain
leaves its slice on the slice's south edge, 327 ps after the clock by the
slice's view, and must reach its port on the top's north edge, 243 um
away, within the 80% of the functional period that the flow constraints
leave to the top's wire. In the shift mode they have 10 ns. All functional
endpoints are within -39 ps (the splitters' invalidate into column 0, a
splitter field, the load port input stage).

The tightest spot of the global route is now at the mouths of the channel
east of column 2 (298% at x 572 um). What crosses there is the spine's
east-west traffic between columns 2 and 3 (both LLR streams, the load
stream, drain words, block records, the read request and the state that
``u_spine`` sends east) and the 207 east pins of slices 2 and 6, which enter
the channel within 22 um of the spine. The slices' pin placement sets that
last part.

The core reset synchronizer must reset the port registers of both edges,
774 um apart, within one cycle, because the interface gives a reset
latency of 2 to 3 cycles. From the middle of the die no reset path failed
from top-21 on, but this is the longest single-cycle wire of the top.

Not checked
-----------

No clock tree, timing repair after placement, detailed route or sign-off
at this level. Hold is with ideal clocks. The slice views are estimates,
since the SRAM has a typical view only. The equivalence of the top's
netlist was not checked. ``make check-floorplan`` on top-25 passes every
item, scan chains and plain channels included, and fails only because the
pending list still names the plain channels. The testbench ran on the RTL
only, not on the placed netlist.
