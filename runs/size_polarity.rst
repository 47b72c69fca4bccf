Register polarity and the synthesis register rules (size-polarity)
==================================================================

The top was open on the size check alone, with 55,329 cells of its own
against the check's 42,000. The kit's flops (DFFHQN, and the scan flop SDFH
that replaces it after the floorplan) have only an inverted output, and
synthesis was told to store every register in the polarity of its source,
so we expected an inverter behind nearly every register. This run lets
registers hold the complement and measures what that saves at both levels.

Cause
-----

Dropping the polarity rule alone changed nothing. The netlists of both levels
came out byte for byte the same as before, because each of the other two
register rules (registers kept as written, and constant and equal registers
kept) already stores every register in its source's polarity. The polarity rule was
never what held the inverters.

The inverters stay for a reason in the kit. Most flops are fed by a
non-inverting complex gate (AO32 in front of 5,513 of the 11,025 top
registers that drive an inverter), and the inverting forms of AO32, AO33,
AO331 and AO332 exist only at the xp33 size, which synthesis is barred from.
A register that stores the complement then needs its inverter at the data
pin instead of the output, so a flip saves little.

Only when both other rules were lifted did registers flip: 1,290 in the slice
and 698 at the top. The same build merged equal registers and dropped
constant ones (487 in the slice, most of them copies of entries in the
position pipeline, and at the top the eight copies of the core reset output
became one). On the placed slice, sign-off's rtl check then failed:

::

  FAIL  rtl          3 of 6 items passed, 139 s
          fail outputs: 179 of 195 outputs differ from the RTL: drain_last, rd_rsp_valid, st_busy, st_done, st_err and 174 more
          fail registers: 5753 of 6045 registers' next states differ from the RTL: begin_block, combine_idle, ...
          note: 428 registers of the RTL have no partner: u_position.s3_entry_rank[163], ...

The flipped registers sit in every unit of the slice, so a ``[[retimed]]``
entry would have to name nearly all of them and leave most of the slice to
random runs. That weakens the check, so it was not tried.

Change
------

Synthesis now rebuilds the logic between registers freely, and still keeps
every register under its own name, constant and equal ones too. No register
stores its complement in either level's netlist. Holding the logic as written
had cost 2,187 cells at the top and 2,397 in the slice. The synthesis
script's register rules are described under tools/.

Results
-------

Cells are logic cells as the size check counts them (every cell but buffers,
ties, SRAMs and slices), taken from the synthesis reports. Registers and
inverters are counted in the same netlists. "Complement" is the number of
registers that store the complement of their source.

===================================  ===========  =========  ==========  ==========
Build                                Top cells    Registers  Inverters   Complement
===================================  ===========  =========  ==========  ==========
Before (all three rules)             55,329       15,718     13,656      0
Without the polarity rule            55,329       15,718     13,656      0
Logic rebuilt, all kept (new)        53,142       15,738     13,815      0
As written, none kept                54,907       15,509     13,638      0
No register rule                     52,387       15,525     13,312      698
===================================  ===========  =========  ==========  ==========

===================================  ===========  =========  ==========  ==========
Build                                Slice cells  Registers  Inverters   Complement
===================================  ===========  =========  ==========  ==========
Before (all three rules)             34,665       6,531      6,202       0
Without the polarity rule            34,665       6,531      6,202       0
Logic rebuilt, all kept (new)        32,268       6,531      5,830       0
As written, none kept                32,139       6,047      6,242       not counted
No register rule                     29,956       6,044      5,209       1,290
===================================  ===========  =========  ==========  ==========

The new build by unit:

=============== ========== ========== ========== ========== ========== ==========
Top unit        Cells      Cells      Registers  Registers  Inverters  Inverters
                before     after      before     after      before     after
=============== ========== ========== ========== ========== ========== ==========
top_column (4)  16,715     15,388     5,282      5,282      5,443      5,449
top_ingress (2) 21,244     20,892     5,984      6,004      3,408      3,507
top_split (2)   3,728      3,554      844        844        996        999
top_drain       3,419      3,362      949        949        1,031      1,050
top_load        2,904      2,750      688        688        809        810
top_cfg         1,535      1,486      441        441        517        527
top_read        1,474      1,484      269        269        262        281
top_alloc       1,340      1,240      328        328        357        352
top_apb         1,325      1,336      459        459        359        363
top_desc        749        757        127        127        132        135
top_spine       668        667        286        286        288        289
top_done        196        194        48         48         39         38
top_reset (2)   30         30         13         13         13         13
top level gates 2          2          0          0          2          2
Total           55,329     53,142     15,718     15,738     13,656     13,815
=============== ========== ========== ========== ========== ========== ==========

==================== ========== ========== ========== ========== ========== ==========
Slice unit           Cells      Cells      Registers  Registers  Inverters  Inverters
                     before     after      before     after      before     after
==================== ========== ========== ========== ========== ========== ==========
slice_position       7,432      6,465      1,411      1,411      1,139      922
slice_coalescer (8)  6,405      6,047      1,506      1,506      1,235      1,183
slice_combine        5,051      4,904      571        571        737        649
slice_span           3,554      2,800      320        320        564        555
slice_setup          2,587      2,433      454        454        425        457
slice_steer          2,303      2,260      225        225        340        310
slice_bank_queue (8) 2,010      2,025      920        920        224        226
slice_drain          1,089      1,111      462        462        171        167
slice_banks          882        883        128        128        113        113
slice_ingress_fifo   316        317        149        149        77         78
slice_load_slots     179        181        155        155        3          3
slice_read           163        163        89         89         4          5
slice_control        123        118        30         30         24         18
slice_word_issue     10         8          3          3          1          1
slice level gates    2,561      2,553      108        108        1,145      1,143
Total                34,665     32,268     6,531      6,531      6,202      5,830
==================== ========== ========== ========== ========== ========== ==========

The saving comes from the logic, not the inverters, which grew by 159 at the
top. Most of it is in the columns (1,327 cells) and the ingress (352). The
"As written, none kept" rows hold the logic as written but let constant and
equal registers go. Sign-off's size check on the new top netlist reads::

  FAIL  size         1 of 2 items passed, 21 s
          fail cells: 53142 cells (at most 42000), buffers and ties aside; 28000 planned

Proofs
------

Both levels were placed from the new netlists and compared by sign-off's
equiv and rtl checks, on copies of their configurations whose DEF is the
placed one. The top was synthesized and placed against the slice views of
the last full build, since the slice was not routed again.

======  ================  =========  ========  ==========  ===========  ===============
Level   Placed cells      Setup WNS  Hold WNS  equiv       rtl          Points on
        (before)                                                        random cycles
======  ================  =========  ========  ==========  ===========  ===============
Slice   34,835 (37,736)   +20.3 ps   -6.8 ps   pass, 24 s  pass, 327 s  9 (8 before)
Top     65,102 (67,141)   +47.6 ps   +2.2 ps   pass, 39 s  pass, 529 s  167 (166 before)
======  ================  =========  ========  ==========  ===========  ===============

The slack figures are the placement report's, with ideal clocks. Before the
change the slice placed with +14.4 ps and -1.8 ps, and the top with
+46.4 ps and +8.2 ps.

Not run or not passed
---------------------

- The equivalence check of the slice's synthesized netlist (with no register
  rule, before the change above) ended with no answer after 1,276 s. It was
  not run again on the new netlist, and the placed slice's check has never
  given an answer (see the record of the slice's equivalence).
- Neither level was routed, so timing, routing, power and the other sign-off
  groups are not run. The slice views that the top reads are the old ones.
- The four-state script simulates the RTL only, so this change does not reach
  it, and it was not run. Port values after reset in the netlists rest on the
  rtl check's reset item.
- The top stays 11,142 cells over the size check, so this attempt misses the
  goal on its own.
