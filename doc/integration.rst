Integration notes
=================

``harq_buffer`` is a hard macro of about 709 × 237 um that holds eight
hardened ``harq_slice`` instances and their 64 SRAMs. Data enters on the west
edge and leaves on the east edge, which faces the decoder. APB, clocks,
resets and scan are on the north edge. The block routes on M1 to M7 and
leaves M8 and M9 for the chip's power grid, to which its own grid on M8 and
M9 connects. Ports and registers are given in Interface of the soft-bit
combining buffer, and the design in Specification of the soft-bit
combining buffer.

Clocks
------

=====  ============  ==============  ==========================================
Port   func          shift           Notes
=====  ============  ==============  ==========================================
clk    943 ps        10 ns           core; every port except APB is timed to it
pclk   10 ns         10 ns           APB only; asynchronous to clk
=====  ============  ==============  ==========================================

Constraints are given for each mode. Setup uncertainty is 30 ps and hold
uncertainty 8 ps. The two clocks are asynchronous, and every crossing
between them is a synchronized handshake inside the block.

Resets
------

=========  ===========  ==================  ==========================================
Port       Active       Minimum length      Notes
=========  ===========  ==================  ==========================================
rst_n      low          16 clk cycles       core; every slice clears its buffers in
                        (15 ns in func)     the 256 cycles after it ends
preset_n   low          8 pclk cycles       APB register file
                        (80 ns)
=========  ===========  ==================  ==========================================

Both resets can be driven asynchronously. Each passes through a two-flop
synchronizer in its own domain for both edges, so its effect starts and ends
2 to 3 cycles of that clock after the input changes. Both clocks must run
during either reset. The resets can be asserted and released in any order.
After a core reset the block's first load request is a flush, which the
HARQ store must answer like any other request. The store must also answer
every load request only after applying the invalidates and drain beats that
transferred before it (Interface of the soft-bit combining buffer, section
HARQ drain). The store must echo the whole flush tag, whose bits 7:0 carry
a count of core resets that found the last flush unanswered (Specification
of the soft-bit combining buffer, section Protocol decisions). Both resets
asserted together count as power-up, so by then the store must have
answered every earlier flush.

Port budgets
------------

These are the specification's port budgets in the func mode, as input or
output delay against clk (APB against pclk).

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
the rest of the cycle to the chip's wiring. A decoder read
returns exactly 10 clk cycles after its request.

Scan
----

Scan is full, with ``scan_en`` and ``test_mode`` at 0 in functional use.
There are 123 chains, shifted at 100 MHz, each at most 600 flops long and in
one clock domain. ``scan_in[12s+c]`` and ``scan_out[12s+c]`` are chain c of
slice s (s 0 to 7, c 0 to 11). Bits 96 to 122 are the top's own chains, and
bit 122 is the one on pclk. In the shift mode both clocks run at 10 ns.

Power
-----

The grid takes 1.2 mW for each of the 64 SRAMs, 122 mA at 0.63 V for the
SRAMs alone. The static IR-drop limit of 3% is split as 1% inside each slice
and 2% in the top, measured from flip-chip bumps on a 50 um pitch per rail.
The chip's grid above the block adds to these drops.

Views handed over
-----------------

=========  ===========================================================
View       Contents
=========  ===========================================================
GDS        the top with the slices and SRAMs merged in
LEF        abstract of the top, and of the slice for reference
Liberty    timing of the top and of the slice at SS, TT and FF
netlist    routed Verilog of the top and of the slice
SPEF       extracted parasitics of the top and of the slice
SDC        constraints by mode, func and shift
=========  ===========================================================

``make`` builds all of them from a clean checkout with the kit set-up
script, which copies the ASAP7 platform under build/ without the withdrawn
fakeram_256x128. They are left in ``build/flow/<level>/views`` (LEF,
Liberty, SPEF, netlist, SDC) and ``build/flow/<level>/final.gds``. The SRAM timing views are typical only, so the Liberty
figures that rest on them are estimates.

Scan
----

The kit's scan flop has only an inverted output, and the layout can add
inverters on a chain, so a chain's output is its input delayed by the
chain's length and inverted when it holds an odd number of inverting
stages. The polarity therefore changes from build to build, and the test
program must take it from the build it is given.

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
