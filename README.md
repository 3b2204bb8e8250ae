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

The picture is the placed layout of layout run 27 (runs/runs.rst), drawn by
`scripts/picture.py`: the eight banks in two rows on the north and south
core edges, the lanes and pending buffer in the horizontal channel, the
spill buffers in the north-east, the readout buffers and the pass-through
output stage (magenta) on the east edge. Lane 0's registers are blue and
lane 1's orange.

## Status

The design is **not signed off**. The RTL was frozen at commit `ff2ceeb`,
with one later change whose reason came from the sign-off crossing check
(runs/rtl-freeze.rst). RTL, testbench, constraints, synthesis and the
layout flow from synthesis to GDS are in place, and every landing check
passes. The design is laid out flat, so sign-off's timing is the flat
timing of the whole block.

Layout run 27 (flow of commit `add90cb`, netlist `cd9d0ac507cd`) is the
current layout. A whole sign-off run on it (`make signoff`, started at
commit `add90cb`) had reported these checks when the session ended: lock,
size, design, structure, equiv, bench, coverage, rtl, gatesim, crossings,
mutants, placement, grid, LVS, DRC (194 of 968 windows), power, macros,
parasitics, corners, electrical, slack, clocks, sdc, constrained and
exceptions pass on every item of the design (the last twelve are marked
FAIL in that run only because the pending list that it read at its start
still held rows for them, which are now removed); IR fails (below). Slack
is met in both modes at every corner: functional setup +41.4 ps at the
slow corner, hold +8.0 ps at the fast one, scan-mode hold +8.0 ps. Routing,
goals and record had not reported (their rows stand in signoff/pending).
The project's own checks pass on run 27: banned cells, scan shift of all
16 chains on the routed netlist, the four-state reset check, floorplan and
final checks, and the clock report. Excerpts of the sign-off output are in
runs/signoff-run27.txt.

Open items, each in signoff/pending:

* IR: VDD drops 39.4 mV (6.26%) and VSS 41.3 mV (6.56%) at the code table
  memory `u_dispatch.g_table[0]` on run 27, against 12.6 mV (2%). A single
  0.12 um M5 VDD strap crosses the supply bars of each 6.08 um wide table;
  every other node drops at most 12.1 mV (1.92%). The tables need a grid of
  their own.
* routing: the open router's checker, which sign-off's routing check runs,
  reports markers on run 27 that the layout tool's router and checker do
  not see: the check's tile reports held 155 west of x = 239.4 um when the
  session ended, and the same checker over the whole die outside sign-off
  reports 193 in five rule kinds; one traced Min Width marker is a router patch judged apart
  from the via enclosure that it overlaps (record of run 26, section 6).
* overflow before detailed routing: the route stage starts from a global
  route that exceeds the adjusted capacity by 19 tracks (run 27), all on
  edges that still have free tracks, at the west pin edge of bank column 1
  (record of run 26, section 4). The flow accepts up to 40.
* the hand-off views (Liberty at SS, TT and FF, LEF abstract, `make views`)
  are built but not compared by sign-off, and the Liberty leaves out the
  exceptions with -through or -to.

Targets against measured results are listed below, each with the run that
measured it.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, setup at the slow corner | 0.9375 ns | routed +37.0 ps, TNS 0 (flow's extraction); sign-off +41.4 ps | layout run 27 |
| Hold at the fast corner | 0 | functional +9.7 ps, scan mode +9.9 ps (flow's extraction); sign-off +8.0 ps in both modes | layout run 27 |
| Firmware clock | 2.5 ns | met in both modes at every corner | sign-off, layout run 27 |
| Sustained rate, weight-4 columns | 2.0 cycles per block | 2.0 | sign-off bench, `+test=workload` |
| Pass-through latency | constant, at most 4 | 3 on every beat | testbench check |
| Update write-back | at most 6 cycles | 5 (units 0, 1), 6 (units 2, 3) | RTL assertion in the top |
| Instances | about 48,000 planned | 55,982 synthesized (53,645 at trial synthesis) | runs/00-trial-synthesis.rst |
| SLVT share | at most 35% | 0.5% synthesized, 4.2% routed | synthesis report, run 27 |
| Starting utilization | 46% | 45.9% (48.2% routed) | floorplan, run 27 |
| Port registers near the mean clock arrival | 5% of the period (46.9 ps) | clk 29.8 ps (slow), fw_clk 2.2 ps | `make clock-report`, run 27 |
| Memory clocks near their registers (R9) | 20 ps | at most 6.1 ps | `make clock-report`, run 27 |
| Static IR drop | 2% on VDD and VSS | VDD 6.26%, VSS 6.56%, both at the code tables; other VDD nodes at most 1.92% | sign-off, run 27 |
| Scan | 16 chains within 10% | 16 chains of 973 to 974 flops, shift simulation passes on the routed netlist | run 27 |
| Banned cells | none | none in 11 netlists and DEF files | run 27 |
| DRC, LVS | no class beyond a stock block's | both pass (DRC on 194 of 968 windows) | sign-off, run 27 |
| Coverage | 90% lines and branches | 95.8% lines, 94.0% branches | sign-off, run 27 |
| Mutants | 85% all, 70% control | 96.7% all, 70.0% control | sign-off, run 27 |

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
