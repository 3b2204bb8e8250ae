.. ===========================================================================
.. 07-lane-regions-dropped.rst
.. Run 07, lane regions judged and dropped
.. ===========================================================================

=======================================
Run 07: lane regions judged and dropped
=======================================

1 Cause
=======

In run 06 the inverters on the pass-through crossing were held at the far
end of their wire.

2 Fix
=====

Buffers and inverters were left out of the region cones. The lanes then
held 2,566 and 2,874 unnamed cells and the pass-through stage 463.

3 Result
========

The pass-through stage met at placement, but lane 1 did not, and global
routing overflowed more than in any run before. The figures are compared
below.

=====================  ============  ============  ============
Figure                 Run 04        Run 06        Run 07
=====================  ============  ============  ============
Placed WNS             -105.5 ps     -1066.6 ps    -311.4 ps
Placed TNS             -8.09 ns      -6.95 ns      -12.15 ns
Global route WNS       -171.9 ps     -1242.8 ps    -780.4 ps
Global route TNS       -13.47 ns     -51.4 ns      -144.3 ns
Overflow               18,575        62,354        101,607
Overflow on M6         11,379        19,562        28,786
=====================  ============  ============  ============

The worst placed path runs from ``g_lane[1].u_lane.group_b``, which selects
the rotation of 256 bits, to ``s2_coarse``. The rotator's wires do not fit
a box 38.6 um high once its cells are held there, and the densest spot of
the die asked for 209% of the tracks that detailed routing can fill, at the
top of the channel between columns 2 and 3.

4 Decision
==========

The lanes get no region. Because a region fences out every other cell, a
box large enough for the rotator would also push the bank selects and the
pending buffer out of the channels. Only the pass-through stage keeps its
region, which holds a unit whose pins are on the east edge (run 08).
