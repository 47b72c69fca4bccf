Slice routed to GDS and its first whole sign-off (slice-7, slice-8)
===================================================================

The slice went on from placement through the clock tree, routing and the
final report (``make harq_slice-final``), and the sign-off command then made
its first whole run on the routed layout. The flow takes about two and a
half minutes from synthesis to GDS at six threads.

Two changes to the layout came out of the first routed run (slice-7).

The repair margins were written as ``0.02``, meant as ns, but the kit's time
unit is the ps, so the flow repaired hold to 0.02 ps. They are now 10 ps for
hold and 5 ps for setup, since hold inside a slice reads a few ps worse in
flat timing than alone.

The detailed router left 7 violations, all on M4 at y = 58.42 um, where the
two SRAMs of each column met edge to edge. The lowest read pin of the north
bank (``rd_out[0]``) sits 60 nm above its edge, and the router could reach
it only beside the south bank's obstruction::

  violation type: Short
    srcs: net:u_banks._0001_ inst:u_banks.g_bank\[0\].u_sram.u_ram
    bbox = (87.1570, 58.4640) - (87.1920, 58.4880) on Layer M4

The banks of a column now stand 0.96 um (20 M4 pitches) apart
(``SRAM_STACK_GAP``), and the route ends with no violation (slice-8).

After the tree
--------------

The flow constraints are read again after the tree with
``::clock_tree_built`` set, so the port delays count from the mean clock
arrival, and only then is timing repaired (``flow/clock_tree.tcl``)::

  [INFO CTS-0901]  Latency 262.8 - 290.2 ps, skew 27.5 ps, largest slew at a register 45.2 ps
  before repair: worst slack max -100.92, min -35.48
  after repair:  worst slack max 1.56, min 10.01

Sign-off (slice-8)
------------------

The whole run took 18 minutes at 15 threads. Every check of the layout
passed, and only three items failed: the mutants (20 of 30, at least 85%
needed), ``test_mode`` as an unread input, and the missing row of
``runs/signoff.csv``. ``test_mode`` is now allowed with its reason, since the
slice has no reset synchronizer or clock mux for it to control.

=============================  ==============  ==================
Figure                         slice-7         slice-8 (sign-off)
=============================  ==============  ==================
Router violations              7               0
Setup slack, SS func           not timed       +17.9 ps
Hold slack, FF func            not timed       +6.9 ps
Hold slack, SS func            not timed       +12.0 ps
Clock latency, skew (SS)       not timed       256 ps, 39.6 ps
Port skew                      not timed       15.7 ps
Static IR drop                 not run         0.72% (limit 1%)
DRC (kit deck, judged rules)   not run         0
Placed cells                   not counted     41,092
Cell area, macro area          not counted     5,955 um2, 5,618 um2
Lines, branches covered        not run         96.5%, 92.5%
=============================  ==============  ==================

The sign-off's IR drop is static, with the supplies ideal at the slice's 19
M6 pin shapes of each rail. The SRAM paths rest on the SRAM's typical-only
view with a 10% derate, so their slacks are estimates. The deck ran on 38 of
the die's 187 windows. No flat timing with the top was run, since the top
has no routed layout yet.

Sign-off pass
-------------

With the new bench cases catching the mutants, and the row of the mutants
taken out of the pending list, the whole run of commit 952cfa0 on the same
layout gives SIGNOFF PASS (19 minutes at 6 threads)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  grid         7 of 7 items passed, 22 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  design       14 of 14 items passed, 38 s
  PASS  macros       7 of 7 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 58 s
  PASS  lvs          7 of 7 items passed, 93 s
  PASS  crossings    2 of 2 items passed, 149 s
  PASS  parasitics   3 of 3 items passed, 167 s
  PASS  electrical   13 of 13 items passed, 168 s
  PASS  slack        36 of 36 items passed, 169 s
  PASS  corners      11 of 11 items passed, 169 s
  PASS  coverage     3 of 3 items passed, 463 s
  PASS  routing      6 of 6 items passed, 578 s
  PASS  bench        15 of 15 items passed, 609 s
  PASS  rtl          7 of 7 items passed, 630 s
  PASS  drc          3 of 3 items passed, 867 s
  PASS  gatesim      24 of 24 items passed, 894 s
  PASS  power        3 of 3 items passed, 959 s
  PASS  exceptions   3 of 3 items passed, 1010 s
  PASS  constrained  19 of 19 items passed, 1011 s
  PASS  ir           2 of 2 items passed, 1011 s
  PASS  clocks       10 of 10 items passed, 1011 s
  PASS  sdc          20 of 20 items passed, 1011 s
  PASS  mutants      2 of 2 items passed, 1113 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record


slice-9: the slice's whole sign-off run again, at commit 0bf9618
----------------------------------------------------------------

The top's ``levels`` check takes the package and every RTL file of the
design as the slice's RTL, so the package change of commit c618a45 (the
top's chain count) and the ingress change of commit 04a79f7 left slice-8
out of date; the slice's layout, netlist and views are those of slice-8.
``signoff run signoff/harq_slice.toml -j 8 --record`` took about 16
minutes::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 19 s
  PASS  size         2 of 2 items passed, 25 s
  PASS  structure    7 of 7 items passed, 25 s
  PASS  grid         7 of 7 items passed, 27 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  lvs          7 of 7 items passed, 108 s
  PASS  crossings    2 of 2 items passed, 116 s
  PASS  electrical   13 of 13 items passed, 126 s
  PASS  parasitics   3 of 3 items passed, 129 s
  PASS  corners      11 of 11 items passed, 129 s
  PASS  slack        36 of 36 items passed, 130 s
  PASS  equiv        6 of 6 items passed, 183 s
  PASS  macros       7 of 7 items passed, 206 s
  PASS  routing      6 of 6 items passed, 390 s
  PASS  bench        15 of 15 items passed, 448 s
  PASS  drc          3 of 3 items passed, 678 s
  PASS  coverage     3 of 3 items passed, 680 s
  PASS  rtl          7 of 7 items passed, 715 s
  PASS  gatesim      24 of 24 items passed, 737 s
  PASS  power        3 of 3 items passed, 832 s
  PASS  ir           2 of 2 items passed, 880 s
  PASS  exceptions   3 of 3 items passed, 904 s
  PASS  clocks       10 of 10 items passed, 904 s
  PASS  constrained  19 of 19 items passed, 904 s
  PASS  sdc          20 of 20 items passed, 905 s
  PASS  mutants      2 of 2 items passed, 919 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS harq_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Figures: setup +17.9 ps at SS, hold +6.9 ps at FF, clock slew 32.5 ps, port
skew 15.7 ps, IR drop 0.72%, mutants 26 of 30 (17 of 20 in control), lines
98.2% and branches 96.8% covered, 34,665 cells, DRC and router violations 0.
