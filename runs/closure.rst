Layouts after the load, size and boundary changes (slice-11 to slice-13, top-50 to top-52)
==========================================================================================

These runs lay out the RTL of the direct load write, the clock-gated top
stages, the splitter's boundary change and the free register policy.
Timing figures are sign-off's own (``signoff run --only slack``) unless a
row says "ECO's own", which is the ECO session's report.

Slice outline and the direct load write (slice-11)
--------------------------------------------------

With the direct load write the slice counted 5,698.7 um2 of cells with scan
flops, and at 52% starting utilization its floorplan script drew a die of
165.456 x 103.410 um (17,110 um2), over the locked goal of 16,500 um2.
The tracker, the spare issue word and the direct queue hold about 433 um2.
We recovered the area in the RTL rather than in the outline or the
utilization (runs/slice_area.rst): the position pipeline had carried four
entries a row where rows take 4, 4, 2, 2, 2, 2, 1 and 1 in a beat. At
slice-13 the slice counts 5,336.5 um2 and its die is 162.000 x 101.250 um
(16,402 um2).

Setup at slice-11 missed by 1.8 ps on one endpoint::

  fail setup/func/SS: -0.001793 ns (at least 0), llr_valid to u_llr_fifo.u_spare_gate.u_icg/ENA

The path is an input port through five gates to a clock gate's enable. The
gate's clock pin sees the clock 122 ps after ``clk`` and the launch
reference is the mean register at 283 ps, so the gating check loses about
160 ps against a flop. The buffer's gates now open from its occupancy and
the pop alone (slice-13), and the worst setup endpoint moved to the
combiner's command address at +11.3 ps.

No ECO for the slice (slice-11e, slice-12)
------------------------------------------

A routed ECO, as the top has, misread the slice's hold. With both corners
loaded it read -27.0 ps of hold before repair where sign-off had read
+7.8 ps at the fast corner, and ended at +1.1 ps of setup against its aim
of 10 ps (slice-11e). At the slow corner alone it read -36.5 ps of hold and
its hold buffers left -10.4 ps of setup in its own report (slice-12). We
did not find why the session's hold differs from sign-off's, so the slice
keeps no ECO and the repair after the tree is its last repair.

Top (top-50 to top-52)
----------------------

top-50, the first layout with the clock-gated stages and the splitter
change, read +38.6 ps of setup and -0.9 ps of hold at the fast corner
(drain_ready into ``u_drain.owed[5]``), where the ECO had ended at +5.5 ps
in its own session. The ECO now aims at 12 ps of hold. top-52, on the
slices of slice-13, reads:

==========================  =================  =================
Figure                      top-48             top-52
==========================  =================  =================
Placed worst setup          +46.4 ps           +53.5 ps
Sign-off setup (SS)         +17.5 ps           +15.9 ps
Sign-off hold (FF)          +10.4 ps           +13.9 ps
Global route overflow       102 tracks         11 tracks
Placed instances (top)      74,284             65,817
Die                         777.12 x 259.04    775.50 x 258.50
Logic cells at the check    55,329             47,645
==========================  =================  =================

The overflow that is left sits at (584.8, 108.3) um in the channel between
slices 6 and 7, where it meets the spine, and the detailed route ends with
no violation.

Not checked on these runs
-------------------------

Only the slack, electrical and clocks groups ran on slice-13 and only slack,
electrical and size on top-52. The whole sign-off of both levels, flat
timing, scan shift and the hand-off readback run in the clean build that the
README names.
