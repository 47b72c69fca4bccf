Top size: elastic stages from clock-gated registers (top-49s)
=============================================================

The top signed off at 55,329 cells of its own against the size check's
42,000. The 24 elastic stages (``top_stage``) on the LLR, load and drain
buses held 14,125 of them. Each stage was a main and a skid register with a
mux in front of every bit for the enable and another for the skid, and
in_valid (through in_fire) chose the data of every bit of both registers.
That also gave the top's worst setup path at top-48, from ``load_valid``
through ``u_load.u_skid`` to ``skid_data[73]`` (+17.5 ps after routing),
because the port drove a tree of about 80 muxes.

Change
------

The stage now holds two entries behind ``clock_gate`` wrappers, written in
turn, and the older entry is the output through one 2-to-1 mux. An entry's
gate is open whenever the entry is free, so the free entry takes the input
in every cycle and in_fire only decides whether what it took is a beat. The
gate enables come from the stage's own registers (full, out_valid and the
head pointer) and never from in_valid, out_ready or a port. The control
equations for out_valid, full and in_ready are the ones of the old stage,
so the ports behave exactly as before, with the same two resets. The FLAGS
bits are stored only with a beat, so they still read zero while out_valid
is low. Every instance gets ``scan_en`` for the gates' test enable, the way
``top_fifo`` does.

We first built every instance this way. The estimate of the layout at
synthesis then missed the clock by 50 ps on the drain port, from the head
pointer of ``u_drain.u_output`` through its output mux to ``drain_last``,
since the port must be valid by about 170 ps after the clock edge. The two
stages whose outputs are top ports (``u_drain.u_output`` and
``u_load.u_request``) therefore keep an ungated output register with a hold
mux and gate only the spare (parameter ``OUT_PORT``). Their out_ready is a
port (``drain_ready``, ``load_req_ready``), so a gate on that register
would also have let a port reach a clock gate. With that the estimate meets
the clock with 13 ps to spare.

A version with a gated main and spare register everywhere, as first
planned, synthesized to 10,261 cells for the 24 stages. The output
register's flop has only an inverted output, and the inverter in front of
the unit's border cannot be merged into the mux, so that version kept two
inverters a bit where the alternating entries keep none.

Results
-------

Synthesis (``make run-synth-harq_buffer``) gives 48,812 cells and 15,740
registers, and its estimate of the layout meets the clock with 13 ps to
spare. The table counts logic cells (all cells but buffers, ties and the
slices) by unit in the netlist, against the top-48 netlist.

==================  ========  ========  ========
Unit                top-48    top-49s    change
==================  ========  ========  ========
g_codeword[0]       12,458    11,885    -573
g_codeword[1]       12,514    11,862    -652
g_col[0]            4,194     2,986     -1,208
g_col[1]            4,191     2,935     -1,256
g_col[2]            4,176     2,917     -1,259
g_col[3]            4,154     2,879     -1,275
u_load              2,904     2,243     -661
u_drain             3,419     3,327     -92
other units         7,319     7,322     +3
all 24 stages       14,125    7,082     -7,043
top, logic cells    55,329    48,356    -6,973
==================  ========  ========  ========

Registers go from 15,718 to 15,740 (one head pointer in each of 22
stages) and clock gates from 76 to 122.

The testbench passed all twelve runs (``make bench``), with
``llr_accept_min16`` 16 and ``read_latency_max`` 10 in the workload, the
same as before.

Placement (``make run-place-harq_buffer``), slow corner, ideal clocks::

  worst slack max 28.8
  tns max 0.0
  worst slack min 1.2
  Placed: 66707 instances (cell 59564 macro 8 tap 7135)

The worst setup path is in ``u_parse`` of codeword 0 (multiplier to
partial_low), which the change does not touch. It was the worst path at
top-48 too, at +46.4 ps. The worst paths from the inputs, against the
placement of top-48:

===============  ============  ============
From             top-48 (ps)   top-49s (ps)
===============  ============  ============
load_req_ready   +70.4         +66.3
drain_ready      +96.3         +101.0
load_valid       +84.6         +217.2
llr0_valid       +178.6        +288.9
llr1_valid       +195.7        +168.0
dec_cb_ready     +199.5        +193.6
dec_req_valid    +339.5        +330.2
===============  ============  ============

``load_valid`` now reaches only the stage's control flops. The worst gate
enable has +318 ps (``g_col[1].u_column.u_drain_stage``), and no port
other than ``scan_en``, which drives the test enables, is in the fan-in of
any gate enable. Hold at placement is +1.2 ps, on the scan input of a
column's settings register, before the hold repair after the clock tree.

Not run
-------

The stage rebuild was not taken through the clock tree, routing or
sign-off, so the routed slack of the ``load_valid`` path and the sign-off
cell count are still to be measured. The equivalence check, scan shift and
four-state check were not run on the new netlist. The flow's stamped
targets (``make harq_buffer-synth``, ``make harq_buffer-place``) were not
used, because their stamps in this checkout would have rebuilt the slice;
the same recipes were run directly. The worst input paths and the gate
enable check come from a timing session on the placed database outside the
flow's report.
