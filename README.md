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

The picture is the placed layout of layout runs 30 and 32, which share it
(runs/runs.rst), drawn by `scripts/picture.py`: the eight banks in two rows
on the north and south core edges, the lanes and pending buffer in the
horizontal channel, the spill buffers in the north-east, the readout
buffers and the pass-through output stage (magenta) on the east edge, and
the two code tables in the south-west, between the first rows of VDD and
VSS bumps. Lane 0's registers are blue and lane 1's orange.

## Status

The design is **signed off** at the whole sign-off run of layout run 32:
`make signoff` with `--record`, at commit `af1448f` (flow of commit
`a50f370`, netlist `cd9d0ac507cd`), ended **SIGNOFF PASS** with 28 checks
passed and six not applicable (runs/signoff.rst, runs/signoff-run32.txt,
runs/signoff.csv). The RTL was frozen at commit `ff2ceeb`, with one later
change whose reason came from the sign-off crossing check
(runs/rtl-freeze.rst). The design is laid out flat, so sign-off's timing
is the flat timing of the whole block.

The checks that passed are lock, design, size, structure, equiv, bench,
coverage, rtl, crossings, LVS, gatesim, mutants, DRC, placement,
electrical, parasitics, slack, corners, power, grid, exceptions,
constrained, clocks, sdc, IR, macros, routing and goals. Not applicable:
frozen, antenna (the kit has no antenna rules), rebuilt (no committed view
is listed), levels (no hardened block), faults (none listed) and record
(the run wrote the figures). Slack is met in both modes at every corner:
functional setup +39.7 ps at the slow corner and hold +9.2 ps at the fast
one. IR drops 11.1 mV (1.76%) on VDD and 11.8 mV (1.88%) on VSS, against
12.6 mV. The routing check found 0 rule violations, 0 opens and 0 shorts
on the two tilings of the die that it checks (the 194 markers that one
tiling finds lie on its tiles' seams and move with the tiling: record of
runs 28 to 32, section 5); DRC passed on its sample of 194 of the die's 968
windows.

The project's own checks, run beside sign-off by `make signoff`, pass on
run 32: banned cells (11 netlists and DEF files), scan shift of all 16
chains on the routed netlist, the four-state reset check, the floorplan and
final checks, and the clock report.

After that run the testbench changed, and the RTL and the layout did not:
the run `refill_bg` (a refill under a full-rate stream, commit `dbf7f46`),
read-back checks in the `errors` run (`5ca84ac`), which caught a survivor
of a second mutant draw, and eight RELEASE tries in the same run
(`cc4bdf5`), which catch mutant 29 by aim and no longer by the cycle in
which a command lands. The checks that read the bench were run again on
`cc4bdf5` without the rest (`signoff run --only
lock,design,bench,coverage,gatesim,mutants,goals`, not a sign-off): all
seven pass, with 16 of 16 bench runs, 24 of 24 gate-level runs, coverage
95.8% of lines and 94.0% of branches and the sign-off draw's mutant
figures (runs/signoff-bench-rerun.txt). For review, DRC and the mutant
check were also run with `--seed 2`: DRC passes on another 194 windows,
and the second draw catches 26 of 30 mutants (its bar) and 17 of 20 in
control logic (runs/mutants-seed2.txt).

Open items (the first in signoff/pending):

* overflow before detailed routing: the route stage starts from a global
  route that exceeds the adjusted capacity by 46 tracks (run 32), all on
  edges that still have free tracks, at the west pin edge of bank column 1.
  The flow accepts up to 60, against the rule of starting detailed routing
  with none. Detailed routing ends with 0 violations.
* test weaknesses: the mutant check leaves survivors 5, 95, 96, 97, 98, 99
  and 104. Mutants 5, 98 and 99 lie in the pending buffer's displacement
  path, which no run reaches; 95, 96 and 104 change nothing that any input
  sequence can show, by reasoning (the check's proof was undecided in its
  time); 97 makes the refill engine escalate, and the displaced updates are
  then carried correctly. The reasons are given in the review's open
  points (doc/design_review.rst, section 2). Control mutants stand
  exactly at the 70% limit in the sign-off draw, and the second draw
  (`--seed 2`) catches exactly its bar of 26 of 30 over all modules, its
  four survivors there all in the escalation and displacement path.
  Group B's write-back lands at exactly the 6-cycle limit.
* the hand-off views (Liberty at SS, TT and FF, LEF abstract, `make views`)
  are built but not compared by sign-off (no `[[rebuilt]]` entry), and the
  Liberty leaves out the exceptions with -through or -to.

Targets against measured results are listed below, each with the run that
measured it. Every figure is from layout run 32 and its whole sign-off run
at commit `af1448f`, unless another source is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 0.9375 ns | sign-off +39.7 ps in the functional mode (estimate); flow's extraction +18.1 ps | sign-off slack |
| Hold at the fast corner | 0 | sign-off +9.2 ps in both modes (estimate); flow's extraction +9.9 ps | sign-off slack |
| Firmware clock | 2.5 ns | met in both modes at every corner (estimate) | sign-off slack |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0 | sign-off bench and goals |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench check |
| Update write-back | at most 6 cycles | 5 (units 0, 1), 6 (units 2, 3) | RTL assertion in the top |
| Instances | about 48,000 planned | 55,607 synthesized cells (sign-off's count; 53,645 at trial synthesis) | sign-off size; runs/00-trial-synthesis.rst |
| SLVT share | at most 35% | 0.5% synthesized, 4.1% routed | synthesis report, `make check-final` |
| Starting utilization | 46% | 45.9% (48.2% routed) | floorplan, `make check-final` |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps) | clk 20.8 ps (slow), fw_clk 4.8 ps | sign-off clocks |
| Memory clocks near their registers (R9) | 20 ps | at most 7.7 ps | `make clock-report` |
| Static IR drop | 2% on VDD and VSS | VDD 1.76% (11.1 mV), VSS 1.88% (11.8 mV) (estimate) | sign-off IR |
| Power | (reported) | 130.9 mW on the workload at the slow corner (estimate: 112.7 mW of it is the memories' added power) | sign-off power |
| Scan | 16 chains within 10% | 16 chains of 973 to 974 flops, shift simulation passes on the routed netlist | `make check-final`, `make scan-shift` |
| Banned cells | none | none in 11 netlists and DEF files | `make check-layout-cells` |
| Routing | no violation | 0 rule violations, 0 opens, 0 shorts | sign-off routing |
| DRC, LVS | no class beyond a stock block's | both pass (DRC on 194 of 968 windows) | sign-off DRC and LVS |
| Coverage | 90% lines and branches | 95.8% lines, 94.0% branches | sign-off coverage |
| Mutants | 85% all, 70% control | 96.7% all, 70.0% control | sign-off mutants |

Figures marked as estimates rest on the fakeram macros, whose Liberty is
typical only: sign-off notes that paths touching them are estimates, and
their power is what Liberty and the added macro power state.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench, coverage and mutant checks, the cell-list self-test,
synthesis and the layout through placement, the banned-cell check on every
netlist and DEF, the floorplan and scan checks, the four-state reset check,
the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed DEF. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/xdp_encoder/synth/` |
| `make place` | floorplan, power grid and placement databases |
| `make groute` | global route and congestion map |
| `make finish` | clock tree, routing, hold ECO, final DEF, netlist and GDS |
| `make signoff` | the whole sign-off run beside the project's own checks (`SIGNOFF_FLAGS=--record` writes runs/signoff.csv) |
| `make views` | hand-off views of the routed block: Liberty at SS, TT and FF and the LEF abstract, in `build/xdp_encoder/views/` |
| `make clock-report` | clock arrivals at the port registers and the memories |
| `make check-floorplan` | floorplan and scan targets of the placed design |
| `make equiv` | equivalence of a netlist with the RTL |
| `make ci` | every landing check |

`build/` may be a link to a cache folder. Every result is rebuilt from the
committed files and the installed tools.

## Tools

The project needs the sign-off command `signoff`, whose verdict is the
project's sign-off, and the synthesis, layout, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst).
Open tools draw the pictures and merge the GDS (KLayout, OpenROAD).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: code, data path, pipeline, memories, clocks and resets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, commands and outcomes where requests meet |
| [doc/design_review.rst](doc/design_review.rst) | review findings with their fixes and tests |
| [doc/floorplan.rst](doc/floorplan.rst) | floorplan, channels, pins and power grid |
| [runs/runs.rst](runs/runs.rst) | layout runs and their records |
