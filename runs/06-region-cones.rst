.. ===========================================================================
.. 06-region-cones.rst
.. Run 06, regions with the input cones of their registers
.. ===========================================================================

=======================================================
Run 06: regions with the input cones of their registers
=======================================================

1 Cause
=======

In run 05 the regions held registers alone, and global placement kept the
rest of each lane out of its box.

2 Fix
=====

Each region takes its named instances and then every unnamed cell whose
loads all lie in the group already, which brings in the input cones of its
registers. The lanes gained 3,419 and 3,254 cells and the pass-through
stage 1,145.

3 Result
========

The figures are compared below.

=====================  ============  ============
Figure                 Run 05        Run 06
=====================  ============  ============
Placed WNS             -118.5 ps     -1066.6 ps
Placed TNS             -9.72 ns      -6.95 ns
Global route WNS       -664.8 ps     -1242.8 ps
Global route TNS       -76.2 ns      -51.4 ns
Overflow               78,915        62,354
=====================  ============  ============

The lanes met at placement, and all 19 placed misses end in
``u_ingress.u_pt_out.east_beat``::

   u_ingress.cross_beat[59]$_DFF_P_/QN    slew 865.79   delay 362.06
   _061836_/Y (INVx2_ASAP7_75t_R)         slew 466.82   delay 778.82
   slack (VIOLATED)                                     -1066.56

The inverter between ``cross_beat`` in the west and ``east_beat`` in the
east drives only ``east_beat``, so it joined the region and was held at the
east edge. The 350 um wire was then left on the register output, where
repair could not place a buffer inside the region. Congestion at the foot
of the vertical channels remained.

4 Decision
==========

Buffers and inverters stay out of the cones, so that repair and placement
can move them along a long wire (run 07).
