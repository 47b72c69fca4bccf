Faults at the ports, the slice's outline and the top's hold (slice-17 to slice-18, top-61 to top-63)
====================================================================================================

A simulation of the top at its ports against the interface, the
specification and TS 38.212 found eight faults of release 1.4 (review rows
FX-1 to FX-8): drains lost when a slice was given again or released, a
stream stopped by RELEASE, an invalidate sent one cycle early, settings
taken at the parse instead of at the header's acceptance, a k0 among
fillers that reach Ncb, the spans of a block closed early, and the status
crossing after a short core reset. It also found that requirement 2 is not
met for short transport blocks, for runs of retransmissions and at 8
combiner lanes (FX-9). The RTL was mended for the first eight in one
change, each with a test in the top's or the slice's testbench that fails
on release 1.4 and passes now, and laid out once. Every layout below was
made with ``make all`` at four threads.

The slice's outline (slice-17, top-61)
--------------------------------------

The first layout of the mended RTL grew the slice past its locked outline.
The floorplan script sizes the die from the synthesized cells, each plain
flop counted as its scan twin, at 52% starting utilization and in whole
rows::

  Floorplan: cells 4908.5 um2 as synthesized, 5383.9 um2 with scan flops; SRAMs 5617.9 um2
  Floorplan: die 162.864 x 101.790 um (1.600:1), core 160.704 x 99.630 um

That is 16,578 um2 against the limit of 16,500, and the top, which is three
times as wide as two slice rows and the spine are tall, came to 778.74 x
259.58 um (202,145 um2 against 201,400). The top's outline allows the slice
one row more than release 1.4 (101.52 um), which holds up to about
5,382 um2 with scan flops. The growth against release 1.4, by unit, with
scan flops (the other units moved within the few um2 by which synthesis
moves when the RTL changes):

==============  =========  ===========  ============  ========================
Unit            1.4 (um2)  slice-17     slice-18      Change
==============  =========  ===========  ============  ========================
u_span          366.0      397.6        394.9         span search for blocks
                                                      closed early
u_setup         382.5      398.3        347.4         k0 wrap; Ncb − F' − 1 to
                                                      − 4 and the filler end
                                                      formed, not stored
u_track         219.2      224.3        220.8         start words for the span
u_position      717.9      707.6        746.3         the decrements land here
total           5,335.4    5,382.8      5,351.5
==============  =========  ===========  ============  ========================

The first form of the span search kept each row's first, last and end
position in registers and cost 1,821 cells (the slice at 36,161). It was
rewritten to read the rows' current ranks and start words, which the slice
already keeps, through one rank-to-word step, at 293 cells. slice-18 then
formed ``nr_minus`` and the filler end from ``nr`` and the filler start
instead of storing them (76 registers, 31.3 um2 in all). Its floorplan::

  Floorplan: cells 4882.7 um2 as synthesized, 5352.6 um2 with scan flops; SRAMs 5617.9 um2
  Floorplan: die 162.432 x 101.520 um (1.600:1), core 160.272 x 99.360 um
  Floorplan: starting utilization 51.9% of the 10306.7 um2 outside the SRAMs

The slice is 16,490 um2 and the top 777.12 x 259.04 um (201,305 um2).

The top's size (top-62, top-63)
-------------------------------

The sign-off's size check of the top read 42,050 logic cells of its own
(buffers and ties aside) on the synthesis of top-62, against 42,000 at most
and 41,417 in release 1.4. By unit against release 1.4, in synthesized
cells (buffers included): the ingress units +301, the column stages +99,
the drain unit +257, the allocator +92, and the configuration unit -101,
about +640 in all. The drain unit had two decoders of the (cw, proc) pairs
for the invalidate hold-back, one for the owed blocks and one for the
block starts, and now has one, with the start term masked by the pair's
pending invalidate before the decode (the same function). The parsers had
each formed Nref's dividend, floor(3 TBS_LBRM / 2), from the settings that
the skid carried. The configuration unit forms it once again, as in
release 1.4, and the skid carries it beside CTRL and TBS_LBRM. Synthesis
moved the count by up to about 200 cells between these runs in units that
did not change (the column stages read +99 and +251), and top-63 gives
42,177, so the size check stays open. The drain unit is 93 cells above
release 1.4, and the skid registers carry 44 more bits in each codeword.

The top's hold (top-62)
-----------------------

The sign-off's timing of top-62 fails hold at the fast corner on 95
endpoints, every one from ``drain_ready`` into the drain output stage::

  fail hold/func/FF: -0.033236 ns (at least 0), drain_ready to u_drain.u_output.out_data[33]$_DFFE_PP_/D; 95 of 31471 endpoints miss, by 1.268 ns in all
  fail hold/shift/SS: -0.034444 ns (at least 0), drain_ready to u_drain.u_output.out_data[33]$_DFFE_PP_/D; 71 of 31471 endpoints miss

``drain_ready`` reaches each output register twice, through the hold mux's
select (a NOR2, an inverter of fanout 13 and the AO332 mux, 58 ps at FF)
and through the load enable (an OR2, an inverter of fanout 38 and the same
mux, 218 ps at SS). The port's budget counts from the mean clock arrival at
the top's registers, and the tree clocks these ungated port registers 77 ps
after that mean at FF (496 against 419 ps) and 128 ps before it at SS (705
against 833 ps), because most of the top's registers sit behind clock
gates, whose delay grows more from FF to SS than the buffers on the output
registers' branch do. A delay cell at D that gives the short path its
missing 33 ps at FF costs the long path about 80 ps at SS, where it has 11
to 43 ps. The routed-database repair started at -50.6 ps of hold, put in
4,509 hold cells in its first round, which took setup from +24.9 to
+12.6 ps, and stopped at -30.2 ps in its own session.

One attempt was made on the routed database and not kept: a script put
HB2xp67 cells on the short branch alone, at the first pin of each failing
path whose setup slack could carry them at an assumed 48 ps each at SS. It
found such a pin on 21 of 116 paths, and the cells it placed took up to
89 ps at SS, so setup fell to -23.3 ps (``load_req_ready`` into
``u_load.u_request``) while hold stayed at -30.3 ps. The layout after the
size change (top-63) did not show the miss: its routed-database repair
ended at +36.0 ps of setup and +14.4 ps of hold in its own session, with a
different tree. The cause stands, so the hold margin of these registers
depends on the tree of each run. A lasting fix needs the output registers'
clock arrival to follow the mean at both corners, or a select path that
does not share the register's mux with the load enable.

Global route overflow
---------------------

The flow's global route of top-63 ends at 145 tracks over capacity on 141
gcell edges (9 on 8 at top-60, 128 on 127 at top-61 on the larger slice
and 166 on 161 at top-62), at the channel mouths into the spine (x 230 to 240, 410 to 430 and
580 to 590 um, y 110 to 150 um) and in the west column, with no violation
after detailed routing. The cause of the rise was not found.

Requirement 2
-------------

The shortfalls of FX-9 were measured on the RTL of release 1.4 in a trial
tree, with both codewords at 256QAM, the decoder reading in every cycle and
the store answering within two cycles:

==============================================  ===============  =======================
Case                                            Release 1.4      Trial
==============================================  ===============  =======================
one-block transport blocks of 96 beats          0 of 16          3 of 16 (clear of the
                                                                 written rows only)
one-block transport blocks of 12 beats          0 of 16          0 of 16 (the same)
ten rv-2 retransmissions of the aligned burst   0 of 16          16 of 16 (four load
                                                                 slots)
8 lanes, E twice Ncb at rv 2                    0 of 16          0 of 16 (four slots)
8 lanes, the aligned burst at rv 2              11 of 16         13 of 16 (four slots)
==============================================  ===============  =======================

A 96-beat block held its slice about 461 cycles (set-up 7, busy 119, span
finish 17, done 70, clear 248), where eight slices at two blocks every 102
cycles allow about 408. With a clear of only the rows the block wrote, the
drain port bound next, since a drain message starts only after the previous
one's last word has left the port. The four load slots, with a full row word
written without a read while the load has not delivered its word, cost
1,299 slice cells and 2.0% of its area, which the outline above does not
hold. Neither trial is in the RTL. The cases are in the testbench's
throughput and combiner runs (``make bench-throughput``), which fail, and
the miss stands in the pending list.

Figures
-------

Sign-off runs so-7 (the sign-off command whole on each level with
``--record``, -j 12) and the project's checks on the same build. The top's
run failed only its levels check, with its size check open: the slice's
report then predated the top's last RTL change (the size work), which the
levels check counts as a change of the slice's inputs, so the slice's run
was made again after it (so-7s), with the slice's testbench case for a
survivor of the first run's draw in the new span search (caught there), and
the top's levels check alone then read OPEN. The slice's figures are those
of so-7s (so-7 read the same timing and 24 of 30 mutants):

==========================  ===============  ===============
Figure                      slice-18         top-63
==========================  ===============  ===============
Verdict                     OPEN (mutants)   FAIL (levels)
Setup, sign-off (SS)        +18.7 ps         +26.0 ps
Hold, sign-off (FF)         +7.4 ps          +14.0 ps
Clock slew, port skew       27.2 ps, 17.4    27.0 ps, 18.8
IR drop VDD, VSS            0.52%, 0.50%     1.52%, 1.59%
Mutants (all, control)      25 of 30, 17/20  29 of 30, 18/20
Coverage (lines, branches)  98.6%, 97.2%     97.5%, 96.7%
Bench, twelve runs          48 s             53 s
Router violations, DRC      0, 0             0, 0
Global route overflow       not run          145 on 141 edges
Power (sign-off)            40.06 mW         344.8 mW
==========================  ===============  ===============

Flat timing across the levels reads +11.1 ps of setup at the slow corner
(``u_slice5/u_span.outside_count[0]`` to ``wspan_first[10]``, in the new
span search) and +7.1 ps of hold at the fast corner, and passes. Scan shift
passes on 12 and 123 chains, the floorplan check on 19 and 20 items, and
the hand-off folder reads back.
