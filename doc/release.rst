Releases
========

After release 1.4
-----------------

The commits after release 1.4 mend eight faults that a simulation of the
top at its ports showed and most of requirement 2's shortfalls, and are not
a release. The mended RTL is laid out again (slice-25, top-73), and its
figures stand in the README.

* A slice is given again, and a load request waiting for it released, only
  once its block's drain message has ended at the top's drain port.
* RELEASE abandons a block cleanly: the rest of its LLRs is dropped, the
  stream goes on, and a later block in the slice holds only its own LLRs.
  A done slice whose drain had not started is free again after its clear.
* An invalidate waits for every older block of its pair, also one whose
  start reaches the drain unit in the same cycle.
* A header keeps the CTRL and TBS_LBRM values that the core held when it
  was accepted, also while it waits for the parser.
* A k0 among fillers that run up to Ncb starts at position 0, and a block
  closed early gets the written span of the words it wrote.
* After a core reset the core takes no settings request for 16 cycles, so
  STATUS and the counters never mix old and new bits.
* The core takes no settings request while ``preset_n`` is low, so with
  both resets asserted together at power-up it never takes settings from
  an APB half whose own reset has not yet acted.
* The testbench judges requirement 2 for retransmissions as the
  specification states it.
* A done block clears only the rows of its soft-bit span, and the drain
  sends messages back to back, naming the next block while one streams,
  so one-block transport blocks of 96 beats keep 16 of 16.
* The slice's load slots go to the combiner beside the bank queue heads,
  so runs of retransmissions keep 15 of 16 at 16 lanes and the combiner
  run passes at 8 lanes. The slice is 483 cells smaller and one row
  shorter (162.000 x 101.250 um).
* A short block turns its slice faster: the span unit works while the
  combiner writes the last words, the descriptor is offered two cycles
  sooner, a column lets the next drain message go once the current end has
  passed it, and the allocator gives a slice in the cycle in which it sees
  the slice free with its drain ended. Set-up ends two cycles sooner, with
  the last row starts loaded while the first beat travels to the position
  generators, and a slice reports done up to three cycles before its done
  state, once its last words are in the bank pipeline's last two stages.
  At 8 lanes a word part in one half of the lanes takes one combiner pass.
  One-block transport blocks of 12 beats keep the parser's limit at 16 and
  at 8 lanes in a run of any length (12 of 16 over 200 transport blocks on
  each codeword, limit 11).
* The slice's drain output queue keeps ``drain_ready`` off its clock
  gates, which the tree clocks well ahead of the registers.
* Descriptors come in done order also when RELEASE abandons slices whose
  descriptors wait: a released slice's entry in the done order gives no
  descriptor, where it used to describe the slice's next block early and
  twice.
* Below 16 combiner lanes a row word over positions that neither an LLR
  nor a prior word has reached is merged in one pass, a load slot adds its
  upper lanes on lanes of its own, and a slot keeps off the words that the
  rows still have to issue. Runs of retransmissions and one-block
  transport blocks of 13 and 14 beats then keep requirement 2 at 8 lanes,
  and ``make bench-throughput``, which now also sends the 13- and 14-beat
  blocks, passes at 16 and at 8 lanes. At 16 lanes both levels' netlists
  are unchanged.
* The top is synthesized at high effort, which brings its own cells to
  41,405, under the specification's 42,000. The slice's testbench catches
  two more mutants (a second wrap of row 7 at Qm 8, and the done time of
  aligned bursts).
* The top's testbench runs k0 with Ncb clipped by LBRM for a Zc of every
  lifting base on both base graphs. Before, both of its LBRM cases had Zc
  with odd part 9, and a fault in the parser's reciprocal for odd part 7
  passed every run.

Each fault has a row in the design review (FX-1 to FX-10, RQ-1 to RQ-27)
and a test that fails without its fix.

Weaknesses known after these commits, besides the open items of the README:

* The drain unit's hold margin at the fast corner depends on the tree of
  each run. Its registers are clocked well after the register that the
  port budgets are measured from, and two layouts missed hold there: top-62
  by 33 ps on the output stage's port registers and top-67 by 9.7 ps from
  ``drain_ready``, where the ECO's own report, with both corners loaded,
  read +8.75 ps.
* The case of RELEASE against a block end reads pins inside the design,
  so it runs in ``make bench-probe`` beside the sign-off bench, and only
  one offset of its sweep lands the release in the finishing cycle (the
  case fails if none does).
* The drain order model gives a slice a step later than the RTL and has no
  second block waiting for a slice, so it did not find the held load
  request of RQ-14.
* The released form of a load request held by a drain at the port (a
  RELEASE before the message ends) has no testbench case of its own. The
  slice life-cycle model covers it.
* The crossing bench (``make bench-crossing``) looks inside the design and
  runs outside sign-off and CI.
* The bench's twelve runs take over 40 s, so gate-level simulation and the
  mutation check take longer.
* The span search for a block closed early takes m(m + 3) + 1 cycles for m
  rows, and its exactness rests on rows that fill in symbol order, which
  the testbenches show but no proof does. The clear after a done block now
  rests on the same spans.
* A store that answers with words at or above a block's W leaves that
  block's spans undefined (interface, HARQ load). The slice then clears
  every row, so later blocks are safe.
* The drain arbiter's order rules are checked by a model of three slices
  in two columns, not four.
* Below 16 combiner lanes the slice is larger than at 16 (37,726 cells at
  synthesis against 34,989), and its merge test at the combiner's issue
  has never been timed, since only the 16-lane slice is laid out. The
  rules that keep requirement 2 there are judged by the throughput,
  combiner and sign-off runs at 8 and 12 lanes, not by the sign-off
  command, which runs at 16.
* At 8 and 12 lanes a new-data block at Qm 8 without wrap raises
  ``st_done`` 21 to 23 cycles after its last LLR beat, where the slice
  testbench allows the 20 that hold at 16 lanes, so ``make bench-slice
  BENCH_LANES=8`` fails its stacked run. The release_mid run's follow-up block
  is at Qm 2 for that reason, and the stacked run judges the limit.
* A store that sends words holding only fillers gives a loaded span that
  the slice testbench's model and the span unit read differently (first
  word 18 against 0 in one case at 8 lanes). This was seen in a scratch
  case and not looked into.
* The short-block limits of the throughput run count data beats, while
  its figures count the header beat too, so each limit leaves about one
  beat in hand.

Release 1.4
-----------

Release 1.4 carries spare cells for metal-only fixes at both levels, so
the slice is a new hard macro (slice-16) and the top is laid out on it
again (top-60). The RTL, the testbenches and the constraints are those of
1.3, and the ports behave as in 1.3, cycle for cycle in the testbench's
twelve runs.

* Both levels hold groups of twelve spare cells (a tie cell, two
  inverters, two NAND2, two NOR2, an AOI21, an OAI21, an AO22 as the mux
  and two scan flops), placed after global placement so that every control
  register has every cell of a group within 19 um. The slice has 34 groups
  (408 cells) and the top 54 (648 cells). The gates wait on their tie
  cells and are dont_touch. The flops are clocked from their group's clock
  and sit on the scan chains (Specification, section Spare cells). The
  integration notes list the groups by region.
* The floorplan check holds both placed layouts to the spare rule, and
  ``make cell-counts`` counts the spares apart from the derived sizes.
* The top's routed-database ECO aims at +35 ps of setup, in place of
  +10 ps, to take back margin that the new slice's views cost the top.

Figures of 1.4
~~~~~~~~~~~~~~

The figures come from run rel-6, one ``make signoff`` in a clone of commit
36d8c4d with an empty build folder, and from ``signoff run
--release`` on each level on that build (rel-6r). The release commit
differs from 36d8c4d in documents and run records. In rel-6 the top's
sign-off run was killed when memory ran out at fourteen jobs, and it was
made again on the same build at twelve, as in the earlier releases
(``runs/release.rst``).

=============================  =============================================
Exit criterion                 rel-6
=============================  =============================================
Both levels pass sign-off      no: harq_slice SIGNOFF OPEN (mutants, 25 of
                               30 against 26), harq_buffer SIGNOFF OPEN
                               (levels, while the slice is open)
Release bars (rel-6r)          no: harq_slice SIGNOFF FAIL (mutants, 24
                               of 30 by the design's bench alone),
                               harq_buffer SIGNOFF FAIL (levels, since the
                               slice fails); every other check passes
Workload, requirement 2        llr_accept_min16 16 (at least 15)
Workload, read bound           read_latency_max 10 (at most 10)
Withdrawn macro fails          the build that instantiates fakeram_256x128
                               fails (make test-withdrawn)
=============================  =============================================

The top's size check passes at 41,417 logic cells of its own (42,000 at
most). Power at the typical corner from the workload with the eight slices
is 152.3 mW by ``make power`` (150.3 mW in 1.3), of which the top's own
cells take 28.1 mW. The sign-off's power check gives 344.2 mW for the top
with its slices, the figure that the IR-drop analysis took, with each slice
at the 40.18 mW of its own run (its SRAMs at their Liberty figure plus
1.2 mW), whose activity is that of the top's workload with the slice as
``u_slice0``, the busiest of the eight (17.0 mW by ``make power``).

=====================  ==============  ==============  ==============  ==============
Figure                 harq_slice 1.3  harq_slice 1.4  harq_buffer     harq_buffer
                                                       1.3             1.4
=====================  ==============  ==============  ==============  ==============
Spare groups (cells)   none            34 (408)        none            54 (648)
Setup, SS              +11.3 ps        +29.1 ps        +37.6 ps        +29.1 ps
Hold, FF               +4.6 ps         +3.9 ps         +13.9 ps        +12.3 ps
Clock slew             32.3 ps         26.5 ps         32.2 ps         33.9 ps
Port skew              14.6 ps         21.2 ps         25.0 ps         15.2 ps
Static IR drop         0.69%           0.60%           1.51%           1.52%
=====================  ==============  ==============  ==============  ==============

Flat timing across both levels reads +8.8 ps of setup at the slow corner
and +3.0 ps of hold at the fast corner (+21.9 and +9.9 ps in 1.3). The
placed slice, spares and all, is equal to its RTL by the equivalence check.

What is open in 1.4
~~~~~~~~~~~~~~~~~~~

Neither level is signed off, for the reasons of 1.3. The slice's mutation
check caught 25 of 30 mutants against 26, and 24 by the design's own bench
alone, which is what a release counts, and the top's levels check stays
open while the slice is open. The global route of the top leaves 9
tracks of overflow on 8 gcell edges (14 on 13 in 1.3) at the channel mouths
and the slices' spine corners and at slice 7's clock pin, which the
detailed route resolves.
Each stands in ``signoff/pending`` with its figure and cause.

Weaknesses known in 1.4
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.3 stand. Added:

* No metal-only fix has been made on either layout, so the spares' reach
  from the routing layers rests on their pins and tie wires, not on a
  routed change. The spare gates' own faults are not tested, and the spare
  flops are tested only through their chains.
* The slice's hold margin at the fast corner is 3.9 ps, on the settings
  input ``cfg_level[17]`` (4.6 ps on ``load_data[20]`` in 1.3), and flat
  timing reads +8.8 ps of setup at the slow corner and +3.0 ps of hold at
  the fast corner (+21.9 and +9.9 ps in 1.3).
* The top's worst setup path is the HARQ load input ``load_req_ready``
  into the load request register, where hold repair puts a delay cell in
  front of the register, and the ECO's setup aim of +35 ps is not reached
  there.

Release 1.3
-----------

Release 1.3 is the state of this repository at the commit that carries the
tag ``v1.3``. The slice is the same hard macro as in 1.2 (the final DEF of
slice-13). The top is new (top-56):

* The allocator assigns a block with prior soft bits only while fewer than
  seven HARQ load requests were open at the end of the cycle before, so
  the load path never drops a request. In 1.2 a ninth request, possible
  once RELEASE frees a slice whose request the store has not answered,
  was dropped, and its block never completed (review rows LQ-1 to LQ-3).
  The interface document gives the limit of eight open requests and the
  store's duty to hold ``load_req_ready`` low when it has no room.
* The top testbench gains a late first grant at a transport-block start
  (review row SZ-2), eight open load requests with a RELEASE on one and on
  both codewords, a monitor of the open requests, and judged acceptance
  figures for the workload and the aligned burst. Its twelve runs take
  about 35 s.

Apart from the load request limit, the ports behave as in 1.2. A store that
leaves seven requests unanswered now holds back a codeword's next block
with prior soft bits until one is answered.

Figures of 1.3
~~~~~~~~~~~~~~

The figures come from run rel-5, one ``make signoff`` in a clone of commit
2995839 with an empty build folder, and from ``signoff run --release`` on
each level on that build (rel-5r). The release commit differs from 2995839
in documents and run records.

=============================  =============================================
Exit criterion                 rel-5
=============================  =============================================
Both levels pass sign-off      no: harq_slice SIGNOFF OPEN (mutants, 25 of
                               30 against 26), harq_buffer SIGNOFF OPEN
                               (levels, while the slice is open)
Release bars (rel-5r)          no: harq_slice SIGNOFF FAIL (mutants, 24
                               of 30 by the design's bench alone),
                               harq_buffer SIGNOFF FAIL (levels, since the
                               slice fails); every other check passes
Workload, requirement 2        llr_accept_min16 16 (at least 15)
Workload, read bound           read_latency_max 10 (at most 10)
Withdrawn macro fails          the build that instantiates fakeram_256x128
                               fails (make test-withdrawn)
=============================  =============================================

The top's size check passes at 41,486 logic cells of its own (42,000 at
most). Power at the typical corner from the workload with the eight slices
is 150.3 mW by ``make power`` (149.7 mW in 1.2), of which the top's own
cells take 27.7 mW. The sign-off's power check gives 342.1 mW for the top
with its slices, the figure that the IR-drop analysis took. The slice's own power
and IR-drop runs take the activity of the top's workload with the slice as
``u_slice0``, the busiest of the eight (16.8 mW at the typical corner by
``make power``, against 13.5 to 16.5 mW for the others), and give
39.96 mW a slice with its SRAMs counted at their Liberty figure plus
1.2 mW.

What is open in 1.3
~~~~~~~~~~~~~~~~~~~

Neither level is signed off. The slice's mutation check caught 25 of 30
mutants against 26 after four attempts, and 24 by the design's own bench
alone, which is what a release counts. The two survivors that had been
called timing only were simulated: each moves a port by a few cycles in
timing that the documents leave free, so no check follows from a stated
rule. The top's levels check stays open while the slice is open. The
global route of the top leaves 14 tracks of overflow that the detailed
route resolves. Each stands in ``signoff/pending`` with its figure and
cause.

Weaknesses known in 1.3
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.2 stand, except the late first grant, which the testbench now
builds (16 of 16 at 26 beats, 15 at 25, 14 at 24). Added or restated:

* A block 0 that finds no slice free at a transport-block start waits for
  one without bound, and no FIFO depth covers the wait. Requirement 2
  needs a slice free at each block 0, which the decoder at full rate and a
  store that takes the drain give in every run, but the allocator's
  reservation of review row TS-7 is not built.
* New data on a codeword and process whose previous invalidate is still
  pending stalls its stream for 28 to 100 cycles, and the testbench's
  scoreboard cannot follow that case. Transport blocks shorter than about
  17 beats hold the next header at the parser. Neither is a documented
  limit.
* The late first grant phase cannot show at the ports which codeword lost
  the round robin, so it checks only that both headers transferred in one
  cycle and that the two blocks took two different free slices.
* The open-loads phase reaches the full queue of eight only in its second
  part, with both codewords, and the bench does not require eight to be
  reached.

Release 1.2
-----------

Release 1.2 is the state of this repository at the commit that carries the
tag ``v1.2``. The slice is the same hard macro as in 1.1 (the final DEF of
slice-13). The top is new (top-55), built from RTL that brings its own
logic under the size check's limit:

* Registers that the RTL held under an enable are written through clock
  gates (the header parsers' phase registers and dividers, the splitter's
  copy of the parse result, the allocator's block start, record and tags,
  the load request queue and the descriptor register).
* The ingress FIFOs are 26 beats deep, with pointers that wrap at DEPTH - 1.
* The settings are not registered in the columns. The configuration unit's
  settings registers stand in the spine at the middle of the die and drive
  every slice and the read unit.
* Plain register chains store the complement in every other register,
  because the kit's flops have only an inverted output.
* The top testbench's errors run sends an out-of-range TBS on both
  codewords.

The ports and their behaviour are those of 1.1, cycle for cycle in the
testbench's twelve runs.

Figures of 1.2
~~~~~~~~~~~~~~

The figures come from run rel-4, one ``make signoff`` in a clone of commit
3eb63d1 with an empty build folder. The release commit differs from
3eb63d1 in documents and run records.

=============================  =============================================
Exit criterion                 rel-4
=============================  =============================================
Both levels pass sign-off      no: harq_slice SIGNOFF OPEN (mutants, 25 of
                               30 against 26), harq_buffer SIGNOFF OPEN
                               (levels, while the slice is open)
Workload, requirement 2        llr_accept_min16 16 (at least 15)
Workload, read bound           read_latency_max 10 (at most 10)
Withdrawn macro fails          the build that instantiates fakeram_256x128
                               fails (make test-withdrawn)
=============================  =============================================

The top's size check passes at 41,701 logic cells of its own (42,000 at
most). Power at the typical corner from the workload with the eight slices
is 149.7 mW by ``make power`` (156.3 mW in 1.1), of which the top's own
cells take 27.1 mW (33.7 mW in 1.1). The sign-off's own power check gives
341.5 mW for the top with its slices, 6.4 mW less than in 1.1, the figure
that the IR-drop analysis took.

What is open in 1.2
~~~~~~~~~~~~~~~~~~~

Neither level is signed off. The slice's mutation check caught 25 of 30
mutants against 26 after three attempts (24 at a release, which counts the
design's own bench alone), and the top's levels check stays open while the
slice is open. The global route of the top leaves 10 tracks of overflow
that the detailed route resolves. Each stands in ``signoff/pending`` with
its figure and cause.

Weaknesses known in 1.2
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.1 stand. Added:

* The ingress FIFO covers the start of a transport block with one beat to
  spare in the workload and burst runs (15 of 16 at 25 beats). A block 0
  granted two or more cycles late at a transport block start can fall
  below 15, and no run of the testbench grants it late on purpose (review
  row SZ-2). The allocator's reservation of review row TS-7 is not built.
* The settings paths run from the middle of the spine to every slice's
  settings pins, up to about 400 um, against the slice's port budget, which
  assumes a top register at most about 330 um away; the top meets it at
  sign-off.
* Registers that store their complement read inverted when probed in the
  netlist or in simulation (names ending in ``_inverted`` or ``_stored``).

Release 1.1
-----------

Release 1.1 is the state of this repository at the commit that carries the
tag ``v1.1``. It delivers the same hard macro as release 1.0, with the same
RTL, constraints, flow and layouts of both levels (the final DEFs of
slice-13 and top-52), and adds:

* The slice's own testbench (``tb/harq_slice_tb.sv``, ``make bench-slice``),
  which drives one slice at its ports, listed as the second bench of the
  slice's sign-off configuration. The interface document now states that a
  slice's ``rd_rsp_data`` is zero outside a valid error-free response.
* A third run of that testbench with all eight rows on one position, which
  fills bank queues and holds rows back on them.
* The filler transport block twenty times back to back on both codewords in
  the modes run (review row TS-7's case), in place of eight times.
* The interface document's load answers: their words come in circular
  order, and only the rate of the beats is free (the section had said both
  that and that the order was free).
* The top's recorded figures renewed by a whole sign-off run at top-52, so
  that its record check passes.

Figures of 1.1
~~~~~~~~~~~~~~

The figures come from run rel-3, one ``make signoff`` in a clone of commit
9293e9b with an empty build folder. The release commit differs from
9293e9b in documents, run records, the pending list, ``make bench-slice``
and a third run of the slice's own testbench, which a whole run of the
slice at commit 4db0566 judged with the same verdict and figures.

=============================  =============================================
Exit criterion                 rel-3
=============================  =============================================
Both levels pass sign-off      no: harq_slice SIGNOFF OPEN (mutants, 25 of
                               30 against 26), harq_buffer SIGNOFF OPEN
                               (size, and levels while the slice is open)
Workload, requirement 2        llr_accept_min16 16 (at least 15)
Workload, read bound           read_latency_max 10 (at most 10)
Withdrawn macro fails          the build that instantiates fakeram_256x128
                               fails (make test-withdrawn)
=============================  =============================================

Power at the typical corner is unchanged from 1.0 (156.3 mW from the
workload with the eight slices, by ``make power``). The sign-off's own power
check counts each SRAM at its Liberty figure plus 1.2 mW, 39.96 mW a slice,
and gives 348.0 mW for the top with its slices, the figure that the IR-drop
analysis took (Specification of the soft-bit combining buffer, section
Power).

What is open in 1.1
~~~~~~~~~~~~~~~~~~~

Neither level is signed off. The top is over the size check's cell limit
(47,645 logic cells against 42,000 after three attempts), and its levels
check stays open while the slice is open. The slice's mutation check
caught 25 of 30 mutants against 26 after three attempts; at a release, which
counts the design's own bench alone, it reads 24 of 30. The global route of
the top leaves 11 tracks of overflow that the detailed route resolves.
Each stands in ``signoff/pending`` with its figure and cause.

Weaknesses known in 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Those of 1.0 stand, but for the twenty-block filler case, which now runs in
the bench and accepts 15 of 16 on both streams, the requirement's bound
exactly. Added:

* Five slice mutants survive. Two change nothing at any port and two only
  move a word between the direct write and the read-modify-write, which is
  a reading of the RTL and not a proof. The spare word's order bit would
  stall the issue if the spare word ever waited on a full bank queue with
  its row's newer word waiting, which about 6,500 probed slice runs never
  showed.
* The slice's testbench zeroes every LLR after the first on a position in
  its stacked run, because the documents leave the order of three or more
  contributions to one code free, so that run does not check how repeated
  LLRs of one position combine.
* The top's testbench takes 41 s for its twelve runs, over the 40 s that
  keeps the gate-level and mutation checks quick.

Release 1.0
-----------

Release 1.0 of the soft-bit combining buffer is the state of this
repository at the commit that carries the tag ``v1.0``. It is handed to
chip integration as a hard macro, ``harq_buffer``, with its eight
``harq_slice`` partitions, built on ASAP7 for 1.06 GHz at the slow corner.

What is delivered
~~~~~~~~~~~~~~~~~

* The RTL (``rtl/``), its self-checking testbench (``tb/``) and reference
  model (``model/``), and the protocol models (``murphi/``).
* Constraints of both levels by mode (``constraints/``), and the synthesis,
  scan, floorplan, power grid, placement, clock tree, routing and ECO
  scripts (``flow/``, ``tools/``).
* ``make handoff``, which builds ``build/handoff`` from the routed databases
  of both levels: GDS, LEF abstract, Liberty at SS, TT and FF, netlist,
  SPEF, the SDC of each mode and the kit set-up script, each read back by
  the tool that uses it, with a generated manifest of commands and hashes.
* The specification, the interface, the integration notes, the design
  review table and the run records (``doc/``, ``runs/``).

Figures
~~~~~~~

The figures come from run rel-1, one ``make signoff`` in a clone of commit
fb513dd with an empty build folder, which rebuilt both levels to GDS and ran
the sign-off command on each. The release commit differs from fb513dd only
in documents, run records and the pending list. The README's table gives
every target against its figure, and ``runs/release.rst`` holds the report
lines.

=============================  =============================================
Exit criterion                 rel-1
=============================  =============================================
Both levels pass sign-off      no: harq_slice SIGNOFF FAIL (mutants, record),
                               harq_buffer open on size, with DRC and
                               record not finished (see runs/release.rst)
Workload, requirement 2        llr_accept_min16 16 (at least 15)
Workload, read bound           read_latency_max 10 (at most 10)
Withdrawn macro fails          the build that instantiates fakeram_256x128
                               fails (make test-withdrawn)
=============================  =============================================

Power at the typical corner from the workload is 156.3 mW with the eight
slices, 76.8 mW of it in the SRAMs at 1.2 mW a macro (Specification of the
soft-bit combining buffer, section Power).

What is open
~~~~~~~~~~~~

Neither level is signed off. The top is over the size check's cell limit
(47,645 logic cells against 42,000 after three attempts), the slice's
mutation check caught 24 of 30 mutants against 85%, and the global route of
the top leaves 11 tracks of overflow that the detailed route resolves. Each
stands in ``signoff/pending`` with its figure and cause. The top's record check has figures of top-48 to renew.

Known weaknesses
~~~~~~~~~~~~~~~~

* The top is over the size check's cell limit. The two header parsers and
  the two 32-beat ingress FIFOs hold about a third of its cells, and the
  FIFO's depth is set by back-to-back transport blocks, so a shallower FIFO
  needs the allocator to reserve the next slice of a codeword first (review
  row TS-7), which changes rules that the slice life-cycle model checks.
* The input paths of the top carried 67 to 241 ps of hold padding at the
  slow corner at top-48, because the port budgets' minimum input delay is 0 and the clock
  tree is about 595 ps deep, so the top's setup margin depends on where the
  repair places hold buffers (run record of the top's margin).
* The slice's hold margin at the fast corner is about 5 ps on its load
  inputs, and flat timing across the levels reads hold within a block a few
  ps worse than the block alone.
* A header accepted within 16 pclk cycles of a CTRL write may take either
  value, and the bench's sweep of a core reset over a settings transfer
  starts 56 cycles after the write, where the written value is certain.
* A trial before the splitter change, outside the testbench, sent the filler
  transport block twenty times back to back on both codewords and gave 0 of
  16 in its worst window. The bench's filler phase now gives 16, but block 0
  of each transport block gets its slice only 8 cycles before its first
  beat, and the twenty-block case was not run again (review row TS-7).
* Figures that rest on the SRAM's typical-only timing view are estimates.
