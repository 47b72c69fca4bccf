Protocol models
===============

Two Murphi models were checked before the RTL of the parts they cover: the
bank read-modify-write pipeline of a slice, cycle by cycle, and the life
cycle of a slice as messages between the top, the slices, the HARQ store
and the decoder. A third model steps the drain path cycle by cycle, and was
written when the drain arbiter began to overlap its messages. All three run
with rumur from ``make model`` (the script is ``murphi/run.sh``), outside
CI. A model that cannot be generated, compiled or finished within five
minutes fails the target.

Results
-------

=====================  =====================  ==========  ===========  ======
Run                    Size                   States      Time         Result
=====================  =====================  ==========  ===========  ======
slice_lifecycle        process reuse          2,982,081   216 s        pass
slice_lifecycle_pair   two codewords          1,122,471   55 s         pass
drain_order            three slices, script   259,136     13 s         pass
drain_order_release    three slices, RELEASE  262,914     11 s         pass
bank_rmw               collision size         77,830      3 s          pass
bank_rmw_burst16       aligned burst, 16      530         30 s         pass
bank_rmw_burst8        aligned burst, 8       539         29 s         pass
=====================  =====================  ==========  ===========  ======

The runs used rumur 2025.02.02 with two threads, and the C it writes was
compiled with ``gcc -O2 -mcx16``. The table is from the whole target at
commit 5b535a4, the last change to a model. The same target took 7 min 23 s
at the commit before it, about a quarter of that in compiling the
verifiers. The target includes one
run for each of the flush count, the lost-invalidate set, the load's wait
for older blocks, the allocator's hold on a slice until its drain message
has ended and the drain arbiter's two rules of section Drain order, each
with that rule turned off, and each of which must fail. The process reuse
run is the largest, at about 72% of its five-minute limit. The two-codeword script
sends two retransmissions and no new data, and never two transmissions of
one block, so its cover points for an early end of new data and for a load
held by a message at the port are left out. With two core resets it also
passes (2,524,946 states, 145 s), but that size is not part of the target.

Bank read-modify-write pipeline
-------------------------------

What is modelled
^^^^^^^^^^^^^^^^

The model (``murphi/bank_rmw.m``) steps every register of the combine path
once a cycle:

* the position generator of each interleaver row, one LLR per row per beat,
  so row j of the block takes LLR n = i*Qm + j at rank k0 + j*E/Qm + i,
  taken modulo Ncb;
* one double-buffered coalescer per row, with the codes, lane mask and word
  address of each buffer;
* one queue per bank, first in first out, whose entries are pointers: the
  row and buffer number, the address inside the bank and a direct-write
  flag;
* two load slots that hold touched prior words until the combiner takes
  them;
* the combiner's arbiter, which sees the queue heads and the two slots and
  grants one of them a cycle;
* the ops in flight, one a stage, from the bank read in the cycle after the
  grant to the write-back, with the combiner shared by all banks;
* the direct load path: a two-entry queue for the prior words from the
  load port, its head decided every cycle, and a write register that
  writes a decided word into its bank in the next cycle;
* the tracker of touched words: each row's start word, its frontier (the
  word of its next LLR) and its lap flag;
* the SRAM words, each soft bit carrying the set of contributions that
  have been added into it (the prior and one for each pass of the rows over
  the buffer, up to five).

Word w is in bank (w + w div 8) mod 8 at address w div 8, as in the plan.
The stalls and bypasses are the slice's and no others: the hazard hold of
queue heads and slots, the write without a read of a full new-data word,
the direct load write with its reserve against the slots, the single
combiner and the queue back-pressure on the LLR stream. The demapper and
the store may leave a cycle empty at any point in the small configuration.

Each run ends with these checks, and any assertion on the way fails it:

* every position holds exactly the contributions that rate matching and the
  load give it, none lost and none added twice;
* every position holds a value that some order of its contributions gives,
  from the cleared value zero, with the default quantizer;
* a word past ceil(Ncb/16) stays zero, and a write without a read only ever
  lands on a zero word;
* a direct load write lands only on a word for which no LLR has passed the
  rank register and which no coalescer buffer, queue entry, op in flight or
  soft bit holds anything of;
* a bank does one access a cycle, a write-back, a read or a direct load
  write;
* no two read-modify-writes of one word are in flight at once;
* whenever the tracker reports a word as untouched, that exact test holds;
* a prior word waits on the direct path for fewer than 40 cycles (255 in
  the aligned burst), and the direct path is empty when the block ends;
* no bank queue overflows, and the pipeline never stops while it holds
  work (the progress check), nor holds off a stream while it is idle.

Configurations
^^^^^^^^^^^^^^

======================  ===================  ======================================
Setting                 Collision size       Aligned burst
======================  ===================  ======================================
rows (Qm)               2                    8
banks x words           2 x 3                8 x 64
lanes a word            2                    16
coalescer buffers       2 a row              2 a row
bank queue depth        2                    8
direct queue            2                    2
load slots              2                    2
combiner                one grant a cycle    one grant a cycle, and at 8 lanes no
                                             combine in the cycle after one
write-back              5 cycles after the   5 cycles after the grant (16 lanes)
                        grant                or 6 (8 lanes)
stalls                  any cycle            none, every stream always valid
======================  ===================  ======================================

The collision size runs eight blocks. Each is chosen so that two
contributions meet in one word or position:

==  =======================================================================
#   Block
==  =======================================================================
0   new data, Ncb 8, E 8, aligned rows: every word is full and written
    without a read
1   new data, Ncb 8, E 6: the row boundary splits word 1 between the rows
2   new data with wrap, Ncb 7 (not a multiple of the word), k0 2, E 10:
    positions 2 to 4 take two LLRs, and the tail lane stays zero
3   retransmission, Ncb 8, E 6, load of all four words from word 1 at any
    time against the LLRs
4   retransmission with wrap, Ncb 6, E 8, load of words 0 to 2: positions
    0 and 1 take a prior and two LLRs
5   retransmission answered by an empty load, whose beat carries no word
6   retransmission with rows that pass the buffer end twice, Ncb 5, k0 4,
    E 20: at beat 6 row 0 has written word 1 while neither row's range
    from start word to frontier holds it, so only the lap flag keeps it
    touched
7   retransmission over six words, Ncb 12, k0 6, E 8, load of words 0 to 4:
    the rows touch words 0, 3 and 4, which share bank 0, so two of them can
    wait in the slots while the third heads the direct path
==  =======================================================================

The aligned burst places the eight rows 64 words apart, so that all eight
words of a beat group land in one bank in the same cycle (the plan's case,
BG1, Zc 384, rv2, E 8,192). Each row runs 160 LLRs, ten words and so ten
bursts in a row. Three blocks are run: new data (every word written
without a read), a retransmission with an empty load (every word read,
combined and written), and a retransmission whose load sends 64 prior words
at full rate from word 0 alongside the LLRs. The run prints
``llr_accept_min16`` for each block, and fails if a block without a load
drops below 15.

Runs
^^^^

``make model`` runs the collision size and the aligned burst at 16 and at
8 combiner lanes:

=================  ===============  ========  ======  ======
Run                Blocks           States    Time    Result
=================  ===============  ========  ======  ======
bank_rmw           0 to 7           77,830    3 s     pass
bank_rmw_burst16   aligned burst    530       29 s    pass
bank_rmw_burst8    aligned burst    539       29 s    pass
=================  ===============  ========  ======  ======

The times are the verifier's own, with rumur 2025.02.02 on two threads.
Generating and compiling each verifier takes about 12 s more, so the three
runs take about a minute and a half. Each state of the aligned burst is
about 12 kB. The collision size at 8 lanes also passes (85,169 states,
2 s), but that run is not part of ``make model``.

Each rule of the design is a constant at the top of the model. With any of
the correctness rules turned off, the collision size fails with the case
listed under Findings (B2 and B8 to B12). These runs are made by hand.

Bank queues and coalescer buffering
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

This part is written for the slice's bank queues. A slice has at most 7,200
flops (12 chains of at most 600), so a queue entry holds a pointer to the
waiting word and the word address, never a copy of the 64-bit word and its
mask. An entry is 13 bits: the direct-write flag, a flag for the spare word,
the row (3 bits) and the 8-bit address inside the bank. Prior words do not
enter the bank queues, because the combiner takes them from the load slots.

================================  ======================  ======================
Item                              Pointer entries         Copies of the word
================================  ======================  ======================
bank queues, 8 banks x 8 entries  832 (13 bits each)      5,632 (88 bits each)
coalescers, 8 rows x 2 buffers    1,488                   1,488
load slots, 2                     152                     152
combine and write registers       about 160               about 160
total                             about 2,630             about 7,430
================================  ======================  ======================

With copies the combine path alone would fill the slice, which is why the
queues hold pointers. The coalescer buffer stays allocated until the
combiner has read it, and it then returns to its row.

The aligned burst needs the following:

* Queue depth of at least Qm = 8 entries a bank. The eight rows finish
  their words in the same cycle, and the stream only takes the beat when
  every word of it has room. With 7 entries the model stops for good: the
  queue is empty, yet the beat never fits (the collision size shows the
  same with one entry and two rows). Eight entries never overflow in any
  run.
* A buffer issues in the cycle that it takes the last LLR for its word
  (the row's next position lies in another word, or the row has no more
  LLRs), and the entry can be granted from the next cycle.
* The buffer is freed when its op reads the codes, in the cycle after the
  grant.

With those rules, the figures below are measured on the ten bursts of
each block:

=====================================  ===========  ==========  ===========
Block, aligned burst                   Combiner     Buffers     min16
=====================================  ===========  ==========  ===========
new data, written without a read       16 or 8      2           16
retransmission, empty load             16 or 8      2           16
retransmission, full-rate load, slots  16 or 8      2           0
ahead of heads, no direct load write
same, heads ahead of slots             16 or 8      2           15
same, with the direct load write       16 or 8      2           16
one buffer a row, new data             16 or 8      1           7
=====================================  ===========  ==========  ===========

So two buffers a row ride through the aligned burst with llr_ready high on
every cycle, for new data and for a retransmission, and one buffer a row
halves the stream. These figures are the model's and not the slice's. The
slice's front end differs (a queue entry reaches the head two cycles after
it is written, a row has a fill word and an issue word, and the rows share
a spare word), and the testbench measures the slice itself.

A full-rate load without the direct load write sends every prior word
through the slots. The combiner grants a slot only when no queue head can
go, so the rows keep 15 of 16 at both lane counts and the load takes the
grants that they leave. With the slots ahead of the heads instead
(``ROW_PRIORITY`` off), the load takes every grant and the stream stops for
whole windows. The order of a prior against the LLRs is free, so the
priority changes no result. With the direct load write, 63 of the 64 prior
words go straight into their banks and the stream keeps 16 of 16. The load
then ends at LLR beat 120 of 160 at both lane counts.

Decisions in the model
^^^^^^^^^^^^^^^^^^^^^^

The plan leaves these points open, and the model fixes them as the slice
does, apart from its front end:

* llr_ready is computed from the state at the start of the cycle. It is
  high when every row's current buffer is free or still filling its word,
  and every bank queue has room for all words that the beat completes.
  A pop in the same cycle does not count.
* load_ready is high when the direct queue has room, so it never depends
  on load_addr. A beat is decided from the next cycle on.
* The arbiter grants one op a cycle: the first eligible queue head in
  round-robin order, starting at the bank after the last granted head, and
  only when no head is eligible, slot 0 and then slot 1. A head or a slot
  is eligible unless an op on its word was granted in the last four cycles
  (five at 8 lanes), the op granted four (five) cycles ago writes its bank
  in the next cycle, or, at 8 lanes, a combine was granted in the last
  cycle. A held head blocks its own queue, and nothing overtakes it. A
  head for a full new-data word is always eligible.
* An op reads its bank, and the codes of its row buffer or slot, in the
  cycle after its grant, and the buffer or slot is free from then on. So a
  slot can be filled again in the cycle that its word is read. The op
  writes its result back five cycles after the grant (six at 8 lanes), as
  the slice's combiner does. With the hold above, the write-back always has
  the port and a bank completes one read-modify-write every two cycles.
* A full word of a new-data block without wrap (E at most Ncb - F) takes a
  grant like any head, reads nothing and writes its buffer's codes at the
  write-back. The tail word of a buffer whose Ncb is not a multiple of 16
  is never full, so it is always read first.
* The head of the direct queue is decided at the end of every cycle, after
  that cycle's LLR beat. A touched word moves to a free slot. An untouched
  word becomes a direct write when its bank gets no write-back in the next
  cycle and had no queue head at the start of this cycle, and, while both
  slots are full, when neither slot's word is in that bank. The write lands
  in the next cycle.
* While the direct queue holds a word and a slot is free, a slot whose word
  is in the bank of the direct queue's head is not granted. The slice
  reserves the bank whether or not the head will be written directly in
  that cycle, and so does the model. The reserve is dropped while both slots
  are full, because a touched head then waits for a slot.
* A row's range runs from its start word to the word of its next LLR
  inclusive, circularly once it has passed the buffer end. An LLR of the
  model reaches its coalescer in the beat that takes it, so the model needs
  no margin past the rank register. The slice's frontier is 16 ranks past
  it, for the position stages and the cycles up to the write.
* A prior word read-modify-write combines all lanes of its word.

Findings
^^^^^^^^

The model passes at both sizes with the decisions above. These
counterexamples came from the variants named, and each is a case for the
testbench:

===  ==============================================================  ==========
#    Counterexample                                                  Run
===  ==============================================================  ==========
B1   Queue depth below Qm: every row completes a word in one bank    burst
     in the same cycle, and the stream stops for good with the
     queue empty. The test holds the aligned burst (E 8,192, rv2,
     rows 64 words apart) and checks that the stream keeps running.
B2   Without the hazard hold of the queue heads (``HAZARD_HOLD``),   stacked
     the second of the two rows' words of word 1 in block 1 is
     granted while the first is still in flight, and the later
     write-back loses the first row's contribution. The slice
     testbench's stacked run sends every row over the same
     positions, so each word takes eight read-modify-writes in
     turn.
B3   At 8 combiner lanes the aligned burst sent as a retransmission  burst
     takes every combine that the combiner can start, one every two
     cycles, and the model keeps 16 of 16. The test runs the burst
     as a retransmission at 8 and at 16 lanes and prints
     llr_accept_min16.
B4   A full-rate load that the combiner serves ahead of the rows     retx
     stops the stream (0 of 16 in the model without the direct load
     write). The test prints llr_accept_min16 for a retransmission
     with the load at full rate, against the bound that the
     specification derives.
B5   Three contributions on one position end in an order-dependent   wrap
     value (block 4): a prior of -7 with LLRs +7 and +7 ends at 0
     or at +7, and a prior of +1 with LLRs +1 and +2 ends at +2 or
     +3. The test accepts exactly those outcomes.
B6   A direct load write decided once, when its beat is accepted,    retx
     lands after a row has reached its word (block 4), so a prior
     word is written over LLRs or read as zero by a row. The test
     loads from word 0 with the first LLR beat and holds a
     write-back on the word's bank until the row reaches it.
B7   Without the lap flag, a row that passes the buffer end twice    wrap
     (block 6) leaves out of its range a word that it has written,
     and the tracker calls it untouched. The test sends a block
     with heavy repetition as a retransmission whose load comes
     after the rows have passed their start.
B8   Without the hazard hold of the slots (``SLOT_HAZARD_HOLD``), a  retx
     prior word is granted from its slot while a row's op on the
     same word is in flight. Block 4 then has two
     read-modify-writes of word 0 in flight, and with that check
     left out, block 6 loses a row's contribution to word 2 under
     the prior's write-back.
B9   With a slot free in the cycle of its grant rather than after    none
     the read (``SLOT_KEPT_UNTIL_READ`` off), the direct path fills
     it with the next prior word before the op has read it (block
     4). The granted word takes the next word's prior and ends with
     a value that no order gives.
B10  Without the reserve (``RESERVE_HOLDS_SLOT``), the slot that     none
     holds word 3 is granted in the cycle that word 0 is decided
     for a direct write (block 3). Both words are in bank 0, and
     the slot's read and the direct write meet there in the next
     cycle.
B11  With both slots full and the direct write not kept off their    none
     banks (``DIRECT_AVOIDS_FULL_SLOTS`` off), the slots hold words
     2 and 3, and the slot with word 3 is granted as word 0 is
     decided for bank 0 (block 3). The read and the write meet at
     the bank.
B12  With the reserve kept while both slots are full                 none
     (``RESERVE_NEEDS_FREE_SLOT`` off), block 7 stops for good. The
     slots hold words 0 and 3 and the touched word 4 heads the
     direct path, all three in bank 0, so the reserve holds both
     slots while the head waits for one.
===  ==============================================================  ==========

Case B5 comes from requantizing after every addition. Adding +7 to +7
saturates at the largest level (96), so a -7 that comes later cancels it
to zero, while -7 and +7 first give zero and the second +7 then gives +7.
The listed outcomes are every value that the model reaches for those
contributions, and a cover point for each one is hit.

With either hazard hold off, the model first fails the check that no two
read-modify-writes of one word are in flight. B2 and the lost contribution
of B8 are what remain with that check left out too. The retx case for B8 was written for the earlier
path, in which a prior word waited in its bank queue, so its timing against
the slots has to be checked again. B9 to B12 have no testbench case yet.

What it leaves out
^^^^^^^^^^^^^^^^^^

The model does not contain the filler positions (rank equals position),
the lane-to-row maps for Qm below 8, straddling beats, the compressor,
quantizer settings other than the reset values, the clear, span tracking,
the decoder's reads or the drain. None of them shares a bank with the
combine state: the decoder and the drain only use done slices. The aligned
burst runs with no stalls and only the one alignment, so its figures are
for that pattern alone.

The front end is simpler than the slice's. A row has two buffers rather
than a fill word and an issue word, there is no spare issue word, and a
queue entry can be granted in the cycle after it is written, one cycle
earlier than in the slice. At 8 lanes the combine of each half-word
is not stepped, only the cycle without a combine grant that it costs.

Nor does it contain a forced release or a core reset in mid-block, so the
flush of the direct path and of the slots is left to the testbench
(reset_core, errors) and to the life-cycle model, which counts a block as
done only once its whole load is in the banks. The prior codes of the model
are never 0x8 and are zero at positions at or above Ncb, so the clearing of
bit 3 and of the tail lanes on the load paths is not checked here. The
model's LLRs have no position stages, so its tracker needs no margin and
the slice's margin of 16 ranks is not checked by the model either, only
argued in the specification (Slice units).

Slice life cycle
----------------

What is modelled
^^^^^^^^^^^^^^^^

The model (``murphi/slice_lifecycle.m``) is a set of processes that
exchange messages, each step one message or one change of state:

=================  ===========================================================
Process            Messages and states
=================  ===========================================================
codeword streams   header, the LLRs of one block, an early end of the stream
top ingress        segmentation into blocks, one block assigned ahead
allocator          slice table, blk_start, load requests in assignment order,
                   flush after a core reset, descriptor queue, drain port with
                   invalidates, RELEASE, hold on a slice until ``drained``
slices (2)         clear, free, combine (LLRs and load words), done, drain,
                   decoder read, forced release, core reset at any step
HARQ store         load and flush requests, invalidates and drain beats in
                   their order of transfer, load answers with tags
decoder            descriptor, reads ending in the last read, giving up
=================  ===========================================================

The column and output stages between a slice and the drain port are taken
as one word register. A slice counts its drain as done once its last word
has left it, so it can clear and be free again while that word still waits
at the port for ``drain_ready``.

A block has two words in the store. Each word carries the set of
transmissions that have been combined into it, so the model can tell
whose soft bits a slice holds. Load beats also carry the core reset count
at their request, which the hardware does not have, so a stale beat is
caught even when its tag matches.

There are six transport blocks. Blocks 0 and 2 are older transmissions
whose soft bits the store holds at the start. Two scripts are checked:

* process reuse: codeword 1 sends a retransmission of block 2, then new
  data on the same process, then a retransmission of that new data, one
  code block each;
* two codewords: codeword 0 sends a retransmission of block 0 in two code
  blocks while codeword 1 sends its first retransmission.

In both, any step may be a core reset (at most two in the first script
and one in the second), a forced release (at most one) or an early end of
a stream (at most one). The decoder may give up on a block, after which
software releases it. The store is never reset, and neither are its
queues, so beats and messages already transferred stay in flight. At a core
reset the demapper drops the transport block that it was sending and the
decoder drops every descriptor that it holds.

A message that the receiving state does not expect is an error, for
example a load beat for a slice that is not combining, LLRs after a
block's end or a read that returns another block. The other checks are:

* ownership: a slice holds at most one block, every block is in at most
  one slice, and a free slice is cleared;
* data: a block combines only soft bits of its own transport block's
  data, a new-data block holds only its own LLRs, each prior word is
  combined at most once, a load is combined whole, no stale beat is
  combined, and a retransmission holds every transmission of its data
  whose drain had ended (unless a core reset or a cut drain intervened);
* order: the store sees load requests in assignment order, descriptors of
  one transport block come in block order, and every drain of a transport
  block follows the invalidate that covers it;
* deadlock: from every state, a state is reachable in which every
  transport block has ended, every slice is free and every queue is empty
  (a liveness property), and no state is without a next step. At any step
  the model may also decide that no further reset, release or early end
  will come, so that a stuck state cannot be left through one of them.

Decisions in the model
^^^^^^^^^^^^^^^^^^^^^^

These are the rules that the model needs in order to pass. The plan left
them open. The RTL builds each of them, except that it handles an early end
differently, as noted:

* The store answers a load request only after applying every invalidate
  and every drain beat that transferred before it, on either port.
* The store applies each drain beat on its own at drain_addr. A drain cut
  by a core reset or a release then leaves whole words, each from one
  transmission or the next, all of the same data.
* The flush carries a count of core resets, kept in a register that the
  core reset does not clear, and the top drops beats up to the answer of
  the flush with its current count. With two resets close together, the
  answer of the first flush otherwise ends the dropping of the second. The
  RTL raises the count only at a reset that finds the last flush
  unanswered and clears it once a flush is answered, so the flush tag is
  0x2000 in normal operation.
* A core reset can fall between a new-data header and its invalidate, and
  the invalidate would be lost with the top's state. The top therefore
  keeps the (cw, proc) pairs whose invalidate a reset may have cut off,
  and takes the next header of such a pair as new data: its invalidate is
  sent and no load is requested. Taking the first header of every process
  after a reset as new data is also safe, but it would discard the prior
  soft bits of every retransmission that follows a reset.
* An invalidate waits until every slice that held an undrained block of
  its (cw, proc) at the header has drained or been released. A second
  new-data header on that (cw, proc) while the invalidate waits shares it.
* A load request queued behind a pending invalidate of its (cw, proc)
  waits for it, and a request queued before the header does not. Holding
  every load request of the process until the invalidate has transferred
  deadlocks (L11).
* The allocator holds a slice from its assignment until the slice is free
  again and the drain arbiter has ended the block's message at the drain
  port (``drained``), and only then gives it to another block. After a
  RELEASE, ``drained`` comes at once unless the block's message is at the
  port, in which case it comes at the end of that message.
* A load request also waits for every slice that the allocator held with
  the same (cw, proc, block) when the request was queued, until that hold
  ends. Ending the wait when the slice is free again is not enough, because
  the last word of its drain can still be at the port (L12).
* Each of these waits is a slice mask taken when the request or the
  invalidate is queued. Comparing with whatever slices hold such blocks
  later deadlocks, because a newer block of the same process then waits
  for an older one and the older one for the newer one.
* Drains of a transport block wait for its invalidate, and an invalidate
  goes between drain messages, never inside one, ahead of any drain that
  could start.
* A released block loses its unsent load request and its queued
  descriptor, and the splitter drops the rest of its LLRs. A request
  already sent stays in order, and its answer is dropped and counted in
  STALE.
* An early end closes the open block and the block assigned ahead. The
  latter still takes its whole load before it is done. The RTL differs
  here: it closes only a block that has received LLRs and releases the
  block assigned ahead with no descriptor and no drain, as a forced
  release would. The model does not check that form.
* Blocks of one transport block report done in block order, which
  matters when an early end closes two of them in the same cycle.
* RELEASE is for a block that the decoder will not read again. Reads
  carry no block tag, so a read of a released slice that has meanwhile
  finished another block returns that block without an error.

Findings
^^^^^^^^

Each row is a counterexample that the model gives with the rule named
turned off (each rule is a constant at the top of the model), and a case
for the testbench. L7 and L11 came from other forms of the wait rules,
and L2 from an earlier model that took a flush answer with no flush open
as an error.

===  ==============================================================  ==========
#    Counterexample                                                  Run
===  ==============================================================  ==========
L1   No flush after a core reset: a retransmission's load is         reset_core
     requested, the core is reset, new data and its retransmission
     follow on the same process, and the old answer's beats carry
     the new request's tag and are combined.
L2   Flush without the reset count: at two core resets close         reset_core
     together, the first flush's answer ends the dropping of the
     second, and the second flush's answer then arrives with no
     flush open. In these scripts no load of the same tag follows
     soon enough to be combined, but with one it becomes L1.
L3   Core reset between a new-data header and its invalidate: the    reset_core
     next header is a retransmission, which loads the soft bits of
     the process's older data.
L4   Load not waiting for the invalidate: new data is cut short      errors
     before its block, and its retransmission's load overtakes the
     pending invalidate and combines the older data's soft bits.
L5   Invalidate not waiting for older drains: the drain of the       retx
     process's previous block reaches the store after the
     invalidate of the new data.
L6   Load not waiting for the drain: the retransmission of new data  retx
     requests its load while the new data's block is still
     draining, and misses that transmission.
L7   Waits compared with the slices that hold blocks now, not those  retx
     at queueing: new data cut short, then its retransmission. The
     invalidate waits for the retransmission's block, whose load
     waits for the invalidate.
L8   Answer of a released block forwarded: the beats reach a slice   errors
     that is clearing.
L9   RELEASE while the decoder reads: the slice finishes another     errors
     block and the decoder's next read returns it.
L10  An early end closes two blocks in the same cycle, and their     errors
     descriptors leave in reverse block order.
L11  All load requests of a process held while its invalidate is     retx
     pending, as the interface first said: a retransmission's
     request is still unsent at the next new-data header, and the
     retransmission waits for its load, the load for the
     invalidate, and the invalidate for the retransmission's drain.
L12  Slice let go once it is free, before its message has ended at   stalls
     the port: a retransmission waits for the slice of its new
     data, which is read and clears while its last drain word
     waits at the port, and the load request reaches the store
     ahead of that word. The run may instead find the new data
     released, with its slice taking the retransmission. The test
     holds drain_ready low while the earlier transmission is read
     and its slice clears, and checks that the retransmission's
     request waits.
===  ==============================================================  ==========

Without the invalidate itself (DR-16), the model fails at the store's
order check first, and with that check off, a retransmission combines a
word that the next transport block had drained. Cases L1, L3 and L4 each
need a load answer or an invalidate to be in flight across the event, so
the test must hold back load_valid or drain_ready to make it so. The test
for L12 drives the form without a RELEASE. The released form, in which the
same slice is given again, has no test of its own.

What it leaves out
^^^^^^^^^^^^^^^^^^

The model has one HARQ process per codeword, two words a block and one
decoder read a block (the last one). The LLRs of a block are one message,
so straddling beats, lane masks and the order of LLRs against load words
are left to the read-modify-write model. Header rejection, long streams,
the APB reset and the register crossing are not in it, nor the window in
which a header waits between its port and the splitter, nor is any
timing. The clear, the ten-cycle read and the store's latency are single
steps, and the lag of the slice state through the column stages, with the
16 cycles for which a released slice counts as settling, is left out. With
two decoder reads a block and one core reset the process reuse script also
passes (826,928 states, 54 s), but that size is not part of ``make model``.

Drain order
-----------

What is modelled
^^^^^^^^^^^^^^^^

Since the drain arbiter names the next done block while the current one
still streams, two block messages can be in the column stages at once, and
invalidates wait in the output stage ahead of the current block's first
word. The life-cycle model takes all of this as one word register, so a
third model (``murphi/drain_order.m``) steps the drain path once a cycle,
with every register of the drain arbiter and the columns that the order
depends on:

================  ============================================================
Part              State in the model
================  ============================================================
drain arbiter     pending and issued invalidates, the held-back pairs, and
                  for each slice owed, behind, at_port, drained and
                  done_before, the age matrix, the current block with its
                  started flag, the next block, the block table
output stage      two entries, each an invalidate or a word with its slice
columns (2)       the two-entry drain stage, the registered select and
                  select_wait, the count of passed ends of named west
                  messages, and for each slice started, ended and armed
slices (3)        state, words taken by the column, a release waiting for
                  the message's end
allocator         owned and draining for each slice
load path         the retransmission's request with its slice hold and its
                  wait for the invalidate, the pending set as the load path
                  sees it
================  ============================================================

Slices 0 and 2 share the west column and slice 1 is alone in the east
column, so a next block can lie west of, east of or in the column of the
current one. Each block has two words. A slice offers its words in order
from the cycle after it is done, and a decoder read may take its bank in
any cycle (the only stall inside a slice). The store may hold
``drain_ready`` low in any cycle.

The allocator and the splitters work in this order: block A of pair 0, a
new-data header of pair 0 (invalidate 0) and its block B, a new-data header
of pair 1 (invalidate 1), its block C, and a retransmission of C. Any of
these, a block becoming done (one, or two in the same cycle), a stall and a
slice freeing come at most one a cycle, at any time. The retransmission's
load request is queued with the hold on C's slice and the wait for
invalidate 1 that the load path gives it, and its own slice and drain are
left out. A second run (``drain_order_release``) sends A, invalidate 0, B
and C with no new data on pair 1, and allows one RELEASE of a combining or
done slice at any time. A slice of the west column sees the RELEASE three
cycles before the arbiter, as the westmost column does, and one of the east
column in the same cycle as the arbiter.

The checks are:

* order at the port: invalidate 0 only after A's message has ended (or A
  was dropped), B only after invalidate 0, C only after invalidate 1, block
  messages whole and never interleaved, and no invalidate inside one;
* age order: when the arbiter names a block, no block that became done
  earlier is still waiting, unless it was released or follows an invalidate
  that an older block of its pair still holds back (``held_back``);
* fields: each word arrives from the columns while its own block is the
  current one and leaves the port with its own slice, so that the end of
  the message goes to the right slice;
* ownership: ``drained`` comes only after the block's last word has left
  the port, or for a released block that sent no word, and the allocator
  gives a slice back only when no word of its block is left in the stages;
* load request: it leaves only after C's message has ended at the port and
  invalidate 1 has left the port;
* deadlock: from any state the environment may turn calm, after which
  ``drain_ready`` stays high, nothing stalls or is released and every event
  comes as early as it can. The calm cycles are deterministic, and one that
  leaves the state unchanged before the script has ended is reported as a
  deadlock (rumur's stuttering detection).

Cover points show two invalidates in the output stage at once, a next block
in each column relation to the current one, a next block waiting at a
column that the current message's end has already passed, a block named
while its invalidate waits in the output stage, a block passed while its
invalidate is held back, an abandon beat (release run) and a load request
held by a message at the port.

Decisions in the model
^^^^^^^^^^^^^^^^^^^^^^

The RTL needed two rules beyond the plan to keep the age order, and each is
a constant of the model:

* ``ISSUED_FREES_BLOCKS``: an invalidate counts as issued once it is in the
  output stage. Its blocks are no longer behind it from then on, and a block
  of its pair started later is not behind it at all.
* ``READY_BEHIND_KEEPS_AGE``: a block behind a ready invalidate is a
  candidate in the age order, since that invalidate goes out before the
  next block's first word.

The age check takes readiness from the arbiter's ``held_back`` register.
An invalidate becomes ready two cycles after the last word of the older
block of its pair has left the port (``owed`` and then ``held_back``), and
a block behind it may be passed in that window too. Since the readiness
of an invalidate depends on older blocks, a block behind one can always be
passed by a block that became done later. For example, B becomes done
while A is still combining, C becomes done next and drains first, and B
follows invalidate 0 after A.

The current message's last beat can pass a column before the next block's
select reaches it. The column therefore counts the ends that have passed it
of the west messages still named in its registered select, and takes one
off when such a name leaves. At most two messages are named, so while a
local slice waits the count refers to the current message alone, and it
never leaves 0 to 2 (a range error in the model).

Findings
^^^^^^^^

Each row is a counterexample that the model gives with the rule named
turned off, and ``make model`` runs both variants, which must fail with the
error named.

===  ==============================================================  ==========
#    Counterexample                                                  Run
===  ==============================================================  ==========
D1   Without ``ISSUED_FREES_BLOCKS`` (behind clears when the         stalls
     invalidate leaves the port): C becomes done behind invalidate
     1, which is issued and waits in the output stage with
     ``drain_ready`` low. A becomes done later and is named ahead
     of C ("block named ahead of a block that became done
     earlier").
D2   Without ``READY_BEHIND_KEEPS_AGE``: A drains, B becomes done    stalls
     behind invalidate 0, and invalidate 0 turns ready as A's last
     word leaves the port. C becomes done later and is named in
     the cycle in which invalidate 0 is issued, ahead of B, which
     is not yet a candidate.
===  ==============================================================  ==========

The RTL before the change that added both rules failed the stalls run's
case of drain messages back to back in this way. Three faults put into the
model's copy of the RTL for a trial also fail. A next slice that never
waits makes two slices of one column active. West beats that pass a
stalled local slice reach the arbiter while another block is current. A
message ended at the arbiter instead of the port gives ``drained`` before
the last word has left.

What it leaves out
^^^^^^^^^^^^^^^^^^

The RTL has four columns and the model two. The slice state reaches the
column and the arbiter in the same cycle, and ``drained`` reaches the
allocator at once, where the RTL has several stages on each path. Blocks of
one beat (an empty written span), filler words, word addresses, data and
the spans are not in the model, nor the core reset, a second new-data
header on a pair whose invalidate is still pending, or a header that
arrives with a block of its own pair in one cycle. Only C's slice has a
free time of its own, since nothing waits for the others, and slices are
given again only in the release run (after a RELEASE). The main run has no
RELEASE and the release run has no second invalidate and no
retransmission, to keep the target near its time. The whole script with
one RELEASE also passes (1,900,758 states, 107 s), but that size is not
part of ``make model``. The deadlock check finds a stuck
state, not a loop of several calm cycles, and it follows one order of
events from each state. Rumur's liveness pass was not used, because at
this size it proved about a hundred states a sweep.
