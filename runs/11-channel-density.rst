.. ===========================================================================
.. 11-channel-density.rst
.. Run 11, density cap in the vertical channels
.. ===========================================================================

============================================
Run 11: density cap in the vertical channels
============================================

1 Cause
=======

After run 09 the densest spots of the global route were at the feet of the
vertical channels, where the banks' read data pins meet the horizontal
channel (113% of fillable tracks at 223 um, 79 um).

2 Fix
=====

A partial placement blockage with a 45% density cap was laid over each
vertical channel beside each bank row, for global placement only. The caps
were removed before legalization, because the legalizer counts the tap
cells under a blockage as faults (the first attempt, run 10, stopped there
at the placement check).

3 Result
========

The figures are compared below.

=====================  ============  ============
Figure                 Run 09        Run 11
=====================  ============  ============
Placed WNS             +19.8 ps      -1.8 ps
Placed TNS             0             -0.003 ns
Global route WNS       +19.7 ps      -101.8 ps
Global route TNS       0             -0.56 ns
Overflow               3,479         2,534
Die above 100%         2.4%          0.6%
=====================  ============  ============

The cap spread the hot spots, but it pushed the bank selects out of the
channels and lengthened the wires to the banks. The 23 endpoints that miss
at global route are nearly all in the parity store::

   u_parity_store.client_rdata[413]$_DFF_P_/D   -101.75 (VIOLATED)
   u_parity_store.client_rdata[669]$_DFF_P_/D    -72.97 (VIOLATED)
   u_parity_store.bank_addr[16]$_DFF_P_/D        -36.40 (VIOLATED)

4 Decision
==========

The cap is not kept. The overflow of run 09 is already low, and timing at
global route is worth more here. A milder cap (55 to 60%) and cell padding
in the channels were not tried.
