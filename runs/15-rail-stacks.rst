.. ===========================================================================
.. 15-rail-stacks.rst
.. Runs 15 to 17, rail stacks taken off M6 and M7
.. ===========================================================================

==============================================
Runs 15 to 17: rail stacks taken off M6 and M7
==============================================

1 Cause
=======

Run 14 left 4,188 tracks of overflow after global routing, 2,853 of them on
M6 and 977 on M4. Nearly all of it lay in gcells within 0.8 um of an M9
strap center, in the horizontal channel and over bank column 1::

   M4             1611957        496960           30.83%             2 /  0 / 977
   M6             1875996        614091           32.73%             2 /  0 / 2853
   [INFO GRT-9010] 4112 gcell edges exceed the adjusted capacity by 4188 tracks; all have free tracks.

Every M2 rail reached M9 through a via stack under each strap of its net,
one every 0.54 um along the strap. The grid builder sized the M6, M7 and M8
pads of each stack to the strap, 1.6 um wide, so a strap column lost an M6
track at every rail and M7 over its whole width. Over the memories the
stacks from their M4 bars to M9 did the same. The horizontal capacity of a
gcell under a strap over a bank fell from about 8 tracks to 3 to 5.

2 Fix
=====

Three steps were taken, each judged at global route.

Run 15 kept the stacks from M2 to M9 but held their pads on M3 to M8 to
the minimum width, with one cut each. Run 16 replaced them with narrow M5
straps (0.12 um, under the M9 straps). The rails join the M5 straps through
stacks that pass only M3 and M4, the memories' bars join them through V4,
and the M5 straps meet the M8 mesh every 2.7 um. Run 17 set the stack pads
on M3, M4, M6 and M7 on their routing tracks, so that each takes one track,
and added the clock tree stage and repair on the global routes.

3 Result
========

The figures are compared below. Runs 14 to 16 are placed with ideal
clocks. Run 17 is taken after the clock tree and repair on global routes,
where the worst slack belongs to the crossing paths of section 4.

=====================  ============  ============  ============  ============
Figure                 Run 14        Run 15        Run 16        Run 17
=====================  ============  ============  ============  ============
Overflow, total        4,188         3,775         2,140         322
Overflow on M6         2,853         2,651         831           186
Overflow on M4         977           808           985           69
Placed WNS             +20.1 ps      +19.8 ps      +19.3 ps      --
Global route WNS       -159.9 ps     -26.8 ps      +19.2 ps      -2.8 ps
=====================  ============  ============  ============  ============

A trial of run 16 with the M5 straps at 20 um per net instead of 10 ended
at 929 tracks, against 249 for the same grid with the pads on the tracks,
so the 10 um pitch is kept. Both nets stay connected in the grid check::

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

4 Not checked
=============

The drop of the new grid has been estimated (section 6.2 of the floorplan
document) but not analysed. In run 17, 92 endpoints in the firmware domain
miss setup by up to 356 ps. They are the scan-shift paths from the clock
``clk`` into the firmware registers (the lockup latch of chain 15 and
``scan_en``, which the layout times free in the functional mode), plus
``scan_out[15]``. The functional constraints do not yet set them apart, so
repair works on them in vain. Every other endpoint of run 17 misses by
2.8 ps at most.
