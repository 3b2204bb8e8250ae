# Socotra-XDP cross-die parity encoder

`xdp_encoder` computes the parity units of a flash stripe while the stripe's
data units stream from the host write buffer to the flash channel fabric of
an SSD controller. Data passes through unchanged, three cycles late. Every
256-bit block is rotated by its circulant shift and XORed into up to four
parity accumulators held in eight single-port 256 x 256 SRAM banks, and a
close pass solves the dual-diagonal part of a quasi-cyclic LDPC code. A spill
engine moves open stripes to DRAM and back over a 256-bit AXI4 port. The
block is implemented flat on ASAP7 with the product's approved cell list, at
1066.7 MHz, with 16 SRAM macros.

![Placed layout](doc/layout.png)

The picture is the placed layout of layout run 33 (runs/runs.rst), drawn
by `scripts/picture.py`: the eight banks in two rows on the north and south
core edges, the lanes and pending buffer in the horizontal channel, the
spill buffers in the north-east, the readout buffers and the pass-through
output stage (magenta) on the east edge, and the two code tables in the
south-west, between the first rows of VDD and VSS bumps. Lane 0's
registers are blue and lane 1's orange.

## Targets

Targets against measured results are listed below, each with the run that
measured it. Rows marked 1.2 are from the delivered design, release 1.2
(layout run 33 with the ECOs of `eco/rev2` and `eco/rev3`), and its whole
sign-off run at commit `aedb099` (runs/signoff-rev3.txt), which its
`--release` run from a fresh clone of `4110501` repeated
(runs/signoff-rev3-release-clone.txt). The other rows
are release 1.0's, from layout run 33 and its whole sign-off run at
`c09df82`, which the release runs at `008ef77` repeated.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 0.9375 ns | 1.2: sign-off +14.8 ps in the functional mode (estimate); flow's extraction +2.5 ps | sign-off slack |
| Hold at the fast corner | 0 (at least +9.2 ps) | 1.2: sign-off +10.4 ps in both modes (estimate); flow's extraction +11.8 ps | sign-off slack |
| Firmware clock | 2.5 ns | met in both modes at every corner (estimate) | sign-off slack |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0, also at WAIT_LIMIT 1 with readout and eviction running (`displace_rate`) | sign-off bench and goals |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench check |
| Update write-back | at most 6 cycles | 5 (units 0, 1), 6 (units 2, 3) | RTL assertion in the top |
| Instances | about 48,000 planned | 1.2: 56,647 synthesized cells (sign-off's count; 56,093 at release 1.0, 53,645 at trial synthesis) | sign-off size; runs/00-trial-synthesis.rst |
| Outline | die at most 92,900 um2 | 92,846 um2 (430.92 x 215.46 um) | sign-off goals |
| SLVT share | at most 35% | 1.2: 5.4% routed | `make eco-check-final` |
| Starting utilization | 46% | 45.9% (1.2: 49.2% routed) | floorplan, `make eco-check-final` |
| Port registers near the mean clock arrival | 5% of the period: clk 46.9 ps, fw_clk 125 ps | 1.2: clk 25.8 ps (slow), fw_clk 8.3 ps | sign-off clocks |
| Memory clocks near their registers (R9) | 20 ps | at most 9.7 ps | `make clock-report` |
| Static IR drop | 2% on VDD and VSS | 1.2: VDD 1.74% (11.0 mV), VSS 1.88% (11.9 mV) (estimate) | sign-off IR |
| Power | (reported) | 1.2: 132.0 mW on the workload at the slow corner (estimate; 112.8 mW of it is the memories' added power) | sign-off power |
| Scan | 16 chains within 10% | 1.2: 16 chains of 974 to 1,071 flops, shift simulation passes on the routed netlist | `make eco-check-final`, `make eco-scan-shift` |
| Banned cells | none | 1.2: none in 5 netlists and DEF files of the repair (11 at release 1.0) | `make eco-check-cells` |
| Routing | no violation | 1.2: 0 rule violations, 0 opens, 0 shorts | sign-off routing |
| DRC, LVS | no class beyond a stock block's | 1.2: both pass (DRC on 194 of 968 windows) | sign-off DRC and LVS |
| Coverage | 90% lines and branches | 1.2: 99.5% lines, 99.1% branches | sign-off coverage |
| Mutants | 85% all, 70% control | 1.2: 100% all (30 of 30), 85.0% control (17 of 20) | sign-off mutants |
| Hand-off views | rebuilt from the committed files | 1.2: LEF abstract, Liberty at SS, TT and FF (`views/rev3/`) and pin order equal to the built ones (5 of 5) | sign-off rebuilt |
| Timing model against flat timing | (reported) | port groups within -8.8 to +19.0 ps at SS and FF | `make abstract-timing`, doc/integration.rst section 12 |


Figures marked as estimates rest on the fakeram macros, whose Liberty is
typical only: sign-off notes that paths touching them are estimates, and
their power is what Liberty and the added macro power state.

## Status

**Release 1.2 is the delivered design.** Its whole sign-off run, `make signoff` from the build that make rebuilds, ended **SIGNOFF PASS**, and so did its `--release` run. It repairs five
faults that releases 1.0 and 1.1 both carry. Four of them close a stripe
with wrong parity while CLOSE is accepted, and the fifth loses a status bit:

- a unit right behind a one-beat unit of the same column was accepted;
- RELEASE and a unit's first beat in the same cycle were both taken;
- a short unit with an odd number of blocks put the next block on busy
  banks, and corrupted another slot's parity;
- after a failed refill, OPEN let the old stripe's units into the new one;
- a second REFILL after a failed one lost the units taken during the first,
  while their columns stayed in the mask.

The outcomes that the repair gives are in doc/interface.rst, sections 4 to
8. The register map and ID are unchanged. The repair is a functional ECO on
the routed database of release 1.1, and `make signoff` rebuilds it from a
clean checkout: release 1.0's layout from the released files, the ECO of
revision 2 (`eco/rev2/`), and then the repair:

- the patches of `eco/rev2/` and `eco/rev3/` are applied to a copy of the
  released RTL and bench, and the copy is synthesized again;
- `eco/cone_match.py` finds the changed endpoints and the nets of release
  1.1's routed netlist that the patch can read, by simulation, and proves
  each reused net and each of five cut nets with an SMT solver;
- `eco/functional.tcl` places the patch with every start cell locked
  (653 gates, 112 flops that hold each slot's mask at REFILL on nine leaf
  buffers of their own, 322 taps), sweeps 228 gates of the old logic,
  stitches the new flops into chains 0 and 1 through delay cells, reroutes
  the touched nets and repairs only new cells.

Each fault has a test in the testbench's errors or spill_errors run that
fails on release 1.1's RTL and passes on the repaired RTL (runs/rev3-eco.rst,
section 2). `make signoff SIGNOFF_FLAGS='--record -j 14'` at commit
`aedb099` built it and ran the whole sign-off of
`signoff/xdp_encoder_rev3.toml` beside the project's checks
(runs/signoff-rev3.txt):

| Item | Goal | Result |
|---|---|---|
| Verdict | SIGNOFF PASS | **SIGNOFF PASS**, 30 checks passed; not applicable: antenna, levels, faults, record (figures written by `--record`) |
| Start cells moved | 0 | 0 |
| Cells added | at most 1,300 | 1,236 |
| Cells removed | at most 228 | 228 |
| Cells resized | (reported) | 0 start cells |
| Nets rerouted | at most 3,298 | 2,223 |
| Setup at SS | at least 0 | +14.8 ps (`u_ingress.fifo_count[0]` into `u_parity_store.bank_addr[17]`; release 1.1: +43.5) |
| Hold at FF | at least +9.2 ps | +10.4 ps in both modes (release 1.1: +11.0) |
| Coverage of the repaired RTL | 90% lines and branches | 99.5% lines, 99.1% branches |
| Mutants of the repaired RTL | 85% all, 70% control | 100% all (30 of 30), 85% control (17 of 20; 96, 97 and 106, release 1.1's survivors) |
| IR drop, power | 2%; (reported) | VDD 1.74%, VSS 1.88%; 132.0 mW (estimates) |
| Hand-off views | rebuilt from the committed files | LEF, three Liberty models (`views/rev3/`) and release 1.0's pin order equal the built ones (5 of 5) |
| Project checks | pass | banned cells 0 of 3,299,457 instances in 5 netlists and DEF files; scan shift 16 of 16 chains; four-state check 5,640 samples, 0 failures; floorplan and final checks pass; clock report passes |

![Release 1.2 ECO](doc/rev3_layout.png)

The picture shows the repair's patch (red) in the register block at the
west edge, and release 1.1's spare cells (blue), which the repair does not
use (`make rev3-picture`).

**Release 1.2 is commit `4110501`.** In a fresh clone of that commit with
an empty build folder, `make signoff SIGNOFF_FLAGS='--release -j 14'`
rebuilt every level (release 1.0, the revision 2 ECO and the repair) and
ended **SIGNOFF PASS** in 68 minutes in all, with 31 checks passed and
antenna, levels and faults not applicable
(runs/signoff-rev3-release-clone.txt). The repaired layout's DEF equals
the one of the main checkout's build byte for byte. The record check
passed 16 of 16 items against the whole run's figures in
runs/signoff.csv, so every figure above is also the release run's; the
frozen figures (0 moved, 1,236 added, 228 removed, 0 resized, 2,223 nets
rerouted) were the same as well. The project's checks passed beside it,
and clean-clone CI passed 12 of 12 at `4110501`.

Two runs came before it (runs/rev3-eco.rst, section 6). At `caeda4a`,
the `--release` run on the main checkout's build passed as well
(runs/signoff-rev3-release.txt). A fresh clone of `c8bf211` failed frozen
and goals, because `make signoff` did not build release 1.1's final DEF,
the frozen check's start, and only the main checkout's build held it.
`4110501` makes `make signoff` build it.

Open for release 1.2:

- Setup margin: the repair puts one gate (the FAILED test of the head's
  slot) into release 1.0's issue path, from the slot state into the bank
  address registers. The flow reads +2.5 ps there and sign-off +14.8 ps,
  and the Liberty model's `clk` minimum period is 935.0 ps against 937.5. The ECO's own setup goal
  is therefore the limit, where release 1.1's was within 5 ps of release
  1.0.
- Bench weaknesses of the repair: the test of RELEASE against a first beat
  sweeps one clock phase, the bank spacing's cost is not measured at the
  port, and the failed-refill tests use one timing. Not tested: CLOSE one
  or two edges after a first beat, RELEASE from FAILED while dropped units
  drain, and a SLOTs_MASK write in FAILED while they drain
  (runs/rev3-eco.rst, section 2).
- Release 1.1's own open items below still hold for the parts of the layout
  that the repair does not touch.

**Release 1.1 (revision 2)** added PENDING_LEVEL (0x014) and ID 0x5844_5032
by a functional ECO on release 1.0's routed database, with 918 spare cells
(doc/integration.rst, section 15). Its whole run and its `--release` run
at `317f708` and `5b75db8` both ended SIGNOFF PASS (runs/signoff-rev2.txt,
runs/signoff-rev2-release.txt, runs/rev2-eco.rst): 0 start cells moved,
1,759 added, 307 removed, 2,357 nets rerouted, setup +43.5 ps, hold
+11.0 ps. Its script `eco/rev2.tcl` is now `eco/functional.tcl`, which
rebuilds the same DEF, and `make rev2-signoff` still signs it off alone,
outside `make signoff` and CI. Open for release 1.1:

- The ECO loses 3 to 5 ps of the flow's setup figure on release 1.0's own
  worst path (`pt_ready` into `u_ingress.u_pt_out.skid_count[2]`). New
  wires in the register block couple onto the clock branch from which that
  port's budget is counted. Sign-off still reads +43.5 ps.
- The flow read +30.9 ps of hold on the shift path from
  `u_pending.level[2]` into the next chain flop, while sign-off read
  -9.0 ps at every corner. A delay cell now follows each new flop. The
  cause of the difference is not traced.
- The placement of the patch follows its neighbours. The peak register
  stands beside the lanes, and its outputs run to the read mux in the
  register block. The dispatch unit holds one spare cluster only, since the
  cluster count comes from a pitch search.
- Bench weaknesses of revision 2: a write that loads a wrong peak that no
  later read sees is not caught, and the exact cycle of a write against a
  reservation cannot be aimed from the ports. Whether one stream at wait
  limit 1 fills the pending buffer depends on the random write channel:
  each test asks it of one of its streams.

**Release 1.0 is commit `008ef77`.** In a fresh clone of that commit with an
empty build folder, `make signoff` ended **SIGNOFF PASS**, with 30 checks
passed and four not applicable, in 3 hours, and its project checks all
passed. `make views` then found every view built, and `signoff run
signoff/xdp_encoder.toml --release` ended **SIGNOFF PASS** as well, in 2
hours 42 minutes (runs/release-1.0.rst, runs/signoff-release-1.0.txt). Every figure of the
release run equals that of layout run 33's whole sign-off at `c09df82`,
which the targets table cites. Clean-clone CI passed 11 of 11 at
`008ef77`.

Both verdicts pass, so every check of sign-off passed at release 1.0. Still
open at the release, and listed below: the 4 tracks of overflow that
detailed routing starts from (the pending row, the project's own, which no
check of sign-off judges), the surviving mutants of the release's draw, and
the figures that rest on the memories' typical-only views, which are
estimates.

Hand-off: `make views` builds every view of the routed block (GDS, both
routed netlists, SPEF, the block's constraints, the LEF abstract, Liberty
models at SS, TT and FF and the pin order) in `build/xdp_encoder/views/`.
The LEF abstract, the three models and the pin order are committed in
`views/`, and sign-off's rebuilt check compared them with those of the
release build (5 of 5). The cell list is `scripts/cell_list.tcl` with the
table of excluded cells that it writes. doc/integration.rst is the
datasheet for the controller's top-level team.

After the release, commit `0f2de00` extends the testbench run `displace`
so that it catches mutant 27 (section 2 of doc/design_review.rst). A
partial sign-off run of that commit on layout run 33 (bench, coverage,
mutants and gatesim, not the whole run) passed with mutants at 30 of 30
over all modules and 17 of 20 in control logic, and clean-clone CI passed
11 of 11 at it. The layout, the views and every other check are those of
release 1.0.

The design is laid out flat, so sign-off's timing is the flat timing of the
whole block.

The RTL was frozen at commit `ff2ceeb`. Three changes followed, each with
its reason in runs/rtl-freeze.rst: the reset bypass cells of run 25, and
for the pending buffer the WAIT_LIMIT and DISPLACE_COUNT registers (`1740659`) and
the fixes from their review (`e9ab063`). WAIT_LIMIT (1 to 16 cycles,
reset value 16) lets firmware give background requests priority over
incoming updates, and so brings the pending-update buffer into ordinary
traffic. The buffer now retries its entries in turn. At the reset value the
arbitration is that of the frozen RTL. The testbench runs `displace` and
`displace_rate` set the limit to 1 under a full-rate stream with readout,
eviction, close and refill running: 305 and 1,027 displacements, the stream
at 2.0 cycles per block with `wr_ready` never low, every stripe against the
reference model. Every other run checks that the reset limit displaces
nothing. Two earlier runs were folded into others to stay within twelve
(`two_stripes` into `mixed`, `reset_fw` into `reset_core`).

The checks that passed in the release's `make signoff` are lock (against
the locked limits), rebuilt, size, design, structure, bench, equiv,
coverage, rtl, crossings, gatesim, mutants, LVS, grid, DRC, placement,
parasitics, electrical, slack, corners, macros, constrained, clocks,
exceptions, sdc, power, IR, routing, goals (the outline goal among them:
92,846 um2 against at most 92,900) and record. Not applicable: frozen,
antenna (the kit has no antenna rules), levels (no hardened block) and
faults (none listed). Slack is met in both modes at every corner:
functional setup +42.2 ps at the slow corner and hold +11.0 ps at the fast
one. IR drops 11.0 mV (1.74%) on VDD and 11.9 mV (1.88%) on VSS, against
12.6 mV. The routing check found 0 rule violations, 0 opens and 0 shorts.
DRC passed on its sample of 194 of the die's 968 windows.

The project's own checks, run beside sign-off by `make signoff`, passed in
the release run: banned cells (0 of 5,217,023 instances in 11 netlists and
DEF files), scan shift of all 16 chains on the routed netlist, the
four-state reset check, the floorplan and final checks, and the clock
report.

Open items (the first in signoff/pending):

* overflow before detailed routing: the route stage starts from a global
  route 4 tracks over the adjusted capacity (run 33; 46 on run 32), on four
  edges with free tracks at x = 126 um, the west mouth of the horizontal
  channel beside bank column 1, where the router's rounds stall. Three
  changes of the placement there (the bank selects held along the pin
  edges, room kept beside the bank pins, a density cap over the mouth) left
  333, 86 and 34 tracks, so the flow's placement stays, and the route stage
  accepts exactly these 4 (60 before). Detailed routing ends with 0
  violations. The figure moves by tens to hundreds of tracks with small
  changes of the placement (record of run 33, section 2).
* test weaknesses: release 1.0's mutant draw leaves 27, 95, 96 and 104,
  and the second draw (`--seed 2`, a review run on a copy of the RTL and
  testbench of run 33) 103. Mutant 27 (bit 1 of the refill engine's wait
  count held at 0) is caught since `0f2de00`, after the release (above).
  The others change nothing that an input sequence can show, by reasoning
  (doc/design_review.rst, section 2), which is not a proof. Two cases of
  the review are not shown by a failing copy of the RTL: F3 with two
  displacements wanted and one entry free, which no run reaches, and R5's
  wait for the pending entries of a closing slot, whose write-backs land
  before the pass reaches their rows. DISPLACE_COUNT's hold at 0xFFFF is
  not simulated. The new check of `displace` requires DISPLACE_COUNT to
  grow after the limit is raised, not a given count, because the
  specification gives none. Group B's write-back lands at exactly the
  6-cycle limit.
* the RTL assertions are disabled only while the internal reset is high.
  Started from a random state, as a probe of the bench did, one fires at
  the start of the run, because the reset synchronizers assert the internal
  reset on the clock and not at once. The bench and sign-off start from a
  defined state and do not see it, and no check covers the assertions'
  reset condition.
* the Liberty models leave out the exceptions given with -to. Those on the
  reset synchronizers change what the models say about `rst_n` and
  `fw_rst_n`, so the top must add a hold exception and a bound on its reset
  wires (doc/integration.rst, section 11). The models are also up to 19 ps
  optimistic on hold against flat timing, and the top is asked to keep
  20 ps of margin there (section 12).

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks on the released
RTL, its lock, design and bench checks on the RTL and bench of revision 3
(the delivered design), the cell-list self-test,
synthesis and the layout through placement, the banned-cell check on every
netlist and DEF, the floorplan and scan checks, the four-state reset check,
the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed DEF. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/xdp_encoder/synth/` |
| `make place` | floorplan, power grid and placement databases |
| `make groute` | global route and congestion map |
| `make finish` | release 1.0: clock tree, routing, hold ECO, final DEF, netlist and GDS |
| `make signoff` | the delivered design from a clean checkout: release 1.0's layout, the ECOs of revisions 2 and 3, their final DEF, netlist, GDS and views, then the whole sign-off run of `signoff/xdp_encoder_rev3.toml` beside the project's own checks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make base-signoff` | release 1.0's own sign-off, of `signoff/xdp_encoder.toml` |
| `make views` | hand-off views of the routed block in `build/xdp_encoder/views/` (doc/integration.rst, section 2) |
| `make commit-views` | copies the views that are committed into `views/`, after a change of the layout |
| `make abstract-timing` | each port group's slack at SS and FF on the timing model and flat (needs a whole sign-off run's extraction) |
| `make clock-report` | clock arrivals at the port registers and the memories |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make equiv` | equivalence of a netlist with the RTL |
| `make rev2-finish` | release 1.1: the patched RTL synthesized, the ECO on release 1.0's routed database, final DEF, netlist and GDS in `build/rev2/` |
| `make rev2-views` | hand-off views of release 1.1 in `build/rev2/views/`; `make rev2-commit-views` copies those that changed into `views/rev2/` |
| `make rev2-signoff` | the whole sign-off of `signoff/xdp_encoder_rev2.toml` beside the project's checks on the ECO database |
| `make rev2-picture` | the picture of the ECO's patch and spare cells, `doc/rev2_layout.png` |
| `make rev3-finish` | the repair: the RTL with both ECOs' patches synthesized, the ECO on release 1.1's routed database, final DEF, netlist and GDS in `build/rev3/` |
| `make rev3-views` | hand-off views of the repair in `build/rev3/views/`; `make rev3-commit-views` copies those that changed into `views/rev3/` |
| `make rev3-picture` | the picture of the repair's patch, `doc/rev3_layout.png` |
| `make ci` | every landing check |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files and the installed tools.

## Tools

The project needs the sign-off command `signoff`, whose verdict is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst).
Open tools draw the pictures and merge the GDS (KLayout, OpenROAD), and
an SMT solver (z3, the Debian package of that name) proves the nets that
the revision 3 ECO reuses.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: code, data path, pipeline, memories, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, commands and outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, channels, pins and power grid |
| [doc/integration.rst](doc/integration.rst) | hand-off datasheet for the controller's top: views, pins, budgets, clocks, resets, scan, power, exceptions and abstract timing |
| [runs/runs.rst](runs/runs.rst) | layout runs and their records |
| [runs/rev2-eco.rst](runs/rev2-eco.rst) | record of the revision 2 ECO (release 1.1) |
| [runs/rev3-eco.rst](runs/rev3-eco.rst) | record of the revision 3 ECO, the repair of five faults |
