.. ===========================================================================
.. release-1.0.rst
.. Release 1.0 of xdp_encoder from a clean checkout
.. ===========================================================================

==========================
Release 1.0 of xdp_encoder
==========================

1 Release commit
================

Release 1.0 is commit ``008ef77``. It holds the final RTL (frozen at
``ff2ceeb`` with the three changes of runs/rtl-freeze.rst), the flow of
layout run 33, the hand-off views of ``make views`` with the LEF abstract,
the three Liberty models and the pin order committed in ``views/``, the
abstract timing harness and the integration datasheet (doc/integration.rst).

The release was run from a fresh clone of that commit beside the main
checkout, so that sign-off's lock check could compare the locked limits,
with ``build`` linked to an empty folder. The three steps that the release
asks for ran one after the other, with the abstract timing harness between
the second and the third. Each was run once.

2 Runs
======

The steps and their times are listed below (UTC, 2026-12-21 and 22).

=============================  ========  ========  =======  ============
Step                           Start     End       Time     Result
=============================  ========  ========  =======  ============
``make signoff``               23:43:15  02:43:05  3 h 00   SIGNOFF PASS
``make views``                 02:43:05  02:43:15  10 s     nothing to
                                                            rebuild
``make abstract-timing``       02:43:15  02:43:35  20 s     tables as in
                                                            the datasheet
``signoff run ... --release``  02:43:35  05:25:16  2 h 42   SIGNOFF PASS
=============================  ========  ========  =======  ============

Both sign-off runs were given ``-j 8``. The layout took 13 minutes of
``make signoff``, and sign-off the rest.

3 make signoff
==============

``make signoff`` synthesized the RTL, built layout run 33's flow to GDS
(13 minutes), wrote the views and then ran the whole sign-off with
``-j 8`` beside the project's checks. The verdict was **SIGNOFF PASS**,
with 30 checks passed and four not applicable: frozen (nothing is frozen),
antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed). Against the sign-off of run 33 at ``c09df82``, lock
(2 of 2, against the locked limits), rebuilt (5 of 5: the LEF abstract, the
three Liberty models and the pin order) and record (16 of 16, every main
figure against runs/signoff.csv) now pass where they were not applicable.
The last lines of the run were these:

::

   PASS  rebuilt      5 of 5 items passed, 6 s
   PASS  slack        36 of 36 items passed, 5182 s
   PASS  ir           2 of 2 items passed, 9884 s
   PASS  routing      6 of 6 items passed, 10097 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_cycles_per_block=2 synth_cells=56093 die_area_um2=92846
   core_area_um2=89160 cell_area_um2=11770 wire_length_um=1.6011e+06
   power_mw=131.72 period_ns=0.9375 setup_slack_ns=0.042249
   hold_slack_ns=0.011 timed_endpoints=71502 exceptions=18
   excepted_endpoints=1396 max_delays_ns=0.9375
   SIGNOFF PASS xdp_encoder: 30 passed; not applicable: frozen, antenna, levels, faults

Every figure equals that of run 33's sign-off: setup +42.2 ps at SS and
hold +11.0 ps at FF in both modes, port skew 25.4 ps on ``clk``, IR 1.74%
on VDD (11.0 mV) and 1.88% on VSS (11.9 mV), power 131.7 mW on the
workload (112.8 mW of it the memories' added power), 0 routing violations,
opens and shorts, DRC on its sample of windows with no marker outside the
stock rules, coverage 99.5% of lines and 99.1% of branches, and mutants
96.7% over all modules (29 of 30, survivor 27) and 85.0% in control logic
(17 of 20). Timing, power and IR are estimates where they rest on the
memories' typical-only views.

The project's checks all passed beside it, as listed below.

===================  ==========================================================
Check                Result
===================  ==========================================================
Banned cells         0 of 5,217,023 instances in 11 netlists and DEF files
Scan shift           16 of 16 chains on the routed netlist, 1,009 cycles
Four-state check     5,640 samples of the control outputs, 0 failures
Floorplan, final     pass on the placed and the routed DEF
Clock report         pass (memory clocks within 20 ps of their registers)
===================  ==========================================================


4 make views
============

``make signoff`` builds the views before it starts sign-off, because the
rebuilt check compares them, so ``make views`` found every view up to date
and rebuilt none. The views of the release are listed below, with where
each stands.

==========================  ==========================================  ===========
View                        Path                                        Committed
==========================  ==========================================  ===========
GDS                         build/xdp_encoder/views/xdp_encoder.gds     no
Routed netlist              build/xdp_encoder/views/xdp_encoder.v       no
Routed netlist with fill    build/xdp_encoder/views/xdp_encoder_phys.v  no
and tap cells
SPEF (flow's extraction)    build/xdp_encoder/views/xdp_encoder.spef    no
Block constraints           build/xdp_encoder/views/xdp_encoder.sdc     no
LEF abstract                views/xdp_encoder.lef                       yes
Liberty, SS, TT and FF      views/xdp_encoder_SS.lib, _TT.lib, _FF.lib  yes
Pin order                   views/xdp_encoder.pins                      yes
Cell list                   build/xdp_encoder/views/approved_cells.txt  no (script:
                            and excluded_cells.tsv                      scripts/cell_list.tcl)
==========================  ==========================================  ===========

The committed views equal those of the release build byte for byte, and the
routed DEF equals that of layout run 33 in the main checkout's build.

``make abstract-timing`` then took 20 seconds. Its tables at SS and FF
equal, line for line, those in doc/integration.rst, section 12, which came
from the same harness on the main checkout's run 33 with the views of
``ffbceac``.

5 signoff run --release
=======================

The release run applies the release bars, with nothing allowed to stay
open. It ended **SIGNOFF PASS** with the same 30 checks passed and the same
four not applicable, and its report marks it as a release run. Its figures
equal those of ``make signoff`` line for line. The last lines were these:

::

   PASS  routing      6 of 6 items passed, 9672 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS xdp_encoder: 30 passed; not applicable: frozen, antenna, levels, faults

The full output of both runs is in runs/signoff-release-1.0.txt.

6 What is not signed off
========================

Both verdicts are SIGNOFF PASS, so every check of sign-off passed at
release 1.0. What the release does not sign off is listed below.

* The route stage's global route ends 4 tracks over the adjusted capacity
  at the west mouth of the horizontal channel beside bank column 1, and the
  flow accepts exactly these 4. Detailed routing ends with 0 violations,
  and sign-off's routing check passes. The row stays in signoff/pending,
  which is the project's own and judged by no check of sign-off (record of
  run 33, section 2).
* Mutants 27, 95, 96 and 104 of the sign-off draw survive at the release,
  with 96.7% and 85.0% against bars of 85% and 70%. Mutant 27 is caught
  from commit ``0f2de00`` on, after the release. The others are equivalent
  by reasoning, which is not a proof (doc/design_review.rst, section 2).
* Timing, power and IR rest on the memories' typical-only views and are
  estimates, and the memories have no layout for DRC and LVS.
* DRC ran on 194 of the die's 968 windows, as at every run of the block.
* The timing models are functional only, leave out the exceptions given
  with -to, and read hold up to 19 ps more optimistic than flat timing
  (doc/integration.rst, sections 11 and 12).

7 Continuous integration
========================

Clean-clone CI (``.ci/run`` with CI=true and an empty HOME) passed 11 of 11
at the release commit ``008ef77`` in 22 minutes, while the release's
``make signoff`` ran beside it.
