.. ===========================================================================
.. rev3-eco.rst
.. Record of the functional ECO of release 1.2 (repair of five faults)
.. ===========================================================================

==================================================
Release 1.2 ECO (``eco/rev3``), record of the runs
==================================================

1 Faults and repair
===================

Releases 1.0 and 1.1 carry five faults that show at the ports. Four of
them end with a stripe closed with wrong parity while CLOSE is accepted,
and the fifth loses a status bit. Release 1.2 mends them in the RTL (the
patches of ``eco/rev3``, the third round of the design after release 1.0's
layout and revision 2) and repairs the routed database of release 1.1 by a
second functional ECO. The register map and ID are unchanged.

=====  ==============================================  ==============================================
Case   Cause in the released RTL                       Repair
=====  ==============================================  ==============================================
1      The column check read only the mask register,   The check also sees the unit accepted in the
       which takes a unit's column two edges after     cycle before (``unit_start`` with its slot and
       its first beat. A unit right behind a one-beat  column), so the repeat is refused with
       unit of the same column was accepted.           ``column_repeat``.
2      RELEASE tested the slot counts, which take a    A command tests the counts and the first beat
       unit in at the edge that ends its check, so a   in its check (``command_quiet``). RELEASE is
       unit checked in RELEASE's cycle was accepted    refused against it and the unit is accepted.
       into an IDLE slot.
3      Dispatch held a block only for the same slot    A block waits until four cycles after the last
       and index. A short unit with an odd number of   block on its banks (same k[0]), whatever the
       blocks put the next unit's block 0 on the same  slots and lengths (``bank_hazard``).
       banks two cycles later.
4, 5   Units held for a REFILLING slot were issued     Entries of a FAILED slot leave the FIFO as
       into the banks once the refill failed. OPEN     markers, with no update. OPEN and REFILL need a
       and REFILL from FAILED did not wait for a       quiet slot. A failed refill puts the mask back
       quiet slot, and REFILL kept a mask whose        to its value at REFILL, held in a copy that
       updates the refill then overwrote.              follows the mask until the slot enters
                                                       REFILLING (``refill_mask_q``, 112 flops).
=====  ==============================================  ==============================================

The outcomes are stated in the interface document, sections 4 to 8.

2 Tests
=======

Each case has a test in the errors or spill_errors run of the testbench,
which stays at twelve runs. Both runs were compared with the reference
model, whose stripe is saved at REFILL and restored when the refill fails.
The results below are from sign-off's bench check with the bench of
``eco/rev3/bench.patch``, first on release 1.1's RTL and then on the
patched RTL.

=====  ======================================  ================================================  ======
Case   Test (run, task)                        Released RTL                                      Patched
=====  ======================================  ================================================  ======
1      errors, ``repeat_behind_one_beat``      FAIL: SLOT1_ERROR reads 0x10, expected 0x14; the  PASS
                                               eviction differs from the model in 256 blocks
2      errors, ``release_meets_first_beat``    FAIL: RELEASE and the first beat 7 cycles after   PASS
                                               ``reg_req`` both taken (state IDLE, mask 0x2)
3      errors, ``short_unit_before_stream``    FAIL: the parity store's assertion (lane read     PASS
                                               and write-back of one bank in one cycle); with
                                               the assertion's stop lifted, 2 parity blocks of
                                               slot 1 differ from the model
4      spill_errors,                           FAIL: OPEN taken while the unit of column 1 was   PASS
       ``open_after_failed_refill``            still arriving; 384 parity blocks of the new
                                               stripe differ from the model
5      spill_errors,                           FAIL: SLOT0_MASK reads 0x3 after the failed       PASS
       ``refill_again_after_failure``          refill, expected 0x1; CLOSE taken with columns
                                               0, 2 and 3 only
=====  ======================================  ================================================  ======

On the released RTL the bench run ended SIGNOFF FAIL with errors and
spill_errors failing and the ten other runs passing. On the patched RTL all
twelve runs passed, at 2.0 cycles per block. The errors run grew from
19,119 to 30,743 cycles and spill_errors from 14,463 to 33,307.

The first whole sign-off run left mutant 94 alive: the refill error held at
1 where the mask is restored, so that a good refill also drops the columns
taken during it. A unit is now taken during a good refill on every slot
(spill_errors on slots 0, 1 and 3, mask_roundtrip on slot 2), and its column
and updates are checked after the refill and at CLOSE. The mutant, and a
copy of it for each slot alone, fail (for slot 1: ``P: column 3 taken during
a good refill (interface section 8): mask: register 054 reads 00000007,
expected 0000000f``); the patched RTL passes, and the two runs grew by 16
and 40 cycles.

Known weaknesses of these tests:

- Case 2 sweeps the first beat from 12 down to 3 cycles after ``reg_req``
  in one pass at one clock phase, and stops one try after the first refused
  RELEASE. Only the meeting try's stripe is closed and checked.
- Case 3 checks slot 1 only, and the port showed no stall on either RTL, so
  the cost of the bank spacing is not measured.
- Cases 4 and 5 use one timing (column 1 about 100 cycles into the refill).
- Not tested: CLOSE one or two edges after a first beat, RELEASE from FAILED
  while dropped units drain, and a SLOTs_MASK write in FAILED while they
  drain.
- The units taken during a good refill rely on the refill outlasting the
  register access of REFILL. The test checks that the slot still reads
  REFILLING at the unit's first beat, but the margin is not measured.

3 The ECO
=========

``make signoff`` builds release 1.0 from the released files, runs the ECO
of revision 2 on it, and runs the ECO of revision 3 on the routed database
of revision 2 (``build/rev2/rev2``), in this order:

1. The patches of ``eco/rev2`` and then ``eco/rev3`` are applied to a copy
   of the released RTL and bench under ``build/rev3/src``, and the patched
   RTL is synthesized again.
2. ``eco/cone_match.py`` simulates the routed netlist of revision 2 and the
   new netlist with the same 32,768 random words on every register, memory
   and input port. An endpoint whose word differs is changed. A net of the
   new netlist whose word (or its inverse) a routed net has is read from
   that net. The patch copies only the gates in between.
3. Five nets of the RTL are kept through synthesis, each with a partner
   that adds the new term behind it (``eco/rev3/cuts.txt``). The routed net
   with the first one's word gives its loads to the partner: the mask hit of
   the column check, the head's update flag, the pending-buffer hit, the
   command's configuration check and its quiet test.
4. ``eco/functional.tcl`` (the script of revision 2, which now takes the
   round's name and start database, and rebuilds revision 2 to the same DEF)
   places the patch with every start cell locked, sweeps the old logic,
   stitches the new flops into the chains through delay cells, routes the
   touched nets, repairs only new cells and fills.

The first method of revision 2, copying whole fan-in cones by name, does
not serve here: synthesis maps 12,253 endpoints of the changed netlist
differently, and the changed ones include the bank controls behind the
issue decision.

4 Trials
========

Every trial started from the same routed database of revision 2. The
figures are the flow's own extraction at the slow corner (setup) and the
fast one (hold).

===============================================  =======  ==========  =========  ======
Patch                                            Gates    Setup (ps)  Hold (ps)  Moved
===============================================  =======  ==========  =========  ======
No cuts, 4,096 and 65,536 words                  1,839 /  --          --         --
                                                 1,972
Cuts on the issue decision                       1,357    stopped     --         --
Nets behind a cut matched for endpoints          1,230    -426.5      +12.05     0
Inverse matches, mask copy from the state        1,241    -467.4      +12.04     0
Cuts on the head flag, pending hit, commands     560      -84.2       +12.05     0
Quiet test for commands only, no tap on a cut    646      +0.6        +12.05     0
Every match proved by an SMT solver              653      +3.0        +12.05     0
At most six new flops on a leaf                  653      -6.7        +12.05     0
Leaf buffers of their own for the new flops      653      +2.5        +11.84     0
===============================================  =======  ==========  =========  ======

- Without cuts the changed endpoints depended on the number of words (434
  at 4,096, 466 at 65,536), and the patch copied the bank address and
  arbitration logic behind the issue decision.
- The cuts on the issue nets found five of them, but the bank controls of
  the parity store read the decision through merged gates that no net
  carries. The first detailed route of that patch held 47 to 65
  violations for 20 rounds around (107, 156) um, among the bank address
  registers, where 600 taps and copied gates had gathered; it was stopped.
- Matching nets behind a cut for the endpoints' cones routed, but setup
  missed by 426 ps from ``u_regs.slot_state`` through the copied issue
  logic into ``u_parity_store.bank_write[6]``. The snapshot of the mask,
  taken by the REFILL decode, missed by 142 ps on 28 loads; it now follows
  the mask while the slot is not REFILLING.
- The RTL was recast so that each change enters at a net that the routed
  netlist has: the head's update flag (a FAILED slot's entry counts as a
  marker), the pending hit (the bank spacing joins it), and the command's
  configuration check. All five cuts were found, and only the mask logic,
  its clock-gate enables and ``marker_q`` stayed changed.
- The quiet test then included the unit in its check for the engines as
  well, and missed by 84 ps from ``u_ingress.in_slot`` to the spill engine's
  launch. Only the commands need that term: a CLOSING or EVICTING slot
  accepts no unit. A tap on a cut net is dropped too, since the patch gate
  is its only load.

- The first whole sign-off run of that layout failed equiv and rtl on the
  112 mask registers, and gatesim on 7 of 12 runs (columns refused as
  repeats, parity of closed stripes wrong). The patched netlist equalled
  the new synthesis on every simulated word, but an SMT query on one mask
  register's next state (z3) found a state where they differ: a command
  decode with the slot's counts not zero. Some reused nets agreed with the
  patch's nets on every random word and differed only under such rare
  conditions. ``eco/cone_match.py`` now proves every cut and every reused
  net with the solver before the patch reads it; it refused 23 of 192, and
  copies their gates instead. The same query on the new layout is
  unsatisfiable. The run was stopped after those checks.

- The second whole run then failed only on clock slew (section 6): the
  patch had hung the new flops on the leaves of the nearest start flops,
  34 of them on one leaf. At most six new flops on a leaf spread them over
  20 leaves, and the flow's setup fell to -6.7 ps: a leaf that also clocks
  ``u_ingress.fifo_count[0]``, a BUFx4f with 17 loads, gained six flops and
  launched the issue path later. The new flops now get nine leaf buffers of
  their own (BUFx12f, at most 24 flops each), each on the parent net of the
  leaf beside them, so that the tree above gains one buffer input and no
  flop.

The last patch has 653 gates, 112 flops, 322 taps, 112 delay cells, 14
inverters and 9 leaf buffers (1,222 cells), and sweeps 228 gates. Its worst
setup path at the slow corner is release 1.0's issue path, from the slot
state into the bank address registers, at +2.5 ps. The head flag now
passes one more gate (``slot_failed`` of the head's slot), which takes the
margin that the path had. Hold is +11.84 ps at the fast corner. No start
cell moved.

5 Bounds of the ECO configuration
=================================

The goals of ``signoff/xdp_encoder_rev3.toml`` derive from the patch:

=================  =====  =====================================================
Goal               Bound  Reason
=================  =====  =====================================================
Cells moved        0      start cells are locked from the patch to the end
Cells added        1,300  1,222 cells of the patch, delay cells and leaf
                          buffers, with room for 78 repair cells
Cells removed      228    the swept gates, and no other
Nets rerouted      3,298  twice the 1,649 nets whose pins the first routed
                          patch changed (1,662 in the last layout)
Setup at SS        0      the limit: the repair's term takes the issue path's
                          margin
Hold at FF         +9.2   release 1.0's first signed-off figure
=================  =====  =====================================================

6 Sign-off runs
===============

``make signoff SIGNOFF_FLAGS='--record -j 14'`` ran three times:

- On the layout before the proofs (``bdd2512``): equiv and rtl failed on
  the 112 mask registers and gatesim on 7 of 12 runs, and mutant 94
  survived (sections 2 and 4). The run was stopped.
- On the proved layout (``43ce3d1``): every check passed but clocks, which
  failed on slew at the typical corner in both modes: ``63.753 ps (at most
  60), u_regs.g_slot[1].refill_mask_q[27]$_DFFE_PP_/CLK; 44 of 15722 pins
  over``. The patch had hung 34, 25, 17, 15 and 11 new flops on five leaves
  of the register block (``clock_leaves.rpt``). The new flops now have
  leaf buffers of their own (section 4). Setup, hold, IR,
  power, routing, DRC, LVS, equiv, gatesim, mutants (mutant 94 caught;
  96, 97 and 106 left, the survivors of release 1.1's run under new
  numbers) and the goals passed in that run.
- On the layout with the leaf buffers (``aedb099``, 10:04 to 11:08 UTC):
  **SIGNOFF PASS**, 30 checks passed, not applicable antenna, levels,
  faults and record (figures written). Setup +14.8 ps at SS
  (``u_ingress.fifo_count[0]`` into ``u_parity_store.bank_addr[17]``), hold
  +10.4 ps at FF in both modes, 1,236 cells added, 228 removed, 0 resized,
  0 moved, 2,223 nets rerouted, IR 1.74% on VDD and 1.88% on VSS, power
  132.0 mW, coverage 99.5% and 99.1%, mutants 30 of 30 and 17 of 20. The
  project's checks passed beside it (runs/signoff-rev3.txt).

Then ``make signoff SIGNOFF_FLAGS='--release -j 14'`` at ``caeda4a``
(2026-12-23, 14:28 to 15:27 UTC) found the build current, rebuilt nothing
and ended **SIGNOFF PASS**: 31 checks passed, not applicable antenna,
levels and faults. Its record check passed 16 of 16 items against the
figures that the ``aedb099`` run wrote, and the frozen figures were the
same (0 moved, 1,236 added, 228 removed, 0 resized, 2,223 nets rerouted).
Mutants left the same three survivors. The project's checks passed beside
it (runs/signoff-rev3-release.txt).

The main checkout's build had been kept from earlier work, so the release
run was repeated from a fresh clone with an empty build folder:

- Fresh clone of ``c8bf211`` (15:45 to 16:53 UTC): **SIGNOFF FAIL**, 29
  passed, failed frozen and goals. ``frozen.start: there is no file
  build/rev2/final/xdp_encoder.def``. The goals check then had no
  ``cells_moved``, ``cells_added``, ``cells_removed`` or ``nets_rerouted``
  figure. ``make signoff`` built release 1.1's database, which the repair
  starts from, but not its final DEF, which the frozen check compares with.
  Every other check passed, and the repaired DEF equalled the main
  checkout's. ``4110501`` adds ``rev2-finish`` to the prerequisites of
  ``make signoff``; in that clone it built the DEF in 23 s, equal to the
  main checkout's.
- Fresh clone of ``4110501`` (17:28 to 18:36 UTC, build and run):
  **SIGNOFF PASS**, 31 passed, not applicable antenna, levels and faults.
  Record 16 of 16, the same frozen figures, the same three surviving
  mutants, and a repaired DEF equal byte for byte to the main checkout's.
  The project's checks passed beside it
  (runs/signoff-rev3-release-clone.txt).

Release 1.2 is ``4110501``.
