Top through clock tree, routing and ECO (top-26 to top-32)
==========================================================

These runs take the top from the registered RTL of top-25 to a routed
layout with an ECO stage, at the slice of slice-8. Figures are at the slow
corner unless a row says otherwise.

Spine width (top-26)
--------------------

The global route of top-25 overflowed by 98,772 tracks, all of it in the
spine, where the horizontal layers (M2, M4, M6) ran at up to 160% of their
capacity. The east-west buses share the spine with the column stages'
cells and pins, and 24 um was too little for both. With the spine at 40 um
the margins fall to their least 8 um, the die grows from 774 x 258 um to
777.1 x 259.0 um, and the overflow falls to 3,964 tracks, at the channel
mouth east of column 2.

Clock trunk (top-27 to top-30)
------------------------------

The tree builder's own tree for the top crossed the die's height eight times
on one path (1,294 ps of latency, 827 ps of skew), because the clusters that
fell over the slices had their buffers legalized into the north and south
margins in turn. ``flow/harq_buffer/clock_trunk.tcl`` now builds a binary
trunk of five levels along the spine, hangs the registers on its 16 leaves
in groups of at most 300, feeds each slice's clock pin from level 3, and
has the builder grow local trees below the groups only.

Routed and extracted, the trunk is fast (about 30 ps a level) and the
slices' pins see the clock about 270 ps ahead of the top's registers, which
is the slice's own insertion delay (sign-off's path report of top-27)::

  0.2638 ^ u_slice1/clk (harq_slice)
  1.4812 ^ g_col[1].u_column.column_data[52]$_DFF_P_/CLK   (0.538 after the edge at 0.943)

Three faults followed, one a run:

* top-27: before the global route the trunk's long wires are estimated four
  times slower than they route (156 ps against 37 ps for the first 194 um),
  and hold repair after the tree answered that false skew with up to 0.9 ns
  of delay cells on paths from the slices into the column stages (setup
  -152 ps at sign-off). Hold is now repaired only after the global route,
  and the clock nets stay on M5 to M7. The nets also shared their buffers'
  names, which stopped sign-off's netlist reader.
* top-28: the legalizer had moved the group buffers into the margins, up
  to 125 um from their registers (groups up to 300 ps late), and hold
  repair stopped at its buffer limit (17,125 cells). The group buffers are
  now held on their sites (top-29).
* top-29: the slices' clock drivers had moved up to 220 um, which spread
  the slices' clocks from 452 to 713 ps. They are held too (top-30).

ECO (top-31)
------------

``tools/eco_routed.tcl`` repairs the routed database before fill on
extracted parasitics at both corners, routes again where it changed, and
hands it back to the flow's fill and final stages. At the top level, with
the flow constraints::

  before: worst slack max -17.32  min -39.42  tns max -37.61  tns min -5252.76
  Round 4 kept: setup slack 1.228, total 0.000, hold slack 4.862
  after:  worst slack max 1.23    min 4.86    tns max 0.00    tns min 0.00

==========  =========  ==========  =========  ==========  ==========  ========
Run         Router     Overflow    Flat setup Flat hold   Hold cells  Note
            violations (global)    (ps)       (ps, fast)  at global
                                                          route
==========  =========  ==========  =========  ==========  ==========  ========
top-27      0          134         -144.9     -47.5       not kept    false
                                                                      skew
top-28      0          1,021       -102.7     -194.5      17,125      limit
top-30      0          213         -74.0      -78.9       16,462      limit
top-31      0          213         -28.0      +4.9        16,462 and  ECO
                                                          3,043 ECO
==========  =========  ==========  =========  ==========  ==========  ========

The flat figures are the project's own check (``make flat-timing``: both
levels' netlists, each slice copy's SPEF) with the sign-off constraints.
The worst setup path of top-31 is the input ``load_last`` into the load
skid register, against its 470 ps outside budget. All 122 scan chains of
top-31 shift (``make scan-shift``).

Sign-off of top-31 and the grid (top-32)
----------------------------------------

The whole sign-off run of top-31 passed the layout's checks (placement,
grid, routing, LVS by the deck's tracing, parasitics, corners) and the
function groups, mutants (29 of 30) included, and failed on these::

  fail setup/func/SS: -0.062364 ns, llr0_data[7] to g_codeword[0].u_ingress.u_skid.main_data[7]$_DFFE_PP_/D; 344 of 34154 endpoints miss
  fail hold/func/FF: -0.003508 ns, g_col[2].u_column.u_drain_stage.main_data[15]$_DFFE_PP_/QN to ...main_data[16]$_DFFE_PP_/SI; 7 endpoints
  fail port_skew/func/SS/core_clk: 0.1536 ns (at most 0.04715); 886 of 1038 port registers over
  fail slew/func/TT: 199.15 ps (at most 60); 7194 of 15556 pins over
  fail drop/VDD: 7.2874 % (at most 2), 51 mV at u_slice4 (146.928, 59.079)

The setup misses are inputs into the west column's port registers, whose
clock comes at 575 ps while the port budgets count from the mean arrival of
740 ps: the local trees below the trunk's groups are built one by one and
differ by up to 170 ps. The same spread gives the port skew, and the slew
comes from those local trees too. They are the next work on the top.

The drop sits inside the slices, whose M6 pins are fed through the top's
M7, M8 and M9 straps. The bump list given to sign-off had stopped at
x = 696 um on a 777 um die and gave each bump one point; the sources now
come from ``scripts/bump_sources.py`` (every bump of both rails, five points
under each 16 um pad), which read 5.1% on top-31. top-32 then doubles the
upper grid: M7 straps every 5.4 um, M8 and M9 every 10.8 um. It routed with
no violation (185 tracks over at the end of the global route), and the ECO
ended at +1.5 ps setup and +2.4 ps hold at the top level. Flat timing of
top-32 reads -10.1 ps setup (TNS -270 ps) and -1.1 ps hold.

Whole sign-off of top-32
------------------------

The run of ``signoff run signoff/harq_buffer.toml -j 10 --record`` on top-32
(commit e31e1bb) took 45 minutes, most of it in DRC on 406 of the die's
2,028 windows::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  OPEN  size         1 of 2 items passed, 29 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 52 s
  PASS  design       14 of 14 items passed, 62 s
  PASS  placement    4 of 4 items passed, 77 s
  PASS  crossings    5 of 5 items passed, 113 s
  PASS  bench        16 of 16 items passed, 124 s
  PASS  coverage     3 of 3 items passed, 178 s
  PASS  equiv        6 of 6 items passed, 262 s
  PASS  parasitics   3 of 3 items passed, 281 s
  OPEN  electrical   6 of 13 items passed, 282 s
  PASS  grid         7 of 7 items passed, 401 s
  OPEN  slack        33 of 36 items passed, 402 s
  PASS  corners      11 of 11 items passed, 404 s
  PASS  macros       7 of 7 items passed, 413 s
  PASS  gatesim      24 of 24 items passed, 618 s
  PASS  power        4 of 4 items passed, 636 s
  PASS  rtl          7 of 7 items passed, 789 s
  PASS  lvs          7 of 7 items passed, 814 s
  PASS  routing      6 of 6 items passed, 1073 s
  OPEN  ir           0 of 2 items passed, 1087 s
  PASS  exceptions   3 of 3 items passed, 1111 s
  OPEN  clocks       11 of 16 items passed, 1112 s
  PASS  constrained  19 of 19 items passed, 1112 s
  PASS  sdc          21 of 21 items passed, 1112 s
  PASS  mutants      2 of 2 items passed, 1929 s
  PASS  drc          3 of 3 items passed, 2674 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN harq_buffer (not signed off): 24 passed; open: size, ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its failing items at the slow corner, and the IR drop and size::

  fail cells: 55315 cells (at most 42000), buffers and ties aside; 28000 planned
  fail slew/func/SS: 5 pins over; worst load_slew39121/A 0.3348 ns (at most 0.32), g_col[1].u_column.north_thresh[0]$_DFF_P_/D 0.3306 ns (at most 0.32)
  fail slew/shift/SS: 5 pins over; worst load_slew39121/A 0.3348 ns (at most 0.32), g_col[1].u_column.north_thresh[0]$_DFF_P_/D 0.3306 ns (at most 0.32)
  fail port_buffers: 36 ports meet logic with no buffer or pad between: llr0_data[35], llr0_data[44], llr0_hdr, llr1_data[21], llr1_data[25] and 31 more
  fail setup/func/SS: -0.027738 ns (at least 0), load_valid to u_load.u_skid.skid_data[65]$_DFFE_PP_/D; 135 of 34154 endpoints miss, by 1.504 ns in all
  fail drop/VDD: 2.5146 % (at most 2), 17.6 mV at u_slice2 (495.792, 200.145)
  fail drop/VSS: 2.353 % (at most 2), 16.5 mV at u_slice7 (670.224, 59.463)
  fail port_skew/func/SS/core_clk: 0.1316 ns (at most 0.04715), g_codeword[1].u_ingress.u_fifo.g_entry[28].data[21]$_DFF_P_/CLK at 0.8128, mean 0.6812; 

Not checked, and open
---------------------

The top has 30,437 repair buffers, most of them for hold, because the local
trees below the groups still spread the registers' clocks by about 170 ps
(560 to 730 ps); the trunk does not balance them. Placed instances are
about 101,700 at the top (fill aside) and 430,000 with the slices, against
the plan's 190,000. Figures that rest on the SRAM's typical-only view are
estimates.
