Placement of an old netlist (slice-3, found before slice-4)
===========================================================

The flow's make is called with ``-o`` on ``1_2_yosys.v`` and
``1_2_yosys.sdc``, so that it does not run its own synthesis. Synthesis writes
``synth.v`` and copies it there.

What failed
-----------

``-o`` also keeps make from seeing that ``1_synth.odb``, the flow's database of
the netlist, is older than the netlist. The slice's database was built from
the first synthesis (17:40) and was never read again, while the slice RTL
changed and was synthesized anew at 18:07. The placement log and the netlist
disagreed::

  synth.log   [FLOW-040] 33333 cells, 6316 of them registers, area 10206.5
  floorplan   Scan: 11176 flops swapped to SDFH

The top was not hit the same way, because its database depends on the slice's
Liberty views, which changed with every slice run, but its slice views came
from the old slice netlist.

Fix
---

The placement recipe in ``tools/flow.mk`` now removes ``1_synth.odb`` and
``1_synth.sdc`` before it runs the flow, and the slice's file list is taken
from ``designs/harq_slice.json`` alone, so that edits of top-level files no
longer synthesize the slice again. Both levels were then placed again
(slice-4, top-5).

=========  ===========  ========  ==========  =========  ============
Run        Netlist      Flops     Die (um)    WNS (ps)   TNS (ps)
=========  ===========  ========  ==========  =========  ============
slice-3    17:38 RTL    11,176    179.3x112   -63.1      -1,908.9
slice-4    18:07 RTL    6,316     160.7x100   -19.1      -74.8
=========  ===========  ========  ==========  =========  ============

Records of slice-1 to slice-3 and top-2 to top-4 stand for the RTL of their
time. Their floorplan, track and region findings hold, but their size and
slack figures are of that RTL.
