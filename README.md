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

The picture is the placed layout of layout run 14 (runs/runs.rst), which
shows the floorplan best: the eight
banks in two rows on the north and south core edges, the lanes and pending
buffer in the horizontal channel, the spill buffers in the north-east, the
readout buffers and the pass-through output stage on the east edge.

## Status

The design is **not signed off**. The RTL was frozen at commit `ff2ceeb`,
with one later change whose reason came from the sign-off crossing check
(runs/rtl-freeze.rst). RTL, testbench, constraints, synthesis and the
layout flow from synthesis to GDS are in place, and every landing check
passes. The last whole sign-off run (layout run 24, built before the last
RTL and constraint changes) passed lock, size, design, bench, coverage,
mutants, placement, grid, DRC and LVS, failed structure and crossings, and
stopped before its timing, power and IR checks reported. On layout run 25,
built from the current RTL and constraints, structure and crossings pass. The open items
stand in signoff/pending. Targets against measured results are listed
below, each with the run or commit that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 0.9375 ns | placed WNS +24.5 ps, TNS 0 (estimated wires) | layout run 25 and CI placement |
| Core clock, routed | 0.9375 ns | setup +59.1 ps (slow), hold +9.8 ps (fast) by the flow's extraction; sign-off's fast corner: functional hold +9.4 ps, one functional setup miss of -162 ps on the scan lockup crossing into fw_clk, scan-mode hold misses up to -155 ps; slow and typical corners not judged yet | layout run 25 |
| Firmware clock | 2.5 ns | met at placement and after routing | layout runs 14 and 24 |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0 | sign-off bench, `+test=workload` |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench check |
| Update write-back | at most 6 cycles | 5 (units 0, 1), 6 (units 2, 3) | RTL assertion in the top |
| Instances | about 48,000 planned | 55,982 synthesized (53,645 at trial synthesis) | runs/00-trial-synthesis.rst |
| SLVT share | at most 35% | 0.5% synthesized, 5.8% routed | synthesis report, run 24 |
| Starting utilization | 46% | 45.9% (48.5% routed) | floorplan, run 24 |
| Static IR drop | 2% on VDD and VSS | not judged yet (grid estimate 8.6 mV, 1.4%) | |
| Scan | 16 chains within 10% | 16 chains of 973 to 974 flops, shift simulation passes | run 24 |
| Banned cells | none | none in 11 netlists and DEF files | run 24 |
| DRC, LVS | no class beyond a stock block's | both pass on run 24 (DRC on 194 of 968 windows) | sign-off, run 24 |
| Coverage | 90% lines and branches | 95.8% lines, 94.0% branches | CI, commit `f424de1` |
| Mutants | 85% all, 70% control | 96.7% all, 70.0% control | CI, commit `f424de1` |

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
| `make signoff` | the whole sign-off run beside the project's own checks |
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
