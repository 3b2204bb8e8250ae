.. ===========================================================================
.. 13-repair-after-legalizing.rst
.. Run 13, setup repaired again after legalization
.. ===========================================================================

===============================================
Run 13: setup repaired again after legalization
===============================================

1 Cause
=======

Run 12 took the netlist of the current RTL (``6e6e30a8c42e``) through the
flow of run 09. Setup repair ended with every endpoint met, but the placed
report then showed one miss of 282 ps, in the address increment of
``u_spill.axi_awaddr[15]``::

   u_spill.axi_awaddr[15]$_DFFE_PP_/QN   slew 194.49   delay 132.98
   _093828_/Y (OAI22xp5_ASAP7_75t_R)     slew 395.86   delay 281.03
   slack (VIOLATED)                                    -282.01

Legalization had moved a cell 45.4 um, out of a keep-out beside the spill
row into which global placement had spread it, and left the small cells of
that path on long wires.

2 Fix
=====

After detailed placement, parasitics are estimated again and setup is
repaired once more with the same 20 ps margin, and the result is legalized
again. The second legalization moved no cell by more than a site.

3 Result
========

The figures are compared below.

=====================  ============  ============
Figure                 Run 12        Run 13
=====================  ============  ============
Placed WNS             -282.0 ps     +20.3 ps
Placed TNS             -0.28 ns      0
Global route WNS       -235.5 ps     -13.5 ps
Global route TNS       -1.79 ns      -0.05 ns
Overflow               2,965         5,286
=====================  ============  ============

Five endpoints miss at global route, all behind the update FIFO count in
ingress (``u_ingress.fifo_count`` to ``fifo_write`` and to the lanes'
``block_data``), by 14 ps at most. The overflow rose with the new placement
and is again mostly on M6 (3,277) and M4 (1,441), in the horizontal channel
and over bank column 1, at the strap via stacks.

4 Not checked
=============

The floorplan check, with its new test of the pins' stretches, failed on
this run. ``pt_column[0]`` and ``pt_column[1]`` stood at y 95.82 and
95.92 um, beside the top of the second readout buffer (95.94 um). The pin
stretch had been computed from twice the buffer height, without the row
snapping between the buffers (run 14). Detailed routing, clock tree and
hold repair have not been run. Equivalence of the repaired netlist with the
RTL was not proved.
