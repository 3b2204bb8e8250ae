.. ===========================================================================
.. interface.rst
.. Ports, registers and commands of xdp_encoder
.. ===========================================================================

==============================
xdp_encoder interface
==============================

1 Conventions
=============

Every port except the register port is synchronous to ``clk``. The register
port (``reg_*``) is synchronous to ``fw_clk``. A valid/ready transfer takes
place at a rising edge at which both valid and ready are high. A source holds
valid and every field stable until the transfer. Bit 0 of a bus is its least
significant bit. A 256-bit block is sent as two 128-bit beats, bits 127:0
first.

2 Ports
=======

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed below.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
clk           in   1      Core and AXI4 clock, 1066.67 MHz (0.9375 ns)
rst_n         in   1      Core and AXI4 reset, active low, asynchronous to ``clk``
fw_clk        in   1      Firmware clock, 400 MHz, asynchronous to ``clk``
fw_rst_n      in   1      Firmware-domain reset, active low, asynchronous
scan_mode     in   1      1 in scan test, bypasses the reset synchronizers
scan_en       in   1      Scan shift enable, also the test enable of every clock gate
scan_in       in   16     Scan chain inputs
scan_out      out  16     Scan chain outputs
============  ===  =====  ==========================================================

2.2 Write stream in
-------------------

The write stream carries data units from the host write buffer. A data unit
is 256 consecutive beats of one column of one stripe. Units are never
interleaved. ``wr_slot`` and ``wr_column`` are taken from the first beat of a
unit, and the unit ends at the beat with ``wr_last`` high.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
wr_valid      in   1      Beat valid
wr_ready      out  1      Beat accepted when high with ``wr_valid``, registered
wr_data       in   128    Beat data
wr_last       in   1      Last beat of the unit (beat 255)
wr_slot       in   2      Stripe slot of the unit
wr_column     in   5      Data column of the unit in its stripe (0 to 27)
============  ===  =====  ==========================================================

2.3 Pass-through out
--------------------

Every accepted beat leaves on the pass-through port unchanged, with its own
``last``, ``slot`` and ``column``, whatever happens to its parity updates.
Only a core reset loses beats (section 6).

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
pt_valid      out  1      Beat valid, registered
pt_ready      in   1      Channel fabric accepts the beat
pt_data       out  128    ``wr_data`` of the beat
pt_last       out  1      ``wr_last`` of the beat
pt_slot       out  2      ``wr_slot`` of the beat
pt_column     out  5      ``wr_column`` of the beat
============  ===  =====  ==========================================================

A beat accepted at clock edge t is driven on ``pt_*`` from edge t + 3
(L = 3) whenever the pass-through buffer is empty, which it is while
``pt_ready`` stays high. When ``pt_ready`` is low with ``pt_valid`` high, the
presented beat holds, ``wr_ready`` falls and the beats in flight collect in
the pass-through buffer. The buffer holds six beats. ``wr_ready`` rises again
once it has drained, while beats of the three pipeline stages may still be
on their way into it. No beat is dropped, duplicated or reordered.
Update-path stalls, bank conflicts and spills never change L.

2.4 Parity out
--------------

The parity port carries the solved parity units of a closed stripe, unit 0
first. A unit is 256 beats, beat 2k holding bits 127:0 of block k and beat
2k + 1 bits 255:128.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
pr_valid      out  1      Beat valid, registered
pr_ready      in   1      Channel fabric accepts the beat
pr_data       out  128    Parity beat
pr_last       out  1      Beat 255 of the parity unit
pr_slot       out  2      Slot of the stripe
pr_unit       out  2      Parity unit index (0 to m - 1)
============  ===  =====  ==========================================================

2.5 AXI4 master
---------------

The AXI4 port spills parity units to DRAM and refills them. It is a subset of
AXI4 with one ID. The signals that it leaves out take the default values of
the AMBA AXI4 specification at the interconnect: AxSIZE is 32 bytes (5),
AxBURST is INCR, WSTRB is all ones, AxCACHE, AxPROT, AxLOCK and AxQOS are 0.
Every burst is 16 beats (``axi_awlen`` and ``axi_arlen`` are 15) of 512
bytes, aligned to 512 bytes, so no burst crosses a 4 KiB boundary. ``rst_n``
is the interface's ARESETn, and the DRAM controller's port for this master is
reset with it.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
axi_awvalid   out  1      Write address valid
axi_awready   in   1      Write address ready
axi_awaddr    out  40     Write burst byte address
axi_awlen     out  8      Burst length minus one, always 15
axi_wvalid    out  1      Write data valid
axi_wready    in   1      Write data ready
axi_wdata     out  256    Write data, one block
axi_wlast     out  1      Last beat of the burst
axi_bvalid    in   1      Write response valid
axi_bready    out  1      Write response ready
axi_bresp     in   2      Write response, OKAY is 0
axi_arvalid   out  1      Read address valid
axi_arready   in   1      Read address ready
axi_araddr    out  40     Read burst byte address
axi_arlen     out  8      Burst length minus one, always 15
axi_rvalid    in   1      Read data valid
axi_rready    out  1      Read data ready
axi_rdata     in   256    Read data, one block
axi_rresp     in   2      Read response, OKAY is 0
axi_rlast     in   1      Last beat of the burst
============  ===  =====  ==========================================================

Write bursts are issued in address order, and write data follows the order
of the addresses. Up to four write bursts and four read bursts may be
outstanding. The slave may return read bursts in order only (one ID).

2.6 Register port
-----------------

The register port is a four-phase request/acknowledge handshake on
``fw_clk``. Firmware raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable. The block completes the access and raises ``reg_ack``,
with ``reg_rdata`` stable for a read. Firmware then drops ``reg_req``, and the
block drops ``reg_ack``. ``reg_we``, ``reg_addr`` and ``reg_wdata`` must stay
stable while ``reg_req`` is high, and ``reg_rdata`` stays stable while
``reg_ack`` is high. Firmware raises ``reg_req`` again only after it has seen
``reg_ack`` low.

============  ===  =====  ==========================================================
Port          Dir  Width  Description
============  ===  =====  ==========================================================
reg_req       in   1      Access request
reg_ack       out  1      Access complete, registered
reg_we        in   1      1 for a write
reg_addr      in   12     Byte address, bits 1:0 ignored
reg_wdata     in   32     Write data
reg_rdata     out  32     Read data, valid while ``reg_ack`` is high after a read
reg_irq       out  1      Interrupt, high while any enabled event bit is set
============  ===  =====  ==========================================================

``reg_ack`` rises at most 7 ``fw_clk`` cycles and 12 ``clk`` cycles (28.75 ns)
after ``reg_req``. The bound includes the wait for the crossing to finish the
access before, when ``reg_req`` rises as soon as ``reg_ack`` has fallen. A
write to TABLE_CTRL takes 3 ``clk`` cycles more, and longer when it has to
wait for a table cycle in which no unit's table word is read. The bound
does not cover an access during which the core domain is reset (section 8).

3 Registers
===========

3.1 Map
-------

The registers are listed below. Addresses that are not listed read as zero,
and writes to them complete with no effect. Reserved bits read as zero.

=======  ===============  ======  ===================================================
Address  Name             Access  Description
=======  ===============  ======  ===================================================
0x000    ID               RO      0x5844_5032 (0x5844_5031 at revision 1)
0x004    STATUS           RO      Engine and table state
0x008    EVENT            W1C     Completion and error events
0x00C    IRQ_ENABLE       RW      Enables of the EVENT bits on ``reg_irq``
0x010    COMMAND          WO      Slot command, reads as zero
0x014    PENDING_LEVEL    RW      Pending-buffer level and peak (revision 2)
0x018    SPILL_ADDR_LO    RW      Spill address bits 31:12 in bits 31:12
0x01C    SPILL_ADDR_HI    RW      Spill address bits 39:32 in bits 7:0
0x020    PROFILE0         RW      Profile 0 parity structure
0x024    PROFILE1         RW      Profile 1 parity structure
0x028    WAIT_LIMIT       RW      Background wait limit of the bank arbiters
0x02C    DISPLACE_COUNT   RW      Updates moved to the pending buffer
0x030    TABLE_DATA_LO    RW      Table word bits 31:0
0x034    TABLE_DATA_HI    RW      Table word bits 45:32 in bits 13:0
0x038    TABLE_CTRL       WO      Table write or read, reads as zero
0x040    SLOT0_CFG        RW      Slot 0 profile, n and m
0x044    SLOT0_MASK       RW      Slot 0 received-column mask
0x048    SLOT0_STATUS     RO      Slot 0 state
0x04C    SLOT0_ERROR      W1C     Slot 0 error bits
0x050    SLOT1_*                  Slot 1, as slot 0
0x060    SLOT2_*                  Slot 2, as slot 0
0x070    SLOT3_*                  Slot 3, as slot 0
=======  ===============  ======  ===================================================

Every register resets to zero on a core reset, except ID and WAIT_LIMIT.
The low byte of ID is the design revision in ASCII ('1' at release 1.0, '2'
from release 1.1). At revision 1, address 0x014 is unlisted and reads zero.

3.2 STATUS
----------

=====  =============  =======================================================
Bits   Field          Description
=====  =============  =======================================================
0      close_busy     The close engine is solving or reading out a stripe
1      spill_busy     The spill engine is evicting or refilling a stripe
31:2   reserved
=====  =============  =======================================================

3.3 EVENT and IRQ_ENABLE
------------------------

An event bit is set by the hardware and cleared by writing 1 to it. When the
hardware sets a bit in the same cycle as firmware clears it, the bit stays
set. ``reg_irq`` is high while ``EVENT & IRQ_ENABLE`` is not zero, and is low
while the core domain is in reset. It follows a change of
``EVENT & IRQ_ENABLE`` within two ``clk`` cycles and four ``fw_clk`` cycles.

=====  ==============  ======================================================
Bits   Field           Set when
=====  ==============  ======================================================
3:0    close_done      Bit s: slot s has been closed and read out
7:4    evict_done      Bit 4 + s: eviction of slot s has ended, good or not
11:8   refill_done     Bit 8 + s: refill of slot s has ended, good or not
15:12  slot_error      Bit 12 + s: the hardware set a bit of SLOTs_ERROR,
                       also one that was already set
16     cmd_refused     A command or SLOTs_MASK write was refused
17     table_refused   A table write or PROFILE write was refused
31:18  reserved
=====  ==============  ======================================================

3.4 COMMAND
-----------

=====  ========  =============================================================
Bits   Field     Description
=====  ========  =============================================================
2:0    op        1 OPEN, 2 CLOSE, 3 EVICT, 4 REFILL, 5 RELEASE; others refused
5:4    slot      Slot of the command
31:6   reserved
=====  ========  =============================================================

The commands are described in section 4. A refused command changes nothing
but sets ``cmd_refused``.

3.5 PROFILEp
------------

=====  ========  =============================================================
Bits   Field     Description
=====  ========  =============================================================
7:0    b         Shift of parity column 0 in rows 0 and m - 1 (m of 3 or 4)
9:8    x         Row of the unshifted entry of parity column 0 (1 to m - 2)
31:10  reserved
=====  ========  =============================================================

A write to PROFILEp while a slot that uses profile p is not IDLE is refused,
leaves the register unchanged and sets ``table_refused``.

3.6 Code tables
---------------

Each profile has a table of 32 words of 46 bits, one word for each data
column. Word bits 43:0 hold four entries of 11 bits; entry e occupies bits
11e + 10 to 11e. Bit 44 is the even parity of bits 21:0 and bit 45 the even
parity of bits 43:22, so that each half with its parity bit has an even
number of ones. The hardware computes both parity bits on a write.

=============  ========  ====================================================
Entry bits     Field     Description
=============  ========  ====================================================
10             valid     Entry in use
9:8            unit      Parity unit u
7:0            shift     Circulant shift s
=============  ========  ====================================================

TABLE_CTRL starts one table access with the data in TABLE_DATA_LO and
TABLE_DATA_HI.

=====  ============  =========================================================
Bits   Field         Description
=====  ============  =========================================================
4:0    column        Table word (data column)
8      profile       Table of profile 0 or 1
12     read          0 writes the word, 1 reads it into TABLE_DATA_LO and _HI
16     flip_parity   Write both parity bits inverted (test of the error path)
31:17  reserved
=====  ============  =========================================================

A write of a word with two valid entries that name the same unit, or a write
to the table of a profile that a slot not IDLE uses, is refused: nothing is
written and ``table_refused`` is set. A read returns all 46 bits, parity
included, in TABLE_DATA_LO and TABLE_DATA_HI bits 13:0. The register access
that writes TABLE_CTRL is acknowledged after the table access is done.

3.7 SLOTs_CFG, SLOTs_MASK, SLOTs_STATUS, SLOTs_ERROR
----------------------------------------------------

SLOTs_CFG holds the geometry that OPEN and REFILL take into the slot. Writing
it at any time is allowed and changes nothing until the next OPEN or REFILL.

=====  ========  =============================================================
Bits   Field     Description
=====  ========  =============================================================
0      profile   Code profile 0 or 1
12:8   n         Data unit count, 1 to 28
18:16  m         Parity unit count, 1 to 4
=====  ========  =============================================================

SLOTs_MASK bits 27:0 read the slot's received-column mask, bit d for column
d. OPEN clears it, a unit that is accepted sets its column's bit, and EVICT
leaves it as it was, so firmware can read it after an eviction. A write loads
the mask into the slot and is allowed only while the slot is IDLE or FAILED;
otherwise it is refused and sets ``cmd_refused``. A refill keeps the mask
that stands in the slot, so firmware writes the mask it read at eviction
before it issues REFILL.

A slot that goes to IDLE by a close, an eviction or RELEASE keeps its mask
and written bits until the next OPEN, REFILL or mask write.

SLOTs_STATUS:

=====  ============  =========================================================
Bits   Field         Description
=====  ============  =========================================================
2:0    state         0 IDLE, 1 OPEN, 2 CLOSING, 3 EVICTING, 4 REFILLING, 5 FAILED
7:4    written       Written bit of each parity unit
8      stopping      1 while the slot is CLOSING or EVICTING, new units are
                     refused
9      damaged       A malformed unit was received since OPEN
31:10  reserved
=====  ============  =========================================================

SLOTs_ERROR (write 1 to clear):

=====  ===============  ======================================================
Bits   Field            Set when
=====  ===============  ======================================================
0      not_open         A unit arrived for the slot while it accepted none
1      column_range     A unit's column was n or more
2      column_repeat    A unit's column was already in the mask
3      table_parity     A table word read for a unit failed its parity check
4      unit_length      A unit ended on a beat other than 255, or ran past it
5      spill            An AXI4 response other than OKAY during EVICT or REFILL
6      close_refused    CLOSE was refused because of the mask or damage
31:7   reserved
=====  ===============  ======================================================

3.8 WAIT_LIMIT and DISPLACE_COUNT
---------------------------------

WAIT_LIMIT sets how many cycles a background request (close, readout,
eviction or refill) waits for a free cycle of its bank before it may take a
lane read's cycle (section 6). DISPLACE_COUNT counts the updates that such
grants have moved to the pending buffer.

==============  =====  ========  ==========================================
Register        Bits   Field     Description
==============  =====  ========  ==========================================
WAIT_LIMIT      4:0    limit     1 to 16 cycles, reset value 16
WAIT_LIMIT      31:5   reserved
DISPLACE_COUNT  15:0   count     Updates moved to the pending buffer since
                                 reset or the last write, held at 0xFFFF
DISPLACE_COUNT  31:16  reserved
==============  =====  ========  ==========================================

Only bits 4:0 of a write to WAIT_LIMIT are decoded. A value of 1 to 16 is
taken (a write of 0x21 sets the limit to 1), and a value of 0 or of 17 to
31 leaves the register unchanged. The arbiters use a new limit from the
second cycle after the write, also for requests that are already waiting.
A grant that displaces a lane read for which the table word gives no update
moves nothing, and is not counted. A write of any value to DISPLACE_COUNT
clears it, and the updates taken in the cycle of the write are counted
after the clear.

The write stream keeps its rate at every limit, because a displacement is
granted only while a pending entry is free and the buffer retries its
entries in turn. A displaced update does not add bank work: its read and
write-back move to later free cycles of its bank, and its lane write-back
cycle stays unused. A lower limit shortens the wait of background requests
under a full-rate stream. It does not raise their total rate, because the
buffer's retries take free cycles ahead of them. The buffer retries one
entry at a time, at least six cycles each, so a slot becomes quiet only
once its entries are written back.

3.9 PENDING_LEVEL (from revision 2)
-----------------------------------

PENDING_LEVEL shows how full the pending buffer is (specification section
3.4). A peak of 4 means that background requests found the buffer full, so
that further displacements had to wait.

=====  ========  =============================================================
Bits   Field     Description
=====  ========  =============================================================
2:0    level     Entries reserved or in use, 0 to 4, in the cycle before the
                 one in which the access is executed
7:3    reserved
10:8   peak      Largest level since the core reset or the last write,
                 including the level that the read shows
31:11  reserved
=====  ========  =============================================================

The level of a cycle counts the reservations granted before that cycle and
the entries whose write-back has not been granted before it. A write of any
data sets the peak to the level that its access sees, the level of the
cycle before the one in which the write is executed. Every later level then
enters the peak, so a reservation granted or an entry written back in the
cycle of the write is never lost from it. A read never shows a peak below
its level. A core reset clears the level and the peak, and a firmware reset
alone changes neither.

4 Commands and slot states
==========================

A slot is in one of the states IDLE, OPEN, CLOSING, EVICTING, REFILLING and
FAILED. A core reset puts every slot in IDLE and clears its mask, written
bits, stopping and damaged flags.

The commands and their effect are listed below.

=======  ===============  ===================================================
Command  Accepted in      Effect
=======  ===============  ===================================================
OPEN     IDLE, FAILED     Takes profile, n and m from SLOTs_CFG, clears the
                          mask, written bits and damaged flag, goes to OPEN.
                          Refused if n is not 1 to 28, if m is not 1 to 4
                          or if the slot is not quiet.
CLOSE    OPEN             Refused, with ``close_refused``, unless all n
                          columns are in the mask and the slot is not
                          damaged. Goes to CLOSING and sets stopping at
                          once, waits until the slot is quiet, solves the
                          parity part, sends units 0 to m - 1 on the parity
                          port and goes to IDLE with ``close_done``.
EVICT    OPEN             Goes to EVICTING and sets stopping at once, waits
                          until the slot is quiet, writes units 0 to m - 1
                          to DRAM and goes to IDLE with ``evict_done``. On
                          an error response it still issues every burst of
                          the job, then goes back to OPEN with its parity,
                          sets ``spill`` and ``evict_done``.
REFILL   IDLE, FAILED     Takes profile, n and m from SLOTs_CFG, keeps the
                          mask, goes to REFILLING and reads units 0 to m - 1
                          from DRAM into the banks. It ends once the last
                          block read is in the banks, at most 264 cycles
                          after the last read beat while no close, readout
                          or pending update competes for its banks
                          (specification, section 3.6). It then sets all
                          written bits and goes to OPEN with
                          ``refill_done``. On an error response it goes to
                          FAILED, sets ``spill`` and ``refill_done``
                          (section 8). Refused as OPEN is.
RELEASE  OPEN, FAILED     Goes to IDLE. Refused unless the slot is quiet.
=======  ===============  ===================================================

A slot is quiet when no accepted unit of it is in progress and no update of
it has been dispatched but not written back. A unit is in progress from the
cycle in which its first beat is checked until its last entry has left the
update FIFO, issued or dropped. A refused unit never counts. OPEN, REFILL and
RELEASE test the slot in the cycle in which the command is executed.

CLOSE and EVICT are accepted while a unit of the slot is still arriving. The
unit finishes, its updates are written back, and only then does the pass
start. A unit whose first beat is accepted after the cycle in which CLOSE or
EVICT is executed is refused (``not_open``).

EVICT and REFILL take the spill address from SPILL_ADDR_LO and SPILL_ADDR_HI
in the cycle in which the command is executed. Parity unit u, block k lies at
byte address ``SPILL_ADDR + 4096 u + 32 k``. Eviction sends zeros for a unit
whose written bit is clear.

One close engine and one spill engine serve the four slots. A command that
finds its engine busy is accepted and waits in its state. Waiting slots are
served in order of their slot number, lowest first.

5 Data units
============

A unit is accepted for parity when, at its first beat, its slot is OPEN or
REFILLING and not stopping, its column is below n, and its column is not in
the mask. The column check sees the column of every unit accepted before,
also that of a unit whose first beat was accepted at the edge right before
(a one-beat unit followed at once by another unit of the same column).
Otherwise the unit passes through, its updates are dropped and one of
``not_open``, ``column_range`` or ``column_repeat`` is set, in that order of
precedence.

The column of a unit whose first beat is accepted at edge t is in the mask
that SLOTs_MASK reads and CLOSE checks from edge t + 2.

A unit for a REFILLING slot waits in the update FIFO until the refill ends,
so ``wr_ready`` may stay low for the whole refill. If the refill fails, the
units accepted for the slot since REFILL are dropped (section 8).

A unit ends at the beat with ``wr_last`` high. If that beat is not beat 255
of the unit, or beat 255 is not marked last, the unit is malformed:
``unit_length`` is set, the slot is marked damaged, and CLOSE is refused
until the slot is opened again. Beats past beat 255 pass through with no
update. After a core reset in the middle of a unit, the rest of that unit
starts a new unit, which finds its slot IDLE and is refused.

The table word of the unit's column is read once, at the unit's first block.
Entries that are not valid, and entries whose unit is m or more, give no
update. If the word fails its parity check, every update of the unit is
dropped and ``table_parity`` is set.

6 Where requests meet
=====================

The outcome where two requests meet on one address or resource is listed
below.

=================================  ==========================================
Case                               Outcome
=================================  ==========================================
Table write and a unit's table     The write is refused if any slot not IDLE
read of the same profile           uses the profile, so the two never meet.
                                   Every TABLE_CTRL access by firmware
                                   waits for a cycle in which no unit's
                                   table word is read.
Background access and lane         Lane reads and write-backs own their
access to one bank                 cycles. A background request that has
                                   waited WAIT_LIMIT cycles takes a lane
                                   read's cycle if a pending entry is free;
                                   that update is finished by the pending
                                   buffer. Results are the same in every
                                   order.
Two displacements in one cycle     Granted only while enough pending entries
                                   are unreserved; the others wait.
Pending update and a new update    The new update waits at dispatch until
of the same bank row               the pending one is written back.
CLOSE or EVICT and updates in      The pass starts only when the slot is
flight                             quiet.
CLOSE and the first beat of a      The unit is received. CLOSE does not see
unit of the slot accepted at one   its column in the mask and is refused with
of the two edges before CLOSE      ``close_refused``.
takes effect
RELEASE and the first beat of a    RELEASE is refused with ``cmd_refused``.
unit of the slot, checked in the   The unit is accepted, its column enters
cycle in which RELEASE is          the mask and its updates go into the
executed                           banks.
OPEN or REFILL and units of the    Refused with ``cmd_refused`` until the
slot still draining                slot is quiet. After a failed refill this
                                   lasts until the entries of the dropped
                                   units have left the update FIFO.
Column already received            Dropped, ``column_repeat``.
Unit for a REFILLING slot          Waits until the refill ends, and is
                                   dropped if the refill fails.
EVENT bit set and cleared in one   Stays set.
cycle
Firmware and hardware write of     A SLOTs_MASK write is refused unless the
SLOTs_MASK                         slot is IDLE or FAILED, so none meet.
AXI4 error response                See EVICT and REFILL in section 4.
Core reset alone (``rst_n``)       Handshake outputs fall one cycle before
                                   the core logic is reset, so no transfer
                                   completes into logic in reset. Beats
                                   accepted on ``wr_*`` and not yet taken on
                                   ``pt_*`` are lost. Every slot goes to
                                   IDLE, written bits and masks clear, AXI4
                                   bursts end at both ends. Table and bank
                                   contents stay but are not trusted.
                                   A register request in progress completes
                                   after the reset ends. The first read of
                                   PENDING_LEVEL after the reset shows the
                                   level and peak of the cycle before its
                                   access, both 0 until a displacement is
                                   granted (revision 2).
Write to PENDING_LEVEL and a       The peak takes the level of the cycle
reservation or retry in the same   before the write is executed, and every
cycle (revision 2)                 later level enters it, so the reservation
                                   or retry of the write's cycle is counted.
Firmware reset alone               The register port returns to idle,
(``fw_rst_n``)                     ``reg_ack`` and ``reg_irq`` fall, and the
                                   handshake waits until the core has dropped
                                   its side before it takes a new request. A
                                   request that the core has executed stays
                                   executed. The core domain is unaffected,
                                   and the first read after the reset shows
                                   the core's PENDING_LEVEL as it stands,
                                   since the reset does not clear it
                                   (revision 2).
=================================  ==========================================

7 Reset timing
==============

Both resets are synchronized to their clock for assertion and release. The
ports of a domain see its reset two edges after the reset input is sampled
low, and the logic behind them one edge later. Release is in the same order.
A reset pulse must be at least four cycles of its clock. After the release,
``wr_ready`` rises at the third edge after ``rst_n`` is sampled high. In scan
mode the synchronizers are bypassed.

8 Further rules
===============

The rules below complete sections 4 to 7 where two readings were possible.

* CLOSE and EVICT take effect at the edge that ends the cycle in which the
  register write is executed. A unit whose first beat is accepted at that
  edge or later is refused. A unit whose first beat is accepted at either of
  the two edges before it is received, and its column is not yet in the mask
  that CLOSE checks (sections 5 and 6).
* A unit for a REFILLING slot holds the update FIFO, so the units of every
  slot behind it wait as well.
* A refused unit sets only its refusal bit. ``unit_length`` and the damaged
  flag are set only for accepted units.
* A unit whose table word fails its parity check still counts as received.
  CLOSE is accepted, and the parity leaves that column out.
* A refused CLOSE sets ``close_refused``, the slot's ``slot_error`` event and
  ``cmd_refused``.
* REFILL clears the written bits when it is accepted and keeps the mask and
  the damaged flag. A refill that ends good sets all four written bits.
* A refill that fails leaves the written bits clear and the damaged flag as
  it stands. Every unit accepted for the slot since REFILL was accepted is
  dropped. Its entries in the update FIFO, and those of its beats that
  arrive after the failure, leave the FIFO without updating the banks. The
  mask returns to its value when REFILL was accepted, so the columns of
  those units are no longer in it and firmware sends them again.
* A second REFILL from FAILED keeps the mask that stands in the slot, which
  after a failed refill is the restored one. Once it ends, the parity covers
  exactly the columns in that mask.
* A FAILED slot counts as using its profile for the refusal of table and
  PROFILE writes. A failed EVICT leaves the written bits as they were.
* Among slots whose command waits for an engine, the lowest slot that is
  ready is served first, a CLOSE or EVICT once its slot is quiet and a
  REFILL at once. A slot that is still waiting for its updates therefore
  does not hold back a higher one, and a unit held in the update FIFO for a
  REFILLING slot can't stop its refill.
* The engines take profile, n, m and the spill address when the command is
  executed.
* For m of 3 or 4, an x outside 1 to m - 2 follows the solve of the
  specification literally, so p0 is never added in the chain.
* On AXI4, the write data of a burst follows its address handshake.
  ``axi_awvalid`` and ``axi_arvalid`` are low for at least one cycle after
  each handshake. ``axi_bready`` and ``axi_rready`` stay high for the whole
  job. After a read response other than OKAY a burst may still start at the
  next clock edge, and none is issued later. The bursts already issued are
  completed, their data is still written to the banks, and the slot goes to
  FAILED.
* ``reg_rdata`` holds the data of the last read until the next access.
* A request that is up when the core domain is reset is executed once after
  the reset ends. A request acknowledged just before a core reset is not
  executed again.
* After a firmware reset the firmware side waits four ``fw_clk`` cycles and
  then until the core side has dropped its acknowledge before it takes a new
  request.
