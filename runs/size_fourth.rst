Top size: the fourth attempt (top-53)
=====================================

After three attempts the top stood at 47,645 logic cells of its own at
top-52, against the size check's 42,000. This attempt started from the
netlist rather than from the plan: we counted, for every register of the
top-52 synthesis, what sits between it and the next register.

Cause
-----

Two things made up most of the excess.

* 3,279 registers fed their own output back through a hold mux (an AO32 or
  AO332 in front of the D pin), because the RTL wrote them under an enable
  on the ungated clock. 1,409 of them were in the two header parsers, whose
  sixteen phases each write a few registers once a transport block, and the
  rest in the splitter, the allocator, the load queue and the descriptor.
* 7,196 of the 10,247 inverters sat on a flop's QN. The kit's flops have
  only an inverted output, so each register that hands its value straight
  to another needs an inverter between them. The 840 settings copies in the
  columns and the record and block-start chains through the four columns
  were the largest plain chains.

The ingress FIFO was still 32 beats, as it had been before the splitter
stopped losing cycles at transport-block boundaries.

Change
------

* Every register that held its value under an enable from registers is
  written through a ``clock_gate`` with the old condition as its enable:
  the parser's phase registers and its three dividers, the splitter's copy
  of the parse result, the allocator's block start, record and tags, the
  load request queue's entries and the descriptor register (62 new gates,
  42 of them in the two parsers).
  A first draft also gated the APB settings registers, whose write decode
  comes from the APB ports, so they keep their hold muxes (review SZ-3).
* The FIFO's pointers wrap at DEPTH - 1 (review TS-8) and the FIFO is 26
  beats deep, the least depth at which the workload and burst runs keep 16
  of 16.
* The settings are no longer registered in the columns. They change only
  while no block is in flight, and the configuration unit's register drives
  all eight slices and the read unit's copy along the margins. The margin
  guides of the copies are gone from the placement guides.
* The RTL stores the complement in every other register of the plain
  chains (review TS-9): the block starts and records in even columns, the
  drain's record tables, the column read word, the read unit's level copy
  and response register, and the APB side's held and status copies. The
  crossing entry of the sign-off configuration names the renamed held copy.

A reviewer who had no part in the change worked it through before the
layout (rows SZ-1 to SZ-4 of the design review). No wrong data or hang was
found. The findings were the settings' wire length against the slice's
330 um premise (kept, and measured below), the FIFO's small margin (kept
at 26, measured below) and the APB gates (taken out).

Depth of the ingress FIFO
-------------------------

Testbench runs on the change set, with only the depth changed:

=========  ==================  ==========  ====================
Depth      llr_accept_min16    burst       filler_accept_min16
=========  ==================  ==========  ====================
32         16                  16          15
26         16                  16          15
25         15                  15          15
24         passes              fails       14, fails
=========  ==================  ==========  ====================

At 24 the burst and modes runs fail (filler 14 of 16). The filler figure is
15 at every depth from 25 up, the pattern that pacing sets.

Synthesis
---------

Logic cells as the size check counts them (buffers and ties aside), by
unit, from the synthesized netlists of top-52 and top-53:

==========================  ==========  ==========  ==========
Unit                        top-52      top-53      change
==========================  ==========  ==========  ==========
g_codeword[*].u_ingress     20,568      17,638      -2,930
g_col[*]                    11,488      9,869       -1,619
u_drain                     3,238       2,833       -405
g_codeword[*].u_split       3,010       2,646       -364
u_alloc                     1,234       981         -253
u_load                      2,211       1,976       -235
u_apb                       1,320       1,167       -153
u_desc                      689         652         -37
u_read                      1,497       1,539       +42
other units                 2,390       2,400       +10
Top, logic cells            47,645      41,701      -5,944
Registers                   15,760      14,128      -1,632
Inverters                   10,247      8,223       -2,024
==========================  ==========  ==========  ==========

The clock gates alone, before the other three changes, gave 45,082. The
effect of a polarity change is not additive: storing the complement of the
read unit's collect register as well cost 450 cells, because the
decompressors' select logic came out larger, so it was left out, and the
splitter's copy of the parse result gained nothing.

Layout
------

``make all`` in the main build rebuilt the slice (its constraints' comments
changed, and its final DEF came out byte for byte the same as slice-13's)
and laid out the top on it:

=============================  ==============  ==============
Figure                         top-52          top-53
=============================  ==============  ==============
Placed worst setup (slow)      +53.5 ps        +29.6 ps
Placed worst hold (fast)       +5.6 ps         +8.4 ps
ECO, setup and hold            not recorded    +12.9 ps, +14.7 ps
Flow's global route overflow   11 tracks       8 tracks on 7 edges
Router violations              0               0
Top instances placed           65,817          60,859
=============================  ==============  ==============

The placed worst path is now inside the parser's dividers (two radix-4
digits a cycle), which the change did not touch apart from the gates. On
a trial layout of the change set before the last two edits (top-53t) the
longest settings path, from ``u_cfg.thresh[21]`` to slice 7, had +41.9 ps
at the slow corner, and the read unit's level copy +82.4 ps. The remaining
overflow is at the west corners of slices 0 and 4, tightest at (51.3,
148.2) to (53.6, 150.5) um, where column 0's stage feeds both slices.

A trial with the core grid's stacked vias on the routing tracks, which a
congestion-only global route had read as 83 to 26 tracks, gave 13 tracks
at the flow's own global route against 5 without it, so it was not taken.

Sign-off slack of top-53, and top-54
-------------------------------------

A whole run of the top on top-53 (killed once its timing had been read, so
none of its figures were recorded) passed size at 41,701 cells, along with
every check it finished, but failed slack:

::

  FAIL  slack        35 of 36 items passed, 219 s
          fail setup/func/SS: -0.014189 ns (at least 0), u_cfg.level[55]$_SDFF_PP1_/QN to u_slice7/cfg_level[55]; 5 of 31004 endpoints miss, by 0.0295 ns in all

The path starts at the settings register in the west column, whose clock
arrives 0.63 ns after the edge through the settings gate's subtree, and
runs 14 inverters (0.63 ns) to slice 7's pin, whose clock the tree gives
early by the slice's insertion delay. The trial layout's +41.9 ps came from
a session with ideal clocks, and the ECO, which aims 10 ps above the bar,
saw +12.9 ps worst on the whole design. The fix moves the 105 settings
registers into the guide of the column that holds the middle of the die,
as the core reset synchronizer is placed, so that no settings pin is much
more than 400 um away.

=============================  ==============  ==============
Figure                         top-53          top-54
=============================  ==============  ==============
Placed worst setup (slow)      +29.6 ps        +35.4 ps
Placed worst hold (fast)       +8.4 ps         +5.3 ps
ECO, setup and hold            +12.9, +14.7    +21.0, +13.6
Sign-off setup (SS), hold      -14.2 ps, not   +16.6 ps, +13.4
                               read            ps
Flow's global route overflow   8 tracks        12 tracks
Router violations              0               0
=============================  ==============  ==============

The top-54 figures are from its trial on the same netlist and scripts in a
separate build folder (sign-off's slack check alone). The main build's
top-54 was byte for byte the same layout. Its whole run passed every check
it reached (size, slack, mutants, IR, LVS among them) but ended the rtl
check in an error:

::

  ERROR rtl          0 of 1 items passed, 72 s
          error run: read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2; ...

The load unit's request queue had become an unpacked array written
element by element from each entry's gated block, which the sign-off's RTL
reader takes as a memory. Each entry now holds its own registers, assigned
into the array as the ingress FIFO does, and the reader then builds no
memory. The netlist has the same 41,701 logic cells under new register
names, and its layout is top-55:

=============================  ==============
Figure                         top-55
=============================  ==============
Placed worst setup (slow)      +37.0 ps
Placed worst hold (fast)       +13.1 ps
ECO, setup and hold            +19.9, +14.4
Flow's global route overflow   10 tracks on 9 edges
Router violations              0
Top instances placed           60,610
=============================  ==============

Its whole run is in the release record.

Not run
-------

The whole sign-off figures of top-55 come from its run in the release
record. The depth runs at 24 and 25 beats were made on the change set
before the APB gates were taken out and the held and status copies were
inverted, which changes no port behaviour. Starts of a transport block
whose block 0 is granted late on purpose are not in the testbench.
