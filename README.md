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

The picture is the placed layout of layout run 14 (runs/runs.rst): the eight
banks in two rows on the north and south core edges, the lanes and pending
buffer in the horizontal channel, the spill buffers in the north-east, the
readout buffers and the pass-through output stage on the east edge.

## Status

The design is **not signed off**. The RTL is frozen at commit `ff2ceeb`
(runs/rtl-freeze.rst). RTL, testbench, constraints, synthesis and the
layout flow from synthesis to GDS are in place, and every landing check
passes. The whole sign-off run does not pass yet, and its open items stand
in signoff/pending. Targets against measured results are listed below, each
with the run that measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock | 0.9375 ns | placed WNS +20.1 ps, global route WNS -159.9 ps (slow corner, ideal clocks) | layout run 14 |
| Firmware clock | 2.5 ns | met at placement | layout run 14 |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0 | sign-off bench, `+test=workload` |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench assertion |
| Update write-back | at most 6 cycles | 6 (group B), 5 (group A) | RTL assertion in the top |
| Instances | about 48,000 | see runs/runs.rst | synthesis |
| SLVT share | at most 35% | 0.4% | synthesis report |
| Starting utilization | 46% | 45.9% | floorplan |
| Static IR drop | 2% on VDD and VSS | not yet measured | |
| Slew, capacitance, hold at the fast corner | sign-off limits | not yet measured | |
| DRC, LVS | no class beyond a stock block's | not yet run | |

Timing and power figures that rest on the fakeram macros are estimates,
because their Liberty is typical only.

## Build and test

The test command is `make ci`, which `.ci/run` calls. It runs the sign-off
command's lock, design, bench and mutant checks, the cell-list self-test,
synthesis and the layout through placement, the banned-cell check on every
netlist and DEF, the floorplan and scan checks, the four-state reset check,
the equivalence proof of the placed netlist against the RTL, and the early
sign-off of the placed DEF. It ends with a line `N passed, N failed`.

| Target | Result |
|---|---|
| `make synth` | synthesized netlist in `build/xdp_encoder/synth/` |
| `make place` | floorplan, power grid and placement databases |
| `make groute` | global route and congestion map |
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
