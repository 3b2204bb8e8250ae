.. ===========================================================================
.. spec.rst
.. Specification of the cross-die parity encoder
.. ===========================================================================

================================
xdp_encoder specification
================================

1 Design
========

``xdp_encoder`` computes the parity units of a flash stripe while the
stripe's data units stream from the host write buffer to the flash channel
fabric. Data passes through unchanged with a fixed latency of three cycles.
Each 256-bit block of a data unit is rotated by a circulant shift and XORed
into up to four parity accumulators, which are held in eight single-port
256 x 256 banks. When firmware closes a stripe, a sequenced shift-XOR pass
solves the dual-diagonal part of the code, and the parity units are read out
on their own stream. A spill engine moves stripes between the banks and DRAM
over a 256-bit AXI4 master port, so that firmware can keep more stripes open
than the four that the banks hold.

The block is flat. Everything except the firmware side of the register port
runs on ``clk`` at 1066.67 MHz (0.9375 ns), which is one eighth of the
LPDDR5X-8533 data rate and the clock of the DRAM controller's port. The
firmware clock ``fw_clk`` (400 MHz) is asynchronous to ``clk``. Ports and
registers are specified in the interface document (xdp_encoder interface,
sections 2 and 3).

2 Code
======

2.1 Stripes and codewords
-------------------------

A stripe has n data units (1 to 28) and m parity units (1 to 4). A unit is
4 KiB, that is 128 blocks of 256 bits. Block k of every unit of a stripe
belongs to codeword k, so a stripe holds 128 interleaved codewords of
(n + m) x 256 bits. Bit i of a block is bit i of the 256-bit word formed by
its two beats, the first beat holding bits 127:0.

2.2 Circulants
--------------

The parity-check matrix H has m block rows (one for each parity unit) and
n + m block columns (the data columns, then the parity columns). Each entry
is zero or a circulant ``Q^s``, the 256 x 256 identity matrix with its ones
moved s places to the right, so that row r has its one in column
(r + s) mod 256. Applied to a block v, it gives the rotation

.. code-block:: text

   rot(v, s)[i] = v[(i + s) mod 256]        that is, v rotated right by s

A data column's entries come from its table word (interface section 3.6):
valid entry (u, s) of column d puts ``Q^s`` in row u.

2.3 Parity part
---------------

The parity columns have the following form. For m = 1, parity column 0 has
``Q^0`` in row 0. For m = 2, parity column 0 has ``Q^0`` in rows 0 and 1, and
parity column 1 has ``Q^0`` in row 1. For m = 3 and 4, parity column 0 has
``Q^b`` in rows 0 and m - 1 and ``Q^0`` in row x, and parity column j (1 to
m - 1) has ``Q^0`` in rows j - 1 and j. b and x come from the stripe's
profile register, with 1 <= x <= m - 2.

2.4 Encoding
------------

For block k, the accumulator of parity unit u is

.. code-block:: text

   acc[u][k] = XOR over data columns d with entry (u, s) of rot(data[d][k], s)

and the parity blocks follow from ``H c = 0``:

.. code-block:: text

   m = 1:    p0 = acc0
   m = 2:    p0 = acc0,  p1 = acc0 ^ acc1
   m >= 3:   p0 = acc0 ^ acc1 ^ ... ^ acc(m-1)
             p1 = acc0 ^ rot(p0, b)
             p(i+1) = acc(i) ^ p(i) ^ (i == x ? p0 : 0)     for i = 1 to m - 2

The reference model computes the parity this way and, independently, checks
every finished codeword against the full H, so an error in the solve is not
hidden by the same error in the model.

3 Data path
===========

3.1 Units
---------

The block is made of the units below. Sizes are from the first synthesis,
recorded in the run table.

==================  =====================================================
Module              Contents
==================  =====================================================
xdp_ingress         Input register, pass-through pipe, block assembly,
                    unit checks, update FIFO
xdp_pt_out          East end of the pass-through: output register and
                    buffer, placed beside the ``pt_*`` pins
xdp_dispatch        Table macros, table read and check, update
                    scheduling over the lanes, outstanding counts
xdp_lane            Two-stage 256-bit rotator, read register, XOR, result
xdp_pending         Four entries of rotated data with their own read,
                    XOR and write-back path
xdp_parity_store    Eight bank wrappers, bank arbiters, read and write
                    crossbars, background ports
xdp_close           Stripe solve: accumulator registers, rotator, XOR chain
xdp_readout         Two-macro block buffer, 256-to-128 converter, parity
                    port
xdp_spill           AXI4 master, two evict and two refill macros
xdp_regs            Register file, slot contexts, command sequencing
xdp_reg_cdc         Firmware-side port and the request/acknowledge crossing
==================  =====================================================

LANES is 2. One lane can't carry a weight-4 column at one block every two
cycles, and a third lane would serve no update, because a block takes two
beats and a column has at most four updates. The rate is one block every
max(2, ceil(w / 2)) cycles for a column of weight w, so every legal table
sustains one block every two cycles.

3.2 Bank map
------------

Accumulator ``acc[u][k]`` of slot s lies in bank ``2u + k[0]`` at row
``64 s + k[6:1]``. The four updates of a block go to four different banks,
and consecutive blocks use the other four. Background traffic for one block
index touches at most m banks.

3.3 Update pipeline
-------------------

The pipeline is timed from C0, the cycle at whose end the block's second
beat is accepted. Unit u runs on lane u mod 2 in group u div 2, so each bank
sees lane reads and write-backs at fixed offsets from C0, whatever order the
table word lists its entries in. Group A holds units 0 and 1 and group B
units 2 and 3. Every cycle below ends with the clock edge that captures its
result.

======  =============================================  =============================================
Cycle   Group A                                        Group B
======  =============================================  =============================================
C1      block at FIFO head, dispatch decision, bank    --
        grants registered
C2      bank address and enable, rotator stage 1       rotator stage 1
C3      bank read, 4-to-1 select into the lane read    bank address and enable, rotator stage 2
        register, rotator stage 2
C4      XOR into the result register                   bank read into the lane read register
C5      write-back through the write crossbar          XOR into the result register
C6      --                                             write-back through the write crossbar
======  =============================================  =============================================

The bank write of group B is captured at the end of C6, six cycles after
the block's second beat, which is the limit. Each lane reads only the four
banks of its own units (bank 2u + k[0] with u mod 2 fixed), so its read
select is 4-to-1; the pending buffer and the background ports use the full
8-to-1 select. Lane cycles are reserved for all four units of every block,
because the table word of a unit's first block is registered only at the end
of C1; the bank enable is dropped for entries that give no update.

Every block uses the four banks whose index bit 0 equals its block index bit
0, k[0]. Dispatch issues a block at least four cycles after the block issued
before it when both have the same k[0], whatever their slots, units and
lengths, so lane accesses never collide with each other or with their own
write-backs. Consecutive blocks of a unit alternate k[0], so a full-rate
stream keeps one block every two cycles. Only a malformed unit that issued an
odd number of blocks, followed by block 0 of the next unit, costs up to two
cycles, and such a unit damages only its own slot.

While a unit's written bit is clear, the update XORs the rotated data with
zero in place of the bank data. The bit is sampled when the update is
dispatched and travels with it, through the lane or the pending buffer, so a
retried update never sees a bit that was set after it left dispatch. The
bit is set once the last block of the first unit that touches the parity unit
has been dispatched. The copy is taken one cycle after issue, so that block 0
of the next unit of the slot sees the bit that the unit before it has set.

3.4 Bank arbitration
--------------------

Each bank has one access per cycle. Grants are decided one cycle ahead and
registered, so the cycle in which an address reaches a bank holds only the
address select and the wire. Lane reads and lane write-backs own their
cycles. Among the remaining requests the pending buffer's read and write-back
come first, then background requests in the order close, readout, evict,
refill.

A background request that has waited WAIT_LIMIT cycles (reset value 16)
may take a lane read's cycle. The displaced update goes to a pending entry
with its rotated data and its written-bit copy. An entry is reserved when
the displacing grant is made, from one count shared by all banks, and no
cycle grants more displacements than there are unreserved entries, so the
buffer can't overflow and ingress never stops for it. The buffer retries
its entries in turn, each through its own read register, XOR and
write-back, when its bank has a free read cycle and a free write-back
cycle. An entry therefore waits for at most three others, which keeps it
far inside the 256 cycles after which dispatch could hold a new update of
its row.

At the reset limit a background request waits only a few cycles: at most two
engines run at once (the close or readout engine, and the spill engine),
each requests at most every other cycle, and the lanes hold at most two of
every four cycles of a bank, so no update is displaced. Firmware lowers the
limit to give close, readout, eviction and refill priority over incoming
updates, for example to drain open stripes quickly. The write stream keeps
its rate of one block every two cycles at every limit.

Dispatch compares every new update with the pending entries and holds the
FIFO on a match of bank and row. Each slot counts its units in progress and
its updates that are dispatched and not yet written back, and it is quiet
when both counts are zero (interface section 4). A unit counts from the cycle
in which its first beat is checked, so a command executed in that cycle
already sees it, until its last entry has left the update FIFO, issued or
dropped. A refused unit is never counted. The blocks of a REFILLING slot wait
at the head of the FIFO. When the refill fails, the entries of the units
accepted since REFILL leave the FIFO without an update, and the slot becomes
quiet only once the last of them has gone.

From revision 2 the register block shows the buffer's level, the number of
entries that are reserved or in use (4 less the unreserved count), and the
largest level since a core reset or a clear (interface section 3.9).
Firmware reads it with DISPLACE_COUNT to judge WAIT_LIMIT. The level is
registered beside the buffer, because the register block stands about
140 um from it, so the register block sees the level of the cycle before.
In the level of a cycle, a reservation counts from the cycle after its
grant, and an entry counts up to and including the cycle in which its
write-back is granted. The peak register loads the larger of itself and
the level in every cycle, and a clear loads the level that the clear's
access sees, so every level from then on reaches the peak.

3.5 Queues
----------

The queues of the update path are sized as follows.

==========================  =======  =========================================
Queue                       Entries  Sizing
==========================  =======  =========================================
Update FIFO                 4        ``wr_ready`` falls at two entries in use,
                                     since a registered ready admits two more
Pass-through buffer         6        beats in flight when ``pt_ready`` falls,
                                     with the busy flag registered at both
                                     ends of the die
Pending buffer              4        displacements, reserved at grant
==========================  =======  =========================================

3.6 Background engines
----------------------

Each background engine has one port into the parity store. A request (bank,
row, write, data) is held until the engine sees its grant. The store decides
the grant at the end of a cycle R and captures the address and write data at
that edge. The grant output is a register, high in cycle R + 1, in which the
store ignores the request that the engine still holds. The engine presents
its next request from cycle R + 2, so one engine is served at most every
other cycle. Read data returns with a valid strobe in cycle R + 3, two cycles
after the grant is seen, in request order. A write that is granted is in the
bank before any access granted after it. No grant reaches an engine
combinationally from the lane schedule, which keeps the long dispatch and
arbitration path inside the store.

The close engine reads ``acc[0..m-1][k]`` for k = 0 to 127, computes
p0 to p(m-1) as in section 2.4 and writes them back in place. A unit whose
written bit is clear is read as zero. The readout engine then reads unit 0 to
m - 1 into its two-macro buffer, block k in macro k[0] at row k[6:1], and
sends each block as two beats on the parity port.

The spill engine evicts by reading units 0 to m - 1 into the evict macros
and writing them in 16-beat bursts, and refills by reading bursts into the
refill macros and writing them into the banks. A refill ends once the last
block that it has read is in its bank. The longest time from the last read
beat to that point is derived as follows.

- The two refill macros hold 128 blocks. A read burst is issued only while
  at most 112 blocks of the refill are in the buffer or still to arrive, so
  at most 128 blocks wait for the banks at the last read beat.
- The refill port is served at most every other cycle. Under a full-rate
  write stream it still gets that rate. The lanes hold each bank in every
  other cycle at most, at fixed offsets from C0 (section 3.3), and the two
  banks that the blocks of one refilled unit alternate between are free in
  the same cycles.
- The last block therefore reaches its bank within 2 x 128 = 256 cycles. The
  path of one block from the read beat through the buffer and the landing
  queue to the bank write, and on to the slot's change of state, takes
  8 cycles.

The refill ends at most 256 + 8 = 264 cycles after its last read beat. A
close or readout that takes the same bank cycles, and the retries of
displaced updates, add the cycles that they take.

4 Memories
==========

All sixteen macros are the kit's fakeram views behind the project's wrappers.
Their Liberty is typical only, so timing and power that rest on them are
estimates.

==============  =====  ================  ===============  =========
Use             Count  Macro             Size (um)        IR power
==============  =====  ================  ===============  =========
Parity banks    8      fakeram7_256x256  33.25 x 84.0     6 mW
Evict buffer    2      fakeram7_64x256   33.25 x 46.8     2 mW
Refill buffer   2      fakeram7_64x256   33.25 x 46.8     2 mW
Readout buffer  2      fakeram7_64x256   33.25 x 46.8     2 mW
Code tables     2      fakeram_32x46     6.08 x 11.2      0.5 mW
==============  =====  ================  ===============  =========

Every macro is on ``clk``. Its pins are on its left edge on M4. Its inputs
need 50 ps of hold at every corner, and its read data arrives 218 ps after
the clock (240 ps with the 10% derate of a typical-only view). The kit ships
no behavioural model of fakeram7_64x256, so the project supplies one with
its testbench models. The banks are never cleared. The written bits make a
new stripe independent of their contents.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The clocks are listed below.

========  =========  =========  ===========  ======================================
Clock     Period     Setup      Hold         Drives
                     margin     margin
========  =========  =========  ===========  ======================================
clk       0.9375 ns  30 ps      8 ps         core, AXI4 port, all macros
fw_clk    2.5 ns     75 ps      8 ps         firmware side of the register port
========  =========  =========  ===========  ======================================

The macros' clock pins are hung on the register tree after clock tree
synthesis, within 20 ps of the mean arrival of the registers around them.

5.2 Resets
----------

``rst_n`` resets the core domain together with the AXI4 interface, whose
ARESETn it is, so the DRAM controller's port for this master is reset with
it. ``fw_rst_n`` resets the firmware domain. Both are active low and
asynchronous to their clocks. Each passes a three-stage synchronizer
(``xdp_reset_sync``) for both assertion and release, so its clock must run
while the reset is low. The second stage resets the registers that drive the
handshake outputs (``wr_ready``, ``pt_valid``, ``pr_valid``, the AXI4 valid
and ready outputs, ``reg_ack``) and ``reg_irq``, and the third stage resets
the rest of the domain one cycle later. A domain's ports therefore see its
reset two edges after the reset input is sampled low, and the logic behind
them one edge after that. Release follows in the same order. A transfer that
completes at a port has always been taken by logic that is not yet in reset,
and the outputs seen by a neighbour change only on clock edges. A reset pulse
must last at least four cycles of its clock. Each reset pin is timed only
into the first stage of its synchronizer, within 937.5 ps and without a hold
check. In scan mode ``scan_mode`` bypasses the synchronizers, and the
tester's resets reach the registers directly. The effect of each reset alone
is given in the interface document (section 6).

5.3 Crossings
-------------

The register request crosses from ``fw_clk`` to ``clk`` and the
acknowledge back, as a four-phase handshake, each through a two-stage
``xdp_sync``. The address, write data and write flag are captured in the
firmware domain when the request is taken and held until the acknowledge has
been seen low. The read data, PENDING_LEVEL's included, is captured in the
core domain and held while the acknowledge is high. The interrupt level and
a core-in-reset flag cross to ``fw_clk`` through ``xdp_sync``.

5.4 Modes
---------

The modes are ``func`` and ``scan`` (scan shift). In ``scan`` both clock
ports are driven at 10 ns, ``scan_mode`` is 1 and bypasses the reset
synchronizers, and ``scan_en`` is 1. Every flip-flop except the reset
synchronizers is on one of 16 chains, balanced within 10%. Clock gates
(``xdp_clock_gate``) gate each register group that has an enable, with
``scan_en`` on their test enable.

6 Revisions
===========

The design revision is the low byte of ID, in ASCII. The revisions are
listed below.

========  =======  ===========================================================
Revision  Release  Change
========  =======  ===========================================================
1         1.0      First release
2         1.1      PENDING_LEVEL register (interface section 3.9) and ID
                   0x5844_5032, made as a functional ECO on the routed
                   database of release 1.0
2         1.2      Repair of the column check, RELEASE, OPEN and REFILL
                   against units in progress, the bank spacing after short
                   units and the failed refill (interface sections 4 to 8),
                   made as a functional ECO on the routed database of
                   release 1.1. The register map and ID are unchanged.
========  =======  ===========================================================
