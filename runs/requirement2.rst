Requirement 2 mends (slice-19 to slice-21, top-64 to top-66)
============================================================

The simulation of the top at its ports after release 1.4 found requirement
2 unmet for one-block transport blocks of 96 and 12 beats, for a run of
retransmissions, and at 8 combiner lanes (review row FX-9). Three changes
to the RTL mend most of it, each measured with ``make bench-throughput``
before it was laid out, and the layouts below were made with ``make all``
at four threads.

Short blocks
------------

A 96-beat block held its slice about 460 cycles, where eight slices at two
blocks every 102 cycles allow 408, and 248 of them were the clear of all
256 rows. A done block now clears only the rows of its soft-bit span. With
that alone the drain port bound next: a message started only after the
previous one's last word had left the port, about 10 idle cycles for a
slice in the west column, where two blocks and their invalidates need 98
of every 102 cycles. The drain arbiter now names the next block while the
current one streams, the columns keep the two messages in order, and each
beat carries its message's fields through the output stage. State prints
in a scratch copy of the RTL then gave a turn of about 190 cycles (set-up
6, stream 113, span finish 10, done 58, clear 5).

The testbench's new back-to-back case found that the arbiter named later
blocks ahead of a new-data block behind its pair's pending invalidate
(order 1 2 0 4 3 5 6 of seven done blocks, RQ-1), and a review found that
prior words stored under a larger Ncb survive the short clear (RQ-2). Both
were fixed before the layout, and each has a test that fails without its
fix. A drain order model now covers two messages in flight.

Runs of retransmissions
-----------------------

A prior word that meets a written word took a read-modify-write slot for
four cycles, because its entry went through its bank queue, so the two
slots took a word in two cycles and the loads fell further behind the rows
with every block. The combiner's arbiter now sees the slots beside the
queue heads, and a slot turns over every two cycles. This also removed the
load entries from the queues, so the slice lost 483 cells.

==========================================  ===========  ===========
Figure (limit), 16 lanes / 8 lanes          Before       After
==========================================  ===========  ===========
one-block 96 beats (15)                     0 / 0        16 / 16
one-block 12 beats (11)                     0 / 0        0 / 0
ten rv-2 retransmissions of the burst (15)  0 / 0        15 / 0
E twice Ncb at rv 2, combiner run (15)      - / 0        - / 15
aligned burst at rv 2, combiner run (15)    - / 11       - / 15
==========================================  ===========  ===========

Two misses remain. A 12-beat block turns its slice in about 79 cycles
(set-up 7, stream 34, span finish 10, done 17 to 23, clear 1, and 8 to 12
cycles free while its end at the port travels to the allocator), where 70
are allowed. At 8 lanes the rows of a retransmission alone fill the
combiner, so prior words that arrive after their rows cannot keep up.

Layouts
-------

slice-19 and top-64 (62f1972) were a first look: the slice's own sign-off
read +1.5 ps of setup, but the top read each slice's clock pin against the
minimum period of its Liberty view::

  fail min_period/func/SS: -0.003084 ns (at least 0), u_slice0/clk; 8 of 8 endpoints miss

The slice's repair after the clock tree now aims at 15 ps of setup
(slice-20: +11.8 ps at sign-off, and the top's slack check passed). The
top's size check read 42,635 and then 43,036 logic cells on one RTL with
other slice views. slice-21 and top-66 (f710bda) are the layouts of sign-off run so-8; the later
comment-only change gave the same synthesized netlist, so the flow skipped
every later stage. The smaller slice came out one row shorter, 162.000 x 101.250 um, and
the top's global route fell from 145 tracks over capacity on 141 edges
(top-63) to 39 on 38, with one edge short of tracks at a channel mouth.

==========================  ============  ============  ============
Figure                      slice-18      slice-20      slice-21
==========================  ============  ============  ============
setup at sign-off (SS)      +18.7 ps      +11.8 ps      +23.7 ps
hold at sign-off (FF)       +7.4 ps       +8.6 ps       +4.7 ps
cells with scan, um2        5,352.6       5,361.5       5,322.9
==========================  ============  ============  ============

The slack figures of slice-20 and slice-21 come from ``signoff run
--only slack``; those of so-8 are in the README. The top's own size check
stays open (42,775 at top-66 against 42,000).

Short blocks at the parser's pace (slice-22, top-67 to top-69)
--------------------------------------------------------------

Cycle counts from monitors bound into the top in scratch builds of the
throughput run's 12-beat case (48 to 56 turns, from the allocator's grant)
showed where the turn of about 84 cycles went. The span unit waited for
the combiner's tail, the drain end, the allocator and the done order each
added a register on the way back, and in the longest turns (75 to 81) a
column held the next drain message for about 7 cycles because the current
message's end had passed it before it saw the next select. Four commits
cut the turn:

* 23c4479: the span unit works while the combiner writes the last words,
  drained is registered in the cycle of the end, the allocator gives a
  slice in the cycle in which it sees it free with its drain ended, and
  the descriptor is offered two cycles sooner.
* cc514bb: no descriptor for a slice released in its first done cycle (a
  review of 23c4479 found one offered for an abandoned block).
* 5b535a4: each column counts the ends that have passed of west messages
  still named, so the next message goes at once, and the allocator takes
  the free state and the drain end from the westmost column stage.
* 4d0ebb3: a held load request lets go when its slice can be given again
  (a review of 5b535a4 found a request waiting for ever in a unit bench of
  the allocator and load queue when a waiting block took the slice in the
  cycle ownership would have cleared).

===============================================  =========  =========  =========
Figure (limit), 16 lanes / 8 lanes                so-8 RTL   23c4479    5b535a4
===============================================  =========  =========  =========
turn of a 12-beat block, mean cycles              84.4       69.9       68.2 / 75.2
twelve_beat_accept_min16 (11)                     0 / 0      9 / 3      11 / 5
burst_run_accept_min16 (15)                       15 / 15    15 / 15    15 / 15
burst_run_retx_accept_min16 (15)                  15 / 0     15 / 0     15 / 0
===============================================  =========  =========  =========

The figures of twelve_beat_accept_min16 and the burst runs are those of
``make bench-throughput`` at each commit; the turns come from the scratch
monitors and were not taken at 8 lanes before 5b535a4. 4d0ebb3 changes no
figure of the run.

slice-22 is the layout of 23c4479, the last commit that changes the slice:
``signoff run --only slack`` read +18.1 ps of setup and +3.1 ps of hold.
top-67 (5b535a4) read +49.6 ps of setup but missed hold by 9.7 ps at the
fast corner on 78 endpoints, all from ``drain_ready`` into ``u_drain``,
where the ECO's own report gave +8.75 ps::

  fail hold/func/FF: -0.009749 ns (at least 0), drain_ready to u_drain.invalidate_pending[28]$_SDFFE_PP0P_/D; 78 of 31779 endpoints miss

The capture registers there are clocked 83 ps after the register that the
port budget is measured from. top-68 (4d0ebb3), laid out again with no
change to the flow, read +25.8 ps of setup and +14.1 ps of hold, and its
global route left 19 tracks over capacity on 18 edges (28 on 27 at
top-67), one edge short of tracks.

The testbench's new descriptor cases then found stale entries of released
slices in the done order (review row RQ-16), mended in ccec412. top-69 is
its layout: ``signoff run --only slack`` read +22.9 ps of setup and +14.2
ps of hold, and the global route left 15 tracks over capacity on 14 edges.
A first whole sign-off of the slice (so-9a, at 28a48a1) failed
its design check, because the case of RQ-11 read signals inside the design
from the sign-off bench::

  fail bench/inside: 4 places where the bench reaches inside the design: tb/harq_tb.sv:2236 dut.slice_blk_release, ...

That case now runs in ``make bench-probe`` with a bound probe, and the
sign-off bench skips it. so-9s then read SIGNOFF OPEN with the mutation
check alone open (25 of 30), and so-9 on top-69 read SIGNOFF FAIL on its
gate-level simulation, with size and levels open::

  fail final/test=rows,seed=5: fails from seed3: BENCH FAIL cycle 323: descriptor cw 0 proc 7 block 0: last 0 err 0 bg 1 zc 352 k 3520 fill 64 ncb 13866, expected 0 0 1 352 3520 64 17600

The other three start states and the RTL pass the same run, and every data
check of the failing run passes. The cause was not found, and the row
stands in ``signoff/pending``. The project checks on slice-22 and top-69
(so-9p) pass, and ``make bench-throughput`` reads 11 for 12-beat blocks at
16 lanes and 5 at 8 lanes.

Project checks on slice-21 and top-66
-------------------------------------

Run so-8p took the project's own checks on the build of so-8, at commit
901e805, whose later commits change no layout input. ``make
check-floorplan`` passed 19 and 20 items (slice utilization 52.1%, 32 and
59 spare groups, farthest control register 16.8 and 17.8 um), ``make
slvt-share`` read 0%, ``make cell-counts`` passed (34,342 and 44,074
synthesized cells, 358,403 placed logic instances and 3,780 spare cells),
``make scan-shift`` shifted 12 and 123 chains (longest 550), and ``make
test-withdrawn`` stopped at the missing macro, as it must. The flat timing
passed::

  func slow setup: u_slice4/u_steer.g_row[0].s2_count[0]$_DFF_P_ -> u_slice4/u_position.distance[14]$_DFF_P_, slack 21.0
  func fast hold:  u_slice4/u_track.wrapped[1]$_DFFE_PP_ -> u_slice4/u_track.start_word[31]$_DFFE_PP_, slack 8.7
  FLAT TIMING PASS

Run tp-9 is ``make bench-throughput`` at the same commit. It gives the
figures of the table above, with 12-beat blocks at 0 and, at 8 lanes, the
ten retransmissions at 0. The hand-off folder and ``make power`` were not
run on these layouts.

Retransmissions at 8 lanes
--------------------------

The cause of the 8-lane miss was measured with per-block cycle counters in
a scratch copy of the slice, running the throughput run (seed 13). The
first block of codeword 0 starts its load 3 cycles before its first beat,
but its rows' combines fill about 1,024 of its 1,085 stream cycles, so its
slots hardly get the combiner, ``load_ready`` is low on 1,434 cycles and
its load of 512 words takes 1,945 cycles. The store answers in order, so
codeword 1's first load starts when that one ends, after its stream, and
from then on every prior word arrives after its row:

=============================  ============  ============  ============
Per block                      8 lanes,      8 lanes,      16 lanes,
                               first block   later blocks  later blocks
=============================  ============  ============  ============
rows meeting a loaded word     64            0             0
rows over an unloaded word     448           512           512
late prior words (slots)       448           512           512
prior words written directly   64            0             0
cycles of one load answer      1,945         1,018         511
=============================  ============  ============  ============

At 8 lanes the load port then gives half a word a cycle where both
codewords need 0.94, and the lag grew from about 1,950 to about 6,100
cycles over the run. Three cures were tried in the scratch copy and none
was kept. Writing a row word over an unloaded full word without a read
took the stalls inside each block from 62 cycles to 0, but the loads were
as slow and the figure stayed 0 (means 11.1 and 12.0). Slots that take a
word a cycle, a timing model only with wrong sums, gave 14, and 14 again
with the row writes added. Starting the load earlier is not possible, as
the request leaves 5 cycles after the block starts. The miss stays listed.
