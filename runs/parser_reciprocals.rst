Clipped k0 for every odd part of Zc (so-13s, so-13)
===================================================

A one-line fault in the parser passed every run of the testbench: in the
table of reciprocals by which k0 is divided by the odd part of Zc, the
label of odd part 7 was changed to 8, so a Zc of 7 times a power of two
took the default reciprocal (that of odd part 1). The table is used only
when LBRM clips Ncb below N and rv is 1 to 3, since k0 is then
floor(numerator * Ncb / N) * Zc. The two LBRM cases of the modes run had Zc
288 and 36, both with odd part 9, so only that row of the table was ever
judged.

Test
----

The modes run now ends with sixteen one-block transport blocks at TBS_LBRM
2,792, which clips Ncb to 4,188 (c7c2bfb). Their Zc take one octave on each
base graph, and an octave holds one lifting size of every base. The k0 are
those of the testbench's own model:

======  =====  ==  ====  ==========  ======  =====
TBS     Graph  rv  Zc    Odd part    N       k0
======  =====  ==  ====  ==========  ======  =====
1,352   BG1    1   64    1           4,224   1,024
1,224   BG2    2   128   1           6,400   2,048
2,024   BG1    2   96    3           6,336   2,016
1,864   BG2    3   192   3           9,600   3,456
1,672   BG1    3   80    5           5,280   3,520
1,544   BG2    1   160   5           8,000   960
2,408   BG1    1   112   7           7,392   1,008
2,152   BG2    2   224   7           11,200  2,016
1,480   BG1    2   72    9           4,752   2,088
1,352   BG2    3   144   9           7,200   3,600
1,864   BG1    1   88    11          5,808   1,056
1,672   BG2    2   176   11          8,800   1,936
2,216   BG1    3   104   13          6,864   3,536
2,024   BG2    1   208   13          10,400  1,040
2,600   BG1    2   120   15          7,920   2,040
2,280   BG2    3   240   15          12,000  3,600
======  =====  ==  ====  ==========  ======  =====

Each row of the table was then faulted in a copy of the RTL, one at a time
(rows 3 to 15 moved to the next label, 15 to 14, and the default 524,288
changed to 524,287), and the modes run (seed 3) was built and run on each.
The former testbench was run on three of them:

=============  ===================  ============================================
Faulted row    Former testbench     Modes run with the new blocks
=============  ===================  ============================================
3              not run              fails, 5,151 errors, first at cycle 38,935
5              not run              fails, 1,495 errors, first at cycle 38,983
7              passes               fails, 1,584 errors, first at cycle 39,038
9              not run              fails, 2,108 errors, first at cycle 6,768
11             not run              fails, 1,586 errors, first at cycle 39,137
13             not run              fails, 1,378 errors, first at cycle 39,185
15             passes               fails, 1,565 errors, first at cycle 39,237
default        passes               fails, 1,476 errors, first at cycle 38,885
=============  ===================  ============================================

The first error is a descriptor's span against the model, for example
``descriptor cw 0 proc 3 block 0: span 21+24, expected 63+24`` at row 7,
and the reads and drains of the block follow. Row 9 fails first in the LBRM
case that was there before, at cycle 6,768. The other faults first fail in
the new blocks, so the earlier part of the modes run does not catch them;
the other eleven runs were not run on them. On the unchanged RTL the twelve
runs of ``make bench`` pass, the modes run in 26.1 s.

Sign-off
--------

Both levels were run whole with ``--record`` on the layouts of so-12
(slice-25 and top-73, built again by ``make all`` at four threads from
c7c2bfb, whose RTL and constraints are those of 31a8484), the slice first::

  SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  mutants      2 of 2 items passed, 1796 s
          note: all: 73.3% by the design's own bench alone, which is what binds at a release

  SIGNOFF PASS harq_buffer: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  PASS  bench        16 of 16 items passed, 447 s
          note: the runs took 63 s in all; over 40 s makes gatesim and mutants slow

Both runs give the figures of so-12s and so-12, and ``--record`` changed no
line of the recorded figures:

==========================================  ====================  ====================
Figure                                      so-12s / so-12        so-13s / so-13
==========================================  ====================  ====================
slice verdict                               PASS                  PASS
slice setup / hold                          +13.3 / +5.4 ps       +13.3 / +5.4 ps
slice mutants, all / control                26 of 30, 17 of 20    26 of 30, 17 of 20
slice coverage, lines / branches            98.6%, 97.7%          98.6%, 97.7%
top verdict                                 PASS                  PASS
top logic cells (at most 42,000)            41,405                41,405
top setup / hold                            +33.0 / +13.1 ps      +33.0 / +13.1 ps
top mutants, all / control                  27 of 30, 20 of 20    27 of 30, 20 of 20
top coverage, lines / branches              97.5%, 97.1%          97.5%, 97.1%
top IR drop, worse of VDD and VSS           1.60%                 1.60%
bench runs, slice's run / top's run         62 s / 66 s           79 s / 63 s
==========================================  ====================  ====================

The counts of caught mutants are those of so-12s and so-12, so the new
blocks catch no further mutant of these draws. The slice's four survivors
are among those that the specification lists with the reason why no test
catches them, and the top's three are slice faults in the span, spare-word
and word-issue units.

CI (.ci/run in a fresh clone of 4d853e3 with an empty build folder and an
empty HOME) passed 14 of 14 steps in 901 s.

Not done: the project's own checks were not run again, since the RTL,
constraints and layouts are those of so-12p. ``make bench-throughput`` was
not run. The 8-lane retransmission miss and the global route overflow stay
open as before.
