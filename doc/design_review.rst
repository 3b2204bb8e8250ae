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
     - ``evict_bg`` and ``refill_bg`` under contention, and the
       pending-buffer assertions. No run displaces an update (see section 2)
   * - R4
     - high
     - Accumulators are never cleared, so a second stripe in a slot starts
       from the first stripe's parity, and a netlist started from random
       memory fails at once.
     - A written bit for each slot and parity unit. A clear bit makes an
       update XOR with zero, and close and eviction read the unit as zero.
     - ``two_stripes``, netlist runs from random and all-ones starts
   * - R5
     - high
     - Close starts while an update of the slot waits in the pending buffer,
       and its late write-back corrupts the solved parity.
     - A count of outstanding updates for each slot. Close and eviction wait
       until the slot is quiet, and new units are refused once either is
       requested.
     - ``evict_bg``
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
     - ``reset_core``, ``reset_fw``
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
     - ``two_stripes`` for the lane path. The pending path is not reached by
       any run (see section 2)
   * - F3
     - high
     - Two banks grant a displacement in the same cycle into one free pending
       entry, and one update is lost.
     - One reservation count shared by all bank arbiters. No cycle grants
       more displacements than there are unreserved entries.
     - Assertion in ``xdp_pending`` that reservations never exceed free
       entries. Not reached by any run (see section 2)
   * - F4
     - high
     - Combinational gating of the handshake outputs by an asynchronous reset
       violates the neighbour's setup and hold, so a neighbour can take a
       transfer that the block discards.
     - Both resets are synchronized for assertion too. Handshake output
       registers are cleared one cycle before the logic behind them.
     - ``reset_core``, ``reset_fw``
   * - F5
     - medium
     - After a core reset in mid-unit the host sends the rest of the unit,
       which is taken as a new unit, or as the start of a unit in a slot that
       firmware has just reopened.
     - A unit ends at ``wr_last``. A unit of any other length damages its
       slot, whose CLOSE is refused until it is opened again.
     - ``reset_core``

2 Open points
=============

The pending buffer and the displacement of a lane read are not reached by
any run of the testbench. A background request escalates after 16 cycles
of waiting, but as built at most two background engines run at once (the
close engine or the readout engine, and the spill engine), each presents a
request at most every other cycle, and the lanes hold at most two of every
four cycles of a bank. A probe outside the project measured a longest wait
of two cycles and no displacement over all eleven runs of the first bench.
The run ``refill_bg`` adds the refill engine's writes under a full-rate
stream, and it does not displace either. The path is kept as the
specification's guard against a starved background engine, and its
correctness rests on the RTL assertions in ``xdp_pending`` and
``xdp_parity_store`` and on the probe below.

A second probe outside the project forced the escalation: it applied
mutant 97 of the sign-off draw, under which the refill engine's wait count
also runs while it has no request, so that the first request after a gap
of 16 cycles escalates. ``refill_bg`` then displaced three lane reads, and
passed: the pending buffer carried the three updates to the right
accumulators. With a second mutant applied on top, the run failed for
mutant 99 (an entry that is never marked valid: two closes never ended)
and passed for mutants 5 and 98, which three displacements do not reach.
The probe is not part of the project, so its result is evidence about the
path and not a test of it.

The mutant check's survivors and the reason each is not caught:

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Reason
   * - 5
     - a bit of the pending buffer's write data of an entry without the
       written bit
     - in the displacement path, which no run reaches
   * - 95
     - the readout engine stays active after its last beat
     - after the last beat the issue and read counts equal the job's end,
       so no read starts, and only this job's last beat can end it again;
       the next start sets the flag anyway. Reasoned, not proved: the
       sign-off proof was undecided in its time
   * - 96
     - the close engine loads its fine shift in every cycle but the one
       after start
     - the shift differs from the design's only in the second cycle after
       start, where it holds the previous job's; it is read only in the
       cycle after a transfer, and the first transfer comes two cycles
       after start at the earliest, so it is read three cycles after start,
       when both have loaded the job's. Reasoned, not proved
   * - 97
     - the refill engine's wait count runs while it has no request
     - changes only when displacements happen, and the pending buffer then
       carries them correctly (probe above): the outputs are the same,
       some cycles later
   * - 98, 99
     - the pending buffer's choice of a free entry, and an entry's valid
       flag
     - in the displacement path, which no run reaches
   * - 104
     - the spill engine loads its unit count in every cycle
     - the count comes from the context of the job's slot, which changes
       only at an accepted OPEN or REFILL of that slot; neither is accepted
       before the slot's spill job has ended, and the next job loads the
       count again. Reasoned, not proved

A second draw of the mutant check (``--seed 2``, a review draw and not the
sign-off's; runs/mutants-seed2.txt) left survivor 100, a PROFILE0 write
decode inverted so that a read of the register writes it. The ``errors``
run now reads every register that holds a value twice and checks that
PROFILE0 and PROFILE1 keep their values, which catches it. That draw's
other survivors are 4, 10, 21, 101 and 108 in the pending buffer, 24 (the
close engine's wait count, like 97 above) and 104 (the spill engine's
unit list, loaded in every cycle but at start: it differs from the
design's only in the first cycle of a job, where the list can only step
the bank reads within the first unit and no buffer read is made yet).
It catches 26 of 30 over all modules, exactly its bar, and 17 of 20 in
control logic.

The read-back checks moved the cycle in which the ``errors`` run's one
RELEASE of slot 3 lands, and mutant 29 of the sign-off draw (slot 3's
count of open units with a bit flipped at its adder, so that the slot
reads quiet only in every other cycle) then survived: it had been caught
by the cycle that RELEASE landed in, not by a check aimed at it. The run
now makes eight RELEASEs of an open slot with no unit in flight, each a
firmware cycle later than the one before; a copy of the RTL with mutant 29
applied fails three of them, and the sign-off draw is back to 29 of 30 and
14 of 20 (runs/signoff-bench-rerun.txt).

The netlist runs from random and all-ones starts (R4) are part of the
sign-off gate-level check, whose state is given in the sign-off record.
