Requirement 2 below 16 combiner lanes (tp-41, turn-41, so-14s, so-14)
=====================================================================

Requirement 4 accepts 8 to 16 combiner lanes and keeps requirement 2 over
that range. Two cases of the throughput run failed at 8 lanes only, on the
RTL of 2514c01, and passed at 16:

* ten rv-2 retransmissions of the aligned burst after ten new-data ones
  (S 512, so the bound is 16): 0 of 16;
* one-block transport blocks of 13 beats (one layer, G 104) and 14 beats
  (two layers, G 112), 400 on each codeword: 8 and 9 of 16, against the
  parser's limits of 12 and 13.

The second case had no test. The throughput run now sends both (ec15df7,
written by an engineer who did not write the RTL). On the RTL of 2514c01
it reads::

  thirteen_beat_accept_min16 8, limit 12      (16 lanes: 12)
  fourteen_beat_accept_min16 9, limit 13      (16 lanes: 14)
  burst_run_retx_accept_min16 0, limit 15     (16 lanes: 15)

Cause
-----

Below 16 lanes a word whose changed lanes lie in both halves takes two
combiner passes, and the combiner issues nothing in the second cycle. A
retransmission's own rows fill the combiner during its stream, so the
prior words that its rows have passed wait in the two slots, the load
stalls, and the store, which answers in order, holds every later block's
load behind it. Each later prior word then arrives after its row and takes
a slot for two cycles, so the load port runs at half a word a cycle where
both codewords need 0.94, and the lag grows with every pair of blocks.
For 13- and 14-beat blocks the two passes of each new-data word part that
spans both halves made the slice's turn longer than at 16 lanes, and the
slices fell behind the parsers, which allow 67.8 cycles. The turn on the
RTL of 2514c01 was not measured here.

Fix
---

07e2e8c and 7bff7fd add three rules, which the lane parameter switches
off at 16 lanes:

* A row or spare word of a block without wrap is merged when the load has
  not reached its word: its codes replace the masked lanes of the word
  read, with no add and in one pass. The slice registers the loaded span
  so far, and a prior word taken after the test is touched, so it waits in
  a slot until the merged word is written and then adds to it.
* A slot's prior word adds its upper 16 − LANES lanes on lanes of its own,
  so it takes one pass and the slots take a word a cycle.
* A slot keeps off a bank whose queue holds a word and off a word that a
  row's waiting issue word or the spare word holds, or a row's fill word
  while an LLR beat is offered.

The first two rules alone (scratch build with per-slice monitors of the
combiner's issue and the streams' stalls) brought the ten retransmissions
to 13 and dropped the combiner run's burst pair at rv 2 from 15 to 8. The
monitors showed why: the aligned burst puts all eight rows' words into one
bank at once, and slots that went to that bank, or to the word that a row
was about to leave, held the rows' words back for up to seven cycles. The
third rule restored both to 15.

=============================================  ===========  ===========
Figure (limit), 8 lanes                        2514c01      7bff7fd
=============================================  ===========  ===========
thirteen_beat_accept_min16 (12)                8            12
fourteen_beat_accept_min16 (13)                9            14
burst_run_retx_accept_min16 (15)               0            15
burst_pair_retx_accept_min16 (15)              15           15
twelve_beat_accept_min16 (11)                  12           12
=============================================  ===========  ===========

A review of 07e2e8c, made on its RTL before the sign-off runs, found that
the fill-word term of the third rule hangs the slice at 8 and 12 lanes when
the LLRs pause until the load has moved on: a fill word leaves only with
later LLRs, both slots sat on fill words, the direct queue filled and
``load_ready`` stayed low. Its slice testbench case (Qm 8, E 1,200 at rv 3,
LLRs paused after beat 41) took 42 of 108 load beats and then nothing. We
tried three forms of the term at 8 lanes (scratch builds, throughput and
combiner runs):

=================================================  ===========  ===========
Fill-word term                                     burst_run    burst_pair
                                                   _retx (15)   _retx (15)
=================================================  ===========  ===========
as in 07e2e8c (hangs when the LLRs pause)          15           15
left out                                           14           14
only while a slot is free                          14           14
only while an LLR beat is offered (7bff7fd)        15           15
=================================================  ===========  ===========

With the last form a stream that waits for the load cannot stop it, since
the term is then off, and the review's case passes at 8 lanes.

Run tp-41 is ``make bench-throughput`` at 7bff7fd: every figure meets its
limit at 16 and at 8 lanes, and ``BENCH_LANES=12`` passes both runs as
well. ``make bench BENCH_LANES=8`` passes the twelve sign-off runs, and at
16 lanes ``make bench`` and ``make bench-slice`` pass.

Run turn-41 took the turn of short blocks with monitors bound into the
allocator of a scratch build of the throughput run (specification,
Throughput). The slice can be given again 65.2 to 66.8 cycles after its
grant on average, against the 67.8 that the parsers allow, at both widths.

Cost and layout
---------------

At 16 lanes the synthesized netlists of both levels are bit-identical to
those laid out as slice-25 and top-73, so ``make all`` ran synthesis again
and skipped every later stage, and the layouts stand. At 8 lanes the rules
cost more cells than the eight lanes save:

=========================  ===========  =============
Slice synthesis            all cells    ``u_combine``
=========================  ===========  =============
16 lanes                   34,989       5,351
8 lanes, 2514c01           34,277       4,234
8 lanes, 7bff7fd           37,726       7,034
=========================  ===========  =============

Not run: the 8-lane slice was synthesized only, not laid out or timed, so
nothing is known of the merge test's timing at the combiner's issue. The
Murphi models do not cover the combiner's issue order and were not changed.

Sign-off
--------

A first whole run of the slice at 07e2e8c (so-14a) gave SIGNOFF PASS with
28 checks passed. The review's fault then changed the RTL (7bff7fd), and
the slice testbench gained the pause, release and trailing runs (f71b036),
so the slice was signed off again (so-14s). The top's whole run (so-14)
ran at 7bff7fd, between the two slice runs. Every check passed but levels,
which found the slice's report older than its RTL::

  FAIL  levels  fail harq_slice: build/signoff/harq_slice/report.json says PASS, but changed since: rtl/harq_slice.sv
  SIGNOFF FAIL harq_buffer (not signed off): 28 passed; failed: levels

The top's figures are those of so-13: setup +33.0 ps, hold +13.1 ps, 41,405
logic cells of its own, mutants 27 of 30 and 20 of 20, coverage 97.5% and
97.1%, IR drop 1.60%. The top was not run whole again after so-14s for lack
of time. so-14s at f71b036 gave SIGNOFF PASS with 28 checks
passed, mutants 26 of 30 and 18 of 20 (17 of 20 at so-14a; the new slice
runs catch one more in control logic), setup +13.3 ps and hold +5.4 ps.
After it, ``signoff run signoff/harq_buffer.toml --only levels`` in a
folder of its own passed the levels check (a partial run).
