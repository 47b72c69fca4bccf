Global route overflow of the top with the spare cells (top-57 to top-60)
========================================================================

At top-56 the flow's global route (5_1_grt) ended at 14 tracks over
capacity on 13 gcell edges. With the spare cells it ended at 11 tracks on
10 edges (top-57), at 11 tracks on 9 edges with the second spare plan
(top-58 and top-59) and at 9 tracks on 8 edges on the release's slice
(top-60), and the detailed route ended with no violation each time. This record gives what was read at each edge, what was tried, and why
the overflow did not close. The trials ran on top-57 in a worktree of their
own at four threads, judged at the global route, and none of them was kept.

Cause
-----

The gcells are 0.57 um. Seven of the eight gcells of the congestion report
lie at the mouths of the channels and at the slices' spine corners, where
each slice's side pins (``rd_rsp_data``, ``drain_*``, ``st_*``, ``llr_data``,
``blk_*``) start 1 um from its corner. About 440 wires cross each channel
mouth, and the gcell column that holds a slice's edge is partly under the
slice's obstruction, so it has the least capacity and the most demand. The
edges are (239.4, 108.9) and (238.8, 147.6) in channel 1, (401.3, 108.9) in
channel 2 and (749.6, 108.9) at slice 7's east edge, on M3, M5 and M7, and
the horizontal edges above them in the spine at (411.5, 140.8), (411.5,
144.8) and (228.0, 144.2) on M4 and M6, which carry the column chains and
the slice nets that spread out of the mouths.

The eighth is slice 7's clock pin at (634.4, 7.4) um in the south margin.
The leaf buffer's wire can only cross into the slice there on M7, where the
top's M7 strap at x 634.88 um leaves two tracks, and the tree's
non-default rule (double spacing) needs more::

  comment: capacity:2 usage:3 congestion:2
  bbox = (634.4100, 7.4100) - (634.9800, 7.9800) on Layer -
  [WARNING GRT-9014] 1 gcell edges have more wires than free tracks.

This is the only edge with more wires than free tracks. While one such edge
is left, the router runs every round it is given and more, and once there
is none it stops when a round gains little (GRT-9010), after ten to
eighteen rounds. The 11 tracks are therefore the residue of a long search
that this edge forced.

Tried and not kept
------------------

=====================================================  ================  ==================================
Change on top-57                                       Global route      Why not kept
=====================================================  ================  ==================================
Slice clock stubs on the default rule                  125 tracks        no edge short, but the router then
                                                                         stops early
Settings registers in a guide of their own over the    34 tracks on 31   more tracks over capacity; setup
settings pins of slices 1 and 5, the stubs on the      edges, none       after the ECO fell from +29.2 to
default rule, and no reserve on M5 and M7              short             +17.0 ps
Hard blockages 10 um into the spine at the mouths      124 tracks        the column multiplexers moved out,
                                                                         and their wires all crossed x 573 um
Smaller reserves on M3 and M4 as well                  9 to 15 tracks    M3 carries most of the cells' pin
(global route of the same database alone)                                access, so the reserve stays
=====================================================  ================  ==================================

The settings guide found a real cause: 80 of the 105 settings registers
sat at the west end of column 1's guide, in channel 1's mouth, and their
buffer trees ran down and up that channel to the margins. With the guide
they sat at x 280 to 300 um. It was not kept, because the layout's total
rose and its setup fell, and no run separated the guide's effect from that
of the router stopping early.

What is left
------------

At top-60 the remaining overflow sits at the channel mouths and the
slices' spine corners (x 401, 417, 588, 589 and 750 um) and at slice 7's
clock pin. Starting the side pins further from the corners is a
new slice macro, and since the slice gets a new macro for its spares, it was
the next fix to try. It was not tried, because the slice's pins face the top
registers of its port budgets and a move needs the top's timing again,
which did not fit in this release. The pending row keeps the figure of the
release build, 9 tracks on 8 edges at top-60, with this cause.

Not checked
-----------

Sign-off was not run on the trial layouts. The congestion-only global route
(``make harq_buffer-groute``) keeps its uniform reserve, and its figure on
the placed database (86 tracks at top-57) is not the flow's.
