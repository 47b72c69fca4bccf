The slice's mutation survivors, second to fourth attempts (slice-mutants)
=========================================================================

At rel-1 the slice's mutation check caught 24 of the 30 mutants of its whole
draw, against 26 needed, and 16 of 20 in control logic, against 14. The
first attempt (directed load-path phases in the top's testbench) caught
none of the six survivors. This attempt worked each survivor through the
RTL first, to find what it changes at a port, and built a test only where
something changes.

Cause
-----

The slice is tested inside the top's testbench, so a slice output that the
top masks is never seen. That is the case of the read register's mutant: it
sets bit 40 of ``rd_rsp_data`` in every cycle without a valid error-free
response. The top takes a slice's data only with ``rd_rsp_valid`` and zeroes
``dec_rsp_data`` with ``dec_rsp_err``, so the bit never reaches a top port,
while at the slice's port it breaks the interface's zero-data rule.

A check of slice 0's ports by hierarchical reference from the top's
testbench caught it in all twelve runs, but the sign-off's bench rules do not
let a testbench reach inside the design, so that check was taken out again.

Change
------

The slice now has a testbench of its own (``tb/harq_slice_tb.sv``, ``make
bench-slice``), listed as the second bench of the slice's sign-off
configuration. It drives one slice at its ports: reset and clear, reads
before, during and after blocks, six small BG2 blocks (new data and
retransmissions at Qm 2 to 8, loads before, beside and after the LLRs, one
release during the set-up), and checks the read data, spans and drain
against the top testbench's reference functions, with the zero-data rule in
every cycle. Its two runs take well under a second. The interface document
now states the rule.

Results
-------

Mutant runs by the sign-off command (``--only mutants,coverage`` at commit
b0aa47b, four jobs, 624 s):

::

  OPEN  mutants      1 of 2 items passed, 624 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
          note: all: 80.0% by the design's own bench alone, which is what binds at a release
          note: control: 80.0% by the design's own bench alone, which is what binds at a release

==========================  ==========  ==========
Draw                        rel-1       Now
==========================  ==========  ==========
Whole draw (26 needed)      24 of 30    25 of 30
Control logic (14 needed)   16 of 20    16 of 20
Coverage, lines             98.3%       98.3%
Coverage, branches          96.8%       96.8%
==========================  ==========  ==========

The five survivors left, each read through the RTL:

- The direct write's select kept through a flush (slice_load_direct). A flush
  is a core reset or a release, and both lead to the clear. The stray write
  lands one cycle before the clear's first write, and the clear then writes
  every word of every bank. Nothing changes at a port.
- Bit 6 of the tracker's ``wrapped`` set by a flush (slice_load_track). Row 6
  clears it when its start word is loaded in the last set-up cycle, before any
  word is judged. Nothing changes at a port.
- The tracker's start bit ``ahead_start[0]`` stuck at 1. The frontier of one
  rank moves, but stays 16 ranks ahead of a row that moves at most 12 ranks
  before a direct write lands, so a word only changes between the direct
  write and the read-modify-write. The data is the same.
- Bank 5's second queue entry losing its direct bit. A full new word is read
  and written back in place of written, and the prior word is the cleared
  one, so the data is the same and only timing moves.
- The spare word's order bit (slice_word_issue). It matters only while the
  spare word waits on a full bank queue with its row holding a newer word.
  A probe on the unmutated slice over the twelve runs and about 1,100
  single-block runs (Qm 2 to 8, E near 8,192 and 16,384, every rv, new data
  and retransmissions, Ncb set through TBS_LBRM) never saw the spare wait on
  a full queue.

A whole run of the slice followed at commit bddc174 on the layout of
slice-13 (the main build, ten jobs, 14 minutes). It gave SIGNOFF OPEN with
28 checks passed and the mutation check open at the same 25 of 30, and its
record check passed against the figures of rel-1:

::

  OPEN  mutants      1 of 2 items passed, 850 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN harq_slice (not signed off): 28 passed; open: mutants

The last three are judgements from reading the RTL, not proofs.

Third attempt: a full bank queue
--------------------------------

The spare word's order mutant needs the spare word to wait on a full bank
queue while its row already holds a newer word. We looked for that state
with a temporary monitor in a scratch copy of the slice's testbench (not in
the committed bench, which does not reach inside the design), over about
6,500 slice runs:

==============================================  ======  ===========  ============
Stimulus                                        Runs    A queue      Spare waited
                                                        full         on one
==============================================  ======  ===========  ============
Qm 8, E/8 = 1,024 (rows in one bank), Ncb       ~30     0            0
18,433, prior words beside the LLRs
Random Qm, E, rv, Ncb, loads and rates          1,800   0            0
Eight rows on one position (E/Qm = Ncb - F')    1,700   57           0
Rows spaced by k/8 of Ncb - F', k = 1 to 8      3,000   11           0
==============================================  ======  ===========  ============

Queues fill only where the rows walk the same positions, and there the full
bank holds the rows' older words, while the spare word holds the next word,
which under the bank map never shares a bank with the word before it. At
most seven other rows' words and two load slots can queue at once, so the
spare's bank would need eight of those nine. Read from the RTL, the mutant
would stall the issue if the state were ever reached (the row's word is
held behind the spare, and the spare waits for the row), so it is not
equivalent, but no legal stimulus we found reaches it.

The stacked case stays in the slice's testbench as a third run
(``+case=stacked``): six Qm 8 blocks at Ncb 1,617, 928 and 1,800 with all
eight rows on one position, new data and retransmissions, checked in full.
It fills bank queues and holds rows back on them, and sends several hundred
held words through the spare word, against 2 in the other runs. Every LLR
after the first on a position is zero there, since the documents leave the
order of three or more contributions to one code free. The sign-off's
mutation check with it (``--only mutants``, four jobs, 514 s) gave the same
25 of 30 and 16 of 20, and so did a whole run of the slice at commit
4db0566 (SIGNOFF OPEN, 28 passed, open: mutants, record 24 of 24, 13
minutes at twelve jobs).

A trial that sent a load answer sorted by bank (which filled queues for up
to 112 cycles a block) showed that the interface document said two things:
that an answer comes in circular word order and that its order stays free.
The slice takes the loaded span from the answer's first and last words, and
the sorted answer gave a wrong soft-bit span (0 + 1145 for 0 + 1153). The
document now says that only the rate of the beats is free.

The check stays open as harq_slice:mutants after three attempts. At a
release, which counts the design's own bench alone, the whole draw would
read 24 of 30.

Fourth attempt: the timing survivors and the slice's design bench
-----------------------------------------------------------------

Two survivors had been listed as changing timing only, by reading of the
RTL. This attempt simulated each of them against the original in mutated
copies of the slice (scratch copies outside the repository) and compared
every output in every cycle. In all twelve runs of the top's testbench the
traces of the original, ``ahead_start[0]`` stuck at 1, the lost direct bit
of bank 5's second queue entry and ``spare_first`` stuck at 0 were the
same, so the runs never reach these cases. Stimuli aimed at each then gave:

========================  ==========================================  ====================================
Mutant                    What moves                                  Rule in the documents
========================  ==========================================  ====================================
``ahead_start[0]`` at 1   Retransmission of TBS 256 on BG2 with row   None. ``load_ready`` may fall on any
                          1 held at rank 184: word 18 goes straight   beat (Interface, HARQ load), and the
                          to its bank, and ``load_ready`` stays high  touched rule only errs on the safe
                          in two cycles where it falls                side
Bank 5 entry 1 direct     Aligned burst ending in bank 5 (TBS         None. No bound on the time from the
bit at 0                  8,424, BG1, Qm 8, E 8,192, rv2, TBS_LBRM    last LLR beat to ``st_done``; at 16
                          11,000): ``st_done`` 45 cycles after the    lanes the burst keeps 16 of 16 even
                          last LLR beat in place of 41; at the top    if written wholly by read-modify-
                          two descriptors swap order                  write
``spare_first`` at 0      Nothing in any stimulus                     (not reached)
========================  ==========================================  ====================================

A check of either move would hold only for this RTL's cycle timing: the
``st_done`` case, for example, would need a bound between 41 and 44 cycles.
So no check was added, and the specification (Verification, Load path
cases) now says which timing the documents leave free. The mutation check
was run again on the unchanged benches (``--only mutants``, six jobs, 410 s) and
gave the same verdicts.

Which bench is the slice's design bench was decided from two ``--only
mutants`` trials of the same draw, each with its own output folder:

===========================================  ===========  ==============
Design bench of the slice's configuration    Whole draw   Control draw
===========================================  ===========  ==============
Top's testbench (slice as ``u_slice0`` to    24 of 30     16 of 20
``u_slice7``), as configured
Same, with the slice's own testbench as the  25 of 30     16 of 20
extra bench (ordinary run)
Slice's own testbench alone                  18 of 30     16 of 20
===========================================  ===========  ==============

The slice's own testbench misses seven mutants that the top's runs catch
(the load head register, a combiner lane's sign, the release hand-over, a
position step, a span merge, a bank address bit and a coalescer order bit),
and catches only the read register's mutant that the top masks. The top's
testbench therefore stays the slice's design bench, and the slice's own
testbench stays the extra bench. The check stays open at 25 of 30 in an
ordinary run and 24 of 30 at a release.
