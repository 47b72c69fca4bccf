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

==========  ==========  ==========  ==========  ==========  ==========  ========
Run         Router      Overflow    Flat setup  Flat hold   Hold cells  Note
            violations  (global)    (ps)        (ps, fast)  at global
                                                            route
==========  ==========  ==========  ==========  ==========  ==========  ========
top-27      0           134         -144.9      -47.5       not kept    false
                                                                        skew
top-28      0           1,021       -102.7      -194.5      17,125      limit
top-30      0           213         -74.0       -78.9       16,462      limit
top-31      0           213         -28.0       +4.9        16,462 and  ECO
                                                            3,043 ECO
==========  ==========  ==========  ==========  ==========  ==========  ========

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

top-33 to top-36: the guides end before the tree, and the builder grows it whole
---------------------------------------------------------------------------------

Cause found. Reading the tree of top-32 showed a leaf buffer of a column
stage's group at (55, 239) um whose 37 registers stood at x 130 to 142 um,
y 112 to 127 um: the units' placement guides (``regions.tcl``) are fences to
the detailed placer, and the buffers that the tree builder and the repairs
add belong to no guide, so each was moved out of the guides to the nearest
free rows in the margins. That, not the builder, gave the long leaf nets
(243 ps slew at sign-off) and the 170 ps between local trees, and it is
why about 28,000 hold buffers were needed.

Clock tree trials, each only the flow's clock tree stage on the top-32
placement (4 threads; arrivals at the slow corner on estimated wires, by the
sign-off helper's ``::clock_arrival::sinks`` in a layout session; the first
two trials placed the design again at 4 threads first, and their figures are
the builder's own per-net report)::

  trial                                        register arrivals      largest leaf slew   setup WNS after repair
  trunk and groups as top-32, with -max_skew   -                      411 ps              (stopped, overlap)
  no groups, -max_skew 25                      94 to 478 ps per net   609 ps              -
  guides removed, trunk and groups             642 to 851 ps          37 ps               -75.2 ps
  guides removed, gates on trunk level 5       642 to 820 ps          37 ps               -52.8 ps
  guides removed, gates on trunk level 4       652 to 809 ps          37 ps               -72.3 ps
  guides removed, no trunk (builder's own)     579 to 610 ps          45 ps               -9.5 ps
  guides removed, no trunk, -max_skew 30       637 to 655 ps          45 ps               -21.2 ps

A clock tree repair with a skew aim of 30 ps and a slew aim of 35 ps on the
third trial's tree took the skew only from 232 to 194 ps. The top now removes the
guides ahead of the tree (``flow/harq_buffer/clock_setup.tcl``) and lets
the builder grow the whole tree with its defaults; the trunk is gone.

Full runs from the top's synthesized netlist of commit c65e1b0 on a trial
folder, each to the final layout (figures of the ECO's own report, which
read within 3 ps of sign-off's at top-34):

* top-33 (8 threads): guides removed, the builder's tree, the upper grid at
  5.4 um, 280 ps of data slew in the layout's constraints. The ECO stopped
  at its first extraction (RCX-0577): it had put buffers on input ports of
  the routed database, whose wires then touched other nets. Port buffers
  moved ahead of detailed placement instead. Placed WNS -196.7 ps.
* top-34 (8 threads): port buffers before detailed placement, held with
  set_dont_touch, and a setup repair on the global placement. ECO: +4.6 ps
  setup, +10.7 ps hold; 7,892 hold buffers after the global route (about
  28,000 at top-32). Sign-off's slack, clocks and electrical checks
  (``--only``) passed: setup +7.5 ps, hold +10.3 ps. Its ir figures are
  void: the trial folder had no run of the slice, so the slices counted with
  no power (28 mW in all). Placed WNS -808.6 ps: the setup repair on the
  global placement rebuilt cells that legalizing then moved into their
  units' guides, far from their loads.
* top-35 (4 threads): as top-34 with a design repair after that setup
  repair. ECO: +19.2 ps, +10.3 ps. Placed WNS -806.8 ps, for the same
  reason.
* top-36 (4 threads): port buffers, no setup repair before the tree. ECO:
  +11.1 ps, +10.0 ps; 7,013 hold buffers; 0 router violations; 200 tracks
  of overflow at the first global route (213 after its repair). Placed
  WNS -195.7 ps. ``signoff run ... --only slack,clocks,electrical,ir`` with
  the slice's sign-off run present::

    pass setup/func/SS 0.008973 ns (at least 0), llr1_hdr to g_codeword[1].u_ingress.headers[5]$_SDFF_PP0_/D
    pass hold/func/FF 0.009567 ns (at least 0), u_drain.u_output.main_data[18]$_DFFE_PP_/QN to u_drain.u_output.skid_data[70]$_DFFE_PP_/SI
    pass slew/func/TT 30.077 ps (at most 60), g_codeword[0].u_ingress.u_parse.partial_high[31]$_DFFE_PP_/CLK; 0 of 15556 pins over
    pass port_skew/func/FF/core_clk 0.02038 ns (at most 0.04715), g_col[1].u_column.north_level[44]$_DFF_P_/CLK at 0.3223, mean 0.3427; 0 of 1038 port registers over
    pass slew/func/SS 0 pins over; worst rebuffer9730/A 0.2634 ns (at most 0.32)
    pass port_buffers 0 ports meet logic with no buffer or pad between
    pass drop/VDD 1.5007 % (at most 2), 10.5 mV at u_slice0 (146.928, 200.145)
    pass drop/VSS 1.5759 % (at most 2), 11 mV at u_slice3 (670.224, 199.761)

The committed flow is top-36's. Its placement-stage WNS stays a miss: the
worst ends are settings copies (``u_cfg`` to a column stage's south copy)
and a slice's drain words, which the repairs after the tree close.

top-37 to top-40: the committed flow from make
----------------------------------------------

top-37 is ``make all`` at commit 0bd4d73 with the default 4 threads. The
top's synthesis ran again, since its constraints now carry the 280 ps slew
limit (55,834 cells, 116 more), so its placement is not top-36's: placed
WNS -258.9 ps, TNS -7,815 ps, 81,490 instances, 168 tracks of overflow at
the first global route (147 after its repair), 6,325 hold buffers at the
global route and 0 router violations. The ECO, aiming at 0 ps, began at
-1.1 ps of setup and ended at +0.3 ps, hold +10.5 ps.

top-38 is ``make all`` again with the ECO aiming at 10 ps (commit 10bec56):
the ECO ended at +0.1 ps, since its repair fell short of the target in its
first round (RCX-0970). The worst path is an input: llr1_valid, through its
port buffer and a five-stage carry chain, to
``g_codeword[1].u_ingress.headers[5]``. Sign-off's slack and electrical
checks (``--only``) passed: setup +0.6 ps at SS, hold +8.3 ps at FF. The
project's flat timing across both levels (``make flat-timing``) passed:
setup +7.1 ps at the slow corner, hold +5.5 ps at the fast one.

top-39 and top-40 repeated top-38 on a trial folder with
``repair_routed_timing -all_gains`` and with ``-all_gains -more_rounds``:
both ended at the same +0.1 ps (RCX-0912: the second round undone for too
little gain), so neither is taken.

top-41 to top-44: 27 scan chains, and what binds the input paths
-----------------------------------------------------------------

The floorplan and scan check failed on top-37: the top's 15,094 flops on clk
cannot fit 25 chains of at most 600 (the longest had 604), so the RTL's
package now gives the top 27 chains of its own (commit c618a45).

* top-41 (``make all``, 4 threads): placed WNS -485.1 ps. The ECO began at
  -37.9 ps of setup (139 endpoints) and could not improve it. The worst ends
  were the drain output registers behind ``drain_ready``: the tree builder,
  free to spend skew, clocked them 110 ps ahead of the mean arrival that the
  port budgets count from.
* top-42: the same with the tree's skew bounded (``-max_skew 30``). The ECO
  ended at -29.0 ps. The registers' arrivals at the slow corner now lay
  within 665 to 697 ps, but the mean rose to 686 ps (592 ps at top-36), and
  a port's input path loses about 10% of that, since its budget counts from
  the late arrival of the reference register and the capture takes the early
  one (the 5% derates). The worst path, llr0_valid through its port buffer
  and the header count's five-stage carry chain, missed by 38.6 ps in the
  flow's own timing; a ``load_data`` input carried eight hold buffers (about
  240 ps) for the hold that the same derates ask of an input with a minimum
  delay of 0.
* top-43 and top-44 (trial folder, 4 threads, from a synthesis without the
  280 ps limit, which now applies only from the tree on): with
  ``-max_skew 30`` the ECO ended at -46.6 ps; without it at +0.4 ps, hold
  +10.1 ps, and the worst path was again the header count's, at +0.7 ps in
  the flow's timing, with the next ends at +10 ps.

The bound on skew is not taken. The header count's acceptance is registered
first in the RTL (commit 04a79f7), so its carry chain leaves the port path.

top-45: the committed flow, and its whole sign-off run
------------------------------------------------------

``make all`` at commit 4d05db1 (4 threads): placed WNS -448.6 ps at a scan
input of a core reset synchronizer's output register, timed at the
functional period in the flow's constraints; the worst functional ends,
slice read addresses, at -195.3 ps. 79,271 placed instances, 103 tracks of
overflow at the global route, 6,729 hold buffers there and 696 in the ECO,
0 router violations. The ECO ended at +22.1 ps of setup and +10.1 ps of
hold. The project's checks on it passed: flat timing across both levels
(``make flat-timing``) +9.1 ps setup at the slow corner and +5.5 ps hold at
the fast one, the scan shift of all 123 chains of the top and the 12 of the
slice (longest 581 flops), the floorplan and scan check (18 of 18), the SLVT
share (0%).

``signoff run signoff/harq_buffer.toml -j 10 --record`` on it took 46
minutes::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 30 s
  N/A   antenna      the kit has no antenna rules
  PASS  structure    7 of 7 items passed, 47 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  placement    4 of 4 items passed, 54 s
  PASS  crossings    5 of 5 items passed, 116 s
  PASS  equiv        6 of 6 items passed, 140 s
  PASS  bench        16 of 16 items passed, 217 s
  PASS  grid         7 of 7 items passed, 322 s
  PASS  parasitics   3 of 3 items passed, 360 s
  PASS  electrical   13 of 13 items passed, 370 s
  PASS  slack        36 of 36 items passed, 373 s
  PASS  corners      11 of 11 items passed, 374 s
  PASS  macros       7 of 7 items passed, 377 s
  PASS  coverage     3 of 3 items passed, 381 s
  PASS  gatesim      24 of 24 items passed, 490 s
  PASS  power        4 of 4 items passed, 604 s
  PASS  rtl          7 of 7 items passed, 755 s
  PASS  lvs          7 of 7 items passed, 808 s
  PASS  ir           2 of 2 items passed, 1119 s
  PASS  exceptions   3 of 3 items passed, 1133 s
  PASS  clocks       16 of 16 items passed, 1133 s
  PASS  constrained  19 of 19 items passed, 1133 s
  PASS  sdc          21 of 21 items passed, 1134 s
  PASS  routing      6 of 6 items passed, 1196 s
  PASS  mutants      2 of 2 items passed, 1912 s
  PASS  drc          3 of 3 items passed, 2746 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL harq_buffer (not signed off): 27 passed; failed: levels; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Its worst items in the slack, clocks, electrical and ir checks (the first slew line is the clock pins', the next two the data pins')::

    pass setup/func/SS: 0.030358 ns (at least 0), llr0_data[3] to g_codeword[0].u_ingress.u_skid.skid_data[3]$_DFFE_PP_/D
    pass hold/func/FF: 0.009985 ns (at least 0), g_codeword[0].u_ingress.u_parse.u_divide_tq.bits[19]$_DFFE_PP_/QN to g_codeword[0].u_ingress.u_parse.u_divide_tq.d1[1]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk: 0.013482 ns (at most 0.04715), u_drain.g_table[6].entry[42]$_DFF_P_/CLK at 0.6033, mean 0.5899; 0 of 1030 port registers over
    pass slew/func/TT: 32.141 ps (at most 60), g_codeword[0].u_ingress.u_parse.u_divide_n.rem[7]$_SDFFE_PP0P_/CLK; 0 of 15558 pins over
    pass slew/func/SS: 0 pins over; worst hold39347/Y 0.2637 ns (at most 0.32)
    pass slew/func/TT: 0 pins over; worst rebuffer23431/A 0.2346 ns (at most 0.32)
    pass port_buffers: 0 ports meet logic with no buffer or pad between
    pass drop/VDD: 1.5007 % (at most 2), 10.5 mV at u_slice0 (146.928, 200.145)
    pass drop/VSS: 1.5761 % (at most 2), 11 mV at u_slice3 (670.224, 199.761)

``levels`` failed because the slice's whole run (slice-8) predates the
package and ingress changes of commits c618a45 and 04a79f7, which the check
counts as RTL of the design; the slice's own logic and layout did not change.
The slice's whole run was made again (slice-9), and then the top's
(top-45, second run); both are recorded below.

Size trials, synthesis only (top at commit c65e1b0)
---------------------------------------------------

The top's 55,718 synthesized cells held 15,716 flops and 13,677 inverters;
11,060 inverters sit on a flop's inverted output, since every scan flop of
the kit has only QN. Two trials of the synthesis script on a trial folder:

* without the rule that registers keep their polarity: 55,726 cells, no
  change, since the policy that keeps registers by name holds it anyway;
* with clock gates inferred (ICGx1, at least 8 bits an enable): 49,648
  cells with 851 more clock gates, still over the size check's 42,000.

Neither is taken: the first gains nothing, and the second adds 851 gated
branches to the tree for a size that still misses. The two ingress FIFOs
(32 beats of 66 bits, 4,224 flops) are the largest part.


top-45, second whole run, after slice-9
---------------------------------------

``signoff run signoff/harq_buffer.toml -j 10 --record`` on the same layout
at commit 0bf9618, after the slice's run slice-9, took 44 minutes::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  OPEN  size         1 of 2 items passed, 27 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 45 s
  PASS  structure    7 of 7 items passed, 46 s
  PASS  design       14 of 14 items passed, 49 s
  PASS  bench        16 of 16 items passed, 97 s
  PASS  crossings    5 of 5 items passed, 119 s
  PASS  equiv        6 of 6 items passed, 139 s
  PASS  coverage     3 of 3 items passed, 156 s
  PASS  electrical   13 of 13 items passed, 250 s
  PASS  parasitics   3 of 3 items passed, 252 s
  PASS  corners      11 of 11 items passed, 254 s
  PASS  slack        36 of 36 items passed, 260 s
  PASS  grid         7 of 7 items passed, 352 s
  PASS  macros       7 of 7 items passed, 387 s
  PASS  gatesim      24 of 24 items passed, 458 s
  PASS  power        4 of 4 items passed, 545 s
  PASS  rtl          7 of 7 items passed, 765 s
  PASS  lvs          7 of 7 items passed, 817 s
  PASS  ir           2 of 2 items passed, 1021 s
  PASS  routing      6 of 6 items passed, 1048 s
  PASS  exceptions   3 of 3 items passed, 1113 s
  PASS  clocks       16 of 16 items passed, 1113 s
  PASS  constrained  19 of 19 items passed, 1113 s
  PASS  sdc          21 of 21 items passed, 1114 s
  PASS  mutants      2 of 2 items passed, 1874 s
  PASS  drc          3 of 3 items passed, 2639 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN harq_buffer (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Every figure equals the first run's. Against top-32 the top's cell area fell
from 13,094 to 11,671 um2, its wire from 1.80 to 1.34 m and its power from
352.6 to 344.9 mW; setup went from -27.7 to +30.4 ps and hold from -11.9 to
+10.0 ps. The size check alone stays open.

top-46 to top-48: the guides end before detailed placement
----------------------------------------------------------

top-46 (trial folder, 4 and 8 threads gave the same layout): the unit guides
end before detailed placement instead of before the tree, and setup, then
slew and load, are repaired on the global placement before legalizing.
Placed WNS +55.5 ps, TNS 0 (-448.6 ps at top-45); before the tree's repair
-36.9 ps (-529.4 ps at top-45); the ECO ended at +24.0 ps setup and +10.4 ps
hold; 8,578 hold buffers at the global route and 985 in the ECO; 114 tracks
of overflow; 0 router violations.

top-47 is the same from ``make all`` at commit eee0e45, with the same
figures. Its whole sign-off run was stopped after lvs (slack, electrical and
every check before passed), because the project's floorplan and scan check
failed on its placed DEF: chains 111 and 113 ended after 50 and 436 flops,
and 675 flops were in no chain, while the shift simulation of the final
netlist passed all 123 chains. The repair before detailed placement had
sized two inverters on those chains into clock inverters (CKINVDCx20, which
the chain trace does not follow), since the flow's detailed placement stage
sets no dont-use list. The hook now sets it first (commit 8009c3e), and
top-48 is ``make all`` at that commit.

top-48 at commit 8009c3e (``make all``): placed WNS +46.4 ps, TNS 0; before
the tree's repair -18.4 ps; 74,284 placed instances; 102 tracks of overflow
at the global route; 6,777 hold buffers there and 615 in the ECO; 0 router
violations; the ECO ended at +20.3 ps setup and +10.5 ps hold. The
project's checks passed: floorplan and scan (18 of 18 at the top, 17 of 17
at the slice, longest chain 581), scan shift of all 123 chains, flat timing
+12.7 ps setup (slow) and +5.5 ps hold (fast), SLVT 0%.
``signoff run signoff/harq_buffer.toml -j 10 --record`` took 46 minutes::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  OPEN  size         1 of 2 items passed, 28 s
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 44 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  placement    4 of 4 items passed, 74 s
  PASS  bench        16 of 16 items passed, 100 s
  PASS  crossings    5 of 5 items passed, 120 s
  PASS  coverage     3 of 3 items passed, 137 s
  PASS  equiv        6 of 6 items passed, 169 s
  PASS  electrical   13 of 13 items passed, 256 s
  PASS  parasitics   3 of 3 items passed, 256 s
  PASS  corners      11 of 11 items passed, 263 s
  PASS  slack        36 of 36 items passed, 269 s
  PASS  grid         7 of 7 items passed, 317 s
  PASS  macros       7 of 7 items passed, 442 s
  PASS  gatesim      24 of 24 items passed, 483 s
  PASS  power        4 of 4 items passed, 597 s
  PASS  rtl          7 of 7 items passed, 668 s
  PASS  lvs          7 of 7 items passed, 889 s
  PASS  ir           2 of 2 items passed, 1028 s
  PASS  exceptions   3 of 3 items passed, 1082 s
  PASS  clocks       16 of 16 items passed, 1083 s
  PASS  constrained  19 of 19 items passed, 1083 s
  PASS  sdc          21 of 21 items passed, 1083 s
  PASS  routing      6 of 6 items passed, 1240 s
  PASS  mutants      2 of 2 items passed, 2013 s
  PASS  drc          3 of 3 items passed, 2741 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF OPEN harq_buffer (not signed off): 28 passed; open: size; not applicable: frozen, antenna, rebuilt, faults, record

Its worst items in the slack, clocks, electrical and ir checks (the first
slew line is the clock pins', the next two the data pins')::

    pass setup/func/SS: 0.017545 ns (at least 0), load_valid to u_load.u_skid.skid_data[73]$_DFFE_PP_/D
    pass hold/func/FF: 0.010384 ns (at least 0), g_codeword[0].u_split.index[2]$_DFFE_PP_/QN to g_codeword[0].u_split.ncb[14]$_DFFE_PP_/SI
    pass port_skew/func/SS/core_clk: 0.012006 ns (at most 0.04715), g_codeword[1].u_ingress.u_fifo.g_entry[15].data[44]$_DFF_P_/CLK at 0.5997, mean 0.5877; 0 of 1030 port registers over
    pass slew/func/TT: 32.534 ps (at most 60), u_cfg.status[72]$_DFF_P_/CLK; 0 of 15558 pins over
    pass slew/func/SS: 0 pins over; worst u_slice0/scan_in[11] 0.2435 ns (at most 0.3085)
    pass slew/func/TT: 0 pins over; worst output1283/A 0.1904 ns (at most 0.32)
    pass port_buffers: 0 ports meet logic with no buffer or pad between
    pass drop/VDD: 1.5009 % (at most 2), 10.5 mV at u_slice0 (146.928, 200.145)
    pass drop/VSS: 1.5766 % (at most 2), 11 mV at u_slice3 (670.224, 199.761)
