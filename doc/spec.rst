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
of C1; the bank enable is dropped for entries that give no update. Two blocks
that use the same bank are at least four cycles apart, so lane accesses never
collide with each other or with their own write-backs.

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
FIFO on a match of bank and row. Each slot counts its updates that are
dispatched and not yet written back.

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
========  =======  ===========================================================
