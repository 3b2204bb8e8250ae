.. ===========================================================================
.. 26-scan-hold-and-taps.rst
.. Run 26, scan-mode hold, the lockup crossing and the memory taps
.. ===========================================================================

===========================================================
Run 26: scan-mode hold, the lockup crossing and memory taps
===========================================================

1 Cause
=======

A timing run of sign-off on layout run 25 reported its fast corner before
it was stopped. Functional hold was met (+9.4 ps), but:

* functional setup missed by 162 ps on one path, from the lockup latch at
  the end of the clk part of the last chain into the scan input of a
  firmware-domain flop::

     slack max setup  -0.162  u_reg_cdc.core_wdata[8]$_DFFE_PP_/SI  scan_lockup_15

  The scan input's setup check stays in the library with ``scan_en`` at 0.
  The constraints excluded the crossing only while the layout leaves
  ``scan_en`` free, so sign-off, which holds it at 0, timed it between the
  unrelated clocks.

* scan-mode hold missed at 419 endpoints, by up to 155 ps::

     slack min hold  -0.155  u_regs.event_bits[5]$_SDFF_PP0_/D   u_reg_cdc.core_wdata[5]$_DFFE_PP_/QN
     slack min hold  -0.147  u_reg_cdc.u_sync_request.stage1$_DFF_P_/D  u_reg_cdc.request_level$_DFFE_PP_/QN
     slack min hold  -0.051  u_dispatch.word_shift[2]$_DFF_P_/SI  scan_in[0]
     slack min hold  -0.049  u_core_reset.stage1_n$_DFF_P_/D  rst_n
     slack min hold  -0.016  u_fw_reset.stage1_n$_DFF_P_/D  fw_rst_n

  Nearly all are the register port's crossings between clk and fw_clk,
  timed in scan mode as one-period paths between two clocks from one
  source; the fw_clk tree is about 210 ps shorter than the clk tree. The
  rest are port paths that only the scan mode times: the scan inputs into
  the first flops of the chains and the resets into the first stages of
  their synchronizers. The layout repaired hold in functional mode only.

The project's clock report said that the refill buffers' clocks came 23.5 ps
early. Reading its code showed that on the routed stages it extracted the
wires without reading them back, so the timer saw no wires at all. With the
extraction read back, the refill buffers were 49 ps early at the slow
corner and 33 ps at the fast one. The registers around them sit behind
clock gates, and even the leaf's own output reaches the memory early.

2 Fix
=====

* Functional constraints: the lockup crossing is bounded like the other
  crossings, with a maximum delay from the latch cells into fw_clk and no
  hold check, whether or not ``scan_en`` is free.
* Scan constraints: the register port's functional crossings (first
  synchronizer stages, the held request fields, the read data copy) have no
  hold check in shift, where ``scan_en`` selects every flop's scan input.
  Their setup stays timed at the scan period, and the shift paths between
  the domains, which pass only through the lockup latch, keep both checks.
* Layout: after the tree and again in the ECO, hold is repaired in the scan
  mode as well (the layout tool keeps the scan constraints in a mode of
  their own in the same session).
* Layout: each memory tap is trimmed after the tree and again on the
  extracted wires of the routed design: its size and flavour are chosen
  for the smallest gap at both corners within a clock slew of 55 ps at the
  slow corner; where the best size is still early by more than 8 ps a
  second buffer goes between tap and memory, and before routing a late tap
  may move one level up the tree.
* Layout: the electrical limits are repaired after the hold ECO (a hold
  buffer of run 25 drove 23.7 fF against a limit of 23.0 at the fast
  corner), and hold once more.
* The clock report reads its extraction back.

3 Result
========

The figures of the two runs are compared below. The stage figures are the
layout flow's own (setup at the slow corner, hold at the fast one); the
sign-off figures are those of the whole run on run 26 (runs/signoff.rst).

=================================  ==================  ==================
Figure                             Run 25              Run 26
=================================  ==================  ==================
Route stage setup / hold           +59.1 / +3.5 ps     +31.8 / +7.7 ps
ECO setup / hold                   +59.1 / +9.8 ps     +29.3 / +9.6 ps
ECO scan-mode hold                 not repaired        +9.6 ps
Refill buffer clock gap, routed    -49.0 ps (slow)     +5.0 ps (slow)
Largest memory clock gap, routed   -49.4 ps            +7.8 ps
Overflow before routing            23                  25
Router violations                  0                   0
Design area                        43,116 um2          43,173 um2
=================================  ==================  ==================

Setup fell by about 28 ps because the refill buffers are now clocked about
50 ps later, and paths that start at their read data lose that much.

4 Overflow before routing
=========================

Detailed routing still starts from a global route that exceeds the
adjusted capacity by 20 to 25 tracks. The router reports that every such
edge still has free tracks (no edge short of tracks), and places the
tightest area at the west pin edge of bank column 1, at x = 123.1 to
125.4 um, at several heights. There the wires that cross the field over
the banks on M6, the only layer that runs east to west over a bank,
meet the vertical channel. A first build of run 26 placed the cells with
the routability-driven incremental placement as well, and left 20 tracks in
place of 25. The route stage's global route was then tried on that
placement with the changes below, each judged at global route:

=================================================  ==========
Change                                             Overflow
=================================================  ==========
none (route stage adjustments)                     20
200 congestion rounds in place of 50               20
M4 0.10, M6 0.05                                   11
M3 0.20, M4 0.05, M6 0.05                          9
all layers 0.05                                    8
M2 0.05, M3 0.15, M4 0.05, M5 0.10, M6 0.05,       4
M7 0.10
all layers 0                                       12, edges short of tracks
=================================================  ==========

None reaches zero, and lowering the held-back share on every layer only
moves the edges. The limit lies in the floorplan: over the bank field M6
carries about 2,480 crossing wires on 2,625 tracks (doc/floorplan.rst,
section 3.2), and the starting utilization of 46% fixes the height of the
horizontal channel. Neither the routability-driven placement nor any of
these changes was kept. The route stage accepts
up to 40 tracks of overflow, and the item stays open in signoff/pending.

5 Run 27: port buffers and clock slew
=====================================

The whole sign-off run on run 26 was stopped after its electrical, slack,
corners, parasitics, DRC and power checks had reported. Slack passed in
both modes at every corner. Electrical failed on one item::

   fail port_buffers: 50 ports meet logic with no buffer or pad between:
        axi_arready, axi_awready, axi_bresp[0], axi_bvalid, pr_ready and 45 more

The flow placed no port buffers of its own; the ports that had one owed it
to synthesis or repair, and remapping had taken others off. The project's
clock report, now on extracted wires, also found the port registers of clk
47.1 ps after the mean of all its registers at the slow corner, against
46.9 ps (5% of the period). The latest were the spill engine's AXI4 address
registers, ten buffers deep at the north-east corner, below a BUFx4f that
drove 23 fF at 81 ps of slew on the routed wires.

Run 27 gives every port that meets logic a BUFx4f beside its pin in the
ECO (345 ports, hold buffers counted as buffers), repairs setup once more
without taking buffers out, and upsizes the clock buffers whose slew at the
slow corner exceeds the tree's 45 ps target: 5 after the tree on estimated
wires and 16 on the routed ones. A first try with BUFx2 port buffers placed
by the tool left setup at -39.0 ps on ``axi_awready``; a BUFx4f beside the
pin and the setup repair brought it to +5.6 ps, and the clock buffers to
+37.0 ps.

=================================  ==================  ==================
Figure                             Run 26              Run 27
=================================  ==================  ==================
ECO setup / hold                   +29.3 / +9.6 ps     +37.0 / +9.7 ps
Port registers of clk from mean    47.1 ps (slow)      29.8 ps (slow)
Largest memory clock gap, routed   7.8 ps              6.1 ps
Ports on logic                     50 (sign-off)       0 by the flow's count
Overflow before routing            25                  19
Design area                        43,173 um2          43,233 um2
=================================  ==================  ==================

6 Router markers in sign-off's checker
======================================

Sign-off's routing check runs the open router's own checker on the DEF.
On run 27 that checker, run over the whole die outside sign-off with the
same grid, reports 193 markers: 74 Lef58EolKeepOut, 56 Min Width, 32 Metal
Spacing, 16 Corner Spacing and 15 Lef58SpacingEndOfLine. The layout tool's
own checker reports none on the same DEF, also with the technology LEF read
again as a rule file. One Min Width marker was traced: net ``net15756`` has
an M5 patch of 24 x 13 nm at (30.588, 19.024) um that the router wrote
beside a VIA56, whose M5 enclosure it overlaps by 12 nm; the merged shape
is 24 nm wide, the layer's minimum, so this marker is the patch judged
alone. The other kinds were not traced. Rerouting the DEF with the open
router was tried to clear them: after 17 minutes of pin access it found no
routing guides for nets that already have wires and stopped (DRT-0626).
The markers stand open in signoff/pending.
