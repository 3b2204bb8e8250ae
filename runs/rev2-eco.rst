.. ===========================================================================
.. rev2-eco.rst
.. Trial builds of the revision 2 functional ECO
.. ===========================================================================

==============================
Revision 2 ECO, trial builds
==============================

1 What was built
================

The routed database of release 1.0 was rebuilt from the committed files
(flow setup +38.1 ps, hold +12.0 ps, as at release). The patched RTL was
synthesized again. Synthesis maps the untouched logic differently as well:
12,246 endpoints have other gates than in the release netlist, although
their RTL is unchanged, so ``eco/cone_patch.py`` takes cones only for the
registers that the patch changes (``u_regs.rdata``, ``u_regs.pending_peak``
and ``u_pending.level``) and leaves the rest to the equivalence proof. The
patch holds 415 gates and 6 new flops; the sweep removed 307 gates of the
old read mux.

2 Trials
========

The trials are listed below, each on the same release database, with the
flow's extraction at the slow corner.

=====================================  ==========  ========  =================
Change                                 Setup (ps)  Hold (ps)  Start cells moved
=====================================  ==========  ========  =================
Patch placed, no repair                -581.5      +12.1     0
Repair on extracted wires              -341.0      +12.1     537
Start cells locked through repair      -341.0      +12.1     0
Level registered beside the buffer     +10.0       +12.1     0
Setup margin 50 ps                     +18.3       +12.1     0
Read mux placed by its sinks           +2.0        +12.1     0
Taps on the start registers            +12.9       +12.0     0
=====================================  ==========  ========  =================

The first trials missed setup by up to 581 ps on paths from the pending
buffer's free count through the new compare into the read data register,
140 um away. The level is now registered in the pending buffer
(review row F7). Repair legalized its buffers by moving unlocked start
cells, so the start cells stay locked from the patch to the end. Placing
the read mux by its sinks loaded start registers with long wires and took a
release path into a code table from +38 to +2 ps; buffers that tap each
start register beside it removed that. The worst path of the last trial is
a release path from ``u_pending.current`` to ``u_pending.write_data`` at
+12.9 ps, whose cause was not traced before the landing.

3 Not run
=========

No whole sign-off run, no frozen, equivalence or timing check of sign-off,
no hand-off views and no ``--release`` run exist for revision 2. Bounds on
cells added and removed and on nets rerouted are not set yet, because no
frozen run gave the figures. The spare flops have not been judged by
sign-off's structure, equivalence and clock checks.
