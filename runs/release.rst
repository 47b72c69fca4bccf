Release runs
============

Run rel-6: one make signoff from an empty build folder
------------------------------------------------------

rel-6 ran ``make signoff THREADS=14 FLOW_THREADS=4`` in a clone of commit
36d8c4d with an empty build folder, the build of release 1.4 with the spare
cells. It rebuilt both levels to GDS (their final DEFs are the same files
as those of slice-16 and top-60, which whole runs with ``--record`` had
signed off in a clone of 64bc7cf), ran the sign-off command on the slice
and then on the top, and ran the project's own checks and the hand-off
folder, in 35 minutes. The top's sign-off run was killed by the kernel
when memory ran out (``Out of memory: Killed process 26053 (python3)``,
16 GB resident at fourteen jobs), so ``make`` ended with exit 2 while every
other step passed. The top's run was then made again on the same build
with twelve jobs, as the earlier releases ran it (``signoff run
signoff/harq_buffer.toml -j 12``, exit 0 after 2336 s). An earlier attempt of rel-6 had
stopped in the top's DRC when the disk filled (``Write error on file:
.../drc//window127.gds (errno=28)``), after the slice had given the same
verdict as below; the build folders of earlier runs were removed and rel-6
was started again from a fresh clone. The lines below are copied from the
logs.

harq_slice::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 11 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 18 s
  PASS  grid         7 of 7 items passed, 18 s
  PASS  macros       7 of 7 items passed, 34 s
  PASS  crossings    2 of 2 items passed, 51 s
  PASS  design       14 of 14 items passed, 55 s
  PASS  equiv        6 of 6 items passed, 101 s
  PASS  parasitics   3 of 3 items passed, 109 s
  PASS  electrical   13 of 13 items passed, 110 s
  PASS  slack        36 of 36 items passed, 112 s
  PASS  corners      11 of 11 items passed, 112 s
  PASS  lvs          7 of 7 items passed, 126 s
  PASS  coverage     3 of 3 items passed, 192 s
  PASS  bench        15 of 15 items passed, 204 s
  PASS  routing      6 of 6 items passed, 244 s
  PASS  drc          3 of 3 items passed, 291 s
  PASS  gatesim      24 of 24 items passed, 490 s
  PASS  rtl          7 of 7 items passed, 536 s
  PASS  exceptions   3 of 3 items passed, 555 s
  PASS  constrained  19 of 19 items passed, 555 s
  PASS  clocks       10 of 10 items passed, 555 s
  PASS  sdc          20 of 20 items passed, 556 s
  OPEN  mutants      1 of 2 items passed, 613 s
  PASS  power        3 of 3 items passed, 622 s
  PASS  ir           2 of 2 items passed, 654 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF OPEN harq_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer (the run made again)::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 24 s
  PASS  placement    4 of 4 items passed, 37 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 60 s
  PASS  crossings    5 of 5 items passed, 103 s
  PASS  equiv        6 of 6 items passed, 154 s
  PASS  bench        16 of 16 items passed, 171 s
  PASS  electrical   13 of 13 items passed, 198 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  corners      11 of 11 items passed, 203 s
  PASS  slack        36 of 36 items passed, 205 s
  PASS  coverage     3 of 3 items passed, 205 s
  PASS  grid         7 of 7 items passed, 273 s
  PASS  macros       7 of 7 items passed, 400 s
  PASS  power        4 of 4 items passed, 541 s
  PASS  gatesim      24 of 24 items passed, 646 s
  PASS  rtl          7 of 7 items passed, 724 s
  PASS  routing      6 of 6 items passed, 814 s
  PASS  lvs          7 of 7 items passed, 826 s
  PASS  exceptions   3 of 3 items passed, 881 s
  PASS  clocks       16 of 16 items passed, 881 s
  PASS  constrained  19 of 19 items passed, 882 s
  PASS  sdc          21 of 21 items passed, 882 s
  PASS  ir           2 of 2 items passed, 1090 s
  PASS  mutants      2 of 2 items passed, 1848 s
  PASS  drc          3 of 3 items passed, 2325 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF OPEN harq_buffer (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Project checks::

  floorplan harq_slice: 19 passed, 0 failed
  floorplan harq_buffer: 20 passed, 0 failed
  PASS harq_slice: SLVT 0.0% of 34329 cells (at most 25%); RVT 26775, LVT 7554
  PASS harq_buffer: SLVT 0.0% of 42695 cells (at most 25%); RVT 36966, LVT 5729
  placed: harq_slice 38050, harq_buffer 53589 of its own, spare cells apart (harq_slice 408, harq_buffer 648, 3912 in all)
  PASS harq_slice: 34332 synthesized cells, derived 34300 (+0%, within 20%); the mission's estimate is 22000 (+56%)
  PASS harq_buffer: 42695 synthesized cells of its own, derived 43000 (-1%, within 20%); the mission's estimate is 14000 (+205%)
  PASS placed: 357989 placed logic instances, 8 slices and the top, derived 358200 (-0%, within 20%); the mission's estimate is 190000 (+88%)
  scan_shift harq_slice: 12 chains, 12 passed, 0 failed
  scan_shift harq_buffer: 123 chains, 123 passed, 0 failed
  func slow setup: u_slice4/u_steer.g_row[0].s2_count[2]$_DFF_P_ -> u_slice4/u_position.distance[14]$_DFF_P_, slack 8.8
  func slow hold:  llr1_data[61] -> g_codeword[1].u_ingress.u_skid.g_alternate.g_entry[0].data[61]$_DFF_P_, slack 15.8
  func fast setup: u_load.u_request.out_valid$_SDFF_PP0_ -> load_req_valid, slack 230.8
  func fast hold:  drain_ready -> u_drain.invalidate_sent$_SDFF_PP0_, slack 3.0
  shift slow setup: apb_addr[9] -> u_apb.apb_rdata[30]$_DFF_P_, slack 4749.1
  shift slow hold:  llr1_data[61] -> g_codeword[1].u_ingress.u_skid.g_alternate.g_entry[0].data[61]$_DFF_P_, slack 15.8
  shift fast setup: apb_addr[9] -> u_apb.apb_rdata[30]$_DFF_P_, slack 5129.5
  shift fast hold:  drain_ready -> u_drain.invalidate_sent$_SDFF_PP0_, slack 3.0
  FLAT TIMING PASS
  withdrawn: PASS, fakeram_256x128 is missing from build/kit/asap7 and stops synthesis
  PASS harq_slice: GDS bounding box matches the LEF outline within 0.001 um
  PASS harq_buffer: GDS bounding box matches the LEF outline within 0.001 um

Run rel-6r: the release bars on the same build
----------------------------------------------

``signoff run --release`` on each level on the rel-6 build, the slice first,
each with its own ``--out`` (the slice exit 1 after 910 s, the top exit 1 after 2378 s).

harq_slice::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 14 s
  PASS  grid         7 of 7 items passed, 20 s
  PASS  size         2 of 2 items passed, 21 s
  PASS  structure    7 of 7 items passed, 22 s
  PASS  macros       7 of 7 items passed, 29 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  crossings    2 of 2 items passed, 89 s
  PASS  lvs          7 of 7 items passed, 180 s
  PASS  electrical   13 of 13 items passed, 212 s
  PASS  parasitics   3 of 3 items passed, 215 s
  PASS  corners      11 of 11 items passed, 216 s
  PASS  slack        36 of 36 items passed, 216 s
  PASS  equiv        6 of 6 items passed, 301 s
  PASS  bench        15 of 15 items passed, 350 s
  PASS  routing      6 of 6 items passed, 408 s
  PASS  coverage     3 of 3 items passed, 506 s
  PASS  drc          3 of 3 items passed, 531 s
  PASS  rtl          7 of 7 items passed, 604 s
  PASS  gatesim      24 of 24 items passed, 700 s
  PASS  constrained  19 of 19 items passed, 811 s
  PASS  exceptions   3 of 3 items passed, 811 s
  PASS  clocks       10 of 10 items passed, 811 s
  PASS  sdc          20 of 20 items passed, 811 s
  FAIL  mutants      1 of 2 items passed, 856 s
  PASS  power        3 of 3 items passed, 870 s
  PASS  ir           2 of 2 items passed, 905 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF FAIL harq_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 30 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 46 s
  PASS  structure    7 of 7 items passed, 48 s
  PASS  design       14 of 14 items passed, 69 s
  PASS  crossings    5 of 5 items passed, 107 s
  PASS  equiv        6 of 6 items passed, 158 s
  PASS  bench        16 of 16 items passed, 189 s
  PASS  parasitics   3 of 3 items passed, 200 s
  PASS  electrical   13 of 13 items passed, 201 s
  PASS  corners      11 of 11 items passed, 206 s
  PASS  slack        36 of 36 items passed, 208 s
  PASS  coverage     3 of 3 items passed, 210 s
  PASS  grid         7 of 7 items passed, 263 s
  PASS  macros       7 of 7 items passed, 391 s
  PASS  gatesim      24 of 24 items passed, 555 s
  PASS  power        4 of 4 items passed, 634 s
  PASS  rtl          7 of 7 items passed, 794 s
  PASS  lvs          7 of 7 items passed, 848 s
  PASS  exceptions   3 of 3 items passed, 954 s
  PASS  clocks       16 of 16 items passed, 960 s
  PASS  constrained  19 of 19 items passed, 960 s
  PASS  sdc          21 of 21 items passed, 960 s
  PASS  ir           2 of 2 items passed, 1064 s
  PASS  routing      6 of 6 items passed, 1105 s
  PASS  mutants      2 of 2 items passed, 1806 s
  PASS  drc          3 of 3 items passed, 2369 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL harq_buffer (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At the release bars the slice's mutation check counts 24 of 30 (80%) by
the top's testbench alone, and its coverage 98.4% of lines and 97.2% of
branches by the same bench. The top's own checks all pass the release
bars (mutants 29 of 30 and 18 of 20, coverage 97.3% and 96.5%), and its
levels check fails because the slice's release run fails. The twelve bench
runs took 34.0 s of wall time in the slice's ordinary run and 32.6 s in the
top's, summed from the simulator's closing lines, and 69.0 s in the slice's
release run. Why that run was slower was not found.

Run rel-5: one make signoff from an empty build folder
------------------------------------------------------

rel-5 ran ``make signoff THREADS=12 FLOW_THREADS=4`` in a clone of commit
2995839 with an empty build folder, after the load request limit and the
new testbench phases. It rebuilt both levels to GDS (their final DEFs are
the same files as those of slice-13 and top-56), ran the sign-off command
on the slice and then on the top, and ran the project's own checks and the
hand-off folder, in 61 minutes; ``make`` ended with exit 0. The lines below
are copied from its log, with the build folder's path given as
``build/``.

harq_slice::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 13 s
  PASS  grid         7 of 7 items passed, 18 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 21 s
  PASS  macros       7 of 7 items passed, 38 s
  PASS  crossings    2 of 2 items passed, 57 s
  PASS  design       14 of 14 items passed, 71 s
  PASS  parasitics   3 of 3 items passed, 112 s
  PASS  electrical   13 of 13 items passed, 112 s
  PASS  corners      11 of 11 items passed, 113 s
  PASS  slack        36 of 36 items passed, 113 s
  PASS  lvs          7 of 7 items passed, 127 s
  PASS  equiv        6 of 6 items passed, 158 s
  PASS  coverage     3 of 3 items passed, 239 s
  PASS  bench        15 of 15 items passed, 298 s
  PASS  rtl          7 of 7 items passed, 408 s
  PASS  routing      6 of 6 items passed, 414 s
  PASS  drc          3 of 3 items passed, 513 s
  PASS  gatesim      24 of 24 items passed, 557 s
  PASS  power        3 of 3 items passed, 587 s
  PASS  ir           2 of 2 items passed, 628 s
  PASS  exceptions   3 of 3 items passed, 634 s
  PASS  clocks       10 of 10 items passed, 634 s
  PASS  constrained  19 of 19 items passed, 634 s
  PASS  sdc          20 of 20 items passed, 635 s
  OPEN  mutants      1 of 2 items passed, 711 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/harq_slice/mutants/mutants.csv
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF OPEN harq_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 26 s
  PASS  structure    7 of 7 items passed, 33 s
  PASS  placement    4 of 4 items passed, 48 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  crossings    5 of 5 items passed, 92 s
  PASS  equiv        6 of 6 items passed, 141 s
  PASS  bench        16 of 16 items passed, 189 s
  PASS  parasitics   3 of 3 items passed, 193 s
  PASS  electrical   13 of 13 items passed, 193 s
  PASS  slack        36 of 36 items passed, 197 s
  PASS  corners      11 of 11 items passed, 200 s
  PASS  coverage     3 of 3 items passed, 238 s
  PASS  grid         7 of 7 items passed, 245 s
  PASS  macros       7 of 7 items passed, 381 s
  PASS  power        4 of 4 items passed, 540 s
  PASS  gatesim      24 of 24 items passed, 604 s
  PASS  rtl          7 of 7 items passed, 800 s
  PASS  lvs          7 of 7 items passed, 931 s
  PASS  clocks       16 of 16 items passed, 1040 s
  PASS  exceptions   3 of 3 items passed, 1040 s
  PASS  constrained  19 of 19 items passed, 1041 s
  PASS  sdc          21 of 21 items passed, 1041 s
  PASS  ir           2 of 2 items passed, 1150 s
  PASS  routing      6 of 6 items passed, 1207 s
  PASS  mutants      2 of 2 items passed, 1903 s
  PASS  drc          3 of 3 items passed, 2368 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail harq_slice: build/signoff/harq_slice/report.json says OPEN
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF OPEN harq_buffer (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Project checks::

  PASS harq_slice utilization: 52.3% of 10221 um2 outside the macros, 34102 synthesized cells (target 52% within 1 point)
  floorplan harq_slice: 17 passed, 0 failed
  floorplan harq_buffer: 18 passed, 0 failed
  PASS harq_slice: SLVT 0.0% of 34329 cells (at most 25%); RVT 26775, LVT 7554
  PASS harq_buffer: SLVT 0.0% of 42764 cells (at most 25%); RVT 37169, LVT 5595
  PASS harq_slice: 34332 synthesized cells, derived 34300 (+0%, within 20%); the mission's estimate is 22000 (+56%)
  PASS harq_buffer: 42764 synthesized cells of its own, derived 43000 (-1%, within 20%); the mission's estimate is 14000 (+205%)
  PASS placed: 358124 placed instances, 8 slices and the top, derived 358200 (-0%, within 20%); the mission's estimate is 190000 (+88%)
  scan_shift harq_slice: 12 chains, 12 passed, 0 failed
  scan_shift harq_buffer: 123 chains, 123 passed, 0 failed
  mode   corner  setup_wns      setup_tns   hold_wns       hold_tns  endpoints  seconds
  func   slow         21.9            0.0       24.5            0.0     139235       15
  func   fast        225.4            0.0        9.9            0.0     139235       14
  shift  slow       4708.7            0.0       24.5            0.0     139235       13
  shift  fast       5110.4            0.0        9.9            0.0     139235       14
  func slow setup: u_slice1/g_queue[3].u_queue.count[0]$_DFF_P_ -> u_slice1/g_queue[7].u_queue.g_entry[3].u_entry_gate.u_icg, slack 21.9
  func slow hold:  u_slice1/u_combine.pick_bank_addr[2]$_DFFE_PP_ -> u_slice1/u_combine.g_stage[2].held[82]$_DFF_P_, slack 24.5
  func fast setup: drain_ready -> u_drain.state[1]$_SDFFE_PP0P_, slack 225.4
  func fast hold:  u_slice0/u_span.last_count[7]$_DFF_P_ -> u_slice0/u_setup.fill_end[12]$_DFFE_PP_, slack 9.9
  shift slow setup: apb_addr[7] -> u_apb.apb_rdata[18]$_DFF_P_, slack 4708.7
  shift slow hold:  u_slice1/u_combine.pick_bank_addr[2]$_DFFE_PP_ -> u_slice1/u_combine.g_stage[2].held[82]$_DFF_P_, slack 24.5
  shift fast setup: apb_addr[7] -> u_apb.apb_rdata[18]$_DFF_P_, slack 5110.4
  shift fast hold:  u_slice0/u_span.last_count[7]$_DFF_P_ -> u_slice0/u_setup.fill_end[12]$_DFFE_PP_, slack 9.9
  FLAT TIMING PASS
  withdrawn: PASS, fakeram_256x128 is missing from build/kit/asap7 and stops synthesis
  PASS harq_slice: GDS bounding box matches the LEF outline within 0.001 um
  PASS harq_buffer: GDS bounding box matches the LEF outline within 0.001 um

The top's figures in the sign-off report: setup +37.6 ps at the slow
corner, hold +13.9 ps at the fast corner, clock slew 32.2 ps, port skew
25.0 ps, IR drop 1.51% on VDD and 1.46% on VSS, power 342.1 mW with its
slices, 41,486 logic cells of its own, mutants 29 of 30 (control 18 of 20),
coverage 97.3% of lines and 96.5% of branches. The bench's twelve runs
took 34.9 s in the slice's run and 33.6 s in the top's, with no note. The
slice's figures are those of rel-4. The workload gives llr_accept_min16 16
and read_latency_max 10.

Run rel-5r: the release bars on the same build
----------------------------------------------

After rel-5, ``signoff run signoff/NAME.toml --release -j 12 --out
build/signoff_release/NAME`` ran on the rel-5 build, the slice first and
then the top. A release counts the design's own testbench alone and lets
nothing stay open.

harq_slice (745 s)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 20 s
  PASS  grid         7 of 7 items passed, 23 s
  PASS  structure    7 of 7 items passed, 24 s
  PASS  macros       7 of 7 items passed, 38 s
  PASS  crossings    2 of 2 items passed, 58 s
  PASS  design       14 of 14 items passed, 64 s
  PASS  equiv        6 of 6 items passed, 100 s
  PASS  electrical   13 of 13 items passed, 118 s
  PASS  parasitics   3 of 3 items passed, 119 s
  PASS  corners      11 of 11 items passed, 120 s
  PASS  slack        36 of 36 items passed, 120 s
  PASS  lvs          7 of 7 items passed, 122 s
  PASS  bench        15 of 15 items passed, 251 s
  PASS  routing      6 of 6 items passed, 278 s
  PASS  coverage     3 of 3 items passed, 343 s
  PASS  drc          3 of 3 items passed, 386 s
  PASS  rtl          7 of 7 items passed, 478 s
  PASS  gatesim      24 of 24 items passed, 556 s
  PASS  power        3 of 3 items passed, 662 s
  PASS  ir           2 of 2 items passed, 706 s
  PASS  exceptions   3 of 3 items passed, 724 s
  PASS  constrained  19 of 19 items passed, 724 s
  PASS  clocks       10 of 10 items passed, 724 s
  PASS  sdc          20 of 20 items passed, 724 s
  FAIL  mutants      1 of 2 items passed, 738 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent); see build/signoff_release/harq_slice/mutants/mutants.csv
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF FAIL harq_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer (2,281 s)::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 29 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 44 s
  PASS  placement    4 of 4 items passed, 57 s
  PASS  crossings    5 of 5 items passed, 98 s
  PASS  bench        16 of 16 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 162 s
  PASS  parasitics   3 of 3 items passed, 190 s
  PASS  electrical   13 of 13 items passed, 190 s
  PASS  corners      11 of 11 items passed, 192 s
  PASS  slack        36 of 36 items passed, 193 s
  PASS  coverage     3 of 3 items passed, 195 s
  PASS  grid         7 of 7 items passed, 240 s
  PASS  macros       7 of 7 items passed, 465 s
  PASS  power        4 of 4 items passed, 554 s
  PASS  rtl          7 of 7 items passed, 646 s
  PASS  gatesim      24 of 24 items passed, 654 s
  PASS  lvs          7 of 7 items passed, 749 s
  PASS  exceptions   3 of 3 items passed, 768 s
  PASS  clocks       16 of 16 items passed, 769 s
  PASS  constrained  19 of 19 items passed, 769 s
  PASS  sdc          21 of 21 items passed, 770 s
  PASS  ir           2 of 2 items passed, 948 s
  PASS  routing      6 of 6 items passed, 988 s
  PASS  mutants      2 of 2 items passed, 1820 s
  PASS  drc          3 of 3 items passed, 2272 s
  FAIL  levels       0 of 1 items passed, 0 s
          fail harq_slice: build/signoff_release/harq_slice/report.json says FAIL
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       26 of 26 items passed, 0 s
  SIGNOFF FAIL harq_buffer (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults

At the release bars the slice's mutation check counts 24 of 30 (80%) by
the top's testbench alone, and its coverage 98.4% of lines and 97.2% of
branches by the same bench. The top's own checks all pass the release
bars (mutants 29 of 30 and 18 of 20, coverage 97.3% and 96.5%), and its
levels check fails because the slice's release run fails. The twelve runs
took 33.7 s in the slice's release run and 30.1 s in the top's.

Run rel-4: one make signoff from an empty build folder
------------------------------------------------------

rel-4 ran ``make signoff THREADS=12 FLOW_THREADS=4`` in a clone of commit
3eb63d1 with an empty build folder, after the fourth size attempt of the
top. It rebuilt both levels to GDS (their final DEFs are the same files as
those of slice-13 and top-55), ran the sign-off command on the slice and
then on the top, and ran the project's own checks and the hand-off folder,
in 67 minutes; ``make`` ended with exit 0. The lines below are copied from
its log.

harq_slice::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 18 s
  PASS  structure    7 of 7 items passed, 21 s
  PASS  grid         7 of 7 items passed, 23 s
  PASS  macros       7 of 7 items passed, 49 s
  PASS  crossings    2 of 2 items passed, 56 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  equiv        6 of 6 items passed, 78 s
  PASS  electrical   13 of 13 items passed, 122 s
  PASS  parasitics   3 of 3 items passed, 124 s
  PASS  corners      11 of 11 items passed, 124 s
  PASS  slack        36 of 36 items passed, 125 s
  PASS  lvs          7 of 7 items passed, 134 s
  PASS  bench        15 of 15 items passed, 336 s
  PASS  routing      6 of 6 items passed, 406 s
  PASS  coverage     3 of 3 items passed, 434 s
  PASS  drc          3 of 3 items passed, 464 s
  PASS  rtl          7 of 7 items passed, 552 s
  PASS  gatesim      24 of 24 items passed, 597 s
  PASS  exceptions   3 of 3 items passed, 629 s
  PASS  clocks       10 of 10 items passed, 630 s
  PASS  constrained  19 of 19 items passed, 630 s
  PASS  sdc          20 of 20 items passed, 630 s
  PASS  power        3 of 3 items passed, 662 s
  PASS  ir           2 of 2 items passed, 704 s
  OPEN  mutants      1 of 2 items passed, 761 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/harq_slice/mutants/mutants.csv [open: 25 of 30 mutants caught (83.3%, at least 85) with the slice's own testbench added (24 by the top's bench alone, which is what a release counts), control draw 16 of 20: the direct write's select kept through a flush and bit 6 of the tracker's wrapped set by a flush change nothing at any port (the clear writes every word after the stray write, and the row's set-up clears the bit before any word is judged); the tracker's start bit (ahead_start[0]) and bank 5's queue entry that loses its direct bit move a word between the direct write and the read-modify-write, which changes timing only, by reading of the RTL; the spare word's order bit would stall the issue only if the spare word waited on a full bank queue with its row's newer word waiting, which about 6,500 probed slice runs never showed, among them a case with all eight rows on one position that fills bank queues (third attempt, now a run of the slice's testbench)]
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN harq_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 34 s
  PASS  placement    4 of 4 items passed, 39 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 53 s
  PASS  crossings    5 of 5 items passed, 97 s
  PASS  equiv        6 of 6 items passed, 132 s
  PASS  bench        16 of 16 items passed, 159 s
  PASS  electrical   13 of 13 items passed, 211 s
  PASS  parasitics   3 of 3 items passed, 216 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  corners      11 of 11 items passed, 222 s
  PASS  slack        36 of 36 items passed, 222 s
  PASS  grid         7 of 7 items passed, 336 s
  PASS  macros       7 of 7 items passed, 579 s
  PASS  gatesim      24 of 24 items passed, 756 s
  PASS  power        4 of 4 items passed, 791 s
  PASS  rtl          7 of 7 items passed, 922 s
  PASS  lvs          7 of 7 items passed, 1045 s
  PASS  exceptions   3 of 3 items passed, 1056 s
  PASS  clocks       16 of 16 items passed, 1057 s
  PASS  constrained  19 of 19 items passed, 1057 s
  PASS  sdc          21 of 21 items passed, 1057 s
  PASS  ir           2 of 2 items passed, 1250 s
  PASS  routing      6 of 6 items passed, 1298 s
  PASS  mutants      2 of 2 items passed, 2010 s
  PASS  drc          3 of 3 items passed, 2594 s
  OPEN  levels       0 of 1 items passed, 0 s
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF OPEN harq_buffer (not signed off): 29 passed; open: levels; not applicable: frozen, antenna, rebuilt, faults

Project checks::

  floorplan harq_slice: 17 passed, 0 failed
  floorplan harq_buffer: 18 passed, 0 failed
  PASS harq_slice: SLVT 0.0% of 34329 cells (at most 25%); RVT 26775, LVT 7554
  PASS harq_buffer: SLVT 0.0% of 42983 cells (at most 25%); RVT 37048, LVT 5935
  PASS harq_slice: 34332 synthesized cells, derived 34300 (+0%, within 20%); the mission's estimate is 22000 (+56%)
  PASS harq_buffer: 42983 synthesized cells of its own, derived 43000 (-0%, within 20%); the mission's estimate is 14000 (+207%)
  PASS placed: 357971 placed instances, 8 slices and the top, derived 358200 (-0%, within 20%); the mission's estimate is 190000 (+88%)
  scan_shift harq_slice: 12 chains, 12 passed, 0 failed
  scan_shift harq_buffer: 123 chains, 123 passed, 0 failed
  mode   corner  setup_wns      setup_tns   hold_wns       hold_tns  endpoints  seconds
  func   slow         11.8            0.0       24.5            0.0     139248       17
  func   fast        213.6            0.0        9.9            0.0     139248       16
  shift  slow       4724.2            0.0       24.5            0.0     139248       15
  shift  fast       5115.6            0.0        9.9            0.0     139248       14
  func slow setup: drain_ready -> u_drain.u_output.in_ready$_SDFF_PP0_, slack 11.8
  func slow hold:  u_slice6/u_combine.pick_bank_addr[2]$_DFFE_PP_ -> u_slice6/u_combine.g_stage[2].held[82]$_DFF_P_, slack 24.5
  func fast setup: load_req_ready -> u_load.u_request.out_data[13]$_DFFE_PP_, slack 213.6
  func fast hold:  u_slice6/u_span.last_count[7]$_DFF_P_ -> u_slice6/u_setup.fill_end[12]$_DFFE_PP_, slack 9.9
  FLAT TIMING PASS
  withdrawn: PASS, fakeram_256x128 is missing from build/kit/asap7 and stops synthesis
  PASS harq_slice: GDS bounding box matches the LEF outline within 0.001 um
  PASS harq_buffer: GDS bounding box matches the LEF outline within 0.001 um

The top's figures in the sign-off report: setup +19.4 ps at the slow
corner, hold +13.9 ps at the fast corner, clock slew 32.9 ps, port skew
19.3 ps, IR drop 1.51% on VDD and 1.46% on VSS, power 341.5 mW with its
slices, mutants 28 of 30 (control 18 of 20), coverage 97.3% of lines and
96.5% of branches, 41,701 logic cells of its own.

Run rel-3: one make signoff from an empty build folder
------------------------------------------------------

rel-3 ran ``make signoff THREADS=12 FLOW_THREADS=4`` in a clone of commit
9293e9b with an empty build folder. It rebuilt both levels to GDS (their
final DEFs are the same files as those of slice-13 and top-52, and of rel-1
and rel-2), ran the sign-off command on the slice and then on the top, and
ran the project's own checks and the hand-off folder, in 70 minutes. The
lines below are copied from its log.

harq_slice::

  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 18 s
  PASS  size         2 of 2 items passed, 23 s
  PASS  grid         7 of 7 items passed, 26 s
  PASS  structure    7 of 7 items passed, 29 s
  PASS  design       14 of 14 items passed, 41 s
  PASS  macros       7 of 7 items passed, 51 s
  PASS  crossings    2 of 2 items passed, 86 s
  PASS  equiv        6 of 6 items passed, 137 s
  PASS  electrical   13 of 13 items passed, 143 s
  PASS  parasitics   3 of 3 items passed, 145 s
  PASS  corners      11 of 11 items passed, 146 s
  PASS  slack        36 of 36 items passed, 146 s
  PASS  lvs          7 of 7 items passed, 154 s
  PASS  bench        15 of 15 items passed, 278 s
  PASS  coverage     3 of 3 items passed, 325 s
  PASS  routing      6 of 6 items passed, 331 s
  PASS  drc          3 of 3 items passed, 417 s
  PASS  rtl          7 of 7 items passed, 616 s
  PASS  gatesim      24 of 24 items passed, 689 s
  PASS  power        3 of 3 items passed, 843 s
  PASS  exceptions   3 of 3 items passed, 847 s
  PASS  constrained  19 of 19 items passed, 847 s
  PASS  clocks       10 of 10 items passed, 847 s
  PASS  sdc          20 of 20 items passed, 848 s
  OPEN  mutants      1 of 2 items passed, 880 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent); see build/signoff/harq_slice/mutants/mutants.csv [open: 2
  PASS  ir           2 of 2 items passed, 890 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       24 of 24 items passed, 0 s
  SIGNOFF OPEN harq_slice (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

harq_buffer::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  OPEN  size         1 of 2 items passed, 29 s
          fail cells: 47645 cells (at most 42000), buffers and ties aside; 28000 planned [open: 47,645 logic cells of the top's own at top-52 (48,094 synthesized)
  N/A   antenna      the kit has no antenna rules
  PASS  design       14 of 14 items passed, 43 s
  PASS  structure    7 of 7 items passed, 52 s
  PASS  placement    4 of 4 items passed, 68 s
  PASS  crossings    5 of 5 items passed, 136 s
  PASS  equiv        6 of 6 items passed, 172 s
  PASS  bench        16 of 16 items passed, 199 s
  PASS  coverage     3 of 3 items passed, 222 s
  PASS  electrical   13 of 13 items passed, 265 s
  PASS  parasitics   3 of 3 items passed, 268 s
  PASS  corners      11 of 11 items passed, 274 s
  PASS  slack        36 of 36 items passed, 290 s
  PASS  grid         7 of 7 items passed, 321 s
  PASS  macros       7 of 7 items passed, 507 s
  PASS  gatesim      24 of 24 items passed, 602 s
  PASS  power        4 of 4 items passed, 690 s
  PASS  rtl          7 of 7 items passed, 844 s
  PASS  lvs          7 of 7 items passed, 904 s
  PASS  exceptions   3 of 3 items passed, 1090 s
  PASS  clocks       16 of 16 items passed, 1091 s
  PASS  constrained  19 of 19 items passed, 1092 s
  PASS  sdc          21 of 21 items passed, 1093 s
  PASS  ir           2 of 2 items passed, 1227 s
  PASS  routing      6 of 6 items passed, 1347 s
  PASS  mutants      2 of 2 items passed, 2165 s
  PASS  drc          3 of 3 items passed, 2636 s
  OPEN  levels       0 of 1 items passed, 0 s
          fail harq_slice: build/signoff/harq_slice/report.json says OPEN [open: listed at the block's level]
  PASS  goals        3 of 3 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       25 of 25 items passed, 0 s
  SIGNOFF OPEN harq_buffer (not signed off): 28 passed; open: size, levels; not applicable: frozen, antenna, rebuilt, faults

Project checks::

  floorplan harq_slice: 17 passed, 0 failed
  floorplan harq_buffer: 18 passed, 0 failed
  PASS harq_slice: SLVT 0.0% of 34329 cells (at most 25%); RVT 26775, LVT 7554
  PASS harq_buffer: SLVT 0.0% of 48094 cells (at most 25%); RVT 41748, LVT 6346
  PASS harq_slice: 34332 synthesized cells, derived 34300 (+0%, within 20%); the mission's estimate is 22000 (+56%)
  PASS harq_buffer: 48094 synthesized cells of its own, derived 48100 (-0%, within 20%); the mission's estimate is 14000 (+244%)
  PASS placed: 363178 placed instances, 8 slices and the top, derived 363200 (-0%, within 20%); the mission's estimate is 190000 (+91%)
  scan_shift harq_slice: 12 chains, 12 passed, 0 failed
  scan_shift harq_buffer: 123 chains, 123 passed, 0 failed
  mode   corner  setup_wns      setup_tns   hold_wns       hold_tns  endpoints  seconds
  func   slow         11.2            0.0       24.5            0.0     142484       14
  func   fast        217.1            0.0        9.9            0.0     142484       15
  shift  slow       4750.3            0.0       24.5            0.0     142484       13
  shift  fast       5124.1            0.0        9.9            0.0     142484       13
  func slow setup: drain_ready -> u_drain.behind[7]$_SDFFE_PP0P_, slack 11.2
  func slow hold:  u_slice1/u_combine.pick_bank_addr[2]$_DFFE_PP_ -> u_slice1/u_combine.g_stage[2].held[82]$_DFF_P_, slack 24.5
  func fast setup: drain_ready -> u_drain.behind[7]$_SDFFE_PP0P_, slack 217.1
  func fast hold:  u_slice5/u_span.last_count[7]$_DFF_P_ -> u_slice5/u_setup.fill_end[12]$_DFFE_PP_, slack 9.9
  FLAT TIMING PASS
  withdrawn: PASS, fakeram_256x128 is missing from build/kit/asap7 and stops synthesis
  PASS harq_slice: GDS bounding box matches the LEF outline within 0.001 um
  PASS harq_buffer: GDS bounding box matches the LEF outline within 0.001 um

Run rel-2
---------

rel-2 ran ``make signoff THREADS=12 FLOW_THREADS=4`` in the clone of rel-1,
advanced to commit 2e167b8. Its layout stages were skipped because their
inputs were those that rel-1 had built from an empty build folder at
fb513dd. It gave the same verdicts as rel-3 (harq_slice SIGNOFF OPEN with 28
passed, open: mutants; harq_buffer SIGNOFF OPEN with 28 passed, open: size
and levels) and the same figures, and every project check passed. It took
54 minutes.

Run rel-1
---------

rel-1 ran ``make signoff THREADS=4`` in a clone of commit fb513dd with an
empty build folder. It rebuilt both levels to GDS (their final DEFs are the
same files as those of slice-13 and top-52), ran the sign-off command on the
slice and then on the top, and ran the project's own checks. The lines below
are copied from its log.

harq_slice
~~~~~~~~~~

::

  N/A   frozen       the configuration freezes nothing
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 21 s
  PASS  size         2 of 2 items passed, 26 s
  PASS  grid         7 of 7 items passed, 29 s
  PASS  structure    7 of 7 items passed, 31 s
  PASS  design       14 of 14 items passed, 37 s
  PASS  lvs          7 of 7 items passed, 115 s
  PASS  crossings    2 of 2 items passed, 347 s
  PASS  equiv        6 of 6 items passed, 456 s
  PASS  electrical   13 of 13 items passed, 487 s
  PASS  parasitics   3 of 3 items passed, 488 s
  PASS  corners      11 of 11 items passed, 489 s
  PASS  slack        36 of 36 items passed, 489 s
  PASS  macros       7 of 7 items passed, 499 s
  PASS  routing      6 of 6 items passed, 567 s
  PASS  coverage     3 of 3 items passed, 1351 s
  PASS  bench        15 of 15 items passed, 1352 s
  PASS  power        3 of 3 items passed, 1377 s
  PASS  rtl          7 of 7 items passed, 1488 s
  PASS  ir           2 of 2 items passed, 1717 s
  PASS  drc          3 of 3 items passed, 1745 s
  PASS  exceptions   3 of 3 items passed, 1779 s
  PASS  clocks       10 of 10 items passed, 1780 s
  PASS  constrained  19 of 19 items passed, 1780 s
  PASS  sdc          20 of 20 items passed, 1780 s
  PASS  gatesim      24 of 24 items passed, 1860 s
  FAIL  mutants      1 of 2 items passed, 2251 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  FAIL  record       18 of 21 items passed, 0 s
  SIGNOFF FAIL harq_slice (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, antenna, rebuilt, levels, faults

The mutation check caught 24 of 30 mutants of the whole draw (80%, at least
85) and 16 of 20 of the control draw. The record check found three figures
not yet in ``runs/signoff.csv`` and two moved (bench_retx_accept_mean16 11.41
against 9.69, wire length 344,376 um against 313,792 um); they were recorded
after the run by a run of the bench and routing groups with ``--record``.

Project checks
~~~~~~~~~~~~~~

::

  floorplan harq_slice: 17 passed, 0 failed
  floorplan harq_buffer: 18 passed, 0 failed
  PASS harq_slice: SLVT 0.0% of 34329 cells (at most 25%); RVT 26775, LVT 7554
  PASS harq_buffer: SLVT 0.0% of 48094 cells (at most 25%); RVT 41748, LVT 6346
  PASS harq_slice: 34332 synthesized cells, derived 34300 (+0%, within 20%); the mission's estimate is 22000 (+56%)
  PASS harq_buffer: 48094 synthesized cells of its own, derived 48100 (-0%, within 20%); the mission's estimate is 14000 (+244%)
  PASS placed: 363178 placed instances, 8 slices and the top, derived 363200 (-0%, within 20%); the mission's estimate is 190000 (+91%)

harq_buffer
~~~~~~~~~~~

The top's whole run started after the slice's and the project checks. Its
lines up to the landing of this session were::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  OPEN  size         1 of 2 items passed, 40 s
  PASS  structure    7 of 7 items passed, 51 s
  PASS  design       14 of 14 items passed, 52 s
  PASS  placement    4 of 4 items passed, 105 s
  PASS  equiv        6 of 6 items passed, 189 s
  PASS  crossings    5 of 5 items passed, 488 s
  PASS  grid         7 of 7 items passed, 538 s
  PASS  lvs          7 of 7 items passed, 997 s
  PASS  rtl          7 of 7 items passed, 1119 s
  PASS  macros       7 of 7 items passed, 1165 s
  PASS  power        4 of 4 items passed, 1210 s
  PASS  electrical   13 of 13 items passed, 1341 s
  PASS  parasitics   3 of 3 items passed, 1346 s
  PASS  slack        36 of 36 items passed, 1352 s
  PASS  corners      11 of 11 items passed, 1352 s
  PASS  coverage     3 of 3 items passed, 1407 s
  PASS  bench        16 of 16 items passed, 1579 s
  PASS  ir           2 of 2 items passed, 1954 s
  PASS  exceptions   3 of 3 items passed, 2495 s
  PASS  constrained  19 of 19 items passed, 2496 s
  PASS  clocks       16 of 16 items passed, 2496 s
  PASS  sdc          21 of 21 items passed, 2497 s
  PASS  routing      6 of 6 items passed, 2636 s
  PASS  gatesim      24 of 24 items passed, 2792 s
  PASS  mutants      2 of 2 items passed, 5814 s

DRC ran on the same top layout in a run of its own
(``signoff run signoff/harq_buffer.toml --only drc -j 11``, top-52)::

  PASS  drc          3 of 3 items passed, 1963 s
        note: the deck ran on 406 of the die's 2028 windows; --seed draws others
        note: 631206 markers lie in 14 rules that stock blocks break too, and are not judged

The session had to land before rel-1's top run finished its own DRC and its
record check, and before rel-1 reached scan shift, flat timing, the
withdrawn-macro test and the hand-off folder. Those ran on the same layouts
in the main build folder: scan shift through all 12 slice and 123 top
chains passed, flat timing read +11.2 ps of setup (slow) and +9.9 ps of hold
(fast) and passed, ``make handoff`` built and read back every view, and the
withdrawn-macro test passed in CI at fb513dd.
