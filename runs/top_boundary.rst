Top: no lost cycles at a transport block boundary
=================================================

The modes run failed on its filler phase, where both codewords send the
Fillers transport block (TBS 11,272, Qm 8, four layers, G 12,160) eight
times back to back with the decoder at full rate. It gave
``filler_accept_min16`` 14 against the 15 of requirement 2. Both streams
dropped ``llrN_ready`` for two cycles within three once every 1,523
cycles, which is one transport block of this case, with pacing off.

Cause
-----

We put ``$display`` lines into a scratch copy of ``top_split``,
``top_ingress`` and ``top_alloc`` and ran modes on it. At every boundary
the splitter popped the last beat and then spent a cycle in IDLE without a
pop, popped the header in HEADER, and spent a cycle in WAIT_BLOCK without a
pop, although the block was already queued. Codeword 0 at the fourth
boundary of the phase (state 1 is STREAM, 0 IDLE, 3 HEADER, 5 WAIT_BLOCK)::

  c=13285 st=1 nx=0 hl=1 pop=1 iss=1 qv=11 qid=2/3
  c=13286 st=0 nx=3 hh=1 pop=0 iss=0 qv=01 qid=3/3
  c=13287 st=3 nx=5 hh=1 pop=1 iss=0 qv=11 qid=3/3
  c=13288 st=5 nx=1 hh=0 pop=0 iss=0 qv=11 qid=3/3

and its ingress in the same cycles (``count`` is the FIFO's occupancy)::

  c=13287 v=1 r=1 count=32 push=0 pop=1
  c=13288 v=1 r=0 count=31 push=1 pop=0
  c=13289 v=1 r=1 count=32 push=0 pop=1
  c=13290 v=1 r=0 count=31 push=1 pop=1

The FIFO held 25 beats after the first transport block's start. The slices
take LLRs at the stream's rate, so each boundary added the two lost cycles
to it (27, 29, 31), and from the fourth boundary on the FIFO was full and
they reached the port. The allocator was not the cause here. Block 0 of
each new transport block was granted 10 to 17 cycles before its first beat,
always with free slices, so WAIT_BLOCK found its block in its first cycle.

Change
------

In IDLE (and DROP) a header at the head of the FIFO is now popped at once,
and the splitter goes to WAIT_BLOCK, when no block of the old transport
block is open and the sequencer has left it (``old0`` and ``seq_old`` both
low). In every other case IDLE goes to HEADER as before, which still closes
or releases the open blocks. WAIT_BLOCK and STREAM now share the streaming
decision, so the first beat of the new block leaves in the cycle in which
WAIT_BLOCK finds it. The fresh flag, ``after_block`` and the stream id
follow the same rules as before, counted from that cycle. A rejected block
still sends the splitter to DROP. The allocator, the block queue, the FIFO
and its depth (32 beats) are unchanged.

After the change each boundary pops the last beat, the header and the first
beat in three cycles in a row, and the FIFO stays at 25 beats through the
filler phase. Block 0 is then granted 8 cycles before its first beat on
both codewords, which the slice's set-up still covers, since no
``llrN_ready`` drop was seen. Note that this margin comes only from the
beats that the FIFO holds, which is the case of review row TS-7.

Results
-------

``make bench`` (log lines from build/bench/runs/):

==============================  =====================  =====================
Figure                          before                 after
==============================  =====================  =====================
runs passed                     11 of 12               12 of 12
filler_accept_min16             14 (cw0 14, cw1 14)    16 (cw0 16, cw1 16)
llr_accept_min16 (workload)     16                     16
read_latency_max                10                     10
burst_accept_min16              16                     16
burst_repeat_accept_min16       16                     16
burst_retx_accept_min16         16                     16
retx_accept_min16               0                      0
retx_accept_mean16              11.41                  11.41
retx_accept_bound16             11.36                  11.36
==============================  =====================  =====================

Synthesis of the top (``make run-synth-harq_buffer``) on the slice views of
build/flow/harq_slice/views, before on the unchanged tree and after with
the change. Logic cells are all cells but buffers, ties and the slices.

==================================  ============  ============
Figure                              before        after
==================================  ============  ============
cells                               48,332        47,963
registers                           15,760        15,760
logic cells                         47,875        47,497
splitters, codeword 0 and 1         1,193, 1,207  1,199, 1,198
spare in the estimate of layout     1 ps          6 ps
==================================  ============  ============

The 48,356 logic cells of top-49s came from the register policy before the
current one, and the unchanged tree gives 47,875 with today's script. Most
of the 378 cells that the change seems to save lie in units that it does
not touch (``u_read`` -88, one ingress FIFO -66, ``u_drain`` -53),
so they come from synthesis taking other choices for the changed design.
The splitters are within 9 cells of their earlier size. The same inputs
give the same netlist, byte for byte.

In the synthesis log's estimate of the layout the latest paths are in
``u_parse`` both before and after, and no splitter path is among them. The
synthesis timing report with ideal clocks and wires by fan-out, before any
repair, shows longer splitter paths, however. The worst path into
``u_broadcast`` runs from the FIFO's read pointer through the head of the
FIFO and the streaming decision to a lane-mask bit. It has -71 ps before
and -107 ps (codeword 0) and -171 ps (codeword 1) after, against a worst
path of the whole top of -628 ps on the same measure. The part inside the
splitter grew from about 450 to 545 ps, and in the codeword 1 path the read
pointer's select net of 64 loads takes 197 ps (115 ps before), which the
layout buffers.

Not checked
-----------

The change was not placed, so the splitter's slack after repair is not
known, and the equivalence check, scan shift, four-state check and
sign-off were not run. The bench was not run at 8 combiner lanes. The
directed run of review row TS-6 (headers in the same cycle on slices 0
and 7, FIFO at 26 beats) and the repeated filler case of TS-7 are not in the
testbench, and the FIFO depth was not changed.

TS-7 is not built. It would need a reserved slice and its valid bit for
each codeword in ``top_alloc``, taken when the last block of a transport
block is granted and counted in the pacing pool and in ``owned``. The next take
would grant block 0 from it, still one grant a cycle on the shared block
start, and its load request could only be queued at that grant, once the
header's ndi is known, so that requests stay in assignment order. The reservation has to
be given back when the next header is rejected or never comes, and cleared
by a core reset and a forced release. The specification and the slice
life-cycle model state the allocator's rules, so both would change first.
