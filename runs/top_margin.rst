Why the top's setup result moves from run to run (top-48)
=========================================================

From top-36 to top-48, small changes moved the ECO's final setup slack
between -46.6 and +24.0 ps. Before tuning anything we read the input paths
of the signed-off top-48 layout, in a timing session of our own on the
sign-off run's database and slow-corner SPEF, with the functional SDC and
5% derates, and split each port's worst setup path into its parts.

Where the input paths spend their time
--------------------------------------

Every one of the 400 worst setup endpoints at the slow corner starts at an
input port, and all lie within 60 ps. The groups below are the worst path of
each port, averaged over the ports of the group. "Hold" is the delay of the
cells that hold repair inserted (``hold*``), "buffers" the input buffer and
the repair's repeaters, "logic" the rest.

==============  =====  ==========  =========  ============  =============  ===========
Port group      Ports  Worst (ps)  Data (ps)  Hold (ps)     Buffers (ps)   Logic (ps)
==============  =====  ==========  =========  ============  =============  ===========
load_valid      1      17.6        312.8      67.0          145.8          99.9
load_tag        14     17.9        286.4      91.6          112.4          82.4
load_data       64     21.9        290.9      112.6         65.8           112.5
load_addr       11     24.6        296.0      154.9         28.7           112.4
drain_ready     1      28.5        294.1      71.0          53.4           169.7
llr1_data       64     36.2        327.3      173.0         56.6           97.6
llr0_data       64     64.9        246.4      72.7          39.1           134.5
dec_req_addr    11     66.2        313.9      240.8         52.1           21.0
==============  =====  ==========  =========  ============  =============  ===========

Two things set these paths, and neither is logic.

* The port budgets count from the mean clock arrival at the top's registers,
  about 590 ps at the slow corner, and the launch from outside gets no
  credit for a common clock path. With 5% derates on both sides the input
  paths lose about 60 ps to the tree's depth alone (launch reference
  632.0 ps late, port register 537.0 ps early, on llr1_data[7]).
* The minimum input delay is 0, so at the fast corner each port register
  needs the derated spread of its clock as hold margin, which we estimate
  at 10% of the fast corner's mean arrival of 342.5 ps, plus the 8 ps of
  hold uncertainty. Hold repair pads the input data at the fast corner, and
  the same cells are far slower at the slow corner (hold30137, a BUFx4,
  takes 50.0 ps there): 67 to 241 ps of each input path above is hold
  padding. Where a hold buffer
  lands on a pin that a setup-critical path shares (hold36669 at
  ``u_load.u_skid.skid_data[73]/D``, which load_valid also reaches through
  the skid's select), every ps of padding is a ps of setup.

The tree's depth follows from the hierarchy. At the slow corner the slices'
own tree has a mean of 264.6 ps, the top's tree reaches the slice clock pins
at a mean of 351.6 ps, and the top's registers are balanced to the slices'
registers at a mean of 594.8 ps (the integration figures of top-48). So the ECO works on paths whose slack depends mostly on
where hold buffers fall, which is why its result spreads.

What follows from it
--------------------

* The largest single input path, load_valid into ``u_load.u_skid``, exists
  because the skid's data registers take their enable from in_valid, so the
  port drives a select tree of about 80 multiplexers. The rebuilt pipeline
  stage (see the size record of the clock-gated stages) takes its data
  enables from its own registers and the output side only, so a port
  reaches only its own data bit.
* The hold padding cannot be removed while the minimum input delay is 0,
  which the specification's port budgets fix. It is placed by the repair
  and is not steered by us. We keep the hold margin of the flow at 10 ps,
  since flat timing across the levels read +5.5 ps of hold at top-48.

Overflow at the global route
----------------------------

The 102 tracks of overflow at top-48 sit in two places: 0.3% of the die is
above capacity, the worst at (575.7, 147.1) to (578.0, 149.3) um at 126%.
The congestion report names top-level nets such as ``_01178_``, which runs
from ``u_slice6/rd_rsp_data[3]`` to a read multiplexer of column 2 at
(573, 133) um. The crowded gcells straddle the east edges of slices 2 and 6
where these edges meet the spine, so half of each gcell lies under the slice
and its horizontal tracks are blocked, while the slice's read data pins
leave there towards the column's multiplexers.

A soft placement blockage over the mouths of the three channels in the
spine (run top-49p, placement and global route only, at the layout of
top-48) left the overflow at 100 tracks, with the worst area now at the west
units (55.9, 149.3) um at 103%, and read a placed worst slack of +56.5 ps
(+46.4 ps at top-48) and +45.0 ps at the global route. Cells at the mouths were not the cause, so the blockage was not
taken. The overflow comes from the wires at the slices' corners, and the
detailed route ends with no violation, so the pending row keeps its figure
with this place and cause.
