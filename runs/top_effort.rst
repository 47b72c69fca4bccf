Top synthesis effort and two slice mutants (top-73, so-12s, so-12)
==================================================================

At top-72 the top's own logic counted 43,116 cells, buffers and ties
aside, against the specification's 42,000 (1.5 times the locked 28,000).
The top's RTL had not changed since top-70, and earlier trims of the RTL
had each saved a few hundred cells (run records on size). This time we
looked at synthesis itself.

Synthesis effort
----------------

The top was synthesized again in a scratch folder, on the RTL of 7dcebb0
and slice-25's slow view, with the flow's script changed only in its
``synthesize`` line. The count is that of the sign-off size check (cells of
the top's own in ``synth.v``, buffers and ties aside); the slack is
synthesis's own estimate of the layout:

============================  ===========  =================  ==========
Setting                       Top cells    Estimated slack    CPU time
============================  ===========  =================  ==========
medium effort (top-72)        43,116       +18 ps             18 s
medium effort, area goal      43,116       +18 ps             35 s
high effort                   41,405       0 ps               54 s
high effort, area goal        41,365       +1 ps              65 s
high effort, three tries      41,379       +1 ps              96 s
============================  ===========  =================  ==========

High effort takes 1,711 cells off, 595 under the limit, and synthesis
then proves each of its steps where medium effort simulated 106 of its
1,441 words. The area goal and extra tries add little, so the top is now
built at high effort (44ee41f). The slice stays at medium: its netlist came
out the same, so slice-25 stands. The first version of the change gave the
effort by a table of the two levels, and ``make test-withdrawn`` failed,
because its own test designs had no entry; every other design now takes
medium (2250ca2), and the test passes.

Layout top-73
-------------

``make harq_buffer-views`` at four threads rebuilt the top from the new
netlist on slice-25's views in about nine minutes:

===========================================  =================  =================
Figure                                       top-72             top-73
===========================================  =================  =================
top cells of its own (size check)            43,116             41,405
worst slack after placement repair           +41.8 ps           +25.7 ps
setup / hold (``signoff --only slack``)      +42.0 / +11.5 ps   +33.0 / +13.1 ps
global route overflow (adjusted capacity)    130 on 116 edges   91 on 70 edges
floorplan check                              19 of 20           20 of 20
placed logic instances, 8 slices and top     365,249            363,717
power, typical corner, workload              152.8 mW           153.3 mW
===========================================  =================  =================

The routed ECO mended hold at the fast corner alone from -24.4 ps to
+13.0 ps, and the router ended with no violation. The overflow still lies
at the slices' spine corners (run record Global route overflow of the top
with the spare cells), now with the tightest gcell at (586, 108) um.

Slice mutants
-------------

Two of the six survivors of so-11s could be caught by better tests, and
engineers who did not write the RTL added them to the slice's testbench
(ac35382):

* The position generators' distance select with bit 0 inverted. The drawn
  cell belongs to row 7 at its second entry, and rows 6 and 7 take one
  entry a beat at Qm 2 and 4, so the TBS 24 blocks never reached it. A
  block at Qm 8 with E/Qm 372 starts row 7 at rank 315 and brings it past
  rank 319 a second time. With the fault put into a copy of the RTL by
  hand, both seed runs fail on the reads and drain of words 1, 3 and 4.
* The direct bit lost in bank 5's second queue entry. Two aligned bursts at
  the start of the stacked run raise ``st_done`` 20 cycles after the last
  LLR beat, and 24 with the fault, which the new bound of 20 catches. The
  bound holds for new-data blocks at Qm 8 without wrap, and the runs send
  no other such block.

The remaining four survivors are listed in the specification with the
reason why no test catches them.

8-lane retransmissions
----------------------

The row word written without a read while the load has not brought its
address (the first of the three cures in the run record Requirement 2
mends) was built again on the current RTL in a scratch tree. The ten rv-2
retransmissions at 8 lanes stayed at 0 of 16, with means of 11.12 and 11.95
transfers in 16 cycles (11.53 and 10.76 before) and 37,202 cycles in all
(37,690). A single retransmission pair of the aligned burst went from 15 to
16. It was not kept, because the loads stay at half a word a cycle once
they arrive after their rows, and the change would have needed the 8-lane
benches and a review for no change in the requirement's figure.

Sign-off
--------

Both levels were run whole with ``--record``, the slice first (so-12s on
slice-25 with the testbench of ac35382, so-12 on top-73)::

  SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 1389 s
          note: all: 73.3% by the design's own bench alone, which is what binds at a release
  SIGNOFF PASS harq_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  size         2 of 2 items passed, 39 s
  PASS  levels       1 of 1 items passed, 0 s

==========================================  ====================  ====================
Figure                                      so-11s / so-11        so-12s / so-12
==========================================  ====================  ====================
slice verdict                               OPEN (mutants)        PASS
slice mutants, all / control                24 of 30, 17 of 20    26 of 30, 17 of 20
top verdict                                 OPEN (size, levels)   PASS
top logic cells (at most 42,000)            43,116                41,405
top setup / hold                            +42.0 / +11.5 ps      +33.0 / +13.1 ps
top mutants, all / control                  27 of 30, 20 of 20    27 of 30, 20 of 20
top IR drop, worse of VDD and VSS           1.60%                 1.60%
top clock slew, port skew                   31.3 ps, 15.2 ps      32.4 ps, 20.0 ps
==========================================  ====================  ====================

The project's own checks (so-12p) ran on the same build: floorplan and
spares, SLVT share, sizes, scan shift (longest chain 548 at the top), flat
timing (+20.8 ps setup slow, +9.7 ps hold fast), the withdrawn-macro build
(after 2250ca2), the hand-off folder, power (153.3 mW), the four-state
check with its selftest, and the crossing and probe benches pass. CI
(.ci/run in a fresh clone of 3da096f) passed 14 of 14 in 1,327 s beside the
slice's sign-off run.

Not done: ``make bench-throughput`` was not run again, since the RTL is
that of so-11p, and the global route overflow stays open. The slice's
mutation check passes only with the slice's own testbench counted; the
design's testbench alone catches 22 of 30, which a release would fail.
