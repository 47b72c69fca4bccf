Spare cells at both levels (slice-14 to slice-16, top-57 to top-60)
===================================================================

Neither layout had spare cells, so a fix found after hand-off would have
needed new base layers, and for the slice a new macro under all eight
copies. The spare stage (``flow/spare_cells.tcl``) now places groups of
twelve cells after global placement and its repairs and before detailed
placement. The plan and its derivation are in the specification (section
Spare cells). Every layout below was made at four threads.

First plan (slice-14, top-57)
-----------------------------

The first stage gave every control register a group spot within 25 um,
derived from the NAND2x1, with one clock for a group (that of its nearest
register) and the cells in one row starting 4 um west of the spot. The
slice got 17 groups for 2,438 control registers and the top 30 for 4,462.

The first ``--only`` run of the slice's logic, layout and timing groups
failed seven checks on one cause. The tie net of a group had the same name
as its tie cell (``spare_g00_tie_lo``), which the sign-off's netlist reader
refuses, and which made the SPEF reader take the net's nodes for the cell's
pins::

  FAIL  parasitics   0 of 3 items passed, 171 s
        fail SS: 17 of 42929 loaded nets have no or partial parasitics (unrouted or open?): spare_g00_tie_lo, ...
  equiv: yosys exited with 1: final.v:109443: ERROR: Cannot add cell `\spare_g00_tie_lo' because a signal
         with the same name was already created at final.v:21089.7-21089.23!

The same message stopped rtl, structure, crossings, power and ir. The tie
nets are now named ``spare_g<nn>_low``. On the renamed layout the same
groups passed structure, crossings, equiv, electrical, parasitics, slack,
rtl, clocks, power and ir, and the placed slice netlist was proved equal to
the RTL (``make harq_slice-equiv``, 28 s). Nothing else in the sign-off
command or the project's checks treated a spare as a fault.

A review of this plan by an engineer who had no part in it (rows SP-1 to
SP-7 of the design review) found that the rule held only to the spot,
with no margin (15 slice and 164 top registers had a group cell beyond
25 um, worst 28.8 um), that 314 of the top's 459 APB registers had no
APB-clock spare flop in reach, and that the AO22x1 mux took 110 ps with the
detour at 25 um.

Second plan (slice-15, top-58, top-59)
--------------------------------------

The rule now holds every cell of a group after legalization and comes from
the AO22x1 (19 um), a spot reaches 15 um, the cells stand in two rows
centred on it and each clock is covered apart. The slice has 34 groups
(408 cells) and the top 61 (732 cells, six of them on pclk). The floorplan
check reads the farthest cell of the nearest group at 17.5 um in the slice
(``u_track.ahead_count[1]`` to g17) and 17.6 um at the top
(``u_apb.held_inverted[125]`` to g57), against 19 um. The legalizer left
every spare within 2.6 um of its spot. The longest chains are 557 and 537
flops.

The top laid out on slice-15 (top-58) read +18.8 ps of setup at SS in the
sign-off's slack check, against +37.6 ps at top-56. To tell the top's own
spares from the new slice, the same top was laid out without its spares
(top-58n, the stage left out for that run only). It read +19.6 ps, so the
top's spares cost 0.8 ps, and the loss comes from laying the top out again
on the new slice's views, whose synthesis and placement differ. The worst
path is the HARQ load input ``load_req_ready`` into
``u_load.u_request.out_data[11]``, where hold repair put a 54 ps delay cell
in front of the register::

  470.0000 1095.9082 v input external delay
   ...
   0.5310   20.3380   53.5628 1388.6493 v hold29099/Y (HB2xp67_ASAP7_75t_R)
                                18.8211   slack (MET)

At top-56 the same path had +53.9 ps, with its capture clock 27 ps later
and no delay cell. The routed-database ECO repaired setup only below
+10 ps, so it left this path alone. Its aim is now +35 ps, and on the same
routed top it resized 95 cells and ended at +34.4 ps in its own report,
with hold at +14.6 ps (top-59).

Layouts of the release (slice-16, top-60)
-----------------------------------------

The placed layouts left the spares' supply pins on no net until a later
stage connected them, and the placed design gate failed on it in CI's form
(``supply/pins: 816 supply pins on no supply net, such as
spare_g00_aoi/VDD``). The stage now runs ``global_connect``. The slice
keeps its 34 groups (slice-16), and the top, synthesized again on the new
slice's views, has 54 groups (648 cells, four of them on pclk) at top-60,
whose ECO ended at +28.5 ps of setup and +13.0 ps of hold in its own
report. The floorplan check reads 17.5 um and 18.5 um for the farthest
control register (``g_codeword[0].u_ingress.u_parse.layers[0]`` to g14 at
the top). These are the layouts that rel-6 rebuilds.

Results
-------

=====================  ==============  ==============  ==============  ==============
Figure                 slice-13        slice-16        top-56          top-60
=====================  ==============  ==============  ==============  ==============
Spare groups (cells)   none            34 (408)        none            54 (648)
Setup, SS              +11.3 ps        +29.1 ps        +37.6 ps        +29.1 ps
Hold, FF               +4.6 ps         +3.9 ps         +13.9 ps        +12.3 ps
Clock slew             32.3 ps         26.5 ps         32.2 ps         33.9 ps
Port skew              14.6 ps         21.2 ps         25.0 ps         15.2 ps
Static IR drop, VDD    0.64%           0.42%           1.51%           1.52%
Static IR drop, VSS    0.69%           0.60%           1.46%           1.47%
Power (sign-off, TT)   39.96 mW        40.18 mW        342.1 mW        344.2 mW
=====================  ==============  ==============  ==============  ==============

The slice-13 and top-56 figures are those of rel-5, and the slice-16 and
top-60 figures those of rel-6, each from a whole sign-off run on a build
from an empty folder. The project's flat timing across both levels read
+21.9 ps of setup at the slow corner and +9.9 ps of hold at the fast one in
rel-5, and +8.8 ps and +3.0 ps in rel-6.

Setup rose in the slice and fell at the top by 8.5 ps, which the
comparison run without the top's spares puts on the new slice's views and
the top's ECO, not on the top's spares. Hold fell by 0.7 ps in the slice
and 1.6 ps at the top. The slice's worst hold moved from ``load_data[20]``
into ``u_load_direct`` (4.6 ps) to the settings input ``cfg_level[17]``
into ``level[17]`` (3.9 ps), a port path whose register is clocked later
than the mean arrival that the port budget counts from, and the spliced
spare flop ``spare_g18_flop1`` drives the second worst, the scan input of
``u_banks.word[58]`` (8.8 ps). Flat timing fell further: its worst setup
path, ``u_slice4/u_steer.g_row[0].s2_count[2]`` to
``u_slice4/u_position.distance[14]``, reads +96.4 ps in the slice's own
run and +8.8 ps flat, and its worst hold is the top's ``drain_ready`` input
into ``u_drain.invalidate_sent`` (+3.0 ps flat, +12.3 ps at the top's own
worst). Why the flat reading of that slice path is 88 ps below the slice's
own was not found in this release, so it stands as a weakness.

Not checked
-----------

No metal-only fix was tried on either layout, so the claim that each group
can be reached from the routing layers rests on the pins and wires that the
layouts show, not on a routed change. The spare flops' own stuck-at faults
are covered by the scan shift through their chains, and the gates' are not
tested.
