Top size: a shorter ingress FIFO (not made)
============================================

Each codeword's ingress FIFO is 32 beats of 66 bits, 2,128 registers and
about 3,300 cells (3,331 and 3,315 at top-49s). The plan was to bring it to
26 beats, about 1,800 cells for the two, once three fixes shorten the start
of a transport block: the splitter pops a header in IDLE and issues the
first beat from WAIT_BLOCK (TS-6), the allocator reserves each codeword's
next slice when the last block of its transport block is granted (TS-7),
and the FIFO's pointers wrap at DEPTH - 1 so that a depth that is not a
power of two works (TS-8). None of them is in the RTL, and the FIFOs stay at
32 beats.

Why it was left out
-------------------

The depth is set by back-to-back transport blocks and by the repeated filler
case, not by the start of an idle stream, and the testbench has no run of
either. Its workload sends one transport block on each codeword from an
idle stream. A depth that the bench passes would therefore say nothing
about the cases that set it.

We measured this on a copy of the design outside the tree, with the
pointers wrapped at DEPTH - 1 and the top-49s RTL otherwise. The workload
alone gives:

=========  ==================  ================
Depth      llr_accept_min16    cw0, cw1
=========  ==================  ================
26         16                  16, 16
24         14                  15, 14
20         10                  11, 10
=========  ==================  ================

So 26 beats pass the bench's workload even without TS-6 and TS-7, which the
review finds needed for back-to-back blocks. A trial run added to that copy
sent the filler transport block (TBS 11,272, Qm 8, four layers, G 12,160)
twenty times back to back on both codewords, with the decoder at full rate.
It gave ``llr_accept_min16`` 0 on both streams at 32 beats as well as at 26
(mean 15.19 and 14.80 accepted in 16 valid cycles), which is the failing
case of TS-7 and holds for the current design too. The trial's test is not
part of the testbench, whose runs are written apart from the RTL.

TS-7 changes the allocator's rules, which the specification states and the
slice life-cycle model checks: a reserved slice must count in the pacing
pool, must be given back when the next header is rejected, cut short or
never comes, and must clear on a core reset and on a forced release. That
needs the model and the specification changed first, and more time than
this attempt had.

Not run
-------

No RTL change was made, so there is no synthesis or bench figure for this
attempt. The directed runs that TS-6 and TS-7 name (back-to-back transport
blocks with the headers in the same cycle on slices 0 and 7, and the
repeated filler block) are still to be added to the testbench. The cell
saving of about 1,800 cells is the review's estimate and was not
synthesized.
