.. ===========================================================================
.. 04-bank-rows.rst
.. Run 04, bank rows on the core edges
.. ===========================================================================

===================================
Run 04: bank rows on the core edges
===================================

1 Cause
=======

In run 03 global routing overflowed by 40,510 tracks, 15,773 of them on
M6. The overflow sat in the two 25 um vertical channels where the facing
banks' pins meet and along the 25 um horizontal channel between the rows.
M6 is the only layer that crosses a bank column from west to east, so every
east-west wire that could not find room in the horizontal channel crowded
onto it.

2 Fix
=====

The south row now stands on the south core edge and the north row hangs
from the north edge, which widens the horizontal channel from 25 um to
42.9 um. The vertical channels are widened from 25 um to 40 um, which moves
the field's west edge from 73 um to 46.1 um. The outline is unchanged in
size. Since no cells remain between the rows and the north and south edges,
the AXI4 pins are kept over the spill row, the register pins west of the
field, and the pass-through pins between the readout buffers and the spill
row. The sizes are derived in the floorplan document (section 3.2).

3 Result
========

The run used the netlist and flow of run 03 with only the floorplan
changed. The figures are compared below.

=====================  ============  ============
Figure                 Run 03        Run 04
=====================  ============  ============
Placed WNS             -14.0 ps      -105.5 ps
Placed TNS             -0.03 ns      -8.09 ns
Global route WNS       -310.7 ps     -171.9 ps
Global route TNS       -26.0 ns      -13.47 ns
Overflow               40,510        18,575
Overflow on M6         15,773        11,379
=====================  ============  ============

The congestion report of run 04 is::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   M3             2148158        522357           24.32%             0 /  2 / 495
   M5             2412946        511258           21.19%             0 /  2 / 566
   M6             1621251        620127           38.25%             3 /  0 / 11379
   M7             1630129        384425           23.58%             0 /  2 / 689
   Total         11009632       2846906           25.86%             9 /  6 / 18575

Overflow on the vertical layers M3, M5 and M7 fell by a factor of 10. The
worse placed figure comes from ``scan_en``, which the layout times as an
input so that hold is repaired on the shift paths. Its pin now stands at the
east end of the south edge, and its paths into the firmware-domain scan
flops of ``u_reg_cdc`` fail by up to 99 ps against a 312.5 ps window
between ``clk`` and ``fw_clk`` edges. These paths have no meaning in the
functional mode. Without them the worst placed path is
``u_spill.axi_araddr`` at -105 ps.

4 Not checked
=============

Without a region, global placement put both lanes east of the middle of
the field (registers of lane 0 at a median x of 247 um, against its banks
at 50 to 157 um), and the pass-through east stage in the middle of the
die. Detailed routing was not run.
