Specification of the soft-bit combining buffer
==============================================

The buffer sits between the PDSCH demapper and the LDPC decoder of a handset
modem, on ASAP7 at 1.06 GHz (943 ps at the slow corner, SS 0.63 V 100 C). The
demapper sends one or two codewords, each as a stream of 8-bit LLRs, eight a
cycle, led by a transport block header. The top level segments each
transport block into code blocks, works out every block's rate-matched
length E and start offset k0, and gives each code block to one of eight
slices. A slice holds one code block's circular buffer in eight 256x64
SRAMs, 2,048 words of sixteen 4-bit soft bits. It compresses the LLRs,
undoes the row-column bit interleave, gathers the LLRs of each interleaver
row into 16-LLR words and combines each word with the soft bits already in
the buffer. For a retransmission the prior soft bits come back from the HARQ
store on the load port and are combined in as they arrive. When the block
is complete, the decoder reads it sixteen decompressed LLRs at a time and
the slice drains the words that this transmission wrote back to the store.

The ports, registers and every outcome that verification needs are given
in the interface document (Interface of the soft-bit combining buffer). The
arithmetic of segmentation, rate matching and soft-bit codes is given below
and in the reference model (``model/harq_model.py``), whose generator writes
the vectors described in Test vectors.

Levels, clocks and modes
------------------------

==========  ===========  ===========================  ==============  ===========
Level       Module       Instances                    Planned cells   Outline
==========  ===========  ===========================  ==============  ===========
slice       harq_slice   8, u_slice0 to u_slice7      22,000 each     1.6 : 1
top         harq_buffer  1                            14,000 own      3 : 1
==========  ===========  ===========================  ==============  ===========

The mission estimates about 190,000 placed instances in all. The sizes as
built are derived by unit in section Sizes, and the combiner width is
chosen there.

=========  ======  ===================  ==================  ==================
Clock      Port    Domain               func                shift
=========  ======  ===================  ==================  ==================
core_clk   clk     datapath, slices     943 ps (1.06 GHz)   10 ns
apb_clk    pclk    APB register file    10 ns               10 ns
=========  ======  ===================  ==================  ==================

The two clocks are asynchronous. In the shift mode ``scan_en`` is held at 1
by case analysis. Only the top has ``pclk``. Settings cross from the APB
domain to the core through a request and acknowledge handshake with
two-flop synchronizers, and the held data is sampled only after the
synchronized request. Status returns the same way. Both crossings repeat
their transfer continuously, so each side's copy follows the other within
at most 16 pclk cycles. A core reset clears the acknowledge but not the
status copy, and the APB half may have caught that acknowledge and still
sample the copy up to 2 pclk edges later (about 21 ns after the clear). The
core therefore takes no request for 16 cycles after its reset ends, at
least 31 cycles (29 ns) after the clear, so the copy never changes while it
is sampled. The argument holds for a pclk period up to about 13.7 ns.
The core also takes no request while ``preset_n`` is low, through a
two-flop synchronizer of that input in the core domain: the APB half's
registers are unknown until its own synchronizer asserts its reset, 2 to 3
pclk cycles after ``preset_n`` falls, which can be after the hold-off ends
when both resets fall together at power-up. Once the core's copy sees
``preset_n`` high again, the APB half stays in reset for at least 2 more
pclk cycles with its request low, so the first request that the core takes
carries the registers' reset values or later writes.

Code blocks and the circular buffer
-----------------------------------

Segmentation follows TS 38.212 clause 5.2.2 and rate matching clause
5.4.2.1. Every code block of the transport block is scheduled (no code block
groups), so E is NL·Qm·floor(G'/C) for the first C − γ blocks and
NL·Qm·ceil(G'/C) for the rest, with G' = G/(NL·Qm) and γ = G' mod C. With
LBRM enabled (CTRL bit 0), Ncb = min(N, floor(TBS_LBRM/(C·2/3))), where
TBS_LBRM is the LBRM register. k0 is 17/66, 33/66 and 56/66 of Ncb (BG1) or
13/50, 25/50 and 43/50 (BG2) for rv 1 to 3, floored to a multiple of Zc.

The F filler positions K'−2Zc to K−2Zc−1 hold no soft bit. Where Ncb cuts
that range, only the part below Ncb counts (F', given as ``blk_fill_len``).
The slice walks the buffer by rank, the index of a position among the
Ncb − F' positions that are not fillers. Received LLR n belongs to row
j = n mod Qm and column i = n div Qm, so it is e(j·E/Qm + i), and it goes to
rank (rank(k0) + j·E/Qm + i) mod (Ncb − F'). This wraps naturally when E is
larger than Ncb, and a k0 that lands among the fillers starts at the first
position after them, or at position 0 where the fillers run up to Ncb, as
the standard's bit selection does.

Word w of the buffer holds positions 16w to 16w+15, and the buffer has
ceil(Ncb/16) words (W). Positions at and above Ncb stay zero. Word w lives
in bank (w + (w >> 3)) mod 8 at address w >> 3. Spans are circular word
ranges, and the rule for the written span, the loaded span and the soft-bit
span is the smallest range that holds the words (Interface of the soft-bit
combining buffer, section Spans).

Examples from the model (LBRM with TBS_LBRM 1,277,992 where marked; the
workload allocation is 273 PRBs of 156 data REs, four layers, 256QAM, so G
is 1,362,816):

==========================  ===  =====  =====  ===  ===  ======  ======  ======  ===========
Case                        C    K'     Zc     F    BG   Ncb     E       W       written span
==========================  ===  =====  =====  ===  ===  ======  ======  ======  ===========
TBS 256, Qm 4, G 1,000      1    272    36     88   2    1,800   1,000   113     0 + 68
TBS 11,272, 256QAM, 4 lay.  2    5,672  288    664  1    19,008  6,080   1,188   0 + 422
MCS 27 workload, LBRM       152  8,432  384    16   1    12,611  8,960   789     0 + 561
MCS 20 workload, LBRM       107  8,448  384    0    1    17,915  12,736  1,120   0 + 796
==========================  ===  =====  =====  ===  ===  ======  ======  ======  ===========

At MCS 27 the last 28 blocks take E = 8,992, and at MCS 20 the last two
take 12,768. The TBS figures come from TS 38.214 clause 5.1.3.2 (1,277,992
at MCS 27 and 901,344 at MCS 20 of the 256QAM table). Note that with LBRM at
this allocation E/Ncb is about 0.71 at every MCS where Nref is below N,
because E and Nref both scale with 1/C. An Ncb of 14,860 at the same
TBS_LBRM would need C = 129, which neither workload configuration has.

Soft-bit codes
--------------

A code has the sign in bit 3 and a magnitude index m in bits 2:0. An LLR x
gets the largest m in 1 to 7 with ``min(|x|, 127) >= Tm``, or 0, and bit 3 is set
when x is negative and m is not 0, so a small negative LLR and a cleared
position share code 0. A code expands to ±L[m]. Combining expands both
codes, adds them, saturates the sum to −127..127 and compresses it again.
With the reset values (L 0, 2, 6, 12, 24, 40, 64, 96 and T 1, 4, 9, 18, 32,
52, 80), an LLR of −50 gets code 0xD (m 5, expanded −40), and combining 0xD
with 0x5 gives 0.

Combining a code into a cleared position gives the code back only when L0 =
0 and Tm <= Lm < Tm+1 for every m (with T8 = 128). The slice relies on this
to write a full word of a new-data block without reading it, so settings
that break the rule are not supported.

Top units
---------

* Ingress, one per codeword: a skid buffer at the west edge and a 26-beat
  FIFO. The header is parsed at the FIFO's input, so the segmentation
  arithmetic overlaps the previous transport block's tail and must finish
  within 16 beats. Constant divisors (Kcb − 24, 66·Zc, 50·Zc) use reciprocal
  multiplication and the rest a radix-4 divider. Each phase of the parse
  writes its registers through a clock gate of its own. The FIFO depth is
  set by back-to-back transport blocks, described under Throughput. Each
  beat takes CTRL bit 0 and TBS_LBRM into the skid buffer with it, so a
  header that waits there is parsed with the values that the core held when
  it was accepted.
* Header and stream checks, with the counters HDR_REJECT, SHORT and LONG.
* Allocator: a table of slice states. It assigns each codeword its next
  slice one block ahead, issues load requests in assignment order,
  arbitrates between the codewords round-robin and gives a slice again only
  once the decoder's last read has returned, the block's drain message has
  ended at the drain port and the slice's clear has ended. After a RELEASE
  it gives the slice again once its clear has ended and a drain message
  that had started has ended at the drain port. It gives
  ``blk_valid`` for a transport block's first block about two cycles after
  the parse result, during the previous block's tail, and waits for no fixed
  time after it, because the slice holds ``llr_ready`` low until its block
  set-up is done. The allocator also paces the streams (see Throughput).
  The load path keeps up to eight open requests, a released slice's among
  them until the store has answered it, and the allocator assigns a block
  with prior soft bits only if fewer than seven were open at the end of the
  previous cycle, so that the count never passes eight.
* Splitter: cuts each stream into blocks of E LLRs. A beat that straddles
  two blocks goes to both slices in the same cycle with complementary lane
  masks. When no block of the old transport block is left open, the
  splitter pops the next header in the cycle after the last beat and sends
  the first beat of the new block in the cycle in which it finds that block
  queued, so back-to-back transport blocks lose no cycle at the boundary.
  This matters because a full ingress FIFO passes every lost cycle on to
  the port. The rest of a block whose slice is released is read from the
  FIFO and dropped.
* Spine: a pipelined broadcast of both LLR streams and the load to the
  slices' west edges, and a pipelined collection of read data and drain
  data to the east. Each column has a stage (``g_col[k]``, for slices k and
  k + 4) that registers the block starts, both codeword streams, the load
  stream and the drain words, each stream in an elastic stage whose ready
  is a register, so no handshake and no wire between two registers spans
  more than one column, the settings aside. The column stage also registers the slice state and
  the read OR. The settings are not registered in the columns. They change
  only while no block is in flight, and the configuration unit's settings
  registers, which stand in the spine at the middle of the die, drive every
  slice's settings pins and the read unit's copy directly. The mid-spine
  stage ``u_spine`` holds
  read registers 2 and 8 and passes the state of columns 0 and 1 east.
  Each elastic stage holds two entries behind clock gates, written in turn
  with the older one as the output, and an entry's gate is open whenever
  the entry is free, so no gate enable depends on the handshake or on a
  port. The two stages that drive top ports (the drain port and the load
  request) keep their output register ungated with a hold mux, so that those
  ports leave straight from a register.
* Block records: at each assignment the allocator sends the block's record
  (codeword, process, block index, last, new-data flag, base graph, Zc, K,
  F, Ncb) east beside ``blk_valid``, and the splitters send their
  invalidates the same way, through the four column stages. The table of
  records is kept once, at the east in ``u_drain``, and is written from the
  last stage at the same edge as the block start reaches the drain, so the
  drain sees block starts, releases and invalidates in the order in which
  they were made, five cycles after the allocator and the splitters. Sent
  invalidates, ended blocks, dropped load beats and decoder read errors return west
  through the column stages to the load unit and the counters.
* Load stream: a load beat passes the column stages until it reaches the
  column of its slice. A slice that has been released since its request
  takes no beats while it clears, so its column drops them and they count
  in STALE, as the load unit's own drops do. The column also drops LLR
  beats for a released slice until its next block start.
* Drain collection: the drain arbiter names the slice that drains now and,
  while its words still stream, the slice that drains next. The columns'
  stages carry the words east one column a cycle and keep the two messages
  in order. A column whose named slice has no older message left to pass it
  sends that slice's words ahead of the beats from the west. The next
  slice's column holds its words back while the current message still has
  to pass it, that is while the current slice sits in the same column or
  further west (the arbiter sets ``select_wait`` for it then), until the
  current message's last beat has passed from the west or left its other
  slice. The last beat can pass a column before that column sees the next
  slice named, so each column counts the ends that have passed of west
  messages still named, and a count above zero lets the next slice go. The
  next message's first word can so follow the current one's last word in
  the next cycle. A slice that leaves done before its first word
  has left it sends nothing, and its column then sends an abandon beat in
  place of the message, which ends the message at the arbiter without a
  word on the port.
* Read path: the ten registers of the read latency table, with the
  decompressors (sixteen codes to 8-bit LLRs) in front of the last one.
* Drain arbiter: messages back to back, each an invalidate or the written
  words of one done block, with done blocks in the order in which they
  became done. Each beat carries its message's fields and slice through the
  output stage, so a block's message ends, and its slice goes back to the
  allocator, when its last word leaves the port. An invalidate for (cw,
  proc) is ready two cycles after the last word of every older block of
  that pair has left the port. Every ready invalidate goes into the output
  stage between two block messages, ahead of the current block's first
  word if none has arrived, and counts as issued there. Blocks of the pair
  assigned while it is pending wait for it until it is issued, one assigned
  after that is not held at all, and a block behind a ready invalidate
  keeps its place in the age order. A block behind an invalidate that is not yet ready can be passed
  by blocks that became done later. The invalidate's pending bit clears,
  and the load path hears of it, when it leaves the port. The drain order
  model checks these rules (Protocol models, section Drain order).
* APB register file in the apb_clk domain, and the two crossings.

Sizes
-----

The mission planned about 22,000 cells for the slice, 14,000 of the top's
own and 190,000 placed instances. The design as built is larger, and the
table below gives where its cells are, unit by unit, from the synthesized
netlists and the placed layouts of the run it names. The derived sizes that
``make cell-counts`` holds each level to, within 20%, are the totals of this
build.

==========================  =================  ==============
Size                        Mission estimate   Derived
==========================  =================  ==============
Slice cells                 22,000             34,300
Top cells of its own        14,000             43,000
Placed instances in all     190,000            358,200
==========================  =================  ==============

Three things set the slice's size. It holds 6,452 registers, and every
register brings an inverter, because the kit's scan flop has only an
inverted output. The combiner has 16 lanes, each of which expands,
saturates, adds and requantizes a code (5,351 cells). The row pipeline
(steering, position generators and coalescers) carries up to eight rows
of entries through four stages (10,149 cells). The direct load write adds
the tracker, the spare issue word and the direct queue (2,466 cells).

At the top, the two ingress units hold 17,061 cells: each has a 26-beat
FIFO of 66-bit words (about 2,700 cells) and a header parser of about 5,800
cells, whose three dividers and reciprocal products finish a header within
16 beats. The four column units hold 11,081 cells, most of them the
two-entry clock-gated stages of the LLR, load and drain buses and the read
multiplexers. The top has 14,481 registers in all. The sign-off size check
counts the top's logic cells, buffers and ties aside, against 1.5 times
the locked 28,000, and reads 41,405 at top-73. The top is synthesized at
high effort, which took 1,711 cells off the medium effort's 43,116 and
proves each synthesis step. The slice stays at medium effort. The run
records give each reduction that was tried and what it saved.

.. include:: generated/sizes.rst

COMBINE_LANES stays at 16. Below 16 lanes a combined word whose changed
lanes lie in both halves takes two passes, and the slice keeps requirement
2 with three rules that the parameter switches off at 16 lanes (section
Prior words and the direct load write): a row word over positions that
neither an LLR nor a prior word has reached is merged in one pass, a prior
word in a slot adds its upper lanes on lanes of its own, and a slot keeps
off the words that the rows still have to issue. At 8 lanes the twelve
sign-off runs pass (``make bench BENCH_LANES=8``), and so do the
throughput and combiner runs (section Acceptance beyond the workload). The
rules cost more than the lanes save. Synthesis of the slice gives 34,989
cells at 16 lanes, 34,277 at 8 lanes without the rules and 37,726 with
them, so 16 lanes is the smaller choice as well as the faster.

Slice units
-----------

#. Ingress register and eight compressors.
#. Block set-up. At ``blk_valid`` the slice captures the block's parameters
   and derives E/Qm by shift (a multiply by the reciprocal of 3 for Qm 6),
   the row step (E/Qm) mod (Ncb − F') by one or two subtractions and then
   the row starts, two rows a cycle. Set-up ends with the second pair of
   rows, and ``llr_ready`` rises 6 cycles after ``blk_valid``. The last two
   pairs load in the next two cycles, before the first beat can reach the
   position generators. Only heavy repetition, E/Qm >= 2(Ncb − F'), needs a
   serial division, and set-up then takes 27 cycles.
#. Row steering. For Qm = 8 lane j feeds row j. For smaller Qm a row takes
   8/Qm LLRs a cycle, and for Qm = 6 the lane-to-row map rotates.
#. Position generators, one a row, each walking ranks from its start. A
   beat gives rows 0 and 1 up to four entries, rows 2 to 5 up to two and
   rows 6 and 7 one, and each row's pipeline stages hold only that many
   (18 entries in all). The steering stage stores a row's entry count and
   no valid bits, since the valid entries are always the first ones.
#. Coalescers, one a row, double-buffered: sixteen 4-bit slots, a lane mask
   and the word address. A word is issued when the row leaves it and at
   block end. One spare issue word is shared by the rows (see below).
#. Bank queues, one a bank, each deep enough for Qm words. No fixed bank map
   spreads every row spacing: rows 64 words apart (BG1, Zc 384, rv2, E
   8,192) all land in one bank together, so that bank takes all Qm words of
   a burst, and the queues and coalescers must ride through it.
#. Combiner, COMBINE_LANES wide and shared by the eight banks: read,
   expand, saturating add, requantize and write back the masked lanes. A
   word whose read-modify-write is in flight is held in its queue until the
   write is done. A full word of a new-data block without wrap is written
   without a read, which halves the bank traffic of the aligned burst. At
   16 lanes such a word passes the lanes with every lane unmasked, in place
   of the prior word, so the write stage carries no copy of its data. Below
   16 lanes a word whose changed lanes lie in both halves takes its upper
   half in a second pass in the next cycle, unless it is merged or comes
   from a load slot (below).
#. Prior words from the load port, in any order relative to the LLRs. A
   word that no LLR can reach before it lands is written directly into its
   bank, and the others take one more read-modify-write each (see below).
   The block is done when its E LLRs and its load are all in the banks and
   its span is found.
#. Span tracking of the written span and the soft-bit span. A block closed
   early leaves a gap after each row, so the unit tries the run after every
   row's last word against every row's word range, one row a cycle. For m
   rows the search takes m(m + 3) + 1 cycles (89 at Qm 8) before the written
   step. The unit starts once the last LLR has left the position stage and
   the load has ended, and works while the combiner writes the last words.
#. Read port: bank decode, SRAM read, 8-to-1 bank mux into a register, and
   an output register with the sixteen codes.
#. Drain port and clear. The clear writes zero to all banks in parallel,
   one row of eight words a cycle, so a free slice is zero. After a reset
   or a RELEASE it clears all 256 rows. After a done block it clears only
   the rows of the block's soft-bit span, which holds every word that the
   block wrote or loaded, from the row of ``span_first`` to the row of its
   last word. It clears all 256 when the span wraps past W or is empty, and
   when the block took a prior word at or above W, which lies in no span
   (interface, HARQ load). A 96-beat block at rv0 (48 words from word 0)
   clears 6 rows in 6 cycles.

In the done state the decoder's reads win a bank over the drain, so a read
never waits. Combining and clearing slices see no decoder or drain traffic.

Prior words and the direct load write
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A prior word whose positions no LLR of the block has reached is known to
sit on a cleared word, so it can be written as it is. The slice writes such
a word straight into its bank, on a write path of its own: a 64-bit data
register, a write select a bank and a 2-to-1 mux in front of each bank's
data pins. It takes no grant of the combiner, which keeps the combiner and
its write-back register for the LLRs and for the prior words that the rows
have reached.

Every load beat that carries a word enters the direct queue, two entries
deep. ``load_ready`` is registered and is high while that queue will have
room. In every cycle the slice decides the head of the queue:

* an untouched word becomes a direct write if its bank is free in the next
  cycle, and otherwise waits and is decided again in the next cycle;
* a touched word moves to one of the two read-modify-write slots, or waits
  while both are taken. The combiner's arbiter sees the slots beside the
  bank queue heads and takes a slot when no head can go (slot 0 first),
  in the cycle after its fill at the earliest, so two slots take a word a
  cycle.

Below 16 lanes a slot's word still takes one pass, since it adds its upper
16 − COMBINE_LANES lanes on lanes of its own. A slot there also keeps off a
bank whose queue holds a word, and off a word that a row's waiting issue
word or the spare word holds, or a row's fill word while an LLR beat is
offered. The aligned burst puts all eight rows' words into one bank at
once, and a slot's write-back in that bank, or on a word that a row is
about to issue, held the rows back until the LLR streams stalled. A fill
word leaves only with later LLRs, so it holds a slot only while a beat is
offered, and a stream that waits for the load cannot stop the load.

Below 16 lanes a row or spare word of a block without wrap is merged when
the load has not reached its word: its codes replace the masked lanes of
the word read, with no add and in one pass, because those positions are
still clear (section Soft-bit codes). The slice registers the loaded span
so far, from the first prior word taken to the last, and the combiner
tests each bank queue head against it when it takes the head. A prior word
taken after the test lies where a row has reached, so it is touched and
waits in a slot until the merged word has been written, by the slot's check
against the ops in flight, and then adds to it. A direct write goes only to
an untouched word, so it never meets a merged one. Without a load, as for
new data, every row word of a block without wrap is merged.

A word is untouched when no active row (rows 0 to Qm − 1) touches it. Row j
keeps the word of its first position, s_j, and a frontier word f_j, the
word of the position 16 ranks past its rank register. A row advances at
most 4 ranks a cycle, and the frontier is at most three cycles old when a
direct write lands in the SRAM, so no LLR can pass the frontier before its
word is written. Before the row's frontier has passed the end of the buffer
it touches the words s_j ≤ w ≤ f_j, and after that the words w ≥ s_j or
w ≤ f_j. A row whose frontier has come round to the word before its start
word (f_j + 1 ≥ s_j after passing the end) has reached every word, and its
lap flag makes every word touched until the block ends. During the block
set-up every word is untouched, since no LLR enters before the set-up is
done. The last two pairs of rows load in the two cycles after it, and
until then those rows keep the previous block's start word, frontier and
lap flag. A word that they call touched then takes the slower path, and a
direct write decided in those two cycles reaches the SRAM before the first
beat reaches the position generators, two cycles after the last pair, so
no row can write first. For example, in rv2 of the MCS 27 block row 6 starts at position 269
in word 16, and its first frontier is position 285 in word 17, so prior
words 16 and 17 take the read-modify-write even when they arrive with the
first LLR beat. The rule only errs on the safe side: a word that it calls
touched may still be untouched and then merely takes the slower path.

The bank priority is the combiner's write-back, then a read for a row word,
then the direct load write, then a read for a slot's word. A direct write is
decided for the next cycle only when its bank gets no write-back then and
has no row word at the head of its queue. While the direct queue holds a
word and a slot is free, the combiner holds back a slot whose word is in
the bank of the queue's head. While both slots are full, the head keeps off
both slots' banks instead, so that the slots can drain. A slot is checked against the ops in flight for its word, as a queue
head is, and its data is read in the cycle after its grant, so it is
filled again a cycle after that at the earliest.

Both load paths clear bit 3 of every lane whose magnitude index is 0, so
code 0x8 becomes 0x0 as a read-modify-write into a cleared position gives
it, and they drop the codes of word W − 1 at positions at or above Ncb
(lanes Ncb mod 16 to 15 when Ncb is not a multiple of 16).

A forced release or a core reset empties the direct queue, its write
register and the slots, a cycle ahead of the other units for the core
reset, as the slots already were. No direct write is decided while the
clear runs, and a beat with ``load_empty`` takes no entry. The block is
done only once the direct queue and its write register are empty, with the
conditions above.

Spare issue word. A row that must leave its fill word while its own issue
word still waits for the combiner stops the whole front end, because the
rows advance together. At a buffer end that is not on a word edge a row
spends only Ncb mod 16 LLRs in word W − 1 (3 at Ncb 12,611) and then opens
word 0, and the stop lasted up to 6 cycles. One spare issue word, shared by
the rows, is therefore offered each cycle to one row: a row whose fill word
is word W − 1 first, else a row that is held. The offered row leaves into
the spare when its issue word is busy. The spare's queue entry goes in
after the row's older issue word and ahead of any newer one, it is freed
when the combiner takes it, and a row that needs the spare while it is
taken stops as before.

=====================  =======  =============================================
Store                  Entries  Holds
=====================  =======  =============================================
direct queue           2        prior words from the load port
direct write register  1        the word decided for the next cycle
read-modify-write      2        touched prior words until the combiner takes
slots                           them
spare issue word       1        a row's word while its issue word is busy
bank queues            8 each   pointers to row and spare words
=====================  =======  =============================================

Protocol decisions
------------------

These settle the points that the plan left open.

#. Every load beat and every drain beat carries its 11-bit word address,
   and the slice and the store place words by that address alone. The
   words of a load answer still come in the interface's circular order,
   because the slice takes the loaded span from the first and last words.
#. The drain leaves out words that hold only filler positions. The
   descriptor's K and F tell the decoder where the fillers are, so it can
   skip the same words. The throughput section shows why requirement 2
   needs this.
#. After every core reset the first load request is a flush, and every
   load beat up to and including the flush's answer is dropped and counted
   in STALE. Beats of a request made before the reset can carry the same
   tag as a new request, and the flush is the only way to know that they
   have all arrived.
#. When a new-data header is accepted, an invalidate for its (cw, proc)
   goes out on the drain port ahead of every drain of that transport block.
   A load request of that process queued while the invalidate is pending
   waits for it, and one queued before the header does not, as the slice
   life-cycle model requires. With the store's ordering rule (Interface of
   the soft-bit combining buffer, section HARQ drain), the store then never
   answers a retransmission of the new transport block with soft bits of
   the old one.
#. Both edges of each reset pass through a two-flop synchronizer of plain
   flops, and only the synchronized reset drives register resets and the
   gating of ready outputs.

#. The flush tag carries a count in bits 7:0, the flush count. It is 0 in
   normal operation. A core reset that comes while the last flush has been
   sent but not yet answered raises it by one, so that flush's answer, which
   can still arrive, no longer matches and does not end the dropping for the
   new reset. Without the count, two core resets close together let the
   first flush's answer end the dropping for the second, and beats of a
   request made between the two resets can then be combined into a new
   block that has the same tag. The count returns to 0 once the last flush sent
   has been answered. It only has to differ from the counts of flushes still on their
   way, so it wraps at 256, and a store that leaves a flush unanswered
   across 256 core resets is not supported.

   The count is kept through a core reset, so the core reset cannot give it
   its starting value. A register that no reset reaches starts unknown, and
   in four-state simulation the first flush after power-up would then carry
   an unknown count whose answer never matches. We therefore let the APB
   reset clear it, but only while the core reset is asserted too, which is
   the case at power-up. An APB reset alone leaves the count as it is,
   because clearing it could repeat the count of a flush that is still on
   its way. Both resets asserted at the same time give the power-up state,
   so the store must by then have answered every flush that the block sent
   before them (a store that is reset with the block has).

#. The top keeps the set of (cw, proc) pairs whose invalidate a core reset
   may have cut off, and takes the next accepted header of such a pair as
   new data, whatever its ndi bit says. That header's invalidate is sent,
   no load is requested and its blocks drain with ``drain_ndi`` high. A core
   reset adds every pair whose invalidate is pending, and every process of a
   codeword that has a header between its port and the splitter, because
   the load path has not seen that header's process yet. A pair leaves the
   set when a header of it is taken as new data. The set is kept through a
   core reset and cleared like the flush count. Without it, a reset between
   a new-data header and its invalidate leaves the process's older soft bits
   in the store, and a retransmission of the new data loads them.

   Every other header after a core reset is taken as given, so a
   retransmission whose process owes no invalidate still loads its prior
   soft bits. For example, a core reset 10 cycles after a new-data header of
   (cw 0, proc 3) was accepted catches that header in the parser, so every
   process of codeword 0 enters the set. The demapper's next transmission on
   process 3, a retransmission of the lost transport block, is then taken as
   new data and invalidates the older soft bits. A retransmission on process
   5 of codeword 0 is taken as new data as well, which costs that block its
   combining gain but nothing else, and one on codeword 1 loads as usual.
   The model's earlier rule, taking the first header of every process after
   a core reset as new data, is also safe, but we keep the set, because that
   rule throws away the prior soft bits of every retransmission after a
   reset.

#. A load request waits until every slice that held a block with the same
   (cw, proc, block) when the request was queued is free again. The
   allocator keeps a slice until the drain arbiter has ended its block's
   message at the drain port, so the wait covers that message, the
   decoder's last read and the slice's clear.
   A forced release ends it too, once the slice has cleared and a drain
   message that had started has ended at the drain port. Requests leave
   in assignment order, so later requests wait behind it. The wait only
   arises for a retransmission that comes while an earlier transmission of
   the same block is still in a slice. Without it, the store can answer the
   request before that transmission's drain has reached it, and the
   retransmission misses it.

The slice life-cycle model checks these three rules, and with any one of
them turned off it fails with the case that the rule is there for
(Protocol models). Its load wait is the RTL's, which ends once the slice is
free again and the drain arbiter has ended the block's message at the drain
port. A wait that ends when the slice is free again fails in the model,
because the last word of the drain can still be waiting at the port.

Resets
------

Each domain has its own reset, active low: ``rst_n`` for the core and
``preset_n`` for the APB domain. ASAP7 has no scan flop with an asynchronous
reset, so every register enters reset on a clock edge. The reset input
passes through two plain flops clocked by the domain's clock, for both its
falling and its rising edge, and the output of the second flop is the
domain's reset. Every register behind it uses a synchronous reset or none.
The reset reaches the slices through pipeline registers on the spine. No
port accepts a transfer while the logic behind it is in reset, because
every ready output is gated by the synchronized reset.

Core reset alone. Every core register takes its reset value, every block in
flight is lost without a descriptor or a drain, the counters clear, the
core's copy of the settings takes the reset values and the next load
request will be a flush. Every slice runs its 256-cycle clear after the
reset ends and raises ``st_free`` when the clear ends, so the first block
after a core reset waits for it. Two registers of the load unit keep their
values through a core reset: the flush count and the set of (cw, proc)
pairs whose invalidate a reset may have cut off (section Protocol
decisions). The APB reset clears them, but only while the core reset is
asserted too, as at power-up, so that neither is unknown after power-up. The clear counter is reset with the core
rather than kept through the reset, because a count kept through a reset
from power-up stays unknown in four-state simulation. After the reset
ends the core also takes the APB registers' current values before it
accepts a header, through a settings request that it takes no sooner than
16 cycles after the reset ends (section Levels, clocks and modes gives the
reason). The APB registers keep their values.

APB reset alone. The APB registers take their reset values, ``apb_ready``
is low and an access in progress is abandoned. The crossings' APB halves
return to idle. When the reset ends, the core receives the reset values of
CTRL, LBRM and the quantizer as if they had been written, which is a
settings change during traffic if blocks are in flight. The counters and
the slices are not touched.

Both resets. Each must meet its own minimum length, and their order of
assertion and release is free. The state afterwards is the power-up state.

==========  ===================  ============================================
Reset       Minimum length       What it must cover
==========  ===================  ============================================
rst_n       16 clk cycles        3 cycles of synchronizer and at most 4 cycles of
            (15 ns in func)      reset pipeline to the slices' control
                                 registers, with margin
preset_n    8 pclk cycles        3 cycles of synchronizer, then the core half of
            (80 ns)              each crossing drops its acknowledge (3 clk) and
                                 the APB half sees it (3 pclk)
==========  ===================  ============================================

Both clocks must run during either reset. What is seen at the ports in the
first cycle after each reset ends is listed in the interface document.

Read latency
------------

A request on the ports in cycle 0 gives its response on the ports in cycle
10, for every slice, so the path from the request ports to the response
ports holds exactly ten registers, the SRAM's own input register among
them.

========  ================================  ========================================
Register  Stage                             Where
========  ================================  ========================================
1         east request register             ``u_read``, east edge (x about 760 um)
2         spine stage                       ``u_spine``, x about 500 um, drives all
                                            four columns
3         request register                  slice, east edge
4         SRAM input register               slice bank
5         bank mux register                 slice
6         output register                   slice, east edge
7         column OR register                ``g_col[k]``, at the column
8         spine stage                       ``u_spine``, x about 500 um
9         collect register                  ``u_read``, near the east edge
10        decompress and dec_rsp register   ``u_read``, east edge
========  ================================  ========================================

``u_spine`` belongs halfway between the westmost slice's east edge and the
east edge of the top. In the laid-out top (774 um wide, with slice 0's east
edge at x 226 um) that is x about 500 um, so the hops from register 1 to 2,
from 2 to slice 0, from 7 in column 0 to 8 and from 8 to 9 are each about
270 um. The layout guides it to the spine of column 2, which holds that
point, and the placer puts nine tenths of its cells between x 499 and
572 um. The SRAM's clock-to-output (218 ps in its typical view, 240 ps
derated by 10%) sits between registers 4 and 5 with the 8-to-1 bank mux.
Figures that rest on the SRAM view are estimates.

Throughput
----------

Requirement 2 is that each LLR stream accepts data on at least 15 of every
16 cycles with both codewords at 256QAM while the decoder reads at full
rate. One codeword brings eight LLRs a cycle, half a word, so one block of
E LLRs streams in E/8 cycles and writes about E/16 words. The slice needs
one read-modify-write every two cycles, spread over its eight banks.

First transmissions. The decoder reads, and the drain moves, the words
that hold soft bits, D ≈ E/16 for each block. With both streams accepting
every cycle the decoder port and the drain port each need

    D0/(E0/8) + D1/(E1/8) words a cycle.

For the workload (codeword 0 at MCS 27 with D0 = 560 and E0 = 8,960,
codeword 1 at MCS 20 with D1 = 796 and E1 = 12,736), that is 0.5 + 0.5 =
1.00 words a cycle, the whole of each port. At 15 accepted cycles in 16
the ports are 94% busy, and the one cycle in 16 is all that is left for
descriptors, invalidates and conflicts between the drain and the decoder.

Fillers. Take both codewords repeating first transmissions at 256QAM, four
layers, TBS 11,272 and G 12,160, so C 2, K' 5,672, Zc 288, F 664 and E
6,080. The written span of each block is words 0 to 421 (positions 0 to
6,743). The fillers are positions 5,096 to 5,759, and words 319 to 359 hold
only fillers.

=================================  =================  ==================
Per pair of blocks (one each cw)   with filler words  without
=================================  =================  ==================
words per block                    422                381
words for the pair                 844                762
cycles the pair takes to stream    760                760
port load at 16 of 16              1.11               1.003
port load at 15 of 16 (811 cyc.)   1.04               0.94
=================================  =================  ==================

With filler words the ports could take only 760·16/844 = 14.4 accepted
cycles in 16, below the requirement. Leaving them out (decision 2) brings
the load to 0.94 at 15 of 16, but it is still above 1.0 at 16 of 16. The
requirement therefore also needs the streams to be held to 15 of 16 in a
steady pattern before the backlog of done slices grows: at full acceptance
the decoder and the drain fall 2 words behind every 760 cycles, done slices
pile up, and when no slice is free a stream stops for a whole drain, which
gives far fewer than 15 transfers in that window.

Pacing. An assignment that leaves fewer than two slices free or clearing
(one for each codeword's next block) holds its codeword to 15 beats in 16,
with one idle cycle in every 16, until a later assignment of that codeword
leaves two or more. A clearing slice is free within 256 cycles, so it
counts with the free ones. At 15 in 16 the decoder and the drain gain about
6% of each block time, which brings the filler case above to a port load of
0.94. Pacing holds only for blocks long enough to cover a slice's whole
turn (see Short blocks below).

Stream start. The FIFO must hold every beat that the stream offers between
a transport block's header and the first beat that a slice takes. With the
header transferred in cycle H, a free parser and slice 0 free, the start
runs as follows:

============  ===============================================================
Cycle         Step
============  ===============================================================
H             Header in the ingress skid register
H+1           Header into the FIFO, the parser starts
H+2 to H+16   Parse, one step a cycle. The splitter takes the header at H+2
H+17          Parse result; the splitter sets up block 0
H+18          Allocator grant; block start registered
H+19          Column stage; the first beat leaves the FIFO for the broadcast
H+20          The slice sees ``blk_valid``
H+21 to H+23  Block set-up: E/Qm, row step and row starts
H+24          Set-up done registered
H+25          ``llr_ready`` registered high in the slice
H+26          First beat taken by the slice
============  ===============================================================

The stream offers a beat in every cycle from H+1, so the FIFO holds 15
beats at H+17 and 20 at H+26, and peaks at 22 while the stages east of it
fill. A slice further east takes the first beat a cycle later for each
column, but its column also adds a spine stage, so the peak is the same in
every column. The one bounded delay of a start is the round robin between
the codewords: a block 0 whose header arrives in the same cycle as the
other codeword's block gets its grant at H+19, and its FIFO peaks at 23.
Back-to-back transport blocks bind harder than an idle start, and the
splitter loses no cycle at their boundary. We measured the depth with
scratch builds of the testbench's workload, modes and burst runs at other
depths (run fifo-23, on the RTL of ad9066d and 7082777):

=========  ==================  =================  ====================
Depth      llr_accept_min16    burst runs         filler_accept_min16
=========  ==================  =================  ====================
26         16                  16                 16
24         16                  16                 16
23         15                  15                 15
22         14, fails           14, fails          14, fails
=========  ==================  =================  ====================

The ingress FIFO is 26 beats deep, two beats more than the least depth at
which the workload, modes and burst runs keep 16 of 16, and three more
than the least that keeps the requirement's 15. Once a stream runs, the
FIFO keeps the beats that it gathered at the start, so the parse and set-up
of the next transport block overlap the previous block's tail. Later blocks of a transport block are set up one block ahead.

Late first grant. The allocator grants one block a cycle, so when both
codewords' headers arrive in the same cycle, one block 0 loses the round
robin and gets its slice a cycle after the other. Its slice takes the first
beat 27 cycles after the header instead of 26, and its FIFO fills to 23 of
the 26 beats. The burst run holds three slices with done blocks and frees
the other five, so that three are still free after both grants and the
pacing stays off. It checks ``late_grant_accept_min16`` against 15 and lets
the two blocks take any two of the free slices. The column makes no
difference to the fill, because a column further east adds a spine stage as
well as a cycle. At 23 beats the same start gives 15 and at 22 it gives 14.
The round robin delays a block by one cycle at most. A block 0 that finds
no slice free waits for one to finish its 256-cycle clear, or for a drain
or a last read to end, and every cycle of that wait is one more beat for
the FIFO, so no depth covers it. In the workload, modes and burst runs
every block 0 found a slice free, apart from the first block after a reset,
which waits for the slices' clear. Pacing kept them free, but nothing
guarantees it (review row TS-7). Requirement 2 is therefore met only while
a slice is free at each block 0, which needs the decoder to read at full
rate, as the requirement states, and the store to take the drain without
holding ``drain_ready`` low for long.

Short blocks. A block holds its slice through its set-up, stream, span
finish, the decoder's reads and the drain, the clear of its span's rows,
and the trip of its end at the drain port back to the allocator. Several
rules keep this turn short:

* The clear takes only the rows of the block's soft-bit span, so a 96-beat
  block at rv0 (48 words) clears in 6 cycles instead of 256.
* The span unit starts once the last LLR has left the position stage and
  the load has ended, and finds the span while the combiner writes the
  block's last words. The block is done when both have finished.
* A slice enters the done order in the cycle its done reaches the top, and
  the descriptor register takes its span at once while no other descriptor
  waits.
* The drain arbiter names the next block while the current one streams,
  and a column lets the next message go as soon as the current message's
  end has passed it, so drain messages follow each other with no idle
  cycle. At 96 beats two blocks and their two invalidates take 98 of every
  102 cycles of the port.
* The allocator takes the slice's free state and its drain end from the
  westmost column stage, beside it, and gives the slice again in the cycle
  in which it sees both.
* Set-up ends with the second of four pairs of row starts, 6 cycles after
  ``blk_valid``, and the other two pairs load while the first beat travels
  to the position generators.
* A slice raises ``st_done`` up to three cycles before its done state,
  once the span unit has finished and the last words are in the last two
  stages of the bank pipeline, so the descriptor and the drain arbiter see
  the block sooner. The slice answers reads from the second cycle after
  ``st_done`` rises, and at the top the first read comes in the fifth
  (Interface of the soft-bit combining buffer, section Slice ports).

For one-block transport blocks of 96 beats on both codewords (TBS 8,424,
four layers, G 768) the burst run reads 16 of 16 at 16 and at 8 lanes,
since eight slices allow a turn of about 408 cycles at two blocks every
102 and a block needs less than 200.

One-block transport blocks of 12 to 14 beats (G 96 with four layers, 104
with one, 112 with two) come at the parser's pace. Each codeword's header
transfers every 16.95 cycles on average, so eight slices allow a turn of
8 × 16.95 / 2 = 67.8 cycles. A slice that turns slower falls behind the
parsers, a queue of blocks waiting for slices builds over some 80
transport blocks, and the grants then follow the slices' free times, which
stalls the streams in bursts. The turn was taken with monitors bound into
the allocator of a scratch build of the throughput run (run turn-41, 350
turns of 12-beat blocks and 750 each of 13 and 14 beats, after the first
40), as the allocator sees each step:

==========================================  ===========  ===========  ===========
Cycles from the grant, 16 lanes / 8 lanes   12 beats     13 beats     14 beats
==========================================  ===========  ===========  ===========
``st_done`` seen, mean                      44.0 / 46.0  44.0 / 45.0  45.0 / 46.0
``st_free`` seen, mean                      63.0 / 64.0  63.8 / 64.3  64.3 / 64.8
slice can be given again, mean              65.2 / 66.2  65.8 / 66.3  66.3 / 66.8
slice can be given again, latest            68 / 68      68 / 68      68 / 68
==========================================  ===========  ===========  ===========

Every slice was given again 68 cycles after its previous grant, so the
parsers, not the slices, set every grant. The slices keep
ahead of the parsers by 1.5% (14 beats at 8 lanes) to 3.8% (12 beats at 16
lanes), and the throughput run of 200 or 400 transport blocks on each
codeword reads 12, 12 and 14 of 16 in the worst window for 12, 13 and 14
beats at both widths, at or above the parser's limits of 11, 12 and 13. At
8 lanes each word of such a block is written in two parts by two rows. Each
part of a new-data block without wrap is merged in one pass, and the issue
arbiter takes first a bank whose queue holds a second part behind its
head, so that the second write to the word waits less for the first.

Limit. A block with heavy repetition, E/Qm >= 2(Ncb − F'), takes 27 cycles
of set-up instead of 6. At the start of a transport block the 21 extra
cycles stall the stream, and the 15-of-16 figure of requirement 2 does not
cover that stall. The workload configurations repeat far less (E/Ncb about
0.71).

Retransmissions. A retransmission loads its prior span (at most one word a
cycle on the load port) and its soft-bit span S grows to cover both the prior and
the new positions, so the decoder, reading S words a block at one word a
cycle, sets the pace. With both codewords, each stream accepts at most

    2 / (S0/E0 + S1/E1) transfers in 16 cycles,

E/S for two equal codewords. For rv2 after rv0 in both workload
configurations, S0 = 788 (the whole buffer of 789 words less one filler
word) and S1 = 1,120 (the whole buffer), so the bound is 11.37 transfers in
16 cycles. The load port needs 560 and 796 words per block, less than the
decoder, and the drain about E/16. The retransmission run computes the
bound from the spans and lengths of its own blocks and reports its figure
against it.

Once a run of retransmissions lets the load fall behind the rows, every
later prior word meets a written word and takes a read-modify-write slot,
so the slots must take a prior word every cycle, the load port's rate. The
combiner's arbiter sees the two slots beside the bank queue heads, and each
slot turns over in two cycles, so the loads keep up with the rows at 16
lanes. Ten rv-2 retransmissions of the aligned burst after ten new-data
ones (S 512, so the bound is 16) keep 15 of 16 in the throughput run.

At 8 combiner lanes a combined word takes the combiner two cycles, and
without the rules of section Prior words and the direct load write a run of
retransmissions falls behind on its loads. During a block's stream its own
rows fill about 1,024 of the 1,085 cycles, the store answers requests in
order, so every later block's prior words arrive after their rows, and at
two combiner cycles a slot word the loads run at half a word a cycle where
both codewords need 0.94. Below 16 lanes a row word over a word that the
load has not reached is therefore merged in one pass, and a slot word adds
its upper half on lanes of its own in one pass, so that a late prior word
costs the combiner two one-pass ops, as at 16 lanes, and the slots take a
word a cycle. With the aligned burst all eight rows' words meet in one bank
at once, and a slot's write-back there held the rows back for up to seven
cycles, so a slot also keeps off the words and the banks that the rows
still have to issue. Ten rv-2 retransmissions of the aligned burst then
keep 15 of 16 at 8 and at 12 lanes, as at 16.

Requirement 2 holds for retransmissions where 2/(S0/E0 + S1/E1) is 16 or
more. Below that, each stream keeps at least 15/16 of that bound on average
over the transport block. An aligned burst sent again at the same
redundancy version (S = E/16, bound 16) is therefore held to 15 in every 16
cycles.

Floorplans
----------

The slice, first estimate (replaced by the first synthesis): eight
16.72 × 42.0 um SRAMs are 5,618 um², and 22,000 cells are about 2,400 um².
At 52% utilization that is 15,419 um², which at 1.6:1 gives a core of about
157 × 98 um. The SRAMs stand in four columns of two, flush with the north and
east edges. Their pins are on one side on M4, so the columns face each other
in pairs (MY on the left, R0 on the right) across a 12 um channel that holds
those four banks' address, data and read registers. The macro block is 4 ×
16.72 + 2 × 12 = 91 um wide and 84 um tall. That leaves 66 um at the west
for ingress, steering, coalescers and the combiner, next to their inputs,
and a 14 um band along the south edge for the traffic from the combiner to
the banks and from the banks to the east pins.

Pins on the west and east edges sit at their south ends, next to the top's
spine, on M4 and M6, because the SRAMs block M1 to M4 above the band. In the
14 um band M4 (48 nm pitch) gives 145 pins at every second track and M6
(64 nm) 109, 254 in all, against 207 east pins (read port 79, drain 78,
state 50). The 242 west pins have the whole 98 um edge. Settings, scan,
clock and reset (133 pins) are on the north edge.

The top: two rows of four slices. The north row is placed R0 and the south
row MX, so the pins of both rows face a 40 um spine between them. The
vertical channels between slices are 12 um, plain, for power and routing.
Each carries about 360 wires from the spine to one slice's east pins and the
next slice's west pins. On M3, M5 and M7 (36, 48 and 64 nm) a 12 um channel
has 333 + 250 + 187 = 770 tracks, about 580 of them usable. The spine is a
logic region with the distribution and collection pipeline and about 470
east-west wires. A 20 um column at the west edge holds ingress and
segmentation, a 24 um column at the east edge holds the read and drain
ports, and north and south margins of 8 um carry APB, settings and scan
wiring. The first estimate, with a 24 um spine and 157 × 98 um slices, was
708 × 236 um. The slice came out at 162.4 × 101.5 um and the west column at
64 um, and a 24 um spine overflowed at global route by about 99,000 tracks,
every one of them in the spine, where the horizontal layers ran at up to
160% of their capacity (top-25). The spine is therefore 40 um, and with the
margins at their least 8 um the die is 777.1 × 259.0 um at 3:1 (top-26).
Over the slices the top can route only on M7, which is vertical, so every
east-west top wire runs in the spine or the margins.

The channels have no placement rows: the rows stop 6 um short of each
slice's west and east edge, half the channel, so the placer and its repair
cannot put cells there. The slices' settings pins are on their outer edges
(the north edge of the north row and the south edge of the south row), so
the settings run from the middle of the spine to the margins and along
them. Note that each slice's 207 east pins and 242 west pins
enter the channels within about 22 um of the spine, so the channel mouths
stay the busiest places of the top whatever the spine carries.

=======  ========================  ===================  ========================
Level    West edge                 East edge            North edge
=======  ========================  ===================  ========================
slice    blk, llr, load            rd, drain, st        cfg, scan, clk, rst_n
top      llr0, llr1, load          dec, drain           apb, clocks, resets, scan
=======  ========================  ===================  ========================

The slice routes on M1 to M6 and the top on M1 to M7. M8 and M9 carry power.

Spare cells
^^^^^^^^^^^

Both levels carry groups of spare cells, so that a small logic fix found
after hand-off can be made in metal alone. For the slice this matters most,
because a change of its base layers would be a new hard macro under all
eight copies. Every group holds the same twelve cells of the kit's RVT
library, set in two rows of six.

==============  =====  =========================================================
Cell            Count  Use
==============  =====  =========================================================
TIELOx1         1      holds every input of the group at 0
INVx1           2      inverters, and the select inverter of the mux
NAND2x1         2
NOR2x1          2
AOI21x1         1
OAI21x1         1
AO22x1          1      two-to-one mux with one inverter (the kit has no mux cell)
SDFHx1          2      scan flops
==============  =====  =========================================================

The gates' outputs are open and their inputs wait on the tie cell. Gates and
ties are dont_touch, so that repair neither uses nor removes them. The flops
are not, because the tree builder stops on a dont_touch flop. Each spare is
named ``spare_g<nn>_<cell>`` (for example ``spare_g07_nand1``), and the tie
net is ``spare_g<nn>_low``, so an ECO script finds them with
``get_cells spare_g*``.

A late fix most often touches control logic, so the groups are placed by
the control registers, which the flow finds by name. In the slice these are
the set-up, tracker, load slots, bank queues, word issue, the combiner's
command and pick registers and the read and drain ports. At the top they
are the parsers, splitters, allocator, load and read units and the APB and
configuration registers.

The distance rule comes from the slow corner's wire. A fix that adds one
gate pays the gate and the wire to its group and back, and we allow that a
tenth of the period (94 ps). The slowest cell of the group is the AO22x1.
At SS with a 40 ps input slew and one gate input as its load, it takes
90.5 ps with 2d of signal wire (32 ohm and 0.17 fF a micron) at d = 20 um,
plus 5.7 ps of wire delay, 96 ps in all, and 93.5 ps at 19 um. The NAND2x1
takes 29 ps into one pin and 79 ps at 20 um. So every control register must
have every cell of a group within 19 um, measured Manhattan between cell
centres after legalization, and the floorplan check holds both placed
layouts to that (``spares/reach``).

The spare stage (``flow/spare_cells.tcl``) runs once global placement and
its repairs are done and before detailed placement, so that the clock tree
sees the flops. It lays candidate spots on a 5 um grid over the placement
rows, which leave out the SRAMs, the slices and the channels between
slices, so no group stands in a channel or on a macro. For each clock it
then picks spots greedily, each time the one that reaches the most control
registers of that clock not yet reached, weighted against spots where the
cells around already fill much of the rows (the weight is 1.2 less the
local density over 15 × 15 um). A spot reaches 15 um, the rule's 19 um less
4 um for the group's own extent (about 3.1 × 0.54 um) and the legalizer's
moves. In the placed layouts every spare's origin ended within 2.8 um of
its spot. A register that global placement left over a macro gets the spot
nearest to it, since the legalizer moves it out to the rows there, and two
groups can then share a spot. The group's cells are set on the spot's row and the row above, centred on the
spot, and the detailed placer legalizes them with the rest.

The count follows from the rule. In slice-18 the slice's 2,362 control
registers need 33 groups (396 cells, 1.1% of its 34,696 synthesized
cells), and in top-63 the top's 4,491 need 59 (708 cells, 1.6% of its own
43,453). The starting figure of 1% was not a bound, since fewer groups
would leave registers out of reach. In the slice, 16 groups stand in the
west part with the ingress, steering and set-up logic, 11 in the south
band by the bank queues and the combiner, and 6 in the SRAM channels by
the read and drain ports. At the top, 43 are in the west column by the
parsers, splitters, allocator and load unit (some of them on the APB clock,
by the APB registers at its north end), 11 in the spine and 5 in the east
column by the read unit. The integration notes list them (section Spare
cells).

Each spare flop is clocked from the root of its group's clock (``clk``, or
``pclk`` for the APB groups), so a fix can give it any enable through its D
input. It sits on a scan chain of its clock: it is spliced into the chain
link nearest its group, and its scan enable comes from that link's flop. A
fix that takes a spare flop into use then keeps full scan without a new
stitch, and shift tests the spares' own flops too. The longest chain is
549 flops in slice-18 and 542 in top-63, under the limit of 600.

The spares are counted apart from the logic. The outlines come from the
synthesized cells at the starting utilization, so they did not change, and
the floorplan check counts only the synthesized instances for it. The
placed density and the placement check see the spares as placed cells
(about 54 um² in the slice and 85 um² at the top). ``make cell-counts``
counts them apart from the derived sizes. Power and IR drop include them.
The gates are static, so they add leakage only, and the flops add their
clock pins' power.

A metal-only fix reaches each group from the routing layers. Every spare's
pins are on M1, inside the cell, as every other cell's, and the tie nets
are routed from M2 up. A fix cuts the tie wire at the pins that it needs and
routes new wires and vias from M2 up, leaving the cells, the rows and M1 as
they are. The integration notes list the groups by region.

Clocking and scan
-----------------

Clock gates sit behind the ``clock_gate`` wrapper around the kit's ICG cell,
with the test enable on ``scan_en``. Synchronizers and SRAMs also sit behind
wrappers (``sync_2ff``, ``sram_256x64``).

At the top, registers that keep their value under an enable are written
through clock gates instead of a hold mux: the elastic stages, the ingress
FIFO's entries, the parser's phase registers and dividers, the splitter's
copy of the parse result, the allocator's block start, record and tags,
the load request queue, the descriptor register and the drain's record
tables. Their enables come from registers. The APB registers keep their
hold muxes, because their write enables come from the APB ports.

The kit's flops have only an inverted output, so a register that hands its
value straight to another register needs an inverter between them. In the
top's long and wide register chains the RTL therefore stores the
complement in every other register, and the inversions cancel. These
registers are the block starts and records in even columns
(``start_stored``, ``record_stored``), the drain's record tables, the column
read word, the read unit's level copy and response register, and the APB
side's held and status copies (names ending in ``_inverted``). Read
directly, each of them gives the complement of its value. Each slice's clock tree is built
in the slice, with an insertion delay of about 256 ps at the slow corner.

The top's core and APB trees are grown by the tree builder once placement
is done, on M5 to M7. The units' placement guides serve global placement
and end before detailed placement, because the buffers that the repairs and
the tree add belong to no guide: with the guides in force, the detailed
placer moved each of them out of the guides to the nearest free rows, up to
200 um from its loads. Under the trunk of large buffers along the spine
that the top had until top-32, this gave leaf nets of 243 ps slew and local
trees 170 ps apart. Setup is repaired once before detailed placement, on the
global placement with ideal clocks. The builder balances each slice's clock
pin by the insertion delay of the slice's timing view, so the pin sees the
clock about that much ahead of the top's registers. Flat timing across the
hierarchy is checked by the project's own script.

Scan is full, with chains of at most 600 flops and one clock domain each. A
slice has 12 chains (up to 7,200 flops). The top passes each slice chain to
its own port pair (``scan_in[12s+c]``) and adds 27 chains of its own, so the
scan ports are 123 bits wide. Bits 96 to 121 are the top's chains on clk and
bit 122 its chain on pclk. At top-37 the top's own logic had 15,094 flops
on clk and 462 on pclk, and 25 clk chains gave one of 604, so it has 26.
At top-63 it has 14,313 scan flops, 118 of them spare flops, and its longest
chain is 542. Shift runs at 100 MHz.

Power
-----

The slice grid uses the stock rails and straps up to M6, with its power pins
on M6. The top's grid is M8 and M9 straps of 1.6 um every 5.4 um, joined
to the slices' M6 through M7 straps of 0.544 um every 5.4 um, and is fed
from flip-chip bumps on a 50 um pitch per rail, which the sign-off command
takes as power sources (each bump's 16 um pad on every M9 strap of its rail
that it covers). Static IR drop is limited to 3% on VDD and
on VSS. The drops of the two levels add, so the budget is split: 1% (6.3 mV)
inside the slice and 2% (12.6 mV) in the top. Each SRAM counts 1.2 mW, so a
slice's SRAMs draw 15 mA and all 64 draw 122 mA at 0.63 V.

SLVT cells are at most 25% of the cells at each level.

The power of the sustained workload is measured by ``make power``. The
testbench's workload run (``+test=workload``) is simulated again with SAIF
tracing, and the toggle count and high time of every register bit and input
are set on the routed netlist of each level by register name. Each of the
eight slice instances of the simulation gets its own activity on the one
slice layout. OpenSTA propagates activity from those pins through the logic
to every other net, and an input that the simulation does not cover would
toggle at 0.1 of the clock with a duty of 0.5. Power is then reported on the
routed layouts with their SPEF at the typical corner in the func mode. The
SRAM row is 1.2 mW for each macro that the run enabled (all 64 do), and it
replaces the figure of the SRAM's Liberty view, whose internal power is a
placeholder of the memory model. The slices are timing models at the top,
so the top's row holds its own cells only.

.. include:: generated/power.rst

The SRAM figures, and the total that holds them, are estimates. The IR-drop
analysis of the sign-off runs so-7 took more than this. The slice's run
counted each SRAM at its Liberty figure plus 1.2 mW, 40.06 mW a slice in
all, and the top's run took its own cells at 24.4 mW and the eight slices
at 40.06 mW each (344.8 mW), on the same workload at TT. The drop was 1.52%
on VDD and 1.59% on VSS at the top, and 0.52% and 0.50% in the slice, so
the grid keeps its limits with that margin. The workload sets no activity
on the spare flops (118 at the top, 66 in each slice), since the RTL has
none, and their data pins hold the tie's constant.

The slice's own power and IR-drop runs take their activity from the
testbench's workload run with the slice standing as ``u_slice0``, which is
the busiest of the eight in the table above (16.8 mW, against 13.5 to
16.5 mW for the others), and the top counts every copy at that figure. The
slice's own testbench has no workload run, so it gives no power figure.

Kit set-up
----------

The kit set-up script copies the ASAP7 platform to a folder under build/ and
leaves out every view of the withdrawn fakeram_256x128 (LEF, Liberty, GDS,
Verilog). Every flow step reads that copy, so any instance of the withdrawn
macro fails the build. A test instantiates it in a small wrapper and expects
synthesis against the copy to fail.

Verification
------------

The reference model and its vectors come first. The self-checking top-level
testbench is written from this specification and the interface document by
someone other than the RTL's author, with its own scoreboard, and tests the
slices where they stand. Its sign-off runs are workload, retx, modes, wrap,
rows, burst, errors, stalls, reset_core, reset_apb, reset_both and apb, and
``make bench`` runs all twelve in the simulator. ``make bench
BENCH_LANES=8`` builds the bench with 8 combiner lanes and runs the same
twelve. Two more runs, throughput and combiner, hold the cases of
requirement 2 that this RTL does not meet (see below). They are not in the
sign-off list, and ``make bench-throughput`` runs throughput at 16 lanes and
both runs at 8 lanes. Failure messages are printed by case, the first three
of each kind, so that a flood of one mismatch cannot hide the first message
of a later case.
The workload run prints ``FIGURE llr_accept_min16`` and
``FIGURE read_latency_max``, and the acceptance figures of the other runs
are listed below. A figure ending in ``_min16`` is the fewest transfers on
either stream in 16 cycles of held valid over its phase, and one ending in
``_mean16`` the lower of the two streams' transfers in 16 valid cycles on
average over the phase. The last three protocol decisions are checked
at the ports within those runs. In reset_core two core resets come while a flush and a
load request are unanswered, so the next flush must carry count 1 and every
beat up to its answer must be dropped. The same run resets the core while
the store holds off an invalidate, and 10 cycles after a header is accepted,
and the next retransmission of each pair that lost its invalidate must then
be taken as new data. In retx and errors a retransmission follows its first
transmission at once, while the first block's drain or its last read is held
back (the latter ended by a RELEASE). Its load request must not leave before
the slice's clear could have ended, counted from the moment the slice is let
go, less 16 cycles for the stages between the slice and the ports, and a
later request must leave after it. In retx the slice is let go when the
drain's last word leaves the port. The first block there (TBS 3,816 on BG2,
G 4,096) holds soft bits in words 0 to 256, so its slice clears 33 rows and
the request may leave 17 cycles after that word at the earliest. In errors
the slice is let go by the RELEASE write, after which it clears all 256
rows, so the request may leave 240 cycles after the write at the earliest.

The retransmission run starts the HARQ store with the rv0 soft bits of the
workload's first blocks (twelve of MCS 27, nine of MCS 20) and sends rv2 of
them on both codewords. It prints ``retx_accept_bound16``, the bound of
section Throughput from the spans and lengths of its blocks, and judges
``retx_accept_mean16`` against it. It also prints ``retx_paced_mean16``,
the two streams' mean weighted as in the bound from the first time a stream
is held off for 16 cycles until either stream ends, and fails if that part
is shorter than 1,000 cycles, since the bound is a long-run rate that holds
only once no slice is free. Because the read-modify-write slots take a
prior word every cycle, the loads keep up with the streams, and ten and
seven blocks end before every slice is taken (0 paced cycles). Twelve and
nine are the fewest that pace the streams for long enough (1,795 cycles),
and twelve and eight give only 304.

The modes run sends the transport block of the Fillers example (TBS
11,272, G 12,160) on both codewords from ``tests/cases/filler_span.hex``.
The bench checks each block's parameters, spans, drain order and words
against the vectors, that each drain leaves out words 319 to 359, and
through its decoder that the descriptor gives K 6,336 and F 664. The run
ends with sixteen one-block transport blocks at rv 1 to 3 with TBS_LBRM
2,792, which clips Ncb to 4,188, and their Zc take one lifting size of
every base on each base graph (64 to 120 on BG1, 128 to 240 on BG2), since
the parser's k0 division has a reciprocal for each odd part of Zc.

Acceptance beyond the workload
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A phase of first transmissions at 256QAM on both codewords fails its run
below 15, or below the parser's limit for transport blocks of 12 to 14
beats. A retransmission
phase at 256QAM on both codewords is judged against the decoder's bound
B = 2/(S0/E0 + S1/E1) of section Throughput, which the bench takes from
block 0 on each codeword and prints as the phase's ``_bound16`` figure.
Where B is 16 or more the phase's ``_min16`` figure must be at least 15, as
for new data. Below 16 each stream must keep at least 15/16 of B on average
over the phase (its ``_mean16`` figure). In every phase below the decoder
reads in every cycle, and the store answers each load request within two
cycles and takes every drain beat. Each run prints a judged figure with its
limit and fails on a shortfall.

Short transport blocks are paced by the header parser rather than by the
slices. The parser holds each header for 17 cycles (the stream start table
under Throughput), so a stream can send n data beats in 17 cycles, 16n/17
in 16, and the limit is the integer part: 11 for 12 beats, 12 for 13 and
13 for 14. The figure counts every transfer of the stream, the header beat
too, so a stream at the parser's pace reads about (n + 1)·16/17, and the
limit leaves about one beat in hand.

The sign-off runs judge these phases, and they pass at 16 and at 8 lanes:

================================  ==========================================  ==============
Figure                            Phase                                       Judged
================================  ==========================================  ==============
``llr_accept_min16``              workload: the sustained workload of         at least 15
                                  section Throughput on both codewords
``burst_accept_min16``            burst: the aligned burst as new data on     at least 15
                                  both codewords (TBS 8,424 on BG1, rv2, E
                                  8,192), three transport blocks each
``burst_repeat_accept_min16``     burst: new data with E > Ncb on both        at least 15
                                  codewords (TBS 8,424 on BG1, one layer, G
                                  50,688, so E is twice Ncb = 25,344 and
                                  every word is a read-modify-write), one
                                  transport block each
``burst_retx_accept_mean16``      burst: the aligned burst at rv2 after rv0,  at least 15/16
                                  two blocks on each codeword, each with      of B (5.89)
                                  its 512 prior words offered at full rate
                                  (S 1,304, so B is 6.28)
``late_grant_accept_min16``       burst: headers of the same first            at least 15
                                  transmission at 256QAM on both codewords
                                  in one cycle (TBS 8,424, four layers, G
                                  6,080), with three slices held by done
                                  blocks and five free, so that the pacing
                                  stays off
``one_block_accept_min16``        burst: new-data transport blocks of one     at least 15
                                  block back to back on both codewords
                                  (TBS 8,424 on BG1, four layers, rv0, G
                                  768, so 96 beats), processes 0 to 15 in
                                  turn, 32 each, once every slice is free
``filler_accept_min16``           modes: the Fillers transport block twenty   at least 15
                                  times back to back on both codewords, read
                                  at full rate by a decoder that leaves out
                                  the filler words (decision 2)
``retx_accept_mean16``            retx: rv2 after rv0 of the workload's       at least 15/16
                                  first blocks (B 11.36)                      of B (10.65)
================================  ==========================================  ==============

In the burst run's phase at rv2 after rv0 fewer than eight blocks are in
flight, so no stream waits for a slice and the figure shows the slice's own
rate at the burst. The run also prints the share of offered load beats
taken.

The throughput and combiner runs judge the phases below, by the same rules,
and the RTL meets every one. The throughput run goes at 16 and at 8 lanes,
the combiner run at 8 lanes only (``make bench-throughput``). With
``BENCH_LANES=12`` both runs pass at 12 lanes as well.

================================  ========================================  ===========  =================
Figure                            Phase                                     Judged       This RTL (16, 8)
================================  ========================================  ===========  =================
``twelve_beat_accept_min16``      throughput: new-data transport blocks     at least 11  met
                                  of one block back to back on both
                                  codewords (TBS 8,424 on BG1, four
                                  layers, rv0, G 96, so 12 beats),
                                  processes 0 to 15 in turn, 200 each
``thirteen_beat_accept_min16``    throughput: the same with one layer and   at least 12  met
                                  G 104 (13 beats), 400 each
``fourteen_beat_accept_min16``    throughput: the same with two layers and  at least 13  met
                                  G 112 (14 beats), 400 each
``burst_run_accept_min16``        throughput: the aligned burst as new      at least 15  met
                                  data, ten transport blocks on each
                                  codeword
``burst_run_retx_accept_min16``   throughput: the same ten again at rv2     at least 15  met
                                  (S 512, so B is 16)
``repeat_run_accept_min16``       combiner: TBS 8,424 on BG1, one layer,    at least 15  met at 8
                                  rv2, G 50,688 as new data, three
                                  transport blocks on each codeword
``repeat_run_retx_accept_min16``  combiner: the same three again at rv2     at least 15  met at 8
                                  (S 1,584, so B is 32)
``burst_pair_accept_min16``       combiner: the aligned burst as new        at least 15  met at 8
                                  data, one transport block on each
                                  codeword
``burst_pair_retx_accept_min16``  combiner: the same again at rv2 (B 16)    at least 15  met at 8
================================  ========================================  ===========  =================

Load path cases
^^^^^^^^^^^^^^^

These cases drive the slice's load path where a prior word can meet the LLRs
or a cut. Each compares the decoder's reads and the drain with the reference
model, through the vectors or through the scoreboard.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Run and phase
     - Check
   * - Load from word 0 with the first LLR beats
     - retx sends block 0 of the MCS 27 workload at rv2 after rv0
       (``block_load_front.hex``) 14 times. Row 6 starts at position 269 in
       word 16 and fills word 17 from its 4th to its 19th LLR. The LLRs are
       held back after the header or the load after its request, so that word
       17 reaches the slice from before the block's first LLR beat to about
       25 cycles after it, whether the slice takes a load beat every cycle or
       every second cycle.
     - The decoder reads all 789 words and the drain its 561, against the
       vectors.
   * - Word W-1 loaded with codes past Ncb
     - modes sends ``block_tail.hex`` (BG2, TBS 256, rv3, Ncb 1,800). Word 112
       comes first in the load, with codes in lanes 8 to 15 (positions 1,800
       to 1,807) as well as in its own eight.
     - Lanes 8 to 15 of word 112 read and drain as zero, and its other
       lanes match the vectors.
   * - Core reset with prior words taken and not yet written
     - errors sends a retransmission at rv0 (TBS 8,424 on BG1, Qm 2, one
       layer, G 20,000) and the store starts its 1,250 prior words 1,200
       cycles after the request. Row 0 has then combined words 0 to about
       300, so each of those prior words needs a read-modify-write beside the
       rows' own, and the slice takes about one load beat in two until the
       load passes row 0 near word 600. The core is reset after 200 load
       beats, in a cycle in which ``load_ready`` holds a beat off. The case
       fails if no beat is held off before the load ends.
     - New data then goes to all eight slices, and each slice's decoder
       reads include every word that the load delivered in the 64 cycles
       before the reset. No LLR of the new blocks is written there, so every
       such word must read zero.
   * - RELEASE with prior words taken and not yet written
     - errors repeats the case with a RELEASE of the busy slice (found in
       STATUS) in place of the reset. The RELEASE reaches the slice through
       the settings crossing some tens of cycles after the write, while the
       load is still behind row 0.
     - The reads of the row above, over every word delivered from 64 cycles
       before the RELEASE write to 400 cycles after it. STALE must rise by at
       least 1 and at most the load's length.
   * - Eight load requests open and a RELEASE
     - errors holds back the store's answers and sends nine retransmissions
       (BG2, TBS 256, rv1) on codeword 0. The first eight take every slice,
       the first one's slice is released, and the ninth may take it after
       its clear. The answers then come.
     - Every request leaves once and in assignment order, every block but
       the released one is read and drained against the scoreboard, and
       STALE rises by the released block's answer.
   * - A ``load_empty`` beat that carries codes
     - errors sends two retransmissions (BG2, TBS 256, rv1, written span
       words 29 to 91) that the store answers with ``load_empty``, with
       ``load_data`` 0x7F7F7F7F7F7F7F7F at word 40 and at word 100.
     - The decoder reads every word, which must hold the LLRs alone, and
       the descriptor's span must be the written span.

The load case from word 0 cannot keep a bank busy from the ports at the
moment word 17 arrives, because no other word of this block falls in its
bank (bank 3) then. The timing of a decision in the load path against a bank
conflict is left to the bank read-modify-write model.

The top takes a slice's read data only with ``rd_rsp_valid`` and zeroes
``dec_rsp_data`` with ``dec_rsp_err``, so the zero data rule of the slice's
read port (Interface of the soft-bit combining buffer, section Slice ports)
cannot be seen at the top's ports. A second testbench, ``harq_slice_tb``,
therefore drives one slice at its own ports and checks that rule in every
cycle after reset. It also checks the read response 4 cycles after the
request, ``st_free`` at the end of each clear (256 cycles after a reset or
a release, and after a done block one cycle for each row that the clear rule
of the slice ports gives for the soft-bit span that the slice reports), the
6-cycle set-up, a read in the second cycle after ``st_done`` rises, which
must be answered with data, the first drain word no later than seven cycles
after ``st_done`` (exactly seven in the stacked run's new-data blocks, whose
combining ends after the span unit), and the reads, drain and spans of small BG2 blocks (TBS 256,
Ncb 1,800) against the reference functions of the top's testbench. The
blocks are new data at Qm 2 and 4, a retransmission at Qm 6 answered with ``load_empty``,
retransmissions at Qm 8 and 2 whose prior words come before, beside and after
the LLRs, and a forced release once the first prior words are taken. Two
new-data blocks at TBS 24 and rv 3 (Ncb − F' 320, Qm 2 and 4, E/Qm 600) start
every row at an odd rank, so that each wraps inside a beat with one or three
entries left and then reaches the end of the buffer a second time; only the
last LLR on each position is nonzero there. A third such block, at Qm 8
and E/Qm 372, starts row 7 at rank 315, so that the row wraps after five
LLRs and passes rank 319 a second time 320 LLRs later. Twelve further blocks at
Qm 8 (rv 2, E 1,096) hold the load back until the last row's final word is on
its way to the combiner, so that this word waits in a read-modify-write slot
with the other slot full or free while the untouched word 19 in its bank heads
the direct queue, and a direct write that met the slot's read would be seen in
the read and drain of word 12. A third run
(``+case=stacked``) begins with two aligned bursts (TBS 8,424 on BG1,
Qm 8, E 8,192, rv 2, TBS_LBRM 11,000, no fillers) of new data at full rate,
whose rows end in full words that are written without a read. In such a
block ``st_done`` rises 20 cycles after the last LLR beat, and the
testbench holds every new-data block at Qm 8 without wrap (E + F' at most
Ncb) to at most 20 cycles. The run then sets E/Qm to Ncb − F' at Qm 8, so that all eight rows
walk the same positions and each word takes eight read-modify-writes in turn.
Its blocks are new data and retransmissions at Ncb 1,617, 928 and 1,800, set
through TBS_LBRM. They fill bank queues and hold rows back on them, which the
two other runs never do, and send several hundred held rows' words through
the spare word. Every LLR after the first on a position is zero in that run,
because code 0 leaves a code unchanged and the result then does not depend on
the order of the contributions. A stacked block writes every word but the
fillers' own, so its span starts after them, wraps past W and is cleared in
256 rows. The run then sends a block at Ncb 1,800 (E 1,000, words 0 to 67)
and its retransmission at Ncb 384 (TBS_LBRM 256), whose load puts 44 of those
words at or above its W of 24, and the slice must then clear all 256 rows and
the next block must read zero outside its span and drain only its own words.
The two other runs must each end at least one block with a clear of its span
rows alone. Three more runs drive prior words against the rows below 16
lanes. ``+case=pause`` stops the LLRs after some beats of a retransmission
and sends them again only once half of its load has been taken, so the load
must go on while no LLR comes. ``+case=release_mid`` forces a release in
the middle of such a block and then runs a new-data block over the same
words. ``+case=trailing`` sends each load a few cycles behind the rows at
full rate, so that prior words meet row words as they issue. The six runs
count in the slice's sign-off beside the top's testbench, but not at a
release. ``make bench-slice BENCH_LANES=N`` runs them at N lanes, where the
stacked run's limit of 20 cycles from the last LLR beat to ``st_done``,
which holds at 16 lanes, is missed by one cycle at 8 and 12 lanes.

Some slice mutants change nothing that this document or the interface
document defines at the ports, so they get no test:

* The direct load write's select kept through a flush. The stray write lands
  in the first cycle of the clear, one cycle before the clear's own first
  write, and the clear then writes every word of every bank.
* Bit 6 of the tracker's ``wrapped`` set by a flush. Row 6 clears it when its
  start word is loaded, two cycles after the set-up, before any LLR reaches
  the position generators, and until then the bit can only call a word
  touched, which sends its prior word the slower way.
* The span unit's ``covered`` flag registered in every finish step except
  EXTENT, in place of EXTENT alone. E and Ncb − F' are fixed for the
  block, so the flag holds the same value when GAPS reads it.

One more moves a port by a few cycles, in timing that these documents leave
free, so it gets no test either:

* Bit 0 of the tracker's ``ahead_start`` stuck at 1. At the one rank 16
  below the fillers' start a row's frontier then ignores the filler skip
  (for TBS 256 on BG2, word 12 in place of word 18), which is still ahead of
  any LLR when a direct write lands, so no data changes. A prior word that
  the true rule calls touched then goes straight to its bank, so
  ``load_ready`` stays high in cycles where it would fall. The HARQ load section of the interface document
  lets ``load_ready`` fall on any beat, and the direct write's rule above
  only errs on the safe side, so a check would have to give ``load_ready``
  as a function of the LLRs taken, and would then fail a tighter tracker.

The spare word's order bit (``spare_first``) matters only if the spare word's
bank queue is still full in the cycle after its row's older word leaves
another bank, which needs that queue filled by the other rows' words, at Qm 8
only, while the row finishes its next word (the load slots no longer take
queue entries). No legal
stimulus that we found reaches it. The mutation check's own figures are in
the README.

Release, order and span cases
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

These cases follow the sign-off runs' own phases and are judged by the
scoreboard and the protocol monitor, besides the checks listed.

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Case
     - Run and phase
     - Check
   * - A slice given again while its last drain waits at the port
     - stalls holds seven slices with done blocks and lets the store take a
       drain beat on one cycle in 100. A block of 8 words runs in the eighth
       slice and a second block follows it there.
     - Both blocks drain in order, the slice is not given again before the
       first drain message has ended at the port, and every slice is free
       afterwards.
   * - A load request behind a drain at the port
     - stalls sends TBS 456 on BG2 (G 14) as new data, then rv2 and rv3
       back to back with ``drain_ready`` low.
     - The rv3 load request leaves only after the rv2 drain has transferred.
   * - New data twice on one process
     - stalls sends three pairs of new-data transport blocks of four to six
       blocks, reusing processes, with the decoder keeping each block 300
       cycles.
     - Every block of the older transport block drains before the newer
       one's invalidate.
   * - Drain messages back to back
     - stalls holds every slice with a drained block whose last read is
       held back and frees one slice at a time by RELEASE, so that seven
       blocks (TBS 256 on BG2, E 120 to 400, three of them new data) take
       slices 1, 5, 7, 0, 4, 3 and 2 in turn. ``drain_ready`` stays low
       until all seven are done and read, and then stays high.
     - ``drain_valid`` is high in every cycle from the first beat to the
       last block's last word, the blocks drain in the order in which they
       became done, and the run prints the pairs of consecutive slices. It
       fails unless some pair lies in one column, some has the second slice
       further west and some further east.
   * - RELEASE of a done slice before its drain
     - errors holds ``drain_ready`` low behind four done blocks and releases
       the slice of the codeword-0 block.
     - That block does not drain, the others do, and every slice is free
       after the clear.
   * - RELEASE of a combining slice
     - errors holds seven slices, pauses a 200-beat block after 20 beats in
       the eighth and releases it.
     - The stream goes on, and the next block in that slice holds only its
       own LLRs.
   * - RELEASE against a block start
     - errors writes RELEASE of the one free slice at a fixed phase of the
       settings loop and offers the header 32 to 16 cycles ahead of the
       transfer that carries it, in steps of 4.
     - Each block either runs or is abandoned, its stream goes on, and the
       next block takes that slice and holds only its own LLRs.
   * - Spans of blocks closed early, and k0 among fillers that reach Ncb
     - rows sends three blocks closed by ``llrN_last`` after 1 to 3 beats,
       and TBS 85 on BG2 at rv3 with TBS_LBRM 94, whose k0 falls among the
       fillers (Ncb 141).
     - Descriptor and drain spans 246+331, 15+45, 4+19 and 0+2, and the
       drained words.
   * - CTRL written while a header waits in the ingress
     - apb holds the decoder's reads so that a header (TBS 600, rv1) waits in
       the ingress, and writes CTRL 1 with TBS_LBRM 0 28 cycles after the
       header is accepted.
     - The header is processed with LBRM off and HDR_REJECT stays 0.
   * - Descriptors of slices 4 to 7 waiting while slices 0 to 3 become done
     - stalls holds ``dec_cb_ready`` low and the store's loads back, so four
       new-data blocks in slices 4 to 7 are done before four
       retransmissions in slices 0 to 3, twice, with four blocks between.
     - Every block is described exactly once.
   * - Load beats that answer no open request
     - stalls sends ten single-block retransmissions, and after each, with
       no request open, the store sends a last beat with each tag of the
       last eight block requests.
     - Each stray beat is dropped and counted in STALE, checked after every
       round.
   * - Invalidates on codeword 1 cut off by a core reset
     - reset_core holds the drain behind new-data headers on codeword 1,
       processes 5 and 6, resets the core, then sends retransmissions
       with ndi unchanged on processes 5, 6, 7 and 12.
     - Processes 5 and 6 are taken as new data (an invalidate, no load,
       ``drain_ndi`` high), and 7 and 12 load their prior soft bits.

The status crossing across a core reset alone cannot be seen in RTL
simulation at the ports, since its edges are ideal. A third testbench,
``harq_crossing_tb`` (``make bench-crossing``), therefore watches the
crossing's acknowledge and both status copies inside the top. It resets the
core alone 24 times, for 16 and for 19 cycles, 0 to 11 cycles after the core
takes a request, at two pclk phases. Each status bit may reach the APB flops
up to 943 ps late (the constraint's maximum delay), and a flop may settle
either way within 0.1 ns of its edge. The bench fails when the core loads a
new snapshot 21.14 ns or less after the reset clears its acknowledge (two
pclk edges after the last one that can still catch it), when an APB capture
falls within 943 ps plus the aperture after a load, or when the APB copy
differs from the core's 16 pclk cycles after the reset ends. On this RTL the
shortest margin is 30.2 ns.

Reset cases
^^^^^^^^^^^

Every reset that the bench applies is checked against the minimum lengths
of section Resets, power-up included, and reset_core, reset_apb and
reset_both each fail unless they apply a reset of exactly that length. The
reset monitor fails any core port that accepts or offers a transfer while
the core is in reset, and ``apb_ready`` while the APB domain is.
reset_both has five rounds in random traffic, one for each order of the
resets: the core reset alone, the APB reset alone, an APB reset inside a
core reset, and both at their minimum lengths in the two orders (rounds 0
to 4).

The settings crossing repeats its transfers without a request, and a core
reset stops the loop until the reset ends, so a sweep has to find the phase
of the loop from the ports. After a core reset ``llrN_ready`` stays low until the
core takes its first transfer, so its rise marks a transfer. The next
transfer starts 6 pclk cycles (about 60 clk cycles) later and ends 6 pclk
cycles after that, and the same handshake carries the settings to the core
and the status back to the APB side.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Case
     - Run and phase
     - Check
   * - Core reset alone in mid-traffic
     - reset_core resets the core during a retransmission whose load is half
       delivered and sends the transport block again. reset_both round 0
       resets it in random traffic on both codewords.
     - The scoreboard checks every later block. The flush, the STALE count
       and the cleared counters are checked at the ports.
   * - APB reset alone in mid-traffic
     - reset_apb resets the APB domain for 8 pclk cycles while both
       codewords stream. reset_both round 1 does the same in random traffic.
     - The registers read their reset values, the blocks in flight complete
       and the counters keep their values.
   * - An access in the first cycle after the core reset ends
     - reset_core offers a header on both codewords and a decoder read two
       cycles before the reset ends, reads CTRL right after it, and leaves a
       load beat of the cut answer waiting.
     - The headers wait for the settings and are combined as new data, the
       read is answered with ``dec_rsp_err``, the first load request is the
       flush and the stale beats count in STALE.
   * - An access in the first cycle after the APB reset ends
     - reset_apb starts an ID read in the first pclk cycle after every APB
       reset. reset_both rounds 1 and 3 also offer a header and a decoder
       read before the APB reset ends.
     - ID reads 0x48415101 without ``apb_slverr`` and the read-write
       registers read their reset values.
   * - Each reset alone at its minimum length
     - Every core reset of reset_core lasts 16 clk cycles and every APB
       reset of reset_apb lasts 8 pclk cycles.
     - The checks of the rows above and below, at that length.
   * - Both resets together at their minimum lengths
     - reset_both round 3 asserts both in the same pclk cycle, so the core
       reset ends first. Round 4 asserts the core reset in the last pclk
       cycle of the APB reset, so the APB reset ends first.
     - The block is in its power-up state. The registers read their reset
       values, the counters are zero, every slice is free and the next
       flush carries count 0.
   * - Both resets together with settings written before them
     - reset_both ends with eight steps. Each writes CTRL 1 and a small
       TBS_LBRM, asserts both resets in the same instant at their minimum
       lengths, at eight offsets from 0.5 to 9.1 ns after a rising pclk
       edge, and offers a header as early as the interface allows.
     - No ``llrN_ready`` is high before ``preset_n`` rises, both rise
       within 19 pclk cycles after it, and the header's descriptor carries
       the unlimited Ncb of the reset settings.
   * - From a random start state
     - reset_both starts from the simulator's random initial state (seed
       11) and powers up with both resets at their minimum lengths.
     - The run fails if every sampled output is 0 before the reset acts,
       since the start was then not random. All later checks must pass.
   * - Core reset in each clk cycle of a settings transfer
     - reset_core writes CTRL when ``llr0_ready`` rises and asserts the core
       reset 56 to 132 clk cycles later, one run of the loop for each cycle,
       which spans the transfer that carries the write.
     - A header offered in the first cycle after the reset is parsed with
       the written CTRL, which is more than the interface asks inside 16
       pclk cycles of the write. STATUS, read while that block runs, must
       show every slice but the header's own free. Seven free slices need
       the clear after the reset, so the status came back after it.
   * - APB reset in each pclk cycle of a settings transfer
     - reset_apb writes CTRL and asserts the APB reset 0 to 15 pclk cycles
       later, which spans the transfer that carries the write.
     - The registers read their reset values, a block is combined with the
       reset settings and every counter comes back through the status
       crossing with its value from before the reset.
   * - Power-up from an unknown state
     - The four-state simulation below runs reset_both and apb.
     - No control output is unknown after reset.
   * - Not covered
     - A core reset that ends while a CTRL write is still on its way to the
       core. With the reset asserted 0 or 2 cycles after ``llr0_ready`` rose,
       the header was parsed with the previous CTRL value.
     - The interface lets a header accepted within 16 pclk cycles of a CTRL
       write take either value, so both results are allowed. The scoreboard
       holds one expected value, so the sweep starts at 56 cycles, where
       this RTL always gives the written one.
   * - Not covered
     - A reset of one domain alone from a random start state.
     - The random start applies to the whole design, and only both resets
       together give a defined state.

A four-state simulation of the top runs reset_both and apb
from power-up and fails on any unknown control output after reset. The
slice life cycle and the bank read-modify-write pipeline are model-checked
as described in Protocol models. The results, and the review of the plan,
are kept in the design review record.

Run ``python3 -m model.harq_model --self-test`` to check the model against
the examples above and ``python3 -m model.harq_model --tbs T --g G ...`` to
print the blocks of one header.
