.. ===========================================================================
.. design_review.rst
.. Review findings against the specification
.. ===========================================================================

=====================
xdp_encoder review
=====================

1 Findings
==========

The specification was reviewed against the requirements before design work
started, and again later for a second set of cases. Each finding below gives
the case that fails without the fix, its severity, the fix that is now in the
specification, and the test or run that covers it. A test name is a run of
the top-level testbench (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - R1
     - high
     - Sizing the lane count to the nearest instance estimate picks one lane
       if synthesis comes in about 12% high. Weight-4 blocks then take four
       cycles and write back at C7.
     - Two lanes, fixed. The first synthesis count is recorded against the
       estimate and the size is corrected to it.
     - ``workload`` (cycles per block at most 2.0), write-back latency
       assertion in ``xdp_lane``
   * - R2
     - high
     - Updates placed by their position in the table word collide at a column
       boundary when consecutive columns list their units in different
       orders, and the rate falls below one block every two cycles.
     - Lane and cycle fixed by parity unit (lane u mod 2, group u div 2).
     - ``mixed``
   * - R3
     - high
     - A displaced lane read finds the pending buffer full and is lost,
       because ``wr_ready`` is registered and stops ingress a cycle late.
     - Displacement only into an unreserved entry. The buffer has its own
       read, XOR and write-back path.
     - ``displace`` and ``displace_rate`` at a wait limit of 1 (305 and
       1,027 displacements, the stream at 2.0 cycles per block and
       ``wr_ready`` never low), and the pending-buffer assertions
   * - R4
     - high
     - Accumulators are never cleared, so a second stripe in a slot starts
       from the first stripe's parity, and a netlist started from random
       memory fails at once.
     - A written bit for each slot and parity unit. A clear bit makes an
       update XOR with zero, and close and eviction read the unit as zero.
     - ``mixed`` (a second stripe in a slot), netlist runs from random and
       all-ones starts
   * - R5
     - high
     - Close starts while an update of the slot waits in the pending buffer,
       and its late write-back corrupts the solved parity.
     - A count of outstanding updates for each slot. Close and eviction wait
       until the slot is quiet, and new units are refused once either is
       requested.
     - ``evict_bg``; ``displace`` requests CLOSE and EVICT while updates of
       the slot wait in the pending buffer. A copy of the RTL whose pass
       does not wait for them still passes (section 2)
   * - R6
     - high
     - A core reset in mid-burst leaves the slave waiting for the rest of the
       burst. A refill answered with SLVERR is taken as good parity.
     - ``rst_n`` is also the AXI4 reset of both ends. A response other than
       OKAY sets the slot's spill error, a failed eviction keeps the slot
       open and a failed refill leaves it FAILED.
     - ``spill_errors``, ``reset_core``
   * - R7
     - medium
     - A repeated column cancels itself from the parity, close after n - 1
       columns solves a partial stripe, a table rewrite during use mixes two
       codes, and a unit for a slot that is not open has no outcome.
     - Received-column mask, close refused until all n columns are in, table
       and profile writes refused while a slot uses the profile.
     - ``errors``
   * - R8
     - medium
     - ``rst_n`` falls early in a cycle while ``wr_ready`` is high, and a
       transfer completes into logic that is already in reset.
     - Synchronous assertion with an early port reset (see F4), in place of
       the combinational gating first planned.
     - ``reset_core`` (core and firmware resets)
   * - R9
     - medium
     - Clocking the banks early gives the read path slack that it doesn't
       need and takes it from the address path.
     - Banks clocked with the registers around them. Bank grants are decided
       a cycle ahead and registered.
     - Clock report of layout run 32 (every memory within 7.7 ps of the
       registers around it, ``make clock-report``), and the sign-off
       slack check of the whole run on run 32 (runs/signoff.rst)
   * - R10
     - medium
     - A grid fed only at the ends of its M9 straps drops about 1.8% at the
       centre before any via stack.
     - Feed from the bump array on M9, one bump of each net every 50 um, as
       the IR sources. Grid sized for about 110 mW of SRAM power.
     - Sign-off IR check of the whole run on layout run 32 with the bump
       array as the sources (VDD 1.76%, VSS 1.88%; runs/signoff.rst and
       runs/signoff-run32.txt)
   * - R11
     - medium
     - Over a bank column only M6 runs east to west, and the buses need 77 to
       200% of its free tracks.
     - A horizontal channel between the bank rows carries the background
       buses, block data and pass-through. M6 over the banks is kept for the
       lane buses.
     - Global-route overflow of runs 04 and 09 (records), and the overflow
       left at the west pin edge of bank column 1 in runs 25 to 32
       (record of run 26; record of runs 28 to 32)
   * - R12
     - medium
     - Sign-off adds the SRAM power figures on top of the power that each
       macro view states.
     - The figures stay as added power, so the analysis never carries less
       than the specification's SRAM power, and the grid is sized for it.
     - Sign-off power and IR checks of the whole run on layout run 32
       (runs/signoff.rst)
   * - F1
     - high
     - A stripe evicted after half its columns and refilled into another slot
       starts with an empty or a stale mask, so close is refused or new
       columns are dropped as repeats.
     - The mask stays readable after EVICT, can be written while the slot is
       IDLE or FAILED, and REFILL keeps it.
     - ``mask_roundtrip``
   * - F2
     - high
     - An update displaced near the end of the first unit of a reused slot is
       retried after the written bit has been set, and XORs the old stripe's
       accumulator into the new one.
     - The written bit is sampled at dispatch and travels with the update
       through the lane and the pending buffer.
     - ``mixed`` for the lane path, ``displace`` for the pending path (a
       second stripe's first unit displaced in its second half)
   * - F3
     - high
     - Two banks grant a displacement in the same cycle into one free pending
       entry, and one update is lost.
     - One reservation count shared by all bank arbiters. No cycle grants
       more displacements than there are unreserved entries.
     - Assertion in ``xdp_pending`` that reservations never exceed free
       entries. ``displace`` makes a displacement in the cycle after another
       was reserved (about 14 a run) and two in one cycle at most once; the
       case of two wanted with one entry free is not reached (section 2)
   * - F4
     - high
     - Combinational gating of the handshake outputs by an asynchronous reset
       violates the neighbour's setup and hold, so a neighbour can take a
       transfer that the block discards.
     - Both resets are synchronized for assertion too. Handshake output
       registers are cleared one cycle before the logic behind them.
     - ``reset_core`` (core and firmware resets)
   * - F5
     - medium
     - After a core reset in mid-unit the host sends the rest of the unit,
       which is taken as a new unit, or as the start of a unit in a slot that
       firmware has just reopened.
     - A unit ends at ``wr_last``. A unit of any other length damages its
       slot, whose CLOSE is refused until it is opened again.
     - ``reset_core``

   * - F6
     - high
     - With the fixed wait of 16 cycles no traffic reaches the pending
       buffer, so R3, F2 and F3 have no run that covers them. Once a lower
       limit reaches it, an entry retried last among four can wait 266
       cycles behind the other three (limit 1, ``evict_bg``), and dispatch
       then holds the stream on its row.
     - WAIT_LIMIT (1 to 16, reset value 16) and DISPLACE_COUNT. The buffer
       retries its entries in turn. DISPLACE_COUNT counts the updates that
       the buffer takes and counts past a clear.
     - ``displace`` (register checks, stream, F2 and R5 cases) and
       ``displace_rate``; every run prints its displacements, and the runs
       at the reset limit fail on any

   * - F7
     - high
     - Revision 2 (PENDING_LEVEL), reviewed against the specification
       alone, with the RTL patch and a trial ECO. The level, 4 less the pending buffer's free
       count, was first taken straight into the register block, which
       stands about 140 um from the buffer. The trial ECO missed setup by
       339 ps on the read data and the peak register after repair, and the
       copied count logic loaded the buffer's own flops beside the
       displacement grant, whose slack is 38 ps. Two wording faults: an
       entry counts until its write-back is granted, not until the bank
       write, and no read can run in the first cycle after a reset, since
       the register crossing drains first.
     - The level is registered beside the buffer (``u_pending.level``), so
       the register block sees the level of the cycle before, and the
       specification says so. The wording follows the grant cycle and the
       first read after each reset.
     - Bench runs of revision 2 (``displace``, ``displace_rate``,
       ``reset_core``, ``errors``) and the ECO's sign-off configuration

2 Open points
=============

The pending buffer is reached in ordinary traffic since WAIT_LIMIT (F6):
the runs ``displace`` and ``displace_rate`` set the limit to 1 under a
full-rate stream with readout, eviction, close and refill running, and
every other run checks that the reset limit displaces nothing. The
displacements that each run made in the sign-off bench of run 33 are
listed below (read from DISPLACE_COUNT at the end of each run). The
figure of ``displace`` is that of its extended version (commit
``0f2de00``), in the partial sign-off run named below; the release bench
gave 305.

==============================================================  =============
Run                                                             Displacements
==============================================================  =============
``displace``                                                    333
``displace_rate``                                               1,027
``workload``, ``mixed``, ``evict_bg``, ``refill_bg``,           0
``backpressure``, ``spill_errors``, ``errors``,
``mask_roundtrip``, ``reset_core``, ``queues``
==============================================================  =============

Two cases are still not shown by a failing copy of the RTL:

* F3 with two displacements wanted and one entry free is never reached.
  Two displacements in one cycle happen at most once a run, and a copy of
  the RTL whose lane 1 ignores the free count passes the bench. The
  reservation rule rests on the assertion in ``xdp_pending``.
* R5: entries of a slot are pending while it is CLOSING or EVICTING, but
  their write-backs land long before the pass reaches their rows, so a
  copy of the RTL whose pass does not wait for them passes.

The window checks of ``displace`` (displacements in the second half of a
given unit) depend on the random sequence of the build. They passed 16
seeds of the bench and the gate-level runs of the sign-off, and are aimed
with margins of 1 to 10 displacements. DISPLACE_COUNT's hold at 0xFFFF is
not simulated.

Mutant 27 of the sign-off draw (bit 1 of the refill engine's wait count
held at 0, so that the count never reaches a limit of 3 to 15) survived
release 1.0. Since commit ``0f2de00`` the run ``displace`` fills the
pending buffer at a wait limit of 1 while the readout of one stripe and the
refill of another share a bank pair, raises the limit to 3 and requires
DISPLACE_COUNT to keep growing until the refill ends (13 to 16
displacements on the design, 0 on the mutant applied by hand). A partial
sign-off run on that commit (bench, coverage, mutants and gatesim on
layout run 33) caught 30 of 30 mutants over all modules and 17 of 20 in
control logic, with lines at 99.5% and branches at 99.1%, and gatesim
passed 24 of 24. The count is checked to grow, not against a number,
because the specification gives none for this traffic.

The survivors that remain and the reason each is not caught:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Reason
   * - 95
     - the readout engine stays active after its last beat
     - after the last beat the issue and read counts equal the job's end,
       so no read starts, and only this job's last beat can end it again;
       the next start sets the flag anyway. Reasoned, not proved
   * - 96
     - the close engine loads its fine shift in every cycle but the one
       after start
     - the shift differs from the design's only in the second cycle after
       start, where it holds the previous job's; it is read only in the
       cycle after a transfer, and the first transfer comes two cycles
       after start at the earliest. Reasoned, not proved
   * - 104
     - the spill engine loads its unit count in every cycle
     - the count comes from the context of the job's slot, which changes
       only at an accepted OPEN or REFILL of that slot; neither is accepted
       before the slot's spill job has ended. Reasoned, not proved

The mutants of the earlier draws in the pending buffer (5, 98 and 99 of
the sign-off draw of run 32, and 4, 10, 21 and 108 of its second draw) are
caught by ``displace``. Those that the new RTL's draws do not hold were
applied by hand to a copy of the RTL: the refill engine's wait count
running without a request (97) fails ``refill_bg``, the close engine's
(24 of the second draw) fails ``evict_bg``, ``displace`` and
``displace_rate``, and an entry 2 that is never valid (108) fails
``displace``. The second draw (``--seed 2``, a review draw) leaves only
103, the spill engine's unit list loaded in every cycle but at start,
which differs from the design's only in the first cycle of a job.

The netlist runs from random and all-ones starts (R4) are part of the
sign-off gate-level check, whose state is given in the sign-off record.
