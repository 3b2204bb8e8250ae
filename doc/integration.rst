.. ===========================================================================
.. integration.rst
.. Hand-off datasheet of xdp_encoder for chip integration
.. ===========================================================================

=======================
xdp_encoder integration
=======================

1 Design
========

``xdp_encoder`` is the cross-die parity encoder of the SSD controller. It
passes the host write stream to the flash channel fabric three cycles late,
accumulates the parity units of each stripe in eight SRAM banks, sends them
out on a parity port when a stripe is closed, and spills open stripes to DRAM
over a 256-bit AXI4 master. The block is laid out flat on ASAP7 at 1066.7 MHz
with 16 SRAM macros (eight fakeram7_256x256, six fakeram7_64x256 and two
fakeram_32x46). Its outline is 430.92 x 215.46 um, a die area of 92,846 um2
around a core of 422.28 x 211.14 um. The figures below come from layout run
33 and its whole sign-off run at commit ``c09df82``, which ended with SIGNOFF
PASS, unless another source is named.

2 Views
=======

2.1 Files
---------

``make views`` writes the views listed below from the routed database to
``build/xdp_encoder/views/``. Those marked as committed are also kept in
``views/``, and sign-off's rebuilt check compares them with the ones just
built.

=====================  =========  ============================================
File                   Committed  Contents
=====================  =========  ============================================
xdp_encoder.lef        yes        LEF abstract
xdp_encoder_SS.lib     yes        Liberty timing model, slow corner
xdp_encoder_TT.lib     yes        Liberty timing model, typical corner
xdp_encoder_FF.lib     yes        Liberty timing model, fast corner
xdp_encoder.pins       yes        Pin order, generated from the routed DEF by
                                  ``scripts/pin_order.py``
xdp_encoder.gds        no         Layout. The memories have no layout and are
                                  black boxes, taken as their LEF.
xdp_encoder.v          no         Routed netlist without physical-only cells
                                  (fill and tap cells left out)
xdp_encoder_phys.v     no         Routed netlist with the fill and tap cells
xdp_encoder.spef       no         The flow's extraction of the routed block,
                                  one set of RC rules for all corners
xdp_encoder.sdc        no         Functional-mode constraints of the block as
                                  the top uses them, without port driving
                                  cells
=====================  =========  ============================================

Each Liberty corner is written in a separate session, because a model
written with several corners loaded carries the slow corner's
clock-to-output into the fast one and hides hold misses at the next level.
The models cover the functional mode only, with ``scan_mode`` and
``scan_en`` at 0. They are written without port driving cells, which the top
supplies, and their arcs start at the clock pins, so they include the
block's insertion delay (section 5).

2.2 Cell list
-------------

The block contains only cells of the approved list. ``scripts/cell_list.tcl``
reads the kit's installed Liberty and writes ``build/cells/approved_cells.txt``
and ``build/cells/excluded_cells.tsv``, which names each excluded cell with
the rule that removed it. The rules are listed below.

=======  ==================================================  =====
Rule     Cells removed                                       Cells
=======  ==================================================  =====
xp33     single-fin cells of one-third drive                 120
term3    AOI and OAI gates with a three-input term           80
adder    full adders and majority gates                      16
=======  ==================================================  =====

Of the 835 cells read, 687 are approved and 148 excluded, some of them by
two rules. Beside the whole sign-off run, the cell check found none of the
5,217,023 instances in the flow's 11 netlists and DEF files outside the list.

3 Pins
======

The 1,153 signal pins stand on the die edge, on M4 on the west and east
edges and on M5 on the north and south edges, on the sides that the
floorplan gives them (xdp_encoder floorplan, section 5). VDD and VSS are the
M9 straps (section 8). The groups are listed below with the stretch that
they occupy in the routed DEF of run 33, in microns from the die origin.
The pins are placed again within their stretches after global placement and
after scan stitching, so positions move between layout runs.
``views/xdp_encoder.pins`` gives the full order.

==================  ===  ===  =====  =====  ===========================
Ports               In   Out  Side   Layer  Stretch (um)
==================  ===  ===  =====  =====  ===========================
``wr_*``            137  1    West   M4     y = 77.8 to 127.9
``pt_*``            1    137  East   M4     y = 98.6 to 126.9
``pr_*``            1    134  East   M4     y = 2.2 to 95.9
``axi_*``           266  358  North  M5     x = 263.3 to 397.3
``reg_*``           46   34   South  M5     x = 0.8 to 49.7
``clk``             1    0    South  M5     x = 161.6
``fw_clk``          1    0    South  M5     x = 42.8
``fw_rst_n``        1    0    South  M5     x = 45.6
``scan_mode``       1    0    South  M5     x = 47.2
``rst_n``           1    0    South  M5     x = 47.4
``scan_en``         1    0    South  M5     x = 226.8
``scan_in``         16   0    South  M5     x = 44.1 to 409.4
``scan_out``        0    16   South  M5     x = 273.8 to 275.5
==================  ===  ===  =====  =====  ===========================

4 Port budgets
==============

4.1 Functional mode
-------------------

The budgets are counted from the mean arrival of the clock at the block's
registers, at each corner, and not from the clock pin. An input budget is
the time after that arrival by which the top must present the data at the
pin. An output budget is the time that the top may take from the pin to its
capturing register, setup included. A minimum of 0 means that an input may
change only after the mean arrival, and that the top's hold requirement at
an output is taken as 0 from the same instant. Sign-off drives the inputs
with BUFx2_ASAP7_75t_R and loads the ports with 5 fF, so the top must drive
the inputs at least as strongly and load the outputs with no more.

The functional budgets are listed below, in ps.

==============  ======  =========  =========  ==========  ==========
Ports           Clock   Input max  Input min  Output max  Output min
==============  ======  =========  =========  ==========  ==========
``wr_*``        clk     420        0          420         0
``pt_*``        clk     470        0          470         0
``pr_*``        clk     470        0          470         0
``axi_*``       clk     375        0          375         0
``reg_*``       fw_clk  1,300      0          1,300       0
``rst_n``       clk     0          0
``fw_rst_n``    fw_clk  0          0
==============  ======  =========  =========  ==========  ==========

The resets are timed only into their synchronizers (section 6). In the
functional mode the chip's test controller must hold ``scan_mode``,
``scan_en`` and ``scan_in`` at 0, because the block's constraints take them
as constant. ``scan_out`` then stays at 0 and has no budget.

4.2 Scan mode
-------------

In scan shift both clock ports run at 10 ns, and each port has a budget of
4,000 ps at most and 0 at least. ``scan_in`` is timed on ``clk`` and
``scan_out`` on both clocks. The register port and ``fw_rst_n`` are timed on
``fw_clk``, and the remaining ports other than the clocks on ``clk``.

5 Clocks
========

``clk`` is the core and AXI4 clock and the clock of the DRAM controller's
port, with a period of 937.5 ps (1066.67 MHz). ``fw_clk`` is the firmware
clock, 2.5 ns (400 MHz), and is asynchronous to ``clk``. The two domains meet
only in the register port crossing, through two-stage synchronizers inside
the block, so the top needs no phase relation between them in the functional
mode. The setup uncertainty is 30 ps on ``clk`` and 75 ps on ``fw_clk``, and
the hold uncertainty 8 ps on both. Scan shift runs both clocks at 10 ns with
30 ps and 8 ps. Cell and net delays are derated by 5% early and late, and
the memories by 10% because their timing views are typical only.

Each clock has a separate tree, and each memory's clock pin is tied into
the register tree within 20 ps of the registers around it (at most 9.7 ps).
The top balances its clocks against the block's mean insertion delay, listed
below from the whole sign-off run. Port skew is the largest distance of a
port register's clock arrival from the mean, over the 1,041 port registers
of ``clk`` and the 81 of ``fw_clk``. Its limit is 5% of the period or 30 ps,
whichever is wider.

======  ======  ================  ===============  ============
Clock   Corner  Mean arrival at   Port skew (ps)   Limit (ps)
                registers (ps)
======  ======  ================  ===============  ============
clk     SS      400.5             25.4             46.9
clk     TT      300.3             20.2             46.9
clk     FF      244.6             17.5             46.9
fw_clk  SS      172.1             7.2              125.0
fw_clk  TT      124.6             4.4              125.0
fw_clk  FF      98.0              3.3              125.0
======  ======  ================  ===============  ============

The port paths were signed off with each register at its actual arrival, so
the spread in the table is already paid inside the block. The flow's clock
report, on its own extraction, puts the mean of ``clk`` at 398.1 ps (slow)
and 242.3 ps (fast), and that of ``fw_clk`` at 171.0 and 97.3 ps.

6 Resets
========

``rst_n`` resets the core domain and the AXI4 interface, and ``fw_rst_n``
the firmware domain. Both are active low and asynchronous, and each enters a
three-stage synchronizer (``xdp_reset_sync``) that acts on its clock for
assertion and release, so the clock must run while the reset is low. The
second stage resets the registers that drive the handshake outputs, and the
third stage the rest of the domain one cycle later. The ports of a domain
see its reset two edges after the reset input is sampled low and the logic
behind them one edge later. Release follows in the same order. A reset
pulse must last at least four cycles of its clock (xdp_encoder interface,
section 7). ``rst_n`` is the AXI4 interface's ARESETn, and the DRAM
controller's port for this master must be reset with it (section 2.5 there).

The effect of each reset asserted alone is listed below (xdp_encoder
interface, sections 3, 6 and 8).

============  ==============================================================
Reset alone   Effect
============  ==============================================================
``rst_n``     Handshake outputs fall one cycle before the core logic is
              reset, so no transfer completes into logic in reset. The slots
              go to IDLE with their written bits and masks cleared, and AXI4
              bursts end at both ends. Table and bank contents stay but are
              not trusted. The registers reset to zero except ID and
              WAIT_LIMIT (16). ``reg_irq`` is low while the core domain is in
              reset. A register request that is up during the reset is
              executed once after it ends, and one acknowledged just before
              it is not executed again.
``fw_rst_n``  The register port returns to idle, and ``reg_ack`` and
              ``reg_irq`` fall. The firmware side waits four ``fw_clk``
              cycles, and then until the core has dropped its acknowledge,
              before it takes a new request. A request that the core has
              executed stays executed. The core domain is unaffected.
============  ==============================================================

Each reset pin is timed only to the first stage of its synchronizer, with
the wire bounded to 937.5 ps and no hold check. With ``scan_mode`` at 1 the
synchronizers are bypassed and the tester's resets reach the registers
directly.

7 Scan
======

All flip-flops except the six of the two reset synchronizers lie on 16
chains, 15,597 scan flops in total. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. Shift needs ``scan_mode`` and ``scan_en`` at 1 and both
clock ports driven from one 10 ns source, because one chain crosses from
``clk`` to ``fw_clk``. ``scan_en`` also holds the clock gates open.

The ASAP7 scan flops (SDFHx1 to SDFHx3) have only the inverted output QN,
which feeds the next flop's scan input. Each flop therefore inverts, and a
chain of an odd length returns its input inverted. The ``fw_clk`` flops
stand at the tail of chain 15 behind the lockup latch ``scan_lockup_15``
(DLLx1), which takes the clock of the last ``clk`` flop and is open while
that clock is low. Each chain ends in an AND gate with ``scan_en``, so
``scan_out`` is 0 whenever ``scan_en`` is 0. The chains are listed below as
traced on the routed netlist of run 33.

=========  =====  =======  =================  ==============
Chains     Flops  Inverts  Clocks             Lockup latch
=========  =====  =======  =================  ==============
0 to 12    975    yes      clk                none
13, 14     974    no       clk                none
15         974    no       clk, then fw_clk   scan_lockup_15
=========  =====  =======  =================  ==============

The shift simulation of the routed netlist passed on all 16 chains in 1,009
cycles. The Liberty models hold no scan arcs, so the top times shift against
the budgets of section 4.2 or on the routed netlist with its SPEF.

8 Power
=======

The block has no ring. Its VDD and VSS pins are the M9 straps of its grid,
on which the top lands its bumps. The grid is listed below (xdp_encoder
floorplan, section 6.1).

======  ==========  ========  =============================  ================
Layer   Direction   Width     Pitch                          Use
======  ==========  ========  =============================  ================
M1, M2  horizontal  0.018 um  0.27 um, nets alternating      rails
M5      vertical    0.120 um  10.0 um per net, VSS midway    risers
M8      horizontal  0.800 um  2.70 um per net, VSS midway    mesh
M9      vertical    2.000 um  10.0 um per net, VSS midway    straps and pins
======  ==========  ========  =============================  ================

The 42 VDD straps are centred at x = 15.82 um and then at 10 um steps up to
425.82 um, and the 41 VSS straps 5 um east of them. Each runs the height of
the core, 3 um from its neighbours. The M8 straps are centred on rails of
their net, 0.55 um apart.

The IR figure assumes a bump array of 50 um pitch in x and y for each net,
the VSS array offset by 25 um in both, so that each bump lands on a strap of
its net. The first VDD column stands on the westmost VDD strap, and the
first row lies half the leftover height (215.46 - 200 um) plus a quarter
pitch above the die origin. Each 16 um bump pad is modelled by five feed
points 4 um apart along the strap under it. ``flow/pdn.tcl`` computes them
from the outline and the straps and writes them to
``signoff/xdp_encoder.power.toml``. The bumps are listed below in microns.

=====  ==========================  ============================  =====  ======
Net    Bump columns (x)            Bump rows (y)                 Bumps  Points
=====  ==========================  ============================  =====  ======
VDD    15.82 to 415.82, 9 columns  20.23, 70.23, 120.23, 170.23  36     180
VSS    40.82 to 390.82, 8 columns  45.23, 95.23, 145.23, 195.23  32     160
=====  ==========================  ============================  =====  ======

The static drop at the slow corner, against a limit of 2% of 0.63 V
(12.6 mV) on each net, is listed below.

=====  =======  =====  ============================================
Net    Drop     Share  Worst point
=====  =======  =====  ============================================
VDD    11.0 mV  1.74%  a cell on the north edge (299.9, 213.0 um)
VSS    11.9 mV  1.88%  the lower code table (27.4, 27.0 um)
=====  =======  =====  ============================================

The analysis takes the supplies as ideal at the feed points. The drop in
the bumps, the package and the top's grid adds to the block's figure.

9 Routing over the block
========================

Signals inside the block are routed on M2 to M7, and sign-off allows no
signal above M7 and no supply above M9. M8 and M9 carry only VDD and VSS.
The LEF abstract obstructs M1 to M8 over the whole core, because the M8 mesh
leaves no track free between its straps. On M9 it holds only the straps, so
the 3 um gaps between them are the only room that the top has over the
block, away from its bump pads. Wires of the top there are not in the
block's extraction, and the top must count their coupling to the straps
itself.

The floorplan document defines no halo around the block, and the block's
figures assume none. The die includes core margins of 4.32 um on the west
and east and 2.16 um on the north and south, and the pins stand on the die
edge.

10 Margins at the boundary
==========================

The port slacks and the worst internal hold of the whole sign-off run are
listed below. The setup figures are those of the functional mode, and hold
and output hold are the same in both modes.

======================  ======  ==========  ================================
Check                   Corner  Slack (ps)  Worst path
======================  ======  ==========  ================================
Setup                   SS      +42.2       ``pt_ready`` to the pass-through
                                            skid count
Output setup            SS      +127.7      pass-through beat register to
                                            ``pt_data[27]``
Hold                    FF      +11.0       between two pass-through skid
                                            registers, scan input
Output hold             SS      +124.7      ``reg_irq``
Output hold             TT      +81.8       ``reg_irq``
Output hold             FF      +57.0       ``reg_irq``
======================  ======  ==========  ================================

The worst setup path of the block starts at ``pt_ready``, so its budget of
470 ps has only 42.2 ps to spare at the slow corner. The output hold slack
is the margin that the top can spend on skew between the block's mean clock
arrival and the top's capturing registers.

11 Exceptions the top must add
==============================

The Liberty models leave out the exceptions that the functional constraints
give with -through or -to. Those that the top must add are listed below.

The functional constraints give the exceptions below with -to. A timing
model holds only paths from and to the block's pins, so it keeps none of
them. Those that end on the reset synchronizers change what the model says
about a pin, and the top must add them again. The others lie between
registers inside the block and do not reach a pin.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Exception in the block
     - What the model holds
     - What the top must add
   * - Max delay of 937.5 ps, clock latency ignored, and no hold check, from
       ``rst_n`` and ``fw_rst_n`` to the first stage of their synchronizers
     - a setup and a hold check of ``rst_n`` on ``clk`` and of ``fw_rst_n``
       on ``fw_clk``, counted from the block's insertion delay
     - ``set_false_path -hold`` to the block's ``rst_n`` and ``fw_rst_n``,
       and a max delay on its reset wires (below)
   * - Max delay of 937.5 ps and no hold check to the first stages of the
       register port synchronizers, from the held request fields to ``clk``,
       from ``clk`` to the read-data copy, and from the scan lockup latch to
       ``fw_clk``
     - nothing (inside the block)
     - nothing
   * - Case analysis 0 on ``scan_mode``, ``scan_en`` and ``scan_in``
     - no arc on the scan ports
     - the same case analysis in the functional mode, and scan timed on the
       netlist (section 7)

The model's setup check on the resets is looser than the block's own bound,
because it subtracts the clock insertion delay: in the abstract timing
harness (section 12) it reads +505.1 ps for ``rst_n`` at SS where the flat
timing reads +148.5 ps. Inside the block the wire from ``rst_n`` to its
synchronizer takes 307.3 ps at SS, and 325.9 ps with the flop's setup, and
that of ``fw_rst_n`` 138.7 ps and 141.7 ps. The top must therefore bring a
reset edge to ``rst_n`` within 611 ps, and to ``fw_rst_n`` within 795 ps,
of the launching edge at its source, clock latency ignored
(``set_max_delay -ignore_clock_latency``), so that the whole wire stays
within one core cycle.

12 Abstract timing against flat timing
======================================

``make abstract-timing`` times the block twice at SS and FF. Flat, it
reads the routed netlist with sign-off's extraction of that corner and the
functional constraints as sign-off reads them. On the model, it builds a top
that holds only the block's Liberty model, with every pin joined to a top
port of the same name, drives and loads the ports as sign-off does, and
applies each budget of the block's constraints from the same reference
register, whose early and late clock arrivals the flat run measures. The
top's clocks are propagated into the model, which carries the block's
insertion delay. The top adds the reset's missing hold exception
(section 11) and nothing else.

The worst slack of each port group, in ps, is listed below for the model
and for flat timing, with their difference (model minus flat). The figures
come from ``make abstract-timing`` on layout run 33, with the views of
``make views`` at commit ``ffbceac`` and the extraction of the whole sign-off
run at ``c09df82``.

==========  ====  =====  ========  ========  ========  ========  ========  ========
Ports       Dir.  Check  SS model  SS flat   SS diff.  FF model  FF flat   FF diff.
==========  ====  =====  ========  ========  ========  ========  ========  ========
``wr_*``    in    setup    +157.2    +155.2      +2.0    +330.6    +330.9      -0.3
``wr_*``    in    hold      +86.4     +77.7      +8.7     +32.4     +26.6      +5.8
``wr_*``    out   setup    +122.8    +113.5      +9.3    +284.3    +270.0     +14.3
``wr_*``    out   hold     +269.5    +250.5     +19.0    +147.6    +130.0     +17.6
``pt_*``    in    setup     +37.5     +41.3      -3.8    +214.7    +217.8      -3.1
``pt_*``    in    hold     +111.2    +100.7     +10.5     +53.0     +46.8      +6.2
``pt_*``    out   setup     +96.8    +100.1      -3.3    +292.0    +279.7     +12.3
``pt_*``    out   hold     +129.5    +132.0      -2.5     +49.7     +40.0      +9.7
``pr_*``    in    setup     +84.3     +83.2      +1.1    +245.5    +248.0      -2.5
``pr_*``    in    hold     +129.5    +118.0     +11.5     +51.1     +45.1      +6.0
``pr_*``    out   setup    +106.3    +103.4      +2.9    +289.0    +276.5     +12.5
``pr_*``    out   hold     +117.7    +117.1      +0.6     +46.6     +37.0      +9.6
``axi_*``   in    setup     +79.5     +83.9      -4.4    +294.2    +297.2      -3.0
``axi_*``   in    hold      +65.4     +58.0      +7.4     +25.5     +21.3      +4.2
``axi_*``   out   setup    +168.8    +156.6     +12.2    +363.2    +347.8     +15.4
``axi_*``   out   hold     +114.4    +121.3      -6.9     +48.8     +37.1     +11.7
``reg_*``   in    setup    +541.0    +549.8      -8.8    +848.2    +851.3      -3.1
``reg_*``   in    hold      +52.1     +48.5      +3.6     +21.3     +20.1      +1.2
``reg_*``   out   setup    +906.8    +910.1      -3.3   +1023.2   +1024.2      -1.0
``reg_*``   out   hold     +114.6    +118.7      -4.1     +51.3     +56.7      -5.4
resets      in    setup    +505.1    +148.5    +356.6    +733.2    +519.5    +213.7
==========  ====  =====  ========  ========  ========  ========  ========  ========

On the data ports the model is within 8.8 ps of flat timing on the
pessimistic side and within 19.0 ps on the optimistic side. It is
optimistic on hold by up to 19.0 ps at SS and 17.6 ps at FF, on the
``wr_*`` outputs. Part of that is the extraction: the views are written
from the flow's own extraction, while flat timing reads sign-off's. With the
flow's extraction on both sides the model stays within 14.6 ps on setup and
10.0 ps on hold. The top must therefore keep 20 ps of hold margin at the
block's ports beyond what the model reports, or sign off hold on the routed
netlist with its SPEF. The reset row shows the max delay that the model
leaves out (section 11).

Sign-off's own worst port figures are +42.2 ps of input setup at
``pt_ready`` and +127.7 ps of output setup at ``pt_data[27]`` at SS, and
+57.0 ps of output hold at ``reg_irq`` at FF. The flat harness gives +41.3,
+100.1 and +37.0 ps (on ``pr_slot``) for the same checks. The difference is
the budgets' reference register: sign-off's timer and the router's each
take a register nearest the mean clock arrival, but not the same one, and
their early and late arrivals differ by up to 61 ps at SS. The budgets of
section 4 are met with either reference, and the model read against either
is at least as pessimistic as sign-off on these three checks.

13 Estimates
============

The memories are fakeram macros with typical-only Liberty views. Timing at
the slow and fast corners through the memories rests on those views with the
doubled derate, and sign-off marks the paths that touch them as estimates.
The power of the memories is only what their Liberty and the memory powers
of the block's limits state, so power and IR drop are estimates too. The
block draws 131.7 mW on the workload at the slow corner, 112.8 mW of it in
the memories. The memories have no layout and are black boxes in the GDS,
in DRC and in LVS, taken as their LEF pins.

14 What was run
===============

The source of each group of figures, and what it did not cover, is listed
below. The views and the abstract timing come from ``make views`` and
``make abstract-timing`` on layout run 33 at commit ``ffbceac``.

============  ===================================  ================================
Figures       Run                                  Not run or left out
============  ===================================  ================================
Layout        layout run 33, routed DEF (outline,  nothing left out
              pins, grid, bumps)
Timing        whole sign-off at ``c09df82``, both  one set of RC rules serves the
              modes, SS, TT and FF                 slow and fast corners
Clocks        whole sign-off, and the flow's       nothing left out
              clock report on run 33
IR drop       whole sign-off, static               dynamic drop, package, top grid
Power         whole sign-off, workload at SS       glitch power (activity from a
                                                   run without cell delays)
DRC           whole sign-off, 194 of the die's     memories, and 94,455 markers in
              968 windows                          11 rules that stock blocks break
                                                   too
LVS           whole sign-off, metal and vias       device extraction (the kit has
              traced to the cells' pins            no LVS deck), memories
Equivalence   whole sign-off                       ``scan_en`` at 1, ``scan_out``
Scan          shift simulation of the routed       capture
              netlist, 16 chains
Crossings     whole sign-off                       scan mode
Antenna       not applicable                       the kit has no antenna rules
Views         ``make views`` on run 33 at          abstract timing of the scan mode
              ``ffbceac``; abstract timing;        (the models are functional only)
              rebuilt check of the release run
              at ``008ef77`` (5 of 5), whose
              views and abstract timing equal
              these
============  ===================================  ================================

15 Release 1.1
==============

Release 1.1 is revision 2 of the design, made as a functional ECO on the
routed database of release 1.0. The sections above describe release 1.0;
what changes for the top at release 1.1 is listed here. The figures come
from the views that ``make rev2-views`` writes from the ECO database
(``views/rev2``), compared with release 1.0's committed views.

15.1 What firmware sees
-----------------------

- PENDING_LEVEL at 0x014 (read and write). Bits 2:0 give the pending-buffer
  entries reserved or in use, one cycle late. Bits 10:8 give the peak since
  the core reset or the last write to the register. The interface document
  describes it in its section on PENDING_LEVEL.
- ID reads 0x5844_5032. Its low byte, ASCII '2', is the design revision.

Nothing else in the register map, the ports or the protocols changes.

15.2 What the top sees
----------------------

- Outline, pins and pin order: unchanged. The LEF abstract's macro header,
  size and every pin equal release 1.0's, and the pin order file of the ECO
  equals ``views/xdp_encoder.pins``. The top's floorplan needs no change.
- LEF obstructions: 79,508 rectangles against 79,510. The changes are on
  M2 to M7 and on the cell layers, inside the block, where the ECO routed
  and placed. The top routes over the block as section 9 says.
- Liberty models (``views/rev2/xdp_encoder_{SS,TT,FF}.lib``): the same
  1,153 pins and 1,558 timing arcs. Area is 43,150.7 um2 against 43,013.0.
  The largest changes at SS are listed below. Every other table entry
  moves by less than 7 ps, and 743 arcs by more than 1 ps, most of them on
  ``wr_data`` (up to 4 ps) and the register port.

==============================  ===========  ===========  ==========
Arc at SS (largest entry)       Release 1.0  Release 1.1  Change
==============================  ===========  ===========  ==========
``fw_clk`` minimum period       757.5 ps     777.3 ps     +19.8 ps
``reg_req`` setup, rise         439.1 ps     457.7 ps     +18.6 ps
``reg_req`` setup, fall         382.5 ps     397.5 ps     +15.0 ps
``clk`` minimum period          890.1 ps     902.4 ps     +12.3 ps
``reg_rdata[30]`` clock to out  566.9 ps     568.3 ps     +1.4 ps
==============================  ===========  ===========  ==========

  The ``clk`` figure stays below its period of 937.5 ps, and the firmware
  clock's period is 2,500 ps. One entry of ``reg_rdata[30]``'s table moves
  by 32 ps, and its largest entry by 1.4 ps. At
  FF the arcs move by up to 13.6 ps. Input pin loads change by at most
  3.2 fF (``scan_in[2]``, 15.7 to 18.9 fF, at SS). That pin's net has the
  same pins as before, and the router rewired it beside the patch.

- Hold and clocks: the ECO added 6 flops on existing leaves of ``clk`` and
  changed no clock buffer. Port budgets count from the same registers as in
  section 4.
- Scan: the 6 new flops join existing chains, each through a delay cell
  ahead of the chain flop nearest to it. There are still 16 chains, now of
  974 to 978 flops (974 to 975 at release 1.0). Chains 4 and 5 grew by
  three flops, to 978, and since every scan flop passes its data inverted,
  they no longer invert: a tester's patterns for these two chains change.
  The other chains keep the lengths and polarity that section 7 lists. The
  scan ports and the shift procedure are unchanged.

15.3 Spare cells
----------------

.. include:: spare_cells.rst

16 Release 1.2
==============

Release 1.2 repairs release 1.1 by a second functional ECO on its routed
database (``eco/rev3``). The design revision in ID stays 2. What changes
for the top is listed here. The figures come from the views that ``make rev3-views`` writes from
the ECO database (``views/rev3``), compared with release 1.1's.

16.1 What firmware sees
-----------------------

Five faults of releases 1.0 and 1.1 are mended, and the interface document
states the outcomes (sections 4 to 8):

- a unit right behind a one-beat unit of the same column is refused with
  ``column_repeat``;
- RELEASE, OPEN and REFILL are refused while a unit of the slot is in its
  check or still draining, and the unit wins against RELEASE;
- a block waits four cycles after the last block on its banks, after any
  unit length, so a short unit damages only its own slot;
- a refill that fails drops the units taken since REFILL and puts the mask
  back to its value at REFILL, and OPEN and REFILL wait until the slot is
  quiet.

The register map, the ports and ID (0x5844_5032) are unchanged, so
firmware cannot tell release 1.2 from release 1.1 by ID.

16.2 What the top sees
----------------------

- Outline, pins and pin order: unchanged, as at release 1.1.
- LEF obstructions: 80,001 rectangles against 79,508, on M2 to M7 and on
  the cell layers, inside the block, where the ECO placed and routed.
- Liberty models (``views/rev3/xdp_encoder_{SS,TT,FF}.lib``): the same pins
  and arcs. Area is 43,264.5 um2 against 43,150.7. The ``clk`` minimum
  period at SS rises from 902.4 to 935.0 ps, 2.5 ps below its period of
  937.5 ps, because the issue path of dispatch gained a term. Every other
  entry moves by less than 4.5 ps (``wr_data[109]`` setup at SS), and at FF
  by less than 1.8 ps. ``scan_in[2]``'s load rises from 19.0 to 21.3 fF.
- Hold and clocks: the 112 new flops hang on nine new leaf buffers
  (BUFx12f, at most 24 flops each), which take the parent nets of the
  leaves beside them. No clock buffer of release 1.1 changed, and port
  budgets count from the same registers as in section 4.
- Scan: the new flops join chains 0 and 1 through delay cells, which grow
  from 975 to 991 and 1,071 flops. The chains are 974 to 1,071 flops
  long, within the 10% balance. Both grew by an even number, so their
  polarity is unchanged. A tester's patterns for these two chains change.
