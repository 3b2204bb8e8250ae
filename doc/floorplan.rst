.. ===========================================================================
.. floorplan.rst
.. Floorplan, pins and power grid of xdp_encoder
.. ===========================================================================

==========================
xdp_encoder floorplan
==========================

1 Design
========

``xdp_encoder`` is laid out flat on the ASAP7 PDK. The eight parity banks
form a field of two rows of four. The south row stands on the south core
edge and the north row hangs from the north edge, so the lanes and the
pending buffer have a wide horizontal channel between the rows, and the bank
selects sit in two vertical channels where the facing banks' pins meet.
Ingress and dispatch lie west of the field with the code tables in the
south-west corner. The spill buffers stand in a row along the north edge
east of the field, under the AXI4 pins, and the readout buffers stand at the
east edge beside the parity port. Signals route on M2 to M7, and M8 and M9
carry only VDD and VSS.

The floorplan script (``flow/floorplan.tcl``) finds every macro by its
master and by the unit that holds it, and computes each position from the
outline, so a change of netlist moves the field without editing the script.
The figures below are those of the netlist used in runs 12 to 14 of the
run table.

The placed layout of runs 30 and 32 is shown below, as drawn by ``make picture``.
Macros are green and pins red. Registers of lane 0 are blue, those of lane 1
orange and those of the pass-through east stage magenta. All other cells are
grey.

.. figure:: layout.png
   :width: 100%

   Placed layout of xdp_encoder

2 Outline
=========

The outline is a 2:1 rectangle with its long edges north and south. Its
size follows from a starting utilization of 46%, counted as standard-cell
area with the scan flops plus macro area, over core area. The flops are
swapped for their scan twins before the area is summed. Tap cells are not
counted.

The core height is rounded up to an even number of rows. Ten sites of
0.054 um span two rows of 0.27 um, so a core of N rows and 10 N sites is
exactly twice as wide as it is high. The die adds 4.32 um on the west and
east and 2.16 um on the north and south, which keeps the die at 2:1.

The outline figures are listed below.

=============================  =======================  ===============================
Quantity                       Value                    Source
=============================  =======================  ===============================
Standard cells, scan included  9,079.7 um2              netlist, 15,569 scan flops
Macros                         31,816.8 um2             16 LEF outlines
Core area at 46%               88,905 um2               (9,079.7 + 31,816.8) / 0.46
Core height                    211.14 um (782 rows)     sqrt(88,905 / 2), rounded up
Core width                     422.28 um (7,820 sites)  twice the height
Die                            430.92 x 215.46 um       core and margins
Utilization                    45.9%                    after rounding
=============================  =======================  ===============================

3 Macro field
=============

3.1 Banks
---------

Each bank (fakeram7_256x256, 33.25 x 84.0 um) has its pins on the left edge
on M4, read data (``rd_out``) on the lowest 36.8 um, write data above it, and
address and control at the top. Columns 0 and 1 face each other across a
vertical channel, as do columns 2 and 3, and columns 1 and 2 stand back to
back. The read data of both rows must lie next to the horizontal channel.
Because ``rd_out`` is at the low end of the edge, the north row keeps the
read data at its south end unmirrored, and the south row is mirrored about
the x axis.

The bank orientations are listed below (bank ``i`` of the sorted instance
names stands in row ``i / 4`` and column ``i % 4``).

========  ==============  ==============  ==============  ==============
Row       Column 0        Column 1        Column 2        Column 3
========  ==============  ==============  ==============  ==============
North     bank 4, MY      bank 5, R0      bank 6, MY      bank 7, R0
South     bank 0, R180    bank 1, MX      bank 2, R180    bank 3, MX
========  ==============  ==============  ==============  ==============

With unit ``u`` on lane ``u mod 2`` and accumulator ``acc[u][k]`` in bank
``2u + k[0]``, lane 0 uses banks 0, 1, 4 and 5 (columns 0 and 1) and lane 1
banks 2, 3, 6 and 7 (columns 2 and 3). Each lane therefore reads from one
half of the field, and its 4-to-1 read select pairs the banks that face each
other across a vertical channel.

3.2 Channels
------------

Over a bank only M5, M6 and M7 are free, and M6 is the only layer that
crosses a bank column from west to east. Its 15.6 tracks per micron give
2,625 tracks over the 168 um of the two rows, against about 2,480 wires of
lane buses, block data, pass-through and background buses that must cross
the field. The horizontal channel adds M2, M4 and M6, about 62 tracks per
micron, and holds the lanes and the pending buffer. With both rows on the
core edges it is 211.14 - 2 x 84.0 - 0.24 = 42.9 um high, which adds 2,660
tracks. The north row stands 0.24 um below the edge so that its base lies
on a row boundary. The floorplan script refuses a channel below 35 um.

A vertical channel receives 2 x 523 pins from each row and carries the write
data of both banks and the selected read data along its length, about 770
vertical wires per row. M3, M5 and M7 offer 64 tracks per micron, or 48
with a quarter held back for vias and pin access. Counting the local nets of
the bank selects and write-data muxes in the channel at as many tracks
again, one row's 770 wires need 2 x 770 / 48 = 32 um, and the two 2.16 um
keep-outs bring this to 36.3 um. The channels are made 40 um wide. At 25 um
the first layouts overflowed in these channels.

The field then measures 4 x 33.25 + 2 x 40 = 213 um by the full core
height. It ends at the spill row, 163 um from the east edge, which puts its
west edge 46.1 um from the core's west edge.

3.3 Buffers and tables
----------------------

The four spill buffers (fakeram7_64x256, 33.25 x 46.8 um) stand flush with
the north edge as two facing pairs, evict and refill, each across a 15 um
channel. The row is 4 x 33.25 + 2 x 15 = 163 um wide and ends at the east
edge. The field's column 3 stands back to back with the first evict buffer.

The two readout buffers stand flush with the east edge from the south
corner up, pins toward the core. The two code tables (fakeram_32x46, 6.08 x
11.2 um) are stacked 20 um from the west edge, pins toward the east, which
leaves 20 um between them and bank 0. They stand 19.44 um above the south
core edge, between the first row of VDD bumps and the first row of VSS
bumps, since on the edge their current reached VSS only from bumps 45 um to
the north (section 6.2).

Every gap between a macro and another macro or the core edge is either
narrower than a site beyond 0.08 um or at least 14 um wide, because
narrower row pieces beside a macro get no tap. Macros that stand back to
back are kept at least 0.08 um apart (0.122 um after snapping). Their
obstructions on M1 to M4 run to their edges, and wide M4 shapes need
0.072 um, so the 14 nm left by snapping alone, and 0.068 um after a first
correction, broke the metal spacing. Macro edges are snapped to the site and row grid,
which keeps them on the manufacturing grid.

The macro positions are listed below, in microns from the die origin.

=============================  =========  =========  ===========
Macro                          x          y          Orientation
=============================  =========  =========  ===========
Banks 0 and 4                  50.436     2.160      R180, MY
                                          129.060
Banks 1 and 5                  123.714    2.160      MX, R0
                                          129.060
Banks 2 and 6                  156.978    2.160      R180, MY
                                          129.060
Banks 3 and 7                  230.256    2.160      MX, R0
                                          129.060
Evict buffers 0 and 1          263.520    166.320    MY, R0
                               311.796
Refill buffers 0 and 1         345.060    166.320    MY, R0
                               393.336
Readout buffers 0 and 1        393.336    2.160      R0
                                          49.140
Code tables 0 and 1            24.320     21.600     MY
                                          32.976
=============================  =========  =========  ===========

4 Placement
===========

4.1 Keep-outs and taps
----------------------

Rows are cut 2.16 um (8 rows) around every macro, which keeps cells off the
macro pins and leaves room to escape them on M2 and M3. Tap cells
(TAPCELL_ASAP7_75t_R) are placed 25 um apart in a checkerboard, so every
cell lies well within 30 um of a tap along both of its wells. Endcaps are
the same cell.

4.2 Region
----------

Left to itself, global placement put the pass-through east stage
(``u_ingress.u_pt_out``) in the middle of the die, about 300 um from the
``pt_*`` pins that its output registers and ``pt_ready`` logic serve. It is
therefore held in a region, a 30 um strip on the east edge between the
readout buffers and the spill row, less the keep-outs. The placement script
builds the box from the macro positions.

Synthesis keeps the hierarchy only in the names of registers and clock
gates. The region therefore takes the named instances and then every
unnamed cell whose loads all lie in the region already, which brings in the
input cones of its registers. Buffers and inverters are left out, so that
the long wire from the crossing stage in the west can still be buffered
along its length. At the placement stage at least 90% of the region's
instances must lie inside its box.

Global placement treats a region as a fence, also for the cells outside
it. The lanes are therefore not held in regions, although the placer puts
them east of their own bank columns. A box in the horizontal channel left
too few tracks for the rotators and raised the global route overflow from
18,575 to between 62,000 and 102,000 (runs 05 to 07 of the run table).

5 Pins
======

Pins sit on M4 on the west and east edges and on M5 on the north and south
edges. Because the bank rows reach the north and south core edges, the only
pins over the field are the scan, clock and reset pins, which may use the
whole south edge. The sides are listed below.

==================================  ======  ====================================
Ports                               Side    Stretch of the edge
==================================  ======  ====================================
``wr_*``                            West    whole edge
``pt_*``                            East    between the readout buffers and
                                            the spill row
``pr_*``                            East    beside the readout buffers
``axi_*``                           North   over the spill row
``reg_*``                           South   west of the field
``scan_*``, clocks and resets       South   whole edge
==================================  ======  ====================================

The AXI4 port has 624 pins, which over the 167 um from the first evict
buffer to the east corner is one pin every 0.27 um, or one in five or six
M5 tracks. The 138 pass-through pins share 70.4 um, one in ten M4 tracks.
The stretches are kept in the database, so that the pins are placed again
within them after global placement and after scan stitching.

6 Power grid
============

6.1 Structure
-------------

The grid has five layers. The rails and straps are listed below.

=====  ==========  ========  ============================  ============================
Layer  Direction   Width     Pitch                         Use
=====  ==========  ========  ============================  ============================
M1     horizontal  0.018 um  0.27 um, alternating nets     rails
M2     horizontal  0.018 um  0.27 um, alternating nets     rails, over M1
M5     vertical    0.120 um  10.0 um per net, VSS midway   rails and memories to mesh
M5     vertical    0.120 um  0.5 um per net, VSS midway    over the code tables only
M8     horizontal  0.800 um  2.70 um per net, VSS midway   mesh
M9     vertical    2.000 um  10.0 um per net, VSS midway   straps, bump landing
=====  ==========  ========  ============================  ============================

Each M5 strap takes a via stack from every M2 rail of its net that it
crosses. The stack has one cut on each of V2, V3 and V4, and its pads on M3
and M4 are kept to the minimum width and set on the routing tracks, so each
pad takes a single M4 track. Where an M5 strap crosses an M8 strap of its
net, every 2.7 um, a stack of single-cut pads on M6 and M7 joins them. The
memories' M4 supply bars join the M5 straps that cross them through V4
alone. The V7 arrays of these stacks hold up to ten cuts under the 0.8 um
M8 straps, and the grid builder gives them no M7 enclosure; before
routing, each gets an M7 pad of its width that runs 11 nm past its end
cuts (V7.M7.EN.1, record of runs 28 to 32, section 4). M8 meets M9 with vias at a cut pitch of 0.114 um, because closer
cuts break the kit's spacing.

The first grid took every rail straight up to M9. Its stacks stood every
0.54 um under each M9 strap, and the grid builder widened their M6 to M8
pads to the 1.6 um of the strap. Over the banks, where M6 is the only
layer that crosses a column, the strap columns lost most of their M6
tracks, and the global route overflowed along them (runs 14 to 17 of the
run table). With the M5 straps the stacks that pass M6 are five times
fewer.

M8 runs parallel to the rails, each strap centered on a rail of its own
net. M8 and M9 carry only the supplies and are as wide as the kit allows at
their pitch: M9 at its maximum width of 2 um, and M8 at 0.8 um, whose
0.55 um to the straps of the other net keeps the 0.5 um that the wide
class of the spacing table asks. Layout run 27 had 0.3 um on M8 and 1.6 um
on M9.

The code tables draw 5.5 mA each inside their 6.08 um width. They have
M5 straps of their own, a pair every 0.5 um, so that about 36 stacks of
each net join a table's M4 supply bars to the M8 mesh; on run 27 a single
riser of each net crossed a table and its four stacks dropped 38 mV
(record of runs 28 to 32).

6.2 Static drop
---------------

The block is fed from a bump array on its M9 straps, one bump of each net
every 50 um in both directions, the VSS array offset by 25 um in x and y.
VDD straps lie on a 10 um pitch with VSS midway, so every bump lands on a
strap of its own net. The drop target is 2% of 0.63 V (12.6 mV) on each
net at the slow corner.

The estimate below takes a load of 2.2 W/mm2 (about 200 mW over the core,
of which 110 mW is SRAM power), that is 3.5 uA/um2 at 0.63 V, and a sheet
resistance of 0.4 ohm for M8 and M9. A rail stack feeds 10 um of one row
(9.5 uA), and a stack from M5 to M8 takes the current of five rails
(48 uA).

===================================  ==================================  ========
Part of the path                     Model                               Drop
===================================  ==================================  ========
Rail between stacks (10 um)          M1 and M2 in parallel, 28 ohm/um    0.7 mV
Stack from M2 to M5                  one cut each on V2 to V4, 46 ohm    0.4 mV
M5 strap to the mesh (1.35 um)       3.9 ohm/um                          0.1 mV
Stack from M5 to M8                  V5 to V7, 16 ohm                    0.8 mV
M8 mesh, bump column to midline      3.6 ohm per square over 25 um       3.9 mV
M9 strap, bump to midline            2.5 ohm per square over 25 um       2.7 mV
Total                                                                    8.6 mV
===================================  ==================================  ========

The total is 1.4% of the supply. The figure is an estimate, and the
sign-off IR analysis with the bump feed points is the measure: on layout
runs 30 and 32 it found 11.1 mV (1.76%) on VDD, at a cell on the north
edge, and 11.8 mV (1.88%) on VSS, at the lower code table (record of runs
28 to 32; whole sign-off run of run 32).
The model above leaves out the memories' own current, which the tables
concentrate.

6.3 Feed points
---------------

The power grid script writes the feed points for the IR analysis to
``signoff/xdp_encoder.power.toml``, which the sign-off configuration
includes. It holds a ``[power.sources]`` table with one list for each net.
Each bump gives five points on the M9 strap under it, 4 um apart across the
16 um of its pad, as ``["M9", x, y]`` in microns. The file is committed and
changes only when the outline or the straps do.

7 Clock tree
============

7.1 Trees
---------

Both clocks get a tree of their own, built from the LVT buffers BUFx4f,
BUFx6f, BUFx8 and BUFx12f with BUFx12f at the root. The tree builder spends
skew on timing unless it is bounded, so skew is held to 30 ps and the slew
at the register pins is aimed at 45 ps at the slow corner, against the
60 ps that applies at the typical corner. Clock wires are estimated as M5
(19 ohm/um), because the platform's default of 51 ohm/um belongs to the
lower layers and lengthened the first trees.

The memories are taken off the clock before the tree is built, because the
tree builder otherwise puts them on a tree of their own that arrives far
from the registers that feed and read them. Afterwards each memory gets a
buffer beside its clock pin. The buffer is fed from the net that the leaf
buffer of most registers near the pin drives, or from a net up to three
levels above it, and its size is chosen from the tree's buffers. The feed and size
that bring the memory nearest the mean arrival of those registers at both
corners are kept. The registers near a pin are those within 30 um, the
radius doubling until at least 16 are found. Where every register near a
pin sits behind a clock gate, the three nearest ungated buffers of the
memory's own clock stand in for the leaf. Buffers of the ``fw_clk`` tree
can lie nearer to bank 4 and must never feed it.

7.2 Targets
-----------

The clock targets are listed below. ``scripts/clock_report.tcl`` measures
them (``make clock-report CLOCK_STAGE=cts``, ``groute`` or ``route``) and
fails on a miss.

=========================================  ===================================
Quantity                                   Limit, at each corner
=========================================  ===================================
Registers on the paths of the data ports   within 5% of the period or 30 ps
                                           of the clock's mean arrival,
                                           whichever is wider
Memory clock pin                           within 20 ps of the mean arrival
                                           of the registers near its pin
=========================================  ===================================

7.3 Repair after the tree
-------------------------

The port budgets count from the mean clock arrival at the registers, which
is known only once the tree stands, so the constraints are read again
before repair. Setup is repaired at the slow corner with a 20 ps margin and
hold at the fast corner with a 10 ps margin. Both corners carry the
memories' typical view, whose inputs ask 50 ps of hold. The router's own
buffering against crosstalk is turned off, since no limit of the block asks
for it (``tools/README.rst``).

8 Routing
=========

8.1 Global route
----------------

Global routing holds back a share of each layer's tracks for the detailed
router. The routing stages hold back less on the horizontal layers than
placement does, because the pads of the rail stacks are counted as
blockages already. The shares are listed below.

=====  =========  =======
Layer  Placement  Routing
=====  =========  =======
M2     0.25       0.10
M3     0.25       0.25
M4     0.25       0.15
M5     0.15       0.15
M6     0.15       0.10
M7     0.15       0.15
=====  =========  =======

Setup and hold are repaired again on the global routes, and the routes
are updated around the changed cells. Detailed routing starts from a new
global route of the repaired placement, and only where that route has no
overflow. A run that accepts some names the number it accepts
(``ROUTE_OVERFLOW_ALLOWED``), and its record says why.

8.2 Memory pins
---------------

Every signal pin of the three memories lies on M4 at 0.012 um above a
multiple of the 0.048 um track pitch, in the memory's own frame. A memory
placed on the row grid can put its pins between the M4 tracks, and the
router then finds no way into them. The floorplan script therefore lifts
each memory by less than one pitch until its pins stand on the tracks. The
banks of the south row stand 0.024 um above the core edge and those of the
north row 0.012 um above the row grid.

8.3 Detailed route and fill
---------------------------

Signals are routed on M2 to M7, and M8 and M9 carry only VDD and VSS.
ASAP7 has no antenna rules, so the antenna check cannot find a fault. After
routing every row is filled with FILLER and FILLERxp5 cells, the taps are
kept, and the supply pins are connected again. The routed database and DEF
are written before parasitics are extracted, since extraction drops the
router's patches.

The final views are written by ``make finish`` to
``build/xdp_encoder/final``: the routed DEF, the netlist without fill and
taps, and the GDS. The GDS is streamed by KLayout with the platform's layer
map, with the standard cells kept as instances and filled from the kit's
cell GDS. The memories have no GDS and stay empty, as black boxes.

9 Flow
======

The layout is built by ``make`` in stages. Each stage writes its database
and DEF under ``build/xdp_encoder/STAGE`` and runs again only when the
content of its inputs changes. The stages and the checks are listed below.

===================  ==========================================================
Target               Result
===================  ==========================================================
floorplan            outline, memories, taps, pins and scan flops
pdn                  power grid and ``signoff/xdp_encoder.power.toml``
place                placement, scan chains, setup repair
cts                  clock trees, memory taps, setup and hold repair
groute               global route and repair on its wires
route                detailed route, antenna check, fill, routed netlist
eco                  hold repair on extracted wires, routed again; with
                     ``ECO_PARASITICS`` on sign-off's parasitics of the
                     route stage
finish               DEF, netlist and GDS in ``build/xdp_encoder/final``
picture              pictures of the placed, globally routed and final
                     layout, and ``doc/layout.png``
check-floorplan      floorplan and placed design held to the targets
check-final          routed design held to the same targets and the SLVT
                     share (35% of instances at most)
check-layout-cells   every netlist and DEF of the flow against the cell list
clock-report         clock targets of section 7.2 (``CLOCK_STAGE``)
signoff              the whole sign-off run in the background, with the
                     project's checks beside it
===================  ==========================================================
