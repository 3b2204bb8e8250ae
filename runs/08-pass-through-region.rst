.. ===========================================================================
.. 08-pass-through-region.rst
.. Run 08, pass-through stage held at the east edge
.. ===========================================================================

================================================
Run 08: pass-through stage held at the east edge
================================================

1 Cause
=======

Runs 05 to 07 showed that a region holds its unit well but fences out
every other cell, which the lanes' rotators and the channels around them
could not afford. The pass-through east stage is different: its outputs
and ``pt_ready`` are on the east edge, and in run 04 it was placed in the
middle of the die.

2 Fix
=====

The lane regions were removed. The region of ``u_ingress.u_pt_out`` was
kept, with the input cones of its registers less buffers and inverters
(1,109 named and 463 unnamed instances), in the strip at x 396.6 to
426.6 um and y 98.1 to 164.2 um. Everything else is as in run 04.

3 Result
========

Placement met timing, and global route came within 28 ps. The figures are
compared below.

=====================  ============  ============
Figure                 Run 04        Run 08
=====================  ============  ============
Placed WNS             -105.5 ps     +20.1 ps
Placed TNS             -8.09 ns      0
Global route WNS       -171.9 ps     -27.7 ps
Global route TNS       -13.47 ns     -0.03 ns
Overflow               18,575        13,965
Overflow on M6         11,379        9,182
=====================  ============  ============

The one endpoint that misses at global route is::

   g_lane[0].u_lane.write_data[70]$_DFF_P_/D   839.10  866.77  -27.67 (VIOLATED)

The registers of the pass-through stage lie at a median x of 410.5 um. The
lanes still lie east of the middle of the field (median x 252 um for both).
The remaining overflow is mostly east-west, on M6 over bank column 1,
where the via stacks from the M9 straps down to the banks' supply bars
cut the tracks at every strap, and at the foot of the channel between
columns 2 and 3 (111% of fillable tracks at 189 um, 96 um).

4 Not checked
=============

The ``scan_en`` paths into the firmware-domain scan flops met in this run
only because the pin landed near the middle of the south edge (x 168 um).
They are timed against a 312.5 ps window between ``clk`` and ``fw_clk``
edges, which has no meaning in the functional mode, and will fail again
wherever the pin lands far from ``u_reg_cdc``.
