.. ===========================================================================
.. 05-lane-registers.rst
.. Run 05, lane registers held in the horizontal channel
.. ===========================================================================

=====================================================
Run 05: lane registers held in the horizontal channel
=====================================================

1 Cause
=======

In run 04 global placement put the registers of both lanes east of the
middle of the field, and the pass-through east stage in the middle of the
die, far from the ``pt_*`` pins.

2 Fix
=====

Placement regions were added by instance name: ``g_lane[0].u_lane`` in the
stretch of the horizontal channel between columns 0 and 1,
``g_lane[1].u_lane`` between columns 2 and 3, and ``u_ingress.u_pt_out`` in
a 30 um strip on the east edge between the readout buffers and the spill
row. Synthesis names only registers and clock gates by hierarchy, so the
regions held 1,343 instances for each lane and 1,109 for the pass-through
stage.

3 Result
========

Each group landed in its box, but global routing got far worse. The
figures are compared below.

=====================  ============  ============
Figure                 Run 04        Run 05
=====================  ============  ============
Placed WNS             -105.5 ps     -118.5 ps
Placed TNS             -8.09 ns      -9.72 ns
Global route WNS       -171.9 ps     -664.8 ps
Global route TNS       -13.47 ns     -76.2 ns
Overflow               18,575        78,915
=====================  ============  ============

Every placed miss of run 05 is on the ``scan_en`` paths into the firmware
domain, and the ``clk`` group meets at placement. At global route the worst
paths end in ``g_lane[1].u_lane.s3_read`` and ``s2_coarse``. The picture
shows the cause. Global placement treats a region as a fence, also for the
cells outside the group. The lanes' unnamed logic was kept out of the
channel and piled up at the foot of the vertical channels, while the lane
registers lined the edges of their boxes.

4 Decision
==========

A region must carry the unit's logic along with its registers (run 06).
