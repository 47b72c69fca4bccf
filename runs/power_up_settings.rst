Settings taken before the APB reset (top-70)
============================================

What failed
-----------

Sign-off so-9 on top-69 failed one gate-level run, the rows run of the
final netlist from start state seed 3::

  fail final/test=rows,seed=5: fails from seed3: BENCH FAIL cycle 323: descriptor cw 0 proc 7 block 0: last 0 err 0 bg 1 zc 352 k 3520 fill 64 ncb 13866, expected 0 0 1 352 3520 64 17600

The netlist of synthesis and the RTL passed the same run, and so did the
other start states. We read the final netlist's flattened form. The
settings registers in ``top_cfg`` take their reset values correctly, but
they are loaded again by the settings crossing as soon as the core's
16-cycle hold-off after its reset has passed. Both resets fall together in
the bench. The core's reset ends after 16 clk cycles and its hold-off about
34 ns after the fall, while the APB half's reset, through a two-flop
synchronizer and a register on pclk, acts 2 to 3 pclk cycles after
``preset_n`` falls, up to about 35 ns with pclk's phase. Until then the APB
half's request and held copy are whatever the start state gave. From seed 3
the request was high and the held copy had LBRM enabled with a random
TBS_LBRM, so the core took it, raised ``configured`` and accepted the first
header with those settings. The APB reset then sent the reset values, too
late for that transport block. The synthesized netlist passed only because
its start state put other values in those registers.

Fix
---

In ac68bd5 ``top_cfg`` synchronizes ``preset_n`` into the core domain and
takes no request while it is low. When the core's copy sees ``preset_n``
high, the APB half stays in reset for at least two more pclk cycles with its
request low, so the first request that the core takes carries the reset
values or later writes. The specification (Levels, clocks and modes) and the
interface (Resets) state the rule and the power-up order it needs
(``preset_n`` low by the time ``rst_n`` rises). The reset crossing's reason
in the sign-off configuration and the constraints' comment name the
core-domain synchronizers of ``preset_n``.

The testbench's reset_both run gained a port-level case: CTRL 1 and a small
TBS_LBRM are written, both resets fall together at their minimum lengths at
eight alignments of the clocks, and a header is offered as early as the
interface allows. At ae92f42 seven of the eight steps fail::

  BENCH FAIL cycle 7608: both resets together, step 0: llr0_ready 1 llr1_ready 1 37 clk cycles after both resets fell, before preset_n rose
  BENCH FAIL cycle 7938: descriptor cw 0 proc 6 block 0: last 1 err 0 bg 1 zc 36 k 360 fill 88 ncb 384, expected 1 0 1 36 360 88 1800

At ac68bd5 all eight pass, with ``llrN_ready`` rising 41 or 42 clk cycles
after ``preset_n``. The step that passes before the fix asserts the resets
9.1 ns after a rising pclk edge, where the APB half clears its request
before the hold-off ends.

Layout top-70
-------------

top-70 is the top laid out again at ac68bd5 on slice-22, with no change to
the flow. It took 6.6 minutes with make at four threads.

==========================  ==================  ==================
Figure                      top-69 (ccec412)    top-70 (ac68bd5)
==========================  ==================  ==================
Setup slack, sign-off SS    +22.9 ps            +41.2 ps
Hold slack, sign-off FF     +14.2 ps            +13.5 ps
Global route overflow       15 on 14 edges      15 on 14 edges
Router violations           0                   0
Gate-level rows, seed 3     fail                pass
==========================  ==================  ==================

The slack figures are from ``signoff run --only slack`` on each layout, and
the gate-level line from so-9 and from ``signoff run --only gatesim`` on
top-70 (so-gs70), which passed every run and failed only the pending row
that named the old miss, so the row was removed.

Four-state check
----------------

The four-state simulation of the top from power-up (``tools/fourstate.sh``)
had no make target since it was written, so neither make nor CI ran it. It
is now ``make four-state``, which passes at 6b70750, with ``make
four-state-selftest``, which removes the port reset of ``out_valid`` from a
copy of ``top_stage.sv`` and sees both runs fail (``load_req_valid`` and
``drain_valid`` read x in reset). A first bad input, the core's
``configured`` flag left unreset, passed, because the bench's reset monitor
checked ``llrN_ready`` for x only during the reset. The monitor now fails on
an unknown ready, valid or qualifier output of either domain from four
cycles after its reset ends, and the selftest takes both bad inputs; the
second fails with::

  BENCH FAIL cycle 20: llr0_ready is x with the core out of reset

Sign-off on top-70
------------------

so-10s (the slice, on slice-22 with the testbench of c6da174) and so-10
(the top, on top-70) ran whole with ``--record``, one after the other, while
CI ran beside the top's run.

==========================  ==========================  ==========================
Figure                      so-9 (top-69)               so-10 (top-70)
==========================  ==========================  ==========================
Top verdict                 FAIL: gatesim; open size,   OPEN: size, levels; 27
                            levels; 26 passed           passed
Gate-level simulation       23 of 24 runs               24 of 24 runs
Mutants, all and control    26 of 30, 18 of 20          27 of 30, 20 of 20
Coverage, lines, branches   97.5%, 97.1%                97.5%, 97.1%
Setup SS, hold FF           +22.9 ps, +14.2 ps          +41.2 ps, +13.5 ps
Clock slew, port skew       29.6 ps, 19.6 ps            26.9 ps, 17.9 ps
IR drop VDD, VSS            1.51%, 1.46%                1.51%, 1.46%
Top logic cells             43,167                      42,876 (at most 42,000)
Power (TT, workload)        344.4 mW                    343.6 mW
Slice verdict               OPEN: mutants 25 of 30      OPEN: mutants 25 of 30
==========================  ==========================  ==========================

Lines of the two reports::

  SIGNOFF OPEN harq_slice (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
  PASS  gatesim      24 of 24 items passed, 986 s
  all: 90 % (at least 85), 27 of 30 caught; control: 100 % (at least 70), 20 of 20 caught
  fail cells: 42876 cells (at most 42000), buffers and ties aside; 28000 planned
  fail harq_slice: build/signoff/harq_slice/report.json says OPEN
  SIGNOFF OPEN harq_buffer (not signed off): 27 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults, record

The three new cases catch the three top mutants that they were written for
(the done order's stale mark, the sent-request pointer and codeword 1's
lost invalidates). The three survivors left are slice mutants drawn in the
top's run (the span unit's ahead sum, the spare word's offer and the word
issue's spare gate), the same as in the slice's own run. The slice's
mutation check stays at 25 of 30, so the top's levels check stays open. The
top's run took 44.8 minutes at twelve jobs and the slice's 16.7 minutes at
ten. The bench's twelve runs took 43 s in the top's run, over the 40 s that
the sign-off command notes.

The project checks (so-10p) ran on the same build after the top's run:
floorplan 19 and 20 items with its selftest, SLVT 0%, derived sizes (34,688
and 44,197 synthesized, 360,370 placed logic instances), scan shift of 12
and 123 chains (longest 548), flat timing (+25.4 ps setup slow, +7.1 ps
hold fast, both from the top's drain unit or a slice's combiner), the
withdrawn-macro build failing as it must, the crossing and probe benches,
the hand-off folder and ``make power`` (151.9 mW typical with the slices)
pass. ``make bench-throughput`` fails on the two 8-lane misses as before
(12-beat blocks 5 of 16, ten rv-2 retransmissions 0), and reads 11, 15 and
15 at 16 lanes.

CI (``.ci/run`` in a fresh clone of 23bde5f, empty build folder and HOME)
passed 14 of 14 steps in 857 s, the four-state step included, while the
top's sign-off shared the machine.
