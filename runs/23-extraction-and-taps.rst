.. ===========================================================================
.. 23-extraction-and-taps.rst
.. Runs 23 and 24, extracted timing and memory taps
.. ===========================================================================

================================================
Runs 23 and 24: extracted timing and memory taps
================================================

1 Cause
=======

Run 23 rebuilt the layout from synthesis with the scan outputs gated by
``scan_en`` and the scan inputs held in functional mode. The clock stage
stopped at the memory taps of bank 4::

   Error: cts.tcl, 142 clocks: no arrival of clk at u_parity_store.g_bank[4].u_bank.u_macro/clk (slow)

Every register near bank 4 sits behind a clock gate, so the tap falls back
to the nearest ungated clock buffers. Those were now buffers of the
``fw_clk`` tree, and a memory fed from them has no arrival of ``clk``.
With the fallback held to the memory's own clock, run 23 reached the GDS,
but the refill buffers were clocked 58 to 60 ps early, because their leaf
buffer drives many registers and a tap on its input net is far faster.

The route and ECO stages disagreed on hold again (-29.8 ps against
+9.9 ps at the fast corner). Both logs state that the router's timer takes
an extraction only once it has been written to SPEF and read back, and
that it estimated the wires from the placement instead. The extraction
never reached the timer. Every routed figure up to run 23, and the repair
of the ECO stage, was timed on placement estimates, so the two stages
differed only by the estimates of two sessions.

2 Fix
=====

Run 24 writes the extraction to SPEF and reads it back for each corner in
the route and ECO stages, and the hold ECO repairs on those wires. Sign-off's
own parasitics of the route stage can be given to the ECO instead
(``ECO_PARASITICS``). Memory taps may also be fed from the leaf's own
output, and only buffers of the memory's own clock stand in where the
registers near a pin are all gated.

3 Result
========

The figures of the two runs are compared below. Setup and hold are those
of the stage reports at the slow and fast corner.

=========================  ============  ============
Figure                     Run 23        Run 24
=========================  ============  ============
Route stage setup          +155.8 ps     +24.4 ps
Route stage hold, fast     -29.8 ps      +4.0 ps
ECO setup                  -4.8 ps       +24.1 ps
ECO hold, fast             +9.9 ps       +10.8 ps
ECO hold buffers           160           2,572
Refill tap gap, tree       -59.7 ps      -31.5 ps
Refill tap gap, routed     --            -23.5 ps
Overflow before routing    3             5
Router violations          0             0
Design area                43,399 um2    43,548 um2
=========================  ============  ============

The figures of run 23 at route are those of the placement estimates.

Sign-off's own parasitics of run 24 (SS and FF) were read back onto the ECO
database with the functional constraints. They give the figures below,
against the ECO stage's own extraction, so the two extractions agree on
hold to 0.1 ps and the dispute of run 22 is settled.

=========================  ==================  ===================
Figure                     ECO extraction      Sign-off parasitics
=========================  ==================  ===================
Setup, slow                +24.1 ps            +42.7 ps
Hold, slow                 +23.4 ps            +23.1 ps
Hold, fast                 +10.8 ps            +10.9 ps
Setup and hold TNS         0                   0
=========================  ==================  ===================

These figures come from the router's timer with sign-off's parasitics, not
from sign-off's own timing check.

4 Not checked
=============

Detailed routing again started with overflow (``ROUTE_OVERFLOW_ALLOWED=120``).
The ECO on sign-off's parasitics (``ECO_PARASITICS``) has not been run,
because the ECO's own extraction already agreed with them. The refill
buffer memories still miss the 20 ps clock target by 3.5 ps. Hold is
repaired in functional mode only, and scan mode was not repaired.
