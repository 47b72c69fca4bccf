Integration notes
=================

``harq_buffer`` is a hard macro that holds eight hardened ``harq_slice``
instances and their 64 SRAMs. Data enters on the west edge and leaves on the
east edge, which faces the decoder. APB, clocks, resets and scan are on the
north edge. The block routes its signals on M1 to M7, and its own power grid
reaches M8 and M9, where the chip's grid connects to it. Ports and registers
are given in Interface of the soft-bit combining buffer, and the design in
Specification of the soft-bit combining buffer.

The tables below are generated from the routed layouts by
``make integration-figures LAYOUT_RUN=NAME`` (``scripts/integration_figures.py``
and ``flow/clock_insertion.tcl``), and each says which run it comes from. They
will be regenerated on the final layout.

Outline
-------

Both levels have their origin at the lower left corner, as in the DEF and
the LEF abstract. The block is placed as a whole. Its LEF has CLASS BLOCK.

.. include:: generated/integration_outline.rst

Pins
----

Every signal pin sits on the edge of the outline. West and east pins are on
M4 and M6, north pins on M5 and M7, and the south edge has none. The first
table counts the pins by edge and layer, and the second gives each port, in
order along its edge, with the range of its pins from the lower left corner.

.. include:: generated/integration_pins.rst

Layers
------

The block's own signals use M2 to M7, and its power grid uses straps on M5
to M9. The abstract obstructs M1 to M9 over the whole outline
(``write_abstract_lef -bloat_occupied_layers``), so the chip must not route
over the block on any metal up to M9. Only the supply pins on M9 are open to
the chip. The slice's abstract is given for reference. It leaves M7 to M9
free, which the top uses over the slices.

.. include:: generated/integration_layers.rst

Power
-----

VDD and VSS are pins on the M9 straps of the block's grid, which is joined
down through M8 and M7 to each slice's M6 grid. The chip connects its grid or
its bumps to these straps. There is no other supply, and no power switch.

The sign-off IR-drop analysis fed the grid from flip-chip bumps on a 50 um
pitch for each rail, with VSS 25 um east of VDD. Each bump has a 16 um pad,
which feeds every M9 strap of its rail that it covers, at five points 4 um
apart along the strap. ``scripts/bump_sources.py`` writes these source points
from the top's final DEF into the ``[power]`` table of the top's sign-off
configuration, and the table below is counted from there.

.. include:: generated/integration_power.rst

The static drop is limited to 3% on each rail. Because the drops of the two
levels add, 1% is given to each slice and 2% to the top. The sign-off run
rel-5 of the top read 1.51% on VDD and 1.46% on VSS with these sources. The
chip's own grid above the block adds to these drops, so a chip
with bumps elsewhere must repeat the analysis. The power that it took is
given in Specification of the soft-bit combining buffer, section Power.

Clocks
------

=====  ============  ==============  ==========================================
Port   func          shift           Notes
=====  ============  ==============  ==========================================
clk    943 ps        10 ns           core; every port except APB is timed to it
pclk   10 ns         10 ns           APB only; asynchronous to clk
=====  ============  ==============  ==========================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps. The two clocks are
asynchronous, and every crossing between them is a synchronized handshake
inside the block.

Each slice builds its own tree, and the top's tree drives the eight slice
``clk`` pins and the top's own registers. The table gives the clock arrival
at the register clock pins and at the macro clock pins, measured from the
clock port on each routed level with its SPEF, in the func mode and without
the on-chip variation derates, one corner a session. A register inside a
slice sees the arrival at its slice's ``clk`` pin plus the slice's own
insertion. At SS that is 352 + 265 ps on average, against 595 ps at the
top's own registers, so the two trees are balanced to within about 20 ps.

.. include:: generated/integration_clocks.rst

The chip's clock must reach ``clk`` and ``pclk`` with its own skew budget on
top of these figures. The port budgets below count from the mean arrival at
the top's registers, so the chip must give each port's external delay
against that arrival, not against the clock at the pin.

Resets
------

=========  ======  ==================  ==========================================
Port       Active  Minimum length      Notes
=========  ======  ==================  ==========================================
rst_n      low     16 clk cycles       core domain and every slice
                   (15 ns in func)
preset_n   low     8 pclk cycles       APB register file
                   (80 ns)
=========  ======  ==================  ==========================================

Both resets can be driven asynchronously. Each passes a two-flop
synchronizer in its own domain for both edges, so its effect starts and ends
2 to 3 cycles of that clock after the input changes. Both clocks must run
during either reset, and the resets can be asserted and released in any
order. Both together count as power-up.

A core reset alone clears the core, drops every block in flight without a
descriptor or a drain, and makes the next load request a flush, which the
HARQ store must answer like any other request. The slices then clear their
buffers for 256 cycles before the first block is taken. An APB reset alone
returns the APB registers to their reset values, and the core then takes
those values as if they had been written. The full rules, with the flush
count that the store must echo, are in Specification of the soft-bit
combining buffer, sections Resets and Protocol decisions, and what is seen
at the ports after each reset in Interface of the soft-bit combining buffer.

Port budgets
------------

These are the specification's port budgets in the func mode, as input or
output delay against clk (APB against pclk). The shift mode keeps them and
gives the scan ports 40% of the 10 ns cycle. In the func mode the scan ports
carry nothing and keep 5% of their clock's period outside the block.

==========================  =====  ====================================  ========
Interface                   Edge   Ports                                 Budget
==========================  =====  ====================================  ========
codeword streams            west   llr0_*, llr1_*                        425 ps
HARQ load                   west   load_*, load_req_*, in and out        470 ps
decoder request             east   dec_req_*, dec_cb_ready (in)          400 ps
read data                   east   dec_rsp_*, dec_cb_* (out)             425 ps
HARQ drain                  east   drain_*, in and out                   470 ps
APB                         north  apb_*, in and out                     4.5 ns
==========================  =====  ====================================  ========

The budgets assume a register next to each port inside the block and leave
the rest of the cycle to the chip's wiring. A decoder read returns exactly 10
clk cycles after its request. ``rst_n`` and ``preset_n`` have no input delay.
Their wires are bounded to one period of their own clock by
``set_max_delay``, and hold is not checked on them. Four APB inputs are not
read at all (``apb_addr[1:0]``, ``apb_wdata[23]`` and ``apb_wdata[31]``).

Scan
----

Scan is full, with ``scan_en`` and ``test_mode`` at 0 in functional use.
Every chain holds flops of one clock only, so no chain needs a lockup latch,
and the netlists contain none. Chain c of slice s is on ``scan_in[12s+c]``
and ``scan_out[12s+c]``. In the shift mode both clocks run at 10 ns.

.. include:: generated/integration_scan.rst

The kit's scan flop has only an inverted output, and the layout can add
inverters on a chain, so a chain's output is its input delayed by the
chain's length and inverted when it holds an odd number of inverting
stages. The polarity therefore changes from build to build, and the test
program must take it from the build it is given.

Registers stored inverted
~~~~~~~~~~~~~~~~~~~~~~~~~

Some of the top's registers hold the complement of the value that they
pass on, because the kit's flops drive their loads from the inverted
output. A scan dump or a waveform of these registers must be read inverted.
The table gives them by the register names of the final netlist, where
each bit is a flop named after the register with its index (for example
``u_read.level_inverted[3]``). The slice stores no register inverted.

.. list-table::
   :header-rows: 1

   * - Register names
     - Bits
     - Holds
   * - ``g_col[0].u_column.start_stored[*]``,
       ``g_col[2].u_column.start_stored[*]``
     - 84 each
     - Block start (E, k0, Ncb, Qm, filler start and length), inverted.
       The odd columns hold it as it is.
   * - ``g_col[0].u_column.record_stored[*]``,
       ``g_col[2].u_column.record_stored[*]``
     - 76 each
     - Block record and invalidate owner, inverted. The odd columns hold
       it as it is.
   * - ``g_col[*].u_column.column_data_inverted[*]``
     - 64 each
     - Read word of the column's two slices
   * - ``u_drain.g_table[*].entry_inverted[*]``
     - 68 each
     - Drain record of each slice
   * - ``u_read.level_inverted[*]``
     - 56
     - Copy of the requantizer levels for the read expansion
   * - ``u_read.response_inverted[*]``
     - 128
     - Expanded read response (``dec_rsp_data``). It holds all ones outside
       a response free of error, so that the port reads 0 there.
   * - ``u_apb.held_inverted[*]``
     - 135
     - Settings written over APB and held for the core (CTRL, LBRM, THRESH,
       LEVEL and RELEASE)
   * - ``u_apb.status_inverted[*]``
     - 152
     - Core status copied into the APB domain for register reads. It resets
       to all ones.

``make scan-shift`` checks every chain of both levels on the layout's
netlists. We trace each chain from ``scan_out`` back to ``scan_in`` and
count its flops and inverting stages. The simulator then shifts a random
sequence a little over twice the longest chain through all chains at once,
with ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns. A chain
passes when its output repeats its input after exactly the length in the
layout's chain report, with the traced polarity, and shows no unknown value
once it has filled. At the top each slice instance is simulated from the
slice's own netlist, so chains 0 to 95 are checked through the slices. Each
chain's length and polarity is listed in ``build/scan/<level>/result.txt``.

Spare cells
-----------

Both levels carry groups of twelve spare cells for metal-only fixes,
placed by the control registers so that each of them has every cell of a
group within 19 um (Specification of the soft-bit combining buffer,
section Spare cells). Every spare is named ``spare_g<nn>_<cell>`` and its inputs are on
the group's tie net ``spare_g<nn>_low``. The gates and ties are dont_touch
in the routed databases. The spare flops are clocked from the tree of their
group's clock and sit on the scan chains of that clock. The table gives the groups by region, from the
routed layouts.

.. include:: generated/integration_spares.rst

A metal-only fix of the slice changes the one slice layout, and so all
eight copies at once: it must be correct in every copy, and the top and its
flat timing must be signed off again with the new slice views. A fix at the
top changes only the top's own layout.

The SRAM's views
----------------

The SRAM (``fakeram_256x64``) comes with a LEF and a single typical Liberty
view, and with no layout. Its cell in both GDS files is therefore empty, and
the chip must merge the memory's own layout in at assembly. For timing, the
same typical tables serve the SS, TT and FF sessions, with a derate of 10%
in place of the cells' 5%. The SRAM's read and write paths stay inside the
slice, between the slice's own registers, so the slice's timing at the
corners, its hold margins at the SRAM pins and the SRAM clock arrival in the
table above rest on typical data and are estimates. The Liberty views of
``harq_slice`` and ``harq_buffer`` take their arcs from the registers at the
ports and from the clock trees, which the kit's cells characterize at every
corner. SRAM power is taken as 1.2 mW a macro and is an estimate too.

Views handed over
-----------------

``make handoff`` builds ``build/handoff`` from the routed databases in the
build folder, without running the flow again. It holds a folder for each
level and the kit set-up script (``kit_setup.sh``), which copies the ASAP7
platform without the withdrawn fakeram_256x128.

=========  ==============================  ===========================================
View       File                            Contents
=========  ==============================  ===========================================
GDS        ``<level>.gds``                 the layout, the top with the slices merged
LEF        ``<level>.lef``                 abstract with pins and obstructions
Liberty    ``<level>_SS.lib``, TT, FF      timing model, one corner a session, written
                                           from constraints without driving cells
netlist    ``<level>.v``                   routed Verilog without fill, tap and decap
SPEF       ``<level>.spef``                extracted parasitics, one file for all
                                           three corners
SDC        ``<level>_func.sdc``, shift     the constraints of each mode, with every
                                           value resolved on the routed layout
=========  ==============================  ===========================================

The kit has one set of extraction rules, so one SPEF serves all corners. The
mode files name their reference register for the port budgets and need
nothing outside the folder. ``MANIFEST.tsv`` lists every file with its
level, view, corner or mode, the command that made it, its sha256 and the
commit of the checkout, with a note where the tree had uncommitted changes.
It is written by ``scripts/handoff_manifest.py`` only after every view has
been read back:

- the LEF and the three Liberty files by the router, whose pins must equal
  the netlist's ports, with one instance of the block linked against them;
- the netlist linked against the kit and, at the top, the slice's hand-off
  views, with each mode's SDC read onto it without a warning and with no
  unconstrained endpoint (unread inputs and the reset synchronizers' first
  stages, which only ``set_max_delay`` bounds, are listed apart);
- the GDS by KLayout, which must have the level as its only top cell and
  the LEF's outline as its bounding box.

``make handoff-selftest`` truncates a copy of the slice's TT Liberty and
expects the readback to fail on it.

Flat timing across the hierarchy
--------------------------------

Sign-off times each level on its own, and at the top every slice is seen
only through its Liberty view, so paths that cross a slice's edge are never
timed through the slice's own registers and wires. ``make flat-timing``
links the top's routed netlist with the routed slice netlist, reads the
top's SPEF and the slice's SPEF once for each copy (``read_spef -path
u_sliceN``), and applies the top's sign-off constraints with propagated
clocks, in one session for each mode (func, shift) and corner (slow, fast).
Every net with a load must carry parasitics. The check fails on negative
setup or hold slack, and on any input or run that is missing, broken,
unreadable or timed out. ``build/flat/summary.txt`` gives WNS, TNS and the
timed endpoints for each mode and corner, with the worst paths.

Because the slices' registers count as the top's own here, the port budgets
count from a reference register chosen among all registers, so port slack
can differ a little from the top's own sign-off.
