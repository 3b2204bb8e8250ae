.. ===========================================================================
.. 14-pass-through-pins.rst
.. Run 14, pass-through pins clear of the readout buffers
.. ===========================================================================

======================================================
Run 14: pass-through pins clear of the readout buffers
======================================================

1 Cause
=======

In run 13 two pass-through pins stood beside the top of the second readout
buffer, whose M4 obstruction they would have had to route around. The
floorplan script set the boundary between the parity and the pass-through
pins at twice the buffer height (95.76 um), while the second buffer is
lifted to a row boundary and ends at 95.94 um.

2 Fix
=====

The boundary is taken from the top of the last readout buffer as placed.

3 Result
========

``make check-floorplan`` passes at both stages::

   ok    pins: axi_* east of 263.52 um, reg_* west of 50.44 um, pt_* within 95.94 to 166.32 um
   ok    region pt_out: 1876 of 1876 cells inside (100%)
   check_floorplan: pass, build/xdp_encoder/place/xdp_encoder.def

The figures are compared below.

=====================  ============  ============
Figure                 Run 13        Run 14
=====================  ============  ============
Placed WNS             +20.3 ps      +20.1 ps
Placed TNS             0             0
Global route WNS       -13.5 ps      -159.9 ps
Global route TNS       -0.05 ns      -0.80 ns
Overflow               5,286         4,188
=====================  ============  ============

Moving two pins by 0.2 um gave a different placement, and the global route
WNS moved by 146 ps. The worst paths now run from the reset synchronizer
and the beat counter into ``u_ingress.open_slot`` and ``unit_overrun``
(-160 ps), and from ``u_ingress.fifo_count`` to the lanes' ``block_data``
(-105 ps). Both start in ingress in the west and end in registers that the
placer puts beside the lanes.

4 Not checked
=============

A difference of this size between two runs with the same settings means
that single-run figures at global route differ by about 150 ps from
placement alone. The settings were not compared over several placement
seeds. The check was seen to fail, with 12 faults and exit code 1, on a
copy of a placed DEF with bank 0 lifted by 10.8 um, ``pt_valid`` moved to
y 30 um and the pass-through region moved to the west edge.
