The load request limit (top-56)
===============================

The ingress FIFO's start sequence was worked through from the RTL to find
every delay of a transport block's first grant (review row SZ-2). On the
way, a reading of the load path showed that it keeps its open requests in
an 8-entry queue and drops a push onto a full queue without a trace, while
the allocator grants blocks without looking at it.

Cause
-----

A request stays open from its block's assignment until the last beat of
its answer, and the request of a slice that RELEASE has freed stays open
too, because its answer still has to be dropped and counted. Eight slices
bound the open requests of busy slices to eight, but a released slice can
take a ninth block before the store has answered. A new phase of the
errors run builds that case at the ports: the store holds its answers,
eight retransmissions (TBS 256 on BG2) take every slice, a RELEASE frees
one busy slice and a ninth retransmission takes it after its clear. On the
RTL of top-55 the ninth request was never made::

  BENCH FAIL cycle 30456: errors, RELEASE with eight loads open: no load request 0800 within 2000 cycles
  BENCH FAIL cycle 40457: errors, RELEASE with eight loads open: not finished after 10000 cycles (1 blocks open, streams 0 0)

Change
------

The load path registers a room flag, high while fewer than seven requests
are open, and the allocator assigns a block with prior soft bits only while
it is high. The flag is registered from the count of the cycle before, so a
block assigned in the same cycle can still take the eighth entry, and no
request finds the queue full. New-data blocks never wait for it. With the
change the phase passes with seven requests open at the RELEASE, and all
twelve runs pass. The interface document states the limit, and a review of
the change on its RTL (rows LQ-1 to LQ-3) found no deadlock, lost or
reordered request, and corrected the text twice: the rule goes by the
previous cycle's count, and a core reset starts the count again, so the
store must hold ``load_req_ready`` low when it has no room.

Synthesis gave 42,772 cells (one register more than top-55). The top was
laid out again on slice-13 (top-56, ``make harq_buffer-views`` at four
threads, 6 minutes).

Results
-------

The whole sign-off run of the top on top-56 in the main build folder, with
``--record`` (twelve jobs, after the slice's own whole run on slice-13):

::

  PASS  slack        36 of 36 items passed, 256 s
  PASS  bench        16 of 16 items passed, 259 s
  PASS  mutants      2 of 2 items passed, 2076 s
  PASS  drc          3 of 3 items passed, 2936 s
  OPEN  levels       0 of 1 items passed, 0 s
  SIGNOFF OPEN harq_buffer (not signed off): 28 passed; open: levels

=============================  ==============  ==============
Figure                         top-55 (rel-4)  top-56
=============================  ==============  ==============
Setup slack, SS                +19.4 ps        +37.6 ps
Hold slack, FF                 +13.9 ps        +13.9 ps
Clock slew, port skew          32.9, 19.3 ps   32.2, 25.0 ps
Logic cells of the top's own   41,701          41,486
Cell area                      10,097 um2      10,327 um2
Global route overflow          10 tracks       14 tracks
DRC, router violations         0, 0            0, 0
IR drop, VDD                   1.51%           1.51%
Power with the slices          341.5 mW        342.1 mW
Mutants, whole and control     28/30, 18/20    29/30, 18/20
=============================  ==============  ==============

The setup margin moved with the new placement, not with the change, which
adds one register and one gate input on the allocator's grant. The global
route's overflow rose from 10 to 14 tracks on 13 gcell edges, each one or
two tracks at the spine's edges (x 228, 239, 401, 417, 573 and 750 um) and
at slice 7's settings pins, and the router again ends with no violation.
The bench's twelve runs read 43 s in this run, which shared the machine
with three bench builds; they are shortened further in the next commit.
