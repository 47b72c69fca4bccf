Short blocks in long runs (slice-23 to slice-25, top-71 to top-72)
===================================================================

What failed
-----------

The throughput run's 12-beat case sent 32 one-block transport blocks on
each codeword (TBS 8,424, BG1, Qm 8, four layers, rv 0, G 96) and read 11
of 16 at 16 lanes, the parser's limit. With 200 on each codeword the same
RTL (9b1f4a1) reads 8 at 16 lanes and 5 at 8 lanes::

  harq_tb: twelve_beat_accept_min16 cw0 8 cw1 11, mean 12.15 and 12.10 transfers in 16 valid cycles
  BENCH FAIL cycle 4176: twelve_beat_accept_min16: 8 transfers in the worst 16 valid cycles, below 11

Each codeword's header transfers every 16.95 cycles on average, so eight
slices may take 67.8 cycles to turn a block. Monitors bound into a scratch
build counted from the allocator's grant to the cycle in which the
allocator sees the block's drain end: 67.5 cycles on average at 16 lanes
(64 to 74) and about 75 at 8. The slices fell behind the parsers, after
about 80 transport blocks every block waited for a slice, and the grants
then followed the slices' free times in bursts.

Cause and fix
-------------

The turn is a chain of short latencies: set-up (7 cycles), the stream, the
pipeline tail (the last beat to the last bank write takes 17 to 23 cycles),
the round trip of done to the drain arbiter and its select back to the
slice (9 cycles for slice 0), the drain words east to the port and the
drain end west to the allocator (about 10 cycles). We cut what did not
need the slice's own data path:

* ad9066d: ``st_done`` rises up to three cycles before the done state,
  once the span unit has finished and the last words are in the last two
  stages of the bank pipeline. The descriptor reaches the port three or
  four cycles after ``st_done`` and a request two more registers, so no
  read reaches a slice before it can answer. Set-up computed four row
  starts a cycle, two cycles sooner. At 8 lanes, a word part whose changed
  lanes lie in one half takes one combiner pass, and a bank whose queue
  holds a second part goes first; at 8 lanes this brought a 12-beat
  block's done state about four cycles sooner (51.0 to 46.9 cycles from
  the grant, on average).
* 864ea97: four row starts a cycle cost about 1,440 cells (set-up and
  position generators) and the slice's outline, which follows its 52%
  starting utilization, came out at 16,843 um2 against the locked 16,500
  (so-11s's goals check on slice-24). Set-up is back to two rows a cycle
  and ends with the second pair; the last two pairs load while the first
  beat travels to the position generators.

=======================================  ==========  ==========  ==========
twelve-beat run, 200 on each codeword    9b1f4a1     ad9066d     864ea97
=======================================  ==========  ==========  ==========
twelve_beat_accept_min16, 16 lanes (11)  8           12          12
twelve_beat_accept_min16, 8 lanes (11)   5           12          12
grant to drain end, mean, 16 lanes       67.5        65.3        not taken
grant to drain end, mean, 8 lanes        about 75    66.8        not taken
=======================================  ==========  ==========  ==========

The turn figures of ad9066d come from run turn-23 (scratch monitors); the
set-up of 864ea97 ends in the same cycle, so its turn was not measured
again. The ten rv-2 retransmissions at 8 lanes stay at 0 of 16.

The layout
----------

slice-23 (ad9066d) missed sign-off setup by 13.0 ps and hold by 0.4 ps::

  fail setup/func/SS: -0.013014 ns (at least 0), drain_ready to u_drain.g_queue[2].u_entry_gate.u_icg/ENA; 6 of 13676 endpoints miss
  fail hold/func/FF: -0.000429 ns (at least 0), cfg_level[7] to level[7]$_DFF_P_/D; 1 of 13676 endpoints miss

The clock gates of the drain queue are clocked about 190 ps before the
registers' mean arrival, from which the port budget counts, and
``drain_ready`` reached their enables. The slice then got the
routed-database ECO. A setup session at the slow corner alone undid its
only round, and a hold session at the fast corner alone after it left
``cfg_level[53]`` 72.8 ps short of setup (slice-23e). One session with both
corners and any gain ended at -9.2 ps in its own report (slice-23g). In
7082777 ``drain_ready`` reaches no clock gate: the queue's entries are
written on every pushed beat and ``drain_ready`` picks the port register's
input. slice-24 then read +17.8 ps of setup and +5.4 ps of hold, and
slice-25 (864ea97) +13.3 ps and +5.4 ps.

At the top, top-71 (on slice-24's views) read +17.1 ps of setup and missed
hold by 2.3 ps from ``drain_ready`` into ``u_drain.invalidate_sent``, where
the ECO's own report, with both corners loaded, read +3.6 ps. A round for
any gain changed nothing (top-71b). A second ECO session at the fast corner
alone, aiming at 4 ps, mended hold but left ``load_tag`` 43.8 ps short of
setup (top-71c), so it aims at 2 ps. top-72 is the layout on slice-25.
On its views top-72's ECO read +37.3 ps of setup and +12.4 ps of hold, and
the fast-corner session found +14.1 ps and changed nothing.

Sign-off
--------

================================  ===================  ===================
Figure                            so-10s / so-10       so-11s / so-11
================================  ===================  ===================
slice setup, hold (ps)            +18.1, +3.1          +13.3, +5.4
slice outline (um2)               16,402               16,490
slice cells (synthesis)           34,688               34,989
slice mutants, control            25/30, 17/20         24/30, 17/20
top setup, hold (ps)              +41.2, +13.5         +42.0, +11.5
top logic cells of its own        42,876               43,116
top IR drop VDD, VSS              1.51%, 1.46%         1.52%, 1.60%
top mutants, control              27/30, 20/20         27/30, 20/20
global route overflow (tracks)    15 on 14 edges       130 on 116 edges
twelve_beat_accept_min16 16/8     11/5 (32 TBs)        12/12 (200 TBs)
================================  ===================  ===================

so-11s gives SIGNOFF OPEN (mutants) and so-11 SIGNOFF OPEN (size,
levels). The mutation check on slice-25 run again with the slice bench of
ef383bd (so-11m) still reads 24 of 30: its new case catches the position
generators' wrong distance after a wrap when the fault is put into every
row, but not the drawn instance. The project checks (so-11p) pass, and
flat timing reads +26.1 ps of setup and +6.3 ps of hold.

Not run or not checked: the turn of 864ea97 with the scratch monitors, the
Murphi models (unchanged), and the ten rv-2 retransmissions at 8 lanes,
which stay at 0 of 16. The global route overflow rose from 15 to 130
tracks, all on edges with free tracks at the channel mouths into the spine,
and its cause was not looked into.
