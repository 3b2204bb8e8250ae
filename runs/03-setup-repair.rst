.. ===========================================================================
.. 03-setup-repair.rst
.. Run 03, setup repair at placement
.. ===========================================================================

=================================
Run 03: setup repair at placement
=================================

1 Cause
=======

Run 02 placed the new netlist (``b107eaa79538``) with timing-driven global
placement and design repair only. Its worst paths ran from the pending
buffer's entry select into ``u_pending.write_data`` and the bank address
registers, and from ``pt_ready`` into the pass-through skid logic. Timing
at global route was about 240 ps worse than at placement.

2 Fix
=====

Setup is repaired after design repair and before detailed placement, with a
setup margin of 20 ps (about 2% of the period) for the longer wires that
global routing gives. Timing-driven global placement is kept. The repair
rebuilt some cones of logic, which later equivalence proofs must cover.

3 Result
========

The run reached global route. The figures of runs 02 and 03 are compared
below.

=====================  ============  ============
Figure                 Run 02        Run 03
=====================  ============  ============
Placed WNS             -280.5 ps     -14.0 ps
Placed TNS             -26.11 ns     -0.03 ns
Global route WNS       -521.0 ps     -310.7 ps
Global route TNS       -228.0 ns     -26.0 ns
Overflow               56,430        40,510
=====================  ============  ============

The placed report ends as follows::

   worst slack max -14.04
   tns max -34.01
   worst slack min 8.16

The remaining placed miss is ``pt_ready`` into
``u_ingress.u_pt_out.skid_count``, with the pass-through east stage still
placed beside ingress. At global route the losses are in the bank field,
where detours around the congested vertical channels lengthen the lane
read paths (``u_parity_store.lane_data_bank`` to ``g_lane[0].u_lane.s3_read``)
and the pending buffer's write data.

4 Not checked
=============

Hold is reported with ideal clocks only. The rebuilt logic was not proved
equal to the RTL in this run.
