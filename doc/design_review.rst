Design review
=============

The plan was reviewed before design work, against the requirements alone,
by working concrete cases through it. Every fault below comes with the
case that fails, and the plan was changed as the fix column says. Rows
DR-1 to DR-12 are from the first review of the plan. Rows DR-13 to DR-17
are from a second review of the changed plan, which looked again at the
load, drain and reset rules. Row DR-18 is a fault that the first workload
run showed. Rows TS-1 to TS-9 are from a review of the planned size changes
to the top, and rows SL-1 to SL-9 from a review of the slice's direct load
write and wrap stop, each made before their RTL. Rows SZ-1 to SZ-4 are from
a review of the top's fourth size change (clock gates, a 26-beat FIFO,
settings without column copies, stored complements), made on its RTL
before the layout. Rows LQ-1 to LQ-3 are a fault that a new bench phase
showed and a review of its fix, made on the fix's RTL while its first
layout was signed off. Rows SP-1 to SP-7 are from a review of the spare
cell plan, made on its first layouts (17 groups in the slice and 30 at the
top) before the plan was changed. Rows FX-1 to FX-10 are faults that a
simulation of the top at its ports against the documents showed after
release 1.4, with the tests that now cover them, and rows RW-1 to RW-4 are
from a review of their fixes, made on the fixed RTL before its layout.
Rows RQ-1 to RQ-10 come from the mends of FX-9: a testbench case and a
review of the drain's back-to-back messages and the span-row clear, then a
review of the load slots beside the queue heads, each made on its RTL
before the layout, and the models brought up to date. Rows RQ-11 to
RQ-15 are from two reviews of the shorter slice turn, one of the span,
descriptor and allocator changes and one of the columns' drain count, each
made on its RTL before the layout, and rows RQ-16 and RQ-17 from the
testbench's descriptor cases written after them. Rows RQ-18 to RQ-21 are
from a review of the shorter slice turn for long runs of 12-beat blocks
(four row starts a cycle, an earlier ``st_done``, one-pass half words at
8 lanes), made on its RTL before the layout. Rows RQ-22 and RQ-23 are the
slice layout's timing and outline misses that followed, and row RQ-24 is
from a review of the set-up that replaced four row starts a cycle. Rows
RQ-25 and RQ-26 are misses of requirement 2 at 8 combiner lanes that the
throughput run showed, and row RQ-27 is from a review of their fix, made on
its RTL before the sign-off runs. The last column gives the
result of the named test or run on
the current RTL, with its figure where it has one. The bench runs are those
of ``make bench`` in the simulator, and the models are those of Protocol
models. A test that has not been run says so.

.. list-table::
   :header-rows: 1
   :widths: 6 26 7 27 14 20

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Result
   * - DR-1
     - The read stage table put a register on every edge from 0 to 10,
       eleven in all, so a read took 11 cycles against a bound of 10.
     - high
     - Exactly ten registers from the request ports to the response ports,
       counting the SRAM's input register. The mid-spine stage drives the
       slice's request register directly.
     - workload (read_latency_max, reads of slice 0 and slice 7)
     - pass: workload, read_latency_max 10
   * - DR-2
     - At 256QAM with LBRM, E/Ncb is 0.6 to 0.71 (MCS 27, 273 PRBs, four
       layers: E 8,960 against Ncb 12,611 to 14,860). Moving ceil(Ncb/16)
       words a block over one-word-a-cycle links needs 1.4 to 1.66 words a
       cycle, and each stream falls to about 9 to 11 of 16.
     - high
     - The drain moves only the words that the transmission wrote, the
       load only the prior span, and the descriptor gives the span that
       holds soft bits. The specification derives requirement 2 for first
       transmissions and the decoder-paced rate for retransmissions.
     - workload (llr_accept_min16), retx
     - workload pass, llr_accept_min16 16. retx pass: retx_accept_mean16
       11.41 against the derived bound of 11.36, with the direct load write
       and the spare issue word (SL-1, SL-5). Before them it was 9.69,
       because the load port took one beat in two

   * - DR-3
     - A retransmission's first block waited for its whole prior load (789
       to 1,584 words) before any LLR was combined, so llr_accept_min16
       fell to 0 at every retransmitted header.
     - high
     - Prior words enter the bank queues as read-modify-writes in any order
       against the LLRs. The order matters only where a position takes two
       LLRs (E > Ncb), and the specification lists the outcomes.
     - retx, wrap, bank read-modify-write model
     - pass: retx, wrap, bank_rmw
   * - DR-4
     - Channels of 8 um had to carry about 430 wires between the spine and
       two slices' pins against 385 vertical tracks.
     - high
     - Channels of 12 um and a 24 um spine. Read data leaves the slice as
       64-bit compressed words and is expanded at the top's east edge. The
       top is about 709 x 237 um.
     - top global route (no overflow in channels and spine), channel-width
       check
     - top-48: the spine is 40 um, the global route has 102 tracks over
       capacity, and the detailed route ends with no violation; the
       channels hold no rows

   * - DR-5
     - A core reset, power-up or the end of scan shift left slices marked
       free with old or random contents, and the next new-data block added
       onto them.
     - high
     - Every slice clears (256 cycles) after a reset and counts as free only
       when the clear has ended. The specification includes this in what a
       core reset does.
     - reset_core, gate-level runs from random and all-ones memory
     - reset_core pass. The four-state check of reset_both and apb from
       power-up passes. Gate-level runs of the slice's routed netlist pass
       (sign-off, slice-8)

   * - DR-6
     - About 213 east pins of the slice did not fit the 14 um band under the
       east SRAM column on M4 alone (about 145 places).
     - medium
     - East and west pins on M4 and M6. Compressed read data brings the east
       edge to about 150 pins.
     - slice pin placement and floorplan check, slice global route
     - pass: slice-8 routes with no violation (83 tracks over at global
       route) and top-48 with none (102 over)

   * - DR-7
     - A 40-deep ingress FIFO for a 35 to 40 cycle header parse cost about
       10,500 cells, three quarters of the top's 14,000.
     - medium
     - The header parse finishes within 16 beats (reciprocals for constant
       divisors, a radix-4 divider), counted in the top's cell plan. The
       FIFOs were 32 beats, not the plan's 16, because an idle stream
       needed about 28 beats of buffering from a header to its first
       accepted beat (DR-18), and are 26 beats since the splitter change
       and the depth runs (SZ-2).
     - first synthesis cell report per top unit, workload (back-to-back
       transport blocks with the largest C)
     - workload pass, llr_accept_min16 16 with 26-beat FIFOs. Cells
       per top unit in the specification's Sizes section
   * - DR-8
     - After a core reset alone, the store could go on sending untagged
       words of an old load, and the next request took them as its own.
     - medium
     - Load beats carry the tag of their request. Beats that match no open
       request are dropped and counted.
     - reset_core (reset with a load half delivered, then a
       retransmission), slice life-cycle model
     - pass: reset_core, slice_lifecycle
   * - DR-9
     - A short stream, a malformed header or a decoder that never sends its
       last read held a slice for good, and eight such events stopped both
       streams.
     - medium
     - Range checks reject a header and drop its beats. An early end or a
       new header closes the block with an error bit, beats past G are
       dropped, status counters count each event, and the RELEASE register
       frees a slice.
     - errors (short and long streams, bad Qm, G not a multiple of NL*Qm,
       no last read, then normal traffic)
     - pass: errors
   * - DR-10
     - Ncb is in general not a multiple of 16 (BG2 with TBS 256 gives 1,800,
       LBRM gives 14,860), so Ncb/16 words lost the last soft bits and a
       read of the last word returned an error.
     - medium
     - The buffer has ceil(Ncb/16) words, and the unused tail of the last
       word stays zero.
     - modes (BG2 TBS 256 and an LBRM case, reads of the last word)
     - pass: modes
   * - DR-11
     - Rows 64 words apart (BG1, Zc 384, rv2, E 8,192) all land in one bank
       together, 16 accesses in 16 cycles on a single-port bank, so the
       plan's claim of bank skew was false.
     - medium
     - The claim is removed. Bank queues hold Qm entries, a full word of a
       new-data block without wrap is written without a read, and the burst
       is shown to pass.
     - burst (E 8,192 rv2 as new data and as a retransmission after rv0
       with its load at full rate, and new data with E > Ncb on both
       codewords) at 8 and 16 combiner lanes, bank read-modify-write
       model
     - 16 lanes pass: burst_accept_min16 16, burst_repeat_accept_min16
       16, burst_retx_accept_min16 16. 8 lanes (make bench BENCH_LANES=8
       at 59dcc05) pass all twelve runs: burst_accept_min16 16,
       burst_repeat_accept_min16 15, burst_retx_accept_min16 15 (14 and
       12 on earlier RTL). bank_rmw_burst16 and bank_rmw_burst8 pass, the
       latter at 15 with the direct load write. COMBINE_LANES stays 16,
       which keeps a cycle in hand
   * - DR-12
     - The locked cell limits are twice the planned sizes (44,000 and
       28,000), so a far larger design would pass the size check.
     - medium
     - No change to the lock, which is a ceiling, since synthesis settings
       alone move the count by half. The specification derives each
       level's cells and the placed instances by unit from the design as
       built (section Sizes), beside the mission's estimates, and
       ``make cell-counts`` holds the build to those derived sizes.
     - make cell-counts against the derived sizes, and the sign-off size
       check
     - pass against the derived sizes: slice 34,332 synthesized cells
       (derived 34,300, estimate 22,000), top 42,983 of its own (derived
       43,000, estimate 14,000), 357,971 placed instances (derived 358,200,
       estimate 190,000), at slice-13 and top-55. The sign-off size check
       passes at the top, 41,701 logic cells against 42,000

   * - DR-13
     - The store keeps soft bits by word address, yet load and drain beats
       carried no address, so a load that leaves out filler words or a
       drain that starts mid-buffer could not be placed.
     - high
     - An 11-bit load_addr and drain_addr on every beat.
     - retx, wrap
     - pass: retx, wrap
   * - DR-14
     - Filler words inside the span push first transmissions below 15 of
       16. With TBS 11,272, G 12,160, C 2, Zc 288, F 664 and E 6,080, a
       block spans 422 words, and two codewords deliver two blocks every
       760 cycles to a drain of one word a cycle.
     - high
     - The drain leaves out words that hold only filler positions, and the
       descriptor's K and F let the decoder skip them. That brings the
       drain to 760 words in 760 cycles, with no margin. For the margin, an
       assignment that leaves fewer than two slices free or clearing holds
       its codeword to 15 beats in 16.
     - modes (this transport block twenty times on both codewords, read
       without the filler words, filler_accept_min16)
     - pass: filler_accept_min16 15 on both streams (mean 15.69) at twenty
       blocks, where pacing holds the streams to 15 in 16. At eight blocks
       it was 16 after the splitter change (TS-6) and 14 before it, when
       each stream lost two cycles at every transport-block boundary. The
       spans, the words that each drain leaves out and the descriptor's K
       and F pass

   * - DR-15
     - After a core reset, leftover beats of a load requested before the
       reset can carry the same tag as the new request and be combined.
     - high
     - A flush request after every core reset, and every beat is dropped up
       to its answer. The life-cycle model shows that the flush must also
       carry a count, because with two resets close together the answer of
       the first flush ends the dropping of the second. The flush tag's bits
       7:0 hold a count that a core reset raises when it finds the last
       flush unanswered, kept through the core reset.
     - reset_core, slice life-cycle model with and without the count
     - pass: reset_core (two core resets before a flush answer, next flush
       with count 1), slice_lifecycle, which fails without the count

   * - DR-16
     - A new-data transport block cut short leaves the soft bits of the
       process's previous data in the store for its later blocks, and its
       retransmission loads them.
     - high
     - An invalidate for (cw, proc) on the drain port when a new-data
       header is accepted. Load requests of that process queued while it
       is pending wait for it. A pair whose invalidate a core reset may
       have cut off takes its next header as new data.
     - errors (short stream, then a retransmission), reset_core, slice
       life-cycle model with and without the rule for cut-off invalidates
     - pass: errors, reset_core (a core reset cuts an invalidate off and the
       next retransmission is taken as new data), slice_lifecycle, which
       fails without the rule

   * - DR-17
     - The asserting edge of an asynchronous reset reaches registers with
       synchronous reset at different clock edges, so parts of a domain
       leave their reset state apart.
     - medium
     - Both edges of each reset are synchronized with plain flops, and only
       the synchronized reset drives resets and the ready gating. Its delay
       is counted in the minimum reset length.
     - reset_core, reset_apb, reset_both
     - pass: reset_core, reset_apb, reset_both, and the four-state
       check from power-up
   * - DR-18
     - The workload run gave llr_accept_min16 6 with 16-beat ingress FIFOs.
       From a header on an idle stream to its first accepted beat takes
       about 28 cycles (parse 16, blk_valid 2 to 3, set-up 8, ready 1),
       while a 16-beat FIFO with the skid and broadcast stages holds only
       about 20 beats.
     - high
     - 32-beat ingress FIFOs at first. The top gives blk_valid about two
       cycles after the parse result and relies on the slice's llr_ready.
       Back-to-back transport blocks, not the idle start, set the depth
       (TS-6), and the splitter no longer loses two cycles at each
       boundary. The FIFO is now 26 beats, the least depth at which the
       workload and burst runs keep 16 of 16 (SZ-2).
     - workload (llr_accept_min16), burst, modes (filler_accept_min16,
       transport blocks back to back)
     - pass at 26 beats: workload, llr_accept_min16 16. burst 16. modes,
       filler_accept_min16 15 at twenty transport blocks back to back. At
       25 beats the workload and burst give 15, at 24 the burst and modes
       runs fail
   * - TS-1
     - Forward registers with credits in place of the elastic stages make
       the top larger. The LLR and load buses drop beats at every column,
       so each column needs a buffer of its own for its round trip (2k + 4
       entries at column k), about 8,600 registers in all against the 3,510
       of the 20 elastic stages on those buses and the drain.
     - high
     - Credits dropped. The elastic stage is rebuilt from clock-gated
       registers instead: two entries written in turn, with gate enables
       that come only from the stage's own occupancy bits.
     - top synthesis cells per unit, workload, stalls
     - top-49: the 24 stages go from 14,125 to 7,082 cells and the top
       from 55,329 to 48,356 logic cells. Bench 12 of 12 pass,
       llr_accept_min16 16, read_latency_max 10
   * - TS-2
     - With credits, one end buffer per bus, or buffers not sized per
       column, fail requirement 2. A buffer of 6 at column 3 gives slices 3
       and 7 about 9.6 beats in 16, and 4 entries at the east drain give
       slices 0 and 4 0.4 words a cycle against the 0.94 needed.
     - high
     - None needed, because no credits are built (TS-1).
     - workload with blocks in slices 3 and 7, drains from slices 0 and 4
     - not applicable
   * - TS-3
     - With credits, a core reset while a credit sits in a return register
       without reset leaves the sender with 11 credits for 10 entries, and
       the 11th beat overwrites the oldest entry.
     - medium
     - None needed, because no credits are built. The rebuilt stage resets
       its valid, full and ready bits as before and leaves the data
       unreset.
     - reset_core
     - pass: reset_core (top-49 RTL)
   * - TS-4
     - With credits, a counter per column for the drain writes into a full
       east buffer when the arbiter switches from slice 0 to slice 7 while
       drain_ready is low.
     - medium
     - None needed, because no credits are built.
     - stalls
     - pass: stalls (top-49 RTL)
   * - TS-5
     - The shorter FIFO rested on two wrong figures. Each ingress FIFO is
       about 3,300 cells (2,128 registers), while the 21,000 cells quoted
       are the whole ingress of both codewords. The slice's set-up cannot
       overlap the parse either, since it starts from blk_e and blk_k0,
       which the parse gives from phase 16.
     - high
     - The overlap is dropped. Only the cycles that the top itself adds at
       a transport block start can go (TS-6, TS-7).
     - cell report of g_codeword[n].u_ingress.u_fifo
     - top-49: 3,331 and 3,315 cells at 32 beats
   * - TS-6
     - Back-to-back transport blocks set the FIFO depth, not the start of
       an idle stream. The splitter spends IDLE, HEADER and WAIT_BLOCK on
       each header while the port goes on taking beats, so back-to-back
       blocks need 27 to 29 beats, and 24 beats give 13 of 16 at every
       boundary.
     - high
     - The splitter pops a header in IDLE when no block of the old
       transport block is open, and issues the first beat in the cycle that
       WAIT_BLOCK finds its block.
     - back-to-back transport blocks on both codewords with the headers in
       the same cycle, slices 0 and 7, FIFO at 26
     - modes passes at 32 beats. Its filler phase (back-to-back transport
       blocks on both codewords) lost two cycles of each stream at every
       boundary before the change and none after, and filler_accept_min16
       rose from 14 to 16. At 26 beats the modes and burst runs pass (15
       and 16). A run with both headers in the same cycle on slices 0 and 7
       is not in the bench, since the testbench cannot choose the slices
   * - TS-7
     - A transport block's first block gets its slice only when the parse
       result is taken, with the FIFO's beats as its only slack. Both
       codewords repeating the filler transport block (TBS 11,272, C 2, E
       6,080, a header every 1,520 cycles) can make block 0 wait up to 256
       cycles for a clearing slice, and llr_accept_min16 falls to 0.
     - high
     - The allocator is to reserve a slice for each codeword's next
       transport block when the last block of the current one is granted,
       count it in the pacing pool and grant block 0 from it. Not built
       yet.
     - the filler transport block repeated at least 20 times on both
       codewords, decoder at full rate
     - met without the reservation, which was not built. The modes run
       now sends the filler transport block twenty times back to back on
       both codewords and gives filler_accept_min16 15 on both streams
       (mean 15.69), the steady pattern that pacing sets, against the
       requirement's 15. The trial that gave 0 at 32 beats (run record of
       the ingress depth) came before the splitter change of TS-6, which
       removed the two cycles lost at each boundary. At 26 beats the same
       run still gives 15 (SZ-2)
   * - TS-8
     - The ingress FIFO works only at a power-of-two depth. Its pointers
       wrap at the next power of two, so at 26 beats the 27th push writes
       no entry and a later pop reads one that does not exist.
     - medium
     - Both pointers wrap at DEPTH - 1, with the FIFO at 26 beats.
     - stalls and workload at the new depth
     - pass: all twelve runs at 26 beats, llr_accept_min16 16
   * - TS-9
     - Storing registers inverted breaks the pairing of registers by name
       and value that sign-off's RTL check relies on, and the equivalence
       check of the top would then need a polarity map.
     - high
     - Synthesis keeps the polarity of every register. The RTL itself now
       stores the complement in every other register of the top's plain
       chains (block starts, records, read word, record tables, level copy,
       response register, held and status copies), so the names and
       values match the RTL.
     - equivalence of the top netlist, sign-off RTL check, scan shift
     - see the whole sign-off run of top-53 in the size record

   * - SL-1
     - Every bank write shares the combiner's one write-data register, and
       its issue stage grants one queue entry a cycle. At the
       retransmission bound (11.37 of 16) write-backs hold that register on
       0.36 of cycles, which leaves a direct load write at most 0.64 beats a
       cycle, while each stream takes 16 LLRs for every prior word, so the
       bound needs 0.71.
     - high
     - The direct load write has its own path: a 64-bit data register, a
       write select a bank and a 2-to-1 mux in front of each bank's data
       pins. It takes no grant of the combiner. Bank priority is
       write-back, row read, direct load write, load read.
     - retx at 16 and 8 lanes (retx_accept_mean16, share of offered load
       beats taken), bank read-modify-write model
     - retx pass at 16 lanes, retx_accept_mean16 11.41 against the bound of
       11.36. At 8 lanes 11.61 in a build outside make bench. Load beats are
       taken on 0.62 of the cycles offered at both widths, below the 0.71
       that the review derived. Counters in a copy of the slice show why:
       the loads of this run arrive late enough that 55 to 60% of their
       words are already touched (335 of 561 in slice 7), and the head then
       waits for one of the two read-modify-write slots, on nearly every
       cycle that the port is held. bank_rmw pass
   * - SL-2
     - A word that no LLR has reached when its beat is accepted can be
       reached before its write lands. In rv2 of the MCS 27 block row 6
       starts at position 269 and enters word 17 at its fourth LLR. A prior
       word 17 decided at acceptance and held for bank 3 behind write-backs
       is written after the row's read of word 17 (the prior is lost) or
       after its write-back (the LLRs are lost).
     - high
     - The head of the direct queue is decided in every cycle in which it
       waits, from a frontier 16 ranks past the rank register, and one
       cycle before its bank pins, for a bank that then gets no command
       from the combiner. A word reached meanwhile goes to the
       read-modify-write.
     - directed retx: load from word 0 with the first LLR beat and a
       write-back held on bank 3 in cycles 17 to 22. Bank model blocks 3
       and 4
     - bank_rmw pass, and a variant that decides once at acceptance fails
       (direct write lands on a touched word, block 4). Directed test not
       yet run
   * - SL-3
     - No state of the slice could tell untouched words. A 2,048-bit map
       takes the slice past the 7,200 flops of its 12 chains, and a plain
       range from a row's start word to its frontier collapses once the row
       has walked its whole buffer (TBS 32 with LBRM, Ncb 48, Qm 2, rv1, G
       204: word 2 called untouched at column 30 though both rows wrote it).
     - high
     - A start word and a frontier word a row, the range taken circularly
       once the frontier has passed the buffer end, and a lap flag a row set
       when the frontier comes round to the word before the start word,
       after which every word is touched. No word is touched during set-up.
       The rule errs only towards the read-modify-write.
     - wrap, with heavy-repetition blocks sent again as retransmissions and
       the load held back past the lap. Bank model block 6
     - bank_rmw pass. Without the lap flag block 6 fails (tracker reports
       a touched word as untouched). Directed test not yet run
   * - SL-4
     - At 8 combiner lanes a block whose words are all read-modify-writes
       uses the whole combiner, so the aligned burst sent as a
       retransmission with its load at full rate gives 14 of 16 in the bank
       model. The burst, workload and filler runs of the testbench send new
       data and cannot show this.
     - medium
     - COMBINE_LANES stays 16. It moves to 8 only when the two runs listed
       here give at least 15 of 16 at 8 lanes.
     - burst at 8 and 16 lanes with the burst as a retransmission whose
       load runs at full rate, and new data with E > Ncb − F' on both
       codewords at 256QAM (TBS 8,424, one layer, G 50,688).
       bank_rmw_burst8 and bank_rmw_burst16
     - bank_rmw_burst8 15 and bank_rmw_burst16 16 with the direct load
       write. At 8 lanes, in a build outside make bench, all twelve runs
       pass (burst_accept_min16 16). The two burst cases not yet run
   * - SL-5
     - A row that wraps past a buffer end that is not on a word edge has
       only Ncb mod 16 LLRs in word W − 1 (3 at Ncb 12,611) and must leave
       it while its issue word still waits for the combiner. The front end
       then stops for up to 6 cycles, because the rows advance together.
     - medium
     - One spare issue word shared by the rows, offered each cycle to a row
       whose fill word is word W − 1, else to a held row. Its queue entry
       follows the row's older issue word and precedes any newer one, the
       combiner frees it when it takes it, and a row stops as before while
       the spare is taken. The entry marks the spare in its source field,
       so the queues stay 13 bits wide.
     - retx at 8 and 16 lanes, counting cycles with a held row. Directed
       rv2 at Ncb 12,611 with prior word 787 loaded in the cycle that the
       row leaves it
     - retx and wrap pass at both widths. Counters in a copy of the slice
       at 16 lanes: in retx no busy cycle has a held row and each slice
       uses the spare once or twice, and in wrap slice 0 still has 38 held
       cycles in 4,703. Directed test not yet run
   * - SL-6
     - The load port's ready cannot depend on the address, and with two
       slots shared by both kinds of prior word a word that waits for its
       read-modify-write holds one slot, so the other turns over one beat
       in two.
     - medium
     - A direct queue of two entries apart from the two read-modify-write
       slots. A touched head moves to a free slot at once, so only a head
       that finds both slots full holds back the words behind it.
     - retx (share of offered load beats taken), burst as a retransmission
       with its load. Bank model burst runs
     - bank_rmw_burst16 and bank_rmw_burst8: 63 of 64 prior words written
       directly, the load ends at LLR beat 119 and 118. retx share 0.62,
       limited by the two slots when most words are touched (SL-1), so more
       slots are the next step if the share must rise. Burst as a
       retransmission not yet run
   * - SL-7
     - The done rule and the flush did not cover a direct path. A direct
       word kept across a forced release or a core reset could land after
       the clear had passed its address (word 700, bank 3, address 87 is
       cleared in the 88th cycle), leaving a free slice that is not zero. A
       beat with load_empty carries no word but could still be written.
     - medium
     - The block is done only once the direct queue and its write register
       are empty. Both are emptied with the slots at a release or a core
       reset, no direct write is decided while the clear runs, and a beat
       with load_empty takes no entry.
     - reset_core and errors (release) with a direct word held behind a
       write-back. retx answered by load_empty with nonzero load_data and
       load_addr inside the span, words outside the span read zero
     - reset_core and errors pass without the held direct word. Bank model
       checks an empty direct path at the end of every block. Directed
       tests not yet run
   * - SL-8
     - Combining code 0x8 into a cleared position gives 0x0, but a direct
       write would keep 0x8, so a lane that no LLR reaches would drain
       differently by path.
     - low
     - Both load paths clear bit 3 of each lane whose magnitude index is 0.
       The interface states that a load code 0x8 is taken as 0x0.
     - directed retx with 0x8 in a lane that no LLR reaches, drain compared
       with the model
     - not yet run
   * - SL-9
     - Codes at positions at or above Ncb in the last word of a load (lanes
       3 to 15 of word 788 at Ncb 12,611) were combined or would be written
       as they came, against the rule that those positions stay zero.
     - low
     - Both load paths drop the codes of word W − 1 in lanes Ncb mod 16 to
       15.
     - modes, with a load of word W − 1 whose tail lanes are not zero
     - not yet run
   * - SZ-1
     - With the column copies gone, the configuration unit's register in
       the west drives the settings pins of slices 3 and 7 (about 730 um)
       and the read unit's level copy (about 770 um), against the slice's
       port budget that assumes a top register at most about 330 um away.
       The copies were added when top-4 missed this path by 715 ps.
     - medium
     - Kept without copies, since the settings change only while no block
       is in flight. The budget comments in the slice's constraints and
       sign-off configuration name the settings pins as the exception. The
       whole sign-off run of top-53 then read -14.2 ps on u_cfg.level[55]
       to slice 7, so the settings registers now stand in the spine at the
       middle of the die.
     - top sign-off slack at the slow corner, flat timing
     - top-53: -14.2 ps (5 endpoints). top-54t, settings registers in the
       middle: slack check passes, +16.6 ps setup, +13.4 ps hold
   * - SZ-2
     - At 26 beats the FIFO covers the start of a transport block with
       little to spare, so a block 0 granted a cycle or two late (round
       robin against the other codeword's next block, or a clearing slice)
       can reach the port. At 32 beats such a start lost nothing.
     - medium
     - Kept at 26, the least depth at which the workload and burst runs
       keep 16 of 16. The round robin delays a block 0 by one cycle at
       most, and that start still keeps 16 of 16 at 26 beats. The
       allocator's reservation of TS-7, for a block 0 that waits for a
       clearing slice, is not built.
     - workload, burst (late_grant_accept_min16: headers on both
       codewords in one cycle, checked at the ports, with three slices
       held and five free so that pacing stays off) and modes at 24, 25
       and 26 beats
     - pass at 26 (16, 16, 15), late grant 16 with its FIFO at 25 of 26
       beats. At 25 (15, 15, 15), late grant 15. At 24 the burst and modes
       runs fail, late grant 14
   * - SZ-3
     - The first draft gated the APB settings registers with their write
       decode as the enable, so the APB ports reached clock gates, against
       the rule that no port drives a gate enable.
     - medium
     - The APB registers keep their hold muxes.
     - none needed (RTL read)
     - fixed before layout
   * - SZ-4
     - Passages of the specification, the review rows and the RTL comments
       still described 32-beat FIFOs, settings copies in the margins and
       the read unit's levels from the last column.
     - low
     - Updated with the change.
     - none needed
     - done
   * - LQ-1
     - The store holds its answers while eight retransmissions take every
       slice, a RELEASE frees one busy slice and a ninth block takes it
       after its clear. The released slice's request stays open until the
       store answers it, so the ninth request meets a full 8-entry queue
       and is dropped. That block never gets its load and never completes.
     - high
     - The load path registers a room flag, high while fewer than seven
       requests are open, and the allocator assigns a block with prior soft
       bits only while it is high. The interface document states the limit.
     - errors (eight open load requests and a RELEASE)
     - failed before the fix (no load request 0800). Passes with it, seven
       requests open at the RELEASE
   * - LQ-2
     - The first text said that no block with prior soft bits is assigned
       while seven requests are open. The flag is registered, so both
       codewords sending four retransmissions each with the answers held
       still leave eight open, one more than the text allowed.
     - low
     - The interface document gives the rule by the previous cycle's count
       and the bound of eight. No request is lost, since the queue holds
       eight.
     - errors (retransmissions on both codewords with the answers held,
       and a monitor of the open requests in every cycle since the last
       core reset)
     - pass: eight requests open, none lost; the monitor fails at nine
       when the RTL's limit is raised
   * - LQ-3
     - A core reset empties the load path's request queue, so a store that
       has not answered its requests can hold more than eight (the old
       ones, the flush and eight new ones). A store sized for eight with
       ``load_req_ready`` tied high would lose requests.
     - low
     - The interface document says that the count starts again at a core
       reset and that the store must hold ``load_req_ready`` low while it
       has no room.
     - none (a rule for the store)
     - stated
   * - SP-1
     - The rule held only to a group's spot, measured from the register's
       origin, with no margin (24.9 um at most against 25). The group's
       5.8 um of cells started 4 um west of the spot, so 15 slice and 164
       top control registers had no group whose every cell was within the
       distance (worst ``u_read.rd_rsp_data[56]`` at 27.5 um).
     - medium
     - The rule now holds every cell of a group, centre to centre, after
       legalization. The cells stand in two rows centred on the spot, and
       a spot reaches the rule's distance less 4 um.
     - floorplan check ``spares/reach`` on both placed layouts
     - pass: 17.5 um in the slice and 18.5 um at the top (rel-6); fails on
       a DEF whose spares are renamed away (``make check-floorplan-selftest``)
   * - SP-2
     - A group's flops took the clock of its nearest register, and the
       cover ignored clocks, so 314 of the top's 459 APB registers had no
       APB-clock spare flop within the distance (worst
       ``u_apb.status_inverted[123]`` at 44.5 um).
     - medium
     - The cover runs for each clock apart, and each group's flops take its
       clock.
     - the spare stage's report (groups by clock)
     - four APB-clock groups at the top (rel-6), every APB register within
       15 um of a spot of its clock
   * - SP-3
     - The distance came from the NAND2x1. The AO22x1 mux is slower and
       took 110 ps with the detour at 25 um, over the budget of 94 ps.
     - low
     - The distance comes from the slowest cell of the group, the AO22x1,
       93.5 ps at 19 um.
     - recomputed from the SS Liberty and the platform's wire RC
     - 19 um
   * - SP-4
     - The top's scan shift simulation had not been run on the layout with
       spares, so the documents' claim that shift tests the spare flops
       rested on the slice alone.
     - medium
     - The scan shift simulation runs on both levels in ``make signoff``.
     - scan shift of both levels
     - pass: 12 and 123 chains (rel-6), longest 557 and 534
   * - SP-5
     - The stage added its spliced flops to the chain report, so a second
       run of detailed placement alone from the resized database would
       count them twice.
     - low
     - The stage counts every chain again on the database and writes that
       count.
     - scan shift of both levels, which holds each chain's traced length
       to the report
     - pass: every chain's report count equals its trace (rel-6)
   * - SP-6
     - The slice's build folder held reports of a later placement than its
       routed database (the same content, another run).
     - low
     - None in the flow, since the content is the same. The release is
       built from an empty build folder.
     - the release build
     - one run
   * - SP-7
     - The generated spare table named a run (``test``) that is not
       recorded.
     - low
     - The table is generated again from the release build with its run's
       name.
     - ``make integration-figures``
     - generated from slice-16 and top-60, the layouts of rel-6
   * - FX-1
     - Seven slices hold done blocks whose last read is held back. A
       block gets the eighth slice while the drain port takes one beat in
       100. The slice frees itself 256 cycles after its own last drain
       word, a second block gets it, and the end of the first block's
       message at the port then clears the second block's drain record.
       The second block never drains. In the same way a retransmission's
       load request left before the earlier transmission's drain had left
       the port.
     - high
     - The drain unit sends a one-cycle drained pulse west through the
       column stages when a block's message has left the port or a
       release dropped it. The allocator keeps a slice until then, and
       the load wait ends only then.
     - stalls (drain behind port, load behind port drain)
     - failed before the fix (the second block in slice 7 did not drain;
       the rv3 load request left while the rv2 drain waited). Pass
   * - FX-2
     - RELEASE of a slice whose block still expects LLRs. The column
       keeps offering the block's beats, which the clearing slice never
       takes, so the stream stops. A later block in that slice took beats
       left over from the released one, and a block start that met the
       release was lost at the slice.
     - high
     - The splitter reads and drops the rest of an abandoned block, the
       column drops LLR beats for a released slice until its next block
       start, and the allocator owns a released slice for 16 cycles more
       than its state's lag through the columns.
     - errors (release combining, release meets start)
     - failed before the fix (the stream took 58 of its 200 beats;
       leftover codes in the next block; a stream stopped). Pass
   * - FX-3
     - RELEASE of a done slice whose drain had not started at the top's
       port. The slice counted its message as open from the first word it
       offered and waited for a drain_last that never came, so it stayed
       done until a core reset.
     - high
     - A slice's message is open only from its first word's transfer. At
       a release, a message that is not open is dropped with drain_valid
       low in that cycle.
     - errors (release before drain); slice bench (release undrained)
     - failed before the fix (STATUS 0x000008f7, expected 0x000000ff).
       Pass
   * - FX-4
     - A header that waited in the ingress skid register was parsed with
       CTRL and TBS_LBRM as they were at the parse, not at its
       acceptance, and was rejected after a later CTRL write.
     - medium
     - Each beat takes CTRL bit 0 and TBS_LBRM into the skid register
       with it.
     - apb (settings at acceptance)
     - failed before the fix (HDR_REJECT 1, expected 0). Pass
   * - FX-5
     - New data twice on one (cw, proc): the older transport block's last
       block start and the newer one's invalidate reached the drain unit
       in the same cycle, and for one cycle the invalidate was free to
       go.
     - high
     - The invalidate is held back by the same cycle's drain records and
       block starts.
     - stalls (invalidate behind drains) and the store's check of
       invalidate order
     - failed before the fix (invalidate of cw 1 proc 1 ahead of the
       drain of block 4). Pass
   * - FX-6
     - k0 among fillers that run up to Ncb started at position Ncb,
       outside the buffer, and every LLR landed one place off.
     - high
     - Such a k0 starts at position 0, as the bit selection wraps.
     - rows (closed spans, case 3); slice bench span cases
     - failed before the fix (span 8+3, expected 0+2). Pass
   * - FX-7
     - The written span of a block whose stream ended early took every
       row as written to its end, so descriptor and drain covered the
       whole block.
     - medium
     - The span unit searches the rows' last words and start words for
       the longest unwritten run, m(m + 3) + 1 cycles for m rows.
     - rows (closed spans, cases 0 to 2); slice bench span cases
     - failed before the fix (104+643, expected 246+331). Pass: 246+331,
       15+45 and 4+19
   * - FX-8
     - A core reset just after the core took a status request cleared the
       acknowledge that the APB half may already have caught. The core
       half, out of a short reset, loaded a new snapshot within the
       window in which the APB half still sampled the old one.
     - medium
     - The core takes no request for 16 cycles after its reset ends, at
       least 29 ns after the clear, against the APB half's last sample at
       about 21 ns.
     - make bench-crossing (margin, mixing and refresh checks on the
       crossing's registers)
     - failed before the fix (a new status 16.992 ns after the clear,
       against 21.143 ns). Pass, least margin 30.2 ns
   * - FX-9
     - Requirement 2 with short transport blocks, runs of retransmissions
       and 8 combiner lanes: one-block transport blocks of 96 and 12
       beats, ten rv-2 retransmissions of the aligned burst, and
       retransmissions at 8 lanes stall.
     - high
     - Mended in part (specification, section Throughput). A done block
       clears only its span's rows and the drain names the next block
       while one streams, so 96-beat blocks keep up. The load slots go to
       the combiner beside the queue heads, so runs of retransmissions keep
       up at 16 lanes and single ones at 8, and the slice lost 483 cells.
       The span unit works during the combiner's tail, the descriptor,
       the drain end and the grant each lose a register, and a column lets
       the next drain message go once the current end has passed it, so a
       12-beat block turns its slice in 68 or 69 cycles. Not mended: 12-beat
       blocks at 8 lanes (a turn of about 75 cycles) and runs of
       retransmissions at 8 lanes (late prior words take the load port to
       half a word a cycle).
     - burst (one_block_accept_min16); make bench-throughput
       (throughput and combiner runs)
     - 0 of 16 before the mends. Now one-block 96 beats 16 at 16 and 8
       lanes, 12 beats 11 at 16 lanes (limit 11), ten rv-2 retransmissions
       15 at 16 lanes, combiner run 15, 15, 16 and 15 at 8 lanes. Listed as
       pending: 12 beats 5 at 8 lanes, ten rv-2 retransmissions 0 at 8
       lanes
   * - FX-10
     - The slice control's comments said the clear runs on through the
       reset, and the flow constraints said the shift mode times scan_en
       and test_mode at the tester cycle.
     - low
     - The comments say what the code and the sign-off modes do.
     - reading
     - done
   * - RW-1
     - A RELEASE written during a core reset reaches the core after it,
       and its slice clears again, where the interface said it had no
       effect.
     - medium
     - None in the RTL, since filtering it would also drop a RELEASE
       written just after the reset. The interface now says so.
     - none
     - not tested
   * - RW-2
     - After a RELEASE the allocator also waits for a started drain
       message to end at the port, which the documents left out.
     - low
     - The specification and the interface say it.
     - errors (release before drain)
     - pass
   * - RW-3
     - The changed load wait was not model-checked. The slice life-cycle
       model still ended the wait when the slice was free again.
     - low
     - The model now keeps a slice until its block's message has left the
       drain port, as the allocator does, with a switch that turns the
       hold off.
     - make model
     - pass: 2,982,081 states in 236 s; with the hold off it fails with a
       retransmission that misses a drained transmission
   * - RW-4
     - A slice's drain port drops drain_valid without a transfer at
       blk_release, against the general handshake rule.
     - low
     - The interface names the exception.
     - slice bench (release undrained)
     - pass
   * - RQ-1
     - With the next block named while one streams, a new-data block behind
       its pair's pending invalidate was no candidate until the invalidate
       left the port, so blocks done later were named first (seven done
       blocks drained in the order 1 2 0 4 3 5 6).
     - high
     - Ready invalidates go into the output stage before the current
       block's first word and count as issued there, and a block behind a
       ready invalidate keeps its age.
     - stalls (done blocks drained back to back); make model (drain order,
       rule switches)
     - failed before the fix; pass
   * - RQ-2
     - A store answering with an earlier, larger Ncb (LBRM changed) writes
       prior words at or above W, which lie in no span, so the span-row
       clear left them. The next block read stale words outside its span
       and drained a word combined with them.
     - high
     - A prior word at or above W makes the clear after the block take
       every row. The interface says the block's spans are then not
       defined.
     - slice bench, stacked run (prior words past a smaller W)
     - failed before the fix (33 stale reads, one drain word, one short
       clear); pass
   * - RQ-3
     - The slice bench's clear check and the retx load wait still expected
       a 256-cycle clear after every done block.
     - low
     - Both follow the span-row rule. The load wait uses a block of 33 rows
       so that the clear binds.
     - slice bench (seeds 1 and 2); retx
     - pass
   * - RQ-4
     - The column stage's reason for picking LLR payloads by the naming beat
       rested on the 256-cycle clear.
     - low
     - The comment now rests on the slice's turn (last beat, reads, drain
       at the port, clear).
     - reading; a review monitor over 13 bench and throughput runs
     - done; no two beats in a column named one slice
   * - RQ-5
     - The port register of the drain grew by 40 bits of message fields,
       so the path from drain_ready and the hold enable's fan-out grew
       (61.2 to 55.7 ps before layout, fan-out 80 to 120).
     - medium
     - Measured on the layout.
     - top sign-off timing (so-8)
     - see the sign-off record in README
   * - RQ-6
     - The slice life-cycle model treats the column and output stages as
       one message, so it does not cover two block messages in flight.
     - low
     - A drain order model of three slices in two columns, cycle by cycle.
     - make model (drain_order, drain_order_release)
     - pass: 259,136 and 262,914 states; each of the two rules of RQ-1
       off fails
   * - RQ-7
     - With the slots beside the queue heads, the sizes text, FX-9 and the
       direct path's comment still described slots in the bank queues.
     - low
     - Text and comment follow the RTL.
     - reading
     - done
   * - RQ-8
     - The direct write's keep-off of both full slots' banks and the reserve
       that holds back a slot had no test that fails when either is broken.
     - low
     - A directed slice bench case.
     - slice bench (slot bank case)
     - see the sign-off record in README
   * - RQ-9
     - With the faster slots the retx run was never paced and the errors
       cuts found no held-off load beat, so both checks failed.
     - low
     - Twelve and nine rv2 blocks; the cuts use a retransmission whose
       store answer starts 1,200 cycles late.
     - retx; errors
     - pass (paced 1,795 cycles; cuts after 200 and 335 to 350 beats)
   * - RQ-10
     - The bank model still had slot entries in the bank queues.
     - low
     - The model follows the RTL, with five new rule switches.
     - make model (bank_rmw)
     - pass: 77,830 states; each switch off fails
   * - RQ-11
     - A RELEASE that reaches a slice in the cycle in which it finishes
       leaves it done for one cycle, and with the descriptor offered two
       cycles sooner the top still offered a descriptor for the abandoned
       block (a scratch comparison of the old and new done order over
       400,000 cycles: 4,268 such descriptors against 0).
     - medium
     - A descriptor also needs the slice's current done (cc514bb).
     - make bench-probe (the errors run with the case RELEASE against a
       block end, offsets -51 to -41, which reads the slice's pins through
       a bound probe and is skipped in the sign-off bench)
     - failed before the fix (a descriptor for the block released in its
       finishing cycle at offset -45); pass
   * - RQ-12
     - The specification, the README, the pending row and FX-9 still gave
       12-beat blocks 0 of 16 and a turn of 79 cycles.
     - low
     - The documents give the present figures (specification, Throughput).
     - reading
     - done
   * - RQ-13
     - The drain order model gives a slice only once ownership has cleared
       and holds load requests on ownership, where the RTL gives the slice
       in the cycle in which kept falls. No second block waits for a slice
       in the model, so it could not show RQ-14.
     - low
     - Not changed in the model, which clears ownership in the step of the
       drain end and checks there that no beat of the block is in flight.
       The request hold has a testbench case (RQ-14).
     - make model (drain order runs)
     - pass; the model does not cover RQ-14
   * - RQ-14
     - A load request held for a slice's earlier transmission waited for
       ever when a block waiting for a slice took that slice in the cycle
       in which kept fell, since ownership then stayed set (a unit bench
       of the allocator and load queue: 0 of 2 requests in 2,000 cycles).
     - high
     - The hold follows kept, as load_push_wait does (4d0ebb3).
     - stalls (a held load request while a waiting block takes its
       slice, drain -8 to 24 cycles after the reads)
     - failed before the fix (watchdog, neither request issued in 1,000
       cycles, every pass); pass
   * - RQ-15
     - The allocator's grant now starts at the westmost column stage's
       registers, up to about 230 um away, and drives the splitter, the
       load queue and the allocator's clock gates.
     - medium
     - Measured on the layout.
     - top sign-off timing (top-68)
     - the top's worst setup path is elsewhere, at +25.8 ps
   * - RQ-16
     - With descriptors held back by the decoder, a slice released while
       its descriptor waited kept its entry in the done order. When a new
       block in that slice became done, the old entry described it ahead of
       blocks done earlier and its own entry described it again. The fault
       predates the shorter turn.
     - high
     - A slice whose done rises while an entry of it waits marks that entry
       stale, and a stale head is popped without a descriptor (ccec412).
     - errors (RELEASE of a slice whose descriptor waits)
     - failed before the fix (a descriptor out of order and two that no
       transmission expects); pass
   * - RQ-17
     - The interface gave no order for descriptors, and did not say what a
       RELEASE does to a descriptor already offered on the port.
     - low
     - The interface says both: descriptors in the order in which blocks
       became done, and an offered descriptor stays until taken.
     - stalls (descriptors held back, blocks done in bursts); errors
     - pass
   * - RQ-18
     - With 200 one-block transport blocks of 12 beats on each codeword a
       slice turned a block in 68 to 70 cycles, where two blocks every
       16.95 cycles allow eight slices 67.8. Blocks queued for slices after
       about 80 transport blocks and codeword 0's worst window fell to 8
       of 16 at 16 lanes (5 at 8 lanes).
     - high
     - Set-up ends 6 cycles after ``blk_valid`` (four row starts a cycle in
       ad9066d, then the last two row pairs loaded after set-up, RQ-23),
       ``st_done`` rises up to three cycles before the done state, and at
       8 lanes a word part in one half of the lanes takes one pass and a
       bank with a second queued part goes first (ad9066d).
     - throughput (twelve-beat run of 200 transport blocks on each
       codeword, in make bench-throughput)
     - failed before the fix (8 at 16 lanes, 5 at 8); pass: 12 at 16 and
       at 8 lanes
   * - RQ-19
     - The earlier ``st_done`` lets the top see a block before the slice
       can answer reads. A read that reaches the slice in the first two
       cycles after ``st_done`` rises is answered with an error, and the
       interface still called ``st_done`` readable.
     - low
     - The interface gives the slice's read rule (answered from the second
       cycle after ``st_done``) and the top's path (descriptor three or four
       cycles after ``st_done``, request two more), so the top's first read
       comes in the fifth cycle.
     - slice testbench (a read in cycle 2 after ``st_done`` in every block,
       the first drain word by cycle 7); top bench, all twelve runs
     - pass; the earliest read seen at a slice came 6 cycles after
       ``st_done``
   * - RQ-20
     - The review found the turn figures of ad9066d's message (65.3 and
       66.8 cycles to the drain end) longer than its own grant-to-available
       measure, 62 to 63 cycles at 16 lanes and 65 to 66 at 8, which leaves
       about 2 cycles in hand at 8 lanes.
     - low
     - No change. The two monitors count to different events; the
       specification's table gives the drain end that the allocator sees and
       names its run.
     - throughput at 16 and 8 lanes
     - pass: twelve_beat_accept_min16 12 at both widths
   * - RQ-21
     - The review checked the four-row set-up against the old module and
       the formula on 200,000 random blocks (94,000 with heavy repetition),
       and the one-pass half words in a unit bench of the combiner at 8, 9,
       12, 15 and 16 lanes (about 250,000 operations a run, two planted
       faults caught), and found no fault. Every top unit that reads
       ``st_done`` was worked through for the early window.
     - none
     - None needed.
     - make bench at 16 and 8 lanes and two more seeds of each (48 runs);
       make four-state
     - pass
   * - RQ-22
     - slice-23 missed setup by 13.0 ps from ``drain_ready`` into the enables
       of the drain queue's clock gates, which the tree clocks about 190 ps
       before the mean arrival that the port budget counts from. The
       routed-database ECO, now run on the slice, reached -9.2 ps.
     - medium
     - The drain queue's gates no longer depend on ``drain_ready``: entries
       are written on every pushed beat and ``drain_ready`` picks the port
       register's input (7082777).
     - slice sign-off timing (slice-24); make bench, bench-slice, make
       bench BENCH_LANES=8
     - pass: +17.8 ps setup, +5.4 ps hold; 12, 3 and 12 runs pass
   * - RQ-23
     - Four row starts a cycle added about 970 cells to the set-up and 470
       to the position generators, so the slice, whose outline follows its
       52% starting utilization, came out at 16,843 um2 against the locked
       16,500 (so-11s on slice-24, goals check).
     - high
     - Set-up is back to two row starts a cycle, and ends with the second
       pair. The last two pairs load in the two cycles after it, while the
       first beat travels through the ingress and steering stages, which
       take at least three cycles to the position generators.
     - slice sign-off outline (slice-25); a scratch monitor that fails on a
       row load beside a beat at the position stage, in the rows, workload,
       modes, wrap and throughput runs
     - pass: 162.432 x 101.52 um (16,490 um2); no row load beside a beat;
       twelve_beat_accept_min16 12 at 16 and 8 lanes
   * - RQ-24
     - With set-up ending at the second pair of rows, the last pair loads
       two cycles before the first beat can reach the position generators,
       not three as the set-up's comment said, so one cycle is free. For
       those two cycles rows 4 to 7 keep the previous block's start word,
       frontier and lap flag, and the tracker can call words touched from
       them, which the specification did not say.
     - low
     - The comment says two cycles, and the specification says why stale
       rows are safe: a word called touched takes the slower path, and a
       direct write decided then reaches the SRAM before any row can write.
     - slice testbench, three runs; the top's twelve runs; a scratch
       monitor of row loads against beats at the position stage, of direct
       writes to words the combiner had touched, and a release landing in
       each cycle from 3 to 9 after the start
     - pass; the shortest gap from the last row load to a beat at the
       position stage was 2 cycles in every run
   * - RQ-25
     - At 8 combiner lanes ten rv-2 retransmissions of the aligned burst
       after ten new-data ones gave 0 of 16 (bound 16). Prior words that
       arrived after their rows took a slot for two combiner passes, and
       the store, which answers in order, held each later load behind, so
       the load port ran at half a word a cycle.
     - high
     - Below 16 lanes a row word over a word that the load has not reached
       is merged in one pass, a slot word adds its upper lanes on lanes of
       its own, and a slot keeps off the banks and words that the rows still
       have to issue (07e2e8c, 7bff7fd).
     - make bench-throughput at 8 lanes, burst_run_retx_accept_min16; the
       combiner run; BENCH_LANES=12
     - pass: 15 (limit 15) at 8 and 12 lanes, 0 on 2514c01; combiner run
       15, 15, 16, 15
   * - RQ-26
     - At 8 lanes one-block transport blocks of 13 beats (one layer, G 104)
       and 14 beats (two layers, G 112) gave 8 and 9 of 16 against the
       parser's limits of 12 and 13, because each new-data word part with
       changed lanes in both halves took two passes and the slices turned
       slower than the parsers.
     - high
     - New-data word parts of a block without wrap are merged in one pass
       (07e2e8c).
     - make bench-throughput, thirteen_beat_accept_min16 and
       fourteen_beat_accept_min16 (ec15df7), at 16 and 8 lanes; run
       turn-41
     - pass: 12 and 14 at both widths; a slice can be given again 66.3 and
       66.8 cycles after its grant at 8 lanes, against 67.8
   * - RQ-27
     - A slot held on a row's fill word waits for later LLRs, since a fill
       word leaves only with them. With the LLRs paused until the load had
       moved on (Qm 8, E 1,200 at rv 3, paused after beat 41), both slots
       sat on fill words, the direct queue filled and the slice took 42 of
       108 load beats and then none.
     - high
     - The fill-word term holds a slot only while an LLR beat is offered
       (7bff7fd).
     - slice testbench, ``+case=pause`` and ``+case=release_mid``
       (f71b036), at 16, 12 and 8 lanes; make bench-throughput at 8 lanes
     - pass at every width; on 07e2e8c at 8 lanes both runs hang to the
       watchdog at 40,000 cycles; throughput and combiner runs 15 or more
