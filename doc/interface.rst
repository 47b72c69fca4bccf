Interface of the soft-bit combining buffer
==========================================

The block takes the LLRs of one or two codewords from the PDSCH demapper,
combines them with prior soft bits from the HARQ store, keeps one code block
in each of its eight slices and serves the LDPC decoder sixteen LLRs at a
time. This document gives what is seen at the ports of ``harq_buffer`` and of
``harq_slice`` and in the APB registers. Field positions are also given in
the package ``harq_pkg``; where the two differ, this document is right.

All handshakes are valid/ready: a transfer happens on a rising ``clk`` edge
where both are high. A source that raises valid keeps it and its payload
until the transfer. The one exception is a slice's drain port at
``blk_release`` (section Slice ports). Every ready output is low while the logic behind it is in
reset.

Top ports (harq_buffer)
-----------------------

Clocks, resets and test (north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
clk                in     1      core clock, 943 ps (1.06 GHz)
rst_n              in     1      core reset, active low, asynchronous to clk
pclk               in     1      APB clock, 10 ns, asynchronous to clk
preset_n           in     1      APB reset, active low, asynchronous to pclk
scan_en            in     1      scan shift enable, 0 in functional mode
test_mode          in     1      scan test mode, 0 in functional mode
scan_in            in     123    chain inputs: bit 12*s+c is chain c of slice s
                                 (s 0 to 7, c 0 to 11); bits 96 to 121 are the
                                 top's own clk chains and bit 122 its pclk chain
scan_out           out    123    chain outputs, numbered as scan_in; tied low in RTL
=================  =====  =====  ==================================================

Codeword streams (west edge), N = 0 and 1
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
llrN_valid         in     1      beat valid
llrN_ready         out    1      beat accepted
llrN_hdr           in     1      the beat is a transport block header
llrN_last          in     1      last data beat of the transport block
llrN_data          in     64     header fields, or eight signed 8-bit LLRs; lane i
                                 is bits 8i+7 to 8i and lane 0 is first in time
=================  =====  =====  ==================================================

A transport block is one header beat followed by ceil(G/8) data beats, the
last with ``llrN_last`` high. Lanes of the last beat past the G-th LLR are
ignored. Header fields:

=========  ======  =========================================================
Bits       Field   Meaning and range
=========  ======  =========================================================
20:0       tbs     transport block size A in bits, 24 to 1,277,992
24:21      qm      modulation order, 2, 4, 6 or 8
27:25      layers  number of layers NL, 1 to 4
29:28      rv      redundancy version, 0 to 3
30         bg      base graph, 0 for BG1 and 1 for BG2
31         ndi     new data: 1 for a first transmission
52:32      g       coded bits G of this codeword, a nonzero multiple of NL*Qm
56:53      proc    HARQ process number, 0 to 15
63:57      rsvd    must be zero
=========  ======  =========================================================

A header is rejected, and its data beats are dropped up to the next header
and not counted in LONG, when any of these holds: rsvd is not zero; tbs is outside 24 to 1,277,992;
qm is not 2, 4, 6 or 8; layers is 0 or above 4; g is zero or not a multiple
of layers*qm; the segmentation of tbs on the header's base graph gives more
than 256 code blocks (BG2 with a TBS above 976,872); tbs + 24 is not a
multiple of C where C > 1, so the blocks cannot be equal; G/(layers*qm) is
below C, which would leave a block with E = 0; or LBRM is enabled and
TBS_LBRM is below tbs. Each rejection counts once in HDR_REJECT. A stream
that ends early (``llrN_last`` or a header before G LLRs) closes its open
block with ``dec_cb_err`` and counts in SHORT. Only a block that has
received LLRs is closed. A block assigned one ahead that has none is
released with no descriptor and no drain. Data beats past G are dropped up
to the next header and counted in LONG, and so are data beats after an early
``llrN_last`` and before the next header.

HARQ load (west edge)
^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
load_req_valid     out    1      load request valid
load_req_ready     in     1      load request accepted by the HARQ store
load_req_tag       out    14     {flush, cw, proc[3:0], block[7:0]}, and for a
                                 flush {1, 0, 0000, count[7:0]}
load_valid         in     1      prior word valid
load_ready         out    1      prior word accepted
load_last          in     1      last beat of the answer to one request
load_empty         in     1      the store holds no soft bits for this block; the
                                 beat carries no word and has load_last high
load_data          in     64     sixteen 4-bit codes, code i is bits 4i+3 to 4i
load_addr          in     11     word address of the beat in the circular buffer
load_tag           in     14     tag of the request that the beat answers
=================  =====  =====  ==================================================

The store answers requests in the order of their transfer. The answer to a
block request is either one beat with ``load_empty`` or the block's stored
span, in circular word order from its first word. The stored span is the
span (section Spans) of the words that the store holds for the block, and
a word inside it that the store does not hold is sent as zero. Words that
hold only
filler positions may be left out. A flush request is answered by one beat
with the same tag and ``load_last``. After every core reset the first
request is a flush, and every beat up to and including the answer that
carries this flush's tag is dropped (counted in STALE), because beats of a
request made before the reset can carry the same tag as a new one. The
answer to an earlier flush is one of the beats dropped. After that a beat
whose tag does not match the oldest open request is dropped and counted.

The top keeps at most eight block requests open, counting those still to
be sent and the request of a slice that RELEASE has freed, from the
request's assignment to the last beat of its answer. A block with prior
soft bits is assigned to a slice only if fewer than seven requests were
open at the end of the previous cycle, and its codeword's stream waits
otherwise. At most one block is assigned in a cycle, so the count never
passes eight. A core reset forgets the open requests and starts the count
again, so the store can then hold more than eight unanswered requests (the
old ones, the flush and up to eight new ones). It must hold
``load_req_ready`` low while it has no room for another.

An answer carries each word of the block at most once. A prior word that no
LLR has reached yet is written into the buffer as it arrives, so a second
copy of it would replace the first rather than add to it. In every load
word, code 0x8 (sign set, magnitude index 0) is taken as 0x0, and in word
ceil(Ncb/16) − 1 the codes at positions at or above Ncb are dropped, so
those positions read zero whatever the store sends. A beat with
``load_empty`` writes nothing, whatever ``load_data`` and ``load_addr``
hold. The beats of an answer may come at any rate, and ``load_ready`` may
fall on any beat, but their order is the circular word order above, since
the slice takes the loaded span from the answer's first and last words.

A store that answers with words at or above the block's W (stored under a
larger Ncb, after LBRM or TBS_LBRM changed between transmissions) sends
words that lie outside the block's buffer. The slice writes them, but they
take no part in the block's combining or reads, the block's spans are then
not defined by this document, and the slice clears all its rows after the
block, so that the next block finds them zero.

The flush count is 0 after power-up, and it returns to 0 once the last flush
sent has been answered. The answer to an earlier flush leaves it as it is. A
core reset raises it by one (modulo 256) when the last flush request had
transferred and its answer had not, counting the transfers made before the
reset took effect at the ports, and otherwise leaves it as it is. An answer
that transferred in the last two cycles before the ports went quiet may
count either way. For example, a core reset while the first flush after
power-up is unanswered gives the next flush count 1, and a further core
reset before that flush transfers leaves it at 1. The two resets asserted
at the same time set it to 0, as at power-up, so the store must have
answered every earlier flush of the block by then.

Decoder (east edge)
^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
dec_req_valid      in     1      read request valid
dec_req_ready      out    1      high whenever the core is out of reset
dec_req_slice      in     3      slice to read
dec_req_addr       in     11     word address
dec_req_last       in     1      last read of this block by the decoder
dec_rsp_valid      out    1      read response valid, exactly 10 cycles after the
                                 request
dec_rsp_err        out    1      the slice is not done, or addr >= ceil(Ncb/16);
                                 data is zero
dec_rsp_data       out    128    sixteen signed 8-bit LLRs; lane i is buffer
                                 position 16*addr+i
dec_cb_valid       out    1      code block descriptor valid
dec_cb_ready       in     1      descriptor accepted
dec_cb_slice       out    3      slice that holds the block
dec_cb_cw          out    1      codeword
dec_cb_proc        out    4      HARQ process
dec_cb_block       out    8      code block index r within the transport block
dec_cb_last        out    1      r = C-1
dec_cb_err         out    1      the block's stream ended early
dec_cb_bg          out    1      base graph, 0 for BG1 and 1 for BG2
dec_cb_zc          out    9      lifting size Zc
dec_cb_k           out    14     K
dec_cb_fill        out    14     filler bits F = K - K'
dec_cb_ncb         out    15     Ncb
dec_cb_span_first  out    11     first word that holds soft bits
dec_cb_span_count  out    12     number of words from span_first, circular
=================  =====  =====  ==================================================

A request on the ports in cycle 0 gives its response in cycle 10, for every
slice. Reads are accepted every cycle. Words outside the span read as zero.
Descriptors are offered in the order in which their blocks became done, and
an offered descriptor holds its fields until it is taken. The done state of
slices 0, 1, 4 and 5 reaches the descriptor port a cycle later than that of
the others, so two blocks that become done within a cycle of each other may
come in either order.

HARQ drain (east edge)
^^^^^^^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
drain_valid        out    1      beat valid
drain_ready        in     1      beat accepted by the store
drain_last         out    1      last beat of one message
drain_inval        out    1      invalidate message for (cw, proc), one beat
drain_cw           out    1      codeword
drain_proc         out    4      HARQ process
drain_block        out    8      code block index
drain_ndi          out    1      the block's transport block is new data, or
                                 is taken as new data after a core reset
drain_addr         out    11     word address of the beat
drain_span_first   out    11     first word written by this transmission
drain_span_count   out    12     words written by this transmission, circular;
                                 0 for a block with no LLR combined
drain_data         out    64     sixteen 4-bit codes
=================  =====  =====  ==================================================

A block's drain sends the words of its written span in circular order from
span_first, leaving out words that hold only filler positions. A block with
an empty written span sends one beat with count 0, whose data is ignored.
When a header is taken as new data (by its ndi bit, or after a core reset
as section Resets says), an invalidate for its (cw, proc) is sent ahead of
every drain of that transport block. The store applies messages in
order and answers a load request only after applying every invalidate and
drain beat that transferred before the request.

APB (north edge)
^^^^^^^^^^^^^^^^

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
apb_sel            in     1      PSEL
apb_enable         in     1      PENABLE
apb_write          in     1      PWRITE
apb_addr           in     12     PADDR, byte address, bits 1:0 ignored
apb_wdata          in     32     PWDATA
apb_rdata          out    32     PRDATA
apb_ready          out    1      PREADY
apb_slverr         out    1      PSLVERR, for an address outside the map
=================  =====  =====  ==================================================

Registers
---------

=======  ============  ====  ===========================================================
Offset   Name          Mode  Contents
=======  ============  ====  ===========================================================
0x000    CTRL          RW    bit 0 LBRM enable (reset 0)
0x004    LBRM          RW    bits 20:0 TBS_LBRM (reset 0)
0x008    THRESH_LO     RW    T1 to T4, 7 bits each at bits 6:0, 14:8, 22:16, 30:24
0x00C    THRESH_HI     RW    T5 to T7 at bits 6:0, 14:8, 22:16
0x010    LEVEL_LO      RW    L0 to L3, 7 bits each, placed as THRESH_LO
0x014    LEVEL_HI      RW    L4 to L7
0x018    RELEASE       W     a 1 in bit s frees slice s by force; reads 0
0x020    STATUS        RO    bits 7:0 free, 15:8 done, 23:16 busy, one bit a slice
0x030    HDR_REJECT    RO    headers rejected, bits 15:0 codeword 0, 31:16 codeword 1
0x034    SHORT         RO    streams that ended early, as HDR_REJECT
0x038    LONG          RO    data beats dropped past G, as HDR_REJECT
0x03C    STALE         RO    bits 15:0 load beats dropped
0x040    RD_ERR        RO    bits 15:0 decoder reads answered with dec_rsp_err
0x0FC    ID            RO    0x48415101
=======  ============  ====  ===========================================================

Bits outside the fields read 0 and ignore writes. Counters saturate at
their largest value and clear at a core reset.
Quantizer reset values: L0 to L7 = 0, 2, 6, 12, 24, 40, 64, 96 and T1 to T7 =
1, 4, 9, 18, 32, 52, 80.

Slice ports (harq_slice)
------------------------

=================  =====  =====  ==================================================
Port               Dir    Width  Meaning
=================  =====  =====  ==================================================
clk                in     1      core clock
rst_n              in     1      synchronous reset, active low, from the top
scan_en            in     1      scan shift enable
test_mode          in     1      scan test mode
scan_in            in     12     chain inputs
scan_out           out    12     chain outputs, tied low in RTL
cfg_thresh         in     49     T1 to T7, Tm at bits 7m-1 to 7m-7
cfg_level          in     56     L0 to L7, Lm at bits 7m+6 to 7m
blk_valid          in     1      start a block; only while st_free is high
blk_e              in     21     E, rate-matched length
blk_k0             in     15     k0
blk_ncb            in     15     Ncb
blk_qm             in     4      Qm
blk_fill_start     in     15     first filler position K'-2Zc
blk_fill_len       in     14     filler positions below Ncb (F unless Ncb
                                 cuts the filler range)
blk_ndi            in     1      new data: no load follows
blk_release        in     1      forced release: go to clear from any state
llr_valid          in     1      LLR beat valid
llr_ready          out    1      LLR beat accepted
llr_data           in     64     eight LLRs as at the top
llr_mask           in     8      lanes that belong to this block
llr_close          in     1      the stream ended early; the block is done after
                                 this beat, with st_err
load_valid         in     1      prior word valid
load_ready         out    1      prior word accepted
load_last          in     1      last beat of this block's load
load_empty         in     1      no prior soft bits; no word on this beat
load_data          in     64     sixteen 4-bit codes
load_addr          in     11     word address
rd_valid           in     1      read request
rd_addr            in     11     word address
rd_last            in     1      the decoder's last read of this block
rd_rsp_valid       out    1      response, 4 cycles after rd_valid at the port
rd_rsp_err         out    1      not done, or addr >= ceil(Ncb/16); data zero
rd_rsp_data        out    64     sixteen 4-bit codes
drain_valid        out    1      drain word valid
drain_ready        in     1      drain word accepted
drain_last         out    1      last word of the drain
drain_addr         out    11     word address
drain_data         out    64     sixteen 4-bit codes
st_free            out    1      cleared and free
st_done            out    1      combined, readable from the second cycle
                                 after it rises, and draining
st_busy            out    1      combining
st_err             out    1      the block was closed early
st_span_first      out    11     first word that holds soft bits
st_span_count      out    12     words that hold soft bits
st_wspan_first     out    11     first word written by this transmission
st_wspan_count     out    12     words written by this transmission
=================  =====  =====  ==================================================

The slice clears its words (one row of eight words a cycle, all banks in
parallel) and raises st_free when the clear ends. After a reset or a
RELEASE it clears all 256 rows. After a done block it clears the rows from
that of st_span_first to that of the span's last word, or all 256 rows when
the span wraps past W or is empty, or when the block took a prior word at
or above W. After
blk_valid, llr_ready stays low until the block's set-up has ended (see the
Specification of the soft-bit combining buffer, section Slice units). It is
done when it has combined its E LLRs (or received llr_close) and, for a block
with blk_ndi low, its whole load up to load_last. st_done rises up to three
cycles before the done state begins, once the span unit has finished and the
last words are in the last two stages of the bank pipeline. Counting the
cycle in which st_done is first high as cycle 0, a read that reaches the port
in cycle 2 or later is answered with data; one in cycle 0 or 1 may be answered
with an error. At the top a read reaches a slice in cycle 5 at the earliest,
since the descriptor port shows the block three cycles after st_done rises
(four for slices 0, 1, 4 and 5) and a request passes two registers on its way
in. With drain_ready high and no read, the first drain word is offered four
cycles after the done state begins, so from four to seven cycles after
st_done rises. It returns to clear after the
response to a read with rd_last and the drain's last word have both
transferred, or at blk_release. At blk_release a drain message whose first
word has transferred ends with drain_last first, and one that has not is
dropped, with drain_valid low in that cycle. In the done state a read always wins a bank
against the drain.

Outside a reset, rd_rsp_data is zero in every cycle except one with
rd_rsp_valid high and rd_rsp_err low, so an error response carries zero data
whether or not it is valid.

Spans
-----

A span is a circular range of words (first word, count) in the block's
buffer of W = ceil(Ncb/16) words. The span of a set of words is the
smallest such range that contains the set: the complement of the longest
circular run of words outside the set. Of two equally long runs, the one
whose first word has the lower address is left out. A set of every word
gives first 0 and count W, and an empty set first 0 and count 0.

* Written span (``drain_span_*``, ``st_wspan_*``): the span of the words in
  which this transmission combined at least one LLR.
* Soft-bit span (``dec_cb_span_*``, ``st_span_*``): the span of every word
  inside the written span or inside the span of the words that the load
  delivered. For a new-data block it is the written span.

The drain sends the written span's words in circular order from its first
word and leaves out every word whose positions below Ncb are all fillers.
The codes, the rank walk and these spans are defined by the reference model
and the Specification of the soft-bit combining buffer (sections Code
blocks and the circular buffer, and Soft-bit codes).

Requests that meet
------------------

Where two requests can meet on one address or resource, the outcome is:

=============================  ==============================================
Case                           Outcome
=============================  ==============================================
a load word and one LLR on     the same in either order, because two
one position                   contributions commute and combining into a
                               cleared position gives the code back
two LLRs on one position       the same in either order (E > Ncb, new data)
(no load)
three or more contributions    order free: the result is any code that some
on one position (two LLRs      order of the contributions gives, and the test
and a load word, or three      vectors list every such code
LLRs)
two rows in one word           their lanes are different positions and both
(E/Qm < 16, or at a wrap)      are combined; the word is not read again while
                               its read-modify-write is in flight
decoder read and drain on      the read wins, and its response still comes
one bank of a done slice       10 cycles after the request; the drain waits
read of a slice that is not    ``dec_rsp_err`` with zero data, counted in
done, or at or above word W    RD_ERR; the slice is not affected, except
                               that a read with ``dec_req_last`` ends the
                               block of a done slice
both codewords want a slice    round-robin; which slice a block gets is free
in one cycle                   and is given by ``dec_cb_slice``
two blocks done for the drain  the one done first drains first; for two done
                               in the same cycle the order is free. A block
                               whose invalidate still waits for older blocks
                               of its (cw, proc) can be passed by blocks done
                               later
new-data header for (cw,       the invalidate goes out after every block of
proc)                          that (cw, proc) assigned before it has drained,
                               and blocks assigned after it drain after it; a
                               load request of that process queued while the
                               invalidate is pending is issued after it, and
                               one queued earlier is not held
load request for a block       held until the slice of the earlier block is
whose earlier transmission is  free again, after its drain, the decoder's
still in a slice               last read and its clear (or a RELEASE, its
                               clear and the end at the drain port of a
                               message that had started), so the answer holds that
                               transmission. Requests behind it are held too.
load beat whose tag is not     dropped and counted in STALE
the oldest open request
=============================  ==============================================

APB accesses during traffic
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every APB access completes in its first access phase, with ``apb_ready``
high, except during an APB reset. Writes to read-only registers are
ignored, and an address outside the map gives ``apb_slverr``.

* CTRL and LBRM can be written at any time. A transport block uses the
  values that the core holds when its header is accepted, for all its
  blocks. A header accepted within 16 pclk cycles after the write may take
  either the old or the new values.
* THRESH and LEVEL must be changed only while no block is in flight: every
  slice free or clearing, and both streams between transport blocks.
  Otherwise the blocks in flight can hold codes made with either setting,
  and a decoder read can be expanded with either. Their contents are then
  not defined by this document, but they still complete normally
  (descriptor, reads, drain, free) and later blocks use the new values.
* RELEASE sends slice s to clear at once from any state, except that a drain
  message that has started finishes first. A message whose first beat has
  been offered on the drain port has started and finishes, and whether one
  not yet offered is sent is free. The slice's block is abandoned:
  if its descriptor has not been offered it is not sent (one already
  offered stays until taken), reads after the
  release return ``dec_rsp_err``, a read in flight at the release returns
  either its data or ``dec_rsp_err``, the block's remaining LLRs are
  dropped, and the rest of its load is dropped and counted in STALE. A
  RELEASE of a free slice starts another clear, and the slice is free again
  256 cycles later.

Resets
^^^^^^

The minimum lengths are 16 clk cycles for ``rst_n`` and 8 pclk cycles for
``preset_n``, with both clocks running. A reset takes effect 2 to 3 cycles
of its own clock after the input falls, through its synchronizer, and ends
2 to 3 cycles after it rises.

Core reset alone. From the cycle that the synchronized reset is asserted,
every core ready and valid output is low: ``llrN_ready``, ``load_ready``,
``load_req_valid``, ``dec_req_ready``, ``dec_rsp_valid``, ``dec_cb_valid``
and ``drain_valid``. Every transfer in flight is lost, including reads whose
response was due. A drain message cut by the reset has no ``drain_last``;
the words of it that transferred are complete words and stay valid in the
store. The load answer in progress goes on arriving after the reset and is
dropped up to the flush's answer. APB accesses complete normally. Settings
written meanwhile reach the core after its reset, and so can a RELEASE
written meanwhile, whose slice then clears again. STATUS and the counters read either their values
from before the reset or their reset values until 16 pclk cycles after the
reset ends. Data beats offered after the reset and before the first
header are dropped and not counted. A second core reset before the first
flush has been answered
raises the flush count (section HARQ load).

After a core reset, a header is taken as new data, whatever its ndi bit
says, when the reset may have cut off an invalidate of its (cw, proc) and
no header of that pair has been taken as new data since. Its invalidate is
sent, no load is requested and its blocks drain with ``drain_ndi`` high. An
invalidate is cut off when a new-data header of the pair was accepted and
its invalidate had not transferred on the drain port before the reset took
effect at the ports. Every process of a codeword counts as cut off when the
reset finds a header of that codeword between its port and the splitter. A
header stays there for at least 16 cycles after it is accepted, and longer
while beats of the previous transport block are ahead of it in the ingress
FIFO. Where an invalidate transferred in the last 8 cycles before the reset
took effect, or a header may still have been in the ingress, either outcome
is allowed. Every other header is taken as given, so a retransmission after
a reset normally loads its prior soft bits. The two resets asserted at the
same time clear the set, as at power-up.

APB reset alone. ``apb_ready`` is low and the APB registers take their reset
values. The core goes on with its traffic, and when the reset ends it
receives the reset values of CTRL, LBRM, THRESH and LEVEL as if they had been
written, with the outcomes above. The counters are not cleared.

Both resets. Each must meet its own minimum length, and they may be asserted
and released in any order. The state afterwards is the power-up state. At
power-up the APB registers are unknown until ``preset_n`` has been low, and
the core takes no settings while it is low; ``preset_n`` must therefore be
low by the time ``rst_n`` rises after power-up, or headers accepted before
the APB reset may use unknown settings.

==================  ================================================================
Port                First cycle after the core reset ends
==================  ================================================================
llrN_ready          low until the core holds the APB registers' values, at most 16
                    pclk cycles after both resets have ended; a header offered in
                    the first cycle waits
load_req_valid      may rise in the first cycle, with the flush tag
load_ready          high; every beat up to the flush's answer is dropped
dec_req_ready       high; a read is answered with ``dec_rsp_err``, since no slice is
                    done
dec_cb_valid        low until a block is done
drain_valid         low until a new-data header is accepted or a block is done
st_free             low; every slice runs its 256-cycle clear after the reset and
                    raises st_free when it ends, so the first block waits for it
==================  ================================================================

In the first cycle after the APB reset ends, an access completes normally
and the read-write registers read their reset values. STATUS and the
counters may read 0 for the first 16 pclk cycles, until the status
crossing has refreshed them.
