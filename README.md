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

The design is **not signed off**. The RTL was frozen at commit `ff2ceeb`,
with one later change whose reason came from the sign-off crossing check
(runs/rtl-freeze.rst). RTL, testbench, constraints, synthesis and the
layout flow from synthesis to GDS are in place, and every landing check
passes. The design is laid out flat, so sign-off's timing is the flat
timing of the whole block.

Layout run 32 (flow of commit `a50f370`, netlist `cd9d0ac507cd`) is
the current layout. It has the placement, clock tree and global-route
stage of run 30 and differs from it only by M7 pads under the power grid's
V7 arrays and the wiring that routes around them (record of runs 28 to 32,
section 4).

The last whole sign-off run is that of layout run 30 (`make signoff` with
`--record`, started at commit `6aa3605`; runs/signoff.rst and
runs/signoff-run30.txt). It ended SIGNOFF FAIL with 26 checks passed
and two failed. DRC failed on one rule, V7.M7.EN.1: the end cuts of 21 of
the power grid's V7 arrays in its sample of 194 of the die's 968 windows
had no M7 enclosure, which run 32 fixes. Routing failed only through the
pending row that the run read at its start; its rules, opens and shorts
items pass, so the row is removed. Every other check passes: lock, size,
design, structure, equiv, bench, coverage, rtl, gatesim, crossings,
mutants, placement, LVS, grid, electrical, parasitics, slack, corners,
macros, power, clocks, exceptions, constrained, sdc, IR and goals. Slack
is met in both modes at every corner: functional setup +35.5 ps at the
slow corner, hold +9.3 ps at the fast one in both modes. IR drops 11.1 mV
(1.76%) on VDD and 11.8 mV (1.88%) on VSS, against 12.6 mV.

On run 32, sign-off's DRC and IR checks were run alone (`signoff run --only
drc,ir`, not a sign-off): DRC passes on the same 194 windows, and IR
drops 11.1 mV (1.76%) on VDD and 11.8 mV (1.88%) on VSS. Run 32 has not
had a whole sign-off run; that run is the next step, and the only one
between the design and its sign-off that is known.

The project's own checks pass on run 30: banned cells (11 netlists and
DEF files), scan shift of all 16 chains on the routed netlist, the
four-state reset check, floorplan and final checks, and the clock report.

Open items (the first in signoff/pending):

* overflow before detailed routing: the route stage starts from a global
  route that exceeds the adjusted capacity by 46 tracks (run 32; 39 on run
  30), all on edges that still have free tracks, at the west pin edge of
  bank column 1. The flow accepts up to 60.
* the open router's checker, run over the whole die outside sign-off
  with one tiling, reports markers that the layout tool does not see,
  along straight seams of its router's regions and at some pins: 193 on
  run 27, 157 on run 30 and 194 on run 32. Sign-off's routing check on run
  30 ran the same checker on two tilings of the die and passed its rules
  item with 0 violations. Whether run 32's markers pass it too is known
  only after its whole run (record of runs 28 to 32, section 3).
* test weaknesses: the mutant check on run 30 left survivors 5 (a bit of
  the pending buffer's write data, a path that no run reaches), 95 (the
  readout's `active` reset value) and 96 (the close pass's
  `start_delayed`); control mutants stand exactly at the 70% limit, and
  group B's write-back at exactly the 6-cycle limit.
* the hand-off views (Liberty at SS, TT and FF, LEF abstract, `make views`)
  are built but not compared by sign-off, and the Liberty leaves out the
  exceptions with -through or -to.

Targets against measured results are listed below, each with the run that
measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 0.9375 ns | sign-off +35.5 ps in the functional mode; flow's extraction +15.6 ps (run 30), +18.1 ps (run 32) | sign-off, layout run 30 |
| Hold at the fast corner | 0 | sign-off +9.3 ps in both modes; flow's extraction +10.0 ps (run 30), +9.9 ps (run 32) | sign-off, layout run 30 |
| Firmware clock | 2.5 ns | met in both modes at every corner | sign-off, layout run 30 |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0 | sign-off bench and goals, layout run 30 |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench check |
| Update write-back | at most 6 cycles | 5 (units 0, 1), 6 (units 2, 3) | RTL assertion in the top |
| Instances | about 48,000 planned | 55,607 synthesized cells (sign-off's count; 53,645 at trial synthesis) | sign-off size, run 30; runs/00-trial-synthesis.rst |
| SLVT share | at most 35% | 0.5% synthesized, 4.1% routed | synthesis report, `make check-final` on run 30 |
| Starting utilization | 46% | 45.9% (48.2% routed) | floorplan, run 30 |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps) | clk 19.9 ps (slow), fw_clk 4.8 ps | sign-off clocks, run 30 |
| Memory clocks near their registers (R9) | 20 ps | at most 7.9 ps | `make clock-report`, run 30 |
| Static IR drop | 2% on VDD and VSS | VDD 1.76% (11.1 mV), VSS 1.88% (11.8 mV) | sign-off, run 30; sign-off's IR check alone, run 32 |
| Power | (reported) | 130.9 mW on the workload at the slow corner | sign-off power, run 30 |
| Scan | 16 chains within 10% | 16 chains of 973 to 974 flops, shift simulation passes on the routed netlist | run 30 |
| Banned cells | none | none in 11 netlists and DEF files | run 30 |
| Routing | no violation | rules, opens and shorts pass | sign-off routing, run 30 |
| DRC, LVS | no class beyond a stock block's | LVS passes (run 30); DRC fails on run 30 (V7.M7.EN.1, 21 cuts) and passes on run 32 (194 of 968 windows) | sign-off, run 30; sign-off's DRC check alone, run 32 |
| Coverage | 90% lines and branches | 95.8% lines, 94.0% branches | sign-off, run 30 |
| Mutants | 85% all, 70% control | 96.7% all, 70.0% control | sign-off, run 30 |

Timing and power figures that rest on the fakeram macros are estimates,
because their Liberty is typical only.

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
