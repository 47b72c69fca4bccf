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

Not checked, and open
---------------------

The top has 30,437 repair buffers, most of them for hold, because the local
trees below the groups still spread the registers' clocks by about 170 ps
(560 to 730 ps); the trunk does not balance them. Placed instances are
about 101,700 at the top (fill aside) and 430,000 with the slices, against
the plan's 190,000. Figures that rest on the SRAM's typical-only view are
estimates.
