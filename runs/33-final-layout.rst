.. ===========================================================================
.. 33-final-layout.rst
.. Run 33, the layout of the final RTL and its global route
.. ===========================================================================

==========================================================
Run 33: layout of the final RTL and the overflow before DR
==========================================================

1 Netlist
=========

The RTL gained WAIT_LIMIT and DISPLACE_COUNT and the pending buffer's
retry in turn (runs/rtl-freeze.rst, commits ``1740659`` and ``e9ab063``).
Synthesis of commit ``e9ab063`` gives netlist ``2f3155d59d0e``: 56,109
cells, 15,603 of them registers, against 55,623 and 15,576 for
``cd9d0ac507cd``. The outline does not move: the rows are counted in
pairs, so the die stays 430.92 x 215.46 um (92,846 um2).

2 Overflow before detailed routing
==================================

The route stage's global route of run 32 ended 46 tracks over the adjusted
capacity, and the flow accepted up to 60. Every overflowing edge had free
tracks. The congestion map and the placed picture place them in one
column of gcells at x = 126 um, 3 um east of the west pin edge of bank
column 1, in the lower half of the horizontal channel, with the tightest
spot on bank 5's pins (123.1 to 125.4 um, 122% of what detailed routing
can fill). That column holds a VDD riser of the M5 grid, whose rail stacks
and M6 pads cut the horizontal capacity, at the point where every wire
between the west of the field and the channel turns.

The nets through the overflowing edges of run 32 were sorted by the units
that drive and load them (driver and first named load, unnamed cells
traced up to four levels):

==========================================  =====
Nets across x = 126.5 um                    Count
==========================================  =====
Banks 0, 1, 4 and 5 to the pending buffer     902
and the client selects
Bank input selects and lane 0 to banks 1,     946
5, 0 and 4
Lanes 0 and 1 to the pending buffer           361
Lanes, pending buffer, internal               356
Ingress to the pass-through east stage        123
Other, unnamed at both ends                 1,509
==========================================  =====

The bank data of lane 0's column pair crosses to the readers of every
bank, which stand east of it (the pending buffer's read register at
x = 208 um, the client read registers at 240 um), so most of the traffic
at the mouth follows from the floorplan and the read crossbar.

Three changes of the placement were judged at the route stage's global
route, each on netlist ``2f3155d59d0e``, against the flow unchanged:

=================================================  ========  =========  ==========
Change                                             Groute    Route      Groute WNS
                                                   overflow  overflow   (ps)
=================================================  ========  =========  ==========
none (run 33)                                      7         4          +47.3
A: each bank's input selects held in a 4.3 um      20        333        -35.7
strip along its pin edge for global placement
B: 3 um beside every bank pin edge kept free       90        86         +3.1
for global placement (pin-access room)
C: density cap of 30% over the channel's west      28        34         +56.9
mouth, 10 um beside the pin edge of bank
columns 1 and 3, for global placement
=================================================  ========  =========  ==========

On the netlist of ``1740659`` the same flow ended at 90, change A with its
strips kept through legalization at 254 and released after global
placement at 7, and change B at 66 (groute stage). The figure moves by
tens to hundreds of tracks with small changes of the placement, because
the router's rounds end where the mouth stays full (run 33 stops at 4
tracks after three rounds without gain, and 100 rounds in place of 50 end
the same). No change brings it to zero on both netlists, and A and B cost
setup slack. Run 33 keeps the flow's placement.

Detailed routing of run 33 starts from 4 tracks of overflow on four edges
at x = 126 um (y = 101 to 119 um), each one track over an adjusted
capacity of 21 to 28, and ends with 0 violations. The route stage accepts
exactly those 4 tracks (ROUTE_OVERFLOW_ALLOWED, 60 before). The item
stays in signoff/pending.

3 Hold and slew after the ECO
=============================

A timing run of sign-off on the first build of run 33 (``signoff run
--only slack,electrical,clocks``, not a sign-off) passed slack in both
modes at every corner, with hold at the fast corner +8.2 ps (+9.2 ps on
run 32), and failed electrical on three hold buffers over the slow
corner's slew limit::

   fail slew/func/SS: 3 pins over; worst hold26622/Y 0.3286 ns (at most 0.32),
        hold26636/Y 0.3236 ns (at most 0.32)

The flow's own extraction had read that hold at +9.7 ps: the ECO's margin
of 5 ps did not bind, and sign-off's extraction reads 1.5 ps less on the
skid registers of the pass-through stage. The ECO now aims at 12 ps of
hold, and repairs slew and capacitance with a 10% margin both before and
after its last hold repair, whose buffers the first pass does not see.
The second build of run 33 keeps every stage up to the route stage.

4 Results
=========

The flow's figures, slow setup and fast hold in the functional mode:

==========  ==========  =========  ========  ===
Stage       Setup (ps)  Hold (ps)  Overflow  DRC
==========  ==========  =========  ========  ===
CTS         +33.9       +10.0      --        --
groute      +47.3       +10.0      7         --
route       +47.0       -3.6       4         0
ECO, first  +45.7       +9.7       --        0
ECO         +38.1       +12.1      --        0
==========  ==========  =========  ========  ===

The ECO added 1,131 hold buffers, and its detailed routing ended with 0
violations. Scan-mode hold in the flow reads +12.1 ps.

The project's checks passed on the first build of run 33: banned cells
(11 files), scan shift of 16 chains of 974 to 975 flops, the four-state
reset check, the floorplan and final checks (48.5% utilization, 5.8% SLVT)
and the clock report (memory taps within 9.6 ps of their registers). They
run again beside the whole sign-off run.

5 Whole sign-off run on run 33
==============================

``make signoff SIGNOFF_FLAGS='--record -j 8'`` ran on run 33, built from a
clean build folder at commit ``c09df82`` (every stage's DEF equal to that of
the second build), from 20:07 to 22:33 UTC on 2026-12-21. It ended::

   SIGNOFF PASS xdp_encoder: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

Against run 32 (runs/signoff-run32.txt and runs/signoff-run33.txt):

=========================  ===============  ===============
Item                       Run 32           Run 33
=========================  ===============  ===============
Setup, slow, functional    +39.7 ps         +42.2 ps
Hold, fast, both modes     +9.2 ps          +11.0 ps
Port skew, clk, slow       20.8 ps          25.4 ps
Port skew, fw_clk, slow    4.8 ps           7.2 ps
IR, VDD and VSS            1.76%, 1.88%     1.74%, 1.88%
Power, workload, slow      130.9 mW         131.7 mW
Routing rules, opens,      0, 0, 0          0, 0, 0
shorts
Synthesized cells          55,607           56,093
Coverage, lines and        95.8%, 94.0%     99.5%, 99.1%
branches
Mutants, all and control   96.7%, 70.0%     96.7%, 85.0%
=========================  ===============  ===============

Hold at the fast corner moved up by 1.8 ps with the ECO's new margin. The
outline goal (die area at most 92,900 um2) passed at 92,846 um2. The
project's checks passed beside the run: banned cells (0 of 5,217,023
instances in 11 files), scan shift of 16 chains on the routed netlist, the
four-state reset check, the floorplan and final checks (48.9% utilization,
5.5% SLVT, chains of 974 to 975 flops) and the clock report (memories
within 9.7 ps of their registers). DRC passed on its draw of 194 of the
die's 968 windows, and gatesim on 24 of 24 items. Timing, power and IR are
estimates where they rest on the typical-only memory views.
