.. ===========================================================================
.. 00-trial-synthesis.rst
.. First synthesis of the full design against the estimate
.. ===========================================================================

=======================================
Run 00: trial synthesis at two lanes
=======================================

The first synthesis of the whole RTL, with two lanes, was counted against
the planned size of about 48,000 instances. It used the slow-corner Liberty
of the R, L and SL flavours, the approved cell list and kept registers, at
0.9375 ns.

The counts are listed below. Instances include the 16 macros and exclude
scan, clock-tree and repair cells, which come later in the layout.

===========================  ===========  ===========  ==========
Netlist                      Instances    Flip-flops   Cell area
                                                       (um2)
===========================  ===========  ===========  ==========
Estimate                     48,000       --           6,000
First full RTL               53,645       14,029       7,437
After first timing fixes     55,631       15,575       7,945
===========================  ===========  ===========  ==========

The first count is 11.8% above the estimate. Most of the difference is in
registers: the update FIFO and the pass-through pipe and buffer hold about
2,500 flip-flops, the pending buffer 1,600, each lane 1,300 and the close
engine 2,600, because every queue of the data path is 256 bits wide. The
lane count stays at two, because the rate of one block every two cycles at
weight 4 needs two lanes whatever the count (review finding R1), and the
planned size is taken as the measured one. The locked ceiling of 96,000
cells, and the sign-off bar of 1.5 times it for the synthesized netlist,
leave ample room.

The first timing fixes added about 1,500 flip-flops: registered background
grants, the pass-through east stage with one more buffer entry, a third
cycle for the close engine's rotation, and registered controls of the
buffer macros.

The share of SLVT instances was 1.0% at the first count and 0.4% after the
fixes, against the limit of 35%. The synthesis estimate of the worst slack
went from a miss of 238 ps, on the combinational grant path from ingress
into the close engine, to a miss of 54 ps on the spill engine's AXI4 read
address valid.
