.. ===========================================================================
.. 09-layer-adjustment.rst
.. Run 09, less capacity held back on M5 to M7
.. ===========================================================================

============================================
Run 09: less capacity held back on M5 to M7
============================================

1 Cause
=======

After run 08, 9,182 of the 13,965 tracks of overflow were on M6 and 2,790
on M4, mostly over bank column 1 and at the foot of the channel
between columns 2 and 3. Global routing held back 25% of every layer. Over
the memories M1 to M4 are blocked, so M5 to M7 carry no pin access there
and take vias only from the straps' stacks, which the router sees as
blockages already.

2 Fix
=====

The adjustment is kept at 0.25 on M2 to M4 and lowered to 0.15 on M5 to
M7, in placement (for its routability estimate) and in global routing.

3 Result
========

The figures are compared below.

=====================  ============  ============
Figure                 Run 08        Run 09
=====================  ============  ============
Placed WNS             +20.1 ps      +19.8 ps
Placed TNS             0             0
Global route WNS       -27.7 ps      +19.7 ps
Global route TNS       -0.03 ns      0
Overflow               13,965        3,479
Overflow on M6         9,182         2,466
Overflow on M4         2,790         702
=====================  ============  ============

The congestion report of run 09 is::

   M4             1611957        491417           30.49%             2 /  0 / 702
   M5             2679412        449146           16.76%             0 /  1 /  5
   M6             1875996        613425           32.70%             2 /  0 / 2466
   M7             1870361        352086           18.82%             0 /  1 / 13
   Total         11770454       2650357           22.52%             5 /  3 / 3479

Part of the gain is bookkeeping, since M5 to M7 now count 13% more
tracks. The rest is real: with fewer detours the wires are shorter, the
usage of M2 to M4 fell, and the endpoint that missed in run 08
(``g_lane[0].u_lane.write_data[70]``) now meets.

4 Not checked
=============

Whether detailed routing can fill M6 to 85% over the field is not known
until it runs. If it leaves violations over bank column 1, the adjustment
on M6 goes back to 0.25.
