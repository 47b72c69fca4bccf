Slice area for the locked outline (slice-area)
==============================================

The direct load write (``u_track``, ``u_spare``, ``u_load_direct``, about
433 um2) grew the slice past its outline goal of 16,500 um2 at 52% starting
utilization. The floorplan script sizes the die from the synthesized cells
with every plain flop counted as its scan twin::

  Floorplan: cells 5181.1 um2 as synthesized, 5698.7 um2 with scan flops; SRAMs 5617.9 um2
  Floorplan: die 165.456 x 103.410 um (1.600:1), core 163.296 x 101.250 um

The die is 17,110 um2, so the cells had to lose about 350 um2. Synthesis
keeps every register under its own name, because the RTL check of sign-off
pairs registers by name, so redundant registers had to go in the RTL.

Cause
-----

A synthesis of the same RTL with constant and equal registers allowed to
go, written with its register record, showed where the redundancy was. Of
the 487 registers that it dropped, 448 were in the position pipeline. Each
row's s3 and s4 stages carried four entries, but rows 2 to 5 take at most
two LLRs a beat and rows 6 and 7 one. The 14 unused entries held a copy of
entry 0's rank (and then its position) and a constant zero valid bit, and
the span tracker read them, so they were neither constant nor unread to
synthesis. The steering stage had the same four-entry shape, with valid
bits that always equal the first row_count entries. The rest were the
constant lane order bits of lanes 0 to 3 in the steering stage, the low
bits of ``nr_minus`` that follow from ``nr_minus[0]``, and the combiner's
``sum_second``, which only the split combiner uses.

Changes
-------

The savings are the "with scan flops" area of successive syntheses. A
change of a few registers in one module moved the whole netlist by up to
about 10 um2 either way, so the small figures are only good to that.

=============================================================  =========  ==========
Change                                                         Registers  Saving um2
=============================================================  =========  ==========
Position stages hold each row's own entries (18, not 32);      -488       331
steering stores the entry count and no valid bits
Steering lane order stored only as wide as each lane needs     -8         23
At 16 lanes a word written without a read passes the           -65        41
lanes unmasked, so the write stage keeps no data copy;
``sum_second`` and ``sum_valid`` only in the split combiner
Span: ``last_count`` 20 bits, and the extent starts from       -1         2
it so that the cover test is a single compare
=============================================================  =========  ==========

Tried and left out: deriving the low bits of ``nr_minus[1..3]`` from
``nr_minus[0]`` (both a 2-bit subtract and plain inverters) cost about
115 um2 in ``u_position``, where the wrap distance mux was rebuilt for every
row. Narrowing ``quotient`` to 20 bits, the high partial product to 7 bits
and the span's ``merged`` to 12 bits saved a register each but moved the
area within the noise, upward in most runs.

Area by unit, with scan flops:

==================  ==========  =========  ======
Unit                Before um2  After um2  Change
==================  ==========  =========  ======
u_position          993.6       724.3      -269.3
g_row               767.6       762.4      -5.2
u_combine           728.7       718.5      -10.2
slice top level     586.9       578.0      -8.9
g_queue             464.5       467.2      2.7
u_span              389.7       371.8      -17.9
u_setup             389.0       386.0      -3.0
u_steer             315.9       283.4      -32.5
u_drain             235.3       237.0      1.7
u_track             229.5       222.2      -7.3
u_banks             208.8       210.0      1.2
u_spare             109.4       109.9      0.5
u_load_direct       93.8        94.2       0.4
u_llr_fifo          68.5        68.6       0.1
u_load_slots        58.7        58.2       -0.5
u_read              38.7        38.7       0.0
u_control           18.5        18.4       -0.1
u_word_issue        1.9         1.9        0.0
Total               5698.7      5350.6     -348.1
==================  ==========  =========  ======

Result
------

::

  Floorplan: cells 4874.0 um2 as synthesized, 5350.6 um2 with scan flops; SRAMs 5617.9 um2
  Floorplan: die 162.432 x 101.520 um (1.600:1), core 160.272 x 99.360 um
  Floorplan: starting utilization 51.9% of the 10306.7 um2 outside the SRAMs
  worst slack max 19.0
  worst slack min 1.0
  Placed: 40612 instances (cell 38119 macro 8 tap 2485)

The die is 16,489.9 um2 against the goal of 16,500, with about 10 um2 to
spare. Note that its sides are 0.03 um wider and 0.02 um taller than
162.4 x 101.5, since the goal holds the area. The placed setup slack at the
slow corner went from 6.5 ps to 19.0 ps and hold from 0.8 ps to 1.0 ps.

An earlier netlist of the same changes, with ``merged`` at 12 bits and the
old cover test, came to 5,334.4 um2 but placed at -28.3 ps, on the path
from ``u_span.extent`` to ``u_span.covered``. The extent now starts from
``last_count``, which takes the 23-bit add out of that path.

Testbench, on the final RTL: every run passes except the modes run, which
fails on ``filler_accept_min16 14`` as before. The figures are
``llr_accept_min16 16``, ``read_latency_max 10``, ``retx_accept_mean16
11.41`` against the bound of 11.36, and 16 for the three burst figures.

Not checked
-----------

The slice was not routed, so the routed and sign-off timing are open. The
equivalence check of the placed netlist against the RTL, the scan shift
simulation, the four-state simulation and the sign-off groups were not
run. The top was not built on the smaller slice. The margin of 10 um2 is
smaller than the noise of one synthesis, so any later change to the slice
can put it back over the goal. The split combiner (COMBINE_LANES below 16)
was not run in the testbench after the change.
