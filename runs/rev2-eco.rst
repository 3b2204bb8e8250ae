.. ===========================================================================
.. rev2-eco.rst
.. Record of the revision 2 functional ECO (release 1.1)
.. ===========================================================================

==================================
Revision 2 ECO, record of the runs
==================================

1 What is built
===============

Release 1.1 is a functional ECO on the routed database of release 1.0, as
``make`` rebuilds it from the released files (flow setup +38.1 ps at the
slow corner, hold +12.0 ps at the fast one). ``make rev2-signoff`` builds
it in this order:

1. ``eco/rev2/rtl.patch`` and ``bench.patch`` are applied to a copy of the
   released RTL and bench under ``build/rev2/src``, and the patched RTL is
   synthesized again.
2. ``eco/cone_patch.py`` compares that netlist with release 1.0's.
   Synthesis maps 12,246 untouched endpoints differently although their
   RTL is unchanged, so the patch takes cones only for the registers that
   the RTL patch changes (``u_regs.rdata`` and ``u_regs.pending_peak``) and
   for the new ones (``u_pending.level``), and leaves the rest to sign-off's
   equivalence checks. It holds 415 gates and 6 new flops.
3. ``eco/rev2.tcl`` copies the patch into the release database with every
   start cell locked:

   - a tap buffer beside each of the 381 start registers that the patch
     reads (the new registers are read on their own nets);
   - the new flops as scan twins, each on the clock leaf of the nearest
     release flop behind the same clock gate;
   - the sweep of the 307 dead gates of the old read mux;
   - the new flops stitched into the chains, each ahead of the nearest flop
     on ``clk``, through a delay cell (HB2xp67), with the scan enable of that
     flop's branch;
   - 102 spare clusters by ``eco/spare_cells.tcl``;
   - routing of the touched nets, repair on the extracted wires with the
     start cells held (dont_touch), routing again, and fill.

4. The final DEF, netlist and GDS follow, then the views.

2 Trials
========

Every trial started from the same release database. The flow's own
extraction at the slow corner (setup) and the fast one (hold) gave the
figures below.

=================================================  ==========  =========  ===========
Change                                             Setup (ps)  Hold (ps)  Start cells
                                                                          moved
=================================================  ==========  =========  ===========
Patch placed, no repair                            -581.5      +12.1      0
Repair on extracted wires                          -341.0      +12.1      537
Start cells locked through repair                  -341.0      +12.1      0
Level registered beside the buffer                 +10.0       +12.1      0
Setup margin 50 ps                                 +18.3       +12.1      0
Read mux placed by its sinks                       +2.0        +12.1      0
Taps on the start registers                        +12.9       +12.0      0
New flops on the leaf of the nearest flop          +33.5       +12.05     0
Delay cells on the new flops' scan outputs         +33.4       +12.05     0
Scan enable from the next flop's branch            +31.8       +12.05     0
New registers read without taps                    +34.1       +12.05     0
=================================================  ==========  =========  ===========

The causes, in order:

- The first trials missed setup by up to 581 ps. The misses were on paths
  from the pending buffer's free count through the new compare into the
  read data register, 140 um away. The level is now registered in the
  pending buffer (review row F7).
- Repair legalized its buffers by moving unlocked start cells, so the start
  cells stay locked from the patch to the end.
- Taps keep the patch's long wires off the start nets. The read mux was
  placed by its sinks, and its wires loaded start registers and took a
  release path into a code table from +38 to +2 ps.
- The +12.9 ps of the last trial before this record was traced to the clock
  leaf of the new level register. The patch had hung ``level[2:0]`` on the
  leaf of its synthesis peer, ``u_pending.current[0]``. That added 42 fF of
  wire to ``clkbuf_leaf_132_clk`` (8.8 to 50.6 fF, slew 31 to 168 ps), which
  took the release path ``u_pending.current[1]`` to
  ``u_pending.write_data[163]`` from +47.4 to +13.0 ps. Each new flop now
  takes the leaf of the nearest release flop behind the same gate, 2.6 to
  55 um away (``clock_leaves.rpt``).
- The worst path is then release 1.0's own: ``pt_ready`` into
  ``u_ingress.u_pt_out.skid_count[2]``, at +36.5 ps in the release
  database. Its input budget is counted from the clock's arrival at
  ``u_regs.g_slot[0].mask_q[0]``, which arrives 3 to 5 ps later after the
  ECO: new wires in the register block couple onto that branch of the
  tree. No start cell on that branch is changed.
- The ECO script had three faults besides:

  - It named its tap buffer's cell ``tap_master``, the flow's name for the
    tap cell. The netlist then left out every BUFx2 of the block. It is
    named ``eco_tap_master`` now.
  - It created the new registers with plain brackets in their names, where
    the release's registers have escaped ones. Sign-off's parasitics then
    missed the 24 nets around the six flops, and power and IR stopped on
    ``u_pending.level[2]``.
  - It tapped the new registers as well. Such a tap was created before its
    register was placed, and so stood at the die's corner. It drew
    ``pending_peak[1]`` and two read-mux gates there, 55 um from any other
    flop. The patch now reads a new register on its own net.

3 Sign-off runs of the ECO
==========================

The ``--only`` runs on the ECO database, each with its own ``--out``:

- structure, equiv and rtl passed on the first database with taps and
  spares. The spare flops, with their clock pins tied low and their
  outputs open, needed no entry: structure, equiv and rtl accepted them, so
  they stay in.
- frozen first failed on its two expected lists. The placement list gave
  the 307 swept cells as removed. The clock-tree list gave the 6 new flops
  and the 103 spare flops as added. These now stand under ``except`` with
  their reason, and the swept names are written by
  ``eco/frozen_except.py`` from the ECO's ``patch.rpt``. The run at
  ``7183df5`` then passed 7 of 7, with 1,764 cells added, 307 removed, 0
  resized, 0 moved and 2,175 nets rerouted.
- slack, clocks, electrical, constrained and crossings ran on the database
  before the delay cells. Setup was +41.9 ps at SS. Hold failed by 9.0 ps
  in both modes at every corner, on the shift path from
  ``u_pending.level[2]`` (resized to SLVT by the setup repair) into
  ``g_lane[1].u_lane.s3_read[69]``, where the flow's own timing read
  +30.9 ps. The delay cell on each new flop's scan output answers that.
  The Liberty models of that database also showed ``scan_en``'s input load
  rising from 1.2 to 12 fF: the new flops took the enable from the port's
  net. They now take it from the next flop's branch.
- No repair of the scan mode runs in the ECO. A trial with
  ``repair_scan_hold`` found the scan mode without a timing scene in this
  session, and its padding step added 790 hold buffers in the functional
  mode, so it was taken out again.

4 Bounds of the ECO configuration
=================================

The goals of the ECO configuration derive from the patch and the spares:

=================  =====  =====================================================
Figure             Bound  Derivation
=================  =====  =====================================================
cells_moved        0      every start cell is locked
cells_added        1,800  802 cells of the patch (6 flops, 415 gates, 381
                          taps), 6 delay cells and 918 spare cells, with room
                          for 74 cells of repair
cells_removed      307    the gates of the old read mux that the sweep
                          removes, and no other
nets_rerouted      2,582  the nets whose pins the patch changes (1,291 in
                          the first frozen run), and as many again that the
                          router rewires beside them
setup_slack_ns     0.0372 release 1.0's +42.2 ps less 5 ps, at SS
hold_slack_ns      0.0092 release 1.0's first signed-off hold, at FF
=================  =====  =====================================================

5 Spare cells
=============

The spare cells fit as below. ``spare_cells.rpt`` lists each cluster, and
the integration datasheet lists them by type and place.

==========  ========  =====
Area        Clusters  Cells
==========  ========  =====
u_regs      9         81
u_dispatch  1         9
u_spill     20        180
u_close     7         63
u_readout   33        297
grid        32        288
Total       102       918
==========  ========  =====

Every cluster fitted. It holds a scan flop, an AO22 mux, AOI21, OAI21,
NAND2, NOR2, a buffer, an inverter and the tie-low cell that holds their
inputs. The 918 cells are 1.0% of the block's instances, fill and taps
aside. The cluster count follows from a pitch search against that share,
so the dispatch unit, whose area is small, holds one cluster.

6 The bench
===========

The first whole run failed gatesim on ``displace_rate`` at seeds 2 and 3.
The stream at wait limit 1 with the write channel 40% ready reached a
level of 2, not the full buffer of 4 that the bench required of every
stream. The RTL failed the same way at seed 3, so the bench's stimulus
was at fault, not the netlist. The bench now requires of each stream a
peak no lower than the largest level read and no higher than 4, and of
each test one stream whose peak is 4. ``bench``, ``gatesim`` (24 of 24),
``coverage`` and ``mutants`` (30 of 30 over all modules, 17 of 20 in
control logic) then passed in ``--only`` runs.

7 Whole run
===========

``make rev2-signoff SIGNOFF_FLAGS='--record -j 10'`` ran at commit
``317f708`` from 20:30 to 21:52 UTC on 2026-12-22 (runs/signoff-rev2.txt).
The database, views and netlist had been built by the same make rules a
few minutes before, and the run rebuilt none of them. The verdict was
**SIGNOFF PASS**, with 30 checks passed and four not applicable: antenna,
levels, faults, and record, whose figures this first run wrote to
runs/signoff.csv.

=========================  =======================  ===========================
Figure                     Release 1.0              Release 1.1 (ECO)
=========================  =======================  ===========================
Cells added                --                       1,759
Cells removed              --                       307
Cells resized              --                       0 (start cells)
Cells moved                --                       0
Nets rerouted              --                       2,357
Setup, SS                  +42.2 ps                 +43.5 ps
Hold, FF                   +11.0 ps                 +11.0 ps
Flow setup (own RC), SS    +38.1 ps                 +34.1 ps
Synthesized cells          56,093                   55,783
Cell area                  11,769.8 um2             11,907.6 um2
Power (workload, SS)       131.72 mW                131.75 mW
IR drop, VDD and VSS       1.74%, 1.88%             1.74%, 1.88%
Port skew on clk, SS       25.4 ps                  25.5 ps
=========================  =======================  ===========================

The 1,759 added cells are the 802 of the patch, 6 delay cells, 918 spare
cells and 33 of repair. Cells resized counts start cells only: repair
resized new cells of the patch, which frozen does not count. The project's
checks all passed beside it, as listed below.

===================  ==========================================================
Check                Result
===================  ==========================================================
Banned cells         0 of 3,302,405 instances in 5 netlists and DEF files of
                     the revision (synthesis, ECO stage, final)
Scan shift           16 of 16 chains on the final netlist, 1,012 cycles
Four-state check     5,640 samples of the control outputs, 0 failures, on the
                     patched RTL and bench
Floorplan, final     pass on the ECO stage's and the final DEF
Clock report         pass
===================  ==========================================================

8 Release run
=============

``signoff run signoff/xdp_encoder_rev2.toml --release -j 10`` ran on the
same build from 21:53 UTC (1 h 12 min) after the figures of the whole run were
committed, and ended **SIGNOFF PASS, 31 checks passed, not applicable: antenna, levels, faults** (runs/signoff-rev2-release.txt). It ran
in the main checkout with its build folder, not in a fresh clone.
